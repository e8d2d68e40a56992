# ============================================================================
# eco_compare.py
# Register-by-register comparison of two synthesised netlists
# ============================================================================

# Run as: openroad -python -exit flow/eco_compare.py BASE_ODB NEW_ODB LIB_DIR OUT_DIR [--equal]
#
# Both netlists are cut at registers, clock gates, macros and ports and joined
# in a miter with one output for each register input and output port. ABC
# sweeps the miter, which leaves only the outputs that differ, and a SAT run on
# each confirms the difference. With --equal no point may differ, apart from
# the scan outputs, which the synthesised netlist ties low.

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from eco_netlist import NetlistError, load_block, sweep_aig, write_aig, write_cut


def fail(message):
    print("eco_compare: " + message)
    sys.stdout.flush()
    os._exit(1)


def write_miter(inputs, outputs, path):
    with open(path, "w") as handle:
        handle.write("module miter(%s);\n" % ", ".join(inputs + ["x_" + port for port in outputs]))
        handle.writelines("input %s;\n" % port for port in inputs)
        for port in outputs:
            handle.write("output x_%s;\nwire g_%s, t_%s;\n" % (port, port, port))
        for module, prefix in (("gold", "g_"), ("gate", "t_")):
            connections = [".%s(%s)" % (port, port) for port in inputs]
            connections += [".%s(%s%s)" % (port, prefix, port) for port in outputs]
            handle.write("%s u_%s (%s);\n" % (module, module, ", ".join(connections)))
        handle.writelines("assign x_%s = g_%s ^ t_%s;\n" % (port, port, port) for port in outputs)
        handle.write("endmodule\n")


def main():
    base_path, new_path, lib_dir, out_dir = sys.argv[1:5]
    expect_equal = "--equal" in sys.argv[5:]
    os.makedirs(out_dir, exist_ok=True)

    # ------------------------------------------------------------------------
    # Cut netlists and miter
    # ------------------------------------------------------------------------

    names = {}
    ports = {}
    for module, path in (("gold", base_path), ("gate", new_path)):
        ports[module] = write_cut(load_block(path), module, os.path.join(out_dir, module + ".v"), names)
    if ports["gold"] != ports["gate"]:
        gold = set(ports["gold"][0] + ports["gold"][1])
        gate = set(ports["gate"][0] + ports["gate"][1])
        fail("the netlists differ in registers, macros or ports: %s" % sorted(gold ^ gate)[:10])
    inputs, outputs = ports["gold"]
    write_miter(inputs, outputs, os.path.join(out_dir, "miter.v"))

    # ------------------------------------------------------------------------
    # Proof
    # ------------------------------------------------------------------------

    try:
        write_aig(lib_dir, ["%s/%s.v" % (out_dir, module) for module in ("gold", "gate", "miter")],
                  "miter", out_dir)
        literals, log = sweep_aig(out_dir, "miter", "; &sat -a -v -C 1000000")
    except NetlistError as error:
        fail(str(error))
    if len(literals) != len(outputs):
        fail("the miter has %d outputs, the swept one %d" % (len(outputs), len(literals)))
    open_points = sorted(name for name, literal in literals.items() if literal != 0)

    # Every output left after the sweep must have a counterexample
    calls = {kind: int(count) for kind, count in re.findall(r"^(Unsat|Sat|Undef)\s+calls\s+(\d+)", log, re.M)}
    if set(calls) != {"Unsat", "Sat", "Undef"}:
        fail("ABC printed no SAT statistics, see miter_abc.log")
    if calls["Unsat"] or calls["Undef"] or calls["Sat"] != len(open_points):
        fail("%d points left after the sweep, with %s" % (len(open_points), calls))

    # ------------------------------------------------------------------------
    # Changed registers
    # ------------------------------------------------------------------------

    changed = []
    for point in open_points:
        port = point[2:] if point.startswith("x_") else None
        if port not in names:
            fail("miter output %s names no register or port" % point)
        changed.append(names[port])
    with open(os.path.join(out_dir, "changed.txt"), "w") as handle:
        handle.writelines(name + "\n" for name in changed)
    print("eco_compare: %d points, %d equal, %d differ: %s" %
          (len(outputs), len(outputs) - len(changed), len(changed), " ".join(changed)))
    if expect_equal:
        left = [name for name in changed if not name.startswith("port:scan_out")]
        if left:
            fail("%d points differ from the synthesised netlist" % len(left))
    elif not changed:
        fail("no register or port differs")
    sys.stdout.flush()
    os._exit(0)


main()
