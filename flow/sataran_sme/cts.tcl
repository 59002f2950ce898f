# Top level clock trees

source flow/sataran_sme/corners.tcl
source flow/sataran_sme/settings.tcl
source flow/sataran_sme/clock_report.tcl
load_stage place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Rename nets that carry a port's name but no longer reach that port
# The scan stitch moves each scan output port off its flop and leaves the old
# net, still named after the port, on the flop's other loads. Written out as
# Verilog, that net would drive the port a second time.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net ne "NULL" && [$bterm getNet] ne $net} {
    set held "held_[regsub -all {[][]} $name _]"
    $net rename $held
    puts "cts: renamed net $name to $held"
  }
}

# Buffer every port
# The repair skips ports under case analysis and the clock pins, so each
# input still without a buffer of its own gets one here. On the clock pins
# these buffers are the roots of the trees, and on the PHY pins they are the
# south strip buffers of the partition budgets.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set buffered 0
foreach port [all_inputs] {
  set net [get_nets -of_objects $port]
  set loads [get_pins -of_objects $net -filter "direction==input"]
  if {[llength $loads] == 1 && [string match BUF* [get_property [get_cells -of_objects $loads] ref_name]]} { continue }
  insert_buffer -net $net -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_net
  incr buffered
}
puts "cts: buffered $buffered more inputs, clock pins included"
detailed_placement

# Take the SRAM clock pins off the core clock
# Left on, the tree builder gives the SRAMs a macro tree of their own that
# arrives well before the registers around them, which costs hold buffers on
# every SRAM input. They join the register tree once it stands.
set srams {}
foreach inst [$block getInsts] {
  if {![string match fakeram_* [[$inst getMaster] getName]]} { continue }
  set iterm [$inst findITerm clk]
  lappend srams $inst
  $iterm disconnect
}
puts "cts: took [llength $srams] SRAM clock pins off the core clock"

# Estimate clock wires on the trunk layers
set_wire_rc -clock -layer $clock_estimate_layer

# Build the trees
# The core_clk trunk runs from the north centre pin to the registers, the
# pass-through stages in the channels and the eight partition pins. The tree
# builder balances each partition pin against the insertion delay in the
# partition's timing view, so the pin is reached early by that delay. The
# tx24_clk and tx12_clk trees have only the partition pins as sinks, so they
# are balanced to every pin. Skew is capped for every clock, because the
# builder spends it on setup otherwise and the port registers must stay near
# the mean arrival.
clock_tree_synthesis -max_skew $cts_max_skew -sink_clustering_size $cts_cluster_size -buf_list $cts_buffers \
  -distance_between_buffers $cts_buffer_distance
report_cts

# Hang each SRAM on the nearest leaf of the register tree
# A leaf is a net from a tree buffer to core_clk register clock pins. Gated
# leaves are left out, so that an SRAM never waits for a clock gate: a leaf
# counts only if the chain of tree buffers above it reaches the clock root
# without passing a clock gate.
proc ungated_leaf {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 1 }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { return 0 }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} { return 1 }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    if {$input eq ""} { return 0 }
    set net $input
  }
  return 0
}
set leaves {}
foreach cell [all_registers -clock core_clk -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![regexp {^(DFFH|SDFH)} [[$inst getMaster] getName]]} { continue }
  set net [[$inst findITerm CLK] getNet]
  set net_name [$net getName]
  if {[dict exists $leaves $net_name]} { continue }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} { continue }
  if {![ungated_leaf $net]} { continue }
  set box [$driver getBBox]
  dict set leaves $net_name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "cts: [dict size $leaves] ungated core_clk leaves"
foreach inst $srams {
  set iterm [$inst findITerm clk]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  dict for {net_name xy} $leaves {
    lassign $xy leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net_name
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "cts: no core_clk leaf for [$inst getName]" }
  $iterm connect [$block findNet $best]
  puts [format "cts: %s clock on %s, %.1f um from its buffer" [$inst getName] $best [expr {double($best_distance) / $dbu}]]
}

# Time ports against the built tree
constrain_built_tree
estimate_parasitics -placement
report_corners cts

# Centre the pass-through stages on the mean arrival
source flow/sataran_sme/pass_clock.tcl
balance_pass_branches {u_pass_stage*} $pass_branch_window $pass_wire_delay 2 4 $pass_tap_distance
estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_latency -corner $corner -include_internal_latency
  report_clock_skew -corner $corner
}
report_partition_clocks cts

# Repair setup, then hold at both corners
repair_design
if {$repair_setup} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_tns
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report timing at both corners
estimate_parasitics -placement
report_corners cts
report_partition_clocks cts
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage cts
