=====================================
Run: release 1.1, functional ECO
=====================================

Note added with release 1.2: the GDS recorded here cannot be rebuilt. It
came from a flow whose OpenROAD runs had address randomisation on and a
mirroring pass (``optimize_mirroring``) after placement, the clock tree and
routing, and rebuilds differed from it at that pass. The flow now runs with
randomisation off and without the pass, and its base is a new layout of the
same design (runs/release_1.2.rst).

Release 1.1 adds per-bit clears of the error flags (doc/interface.rst,
section 4) and is built as a functional ECO of the routed 1.0 block
(doc/plan.rst, section 10). The RTL, the model, the cases and the benches
passed (doc/verification.rst, section 5). The ECO of the released database
gives SIGNOFF PASS, with ``frozen`` passing and no limit changed. A clean
rebuild of the base does not reproduce the release, so the ECO was run on a
copy of the released database, and the rebuild stays open.

Base
====

flow/check_base.sh compares the SHA-256 checksum of the base DEF with
flow/base/release_1.0.sha256 and stops the ECO on a mismatch. It was seen to
fail on a copy of the release DEF whose die was made 1 nm wider, and on a
missing DEF::

    check_base: /tmp/bad.def is not the released database (sha256 2abfcf1d..., release da8c5daa...)
    check_base: /tmp/none.def is missing or empty

Three rebuilds at 10 threads were compared with the release. Each had the
release's synthesized netlist and placed DEF. The clock tree stage's log is
identical to the release's line for line up to its last step, the mirroring,
where the runs differ.

=================================================  ========  ============  ==============================
rebuild                                            mirrored  HPWL after    result
=================================================  ========  ============  ==============================
release 1.0                                        10276     160184.1 um   checksum da8c5daa...
clean clone of e89d7ea, ``make final``, top level  10276     160184.1 um   routing ended by the kernel's
                                                                           out-of-memory kill
nested make in build/base (commit 9a9f684)         10275     160183.8 um   checksum 1fd22db5..., stopped
make of its own in build/base/src (3796626)        10275     160183.8 um   checksum 458f4019..., stopped
=================================================  ========  ============  ==============================

The two rebuilds that missed ended at +64.35 ps and +65.55 ps of setup
after routing, against the release's +64.72 ps, so they differ from each other
as well as from the release. The inputs of all the runs had the same content,
and the tools and thread count were the same. The runs that matched were made
with the machine lightly loaded, the two that missed while other flows and
sign-off runs shared it, so the clock tree stage's mirroring, and a later
step, look unrepeatable under load rather than tied to how make was run. That
was not proven. The base is built by a make of its own in a copy of the
sources (commit 3796626), which is how the release was built, but that
rebuild did not match either.

ECO stage
=========

A clone of commit 2b6ea0f ran ``make signoff`` with a copy of the release
build (build/flow of the 1.0 clone) as its base, in build/base/src/build/flow.
Every base stage found its inputs unchanged by content, and the check passed::

    check_base: build/base/src/build/flow/final/prase_ltm.def is the released database (sha256 da8c5daa...)
    eco_compare: 6156 points, 6152 equal, 4 differ: status_error\[0\]/D status_error\[1\]/D status_error\[2\]/D status_error\[3\]/D
    eco_patch: 4 registers rewired, 21 cells added, 11 removed, 28 base nets reused, 54 nets to route
    eco_place: 21 cells placed, 54 nets left for routing
    eco_compare: 6156 points, 6148 equal, 8 differ: port:scan_out[0] ... port:scan_out[7]
    eco_route: 72166 held shapes on M2 and M3 copied as obstructions
    eco_splice: 54 nets spliced, 981.915 um, 1371 vias, 0 markers, 0 held nets changed
    eco_route: no new marker around the routed nets
    eco_route: clean after 1 round(s), 54 nets routed

The compare found the four flags and nothing else, as the RTL change implies.
It was seen to fail on two netlists without a difference (``no register or
port differs``) and on the unpatched base against the 1.1 netlist (``4 points
differ``). The patched netlist matched the 1.1 synthesis at every register
and port but the scan outputs, which the synthesized netlist ties low. The
patch reuses every base net that the AIG sweep proves equal to a cone net, so
the new cells are the per-bit clear decode and the next-state gates of the
four flags (NAND2, AO21 and AOI21 for each bit, and a share of the bad-beat
term of bit 3). Legalization moved no base cell.

The stage's steps took the times below, against 108 minutes for the full flow
of the base.

=======  =====  =========================================================
step     time   note
=======  =====  =========================================================
compare  41 s
patch    48 s
place    7 s    fill taken out, base cells locked
verify   50 s
route    615 s  one round, with the router's check of the base and ECO box
finish   96 s   fill, views, extraction, timing
gds      13 s
=======  =====  =========================================================

Route
=====

The first version of the route held every other net as special wires only.
The router then reported no marker, but its own checker on the spliced DEF,
with every net regular, found six corner-to-corner spacing markers (20 nm on
M2 and M3) between new wires and held wires. The same box of the scratch DEF,
where the held nets are special, shows none::

    Corner Spacing  M2  _00281_ and _24823_ at (127.499, 65.232)   routed DEF, all nets regular
    (no marker)                                                    scratch DEF, held nets special

The router does not apply that rule to special wires. Rounds that routed the
markers' nets again did not converge (6, 6, 3, 1, 3, 4 and 11 new markers in
seven rounds, up to 59 nets). Copied as obstructions as well, the held M2 and
M3 shapes near the changed nets are kept at the corner rule, and the first
round was clean. The rounds stay in flow/eco_route.sh as a check and a
fallback.

.. image:: images/eco_1.1.png

The picture (runs/images/eco_1.1.png, drawn by scripts/eco_image.py) shows the
patched region with the new cells in blue, the 54 routed nets in red and the
held wiring faint.

Sign-off
========

The sign-off run of ``make signoff`` ended as below::

    PASS  equiv        6 of 6 items passed, 182 s
    PASS  frozen       7 of 7 items passed, 232 s
            note: placement: frozen.except allows 11 changes
    PASS  lvs          7 of 7 items passed, 348 s
    PASS  ir           2 of 2 items passed, 655 s
    PASS  routing      6 of 6 items passed, 680 s
    PASS  drc          3 of 3 items passed, 871 s
            note: the deck ran on 57 of the die's 285 windows; --seed draws others
    PASS  rtl          7 of 7 items passed, 974 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS prase_ltm: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff run signoff/prase_ltm.toml -D flow=build/flow -D
base=build/base/src/build/flow -D eco=build/eco -j 10 --record`` then renewed
runs/signoff.csv (SIGNOFF PASS, 29 passed, record written), and the release
run with ``--release`` on the same database ended as below::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 218 s
    PASS  routing      6 of 6 items passed, 495 s
    PASS  ir           2 of 2 items passed, 525 s
    PASS  drc          3 of 3 items passed, 692 s
    PASS  rtl          7 of 7 items passed, 780 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS prase_ltm: 30 passed; not applicable: antenna, rebuilt, levels, faults

The clone stood beside the lock, so its lock check compared the limits.
``make integration-tables`` then regenerated doc/integration_tables.rst from
the ECO views and the sign-off run.

The frozen figures were 21 cells added, 11 removed, 0 resized, 0 moved and 65
nets rerouted (the 54 routed nets and the 11 nets that lost their driver).
The table below sets the run against release 1.0 (runs/release_1.0.rst).

==============================  ==================  ==================
item                            release 1.0         release 1.1
==============================  ==================  ==================
setup, func, SS / TT / FF       +64.7 / +241.9 /    +64.7 / +241.9 /
                                +295.9 ps           +296.0 ps
hold, func, SS / TT / FF        +17.7 / +13.6 /     +17.7 / +13.6 /
                                +4.3 ps             +4.3 ps
drop, VDD / VSS                 1.62% / 2.39%       1.62% / 2.39%
power at TT                     53.0 mW             53.0 mW
port-register skew at SS        30.2 ps             30.2 ps
cells in the netlist            28,762              28,523
cell area                       4,915.6 um2         4,916.6 um2
wire length, vias               182,855 um,         183,354 um,
                                290,792             291,446
routing and DRC markers         0                   0
==============================  ==================  ==================

The netlist count is that of each release's synthesis, which ABC mapped
differently across the die. The paths through the new cells had +408 ps of
setup at SS and +11.9 ps of hold at FF in the stage's own report, so no swap
was needed.

Own reports and views
=====================

The own scripts of ``make signoff`` passed on the ECO database and gave the
figures of release 1.0 but for the stage slack. The worst stage slack is
+111.7 ps (E2, +111.4 ps in 1.0). The clock report gave 101.9, 76.0 and 62.0
ps of skew at SS, TT and FF, with mean insertion delays of 412.1, 306.3 and
245.8 ps and the clock wire unchanged at 17,174 um. The cell mix gave 19.6%
SLVT and 54.8% utilization. The floorplan and scan check of the base
floorplan and of the final database, the scan flush (eight chains, 0 of 64
bits wrong on each) and the four-state check passed. ``make views`` wrote the
views of doc/integration.rst, section 4, into build/eco/views, and the netlist
declares the same ports as that of 1.0.

Not met
=======

- No clean rebuild of the base reproduced the release (above), so
  ``make signoff`` from an empty build folder stops at the check. The
  signed-off run used a copy of the release database as its base.
