==============================
Run: release 1.0 of the block
==============================

Note added with release 1.2: the GDS recorded here cannot be rebuilt. It
came from a flow whose OpenROAD runs had address randomisation on and a
mirroring pass (``optimize_mirroring``) after placement, the clock tree and
routing, and rebuilds differed from it at that pass. The flow now runs with
randomisation off and without the pass, and its base is a new layout of the
same design (runs/release_1.2.rst).

Release 1.0 is the routed block of the spread table pairs, the half-pitch M5
straps and the checkerboard bump feed (runs/ir_grid.rst). It was built and
signed off as follows:

1. A clean clone of commit ac1214e ran ``make signoff THREADS=10`` from an
   empty build folder. Synthesis to the final stage took 100 minutes, 83 of
   them in the routing stage (0 markers after four detailed passes). Its sign-off run
   failed on two stale pending rows, since both rails then passed, and on the
   recorded setup slack.
2. The final stage was run again at commit 0bef735, which takes hold up to
   5 ps by flavour swaps (runs/final_eco.rst). Only that stage changed.
3. ``signoff run signoff/prase_ltm.toml -D flow=build/flow -j 10 --record``
   renewed runs/signoff.csv (commit ef1618e) and ended in SIGNOFF PASS.
4. A clean clone of commit ef1618e, whose build folder was linked to the one
   built above, ran ``make signoff THREADS=10``. Every stage found its inputs
   unchanged by content, so no stage ran again. The sign-off run, the views and
   every own script passed.
5. ``signoff run signoff/prase_ltm.toml -D flow=build/flow -j 6 --release``
   ran on the same database.

The clone of step 4 stood beside the lock, so its lock check compared the
limits. In the first clone the lock check had nothing to compare (N/A).

Sign-off
========

The sign-off run of ``make signoff`` ended as below::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 196 s
    PASS  clocks       10 of 10 items passed, 344 s
    PASS  lvs          7 of 7 items passed, 374 s
    PASS  power        3 of 3 items passed, 412 s
    PASS  ir           2 of 2 items passed, 674 s
    PASS  routing      6 of 6 items passed, 699 s
    PASS  mutants      2 of 2 items passed, 914 s
    PASS  drc          3 of 3 items passed, 918 s
            note: the deck ran on 57 of the die's 285 windows; --seed draws others
    PASS  rtl          7 of 7 items passed, 1056 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS prase_ltm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run ended as below::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 231 s
    PASS  ir           2 of 2 items passed, 856 s
    PASS  rtl          7 of 7 items passed, 1214 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS prase_ltm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures are listed below against the first full sign-off run
(runs/signoff.rst).

=================================  ====================  ====================
item                               first run, 7b6fbd7    release 1.0
=================================  ====================  ====================
setup, func, SS / TT / FF          +96.4 / +222.6 /      +64.7 / +241.9 /
                                   +278.9 ps             +295.9 ps
hold, func, SS / TT / FF           +16.9 / +12.3 /       +17.7 / +13.6 /
                                   +4.4 ps               +4.3 ps
drop, VDD / VSS                    3.02% / 4.23%, fail   1.62% / 2.39%
power at TT                        53.0 mW               53.0 mW
port-register skew at SS           41.2 ps               30.2 ps
wire length, vias                  179,713 um, 286,893   182,855 um, 290,792
cell area, utilization             4,870.3 um2, 54.6%    4,915.6 um2, 54.8%
detailed routing                   97 min, 8 threads     83 min, 10 threads
verdict                            SIGNOFF FAIL (ir)     SIGNOFF PASS
=================================  ====================  ====================

The worst setup path moved to the horizontal filter
(``horizontal_coefficients[0]`` to ``u_hfilter.h2_sum[9]``) and lost 32 ps
with the new placement. The worst FF hold path is a scan input
(``u_chan_g.e8_mantissa[10]`` to ``m_axis_tdata[15]/SI``).

Own reports
===========

The own scripts of ``make signoff`` passed on the same database. The stage
slack report (scripts/stage_slack.tcl, SS, functional mode) gave::

    stage   flops   slack ps  startpoint                                   endpoint
    E0        124      235.5  u_hfilter.h2_carry[3]/QN                     illum[8]/D
    E1        133      157.1  u_chan_g.e0_remainder[0]/QN                  u_chan_g.e1_product[14]/D
    E2         80      111.4  u_weight.e1_fraction[0]/QN                   u_weight.e2_product[16]/D
    E3         88      210.2  u_weight.e2_product[5]/QN                    exponent_r[3]/D
    E4        136      200.7  exponent_r[3]/QN                             u_chan_r.e4_sum[13]/D
    E5         40      236.3  u_chan_r.e4_carry[6]/QN                      u_chan_r.e5_integer[5]/D
    E6        118      511.3  u_chan_b.reset_n/QN                          u_chan_b.e6_valid/D
    E7        103      158.7  u_chan_r.e6_remainder[2]/QN                  u_chan_r.e7_product[16]/D
    E8         61      180.9  u_chan_b.e7_product[5]/QN                    u_chan_b.e8_mantissa[7]/D
    E9         37      141.6  u_chan_r.e8_shift[0]/QN                      result_r[8]/D
    E10      1292      438.3  u_egress.column[2]/QN                        u_egress.fifo[340]/D
    E11        39      136.2  m_axis_tready                                m_axis_tdata[25]/D
    port               296.7  m_axis_tvalid$_SDFFE_PN0P_/QN                m_axis_tvalid

The clock report (scripts/clock_report.tcl) gave the figures below. The shift
mode gave the same figures as the functional mode at every corner, with all
4,927 registers clocked, but only because the report took the case analysis
off ``scan_en``: the shift constraints of this release left the registers
behind the clock gates unclocked (runs/shift_mode.rst).

======  ======  ==========  ===========  ========  ==========  ===================
mode    corner  least (ps)  mean (ps)    skew      macro lead  worst clock-pin slew
======  ======  ==========  ===========  ========  ==========  ===================
func    SS      386.7       412.1        101.9 ps  107.2 ps    58.5 ps
func    TT      286.8       306.3        76.0 ps   78.3 ps     45.7 ps (limit 60)
func    FF      229.2       245.8        62.0 ps   61.0 ps     40.7 ps
======  ======  ==========  ===========  ========  ==========  ===================

The worst slew at every corner is at ``u_rgb_delay.u_entry_gate.u_icg/CLK``.
The clock wire split by layer and the cause of the SS skew are given in
doc/plan.rst, section 8.4. The cell mix gave 19.6% SLVT and 54.8%
utilization on the final database (53.1% and 21.7% SLVT placed). The
floorplan and scan check, the scan flush (eight chains of 615 or 616 flops,
0 of 64 bits wrong on each) and the four-state check passed.

Hand-off views
==============

``make views`` wrote the files of doc/integration.rst, section 4, into
build/flow/views. The abstract leaves the 957 reserved M7 tracks open, and
its run found every one of the block's M7 shapes inside the obstructions::

    views: M7 of build/flow/views/prase_ltm.lef is open at 957 of 957 reserved tracks (2872 in all), 958 obstruction rectangles
    views: 7939 of 7939 block shapes on M7 lie inside them

``make integration-tables`` then wrote doc/integration_tables.rst from the
views and the sign-off run.

Not run
=======

- DRC has run on sampled windows only. The union of the draws is recorded in
  runs/drc_coverage.rst.
- The kit has no LVS deck or antenna rules. LVS traced metal and vias to the
  cells' pins, and the macros are black boxes taken as their LEF pins.
- The macros have typical-only timing views and no layout, so their paths,
  power and drop are estimates.
- CI (``make ci``) runs the flow to placement only. The flow to GDS ran in the
  steps above and was not repeated at the commits after ef1618e, which change
  documents, records and the generated integration tables only.
