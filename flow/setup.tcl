# OpenROAD session setup
source flow/settings.tcl
set_thread_count $threads

# Technology, cells and macros
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }

# Slow and fast corners
define_corners slow fast
foreach corner {slow fast} {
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

# Estimate wires from the technology LEF's own resistance and capacitance
proc set_layer_parasitics {} {
  set_wire_rc -signal -layer Metal3
  set_wire_rc -clock -layer Metal4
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
