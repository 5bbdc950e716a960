# ==============================================================================
# lef_antenna.py : antenna data on the pins of an abstract
# ==============================================================================
# Run by openroad -python in the views stage, after write_abstract_lef:
#
#   openroad -python -exit flow/common/lef_antenna.py --odb BLOCK.odb --lef ABSTRACT.lef
#
# For each signal pin of the block, the net behind it in the routed database
# is followed to the pins of the cells and macros on it, and the areas of
# their own LEF are summed: ANTENNAGATEAREA of every sink (the kit's cells
# give it on Metal1, a macro on its pin layer) and ANTENNADIFFAREA of every
# driver or diode. The sums are written into the abstract's PIN block on the
# layer of the pin's shapes, since a wire of the level above reaches the
# block's gates only through that layer:
#
#     ANTENNADIFFAREA <sum> LAYER <pin layer> ;   (pins whose net has a driver or diode)
#     ANTENNAMODEL OXIDE1 ;
#     ANTENNAGATEAREA <sum> LAYER <pin layer> ;   (pins whose net has a gate)
#
# Every input pin must get a gate area and every output pin a diffusion area;
# the script fails otherwise, and fails on a pin it cannot place in the LEF.
# A list of the sums per pin is written next to the LEF (<lef>.antenna.csv).
# ==============================================================================

import argparse
import re
import sys

import odb
from openroad import Design, Tech


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="routed database of the block")
    parser.add_argument("--lef", required=True, help="abstract to annotate, in place")
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()

    sums = {}
    errors = []
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        layers = {bbox.getTechLayer().getName()
                  for bpin in bterm.getBPins() for bbox in bpin.getBoxes()}
        if len(layers) != 1:
            errors.append(f"pin {name} has shapes on {sorted(layers) or 'no layer'}")
            continue
        gate = 0.0
        diff = 0.0
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            for area, _layer in mterm.getDiffArea():
                diff += area
            if mterm.getIoType() in ("INPUT", "INOUT") and mterm.hasDefaultAntennaModel():
                for area, _layer in mterm.getDefaultAntennaModel().getGateArea():
                    gate += area
        io_type = bterm.getIoType()
        if io_type in ("INPUT", "INOUT") and gate == 0.0:
            errors.append(f"input {name}: no gate area on its net {net.getName()}")
        if io_type in ("OUTPUT", "INOUT") and diff == 0.0:
            errors.append(f"output {name}: no diffusion area on its net {net.getName()}")
        sums[name] = (io_type, layers.pop(), gate, diff)

    with open(args.lef) as handle:
        text = handle.read()

    done = set()

    def annotate(match):
        name = match.group(1)
        body = match.group(2)
        if name not in sums:
            return match.group(0)
        if "ANTENNA" in body:
            errors.append(f"pin {name} already has antenna data in the LEF")
            return match.group(0)
        _io, layer, gate, diff = sums[name]
        lines = []
        if diff > 0.0:
            lines.append(f"    ANTENNADIFFAREA {diff:.4f} LAYER {layer} ;")
        if gate > 0.0:
            lines.append("    ANTENNAMODEL OXIDE1 ;")
            lines.append(f"      ANTENNAGATEAREA {gate:.4f} LAYER {layer} ;")
        port = body.find("\n    PORT")
        if port < 0:
            errors.append(f"pin {name} has no PORT in the LEF")
            return match.group(0)
        done.add(name)
        return (f"  PIN {name}" + body[:port] + "\n" + "\n".join(lines)
                + body[port:] + f"\n  END {name}")

    text = re.sub(r"  PIN (\S+)(\n.*?)\n  END \1", annotate, text, flags=re.S)
    missing = sorted(set(sums) - done)
    for name in missing[:10]:
        errors.append(f"pin {name} not found in the LEF")
    if len(missing) > 10:
        errors.append(f"and {len(missing) - 10} more pins not found in the LEF")

    if errors:
        for line in errors[:40]:
            print(f"lef_antenna: ERROR {line}")
        print(f"lef_antenna: {len(errors)} errors, {args.lef} left as it was")
        sys.exit(1)

    with open(args.lef, "w") as handle:
        handle.write(text)
    with open(args.lef + ".antenna.csv", "w") as handle:
        handle.write("pin,direction,layer,gate_area_um2,diff_area_um2\n")
        for name in sorted(sums):
            io_type, layer, gate, diff = sums[name]
            handle.write(f"{name},{io_type.lower()},{layer},{gate:.4f},{diff:.4f}\n")
    inputs = sum(1 for v in sums.values() if v[0] == "INPUT")
    outputs = sum(1 for v in sums.values() if v[0] == "OUTPUT")
    print(f"lef_antenna: {args.lef}: gate area on {inputs} inputs, diffusion area on "
          f"{outputs} outputs ({len(done)} pins annotated)")


main()
