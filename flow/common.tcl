set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/nilgiri_itic.func.sdc"}]
set macro_masters {fakeram_256x128 fakeram7_256x34 fakeram7_64x256}

suppress_message STA 1212

proc read_libraries {} {
  global build platform macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  foreach lib [lsort [glob $build/lib/asap7sc7p5t_*_SS_*.lib]] {
    read_liberty $lib
  }
  foreach master $macro_masters {
    read_liberty $build/lib/$master.lib
  }
}

proc fail {message} {
  puts stderr "FAIL: $message"
  exit 1
}

# constraints check
proc check_constraints {} {
  if {abs([sta::time_sta_ui 1e-9] - 1000) > 0.01 || abs([sta::capacitance_sta_ui 1e-15] - 1) > 1e-5} {
    fail "the constraints are not read in ps and fF"
  }
  if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
    fail "unconstrained endpoints or unclocked registers"
  }
}

# macro legality
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![$inst isPlaced]} {
      fail "macro $name is not placed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      fail "macro $name is placed [$inst getOrient]"
    }
    set box [$inst getBBox]
    foreach coordinate [list [$box xMin] [$box yMin]] {
      if {$coordinate % $grid} {
        fail "macro $name is off the manufacturing grid"
      }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    foreach {other x0 y0 x1 y1} $boxes {
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        fail "macros $name and $other overlap"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  if {[llength $boxes] != 45} {
    fail "expected nine macros, found [expr {[llength $boxes] / 5}]"
  }
}

# supply connections
proc check_supply {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open} {
    fail "$open supply pins are not connected"
  }
}

# corners
# Each corner reads the cell libraries of its own process corner. The SRAMs have a typical view only, which every
# corner reads.
proc read_corners {corners} {
  global platform macro_masters
  define_corners {*}$corners
  foreach corner $corners {
    set tag [string toupper $corner]
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_${date}.lib*]
      }
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $platform/lib/NLDM/$master.lib
    }
  }
}

# timing report
# Worst and total negative slack of a path group, and its number of endpoints.
proc group_summary {group side corner} {
  set ends [find_timing_paths -path_group $group -path_delay $side -scenes $corner -group_path_count 100000 \
    -endpoint_path_count 1]
  if {![llength $ends]} {
    fail "path group $group has no paths"
  }
  set worst ""
  set total 0.0
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list $worst $total [llength $ends]]
}

# Writes reports/timing.txt (setup at SS and hold at FF for each path group, then the extra lines given) and the
# five worst paths of each group.
proc write_timing_summary {out_dir {extra {}}} {
  set summary [open $out_dir/reports/timing.txt w]
  puts $summary [format "%-8s %12s %12s %12s %12s %10s" group setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps \
    endpoints]
  foreach group {enable taps clk} {
    lassign [group_summary $group max ss] setup_worst setup_total endpoints
    lassign [group_summary $group min ff] hold_worst hold_total
    puts $summary [format "%-8s %12.1f %12.1f %12.1f %12.1f %10d" $group $setup_worst $setup_total \
      $hold_worst $hold_total $endpoints]
    report_checks -path_group $group -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} \
      -digits 1 > $out_dir/reports/$group.setup.rpt
    report_checks -path_group $group -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout} \
      -digits 1 > $out_dir/reports/$group.hold.rpt
  }
  if {[llength $extra]} {
    puts $summary ""
    foreach line $extra {
      puts $summary $line
    }
  }
  close $summary
  puts [exec cat $out_dir/reports/timing.txt]
}
