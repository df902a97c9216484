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
trial-3   139d97e  lane      GDS, sign-off  +36.6      0       +10.1     0     138.672 x 92.88 um
trial-3   8b84605  top (6)   GDS, sign-off  -8.0       -12.2   +3.8      0     466.992 x 225.99 um
trial-4   6afb730  lane      GDS, sign-off  +28.8      0       +11.6     0     139.104 x 95.04 um
trial-4   6afb730  top (6)   GDS, sign-off  +42.2      0       +14.1     0     468.288 x 230.31 um
========= ======== ========= ============== ========== ======= ========= ===== ==================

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

Records: ``trial-1.rst`` (first synthesis, lane count, first placement) and
``trial-2.rst`` (six lanes on the derived floorplan), ``trial-3-lane.rst``
and ``trial-3-top.rst`` (clock trees, routing, GDS and the first whole
sign-off runs), ``trial-4.rst`` (freeze, ECO, flat timing, own checks and
whole runs). Pictures are in
``pictures/``.
