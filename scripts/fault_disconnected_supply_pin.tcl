# Macro ground pin taken off its net
source flow/setup.tcl
set_thread_count 4
read_db $build_dir/4_place.odb

# Disconnect VSS! of pilot macro b3_k1 and leave the grid as it is
set macro [find_macro u_pilot_ram_b3_k1]
set iterm [$macro findITerm VSS!]
$iterm disconnect
puts "fault_disconnected_supply_pin: [$macro getName]/VSS! disconnected"

file mkdir $build_dir/fault
write_db $build_dir/fault/4_place_disconnected_supply_pin.odb
