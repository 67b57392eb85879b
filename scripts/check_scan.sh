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

if [ $traced -eq 0 ] && grep -qx 'scan shift: PASS' $work/sim.log; then
  echo "check_scan: PASS"
else
  echo "check_scan: FAIL"
  exit 1
fi
