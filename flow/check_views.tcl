source [file dirname [info script]]/corners.tcl
set output $::env(OUTPUT)

# the hand-off views, each step marked so that its warnings can be told from the kit's
puts "check step views"
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach view $::env(VIEW_LIBS) {
  read_liberty $view
}

puts "check step netlist"
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(DESIGN)

puts "check step parasitics"
foreach {instance spef} $::env(BLOCK_SPEFS) {
  read_spef -path $instance $spef
}
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}

puts "check step constraints"
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# the constraints set port loads, which are timed only once the parasitics are read again
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}

puts "check step timing"
with_output_to_variable setup {check_setup -verbose}
set stream [open $output.setup w]
puts -nonewline $stream $setup
close $stream

# an endpoint or an input without a clocked check may still be bounded by a path delay, and an input
# may reach nothing that is timed, the clock ports of another mode behind a held multiplexer among them
set qualified [open $output.qualified w]
set kind ""
foreach line [split $setup "\n"] {
  if {[string trim $line] eq ""} {
    continue
  } elseif {[string match "Warning:*input ports missing set_input_delay*" $line]} {
    set kind port
  } elseif {[string match "Warning:*unconstrained endpoints*" $line]} {
    set kind endpoint
  } elseif {[string match "Warning:*" $line]} {
    set kind ""
  } elseif {$kind eq "port"} {
    set port [get_ports [string trim $line]]
    if {[llength [find_timing_paths -from $port -path_delay max]]} {
      puts $qualified "port [string trim $line] bounded"
      continue
    }
    set timed {}
    foreach pin [get_fanout -from $port -endpoints_only] {
      if {[llength [find_timing_paths -to $pin -path_delay max]]} {
        lappend timed [get_full_name $pin]
      }
    }
    puts $qualified "port [string trim $line] [expr {[llength $timed] ? "reaches [lindex $timed 0]" : "untimed"}]"
  } elseif {$kind eq "endpoint"} {
    set pin [get_pins -quiet [string trim $line]]
    if {![llength $pin]} {
      set pin [get_ports [string trim $line]]
    }
    puts $qualified "endpoint [string trim $line] [expr {[llength [find_timing_paths -to $pin -path_delay max]] ? "bounded" : "open"}]"
  }
}
close $qualified
report_parasitic_annotation -report_unannotated > $output.unannotated

set summary [open $output.summary w]
foreach side {max min} {
  with_output_to_variable worst {report_worst_slack -$side -digits 3}
  puts $summary [string trim $worst]
}
close $summary

# each port's worst slack either way, for a comparison of two views of one level
set slacks [open $output.ports w]
foreach port [expr {$::env(PORT_SLACKS) ? [get_ports *] : {}}] {
  set values {}
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -[expr {[get_property $port direction] eq "input" ? "from" : "to"}] $port]
    lappend values [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
  }
  puts $slacks "[get_full_name $port] [get_property $port direction] [join $values]"
}
close $slacks
puts "check step complete"
