set check handoff_sdc
source [file join [file dirname [info script]] check_common.tcl]

set build [environment BUILD build]
set database [environment DATABASE $build/final/nilgiri_itic.odb]
set netlist [environment FINAL_NETLIST $build/final/nilgiri_itic.v]
set views [environment VIEWS $build/views]
set out [environment OUT build/checks/handoff_sdc]
set threads [environment THREADS 2]
set step [environment HANDOFF_STEP ""]
set mode [environment HANDOFF_MODE ""]
set corner [environment HANDOFF_CORNER ""]
set constraints [dict create \
  func [environment FUNC_SDC constraints/nilgiri_itic.func.sdc] \
  shift [environment SHIFT_SDC constraints/nilgiri_itic.shift.sdc]]
set modes [environment HANDOFF_MODES "func shift"]
set tolerance_ps 1.0

# worst slack in ps of the paths given by the options, or none
proc worst_slack {side args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {[$end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
}

proc report_figures {corner args} {
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  foreach {label options} [list all {} inputs [list -from $inputs] outputs [list -to $outputs]] {
    puts "figure $corner $label [worst_slack max {*}$options {*}$args] [worst_slack min {*}$options {*}$args]"
  }
}

# own timing of the final layout
# Each mode and corner has a session of its own, as in sign-off, so that the constraints count the budgets from the
# register nearest the mean clock arrival at that corner. The SPEF is read before the constraints, which then resolve
# the budgets against the extracted clock arrival, and again after them, because a load that they set is timed
# wrongly until it is.
if {$step eq "reference"} {
  set spef $views/nilgiri_itic.$corner.spef
  suppress_message STA 1212
  read_database [dict get $constraints $mode] $spef
  foreach file [corner_libraries [string toupper $corner]] {
    read_liberty $file
  }
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc [dict get $constraints $mode]
  set_propagated_clock [all_clocks]
  read_spef $spef
  foreach name [array names ::clock_arrival::chosen] {
    puts "reference_pin [lindex [split $name ,] 1]"
  }
  report_figures $corner
  exit 0
}

# hand-off SDC on the final netlist
# Every line that read_sdc prints lies between the two markers, and any warning or error there fails the check.
if {$step eq "handoff"} {
  set spef $views/nilgiri_itic.$corner.spef
  foreach file [corner_libraries [string toupper $corner]] {
    read_liberty $file
  }
  read_verilog $netlist
  link_design nilgiri_itic
  puts "read_sdc begin"
  if {[catch {read_sdc $views/nilgiri_itic.$mode.$corner.sdc} message]} {
    puts "Error: $message"
  }
  puts "read_sdc end"
  read_spef $spef

  # OpenSTA's check_setup prints only the count, so its list is taken from the command behind it.
  set errors [sta::check_timing_cmd 0 0 0 0 1 0 0]
  set unconstrained {}
  foreach error $errors {
    lappend unconstrained {*}[lrange $error 1 end]
  }
  puts "unconstrained [llength $unconstrained] [lrange $unconstrained 0 4]"
  report_figures $corner
  exit 0
}

# inputs
set missing {}
foreach file [list $database $netlist {*}[dict values $constraints] \
  {*}[lmap name {func.ss func.ff shift.ss shift.ff} {string cat $views/nilgiri_itic.$name.sdc}] \
  $views/nilgiri_itic.ss.spef $views/nilgiri_itic.ff.spef] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  fail "missing [join $missing {, }]"
}
foreach mode $modes {
  if {![dict exists $constraints $mode]} {
    fail "HANDOFF_MODES names $mode, not func or shift"
  }
}
foreach tool {openroad sta} {
  if {[auto_execok $tool] eq ""} {
    fail "$tool is not installed"
  }
}
file mkdir $out

proc session {tool step mode {corner ""}} {
  global out threads
  set ::env(HANDOFF_STEP) $step
  set ::env(HANDOFF_MODE) $mode
  set ::env(HANDOFF_CORNER) $corner
  set log $out/[join [concat $step $mode $corner] _].log
  catch {exec $tool -no_splash -exit -threads $threads [info script] >& $log}
  set handle [open $log]
  set text [read $handle]
  close $handle
  return [list $log $text]
}

# figures of one session and corner: {all inputs outputs} x {setup hold}
proc figures {text corner} {
  set found {}
  foreach label {all inputs outputs} {
    if {![regexp -line "^figure $corner $label (\\S+) (\\S+)\$" $text -> setup hold]} {
      return {}
    }
    foreach figure [list $setup $hold] {
      if {$figure ne "none" && ![string is double -strict $figure]} {
        return {}
      }
    }
    dict set found $label [list $setup $hold]
  }
  return $found
}

proc differ {handoff own} {
  if {$handoff eq "none" || $own eq "none"} {
    return [expr {$handoff ne $own}]
  }
  return [expr {abs($handoff - $own) > $::tolerance_ps}]
}

proc slack_text {figure} {
  if {$figure eq "none"} {
    return "no path"
  }
  return "[format %+.1f $figure] ps"
}

# sessions
# The own timing takes an openroad session and the hand-off SDC an sta session for each mode and corner. A mode needs
# sessions of its own because OpenSTA cannot drop constraints once read.
set ::env(BUILD) $build
set ::env(DATABASE) $database
set ::env(FINAL_NETLIST) $netlist
set ::env(VIEWS) $views
set ::env(OUT) $out
set ::env(FUNC_SDC) [dict get $constraints func]
set ::env(SHIFT_SDC) [dict get $constraints shift]
set failures {}
foreach mode $modes {
  set handoff_sdcs [lmap corner {ss ff} {string cat $views/nilgiri_itic.$mode.$corner.sdc}]
  set unmatched {}
  set unconstrained {}
  set chosen {}
  foreach corner {ss ff} {
    set tag [string toupper $corner]
    lassign [session openroad reference $mode $corner] own_log own_text
    lassign [session sta handoff $mode $corner] handoff_log handoff_text
    foreach {line pin} [regexp -all -inline -line {^reference_pin (\S+)$} $own_text] {
      lappend chosen "$pin at $tag"
    }

    # unmatched objects
    if {![regexp {read_sdc begin\n(.*)read_sdc end} $handoff_text -> sdc_lines]} {
      lappend failures "$mode read"
      puts "FAIL handoff_sdc $mode read: no result of read_sdc at $tag, see $handoff_log"
    } else {
      foreach line [split $sdc_lines "\n"] {
        if {[regexp -nocase {^(warning|error)} $line]} {
          lappend unmatched "$tag: [string trim $line]"
        }
      }
    }

    # unconstrained endpoints
    if {![regexp -line {^unconstrained (\d+) ?(.*)$} $handoff_text -> count first]} {
      lappend failures "$mode unconstrained"
      puts "FAIL handoff_sdc $mode unconstrained: no result at $tag, see $handoff_log"
    } elseif {$count} {
      lappend unconstrained "$count at $tag, first $first"
    }

    # slack against the layout's own timing
    set own [figures $own_text $corner]
    set handoff [figures $handoff_text $corner]
    if {![dict size $own] || ![dict size $handoff]} {
      lappend failures "$mode $corner slack"
      lassign [expr {[dict size $own] ? [list $handoff_log $handoff_text] : [list $own_log $own_text]}] log text
      set reason "see $log"
      regexp -line {^FAIL handoff_sdc: (.*)$} $text -> reason
      puts "FAIL handoff_sdc $mode $corner: no slack figures, $reason"
      continue
    }
    foreach label {all inputs outputs} {
      foreach side {setup hold} own_figure [dict get $own $label] handoff_figure [dict get $handoff $label] {
        set item [expr {$label eq "all" ? $side : "$label $side"}]
        set verdict PASS
        if {[differ $handoff_figure $own_figure] || ($label eq "all" && $own_figure eq "none")} {
          set verdict FAIL
          lappend failures "$mode $corner $item"
        }
        puts [format "%s handoff_sdc %s %s %s: worst slack %s with the hand-off SDC, %s in the layout's own timing" \
          $verdict $mode $corner $item [slack_text $handoff_figure] [slack_text $own_figure]]
      }
    }
  }

  # The budgets' reference register of each side, for the reader of a slack difference.
  set written {}
  foreach corner {ss ff} handoff_sdc $handoff_sdcs {
    set handle [open $handoff_sdc]
    set pins [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $handle]]]
    close $handle
    foreach pin $pins {
      lappend written "[regsub {^.*\{([^\}]+)\}.*$} $pin {\1}] at [string toupper $corner]"
    }
  }
  puts "handoff_sdc $mode: budgets counted from [expr {[llength $written] ? [join $written {, }] : "no register"}]\
    in the hand-off SDC and from [expr {[llength $chosen] ? [join $chosen {, }] : "no register"}] in the own timing"

  if {[llength $unmatched]} {
    lappend failures "$mode read"
    foreach line [lrange $unmatched 0 9] {
      puts "FAIL handoff_sdc $mode read: $line"
    }
  } elseif {"$mode read" ni $failures} {
    puts "PASS handoff_sdc $mode read: [join $handoff_sdcs { and }] match every object of $netlist"
  }
  if {[llength $unconstrained]} {
    lappend failures "$mode unconstrained"
    puts "FAIL handoff_sdc $mode unconstrained: [join $unconstrained {; }]"
  } elseif {"$mode unconstrained" ni $failures} {
    puts "PASS handoff_sdc $mode unconstrained: no unconstrained endpoint at SS or FF"
  }
}

set detail "hand-off SDCs in $views on $netlist against $database"
if {[llength $failures]} {
  puts "FAIL handoff_sdc: [join [lsort -unique $failures] {, }] failed, $detail"
  exit 1
}
puts "PASS handoff_sdc: [join $modes { and }] read cleanly and time within $tolerance_ps ps of the layout's own timing,\
  $detail"
