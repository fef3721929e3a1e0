# icic macro clock branch
source flow/setup.tcl
source flow/checks.tcl
load_stage 5_1_cts
set_layer_parasitics
read_constraints $repair_period
foreach cell $dont_use_cells { set_dont_use [get_lib_cells */$cell] }
set block [ord::get_db_block]

# Find the macro clock pins that the register trees left out
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { error "[$inst getName]/$pin is already connected" }
    lappend macro_clock_pins $iterm
  }
}

# Hang the macro clock pins on a branch of their own
# The branch starts at the core_clk port beside the root of the register
# tree, and its own small tree is built next.
set port_net [[find_port core_clk] getNet]
set macro_net [odb::dbNet_create $block core_clk_macro]
set macro_root [odb::dbInst_create $block [[ord::get_db] findMaster $macro_root_buffer] clkbuf_macro_root]
set port_box [[lindex [[find_port core_clk] getBPins] 0] getBBox]
$macro_root setLocation [expr {[$port_box xMax] + 4000}] [$port_box yMin]
$macro_root setPlacementStatus PLACED
[$macro_root findITerm A] connect $port_net
[$macro_root findITerm X] connect $macro_net
foreach iterm $macro_clock_pins { $iterm connect $macro_net }
$macro_net setSigType CLOCK
global_connect

clock_tree_synthesis -clk_nets core_clk_macro -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -apply_ndr none

# Give every macro a leaf buffer of its own at its clock pins
# The tree builder drove seven clock pins of four macros up to 1,000 um
# apart from one leaf, which gave 0.66 ns of slew at A_CLK.
set leaves 0
set by_net [dict create]
foreach iterm $macro_clock_pins { dict lappend by_net [[$iterm getNet] getName] $iterm }
dict for {net_name iterms} $by_net {
  set by_macro [dict create]
  foreach iterm $iterms { dict lappend by_macro [[$iterm getInst] getName] $iterm }
  if {[dict size $by_macro] < 2} continue
  dict for {macro_name pins} $by_macro {
    lassign [[lindex $pins 0] getAvgXY] -> x y
    set names [lmap iterm $pins { string cat "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
    insert_buffer -buffer_cell $clock_split_buffer -net $net_name -load_pins [get_pins $names] \
      -buffer_name clkbuf_leaf_macro_${leaves}_core_clk_macro -net_name clknet_leaf_macro_${leaves}_core_clk_macro \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    incr leaves
  }
}
puts "cts: $leaves macro leaf buffers, one at each macro"
legalize_around_clock_buffers {clkbuf_*core_clk_macro*}
global_connect

# Mean late arrival of the rising edge at a set of clock pins
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    set total [expr {$total + [$path arrival]}]
  }
  return [expr {$total / [llength $pins] * 1e9}]
}
proc macro_lead {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set registers {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} { lappend registers $pin }
  }
  set macros [get_pins -of_objects [get_cells -hierarchical *.u_macro] -filter "is_clock == 1"]
  return [expr {[mean_arrival $registers] - [mean_arrival $macros]}]
}

# Delay the macro branch at its root until it leads the registers by the margin
# Each step puts the delay cell that comes nearest the remaining excess in
# front of the branch root, and the lead is measured again at the slow corner.
set ::clock_tree_built 1
read_constraints $repair_period
set lead [macro_lead]
puts [format "cts: macro branch leads the registers by %.3f ns, %.3f ns wanted" $lead $macro_clock_lead]
set step 0
while {$lead - $macro_clock_lead > [lindex $macro_delay_cells 0 1] / 2} {
  set excess [expr {$lead - $macro_clock_lead}]
  set cell [lindex $macro_delay_cells 0 0]
  foreach entry $macro_delay_cells {
    if {[lindex $entry 1] <= $excess} { set cell [lindex $entry 0] }
  }
  set root_input [$macro_root findITerm A]
  set root_box [$macro_root getBBox]
  insert_buffer -buffer_cell $cell -net [[$root_input getNet] getName] \
    -load_pins [list [get_pins clkbuf_macro_root/A]] -buffer_name clkbuf_macro_delay_$step \
    -location [list [expr {[$root_box xMin] / 1000.0}] [expr {[$root_box yMin] / 1000.0}]]
  incr step
  set lead [macro_lead]
  puts [format "cts: %s in front of the macro branch, lead now %.3f ns" $cell $lead]
}
detailed_placement
global_connect
check_supplies
write_db $build_dir/5_2_macro_clock.odb
