source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] routing.tcl]

# Detailed route of the timing ECO
# flow/eco.tcl leaves the ECO's placement in placed.odb with its global-route guides and no signal wire. It is routed
# here in detail in a session of its own, with the detailed route stage's layers and settings, and extracted with the
# platform's rules; flow/eco.tcl then times that extraction again and swaps thresholds, which keeps every wire.

read_db $build/eco/placed.odb

set block [ord::get_db_block]
set out_dir $build/eco
set report_dir $out_dir/route_reports
file mkdir $report_dir

if {![grt::have_routes]} {
  fail "the ECO's placed database holds no global routes"
}

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $report_dir/drc.rpt -drc_report_iter_step 10 -verbose 1

set antennas [check_antennas -report_file $report_dir/antenna.rpt]
if {$antennas} {
  fail "$antennas nets break the antenna rules"
}
set violations [routing_violations $report_dir/drc.rpt]
set open_nets [unrouted_nets]
set route_report [open $report_dir/route.txt w]
puts $route_report "drc_violations $violations"
puts $route_report "antenna_violations $antennas"
puts $route_report "unrouted_nets [llength $open_nets]"
close $route_report
puts [exec cat $report_dir/route.txt]
if {[llength $open_nets]} {
  fail "[llength $open_nets] nets are not routed, first [lindex $open_nets 0]"
}

# The database is written before extraction, which drops the router's patches.
write_db $out_dir/routed.odb
if {$violations} {
  puts "WARNING: $violations routing violations remain after the ECO's detailed route, see $report_dir/drc.rpt"
}

read_corners {ss ff}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/routed.spef
