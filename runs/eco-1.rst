Eco-1: functional ECO of the AHB slave on the trial-7f top
==========================================================

Eco-1 is release 1.2's change of the AHB slave, made as an ECO on the
signed-off top of release 1.1. The frozen build was made again from the
frozen RTL (``2e8977e``) and the flow of ``f1988fc`` by ``make gds-top``, and
gave trial-7f's figures (top setup +43.8 ps and hold +3.3 ps in the flow's
extraction, as recorded). The ECO stage (``flow/top/eco_ahb_slave.tcl``,
``c89b3ba``) then ran on its ``6_final.odb``, and sign-off's whole run of the
ECO configuration recorded the figures below (``--record``, flow at
``8b16d37``). That run's levels check failed only because the lane's RTL had
changed in the working tree since the lane's run (the clock gating assertion,
committed later); every other check passed. The ECO stage, rewritten at
``9ef8d02`` with one procedure for routing, gave the same log lines.

Cause
-----

With ``ahb_hready`` tied to ``ahb_hreadyout``, as on a fabric with one slave,
the frozen slave kept ``ahb_hreadyout`` and ``ahb_hresp`` unknown after
reset, because its data-phase registers had no reset::

    UNKNOWN ahb_hreadyout is x at fabric clock 5, 1 clocks after rst_fabric_n rose (pass power-up, 12350)
    RESET XCHECK FAIL: 1812 unknown control output samples

The same registers let a power-up state with a data phase open hold HREADYOUT
low through the fabric reset and complete one random transfer after it, and
the slave captured address phases while it was in reset (design review R20).

Fix
---

The patch ``eco/ahb_slave_reset.patch`` clears the data phase in reset and
loads the response registers so that a transfer sampled in reset gets a
two-cycle ERROR and has no effect (interface note, AHB-Lite slave). Under
``rst_n`` high each register's next state is the frozen one, so the ECO keeps
the old D logic and puts one gate in front of each D pin that selects the
reset value:

==================================== ============ ==========================
registers                            gate         value in reset
==================================== ============ ==========================
``data_open``, ``data_write``,       AND2x2       0
``data_bad``, ``data_index[3:0]``
``error_first``                      AO22x1       address phase
``ahb_hreadyout``                    AO21x1       no address phase
``ahb_hresp``                        AO22x1       address phase or
                                                  ``error_first``
shared: run (INVx1), idle in reset   3 cells
(NOR2x1), refuse or error (NAND2x1)
==================================== ============ ==========================

The stage finds the registers by name, the fabric reset as the AND of the
synchronizer's output with the inverted ``scan_mode``, and the address phase
as the one AND3 of the buffered ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]``::

    eco: 10 data-phase registers found
    eco: reset _19684_, address phase _28660_
    eco: 13 cells added
    eco: fill in the window 5800 cells, 45 taken by new cells
    eco: 13 nets with wires to route again
    eco: setup 43.8377685546875 ps and hold 3.3129425048828125 ps, nothing to repair
    eco: 0 router markers

The 13 cells stand within 3 by 4.5 um next to the slave's registers in the
north strip. The fill around the registers was taken out, the cells were
legalized with every other cell locked, and the fill went back wherever no
new cell stands. Setup and hold met after extraction, so no repair ran.

Before and after
----------------

================================ ================= =================
figure                           trial-7f top      eco-1
================================ ================= =================
cells added, removed, moved      none              13, 0, 0
nets rerouted                    none              29
setup, SS (sign-off)             +46.0 ps          +46.0 ps
hold, FF (sign-off)              +3.3 ps           +3.3 ps
router markers, DRC              0, pass           0, pass
frozen check                     none              ports, pins, pin
                                                   order, outline,
                                                   placement, clock
                                                   tree unchanged
SLVT share at the top            8.5%              8.5% (3,300 of
                                                   38,664 cells)
flat timing, func SS setup       +12.0 ps          +12.0 ps
flat timing, FF hold             +2.5 ps           +2.5 ps
lane budgets                     168 met, thinnest 168 met, thinnest
                                 3.6 ps            3.6 ps
top scan shift                   30 chains clean   30 chains clean
four-state reset, HREADY tied    1,812 unknown     0 unknown
================================ ================= =================

Sign-off's run of the ECO configuration::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    figures: ... cells_added=13 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=29

The equivalence check compares the ECO'd netlist with the patched RTL
synthesized; the bench and gate simulation run the patched testbench, whose
second ``resets`` run ties HREADY from time zero and so starts from sign-off's
random states with HREADY tied. On the frozen RTL the patched bench fails
``fabric_reset`` and the tied run::

    BENCH FAIL: AHB slave in the fabric reset (3 edges after rst_fabric_n fell) drives hreadyout 0 hresp 0, expected 1 0

The release 1.2 run, ``make signoff`` from a clean clone of ``844ca34`` with
an empty HOME, rebuilt the frozen lane and top and the ECO and gave the same
log lines and figures: lane SIGNOFF PASS (29 passed), frozen top SIGNOFF
PASS (30), ECO'd top SIGNOFF PASS (31, record within 2% on all 17
figures), and all 21 own and CI checks passed in 136 minutes.

Not checked
-----------

* The scan shift simulation runs without timing, as before. The ECO adds no
  register and leaves the chains as they were.
* The stage's repair branch (fill removed, repair, legalization, fill placed
  again) has not run: eco-1 met setup and hold without it.
* The bench keeps every reset pin change 40 ps clear of the clock edges, so a
  change that the synchronizer sees one edge late is not simulated, and it
  issues no back-to-back transfers, so no address phase waits behind an ERROR
  or a wait state at the slave's first edge in reset.
