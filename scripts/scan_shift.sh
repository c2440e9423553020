#!/usr/bin/env bash
set -uo pipefail

design=${1:-}
out=${OUT:-build/checks/scan_shift}
threads=${THREADS:-2}

fail() {
  echo "FAIL scan_shift: $*"
  exit 1
}

# tools and inputs
for tool in yosys verilator; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
library=$FLOW_HOME/platforms/asap7/lib/NLDM
[ -n "$design" ] && [ -f "$design" ] || fail "no database or netlist at '$design'"
for file in scripts/scan_shift_tb.sv tb/models/ICGx1_ASAP7_75t_R.v tb/models/itic_access_pkg.sv \
  tb/models/fakeram_256x128.v tb/models/fakeram7_256x34.v tb/models/fakeram7_64x256.v; do
  [ -f $file ] || fail "$file is missing"
done
mkdir -p $out

# netlist
# Taps, fill and decap have no function and no Liberty model, so they are left out of the netlist.
case $design in
  *.odb)
    command -v openroad >/dev/null || fail "openroad is not installed"
    cat > $out/write_netlist.tcl <<EOF
read_db $design
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    if {[\$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [\$master getType]]} {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical $out/netlist.v
EOF
    openroad -no_splash -exit -threads $threads $out/write_netlist.tcl > $out/write_netlist.log 2>&1 \
      || fail "openroad could not write the netlist, see $out/write_netlist.log"
    netlist=$out/netlist.v
    ;;
  *.v)
    netlist=$design
    ;;
  *)
    fail "$design is neither an .odb nor a .v"
    ;;
esac
flops=$(grep -cE '^\s*SDFHx[0-9]+_ASAP7_75t_(L|R|SL)\s' $netlist)
[ "$flops" -gt 0 ] || fail "$netlist holds no scan flops"

# cell models
# Yosys turns the Liberty functions of the typical views into models. It skips the integrated clock gate, whose
# state table it cannot read, so every gate that the netlist uses gets a renamed copy of the project's model.
models=$out/cells.v
if [ ! -s $models ]; then
  commands=""
  for file in $library/asap7sc7p5t_{AO,OA,SIMPLE}_{L,R,SL}VT_TT_nldm_211120.lib.gz \
    $library/asap7sc7p5t_INVBUF_{L,R,SL}VT_TT_nldm_220122.lib.gz $library/asap7sc7p5t_SEQ_{L,R,SL}VT_TT_nldm_220123.lib; do
    [ -f $file ] || fail "$file is missing"
    commands="$commands read_liberty -ignore_miss_func $file;"
  done
  yosys -q -p "$commands write_verilog -noattr $models.part" > $out/cells.log 2>&1 \
    || fail "yosys could not read the Liberty views, see $out/cells.log"
  mv $models.part $models
fi
: > $out/more_cells.v
for gate in $(grep -oE '^\s*ICGx[0-9a-zA-Z]+_ASAP7_75t_(L|R|SL)\s' $netlist | sort -u); do
  sed "s/\bICGx1_ASAP7_75t_R\b/$gate/" tb/models/ICGx1_ASAP7_75t_R.v >> $out/more_cells.v
done

# A netlist written elsewhere may still hold taps, fill and decap, which get empty modules.
for cell in $(grep -oE '^\s*(TAPCELL|FILLER|DECAP)[0-9a-zA-Z_]*_ASAP7_75t_(L|R|SL)\s' $netlist | sort -u); do
  echo "module $cell (); endmodule" >> $out/more_cells.v
done

# build and run
# The run lasts twice the length of an even chain and 64 cycles more, so a whole chain's worth of pattern comes out
# behind the first. The C++ is compiled without optimization, which saves minutes of build for a run of a second.
cycles=$(( 2 * ((flops + 15) / 16) + 64 ))
verilator --binary --timing -j $threads -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Mdir $out/obj -o scan_shift_tb \
  $models $out/more_cells.v tb/models/itic_access_pkg.sv tb/models/fakeram_256x128.v tb/models/fakeram7_256x34.v \
  tb/models/fakeram7_64x256.v \
  $netlist scripts/scan_shift_tb.sv > $out/build.log 2>&1 \
  || fail "verilator stopped, see $out/build.log"
$out/obj/scan_shift_tb +verilator+quiet +cycles=$cycles +flops=$flops > $out/sim.log 2>&1
status=$?

awk -v status=$status -v flops=$flops '
  /^scan_shift: chain [0-9]+ length [0-9]+$/ { chains++; total += $5; next }
  /^PASS scan_shift: / { verdict = $0; next }
  /^FAIL scan_shift: / { print; failed++; next }
  /^- .*: Verilog \$finish$/ { next }
  { print "FAIL scan_shift: unparsed line: " $0; failed++ }
  END {
    if (status != 0) { print "FAIL scan_shift: the simulation exited with status " status; failed++ }
    if (!failed && (chains != 16 || total != flops)) { print "FAIL scan_shift: " chains " chains of " total " flops read"; failed++ }
    if (failed || verdict == "") { if (!failed) print "FAIL scan_shift: no verdict"; exit 1 }
    print verdict
  }' $out/sim.log
