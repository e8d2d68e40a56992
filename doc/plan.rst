=======================================
Prase-LTM local tone-mapping stage plan
=======================================

1 Function
==========

Prase-LTM is the Retinex local tone-mapping stage of a camera ISP pipe. It
takes vertical stripes of linear RGB, up to 512 pixels wide and 12 bits per
channel, on an AXI4-Stream input, and returns tone-mapped RGB of the same size
on an AXI4-Stream output at one pixel per clock. The local illumination of each
pixel is estimated with a separable 13-row by ``HTAPS``-column symmetric filter
on the pixel intensity. A 16-segment piecewise-linear curve maps the
illumination to an exponent ``g``, and each channel of the input pixel is
raised to that power:

    out = 4096 x (in / 4096) ^ g,  computed as  4096 x 2 ^ (-g x L),  L = -log2(in / 4096)

The block is one flat ASAP7 partition, ``prase_ltm``, with one clock ``clk`` at
1.000 ns. Ports, packet formats and registers are given in the interface
specification (doc/interface.rst). This document fixes the arithmetic, the
frame handling, the pipeline timing, the memories, the floorplan and the
clocking. All figures below are exact unless marked as an estimate.

``HTAPS`` is a top-level parameter (odd, 9 to 21). The half window is
``h = (HTAPS - 1) / 2``. Its value is set in rtl/prase_ltm.sv from the first
synthesis, as recorded in runs/.

2 Arithmetic
============

2.1 Rounding and saturation
---------------------------

Every right shift of a non-negative value by ``k`` bits rounds half up, that
is ``(v + 2^(k-1)) >> k``. A right shift of a signed value rounds half up in
the same way with an arithmetic shift (floor). Every result that can exceed its
width saturates at its largest value, and every difference that can fall below
zero saturates at zero. The reference model applies the same rules in the same
order, so the output is bit-exact.

2.2 Widths
----------

The following table lists every intermediate value, its format and its range.
Formats are unsigned unless marked signed, written as integer bits and fraction
bits.

=========================  ==========  ================  ===============================
value                      bits        format            range
=========================  ==========  ================  ===============================
input channel ``x``        12          12.0              0 to 4095
intensity ``I``            10          10.0              0 to 1023 (saturated)
vertical raw sum           22          22.0              0 to 3,391,245
vertical sum ``V``         12          10.2              0 to 4095 (saturated)
horizontal raw sum         25          25.0              0 to 21,928,725
illumination ``A``         10          10.0              0 to 1023 (saturated)
curve product              18          signed            -129,024 to 128,961
exponent ``g``             12          2.10              0 to 4095 (saturated both ways)
log2 interpolation ``m``   16          0.16              0 to 65535 (saturated)
``L``                      16          4.12              0 to 49,152
product ``g x L``          28          6.22              0 to 201,277,440
``y``                      18          6.12              0 to 196,560
exp2 mantissa              16          1.15              0 to 65535 (saturated at 0)
output channel             12          12.0              0 to 4095 (saturated)
=========================  ==========  ================  ===============================

2.3 Intensity
-------------

``I = min(1023, (max(R, G, B) + 2) >> 2)``. A full-scale input gives 1023, and
so do 4093, 4094 and 4095.

2.4 Vertical filter
-------------------

For output row ``c`` and column ``x`` the vertical sum uses rows ``c - 6`` to
``c + 6`` with the seven coefficients ``vc0`` (centre) to ``vc6``:

    V = min(4095, (vc0 x I(c) + sum over k = 1..6 of vck x (I(c+k) + I(c-k)) + 32) >> 6)

Rows above row 0 take the value of row 0, and rows below row ``H - 1`` take the
value of row ``H - 1``. With coefficients that sum to 256 (``vc0 + 2 x (vc1 +
... + vc6)``) a flat image gives ``V = 4 x I``.

2.5 Horizontal filter
---------------------

For column ``x`` of a row, with the ``h + 1`` coefficients ``hc0`` (centre) to
``hc<h>``:

    A = min(1023, (hc0 x V(x) + sum over d = 1..h of hcd x (V(x+d) + V(x-d)) + 512) >> 10)

Columns left of 0 take the value of column 0, and columns right of ``W - 1``
take the value of column ``W - 1``, in every row. With coefficients that sum to
256 a flat image gives ``A = I``.

2.6 Weighting curve
-------------------

The curve has 16 uniform segments. Segment ``s = A[9:6]`` has an unsigned base
``b_s`` (2.10) and a signed slope ``k_s`` (12-bit two's complement, in units of
the exponent LSB per 64 illumination steps). With ``f = A[5:0]``:

    g = min(4095, max(0, b_s + ((k_s x f + 32) >>> 6)))

2.7 Channel
-----------

Each channel value ``x`` is processed alone. An input of zero gives zero. For
``x > 0``:

1. ``p`` is the position of the leading one of ``x`` (0 to 11), and the 11-bit
   fraction is ``q = (x << (11 - p)) mod 2048``. The log2 table index is
   ``i = q[10:5]`` and the remainder is ``r = q[4:0]``.
2. The log2 table word ``i`` holds base ``B`` (bits 27:12) and slope ``S``
   (bits 11:0). ``m = min(65535, B + ((S x r + 16) >> 5))``.
3. ``L = 4096 x (12 - p) - ((m + 8) >> 4)``, which lies in 0 to 49,152.
4. ``y = (g x L + 512) >> 10``. The integer part is ``n = y >> 12`` (0 to 47),
   the exp2 table index is ``j = y[11:6]`` and the remainder is ``u = y[5:0]``.
5. The exp2 table word ``j`` holds base ``E`` (bits 27:12) and slope ``D``
   (bits 11:0). ``e = max(0, E - ((D x u + 32) >> 6))``.
6. ``out = min(4095, (e + 2^(n+2)) >> (n + 3))``. For ``n >= 14`` this is 0,
   since ``e < 2^16``.

The tables are written by configuration packets and are not reset. Bases and
slopes are unsigned, and any word gives a defined result through the saturation
in steps 2 and 5. The standard contents, which the reference model also
produces, are ``B_i = round(65536 x log2(1 + i/64))`` with
``S_i = B_(i+1) - B_i`` and ``B_64 = 65536``, and
``E_j = round(32768 x 2^(-j/64))`` with ``D_j = E_j - E_(j+1)`` and
``E_64 = 16384``. With these tables and ``g = 1.0`` (1024) the output is within
2 LSB of the input.

3 Frames
========

3.1 Geometry
------------

A frame has the configured width ``W`` (even, 32 to 512) and height ``H`` (16
to 4096). Every output frame has exactly ``W x H`` pixels, with the start of
frame code on pixel (0, 0) and TLAST on column ``W - 1`` of every row. Pixels
leave in raster order.

3.2 Vertical boundary and flush
-------------------------------

Output row ``c`` is complete once input row ``c + 6`` has been received, so
input rows 0 to 5 produce no output. Row 0 of a frame writes twelve copies of
itself into the column history, which gives the replication above row 0. After
the frame's last input row the block issues six flush rows of ``W`` slots. Each
flush slot repeats the newest history row of its column as the current row,
which gives the replication below row ``H - 1`` and produces output rows
``H - 6`` to ``H - 1``. Flush rows run back to back with the frame and need no
input. Between frames the input therefore sees six rows of vertical blanking,
so back-to-back frames run at ``H / (H + 6)`` of full rate.

3.3 Truncated frames
--------------------

A start of frame beat or a configuration beat that reaches the head of the
input queue before the frame's last pixel has been received ends the frame
early and sets ``status_error[1]``. The block then completes the frame without
consuming input: every missing pixel is a copy of the last pixel that was
received in that frame. The flush follows as usual, and the beat that ended the
frame is processed afterwards. A frame's first beat is its start of frame
pixel, so a copy always exists.

3.4 Line length
---------------

The block counts columns from ``W`` and ignores TLAST for geometry. A pixel
whose TLAST does not match its column (set before column ``W - 1`` or clear on
it) sets ``status_error[0]`` and is otherwise processed normally.

4 Pipeline and timing
=====================

4.1 Cycles
----------

Rising edges of ``clk`` are numbered, and cycle ``n`` is the interval from
edge ``n`` to edge ``n + 1``. A register "loads at edge ``n``". A beat
transfers in cycle ``n`` when TVALID and TREADY are both high in that cycle.

4.2 Ingress and input queue
---------------------------

Every input port goes straight into a register. A beat that transfers in cycle
``n`` is in the input register after edge ``n + 1`` and in the four-entry input
queue after edge ``n + 2``. Beats leave the queue strictly in order.

``s_axis_tready`` is a register. At each edge it loads 1 exactly when the block
is out of reset and ``Q + P + T + 1 <= 4``, where ``Q`` is the queue occupancy,
``P`` is 1 when the input register holds a beat, and ``T`` is the present value
of ``s_axis_tready``. Beats that may still arrive are counted against the free
entries, and entries that may leave are not, so no accepted beat is ever lost.
When beats leave the queue every cycle, ``Q`` stays at 1 and the ready stays
high, so the input runs at full rate.

4.3 Slots and the sequencer
---------------------------

The sequencer issues at most one slot per cycle into the slot register. A slot
is one column position of one row, of one of three kinds: a pixel from the
queue, a fill copy (section 3.3) or a flush slot (section 3.2). The decision is
made in cycle ``c`` from the register values of that cycle and the slot is in
the slot register after edge ``c + 1``. A beat that transfers in cycle ``n``
into an empty queue, and that is not held back, is therefore issued at edge
``n + 3``.

A slot that will produce an output pixel takes one output credit when it is
issued. These are the slots of rows 6 and later of a frame, fill copies in those
rows, and every flush slot. Slots of rows 0 to 5 take none. A slot that needs a
credit is held back while the credit count is zero.

The sequencer has four states. Only the first two look at the head of the queue,
and a discarded beat leaves the queue without a slot.

==========  ==========================================================================
state       action in each cycle
==========  ==========================================================================
idle        A start of frame beat is issued as pixel (0, 0) and the state becomes
            frame. A pixel beat is discarded and sets ``status_error[2]``. A
            configuration beat is consumed by the configuration unit once the block
            is drained (section 4.8), one beat per cycle. A reserved beat is
            discarded and sets ``status_error[3]``.
frame       A pixel beat is issued at the next position, under the credit rule. The
            slot of pixel (``W - 1``, ``H - 1``) moves the state to flush. A start of
            frame or configuration beat moves the state to fill and stays in the
            queue. A reserved beat is discarded and sets ``status_error[3]``.
fill        Fill copies are issued at the following positions, under the credit
            rule, up to (``W - 1``, ``H - 1``), whose slot moves the state to flush.
flush       Flush slots are issued for six rows of ``W`` columns, each under the credit
            rule. The last one moves the state to idle.
==========  ==========================================================================

The state changes at the edge that issues the slot, so the slot after the last
flush slot can be the next frame's start of frame, one cycle later. The change
to fill takes one cycle with no slot.

4.4 Output credits
------------------

The block holds ``C = h + 24`` credits, and the output FIFO has ``C`` entries.
A credit returns when its pixel leaves the FIFO for the ``m_axis_`` registers.
The return passes two registers (one at the egress and one at the ingress),
so a credit taken by a slot issued at edge ``s`` can serve a slot issued at edge
``s + R`` at the earliest, with the round trip ``R = h + 22``. With ``C >= R``
the input runs at full rate while the sink is ready, and after a sink stall no
more than ``C - R = 2`` pixels stay queued in the FIFO once one round trip has
passed. The FIFO can never overflow, because it holds at most one entry for each
credit that is out.

4.5 Front end
-------------

The front end has a fixed depth from the slot register. Both macros of the
slot's column parity are read with the slot's column address in cycle ``s``
(the slot register loaded at edge ``s``) and written back in cycle ``s + 1``,
while the macros of the other parity serve the next slot.

==========  =========  ===============================================================
edge        stage      work
==========  =========  ===============================================================
s           S          slot register, macro read address
s + 1       F1         intensity, write-back address and data from the read word
s + 2       F2         history and RGB read words registered
s + 3       F3         row pairs added
s + 4       F4         products in carry-save form
s + 5       F5         vertical sum, rounded and saturated, loaded into the window
==========  =========  ===============================================================

4.6 Horizontal window
---------------------

The window holds ``HTAPS`` vertical sums. The newest position takes the F5
result, and the centre position is ``h`` places behind it. The window shifts
at an edge in either of two cases:

1. A vertical sum arrives from F4 (a slot of row 6 or later, a fill copy in
   those rows, or a flush slot).
2. No vertical sum arrives, the line drain count is above zero, and no first
   column of a new line has entered the window since the last column of the
   previous line. The newest position then repeats itself.

The drain count is set to ``h`` when a line's last column enters and falls by
one at each later shift. Case 2 therefore finishes a line whose next line has
not started. Once the next line has started, only its own columns shift the
window, so an input gap inside a line never leaves a hole in the window. The
last line of a frame, which is a flush row, always drains in case 2, because the
next frame's rows 0 to 5 bring no vertical sums. A frame is therefore completed
without further input.

Every position carries a line tag that toggles with each new line. A tap whose
tag differs from the centre's takes the first column of the centre's line
(left of the centre) or its last column (right of the centre), which gives the
horizontal replication.

Each shift that brings a real column (not a repeated one) to the centre
produces that column's illumination three edges later:

==========  =========  ===============================================================
edge        stage      work
==========  =========  ===============================================================
t           window     shift
t + 1       H1         taps selected with replication, symmetric pairs added
t + 2       H2         products in carry-save form
t + 3       E0         horizontal sum, rounded and saturated: registered illumination
==========  =========  ===============================================================

4.7 Back end and latency
------------------------

Counted from the registered illumination E0, every pixel follows the stage
table below.

==========  ==========================================================================
stage       work
==========  ==========================================================================
E1          curve segment select (base, slope), fraction
E2          slope x fraction
E3          add base, round, clamp, one exponent register per channel. L is ready
E4          ``g x L`` partial products in carry-save form
E5          carry-propagate add and round, exp2 address to the macro, ``n`` and ``u``
E6          exp2 read word registered
E7          ``D x u``
E8          subtract from ``E``, round, saturate
E9          shift by ``n + 3``, round, clamp
E10         output FIFO write
E11         ``m_axis_`` registers
==========  ==========================================================================

The log2 branch runs in parallel on the delayed channel value. Its value is
taken from the RGB chain at the shift edge ``t`` (E0 minus 3). The normalised
value is registered at E0 minus 2 and drives the log2 macro address, which the
macro captures at E0 minus 1. The read word is registered at E0, the
interpolation product at E1 and ``m`` at E2, and ``L`` is registered at E3.

The RGB word of a pixel is read with its vertical sum's slot (F2) and delayed by
three registers to F5. The F5 register is the first position of an ``h + 1``
position chain that mirrors window positions 0 to ``h``. It loads with the
vertical sum and holds through drain shifts, and the other positions shift with
the window. The pixel therefore reaches the last position at the shift ``t``
that brings its column to the centre, and the channels take it from there.

The latency from E0 to the output port is 11 cycles for every pixel that is
written into an empty FIFO while the sink is ready, that is ``m_axis_tvalid``
rises at edge E0 + 11. A pixel that finds ``k`` entries queued waits ``k`` more
cycles. Since a standing queue is at most 2 entries one round trip after a sink
stall ends (section 4.4), every pixel from then on sees at most 13 cycles,
against the limit of 14. Pixels that wait through a stall wait as long as the
stall. Every cycle in which ``m_axis_tvalid`` is high and ``m_axis_tready`` is
low counts as a stall, and the limit applies to every pixel that is written
into the FIFO (E10) ``R`` or more edges after the end of the last such cycle.

With a source that never stalls and a sink that is always ready, an input pixel
(``x + h``, ``c + 6``) that transfers in cycle ``n`` is issued at edge ``n + 3``,
enters the window at ``n + 8``, and brings output pixel (``x``, ``c``) to E0 at
``n + 11`` and to the port at ``n + 22``.

4.8 Drained and idle
--------------------

The block is drained when the sequencer is idle, every credit has returned and
``m_axis_tvalid`` is low. Configuration beats are consumed only while it is
drained, and tables are written only then. ``status_idle`` is a control
register. At each edge it loads the drained condition of the cycle before, or 0
if a configuration packet was partly consumed in that cycle (its header taken
and its last beat not yet taken).

4.9 Register copies
-------------------

Registers are copied only where a fanout calls for it, and each copy is listed
below with the worst placed setup slack at SS of the paths that start at it.

=================================  ======  =========  ======================================
register                           copies  slack      reason
=================================  ======  =========  ======================================
exponent ``g`` (``u_weight``, E3)  3       +207.3 ps  one per channel, planned before
                                                      synthesis: each bit drives 16 partial
                                                      products of its channel's ``g x L``
                                                      multiplier at E4
=================================  ======  =========  ======================================

The slack did not call for the copies. With one ``g`` register for all three
channels, each bit had up to 80 end loads and the worst path from ``g`` to
the E4 multiplier had +157.9 ps at SS. Both figures come from ``make place``
at commit d699cef, read with scripts/g_paths.tcl (runs/g_copies.rst). The
copies stay, because the RTL is frozen and the single register gave no gain
at placement.

No other register was copied, and the routed block of runs/signoff.rst holds
no register that the flow copied. At the trial placement the largest data net
had 108 loads, the worst setup slack was +24.3 ps at SS on paths that start at
``m_axis_tready``, and no path was limited by fanout, so placement called for
no copy.

5 Reset
=======

``rst_n`` is synchronous and active low. It is registered once at the south
edge and once more in each unit. If ``rst_n`` is first sampled low at edge
``a``:

- ``s_axis_tready`` and ``m_axis_tvalid`` are low from edge ``a + 1``,
- every control register (valid bits, counters, states, credits, configuration
  registers, error flags, ``m_axis_tuser`` and ``m_axis_tlast``) is cleared at
  edge ``a + 2``,
- beats that transfer on the input in cycles ``a - 1`` and ``a`` are discarded,
  as is every beat in the queue and every slot in the pipeline.

The minimum reset is two cycles (``rst_n`` sampled low at two consecutive
edges). If ``rst_n`` is first sampled high again at edge ``b``, the control
registers run from edge ``b + 2``, and ``s_axis_tready`` can first be high in
cycle ``b + 2``. Datapath registers and macro contents are not reset, so the
tables must be loaded after power-up and before the first frame. They keep
their contents through a reset.

6 Memories
==========

The block has ten single-port macros, each behind a wrapper. Macro reads are
registered in the cycle in which they arrive, with no logic in between.

==============================  =================  =========================================
instance                        macro              use
==============================  =================  =========================================
``u_vfilter/u_vhist_even``      fakeram_256x128    twelve rows of intensity, even columns
``u_vfilter/u_vhist_odd``       fakeram_256x128    twelve rows of intensity, odd columns
``u_rgb_delay/u_rgb_even``      fakeram7_256x256   six rows of RGB, even columns
``u_rgb_delay/u_rgb_odd``       fakeram7_256x256   six rows of RGB, odd columns
``u_chan_*/u_log2_table``       fakeram7_64x28     log2 segments of one channel
``u_chan_*/u_exp2_table``       fakeram7_64x28     exp2 segments of one channel
==============================  =================  =========================================

Column ``x`` is held at word ``x / 2`` of the macro of its parity. Bits
``10k + 9`` to ``10k`` of a history word hold row ``c - 1 - k`` (``k`` = 0 to
11), and bits ``36k + 35`` to ``36k`` of an RGB word hold row ``c - 1 - k``
(``k`` = 0 to 5). The write-back shifts the word by one row and inserts the
slot's own row in the lowest position. A row 0 slot writes twelve copies of its
intensity. A flush slot inserts a copy of the word's newest row. The RGB row
that leaves the word (bits 215 to 180) is the one that is output. RGB words
read in rows 0 to 5 hold data of an earlier frame, which is never output.

Each table macro is read once for every valid slot of its channel and is written
only while the block is drained.

7 Floorplan
===========

Prase-LTM is placed flat on ASAP7, with its ten SRAM macros and about 29,800
cells in one rectangle. The floorplan follows the data flow of section 4.
Pixels enter on the west edge, the column history and the RGB delay stand in
a macro row along the north edge, the channel units read their tables in a
column on the east edge, and pixels leave on the east edge below the
tables. The flow scripts in flow/ build it from queries on the netlist, and
scripts/check_floorplan.tcl holds the result to the figures given here.

7.1 Outline
-----------

The outline is derived from the synthesized area once the flops have been
replaced by scan flops, at 53% utilization (standard cells and macros over the
core) and an aspect ratio of 1.25. The core height is rounded to steps of
2.16 um, which are 8 rows and 45 M4 tracks, so that macros flush with the top
edge have their M4 pins on track. The width is rounded to steps of 0.432 um
(8 sites). The margins are 2.16 um at the top and bottom and 2.70 um at the
sides, which keeps the die at the core's aspect ratio.

The derivation with HTAPS = 21 is given below.

============================  ==================  ===============================
item                          value               derivation
============================  ==================  ===============================
standard cells after scan     4,429.9 um2         29,780 cells, 4,775 of them SDFHx1
macros                        8,921.6 um2         2 x 33.25 x 84, 2 x 16.72 x 84,
                                                  6 x 14.63 x 6.0
core area for 53%             25,191.5 um2        (4,429.9 + 8,921.6) / 0.53
core height                   142.56 um           sqrt(25,191.5 / 1.25) = 141.96,
                                                  rounded to 66 steps of 2.16
core width                    178.42 um           142.56 x 1.25 = 178.20, rounded
                                                  to 413 steps of 0.432
core area                     25,435.0 um2        utilization 52.5%
die                           183.82 x 146.88 um  aspect 1.2515
============================  ==================  ===============================

The outline is fixed at RTL freeze. Until then it follows each synthesis.

7.2 Macros
----------

The four large macros stand in a row along the north edge, with their top
edges on the core edge. Each macro has all its pins on one edge, so the pairs
face each other across a logic channel: the even and odd RGB delay macros
share one channel and the two column-history macros the other. The odd RGB
macro and the even history macro stand back to back. Each channel is meant
for the write-back multiplexers and the read registers of its pair, and the
vertical adder tree for the mouth of the history channel.

The row is listed below from the west edge. Coordinates are in um from the die
origin, and the channels are 10.044 um (186 sites) wide.

================================  ================  ======  ===================  ================
instance                          macro             orient  x                    pins face
================================  ================  ======  ===================  ================
``u_rgb_delay.u_rgb_even.u_ram``  fakeram7_256x256  MY      2.700 to 35.950      east
``u_rgb_delay.u_rgb_odd.u_ram``   fakeram7_256x256  R0      45.994 to 79.244     west
``u_vfilter.u_vhist_even.u_ram``  fakeram_256x128   MY      79.244 to 95.964     east
``u_vfilter.u_vhist_odd.u_ram``   fakeram_256x128   R0      106.008 to 122.728   west
================================  ================  ======  ===================  ================

All four span y = 60.72 to 144.72. The row is 120.03 um long, and the band
from its east end to the table column (123.8 to 165.4 um, after keep-outs)
holds the horizontal filter, the weighting stage and the channel units.

The six table macros stand flush with the east core edge, in the north half,
with their pins facing west towards the channel logic. They are listed below
from the north. Each table is 14.63 by 6.0 um, at x = 166.486 to 181.116. The
two tables of a channel unit stand 0.96 um (20 M4 tracks) apart, and the pairs
start 28.08 um apart, which leaves 15.12 um of rows between them.

===================================  ======  ====================
instance                             orient  y
===================================  ======  ====================
``u_chan_r.u_log2_table.u_ram``      R0      138.72 to 144.72
``u_chan_r.u_exp2_table.u_ram``      R0      131.76 to 137.76
``u_chan_g.u_log2_table.u_ram``      R0      110.64 to 116.64
``u_chan_g.u_exp2_table.u_ram``      R0      103.68 to 109.68
``u_chan_b.u_log2_table.u_ram``      R0      82.56 to 88.56
``u_chan_b.u_exp2_table.u_ram``      R0      75.60 to 81.60
===================================  ======  ====================

The six tables draw about 19 mW at full rate (section 7.6). In a column of
45 um they set the static drop of the block, so the pairs are spread over the
north half of the east edge, over 69 um in place of 45 um, with rows and
grid stacks between the pairs. The lowest table ends 2.16 um above the core's mid-height
(73.44 um), and the band below it on the east edge is left to the output FIFO
and the ``m_axis_`` registers.

7.3 Keep-outs
-------------

Rows are cut 1.08 um (20 sites) from each macro edge in x and 0.54 um (2 rows)
in y. The keep-out in x leaves the pin edges free for the access vias to the
M4 pins, and leaves 7.884 um of each 10.044 um channel to logic, room for the
read registers, the write-back multiplexers and the hold buffers that the
macro inputs will need. The gap inside a table pair is too short for a row
with taps, so each pair with its keep-out is a placement blockage.

7.4 Pins
--------

Pins are placed by edge as listed below. Scan pins stand under the strip of
the chain that they serve (section 7.7), and ``clk`` in the middle of the
south edge.

=========================================  ======  =====  ===========================
ports                                      edge    layer  range along the edge
=========================================  ======  =====  ===========================
``s_axis_*``                               west    M4     y = 2.16 to 60.18
``m_axis_*``                               east    M4     y = 2.16 to 75.06
``clk``                                    south   M5     x = 91.908
``scan_in[i]``, ``scan_out[i]``            south   M5     x = 13.851 + 22.302 i, -1 and +1
``rst_n``, ``scan_en``, ``status_*``       south   M5     free slots
=========================================  ======  =====  ===========================

7.5 Routing layers
------------------

Signals route on M2 to M7, and M8 and M9 carry only power. M7 runs north to
south on 0.064 um tracks from x = 0.016 um. Every third track, from x = 0.144
um in steps of 0.192 um, is left free for the SoC's buses over the block.
Each reserved track is covered by a routing obstruction of the track width
(0.032 um) over the whole die height, which both routers honour. The die has
2,872 M7 tracks, of which 957 are reserved and 1,915 are left to the block.

The routing stage fills every row with FILLER cells and keeps the taps. The
ASAP7 technology LEF has no antenna rules, so the antenna checks of the flow
and of sign-off cannot find anything. M8 and M9 have no resistance in the
platform's files, so the flow gives them the extraction rules' 8.4 and 8.9
ohm/um (set_layer_rc), which the power analysis needs.

7.6 Power grid
--------------

The grid runs from M1 and M2 rails to M9 straps, which are the block's supply
pins. Its layers are listed below. Offsets are those of the first centre line
from the core's lower left corner, and every layer starts with VSS.

=====  ==========================  =======  =======  =======  ======
layer  use                         width    spacing  pitch    offset
=====  ==========================  =======  =======  =======  ======
M1     rails on the cell rows      0.018    --       0.54     0
M2     rails on the cell rows      0.018    --       0.54     0
M5     vertical straps             0.12     0.072    2.688    0.240
M6     horizontal straps           0.288    0.096    5.4      0.513
M8     horizontal straps           1.6      1.1      5.4      2.1
M9     vertical straps, pins       1.6      1.1      5.4      2.0
=====  ==========================  =======  =======  =======  ======

The rails reach M5 through stacked vias, and M5 and M6 are joined where they
cross. The macros' M4 supply pins are reached from the M5 straps over them.
M8 runs parallel to M6, so it is reached from M5 by a via stack of one cut
column (V5 to V7) at every crossing of M5 and M8, and M8 and M9 are joined
where they cross. The cut pitches are 0.078 um on V6 and 0.114 um on V8, as
the DRC deck requires. A stack has six cut rows at most, since one over the
full 1.6 um of an M8 strap gives an M6 pad taller than the deck's 640 nm
(M6.W.2). Six rows at a pitch of 0.078 um span 0.42 um of cuts.

The M7 pads of the stacks are one track wide (0.032 um). A VDD and VSS strap
pair is 0.192 um from centre to centre, which is one reservation period, and
the M5 pitch is 14 periods, so every strap centre has the same offset from
the reserved tracks. The strap centres lie on M5 tracks 0.108 um past a
reserved track, which leaves each pad 0.076 um and 0.052 um from the two
reserved obstructions beside it, against the minimum spacing of 0.032 um.
The pdn stage fails if the strap phase moves.

Each M8 strap covers only M6 straps of its own net, since the stack's M6 pad
would short any other. Relative to the core edge, VSS M6 straps lie at 0.369
to 0.657 and VDD M6 straps at 0.753 to 1.041 um in each 5.4 um period. The VSS
M8 strap at 1.3 to 2.9 um and the VDD M8 strap at 4.0 to 5.6 um fall between
them with at least 0.17 um to spare, and the M8 pitch is one M6 period. M8
and M9 each use 3.2 um of every 5.4 um, which is as dense as the deck's 1 um
spacing between long M8 or M9 edges allows at this width.

The SoC feeds the M9 straps through 15 um bump pads in a checkerboard of
30.55 um pitch, 12 of each rail over the block (doc/integration.rst, section
5). The sign-off analysis takes the points where each pad covers a strap of
its rail as its sources. The grid was made dense on M8 and M9, and on M5 at
half the first pitch, because the drop is set by the path from the bumps to
the table macros, whose timing views give 2.7 mW each on top of the 0.4 mW of
the IR estimate. The M5 straps also carry the current of those macros from
their M4 pins to the stacks, and at 2.688 um five or six straps of each rail
cross every table (runs/ir_grid.rst).

7.7 Taps and scan chains
------------------------

Tap cells are inserted 25 um apart in a checkerboard, and at both ends of
every row segment, so the rows in the 7.884 um channels have a tap at each
end. On the placed database no well of any cell lies more than 12.5 um from a
tap, against the kit's 30 um.

The 4,775 scan flops form 8 chains of 596 or 597 flops, stitched after global
placement. The core is cut into eight vertical strips with equal flop counts,
and each strip is walked north and south in an even number of lanes about
sqrt(3 A / N) wide (A the strip's area and N its flop count), so that each
chain starts and ends near its pins on the south edge. SDFHx1 has only QN, so
every flop inverts the shifted data.

8 Clocking
==========

8.1 Clock tree
--------------

``clk`` enters at the middle of the south edge, where a BUFx12 drives the root
of the tree. The tree is built in LVT (BUFx12, BUFx8 and BUFx4), and its wires
are estimated on M5 (19 ohm/um) while it is built. Global routing gives the
clock nets M4 to M7, and the tree is routed on M2 to M7 as built, since the
detailed router reaches the leaf pins on M2 and M3 (section 8.4). The
tree builder makes one tree for the 141 clock gates (ICGx1 through
``ltm_clock_gate``), each of which drives a branch of its own, and one for the
free registers. Repeaters then stand on every clock wire longer than 40 um.

The tree builder balances the gated branches against the free tree only
coarsely, so flow/cts.tcl corrects it at SS. The corrections are listed below
in the order in which they are made.

==============================  ===================================================
step                            action
==============================  ===================================================
late gated branch               a tree-builder delay buffer above it is removed, or
                                the gate moves up by one buffer (within 40 um)
early gated branch              BUFx4 delay cells ahead of the gate's clock pin
free registers                  delay cells ahead of their tree until they arrive
                                with the mean of all registers
tolerance                       15 ps around the mean arrival at SS
==============================  ===================================================

The ten macro clock pins are taken off the net before the tree is built. They
are clocked afterwards from a branch of their own, which starts at a BUFx12
beside the root and ends in one BUFx12 beside each macro clock pin (25 fF).
Delay cells ahead of the pin buffers even out the macros, and delay cells at
the root of the branch, or ahead of the register tree if the branch is late,
set its lead (section 8.2).

Sign-off holds every register on a port path to 5% of the period or 30 ps of
the mean arrival, and clock-pin slew to 60 ps at TT.

8.2 Macro clock lead
--------------------

A macro input needs 55 ps of hold at FF (50 ps in the typical view, plus its
10% derate). The least case is the configuration write data, which reaches a
table's ``wd_in`` about 27 ps after the clock of its register. With a lead
``L`` of the macro branch over the register tree, about 180 ps of unshared
clock path on each side, 5% early and late derate on it, and 8 ps of
uncertainty, the hold slack at FF is:

``slack = 0.95 x 180 + 27 - 1.05 x (180 - L) - 55 - 8 = 1.05 L - 54 ps``

The lead must therefore be at least 52 ps. A lead of 60 ps leaves about 9 ps.
The lead also costs the setup slack of every macro input. At SS the same
branch leads by about 95 ps, which is checked on the exp2 address path. The
27 ps and 180 ps are estimates, which the FF hold report of the built tree
replaces.

On the built tree the lead is set to 60 ps at FF from the mean early arrivals.
The FF hold report of every macro input pin then shows at least +28.8 ps of
slack (``u_rgb_delay.u_rgb_odd.u_ram/addr_in[0]``), so the data paths into the
macros are longer than the estimate and the lead has margin for routing. At
SS the macros lead by about 126 ps, and the exp2 address path keeps +133 ps of
setup slack. These figures come from the clock tree stage with estimated
parasitics, and the macro views are typical only, so they are estimates.

8.3 Modes
---------

Timing is constrained in two modes, by the files in constraints/. The flow
itself times ``scan_en`` as a port, so that shift paths get hold repair and
the enable net gets its buffer tree. From the clock tree on, the flow gives
paths from ``scan_en`` ten cycles for setup, since it changes only with the
100 MHz shift clock, and keeps their hold check at the same edge.

=======  ==========  =============  ==============================================
mode     period      ``scan_en``    port budgets outside the block
=======  ==========  =============  ==============================================
func     1.000 ns    0              400 ps ``s_axis_*``, 450 ps ``m_axis_*``, 500 ps south
shift    10.000 ns   1, see below   4.0 ns every port
=======  ==========  =============  ==============================================

In shift mode the 1 is held on the SE pins of the scan flops, not on the port.
OpenSTA passes no clock edge through an ICG whose SE is held at 1, so a held
port would leave every register behind a clock gate unclocked. The clock gates'
SE pins are timed from the port instead, and every register is clocked in both
modes.

Both modes have 30 ps of setup and 8 ps of hold uncertainty, 5% early and late
derate on cells and nets, and 10% on the SRAM macros, which have a typical view
only. Figures that rest on those views are estimates.

8.4 Clock wire layers
---------------------

The tree was planned on M5 and above. It is routed on M2 to M7 as built,
because the detailed router reaches the leaf pins on M2 and M3 and keeps most
short runs there. Giving the clock nets M5 to M7 in a routed trial raised the
clock wire on M5 and above from 3,235 to 5,680 um, but broke the 60 ps TT
clock-pin slew (64.0 ps at ``u_rgb_delay.u_f4_gate``, runs/ir_grid.rst), so
the layers were not changed. The split of the signed-off block is listed
below (scripts/clock_layers.py on the final DEF, commit ef1618e).

=====  ===========  ======
layer  clock wire   share
=====  ===========  ======
M2     3,253.1 um   18.9%
M3     5,643.1 um   32.9%
M4     5,083.3 um   29.6%
M5     2,865.7 um   16.7%
M6     329.1 um     1.9%
total  17,174.4 um
=====  ===========  ======

The own clock report of the same database gives the figures below. Skew is
taken over every register clock pin, with late arrivals and the SDC's
derates.

=======  ===============  ========  ==========  ======================
corner   insertion delay  skew      macro lead  worst clock-pin slew
=======  ===============  ========  ==========  ======================
SS       412.1 ps mean    101.9 ps  107.2 ps    58.5 ps
TT       306.3 ps mean    76.0 ps   78.3 ps     45.7 ps (limit 60 ps)
FF       245.8 ps mean    62.0 ps   61.0 ps     40.7 ps
=======  ===============  ========  ==========  ======================

The skew at SS is set by 131 registers that arrive 28 to 77 ps after the
mean, later than the 15 ps tolerance of the tree balancing. 98% of the
registers lie within 388 to 442 ps, and the first routed block had 59.5 ps of
skew at SS. Sign-off times every path with these arrivals, and the port
registers stay within 30.2 ps of their mean. The branches of the late
registers were traced with scripts/clock_branches.tcl on the release 1.0
database (commit ef1618e) and its SPEF at SS, and are listed below by the
clock gate above them. Levels count the buffers and clock gates from the clock
port, and the insertion delay is split into cell delay and wire delay.

============================================  =====  =================  ======  ==========  ==========
registers                                     count  arrival            levels  cell delay  wire delay
============================================  =====  =================  ======  ==========  ==========
F1 of ``u_rgb_delay`` (``u_f1_gate``)         47     484.2 to 488.6 ps  17      448.7 ps    37.7 ps
``beat_last`` (``u_ingress.u_beat_gate``)     1      466.5 ps           17      437.8 ps    28.7 ps
``slot_rgb`` (``u_ingress.u_slot_gate``)      6      441.8 to 441.9 ps  16      410.0 ps    31.9 ps
inputs of ``u_ingress`` (free tree)           41     441.1 to 442.4 ps  16      416.1 ps    25.5 ps
F2 of ``u_rgb_delay`` (``u_f2_even_gate``)    36     440.4 to 441.4 ps  15      406.5 ps    34.2 ps
every other register                          4,796  386.7 to 427.0 ps  14      383.5 ps    27.3 ps
============================================  =====  =================  ======  ==========  ==========

All the late registers lie at the RGB line memories, and their branches run
around or over the north macro row. Each passes three to six of the repeaters
that the 40 um rule added after the tree builder had balanced the tree,
against two for 3,953 of the other registers, and so sits one to three levels
deeper than the typical register. The excess is cell delay. Only 10.4 ps of
the 75.6 ps by which F1 trails the typical register is wire, so the clock wire
layers do not set the skew. The leaves are BUFx12 with 5 to 18 registers as
elsewhere (8.9 on average), except the slot and beat leaves, which are
repeaters. ``u_f1_gate`` stands among its registers in the channel between
``u_rgb_even`` and ``u_rgb_odd``, at (41.3, 109.1) um, but hangs on
``clkbuf_leaf_3_clk`` in the next channel east, at (97.2, 90.2) um. Its clock
turns north into that channel and comes back west over ``u_vhist_even`` and
``u_rgb_odd`` on a 63 um net (52 um on M6), 134 um between cell locations from
``clkbuf_2_1__f_clk`` against 83 um straight, and reaches the gate at 399.8
ps. The F3, F4 and entry gates of ``u_rgb_delay``, 12 to 15 um away, hang on
the repeater ``max_length2209`` at 325.3 ps, and their registers arrive at 411
to 412 ps on average. ``u_f2_even_gate`` hangs one buffer lower, on a BUFx12
that gets 57.7 ps of slew from that BUFx4f repeater. The free inputs of
``u_ingress`` (x 3 to 40 um, along the south edge of ``u_rgb_even``) and the
``slot_rgb`` registers at the mouth of the channel are reached through two
repeaters from buffers at x 60 and 92 um.

The corrections of flow/cts.tcl left these branches as built. ``u_f1_gate``
stands 74 um from the buffer above its driver, beyond the 40 um limit for
moving a gate up. The tree builder's delay buffer ``delaybuf_25_clk`` (28.5
ps) above the four late gates was never a candidate for removal, because a
dummy inverter of the tree builder (``clkload0``) that drives no net hangs
below it and is taken for an ungated register. The free tree is corrected as a
whole, and its mean of 410.1 ps is on the mean. The clock tree database of the
same build, read with the flow's estimated parasitics, already has all 131
registers more than 15 ps late (F1 by 66.5 ps against 74.4 ps as routed). A
later layout would place ``u_f1_gate`` beside the F3, F4 and entry gates and
clock it and ``u_f2_even_gate`` from ``max_length2209``. By the arrivals at
those gates this takes 74.5 ps off F1 and 38.0 ps off F2, an estimate that
leaves out the added load on the repeater. The removal of delay buffers would
skip the tree builder's dummy loads, and the west end of the free tree and the
``slot_rgb`` registers would get a branch buffer near them.

9 RTL freeze
============

The RTL is frozen at commit 90f27fc, with ``HTAPS`` = 21. From then on an RTL
change needs a reason from a report, a review or a failing test, and is
recorded in runs/. The synthesized figures of the frozen RTL and the outline
that they give are listed below.

==============================  ==================================================
item                            value
==============================  ==================================================
cells                           28,772 (27,310 logic cells, 1,451 buffers, 1 tie)
flops, clock gates              4,927, 141
standard cell area              4,079.3 um2 synthesized, 4,438.5 um2 with scan flops
macro area                      8,921.6 um2 (ten macros)
core                            178.42 x 142.56 um (25,435.0 um2), 52.5 % utilized
die                             183.82 x 146.88 um (1.2515 : 1)
==============================  ==================================================

The core follows from (4,438.5 + 8,921.6) / 0.53 = 25,208 um2 at 1.25 : 1,
rounded to whole steps of 2.16 um in height and 0.432 um in width.

The planned size of the block is 28,772 cells, the synthesized count of the
frozen RTL at ``HTAPS`` = 21 (runs/2026-12-25_sizing.rst). It replaces the
first estimate of about 50,000 cells, which counted about 5,800 scan flops and
44,000 other cells where the RTL needs 4,927 flops and about 23,800 other
cells. ``HTAPS`` = 21 is the largest accepted value, so no setting of the RTL
reaches the first estimate.

10 Release 1.1
==============

Release 1.1 changes one register. The command word (target 0, address 2)
clears ``status_error`` bit by bit as well as all at once (doc/interface.rst,
section 4). In ``ltm_config`` the clear term of the flags becomes a 4-bit
mask, with no new register, port or memory. Release 1.0 is routed and handed
off, so 1.1 is built as a functional ECO of the routed 1.0 database and not
as a new layout. 1.0 has no spare cells, so the change cannot be made in metal
alone, and it changes the base layers at the new cells only.

10.1 Base
---------

The base is the frozen 1.0 design (RTL of commit 90f27fc) as it stands in
rtl/, with its model, cases and benches, and ``make`` builds it in build/flow.
The 1.1 change is the forward patch eco/1.1/change.patch of the RTL, model,
cases and benches. Make applies it to a copy of the project in
build/eco/1.1/src, where the 1.1 RTL is synthesized and its benches run. The
ECO starts from the base's final database once its DEF matches the committed
fingerprint eco/base.sha256, and a mismatch stops it. Every folder of the ECO
lies under build/eco/1.1, so nothing writes into the base.

The layout handed off as release 1.1 was patched on the released 1.0 database
(runs/eco_1.1.rst), since no rebuild then repeated it. Since release 1.2 the
flow is repeatable (section 11.1), and the base and 1.1 are a new layout of
the same design.

10.2 Patch
----------

The steps of the ECO stage (``make eco-1.1``, folder build/eco/1.1) are listed
below.

=======================  ===================================================================
step                     action
=======================  ===================================================================
compare                  both synthesized netlists are cut at registers, clock gates, macros
                         and ports into one miter with an output for each register input;
                         ABC sweeps it and a SAT run confirms each output left, which gives
                         the changed registers
patch                    the fan-in cones of the changed registers are copied from the 1.1
                         netlist into the routed base, reusing every base net that the sweep
                         proves equal, and the gates that then drive nothing are removed
place                    new cells start between their drivers and loads and are legalized
                         with every base cell locked, fill taken out
verify                   the patched netlist is compared with the 1.1 netlist by the same
                         miter, and every register and port must match
route                    the changed nets are routed with every other wire held as a special
                         wire, M2 and M3 nearby also as obstructions, and the nets of any
                         marker that the router's checker finds and the base lacks are
                         routed again, for ten rounds at most
finish                   fill, final views and an extraction of the patched block
=======================  ===================================================================

Held wires include the clock nets, so the clock tree, the pins, the outline
and the grid are those of 1.0. The router does not apply the 20 nm
corner-to-corner rule of M2 and M3 between its wires and special wires, but it
does to obstructions, so the held shapes on M2 and M3 near the changed nets
are copied as obstructions too. The route is then checked by the router's own
checker with every net regular, in the box of the routed nets against the same
box of the base, and the nets of any new marker are routed again in a further
round. On the release 1.1 run one round was clean (runs/eco_1.1.rst).

Repair, if any were needed, is limited to swaps of like cells with the base
cells locked. The final stage of the flow is never run on the patched
database. The sign-off configuration of the ECO (eco/1.1/prase_ltm.toml, run
from the copy) names the 1.1 netlist and the ECO database, with a ``frozen``
table whose start is the base and which lists the gates that the patch
removes, and its own goals of no cell moved or resized. The figures of the
handed-off run are in runs/eco_1.1.rst, and those of the rebuilt 1.1 in
runs/release_1.2.rst.

11 Release 1.2
==============

Release 1.2 changes no function. It makes the base repeatable, lays out the
ECOs as patches on the frozen design (section 10.1) and adds spare cells to
the routed 1.1 database, so that a later change can be made in metal alone.

11.1 Repeatable flow
--------------------

Every OpenROAD run of the flow and of the ECO stages runs with address
randomisation off (``setarch -R``) at the Makefile's thread count (10), and
the flow has no mirroring pass (``optimize_mirroring``). With randomisation
on, two runs of the clock tree stage from one placed database mirrored 10,275
and 10,276 cells and wrote different databases. With it off, two complete
builds under load still differed at that step alone (10,276 and 10,275 cells
mirrored, logs the same up to it), so the step was taken out after placement,
the clock tree and routing, at the cost of its small wire gain
(runs/release_1.2.rst). The final stage first swaps data cells of a hold
path to RVT, whose layout differs only in its implant. A miss that swaps leave
is repaired with buffers, and the changed nets go to the held-wire route of
the ECO stages (section 10.2) with every other wire held. A detailed route of
the die from the routed database had reworked clean wires (875 markers after
its first pass for one buffer) and then stopped on a pin without an access
point (DRT-1231). The base's final DEF is recorded in eco/base.sha256,
and that of 1.1 in eco/1.1/database.sha256. Each ECO checks the fingerprint
of the database that it starts from and stops on a mismatch.

The rebuilt base is a new layout of the frozen design. The GDS of releases
1.0 and 1.1 as handed off came from runs with randomisation on and the
mirroring pass, so it cannot be rebuilt, and runs/release_1.0.rst and
runs/eco_1.1.rst keep its figures.

11.2 Spare cells
----------------

Each spare group holds the cells listed below. The gates are the x1 LVT
cells, the smallest sizes that the flow allows, and the flip-flop is the scan
stage's type, so that a spare register can join a scan chain in metal.

=========  ========================  =====  ===============================================
member     master                    count  use
=========  ========================  =====  ===============================================
nand2      NAND2x1_ASAP7_75t_L       2      gates
nor2       NOR2x1_ASAP7_75t_L        2      gates
inv        INVx1_ASAP7_75t_L         2      gates, the select of a 2:1 multiplexer
aoi22      AOI22x1_ASAP7_75t_L       1      gates
oai22      OAI22x1_ASAP7_75t_L       1      gates
ao22       AO22x1_ASAP7_75t_L        1      2:1 multiplexer with one inverter
xor2       XOR2x1_ASAP7_75t_L        1      compare
flop       SDFHx1_ASAP7_75t_L        1      register, with D, SI, SE and CLK tied low
tielo      TIELOx1_ASAP7_75t_L       1      ties every input of the group
=========  ========================  =====  ===============================================

One group is enough for a register with its synchronous reset and clear, or
a 2:1 select, and two groups for an 8-bit compare. The instances are named
``spare_gNN_MEMBER`` and the tie net ``spare_gNN_tie``. Every spare is
``dont_touch``, and every output is left open.

The groups stand on a staggered grid over the free row area (the rows less
the macros and their keep-outs). Grid points are 34 um apart along a grid
row, grid rows are 17 um apart, and every other grid row is shifted by 17 um,
so each point covers a Manhattan radius of 17 um. The 3 um left to the 20 um
limit take in a cell's place within its group and the legalizer's move.
Points that miss the free row area move to the nearest free place, and are
kept only if they cover free row area that no other point covers. The grid
(flow/spares.tcl) gives 52 groups and 624 cells, 75.1 um2 or 1.5% of the
standard-cell area. A group's cells stand in five short lines. The scan
flop's pins and obstructions fill every M2 track of its row over 1.2 um, and
XOR2 has M2 pins too, so a spare that takes the place of fill can lie under
held M1 and M2 wires. Each line therefore takes the free sites, within a
Manhattan shift of 2.5 um of every cell centre from the group's point, that
the fewest held nets cross (flow/spare_sites.py); a line that finds no free
site within that shift looks two, four and eight times as far, and the
distance check of the stage then judges the required types. Every 1.1 cell
stays locked while the groups are legalized. The nets whose wires still
cross a spare (flow/spare_nets.py) are routed again with the 52 tie nets by
the held-wire method of section 10.2, and every other net is held. Fill is
then placed again.

In release 1.2, 27 of the 52 groups stand on their grid point and 25 moved to
the nearest free row area, mostly along the die's edges and in the channels
between the macros; 218 of the 260 lines stand where no held wire crosses
them, and 60 held nets were routed again for the other 42. The spare report
(``make spare-report``) lists each group's place and cells, and
runs/release_1.2.rst, section 5, draws them over the die.

A later change uses a spare gate by rewiring its inputs from the tie net and
connecting its output, in metal only. A spare flip-flop is clocked only from
a leaf net of the clock tree that no clock gate controls, because a gated
leaf clocks only while an unrelated stage is valid, and the spare report
(``make spare-report``) names the nearest such leaf of each group with its
arrival at FF. Hold at FF is read before the change is taken. The flop then
joins a scan chain in metal. The clock report, the scan checks and the cell
mix leave a spare out of their counts only while its output is open.
