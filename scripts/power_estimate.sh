#!/usr/bin/env bash
set -uo pipefail

database=${1:-}
parasitics=${2:-}
threads=${POWER_THREADS:-4}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
stdcell=$flow_home/platforms/asap7/verilog/stdcell
python=${PYTHON:-python3}

fail() {
  echo "power_estimate: $*"
  echo "power_estimate: FAIL"
  exit 1
}

# Runs one step with its output in NAME.log and prints its wall time and peak memory.
timed() {
  local name=$1
  shift
  /usr/bin/time -f "%e %M" -o $work/$name.time "$@" > $work/$name.log 2>&1
  local status=$?
  read -r seconds kilobytes < <(tail -n 1 $work/$name.time)
  echo "step $name: ${seconds} s, peak $((kilobytes / 1024)) MB, exit $status"
  return $status
}

# INPUTS
if [ -z "$database" ]; then
  fail "usage: scripts/power_estimate.sh DATABASE [placement|global_routing|none|SPEF]"
fi
[ -f "$database" ] || fail "no database at $database"
if [ -z "$parasitics" ]; then
  case $(basename "$database") in
    6_*) parasitics=${database%.odb}.spef ;;
    5_*) parasitics=global_routing ;;
    *) parasitics=placement ;;
  esac
fi
case $parasitics in
  placement | global_routing | none) ;;
  *) [ -f "$parasitics" ] || fail "no SPEF at $parasitics" ;;
esac
for file in scripts/power_top.sv scripts/power_estimate.tcl scripts/power_groups.py scripts/corner_libs.tcl \
  signoff/dmr.limits.toml \
  tb/dmr_tb.sv tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_L.v \
  tests/cases/workload.stim.hex tests/cases/workload.expect.hex constraints/dmr_func.sdc \
  $stdcell/empty.v $stdcell/dff.v $stdcell/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v; do
  [ -f "$file" ] || fail "missing input $file"
done
for tool in openroad verilator $python; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
verilator --version | grep -q '^Verilator 5\.' || fail "Verilator 5 is needed, found $(verilator --version)"

variant=$(basename "$(dirname "$database")")
stage=$(basename "$database" .odb)
work=${POWER_WORK:-build/power/${variant}_${stage}}
rm -rf $work
mkdir -p $work/cells
echo "power_estimate: $database with parasitics from $parasitics, work folder $work"

# NETLIST
echo "read_db $database; write_verilog $work/netlist.v" |
  timed netlist openroad -no_init -no_splash -threads $threads -exit
[ -s $work/netlist.v ] || { tail -5 $work/netlist.log; fail "write_verilog gave no netlist"; }

# CELL MODELS
# The platform ships its models in RVT only, and the LVT and SLVT cells behave alike, so
# the models are copied under each flavour's names. The kit's flop models are tables that
# Verilator evaluates after the bench has driven the next inputs, so flops take the
# edge-triggered models of the platform's dff.v, and scan flops the same form written here.
# Clock gates take the project's own model.
masters=$(grep -oE '^\s*[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+\b' $work/netlist.v | tr -d ' \t' | sort -u)
for flavour in $(echo "$masters" | sed -E 's/.*_ASAP7_75t_//' | sort -u); do
  for model in $stdcell/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v $stdcell/dff.v $stdcell/empty.v; do
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" $model > $work/cells/$(basename $model .v)_$flavour.v
  done
done
for flop in $(echo "$masters" | grep -E '^SDFH'); do
  cat > $work/cells/$flop.v <<MODEL
module $flop (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
MODEL
done
for gate in $(echo "$masters" | grep '^ICG'); do
  sed "s/\bICGx1_ASAP7_75t_L\b/$gate/" tb/models/ICGx1_ASAP7_75t_L.v > $work/cells/$gate.v
done
missing=""
for master in $masters; do
  grep -qE "^module $master\b" $work/cells/*.v || missing="$missing $master"
done
[ -z "$missing" ] || fail "no simulation model for$missing"

# SIMULATION BUILD
# Synthesis numbers most cells _N_, and Verilator traces such names only when asked.
timed build timeout 7200 verilator --binary --timing --trace-saif --trace-underscore --timescale 1ns/1ps \
  -j $threads --output-groups 0 -Wno-fatal -Wno-lint -Wno-style \
  --top-module dmr_power_top -Mdir $work/obj -o ../Vdmr_power \
  scripts/power_top.sv tb/dmr_tb.sv tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v \
  $work/cells/*.v $work/netlist.v
[ -x $work/Vdmr_power ] || { grep -m 10 '%Error' $work/build.log; fail "the Verilator build failed"; }

# WORKLOAD RUN
# Scan ports are held by the bench itself (scan_enable and scan_in at 0).
timed workload timeout 3600 $work/Vdmr_power +test=workload +period_ns=0.943 +saif=$work/workload.saif
grep '^FIGURE' $work/workload.log
last=$(grep -v '^- ' $work/workload.log | tail -n 1)
if [ "$last" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|%Error' $work/workload.log; then
  tail -5 $work/workload.log
  fail "the workload run did not end with BENCH PASS"
fi
[ -s $work/workload.saif ] || fail "the workload run wrote no SAIF"

# POWER
# The tree exists from the clock tree stage on, and the constraints then take its latency.
case $stage in
  [4-6]_*) clock_tree=1 ;;
  *) clock_tree=0 ;;
esac
POWER_DB=$database POWER_PARASITICS=$parasitics POWER_CLOCK_TREE=$clock_tree POWER_SAIF=$work/workload.saif \
  POWER_SCOPE=dmr_power_top/bench/dut POWER_WORK=$work FLOW_HOME=$flow_home \
  timed power openroad -no_init -no_splash -threads $threads -exit scripts/power_estimate.tcl
status=$?
grep -E '^(power|annotation|note)' $work/power.log
[ $status -eq 0 ] && [ -s $work/instances.tsv ] || { tail -5 $work/power.log; fail "the power analysis failed"; }

# BREAKDOWN
$python scripts/power_groups.py $work/instances.tsv --name-column instance --power-column total_mw \
  --units $work/units.tsv --limits signoff/dmr.limits.toml --clock-pin-column clock_pin_mw \
  --split-columns internal_mw,switching_mw,leakage_mw --activity-columns clock_toggles_per_us,output_toggles_per_us \
  | tee $work/breakdown.txt
[ ${PIPESTATUS[0]} -eq 0 ] || fail "the grouping failed"
echo "power_estimate: PASS"
