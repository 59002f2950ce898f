# Clock arrival at the partition pins

# Read a partition clock pin's late insertion delay from the slow view,
# interpolated at the slew that the pin sees
proc view_insertion {pin_name slew} {
  global lane_dir
  if {![info exists ::view_text]} {
    set file [open $lane_dir/sme_lane_slow.lib]
    set ::view_text [read $file]
    close $file
  }
  set pattern [format {pin\("%s"\).*?max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)} $pin_name]
  if {![regexp $pattern $::view_text -> template values]} {
    error "clock report: the partition view has no insertion delay on $pin_name"
  }
  regexp [format {lu_table_template\(%s\) \{[^\}]*?index_1\("([^"]*)"\)} $template] $::view_text -> slews
  set slews [split $slews ,]
  set values [split $values ,]
  set result [lindex $values 0]
  for {set i 1} {$i < [llength $slews]} {incr i} {
    set low [lindex $slews [expr {$i - 1}]]
    set high [lindex $slews $i]
    if {$slew <= $high || $i == [llength $slews] - 1} {
      set share [expr {($slew - $low) / ($high - $low)}]
      set share [expr {max(0.0, min(1.0, $share))}]
      set start [lindex $values [expr {$i - 1}]]
      return [expr {$start + $share * ([lindex $values $i] - $start)}]
    }
  }
  return $result
}

# Print, at the slow corner, each partition pin's arrival and the arrival at
# the registers behind it, against the mean of the top's own registers
# all_registers follows ring_clk through the core root's test mux whatever
# test_mode holds, so the core_clk registers are taken out of ring_clk's.
proc report_partition_clocks {stage} {
  set core_pins {}
  foreach pin [all_registers -clock core_clk -clock_pins] { dict set core_pins [get_full_name $pin] 1 }
  foreach clock_name {core_clk ring_clk tx24_clk tx12_clk} {
    set own {}
    foreach pin [all_registers -clock $clock_name -clock_pins] {
      if {[regexp {^(sme_lane|fakeram)} [get_property [get_cells -of_objects $pin] ref_name]]} { continue }
      if {$clock_name eq "ring_clk" && [dict exists $core_pins [get_full_name $pin]]} { continue }
      lappend own [get_property $pin arrival_max_rise]
    }
    set mean ""
    if {[llength $own] > 0} {
      set mean [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
      puts [format "%s: %s top registers %d, late arrival %.1f to %.1f ps, mean %.1f ps" $stage $clock_name \
        [llength $own] [tcl::mathfunc::min {*}$own] [tcl::mathfunc::max {*}$own] $mean]
    }
    set inside {}
    for {set lane 0} {$lane < 8} {incr lane} {
      set pin [get_pins u_lane$lane/$clock_name]
      # Read a pin where the mode stops the clock at the driver of its net
      if {[get_property $pin arrival_max_rise] < -1e20} {
        set net [get_nets -of_objects $pin]
        set pin [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {$pin eq ""} { set pin [get_ports -of_objects $net] }
      }
      set arrival [get_property $pin arrival_max_rise]
      set insertion [view_insertion $clock_name [get_property $pin slew_max_rise]]
      set total [expr {$arrival + $insertion}]
      lappend inside $total
      set line [format "%s: %s u_lane%d pin %.1f ps, inside %.1f ps, registers %.1f ps" $stage $clock_name \
        $lane $arrival $insertion $total]
      if {$mean ne ""} { append line [format ", %+.1f ps from the top's mean" [expr {$total - $mean}]] }
      puts $line
    }
    puts [format "%s: %s partition registers spread %.1f ps" $stage $clock_name \
      [expr {[tcl::mathfunc::max {*}$inside] - [tcl::mathfunc::min {*}$inside]}]]
  }
}
