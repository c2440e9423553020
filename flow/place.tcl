source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $build/pdn/nilgiri_itic.odb

set db [ord::get_db]
set block [ord::get_db_block]
set out_dir $build/place
file mkdir $out_dir/reports

# scan flops
# SDFH has pins that DFFHQN lacks, so odb cannot swap the master in place. Each flop is made anew under its own name
# before the constraints are read, because the path groups hold the instances that they name. Both flops store D
# inverted and drive QN from that state, so the polarity of every connection is kept.
set scan_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  $flop setSourceType NETLIST
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  lappend scan_flops $flop
}

# scan output ties
# The RTL ties each scan output low through a buffer, which drives nothing once the port is freed. They are removed
# before timing starts, because the resizer keeps pins of its own across the placement.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    set driver [$iterm getInst]
  }
  set inputs {}
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

for {set i 0} {$i < 16} {incr i} {
  set scan_out [$block findBTerm "scan_out\[$i\]"]
  set tie [$scan_out getNet]
  if {$tie ne "NULL"} {
    $scan_out disconnect
    remove_unloaded $tie
  }
}

# tie cells
# Synthesis maps every constant of the flat netlist to one tie cell, whose net then spans the die: on run R2 the
# routed tie-low net (13 loads, nine of them SRAM data inputs) reached a slew of 0.347 ns at u_seq.state[4]/D against
# the 0.32 ns limit. A tie cell has no timing arc, so only a shorter net helps. Each load gets a tie cell of its own,
# which global placement then puts beside it.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  repair_tie_fanout -separation 0.5 -verbose [get_name [get_property $lib_cell library]]/$cell/$port
}
global_connect
check_supply

# The scan pins are open until the chains are stitched, so the constraints are checked after that.
read_sdc $func_sdc
source $platform/setRC.tcl
source [file join [file dirname [info script]] wire_rc.tcl]
set_routing_layers -signal M2-M7 -clock M4-M7

# global placement
# Each timing-driven pass rebuffers the whole design, about 17 minutes at 100,000 cells, so there is one pass.
global_placement -timing_driven -timing_driven_net_reweight_overflow 30 -routability_driven -density 0.60

# scan chains
# The flops are cut into 16 groups of equal count from west to east. Each chain runs north through the west half of
# its group and back south through the east half, so it starts and ends at the south edge, where its pins are.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed {}
foreach flop $scan_flops {
  lappend placed [list $flop {*}[centre $flop]]
}
set placed [lsort -integer -index 1 $placed]
set count [llength $placed]
set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  set first [expr {$chain * $count / 16}]
  set middle [expr {(2 * $chain + 1) * $count / 32}]
  set last [expr {($chain + 1) * $count / 16 - 1}]
  set north [lsort -integer -increasing -index 2 [lrange $placed $first [expr {$middle - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $placed $middle $last]]
  lappend chains [concat $north $south]
}

set ports {}
for {set i 0} {$i < 16} {incr i} {
  set scan_in [$block findBTerm "scan_in\[$i\]"]
  lappend ports [list $i [lindex [$scan_in getFirstPinLocation] 1]]
}
set ports [lsort -integer -index 1 $ports]

set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $out_dir/reports/scan_chains.txt w]
foreach port $ports members $chains {
  set i [lindex $port 0]
  set scan_in [$block findBTerm "scan_in\[$i\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$i\]"]
    $scan_in connect $net
  }
  foreach member $members {
    set flop [lindex $member 0]
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
  }
  [$block findBTerm "scan_out\[$i\]"] connect $net
  puts $report [format "chain %2d flops %5d" $i [llength $members]]
}
close $report
check_constraints

# legalization and repair
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
check_macros
global_connect
check_supply
check_constraints

# placed timing
# Clocks are still ideal here.
proc group_summary {group} {
  set ends [find_timing_paths -path_group $group -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  set worst {}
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
  if {$worst eq ""} {
    fail "path group $group has no paths"
  }
  return [list $worst $total [llength $ends]]
}

set summary [open $out_dir/reports/timing.txt w]
puts $summary [format "%-8s %10s %12s %10s" group wns_ps tns_ps endpoints]
foreach group {enable taps clk} {
  report_checks -path_group $group -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $out_dir/reports/$group.setup.rpt
  lassign [group_summary $group] worst total endpoints
  puts $summary [format "%-8s %10.1f %12.1f %10d" $group $worst $total $endpoints]
}
puts $summary [format "%-8s %10.1f %12.1f" all [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $summary
puts [exec cat $out_dir/reports/timing.txt]
report_design_area

write_db $out_dir/nilgiri_itic.odb
