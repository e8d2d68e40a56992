=====================================
Prase-LTM interface specification
=====================================

1 Ports
=======

Every port is synchronous to ``clk`` and goes straight into, or comes straight
from, a register at the block edge. The one exception is ``m_axis_tready``,
which drives the load enable of the ``m_axis_`` registers and the output FIFO
read in the same cycle, as AXI4-Stream requires of a source. The ports are
listed below.

==================  =====  =====  ======  ==========================================
port                dir    width  edge    function
==================  =====  =====  ======  ==========================================
``clk``             in     1      south   clock, 1.000 ns
``rst_n``           in     1      south   synchronous reset, active low
``s_axis_tdata``    in     36     west    R (35:24), G (23:12), B (11:0), or a
                                          configuration word
``s_axis_tuser``    in     2      west    beat code (table in section 2)
``s_axis_tlast``    in     1      west    last pixel of a line, last beat of a packet
``s_axis_tvalid``   in     1      west    input valid
``s_axis_tready``   out    1      west    input ready, registered
``m_axis_tdata``    out    36     east    R (35:24), G (23:12), B (11:0)
``m_axis_tuser``    out    2      east    01 on pixel (0, 0) of a frame, else 00
``m_axis_tlast``    out    1      east    last pixel of a line
``m_axis_tvalid``   out    1      east    output valid
``m_axis_tready``   in     1      east    output ready
``scan_en``         in     1      south   scan shift enable, also clock gate test enable
``scan_in``         in     8      south   scan chain inputs
``scan_out``        out    8      south   scan chain outputs
``status_error``    out    4      south   sticky error flags (section 5)
``status_idle``     out    1      south   block drained and idle
==================  =====  =====  ======  ==========================================

The input follows AXI4-Stream. A beat transfers in a cycle in which
``s_axis_tvalid`` and ``s_axis_tready`` are both high. The source may raise
TVALID at any time and must hold the beat until it transfers. The output keeps
the same rules, and holds TDATA, TUSER and TLAST stable while TVALID is high and
TREADY is low.

2 Beat codes
============

The two TUSER bits give the kind of each input beat.

==========  ======================  ==========================================
TUSER       beat                    TDATA
==========  ======================  ==========================================
00          pixel                   R, G, B
01          first pixel of a frame  R, G, B of pixel (0, 0)
10          configuration           header or body word (section 3)
11          reserved                discarded, sets ``status_error[3]``
==========  ======================  ==========================================

TLAST on a pixel marks column ``W - 1``. A mismatch sets ``status_error[0]``
and has no other effect, because the block counts columns itself. Output beats
carry only pixels.

3 Configuration packets
=======================

3.1 Format
----------

A configuration packet is a run of beats with TUSER 10, ended by a beat with
TLAST. The first beat is the header and the others are body words, which are
written to consecutive addresses of the header's target starting at its start
address. The address does not wrap, so a body word beyond address 255 goes to
an address that does not exist.

==========  ===========  ===================================================
beat        bits         field
==========  ===========  ===================================================
header      35:32        target (table below)
header      31:8         ignored
header      7:0          start address
body        35:28        ignored
body        27:0         data word
==========  ===========  ===================================================

The targets are listed below. A broadcast target writes the same word into the
table of every channel.

========  =================================  ===============
target    written                            addresses
========  =================================  ===============
0         control registers (section 4)      see section 4
1         log2 table, red                    0 to 63
2         exp2 table, red                    0 to 63
3         log2 table, green                  0 to 63
4         exp2 table, green                  0 to 63
5         log2 table, blue                   0 to 63
6         exp2 table, blue                   0 to 63
7         log2 tables, all channels          0 to 63
8         exp2 tables, all channels          0 to 63
9 to 15   reserved                           none
========  =================================  ===============

A table word holds the base in bits 27:12 and the slope in bits 11:0.

3.2 Acceptance
--------------

Configuration beats are consumed only while the block is drained (no frame in
the pipeline, every output pixel gone from the port), one beat per cycle. Until
then they wait at the head of the input queue and ``s_axis_tready`` falls once
the queue is full. New values therefore apply from the next start of frame. A
configuration beat that reaches the head during a frame ends that frame early
(section 6).

3.3 Faults
----------

A body word sent to an address that the target does not have, or a register
value outside its range, is ignored and sets ``status_error[3]``. A header with
a reserved target sets ``status_error[3]`` once, and its body words are
ignored. A beat with another TUSER code before the packet's TLAST ends the
packet, sets ``status_error[3]``, and is then processed as usual. After reset
the next configuration beat is taken as a header.

4 Registers
===========

The control registers of target 0 are listed below. Every one is reset to the
value shown. Address 2 is a command and reads as nothing.

==========  ==========  =============  =========  ===========================================
address     name        bits           reset      function
==========  ==========  =============  =========  ===========================================
0           width       9:0            512        ``W``, even, 32 to 512
1           height      12:0           2160       ``H``, 16 to 4096
2           command     4:0            none       clears ``status_error`` bits (table below)
8 to 14     vc0 to vc6  7:0            0          vertical coefficients, ``vc0`` at 8
16 to       hc0 to hch  7:0            0          horizontal coefficients, ``hc0`` at 16,
16 + h                                            up to address 16 + ``h``
32 to 47    curve0 to   11:0 base,     1024, 0    curve segment ``s`` at 32 + ``s``,
            curve15     23:12 slope                base unsigned 2.10, slope signed
==========  ==========  =============  =========  ===========================================

The coefficients reset to 0, so the illumination is 0 until they are
configured. The curve resets to ``g = 1.0`` in every segment, so with the
standard tables the block passes its input through until it is configured.
Addresses not listed, and horizontal coefficients above ``hc<h>``, do not
exist. A register takes only the bits listed above and ignores the other data
bits, and the range check applies to the listed bits alone.

Release 1.1 and later. A command word clears the ``status_error`` bits
selected by its bits 4:0, as listed below. A 0 leaves its bits unchanged, several 1s may be written in one
word, and a clear of a bit that is not set has no effect.

==========  ==============================================
bit         effect of a 1
==========  ==============================================
0           clears every ``status_error`` bit
1           clears ``status_error[0]`` alone
2           clears ``status_error[1]`` alone
3           clears ``status_error[2]`` alone
4           clears ``status_error[3]`` alone
27:5        none, ignored
==========  ==============================================

Release 1.0, the frozen design in rtl/, takes bit 0 of the command word alone
(a 1 clears every ``status_error`` bit) and ignores bits 27:1. Release 1.1
changes only this register, as the patch eco/1.1/change.patch, and release 1.2
changes no function. The rest of this specification holds for every release.

5 Status
========

``status_error`` bits are set by the faults below and stay set until a reset
or a command word (section 4) clears them.

=====  =====================  ===========================================================
bit    fault                  cause
=====  =====================  ===========================================================
0      line length            a pixel's TLAST does not match column ``W - 1`` (a pixel
                              of a frame; a pixel outside a frame sets bit 2 alone)
1      truncated frame        a start of frame or configuration beat before the frame's
                              last pixel
2      pixel outside a frame  a pixel beat (TUSER 00) while no frame is being received
3      bad beat               a reserved TUSER code, a reserved target, an address that
                              does not exist, a value out of range, a packet broken off
=====  =====================  ===========================================================

Beats reach the flags at most one per cycle, in the order in which they
transferred, so a fault and a clear of the same bit act in beat order.
``status_error`` changes at edge ``c + 2`` for a beat that the sequencer takes
from the head of the input queue, or discards there, in cycle ``c``
(doc/plan.rst, section 4.3). Bit 1 is set at edge ``c + 2`` of the first cycle
``c`` in which the beat that ends the frame is at the head of the queue. Cycles
and edges are numbered as in doc/plan.rst, section 4.1. A beat with two faults
sets both bits at the same edge. A fault
beat before the command word that clears its bit is cleared by it, even the
body word just before it in its packet or the beat just before the packet's
header. A fault beat after the command word leaves its bit set. Because a configuration beat that
ends a frame sets bit 1 as it reaches the head of the input queue, a command
word in that packet clears the bit again.

The flags are held in ``ltm_config``, where a set and a clear of one bit in the
same cycle leave the bit set. The ports cannot produce that cycle, since no
fault beat is handled in the cycle of a command word, so the rule is seen only
at the unit level.

``status_idle`` is high while the block is drained (doc/plan.rst, section 4.8)
and no configuration packet is partly consumed.

6 Outcomes of meeting requests
==============================

The outcome is fixed wherever two requests meet on one resource. Beats are
always handled in the order in which they transferred.

==================================================  =============================================================
case                                                outcome
==================================================  =============================================================
configuration packet during a frame                 the frame ends early and is completed from copies of its last
                                                    pixel (``status_error[1]``), flushed and drained; the packet is
                                                    then consumed
configuration packet during a flush                 waits until the flush ends and the block has drained
start of frame during a frame                       the frame ends early, is completed and flushed; the new frame
                                                    starts after the last flush slot
start of frame during a flush                       waits, and is issued in the cycle after the last flush slot
pixel after a frame's last pixel                    discarded, ``status_error[2]``
TLAST early or late                                 ``status_error[0]``; geometry follows ``W``
reserved TUSER code                                 discarded, ``status_error[3]``; inside a packet it also ends
                                                    the packet
two beats after a beat that must wait               the input queue holds them in order; ``s_axis_tready`` falls
                                                    when the queue may fill
sink stalls during a flush                          flush slots wait for credits; no pixel is lost or repeated
sink stalls at any time                             ``m_axis_`` outputs hold; the input stops once credits and the
                                                    queue are used up
reset during a packet                               the packet is lost and registers take their reset values;
                                                    tables keep every word whose beat was taken from the input
                                                    queue in cycle ``a - 1`` or earlier (doc/plan.rst, section 5)
reset during a frame or flush                       the output stops at once; the next output beat is the first
                                                    pixel of a new frame
beat offered in the first cycle after reset         not accepted until ``s_axis_tready`` rises in cycle ``b + 2``
                                                    (doc/plan.rst, section 5)
fault beat directly before a command word that      the bit is clear after the command word, whether the fault
clears its bit                                      is in the command's packet or just before its header
fault beat directly after a command word that       the bit is set after the fault beat
clears its bit
command packet that ends a frame and clears bit 1   ``status_error[1]`` is set as the header ends the frame and
                                                    cleared when the command word is consumed
set and clear of one bit in the same cycle          the bit is set (inside ``ltm_config`` only, section 5)
reset with bits set                                 every ``status_error`` bit clears
==================================================  =============================================================
