=====================================
Run: own reports on a final database
=====================================

The clock, stage slack, cell mix and scan flush reports first ran on the final
database of the second routing run (flow at commit b0da000, old grid). Each
was then run on a database made bad on purpose, by an OpenROAD run that
swapped cell masters in a copy, and seen to fail. None of the bad databases is
kept.

Results
=======

The figures of the final database are listed below.

=================  ==========================================  ========
report             figure                                      verdict
=================  ==========================================  ========
clock, func, SS    skew 96.6 ps, insertion 377.9 to 474.5 ps   pass
clock, func, TT    skew 70.8 ps, worst slew 52.6 ps            pass
clock, shift, TT   340 of 4,927 registers clocked              pass (wrong)
stage slack, SS    worst +114.0 ps (E11, ``m_axis_tready``)    pass
cell mix, final    SLVT 19.5%, utilization 54.9%               pass
scan flush         8 chains, 0 of 64 bits wrong                pass
=================  ==========================================  ========

The shift-mode clock report counted only 340 registers, because OpenSTA
passes no rising edge through an ICG whose SE input is held at 1 by the case
analysis on ``scan_en``. The report passed all the same, which it must not.
It now takes the case off ``scan_en`` in shift mode, since the gates pass the
clock in both states, and fails on any register without a propagated clock.
On the same database it then clocked all 4,927 registers, with the same skew
as in functional mode. That work-round hid the same fault in the constraints
that sign-off read, and it was taken out again once the shift constraints held
the value on the scan flops' SE pins instead of the port (runs/shift_mode.rst).

Bad inputs
==========

Each report failed on its bad input, as listed below.

=====================================  ============  ==============================================
bad input                              report        first failure
=====================================  ============  ==============================================
every L and R logic cell made SLVT     cell mix      ``SLVT share 100.0 % is over 35 %``
every combinational L and SL cell      stage slack   ``negative setup slack at E0, E1, E2, E3,``
made RVT                                             ``E5, E7, E8, E9`` (E2 at -233.6 ps)
124 leaf clock buffers made BUFx2,     clock, TT     ``5 clock tree pins over 60.0 ps``
on the clock tree database                           (63.9 ps at ``u_config.u_width_gate``)
missing database                       clock         ``cannot read .../missing.odb``
``scan_en`` 2 ns ahead of an edge      scan flush    ``scan_en changed 2.0 ns ahead of the rising``
                                                     ``clk edge at 30.0 ns, under 9.5 ns``
final DEF without ``USE CLOCK``        clock layers  ``no routed net marked USE CLOCK``
final DEF cut at 2 MB                  clock layers  ``no UNITS or NETS section``
sign-off folder without window clips   DRC windows   ``no window clips in /tmp/emptyrun/drc``
``VIEWS_M7_OBS=block``, one M7         views         ``.../prase_ltm.lef covers 957 reserved M7``
obstruction over the block                           ``tracks or their spacing, first at x = 0.144 um``
``VIEWS_M7_OBS=none``, no M7           views         ``4223 block shapes on M7 lie outside the``
obstruction                                          ``obstructions of .../prase_ltm.lef, first at``
                                                     ``(100.032, 104.128) um``
sign-off run of another database       tables        ``.../signoff/pre/report.json is not of``
                                                     ``build/flow/final/prase_ltm.odb (sha256``
                                                     ``2f74895cd10d)``
shift constraints with ``scan_en`` at  modes check   ``There are 7829 unconstrained endpoints.``
1 on the port (tests/cases/                          (``make modes-fault``, runs/shift_mode.rst)
shift_port_case.sdc)
the same, in a scratch copy            clock, TT     ``4587 of 4927 registers have no propagated``
                                                     ``clock in shift mode at tt``
=====================================  ============  ==============================================

The leaf buffers were swapped on the clock tree database because a swap of a
different footprint on a routed database leaves its wires off the new pins, and
the extraction then writes nets without connections. The clock report read
that database with estimated parasitics. Swapping every clock buffer and gate
to RVT on the routed database moved the worst slew at TT only from 52.6 to
51.5 ps, which passed, as it should.

The scan flush also checks the ``scan_en`` limits of doc/integration.rst,
section 1.1, at every rising edge of ``clk``. Its bad input is a testbench
switch, not a database. The run below raised ``scan_en`` 2 ns ahead of the
first shift edge and exited 1 with the line in the table::

    scripts/scan_flush.sh --scan-en-lead 2 build/pd/final/prase_ltm.odb

A lead of 9 ns failed as well (9.0 ns, under 9.5 ns), while the default lead
of 10 ns and a lead of 19 ns passed with 0 of 64 bits wrong on every chain.
These runs used the final database in build/pd and tb/scan_flush_tb.sv as
changed after commit d699cef.

The clock wire split by layer (scripts/clock_layers.py, run by ``make
clock-report``) read 17,971.9 um of clock wire on the final DEF in build/pd,
3,235.2 um of it on M5 and above, the figures of runs/signoff.rst. Its two bad
inputs were that DEF with every ``USE CLOCK`` line removed and its first 2 MB
alone, and both exited 1 with the lines in the table.

The abstract check of ``make views`` (doc/integration.rst, section 4.1) ran
on the final database and SPEF of build/pd, with flow/views.tcl as changed
after commit cd26f34. It passed with M7 open at 957 of 957 reserved tracks and
4,223 of 4,223 M7 shapes of the block inside the 958 strips of the abstract.
Its bad inputs are a switch of the run, which keeps the single M7 obstruction
(``block``) or drops it (``none``). Each run below exited 1 with the line in
the table, where ``DIR/final`` holds that database::

    VIEWS_M7_OBS=block FLOW_DIR=DIR openroad -exit flow/views.tcl
    VIEWS_M7_OBS=none FLOW_DIR=DIR openroad -exit flow/views.tcl

The table generator of ``make integration-tables`` exited 1 with the last line
in the table when it was given the sign-off run build/signoff/pre, which read
another database, in place of build/signoff/full.
