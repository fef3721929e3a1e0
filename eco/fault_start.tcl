# Plant a fault for the start compare: move one buffer by one site
source flow/settings.tcl
read_db $::env(FAULT_INPUT)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_buf_1" || [$inst getPlacementStatus] ne "PLACED"} continue
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 480}] $y
  break
}
write_def $::env(FAULT_OUTPUT)
puts "fault_start: [$inst getName] moved by one site in $::env(FAULT_OUTPUT)"
