set check clock_skew
source [file join [file dirname [info script]] check_common.tcl]

set limit_ps 80.0
set sdc [environment FUNC_SDC constraints/nilgiri_itic.func.sdc]
set spef [environment SPEF ""]
set out [environment OUT build/checks/clock_skew]

read_database $sdc $spef

# corners
define_corners ss tt ff
foreach corner {ss tt ff} {
  foreach file [corner_libraries [string toupper $corner]] {
    read_liberty -corner $corner $file
  }
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# parasitics
# A given SPEF is read, a routed database is extracted with the platform's rules, and a placed one is estimated.
if {$spef eq "" && [routed]} {
  set spef $out/nilgiri_itic.spef
  extract_layout $spef
}
if {$spef ne ""} {
  foreach corner {ss tt ff} {
    read_spef -corner $corner $spef
  }
  set parasitics "parasitics from $spef"
} else {
  # Clock nets route on M4 to M7, so their estimate takes M5 rather than the platform's 51 ohm/um.
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement"
}

# sinks
set block [ord::get_db_block]
set registers 0
set macros 0
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  if {[string match fakeram* [[[$pin instance] cell] name]]} {
    incr macros
  } else {
    incr registers
  }
  lappend sinks $pin
}
if {$macros != 9 || $registers == 0} {
  fail "found $registers register and $macros SRAM clock pins"
}

# A tree is built when no sink hangs on the net of the clock port itself.
set failures 0
set root_net [[$block findBTerm clk] getNet]
set on_root 0
foreach iterm [$root_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [regexp {^(SDFH|DFF|ASYNC_DFF|DHL|DLL)} [$master getName]]} {
    incr on_root
  }
}
if {$on_root} {
  puts "FAIL clock_skew: no clock tree, $on_root sinks hang on the clock port's net"
  incr failures
}

# arrivals
# Each pin takes the mean of its early and late arrival of the rising edge, which leaves the 5% derates of the
# constraints out of the figure. A clock that is not propagated fails.
sta::worst_slack_cmd max
set arrivals {}
foreach pin $sinks {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> corner clock mark kind]} continue
      if {$clock ne "clk" || $mark ne "^"} continue
      if {$kind ne "prop"} {
        $paths finish
        fail "the clock reaches [get_full_name $pin] ideal"
      }
      set time [$path arrival]
      if {[dict exists $times $corner $side]} {
        set time [tcl::mathfunc::$side $time [dict get $times $corner $side]]
      }
      dict set times $corner $side $time
    }
    $paths finish
  }
  foreach corner {ss tt ff} {
    if {![dict exists $times $corner min] || ![dict exists $times $corner max]} {
      fail "no clock arrival at [get_full_name $pin] in corner $corner"
    }
    set early [expr {[dict get $times $corner min] * 1e12}]
    set late [expr {[dict get $times $corner max] * 1e12}]
    dict lappend arrivals $corner [list [expr {($early + $late) / 2}] [get_full_name $pin] $early $late]
  }
}

# skew
set worst 0.0
foreach corner {ss tt ff} {
  set sorted [lsort -real -index 0 [dict get $arrivals $corner]]
  lassign [lindex $sorted 0] earliest first_pin
  lassign [lindex $sorted end] latest last_pin
  set skew [expr {$latest - $earliest}]
  set latest_late [tcl::mathfunc::max {*}[lmap item $sorted {lindex $item 3}]]
  set earliest_early [tcl::mathfunc::min {*}[lmap item $sorted {lindex $item 2}]]
  set spread [expr {$latest_late - $earliest_early}]
  set worst [expr {max($worst, $skew)}]
  set verdict [expr {$skew <= $limit_ps ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%s clock_skew %s: %.1f ps, latency %.1f ps (%s) to %.1f ps (%s), %.1f ps from earliest early to latest late" \
    $verdict $corner $skew $earliest $first_pin $latest $last_pin $spread]
}

set detail [format "%.1f ps at most over %d register and %d SRAM clock pins, %s, limit %.0f ps" \
  $worst $registers $macros $parasitics $limit_ps]
if {$failures} {
  puts "FAIL clock_skew: $detail"
  exit 1
}
puts "PASS clock_skew: $detail"
