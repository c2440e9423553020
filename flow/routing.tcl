# Procedures shared by the global route, detailed route and ECO stages.

# hold endpoints
# Every endpoint whose hold slack is under the limit in a scene is written with its class and the parts of its slack,
# so that the stages' lists can be set side by side: the data arrival less the launching clock's latency is the data
# path, the capture clock's delay and the library's hold time make up the required time. The classes are the SRAM
# inputs, the scan input and scan enable of a register, its other inputs (functional D and reset) and the ports.
proc endpoint_class {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set db_pin [sta::sta_to_db_pin $pin]
  if {[[[$db_pin getInst] getMaster] isBlock]} {
    return sram
  }
  switch -- [get_property $pin lib_pin_name] {
    SI {return scan_si}
    SE {return scan_se}
  }
  return d
}

proc write_hold_endpoints {file scenes limit} {
  set handle [open $file w]
  puts $handle [format "%-6s %-8s %9s %10s %10s %10s %9s  %s" scene class slack_ps data_ps launch_ps capture_ps \
    hold_ps endpoint]
  set counts {}
  foreach scene $scenes {
    set ends [find_timing_paths -path_delay min -scenes $scene -slack_max $limit -group_path_count 1000000 \
      -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
      set pin [[$end path] pin]
      set class [endpoint_class $pin]
      set launch [sta::time_sta_ui [$end source_clk_latency]]
      set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - $launch}]
      puts $handle [format "%-6s %-8s %9.1f %10.1f %10.1f %10.1f %9.1f  %s" $scene $class \
        [sta::time_sta_ui [$end slack]] $data $launch [sta::time_sta_ui [$end target_clk_delay]] \
        [sta::time_sta_ui [$end margin]] [get_full_name $pin]]
      dict incr counts "$scene $class"
    }
  }
  close $handle
  return $counts
}

# routing checks
# The detailed router's marker count from its report, and the signal nets with two or more pins and no wire.
proc routing_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $violations
}

proc unrouted_nets {} {
  set open_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend open_nets [$net getName]
    }
  }
  return $open_nets
}
