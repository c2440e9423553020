source [file join [file dirname [info script]] common.tcl]

suppress_message STA 1140

# Each timing view is written in a session with its own corner alone. With several corners loaded, the fast view
# takes the slow clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set tag [dict get {ss SS ff FF} $corner]

read_db $build/final/nilgiri_itic.odb

set out_dir $build/views
file mkdir $out_dir

foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach vt {LVT RVT SLVT} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_${date}.lib*]
  }
}
foreach master $macro_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}

# The constraints pick the register that the port budgets count from by its clock arrival, which differs between
# the corners, so every corner has a hand-off SDC of each mode. OpenSTA cannot drop constraints once read, so the
# shift mode has a session of its own, on the SPEF of the corner's own session.
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) eq "shift"} {
  read_spef $out_dir/nilgiri_itic.$corner.spef
  set ::clock_tree_built 1
  read_sdc constraints/nilgiri_itic.shift.sdc
  read_spef $out_dir/nilgiri_itic.$corner.spef
  write_sdc -no_timestamp $out_dir/nilgiri_itic.shift.$corner.sdc
  exit
}

# parasitics
# ASAP7 has one set of extraction rules, so both corners carry the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/nilgiri_itic.$corner.spef
read_spef $out_dir/nilgiri_itic.$corner.spef

# timing model
# The model is written under the functional constraints, drivers included, so that every arc sees the slew of the
# budgets' BUFx4 at its pin. write_timing_model sets the derates aside, so annotate_view.tcl sets the arcs to the flat
# timing with them and adds the pin limits. The SPEF is read again after the SDC, which sets the port loads.
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $out_dir/nilgiri_itic.$corner.spef
set_clock_latency -source 0 [all_clocks]
set view $out_dir/nilgiri_itic_$corner.lib
write_timing_model -library_name nilgiri_itic_$corner -cell_name nilgiri_itic $view

# write_timing_model leaves the nets of the output ports without their extracted wire, so the SPEF is read once more
# before the view is annotated.
read_spef $out_dir/nilgiri_itic.$corner.spef
source [file join [file dirname [info script]] annotate_view.tcl]

# abstract and constraints
# The hand-off SDC is written from the full constraints, with the port budgets resolved against this layout.
unset_clock_latency -source [all_clocks]
write_sdc -no_timestamp $out_dir/nilgiri_itic.func.$corner.sdc
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/nilgiri_itic.lef
}
