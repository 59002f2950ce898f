# Top level floorplan

source flow/common.tcl
source flow/sataran_sme/settings.tcl

# Read the netlist
read_verilog $build_dir/synth.v
link_design sataran_sme
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Find the partitions and SRAMs by master
set lanes {}
set srams {}
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "sme_lane"} {
    lappend lanes $inst
  } elseif {[string match fakeram_* [$master getName]]} {
    lappend srams $inst
    set sram_area [expr {$sram_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
if {[llength $lanes] != 8 || [llength $srams] != 20} {
  error "floorplan: found [llength $lanes] partitions and [llength $srams] SRAMs, expected 8 and 20"
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]

# Size the core from the partition row and the area rule
set cell_area [standard_cell_area]
set core_width [expr {2 * $side_strip + 8 * $lane_width + 7 * $channel}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set needed [expr {($cell_area + $sram_area + 8 * $lane_width * $lane_height) / $utilization}]
# The north strip holds two 42 um SRAMs stacked, with their halos.
set min_north_strip [expr {$partition_halo + 4 * $macro_halo + 2 * 42.0 + 2 * $row_height}]
set core_height [expr {max($needed / $core_width, $south_strip + $lane_height + $min_north_strip)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set north_strip [expr {$core_height - $south_strip - $lane_height}]
puts [format "floorplan: own cells %.1f um2, SRAMs %.1f um2, partitions 8 x %.2f x %.2f um" \
  $cell_area $sram_area $lane_width $lane_height]
puts [format "floorplan: core %.2f x %.2f um, north strip %.2f um, %.1f%% counting SRAMs and partitions" \
  $core_width $core_height $north_strip \
  [expr {100.0 * ($cell_area + $sram_area + 8 * $lane_width * $lane_height) / ($core_width * $core_height)}]]
set file [open $build_dir/floorplan.txt w]
puts $file "cell_area $cell_area"
puts $file "sram_area $sram_area"
puts $file "partition_area [expr {8 * $lane_width * $lane_height}]"
puts $file "strip_bound [expr {$needed / $core_width < $south_strip + $lane_height + $min_north_strip}]"
close $file
set die [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]]
set core [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the partitions in lane order along the south edge
# Partition origins step by 0.108 um, which is both a site and an M3 track
# multiple, so every partition pin lands on a top-level M3 track.
set lane_y [expr {$core_margin + $south_strip}]
set lane_y [expr {ceil($lane_y / $row_height) * $row_height}]
set lane_x {}
set lane_step [expr {floor(($lane_width + $channel) / 0.108) * 0.108}]
set lane_base [expr {ceil(($core_margin + $side_strip) / 0.108) * 0.108}]
foreach inst $lanes {
  regexp {u_lane([0-7])$} [$inst getName] -> lane
  set x [expr {$lane_base + $lane * $lane_step}]
  dict set lane_x $lane $x
  place_macro -macro_name [$inst getName] -location [list $x $lane_y] -orientation R0 -exact
}

# Sort the SRAMs into their roles
proc pick {pattern master pool} {
  set found {}
  foreach inst $pool {
    if {[string match $pattern [$inst getName]] && [string match $master [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach item [lsort -dictionary -index 0 $found] { lappend sorted [lindex $item 1] }
  return $sorted
}
set staging [pick $staging_pattern fakeram_256x128 $srams]
set progress [pick $progress_pattern fakeram_256x64 $srams]
set contexts {}
foreach inst [pick * fakeram_256x128 $srams] {
  if {$inst ni $staging} { lappend contexts $inst }
}
set frame_buffers {}
foreach inst [pick * fakeram_256x64 $srams] {
  if {$inst in $progress} { continue }
  set lane -1
  foreach number [regexp -all -inline {\d+} [$inst getName]] {
    if {$number < 8} { set lane $number }
  }
  dict set frame_buffers $lane $inst
}
if {[llength $staging] != 8 || [llength $contexts] != 2 || [llength $progress] != 2
    || [lsort -integer [dict keys $frame_buffers]] ne {0 1 2 3 4 5 6 7}} {
  error "floorplan: SRAM roles do not add up: [llength $staging] staging, [llength $contexts] contexts,\
    [llength $progress] progress, frame buffers for lanes [dict keys $frame_buffers]"
}

# Set out the north strip
set sram_width 16.72
set tall 84.0
set short 42.0
set pair_gap 1.0
set centre_gap 12.0
set north_y [expr {$lane_y + $lane_height + $partition_halo + $macro_halo}]
set north_y [expr {ceil($north_y / $row_height) * $row_height}]
set north_top [expr {$core_margin + $core_height - $macro_halo}]
set stacked_y [expr {$north_top - $short}]
if {$north_y + $tall > $north_top || $north_y + 2 * $short + 2 * $macro_halo > $north_top} {
  error "floorplan: north strip of $north_strip um is too low for the SRAMs"
}
set centre [expr {$core_margin + $core_width / 2.0}]
# SRAM pins are 24 nm squares on M4 at the macro edge, which the router
# reaches only where an M5 track crosses an M4 track inside the pin. Placed
# on the site grid alone, no SRAM pin had an access point (DRT-0073), so
# each SRAM moves by the fraction of a micron that centres its pins there.
proc put {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  set box [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  set outline [$inst getBBox]
  set x [expr {[$outline xMin] / double($::dbu) + round(($pin_x - 0.012) / 0.048) * 0.048 + 0.012 - $pin_x}]
  set y [expr {[$outline yMin] / double($::dbu) + round(($pin_y - 0.012) / 0.048) * 0.048 + 0.012 - $pin_y}]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# Staging banks: four pairs back to back about the centre
# The lane 3 and lane 4 buffers face a staging bank across their channels,
# so two pin edges and a gearbox share each of them, and those channels are
# wider. The contexts leave no room to widen lane 3's to the west, so the
# banks stand east of the centre by the difference.
set pair_width [expr {2 * $sram_width + $pair_gap}]
set staging_width [expr {4 * $pair_width + 2 * $pin_channel + $centre_gap}]
set staging_centre [expr {$centre + $buffer_channel - $pin_channel}]
set staging_left [expr {$staging_centre - $staging_width / 2.0}]
set x $staging_left
foreach {low high} $staging bank {0 1 2 3} {
  put $low $x $north_y R0
  put $high [expr {$x + $sram_width + $pair_gap}] $north_y MY
  set x [expr {$x + $pair_width + ($bank == 1 ? $centre_gap : $pin_channel)}]
}
set staging_right [expr {$staging_left + $staging_width}]

# Frame buffers: lanes 3 and 4 beside the staging banks, lane 2 right above
# lane 3, the rest over their partitions; pins face the centre
# The band above the 84 um SRAMs carries the east-west wires of the strip.
# The lane 2 and lane 5 buffers first stood at the top of the strip above
# lanes 3 and 4 and cut that band, where global routing overflowed most.
# The lane 2 buffer now sits right on top of lane 3's, under the band, and
# the lane 5 buffer stands in the bottom row one gearbox guide east of
# lane 4's.
set fb3_x [expr {$staging_left - $buffer_channel - $sram_width}]
set fb4_x [expr {$staging_right + $buffer_channel}]
set fb5_x [expr {$fb4_x + $sram_width + 2 * $macro_halo + $lane_guide}]
put [dict get $frame_buffers 3] $fb3_x $north_y MY
put [dict get $frame_buffers 2] $fb3_x [expr {$north_y + $short + 2 * $macro_halo}] MY
put [dict get $frame_buffers 4] $fb4_x $north_y R0
put [dict get $frame_buffers 5] $fb5_x $north_y R0
# The outer frame buffers sit on the outer edge of their partitions, so the
# contexts west of centre get room for their pin channels.
foreach lane {0 1} {
  put [dict get $frame_buffers $lane] [dict get $lane_x $lane] $north_y MY
}
foreach lane {6 7} {
  put [dict get $frame_buffers $lane] [expr {[dict get $lane_x $lane] + $lane_width - $sram_width}] $north_y R0
}

# Progress tables above the outer frame buffers, contexts west of centre
# Leg A's table faces west. Facing east, its pins met the logic above the
# contexts, and global routing left its last overflow at that pin edge.
set fb1_x [dict get $lane_x 1]
set fb6_x [expr {[dict get $lane_x 6] + $lane_width - $sram_width}]
put [lindex $progress 0] $fb1_x $stacked_y R0
put [lindex $progress 1] $fb6_x $stacked_y R0
set context_mid [expr {($fb1_x + $sram_width + $pin_channel + $fb3_x) / 2.0}]
put [lindex $contexts 0] [expr {$context_mid - $centre_gap / 2.0 - $sram_width}] $north_y MY
put [lindex $contexts 1] [expr {$context_mid + $centre_gap / 2.0}] $north_y R0

# Fix the macros and stop on any overlap
set macros [concat $lanes $srams]
foreach inst $macros { $inst setPlacementStatus FIRM }
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    if {$first eq $second} { continue }
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      error "floorplan: [$first getName] overlaps [$second getName]"
    }
  }
}

# Keep the top logic out of the strips and channels
# Soft blockages keep global placement out of the south strip, the side
# strips and the four channels without a pass-through stage. These carry the
# port buffers and clock trunks, and repair buffers may still go there. The
# placer reads a soft blockage over a fence as full, so the stage channels
# stay open.
proc soft_blockage {x1 y1 x2 y2} {
  global block dbu
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set lane_top [expr {$lane_y + $lane_height + $partition_halo}]
soft_blockage $core_left $core_margin $core_right $lane_y
soft_blockage $core_left $lane_y [dict get $lane_x 0] $lane_top
soft_blockage [expr {[dict get $lane_x 7] + $lane_width}] $lane_y $core_right $lane_top
foreach lane {0 2 4 6} {
  soft_blockage [expr {[dict get $lane_x $lane] + $lane_width}] $lane_y [dict get $lane_x [expr {$lane + 1}]] $lane_top
}

# Place the pins
source flow/sataran_sme/pins.tcl

# Insert taps, keeping rows out of the macro halos
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the power grid
source flow/sataran_sme/pdn.tcl

# Swap flops for their scan twins
source flow/scan_swap.tcl

# Fence the pass-through stages into the channels between lanes 1-2, 3-4 and 5-6
# The fences come after the swap, which replaces every flop instance.
source flow/sataran_sme/pass_through.tcl

# Guide the lane feeders and the staging arbiter to their SRAMs
source flow/sataran_sme/guides.tcl

save_stage floorplan
