# Sourced by views.tcl once write_timing_model has written $view, with the functional constraints, their derates and
# the corner's extraction still loaded.

proc arrival {pin rf side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $rf $side]
  if {$path eq "NULL" || $path eq ""} {
    fail "no $side $rf arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc report_text {args} {
  sta::redirect_string_begin
  {*}$args
  return [sta::redirect_string_end]
}

proc worst_limit {net kind} {
  set text [report_text report_check_types -max_$kind -verbose -net $net -digits 4]
  set label [dict get {slew "max slew" capacitance "max capacitance"} $kind]
  if {![regexp -line "^Pin (\\S+) (\\^|v)\\n$label\\s+(\[0-9.\]+)\\n\\S+\\s+(\[0-9.\]+)\\n-+\\nSlack\\s+(-?\[0-9.\]+)" \
      $text -> pin mark limit value slack]} {
    fail "no $label result on net [get_full_name $net]"
  }
  return [list $pin [dict get {^ rise v fall} $mark] $limit $value $slack]
}

# Linear between the two nearest loads, and beyond the ends, as OpenSTA reads a table of one axis.
proc table_value {axis values load} {
  if {$load <= [lindex $axis 0]} {
    set index 0
  } else {
    set index [expr {min([llength $axis] - 2, [lsearch -bisect -real $axis $load])}]
  }
  set x0 [lindex $axis $index]
  set x1 [lindex $axis $index+1]
  set y0 [lindex $values $index]
  set y1 [lindex $values $index+1]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc load_at_transition {axis values limit} {
  set previous_load ""
  foreach load $axis value $values {
    if {$value >= $limit} {
      if {$previous_load eq ""} {
        return $load
      }
      return [expr {$previous_load + ($load - $previous_load) * ($limit - $previous_value) / ($value - $previous_value)}]
    }
    set previous_load $load
    set previous_value $value
  }
  return [lindex $axis end]
}

# The pin, timing type and table of every line of the view.
proc view_context {lines} {
  set pin ""
  set type ""
  set table ""
  set contexts {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
      set table ""
    } elseif {[regexp {^\s*bus\(} $line]} {
      set pin ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set type ""
      set table ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
    } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} \
        $line -> table]} {
    }
    lappend contexts [list $pin $type $table]
  }
  return $contexts
}

proc numbers {text} {
  split [string map {" " ""} $text] ,
}

set file [open $view]
set lines [split [read $file] "\n"]
close $file
set contexts [view_context $lines]

# pin capacitances and clock-to-output tables
set capacitances {}
set tables {}
foreach line $lines context $contexts {
  lassign $context pin type table
  if {[regexp {^\s*capacitance\s*:\s*([0-9.]+)\s*;} $line -> value] && $pin ne ""} {
    dict set capacitances $pin $value
  } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> text]} {
    set axis [numbers $text]
  } elseif {[regexp {^\s*values\("([^"]*)"\)} $line -> text] && $type eq "rising_edge"} {
    dict set tables $pin $table [list $axis [numbers $text]]
  }
}

# derates of the constraints
set file [open $func_sdc]
set sdc [read $file]
close $file
set derates {}
foreach side {early late} {
  foreach type {cell_delay net_delay} {
    if {![regexp -line "^set_timing_derate -$side -$type (\[0-9.\]+)\\s*$" $sdc -> factor]} {
      fail "$func_sdc sets no global $side $type derate"
    }
    dict lappend derates $side $factor
  }
  if {[llength [lsort -unique [dict get $derates $side]]] != 1} {
    fail "$func_sdc derates cells and nets differently on the $side side"
  }
  dict set derates $side [lindex [dict get $derates $side] 0]
}

# pin drivers
# The arcs are measured here with the BUFx4 driving the extracted port net, but the chip's timing drives the view's
# lumped pin capacitance. The delay of that driver is taken from a separate OpenSTA run and taken off every arc, so
# that the chip adds it back.
set tag [string toupper $corner]
set probe_dir [file rootname $view]_probe
file mkdir $probe_dir
set inputs [lmap port [all_inputs] {get_full_name $port}]
set file [open $probe_dir/probe.v w]
puts $file "module probe ([join [lmap index [lsearch -all $inputs *] {format "a%d, y%d" $index $index}] {, }]);"
foreach index [lsearch -all $inputs *] {
  puts $file "  input a$index;\n  output y$index;\n  assign y$index = a$index;"
}
puts $file "endmodule"
close $file
set file [open $probe_dir/probe.tcl w]
puts $file "read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib*] 0]"
puts $file "read_verilog $probe_dir/probe.v\nlink_design probe\nset_cmd_units -time ps -capacitance ff"
puts $file "create_clock -name virtual -period 1000\nset_input_delay -clock virtual 0 \[all_inputs\]"
puts $file "set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \[all_inputs\]"
foreach name $inputs index [lsearch -all $inputs *] {
  if {![dict exists $capacitances $name]} {
    fail "$view has no capacitance at $name"
  }
  puts $file "set_load [dict get $capacitances $name] \[get_ports y$index\]"
}
puts $file {sta::find_timing_cmd 1
foreach port [all_outputs] {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach rf {rise fall} {
    puts "driver [get_full_name $port] $rf [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex $rf max] arrival]]"
  }
}}
close $file
if {[catch {exec sta -no_splash -exit $probe_dir/probe.tcl 2>@1} text]} {
  fail "the driver probe failed: $text"
}
set drivers {}
foreach {- index rf delay} [regexp -all -inline -line {^driver y(\d+) (rise|fall) ([0-9.eE+-]+)$} $text] {
  dict set drivers [lindex $inputs $index] $rf $delay
}
if {[dict size $drivers] != [llength $inputs]} {
  fail "the driver probe gave [dict size $drivers] of [llength $inputs] inputs, see $probe_dir"
}

# derated check arcs
# write_timing_model sets the derates aside, so each setup and hold arc is measured again here with them: the data
# path late and the clock path early for setup, the other way round for hold. The arc is the worst over the port's
# endpoints, as write_timing_model takes it.
set clock_port [get_ports clk]
set clock_pin [sta::get_port_pin $clock_port]
set checks {}
foreach name $inputs {
  if {$name eq "clk"} continue
  set port [get_ports $name]
  set pin [sta::get_port_pin $port]
  foreach rf {rise fall} {
    foreach side {max min} {
      set ends [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
      foreach end $ends {
        if {[$end is_output_delay] || [$end is_path_delay] || [$end is_unconstrained]} {
          fail "$name reaches [get_full_name [$end pin]] without a register, which the view cannot hold"
        }
        set clock_rf [dict get {^ rise v fall} [[$end target_clk_edge] transition]]
        set clock_side [expr {$side eq "max" ? "min" : "max"}]
        set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - [arrival $pin $rf $side] \
          - [dict get $drivers $name $rf]}]
        set clock [expr {[sta::time_sta_ui [$end target_clk_delay]] - [arrival $clock_pin $clock_rf $clock_side] \
          - [dict get $drivers clk $clock_rf]}]
        set margin [sta::time_sta_ui [$end margin]]
        if {$side eq "max"} {
          set value [expr {$data - $clock + $margin}]
          set type setup_[dict get {rise rising fall falling} $clock_rf]
        } else {
          set value [expr {$clock - $data + $margin}]
          set type hold_[dict get {rise rising fall falling} $clock_rf]
        }
        set key [list $name $type $rf]
        if {![dict exists $checks $key] || $value > [dict get $checks $key]} {
          dict set checks $key $value
        }
      }
    }
  }
}

# clock-to-output arcs
# One table serves both setup and hold, while the flat early and late arrivals differ by more than the derates. Each
# table keeps the shape that write_timing_model gives it and is moved to the flat arrival at the budgets' load, under
# the constraints' derate for the check that the view is used for (late at SS, early at FF). The other side takes a
# wider derate, the lowest early or highest late ratio of flat arrival to table over the outputs.
set primary [expr {$corner eq "ff" ? "min" : "max"}]
set secondary [expr {$corner eq "ff" ? "max" : "min"}]
set factor [dict get $derates [expr {$corner eq "ff" ? "early" : "late"}]]
set offsets {}
set ratios {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set load [expr {[sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]] \
    + [sta::capacitance_sta_ui [sta::port_ext_wire_cap $port max]] + [dict get $capacitances $name]}]
  foreach rf {rise fall} {
    foreach side [list $primary $secondary] {
      set times {}
      foreach end [find_timing_paths -${rf}_to $port -path_delay $side] {
        if {[get_full_name [lindex [[$end path] pins] end]] ne "clk"} {
          fail "the path to $name does not start at clk"
        }
        lappend times [sta::time_sta_ui [$end data_arrival_time]]
      }
      if {![llength $times]} {
        fail "no register reaches $name ($rf)"
      }
      dict set flat $side [expr {[tcl::mathfunc::$side {*}$times] - [arrival $clock_pin rise $side] \
        - [dict get $drivers clk rise]}]
    }
    set table cell_$rf
    if {![dict exists $tables $name $table]} {
      fail "$view has no $table table at $name"
    }
    set value [table_value {*}[dict get $tables $name $table] $load]
    set offset [expr {[dict get $flat $primary] / $factor - $value}]
    dict set offsets $name $rf $offset
    lappend ratios [expr {[dict get $flat $secondary] / ($value + $offset)}]
  }
}
if {$corner eq "ff"} {
  set early $factor
  set late [expr {ceil(1000 * [tcl::mathfunc::max {*}$ratios]) / 1000}]
} else {
  set early [expr {floor(1000 * [tcl::mathfunc::min {*}$ratios]) / 1000}]
  set late $factor
}

# pin limits
# An input may see no more transition than its worst pin leaves, counted back to the port. An output may take the
# load at which its driver meets its capacitance or transition limit, less the load of the block's own net.
set limits {}
set cells {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set net [[[sta::get_port_pin $port] term] net]
  set masters {}
  foreach pin [get_pins -of_objects $net] {
    lappend masters [get_property [get_cells -of_objects $pin] ref_name]
  }
  dict set cells $name [lsort -unique $masters]
  if {[sta::port_direction $port] eq "input"} {
    lassign [worst_limit $net slew] pin rf limit value slack
    set port_slew [sta::time_sta_ui [[lindex [[sta::get_port_pin $port] vertices] 0] slew $rf max]]
    dict set limits $name [expr {$port_slew + $slack}]
  } else {
    lassign [worst_limit $net capacitance] pin rf limit value slack
    set own [expr {$value - [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]] \
      - [sta::capacitance_sta_ui [sta::port_ext_wire_cap $port max]]}]
    lassign [worst_limit $net slew] - - slew_limit
    set load $limit
    foreach table {rise_transition fall_transition} {
      if {![dict exists $tables $name $table]} {
        fail "$view has no $table table at $name"
      }
      set load [expr {min($load, [load_at_transition {*}[dict get $tables $name $table] $slew_limit])}]
    }
    if {$load - $own <= 0} {
      fail "$name has no load left for the chip: limit [format %.2f $load] fF, own net [format %.2f $own] fF"
    }
    dict set limits $name [list $limit $slew_limit $own $load]
  }
}

# view text
set comment "Written by write_timing_model in flow/views.tcl at the $tag corner, with the setup and hold arcs\
  derated, the clock-to-output arcs set to the flat timing and the pin limits added by flow/annotate_view.tcl. Time\
  it with the cell delay of nilgiri_itic derated by [format %.3f $early] early and [format %.3f $late] late, no check\
  derate, and the budgets' BUFx4 driver and 10 fF load."
set written {}
set annotated {}
set text {}
foreach line $lines context $contexts {
  lassign $context pin type table
  if {[regexp {^\s*comment\s*:} $line] && $pin eq ""} {
    set line "  comment : \"$comment\";"
  } elseif {[regexp {^(\s*)values\("([^"]*)"\)(.*)$} $line -> indent values rest]} {
    set values [numbers $values]
    if {[regexp {^(setup|hold)_(rising|falling)$} $type] && $table in {rise_constraint fall_constraint}} {
      set key [list $pin $type [lindex [split $table _] 0]]
      if {![dict exists $checks $key]} {
        fail "$view has a $type arc at $pin ([lindex $key 2]) that the derated timing does not find"
      }
      set values [list [dict get $checks $key]]
      lappend written $key
    } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall}} {
      set offset [dict get $offsets $pin [string range $table 5 end]]
      set values [lmap value $values {expr {$value + $offset}}]
    } elseif {$type in {min_clock_tree_path max_clock_tree_path} && $table in {cell_rise cell_fall}} {
      set delay [dict get $drivers clk [string range $table 5 end]]
      set values [lmap value $values {expr {$value - $delay}}]
    } elseif {!($type eq "rising_edge" && $table in {rise_transition fall_transition})} {
      fail "$view has a $type $table table at $pin that annotate_view.tcl does not handle"
    }
    set line "${indent}values(\"[join [lmap value $values {format %.5f $value}] ,]\")$rest"
  } elseif {[regexp {^(\s*)capacitance\s*:} $line -> indent] && $pin ni {"" VDD VSS}} {
    if {![dict exists $limits $pin]} {
      fail "$view has a pin $pin that the design does not have"
    }
    lappend text $line
    lappend annotated $pin
    if {[llength [dict get $limits $pin]] == 1} {
      set line [format "%smax_transition : %.4f;" $indent [dict get $limits $pin]]
    } else {
      lassign [dict get $limits $pin] - - own load
      set line [format "%smax_capacitance : %.4f;" $indent [expr {$load - $own}]]
    }
  }
  lappend text $line
}
foreach key [dict keys $checks] {
  if {$key ni $written} {
    fail "the derated timing finds a [lindex $key 1] arc at [lindex $key 0] ([lindex $key 2]) that $view lacks"
  }
}
foreach name [dict keys $limits] {
  if {$name ni $annotated} {
    fail "$view has no capacitance at $name"
  }
}

set file [open $view w]
puts -nonewline $file [join $text "\n"]
close $file

# summary
set shifts [concat {*}[lmap {name rfs} $offsets {dict values $rfs}]]
puts [format "view %s: %d check arcs derated, clock-to-output arcs moved by %.2f to %.2f ps, derate %.3f early and\
  %.3f late, clk driver %.2f ps" $view [llength $written] [tcl::mathfunc::min {*}$shifts] \
  [tcl::mathfunc::max {*}$shifts] $early $late [dict get $drivers clk rise]]
foreach name [dict keys $limits] {
  set figures [dict get $limits $name]
  if {[llength $figures] == 1} {
    puts [format "view pin %-16s input  max_transition %7.2f ps, cells %s" $name $figures [dict get $cells $name]]
  } else {
    lassign $figures capacitance_limit slew_limit own load
    puts [format "view pin %-16s output max_capacitance %7.2f fF (driver limit %.2f fF, %.0f ps transition at\
      %.2f fF, own net %.2f fF), cells %s" $name [expr {$load - $own}] $capacitance_limit $slew_limit $load $own \
      [dict get $cells $name]]
  }
}
