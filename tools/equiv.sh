#!/bin/bash
# Equivalence of a placed netlist with the RTL
# Usage: tools/equiv.sh FOLDER NETLIST STAGES TOP "LIBS" RTL...
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below. Scan is held off and the scan outputs are taken off both sides.
set -euo pipefail
folder=$(realpath -m "$1")
netlist=$(realpath "$2")
stages=$(realpath "$3")
top=$4
libs=$5
shift 5
rtl=("$@")

rm -rf "$folder"
mkdir -p "$folder/in"
echo "equiv: reference from ${#rtl[@]} RTL files"
gatesyn ref --top "$top" $(for lib in $libs; do echo --lib "$lib"; done) --remove-port test_so \
  --findings "$folder/in/ref.findings" -o "$folder/in/ref.v" "${rtl[@]}" > "$folder/ref.log" 2>&1

echo "equiv: candidate from $netlist, test_so made internal"
python3 - "$netlist" "$folder/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(';', 1)
head = re.sub(r',\s*test_so\b|\btest_so\s*,', '', head)
rest = re.sub(r'\boutput\s+(\[15:0\]\s+)test_so\s*;', r'wire \1test_so;', rest, count=1)
open(sys.argv[2], 'w').write(head + ';' + rest)
PY
cp -r "$stages" "$folder/in/stages"

cat > "$folder/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(echo $libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]
mode: replace
coarse_cells: true
clock: ['clk_core', 'clk_apb']
control_rule: off
constants: {test_se: 0}
hints: ['in/stages']
threads: 8
report_json: 'report.json'
log_file: 'equiv.log'
budget_wall_s: 900
YAML

echo "equiv: running the checker"
cd "$folder"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -3 run.log
if [ $status -ne 0 ]; then
  echo "equiv: FAIL (exit $status)"
  exit 1
fi
echo "equiv: PASS"
