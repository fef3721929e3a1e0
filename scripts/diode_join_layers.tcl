# icic report: for each macro input with a macro diode, the pin and diode
# positions, for scripts/diode_join_layers.py. Writes DIODE_PINS from DB.
source flow/settings.tcl
source flow/diodes.tcl
read_db $::env(DB)
set out [open $::env(DIODE_PINS) w]
dict for {name iterm} [macro_diode_pins] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} continue
  set net [$iterm getNet]
  lassign [macro_diode_pin_xy $iterm] x y
  set diodes {}
  foreach other [$net getITerms] {
    set diode [$other getInst]
    if {![string match macro_diode_* [$diode getName]]} continue
    set box [$diode getBBox]
    lappend diodes [$diode getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  puts $out "[$net getName] $name $x $y $diodes"
}
close $out
