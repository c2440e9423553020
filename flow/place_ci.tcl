# The CI placement is flow/place.tcl with two edits: a stage folder of its own, and global placement at the same
# density without the timing-driven and routability passes, which take most of the release placement's run time.
# Each edit must match exactly once, so a change to flow/place.tcl stops this script instead of slipping past it.
set release [file join [file dirname [info script]] place.tcl]
set handle [open $release]
set script [read $handle]
close $handle

set edits {
  "set out_dir \$build/place\n"
  "set out_dir \$build/place_ci\n"
  "global_placement -timing_driven -timing_driven_net_reweight_overflow 30 -routability_driven -density 0.60\n"
  "global_placement -density 0.60\n"
}
foreach {from to} $edits {
  set count [regexp -all -- "***=$from" $script]
  if {$count != 1} {
    puts stderr "FAIL: flow/place.tcl holds '[string trim $from]' $count times, not once"
    exit 1
  }
  set script [string map [list $from $to] $script]
}

eval $script
