proc fail {message} {
  puts "FAIL $::check: $message"
  exit 1
}

proc environment {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}
set platform $::env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM

# The database in DATABASE is read once every other named input is found.
proc read_database {args} {
  foreach file $args {
    if {$file ne "" && ![file readable $file]} {
      fail "$file is missing"
    }
  }
  if {![info exists ::env(DATABASE)] || ![file readable $::env(DATABASE)]} {
    fail "no readable database in DATABASE"
  }
  read_db $::env(DATABASE)
}

# corner libraries
# The fakeram views are typical only, so every corner takes the same macro timing.
proc corner_libraries {tag} {
  set files [concat \
    [glob -nocomplain $::library/asap7sc7p5t_{AO,OA,SIMPLE}_{LVT,RVT,SLVT}_${tag}_nldm_211120.lib.gz] \
    [glob -nocomplain $::library/asap7sc7p5t_INVBUF_{LVT,RVT,SLVT}_${tag}_nldm_220122.lib.gz] \
    [glob -nocomplain $::library/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_${tag}_nldm_220123.lib]]
  if {[llength $files] != 15} {
    fail "found [llength $files] of the 15 $tag cell libraries in $::library"
  }
  foreach macro {fakeram_256x128 fakeram7_256x34 fakeram7_64x256} {
    lappend files $::library/$macro.lib
  }
  return $files
}

proc routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# ASAP7 has one set of extraction rules, so every corner reads the same parasitics.
proc extract_layout {spef} {
  file mkdir [file dirname $spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
}
