source [file dirname [info script]]/kit.tcl
read_db $::env(RESULTS_DIR)/3_1_global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[plain_name $inst]_$pin"]
    $iterm connect $net
  }
  return $net
}

# a tie cell or buffer left without loads is removed, with what fed it alone
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} continue
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend inputs [$term getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unloaded $input
    }
  }
  if {![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}

# an input that the netlist tied off or left open takes the chain
proc take_input {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    remove_unloaded $old
  }
  $iterm connect $net
}

# the netlist drives each scan output low through a buffer, which then carries the chain
proc drive_port {name net} {
  set port [port_net $name]
  foreach iterm [$port getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      take_input [[$iterm getInst] findITerm A] $net
      return
    }
  }
  error "scan output $name has no buffer to take the chain"
}

# registers by location: the chains are cut across the longer side of the area that the
# flops cover, and each runs out along one half of its strip and back along the other, so
# that it starts and ends at the same side
proc order_chains {flops count} {
  set places [lmap flop $flops { list $flop {*}[centre $flop] }]
  set xs [lmap place $places { lindex $place 1 }]
  set ys [lmap place $places { lindex $place 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$height > $width} {
    set along 2
    set across 1
  } else {
    set along 1
    set across 2
  }
  set places [lsort -integer -index $across $places]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * [llength $places] / $count}]
    set last [expr {($chain + 1) * [llength $places] / $count - 1}]
    set strip [lrange $places $first $last]
    set middle [expr {[llength $strip] / 2}]
    set out [lsort -integer -increasing -index $along [lrange $strip 0 [expr {$middle - 1}]]]
    set back [lsort -integer -decreasing -index $along [lrange $strip $middle end]]
    lappend chains [lmap place [concat $out $back] { lindex $place 0 }]
  }
  return $chains
}

# a chain never ends on a synchronizer's first stage, whose output would then reach a port
proc settle_tail {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match $::env(SCAN_NOT_LAST) [plain_name [lindex $chain $index]]]} break
  }
  set tail [lindex $chain $index]
  concat [lreplace $chain $index $index] [list $tail]
}

proc connect_chain {source chain} {
  set net $source
  foreach flop $chain {
    take_input [$flop findITerm SI] $net
    set net [output_net $flop QN]
  }
  return $net
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set chains [lmap chain [order_chains $flops $::env(SCAN_CHAINS)] { settle_tail $chain }]

# hardened blocks in chain order, by name
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm scan_in\[0\]] ne "NULL"} {
    lappend blocks $inst
  }
}
set blocks [lsort -command {apply {{a b} { string compare [plain_name $a] [plain_name $b] }}} $blocks]

set dbu [$block getDbUnitsPerMicron]
set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set lockups 0
for {set j 0} {$j < [llength $chains]} {incr j} {
  set net [connect_chain [port_net scan_in\[$j\]] [lindex $chains $j]]

  # through the slices: slice i shifts on phase i, so every hop between two slices crosses
  # a phase and gets a latch, open while the launching phase is low, beside the receiving input
  set previous {}
  foreach slice $blocks {
    set input [$slice findITerm scan_in\[$j\]]
    if {$previous ne {}} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_[plain_name $slice]_$j"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm clk] getNet]
      # a Verilog module keeps nets and instances in one name space, so the latch's output takes a name
      # of its own
      set net [odb::dbNet_create $block "scan_lockup_[plain_name $slice]_${j}_q"]
      [$latch findITerm Q] connect $net
      lassign [centre $input] x y
      $latch setLocation $x [expr {[[$slice getBBox] yMin] - round(($::env(MACRO_HALO) + 1) * $dbu)}]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    take_input $input $net
    set net [output_net $slice scan_out\[$j\]]
    set previous $slice
  }
  drive_port scan_out\[$j\] $net
}

# scan enable tree: the sinks are cut across the larger side of their box into as many groups as
# one buffer each needs, and the buffers' inputs are gathered again until the port can drive them
proc groups {sinks limit} {
  set count [expr {([llength $sinks] + $limit - 1) / $limit}]
  if {$count <= 1} {
    return [list $sinks]
  }
  set places [lmap sink $sinks { list $sink {*}[centre $sink] }]
  set xs [lmap place $places { lindex $place 1 }]
  set ys [lmap place $places { lindex $place 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set places [lsort -integer -index $axis $places]
  set middle [expr {round([llength $places] * double($count / 2) / $count)}]
  concat [groups [lmap place [lrange $places 0 [expr {$middle - 1}]] { lindex $place 0 }] $limit] \
         [groups [lmap place [lrange $places $middle end] { lindex $place 0 }] $limit]
}

# buffers that placement put on the enable are taken out first, so that the tree follows the stitched chains
proc enable_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      lappend leaves {*}[enable_leaves $output]
      odb::dbNet_destroy $output
    } else {
      lappend leaves $iterm
    }
  }
  return $leaves
}

set enable [port_net scan_en]
$enable setDoNotTouch 0
set sinks [enable_leaves $enable]
foreach sink $sinks {
  if {[$sink getNet] ne $enable} {
    $sink connect $enable
  }
}
set buffer_master [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
set buffers 0
while {[llength $sinks] > $::env(SCAN_ENABLE_FANOUT)} {
  set inputs {}
  foreach group [groups $sinks $::env(SCAN_ENABLE_FANOUT)] {
    set buffer [odb::dbInst_create $block $buffer_master scan_enable_buffer_$buffers]
    set net [odb::dbNet_create $block scan_enable_$buffers]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach sink $group {
      $sink disconnect
      $sink connect $net
      lassign [centre $sink] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $enable
    lappend inputs [$buffer findITerm A]
    incr buffers
  }
  set sinks $inputs
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set j 0} {$j < [llength $chains]} {incr j} {
  set chain [lindex $chains $j]
  puts $report "chain $j [llength $chain] [plain_name [lindex $chain 0]] [plain_name [lindex $chain end]]"
}
puts $report "lockup_latches $lockups"
puts $report "scan_enable_buffers $buffers"
close $report
puts [read [open $::env(RESULTS_DIR)/scan_chains.txt]]

# chain order, from scan_in to scan_out, for the shift simulation and the balance check: each flop,
# each hardened block with the chain of its own that it carries, and each lockup latch with its clock net
set order [open $::env(RESULTS_DIR)/scan_order.txt w]
for {set j 0} {$j < [llength $chains]} {incr j} {
  puts $order "chain $j scan_in\[$j\] scan_out\[$j\]"
  foreach flop [lindex $chains $j] {
    puts $order "flop [plain_name $flop] [[$flop getMaster] getName]"
  }
  set previous {}
  foreach slice $blocks {
    if {$previous ne {}} {
      set latch [$block findInst "scan_lockup_[plain_name $slice]_$j"]
      if {$latch eq "NULL"} {
        error "no lockup latch before [plain_name $slice] on chain $j"
      }
      puts $order "lockup [plain_name $latch] [[$latch getMaster] getName] [plain_name [[$latch findITerm CLK] getNet]]"
    }
    puts $order "block [plain_name $slice] [[$slice getMaster] getName] $j"
    set previous $slice
  }
}
close $order

write_db $::env(RESULTS_DIR)/3_2_scan_stitch.odb
