# Top level repair of the routed design

source flow/sataran_sme/corners.tcl
source flow/sataran_sme/settings.tcl
load_stage route
constrain_built_tree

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

# Buffer slew and load, the test_mode net too
# The flow holds test_mode by case analysis, so every earlier repair left
# its net to the partitions and the top's test muxes unbuffered (1.5 ns of
# slew at SS against 320 ps). The repair estimates wires from the placement,
# and runs before any extraction: on the extracted wires, and with a margin
# of 20% or on the global route estimate, it took 12,000 to 38,000 buffers
# for slews that the extracted wires do not show.
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
route_changes 1

# Give a driver the next stronger cell of its kind
proc stronger_cell {master} {
  set strengths {x1 x2 x3 x4 x5 x6f x8 x10 x12f x16f}
  if {![regexp {^(.*?)(x[0-9]+f?)(_ASAP7_75t_[RLS]+)$} $master -> base strength flavor]} { return "" }
  set index [lsearch $strengths $strength]
  if {$index < 0} { return "" }
  foreach stronger [lrange $strengths [expr {$index + 1}] end] {
    set candidate [get_lib_cells -quiet */$base$stronger$flavor]
    if {[llength $candidate] > 0} { return [get_name [lindex $candidate 0]] }
  }
  return ""
}

# List the pins over their slew limit on the extracted wires
proc slew_violators {report} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  sta::redirect_file_begin $report
  report_check_types -max_slew -violators
  sta::redirect_file_end
  set violators {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend violators $name
    }
  }
  close $file
  return $violators
}

# Mend the slews that the extracted wires show
# Routed slews came out up to 45% over the placement estimate, on nets that
# repair_design had passed. Each round resizes the drivers that can grow,
# and gives a load whose driver is already the strongest of its kind, or a
# partition pin, a buffer half way along its wire. A larger cell loads the
# net before it, so the rounds go on until no pin is over.
set dbu [$block getDbUnitsPerMicron]
for {set round 2} {$round <= 6} {incr round} {
  set violators [slew_violators $build_dir/eco_slew_$round.rpt]
  if {[llength $violators] == 0} { break }
  set resize [dict create]
  set split [dict create]
  foreach name $violators {
    set pin [get_pins $name]
    set loads {}
    if {[get_property $pin direction] ne "output"} {
      set loads [list $name]
      set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    if {[llength $pin] != 1} { continue }
    set cell [get_cells -of_objects $pin]
    set master [stronger_cell [get_property $cell ref_name]]
    if {$master ne ""} {
      dict set resize [get_full_name $cell] $master
    } elseif {[llength $loads] > 0} {
      dict lappend split [get_full_name $pin] {*}$loads
    }
  }

  global_route -start_incremental
  dict for {name master} $resize {
    replace_cell $name $master
  }
  dict for {driver loads} $split {
    set driver_xy [lrange [[sta::sta_to_db_pin [get_pins $driver]] getAvgXY] 1 2]
    set load_xy [lrange [[sta::sta_to_db_pin [get_pins [lindex $loads 0]]] getAvgXY] 1 2]
    set x [expr {([lindex $driver_xy 0] + [lindex $load_xy 0]) / 2.0 / $dbu}]
    set y [expr {([lindex $driver_xy 1] + [lindex $load_xy 1]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins $loads] -location [list $x $y] \
      -buffer_name eco_slew -net_name eco_slew
  }
  puts "eco: round $round found [llength $violators] pins over the slew limit, resized [dict size $resize] drivers and split [dict size $split] wires"
  route_changes $round
}

# Report the repaired design
check_antennas -report_file $build_dir/eco_antenna.rpt
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corners eco
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage eco
