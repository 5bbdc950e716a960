#!/usr/bin/env python3
# ==============================================================================
# liberty_pg.py : supply pins of a timing model as pg_pin
# ==============================================================================

import argparse
import re
import sys


def fail(message):
    sys.exit(f"liberty_pg: {message}")


def supplies(lef_path, macro):
    with open(lef_path) as handle:
        text = handle.read()
    body = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}", text, re.S | re.M)
    if not body:
        fail(f"{lef_path} has no MACRO {macro}")
    found = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body.group(1), re.S | re.M):
        use = re.search(r"USE (POWER|GROUND) ;", pin)
        if use:
            found[name] = use.group(1)
    if "POWER" not in found.values() or "GROUND" not in found.values():
        fail(f"{lef_path} lacks a power or a ground pin on {macro}")
    return found


def nominal_voltage(path):
    with open(path) as handle:
        match = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)\s*;", handle.read(), re.M)
    if not match:
        fail(f"{path} gives no nom_voltage")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description="Declare the supplies of a write_timing_model Liberty as pg_pin.")
    parser.add_argument("--lib", required=True, help="timing model with the supplies as plain pins")
    parser.add_argument("--kit-lib", required=True, help="the kit's cell Liberty of the same corner")
    parser.add_argument("--lef", required=True, help="abstract whose USE POWER and GROUND pins are the supplies")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pins = supplies(args.lef, args.macro)
    voltage = nominal_voltage(args.kit_lib)
    with open(args.lib) as handle:
        text = handle.read()
    if nominal_voltage(args.lib) != voltage:
        fail(f"{args.lib} is characterized at {nominal_voltage(args.lib)} V, {args.kit_lib} at {voltage} V")

    # Voltage map
    maps = "".join(f"  voltage_map ({name}, {voltage if use == 'POWER' else 0.0:.2f});\n"
                   for name, use in sorted(pins.items()))
    text, count = re.subn(r"^(\s*nom_voltage\s*:[^\n]*\n)", lambda match: match.group(1) + maps, text, count=1, flags=re.M)
    if count != 1:
        fail(f"{args.lib} has no nom_voltage line to follow")

    # Supply pins
    for name, use in pins.items():
        kind = "primary_power" if use == "POWER" else "primary_ground"
        pattern = rf'(\n\s*)pin\s*\("?{re.escape(name)}"?\)\s*\{{[^{{}}]*\}}'
        text, count = re.subn(
            pattern,
            lambda match: (f'{match.group(1)}pg_pin("{name}") {{{match.group(1)}  pg_type : {kind};'
                           f'{match.group(1)}  voltage_name : {name};{match.group(1)}}}'),
            text)
        if count != 1:
            fail(f"{args.lib} has {count} plain pins named {name}, expected one")

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"liberty_pg: {args.out}, {', '.join(sorted(pins))} as pg_pin at {voltage:.2f} V")
    return 0


if __name__ == "__main__":
    sys.exit(main())
