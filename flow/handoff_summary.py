#!/usr/bin/env python3
"""Writes the sign-off summary of one level of one revision for the hand-off
folder: the verdict, every check's status and the main figures, from the
report.json of its sign-off run. Fails if the report is missing or its run did
not end in a pass."""
import json
import sys

FIGURES = ["setup_slack_ns", "hold_slack_ns", "period_ns", "logic_cells", "placed_cells", "registers",
           "die_width_um", "die_height_um", "cell_area_um2", "utilisation_pct", "power_mw", "ir_drop_pct",
           "wire_length_um", "drc_violations", "lines_percent", "branches_percent", "mutants_percent"]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: handoff_summary.py REPORT.json OUT.txt")
    try:
        report = json.load(open(sys.argv[1]))
    except (OSError, ValueError) as error:
        sys.exit("handoff_summary: no sign-off report (%s); make signoff runs it" % error)
    verdict = report.get("verdict")
    lines = ["sign-off summary of %s, written by flow/handoff_summary.py from %s" % (report.get("name"), sys.argv[1]),
             "verdict: %s" % verdict, "", "checks:"]
    for name, check in sorted(report.get("checks", {}).items()):
        lines.append("  %-12s %s" % (name, check.get("status")))
    lines += ["", "figures:"]
    figures = report.get("figures", {})
    for name in FIGURES:
        if name in figures:
            lines.append("  %-18s %s" % (name, figures[name]))
    open(sys.argv[2], "w").write("\n".join(lines) + "\n")
    if verdict != "PASS":
        sys.exit("handoff_summary: %s ended in %s, not a pass" % (report.get("name"), verdict))


if __name__ == "__main__":
    main()
