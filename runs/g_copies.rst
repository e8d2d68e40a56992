=========================================
Run: placed slack of the exponent copies
=========================================

The exponent ``g`` is registered at E3 in ``u_weight`` in three copies
(``exponent_r``, ``exponent_g``, ``exponent_b``), one for each channel's
``g x L`` multiplier at E4. The copies were planned before synthesis and had
no placed slack. Two worktrees of commit d699cef ran the flow to placement
side by side at 4 threads each. One had the RTL as frozen, the other had
tests/cases/g_single_register.patch applied, which keeps ``exponent_r`` with
its clock gate and drives all three channels from it. The patch is a variant
for this comparison only and is not in rtl/. The unit testbench of
``u_weight`` passed on the patched RTL (6,096 results checked), and its
check compares all three exponent outputs.

Commands
========

The flow and the reports were run as follows, the variant in the second
worktree with the patch applied to its rtl/ltm_weight.sv::

    git worktree add <worktree> HEAD                         # one for each run
    make place THREADS=4 FLOW_DIR=build/flow                 # in each worktree
    FLOW_DIR=<worktree>/build/flow REPORT_STAGE=place REPORT_FILE=<txt> \
        openroad -no_init -no_splash -threads 4 -exit scripts/g_paths.tcl
    FLOW_DIR=build/pd REPORT_STAGE=final REPORT_FILE=<txt> \
        openroad -no_init -no_splash -threads 4 -exit scripts/g_paths.tcl

scripts/g_paths.tcl times the database at SS with the flow's constraints,
under which scan_en is a timed port, and again with scan_en held at 0. Each
run took about 10 minutes (539 s and 600 s of stage time). The baseline
matched the block's own placed database in build/pd/place to the figure
(+43.08 ps, 28,492 cells).

Results
=======

After flattening, synthesis named the single register ``exponent_b``. The
figures of the two runs are listed below. Slacks are setup slacks at SS in ps,
and fanout counts the loads of one bit.

==========================================  ================  ================
item                                        three copies      one register
==========================================  ================  ================
exponent flops, clock gates of the block    36, 141           12, 139
worst slack, exponent to E4, channel r      +207.3            +157.9
worst slack, exponent to E4, channel g      +208.4            +160.1
worst slack, exponent to E4, channel b      +212.5            +171.4
worst slack into the exponent register      +229.8            +193.4
fanout of a bit, on its own net (max)       14                8
fanout of a bit, through buffers (max)      32                80
buffers and inverters on the exponent nets  57                38
design WNS, flow constraints                +43.1             -12.6
design TNS, flow constraints                0                 -602.4
design WNS, scan_en held at 0               +109.9            +41.0
standard cells at placement, no taps        28,492            28,690
standard cell area at placement             4,419.0 um2       4,482.8 um2
utilization at placement                    52.4%             52.7%
==========================================  ================  ================

The worst exponent paths of both runs::

    three copies  exponent_r[5]/QN  ->  u_chan_r.e4_sum[18]/D   +207.3
    one register  exponent_b[1]/QN  ->  u_chan_r.e4_sum[13]/D   +157.9

With one register each bit reaches up to 80 end loads across the three
channels through 38 buffers and inverters, and the worst path from the
exponent to the multiplier loses about 50 ps. It still has more than 150 ps of
slack at SS, so the exponent paths are limited by neither fanout nor distance
with a single register, and the copies are not needed for timing.

The variant placed worse away from the exponent. Timing repair found 4,410
violating endpoints where the baseline had none. It cloned 48 buffers and
resized 265 cells, but after detailed placement 129 endpoints still fail. All
of them are SE pins fed from scan_en, the worst at ``u_egress.fifo[333]/SE``
(-12.6 ps). With scan_en held at 0 its worst path runs from ``slot_rgb[14]``
to ``intensity[4]`` at +41.0 ps, against +109.9 ps in the baseline. Neither
path passes through the exponent, and one run of each netlist can't separate
the effect of the change from the variation of global placement. The variant
also ended with 198 more cells, although synthesis gave it 65 fewer.

Registers copied by the flow
============================

The routed database of runs/signoff.rst (build/pd/final, commit 7b6fbd7) was
read with the same script (``REPORT_STAGE=final``, timed on the final stage's
SPEF with its scan_en multicycle). Its design WNS is +96.4 ps, as in that run,
and the exponent paths to E4 have +214.1 to +217.6 ps.

The flow copied no register. Every one of the 5,078 sequential cells of the
database (4,927 flops, 141 clock gates and 10 macros) has its name in the
synthesized netlist build/pd/synth/prase_ltm.v, and none is named clone,
split or rebuffer. The final netlist build/pd/final/prase_ltm.v was checked
apart from the script: its 5,068 flops and clock gates all carry names from
the synthesized netlist, and no instance of any kind is named clone, split
or rebuffer. The cells added by the flow are named hold, place, clkload,
wire, max_length and the like. The script's check was seen to list
``exponent_r[0]`` once that line was taken out of a copy of the synthesized
netlist.

Left open
=========

The comparison is one placement of each netlist, so the design WNS figures
carry the run-to-run variation of global placement, which was not measured.
Neither variant was taken past placement, so clock tree, routing and hold
were not compared. Commit 037b75b, made after these runs, moved the table
macros and halved the M5 strap pitch, and the comparison was not repeated on
that floorplan. The RTL keeps its three copies, since it is frozen and the
single register showed no gain at placement.
