# Placed core_clk path families

source flow/common.tcl
source flow/$level/settings.tcl

set mode $::env(MODE)
set family_clock [expr {[info exists ::env(CLOCK)] ? $::env(CLOCK) : "core_clk"}]
set def_file [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "$build_dir/place.def"}]
set sdc_file constraints/$level.$mode.sdc
foreach path [list $def_file $sdc_file] {
  if {![file readable $path]} {
    puts "families: FAIL, cannot read $path"
    exit 1
  }
}

# Read the placed layout and one mode
read_def $def_file
read_sdc $sdc_file
source $platform/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "families: $mode from $def_file, $family_clock endpoints, placement parasitics"

# Name a family by its endpoint with indices and register suffixes dropped
proc family {name} {
  regsub {/[A-Z]+$} $name "" name
  regsub {\$_[A-Z0-9_]+$} $name "" name
  regsub -all {\\?\[\d+\\?\]} $name {[]} name
  regsub -all {_\d+_$} $name "" name
  return $name
}

# Locate the cell of a pin, or the port itself
proc location {pin_name} {
  global block dbu
  set parts [split $pin_name /]
  if {[llength $parts] == 1} {
    set bterm [$block findBTerm $pin_name]
    if {$bterm eq "NULL"} { return {0 0} }
    set box [$bterm getBBox]
  } else {
    set inst [$block findInst [join [lrange $parts 0 end-1] /]]
    if {$inst eq "NULL"} { return {0 0} }
    set box [$inst getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Name the master of an instance
proc master {inst_name} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { return "" }
  return [[$inst getMaster] getName]
}

# Collect every failing endpoint of the clock
set failing [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max 0 -to [get_clocks $family_clock]]
set worst {}
set count {}
set total {}
set paths {}
foreach path_end $failing {
  set slack [get_property $path_end slack]
  set pin [get_full_name [get_property $path_end endpoint]]
  set name [family $pin]
  dict incr count $name
  dict set total $name [expr {[dict exists $total $name] ? [dict get $total $name] + $slack : $slack}]
  if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
    dict set worst $name $slack
    dict set paths $name $path_end
  }
}
set sum 0.0
dict for {name value} $total { set sum [expr {$sum + $value}] }
set least 0.0
dict for {name value} $worst { set least [expr {min($least, $value)}] }
puts [format "families: %s worst %.1f ps, TNS %.1f ns, %d failing endpoints in %d families" $mode \
  $least [expr {$sum / 1000.0}] [llength $failing] [dict size $worst]]

# Split the worst path of each family into logic, wire and distance
# Buffers and inverters count as wire, since repair adds them to drive it.
set order [lsort -real -index 1 [lmap name [dict keys $worst] { list $name [dict get $worst $name] }]]
foreach item $order {
  lassign $item name slack
  set path_end [dict get $paths $name]
  set start [get_full_name [get_property $path_end startpoint]]
  set points [get_property $path_end points]
  set levels 0
  set wire 0.0
  set previous_inst ""
  set previous_arrival 0.0
  set length 0.0
  lassign [location [get_full_name [get_property [lindex $points 0] pin]]] last_x last_y
  foreach point $points {
    set pin_name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    set inst [join [lrange [split $pin_name /] 0 end-1] /]
    lassign [location $pin_name] x y
    if {$inst ne $previous_inst} {
      set wire [expr {$wire + $arrival - $previous_arrival}]
      set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
    } elseif {[regexp {^(BUF|INV)} [master $inst]]} {
      set wire [expr {$wire + $arrival - $previous_arrival}]
    } else {
      incr levels
    }
    set previous_inst $inst
    set previous_arrival $arrival
    lassign [list $x $y] last_x last_y
  }
  lassign [location $start] start_x start_y
  lassign [location [get_full_name [get_property $path_end endpoint]]] end_x end_y
  puts [format "family: %-55s %8.1f ps %5d ends %8.2f ns | %d logic levels, wire %.0f ps, %.0f um routed, from %s (%.0f,%.0f) to (%.0f,%.0f)" \
    $name $slack [dict get $count $name] [expr {[dict get $total $name] / 1000.0}] $levels $wire $length $start \
    $start_x $start_y $end_x $end_y]
}
