source [file dirname [info script]]/kit.tcl
read_db $::env(RESULTS_DIR)/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# clock-pin names of the kit's registers, latches and clock gates
proc is_clock_pin {iterm} {
  expr {[[$iterm getMTerm] getName] in {CLK clk}}
}

# registers that make clocks stay plain: a flop whose output reaches a clock pin within a few
# gates, such as the shift-clock divider, must keep its edges while the chains shift
proc makes_clock {inst depth} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
    foreach sink [[$iterm getNet] getITerms] {
      if {$sink eq $iterm} continue
      if {[is_clock_pin $sink]} {
        return 1
      }
      set next [$sink getInst]
      if {$depth > 0 && [[$next getMaster] findMTerm CLK] eq "NULL" && ![[$next getMaster] isBlock]} {
        if {[makes_clock $next [expr {$depth - 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# each DFFHQNx<n> becomes the SDFHx<n> of its threshold flavour, with the same nets on D, CLK and QN;
# SI stays open until the chains are stitched after placement
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} continue
  if {[makes_clock $inst 3]} {
    lappend kept [$inst getName]
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set inst_name [$inst getName]
  set scan_flop [odb::dbInst_create $block $scan_master ${inst_name}_scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable

  # the new flop takes the old one's placement region, which the floorplan gave by name
  set region [$inst getRegion]
  if {$region ne "NULL"} {
    $region addInst $scan_flop
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $inst_name
  incr swapped
}

# any other register is a flop without a scan twin, which full scan cannot leave behind
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] eq "NULL"} continue
  if {[regexp {^(SDFH|ICG)} [$master getName]] || [$inst getName] in $kept} continue
  lappend left "[$inst getName] ([$master getName])"
}
puts "scan swap: $swapped flops swapped, [llength $kept] kept for clocks: $kept"
if {[llength $left]} {
  puts "registers without a scan twin:\n[join $left \n]"
  exit 1
}

write_db $::env(RESULTS_DIR)/2_1_scan.odb
