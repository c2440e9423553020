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

# derates and tolerance
# The chip times each view with the cell-delay derates that its comment gives, which reach only its clock-to-output
# arcs, and drives and loads its pins as the budgets say. The budgets are counted from the arrival of the register
# that stands for the mean in the constraints, late for setup and early for hold, as the flat timing counts them. A
# view that reads more slack than the flat timing by over the tolerance, in ps, fails.
set tolerance 1.0

# worst slack by group
# Each port is timed on its own, so that a port without a path shows in the count.
proc group_slacks {label groups} {
  foreach {group direction budget patterns} $groups {
    set members [get_ports $patterns]
    set line [list $label $group [llength $members]]
    foreach side {max min} {
      set worst ""
      set timed 0
      foreach port $members {
        set option [expr {$direction eq "input" ? "-from" : "-to"}]
        set ends [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends]} {
          incr timed
        }
        foreach end $ends {
          set slack [sta::time_sta_ui [$end slack]]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
      }
      lappend line [expr {$worst eq "" ? "none" : [format %.1f $worst]}] $timed
    }
    puts $line
  }
}

# flat timing
# One corner of the flat layout, with the functional constraints and the views stage's extraction of that corner. The
# mean comes from the constraints' own procedure, and the arrival of the register that they chose to stand for it is
# passed on to the view's session.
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
  set references [array names ::clock_arrival::chosen clk,*]
  if {[llength $references] != 1} {
    fail "the constraints name [llength $references] reference registers for clk at $tag"
  }
  set vertex [lindex [$::clock_arrival::chosen([lindex $references 0]) vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || $path eq ""} {
      fail "no $side arrival at the reference register [string range [lindex $references 0] 4 end]"
    }
    lappend times [format %.3f [sta::time_sta_ui [$path arrival]]]
  }
  puts "reference_arrival [string range [lindex $references 0] 4 end] [join $times]"
  group_slacks flat $groups
  exit 0
}

# model timing
# A top of one nilgiri_itic instance, with the Liberty view of the corner and the library of the port driver only.
if {$step eq "model"} {
  set tag [string toupper $corner]
  set reference [environment VIEW_BUDGETS_REFERENCE ""]
  if {[llength $reference] != 2 || ![string is double -strict [lindex $reference 0]] \
      || ![string is double -strict [lindex $reference 1]]} {
    fail "no reference register arrival for $tag"
  }
  lassign $reference early_reference late_reference
  set file [open $views/nilgiri_itic_$corner.lib]
  set text [read $file]
  close $file
  if {![regexp {derated by ([0-9.]+) early and ([0-9.]+) late} $text -> early late]} {
    fail "nilgiri_itic_$corner.lib gives no derate for the chip"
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

  # clock, drivers, loads and derates
  create_clock -name clk -period 1000 [get_ports clk]
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup 30 [get_clocks clk]
  set_clock_uncertainty -hold 8 [get_clocks clk]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 10 [all_outputs]
  set_timing_derate -early -cell_delay $early [get_lib_cells nilgiri_itic_$corner/nilgiri_itic]
  set_timing_derate -late -cell_delay $late [get_lib_cells nilgiri_itic_$corner/nilgiri_itic]

  # budgets from the reference arrival
  # A delay on the port clock is counted from the clock edge at the port, so the arrival is added to an input delay
  # and taken off an output delay.
  foreach {group direction budget patterns} $groups {
    set members [get_ports $patterns]
    if {$direction eq "input"} {
      set_input_delay -clock clk -max [expr {$late_reference + $budget}] $members
      set_input_delay -clock clk -min $early_reference $members
    } else {
      set_output_delay -clock clk -max [expr {$budget - $late_reference}] $members
      set_output_delay -clock clk -min [expr {-$early_reference}] $members
    }
  }

  group_slacks view $groups

  # worst paths
  set report $out/paths_$corner.rpt
  file delete $report
  foreach {group direction budget patterns} $groups {
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
      report_checks $option [get_ports $patterns] -path_delay $side -format full_clock_expanded \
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

set failures {}

# pin limits
# Every input pin of a view must carry its capacitance and a maximum transition, every output a maximum
# capacitance, and the view must name the script that added them.
foreach corner {ss ff} {
  set file [open $views/nilgiri_itic_$corner.lib]
  set text [read $file]
  close $file
  if {![regexp {comment\s*:\s*"[^"]*flow/annotate_view\.tcl[^"]*"} $text]} {
    lappend failures "$corner: nilgiri_itic_$corner.lib does not say that flow/annotate_view.tcl annotated it"
  }
  set lacking {}
  set pins 0
  set depth 0
  set open_groups {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(bus|pin)\("([^"]+)"\)\s*\{} $line -> kind name]} {
      lappend open_groups [list $kind $name [expr {$depth + 1}] {}]
    } elseif {[llength $open_groups] && [regexp {^\s*(\w+)\s*:\s*([^;]+);} $line -> key value]} {
      lassign [lindex $open_groups end] kind name level attributes
      if {$depth == $level} {
        dict set attributes $key [string trim $value]
        lset open_groups end [list $kind $name $level $attributes]
      }
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    while {[llength $open_groups] && $depth < [lindex $open_groups end 2]} {
      lassign [lindex $open_groups end] kind name level attributes
      set open_groups [lrange $open_groups 0 end-1]
      if {$kind ne "pin" || $name in {VDD VSS}} continue
      set direction ""
      foreach group [concat $open_groups [list [list $kind $name $level $attributes]]] {
        if {[dict exists [lindex $group 3] direction]} {
          set direction [dict get [lindex $group 3] direction]
        }
      }
      incr pins
      if {$direction ni {input output}} {
        lappend lacking "$name direction"
        continue
      }
      foreach attribute [dict get {input {capacitance max_transition} output max_capacitance} $direction] {
        if {![dict exists $attributes $attribute] || ![string is double -strict [dict get $attributes $attribute]]} {
          lappend lacking "$name $attribute"
        }
      }
    }
  }
  if {!$pins} {
    lappend failures "$corner: no pin found in nilgiri_itic_$corner.lib"
  }
  if {[llength $lacking]} {
    lappend failures "$corner: nilgiri_itic_$corner.lib lacks [llength $lacking] of its pin limits,\
      [join [lrange $lacking 0 4] {, }]"
  }
}

# one session per corner and tool
# A session with both corners loaded mixes them, so each corner measures its mean and flat slack, and times its view,
# alone.
set ::env(BUILD) $build
set ::env(DATABASE) $database
set ::env(VIEWS) $views
set ::env(FUNC_SDC) $sdc
set ::env(OUT) $out
set results {}
set means {}
set references {}
foreach corner {ss ff} {
  set ::env(VIEW_BUDGETS_CORNER) $corner

  set ::env(VIEW_BUDGETS_STEP) measure
  set log $out/measure_$corner.log
  catch {exec openroad -no_splash -exit -threads $threads [info script] >& $log}
  set flat [read [set file [open $log]]][close $file]
  if {![regexp -line {^mean_arrival (-?[0-9.]+)$} $flat -> mean]} {
    set reason "see $log"
    regexp -line {^FAIL view_budgets: (.*)$} $flat -> reason
    lappend failures "$corner: no mean clock arrival, $reason"
    continue
  }
  dict set means $corner $mean
  if {![regexp -line {^reference_arrival (\S+) (-?[0-9.]+) (-?[0-9.]+)$} $flat -> register early late]} {
    lappend failures "$corner: no reference register arrival, see $log"
    continue
  }
  dict set references $corner [list $register $early $late]

  set ::env(VIEW_BUDGETS_STEP) model
  set ::env(VIEW_BUDGETS_REFERENCE) [list $early $late]
  set log $out/model_$corner.log
  catch {exec sta -no_splash -exit -threads $threads [info script] >& $log}
  set model [read [set file [open $log]]][close $file]
  if {[regexp -line {^FAIL view_budgets: (.*)$} $model -> reason]} {
    lappend failures "$corner: $reason"
    continue
  }

  foreach {group direction budget patterns} $groups {
    set figures {}
    foreach label {view flat} text [list $model $flat] log [list $out/model_$corner.log $out/measure_$corner.log] {
      if {![regexp -line "^$label $group (\\d+) (\\S+) (\\d+) (\\S+) (\\d+)\$" $text \
          -> ports setup setup_ports hold hold_ports]} {
        lappend failures "$corner $group: no $label result, see $log"
        set figures {}
        break
      }
      if {$setup_ports < $ports || $hold_ports < $ports} {
        lappend failures "$corner $group: $label timing has setup paths from $setup_ports and hold paths from\
          $hold_ports of $ports ports, see $log"
        set figures {}
        break
      }
      lappend figures $setup $hold
    }
    if {![llength $figures]} continue
    lassign $figures setup hold flat_setup flat_hold
    dict set results $group $corner $figures

    if {$setup < 0} {
      lappend failures [format "%s %s: setup slack %.1f ps against the %d ps %s budget" \
        $corner $group $setup $budget $direction]
    }
    if {$hold < 0} {
      lappend failures [format "%s %s: hold slack %.1f ps against the %d ps %s budget" \
        $corner $group $hold $budget $direction]
    }
    foreach kind {setup hold} view [list $setup $hold] reference [list $flat_setup $flat_hold] {
      if {$view - $reference > $tolerance} {
        lappend failures [format "%s %s: %s slack %.1f ps in the view, %.1f ps flat, %.1f ps over" \
          $corner $group $kind $view $reference [expr {$view - $reference}]]
      }
    }
  }
}

# table
puts [format "%-26s %-9s %6s %6s %9s %9s %9s %9s %9s %9s" group direction budget corner "setup" "flat" "diff" \
  "hold" "flat" "diff"]
foreach {group direction budget patterns} $groups {
  foreach corner {ss ff} {
    set row [format "%-26s %-9s %6d %6s" $group $direction $budget [string toupper $corner]]
    if {[dict exists $results $group $corner]} {
      lassign [dict get $results $group $corner] setup hold flat_setup flat_hold
      foreach view [list $setup $hold] reference [list $flat_setup $flat_hold] {
        append row [format " %9.1f %9.1f %9.1f" $view $reference [expr {$view - $reference}]]
      }
    } else {
      append row [string repeat [format " %9s" -] 6]
    }
    puts $row
  }
}
foreach corner {ss ff} {
  if {[dict exists $references $corner]} {
    lassign [dict get $references $corner] register early late
    puts [format "reference register at %s: %s, %.1f ps early, %.1f ps late" [string toupper $corner] $register \
      $early $late]
  }
}
set arrivals {}
foreach corner {ss ff} {
  set figure [expr {[dict exists $means $corner] ? "[format %.1f [dict get $means $corner]] ps" : "none"}]
  lappend arrivals "$figure at [string toupper $corner]"
}
puts "mean register clock arrival: [join $arrivals {, }]"

set detail "Liberty views in $views against the port budgets and the flat timing of $database"
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL view_budgets $failure"
  }
  puts "FAIL view_budgets: [llength $failures] of the results failed, $detail"
  exit 1
}
puts "PASS view_budgets: every port group meets its setup and hold budget at SS and FF, and no view reads more\
  than $tolerance ps of slack over the flat timing, $detail"
