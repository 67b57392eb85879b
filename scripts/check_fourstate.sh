#!/usr/bin/env bash
set -uo pipefail

work=${FOURSTATE_WORK:-build/checks/fourstate}
if [ $# -gt 0 ]; then
  files="$*"
else
  files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
fi
bench=${FOURSTATE_TB:-tb/fourstate_tb.sv}
for file in $files $bench tb/models/*.v; do
  if [ ! -f "$file" ]; then
    echo "check_fourstate: missing $file"
    echo "check_fourstate: FAIL"
    exit 1
  fi
done
rm -rf $work
mkdir -p $work

# ELABORATE
# Icarus can't read the RTL's whole-array assignments, so Yosys elaborates it into plain
# Verilog first. Only proc runs: no optimisation, and no register gets an initial value.
# The SRAMs and the clock gate stay black boxes here and get their models in Icarus.
TMPDIR=/tmp yosys -q -p "read_verilog -lib tb/models/*.v; read_slang $files --top dmr; proc; \
  write_verilog -noattr $work/dmr_elaborated.v" > $work/elaborate.log 2>&1 || {
  tail -20 $work/elaborate.log
  echo "check_fourstate: FAIL"
  exit 1
}

# SIMULATE
iverilog -g2012 -o $work/fourstate.vvp -s fourstate_tb $bench tb/models/*.v \
  $work/dmr_elaborated.v > $work/compile.log 2>&1 || {
  head -20 $work/compile.log
  echo "check_fourstate: FAIL"
  exit 1
}
timeout 600 vvp -n $work/fourstate.vvp > $work/sim.log 2>&1
grep -v 'finish called' $work/sim.log
if grep -qx 'fourstate: PASS' $work/sim.log; then
  echo "check_fourstate: PASS"
else
  echo "check_fourstate: FAIL"
  exit 1
fi
