#!/usr/bin/env python3
# ==============================================================================
# stage.py : run a flow stage unless its inputs' content is unchanged
# ==============================================================================

# The stamp holds a SHA-256 of every input file's content, the command line and
# the given values (tool versions, settings). File dates are not used, because
# the checkout is laid anew in every session.

import argparse
import hashlib
import json
import os
import subprocess
import sys


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Run a flow stage when its inputs changed.")
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--input", action="append", default=[])
    parser.add_argument("--output", action="append", default=[])
    parser.add_argument("--value", action="append", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command given after --")
    name = os.path.basename(args.stamp).rsplit(".", 1)[0]

    # Input content
    missing = [path for path in args.input if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{name}: missing input {' '.join(missing)}")
    inputs = {path: file_digest(path) for path in args.input}
    total = hashlib.sha256()
    for path in args.input:
        total.update(f"input {path} {inputs[path]}\n".encode())
    for value in args.value:
        total.update(f"value {value}\n".encode())
    total.update(("command " + " ".join(command) + "\n").encode())
    current = total.hexdigest()

    # Previous run
    previous = {}
    if os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            previous = json.load(handle)
    outputs_present = all(os.path.isfile(path) for path in args.output)
    if previous.get("hash") == current and outputs_present:
        print(f"{name}: inputs unchanged, keeping {' '.join(args.output)}")
        return 0

    # Reason for the run
    if not previous:
        print(f"{name}: no earlier run")
    elif not outputs_present:
        print(f"{name}: output missing")
    else:
        old_inputs = previous.get("inputs", {})
        changed = [path for path in args.input if old_inputs.get(path) != inputs[path]]
        if changed:
            print(f"{name}: changed {' '.join(changed)}")
        else:
            print(f"{name}: command, settings or tool versions changed")

    # Outputs built elsewhere
    # With ACQ_STAGE_ADOPT=1 a stage whose outputs are present is stamped as
    # done without running. This serves outputs that the same stage commands
    # wrote in another checkout of the same commit and that were copied here;
    # the caller answers for that.
    if os.environ.get("ACQ_STAGE_ADOPT") == "1":
        if not outputs_present:
            sys.exit(f"{name}: ACQ_STAGE_ADOPT set, but outputs are missing")
        print(f"{name}: adopting {' '.join(args.output)} without running")
        os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
        with open(args.stamp, "w") as handle:
            json.dump({"hash": current, "inputs": inputs, "values": args.value,
                       "command": command, "adopted": True}, handle, indent=1)
        return 0

    # Run
    if os.path.isfile(args.stamp):
        os.remove(args.stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        print(f"{name}: failed with exit code {result.returncode}")
        return result.returncode
    absent = [path for path in args.output if not os.path.isfile(path)]
    if absent:
        print(f"{name}: finished without writing {' '.join(absent)}")
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
    with open(args.stamp, "w") as handle:
        json.dump({"hash": current, "inputs": inputs, "values": args.value,
                   "command": command}, handle, indent=1)
    print(f"{name}: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
