Layouts of the mended RTL
=========================

The eight RTL faults of ``runs/rtl_faults.rst`` changed both levels, so
both were laid out again from synthesis. Run 53 took the mended RTL through
the flow of ``8ca34ba``; runs 54 and 55 added the flow and RTL changes that
its results called for. Run 55 is the layout that ``main`` builds.

Run 53
------

Run 53 was built from ``1632b23`` in the main build folder. The partition
grew to 22,342 cells and its outline to 57.5 x 94.5 um, so the top's die
grew to 570.0 x 222.8 um. The top's synthesis fell from 65,570 to 64,780
cells, since the XFER_RDYs that waited in registers now wait in the progress
SRAM.

Detailed routing of the top converged more slowly than on run 52 (742
violations after the tenth iteration, 78 after the twenty-fifth, none at
the end, 56 minutes on four threads). The violations gathered at the east
side of staging bank 3 and around the lane 2 and lane 3 frame buffers, on
the rebuffered staging read buses; the placed top's congestion trial reads
142% of what detailed routing can fill at (377.3, 174.4) um, with 14.3% of
the die above 100%.

The routed top then read -195.6 ps at SS in func24 (TNS -3.3 ns) in a
timing session of the final database with extracted parasitics::

    u_transfer.u_fetch.outstanding[8]$_DFF_P_/D    -195.58 (VIOLATED)   from axi_rvalid
    u_supervisor.u_candidate_queue.g_entry[0].u_gate.u_icg/ENA   -86.59   from u_supervisor.response_limit[0]
    u_transfer.u_fetch.track_count[3]$_SDFF_PP0_/D   -46.27   from axi_rvalid
    u_rx_intake.g_park[1].u_parked.pending[106]$_SDFF_PP0_/D   -13.83   from u_supervisor.state[0]

The AXI read handshake drove the fetch's beat counters through an adder
chain in the 477 ps that the port budget leaves, the late-leg test drove the
candidate queue's clock gate enables, and the supervisor's state reached
the new park maps through the row port's grant.

Run 54
------

Run 54 added the scan stitch fix of the partition (``d5e9745``), the clear
of a dropped leg's park mark (``b2772cb``) and the power grid of
``runs/sataran_sme_power_grid.rst`` (``f0f0e36``). The partition routed
clean and passed its whole run (``runs/sme_lane_signoff.rst``). The top's
detailed routing stopped itself with 5,169 violations::

    [INFO DRT-9984] Why: the count falls too slowly to reach 0 (5221 to 5220 in 16 passes).

They lay between the staging banks at the centre (x 260 to 320 um, y 160
to 200 um, 3,500 of them), mostly on M6, M4 and M2. One of the added strap
pairs (x = 288.0 um) runs through that centre gap, where the slot arbiter
and its address mux sit, and on the grid of run 52 the same logic had
routed. Run 54 was stopped in its routed-design repair.

Run 55
------

Run 55 is run 54 with the three RTL changes that the timing of run 53
called for, each with that report as its reason: the fetch registers the
AXI read handshake and counts each beat a cycle later (``1d2588b``), the
supervisor compares the leg ages with the timeout limits in a stage of its
own (``d7bde3b``), and the intake parks an accepted XFER_RDY from registers
(``de53b33``). The top grew to 65,634 cells. ``make bench`` passes twelve of
twelve runs and ``make lane-benches`` four of four on this RTL. The partition
is that of run 54.

After the tree, func24 at SS read -391 ps in the flow's constraints, where
``scan_en`` is free, against -491 ps on run 54; with placement parasitics
and the func24 constraints the worst end after the tree was -108 ps, against
-363 ps on run 54. Detailed routing stopped itself at 49 violations, over
the lane 2 frame buffer, and the first round of the routed-design repair
left none. The repair's timing session after the skew stage reads:

====================================== ========================== ==========================
item                                   run 53                     run 55
====================================== ========================== ==========================
setup at SS, func24 (flow session)     -207.2 ps, -3,178 ps total -23.1 ps, -203 ps total
hold after the hold stages, SS / FF    +24.3 ps / +5.7 ps         +20.1 ps / +6.0 ps
router violations after the repair     0                          0
====================================== ========================== ==========================

Run 57, run 55 without the added strap pairs, was started as a fallback
and stopped in detailed routing once run 55 had routed.

A narrower query bus was also tried on a branch and not kept: the
lane-choice query sent as eight bytes on nine wires per partition instead
of 64 bits. It met the bench's connected_target test, but the longer
answer time took away the OPEN collisions that the rejects run counts on,
so that run failed, and run 55 routed without it.

Run 59
------

Run 59 is run 55 from its routed database, with two changes to the
routed-design repair (``flow/sataran_sme/eco_timing.tcl``, ``e1462cd``).
Run 55 had left six endpoints short at SS, whose registers had no room for
a skew buffer (``u_rx_intake.job_write misses by 14.1 ps, room 15.1 ps, no
buffer fits``), and its delayed clocks had pushed the flat core_clk skew to
124.5 ps.

* After the skew stage the repair now sizes the paths that still miss, on
  the extracted wires: sizing, threshold swaps and buffers only, with no
  cell moves, pin swaps, clones or buffer removal, since those change nets
  on cells that keep their master and whose wires the repair does not route
  again. It aims 10 ps past zero.
* A delayed register clock now stays 12 ps inside the core_clk insertion
  and skew limits, against 5 ps. On run 55 the flat timing of the final
  layout read the latest register 16 ps after the repair's estimate.

A trial of the sizing alone on run 55's repaired database took setup at SS
from -23.1 ps to +7.4 ps after routing the 337 changed nets, with no router
violation. In run 59 the tighter ceiling left more for it to do::

    eco_timing: core_clk register arrivals 513.9 to 579.3 ps at the slow corner over 21789 pins, ceiling 621.9 ps
    eco_timing_skew: slow worst setup slack -31.5 ps, total -425 ps, worst hold slack -9.7 ps, total -29 ps
    [INFO RSZ-0051] Resized 140 instances: 81 up, 0 up match, 44 down, 15 VT
    eco: round sizing left 0 router violations
    eco_timing: slow worst setup slack 7.0 ps, total 0 ps, worst hold slack -9.6 ps, total -28 ps

The hold stages then repaired hold in function and shift (+20.0 ps at SS,
+5.9 ps at FF in the flow session). The sign-off's slack check alone
(``signoff run signoff/sataran_sme.toml --only slack``) passed 63 of its 64
items; the 64th failed only because the pending row for setup no longer
covered a miss, and that row was then removed::

    setup/func24/SS : 0.012256 ns (at least 0), u_rx_intake.job_end[4]$_DFF_P_/QN to u_rx_intake.job_write$_DFFE_PP_/D
    hold/func24/FF : 0.005769 ns (at least 0), u_transfer.u_arbiter.grant_q[13]$_SDFF_PP0_/QN to u_transfer.u_arbiter.address_q[136]$_DFF_P_/SI

``make measure-flat`` on run 59, with every partition flat:

=================================== ============================ ============================
item (SS unless named)              run 55                       run 59
=================================== ============================ ============================
setup, func24 and func12            -23.9 ps (TNS -136.9 ps)     +6.17 ps
hold, func24                        +20.1 ps, +6.1 ps at FF      +19.9 ps, met at FF
core_clk insertion                  645.0 ps                     628.5 ps
core_clk skew (limit 120 ps)        124.5 ps                     108.7 ps
hold in shift at the PHY transmit   -331.8 ps                    -332.4 ps
ports (lane 3)
=================================== ============================ ============================

The shift hold at the PHY transmit ports is unchanged: the partitions clock
their PHY registers from ring_clk in shift, which their views do not carry.
