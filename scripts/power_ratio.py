#!/usr/bin/env python3
# Idle and partial-load power ratios
import argparse
import sys
from pathlib import Path

FIELDS = ("standard_cells_mw", "macros_mw", "total_mw", "macros", "pins", "pins_annotated")


def read_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        if line.strip():
            name, value = line.split(None, 1)
            figures[name] = value.strip()
    missing = [name for name in FIELDS if name not in figures]
    if missing:
        raise ValueError(f"{path} lacks {', '.join(missing)}")
    for name in FIELDS:
        figures[name] = float(figures[name])
    return figures


def main():
    parser = argparse.ArgumentParser(description="Hold idle and partial-load standard-cell power to shares of full load.")
    parser.add_argument("--full", required=True, help="figures of the full-load run")
    parser.add_argument("--partial", required=True, help="figures of the partial-load run")
    parser.add_argument("--idle", required=True, help="figures of the idle run")
    parser.add_argument("--partial-limit", type=float, required=True, help="percent of full load")
    parser.add_argument("--idle-limit", type=float, required=True, help="percent of full load")
    parser.add_argument("--summary", help="file that the figures and verdicts are added to")
    arguments = parser.parse_args()

    # read each run's figures
    runs = {}
    try:
        for name in ("full", "partial", "idle"):
            runs[name] = read_figures(getattr(arguments, name))
    except (OSError, ValueError) as error:
        sys.exit(f"power: FAIL, {error}")
    full = runs["full"]["standard_cells_mw"]
    if full <= 0.0:
        sys.exit(f"power: FAIL, full-load standard-cell power is {full} mW")

    # compare the two lighter loads with full load
    lines = []
    for name in ("full", "partial", "idle"):
        figures = runs[name]
        share = 100.0 * figures["pins_annotated"] / figures["pins"]
        lines.append(f"power: {name} ({figures['run']}): standard cells {figures['standard_cells_mw']:.3f} mW, "
                     f"{figures['macros']:.0f} SRAMs {figures['macros_mw']:.3f} mW, total {figures['total_mw']:.3f} mW, "
                     f"simulated activity on {share:.1f}% of pins")
    failures = []
    for name, limit in (("partial", arguments.partial_limit), ("idle", arguments.idle_limit)):
        ratio = 100.0 * runs[name]["standard_cells_mw"] / full
        verdict = "PASS" if ratio <= limit else "FAIL"
        lines.append(f"power: {name}/full {ratio:.1f}% of standard-cell power, limit {limit:g}%: {verdict}")
        if verdict == "FAIL":
            failures.append(name)
    print("\n".join(lines))
    if arguments.summary:
        with open(arguments.summary, "a") as handle:
            handle.write("\n".join(lines) + "\n")
    if failures:
        print(f"power: FAIL, {' and '.join(failures)} load above the limit")
        sys.exit(1)
    print("power: PASS")


if __name__ == "__main__":
    main()
