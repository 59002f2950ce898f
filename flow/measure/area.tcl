# Utilization, threshold mix and channels

source flow/measure/common.tcl

set level $::env(LEVEL)
set synth_netlist [require $::env(SYNTH_NETLIST) "synthesized netlist of $level"]
set layout_def [require $::env(LAYOUT_DEF) "layout of $level"]
set platform $::env(FLOW_HOME)/platforms/asap7
puts "measure: $level from $synth_netlist and $layout_def"

# Read the technology, the cells and the macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
if {$level eq "sataran_sme"} {
  set lane_lef [require $::env(LANE_LEF) "partition abstract"]
  set lane_netlist [require $::env(LANE_NETLIST) "partition netlist"]
  read_lef $lane_lef
}
read_def $layout_def
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tell logic cells from taps, fill and decaps
proc logic_cell {master} {
  if {[$master isBlock]} { return 0 }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} { return 0 }
  return [expr {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc master_area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Count the instances of each master in a Verilog netlist
# Only names that a LEF defines count, so nets and declarations never do.
proc netlist_masters {path} {
  global db
  set counts [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][^\s(]*)\s*\(} $line -> name instance]} {
      if {$name ni {module input output inout wire assign}} { dict incr counts $name }
    }
  }
  close $file
  set masters [dict create]
  dict for {name count} $counts {
    set master [$db findMaster $name]
    if {$master ne "NULL"} { dict set masters $master $count }
  }
  if {[dict size $masters] == 0} {
    puts "measure: FAIL, no cell of a known master in $path"
    exit 1
  }
  return $masters
}

# Count logic and SLVT cells
proc threshold_mix {masters} {
  set cells 0
  set slvt 0
  dict for {master count} $masters {
    if {![logic_cell $master]} { continue }
    incr cells $count
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt $count }
  }
  return [list $cells $slvt]
}

# Measure the starting utilization
# The partition counts its synthesized cells over its core. The top counts
# its own cells, the SRAMs and the partition footprints over its core.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
dict for {master count} [netlist_masters $synth_netlist] {
  if {[logic_cell $master] || [$master isBlock]} {
    set used [expr {$used + $count * [master_area $master]}]
  }
}
if {$core_area <= 0} {
  refuse "$level starting utilization" "the layout has no core area"
} else {
  set key [expr {$level eq "sme_lane" ? "partition" : "top"}]_utilization_pct
  judge "$level starting utilization" [expr {100.0 * $used / $core_area}] % near $key \
    [format "%.1f um2 of cells and macros in a %.1f um2 core" $used $core_area]
}

# Measure the SLVT share of the layout
set layout [dict create]
foreach inst [$block getInsts] {
  dict incr layout [$inst getMaster]
}
lassign [threshold_mix $layout] cells slvt
if {$cells == 0} {
  refuse "$level SLVT share" "no logic cells in $layout_def"
} else {
  judge "$level SLVT share" [expr {100.0 * $slvt / $cells}] % max slvt_pct "$slvt of $cells cells"
}

if {$level eq "sataran_sme"} {
  # Find the partitions in lane order
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sme_lane"} {
      lappend partitions [list [[$inst getBBox] xMin] $inst]
    }
  }
  set partitions [lsort -integer -index 0 $partitions]
  if {[llength $partitions] != 8} {
    refuse "sataran_sme widest channel" "[llength $partitions] partitions placed, not 8"
  } else {
    # Measure the channels between neighbouring partitions
    set widest ""
    set previous ""
    foreach item $partitions {
      set inst [lindex $item 1]
      if {$previous ne ""} {
        set gap [expr {double([[$inst getBBox] xMin] - [[$previous getBBox] xMax]) / $dbu}]
        if {$gap < 0} {
          refuse "sataran_sme widest channel" "[$previous getName] overlaps [$inst getName]"
          set widest ""
          break
        }
        if {$widest eq "" || $gap > [lindex $widest 0]} {
          set widest [list $gap "[$previous getName] to [$inst getName]"]
        }
      }
      set previous $inst
    }
    if {$widest ne ""} {
      judge "sataran_sme widest channel" [lindex $widest 0] um max channel_um [lindex $widest 1]
    }
  }

  # Measure the SLVT share of the whole chip
  lassign [threshold_mix [netlist_masters $lane_netlist]] lane_cells lane_slvt
  set copies [llength $partitions]
  set all_cells [expr {$cells + $copies * $lane_cells}]
  if {$copies == 0 || $lane_cells == 0} {
    refuse "chip SLVT share" "no partition cells counted"
  } else {
    judge "chip SLVT share" [expr {100.0 * ($slvt + $copies * $lane_slvt) / $all_cells}] % max slvt_pct \
      "[expr {$slvt + $copies * $lane_slvt}] of $all_cells cells, $copies partitions"
  }
}

finish "$level area"
