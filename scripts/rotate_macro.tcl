# Rotated macro for the floorplan check
source flow/setup.tcl
read_db $build_dir/4_place.odb

# Turn one coefficient macro in place so its pins face north
set inst [find_macro u_coef_ram_b0]
set box [$inst getBBox]
set x [$box xMin]
set y [$box yMin]
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setOrient R180
$inst setLocation $x $y
$inst setPlacementStatus $status
puts "rotate_macro: [$inst getName] now [$inst getOrient]"
file mkdir $build_dir/fault
write_db $build_dir/fault/4_place_rotated.odb
