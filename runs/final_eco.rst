==========================
Run: final stage and ECO
==========================

flow/eco.tcl reads the routed database of the second routing run with that
stage's extraction (OpenRCX, read back as SPEF) and repairs what is left. Its
first version went straight to buffers and a new detailed route, and its
second tries flavour swaps first.

Violations
==========

The routed database had one hold miss, at SS, on a scan input::

    eco: routed database, worst setup 74.0 ps, worst hold -9.8 ps

    Startpoint: scan_in[1] (input port clocked by clk)
    Endpoint: u_config.g_vertical[4].coefficient[5]
     352.58  352.58   clock network delay (propagated)
      31.09  385.14 v input1817/Y (BUFx2_ASAP7_75t_L)
     397.52  397.52   clock network delay (propagated)
              -9.79   slack (VIOLATED)

The port budget counts from the reference register at the mean arrival, and
this first flop of chain 1 is clocked 45 ps later. A sign-off run on the
routed database (build/signoff/pre) found the same single endpoint, at
-9.1 ps at SS, -2.8 ps at TT and -0.9 ps at FF, in both modes.

Buffer ECO
==========

``repair_timing -hold`` added 7 buffers, and the wires of 14 nets were
destroyed. The detailed router then worked the whole die again and stopped 50
minutes in, on a flop that the ECO had not touched::

    eco: 7 cells added, resized or moved, 14 nets to route again
    [INFO DRT-0199]   Number of violations = 849.
    [ERROR DRT-1231] Pin status_error\[0\]/D does not have access point

Nothing was written. Since a detailed route of this block takes about 95
minutes, a buffer ECO costs as much as the routing stage.

Flavour swap
============

The stage now swaps each data cell of a hold-violating path to RVT first, which
has the same layout but its implant, so no wire changes. A swap that would
push setup below zero is taken back, and buffers are added only for what
remains. Here one swap closed hold::

    eco: 1 cells swapped to RVT (input1817), worst hold now 0.4 ps

Port nets
=========

The sign-off run on the routed database could not time power or static drop,
and 41 nets had partial parasitics. OpenRCX writes an internal node of a net
named after a bus port as ``PORT[N]:K``, which the SPEF reader takes for a
pin::

    [WARNING STA-1652] .../parasitics/SS.spef line 479049, pin m_axis_tuser[0]:10 not found.
    error run: the parasitics do not fit the layout (pin m_axis_tuser[0]:10 not found)

The stage renames each output net that carries a bus port's name (50 nets, as
``m_axis_tdata_17_port``). The flow's own extraction of the final database
then gives no STA-1652 warning, where the routed database gave 1,001.

Results
=======

The figures of the routed and the final database are listed below, from the
flow's extraction.

=====================  ==================  ==================
item                   routed              final
=====================  ==================  ==================
setup WNS at SS        +74.0 ps            +74.0 ps
hold WNS               -9.8 ps (SS)        +0.4 ps (SS)
cells changed          n/a                 1 swapped to RVT
nets routed again      n/a                 0
STA-1652 warnings      1,001               0
stage time             98 min (routing)    70 s, and 10 s of GDS
=====================  ==================  ==================

The hold margin of +0.4 ps is thin and rests on the flow's extraction and on
typical-only macro views elsewhere. The sign-off run gives the figure that
counts (runs/signoff.rst).

Hold margin
===========

On the routed block of the table pairs (commit ac1214e) the final stage
stopped at the first positive hold figure, and sign-off read +0.35 ps at FF on
``slot_flush`` to ``u_rgb_delay.f1_flush``. A block's hold reads a few ps
worse once the SoC times it flat, so the stage now takes hold up to 5 ps, half
the flow's margin.

A first version also repaired the rest with buffers. It added four cells and
routed eight nets again, but the detailed router reworked the whole die and
was left with 837 spacing markers on M1 and M2 after three passes (29 min
each), so it was stopped. The stage now takes the margin by swaps alone and
adds buffers only for a miss. It swapped six cells (commit 0bef735)::

    eco: routed database, worst setup 64.7 ps, worst hold -0.0 ps
    eco: 6 cells swapped to RVT (input1985, place1257, input1987, input1986, input1988, _33810_), worst hold now 2.3 ps
    eco: no violation left, so no buffer is added and no net is routed again

The flow's report of the final database then lists four endpoints under 5 ps
at FF: three scan inputs fed directly by the previous flop of their chain
(+2.3, +2.5 and +4.2 ps), where no data cell can be swapped, and
``u_rgb_delay.f1_flush`` at +4.7 ps after its swap. A first version of the
swap loop crashed OpenSTA on a path left stale by a swap, so the stage now
reads every path before the first swap.
