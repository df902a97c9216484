Trial 3, top: clock tree, routing and the first whole run
=========================================================

Run on the working tree after commit ``139d97e`` with ``make gds-top`` on 8
threads, on the routed lane's views, then ``signoff run
signoff/fbc_top.toml -j 4 --out build/flow3/signoff_top``. Logs:
``build/flow/fbc_top/4_cts.log``, ``5_route.log`` and ``6_final.log``. A clean
route took about a dozen runs of the tree and route stages; those that
decided something are below.

What decided the flow
---------------------

* Clock tree with a bound of 25 ps and a BUFx12f root: latency 412 to 697 ps,
  and hold repair stopped at its buffer limit (8,539 buffers) with -29.4 ps
  left. The tree builder asked for about 90 ps (CTS-0911). With a BUFx24 root,
  BUFx8 to BUFx16f in the tree and a bound of 60 ps the latency fell to 293 to
  572 ps. The lanes' views ask for about 240 ps of insertion, which the top's
  registers wait for.
* Setup then missed by 370 ps from ``scan_mode`` and by 263 ps from
  ``scan_en``. Both are constant in both sign-off modes. The flow's branch of
  the constraints now cuts ``scan_mode`` and the setup of ``scan_en``.
* Next miss, -79.1 ps: ``axi_awready`` to the clock gate of the AW skid. The
  tree had moved the gate to its registers at the north end of the east
  column, 200 um from the pin. The AW skid is now fenced into the east column
  beside the AW and B pins.
* The global route failed across the channel between columns 1 and 2
  (GRT-1285, 465 nets over 424 tracks) with 9,173 hold buffers in the
  design. The chains are now stitched again after the tree, leaf by leaf,
  which cut the hold buffers at the tree to 3,660.
* The next detailed route left 1,623 markers, all at x = 295 to 299 um, where
  the repairs had put about 540 buffers into the same channel. Two tries were
  reverted: rows cut out of the channels (placement then missed by 192 ps on
  long unbuffered nets across the lanes) and a fence for the merge (19% of the
  die over capacity).
* On global routes, the clock leaves of the 12 um west column came out up to
  126 ps apart (skid at 298 ps, pool at 424 ps, fast corner), and hold repair
  added 4,800 buffers. The west column is now 18 um wide: 435 ends then stood
  under 3 ps of hold instead of 1,824.
* ``repair_design`` on global routes took 3,098 nets for long wires and added
  20,060 buffers, which overflowed the strips. It is left out at that stage.
  Four gcell edges still overflowed in the channel between columns 1 and 2,
  so the channels in a row are now 7.344 um wide instead of 5.184 um.
* First whole run (below): ``scan_mode`` was held by case analysis in the
  flow, so its net was never repaired and reached 1.403 ns of slew; 213 ports
  had no buffer; drop was 2.74% on VDD and 2.77% on VSS against 2.25%, worst
  at the lanes of the outer columns. ``scan_mode`` is now cut instead of held,
  the tree stage runs ``buffer_ports``, and the M8 and M9 straps stand at a
  pitch of 10.8 um instead of 21.6 um.

The floorplan now differs from the specification's section on sizes: die
466.992 x 225.99 um (2.07 to 1), west column 18.144 um, channels in a row
7.344 um. ``make check-floorplan-top`` fails on the channel width for that
reason, since it holds the plan to about 5 um.

Results
-------

The last layout was made after commit ``146c3f3`` (settings copy in the skid
register), which changed the top's RTL under the first routed top. The
earlier column holds the top routed before that commit.

=============================================== ================== =====================
figure                                          before 146c3f3     after 146c3f3
=============================================== ================== =====================
placement, WNS / TNS                            +13.6 / 0 ps       +59.2 / 0 ps
tree latency (lanes' pins to last register)     310.6 to 589.0 ps  333.9 to 614.0 ps
lanes' registers against the top's mean         within 15.6 ps     within 21.2 ps
port registers from the mean (slow)             -7.8 to +20.7 ps   -6.1 to +17.1 ps
tree stage, WNS / TNS / hold                    +25.2 / 0 / +6.8   +4.5 / 0 / +5.0
hold buffers, tree / global route               2,219 / 4,434      3,282 / 7,823
global route, WNS / TNS / hold                  +39.6 / 0 / +7.4   +27.1 / 0 / +5.0
global route overflow                           0                  0
router markers                                  0                  0
final, extracted, WNS / TNS / hold              +16.2 / 0 / +7.7   -22.7 / -95.7 / +3.8
utilization with the lanes                      82%                82%
area                                            466.992 x 225.99   466.992 x 225.99 um
=============================================== ================== =====================

The last route misses setup after extraction, although the global route had
+27.1 ps. The worst path runs from ``u_lane_2/out_valid`` through a buffer
tree of 13 to 22 loads a stage into ``u_station_2.down_data[100]``, and eight
hold buffers (about 290 ps) sit on the same end::

    u_lane_2/out_valid (fbc_lane)      678.86
    rebuffer19473/Y (BUFx2)           1027.34
    hold4031/Y ... hold10567/Y        1134.60 ... 1386.89
    slack (VIOLATED)                    -22.72

Hold repair at the global route padded ends that setup needs. The next run
should repair hold after detailed routing, on extracted wires, and give the
station's select a tree of its own.

Report lines::

    clock: lane registers at most 21.2 ps from the top's mean
    clock: 1005 port registers, widest 17.1 ps from the mean
    route: 0 router markers
    worst slack max -22.7
    worst slack min 3.8

First whole run
---------------

On the top before the last three fixes, against the first routed lane::

    figures: ... setup_slack_ns=0.025654 hold_slack_ns=0.006959 ... power_mw=244.72 ...
    SIGNOFF FAIL fbc_top (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, ir, electrical, levels, goals, record

``slack``, ``clocks``, ``sdc``, ``drc``, ``lvs`` and ``routing`` passed.
``levels`` failed because the lane's RTL had changed since its run (commit
``139d97e``). ``bench``, ``coverage``, ``mutants`` and ``gatesim`` belong to
the function checks and are not treated here.

Not checked here: flat timing across the lanes, and hold inside a lane seen
from the top (the lane keeps a 10 ps margin for it).

Whole run on the last route
---------------------------

``signoff run signoff/fbc_top.toml -j 4`` on the last route (commit
``146c3f3``, flow of ``8b84605``), with the M8 and M9 straps at a 10.8 um
pitch::

    OPEN  slack  setup/func/SS: -0.007981 ns, u_lane_2/out_valid to u_station_2.down_data[100]; 2 of 23991 endpoints miss, by 0.01221 ns in all
    PASS  ir     VDD 1.86 %, VSS 1.79 % (at most 2.25)
    PASS  electrical, gatesim, bench, coverage, mutants, drc, lvs, routing
    SIGNOFF OPEN fbc_top (not signed off): 26 passed; open: slack, levels, goals, record

``levels`` read the lane's run from before its record row existed (OPEN);
the lane's later run ended SIGNOFF PASS. ``goals`` is the throughput goal of
eight lanes (see the pending list).
