Design review table
===================

The plan was reviewed before design work by readers who had only the
requirements and the plan, and each finding was worked through a concrete
case. R1 to R13 come from the first review of the architecture; R14 to R19 from
a second review of the plan; R20 from the reading of release 1.1 as an
integrator would read it, and R21 to R28 from the review of the release 1.2
change to the AHB slave's reset, which worked the reset cases through the
changed sections of the specification. D1 to D5 come from the review of the
eight-lane derivative (release 2.0), which recomputed its area, pins, buffer
depths and budgets from the plan's derivative section. G1 to G3 come from the
review of the clock-gated eight-lane block (release 2.1), which worked its
power goal from release 2.0's sign-off power report. Each row gives the failing case, its severity, the
fix that the specification now carries, and the test or run that covers it.
Test names are the ``+test=`` runs of the lane testbench (``lane:``) and the
top testbench (``top:``).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An all-raw tile needs AWLEN 15 but its count came with word 16; the
       write FIFO fills, credits stop and a slave that waits for AWVALID
       before WREADY hangs.
     - critical
     - The lane publishes size and raw flag before any word; the top issues
       AW from them and grants exactly that many credits.
     - ``top:noise`` with a slave that holds WREADY until AWVALID
   * - R2
     - The top learned of a tile's end only from ``out_last``, so each
       hand-over between lanes cost 6 to 9 idle clocks (2.7 to 3.2 pixels a
       clock on raw content).
     - critical
     - The issuer starts the next lane's credits from its published size,
       with every lane's latency equalized, so beats follow back to back.
     - ``top:noise`` prints its throughput; ``top:workload`` prints
       ``pixels_per_kcycle``
   * - R3
     - A 25 um spine between the rows carried 600 wires that M4 and M6 could
       not hold within the 10 um channel limit.
     - critical
     - The top's logic is a ring around the lanes; rows 4 um apart, every
       lane's pins face outward.
     - channel-width check on the placed top; global route without overflow
       (not yet run)
   * - R4
     - A core reset in mid-burst dropped WVALID; the NoC took new beats as
       the rest of the old burst.
     - critical
     - The integration notes require the NoC port to be reset with
       ``rst_core_n``; input beats are dropped until ``pix_sof``.
     - ``top:core_reset`` (slave reset with the core)
   * - R5
     - A raw send needs 16 reads on consecutive clocks while the packer
       writes the next tile into the same single port.
     - major
     - Reads first; finished words wait in a write queue whose bound is
       derived in the specification (see R16).
     - ``lane:longest`` and ``lane:write_queue`` with the queue overflow assertion
   * - R6
     - Per-stream staging FIFOs of 12 flits held the input for 20 clocks of
       every tile (3.05 to 3.2 pixels a clock).
     - major
     - One pool of 24 flits with a read port for each stream, freed as sent.
     - ``top:workload`` needs 4000 pixels per 1000 clocks
   * - R7
     - Back-to-back frames with alternating buffers wrote the last tiles of a
       frame to the next frame's buffers.
     - major
     - A descriptor is captured at ``pix_sof`` and travels with the frame.
     - ``top:frames`` with alternating bases
   * - R8
     - A write in the first fabric cycle after reset was dropped but answered
       OKAY.
     - major
     - The slave captures every address phase and holds ``ahb_hreadyout``
       low until its logic is out of reset.
     - ``top:fabric_reset`` (write in the first cycle, read back)
   * - R9
     - A fabric reset during a configuration transfer let the core sample a
       cleared or half-written value.
     - major
     - Settings cross from a holding register that the fabric reset does not
       clear, and the core copies a complete set only.
     - ``top:sweep`` (fabric, then core resets in each cycle after a
       ``COMMIT`` write)
   * - R10
     - Two error responses on consecutive core clocks flipped a toggle twice
       within one fabric cycle, and the fabric saw nothing.
     - major
     - Sticky levels and Gray-coded counts.
     - ``top:errors`` (two errors back to back, count 2, ``ahb_irq``)
   * - R11
     - The lane outline had 0.3 points of utilization margin before taps and
       hold buffers.
     - major
     - The outline is fixed from the freeze lane with those cells in
       (specification, RTL freeze).
     - ``make check-floorplan-freeze`` on the routed freeze lane (56.3%,
       run trial-4)
   * - R12
     - The top's flops alone used most of its 15,000-cell estimate.
     - minor
     - The top is carried at about 19,000 cells until synthesis counts it.
     - first full synthesis (cell counts in the specification)
   * - R13
     - Seven lanes cannot serve two streams chosen by tile parity.
     - minor
     - The lane count is even (6 or 8), the stream chosen by the lane's
       parity.
     - build at the chosen count
   * - R14
     - Under an AXI stall the next tile's first word could enter the write
       FIFO before the last word of the tile ahead, because lanes sit at
       different distances from the merge; beat counts still match, so both
       tiles are silently corrupt.
     - critical
     - Write FIFO entries are reserved strictly in tile order at the grant,
       and each lane's credit is delayed by the difference between the
       longest lane latency and its own, so every word arrives a fixed time
       after its grant.
     - ``top:stalls`` and ``top:workload`` image checks; write FIFO
       assertions in the RTL
   * - R15
     - One ``out_ready``/``out_size`` pair could not describe the two packed
       tiles a lane may hold: the size changed under a waiting tile, or a
       pulse was lost by a top with one flag per lane.
     - critical
     - ``out_ready`` is a one-clock pulse per tile with size and raw flag
       valid in that clock; the top keeps a two-entry queue per lane.
     - ``lane:backpressure`` (delayed credits, two published tiles);
       ``top:stalls``
   * - R16
     - The four-word pack write queue overflowed when a noisy stretch of one
       tile was coded while the previous tile was sent.
     - critical
     - The queue holds 10 words, derived from the longest codeword (32 bits a
       sample), two raw words and one partial word per run of 16 reads.
     - ``lane:write_queue`` (noisy tail timed against a send) with the overflow
       assertion
   * - R17
     - After a core reset alone the core had lost its settings and nothing
       sent them again.
     - major
     - The fabric side sends the last committed set again whenever it sees
       ``CORE_READY`` low; the core drops frames until it arrives.
     - ``top:core_reset`` (no new commit after the reset)
   * - R18
     - A frame could start with a new frame base and an old header base,
       because settings crossed one by one.
     - major
     - Settings cross as one set on a ``COMMIT`` write; a commit during a
       crossing is sent when it ends.
     - ``top:frames`` (settings written during a frame, committed after)
   * - R19
     - A third frame overwrote the descriptor of the first while its tiles
       still waited behind an AXI stall.
     - major
     - A ``pix_sof`` beat waits until the descriptor that it would take has
       no unwritten burst.
     - ``top:sof_wait`` (small frames, long stall)
   * - R20
     - With ``ahb_hready`` tied to ``ahb_hreadyout``, a power-up state with
       a data phase open held HREADYOUT low through the fabric reset and
       completed one transfer with random fields after it; the four-state
       check kept ``ahb_hreadyout`` unknown (1,812 samples). The slave also
       captured address phases in reset.
     - critical
     - Every data-phase register is reset, HREADYOUT is high and OKAY in
       reset, and a transfer sampled in reset gets a two-cycle ERROR and has
       no effect (functional ECO of release 1.2).
     - four-state reset with HREADY tied on the ECO's RTL
       (``make reset-xcheck-eco``); ``top:resets`` seed 2, tied, from random
       starts in gate simulation; ``top:fabric_reset``
   * - R21
     - The draft said both that the slave drives OKAY in reset and that a
       transfer sampled in reset gets an ERROR, two readings with different
       port behaviour.
     - critical
     - The response registers are loaded in reset, not cleared, and the
       interface note gives the outputs after each edge.
     - ``top:fabric_reset`` (refusals at every edge of the window, the
       monitor of the outputs in reset)
   * - R22
     - A transfer whose wait state meets the slave's first edge in reset is
       closed OKAY with no effect, which a bus that is still running takes
       as done.
     - critical
     - The bus must be reset by ``rst_fabric_n`` no later than two fabric
       edges after the pin falls (interface note, integration notes); it has
       then abandoned the transfer.
     - ``top:fabric_reset`` (a read and a COMMIT write in the wait state)
   * - R23
     - At power-up the fabric side's request level can start high and stay
       high until its third edge in reset, so a core released first could
       apply a random holding register.
     - critical
     - While both pins are low from power-up, ``rst_core_n`` must not rise
       before ``rst_fabric_n`` (specification, Resets).
     - every top run releases the fabric side first at power-up, in gate
       simulation from random starts
   * - R24
     - Whether a core reset after a fabric reset alone resends the last
       commit read differently in the reset table and the control section.
     - major
     - It resends only a commit made since the fabric side's own reset; both
       places say so.
     - ``top:fabric_reset`` (both resets: the core has no settings after
       them); no run has the two resets one after the other
   * - R25
     - A bus that started at the third edge after the pin rose, as the draft
       advised, got an ERROR when the rise was seen one edge late.
     - minor
     - The advice is the fourth edge.
     - ``top:fabric_reset`` (ordinary traffic from the fourth edge); the
       late capture itself is not simulated
   * - R26
     - IDLE and BUSY could be read as refused in reset.
     - minor
     - They get a zero-wait OKAY at all times.
     - ``top:fabric_reset`` (IDLE and BUSY in reset)
   * - R27
     - HREADYOUT in the first two edges after the pin falls, and
       ``ahb_hrdata`` in reset, were stated apart in two documents.
     - minor
     - The interface note states HREADYOUT from edge 3 and leaves
       ``ahb_hrdata`` undefined, as the other data outputs.
     - monitor of ``top:fabric_reset`` and the tied run
   * - R28
     - The jump of the Gray-coded counts to zero at a core reset changes
       several bits at once, so the fabric side could read a wrong count.
     - none
     - No fault of the design: the counts clear one core clock after
       ``CORE_READY`` falls, and the fabric side shows zero and sets no
       status bit while it reads ``CORE_READY`` low. The reset table now
       says so.
     - ``top:core_reset`` (``STATUS`` after a core reset)
   * - D1
     - Release 1.2's workload had only to supply three pixels a clock, so
       idle input clocks, WREADY stalls or incompressible tiles would still
       read 3000; at eight lanes the input and write ports both run at their
       ceiling, all-raw content falls to 3,969 after the fill, and a 30-tile
       frame runs at 3,750.
     - serious
     - The specification defines the derivative's throughput case (input
       every clock, the NoC model's ready and response latency, frames of a
       multiple of eight tiles, at most 15 beats a tile on average) and the
       all-raw case, and gives the loss of a frame that is not a multiple of
       eight (Eight-lane derivative, Throughput at four pixels a clock).
     - ``top:workload`` at eight lanes (4000, ``pix_ready`` high in the
       window); ``top:noise`` on W (3,969); the raw-fill run at the input
   * - D2
     - With six lanes each flit stream was busy 96 of 128 clocks, so a lost
       clock at each tile hand-over would not show; at eight lanes it makes
       a tile take 33 clocks and settles the input at 3,879.
     - serious
     - The workload ran on the frozen RTL at ``NUM_LANES = 8`` before the
       lane outline was fixed: 4000 with ``pix_ready`` never low, so the RTL
       stands unchanged and is frozen for the derivative.
     - run d8-bench; ``top:workload`` on the derivative's netlists at
       sign-off
   * - D3
     - Lane 7's input link runs 500 to 530 um and lanes 0 and 1's
       ``out_credit`` and ``out_ready`` 490 to 580 um; the longest needs
       about 540 ps of the top against the 545 ps that a 60% share gives.
     - minor
     - Budgets from the derivative's coordinates: 70 to 75% of the period to
       the top on these links, the rest leaving the lane room for its pin
       flop and the hold buffers of its inputs (budgets note).
     - flat SS timing of ``u_lane_0`` and ``u_lane_1`` ``out_credit``,
       ``u_lane_7`` ``in_data`` and ``in_credit``; ``make credit-round-trip``;
       ``make lane-budgets`` in all eight placements
   * - D4
     - Nine bursts per 128 clocks at eight lanes (6.75 at six) let sixteen
       outstanding bursts cover about 228 clocks from AW to B against 303,
       so a NoC between the two passes release 1.2 and stalls the
       derivative.
     - minor
     - The integration notes state the derivative's write-response limit,
       190 core clocks after a burst's last beat.
     - ``top:workload`` with the NoC model's response at that limit
   * - D5
     - The top's ``cells`` limit of 30,000 seemed to leave 2,217 cells above
       the eight-lane synthesis for repeaters, tree and hold cells.
     - none
     - No fault: the size check bounds only the synthesized netlist at 1.5
       times ``cells`` (45,000), buffers and ties aside, and layout cells are
       not counted.
     - sign-off's size check of ``fbc8_top``; the first synthesis reports
       its logic cells against that bound
   * - G1
     - Banks chosen by how often their bits toggle miss the lane's goal. The
       word builders take data in nearly every coding clock, so as whole
       banks they save nothing, and gating the low-enable banks alone lands
       the lane at about 33.3 mW against 33.0.
     - serious
     - Banks are chosen by the enable duty that the locked workload gives.
       The coded word builder is cut into 32-bit segments enabled from the
       registered fill and code length, the raw builder into its three
       held pixels, and the specification lists each bank's flops, enable,
       duty and estimated saving before freeze.
     - ``make enable-table`` on the frozen RTL, against sign-off's
       ``power_mw`` of the routed ``fbc8lp_lane``
   * - G2
     - The lane's 38.5 mW holds the SRAMs' Liberty power (15.3 mW) and the
       8 mW a lane (4 mW for the pack RAM, 2 mW for each tile RAM) that the
       locked limits add, so gating acts only on about 15.2 mW of logic and
       clock power.
     - minor
     - The macro power stays counted as release 2.0 counts it, so the
       releases compare. The goal is stated as a cut of 5.5 mW of logic and
       clock power, and the specification says which figures are estimates.
     - none
   * - G3
     - Removing some 4,400 feedback multiplexers shrinks the lane's cell
       count, so the same SLVT cells make a larger share.
     - none
     - No fault: about 7.8% is expected against the 28% limit.
     - SLVT share of the routed ``fbc8lp_lane`` (``make check-floorplan-freeze``)
