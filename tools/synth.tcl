# Synthesis of one level

# Read the arguments
lassign $argv top out_dir sdc_file file_list blackboxes
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir
puts "synthesis: $top into $out_dir, $threads threads"

# Load the slow corner, SRAM views last
set_thread_count $threads
foreach vt {R L SL} {
  foreach group {INVBUF_${vt}VT SIMPLE_${vt}VT AO_${vt}VT OA_${vt}VT SEQ_${vt}VT} {
    set group [subst $group]
    read_liberty [lindex [glob $platform/asap7sc7p5t_${group}_SS_nldm_2*.lib*] 0]
  }
}
read_liberty $platform/fakeram_256x128.lib
read_liberty $platform/fakeram_256x64.lib
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef -library [concat [glob $lef_dir/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef] $lef_dir/fakeram_256x128.lef $lef_dir/fakeram_256x64.lef]

# Price leakage so that SLVT stays under a quarter of the cells
set_layout_estimate -figures {leak_price 0.5}

# Bar cells that break the scan swap or crowd the pins
# DFFHQx4 and DFFLQx4 store Q where their scan twins give QN, so every plain
# flop becomes DFFHQN or DFFLQN. The set-reset flop stays for the reset
# synchronizers, which assert asynchronously and are kept out of the chains.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL*}

# Keep registers by name for the equivalence and scan steps
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set files {}
foreach line [split [string trim [read [open $file_list]]] "\n"] {
  if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
foreach box $blackboxes { read_rtl -blackbox $box }
read_rtl -top $top {*}$files
link_design $top
read_sdc -read_dir /opt/signoff $sdc_file

# Synthesize
set effort [expr {[info exists ::env(SYNTH_EFFORT)] ? $::env(SYNTH_EFFORT) : "medium"}]
set seed [expr {[info exists ::env(SYNTH_SEED)] ? $::env(SYNTH_SEED) : 0}]
puts "synthesis: effort $effort, seed $seed"
synthesize -effort $effort -seed $seed -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt

# Hold SLVT under a quarter of the cells
set counts {R 0 L 0 SL 0}
set usage [open $out_dir/cell_usage.rpt]
while {[gets $usage line] >= 0} {
  if {[regexp {^\s*(\d+)\s+[\d.]+\s+\S+_ASAP7_75t_(R|L|SL)$} $line -> count vt]} {
    dict incr counts $vt $count
  }
}
close $usage
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set share [expr {$cells > 0 ? 100.0 * [dict get $counts SL] / $cells : 0.0}]
puts [format "synthesis: %d kit cells, %.1f%% SLVT, %.1f%% LVT" $cells $share \
  [expr {$cells > 0 ? 100.0 * [dict get $counts L] / $cells : 0.0}]]
if {$share >= 25.0} {
  error "synthesis: SLVT share of [format %.1f $share]% is over the 25% limit"
}
puts "synthesis: done"
