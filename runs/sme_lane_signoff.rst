Lane partition sign-off
=======================

This run took the routed lane partition of ``runs/sme_lane_route.rst``
through the whole sign-off for the first time and fixed the flow where a
check failed. You rebuild the layout and its views with
``make final-sme_lane`` and ``make views-sme_lane``, and repeat the run with
``signoff run signoff/sme_lane.toml -j 4``. The run on the final layout was
made with ``--record``, so its figures now stand in ``runs/signoff.csv``.

Two whole runs were made. The first read the layout of the route record, in
which the clock tree stage renamed the scan output nets. It was stopped in
gate-level simulation once every check but ``drc``, ``clocks``, ``sdc``,
``constrained``, ``exceptions``, ``mutants`` and ``record`` had given its
verdict, because the cause of the simulation failures was known by then.
The second run read the layout rebuilt with the fixed scan stitch.

Scan outputs and crossings
--------------------------

The RTL drives each ``scan_out`` bit from a placeholder flop in the chain's
domain. The scan stitch moves the port to the end of its chain, but the
placeholder's old output net, still named after the port, keeps its load in
the placeholder's own hold loop. Written out as Verilog, that net drove the
port a second time::

    fail drivers: 8 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], ...

The same merged nets joined each chain end to another domain's placeholder,
which gave the crossings that the first trial reported. Chain 2 ends on
``scan_lane_second`` and the RTL's ``scan_out[2]`` is ``scan_rx``, so the
merged net ran from a lane_clk flop into an rx_clk flop. Chain 0 ends on
``u_rxf_fifo.memory[19][11]`` and the RTL's ``scan_out[0]`` is
``scan_core``::

    fail unlisted/func24: 4 crossings with no [[crossing]] entry: scan_lane_second (tx24_clk) to scan_rx (rx_clk), ...
    fail qualified/*.memory: in mode func12, scan_core takes u_rxf_fifo.memory with no select, enable or clock gate ...

The placeholders reach one another only through those nets. In function
each one holds its reset value, and no chain ends on a synchronizer's first
stage (the stitch moves such a flop away from the chain end).

The clock tree stage had renamed the nets as a stopgap. The stitch now
renames the old net to ``scan_placeholder_N`` where it moves the port, and
stops on any net that still carries a port's name without reaching that
port. That check was run on the placed database of the route record, where
it stopped as intended::

    scan stitch: net scan_out[0] is apart from its port

The rebuilt netlist equals the earlier one but for these eight net names,
and every later stage gave the same slack to the picosecond. Both whole runs
pass ``structure``, ``crossings`` and ``equiv``.

Shift hold
----------

The shift hold repair aims at 60 ps at placement. The miss of the first
sign-off (``scan_in[5]`` into ``scan_tx12``, -33.8 ps at SS) is gone, and the
worst shift hold path is now ``scan_in[3]`` into the ``scan_ring``
placeholder. Both enter the placeholder's D input, which the flop ignores
while ``scan_en`` is high, but the path is repaired rather than excepted.

Gate-level simulation
---------------------

The settle loop with no delay that stopped the earlier trial at 0 ns did not
occur in either whole run, whose netlists drive each scan output once. Every
run from the random starts still fails, on the synthesized and on the final
netlist alike. The RTL of the level above, built the same way
(``--x-initial unique`` with ``+verilator+rand+reset+2``), fails from the
same starts in the same way, so the cause lies in the RTL and the bench and
not in the netlist:

* Seeds 2 and 3 and the start from all ones stop at 0 ns on the top's own
  assertions, before any reset has acted::

      [0.0 ns] %Error: sme_slot_arbiter.sv:178: Assertion failed in sme_tb.dut.u_transfer.u_arbiter.g_check[0]: lane 0 credit over the gearbox depth
      [0.0 ns] %Error: sme_gearbox.sv:79: Assertion failed in sme_tb.dut.u_transfer.g_lane[0].u_gearbox: gearbox overflow

* From seed 1, two lanes show their power-up ``phy_tx_data`` for six cycles
  after ``phy_rst_tx_n`` rises. Both rate mux gates can start off, and their
  enables are then held low through the reset, so ``lane_clk`` never runs
  while the lane's synchronous resets are asserted::

      ERROR 250.1 ns: lane 0: invalid dword d854e5da7 from the initiator
      ...
      ERROR 258.4 ns: lane 2: invalid dword fac583ecf from the initiator

* The bench's command loop keeps ``cmd_taken``, ``cmd_gap`` and other
  state in variables without an initial value. From a random start it
  offered no command, while ``cmd_ready`` was high from 5 us on::

      ERROR 30001.0 ns: no command taken or completed for 30,000 core_clk cycles

From zeros the workload passes on the final netlist, which is the run that
gives the activity for ``power``.

Timing views
------------

``make views-sme_lane`` writes each corner's view in a router session of its
own, from the routed database without the driving cells. The views differ
as they should. The clock-to-output of ``rxf_valid`` at the smallest load
reads 350 ps in the slow view, 237 ps in the typical one and 172 ps in the
fast one.

Results
-------

======================= ====================================== ======================================
check                   first trial (route record)             final run
======================= ====================================== ======================================
structure               8 scan outputs with two drivers        pass
crossings               4 unlisted, 1 unqualified memory       pass
equiv                   not judged                             pass
slack, shift hold       -33.8 ps (SS), -15.9 ps (FF)           +41.0 ps (SS), +14.0 ps (FF)
slack, func modes       met at SS, TT and FF                   setup +32.7 ps (SS), hold +15.4 ps (FF)
gatesim                 stopped at 0 ns, loop with no delay    24 of 24 items fail, as the RTL does
power                   no activity                            6.30 mW over 20.05 us
ir                      no power figure                        0.11%, limit 0.75%
clocks                  not judged                             pass, skew 20 ps, latency 339 ps
drc                     not judged                             pass, 36 of 60 windows
rtl                     cannot read the RTL                    cannot read the RTL
bench                   not judged                             rejects run fails
======================= ====================================== ======================================

What remains open
-----------------

The final run ended as follows::

    SIGNOFF FAIL sme_lane (not signed off): 19 passed; failed: drc; open: bench, coverage, mutants, gatesim, rtl; ...
    fail pending/*: nothing fails under the pending row sme_lane:drc: remove the row
    note: 18428 markers lie in 11 rules that stock blocks break too, and are not judged

The deck found no marker beyond a stock block's, so ``drc`` failed only on
its own pending row, which had been written before the deck ever ran. The
row is removed, so every failure of the run now stands in
``signoff/pending``. The deck ran on 36 of the die's 60 windows. A run of
``drc`` alone on another draw of 36 windows (``--seed 2``, after the row was
removed) passed as well, but the two draws need not cover every window::

    PASS  drc          3 of 3 items passed, 900 s
            note: 18573 markers lie in 11 rules that stock blocks break too, and are not judged

The run left these rows in ``signoff/pending``:

==================== ==========================================================
item                 cause
==================== ==========================================================
gatesim              the power-up behaviour of the RTL and the bench, above
rtl                  the check cannot read the FIFO storage (``$mem_v2``) until
                     the FIFO is written so that no memory is inferred
bench (rejects)      the lane answers no BREAK that a target sends while idle,
                     whose fix changes the lane's connection control
coverage, mutants    both need every run to pass, so the rejects run holds them
==================== ==========================================================

The gate-level failures need three changes outside the layout. The rate
mux must give the lane logic clock edges during a reset from power-up, the
top's assertions must wait for the first reset, and the bench's command
state must start at known values.

Since this run, the rate mux runs lane_clk from tx24_clk through a transmit
reset, the lane answers BREAK in any state, and the FIFO storage infers no
memory. On that RTL the rejects run and coverage pass (a run of ``design``,
``bench`` and ``coverage`` alone), so their rows are dropped. A run of
``mutants`` alone then caught 22 of 30 mutants, short of the 26 needed, and
its row now names the survivors. The RTL built with random starts as above
still stops at 0 ns, now on assertions in ``sme_gray_fifo`` and
``sme_lane_core``. The layout has not been rebuilt from that RTL, so the
figures of this record belong to the earlier one, and the next whole run
starts from ``make final-sme_lane``.

The scan shift simulation of ``tests/scan/run.sh`` shifts every chain of
the final netlist, whose scan outputs now come from the chain ends alone::

    scan: 8 chains, longest 1347 flops, 1436 shift cycles
    SCAN PASS: sme_lane, 8 chains

Not checked here: flat timing of the partition inside the top, and the
specification's insertion delay and skew limits (lane_clk 760 ps from the
top pin, rx_clk 380 ps, 60 ps of skew in each mode), which no script of the
project measures yet. The views were written and compared between corners
but not read at the top.

Whole run on the routed partition of 0e22aca
--------------------------------------------

The partition was rebuilt from synthesis on ``0e22aca`` (``make
views-sme_lane``, which holds off the RTL's assertions until the first
reset and otherwise synthesizes the same logic) and signed off with
``signoff run signoff/sme_lane.toml -j 4``. The layout's own figures:
synthesis 20,948 cells, 28,240 placed cells, no global-route overflow, no
router violation, flow slack +13.9 ps setup at SS and +19.1 ps hold at FF.

::

    SIGNOFF FAIL sme_lane (not signed off): 23 passed; failed: rtl, record; open: mutants, gatesim; ...
    FAIL  rtl          6 of 7 items passed, 3014 s
            fail pending/*: nothing fails under the pending row sme_lane:rtl: remove the row
    OPEN  mutants      1 of 2 items passed, 4755 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent, 1 set aside)
    OPEN  gatesim      0 of 24 items passed, 3538 s
    FAIL  record       13 of 16 items passed, 0 s
            fail power_mw: 6.9733, recorded as 6.2988 (within 0.126)

``rtl`` failed only on its own pending row, now removed: the check read the
RTL this time and proved the final netlist equal to it (56 of 18,747
compare points rest on 20,000 random cycles). ``record`` compares with the
first run's figures, which this layout no longer has; the run was made
without ``--record``. Every run of ``gatesim`` failed on the bench side, as
the first run's did: its AXI, ring and command models judged the ports from
the first edge of the power-on reset.

============ ===================================================================
check        figure
============ ===================================================================
slack        setup +18.96 ps (func24 and func12, SS), +191.1 ps (shift, SS);
             hold +16.68 ps (FF), 54 of 54 items
coverage     lines 94.1%, branches 91.6%
power        6.97 mW over 20.05 us of the workload
ir           0.18% (1.27 mV), the partition's share is 0.75%
drc          0 markers beyond the stock blocks' 15,382
clocks       48 of 48 items
mutants      22 of 30 (26 needed); control logic 16 of 20 (80%, 70% needed)
============ ===================================================================

Gate-level simulation with the bench of 7bb5e81
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench now gives every variable a start value, drops its reset pins just
after time 0 and counts the edges of each reset from the drive point. A run
of ``bench`` and ``gatesim`` alone
(``--only bench,gatesim --out build/so_lane_gatesim``) then gave::

    OPEN  gatesim      20 of 24 items passed, 1183 s
            fail synth/test=rate12: fails from seed3: ... no frame toward the initiator carried a bit error
            fail synth/test=lost_target: fails from seed1, seed3: ... write 69 completion 0030000477181045: leg B status 4, allowed mask 0001
            (and the same two on the final netlist)

The RTL built the same way (Verilator, ``--x-initial unique``,
``+verilator+rand+reset+2``) fails the same runs from the same seeds and
passes them from zeros. With the SRAM models started from zeros and
everything else random, ``lost_target`` still fails, so the cause is a
register or bench variable without a start value, not an SRAM word. It is
not yet found, and ``signoff/pending`` keeps the row.

Whole run on the partition with the 128-cycle back-off
------------------------------------------------------

The connection control's OPEN back-off changed the partition RTL
(``9531422``), so the partition was rebuilt from synthesis on ``384f7b8``
(``make views-sme_lane`` in a checkout of its own) and run whole again with
``signoff run signoff/sme_lane.toml -j 4``. That checkout's bench predates
the PHY model's power-up fix and the receive drain, so only the layout,
logic and timing checks speak for the partition here::

    SIGNOFF FAIL sme_lane (not signed off): 21 passed; failed: coverage, mutants, record; open: bench, gatesim; ...
    OPEN  bench        18 of 19 items passed, 2791 s
            fail run/test=lost_target: ... write 54 completion 0030000404261036: leg B status 4, allowed mask 0020
    OPEN  gatesim      22 of 24 items passed, 3400 s
            fail synth/test=lost_target: fails from seed1, seed2, seed3, ones ...
    FAIL  record       14 of 16 items passed, 0 s
            fail power_mw: 6.9015, recorded as 6.2988 (within 0.126)

``lost_target`` failed on that checkout's RTL in the same way on the RTL
and on both netlists, and coverage and mutants need every run to pass. On
the RTL of ``ea90fe9`` and later that run passes. The layout's figures:

============ ===================================================================
check        figure
============ ===================================================================
cells        21,146 synthesized, 28,349 placed, cell area 4,669.9 um2
slack        setup +35.6 ps (SS), +204.0 ps in shift (SS); hold +19.3 ps (FF);
             54 of 54 items
routing      0 router violations, 0 deck markers beyond the stock blocks'
power, ir    6.90 mW over the workload, 0.165% drop
equiv, rtl   pass (final netlist to synthesis and to the RTL)
============ ===================================================================

The flow's own report of the routed partition reads -29.1 ps at SS; that
path is the flow constraints' 600 ps bound on ``scan_en``, which the
sign-off modes hold by case analysis.

Gate-level simulation on the frozen RTL
---------------------------------------

With the bench of ``c3256a3`` and the partition rebuilt from the frozen RTL
(the same partition RTL as ``384f7b8``), a run of ``gatesim`` alone
(``--only gatesim --out build/so_lane_gatesim2`` on ``a9764a5``) passed all
24 runs, twelve on the synthesized and twelve on the final netlist, from
seeds 1 to 3 and from all ones::

    FAIL  gatesim      24 of 25 items passed, 755 s
            fail pending/*: nothing fails under the pending row sme_lane:gatesim: remove the row

The row is removed. A run of ``mutants`` alone on ``2e17d09`` caught 24 of
30, with the six survivors that ``signoff/pending`` lists, and coverage read
94.5% of lines and 91.9% of branches (``so_mut_lane``). No whole run of the
partition has been made since, so ``record`` still holds the first run's
figures.

Whole run on the frozen RTL
---------------------------

A whole run with ``--record`` (``signoff run signoff/sme_lane.toml --record
-j 4``) read the partition rebuilt from ``f536195``, whose partition RTL is
the frozen one, with the bench of that commit. It ended::

    SIGNOFF OPEN sme_lane (not signed off): 25 passed; open: mutants

======================================= =========================================
figure                                  whole run on ``f536195``
======================================= =========================================
setup slack, all modes and corners      +35.6 ps (func24 and func12, SS)
hold slack, all modes and corners       +19.3 ps (FF)
router violations, deck markers judged  0, 0
static IR drop                          0.165% (1.15 mV)
workload power                          6.90 mW
core_clk latency and skew               0.352 ns, 0.021 ns
coverage, lines and branches            94.5%, 91.9%
gate-level runs                         24 of 24
mutants, all and control                24 of 30 (26 needed), 14 of 20
======================================= =========================================

The mutant check proved one of the six survivors equivalent and set one
aside, and the others are argued in ``runs/mutants.rst``. Its figures stand
in ``runs/signoff.csv``. The partition's GDS of this run is the one that the
top merges, with the same content but for the file's date fields.

Whole run on the partition of run 47
------------------------------------

The partition RTL changed after the freeze at ``c0f6078``, which clears a
lane's failed-frame status on a flush (``runs/stale_status.rst``). Its
layout, built from synthesis in runs 45 to 47 (``runs/runs.rst``), took a
whole run with ``signoff run signoff/sme_lane.toml -j 8 --record`` from a
checkout of ``2a2b2a1``, in a folder of its own that held a copy of that
build. It took 19 minutes and ended ``SIGNOFF OPEN``: 25 checks passed and
only the mutant score is open.

===================== ======== ===============================================================
check                 verdict  figure or first failing item
===================== ======== ===============================================================
size                  pass     21,028 cells
bench                 pass     12 runs, lane_frame_cycles 266
coverage              pass     lines 94.5%, branches 91.9%
gatesim               pass     24 of 24 runs
slack                 pass     setup +24.8 ps at SS, hold +16.6 ps at FF, every mode
clocks                pass     worst clock pin slew 31.2 ps at TT
ir                    pass     VDD 0.156%, VSS 0.166% against 0.75%
drc, lvs, routing     pass
equiv, rtl            pass
mutants               open     25 of 30 (26 needed); control 14 of 20 passes
===================== ======== ===============================================================

Excerpts::

    pass setup/func24/SS: 0.024845 ns (at least 0), rxf_ready to u_core.u_receive_slice.u_skid_gate.u_icg/ENA
    pass hold/func24/FF: 0.016619 ns (at least 0), txf_data[22] to u_core.word_data[22]$_DFF_P_/D
    pass slew/func24/TT: 31.235 ps (at most 60), u_rx_capture.captured[9]$_DFF_P_/CLK; 0 of 6216 pins over
    fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    figures: bench_lane_frame_cycles=266 synth_cells=21028 power_mw=7.1681 setup_slack_ns=0.024845 hold_slack_ns=0.016619

The survivors are the five of the runs before the fix (2, 5, 18, 20, 21).
The top's levels check needs a passing partition run, which this is not.
The top of run 47 has had no whole run.

Whole runs on the partition of the mended RTL
---------------------------------------------

The RTL faults of ``runs/rtl_faults.rst`` changed the partition: a frame cut
by a receive reset is ended on the wire, no RRDY follows a received DONE,
longer frames are forwarded in part, the lane settings cross as whole words
and the partition reports a connection to the address that the top asks
about. It grew from 21,028 to 22,342 synthesized cells and its outline from
56.4 x 92.6 um to 57.5 x 94.5 um.

The first whole run, on run 53 (``signoff run signoff/sme_lane.toml -j 4
--record`` from a checkout of ``1632b23``), ended ``SIGNOFF FAIL`` with 23
checks passed. It failed two checks that the flow and the constraints had
left open::

    fail synchroniser/lane_ready: u_registers.snapshot_request to u_lane_sync.stage[0][0]: stage 1 of 2 (u_lane_sync.stage[0][0]) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[2], u_lane_sync.stage[1][0]
    fail read/func24: constraints/sme_lane.ports.sdc:13, constraints/sme_lane.ports.sdc:14: set_input_delay not allowed on output port 'lst_target_connected'

The scan stitch matched first synchronizer stages by name, but the names in
the database keep the backslashes that escape their brackets, so the
pattern never matched and chain 2 ended on a first stage. The stitch and the
floorplan check now remove the escapes before matching (``d5e9745``); the
check failed on the run 53 partition (``chain 2 ends on
u_lane_sync.stage\[0\]\[0\]$_SDFF_PP0_``) and passes on the rebuilt one. The
port list ``lst_target*`` also matched the output ``lst_target_connected``;
it now names ``lst_target[*]`` (``64bcf4c``), and a run of ``sdc`` alone on
the rebuilt partition passed 36 of 36.

The second whole run, on run 54 (``-j 6 --record`` from a checkout of
``11a527e``, in a folder of its own that held a copy of the build), ended
``SIGNOFF OPEN`` in 28 minutes: 25 checks passed and only the mutant score
is open.

===================== ======== ===============================================================
check                 verdict  figure or first failing item
===================== ======== ===============================================================
size                  pass     22,340 cells
bench                 pass     12 runs, lane_frame_cycles 266, 95 s of simulation
coverage              pass     lines 94.9%, branches 92.8%
gatesim               pass     24 of 24 runs
slack                 pass     setup +98.4 ps at SS, hold +12.7 ps at FF, every mode
clocks                pass     worst clock pin slew 28.4 ps at TT
crossings, sdc        pass     17 of 17, 36 of 36
ir                    pass     VDD 0.143%, VSS 0.172% against 0.75%
drc, lvs, routing     pass
equiv, rtl            pass
mutants               open     24 of 30 (26 needed); control 16 of 20 passes
===================== ======== ===============================================================

Excerpts::

    pass setup/func24/SS: 0.098405 ns (at least 0), txf_valid to u_core.discard$_DFFE_PP_/D
    pass hold/func24/FF: 0.012715 ns (at least 0), u_connection.slot_stamp[2][3]$_DFFE_PP_/QN to u_connection.slot_stamp[4][7]$_DFFE_PP_/SI
    pass drop/VSS: 0.172 % (at most 0.75), 1.2 mV at clkbuf_leaf_142__06758_ (56.376, 9.72)
    fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
    SIGNOFF OPEN sme_lane (not signed off): 25 passed; open: mutants

Five survivors are those of the earlier runs (2, 5, 19, 21 and 22 in this
draw). The sixth, 17, inverts the acknowledge of the new mailbox that brings
the far side's address to core_clk; ``signoff/pending`` has the reading of
each. The bench's runs take 95 s of simulation against the 40 s that keeps
gatesim and mutants short, after the seven new tests. The top's levels
check needs a passing partition run, which this is not.

Whole run on the bench with the lane 0 connection test
------------------------------------------------------

The connected_target test now also holds a far-side connection on lane 0,
the partition instance in which the sign-off draws its mutants
(``9bd0b56``). Survivor 17 inverts the reset value of the acknowledge in the
mailbox that brings the far side's address to core_clk. With that change
made by hand on lane 0 the test still passed, because the mailbox resends
without pause and its handshake recovers within one round trip after reset.
With lane 0's far-side address held at its reset value instead, the test
failed (``lane 1: OPEN to target 2, which holds its connection on lane 0``).

The partition of run 54 was then run whole again with ``-j 6 --record``
from a checkout of ``86ad6ab``, in 31 minutes. It ended ``SIGNOFF OPEN`` with
25 checks passed and the same mutant score and survivors as before::

    pass setup/func24/SS: 0.098405 ns (at least 0), txf_valid to u_core.discard$_DFFE_PP_/D
    pass hold/func24/FF: 0.012715 ns (at least 0), u_connection.slot_stamp[2][3]$_DFFE_PP_/QN to u_connection.slot_stamp[4][7]$_DFFE_PP_/SI
    pass lines: 95.03 % (at least 90), 1109 of 1167 covered
    pass branches: 92.789 % (at least 90), 489 of 527 covered
    pass drop/VSS: 0.172 % (at most 0.75), 1.2 mV at clkbuf_leaf_142__06758_ (56.376, 9.72)
    fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
    pass control: 75 % (at least 70), 15 of 20 caught (3 others proved equivalent)
    SIGNOFF OPEN sme_lane (not signed off): 25 passed; open: mutants

The bench's twelve runs took 81 s, against the 40 s that keeps gatesim and
mutants short.

Two trials on the mutant score, not kept
----------------------------------------

Both trials ran ``signoff run signoff/sme_lane.toml --only mutants -j 4``
from a checkout of ``97660eb`` with one change to the configuration, each in
an output folder of its own, and neither change was committed.

The first listed three of the partition benches (``lane_cut_frame_tb``,
``lane_done_rrdy_tb`` and ``lane_reject_reset_tb``) as extra benches of the
partition, so that each mutant also ran against a bench that drives the
partition's own ports. The fourth, ``lane_ring_reset_tb``, does not build
there, because it forces registers inside the partition, whose hierarchy
the mutant netlist does not keep. The score stayed at 24 of 30, with the
same six survivors::

    fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)

The second set ``patience = 10``, to give the check's equivalence proofs
more time on survivors 2, 5, 21 and 22, whose proofs ran out of time in
every run. The proof logs show the same 13 s processor limit on each as
without the setting, and the score and survivors did not change. The
setting is described as multiplying every tool's time-out, so this reading
is listed as a possible fault of the command, not traced further.

Run from 629e165
----------------

The RTL and bench changed with the lane-choice mends (``222aa74``,
``runs/lane_choice_faults.rst``), so the top's whole run on run 62 no longer
counted the partition's run from ``86ad6ab``. The partition's layout is
unchanged byte for byte. Its whole run with ``--record`` from ``629e165``
(``signoff run signoff/sme_lane.toml -j 10 --record``, 28 min) ended
``SIGNOFF OPEN`` with 25 checks passed and only the mutant score open: 24
of 30 caught, the same six survivors (2, 5, 17, 19, 21 and 22), and 16 of
20 in the control draw. Setup is +98.4 ps at SS and hold +12.7 ps at FF, as
before.

Run from d1e504b
----------------

The top's RTL and bench changed again with the mend for jobs behind a busy
target (``894417a``, ``runs/busy_target_order.rst``), and the partition's
sign-off runs the top's bench. The partition's layout is unchanged byte for
byte. Its whole run with ``--record`` from ``d1e504b`` (``signoff run
signoff/sme_lane.toml -j 4 --record``, 54 min while two top layouts ran
beside it) ended ``SIGNOFF OPEN`` with 25 checks passed and only the mutant
score open: 24 of 30 caught, the same six survivors (2, 5, 17, 19, 21 and
22), and 16 of 20 in the control draw. Setup is +98.4 ps at SS and hold
+12.7 ps at FF, coverage 94.9% of lines and 92.8% of branches, and the
bench's twelve runs took 95 s::

    OPEN  mutants      1 of 2 items passed, 3189 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
    SIGNOFF OPEN sme_lane (not signed off): 25 passed; open: mutants

Run on the tree of 5a55852
--------------------------

The top's RTL and bench changed again with the mend for bursts behind a busy
target's bursts (``8e4bb9e``, ``runs/busy_target_queue.rst``). The partition
was built again from its unchanged synthesis and flow, with the figures of
run 54 at every stage. Its whole run with ``--record`` (``signoff run
signoff/sme_lane.toml --record``, 18 min beside the top's layout) started
from ``587db79`` with the bench of ``5a55852``, the tree of that commit. It
ended ``SIGNOFF OPEN`` with 25 checks passed and only the mutant score open:
24 of 30 caught, the same six survivors (2, 5, 17, 19, 21 and 22), and 15 of
20 in the control draw. Setup is +98.4 ps at SS and hold +12.7 ps at FF,
coverage 94.9% of lines and 92.6% of branches, and the bench's runs took
73 s::

    OPEN  mutants      1 of 2 items passed, 1033 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
    SIGNOFF OPEN sme_lane (not signed off): 25 passed; open: mutants
