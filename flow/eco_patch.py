# ============================================================================
# eco_patch.py
# Changed fan-in cones copied into the routed base
# ============================================================================

# Run as: openroad -python -exit flow/eco_patch.py BASE_ODB NEW_SYNTH_ODB CHANGED LIB_DIR OUT_DIR

import json
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb
from eco_netlist import (NetlistError, cell_class, driver, is_boundary, is_physical, load_block,
                         signal_loads, sweep_aig, write_aig, write_cut, TRANSPARENT)

PREFIX = "eco_"


def fail(message):
    print("eco_patch: " + message)
    sys.stdout.flush()
    os._exit(1)


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def main():
    base_path, synth_path, changed_path, lib_dir, out_dir = sys.argv[1:6]
    os.makedirs(out_dir, exist_ok=True)
    base = load_block(base_path)
    synth = load_block(synth_path)

    sinks = [line.split()[0] for line in open(changed_path) if line.strip()]
    if not sinks:
        fail("no changed register in " + changed_path)

    # ------------------------------------------------------------------------
    # Fan-in cones of the changed registers
    # ------------------------------------------------------------------------

    cone = {}
    work = []
    for sink in sinks:
        inst_name, pin = sink.rsplit("/", 1)
        inst = synth.findInst(inst_name)
        if inst is None or base.findInst(inst_name) is None:
            fail("register %s is missing from a netlist" % inst_name)
        work.append(inst.findITerm(pin).getNet())
    while work:
        net = work.pop()
        if net.getId() in cone:
            continue
        cone[net.getId()] = net
        source = driver(net)
        if source is None or is_boundary(source.getInst()):
            continue
        work.extend(iterm.getNet() for iterm in source.getInst().getITerms()
                    if iterm.isInputSignal() and iterm.getNet() is not None)

    # ------------------------------------------------------------------------
    # Equal functions in the base
    # ------------------------------------------------------------------------

    # Every signal net of the base and every cone net are probed in one AIG,
    # cut at the registers that both share. After ABC's sweep, a cone net and a
    # base net with one literal compute the same function.
    base_nets = {net.getId(): net for net in base.getNets()
                 if net.getSigType() not in ("POWER", "GROUND", "CLOCK") and driver(net) is not None
                 or any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms())}
    names = {}
    base_ports = write_cut(base, "base", os.path.join(out_dir, "base.v"), names,
                           {net: "r_%d" % key for key, net in base_nets.items()})
    synth_ports = write_cut(synth, "new", os.path.join(out_dir, "new.v"), names,
                            {net: "s_%d" % key for key, net in cone.items()})
    inputs = sorted(set(base_ports[0]) | set(synth_ports[0]))
    probes = ["r_%d" % key for key in base_nets] + ["s_%d" % key for key in cone]
    with open(os.path.join(out_dir, "match.v"), "w") as handle:
        handle.write("module match(%s);\n" % ", ".join(inputs + probes))
        handle.writelines("input %s;\n" % port for port in inputs)
        handle.writelines("output %s;\n" % port for port in probes)
        for module, ports, prefix in (("base", base_ports, "r_"), ("new", synth_ports, "s_")):
            connections = [".%s(%s)" % (port, port) for port in ports[0]]
            connections += [".%s(%s)" % (port, port) for port in probes if port.startswith(prefix)]
            handle.write("%s u_%s (%s);\n" % (module, module, ", ".join(connections)))
        handle.write("endmodule\n")
    try:
        write_aig(lib_dir, ["%s/%s.v" % (out_dir, name) for name in ("base", "new", "match")], "match", out_dir)
        literals, _ = sweep_aig(out_dir, "match")
    except NetlistError as error:
        fail(str(error))

    by_literal = {}
    for key, net in base_nets.items():
        if "r_%d" % key in literals:
            by_literal.setdefault(literals["r_%d" % key], []).append(net)

    # ------------------------------------------------------------------------
    # Cone copy
    # ------------------------------------------------------------------------

    created_insts = []
    created_nets = []
    reused = set()
    touched_nets = set()
    mapped = {}

    # Of several equal base nets the one nearest the register is taken, and a
    # gate's own output before the outputs of buffers that repair placed behind it.
    def nearest(candidates, target):
        def cost(net):
            source = driver(net)
            if source is None:
                return (1, 0.0)
            buffered = cell_class(source.getInst().getMaster()) in TRANSPARENT
            x, y = centre(source.getInst())
            return (1 if buffered else 0, math.hypot(x - target[0], y - target[1]))
        return min(candidates, key=cost)

    def materialize(synth_net, target):
        key = synth_net.getId()
        if key in mapped:
            return mapped[key]
        literal = literals.get("s_%d" % key, 0)
        if literal > 1 and literal in by_literal:
            mapped[key] = nearest(by_literal[literal], target)
            reused.add(mapped[key].getName())
            return mapped[key]
        source = driver(synth_net)
        if source is None or is_boundary(source.getInst()):
            fail("no base net computes %s" % synth_net.getName())
        inst = source.getInst()
        pins = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if cell_class(inst.getMaster()) in TRANSPARENT and len(pins) == 1:
            mapped[key] = materialize(pins[0].getNet(), target)
            return mapped[key]
        inputs = [(iterm.getMTerm().getName(), materialize(iterm.getNet(), target)) for iterm in pins]
        master = base.getDataBase().findMaster(inst.getMaster().getName())
        if master is None:
            fail("master %s is not in the base" % inst.getMaster().getName())
        name = PREFIX + inst.getName().strip("_")
        if base.findInst(name) is not None:
            fail("instance %s exists in the base" % name)
        new_inst = odb.dbInst.create(base, master, name)
        new_net = odb.dbNet.create(base, PREFIX + synth_net.getName().strip("_").replace("\\", ""))
        if new_net is None:
            fail("net name taken for " + synth_net.getName())
        new_inst.findITerm(source.getMTerm().getName()).connect(new_net)
        for pin, net in inputs:
            new_inst.findITerm(pin).connect(net)
            touched_nets.add(net.getName())
        created_insts.append(new_inst)
        created_nets.append(new_net)
        mapped[key] = new_net
        return new_net

    old_nets = []
    rewired = []
    for sink in sinks:
        inst_name, pin = sink.rsplit("/", 1)
        base_inst = base.findInst(inst_name)
        new_net = materialize(synth.findInst(inst_name).findITerm(pin).getNet(), centre(base_inst))
        iterm = base_inst.findITerm(pin)
        old = iterm.getNet()
        if old is not None and old.getId() == new_net.getId():
            continue
        iterm.disconnect()
        iterm.connect(new_net)
        touched_nets.add(new_net.getName())
        if old is not None:
            old_nets.append(old)
        rewired.append(sink)

    # ------------------------------------------------------------------------
    # Dead gates
    # ------------------------------------------------------------------------

    removed = []
    work = list(old_nets)
    while work:
        net = work.pop()
        if signal_loads(net) or net.getBTerms():
            touched_nets.add(net.getName())
            continue
        source = driver(net)
        if source is not None:
            inst = source.getInst()
            if is_boundary(inst) or is_physical(inst):
                continue
            for iterm in inst.getITerms():
                if iterm.isInputSignal() and iterm.getNet() is not None:
                    work.append(iterm.getNet())
            removed.append((inst.getName(), inst.getMaster().getName()))
            odb.dbInst.destroy(inst)
        touched_nets.discard(net.getName())
        if not net.getITerms() and not net.getBTerms():
            odb.dbNet.destroy(net)

    # ------------------------------------------------------------------------
    # Places
    # ------------------------------------------------------------------------

    # New cells start at the mean of their drivers and loads, and a few rounds
    # let chains of new cells settle between their base neighbours. They are
    # legalised afterwards with every base cell locked.
    new_ids = {inst.getId() for inst in created_insts}
    places = {}

    def neighbours(inst):
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            if iterm.isInputSignal():
                source = driver(net)
                if source is not None:
                    yield source.getInst()
            else:
                for load in signal_loads(net):
                    yield load.getInst()

    for _ in range(4):
        for inst in created_insts:
            points = []
            for other in neighbours(inst):
                if other.getId() in new_ids:
                    if other.getId() in places:
                        points.append(places[other.getId()])
                else:
                    points.append(centre(other))
            if points:
                places[inst.getId()] = (sum(p[0] for p in points) // len(points),
                                        sum(p[1] for p in points) // len(points))
    for inst in created_insts:
        if inst.getId() not in places:
            fail("no placed neighbour for " + inst.getName())
        x, y = places[inst.getId()]
        inst.setLocation(x - inst.getMaster().getWidth() // 2, y)
        inst.setPlacementStatus("PLACED")

    # ------------------------------------------------------------------------
    # Records
    # ------------------------------------------------------------------------

    odb.write_db(base.getDataBase(), os.path.join(out_dir, "patched.odb"))
    record = {
        "rewired": rewired,
        "cells_added": [[inst.getName(), inst.getMaster().getName()] for inst in created_insts],
        "cells_removed": sorted(removed),
        "nets_added": [net.getName() for net in created_nets],
        "nets_reused": sorted(reused),
        "nets_changed": sorted(touched_nets),
    }
    with open(os.path.join(out_dir, "patch.json"), "w") as handle:
        json.dump(record, handle, indent=1)
    print("eco_patch: %d registers rewired, %d cells added, %d removed, %d base nets reused, %d nets to route" %
          (len(rewired), len(created_insts), len(removed), len(reused), len(touched_nets)))
    sys.stdout.flush()
    os._exit(0)


main()
