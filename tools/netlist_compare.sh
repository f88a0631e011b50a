#!/bin/bash
# Points whose function differs between two synthesized netlists of the block, registers paired by name:
# netlist_compare.sh WORK_DIR BASE.v NEW.v writes WORK_DIR/differences.txt, one line each:
#   pin INSTANCE PIN    an input pin of a macro whose driving function changed
#   data REGISTER       the data input of a register whose function changed
#   port NAME           an output port whose function changed
#   added REGISTER      a register of the new netlist with no partner in the base
#   removed REGISTER    a register of the base with no partner in the new netlist
# Environment: DESIGN THREADS PDK_ROOT FLOW_HOME.
set -euo pipefail
work=$(realpath -m "$1")
base=$(realpath "$2")
new=$(realpath "$3")
cells=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# eqcheck refuses links and inputs in its own folder: inputs go one folder below a real one
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"
cp "$base" in/base.v
cp "$new" in/new.v

# Both sides are synthesis netlists without scan, so no input is held. Every register is paired by name, and
# the diagnosis of a difference lists each differing point and each register left without a partner. The
# diagnosis follows the thread count (at six threads it paired two clock gates' enables across names), so the
# comparison runs on four threads whatever THREADS says.
cat > job.yaml <<JOB
input_paths: ['in/base.v', 'in/new.v']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: ['$cells', '$sram/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib', '$sram/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib']
registers: paired
clock: ['clk_core', 'rx_fclk', 'clk_apb']
control_rule: off
threads: 4
budget_wall_s: 1200
max_reported_differences: 1000
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# A new register has no partner, so the checker leaves undecided (exit 2) the points that read it. That answer is
# taken only when registers without partner are its one reason, and those points are then found below.
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
if [ "$status" -gt 2 ] || { [ "$status" -eq 2 ] && ! python3 -c '
import json, sys
report = json.load(open("report.json"))
codes = {reason.get("code") for reason in report.get("reasons") or []}
sys.exit(0 if report.get("verdict") == "INCONCLUSIVE" and codes == {"unmatched-registers"} else 1)'; }; then
    tail -5 run.log
    echo "netlist compare: FAIL, no answer from the checker (exit $status)"
    exit 1
fi

# Only a decided verdict with every point either proved or listed counts
python3 - report.json in/new.v "$DESIGN" "$status" > differences.txt <<'PY'
import json, re, sys
report = json.load(open(sys.argv[1]))
text = open(sys.argv[2]).read()
design, status = sys.argv[3], int(sys.argv[4])
head = re.search(r"module\s+%s\b.*?;(.*?)endmodule" % re.escape(design), text, re.S)
outputs = set()
for match in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", head.group(1), re.M):
    for name in match.group(3).split(","):
        name = name.strip()
        if match.group(1) is None:
            outputs.add(name)
        else:
            high, low = int(match.group(1)), int(match.group(2))
            for bit in range(min(high, low), max(high, low) + 1):
                outputs.add("%s[%d]" % (name, bit))

verdict = report.get("verdict")
if status == 0:
    if verdict != "EQUIVALENT":
        sys.exit("netlist compare: FAIL, exit 0 with verdict %s" % verdict)
    sys.exit(0)
diagnosis = report.get("diagnosis") or {}
failing = diagnosis.get("failing")
if verdict not in ("NOT-EQUIVALENT", "INCONCLUSIVE") or failing is None:
    sys.exit("netlist compare: FAIL, verdict %s without a diagnosis" % verdict)
if diagnosis.get("undecided") or diagnosis.get("open"):
    sys.exit("netlist compare: FAIL, %s points undecided, %d open" %
             (diagnosis.get("undecided"), len(diagnosis.get("open") or [])))
if diagnosis.get("failing_found") != len(failing):
    sys.exit("netlist compare: FAIL, %s differing points found but %d listed" % (diagnosis.get("failing_found"), len(failing)))
for point in failing:
    name = point["candidate"]
    if name != point["golden"]:
        sys.exit("netlist compare: FAIL, point %s paired with %s" % (name, point["golden"]))
    if ":" in name:
        register, kind = name.rsplit(":", 1)
        if kind != "data":
            sys.exit("netlist compare: FAIL, register point %s of an unknown kind" % name)
        print("data", register)
    elif name in outputs:
        print("port", name)
    elif "." in name:
        print("pin", *name.rsplit(".", 1))
    else:
        sys.exit("netlist compare: FAIL, point %s is neither a port nor a pin" % name)
unmatched = diagnosis.get("unmatched") or []
for register in unmatched:
    if register.get("cause") != "no partner":
        sys.exit("netlist compare: FAIL, register %s unmatched: %s" % (register["register"], register.get("cause")))
    print("added" if register["design"] == "candidate" else "removed", register["register"])
added = {register["register"] for register in unmatched if register["design"] == "candidate"}
if verdict == "INCONCLUSIVE" and not added:
    sys.exit("netlist compare: FAIL, undecided points without a new register")

# Points of the new netlist that read a new register through logic: register data and clock-gate enables, macro
# pins and output ports. The checker names their number but not the points.
statement = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\)\s*;", re.M | re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
driven = {"X", "Y", "Q", "Q_N", "GCLK"}
loads = {}
cells = {}
for match in statement.finditer(head.group(1)):
    name = match.group(2).lstrip("\\")
    pins = dict(connection.findall(match.group(3)))
    cells[name] = (match.group(1), pins)
    for pin, net in pins.items():
        if pin not in driven and net:
            loads.setdefault(net, []).append((name, pin))
stateful = re.compile(r"^(sg13g2_s?dfr|sg13g2_dl|sg13g2_s?lgcp|RM_)")
reading = set()
for register in added:
    if register not in cells:
        sys.exit("netlist compare: FAIL, new register %s is not in the netlist" % register)
    front = [net for pin, net in cells[register][1].items() if pin in driven and net]
    seen = set(front)
    while front:
        net = front.pop()
        if net in outputs:
            reading.add(("port", net))
        for name, pin in loads.get(net, []):
            cell = cells[name][0]
            if stateful.match(cell):
                if cell.startswith("RM_"):
                    reading.add(("pin", "%s %s" % (name, pin)))
                elif "lgcp" in cell:
                    reading.add(("pin", "%s %s" % (name, pin)))
                elif pin == "D" and name not in added:
                    reading.add(("data", name))
                continue
            for out_pin, out_net in cells[name][1].items():
                if out_pin in driven and out_net and out_net not in seen:
                    seen.add(out_net)
                    front.append(out_net)
listed = {("data", point["candidate"].rsplit(":", 1)[0]) for point in failing if ":" in point["candidate"]}
for kind, point in sorted(reading - listed):
    print(kind, point, "reads a new register")
if verdict == "INCONCLUSIVE" and not reading - listed:
    sys.exit("netlist compare: FAIL, undecided points, but none reads a new register")
PY
echo "netlist compare: $(wc -l < differences.txt) points differ ($(grep -c '^added' differences.txt || true) added registers)"
