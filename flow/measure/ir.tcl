# Static IR drop of both levels

source flow/measure/common.tcl
package require json

# Read the worst drop of each rail from one level's sign-off report
# The ir check gives one item drop/RAIL a rail, whose text starts with the
# drop in percent of the supply.
proc rail_drops {level path} {
  set file [open [require $path "sign-off report of $level"]]
  set text [read $file]
  close $file
  if {[catch {json::json2dict $text} report]} {
    puts "measure: FAIL, $path is not a whole report ($report)"
    exit 1
  }
  if {![dict exists $report name] || [dict get $report name] ne $level} {
    puts "measure: FAIL, $path is not a report of $level"
    exit 1
  }
  if {![dict exists $report checks ir items]} {
    puts "measure: FAIL, $path holds no ir check"
    exit 1
  }
  set drops [dict create]
  foreach item [dict get $report checks ir items] {
    if {![regexp {^drop/(\S+)$} [dict get $item name] -> rail]} { continue }
    if {![regexp {^([0-9.eE+-]+) %} [dict get $item text] -> percent] || ![string is double -strict $percent]} {
      puts "measure: FAIL, cannot read the $rail drop in $path ([dict get $item text])"
      exit 1
    }
    puts [format "measure: %s %s drop %.3f%%, %s" $level $rail $percent [dict get $item status]]
    dict set drops $rail $percent
  }
  if {[dict size $drops] == 0} {
    puts "measure: FAIL, the ir check in $path gives no rail"
    exit 1
  }
  return $drops
}

set lane_drops [rail_drops sme_lane $::env(LANE_REPORT)]
set top_drops [rail_drops sataran_sme $::env(TOP_REPORT)]

# Add the two levels on each rail
# A partition cell sees the top's drop at the partition's supply pins plus
# the partition's own, so the worst of each level is added.
foreach rail [lsort -unique [concat VDD VSS [dict keys $lane_drops] [dict keys $top_drops]]] {
  if {![dict exists $lane_drops $rail] || ![dict exists $top_drops $rail]} {
    refuse "$rail drop of both levels" "a level has no figure for $rail"
    continue
  }
  set lane [dict get $lane_drops $rail]
  set top [dict get $top_drops $rail]
  judge "$rail drop of both levels" [expr {$lane + $top}] % max ir_drop_pct [format "partition %.3f%%, top %.3f%%" $lane $top]
}

finish "IR drop"
