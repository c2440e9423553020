set database [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$::env(BUILD)/place/nilgiri_itic.odb"}]
if {![file readable $database]} {
  puts "FAIL database: $database is missing"
  exit 1
}
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Each item returns a line of detail or raises an error, which counts as a failure.
proc item {name body} {
  global failures
  if {[catch {uplevel 1 $body} detail]} {
    puts "FAIL $name: $detail"
    incr failures
  } else {
    puts "PASS $name: $detail"
  }
}

proc require {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    error $message
  }
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set center_x [expr {($core_left + $core_right) / 2}]
set center_y [expr {($core_bottom + $core_top) / 2}]

proc find_macro {unit master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $unit.* [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master in $unit, found [llength $found]"
  }
  return [lindex $found 0]
}

proc bounds {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# The fakeram pins lie on the west edge of the master, so R0 and MX face them west, MY and R180 east.
proc pin_side {inst} {
  return [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
}

set units {
  u_sram_a0 fakeram_256x128 east
  u_sram_a1 fakeram_256x128 west
  u_sram_b0 fakeram_256x128 west
  u_sram_b1 fakeram_256x128 east
  u_dec_a0 fakeram7_256x34 west
  u_dec_a1 fakeram7_256x34 west
  u_dec_b0 fakeram7_256x34 east
  u_dec_b1 fakeram7_256x34 east
  u_taps fakeram7_64x256 east
}

# utilization
# The figure is taken from the database that enters placement, with each flop counted at its scan twin's area, so
# that repair and the placer's own resizing leave it alone. The placed netlist cells are shown beside it.
item utilization {
  set stage_path [expr {[info exists ::env(FLOORPLAN_STAGE_DB)] ? $::env(FLOORPLAN_STAGE_DB) : "$::env(BUILD)/floorplan/nilgiri_itic.odb"}]
  require {[file readable $stage_path]} "$stage_path is missing"
  set stage [odb::dbDatabase_create]
  odb::read_db $stage $stage_path
  set stage_block [[$stage getChip] getBlock]
  set stage_core [$stage_block getCoreArea]
  require {[$stage_core dx] == [$core dx] && [$stage_core dy] == [$core dy]} "the floorplan and placed cores differ"
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$stage_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} {
      set master [$stage findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set placed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" && [$inst getSourceType] eq "NETLIST"} {
      set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set percent [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
  set placed_percent [expr {100 * ($placed_area + $macro_area) / ($core_width * $core_height)}]
  require {abs($percent - 54) <= 1} [format "%.2f%% is outside 54 +/- 1%%" $percent]
  format "%.2f%% (cells %.1f um2, macros %.1f um2), %.2f%% with the placed netlist cells" \
    $percent $cell_area $macro_area $placed_percent
}

# outline
item outline {
  set ratio [expr {$core_width / $core_height}]
  require {abs($ratio - 1.5) <= 0.015} [format "core %.3f x %.3f um is %.3f:1, not 3:2 with the north edge long" $core_width $core_height $ratio]
  set margins [list [expr {$core_left - [um [$die xMin]]}] [expr {$core_bottom - [um [$die yMin]]}] \
    [expr {[um [$die xMax]] - $core_right}] [expr {[um [$die yMax]] - $core_top}]]
  require {[tcl::mathfunc::min {*}$margins] > 0} "the core touches the die edge"
  format "core %.3f x %.3f um (%.4f:1), die margins %.2f to %.2f um" $core_width $core_height $ratio \
    [tcl::mathfunc::min {*}$margins] [tcl::mathfunc::max {*}$margins]
}

# halos and keep-outs
item halos {
  set soft {}
  set reaches {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend soft [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  foreach {unit master side} $units {
    set inst [find_macro $unit $master]
    set halo [$inst getHalo]
    require {$halo ne "NULL"} "$unit has no halo"
    foreach size [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {
      require {$size > 0} "$unit has a halo side of zero"
    }
    set pin_halo [um [tcl::mathfunc::max [$halo xMin] [$halo xMax]]]
    lassign [bounds $inst] x0 y0 x1 y1
    set reach 0
    foreach box $soft {
      lassign $box bx0 by0 bx1 by1
      if {$by0 <= $y0 + 0.001 && $by1 >= $y1 - 0.001} {
        if {[pin_side $inst] eq "west" && abs($bx1 - ($x0 - $pin_halo)) < 0.001} {
          set reach [expr {$x0 - $bx0}]
        } elseif {[pin_side $inst] eq "east" && abs($bx0 - ($x1 + $pin_halo)) < 0.001} {
          set reach [expr {$bx1 - $x1}]
        }
      }
    }
    require {$reach > $pin_halo} "$unit has no wider keep-out along its pins"
    lappend reaches $reach
  }
  format "halos on every macro, keep-outs along the pins reach %.2f um" [tcl::mathfunc::min {*}$reaches]
}

# core edges
item edges {
  set closest {}
  foreach {unit master side} $units {
    lassign [bounds [find_macro $unit $master]] x0 y0 x1 y1
    foreach distance [list [expr {$x0 - $core_left}] [expr {$y0 - $core_bottom}] [expr {$core_right - $x1}] [expr {$core_top - $y1}]] {
      require {abs($distance) < 0.001 || $distance >= 14} [format "%s stands %.3f um from a core edge" $unit $distance]
      if {$distance > 0.001 && ($closest eq "" || $distance < $closest)} {
        set closest $distance
      }
    }
  }
  format "every macro flush or at least 14 um away (nearest %.2f um)" $closest
}

# orientation and position
item macros {
  set details {}
  foreach {unit master side} $units {
    set inst [find_macro $unit $master]
    require {[$inst getOrient] in {R0 MX MY R180}} "$unit is placed [$inst getOrient]"
    require {[pin_side $inst] eq $side} "$unit pins face [pin_side $inst], not $side"
  }
  lassign [bounds [find_macro u_sram_a0 fakeram_256x128]] a0x0 a0y0 a0x1 a0y1
  lassign [bounds [find_macro u_sram_a1 fakeram_256x128]] a1x0 a1y0 a1x1 a1y1
  lassign [bounds [find_macro u_sram_b0 fakeram_256x128]] b0x0 b0y0 b0x1 b0y1
  lassign [bounds [find_macro u_sram_b1 fakeram_256x128]] b1x0 b1y0 b1x1 b1y1
  foreach edge [list $a0y1 $a1y1 $b0y1 $b1y1] {
    require {abs($edge - $core_top) < 0.001} "a sample macro is not flush with the north edge"
  }
  require {abs($a0x0 - $core_left) < 0.001} "u_sram_a0 is not flush with the west edge"
  require {abs($b0x1 - $core_right) < 0.001} "u_sram_b0 is not flush with the east edge"
  set channel_a [expr {$a1x0 - $a0x1}]
  set channel_b [expr {$b0x0 - $b1x1}]
  foreach channel [list $channel_a $channel_b] {
    require {$channel >= 15 && $channel <= 25} [format "a sample channel is %.2f um, not about 20" $channel]
  }
  set stack {}
  foreach {unit side} {u_dec_a0 west u_dec_a1 west u_dec_b0 east u_dec_b1 east} {
    lassign [bounds [find_macro $unit fakeram7_256x34]] x0 y0 x1 y1
    if {$side eq "west"} {
      require {abs($x1 - $center_x) <= 0.5} "$unit does not stand against the west side of the center line"
    } else {
      require {abs($x0 - $center_x) <= 0.5} "$unit does not stand against the east side of the center line"
    }
    lappend stack $y0 $y1
  }
  set stack_bottom [tcl::mathfunc::min {*}$stack]
  set stack_top [tcl::mathfunc::max {*}$stack]
  require {abs(($stack_bottom + $stack_top) / 2 - $center_y) <= 0.5} "the decision stack is not centered vertically"
  set clearance [expr {min($stack_bottom - $core_bottom, $core_top - $stack_top)}]
  require {$clearance >= 14} [format "the decision stack is %.2f um from the core edge" $clearance]
  lassign [bounds [find_macro u_taps fakeram7_64x256]] tx0 ty0 tx1 ty1
  require {abs($ty0 - $core_bottom) < 0.001} "u_taps is not flush with the south edge"
  require {$tx1 <= $center_x} "u_taps is not west of the center line"
  format "orientations and places as planned, channels %.2f and %.2f um, decision stack %.2f um clear" \
    $channel_a $channel_b $clearance
}

# pin sides
item pins {
  lassign [bounds [find_macro u_sram_b0 fakeram_256x128]] b0x0 b0y0 b0x1 b0y1
  set counts {north 0 east 0 south 0}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    require {[llength $pins] > 0} "$name has no pin"
    foreach pin $pins {
      require {[$pin getPlacementStatus] ne "NONE"} "$name is not placed"
      foreach box [$pin getBoxes] {
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        set layer [[$box getTechLayer] getName]
        require {$layer ni {M8 M9}} "$name is on $layer, which carries only supply"
        if {abs($y - [um [$die yMax]]) < 1} {
          set side north
        } elseif {abs($x - [um [$die xMax]]) < 1} {
          set side east
        } elseif {abs($y - [um [$die yMin]]) < 1} {
          set side south
        } else {
          set side west
        }
      }
    }
    if {[string match rb_* $name]} {
      require {$side eq "north"} "$name is on the $side edge"
    } elseif {[string match sd_* $name]} {
      require {$side eq "east"} "$name is on the $side edge"
      require {$y < $b0y0} "$name is not below the track B sample macros"
    } elseif {$name in {clk rst_n scan_en} || [string match scan_* $name]} {
      require {$side eq "south"} "$name is on the $side edge"
    } else {
      error "$name is not a known port"
    }
    dict incr counts $side
  }
  format "north %d, east %d, south %d" [dict get $counts north] [dict get $counts east] [dict get $counts south]
}

# scan chains
proc transparent {inst} {
  return [regexp {^(BUF|INV|HB)[^_]*_ASAP7} [[$inst getMaster] getName]]
}

# The scan inputs and scan outputs that a net reaches through buffers and inverters.
proc scan_sinks {net {seen {}}} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend sinks [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend sinks $inst
    } elseif {[transparent $inst] && $inst ni $seen} {
      lappend seen $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[scan_sinks [$output getNet] $seen]
        }
      }
    }
  }
  return $sinks
}

proc scan_driver {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![transparent $driver]} {
      return ""
    }
    set net "NULL"
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        set net [$term getNet]
      }
    }
  }
  return ""
}

item scan {
  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master]} {
      require {[string match SDFH* $master]} "[$inst getName] is a $master, not a scan flop"
      dict set flops $inst 0
      require {[scan_driver [$inst findITerm SE]] eq "scan_en"} "[$inst getName] has its SE off scan_en"
    }
  }
  set lengths {}
  for {set i 0} {$i < 16} {incr i} {
    set port [$block findBTerm "scan_in\[$i\]"]
    require {$port ne "NULL" && [$port getNet] ne "NULL"} "scan_in\[$i\] drives nothing"
    set net [$port getNet]
    set length 0
    while 1 {
      set sinks [scan_sinks $net]
      require {[llength $sinks] == 1} "chain $i forks or breaks after $length flops ([llength $sinks] scan sinks)"
      set sink [lindex $sinks 0]
      if {$sink eq "scan_out\[$i\]"} break
      require {[dict exists $flops $sink]} "chain $i reaches $sink"
      require {[dict get $flops $sink] == 0} "[$sink getName] is on two chains"
      dict set flops $sink 1
      incr length
      set net [[$sink findITerm QN] getNet]
      require {$net ne "NULL"} "[$sink getName] drives no net"
    }
    lappend lengths $length
  }
  set missed 0
  dict for {flop used} $flops {
    if {!$used} {
      incr missed
    }
  }
  require {$missed == 0} "$missed scan flops are on no chain"
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  require {$longest - $shortest <= 1} "chains run from $shortest to $longest flops"
  format "16 chains of %d to %d flops, %d flops in all" $shortest $longest [dict size $flops]
}

# routing layers
item layers {
  set lowest [$block getMinRoutingLayer]
  set highest [$block getMaxRoutingLayer]
  set low_name [[$tech findRoutingLayer $lowest] getName]
  set high_name [[$tech findRoutingLayer $highest] getName]
  require {$low_name eq "M2" && $high_name eq "M7"} "signals route on $low_name to $high_name"
  set clock_low [[$tech findRoutingLayer [$block getMinLayerForClock]] getName]
  set clock_high [[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]
  require {$clock_low eq "M4" && $clock_high eq "M7"} "clock tree nets route on $clock_low to $clock_high"
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        set layer [[$wire getTechLayer] getName]
        require {$supply || $layer ni {M8 M9}} "[$net getName] has wires on $layer"
      }
    }
  }
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    require {$net ne "NULL"} "no $name net"
    set layers {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          lappend layers [[$wire getTechLayer] getName]
        }
      }
    }
    require {"M8" in $layers && "M9" in $layers} "$name has no straps on M8 and M9"
    set pin_layers {}
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          lappend pin_layers [[$box getTechLayer] getName]
        }
      }
    }
    require {[llength $pin_layers] > 0 && [lsort -unique $pin_layers] eq "M9"} "$name pins are on [lsort -unique $pin_layers]"
  }
  format "signals on M2 to M7, clock tree nets on M4 to M7, M8 and M9 supply only, supply pins on M9"
}

if {$failures} {
  puts "check_floorplan: $failures items failed"
  exit 1
}
puts "check_floorplan: every item passed"
