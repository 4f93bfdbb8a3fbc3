#!/usr/bin/env python3
"""Figures of one build of both revisions, for the records of runs/ and the README.

Usage: scripts/release_figures.py BUILD [NAME ...]

Reads, for each configuration, the flow's clock report and summary of the routed level (final_clock.rpt,
final_summary.txt) and the sign-off's report (signoff/NAME/report.json), and prints one line per figure,
for the configurations named, or for all four.
A figure whose source is missing or does not parse stops the script with an error, so that no table is
written from a partial build.
"""
import json
import re
import sys
from pathlib import Path

CONFIGS = [
    ("tex_bank", "tex_bank"),
    ("tex_bank_final", "final/tex_bank"),
    ("tex_l1", "tex_l1"),
    ("tex_l1_final", "final/tex_l1"),
]


def fail(message):
    sys.exit(f"release_figures: {message}")


def read(path):
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text()


def clock_figures(text, path):
    figures = {}
    for corner in ("slow", "fast"):
        match = re.search(rf"^clock clk corner {corner} registers (\d+) insertion ([-0-9.]+) ps skew ([-0-9.]+) ps",
                          text, re.M)
        if not match:
            fail(f"no register line for clk at {corner} in {path}")
        figures[f"insertion_{corner}_ps"] = float(match.group(2))
        figures[f"skew_{corner}_ps"] = float(match.group(3))
        offsets = [float(value) for value in re.findall(
            rf"^clock clk corner {corner} bank pin \S+ [-0-9.]+ ps, bank registers .*?, ([-0-9.]+) ps off", text, re.M)]
        if offsets:
            figures[f"banks_off_{corner}_ps"] = f"{min(offsets):+.1f} to {max(offsets):+.1f}"
        match = re.search(rf"^clock clk corner {corner} top and bank registers skew ([-0-9.]+) ps", text, re.M)
        if match:
            figures[f"skew_with_banks_{corner}_ps"] = float(match.group(1))
        match = re.search(rf"^clock ring_clk corner {corner} registers \d+ insertion ([-0-9.]+) ps", text, re.M)
        if match:
            figures[f"ring_insertion_{corner}_ps"] = float(match.group(1))
    return figures


def summary_figures(text, path):
    patterns = {
        "cells": r"^cells (\d+), of them \d+ hold buffers",
        "hold_buffers": r"^cells \d+, of them (\d+) hold buffers",
        "utilization_pct": r"utilization ([0-9.]+) %",
        "slvt_pct": r"^slvt ([0-9.]+) % of cells",
    }
    figures = {}
    for name, pattern in patterns.items():
        match = re.search(pattern, text, re.M)
        if not match:
            fail(f"no {name} in {path}")
        figures[name] = float(match.group(1))
    return figures


def signoff_figures(report, path):
    figures = {"verdict": report["verdict"]}
    values = report["figures"]
    for name in ("setup_slack_ns", "hold_slack_ns", "power_mw", "clock_power_mw"):
        if name not in values:
            fail(f"no {name} in {path}")
    figures["setup_ps"] = 1000 * values["setup_slack_ns"]
    figures["hold_ps"] = 1000 * values["hold_slack_ns"]
    figures["power_mw"] = values["power_mw"]
    figures["clock_power_mw"] = values["clock_power_mw"]
    items = report["checks"].get("ir", {}).get("items", [])
    for rail in ("VDD", "VSS"):
        texts = [item["text"] for item in items if item["name"] == f"drop/{rail}"]
        if len(texts) != 1:
            fail(f"no drop/{rail} item in {path}")
        match = re.match(r"([0-9.]+) %", texts[0])
        if not match:
            fail(f"unparsed drop/{rail} item in {path}: {texts[0]}")
        figures[f"drop_{rail}_pct"] = float(match.group(1))
    return figures


def main():
    if len(sys.argv) < 2:
        fail("usage: release_figures.py BUILD [NAME ...]")
    build = Path(sys.argv[1])
    names = sys.argv[2:] or [name for name, _ in CONFIGS]
    unknown = set(names) - {name for name, _ in CONFIGS}
    if unknown:
        fail(f"no configuration {' '.join(sorted(unknown))}")
    for name, folder in CONFIGS:
        if name not in names:
            continue
        level = build / folder
        figures = {}
        figures.update(clock_figures(read(level / "final_clock.rpt"), level / "final_clock.rpt"))
        figures.update(summary_figures(read(level / "final_summary.txt"), level / "final_summary.txt"))
        report_path = build / "signoff" / name / "report.json"
        figures.update(signoff_figures(json.loads(read(report_path)), report_path))
        for key, value in figures.items():
            print(f"{name} {key} {value:.2f}" if isinstance(value, float) else f"{name} {key} {value}")


if __name__ == "__main__":
    main()
