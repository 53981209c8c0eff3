# The level's own sinks on a hardened block's clock branch, the lockup latches ahead of the next block and
# the block's handshake register, are balanced at the clock tree stage on the placement's wire estimates.
# Their leaves run up to 150 um from the block's clock pin, and on those nets the estimates were 45 to
# 80 ps later than the extracted routes, so the leaves came out up to 77 ps late or 67 ps early against
# the level's registers. On the extracted routes, an early leaf gets the smallest clock buffers ahead of
# its sinks and a late leaf's driver is sized, until each is within 10 ps of the registers' mean arrival
# at the slow corner. Returns the number of changes.

proc leaf_arrival {pins scene} {
  set total 0.0
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_pins $pin]}
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
      error "no rising arrival at $pin in $scene"
    }
    set total [expr {$total + ($early + $late) / 2}]
  }
  return [expr {$total / [llength $pins]}]
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# clock pins of the cells below a net, through buffers and inverters, each with the net that reaches it
proc leaf_sinks {net sinks_name} {
  upvar $sinks_name sinks
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        leaf_sinks $output sinks
      }
    } elseif {$pin in {CLK clk} && [$master getType] ne "BLOCK"} {
      dict lappend sinks [$net getName] "[$inst getName]/$pin"
    }
  }
}

proc balance_block_leaves {block buffer sizes} {
  set scene [[lindex [sta::scenes] 0] name]
  set registers {}
  foreach pin [all_registers -clock_pins] {
    if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend registers [get_full_name $pin]
    }
  }
  set step [expr {max(1, [llength $registers] / 300)}]
  set sample {}
  for {set index 0} {$index < [llength $registers]} {incr index $step} {
    lappend sample [lindex $registers $index]
  }
  set mean [leaf_arrival $sample $scene]

  set leaves {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" || [[$inst getMaster] getName] in $::env(MACROS)} continue
    set root [[$inst findITerm $::env(CLOCK_PORT)] getNet]
    while {1} {
      set parent [leaf_driver $root]
      if {$parent eq {} || ![regexp {^(BUF|INV)} [[$parent getMaster] getName]]} break
      set root [[$parent findITerm A] getNet]
    }
    leaf_sinks $root leaves
  }

  set changes 0
  dict for {name pins} $leaves {
    set net [$block findNet $name]
    set arrival [leaf_arrival $pins $scene]
    set before $arrival
    set driver [leaf_driver $net]
    if {$arrival > $mean + 10 && $driver ne {} && [regexp {^BUF} [[$driver getMaster] getName]]} {
      set kind [regsub {x.*} [[$driver getMaster] getName] {}]
      set best [$driver getMaster]
      set best_error [expr {abs($arrival - $mean)}]
      foreach master $sizes {
        if {[regsub {x.*} [$master getName] {}] ne $kind} continue
        $driver swapMaster $master
        set error [expr {abs([leaf_arrival $pins $scene] - $mean)}]
        if {$error < $best_error} {
          set best $master
          set best_error $error
        }
      }
      if {$best ne [$driver getMaster]} {
        incr changes
      }
      $driver swapMaster $best
    }
    # a buffer ahead of a handshake register joins the register in its band region, and is named as one
    # of the band's cells (BAND_CELLS)
    set region [[[$block findITerm [lindex $pins 0]] getInst] getRegion]
    set prefix eco_clkbuf_block_delay_
    if {$region ne "NULL" && [regexp {^band_slice(\d+)$} [$region getName] -> index]} {
      set prefix eco_clkbuf_band${index}_
    }
    set added 0
    while {$added < 6 && [leaf_arrival $pins $scene] < $mean - 10} {
      insert_buffer -load_pins [get_pins $pins] -buffer_cell $buffer \
        -buffer_name $prefix$::leaf_buffers -net_name eco_clknet_block_delay_$::leaf_buffers
      set new [leaf_driver [[$block findITerm [lindex $pins 0]] getNet]]
      if {$new ne {} && $region ne "NULL" && [$new getRegion] eq "NULL"} {
        $region addInst $new
      }
      incr ::leaf_buffers
      incr added
      incr changes
    }
    puts [format "eco: block branch leaf %s, %d sinks: %.1f ps, now %.1f ps, registers at %.1f ps, %d buffers" \
      $name [llength $pins] $before [leaf_arrival $pins $scene] $mean $added]
  }
  return $changes
}
set ::leaf_buffers 0
