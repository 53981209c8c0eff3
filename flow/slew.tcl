source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/figures.tcl
read_db $::env(RESULTS_DIR)/5_2_eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $::env(RESULTS_DIR)/reports
set figures $reports/slew.txt
file delete $figures

# a driver in a port band whose load lies in the logic below reaches it over a slice, where no buffer can
# stand, and the repairs buffer only the load's end. Each driver whose net still ends over the slew limit
# on the extracted routes is sized up within its function and threshold voltage. The eco stage's
# extraction is read back rather than made again, since extraction drops the router's patches from the
# database before it is written
read_spef $::env(RESULTS_DIR)/5_2_eco.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc slew_violators {} {
  set pins {}
  with_output_to_variable report {report_check_types -max_slew -violators}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc barred {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc stronger_master {master} {
  if {![regexp {^(.+)x(\d+)(f?)_(ASAP7_75t_\w+)$} [$master getName] -> function drive fast flavour]} {
    return NULL
  }
  set best NULL
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {[regexp "^${function}x(\\d+)${fast}_${flavour}\$" [$candidate getName] -> size] && $size > $drive
          && ($best eq "NULL" || $size < $best_size) && ![barred [$candidate getName]]} {
        set best $candidate
        set best_size $size
      }
    }
  }
  return $best
}

# each signal net's pins and their places, to find the nets that the sizing touches
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set places {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      lappend places "$pin [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}

set block [ord::get_db_block]
set violators [slew_violators]
set report [open $figures a]
puts $report "slew_violators_before [llength $violators]"
close $report
set sized 0
set touched 0

if {$violators ne {}} {
  set pins_before [net_pins]
  global_route -start_incremental

  # up to three sizes a driver, judged on the extracted wires each time
  for {set round 0} {$round < 3 && $violators ne {}} {incr round} {
    set drivers {}
    foreach pin $violators {
      set load [$block findITerm $pin]
      if {$load eq "NULL" || [$load getNet] eq "NULL"} continue
      foreach iterm [[$load getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        }
      }
    }
    set round_sized 0
    foreach inst [lsort -unique $drivers] {
      set stronger [stronger_master [$inst getMaster]]
      if {$stronger eq "NULL"} continue
      puts "slew: [$inst getName] [[$inst getMaster] getName] sized to [$stronger getName]"
      replace_cell [$inst getName] [$stronger getName]
      incr round_sized
    }
    incr sized $round_sized
    if {$round_sized == 0} break
    set violators [slew_violators]
  }
  detailed_placement
  check_placement -verbose

  # the router keeps the wires of every net whose pins stayed where they were
  dict for {name places} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $places} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/slew_drc.rpt -verbose 1
}

set report [open $figures a]
puts $report "slew_drivers_sized $sized"
puts $report "slew_nets_rerouted $touched"
close $report
write_db $::env(RESULTS_DIR)/5_2_slew.odb

if {$sized > 0} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(RESULTS_DIR)/5_2_slew.spef
  read_spef $::env(RESULTS_DIR)/5_2_slew.spef
  set report [open $figures a]
  puts $report "slew_violators_after [llength [slew_violators]]"
  close $report
  report_figures $figures slew_after
}
puts [read [open $figures]]
