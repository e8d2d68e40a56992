=====================================
Run: first full sign-off of the block
=====================================

The flow ran from synthesis to GDS at commit 7b6fbd7 (RTL as frozen at
90f27fc, placement density 0.45, M8 and M9 straps every 5.4 um) at 8
threads, and ``signoff run signoff/prase_ltm.toml -D flow=build/pd -j 8
--record`` then ran every check on its final database and GDS, with the
sources of commit 02ea610. It took 15 minutes.

Flow
====

Detailed routing converged in five iterations and 97 minutes (17.2 GB)::

    [INFO DRT-0199]   Number of violations = 5498.   (33 min)
    [INFO DRT-0199]   Number of violations = 429.    (35 min)
    [INFO DRT-0199]   Number of violations = 172.    (16 min)
    [INFO DRT-0199]   Number of violations = 12.     (8 min)
    [INFO DRT-0199]   Number of violations = 0.
    route: 0 DRC markers after detailed route

The final stage found nothing to repair, so the routed database went to GDS
unchanged apart from the names of the output port nets::

    eco: routed database, worst setup 96.4 ps, worst hold 2.2 ps
    eco: no violation left, so no buffer is added and no net is routed again

Sign-off
========

Every check passed except the static drop::

    PASS  slack        36 of 36 items passed, 144 s
    PASS  clocks       10 of 10 items passed, 346 s
    PASS  power        3 of 3 items passed, 417 s
    PASS  routing      6 of 6 items passed, 503 s
    FAIL  ir           0 of 2 items passed, 632 s
            fail drop/VDD: 3.0223 % (at most 3), 21.2 mV at u_chan_g.u_exp2_table.u_ram (173.801, 120.96)
            fail drop/VSS: 4.2324 % (at most 3), 29.6 mV at u_chan_r.u_exp2_table.u_ram (173.801, 134.496)
    PASS  drc          3 of 3 items passed, 807 s
            note: the deck ran on 57 of the die's 285 windows; --seed draws others
    PASS  lvs          7 of 7 items passed, 254 s
    PASS  mutants      2 of 2 items passed, 835 s
    PASS  rtl          7 of 7 items passed, 917 s
    SIGNOFF FAIL prase_ltm (not signed off): 27 passed; failed: ir

The two drop items now stand in signoff/pending. The drop fell from 17.3% and
17.6% on the old grid and feed to 3.0% and 4.2% (runs/ir_grid.rst). DRC ran
on a sample of 57 windows, and LVS traced metal and vias to the cells' pins,
since the kit has no LVS deck. The macros have no layout and typical-only
timing views, so the macro paths, power and drop are estimates.

The main figures are listed below.

==============================  ==================================
item                            figure
==============================  ==================================
setup, func, SS / TT / FF       +96.4 / +222.6 / +278.9 ps
hold, func, SS / TT / FF        +16.9 / +12.3 / +4.4 ps
setup, shift, SS                +5,563.9 ps
clock arrival, SS               382.2 ps
skew at port registers          41.2 ps
power, TT, full-rate workload   53.0 mW (macros 41.0 mW)
static drop, VDD / VSS          3.02% / 4.23%
wire length                     179,713 um, 286,893 vias
cell area                       4,870.3 um2
DRC, router markers             0, 0
==============================  ==================================

Own reports
===========

The project's own reports ran on the same databases (build/pd/reports), and
each passed. Their figures are listed below.

======================  ==================================================
report                  figure
======================  ==================================================
clock, func, SS         skew 59.5 ps, insertion 391.6 to 451.1 ps,
                        macro lead 132.6 ps
clock, func, TT         skew 46.4 ps, worst clock-pin slew 59.0 ps of 60
clock, func, FF         skew 40.9 ps, macro lead 74.9 ps
clock, shift            4,927 of 4,927 registers clocked, as in func
stage slack, SS         worst +116.8 ps at E11 (``m_axis_tready``), every
                        stage from E0 to the port positive
cell mix                SLVT 21.3% placed, 19.0% final
utilization             52.8% placed, 54.6% final
floorplan and scan      64 of 64 items met on the placed database
scan flush              8 chains of 615 or 616 flops, every bit right
four-state check        no control output unknown after reset
hand-off views          LEF 183.816 x 146.88 um with 108 pins, Liberty
                        with 106 signal pins at SS, TT and FF
======================  ==================================================

The shift constraints of this run held ``scan_en`` at 1 on the port, so the
registers behind the clock gates were unclocked in shift mode: the shift
slack above comes from the registers outside the gates alone, and the shift
clock report took the case analysis off (runs/shift_mode.rst).

The clock-pin slew at TT is 1 ps under its limit at the gate
``u_rgb_delay.u_f4_gate``, and 6 pins exceed 60 ps at SS, where the limit
does not bind.

Left open
=========

- The static drop of both rails, in signoff/pending.
- Clock wires were asked for on M5 and above. The flow gives the clock nets
  M4 to M7 at global routing, and in the final DEF only 3,235 um of the
  17,972 um of clock wire lie on M5 and above (M3 6,151 um, M4 5,445 um,
  M2 3,141 um).
- DRC saw only sampled windows. Two more draws of 57 windows
  (``--only drc --seed 2`` and ``--seed 3``) passed as well, with 20,970 and
  20,923 markers in rules that stock blocks break too. The draws may overlap,
  so at most 171 of the 285 windows have been checked.
