# Scan chain ending on a synchronizer stage, for the floorplan check
source flow/setup.tcl
read_db $build_dir/4_place.odb
set block [ord::get_db_block]

# Find a stitched first stage of a synchronizer
set first none
foreach inst [$block getInsts] {
  if {[string match *sync_first* [$inst getName]] && [[$inst findITerm SCD] getNet] ne "NULL"} {
    set first $inst
    break
  }
}
if {$first eq "none"} { error "end_chain_on_sync: no stitched synchronizer stage found" }

# Move scan_out[7] onto its output
set port [find_port "scan_out\[7\]"]
$port disconnect
$port connect [[$first findITerm Q] getNet]
puts "end_chain_on_sync: scan_out\[7\] now driven by [$first getName]"
file mkdir $build_dir/fault
write_db $build_dir/fault/4_place_sync.odb
