source [file dirname [info script]]/kit.tcl
read_db $::env(RESULTS_DIR)/3_1_spares.odb

set db [ord::get_db]
set block [ord::get_db_block]

# the spare flops, held from repair, take their chain and scan enable here
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    lappend spare_flops $inst
  }
}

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

# the net at the root of a register's clock: back from its clock pin through buffers, inverters and
# clock gates to the multiplexer or port that drives it
proc clock_root {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  return $net
}

proc root_name {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [$net getName]
  }
  plain_name [$driver getInst]
}

# a lockup latch, open while the launching clock is low, beside the input that it feeds
set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set lockups 0
proc lockup {name net clock x y} {
  set latch [odb::dbInst_create $::block $::lockup_master $name]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect $clock
  # a Verilog module keeps nets and instances in one name space, so the latch's output takes a name
  # of its own
  set net [odb::dbNet_create $::block "${name}_q"]
  [$latch findITerm Q] connect $net
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  incr ::lockups
  return $latch
}

# hardened blocks in chain order, by name
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm scan_in\[0\]] ne "NULL"} {
    lappend blocks $inst
  }
}
set blocks [lsort -command {apply {{a b} { string compare [plain_name $a] [plain_name $b] }}} $blocks]
set block_roots {}
foreach slice $blocks {
  dict set block_roots [clock_root $slice clk] $slice
}

# flops by clock tree: those on a block's own clock join a chain where it enters that block, those on the
# tree that the scan inputs are timed against form the chains, and the rest are taken in between
set head_clock [expr {[info exists ::env(SCAN_HEAD_CLOCK)] ? $::env(SCAN_HEAD_CLOCK) : ""}]
set main {}
set entering {}
set others {}
set roots {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root $inst CLK]
  dict set roots $inst $root
  if {[dict exists $block_roots $root]} {
    dict lappend entering [dict get $block_roots $root] $inst
  } elseif {$head_clock eq "" || [root_name $root] eq $head_clock} {
    lappend main $inst
  } else {
    dict lappend others $root $inst
  }
}
set count $::env(SCAN_CHAINS)
set chains [order_chains $main $count]

# each chain starts at the head clock's flop nearest its scan input, then takes the other trees' flops and
# then its strip, the strips taken in the order of the scan inputs along the edge
if {$head_clock ne ""} {
  set inputs {}
  for {set j 0} {$j < $count} {incr j} {
    lappend inputs [list $j {*}[centre [$block findBTerm scan_in\[$j\]]]]
  }
  set inputs [lsort -integer -index 2 $inputs]
  set heads {}
  foreach input $inputs {
    lassign $input j x y
    set ranked [lsort -integer -index 1 [lmap flop $main {
      lassign [centre $flop] flop_x flop_y
      list $flop [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    }]]
    foreach pair $ranked {
      if {[lindex $pair 0] ni $heads} {
        lappend heads [lindex $pair 0]
        break
      }
    }
  }
  set strips $chains
  set groups [dict map {root flops} $others { order_chains $flops $count }]
  set chains [lrepeat $count {}]
  for {set rank 0} {$rank < $count} {incr rank} {
    set j [lindex $inputs $rank 0]
    set chain [list [lindex $heads $rank]]
    dict for {root root_groups} $groups {
      lappend chain {*}[lindex $root_groups $rank]
    }
    foreach flop [lindex $strips $rank] {
      if {$flop ni $heads} {
        lappend chain $flop
      }
    }
    lset chains $j $chain
  }
}
set chains [lmap chain $chains { settle_tail $chain }]

set dbu [$block getDbUnitsPerMicron]
set orders {}
for {set j 0} {$j < [llength $chains]} {incr j} {
  set net [port_net scan_in\[$j\]]
  set order {}

  # the level's own flops: where the chain passes from one clock tree to another, the trees' insertions
  # differ and hold would rest on their skew, so a latch clocked by the launching tree holds the bit
  set previous {}
  foreach flop [lindex $chains $j] {
    set root [dict get $roots $flop]
    if {$previous ne {} && $root ne $previous} {
      set name "scan_lockup_[lindex [split [root_name $previous] .] 0]_$j"
      while {[$block findInst $name] ne "NULL"} {
        append name _
      }
      lassign [centre $flop] x y
      set latch [lockup $name $net $previous $x $y]
      set net [output_net $latch Q]
      lappend order "lockup $name [$::lockup_master getName] [plain_name $previous]"
    }
    take_input [$flop findITerm SI] $net
    set net [output_net $flop QN]
    lappend order "flop [plain_name $flop] [[$flop getMaster] getName]"
    set previous $root
  }

  # through the slices: slice i shifts on phase i, so every hop between two slices crosses a phase and gets
  # a latch beside the receiving input. A flop on slice i's own clock, such as its handshake register, is
  # taken between that latch and the slice
  set previous {}
  set index 0
  foreach slice $blocks {
    set input [$slice findITerm scan_in\[$j\]]
    if {$previous ne {}} {
      set name "scan_lockup_[plain_name $slice]_$j"
      set clock [[$previous findITerm clk] getNet]
      lassign [centre $input] x
      set latch [lockup $name $net $clock $x [expr {[[$slice getBBox] yMin] - round(($::env(MACRO_HALO) + 1) * $dbu)}]]
      set net [output_net $latch Q]
      lappend order "lockup $name [$::lockup_master getName] [plain_name $clock]"
    }
    set own [expr {[dict exists $entering $slice] ? [dict get $entering $slice] : {}}]
    for {set k [expr {($j - $index) % $count}]} {$k < [llength $own]} {incr k $count} {
      set flop [lindex $own $k]
      take_input [$flop findITerm SI] $net
      set net [output_net $flop QN]
      lappend order "flop [plain_name $flop] [[$flop getMaster] getName] [plain_name $slice]"
      lset chains $j end+1 $flop
    }
    take_input $input $net
    set net [output_net $slice scan_out\[$j\]]
    lappend order "block [plain_name $slice] [[$slice getMaster] getName] $j"
    set previous $slice
    incr index
  }
  drive_port scan_out\[$j\] $net
  lappend orders $order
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

# chain order, from scan_in to scan_out, for the shift simulation and the balance check: each flop, with
# the block whose clock it shares where it has one, each hardened block with the chain of its own that it
# carries, and each lockup latch with its clock net
set file [open $::env(RESULTS_DIR)/scan_order.txt w]
for {set j 0} {$j < [llength $orders]} {incr j} {
  puts $file "chain $j scan_in\[$j\] scan_out\[$j\]"
  puts $file [join [lindex $orders $j] \n]
}
close $file

foreach inst $spare_flops {
  $inst setDoNotTouch 1
}
write_db $::env(RESULTS_DIR)/3_2_scan_stitch.odb
