==============================
Prase-LTM verification summary
==============================

1 Testbench
===========

The block is verified at its ports by one self-checking testbench,
tb/prase_ltm_tb.sv, which is built with Verilator and run twelve times with the
plusargs listed in design.json. Each run reads one case from tests/cases. A case
holds the input beats, the expected output beats and the frame list, which are
written by model/gen_cases.py from the reference model. Inputs are driven and
outputs are sampled at the falling edge of ``clk``. A cycle model of the input
queue, sequencer, credits, front end, window and output FIFO predicts every
control output for every cycle and the pixel that each output beat must carry.

The frozen 1.0 design keeps its testbench, model and cases in tb/, model/
and tests/cases/. Release 1.1 changes them by the patch eco/1.1/change.patch,
and ``make eco-function-1.1`` applies it to a copy of the project in
build/eco/1.1/src and runs the model check, the unit testbenches and the
function checks there. This summary describes the 1.1 sources. The fault and
clear order check, the errors segments from 19 on and section 5 belong to 1.1
alone, and everything else holds for 1.0 too. CI runs the bench of the frozen
design (``make bench``) and the whole function run of the 1.1 copy.

1.1 Checks
----------

The checks below are made in every run. A run stops after ten failures.

=====================  ==========================================================
check                  rule
=====================  ==========================================================
output data            every ``m_axis_`` beat equals the expected file (TDATA,
                       TUSER, TLAST), in order, and every frame has ``W x H`` beats
output timing          ``m_axis_tvalid`` in every cycle, with each pixel loaded at
                       the first free edge at or after E0 + 11
input ready            ``s_axis_tready`` in every cycle, from ``Q + P + T + 1 <= 4``
                       and the reset stages
idle flag              ``status_idle`` in every cycle, from the drained condition of
                       the cycle before
error flags            ``status_error`` at the end of the run, and after each
                       segment of the errors case
fault and clear order  in the errors case, each fault beat of
                       tests/cases/errors.pairs.hex and its command word leave
                       the input queue one edge apart for each beat between them
output protocol        the ``m_axis_`` beat holds while TVALID is high and TREADY
                       is low
unknown values         control outputs from the fourth edge, and the beat while
                       ``m_axis_tvalid`` is high
latency                at most 14 cycles from E0 to the port for every pixel
                       written into the FIFO ``R`` or more edges after the last
                       stall cycle
reset                  no handshake from cycle ``a + 1`` to ``b + 1``, and
                       ``s_axis_tready`` first high in cycle ``b + 2``
watchdog               8 cycles for each input and output beat plus 20,000, 25
                       times that in the reset runs
=====================  ==========================================================

1.2 Runs
--------

The runs differ in their case and in the traffic that the testbench applies.
Gap and stall lengths are in cycles.

========================  ============  =========================================================
run                       case          traffic and purpose
========================  ============  =========================================================
``workload``              workload      two 512 x 16 frames, no gaps, sink always ready, gives
                                        ``FIGURE pixels_per_kcycle``
``backpressure``          backpressure  three 64 x 20 frames, gaps of 1 to 3 (30 %) and 10 to 60
(seeds 1, 2)                            (1 %), sink ready 30 to 100 % in phases of 100 to 1500,
                                        stalls of 20 to 200
``gaps``                  gaps          three 32 x 16 frames, gaps of 1 to 3 (70 %), scripted last
                                        frame (section 4)
``stalls``                stalls        frames of 32 and 512 columns with one truncated, no gaps,
                                        stalls of 100 to 200 at row 0, at the first flush slot and
                                        at a fill, and one stall of exactly 100 (section 4)
``config``                config        six frames of 32 x 16 to 48 x 18 with packets between them,
                                        idle awaited after each packet that follows a frame
``fullscale``             fullscale     twelve frames with full-scale pixels, filter stress and
                                        saturating curves and tables (section 3)
``errors``                errors        46 segments of faults and clears (section 5),
                                        ``status_error`` checked after each, then a reset that
                                        clears it
``reset`` (seeds 8, 9)    reset         24 resets in eight phases (packet, rows 0 to 5, later rows,
                                        flush, drain, idle, sink stalled, random)
``truncate``              truncate      seven frames, five of them ended early, gaps of 1 to 3
                                        (20 %) except near the beats that end a frame
``geometry``              geometry      frames of 32 x 16, 512 x 16 and 34 x 17
========================  ============  =========================================================

The case files hold 68,194 output beats. In the function run of section 2 the
twelve runs checked 82,172 output beats, more than the files hold because the
reset runs send their case again after each reset, and took 1.7 s of simulation
together. Every case is generated for the HTAPS value in rtl/prase_ltm.sv and
must be regenerated with ``make -f model/cases.mk cases`` when it changes.

2 Mutants
=========

The function run of the release 1.1 sources, that is the RTL with per-bit
clears and the testbench and cases of section 5 (``signoff run
signoff/prase_ltm.toml --only lock,design,bench,mutants,coverage -j 4``, as
``make eco-function-1.1`` runs it in the 1.1 copy), gave the results below
with SIGNOFF PARTIAL and every check that it ran passing.

The draw on the 1.1 RTL is that of release 1.0 mutant for mutant, with the
same numbers, changes and verdicts as the release sign-off run (``make
signoff``, build/signoff/full) and the separate checkout at commit d699cef. No
mutant of the draw lies in the flag logic that release 1.1 changes, so the
faults of section 5.3 were made by hand to test the new cases.

===========  ========  ========  ============================================
draw         caught    bar       other
===========  ========  ========  ============================================
all          28 of 30  26        mutant 6 proved equivalent, 9 and 25 set aside
control      18 of 20  14        none
===========  ========  ========  ============================================

The survivors are mutants 10, 20, 104 and 105. They are the faults that
build/signoff_fn2 numbered 10, 20, 105 and 106, before the egress rewrite
of commit 90f27fc changed the control draw.

Two more mutants of this draw survived before the fullscale frames of
section 3 were added. Mutant 1 is a bit of the horizontal adder tree in the
products of ``hc10`` (bits 4 to 6), which the Gaussian coefficients never
set. Mutant 21 sets the blank mantissa of the green channel to 1, which
shows only when the E9 shift ``n + 2`` wraps to 0 (``n`` = 14, 30 or 46) on a
dark green value. The fullscale run catches both.

No testbench case can catch the four survivors, because each one leaves the
block's ports unchanged in a zero-delay simulation of any traffic that the
ingress can produce. The test of each is a bounded equivalence proof of the
mutated unit against the original, listed below. Every proof passes, so
all four are equivalent mutants within the bounds of section 2.1.

.. list-table:: Survivors of the mutants check
   :header-rows: 1
   :widths: 8 30 62

   * - number
     - change
     - reason
   * - 10
     - clock of ``u_vfilter/u_vhist_odd`` inverted
     - Every macro input comes from a register, so the inverted clock moves
       each access half a cycle earlier and nothing else. The word that
       F2 takes is then that of the write-back, which returns the old word
       of the same address, and consecutive slots alternate parity. In
       silicon the fault is a pair of half-cycle paths, which static timing
       analysis of a netlist holding it would check.
   * - 20
     - ``sum_arriving`` stuck at 1 in the load enable of ``last_entered``
     - ``sum_last`` holds while no sum arrives, so ``last_value`` reloads
       the same sum during the gap after a line. After a reset it can load
       a stale sum, but the line's own last column reloads it before any
       centre uses it.
   * - 104
     - ``window_shift`` inverted in the drain count decrement
     - The drain count stays at ``h`` until the next line's first column
       clears it, so the window and the alignment chain keep shifting. The
       extra shifts move only positions that carry the finished line's tag
       and no real column.
   * - 105
     - reset of ``u_rgb_delay`` lost
     - Only the F1 to F4 valid bits lose their reset. The slot in flight
       then writes its word back once more and the entry register can load
       a stale word. Rows 0 to 5 of the next frame rewrite every word before
       it is read for an output, and the stale entry reaches only chain
       positions that are not real columns.

2.1 Proofs
----------

The proofs are in tests/formal and are run with ``make formal`` (about
30 minutes and 6 GB, so outside CI). tests/formal/mutants.py writes each
mutated unit from rtl/ with the one change of the mutant, and checks that
the change applied exactly. SBY places the original and the mutant side by
side under the same inputs and runs ABC ``bmc3`` on both clock edges, so
that the clock gates and a macro on the falling edge behave as in
simulation. Registers and macros start from zeros, the reset is held for the
first three cycles, and a proof fails in the first half cycle in which a
compared signal differs.

The slot stream of the ingress is modelled in tests/formal/formal_slots.sv.
Lines run from column 0 to the last column, and a reset restarts them. The
data that the units route (the intensity, the sum that enters F5 and the
RGB words) are free two-bit values, which show a wrong route as well as
wider ones. The compared signals are those that the next stage samples. The product trees
of the two filters are left out, and the registers that feed them (F3 and
H1) are compared instead, because the mutants leave the trees unchanged and
a miter of two multipliers did not finish.

.. list-table:: Survivor proofs
   :header-rows: 1
   :widths: 8 14 40 22 16

   * - number
     - unit
     - traffic
     - compared
     - result
   * - 10
     - ``ltm_vfilter``
     - widths 32 to 64, gaps, credit and flush flags free by line, resets
     - ports, F3 registers
     - pass, 70 cycles
   * - 20
     - ``ltm_hfilter``
     - width 32, gaps between lines, resets
     - ``pixel_valid``, ``illum_valid``, pixel, H1 registers
     - pass, 130 cycles
   * - 104
     - ``ltm_hfilter``
     - width 32, gaps between lines, one reset
     - as for 20
     - pass, 130 cycles
   * - 105
     - ``ltm_rgb_delay``
     - width 32, gaps and credit free by line up to a reset within the
       first 40 cycles, then a frame with a slot in every cycle and
       credits from row 6
     - pixel while ``pixel_valid``
     - pass, 240 cycles

In the proofs of 20 and 104 each copy of the horizontal filter drives its
own copy of the RGB delay, whose alignment chain gives the pixel. The
results are from build/formal/final (``tests/formal/run.sh`` at commit
d699cef with the files of tests/formal). The proofs were not run again for
release 1.1, because the survivors keep their numbers and changes and the three
units that the proofs compare are unchanged.

Each proof was seen to fail on a bad input, with the same traffic and
depth. Mutants 15 and 98 are from the same draw and are caught by the
testbench. The last bad input is mutant 105 itself in a frame that takes
credits from row 5, which shows that the proof reaches the rows after a
reset in which the extra write-back would be read.

========================================  ==================  =============
bad input                                 proof               first failure
========================================  ==================  =============
mutant 98, odd F2 words never loaded      vertical filter     cycle 13
drain count armed with ``h - 1``          horizontal filter   cycle 51
mutant 15, even RGB macro never read      RGB delay           cycle 214
mutant 105 with credits from row 5        RGB delay           cycle 182
========================================  ==================  =============

With gaps inside lines, the proof of 104 stalled near cycle 45 with ABC
``bmc3``, and ABC ``pdr`` had not decided it after 15 minutes. With gaps in
the frame, the proof of 105 stalled near cycle 217. Those runs were
stopped, and the traffic of the table above leaves these freedoms out, as
section 6 lists.

3 Coverage
==========

The coverage check of the 1.1 function run (section 2) gave the figures below,
the same as the release sign-off run (``make signoff`` at the commit named in
the README, build/signoff/full). The earlier runs build/signoff_cov2 and
build/signoff_fn2 counted 626 lines and 215 branches.

==========  ===========  ========
measure     covered      share
==========  ===========  ========
lines       630 of 630   100 %
branches    210 of 210   100 %
==========  ===========  ========

Eight points in constant functions or in code switched off by parameters are
not counted. The saturation arms are reached by the fullscale case, whose
frames after the first six are listed below.

================================  ==============================================================
frames                            content and purpose
================================  ==============================================================
three of 64 x 16                  ``vc0 = 64`` (so ``V = I``) with every ``hc`` at 255, then two
                                  random coefficient sets, noise below the saturation of ``V``
                                  and ``A``, a curve with a slope of 32 per step of ``A`` and a
                                  green channel of 1 to 40, for the adder trees and ``n`` >= 14
two of 32 x 16                    curve segments with ``g`` = 0, below 0, above 4095 and
                                  rising, and log2 tables scaled by 1.01, so that ``g``, ``m``
                                  and the output all saturate
one of 32 x 16                    random base and slope in every word of all six tables, for
                                  both slope multipliers of the channel
================================  ==============================================================

4 Directed cases
================

Three cases from the second reading of the specification are run on the
design as it stands, at HTAPS 21. The testbench counts each one and fails a
run that should contain it and does not. The figures are from the logs of
build/signoff_fn2.

.. list-table:: Directed cases
   :header-rows: 1
   :widths: 8 12 45 35

   * - case
     - run
     - stimulus
     - result
   * - S1
     - ``gaps``
     - The last frame is sent with a gap of exactly one cycle after column 1
       of every line and no other gap, so column ``W - 1`` and columns 0 and
       1 of the next line arrive back to back. The sink is always ready.
     - Bit-exact. The window model saw the pattern at 9 line starts (rows 7
       to 15), and the run fails below ``H - 7``.
   * - S2
     - ``stalls``
     - ``m_axis_tready`` is held low for exactly 100 cycles from column 256
       of row 7 of the 512-wide frame, with the source never idle, and is
       high until the next stall at the first flush slot.
     - The stall ended in cycle 5039. The 4,317 pixels written into the FIFO
       from edge 5071 (one round trip of 32 later) to the next stall were
       checked, with a largest E0-to-port latency of 13.
   * - S3
     - ``truncate``
     - No gap from four beats before to six beats after each start of frame
       or configuration beat that ends a frame, which includes a packet in
       row 11, where the fill copies need credits.
     - Bit-exact, ``status_error`` 0010. A start of frame beat in cycle 649
       and one in cycle 2864, and a configuration beat in cycle 1409,
       arrived at full rate with 3, 2 and 3 beats taken behind them before
       ``s_axis_tready`` fell.


The packet in row 11 of the truncate case found ``s_axis_tready`` already low,
because the sink phases had used up the credits, so it is not counted as a
full-rate case. The stalls run adds one more start of frame beat at full rate,
and the errors run three start of frame beats and one configuration beat, with
2 or 3 beats taken behind each.

Each directed check was seen to fail once. The designs named below were patched
copies of rtl/ and of the testbench under build/, and every result is from one
run of the testbench built from them.

=============================================  ===============================  ===================================
bad input                                      run                              first failure
=============================================  ===============================  ===================================
first column does not clear the drain count    ``gaps`` on the reset case       pixel 24 of row 0 of the scripted
(a window that shifts a hole into a new line)                                   frame is early and wrong
``C`` and the FIFO depth raised by 10, in the  ``stalls``                       E0-to-port latency 23 against 14
RTL and in the cycle model
``s_axis_tready`` rule relaxed to ``<= 4``     ``truncate``                     ``s_axis_tready`` 1 where 0 is
                                                                                expected, at the first truncating
                                                                                beat
script removed from the testbench              ``gaps``                         0 line starts with the pattern, 9
                                                                                expected
case without a 512-wide frame                  ``stalls`` on the gaps case      no long stall
case without a truncated frame                 ``truncate`` on the gaps case    no truncation at full rate
=============================================  ===============================  ===================================

5 Command register and error flags
==================================

Release 1.1 gives the command register per-bit clears (doc/interface.rst,
section 4). The ports can bring a fault and a clear of one flag no closer than
consecutive cycles, so the errors run tests the order of beats and the unit
testbench tb/unit/ltm_config_tb.sv tests a set and a clear in the same cycle.

5.1 Errors case
---------------

The segments of the errors case are listed below. Each value is
``status_error`` (bits 3 to 0) after the segment, which the testbench checks
once the block is idle. A command word is given in hexadecimal.

==========  ============================================================  ===============================
segments    stimulus                                                      ``status_error``
==========  ============================================================  ===============================
0           configuration and a clean frame                               0000
1 to 18     one fault each, after a clear of every flag (word 1)          as in release 1.0
19 to 23    every fault, then words 2, 4, 8 and 10, one to a segment      1111, 1110, 1100, 1000, 0000
24 to 29    every fault, then words a (two bits), 2 (flag 0 not set),     1111, 1010, 1010, 1010, 1000,
            fffffffe0 (bits 35:5 alone), fffffffe4 and fffffffe1          0000
30          a clear of every flag, a TLAST fault and a stray pixel        0101
31 to 41    a fault beat next to a command word (table below)             see below
42 to 45    faults that gather after one clear of every flag              0001, 1001, 1011, 1111
==========  ============================================================  ===============================

Segments 31 to 41 each put a fault beat directly before or after a command
word, as listed below. The testbench sends the beats from the fault beat to the
command word, or back, with no source gap, and checks that they leave the input
queue one edge apart for each beat between them. All 10 pairs of
tests/cases/errors.pairs.hex passed this check in the function run.

=========  ==========================================================  ======================  ========
segment    beats                                                       fault beat              result
=========  ==========================================================  ======================  ========
31         height 4097, then a clear of flag 3, in one packet          before, same packet     0101
32         a clear of flag 3, then a word to address 3, in one packet  after, same packet      1101
33         a clear of flags 2 and 3, then a pixel that breaks the      after, same packet      1101
           packet
34         a reserved TUSER beat, then a packet that clears flag 3     before, across packets  0101
35         a stray pixel, then a packet that clears flag 2             before, across packets  0001
36         a header with target 9 and TLAST, then a packet that        before, across packets  0001
           clears flag 3
37         a frame cut short by a packet that clears flag 1            the packet's header     0001
38         a packet that clears flag 2, then a stray pixel             after, across packets   0101
39         a packet that clears flag 3, then a reserved TUSER beat     after, across packets   1101
40         a packet that clears flag 0, then a frame with TLAST on     after, across packets   1101
           its first pixel
41         a packet that clears flag 3, then a header with target 9    after, across packets   1101
=========  ==========================================================  ======================  ========

Segment 37 has no pair, because the fill and flush of the cut frame lie
between its header and the command word.

5.2 Unit testbench
------------------

tb/unit/ltm_config_tb.sv drives the beat, ``other_beat`` and ``error_set``
inputs of ``ltm_config`` directly and checks ``status_error`` after every
command word. It is built with Verilator by ``make unit`` of the 1.1 copy,
beside the channel and weight testbenches, and passed 32,789 checks there
(``make eco-function-1.1``). Its cases are listed below.

====================================================  =======================================
case                                                  expected
====================================================  =======================================
``error_set[i]`` with a clear of flag ``i`` in one    flag ``i`` set, from 0000 and from 1111
cycle, each flag
``error_set[i]`` in the cycle of a clear of every     flag ``i`` set, the others clear
flag, each flag
a clear of flag ``i`` with no set, each flag          flag ``i`` clear, the others unchanged
a clear of every flag with no set                     0000
a beat that breaks the packet in the cycle of a       flag 3 set
clear of flag 3 or of every flag
every flag state, value of bits 4:0, ``error_set``    ``(flags & ~clears) | set``, with the
and bad beat, with and without bits 35:5 (32,768)     bad beat in flag 3
reset                                                 0000
====================================================  =======================================

5.3 Bad inputs
--------------

The new checks were seen to fail on the bad inputs below. Each faulty
``ltm_config`` was a patched copy in a scratch folder, run with the errors run
of the testbench (seed 7) and with the unit testbench. The copy in which a
clear wins is kept as tests/cases/clear_wins.patch.

======================================  =====================================  ===============================
bad input                               errors run                             unit testbench
======================================  =====================================  ===============================
release 1.0 clear, bit 0 alone          fail, segment 20 gives 1111 for 1110   fail
bits 3:0 of the word in place of 4:1    fail, segment 20 gives 1101            fail
word bit 1 lost                         fail, segment 20 gives 1111            fail
AND in place of OR of the clear bits    fail, segment 3 gives 0011 for 0010    fail
clear of every flag lost                fail, segment 3 gives 0011             fail
word bit 4 stuck at 1                   fail, segment 20 gives 0110            fail
clear wins over a set in one cycle      pass                                   fail, 14 errors, the first a
                                                                               set of flag 0 from 0000 that
                                                                               leaves 0000
``error_set`` lost                      fail, segment 1 gives 0000 for 0001    fail, as the build under
                                                                               ``-Wall`` stops on the unused
                                                                               input, and with that warning
                                                                               off the checks fail
testbench without the no-gap rule of    fail, fault beat 7933 and command      not run
the pairs                               word 7935 four edges apart
model with the release 1.0 command      model/test_model.py fails 10 checks    not run
======================================  =====================================  ===============================

The reversed priority passes the errors run, as expected, because no fault
beat reaches the flags in the cycle of a command word. Only the unit testbench
tells the two rules apart.

6 Limits
========

The following are not checked by the testbench or by the proofs of
section 2.1:

- timing faults that a zero-delay model cannot show, such as the clock phase
  of a macro (mutant 10, equivalent in function by its proof), which are
  left to static timing analysis,
- clock gate activity and power, since an enable that only adds loads of
  unchanged values (mutants 20 and 104) has no effect at the ports,
- the survivors beyond the depths of their proofs (70, 130 and 240 cycles),
  lines wider than 64 columns and the end of a frame, and the sums of the
  two product trees, which the proofs compare at the registers that feed
  them,
- for mutants 20 and 104, widths other than 32 and gaps inside a line, and
  for mutant 104 any reset after the first,
- for mutant 105, widths other than 32, a reset after cycle 40, and gaps or
  a further reset in the frame that follows it,
- frames taller than 20 rows, and the reset height of 2160, which is always
  configured away first,
- any HTAPS value other than the one in rtl/prase_ltm.sv, because the cases are
  generated for that value alone,
- scan, since ``scan_en`` and ``scan_in`` are held at 0 and ``scan_out`` is tied
  low in the RTL,
- table contents before the first load, which the reference model refuses to
  use,
- more than one random seed for each run,
- a set and a clear of one flag in the same cycle at the ports, which no
  traffic can produce, so the rule rests on the unit testbench alone,
- mutants of the sign-off draw in the flag logic of release 1.1, of which
  there are none, so the faults of section 5.3 stand in for them.
