# Top layout with broken scan links

set top_build $::env(TOP_BUILD)
set lane_build $::env(LANE_BUILD)
set broken $::env(BROKEN)
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the routed top
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $lane_build/sme_lane.lef
read_def $top_build/final.def
set block [ord::get_db_block]

# Take the chain ends from the stitch record
array unset chain_end
set file [open $top_build/scan_chains.tsv]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] chain clock flops first last
  set chain_end($chain,clock) $clock
  foreach side {first last} {
    set inst [$block findInst [set $side]]
    if {$inst eq "NULL"} { error "break: no flop [set $side] in the layout" }
    set chain_end($chain,$side) $inst
  }
}
close $file
if {$chain_end(7,clock) ne "ring_clk" || $chain_end(0,clock) ne "core_clk"} {
  error "break: chain 7 is not on ring_clk or chain 0 is not on core_clk"
}

proc output_net {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} { error "break: [$inst getName]/QN is unconnected" }
  return $net
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
  puts "break: [$inst getName]/$pin moved to net [$net getName]"
}

proc add_cell {master_name name inputs} {
  global block
  set db [ord::get_db]
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set net [odb::dbNet_create $block ${name}_out]
  [$inst findITerm Y] connect $net
  return $net
}

# Feed a ring_clk flop from a core_clk flop
move_pin $chain_end(7,first) SI [output_net $chain_end(0,last)]

# Feed a core_clk flop from a ring_clk flop through a buffer and an inverter
set buffered [add_cell BUFx2_ASAP7_75t_R broken_buffer [list A [output_net $chain_end(7,last)]]]
set inverted [add_cell INVx1_ASAP7_75t_R broken_inverter [list A $buffered]]
move_pin $chain_end(0,first) SI $inverted

# Leave one scan input unconnected
set iterm [$chain_end(1,last) findITerm SI]
$iterm disconnect
puts "break: [$chain_end(1,last) getName]/SI disconnected"

# Drive one scan input from a gate
set source [output_net $chain_end(2,first)]
move_pin $chain_end(2,last) SI [add_cell NAND2xp33_ASAP7_75t_R broken_gate [list A $source B $source]]

# Drive one scan enable from test_mode
move_pin $chain_end(3,first) SE [[$block findBTerm test_mode] getNet]

# Feed an SRAM address from a ring_clk flop
set memories {}
foreach inst [$block getInsts] {
  if {[string match fakeram_* [[$inst getMaster] getName]]} { lappend memories [$inst getName] }
}
if {[llength $memories] == 0} { error "break: no SRAM in the layout" }
set memory [$block findInst [lindex [lsort $memories] 0]]
move_pin $memory {addr_in[0]} [output_net $chain_end(7,first)]

write_db $broken
puts "break: wrote $broken"
