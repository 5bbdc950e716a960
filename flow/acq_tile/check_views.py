#!/usr/bin/env python3
# ==============================================================================
# check_views.py : hand-off views of a block read back
# ==============================================================================

import argparse
import concurrent.futures
import csv
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SLACK_SCRIPT = os.path.join(ROOT, "flow", "common", "check_slack.tcl")


def report(failures, label, passed_text):
    for text in failures:
        print(f"FAIL {label}: {text}")
    if not failures:
        print(f"PASS {label}: {passed_text}")
    return bool(failures)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        sys.exit(f"check_views: {error}")


# ==============================================================================
# RTL ports
# ==============================================================================
def yosys_ports(script, what):
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"check_views: yosys failed on {what}\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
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
        sys.exit(f"check_views: yosys listed no port of {what}")
    return ports


def rtl_ports(top, rtl_files, cell_libs):
    libraries = "".join(f"read_liberty -lib {lib}; " for lib in cell_libs)
    return yosys_ports(f"{libraries}read_slang {' '.join(rtl_files)} --top {top}; "
                       f"tee -o /dev/stdout portlist {top}", f"the RTL of {top}")


def compare(label, ports, pins):
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    wrong = sorted(name for name in set(ports) & set(pins) if ports[name] != pins[name])
    failures = [f"no pin for port {name}" for name in missing]
    failures += [f"pin {name} is no port of the RTL" for name in extra]
    failures += [f"{name} is {pins[name]}, the RTL has {ports[name]}" for name in wrong]
    return report(failures, label, f"{len(pins)} signal pins match the RTL's ports and directions")


# ==============================================================================
# Abstract
# ==============================================================================
def read_lef(path, top):
    text = read_text(path)
    macro = re.search(rf"^MACRO {re.escape(top)}\n(.*?)^END {re.escape(top)}", text, re.S | re.M)
    if not macro:
        sys.exit(f"check_views: {path} has no MACRO {top}")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", macro.group(1), re.M)
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", macro.group(1), re.M)
    if not size:
        sys.exit(f"check_views: {path} gives no SIZE for {top}")
    lef = {"size": (float(size.group(1)), float(size.group(2))),
           "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
           "pins": {}, "supplies": {}, "shapes": {}, "antenna": {}}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", macro.group(1), re.S | re.M):
        shapes = []
        for port in re.findall(r"^    PORT\n(.*?)^    END\n", body, re.S | re.M):
            layer = None
            for line in port.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, tuple(round(float(value), 3) for value in words[1:5])))
        lef["shapes"][name] = shapes
        use = re.search(r"USE (\w+) ;", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            lef["supplies"][name] = use.group(1).lower()
            continue
        direction = re.search(r"DIRECTION (\w+) ;", body)
        lef["pins"][name] = direction.group(1).lower() if direction else "none"
        lef["antenna"][name] = re.findall(r"ANTENNA(GATE|DIFF)AREA", body)
    if not lef["supplies"]:
        sys.exit(f"check_views: {path} has no supply pin")
    return lef


# Each input needs a gate area and each output a diffusion area
def check_antenna(label, lef):
    failures = []
    for name, direction in sorted(lef["pins"].items()):
        kinds = set(lef["antenna"][name])
        if direction == "input" and "GATE" not in kinds:
            failures.append(f"input {name} has no ANTENNAGATEAREA")
        if direction == "output" and "DIFF" not in kinds:
            failures.append(f"output {name} has no ANTENNADIFFAREA")
    return report(failures, label + " antenna", f"{len(lef['pins'])} signal pins carry antenna data")


# ==============================================================================
# Timing views
# ==============================================================================
LIBERTY_SCRIPT = """
read_liberty {lib}
read_verilog {wrapper}
link_design check_views_wrapper
puts "macro [get_property [get_cells u_block] is_macro]"
set cell [lindex [get_lib_cells */{top}] 0]
set ports [$cell liberty_port_iterator]
while {{[$ports has_next]}} {{
    set port [$ports next]
    if {{[$port is_bus]}} {{
        set members [$port member_iterator]
        while {{[$members has_next]}} {{
            set member [$members next]
            puts "port [$member name] [get_property $member direction] [$member is_pwr_gnd]"
        }}
        $members finish
    }} else {{
        puts "port [$port name] [get_property $port direction] [$port is_pwr_gnd]"
    }}
}}
$ports finish
"""


def check_liberty(path, top, ports, supplies, work):
    wrapper = os.path.join(work, "wrapper.v")
    with open(wrapper, "w") as handle:
        handle.write(f"module check_views_wrapper ();\n  {top} u_block ();\nendmodule\n")
    script = os.path.join(work, "liberty.tcl")
    with open(script, "w") as handle:
        handle.write(LIBERTY_SCRIPT.format(lib=path, wrapper=wrapper, top=top))
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], capture_output=True, text=True)
    output = result.stdout + result.stderr
    if result.returncode != 0 or re.search(r"^Error|\[ERROR", output, re.M):
        return report([f"OpenSTA could not read it\n{output[-2000:]}"], path, "")
    failures = []
    if "macro 1" not in output.splitlines():
        failures.append(f"OpenSTA does not read {top} as a macro")
    pins = {}
    power = {}
    for name, direction, is_supply in re.findall(r"^port (\S+) (\S+) (\d)$", output, re.M):
        if is_supply == "1":
            power[name] = direction
        else:
            pins[name] = direction
    for name, use in sorted(supplies.items()):
        if name in pins:
            failures.append(f"supply {name} is a plain {pins.pop(name)} pin, not a pg_pin")
        elif power.get(name) != use:
            failures.append(f"supply {name} is no pg_pin of type {use}")
    text = read_text(path)
    nominal = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)\s*;", text, re.M)
    for name, use in sorted(supplies.items()):
        voltage = re.search(rf"^\s*voltage_map\s*\(\s*{re.escape(name)}\s*,\s*([0-9.]+)\s*\)", text, re.M)
        expected = float(nominal.group(1)) if nominal and use == "power" else 0.0
        if not voltage:
            failures.append(f"no voltage_map for {name}")
        elif abs(float(voltage.group(1)) - expected) > 1e-6:
            failures.append(f"voltage_map gives {name} {voltage.group(1)} V, the corner has {expected} V")
    report(failures, path + " supplies", f"{', '.join(sorted(power))} are pg_pin with a voltage_map, read as a macro")
    return bool(failures) | compare(path, ports, pins)


# ==============================================================================
# Netlists
# ==============================================================================
def check_netlist(path, top, ports, supplies, powered):
    found = yosys_ports(f"read_verilog {path}; tee -o /dev/stdout portlist {top}", path)
    failures = []
    for name in sorted(supplies):
        if powered and found.pop(name, None) is None:
            failures.append(f"supply {name} is no port")
        elif not powered and name in found:
            failures.append(f"supply {name} is a port of the netlist without supplies")
    if powered:
        text = read_text(path)
        for name in sorted(supplies):
            count = len(re.findall(rf"\.{re.escape(name)}\({re.escape(name)}\)", text))
            if not count:
                failures.append(f"no instance connects {name}")
    report(failures, path + " supplies", "supply ports as expected" if powered else "no supply port")
    return bool(failures) | compare(path, ports, found)


# ==============================================================================
# Layout against the abstract
# ==============================================================================
def pin_layers(layer_map):
    shapes = {}
    labels = {}
    for line in read_text(layer_map).splitlines():
        words = line.split()
        if len(words) < 4 or line.lstrip().startswith("#"):
            continue
        if words[0] == "NAME" and words[1].endswith("/PIN"):
            labels[words[1][:-4]] = (int(words[2]), int(words[3]))
        elif "PIN" in words[1].split(",") and "NET" not in words[1]:
            shapes[words[0]] = (int(words[2]), int(words[3]))
    if not shapes or not labels:
        sys.exit(f"check_views: {layer_map} names no pin layers")
    return shapes, labels


def check_gds(path, top, lef, layer_map):
    import klayout.db

    shape_layers, label_layers = pin_layers(layer_map)
    layout = klayout.db.Layout()
    layout.read(path)
    cells = [cell for cell in layout.top_cells() if cell.name == top]
    if not cells:
        return report([f"no top cell {top} (top cells {[cell.name for cell in layout.top_cells()]})"], path, "")
    cell = cells[0]
    failures = []

    # Outline
    box = cell.dbbox()
    width, height = lef["size"]
    x0, y0 = (-value for value in lef["origin"])
    outline = (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))
    if outline != (round(x0, 3), round(y0, 3), round(x0 + width, 3), round(y0 + height, 3)):
        failures.append(f"the cell's extent {outline} is not the abstract's SIZE {width} BY {height}")

    # Pin shapes and labels
    drawn = set()
    named = {}
    for layer, (number, datatype) in shape_layers.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in cell.shapes(index).each():
            if shape.is_box() or (shape.is_polygon() and shape.polygon.is_box()):
                box = shape.dbbox() if shape.is_box() else shape.dpolygon.bbox()
                drawn.add((layer, (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))))
    for layer, (number, datatype) in label_layers.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in cell.shapes(index).each():
            if shape.is_text():
                position = shape.dtext.trans.disp
                named.setdefault(shape.text_string, []).append((layer, round(position.x, 3), round(position.y, 3)))
    wanted = set()
    for name, shapes in sorted(lef["shapes"].items()):
        if not shapes:
            failures.append(f"{name} has no shape in the abstract")
            continue
        wanted.update(shapes)
        for layer, rect in shapes:
            if (layer, rect) not in drawn:
                failures.append(f"{name}: no {layer} pin shape at {rect} in the GDS")
        labels = named.get(name, [])
        if not any(layer == label_layer and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]
                   for label_layer, x, y in labels for layer, rect in shapes):
            failures.append(f"{name}: no label on one of its pin shapes in the GDS")
    for name in sorted(set(named) - set(lef["shapes"])):
        failures.append(f"label {name} in the GDS is no pin of the abstract")
    for layer, rect in sorted(drawn - wanted):
        failures.append(f"{layer} pin shape at {rect} in the GDS is in no pin of the abstract")
    return report(failures, path, f"outline {width} x {height} um and {len(lef['shapes'])} pins "
                                  f"({len(wanted)} shapes) agree with the abstract")


def check_pin_order(path, lef):
    failures = []
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    columns = ["edge", "order", "pin", "direction", "layer", "x_um", "y_um"]
    if not rows or list(rows[0].keys()) != columns:
        return report([f"columns are not {','.join(columns)}"], path, "")
    width, height = lef["size"]
    seen = set()
    edges = {}
    for row in rows:
        name = row["pin"]
        if name in seen:
            failures.append(f"{name} is listed twice")
        seen.add(name)
        if name not in lef["pins"]:
            failures.append(f"{name} is no signal pin of the abstract")
            continue
        if row["direction"] != lef["pins"][name]:
            failures.append(f"{name} is {row['direction']}, the abstract has {lef['pins'][name]}")
        x, y = float(row["x_um"]), float(row["y_um"])
        layer, rect = lef["shapes"][name][0]
        centre = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
        if row["layer"] != layer or abs(x - centre[0]) > 0.0015 or abs(y - centre[1]) > 0.0015:
            failures.append(f"{name} at {row['layer']} {x} {y}, the abstract has {layer} {centre}")
        distances = {"west": x, "east": width - x, "south": y, "north": height - y}
        if row["edge"] != min(distances, key=distances.get):
            failures.append(f"{name} is listed on the {row['edge']} edge, the abstract places it "
                            f"on the {min(distances, key=distances.get)}")
        along = y if row["edge"] in ("west", "east") else x
        edges.setdefault(row["edge"], []).append((int(row["order"]), along, name))
    for name in sorted(set(lef["pins"]) - seen):
        failures.append(f"signal pin {name} of the abstract is not listed")
    for edge, entries in sorted(edges.items()):
        orders = [entry[0] for entry in sorted(entries)]
        if orders != list(range(1, len(entries) + 1)):
            failures.append(f"the {edge} edge's order is not 1 to {len(entries)}")
        if [entry[1] for entry in sorted(entries)] != sorted(entry[1] for entry in entries):
            failures.append(f"the {edge} edge's order does not follow the coordinate")
    return report(failures, path, f"{len(rows)} pins on {len(edges)} edges agree with the abstract")


# ==============================================================================
# Constraints
# ==============================================================================
def slack_run(top, lefs, libs, netlist, spef, sdc, project, mode, corner):
    environment = dict(os.environ, CHECK_TOP=top, CHECK_LEFS=" ".join(lefs), CHECK_LIBS=" ".join(libs),
                       CHECK_NETLIST=netlist, CHECK_SPEF=spef, CHECK_SDC=sdc, CHECK_PROJECT="1" if project else "0")
    for name in ("SIGNOFF_MODE", "SIGNOFF_ROLE", "SIGNOFF_CORNER"):
        environment.pop(name, None)
    if project:
        environment.update(SIGNOFF_MODE=mode, SIGNOFF_ROLE=corner)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", SLACK_SCRIPT],
                            capture_output=True, text=True, env=environment, timeout=3600)
    output = result.stdout + result.stderr
    match = re.search(r"^check slack: setup (\S+) hold (\S+)$", output, re.M)
    problems = re.findall(r"^.*(?:\[ERROR|^Error|\[WARNING STA-\d+\].*not found).*$", output, re.M)
    if result.returncode != 0 or not match or problems:
        shown = problems[:10] + [f"... and {len(problems) - 10} more"] * (len(problems) > 10)
        return None, "\n".join(shown) or output[-1500:]
    return (match.group(1), match.group(2)), ""


def check_sdc(args):
    corners = {}
    for entry in args.corner:
        name, spef = entry.split(":", 1)
        libs = [lib.split(":", 1)[1] for lib in args.corner_lib if lib.split(":", 1)[0] == name]
        if not libs:
            sys.exit(f"check_views: no --corner-lib for corner {name}")
        corners[name] = (spef, libs)
    written = {}
    for entry in args.sdc:
        mode, corner, path = entry.split(":", 2)
        written[(mode, corner)] = path
    failed = False

    # Standalone text
    for (mode, corner), path in sorted(written.items()):
        text = read_text(path)
        found = re.findall(r"^\s*(source\b.*|.*::env\(.*|.*/opt/signoff.*)$", text, re.M)
        failed |= report([f"depends on the environment: {line.strip()}" for line in found],
                         f"{path} text", "no source, environment variable or sign-off path")
        if corner not in corners:
            failed |= report([f"no corner {corner} given"], path, "")

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for (mode, corner), path in sorted(written.items()):
            if corner not in corners:
                continue
            spef, libs = corners[corner]
            for project, sdc in ((True, args.project_sdc), (False, path)):
                jobs[(mode, corner, project)] = pool.submit(
                    slack_run, args.top, args.link_lef, libs, args.netlist, spef, sdc, project, mode, corner)
    for (mode, corner), path in sorted(written.items()):
        if corner not in corners:
            continue
        reference, reference_error = jobs[(mode, corner, True)].result()
        result, error = jobs[(mode, corner, False)].result()
        label = f"{path} {mode}/{corner}"
        if reference is None:
            failed |= report([f"timing with {args.project_sdc} did not run\n{reference_error}"], label, "")
        elif result is None:
            failed |= report([f"timing with the written file did not run\n{error}"], label, "")
        else:
            failed |= report(
                [f"setup {result[0]} hold {result[1]} ns, {args.project_sdc} gives setup {reference[0]} "
                 f"hold {reference[1]} ns"] if result != reference else [],
                label, f"worst setup {result[0]} ns and hold {result[1]} ns, as with {args.project_sdc}")
    return failed


def main():
    parser = argparse.ArgumentParser(description="Read back a block's hand-off views against its RTL and each other.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cell-lib", action="append", required=True,
                        help="Liberty of the kit cells and macros that the RTL instantiates")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--netlist", help="final netlist without supplies")
    parser.add_argument("--pwr-netlist", help="final netlist with supply connections")
    parser.add_argument("--gds")
    parser.add_argument("--layer-map", help="the kit's KLayout layer map, for the pin layers")
    parser.add_argument("--pins", help="pin order file")
    parser.add_argument("--project-sdc", help="the project's constraints, read with SIGNOFF_MODE and SIGNOFF_ROLE")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE:CORNER:FILE")
    parser.add_argument("--corner", action="append", default=[], metavar="CORNER:SPEF")
    parser.add_argument("--corner-lib", action="append", default=[], metavar="CORNER:LIB")
    parser.add_argument("--link-lef", action="append", default=[], help="LEFs that the timing runs read")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()
    if args.gds and not args.layer_map:
        parser.error("--gds needs --layer-map")
    if args.sdc and not (args.project_sdc and args.netlist and args.corner and args.link_lef):
        parser.error("--sdc needs --project-sdc, --netlist, --corner and --link-lef")

    ports = rtl_ports(args.top, args.rtl, args.cell_lib)
    lef = read_lef(args.lef, args.top)
    failed = compare(args.lef, ports, lef["pins"])
    failed |= check_antenna(args.lef, lef)
    with tempfile.TemporaryDirectory() as work:
        for lib in args.lib:
            failed |= check_liberty(lib, args.top, ports, lef["supplies"], work)
    if args.netlist:
        failed |= check_netlist(args.netlist, args.top, ports, lef["supplies"], powered=False)
    if args.pwr_netlist:
        failed |= check_netlist(args.pwr_netlist, args.top, ports, lef["supplies"], powered=True)
    if args.gds:
        failed |= check_gds(args.gds, args.top, lef, args.layer_map)
    if args.pins:
        failed |= check_pin_order(args.pins, lef)
    if args.sdc:
        failed |= check_sdc(args)
    print(f"check_views {args.top}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
