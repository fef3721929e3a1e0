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
if {[info exists ::env(CLOCK_SPEF)]} { set spef [file rootname $::env(CLOCK_SPEF)]_$corner.spef }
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
  set deviation [expr {max($high - $mean, $mean - $low)}]
  puts [format "clock_report: %-34s %6d pins  insertion min %6.3f mean %6.3f max %6.3f ns  skew %6.3f ns  from mean %6.3f ns" \
    $label [llength $values] $low $mean $high [expr {$high - $low}] $deviation]
  return [list $mean [expr {$high - $low}] $deviation]
}

# Hold a figure to the clock budget of the specification
set failures 0
proc budget {label value low high} {
  global failures corner
  set ok [expr {$value >= $low && $value <= $high}]
  if {!$ok} { incr failures }
  puts [format "clock_report: %s %-48s %6.3f ns, budget %.3f to %.3f ns at %s" [expr {$ok ? "PASS" : "FAIL"}] $label $value $low $high $corner]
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

# Registers that an input reaches or that reach an output
# The test straps and scan ports are left out, since the functional mode
# holds them constant or leaves them unread.
proc port_register_pins {clock} {
  set clock_pins {}
  foreach pin [register_pins $clock] { dict set clock_pins [get_full_name [$pin instance]] $pin }
  set found {}
  set test_ports [get_ports {test_mode scan_enable scan_in* scan_out*}]
  set inputs {}
  foreach port [all_inputs -no_clocks] { if {$port ni $test_ports} { lappend inputs $port } }
  set outputs {}
  foreach port [all_outputs] { if {$port ni $test_ports} { lappend outputs $port } }
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set name [get_full_name [[$path_end pin] instance]]
    if {[dict exists $clock_pins $name]} { dict set found $name [dict get $clock_pins $name] }
  }
  foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 20 -unique_paths_to_endpoint] {
    set name [get_full_name [[lindex [[$path_end path] pins] 0] instance]]
    if {[dict exists $clock_pins $name]} { dict set found $name [dict get $clock_pins $name] }
  }
  return [dict values $found]
}
set macro_pins [get_pins -of_objects [get_cells -hierarchical *.u_macro] -filter "is_clock == 1"]
set core_pins [register_pins core_clk]
lassign [summary "core_clk registers" $core_pins] core_mean core_skew
lassign [summary "core_clk macro clock pins" $macro_pins] macro_mean macro_skew
set lead [expr {$core_mean - $macro_mean}]
puts [format "clock_report: macro branch lead %.3f ns (mean register arrival minus mean macro arrival)" $lead]
lassign [summary "core_clk registers behind clock gates" [gated_pins $core_pins 1]] gated_mean gated_skew
lassign [summary "core_clk registers on free branches" [gated_pins $core_pins 0]] free_mean free_skew
lassign [summary "hclk registers" [register_pins hclk]] hclk_mean hclk_skew
lassign [summary "core_clk port registers" [port_register_pins core_clk]] core_port_mean core_port_spread core_port_skew
lassign [summary "hclk port registers" [port_register_pins hclk]] hclk_port_mean hclk_port_spread hclk_port_skew

# Clock budget by corner: insertion, skew, branch balance, port registers, macro lead
# Register skew is 5% of the budget period at slow, 0.41 ns at the 122 MHz
# period, and scales with the cell delays to typical and fast. The tree is
# frozen from the base on, so each revision's budget is set at its own
# fastest period.
set budget_period [expr {[info exists ::env(CLOCK_BUDGET_PERIOD)] ? $::env(CLOCK_BUDGET_PERIOD) : 8.196}]
set skew_slow [expr {round(50.0 * $budget_period) / 1000.0}]
set skew_typ [expr {round(1000.0 * $skew_slow * 0.30 / 0.41) / 1000.0}]
set skew_fast [expr {round(1000.0 * $skew_slow * 0.25 / 0.41) / 1000.0}]
puts [format "clock_report: budget at %.3f ns, register skew %.3f, %.3f and %.3f ns at slow, typical and fast" \
  $budget_period $skew_slow $skew_typ $skew_fast]
array set limits [list \
  slow [list insertion 3.5 skew $skew_slow balance 0.10 port 0.25 lead_low 0.40 lead_high 0.60 hclk_insertion 1.0 hclk_skew 0.15] \
  typ  [list insertion 2.5 skew $skew_typ balance 0.08 port 0.20 lead_low 0.28 lead_high 0.45 hclk_insertion 0.7 hclk_skew 0.10] \
  fast [list insertion 2.0 skew $skew_fast balance 0.06 port 0.17 lead_low 0.20 lead_high 0.35 hclk_insertion 0.5 hclk_skew 0.08] \
]
array set limit $limits($corner)
budget "core_clk mean register insertion" $core_mean 0 $limit(insertion)
budget "core_clk register skew" $core_skew 0 $limit(skew)
budget "core_clk gated minus free branch mean arrival" [expr {$gated_mean - $free_mean}] -$limit(balance) $limit(balance)
budget "core_clk port register skew from the mean" $core_port_skew 0 $limit(port)
budget "core_clk macro branch lead" $lead $limit(lead_low) $limit(lead_high)
budget "hclk mean register insertion" $hclk_mean 0 $limit(hclk_insertion)
budget "hclk register skew" $hclk_skew 0 $limit(hclk_skew)
budget "hclk port register skew from the mean" $hclk_port_skew 0 $limit(port)

# Clock-pin slew of every register and macro, held at the typical corner
set slew_worst 0.0
set slew_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $slew_worst} {
    set slew_worst $slew
    set slew_pin [get_full_name $pin]
  }
}
puts [format "clock_report: clock-pin slew at most %.1f ps (%s)" [expr {1000.0 * $slew_worst}] $slew_pin]
if {$corner eq "typ"} { budget "clock-pin slew of registers and macros" $slew_worst 0 0.150 }
if {$failures} {
  puts "clock_report: FAIL $failures figures outside the clock budget at $corner"
  exit 1
}
puts "clock_report: PASS every figure inside the clock budget at $corner"
