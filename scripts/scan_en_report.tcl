# Scan-enable settling report
# Times scan_en at SS in the shift mode on the final layout and reports when it settles: the latest arrival at any
# SE or clock-gate test-enable pin after the arrival at the port, and the worst slew over every pin of the scan
# enable's buffer tree. It measures and judges nothing; sign-off's slack check times these paths in the shift mode.
# Anything that cannot be measured stops the report with an error.
proc stop {message} {
  puts "ERROR scan_en_report: $message"
  exit 1
}

foreach name {DATABASE SPEF BUILD} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    stop "$name is not set to a readable file or folder"
  }
}
set sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/nilgiri_itic.shift.sdc"}]
if {![file readable $sdc]} {
  stop "$sdc is missing"
}

suppress_message STA 1212
read_db $::env(DATABASE)
set libraries [lsort [glob -nocomplain $::env(BUILD)/lib/*_SS_*.lib $::env(BUILD)/lib/fakeram*.lib]]
if {[llength $libraries] < 18} {
  stop "found [llength $libraries] SS and macro libraries under $::env(BUILD)/lib"
}
foreach file $libraries {
  read_liberty $file
}
set ::clock_tree_built 1
read_sdc $sdc
read_spef $::env(SPEF)

# the scan enable's tree: every net reached from the port through buffers and hold buffers
set block [ord::get_db_block]
set port [$block findBTerm scan_en]
if {$port eq "NULL"} {
  stop "no scan_en port"
}
set nets [list [$port getNet]]
set enables {}
set tree_pins {}
for {set i 0} {$i < [llength $nets]} {incr i} {
  foreach iterm [[lindex $nets $i] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    lappend tree_pins [$inst getName]/[[$iterm getMTerm] getName]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    } else {
      lappend enables [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {![llength $enables]} {
  stop "scan_en reaches no enable pin"
}

# latest arrival, both edges, SS, relative to the port's own arrival
proc latest {object name} {
  set vertex [lindex [$object vertices] 0]
  set worst ""
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set arrival [sta::time_sta_ui [[$paths next] arrival]]
      if {$worst eq "" || $arrival > $worst} {
        set worst $arrival
      }
    }
    $paths finish
  }
  if {$worst eq ""} {
    stop "no arrival at $name"
  }
  return $worst
}

sta::worst_slack_cmd max
set start [latest [sta::get_port_pin [get_ports scan_en]] scan_en]
set last_pin ""
set last 0
foreach pin $enables {
  set arrival [expr {[latest [get_pins $pin] $pin] - $start}]
  if {$last_pin eq "" || $arrival > $last} {
    set last $arrival
    set last_pin $pin
  }
}
set scenes [sta::scenes]
set worst_slew 0
set slew_pin ""
foreach pin $tree_pins {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  foreach edge {rise fall} {
    set slew [$vertex slew_scenes_string $edge $scenes max 0 3]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set slew_pin $pin
    }
  }
}
set buffers [expr {[llength $nets] - 1}]
set last_pin [string map {\\[ [ \\] ]} $last_pin]
set slew_pin [string map {\\[ [ \\] ]} $slew_pin]
puts [format "scan_en: %d enable pins, %d buffers; latest arrival %.1f ps after the port at SS, at %s" \
  [llength $enables] $buffers $last $last_pin]
puts [format "scan_en: worst slew %.1f ps at SS over %d tree pins, at %s" $worst_slew [llength $tree_pins] $slew_pin]
