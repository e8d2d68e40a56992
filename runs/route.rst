================================
Run: global and detailed routing
================================

flow/route.tcl was run on the clock tree database of the cts_tree run, in
build/pd, with 8 threads. Signals route on M2 to M7, the clock on M4 to M7,
and M7's reserved tracks keep the floorplan's obstructions.

First run
=========

Global routing with the platform's flat adjustment of 0.25 left no overflow
(10.3% of the capacity in use), and repair after it closed hold with its
margin::

    Total          2865023        295532           10.32%             0 /  0 /  0
    worst slack max 50.73
    worst slack min 10.01

Detailed routing converged, but slowly. The first three iterations took about
75 minutes, and most of the markers were on M2, where ASAP7 has its rails and
its pin access::

    [INFO DRT-0199]   Number of violations = 6562.
    Recheck              5   1642      0    908      0    165      0     49 ...
    eolKeepOut           0   1449      0    156      0    118      0     21 ...
    [INFO DRT-0199]   Number of violations = 694.
    [INFO DRT-0199]   Number of violations = 430.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 0.

Fill then stopped the stage, since only LVT fillers were listed and rows hold
RVT and SLVT cells too::

    [ERROR DPL-0050] No fillers found for RVTN.

The stage wrote its database only at its end, so the 93 minutes of routing
were lost.

Fix
===

* Fillers of all three flavours are listed, and the routed database is
  written before fill.
* Global routing holds back 0.6 of M2, 0.45 of M3 and 0.15 above, in place of
  0.25 on every layer, to move wiring off M2. This follows what halved
  detailed routing on other kits with a crowded lowest layer. It was judged at
  global routing first: no overflow, with M2 at 26.8% and M3 at 23.5% of their
  reduced capacity.

Second run
==========

The second run converged in the same way and took as long. Iteration 0 left
5,596 markers against 6,562, and the first two iterations took 56 minutes
against about 55, so the new adjustments did not pay for themselves. The
stage took 98 minutes in all::

    [INFO DRT-0199]   Number of violations = 5596.   (21 min)
    [INFO DRT-0199]   Number of violations = 664.    (35 min)
    [INFO DRT-0199]   Number of violations = 268.    (17 min)
    [INFO DRT-0199]   Number of violations = 15.     (11 min)
    [INFO DRT-0199]   Number of violations = 0.
    route: 0 DRC markers after detailed route

The routed picture (runs/images/route.png) shows the cause. The logic stands
in the east half and along the north macro channels, while the south-west
quarter below the RGB macros holds only fill. Global placement packs the cells
to its target density of 0.60 near the macro pins and the east edge, and the
2,941 hold buffers of the clock tree stage sit among the flops there, so M2 is
crowded locally although the core is at 55%. A lower placement density would
spread the cells and is the next thing to try at placement.

The slack after global routing comes from the estimate, and the slack after
detailed routing from extraction (OpenRCX with the platform's rules, read back
as SPEF). The extracted figures are listed below.

======================  ====================  ====================
item                    after global route    after detailed route
======================  ====================  ====================
setup WNS at SS         +51.7 ps              +74.0 ps
hold WNS, every corner  +10.0 ps              -9.8 ps (SS)
overflow                0                     n/a
DRC markers             n/a                   0
wire length             220,253 um            167,028 um
vias                    266,143               292,081
======================  ====================  ====================

The one hold miss after extraction is at SS, from ``scan_in[1]`` into the first
flop of chain 1, ``u_config.g_vertical[4].coefficient[5]/SI``, whose clock
arrives 45 ps after the reference register of the port budget. The ECO stage
repairs it. The extraction first went unread, since ``extract_parasitics``
alone does not annotate the timer, and the stage's own report repeated the
global-route figures. Every extraction in the flow and in the own scripts is
now written as SPEF and read back.
