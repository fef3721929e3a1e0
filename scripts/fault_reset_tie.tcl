# Reset of one flop tied inactive, for the reset X simulation
set database [expr {[info exists env(FAULT_DB)] ? $env(FAULT_DB) : "build/flow/6_final.odb"}]
set netlist [expr {[info exists env(FAULT_NETLIST)] ? $env(FAULT_NETLIST) : "build/scan_sim/fault/reset_tie.v"}]
read_db $database
set block [ord::get_db_block]

# Follow mbist_done back through buffers to its flop
set net [[$block findBTerm mbist_done] getNet]
while 1 {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "NULL"} { error "fault_reset_tie: no cell drives [$net getName]" }
  set flop [$driver getInst]
  if {[$flop findITerm RESET_B] ne "NULL"} break
  set net [[$flop findITerm A] getNet]
}

# Drive its reset pin from a new tie-high cell
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] fault_reset_tie]
set tie_net [odb::dbNet_create $block fault_reset_tie_net]
[$tie findITerm L_HI] connect $tie_net
[$flop findITerm RESET_B] disconnect
[$flop findITerm RESET_B] connect $tie_net
puts "fault_reset_tie: reset of [$flop getName] ([[$flop getMaster] getName]) tied high"

file mkdir [file dirname $netlist]
write_verilog $netlist
