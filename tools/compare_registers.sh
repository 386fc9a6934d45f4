#!/bin/bash
# Register-by-register comparison of two synthesized netlists
# Usage: tools/compare_registers.sh FOLDER GOLDEN CANDIDATE TOP "LIBS" LIST
# Writes to LIST every register and clock gate whose next state differs, and every register that only
# one side has, and fails unless every compare point was decided. The checker refuses paths through
# links and inputs in its own folder.
set -euo pipefail
folder=$(realpath -m "$1")
golden=$(realpath "$2")
candidate=$(realpath "$3")
top=$4
libs=$5
list=$(realpath -m "$6")

rm -rf "$folder"
mkdir -p "$folder/in"

# A register that only one side has can't be paired. Its instance is taken out, its output becomes a
# new input port of both designs, and it is listed as added or removed.
python3 - "$golden" "$candidate" "$folder/in/golden.v" "$folder/in/candidate.v" "$folder/unpaired.txt" <<'PY'
import re, sys
golden, candidate, golden_out, candidate_out, unpaired = sys.argv[1:]
cell = re.compile(r'^\s*(DFF\w+|SDF\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\n', re.S | re.M)
texts = [open(golden).read(), open(candidate).read()]
registers = [{m.group(2): m for m in cell.finditer(text)} for text in texts]
if not registers[0] or not registers[1]:
    sys.exit("compare: FAIL, no registers found in a netlist")
only = [sorted(set(registers[0]) - set(registers[1])), sorted(set(registers[1]) - set(registers[0]))]
cuts = []
for side, names in enumerate(only):
    for name in names:
        body = registers[side][name].group(3)
        output = re.search(r'\.QN?\(\s*(\\\S+\s|[^()\s]+)\s*\)', body)
        if not output:
            sys.exit("compare: FAIL, no output pin on register " + name)
        cuts.append((side, name, output.group(1).strip(), "cut_%d" % len(cuts)))
lines = []
for side, text in enumerate(texts):
    for cut_side, name, net, port in cuts:
        head, rest = text.split(";", 1)
        if not head.rstrip().endswith(")"):
            sys.exit("compare: FAIL, unparsed module header")
        head = head.rstrip()[:-1] + ", " + port + ")"
        text = head + ";\n  input " + port + ";" + rest
        if cut_side == side:
            text = text.replace(registers[side][name].group(0), "", 1)
            end = text.rindex("endmodule")
            text = text[:end] + "  assign " + net + " = " + port + ";\n" + text[end:]
    open([golden_out, candidate_out][side], "w").write(text)
for side, name, net, port in cuts:
    lines.append(("removed " if side == 0 else "added ") + name.lstrip("\\") + "\n")
    print("compare: register %s %s, cut at %s" % (name, "only in the golden" if side == 0 else "only in the candidate", port))
open(unpaired, "w").write("".join(lines))
PY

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
names += [line.split()[1] for line in open("unpaired.txt")]
names = sorted(set(names))
open(out, "w").write("".join(name + "\n" for name in names))
print(f"compare: {len(names)} registers and clock gates differ, list in {out}")
PY
