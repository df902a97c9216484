Rel-2.0: release run of release 2.0, and release 1.2 rebuilt beside it
====================================================================

Two clean clones of ``87fe38b``, each in a folder of its own beside the
project with ``build/`` linked to an empty folder, ran side by side at eight
threads each, with the session's HOME:

* ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` (release 2.0, the
  eight-lane derivative): 118 min 59 s. It rebuilt the derivative's sources,
  the lane ``fbc8_lane`` and the top ``fbc8_top`` from committed files, ran
  both whole sign-off runs and then every own and CI check.
* ``make release-1.2 THREADS=8 SIGNOFF_FLAGS=--record``: 159 min 58 s (143 min 32 s alone in run rel-1.2). It
  rebuilt the lane and the frozen top of release 1.2 from the frozen RTL and
  flow, applied the ECO stage, ran the three whole sign-off runs and then the
  own and CI checks at release 1.2.

Both runs wrote their figures to ``runs/signoff.csv`` with ``--record``, and
the file did not change in either clone, so every recorded figure equals the
committed one to the last digit. The derivative's databases are the same
bytes as those of runs d8-lane-5 and d8-top-5 in the working build folder
(md5 of the synthesized netlists, the placed, clock-tree, routed, ECO and
final DEFs, the GDS and the SPEF of both levels).

``87fe38b`` differs from ``515d530`` (run d8-top-5) in the own checks' Tcl
and Python (flat timing, the budget session and the views check take the
lane's constraints and lanes from shared procedures), records, documents and
the interface note's line on ``COMMIT``. The budget stage reads the budget
session's Tcl, so it reran here, and the top's layout that follows it came
out the same bytes.

A first pair of runs of ``58e8515``, in clones under ``/var/cache``, was
stopped after 40 minutes: sign-off found no lock folder beside those clones
and judged the lock check not applicable (``SIGNOFF PASS fbc8_lane: 27
passed; not applicable: lock, ...``). The lane's databases of that run were
already the same bytes as d8-lane-5's.

Lines from the reports
----------------------

Verdicts and figures of the derivative::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 931 s
    figures: bench_cycles_per_tile=128 synth_cells=28576 die_area_um2=13198 core_area_um2=12706 cell_area_um2=5056.7 wire_length_um=2.1808e+05 power_mw=38.458 period_ns=0.909 setup_slack_ns=0.010814 hold_slack_ns=0.004805 timed_endpoints=26890 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS fbc8_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 3823 s
    PASS  drc          3 of 3 items passed, 4551 s
            note: the deck ran on 297 of the die's 1484 windows; --seed draws others
    figures: bench_pixels_per_kcycle=4000 bench_noise_pixels_per_kcycle=3969 synth_cells=28947 die_area_um2=1.4365e+05 core_area_um2=1.4193e+05 cell_area_um2=7583.4 wire_length_um=8.2347e+05 power_mw=335.64 period_ns=0.909 setup_slack_ns=0.012624 hold_slack_ns=0.002394 timed_endpoints=51643 exceptions=24 excepted_endpoints=688 max_delays_ns=4.209
    SIGNOFF PASS fbc8_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The mutants check's survivors are the lane's 6, 8 and 10 and the top's 5,
95, 105 and 111, the same faults as in run d8-top-5 and release 1.2 (README,
what is open).

Own checks of the derivative (``tests/run_checks.sh --routed``)::

    func   SS      flat        11.6       0.0        0              8.7       0.0       0
    func   FF      flat        209.1      0.0        0              4.4       0.0       0
    shift  SS      flat        572.4      0.0        0              8.7       0.0       0
    shift  FF      flat        695.7      0.0        0              4.4       0.0       0
    PASS: flat timing meets setup and hold in every corner and mode
    PASS  VDD sum  15.400 mV (2.200%), at most 21.000 mV
    PASS  VSS sum  14.214 mV (2.031%), at most 21.000 mV
    scan shift: PASS, 11960 bits compared on 38 chains
    station link  hold  -40.0  13.0  36.1  40.8  41.6  14.1  5.2  15.2  10.7  16.7
    PASS: the top's share of every port group meets the lane's budget in every placement
    PASS  setup      SS 66.78 ps, from u_context.mantissa_accumulator[19][1]$_SDFF_PP0_/QN to u_context.mantissa_accumulator[19][15]$_SDFF_PP0_/D
    PASS  hold       FF 40.28 ps, from u_context.mantissa_accumulator[15][15]$_SDFF_PP0_/QN to u_context.mantissa_accumulator[15][15]$_SDFF_PP0_/D
    PASS  channels       7.344 um in a row, 4.050 um between rows, widest 7.344 um
    PASS: every view read back
    24 passed, 0 failed

The flat paths of review D3 (func, SS) came out as in run d8-top-5:
``u_lane_0`` ``out_credit`` +265.6 ps and ``u_lane_1`` +305.7 ps against the
top's share of 75%, ``u_lane_7`` ``in_data`` +103.9 ps and ``in_credit``
+291.0 ps against 70%.

Release 1.2::

    SIGNOFF PASS fbc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fbc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    eco: 10 data-phase registers found
    eco: 13 cells added
    eco: setup 43.8377685546875 ps and hold 3.3129425048828125 ps, nothing to repair
    PASS  frozen       6 of 6 items passed, 257 s
    SIGNOFF PASS fbc_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Own checks of release 1.2, with the tables of run rel-1.2::

    func   SS      flat        12.0       0.0        0              19.2      0.0       0
    func   FF      flat        220.4      0.0        0              2.5       0.0       0
    PASS  VDD sum  17.460 mV (2.494%), at most 21.000 mV
    PASS  VSS sum  16.067 mV (2.295%), at most 21.000 mV
    scan shift: PASS, 9987 bits compared on 30 chains
    output link   hold  -40.0  10.1  43.8  37.2  3.6  10.2  12.1  11.4
    PASS: every view read back
    23 passed, 0 failed

The ECO'd top of release 1.2 drawn from this run's database looks the same
as ``pictures/release-1.2-top-routed.png`` side by side, so no new picture
was committed for it.

The layout of the derivative's top, drawn from this run's database
(``pictures/release-2.0-top-routed.png``), looks the same as d8-top-5's
picture side by side; the two files differ in bytes.

CI (``.ci/run``) passed from a clean clone of ``7e41cbb`` with an empty HOME:
16 checks in 20 min 15 s. ``7e41cbb`` differs from ``87fe38b`` only in the
sim checks' unit tests, which ``make check`` runs. CI passed from a clean
clone of ``4370fca``, the commit that tags the release, too: 16 checks in
20 min 4 s.

Not checked in these runs: the DRC windows that sign-off did not draw (it
drew 297 of 1,484 at the derivative's top), the lane mutant 8 proofs of
release 1.2 (``make prove-lane-mutant8``), and a run with an empty HOME
(CI's runs have one).
