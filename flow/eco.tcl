source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] routing.tcl]

# Timing ECO on the routed database
# The routed layout is timed as sign-off times it: the detailed route stage's extraction with the platform's rules, at
# SS, TT and FF, with the scan enable free so that the shift paths count. ECO_REPAIR selects what is done with the
# endpoints whose hold slack is under the 10 ps that the block keeps against flat timing at the chip:
#   hold (the default)  threshold swaps first, which keep every routed wire; then a delay cell in front of each
#                       endpoint still under the margin, the new cells legalized with every other cell locked, and
#                       the new cells' nets routed again globally. Every signal wire is then removed and the
#                       database written as placed.odb with its global-route guides, for flow/eco_route.tcl to
#                       route in detail in a session of its own; this script then runs a second time on that
#                       route (ECO_INPUT) with ECO_REPAIR = vt.
#   vt                  threshold swaps alone; nothing is routed again.
#   0                   the routed database passes through unchanged.
# The delay cells' wires are not routed in detail on top of the routed database: an incremental detailed route of
# one delay cell and 89 threshold swaps (run R15) reported 2,196 and then 2,184 spacing violations on M1 and M2
# over the whole die in its first two passes, which leave routed nets in place, and stopped in the third on DRT-1231
# at the scan input of a flop that the ECO had not touched. The router's own rule for a routed block's ECO is to
# remove the wires of the nets that it names, or of every net with the guides kept; the second needs no retry.
# ECO_INPUT names the database and extraction read (without extension), by default the detailed route stage's.

suppress_message STA 1111
suppress_message STA 1140

set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$build/route/nilgiri_itic"}]
read_db $input.odb

set block [ord::get_db_block]
set out_dir $build/eco
# The second pass, on the ECO's own route, writes its reports beside the first pass's.
set report_root [expr {$input eq "$build/route/nilgiri_itic" ? $out_dir : "$out_dir/rerouted"}]
set report_dir $report_root/reports
file mkdir $report_dir

read_corners {ss tt ff}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}
source $platform/setRC.tcl
source [file join [file dirname [info script]] wire_rc.tcl]
set_routing_layers -signal M2-M7 -clock M4-M7

if {![grt::have_routes]} {
  fail "the routed database holds no global routes"
}

# constraints
# As in the global route stage, the scan enable is left free, so that the shift paths keep their hold repair, and
# its own paths are timed for hold only. The SPEF goes in before the SDC too, because the constraints pick the port
# budgets' reference register by its clock arrival when they are read; without wires that pick was 6.6 ps under
# the FF mean on run R8 and read two scan inputs 8 ps low, where sign-off reads them with the wires.
foreach corner {ss tt ff} {
  read_spef -corner $corner $input.spef
}
set ::clock_tree_built 1
read_sdc $func_sdc
check_constraints
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

proc timing_line {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  return [format "%-7s setup_wns_ps %8.1f hold_wns_ps %8.1f" $label $setup $hold]
}

# The parasitics are the detailed route stage's extraction of this database: extract_parasitics in this session would
# drop the router's patches from the database that the stage writes (run R2: 25,244 V1 enclosure and 2,500 spacing
# markers in sign-off's drc, and 23 wires missing from the GDS). They are read again after the SDC, which sets the
# port loads.
foreach corner {ss tt ff} {
  read_spef -corner $corner $input.spef
}
set before [timing_line before]
report_check_types -max_slew -max_capacitance -violators > $report_dir/electrical.before.rpt
set slew_before [regexp -all {VIOLATED} [exec cat $report_dir/electrical.before.rpt]]
puts "$before, slew and capacitance misses $slew_before"
# The routed extraction's endpoints under 40 ps of hold, to set beside the global route stage's list.
set hold_counts_before [write_hold_endpoints $report_dir/hold_endpoints.before.txt {ss tt ff} 40]

set mode [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : "hold"}]
if {$mode ni {hold vt 0}} {
  fail "ECO_REPAIR is $mode, not hold, vt or 0"
}

# The wires are the detailed route's, so its database and extraction are passed on.
proc pass_routed {} {
  global input out_dir
  file copy -force $input.spef $out_dir/nilgiri_itic.spef
}

if {$mode eq "0"} {
  puts "ECO: repair is off (ECO_REPAIR is 0); the routed database passes through unchanged"
  file copy -force $input.odb $out_dir/nilgiri_itic.odb
  pass_routed
  # file copy keeps the source's date, which make would take for an out-of-date stage
  file mtime $out_dir/nilgiri_itic.odb [clock seconds]
  write_timing_summary $report_root [list "$before slew_cap_misses $slew_before" "eco repair off"]
  exit 0
}

# threshold swaps for hold and setup
# Each endpoint under the margin of one side (hold at any corner, then setup) is walked back from its endpoint to the
# launching register: the register and every cell between are candidates, nearest the endpoint first. A candidate
# moves one threshold step, slower for hold (SLVT to LVT, LVT to RVT) and faster for setup (RVT to LVT, LVT to SLVT).
# The swap is kept only if the endpoint gains and the other side's worst slack stays at or above the lower of its
# value before the swap and the guard's floor; otherwise it is undone. A swapped register's own hold and setup times
# change too, so every endpoint is timed again in the next round and at the end. Rounds repeat until no endpoint is
# left under the margin or no swap helps.
# The hold margin is the 10 ps that the block keeps; the setup floor is the 15 ps that release 1.1 keeps at SS. Hold
# swaps are guarded by the lower of the worst setup slack before the ECO and the setup floor, setup swaps by the hold
# margin. The global route estimate reads some weak cells' routed loads low (run R8: an OAI22x1 on the sequencer's
# beat count to the packer went from 105 to 146 ps at SS), and a faster threshold wins that back without a wire
# change.
set hold_margin 10.0
set setup_floor 15.0
if {$mode in {hold vt}} {
  set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set setup_limit [expr {min($setup_before, $setup_floor)}]
  set slower {SL L L R R R}
  set faster {R L L SL SL SL}

  proc hold_slack {pin} {
    set worst ""
    foreach end [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] {
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    return $worst
  }

  proc setup_slack {pin} {
    set worst ""
    foreach end [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1] {
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    return $worst
  }

  proc data_cells {end} {
    set cells {}
    foreach pin [lrange [[$end path] pins] 1 end] {
      set name [get_full_name $pin]
      if {[regexp {/(CLK|clk)$} $name]} break
      if {[get_property $pin direction] eq "output"} {
        lappend cells [get_full_name [get_cells -of_objects $pin]]
      }
    }
    return $cells
  }

  proc swap_thresholds {side margin rounds steps guard} {
    global log
    lassign $guard other floor
    set slack_of [dict get {min hold_slack max setup_slack} $side]
    set other_was [sta::time_sta_ui [sta::worst_slack_cmd $other]]
    set swapped {}
    for {set round 1} {$round <= $rounds} {incr round} {
      set ends [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
      if {![llength $ends]} break
      # A swap rebuilds the timing graph's edges of the cell, so the path ends are read out before any swap.
      set misses {}
      foreach end $ends {
        set endpoint [get_full_name [[$end path] pin]]
        if {![dict exists $misses $endpoint]} {
          dict set misses $endpoint [data_cells $end]
        }
      }
      set progress 0
      dict for {endpoint cells} $misses {
        set pin [get_pins $endpoint]
        set was [$slack_of $pin]
        if {$was eq "" || $was >= $margin} continue
        foreach name $cells {
          set master [get_property [get_cells $name] ref_name]
          if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base vt]} continue
          set next [dict get $steps $vt]
          if {$next eq $vt} continue
          set target [lindex [get_lib_cells */$base$next] 0]
          if {$target eq ""} continue
          replace_cell [get_cells $name] $target
          set now [$slack_of $pin]
          set other_now [sta::time_sta_ui [sta::worst_slack_cmd $other]]
          if {$now > $was + 0.1 && $other_now >= min($other_was, $floor)} {
            lappend swapped $name
            if {$side eq "min"} {
              puts $log [format "%-60s %-26s %-26s %9.1f %9.1f %9.1f" $name $master $base$next $was $now $other_now]
            } else {
              puts $log [format "%-60s %-26s %-26s %9.1f %9.1f %9.1f  setup at %s, ps: %.1f to %.1f" $name $master \
                $base$next $other_was $other_now [sta::time_sta_ui [sta::worst_slack_cmd max]] $endpoint $was $now]
            }
            set was $now
            set other_was $other_now
            set progress 1
            if {$was >= $margin} break
          } else {
            replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
          }
        }
      }
      if {!$progress} break
    }
    return $swapped
  }

  set log [open $report_dir/vt_swaps.txt w]
  puts $log [format "%-60s %-26s %-26s %9s %9s %9s" instance from to hold_was hold_now setup_wns]
  set swaps [swap_thresholds min $hold_margin 20 $slower [list max $setup_limit]]
  lappend swaps {*}[swap_thresholds max $setup_floor 10 $faster [list min $hold_margin]]

  # threshold swaps for slew
  # A pin over its slew limit at any corner has the driver of its net moved one step faster. The swap is kept only if
  # that pin's worst slew falls and the worst hold slack stays at or above the lower of its value before the swap and
  # the hold margin; otherwise it is undone. A tie cell has no timing arc, so a pin on a tie net cannot be helped this
  # way (runs R2 and R3). In the swap report the hold columns of setup and slew swaps are the worst hold slack of the
  # design before and after the swap.
  proc over_slew {file} {
    report_check_types -max_slew -violators > $file
    set handle [open $file]
    set pins {}
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
        lappend pins $pin
      }
    }
    close $handle
    return [lsort -unique $pins]
  }
  proc worst_slew {pin} {
    return [get_property [get_pins $pin] slew_max]
  }
  foreach pin [over_slew $report_dir/slew.eco.rpt] {
    set was [worst_slew $pin]
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    foreach driver $drivers {
      set name [get_full_name [get_cells -of_objects $driver]]
      set master [get_property [get_cells $name] ref_name]
      if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base vt]} continue
      set next [dict get $faster $vt]
      if {$next eq $vt} continue
      set target [lindex [get_lib_cells */$base$next] 0]
      if {$target eq ""} continue
      set hold_was [sta::time_sta_ui [sta::worst_slack_cmd min]]
      replace_cell [get_cells $name] $target
      set now [worst_slew $pin]
      set hold_now [sta::time_sta_ui [sta::worst_slack_cmd min]]
      if {$now < $was && $hold_now >= min($hold_was, $hold_margin)} {
        lappend swaps $name
        puts $log [format "%-60s %-26s %-26s %9.1f %9.1f %9.1f  slew at %s, ps: %.1f to %.1f" $name $master \
          $base$next $hold_was $hold_now [sta::time_sta_ui [sta::worst_slack_cmd max]] $pin $was $now]
      } else {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      }
    }
  }
  close $log
}

# The endpoints still under the margin, at any corner, after the swaps.
proc hold_misses {margin} {
  set misses {}
  foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    dict set misses [get_full_name [[$end path] pin]] 1
  }
  return [dict keys $misses]
}
set left [hold_misses $hold_margin]
set after_swaps [timing_line swaps]
puts "ECO: [llength $swaps] threshold swaps, [llength $left] endpoints left under the $hold_margin ps hold margin"
puts [exec cat $report_dir/vt_swaps.txt]

proc write_electrical {label} {
  global report_dir
  report_check_types -max_slew -max_capacitance -violators > $report_dir/electrical.$label.rpt
  return [regexp -all {VIOLATED} [exec cat $report_dir/electrical.$label.rpt]]
}

# Threshold swaps alone change no wire, so the detailed route stage's wires and extraction stand.
if {$mode eq "vt" || ![llength $left]} {
  set slew_after [write_electrical after]
  set hold_counts_after [write_hold_endpoints $report_dir/hold_endpoints.after.txt {ss tt ff} 40]
  if {[llength $left]} {
    puts "WARNING: [llength $left] hold endpoints are left under the margin, see $report_dir/vt_swaps.txt"
  }
  write_db $out_dir/nilgiri_itic.odb
  pass_routed
  write_timing_summary $report_root [list \
    "$before slew_cap_misses $slew_before" \
    "$after_swaps slew_cap_misses $slew_after" \
    "eco_vt_swaps [llength $swaps] eco_delay_cells 0 eco_nets_routed 0 hold_endpoints_under_margin [llength $left]"]
  exit 0
}

# delay cells for hold
# Each endpoint still under the margin gets a delay cell of its own in front of it, placed at the endpoint's pin. The
# cell grows from HB1 to HB4 (RVT) until the endpoint reaches the target, which is 3 ps over the margin because the
# new cell's wires are not yet in the parasitics; a second cell follows only if HB4 is not enough. A step is kept
# only if the endpoint gains, its own setup slack at every corner stays at or above the setup floor, and the worst
# setup slack stays at or above the lower of its value before the ECO and the floor; otherwise it is undone, and a
# cell that helps at no size is removed again.
set target [expr {$hold_margin + 3.0}]
set delay_masters {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc step_holds {pin was} {
  global setup_floor setup_limit
  set now [hold_slack $pin]
  set own [setup_slack $pin]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  return [expr {$now > $was + 0.1 && ($own eq "" || $own >= $setup_floor) && $setup >= $setup_limit}]
}

# the placement before the delay cells
array set placed {}
foreach inst [$block getInsts] {
  set placed([$inst getName]) 1
}

unset_dont_use {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
global_route -start_incremental
set added {}
set cells_log [open $report_dir/delay_cells.txt w]
puts $cells_log [format "%-22s %-22s %9s %9s %9s  %s" instance master hold_was hold_now setup_own endpoint]
set index 0
foreach endpoint $left {
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} {
    fail "endpoint $endpoint is not a pin"
  }
  for {set count 0} {$count < 2} {incr count} {
    set was [hold_slack $pin]
    if {$was >= $target} break
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    # insert_buffer appends a number to the names given, so the cell's own name is taken from what it returns.
    incr index
    set name [get_full_name [insert_buffer -buffer_cell [lindex $delay_masters 0] -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_hold_$index \
      -net_name eco_hold_net_$index]]
    set kept ""
    foreach master $delay_masters {
      if {$kept ne ""} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      }
      if {[step_holds $pin $was]} {
        set kept $master
        if {[hold_slack $pin] >= $target} break
      } else {
        if {$kept ne ""} {
          replace_cell [get_cells $name] [lindex [get_lib_cells */$kept] 0]
        }
        break
      }
    }
    if {$kept eq ""} {
      remove_buffers [get_cells $name]
      puts $cells_log [format "%-22s %-22s %9.1f %9s %9s  %s" $name none $was - - $endpoint]
      break
    }
    lappend added $name
    puts $cells_log [format "%-22s %-22s %9.1f %9.1f %9.1f  %s" $name $kept $was [hold_slack $pin] \
      [setup_slack $pin] $endpoint]
  }
}
close $cells_log
set_dont_use {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
puts "ECO: [llength $added] delay cells"
puts [exec cat $report_dir/delay_cells.txt]

# Cells that were placed before are locked, so that legalisation moves only the new ones.
set locked {}
foreach inst [$block getInsts] {
  if {[info exists placed([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the nets to route again globally: those on a new cell's pins
set dirty {}
foreach name $added {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set dirty [$net getName] $net
    }
  }
}
set nets_log [open $report_dir/rerouted_nets.txt w]
foreach net [lsort [dict keys $dirty]] {
  puts $nets_log $net
}
close $nets_log
puts "ECO: [llength $added] delay cells added, [dict size $dirty] nets to route again"
foreach net [dict values $dirty] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
if {[file exists $report_dir/congestion.rpt] && [file size $report_dir/congestion.rpt]} {
  fail "the incremental global route left overflow, see $report_dir/congestion.rpt"
}

# Every signal wire is removed, clock nets too; the guides stay in the database for the detailed route.
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "ECO: the wires of $removed nets removed, the guides kept"
write_db $out_dir/placed.odb
write_timing_summary $report_root [list \
  "$before slew_cap_misses $slew_before" \
  "$after_swaps" \
  "eco_vt_swaps [llength $swaps] eco_delay_cells [llength $added] eco_nets_with_new_pins [dict size $dirty] eco_nets_unrouted $removed"]
