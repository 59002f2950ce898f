Routed top repair
=================

Run 32 is run 31 with one more stage between detailed routing and fill,
``flow/sataran_sme/eco.tcl``, which mends slew on the routed database and
routes only the nets that it changed. Everything before it is the same
database as run 31 (``runs/sataran_sme_route.rst``). You rebuild it with
``make final-sataran_sme``.

Cause
-----

The whole sign-off run of run 31 found 36 pins over the slew limit at SS,
23 at TT and 15 at FF, in every mode::

    fail slew/func24/SS: 36 pins over; worst u_lane0/test_mode 1.509 ns (at most 0.3198), u_lane1/test_mode 1.49 ns

Seventeen of them are on the test_mode net. The flow holds test_mode by
case analysis, so every repair in the flow took the net for a constant and
left it with one port buffer for the eight partitions and the top's clock
and reset test muxes. The other nineteen are buffer inputs and one flop
output (``u_transfer.u_staging.bank_data_q[609]``) whose routed wires came
out longer than the placement estimate on which repair had passed them.
The flow's own report on the extracted wires of run 31 lists the same
pins.

Fix
---

The stage first frees test_mode and repairs slew and load on the
placement estimate, which buffers the test_mode net. It then extracts the
wires and, round by round, gives each driver of a pin over its limit the
next stronger cell of its kind, or, where the driver is already the
strongest or is a partition pin, splits the wire with a buffer half way
along. A larger cell loads the net before it, so the rounds go on until no
pin is over. Every cell that the stage does not change is locked in
legalization, and only the nets on changed cells lose their wires and are
routed again.

::

    eco round 1 changed 55 cells and routes 78 nets again
    eco round 2 found 32 pins over the slew limit, resized 20 drivers and split 9 wires
    eco round 3 found 5 pins over the slew limit, resized 4 drivers and split 0 wires
    eco round 4 found 1 pins over the slew limit, resized 1 drivers and split 0 wires
    eco round 4 left 0 router violations

Three other ways were tried first and dropped. A slew margin of 20% on the
placement estimate added 13,928 buffers, the global route estimate 37,838,
and the repair run after an extraction 12,638, all for slews that the
extracted wires do not show. Asking the repair to buffer the port's net
while it stays under case analysis changed nothing. The stage took about
15 minutes on the loaded machine.

Results
-------

.. image:: sataran_sme_route.png
   :width: 600
   :alt: routed top of run 32, written by make route-picture-sataran_sme

The picture file now holds the routed top of run 51, which replaced the
one of run 32.


The figures before are the whole run of run 31 on ``11c05bb``; the figures
after are a run of ``electrical``, ``slack`` and ``routing`` alone
(``--only``, ``-j 4``) on run 32.

======================================= ===================== =====================
figure                                  run 31                run 32
======================================= ===================== =====================
pins over the slew limit (SS, TT, FF)   36, 23, 15            0, 0, 0
setup, func24 and func12, SS            -514 ps               -519 ps
setup, func24 and func12, TT            -111 ps               -115 ps
output setup, scan_out[37], SS          -177 ps               -178 ps
setup, shift, SS                        -428 ps               -428 ps
hold, every mode, FF                    +3.6 ps               +3.6 ps
router violations                       0                     0
standard cell and macro area            82,923 um2            82,930 um2
======================================= ===================== =====================

The electrical check of run 32 failed only on its row in
``signoff/pending``, written for run 31, and that row is removed. The
routing check passed (6 of 6 items, 4,775 s), and ``make
equiv-sataran_sme`` proved the routed netlist of run 32 equivalent to the
RTL.

::

    FAIL  electrical   19 of 20 items passed, 3200 s
            fail pending/*: nothing fails under the pending row sataran_sme:electrical: remove the row
    OPEN  slack        55 of 63 items passed, 3208 s
    PASS  routing      6 of 6 items passed, 4775 s

Not checked
-----------

The whole sign-off has not run on run 32: its IR drop, DRC, LVS, power,
gate-level simulation and the rest stand for run 31 only.
