# Top netlist and placement parasitics

source flow/measure/common.tcl

set layout_def [require $::env(LAYOUT_DEF) "placed top"]
set lane_lef [require $::env(LANE_LEF) "partition abstract"]
set netlist $::env(NETLIST)
set spef $::env(SPEF)
set platform $::env(FLOW_HOME)/platforms/asap7
puts "measure: estimating the top's wires from $layout_def"

# Read the technology, the cells and the macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $lane_lef
read_corner_libraries slow
read_def $layout_def

# Write the netlist and the estimated parasitics
# The top is only placed, so its wires are estimated from the placement
# with the platform's layer resistance and capacitance.
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $spef
write_verilog $netlist
if {![file exists $spef] || [file size $spef] == 0} {
  puts "measure: FAIL, no parasitics written to $spef"
  exit 1
}
puts "measure: wrote $netlist and $spef"
