set -euo pipefail

level=$1
netlist=$2
shift 2
clocks=("$@")
if [[ -z "$level" || ! -s "$netlist" || ${#clocks[@]} -eq 0 ]]; then
    echo "equiv: give the level, a netlist that exists and its clocks" >&2
    exit 5
fi

# The checker refuses paths through a link and inputs in its own folder, so it runs in the
# real build folder with every input one folder below.
out=${EQUIV_OUT:-build/$level}
work=$(realpath -m "$out")/equiv
rm -rf "$work"
mkdir -p "$work/in"

# REFERENCE
# The scan outputs are tied low in the RTL and driven by the chains in the netlist, so the
# reference and a copy of the netlist both lose them.
lib_args=()
liberty=""
while read -r lib; do
    [[ -n "$lib" ]] || continue
    lib_args+=(--lib "$lib")
    liberty+="${liberty:+, }'$lib'"
done < "$out/synth_libs.txt"
box_args=()
for box in ${SYNTH_BLACKBOXES:-}; do
    box_args+=(--blackbox "$box")
done
"$SYNTH" ref --top "$level" "${lib_args[@]}" "${box_args[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" --threads "$EQUIV_THREADS" -o "$work/in/ref.v" $SYNTH_FILES \
    > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 4; }

# NETLIST
python3 tools/remove_output.py scan_out < "$netlist" > "$work/in/net.v"
cp -r "$out/stages" "$work/in/stages"

# JOB
# Where the RTL leaves a value open (x, an undriven net, a full or parallel case), the
# netlist may take any value there.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
    golden_x=dont_care
    echo "equiv: the reference leaves values open, so golden_x is dont_care:"
    grep -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings" | head -20
fi
clock_list=$(printf "'%s', " "${clocks[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$liberty]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clock_list%, }]
constants: {scan_en: 0}
hints: ['in/stages']
threads: $EQUIV_THREADS
budget_wall_s: ${EQUIV_BUDGET_S:-3600}
report_json: 'report.json'
log_file: 'equiv.log'
EOF
# Several clocks leave glitches and crossings to the crossing check of sign-off.
if ((${#clocks[@]} > 1)); then
    echo "control_rule: off" >> "$work/job.yaml"
fi

cd "$work"
status=0
"$EQUIV" --config job.yaml || status=$?
echo "equiv: $level exit $status (0 is equivalent) in $work"
exit $status
