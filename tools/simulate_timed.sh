#!/bin/bash
# usage: simulate_timed.sh FOLDER TOP PASS_LINE NETLIST SDF min|max TESTBENCH [PLUSARGS..]
set -u -o pipefail

fail() {
  echo "error: timed simulation: $*" >&2
  exit 1
}

[ $# -ge 7 ] || fail "usage: simulate_timed.sh FOLDER TOP PASS_LINE NETLIST SDF min|max TESTBENCH [PLUSARGS..]"
folder=$1
top=$2
pass_line=$3
netlist=$4
sdf=$5
side=$6
testbench=$7
shift 7

case $side in
  min | max) ;;
  *) fail "the SDF side is min or max, not '$side'" ;;
esac
for tool in poppy timeout awk; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
models="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
for file in "$models/primitives.v" "$models/sky130_fd_sc_hd.v" $SIM_MACROS "$netlist" "$sdf" "$testbench"; do
  [ -f "$file" ] || fail "$file not found"
done
[ -n "${TIMED_ASYNC_FLOPS:-}" ] || fail "TIMED_ASYNC_FLOPS is not set"

rm -rf "$folder"
mkdir -p "$folder" || fail "cannot make $folder"

# the kit's timing models: without FUNCTIONAL every cell has a specify block
# that takes the SDF delays and checks
{
  echo "$models/primitives.v"
  echo "$models/sky130_fd_sc_hd.v"
  for file in $SIM_MACROS "$netlist" "$testbench"; do
    echo "$file"
  done
} > "$folder/files.f"

# the behavioural memories keep their own timing, so their SDF entries are
# left out (-sdf_macro none); the wires to the output ports are annotated;
# negative setup and hold limits act through the delayed nets of the models;
# violations are reported and do not make the flops unknown
checks="$folder/timing_checks.tsv"
start=$(date +%s)
timeout "$SIM_TIMEOUT" poppy sim -f "$folder/files.f" --top "$top" --seed 1 --threads "$CHECK_THREADS" \
  -sdf "$side:$top.dut=$sdf" -sdf_macro none -sdf_port_wires +neg_tchk -tchk_report "$checks" "$@" \
  > "$folder/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -v -e 'port without net type' -e 'min:typ:max without parentheses' -e '^poppy: warning: [0-9]* more like' \
  "$folder/sim.log" | tail -n 40

[ $status -ne 124 ] || fail "timed out after $seconds s"
[ $status -eq 0 ] || fail "$top failed with exit $status ($seconds s), see $folder/sim.log"
grep -qx "$pass_line" "$folder/sim.log" || fail "$top ended without '$pass_line', see $folder/sim.log"

# annotation: every entry is applied but those of the behavioural memories
macro_cells=$(grep -ho '^module [A-Za-z0-9_]*' $SIM_MACROS | awk '{ print $2 }' | paste -sd '|')
[ -n "$macro_cells" ] || fail "no modules in $SIM_MACROS"
read -r macros macro_paths macro_checks macro_wires < <(awk -v cells="^($macro_cells)\$" '
  FNR == NR && /\(CELLTYPE / { type = $2; gsub(/"|\)/, "", type); macro = type ~ cells; next }
  FNR == NR && macro && /\(INSTANCE / { name = $2; sub(/\)$/, "", name); instance[name] = 1; count++; next }
  FNR == NR && macro && /\(IOPATH / { paths++; next }
  FNR == NR && macro && /^ *\((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM|WIDTH|PERIOD|SKEW|NOCHANGE) / { checks++; next }
  FNR == NR { next }
  /\(INTERCONNECT / { load = $3; sub(/\.[^.]*$/, "", load); if (load in instance) wires++ }
  END { print count + 0, paths + 0, checks + 0, wires + 0 }' "$sdf" "$sdf")
summary=$(grep '^\[sdf\] ' "$folder/sim.log")
[ "$(printf '%s\n' "$summary" | grep -c .)" -eq 1 ] || fail "no single annotation summary in $folder/sim.log"
pattern='cells ([0-9]+)/([0-9]+) matched \(([0-9]+) not found, ([0-9]+) CELLTYPE mismatch\); IOPATH ([0-9]+) \(([0-9]+) applied\); INTERCONNECT/PORT ([0-9]+) \(([0-9]+) applied, ([0-9]+) unresolved\); TIMINGCHECK ([0-9]+) \(([0-9]+) applied\);.* negative delays clamped ([0-9]+); skipped constructs ([0-9]+); parse errors ([0-9]+);'
[[ $summary =~ $pattern ]] || fail "annotation summary not understood: $summary"
values=("${BASH_REMATCH[@]:1}")
read -r matched cells missing mismatched paths paths_applied wires wires_applied unresolved checks_total checks_applied \
  clamped skipped errors <<< "${values[*]}"
problems=()
[ "$missing" -eq "$macros" ] || problems+=("$missing cells not found, $macros memories")
[ "$((cells - matched))" -eq "$missing" ] || problems+=("$((cells - matched)) cells unmatched")
[ "$mismatched" -eq 0 ] || problems+=("$mismatched cell type mismatches")
[ "$((paths - paths_applied))" -eq "$macro_paths" ] || problems+=("$((paths - paths_applied)) paths not applied, $macro_paths in memories")
[ "$((checks_total - checks_applied))" -eq "$macro_checks" ] || problems+=("$((checks_total - checks_applied)) checks not applied, $macro_checks in memories")
[ "$((wires - wires_applied))" -eq "$macro_wires" ] || problems+=("$((wires - wires_applied)) wires not applied, $macro_wires into memories")
[ "$unresolved" -eq "$macro_wires" ] || problems+=("$unresolved wires unresolved")
[ "$skipped" -eq 0 ] || problems+=("$skipped constructs skipped")
[ "$errors" -eq 0 ] || problems+=("$errors parse errors")
[ ${#problems[@]} -eq 0 ] || fail "SDF annotation: $(IFS=';'; echo "${problems[*]}")"
echo "annotated $paths_applied paths, $wires_applied wires and $checks_applied timing checks ($side delays); $macros memories keep their models"

# timing checks: only the first stage of a synchronizer may see its input move
[ -f "$checks" ] || fail "no timing check report $checks"
reported=$(sed -n 's/^\[tchk\] timing checks (report-only, unit 1fs): \([0-9]*\) violation(s) on [0-9]* instance(s)$/\1/p' "$folder/sim.log")
[ -n "$reported" ] || fail "no timing check count in $folder/sim.log"
awk -F '\t' -v prefix="$top.dut." -v allowed="$TIMED_ASYNC_FLOPS" -v reported="$reported" -v out="$folder/violations.txt" '
  NR == 1 {
    if ($0 != "t\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by") { print "unknown header: " $0; bad = 1; exit 1 }
    next
  }
  NF != 8 || $1 !~ /^[0-9]+$/ || $4 !~ /^\$[a-z]+$/ || index($2, prefix) != 1 { print "line " NR " not understood: " $0; bad = 1; exit 1 }
  {
    name = substr($2, length(prefix) + 1)
    kind = name ~ allowed ? "synchronizer" : "violation"
    count[kind]++
    group[kind " " name " " $4]++
    if (kind == "violation") printf "%.4f ns %s %s short by %.4f ns\n", $1 / 1e6, name, $4, $8 / 1e6 > out
  }
  END {
    if (bad) exit 1
    if (NR - 1 != reported) { print "report holds " NR - 1 " rows, the log " reported; exit 1 }
    for (key in group) print "  " key " " group[key]
    printf "timing checks: %d at synchronizer inputs, %d elsewhere\n", count["synchronizer"], count["violation"]
    exit count["violation"] > 0
  }' "$checks" || fail "timing check violations, see $checks"
echo "$top passed on $netlist with $(basename "$sdf") ($seconds s)"
