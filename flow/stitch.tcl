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

# Order core_clk flops in vertical strips, one per chain, snaking in each
proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set by_x [lsort -integer -index 1 [lmap inst $core_flops {list $inst {*}[location $inst]}]]
set chains {}
set count [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  set strip [lsort -integer -index 2 [lrange $by_x $first $last]]
  lappend chains [lmap entry $strip {lindex $entry 0}]
}
lappend chains [lmap entry [lsort -integer -index 2 [lmap inst $hclk_flops {list $inst {*}[location $inst]}]] {lindex $entry 0}]

# Connect the shift enable, then each chain from scan_in to scan_out
set enable_net [[find_port scan_enable] getNet]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set previous [[find_port "scan_in\[$chain\]"] getNet]
  foreach flop [lindex $chains $chain] {
    [$flop findITerm SCE] connect $enable_net
    [$flop findITerm SCD] connect $previous
    set previous [[$flop findITerm Q] getNet]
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
