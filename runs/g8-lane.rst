G8-lane: release 2.1's gated lane
=================================

``fbc8lp_lane`` is the lane of release 2.0 with its register banks on
clocks gated by their load enables (specification, Clock-gated eight-lane
block), built by ``make gds-lane`` and signed off by ``make signoff-lane``.
Runs 1 to 3 were made from the working tree before the RTL freeze
(``238b658``) and have no commit of their own; run 4 is the frozen RTL.

.. image:: pictures/g8-lane-4-routed.png

Enable table
------------

Before the freeze, the gates' duty was counted on the RTL in the lane
testbench's workload run, the run that sign-off's power check takes
(``make enable-table``, run g8-enable). Against release 2.0's power report
the 61 gates were estimated to save 9.78 mW, which would take the lane to
about 28.7 mW (the table is in the specification).

Outline
-------

Run 1 placed the gated RTL on release 2.0's outline to measure it: 22,499
cells after synthesis against 28,579, and 6,328 um2 with taps and SRAMs,
49.8% of 12,706 um2. The new outline of 111.024 x 105.84 um came from 56%
of that (specification, Outline). Run 2 placed it at 55.7%, routed and
closed at setup +5.9 ps and hold +0.8 ps in the flow, with 2,985 hold
buffers against 831 in release 2.0.

Cause and fix, hold buffers
---------------------------

Of run 2's hold buffers, 1,902 sat on scan inputs. The chains were stitched
by place alone, so 3,788 of the 6,373 scan paths ran from one gated branch
to another, which share little of the tree; those took 1,921 buffers, and the
2,585 paths inside one branch took 21. Run 3 orders each chain by clock gate
(``SCAN_ORDER=gate``): 116 paths cross a branch, with 18 buffers, and the lane
took 1,504 hold buffers. Its global route wire grew by 1.6%.

Cause and fix, the tree
-----------------------

In runs 1 to 3 the bank gates sat under the coder gate, so most flops had two
gate levels above them. Run 3's tree reached its registers 286 to 296 ps after
the clock pin (235 to 239 ps in release 2.0), and the top built on it put its
own registers 45 ps later to match (run g8-top-1). Since every bank loads
only on a condition that keeps the coder gate open, run 4 takes each bank
gate from the free clock, which gives the same gated clocks and one level:
249 to 261 ps. Run 3's sign-off also failed its RTL check, because sign-off's
RTL reader took the entries of an array written under several gated clocks
for a memory (``these cells are in no Liberty file and no [[macro]]:
$mem_v2``). Run 4 gives each bank's flops registers of their own.

Result
------

======================= ============= ============= ============= =============
figure                  release 2.0   run 2         run 3         run 4
======================= ============= ============= ============= =============
synthesized cells       28,579        22,499        22,499        22,285
setup, flow (ps)        +10.8         +5.9          +9.1          +9.1
hold, flow (ps)         +4.8          +0.8          +5.9          +4.3
hold buffers            831           2,985         1,504         1,621
tree insertion (ps)     235 to 239    not read      286 to 296    249 to 261
sign-off                PASS          not run       FAIL (rtl)    PASS
power_mw                38.458        not run       29.422        29.115
======================= ============= ============= ============= =============

Run 4's sign-off (``make signoff-lane SIGNOFF_FLAGS=--record``)::

    figures: bench_cycles_per_tile=128 synth_cells=22282 die_area_um2=11751 core_area_um2=11287 cell_area_um2=4500.7 wire_length_um=1.9559e+05 power_mw=29.115 period_ns=0.909 setup_slack_ns=0.01144 hold_slack_ns=0.002566 timed_endpoints=27012 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS fbc8lp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's split of run 4's power against release 2.0's lane (run rel-2.0):
macros 23.252 mW (23.261), flops 2.258 mW (8.495), clock buffers 1.547 mW
(4.044), other cells 2.058 mW (2.659). The logic and clock power fell from
15.20 to 5.86 mW, 9.34 mW against the enable table's 9.78. The run was made
before the power goal entered the configuration; its goals check judged the
two locked goals.

Not checked, or thin
--------------------

* Sign-off's hold is +2.6 ps, under release 2.0's +4.8 ps. The worst hold
  and setup ends are the ``scan_en`` tree in function mode, which now also
  reaches the 61 gates' test pins, earlier in the tree than the flops.
* The DRC deck ran on 36 of the lane's 132 windows.
* Mutants survive as the bars allow: a context's count not reset by reset
  (context 11), a halved mantissa bit stuck (context 26, which the workload
  never hits), the coder gate held open, the pair counter running in reset,
  and a context gate held open. The last is answered by the gate assertions
  (``e1749cb``); the others are listed with their answers in the README.

Run 5: the outline from the routed lane
---------------------------------------

The specification fixes the outline at RTL freeze from 56% utilization, and
the exit criteria judge that on the routed database. Run 4's routed lane
used 6,556 um2 with its taps and SRAMs, 58.1% of its core of 11,287 um2
(``make check-floorplan-freeze`` had been pointed at the placed DEF, 55.7%).
Run 5 (``b35fdc7``) takes the outline from the routed lane: 56% asks for a
core of 11,706 um2, and ``w = h + 5.5`` um on the lane grid gives 262 x 50
steps, 113.184 x 108.0 um with a core of 11,751 um2. The RTL and every
setting are run 4's; the synthesized netlist is the same bytes.

.. image:: pictures/g8-lane-5-routed.png

========================== ============= =============
figure                     run 4         run 5
========================== ============= =============
outline (um)               111.024 x     113.184 x
                           105.84        108.0
utilization, placed        55.7%         53.7%
utilization, routed        58.1%         55.7%
hold buffers               1,621         1,100
setup, flow (ps)           +9.1          +2.5
hold, flow (ps)            +4.3          +1.7
setup, sign-off (ps)       +11.4         +4.0
hold, sign-off (ps)        +2.6          +2.0
power_mw                   29.115        29.409
wire length (um)           195,586       191,215
========================== ============= =============

Run 5's sign-off (``make signoff-lane SIGNOFF_FLAGS=--record``, in the
working tree at ``b35fdc7``)::

    figures: bench_cycles_per_tile=128 synth_cells=22282 die_area_um2=12224 core_area_um2=11751 cell_area_um2=4479.8 wire_length_um=1.9122e+05 power_mw=29.409 period_ns=0.909 setup_slack_ns=0.004016 hold_slack_ns=0.002005 timed_endpoints=27012 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS fbc8lp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup end is now the input link (``in_data[33]`` into
``u_receive.flit_data[33]``), whose budget gives the lane 30% of the period;
the worst hold end is still the ``scan_en`` tree into the gated input FIFO
entries in function mode, which the lane's ECO stage left at +1.8 ps in the
flow (``RSZ-0064``, unable to repair it within the margin). Power rose by
0.29 mW although the wire is 2% shorter; its split by cell class was not
compared. Both margins are thinner than run 4's.
