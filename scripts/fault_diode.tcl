# icic fault for the diode check: remove every diode within reach of one
# macro address pin, on a copy of FAULT_INPUT written to FAULT_OUTPUT
source flow/settings.tcl
source flow/diodes.tcl
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set macro [$block findInst u_pilot_store.u_pilot_ram_b0_k1.u_macro]
if {$macro eq "NULL"} { error "fault_diode: no macro u_pilot_store.u_pilot_ram_b0_k1.u_macro" }
set pin [$macro findITerm {A_ADDR[4]}]
lassign [macro_diode_pin_xy $pin] x y
set reach [expr {$macro_diode_reach * [$block getDbUnitsPerMicron]}]
set removed 0
foreach iterm [[$pin getNet] getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne $antenna_diode} continue
  set box [$inst getBBox]
  if {hypot($x - ([$box xMin] + [$box xMax]) / 2, $y - ([$box yMin] + [$box yMax]) / 2) > $reach} continue
  puts "fault_diode: removing [$inst getName]"
  odb::dbInst_destroy $inst
  incr removed
}
if {$removed == 0} { error "fault_diode: no diode beside u_pilot_store.u_pilot_ram_b0_k1.u_macro/A_ADDR\[4\]" }
puts "fault_diode: $removed diodes removed beside u_pilot_store.u_pilot_ram_b0_k1.u_macro/A_ADDR\[4\]"
write_db $::env(FAULT_OUTPUT)
