source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $build/synth/nilgiri_itic.v
link_design nilgiri_itic
read_sdc $func_sdc
check_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set out_dir $build/floorplan
file mkdir $out_dir/reports

# Cells that the later stages add keep no source, so the netlist's own can be told apart in the placed database.
foreach inst [$block getInsts] {
  $inst setSourceType NETLIST
}

# outline
# Each flop is counted at its scan twin's area, because scan replaces it before placement.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The core is the outline frozen with the RTL of a033aa2, whose netlist and the nine macros filled it to 54%
# (block specification, section "RTL freeze"). The width is a multiple of 0.432 um (sites and M5 tracks) and the
# height of 2.16 um (rows and M4 tracks), so that a macro flush with any core edge has its pins on the M4 tracks. The
# die adds a margin of 2.16 um for the pins.
set width 250.560
set height 166.320
set margin 2.16
if {$height <= 84 + 2.16 + 2 * 14} {
  fail "core height $height um leaves under 14 um beside the decision macros"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set report [open $out_dir/reports/outline.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_um %.3f x %.3f" $width $height]
puts $report [format "die_um %.3f x %.3f" [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
puts $report [format "utilization_pct %.2f" [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]
close $report

# macros
proc find_macro {unit master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $unit.* [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "expected one $master in $unit, found [llength $found]"
  }
  return [lindex $found 0]
}

# Each macro has a hard halo of 1.08 um, where rows are cut, and a soft blockage out to 4.32 um along its pins.
# Global placement keeps out of the blockage, so that the pin and hold buffers that repair adds later find room
# there.
proc place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set near [ord::microns_to_dbu 1.08]
  set far [ord::microns_to_dbu 4.32]
  $inst setHalo $near $near $near $near 0
  set box [$inst getBBox]
  if {$orient in {R0 MX}} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] [expr {[$box xMin] - $far}] [$box yMin] [expr {[$box xMin] - $near}] [$box yMax]]
  } else {
    set blockage [odb::dbBlockage_create [ord::get_db_block] [expr {[$box xMax] + $near}] [$box yMin] [expr {[$box xMax] + $far}] [$box yMax]]
  }
  $blockage setSoft
}

set core [$block getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
set bottom [ord::dbu_to_microns [$core yMin]]
set right [ord::dbu_to_microns [$core xMax]]
set top [ord::dbu_to_microns [$core yMax]]
set center_x [expr {round(($left + $right) / 2 / 0.048) * 0.048}]
set center_y [expr {round(($bottom + $top) / 2 / 0.048) * 0.048}]
set channel 20.0

set sram_a0 [find_macro u_sram_a0 fakeram_256x128]
set sram_a1 [find_macro u_sram_a1 fakeram_256x128]
set sram_b0 [find_macro u_sram_b0 fakeram_256x128]
set sram_b1 [find_macro u_sram_b1 fakeram_256x128]
set sram_width 16.72
set sram_height 84.0
place $sram_a0 $left [expr {$top - $sram_height}] MY
place $sram_a1 [expr {$left + $sram_width + $channel}] [expr {$top - $sram_height}] R0
place $sram_b0 [expr {$right - $sram_width}] [expr {$top - $sram_height}] R0
place $sram_b1 [expr {$right - 2 * $sram_width - $channel}] [expr {$top - $sram_height}] MY

# The upper macros' rd_out[0] pins lie 48 nm above their bottom edge, so abutting macros leave no M4 spacing to the
# lower macros' obstruction. A 2.16 um gap, split on the M4 track pitch, keeps every pin on a track.
set decision_width 8.93
set decision_height 42.0
set upper_y [expr {$center_y + 0.96}]
set lower_y [expr {$center_y - 1.2 - $decision_height}]
place [find_macro u_dec_a0 fakeram7_256x34] [expr {$center_x - $decision_width}] $upper_y R0
place [find_macro u_dec_a1 fakeram7_256x34] [expr {$center_x - $decision_width}] $lower_y R0
place [find_macro u_dec_b0 fakeram7_256x34] $center_x $upper_y MY
place [find_macro u_dec_b1 fakeram7_256x34] $center_x $lower_y MY

set taps_width 33.25
set taps_x [expr {$center_x - $decision_width - $channel - $taps_width}]
place [find_macro u_taps fakeram7_64x256] $taps_x $bottom MY

check_macros

# rows and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 1.08

# pins
# Each list is spread evenly over its span, on every few tracks of the layer.
proc spread {names edge layer low high} {
  set die [[ord::get_db_block] getDieArea]
  set layer_pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getPitch]]
  set pitch [expr {floor(($high - $low) / [llength $names] / $layer_pitch) * $layer_pitch}]
  if {$pitch < 2 * $layer_pitch} {
    fail "[llength $names] pins do not fit on the $edge edge between $low and $high um"
  }
  set position [expr {round($low / $layer_pitch) * $layer_pitch + 0.012}]
  foreach name $names {
    switch $edge {
      north {set location [list $position [ord::dbu_to_microns [$die yMax]]]}
      south {set location [list $position 0]}
      east {set location [list [ord::dbu_to_microns [$die xMax]] $position]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size {0.024 0.4} -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

proc bus {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

set retry_pins [concat rb_valid rb_ready [bus rb_data 96]]
spread $retry_pins north M5 [expr {$center_x - 30}] [expr {$center_x + 30}]

set detector_pins [concat sd_valid sd_ready sd_abort [bus sd_data 96]]
spread $detector_pins east M4 [expr {$bottom + 4}] [expr {$top - $sram_height - 6}]

spread {clk rst_n scan_en} south M5 [expr {$center_x + 12}] [expr {$center_x + 15}]

# The scan pins sit in pairs along the south edge, clear of the tap memory, so that each chain can take a column
# of the die.
set west_span [expr {$taps_x - 4 - ($left + 4)}]
set east_span [expr {$right - 4 - ($center_x + 18)}]
set west_pairs [expr {round(16.0 * $west_span / ($west_span + $east_span))}]
set west_pins {}
set east_pins {}
for {set i 0} {$i < 16} {incr i} {
  if {$i < $west_pairs} {
    lappend west_pins "scan_in\[$i\]" "scan_out\[$i\]"
  } else {
    lappend east_pins "scan_in\[$i\]" "scan_out\[$i\]"
  }
}
spread $west_pins south M5 [expr {$left + 4}] [expr {$taps_x - 4}]
spread $east_pins south M5 [expr {$center_x + 18}] [expr {$right - 4}]

# supply
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supply

write_db $out_dir/nilgiri_itic.odb
