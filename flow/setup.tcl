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
# The mode constraints hold test_mode and scan_enable by case analysis, which
# leaves the scan paths untimed in the functional modes, and the repair
# leaves constant nets alone. Every repair therefore runs with the straps
# free, which times the paths of all three modes at once.
proc free_mode_straps {} {
  unset_case_analysis [get_ports {test_mode scan_enable}]
}

# Legalize around the clock buffers
# The tree builder puts each buffer and clock gate where its sinks want it,
# and a plain legalization then moved some of them up to 230 um, out of full
# regions or out of the macro rows, which gave long leaf wires and slow clock
# edges. Each one is snapped to the nearest free site, in its own row or the
# nearest row that has room, and locked there, so that this and every later
# legalization moves the other cells instead.
proc legalize_around_clock_buffers {patterns {masters {}}} {
  set block [ord::get_db_block]
  set segments [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  set row_ys [lsort -integer [dict keys $segments]]
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} continue
    set match [expr {[[$inst getMaster] getName] in $masters}]
    foreach pattern $patterns { if {[string match $pattern [$inst getName]]} { set match 1 } }
    if {!$match} continue
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]

    # Rows by distance, then the nearest free site of a segment of each
    set by_distance [lsort -integer -index 0 [lmap row_y $row_ys { list [expr {abs($row_y - $y)}] $row_y }]]
    set placed 0
    foreach entry [lrange $by_distance 0 59] {
      set row_y [lindex $entry 1]
      foreach segment [dict get $segments $row_y] {
        lassign $segment x0 x1 orient pitch
        if {$x < $x0 - 100 * $pitch || $x > $x1 + 100 * $pitch} continue
        set clamped [expr {min(max($x, $x0), $x1 - $width)}]
        set start [expr {$x0 + round(double($clamped - $x0) / $pitch) * $pitch}]
        for {set step 0} {$step < 200 && !$placed} {incr step} {
          set offset [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $pitch}]
          set left [expr {$start + $offset}]
          set right [expr {$left + $width}]
          if {$left < $x0 || $right > $x1} continue
          set free 1
          if {[dict exists $taken $row_y]} {
            foreach span [dict get $taken $row_y] {
              if {$left < [lindex $span 1] && $right > [lindex $span 0]} { set free 0; break }
            }
          }
          if {!$free} continue
          $inst setOrient $orient
          $inst setLocation $left $row_y
          $inst setPlacementStatus LOCKED
          dict lappend taken $row_y [list $left $right]
          lappend locked $inst
          set placed 1
        }
        if {$placed} break
      }
      if {$placed} break
    }
  }
  detailed_placement
  puts "cts: [llength $locked] clock buffers and gates locked at their tree positions"
  return [llength $locked]
}

# Time every corner on the extracted wires
# The extraction runs in a session of its own (flow/extract.tcl), because the
# router could not read the wires back once the extractor had worked on them
# (DRT-1010). Each corner reads its own copy, scaled as sign-off scales it.
proc read_extracted_parasitics {spef} {
  foreach corner {slow typ fast} { read_spef -corner $corner [file rootname $spef]_$corner.spef }
}

# Hold nets that exceed the fanout limit only by their antenna diodes
# Sign-off counts a diode as load capacitance and not as fanout, but the
# repair counts it as fanout. It split such nets with single-strength
# buffers sized without wires, because new nets have no extracted
# parasitics, and the routed result had 4 ns slews and 400 fF loads.
proc hold_diode_fanout_nets {} {
  global fanout_limit antenna_diode
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set loads 0
    set diodes 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      if {[[[$iterm getInst] getMaster] getName] eq $antenna_diode} { incr diodes }
    }
    if {$loads > $fanout_limit && $loads - $diodes <= $fanout_limit} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  puts "repair: [llength $held] nets over the fanout limit only by antenna diodes held from the repair"
  return $held
}

proc release_nets {nets} {
  foreach net $nets { $net setDoNotTouch 0 }
}

# Every instance with its master, location and placement status
proc instance_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
  }
  return $snapshot
}

# Legalize after a repair on a routed database
# Cells that the repair left as they were are locked, so that only new and
# resized cells move and the other routes stay valid.
proc legalize_new_cells {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst isFixed]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement
}

# Nets whose pins changed since a snapshot
# A net is touched when one of its instances is new, resized or moved, when
# the repair created or split it, or when it is named in ::rewired_nets
# (clock pins moved to another net).
proc touched_nets {before} {
  set nets [dict create]
  if {[info exists ::rewired_nets]} {
    foreach name $::rewired_nets {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL"} { dict set nets $name $net }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq [lrange $now 0 2]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
  }
  return [dict values $nets]
}

# Route the touched nets again, inside an incremental global routing that
# was started before the repair
proc route_touched_nets {before {guides ""}} {
  global build_dir route_iterations antenna_route_rounds antenna_diode antenna_margin
  if {$guides eq ""} { set guides $build_dir/route_repair.guide }
  set nets [touched_nets $before]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "route: [llength $nets] touched nets routed again"
  global_route -end_incremental -guide_file $guides -congestion_report_file $build_dir/reports/congestion_repair.rpt
  detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter $route_iterations -save_guide_updates -verbose 1
  set rounds 0
  while {[check_antennas] > 0 && $rounds < $antenna_route_rounds} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter $route_iterations -save_guide_updates -verbose 1
    incr rounds
  }
  return [llength $nets]
}

# Pins that break a slew or capacitance limit at any corner, by name
proc electrical_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set report [utl::teeStringEnd]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      if {$name ni $pins} { lappend pins $name }
    }
  }
  return $pins
}

# Size up the drivers of the pins that still break a slew or capacitance limit
# On the extraction, the repair finds no parasitics for the wires that it
# would add (EST-0027) and leaves single-strength registers and buffers on
# long routed nets: u_pilot_store.macro_address[25]_reg drove 456 fF, with
# 2.9 ns of slew at its far load, against 300 fF and 2.5 ns. Each driver
# of such a pin takes the next stronger cell of its own family, and the
# limits are checked again on the extraction, up to three steps. Clock
# cells, cells held from use and, when told, sequential cells stay as they are.
proc upsize_electrical_drivers {{keep_sequential 0}} {
  global dont_use_cells
  set block [ord::get_db_block]
  set sized {}
  for {set step 0} {$step < 3} {incr step} {
    set drivers [dict create]
    foreach name [electrical_violators] {
      # The database escapes the brackets of instance names, not of pin names
      set slash [string last / $name]
      if {$slash < 0} continue
      set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if {$iterm eq "NULL"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {![$iterm isOutputSignal]} {
        set iterm NULL
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set iterm $other } }
        if {$iterm eq "NULL"} continue
      }
      dict set drivers [[$iterm getInst] getName] [$iterm getInst]
    }
    set changed 0
    dict for {inst_name inst} $drivers {
      set master [$inst getMaster]
      if {[$master isBlock] || ($keep_sequential && [$master isSequential])} continue
      if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> family strength]} continue
      set next ""
      foreach cell [get_lib_cells -quiet */${family}_*] {
        set cell_name [get_name $cell]
        if {![regexp {_([0-9]+)$} $cell_name -> candidate] || $cell_name ne "${family}_$candidate"} continue
        if {$candidate <= $strength || $cell_name in $dont_use_cells} continue
        if {$next eq "" || $candidate < [lindex $next 1]} { set next [list $cell_name $candidate] }
      }
      if {$next eq ""} continue
      replace_cell [get_cells $inst_name] [lindex [get_lib_cells */[lindex $next 0]] 0]
      lappend sized [list $inst_name [$master getName] [lindex $next 0]]
      incr changed
    }
    if {!$changed} break
  }
  foreach entry $sized { puts "repair: sized up [lindex $entry 0] from [lindex $entry 1] to [lindex $entry 2]" }
  puts "repair: [llength $sized] drivers of slew or capacitance violators sized up, [llength [electrical_violators]] violators left"
  return $sized
}
