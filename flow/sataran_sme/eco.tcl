# Top level repair of the routed design

set typical_corner 1
source flow/sataran_sme/corners.tcl
source flow/sataran_sme/settings.tcl
load_stage route
constrain_built_tree

source flow/sataran_sme/eco_route.tcl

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

# Give each input that lost its port buffer a new one
# Setup repair after the tree may remove port buffers with the others. On
# run 51 it left ring_in[36], ring_in[44] and ring_in[45] driving logic
# directly, which sign-off's electrical check fails.
set port_buffers 0
foreach port [all_inputs] {
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  if {[llength $loads] == 0} { continue }
  if {[llength $loads] == 1 && [string match BUF* [get_property [get_cells -of_objects $loads] ref_name]]} { continue }
  insert_buffer -net [get_nets -of_objects $port] -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_net
  incr port_buffers
}
puts "eco: buffered $port_buffers inputs again"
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

# Hold clock pins to a tighter slew
# Sign-off holds every clock pin to 60 ps at the typical corner, which
# Liberty's limit does not. The tree's slews at SS are about 1.39 times
# those at TT where the buffer sets them (94 ps against 67 ps at a staging
# bank flop of run 32), but only 1.04 times on a long leaf, whose wire sets
# them (68.6 ps against 65.8 ps on the first pass-through stage of run 47).
# The clock paths are therefore held to 78 ps at SS, and the register and
# SRAM clock pins to 57 ps at TT, which leaves 3 ps for the sign-off
# extraction. Held at TT too, the tree's own buffer inputs drew split after
# split up the tree, and insertion rose to 879 ps. The rounds below give each leaf
# buffer over either the next stronger cell, or, at full strength, a buffer
# for its far pins. A wire split with a data buffer is kept off every clock
# net, since one on a tree net delays every register below it.
set clock_slew_slow 78
set clock_slew_typical 57

# List the pins over their slew limit on the extracted wires
proc slew_violators {report} {
  global platform clock_slew_slow clock_slew_typical
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  sta::redirect_file_begin $report
  set_max_transition $clock_slew_slow -clock_path [all_clocks]
  report_check_types -max_slew -violators -corner slow
  sta::redirect_file_end
  sta::redirect_file_begin $report.typical
  set_max_transition $clock_slew_typical -clock_path [all_clocks]
  report_check_types -max_slew -violators -corner typical
  set_max_transition $clock_slew_slow -clock_path [all_clocks]
  sta::redirect_file_end
  set violators {}
  foreach {file_name sinks_only} [list $report 0 $report.typical 1] {
    set file [open $file_name]
    while {[gets $file line] >= 0} {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} { continue }
      if {$sinks_only && ![get_property [get_pins $name] is_clock]} { continue }
      if {[lsearch -exact $violators $name] < 0} { lappend violators $name }
    }
    close $file
  }
  return $violators
}

# Mend the slews that the extracted wires show
# Routed slews came out up to 45% over the placement estimate, on nets that
# repair_design had passed. Each round resizes the drivers that can grow,
# and gives a load whose driver is already the strongest of its kind, or a
# partition pin, a buffer half way along its wire. A larger cell loads the
# net before it, so the rounds go on until no pin is over.
set dbu [$block getDbUnitsPerMicron]
for {set round 2} {$round <= 10} {incr round} {
  set violators [slew_violators $build_dir/eco_slew_$round.rpt]
  if {[llength $violators] == 0} { break }
  set resize [dict create]
  set split [dict create]
  set clock_split [dict create]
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
    } elseif {[llength $loads] > 0 && [get_property [get_pins [lindex $loads 0]] is_clock]} {
      set group [[[sta::sta_to_db_pin [get_pins [lindex $loads 0]]] getInst] getGroup]
      set group_name [expr {$group eq "NULL" ? "" : [$group getName]}]
      dict lappend clock_split [list [get_full_name $pin] $group_name] {*}$loads
    } elseif {[llength $loads] > 0 && [[[sta::sta_to_db_pin [get_pins [lindex $loads 0]]] getNet] getSigType] ne "CLOCK"} {
      dict lappend split [get_full_name $pin] {*}$loads
    }
  }
  if {[dict size $resize] + [dict size $split] + [dict size $clock_split] == 0} {
    puts "eco: round $round found [llength $violators] pins over the slew limit and nothing to change"
    break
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

  # Give the far clock pins of a leaf at full strength a buffer of their own
  # It stands at their centre and is a tree buffer. Pins inside a logic guide
  # get a buffer of their own that joins the guide, since a guide closes its
  # rows to every other cell. Left outside, the buffer for lane 3's feeder
  # stood 50 um north of its registers (119.6 ps at TT on run 50).
  dict for {key loads} $clock_split {
    lassign $key driver group_name
    set x 0.0
    set y 0.0
    foreach load $loads {
      set load_xy [lrange [[sta::sta_to_db_pin [get_pins $load]] getAvgXY] 1 2]
      set x [expr {$x + [lindex $load_xy 0]}]
      set y [expr {$y + [lindex $load_xy 1]}]
    }
    set x [expr {$x / [llength $loads] / $dbu}]
    set y [expr {$y / [llength $loads] / $dbu}]
    set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $loads] -location [list $x $y] \
      -buffer_name eco_clock -net_name eco_clock]
    if {$group_name ne ""} {
      [$block findGroup $group_name] addInst [sta::sta_to_db_inst [get_cells $buffer]]
    }

    # Feed the new buffer from the leaf buffer's input
    # Behind the leaf, each round that splits the new buffer again adds a stage
    # (three of them, 62 ps, on one leaf of run 45). Beside it the far pins keep
    # the leaf's stage count. Behind a clock gate or an inverter they stay behind.
    set leaf [get_cells -of_objects [get_pins $driver]]
    if {[regexp {^BUF} [get_property $leaf ref_name]]} {
      set leaf_input [sta::sta_to_db_pin [get_pins -of_objects $leaf -filter "direction == input"]]
      set buffer_input [sta::sta_to_db_pin [get_pins -of_objects [get_cells $buffer] -filter "direction == input"]]
      set leaf_net [$buffer_input getNet]
      $buffer_input disconnect
      $buffer_input connect [$leaf_input getNet]
      if {[$leaf_net getWire] ne "NULL"} { odb::dbWire_destroy [$leaf_net getWire] }
    }
  }
  puts "eco: round $round found [llength $violators] pins over the slew limit, resized [dict size $resize] drivers, split [dict size $split] wires and [dict size $clock_split] clock leaves"
  route_changes $round
}

# Report the repaired design
check_antennas -report_file $build_dir/eco_antenna.rpt
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corners eco
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage eco
