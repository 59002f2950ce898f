# Clock tree figures

# List the rising-edge register clock pins of a clock, within one instance
# Clock gates are level-sensitive, so they are left out.
proc clock_sinks {clock {prefix ""}} {
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {$prefix eq "" || [string first $prefix [get_full_name $pin]] == 0} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Read the late rising arrival of one clock at each pin that it reaches
# Each arrival is a pair {time pin}. all_registers also lists registers
# behind a test mux that case analysis holds, which the clock never reaches
# in this mode, so those are passed over. An empty list fails the figure.
proc late_arrivals {clock pins} {
  set arrivals {}
  set head "($clock ^) r "
  foreach pin $pins {
    with_output_to_variable text [list report_arrival $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      lappend arrivals [list $late [get_full_name $pin]]
    }
  }
  return [lsort -real -index 0 $arrivals]
}

# Take the worst of one figure over the lanes, and judge it
# figures is a list of {lane value}, with an empty value where the lane's
# tree could not be read.
proc judge_lanes {figure figures key} {
  set worst ""
  set missing {}
  foreach item $figures {
    lassign $item lane value
    if {$value eq ""} {
      lappend missing $lane
    } elseif {$worst eq "" || $value > [lindex $worst 1]} {
      set worst $item
    }
  }
  if {[llength $figures] == 0 || [llength $missing] > 0 || $worst eq ""} {
    refuse $figure "no figure for lanes [join $missing {, }]"
    return
  }
  judge $figure [lindex $worst 1] ps max $key "worst of [llength $figures] lanes, lane [lindex $worst 0]"
}

# Give the spread of a sorted list of arrivals, or nothing for an empty list
proc spread {arrivals} {
  if {[llength $arrivals] == 0} { return "" }
  expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}
}

# Remove the OCV derates for the skew figures
# Skew is the spread of one tree at one corner. With the early and late
# derates left on, it would also count the 10% between early and late delay
# on the part of the tree that all sinks share.
proc remove_derates {} {
  foreach side {-early -late} {
    set_timing_derate $side 1.0 -cell_delay
    set_timing_derate $side 1.0 -net_delay
  }
}
