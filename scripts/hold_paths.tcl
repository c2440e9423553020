set check hold_paths
source [file join [file dirname [info script]] check_common.tcl]

set spef [environment SPEF ""]
set sdc [environment FUNC_SDC constraints/nilgiri_itic.func.sdc]
set corner [environment CORNER ff]
set side [environment SIDE min]
set endpoints_file [environment ENDPOINTS ""]

# One corner, with the global-route estimate where no SPEF is given, and the scan enable free as in the repair
# stages. Each endpoint's worst path is split into the launching clock's arrival, the data path, the capturing
# clock's arrival and the library's check time.
set libraries [corner_libraries [string toupper $corner]]
read_database {*}$libraries $sdc
foreach file $libraries {
  read_liberty $file
}
set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
if {$spef eq ""} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -global_routing
} else {
  read_spef $spef
}

set handle [open $endpoints_file]
set names [split [string trim [read $handle]] "\n"]
close $handle
puts [format "%-6s %9s %9s %9s %9s %9s  %s" corner slack_ps launch_ps data_ps capture_ps check_ps endpoint]
foreach name $names {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    fail "$name is not a pin of the design"
  }
  set end [lindex [find_timing_paths -path_delay $side -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
  if {$end eq ""} {
    fail "no $side path ends at $name"
  }
  set path [$end path]
  set launch [sta::time_sta_ui [[$path start_path] arrival]]
  set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - $launch}]
  puts [format "%-6s %9.1f %9.1f %9.1f %9.1f %9.1f  %s" $corner [sta::time_sta_ui [$end slack]] $launch $data \
    [sta::time_sta_ui [$end target_clk_delay]] [sta::time_sta_ui [$end margin]] $name]
}
puts "PASS hold_paths: [llength $names] endpoints"
