source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] routing.tcl]

suppress_message STA 1111
suppress_message STA 1140

read_db $build/groute/nilgiri_itic.odb

set block [ord::get_db_block]
set out_dir $build/route
file mkdir $out_dir/reports

if {![grt::have_routes]} {
  fail "the database holds no global routes"
}

# detailed route
# The detailed router takes one layer range for every net from the signal range, M2 to M7, as global route does.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $out_dir/reports/drc.rpt -drc_report_iter_step 10 -verbose 1

# antennas
# The ASAP7 technology LEF has no antenna rules and the library no diode, so there is nothing to repair and the
# check only confirms a clean count.
set antennas [check_antennas -report_file $out_dir/reports/antenna.rpt]
if {$antennas} {
  fail "$antennas nets break the antenna rules"
}

# routing checks
set violations [routing_violations $out_dir/reports/drc.rpt]
set open_nets [unrouted_nets]
set route_report [open $out_dir/reports/route.txt w]
puts $route_report "drc_violations $violations"
puts $route_report "antenna_violations $antennas"
puts $route_report "unrouted_nets [llength $open_nets]"
close $route_report
puts [exec cat $out_dir/reports/route.txt]
if {[llength $open_nets]} {
  fail "[llength $open_nets] nets are not routed, first [lindex $open_nets 0]"
}

# The database is written before extraction, which drops the router's patches.
write_db $out_dir/nilgiri_itic.odb

# Markers left by the router do not stop the flow: the database goes on to the finish stage, and sign-off's drc
# check judges the streamed layout. The count stays in reports/route.txt and in this log.
if {$violations} {
  puts "WARNING: $violations routing violations remain, see $out_dir/reports/drc.rpt"
}

# routed timing
read_corners {ss ff}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/nilgiri_itic.spef

# The SPEF is read again after the SDC, because a port load set after it is timed wrongly until then.
foreach corner {ss ff} {
  read_spef -corner $corner $out_dir/nilgiri_itic.spef
}
set ::clock_tree_built 1
read_sdc $func_sdc
foreach corner {ss ff} {
  read_spef -corner $corner $out_dir/nilgiri_itic.spef
}

write_timing_summary $out_dir
