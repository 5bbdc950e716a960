#!/usr/bin/env python3
"""Check the GDS stream log of def2stream.py against the DEF it streamed.

Fails on any line that reports an error, or a warning about a via, except an
error for a LEF cell without a GDS cell when that cell is no master of any
component that the DEF places (an SRAM LEF defines library cells that the
layout never uses). Fails too on an empty log or a DEF without components.

usage: check_stream_log.py STREAM_LOG DEF
"""
import re
import sys

UNMATCHED = re.compile(r"LEF Cell '([^']+)' has no matching GDS/OAS cell")
BAD = re.compile(r"ERROR|WARN.*via")


def placed_masters(def_path):
    masters = set()
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters.add(match.group(1))
    return masters


def main(argv):
    if len(argv) != 3:
        print(__doc__, file=sys.stderr)
        return 2
    log_path, def_path = argv[1], argv[2]
    with open(log_path) as handle:
        lines = handle.read().splitlines()
    if not lines:
        print(f"check_stream_log: {log_path} is empty")
        return 1
    masters = placed_masters(def_path)
    if not masters:
        print(f"check_stream_log: {def_path} places no component")
        return 1
    failures = []
    excused = 0
    for line in lines:
        if not BAD.search(line):
            continue
        match = UNMATCHED.search(line)
        if match and match.group(1) not in masters:
            excused += 1
            continue
        failures.append(line)
    print(f"check_stream_log: {len(failures)} failing lines; {excused} errors for "
          f"LEF cells that no component uses ({len(masters)} masters placed)")
    for line in failures[:20]:
        print("  " + line)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
