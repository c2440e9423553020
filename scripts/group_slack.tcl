set check group_slack
source [file join [file dirname [info script]] check_common.tcl]

set sdc [environment FUNC_SDC constraints/nilgiri_itic.func.sdc]
set spef [environment SPEF ""]
set out [environment OUT build/checks/group_slack]

read_database $sdc $spef

if {![routed]} {
  fail "$::env(DATABASE) holds no routed net"
}

# slow corner only
foreach file [corner_libraries SS] {
  read_liberty $file
}

# The constraints go in before the SPEF, because a load that they set after it is timed wrongly.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# parasitics
# Without a SPEF the routed database is extracted here with the platform's rules.
if {$spef eq ""} {
  set spef $out/nilgiri_itic.spef
  extract_layout $spef
}
read_spef $spef

# group slack
set failures 0
# OpenSTA reports every path for a group name that it does not know, so the name is looked up first.
foreach group {enable taps} {
  if {![sta::is_path_group_name $group]} {
    puts "FAIL group_slack $group: the constraints define no such path group"
    incr failures
    continue
  }
  if {[catch {find_timing_paths -path_group $group -path_delay max -group_path_count 100000 -endpoint_path_count 1} ends]} {
    puts "FAIL group_slack $group: $ends"
    incr failures
    continue
  }
  if {![llength $ends]} {
    puts "FAIL group_slack $group: the group has no path"
    incr failures
    continue
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  set slack [sta::time_sta_ui [$worst slack]]
  set verdict [expr {$slack > 0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%s group_slack %s: worst setup slack %.1f ps at SS over %d endpoints, ending at %s" \
    $verdict $group $slack [llength $ends] [get_full_name [[$worst vertex] pin]]]
}

if {$failures} {
  puts "FAIL group_slack: $failures of the groups enable and taps failed, parasitics from $spef"
  exit 1
}
puts "PASS group_slack: enable and taps have positive routed setup slack at SS, parasitics from $spef"
