# Liberty model without one output pin, for the views check
source flow/settings.tcl
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
set fault_dir $::env(FAULT_DIR)
set port carrier_out0_valid

# Copy the views that the check reads
file mkdir $fault_dir
foreach name {icic.lef icic_slow.lib icic_func.sdc} {
  file copy -force $views/$name $fault_dir/$name
}

# Drop the pin group of the output from the slow model
set file [open $fault_dir/icic_slow.lib r]
set lines [split [read $file] \n]
close $file
set start [lsearch -exact $lines "    pin(\"$port\") \{"]
if {$start < 0} { error "fault_liberty_pin: no pin $port in $views/icic_slow.lib" }
set depth 0
for {set end $start} {$end < [llength $lines]} {incr end} {
  set line [lindex $lines $end]
  incr depth [expr {[regexp -all \{ $line] - [regexp -all \} $line]}]
  if {$depth == 0} break
}
set file [open $fault_dir/icic_slow.lib w]
puts -nonewline $file [join [lreplace $lines $start $end] \n]
close $file
puts "fault_liberty_pin: pin $port dropped from $fault_dir/icic_slow.lib ([expr {$end - $start + 1}] lines)"
