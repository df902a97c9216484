Runs
====

One row for each run that decided something. Slacks are at the slow corner;
hold and DRC are given once a run reaches the clock tree and routing.

========= ======== ========= ============== ========== ======= ========= ===== ==================
run       commit   level     stage reached  WNS (ps)   TNS     hold      DRC   area
========= ======== ========= ============== ========== ======= ========= ===== ==================
trial-1   ee2acc7  lane      placement      +43.1      0       not run   none  118.8 x 105.84 um
trial-1   ee2acc7  top (8)   placement      -13.0      -16.7   not run   none  514.9 x 252.7 um
trial-2   fa5db36  lane      placement      +36.1      0       not run   none  138.672 x 92.88 um
trial-2   fa5db36  top (6)   placement      +8.1       0       not run   none  456.624 x 225.99 um
========= ======== ========= ============== ========== ======= ========= ===== ==================

Overflow: trial-2's global route of the top overflowed on 23 edges with an
18 um east column (944 at 12 um). The lane's global route was a scratch run,
2 edges.

Records: ``trial-1.rst`` (first synthesis, lane count, first placement) and
``trial-2.rst`` (six lanes on the derived floorplan). Pictures are in
``pictures/``.
