#!/bin/bash
# Return path latency in simulation
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
rtl=${1:-rtl}
build=build/return-path/$(echo "$rtl" | tr '/' '_')
limit=12
threads=4
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
  echo "return path: FAIL, $1"
  exit 1
}

command -v verilator > /dev/null || fail "verilator not found"
[ -f "$cells" ] || fail "kit cell models not found at $cells"
[ -d "$rtl" ] || fail "RTL folder $rtl not found"
mkdir -p "$build"

# Collect the sources, packages first
sources=$(ls "$rtl"/common/*.sv "$rtl"/top/*.sv "$rtl"/slice/*.sv models/*.sv)
packages=$(echo "$sources" | grep '_pkg\.sv$')
others=$(echo "$sources" | grep -v '_pkg\.sv$')
bench="tb/sgu_ref_model.sv tb/sgu_mem_responder.sv tb/sgu_read_agent.sv tb/sgu_apb_driver.sv tb/sgu_stimulus.sv
       tb/sgu_tb.sv tests/return_path/return_path_tb.sv"

# Build
echo "return path: building $rtl with Verilator in $build"
verilator --binary --timing -j $threads -Wno-fatal --timescale 1ns/1ps --top-module return_path_tb \
  -Mdir "$build/obj_dir" -o Vreturn_path_tb $packages $others $bench -v "$cells" > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; fail "build, see $build/build.log"; }

# Run the workload
echo "return path: running the workload"
"$build/obj_dir/Vreturn_path_tb" +test=workload +period_ns=0.943 > "$build/workload.log" 2>&1
status=$?
grep '^return path:' "$build/workload.log"
[ $status -eq 0 ] || fail "the run exited with $status, see $build/workload.log"
grep -q '^BENCH PASS$' "$build/workload.log" || fail "the run did not pass, see $build/workload.log"
grep -q '^return path: ERROR' "$build/workload.log" && fail "the probes found an error, see $build/workload.log"

# Judge the figures
worst=$(sed -n 's/^return path: max \([0-9]*\) cycles.*/\1/p' "$build/workload.log")
[ -n "$worst" ] || fail "no figure in $build/workload.log"
for slice in 0 1 2 3; do
  lines=$(sed -n "s/^return path: slice $slice max [0-9]* cycles over \([0-9]*\) lines.*/\1/p" "$build/workload.log")
  [ -n "$lines" ] && [ "$lines" -gt 0 ] || fail "no line measured in slice $slice"
done
[ "$worst" -le $limit ] || fail "max $worst cycles, more than $limit"
echo "return path: pass, max $worst cycles (limit $limit)"
