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
must deliver ``clk`` to the block with the insertion delay of section 1.3.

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
scan shift, and each mode is signed off with it constant at the scan flops
(doc/plan.rst, section 8.3). Its changes are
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

1.2 Pins
--------

Signal pins are listed below by edge, from the die's lower left corner.
Neighbouring pins of one bus on one edge share a row, and the centres are
those of the first and last pin of the row.

.. include:: integration_tables.rst
   :start-after: .. begin pins
   :end-before: .. end pins

1.3 Clock
---------

``clk`` is a rising-edge clock. The insertion delay from the pin to the
block's clock pins at each corner is listed below. The paths are the rise
values of the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the
timing models, and the latency to balance is the mean arrival at the block's
registers, which is the reference of every port budget. The SoC clock tree
must deliver ``clk`` to the pin that much ahead of its own registers. All
three count from the pin with an ideal edge, without the driving cell that the
block's SDC puts on ``clk``.

.. include:: integration_tables.rst
   :start-after: .. begin clock
   :end-before: .. end clock

1.4 Scan chains
---------------

Each chain runs from ``scan_in[i]`` to ``scan_out[i]`` as listed below. The
first flop takes ``scan_in[i]``, and the last drives ``scan_out[i]``. Every
scan flop (SDFHx1) has only an inverting output, so a chain inverts the shifted
data once per flop. The chains are traced on the final database through the
buffers and inverters that the flow added.

.. include:: integration_tables.rst
   :start-after: .. begin scan
   :end-before: .. end scan

2 Start-up
==========

After power-up the SoC must hold ``rst_n`` low for at least two cycles
(section 2.1), then load the six tables and the registers with configuration
packets before the first start of frame. The tables keep their contents
through later resets, so a reset needs only the registers to be written
again. The standard table contents are given in section 2.7 of doc/plan.rst.
A typical start-up packet sequence is:

1. Target 7, start address 0, 64 words: the log2 table of every channel.
2. Target 8, start address 0, 64 words: the exp2 table of every channel.
3. Target 0, start address 0: width, height and a clear command.
4. Target 0, start address 8: the seven vertical coefficients.
5. Target 0, start address 16: the horizontal coefficients.
6. Target 0, start address 32: the sixteen curve segments.

The block takes a packet only while it is drained, so packets sent between
frames wait for the previous frame's flush and for the sink to take its last
pixel. ``status_idle`` shows when that has happened.

2.1 Reset
---------

``rst_n`` is synchronous and active low. It is registered once at the top of
the block (rtl/prase_ltm.sv) and once more in every unit, and the unit stage
clears the control registers. The figures below are read from the RTL. Edge
``a`` is the first rising edge of ``clk`` that samples ``rst_n`` low, and edge
``b`` the first that samples it high again.

=======================================  =========================================
item                                     value
=======================================  =========================================
minimum assertion                        two cycles (sampled low at two
                                         consecutive rising edges)
``s_axis_tready``, ``m_axis_tvalid``     low from edge ``a + 1``
control registers                        cleared at edge ``a + 2``
first beat accepted                      in cycle ``b + 2`` or later
tables                                   kept
=======================================  =========================================

``m_axis_tvalid`` clears from the first stage but reloads from the output FIFO,
which the unit stage clears one edge later. A reset sampled low at one edge
alone lets ``m_axis_tvalid`` reload at edge ``a + 2`` from the FIFO state
before the reset, so a stale beat may be offered. Two cycles clear the FIFO
before the reload. A one-cycle reset has not been simulated.

3 Throughput
============

Within a frame the output runs at one pixel per cycle while the source and sink
keep up. Between frames the block needs six rows of vertical blanking for the
flush, and a configuration packet also waits for the pipeline to drain. The
output FIFO holds ``C = h + 24`` pixels (34 at ``HTAPS`` = 21). At full rate
``R = h + 22`` credits are already out, so a sink stall stops the input within a
few beats.

4 Hand-off views
================

The views that the SoC needs are written by ``make views`` from the database
and extraction of the final stage into ``$(FLOW_DIR)/views/``. The target runs
OpenROAD once for the abstract and both constraint sets and once per corner
for the timing models, copies the final netlist, SPEF and GDS, and fails if
any file is missing or empty. ``make signoff`` runs it after the sign-off run.

The files are listed below with the step that makes each of them.

========================  ==============================================  ==========================================  ======
file                      contents                                        made by                                     corner
========================  ==============================================  ==========================================  ======
``prase_ltm.lef``         abstract with size, pins and obstructions       ``write_abstract_lef``, M7 opened at the    all
                                                                          reserved tracks (flow/views.tcl)
``prase_ltm_func.sdc``    functional constraints, 1.0 GHz                 ``write_sdc`` (flow/views.tcl)              all
``prase_ltm_shift.sdc``   scan shift constraints, 100 MHz, ``scan_en``    ``write_sdc`` (flow/views.tcl)              all
                          held at 1 on the scan flops' SE pins
``prase_ltm_ss.lib``      timing model                                    ``write_timing_model`` (flow/views.tcl)     SS
``prase_ltm_tt.lib``      timing model                                    ``write_timing_model`` (flow/views.tcl)     TT
``prase_ltm_ff.lib``      timing model                                    ``write_timing_model`` (flow/views.tcl)     FF
``prase_ltm.v``           final netlist without taps and fill             ``write_verilog`` (flow/eco.tcl)            all
``prase_ltm.spef``        parasitics of one extraction, which serves      ``extract_parasitics`` (flow/eco.tcl)       all
                          every corner (the kit's rules have one process
                          corner)
``prase_ltm.gds``         layout                                          KLayout from the final DEF (flow/gds.py)    all
========================  ==============================================  ==========================================  ======

The kit's extraction rules (rcx_patterns.rules) hold one process corner. On
the routed block of runs/signoff.rst the sign-off run's parasitics/SS.spef,
TT.spef and FF.spef were byte-identical (``cmp``), and they differed from the
final stage's SPEF in the header date alone.

The tables of sections 1.2 to 1.4, 4.2 and 4.5 are written into
doc/integration_tables.rst by ``make integration-tables``, which runs
``make views`` first. Its script (scripts/integration_tables.tcl) times each
corner in a run of its own and then reads the final database, the abstract,
the timing models and the sign-off run in ``build/signoff/full``
(``SIGNOFF_DIR``). It fails if the sign-off run read another database, if a
chain does not reach its ``scan_in`` pin or if the abstract leaves anything
but evenly spaced single tracks open on M7. The file names the database,
the sign-off run and the commit that it was made from.

4.1 Abstract
------------

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``,
which makes every occupied layer from M1 to M9 one obstruction over the whole
block. The run then replaces the M7 obstruction by strips between the reserved
tracks (section 4.2). Each strip ends one M7 minimum spacing plus half a track
width (0.048 um) from the centre of a reserved track, so that a minimum-width
SoC wire on the track keeps its spacing to the strips. The block's own M7
wires, via landings and supply pads lie on the other tracks, inside the
strips.

The supplies ``VDD`` and ``VSS`` are pins on the M9 straps alone, since the M8
straps are internal to the grid. Signal pins are on M4 at the west and east
edges and on M5 at the south edge. The ``clk`` and scan pins reach 0.1 um
below the south edge, while the obstructions are cut back to the die.

The run checks the size against the die and the pins against the ports of the
database. It fails if an M7 obstruction of the abstract covers a reserved
track or its spacing on either side, or if an M7 shape of the block's own
routing (signal wires, the M7 parts of vias and the supply pads) lies outside
the M7 obstructions. The check was seen to fail on both, with the whole-block
obstruction kept and with none (runs/own_checks.rst).

4.2 Routing over the block
--------------------------

Every third M7 track is reserved for the SoC's buses over the block, as listed
below. The figures are read back from the gaps between the abstract's M7
strips and held against the track grid of the database.

.. include:: integration_tables.rst
   :start-after: .. begin reserved_tracks
   :end-before: .. end reserved_tracks

The SoC may route over the block on those tracks alone. The layers and the
block's own routing on them are listed below.

.. include:: integration_tables.rst
   :start-after: .. begin crossing
   :end-before: .. end crossing

4.3 Constraints
---------------

Each mode's SDC is read against the final database and written back by
``write_sdc``. Every port budget then names, as its reference pin, the
register nearest the mean clock arrival, and the clock is propagated.

4.4 Timing models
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
  the SoC clock tree must balance (section 1.3),
- ``VDD`` and ``VSS`` as supply pins at the corner's voltage.

Note that a model carries no on-chip variation derate, and that its
clock-to-output delay is the late arrival, which also serves the SoC's hold
check. ``m_axis_tuser[1]`` is a constant and has no arc. The run checks that
the pins match the ports of the database, that every kind of arc is present
and that the file reads back.

4.5 Estimates
-------------

The macros have a typical view only, which serves every corner with a 10%
derate. The figures that rest on it are listed below and are estimates. The
macro paths are timed on the final database as signed off, and the power and
drop are those of the sign-off run.

.. include:: integration_tables.rst
   :start-after: .. begin estimates
   :end-before: .. end estimates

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

6 Spare cells and later changes
===============================

From release 1.2 the block holds 52 groups of spare cells, on a staggered
grid over the standard-cell area, so that every logic cell is within 20 um
(Manhattan) of a group. Each group holds two NAND2, two NOR2 and two
inverters, one each of AOI22, OAI22, AO22 and XOR2, one scan flip-flop of the
chains' type and a TIELO cell that ties every spare input. The contents and
the grid are given in doc/plan.rst, section 11.2. ``make spare-report``
writes the place and cells of each group to build/eco/1.2/reports/spares.txt,
and runs/release_1.2.rst, section 5, shows the grid over the die. In release
1.2 the farthest logic cell is 17.7 um from a NAND2, NOR2 or inverter and
19.2 um from a spare flip-flop (runs/release_1.2.rst, section 4.1).

A change after release 1.2 is made in metal alone. It rewires spare inputs
from the group's tie net (``spare_gNN_tie``, driven by ``spare_gNN_tielo``)
to the logic and connects spare outputs, and it leaves the base layers of
1.2 unchanged. It starts from the 1.2 database once that matches a committed
fingerprint, routes the changed nets by the held-wire method with every
other net held. Its own ``[frozen]`` table lists under ``except`` a spare
flip-flop that it hangs on the clock tree, and the clock report, the scan
checks and the cell mix count every spare whose output it uses. A spare flip-flop is clocked from a
leaf net of the tree that no clock gate controls, and its hold is read at FF
before the change is taken. The pins, the pin order and the outline of such
a release stay those of 1.2.
