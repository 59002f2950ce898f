Top sign-off
============

Run 66
------

Run 66 is the top laid out from draw 6 of the RTL of ``e217235``, with the
four faults of ``runs/status_faults.rst`` mended, and the flow of
``5af0742`` (the setup sizing after the hold repair). Its whole sign-off was
started with ``signoff run signoff/sataran_sme.toml -j 12 --record --out
build/so31_whole`` on the tree of ``512100f``, on the build that ``make
views-sataran_sme`` made from that tree. The later commits change documents,
``signoff/pending`` and the bench (``burst_frame_status``,
``burst_queue_position``) only. The run was stopped after 2 h 46 min, while the
timing audits of the shift and func12 modes at SS still ran (that of func24
took 54 min), so it gave no verdict and wrote no record. Routing, clocks,
IR drop, sdc, constrained, exceptions and levels had not reported; the table
gives the checks that had.

===================== ======== ===============================================================
check                 verdict  figure or first failing item
===================== ======== ===============================================================
lock, design,         pass
structure
size                  open     71,273 logic cells of the top (at most 66,000)
bench                 pass     12 runs (227 s), lane_frame_cycles 266
coverage              pass
mutants               open     25 of 30 caught (26 needed); survivors 5, 11, 16, 20 and 29;
                               control draw 16 of 20
gatesim, equiv, rtl   pass
crossings, macros     pass
placement, grid       pass
power, electrical     pass
drc, lvs              pass
parasitics, corners   pass
slack                 fail     every path meets: setup +6.2 ps at SS in func24 and func12,
                               +266.4 ps in shift, hold +12.8 ps at FF; the one failing item is
                               the pending row sataran_sme:slack, which nothing fails under
===================== ======== ===============================================================

Excerpt::

    OPEN  size         1 of 2 items passed, 43 s
            fail cells: 71273 cells (at most 66000), buffers and ties aside; 44000 planned
    PASS  bench        26 of 26 items passed, 894 s
    OPEN  mutants      1 of 2 items passed, 2622 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    FAIL  slack        63 of 64 items passed, 4468 s
            fail pending/*: nothing fails under the pending row sataran_sme:slack: remove the row

The slack row is gone from ``signoff/pending`` since. Survivor 16 keeps the
run count of one position of lane 3's status queue from growing when a frame
joins the run; ``burst_frame_status`` and ``burst_queue_position`` were
written for it (``runs/mutants.rst``).

Bench of 5733f63 on run 65
--------------------------

The bench of ``5733f63`` adds ``ended_waiting_burst`` to the run
``axi_error,ended_leg`` (``runs/mutants.rst``, Map clear on a drop). The RTL
and layout are those of run 65. Two partial runs of the sign-off command
checked the bench; neither is a whole run, and every other check was last
run in run 65's record below, before the bench changed.

* ``signoff run signoff/sataran_sme.toml -j 12 --only
  bench,coverage,gatesim,mutants --out build/so28_rtl`` on ``5733f63``:
  bench passes 12 of 12 runs in 201 s (157 s on run 65's record),
  ``bench_lane_frame_cycles`` 266; coverage 97.4% of lines and 95.9% of
  branches; mutants 25 of 30 (26 needed), survivors 0, 5, 8, 9 and 20, as
  on run 65's record, and 16 of 20 in the control draw. Its gatesim item
  stopped on missing netlists, since the build folder held no layout then.
* ``signoff run signoff/sataran_sme.toml -j 12 --only gatesim --out
  build/so28_gatesim`` on the layout that ``make final-sataran_sme`` rebuilt
  from ``dcc7870`` into an empty build folder (the flow printed run 65's
  figures: placement -392.52 ps at core_clk, global overflow 2 tracks, 0
  router violations):

Excerpt::

    PASS  gatesim      24 of 24 items passed, 704 s
    SIGNOFF PARTIAL sataran_sme (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The 24 items include ``synth/test=axi_error,ended_leg,ended_waiting_burst``
and ``final/test=axi_error,ended_leg,ended_waiting_burst``, each passing from
seeds 1, 2, 3 and ``ones``.

Run 65
------

Run 65 is the top laid out from draw 6 of the RTL of ``8e4bb9e``, in which
new and returning bursts are offered ahead of those that wait for a busy
lane (``runs/busy_target_queue.rst``), with the flow of ``81a9457``. Its
whole sign-off ran with ``signoff run signoff/sataran_sme.toml -j 12
--record``, started from ``47dc7af`` on the build that ``make
views-sataran_sme`` made from the same RTL and flow (the later commits
change documents and the bench's open-fault case only). It took 2 h 58 min
and ended ``SIGNOFF OPEN``: 24 checks passed, and size, mutants, slack,
clocks and levels are open on their rows in ``signoff/pending``.

===================== ======== ===============================================================
check                 verdict  figure or first failing item
===================== ======== ===============================================================
lock, design,         pass
structure
size                  open     66,295 logic cells of the top (at most 66,000)
bench                 pass     12 runs (157 s), lane_frame_cycles 266
coverage              pass     97.4% lines, 95.9% branches
mutants               open     25 of 30 caught (26 needed); survivors 0, 5, 8, 9 and 20
gatesim, equiv, rtl   pass
crossings, macros     pass
placement, grid       pass
power, electrical     pass     230.9 mW in func24 on the workload
ir                    pass     VDD 1.97%, VSS 2.10% (at most 2.25%)
drc, lvs, routing     pass
parasitics, corners   pass
sdc, constrained,     pass
exceptions
slack                 open     setup -112.2 ps at SS in func24 and func12,
                               ``g_boundary[3].u_txf_slice.skid_valid`` to
                               ``u_transfer.g_lane[3].u_feeder.reads_left[4]``; 93 of 51,141
                               endpoints miss, -3.14 ns in all. Hold (+12.6 ps worst) and shift
                               setup pass
clocks                open     core_clk port skew 47.64 ps at SS (at most 47.6 ps) on 3 of
                               2,196 port registers, ``u_pass_stage0.data_out[361]`` at 544.9
                               ps against a mean of 497.2 ps; clock pin slew 123.2 ps at TT (at
                               most 60 ps) on 2 pins, ``u_transfer.g_leg[1].u_dispatch.
                               cmf_held_target[1]``
levels                open     the partition's whole run is open on its mutant score
===================== ======== ===============================================================

Excerpt::

    OPEN  slack        61 of 63 items passed, 2788 s
            fail setup/func24/SS: -0.1122 ns (at least 0), g_boundary[3].u_txf_slice.skid_valid$_SDFFE_PP0P_/QN to u_transfer.g_lane[3].u_feeder.reads_left[4]$_SDFFE_PP0P_/D; 93 of 51141 endpoints miss, by 3.144 ns in all
    OPEN  clocks       19 of 24 items passed, 9533 s
            fail port_skew/func24/SS/core_clk: 0.047643 ns (at most 0.0476), u_pass_stage0.data_out[361]$_DFF_P_/CLK at 0.5449, mean 0.4972; 3 of 2196 port registers over
            fail slew/func24/TT: 123.17 ps (at most 60), u_transfer.g_leg[1].u_dispatch.cmf_held_target[1]$_DFF_P_/CLK; 2 of 23582 pins over
    SIGNOFF OPEN sataran_sme (not signed off): 24 passed; open: mutants, size, slack, clocks, levels

The pending row on clocks named the port skew from the flow's extraction
(51.7 ps); the sign-off read 47.64 ps, 0.04 ps over its limit, against
112.2 ps on run 64. The clock pin slew of two pins of leg 1's held COMMAND
target, which no earlier run showed, came in under the same row and is not
traced. Shift hold, which missed by 4.3 ps at FF on run 64, passes now that
the routed-design repair aims 15 ps past zero in shift. The setup miss is
down from -116.2 ps and 124 endpoints on run 64; its worst paths run from
lane 3's transmit slice through the feeder's ready, pop and read issue to
its read count, about 1.1 ns of data path, which the repair could not delay
further or size away.

Run 64
------

Run 64 is the top laid out from the RTL of ``894417a``, in which jobs for
free lanes pass jobs that wait for a busy target (``runs/busy_target_order.rst``).
Its whole sign-off ran with ``signoff run signoff/sataran_sme.toml -j 10
--record``, started from ``0d6dfd8`` on the build that ``make
views-sataran_sme`` made from the same RTL and flow (the later commits of
the run change documents only). It took 2 h 32 min and ended ``SIGNOFF
FAIL``: 26 checks passed, clocks failed, and slack and levels are open.

===================== ======== ===============================================================
check                 verdict  figure or first failing item
===================== ======== ===============================================================
lock, size            pass     65,934 logic cells of the top (at most 66,000)
structure, design     pass
bench                 pass     12 runs (107 s), lane_frame_cycles 266
coverage              pass     97.5% lines, 95.9% branches
mutants               pass     26 of 30 caught, control draw 16 of 20
gatesim, equiv, rtl   pass
crossings, macros     pass
placement, grid       pass
power                 pass     231.5 mW in func24 on the workload
ir                    pass     VDD 1.92%, VSS 2.10% (at most 2.25%)
drc, lvs, routing     pass     0 router violations
parasitics, corners   pass
electrical            pass
sdc, exceptions,      pass     18 exceptions over 3,980 endpoints
constrained
slack                 open     setup -116.2 ps at SS in func24 and func12,
                               ``u_transfer.g_lane[3].u_feeder.frame_command`` to
                               ``u_transfer.g_leg[0].u_dispatch.u_slots.state[19]``; 124 of
                               51,049 endpoints miss, -4.08 ns in all. Hold in shift at FF
                               -4.3 ps, ``scan_in[7]`` to ``u_registers.u_node.ring_out[25]``
                               (one endpoint); function hold +3.7 ps at FF and shift setup
                               +232.3 ps pass
clocks                fail     core_clk port skew 112.2 ps at SS (at most 47.6 ps) on 258 of
                               2,196 port registers, worst ``u_pass_stage2.data_out[271]`` at
                               615.1 ps against a mean of 502.9 ps; 100.5 ps at TT, 94.2 ps at
                               FF. Clock pin slew 57.2 ps at TT passes
levels                open     the partition's whole run from ``d1e504b`` is open on its mutant
                               score
===================== ======== ===============================================================

The clock row was not on the pending list when the run started. The
registers of the third pass-through stage, in the channel between lanes 5
and 6, are the latest: the clock-tree stage placed them about 110 ps after
the mean of the port registers, and the routed-design repair leaves port
registers alone. The clock pin slew, which failed on run 62 (154.9 ps),
passes, and the sign-off's core_clk skew figure reads 154.2 ps.


Run 62
------

Run 62 is the top laid out from the RTL with the three lane-choice faults
mended (``runs/lane_choice_faults.rst``). Its whole sign-off ran with
``signoff run signoff/sataran_sme.toml -j 10 --record`` from ``4be3dfa``
on the build that ``make views-sataran_sme`` made from ``3a22992`` (the
same layout; the commits between change the bench, the documents and the
bump list, which the floorplan writes). It took 2 h 23 min and ended
``SIGNOFF FAIL``: 26 checks passed, slack and clocks failed, and levels is
open.

===================== ======== ===============================================================
check                 verdict  figure or first failing item
===================== ======== ===============================================================
lock, size            pass     65,741 logic cells of the top (at most 66,000)
structure, design     pass
bench                 pass     12 runs (122 s), lane_frame_cycles 266
coverage              pass     97.5% lines, 95.8% branches
mutants               pass     26 of 30 caught, control draw 16 of 20
gatesim, equiv, rtl   pass
crossings, macros     pass
placement, grid       pass
power                 pass     230.4 mW in func24 on the workload
ir                    pass     VDD 1.91%, VSS 2.10% (at most 2.25%)
drc, lvs, routing     pass     0 router violations
parasitics, corners   pass
electrical            pass
sdc, exceptions,      pass     18 exceptions over 3,980 endpoints
constrained
slack                 fail     setup -354.4 ps at SS in func24 and func12,
                               ``u_supervisor.frame_choice[4]`` to ``job_context[0]``; 134 of
                               51,033 endpoints miss, -10.11 ns in all. Hold +2.9 ps at FF and
                               shift setup +294.5 ps pass
clocks                fail     core_clk port skew 69.6 ps at SS (at most 47.6 ps) on 21 of
                               2,196 port registers, worst ``u_splitter.cmd_data_in[37]``;
                               clock pin slew 154.9 ps at TT (at most 60 ps) on 4 pins, worst
                               ``u_rx_intake.job_offset[2]``
levels                open     the partition's whole run of ``86ad6ab`` is older than the RTL
                               it was judged with, so it no longer counts
===================== ======== ===============================================================

The slack row was added to ``signoff/pending`` while the run was under way,
after its slack check had printed, and the run's verdict still counts slack
as failed. The clock failures come from the
routed-design repair: it delays the clock of registers on failing setup
paths (``u_supervisor.job_command`` by four buffers), and with the
misses of run 62 it moved far more of them than on run 61. ``make
measure-flat`` on run 62 read the latest core_clk register at 773.4 ps at
SS against 650 ps, and the core_clk skew at 226.4 ps against 120 ps, where
the stage had estimated that register at 628.3 ps; flat setup is -351.8 ps
in func24 and func12, function hold and shift setup pass, and shift hold at
FF reads -17.2 ps from ``scan_in[40]`` to ``u_lane4/scan_core``, where the
sign-off's shift hold passes at +2.9 ps.

Run 55
------

Run 55 (``runs/sataran_sme_mended.rst``) is the first layout of the top on
the RTL with the eight top-level faults mended. Its checks ran with
``signoff run signoff/sataran_sme.toml -j 11 --only`` and every check but
coverage, mutants and gate-level simulation, from a checkout of
``473f43e`` in a folder of its own that held a copy of the build and the
partition's whole run on run 54 (``runs/sme_lane_signoff.rst``), so that
each partition counts with its own power and the levels check finds its
run. The three function checks left out repeat the bench many times, and
with the new tests they would not have ended within the session; they
passed on run 51 and on the partition's run 54, on the RTL before and
after the mends. So this is not a whole run, and its verdict is ``SIGNOFF
PARTIAL``.

===================== ======== ===============================================================
check                 verdict  figure or first failing item
===================== ======== ===============================================================
lock, size            pass     the top's own cells within 66,000
structure, design     pass
bench                 pass     12 runs with 26 tests (83 s), lane_frame_cycles 266
equiv, rtl            pass
placement, grid       pass
macros                pass     15 of 15 items
power                 pass     232 mW in func24 on the workload, each partition at 7.32 mW
crossings             pass     11 of 11 items
drc                   pass     no judged marker on 267 of 1,334 windows
lvs                   pass
parasitics, corners   pass
electrical            pass     19 of 19 items, one buffer at each input
slack                 open     setup -17.2 ps at SS in func24 and func12, 6 of 50,857
                               endpoints, -40.3 ps in all; hold, shift and output setup met
ir                    open     VDD 2.50%, VSS 2.47% against 2.25%
clocks, exceptions    pass     24 of 24, 3 of 3
sdc, constrained      pass     43 of 43, 26 of 26
routing, goals        pass
levels                open     the partition's run on run 54 predates three top RTL files
                               (sme_fetch, sme_rx_intake, sme_supervisor) in its bench
===================== ======== ===============================================================

The setup misses are four paths of the top, each the routed-design
repair's last misses::

    fail setup/func24/SS: -0.01718 ns (at least 0), u_rx_intake.job_end[4]$_DFF_P_/QN to u_rx_intake.job_write$_DFFE_PP_/D; 6 of 50857 endpoints miss, by 0.04027 ns in all
    u_transfer.u_arbiter.grant_q[1]$_SDFF_PP0_ to u_transfer.u_arbiter.read_address[6]$_DFF_P_              -13.7 ps
    u_transfer.g_leg[1].u_dispatch.u_progress.s3_entry[0]$_DFF_P_ to s4_offset_all[22]$_DFF_P_              -6.3 ps
    u_transfer.g_leg[0].u_dispatch.drop_context[6]$_DFF_P_ to lane_byte_count[55] and [58]                  -1.7 ps

The repair reported the first one as a register whose clock it could not
delay ("misses by 14.1 ps, room 15.1 ps, no buffer fits") and the arbiter's
as starting at a register whose own slack it kept. Against run 51, on the
RTL before the mends, setup went from -106.9 ps on 47 endpoints to
-17.2 ps on 6.

The IR drop counts each partition at the 7.32 mW of its own run. The worst
VDD point is again a core_clk tree buffer at a channel mouth, clkbuf_leaf_786
at (422.0, 104.5) um between lanes 5 and 6, and the worst VSS point the lane
0 frame buffer SRAM::

    fail drop/VDD: 2.5 % (at most 2.25), 17.5 mV at clkbuf_leaf_786__026124_ (422.01, 104.49)
    fail drop/VSS: 2.4714 % (at most 2.25), 17.3 mV at u_transfer.g_lane[0].u_feeder.u_buffer.u_macro (18.64, 127.968)

With the partition's 0.143% and 0.172% the two levels add to 2.64% on both
rails, inside the specification's 3%, by hand.

``make measure`` on run 55 gave utilization 67.88% and 61.98%, the widest
plain channel 11.99 um and an SLVT share of 0.00%, and ``make measure-flat``
gave setup -23.9 ps at SS with hold met in function, core_clk insertion
645.0 ps and skew 124.5 ps against 120 ps (from a pass-through stage to a
register whose clock the repair delayed), lane_clk 629.0 ps and 15.3 ps,
rx_clk 335.8 ps and 9.2 ps, and shift hold -331.8 ps at SS at the PHY
transmit ports (``flat_timing`` in ``signoff/pending``).

Run 51
------

The whole sign-off of the top ran to its end on the layout of run 51
(``runs/sataran_sme_repair.rst``), the first whole run on the RTL that
clears a lane's failed-frame status on a flush (``c0f6078``), with the
partition of run 47. It was made with ``signoff run signoff/sataran_sme.toml
-j 10 --record`` from a checkout of ``44f4c7d``, in a folder of its own that
held a copy of that build. It took 2 hours 26 minutes.

Verdict: ``SIGNOFF FAIL`` with 24 checks passed. Clocks now passes, with
the worst clock pin at 56.5 ps at TT. The one check that failed without a
pending row is electrical, on three inputs that reach logic with no buffer.
Setup repair after the tree had removed their port buffers. Run 52
(``8ca34ba``) buffers them again, and a run of the electrical check alone on
run 52 passed (``signoff run signoff/sataran_sme.toml --only electrical``,
19 of 19 items). Open: slack, ir, levels and mutants.

===================== ======== ===============================================================
check                 verdict  figure or first failing item
===================== ======== ===============================================================
lock, size            pass     65,487 cells against 66,000, buffers and ties aside
structure, design     pass
bench                 pass     12 runs (50 s), lane_frame_cycles 266
coverage              pass     lines 97.3%, branches 95.3%
gatesim               pass     24 of 24 runs
equiv, rtl            pass
placement, grid       pass
power                 pass     174.9 mW at TT on the workload in func24
crossings             pass     11 of 11 items
drc                   pass     no judged marker on 258 of 1,288 windows
lvs, routing          pass     0 opens, 0 shorts, 0 router rule violations
parasitics, corners   pass
macros                pass
sdc, constrained      pass
exceptions            pass     18 exceptions
clocks                pass     clock pin slew 56.5 ps at TT (60 ps); tree and port skew pass
goals                 pass     lane_frame_cycles 266 against 268
record                n/a      14 figures written to ``runs/signoff.csv``, not compared
electrical            fail     3 inputs with no port buffer (ring_in[36], [44], [45]);
                               passes on run 52
slack                 open     setup -106.9 ps at SS in func24 and func12 (47 of 50,687
                               endpoints, -1.80 ns in all); met at TT (+57.4 ps); output
                               setup, shift setup and hold met in every mode and corner
ir                    open     VDD 2.81% and VSS 3.23% against the top's 2.25%
levels                open     no passing run of the partition has judged this build's GDS
mutants               open     25 of 30 (26 needed), the same five survivors as before
===================== ======== ===============================================================

Excerpts::

    fail setup/func24/SS: -0.10694 ns (at least 0), core_rst_n$_DFF_P_/QN to
         u_rx_intake.u_burst_pending.pending[314]$_SDFF_PP0_/D; 47 of 50687 endpoints miss, by 1.801 ns in all
    pass setup/func24/TT: 0.057417 ns (at least 0), axi_arready to u_transfer.u_fetch.u_issue_gate.u_icg/ENA
    pass hold/func24/FF: 0.004691 ns (at least 0), u_transfer.u_arbiter.request_q[13]$_SDFF_PP0_/QN
         to u_transfer.u_arbiter.address_q[98]$_DFF_P_/SI
    pass slew/func24/TT: 56.451 ps (at most 60), u_pass_stage2.data_out[276]$_DFF_P_/CLK; 0 of 23624 pins over
    pass port_skew/func24/SS/core_clk: 0.017573 ns (at most 0.0476), u_splitter.cmd_ready$_SDFF_PP0_/CLK
         at 0.5471, mean 0.5296; 0 of 1979 port registers over
    fail port_buffers: 3 ports meet logic with no buffer or pad between: ring_in[36], ring_in[44], ring_in[45]
    fail drop/VDD: 2.8057 % (at most 2.25), 19.6 mV at clkbuf_8_7_0__026300_ (274.374, 101.79)
    fail drop/VSS: 3.2321 % (at most 2.25), 22.6 mV at clkbuf_leaf_5__026300_ (274.347, 101.52)
    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL sataran_sme (not signed off): 24 passed; failed: electrical; open: mutants, ir, slack, levels

The worst setup path is now the synchronous reset fanout from
``core_rst_n`` to a wide pending register, which the flow's own session
also shows (-116.4 ps on run 50). The arbiter's read-address path of run
44 is no longer among the worst.

The IR drop rose. Its hot spot moved from the north mouth of the lane 5 to
lane 6 channel (runs 44 and 47) to that of the lane 3 to lane 4 channel,
where the tree of runs 48 to 52 put core_clk tree buffers side by side at
the partition edge. The rows of a channel stop 2 um short of the
partitions, so their rails reach one M5 strap pair, and the cells at their
far end draw through up to 4.8 um of M1 and M2 rail. With the partition's
0.156% and 0.166% from its whole run on run 47, the two levels add to
2.96% on VDD and 3.40% on VSS (``flow/measure/ir.tcl``), so VSS is over the
specification's 3%. No run has tried a fix yet. Straps that reach the ends
of the channel rows, or rows that reach the straps, are the next step.

``make measure-flat`` on run 51 (every partition flat) reads setup
-109.8 ps at SS in func24 and func12, hold met (+22.5 ps at SS, +5.3 ps at
FF), shift hold -272.8 ps at SS and -181.7 ps at FF at lane 7's PHY
transmit ports, core_clk insertion 646.8 ps and skew 95.0 ps, lane_clk
639.7 ps (24G), 688.0 ps (12G) and 31.1 ps, and rx_clk 330.7 ps and 9.8 ps,
all at SS.

.. image:: sataran_sme_route.png
   :width: 600
   :alt: routed top of run 51, written by make route-picture-sataran_sme

The picture of the routed top of run 51 was drawn by ``make
route-picture-sataran_sme``. It replaces the pictures of earlier runs under
the same name, which the records of runs 31 and 32 show too.

Run 44
------

The whole sign-off of the top ran to its end on the layout of run 44
(``runs/sataran_sme_repair.rst``), with the partition's views of the same
build. It was made with ``signoff run signoff/sataran_sme.toml -j 10
--record`` from a checkout of ``edc4eb6``, in a folder of its own that held
a copy of that build, and no build ran in that folder while it ran. The run
took 2 hours 27 minutes, of which the three constraint audits took about 55
minutes each, two side by side and the third after them.

Verdict: ``SIGNOFF FAIL`` with 24 checks passed. The one check that failed
without a pending row is clocks, on the slew at 32 register clock pins at
TT. Its row had been taken out before the run, because the routed-design
repair holds every clock pin to 78 ps at SS (77.9 ps at the worst, read in
a timing session of the final database) and the slews of run 32 had scaled
by 1.39 from TT to SS. At the pass-through stage's clock pins the two
corners differ by less. A slew that is mostly wire would do that, since one
set of RC rules serves both corners, but this was not traced further. The
row is back in ``signoff/pending``. Open: slack, ir, levels and mutants.

===================== ======== ===============================================================
check                 verdict  figure or first failing item
===================== ======== ===============================================================
lock, size            pass     65,487 cells against 66,000, buffers and ties aside
structure, design     pass
bench                 pass     12 runs (54 s), lane_frame_cycles 266
coverage              pass     lines 97.3%, branches 95.3%
gatesim               pass     24 of 24 runs, synthesized and final netlists, four starts each
equiv, rtl            pass
placement, grid       pass
power                 pass     173.7 mW at TT on the workload in func24
crossings             pass     11 of 11 items
drc                   pass     no judged marker on 258 of 1,288 windows
lvs, routing          pass     0 opens, 0 shorts, 0 router rule violations
electrical            pass     every mode and corner
parasitics, corners   pass
macros                pass
sdc, constrained      pass
exceptions            pass     18 exceptions, each with its reason and matching paths
goals                 pass     lane_frame_cycles 266 against 268
record                n/a      14 figures written to ``runs/signoff.csv``, not compared
slack                 open     setup -97.3 ps at SS in func24 and func12 (31 of 50,687
                               endpoints, -0.81 ns in all); met at TT; output setup, shift
                               setup and hold met in every mode and corner
clocks                fail     clock pin slew 65.2 ps at TT against 60 ps (32 pins); tree and
                               port skew pass in every mode and corner
ir                    open     VDD 2.36% and VSS 2.41% against the top's 2.25%
levels                open     no passing run of the partition has judged this build's GDS
mutants               open     25 of 30 (26 needed), the same five survivors as before
===================== ======== ===============================================================

Excerpts::

    fail setup/func24/SS: -0.097264 ns (at least 0), u_transfer.u_arbiter.grant_q[2]$_SDFF_PP0_/QN
         to u_transfer.u_arbiter.read_address[7]$_DFF_P_/D; 31 of 50687 endpoints miss, by 0.809 ns in all
    pass setup/func24/TT: 0.093228 ns (at least 0), axi_arready to u_transfer.u_fetch.outstanding[8]$_DFF_P_/D
    pass output_setup/func24/SS: 0.050264 ns (at least 0), u_lane5/scan_out[0] to scan_out[48]
    pass hold/func24/FF: 0.004705 ns (at least 0), g_boundary[5].u_rxf_slice.out_data[28]$_DFF_P_/QN
         to u_rx_intake.g_lane[5].u_parser.event_tag_n[28]$_DFF_P_/D
    pass setup/shift/SS: 0.15827 ns (at least 0), rst_core_n to lane_core_rst_n[0]$_DFF_P_/D
    fail slew/func24/TT: 65.189 ps (at most 60), u_pass_stage1.data_out[265]$_DFF_P_/CLK; 32 of 23624 pins over
    pass port_skew/func24/SS/core_clk: 0.02481 ns (at most 0.0476), u_transfer.u_fetch.axi_rready$_SDFF_PP0_/CLK
         at 0.4986, mean 0.5234; 0 of 1979 port registers over
    fail drop/VDD: 2.3634 % (at most 2.25), 16.5 mV at g_boundary[5].u_txf_slice.out_data[6]$_DFF_P_ (417.447, 101.79)
    fail drop/VSS: 2.4056 % (at most 2.25), 16.8 mV at clkbuf_leaf_415__026300_ (417.15, 101.52)
    fail sme_lane: no run of its own has judged this GDS
    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    figures: bench_lane_frame_cycles=266 synth_cells=65570 power_mw=173.73 period_ns=0.952
             setup_slack_ns=-0.097264 hold_slack_ns=0.004705 exceptions=18 excepted_endpoints=3980

The setup miss is the one that the timing session of the flow showed
(-106.5 ps there, with the router's extraction). The IR drop's worst point
moved from the core clock root in the north strip (run 32) to the boundary
slices and a clock leaf above lane 5. With the partition's 0.154% and
0.165% from a run of its ir check alone on the partition of run 44, the
two levels add to 2.52% on VDD and 2.57% on VSS, inside the 3% of the
specification.

Not checked in run 44
~~~~~~~~~~~~~~~~~~~~~

The SRAM timing and power figures rest on typical-only views and are
estimates. The drc deck ran on a sample of windows. The partition is timed
by its views, not flat; ``make measure-flat`` on the same layout gives the
flat figures (``runs/sataran_sme_repair.rst``). Run 46, the layout that
the later commits build, has not been judged.

Run 32
------

The whole sign-off of the top ran to its end on the layout of run 32
(``runs/sataran_sme_eco.rst``), with the partition's views of the same
build. It was made with ``signoff run signoff/sataran_sme.toml -j 10
--record`` from a checkout of ``051d41d``, in a folder of its own that held
a copy of that build, and no build ran in that folder while it ran. The
layout was rebuilt from an empty folder on this machine and gave the
figures of run 32 at every stage. The run took 2 hours 25 minutes. Two
earlier whole runs did not end: the one on run 31 was stopped when a second
whole run beside it exhausted the machine's memory, and the next one ended
with its session.

Verdict: ``SIGNOFF FAIL`` with 20 checks passed. Five checks failed only
because a pending row written before any verdict had nothing left to
cover (sdc, constrained, exceptions, goals, record), and those rows are now
removed. Five are open: slack, clocks, ir, levels and mutants.

Results of run 32
~~~~~~~~~~~~~~~~~

===================== ======== ===============================================================
check                 verdict  figure or first failing item
===================== ======== ===============================================================
lock, size, design    pass     65,570 cells against 66,000
structure             pass
bench                 pass     12 runs (51 s), lane_frame_cycles 266
coverage              pass
gatesim               pass     24 of 24 runs, synthesized and final netlists, four seeds each
equiv, rtl            pass
placement, grid       pass
power                 pass     167.4 mW at TT on the workload in func24
crossings             pass     11 of 11 items
drc                   pass     no judged marker on 258 of 1,288 windows
lvs, routing          pass     0 opens, 0 shorts, 0 router rule violations
electrical            pass     every mode and corner
parasitics, corners   pass
macros                pass
sdc, constrained,     pass     each failed only on its stale pending row
exceptions
goals, record         pass     each failed only on its stale pending row; 14 figures
                               written to ``runs/signoff.csv``
slack                 open     setup -519 ps at SS in func24 and func12 (434 endpoints),
                               -115 ps at TT; output -178 ps; shift -428 ps; hold met
clocks                open     clock pin slew 67.5 ps at TT against 60 ps (39 pins); tree
                               and port skew pass in every mode and corner
ir                    open     VDD 2.76% against the top's 2.25%; VSS 2.23% passes
levels                open     no run of the partition has judged this build's GDS
mutants               open     25 of 30 (26 needed)
===================== ======== ===============================================================

Excerpts::

    fail setup/func24/SS: -0.51905 ns (at least 0), u_supervisor.u_candidate_queue.write_pointer[2]$_SDFFE_PP0P_/QN
         to u_supervisor.u_candidate_queue.g_entry[2].u_gate.u_icg/ENA; 434 of 50687 endpoints miss, by 28.31 ns in all
    fail output_setup/func24/SS: -0.17781 ns (at least 0), u_lane3/scan_out[5] to scan_out[37]; 3 of 1108 endpoints miss
    fail setup/shift/SS: -0.42768 ns (at least 0), lane_ring_rst_n[0]$_DFF_P_/QN to u_lane0/ring_rst_n; 13 of 50348 endpoints miss
    fail slew/func24/TT: 67.466 ps (at most 60), u_transfer.u_staging.bank_data_q[992]$_SDFF_PP0_/CLK; 39 of 23624 pins over
    fail drop/VDD: 2.7619 % (at most 2.25), 19.3 mV at clkbuf_4_0_0_port_net236134 (280.368, 188.73)
    pass drop/VSS: 2.23 % (at most 2.25), 15.6 mV at hold243793 (287.415, 189)
    fail sme_lane: no run of its own has judged this GDS
    fail all: 83.333 % (at least 85), 25 of 30 caught
    figures: power_mw=167.4 period_ns=0.952 setup_slack_ns=-0.51905 hold_slack_ns=0.003629
             exceptions=18 excepted_endpoints=4092 wire_length_um=2.4171e+06

What followed run 32
~~~~~~~~~~~~~~~~~~~~

The shift setup miss and most of the core_clk setup miss were taken up in
runs 33 and 34 (``runs/sataran_sme_repair.rst``), whose slack, electrical
and routing checks ran on their own; no whole run has judged those
layouts. The clock slew at TT is a limit of the sign-off for ASAP7 that the
flow's Liberty limits do not carry. The levels check needs a passing
partition run on the same GDS; the partition's whole run on ``f536195`` is
``SIGNOFF OPEN`` on its mutant score, and the GDS files carry the date
they were written, so a rebuilt partition GDS is not the one it judged.

The exceptions check passed and noted one exception that it could not
prove: the hold false path from ring_clk to core_clk registers in
``constraints/sataran_sme.crossings.sdc``, which in shift lies inside one
clock, since core_clk is then generated from ring_clk. It removes no hold
check that shift needs: with scan_en held at 1 every flop takes its scan
input, and the scan chains are stitched within one clock domain
(``flow/scan_stitch.tcl``), so no scan link runs from a ring_clk register
to a core_clk register. A later check, ``make scan-domains-sataran_sme``,
traces every scan input of the two register lists back to its source on
the layout of run 38 and finds none of the 23,618 links between the two
clocks, with every scan enable on ``scan_en``. The 26 listed registers
that have no scan input, six reset synchronizer flops and the 20 SRAMs,
were covered by reading alone until ``682e361``. The check now also asks
the static timer for every path from the other list into any input of
these 26 (2,132 pins, 2,126 of them on some path), and lets every clock
gate pass its clock in shift as the flat measurement does
(``runs/flat_shift_hold.rst``). On run 61 it found none in func24 or
shift::

    CHAIN DOMAINS PASS: 23434 scan links in func24, none between ring_clk and core_clk, and 26 unscanned registers, none reached from the other list (98 s)
    CHAIN DOMAINS PASS: 23434 scan links in shift, none between ring_clk and core_clk, and 26 unscanned registers, none reached from the other list (123 s)

On a copy of the layout with one SRAM address pin fed from a ring_clk
flop, beside the five broken scan links, it fails with that path named in
both modes (``tests/scan/chain_domains_expect_failure.sh``). The six pins
on no path are the tied D and set inputs of the reset synchronizers. The
hold false path therefore removes no hold check that shift needs, and the
item is closed.

Not checked in run 32
~~~~~~~~~~~~~~~~~~~~~

The SRAM timing and power figures rest on typical-only views and are
estimates. The drc deck ran on a sample of windows. Flat timing across the
hierarchy was not part of this run (``make measure-flat`` measures it).

Run 59
------

The whole sign-off of the top ran on run 59 (``runs/sataran_sme_mended.rst``),
the first whole run on the mended RTL, with the partition of run 54 and the
partition's whole run from ``86ad6ab`` beside it. It was made with ``signoff
run signoff/sataran_sme.toml -j 10 --record`` from a checkout of
``51c190c``, in a folder of its own that held a copy of the build. It took
2 hours 31 minutes, of which the three constraint audits took most of the
last 1 hour 50 minutes.

Verdict: ``SIGNOFF OPEN`` with 27 checks passed. The two open checks both
have their rows in ``signoff/pending``: ir (the top's share) and levels (the
partition's whole run is open on its mutant score)::

    pass setup/func24/SS: 0.012256 ns (at least 0), u_rx_intake.job_end[4]$_DFF_P_/QN to u_rx_intake.job_write$_DFFE_PP_/D
    pass hold/func24/FF: 0.005769 ns (at least 0), u_transfer.u_arbiter.grant_q[13]$_SDFF_PP0_/QN to u_transfer.u_arbiter.address_q[136]$_DFF_P_/SI
    pass all: 90 % (at least 85), 27 of 30 caught
    pass control: 80 % (at least 70), 16 of 20 caught
    pass slew/func24/TT: 55.262 ps (at most 60), u_transfer.u_staging.west_data_n[28]$_DFF_P_/CLK; 0 of 23440 pins over
    fail drop/VDD: 2.5 % (at most 2.25), 17.5 mV at clkbuf_leaf_786__026124_ (422.01, 104.49)
    fail drop/VSS: 2.4714 % (at most 2.25), 17.3 mV at u_transfer.g_lane[0].u_feeder.u_buffer.u_macro (18.64, 127.968)
    fail sme_lane: build/signoff/sme_lane/report.json says OPEN
    SIGNOFF OPEN sataran_sme (not signed off): 27 passed; open: ir, levels

==================== ======== ==================================================
check                verdict  figure
==================== ======== ==================================================
size                 pass     65,520 cells (66,000 at most)
bench, gatesim       pass     12 runs, lane_frame_cycles 266; 24 of 24 runs
coverage             pass     lines 97.4%, branches 95.6%
mutants              pass     27 of 30 all, 16 of 20 control
slack                pass     +12.3 ps setup at SS, +5.8 ps hold at FF, all modes
clocks               pass     worst clock pin slew 55.3 ps at TT
electrical           pass     0 pins over, 0 ports without a buffer
equiv, rtl, lvs, drc pass
crossings, sdc       pass     11 of 11, 43 of 43
power                pass     231.8 mW (func24, TT, workload)
ir                   open     VDD 2.50%, VSS 2.47% against 2.25%
levels               open     the partition's run is SIGNOFF OPEN
==================== ======== ==================================================

The top's IR share is closed on run 61 by a grid stage on the routed
database (``runs/sataran_sme_power_grid.rst``).

Run 61
------

The whole sign-off of the top ran on run 61, run 59 with the routed-design
grid stage (``runs/sataran_sme_power_grid.rst``), as built by ``make`` from
``08a92b5``. It was made with ``signoff run signoff/sataran_sme.toml -j 10
--record`` from a checkout of ``97660eb``, which differs from ``08a92b5``
only in documents, with the partition's whole run from ``86ad6ab`` beside
it. It took 2 hours 55 minutes: the three constraint audits ran one after
another from 21:20 to 23:05, and the routing check ended last.

Verdict: ``SIGNOFF OPEN`` with 28 checks passed. Only levels is open, on its
row in ``signoff/pending``, because the partition's whole run is open on its
mutant score::

    pass setup/func24/SS: 0.012004 ns (at least 0), u_rx_intake.job_end[4]$_DFF_P_/QN to u_rx_intake.job_write$_DFFE_PP_/D
    pass hold/func24/FF: 0.005768 ns (at least 0), u_transfer.u_arbiter.grant_q[13]$_SDFF_PP0_/QN to u_transfer.u_arbiter.address_q[136]$_DFF_P_/SI
    pass drop/VDD: 1.965 % (at most 2.25), 13.8 mV at clkbuf_leaf_62__026124_ (427.518, 104.49)
    pass drop/VSS: 2.1253 % (at most 2.25), 14.9 mV at u_transfer.g_lane[0].u_feeder.u_buffer.u_macro (18.64, 127.968)
    pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    pass slew/func24/TT: 55.262 ps (at most 60), u_transfer.u_staging.west_data_n[28]$_DFF_P_/CLK; 0 of 23440 pins over
    fail sme_lane: build/signoff/sme_lane/report.json says OPEN
    SIGNOFF OPEN sataran_sme (not signed off): 28 passed; open: levels

==================== ======== ==================================================
check                verdict  figure
==================== ======== ==================================================
size                 pass     65,520 cells (66,000 at most)
bench, gatesim       pass     12 runs, lane_frame_cycles 266; 24 of 24 runs
coverage             pass     lines 97.4%, branches 95.6%
mutants              pass     27 of 30 all, 16 of 20 control
slack                pass     +12.0 ps setup at SS, +5.8 ps hold at FF, all modes
clocks               pass     worst clock pin slew 55.3 ps at TT
electrical           pass     0 pins over
ir                   pass     VDD 1.97%, VSS 2.13% (2.25% at most)
equiv, rtl, lvs, drc pass
routing              pass     6 of 6
crossings, sdc       pass     11 of 11, 43 of 43
power                pass     231.9 mW (func24, TT, workload)
levels               open     the partition's run is SIGNOFF OPEN
==================== ======== ==================================================

Against run 59, the grid stage cost 0.25 ps of setup and left hold, clock
slew and power as they were. ``make measure-flat`` on the same build, with
the flat shift measurement of ``565e884`` (``runs/flat_shift_hold.rst``),
is recorded in the README.
