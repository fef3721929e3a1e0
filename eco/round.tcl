# icic timing ECO round on the routed database
source flow/setup.tcl
source flow/checks.tcl
source flow/diodes.tcl
set round $::env(ROUND)
set eco_dir $::env(ECO_DIR)
read_db $::env(ECO_INPUT)
hold_antenna_margins
read_guides $::env(ECO_GUIDES)
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_layer_parasitics
set ::clock_tree_built 1
read_constraints $eco_period

# Keep the scan straps held
# Scan enable stays at 0 because shift runs at 40 ns, and at 8.196 ns its
# paths to every clock gate's SCE pin would spend the touched-cell budget on
# false misses. Shift hold is timed after each round with the other modes.
foreach cell $dont_use_cells { set_dont_use [get_lib_cells */$cell] }
read_extracted_parasitics $::env(ECO_SPEF)

proc report_slack {when} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set electrical [regexp -all -line {VIOLATED} [utl::teeStringEnd]]
  puts [format "eco: round %s %s at %.3f ns: setup WNS %.3f ns TNS %.2f ns (slow) %.3f ns (typical), hold WNS %.3f ns (fast), %d slew or capacitance violations" \
    $::round $when $::eco_period [sta::worst_slack -scene slow -max] [sta::total_negative_slack -scene slow -max] \
    [sta::worst_slack -scene typ -max] [sta::worst_slack -scene fast -min] $electrical]
}
report_slack "start"
report_checks -path_delay max -group_path_count 20 -format end -scene slow > $eco_dir/round_${round}_paths_before.rpt

# Keep every register and clock cell as it is
# The clock tree and its sinks are frozen, so no flip-flop may be resized and
# the repair leaves clock nets alone. Every cell that the repair does not
# change is locked while the new and resized ones are legalized, so no
# register or clock cell moves. A do-not-touch mark on the registers stopped
# buffering of their data nets (RSZ-3006).
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[$cell isSequential]} { set_dont_use [get_lib_cells */[$cell getName]] }
  }
}

# Repair on the extraction and route only the touched nets
remove_fillers
set before [instance_snapshot]
global_route -start_incremental

# Take the buffer chains out of the failing paths
# The flow's setup repair can leave a string of rebuffer cells with one
# load each in series on a path. On the base of release 2.0, 31 of them
# cost 3.6 ns on the path into u_normalize.half_low[10], which sizing could
# not win back. Every run of four or more such buffers on a failing path is
# taken out, the nets that take its loads are routed again, and hold is
# repaired below. The load moves to the net ahead of the run and the
# buffers left without a load are deleted in the database, since
# remove_buffers merged the nets inside the incremental global route and
# stopped there (GRT-0703, no segment at the pin).
proc db_inst {name} {
  return [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
}

proc take_out_chain {names} {
  set insts {}
  foreach name $names { lappend insts [db_inst $name] }

  # Find the ends of the run in the netlist
  set head NULL
  set tail NULL
  foreach inst $insts {
    set driver NULL
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ni $insts} { set head $inst }
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] == 1 && [[lindex $loads 0] getInst] ni $insts} {
      set tail $inst
      set load [lindex $loads 0]
    }
  }
  if {$head eq "NULL" || $tail eq "NULL"} { error "eco: the buffers $names form no chain" }

  # Move the load ahead of the run
  set upstream [[$head findITerm A] getNet]
  set old_net [[$tail findITerm X] getNet]
  lappend ::rewired_nets [$upstream getName]
  $load disconnect
  $load connect $upstream

  # Delete the buffers that no longer drive anything
  set removed 0
  while {$old_net ne $upstream} {
    set driver NULL
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0 || $driver eq "NULL"} break
    set next_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    incr removed
    set old_net $next_net
  }
  return [list $removed "[[$load getInst] getName]/[[$load getMTerm] getName]"]
}

set chains {}
set chained_names {}
foreach path_end [find_timing_paths -path_delay max -scene slow -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
  set run {}
  foreach pin [concat [[$path_end path] pins] {{}}] {
    set chained 0
    if {$pin ne "" && [get_property $pin direction] eq "output"} {
      set inst [$pin instance]
      set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
      if {[string match rebuffer* [get_full_name $inst]] && [string match sg13g2_buf_* [get_property $inst ref_name]]
          && [llength $loads] == 1} {
        lappend run [get_full_name $inst]
        set chained 1
      }
    }
    if {($pin eq "" || (!$chained && [get_property $pin direction] eq "output")) && [llength $run] >= 4} {
      set shared 0
      foreach name $run { if {$name in $chained_names} { set shared 1 } }
      if {!$shared} {
        lappend chains $run
        lappend chained_names {*}$run
      }
    }
    if {$pin eq "" || (!$chained && [get_property $pin direction] eq "output")} { set run {} }
  }
}
set ::rewired_nets {}
foreach names $chains {
  lassign [take_out_chain $names] removed load
  puts "eco: round $round takes a chain of [llength $names] buffers out ahead of $load, $removed deleted: $names"
}
set held [hold_diode_fanout_nets]
repair_design -slew_margin $post_route_slew_margin -cap_margin $post_route_cap_margin
release_nets $held
# Registers keep their cells: the clock tree and its sinks are frozen
upsize_electrical_drivers 1
# Size only, as the post-route repair does
# Buffer removal crashed on the closure database (signal 11 in UnbufferMove)
# and rebuffering stopped on routes that the guides miss (RSZ-0074). A pin
# swap is estimated on the old wires but makes the router redo both nets,
# and on base 1.1 at 7.95 ns one swap turned -0.10 ns into -0.49 ns.
repair_timing -setup -skip_last_gasp -skip_buffering -skip_buffer_removal -skip_pin_swap -repair_tns $repair_tns_percent -max_passes $repair_passes
unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
place_macro_diodes
report_slack "repaired, new wires estimated"
report_checks -path_delay max -group_path_count 20 -format end -scene slow > $eco_dir/round_${round}_paths_after.rpt
legalize_new_cells $before
global_connect
route_touched_nets $before $eco_dir/round_${round}.guide

# Fill again and save the round
filler_placement $fill_cells
check_placement
global_connect
check_supplies
report_macro_diodes
release_antenna_margins
write_db $::env(ECO_OUTPUT)
write_def [file rootname $::env(ECO_OUTPUT)].def
write_verilog -remove_cells [list {*}$fill_cells] [file rootname $::env(ECO_OUTPUT)].v
puts "eco: round $round written to $::env(ECO_OUTPUT)"
