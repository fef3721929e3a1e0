# Two scan flops exchanged in one chain, for the scan shift simulation
set database [expr {[info exists env(FAULT_DB)] ? $env(FAULT_DB) : "build/flow/6_final.odb"}]
set chain_file [expr {[info exists env(SCAN_CHAINS)] ? $env(SCAN_CHAINS) : "build/flow/reports/scan_chains.txt"}]
set netlist [expr {[info exists env(FAULT_NETLIST)] ? $env(FAULT_NETLIST) : "build/scan_sim/fault/scan_order.v"}]
read_db $database
set block [ord::get_db_block]

# Find flops 100 and 600 of chain 3 and the flops after them
set chain {}
set file [open $chain_file]
while {[gets $file line] >= 0} {
  set fields [split $line]
  if {[lindex $fields 0] == 3} { lappend chain [lindex $fields 1] }
}
close $file
set flops {}
foreach position {100 101 600 601} {
  set inst [$block findInst [lindex $chain $position]]
  if {$inst eq "NULL"} { error "fault_scan_order: flop $position of chain 3 not found" }
  lappend flops $inst
}
lassign $flops first first_next second second_next

# Exchange the scan inputs of each pair
# The chain keeps its length and its bit stream at scan_out, and only the
# two flops change places, so only a check of each flop's state sees it.
foreach {a b} [list $first $second $first_next $second_next] {
  set a_net [[$a findITerm SCD] getNet]
  set b_net [[$b findITerm SCD] getNet]
  [$a findITerm SCD] disconnect
  [$b findITerm SCD] disconnect
  [$a findITerm SCD] connect $b_net
  [$b findITerm SCD] connect $a_net
}
puts "fault_scan_order: [$first getName] and [$second getName] exchanged in chain 3"

file mkdir [file dirname $netlist]
write_verilog $netlist
