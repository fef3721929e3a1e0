# icic antenna diodes and margins
#
# The kit's antenna rule, read strictly, counts a driver's or a diode's
# diffusion only from the layer on which it joins the gate's metal. A macro
# input is joined to its driver only where the route rises to it, and the
# GDS adds the metal and gates inside the macro, which check_antennas does
# not count: the macro's own wire takes up to 41% of the limit. Every macro
# input, and every gate input that a macro output drives, therefore gets a
# diode of its own beside it. The diode stage places them before global
# routing, and each later repair that rebuilds nets places them again where
# a pin lost its diode.

# A diode serves a pin when it lies on the pin's net within this distance
# of the pin (um). The halo keeps it at least 10 um from a macro's edge, and
# beside the delay-line macros, whose 218 inputs face the dense center band,
# the nearest free sites of some pins lie 50 um away.
set macro_diode_reach 60.0

# The pins that need a diode of their own, as a dict from "instance/pin" to
# the iterm: every signal or clock input of a macro, and every standard-cell
# input on a net that a macro output drives
proc macro_diode_pins {} {
  global antenna_diode
  set pins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      if {[$iterm isInputSignal]} {
        dict set pins "[$inst getName]/[[$iterm getMTerm] getName]" $iterm
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isOutputSignal] || ![$load isInputSignal]} continue
          set load_inst [$load getInst]
          if {[[$load_inst getMaster] getName] eq $antenna_diode} continue
          dict set pins "[$load_inst getName]/[[$load getMTerm] getName]" $load
        }
      }
    }
  }
  return $pins
}

# The location of a pin in database units: its shapes' centre, or the
# centre of its instance
proc macro_diode_pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# The pins that have no diode of their own within reach, as a list of
# {name iterm}. The diodes of a net are matched to its pins one to one, as
# many pins as can be served.
proc macro_diode_misses {} {
  global antenna_diode macro_diode_reach
  set block [ord::get_db_block]
  set reach [expr {$macro_diode_reach * [$block getDbUnitsPerMicron]}]
  set by_net [dict create]
  dict for {name iterm} [macro_diode_pins] {
    dict lappend by_net [[$iterm getNet] getName] [list $name $iterm]
  }
  set misses {}
  dict for {net_name entries} $by_net {
    set net [[lindex $entries 0 1] getNet]
    set diodes {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] ne $antenna_diode || ![$inst isPlaced]} continue
      set box [$inst getBBox]
      lappend diodes [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    # Each pin's diodes within reach, nearest first
    set reachable {}
    foreach entry $entries {
      lassign [macro_diode_pin_xy [lindex $entry 1]] x y
      set near {}
      set diode_index 0
      foreach diode $diodes {
        set distance [expr {hypot($x - [lindex $diode 0], $y - [lindex $diode 1])}]
        if {$distance <= $reach} { lappend near [list $distance $diode_index] }
        incr diode_index
      }
      lappend reachable [lmap pair [lsort -real -index 0 $near] { lindex $pair 1 }]
    }
    # The largest matching of pins to diodes, by augmenting paths
    set ::macro_diode_owner [dict create]
    set served [dict create]
    for {set index 0} {$index < [llength $reachable]} {incr index} {
      set ::macro_diode_seen [dict create]
      if {[macro_diode_augment $index $reachable]} { dict set served $index 1 }
    }
    set index 0
    foreach entry $entries {
      if {![dict exists $served $index]} { lappend misses $entry }
      incr index
    }
  }
  return $misses
}

# One step of the matching: give a pin a diode within reach, taking it
# from another pin when that pin can move to another diode
proc macro_diode_augment {pin reachable} {
  foreach diode [lindex $reachable $pin] {
    if {[dict exists $::macro_diode_seen $diode]} continue
    dict set ::macro_diode_seen $diode 1
    if {![dict exists $::macro_diode_owner $diode] ||
        [macro_diode_augment [dict get $::macro_diode_owner $diode] $reachable]} {
      dict set ::macro_diode_owner $diode $pin
      return 1
    }
  }
  return 0
}

# Free sites of every row, as one string per row height with a character
# per site across the core: 0 where a site is free, 1 where a row is cut or
# a cell or a placement blockage covers it
proc macro_diode_site_map {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set origin [$core xMin]
  set pitch 0
  set rows [dict create]
  foreach row [$block getRows] {
    set pitch [[$row getSite] getWidth]
    set box [$row getBBox]
    set y [$box yMin]
    if {![dict exists $rows $y]} {
      dict set rows $y [list [string repeat 1 [expr {([$core xMax] - $origin) / $pitch + 1}]] [$row getOrient]]
    }
    lassign [dict get $rows $y] sites orient
    set first [expr {([$box xMin] - $origin) / $pitch}]
    set last [expr {([$box xMax] - $origin) / $pitch - 1}]
    dict set rows $y [list [string replace $sites $first $last [string repeat 0 [expr {$last - $first + 1}]]] $orient]
  }
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    lappend taken [$inst getBBox]
  }
  foreach blockage [$block getBlockages] { lappend taken [$blockage getBBox] }
  foreach box $taken {
    dict for {y entry} $rows {
      if {$y < [$box yMin] || $y >= [$box yMax]} continue
      lassign $entry sites orient
      set first [expr {max(0, ([$box xMin] - $origin) / $pitch)}]
      set last [expr {min([string length $sites] - 1, ([$box xMax] - $origin + $pitch - 1) / $pitch - 1)}]
      if {$last < $first} continue
      dict set rows $y [list [string replace $sites $first $last [string repeat 1 [expr {$last - $first + 1}]]] $orient]
    }
  }
  return [list $origin $pitch $rows]
}

# Put a diode beside each pin that has none, on the pin's net
# A macro pin's diode goes on the free site nearest to the pin outside the
# halo, and a gate's diode on the free site nearest to the gate, so that no
# other cell moves. The diode is locked there, so that every later
# legalization moves the other cells instead. The caller ties the supplies.
proc place_macro_diodes {} {
  global antenna_diode
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $antenna_diode]
  set width [$master getWidth]
  set misses [macro_diode_misses]
  lassign [macro_diode_site_map] origin pitch rows
  set need [string repeat 0 [expr {($width + $pitch - 1) / $pitch}]]
  set row_ys [lsort -integer [dict keys $rows]]
  set index 0
  set far 0
  foreach entry $misses {
    lassign $entry name iterm
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lassign [macro_diode_pin_xy $iterm] x y
    } else {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    # The nearest free run of sites, row by row outward from the pin
    set best {}
    foreach row_y [lsort -integer -index 1 [lmap row_y $row_ys { list $row_y [expr {abs($row_y - $y)}] }]] {
      set row_y [lindex $row_y 0]
      set row_distance [expr {abs($row_y + [$master getHeight] / 2 - $y)}]
      if {[llength $best] && $row_distance >= [lindex $best 0]} break
      set sites [lindex [dict get $rows $row_y] 0]
      set wanted [expr {max(0, ($x - $width / 2 - $origin) / $pitch)}]
      foreach site [list [string first $need $sites $wanted] [string last $need $sites $wanted]] {
        if {$site < 0} continue
        set center [expr {$origin + $site * $pitch + $width / 2}]
        set distance [expr {hypot($center - $x, $row_distance)}]
        if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $row_y $site] }
      }
    }
    if {![llength $best]} { error "diodes: no free site for the diode of $name" }
    lassign $best distance row_y site
    lassign [dict get $rows $row_y] sites orient
    dict set rows $row_y [list [string replace $sites $site [expr {$site + [string length $need] - 1}] [string map {0 1} $need]] $orient]
    if {$distance > $::macro_diode_reach * [$block getDbUnitsPerMicron]} { incr far }

    while {[$block findInst macro_diode_$index] ne "NULL"} { incr index }
    set diode [odb::dbInst_create $block $master macro_diode_$index]
    [$diode findITerm A] connect [$iterm getNet]
    $diode setOrient $orient
    $diode setLocation [expr {$origin + $site * $pitch}] $row_y
    $diode setPlacementStatus LOCKED
  }
  puts "diodes: [llength $misses] diodes added beside macro pins and the gates that macros drive, $far of them beyond reach"
  return [llength $misses]
}

# Report the pins without a diode of their own; returns their number
proc report_macro_diodes {{prefix diodes}} {
  set pins [dict size [macro_diode_pins]]
  set misses [macro_diode_misses]
  foreach entry $misses { puts "$prefix: no diode within reach of [lindex $entry 0]" }
  puts "$prefix: [expr {$pins - [llength $misses]}] of $pins macro inputs and gates driven by macros have a diode of their own within $::macro_diode_reach um"
  return [llength $misses]
}

# Gate area that the routing stages give check_antennas and repair_antennas,
# as a fraction of the kit's ANTENNAGATEAREA
# The ratio margin of repair_antennas applies to the partial ratios only,
# and every metal rule of the kit is cumulative, so the margins are held by
# scaling each pin's gate area instead. A macro input is held to 59% of the
# limit, which leaves the 41% of its inner metal. A cell input is held to
# 90%, because the strict reading of the GDS measured a cell input's net
# 0.5% above check_antennas (200.1 against 199.1).
set antenna_macro_scale 0.59
set antenna_cell_scale 0.9

# Set the gate area of every cell and macro input to the kit's figure times
# a scale, from the kit's LEF files
# The stages that route or repair hold the margins while they run and put
# the kit's figures back before they write the database, so that every
# later reading of it sees the kit's abstracts.
proc set_gate_area_scale {macro_scale cell_scale} {
  global cell_lef macro_lefs
  set db [ord::get_db]
  set tech [$db getTech]
  set pins 0
  foreach lef [list $cell_lef {*}$macro_lefs] {
    set scale [expr {$lef eq $cell_lef ? $cell_scale : $macro_scale}]

    # Read each pin's antenna model
    set entries [dict create]
    set file [open $lef]
    while {[gets $file line] >= 0} {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        MACRO { set master [lindex $words 1] }
        PIN { set pin [lindex $words 1] }
        ANTENNAMODEL {
          if {[lindex $words 1] ne "OXIDE1"} { error "antennas: $master $pin has antenna model [lindex $words 1]" }
        }
        ANTENNAGATEAREA - ANTENNAMAXAREACAR - ANTENNAMAXSIDEAREACAR - ANTENNAMAXCUTCAR {
          dict lappend entries [list $master $pin] [list [lindex $words 0] [lindex $words 1] [lindex $words 3]]
        }
      }
    }
    close $file

    # Write the model again with the scaled gate area
    dict for {key values} $entries {
      lassign $key master_name pin_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} continue
      set model [[$master findMTerm $pin_name] createDefaultAntennaModel]
      foreach value $values {
        lassign $value kind area layer_name
        set layer [$tech findLayer $layer_name]
        switch -- $kind {
          ANTENNAGATEAREA { $model addGateAreaEntry [expr {$area * $scale}] $layer }
          ANTENNAMAXAREACAR { $model addMaxAreaCAREntry $area $layer }
          ANTENNAMAXSIDEAREACAR { $model addMaxSideAreaCAREntry $area $layer }
          ANTENNAMAXCUTCAR { $model addMaxCutCAREntry $area $layer }
        }
      }
      incr pins
    }
  }
  puts [format "antennas: gate area of %d pins at %.2f of the kit's on macros and %.2f on cells" $pins $macro_scale $cell_scale]
}

# Hold the margins while a stage routes
proc hold_antenna_margins {} {
  set_gate_area_scale $::antenna_macro_scale $::antenna_cell_scale
}

# Put the kit's gate areas back and count the nets over the kit's limit
proc release_antenna_margins {} {
  puts "antennas: [check_antennas] nets over the held margins"
  set_gate_area_scale 1.0 1.0
  puts "antennas: [check_antennas] nets over the kit's limit"
}
