Bocaccio-FBC specification
==========================

Bocaccio-FBC compresses the HDR frame of an 8K mastering display controller
without loss before it goes to memory. The compositor sends 8x8 tiles of RGBA
half-float pixels at up to four pixels per clock. The top deals whole tiles to
``NUM_LANES`` identical lanes (six, chosen at the first synthesis, see Sizes
and floorplan), each lane codes one tile in 128 clocks, and the top writes
every packed tile to its own fixed slot through a 256-bit AXI4 write master.
The block is built in ASAP7 at 1.1 GHz as two levels: ``fbc_lane``, hardened
once and placed ``NUM_LANES`` times, and ``fbc_top``, which holds the shared
logic and the lane instances ``u_lane_0`` upwards.

Ports, registers and the memory image are in the interface note. This note
fixes the coding, the pipelines, the resets, the floorplan and the budgets.

Coding
------

Sample order
~~~~~~~~~~~~

A tile holds pixels ``p = 8 * row + col`` for ``row`` and ``col`` from 0 to 7.
Each pixel has four samples, R, G, B and A (component ``c`` = 0 to 3). A lane
codes two samples a clock: in clock ``2p`` of a tile it codes R and G of pixel
``p``, in clock ``2p + 1`` B and A. Sample ``s = 4p + c`` is therefore the
``s``-th sample of the coded stream, and the two samples of a clock are called
its first and second.

Every tile is coded alone. Prediction reads no pixel of another tile, and the
context state starts from its initial value at every tile.

Splitting and prediction
~~~~~~~~~~~~~~~~~~~~~~~~

A sample ``x`` is split into its sign ``x[15]`` and its 15-bit magnitude
``m = x[14:0]``, which holds the 5-bit exponent ``m[14:10]`` and the 10-bit
mantissa ``m[9:0]``. Since the exponent is on top, ``m`` is a log-domain
magnitude and is predicted as an unsigned integer, per component, from the same
component of the neighbours ``a`` (left), ``b`` (upper) and ``d`` (upper-left):

======================== =======================================
position                 prediction ``P``
======================== =======================================
``row = 0, col = 0``     0
``row = 0, col > 0``     ``a``
``row > 0, col = 0``     ``b``
otherwise                ``median(a, b, a + b - d)``
======================== =======================================

The median is taken in the usual way: ``min(a, b)`` if ``d >= max(a, b)``,
``max(a, b)`` if ``d <= min(a, b)``, and ``a + b - d`` otherwise. ``P`` always
lies between ``a`` and ``b``, so it is a 15-bit value. The sign is not
predicted.

Residuals
~~~~~~~~~

The predicted exponent is ``Pe = P[14:10]`` and the predicted mantissa
``Pm = P[9:0]``. The two residuals are taken modulo the field width:

* ``de = (m[14:10] - Pe) mod 32``, read as a signed 5-bit value (-16 to 15);
* ``dm = (m[9:0] - Pm) mod 1024``, read as a signed 10-bit value (-512 to 511).

Each is mapped to an unsigned value by ``u = 2d`` for ``d >= 0`` and
``u = -2d - 1`` for ``d < 0``, giving ``ue`` (0 to 31) and ``um`` (0 to 1023).
The decoder adds the residual to the prediction modulo the field width, so the
rule is lossless for every input, including infinities and NaNs.

Contexts
~~~~~~~~

There are 32 contexts, selected by ``Pe``, and shared by the four components.
Each context holds an exponent accumulator ``Ae`` (11 bits), a mantissa
accumulator ``Am`` (16 bits) and a count ``N`` (6 bits), shared by the two
codes because both are updated by every sample. At the start of a tile every
context holds ``Ae = 2``, ``Am = 16``, ``N = 1``.

The Rice parameters of a sample come from its context as it stood at the clock
edge:

* ``ke`` is the smallest ``k`` from 0 to 4 with ``N << k >= Ae``, else 4;
* ``km`` is the smallest ``k`` from 0 to 9 with ``N << k >= Am``, else 9.

Both samples of a clock read the state at the same edge, even when they select
the same context. At the next edge every context ``i`` takes

* ``Ae' = Ae + h0 * ue0 + h1 * ue1``, ``Am' = Am + h0 * um0 + h1 * um1`` and
  ``N' = N + h0 + h1``, where ``h0`` and ``h1`` are 1 when the first or second
  sample of the clock selected context ``i``;
* then, if ``N' >= 64``, all three are halved (shifted right by one).

So two samples on one context in one clock are merged into one update, and a
sample in the next clock sees the result. The invariant ``Ae <= 31 * (N + 1)``
holds from the initial state through every update and halving, so ``Ae`` stays
at most 1,984 and the sum before halving at most 2,046, within 11 bits; in the
same way ``Am`` stays at most 65,472 and needs a 17-bit sum before halving.

The update is local to each context: a context register adds the residuals of
the samples that hit it, and no read multiplexer lies in the loop. The loop from
the state registers back to themselves is one 3-input add of at most 17 bits,
a compare with 64 and a shift, and closes in one clock with no stall, bypass or
replay. The read path (32-to-1 selection and the parameter compare) leaves the
loop and is registered.

Codewords
~~~~~~~~~

A residual ``u`` of width ``w`` (5 or 10) with parameter ``k`` is coded with a
unary limit of 8. With ``q = u >> k``:

* ``q < 8``: ``q`` one bits, a zero bit, then the ``k`` low bits of ``u``;
  ``q + 1 + k`` bits;
* ``q >= 8`` (escape): eight one bits, then the ``w`` bits of ``u``; ``8 + w``
  bits.

A normal codeword is at most ``8 + k`` bits, shorter than the escape, so the
longest codeword of a field is its escape: 13 bits for the exponent and 18 for
the mantissa. A sample is coded as its sign bit, then the exponent codeword,
then the mantissa codeword, so a sample takes 3 to 32 bits and a clock at most
64. Note that an escape raises its context's accumulator, so a context escapes
again only after it has recovered. A whole tile cannot escape in every sample
(the longest tile found by search codes to 4,752 bits), but 16 clocks in a row
at 64 bits can be reached with 16 fresh contexts, which is the case that sizes
the write queue.

Bits are placed in the stream in that order, and value bits least significant
first. Bit ``j`` of a tile's stream is bit ``j mod 256`` of coded word
``j / 256``.

Packed format and the raw rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let ``T`` be the stream length of a tile in bits, at least 768. If
``T <= 4096`` the tile is coded: it takes ``ceil(T / 256)`` words (3 to 16),
with the unused bits of the last word zero. If ``T > 4096`` the tile is raw:
16 words, word ``w`` equal to input beat ``w`` of the tile. A tile of exactly
4,096 bits is coded and fills 16 words. A raw tile is never larger than its
input, and a coded one never larger than the raw one.

The decoder reads the size header first. A raw tile is copied; a coded one is
decoded sample by sample with the same context rules, and the unused bits are
never read.

Lane pipeline
-------------

Receive and tile RAMs
~~~~~~~~~~~~~~~~~~~~~

The ``in_*`` port registers feed an input FIFO of 6 flits. Flit ``i`` of a tile
is written to both tile RAMs in one clock, pixel ``2i`` to ``u_tile_ram_even``
and ``2i + 1`` to ``u_tile_ram_odd``, at word ``32 * slot + i``. The two slots
take alternate tiles, so a tile fills while the one before is coded. A flit
leaves the FIFO in the clock that it is written to a RAM, and a flit that
arrives at an empty FIFO with a free slot is written in the clock after its port
register. A credit is returned for every flit that leaves the FIFO.

A tile is coded once all 32 of its flits are in the tile RAM and the pack RAM
slot that it will use has been sent in full. It is read one pixel every two
clocks, from the even and the odd RAM in turn. A history of nine pixels gives
the left, upper and upper-left neighbours.

Coding pipeline
~~~~~~~~~~~~~~~

Pair ``k`` of a tile (``k`` from 0 to 127) passes these stages:

===== ==========================================================
clock stage
===== ==========================================================
k     tile RAM read address, straight from the pair counter
k+1   read data; pixel register and the nine-pixel history
k+2   split and predict
k+3   residuals, mapping and one-hot context select
k+4   registered Rice parameters and the merged context update
k+5   codewords with escape
k+6   pair merge (up to 64 bits and a length)
k+7   coded and raw word builders
===== ==========================================================

The context update stage keeps the loop of the section on contexts. Tiles
follow each other with no gap, so a lane codes one tile every 128 clocks while
its input and output keep up. With the write queue empty, ``out_ready`` comes
137 clocks after the tile's first read; send reads that hold the RAM port make
it later.

Bit packer and pack RAM
~~~~~~~~~~~~~~~~~~~~~~~

The pack RAM holds two slots of 32 words; slot ``n mod 2`` holds tile ``n``
of the lane. Words 0 to 15 take the raw copy of the tile, one word every eight
clocks, and words 16 to 31 the coded stream. Two word builders form the words:
the raw builder collects four pixels, and the coded builder takes up to 64 bits
a clock. When a coded word would pass bit 4,096 of the stream the tile is
marked raw and no more coded words are written. At the end of the tile the
coded builder's last, partly filled word is written.

The RAM has one port. A send reads on consecutive clocks, so reads take the
port first and finished words wait in a write queue of 10 words. The queue
cannot overflow:

* reads come in runs of at most 16 clocks (one tile), and the reads of tile
  ``n - 1`` all fall before coding of tile ``n + 1`` starts, because that tile
  uses the same slot;
* the reads of tile ``n`` start only after tile ``n`` has been published, which
  is after its last word is written, so the queue holds only words of tile
  ``n + 1`` then, and it drains during the publish-to-credit delay;
* in a run of 16 reads the coded builder completes at most 4 words
  (``(255 + 16 * 64) / 256``) and the raw builder exactly 2;
* the tile's last, partial word adds one, and at most 3 words can wait when a
  run starts (a raw and a coded word finished together, and a partial word).

So the fill is at most 3 + 4 + 2 + 1 = 10 words. The lane testbench asserts
that the queue never overflows, and a directed test runs the longest codewords
with a send timed to end with the tile.

Send
~~~~

When a tile's last word is written, the lane pulses ``out_ready`` with the word
count and raw flag. Each credit then reads the next word of the oldest
published tile, from word 0 of the raw half or word 16 of the coded half, and
the word leaves on ``out_data`` three clocks after the credit's pin, with
``out_last`` on the tile's last word. Once the last word is read the slot is
free for tile ``n + 2``.

Clock gating
~~~~~~~~~~~~

The coding pipeline and the packer sit behind one ``fbc_clock_gate``, enabled
while a tile is coded or the pipeline still holds one. The input FIFO, the send
and the port registers run on the free clock.

Top data flow
-------------

Input and staging
~~~~~~~~~~~~~~~~~

The stream enters a skid register at the west pins, so ``pix_ready`` comes from
a flop. Each accepted beat is split into two flits and written to the staging
pool of 24 flits, which has a write port of two flits and a read port for each
stream. Tiles are dealt in order to lanes ``t mod NUM_LANES`` where ``t`` is
the tile's index in its frame. Tiles for even lanes leave on flit stream A along
the south strip, tiles for odd lanes on stream B along the north strip. Each
stream is one 128-bit flit register broadcast to its lanes, with a valid bit for
each. An entry of the pool is freed as its flit is sent. The pool is organized
as 12 pairs of entries, and a beat is written into a pair whose two entries are
both free; this keeps the write multiplexers at half the size of a free
choice of any two entries.

The distributor keeps 6 credits for each lane and sends a flit only with a
credit. The loop is 4 clocks: the stream's flit register, the lane's port
register, the lane's credit register, and the top's credit capture register,
whose output updates the counter and the next send in the same clock. The
requirement allows 5.

Frames
~~~~~~

At a ``pix_sof`` the core captures the applied settings into one of two frame
descriptors (frame base, header base, tile count). The frame then
holds exactly that many tiles. Beats that come after its last tile and before
the next ``pix_sof`` are accepted and dropped. A ``pix_sof`` that comes before
the last tile ends the frame early: its complete tiles are written, with their
header group. A tile cut short by a ``pix_sof`` in its middle is filled with
zero beats (the input stalls for up to 15 clocks), coded by its lane and
dropped at the merge, with no AW and no header. A frame with no complete tile
writes nothing and is not counted. The settings of a frame are those applied
in the clock that its ``pix_sof`` beat is accepted at the pins. The beat then
waits in the skid register while the descriptor that it would take still has
an unwritten burst, so a third frame never overwrites the descriptor of the
first. The skid register holds two beats, so the ``pix_sof`` beat and at most
one beat after it are accepted before ``pix_ready`` falls, and a set applied
while they wait belongs to the next frame. A frame starts only with settings
present and ``ENABLE`` set; otherwise its beats are dropped up to the next
``pix_sof``. After a core reset, beats are dropped up to the next
``pix_sof``.

For each tile the distributor pushes a short record (lane, first and last of
frame, descriptor) into an order queue read by the credit issuer, so that both
ends agree on the tile order without counting frames twice.

Collection and ordering
~~~~~~~~~~~~~~~~~~~~~~~

The stations of the south lanes (0, 2, 4, 6) are chained west to east along the
south strip and those of the north lanes along the north strip. Each station is
one register stage. The two chains meet at the merge register in front of the
write FIFO, which has 12 entries.

The credit issuer takes tiles in the order of the order queue. For each tile it
waits for that lane's entry in its two-entry size queue, issues the AW of the
burst from the size, and grants exactly that many credits, one a clock. The
issuer reserves a write FIFO entry for each credit at the moment it grants it,
strictly in tile order, and only when a free, unreserved entry exists. Each
lane's credit is delayed by the difference between the longest lane latency
and its own, so that every granted credit puts its word into the write FIFO
exactly ``L`` clocks after the grant, the same ``L`` for all lanes. Words can
therefore never overtake each other, under any stall of ``axi_wready``, and
a tile's first word follows the previous tile's last word with no gap.

The header beat of a group is reserved in the same way, as a slot in that
sequence with no lane behind it, and the merge fills it from the header
register.

AXI write master
~~~~~~~~~~~~~~~~

AW requests go out in issue order; each names its burst's address and length.
W beats leave the write FIFO in order, with ``axi_wlast`` on each burst's last
beat. At most 16 bursts are outstanding; the issuer waits for a B response
before it issues the seventeenth. An error response increments the error count.
When the B response of a frame's last burst (its last header beat) returns, the
frame count increments and that frame's descriptor is free. A frame ended
early after its last burst was answered is counted, and its descriptor freed,
once the issuer reaches its end. For a cut tile, that is after the tile has
been coded and dropped.

Control
-------

The AHB-Lite slave and the registers run on ``clk_fabric``. A commit copies the
settings into a holding register, which ``rst_fabric_n`` does not clear, and
raises a request level. The core synchronizes the request, copies the holding
register (which does not change until the handshake ends) into its applied
settings, sets ``CORE_READY`` and raises its acknowledge level; the fabric side
drops the request when it sees the acknowledge, and the core drops the
acknowledge when it sees the request fall. The fabric side writes the holding
register only while both levels are low.

The fabric side sends the holding register again, without a commit, whenever it
sees ``CORE_READY`` low and has made a commit since its own reset. So after a
core reset alone the core gets the last committed settings back, and drops
frames only until they arrive.

Status comes back as levels: ``CORE_READY`` and the Gray-coded error and frame
counts, each synchronized by two flops in ``fbc_sync``. A count can change on
consecutive core clocks; the fabric side sees each step, or several at once,
and never a wrong value.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

``clk_core`` clocks the stream port, the staging pool and distributor, all
lanes, the collection, the issuer and the AXI port. ``clk_fabric`` clocks only
the AHB slave, the registers and the fabric side of the crossings. The two are
asynchronous. In shift mode both run at 100 MHz and the chains never mix them.

Resets
~~~~~~

Each reset pin is synchronized into its own domain by two flops and then used as
a synchronous reset, because ASAP7 scan flops have no asynchronous reset. In
shift mode ``scan_mode`` holds both synchronized resets inactive. Each lane
takes the top's synchronized core reset through a register stage in the top,
and registers it again at its pin.

==================== ============================================================
reset                what it does alone, in mid-traffic
==================== ============================================================
``rst_core_n``       Every core register returns to reset. ``pix_ready``,
                     ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` are
                     gated by the synchronized reset, so they are low from the
                     second ``clk_core`` edge after the pin falls and none
                     rises before the third edge after it rises.
                     ``axi_bready`` rises at that edge. Bursts in flight are
                     abandoned, so the NoC port must be reset with
                     ``rst_core_n`` (integration notes). ``CORE_READY`` falls,
                     the fabric side sends the last commit again if it has
                     made one since its own last reset, and input beats are
                     dropped until the next ``pix_sof`` after it has arrived.
                     The counts restart at zero one core clock after
                     ``CORE_READY`` falls. The fabric side reads
                     ``CORE_READY`` low no later than the jump, and shows
                     zero counts and sets no status bit while it is low.
``rst_fabric_n``     The registers return to reset; the holding register and the
                     core's applied settings are kept, and running frames go
                     on. From the third ``clk_fabric`` edge after the pin
                     falls the AHB slave has no data phase open and drives
                     ``ahb_hreadyout`` high and OKAY, but for the cycles of
                     an ERROR response. A transfer that it
                     samples from then until the second edge after the pin
                     rises gets a two-cycle ERROR response and has no
                     effect, and the first one accepted is sampled at the
                     third edge (the interface note gives each case of a
                     transfer in progress). A handshake in progress ends,
                     and the core applies the complete holding register or
                     nothing.
both                 Each side as above. The core comes out with no settings
                     and waits for a commit.
==================== ============================================================

After any reset every control output is known. ``axi_wlast`` is cleared by
the synchronized reset, so it is low from the third ``clk_core`` edge after the
pin falls. The data outputs (the AW fields, ``axi_wdata``,
``axi_wstrb`` and ``ahb_hrdata``) have no defined value until their valid
or ready rises.

Each reset must be held low for at least 4 cycles of its own clock and 2
cycles of the other clock, so that the other side's synchronizers see every
level change. Both pins may rise in any
order, except at power-up: while both pins are low from power-up,
``rst_core_n`` must not rise before ``rst_fabric_n``. The fabric side starts
in a random state, and its request level can be high until its third edge in
reset, so a core that is out of reset first can apply a random holding
register. The AHB slave closes its data phase at its first edge in reset, so
these lengths cover it too.

Sizes and floorplan
-------------------

Cells are counted at the first full synthesis, and ``NUM_LANES`` (6 or 8) is
then set to the count that brings the total nearest 215,000 cells, 8 on a tie.
The first full synthesis (slow corner, registers kept, before scan) gave:

=============================== ==========
item                            cells
=============================== ==========
``fbc_lane``                    28,579
``fbc_top`` alone, 8 lanes      27,783
``fbc_top`` alone, 6 lanes      26,355
total with 8 lanes              256,415
total with 6 lanes              197,829
=============================== ==========

Six lanes come to 17,171 cells from 215,000 and eight to 41,415, so
``NUM_LANES`` is 6. The lane is 3,600 cells over its estimate, mostly the
10-word write queue, and the top is 8,800 over, mostly the staging pool, the
write FIFO and the stations. Six lanes code six tiles every 128 clocks, which
is three pixels a clock and carries 8K at 90 Hz. The block then has 18 SRAM
macros. The throughput to sustain is therefore three pixels a clock (3000
pixels per 1000 clocks in steady state), which is the block's throughput goal.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``2e8977e``. The last change before it reset
``axi_wlast`` with ``axi_wvalid``, which the four-state reset check asked
for. The lane's RTL has not changed since run trial-3, so its routed lane is
the lane of the frozen RTL, and the lane outline is fixed from it. Cells,
taps, clock tree and hold buffers take 5,097 um2 there and the three SRAMs
2,024 um2, so 56% utilization asks for a core of 12,719 um2. The lane is
shaped so that three columns of lanes give a die of about two to one:

================================ ============================================
item                             figure
================================ ============================================
lane outline                     139.104 x 95.04 um (13,220 um2)
lane core                        136.944 x 92.88 um (12,719 um2)
lane utilization                 56.0% from the trial-3 lane; 54.5% placed
                                 and 56.3% routed in run trial-4
channels between lanes           7.344 um in a row, 4.05 um between rows
west column, east column         18.144 um each
south strip, north strip         18.09 um each
die                              468.288 x 230.31 um (107,851 um2), 2.03 to 1
================================ ============================================

The columns and the channels in a row are wider than the plan's first
figures (12 um and 5 um) because the routed runs needed them (run trial-3):

* a global route of the placed top overflowed on 944 edges in the east column
  at 12 um, and on 23 at 18 um;
* in a 12 um west column the clock leaves of the staging pool and the skid
  register came out up to 126 ps apart, which took 4,800 hold buffers; at
  18 um, 435 endpoints stood under 3 ps of hold instead of 1,824;
* the channel between columns 1 and 2 carries the south stations' words and
  overflowed at 5.2 um on every run; at 7.344 um it routed, still within the
  10 um limit.

The lane master has all signal pins on its north edge: the input link in the
west third, clock, reset and scan in the middle, the output link in the east.
The tile RAMs sit at the north-west next to the input pins, the pack RAM at the
east with its pin edge (west, M4) facing the coder in the middle. Lanes stand
in two rows of ``NUM_LANES / 2``, about 4 um apart, with about 5 um between
neighbours in a row. Column ``c`` holds lane ``2c`` in the south row (MX) and
``2c + 1`` in the north row (R0), so every lane's pins face the strip outside
it. The top's logic is a
ring: the west column holds the stream pins, skid register, pool and
distributor; the east column the merge, write FIFO, issuer, AXI master and
pins; the south strip stream A, the south stations and the clock, reset and
scan pins; the north strip stream B, the north stations and the AHB slave,
registers and crossings. Lanes route on M1 to M6 with supply pins on M6; the
top routes on M1 to M7, and M8 and M9 carry the power mesh.

Functional ECO
~~~~~~~~~~~~~~

Release 1.2 changes the AHB slave's data phase (reset of its data-phase
registers and refusal in reset, interface note) by a functional ECO on the
routed top of release 1.1. The RTL change is a patch beside the frozen RTL,
which still builds the release 1.1 database, and the ECO edits that database
at the changed registers only (integration notes, Releases).

``STATUS`` shows its counts only beside a ``CORE_READY`` of 1
(``eco/status_ready.patch``). The counts are registered on ``clk_fabric``
from the synchronized ``CORE_READY``, so they follow its fall one cycle
later, and the read data gates them with the same ``CORE_READY`` that it
shows: every read of ``CORE_READY`` 0 returns zero counts. Releases 1.2.1
and 2.0.1 take this change by functional ECOs on the routed tops of releases
1.2 and 2.0, and release 2.1.1 synthesizes it (integration notes,
Releases). The ECO of release 1.2.1 makes both changes of this section in
one pass over the release 1.1 database.

The lane's RTL gained one assertion after the freeze, which checks the clock
gating rule (the coder clock runs only in reset, in shift, or while a tile is
coded or a stage holds one). It changes no logic: the lane synthesized with
and without it gives the same netlist, byte for byte.

Budgets
-------

Each lane port is one wire and one flop. As a start, inputs give 60% of the
period to the top and 40% to the lane, outputs 30% to the lane and 70% to the
top. The port budgets, with where each was set and why, are in the budgets
note.

The static IR drop limit of 3% per rail is shared: 0.75% inside a lane from its
M6 pins and 2.25% at the top. SRAM power is taken as 4 mW for each 64x256 and
2 mW for each 64x64 macro (estimates). SLVT cells are at most 28% at each
level.

Throughput
~~~~~~~~~~

Each lane codes one tile every 128 clocks, so ``NUM_LANES`` lanes carry
``NUM_LANES / 2`` pixels a clock: four with eight lanes (8K at 120 Hz needs
3.82 at 1.1 GHz) and three with six (8K at 90 Hz). The input and the AXI port
carry four pixels a clock, so the lanes set the rate. With eight lanes,
all-raw content needs 128 data beats and one header beat for every 128 clocks,
so it runs at 128/129 of four pixels a clock (3.97), and content that saves a
beat in every group sustains four.

The throughput figure is measured in steady state, because the tile RAMs, the
lane FIFOs and the staging pool first take about two tiles a lane at the
input rate. The window opens at the first round of ``NUM_LANES`` tiles that
starts after every lane holds two tiles of the frame and the input has waited
on ``pix_ready`` once, and it spans whole rounds, at least eight, within one
frame. The workload test takes it at the input (first beat of each tile), the
raw-tile test on the W channel (first beat of each tile burst), and both fail
below ``NUM_LANES * 64 * 1000 / 128`` pixels a kilocycle, 3000 with six lanes.
Tiles are dealt again from lane 0 at each frame, so a frame whose tile count
is not a multiple of ``NUM_LANES`` leaves the last lanes idle for part of a
round at the frame boundary. An 8K frame has 518,400 tiles, a multiple of
six.

Eight-lane derivative
---------------------

Release 2.0 is the block at ``NUM_LANES = 8``: 8K at 120 Hz, four pixels a
clock and 24 SRAM macros. Its levels are ``fbc8_lane`` and ``fbc8_top``. The
lane is the frozen lane RTL, hardened again on a squarer outline. The top is
the frozen top RTL at ``NUM_LANES = 8`` with release 1.2's AHB slave
synthesized in, not added by an ECO. Release 1.2 stays buildable from the same
checkout (``make release-1.2``), and everything in the sections above holds
for the derivative unless this section says otherwise.

Sources and RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

The derivative's sources are copies of the committed files with patches
applied, in this order: the ECO's slave and bench patches
(``eco/ahb_slave_reset.patch``, ``eco/top_bench.patch``), then
``derivative/num_lanes.patch`` (the top's ``NUM_LANES`` default, 8) and
``derivative/top_bench.patch`` (the bench at eight lanes and its runs). The
frozen RTL files themselves do not change, so release 1.2 rebuilds exactly.
Lanes 6 and 7 and their stations stand in the frozen top's generate block
``lanes_6_7``, so their full instance names are ``lanes_6_7.u_lane_6`` and
``lanes_6_7.u_lane_7``.

Before the lane outline was fixed, the top bench's workload ran on this RTL
at eight lanes (run d8-bench). With the input fed in every clock it read 4000
pixels per 1000 clocks and ``pix_ready`` never fell in either frame, so no
stream hand-over, frame start or credit wait costs a clock. The RTL therefore
needs no change for the derivative, and its freeze is the frozen RTL of
release 1.2 with the patches above. Release 2.0.1 adds the STATUS patch
(Functional ECO) to them for the synthesis that its ECO is checked against
and for its benches. A later change needs a reason from a
report, a review or a failing test, given here and in its commit.

Outline
~~~~~~~

The lane holds the same cells and macros as release 1.2's. Its routed
database in run trial-7f used 7,085 um2 (55.7% of 12,719 um2), so 56% asks
for a core of about 12,650 um2. With release 1.2's ring, four columns give a
die of ``4w + 58.3`` um by ``2h + 40.2`` um, which is two to one for
``w = h + 5.5`` um. The core of ``(w - 2.16) x (h - 2.16)`` then gives
117.4 x 111.9 um, taken to the lane grid (0.432 um by 2.16 um) as 272 by 52
steps. One step wider passes the lane's area limit of 13,221 um2.

================================ ============================================
item                             figure
================================ ============================================
lane outline                     117.504 x 112.32 um (13,198 um2)
lane core                        115.344 x 110.16 um (12,706 um2)
lane utilization                 54.7% placed, before the tree and hold
                                 buffers, and 56.1% routed (run d8-lane-5)
channels between lanes           7.344 um in a row, 4.05 um between rows
west column, east column         18.144 um each
south strip, north strip         21.6 um each
die                              528.336 x 271.89 um (143,649 um2), 1.94 to 1
================================ ============================================

With release 1.2's strips of 18.09 um the die would be 528.336 x 264.87 um
(139,940 um2). Each strip still carries one flit stream and one chain of
station words, about 400 east-west wires, but over a longer run and past the
clock, reset and scan pins of all eight lanes. The global route of the placed
top overflowed there at 18 um, on 5,594 edges at the south strip's bottom
rows beside those pins (run d8-top-1), so both strips take the area that the
limit of 143,801 um2 (release 1.2's die per lane times eight) leaves, 80 rows
each. The same placement then overflowed on 209 edges with no bin above 100%
(run d8-top-4).

The lane keeps release 1.2's arrangement, since its data flow is unchanged:
the 407 signal pins on the north edge on M5 (input link in the west third,
clock, reset and scan in the middle, output link in the east third), the tile
RAMs at the north-west under the input pins, and the pack RAM at the east
with its pin edge facing the coder. The output link's 266 pins keep their
pitch of three tracks on the 39 um third. The taller lane leaves 63 um
between the pack RAM and the output pins for the send path and the output
registers. The pin table is ``doc/fbc8_lane_pins.csv``, generated from the
floorplan script like release 1.2's.

Write FIFO and the output credit loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each chain now has four stations, one more than with six lanes. A credit
granted in clock 0 puts its word into the merge register after
``1 + NUM_LANES / 2 + 3`` = 8 clocks at eight lanes (credit line, stations,
the lane's three clocks from credit pin to ``out_data``). The word enters the
write FIFO in clock 9, leaves in clock 10 at the earliest, and its
reservation can be granted again in clock 11. The loop is therefore 11 clocks
(10 with six lanes), and the 12 entries of the write FIFO cover it, so the
depth stays. The noise run shows it: W is busy in every clock of its window.

Credit round trip
~~~~~~~~~~~~~~~~~

The input credit loop keeps its four registers (the stream's flit register,
the lane's port register, the lane's credit register and the top's credit
capture register), so the round trip stays at 4 clocks on every lane. Lane
7's input link starts about 394 um east of the die's west edge, and its flit
and credit wires from the staging pool run 500 to 530 um. They close in one
clock with repeaters and no pipeline station, which the port budgets below
allow for.

Port budgets
~~~~~~~~~~~~

The budgets are taken from the derivative's coordinates. The longest
one-cycle wires are ``out_credit`` and ``out_ready`` between the east column
and lanes 0 and 1 (490 to 580 um) and lane 7's input link from the west
column (500 to 530 um). At 0.65 ps/um of repeated M4 at SS, with the 5%
derate, clock-to-output, clock OCV, setup and uncertainty, the longest needs
about 540 ps of the top, 59% of the period. The lane's side needs its pin
buffer, a short wire to the port register, its setup and uncertainty, and on
an input whose minimum delay is negative the hold buffers that the early
arrival asks for, which cost about twice as much at SS as they give at FF.
The input link's hold needs about 60 ps of buffers at FF, so it gives the top
70% of the period, and the credit and size links give it 75%.
The station link keeps release 1.2's 66%, and scan and reset keep theirs. The
budgets note gives every group with its reason and the runs that moved it.

Power and IR drop
~~~~~~~~~~~~~~~~~

The lanes take about 8 x 38.4 mW (release 1.2's lane at sign-off) and the
ring about 20 mW (release 1.2's ring took 15.5 mW with six lanes), about
330 mW in all. That is 2.36 mW per 1,000 um2 against 2.28 in release 1.2, so
the top's M8 and M9 mesh keeps its pitch of 10.8 um, and its share of the drop
is expected near 1.95% (1.881% in release 1.2, scaled by the power density),
under the top's 2.25%. The lane keeps 0.75%. Both figures are estimates until
the derivative's sign-off runs measure them.

Throughput at four pixels a clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Eight lanes take a tile every 16 clocks, the input port's own rate, and the
write port then runs near its ceiling, so a single lost clock shows. The
derivative's throughput case is defined as follows:

* ``pix_valid`` is high in every clock, beats back to back from the first;
* the NoC model holds ``axi_awready`` and ``axi_wready`` high once out of
  reset, and returns each write response, in order, 190 core clocks after
  the burst's last W beat (the integration notes' limit);
* frames hold a multiple of eight tiles;
* tiles average at most 15 beats over any 1,024 tiles.

The figure is taken at the input (first beat of each tile) over whole rounds
of eight tiles, at least eight, inside one frame, from the first round that
starts after every lane holds two tiles of the frame. It must be 4000 pixels
per 1000 clocks, and ``pix_ready`` must be high in every clock of the window.

All-raw content needs 129 write beats (128 data and a header beat) per eight
tiles, so the write port runs at 128/129 of four pixels a clock. On W this
holds from the start, and the noise run measures at least 3,969 pixels per
1000 clocks there (3968.99, rounded to the nearest integer). At the input it
holds only once the lanes' tile and pack slots, the pool and the write FIFO
have filled, 25,340 clocks after the first beat in the raw-fill run, which
measures there.

Tiles are dealt from lane 0 at each frame, so a frame of ``n = 8m + r``
tiles with ``r`` between 1 and 7 leaves lanes ``r`` to 7 idle in its last
round. Lane 0 then codes ``m + 1`` tiles, which sets the frame's rate at
``500 n / (m + 1)`` pixels per 1000 clocks (3,750 for a 30-tile frame) when
``n`` is at least 17. A shorter frame runs slower, because its ``pix_sof``
waits for the last write response of the frame two before it. An 8K frame
has 518,400 tiles, a multiple of eight, and loses nothing.

Clock-gated eight-lane block
----------------------------

Release 2.1 is release 2.0 with the lanes' register banks on clocks gated by
their load enables. Its levels are ``fbc8lp_lane`` and ``fbc8lp_top``.
Release 2.1.1, the current one, is release 2.1 laid out again on the outline
below, with the STATUS mend. The
function, clocks, modes, resets, ports, instance names and targets are release
2.0's, and everything in the sections above holds unless this section says
otherwise. The top RTL is release 2.0's with the STATUS mend (Functional
ECO). Releases 2.0.1 and 1.2.1 stay buildable from the same checkout
(``make release-2.0``, ``make release-1.2``).

Why the banks are gated
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's power report of release 2.0's lane (run rel-2.0) splits its
38.5 mW as follows:

=================================== ========== ===========================
part                                power      instances
=================================== ========== ===========================
three SRAMs                         23.3 mW    Liberty 15.3 mW, and 8 mW
                                               that the locked limits add
flip-flops                          8.5 mW     6,377
clock buffers                       4.0 mW     416
other cells                         2.7 mW
=================================== ========== ===========================

Only the 15.2 mW of logic and clock power can move, so the lane's goal of
33.0 mW is a cut of 5.5 mW, 36% of it. Nearly all of the flops' power is clock
power, since their data change in few clocks. In release 2.0 synthesis builds
4,463 of them as enable flops, clocked every cycle with a feedback
multiplexer, and the 1,056 context state flops take their own value in every
clock without a hit. The one clock gate, the coder's, is open in 97.1% of the
workload's clocks. A gate saves power only in the clocks when its enable is
low, so banks are chosen by the enable duty that the workload gives them, not
by how often their bits toggle.

Gated banks
~~~~~~~~~~~

Each bank below has its gates behind ``fbc_clock_gate`` with the test enable
on ``scan_en``, and its flops are plain flops on the gated clock. The duty is
the share of the lane testbench's workload run (3,183 clocks, the run that
sign-off's power check takes) in which the bank's gates open, measured on the
RTL by ``make enable-table`` (run g8-enable). The saving is estimated from
release 2.0's power report: the bank's flop power and its share of the clock
buffers (0.631 uW a flop, the buffers' power spread over all flops) times the
share of clocks that the gate is closed, less 2 uW for each gate's own clock
pin.

===================== ====== ======= ================================= ====== ========= =========
bank                  gates  flops   enable                            duty   rel. 2.0  saving
===================== ====== ======= ================================= ====== ========= =========
input FIFO entry      6      6 x 128 push to this entry                3.7%   0.979 mW  1.398 mW
pixel and history     1      604     pixel load                        48.3%  0.922 mW  0.671 mW
context state         32     32 x 33 hit, last pair of a tile or reset 5.8%   1.385 mW  1.869 mW
coded word segment    8      8 x 32  clear, word complete, or code     27.9%  0.348 mW  0.351 mW
                                     bits that land in the segment
raw word segment      3      3 x 64  raw take at this position         12.1%  0.245 mW  0.316 mW
write queue entry     10     10 x 262 write to this entry              2.2%   3.184 mW  4.711 mW
output word           1      256     pack RAM read one clock earlier   9.4%   0.349 mW  0.460 mW
total                 61     5,752                                            7.412 mW  9.78 mW
===================== ====== ======= ================================= ====== ========= =========

The context duty ranges from 1.0% to 50.5% over the 32 contexts, and the coded
segments from 21.3% (segments 0 and 7) to 30.8%. The estimate takes the lane
to about 28.7 mW against the goal of 33.0 mW. The whole banks alone (input
FIFO, history, contexts, write queue, output word) give 9.11 mW of it and the
segmented word builders 0.67 mW. ``doc/fbc8lp_enable_table.csv`` is the
table as the script writes it.

Left on the free or the coder clock are the registers that load in nearly
every coding clock (the pipeline stages from the read to the pair merge, and
the input port register, whose enable would be the ``in_valid`` pin), and
banks under 32 flops. The smallest bank is 32 flops because a gate costs about
as much clock power as two flops and about the area of one, and a gated branch
of its own adds skew to balance; a bank of 32 flops open in a quarter of the
clocks still saves about 24 flop clocks a cycle, which pays for both.

Rules for the gates
~~~~~~~~~~~~~~~~~~~

* Every enable is a flop or a short decode of flops, since a gate's clock
  pin sits earlier in the tree than its bank by the branch's delay. The
  deepest is the write queue entry's, which includes the coded word's
  completion (an 8-bit sum of the registered fill and code length).
* A bank with a synchronous reset opens its gate while the reset is
  asserted, so that the reset reaches every gated flop. Of the gated banks
  only the context state has one.
* The coded word builder is split into eight segments of 32 bits. A segment
  is enabled when the tile's first pair clears the word, when the word
  completes and its remainder moves down, or when the pair's code lands in
  it: the code's bits run from the registered fill to the fill plus the
  registered code length. No enable uses the Rice parameters of the same
  clock, which come out of the context loop. The segments rest on two facts
  that the packer asserts in every clock: a code has no bit at or above its
  length, and the word is zero at and above its fill.
* The raw word builder takes one 64-bit pixel in every second coding clock,
  so its three held pixels are the segments, each enabled by the pixel
  index.
* A context's state changes only on a hit of either sample, the last pair of
  a tile or reset. The one-hot hits and the last flag come from the residual
  stage's registers, so the context gates' enables lie outside the loop
  through the state, the parameter read and the sum, and the loop still
  closes in one cycle with no stall, bypass or replay.
* Every bank gate takes the free clock, also for banks whose flops were on
  the coder clock. Each bank loads only on a condition that holds the coder
  gate open in the same clock (a hit, the last pair, a pixel load or take, a
  code, a completion or the final push), so its clock is the one that a gate
  nested under the coder gate would give, and the coded word's clear is taken
  with the coder enable. The lane asserts the condition in every clock. Gates
  nested under the coder gate put a second gate level in every branch and
  took the lane's clock insertion delay from 235 to 239 ps in release 2.0 to
  286 to 296 ps (run g8-lane-3), which the top's tree had to match.
* Scan chains are ordered by clock gate, so that the flops of a bank follow
  each other in a chain. A scan path between two gated branches shares
  little of the tree, and with the chains ordered by place alone 3,788 such
  paths took 1,921 of the lane's 2,985 hold buffers (run g8-lane-2).

Gating changes no cycle of the lane: every output of release 2.1 equals
release 2.0's in every clock. The lockstep testbench compares the two.

Sources and RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

The gated lane is hand-written in ``rtl/lane_lp``, one module per file, for
the five modules that hold gated banks and the lane module itself. The other
lane files are release 2.0's, and ``designs/fbc8lp_lane.json`` names the
set. Release 2.1's top sources are release 2.0's, written with the same
patches and the STATUS patch, with the gated lane files in place of those
of the same name (``make gated-sources``). Synthesis keeps every gate of the RTL.

Two changes came before the freeze, each from a report. The gates moved from
the coder clock to the free clock (run g8-lane-3, above). Each bank's flops
became registers of their own generate block, because sign-off's RTL reader
took the entries of an array written under several gated clocks for a
memory that no library holds. The RTL is frozen with this section, and a
later change needs a reason from a report, a review or a failing test, given
here and in its commit.

After the freeze every bank gate gained a rule of its own, like the coder
gate's: the gated clock pulses only in a clock with the bank's load
condition, reset or shift, and every load condition of a gate on the free
clock holds the coder gate open. Sign-off's mutants check of run g8-lane-4
left a context gate held open alive, a fault that costs only power and that
no output shows. The rules stand in a checker that ``make
lane-assertions`` binds into every lane and judges from the first clock that
the reset was seen high (``tb/lp/fbc_gated_lane_rules.sv``), because as RTL
assertions they failed sign-off's gate-level runs of the top from random
starts, where the lane's reset is not unknown before the first edge (run
g8-top-4). The write queue's overflow rule left the packer's RTL of both
lanes for a checker of the same kind (``tb/fbc_packer_queue_rules.sv``),
because it failed those runs of releases 2.1.1 and 1.2.1 in the same way
(runs g8-top-6 and eco-2). The gated lane's RTL keeps release 2.0's coder
gate assertion alone. None of these changes touches logic: both lanes
synthesize to their frozen netlists, byte for byte.

Outline
~~~~~~~

Without the feedback multiplexers the lane synthesized to 22,499 cells
against 28,579 (run g8-lane-1, gates under the coder gate), and the frozen
RTL synthesizes to 22,285. The outline is fixed from the routed freeze lane,
as in releases 1.2 and 2.0. Routed with its tree and hold buffers on a first
outline of 111.024 x 105.84 um, the frozen lane used 6,556 um2 with its taps
and SRAMs (run g8-lane-4), so 56% asks for a core of 11,706 um2. With
release 2.0's ring, ``w = h + 5.5`` um as in release 2.0 and the lane grid,
the lane is 262 by 50 steps:

================================ ============================================
item                             figure
================================ ============================================
lane outline                     113.184 x 108.0 um (12,224 um2)
lane core                        111.024 x 105.84 um (11,751 um2)
lane utilization                 55.7% routed with the tree and 1,100 hold
                                 buffers, 53.7% placed (run g8-lane-5)
channels between lanes           7.344 um in a row, 4.05 um between rows
west column, east column         18.144 um each
south strip, north strip         21.6 um each
die                              511.056 x 263.25 um (134,535 um2), 1.94 to 1
================================ ============================================

A third of the lane is 37.7 um, where the output link's 266 pins would fall
to a pitch of two tracks. The output link therefore takes the east 40.5 um
of the north edge, which keeps release 2.0's pitch of three tracks, and
clock, reset and scan move with it into the 15.0 um left in the middle. The
input link keeps the west third at five tracks. The pin table is
``doc/fbc8lp_lane_pins.csv``.

Budgets, strips and mesh
~~~~~~~~~~~~~~~~~~~~~~~~

The lanes' columns move 4.3 um closer each, so the longest one-cycle wires
shorten by about 13 um. Lane 7's input link starts 381 um from the die's west
edge (394 um in release 2.0), and the output links of lanes 0 and 1 end
363 um from the east column (376 um). The top's shares of the period that
release 2.0's budgets give (70 to 75% on these links) were set from wires
13 um longer, so every lane port budget stays as the budgets note gives it,
and ``make lane-budgets`` measures the top's share again in all eight
placements. The strips keep 80 rows, since their east-west runs shorten by
17 um. The frame descriptor's 174 copy registers load from ``pix_sof``,
which arrives with 40% of the period spent outside, so they are fenced into
the south strip's west end beside that pin; placed where their readers pull
them, 440 um away, they missed by 82 ps (runs g8-top-2 and g8-top-4). The
power density falls from 2.34 to about 1.94 mW per 1,000 um2 at the top, so
the mesh keeps its pitch, and the lane keeps its grid.

Power figures
~~~~~~~~~~~~~

The macros' power stays counted as release 2.0 counts it, their Liberty
power at the typical corner plus 4 mW for each pack RAM and 2 mW for each
tile RAM, which the locked limits add so that static IR drop takes the
requirements' figures. Those 8 mW a lane and the SRAM views' typical-only
Liberty are estimates, and so are the enable table's savings. Sign-off's
``power_mw`` on the routed netlists, with the workload's activity on every
pin, clock pins included, is the figure that the goals judge: at most
33.0 mW for ``fbc8lp_lane`` and 295 mW for ``fbc8lp_top``. The lane's idle
power, with its clock running and no tile, is measured beside it.
