# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Group the scan flops by clock domain
# ring_clk reaches every domain through the test muxes and a master clock
# reaches the registers of its generated clocks, so a flop takes a generated
# clock first and ring_clk last.
set generated {}
set plain {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  if {$clock_name eq "ring_clk"} { continue }
  if {[get_property $clock is_generated]} { lappend generated $clock_name } else { lappend plain $clock_name }
}
array unset domain_of
set domains {}
foreach clock_name [concat $generated $plain ring_clk] {
  if {[llength [get_clocks -quiet $clock_name]] == 0} { continue }
  foreach cell [all_registers -clock $clock_name -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    if {[info exists domain_of($name)]} { continue }
    if {![regexp {^SDF} [[$inst getMaster] getName]]} { continue }
    set domain_of($name) $clock_name
    dict lappend domains $clock_name $inst
  }
}
set unclocked {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]] && ![info exists domain_of([$inst getName])]} {
    lappend unclocked [$inst getName]
  }
}
if {[llength $unclocked] > 0} {
  error "scan stitch: [llength $unclocked] scan flops have no clock, first [lindex $unclocked 0]"
}

# Read the chain ports that the scan swap found for this level
set file [open $build_dir/scan_ports.txt]
set chain_ports [string trim [read $file]]
close $file
set chain_count [llength $chain_ports]
puts "scan stitch: [dict size $domains] domains, $chain_count chains"
if {[dict size $domains] > $chain_count} {
  error "scan stitch: more clock domains than chains"
}

# Share the chains among domains by flop count
set total 0
dict for {clock insts} $domains { incr total [llength $insts] }
set shares {}
set given 0
dict for {clock insts} $domains {
  set share [expr {max(1, int(double([llength $insts]) * $chain_count / $total))}]
  dict set shares $clock $share
  incr given $share
}
while {$given < $chain_count} {
  set best ""
  set best_load 0
  dict for {clock insts} $domains {
    set load [expr {double([llength $insts]) / [dict get $shares $clock]}]
    if {$load > $best_load} { set best $clock; set best_load $load }
  }
  dict incr shares $best
  incr given
}
while {$given > $chain_count} {
  set best ""
  set best_load 1e30
  dict for {clock insts} $domains {
    if {[dict get $shares $clock] < 2} { continue }
    set load [expr {double([llength $insts]) / ([dict get $shares $clock] - 1)}]
    if {$load < $best_load} { set best $clock; set best_load $load }
  }
  dict incr shares $best -1
  incr given -1
}

# Order each domain in bands, west to east and back
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# A first synchronizer stage is named so, or reads another domain's flop straight
proc first_sync_stage {inst} {
  global domain_of sync_first_stage
  # Names keep the backslashes that escape their brackets
  if {[string match $sync_first_stage [string map {\\ ""} [$inst getName]]]} { return 1 }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set driver [[$iterm getInst] getName]
    if {[info exists domain_of($driver)] && $domain_of($driver) ne $domain_of([$inst getName])} {
      return 1
    }
  }
  return 0
}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain and hand its end to the scan output
set band [expr {5 * $dbu}]
set port_index 0
set report {}
dict for {clock insts} $domains {
  set ordered [serpentine $insts $band]
  set pieces [dict get $shares $clock]
  set length [expr {int(ceil(double([llength $ordered]) / $pieces))}]
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set chain [lrange $ordered [expr {$piece * $length}] [expr {($piece + 1) * $length - 1}]]
    if {[llength $chain] == 0} { continue }
    set index [lindex $chain_ports $port_index]
    incr port_index

    # End the chain at whichever end lies nearer its scan output pin
    set pin [[lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    lassign [[lindex $chain 0] getLocation] head_x head_y
    lassign [[lindex $chain end] getLocation] tail_x tail_y
    if {abs($head_x - $pin_x) + abs($head_y - $pin_y) < abs($tail_x - $pin_x) + abs($tail_y - $pin_y)} {
      set chain [lreverse $chain]
    }
    set last [expr {[llength $chain] - 1}]
    for {set swap $last} {$swap >= 0 && [first_sync_stage [lindex $chain $swap]]} {incr swap -1} { }
    if {$swap < 0} { error "scan stitch: chain of $clock holds only synchronizer stages" }
    if {$swap != $last} {
      set moved [lindex $chain $swap]
      set chain [lreplace $chain $swap $swap]
      lappend chain $moved
    }
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in_$index"]
      $scan_in connect $in_net
    }
    set previous $in_net
    foreach inst $chain {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [output_net $inst]
    }

    # Move the scan output to the chain end
    # The port's old net still feeds the hold loop of the RTL's placeholder
    # flop, so it is renamed. Under the port's name the written netlist would
    # drive the port from both the placeholder and the chain end.
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
      $scan_out disconnect
      set loads 0
      foreach iterm [$old_net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
        foreach iterm [$old_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $old_net
      } elseif {[$old_net getName] eq [$scan_out getName]} {
        $old_net rename "scan_placeholder_$index"
        puts "scan stitch: net [$scan_out getName] renamed scan_placeholder_$index"
      }
    }
    $scan_out connect $previous
    lappend report [list $index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    puts "scan stitch: chain $index on $clock, [llength $chain] flops"
  }
}

# Record the chains for the floorplan check
set file [open $build_dir/scan_chains.tsv w]
puts $file "chain\tclock\tflops\tfirst\tlast"
foreach line $report { puts $file [join $line "\t"] }
close $file

# Stop on a net that carries a port's name but no longer reaches that port
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    error "scan stitch: net [$bterm getName] is apart from its port"
  }
}
