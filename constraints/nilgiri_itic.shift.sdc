set_cmd_units -time ps -capacitance ff

proc must_match {query patterns} {
  set found {}
  foreach pattern $patterns {
    set matched [$query $pattern]
    if {![llength $matched]} {
      error "constraints: $query $pattern matches nothing"
    }
    lappend found {*}$matched
  }
  return $found
}

# clock
create_clock -name clk -period 10000 [must_match get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The fakeram views are typical only, so the macros carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [must_match get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [must_match get_lib_cells */fakeram*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port
# scan_en is left free, so its paths to the SE pins and the clock gates' test enables are timed against its port
# budget. The flops' D paths and the functional clock-gate enables are then timed at the shift period as well.
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs
