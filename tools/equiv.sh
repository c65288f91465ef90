#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL
#
# Usage: equiv.sh WORK NETLIST. The design comes from exported variables:
# DESIGN_NAME, EQUIV_RTL, EQUIV_LIBS, EQUIV_STAGES (the synthesis stages),
# EQUIV_SCAN_OUT (scan outputs, taken off both sides) and EQUIV_SCAN_ENABLE.
set -euo pipefail

work=$(realpath -m "$1")
netlist=$(realpath "$2")
inputs="$work/in"
rm -rf "$work"
mkdir -p "$inputs"
cd "$work"

# The checker refuses links, so the stages are copied below the work folder
echo "== reference from the RTL, without $EQUIV_SCAN_OUT"
cp -r "$(realpath "$EQUIV_STAGES")" "$inputs/stages"
libs=()
for lib in $EQUIV_LIBS; do
  libs+=(--lib "$lib")
done
gatesyn ref --top "$DESIGN_NAME" "${libs[@]}" --remove-port "$EQUIV_SCAN_OUT" \
  --findings "$inputs/ref.findings" -o "$inputs/ref.v" $EQUIV_RTL > ref.log 2>&1 \
  || { tail -20 ref.log; exit 1; }

# The netlist keeps the scan outputs as inner wires
echo "== netlist copy without $EQUIV_SCAN_OUT"
python3 - "$netlist" "$inputs/net.v" "$EQUIV_SCAN_OUT" <<'PY'
import re, sys
source, target, port = sys.argv[1:]
text = open(source).read()
header, body = text.split(";", 1)
names = [n.strip() for n in header[header.index("(") + 1:header.rindex(")")].split(",")]
if port not in names:
    sys.exit(f"{port} is no port of {source}")
names.remove(port)
header = header[:header.index("(") + 1] + ",\n    ".join(names) + ")"
body, count = re.subn(r"\boutput(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", r"wire\1 " + port + ";", body, count=1)
if count != 1:
    sys.exit(f"no output declaration of {port} in {source}")
open(target, "w").write(header + ";" + body)
PY

# At the top, the layout puts the spine's scan segment in front of one
# partition's scan_in. The copy gives that pin the scan_in port again, as the
# RTL does. The partition reads the pin only in shift, and scan_en is held at
# 0 below, as the sign-off holds it.
if [ -n "${EQUIV_BOX_SCAN_IN:-}" ]; then
  echo "== $EQUIV_BOX_SCAN_IN/scan_in back on the scan_in port"
  python3 - "$inputs/net.v" "$EQUIV_BOX_SCAN_IN" <<'PY'
import re, sys
target, instance = sys.argv[1:]
text = open(target).read()
found = re.search(r"\b" + re.escape(instance) + r"\s*\(", text)
if not found:
    sys.exit(f"no instance {instance} in {target}")
start = text.index(".scan_in(", found.end())
if text.find(";", found.end()) < start:
    sys.exit(f"{instance} has no scan_in connection")
end = text.index(")", text.index("}", start) if text[start + 9] == "{" else start)
text = text[:start] + ".scan_in(scan_in)" + text[end + 1:]
open(target, "w").write(text)
PY
fi

# Job: scan enable held low, the stages as hints
echo "== job"
lib_list=$(printf "'%s', " $EQUIV_LIBS)
cat > job.yaml <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {$EQUIV_SCAN_ENABLE: 0}
ignored_cells: ['TAPCELL*']
hints: ['in/stages']
budget_wall_s: 900
report_json: report.json
log_file: equiv.log
YAML

echo "== proof"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -15 run.log
case $status in
  0) echo "equivalent" ;;
  1) echo "NOT equivalent"; exit 1 ;;
  2) echo "no answer: the check did not finish, which is no pass"; exit 1 ;;
  *) echo "the checker refused the job (exit $status)"; exit 1 ;;
esac
