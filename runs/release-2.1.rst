Rel-2.1: release 2.1 from a clean clone
=======================================

Release 2.1 is the clock-gated eight-lane block. The release run was
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean clone of
``f838c94`` beside the project, with ``build/`` linked to an empty folder.
It rebuilt both levels from committed files, ran both whole sign-off runs
and then every own and CI check, in 99 min 44 s.

.. image:: pictures/g8-top-5-routed.png

Result
------

::

    SIGNOFF PASS fbc8lp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fbc8lp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    29 passed, 0 failed

Both levels' goals checks passed three goals each, the project's power goals
among them (``power_mw`` 29.115 against 33.0, 261.181 against 295). Every
database (netlists, placed, routed, ECO and final DEF, GDS, SPEF) is the same
bytes as those of runs g8-lane-4 and g8-top-5. With ``--record`` the record
check wrote the 28 figures of the two levels into ``runs/signoff.csv``, which
is committed from this run.

======================= ===================== =====================
figure                  ``fbc8lp_lane``       ``fbc8lp_top``
======================= ===================== =====================
setup, worst corner     +11.4 ps              +15.5 ps
hold, worst corner      +2.6 ps               +1.6 ps
power_mw                29.115                261.181
IR drop, worst rail     0.603%                0.978%
synthesized cells       22,282                29,215
die                     11,751 um2            130,091 um2
DRC windows checked     36 of 132             266 of 1,326
======================= ===================== =====================

The own checks gave: flat timing met in all four corners and modes (setup
+16.9 ps, hold +4.3 ps), summed IR drop VDD 1.557% and VSS 1.556%, every
lane budget met in all eight placements (thinnest the output size hold at
``u_lane_4``, 6.9 ps), the context loop at +69.4 ps setup and +40.1 ps hold,
the credit round trip at 4 clocks on every lane, 3969 pixels per 1000 clocks
after the raw fill, 38 scan chains clean, the views read back, the 13
lockstep runs passed, and the lane's idle power of 24.33 mW. CI's checks
(lock, design, bench, coverage and mutants of both levels, the lane's flow
through placement with its equivalence check, the early runs, the floorplan
and scan checks, the lockstep bench, the resets, and the earlier releases'
lock checks) passed inside the run.

Release 2.0
-----------

``make release-2.0 THREADS=8 SIGNOFF_FLAGS=--record`` from a clean clone of
``e1749cb`` (run rel-2.0b) rebuilt release 2.0: SIGNOFF PASS for
``fbc8_lane`` (28) and ``fbc8_top`` (29), all 28 own and CI checks passed,
in 110 min 59 s. Its databases are the same bytes as those of runs d8-lane-5
and d8-top-5 (release 2.0's), and ``runs/signoff.csv`` did not change under
``--record``, so its sign-off figures equal release 2.0's to the last digit.
Its idle power run gave 25.696 mW, the figure of the before-and-after table.
The commits after ``e1749cb`` change the top's ECO script, whose new settings
only release 2.1 takes, so the same target ran again from a clean clone of
the release run's commit ``f838c94`` (run rel-2.0c): the same databases byte
for byte, SIGNOFF PASS at both levels with ``runs/signoff.csv`` unchanged,
and 28 checks passed, in 107 min 25 s.

CI
--

CI from a clean clone of the tagging commit ``10a7b8c`` with an empty HOME
passed all 20 checks in 16 min 43 s (``e61b93b`` before it: 20 in
17 min 52 s). ``5306b13`` after it shares the own checks' macro and cell
model readers between three scripts, and CI from a clean clone of it passed
its 20 checks in 14 min 56 s.

Not checked
-----------

The lane mutant 8 proofs (``make prove-lane-mutant8``) were not run; they
name release 2.0's registers. ``make release-1.2`` was not run for this
release. The DRC windows that the deck did not draw were not checked.
