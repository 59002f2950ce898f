# Scan links between ring_clk and core_clk

set top_build build/sataran_sme
set lane_build build/sme_lane
if {[info exists ::env(TOP_BUILD)]} { set top_build $::env(TOP_BUILD) }
if {[info exists ::env(LANE_BUILD)]} { set lane_build $::env(LANE_BUILD) }
set layout $top_build/final.def
if {[info exists ::env(LAYOUT)] && $::env(LAYOUT) ne ""} { set layout $::env(LAYOUT) }
set mode func24
if {[info exists ::env(MODE)] && $::env(MODE) ne ""} { set mode $::env(MODE) }
set platform $::env(FLOW_HOME)/platforms/asap7
set started [clock seconds]

proc note {text} {
  puts "chain domains: $text"
  flush stdout
}

proc stop {reason} {
  note "$reason"
  puts "CHAIN DOMAINS FAIL: $reason"
  exit 1
}

proc elapsed {} {
  return "[expr {[clock seconds] - $::started}] s"
}

# Check the inputs
set lane_lef $lane_build/sme_lane.lef
set lane_lib $lane_build/sme_lane_slow.lib
foreach file [list $layout $lane_lef $lane_lib] {
  if {![file readable $file]} { stop "cannot read $file" }
}

# Read the cells, the SRAMs and the partition
note "reading the slow corner libraries"
foreach vt {R L SL} {
  foreach group [list INVBUF_${vt}VT SIMPLE_${vt}VT AO_${vt}VT OA_${vt}VT SEQ_${vt}VT] {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_SS_nldm_2*.lib*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $lane_lib

# Read the layout
# A database written by the router carries a newer schema than this shell
# reads, so the flow's own layout is read from its DEF.
if {[file extension $layout] eq ".odb"} {
  note "reading the database $layout"
  read_db $layout
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $lane_lef
  note "reading the layout $layout"
  read_def $layout
}
set block [ord::get_db_block]
if {$block eq "NULL"} { stop "no design in $layout" }
note "read [llength [$block getInsts]] instances ([elapsed])"

# Build the register lists of one mode
# The constraints read the built tree, as the flow does after clock tree
# synthesis, and registers.sdc leaves ends(ring_clk) and ends(core_clk).
set sdc_file constraints/sataran_sme.$mode.sdc
if {![file readable $sdc_file]} { stop "cannot read $sdc_file" }
note "reading $sdc_file"
set ::clock_tree_built 1
read_sdc $sdc_file
set domains {ring_clk core_clk}
array unset domain_of
foreach clock $domains {
  if {![info exists ends($clock)] || [llength $ends($clock)] == 0} {
    stop "the constraints list no registers of $clock"
  }
  foreach cell $ends($clock) {
    set domain_of([[sta::sta_to_db_inst $cell] getName]) $clock
  }
  note "$clock lists [llength $ends($clock)] registers ([elapsed])"
}

# Sort the driving cells
array unset cell_kind
proc cell_kind {master} {
  global cell_kind
  set name [$master getName]
  if {![info exists cell_kind($name)]} {
    set cell_kind($name) other
    set library_cells [get_lib_cells -quiet */$name]
    if {[llength $library_cells] == 1} {
      if {[get_property $library_cells is_buffer]} {
        set cell_kind($name) buffer
      } elseif {[get_property $library_cells is_inverter]} {
        set cell_kind($name) inverter
      }
    }
  }
  return $cell_kind($name)
}

# Find the source of a net through buffers and inverters
# The answer is a list {kind name through inversions}, where kind is port,
# register or untraced and through counts the buffers and inverters passed.
# Answers are kept by net, as the scan enable tree is shared by every flop.
array unset net_source
proc net_source {net {visiting {}}} {
  global net_source
  set id [$net getId]
  if {[info exists net_source($id)]} { return $net_source($id) }
  if {$id in $visiting} {
    return [list untraced "loop through net [$net getName]" 0 0]
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} { lappend drivers $bterm }
  }
  if {[llength $drivers] != 1} {
    set answer [list untraced "net [$net getName] has [llength $drivers] drivers" 0 0]
  } elseif {[string match *dbBTerm* [lindex $drivers 0]]} {
    set answer [list port [[lindex $drivers 0] getName] 0 0]
  } else {
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    set pin "[$inst getName]/[[$driver getMTerm] getName]"
    set kind [cell_kind [$inst getMaster]]
    if {[info exists ::domain_of([$inst getName])]} {
      set answer [list register $pin 0 0]
    } elseif {$kind eq "other"} {
      set answer [list untraced "$pin of [[$inst getMaster] getName] is neither a buffer, an inverter nor a listed register" 0 0]
    } else {
      set input ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set input $iterm }
      }
      set input_net [expr {$input eq "" ? "NULL" : [$input getNet]}]
      if {$input_net eq "NULL"} {
        set answer [list untraced "$pin has no input net" 0 0]
      } else {
        lassign [net_source $input_net [concat $visiting $id]] kind name through inversions
        if {$kind ne "untraced"} {
          incr through
          if {[cell_kind [$inst getMaster]] eq "inverter"} { incr inversions }
        }
        set answer [list $kind $name $through $inversions]
      }
    }
  }
  set net_source($id) $answer
  return $answer
}

# Trace one input pin of a listed register
proc pin_source {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} { return [list untraced "no such pin" 0 0] }
  set net [$iterm getNet]
  if {$net eq "NULL"} { return [list untraced "unconnected" 0 0] }
  return [net_source $net]
}

# Check every scan link into a listed register
# A link from the other list would be a shift path that the hold false path
# between the lists removes, so it fails. A link that cannot be followed
# fails too.
set crossings 0
set untraced 0
set enable_faults 0
set total_links 0
set unscanned {}
foreach clock $domains {
  set links 0
  set from_port 0
  set buffered 0
  set enables 0
  note "checking the scan inputs of $clock"
  foreach cell $ends($clock) {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    if {[$inst findITerm SI] eq "NULL"} {
      lappend unscanned [list $clock $cell]
      continue
    }

    # Check that shift selects the scan input
    # scan_en must reach SE through buffers and an even count of inverters,
    # or the flop captures its functional input in shift.
    lassign [pin_source $inst SE] kind source through inversions
    if {$kind eq "port" && $source eq "scan_en" && $inversions % 2 == 0} {
      incr enables
    } else {
      note "$name/SE does not follow scan_en ($kind $source, $inversions inversions): FAIL"
      incr enable_faults
    }

    # Follow the scan input back to its source
    lassign [pin_source $inst SI] kind source through
    if {$kind eq "port" && ![string match {scan_in\[*\]} $source]} {
      set kind untraced
      set source "port $source is not a scan input"
    }
    if {$kind eq "untraced"} {
      note "$name/SI cannot be traced: $source: FAIL"
      incr untraced
      continue
    }
    incr links
    if {$through > 0} { incr buffered }
    if {$kind eq "port"} {
      incr from_port
    } else {
      set source_clock $domain_of([regsub {/[^/]*$} $source {}])
      if {$source_clock ne $clock} {
        note "link from $source_clock $source to $clock $name/SI through $through buffers or inverters: FAIL"
        incr crossings
      }
    }
  }
  note "$clock: $links links checked, [expr {$links - $from_port}] from registers and $from_port from scan_in ports, $buffered through buffers or inverters ([elapsed])"
  note "$clock: $enables scan enables follow scan_en"
  incr total_links $links
}

# Name a pin as the layout does
proc pin_name {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Let every clock gate pass its clock
# The static timer passes no rising edge through an integrated clock gate
# whose test enable (SE) is held at 1, as in shift, so the registers behind
# it would launch no path at all. The gate passes its clock whenever SE is 1,
# so SE is taken to 0 on every such gate and its own enable is left as it is.
set enables {}
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
  set enable [get_pins -quiet -of_objects $gate -filter "lib_pin_name == SE"]
  if {[llength $enable] == 1 && [sta::pin_sim_logic_value $enable] eq "1"} {
    lappend enables $enable
  }
}
if {[llength $enables] > 0} {
  suppress_message STA 1521
  set_case_analysis 0 $enables
}
note "took the test enable of [llength $enables] clock gates to 0 ([elapsed])"

# Check the listed registers without a scan input
# The hold false path between the lists would drop the hold check of any
# path from the other list into these registers, so every such path fails.
# The crossings keep a maximum delay, so the paths are searched for setup,
# and -unconstrained keeps those that no check covers.
set reached 0
set unqueried 0
set checked 0
foreach clock $domains {
  set other [lindex $domains [expr {1 - [lsearch -exact $domains $clock]}]]
  note "checking the $clock registers without a scan input"

  # Collect their data and control inputs
  array unset element_of
  array unset pins_of
  set pins {}
  set elements {}
  foreach item $unscanned {
    lassign $item item_clock cell
    if {$item_clock ne $clock} { continue }
    set name [[sta::sta_to_db_inst $cell] getName]
    lappend elements $name
    set pins_of($name) 0
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_register_clock]} { continue }
      lappend pins $pin
      set element_of([get_full_name $pin]) $name
      incr pins_of($name)
    }
  }
  if {[llength $elements] == 0} {
    note "$clock: no registers without a scan input ([elapsed])"
    continue
  }

  # Find which pins any path reaches
  # A register that no path reaches gives the search nothing to find, so it
  # counts as not queried rather than as clean.
  array unset reaches
  array unset pin_reached
  if {[llength $pins] > 0} {
    foreach path_end [find_timing_paths -path_delay max -unconstrained -to $pins \
                        -group_path_count 1000000 -endpoint_path_count 1] {
      set end_pin [get_full_name [$path_end pin]]
      set pin_reached($end_pin) 1
      set reaches($element_of($end_pin)) 1
    }
  }
  foreach name $elements {
    if {$pins_of($name) == 0} {
      note "$name has no input pins to query: FAIL"
      incr unqueried
    } elseif {![info exists reaches($name)]} {
      note "no path reaches any of the $pins_of($name) inputs of $name: FAIL"
      incr unqueried
    }
  }

  # Search for paths from the other list
  array unset hit
  set paths 0
  if {[llength $pins] > 0} {
    foreach path_end [find_timing_paths -path_delay max -unconstrained -from $ends($other) -to $pins \
                        -group_path_count 1000000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
      set end_pin [get_full_name [$path_end pin]]
      set source [pin_name [[[$path_end path] start_path] pin]]
      note "path from $other $source to $clock [pin_name [$path_end pin]]: FAIL"
      set hit($element_of($end_pin)) 1
      incr paths
    }
  }
  set count [array size hit]
  incr reached $count
  incr checked [llength $elements]
  note "$clock: [llength $elements] registers without a scan input, [llength $pins] input pins, [array size pin_reached] of them on a path, $count registers reached from $other by $paths paths ([elapsed])"
}

# Count the scan flops outside both lists
set outside 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && ![info exists domain_of([$inst getName])]} { incr outside }
}
note "$outside scan flops of the layout are in neither list"

# Report the verdict
set faults [expr {$crossings + $untraced + $enable_faults + $reached + $unqueried}]
if {$total_links == 0} {
  puts "CHAIN DOMAINS FAIL: no scan link was checked"
  exit 1
}
if {$faults > 0} {
  puts "CHAIN DOMAINS FAIL: $crossings links between ring_clk and core_clk, $untraced scan inputs not traced, $enable_faults scan enables not from scan_en, $reached unscanned registers reached from the other list, $unqueried not queried, in $total_links links and $checked unscanned registers in $mode ([elapsed])"
  exit 1
}
puts "CHAIN DOMAINS PASS: $total_links scan links in $mode, none between ring_clk and core_clk, and $checked unscanned registers, none reached from the other list ([elapsed])"
