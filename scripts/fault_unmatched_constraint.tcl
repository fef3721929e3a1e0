# Constraint on a port that does not exist
source flow/setup.tcl
set_thread_count 4
read_db $build_dir/4_place.odb
set block [ord::get_db_block]

# Name a fifth carrier input, one past the four branches
set port carrier_in4_valid
if {[$block findBTerm $port] ne "NULL"} { error "fault_unmatched_constraint: $port exists" }

# Write the functional constraints with an input delay on it
file mkdir $build_dir/fault
set sdc [open $build_dir/fault/unmatched_constraint.sdc w]
puts $sdc "source [file normalize constraints/func.sdc]"
puts $sdc "set_input_delay -clock core_clk -max 3.3 \[get_ports $port\]"
close $sdc
puts "fault_unmatched_constraint: input delay set on $port"

# Keep a copy of the placed database beside it
write_db $build_dir/fault/4_place_unmatched_constraint.odb
