# icic clock trees
source flow/setup.tcl
source flow/checks.tcl
load_stage 4_place
set_layer_parasitics
read_constraints $repair_period
foreach cell $dont_use_cells { set_dont_use [get_lib_cells */$cell] }
set block [ord::get_db_block]

# Take the macro clock pins off core_clk
# They get a branch of their own after the register tree is built, because
# the tree builder would balance them with the flip-flops.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    lappend macro_clock_pins $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins set aside"

# Build the register trees of core_clk and hclk
# The kit's fanout limit of 8 binds the leaves, and buffers are spaced along
# the long runs from the west edge.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -balance_levels -apply_ndr none

detailed_placement
global_connect
write_db $build_dir/5_1_cts.odb
