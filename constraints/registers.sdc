# Registers by clock

# Give each register to one clock
# all_registers follows a clock through test muxes that case analysis holds
# and on past generated clocks, so one register can be listed under several
# clocks. It is given to the clock that lists the fewest registers, which is
# the one nearest to it, and ends(CLOCK) holds the result.
set sizes {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set listed($name) [all_registers -clock $name -cells]
  lappend sizes [list [llength $listed($name)] $name]
}
set owner {}
foreach size [lsort -integer -decreasing -index 0 $sizes] {
  set name [lindex $size 1]
  foreach cell $listed($name) {
    dict set owner [get_full_name $cell] [list $name $cell]
  }
}
array unset ends
foreach name [array names listed] {
  set ends($name) {}
}
dict for {cell claim} $owner {
  lappend ends([lindex $claim 0]) [lindex $claim 1]
}
