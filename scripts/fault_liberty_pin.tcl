# Faulty views for the views check
source flow/settings.tcl
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
set fault_dir $::env(FAULT_DIR)
set kind [expr {[info exists ::env(FAULT_KIND)] ? $::env(FAULT_KIND) : "pin"}]
set port [expr {$kind eq "pin" ? "carrier_out0_valid" : "mbist_mode"}]

# Copy the views that the check reads
file mkdir $fault_dir
foreach name {icic.lef icic_slow.lib icic_func.sdc} {
  file copy -force $views/$name $fault_dir/$name
}

# Find the end of the group that opens on a line
proc group_end {lines start} {
  set depth 0
  for {set end $start} {$end < [llength $lines]} {incr end} {
    set line [lindex $lines $end]
    incr depth [expr {[regexp -all \{ $line] - [regexp -all \} $line]}]
    if {$depth == 0} { return $end }
  }
  error "fault_liberty_pin: group at line [expr {$start + 1}] does not close"
}

# Hold the port by case analysis in the constraints
if {$kind eq "case"} {
  set file [open $fault_dir/icic_func.sdc a]
  puts $file "set_case_analysis 0 \[get_ports $port\]"
  close $file
  puts "fault_liberty_pin: $port held at 0 by case analysis in $fault_dir/icic_func.sdc"
  exit 0
}

set file [open $fault_dir/icic_slow.lib r]
set lines [split [read $file] \n]
close $file
set start [lsearch -exact $lines "    pin(\"$port\") \{"]
if {$start < 0} { error "fault_liberty_pin: no pin $port in $views/icic_slow.lib" }
set end [group_end $lines $start]

# Drop the pin group, or only its timing groups as a model written with the
# port held by case analysis has it
if {$kind eq "pin"} {
  set lines [lreplace $lines $start $end]
  puts "fault_liberty_pin: pin $port dropped from $fault_dir/icic_slow.lib ([expr {$end - $start + 1}] lines)"
} else {
  set arcs 0
  for {set index $end} {$index > $start} {incr index -1} {
    if {[regexp {^\s*timing\s*\(\s*\)\s*\{} [lindex $lines $index]]} {
      set lines [lreplace $lines $index [group_end $lines $index]]
      incr arcs
    }
  }
  if {$arcs == 0} { error "fault_liberty_pin: pin $port has no timing group in $views/icic_slow.lib" }
  puts "fault_liberty_pin: $arcs timing groups of pin $port dropped from $fault_dir/icic_slow.lib"
}
set file [open $fault_dir/icic_slow.lib w]
puts -nonewline $file [join $lines \n]
close $file
