=====================================
Run: release 1.1, functional ECO
=====================================

Release 1.1 adds per-bit clears of the error flags (doc/interface.rst,
section 4) and is built as a functional ECO of the routed 1.0 block
(doc/plan.rst, section 10). The RTL, the model, the cases and the benches
passed (doc/verification.rst, section 5). The ECO stage compares, patches,
places and verifies the block as planned, but two steps are not met: a clean
rebuild of the base missed the release checksum, and the held-wire route
leaves corner-spacing markers that the router does not see. Release 1.1 is
therefore not signed off, and release 1.0 (runs/release_1.0.rst) stays the
signed-off block.

Base
====

flow/check_base.sh compares the SHA-256 checksum of the base DEF with
flow/base/release_1.0.sha256 and stops the ECO on a mismatch. It was seen to
fail on a copy of the release DEF whose die was made 1 nm wider, and on a
missing DEF::

    check_base: /tmp/bad.def is not the released database (sha256 2abfcf1d..., release da8c5daa...)
    check_base: /tmp/none.def is missing or empty

Rebuild by a nested make
------------------------

A clean clone of commit 9a9f684 ran ``make signoff`` from an empty build
folder (the clone was fast-forwarded to 5df11f2 during the base build, and
those commits change the ECO routing scripts only). The base was built by a
nested make in build/base, with ``FLOW_DIR=build/base`` and the 14 reversed
RTL files on its command line, at 10 threads, in 108 minutes (89 of them in
the routing stage). The check stopped the run::

    check_base: build/base/final/prase_ltm.def is not the released database (sha256 1fd22db5..., release da8c5daa...)

The synthesized netlist and the placed DEF are identical to the release's,
and the clock tree stage's log is identical line for line up to its last
step, the mirroring, which mirrored one cell fewer::

    release   [INFO DPL-0020] Mirrored 10276 instances   HPWL after 160184.1 u
    rebuild   [INFO DPL-0020] Mirrored 10275 instances   HPWL after 160183.8 u

The layouts differ from there on (worst setup +64.35 ps after routing,
against +64.72 ps). An earlier clean clone of e89d7ea, built as the release
was (``make final THREADS=10`` at the top level, default folders), matched the
release through the clock tree stage (10276 mirrored, the same HPWL). Its
routing stage was ended by the kernel's out-of-memory kill while other jobs
ran, so it never reached the checksum. The two runs had inputs of the same
content, 10 threads and the same tools, and differed in how make ran the
flow: other folder names and a long file list on a nested make's command line.
Why the mirroring depends on that was not traced. Commit 3796626 builds the
base by a make of its own in a copy of the sources (build/base/src) with the
default folders, as the release was built. A clean clone of 3796626 was
started on that rebuild, which had not reached the check when this record
was written.

ECO stage
=========

Because the rebuilt base did not match, the ECO was run on the released
database itself. A clone of 3796626 ran ``make signoff`` with a copy of the
release build (build/flow of the 1.0 clone) as its base. Every base stage
found its inputs unchanged, and the check passed::

    check_base: build/base/src/build/flow/final/prase_ltm.def is the released database (sha256 da8c5daa...)

The first steps of the stage gave::

    eco_compare: 6156 points, 6152 equal, 4 differ: status_error\[0\]/D status_error\[1\]/D status_error\[2\]/D status_error\[3\]/D
    eco_patch: 4 registers rewired, 21 cells added, 11 removed, 28 base nets reused, 54 nets to route
    eco_place: 21 cells placed, 54 nets left for routing
    eco_compare: 6156 points, 6148 equal, 8 differ: port:scan_out[0] ... port:scan_out[7]

The compare found the four flags and nothing else, as the RTL change implies.
The patched netlist matched the 1.1 synthesis at every register and port but
the scan outputs, which the synthesized netlist ties low. The compare was seen
to fail on two netlists without a difference (``no register or port
differs``) and on the unpatched base against the 1.1 netlist (``4 points
differ``). Compare, patch, place and verify took 45, 47, 6 and 38 s. The
patch reuses every base net that the AIG sweep proves equal to a cone net, so
the new cells are the per-bit clear decode and the next-state gates of the
four flags (NAND2, AO21 and AOI21 for each bit, and a share of the bad-beat
term of bit 3). Legalization moved no base cell.

Route
=====

The 54 changed nets were routed in 6 minutes with every other net, clock nets
included, held as special wires: 979 um, 1376 vias, no router marker and no
held net changed. The router's own checker on the spliced DEF, over the box of
the routed nets, then found six corner-to-corner spacing markers (20 nm on M2
and M3) between new wires and held wires that the base does not have. The same
box of the scratch DEF, in which the held nets are special, shows none of
them::

    Corner Spacing  M2  _00281_ and _24823_ at (127.499, 65.232)   routed DEF, all nets regular
    (no marker)                                                    scratch DEF, held nets special

The router does not apply the corner spacing rule between its wires and
special wires, so the held-wire method cannot see these markers. flow/eco_route.sh
routes the nets of each new marker again in further rounds. The rounds gave
the markers below and did not converge, so the run was stopped in the eighth.

=====  ============  =================================
round  nets routed   new markers
=====  ============  =================================
1      54            6
2      12            6 left by the router (_12198_)
3      13            3
4      4             1
5      8             3
6      15            4
7      27            11
=====  ============  =================================

From the fourth round the nets within 0.15 um of a marker were released too.
A wider release (0.5 um) went from 12 to 124 to 367 nets in three rounds, and
a round that routed only the new net of each marker with another seed found
the same markers in the same places.

Sign-off of the first-round database
====================================

Before the rounds were added, the first-round database (the same routing of
the 54 nets, at 4 threads) was signed off with the configuration of this
release (``signoff run signoff/prase_ltm.toml`` with the base and ECO folders
of that run, 28 checks passed). Only the routing and DRC checks failed, on the
corner-spacing markers above::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 11 changes
    FAIL  routing      5 of 7 items passed
            fail rules/Corner_Spacing/M2: 3 ...
            fail rules/Corner_Spacing/M3: 3 ...
    FAIL  drc          3 of 5 items passed
            fail rule/M2.S.6: 3 of 'Min. corner-to-corner spacing between two M2 : 20nm'
            fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm'
    SIGNOFF FAIL prase_ltm (not signed off): 28 passed; failed: routing, drc

The frozen figures were 21 cells added, 11 removed, 0 resized, 0 moved and 65
nets rerouted (the 54 routed nets and the 11 nets that lost their driver). The
table below sets that run against release 1.0.

==============================  ==================  ==========================
item                            release 1.0         1.1, first-round database
==============================  ==================  ==========================
setup, func, SS                 +64.7 ps            +64.7 ps
hold, func, FF                  +4.3 ps             +4.4 ps
drop, VDD / VSS                 1.62% / 2.39%       1.62% / 2.39%
power at TT                     53.0 mW             53.0 mW
port-register skew at SS        30.2 ps             30.2 ps
cells in the netlist            28,762              28,523 (1.1 synthesis)
cell area                       4,915.6 um2         4,916.6 um2
wire length, vias               182,855 um,         183,351 um, 291,451
                                290,792
routing and DRC markers         0                   6 and 4 (corner spacing)
verdict                         SIGNOFF PASS        SIGNOFF FAIL
==============================  ==================  ==========================

The picture below (runs/images/eco_1.1.png, drawn by scripts/eco_image.py)
shows the patched region of the first-round database, with the new cells in
blue, the 54 routed nets in red and the held wiring faint.

.. image:: images/eco_1.1.png

The paths through the new cells had +404 ps of setup at SS and +12.0 ps of
hold at FF in the stage's own report (extraction of the patched block), so no
swap was needed. The ECO stage took 2 minutes to the route and 6 minutes for
the first routing round, against 108 minutes for the full flow.

Not met
=======

- The rebuilt base missed the release checksum (above). The rebuild that
  follows the release's way of running make is started but not finished.
- The held-wire route leaves corner-spacing markers, so ``make signoff``
  stops in the ECO stage, and the views and own reports of 1.1 were not made
  by it. They ran by their make targets on a copy of the first-round database
  and passed: stage slack worst +111.7 ps (E2), SLVT 19.6%, utilization 54.8%,
  clock skew 101.9 ps at SS with a mean insertion delay of 412.1 ps (the clock
  wire is unchanged at 17,174 um), the floorplan and scan check on the final
  database, the scan flush, and the views, whose netlist declares the same
  ports as that of 1.0.
- ``signoff run --record`` and ``--release`` were not run for 1.1, and
  runs/signoff.csv keeps the 1.0 figures.
