# Logic guides by data flow

proc fence {name box members} {
  global block dbu
  lassign $box x1 y1 x2 y2
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members { $group addInst $inst }
  puts [format "guides: %s holds %d cells in %.1f..%.1f x %.1f..%.1f um" $name [llength $members] $x1 $x2 $y1 $y2]
}

proc members {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} { lappend found $inst }
  }
  return $found
}

# Keep each lane's gearbox and feeder on the pin side of its frame buffer
# Regions close their rows to all other cells, so each guide holds only
# what its lane needs.
for {set lane 0} {$lane < 8} {incr lane} {
  set buffer [dict get $frame_buffers $lane]
  set box [$buffer getBBox]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set y2 [expr {[$box yMax] / double($dbu)}]
  if {[$buffer getOrient] eq "MY"} {
    set x1 [expr {[$box xMax] / double($dbu) + $macro_halo}]
    set x2 [expr {$x1 + $lane_guide}]
  } else {
    set x2 [expr {[$box xMin] / double($dbu) - $macro_halo}]
    set x1 [expr {$x2 - $lane_guide}]
  }
  foreach other $srams {
    if {$other eq $buffer} { continue }
    set b [$other getBBox]
    if {[$b yMax] / double($dbu) <= $y1 || [$b yMin] / double($dbu) >= $y2} { continue }
    set left [expr {[$b xMin] / double($dbu) - $macro_halo}]
    set right [expr {[$b xMax] / double($dbu) + $macro_halo}]
    if {$left < $x2 && $right > $x1} {
      if {[$buffer getOrient] eq "MY"} { set x2 $left } else { set x1 $right }
    }
  }
  fence lane_$lane [list $x1 $y1 $x2 $y2] [members [format {^u_transfer\.g_lane\\?\[%d\\?\]\.} $lane]]
}

# Keep the staging arbiter between the two middle banks
fence staging_arbiter [list [expr {$staging_centre - $centre_gap / 2.0}] $north_y [expr {$staging_centre + $centre_gap / 2.0}] [expr {$north_y + $tall}]] \
  [members {^u_transfer\.u_arbiter\.}]

# Spread the staging read broadcast along its way to the lane buffers
# Left free, both register stages of each side sat beside the banks, so the
# last segment ran about 300 um to the lane 0 and lane 7 gearboxes. The first
# stage goes above the outer staging pair and the second above the frame
# buffer of the lane nearest the centre (3 or 4), so every bit runs outward and
# the last segment is about 150 um. With the second stage above lane 1 or
# lane 6, the bus ran out past the inner lanes and back, so twice the bus
# crossed the strip there, and routing overflowed at the stage boxes. The
# boxes are twice a lane guide wide, which halves the edge that the bus
# crosses into each of them.
proc stage_box {x_centre y_bottom members} {
  global stage_width row_height
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set height [expr {ceil(2.0 * $area / $stage_width / $row_height) * $row_height}]
  return [list [expr {$x_centre - $stage_width / 2.0}] $y_bottom [expr {$x_centre + $stage_width / 2.0}] [expr {$y_bottom + $height}]]
}
proc centre_x {inst} {
  set box [$inst getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
proc top_y {inst} {
  return [microns [[$inst getBBox] yMax]]
}
# Find the lowest height above every SRAM under a column
proc clear_above {x1 x2} {
  global srams macro_halo
  set y 0.0
  foreach inst $srams {
    set box [$inst getBBox]
    if {[microns [$box xMax]] + $macro_halo <= $x1 || [microns [$box xMin]] - $macro_halo >= $x2} { continue }
    set y [expr {max($y, [top_y $inst] + $macro_halo)}]
  }
  return $y
}
set above_staging [expr {[top_y [lindex $staging 0]] + $macro_halo}]
foreach side {west east} outer_bank [list [lrange $staging 0 1] [lrange $staging 6 7]] near_lane {3 4} {
  set first [members [format {^u_transfer\.u_staging\.%s1_data} $side]]
  set second [members [format {^u_transfer\.u_staging\.%s_data} $side]]
  if {[llength $first] != 256 || [llength $second] != 256} {
    error "guides: found [llength $first] and [llength $second] $side read stage flops, expected 256 each"
  }
  set x [centre_x [dict get $frame_buffers $near_lane]]
  set y [clear_above [expr {$x - $stage_width / 2.0}] [expr {$x + $stage_width / 2.0}]]
  set second_box [stage_box $x $y $second]
  # Keep the first stage 1 um clear of the second on the centre side
  set x [expr {([centre_x [lindex $outer_bank 0]] + [centre_x [lindex $outer_bank 1]]) / 2.0}]
  if {$side eq "west"} {
    set x [expr {max($x, [lindex $second_box 2] + 1.0 + $stage_width / 2.0)}]
  } else {
    set x [expr {min($x, [lindex $second_box 0] - 1.0 - $stage_width / 2.0)}]
  }
  fence ${side}_read_first [stage_box $x $above_staging $first] $first
  fence ${side}_read_second $second_box $second
}
