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

It was started again at 19:14 in an empty build folder, alone beside the
first build, with the kernel told to kill it first.

The first build's routing stage took 7,691 s (19.96 GB) under that load. Its
final stage then found hold at FF at -3.0 ps, swapped four input buffers to
RVT (-0.7 ps left), added one hold buffer and routed the die again. The
release build and the first build of section 1.2 both left that stage at
-0.0 ps, and six swaps took them to +2.3 ps with no buffer and no new
route.

At 21:00 the stage databases of the two builds were compared. Every one
through the clock tree stage was the same byte for byte, and the second
build's routing log, 476 lines so far without times and memory, was the same
as the first one's (6,218 markers after the first detailed pass in both)::

    synth         433b15b5f243  433b15b5f243
    scan          1a80f619fe53  1a80f619fe53
    floorplan     5f2294a08e8c  5f2294a08e8c
    pdn           be9e5718999f  be9e5718999f
    global_place  892ec018a82f  892ec018a82f
    stitch        dcf06692ba54  dcf06692ba54
    place         971c3aaf8ed4  971c3aaf8ed4
    cts           fa5da99f5802  fa5da99f5802

The first build's final stage then stopped in its route of the die, about
1 h 30 min after it began, with the failure that the release 1.1 review
recorded for a plain incremental route on this block (row E1)::

    [ERROR DRT-1231] Pin frame_height\[12\]/SI does not have access point
    Error: eco.tcl, 170 DRT-1231

So the flow without the mirroring step does not reach its final DEF yet. The
released base and the first build of section 1.2 left routing at -0.0 ps of
hold and closed it by swaps alone, while this layout left it at -3.0 ps and
needed a buffer. The second build was still in its routing stage and would
meet the same stage. eco/base.sha256 and eco/1.1/database.sha256 still hold
the checksums of section 2, so ``make signoff`` stops at the base check.
The fix belongs to the final stage: route its repair by the held-wire method
of the ECO stages, or destroy the wires of the nets at a pin without
access and route again (``signoff help closing``), or leave more hold margin in the
routing stage so that swaps suffice.

2 Trial of the ECO layout on the first build
============================================

The first build of section 1.2 (mirroring step still in) served as the base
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

3 Fingerprint check
===================

flow/check_fingerprint.sh compares the SHA-256 checksum of a final DEF with
the committed record and stops the next step on a mismatch. It was seen to
fail on a copy of a final DEF with one comment line added::

    check_fingerprint: /tmp/changed.def differs from eco/base.sha256 (sha256 dde154fd..., recorded da8c5daa...)

4 Own checks with spare cells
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

5 Not run
=========

- The flow without the mirroring step stops in its final stage on DRT-1231
  (section 1.3), so its final DEF, the new fingerprints and ``make signoff``
  from a clean checkout (base, 1.1 and 1.2 each signed off) are still to be
  run.
- The 1.2 held-wire route has not closed. With the crossing nets released
  (flow/spare_nets.py) round 1 kept 5 router markers on the trial base.
  eco_route.tcl takes one box around every changed net, which with spares
  all over the die is the die itself: 240,000 held shapes become
  obstructions, and the router's checker runs on the whole die (26 GB).
- ``make drc-coverage``, the views and own scripts on 1.2, ``--record`` and
  ``--release`` of 1.2 have not run.

