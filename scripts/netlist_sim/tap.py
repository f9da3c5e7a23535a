#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from provenance import name_builds
from simulation import SimulationError, cell_models, describe, fail, need_file, simulate, sram_models

RESETS = ["trst_n", "tms"]
DONE = 0x001
RUNNING = 0x004
MINIMUM_COMPARED = 8


def table_rows(lines):
    rows = []
    for line in lines:
        if line.startswith("   * - "):
            rows.append([line[len("   * - "):].strip()])
        elif line.startswith("     - ") and rows:
            rows[-1].append(line[len("     - "):].strip())
        elif line.startswith("       ") and rows and line.strip():
            rows[-1][-1] += " " + line.strip()
        elif rows and line.strip() and not line.startswith(" "):
            break
    return rows


# the instruction register and the table of instructions under the interface's test access port heading
def read_interface(path):
    lines = need_file(path, "interface").read_text().splitlines()
    start = next((i for i, line in enumerate(lines[:-1]) if line == "Test access port" and set(lines[i + 1]) == {"-"}),
                 None)
    if start is None:
        raise SimulationError(f"{path} has no section 'Test access port'")
    end = next((i for i in range(start + 2, len(lines) - 1) if set(lines[i + 1] or "x") <= {"-", "="} and lines[i]),
               len(lines))
    section = lines[start + 2:end]
    register = re.search(r"(\d+)-bit instruction register, which captures ([01]+)", " ".join(section))
    if not register:
        raise SimulationError(f"{path}: the TAP section does not give the instruction register's length and capture")
    table = next((i for i, line in enumerate(section) if line.startswith(".. list-table::")), None)
    if table is None:
        raise SimulationError(f"{path}: the TAP section has no table of instructions")
    rows = table_rows(section[table + 1:])
    header = rows[0] if rows else []
    if header[:4] != ["instruction", "code", "DR bits", "capture"]:
        raise SimulationError(f"{path}: the instruction table's columns are {header}")
    instructions = {}
    for row in rows[1:]:
        name = re.fullmatch(r"``(\w+)``", row[0])
        code = re.match(r"0x([0-9A-Fa-f])\b", row[1])
        if not name or not code or not row[2].isdigit():
            raise SimulationError(f"{path}: unparsed instruction row {row}")
        capture = re.fullmatch(r"0x([0-9A-Fa-f_]+)|([01])", row[3])
        instructions[name.group(1)] = {
            "code": int(code.group(1), 16),
            "length": int(row[2]),
            "capture": None if not capture else int((capture.group(1) or capture.group(2)).replace("_", ""),
                                                    16 if capture.group(1) else 2),
            "every_other": "every other code" in row[1],
        }
    for name in ("IDCODE", "MBIST_CTRL", "MBIST_STATUS", "BYPASS"):
        if name not in instructions:
            raise SimulationError(f"{path}: the instruction table has no {name}")
    for name in ("IDCODE", "BYPASS"):
        if instructions[name]["capture"] is None:
            raise SimulationError(f"{path}: unparsed capture value of {name}")
    width = int(register.group(1))
    named = {entry["code"] for entry in instructions.values()}
    bypass = [instructions["BYPASS"]["code"]]
    if instructions["BYPASS"]["every_other"]:
        bypass += [code for code in range(1 << width) if code not in named]
    return width, int(register.group(2), 2), instructions, bypass


def value(text):
    if set(text) - set("01"):
        return None
    return int(text[::-1], 2) if text else 0


# the register's length is the one delay at which the scan's output repeats its input over enough bits
def length_of(shifted_in, shifted_out):
    last = len(shifted_in) - max(MINIMUM_COMPARED, len(shifted_in) // 2)
    found = [delay for delay in range(1, last + 1) if shifted_out[delay:] == shifted_in[:len(shifted_in) - delay]]
    return found[0] if len(found) == 1 else None


def parse(lines):
    scans = []
    found = {"resets": [], "idle": None, "end": False}
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("IR", "DR"):
            if len(fields) != 6 or not re.fullmatch(r"[0-9a-fx]", fields[3]) or len(fields[4]) != len(fields[5]) \
                    or set(fields[4]) - set("01") or set(fields[5]) - set("01xz"):
                raise SimulationError(f"unparsed line: {line}")
            scans.append({"register": fields[0], "reset": fields[1], "label": fields[2], "code": fields[3],
                          "in": fields[4], "out": fields[5]})
        elif fields[0] == "RESET":
            if len(fields) != 4:
                raise SimulationError(f"unparsed line: {line}")
            found["resets"].append(fields[1])
            print(f"{fields[1]} reset applied in {fields[3]}")
        elif fields[0] == "TDO_IDLE":
            match = re.fullmatch(r"TDO_IDLE checks (\d+) nonzero (\d+)", line)
            if not match:
                raise SimulationError(f"unparsed line: {line}")
            found["idle"] = (int(match.group(1)), int(match.group(2)))
        elif fields[0] == "TAP_END":
            found["end"] = True
    if not found["end"] or found["idle"] is None:
        raise SimulationError("the simulation ended without its summary")
    if found["resets"] != RESETS:
        raise SimulationError(f"the simulation applied the resets {found['resets']}, not {RESETS}")
    return scans, found


def expectations(arguments, width, ir_capture, instructions):
    idcode = instructions["IDCODE"]
    bypass = instructions["BYPASS"]
    control = instructions["MBIST_CTRL"]
    status = instructions["MBIST_STATUS"]
    expected_id = arguments.idcode if arguments.idcode is not None else idcode["capture"]
    return {
        ("IR", None): (width, ir_capture),
        ("DR", "after_reset"): (idcode["length"], expected_id),
        ("DR", "idcode"): (idcode["length"], expected_id),
        ("DR", "bypass"): (bypass["length"], bypass["capture"]),
        ("DR", "control_after_reset"): (control["length"], 0),
        ("DR", "control_start"): (control["length"], 0),
        ("DR", "control_held"): (control["length"], 1),
        ("DR", "status_after_reset"): (status["length"], DONE),
        ("DR", "status_poll"): (status["length"], None),
    }


def judge(scans, expected, bypass):
    failures = []
    status_length = expected[("DR", "status_poll")][0]
    print(f"{'reset':<7} {'scan':<24} {'code':<4} {'length':>6} {'expected':>8} {'capture':>10} {'expected':>10}  verdict")
    for reset in RESETS:
        ran = [scan for scan in scans if scan["reset"] == reset]
        polls = [scan for scan in ran if scan["label"] == "status_poll"]
        bypassed = sorted({int(scan["code"], 16) for scan in ran if scan["label"] == "bypass" and scan["register"] == "DR"})
        for scan in ran:
            key = ("IR", None) if scan["register"] == "IR" else ("DR", scan["label"])
            if key not in expected:
                continue
            length, capture = expected[key]
            measured = length_of(scan["in"], scan["out"])
            read = value(scan["out"][:length])
            if capture is None and scan is polls[-1]:
                capture = DONE
            wanted = "known" if capture is None else f"0x{capture:x}"
            problems = []
            if measured != length:
                problems.append(f"length {measured if measured is not None else 'not found'}, expected {length}")
            if read is None or (capture is not None and read != capture):
                shown = f"0x{read:x}" if read is not None else scan["out"][:length][::-1]
                problems.append(f"capture {shown}, expected {wanted}")
            name = f"{scan['register']} {scan['label']}"
            read_text = f"0x{read:x}" if read is not None else "unknown"
            verdict = "; ".join(problems) or "ok"
            if scan["label"] != "status_poll" or scan is polls[-1] or problems:
                print(f"{reset:<7} {name:<24} {scan['code']:<4} {show(measured):>6} {length:>8} {read_text:>10} "
                      f"{wanted:<10}  {verdict}")
            failures += [f"{reset}: {name} {scan['code']}: {problem}" for problem in problems]
        if not polls:
            failures.append(f"{reset}: MBIST_STATUS was never polled")
        running = sum(bool((value(scan["out"][:status_length]) or 0) & RUNNING) for scan in polls)
        print(f"{reset:<7} MBIST_STATUS polled {len(polls)} times, running in {running}")
        if polls and not running:
            failures.append(f"{reset}: running never seen in {len(polls)} polls of MBIST_STATUS")
        if bypassed != sorted(bypass):
            failures.append(f"{reset}: BYPASS scanned under {bypassed}, not every code of {sorted(bypass)}")
    return failures


def show(length):
    return "none" if length is None else str(length)


def main():
    parser = argparse.ArgumentParser(description="TAP instructions on the top netlist, after trst_n and after a tms reset")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--layout", help="the top's layout that the netlist was written from")
    parser.add_argument("--partition-layout", help="the partition's layout that its netlist was written from")
    parser.add_argument("--interface", required=True, help="the interface document with the TAP's instruction table")
    parser.add_argument("--idcode", type=lambda text: int(text, 0), help="expected IDCODE instead of the document's")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    failures = []
    try:
        work = Path(arguments.work)
        work.mkdir(parents=True, exist_ok=True)
        failures += name_builds([("layout", arguments.layout), ("partition layout", arguments.partition_layout)])
        print(f"netlist: {describe(need_file(arguments.netlist, 'netlist'))}")
        print(f"partition netlist: {describe(need_file(arguments.partition_netlist, 'partition netlist'))}")
        width, ir_capture, instructions, bypass = read_interface(arguments.interface)
        if width != 4:
            raise SimulationError(f"the testbench shifts a 4-bit instruction, the interface gives {width} bits")
        print(f"interface: IR {width} bits capturing {ir_capture:0{width}b}, "
              + ", ".join(f"{name} 0x{entry['code']:x} ({entry['length']} bits)" for name, entry in instructions.items())
              + f", BYPASS also under {len(bypass) - 1} other codes")
        expected = expectations(arguments, width, ir_capture, instructions)
        if arguments.idcode is not None:
            print(f"IDCODE expected 0x{arguments.idcode:08x}, given on the command line")
        plusargs = [f"+idcode={instructions['IDCODE']['code']:x}", f"+control={instructions['MBIST_CTRL']['code']:x}",
                    f"+status={instructions['MBIST_STATUS']['code']:x}", "+bypass=" + "".join(f"{code:x}" for code in bypass)]
        files = cell_models(work) + sram_models(work)
        files += [arguments.netlist, arguments.partition_netlist, Path(__file__).parent / "tap_top_tb.sv"]
        lines = simulate(arguments.simulator, files, "tap_top_tb", plusargs, work, "tap")
        scans, found = parse(lines)
        failures += judge(scans, expected, bypass)
        checks, nonzero = found["idle"]
        print(f"tdo outside Shift-IR and Shift-DR: {nonzero} of {checks} rising edges not 0")
        if checks == 0 or nonzero:
            failures.append(f"tdo not 0 outside the shift states at {nonzero} of {checks} rising edges")
    except SimulationError as error:
        for failure in failures:
            print(f"FAIL {failure}")
        fail(str(error))
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS TAP instructions after trst_n and after five tms ones, {len(scans)} scans")


if __name__ == "__main__":
    main()
