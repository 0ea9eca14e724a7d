#!/bin/bash
# usage: simulate.sh FOLDER TOP PASS_LINE NETLIST TESTBENCH [PLUSARGS..]
set -u -o pipefail

fail() {
  echo "error: simulation: $*" >&2
  exit 1
}

[ $# -ge 5 ] || fail "usage: simulate.sh FOLDER TOP PASS_LINE NETLIST TESTBENCH [PLUSARGS..]"
folder=$1
top=$2
pass_line=$3
netlist=$4
testbench=$5
shift 5

for tool in poppy timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
models="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
for file in "$models/primitives.v" "$models/sky130_fd_sc_hd.v" $SIM_MACROS "$netlist" "$testbench"; do
  [ -f "$file" ] || fail "$file not found"
done

rm -rf "$folder"
mkdir -p "$folder" || fail "cannot make $folder"

# cell models without timing, with one unit of delay from clock to output
# so that a clock tree of any depth samples before the data moves
{
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY=#1"
  echo "-nospecify"
  echo "$models/primitives.v"
  echo "$models/sky130_fd_sc_hd.v"
  for file in $SIM_MACROS "$netlist" "$testbench"; do
    echo "$file"
  done
} > "$folder/files.f"

start=$(date +%s)
timeout "$SIM_TIMEOUT" poppy sim -f "$folder/files.f" --top "$top" --seed 1 --threads "$CHECK_THREADS" "$@" \
  > "$folder/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -v 'port without net type' "$folder/sim.log" | grep -v '^poppy: warning: [0-9]* more like' | tail -n 24

[ $status -ne 124 ] || fail "timed out after $seconds s"
[ $status -eq 0 ] || fail "$top failed with exit $status ($seconds s), see $folder/sim.log"
grep -qx "$pass_line" "$folder/sim.log" || fail "$top ended without '$pass_line', see $folder/sim.log"
echo "$top passed on $netlist ($seconds s)"
