# Top level power grid

# Connect every supply pin, partitions and SRAMs included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails, M5 to M7 straps and the M8-M9 mesh over the core, whose M9 straps
# are the pins that the bumps land on
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 1.0

# Add an M5 strap pair at each row end that lies far from the regular pairs
# Rows beside the partitions and SRAMs end wherever the keep-out falls, up
# to 5 um of 18 nm rail from the last strap. The core_clk buffers at the
# channel mouths drew their current over that rail, which put the worst
# static drop there. Pairs closer than a micron and a half share one.
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set first_pair [expr {$core_left + 1.0}]
set row_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_ends [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]] 1
}
set row_feeds {}
foreach span [dict keys $row_ends] {
  lassign $span left right
  set low [expr {int(ceil(($left - $first_pair) / $m5_pitch))}]
  set high [expr {int(floor(($right - $first_pair) / $m5_pitch))}]
  if {$high < $low} {
    lappend row_feeds [expr {($left + $right) / 2.0}]
    continue
  }
  if {$first_pair + $low * $m5_pitch - $left > $rail_reach} { lappend row_feeds [expr {$left + 1.0}] }
  if {$right - $first_pair - $high * $m5_pitch > $rail_reach} { lappend row_feeds [expr {$right - 1.0}] }
}
set feed_pairs {}
foreach x [lsort -real $row_feeds] {
  if {[llength $feed_pairs] && $x - [lindex $feed_pairs end] < 1.5} { continue }
  lappend feed_pairs $x
}
foreach x $feed_pairs {
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
    -offset [format %.3f [expr {$x - $core_left}]] -number_of_straps 1
}
puts "power grid: [llength $feed_pairs] M5 pairs added at row ends, x = [join [lmap x $feed_pairs {format %.2f $x}] {, }] um"

add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 1.0
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# These cut pitches keep the V6 and V8 arrays inside the deck's spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: M5 straps across their M4 supply pins
# The grid's halo stays inside the rows' keep-out, so the regular straps
# still cross the first rail beside each SRAM.
define_pdn_grid -name sram -macro -cells {fakeram_.*} -halo $sram_grid_halo
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Partitions: M6 and M7 straps down to their M5 supply pins
define_pdn_grid -name partition -macro -cells {sme_lane} -halo $partition_halo
add_pdn_stripe -grid partition -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 1.0
add_pdn_stripe -grid partition -layer M7 -width $m7_width -pitch $m7_pitch -offset 2.0
add_pdn_connect -grid partition -layers {M5 M6}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8}
pdngen

# Write the bump array as feed points on the M9 straps under each pad
# VDD bumps sit on a square array and VSS bumps halfway between them in x.
set feeds {VDD {} VSS {}}
set mesh_net {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} { continue }
      dict lappend mesh_net $net_name [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
    }
  }
}
set bump_rows [expr {int(($core_height - $bump_pad) / $bump_pitch) + 1}]
set bump_columns [expr {int(($core_width - $bump_pad) / $bump_pitch) + 1}]
set x0 [expr {$core_margin + ($core_width - ($bump_columns - 1) * $bump_pitch - $bump_pitch / 2.0) / 2.0}]
set y0 [expr {$core_margin + ($core_height - ($bump_rows - 1) * $bump_pitch) / 2.0}]
set bumps 0
for {set row 0} {$row < $bump_rows} {incr row} {
  for {set column 0} {$column < $bump_columns} {incr column} {
    foreach net_name {VDD VSS} shift {0.0 0.5} {
      set bx [expr {$x0 + ($column + $shift) * $bump_pitch}]
      set by [expr {$y0 + $row * $bump_pitch}]
      incr bumps
      foreach x [lsort -unique -real [dict get $mesh_net $net_name]] {
        if {abs($x - $bx) <= $bump_pad / 2.0} {
          dict lappend feeds $net_name [format {["M9", %.3f, %.3f]} $x $by]
        }
      }
    }
  }
}
# The sign-off configuration includes the copy in signoff/, which only a
# build in the level's own folder rewrites, so trial folders leave it alone.
set tables [list $build_dir/power_sources.toml]
if {$build_dir eq "build/$level"} { lappend tables signoff/$level.power.toml }
foreach path $tables {
  set file [open $path w]
  puts $file "# Bumps of $bump_pad um at a $bump_pitch um pitch for each rail, as feed points on the M9 straps."
  puts $file "# flow/sataran_sme/pdn.tcl writes this file with the floorplan; do not edit it."
  puts $file "\[power\]"
  foreach net_name {VDD VSS} {
    puts $file "sources.$net_name = \[[join [dict get $feeds $net_name] {, }]\]"
  }
  close $file
}
puts "power grid: $bumps bumps, [llength [dict get $feeds VDD]] VDD and [llength [dict get $feeds VSS]] VSS feed points"
if {[llength [dict get $feeds VDD]] == 0 || [llength [dict get $feeds VSS]] == 0} {
  error "power grid: no M9 strap lies under a bump"
}
