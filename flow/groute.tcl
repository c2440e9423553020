source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock.tcl]
source [file join [file dirname [info script]] routing.tcl]

suppress_message STA 1111
suppress_message STA 1140

read_db $build/cts/nilgiri_itic.odb

set block [ord::get_db_block]
set out_dir $build/groute
file mkdir $out_dir/reports

# corners
read_corners {ss ff}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}
source $platform/setRC.tcl
source [file join [file dirname [info script]] wire_rc.tcl]

# global route
# The nets between tree cells route on M4 to M7 with twice the spacing, and signals and leaf clock nets on M2 to M7,
# the layers of release 1.1. Two plans with layers of the tree's own failed: run R9 kept signals to M2 to M5 and the
# tree on M6 and M7, but the router still put 39,700 um of signal guides on M6, and the detailed router did not
# converge beside the decision macros' M5/M6 macro grids; run R10 let signals share M6 and M7 with the tree, and the
# first global route fought overflow on them for 186 extra iterations, taking the rule off tree nets one by one. The
# wire model gives every layer the signal nets' values, so the tree's nets, whose double spacing lowers their
# capacitance by about a quarter, are estimated high. M8 and M9 carry the power grid only. The adjustment is the
# platform's.
file delete {*}[glob -nocomplain $out_dir/reports/congestion*.rpt]
set_routing_layers -signal M2-M7 -clock M4-M7
set trunk_nets [apply_trunk_rule]
puts "clock trunk rule on $trunk_nets nets"
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_report_file $out_dir/reports/congestion.rpt -verbose

# constraints
# The port budgets follow the built tree. The scan enable is left free, as in the clock tree stage. Its own paths
# have the 10 ns shift period for setup, so only their hold is repaired here, against the 0 ps minimum budget that
# the shift mode gives them too.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $func_sdc
check_constraints
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -global_routing

# clock balancing
# The tree stage balances the clock on placement estimates that put every clock wire on M5. Global routing puts the
# leaf nets on M2 and M3 with the signals, since the clock layers apply only to nets between tree cells, and on run R5
# that took the skew from 40 ps to 87 ps at SS and one detoured leaf net to 80 ps of slew. Clock pins over 45 ps at
# SS get a leaf buffer of their own, and the tree is then balanced again on the global routes. insert_buffer
# legalizes through the detailed placer, which stops on a division by zero until it has been run once in the session.
write_clock_reports $out_dir {ss ff} ss _tree
global_route -start_incremental
detailed_placement

# slow leaves
set scene [list [sta::find_scene ss]]
set loads {}
foreach pin [all_registers -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
  set vertex [lindex [$pin vertices] 0]
  set slew [tcl::mathfunc::max {*}[lmap edge {rise fall} {$vertex slew_scenes_string $edge $scene max 0 3}]]
  # Sign-off's limit is 60 ps at TT. On run R12's final layout the extraction read clock-pin slews up to 1.33 times
  # the global-route estimate (63.7 ps at SS and 58.0 at TT on two pins estimated at 47.8), so the bound here is
  # 60 / 1.33 = 45 ps at SS; at the earlier 60 ps no pin was buffered.
  if {$slew > 45} {
    dict lappend loads [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set leaf_buffers 0
foreach net [lsort [dict keys $loads]] {
  set pins [dict get $loads $net]
  set xs {}
  set ys {}
  foreach pin $pins {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
  set y [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  incr leaf_buffers
  puts [format "%s: %d clock pins moved onto clkleaf_%d at (%.1f, %.1f)" $net [llength $pins] $leaf_buffers $x $y]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
    -buffer_name clkleaf_$leaf_buffers -net_name clknet_clkleaf_$leaf_buffers
}
detailed_placement
apply_trunk_rule
global_route -end_incremental
estimate_parasitics -global_routing

# balancing
global_route -start_incremental
set skew_buffers [balance_clock_tree clkskew $out_dir/reports/balance.txt {
  detailed_placement
  apply_trunk_rule
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}]
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_clock.rpt
estimate_parasitics -global_routing
write_clock_reports $out_dir {ss ff} ss

# slew and capacitance repair
# With the fitted wire model, run R12's sign-off extraction read the load pins' slew up to 1.67 times this stage's
# estimate (median 1.21, 99th percentile 1.56 over 55,000 pins above 150 ps at SS), highest on the loads of
# placement buffers with 50 to 120 loads and of weak flip-flop and inverter outputs. It failed the 320 ps limit on 16
# pins at SS and 22 at FF, where slews read 4% above SS. Slew is therefore repaired to 176 ps here (45% to spare,
# 320 / (1.67 x 1.04) = 184 ps at the most), and capacitance with 20% to spare. On R12's global-route database
# that margin buffered 763 nets with 1,461 buffers. Run R1, with the platform's wire model, had needed 30%.
repair_design -slew_margin 45 -cap_margin 20 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_design.rpt

# timing repair
# Setup is repaired with 20 ps to spare: on run R1 the worst path lost 25 ps from the global-route estimate to
# sign-off's extraction of the routed layout. Hold is repaired here alone, with 14 ps to spare: the 10 ps that the
# block keeps against flat timing at the chip, and 4 ps for the clock arrivals that the estimate still reads up to
# 8 ps late at SS and 5 ps at FF against the extraction. Two HB delay cells, which the platform bars with the other
# small cells, are freed for it. What is left under 10 ps after detailed route goes to the ECO stage.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 20 -verbose
unset_dont_use {HB1xp67_ASAP7* HB2xp67_ASAP7*}
repair_timing -hold -setup_margin 20 -hold_margin 14 -verbose
set_dont_use {HB1xp67_ASAP7* HB2xp67_ASAP7*}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_timing.rpt

check_placement -verbose
check_macros
global_connect
check_supply

# congestion
# global_route stops on overflow, and an incremental route leaves its report behind.
foreach report [glob -nocomplain $out_dir/reports/congestion*.rpt] {
  if {[file size $report]} {
    fail "global routing left overflow, see $report"
  }
}

# antennas
# The ASAP7 technology LEF has no antenna rules and the library no diode, so this only confirms a clean count.
set antennas [check_antennas -report_file $out_dir/reports/antenna.rpt]
if {$antennas} {
  fail "$antennas nets break the antenna rules"
}

estimate_parasitics -global_routing
write_db $out_dir/nilgiri_itic.odb

# timing report
# The shift paths are timed only while the scan enable is free, and the groups are then reported in the functional
# mode.
set shift_hold [tcl::mathfunc::min {*}[lmap end [find_timing_paths -path_delay min -scenes ff] {
  sta::time_sta_ui [$end slack]
}]]
# Every endpoint under 40 ps of hold, for comparison with the routed extraction's list of the next stages.
set hold_counts [write_hold_endpoints $out_dir/reports/hold_endpoints.txt {ss ff} 40]
set_case_analysis 0 [get_ports scan_en]

write_timing_summary $out_dir [list [format "hold_wns_ps with scan_en free %.1f" $shift_hold] \
  "clock_leaf_buffers $leaf_buffers" "clock_skew_buffers $skew_buffers"]
