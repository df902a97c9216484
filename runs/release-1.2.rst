Rel-1.2: release run of release 1.2
===================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean clone of
``24e3926`` with an empty HOME, in a folder of its own, took 143 min 32 s.
It rebuilt the lane and the frozen top from the frozen RTL and flow, applied
the ECO stage to the frozen routed top, ran the three whole sign-off runs and
then the own and CI checks. The recorded figures equal those already in
``runs/signoff.csv`` to the last digit, so the file did not change. CI
(``.ci/run``) passed from another clean clone of ``24e3926`` with an empty
HOME: 14 checks in 13 min 54 s.

What changed since the run of ``844ca34``
-----------------------------------------

No file that the flow or sign-off reads. The checks gained
``make lane-assertions`` (the lane RTL's clock gating assertion and the pack
RAM rules' checker bound into the lane packer, in four lane bench runs),
the lane unit proofs of lane mutant 8 (``make prove-lane-mutant8``, not part
of this run), and the simulation hook's exit code follows a bench's printed
verdict.

A run of ``7503b5b`` before it, with the pack RAM rules written as
assertions in the packer's RTL, failed the frozen top's gate simulation: the
top's netlist simulates each lane from its RTL, and from sign-off's random
starts seed2 and seed3 the raw tile rule fired at time 0, before the reset
had acted, in every run::

    FAIL  gatesim      0 of 24 items passed, 1165 s
            fail synth/test=workload: fails from seed2, seed3: %Error: fbc_lane_packer.sv:256: Assertion failed in fbc_tb.dut.u_u_lane_5.u_packer.raw_tile_no_coded_word: 'assert' failed.

It was stopped there. The rules moved to ``tb/fbc_packer_rules.sv``, which
judges only after it has seen the reset, and the lane RTL went back to its
frozen text (``c85b483``, ``e42fe02``).

Lines from the reports
----------------------

Verdicts::

    SIGNOFF PASS fbc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fbc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS fbc_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The ECO stage and the ECO configuration::

    eco: 10 data-phase registers found
    eco: 13 cells added
    eco: setup 43.8377685546875 ps and hold 3.3129425048828125 ps, nothing to repair
    eco: 0 router markers
    PASS  frozen       6 of 6 items passed, 247 s
    PASS  goals        6 of 6 items passed, 0 s
    cells_added 13, cells_moved 0, cells_removed 0, cells_resized 0, nets_rerouted 29 (report.json)
    setup_slack_ns 0.046016, hold_slack_ns 0.003286, power_mw 245.946 (report.json)

Lane: setup +22.5 ps, hold +9.6 ps (FF), 38.4 mW. The top's DRC deck ran on
226 of the die's 1,128 windows, as sign-off draws them, and the lane's on 36
of 140.

Own checks (``tests/run_checks.sh --routed``)::

    PASS: flat timing meets setup and hold in every corner and mode
    func   SS      flat        12.0  ...  19.2
    func   FF      flat        220.4 ...  2.5
    PASS  VDD sum  17.460 mV (2.494%), at most 21.000 mV
    PASS  VSS sum  16.067 mV (2.295%), at most 21.000 mV
    scan shift: PASS, 9987 bits compared on 30 chains
    PASS: the top's share of every port group meets the lane's budget in every placement
    output link   hold  -40.0  10.1  43.8  37.2  3.6  10.2  12.1  11.4
    PASS: every view read back
    22 passed, 0 failed

The layout of the ECO'd top, drawn from this run's database
(``pictures/release-1.2-top-routed.png``), looks the same as eco-1's
picture when the two are viewed side by side; the files differ in bytes.

Not checked in this run: the lane mutant 8 proofs (their own run of
``380f2ba``), the DRC windows that sign-off did not draw, and the pack RAM
rules' checker from random starts or in the top bench.
