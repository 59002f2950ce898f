# Flat timing across the hierarchy

source flow/measure/common.tcl
source flow/measure/clocks.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set top_netlist [require $::env(TOP_NETLIST) "top netlist"]
set top_spef [require $::env(TOP_SPEF) "top parasitics"]
set lane_netlist [require $::env(LANE_NETLIST) "partition netlist"]
set lane_spef [require $::env(LANE_SPEF) "partition parasitics"]
set top_sdc [require constraints/sataran_sme.$mode.sdc "$mode constraints"]
set session "flat $mode $corner"
set rate_uncertainty [dict get {func24 45 func12 90 shift 200} $mode]
puts "measure: $session from $top_netlist and $lane_netlist"
if {![info exists ::env(TOP_STAGE)] || $::env(TOP_STAGE) ni {place cts final}} {
  puts "measure: FAIL, TOP_STAGE must name the top's stage: place, cts or final"
  exit 1
}

# Read one corner and both netlists
# The partition's own timing views are left out, so every partition instance
# is timed through its cells.
read_corner_libraries $corner
read_verilog $lane_netlist
read_verilog $top_netlist
link_design sataran_sme

# Find the eight partition instances
set lanes {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "sme_lane"} { lappend lanes [get_full_name $cell] }
}
set lanes [lsort $lanes]
if {[llength $lanes] != 8} {
  puts "measure: FAIL, [llength $lanes] partition instances in $top_netlist, not 8"
  exit 1
}

# Annotate the top, then each partition copy from the one SPEF
read_spef $top_spef
foreach lane $lanes {
  read_spef -path $lane $lane_spef
}
puts "measure: read parasitics of the top and of [llength $lanes] partitions"

set top_tree [expr {$::env(TOP_STAGE) ne "place"}]

# Name each partition clock of one copy
# With a top tree the partition's pins take the top clocks. A top that is
# only placed has no tree, so each partition clock pin gets a clock of its
# own (lane3_core_clk), ideal above the pin and propagated below it, and the
# top clocks stay ideal as in the top's placement.
proc lane_clock_name {clock lane} {
  global mode top_tree
  set number [string index $lane end]
  if {$clock eq "lane_clk"} { return lane_clk_$number }
  if {$mode eq "shift" && $clock in {tx24_clk tx12_clk rx_clk}} { return ${clock}_$number }
  if {!$top_tree} { return lane${number}_$clock }
  if {$clock eq "rx_clk"} { return rx_clk_$number }
  return $clock
}

set partition_clocks {}
proc create_partition_clock {kind name args} {
  lappend ::partition_clocks $name
  create_$kind -name $name {*}$args
}

# List the cell inputs on a partition's clock pin
proc clock_pin_loads {lane port} {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $lane/$port]] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} { lappend loads $pin }
  }
  if {[llength $loads] == 0} {
    puts "measure: FAIL, nothing inside $lane takes its $port pin"
    exit 1
  }
  return $loads
}

# Create every partition clock once the top clocks it needs exist
# Port budgets take a reference register of their clock while the top
# constraints are read, so the partition clocks must exist by then, or the
# reference can be a register that a partition clock later takes over.
proc add_partition_clocks {} {
  global mode top_tree lanes rate_uncertainty partition_clocks_added
  if {$partition_clocks_added} { return }
  set needed [expr {$mode eq "shift" ? {ring_clk core_clk} : {core_clk ring_clk tx24_clk tx12_clk}}]
  if {$mode ne "shift"} {
    foreach lane $lanes { lappend needed rx_clk_[string index $lane end] }
  }
  set defined [lmap clock [all_clocks] { get_name $clock }]
  foreach clock $needed {
    if {$clock ni $defined} { return }
  }
  set partition_clocks_added 1

  # Give each partition clock pin its own clock on a placed top
  # The edge at the pin is ideal, with no slew from the top's unbuffered net.
  set setup_uncertainty [dict create core_clk 30 ring_clk 200 tx24_clk 45 tx12_clk 90 rx_clk $rate_uncertainty]
  if {!$top_tree} {
    foreach lane $lanes {
      set number [string index $lane end]
      foreach {port clock top_clock} [list core_clk core_clk core_clk ring_clk ring_clk ring_clk \
          tx24_clk tx24_clk tx24_clk tx12_clk tx12_clk tx12_clk phy_rx_clk rx_clk rx_clk_$number] {
        if {$mode eq "shift" && $port ni {core_clk ring_clk}} { continue }
        # Take the period of a primary clock
        # The top's core_clk in shift is a generated clock, which has no
        # period of its own until the clocks are propagated.
        if {$mode eq "shift"} { set top_clock ring_clk }
        set name [lane_clock_name $clock $lane]
        set period [get_property [get_clocks $top_clock] period]
        if {$period <= 0} {
          puts "measure: FAIL, no period for $name from $top_clock"
          exit 1
        }
        set loads [clock_pin_loads $lane $port]
        create_partition_clock clock $name -period $period $loads
        set_assigned_transition -rise -fall 0 $loads
        set_clock_uncertainty -setup [expr {$mode eq "shift" ? 200 : [dict get $setup_uncertainty $clock]}] [get_clocks $name]
        set_clock_uncertainty -hold 8 [get_clocks $name]
      }
    }
  }

  # Add the clocks that the partition creates inside itself
  # These are the lane partition constraints' own clocks, made once for each
  # copy under the copy's lane number. In shift, test_mode selects ring_clk at
  # every root and the rate mux takes its tx24 leg.
  foreach lane $lanes {
    set mux $lane/u_rate_clock_mux.u_lane_clock.u_or/Y
    if {$mode eq "shift"} {
      if {$top_tree} {
        set source [get_ports ring_clk]
        set master ring_clk
      } else {
        set source [lindex [clock_pin_loads $lane ring_clk] 0]
        set master [lane_clock_name ring_clk $lane]
      }
      foreach {clock root} {tx24_clk u_rate_clock_mux.u_tx24_test_mux.u_mux tx12_clk u_rate_clock_mux.u_tx12_test_mux.u_mux rx_clk u_rx_test_mux.u_mux} {
        create_partition_clock generated_clock [lane_clock_name $clock $lane] -source $source -master_clock $master \
          -combinational [get_pins $lane/$root/Y]
      }
      create_partition_clock generated_clock [lane_clock_name lane_clk $lane] -source [get_pins $lane/u_rate_clock_mux.u_tx24_test_mux.u_mux/Y] \
        -master_clock [lane_clock_name tx24_clk $lane] -combinational [get_pins $mux]
    } else {
      set rate [expr {$mode eq "func24" ? "tx24_clk" : "tx12_clk"}]
      set source [expr {$top_tree ? [get_ports $rate] : [lindex [clock_pin_loads $lane $rate] 0]}]
      create_partition_clock generated_clock [lane_clock_name lane_clk $lane] -source $source \
        -master_clock [lane_clock_name $rate $lane] -combinational [get_pins $mux]
    }
    foreach clock [list lane_clk tx24_clk tx12_clk rx_clk] {
      set name [lane_clock_name $clock $lane]
      if {$clock ne "lane_clk" && $mode ne "shift"} { continue }
      set_clock_uncertainty -setup [expr {$mode eq "shift" ? 200 : $rate_uncertainty}] [get_clocks $name]
      set_clock_uncertainty -hold 8 [get_clocks $name]
    }
  }
}

# Read the top constraints, adding the partition clocks on the way
set partition_clocks_added 0
rename create_clock create_top_clock
rename create_generated_clock create_top_generated_clock
proc create_clock {args} {
  create_top_clock {*}$args
  add_partition_clocks
}
proc create_generated_clock {args} {
  create_top_generated_clock {*}$args
  add_partition_clocks
}
set ::clock_tree_built $top_tree
read_sdc $top_sdc
if {!$partition_clocks_added} {
  puts "measure: FAIL, $top_sdc does not create every clock that the partitions need"
  exit 1
}

# Let every clock gate pass its clock in shift
# Shift holds test_mode at 1, and with it the test enable (SE) of every
# integrated clock gate. OpenSTA passes no rising edge through a gate whose
# SE is held at 1, so every register behind a gate, lane_clk's rate mux
# among them, would be timed with no clock latency above the gate or not at
# all. The gate passes its clock whenever SE is 1, so here SE is taken to 0
# on every gate and each gate's own enable is left to the design.
if {$mode eq "shift"} {
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  if {[llength $gates] == 0} {
    puts "measure: FAIL, no clock gate found in $top_netlist or $lane_netlist"
    exit 1
  }
  foreach gate $gates {
    set_case_analysis 0 [get_pins [get_full_name $gate]/SE]
  }
  puts "measure: took the test enable of [llength $gates] clock gates to 0 in shift"
}

# Propagate every clock with a tree below it
if {$top_tree} {
  set_propagated_clock [all_clocks]
} else {
  set_propagated_clock [get_clocks $partition_clocks]
}

# Bound each partition's crossings as its own constraints do
# Every pair below keeps the 900 ps maximum delay and drops its hold check,
# as in the lane partition crossing constraints, for the registers of that
# copy only. The 24G enable reaches lane_clk from an unrelated clock only
# in func12.
source constraints/registers.sdc
set pairs {core lane lane core rx lane lane rx ring lane lane ring ring rx rx ring tx24 tx12 tx12 tx24 tx24 core tx24 ring}
if {$mode eq "func12"} { lappend pairs tx24 lane }
foreach lane $lanes {
  foreach {from to} $pairs {
    set registers {}
    foreach side [list $from $to] {
      set clock [lane_clock_name ${side}_clk $lane]
      set inside {}
      if {[info exists ends($clock)]} {
        foreach cell $ends($clock) {
          if {[string first $lane/ [get_full_name $cell]] == 0} { lappend inside $cell }
        }
      }
      lappend registers $inside
    }
    lassign $registers sources targets
    if {[llength $sources] == 0 || [llength $targets] == 0} {
      puts "measure: FAIL, no registers of ${from}_clk or ${to}_clk in $lane"
      exit 1
    }
    set_max_delay 900 -ignore_clock_latency -from $sources -to $targets
    set_false_path -hold -from $sources -to $targets
  }
}
puts "measure: constrained the crossings of [llength $lanes] partitions in $mode"

# Judge setup and hold over the whole design
# The worst path of each goes to the log for the run record.
foreach {check side} {setup max hold min} {
  judge "$session $check WNS" [worst_slack -$side] ps min slack_ps
  judge "$session $check TNS" [total_negative_slack -$side] ps min slack_ps
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

# Judge every lane's PHY ports as top ports
foreach {port direction} {rx_data -from tx_data -to} {
  foreach {check side} {setup max hold min} {
    set figures {}
    foreach lane $lanes {
      set number [string index $lane end]
      set ports [get_ports phy${number}_$port*]
      set found [find_timing_paths $direction $ports -path_delay $side -group_path_count 1]
      if {[llength $ports] == 0 || [llength $found] == 0} {
        lappend figures [list $number ""]
      } else {
        lappend figures [list $number [get_property [lindex $found 0] slack]]
      }
    }
    set worst ""
    set missing {}
    foreach item $figures {
      if {[lindex $item 1] eq ""} {
        lappend missing [lindex $item 0]
      } elseif {$worst eq "" || [lindex $item 1] < [lindex $worst 1]} {
        set worst $item
      }
    }
    if {[llength $missing] > 0} {
      refuse "$session phy $port $check slack" "no timed path at lanes [join $missing {, }]"
    } else {
      judge "$session phy $port $check slack" [lindex $worst 1] ps min slack_ps "worst of 8 lanes, lane [lindex $worst 0]"
    }
  }
}

# Measure the clock trees in the functional modes
# Without a top tree only the spread inside each partition means anything,
# so the insertion delays and the core_clk skew are refused.
if {$mode ne "shift"} {
  # List the sinks of every tree, SRAM clock pins among core_clk's
  set sram_pins {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram_*"] {
    lappend sram_pins [get_pins [get_full_name $cell]/clk]
  }
  set core_sinks [concat [clock_sinks core_clk] $sram_pins]
  foreach lane $lanes {
    set lane_sinks($lane) [clock_sinks [lane_clock_name lane_clk $lane] $lane/]
    set rx_sinks($lane) [clock_sinks [lane_clock_name rx_clk $lane] $lane/]
  }

  if {$top_tree} {
    set core_late [late_arrivals core_clk $core_sinks]
    set sram_late [late_arrivals core_clk $sram_pins]
    if {[llength $core_late] == [llength $sram_late] || [llength $sram_pins] == 0 || [llength $sram_late] < [llength $sram_pins]} {
      refuse "$session core_clk insertion" "[llength $sram_late] of [llength $sram_pins] SRAMs and [expr {[llength $core_late] - [llength $sram_late]}] registers reached"
    } else {
      judge "$session core_clk insertion" [lindex $core_late end 0] ps max core_clk_insertion_ps \
        "[llength $core_late] sinks, [llength $sram_pins] of them SRAMs, latest [lindex $core_late end 1]"
    }

    # Take each lane's latest sink from the top pin
    # A generated clock's arrival at a sink already counts the path from its
    # master's pin through the trunk and both muxes.
    set insertion {}
    set rx_insertion {}
    foreach lane $lanes {
      set number [string index $lane end]
      set times [late_arrivals [lane_clock_name lane_clk $lane] $lane_sinks($lane)]
      lappend insertion [list $number [expr {[llength $times] ? [lindex $times end 0] : ""}]]
      set times [late_arrivals [lane_clock_name rx_clk $lane] $rx_sinks($lane)]
      lappend rx_insertion [list $number [expr {[llength $times] ? [lindex $times end 0] : ""}]]
    }
    judge_lanes "$session lane_clk insertion" $insertion lane_clk_insertion_ps
    judge_lanes "$session rx_clk insertion" $rx_insertion rx_clk_insertion_ps
  } else {
    foreach figure {"core_clk insertion" "core_clk skew" "lane_clk insertion" "rx_clk insertion"} {
      refuse "$session $figure" "the top has no clock tree yet"
    }
  }

  # Measure the skews without derates
  remove_derates
  if {$top_tree} {
    set core_nominal [late_arrivals core_clk $core_sinks]
    if {[llength $core_nominal] == 0} {
      refuse "$session core_clk skew" "no sink reached"
    } else {
      judge "$session core_clk skew" [spread $core_nominal] ps max core_clk_skew_ps \
        "[llength $core_nominal] sinks, [lindex $core_nominal 0 1] to [lindex $core_nominal end 1]"
    }
  }
  set lane_skew {}
  set rx_skew {}
  foreach lane $lanes {
    set number [string index $lane end]
    lappend lane_skew [list $number [spread [late_arrivals [lane_clock_name lane_clk $lane] $lane_sinks($lane)]]]
    lappend rx_skew [list $number [spread [late_arrivals [lane_clock_name rx_clk $lane] $rx_sinks($lane)]]]
  }
  judge_lanes "$session lane_clk skew" $lane_skew lane_clk_skew_ps
  judge_lanes "$session rx_clk skew" $rx_skew rx_clk_skew_ps
}

finish $session
