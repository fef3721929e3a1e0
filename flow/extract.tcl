# icic parasitic extraction of a routed stage
source flow/setup.tcl
if {[info exists ::env(DB)]} { read_db $::env(DB) } else { load_stage $::env(STAGE) }
set source [expr {[info exists ::env(DB)] ? $::env(DB) : $::env(STAGE)}]

# Extract with the kit's rules and its resistance per via cut
foreach {layer ohms} $via_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(SPEF)
puts "extract: $source written to $::env(SPEF)"

# Write a copy for each corner with its capacitance scale
# The sign-off extraction scales every capacitance by the corner's factor
# in the unit line, so a single file read at every corner left slow setup
# and fast hold optimistic.
set file [open $::env(SPEF)]
set text [read $file]
close $file
foreach corner {slow typ fast} {
  set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $corner_capacitance_scale($corner) PF"]
  if {$scaled eq $text && $corner_capacitance_scale($corner) != 1.0} { error "no capacitance unit line in $::env(SPEF)" }
  set file [open [file rootname $::env(SPEF)]_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
  puts "extract: $corner copy with capacitance scale $corner_capacitance_scale($corner)"
}
