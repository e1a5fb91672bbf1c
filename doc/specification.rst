===========================
Cranberry-SIC specification
===========================

Cranberry-SIC is the uplink successive-interference-cancellation combiner of the
radio unit SoC. One instance serves a 91-PRB third of a 100 MHz carrier at
30 kHz subcarrier spacing, which is 1,092 subcarriers on 16 beam ports in every
OFDM symbol. For each PRB it detects up to four layers, in the SINR order in
which the channel estimator sends them. For a layer we form the combined symbol
as a weighted sum over the 16 ports and send it to the demapper. We also decide
a hard QAM point or a soft estimate for it, multiply that by the layer's channel
estimates and subtract the product from the buffered samples, so the next layer
of the PRB works on the residual.

The SoC carries six instances. Each is placed flat on ASAP7 with an 889 ps core
clock (1.125 GHz), holds about 50,000 cells and eight SRAM macros, and has its
own APB3 port on an asynchronous 100 MHz clock. Ports, stream formats, framing,
registers and reset behaviour are specified in *Cranberry-SIC interface*. The
Python reference model in ``model/`` is the reference for every arithmetic
result, bit for bit.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ``sample_ingress``
     - Takes the 96-bit sample beats, checks their framing and passes beat b of
       each subcarrier to lane b through a small input FIFO per lane.
   * - ``coef_ingress``
     - Takes the 64-bit coefficient beats, checks their framing and PRB index,
       writes weight and estimate into the owning lane's coefficient buffer and
       keeps each layer's descriptor for the sequencer.
   * - ``lane`` (four)
     - Holds one stream buffer and one coefficient buffer, a complex
       multiply-accumulate for combining and a complex multiply-subtract for
       regeneration. Each handles one of its four ports per cycle.
   * - ``reduce_tree``
     - Adds the four lane partial sums in two levels, with transport registers,
       in the middle of the strip.
   * - ``slicer``
     - Scales, rounds and saturates the sum to the 16-bit combined symbol,
       flags a symbol whose I or Q part saturates, and decides the 6-bit
       regenerated symbol, hard or from the soft table.
   * - ``symbol_broadcast``
     - Carries the regenerated symbol back to the four lanes through registers.
   * - ``sym_egress``
     - Output FIFO of eight symbols and the AXI4-Stream master. Returns credits
       to the sequencer, counts the saturated symbols of each segment and
       holds ``SAT_COUNT``.
   * - ``sequencer``
     - Starts PRBs, dispatches subcarrier-layers, owns the stream-buffer slot
       schedule and holds the configuration and status registers.
   * - ``apb_bridge``
     - APB3 slave in the ``pclk`` domain. Every access crosses into the core
       domain, where all registers live.
   * - wrappers
     - ``clock_gate``, ``sync_cell``, ``reset_sync``, ``stream_buffer`` and
       ``coef_buffer``. Only these instantiate kit cells or macros.

Processing order
================

Work goes PRB by PRB. A PRB is started when all four lanes hold its 12 sample
words and its last coefficient beat (the one with ``s_coef_tlast``) has been
accepted. Within a PRB the layers are taken in the order received, and within a
layer the subcarriers 0 to 11 in order. We call one subcarrier of one layer a
subcarrier-layer. It takes four cycles, because each lane feeds one of its four
ports per cycle into the combining pipeline and, 17 cycles later, into the
regeneration pipeline.

A full segment of 91 PRBs with four layers is 91 x 12 x 4 = 4,368
subcarrier-layers, or 17,472 cycles in steady state. An OFDM symbol at 30 kHz
lasts 35.7 us on average, which is 40,178 cycles at 1.125 GHz, so the block
uses 43% of the time available. The workload run of the testbench measures this
figure as ``symbol_cycles``.

The sequencer is the only place that stops. It dispatches a subcarrier-layer
only while it holds a credit, which is a free entry in the output FIFO that no
dispatched subcarrier-layer has claimed yet. Once dispatched, a
subcarrier-layer goes through the whole pipeline at fixed latency.
``m_sym_tready`` therefore only pops the output FIFO and never reaches the
lanes. About four subcarrier-layers are between dispatch and the FIFO at full
rate, so eight entries keep the rate with an always-ready demapper.

After a core reset or a framing error the block is halted and waits for a
restart from software. The rule is in *Cranberry-SIC interface*, section
Halted state and restart.

Pipeline
========

Stream-buffer slots
-------------------

The stream buffer is single ported, so every four-cycle frame has four fixed
slots in each lane.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Slot
     - Access
   * - 0
     - Read the subcarrier that starts its combine.
   * - 1
     - Read the subcarrier that starts its regeneration (the same word again,
       17 cycles later).
   * - 2
     - Write one sample word from the lane's input FIFO.
   * - 3
     - Write back the residual of the subcarrier that has finished its
       regeneration.

Reading the word a second time saves a delay line of five 128-bit words per
lane. Sample input can run at one beat per cycle, because each lane then
receives one beat per frame. The last layer of a PRB is neither regenerated nor
written back, since nothing reads its residual. The PRB's 12 words are freed
after that layer's last read.

Loop budget
-----------

The loop from a subcarrier's combine read to its write-back must take at most
24 cycles. We count clock edges from the one at which the stream buffer samples
the combine read address (edge 0).

.. list-table::
   :header-rows: 1
   :widths: 70 12 18

   * - Stage
     - Cycles
     - Last edge
   * - SRAM read, register at the macro pins, register at the multipliers
     - 2
     - 2
   * - Four ports through the two-stage combine multiplier, then accumulate
     - 6
     - 8
   * - Lane output register, two adder levels with transport registers
     - 3
     - 11
   * - Scale, round and saturate, decide, register
     - 3
     - 14
   * - Broadcast to the lanes
     - 2
     - 16
   * - Four ports through the two-stage regeneration multiplier, subtract and
       saturate
     - 6
     - 22
   * - Write-back, sampled by the stream buffer in slot 3
     - 1
     - 23

The regeneration read is sampled on edge 17 (slot 1). Its word is in the pin
register from edge 18 to edge 22, which is exactly while ports 0 to 3 are
subtracted, and the next subcarrier's regeneration read replaces it on edge 22.
The write-back lands on edge 23, one cycle inside the budget, so a stage can be
added only where another is removed. The next layer reads the same subcarrier 48
cycles after this one did, 25 cycles after the write-back.

The RTL carries two assertions on every subcarrier. Every write-back comes 23
cycles after the combine read of the same address, and no combine read hits an
address whose write-back is still pending.

Coefficient registers
---------------------

Weights and estimates are constant over a PRB. Each lane keeps the four weights
of the layer that it is combining and the four estimates of the layer that it is
regenerating in registers. Both sets are loaded from the coefficient buffer at
layer boundaries, never two reads in one cycle. Each lane reads four weights for
every layer and four estimates for every regenerated layer. The last layer of a
PRB is not regenerated, so a PRB of L layers takes 8L - 4 reads per lane (28 at
four layers).
Two sets are needed because regeneration runs 17 cycles behind combining, so
across a layer boundary a lane combines one layer while it still regenerates the
previous one.

Saturation flag and count
-------------------------

The flag is formed in the slicer's scale stage. Each part's value is taken from
the rounding registers, shifted by the registered shift and compared with the
16-bit range, and the flag is registered at the same edge as the symbol's I and
Q parts. It adds no stage to the loop budget. The constraints group every path
that starts or ends at the reduction tree or the broadcast registers as
``network`` (see Timing plan). The tree's outputs still load only the rounding
registers, and the flag register drives only the output FIFO, so no path of
that group gains a load or a stage.

The flag travels with its symbol as one more bit of each output FIFO entry and
one more bit beside the stream's output data register, loaded with them. It is
not a port. ``sym_egress`` keeps a 13-bit running count, which goes up at each
transfer of a flagged symbol. At the transfer of the symbol with
``m_sym_tlast`` the running count, with that symbol's flag added, is loaded
into ``SAT_COUNT`` and the running count returns to 0. The cycle in which a
write of 1 to ``CTRL.restart`` is performed clears the running count. The
sequencer returns ``SAT_COUNT`` at 0x020 through its register read mux, with
bits 31:13 at 0. The cycles of these updates are given in *Cranberry-SIC
interface*, section Saturation count. The RTL asserts at every transfer of a
saturated symbol that the running count plus the flag stays within 6,152. A
write of ``SEGMENT`` made while the block runs, or while it is halted with PRBs
still processed, can lengthen the segment, so every performed write of
``SEGMENT`` disarms the check until the next restart or core reset.

Version 3 adds ``IRQ_STATUS.seg_sat``. The sequencer sets it with seg_done, from
the segment end that ``sym_egress`` registers for seg_done, when ``SAT_COUNT``
is not 0. ``SAT_COUNT`` already holds the segment's count in that cycle, so the
flag needs only a compare of the 13 bits with 0 and no new signal from
``sym_egress``. Its enable is ``IRQ_ENABLE`` bit 5, and the pair joins the OR
that forms the interrupt.

Both counts sit behind clock gates of their own, listed in Clocks, resets and
crossings. The running count's gate opens for the transfer of a flagged symbol
or of the last symbol, for a restart and in reset. The gate of ``SAT_COUNT``
opens for the transfer of the last symbol and in reset. Both are reset
synchronously by the core reset.

**Cost in cells** (synthesis of the version 2 RTL): 142 cells, 20.7 um2. These
are the 35 new flops, the two new clock gates and the 105 cells that feed only
them. Another 13 cells of the register read mux take a ``SAT_COUNT`` bit among
their inputs.

Number formats
==============

All values are two's complement. I and Q have the same format.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Quantity
     - Bits
     - Note
   * - Sample, weight, estimate
     - 12
     - From the streams
   * - Residual in the stream buffer
     - 16
     - The sample shifted left by 4 at first
   * - Product of a weight and a residual
     - 28
     -
   * - Lane partial sum, four ports
     - 31
     - Full precision
   * - Total sum, 16 ports
     - 33
     - Full precision
   * - Combined symbol
     - 16
     - Output on ``m_sym_tdata``
   * - Regenerated symbol
     - 6
     - In half grid steps
   * - Regeneration product with exponent
     - 21
     -
   * - Residual before saturation
     - 22
     -

The sums can't overflow. A port term ``wI*rI - wQ*rQ`` lies within +-134,215,680
(below 2^27), four ports within 2^29 and 16 ports within 2^31, so the 31-bit and
33-bit widths each keep one spare bit.

Arithmetic
==========

Every operation below is exact integer arithmetic on the widths given. ``>>>``
is an arithmetic right shift, which rounds toward minus infinity, and
``sat16(v)`` clamps v to the range -32,768 to 32,767. ``sI``, ``sQ`` and the
like name the I and Q parts of a complex value.

Order of operations
-------------------

For one PRB with layers 0 to L-1 (L from 1 to 4), weights ``w[l][p]``,
estimates ``h[l][p]`` and samples ``x[k][p]`` (subcarrier k from 0 to 11, port p
from 0 to 15):

::

    r[k][p] = x[k][p] << 4                          for every k and p
    for l in 0 .. L-1
        for k in 0 .. 11
            y = combine(w[l], r[k])
            z = scale(y, COMBINE.shift)
            send z with layer tag of l and index 12 * prb + k
            if l < L-1
                s = decide(z, descriptor of l)
                r[k][p] = regenerate(r[k][p], h[l][p], s, exponent code of l)
                                                    for every p

The descriptor of a layer is the one of its port 0 (see *Cranberry-SIC
interface*, section Coefficient stream).

Residual
--------

The residual starts as the sample shifted left by four bits,
``r = x << 4``, per I and Q. For example the sample (-3, 5) becomes the
residual (-48, 80). A full-scale sample 2,047 becomes 32,752.

Combining
---------

The combined sum is a complex multiply-accumulate over the 16 ports, with no
conjugate::

    yI = sum over p of (wI[p] * rI[p] - wQ[p] * rQ[p])
    yQ = sum over p of (wI[p] * rQ[p] + wQ[p] * rI[p])

Each lane forms the 31-bit sum of its four ports and the reduction tree adds the
four lane sums to the 33-bit total. Nothing is rounded on the way.

Example, with every weight zero but those of ports 0 and 5:

.. list-table::
   :header-rows: 1

   * - Port
     - Weight (I, Q)
     - Sample (I, Q)
     - Residual (I, Q)
     - Term (I, Q)
   * - 0
     - (100, -50)
     - (20, 30)
     - (320, 480)
     - (56,000, 32,000)
   * - 5
     - (-7, 3)
     - (-100, 41)
     - (-1,600, 656)
     - (9,232, -9,392)
   * - Sum
     -
     -
     -
     - (65,232, 22,608)

Scaling
-------

The combined symbol is the sum shifted right by ``COMBINE.shift`` (0 to 31),
rounded half up and saturated, per I and Q::

    z = sat16((y + (shift > 0 ? 2^(shift-1) : 0)) >>> shift)

The addition is done at 34 bits, so it can't wrap. Half up means that a value
exactly halfway between two integers goes to the larger one, also for negative
values.

.. list-table::
   :header-rows: 1

   * - y
     - shift
     - z
     - Note
   * - 65,232
     - 6
     - 1,019
     - 1,019.25 goes to 1,019
   * - 22,608
     - 6
     - 353
     - 353.25 goes to 353
   * - 3
     - 1
     - 2
     - 1.5 rounds up
   * - -3
     - 1
     - -1
     - -1.5 rounds up to -1
   * - 32,768
     - 16
     - 1
     - 0.5 rounds up
   * - -32,768
     - 16
     - 0
     - -0.5 rounds up to 0
   * - -32,769
     - 16
     - -1
     -
   * - 40,000
     - 0
     - 32,767
     - Saturated
   * - -5,000,000
     - 4
     - -32,768
     - Saturated
   * - 65,534
     - 1
     - 32,767
     - Exactly 32,767, not saturated
   * - 65,535
     - 1
     - 32,767
     - Saturated from 32,768
   * - -65,538
     - 1
     - -32,768
     - Saturated from -32,769

A part is saturated when the shifted value, before ``sat16``, lies above 32,767
or below -32,768. A value of exactly 32,767 or -32,768 passes unchanged and is
not saturated. A symbol is flagged when its I part, its Q part or both are
saturated, and ``SAT_COUNT`` counts the flagged symbols of a segment (see
*Cranberry-SIC interface*, section Saturation count).

Hard decision
-------------

The constellation grid lies in the combined symbol. Level a (odd) sits at
``a * 512``, so the decision boundaries are the multiples of 1,024. With
L = 2, 4, 8 and 16 levels per axis for QPSK, 16QAM, 64QAM and 256QAM, each axis
is decided on its own::

    a = 2 * (z >>> 10) + 1,  then clamped to [-(L-1), L-1]
    s = 2 * a

The regenerated symbol s is in half grid steps and fits 6 bits (+-2 for QPSK,
up to +-30 for 256QAM). A value on a boundary goes to the level above it.

.. list-table::
   :header-rows: 1

   * - z
     - Modulation
     - z >>> 10
     - a
     - s
   * - 700
     - QPSK
     - 0
     - 1
     - 2
   * - -5,000
     - QPSK
     - -5
     - -1 (clamped from -9)
     - -2
   * - 2,100
     - 16QAM
     - 2
     - 3 (clamped from 5)
     - 6
   * - -600
     - 16QAM
     - -1
     - -1
     - -2
   * - 1,024
     - 64QAM
     - 1
     - 3
     - 6
   * - -1,025
     - 64QAM
     - -2
     - -3
     - -6
   * - 0
     - 256QAM
     - 0
     - 1
     - 2
   * - -20,000
     - 256QAM
     - -20
     - -15 (clamped from -39)
     - -30

Soft decision
-------------

A layer with the soft bit set takes its regenerated symbol from the soft table
instead. The table has four banks of 64 six-bit entries, loaded over APB, and
the layer's descriptor names the bank. The same bank serves I and Q::

    idx = clamp(z >>> 8, -32, 31)
    s   = table[bank][idx mod 64]

``idx mod 64`` is the 6-bit two's complement of idx, so entries 0 to 31 serve
z from 0 to 8,191 and entries 32 to 63 serve z from -8,192 to -1. Values beyond
that use the end entries. The entry is a 6-bit signed value used as s. The
modulation field is not used by a soft layer, and the bank field is not used by
a hard layer.

.. list-table::
   :header-rows: 1

   * - z
     - z >>> 8
     - idx
     - Entry
     - APB address in bank 2
   * - 0
     - 0
     - 0
     - 0
     - 0x600
   * - 1,000
     - 3
     - 3
     - 3
     - 0x60C
   * - -1
     - -1
     - -1
     - 63
     - 0x6FC
   * - -257
     - -2
     - -2
     - 62
     - 0x6F8
   * - 9,000
     - 35
     - 31
     - 31
     - 0x67C
   * - -20,000
     - -79
     - -32
     - 32
     - 0x680

Regeneration
------------

Each port p of a layer that is not the PRB's last is updated with that port's
estimate h, the layer's regenerated symbol s and the layer's exponent code c
(0 to 3)::

    gI = (hI * sI - hQ * sQ) * 2^c
    gQ = (hI * sQ + hQ * sI) * 2^c
    rI = sat16(rI - gI)
    rQ = sat16(rQ - gQ)

The product g fits 21 bits (its magnitude is at most 131,040 x 8) and the
difference is formed at 22 bits before saturation. Because s counts half grid
steps, this is the product ``(h * s * 2^e) >> 1`` with ``e = c + 1``. That
product is always even, so rounding never acts here.

.. list-table::
   :header-rows: 1

   * - r (I, Q)
     - h (I, Q)
     - s (I, Q)
     - c
     - g (I, Q)
     - New r (I, Q)
   * - (5,000, -20,000)
     - (1,000, -500)
     - (2, -6)
     - 1
     - (-2,000, -14,000)
     - (7,000, -6,000)
   * - (32,752, 32,752)
     - (2,047, 0)
     - (2, 2)
     - 3
     - (32,752, 32,752)
     - (0, 0)
   * - (-30,000, 1,000)
     - (2,047, 0)
     - (2, 2)
     - 3
     - (32,752, 32,752)
     - (-32,768, -31,752), I saturated

Exponent codes
--------------

The exponent code lets a 12-bit estimate cancel a layer of any modulation up to
the samples' full scale (32,752 in residual units). At code 0 a full-range
estimate cancels a QPSK point only up to 2,047 x 2 = 4,094, an eighth of full
scale.

.. list-table::
   :header-rows: 1

   * - Code c
     - Factor
     - Meant for
     - Largest product with a full-range estimate
   * - 3
     - 8
     - QPSK
     - 2,047 x 2 x 8 = 32,752
   * - 2
     - 4
     - 16QAM
     - 2,047 x 6 x 4 = 49,128
   * - 1
     - 2
     - 64QAM
     - 2,047 x 14 x 2 = 57,316
   * - 0
     - 1
     - 256QAM
     - 2,047 x 30 = 61,410

The code is a free field of the descriptor. The channel estimator scales the
estimates to suit the code that it sends, and nothing in the block ties the
code to the modulation.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 22 15 45

   * - Wrapper
     - Macro
     - Size (um)
     - Use
   * - ``stream_buffer``
     - ``fakeram_256x128``, single port
     - 16.72 x 84.0
     - Ring of 256 subcarrier words of the lane's four ports (21 whole PRBs)
   * - ``coef_buffer``
     - ``fakeregfile_64x64``, two port
     - 8.36 x 28.0
     - Four PRB slots x four layers x four ports, address
       {slot[1:0], layer[1:0], port[1:0]}

A stream-buffer word holds port j of the lane (j from 0 to 3) in bits
[32j+31:32j], with I in the low half and Q in the high half. A
coefficient-buffer word holds the weight in bits 23:0 and the estimate in bits
47:24 (I low, Q high), and bits 63:48 are written as zero. The coefficient
buffer keeps four PRB slots, the one being processed and three ahead, and a slot
is freed after its PRB's last read.

Both macros have their pins on one long edge on M4, an access time of 218 ps
and only a typical timing view, so sign-off derates them by 10%. They have no
GDS. The kit's behavioural models don't match their LEF (the register file's
model has other ports and the RAM's model ORs writes), so the project keeps its
own models in ``macros/``. Their read data is registered at the edge that
samples the read and holds until the next read, a masked write changes only the
bits whose mask bit is 1, and the contents start unknown. Figures that depend on
these models are estimates.

Clocks, resets and crossings
============================

``clk`` runs everything but the APB side of ``apb_bridge`` and the ``irq``
output register, which run on ``pclk``. The two clocks are asynchronous.

Each reset input passes through its own ``reset_sync``, two plain flops with no
asynchronous clear, so the reset is asserted and released on a clock edge and
the clock must run while it is held. Every other flop is reset synchronously
from its domain's synchronized reset. There is no asynchronous set or clear
anywhere else, because ASAP7's scan flop has none and a handshake output must
change only on an edge. A few registers are left out of the reset: the soft
table, the core's APB read-data holding register and datapath registers whose
content is qualified by a valid bit that is reset.

An APB access is held in ``pclk`` flops while a four-phase request and
acknowledge cross through ``sync_cell`` pairs. The core side performs the access
in one cycle and holds the read data in core flops until the APB side has seen
the acknowledge. The core's reset state reaches the APB side through another
``sync_cell``, which lets the bridge end accesses at once while the core is in
reset. The interrupt is the OR of the enabled status bits, formed in the core
and passed through a ``sync_cell`` to the ``pclk`` output register.

Clock gates sit on each lane's datapath (for idle lanes) and on the larger
groups of registers that load under an enable. ASAP7 has no flop with an enable,
so such a register would otherwise be a flop and a feedback mux, clocked in
every cycle whether it loads or not. Each gate is a ``clock_gate``, and its
enable is formed from registers in a few levels of logic, except at the gates
that ``m_sym_tready`` reaches, given below. A gate whose registers have a reset
also opens in reset, so a synchronous reset reaches them, and so does the
lane's datapath gate. The other gates open only for a load. The soft table, for
example, has no reset and keeps its contents over a core reset. In
``shift`` mode ``scan_en`` opens every gate.

.. list-table::
   :header-rows: 1
   :widths: 16 26 34 24

   * - Unit
     - Gate
     - Registers (flops)
     - Opens for
   * - ``lane`` (each)
     - ``u_gate``
     - The multiply, accumulate and subtract pipeline (478)
     - Lane active, or reset
   * - ``lane``
     - ``g_phase[0]`` to ``g_phase[3]``
     - Registers that load in one phase of the frame: ``lane_symbol`` and
       write-back port 1 (46); ``combine_word``, ``partial_i``, ``partial_q``
       and write-back port 2 (222); ``regen_word`` and write-back port 3 (160);
       write-back port 0 (32)
     - Lane active and the phase
   * - ``lane``
     - ``g_coefficient[p]``, two gates
     - ``weight[p]`` and ``estimate[p]`` (24 each)
     - The load of that port's weight or estimate
   * - ``lane``
     - ``u_beat_gate``
     - ``hold_addr``, ``hold_data`` (104)
     - A sample beat for the lane
   * - ``sample_ingress``
     - ``u_tag_gate``, ``u_steer_gate``
     - Tagged beat (109), beat to the lanes (104)
     - A beat taken, a tagged beat
   * - ``coef_ingress``
     - ``u_tag_gate``, ``u_write_gate``
     - Tagged beat (81), coefficient-buffer write address and data (54)
     - A beat taken, a tagged beat
   * - ``coef_ingress``
     - ``u_descriptor_gate``
     - Descriptor table, first descriptor and layer counts (168)
     - A tagged beat of port 0 or with ``s_coef_tlast``
   * - ``sym_egress``
     - ``g_entry[0]`` to ``g_entry[6]``
     - One output FIFO entry each, with its saturation flag (47)
     - A push into that entry
   * - ``sym_egress``
     - ``u_output_gate``
     - ``m_sym_tdata``, ``m_sym_tuser`` and the saturation flag (46)
     - A symbol moving into the output register
   * - ``sym_egress``
     - ``u_running_gate``
     - Running saturation count (13)
     - A transferred symbol that is flagged or last, a restart, or reset
   * - ``sym_egress``
     - ``u_sat_gate``
     - ``SAT_COUNT`` (13)
     - A transferred last symbol, or reset
   * - ``sequencer``
     - ``u_config_gate``
     - Configuration registers (17)
     - A write to one of them, or reset
   * - ``sequencer``
     - ``u_position_gate``
     - Next PRB, layer and subcarrier to dispatch (37)
     - A start, a dispatch, a restart, or reset
   * - ``sequencer``
     - ``u_stage_gate``
     - Frame stages (195)
     - Phase 0, or reset
   * - ``slicer``
     - ``g_bank[0]`` to ``g_bank[3]``
     - One soft-table bank each (384)
     - A write to that bank
   * - ``apb_bridge``
     - ``u_hold_gate``
     - ``read_hold``, ``error_hold`` (33)
     - A register access

Of the 8,528 registers, 7,671 sit behind a gate. The other 857 are clocked in
every cycle: the reduction tree, the slicer's pipeline and the broadcast, the
pin registers of the streams, counters, valid bits and handshakes, and the
``pclk`` side of the bridge.

The enables of the output gate and of the two saturation-count gates in
``sym_egress`` depend on ``m_sym_tready``, so that input's budget ends at these
gates, which are clocked ahead of the registers behind them. It also reaches the
data inputs of the running count and ``SAT_COUNT`` behind the two new gates,
and of the FIFO's read pointer, count and credits and the output register's
valid and last flops. Section Timing plan lists them all.

The minimum reset lengths follow from these crossings. The core reset must last
four ``pclk`` periods (40 ns), which is 45 ``clk`` cycles at 889 ps and 50 at
800 ps, so that the APB side always sees it through its synchronizer and drops
any request before the core leaves reset.
``presetn`` must last four ``pclk`` cycles. *Cranberry-SIC interface*, section
Resets, gives what each reset does at the ports.

Test
====

Every flop except the four in the reset synchronizers is on one of eight scan
chains. Seven are in the core domain, balanced within 10% of each other, and one
is in the ``pclk`` domain. The layout's scan stage swaps the flops for scan
flops after the floorplan and stitches the chains by location after the first
global placement. The RTL ties ``scan_out`` to 0 and leaves ``scan_in`` unread
until then. Within a chain the flops behind one clock gate are threaded
together, so a shift path crosses from one gate's branch of the tree to
another's about once per gate that the chain passes, 12 to 23 times in each core
chain of release 1.1. Such a crossing adds the skew between the branches to the
path's hold requirement.

ASAP7's scan flop has only an inverted output, so each flop inverts the data
that passes through it. A pattern comes out of a chain of n flops inverted when
n is odd.

``scan_mode`` makes each ``reset_sync`` pass its reset input straight through,
and gates ``scan_in`` and ``scan_out``, so both are constant in ``func``. In
``func`` the constraints hold ``scan_en`` and ``scan_mode`` at 0 by case
analysis. In ``shift`` they hold both at 1, hold ``rst_n`` at 0 and
``presetn`` at 1 as the test controller does while the chains shift, and clock
``clk`` and ``pclk`` at 10 ns. Every flop takes its reset through its data
input, which ``scan_en`` deselects, so the chains shift through the reset. The
shift constraints also hold every clock gate's enable at 1. The kit's gate model
takes its output from the enable alone, although ``scan_en`` opens the gate, and
with ``rst_n`` at 0 the enables of the soft-table banks and the APB read hold
are constant 0, so the analysis would otherwise stop their clocks. The layout
stages time the shift mode with ``rst_n`` at 1 instead, which keeps every
functional path live and so times all that the test procedure's mode times and
more. The sign-off and the hand-off SDC use the procedure's mode. A scan-shift
simulation of the final netlist flushes a pattern through every chain, once
with ``rst_n`` at 0 and once at 1.

Since both modes hold ``scan_en`` constant, neither times the tree that carries
it to every scan flop's SE pin and every clock gate's test enable. The tester
switches ``scan_en`` between the last shift and the capture, and again after it,
with the shift clocks stopped or at 10 ns. It must keep ``scan_en`` stable from
the end of its 4.5 ns budget until the next clock edge at every flop. A check of
its own times the tree in the shift mode with the case analysis lifted, against
that budget at both corners. The tree's latest arrival and transition are given
with the measured figures.

Floorplan
=========

The block fills a slot in the baseband stripe between the front end to the
north and the demapper to the south, so its outline is long in x.

Outline
-------

The outline is 4:1 with a starting utilization of 46%, counting cells and macros
over the core area. The macros take

    4 x 16.72 x 84.0 + 4 x 8.36 x 28.0 = 5,617.9 + 936.3 = 6,554.2 um2.

Before synthesis we estimated about 7,000 um2 of cells for 50,000 cells, which
gave a core of about 343 x 86 um. The trial synthesis at four lanes gave
37,036 cells and 5,522 um2, a quarter fewer cells than planned, so the planned
size is corrected to about 37,000 cells (the lane decision is in the runs
record of the trial synthesis).

The floorplan counts the netlist that placement receives. The plain flops are
counted at the size of the scan flops that replace them, and the tap cells by
their spacing, which gives 6,393 um2 of cells. At 4:1 and 46% the core would be

    (6,393 + 6,554.2) / 0.46 = 28,146 um2, so H = sqrt(28,146 / 4) = 83.9 um,

which is lower than the 84.0 um stream buffers. The core height is therefore
raised to the buffers' height on the row grid, 312 rows or 84.24 um, and the
width kept at four times that:

.. list-table::
   :header-rows: 1

   * - Outline at RTL freeze
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Core
     - 336.96
     - 84.24
     - 28,386
   * - Die (1.08 um margin)
     - 339.12
     - 86.40
     - 29,300

The starting utilization is then 45.5% (measured on the floorplan with scan
flops and taps), 0.5 points under the target. This is the nearest to 46% that
upright stream buffers allow, and it holds only while the cells stay below
about 6,700 um2. The design review table keeps this case.

Macro placement
---------------

ASAP7 is a FinFET process whose gates all run one way, so macros are placed
unrotated or mirrored (R0, MX, MY, or R180, which mirrors both ways) and never
rotated by 90 degrees. A stream buffer therefore stands upright, 84 um tall in a
core of 84.24 um. It sits 0.024 um above the core's south edge, where its M4 pins
fall on the M4 track grid, which the router needs to reach them. The part
rows at its two ends are blocked, because they are too short for a tap cell. The buffers keep a 2 um halo on their long sides.

The lanes lie west to east in order, lane 0 at the west end. Each stream buffer
has its pin edge facing its lane's datapath, and the west lanes mirror the east
ones. From west to east the strip holds:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Region
     - Width (um)
     - Content
   * - Lane 0 stream buffer
     - 20.7
     - Mirrored (MY), pins to the east
   * - Lane 0 datapath
     - 52.1
     - Multipliers next to the buffer pins, coefficient buffer at the south edge
   * - Lane 1 stream buffer
     - 20.7
     - Mirrored (MY), pins to the east
   * - Lane 1 datapath
     - 52.1
     -
   * - Middle
     - 52.1
     - Ingress registers under the north pins, reduction tree, slicer,
       sequencer, output FIFO above the south pins
   * - Lane 2 datapath
     - 52.1
     -
   * - Lane 2 stream buffer
     - 20.7
     - Unrotated (R0), pins to the west
   * - Lane 3 datapath
     - 52.1
     -
   * - Lane 3 stream buffer
     - 20.7
     - Unrotated (R0), pins to the west

A buffer region is the macro plus its two halos (16.72 + 2 x 2 um). The five
cell regions share the remaining 260.6 um evenly, which assumes that the cells
divide roughly evenly between the four lanes and the middle. The trial synthesis
gives the real split. The middle of lane 0's datapath then lies about 125 um
from the middle of the strip.

The coefficient buffers stand upright near the south edge, one under each lane's
datapath, with their pins facing that lane's multipliers. They keep a 2 um halo,
and a channel to the core edge narrower than a row gets a hard blockage.

The stream buffers block M1 to M4 over nearly the full core height. Every net
between a lane and the middle, and every net from the west-edge pins, crosses
one or two of them on M5 to M7. A crossing is at most 20.7 um long with no room
for a buffer inside it, which the timing plan allows for.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Signal pins
   * - North, middle
     - Sample and coefficient streams
     - 166
   * - South, middle
     - Symbol stream
     - 48
   * - West
     - ``clk``, ``pclk``, ``rst_n``, ``presetn``, APB, ``irq``, scan
     - 104

The 166 north pins at a pitch of 0.3 um take about 50 um, which is the width of
the middle region. The west edge has 0.8 um per pin.

Clocking plan
=============

``clk`` enters at the west edge. A trunk of three large buffers with a non-default rule on
the upper signal layers takes it to the middle of the strip, where the tree
starts. The kit's width table allows no double width on M5 to M7, so the rule
takes the next legal widths (0.12 um on M5, 0.16 um on M6 and M7) with 0.072 um
spacing. Both halves of the strip then see the same
latency from the tree root. Skew must stay within 80 ps over every core register
and the macros' clock pins, and the registers on port paths must lie within
44 ps (5% of the period) of the mean arrival. The stream buffers' clock pins are
at the north end of their pin edges and the coefficient buffers' at the north
end of theirs. Clock buffers are LVT, and the trees are built without SLVT.

The SRAM models ask 50 ps of hold at every input, where a register asks a few.
Their inputs have over 100 ps of setup slack at SS, so the SRAMs are clocked
ahead of the registers instead of padding hundreds of data paths with delay.
Each SRAM clock pin has a buffer of its own beside the macro, fed from the
ungated tree at the depth whose early edge at SS lies nearest to 25 ps before
the registers' mean early edge, through a second buffer beside that net's
driver. Arrivals are taken as the skew is measured, each edge without its
derate, and a depth is kept only if the spread from the earliest early edge to
the latest late edge stays within 68 ps. The choice is made with the wire values
of the upper layers on which the clock is routed, since the feed wires are long.
Only one net per depth is tried, so the aim is met roughly. The lead counts
against the skew, which from release 1.4 is held to 75 ps at SS, so that a spare
flop joined to a leaf by a later fix keeps within the 80 ps limit (section Spare
cells and metal changes).

``pclk`` drives only the APB side of the bridge, the ``irq`` register and their
scan chain, and gets a small tree of its own. Each clock gate is placed near
the registers that it drives, and its branch is balanced with the rest of its
tree.

Timing plan
===========

Every path in the ``clk`` domain is a single-cycle path at 889 ps. There are no
multicycle or false paths inside it. Setup is met at the slow corner (SS,
0.63 V, 100 C) with 5% OCV and 27 ps of uncertainty, and hold at the fast corner
(FF) with 8 ps. Synthesis maps to LVT, and SLVT cells go only where a path
needs them, at most 35% of all cells. After the clock tree and again after
routing, every cell other than the clock network moves to the highest threshold
(RVT, LVT, SLVT) that its setup slack allows, with 35 and 30 ps kept, so most
cells end at RVT and leak far less at SS.

The reduction and broadcast paths form their own path group (``network`` in
the constraints): the lane output registers to the reduction tree, the tree's
transport registers to the slicer, and the slicer through the broadcast
registers to the lanes. A lane's datapath lies up to about 125 um from the
middle, so a path that covers that distance gets a register at each end and
little logic between them. The group is reported at both corners, and every
run records its longest routed net.

The SRAM read takes the access time of 218 ps plus the 10% derate, 240 ps, and
lands in the register at the macro pins. The register at the multipliers gives
the wire past the macro a cycle of its own.

Port budgets are the share of the period outside the block, for inputs and
outputs alike.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Budget outside
   * - North
     - ``s_smp_*``, ``s_coef_*``
     - ``clk``
     - 355 ps
   * - South
     - ``m_sym_*``
     - ``clk``
     - 340 ps
   * - West
     - APB and ``irq`` in ``func``, scan in ``shift``
     - ``pclk`` (10 ns), and every clock at 10 ns in ``shift``
     - 4.5 ns

Every stream input except ``m_sym_tready`` goes straight to a flop near its pin,
and every stream output comes from one, so a north input keeps
889 - 355 - 27 = 507 ps inside the block before OCV, and a south output 522 ps.
Ports are driven by ``BUFx2_ASAP7_75t_L`` and load 5 fF in every mode.

``m_sym_tready`` pops the output FIFO, and its path ends at the registers and
clock gates of ``sym_egress`` in the table below. A transfer moves the ring's
read pointer and count, returns a credit, reloads the output register's valid
and last flops and sets ``segment_done``. The input also reaches the enables of
the output gate and the two saturation-count gates, and the data inputs of the
26 flops of the running count and ``SAT_COUNT``, whose next values the RTL forms
from the transfer as well as behind the gates. The input's cone holds 89 cells
in the synthesized netlist (90 in the final netlist, port buffer included),
against 35 in release 1.1, where it ended at the first 14 endpoints of the
table.

.. list-table::
   :header-rows: 1

   * - Register or gate
     - Reached at
     - Count
     - Through
   * - ``u_sym_egress.read_ptr``
     - Register data
     - 3
     - ``take_head``
   * - ``u_sym_egress.count``
     - Register data
     - 3
     - ``take_head``
   * - ``u_sym_egress.credits``
     - Register data
     - 4
     - ``pop``
   * - ``u_sym_egress.m_sym_tvalid``
     - Register data
     - 1
     - ``output_free``
   * - ``u_sym_egress.m_sym_tlast``
     - Register data
     - 1
     - ``output_free``
   * - ``u_sym_egress.segment_done``
     - Register data
     - 1
     - ``pop``
   * - ``u_sym_egress.u_output_gate``
     - Clock-gate enable
     - 1
     - ``take_head``
   * - ``u_sym_egress.u_running_gate``
     - Clock-gate enable
     - 1
     - ``pop``
   * - ``u_sym_egress.u_sat_gate``
     - Clock-gate enable
     - 1
     - ``segment_end``
   * - ``u_sym_egress.sat_running``
     - Register data
     - 13
     - ``pop``, ``segment_end``
   * - ``u_sym_egress.sat_count``
     - Register data
     - 13
     - ``segment_end``

A register's count is in flops. ``pop`` is a transfer, ``output_free`` is
``pop`` or an empty output register, ``take_head`` is ``output_free`` with a
symbol in the ring, and ``segment_end`` is the transfer of a last symbol.

``rst_n`` and ``presetn`` are asynchronous inputs. Their paths to the first
flop of their ``reset_sync`` are bounded by a ``set_max_delay`` of one period of
that flop's clock and get no port budget. Paths between ``clk`` and ``pclk``
are bounded by ``set_max_delay -datapath_only`` of one core period (889 ps)
instead of being cut. The core samples the held APB fields two core cycles or
more after their request starts to cross, and the APB side takes the held read
data only after the acknowledge has passed its synchronizer, so the bound keeps
these wires and the synchronizer inputs short with margin to spare. The
constraints give the reason beside each of these.

Power grid
==========

The supply nets are ``VDD`` and ``VSS``. The grid has the cell rails on M1 and
M2, straps on M5 to M7 and straps on M8 and M9, with the block's supply pins on
M9, where the SoC grid lands. Signals are routed on M1 to M7 only.

Standing upright, each macro has its M4 supply strips running east to west
(every 0.768 um per net on the stream buffer), so the vertical M5 straps cross
them and connect through vias. The M5 pitch over the macros is chosen so that
every macro, including the 8.36 um wide coefficient buffers, is crossed by at
least two straps of each net.

Static drop must stay within 2% on each rail, which is 14 mV at the 0.70 V of
the typical corner. The analysis counts 3 mW for each stream buffer and 1 mW for
each coefficient buffer, 16 mW in all, which are estimates. The SoC grid's own
drop adds to the block's.

Size and lane count
===================

The lane count ``LANES`` is the size lever. With L lanes each lane owns
ceil(16/L) ports and a subcarrier-layer takes that many cycles. The pipeline
above meets the 24-cycle loop only at four lanes. At three lanes the loop takes
about 26 cycles and at two about 30, a lane's word needs two stream-buffer
macros, and at three lanes a four-port beat straddles two lanes. The RTL
therefore refuses any ``LANES`` but 4 at elaboration. A smaller count needs a
new pipeline plan and its own review.

The trial synthesis counts cells at four lanes. Four lanes are kept unless that
count lies far above 50,000. If the count is far from 50,000 in either
direction, the planned size and the outline above are corrected. The sign-off
ceiling is 100,000 cells.

RTL freeze
----------

The RTL was frozen at commit 4cce0b3. Two later changes have their reasons in
their commits: b386414 arms the RTL's own assertions at the first reset, and
4958d68 puts registers that reload their own value behind clock gates, for the
power and area of release 1.1. The outline at freeze is the one in the table above (die
339.12 x 86.40 um, 29,300 um2). A later RTL change needs a reason from a report,
a review or a failing test, written in its commit.

Version 2 adds the saturation count (``SAT_COUNT``) and raises the ID version
to 2, because software had no view of how often the combined symbol clips. It
adds no port, and the outline and the abstract stay as they are.

Version 3 adds the status bit seg_sat (``IRQ_STATUS`` bit 5) with its enable
(``IRQ_ENABLE`` bit 5) and raises the ID version to 3 (``ID`` 0x5349_0403),
because software wants to know that a segment clipped without reading
``SAT_COUNT`` after every segment. It adds no port and no register.

Measured
--------

These figures come from the whole sign-off of the release 1.1 layout, recorded in
``runs/signoff.csv`` (runs record *Power and area recovery*), and from the project's own scripts on
the same layout. That layout carries version 1 of the RTL (``ID`` 0x5349_0401),
without ``SAT_COUNT``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Source
     - Value
   * - Cells at four lanes
     - Synthesis
     - 32,479 (36,462 placed, fill and taps excluded)
   * - Cell area (um2)
     - Synthesis / routed
     - 5,036 / 6,298
   * - Core (um) and utilization
     - Floorplan / placed
     - 336.96 x 84.24, 45.5% at freeze / 43.8% in release 1.1
   * - Setup WNS at SS, func / shift (ps)
     - Sign-off
     - +33.6 / +45.6
   * - Hold WNS at FF (ps)
     - Sign-off
     - +9.3
   * - Hold cells in the final netlist
     - Layout
     - 803
   * - Reduction and broadcast group, slack (ps) and longest net (um)
     - Own script, routed
     - +30.4 at SS, +11.3 hold at FF, 175.2
   * - Clock latency of the registers, SS / FF (ps)
     - Sign-off
     - 336.8 / 201.7
   * - Clock skew (ps)
     - Sign-off / own script with SRAM pins
     - 39.6 / 64.2 at SS
   * - ``scan_en`` tree, latest arrival after the port and slowest transition (ps)
     - Own script, SS / FF
     - 682.4 and 295.5 / 397.0 and 198.3
   * - Threshold mix of cells, LVT / SLVT / RVT
     - Own script
     - 15.7% / 3.8% / 80.5%
   * - Power in the workload run at TT, logic and SRAM models (mW)
     - Sign-off (estimate)
     - 16.1 and 53.5
   * - Logic power with the clocks running and no traffic, TT (mW)
     - Own script
     - 5.0
   * - Leakage of the standard cells at SS, workload activity (mW)
     - Own script
     - 0.246
   * - Static drop per rail
     - Sign-off (estimate)
     - VDD 1.80%, VSS 1.27%
   * - ``symbol_cycles``
     - Workload run
     - 17,472

Speed grade 1.25 GHz
====================

A second SoC of the family runs its core clock at 1.25 GHz. The faster grade
is version 2 (``ID`` 0x5349_0402) implemented again for an 800 ps clock, in
release 1.2's outline and with its pins and supply pins, so that either grade
drops into the same slot of the baseband stripe. In release 1.3 release 1.2's
layout stayed as it was. From release 1.4 both grades are laid out by the same
flow, with spare cells, and differ only in the period and their bounds; what this
section says of the faster grade's floorplan, tree and grid holds for both. The function, the testbench and its cases do not change, and every other
section of this specification holds for the grade except where this one says
otherwise.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.125 GHz (release 1.2)
     - 1.25 GHz
   * - ``clk`` period, setup / hold uncertainty
     - 889 ps, 27 / 8 ps
     - 800 ps, 27 / 8 ps
   * - Outside budget, north / south
     - 355 / 340 ps
     - 355 / 340 ps
   * - Inside the block, north / south
     - 534 / 549 ps
     - 445 / 460 ps
   * - Port registers from the mean arrival
     - 44.45 ps (5%)
     - 40 ps (5%)
   * - Skew, registers and SRAM clock pins, SS and FF
     - 80 ps
     - 80 ps
   * - SLVT share of cells
     - 35% at most
     - 35% at most
   * - Hold cells
     - (807 in the release)
     - 1,500 at most
   * - Cell area, fill and taps aside
     - (6,325 um2 in the release)
     - 6,960 um2 at most (release 1.2 plus 10%)
   * - Logic power at TT, sign-off workload
     - (16.1 mW in the release)
     - 20.0 mW at most
   * - Cell leakage at SS
     - (0.253 mW in the release)
     - 0.77 mW at most
   * - Static drop per rail
     - 2%
     - 2%

``pclk`` and the scan shift stay at 100 MHz with their 4.5 ns budgets. The
crossings between ``clk`` and ``pclk`` keep their bound of one core period, which
becomes 800 ps. The reduction and broadcast group closes at the full period at
both corners, with no multicycle exception, and the loop stays at 23 cycles
(24 at most).

Budgets at 800 ps
-----------------

A north input goes straight to a flop near its pin. It keeps
800 - 355 - 27 = 418 ps inside the block before OCV, against 507 ps at
1.125 GHz, and a south output 800 - 340 - 27 = 433 ps. Both are a wire and a
flop's setup or clock-to-output, and need no change. The path of
``m_sym_tready`` is the one port path with logic: the cone of 89 cells in Timing
plan ends at the ``sym_egress`` registers and at three clock-gate enables. A
gate's enable is checked at the gate's own clock pin, which the tree reaches
earlier than the registers below it, so this path has less than 418 ps. Sizing
and placing the cone next to the south pins is its fix.

The SRAM read takes 218 ps plus the 10% derate, 240 ps, and lands in the
register at the macro pins. The SRAMs are clocked about 35 ps ahead of the
registers to give their inputs the 50 ps of hold that the models ask (Clocking
plan). The lead launches the read earlier, so the read keeps
800 - 27 - 240 + 35 - 31 = 537 ps for the wire to the pin register (31 ps is
the scan flop's setup at SS). The lead's cost falls on the SRAM inputs, which
start at registers and must arrive 35 ps earlier to meet the models' 50 ps of
setup: 800 - 27 - 35 - 50 = 688 ps less the clock-to-output for their logic and
wire. Both had over 100 ps of slack at 889 ps, so the grade takes about 90 ps
from each.

A path of the lanes, the reduction tree or the slicer has 800 - 27 = 773 ps
less the clock-to-output and setup of its flops, about 690 ps of logic and wire
at SS with OCV. At 1.125 GHz the routed layout met every path with 36 ps to
spare after threshold recovery had moved 80% of the cells to RVT, so the same
logic fits at 800 ps if the critical paths stay at LVT or SLVT. Synthesis at
800 ps already misses by about 40 ps more than at 889 ps on the same paths
(the lanes' multiplier partial products and accumulation), which is within what
layout repair and the thresholds recovered at 889 ps had in hand.

The network group starts and ends at registers. Its worst paths are the
reduction tree's additions, 31- and 33-bit adders between the lane output
registers and the tree's transport registers, and between the tree's own
registers in the middle of the strip, not its strip-long nets. Timed at 800 ps,
release 1.2's routed netlist misses by 54 to 58 ps on the group's five worst
paths, all ripple-carry chains of full adders. At 800 ps synthesis builds these
adders with faster carry logic and the layout's repair puts LVT or SLVT on their
carry chains, which is the group's fix. The longest net of the group, up to
about 170 um, stays a recorded figure; it is buffered and sized by the layout's
repair like any other.

Thresholds
----------

Synthesis maps to LVT and takes SLVT where a path needs it, as at 1.125 GHz.
After the clock tree and after routing, recovery moves every cell that is not
on the clock network to the highest threshold that its setup slack allows, with
the same 35 and 30 ps kept. At 800 ps fewer cells can move: the lanes' adders and
multipliers, the tree and the slicer mostly stay at LVT or SLVT. SLVT is spent
only where repair puts it, on the failing paths, and the share must stay under
35%. Leakage at SS grows with it. Release 1.0.1, the last layout before
recovery, had every cell at LVT or SLVT (9.2% SLVT) and leaked 0.769 mW at SS,
which is the grade's bound.

Floorplan and clock tree
------------------------

The die, the core rows and the signal pins are taken from release 1.2's abstract,
so the grade's pins are release 1.2's, shape for shape and in the same order.
The power grid keeps its straps on M8 and M9 and the supply pins on M9; the
straps below M8 are the grade's own. The macros keep their places in the strip
(Macro placement), which are set by the lane regions rather than by the cells'
area. The core of 28,386 um2 is the one that 46% was set for, so the grade's
utilization is whatever its cells need, and the layout check reports it against
46% +- 1.

The tree keeps its trunk and its LVT buffers. Useful skew is allowed only
within the 80 ps of skew along the strip, and none is planned. The SRAM lead is
aimed at 25 ps rather than 35 ps: with 35 ps, lane 3's coefficient buffer was
fed from a depth that put it 53.6 ps ahead of the registers' mean at SS, and the
skew along the strip, taken from the earliest early to the latest late arrival
without the derates, came to 80.0 ps (runs record *Speed grade 1.25 GHz*). The
smaller lead costs the SRAM inputs a few more hold cells.

Power and drop
--------------

Logic power scales with the clock: 16.1 mW at 1.125 GHz gives about 17.9 mW at
1.25 GHz before the extra LVT and SLVT cells and their larger gate loads, which
add some tenths of a milliwatt each. The bound is 20.0 mW. Sign-off computes
power on the workload run with ``clk`` at the signed-off period, so the grade's
sign-off configuration runs that workload at 0.8 ns (the bench takes its first
``+period_ns``); every other run of the bench stays at 0.889 ns.

The static drop analysis counts each SRAM's power as its model gives it, which
is mostly clock power that grows with the clock (41.6 mW for the eight at
1.25 GHz), plus the specification's 3 mW for each stream buffer and 1 mW for
each coefficient buffer, estimates at 1.125 GHz (Power grid). At 1.25 GHz these
estimates become about 3.33 and 1.11 mW, 1.8 mW more in all. Drop is linear in
the currents, so raising only these fixed parts by 11% raises the drop at any
point by at most 11% of the share that fixed SRAM power has in the current of
its largest contributor. That share is largest at a stream buffer, 3 mW of
about 6.5 mW, so the scaled drop is at most about 1.05 times the run's, and the
run must read 1.90% or less per rail for the scaled figures to stay within 2%.
The grade's configuration holds its run to that figure as a goal. The
released layout's run reads 1.48% on VDD and 0.93% on VSS, with the models at
6.86 mW for a coefficient buffer and 3.52 mW for a stream buffer. Scaled, the
drop is then at most 1.56% and 0.98%, which leaves at least 0.44 points of the
2% margin on VDD (runs record *Speed grade 1.25 GHz*).

Slot
----

The SoC routes against release 1.2's abstract, which closes every layer over
the block but for bands along the pin edges on the pin layers (M4 at the west
edge, M5 at the north and south edges). There it shows release 1.2's own shapes,
cut back around each signal pin, and leaves the rest of the band to the SoC's
router. The grade keeps its wires out of that room: its floorplan lays routing
obstructions over it, taken from release 1.2's abstract, and its final stage
removes them again. Its macros and its M5 straps stay where release 1.2 has
them, since moving them would put metal in the room. A check of the final GDS
(``make slot-check``) fails on any metal of the grade in the room.

Checks of the grade's bounds
----------------------------

Sign-off's goals bound each grade's cell area (the function's bound plus the
spare cells' 2% of it), its logic power (``power_mw`` less ``macro_power_mw``)
and, for the 1.25 GHz grade, its drop at 1.90%, by the grade's own figures. The
power report in ``make signoff`` bounds the hold cells, the SS leakage and the
area of the cells that serve the function, with the spare cells kept apart
(1,500, 0.77 mW and 6,960 um2 here, 1,200, 0.26 mW and 6,440 um2 for the
1.125 GHz grade).

Scan chains
-----------

The grade stitches its own chains, so their lengths and which of them invert a
pattern differ from release 1.2's. The integration notes give both grades'.

Spare cells and metal changes
=============================

From release 1.4 both grades carry spare cells in their base layers, so that a
fix found after the base masks are made can be made in metal alone. The spares
are planned for the classes of change below rather than for a known fix.
Release 1.4.1 makes the first such fix, version 3, in both grades (section
Version 3 in metal below).

Classes of change
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Spare cells it takes
   * - A changed condition or mux select
     - One or two gates (NAND2, NOR2, AOI21, OAI21 or the AO22 mux) and an
       inverter, cut into the existing net
   * - A new status or enable bit with its read path
     - Two flops (status and enable) with an inverter each, since the scan flop
       has only an inverted output. The status bit's set, clear and reset take
       an OAI21 and an AOI21, the enable's load mux and reset an AOI22 or the
       AO22, the AND of the two into the interrupt OR a NAND2 and one gate in
       place of the OR's last stage, and the read term an AOI22 and a NAND2 in
       place of the read bit's last gate. This fits one cluster with the OAI22
       standing in for the second AOI22. The bit is read through the bridge's
       core-side ``read_hold`` and its ``pclk`` ``prdata`` flops, which carry
       all 32 bits, and its interrupt through ``core_irq``'s synchronizer, so
       neither needs a cell in ``pclk``. Write data reaches the core only on
       bits 6 to 0 (synthesis kept no other ``reg_wdata`` flop), so a bit at 7
       or above also takes ``pclk`` flops from a ``pclk`` cluster
   * - A changed reset value or constant
     - A tie cell for a constant. The resets are synchronous, so a reset value
       is changed in the flop's D logic: one NAND2 in place of the AND2 that
       takes the reset turns a clear into a set or back
   * - A counter bit
     - A flop and its inverter, an XOR2 for the sum and a NAND2 and inverter
       for the carry, with an AOI21 if the bit is cleared
   * - A register that loads under a condition of its own
     - The spare clock gate on the flops' clock, or, on the free clock, the AO22
       as a hold mux with an inverter for each bit
   * - A fix in the ``pclk`` domain behind the APB bridge
     - The same gates and flops from a ``pclk`` cluster, whose flops join the
       ``pclk`` tree
   * - A fix in a lane's datapath at the far end of the strip
     - XOR2 and XNOR2 for a sum bit, AOI22 or AOI21 and NAND2 for a carry,
       inverters and buffers, from the lane's own cluster. A full-adder slice is
       rebuilt as an XOR2 and an XNOR2 for the sum and an AOI22 for the carry

A fix has the setup slack of the paths that it changes, and a gate from a
cluster up to 30 um away adds some 30 to 80 ps at SS to a path. The paths of
the classes above have the slack that ``make fix-room`` reports on each final
layout (runs record *Spare cells*). The lanes' write-back words and the
register read are the tight ones, with about 30 ps at SS, so a fix there must
also move or size cells of its path.

Cluster
-------

Every cluster holds the same 21 cells, 2.741 um2 in all (10.15 um of row):

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Cell
     - Count
     - Use
   * - INVx2, BUFx2
     - 2 each
     - Polarity, and a buffer to drive a new load
   * - NAND2x1, NOR2x1
     - 2 each
     - Conditions, and an OR or AND with an inverter
   * - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 1 each
     - Set and clear terms, carries
   * - AO22x1
     - 1
     - Mux. The kit has no mux cell, and the design builds its muxes from AO22
       (as in the reset synchronizers' bypass)
   * - XOR2x1, XNOR2x1
     - 1 each
     - Sum bits and compares
   * - SDFHx1
     - 2
     - Flops. Every register of the design is a plain flop with a synchronous
       reset in its D logic (scan flops SDFH, and plain DFFHQN in the reset
       synchronizers), so one kind serves every reset case
   * - ICGx1
     - 1
     - Clock gate for a register with a load condition of its own
   * - TIEHIx1, TIELOx1
     - 1 each
     - Constants
   * - TIELOx1 (``spare_*_tie``)
     - 1
     - Holds every input of the cluster on its net ``spare_*_tie_net``

The cells are RVT, the kit's highest threshold, so that they leak least. The
XOR2 and XNOR2 are LVT, because the kit's RVT ones have other arcs at FF than at
SS, which the timer then leaves out at FF (the flow keeps their threshold for the
same reason). The tie cell drives 45 input pins, about 41 fF at SS with its
10 um of wire. The kit's Liberty gives the tie cells no load limit, and the
other x1 cells' outputs allow 46 fF.

Placement of the clusters
-------------------------

Every cell that serves the function must lie within 30 um (Manhattan, centre to
centre) of a spare cell of a cluster of its own clock domain. A register or
clock-tree cell has the domain of its clock. A gate has the domains of the
registers that it feeds, or where it feeds only output ports, of the registers
that feed it. Scan-enable pins are left out of this: the ``scan_en`` tree is held
at 0 in function and shifts both domains' chains at 100 MHz, so its cells may use
a cluster of either domain, as may the few cells that reach no register.

The clusters are sited on the global placement, ahead of detailed placement, by
a covering at a radius of 26 um of the room within 6 um of each domain's cells,
of the free room nearest to its ports' pins and, for ``clk``, of the room in
front of every SRAM pin. The domains are found by the same rules as above. The
4 um left to the 30 um covers half a cluster's width, the sampling step of the
covering and the moves of detailed placement. The margins catch what the later
stages add where no cell stood: the tree stage's buffer beside each SRAM clock
pin and beside each port's pin, and the hold cells at the SRAM inputs. So the
clusters follow the data flow: each lane's combining and regeneration logic
between its stream buffer and its coefficient buffer, the reduction tree,
slicer and sequencer with the register file in the middle, the symbol egress at
the south edge, and the ``pclk`` clusters at the bridge. The APB side's
registers run from the west edge into the middle of the strip, because the
bridge's read and write registers are placed next to the sequencer's. A cluster
stands in two adjacent rows, about 5.1 um wide.

The check (``make spare-check``) measures every function cell of the final
layout against the clusters of its domain and fails if one is over 30 um. It
also fails if a spare is missing, moved, sized or of another kind than planned,
if an input is off its tie net or an output drives anything, if a spare flop or
clock gate is clocked, or if the spares exceed 2% of the function's area. CI
runs it on the placed layout of each grade.

Spare flops
-----------

A spare flop's clock, data, scan input and scan enable are tied low with the
rest of the cluster's inputs, and it is on no scan chain. So the spares add
nothing to the clock trees, their power or their skew, and the chains and their
test patterns stay as they are while no spare is used.

A fix that uses a flop moves its clock pin from the tie net to a leaf net of the
clock gate of the register that it extends, or to a leaf of the ungated tree
for a new register. The nearest leaf is often behind some other gate, so the
leaf is chosen by its gate, not by distance. The check's report gives each
cluster's nearest ungated leaf and the buffer that drives it. In release 1.4
that leaf lies within 30 um of every cluster but three in the 1.125 GHz grade
and four in the 1.25 GHz grade, the farthest at 36.2 um, all at the south and
east edges where few registers stand. A fix there takes the flop from the next
cluster or a longer stub. The
leaf then drives one more pin of 0.45 fF and the stub's wire, 0.15 to 0.19 fF
per um. On a BUFx8 or BUFx12f leaf a 30 um stub adds 2 to 3 ps at the leaf's
sinks, and on the BUFx4 leaves, which most ungated leaves are, 6 to 8 ps, and
up to about 12 ps at the new flop. A stub within 10 um adds under 3 ps on any
leaf, so the patch script holds the stub to 10 um. A flop whose nearest leaf
lies further takes instead the free spare flop of its domain, within 10 um of a
leaf of its gate, that costs the least wire to what it connects to. With no such
spare it keeps the longer stub, and its report marks it ``LONG STUB`` for the
skew check and hold at FF to judge. The skew along the strip is held to 75 ps at SS, which leaves 5 ps of the
80 ps limit, and each release's measured skew leaves the rest (runs record
*Spare cells*). After such a fix hold at FF is checked again on the paths into
the leaf's other sinks, which the added load delays, as well as at the new flop.

A flop that the fix puts on a chain lengthens that chain by one and, since the
scan flop inverts, changes whether a pattern comes out of it inverted. The
fix's SE pin joins the ``scan_en`` tree. The chain file, the integration notes'
chain table and the test patterns are then made again, and the ``scan_en``
check is run on the changed netlist.

Routing room
------------

A cluster's pins are on M1, under the M2 and M3 tracks that the
placed cells around it use. A fix reroutes from the cluster to cells within
30 um, on M2 to M4, where the layout's routing still has room (the congestion
picture of each grade).

Budget and keeping
------------------

The spares are at most 2% of the area of the cells that serve the function in
each grade. They stand outside the planned cell count and the grades' bounds
on cell area, hold cells and SS leakage, which count the function's cells
alone. Sign-off's cell area counts every cell, so its goal allows the function's
bound plus 2% of it. Logic power and the drop count the spares, which have no
activity and only leak.

Spares are named ``spare_<domain>_<cluster>_<cell>`` and are placed and fixed
before detailed placement. Repair never sizes, moves or removes them: the
gates, tie cells and tie nets are kept untouched, and the flops and the clock
gate have no path for repair to work on (they are not marked, since the tree
builder stops at a register that is kept untouched). Their inputs stay on the
tie nets and their outputs open.

Version 3 in metal
------------------

Version 3 (``IRQ_STATUS.seg_sat``, ``IRQ_ENABLE[5]``, ``irq`` over bits 5 to 0 and
``ID`` 0x5349_0403) is made on release 1.4's base layers of each grade by
rewiring spares. No base cell is added, moved, sized or removed. The patch is
written once for both grades in the spares' kinds (``eco/version_3.eco``) and
names each net of the base by its function over registers and ports, because the
two grades' netlists differ below the registers. ``scripts/eco_patch.py`` maps it
onto each base.

The logic that it took:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Cells
   * - ``SAT_COUNT`` not 0
     - Six NAND2 on pairs of the count's inverted flop outputs, three NOR2 and
       two NAND2, then an OAI21 with ``segment_done`` for the event. The plan had
       no class for a 13-input OR, which is most of the patch
   * - Status bit
     - A flop on an ungated leaf, an inverter, an OAI21 that holds the bit unless
       a write of 1 clears it and an AOI21 that sets it on the event and clears it
       in reset. The event wins over a clear in the same cycle, as for the other
       bits. Where ``segment_done`` has no net of true polarity (the 1.25 GHz
       grade), an inverter next to its flop takes the inverted output, since that
       flop also starts the segment counter's carry, the slowest path of its cone
       (a tap 18 um long cost that path 22 ps)
   * - Enable bit
     - A flop on a leaf of the configuration registers' clock gate, the AO22 as
       load mux and a NOR2 for the reset
   * - ``irq``
     - A NOR2 for status and enable, joined into the interrupt OR by a NOR2 and
       an inverter
   * - Read of bit 5
     - An OAI22 over the two address decodes and the two flops' inverted
       outputs, joined into the read bit's cone by an inverter and a NOR2
   * - Read of ``ID`` bit 0
     - The ``ID`` address decode, joined into the read bit's cone by a NAND2 and
       an inverter
   * - Where a base lacks a net
     - A NAND2 or NOR2 makes it, or another net that the cone accepts stands in
       (the 1.25 GHz grade decodes the status register's write and the ``ID``
       read differently)

Where the plan put the read term in place of the read bit's last gate, the
register read's last stages have only about 30 ps at SS, and the first trial
missed setup by 23 ps there. The script therefore tries each net of the
register's fan-in cone whose path to the register is its own, and joins the
term at the one where the cone then gives the resynthesized function and the
base's slack is largest (185 ps in the 1.125 GHz grade and 97 ps in the
1.25 GHz grade for bit 5). Each gate takes the nearest free spare of its kind in
a cluster of its clock domain, and the cells then move between free spares or
trade places while that shortens their wires, the read's gates counted four
times. Where a cluster's own kind is used up, an XNOR2 with one input at 0
serves as an inverter and an AOI21, OAI21, AOI22 or OAI22 with its other inputs
at 0 as a NAND2. The inputs at 0 stay on the cluster's tie net.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.125 GHz
     - 1.25 GHz
   * - Spares used
     - 27 in 4 clusters
     - 29 in 4 clusters
   * - Of them standing in for another kind
     - 3
     - 6
   * - Nets with new or changed pins
     - 57
     - 60
   * - Status flop's leaf (sinks before)
     - ungated, 11, 3.4 um away
     - ungated, 8, 4.2 um away
   * - Enable flop's leaf (sinks before)
     - configuration gate, 5, 3.6 um away
     - configuration gate, 17, 6.5 um away

The new flops are on no scan chain: their scan input and enable stay on the tie
net, so the chains, their lengths and the ``scan_en`` tree are release 1.4's.
While the chains shift the two flops load their functional inputs, so the test
controller holds ``rst_n`` at 0 then (``scan_mode`` passes it to the registers),
and both hold 0 at capture. Scan then does not test the two flops or the logic
that only they observe: the ``SAT_COUNT`` test, the event, the status bit's
hold and set, the enable's load mux and the tap on ``segment_done``, 18 gates
in the 1.125 GHz grade and 19 in the 1.25 GHz grade. The read term's OAI22 and
the interrupt term's NOR2 are tested only in part, with the flops at 0. The
gates that join the terms into the read and interrupt cones, and the ``ID``
term, are observed in ``read_hold[0]``, ``read_hold[5]`` and ``core_irq``, which
are on chains. The bench's functional runs cover the new logic. Random scan
patterns detect 35 of the new logic's 172 pin faults in the 1.125 GHz grade
and 35 of 192 in the 1.25 GHz grade, against about 90% for the whole block
(runs record *Stuck-at coverage*).

The clock skew along the strip may use the 5 ps that the tree left for this
change, so its check's limit is 80 ps for release 1.4.1.

Masks
-----

The masks that a metal-only change may remake are M1 to M9 (GDS layers 19, 20,
30, 40, 50, 60, 70, 80 and 90) and V1 to V9 (21, 25, 35, 45, 55, 65, 75, 85 and
95), with every datatype. Every other layer of the kit's layer map is base and
must not change. These are the layers below M1 (well 1, fin 2, Gate 7, Dummy 8,
GCut 10, Active 11, Nselect 12, Pselect 13, LIG 16, LISD 17 and V0 18), the
trench and threshold layers that the map lists after V9 but that the cells draw
with their transistors (SDT 88, SLVT 97, LVT 98 and SRAMVT 110), and the marker
and outline layers (P_SUB 3, SRAMDRC 99, BOUNDARY 100, TEXT 101 and the die area
235). The SRAM models have no layout in the GDS, so their placements are
compared too and count as base. ``make mask-compare`` compares two GDS files
flattened, layer by layer, lists every layer that differs and fails if a base
layer or a layer that the map does not name differs.

Release 1.4.1 changes M2 to M7 and V1 to V6 in both grades. M1, M8, M9 and the
base layers are unchanged.

2:1 derivative
==============

The radio unit SoC's next floorplan gives the combiner a slot twice as wide as
tall between the same neighbours: the front end to the north, the demapper to
the south, and clocks, scan and APB from the west. The derivative is version 3
(``ID`` 0x5349_0403) at 889 ps with the same eight SRAMs, ports, budgets and
bounds as the 1.125 GHz grade, laid out from the RTL by the same flow
(``make GRADE=2x1``). Only the outline, the pins and the arrangement of the
lanes in the box are its own. The released 4:1 grades are unchanged.

Outline
-------

The floorplan counts the same netlist as the 4:1 grades, with scan flops, clock
gates and taps, and sizes a core of ratio 2 for 46%:

    5,793 um2 of cells + 106 um2 of taps + 6,554 um2 of macros = 12,453 um2,
    H = sqrt(12,453 / 0.46 / 2) = 116.3 um.

On the row grid this is 432 rows and 4,320 sites, so the core is exactly 2:1:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Core
     - 233.28
     - 116.64
     - 27,210
   * - Die (1.08 um margin)
     - 235.44
     - 118.80
     - 27,970

The floorplan measures 45.8% (the layout check), and the die is 630 um2
inside the slot's 28,600 um2. The core is 32.4 um taller than a stream buffer,
which is what the arrangement below uses.

Arrangement
-----------

A stream buffer stands 84 um tall in every orientation that the fins allow, so
two cannot stand one above the other in 116.64 um, and all four stand side by
side across the width. We compared three arrangements by two distances, each
taken Manhattan between the pin groups and the middle of the core
(117.7, 59.4), with the block's origin at the die's south-west corner:

- the network's longest wire, from the slicer and broadcast registers in the
  middle to the farthest lane's multiply-subtract, taken beside its stream
  buffer's read-data pins;
- the north-to-lane distance, from the stream pins in the middle of the north
  edge to the farthest stream buffer's write-data pins.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Arrangement
     - Longest network wire
     - North to lane
     - West pins
   * - A. The 4:1 order of lanes, stream buffers on the south edge, a band of
       rows above them
     - 90 + 40 = 130 um
     - 98 + 60 = 158 um
     - 104 in the band, 0.29 um each
   * - B. The same order, stream buffers in the middle of the height, bands of
       15 um above and below
     - 90 + 24 = 114 um
     - 98 + 44 = 142 um
     - over the west stream buffer, 1.1 um each
   * - C. As A, but the stream buffers mirrored north to south, read pins on
       top
     - 90 + 7 = 97 um to the stream data, 60 um more to the coefficients
     - 98 + 90 = 188 um
     - 104 in the band, 0.29 um each
   * - The 4:1 grades, for comparison
     - 142 + 24 = 166 um
     - 150 + 28 = 178 um
     - over the west stream buffer, 0.8 um each

We chose A. B shortens the network by 16 um, but its north band holds only 13 um
of rows for the two ingresses and their 166 pin registers, and every west pin's
wire crosses the west stream buffer on M5 to M7, as in the 4:1 grades. C brings
the stream buffer's read pins up to the multipliers but moves them 60 um away
from the coefficient buffer's read pins, which stay at the south edge, and puts
the write pins 31 um further from the north edge. A keeps both read ports of a
lane within about 30 um of each other at the south end of its datapath, and the
north band takes the ingresses under their pins, the west pins and the clock
trunk clear of every macro.

The lanes lie west to east in order, as in the 4:1 grades. From west to east:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Region
     - Width (um)
     - Content
   * - Lane 0 stream buffer
     - 20.7
     - Mirrored (MY), pins to the east, on the south edge
   * - Lane 0 datapath
     - 23.7
     - The register at the stream buffer's read pins, coefficient buffer at
       its east end with its pins to the west
   * - Lane 1 stream buffer and datapath
     - 20.7 + 23.7
     - As lane 0
   * - Middle
     - 55.6
     - Reduction tree, slicer, broadcast, sequencer, output FIFO
   * - Lane 2 datapath and stream buffer
     - 23.7 + 20.7
     - Mirrored from lane 1, buffer unrotated (R0), pins to the west
   * - Lane 3 datapath and stream buffer
     - 23.7 + 20.7
     - As lane 2
   * - North band
     - full width, 30.6 um tall
     - The ingresses under the stream pins, the APB bridge and the reset
       synchronizers by the west pins, the clock trunk

The regions share the cell width as the 4:1 grades do (``MIDDLE_SHARE`` 0.37 of
the 150.4 um left beside the stream buffers). They place the macros only. The
placer puts each lane's logic where its wires are shortest, and it spreads the
lanes towards the middle. The register at a stream buffer's read pins stands
beside them in every lane, with no macro between. Behind it the paths cross
macros on M5 to M7: lane 3's regeneration multiply stands west of lane 2's
stream buffer, so its 128 paths from ``cancel`` to ``writeback_word`` cross
that buffer, and the combine multipliers of lanes 1 and 2 stand in the middle,
over their own coefficient buffers. These paths are timed like any other
(design review, rows 65 and 66). Holding each lane in a column beside its buffer during
placement kept the picture of the table, but doubled the length of the lanes'
flop outputs and made global route overflow (runs record *2:1 derivative*,
attempts 3 and 4), so the placement stays free. The output FIFO, likewise,
stands in the middle column 42 to 67 um above the south pins, and the symbol
outputs' registers drive their pins over that distance within the 522 ps that
their budget leaves inside the block.

No stream pin belongs to one lane. The sample ingress takes each beat for the
lane whose turn it is (beat 0 for lane 0, and so on), and all four lanes take
the same 96 bits, and the coefficient ingress writes its words to all four
coefficient buffers in the same way. The streams therefore enter in the middle,
each bus in bit order, and each ingress reaches the two outer lanes over the
same distance. The demapper's ``m_sym_tready`` does not reach the lanes. It
pops the output FIFO, whose credit register returns a credit one cycle later,
and the sequencer dispatches a subcarrier-layer to the lanes only while a credit
is available (section Timing plan lists its endpoints).

The estimate of 130 um is for the wire from the broadcast registers to the
farthest lane. In the first placement (runs record *2:1 derivative*) the slicer
and the four broadcast copies stand in the middle, and one slicer decision bit's
fan-out to the copies is the network's longest net (117.9 um of half-perimeter,
132.8 um routed). A copy reaches lane 0's ``lane_symbol`` over about 27 um. The
network group had 54.8 ps of slack at SS with ideal clocks, against 46.3 ps in
the 1.125 GHz grade's placement.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Span
     - Pitch
   * - North, middle, M5
     - 99 sample stream, then 67 coefficient stream
     - 56 um (89.9 to 145.5 um)
     - 0.34 um
   * - South, middle, M5
     - 48 symbol stream
     - 40 um
     - 0.83 um
   * - West, above the lane 0 stream buffer, M4
     - 104 clocks, resets, APB, ``irq`` and scan
     - 30.5 um (87.2 to 117.6 um)
     - 0.29 um

The north span is the middle region's width, so the ingresses' pin registers
stand under their pins. The pins stand at an even pitch, each on its layer's
nearest track, and every pitch spans at least six tracks of its layer.

Power grid
----------

The grid keeps the 4:1 grades' layers, straps and pitches, with M8 and M9 at
1.6 um and a 21.6 um pitch from the same core origin, and the macro straps on
M5. In the 4:1 grades the worst drop lies at the coefficient buffers (9.5 mV,
1.36%, at lane 1's), whose model power (6.19 mW in the workload run) and 1 mW
estimate, 7.19 mW in all, fall on 234 um2, 31 uW/um2. A stream buffer carries
6.18 mW on 1,404 um2, 4.4 uW/um2 or 14% of that, and the logic about 2.5 uW/um2
of cell area. So the densest SRAM corner is each lane's
coefficient buffer, and its drop depends on the straps within a pitch or two.
Each coefficient buffer has one VDD and two VSS M8 straps over it in either box,
but the M9 straps fall on other places in the 2:1 box, since the macros moved in
x and the straps did not.

.. list-table::
   :header-rows: 1

   * - Coefficient buffer, nearest M9 strap (um)
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - 4:1 block, VDD / VSS
     - 4.8 / 6.0
     - 8.9 / 1.9
     - 10.5 / 0.3
     - 7.0 / 3.8
   * - 2:1 box, VDD / VSS
     - 0.4 / 10.4
     - 1.6 / 9.2
     - 4.8 / 6.0
     - 6.1 / 4.7

No coefficient buffer lies further from an M9 strap of either net than the
worst of the 4:1 block (10.5 um), so we took the 4:1 figure as the estimate for
both rails, with 4.5 mV of the 14 mV budget to spare, and kept the pitch. The rail that is
shortest of straps changes from VDD to VSS at lane 0. Sign-off measured the
derivative at 1.23% on VDD (8.6 mV at lane 3's coefficient buffer) and 0.95% on
VSS (6.7 mV at lane 0's), against 1.36% and 0.85% in the 1.125 GHz grade.

Clock tree
----------

``clk`` enters at the west edge at the foot of the west pins, just above the
lane 0 stream buffer. The trunk of two buffers runs east along the north band,
clear of every macro, and drops to the root in the middle of the core (117.7,
59.4 um). The tree builder spreads the tree from there over the box. The
farthest register lies 175 um from the root (117 + 58), against 210 um from the
root in the middle of the 4:1 strip, so no spine along the box is needed.
The stream buffers' clock pins are at the north end of their pin edges, just
under the band, and the coefficient buffers' at the north end of theirs. The
SRAM lead, the clock gates and the skew limit are those of the 4:1 grades. The
released layout's skew is 64.0 ps at SS and 41.7 ps at FF over every register
and SRAM clock pin, against the 80 ps limit and the 75 ps that the check holds
the flow to.

Spare cells
-----------

The clusters are placed as in section Spare cells and metal changes, from the
placement of the derivative with the row height read from the rows, except
that the ``clk`` clusters cover the whole free core. The placement leaves parts
of the north band empty when the sites are chosen, and the repairs after that
put buffers of long nets there: in the first layout a buffer on a scan chain's
way to the west pins stood 40.9 um from the nearest cluster. The derivative has
38 clusters, 35 of ``clk`` and 3 of ``pclk``, with 798 cells, 1.67% of the
function's area.

Eight-PRB derivative
====================

Release 1.6 serves a channel estimator that sends each PRB's weights and
estimates up to eight PRBs ahead of its samples. The derivative is version 3
with deeper coefficient buffers. Each lane's buffer is the 128-word two-port
register file ``fakeregfile_128x64`` (8.36 x 33.6 um) in place of the 64-word
``fakeregfile_64x64`` (8.36 x 28.0 um), and it holds eight PRBs instead of
four. Ports and widths, the four stream buffers, the 889 ps clock, the modes,
the budgets and the targets are those of version 3, and the block takes the slot
and pins of release 1.2, where the 1.125 GHz grade stands.

The depth is one build setting, the define ``CRANBERRY_SIC_EIGHT_PRB``, which
``design_8prb.json`` gives the RTL and the testbench. Without it the block is
version 3. The package turns it into ``COEF_SLOTS`` (8 or 4) and ``SLOT_BITS``
(3 or 2), and every slot counter, slot count and coefficient address takes its
width from these. The four-slot build synthesizes to the netlist of version 3
byte for byte. Every other section of this specification holds for the
derivative except where this one says otherwise.

Coefficient buffer
------------------

A word holds one port's weight and estimate for one layer, laid out as in
version 3 (section Memories). Each slot takes 16 words, the four layers of the
lane's four ports, so the address is {slot, layer, port} and grows with the slot
to ``SLOT_BITS`` + 4 bits, seven at eight slots.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Address bits
     - Field
     - Values
   * - 6:4
     - Slot
     - 0 to 7, taken in the order in which the PRBs arrive
   * - 3:2
     - Layer
     - 0 to 3, in the order received
   * - 1:0
     - Port within the lane
     - 0 to 3, for ports 4b to 4b+3 of lane b

For example the beat of port 14 for layer 2 of the PRB held in slot 5 goes to
lane 3 at address 101_10_10 in binary, which is 0x5A, word 90 of the 128.

The wrapper ``coef_buffer`` picks the 128-word or the 64-word file by the same
define. A generate branch on ``COEF_SLOTS`` would have put a block of its own
into the instance path, so the define is read directly, and the path
``u_coef_buffer.u_regfile`` is the same in both builds. The four 128-word files
take 4 x 8.36 x 33.6 = 1,123.6 um2, which is 187.3 um2 more than the 64-word
files and brings the eight macros to 6,741.5 um2.

Slots and s_coef_tready
-----------------------

A PRB holds its slot from its last beat until the sequencer frees the slot. The
coefficient ingress counts the slots held in ``allocated``, which goes up when a
beat with ``s_coef_tlast`` reaches the pin registers and down with ``prb_free``.
``s_coef_tready`` is a flop, loaded at every edge with

    ``halted || allocated_next + may_end < COEF_SLOTS``

where ``allocated_next`` is the count after the edge and ``may_end`` is 1 when
``s_coef_tready`` is 1 and the beat that the edge can take is a port 15. A beat
is counted one edge after it is taken, and only a port 15 can end a PRB, so the
last free slot is kept for such a beat. The stream is therefore accepted while
fewer than eight PRBs are held, as the four-PRB build does at four. With seven
held, a port 15 that does not end its PRB costs one cycle of ``s_coef_tready``,
and one that ends it holds ``s_coef_tready`` at 0 until a slot is freed.
``allocated`` and the sequencer's ``coef_ready`` (PRBs complete on the
coefficient stream and not yet started) are ``SLOT_BITS`` + 1 bits wide, four
at eight slots, so that they count up to eight.

The sequencer registers ``prb_free`` at the edge that dispatches a PRB's last
subcarrier-layer, subcarrier 11 of its last layer. Every coefficient read of the
PRB is done by then. A layer's weights are read while stage 0 holds its
subcarrier 0, and a regenerated layer's estimates while stage 3 holds it. The
last layer is not regenerated, so a PRB's last read is the weight read of its
last layer. Stage 0 requests one port in each of the four cycles after the
dispatch of that layer's subcarrier 0, and each request passes the sequencer's
output register and the lane's register at the file's pins. A beat for the
freed slot passes the pin register, the tagged register and the write register
before the register file writes it. We count edges from the one that dispatches
the last layer's subcarrier 0 (edge 0), at full rate.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Event
     - Edge
   * - Weights of the last layer, ports 0 to 3, read by the register file
     - 3 to 6
   * - Subcarrier 11 of the last layer dispatched 11 frames later,
       ``prb_free`` registered
     - 44
   * - ``allocated`` down, ``s_coef_tready`` registered at 1
     - 45
   * - First beat for the freed slot taken into the pin registers
     - 46
   * - The beat in the tagged registers
     - 47
   * - ``coef_write`` and the address in the write registers
     - 48
   * - The word written by the register file
     - 49

The first write into a freed slot therefore comes at least 49 - 6 = 43 cycles
after the last read of the PRB that held it, in lane 0, and 4, 8 and 12 cycles
later in lanes 1 to 3, whose first word is beat 4, 8 or 12 of the PRB. A credit
stall delays the last dispatch and a slow source delays the beat, and both only
widen the gap, so a write can never meet a read of the PRB that held the slot.
The figure is the same at four slots. The descriptor table's entry for the slot
is read for the last time at edge 44, as the last subcarrier-layer takes its
descriptor, and the next PRB's first descriptor is written at edge 48.

The slot wrap
-------------

The ingress and the sequencer take the slots in ring order, each with its own
counter of ``SLOT_BITS`` bits that wraps at ``COEF_SLOTS`` by itself. Neither
counter looks at the PRB index or at ``SEGMENT``, and only a core reset or a
restart clears them, so the ring runs freely across segments. A 91-PRB segment
is not a multiple of eight and moves the ring on by 91 mod 8 = 3 slots.
Counting from a reset or a restart, PRB n of segment k takes slot
(91k + n) mod 8. PRB 90 of the first segment takes slot 2 and PRB 0 of the next
segment slot 3. PRB 0 of the segments after that takes slots 6, 1, 4, 7, 2 and
5, and slot 0 again in the ninth segment. The four-PRB build also puts PRB 90 in
slot 2 and the next PRB 0 in slot 3. Nothing in the block depends on where a
segment starts in the ring.

Errors and resets with eight PRBs held
--------------------------------------

Each error and reset acts on the slots as in version 3. The table gives the
outcome with the buffers full, seven PRBs held whole and the eighth arriving or
eight held. *Cranberry-SIC interface*, sections Halted state and restart and
Resets, gives the rules at the ports.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Event
     - Outcome with the buffers full
   * - coef_frame or coef_index
     - The error can only be on a beat of the PRB being received, since
       ``s_coef_tready`` takes no beat of a ninth PRB, so at most seven PRBs
       are held whole. The block halts and discards that beat and every later
       one. The PRBs held whole are processed as far as their samples have
       arrived, and the words of the cut PRB stay unread in its slot until the
       restart.
   * - coef_desc
     - No halt. The beat is written into its slot and the layer runs with port
       0's descriptor. The other slots are not touched.
   * - ``CTRL.restart``
     - Subcarrier-layers not yet dispatched are dropped, so the PRB in process
       is cut and every PRB held behind it, and one partly received, is dropped
       unread. ``restarting`` clears the slot counters, ``allocated`` and
       ``coef_ready``, and the restart waits only for the subcarrier-layers
       already dispatched, so it ends within 40 core cycles at either depth.
       The first PRB after it takes slot 0.
   * - Core reset (``rst_n``)
     - The slot counters and counts take their reset values at the first edge
       of the reset, and the held PRBs are lost with the rest of the core's
       contents. The block comes out halted with every slot free.
   * - APB reset (``presetn``) alone
     - The core keeps every PRB held and goes on processing them.

A halt can leave ``allocated`` above the PRBs that the sequencer will free,
because a beat with ``s_coef_tlast`` is counted as it reaches the pin registers,
before the check that discards it and the beats behind it. The count then
reaches at most nine (five in the four-PRB build), which its width holds. It
does no harm, since ``s_coef_tready`` is 1 while the block is halted and the
restart clears the count.

Neither reset needs to be longer for the larger slot state. The state that has a
reset (the slot counters, ``allocated``, ``coef_ready`` and the valid bits in
front of the register files) is reset synchronously and takes its value at the
first edge at which the synchronized reset is seen, whatever its width. The
larger state has no reset and is never cleared: the 128-word files, the
descriptor table of eight slots and the layer counts. A slot is read only after
``coef_ready`` has counted its PRB's last beat, and ``coef_ready`` starts from 0,
so every word read after a reset was written after it. Since nothing is cleared
word by word, no reset length depends on the depth. The core reset's 45 cycles
(four ``pclk`` periods) are set by the crossing, because the APB side must see
the reset through its synchronizer (section Clocks, resets and crossings).
``presetn``'s four ``pclk`` cycles reset only the APB side of the bridge and
the ``irq`` register, which hold no slot state.

Software
--------

``ID`` bits 7:4 give the depth, fixed by the build. Bits 3:0 keep the version,
3 in both builds, so software that compares the whole low byte with 3 finds
only the four-PRB build.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Build
     - ``ID``
     - Bits 7:4
     - PRB slots
   * - Four-PRB (version 3)
     - 0x5349_0403
     - 0
     - 4
   * - Eight-PRB derivative
     - 0x5349_0413
     - 1
     - 8

Flow control is by ``s_coef_tready`` in both builds, so software needs the
depth only to tell the channel estimator how far ahead it may run. Nothing else
in the register map differs.

Floorplan
---------

The derivative takes the 1.125 GHz grade's arrangement in release 1.2's slot
(die 339.12 x 86.40 um, core 336.96 x 84.24 um) with the same scripts, which
find the macros and their sizes by query. The stream buffers stand on the south
edge at the outer end of each lane, and each coefficient buffer stands upright
near the south edge at the lane's inner end, with its pins facing the lane's
datapath (west in lanes 0 and 1, east in lanes 2 and 3). The files keep the
grade's x, and they stand at y = 1.536 um instead of 1.104 um, for the slot's
sake (below), so they reach 35.14 um instead of 29.10 um.

With its 2 um halo a file blocks 12.36 x 36.06 = 445.6 um2 of the core, 74.5 um2
more than the 64-word file, or 298.1 um2 for the four. The rows above a file
start at 37.26 um, which leaves 178 rows instead of 200, and the lane's datapath
loses these 22 rows over the file's width only. The files of lanes 0 and 3 stand
3.98 um from the next lane's stream buffer. That channel is all halo and holds
no rows, so it is only a routing channel, now 6.0 um longer. The files of lanes 1
and 2 face the middle region with their backs. The starting utilization is 44.74%
(cells 5,958 um2 and macros 6,742 um2 in the core of 28,386 um2), outside the
target of 46% +- 1 for the same reason as the 4:1 grades' (section Floorplan,
Outline).

The grid's M5 straps over a file begin at its lowest supply strip of each net.
In the 128-word file these strips lie 0.048 um (VSS) and 0.432 um (VDD) lower in
the file than in the 64-word file, and at the grade's y the straps reached into
the room that release 1.2's abstract leaves the SoC's router on M5, which in
places comes up to where release 1.2's own straps began (1.152 um for VSS and
1.920 um for VDD). At y = 1.536 um the VDD straps begin at 1.920 um, as release
1.2's did, and the VSS straps at 1.536 um, above release 1.2's. The grade sets
this with ``COEF_BUFFER_MIN_Y``.

The 128-word file's pins stand 0.144 um apart, and its M4 supply strips begin
0.048 um from the pin edge (0.096 um in the 64-word file). In lanes 0 and 2 an
M5 track runs over the pin column, and in the first layout the router entered
those pins from M5, where neighbouring pins shorted: detailed routing ended with
621 violations, all at these two pin edges. Moving the files by under half a
track cured that but moved their M5 straps into the slot's room. So the grid
stage closes M5 over each file's pin column (the column and half an M5 pitch on
each side, over the file's pin span) with a routing obstruction, which the
final stage removes, and the pins are entered on M4 as in the 64-word file. The
grade sets this with ``PIN_COLUMN_LAYER``.

Over each file the macro grid's M5 straps (0.216 um at a 1.08 um pitch) cross
its 44 M4 strips of each net, seven straps a net, and the core's M6 straps,
which alternate between the nets every 2.7 um, cross the file 13 times instead
of 11. The core's M5 straps stop at the halo. The drop analysis counts 1 mW for
each 128-word file, as for the 64-word file, because the two Liberty views give
the same clock-pin energy and leakage.

The read data leave the file's pin column on M4 and go to the lane's weight and
estimate registers, which feed the multipliers. The 48 data pins span 6.9 um of
the pin edge instead of 4.6 um. On the routed layout the 48 read data nets of a
lane are 22.1 to 28.7 um long on average in the four lanes, the longest 46.2 um,
against 25.0 to 26.0 um and 45.8 um in release 1.4's layout of the 1.125 GHz
grade. The read address and enable nets, from the registers at the file's pins,
are 2.2 to 8.0 um long.

Added registers and cells
-------------------------

The derivative adds 167 flops to the RTL, counted from the widths of the RTL
at eight slots. Most of them (144) are the descriptor table's four new
slots, of four 9-bit layer descriptors each.

.. list-table::
   :header-rows: 1
   :widths: 18 32 20 10 10 10

   * - Unit
     - Register
     - Clock
     - Four slots
     - Eight slots
     - Added
   * - ``coef_ingress``
     - ``layer_table``, slots x 4 layers x 9 bits
     - ``u_descriptor_gate``
     - 144
     - 288
     - 144
   * - ``coef_ingress``
     - ``last_layer``, slots x 2 bits
     - ``u_descriptor_gate``
     - 8
     - 16
     - 8
   * - ``coef_ingress``
     - ``slot``
     - free
     - 2
     - 3
     - 1
   * - ``coef_ingress``
     - ``allocated``
     - free
     - 3
     - 4
     - 1
   * - ``coef_ingress``
     - ``in_slot``
     - ``u_tag_gate``
     - 2
     - 3
     - 1
   * - ``coef_ingress``
     - ``coef_write_addr``
     - ``u_write_gate``
     - 6
     - 7
     - 1
   * - ``sequencer``
     - ``slot``
     - ``u_position_gate``
     - 2
     - 3
     - 1
   * - ``sequencer``
     - ``stage_slot``, stages 0 to 3
     - ``u_stage_gate``
     - 8
     - 12
     - 4
   * - ``sequencer``
     - ``coef_ready``
     - free
     - 3
     - 4
     - 1
   * - ``sequencer``
     - ``coef_addr``
     - free
     - 6
     - 7
     - 1
   * - ``lane`` (four)
     - ``cbuf_addr``, one per lane
     - free
     - 24
     - 28
     - 4

By unit this is 156 flops in the coefficient ingress, 7 in the sequencer and one
in each lane. Of the 167, 159 sit behind the clock gates of section Clocks,
resets and crossings (the descriptor gate's registers go from 168 to 320 flops,
the tagged beat from 81 to 82, the write registers from 54 to 55, the position
from 37 to 38 and the frame stages from 195 to 199), and 8 are clocked in every
cycle. The register files stay four, one per lane.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Source
     - Eight-PRB derivative
   * - Flops added
     - RTL
     - 167 (159 gated, 8 on the free clock)
   * - Coefficient buffers, four (um2)
     - Macro size
     - 1,123.6, 187.3 more than version 3
   * - Standard cells after synthesis
     - Synthesis, same script and constraints
     - 32,667 against 32,385, 282 more (167 flops and 115 logic cells of the
       wider counters and compares and the descriptor table's load and read)
   * - Synthesized area, macros included (um2)
     - Synthesis
     - 11,824.3 against 11,592.4, 231.9 more (187.3 of register files, 44.6
       of cells)
   * - The added flops in the final layout
     - Final netlist, by name
     - 167 ``SDFHx1_ASAP7_75t_R``, 60.9 um2, 0.66 uW of leakage at SS

Verification
============

The reference model is written from this document and the interface
specification, and it generates the test cases in ``tests/cases/``. The
testbench is self-checking. It compares every symbol with the model bit for bit,
makes framing errors, stalls and resets itself by changing how the cases' beats
are delivered, and prints ``symbol_cycles`` from the workload run. Its runs are
named in the design review table where they cover a case.

For ``SAT_COUNT`` the model flags every symbol whose I or Q part it saturates,
with a value of exactly 32,767 or -32,768 left unflagged, and counts the flagged
symbols of each segment. Every testbench run reads ``SAT_COUNT`` after each
segment end and compares it with the count of the flags of the symbols it saw
leave; the saturation_count case has two 128-PRB segments at shift 5 that count
5,461 and 2,730. The sat_update run places a read in the core cycle of the
update and in the cycles around it, and restarts one cycle before, in and after
that cycle; it also holds ``m_sym_tready`` at 0 on a segment's last symbol, and
then on its last eight, writes ``CTRL.restart`` and releases the stream, and
expects the flags of the held symbols alone. The sat_cut run makes an APB reset
mid-segment, ``presetn`` at each cycle of a read of ``SAT_COUNT``, a restart
mid-segment whose leftovers count in the next segment, and a core reset
mid-segment. The sat_bound run leaves eight saturated symbols of a cut segment
in the output FIFO by a restart and sends a segment of 128 PRBs x 4 layers with
every symbol saturated behind them (case saturation_bound), which must read
6,152. The seg_rewrite run sends 179 PRBs of saturated symbols under ``SEGMENT``
= 127 and writes ``SEGMENT`` = 50 after 52 PRBs have left, past PRB 50, so the
segment runs on to its ``s_smp_tlast`` with 8,592 saturated symbols. That
segment's symbols and count are not specified, but it must end with no hang and
no assertion, and after a restart segment 0 of the fullscale case must come out
exact. The seg_halt_rewrite run sends PRBs 0 to 127 and the next segment's
first PRBs, one for each slot, all saturated, holds ``m_sym_tready`` at 0 after
6,000 symbols, so that the sequencer stops in PRB 125 with the slots full, and
halts the block by an early ``s_smp_tlast`` in the next PRB. With ``STATUS`` at
0x3 it writes ``SEGMENT`` = 50 and releases the stream. Every PRB complete on
both streams must leave, with no hang and no assertion, ``STATUS.busy`` must
fall, and after a restart segment 0 of the fullscale case must come out exact.
The registers run reads ``ID`` as 0x5349_0403, checks that a read of
0x020 ends with OKAY and that a write there is ignored, and that 0x024 and 0x028
end with ``pslverr`` = 1 and ``prdata`` = 0. Not covered: a core reset that
meets the update, whose outcome cannot be told apart at the ports, since
``SAT_COUNT`` is 0 through the reset either way. Apart from the testbench, the
sat-wrap simulation of ``sym_egress`` alone forces the running count to 6,151,
6,152 and 0x1FFF ahead of saturated transfers and expects the RTL's assertion to
fire exactly where the count passes 6,152, with and without ``m_sym_tlast``, at
the wrap and at a restart that meets the last symbol. It must not fire after a
write of ``SEGMENT``, and must fire again after the next restart or core reset.

The model sets seg_sat with seg_done, one core cycle after the update, when the
count just taken is not 0, and keeps ``IRQ_ENABLE`` and the interrupt beside it.
The seg_sat run takes the saturation case, whose first segment counts 25 and
whose second 0. The first must set seg_sat with seg_done and the second seg_done
alone, which leaves a seg_sat from before as it is. A write of 1 clears the bit,
and writes of 0 or of the other bits keep it. ``irq`` follows the bit with its
enable and stays 0 without it. The last 12 symbols of the first segment are
saturated, so a restart while its last 1, 2, 4 or 8 symbols wait in the output
FIFO leaves a count of 1, 2, 4 or 8, and each must set seg_sat. The run then
makes an APB reset alone and a core reset alone, each in mid-traffic and at the
segment end, with an access in the first ``pclk`` cycle after each. At the
segment end the APB reset lets the last symbol go in every ``pclk`` cycle from
the fall of ``presetn`` to the first cycle after its rise, and the core reset
offers it from three core cycles before ``rst_n`` falls to five after. The
seg_sat_clear run moves a read of ``IRQ_STATUS`` across the event by bisection,
and every read must see seg_done and seg_sat together or neither. W1C writes of
seg_sat alone and of both bits are then performed in the event's core cycle and
in the three cycles either side of it.

The seg_sat_bits run gives ``SAT_COUNT`` each count with one bit set from 16 to
4,096, so that a not-0 test that leaves out any of bits 4 to 12 fails. Since a
PRB's symbols depend only on its own beats, each segment is made of whole PRBs
of the saturation_count case under new indexes, chosen so that their saturated
symbols add up to the count. The block is halted by an early ``s_smp_tlast``
between segments, so that ``SEGMENT`` can be written. Each count must read back
with seg_done and seg_sat and ``irq`` set, and each W1C must clear its own bit.
Bits 13 to 15 are not reached, because no segment counts more than 6,152.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Case
     - Content
   * - workload
     - Three segments of 91 PRBs with four layers, mixed modulations, hard and
       soft, with symbols near the grid
   * - modulations
     - Two segments of 8 PRBs, every modulation hard and soft, every exponent
       code
   * - fullscale
     - Two segments of 4 PRBs, a full-scale QPSK layer and a full-scale 16QAM
       layer cancelled
   * - layers
     - Two segments of 6 PRBs with one to four layers, with one-layer PRBs of
       zero weights
   * - saturation
     - Two segments of 3 PRBs with extreme samples, weights and estimates, at
       shift 0
   * - saturation_shift
     - One segment of 3 PRBs at shift 31
   * - saturation_count
     - Two segments of 128 PRBs with four layers at shift 5, 5,461 and 2,730
       symbols saturated
   * - saturation_bound
     - One segment of 128 PRBs with four layers at shift 5, every symbol
       saturated, for the bound of ``SAT_COUNT``
   * - short
     - Four segments of 3 PRBs with two layers, for resets, framing errors and
       stalls
