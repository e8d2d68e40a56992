=====================================================
Run: shift-mode constraints that clock every register
=====================================================

The shift constraints held ``scan_en`` at 1 on the port. ``scan_en`` drives
the SE pin of every scan flop and the SE (test enable) pin of every
``ICGx1_ASAP7_75t_L``, and OpenSTA passes no clock edge through an ICG whose
SE is held at 1. Every register behind a clock gate therefore launched and
captured nothing in shift mode, and no setup or hold check ended at its D or
SI pin. The flow skipped its check of unconstrained endpoints in shift mode,
and the clock report took the case analysis off ``scan_en`` before it
counted clocked registers, so neither showed the fault. This record gives
the change, the check and the sign-off of the three levels with the mended
constraints.

1 Change
========

constraints/prase_ltm_shift.sdc now holds the 1 on the SE pins of the scan
flops (``SDF*`` cells) and leaves the clock gates' SE pins free, so the gates
pass the clock as in silicon and the path from ``scan_en`` to them is timed
against the shift port budgets. The spare flops of release 1.2 are on no
chain and keep their SE tied low: a first version of the constraint that also
held their SE pins gave 52 warnings STA-1521 (propagated value 0 against the
constraint's 1) in the 1.2 views run, and the spares are now left out by
name. The place stage runs the check of unconstrained endpoints
(flow/modes.tcl, ``check_setup -unconstrained_endpoints`` and the other
checks) in both modes, and scripts/clock_report.tcl no longer takes the case
off. The flow's own timing runs read the functional constraints with
``scan_en`` left free as a port (flow/checks.tcl), which already times the
SI paths through the gated clocks, so they are unchanged.

2 Check
=======

The check was run on the base's stitch and final databases with the old
shift constraints (kept as tests/cases/shift_port_case.sdc) and with the new
ones::

    old  Error: modes.tcl, 20 check_setup found unconstrained or unclocked logic
         Warning: There are 7829 unconstrained endpoints.
    new  modes: constraints/prase_ltm_shift.sdc matches the final database and leaves no endpoint unconstrained

``make modes-fault`` repeats the first run on the placed database, fails
unless the check fails, and is part of ``make ci`` and of the own checks of
the base. The clock report, run by hand on the base's final database at TT
with the old shift constraints in a scratch copy of the project, failed::

    registers clocked                 340
    registers unclocked              4587
    Error: clock_report.tcl, 228 clock_report: 4587 of 4927 registers have no propagated clock in shift mode at tt, first unclocked beat_last/CLK

So 4,587 of the 4,927 registers (93%) are clocked through a gate. With the
new constraints it clocked all 4,927 in shift mode at SS, TT and FF, with the
functional mode's insertion delay and skew.

On the 1.2 database the same check finds the 52 spare flops' clock pins
unclocked in both modes, since their clock pins are tied; the place stage,
where the check runs, has no spares.

3 Sign-off of the three levels
==============================

``make signoff`` ran in a clean clone at 41edb2a, with build/ linked to an
empty folder, at the default ten threads and niced. For its first 46
minutes (the base up to routing) it shared the machine with the runs of
section 4, and its last DRC draws with a ``make ci`` run; nothing else ran
beside it. It rebuilt the base, whose final DEF matched the committed
fingerprint (47b89a7a), and 1.1, whose DEF matched its
fingerprint (7b5f311b), and built 1.2 (DEF 315705b6; the held-wire route was
clean after four rounds, 127 nets, 29.8 GB at its peak). The three sign-off
runs ended::

    base  SIGNOFF PASS prase_ltm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    1.1   SIGNOFF PASS prase_ltm: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    1.2   SIGNOFF PASS prase_ltm: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

No limit was changed, and no layout change was needed: the functional
constraints and the flow's own timing runs already timed the SI paths
through the gated clocks, and the mended shift mode shows no setup or hold
miss. The
``record`` check passed at every level against runs/signoff.csv, which was
not renewed; the timed endpoints rose from 21,946 to 22,087 with the mended
shift mode. The table below was written by scripts/release_table.py from
the three report.json files and the stage-slack reports of the same
databases (for 1.1 the script was run by hand on build/eco/1.1/final).

===========================  =======================  =======================  =======================
figure                       base                     1.1                      1.2
===========================  =======================  =======================  =======================
verdict                      PASS                     PASS                     PASS
setup at SS, func            +63.7 ps                 +63.7 ps                 +63.9 ps
hold at FF / TT / SS, func   +5.2 / +14.0 / +12.5 ps  +5.2 / +14.0 / +12.6 ps  +5.2 / +14.0 / +12.5 ps
setup at SS, shift           +5,260.5 ps              +5,260.5 ps              +5,256.0 ps
hold at FF / TT / SS, shift  +5.2 / +14.0 / +12.5 ps  +5.2 / +14.0 / +12.6 ps  +5.2 / +14.0 / +12.5 ps
drop, VDD / VSS              1.62% / 2.39%            1.62% / 2.39%            1.62% / 2.39%
power at TT                  53.1 mW                  53.1 mW                  53.1 mW
port-register skew at SS     22.3 ps                  22.3 ps                  22.3 ps
worst stage slack at SS      +118.8 ps (E11)          +118.7 ps (E11)          +119.0 ps (E11)
cells, netlist / placed      28,762 / 32,498          28,523 / 32,508          28,523 / 33,132
cell area, utilization       4,910.0 um2, 54.8%       4,910.9 um2, 54.8%       4,986.0 um2, 55.1%
wire length                  186,284 um               186,771 um               187,178 um
markers, router / DRC        0 / 0                    0 / 0                    0 / 0
===========================  =======================  =======================  =======================

The worst shift setup path runs from ``scan_en``, with its 4 ns input
budget, to the SE pin of a clock gate (``u_egress.g_entry[26].u_gate.u_icg``
at SS in the base and 1.1, ``u_egress.g_entry[14].u_gate.u_icg`` in 1.2),
which the old constraints did not time. The worst shift hold path is
the functional mode's, ``u_egress.fifo[235]/QN`` to ``u_egress.fifo[698]/SI``
at FF, +5.2 ps, a register behind a clock gate. The own clock report gave
4,927 of 4,927 registers clocked in shift mode at each corner of the base,
with 541.3, 401.1 and 319.7 ps mean insertion and 76.1, 57.4 and 46.7 ps
skew at SS, TT and FF, the same as the functional mode; on 1.2 the figures
were 541.4, 401.2 and 319.8 ps and 76.2, 57.5 and 46.8 ps, with the 52
spare flops left out. ``make views`` wrote the hand-off
shift constraints of 1.2 (build/eco/1.2/views/prase_ltm_shift.sdc) with one
``set_case_analysis 1`` on each of the 4,927 SE pins of the chained flops
and none on the port.

At 41edb2a, ``make ci`` failed its first step: tests/cases/README.rst is
written by model/gen_cases.py, and a list of bad inputs had been added to it
by hand. 9f388f3 put back the generated text and the 1.1 patch's hunk for
it. Neither file is read by a layout stage or a sign-off check, so the
results of this section stand for 9f388f3 too. ``make ci`` in a clean clone
at 9f388f3 then passed, ``make modes-fault`` among its steps, in 31 minutes
beside the clean clone's DRC draws.

``make signoff`` exited with status 1 only because ``make drc-coverage``
failed: the 20 seeds of the list, kept or drawn, reached 66 of the 82 spare
windows, as in runs/drc_coverage.rst, and 16 stay open. Every other own check
(floorplan and scan targets, clock report, stage slack, cell mix, scan flush,
the check of unconstrained endpoints and its bad input, the spare report and
its bad database, the spare picture, the four-state check) passed.

4 Runs in the project's own build folder
=========================================

The same changes were first run in the project's own build folder, which
was empty when the base build began at 354a8ef. The shift constraints and
flow/modes.tcl were changed while that build ran, before its place stage
read them, and committed as b089628; the place stage's stamp held the old
contents, so the stage ran again at 8f7157f and gave the same database
(971c3aaf). ``make signoff``
at 9bfb6c5 then gave SIGNOFF PASS for the base, 1.1 and 1.2 with the first
version of the constraint, which also held the spare flops' SE pins (section
1). At 41edb2a a second ``make signoff`` in that folder ran beside the start
of the clean clone's build, and the kernel ended the base's and
1.1's sign-off runs for lack of memory; 1.2 passed there, and the base and
1.1 passed when run again alone (``make signoff-base``, ``make
signoff-1.1``), with the figures of the table above.
