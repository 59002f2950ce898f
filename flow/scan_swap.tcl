# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no scan_en net"
}

# Replace each flop by its scan twin under the same name
set swapped 0
set reset_synchronizers 0
set skipped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFASRHQN} $master_name]} {
    incr reset_synchronizers
    continue
  }
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge size vt]} {
    if {[regexp {^DFF} $master_name]} { lappend skipped "[$inst getName] $master_name" }
    continue
  }
  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Stop on a flop that has no scan twin
# The set-reset flops are the reset synchronizers, which stay out of the chains.
puts "scan swap: $swapped flops swapped, $reset_synchronizers reset synchronizer flops left out"
if {[llength $skipped] > 0} {
  foreach line $skipped { puts "scan swap: no twin for $line" }
  error "scan swap: [llength $skipped] flops have no scan twin"
}
global_connect

# Record the chain ports of this level, those that reach no partition
set chain_ports {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set owned 1
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} { set owned 0 }
    }
  }
  if {$owned} { lappend chain_ports $index }
}
set file [open $build_dir/scan_ports.txt w]
puts $file $chain_ports
close $file
puts "scan swap: chain ports $chain_ports"
if {[llength $chain_ports] == 0} {
  error "scan swap: no scan chain port belongs to this level"
}
