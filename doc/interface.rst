Bocaccio-FBC interface
======================

This note gives what is seen at the ports and registers of ``fbc_top`` and
``fbc_lane``. Widths, encodings and orderings here are binding for the RTL,
the reference model and both testbenches. The coding itself (sample order,
prediction, codewords, packed format) is in the specification.

Top-level ports
---------------

All ports of the core side are sampled or launched on the rising edge of
``clk_core``, the AHB-Lite ports on the rising edge of ``clk_fabric``.

Compositor stream (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ === ===== ====================================================
port             dir width meaning
================ === ===== ====================================================
``pix_data``     in  256   four pixels; pixel ``4b+j`` of a tile in bits
                           ``64j+63:64j`` of beat ``b``
``pix_valid``    in  1     beat valid
``pix_sof``      in  1     first beat of a frame; read only with ``pix_valid``
``pix_ready``    out 1     beat accepted when ``pix_valid`` and ``pix_ready``
================ === ===== ====================================================

A tile is 16 consecutive accepted beats in raster order. A pixel is 64 bits:
R in bits 15:0, G in 31:16, B in 47:32 and A in 63:48, each an IEEE 754
half-precision value. ``pix_ready`` comes straight from a flop.

AXI4 write master (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== === ===== ==================================================
port               dir width meaning
================== === ===== ==================================================
``axi_awvalid``    out 1
``axi_awready``    in  1
``axi_awaddr``     out 40    byte address of the burst
``axi_awlen``      out 8     beats minus one, 0 to 15
``axi_awsize``     out 3     always 5 (32 bytes a beat)
``axi_awburst``    out 2     always 1 (INCR)
``axi_awid``       out 4     always 0
``axi_wvalid``     out 1
``axi_wready``     in  1
``axi_wdata``      out 256
``axi_wstrb``      out 32    all ones, except on the last header beat of a
                             frame whose written tiles are not a multiple of 8
``axi_wlast``      out 1
``axi_bvalid``     in  1
``axi_bready``     out 1     high whenever the core is out of reset
``axi_bresp``      in  2     SLVERR and DECERR count as errors; bit 0 is not
                             read, because EXOKAY cannot occur
================== === ===== ==================================================

There is no read channel. ``axi_bid`` is not taken, because every burst uses
ID 0. At most 16 bursts are outstanding (AW accepted, B not yet returned).
W beats may come before their AW, in the same order as the AW requests.

AHB-Lite slave (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== === ===== ==================================================
port               dir width meaning
================== === ===== ==================================================
``ahb_hsel``       in  1
``ahb_haddr``      in  8     byte address within the block
``ahb_htrans``     in  2     IDLE and BUSY are answered OKAY with no effect
``ahb_hwrite``     in  1
``ahb_hsize``      in  3     only 2 (32 bits) is legal
``ahb_hwdata``     in  32
``ahb_hready``     in  1     the bus's HREADY
``ahb_hrdata``     out 32
``ahb_hreadyout``  out 1
``ahb_hresp``      out 1     ERROR for a size other than 32 bits, an address
                             that is not word aligned, or an address past
                             ``0x24``
``ahb_irq``        out 1     level, high while an enabled interrupt is pending
================== === ===== ==================================================

Every transfer takes one wait state, so an access completes in its second data
phase cycle. An ERROR response takes the usual two cycles.

Below, a transfer is a NONSEQ or SEQ address phase sampled with ``ahb_hsel``
and ``ahb_hready`` high. IDLE and BUSY get a zero-wait OKAY at all times, in
reset too.

The slave runs on the fabric reset after its two-flop synchronizer, so it
enters and leaves reset two ``clk_fabric`` edges after the pin changes. Edge 1
is the first rising edge of ``clk_fabric`` after a change of
``rst_fabric_n``. A pin change inside the synchronizer's setup window of an
edge can be seen one edge later, and every edge below is then one later too.

=============================== ===============================================
edges                           slave
=============================== ===============================================
1 and 2 after the pin falls     out of reset; transfers go on as usual
3 after the pin falls to 2      in reset: no data phase is open and no
after the pin rises             register is written. A transfer sampled at one
                                of these edges is refused with a two-cycle
                                ERROR (``ahb_hreadyout`` low and ERROR after
                                that edge, high and ERROR after the next) and
                                has no effect. Otherwise ``ahb_hreadyout`` is
                                high and ``ahb_hresp`` OKAY
3 after the pin rises, and on   out of reset; a transfer sampled at edge 3 is
                                the first that can be accepted
=============================== ===============================================

The response registers are therefore loaded in reset, not cleared, so that
they can give the refusal's two ERROR cycles, and the other data-phase
registers are cleared. ``ahb_irq`` is low from edge 3 after the pin falls.
With the bus in reset, which drives HTRANS IDLE as AHB-Lite asks of every
master, no transfer is refused, and the slave drives ``ahb_hreadyout`` high
and OKAY from edge 3 after the pin falls until the pin rises, whatever its
power-up state. The one exception is the second cycle of an ERROR that was
under way at edge 3, which shows ERROR with ``ahb_hreadyout`` high after edge
3. A refused transfer's ERROR may end after edge 2 after the pin rises.

A transfer in progress when the slave enters reset ends as follows:

================================ ==============================================
state before edge 3              outcome
================================ ==============================================
transfer sampled at edge 1 or    the access is made at edge 2 or earlier and
earlier                          completes; a written setting is cleared with
                                 the other registers at edge 3, and a commit
                                 that started goes on as in the reset table
                                 of the specification
transfer sampled at edge 2       its data phase is closed at edge 3 with
(wait state before edge 3)       ``ahb_hreadyout`` high and OKAY, and it has
                                 no effect. Only a bus that is not yet in
                                 reset can start it, and the bus must be in
                                 reset by then (below), so it has abandoned
                                 the transfer
first cycle of an ERROR          the second cycle follows at edge 3
response
second cycle of an ERROR         completes at edge 3
response
================================ ==============================================

The bus must be reset by ``rst_fabric_n``: the pin is the bus's HRESETn, or is
asserted with it, and the bus is in reset no later than two ``clk_fabric``
edges after the pin falls. It needs no other rule, and ``ahb_hready`` may be
tied to ``ahb_hreadyout``. A bus that wants no ERROR after a fabric reset
starts its first transfer to the slave at edge 4 after the pin rises or
later, which also allows for a rise that is seen one edge late. Release 1.1
left the data-phase registers without reset and completed a transfer whose
address phase fell in the reset after it; its rule that the bus drive
``ahb_hready`` high once during the reset holds for that release only.

Clock, reset and scan (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== === ========== ============================================
port               dir width      meaning
================== === ========== ============================================
``clk_core``       in  1          1.1 GHz (0.909 ns); 100 MHz in shift
``clk_fabric``     in  1          400 MHz (2.5 ns); 100 MHz in shift
``rst_core_n``     in  1          asynchronous to both clocks, active low
``rst_fabric_n``   in  1          asynchronous to both clocks, active low
``scan_en``        in  1          shift enable
``scan_mode``      in  1          held high for the whole of a scan test
``scan_in``        in  4N+6       chain inputs, N = ``NUM_LANES``
``scan_out``       out 4N+6       chain outputs
================== === ========== ============================================

Chain ``4k+j`` enters ``u_lane_k`` at its ``scan_in[j]``, runs through that
lane chain and continues at the top through the ``clk_core`` registers nearest
the lane's ``scan_out[j]`` pin. Chains ``4N`` to ``4N+4`` hold the rest of the
top's ``clk_core`` registers, and chain ``4N+5`` all its ``clk_fabric``
registers. The top's share is set so that all ``clk_core`` chains come out
within a few flops of each other (1,695 to 1,723 flops in run trial-4); the
fabric chain holds 304. Every chain inverts at each flop, since the scan
flops have only an inverted output. In the RTL the top's own chain outputs
are tied low, and the chains are stitched after placement.

Lane ports
----------

Every lane port is registered at the pin. All are on ``clk_core``.

================== === ===== ==================================================
port               dir width meaning
================== === ===== ==================================================
``clk_core``       in  1
``rst_core_n``     in  1     synchronous, active low, registered at the pin
``in_valid``       in  1     one flit
``in_data``        in  128   pixel ``2i`` in bits 63:0, ``2i+1`` in 127:64
``in_credit``      out 1     one pulse for each flit that leaves the input FIFO
``out_ready``      out 1     one-clock pulse for each coded tile
``out_size``       out 5     words of that tile, 3 to 16; valid with
                             ``out_ready`` only
``out_raw``        out 1     the tile is stored raw; valid with ``out_ready``
``out_valid``      out 1     one packed word
``out_data``       out 256
``out_last``       out 1     last word of the tile
``out_credit``     in  1     one pulse for each word that the top can take
``scan_en``        in  1
``scan_in``        in  4
``scan_out``       out 4
================== === ===== ==================================================

Input link
~~~~~~~~~~

The top starts with 6 credits for each lane and sends a flit only while it
holds a credit. The 32 flits of a tile come in order; flit ``i`` holds pixels
``2i`` and ``2i+1``. The lane returns a credit in the clock after a flit leaves
its input FIFO, so the round trip from the top's flit register to its credit
capture register is 4 clocks when the FIFO is empty.

Output link
~~~~~~~~~~~

``out_ready`` pulses once for each tile, in tile order, when the tile's last
word is in the pack RAM. A lane publishes at most two tiles that have not yet
been sent in full, so the top keeps a two-entry queue of ``out_size`` and
``out_raw`` for each lane. The top then sends exactly ``out_size`` credits for
that tile. Each credit taken at the lane's pin gives one ``out_valid`` word
exactly 3 clocks later (credit register, pack RAM read, output register), so
credits on consecutive clocks give words on consecutive clocks. ``out_last``
marks the word of the last credit of the tile. The lane never drops a credit;
a credit beyond the published words is a fault of the top and is ignored.

Registers
---------

The registers are 32 bits wide, on ``clk_fabric``, and cleared by
``rst_fabric_n`` unless stated. Bits not listed read as zero and are not
written.

========== ================== ==== =========================================
address    name               type fields
========== ================== ==== =========================================
``0x00``   ``CTRL``           RW   bit 0 ``ENABLE``
``0x04``   ``FRAME_BASE``     RW   bits 31:9 of the frame base address
``0x08``   ``FRAME_BASE_H``   RW   bits 7:0 give address bits 39:32
``0x0C``   ``HEADER_BASE``    RW   bits 31:5 of the header base address
``0x10``   ``HEADER_BASE_H``  RW   bits 7:0 give address bits 39:32
``0x14``   ``TILES``          RW   bits 19:0, tiles in a frame (0 means
                                   2^20)
``0x18``   ``COMMIT``         RW1  write bit 0 as 1 to send the settings;
                                   reads bit 0 as 1 while a commit waits or
                                   crosses
``0x1C``   ``STATUS``         RO   bit 0 ``CORE_READY``, bits 15:8
                                   ``ERROR_COUNT``, bits 31:16
                                   ``FRAME_COUNT``
``0x20``   ``IRQ_STATUS``     W1C  bit 0 ``AXI_ERROR``, bit 1 ``FRAME_DONE``
``0x24``   ``IRQ_ENABLE``     RW   bit 0 and bit 1 enable the two sources
========== ================== ==== =========================================

``CTRL``, the two bases and ``TILES`` are the settings. Writing them changes
nothing in the core. A write of ``COMMIT`` copies all settings at once into the
holding register and sends them to the core as one set; the core applies the
set at the next ``pix_sof``. A commit made while an earlier one is still
crossing is kept and sent when that crossing ends, with the settings as they
are when it leaves; several such commits send one set. The set that the fabric
side sends again after a core reset (specification, Control) crosses in the
same way, so ``COMMIT`` reads 1 while it crosses, with no write of ``COMMIT``
before it.

``CORE_READY`` is high once the core holds a set of settings from a commit,
and low while the core is in reset or has had no set since its reset.
``ERROR_COUNT`` counts error responses on B modulo 256 and ``FRAME_COUNT``
counts written frames modulo 65536; neither is cleared by ``rst_fabric_n``
but both restart at zero with ``rst_core_n``. ``AXI_ERROR`` is set whenever
``ERROR_COUNT`` changes and ``FRAME_DONE`` whenever ``FRAME_COUNT`` changes.
A count, its interrupt bit and ``ahb_irq`` follow the B handshake that
changes them within 4 ``clk_core`` and 5 ``clk_fabric`` cycles. With no
crossing in progress, a commit is applied within 1 ``clk_fabric`` and 4
``clk_core`` cycles of the write, and ``COMMIT`` reads 0 within 10
``clk_fabric`` and 8 ``clk_core`` cycles. ``ahb_irq`` is registered: it is
the OR of the set status bits whose enable is set, one ``clk_fabric`` cycle
later.

Colliding requests
------------------

=========================================== =====================================
case                                        outcome
=========================================== =====================================
two samples of one clock on one context     both take the Rice parameter of the
                                            state before the clock; both updates
                                            are added and written at once
samples on one context in consecutive       the second takes the state that holds
clocks                                      the first one's update
a send read and a queued pack write in one  the read goes first; the write waits
clock                                       in the write queue
a credit and a published size in one clock  independent; the size enters the
for one lane                                queue, the credit belongs to the
                                            older tile
an AHB write to a setting during a frame    the running frame keeps its
                                            descriptor; the value reaches the
                                            core only with the next commit
a commit while a crossing is in progress    sent once that crossing ends
``pix_sof`` while the core has no settings  the frame is dropped; beats are
or ``ENABLE`` is low                        accepted and discarded
``pix_sof`` while both frame descriptors    the beat and at most one more are
are in use                                  accepted into the skid register;
                                            ``pix_ready`` then stays low until
                                            the older descriptor has no
                                            unwritten burst; the frame keeps
                                            the settings applied when its
                                            ``pix_sof`` was accepted
an error response on the last B of a frame  counted as an error and the frame
                                            is counted as written; both
                                            interrupts are raised
two error responses on consecutive clocks   both counted
a read of ``STATUS`` while a count changes  the old or the new count, never
                                            another value
``rst_core_n`` and an AHB access together   the access completes; ``STATUS``
                                            shows ``CORE_READY`` low
a write of 1 to an ``IRQ_STATUS`` bit in    the bit stays set
the clock that sets it
=========================================== =====================================

Memory image
------------

Tile ``t`` of a frame (``t`` from 0) is written as one burst of ``out_size``
beats at ``frame_base + 512 * t``. Its 32-bit size header is in the header beat
of its group of eight, written at ``header_base + 32 * (t / 8)`` in bytes
``4 * (t mod 8)`` to ``4 * (t mod 8) + 3``. A header holds the word count in
bits 4:0, the raw flag in bit 5, and a 1 in bit 31 so that a written header
is never zero. The header beat of a group is written once the last tile of
the group, or of the frame, has its AW; its strobes cover only the tiles that
the frame has, and its other bytes are zero.

Both bases are taken from the descriptor that was captured at the frame's
``pix_sof``.
