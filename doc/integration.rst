==============================
Prase-LTM integration notes
==============================

1 Connection
============

Prase-LTM sits between the front-end stage, which abuts its west edge, and the
color stage east of it. Both streams are AXI4-Stream with the beat codes of the
interface specification (doc/interface.rst). The block has one clock and one
synchronous reset, both taken on the south edge with the scan and status
ports.

The budgets that the block was closed against are listed below. They count
from the mean clock arrival at the block's registers, so the SoC clock tree
must deliver ``clk`` to the block with the insertion delay that its timing
views state.

==================  ============  ==============================================
port group          budget        note
==================  ============  ==============================================
``s_axis_*``        400 ps        outside the block, input and output
``m_axis_*``        450 ps        outside the block, input and output
``m_axis_tready``   450 ps        reaches the output registers' load enable
``rst_n``, status   500 ps        south edge
``scan_*``          4 ns          scan shift at 100 MHz
==================  ============  ==============================================

1.1 Scan enable
---------------

``scan_en`` is held at 0 in functional operation and at 1 for the whole of a
scan shift, and each mode is signed off with it constant. Its changes are
timed by the flow alone, which gives paths from ``scan_en`` ten cycles of the
1.0 GHz clock for setup and keeps their hold check at the launching edge. The
limits on a change are listed below. They count from the rising edge of
``clk`` that launches the change, with times from the mean clock arrival as
above.

======================================  ====================================
limit                                   value
======================================  ====================================
change at the pin                       0 to 500 ps after the launching edge
next rising edge of ``clk``             10 ns (ten cycles) or more after it
``scan_en`` settled before that edge    9.5 ns or more
next change                             launched by that edge or a later one
======================================  ====================================

The first edge that takes the new value is thus ten cycles or more after the
launching edge, and a change may follow the last edge that takes the old value
at once. Note that a change has the 500 ps budget of the other south edge
inputs, not the 4 ns of ``scan_in``. The 100 MHz shift clock meets the limits
when ``scan_en`` changes within 500 ps after a rising edge. At 1.0 GHz the
nine edges after a change are not timed, so ``clk`` must be slowed to the
shift rate or stopped around every change. The scan flush
(``make scan-flush``) fails when a rising edge of ``clk`` comes less than
9.5 ns after a change of ``scan_en``.

2 Start-up
==========

After power-up the SoC must hold ``rst_n`` low for at least two cycles, then
load the six tables and the registers with configuration packets before the
first start of frame. The tables keep their contents through later resets,
so a reset needs only the registers to be written again. The standard table
contents are given in section 2.7 of doc/plan.rst. A typical start-up packet
sequence is:

1. Target 7, start address 0, 64 words: the log2 table of every channel.
2. Target 8, start address 0, 64 words: the exp2 table of every channel.
3. Target 0, start address 0: width, height and a clear command.
4. Target 0, start address 8: the seven vertical coefficients.
5. Target 0, start address 16: the horizontal coefficients.
6. Target 0, start address 32: the sixteen curve segments.

The block takes a packet only while it is drained, so packets sent between
frames wait for the previous frame's flush and for the sink to take its last
pixel. ``status_idle`` shows when that has happened.

3 Throughput
============

Within a frame the output runs at one pixel per cycle while the source and sink
keep up. Between frames the block needs six rows of vertical blanking for the
flush, and a configuration packet also waits for the pipeline to drain. The
output FIFO holds ``C = h + 24`` pixels (45 at ``HTAPS`` = 21), so a sink stall
stops the input after about that many pixels.

4 Hand-off views
================

The views that the SoC needs are written by ``make views`` from the database
and extraction of the final stage into ``$(FLOW_DIR)/views/``. The target runs
OpenROAD once for the abstract and both constraint sets and once per corner
for the timing models, copies the final netlist, SPEF and GDS, and fails if
any file is missing or empty. ``make signoff`` runs it after the sign-off run.

The files are listed below.

========================  =================================================  ======
file                      contents                                           corner
========================  =================================================  ======
``prase_ltm.lef``         abstract with size, pins and obstructions          all
``prase_ltm_func.sdc``    functional constraints, 1.0 GHz                    all
``prase_ltm_shift.sdc``   scan shift constraints, 100 MHz                    all
``prase_ltm_ss.lib``      timing model                                       SS
``prase_ltm_tt.lib``      timing model                                       TT
``prase_ltm_ff.lib``      timing model                                       FF
``prase_ltm.v``           final netlist without taps and fill                all
``prase_ltm.spef``        extracted parasitics, one rule set                 all
``prase_ltm.gds``         layout                                             all
========================  =================================================  ======

4.1 Abstract
------------

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``.
Every occupied layer from M1 to M9 is one obstruction over the whole block, so
the SoC routes nothing across it. The supplies ``VDD`` and ``VSS`` are pins on
the M9 straps alone, since the M8 straps are internal to the grid. Signal pins
are on M4 at the west and east edges and on M5 at the south edge. The ``clk``
and scan pins reach 0.1 um below the south edge, while the obstructions are
cut back to the die. The run checks the size against the die and the pins
against the ports of the database.

4.2 Constraints
---------------

Each mode's SDC is read against the final database and written back by
``write_sdc``. Every port budget then names, as its reference pin, the
register nearest the mean clock arrival, and the clock is propagated.

4.3 Timing models
-----------------

Each Liberty file is written by ``write_timing_model`` in its own OpenROAD run,
which holds only that corner's libraries. The model is taken from the
functional SDC with two changes. ``scan_en`` is timed as a port, as in the
flow, so that ``scan_en`` and ``scan_in`` keep their arcs. The driving cell on
``clk`` is left out, because the model would count it into every arc. A model
holds:

- clock-to-output arcs from ``clk``, as tables over the output load,
- setup and hold of every input to ``clk``, as single values,
- minimum and maximum clock tree path arcs, which give the insertion delay that
  the SoC clock tree must balance,
- ``VDD`` and ``VSS`` as supply pins at the corner's voltage.

Note that a model carries no on-chip variation derate, and that its
clock-to-output delay is the late arrival, which also serves the SoC's hold
check. The macros have a typical view only, which serves every corner.
``m_axis_tuser[1]`` is a constant and has no arc. The run checks that the
pins match the ports of the database, that every kind of arc is present and
that the file reads back.

5 Supplies
==========

The block has one supply pair, ``VDD`` at 0.7 V nominal and ``VSS``. Its pins
are the M9 straps, which run north to south over the whole block, 1.6 um wide
at a pitch of 5.4 um per net (doc/plan.rst, section 7.6). M8 and M9 carry
nothing else, so the SoC may route no signal on them across the block.

The block's budget of 3% static drop per rail assumes that the SoC feeds the
straps from a regular bump array, with the requirements listed below. The
sign-off configuration takes its sources from the same array
(scripts/bump_sources.py), and the measured drop is given in the README.

=====================================  ================================================
requirement                            value
=====================================  ================================================
bump array                             checkerboard, rails alternating along every row
                                       and column
bump pitch                             30.55 um between neighbours (43.2 um between
                                       bumps of one rail along a diagonal)
bumps over the block                   12 of each rail, centred on the die as below
bump pad                               15 um square or larger, joined to every M9
                                       strap of its own rail that lies wholly under it
=====================================  ================================================

The array centred on the die places the bumps at the points listed below. A
bump whose row and column numbers add up to an even number is ``VDD``, and any
other is ``VSS``. The M9 straps of one rail are 5.4 um apart, so a 15 um pad
covers two or three of them. Each covered strap is fed along the pad at five
points 3 um apart.

=======  ================================================
axis     bump centres (um)
=======  ================================================
x        15.54, 46.09, 76.63, 107.18, 137.73, 168.28
y        27.62, 58.17, 88.71, 119.26
=======  ================================================

An array of the same pitch at another offset gives each rail 12 or 13 bumps
over the block, and a point feed on one strap a bump raises the drop. Both
were analysed and are recorded in runs/ir_grid.rst.

Coordinates are from the lower left corner of the die. The drop across the
SoC's own grid and bumps comes on top of the block's and is not part of its
budget.
