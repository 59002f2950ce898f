# Floorplan and scan check

set level $::env(LEVEL)
set build_dir build/$level
set lane_dir build/sme_lane
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }
if {[info exists ::env(LANE_DIR)]} { set lane_dir $::env(LANE_DIR) }
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level/settings.tcl

# Read the views, the placed DEF and the timing setup
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
if {$level eq "sataran_sme"} {
  read_lef $lane_dir/sme_lane.lef
}
foreach vt {R L SL} {
  foreach group [list INVBUF_${vt}VT SIMPLE_${vt}VT AO_${vt}VT OA_${vt}VT SEQ_${vt}VT] {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_SS_nldm_2*.lib*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
if {$level eq "sataran_sme"} {
  read_liberty $lane_dir/sme_lane_slow.lib
}
set def_file $build_dir/place.def
if {[info exists ::env(CHECK_DEF)]} { set def_file $::env(CHECK_DEF) }
read_def $def_file
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the open items that may stand
set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  while {[gets $file line] >= 0} {
    if {[regexp {^(floorplan/\S+)} $line -> key]} { lappend pending $key }
  }
  close $file
}
set failures 0
proc verdict {item ok text} {
  global level pending failures
  set key floorplan/$level/$item
  if {$ok} {
    puts "check $key: pass, $text"
  } elseif {[lsearch -exact $pending $key] >= 0} {
    puts "check $key: pending, $text"
  } else {
    puts "check $key: FAIL, $text"
    incr failures
  }
}
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set record [dict create]
set file [open $build_dir/floorplan.txt]
while {[gets $file line] >= 0} { dict set record {*}$line }
close $file

# Check utilization against the synthesized area
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {$level eq "sme_lane"} {
  set used [expr {[dict get $record cell_area] / $core_area}]
  verdict utilization [expr {abs($used - 0.68) <= 0.01}] [format "%.1f%% of the core, target 68%%" [expr {100 * $used}]]
} else {
  set used [expr {([dict get $record cell_area] + [dict get $record sram_area] + [dict get $record partition_area]) / $core_area}]
  set ok [expr {abs($used - 0.62) <= 0.01 || ([dict get $record strip_bound] && $used < 0.62)}]
  verdict utilization $ok [format "%.1f%% of the core with SRAMs and partitions, target 62%%%s" [expr {100 * $used}] \
    [expr {[dict get $record strip_bound] ? ", height set by the north strip" : ""}]]
}

# Check macros: inside the core, fixed, upright, apart
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend illegal "[$inst getName] turned [$inst getOrient]"
  }
  foreach other $macros {
    if {$other eq $inst} { continue }
    set b [$other getBBox]
    if {[$box xMin] < [$b xMax] && [$b xMin] < [$box xMax] && [$box yMin] < [$b yMax] && [$b yMin] < [$box yMax]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict macros [expr {[llength $illegal] == 0}] "[llength $macros] macros[expr {[llength $illegal] ? ", [lindex $illegal 0]" : " legal and upright"}]"

# Check keep-outs: no cell in a macro halo
set intruders 0
set example ""
foreach inst $macros {
  set halo [expr {[[$inst getMaster] getName] eq "sme_lane" ? $partition_halo : $macro_halo}]
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo * $dbu}]
  set y1 [expr {[$box yMin] - $halo * $dbu}]
  set x2 [expr {[$box xMax] + $halo * $dbu}]
  set y2 [expr {[$box yMax] + $halo * $dbu}]
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} { continue }
    set c [$cell getBBox]
    if {[$c xMin] < $x2 && $x1 < [$c xMax] && [$c yMin] < $y2 && $y1 < [$c yMax]} {
      incr intruders
      set example "[$cell getName] by [$inst getName]"
    }
  }
}
verdict keepout [expr {$intruders == 0}] "$intruders cells in macro halos $example"

# Check the partition row, strips and channels
if {$level eq "sataran_sme"} {
  set lanes {}
  foreach inst $macros {
    if {[regexp {u_lane([0-7])$} [$inst getName] -> lane]} { lappend lanes [list $lane $inst] }
  }
  set lanes [lsort -integer -index 0 $lanes]
  set problems {}
  set previous ""
  foreach item $lanes {
    lassign $item lane inst
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} { lappend problems "lane $lane turned" }
    if {[um [expr {[$box yMin] - [$core yMin]}]] < $south_strip - 0.3} { lappend problems "lane $lane in the south strip" }
    if {$previous ne ""} {
      set gap [um [expr {[$box xMin] - [$previous xMax]}]]
      if {$gap > 12.0 || $gap < 0} { lappend problems [format "channel before lane %d is %.2f um" $lane $gap] }
    }
    set previous $box
  }
  set west [um [expr {[[[lindex $lanes 0 1] getBBox] xMin] - [$core xMin]}]]
  set east [um [expr {[$core xMax] - [[[lindex $lanes end 1] getBBox] xMax]}]]
  if {$west < $side_strip - 0.3 || $east < $side_strip - 0.3} { lappend problems "side strips $west and $east um" }
  verdict partitions [expr {[llength $lanes] == 8 && [llength $problems] == 0}] \
    "[llength $lanes] partitions in lane order[expr {[llength $problems] ? ", [join $problems {, }]" : ""}]"

  # Check the pass-through stages stay in their channels
  set outside 0
  set members 0
  foreach region [$block getRegions] {
    if {![string match pass_through_* [$region getName]]} { continue }
    set box [lindex [$region getBoundaries] 0]
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        if {![regexp {^SDF} [[$inst getMaster] getName]]} { continue }
        incr members
        set c [$inst getBBox]
        if {[$c xMin] < [$box xMin] || [$c xMax] > [$box xMax] || [$c yMin] < [$box yMin] || [$c yMax] > [$box yMax]} {
          incr outside
        }
      }
    }
  }
  verdict pass_through [expr {$members == 3 * 576 && $outside == 0}] "$members stage flops fenced, $outside outside their channel"
}

# Check that the sign-off feed points are those that the power grid wrote
if {$level eq "sataran_sme"} {
  proc feed_lines {path} {
    set lines {}
    if {![file exists $path]} { return $lines }
    set file [open $path]
    while {[gets $file line] >= 0} {
      if {[regexp {^sources\.\w+\s*=} $line]} { lappend lines [regsub -all {\s+} $line {}] }
    }
    close $file
    return [lsort $lines]
  }
  set written [feed_lines $build_dir/power_sources.toml]
  set configured [feed_lines signoff/$level.power.toml]
  verdict power_sources [expr {[llength $written] > 0 && $written eq $configured}] \
    "[llength $written] rails written, [expr {$written eq $configured ? "same as" : "differ from"}] signoff/$level.power.toml[expr {$written eq $configured ? "" : ", which an older floorplan wrote"}]"
}

# Check pin sides and PHY order
set wrong {}
set phy {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} { lappend wrong "$name unplaced"; continue }
  set box [[lindex $pins 0] getBBox]
  set side north
  if {[$box yMin] <= [$die yMin]} { set side south }
  if {[$box xMin] <= [$die xMin]} { set side west }
  if {[$box xMax] >= [$die xMax]} { set side east }
  set expected north
  if {[string match phy* $name]} { set expected south }
  if {[string match pt_in* $name]} { set expected west }
  if {[string match pt_out* $name]} { set expected east }
  if {$side ne $expected} { lappend wrong "$name on the $side edge" }
  if {$level eq "sataran_sme" && [regexp {^phy([0-7])_} $name -> lane]} {
    lappend phy [list [expr {([$box xMin] + [$box xMax]) / 2}] $lane]
  }
}
set order ""
foreach item [lsort -integer -index 0 $phy] { append order [lindex $item 1] }
if {$level eq "sataran_sme" && ![regexp {^0+1+2+3+4+5+6+7+$} $order]} { lappend wrong "PHY pins out of lane order" }
verdict pins [expr {[llength $wrong] == 0}] "[llength [$block getBTerms]] pins[expr {[llength $wrong] ? ", [lindex $wrong 0]" : " on their edges"}]"

# Check the routing layers of the flow and of the grid
set top_layer [expr {$level eq "sme_lane" ? "M5" : "M7"}]
set high {}
if {[lindex [split $signal_layers -] 1] ne $top_layer} { lappend high "signal layers $signal_layers" }
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[scan $layer M%d number] == 1 && $number > [string index $top_layer 1]} { lappend high "pin [$bterm getName] on $layer" }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} { continue }
      set layer [[$wire getTechLayer] getName]
      if {$level eq "sme_lane" && $layer ni {M1 M2 M3 M4 M5}} { lappend high "supply on $layer" }
    }
  }
}
set high [lsort -unique $high]
verdict layers [expr {[llength $high] == 0}] "signals to $top_layer[expr {[llength $high] ? ", [lindex $high 0]" : ""}]"

# Check every supply pin reaches its net
set open 0
set example ""
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} { continue }
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      incr open
      set example "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply [expr {$open == 0}] "$open supply pins off their net $example"

# Trace each chain back from its scan output
proc source_inst {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0 && [string match scan_in* [[lindex [$net getBTerms] 0] getName]]} {
      return [lindex [$net getBTerms] 0]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[regexp {^SDF} [[$driver getMaster] getName]]} { return $driver }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
array unset clock_of
foreach clock [all_clocks] {
  foreach cell [all_registers -clock [get_name $clock] -cells] {
    set name [get_full_name $cell]
    lappend clock_of([sta::sta_to_db_inst $cell]) [get_name $clock]
  }
}
set file [open $build_dir/scan_ports.txt]
set chain_ports [string trim [read $file]]
close $file
set seen 0
set problems {}
foreach index $chain_ports {
  set out [$block findBTerm "scan_out\[$index\]"]
  set node [source_inst [$out getNet]]
  set clocks {}
  set length 0
  set last $node
  while {$node ne "" && ![string match *BTerm* $node]} {
    incr length
    foreach clock $clock_of($node) { dict set clocks $clock 1 }
    set node [source_inst [[$node findITerm SI] getNet]]
  }
  incr seen $length
  if {$node eq "" || [$node getName] ne "scan_in\[$index\]"} { lappend problems "chain $index broken" }
  if {$last ne "" && [string match $sync_first_stage [string map {\\ ""} [$last getName]]]} { lappend problems "chain $index ends on [$last getName]" }
  set functional [lsearch -all -inline -not [dict keys $clocks] ring_clk]
  if {[llength $functional] > 1 && ![string match *lane_clk* $functional]} {
    lappend problems "chain $index spans [join $functional {, }]"
  }
}
set scan_flops 0
set unstitched 0
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} { continue }
  incr scan_flops
  if {[[$inst findITerm SI] getNet] eq "NULL"} { incr unstitched }
}
if {$seen != $scan_flops} { lappend problems "$seen of $scan_flops scan flops on chains" }
verdict chains [expr {[llength $problems] == 0 && $unstitched == 0}] \
  "[llength $chain_ports] chains, $seen flops[expr {[llength $problems] ? ", [lindex $problems 0]" : ""}]"

if {$failures > 0} {
  error "check: $failures items fail"
}
puts "check: all items pass or are pending"
