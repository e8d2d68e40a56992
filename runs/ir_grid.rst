=======================================
Run: static drop and the M8 and M9 grid
=======================================

The first sign-off power and drop analysis ran on the final database of the
second routing run (``signoff run --only power,ir,parasitics,slack``, at
commit b0da000). It fed each rail at one point in the middle of each of its
nine M9 straps, and failed on both rails::

    PASS  power        3 of 3 items passed, 504 s
    FAIL  ir           0 of 2 items passed, 734 s
            fail drop/VDD: 17.291 % (at most 3), 121 mV at u_chan_g.u_log2_table.u_ram (173.801, 127.92)
            fail drop/VSS: 17.646 % (at most 3), 124 mV at u_chan_r.u_log2_table.u_ram (173.801, 141.456)
    figures: power_mw=53.097

Cause
=====

The analysis gives M8 and M9 a sheet resistance of 0.401 ohm, so a 1.6 um
strap has 18 ohm over the 73 um from its middle to its end, and about 4 mA
flows along each half. The sources were also not the SoC's. The block's M9
straps are fed by the SoC's bumps, so they now stand at one bump of each rail
every 43.2 um in x and y, the rails staggered by 21.6 um (doc/integration.rst,
section 5).

The worst point is in the column of six table macros at the north-east
corner. Their timing views give each of them 2.69 mW of internal power at full
rate (2.82 mW in all in power/instances.tsv), and sign-off adds the 0.4 mW of
the limits' IR estimate to each instance, so the column draws about 19 mW in
15 x 45 um. Those figures rest on the macros' typical-only views and are
estimates.

Grid variants
=============

The variants below were compared with OpenROAD's ``analyze_power_grid`` in a
run outside the flow. It read the routed database, the instance powers of
the sign-off run (power/instances.tsv) and the same layer resistances, and
the grid was rebuilt in it by pdngen with the settings named. That run read
14.7% on the first feed, where sign-off read 17.3%, so its figures only rank
the variants. The table lists the worst drop of each rail.

========================================  =============================  ======  ======
grid                                      feed                           VDD     VSS
========================================  =============================  ======  ======
M8 and M9 at 21.6 um, 4 cut rows          middle of each M9 strap        14.7%   n/a
M8 and M9 at 21.6 um, 4 cut rows          every M8 and M9 crossing       4.5%    n/a
M8 and M9 at 21.6 um, 4 cut rows          bumps at 43.2 um               6.1%    8.9%
M8 and M9 at 10.8 um, 4 cut rows          bumps at 43.2 um               5.3%    6.2%
M8 at 5.4 um, M9 at 10.8 um, 4 cut rows   bumps at 43.2 um               3.1%    4.3%
M8 and M9 at 5.4 um, 6 cut rows           bumps at 43.2 um               2.8%    3.8%
same grid                                 bumps shifted by 21.6 um       3.2%    3.7%
same, own M5 straps over the tables       bumps at 43.2 um               8.3%    9.3%
========================================  =============================  ======  ======

With every crossing fed, the average drop was 1.6 mV, so the lower layers
carry the current well except at the table macros. There about 10 mV is lost
between the macros' M4 pins and the nearest M5 to M8 stacks. A macro grid of
its own for the table macros made matters worse, because pdngen then cut the
core M5 straps and their stacks over them, and a version with its own stacks
to M8 left M4 pins of the tables unconnected (PSM-0069).

Fix
===

The grid now has M8 and M9 straps every 5.4 um, which is as dense as the
deck's 1 um spacing between long M8 or M9 edges allows at 1.6 um, and six cut
rows in each M5 to M8 stack, within the 640 nm limit on the M6 pad (M6.W.2).
M8 and M9 carry no signals, so the denser straps cost only the stacks' pads on
M6 and M7. Global routing of the new grid showed no overflow, with M6 at
2.9% and M7 at 2.5% of their capacity.

Result
======

Sign-off read 3.02% on VDD and 4.23% on VSS on the routed block with the new
grid (runs/signoff.rst), so both rails still miss 3%. The run outside the
flow read 2.65% and 3.70% on the same database and feed, so sign-off reads
about 1.14 times its figure.

On that database the same run then rebuilt the grid with the M5 straps at
half their pitch (2.688 um, 14 reservation periods), which doubles the M5
straps over the table macros and the stacks to M8. It read 2.10% and 3.10%,
or about 2.4% and 3.5% at sign-off's scale. That would close VDD, but VSS
needs a closer feed or a stronger path to the table column as well.

Routed trial
============

A copy of the flow at commit 07ffa96 with two settings changed then ran to
GDS: M5 straps every 2.688 um, and clock nets given M5 to M7 in place of M4 to
M7 (the second for the open item on clock wire layers). Its full sign-off run
confirmed the estimate::

    FAIL  ir           1 of 3 items passed, 632 s
            fail drop/VSS: 3.5397 % (at most 3), 24.8 mV at u_chan_r.u_exp2_table.u_ram (173.801, 134.496)
    drop/VDD: 2.3916 % (at most 3), 16.7 mV at u_chan_b.u_log2_table.u_ram (173.801, 114)
    SIGNOFF FAIL prase_ltm (not signed off): 27 passed; failed: ir

The figures of the trial are listed below against the block of
runs/signoff.rst.

===============================  ================  ================
item                             block             trial
===============================  ================  ================
drop, VDD / VSS                  3.02% / 4.23%     2.39% / 3.54%
setup at SS, hold at FF          +96.4 / +4.4 ps   +90.3 / +3.1 ps
clock-pin slew at TT (own)       59.0 ps           64.0 ps, fails
clock wire on M5 to M7           3,235 of 17,972   5,680 of 18,106
                                 um                um
detailed routing                 97 min            95 min
wire length                      179,713 um        185,449 um
===============================  ================  ================

The clock report failed on the trial at TT, with five pins over 60 ps, the
worst at ``u_rgb_delay.u_f4_gate.u_icg/CLK``, because the clock nets now climb
to M5 for every run between sinks. Most clock wire still lies on M2 to M4,
where the detailed router takes the pin access of the leaf nets. The trial
was therefore not taken into the flow. The M5 pitch alone is the next change
to route, and VSS needs more besides.

Floorplan, grid and feed
========================

The third change attacks the drop where it arises. The six tables drew about
19 mW in a column of 45 um, and the feed model gave VDD 20 bumps and VSS 12
over the block. Three changes were made together at commit 037b75b:

- The table pairs of the three channel units now start 28.08 um apart down the
  east edge, so that the column spans 69 um of the north half, with rows and
  grid stacks between the pairs (doc/plan.rst, section 7.2).
- The M5 straps stand at half their pitch (2.688 um), as in the routed trial.
- The feed is a checkerboard of 15 um bump pads at a pitch of 30.55 um,
  centred on the die, 12 bumps a rail. A checkerboard alternates the rails
  along every row and column, so any outline gets nearly the same count of
  each. Each pad feeds every strap of its rail that lies wholly under it, at
  five points 3 um apart, since a point on one 1.6 um strap overstates the
  spread through M9 (0.4 ohm a square). The requirement on the SoC is stated
  in doc/integration.rst, section 5.

The variants were ranked with the analysis outside the flow, on the routed
database of commit 7b6fbd7 with its grid rebuilt, and on the database of a
placement trial of the new floorplan. Both used the instance powers of the
first sign-off run. The trial ran the flow to placement with the settings of
commit 037b75b. Its worst setup slack there was +76.7 ps at SS with the
``scan_en`` exception of the later stages applied, against +109.9 ps for the
placement of commit 7b6fbd7.

==============  ========  ===========================================  ======  ======
tables          M5 pitch  feed                                         VDD     VSS
==============  ========  ===========================================  ======  ======
column          5.376     20 and 12 points                             2.65%   3.70%
column          2.688     20 and 12 points                             2.10%   3.10%
column          2.688     checkerboard, one point a bump               2.61%   3.39%
column          2.688     checkerboard, 15 um pads, 3 points a strap   1.50%   2.59%
pairs apart     2.688     20 and 12 points                             1.70%   2.46%
pairs apart     2.688     checkerboard, one point a bump               2.22%   2.65%
pairs apart     2.688     checkerboard, 15 um pads, 3 points a strap   1.41%   2.01%
pairs apart     2.688     as committed, 5 points a strap               1.41%   2.06%
pairs apart     2.688     same array, a bump at the die centre         1.78%   2.12%
==============  ========  ===========================================  ======  ======

Sign-off reads about 1.14 times these figures, which puts the committed set
at about 1.6% and 2.3%. Spreading the pairs takes 0.6 points off VSS on its
own, and the pads about as much again. The checkerboard of one point a bump
is worse than the old feed on both rails, because VDD loses eight bumps and
the nearest VSS bump to the tables is farther away. The last row shows that
an array at another offset over the block stays well within the limit.

Routed result
=============

The flow ran to GDS from a clean checkout of commit ac1214e, and its final
stage again at commit 0bef735, which changed only the hold repair
(runs/final_eco.rst). The sign-off run with ``--record`` at commit 0bef735
read::

    PASS  ir           2 of 2 items passed, 520 s
    drop/VDD: 1.624 % (at most 3), 11.4 mV at u_chan_r.u_log2_table.u_ram (173.801, 141.84)
    drop/VSS: 2.3864 % (at most 3), 16.7 mV at u_chan_r.u_log2_table.u_ram (173.801, 141.456)
    SIGNOFF PASS prase_ltm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Both drop rows have left signoff/pending. The worst point of both rails is
still the northern table pair. The nearest bump centres lie 23 um (VDD) and
43 um (VSS) from it.

===============================  ================  ================  ================
item                             first block       grid trial        table pairs
===============================  ================  ================  ================
commit                           7b6fbd7           07ffa96 + 2       0bef735
drop, VDD / VSS                  3.02% / 4.23%     2.39% / 3.54%     1.62% / 2.39%
setup at SS, hold at FF          +96.4 / +4.4 ps   +90.3 / +3.1 ps   +64.7 / +4.3 ps
clock-pin slew at TT (sign-off)  passed            passed            31.1 ps
clock wire on M5 to M7           3,235 of 17,972   5,680 of 18,106   3,195 of 17,174
                                 um                um                um
detailed routing                 97 min            95 min            83 min (10
                                                                     threads)
wire length                      179,713 um        185,449 um        182,855 um
===============================  ================  ================  ================

The worst setup path moved to the horizontal filter
(``horizontal_coefficients[0]`` to ``u_hfilter.h2_sum[9]``), away from the
tables, and lost 32 ps against the first block. It reads +64.7 ps at SS.
