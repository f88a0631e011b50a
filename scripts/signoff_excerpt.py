#!/usr/bin/env python3
"""Write a short excerpt of a sign-off report.json: the verdict, each check's status and the main figures."""
import json
import sys

FIGURES = [
    "setup_slack_func_slow_1p08V_125C_ns", "setup_slack_func_typ_1p20V_25C_ns", "setup_slack_func_fast_1p32V_m40C_ns",
    "hold_slack_func_fast_1p32V_m40C_ns", "hold_slack_func_slow_1p08V_125C_ns",
    "hold_slack_shift_slow_1p08V_125C_ns", "hold_slack_shift_fast_1p32V_m40C_ns",
    "clock_latency_ns", "clock_skew_ns", "clock_slew_ps", "port_skew_ns",
    "placed_cells", "cell_area_um2", "macro_area_um2", "die_width_um", "die_height_um",
    "wire_length_um", "vias", "router_violations", "drc_violations",
    "power_mw", "ir_drop_pct", "ir_drop_mv",
    "lines_percent", "branches_percent", "mutants_percent", "control_mutants_percent",
    "bench_ref_samples_per_100_cycles", "bench_pass_cycles", "bench_loop_latency_cycles",

]

# Checks that give no figure when they fail, by the figures they give
FIGURE_CHECKS = {"lines_percent": "coverage", "branches_percent": "coverage", "mutants_percent": "mutants",
                 "control_mutants_percent": "mutants"}

# The frozen check's figures, which only a configuration with a [frozen] table has
FROZEN_FIGURES = ["cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"]


def main(report_path, run, out_path):
    report = json.load(open(report_path))
    lines = [f"Excerpt of the sign-off report.json of run {run}, both modes, written by scripts/signoff_excerpt.py.", ""]
    lines.append(f"verdict: {report['verdict']}")
    lines.append("")
    for name, check in report["checks"].items():
        lines.append(f"{check.get('status', '?'):6s} {name}")
    lines.append("")
    figures = report["figures"]
    for name in FIGURES:
        if name not in figures:
            check = FIGURE_CHECKS.get(name)
            status = report["checks"].get(check, {}).get("status") if check else None
            if status in (None, "pass"):
                sys.exit(f"signoff_excerpt: figure {name} missing from {report_path}")
            lines.append(f"{name} = none, its check {check} is {status}")
            continue
        value = figures[name]
        lines.append(f"{name} = {value:.4g}" if isinstance(value, float) else f"{name} = {value}")
    if report["checks"].get("frozen", {}).get("status") == "pass":
        for name in FROZEN_FIGURES:
            if name not in figures:
                sys.exit(f"signoff_excerpt: figure {name} missing from {report_path}, whose frozen check passed")
            lines.append(f"{name} = {figures[name]:.4g}")
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3])
