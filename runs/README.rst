Runs
====

One row for each run that decided something. Slacks are at the slow corner;
hold and DRC are given once a run reaches the clock tree and routing.

========= ======== ======= ============= ======== ======= ======= ======== ==== ===================
run       commit   level   stage reached WNS (ps) TNS     hold    overflow DRC  area
========= ======== ======= ============= ======== ======= ======= ======== ==== ===================
trial-1   ee2acc7  lane    placement     +43.1    0       not run not run  none 118.8 x 105.84 um
trial-1   ee2acc7  top (8) placement     -13.0    -16.7   not run not run  none 514.9 x 252.7 um
trial-2   fa5db36  lane    placement     +36.1    0       not run 2        none 138.672 x 92.88 um
trial-2   fa5db36  top (6) placement     +8.1     0       not run 23 edges none 456.624 x 225.99 um
trial-3   139d97e  lane    GDS, sign-off +36.6    0       +10.1   0        0    138.672 x 92.88 um
trial-3   8b84605  top (6) GDS, sign-off -8.0     -12.2   +3.8    0        0    466.992 x 225.99 um
trial-4   6afb730  lane    GDS, sign-off +28.8    0       +11.6   0        0    139.104 x 95.04 um
trial-4   6afb730  top (6) GDS, sign-off +42.2    0       +14.1   0        0    468.288 x 230.31 um
trial-5   9bffd6f* top (6) GDS, quick    +14.9    0       +2.6    0        0    468.288 x 230.31 um
trial-5b  9bffd6f  top (6) GDS, quick    +53.6    0       +4.1    0        0    468.288 x 230.31 um
trial-6   c7cbe73  lane    GDS, sign-off +33.4    0       +9.6    0        0    139.104 x 95.04 um
trial-6   c7cbe73  top (6) GDS, sign-off +19.6    0       +1.9    0        0    468.288 x 230.31 um
trial-7e  7507381  top (6) GDS, flow     +38.0    0       +4.0    0        0    468.288 x 230.31 um
trial-7f  f1988fc  lane    GDS, sign-off +22.5    0       +9.6    0        0    139.104 x 95.04 um
trial-7f  f1988fc  top (6) GDS, sign-off +46.0    0       +3.3    0        0    468.288 x 230.31 um
eco-1     c89b3ba  top (6) ECO, sign-off +46.0    0       +3.3    0        0    468.288 x 230.31 um
rel-1.2   24e3926  lane    GDS, sign-off +22.5    0       +9.6    0        0    139.104 x 95.04 um
rel-1.2   24e3926  top (6) ECO, sign-off +46.0    0       +3.3    0        0    468.288 x 230.31 um
d8-lane1  ffc78a4  lane    GDS, sign-off +14.2    0       -65.0   0        0    117.504 x 112.32 um
d8-lane2  ffc78a4* lane    GDS, sign-off ok       0       -12.4   0        0    117.504 x 112.32 um
d8-lane3  ffc78a4* lane    GDS, slack    +4.4     0       -7.3    0        0    117.504 x 112.32 um
d8-lane4  ffc78a4* lane    GDS, flow     -10.9    -96.8   +0.8    0        0    117.504 x 112.32 um
d8-lane5  54213a6  lane    GDS, sign-off +10.8    0       +4.8    0        0    117.504 x 112.32 um
d8-top1   ffc78a4* top (8) placement     +51.7    0       not run 5,594    none 528.336 x 264.87 um
d8-top2   5abb35b* top (8) placement     -94.3    -15953  not run 75,426   none 528.336 x 264.87 um
d8-top3   5abb35b* top (8) placement     -522.4   -87592  not run 849,584  none 528.336 x 264.87 um
d8-top4   cca34a7  top (8) GDS, sign-off +12.7    0       +2.4    0        0    528.336 x 271.89 um
d8-top5   515d530  top (8) GDS, sign-off +12.6    0       +2.4    0        0    528.336 x 271.89 um
rel-2.0   87fe38b  lane    GDS, sign-off +10.8    0       +4.8    0        0    117.504 x 112.32 um
rel-2.0   87fe38b  top (8) GDS, sign-off +12.6    0       +2.4    0        0    528.336 x 271.89 um
rel-2.0   87fe38b  lane    GDS, sign-off +22.5    0       +9.6    0        0    139.104 x 95.04 um
rel-2.0   87fe38b  top (6) ECO, sign-off +46.0    0       +3.3    0        0    468.288 x 230.31 um
g8-lane1  238b658* lane    placement     +36.2    0       not run not run  none 117.504 x 112.32 um
g8-lane2  238b658* lane    GDS, flow     +5.9     0       +0.8    0        0    111.024 x 105.84 um
g8-lane3  238b658* lane    GDS, sign-off +10.8    0       +7.3    0        0    111.024 x 105.84 um
g8-lane4  146f985  lane    GDS, sign-off +11.4    0       +2.6    0        0    111.024 x 105.84 um
g8-top1   238b658* top (8) global route  -49.0    -289.5  -62.1   0        none 502.416 x 258.93 um
g8-top2   146f985* top (8) global route  -67.2    -8896.3 -28.6   0        none 502.416 x 258.93 um
g8-top3   146f985* top (8) global route  -96.1    -9769.5 +3.0    1,608    none 502.416 x 258.93 um
g8-top4   146f985  top (8) GDS, sign-off -2.9     -2.9    +1.6    0        0    502.416 x 258.93 um
g8-top5   f838c94  top (8) ECO, slack    +15.5    0       +1.6    0        0    502.416 x 258.93 um
rel-2.0b  e1749cb  lane    GDS, sign-off +10.8    0       +4.8    0        0    117.504 x 112.32 um
rel-2.0b  e1749cb  top (8) GDS, sign-off +12.6    0       +2.4    0        0    528.336 x 271.89 um
rel-2.0c  f838c94  lane    GDS, sign-off +10.8    0       +4.8    0        0    117.504 x 112.32 um
rel-2.0c  f838c94  top (8) GDS, sign-off +12.6    0       +2.4    0        0    528.336 x 271.89 um
rel-2.1   f838c94  lane    GDS, sign-off +11.4    0       +2.6    0        0    111.024 x 105.84 um
rel-2.1   f838c94  top (8) ECO, sign-off +15.5    0       +1.6    0        0    502.416 x 258.93 um
g8-lane5  b35fdc7  lane    GDS, sign-off +4.0     0       +2.0    0        0    113.184 x 108.0 um
g8-top6   f3ed100  top (8) ECO, sign-off +31.3    0       +3.4    0        0    511.056 x 263.25 um
d8-top6   f3ed100* top (8) ECO, slack    +40.2    0       -6.8    0        0    528.336 x 271.89 um
eco-2     f3ed100  top (6) ECO, sign-off +46.0    0       +3.3    0        0    468.288 x 230.31 um
eco-3     f3ed100  top (8) ECO, slack    +12.6    0       +2.4    0        0    528.336 x 271.89 um
rel-2.1.1 b6ccb41  lane    GDS, sign-off +4.0     0       +2.0    0        0    113.184 x 108.0 um
rel-2.1.1 b6ccb41  top (8) ECO, sign-off +31.3    0       +3.4    0        0    511.056 x 263.25 um
rel-2.0.1 b6ccb41  lane    GDS, sign-off +10.8    0       +4.8    0        0    117.504 x 112.32 um
rel-2.0.1 b6ccb41  top (8) ECO, sign-off +12.6    0       +2.4    0        0    528.336 x 271.89 um
rel-1.2.1 b6ccb41  lane    GDS, sign-off +22.5    0       +9.6    0        0    139.104 x 95.04 um
rel-1.2.1 b6ccb41  top (6) ECO, sign-off +46.0    0       +3.3    0        0    468.288 x 230.31 um
========= ======== ======= ============= ======== ======= ======= ======== ==== ===================

Trial-3 setup slacks are sign-off's at the slow corner, for the lane and for
the top's last route (made at ``146c3f3`` with the flow of ``8b84605``; the
flow's own extraction read -22.7 ps there). Hold is sign-off's for the lane
and the flow's extraction for the top. Trial-3 routes had no
global-route overflow and no router markers at either level.

Overflow: trial-2's global route of the top overflowed on 23 edges with an
18 um east column (944 at 12 um). The lane's global route was a scratch run,
2 edges.

Trial-4 is the first run on the frozen RTL (``2e8977e``) and the fixed
outline. Its slacks and hold are sign-off's at both levels; global routes had
no overflow and routes no router markers.

Trial-5 and trial-5b are routed tops of the clock-tree and hold work, on the
trial-4 lane and budgets, with quick sign-off runs (slack, electrical,
clocks); trial-5b failed the port buffer check. Trial-5 ran the flow of
``9bffd6f`` with hold repair still on global routes (marked with a star).
Trial-6 is the closure build with the moved lane budgets; its slacks and hold
are sign-off's whole runs. Trial-7e is a routed top whose slacks are the
flow's own extraction (its lane is trial-7f's); it missed one lane budget
and was not signed off. Trial-7f is the closure build with the budget views;
its slacks and hold are sign-off's whole runs. Eco-1 is release 1.2's
functional ECO on the trial-7f top (13 cells added, 29 nets rerouted, no
cell moved); its slacks and hold are sign-off's whole run of the ECO
configuration, and its overflow is that of the incremental global route.
A first release 1.2 run,
``make signoff`` from a clean clone of ``844ca34``, rebuilt trial-7f and
eco-1 with the same sign-off figures (three SIGNOFF PASS, 21 own and CI
checks passed). Rel-1.2 is the release run of
``24e3926`` with ``--record``: the same figures again, 22 own and CI checks
passed (``release-1.2.rst``). Trial-7a to trial-7d are
described in ``trial-7.rst``; their build folder is lost. Overflow is that
of the final global route; "2" and "23 edges" were scratch runs before
routing was part of the flow.

The d8 runs are the eight-lane derivative of release 2.0. A star marks a
run made from the working tree after the commit named, with the budgets or
floorplan of its row in ``d8-lane.rst`` and ``d8-top.rst``. The top's overflow at placement is that of the congestion map (global
route with a 0.25 layer adjustment, ``make congestion-top``); the routed
top's is that of the route stage's global route. D8-lane2's setup met at
every corner in its stopped sign-off run, whose figures were not printed.

Records: ``trial-1.rst`` (first synthesis, lane count, first placement) and
``trial-2.rst`` (six lanes on the derived floorplan), ``trial-3-lane.rst``
and ``trial-3-top.rst`` (clock trees, routing, GDS and the first whole
sign-off runs), ``trial-4.rst`` (freeze, ECO, flat timing, own checks and
whole runs), ``trial-5.rst`` (the top's clock tree and hold cells) and
``trial-6.rst`` (closure under the corrected limits), ``trial-7.rst``
(the lane budgets closed in all six placements), ``eco-1.rst`` (the
functional ECO of the AHB slave) and ``release-1.2.rst`` (the release run);
``d8-bench.rst`` (the top bench at eight lanes on the frozen RTL),
``d8-lane.rst`` (the derivative's lane and its budgets), ``d8-top.rst``
(the derivative's top) and ``release-2.0.rst`` (the release run of release
2.0, with release 1.2 rebuilt beside it: its last two rows are release
1.2's lane and ECO'd top). Pictures are in ``pictures/``.

The g8 runs are release 2.1, the clock-gated eight-lane block
(``g8-lane.rst``, ``g8-top.rst``). A star marks a run made from the working
tree before the commit named. G8-lane1 placed the gated RTL on release 2.0's
outline to measure it (setup at placement). G8-lane3's sign-off failed its
RTL check; its slacks are sign-off's. G8-top1 to g8-top3 stopped at the
global route's gate, with slacks of the last global route (g8-top3's TNS
and setup are the tree stage's, and its overflow the edges of a global
route that did not finish). G8-top4 failed sign-off on setup, slew, gate
simulation and levels; g8-top5 is the ECO on its routed top, signed off
for slack and electrical only. Rel-2.1 is release 2.1's release run, and rel-2.0b
and rel-2.0c the rebuilds of release 2.0 by ``make release-2.0`` for it
(``release-2.1.rst``).

Releases 2.1.1, 2.0.1 and 1.2.1 carry the ``STATUS`` mend. G8-lane5 and
g8-top6 are release 2.1.1's layout, on the outline fixed from the routed
lane (``g8-lane.rst``, ``g8-top.rst``); g8-top6's first whole sign-off run
failed gate simulation on the write queue assertion, and its slacks are
those of the release run. D8-top6 laid out release 2.0's top again with the
mend synthesized in and missed sign-off's hold, so release 2.0.1 is the ECO
eco-3 on release 2.0's top and release 1.2.1 the ECO eco-2 on release 1.1's
(``eco-2.rst``); eco-3's row is its scratch slack run. The rel rows are the
three release runs (``release-2.1.1.rst``).
