# ============================================================================
# eco_netlist.py
# Netlist functions of the functional ECO steps
# ============================================================================

import glob
import os
import re
import subprocess

import odb

CELL_CLASS = re.compile(r"^(.+?)(x(p\d+|\d+(p\d+)?)f?)_ASAP7_75t_\w+$")
TRANSPARENT = {"BUF", "HB1", "HB2", "HB3", "HB4"}
SCAN_PINS = {"CLK", "SI", "SE"}


def load_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def cell_class(master):
    match = CELL_CLASS.match(master.getName())
    return match.group(1) if match else master.getName()


def is_boundary(inst):
    master = inst.getMaster()
    return master.isSequential() or master.getType() == "BLOCK" or cell_class(master).startswith("ICG")


def is_physical(inst):
    return inst.getMaster().getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def signal_loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


# ----------------------------------------------------------------------------
# Cut netlists and AIG sweeps
# ----------------------------------------------------------------------------

class NetlistError(Exception):
    pass


def identifier(text):
    return re.sub(r"[^A-Za-z0-9_]", "_", text)


# Registers, clock gates, macros and ports are cut: their outputs become inputs
# and their data inputs outputs, named after the register so that two netlists
# line up. Probed nets become outputs too.
def write_cut(block, module, path, names, probes=None):
    inputs, outputs, assigns, cells = [], [], [], []
    net_names = {}

    def net_name(net):
        if net.getId() not in net_names:
            net_names[net.getId()] = "%s_%d" % (module, net.getId())
        return net_names[net.getId()]

    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None:
            continue
        port = "p_" + identifier(bterm.getName())
        names[port] = "port:" + bterm.getName()
        if bterm.getIoType() == "INPUT":
            inputs.append(port)
            assigns.append("assign %s = %s;" % (net_name(net), port))
        elif bterm.getIoType() == "OUTPUT":
            outputs.append(port)
            assigns.append("assign %s = %s;" % (port, net_name(net)))

    for inst in block.getInsts():
        iterms = [iterm for iterm in inst.getITerms()
                  if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND")]
        if is_physical(inst) or not iterms:
            continue
        if is_boundary(inst):
            for iterm in iterms:
                pin = iterm.getMTerm().getName()
                port = "c_" + identifier("%s/%s" % (inst.getName(), pin))
                names[port] = "%s/%s" % (inst.getName(), pin)
                if iterm.isOutputSignal():
                    inputs.append(port)
                    assigns.append("assign %s = %s;" % (net_name(iterm.getNet()), port))
                elif iterm.isInputSignal() and pin not in SCAN_PINS:
                    outputs.append(port)
                    assigns.append("assign %s = %s;" % (port, net_name(iterm.getNet())))
            continue
        connections = ", ".join(".%s(%s)" % (iterm.getMTerm().getName(), net_name(iterm.getNet()))
                                for iterm in iterms)
        cells.append("%s %s_i_%s (%s);" % (inst.getMaster().getName(), module,
                                            identifier(inst.getName()), connections))

    for net, port in (probes or {}).items():
        outputs.append(port)
        assigns.append("assign %s = %s;" % (port, net_name(net)))

    with open(path, "w") as handle:
        handle.write("module %s(%s);\n" % (module, ", ".join(inputs + outputs)))
        handle.writelines("input %s;\n" % port for port in inputs)
        handle.writelines("output %s;\n" % port for port in outputs)
        handle.writelines("wire %s;\n" % name for name in sorted(set(net_names.values())))
        handle.write("\n".join(assigns + cells) + "\nendmodule\n")
    return sorted(inputs), sorted(outputs)


# The Liberty functions of every combinational cell model the gates. Sequential
# cells never reach a cut netlist.
def write_aig(lib_dir, sources, top, out_dir):
    libs = [path for path in sorted(glob.glob(os.path.join(lib_dir, "*.lib"))) if "_SEQ_" not in path]
    if not libs:
        raise NetlistError("no Liberty in " + lib_dir)
    script = os.path.join(out_dir, top + ".ys")
    with open(script, "w") as handle:
        handle.writelines("read_liberty -ignore_miss_func %s\n" % path for path in libs)
        handle.write("read_verilog %s\n" % " ".join(sources))
        handle.write("hierarchy -check -top %s\nflatten\ntechmap\nopt_clean\naigmap\nopt_clean\n" % top)
        handle.write("write_aiger -map %s/%s.map %s/%s.aig\n" % (out_dir, top, out_dir, top))
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(out_dir, top + ".log"), script],
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if result.returncode != 0:
        raise NetlistError("yosys stopped with code %d, see %s.log" % (result.returncode, top))


# ABC's SAT sweep merges only nodes that it proves equal, so two outputs with
# one literal after the sweep are equal functions.
def sweep_aig(out_dir, top, extra=""):
    commands = "&r %s/%s.aig; &ps; &fraig; &ps; &w %s/%s_swept.aig%s" % (out_dir, top, out_dir, top, extra)
    result = subprocess.run(["yosys-abc", "-c", commands], capture_output=True, text=True)
    with open(os.path.join(out_dir, top + "_abc.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise NetlistError("ABC stopped with code %d, see %s_abc.log" % (result.returncode, top))

    order = {}
    for line in open(os.path.join(out_dir, top + ".map")):
        fields = line.split()
        if len(fields) == 4 and fields[0] == "output":
            order[int(fields[1])] = fields[3]
    with open(os.path.join(out_dir, top + "_swept.aig"), "rb") as handle:
        header = handle.readline().split()
        if len(header) < 6 or header[0] != b"aig":
            raise NetlistError("%s_swept.aig is no AIGER file" % top)
        for _ in range(int(header[3])):
            handle.readline()
        literals = [int(handle.readline()) for _ in range(int(header[4]))]
    # Yosys leaves constant outputs out of the map, so a caller that needs every
    # output must count them.
    if any(index >= len(literals) for index in order):
        raise NetlistError("the map names %d outputs, the swept AIG has %d" % (len(order), len(literals)))
    return {name: literals[index] for index, name in order.items()}, result.stdout
