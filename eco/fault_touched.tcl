# Plant a fault for the touched-instance check: move one instance in 20
source flow/settings.tcl
read_db $::env(FAULT_INPUT)
set moved 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} continue
  # Clock cells are locked at their tree positions and cannot be moved
  if {[$inst getPlacementStatus] in {LOCKED FIRM COVER}} continue
  if {[incr index] % 20 == 0} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 480}] $y
    incr moved
  }
}
write_db $::env(FAULT_OUTPUT)
puts "fault_touched: $moved instances moved by one site in $::env(FAULT_OUTPUT)"
