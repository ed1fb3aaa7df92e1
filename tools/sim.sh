set -euo pipefail

top=""
files=""
log=""
seed=1
limit=${SIM_TIME_LIMIT:-900}
options=()
plusargs=()
while (($#)); do
    case $1 in
        --top)        top=$2; shift 2 ;;
        --files)      files=$2; shift 2 ;;
        --log)        log=$2; shift 2 ;;
        --seed)       seed=$2; shift 2 ;;
        --time-limit) limit=$2; shift 2 ;;
        --timescale)  options+=(--timescale "$2"); shift 2 ;;
        --define)     options+=(-D "$2"); shift 2 ;;
        --netlist)    options+=(-nospecify); shift ;;
        +*)           plusargs+=("$1"); shift ;;
        *)            echo "sim: unknown argument $1" >&2; exit 5 ;;
    esac
done
if [[ -z "$top" || ! -s "$files" || -z "$log" ]]; then
    echo "sim: give --top, --log and --files with a file list that exists" >&2
    exit 5
fi
while read -r file; do
    if [[ -n "$file" && ! -s "$file" ]]; then
        echo "sim: $file in $files is missing or empty" >&2
        exit 5
    fi
done < "$files"

# RUN
# A netlist runs at zero delay from x, with the cell models' specify blocks left out.
mkdir -p "$(dirname "$log")"
status=0
timeout "$limit" "${SIM:-poppy}" sim -f "$files" --top "$top" --seed "$seed" \
    --threads "${SIM_THREADS:-4}" --build-threads "${SIM_THREADS:-4}" \
    "${options[@]}" "${plusargs[@]}" > "$log" 2>&1 || status=$?
if ((status == 124)); then
    echo "sim: no end within $limit s" >> "$log"
fi
cat "$log"
exit $status
