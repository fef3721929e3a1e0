# Layout picture
source flow/setup.tcl
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "runs/place.png"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_place"}]
read_db $build_dir/$stage.odb

# Draw macros, pins, power straps and the cell density
# Single cells are too small to draw at this width, so the placement density
# map stands for them. The Metal1 rails would cover the core.
set options {}
foreach layer {Metal1 Metal4 TopMetal2} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Misc/Instances/Names false}
if {$stage eq "4_place"} {
  lappend options -display_option {{Heat Maps/Placement Density} true}
}
save_image -width 800 {*}$options $picture
puts "place_picture: $picture written"
