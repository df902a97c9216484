Integration notes
=================

Bocaccio-FBC sits between the compositor and the NoC of the display
controller. It takes the compositor's tile stream on its west edge, writes
compressed tiles and their size headers through an AXI4 write port on its east
edge, and is programmed over AHB-Lite on its north edge. Ports and registers are
in the interface note; this note lists what the chip around the block must
provide.

Configuration and rate
----------------------

Three configurations are kept. Release 2.0.1 (``fbc8_lane``,
``fbc8_top_eco``) has eight lanes and sustains four pixels a clock, 8K at
120 Hz, on a die of 528.336 x 271.89 um. Release 2.1.1 (``fbc8lp_lane``,
``fbc8lp_top``) is release 2.0.1 with clock-gated lanes on a die of
511.056 x 263.25 um. Release 1.2.1 (``fbc_lane``, ``fbc_top_eco``) has six
lanes. The rest of this section describes release 1.2.1; the sections on the
eight-lane derivative and on the clock-gated block below say what differs.

The block is built with six lanes (``NUM_LANES = 6``). Each lane codes one
tile every 128 clocks, so the block sustains three pixels a clock at 1.1 GHz,
which carries an 8K frame at 90 Hz. The testbench measures 3000 pixels per
1000 clocks in steady state, at the input and on the W channel (run
trial-7f). The input and the AXI port themselves take four pixels a clock, so
bursts of the compositor shorter than the lanes' buffers (about two tiles a
lane) enter faster.

The die is 468.288 x 230.31 um. The top routes on M1 to M7 and carries VDD
and VSS on an M8 and M9 mesh, to which the chip connects from above. Timing
is signed off at the SS (0.63 V), TT and FF corners, in the
functional and the scan shift mode. The SRAM macros have a typical view only,
derated by 10% at every corner, so every figure that crosses an SRAM (the
lanes' tile and pack RAM paths, and through them the lane's timing models)
is an estimate.

Clocks and resets
-----------------

* ``clk_core`` runs at up to 1.1 GHz and ``clk_fabric`` at up to 400 MHz. The
  two are asynchronous. In scan shift both run at 100 MHz.
* ``rst_core_n`` and ``rst_fabric_n`` may be asserted and released
  asynchronously. Each must be held low for at least 4 cycles of its own clock
  and 2 cycles of the other clock.
* The NoC port on the AXI interface must be reset together with
  ``rst_core_n``. AXI has no abort, so a core reset abandons the bursts in
  flight, and both ends must start again from idle.
* ``rst_fabric_n`` must reset the AHB bus too: it is the bus's HRESETn, or is
  asserted with it, and the bus is in reset no later than two ``clk_fabric``
  edges after the pin falls. ``ahb_hready`` may be tied to
  ``ahb_hreadyout``. The slave refuses with an ERROR response every transfer
  that it samples while it is in reset, up to the second ``clk_fabric`` edge
  after the pin rises, so a bus that wants no ERROR starts at the fourth edge
  or later (interface note, AHB-Lite slave). This holds from release 1.2;
  release 1.1 needed ``ahb_hready`` high in one cycle of the reset instead.
* At power-up, while both reset pins are low, ``rst_core_n`` must not rise
  before ``rst_fabric_n``, so that the core cannot apply a random setting
  from the fabric side's power-up state (specification, Resets).
* After ``rst_core_n`` alone, the block gets its last committed settings back
  from the fabric side and drops input beats until the next ``pix_sof`` after
  that. Software does not need to program it again.

Programming
-----------

A frame's settings are written to ``CTRL``, ``FRAME_BASE(_H)``,
``HEADER_BASE(_H)`` and ``TILES`` in any order, then sent as one set by writing
1 to ``COMMIT``. The set applies from the next ``pix_sof``. Frames that are
already running keep the set that they started with, so software can switch
between two buffers while the block runs.

* The frame base must be aligned to 512 bytes and the header base to 32 bytes;
  the low address bits read as zero.
* A frame of ``n`` tiles occupies ``512 * n`` bytes of slots and
  ``32 * ceil(n / 8)`` bytes of headers.
* ``FRAME_DONE`` is raised when the last burst of a frame has its B response.
  A frame's buffers can be read from then on. A frame ended early after its
  last burst was answered is counted, and its descriptor freed, once the
  issuer reaches its end. For a cut tile, that is after the tile has been
  coded and dropped.

AXI port
--------

* Bursts are INCR, 32 bytes a beat, 1 to 16 beats, and never cross a 4 KB
  boundary because each slot is 512-byte aligned.
* Every burst uses AWID 0, so B responses return in order. ``axi_bid`` is not
  an input of the block.
* At most 16 bursts are outstanding.
* W beats can come before their AW, and the block never waits for ``axi_wready``
  before it issues an AW, so a slave may hold ``axi_wready`` low until it sees
  the burst's AW.
* An error response is counted and raises ``AXI_ERROR``; the data of that
  burst must be taken as lost.

Compositor stream
-----------------

The compositor sends whole tiles of 16 beats. ``pix_sof`` is set on the first
beat of a frame's first tile. ``pix_ready`` can fall on a ``pix_sof`` beat while
the block still writes the frame before last, which only happens when the NoC
stalls for a long time.

Scan
----

Scan uses ``scan_en`` for shift and ``scan_mode`` for the whole test. There are
``4 * NUM_LANES + 6`` chains. Each lane chain continues at the top through
core registers near the lane's pins, the top's other core registers make five
chains, and its fabric registers one. The 29 core chains hold 1,685 to 1,737
flops each and the fabric chain 304 (run trial-7f), so a load takes about
1,737 shift clocks. No chain mixes the two clocks, so no lockup latches are
needed. ``make scan-shift-top`` shifts a random pattern through every chain
of the routed netlists.

Hand-off views
--------------

The views are those of release 1.2.1: the frozen lane, and the top after the
functional ECO on the AHB slave and ``STATUS`` (Releases, below).

``make views`` writes the views of the lane and of the top into one folder,
``build/views`` unless ``VIEWS_OUT`` names another, and then reads each view
back once with the tool that uses it. None of them is committed. In the names
below, ``C`` is one of the sign-off corners SS, TT and FF, and ``M`` one of the
modes ``func`` and ``shift``.

=================================== =============================================
file                                content
=================================== =============================================
``fbc_lane.gds``                    routed lane
``fbc_top.gds``                     routed top, with the lane's GDS as the cell
                                    of all six lanes
``fbc_lane.lef``                    lane abstract
``fbc_top.lef``                     top abstract for the chip
``fbc_lane_C.lib``                  lane timing model at each corner
``fbc_top_C.lib``                   top timing model at each corner
``fbc_lane.v``, ``fbc_top.v``       final netlists, the top instancing
                                    ``fbc_lane``
``fbc_lane_C.spef``                 lane parasitics at each corner
``fbc_top_C.spef``                  top parasitics at each corner
``fbc_lane_C.M.sdc``                lane constraints of each mode and corner
``fbc_top_C.M.sdc``                 top constraints of each mode and corner
``summary.txt``                     what was written and what the read-back gave
=================================== =============================================

The lane's abstract, timing models and parasitics are copies of its routed
views, which the top was built and closed with. The top's models are written
like the lane's, one corner a session from the routed and extracted top, with
the functional constraints less their driving cells and with ``scan_en``
free. ASAP7 has one set of extraction rules, so the three SPEF files of a level
hold the same extraction. The netlists leave out the fill and tap cells; the
design has no decap cells.

The top's abstract has its signal pins on the die edges, on M4 and M5, and
blocks M1 to M7 over the whole die. As the layout tool writes it, it blocks M8
and M9 too and gives VDD and VSS only their M9 straps. Those two obstructions
are taken out and the M8 straps are added to the supply pins, so that the chip
sees the whole mesh that it connects to and nothing else above M7.

The committed constraints count the port budgets from a register's clock
arrival through the sign-off helper. The views carry numbers instead: each
port delay gets the helper register's early or late arrival at that corner, as
the timer takes it, and each output also the clock reconvergence credit of its
worst path, so that every port reads the same worst slack as with the helper.
That is why the constraints come one file a corner. They source no file, name
no path of the build machine, and propagate every clock.

The read-back fails ``make views`` on the first stage that finds a fault.

* Every view listed above must be present and not empty.
* The constraints must stand alone, as above.
* KLayout reads both GDS files. Each has one top cell of its own name, the top
  instances ``fbc_lane`` six times, the merged lane spans the same box as
  ``fbc_lane.gds``, and no cell but the SRAMs is empty.
* A scratch layout session reads both abstracts and the six timing models.
  Every signal pin must reach the outline, the models' pins and the netlists'
  ports must equal the abstract's pins, the top's supply pins must have shapes
  on M8 and M9, and its obstructions must cover M1 to M7 and nothing above.
* One timing session for each level, mode and corner reads the netlist with
  the abstracts and models, the SPEF and the SDC. No cell may lack a timing
  view, no fill or tap cell may remain, no loaded net may lack parasitics, the
  SDC must read without a message and ``check_setup`` must find no gap. The
  worst and total slack and every port's worst slack must equal, within
  0.002 ps, what the same corner and mode gave with the committed constraints
  on the routed layout.

The kit has no GDS for the SRAMs (``fakeram7_64x256`` and
``fakeregfile_64x64``), so their cells are empty in both GDS files, and a
stream-out for manufacturing must add them. The SRAMs also have a typical
Liberty view only, which the lane's constraints derate by 10% early and late
at every corner. No timed path from or to a lane port passes an SRAM, so the
port arcs of both levels' timing models do not rest on that view. The lane's
paths into and out of its SRAMs do, at SS and FF, and with them every slack
figure of the lane that such a path sets, in the read-back and in sign-off.

Eight-lane derivative
---------------------

Release 2.0 has the ports, registers, clocks, resets and integration rules of
release 1.2, with ``4 * 8 + 6`` = 38 scan chains. What the chip must provide
beyond them:

* The input rate is four pixels a clock. The workload that shows it feeds
  ``pix_valid`` in every clock, in frames of a multiple of eight tiles
  (specification, Eight-lane derivative). A frame of ``n = 8m + r`` tiles
  with ``r`` from 1 to 7 runs at ``500 n / (m + 1)`` pixels per 1000 clocks
  when ``n`` is at least 17, so the compositor should send multiples of
  eight. A shorter frame runs slower, because its ``pix_sof`` waits for the
  last write response of the frame two before it. An 8K frame is a multiple
  of eight.
* All-raw content runs at 128/129 of four pixels a clock (3,969 pixels per
  1000 clocks), above the 3,819 that 8K at 120 Hz needs at 1.1 GHz.
* The NoC must return each write response within 190 core clocks of the last
  W beat of its burst, with ``axi_awready`` and ``axi_wready`` high, to keep
  four pixels a clock. Sixteen outstanding bursts cover about 228 clocks from
  AW to B at nine bursts per 128 clocks, and the testbench kept 4000 up to
  195 clocks (run d8-bench). Release 1.2 tolerated about 265.
* Lanes 6 and 7 stand in the generate block ``lanes_6_7`` of the top, so
  their instance names in the netlists are ``lanes_6_7.u_lane_6`` and
  ``lanes_6_7.u_lane_7``.

Clock-gated eight-lane block
----------------------------

Release 2.1.1 (``fbc8lp_lane``, ``fbc8lp_top``) is release 2.0.1 with the
lanes' register banks on gated clocks. Its ports, registers, clocks, resets, scan
chains, rate and NoC rules are release 2.0's, and the testbenches see the
same outputs in every clock. What changes for the chip:

* The die of release 2.1.1 is 511.056 x 263.25 um (134,535 um2), 17.28 um
  narrower and 8.64 um lower than release 2.0's. The pins keep their edges
  and order; the west and east rows are spread over the shorter edges, so
  every offset moves (``doc/fbc8lp_top_pins.csv``).
* The lane is 113.184 x 108.0 um. Its output link takes the east 40.5 um of
  the north edge (``doc/fbc8lp_lane_pins.csv``).
* Power falls from 335.6 mW to 263.6 mW: 8 x 29.4 mW for the lanes and
  28.3 mW for the rest (sign-off's figures, run rel-2.1.1). A lane with its
  clock running and no tile takes 24.7 mW against 25.7 mW. The 8 mW a lane
  that the locked limits add for the SRAMs are in every figure.
* The static IR drop of the top and a lane added is 1.854% on VDD and
  1.732% on VSS (release 2.0: 2.200% and 2.031%).
* ``scan_en`` is also the test enable of every clock gate in the lanes, so it
  must be high through every shift, as before.

Releases
--------

============ ================================================================
release      handed off
============ ================================================================
1.1          the lane and the top as built from the frozen RTL (commit
             ``2e8977e``), run trial-7f. The bus must drive ``ahb_hready``
             high in at least one ``clk_fabric`` cycle while ``rst_fabric_n``
             is low.
1.2          the same lane, and the top of release 1.1 after a functional ECO
             on the AHB slave's data phase (``build/flow/fbc_top_eco``). The
             bus must be reset by ``rst_fabric_n`` and needs no other rule.
             ``make release-1.2`` rebuilds and signs it off.
2.0          the eight-lane derivative: the frozen lane RTL on its own
             outline (``build/flow/fbc8_lane``) and the frozen top RTL at
             ``NUM_LANES = 8`` with release 1.2's slave synthesized in
             (``build/flow/fbc8_top``). ``make release-2.0`` builds and
             signs it off; the release run rel-2.0 did so from a clean clone
             of ``87fe38b`` with SIGNOFF PASS at both levels.
2.1          the clock-gated eight-lane block: the gated lane RTL on its
             own outline (``build/flow/fbc8lp_lane``) and release 2.0's top
             RTL with it (``build/flow/fbc8lp_top``). The release run rel-2.1
             built and signed it off from a clean clone of ``f838c94``.
1.2.1        release 1.2 with ``STATUS`` showing zero counts in every read
             of ``CORE_READY`` 0: the ECO of release 1.2 and this change
             in one ECO on the release 1.1 top
             (``build/flow/fbc_top_eco``). ``make release-1.2`` rebuilds
             and signs it off.
2.0.1        release 2.0 with the same ``STATUS`` change, by a functional
             ECO on release 2.0's routed top (``build/flow/fbc8_top_eco``).
             The lane and the start top are release 2.0's. ``make
             release-2.0`` rebuilds and signs it off.
2.1.1        release 2.1 with the ``STATUS`` change synthesized in, laid out
             again on a lane outline fixed from the routed lane
             (``build/flow/fbc8lp_lane``, ``build/flow/fbc8lp_top``).
             ``make signoff`` builds and signs it off.
============ ================================================================

Releases 1.2, 2.0 and 2.1 build from their own commits, the tagging commits
that their README sections name; this checkout builds 1.2.1, 2.0.1 and
2.1.1.

``make views`` writes the views of the release that make builds, release
2.1.1 unless ``RELEASE`` names another; ``RELEASE=2.0 make views`` writes
release 2.0.1's from its own folders.

The ECO of release 1.2.1 adds 13 gates in front of the ten data-phase
registers of the slave and 26 for ``STATUS`` (one in front of each of the 24
count bits of the read data register and two that they share), in free
sites, and routes only the nets that it changes. No cell of release 1.1
moves, and the ports, pins, outline, placement and clock tree are unchanged,
so a chip floorplan made for release 1.1 takes release 1.2.1 as it is. The
ECO of release 2.0.1 adds the same 26 ``STATUS`` gates to release 2.0's top
in the same way, so a floorplan made for release 2.0 takes release 2.0.1.
``make`` still builds the start databases from their own RTL and scripts,
and the ECO stage starts from them (the ECOs' run records).
