# icic electrical round on the extracted routed database
source flow/setup.tcl
source flow/checks.tcl
source flow/diodes.tcl
load_stage $::env(INPUT_STAGE)
hold_antenna_margins
read_guides $::env(GUIDES)
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_layer_parasitics
set ::clock_tree_built 1
read_constraints $repair_period
free_mode_straps
foreach cell $dont_use_cells { set_dont_use [get_lib_cells */$cell] }

proc report_slack {when} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set electrical [regexp -all -line {VIOLATED} [utl::teeStringEnd]]
  puts [format "electrical: %s at %.3f ns: setup WNS %.3f ns TNS %.2f ns (slow), hold WNS %.3f ns (slow) %.3f ns (fast), %d slew or capacitance violations" \
    $when $::repair_period [sta::worst_slack -scene slow -max] [sta::total_negative_slack -scene slow -max] \
    [sta::worst_slack -scene slow -min] [sta::worst_slack -scene fast -min] $electrical]
}

read_extracted_parasitics $::env(SPEF)
report_slack "routed"

# Repair inside an incremental global route
set before [instance_snapshot]
global_route -start_incremental

# Delay the macro branch where it leads the registers too far
# The branch is aimed on the placement estimate (flow/macro_clock.tcl). On
# the base of release 2.0 the balance after routing made the registers
# later, and the routed branch led them by 0.682 ns at slow, over the
# clock budget's 0.4 to 0.6 ns. The largest delay cell that fits the excess
# over the aim goes in front of the branch root. The aim lies above the
# window's centre because a cell takes only about half as much off the lead
# at the fast corner, whose window is the narrowest, and this session reads
# the lead about 5% above the clock report, which times one corner alone.
set macro_lead_aim 0.58
set registers {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} { lappend registers $pin }
}
set macros [get_pins -of_objects [get_cells -hierarchical *.u_macro] -filter "is_clock == 1"]
set arrivals {}
foreach group [list $registers $macros] {
  set total 0.0
  set count 0
  foreach pin $group {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} continue
    set total [expr {$total + [$path arrival]}]
    incr count
  }
  lappend arrivals [expr {$total / $count * 1e9}]
}
set lead [expr {[lindex $arrivals 0] - [lindex $arrivals 1]}]
puts [format "electrical: macro branch leads the registers by %.3f ns at slow, %.3f ns wanted" $lead $macro_lead_aim]
set excess [expr {$lead - $macro_lead_aim}]
if {$excess > [lindex $routed_delay_cells 0 1] / 2} {
  set cell [lindex $routed_delay_cells 0 0]
  foreach entry $routed_delay_cells {
    if {[lindex $entry 1] <= $excess} { set cell [lindex $entry 0] }
  }
  set macro_root [[ord::get_db_block] findInst clkbuf_macro_root]
  set root_box [$macro_root getBBox]
  insert_buffer -buffer_cell $cell -net [[[$macro_root findITerm A] getNet] getName] \
    -load_pins [list [get_pins clkbuf_macro_root/A]] -buffer_name clkbuf_macro_delay_routed \
    -location [list [expr {[$root_box xMin] / 1000.0}] [expr {[$root_box yMin] / 1000.0}]]
  [[$macro_root findITerm A] getNet] setSigType CLOCK
  puts "electrical: $cell in front of the macro branch root"
}

# Give far clock sinks a buffer of their own
# The tree builder can put registers from both sides of a macro on one leaf
# of a gated clock, and the routed leaf then detours round the macro. On the
# base of release 2.0 two self-test registers 330 um from their leaf buffer
# saw 0.26 ns of slew at slow and 0.21 ns at typical, against the clock-pin
# limit of 0.150 ns at typical. A register or macro clock pin over 0.17 ns at
# slow takes, with the sinks of its leaf within 60 um of it, a buffer placed
# at their centre and driven from the leaf. Clock gates are left out, since
# a buffer ahead of a gate delays its whole branch. On a base of release 2.1
# that made the 64 capture registers of a coefficient macro the latest of the
# block, over the skew budget.
set clock_sink_slew 0.170
set clock_gate_cell sg13g2_slgcp_1
set clock_sink_reach 60.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaves [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {!([$master isSequential] || [$master isBlock])} continue
  if {[$master getName] eq $clock_gate_cell} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
    set slew [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max]
    if {$slew > $clock_sink_slew} {
      puts [format "electrical: clock pin %s/%s has %.3f ns of slew at slow" [$inst getName] [[$iterm getMTerm] getName] $slew]
      dict lappend leaves [$net getName] $iterm
    }
  }
}
# Group the far sinks of a leaf into clusters, so that each buffer stays local
# A leaf of release 2.1 had far sinks on both sides of a macro, 660 um apart,
# and one buffer at the centre of all of them drove 330 um each way.
set split 0
dict for {name far} $leaves {
  set clusters {}
  foreach sink $far {
    lassign [[$sink getInst] getLocation] sink_x sink_y
    set joined {}
    set rest {}
    foreach cluster $clusters {
      set near 0
      foreach member $cluster {
        lassign [[$member getInst] getLocation] member_x member_y
        if {hypot($sink_x - $member_x, $sink_y - $member_y) <= 2 * $clock_sink_reach * $dbu} { set near 1 }
      }
      if {$near} { lappend joined {*}$cluster } else { lappend rest $cluster }
    }
    set clusters [linsert $rest end [linsert $joined end $sink]]
  }

  set taken {}
  foreach cluster $clusters {
    set net [$block findNet $name]
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[lsearch -exact $taken $pin_name] >= 0} continue
      lassign [[$iterm getInst] getLocation] x y
      foreach sink $cluster {
        lassign [[$sink getInst] getLocation] sink_x sink_y
        if {hypot($x - $sink_x, $y - $sink_y) <= $clock_sink_reach * $dbu} {
          lappend loads [get_pins $pin_name]
          lappend taken $pin_name
          incr sum_x $x
          incr sum_y $y
          break
        }
      }
    }
    insert_buffer -buffer_cell $clock_split_buffer -net [get_nets $name] -load_pins $loads \
      -buffer_name clock_sink_buffer_$split -net_name clock_sink_net_$split
    set buffer NULL
    foreach iterm [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne $clock_split_buffer} {
      error "electrical: no $clock_split_buffer drives the far sinks of $name"
    }
    $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    [[$buffer findITerm X] getNet] setSigType CLOCK
    puts "electrical: [llength $loads] sinks of clock net $name moved behind [$buffer getName]"
    incr split
  }
}
puts "electrical: $split clock sink buffers added"

# Buffer the long nets that sizing cannot mend
# Gates such as xor2_1, xnor2_1, a22oi_1 and o21ai_1 have no stronger cell
# in the kit, and after the post-route rounds some of them still drove
# 170 to 240 fF of routed wire with up to 3.5 ns of slew at slow. The driver
# keeps a short net to a buffer placed beside it, and the buffer takes every
# load of the long one.
set electrical_buffer sg13g2_buf_4
upsize_electrical_drivers

# Collect the nets first, since an insertion invalidates the timing objects
set nets [dict create]
foreach name [electrical_violators] {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} continue
  set net [get_nets -of_objects $pin]
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] ne "SIGNAL" || [$db_net isDoNotTouch]} continue
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || [[[sta::sta_to_db_inst [$driver instance]] getMaster] isSequential]} continue
  dict set nets [get_full_name $net] [list $net $driver [get_pins -of_objects $net -filter "direction == input"]]
}
set buffered 0
dict for {name entry} $nets {
  lassign $entry net driver loads
  set driver_inst [sta::sta_to_db_inst [$driver instance]]
  insert_buffer -buffer_cell $electrical_buffer -net $net -load_pins $loads \
    -buffer_name electrical_buffer_$buffered -net_name electrical_net_$buffered
  # A net with one load keeps the repair's own names, so find the buffer
  # as the new driver of the first load
  set buffer NULL
  foreach iterm [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
  }
  if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne $electrical_buffer} {
    error "electrical: no $electrical_buffer drives the loads of $name"
  }
  $buffer setLocation {*}[$driver_inst getLocation]
  $buffer setPlacementStatus PLACED
  puts "electrical: [get_full_name $driver] ([[$driver_inst getMaster] getName]) drives [llength $loads] loads of $name through [$buffer getName]"
  incr buffered
}
puts "electrical: $buffered nets buffered at their drivers"
report_slack "buffered, new wires estimated"

# Size for setup and repair hold, as the post-route rounds do
repair_timing -setup -skip_last_gasp -skip_buffering -skip_buffer_removal -repair_tns $repair_tns_percent -max_passes $repair_passes
unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
place_macro_diodes
report_slack "repaired, new wires estimated"
legalize_new_cells $before
global_connect
route_touched_nets $before $::env(REPAIR_GUIDES)
check_placement
global_connect
check_supplies
report_design_area
report_macro_diodes
release_antenna_margins
write_db $build_dir/$::env(OUTPUT_STAGE).odb
