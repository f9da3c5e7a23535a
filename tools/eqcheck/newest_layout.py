#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


# the newest layout of a level: the flow's numbered stages, each written after the one before, followed from
# synthesis for as long as each file is at least as new as the last; a stage left from an older run is older
# than the one before it and ends the walk
def newest_layout(folder, first_stage):
    synthesized = folder / "synth.v"
    if not synthesized.is_file():
        raise RuntimeError(f"no synthesized netlist {synthesized}")
    stages = []
    for path in folder.glob("*.def"):
        match = re.fullmatch(r"(\d+)_\w+\.def", path.name)
        if match:
            stages.append((int(match.group(1)), path))
    stages.sort()
    if len({number for number, _ in stages}) != len(stages):
        raise RuntimeError(f"two stages of one number in {folder}: {' '.join(path.name for _, path in stages)}")
    newest = None
    time = synthesized.stat().st_mtime
    for number, path in stages:
        if path.stat().st_mtime < time:
            break
        newest = (number, path)
        time = path.stat().st_mtime
    if newest is None or newest[0] < first_stage:
        reached = newest[1].name if newest else "none after synthesis"
        raise RuntimeError(f"no layout of stage {first_stage} or later that is newer than the stage before it in "
                           f"{folder} (newest in order: {reached})")
    return newest[1]


def main():
    parser = argparse.ArgumentParser(description="prints the newest layout of a level whose stages are in order")
    parser.add_argument("folder")
    parser.add_argument("--first-stage", type=int, default=3, help="the first stage with stitched scan chains")
    arguments = parser.parse_args()
    try:
        print(newest_layout(Path(arguments.folder), arguments.first_stage))
    except RuntimeError as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
