#!/bin/bash
set -u -o pipefail

fail() {
  echo "error: equivalence: $*" >&2
  exit 1
}

[ $# -eq 2 ] || fail "usage: equivalence.sh NETLIST FOLDER"
for tool in gatesyn eqcheck python3 timeout realpath; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

[ -n "$EQ_CLOCKS" ] || fail "no clocks given"
netlist=$(realpath -e "$1") || fail "netlist $1 not found"
stages=$(realpath -e "$EQ_STAGES") || fail "synthesis stages $EQ_STAGES not found"
root=$(realpath .)
strip="$root/scripts/remove_ports.py"
[ -f "$strip" ] || fail "$strip not found"

libraries=()
for lib in $SLOW_LIB $SRAM_LIBS; do
  libraries+=("$(realpath -e "$lib")") || fail "library $lib not found"
done
sources=()
for file in $RTL_FILES; do
  sources+=("$(realpath -e "$file")") || fail "source $file not found"
done

# the checker refuses a path through a link and inputs in its own folder
rm -rf "$2"
mkdir -p "$2/in" || fail "cannot make $2"
folder=$(realpath "$2")
cd "$folder" || fail "cannot enter $folder"

start=$(date +%s)

# reference from the rtl
lib_options=()
for lib in "${libraries[@]}"; do
  lib_options+=(--lib "$lib")
done
port_options=()
for port in $EQ_REMOVED_PORTS; do
  port_options+=(--remove-port "$port")
done
gatesyn ref --top "$DESIGN" -G "LANES=$LANES" "${lib_options[@]}" "${port_options[@]}" \
  --threads "$CHECK_THREADS" -o in/ref.v --findings in/ref.findings "${sources[@]}" > ref.log 2>&1 \
  || fail "reference not written, see $folder/ref.log"
[ -f in/ref.v ] && [ -f in/ref.v.boxes ] || fail "reference files missing, see $folder/ref.log"
if grep -q '^stop' in/ref.findings; then
  fail "reference stopped: $(grep '^stop' in/ref.findings | head -1)"
fi

# netlist copy without the ports that the reference lacks
strip_options=()
for port in $EQ_REMOVED_PORTS; do
  strip_options+=(--port "$port")
done
python3 "$strip" "$netlist" in/net.v --top "$DESIGN" "${strip_options[@]}" \
  || fail "cannot remove ports from $netlist"
cp -r "$stages" in/stages || fail "cannot copy $stages"

quoted() {
  local out=""
  for word in "$@"; do
    out+="${out:+, }'$word'"
  done
  echo "$out"
}
constants=""
for pair in $EQ_CONSTANTS; do
  constants+="${constants:+, }${pair%%=*}: ${pair#*=}"
done

# registers are paired by name, so that the copies of a clock gate that the
# clock tree places can stand beside their original; with free registers no
# relation was found once one copy was present. Copies are taken to power up
# alike, which holds because each latch takes its enable while the clock is
# low, before any rising edge.
cat > job.yaml << EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [$(quoted "${libraries[@]}")]
mode: strict
cloned_gates: allow
golden_x: free
coarse_cells: true
clock: [$(quoted $EQ_CLOCKS)]
control_rule: off
constants: {$constants}
hints: ['in/stages']
budget_wall_s: $EQ_BUDGET
threads: $CHECK_THREADS
report_json: report.json
log_file: eqcheck.log
EOF

timeout $((EQ_BUDGET + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
tail -n 1 eqcheck.out

# with registers paired by name the checker ends a difference as exit 2, not
# 1, so the points that differ are counted from the report
summary=$(python3 -c '
import json
report = json.load(open("report.json"))
differing = (report.get("diagnosis") or {}).get("failing_found") or 0
reasons = ",".join(reason["code"] for reason in report["reasons"]) or "none"
print(report["verdict"], report["exit_code"], differing, reasons)' 2> /dev/null) || summary="unreadable - 0 unreadable"
read -r verdict code differing reasons <<< "$summary"

if [ $status -ne 0 ]; then
  grep -o 'diagnosis: .*' eqcheck.out | head -n 8 >&2
fi
case $status in
  0)
    [ "$verdict $code" = "EQUIVALENT 0" ] || fail "exit 0 but the report reads '$verdict $code'"
    echo "equivalence passed: $netlist equals the rtl ($seconds s)"
    exit 0 ;;
  1) fail "not equivalent ($seconds s), see $folder/eqcheck.out" ;;
  2)
    if [ "$differing" -gt 0 ]; then
      fail "no proof, and points differ with registers paired by name ($differing found, $reasons, $seconds s), see $folder/eqcheck.out"
    fi
    fail "no answer ($reasons, $seconds s), see $folder/eqcheck.out" ;;
  124) fail "timed out after $seconds s" ;;
  *) fail "checker stopped with exit $status ($seconds s), see $folder/eqcheck.out" ;;
esac
