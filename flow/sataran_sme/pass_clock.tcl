# Pass-through stages' clock branches at the mean arrival
# The stages stand in columns in the channels along the south edge, and the
# tree builder reaches them through branches that run up to the trunk and back
# down, so their registers are clocked later than the rest of the top, and
# the ports' registers spread wider than the port budgets allow. Each branch
# of the tree that clocks stage registers alone, and whose registers arrive
# off the mean by more than the window, is hung on the tree net nearby whose
# arrival centres the branch on the mean. A branch too wide for that is
# split into its own branches. Only ungated nets of the same tree are taken,
# and none below the branch itself.
proc core_mean_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[regexp {^(sme_lane|fakeram)} [get_property [get_cells -of_objects $pin] ref_name]]} { continue }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc inst_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}

proc iterm_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_tree_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# Net at the top of the buffer chain above a net
proc tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} { return [$net getName] }
    set inst [$driver getInst]
    if {![is_tree_buffer $inst]} { return [$net getName] }
    set input [inst_input $inst]
    if {$input eq ""} { return [$net getName] }
    set net [$input getNet]
  }
  return ""
}

# Sinks below a tree buffer's output: {pure low high}, where pure tells that
# every register below matches the pattern
proc branch_range {inst pattern} {
  global branch_cache
  set name [$inst getName]
  if {[info exists branch_cache($name)]} { return $branch_cache($name) }
  set pure 1
  set low ""
  set high ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set sink [$iterm getInst]
    if {[is_tree_buffer $sink]} {
      lassign [branch_range $sink $pattern] child_pure child_low child_high
      if {!$child_pure} { set pure 0 }
      if {$child_low ne ""} {
        if {$low eq "" || $child_low < $low} { set low $child_low }
        if {$high eq "" || $child_high > $high} { set high $child_high }
      }
    } else {
      if {![string match $pattern [$sink getName]]} { set pure 0; continue }
      set arrival [iterm_arrival $iterm]
      if {$low eq "" || $arrival < $low} { set low $arrival }
      if {$high eq "" || $arrival > $high} { set high $arrival }
    }
  }
  set branch_cache($name) [list $pure $low $high]
  return $branch_cache($name)
}

# Tree buffers below a buffer, itself included
proc branch_members {inst} {
  set members [list [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [is_tree_buffer [$load getInst]]} {
        lappend members {*}[branch_members [$load getInst]]
      }
    }
  }
  return $members
}

proc balance_pass_branches {pattern window wire_ps_per_um max_added rounds max_distance} {
  global branch_cache
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    array unset branch_cache
    set mean [core_mean_arrival]
    # the tree buffers that drive stage registers
    set leaf_drivers {}
    set root ""
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]]} { continue }
      set clk [$inst findITerm CLK]
      if {$clk eq "NULL" || [$clk getNet] eq "NULL"} { continue }
      set driver [net_driver [$clk getNet]]
      if {$driver eq "" || ![is_tree_buffer [$driver getInst]]} { continue }
      dict set leaf_drivers [[$driver getInst] getName] 1
      if {$root eq ""} { set root [tree_root [$clk getNet]] }
    }
    # the highest pure branches above them
    set tops {}
    foreach name [dict keys $leaf_drivers] {
      set inst [$block findInst $name]
      while 1 {
        set input [inst_input $inst]
        set parent [net_driver [$input getNet]]
        if {$parent eq "" || ![is_tree_buffer [$parent getInst]]} { break }
        if {![lindex [branch_range [$parent getInst] $pattern] 0]} { break }
        set inst [$parent getInst]
      }
      dict set tops [$inst getName] 1
    }
    # split branches wider than the window
    set work [dict keys $tops]
    set branches {}
    while {[llength $work] > 0} {
      set name [lindex $work 0]
      set work [lrange $work 1 end]
      set inst [$block findInst $name]
      lassign [branch_range $inst $pattern] pure low high
      if {$low eq ""} { continue }
      if {$high - $low > 1.6 * $window} {
        set children {}
        foreach iterm [$inst getITerms] {
          if {![$iterm isOutputSignal]} { continue }
          foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [is_tree_buffer [$load getInst]]} { lappend children [[$load getInst] getName] }
          }
        }
        if {[llength $children] > 0} {
          lappend work {*}$children
          continue
        }
      }
      lappend branches $name
    }
    # candidate nets of the same tree
    set candidates {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} { continue }
      set driver [net_driver $net]
      if {$driver eq "" || ![is_tree_buffer [$driver getInst]]} { continue }
      if {![ungated_leaf $net]} { continue }
      if {[tree_root $net] ne $root} { continue }
      dict set candidates [$net getName] [list [iterm_arrival $driver] {*}[inst_center [$driver getInst]]]
    }
    set added {}
    set moved 0
    foreach name $branches {
      set inst [$block findInst $name]
      lassign [branch_range $inst $pattern] pure low high
      if {$high - $mean <= $window && $mean - $low <= $window} { continue }
      set input [inst_input $inst]
      set input_arrival [iterm_arrival $input]
      set target [expr {$input_arrival + $mean - ($low + $high) / 2.0}]
      set below {}
      foreach member [branch_members $inst] {
        foreach iterm [[$block findInst $member] getITerms] {
          if {[$iterm isOutputSignal]} { dict set below [[$iterm getNet] getName] 1 }
        }
      }
      lassign [inst_center $inst] lx ly
      set best ""
      set best_error 0
      dict for {net_name info} $candidates {
        lassign $info arrival cx cy
        if {$net_name eq [[$input getNet] getName] || [dict exists $below $net_name]} { continue }
        if {[dict exists $added $net_name] && [dict get $added $net_name] >= $max_added} { continue }
        set distance [expr {double(abs($cx - $lx) + abs($cy - $ly)) / $dbu}]
        if {$distance > $max_distance} { continue }
        set error [expr {abs($arrival + $wire_ps_per_um * $distance - $target)}]
        if {$best eq "" || $error < $best_error} {
          set best $net_name
          set best_error $error
        }
      }
      if {$best eq "" || $best_error >= abs($input_arrival - $target)} { continue }
      $input disconnect
      $input connect [$block findNet $best]
      dict incr added $best
      incr moved
    }
    puts [format "cts: pass branches round %d, mean %.1f ps, %d branches, moved %d" $round $mean [llength $branches] $moved]
    if {$moved == 0} { break }
  }
}
