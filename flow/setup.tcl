# OpenROAD session setup
source flow/settings.tcl
set_thread_count $threads

# Technology, cells and macros
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }

# Slow, typical and fast corners
# The typical corner is loaded for its own limits: the macros allow less slew
# there than at the slow corner.
define_corners slow typ fast
foreach corner {slow typ fast} {
  read_liberty -corner $corner $cell_libs($corner)
  foreach lib $macro_libs($corner) { read_liberty -corner $corner $lib }
}

# Read the design at a stage, or the netlist
proc load_stage {name} {
  global build_dir design_top
  if {$name eq "synth"} {
    read_verilog $build_dir/synth.v
    link_design $design_top
  } else {
    read_db $build_dir/$name.odb
  }
}

# Estimate wires from the capacitance measured on the routed block
# The technology LEF gives about 0.09 fF/um on Metal2 to Metal5, half of what
# the extraction finds once neighbors are routed, so every estimate was
# optimistic. The corners scale the capacitance as the extraction does.
proc set_layer_parasitics {} {
  global wire_capacitance wire_resistance corner_capacitance_scale
  foreach corner {slow typ fast} {
    set capacitance [expr {$wire_capacitance * $corner_capacitance_scale($corner)}]
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
      set_layer_rc -corner $corner -layer $layer -capacitance $capacitance
    }
    set_wire_rc -corner $corner -signal -resistance $wire_resistance -capacitance $capacitance
    set_wire_rc -corner $corner -clock -resistance $wire_resistance -capacitance $capacitance
  }
}

# Read the functional constraints at a period. Any STA warning while reading
# them stops the flow, so a name that matches nothing is caught here.
proc read_constraints {period {sdc constraints/func.sdc}} {
  set ::CORE_PERIOD $period
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} { error "reading $sdc failed: $message" }
  set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR) STA-\d+.*$} $log]
  if {[llength $warnings]} {
    error "reading $sdc gave [llength $warnings] STA warnings:\n[join $warnings \n]"
  }
}

# The macro whose hierarchical name holds the given instance name
# A numbered name such as u_delay_ram_1 also matches the instance u_delay_ram
# under the generate block index [1], which is how a loop of wrappers comes
# out of synthesis (odb keeps the brackets escaped).
proc find_macro {name} {
  set patterns [list "(^|\[./\])${name}(\[./\]|\$)"]
  if {[regexp {^(.+)_([0-9]+)$} $name -> base index]} {
    lappend patterns "\\\\?\\\[${index}\\\\?\\\]\\.${base}(\[./\]|\$)"
  }
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pattern $patterns {
      if {[regexp $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  if {[llength $found] != 1} { error "expected one macro named $name, found [llength $found]" }
  return [lindex $found 0]
}

# Snap a length in microns down to a pitch
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# A block port by its name; bus bits are stored with escaped brackets
proc find_port {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} { set term [$block findBTerm [string map {[ \\[ ] \\]} $name]] }
  if {$term eq "NULL"} { error "no port $name" }
  return $term
}

# Free the mode straps for repair
# The mode constraints hold test_mode, scan_enable and mbist_mode by case
# analysis, which stops the self-test controller's gated clocks in the
# functional mode and leaves its paths and the scan paths untimed, and the
# repair leaves constant nets alone. Every repair therefore runs with the
# straps free, which times the paths of all three modes at once.
proc free_mode_straps {} {
  unset_case_analysis [get_ports {test_mode scan_enable mbist_mode}]
}
