source [file dirname [info script]]/corners.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_WIRE_LAYER)]} {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}
set_propagated_clock [all_clocks]

# arrivals are taken without the constraints' on-chip-variation derates, so that early and late agree
unset_timing_derate

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted $::env(SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set report [open $::env(OUTPUT) w]
puts $report "parasitics $parasitics"
puts $report "corner [lindex $corners 0]"

# each clock's first rising edge, from which its insertion delay counts
foreach clock [all_clocks] {
  puts $report "clock [get_name $clock] [expr {[lindex [$clock waveform] 0] * 1e12}]"
}

# every clock pin of a register, latch, macro or hardened block, with the clock that reaches it
set macros [split $::env(MACROS)]
set blocks [split $::env(BLOCKS)]
set sinks_on {}
set sink_nets {}
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master in $macros} {
    set kind macro
  } elseif {$master in $blocks} {
    set kind block
  } elseif {[regexp {^D[HL]L} $master]} {
    set kind latch
  } else {
    set kind register
  }
  set net [get_nets -of_objects $pin]
  set net_name [expr {[llength $net] ? [get_full_name $net] : "-"}]
  dict incr sinks_on $net_name
  foreach clock [get_property $pin clocks] {
    puts $report [format "sink %s %s %s %s %.2f %.2f" [get_full_name $pin] $kind $master [get_name $clock] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}

# the net at each sink and what drives it, which tells whether a tree stands
dict for {net_name count} $sinks_on {
  set driver -
  if {$net_name ne "-"} {
    set net [get_nets $net_name]
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $ports]} {
      set driver "port:[get_full_name [lindex $ports 0]]"
    } elseif {[llength $outputs]} {
      set driver "cell:[get_property [get_cells -of_objects [lindex $outputs 0]] ref_name]"
    }
  }
  puts $report "net $net_name $count $driver"
}
close $report
