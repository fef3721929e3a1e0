# Output port without an output delay
source flow/setup.tcl
set_thread_count 4
read_db $build_dir/4_place.odb

# Take the valid of carrier output 0, which a register drives
set port carrier_out0_valid
find_port $port

# Write the functional constraints with its output delay removed
file mkdir $build_dir/fault
set sdc [open $build_dir/fault/unconstrained_output.sdc w]
puts $sdc "source [file normalize constraints/func.sdc]"
puts $sdc "unset_output_delay -clock core_clk \[get_ports $port\]"
close $sdc
puts "fault_unconstrained_output: output delay removed from $port"

# Keep a copy of the placed database beside it
write_db $build_dir/fault/4_place_unconstrained_output.odb
