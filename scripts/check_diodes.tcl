# icic own check: a diode of its own beside every macro input and every
# gate that a macro output drives (flow/diodes.tcl), on CHECK_DB
source flow/settings.tcl
source flow/diodes.tcl
read_db $::env(CHECK_DB)
set pins [dict size [macro_diode_pins]]
set misses [report_macro_diodes macro_diodes]
if {$pins == 0} {
  puts "macro_diodes: no macro pins found in $::env(CHECK_DB)"
  puts "macro_diodes: FAIL"
  exit 1
}
if {$misses > 0} {
  puts "macro_diodes: FAIL"
  exit 1
}
puts "macro_diodes: PASS"
