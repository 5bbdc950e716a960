#!/usr/bin/env python3
# ==============================================================================
# check_views.py : acq_tile abstract and timing views against the RTL ports
# ==============================================================================

import argparse
import re
import subprocess
import sys


def rtl_ports(top, rtl_files, cell_lib):
    script = (f"read_liberty -lib {cell_lib}; "
              f"read_slang {' '.join(rtl_files)} --top {top}; portlist {top}")
    result = subprocess.run(["yosys", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"check_views: yosys failed\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    ports = {}
    for line in result.stdout.splitlines():
        match = re.fullmatch(r"(input|output|inout) \[(\d+):(\d+)\] (\S+)", line.strip())
        if not match:
            continue
        direction, high, low, name = match.groups()
        high, low = int(high), int(low)
        if high == 0 and low == 0:
            ports[name] = direction
            continue
        for bit in range(min(high, low), max(high, low) + 1):
            ports[f"{name}[{bit}]"] = direction
    if not ports:
        sys.exit("check_views: yosys listed no port of " + top)
    return ports


# Signal pins and supply pin names of the block's macro
def lef_pins(path, top):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(rf"^MACRO {re.escape(top)}\n(.*?)^END {re.escape(top)}", text, re.S | re.M)
    if not macro:
        sys.exit(f"check_views: {path} has no MACRO {top}")
    pins = {}
    supplies = set()
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", macro.group(1), re.S | re.M):
        use = re.search(r"USE (\w+) ;", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.add(name)
            continue
        direction = re.search(r"DIRECTION (\w+) ;", body)
        pins[name] = direction.group(1).lower() if direction else "none"
    if not supplies:
        sys.exit(f"check_views: {path} has no supply pin")
    return pins, supplies


# The timing model lists the supplies as plain input pins; they are left out.
def liberty_pins(path, supplies):
    with open(path) as handle:
        text = handle.read()
    widths = {}
    for name, body in re.findall(r'type \("?([^")]+)"?\) \{(.*?)\}', text, re.S):
        start = int(re.search(r"bit_from : (\d+)", body).group(1))
        end = int(re.search(r"bit_to : (\d+)", body).group(1))
        widths[name] = (start, end)
    pins = {}
    for kind, name, rest in re.findall(r'\n\s*(pin|bus)\s*\("?([^")]+)"?\)\s*\{(.*?direction : \w+)', text, re.S):
        direction = re.search(r"direction : (\w+)", rest).group(1)
        if kind == "pin":
            if name not in pins:
                pins[name] = direction
            continue
        bus_type = re.search(r'bus_type : "?([^";]+)"?', rest)
        start, end = widths[bus_type.group(1) if bus_type else name]
        for bit in range(min(start, end), max(start, end) + 1):
            pins[f"{name}[{bit}]"] = direction
    return {name: direction for name, direction in pins.items() if name not in supplies}


def compare(label, ports, pins):
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    wrong = sorted(name for name in set(ports) & set(pins) if ports[name] != pins[name])
    for name in missing:
        print(f"FAIL {label}: no pin for port {name}")
    for name in extra:
        print(f"FAIL {label}: pin {name} is no port of the RTL")
    for name in wrong:
        print(f"FAIL {label}: {name} is {pins[name]}, the RTL has {ports[name]}")
    failed = bool(missing or extra or wrong)
    if not failed:
        print(f"PASS {label}: {len(pins)} signal pins match the RTL's ports and directions")
    return failed


def main():
    parser = argparse.ArgumentParser(description="Compare a block's LEF and Liberty pins with its RTL ports.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cell-lib", required=True, help="Liberty of the kit cells that the RTL instantiates")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    ports = rtl_ports(args.top, args.rtl, args.cell_lib)
    pins, supplies = lef_pins(args.lef, args.top)
    failed = compare(args.lef, ports, pins)
    for lib in args.lib:
        failed |= compare(lib, ports, liberty_pins(lib, supplies))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
