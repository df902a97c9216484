Trial 4: RTL freeze, fixed outline, whole runs at both levels
===============================================================

Both levels were built from the frozen RTL (commit ``2e8977e``) on the lane
outline fixed at 56%, with ``make`` on 8 threads, flow of ``6afb730``. The
lane's whole run was made with ``signoff run signoff/fbc_lane.toml -j 6
--record`` and the top's with ``signoff run signoff/fbc_top.toml -j 4
--record``, both into ``build/signoff/``. The own checks ran with ``make
flat-timing scan-shift-top check-context-loop check-floorplan-freeze
check-floorplan-top check-ir-sum``. Logs: ``build/flow/fbc_*/N_*.log``.

What decided the flow
---------------------

* The lane outline comes from the routed trial-3 lane, whose RTL is the
  frozen lane RTL: 7,121 um2 of cells, taps, tree, hold buffers and SRAMs
  over a core of 12,719 um2 is 56.0%. The lane became 139.104 x 95.04 um and
  the die 468.288 x 230.31 um (2.03 to 1). The routed lane of this run stands
  at 56.3%.
* The top's five own core chains held 2,253 flops against 1,595 in a lane
  chain. Each lane chain now continues at the top through the nearest core
  flops, and all 29 core chains hold 1,695 to 1,723 flops with the lanes'
  own (fabric chain 304).
* The four-state reset check found ``axi_wlast`` unknown after every reset.
  It is now reset with ``axi_wvalid`` (commit ``2e8977e``, the freeze).
* An ECO stage now runs on each routed level. Tried on the trial-3 top
  (setup -22.7 ps by the flow's extraction), it rerouted 349 nets and left
  +4.6 ps setup and +7.2 ps hold.
* Flat timing of the first trial-4 top missed hold by 0.9 ps at FF on
  ``pix_data[182]`` into the skid register, which the top alone met by
  8.9 ps. The flat session counts the port budgets from the mean over every
  core register, the lanes' included, 11 ps earlier at FF. The top's ECO
  stage now repairs hold to 12 ps.
* The first whole top run failed ``port_buffers`` on ``pix_valid``: repair on
  the global routes had replaced its buffer. Input ports that lose their
  buffer now get one after each repair. Marking the port buffers untouchable
  instead left the global route at -99.8 ps, so that was dropped.
* The chain net from a lane's ``scan_out`` kept the name of the port it no
  longer drove, so flat timing found four lane outputs partly annotated. The
  stitcher renames such nets.

Results
-------

Slacks in ps, slow corner for setup, both corners for hold.

======================================== =================== ===================
figure                                   lane                top
======================================== =================== ===================
placement, WNS / TNS                     +39.0 / 0           +50.8 / 0
tree stage, WNS / hold                   +20.6 / +10.2       +20.5 / +4.5
port registers from the mean             within 7.3          within 28.0
lanes' registers against the top's mean                      within 28.2
hold buffers, tree / global route        305 (route)         1,763 / 5,004
global route, WNS / hold                 +11.9 / +11.8       +13.0 / -5.8
global route overflow                    0                   0
routed, extracted, WNS / hold            +18.6 / +11.7       +18.9 / +4.4
ECO                                      nothing to repair   525 hold buffers,
                                                             1,218 nets rerouted
final, extracted, WNS / TNS / hold       +18.6 / 0 / +11.7   +18.6 / 0 / +14.3
router markers                           0                   0
utilization                              56.3% routed        82.1% with lanes
SLVT share (routed, before fill)         1.5%                4.6%
sign-off, setup / hold                   +28.8 / +11.6       +42.2 / +14.1
sign-off, power                          38.1 mW             244.5 mW
sign-off, static IR drop VDD / VSS       0.614% / 0.577%     1.867% / 1.705%
======================================== =================== ===================

Own checks
----------

=========================== ==========================================================
check                       result
=========================== ==========================================================
flat timing                 meets at SS and FF in func and shift; worst flat setup
                            +3.2 ps (func SS), worst flat hold +11.2 ps (FF); no flat
                            path fails while its budgets pass
scan shift, top             30 chains, 9,567 bits compared, no error
context loop                1,056 registers, setup +44.2 ps (SS), hold +40.4 ps (FF)
IR drop, both levels        VDD 2.480%, VSS 2.282% of 0.7 V (at most 3%)
lane utilization at freeze  56.3% of 12,719 um2
top floorplan               channels 7.344 um in a row, 4.05 um between rows; core
                            chains of 1,707 to 1,708 flops at placement
=========================== ==========================================================

Whole runs
----------

Lane::

    figures: ... setup_slack_ns=0.028758 hold_slack_ns=0.011632 ... power_mw=38.141 ...
    SIGNOFF PASS fbc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top, with the ECO's hold margin and the port buffer fix::

    PASS  slack        36 of 36 items passed, 346 s
    PASS  electrical   13 of 13 items passed, 345 s
    PASS  ir           2 of 2 items passed, 818 s
    PASS  drc          3 of 3 items passed, 2524 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        0 of 1 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row fbc_top:record: remove the row
    figures: ... power_mw=244.53 period_ns=0.909 setup_slack_ns=0.042155 hold_slack_ns=0.014132 timed_endpoints=48769 ...
    SIGNOFF FAIL fbc_top (not signed off): 28 passed; failed: record; open: goals; not applicable: frozen, antenna, rebuilt, faults

The run wrote the top's first figures into the record file, so its pending
row is gone; ``goals`` is the throughput goal of eight lanes (see the pending
list). The worst flat setup path runs from ``u_axi_master.axi_wdata[124]``
through four hold buffers to the pin, against a port reference that flat
timing takes from a lane register (+3.2 ps).

Not checked here: the surviving mutants (the lane's 6, 8 and 10 and the top's 5,
92, 104 and 110) have no test, since none of them shows at a port within a
run short enough for the mutants check (see the README's list of
weaknesses).

Clean rebuild
-------------

``make signoff THREADS=8`` in a clean clone of ``770b90c``, with an empty
HOME, rebuilt both levels from synthesis to GDS (final DEFs identical by
hash to the layouts above), ran both whole runs and then the CI checks and
the routed own checks::

    SIGNOFF PASS fbc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN fbc_top (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults
    PASS  floorplan_freeze, floorplan_top, context_loop, ir_sum, flat_timing, scan_shift_top
    17 passed, 0 failed

The second line is the top's record check, which compared every recorded
figure of the run above.
