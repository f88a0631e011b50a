#!/bin/bash
# Proves a layout netlist equal to the RTL with eqcheck. Scan is held off and the scan outputs, which the RTL
# ties low, are taken off both sides. Environment: DESIGN LANES THREADS PDK_ROOT RTL_FILES SYNTH_DIR, and
# EQUIVALENCE_THREADS for the checker alone.
set -euo pipefail
work=$(realpath -m "$1")
netlist=$(realpath "$2")
sources=$(for file in $RTL_FILES; do realpath "$file"; done)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$kit/sg13g2_sram/lib

# eqcheck refuses links and inputs in its own folder: inputs go one folder below a real one
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

gatesyn ref --top "$DESIGN" -G LANES="$LANES" --lib "$cells" \
    --lib "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib" \
    --lib "$sram/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib" \
    --remove-port scan_out --findings in/ref.findings -o in/ref.v $sources

# The netlist keeps scan_out as an inner wire
python3 - "$netlist" in/netlist.v "$DESIGN" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(sys.argv[3]), text, re.S)
ports = [name.strip() for name in head.group(1).split(",") if name.strip() != "scan_out"]
text = text[:head.start(1)] + ",\n    ".join(ports) + text[head.end(1):]
text, count = re.subn(r"^(\s*)output (\[7:0\] )?scan_out;", r"\1wire \2scan_out;", text, flags=re.M)
if count != 1:
    sys.exit("equivalence: no scan_out declaration in the netlist")

# Spare cells and their ties are set apart: each spare_* instance is taken out once the nets that its outputs
# drive are shown to reach spare_* inputs alone, so that taking them out cannot change the function. Their inputs
# may sit on logic nets (the spare flops' clock pins on the clk_core tree), which lose only a load.
statement = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\)\s*;", re.M | re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
outputs = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
spare_outputs = set()
other_inputs = set()
spares = []
for match in statement.finditer(text):
    pins = [(pin, net) for pin, net in connection.findall(match.group(3)) if net]
    if match.group(2).lstrip("\\").startswith("spare_"):
        spares.append(match.span())
        spare_outputs |= {net for pin, net in pins if pin in outputs}
    else:
        other_inputs |= {net for pin, net in pins if pin not in outputs}
for line in re.findall(r"^\s*assign\s+(.*?);", text, re.M | re.S):
    other_inputs |= set(re.findall(r"[\\\w][\w.\[\]$]*", line))
shared = sorted(spare_outputs & (other_inputs | set(ports)))
if shared:
    sys.exit("equivalence: spare cells drive nets of the logic: " + ", ".join(shared[:10]))
for start, end in reversed(spares):
    text = text[:start] + text[end:]
print(f"equivalence: {len(spares)} spare cells and ties set apart, driving {len(spare_outputs)} nets of their own")
open(sys.argv[2], "w").write(text)
PY

cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: ['$cells', '$sram/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib', '$sram/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'rx_fclk', 'clk_apb']
control_rule: off
constants: {scan_en: 0}
hints: ['$SYNTH_DIR/stages']
threads: ${EQUIVALENCE_THREADS:-$THREADS}
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

if grep -q -E '^(x|undriven|full_case|parallel_case)' in/ref.findings; then
    sed -i 's/^golden_x: free/golden_x: dont_care/' job.yaml
fi

eqcheck --config job.yaml
