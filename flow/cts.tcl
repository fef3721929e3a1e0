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

# Split clock nets over the kit's fanout limit
# The tree builder drove the hclk root and some small gated trees from one
# buffer with up to 32 sinks, against the Liberty's limit of 8, which sign-off
# holds on clocks too. The sinks of each such net are split by position into
# groups of at most eight, each behind a buffer of its own.
proc clock_drivers_over_fanout {limit} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || [llength $sinks] <= $limit} continue
    set master [[$driver getMaster] getName]
    if {![regexp {^(clkbuf_|delaybuf_)} [$driver getName]] && ![string match sg13g2_slgcp_* $master]} continue
    lappend found [list $net $sinks]
  }
  return $found
}
set split 0
for {set pass 0} {$pass < 3} {incr pass} {
  set over [clock_drivers_over_fanout 8]
  if {[llength $over] == 0} break
  foreach entry $over {
    lassign $entry net sinks
    set groups [expr {int(ceil([llength $sinks] / 8.0))}]
    set columns [expr {int(ceil(sqrt($groups)))}]
    set by_x [lsort -integer -index 1 [lmap iterm $sinks { list $iterm {*}[lrange [$iterm getAvgXY] 1 2] }]]
    set per_column [expr {int(ceil([llength $by_x] / double($columns)))}]
    for {set start 0} {$start < [llength $by_x]} {incr start $per_column} {
      set column [lsort -integer -index 2 [lrange $by_x $start [expr {$start + $per_column - 1}]]]
      for {set first 0} {$first < [llength $column]} {incr first 8} {
        set group [lrange $column $first [expr {$first + 7}]]
        set names {}
        set x 0.0
        set y 0.0
        foreach sink $group {
          lassign $sink iterm sink_x sink_y
          lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
          set x [expr {$x + $sink_x}]
          set y [expr {$y + $sink_y}]
        }
        set count [llength $group]
        insert_buffer -buffer_cell $clock_split_buffer -net [$net getName] -load_pins [get_pins $names] \
          -buffer_name clkbuf_split_$split -net_name clknet_split_$split \
          -location [list [expr {$x / $count / 1000.0}] [expr {$y / $count / 1000.0}]]
        incr split
      }
    }
  }
}
puts "cts: $split buffers split clock nets over the fanout limit"

# Split leaf nets whose registers lie far apart
# Small gated trees of the self-test stages got leaf buffers whose four
# registers lay up to 840 um apart, so that no buffer position served them
# all: 150.4 ps of clock-pin slew at u_mbist.stage_fold[126]_reg on the run
# of commit e5cf243. The registers of each leaf net whose span (half the
# perimeter of their box) exceeds the limit are split in halves across the
# longer side until each group spans at most the group limit, and each group
# gets a buffer of its own at its centroid.
proc split_by_span {sinks limit} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || $width + $height <= $limit} { return [list $sinks] }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_span [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_span [lrange $sorted $half end] $limit]]
}
set spread_nets 0
set spread_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set sinks {}
  set registers_only 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![string match $scan_cell_pattern [[[$iterm getInst] getMaster] getName]]} { set registers_only 0 }
    lappend sinks [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
  }
  if {!$registers_only || [llength $sinks] < 2} continue
  set groups [split_by_span $sinks [expr {round($clock_leaf_span * 1000)}]]
  if {[llength $groups] < 2} continue
  set groups [split_by_span $sinks [expr {round($clock_group_span * 1000)}]]
  incr spread_nets
  foreach group $groups {
    set names {}
    set x 0.0
    set y 0.0
    foreach sink $group {
      lassign $sink iterm sink_x sink_y
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set x [expr {$x + $sink_x}]
      set y [expr {$y + $sink_y}]
    }
    set count [llength $group]
    insert_buffer -buffer_cell $clock_split_buffer -net [$net getName] -load_pins [get_pins $names] \
      -buffer_name clkbuf_spread_$spread_buffers -net_name clknet_spread_$spread_buffers \
      -location [list [expr {$x / $count / 1000.0}] [expr {$y / $count / 1000.0}]]
    incr spread_buffers
  }
}
puts "cts: $spread_nets leaf nets split by position with $spread_buffers buffers"

# Move leaf buffers to their sinks
# The tree builder left some leaf buffers up to 400 um from the registers
# they drive, across a macro edge, and their routed leaf nets gave 330 ps
# clock-pin slews. Each leaf buffer farther than the reach from the centroid
# of its sinks is moved there. Branch buffers stay, because moving them too
# unbalanced the tree (register skew 0.85 against 0.51 ns on the estimate).
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_} [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  set sinks {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach sink [[$iterm getNet] getITerms] {
      if {[$sink isInputSignal]} { lappend sinks $sink }
    }
  }
  if {[llength $sinks] == 0} continue
  set leaf 1
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set master [[$sink getInst] getMaster]
    if {[regexp {^(clkbuf_|delaybuf_)} [[$sink getInst] getName]] || [$master isBlock]} { set leaf 0 }
    lassign [$sink getAvgXY] found sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  if {!$leaf} continue
  set x [expr {round($x / [llength $sinks])}]
  set y [expr {round($y / [llength $sinks])}]
  lassign [$inst getLocation] now_x now_y
  if {abs($x - $now_x) + abs($y - $now_y) <= $clock_buffer_reach * 1000} continue
  $inst setLocation $x $y
  incr moved
}
puts "cts: $moved leaf buffers moved to their sinks"

legalize_around_clock_buffers {clkbuf_* delaybuf_* clkload*} sg13g2_slgcp_1

# Balance the gated branches against the free ones
# The tree builder balances levels, not delays, and left the registers
# behind clock gates 0.25 ns earlier than the free ones. Each gate whose
# registers arrive early by more than the tolerance gets the delay cell that
# comes nearest the shortfall in front of its clock pin, and the arrivals are
# measured again at the slow corner.
set ::clock_tree_built 1
read_constraints $repair_period
set ::gate_clock_pins [dict create]
set ::gate_paths [dict create]
proc branch_arrivals {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set sums [dict create]
  set free_sum 0.0
  set free_count 0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} continue
    set gate ""
    foreach step [$path pins] {
      set step_inst [sta::sta_to_db_inst [$step instance]]
      if {$step_inst ne "NULL" && [[$step_inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        set gate [$step_inst getName]
        if {[string match */CLK [get_full_name $step]]} {
          dict set ::gate_clock_pins $gate $step
          if {![dict exists $::gate_paths $gate]} { dict set ::gate_paths $gate [$path pins] }
        }
      }
    }
    set arrival [expr {[$path arrival] * 1e9}]
    if {$gate eq ""} {
      set free_sum [expr {$free_sum + $arrival}]
      incr free_count
    } else {
      dict lappend sums $gate $arrival
    }
  }
  set gate_means [dict create]
  dict for {gate values} $sums {
    dict set gate_means $gate [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return [list [expr {$free_sum / $free_count}] $gate_means]
}
set inserted 0
for {set pass 0} {$pass < 4} {incr pass} {
  lassign [branch_arrivals] free_mean gate_means
  set early 0
  dict for {gate mean} $gate_means {
    set shortfall [expr {$free_mean - $mean}]
    if {$shortfall <= $gated_branch_tolerance} continue
    incr early
    set cell [lindex $macro_delay_cells 0 0]
    foreach entry $macro_delay_cells {
      if {[lindex $entry 1] <= $shortfall} { set cell [lindex $entry 0] }
    }
    set gate_inst [$block findInst $gate]
    set clock_pin [$gate_inst findITerm CLK]
    lassign [$gate_inst getLocation] x y
    insert_buffer -buffer_cell $cell -net [[$clock_pin getNet] getName] \
      -load_pins [list [dict get $::gate_clock_pins $gate]] \
      -buffer_name clkbuf_gate_delay_$inserted -net_name clknet_gate_delay_$inserted \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    incr inserted
  }
  puts [format "cts: pass %d, free branches at %.3f ns, %d of %d gated branches early by more than %.2f ns" \
    $pass $free_mean $early [dict size $gate_means] $gated_branch_tolerance]
  if {$early == 0} break
}
puts "cts: $inserted delay cells in front of clock gates"

# Hoist the late gated branches
# The tree builder put its own delay buffers in front of some clock gates
# and hung others deep in the tree, so their registers arrived up to 0.38 ns
# after the free branches (register skew 0.566 ns on the estimate, 0.648 ns
# routed), while each gate's own registers lay within 0.05 ns. Each gate
# whose registers arrive later than the free branches by more than the
# tolerance takes its clock from the buffer upstream on its clock path whose
# output arrives earlier by the amount that comes nearest the excess, if that
# buffer lies within the hoist distance and has room under the fanout limit.
# A buffer left with no load is removed. The arrivals are measured again
# after each pass.
proc pin_arrival {pin} {
  return [expr {[[sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max] arrival] * 1e9}]
}
proc clock_path_buffer {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst eq "NULL"} { return NULL }
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(buf|dlygate4sd[0-9])_[0-9]+$} $master]} { return NULL }
  return $inst
}
set hoisted 0
set removed 0
for {set pass 0} {$pass < 3} {incr pass} {
  set ::gate_paths [dict create]
  lassign [branch_arrivals] free_mean gate_means
  set late 0
  set moved_now 0
  # Buffers removed in this pass end the use of the paths through them
  set path_insts [dict create]
  dict for {gate pins} $::gate_paths {
    dict set path_insts $gate [lmap pin $pins { get_full_name [$pin instance] }]
  }
  set removed_now {}
  dict for {gate mean} $gate_means {
    set excess [expr {$mean - $free_mean}]
    if {$excess <= $clock_hoist_tolerance} continue
    incr late
    set stale 0
    foreach name [dict get $path_insts $gate] { if {$name in $removed_now} { set stale 1 } }
    if {$stale} continue
    set gate_inst [$block findInst $gate]
    set clock_iterm [$gate_inst findITerm CLK]
    # Driver pins on the gate's clock path, nearest first, through buffers only
    set pins [dict get $::gate_paths $gate]
    if {[pin_arrival [lindex $pins 0]] > [pin_arrival [lindex $pins end]]} { set pins [lreverse $pins] }
    set at [lsearch -exact [lmap pin $pins { get_full_name $pin }] [get_full_name [dict get $::gate_clock_pins $gate]]]
    set drivers {}
    for {set i [expr {$at - 1}]} {$i >= 0} {incr i -1} {
      set pin [lindex $pins $i]
      if {[get_property $pin direction] ne "output"} continue
      set inst [clock_path_buffer $pin]
      if {$inst eq "NULL"} break
      lappend drivers [list $pin $inst]
    }
    if {[llength $drivers] < 2} continue
    set arrival_of [pin_arrival [lindex $drivers 0 0]]
    lassign [$gate_inst getLocation] gate_x gate_y
    set best ""
    foreach entry [lrange $drivers 1 end] {
      lassign $entry pin inst
      set gain [expr {$arrival_of - [pin_arrival $pin]}]
      lassign [$inst getLocation] x y
      if {abs($x - $gate_x) + abs($y - $gate_y) > $clock_hoist_distance * 1000} continue
      set net [[$inst findITerm X] getNet]
      set loads 0
      foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
      if {$loads >= $fanout_limit} continue
      if {$gain > $excess + $clock_hoist_tolerance} continue
      if {$best eq "" || abs($gain - $excess) < abs([lindex $best 2] - $excess)} { set best [list $inst $net $gain] }
    }
    if {$best eq "" || [lindex $best 2] < $clock_hoist_tolerance} continue
    lassign $best inst net gain
    set old_net [$clock_iterm getNet]
    $clock_iterm disconnect
    $clock_iterm connect $net
    incr hoisted
    incr moved_now
    puts [format "cts: %s late by %.3f ns, clock taken from %s, %.3f ns earlier" $gate $excess [$inst getName] $gain]
    # Remove the buffers that no longer drive anything
    while {$old_net ne "NULL"} {
      set loads 0
      set driver NULL
      foreach iterm [$old_net getITerms] {
        if {[$iterm isInputSignal]} { incr loads } elseif {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$loads > 0 || $driver eq "NULL"} break
      set upstream [[$driver findITerm A] getNet]
      lappend removed_now [string map {\\ {}} [$driver getName]]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
      incr removed
      set old_net $upstream
    }
  }
  puts [format "cts: hoist pass %d, free branches at %.3f ns, %d of %d gated branches late by more than %.2f ns, %d hoisted" \
    $pass $free_mean $late [dict size $gate_means] $clock_hoist_tolerance $moved_now]
  if {$moved_now == 0} break
}
puts "cts: $hoisted clock gates hoisted, $removed buffers left without load removed"
legalize_around_clock_buffers {clkbuf_gate_delay_*}
global_connect
write_db $build_dir/5_1_cts.odb
