#!/bin/bash
# Zero-delay models for a gate-level scan simulation, made from Liberty at run time: OUT_DIR/cells.v with the
# standard cells' functions and OUT_DIR/macros.v with empty macros whose outputs stay low.
# Usage: cell_models.sh OUT_DIR CELL_LIBERTY MACRO_LIBERTY...
set -euo pipefail
out=$1
cells=$2
shift 2
mkdir -p "$out"

# The integrated clock gates have no function that a Liberty read turns into logic; clock_gate_cells.v models them.
yosys -q -p "read_liberty -ignore_miss_func $cells; write_verilog -noattr $out/cells.v.new" > "$out/cells.log" 2>&1
if grep -q '^module sg13g2_slgcp_1\b' "$out/cells.v.new"; then
    echo "cell_models: the Liberty read modelled sg13g2_slgcp_1, which clock_gate_cells.v also defines" >&2
    exit 1
fi
mv "$out/cells.v.new" "$out/cells.v"

yosys -q -p "read_liberty -lib $*; write_verilog -noattr -blackboxes $out/macros.v.new" >> "$out/cells.log" 2>&1
sed -E 's/^  output (\[[0-9]+:[0-9]+\] )?([A-Za-z_][A-Za-z_0-9]*);/&\n  assign \2 = 0;/' "$out/macros.v.new" > "$out/macros.v"
rm "$out/macros.v.new"
if ! grep -q 'assign' "$out/macros.v"; then
    echo "cell_models: no macro outputs found" >&2
    exit 1
fi
