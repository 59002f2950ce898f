# Routing of repaired cells

# Note the master of every routed cell
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Legalize and route the cells that a round added or resized
# Every other cell is locked in legalization, so the wires of untouched nets
# stay valid, and only the nets on changed cells are routed again.
proc route_changes {round} {
  global block masters build_dir bottom_routing_layer top_routing_layer route_time_limit
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose

  set touched [dict create]
  foreach inst $changed {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
      dict set touched [$net getName] $net
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: round $round changed [llength $changed] cells and routes [dict size $touched] nets again"

  global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
  set_thread_count 8
  detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer $bottom_routing_layer \
    -top_routing_layer $top_routing_layer -droute_time_limit $route_time_limit -verbose 1
  set_thread_count 4

  set violations 0
  set file [open $build_dir/eco_drc.rpt]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} { incr violations }
  }
  close $file
  puts "eco: round $round left $violations router violations"
}
