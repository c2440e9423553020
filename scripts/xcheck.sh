#!/usr/bin/env bash
set -uo pipefail

rtl_dir=${RTL_DIR:-rtl}
out=${OUT:-build/checks/xcheck}

fail() {
  echo "FAIL xcheck: $*"
  exit 1
}

# tools and sources
for tool in iverilog vvp; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
models="tb/models/fakeram_256x128.v tb/models/fakeram7_256x34.v tb/models/fakeram7_64x256.v tb/models/ICGx1_ASAP7_75t_R.v"
for file in $rtl_dir/nilgiri_itic.v $models scripts/xcheck_tb.sv; do
  [ -f $file ] || fail "$file is missing"
done

# build
# The bench's access counters live in a SystemVerilog package, which Icarus cannot assign. The check runs on run-time
# copies of the two counting macro models with their counter line taken out, and stops if a model does not have
# exactly one.
mkdir -p $out/models
counted=""
for model in $models; do
  if grep -q 'itic_access_pkg::' $model; then
    [ "$(grep -c 'itic_access_pkg::' $model)" -eq 1 ] || fail "$model has more than one access counter line"
    copy=$out/models/$(basename $model)
    grep -v 'itic_access_pkg::' $model > $copy
    model=$copy
  fi
  counted="$counted $model"
done
models=$counted
iverilog -g2012 -s xcheck_tb -o $out/xcheck.vvp $rtl_dir/*.v $models scripts/xcheck_tb.sv > $out/compile.log 2>&1 \
  || fail "iverilog stopped, see $out/compile.log"

# run
vvp -n $out/xcheck.vvp > $out/sim.log 2>&1
status=$?

# Assertions of the RTL may see unknown enables in the cycles before the reset has reached every unit. Those are
# counted and shown, and only a failure after the reset is released fails the check.
awk -v status=$status '
  /^xcheck: reset released at [0-9]+ ps$/ { released = 1; next }
  /^xcheck: / { next }
  /^PASS xcheck: / { verdict = "PASS"; detail = $0; next }
  /^FAIL xcheck: / { print; failed++; next }
  /^ERROR: .*:[0-9]+: *$/ { where = substr($2, 1, length($2) - 1); next }
  /^ +Time: [0-9]+ +Scope: / {
    if (released) { print "FAIL xcheck: assertion at " where " fails at " $2 " ps"; failed++ }
    else early++
    next
  }
  { print "FAIL xcheck: unparsed line: " $0; failed++ }
  END {
    if (early) print "xcheck: " early " assertion failures during reset, before every unit had cleared"
    if (status != 0) { print "FAIL xcheck: vvp exit status " status; failed++ }
    if (failed || verdict != "PASS") { if (!failed) print "FAIL xcheck: no verdict"; exit 1 }
    print detail
  }' $out/sim.log
