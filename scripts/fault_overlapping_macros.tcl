# Macro placed onto another
source flow/setup.tcl
set_thread_count 4
read_db $build_dir/4_place.odb

# Move coefficient macro b1 onto b0, which has the same row and orientation
set target [find_macro u_coef_ram_b0]
set moved [find_macro u_coef_ram_b1]
lassign [$target getLocation] x y
set status [$moved getPlacementStatus]
$moved setPlacementStatus PLACED
$moved setLocation $x $y
$moved setPlacementStatus $status
puts "fault_overlapping_macros: [$moved getName] moved onto [$target getName]"

file mkdir $build_dir/fault
write_db $build_dir/fault/4_place_overlapping_macros.odb
