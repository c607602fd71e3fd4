#!/bin/sh
# tools/equiv_run.sh FOLDER TOP REFERENCE NETLIST HINTS ['KEY: VALUE' ..]
# Run from the repository root. LIBS names the Liberty files and BUDGET the
# wall budget in seconds. Exits with the status of eqcheck.

set -eu

folder=$1
top=$2
reference=$(realpath "$3")
netlist=$(realpath "$4")
hints=$(realpath "$5")
shift 5
libraries=$(realpath $LIBS)

# eqcheck refuses paths through a symbolic link and inputs in its own folder,
# so it runs in the real folder on copies one level below
mkdir -p "$folder"
cd -P "$folder"
rm -rf in job.yaml report.json eqcheck.log run.log result.txt
mkdir in
cp "$reference" in/reference.v
cp "$reference.boxes" in/reference.v.boxes
cp "$netlist" in/$top.v
cp -r "$hints" in/hints

names=""
for library in $libraries; do
    cp "$library" in/
    names="$names${names:+, }'in/$(basename "$library")'"
done

# job
{
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['in/$top.v', 'in/reference.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$names]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "hints: ['in/hints']"
    echo "threads: 4"
    echo "budget_wall_s: ${BUDGET:-300}"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
    for line in "$@"; do
        echo "$line"
    done
} > job.yaml

# check
start=$(date +%s.%N)
status=0
${EQCHECK:-eqcheck} --config job.yaml > run.log 2>&1 || status=$?
end=$(date +%s.%N)
seconds=$(awk "BEGIN { print $end - $start }")
verdict=$(grep 'Verdict:' run.log | tail -1 | sed 's/.*Verdict: //')
printf 'exit %s\nwall_s %.1f\nverdict %s\n' "$status" "$seconds" "$verdict" > result.txt
printf '%s: exit %s in %.1f s: %s\n' "$folder" "$status" "$seconds" "$verdict"
exit $status
