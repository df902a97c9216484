Trial 3, lane: clock tree, routing and the first whole runs
===========================================================

Run on the working tree after commit ``139d97e`` with ``make gds-lane
abstract-lane`` on 8 threads, then ``signoff run signoff/fbc_lane.toml -j 4
--out build/flow3/signoff_lane``. From the clock tree on, the slow and the fast
corner are loaded together and repaired together. Logs:
``build/flow/fbc_lane/4_cts.log``, ``5_route.log`` and ``6_final.log``.

What decided the flow
---------------------

* First tree (scratch run): setup missed by 77.4 ps, TNS -94.2 ps, on
  ``scan_en`` to ``u_coder_clock_gate.u_icg/SE``. The gate sits at the root of
  the tree, about 180 ps before the registers, and the port budget counts
  from their mean arrival. ``scan_en`` is constant in both sign-off modes, so
  the flow's own branch of the constraints now cuts setup from ``scan_en`` to
  the gate's test enable. The pack RAM had also been joined to the root net,
  because the clock gate was taken for its nearest register.
* With the SRAM clock pins hung on the nearest leaf net, the registers of
  those leaves came late: ``u_receive.flit_data[16]`` stood 33.9 ps after the
  mean at the slow corner (port registers may stand 30 ps off). Each SRAM now
  gets a copy of the leaf buffer, fed from the leaf buffer's input, so its
  pins no longer load the leaf. Port registers then lay within 11.8 ps and
  hold took 1,019 buffers instead of 1,574.
* First detailed route: no access point on 521 pins of the pack RAM
  (DRT-0073). Its origin at y = 1.080 um put the M4 pins between tracks. The
  floorplan now puts it on the track pitch (y = 1.104 um).
* First whole run, stopped once the layout changed under it: ``electrical``
  failed on ``port_buffers`` (``out_credit`` and ``scan_out[1]`` to
  ``scan_out[3]`` met logic with no buffer). The tree stage now runs
  ``buffer_ports``.

Results
-------

======================================== =====================================
figure                                   value
======================================== =====================================
tree                                     latency 265.0 to 272.0 ps, skew 6.9 ps
port registers from the mean             -3.2 to +8.4 ps (slow), -1.4 to +4.9 (fast)
tree stage, WNS / TNS / hold             +24.7 / 0 / +10.2 ps, 1,086 hold buffers
global route, WNS / TNS / hold           +18.5 / 0 / +10.4 ps, 269 hold buffers
global route overflow                    0
router markers                           0
final, extracted, WNS / TNS / hold       +31.6 / 0 / +10.3 ps
area                                     138.672 x 92.88 um, cells 7,119 um2, 57.6%
sign-off, setup / hold                   +36.6 / +10.1 ps
======================================== =====================================

Report lines::

    [INFO CTS-0901]  Latency 265.0 - 272.0 ps, skew 6.9 ps, largest slew at a register 37.4 ps, wire 8014 um
    clock: 397 port registers, widest 8.4 ps from the mean
    route: 0 router markers
    worst slack max 31.6
    worst slack min 10.3

Whole run
---------

The second whole run, with ``buffer_ports`` and before commit ``139d97e``,
ended with 28 checks passed and only ``record`` failed::

    figures: ... setup_slack_ns=0.036824 hold_slack_ns=0.010052 ...
    SIGNOFF FAIL fbc_lane (not signed off): 28 passed; failed: record

The run on the final lane (``build/flow3/signoff_lane``), after commit
``139d97e`` and with the GDS written without time stamps::

    figures: ... setup_slack_ns=0.036579 hold_slack_ns=0.010089 ... power_mw=38.144 ...
    SIGNOFF OPEN fbc_lane (not signed off): 28 passed; open: record

Not checked here: flat timing of a lane inside the top, and the SRAMs'
timing beyond their typical views.
