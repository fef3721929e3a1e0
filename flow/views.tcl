# icic hand-off views

# Load one corner per session
# With several corners loaded, a timing model of the fast corner takes the
# slow corner's clock-to-output delays and hides hold misses at the chip.
source flow/settings.tcl
set_thread_count $threads
set corner $::env(CORNER)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_liberty $cell_libs($corner)
foreach lib $macro_libs($corner) { read_liberty $lib }
read_db $build_dir/6_final.odb
set views $build_dir/views
file mkdir $views

# Extract parasitics with the flow's rules for the kit
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $views/icic_$corner.spef
read_spef $views/icic_$corner.spef

# Write the timing model in the functional mode at the base period
# The ports' driving cells are removed first, so that the chip's own
# drivers are not counted twice.
set ::clock_tree_built 1
set ::CORE_PERIOD [lindex $core_periods 0]
read_sdc constraints/func.sdc
set_drive 0 [all_inputs]
write_timing_model -library_name icic_$corner -cell_name icic $views/icic_$corner.lib

# Write the abstract, netlist and constraints once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/icic.lef
  write_verilog -remove_cells [list {*}$fill_cells] $views/icic.v
  write_sdc $views/icic_func.sdc
}
puts "views: $corner written to $views"
