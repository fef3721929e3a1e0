# icic scan chain stitching

# Find the scan flops of each clock
set block [ord::get_db_block]
proc scan_flops {clock} {
  global scan_cell_pattern
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match $scan_cell_pattern [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}
set core_flops [scan_flops core_clk]
set hclk_flops [scan_flops hclk]
puts "stitch: [llength $core_flops] core_clk and [llength $hclk_flops] hclk scan flops"

# The stage that a synchronizer flop feeds, or none
# A stage whose output goes to exactly one D pin, that of another flop named
# *sync*, is followed in its chain by that flop and nothing else. A chain
# ending on such a stage, or leaving it for an unrelated flop, gives the stage
# a second load, and the crossing check then rejects the synchronizer.
proc next_stage {inst} {
  if {![string match *sync* [$inst getName]]} { return none }
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return none }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} { return none }
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || ![string match *sync* [$next getName]]} { return none }
  return $next
}

# Group the flops into units that stay together, each at its first flop
proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc scan_units {flops} {
  set followers {}
  foreach flop $flops {
    set next [next_stage $flop]
    if {$next ne "none" && $next in $flops} {
      set following($flop) $next
      lappend followers $next
    }
  }
  set units {}
  foreach flop $flops {
    if {$flop in $followers} continue
    set members [list $flop]
    while {[info exists following([lindex $members end])]} { lappend members $following([lindex $members end]) }
    lappend units [list [$flop getName] {*}[location $flop] $members]
  }
  return $units
}

# Sort by name first, so that equal locations keep one order from run to run
proc by_location {units index} {
  return [lsort -integer -index $index [lsort -index 0 $units]]
}

# Cut core_clk units into vertical strips of equal flop count, one per chain
set core_units [by_location [scan_units $core_flops] 1]
set core_count [llength $core_flops]
set strips {}
for {set chain 0} {$chain < $core_chains} {incr chain} { lappend strips {} }
set placed 0
foreach unit $core_units {
  set chain [expr {min($core_chains - 1, $placed * $core_chains / $core_count)}]
  lset strips $chain [concat [lindex $strips $chain] [list $unit]]
  incr placed [llength [lindex $unit 3]]
}
lappend strips [scan_units $hclk_flops]

# A flop whose reset pin is driven by logic, not by a tie cell
proc has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return [expr {$net ne "NULL"}] }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 0 }
  }
  return 1
}

# Run each strip from south to north
# The northernmost unit that ends on a flop with a reset is moved to the end,
# so that scan_out is known after reset in functional mode.
set chains {}
set synchronizer_stages 0
foreach strip $strips {
  set units [by_location $strip 2]
  for {set index [expr {[llength $units] - 1}]} {$index >= 0} {incr index -1} {
    if {[has_reset [lindex $units $index 3 end]]} break
  }
  if {$index < 0} { error "stitch: no flop with a reset to end a chain on" }
  set units [concat [lreplace $units $index $index] [list [lindex $units $index]]]
  set chain {}
  foreach unit $units {
    set members [lindex $unit 3]
    lappend chain {*}$members
    incr synchronizer_stages [expr {[llength $members] - 1}]
  }
  lappend chains $chain
}
puts "stitch: $synchronizer_stages synchronizer stages kept behind their first stage"

# Connect the shift enable, then each chain from scan_in to scan_out
set enable_net [[find_port scan_enable] getNet]
file mkdir $build_dir/reports
set order [open $build_dir/reports/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set previous [[find_port "scan_in\[$chain\]"] getNet]
  foreach flop [lindex $chains $chain] {
    [$flop findITerm SCE] connect $enable_net
    [$flop findITerm SCD] connect $previous
    set previous [[$flop findITerm Q] getNet]
    puts $order "$chain [$flop getName]"
  }

  # Drive scan_out from the last flop; the RTL's tie-off goes
  set out_term [find_port "scan_out\[$chain\]"]
  set old_net [$out_term getNet]
  foreach iterm [$old_net getITerms] {
    set inst [$iterm getInst]
    $iterm disconnect
    if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
      set input_net [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$input_net ne "NULL" && [llength [$input_net getITerms]] == 1 && [llength [$input_net getBTerms]] == 0} {
        odb::dbInst_destroy [[lindex [$input_net getITerms] 0] getInst]
        odb::dbNet_destroy $input_net
      }
    }
  }
  $out_term connect $previous
  odb::dbNet_destroy $old_net
  puts "stitch: chain $chain has [llength [lindex $chains $chain]] flops"
}
close $order
