#!/bin/bash
# Four-state reset simulation
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${RESET_SIM_BUILD:-build/reset-sim}
replacements=${RESET_SIM_REPLACE:-}
plusargs=${RESET_SIM_ARGS:-}

fail() {
  echo "reset-sim: FAIL, $1"
  exit 1
}

for tool in yosys iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$build"

# Collect the RTL, packages first, with any file replaced by a copy of the same name
rtl=$(ls rtl/common/*.sv rtl/top/*.sv rtl/slice/*.sv)
for replacement in $replacements; do
  [ -f "$replacement" ] || fail "replacement $replacement not found"
  original=$(echo "$rtl" | grep "/$(basename "$replacement")$")
  [ -n "$original" ] || fail "no RTL file is named $(basename "$replacement")"
  rtl=$(echo "$rtl" | sed "s|^$original$|$replacement|")
  echo "reset-sim: $original replaced by $replacement"
done
rtl=$(echo $(echo "$rtl" | grep '_pkg\.sv$') $(echo "$rtl" | grep -v '_pkg\.sv$'))
macros="models/fakeram_256x128.sv models/fakeregfile_64x64.sv models/fakeregfile_128x64.sv"
netlist=$build/sgu_top_generic.v

# Synthesize to generic gates once for each content of the RTL and the yosys script
# Flops keep only a clock and, for the synchronizers, an asynchronous reset: yosys writes a synchronous reset or an
# enable as an if statement, which a four-state simulator resolves optimistically when its condition is unknown.
cat > "$build/synth.ys" <<EOF
read_verilog -lib models/asap7_icg.v
read_verilog -sv -lib $macros
read_slang $rtl --top sgu_top
hierarchy -top sgu_top
synth -top sgu_top -flatten -noabc
chformal -remove
dfflegalize -cell \$_DFF_P_ x -cell \$_DFF_PN0_ x -cell \$_DFF_PN1_ x
opt_clean
stat
write_verilog -noattr $netlist
EOF
stamp=$( (cat $rtl $macros models/asap7_icg.v "$build/synth.ys") | sha256sum | cut -d' ' -f1)
if [ -f "$netlist" ] && [ "$(cat "$build/netlist.sha256" 2>/dev/null)" = "$stamp" ]; then
  echo "reset-sim: generic netlist up to date, $netlist"
else
  rm -f "$netlist" "$build/netlist.sha256"
  echo "reset-sim: synthesizing the RTL to generic gates with yosys"
  start=$SECONDS
  TMPDIR=/tmp yosys -q -l "$build/synth.log" -s "$build/synth.ys" > /dev/null 2>&1 \
    || { grep -m5 ERROR "$build/synth.log"; fail "yosys, see $build/synth.log"; }
  [ -s "$netlist" ] || fail "yosys wrote no netlist"
  echo "$stamp" > "$build/netlist.sha256"
  cells=$(grep -E '^ +[0-9]+ +cells$' "$build/synth.log" | tail -n 1 | awk '{print $1}')
  echo "reset-sim: $cells generic cells in $((SECONDS - start)) s"
fi

# Check that no flop with a synchronous reset or an enable is left
leftover=$(tac "$build/synth.log" | sed '/Printing statistics/q' | grep -E '\$_(S?DFFC?E|SDFF|ALDFF|DFFSR|DLATCH)' | head -3)
[ -z "$leftover" ] || fail "the netlist still has flops with a reset or enable: $leftover"

# Compile the testbench with Icarus once for each content of the netlist and testbench
binary=$build/reset_sim.vvp
compiled=$( (cat "$build/netlist.sha256" tb/reset/sgu_reset_tb.sv $macros models/asap7_icg.v) | sha256sum | cut -d' ' -f1)
if [ -f "$binary" ] && [ "$(cat "$build/compile.sha256" 2>/dev/null)" = "$compiled" ]; then
  echo "reset-sim: compiled testbench up to date, $binary"
else
  rm -f "$binary" "$build/compile.sha256"
  echo "reset-sim: compiling with Icarus"
  start=$SECONDS
  iverilog -g2012 -o "$binary" -s sgu_reset_tb tb/reset/sgu_reset_tb.sv "$netlist" $macros models/asap7_icg.v \
    > "$build/compile.log" 2>&1 || { tail -20 "$build/compile.log"; fail "iverilog, see $build/compile.log"; }
  echo "$compiled" > "$build/compile.sha256"
  echo "reset-sim: compiled in $((SECONDS - start)) s"
fi

# Run it
echo "reset-sim: running"
start=$SECONDS
vvp -n "$binary" $plusargs > "$build/reset_sim.log" 2>&1
status=$?
grep '^reset-sim:' "$build/reset_sim.log"
[ $status -eq 0 ] || fail "vvp exited with $status, see $build/reset_sim.log"
last=$(grep -E '^RESET-SIM (PASS|FAIL)$' "$build/reset_sim.log" | tail -n 1)
[ -n "$last" ] || fail "the testbench gave no verdict, see $build/reset_sim.log"
[ "$last" = "RESET-SIM PASS" ] || fail "an output is unknown or the burst did not complete, see $build/reset_sim.log"
echo "reset-sim: pass, every control output known after reset, $((SECONDS - start)) s of simulation"
