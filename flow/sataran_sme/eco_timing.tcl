# Top level setup repair of the routed design by clock skew and port wires

source flow/sataran_sme/corners.tcl
source flow/sataran_sme/settings.tcl
read_db $build_dir/eco.odb
set ::clock_tree_built 1
read_sdc constraints/sataran_sme.func24.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source flow/sataran_sme/eco_route.tcl

# A delayed register clock stays 12 ps inside the specification's core_clk
# insertion delay (650 ps) and skew (120 ps from the earliest top register
# arrival), and keeps 10 ps of setup slack on the paths that it starts. The
# margin covers the later stages: on run 55 the flat timing of the final
# layout read the latest register 16 ps after this stage's estimate, and
# the skew 124.5 ps.
set skew_buffer BUFx2_ASAP7_75t_L
set skew_arrival_margin 12
set skew_setup_margin 10
set skew_least_miss 5
set skew_step 20
set skew_chain_limit 6
set skew_move_rounds 8
set port_buffer_spacing 60
set port_wire_buffer BUFx12f_ASAP7_75t_L

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corners eco_timing_before

# List the register clock pins below a clock gate's output, through buffers
proc gated_sinks {gate_output} {
  set sinks {}
  set front [list $gate_output]
  while {[llength $front] > 0} {
    set next {}
    foreach pin $front {
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[regexp {^(BUF|INV|ICG)} [get_property $cell ref_name]]} {
          lappend next [get_pins -of_objects $cell -filter "direction == output"]
        } else {
          lappend sinks $load
        }
      }
    }
    set front $next
  }
  return $sinks
}

proc worst_output_slack {cells} {
  set worst 1e9
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}

# Find the span of the top's own core_clk register arrivals
# A delayed register stays below the ceiling that the earliest of them and
# the specification's limits set, so that the tree's insertion delay and skew
# at the slow corner stay inside those limits.
set arrivals {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  if {[regexp {^(sme_lane|fakeram)} [get_property [get_cells -of_objects $pin] ref_name]]} { continue }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival > -1e20} { lappend arrivals $arrival }
}
set arrivals [lsort -real $arrivals]
set core_insertion_limit 650
set core_skew_limit 120
set skew_ceiling [expr {min($core_insertion_limit, [lindex $arrivals 0] + $core_skew_limit) - $skew_arrival_margin}]
puts [format "eco_timing: core_clk register arrivals %.1f to %.1f ps at the slow corner over %d pins, ceiling %.1f ps" \
  [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals] $skew_ceiling]

# Keep the mean arrival on registers that time against ports
proc on_port_path {cell endpoint} {
  if {[llength [find_timing_paths -from [all_inputs -no_clocks] -to $endpoint -corner slow]] > 0} { return 1 }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength [find_timing_paths -from $outputs -to [all_outputs] -corner slow]] > 0} { return 1 }
  return 0
}

# Undo the last skew buffer above a clock pin
proc remove_skew_buffer {clock_pin} {
  set term [sta::sta_to_db_pin $clock_pin]
  set lower [$term getNet]
  set buffer [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]]
  set upper NULL
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { set upper [$iterm getNet] }
  }
  $term disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $lower
  $term connect $upper
}

# Bring each partition's core_clk registers up to the top's mean arrival
# The tree builder reaches each partition pin early by the insertion delay in
# its view, but only within its skew bound, and a partition can sit up to
# 40 ps before the top's registers (38 ps at lanes 6 and 7 of run 46). Its
# registers then set the skew across the hierarchy. A chain of tree buffers
# before the pin takes such a lane back to within half a step of the mean.
source flow/sataran_sme/clock_report.tcl
set partition_buffer BUFx4_ASAP7_75t_L
set arrival_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set dbu [$block getDbUnitsPerMicron]
global_route -start_incremental
for {set lane 0} {$lane < 8} {incr lane} {
  set pin [get_pins u_lane$lane/core_clk]
  set start [expr {[get_property $pin arrival_max_rise] + [view_insertion core_clk [get_property $pin slew_max_rise]]}]
  set registers $start
  set xy [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2]
  set location [list [expr {[lindex $xy 0] / double($dbu)}] [expr {[lindex $xy 1] / double($dbu)}]]
  set count 0
  while {$registers < $arrival_mean - $skew_step / 2.0 && $count < $skew_chain_limit} {
    insert_buffer -buffer_cell $partition_buffer -load_pins $pin -location $location \
      -buffer_name eco_lane_clock -net_name eco_lane_clock
    incr count
    set registers [expr {[get_property $pin arrival_max_rise] + [view_insertion core_clk [get_property $pin slew_max_rise]]}]
  }
  if {$count > 0} {
    puts [format "eco_timing: u_lane%d core_clk registers %.1f -> %.1f ps by %d buffers, top mean %.1f ps" \
      $lane $start $registers $count $arrival_mean]
  }
}

# Delay the clock of each failing core_clk endpoint
# A chain of small tree buffers beside the register takes the miss, up to
# the setup slack of the paths that the register starts (or, at a clock
# gate, that its registers start) and to the ceiling above. The hold stages
# after this one repair the hold that the later edge takes away.
set failing [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max -$skew_least_miss -to [get_clocks core_clk] -corner slow]
set dbu [$block getDbUnitsPerMicron]
set delayed 0
foreach path_end $failing {
  set endpoint [get_property $path_end endpoint]
  if {[get_property $endpoint is_port]} { continue }
  set cell [get_cells -of_objects $endpoint]
  set name [get_full_name $cell]
  set ref [get_property $cell ref_name]
  if {[regexp {^(sme_lane|fakeram)} $ref] || [on_port_path $cell $endpoint]} { continue }
  set clock_pin [get_pins -of_objects $cell -filter "is_clock"]
  if {[llength $clock_pin] != 1} { continue }

  if {[string match ICG* $ref]} {
    set sinks [gated_sinks [get_pins -of_objects $cell -filter "direction == output"]]
  } else {
    set sinks [list $clock_pin]
  }
  set latest 0.0
  foreach sink $sinks { set latest [expr {max($latest, [get_property $sink arrival_max_rise])}] }
  set slack [get_property $endpoint slack_max]
  set room [expr {min($skew_ceiling - $latest, [worst_output_slack [get_cells -of_objects $sinks]] - $skew_setup_margin)}]
  set wanted [expr {min(-$slack + $skew_setup_margin, $room)}]
  if {$wanted < $skew_least_miss} {
    puts [format "eco_timing: %s misses by %.1f ps, room %.1f ps, left alone" $name [expr {-$slack}] $room]
    continue
  }

  set start [get_property $clock_pin arrival_max_rise]
  set target [expr {$start + $wanted}]
  set xy [lrange [[sta::sta_to_db_pin $clock_pin] getAvgXY] 1 2]
  set location [list [expr {[lindex $xy 0] / double($dbu)}] [expr {[lindex $xy 1] / double($dbu)}]]
  set count 0
  while {[get_property $clock_pin arrival_max_rise] < $target - $skew_step / 2.0 && $count < $skew_chain_limit} {
    insert_buffer -buffer_cell $skew_buffer -load_pins $clock_pin -location $location \
      -buffer_name eco_skew -net_name eco_skew
    incr count

    # Take back a buffer that passes the room
    # The loop stops within half a step of the target, so the last buffer can
    # overshoot it by that much, and the routed wires add a few ps more.
    if {[get_property $clock_pin arrival_max_rise] - $start > $room} {
      remove_skew_buffer $clock_pin
      incr count -1
      break
    }
  }
  if {$count == 0} {
    puts [format "eco_timing: %s misses by %.1f ps, room %.1f ps, no buffer fits" $name [expr {-$slack}] $room]
    continue
  }
  incr delayed
  puts [format "eco_timing: %s misses by %.1f ps, room %.1f ps, clock %.1f -> %.1f ps by %d buffers, slack now %.1f ps" \
    $name [expr {-$slack}] $room $start [get_property $clock_pin arrival_max_rise] $count [get_property $endpoint slack_max]]
}
puts "eco_timing: delayed the clock of $delayed registers and clock gates"

# Find the tree nets above a register clock pin, through buffers
# Each entry is a net and the arrival at the input pin of the buffer that it
# drives, nearest first.
proc nets_above {clock_pin} {
  set above {}
  set net [get_nets -of_objects $clock_pin]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} { break }
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]]} { break }
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set net [get_nets -of_objects $input]
    lappend above [list $net [get_property $input arrival_max_rise]]
  }
  return $above
}

# Move the start of each path that still fails to an earlier tree net
# The register's clock pin joins a net higher up the same branch, which
# saves the delay of the buffers between, as far as its own setup slack and
# the earliest register arrival allow.
set skew_floor [expr {[lindex $arrivals 0] + $skew_arrival_margin}]
set moved [dict create]
set rerouted [dict create]
set judged [dict create]
for {set round 1} {$round <= $skew_move_rounds} {incr round} {
  set moves [dict size $moved]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max -$skew_least_miss -to [get_clocks core_clk] -corner slow] {
    set endpoint [get_property $path_end endpoint]
    set start_pin [get_property $path_end startpoint]
    if {[get_property $start_pin is_port]} { continue }
    set cell [get_cells -of_objects $start_pin]
    set name [get_full_name $cell]
    if {[dict exists $judged $name] || [regexp {^(sme_lane|fakeram|ICG)} [get_property $cell ref_name]]} { continue }
    dict set judged $name 1
    set clock_pin [get_pins -of_objects $cell -filter "is_clock"]
    if {[llength $clock_pin] != 1 || [on_port_path $cell $endpoint]} { continue }
    set miss [expr {-[get_property $endpoint slack_max]}]
    set own_slack 1e9
    foreach input [get_pins -of_objects $cell -filter "direction == input && !is_clock"] {
      set slack [get_property $input slack_max]
      if {$slack ne "" && $slack < $own_slack} { set own_slack $slack }
    }
    set start [get_property $clock_pin arrival_max_rise]
    set choice ""
    foreach item [nets_above $clock_pin] {
      lassign $item net arrival
      set gain [expr {$start - $arrival}]
      if {$arrival < $skew_floor || $gain > $own_slack - $skew_setup_margin} { break }
      set choice $net
      if {$gain >= $miss + $skew_setup_margin} { break }
    }
    if {$choice eq ""} {
      puts [format "eco_timing: %s starts a path that misses by %.1f ps, own slack %.1f ps, left alone" $name $miss $own_slack]
      continue
    }
    set iterm [sta::sta_to_db_pin $clock_pin]
    set old_net [$iterm getNet]
    dict set rerouted [$old_net getName] $old_net
    $iterm disconnect
    $iterm connect [sta::sta_to_db_net $choice]
    dict set moved $name 1
    dict unset masters $name
    puts [format "eco_timing: %s starts a path that misses by %.1f ps, own slack %.1f ps, clock %.1f -> %.1f ps on %s, slack now %.1f ps" \
      $name $miss $own_slack $start [get_property $clock_pin arrival_max_rise] [get_full_name $choice] [get_property $endpoint slack_max]]
  }
  if {[dict size $moved] == $moves} { break }
}
puts "eco_timing: moved the clock of [dict size $moved] registers to earlier tree nets"
foreach net [dict values $rerouted] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# Rebuild the wire of each output port that misses its bound
# Repair strung the scan outputs of the partitions through up to eight
# buffers that wander over the top (273 ps for 120 um on run 40). The chain
# between the driver and the port's own buffer is taken out, and new
# buffers stand evenly on the straight line between them.
proc buffer_chain {port} {
  set chain {}
  set pin [get_ports $port]
  set net [get_nets -of_objects $pin]
  set output_buffer ""
  while {1} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} { return "" }
    if {[llength $loads] + [llength [get_ports -quiet -of_objects $net]] != 1} { return "" }
    set cell [get_cells -of_objects $drivers]
    if {![string match BUF* [get_property $cell ref_name]]} { return [list $output_buffer $chain $drivers] }
    if {$output_buffer eq ""} {
      set output_buffer $cell
    } else {
      lappend chain $cell
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
}

set rebuilt 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
    -slack_max -$skew_least_miss -to [all_outputs] -corner slow] {
  set port [get_full_name [get_property $path_end endpoint]]
  set found [buffer_chain $port]
  if {$found eq ""} {
    puts "eco_timing: output $port is not a single buffer chain, left alone"
    continue
  }
  lassign $found output_buffer chain driver
  if {[llength $chain] == 0} { continue }
  # The pass-through stages and their output inverters are fixed
  set fixed 0
  foreach cell [concat [list [get_cells -of_objects $driver]] $chain] {
    if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} { set fixed 1 }
  }
  if {$fixed} {
    puts "eco_timing: output $port is driven through fixed cells, left alone"
    continue
  }
  set slack [get_property $path_end slack]
  set driver_term [sta::sta_to_db_pin $driver]
  set input_pin [get_pins -of_objects $output_buffer -filter "direction == input"]
  set input_term [sta::sta_to_db_pin $input_pin]
  set input_net [$input_term getNet]
  set old_nets {}
  foreach cell $chain {
    foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne $input_net && [$net getSigType] ni {POWER GROUND}} { lappend old_nets $net }
    }
  }
  $driver_term disconnect
  foreach cell $chain { odb::dbInst_destroy [sta::sta_to_db_inst $cell] }
  foreach net [lsort -unique $old_nets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
  }
  $driver_term connect $input_net
  if {[$input_net getWire] ne "NULL"} { odb::dbWire_destroy [$input_net getWire] }

  lassign [lrange [$driver_term getAvgXY] 1 2] x0 y0
  lassign [lrange [$input_term getAvgXY] 1 2] x1 y1
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set count [expr {max(1, int(ceil($length / $port_buffer_spacing)) - 1)}]
  set load $input_pin
  for {set index $count} {$index >= 1} {incr index -1} {
    set fraction [expr {double($index) / ($count + 1)}]
    set x [expr {($x0 + ($x1 - $x0) * $fraction) / double($dbu)}]
    set y [expr {($y0 + ($y1 - $y0) * $fraction) / double($dbu)}]
    set buffer [insert_buffer -buffer_cell $port_wire_buffer -load_pins $load -location [list $x $y] \
      -buffer_name eco_port -net_name eco_port]
    set load [get_pins -of_objects [get_cells $buffer] -filter "direction == input"]
  }
  incr rebuilt
  puts [format "eco_timing: output %s missed by %.1f ps through %d buffers over %.0f um, now %d buffers, slack %.1f ps" \
    $port [expr {-$slack}] [llength $chain] $length $count [get_property [get_ports $port] slack_max]]
}
puts "eco_timing: rebuilt the wires of $rebuilt outputs"

route_changes timing

# Size the cells of the paths that still miss
# Skew leaves the paths whose registers have no room (job_write had 15 ps
# on run 55, below one skew buffer). Sizing, threshold swaps and buffers on
# the extracted wires change only new or resized cells, whose nets are
# routed again. Moves, pin swaps, clones and buffer removal are left out,
# since they would change nets on cells that keep their master.
#
# Here the sizing may also take SLVT cells, which every earlier repair
# leaves alone, so that only cells of the paths that still miss get them.
# The requirements allow SLVT on up to a quarter of the cells; run 64 ended
# this stage at -133.5 ps with no SLVT cell to choose.
set eco_setup_margin 10
set slvt_cells {}
foreach lib_cell [get_lib_cells */*_ASAP7_75t_SL] {
  set name [get_name $lib_cell]
  if {[regexp {x1p|xp|^DFF|^SDF|^ICG|^DHL|^DLL|^TIE} $name]} { continue }
  lappend slvt_cells $lib_cell
}
unset_dont_use $slvt_cells
puts "eco_timing: sizing may take [llength $slvt_cells] SLVT cells"
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corners eco_timing_skew
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -sequence {size vt_swap buffer} -skip_last_gasp \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_cell_moves
route_changes sizing

# Report the design
set slvt_count 0
set cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_* $master]} { continue }
  incr cell_count
  if {[string match *_ASAP7_75t_SL $master]} { incr slvt_count }
}
puts [format "eco_timing: %d SLVT cells of %d (%.2f%%)" $slvt_count $cell_count [expr {100.0 * $slvt_count / $cell_count}]]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corners eco_timing
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage eco_timing
