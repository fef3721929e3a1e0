# Macro ground cut off from the grid
source flow/setup.tcl
set_thread_count 4
read_db $build_dir/4_place.odb
set block [ord::get_db_block]

# Find the VSS straps and vias that lie within coefficient macro b0
# Only shapes wholly inside the macro are taken, so the TopMetal1 straps that
# cross it stay and the rest of the grid is left intact.
set macro [find_macro u_coef_ram_b0]
set box [$macro getBBox]
set inside {}
foreach wire [[$block findNet VSS] getSWires] {
  foreach shape [$wire getWires] {
    if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] &&
        [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
      lappend inside $shape
    }
  }
}
if {[llength $inside] == 0} { error "fault_unconnected_macro_ground: no VSS shapes over [$macro getName]" }

# Remove them
foreach shape $inside { odb::dbSBox_destroy $shape }
puts "fault_unconnected_macro_ground: [llength $inside] VSS shapes removed over [$macro getName]"

file mkdir $build_dir/fault
write_db $build_dir/fault/4_place_unconnected_macro_ground.odb
