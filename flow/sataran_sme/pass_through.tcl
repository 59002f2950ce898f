# Pass-through stages

# Follow a net back through buffers and inverters to the flop that drives it
proc driving_flop {net} {
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} { return $driver }
    if {![regexp {^(INV|BUF)} $master]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Find the three stages from pt_in and pt_out
set stages {{} {} {}}
set first {}
foreach bterm [$block getBTerms] {
  if {![string match {pt_in\[*} [$bterm getName]]} { continue }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
      dict set first [$inst getName] $inst
    }
  }
}
set last {}
foreach bterm [$block getBTerms] {
  if {![string match {pt_out\[*} [$bterm getName]]} { continue }
  set inst [driving_flop [$bterm getNet]]
  if {$inst ne ""} { dict set last [$inst getName] $inst }
}
set middle {}
dict for {name inst} $last {
  set source [driving_flop [[$inst findITerm D] getNet]]
  if {$source ne "" && ![dict exists $first [$source getName]]} {
    dict set middle [$source getName] $source
  }
}
puts "pass-through: [dict size $first], [dict size $middle] and [dict size $last] flops in stages 1 to 3"
if {[dict size $first] != 576 || [dict size $middle] != 576 || [dict size $last] != 576} {
  error "pass-through: expected 576 flops in each stage"
}

# Fence each stage into its channel
# The first stage leaves a strip on its west side for the input drivers and
# their hold buffers, since fences close their rows to other cells.
foreach stage {1 2 3} flops [list $first $middle $last] left_lane {1 3 5} {
  set x1 [expr {[dict get $lane_x $left_lane] + $lane_width + $partition_halo}]
  set x2 [expr {[dict get $lane_x [expr {$left_lane + 1}]] - $partition_halo}]
  set y1 $lane_y
  set y2 [expr {$lane_y + $lane_height}]
  if {$stage == 1} {
    soft_blockage $x1 $y1 [expr {$x1 + $pass_hold_strip}] $y2
    set x1 [expr {$x1 + $pass_hold_strip}]
  }
  set region [odb::dbRegion_create $block pass_through_$stage]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region pass_through_$stage]
  set area 0.0
  dict for {name inst} $flops {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  puts [format "pass-through: stage %d in %.1f..%.1f um, flops fill %.0f%% of it" \
    $stage $x1 $x2 [expr {100.0 * $area / (($x2 - $x1) * ($y2 - $y1))}]]
}

# Repeat each bit in the plain channels and buffer its ports
# The stages stand about 137 um apart, over partitions that have no rows.
# Left to repair, the buffers on these wires were legalized into the north
# strip, up to 60 um off the straight line, and their detours overflowed the
# stage 1 channel and the routing over the context SRAMs. Each bit instead
# gets a port buffer in each side strip and one repeater in every plain
# channel, fixed at the height of its pins, and its nets are kept from repair.
set occupied {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} { continue }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# Fix a cell on the free site nearest to a point between two x bounds
proc fix_near {inst x_low x_high y} {
  global block dbu occupied
  set width [[$inst getMaster] getWidth]
  set want_x [expr {round(($x_low + $x_high) / 2.0 * $dbu) - $width / 2}]
  set want_y [expr {round($y * $dbu)}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] < $x_low * $dbu || [$box xMin] > $x_high * $dbu} { continue }
    lappend rows [list [expr {abs([$box yMin] - $want_y)}] $row]
  }
  foreach item [lsort -integer -index 0 $rows] {
    set row [lindex $item 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set low [expr {max([$box xMin], round($x_low * $dbu))}]
    set high [expr {min([$box xMax], round($x_high * $dbu)) - $width}]
    set start [expr {[$box xMin] + round(($want_x - [$box xMin]) / double($site)) * $site}]
    set taken {}
    if {[dict exists $occupied [$box yMin]]} { set taken [dict get $occupied [$box yMin]] }
    for {set step 0} {$step < 400} {incr step} {
      set x [expr {$start + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $site}]
      if {$x < $low || $x > $high} { continue }
      set free 1
      foreach span $taken {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set free 0; break }
      }
      if {$free} {
        dict lappend occupied [$box yMin] [list $x [expr {$x + $width}]]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        return
      }
    }
  }
  error "pass-through: no free site for [$inst getName] near y = $y um"
}

# Put a buffer in front of one load, a pin or a port
# A port keeps its net's name, so that the netlist names the net after it.
proc buffer_load {load name} {
  global block port_buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] $name]
  set old_net [$load getNet]
  if {[string match *dbBTerm* $load]} {
    set port_name [$old_net getName]
    $old_net rename ${name}_net
    set new_net [odb::dbNet_create $block $port_name]
  } else {
    set new_net [odb::dbNet_create $block ${name}_net]
  }
  $load disconnect
  $load connect $new_net
  [$buffer findITerm A] connect $old_net
  [$buffer findITerm Y] connect $new_net
  return $buffer
}

proc plain_channel {left_lane} {
  global lane_x lane_width partition_halo
  return [list [expr {[dict get $lane_x $left_lane] + $lane_width + $partition_halo}] \
    [expr {[dict get $lane_x [expr {$left_lane + 1}]] - $partition_halo}]]
}

proc stage_channel {stage} {
  global block
  set box [lindex [[$block findRegion pass_through_$stage] getBoundaries] 0]
  return [list [microns [$box xMin]] [microns [$box xMax]]]
}

set west_strip [list $core_left [expr {[dict get $lane_x 0] - $partition_halo}]]
set east_strip [list [expr {[dict get $lane_x 7] + $lane_width + $partition_halo}] $core_right]
set kept_cells 0
for {set bit 0} {$bit < 576} {incr bit} {
  set in_port [$block findBTerm "pt_in\[$bit\]"]
  set out_port [$block findBTerm "pt_out\[$bit\]"]
  set pin [[lindex [$in_port getBPins] 0] getBBox]
  set y [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]

  # Follow the bit through its three stages
  set stage_flops {}
  set net [$in_port getNet]
  foreach stage {1 2 3} {
    set flop ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
        set flop [$iterm getInst]
      }
    }
    if {$flop eq ""} { error "pass-through: bit $bit has no stage $stage flop" }
    lappend stage_flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  lassign $stage_flops first_flop middle_flop last_flop
  set out_driver ""
  foreach iterm [[$out_port getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set out_driver [$iterm getInst] }
  }

  # Place a driver beside each stage and a repeater in each plain channel
  # The scan stitch still has to join the flop outputs, and hold repair the
  # first stage to its driver, so those nets stay free.
  set cells {}
  set driver [buffer_load [$first_flop findITerm D] pass_drive_0_$bit]
  fix_near $driver [expr {[lindex [stage_channel 1] 0] - $pass_hold_strip}] [lindex [stage_channel 1] 0] $y
  set free_nets [list [[$driver findITerm Y] getNet]]
  set repeater [buffer_load [$driver findITerm A] pass_repeat_0_$bit]
  fix_near $repeater {*}[plain_channel 0] $y
  set port_buffer_cell [buffer_load [$repeater findITerm A] pass_in_$bit]
  fix_near $port_buffer_cell {*}$west_strip $y
  lappend cells $driver $repeater $port_buffer_cell
  foreach flop [list $middle_flop $last_flop] stage {1 2} left_lane {2 4} {
    set repeater [buffer_load [$flop findITerm D] pass_repeat_${left_lane}_$bit]
    fix_near $repeater {*}[plain_channel $left_lane] $y
    set driver [buffer_load [$repeater findITerm A] pass_drive_${stage}_$bit]
    fix_near $driver {*}[stage_channel $stage] $y
    [$block findGroup pass_through_$stage] addInst $driver
    lappend cells $repeater $driver
  }
  set port_buffer_cell [buffer_load $out_port pass_out_$bit]
  fix_near $port_buffer_cell {*}$east_strip $y
  set repeater [buffer_load [$port_buffer_cell findITerm A] pass_repeat_6_$bit]
  fix_near $repeater {*}[plain_channel 6] $y
  if {![regexp {^(INV|BUF)} [[$out_driver getMaster] getName]]} {
    set out_driver [buffer_load [$repeater findITerm A] pass_drive_3_$bit]
  }
  fix_near $out_driver {*}[stage_channel 3] $y
  [$block findGroup pass_through_3] addInst $out_driver
  lappend cells $port_buffer_cell $repeater $out_driver

  # Keep repair off the bit's cells and the nets between them
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} { continue }
      set from_flop 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [regexp {^SDF} [[[$other getInst] getMaster] getName]]} { set from_flop 1 }
      }
      if {!$from_flop && $net ni $free_nets} { $net setDoNotTouch 1 }
    }
    $inst setDoNotTouch 1
  }
  incr kept_cells [llength $cells]
}
global_connect
puts "pass-through: $kept_cells drivers, repeaters and port buffers fixed at their pins' height"
