Rel-2.1.1, rel-2.0.1 and rel-1.2.1: the releases with STATUS mended
====================================================================

Three release runs built the releases that carry the ``STATUS`` change, each
from a clean clone of ``b6ccb41`` beside the project with ``build/`` linked
to an empty folder, at four threads (the thread count of the runs that laid
them out). Release 2.1.1 ran ``make signoff``, release 2.0.1 ``make
release-2.0`` and release 1.2.1 ``make release-1.2``, each with
``SIGNOFF_FLAGS=--record``. The runs shared the machine; at most two whole
runs of a top could run at once in its memory.

.. image:: pictures/g8-top-6-routed.png

Rel-2.1.1
---------

::

    SIGNOFF PASS fbc8lp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fbc8lp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    33 passed, 0 failed
    8061.52 s

Both goals checks passed their three goals (``power_mw`` 29.409 against
33.0 and 263.56 against 295). The lane's figures are those of run
g8-lane-5's sign-off to the last digit, and the routed checks read the same
files as the working build's (the flat timing and budget reports give the
same hashes of the top's final DEF, netlist and SPEF). With ``--record`` the
record check wrote the 28 figures of the two levels into
``runs/signoff.csv``.

======================= ===================== =====================
figure                  ``fbc8lp_lane``       ``fbc8lp_top``
======================= ===================== =====================
setup, worst corner     +4.0 ps               +31.3 ps
hold, worst corner      +2.0 ps               +3.4 ps
power_mw                29.409                263.56
IR drop, VDD / VSS      0.614% / 0.577%       1.240% / 1.155%
synthesized cells       22,282                29,271
die                     113.184 x 108.0 um    511.056 x 263.25 um
DRC windows checked     36 of 132             281 of 1,404
mutant survivors        3, 6, 9, 30, 102      29, 93, 95, 108
======================= ===================== =====================

Own checks: flat timing met in all four corners and modes (worst setup
+25.6 ps func SS, worst hold +3.4 ps FF), every lane budget met in all eight
placements (thinnest the output credit hold at ``u_lane_4``, 7.3 ps), the
summed IR drop is 1.854% on VDD and 1.732% on VSS, the context loop meets
setup by 65.9 ps and hold by 41.4 ps, the top's 38 chains shifted 12,264
bits clean, the credit round trip is 4 clocks on every lane, the idle lane
takes 24.66 mW (24.33 mW in release 2.1), ``make status-reads`` passed its
three seeds and ``make lockstep`` its 13 runs against release 2.0.1.

Rel-1.2.1
---------

::

    SIGNOFF PASS fbc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fbc_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    29 passed, 1 failed
    failed: views
    7222.54 s

The views check failed on one port whose slack moved by exactly its
tolerance::

    FAIL: top shift SS: a port's worst slack moved by 0.002 ps

Both sides are read from prints to 0.001 ps, and the check's subtraction
took 0.002 as 0.0020000000000095. ``179ba4a`` rounds the difference to the
print's step, with a unit test at the boundary, and ``make RELEASE=1.2
views`` in the same folder after pulling it passed (``PASS: every view read
back``). Every other figure equals release 1.2's: lane setup +22.5 ps and
hold +9.6 ps, top setup +46.0 ps and hold +3.3 ps, 245.95 mW, flat timing
+12.0 ps and +2.5 ps, summed IR drop 2.494% and 2.295%, 30 chains and 9,987
bits clean. The ECO'd top's synthesized netlist grew from 27,220 to 27,497
cells with the ``STATUS`` gates; its mutants check left release 1.2's four
survivors (5, 92, 105, 111). The DRC deck ran on 226 of 1,128 windows.

Rel-2.0.1
---------

::

    SIGNOFF PASS fbc8_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fbc8_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    32 passed, 0 failed
    9236.36 s

The run was stopped once at the ECO'd top's sign-off, when three whole runs
of a top left 4 GB of the machine's memory, and was started again with the
same command in the same folder; make took the built stages as they were
and ran both sign-off runs again from the start. The goals check passed
all six goals: 26 cells added, none moved or removed, 64 nets rerouted,
4000 pixels per 1000 clocks, a die of 143,649 um2. The lane's figures and
the top's timing, power (335.64 mW) and IR drop (1.586% and 1.453%) equal
release 2.0's; the ECO'd top's synthesized netlist has 28,970 cells
(28,947). Its mutants check left release 2.0's top survivors, numbered 5,
95, 105 and 111, and the lane's 6, 8 and 10. The DRC deck ran on 297 of
1,484 windows. The own checks gave release 2.0's figures: flat timing
+11.6 and +4.4 ps, summed IR drop 2.200% and 2.031%, 38 chains and 11,960
bits clean, idle lane 25.696 mW.

.. image:: pictures/eco-3-top-routed.png
