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
fence staging_arbiter [list [expr {$centre - $centre_gap / 2.0}] $north_y [expr {$centre + $centre_gap / 2.0}] [expr {$north_y + $tall}]] \
  [members {^u_transfer\.u_arbiter\.}]
