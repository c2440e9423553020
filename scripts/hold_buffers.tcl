source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow routing.tcl]
source [file join [file dirname [info script]] .. flow restitch.tcl]

suppress_message STA 1111
suppress_message STA 1140

# stage and flow
# HOLD_FLOW=1.1 times as release 1.1's stages did (the platform's wire RC, signals on M2 to M7, margins of 10 ps at the
# tree and 20 at global route); the default is the current flow, which repairs hold at global route alone.
set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : ""}]
set flow [expr {[info exists ::env(HOLD_FLOW)] && $::env(HOLD_FLOW) ne "" ? $::env(HOLD_FLOW) : "current"}]
if {$flow ni {1.1 current}} {
  fail "HOLD_FLOW must be 1.1 or empty"
}
switch -- $stage {
  cts {
    if {$flow ne "1.1"} {
      fail "the current flow repairs no hold at the tree stage"
    }
    set corners {ss tt ff}
    set margin 10
  }
  groute {
    set corners {ss ff}
    set margin [expr {$flow eq "1.1" ? 20 : 14}]
  }
  default {
    fail "HOLD_STAGE must be cts or groute"
  }
}
set layers {M2-M7 M4-M7}

# Removing the global route stage's buffers changes some thousand nets, which are routed again on their own by
# default, as the stage does after its repairs, or with the whole design (HOLD_REROUTE=full).
set reroute incremental
if {[info exists ::env(HOLD_REROUTE)] && $::env(HOLD_REROUTE) ne ""} {
  set reroute $::env(HOLD_REROUTE)
}
if {$reroute ni {incremental full}} {
  fail "HOLD_REROUTE must be incremental or full"
}
if {![info exists ::env(HOLD_OUT)] || $::env(HOLD_OUT) eq ""} {
  fail "HOLD_OUT is not set"
}
set out_dir $::env(HOLD_OUT)
file mkdir $out_dir
foreach file [list $build/cts/nilgiri_itic.odb $build/$stage/nilgiri_itic.odb $func_sdc] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
set started [clock seconds]

proc hold_buffer_names {block} {
  set names {}
  foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# The global route stage's buffers are those that the tree stage's database lacks, so that database is read on its
# own beside the stage's.
set tree_db [odb::dbDatabase_create]
odb::read_db $tree_db $build/cts/nilgiri_itic.odb
set tree_names [hold_buffer_names [[$tree_db getChip] getBlock]]

read_db $build/$stage/nilgiri_itic.odb
read_corners $corners
source $platform/setRC.tcl
if {$flow ne "1.1"} {
  source [file join [file dirname [info script]] .. flow wire_rc.tcl]
}
set block [ord::get_db_block]
set stage_names [hold_buffer_names $block]
set names {}
set dropped 0
if {$stage eq "cts"} {
  set names $stage_names
} else {
  set known {}
  foreach name $tree_names {
    dict set known $name 1
  }
  foreach name $stage_names {
    if {[dict exists $known $name]} {
      dict unset known $name
    } else {
      lappend names $name
    }
  }
  set dropped [dict size $known]
}
if {![llength $names]} {
  fail "no hold buffers of the $stage stage found"
}

# names and masters
set patterns {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match hold* [$inst getName]] || [string match HB* $master]} {
    regsub -all {\d+} [$inst getName] N pattern
    dict incr patterns [list $pattern $master]
  }
}
set masters {}
foreach name $names {
  dict incr masters [[[$block findInst $name] getMaster] getName]
}

# served endpoints
# Each buffer's fanout is followed through buffers in the database. A buffer that reaches a gate is marked as
# working through logic, and its endpoints are the timing endpoints of its fanout cone.
proc through_logic {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[scan_buffer $load]} {
        lappend nets [[scan_output $load] getNet]
      } elseif {![$master isBlock] && ![regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} {
        return 1
      }
    }
  }
  return 0
}

set classes {}
set pins {}
set served {}
set logic {}
foreach name $names {
  set output [get_pins -of_objects [get_cells $name] -filter "direction==output"]
  set ends {}
  foreach pin [get_fanout -from $output -endpoints_only -flat] {
    set end [get_full_name $pin]
    if {![dict exists $classes $end]} {
      dict set classes $end [endpoint_class $pin]
      dict set pins $end $pin
    }
    lappend ends $end
  }
  if {![llength $ends]} {
    fail "hold buffer $name reaches no timing endpoint"
  }
  dict set served $name $ends
  dict set logic $name [through_logic [$block findInst $name]]
}
set traced [clock seconds]

# removal
# remove_buffers takes every buffer of the design, the clock tree included, when what it is given matches nothing.
# The names are therefore passed as separate arguments (a single list argument matches nothing), checked first, and
# the instance count is checked after.
if {[llength [get_cells $names]] != [llength $names]} {
  fail "[llength $names] hold buffers named, [llength [get_cells $names]] found"
}
proc clock_cells {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp {^(clkbuf|clkdelay|clkleaf|clkskew|delaybuf)} [$inst getName]]} {
      incr count
    }
  }
  return $count
}
proc unrouted_signal_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {![llength [$net getGuides]]} {
      incr count
    }
  }
  return $count
}
set instances [llength [$block getInsts]]
set clock_count [clock_cells $block]

# remove_buffers joins the global routes of each buffer's two nets, but those of a chain of buffers miss some of their
# pins, and the estimate then leaves those pins without wire (EST-0026). The routes are read into the router before
# the removal, so that the changed nets can be routed again.
if {$stage eq "groute"} {
  set unrouted [unrouted_signal_nets $block]
  estimate_parasitics -global_routing
  set_routing_layers -signal [lindex $layers 0] -clock [lindex $layers 1]
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -start_incremental
}
remove_buffers {*}$names
if {$stage eq "groute"} {
  global_route -end_incremental
  if {$reroute eq "full"} {
    global_route
  }
}
set removed [expr {$instances - [llength [$block getInsts]]}]
if {$removed != [llength $names]} {
  fail "remove_buffers took $removed instances for [llength $names] hold buffers"
}
foreach name $names {
  if {[$block findInst $name] ne "NULL"} {
    fail "hold buffer $name is still in the design"
  }
}
if {[clock_cells $block] != $clock_count} {
  fail "the clock tree lost [expr {$clock_count - [clock_cells $block]}] cells"
}

# parasitics and constraints
# As in each stage before its hold repair, with the scan enable free. A net left without a global route would be
# timed without wire.
if {$stage eq "cts"} {
  set_wire_rc -clock -layer M5
  set estimate -placement
} else {
  set bare [expr {[unrouted_signal_nets $block] - $unrouted}]
  if {$bare > 0} {
    fail "removing the buffers left $bare nets without global routes"
  }
  set estimate -global_routing
}
estimate_parasitics $estimate
set ::clock_tree_built 1
read_sdc $func_sdc
check_constraints
unset_case_analysis [get_ports scan_en]
if {$stage eq "cts"} {
  set_false_path -from [get_ports scan_en]
} else {
  set_false_path -setup -from [get_ports scan_en]
}
estimate_parasitics $estimate

# hold slack before repair
# Only endpoints under the margin are listed, each with its worst corner.
set worst {}
foreach corner $corners {
  foreach end [find_timing_paths -path_delay min -scenes $corner -slack_max $margin -group_path_count 1000000 \
    -endpoint_path_count 1] {
    set pin [$end pin]
    set name [get_full_name $pin]
    set slack [sta::time_sta_ui [$end slack]]
    if {$slack >= $margin} continue
    if {![dict exists $classes $name]} {
      dict set classes $name [endpoint_class $pin]
      dict set pins $name $pin
    }
    if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
      dict set worst $name [list $slack $corner]
    }
  }
}
set timed [clock seconds]

# A buffer that works through logic is counted for the endpoints of its cone that were under the margin, or for the
# whole cone when none was.
set buffers_of {}
set classes_of {}
set idle 0
foreach name $names {
  set ends [dict get $served $name]
  if {[dict get $logic $name]} {
    set needy {}
    foreach end $ends {
      if {[dict exists $worst $end]} {
        lappend needy $end
      }
    }
    if {[llength $needy]} {
      set ends $needy
      dict set served $name $ends
    } else {
      incr idle
    }
  }
  foreach end $ends {
    dict lappend buffers_of $end $name
  }
  dict set classes_of $name [lsort -unique [lmap end $ends {dict get $classes $end}]]
}

proc worst_slack {ends} {
  set lowest ""
  foreach end $ends {
    if {[dict exists $::worst $end]} {
      set slack [lindex [dict get $::worst $end] 0]
      if {$lowest eq "" || $slack < $lowest} {
        set lowest $slack
      }
    }
  }
  return $lowest
}

proc slack_group {slack margin} {
  if {$slack eq "" || $slack >= $margin} {
    return above
  }
  return [expr {$slack < 0 ? "negative" : "margin"}]
}

# scan hops
# Each scan input with a buffer of the stage is timed again at every corner. The launching clock arrives at the
# register's clock pin, the pin before the path's startpoint, and is the earliest arrival there at the corner. The
# pessimism removed on the common clock path then follows from the path's skew, which also holds the uncertainty, and
# from its required time, which holds the uncertainty with the other sign.
proc launch_clock_arrival {path corner} {
  set pins [$path pins]
  set index [lsearch -exact $pins [[$path start_path] pin]]
  if {$index < 0} {
    fail "the start of the path to [get_full_name [$path pin]] is not on it"
  }
  set clock_pin [lindex $pins $index+1]
  set vertex [lindex [$clock_pin vertices] 0]
  set earliest ""
  set paths [$vertex path_iterator rise min]
  while {[$paths has_next]} {
    set clock_path [$paths next]
    if {[regexp {^\S+ (\S+) } [$clock_path tag] -> scene] && $scene eq $corner} {
      set arrival [sta::time_sta_ui [$clock_path arrival]]
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
      }
    }
  }
  $paths finish
  if {$earliest eq ""} {
    fail "no clock arrival at [get_full_name $clock_pin] at $corner"
  }
  return $earliest
}

set hops {}
foreach end [lsort [dict keys $buffers_of]] {
  if {[dict get $classes $end] ne "scan_si"} continue
  set pin [dict get $pins $end]
  set capture [[sta::sta_to_db_pin $pin] getInst]
  lassign [scan_walk [[sta::sta_to_db_pin $pin] getNet]] kind source
  if {$kind eq "port"} {
    set relation port
  } elseif {[scan_leaf $source] eq [scan_leaf $capture]} {
    set relation same
  } else {
    set relation other
  }
  set figures {}
  foreach corner $corners {
    set chosen ""
    foreach path_end [find_timing_paths -path_delay min -to $pin -scenes $corner -group_path_count 1 \
      -endpoint_path_count 1] {
      set slack [sta::time_sta_ui [$path_end slack]]
      if {$chosen ne "" && $slack >= [lindex $chosen 0]} continue
      if {$relation eq "port"} {
        set chosen [list $slack "" "" "" ""]
        continue
      }
      set launch [launch_clock_arrival [$path_end path] $corner]
      lassign [lmap value [list [$path_end target_clk_delay] [$path_end margin] [$path_end data_required_time] \
        [$path_end clk_skew]] {sta::time_sta_ui $value}] arrival hold required skew
      set credit [expr {(($launch - $arrival - $skew) + ($arrival + $hold - $required)) / 2}]
      set chosen [list $slack $launch $arrival $credit [expr {$arrival - $launch - $credit}]]
    }
    if {$chosen eq ""} {
      fail "no hold path ends at $end at $corner"
    }
    dict set figures $corner $chosen
  }
  dict set hops $end [list $relation [$source getName] $figures]
}
set finished [clock seconds]

# report
set report [open $out_dir/hold_buffers.$stage.txt w]
puts $report "stage $stage"
puts $report "database $build/$stage/nilgiri_itic.odb"
puts $report "corners $corners"
puts $report "hold_margin_ps $margin"
puts $report "parasitics [expr {$stage eq "cts" ? "placement" : "global_routing, $reroute reroute"}]"
puts $report "hold_buffers [llength $names]"
if {$stage ne "cts"} {
  puts $report "tree_stage_hold_buffers_kept [expr {[llength $stage_names] - [llength $names]}]"
  puts $report "tree_stage_hold_buffers_gone $dropped"
}

puts $report ""
puts $report [format "%-24s %-24s %8s" name_pattern master instances]
foreach key [lsort [dict keys $patterns]] {
  puts $report [format "%-24s %-24s %8d" {*}$key [dict get $patterns $key]]
}
puts $report ""
puts $report [format "%-24s %8s" stage_hold_master buffers]
foreach master [lsort [dict keys $masters]] {
  puts $report [format "%-24s %8d" $master [dict get $masters $master]]
}

# by class
set all_classes {scan_si d sram scan_se port}
puts $report ""
puts $report "buffers by the class of the endpoints they serve"
puts $report [format "%-8s %8s %8s %8s %8s" class buffers direct logic shared]
foreach class $all_classes {
  set total 0
  set direct 0
  set shared 0
  foreach name $names {
    set mine [dict get $classes_of $name]
    if {$class ni $mine} continue
    incr total
    if {![dict get $logic $name]} {
      incr direct
    }
    if {[llength $mine] > 1} {
      incr shared
    }
  }
  puts $report [format "%-8s %8d %8d %8d %8d" $class $total $direct [expr {$total - $direct}] $shared]
}
set combinations {}
foreach name $names {
  dict incr combinations [join [dict get $classes_of $name] +]
}
puts $report ""
puts $report [format "%-32s %8s" classes buffers]
foreach combination [lsort [dict keys $combinations]] {
  puts $report [format "%-32s %8d" $combination [dict get $combinations $combination]]
}
puts $report "logic_buffers_without_endpoint_under_margin $idle"

# before repair
puts $report ""
puts $report "endpoints under the margin before repair, and the buffers serving each class by the worst of them"
puts $report [format "%-8s %9s %9s %9s %9s %9s %9s %9s" class endpoints negative margin buffers negative margin \
  above]
foreach class [concat $all_classes all] {
  set counts {negative 0 margin 0}
  dict for {end values} $worst {
    if {$class eq "all" || [dict get $classes $end] eq $class} {
      dict incr counts [slack_group [lindex $values 0] $margin]
    }
  }
  set groups {negative 0 margin 0 above 0}
  set count 0
  foreach name $names {
    set ends {}
    foreach end [dict get $served $name] {
      if {$class eq "all" || [dict get $classes $end] eq $class} {
        lappend ends $end
      }
    }
    if {![llength $ends]} continue
    incr count
    dict incr groups [slack_group [worst_slack $ends] $margin]
  }
  puts $report [format "%-8s %9d %9d %9d %9d %9d %9d %9d" $class \
    [tcl::mathop::+ {*}[dict values $counts]] {*}[dict values $counts] $count {*}[dict values $groups]]
}

# scan hops
puts $report ""
puts $report "scan inputs with buffers of the stage, by the clock leaves of their hop"
puts $report [format "%-10s %9s %9s" hop endpoints buffers]
foreach relation {same other port} {
  set count 0
  set buffers 0
  foreach {end values} $hops {
    if {[lindex $values 0] eq $relation} {
      incr count
      incr buffers [llength [dict get $buffers_of $end]]
    }
  }
  puts $report [format "%-10s %9d %9d" $relation $count $buffers]
}

set raw {}
set net {}
set aligned 0
foreach {end values} $hops {
  lassign $values relation source figures
  if {$relation ne "other"} continue
  lassign [dict get $figures ff] - launch arrival credit skew
  lappend raw [expr {$arrival - $launch}]
  lappend net $skew
  set good 1
  dict for {corner numbers} $figures {
    lassign $numbers slack - - - skew
    if {$slack + max(0.0, $skew) < $margin} {
      set good 0
    }
  }
  incr aligned $good
}
puts $report ""
puts $report "hops between leaves at ff: capture less launch clock arrival, as timed and less the pessimism credit"
puts $report [format "%-14s %9s %9s" range_ps timed net]
set bounds {-inf 0 10 20 30 40 50 60 80 inf}
for {set i 0} {$i < [llength $bounds] - 1} {incr i} {
  set low [lindex $bounds $i]
  set high [lindex $bounds $i+1]
  set counts {}
  foreach values [list $raw $net] {
    set count 0
    foreach value $values {
      if {$value >= $low && $value < $high} {
        incr count
      }
    }
    lappend counts $count
  }
  puts $report [format "%-14s %9d %9d" "$low to $high" {*}$counts]
}
foreach values [list $raw $net] label {timed net} {
  if {[llength $values]} {
    set values [lsort -real $values]
    puts $report [format "%s_min_median_max_ps %.1f %.1f %.1f" $label [lindex $values 0] \
      [lindex $values [expr {[llength $values] / 2}]] [lindex $values end]]
  }
}
puts $report "hops_between_leaves [llength $net]"
puts $report "at_or_above_margin_if_capture_no_later_than_launch $aligned"

puts $report ""
puts $report [format "run_time_s trace %d removal_and_timing %d scan_hops %d total %d" [expr {$traced - $started}] \
  [expr {$timed - $traced}] [expr {$finished - $timed}] [expr {[clock seconds] - $started}]]
close $report

# endpoint lists
set handle [open $out_dir/hold_endpoints.$stage.txt w]
puts $handle [format "%-8s %9s %-6s %7s  %s" class slack_ps corner buffers endpoint]
foreach end [lsort -unique [concat [dict keys $worst] [dict keys $buffers_of]]] {
  set slack ">=$margin"
  set corner -
  if {[dict exists $worst $end]} {
    lassign [dict get $worst $end] slack corner
    set slack [format %.1f $slack]
  }
  set count [expr {[dict exists $buffers_of $end] ? [llength [dict get $buffers_of $end]] : 0}]
  puts $handle [format "%-8s %9s %-6s %7d  %s" [dict get $classes $end] $slack $corner $count $end]
}
close $handle

set handle [open $out_dir/scan_hops.$stage.txt w]
puts $handle [format "%-6s %-6s %7s %9s %9s %9s %9s %9s  %s" hop corner buffers slack_ps launch_ps capture_ps \
  credit_ps skew_ps "endpoint <- launching flop"]
foreach {end values} $hops {
  lassign $values relation source figures
  dict for {corner numbers} $figures {
    set fields [lmap number $numbers {expr {$number eq "" ? "-" : [format %.1f $number]}}]
    puts $handle [format "%-6s %-6s %7d %9s %9s %9s %9s %9s  %s <- %s" $relation $corner \
      [llength [dict get $buffers_of $end]] {*}$fields $end $source]
  }
}
close $handle

puts [exec cat $out_dir/hold_buffers.$stage.txt]
