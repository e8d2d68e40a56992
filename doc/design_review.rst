=============================
Prase-LTM design review table
=============================

1 Findings
==========

The architecture was reviewed against the statement of work before design
work, by readings of ordinary operation, of limits, errors and mode changes,
and of the budgets. A second reading of the specification followed, and the
plan of release 1.1, a functional ECO of the routed 1.0 database, was read in
the same way (E1 to E5), as was the plan of release 1.2, which makes the base
repeatable, lays out the ECOs as patches on the frozen design and adds spare
cells (S1 to S5). Each finding below names the failing case, its
severity, the fix that was made and the testbench run or flow report that
covers it. Run names are those of tb/prase_ltm_tb.sv (``+test=NAME``).

.. list-table:: Findings and their coverage
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Every port, ``m_axis_tready`` included, went straight into a flop. The
       egress then learns TREADY one cycle late and must either repeat or lose
       a beat when the sink drops TREADY for one cycle, or send at half rate.
     - serious
     - ``m_axis_tready`` is the one port without a flop. It drives the load
       enable of the ``m_axis_`` registers and the FIFO read, with an enable
       multiplexer and no clock gate.
     - workload (``FIGURE pixels_per_kcycle``), backpressure runs with the
       protocol assertions, SS timing of the ``m_axis_tready`` paths
   * - R2
     - With HTAPS = 13 and W = 32, a three-cycle source gap after column 19
       either sums empty slots into the window or, if the window shifts on
       valid pixels alone, leaves the frame's last six pixels in it for good,
       so a following configuration packet is never taken.
     - serious
     - The window and a half-window RGB chain shift on vertical sums and on
       drain slots after a line's last column. The last line of a frame drains
       on the next frame's empty rows 0 to 5 or on idle cycles.
     - gaps, config (packet straight after a frame, ``status_idle``)
   * - R3
     - R = 4095 rounds to an intensity of 1024, which wraps to 0 in 10 bits,
       so a clipped sky is filtered as black. Filter sums wrap the same way
       when the coefficients sum to more than 256.
     - serious
     - Every rounding or sum that can carry out saturates, in the
       specification and in the model.
     - fullscale, and the typed-in figures of model/test_model.py
   * - R4
     - One credit per accepted pixel spends every credit in row 0, which
       writes nothing to the FIFO, so ``s_axis_tready`` stays low for good.
       Without credits on flush slots a sink stall during the flush overflows
       the FIFO.
     - serious
     - A credit is taken by every slot that will write the FIFO (rows 6 and
       later, fill copies in those rows, flush slots) and by no other. The
       sequencer issues such a slot only with a credit.
     - stalls (row 0, first flush slot, fill of a truncated frame)
   * - R5
     - A 100-cycle sink stall fills the FIFO, after which input and output
       both run at full rate and about 35 entries stay queued, so every later
       pixel of the frame sees about 46 cycles from E0 to the port.
     - serious
     - See S2. The credit count equals the round trip plus two, so a standing
       queue is at most two entries one round trip after a stall ends.
     - every run: the latency of each pixel is predicted and checked cycle
       for cycle, and held to 14 cycles outside a stall
   * - R6
     - ``rst_n`` reaches the ingress through two register stages, so
       ``s_axis_tready`` stays high for two cycles of reset and a start of
       frame accepted then is lost. An unreset FIFO leaves ``m_axis_tuser``
       and ``m_axis_tlast`` unknown after reset.
     - minor
     - ``s_axis_tready`` and ``m_axis_tvalid`` clear from the first reset
       register. ``m_axis_tuser`` and ``m_axis_tlast`` are reset. The cycle in
       which ready may rise after reset is specified.
     - reset, and the Icarus four-state check (scripts/xcheck.sh)
   * - R7
     - The flush takes six rows with no input, and rows 0 to 5 of the next
       frame give no output, so back-to-back frames reach 997 pixels per
       kcycle at 2160 rows and 727 at 16 rows.
     - minor
     - The figure is defined over one frame, from its first output beat to
       its last. The six rows of vertical blanking are specified.
     - workload
   * - R8
     - Configuration write data into a table macro at FF arrives about 27 ps
       after its clock, against 55 ps of hold, 8 ps of uncertainty and 5%
       derate on the unshared clock path, so a 50 ps macro clock lead leaves
       about -2 ps.
     - minor
     - The macro clock branch leads by about 60 ps at FF, set from the hold
       report of every macro input pin. The setup cost is checked on the exp2
       address path.
     - FF hold reports of every macro input pin after the clock tree, SS
       report of the exp2 address path
   * - S1
     - HTAPS = 13. The source sends column W - 1, then columns 0 and 1 of the
       next line, and stalls for a cycle. A window that drains on every empty
       slot while a line end is pending shifts a hole into the new line, so
       columns 0 to 3 of that line get wrong illumination.
     - serious
     - Empty slots shift the window only until the first column of the next
       line has entered. From then on only valid columns shift it. A frame
       still completes without input, because the next frame's rows 0 to 5
       bring no vertical sums.
     - gaps (gaps at every column, including the first columns of a line)
   * - S2
     - 64 credits on a loop of about 31 cycles leave about 33 pixels standing
       in the FIFO after a sink stall, so every later pixel sees about 44
       cycles from E0 to the port with the sink ready.
     - serious
     - The credit count is set from HTAPS as the round trip plus two
       (``C = h + 24`` against ``R = h + 22``), and the FIFO has ``C``
       entries.
     - backpressure and stalls: latency held to 14 cycles from one round
       trip after each stall
   * - S3
     - ``s_axis_tready`` is a flop and no logic may sit between the input
       ports and their flops. A start of frame or configuration beat that must
       wait is decoded a cycle after it transfers, so one or two more beats
       have transferred before ready can fall, and an input register alone
       loses them.
     - serious
     - A four-entry input queue follows the input register. Ready is a
       registered function of the queue's free entries that counts every beat
       that may still arrive, so no accepted beat is lost, and beats are
       handled strictly in order.
     - truncate, config, errors (the bench predicts ready in every cycle)
   * - E1
     - An ordinary incremental route of the changed nets does not stay local
       on this block, and moves nets that the change does not touch.
     - serious
     - The changed nets are routed with every other net held.
     - runs/eco_1.1.rst: one round routed the 54 changed nets with every
       other net held, and sign-off found 65 nets rerouted, +4.3 ps of FF hold
       and no routing or DRC marker. Since release 1.2 the base's final
       repair is routed the same way, after its route of the die stopped on
       DRT-1231 (runs/release_1.2.rst, sections 1.3 and 1.4)
   * - E2
     - Running the 1.0 final stage again on the patched database either loses
       the patch or writes over the base.
     - serious
     - The ECO is a stage of its own with its own folder. Repair is limited to
       swaps between like cells, with the base cells locked. The views and the
       project's own scripts read the ECO database.
     - runs/eco_1.1.rst: ``make signoff`` with frozen passing (0 cells moved
       or resized), and the views and own scripts reading the ECO database
   * - E3
     - A fault and a clear of one ``status_error`` bit in the same cycle cannot
       be driven from the ports, so the top testbench cannot show which wins.
     - serious
     - The specification states beat order (doc/interface.rst, sections 5 and
       6). The top testbench drives a fault beat directly before and directly
       after the command word, in its packet and across packets, and the
       same-cycle priority (set wins) is tested in the ``ltm_config`` unit
       testbench.
     - errors (segments 19 to 41 and the fault and clear order check) in the
       bench and function runs of the 1.1 copy, tb/unit/ltm_config_tb.sv
       (its ``make unit``, both through ``make eco-function-1.1``), and the
       mutants check of the function run on the 1.1 RTL, whose draw has no mutant in the flag
       logic, with the faults made by hand in doc/verification.rst, section 5.3
   * - E4
     - The base and the 1.1 build share one folder and one record.
     - serious
     - Corrected in release 1.2. rtl/, the model, the cases and the benches
       are those of the frozen design, which is built in build/flow. The 1.1
       change is the forward patch eco/1.1/change.patch, applied by make to a
       copy in build/eco/1.1/src, and 1.1 has its own sign-off configuration
       (eco/1.1/prase_ltm.toml) and output folder.
     - CI runs the bench of the frozen design and the benches, mutants and
       coverage of the 1.1 copy (``make eco-function-1.1``); in
       runs/release_1.2.rst ``make signoff`` in a clean clone built the base
       and applied 1.1 and 1.2, each in its own folder and signed off from
       it
   * - E5
     - Nothing checks that the rebuilt base is the released database.
     - serious
     - Before an ECO starts, the database before it is compared with a
       committed fingerprint of its final DEF (eco/base.sha256 and
       eco/1.1/database.sha256), and a mismatch stops the ECO. Since release
       1.2 the base fingerprint is that of the repeatable rebuild.
     - runs/release_1.2.rst: flow/check_fingerprint.sh seen to fail on a
       changed DEF; two clean builds matched the base fingerprint, and a
       second 1.1 run matched the 1.1 fingerprint
   * - S1
     - The spare flip-flops fail ``frozen`` clock_tree, which counts each
       added register, if ``except`` names only the fill that the spares
       replace.
     - serious
     - The 1.2 configuration lists the spare flip-flops under one pattern
       (``spare_*_flop``) with its reason, and no fill names.
     - runs/release_1.2.rst, sections 4.3 and 6: ``frozen`` passed in the
       1.2 sign-off, record and release runs, with the 52 spare flip-flops
       the only clock_tree changes that ``except`` allows
   * - S2
     - An archive of the released DEF and netlist lacks the synthesized
       netlist and the earlier stages that the ECO and the own checks read,
       and a database from another run would pass a DEF checksum.
     - serious
     - No archive is kept. The base is rebuilt by a repeatable flow, and the
       fingerprint is checked on the rebuilt database that the ECO reads.
     - runs/release_1.2.rst: the fingerprint check seen to fail on a changed
       DEF; two clean builds, one under the other's load, with every stage
       database and the final DEF the same (section 1.5)
   * - S3
     - Committed release databases are out of scope, so the base must be
       rebuilt, and no rebuild repeated release 1.0.
     - serious
     - Every OpenROAD run of the flow and of the ECO stages runs with address
       randomisation off (``setarch -R``) at the Makefile's thread count. The
       rebuilt base is signed off again, and its fingerprint replaces that of
       1.0. The GDS of 1.0 and 1.1 as handed off cannot be rebuilt.
     - runs/release_1.2.rst: the clock tree stage run four times from one
       placed database, two complete builds under load that still differed
       at the mirroring step, which was then taken out, and two clean builds
       without it that were the same at every stage (section 1.5)
   * - S4
     - Each DRC draw covers 57 of 285 windows and favours windows with many
       signal wires, so the windows of the change may never be drawn.
     - serious
     - A fixed seed list in the Makefile (``make drc-coverage``) is drawn
       until every window that holds a spare group or a tie net has been
       drawn once. A window never drawn is listed as open.
     - runs/drc_coverage.rst: every seed of the list drawn on the 1.2 GDS,
       66 of the 82 spare windows drawn and 16 listed as open
   * - S5
     - The nearest clock leaf of a spare group is often gated, and leaves near
       the macro branch run early at FF, so a spare flip-flop hung there can
       break ``equiv`` or hold.
     - serious
     - The spare flip-flop is the scan stage's type with D, SI, SE and its
       clock tied low. The spare report gives each group's nearest leaf that
       no clock gate controls, with its FF arrival, and the own checks leave
       a spare out only while its output is open.
     - the spare report (``make spare-report``) in runs/release_1.2.rst,
       section 5, and the sign-off of the first change that uses a spare
       (open)
