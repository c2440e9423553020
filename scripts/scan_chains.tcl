# Scan-chain report
# Follows each chain of a database from scan_in[i] to scan_out[i], through buffers and hold cells, and prints its
# flop count and the x range of its flops' centres. It judges nothing: the chains' function is checked by
# make scan-shift-final. Anything that cannot be followed stops the report with an error.
proc stop {message} {
  puts "ERROR scan_chains: $message"
  exit 1
}

if {![info exists ::env(DATABASE)] || ![file readable $::env(DATABASE)]} {
  stop "DATABASE is not set to a readable file"
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the inputs that a net reaches through buffers and hold cells
proc loads {net} {
  set found {}
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return [list $nets $found]
}

set total 0
for {set chain 0} {$chain < 16} {incr chain} {
  set in [$block findBTerm "scan_in\[$chain\]"]
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$in eq "NULL" || $out eq "NULL"} {
    stop "chain $chain has no scan_in or scan_out port"
  }
  set net [$in getNet]
  set xs {}
  set seen [dict create]
  while {1} {
    lassign [loads $net] nets iterms
    set next {}
    foreach iterm $iterms {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend next $iterm
      }
    }
    set ends 0
    foreach n $nets {
      foreach bterm [$n getBTerms] {
        if {[$bterm getName] eq [$out getName]} {
          incr ends
        }
      }
    }
    if {[llength $next] + $ends != 1} {
      stop "chain $chain after [llength $xs] flops reaches [llength $next] scan inputs and $ends scan_out ports"
    }
    if {$ends} break
    set flop [[lindex $next 0] getInst]
    if {[dict exists $seen [$flop getName]]} {
      stop "chain $chain loops at [$flop getName]"
    }
    dict set seen [$flop getName] 1
    set box [$flop getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set qn [$flop findITerm QN]
    if {$qn eq "NULL" || [$qn getNet] eq "NULL"} {
      stop "[$flop getName] has no QN net"
    }
    set net [$qn getNet]
  }
  if {[llength $xs] == 0} {
    stop "chain $chain holds no flop"
  }
  incr total [llength $xs]
  puts [format "chain %d: %d flops, x %.1f to %.1f um" $chain [llength $xs] [tcl::mathfunc::min {*}$xs] \
    [tcl::mathfunc::max {*}$xs]]
}
puts "scan chains: 16 chains, $total flops"
