"""Writes runs/signoff.csv, the figures that sign-off's record check holds each level's run to,
from the report of each level's last full run in build/signoff. An argument NAME=FOLDER takes the
report of NAME from FOLDER instead (the mode-11 revision signs off in its own copy of the tree), and
NAME=keep keeps NAME's rows as runs/signoff.csv has them (a level whose database was not built again)."""
import csv
import json
import pathlib
import sys

FIGURES = [
    "bench_cycles", "bench_pixels_per_kcycle", "bench_superblock_cycles", "bench_window_end_ns",
    "bench_window_start_ns", "cell_area_um2", "core_area_um2", "die_area_um2", "excepted_endpoints",
    "exceptions", "hold_slack_ns", "period_ns", "power_mw", "setup_slack_ns", "synth_cells",
    "timed_endpoints", "wire_length_um",
]


def main():
    root = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else ".")
    with open(root / "runs" / "signoff.csv", newline="") as stream:
        kept = list(csv.reader(stream))[1:]
    rows = []
    for argument in sys.argv[2:] or ["fbd_header", "fbd_slice", "fbd_top"]:
        level, _, folder = argument.partition("=")
        if folder == "keep":
            old = [tuple(row) for row in kept if row[0] == level]
            if not old:
                sys.exit(f"runs/signoff.csv has no rows of {level} to keep")
            rows.extend(old)
            continue
        report = (root / folder if folder else root / "build" / "signoff" / level) / "report.json"
        if not report.exists():
            sys.exit(f"no full run of {level}: {report} is missing")
        data = json.loads(report.read_text())
        figures = data["figures"]
        missing = [name for name in FIGURES if name not in figures]
        if missing:
            sys.exit(f"{report} has no {', '.join(missing)}")
        # Any further figure that the run marks as recorded, such as a level's longest max delay
        recorded = {name for check in data["checks"].values()
                    for name, figure in (check.get("figures") or {}).items()
                    if isinstance(figure, dict) and figure.get("recorded")}
        extra = sorted(recorded - set(FIGURES))
        absent = [name for name in extra if name not in figures]
        if absent:
            sys.exit(f"{report} marks {', '.join(absent)} as recorded but gives no value")
        for name in FIGURES + extra:
            value = figures[name]
            rows.append((level, name, f"{value:.6g}" if isinstance(value, float) else str(value)))
    with open(root / "runs" / "signoff.csv", "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["name", "figure", "value"])
        writer.writerows(rows)


if __name__ == "__main__":
    main()
