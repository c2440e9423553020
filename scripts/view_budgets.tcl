set check view_budgets
source [file join [file dirname [info script]] check_common.tcl]

set build [environment BUILD build]
set database [environment DATABASE $build/final/nilgiri_itic.odb]
set views [environment VIEWS $build/views]
set sdc [environment FUNC_SDC constraints/nilgiri_itic.func.sdc]
set out [environment OUT build/checks/view_budgets]
set threads [environment THREADS 2]
set step [environment VIEW_BUDGETS_STEP ""]
set corner [environment VIEW_BUDGETS_CORNER ""]

# port groups: name, direction, budget in ps, ports
set groups {
  rb_valid/rb_data               input  650 {rb_valid rb_data[*]}
  rb_ready                       output 650 {rb_ready}
  sd_ready                       input  400 {sd_ready}
  sd_valid/sd_data/sd_abort      output 450 {sd_valid sd_data[*] sd_abort}
  rst_n                          input  500 {rst_n}
  scan_in                        input  500 {scan_in[*]}
  scan_out                       output 500 {scan_out[*]}
}

# mean clock arrival
# One corner of the flat layout, with the functional constraints and the views stage's extraction of that corner.
# The mean is the one that the constraints count the budgets from, so it is taken from their own procedure.
if {$step eq "measure"} {
  set tag [string toupper $corner]
  if {![file readable $database]} {
    fail "$database is missing"
  }
  set files [corner_libraries $tag]
  suppress_message STA 1212
  read_db $database
  foreach file $files {
    read_liberty $file
  }

  # The constraints go in before the SPEF, because a load that they set after it is timed wrongly.
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $views/nilgiri_itic.$corner.spef

  set mean [mean_clock_arrival clk]
  if {$mean <= 0} {
    fail "no propagated clock arrival at the registers at $tag"
  }
  puts [format "mean_arrival %.3f" $mean]
  exit 0
}

# model timing
# A top of one nilgiri_itic instance, with the Liberty view of the corner and the library of the port driver only.
# The view's arcs include the insertion delay but no derate, because write_timing_model sets the derates of the
# constraints aside. None is added here either, so the arcs are timed at their nominal delay, where the flat timing
# takes 5% more.
if {$step eq "model"} {
  set tag [string toupper $corner]
  set mean [environment VIEW_BUDGETS_MEAN ""]
  if {![string is double -strict $mean]} {
    fail "no mean clock arrival for $tag"
  }
  read_liberty [lindex [glob $library/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib*] 0]
  read_liberty $views/nilgiri_itic_$corner.lib
  set_cmd_units -time ps -capacitance ff

  # top netlist
  set cell [sta::find_liberty_cell nilgiri_itic]
  if {$cell eq "NULL" || $cell eq ""} {
    fail "$views/nilgiri_itic_$corner.lib holds no cell nilgiri_itic"
  }
  set names {}
  set declarations {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus_bit] || [$port name] in {VDD VSS}} continue
    set range ""
    if {[$port is_bus]} {
      regexp {(\[\d+:\d+\])$} [$port bus_name] -> range
    }
    lappend names [$port name]
    lappend declarations "  [sta::liberty_port_direction $port] $range [$port name];"
  }
  $ports finish
  set netlist $out/top_$corner.v
  set file [open $netlist w]
  puts $file "module nilgiri_itic_top ([join $names {, }]);"
  puts $file [join $declarations "\n"]
  puts $file "  nilgiri_itic u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $netlist
  link_design nilgiri_itic_top

  # clock, drivers and loads
  create_clock -name clk -period 1000 [get_ports clk]
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup 30 [get_clocks clk]
  set_clock_uncertainty -hold 8 [get_clocks clk]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 10 [all_outputs]

  # budgets from the mean arrival
  # A delay on the port clock is counted from the clock edge at the port, so the mean is added to an input delay
  # and taken off an output delay.
  foreach {group direction budget patterns} $groups {
    set members [get_ports $patterns]
    if {$direction eq "input"} {
      set_input_delay -clock clk -max [expr {$mean + $budget}] $members
      set_input_delay -clock clk -min $mean $members
    } else {
      set_output_delay -clock clk -max [expr {$budget - $mean}] $members
      set_output_delay -clock clk -min [expr {-$mean}] $members
    }
  }

  # worst slack by group
  foreach {group direction budget patterns} $groups {
    set members [get_ports $patterns]
    set line [list budget $group [llength $members]]
    foreach side {max min} {
      set side_option [expr {$direction eq "input" ? "-from" : "-to"}]
      set ends [find_timing_paths $side_option $members -path_delay $side -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
      set worst ""
      foreach end $ends {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend line [expr {$worst eq "" ? "none" : [format %.1f $worst]}] [llength $ends]
    }
    puts $line
  }

  # worst paths
  set report $out/paths_$corner.rpt
  file delete $report
  foreach {group direction budget patterns} $groups {
    set side_option [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
      report_checks $side_option [get_ports $patterns] -path_delay $side -format full_clock_expanded \
        -fields {slew cap} -digits 1 >> $report
    }
  }
  exit 0
}

# inputs
file mkdir $out
set missing {}
foreach file [list $database $sdc $views/nilgiri_itic_ss.lib $views/nilgiri_itic_ff.lib \
  $views/nilgiri_itic.ss.spef $views/nilgiri_itic.ff.spef] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  fail "missing [join $missing {, }]"
}
foreach tool {openroad sta} {
  if {[auto_execok $tool] eq ""} {
    fail "$tool is not installed"
  }
}

# one session per corner and tool
# A session with both corners loaded mixes them, so each corner measures its mean and times its view alone.
set ::env(BUILD) $build
set ::env(DATABASE) $database
set ::env(VIEWS) $views
set ::env(FUNC_SDC) $sdc
set ::env(OUT) $out
set failures {}
set results {}
set means {}
foreach corner {ss ff} {
  set ::env(VIEW_BUDGETS_CORNER) $corner

  set ::env(VIEW_BUDGETS_STEP) measure
  set log $out/measure_$corner.log
  catch {exec openroad -no_splash -exit -threads $threads [info script] >& $log}
  set text [read [set file [open $log]]][close $file]
  if {![regexp -line {^mean_arrival (-?[0-9.]+)$} $text -> mean]} {
    set reason "see $log"
    regexp -line {^FAIL view_budgets: (.*)$} $text -> reason
    lappend failures "$corner: no mean clock arrival, $reason"
    continue
  }
  dict set means $corner $mean

  set ::env(VIEW_BUDGETS_STEP) model
  set ::env(VIEW_BUDGETS_MEAN) $mean
  set log $out/model_$corner.log
  catch {exec sta -no_splash -exit -threads $threads [info script] >& $log}
  set text [read [set file [open $log]]][close $file]
  if {[regexp -line {^FAIL view_budgets: (.*)$} $text -> reason]} {
    lappend failures "$corner: $reason"
    continue
  }
  foreach {group direction budget patterns} $groups {
    set setup none
    set hold none
    if {![regexp -line "^budget $group (\\d+) (\\S+) (\\d+) (\\S+) (\\d+)\$" $text \
        -> ports setup setup_ends hold hold_ends]} {
      lappend failures "$corner $group: no result, see $log"
    } elseif {$setup_ends < $ports || $hold_ends < $ports} {
      lappend failures "$corner $group: only $setup_ends setup and $hold_ends hold paths for $ports ports, see $log"
    } else {
      if {$setup < 0} {
        lappend failures [format "%s %s: setup slack %.1f ps against the %d ps %s budget" \
          $corner $group $setup $budget $direction]
      }
      if {$hold < 0} {
        lappend failures [format "%s %s: hold slack %.1f ps against the %d ps %s budget" \
          $corner $group $hold $budget $direction]
      }
    }
    dict set results $group $corner [list $setup $hold]
  }
}

# table
puts [format "%-26s %-9s %6s %9s %9s %9s %9s" group direction budget "setup SS" "hold SS" "setup FF" "hold FF"]
foreach {group direction budget patterns} $groups {
  set row [format "%-26s %-9s %6d" $group $direction $budget]
  foreach corner {ss ff} {
    foreach figure [expr {[dict exists $results $group $corner] ? [dict get $results $group $corner] : {- -}}] {
      append row [format " %9s" $figure]
    }
  }
  puts $row
}
set arrivals {}
foreach corner {ss ff} {
  set figure [expr {[dict exists $means $corner] ? "[format %.1f [dict get $means $corner]] ps" : "none"}]
  lappend arrivals "$figure at [string toupper $corner]"
}
puts "mean register clock arrival: [join $arrivals {, }]"

set detail "Liberty views in $views against the port budgets from the mean clock arrival on $database"
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL view_budgets $failure"
  }
  puts "FAIL view_budgets: [llength $failures] of the results failed, $detail"
  exit 1
}
puts "PASS view_budgets: every port group meets its setup and hold budget at SS and FF, $detail"
