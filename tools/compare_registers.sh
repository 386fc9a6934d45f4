#!/bin/bash
# Register-by-register comparison of two synthesized netlists
# Usage: tools/compare_registers.sh FOLDER GOLDEN CANDIDATE TOP "LIBS" LIST
# Writes to LIST every register and clock gate whose next state differs, and fails unless every
# compare point was decided. The checker refuses paths through links and inputs in its own folder.
set -euo pipefail
folder=$(realpath -m "$1")
golden=$(realpath "$2")
candidate=$(realpath "$3")
top=$4
libs=$5
list=$(realpath -m "$6")

rm -rf "$folder"
mkdir -p "$folder/in"
cp "$golden" "$folder/in/golden.v"
cp "$candidate" "$folder/in/candidate.v"

cat > "$folder/job.yaml" <<YAML
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(echo $libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]
registers: paired
clock: ['clk_core', 'clk_apb']
control_rule: off
constants: {test_se: 0}
search: points
threads: 8
report_json: 'report.json'
log_file: 'compare.log'
budget_wall_s: 900
YAML

echo "compare: registers of $golden against $candidate"
cd "$folder"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -1 run.log

# Exit 0 means no difference; exit 2 with every differing point decided lists them
python3 - "$status" report.json "$list" <<'PY'
import json, re, sys
status, report, out = int(sys.argv[1]), sys.argv[2], sys.argv[3]
data = json.load(open(report))
names = []
if status == 0 and data.get("verdict") == "EQUIVALENT":
    pass
elif status == 2:
    reasons = [r for r in data.get("reasons", []) if r.get("code") == "points-left"]
    if len(reasons) != 1:
        sys.exit("compare: FAIL, no list of differing points in the report")
    detail = reasons[0]["detail"]
    match = re.search(r"(\d+) compare points seem to differ and (\d+) are not decided", detail)
    if not match:
        sys.exit("compare: FAIL, unparsed reason: " + detail)
    differ, undecided = int(match.group(1)), int(match.group(2))
    if undecided:
        sys.exit(f"compare: FAIL, {undecided} compare points undecided")
    objects = reasons[0]["objects"]
    if len(objects) != differ:
        sys.exit(f"compare: FAIL, {len(objects)} points listed of {differ}")
    for item in objects:
        match = re.fullmatch(r"differs (\S+):(data|input)", item)
        if not match:
            sys.exit("compare: FAIL, unparsed point: " + item)
        names.append(match.group(1))
else:
    sys.exit(f"compare: FAIL, checker exit {status}")
names = sorted(set(names))
open(out, "w").write("".join(name + "\n" for name in names))
print(f"compare: {len(names)} registers and clock gates differ, list in {out}")
PY
