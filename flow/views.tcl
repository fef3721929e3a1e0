# icic hand-off views
source flow/settings.tcl
set_thread_count $threads
set views $build_dir/views
file mkdir $views
set view $::env(VIEW)

# Read the technology, cells and macros, one corner only
# With several corners loaded, a timing model of the fast corner takes the
# slow corner's clock-to-output delays and hides hold misses at the chip.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
if {$view ne "abstract"} {
  read_liberty $cell_libs($corner)
  foreach lib $macro_libs($corner) { read_liberty $lib }
}
read_db $build_dir/6_final.odb

# Abstract and netlist
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/icic.lef
  write_verilog -remove_cells $fill_cells $views/icic.v
  puts "views: abstract and netlist written to $views"
}

# Parasitics and timing model of one corner
# The extraction wrote a copy of the SPEF for each corner, scaled in its
# header as the sign-off extraction scales it.
if {$view eq "timing"} {
  read_spef $views/icic_$corner.spef

  # Take the clock latency into the model and leave the port drivers to the chip
  set ::clock_tree_built 1
  set ::CORE_PERIOD $::env(VIEW_PERIOD)
  read_sdc constraints/func.sdc
  set_drive 0 [all_inputs]
  write_timing_model -library_name icic_$corner -cell_name icic $views/icic_$corner.lib
  puts "views: icic_$corner.lib written at core_clk $::CORE_PERIOD ns"
}

# Constraints of one mode, with ideal clocks at the ports
# Before the tree the port budgets refer to the clock ports, because the
# Liberty model already holds the block's own clock latency.
if {$view eq "sdc"} {
  set mode $::env(MODE)
  set ::clock_tree_built 0
  set ::CORE_PERIOD $::env(VIEW_PERIOD)
  read_sdc constraints/$mode.sdc
  write_sdc -no_timestamp $views/icic_$mode.sdc

  # Refuse any object inside the block
  set file [open $views/icic_$mode.sdc r]
  set text [read $file]
  close $file
  set inside [regexp -all -inline -line {^.*(?:get_pins|get_cells|get_nets|-reference_pin).*$} $text]
  if {[llength $inside]} {
    puts [join [lrange $inside 0 9] \n]
    error "views: icic_$mode.sdc names [llength $inside] objects inside the block"
  }
  puts "views: icic_$mode.sdc written, ports and clocks only"
}
