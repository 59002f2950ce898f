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

# Spread the staging read broadcast along its way to the lane buffers
# Left free, both register stages of each side sat beside the banks, so the
# last segment ran about 300 um to the lane 0 and lane 7 gearboxes. The first
# stage goes above the outer staging pair and the second above the frame
# buffer of lane 1 or lane 6, which leaves segments of about 150 um or less.
proc stage_box {x_centre y_bottom members} {
  global lane_guide row_height
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set height [expr {ceil(2.0 * $area / $lane_guide / $row_height) * $row_height}]
  return [list [expr {$x_centre - $lane_guide / 2.0}] $y_bottom [expr {$x_centre + $lane_guide / 2.0}] [expr {$y_bottom + $height}]]
}
proc centre_x {inst} {
  set box [$inst getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
proc top_y {inst} {
  return [microns [[$inst getBBox] yMax]]
}
set above_staging [expr {[top_y [lindex $staging 0]] + $macro_halo}]
foreach side {west east} outer_bank [list [lrange $staging 0 1] [lrange $staging 6 7]] near_lane {1 6} {
  set first [members [format {^u_transfer\.u_staging\.%s1_data} $side]]
  set second [members [format {^u_transfer\.u_staging\.%s_data} $side]]
  if {[llength $first] != 256 || [llength $second] != 256} {
    error "guides: found [llength $first] and [llength $second] $side read stage flops, expected 256 each"
  }
  set x [expr {([centre_x [lindex $outer_bank 0]] + [centre_x [lindex $outer_bank 1]]) / 2.0}]
  fence ${side}_read_first [stage_box $x $above_staging $first] $first
  set buffer [dict get $frame_buffers $near_lane]
  set guide [lindex [[$block findRegion lane_$near_lane] getBoundaries] 0]
  set x [microns [expr {([$guide xMin] + [$guide xMax]) / 2}]]
  fence ${side}_read_second [stage_box $x [expr {[top_y $buffer] + $macro_halo}] $second] $second
}


# Find room for a guide nearest a point, twice the cell area unless told
# Guides may not overlap an SRAM with its halo, a partition or another
# guide, and stay inside the north strip.
proc cell_area {members} {
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}
proc taken_boxes {} {
  global block srams macro_halo
  set boxes {}
  foreach sram $srams {
    set b [$sram getBBox]
    lappend boxes [list [expr {[microns [$b xMin]] - $macro_halo}] [expr {[microns [$b yMin]] - $macro_halo}] \
      [expr {[microns [$b xMax]] + $macro_halo}] [expr {[microns [$b yMax]] + $macro_halo}]]
  }
  foreach region [$block getRegions] {
    foreach b [$region getBoundaries] {
      lappend boxes [list [microns [$b xMin]] [microns [$b yMin]] [microns [$b xMax]] [microns [$b yMax]]]
    }
  }
  return $boxes
}
proc free_box {x y members {width 8.0} {spread 2.0}} {
  global north_y north_top core_left core_right side_strip row_height
  set height [expr {max(4, ceil($spread * [cell_area $members] / $width / $row_height)) * $row_height}]
  set taken [taken_boxes]
  set best {}
  set best_distance 1e9
  set left [expr {$core_left + $side_strip}]
  set right [expr {$core_right - $side_strip - $width}]
  for {set x1 $left} {$x1 <= $right} {set x1 [expr {$x1 + 1.0}]} {
    for {set y1 $north_y} {$y1 + $height <= $north_top} {set y1 [expr {$y1 + 2 * $row_height}]} {
      set distance [expr {abs($x1 + $width / 2.0 - $x) + abs($y1 + $height / 2.0 - $y)}]
      if {$distance >= $best_distance} { continue }
      set x2 [expr {$x1 + $width}]
      set y2 [expr {$y1 + $height}]
      set clear 1
      foreach box $taken {
        lassign $box a1 b1 a2 b2
        if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} { set clear 0; break }
      }
      if {$clear} {
        set best [list $x1 $y1 $x2 $y2]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { error "guides: no room for [llength $members] cells near $x $y" }
  return $best
}

# Measure guides and pins, and find the flops that a partition's pins drive
proc box_centre {box} {
  lassign $box x1 y1 x2 y2
  return [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
}
proc pin_centre {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc pin_flops {inst pattern} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![regexp $pattern [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} { continue }
    foreach load [[$iterm getNet] getITerms] {
      set other [$load getInst]
      if {$other ne $inst && [regexp {^(DFF|SDF)} [[$other getMaster] getName]] && $other ni $found} {
        lappend found $other
      }
    }
  }
  return $found
}

# Register the command half's read data at its SRAM
# Left free, the register followed its loads and stood up to 280 um from the
# macro, which left the SRAM's clock-to-output and that wire in one cycle.
set command_macro [$block findInst u_splitter.u_command_half.u_macro]
lassign [pin_centre $command_macro {rd_out[48]}] x y
set read_data [members {^u_splitter\.command_read_data}]
fence command_read [free_box $x $y $read_data] $read_data

# Keep the supervisor and the register node in one piece each above the staging banks
# The supervisor was spread from x = 50 to 440 um, with its frame queues at
# the east end and its job registers at the west end, so its own paths
# crossed the strip. The node's target table reaches both legs, which the
# centre keeps within 300 um.
set band_y [expr {$north_top - 14.0}]
set supervisor [members {^u_supervisor\.}]
set supervisor_box [free_box [expr {$centre - 40.0}] $band_y $supervisor 60.0]
fence supervisor $supervisor_box $supervisor
set node [members {^u_registers\.}]
fence register_node [free_box [expr {$centre + 40.0}] $band_y $node 60.0] $node

# Keep the receive intake and the splitter above the context SRAMs
# Both use the context port and the command half, and the intake's XFER_RDY
# and RESPONSE words go on to both legs and the merger. Left free, the
# intake's parsers and job registers were spread over 350 um.
set intake [members {^u_rx_intake\.}]
set intake_box [free_box [centre_x $command_macro] $band_y $intake 46.0 1.5]
fence rx_intake $intake_box $intake
set splitter [members {^u_splitter\.(?!command_read_data)}]
fence splitter [free_box [centre_x $command_macro] [expr {[top_y $command_macro] + 8.0}] $splitter 20.0] $splitter

# Register each lane's frame status and received words halfway to their unit
# Both crossed up to 435 um in a cycle from the partition's own register,
# and the top's register was placed at one end of that wire.
lassign [box_centre $supervisor_box] supervisor_x supervisor_y
lassign [box_centre $intake_box] intake_x intake_y
foreach inst $lanes {
  regexp {u_lane([0-7])$} [$inst getName] -> lane
  lassign [pin_centre $inst {txs_data[4]}] x y
  set status [concat [pin_flops $inst {^txs_data}] [members [format {^txs_valid\\?\[%d\\?\]} $lane]]]
  if {[llength $status] != 13} {
    error "guides: lane $lane drives [llength $status] status flops, expected 13"
  }
  fence lane_status_$lane [free_box [expr {($x + $supervisor_x) / 2.0}] [expr {($y + $supervisor_y) / 2.0}] $status 4.0] $status
  lassign [pin_centre $inst {rxf_data[16]}] x y
  set slice [members [format {^g_boundary\\?\[%d\\?\]\.u_rxf_slice\.} $lane]]
  fence receive_slice_$lane [free_box [expr {($x + $intake_x) / 2.0}] [expr {($y + $intake_y) / 2.0}] $slice 6.0] $slice
}

# Keep the context port and map beside the context SRAMs
# Left free, both spread down the channels between the partitions, where
# room is kept for the pass-through's repeaters.
set context_macro [$block findInst u_context_port.u_runtime_half.u_macro]
set port [members {^u_context_port\.}]
fence context_port [free_box [centre_x $context_macro] [expr {[top_y $context_macro] - 20.0}] $port 16.0] $port
set map [members {^u_context_map\.}]
fence context_map [free_box [expr {[centre_x $context_macro] - 60.0}] $band_y $map 20.0] $map

# Put each lane's transmit slice at its pins
foreach inst $lanes {
  regexp {u_lane([0-7])$} [$inst getName] -> lane
  lassign [pin_centre $inst {txf_data[16]}] x y
  set slice [members [format {^g_boundary\\?\[%d\\?\]\.u_txf_slice\.} $lane]]
  fence transmit_slice_$lane [free_box $x $y $slice 6.0] $slice
}

# Keep each lane's copy of the initiator hash in its lane's guide
foreach inst $lanes {
  regexp {u_lane([0-7])$} [$inst getName] -> lane
  set group [$block findGroup lane_$lane]
  set copy [members [format {^g_initiator\\?\[%d\\?\]\.copy} $lane]]
  if {[llength $copy] != 24} {
    error "guides: found [llength $copy] initiator hash flops of lane $lane, expected 24"
  }
  foreach flop $copy { $group addInst $flop }
}
