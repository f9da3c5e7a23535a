#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from signoff_out import CannotRun, figure, read_report, run_name


def main():
    parser = argparse.ArgumentParser(description="the top's settings for a load study: each partition at its own power under the load")
    parser.add_argument("--block-out", required=True, help="the partition's study folder")
    parser.add_argument("--block", required=True)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    try:
        report = read_report(arguments.block_out)
        if report["name"] != arguments.block:
            raise CannotRun(f"{arguments.block_out} holds a run of {report['name']}, not {arguments.block}")
        if report["checks"].get("power", {}).get("status") != "pass":
            raise CannotRun(f"the power check of {arguments.block_out} did not pass")
        milliwatts = figure(report, "power_mw")
        if not milliwatts > 0:
            raise CannotRun(f"{arguments.block_out} gives a power of {milliwatts} mW")
    except CannotRun as error:
        print(f"FAIL load settings: {error}")
        return 1
    Path(arguments.output).write_text(
        f"# written by scripts/levels/load_settings.py from {run_name(arguments.block_out, report)}\n"
        f"[power]\nmacro_mw = {{ {arguments.block} = {milliwatts:.4f} }}\n")
    print(f"{arguments.block} at {milliwatts:.2f} mW, from {arguments.block_out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
