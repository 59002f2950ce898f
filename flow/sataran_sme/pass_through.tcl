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
foreach stage {1 2 3} flops [list $first $middle $last] left_lane {1 3 5} {
  set x1 [expr {[dict get $lane_x $left_lane] + $lane_width + $partition_halo}]
  set x2 [expr {[dict get $lane_x [expr {$left_lane + 1}]] - $partition_halo}]
  set y1 $lane_y
  set y2 [expr {$lane_y + $lane_height}]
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
