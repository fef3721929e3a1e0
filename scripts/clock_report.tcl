# icic clock skew and insertion delay

# Read one corner only, so that every arrival is that corner's
source flow/settings.tcl
set_thread_count $threads
set corner $::env(CORNER)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : [lindex $core_periods 0]}]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_liberty $cell_libs($corner)
foreach lib $macro_libs($corner) { read_liberty $lib }
read_db $build_dir/$stage.odb

# Take extracted parasitics where they exist, else estimate them
set spef $build_dir/views/icic_$corner.spef
if {$stage ne "6_final"} { set spef none }
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  set capacitance [expr {$wire_capacitance * $corner_capacitance_scale($corner)}]
  foreach layer {Metal2 Metal3 Metal4 Metal5} { set_layer_rc -layer $layer -capacitance $capacitance }
  set_wire_rc -signal -resistance $wire_resistance -capacitance $capacitance
  set_wire_rc -clock -resistance $wire_resistance -capacitance $capacitance
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set ::clock_tree_built 1
set ::CORE_PERIOD $period
read_sdc constraints/func.sdc
sta::worst_slack_cmd max
puts "clock_report: $stage, corner $corner, core_clk at $period ns, parasitics $parasitics"

# Arrival of the rising clock edge at a clock pin, midway between early and late
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} { error "no clock arrival at [get_full_name $pin]" }
  return [expr {([$late arrival] + [$early arrival]) / 2.0 * 1e9}]
}

# Summarize a set of clock pins
proc summary {label pins} {
  if {[llength $pins] == 0} { error "no clock pins for $label" }
  set values {}
  foreach pin $pins { lappend values [arrival $pin] }
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [lindex $values 0]
  set high [lindex $values end]
  puts [format "clock_report: %-34s %6d pins  insertion min %6.3f mean %6.3f max %6.3f ns  skew %6.3f ns" \
    $label [llength $values] $low $mean $high [expr {$high - $low}]]
  return $mean
}

# Clock pins of each clock's registers, macros and port registers
proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} { lappend pins $pin }
  }
  return $pins
}

# Split register clock pins by whether a clock gate lies on their clock path
proc gated_pins {pins want_gated} {
  set found {}
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    set gated 0
    foreach step [$path pins] {
      set inst [sta::sta_to_db_inst [$step instance]]
      if {$inst ne "NULL" && [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        set gated 1
        break
      }
    }
    if {$gated == $want_gated} { lappend found $pin }
  }
  return $found
}

# Each search of paths frees the path ends of the one before.
proc port_register_pins {clock} {
  set clock_pins {}
  foreach pin [register_pins $clock] { dict set clock_pins [get_full_name [$pin instance]] $pin }
  set found {}
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set name [get_full_name [[$path_end pin] instance]]
    if {[dict exists $clock_pins $name]} { dict set found $name [dict get $clock_pins $name] }
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set name [get_full_name [[lindex [[$path_end path] pins] 0] instance]]
    if {[dict exists $clock_pins $name]} { dict set found $name [dict get $clock_pins $name] }
  }
  return [dict values $found]
}
set macro_pins [get_pins -of_objects [get_cells -hierarchical *.u_macro] -filter "is_clock == 1"]
set core_mean [summary "core_clk registers" [register_pins core_clk]]
set macro_mean [summary "core_clk macro clock pins" $macro_pins]
puts [format "clock_report: macro branch lead %.3f ns (mean register arrival minus mean macro arrival)" \
  [expr {$core_mean - $macro_mean}]]
set core_pins [register_pins core_clk]
summary "core_clk registers behind clock gates" [gated_pins $core_pins 1]
summary "core_clk registers on free branches" [gated_pins $core_pins 0]
summary "hclk registers" [register_pins hclk]
summary "core_clk port registers" [port_register_pins core_clk]
summary "hclk port registers" [port_register_pins hclk]
