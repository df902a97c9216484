Eco-2 and eco-3: STATUS by functional ECO
=========================================

``STATUS`` joined the synchronized ``CORE_READY`` to counts registered from
it, which follow its fall one ``clk_fabric`` cycle later. A read ending in
that cycle returned ``CORE_READY`` 0 with the old counts, 0x00010000 after
one frame, against the specification's rule that the fabric side shows zero
counts while ``CORE_READY`` is low. ``make status-reads`` (a new top
testbench, ``tb/fbc_status_tb.sv``) reads ``STATUS`` back to back across 48
core resets at 16 read phases and 8 ``clk_core`` phases, three seeds, and
failed on all three tops::

    status reads: 48 core resets, 3305 reads, 303 with CORE_READY 0, 24 faults, 24 with CORE_READY 0 and nonzero counts; falls in 16 of 16 read phases and 8 of 8 clk_core phases
    STATUS FAULT: STATUS reads 00010000, CORE_READY 0 with FRAME_COUNT 1 and ERROR_COUNT 0, 9.564 ns after rst_core_n fell in core reset 6 (at 2263.048 ns)

(six lanes, seed 1; 27 and 24 faults from seeds 2 and 3, and 22 to 25 a seed
on the eight-lane tops).

The patch ``eco/status_ready.patch`` gates the count fields of the read data
with the same ``CORE_READY`` that the read shows. Release 2.1.1 synthesizes
it (run g8-top-6). Releases 1.2.1 (eco-2) and 2.0.1 (eco-3) take it by
functional ECO, in the stage ``flow/top/eco_functional.tcl``, which sources
the edits that ``ECO_EDITS`` names: ``eco_ahb_slave.tcl`` (release 1.2's
slave reset) and ``eco_status.tcl``.

Why release 2.0.1 is an ECO
---------------------------

Run d8-top-6 laid out release 2.0's top again with the patch synthesized in.
The flow met setup at +28.4 ps and hold at +3.3 ps, but sign-off's quick run
missed hold at 237 ends and slew at two pins::

    fail hold/func/FF: -0.006784 ns (at least 0), u_merge.fifo_data[205]$_DFF_P_/QN to u_axi_master.spare_data_q[211]$_DFF_P_/SI; 237 of 25392 endpoints miss
    fail slew/func/SS: 2 pins over; worst _41642_/B2 0.3281 ns (at most 0.32)

The failing ends sit behind the AXI master's spare-data clock gate, at the
end of a chain of single-fanout clock buffers that reaches the east column;
sign-off's timer put that branch 15 ps later at FF than the flow's did (the
flow read the worst end at +7.8 ps). Release 2.0's signed-off top has no such
branch, so release 2.0.1 keeps it and adds the 26 gates by ECO.

The edit
--------

``STATUS`` is register index 7. The scan flops have QN only, so the edit
builds "a ``STATUS`` read with ``CORE_READY`` low" from the QN outputs of
``data_index[3:0]`` and of the ready synchronizer, and puts an AND2 in front
of the D pin of each count bit of ``ahb_hrdata`` (bits 8 to 31). Bit 0 already
reads ``CORE_READY``. The registers are found by name, each exactly once::

    eco: 24 read data registers, the index and the ready synchronizer found

=============================== ============== ==================================
cells                           count          purpose
=============================== ============== ==================================
NOR3x1, NAND3x2                 2              index 7 and ``CORE_READY`` low
AND2x2                          24             one in front of each count bit
=============================== ============== ==================================

Eco-2 makes both edits in one pass over the release 1.1 database, as the
release 1.2 ECO did alone (``ECO_EDITS="ahb_slave status"``); eco-3 makes
the STATUS edit on release 2.0's routed top (``ECO_EDITS=status``).

Eco-2, release 1.2.1
--------------------

::

    eco: 10 data-phase registers found
    eco: reset _19684_, address phase _28660_
    eco: 24 read data registers, the index and the ready synchronizer found
    eco: 39 cells added
    eco: fill in the window 11385 cells, 147 taken by new cells
    eco: 42 nets with wires to route again
    eco: setup 43.8377685546875 ps and hold 3.3129425048828125 ps, nothing to repair
    eco: 0 router markers

The first sign-off runs of eco-2 failed gate simulation only, in 12 of 24
items, all from the first random start of the final netlist, where the
lane packer's write queue assertion fired at the first clock edge before the
lane's reset had acted::

    fail final/test=workload: fails from seed1: %Error: fbc_lane_packer.sv:226: Assertion failed in fbc_tb.dut.u_u_lane_0.u_packer.queue_overflow

Release 2.1.1's top failed the same way (run g8-top-6), so the rule left both
packers' RTL for a checker judged once the reset was seen high
(``tb/fbc_packer_queue_rules.sv``, bound by ``make lane-assertions``). The
lanes synthesize to the same netlists, byte for byte.

Eco-3, release 2.0.1
--------------------

::

    eco: 24 read data registers, the index and the ready synchronizer found
    eco: 26 cells added
    eco: fill in the window 13760 cells, 98 taken by new cells
    eco: 29 nets with wires to route again
    eco: setup 9.5423583984375 ps and hold 4.351348876953125 ps, nothing to repair
    eco: 0 router markers

The start top was rebuilt from release 2.0's sources at the same figures as
release 2.0 (flow's final +49.4, +9.5 and +4.4 ps). Scratch sign-off runs of
the ECO'd top passed frozen, equiv, slack (setup +12.6 ps, hold +2.4 ps, as
release 2.0), electrical and gate simulation (24 of 24); sign-off counted 64
nets rerouted, against the stage's 29 with wires destroyed, since it also
counts the nets whose loads changed.

.. image:: pictures/eco-3-top-routed.png

Release runs
------------

The release runs rel-1.2.1 and rel-2.0.1 (``release-2.1.1.rst``) rebuilt
both ECOs from a clean clone of ``b6ccb41`` with the same log lines and
signed them off whole: ``fbc_top_eco`` SIGNOFF PASS (30 passed, 39 cells
added, 101 nets rerouted) and ``fbc8_top_eco`` SIGNOFF PASS (30 passed, 26
cells added, 64 nets rerouted), with setup, hold, power and IR drop equal to
releases 1.2 and 2.0.

.. image:: pictures/eco-2-top-routed.png

Not checked
-----------

* The stage's repair branch has still not run: both ECOs met setup and hold
  without it.
* The status reads bench holds every core reset for 12 or 13 ``clk_fabric``
  cycles, never the minimum length, and runs no fabric or combined reset. All
  its B responses are OKAY, so ``ERROR_COUNT`` is only seen at zero, and it
  reads neither ``IRQ_STATUS`` nor ``ahb_irq``. It runs at the signed-off
  periods only.
* The queue rule now runs only in the four lane runs of ``make
  lane-assertions``, not in sign-off's benches or the top's runs.
