# clock skew balancing
# Every subtree whose clock pins all arrive early at SS is delayed at its input by a chain of small buffers, until
# every register and SRAM clock pin lies within the window below the latest one. The script given is run after each
# pass to legalize the buffers and update the parasitics. Each pass's legalization and new parasitics move the latest
# arrival by up to 1.6 ps (run R10's tree stage, whose passes 4 to 8 stood at 40.0 to 42.3 ps of skew and each added
# one to six buffers at the floor), so the balancing ends once the skew is within 3 ps of the window, and fails only
# if eight passes leave it wider.
proc clock_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> corner]} {
        dict lappend times $corner [$path arrival]
      }
    }
    $paths finish
  }
  set arrivals {}
  dict for {corner values} $times {
    set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
    dict set arrivals $corner [sta::time_sta_ui $middle]
  }
  return $arrivals
}

proc sink_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    dict set arrivals $pin [clock_arrivals $pin]
  }
  return $arrivals
}

# A subtree is {input_pin earliest latest children}, and a clock pin is a subtree without children.
proc subtree {pin arrivals} {
  if {[dict exists $arrivals $pin]} {
    set time [dict get $arrivals $pin ss]
    return [list $pin $time $time {}]
  }
  set cell [[$pin instance] liberty_cell]
  if {![$cell is_buffer] && ![$cell is_inverter] && ![string match ICG* [get_name $cell]]} {
    return [list $pin "" "" {}]
  }
  set children {}
  foreach output [get_pins -of_objects [$pin instance] -filter "direction==output"] {
    set net [$output net]
    if {$net ne "NULL"} {
      foreach load [get_pins -of_objects $net -filter "direction==input"] {
        lappend children [subtree $load $arrivals]
      }
    }
  }
  set earliest ""
  set latest ""
  foreach child $children {
    lassign $child - child_earliest child_latest
    if {$child_earliest eq ""} continue
    if {$earliest eq "" || $child_earliest < $earliest} {
      set earliest $child_earliest
    }
    if {$latest eq "" || $child_latest > $latest} {
      set latest $child_latest
    }
  }
  return [list $pin $earliest $latest $children]
}

proc plan_delays {tree floor top step} {
  lassign $tree pin earliest latest children
  if {$earliest eq "" || $earliest >= $floor} {
    return {}
  }
  set count [expr {min(int(($top - $latest) / $step), int(ceil(($floor - $earliest) / $step)))}]
  if {$count >= 1} {
    return [list $pin $count]
  }
  set plan {}
  foreach child $children {
    lappend plan {*}[plan_delays $child $floor $top $step]
  }
  return $plan
}

proc balance_clock_tree {prefix report_file update} {
  set block [ord::get_db_block]
  set window 40
  set step 18
  set tolerance 3
  set roots [get_pins -of_objects [get_nets [[[$block findBTerm clk] getNet] getName]] -filter "direction==input"]
  set inserted 0
  set balance_report [open $report_file w]
  puts $balance_report [format "%-4s %8s %8s %8s %8s" pass min_ps max_ps skew_ps buffers]
  for {set pass 1} {$pass <= 8} {incr pass} {
    set arrivals [sink_arrivals]
    set times [lmap {pin corners} $arrivals {dict get $corners ss}]
    set top [tcl::mathfunc::max {*}$times]
    set bottom [tcl::mathfunc::min {*}$times]
    set plan {}
    foreach root $roots {
      lappend plan {*}[plan_delays [subtree $root $arrivals] [expr {$top - $window}] $top $step]
    }
    set buffers [tcl::mathop::+ 0 {*}[lmap {pin count} $plan {set count}]]
    set settled [expr {$top - $bottom <= $window + $tolerance}]
    if {$settled} {
      set buffers 0
    }
    puts $balance_report [format "%-4d %8.1f %8.1f %8.1f %8d" $pass $bottom $top [expr {$top - $bottom}] $buffers]
    if {!$buffers} break
    foreach {pin count} $plan {
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
      for {set i 0} {$i < $count} {incr i} {
        incr inserted
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] -location $location \
          -buffer_name ${prefix}_$inserted -net_name clknet_${prefix}_$inserted
      }
    }
    uplevel #0 $update
  }
  close $balance_report
  if {$pass > 8} {
    fail "the clock tree did not settle within the window in eight passes"
  }
  return $inserted
}

# clock reports
# Skew of the mean clock arrivals at each corner given, SRAM arrivals, and the worst register clock pin slew at one
# corner.
proc write_clock_reports {out_dir corners slew_corner {suffix ""}} {
  set skew_report [open $out_dir/reports/skew$suffix.txt w]
  puts $skew_report [format "%-6s %-10s %6s %10s %10s %10s %10s" corner pins count min_ps mean_ps max_ps skew_ps]
  set arrivals [sink_arrivals]
  foreach corner $corners {
    foreach {label filter} {registers 0 all 1} {
      set times {}
      dict for {pin values} $arrivals {
        if {$filter || ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
          lappend times [dict get $values $corner]
        }
      }
      set earliest [tcl::mathfunc::min {*}$times]
      set latest [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $skew_report [format "%-6s %-10s %6d %10.1f %10.1f %10.1f %10.1f" $corner $label [llength $times] \
        $earliest $mean $latest [expr {$latest - $earliest}]]
    }
  }
  puts $skew_report ""
  puts $skew_report [format "%-24s [join [lmap corner $corners {format %8s ${corner}_ps}] { }]" sram]
  dict for {pin values} $arrivals {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      set times [lmap corner $corners {format %8.1f [dict get $values $corner]}]
      puts $skew_report [format "%-24s %s" [get_full_name [$pin instance]] [join $times " "]]
    }
  }
  close $skew_report
  puts [exec cat $out_dir/reports/skew$suffix.txt]

  set scene [list [sta::find_scene $slew_corner]]
  set slews {}
  foreach pin [all_registers -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      set vertex [lindex [$pin vertices] 0]
      set worst [tcl::mathfunc::max {*}[lmap edge {rise fall} {$vertex slew_scenes_string $edge $scene max 0 3}]]
      lappend slews [list $worst [get_full_name $pin]]
    }
  }
  set slews [lsort -real -decreasing -index 0 $slews]
  set slew_report [open $out_dir/reports/clock_slew$suffix.txt w]
  puts $slew_report [format "clock_pin_slew_%s_max_ps %.1f %s" $slew_corner {*}[lindex $slews 0]]
  foreach bar {40 50 60} {
    set over 0
    foreach item $slews {
      if {[lindex $item 0] > $bar} {
        incr over
      }
    }
    puts $slew_report [format "clock_pins_over_%d_ps %d" $bar $over]
  }
  close $slew_report
  puts [exec cat $out_dir/reports/clock_slew$suffix.txt]
}

# trunk rule
# Every clock net that reaches no register, clock gate or SRAM clock pin runs between tree cells and gets twice the
# default spacing on M2 to M7. The tree builder's own rules cover only its upper levels, and the buffers added later
# by the balancing and the leaf splits have none.
proc apply_trunk_rule {} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule clock_trunk]
  if {$rule eq "NULL"} {
    set rule [odb::dbTechNonDefaultRule_create $block clock_trunk]
    foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
      set layer [[ord::get_db_tech] findLayer $name]
      set layer_rule [odb::dbTechLayerRule_create $rule $layer]
      $layer_rule setWidth [$layer getWidth]
      $layer_rule setSpacing [expr {2 * [$layer getSpacing]}]
    }
  }
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK clk}} {
        incr sinks
      }
    }
    if {!$sinks && [$net getNonDefaultRule] ne $rule} {
      $net setNonDefaultRule $rule
    }
    if {!$sinks} {
      incr count
    }
  }
  return $count
}
