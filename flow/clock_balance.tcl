# icic clock branches balanced on the extraction of the routed block
#
# The tree stage balances the gated branches against the free ones on the
# placement estimate. On the routed block of the run of commit 23e35ab the gates'
# mean arrivals spread from 0.189 ns before to 0.391 ns after the free
# branches' mean at the slow corner, against 0.09 ns before to 0.165 ns
# after on the estimate of the same placement, while each gate's own
# registers stayed within 0.03 ns of each other. The estimate puts about
# 0.5 ns more insertion on every path, mostly in the root wire and the
# buffers' load, and misses the longer routed wires into the clock gates
# and along the tree builder's delay chains. So the branches are balanced
# again on the extracted arrivals, in the first two repair rounds on the
# routed block, each round on the extraction of the one before.
#
# The core_clk tree is walked from the root down. A tree node (a buffer or
# a clock gate) whose registers all arrive later than the free branches'
# mean, their mean by more than the tolerance, takes its clock from the
# buffer upstream on its own path whose output arrives earlier by the
# amount nearest that mean excess, within the hoist distance and with room
# under the fanout limit. Moving the highest such node moves a whole late
# subtree, so that the few buffers upstream are not filled up by the gates
# below it one by one. A hoist may overshoot by the smallest delay cell's
# delay and the tolerance. Then, from the root down again, a node whose
# registers arrive early by more than the tolerance on their mean gets the
# delay cell that comes nearest the shortfall in front of its clock input,
# if that takes no register below it later than the tolerance. A buffer left
# with no load is removed. Subtrees that hold a macro clock pin stay as they
# are, since the macro branch is aimed on its own.
#
# The predicted arrivals are the extracted ones shifted by the moves above
# them; the changed nets have no extraction until they are routed again.
# The nets whose pins changed are listed in ::rewired_nets for the
# incremental routing, and the new delay cells are locked with the tree
# once legalized.

proc rewired {net} {
  if {$net ne "NULL"} { lappend ::rewired_nets [$net getName] }
}

# The clock input and output of a tree cell, a register or a macro
proc clock_input {inst} {
  foreach name {A CLK A_CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return NULL
}
proc clock_output {inst} {
  foreach name {X GCLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return NULL
}
proc is_tree_cell {inst} {
  return [regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_[0-9]+|slgcp_1)$} [[$inst getMaster] getName]]
}

# The driver of a tree cell's clock input, or NULL at the root
proc tree_parent {inst} {
  set net [[clock_input $inst] getNet]
  if {$net eq "NULL"} { return NULL }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}
proc tree_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  return $loads
}

# Registers and macros below a tree cell: {registers macros}
proc subtree {inst} {
  set registers {}
  set macros 0
  set stack [list $inst]
  while {[llength $stack]} {
    set node [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set output [clock_output $node]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      if {[[$sink getMaster] isBlock]} {
        incr macros
      } elseif {[is_tree_cell $sink]} {
        lappend stack $sink
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers [$sink getName]
      }
    }
  }
  return [list $registers $macros]
}

# Extracted arrivals at the slow corner: the registers' clock pins, the
# tree cells' outputs, and each register's gate (empty on a free branch)
proc routed_arrivals {} {
  sta::worst_slack_cmd max
  set ::reg_arrival [dict create]
  set ::cell_arrival [dict create]
  set ::reg_gate [dict create]
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} { error "clock_balance: no clock arrival at [get_full_name $pin]" }
    set gate ""
    foreach step [$path pins] {
      set step_inst [sta::sta_to_db_inst [$step instance]]
      if {$step_inst eq "NULL" || $step_inst eq $inst} continue
      if {[[$step_inst getMaster] getName] eq "sg13g2_slgcp_1"} { set gate [$step_inst getName] }
      if {[get_property $step direction] eq "output" && ![dict exists $::cell_arrival [$step_inst getName]]} {
        set vertex [lindex [$step vertices] 0]
        dict set ::cell_arrival [$step_inst getName] \
          [expr {[[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival] * 1e9}]
      }
    }
    dict set ::reg_arrival [$inst getName] [expr {[$path arrival] * 1e9}]
    dict set ::reg_gate [$inst getName] $gate
  }
  set free {}
  dict for {name gate} $::reg_gate {
    if {$gate eq ""} { lappend free [dict get $::reg_arrival $name] }
  }
  if {[llength $free] == 0} { error "clock_balance: no register on a free branch" }
  return [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
}

# Predicted arrival after the moves so far
proc predicted {kind name} {
  set shift [expr {[dict exists $::shift $name] ? [dict get $::shift $name] : 0.0}]
  if {$kind eq "register"} { return [expr {[dict get $::reg_arrival $name] + $shift}] }
  return [expr {[dict get $::cell_arrival $name] + $shift}]
}

# Shift the predicted arrival of a tree cell and everything below it
proc shift_subtree {inst amount} {
  set stack [list $inst]
  while {[llength $stack]} {
    set node [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set name [$node getName]
    dict set ::shift $name [expr {([dict exists $::shift $name] ? [dict get $::shift $name] : 0.0) + $amount}]
    set output [clock_output $node]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      if {[is_tree_cell $sink]} {
        lappend stack $sink
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        set sink_name [$sink getName]
        dict set ::shift $sink_name [expr {([dict exists $::shift $sink_name] ? [dict get $::shift $sink_name] : 0.0) + $amount}]
      }
    }
  }
}

# Mean and extremes of the predicted offsets of registers from the free mean
proc offsets {registers free_mean} {
  set values [lmap name $registers { expr {[predicted register $name] - $free_mean} }]
  set sorted [lsort -real $values]
  return [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted 0] [lindex $sorted end]]
}

# A delay cell in front of a tree cell's clock input: the one whose delay
# comes nearest the shortfall without taking the latest register below past
# the tolerance; returns 0 if none fits
proc delay_in_front {inst shortfall room} {
  global routed_delay_cells
  set cell ""
  foreach entry $routed_delay_cells {
    lassign $entry candidate candidate_delay
    if {$candidate_delay > $room} continue
    if {$cell eq "" || abs($candidate_delay - $shortfall) < abs($delay - $shortfall)} {
      set cell $candidate
      set delay $candidate_delay
    }
  }
  if {$cell eq ""} { return 0 }
  set input [clock_input $inst]
  lassign [$inst getLocation] x y
  rewired [$input getNet]
  set load [get_pins [$inst getName]/[[$input getMTerm] getName]]
  insert_buffer -buffer_cell $cell -net [[$input getNet] getName] -load_pins [list $load] \
    -buffer_name clkbuf_route${::round}_delay_$::balance_delayed -net_name clknet_route${::round}_delay_$::balance_delayed \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  rewired [$input getNet]
  incr ::balance_delayed
  shift_subtree $inst $delay
  puts [format "clock_balance: %s early by %.3f ns, %s in front of its clock input" [$inst getName] $shortfall $cell]
  return $delay
}

# Move a tree cell's clock input up its path; returns the gain, or 0
proc hoist {inst excess low} {
  global clock_hoist_distance fanout_limit
  set block [ord::get_db_block]
  set input [clock_input $inst]
  set parent [tree_parent $inst]
  # Only through buffers: a clock gate above the cell is never bypassed
  if {$parent eq "NULL" || ![dict exists $::cell_arrival [$parent getName]]} { return 0 }
  if {![regexp {^sg13g2_(buf|dlygate4sd[0-9])_[0-9]+$} [[$parent getMaster] getName]]} { return 0 }
  set from [predicted cell [$parent getName]]
  lassign [$inst getLocation] x0 y0
  set best ""
  set ancestor [tree_parent $parent]
  while {$ancestor ne "NULL" && [regexp {^sg13g2_(buf|dlygate4sd[0-9])_[0-9]+$} [[$ancestor getMaster] getName]]} {
    if {![dict exists $::cell_arrival [$ancestor getName]]} break
    set gain [expr {$from - [predicted cell [$ancestor getName]]}]
    lassign [$ancestor getLocation] x y
    set net [[clock_output $ancestor] getNet]
    if {abs($x - $x0) + abs($y - $y0) <= $clock_hoist_distance * 1000 && [tree_loads $net] < $fanout_limit
        && $gain <= $low && ($best eq "" || abs($gain - $excess) < abs([lindex $best 1] - $excess))} {
      set best [list $ancestor $gain]
    }
    set ancestor [tree_parent $ancestor]
  }
  if {$best eq "" || [lindex $best 1] < $::clock_hoist_tolerance} { return 0 }
  lassign $best ancestor gain
  set old_net [$input getNet]
  set net [[clock_output $ancestor] getNet]
  rewired $old_net
  rewired $net
  $input disconnect
  $input connect $net
  incr ::balance_hoisted
  shift_subtree $inst [expr {-$gain}]
  puts [format "clock_balance: %s late by %.3f ns, clock taken from %s, %.3f ns earlier" [$inst getName] $excess [$ancestor getName] $gain]

  # Remove the buffers that no longer drive anything
  while {$old_net ne "NULL"} {
    set driver NULL
    foreach iterm [$old_net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {[tree_loads $old_net] > 0 || $driver eq "NULL"} break
    set upstream [[clock_input $driver] getNet]
    rewired $upstream
    set ::rewired_nets [lsearch -all -inline -not -exact $::rewired_nets [$old_net getName]]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    incr ::balance_removed
    set old_net $upstream
  }
  return $gain
}

proc balance_routed_clock {} {
  global gated_branch_tolerance clock_hoist_tolerance routed_delay_cells
  set block [ord::get_db_block]
  set ::rewired_nets {}
  set ::shift [dict create]
  set ::balance_hoisted 0
  set ::balance_removed 0
  set ::balance_delayed 0
  set free_mean [routed_arrivals]
  set all [lsort -real [lmap name [dict keys $::reg_arrival] { dict get $::reg_arrival $name }]]
  puts [format "clock_balance: registers %.3f to %.3f ns, skew %.3f ns, free branches' mean %.3f ns (slow, extracted)" \
    [lindex $all 0] [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}] $free_mean]
  set overshoot [expr {[lindex $routed_delay_cells 0 1] + $gated_branch_tolerance}]

  # Tree cells of core_clk by depth, from the root
  set depth_of [dict create]
  foreach inst [$block getInsts] {
    if {![is_tree_cell $inst] || ![dict exists $::cell_arrival [$inst getName]]} continue
    set depth 0
    for {set up [tree_parent $inst]} {$up ne "NULL"} {set up [tree_parent $up]} { incr depth }
    dict set depth_of [$inst getName] $depth
  }
  # Highest first, and at one depth the latest first, since cells of one
  # depth compete for the room on the buffers above them
  set entries {}
  dict for {name depth} $depth_of {
    lassign [subtree [$block findInst $name]] registers macros
    if {$macros > 0 || [llength $registers] == 0} continue
    lappend entries [list $name $depth [lindex [offsets $registers $free_mean] 0]]
  }
  set order [lsort -integer -index 1 [lsort -real -decreasing -index 2 $entries]]

  # Late subtrees: every register late, the mean by more than the tolerance
  foreach entry $order {
    set inst [$block findInst [lindex $entry 0]]
    if {$inst eq "NULL"} continue
    lassign [subtree $inst] registers macros
    lassign [offsets $registers $free_mean] mean low high
    if {$mean <= $clock_hoist_tolerance || $low <= 0} continue
    set gain [hoist $inst $mean [expr {$low + $overshoot}]]
    if {$gain == 0} { puts [format "clock_balance: %s late by %.3f ns, left: no buffer upstream within reach" [$inst getName] $mean] }
  }

  # Early subtrees, the earliest first: the delay cell that comes nearest
  # the mean shortfall without taking any register later than the tolerance
  set order [lsort -integer -index 1 [lsort -real -increasing -index 2 $entries]]
  foreach entry $order {
    set inst [$block findInst [lindex $entry 0]]
    if {$inst eq "NULL"} continue
    lassign [subtree $inst] registers macros
    lassign [offsets $registers $free_mean] mean low high
    if {$mean >= -$gated_branch_tolerance} continue
    delay_in_front $inst [expr {-$mean}] [expr {$gated_branch_tolerance - $high}]
  }

  set all [lsort -real [lmap name [dict keys $::reg_arrival] { predicted register $name }]]
  set ::rewired_nets [lsort -unique $::rewired_nets]
  puts [format "clock_balance: %d hoisted, %d buffers left without load removed, %d delay cells added, %d clock nets rewired; predicted registers %.3f to %.3f ns, skew %.3f ns" \
    $::balance_hoisted $::balance_removed $::balance_delayed [llength $::rewired_nets] \
    [lindex $all 0] [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}]]
  return [expr {$::balance_hoisted + $::balance_delayed}]
}

# The delay cells join the tree once legalized
proc lock_routed_clock_cells {} {
  set locked 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_route*_delay_* [$inst getName]] && ![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
      incr locked
    }
  }
  puts "clock_balance: $locked delay cells locked with the tree"
}
