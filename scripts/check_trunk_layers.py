#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_trunk_layers.py        Clock trunks on their assigned layers
# ---------------------------------------------------------------

"""Find every clock trunk net of each routed database and fail where one
of its wire segments lies off the level's trunk layers.

A trunk net belongs to a clock network and drives only buffers,
inverters or a hardened partition's clock pin. A net that reaches a
register, clock gate or macro clock pin is a leaf net. Vias are not
judged. Wire below the trunk layers counts as the drop to a pin when it
lies wholly within a micron of a pin of the net.
"""

import argparse
import os
import sys

try:
    import odb
except ImportError:
    here = os.path.abspath(__file__)
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", here] + sys.argv[1:])

TRUNK_LAYERS = {"rsmp_plane": ["M5", "M6"], "rsmp_top": ["M6", "M7"]}
DATABASES = ["build/rsmp_plane/6_final.odb", "build/rsmp_top/6_final.odb"]
PARTITION_MASTERS = {"rsmp_plane"}

# Reach of a pin drop around the pin's shapes
PIN_REACH_UM = 1.0


def signal_mterms(master, io_type):
    return [mterm for mterm in master.getMTerms()
            if mterm.getSigType() not in ("POWER", "GROUND") and mterm.getIoType() == io_type]


def is_repeater(master):
    """One signal input and one signal output: a buffer or an inverter."""
    return (not master.isBlock() and len(signal_mterms(master, "INPUT")) == 1
            and len(signal_mterms(master, "OUTPUT")) == 1)


def gate_output(inst):
    for iterm in inst.getITerms():
        if iterm.getMTerm().getName() == "GCLK":
            return iterm
    return None


def outputs(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.getIoType() == "OUTPUT" and iterm.getSigType() not in ("POWER", "GROUND")]


def is_clock_pin(iterm):
    master = iterm.getInst().getMaster()
    name = iterm.getMTerm().getName()
    if iterm.getMTerm().getSigType() == "CLOCK":
        return True
    if master.isBlock():
        return name.lower() in ("clk", "rclk", "wclk", "clock") or name.lower().endswith("clk")
    return name in ("CLK", "CLKN")


def clock_networks(block):
    """Nets of each clock network, found forward from each input port
    through buffers, inverters and clock gates. A port is a clock root
    when its network reaches a clock pin."""
    networks = {}
    for bterm in block.getBTerms():
        if bterm.getIoType() != "INPUT" or bterm.getSigType() in ("POWER", "GROUND"):
            continue
        start = bterm.getNet()
        if start is None:
            continue
        nets, frontier, reaches_clock = [], [start], False
        seen = {start.getName()}
        while frontier:
            net = frontier.pop()
            nets.append(net)
            for iterm in net.getITerms():
                if iterm.getIoType() != "INPUT":
                    continue
                inst = iterm.getInst()
                following = []
                if is_clock_pin(iterm):
                    reaches_clock = True
                    gate = gate_output(inst)
                    if gate is not None:
                        following.append(gate)
                elif is_repeater(inst.getMaster()):
                    following = outputs(inst)
                for output in following:
                    next_net = output.getNet()
                    if next_net is not None and next_net.getName() not in seen:
                        seen.add(next_net.getName())
                        frontier.append(next_net)
        if reaches_clock:
            networks[bterm.getName()] = nets
    return networks


def is_gated(net):
    """Whether a clock gate lies between the root and the net."""
    driver = net.getFirstOutput()
    seen = set()
    while driver is not None and driver.getInst().getName() not in seen:
        inst = driver.getInst()
        seen.add(inst.getName())
        if gate_output(inst) is not None:
            return True
        inputs = [iterm for iterm in inst.getITerms() if iterm.getIoType() == "INPUT"
                  and iterm.getSigType() not in ("POWER", "GROUND")]
        if len(inputs) != 1 or inputs[0].getNet() is None:
            return False
        driver = inputs[0].getNet().getFirstOutput()
    return False


def is_leaf(net):
    for iterm in net.getITerms():
        if iterm.getIoType() != "INPUT":
            continue
        master = iterm.getInst().getMaster()
        if master.getName() in PARTITION_MASTERS or is_repeater(master):
            continue
        return True
    return False


def pin_boxes(net):
    boxes = []
    for iterm in net.getITerms():
        boxes.append(iterm.getBBox())
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                boxes.append(odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def segments(wire):
    """(layer name, xMin, yMin, xMax, yMax) of each wire segment."""
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            if shape.shape.isSegment():
                box = shape.shape
                found.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return found


def near_pin(segment, boxes, reach):
    _, x0, y0, x1, y1 = segment
    return any(x0 >= box.xMin() - reach and x1 <= box.xMax() + reach and
               y0 >= box.yMin() - reach and y1 <= box.yMax() + reach for box in boxes)


def check_database(path, level, allowed):
    print(f"== {level}: {path}")
    if not os.path.exists(path):
        return [f"{level} cannot run: missing {path}"]
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        return [f"{level} cannot run: {path} holds no block"]
    dbu = block.getDbUnitsPerMicron()
    reach = round(PIN_REACH_UM * dbu)
    layer_order = [layer.getName() for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"]
    print(f"read  {path}: block {block.getName()}, trunk layers {'-'.join(allowed)}")

    networks = clock_networks(block)
    if not networks:
        return [f"{level}: no input port reaches a clock pin through buffers and gates"]
    failures = []
    for root, nets in sorted(networks.items()):
        trunks = [net for net in nets if not is_leaf(net)]
        by_layer, excepted, unrouted = {}, 0, []
        for net in trunks:
            wire = net.getWire()
            if wire is None:
                unrouted.append(net.getName())
                continue
            boxes = None
            off = {}
            wire_by_layer, drops_by_layer = {}, {}
            for segment in segments(wire):
                layer, x0, y0, x1, y1 = segment
                length = max(x1 - x0, y1 - y0) / dbu
                if layer in allowed:
                    by_layer[layer] = by_layer.get(layer, 0.0) + length
                    wire_by_layer[layer] = wire_by_layer.get(layer, 0.0) + length
                    continue
                below = layer_order.index(layer) < layer_order.index(allowed[0])
                if boxes is None:
                    boxes = pin_boxes(net)
                if below and near_pin(segment, boxes, reach):
                    excepted += 1
                    drops_by_layer[layer] = drops_by_layer.get(layer, 0.0) + length
                    continue
                wire_by_layer[layer] = wire_by_layer.get(layer, 0.0) + length
                total, count, example = off.get(layer, (0.0, 0, segment))
                off[layer] = (total + length, count + 1, example)

            # Every examined net with its wire by layer
            ordered = sorted(wire_by_layer, key=layer_order.index)
            wires = ", ".join(f"{layer} {wire_by_layer[layer]:.2f} um" for layer in ordered) or "no wire"
            drops = ", ".join(f"{layer} {drops_by_layer[layer]:.2f} um"
                              for layer in sorted(drops_by_layer, key=layer_order.index))
            print(f"net   {level} {root} {net.getName()}: {wires}" + (f"; pin drops {drops}" if drops else ""))
            for layer, (total, count, example) in sorted(off.items()):
                _, x0, y0, x1, y1 = example
                failures.append(f"{level} {root} trunk net {net.getName()}: {total:.2f} um in {count} segments on "
                                f"{layer}, e.g. ({x0 / dbu:.2f}, {y0 / dbu:.2f}) to ({x1 / dbu:.2f}, {y1 / dbu:.2f})")
        layers = ", ".join(f"{layer} {length:.1f} um" for layer, length in sorted(by_layer.items()))
        gated = sum(1 for net in trunks if is_gated(net))
        print(f"found {root}: {len(nets)} clock nets, {len(trunks)} trunk nets ({gated} below a clock gate), "
              f"on trunk layers {layers or 'no wire'}, {excepted} pin drops excepted")
        for name in unrouted:
            print(f"net   {level} {root} {name}: not routed")
            failures.append(f"{level} {root} trunk net {name} has no routed wire")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("databases", nargs="*", help=f"LEVEL=PATH pairs, default {' '.join(DATABASES)}")
    args = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    print(f"note  vias are not judged; wire below the trunk layers is taken as a pin drop when it lies "
          f"wholly within {PIN_REACH_UM} um of a pin of its net")
    print("note  clock roots are the input ports that reach a clock pin; a net that reaches a partition's clock "
          "pin is a trunk net, and the partition's own trunks are judged on its database")

    pairs = []
    for entry in args.databases or [os.path.join(root, path) for path in DATABASES]:
        if "=" in entry:
            level, path = entry.split("=", 1)
        else:
            level, path = os.path.basename(os.path.dirname(entry)), entry
        path = os.path.relpath(os.path.abspath(path), root)
        if level not in TRUNK_LAYERS:
            print(f"FAIL  {entry}: no trunk layers for level '{level}' (name it as LEVEL=PATH)")
            return 1
        pairs.append((level, path))
    os.chdir(root)

    failures = []
    for level, path in pairs:
        try:
            failures += check_database(path, level, TRUNK_LAYERS[level])
        except Exception as error:
            failures.append(f"{level} cannot run: {type(error).__name__}: {error}")
    for failure in failures:
        print(f"FAIL  {failure}")
    print()
    if failures:
        print(f"CHECK FAIL: trunk layers, {len(failures)} failures")
        return 1
    print("CHECK PASS: every clock trunk on its assigned layers")
    return 0


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    os._exit(code)
