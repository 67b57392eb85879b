#!/usr/bin/env bash
set -uo pipefail

input=${1:-build/flow/results/asap7/dmr/base/6_final.v}
work=${SCAN_WORK:-build/checks/scan}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

if [ ! -f "$input" ]; then
  echo "check_scan: no netlist or database at $input"
  echo "check_scan: FAIL"
  exit 1
fi
rm -rf $work
mkdir -p $work

# CHAIN TRACE
SCAN_INPUT=$input SCAN_WORK=$work FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
  openroad -no_init -threads 2 -exit scripts/scan_chains.tcl > $work/trace.log 2>&1
traced=$?
grep -E '^(CHECK|chain|scan trace)' $work/trace.log
if [ ! -s $work/netlist.v ] || [ ! -s $work/chains.txt ]; then
  tail -5 $work/trace.log
  echo "check_scan: FAIL"
  exit 1
fi

# STATED LENGTHS
# With SCAN_STATED, the traced chains must have the lengths and parities that the named
# document states in its chain table (rows of chain, flops, and unchanged or inverted).
stated_ok=1
if [ -n "${SCAN_STATED:-}" ]; then
  if [ ! -f "$SCAN_STATED" ]; then
    echo "check_scan: no document at $SCAN_STATED"
    stated_ok=0
  else
    sed -nE 's/^([0-7]) +([0-9],?[0-9]{3}) +(unchanged|inverted) *$/\1 \2 \3/p' "$SCAN_STATED" | \
      awk '{ gsub(",", "", $2); print $1, $2, ($3 == "inverted") }' | sort -n > $work/stated.txt
    if [ "$(cut -d' ' -f1 $work/stated.txt | tr '\n' ' ')" != "0 1 2 3 4 5 6 7 " ]; then
      echo "check_scan: $SCAN_STATED does not state each of the eight chains once"
      stated_ok=0
    elif ! diff $work/stated.txt $work/chains.txt > $work/stated.diff; then
      echo "check_scan: traced chains differ from $SCAN_STATED (stated <, traced >)"
      cat $work/stated.diff
      stated_ok=0
    else
      echo "check_scan: every chain has the length and parity that $SCAN_STATED states"
    fi
  fi
fi

# CELL MODELS
# Yosys builds the cells from their Liberty functions. It skips the clock gates, whose
# function is a state table, so those get a latch model here.
libs=""
for flavour in L SL R; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    libs="$libs read_liberty -ignore_miss_func $(ls $lib_dir/asap7sc7p5t_${group}_${flavour}VT_TT_nldm_*);"
  done
done
TMPDIR=/tmp yosys -q -p "$libs write_verilog -noattr $work/cells.v" > $work/cells.log 2>&1 || {
  tail -5 $work/cells.log
  echo "check_scan: FAIL"
  exit 1
}
for cell in $(grep -oE '\bICG\w+_ASAP7_75t_\w+' $work/netlist.v | sort -u); do
  cat >> $work/cells.v <<MODEL
module $cell (GCLK, CLK, ENA, SE);
  output GCLK;
  input CLK, ENA, SE;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule
MODEL
done

# SHIFT SIMULATION
plusargs=$(awk '{ printf "+length%d=%d +parity%d=%d ", $1, $2, $1, $3 }' $work/chains.txt)
iverilog -g2012 -o $work/scan.vvp -s scan_tb tb/scan_tb.sv $work/netlist.v $work/cells.v \
  tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v > $work/compile.log 2>&1 || {
  tail -20 $work/compile.log
  echo "check_scan: FAIL"
  exit 1
}
timeout 7200 vvp -n $work/scan.vvp $plusargs > $work/sim.log 2>&1
grep -E '^(CHECK|chain|scan shift|ERROR)' $work/sim.log || tail -5 $work/sim.log

if [ $traced -eq 0 ] && [ $stated_ok -eq 1 ] && grep -qx 'scan shift: PASS' $work/sim.log; then
  echo "check_scan: PASS"
else
  echo "check_scan: FAIL"
  exit 1
fi
