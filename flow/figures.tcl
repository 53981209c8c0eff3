# slack at each corner, cell area and cell counts of the loaded stage, appended to a report
proc report_figures {path stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }

  set report [open $path a]
  puts $report "stage $stage"
  puts $report [format "cells %d" $cells]
  puts $report [format "cell_area_um2 %.1f" $area]
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    foreach {check side} {setup max hold min} {
      with_output_to_variable groups {report_checks -path_delay $side -scenes $corner -format slack_only}
      set worst {}
      foreach line [split $groups \n] {
        if {[llength $line] == 2 && [string is double -strict [lindex $line 1]]} {
          lappend worst [lindex $line 1]
        }
      }
      with_output_to_variable ends {report_checks -path_delay $side -scenes $corner -format end \
        -group_path_count 100000 -slack_max 0}
      set total 0.0
      set failing 0
      foreach line [split $ends \n] {
        if {[regexp {(-[\d.]+) \(VIOLATED\)} $line -> slack]} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
      puts $report [format "%s_%s_wns_ps %.1f" $check $corner [tcl::mathfunc::min {*}$worst]]
      puts $report [format "%s_%s_tns_ps %.1f" $check $corner $total]
      puts $report [format "%s_%s_failing_ends %d" $check $corner $failing]
    }
  }
  close $report
}

# clock arrival at the registers and at the macros' clock pins, earliest and latest at each corner, and
# the registers' skew as the spread of their arrivals midway between early and late
proc report_insertion {path} {
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_pins [get_pins -of_objects [get_cells $inst] -filter "lib_pin_name == $::env(MACRO_CLOCK_PIN)"]
    }
  }
  set register_pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {$pin ni $macro_pins} {
      lappend register_pins $pin
    }
  }

  set report [open $path a]
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    foreach {kind pins} [list registers $register_pins macros $macro_pins] {
      set times {}
      set middles {}
      foreach pin $pins {
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        if {[regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
          lappend times $early $late
          lappend middles [expr {($early + $late) / 2}]
        }
      }
      puts $report [format "insertion_%s_%s_ps %.1f %.1f" $kind $corner \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
      puts $report [format "skew_%s_%s_ps %.1f" $kind $corner \
        [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]]
    }
  }
  close $report
}
