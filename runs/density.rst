==============================
Run: placement density of 0.45
==============================

The routed picture of the second routing run showed the logic packed into the
east half and along the macro channels at the target density of 0.60, with
the south-west quarter empty, although the cells fill only 30% of the area
left by the macros. A copy of the flow with a target density of 0.45 (the
only change) ran beside the flow at 0.60, both from commit b0da000, at 4 and 8
threads. The run at 0.60 was stopped in detailed routing once the two had
been compared at global routing.

Results
=======

The figures of the two runs are listed below. Slacks are in ps, at SS for
setup and FF for hold.

============================  =========  =========
item                          0.60       0.45
============================  =========  =========
setup after the clock tree    +69.5      +96.8
hold after the clock tree     -5.0       +8.5
setup at global route         +53.0      +76.4
hold at global route          +10.0      +10.0
M2 use at global route        26.8%      32.3%
M3 use at global route        23.4%      26.2%
overflow                      0          0
============================  =========  =========

Spreading the cells costs wire on M2 and M3 and gains about 25 ps of setup
slack, because the channel logic no longer crowds the macro pins. The
density of 0.45 was taken into the flow.

Detailed routing did not get faster. The first iteration of the run at 0.45
left 5,682 markers after 37 minutes at 4 threads, and the routing stage of the
block with the new grid (runs/signoff.rst) took 97 minutes at 8 threads,
against 98 minutes for the second routing run at 0.60. The crowding of M2
near the macro pins is not what sets the router's time.
