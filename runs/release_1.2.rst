=========================================================
Run: release 1.2, repeatable base, ECO layout and spares
=========================================================

Release 1.2 changes no function. The flow was made repeatable, the 1.1
change was laid out as a patch on the frozen design, and spare cells were
added to the routed 1.1 database (doc/plan.rst, sections 10.1 and 11).

1 Repeatability
===============

1.1 Clock tree stage
--------------------

The clock tree stage (flow/cts.tcl at 2473e75, 10 threads) was run four
times from the placed database of the release 1.0 build, two runs side by
side at a time. The checksums are listed below.

=====================  ========  ==========  ==========  ======
runs                   mirrored  ODB         DEF         time
=====================  ========  ==========  ==========  ======
randomisation on, 1    10,275    2fa9a345    cb99759b    230 s
randomisation on, 2    10,276    b952c52c    e807b1bc    230 s
randomisation off, 1   10,275    cb4f8f05    4dfbd86d    176 s
randomisation off, 2   10,275    cb4f8f05    4dfbd86d    178 s
=====================  ========  ==========  ==========  ======

With randomisation on the two runs differed, and the second equalled the
clock tree database of release 1.0. With it off the two runs were the same.
The DEFs were written from each database by ``write_def``.

1.2 Complete builds with randomisation off
------------------------------------------

Two builds from clean clones at 2473e75 (every OpenROAD run under
``setarch -R``, 10 threads) were then compared. The first ran while a
scratch ECO flow, the clock tree runs above and two scratch OpenROAD jobs
loaded the machine. The second ran beside the ECO stages of the first. Both
had the same placed database, and their clock tree logs were the same line
for line up to the mirroring step, which then differed::

    first   [INFO DPL-0020] Mirrored 10276 instances
            [INFO DPL-0022] HPWL after           160184.1 u
    second  [INFO DPL-0020] Mirrored 10275 instances
            [INFO DPL-0022] HPWL after           160183.8 u

So address randomisation was not the only cause. The mirroring step
(``optimize_mirroring``) was taken out after placement, the clock tree and
routing (commit d925518), and the second build was stopped in its routing
stage. The first build's base passed sign-off (section 2), but its
fingerprint, committed at 25ec6f0 with that of its 1.1 at e23de13 as those
of a repeatable build, no longer applies, since the flow changed.

1.3 Complete builds without the mirroring step
----------------------------------------------

Two clean clones at fc72d47, which has the mirroring step taken out, were
started side by side with ``make final`` (10 threads). The second one's
routing stage was killed by the kernel for lack of memory 51 minutes in,
while the first one's routing stage and a scratch route of spare tie nets
ran beside it::

    Out of memory: Killed process 29913 (openroad.bin) ... anon-rss:16941796kB

It was started again in an empty build folder. Every stage database of the
two builds through the clock tree was the same byte for byte, and so were
their routing logs as far as the second one had come (6,218 markers after
the first detailed pass in both).

The first build's routing stage took 7,691 s (19.96 GB) under that load. Its
final stage found hold at FF at -3.0 ps, swapped four input buffers to RVT
(-0.7 ps left), added one hold buffer and routed the die again. That route
left 875 M1 and M2 spacing markers after its first pass, for one buffer and
two nets, and then stopped, about 1 h 30 min after the stage began, with the
failure that the release 1.1 review recorded for a plain incremental route
on this block (row E1)::

    [ERROR DRT-1231] Pin frame_height\[12\]/SI does not have access point
    Error: eco.tcl, 170 DRT-1231

The release build and the first build of section 1.2 had left routing at
-0.0 ps of hold and closed it by swaps alone, so they never met that route.
The second build was stopped.

1.4 The final stage's repair by the held-wire route
---------------------------------------------------

Since 31fe891 the final stage (flow/eco.tcl) no longer routes the die. A
miss that swaps leave is repaired with buffers, every base cell locked, and
the changed nets go to the held-wire route of the ECO stages
(flow/eco_route.sh), then to flow/eco_finish.tcl for fill, views and timing.
Its first run, on the first build's routed database, stopped in the route:
``scan_in[0] has pins but no wiring``. The repair had dropped that net's
wire while its pins stayed, so since f7f7fa7 every net that the repair
leaves without a wire goes to the route as well. The second run of the stage
on the same routed database (scripts at 8291518) gave::

    eco: routed database, worst setup 63.7 ps, worst hold -3.0 ps
    eco: 4 cells swapped to RVT (input1985, input1942, input1990, input1987), worst hold now -0.7 ps
    eco: 1 nets whose pins did not change lost their wire in the repair
    eco: 1 cells added, 1 added, resized or moved, 3 nets to route again
    eco_route: clean after 1 round(s), 3 nets routed
    worst slack max 63.73
    worst slack min 5.10

The stage took 64 s, the route 100 s (2.8 GB), the finish 68 s and the GDS
13 s. The final DEF, 47b89a7a, was committed as the base fingerprint
(eco/base.sha256, 60ab3ba) before either clean build below had reached its
final stage.

1.5 Two clean builds
--------------------

Two clean clones were started side by side at 31fe891 and moved forward
(``git pull --ff-only``) to 8291518 while they ran, before their final stage;
the commits between change the final stage, the spare stage, the held-wire
route's check and the docs, and none of the files that the stages before the
final one read. The first ran ``make signoff`` (the release run of section 6),
the second ``make base-check`` at lower priority (``nice -n 5``), marked as
the one the kernel kills first on a lack of memory. Each loaded the other, and until
22:42 a 1.2 trial route at four threads loaded both. Every stage database
was the same in both builds, and both final DEFs matched the fingerprint::

    stage          first build   second build
    synth          433b15b5f243  433b15b5f243
    scan           1a80f619fe53  1a80f619fe53
    floorplan      5f2294a08e8c  5f2294a08e8c
    pdn            be9e5718999f  be9e5718999f
    global_place   892ec018a82f  892ec018a82f
    stitch         dcf06692ba54  dcf06692ba54
    place          971c3aaf8ed4  971c3aaf8ed4
    cts            fa5da99f5802  fa5da99f5802
    route          4044c1b2c462  4044c1b2c462
    final          ea4805c0196c  ea4805c0196c

    check_fingerprint: build/flow/final/prase_ltm.def matches eco/base.sha256 (sha256 47b89a7ab78c15a3f39b44feb839f437d77e89d35c768881f7f00702979cd3bc)

The routed database was also the same as that of the first build of
section 1.3 (4044c1b2c462), which had run at fc72d47 under another load.
The stage times of the first build were, in seconds: synthesis 134 and 23,
scan 17, floorplan 19, power grid 74, global placement 171, stitch 16,
placement 135, clock tree 255, routing 6,193 (19.7 GB), final 72, repair
route 114, repair finish 70 and GDS 12; about two hours in all. The second
build's routing took 8,849 s at its lower priority, and the build 10,016 s.

2 Base
======

The first build's ``make signoff`` signed the base off with
signoff/prase_ltm.toml (``make signoff-base``, ``--out build/signoff/base``)::

    PASS  rtl          7 of 7 items passed, 901 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS prase_ltm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The clone stood beside the lock folder, so the lock check compared the
limits. The own scripts (``make own-base``) then ran on the base: the
floorplan and scan targets were met (4,927 of 4,927 scan flops on eight
chains of 615 and 616), the SLVT share was 19.6%, utilization 54.8%, and
the clock report gave, at SS, TT and FF, a mean insertion delay of 541.3,
401.1 and 319.7 ps and an all-register skew of 76.1, 57.4 and 46.7 ps. The
tree differs from that of release 1.0, whose mean insertion delay was
412.1 ps at SS and skew 101.9 ps, with 7,544 tree pins against 7,460: the
clock tree stage reads another placement since the mirroring pass was taken
out after placement. The cause of the longer insertion within the tree was
not traced. Section 5 sets the base against release 1.0.

3 Release 1.1 on the base
=========================

In the same run, ``make eco-1.1`` checked the base fingerprint, applied
eco/1.1/change.patch to the copy in build/eco/1.1/src, synthesized it beside
the base's build, and patched the base::

    eco_compare: 6156 points, 6152 equal, 4 differ: status_error\[0\]/D status_error\[1\]/D status_error\[2\]/D status_error\[3\]/D
    eco_patch: 4 registers rewired, 21 cells added, 11 removed, 28 base nets reused, 54 nets to route
    eco_route: clean after 1 round(s), 54 nets routed

The stage times were 40 s compare, 52 s patch, 9 s place, 54 s verify,
426 s route (14.7 GB), 93 s finish and 17 s GDS. The 1.1 DEF, 7b5f311b, was
written to eco/1.1/database.sha256 (46669ab) while the GDS step ran, so that
the run's own check could read it::

    check_fingerprint: build/eco/1.1/final/prase_ltm.def matches eco/1.1/database.sha256 (sha256 7b5f311b7d79d0f5991d99d25296c698d602d53bde8ab2ba63d0f436965cb22f)

Since that check compares the run with itself, the second build then ran
``make eco-check-1.1`` on its own base (885 s), and its 1.1 DEF matched the
same checksum. ``make signoff-1.1``, from the copy with
eco/1.1/prase_ltm.toml, gave::

    PASS  frozen       7 of 7 items passed, 270 s
            note: placement: frozen.except allows 11 changes
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS prase_ltm: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The copy does not stand beside the lock folder, so lock is not applicable
there; the base's run of the same limits compared it. The ``frozen`` figures
were 21 cells added, 11 removed, 0 resized, 0 moved and 65 nets rerouted,
and the goals held (0 moved, 0 resized, 11 removed).

4 Release 1.2 on 1.1
====================

4.1 Spare groups
----------------

``make eco-1.2`` checked the 1.1 fingerprint and added the groups::

    eco_spares: staggered grid, 34.0 um pitch, grid rows 17.0 um apart, origin 17.0 6.375 um from the core corner
    eco_spares: 52 groups, 27 on the grid point, 25 moved to the nearest free row area
    spare_sites: 260 lines placed, 218 clear of held wires, 60 crossings by held nets
    eco_spares: 32508 logic cells, farthest from a group point 17.232 um (Manhattan), clkbuf_leaf_12_clk_regs
    eco_spares: nand2  104 spares, farthest logic cell 17.658 um away, eco_34550
    eco_spares: nor2   104 spares, farthest logic cell 17.577 um away, _27375_
    eco_spares: inv    104 spares, farthest logic cell 17.550 um away, _27375_
    eco_spares: aoi22   52 spares, farthest logic cell 18.792 um away, eco_34550
    eco_spares: oai22   52 spares, farthest logic cell 18.684 um away, clkbuf_leaf_12_clk_regs
    eco_spares: ao22    52 spares, farthest logic cell 18.927 um away, clkbuf_1_0__f_u_config.g_vertical\[5\].coefficient_clk
    eco_spares: xor2    52 spares, farthest logic cell 18.927 um away, _47196_
    eco_spares: flop    52 spares, farthest logic cell 19.197 um away, _37544_
    eco_spares: 624 spare cells in 52 groups, 75.1 um2 of 5082.5 um2 standard-cell area (1.48 %, fill left out)
    eco_place: 624 cells placed, 52 nets left for routing
    spare_nets: 624 spares, 60 of 33049 held nets cross them and are routed again

Every logic cell lies within 20 um of a spare of each type. ``dont_touch`` is
set on each spare as the stage's last step, since odb refuses to connect a
pin of a ``dont_touch`` instance, and the tie nets are made before it. On the trial 1.1
database of section 7, the first way of placing the lines (nearest the grid
point, legalized) left 227 held nets across the spares; choosing the free
sites that the fewest held nets cross (flow/spare_sites.py) left 67 there
and 60 here.

4.2 Route
---------

The held-wire route of the 52 tie nets and the 60 crossing nets closed in
four rounds of at most ten iterations, 127 nets routed in all::

    round 1  112 nets  router left 6 M2 shorts, between the tie nets of groups 15 and 37
                       and two held nets and their obstruction copies
    round 2  126 nets  router clean; check 294 markers against 289 of 1.1 in the same
                       9 boxes, 5 new: groups 36 and 45 on M3 (corner spacing, end of line)
    round 3    3 nets  group 45's tie net still has its own end-of-line marker on M3
    round 4    1 net   eco_route: no new marker around the routed nets
                       eco_route: clean after 4 round(s), 127 nets routed

Six of the 60 crossing nets are leaf or branch nets of the clock tree; with
their new wires the own clock report of 1.2 equals the base's to within
0.1 ps (section 5). The stage times were 70 s spares, 7 s place, 10 s nets,
3,057 s route,
81 s finish and 13 s GDS. The route's peak memory was 29.8 GB: the checker's
boxes are merged where they overlap, and overlapping boxes chained into one
over most of the die (29,653 to 185,755 by -2,755 to 135,824 nm). The
finish read +63.9 ps of setup at SS and +5.0 ps of hold at FF on its own
extraction, and flow/spare_mark.tcl set ``dont_touch`` on the 624 spares
again after the DEF round trip.

4.3 Sign-off
------------

``make signoff-1.2`` in the same run failed on one figure alone::

    FAIL  record       15 of 16 items passed, 0 s
            fail wire_length_um: 1.8718e+05, recorded as 1.8335e+05 (within 3.67e+03)
    SIGNOFF FAIL prase_ltm (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults

runs/signoff.csv held the figures of release 1.1 on the 1.0 database
(183,354 um of wire). The new base has 186,284 um, 1.1 on it 186,771 um, and
the tie nets and rerouted crossing nets of 1.2 add 407 um more. Every other check passed,
``frozen`` among them::

    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 52 changes
    PASS  goals        5 of 5 items passed

with 624 cells added, 0 removed, 0 resized, 0 moved and 117 nets rerouted.
Section 6 gives the record and the release run.

5 Release 1.2 against 1.1 and 1.0
=================================

The table below was written by scripts/release_table.py from the report.json
of each sign-off run of section 2 to 4 (the 1.2 column from the ``--record``
run of section 6, on the same database as ``make signoff-1.2``) and the
stage-slack report of the same database (``make stage-slack``; for 1.1 the
script was run by hand on build/eco/1.1/final). The last column is typed
from runs/release_1.0.rst, which gives the 1.0 database's figures; its
placed cell count was not recorded.

========================  =======================  =======================  =======================  =======================
figure                    base                     1.1                      1.2                      release 1.0
========================  =======================  =======================  =======================  =======================
verdict                   PASS                     PASS                     PASS                     PASS
setup at SS, func         +63.7 ps                 +63.7 ps                 +63.9 ps                 +64.7 ps
hold at FF / TT / SS      +5.2 / +14.0 / +12.5 ps  +5.2 / +14.0 / +12.6 ps  +5.2 / +14.0 / +12.5 ps  +4.3 / +13.6 / +17.7 ps
drop, VDD / VSS           1.62% / 2.39%            1.62% / 2.39%            1.62% / 2.39%            1.62% / 2.39%
power at TT               53.1 mW                  53.1 mW                  53.1 mW                  53.0 mW
port-register skew at SS  22.3 ps                  22.3 ps                  22.3 ps                  30.2 ps
worst stage slack at SS   +118.8 ps (E11)          +118.7 ps (E11)          +119.0 ps (E11)          +111.4 ps (E2)
cells, netlist / placed   28,762 / 32,498          28,523 / 32,508          28,523 / 33,132          28,762 / not recorded
cell area, utilization    4,910.0 um2, 54.8%       4,910.9 um2, 54.8%       4,986.0 um2, 55.1%       4,915.6 um2, 54.8%
wire length               186,284 um               186,771 um               187,178 um               182,855 um
markers, router / DRC     0 / 0                    0 / 0                    0 / 0                    0 / 0
========================  =======================  =======================  =======================  =======================

The worst stage is now E11 (the output register against ``m_axis_tready``),
at +118.8 ps; in release 1.0 it was E2 at +111.4 ps, which is +135.6 ps on
the new base. The own clock report of 1.2 gave the base's figures to within
0.1 ps (541.4, 401.2 and 319.8 ps mean insertion, 76.2, 57.5 and 46.8 ps
skew at SS, TT and FF, worst clock-pin slew 40.2 ps at TT), with the 52 spare
flip-flops named and left out while their outputs are open. The cell mix
gave 19.6% SLVT and 55.1% utilization with the spares, the floorplan and scan
check and the scan flush passed (4,927 of 4,927 scan flops on a chain), and
the spare report passed::

    spare_report: PASS, 52 groups, 624 spare cells

Its distances are those of section 4.1. Only 37 leaf nets of the tree lie
below ``clk`` before any of the 141 clock gate pins, so a group's nearest
such leaf is 0.7 to 75.2 um away, with FF arrivals of 308.8 to 333.7 ps::

    g24  clknet_leaf_0_clk_regs                 3.434 um  driver clkbuf_leaf_0_clk_regs/Y       arrival  326.8 ps at u_ingress.input_data\[14\]/CLK (15 pins, 326.7 to 327.2 ps)
    g49  clknet_leaf_5_clk_regs                75.233 um  driver clkbuf_leaf_5_clk_regs/Y       arrival  333.7 ps at u_chan_r.log2_write/CLK (3 pins, 333.5 to 333.9 ps)

The spare report failed, as it must, on the copy that tests/cases/spare_fault.tcl
makes, with one spare output driven and one input left open::

    spare_report: FAULT: output spare_g00_inv_0/Y drives net fault_spare_net with 1 other pin(s): fault_spare_load/A
    spare_report: FAULT: input spare_g01_nand2_1/B is unconnected
    Error: spare_report.tcl, 408 spare_report: 4 fault(s) in the spare cells of build/eco/1.2/reports/spare_fault/prase_ltm.odb

The picture below (``make spare-image``, scripts/spare_image.py) shows the
groups as dark squares over the die, the macros grey, and the diamond of
17 um around each group's place.

.. image:: images/spares_1.2.png

``make views`` wrote the hand-off views of 1.2 into build/eco/1.2/views, each
Liberty corner in a run of its own (72 s abstract, 31, 32 and 25 s Liberty).

6 Record and release
====================

``signoff run eco/1.2/prase_ltm.toml -j 10 --record --out ../signoff_record``,
run by hand from the copy build/eco/1.2/src on the database of section 4,
gave::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS prase_ltm: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

and its runs/signoff.csv was committed: against the 1.1 record it has
4,985.97 um2 of cell area (4,916.55), 187,178 um of wire (183,354), 53.09 mW
(53.03), +63.9 ps of setup (+64.7) and +5.2 ps of hold (+4.3). The
release run, ``signoff run eco/1.2/prase_ltm.toml -j 10 --release --out
../signoff_release`` from the same copy once the record was written, took
1,706 s beside the DRC draws of runs/drc_coverage.rst and ended::

    PASS  frozen       7 of 7 items passed, 278 s
    PASS  drc          3 of 3 items passed, 1493 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS prase_ltm: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Its report.json marks the run as a release run. The copy does not stand
beside the lock folder, so lock is not applicable in either run; the locked
limits file that the copy's configuration includes is the one that the
base's run compared.

Every file that a stage of the run read has the same content at 47446c9 as
at the commit where the stage ran (``git diff`` of the stage inputs between
31fe891, 8291518, 46669ab and 47446c9 lists no file).


7 Trial of the ECO layout on the first build
============================================

The first build of section 1.2 (mirroring step still in) served, before the
runs above, as the base
for a trial of the new layout in a clean clone, with its own ``make`` targets.
Each figure below comes from that clone, at the commits named.

``make signoff-base`` (flow of 2473e75, run at 25ec6f0, with signoff/prase_ltm.toml)
gave ``SIGNOFF PASS prase_ltm: 28 passed``, with lock not applicable because
the clone did not stand beside the lock folder. Its figures against release
1.0 are listed below.

===============================  ==================  ==================
figure                           release 1.0         trial base
===============================  ==================  ==================
setup at SS, func                +64.7 ps            +64.3 ps
hold at FF / TT / SS             +4.3 / +13.6 /      +4.1 / +13.4 /
                                 +17.7 ps            +17.7 ps
drop, VDD / VSS                  1.62% / 2.39%       1.62% / 2.39%
power at TT                      53.0 mW             53.0 mW
port-register skew at SS         30.2 ps             30.2 ps
cell area, utilization           4,915.6 um2, 54.8%  4,915.6 um2, 54.8%
wire length                      not recorded        182,861 um
DRC markers judged               0                   0
===============================  ==================  ==================

``make eco-1.1`` (at 567e1c3) then checked the base fingerprint, applied
eco/1.1/change.patch to the copy in build/eco/1.1/src, synthesized it and
patched the base. The held-wire route was clean in one round (54 nets). The
stage times were 41 s compare, 43 s patch, 6 s place, 38 s verify, 607 s
route, 62 s finish and 12 s GDS. ``make signoff-1.1`` (at e23de13), run from the copy with
eco/1.1/prase_ltm.toml, gave ``SIGNOFF PASS prase_ltm: 29 passed``, with
``frozen`` at 21 cells added, 11 removed, 0 resized, 0 moved and 65 nets
rerouted, and its goals met (0 moved, 0 resized, 11 removed). Setup was
+64.3 ps at SS and hold +4.1 ps at FF.

``make eco-1.2`` on that 1.1 database placed 52 groups (624 cells, 75.1 um2,
1.48% of the standard-cell area; the farthest logic cell was 17.0 um from a
NAND2, NOR2 or inverter and 17.1 um from a flop). The held-wire route of the
52 tie nets did not close:

- Round 1 kept 15 router markers in groups 20, 21 and 25 through 20
  iterations. Round 2, with the 11 held nets of those markers released,
  routed clean by the router's count, but the checker, with every net
  regular, found 76 new markers against the 1.1 database, all on M2: 21
  between a spare flop and a held net, and 55 between a tie net and a held
  net. Round 3, with those 74 nets, kept one router marker through 20
  iterations, and the trial was stopped.
- The scan flop SDFHx1 has pins and obstructions on all five M2 tracks of its
  row over 1.2 um, and XOR2x1 has M2 pins, so a spare put where fill stood
  lies under held M2 wires. A scratch search for a place clear of held M1 and
  M2 wires within 8 um found none for spare_g03_flop.
- flow/spare_nets.py was therefore added. It lists every held net whose M1 or
  M2 wire comes within 36 nm of a spare's M1 or M2 shape (227 of 33,096, 21
  of them nets of the clock tree), and those nets are routed with the tie
  nets. Round 1 of that route still kept 5 router markers after 20
  iterations, and the trial was stopped there to free the machine for the
  builds of section 1.3.

8 Fingerprint check
===================

flow/check_fingerprint.sh compares the SHA-256 checksum of a final DEF with
the committed record and stops the next step on a mismatch. It was seen to
fail on a copy of a final DEF with one comment line added::

    check_fingerprint: /tmp/changed.def differs from eco/base.sha256 (sha256 dde154fd..., recorded da8c5daa...)

9 Own checks with spare cells
=============================

The clock report, the scan checks and the cell mix were run on a copy of the
1.1 database with two spare groups added, and on a variant where the output
of spare_g01_flop drives a logic pin. Before they learned of spares, the
floorplan check and the scan flush failed on the spared copy (4,927 of 4,929
scan flops on a chain), the cell mix counted the spares as LVT logic, and the
clock report passed both copies, since it walked the tree from ``clk`` and
never met a flop whose clock is tied low. With the change, the spared copy
passes with the spares named (``spare flops left out 2 (output open)``), and
the used variant fails in the clock report (``1 of 4928 registers have no
propagated clock ... spare_g01_flop/CLK``), in the floorplan check
(``4927 of 4928 scan flops on a chain, off: spare_g01_flop``) and in the
scan flush. On the 1.1 database without spares every figure is unchanged.

The spare report (scripts/spare_report.tcl) was run on a legalized 1.2 trial
database with the 1.1 extraction. It listed 52 groups, found the farthest
logic cell 17.0 um from a NAND2, NOR2 or inverter and 17.1 um from a flop,
and named for each group the nearest clock leaf net that no clock gate
controls. Only 38 of the tree's leaf nets are free of clock gates, so that
leaf is 0.6 to 75 um away, with FF arrivals of 232 to 267 ps. On a copy made by
tests/cases/spare_fault.tcl it failed as it must::

    FAULT: output spare_g00_inv_0/Y drives net fault_spare_net with 1 other pin(s): fault_spare_load/A
    FAULT: input spare_g01_nand2_1/B is unconnected
    FAIL: 2 fault(s)

The route and finish steps pass the block through DEF, which drops
dont_touch, so flow/spare_mark.tcl sets it again on the final database. It
was run once on a trial database (624 spare cells marked).

10 Open
=======

- ``make signoff`` ran once, in a clone moved forward while it ran
  (section 6), and in it the 1.2 sign-off failed on ``record`` alone, before
  the record was renewed. It has not been run again at one commit, so no
  single run of it shows SIGNOFF PASS for all three levels; the three
  passes come from ``make signoff-base`` and ``make signoff-1.1`` in that run
  and from the record and release runs of 1.2 on the same database.
- DRC drew 66 of the 82 windows that hold a spare group or a tie net in 21
  draws, every seed of the list (runs/drc_coverage.rst); 16 stay open.
- A second ``make signoff`` at bbb2ca3, in a clean clone whose build folder
  was a copy of the first run's (every stage up to date by content), found
  both fingerprints matched and started the three sign-off runs, which were
  stopped with every run on the machine before they ended.
- The held-wire route's check merges overlapping boxes, and in the 1.2 route
  they chained into one box over most of the die (section 4.2), so the run
  peaked at 29.8 GB. A bound on the size of a merged box is not yet written.
- The cause of the longer mean insertion delay of the rebuilt tree
  (section 2) was not traced.
- The 1.1 fingerprint was written from the run that then checked it; a
  second run of 1.1 matched it (section 3), but the base fingerprint is the
  only one that two clean builds matched.

Later, ``make signoff`` ran at one commit (41edb2a) in a clean clone with an
empty build folder and gave SIGNOFF PASS for all three levels, with the
mended shift constraints; the base and 1.1 fingerprints were matched again
there, the base's by a third clean build (runs/shift_mode.rst).
