=======================
Cranberry-SIC interface
=======================

Cranberry-SIC takes two AXI4-Stream inputs from the north, samples from the
front end and coefficients from the channel estimator, and sends one
AXI4-Stream of combined symbols south to the demapper. Software sets it up and
watches it over APB3 on its own clock. This document gives everything that can
be seen at the ports and in the registers. The arithmetic that turns samples and
coefficients into symbols is in *Cranberry-SIC specification*, section
Arithmetic.

The block is built in two depths of its coefficient buffers, the four-PRB build
(version 3) and the eight-PRB derivative. They differ only in how many PRBs the
coefficient stream can run ahead (see Flow control and Coefficient slots) and
in the ``ID`` register. Everything else in this document holds for both.

Ports
=====

Every port is sampled or launched on the rising edge of its clock.

.. list-table::
   :header-rows: 1
   :widths: 17 7 6 10 8 52

   * - Port
     - Width
     - Dir
     - Clock
     - Side
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     - west
     - Core clock, 889 ps
   * - ``rst_n``
     - 1
     - in
     - none
     - west
     - Core reset, active low, asynchronous input
   * - ``pclk``
     - 1
     - in
     -
     - west
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - 1
     - in
     - none
     - west
     - APB reset, active low, asynchronous input
   * - ``s_smp_tdata``
     - 96
     - in
     - ``clk``
     - north
     - Sample beat, four ports of one subcarrier
   * - ``s_smp_tvalid``
     - 1
     - in
     - ``clk``
     - north
     - Sample beat valid
   * - ``s_smp_tready``
     - 1
     - out
     - ``clk``
     - north
     - Sample beat accepted when 1 with ``s_smp_tvalid``
   * - ``s_smp_tlast``
     - 1
     - in
     - ``clk``
     - north
     - Last beat of a segment
   * - ``s_coef_tdata``
     - 64
     - in
     - ``clk``
     - north
     - Coefficient beat, one port of one layer
   * - ``s_coef_tvalid``
     - 1
     - in
     - ``clk``
     - north
     - Coefficient beat valid
   * - ``s_coef_tready``
     - 1
     - out
     - ``clk``
     - north
     - Coefficient beat accepted when 1 with ``s_coef_tvalid``
   * - ``s_coef_tlast``
     - 1
     - in
     - ``clk``
     - north
     - Last beat of a PRB
   * - ``m_sym_tdata``
     - 32
     - out
     - ``clk``
     - south
     - Combined symbol
   * - ``m_sym_tuser``
     - 13
     - out
     - ``clk``
     - south
     - Layer tag and subcarrier index of the symbol
   * - ``m_sym_tvalid``
     - 1
     - out
     - ``clk``
     - south
     - Symbol valid
   * - ``m_sym_tready``
     - 1
     - in
     - ``clk``
     - south
     - Demapper ready
   * - ``m_sym_tlast``
     - 1
     - out
     - ``clk``
     - south
     - Last symbol of a segment
   * - ``paddr``
     - 12
     - in
     - ``pclk``
     - west
     - APB address, bits 1:0 ignored
   * - ``psel``
     - 1
     - in
     - ``pclk``
     - west
     - APB select
   * - ``penable``
     - 1
     - in
     - ``pclk``
     - west
     - APB access phase
   * - ``pwrite``
     - 1
     - in
     - ``pclk``
     - west
     - APB write when 1
   * - ``pwdata``
     - 32
     - in
     - ``pclk``
     - west
     - APB write data
   * - ``prdata``
     - 32
     - out
     - ``pclk``
     - west
     - APB read data
   * - ``pready``
     - 1
     - out
     - ``pclk``
     - west
     - APB access ends
   * - ``pslverr``
     - 1
     - out
     - ``pclk``
     - west
     - APB error, valid with ``pready``
   * - ``irq``
     - 1
     - out
     - ``pclk``
     - west
     - Interrupt, active high level
   * - ``scan_en``
     - 1
     - in
     - none
     - west
     - Scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - 1
     - in
     - none
     - west
     - Test mode, 0 in functional mode
   * - ``scan_in``
     - 8
     - in
     - ``clk``, ``pclk``
     - west
     - Scan chain inputs, chain 7 on ``pclk``
   * - ``scan_out``
     - 8
     - out
     - ``clk``, ``pclk``
     - west
     - Scan chain outputs, 0 when ``scan_mode`` is 0

Streams
=======

All three streams follow AXI4-Stream. A beat is transferred at a rising edge of
``clk`` at which tvalid and tready are both 1. There are no tkeep, tstrb, tid or
tdest signals. Every handshake output of the block (``s_smp_tready``,
``s_coef_tready``, ``m_sym_tvalid``) and every symbol output comes straight from
a flop, and the block's tready never depends on tvalid in the same cycle. The
sources must hold a beat stable with tvalid at 1 until it is transferred, and
the block does the same on the symbol stream, except in a core reset (see
Resets).

Sample stream
-------------

A sample beat holds four ports of one subcarrier. Beat b of a subcarrier
(b from 0 to 3) holds ports 4b to 4b+3, which belong to lane b. Each sample is a
12-bit two's complement I and Q pair.

.. list-table::
   :header-rows: 1

   * - ``s_smp_tdata`` bits
     - Field
   * - 11:0
     - Port 4b, I
   * - 23:12
     - Port 4b, Q
   * - 35:24
     - Port 4b+1, I
   * - 47:36
     - Port 4b+1, Q
   * - 59:48
     - Port 4b+2, I
   * - 71:60
     - Port 4b+2, Q
   * - 83:72
     - Port 4b+3, I
   * - 95:84
     - Port 4b+3, Q

The beats come subcarrier by subcarrier, and beat 0 to beat 3 within a
subcarrier. A segment is the 12 x NPRB subcarriers of one OFDM symbol, where
NPRB = ``SEGMENT.last_prb`` + 1 (91 after reset), so it has 48 x NPRB beats.
``s_smp_tlast`` is 1 on the segment's last beat and 0 on every other beat. At
NPRB = 91 a segment has 4,368 beats and ``s_smp_tlast`` is on beat 4,367
(counting from 0).

For example the beat ``0x000_000_000_000_FFF_064_005_FFD`` (grouped by 12 bits)
as beat 0 of a subcarrier gives port 0 the sample (-3, 5), port 1 the sample
(100, -1) and ports 2 and 3 zero.

Coefficient stream
------------------

A coefficient beat holds the weight and the channel estimate of one port for one
layer, and the layer's descriptor in bits 63:48.

.. list-table::
   :header-rows: 1

   * - ``s_coef_tdata`` bits
     - Field
     - Values
   * - 11:0
     - Weight, I
     - 12-bit two's complement
   * - 23:12
     - Weight, Q
     - 12-bit two's complement
   * - 35:24
     - Estimate, I
     - 12-bit two's complement
   * - 47:36
     - Estimate, Q
     - 12-bit two's complement
   * - 54:48
     - PRB index in the segment
     - 0 to NPRB-1
   * - 56:55
     - Layer tag
     - Any, copied to ``m_sym_tuser``
   * - 58:57
     - Modulation
     - 0 QPSK, 1 16QAM, 2 64QAM, 3 256QAM
   * - 59
     - Soft
     - 0 hard decision, 1 soft table
   * - 61:60
     - Soft-table bank
     - 0 to 3
   * - 63:62
     - Regeneration exponent code
     - 0 to 3

The beats of a layer come port by port, port 0 to port 15. The layers of a PRB
come one after another, one to four of them, in the order in which they are to
be detected. ``s_coef_tlast`` is 1 on the PRB's last beat, which is port 15 of
its last layer, so a PRB has 16, 32, 48 or 64 beats. The PRBs of a segment come
in order of their index, 0 to NPRB-1, and the next segment starts again at 0.

All 16 beats of a layer carry the same descriptor. The block uses port 0's
descriptor for the whole layer. The modulation is used only by a hard layer and
the bank only by a soft layer.

Every PRB carries at least one layer. A PRB without a scheduled user must be
sent as one layer with zero weights and estimates. Its 12 symbols come out as 0,
whatever the shift, and the demapper discards them. A PRB left out of the stream
is seen as an index out of sequence (see Framing).

For example ``0x8305_E0C_3E8_FCE_064`` is a beat with weight (100, -50),
estimate (1000, -500) and descriptor 0x8305: PRB 5, layer tag 2, 16QAM, hard
decision, bank 0, exponent code 2.

Symbol stream
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``m_sym_tdata[15:0]``
     - Combined symbol, I, 16-bit two's complement
   * - ``m_sym_tdata[31:16]``
     - Combined symbol, Q, 16-bit two's complement
   * - ``m_sym_tuser[10:0]``
     - Subcarrier index in the segment, 12 x PRB + subcarrier (0 to 1,091 at
       91 PRBs)
   * - ``m_sym_tuser[12:11]``
     - Layer tag from the layer's descriptor

The symbols come PRB by PRB. Within a PRB the layers come in the order received
and within a layer the subcarriers 0 to 11. ``m_sym_tlast`` is 1 on the last
symbol of the segment, which is subcarrier 11 of the last layer of PRB NPRB-1,
and 0 on every other symbol. A segment has 12 symbols for every layer of every
PRB, 4,368 at 91 PRBs with four layers.

For example the symbol (1019, 353) of layer tag 2 at subcarrier 3 of PRB 5 is
sent as ``m_sym_tdata`` = 0x0161_03FB and ``m_sym_tuser`` = 0x103F.

Example segment
---------------

With ``SEGMENT.last_prb`` = 1, PRB 0 carrying two layers (tags 0 and 3) and PRB
1 one layer (tag 1), the streams of one segment are:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Stream
     - Beats
   * - Samples
     - 96 beats, subcarriers 0 to 23 with four beats each, ``s_smp_tlast`` on
       beat 95
   * - Coefficients
     - Beats 0 to 15 are PRB 0 tag 0 ports 0 to 15, beats 16 to 31 PRB 0 tag 3,
       with ``s_coef_tlast`` on beat 31. Beats 32 to 47 are PRB 1 tag 1, with
       ``s_coef_tlast`` on beat 47.
   * - Symbols
     - 36 symbols: tag 0 indexes 0 to 11, tag 3 indexes 0 to 11, tag 1 indexes
       12 to 23, ``m_sym_tlast`` on the last

Flow control
------------

The two input streams are independent. A sample beat is accepted while its
lane's stream buffer has room, which holds 21 whole PRBs. A coefficient beat is
accepted while a PRB slot of the coefficient buffers is free. The number of
slots is fixed by the build and can be read in ``ID``. In the four-PRB build
there are four slots, the PRB being processed and three ahead, so the
coefficient stream can run at most three PRBs ahead of the processing and the
sample stream about 20. The eight-PRB derivative has eight slots, the PRB being
processed and seven ahead, so its coefficient stream can run at most seven PRBs
ahead of the processing. Measured against the samples, which may not have
started, the four-PRB build takes up to four whole PRBs of coefficients and the
derivative up to eight. A PRB is processed once
both streams have delivered it. Neither source needs to know how far the other
has got, and nothing is lost while tready is 0.

A PRB takes its slot when its last beat (the one with ``s_coef_tlast``) is
transferred and gives it back when the block starts on its last
subcarrier-layer, before the PRB's last symbol leaves. ``s_coef_tready`` comes
from a flop and counts a transferred beat one cycle late, so it keeps the last
free slot for a beat that may end a PRB. Only the 16th beat of a layer (port 15)
can end one. While a single slot is free (three PRBs held in the four-PRB build,
seven in the derivative), ``s_coef_tready`` is 0 in the cycle after each cycle
in which it is 1 and the next beat to be transferred is a port 15. If that beat
is transferred with ``s_coef_tlast`` at 1, ``s_coef_tready`` stays 0 until a
slot is given back. Otherwise it is 1 again in the following cycle, so a port 15
that does not end the PRB costs one cycle, and while the source holds back a
port 15 ``s_coef_tready`` is 1 in every other cycle. While the block is halted
and no restart runs, ``s_coef_tready`` is 1 whatever the slots hold (see Halted
state and restart).

With both inputs always valid and ``m_sym_tready`` always 1, the block sends one
symbol every four cycles.

``m_sym_tready`` only pops the output FIFO. While it is 0 the FIFO fills, the
sequencer stops between subcarrier-layers, the buffers fill and the input tready
signals fall. No symbol or beat is lost however long it stays 0, and the block
resumes at full rate when it returns to 1.

Framing
=======

While the block is running it checks the framing of both input streams. Each
error sets its bit in ``IRQ_STATUS``.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Case
     - Bit
     - Outcome
   * - ``s_smp_tlast`` on a beat that is not the segment's last (early)
     - smp_frame
     - Halt
   * - ``s_smp_tlast`` missing on the segment's last beat (late)
     - smp_frame
     - Halt
   * - ``s_coef_tlast`` on a beat whose port is not 15
     - coef_frame
     - Halt
   * - A 65th beat in one PRB (a fifth layer)
     - coef_frame
     - Halt
   * - PRB index of a port-0 beat not the expected one
     - coef_index
     - Halt
   * - Descriptor of a port p > 0 differs from port 0's in the same layer
     - coef_desc
     - The beat is used, and the layer runs with port 0's descriptor. No
       halt.

The expected PRB index is 0 on the first beat of a segment, and it goes up by
one with each PRB and back to 0 after NPRB-1. It is checked on port 0 of every
layer, so a later layer that carries another PRB's index is caught too. A PRB
left out of the stream (for example one without layers) makes the next PRB's
index one too high.

The beat that carries a halting error is discarded, and the block is halted
from that beat on. The error's bit and ``STATUS.halted`` are set at the second
``clk`` edge after the edge that transfers the bad beat, and both tready signals
are 1 from the third. A PRB is complete on a stream when all its beats were
accepted before the error. A beat of the other stream transferred at the same
edge as the bad beat is discarded too. PRBs complete on both streams are still
processed and their symbols sent. Anything else is dropped at the next restart.
The segment with the error therefore ends without ``m_sym_tlast``. For example
an early ``s_smp_tlast`` on the last beat of PRB 5 (beat 287) leaves PRBs 0 to 4
to be processed, as far as their coefficients have arrived, and PRB 5 is
dropped.

Errors on both streams in the same cycle set both bits and cause one halt.
A beat on port 0 with an early ``s_coef_tlast`` and a wrong PRB index sets
coef_frame and coef_index and halts once. A 65th beat sets coef_frame alone,
and a beat with a halting error never sets coef_desc, because it is discarded.
Further errors are not checked while the block is halted.

Halted state and restart
========================

The block is halted after a core reset (also at power-up) and after every
framing error except coef_desc. While it is halted:

* ``STATUS.halted`` is 1.
* Both input tready signals are 1 (0 while a restart runs), and every beat is
  accepted and discarded. No framing check is made.
* PRBs complete on both streams before the halt are still processed and their
  symbols leave. ``STATUS.busy`` stays 1 until the last of them has left.

These are at most as many PRBs as the coefficient buffers have slots, the one in
process included. A PRB of four layers takes 192 core cycles with
``m_sym_tready`` at 1, so ``STATUS.busy`` can stay 1 for up to 768 core cycles
after the halt in the four-PRB build and 1,536 in the eight-PRB derivative, plus
the few cycles that the last symbol takes to leave.

To restart, software stops both sources at a segment boundary, clears the
status bits that it has handled and writes 1 to ``CTRL.restart``. If it wants
the symbols of the PRBs that were complete, it waits for ``STATUS.busy`` = 0
before the write. The restart then runs as follows:

1. Subcarrier-layers not yet dispatched are dropped. Those already dispatched
   still go to the output FIFO, and the FIFO is not emptied, so its symbols
   leave before any symbol of the new segment.
2. The stream and coefficient buffers are emptied and the ingress and sequencer
   state is cleared. Both input tready signals are 0 meanwhile, for at most 40
   core cycles from the core cycle in which the write is performed.
   ``STATUS.halted`` is 1 from the edge that ends that core cycle until step 3,
   also when the block was running.
3. ``STATUS.halted`` goes to 0. Each ingress takes its next beat as the first
   beat of a segment (sample subcarrier 0 beat 0, coefficient PRB 0 layer 0
   port 0).

A restart acts the same way when the block is running, and then cuts short the
PRB in process. A restart written while another is under way starts the
sequence again and ends the same way. If a source is not at a segment boundary
when the block restarts, the segments that follow are paired wrongly until a
framing error halts the block again.

Registers
=========

The registers are reached over APB3 on ``pclk``, 32 bits wide. They all live in
the core domain, so every access crosses. ``paddr[1:0]`` is ignored.

.. list-table::
   :header-rows: 1
   :widths: 13 13 8 14 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5349_0403 (four-PRB build), 0x5349_0413 (eight-PRB build)
     - [31:16] 0x5349, [15:8] lanes (4), [7:4] coefficient slots (0 for four,
       1 for eight), [3:0] version (3)
   * - 0x004
     - CTRL
     - WO
     - 0x0000_0000
     - [0] restart: writing 1 starts a restart, writing 0 does nothing. Reads
       return 0.
   * - 0x008
     - STATUS
     - RO
     - 0x0000_0001
     - [0] halted, [1] busy
   * - 0x00C
     - IRQ_STATUS
     - RW1C
     - 0x0000_0000
     - [0] smp_frame, [1] coef_frame, [2] coef_index, [3] coef_desc,
       [4] seg_done, [5] seg_sat. Writing 1 clears a bit.
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0x0000_0000
     - [5:0], bits as in IRQ_STATUS
   * - 0x014
     - COMBINE
     - RW
     - 0x0000_0010
     - [4:0] shift, 0 to 31 (16 after reset)
   * - 0x018
     - SEGMENT
     - RW
     - 0x0000_005A
     - [6:0] last_prb, PRBs per segment minus 1 (90 after reset)
   * - 0x01C
     - SEG_COUNT
     - RO
     - 0x0000_0000
     - [15:0] segments completed, wraps at 65,536
   * - 0x020
     - SAT_COUNT
     - RO
     - 0x0000_0000
     - [15:0] symbols of the last completed segment whose I or Q part, or
       both, was saturated (see Saturation count)
   * - 0x400 to 0x7FC
     - SOFT_TABLE
     - RW
     - none
     - [5:0] entry, 6-bit two's complement

Bits not listed read 0 and ignore writes. A write to a read-only register is
ignored and ends with OKAY. An address not in the table (0x024 to 0x3FC and
0x800 to 0xFFC) ends with ``pslverr`` = 1, ``prdata`` = 0 and no effect.

``ID`` bits 7:4 are a code for the number of coefficient slots, 0 for four and
1 for eight, fixed by the build.
Values 2 to 15 are not used. Both builds are version 3, so software that checks
the version compares bits 3:0 with 3, not the whole low byte.

Status and interrupt bits
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bit
     - Meaning
   * - halted
     - The block discards its inputs and waits for a restart.
   * - busy
     - A PRB complete on both streams, or work cut by a restart, has symbols
       that have not yet left the output FIFO. The bit is 1 from the third
       ``clk`` edge after the beat that completes such a PRB, and 0 from the
       edge that transfers the last such symbol.
   * - smp_frame
     - Sample framing error, see Framing.
   * - coef_frame
     - Coefficient tlast on a port other than 15, or a fifth layer.
   * - coef_index
     - PRB index out of sequence.
   * - coef_desc
     - Descriptors differ within a layer.
   * - seg_done
     - A symbol with ``m_sym_tlast`` was transferred. ``SEG_COUNT`` counts the
       same event.
   * - seg_sat
     - A segment ended with a ``SAT_COUNT`` that is not 0. It is set with
       seg_done, see Saturation count.

``irq`` is 1 while any of bits 5 to 0 is 1 in both ``IRQ_STATUS`` and
``IRQ_ENABLE``. It is formed in the core domain and passed through a
synchronizer to a ``pclk`` flop, so it follows a change within four ``pclk``
cycles. After the write that clears its cause it can stay 1 for up to four
``pclk`` cycles.

Saturation count
----------------

``SAT_COUNT`` shows how often the combined symbol clips at the chosen
``COMBINE.shift``. A symbol is saturated when its I part, its Q part or both lie
outside -32,768 to 32,767 after rounding and shifting, before the clamp to 16
bits (see *Cranberry-SIC specification*, section Scaling). A part that lands
exactly on 32,767 or -32,768 is not saturated. At shift 1, for example, the sum
(65,534, -65,538) becomes (32,767, -32,769) and is sent as (32,767, -32,768).
Only its Q part is saturated, and the symbol counts once.

A symbol counts in the segment in which it is transferred on the symbol stream.
The block keeps a running count, which goes up by one at the rising edge of
``clk`` at which a saturated symbol is transferred (``m_sym_tvalid`` and
``m_sym_tready`` both 1). In the core cycle in which the symbol with
``m_sym_tlast`` is transferred (the cycle of the update), ``SAT_COUNT`` takes
the running count with that symbol included, at the edge that ends the cycle.
The running count returns to 0 at the same edge. ``SAT_COUNT`` holds the new
value from the next core cycle on.
``SEG_COUNT`` and ``IRQ_STATUS.seg_done`` take the same segment end one core
cycle later, so a read made after software sees seg_done never returns an
earlier segment's count. The register keeps only the last segment's count, and
software that wants every segment's count reads it before the next segment
ends. After a core reset ``SAT_COUNT`` reads 0 until the first segment
completes.

``IRQ_STATUS.seg_sat`` lets software learn that a segment clipped without
reading ``SAT_COUNT`` after every segment. It is set at the same edge as
seg_done when the count that ``SAT_COUNT`` took at the update is not 0. Since
both bits come one core cycle after ``SAT_COUNT``, a read made after software
sees either of them returns that segment's count. A segment without saturated
symbols sets seg_done alone and leaves seg_sat as it was. For example, if the
last symbol of a segment with 25 saturated symbols is transferred in core cycle
n, ``SAT_COUNT`` reads 25 from cycle n+1, and seg_done and seg_sat both read 1
from cycle n+2. If the next segment has no saturated symbol, its end sets
seg_done, ``SAT_COUNT`` then reads 0, and seg_sat stays 1 until software clears
it.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Read performed in the core cycle of the update
     - Returns the previous segment's count, or 0 before the first segment. A
       read performed one core cycle later returns the new count.
   * - Write of 1 to ``CTRL.restart`` in any other core cycle
     - The running count is cleared at the edge that ends the core cycle in
       which the write is performed. ``SAT_COUNT`` keeps its value.
   * - Write of 1 to ``CTRL.restart`` performed in the core cycle of the
       update
     - The segment has completed, so ``SAT_COUNT`` still takes its count. The
       running count starts again from 0.
   * - Write of 1 to ``CTRL.restart`` while the last symbol of a segment, or
       more of its symbols, still wait in the output FIFO
     - The segment still completes when its last symbol is transferred, and
       ``SEG_COUNT`` and seg_done advance, but ``SAT_COUNT`` counts only its
       symbols transferred after the write, and seg_sat is set only if that
       count is not 0. Software that needs the whole count waits for
       ``STATUS.busy`` = 0 before the restart, as it does for the symbols
       themselves.
   * - Core reset, also in the core cycle of the update
     - The reset wins. The running count, ``SAT_COUNT``, seg_done and seg_sat
       are 0 while the core is in reset, and ``SAT_COUNT`` reads 0 after it
       until a segment completes.
   * - APB reset alone (``presetn``)
     - ``SAT_COUNT``, the running count and ``IRQ_STATUS`` keep their values,
       because they are core registers, and a segment that ends during the
       reset sets seg_done and seg_sat as usual. A read cut by ``presetn`` ends
       as any other access cut by it (see Where requests meet).

A restart does not drop the symbols that were already dispatched (see Halted
state and restart). Those of the cut segment that are transferred after the
core cycle of the restart write leave ahead of the new segment's symbols, and
they count in the segment in which they are transferred, which is the next one
to complete. A symbol transferred without ``m_sym_tlast`` in the cycle of the
restart write is counted nowhere. Symbols that leave before that cycle, for
example while software waits for ``STATUS.busy`` = 0 after a framing error, are
cleared with the running count and never reach ``SAT_COUNT``.

A segment has at most 128 PRBs x 12 subcarriers x 4 layers = 6,144 symbols, and
at most eight symbols of a cut segment, as many as the output FIFO holds, can
join it. The count therefore stays within 6,152, which fits 13 bits, and bits
15:13 of ``SAT_COUNT`` always read 0. A write of ``SEGMENT`` while the block
runs, or while it is halted with ``STATUS.busy`` = 1, can lengthen a segment
beyond that, because a PRB index already past the new value runs on until it
meets the value again.

Soft table
----------

The soft table has four banks of 64 entries. Entry idx of bank b (idx from 0 to
63, the 6-bit two's complement of the soft index) is at

    0x400 + 4 x (64 x b + idx).

For example the entry that bank 2 uses for z = -1 (idx 63) is at 0x6FC. A write
stores ``pwdata[5:0]``, and a read returns the entry in bits 5:0 and 0 above.
The table has no reset and keeps its contents over a core reset. Until an entry
is written it holds an undefined value, and so does any symbol regenerated from
it.

APB transfers
-------------

An access that reaches the core is performed by the core in one core cycle. A
write takes effect in that cycle and a read returns the value of that cycle. The
bridge holds ``pready`` at 0 while the access crosses, and the access phase ends
within eight ``pclk`` cycles. Only the first access after a reset can take
longer. Accesses are
performed in the order in which they are made, one at a time.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - Four ``pclk`` periods (40 ns), which is 45 ``clk`` cycles at 889 ps
       and 50 at 800 ps
     - Every core register goes to its reset value. The stream buffers, the
       coefficient buffers and the output FIFO are emptied, and their contents
       are lost. The block comes out of reset halted. The soft table keeps its
       contents. The APB side is not reset.
   * - ``presetn``
     - Four ``pclk`` cycles
     - The APB side of the bridge and the ``irq`` register are reset. An access
       in progress is abandoned. The core keeps running and keeps every
       register.

Both clocks must run while either reset is asserted. Outside the resets
``pclk`` may stop between accesses, and ``irq`` then follows when it runs
again. The resets are asynchronous inputs and each is taken in through a
two-flop synchronizer on its own clock, so a reset takes effect two or three
edges of that clock after the input falls and ends two or three edges after it
rises. Both can be asserted and released in any order. The minimum lengths let
the APB side see a core reset through its own synchronizer and let the
four-phase handshake between the clocks settle.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Ports
     - While ``rst_n`` is asserted
     - After ``rst_n``
     - While ``presetn`` is asserted
     - After ``presetn``
   * - ``s_smp_tready``, ``s_coef_tready``
     - 0 from at most three ``clk`` edges after ``rst_n`` falls
     - 1 (halted, discarding) from the third or fourth ``clk`` edge after
       ``rst_n`` rises, until a restart
     - Not affected
     - Not affected
   * - ``m_sym_tvalid``, ``m_sym_tlast``
     - 0 from at most three ``clk`` edges after ``rst_n`` falls
     - 0 until the first symbol after a restart
     - Not affected
     - Not affected
   * - ``pready``, ``pslverr``, ``prdata``
     - An access whose setup phase starts four ``pclk`` cycles or more after
       ``rst_n`` falls, and six or more after ``presetn`` rises, ends in its
       first access-phase cycle with ``pslverr`` = 1, ``prdata`` = 0 and no
       effect.
     - Normal from four ``pclk`` cycles after ``rst_n`` rises
     - 0, no access is accepted
     - An access may start in the first ``pclk`` cycle after ``presetn``
       rises. It waits while the APB side leaves reset and is then performed.
   * - ``irq``
     - Falls within four ``pclk`` cycles
     - 0 until an enabled event
     - 0
     - Follows the enabled status bits within four ``pclk`` cycles

No stream port accepts a transfer while the core is in reset. The APB port
accepts no transfer while the APB side is in reset, and no access is performed
while the core is in reset. Beats transferred on the two or three edges before
tready falls are lost with the rest of the core's contents.
A symbol that the block is offering when the reset takes effect is withdrawn
with ``m_sym_tvalid`` falling before its transfer. This is the only case in
which the block drops tvalid without a transfer. ``m_sym_tdata`` and
``m_sym_tuser`` have no meaning while ``m_sym_tvalid`` is 0.

After a core reset software repeats the setup that it needs (``COMBINE``,
``SEGMENT``, ``IRQ_ENABLE``) and restarts the block. After an APB reset alone
the core has kept its state, and only a write that the reset cut is repeated.

Test ports
----------

In functional mode ``scan_en`` and ``scan_mode`` must be 0. ``scan_in`` is then
ignored and ``scan_out`` is 0. With both at 1 the clocks run at 10 ns, and chain
i shifts from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 are clocked by
``clk`` and chain 7 by ``pclk``. Each flop inverts the data, so a chain of odd
length returns its pattern inverted. ``scan_mode`` also takes both resets
straight from their ports, past the synchronizers.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - APB write to a soft-table bank while a layer reads that bank
     - Each decision of the layer sees the old or the new entry, in any order.
       Software should write a bank only while no layer in the block uses it,
       for example while halted with ``STATUS.busy`` = 0.
   * - APB read of a soft-table entry while a layer reads it
     - The read returns the entry, and the layer is not affected.
   * - Register read or write while the core is in reset
     - An access whose setup phase starts four ``pclk`` cycles or more after
       ``rst_n`` falls, and six or more after ``presetn`` rises, ends in its
       first access-phase cycle with ``pslverr`` = 1, ``prdata`` = 0 and no
       effect.
   * - Access under way when a core reset starts
     - Ends with OKAY if the core performed it before the reset, otherwise with
       ``pslverr`` = 1 and ``prdata`` = 0. A performed write to a register is
       then undone by the reset.
   * - Read acknowledged just before a core reset
     - Ends with OKAY and the right data (the read-data holding register is not
       reset) or with ``pslverr`` = 1 and ``prdata`` = 0. Both are allowed.
   * - Soft-table write cut by a core reset (ended with ``pslverr``)
     - The entry holds the old or the new value. Software must rewrite it.
   * - Access in the first ``pclk`` cycles after ``rst_n`` rises
     - An access whose setup phase starts within four ``pclk`` cycles of
       ``rst_n`` rising ends either way, with ``pslverr`` and no effect or
       performed. Later accesses are performed.
   * - Access cut by ``presetn``
     - The access is abandoned. A write may or may not have been performed, and
       software treats it as not done (a repeated restart or W1C write does no
       harm). No access is repeated or invented. The first access after
       ``presetn`` can take extra wait states while the core side finishes the
       cut handshake.
   * - ``rst_n`` and ``presetn`` together, in any overlap
     - Each has its own effect, and the rules above hold for each.
   * - ``COMBINE`` written while running
     - Every symbol is scaled with the old or the new shift. Subcarrier-layers
       dispatched after the write use the new one. Those in flight may use
       either.
   * - ``SEGMENT`` written while running
     - The new value is used at once by both ingresses and the sequencer. The
       segment in progress may end at either length, may raise smp_frame or
       coef_index and halt, and its symbols and ``m_sym_tlast`` are not
       specified. The block does not hang, and after the next restart it works
       with the new value. Software writes ``SEGMENT`` only while halted.
   * - ``IRQ_STATUS`` write of 1 in the same core cycle as a new event of that
       bit
     - The bit stays 1. The event is not lost.
   * - ``SEG_COUNT`` read while a segment completes
     - Returns the count before or after the event.
   * - ``SAT_COUNT`` update in the same core cycle as a read, a restart or a
       core reset
     - As given in Saturation count.
   * - ``CTRL.restart`` while symbols are in the output FIFO
     - They leave first. The FIFO is not emptied.
   * - ``CTRL.restart`` while a PRB is in process
     - Its subcarrier-layers not yet dispatched are dropped, and the segment
       ends without ``m_sym_tlast``.
   * - ``CTRL.restart`` while a restart is under way
     - The sequence starts again and ends the same way.
   * - ``CTRL.restart`` in the same core cycle as a framing error (possible only
       while running)
     - The error's bit is set. The block ends halted or running, in either
       order. Software that finds it halted restarts again.
   * - Framing errors on both streams in the same cycle
     - Both bits are set and the block halts once.
   * - ``m_sym_tready`` at 0 for a long time
     - Credits stop the sequencer, the buffers fill and the input tready
       signals fall. Nothing is lost.
   * - ``m_sym_tready`` at 0 during a restart
     - The restart still ends within 40 core cycles, because every dispatched
       subcarrier-layer holds a credit for its FIFO entry.
   * - Core reset while a symbol waits for ``m_sym_tready``
     - ``m_sym_tvalid`` falls and the symbol is lost.

Coefficient slots
-----------------

The cases below meet on the slots of the coefficient buffers, four in the
four-PRB build and eight in the eight-PRB derivative. The rows above hold for
both builds.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A coefficient word written into a slot in the core cycle in which the
       block reads that slot's word of the previous PRB
     - Cannot happen in either build. A slot is given back only when the block
       starts on its PRB's last subcarrier-layer, and the first word written
       into it lands at least 43 core cycles after the last read of the PRB
       that held it (*Cranberry-SIC specification*, section Eight-PRB
       derivative).
   * - A PRB's last beat transferred in the core cycle in which another PRB's
       slot is given back
     - Both count, and the number of PRBs held stays the same.
   * - ``SEGMENT`` written while running with eight PRBs held
     - As in the row ``SEGMENT`` written while running above. The PRBs held
       were checked against the old value. Their indexes and ``m_sym_tlast``
       are not specified. These are up to eight PRBs, against four in the
       four-PRB build. Slots are taken and given back per PRB whatever its
       index, so none is lost or taken twice, the block does not hang, and the
       next restart frees them all.
   * - ``SEGMENT`` written while halted with ``STATUS.busy`` = 1
     - The PRBs still processed after the halt were checked against the old
       value. Their indexes and ``m_sym_tlast`` are not specified. Software
       that wants them sent with the old one waits for ``STATUS.busy`` = 0
       before the write. This holds in both builds, for up to eight PRBs in the
       derivative.
   * - ``CTRL.restart`` while eight PRBs are held
     - The PRB in process is cut as in the row ``CTRL.restart`` while a PRB is
       in process, and every PRB held behind it is dropped unread, with one
       partly received. Every slot is free when ``STATUS.halted`` goes to 0,
       and the restart still ends within 40 core cycles. Software that wants
       the held PRBs' symbols waits for ``STATUS.busy`` = 0 before the write.
   * - coef_frame or coef_index with one slot free (seven PRBs held in the
       derivative, three in the four-PRB build)
     - The error lies in the PRB being received, which is dropped at the next
       restart. The PRBs held are processed as far as their samples have
       arrived (see Halted state and restart).
   * - Core reset while eight PRBs are held
     - They are lost with the rest of the core's contents. ``rst_n`` needs no
       more than its 45 ``clk`` cycles, and every slot is free after the
       reset.
   * - ``presetn`` alone while eight PRBs are held
     - The core keeps them and processes them. A restart write cut by the
       reset is treated as in the row Access cut by ``presetn``.
