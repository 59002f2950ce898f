Top repair after the tree
=========================

Runs 33 and 34 change the top's constraints and its timing repair, and
keep its RTL, floorplan and placement scripts. You rebuild each with
``make views-sataran_sme`` from the commit named in its row. Slack below
is from the sign-off's slack check (``signoff run ... --only
slack,electrical,routing``) unless the flow is named.

Shift: partitions out of the register lists (run 33)
----------------------------------------------------

In shift, the register lists of ``constraints/registers.sdc`` gave each
partition to core_clk, the clock that lists the fewest registers. The
ring-to-core crossing bound of 900 ps then reached the partitions'
ring-domain pins, whose view puts a 655 ps setup arc at ``ring_rst_n``,
and the same lists took away the hold check of those pins. The top's
crossing constraints now take the partitions out of every list after it is
built, so that each partition pin is timed by its own clock in the view.

A timing session on the routed top of run 32 with and without the change
read the same worst slack, total and unconstrained endpoints in func24 and
func12 at both corners, and shift setup went from -441.5 ps to +94.3 ps.
The top was then rebuilt from synthesis on ``d3eb6ae``.

Core_clk: repair after the tree (run 34)
----------------------------------------

The setup repair after the tree and on the global routes was limited to
clocks that miss by less than a tenth of their period. Core_clk missed by
more, so it was never repaired after placement, and only the other clocks
were. The limit is gone (``75f0f89``). The repair still works on the worst
fifth of the failing ends.

===================================== ========== ========== ==========
flow figure, func24, SS               run 33     run 34     change
===================================== ========== ========== ==========
after the tree, WNS                   -622.1 ps  -450.8 ps  +171.3 ps
after the tree, TNS                   -5,797 ns  -3,727 ns
after detailed routing, WNS           -561.0 ps  -285.8 ps  +275.2 ps
after detailed routing, TNS           -5,223 ns  -2,764 ns
router violations                     0          0
===================================== ========== ========== ==========

Sign-off slack
--------------

==================================== ================== ================== ==================
item                                 run 32             run 33             run 34
==================================== ================== ================== ==================
setup, func24 and func12, SS         -519 ps, 434 ends  -510 ps, 401 ends  -160 ps, 43 ends
setup, func24 and func12, TT         -115 ps            -104 ps            met
output setup (scan_out), SS          -178 ps            -165 ps            -69 ps
setup, shift, SS                     -428 ps            met                met
hold, func24 and func12, FF          +3.6 ps            +8.5 ps            -0.03 ps (1 end)
hold, shift, TT and FF               met                met                -3.6 ps, -11.5 ps
electrical (slew, load)              pass               pass               pass
routing                              pass               pass               pass
==================================== ================== ================== ==================

Run 34's worst paths::

    fail setup/func24/SS: -0.15968 ns (at least 0), u_transfer.u_arbiter.grant_q[2]$_SDFF_PP0_/QN
         to u_transfer.u_arbiter.read_address[7]$_DFF_P_/D; 43 of 50687 endpoints miss, by 1.748 ns in all
    fail output_setup/func24/SS: -0.068504 ns (at least 0), u_lane3/scan_out[0] to scan_out[32]; 3 of 1108 endpoints miss
    fail hold/func24/FF: -2.6e-05 ns (at least 0), u_transfer.g_leg[0].u_dispatch.target_word[41]$_DFF_P_/QN
         to u_registers.u_timeout_crossing.destination_data[14]$_SDFFE_PP0P_/SI; 1 of 50570 endpoints miss
    fail hold/shift/FF: -0.011469 ns (at least 0), scan_in[5] to scan_core_end[5]$_DFF_P_/D; 9 of 50287 endpoints miss

The worst core_clk path is the staging arbiter's grant to its read address:
fourteen levels of logic and a string of six buffers, with its capturing
flop clocked 73 ps before the launching one. The supervisor's candidate
queue clock gate enables follow at -145 ps.

Trials
------

Three more runs from run 33's placement were judged after detailed
routing and not kept:

===== ================================================ ============ ========== ===================
run   change on top of run 34                          routed WNS   router     kept
                                                       (flow, SS)   violations
===== ================================================ ============ ========== ===================
35    setup repair at placement as well                -374.8 ps    41         no
36    setup repair over every failing end              -387.8 ps    0          no
37    a setup and hold repair round on the extracted   -287.5 ps    0          no
      wires after routing (sizing and buffering only)
===== ================================================ ============ ========== ===================

Run 35 met the placed core_clk bound far better (-111.7 ps against
-365.8 ps), but after the tree it read -508.1 ps and routing left 41
violations and one overflowing gcell. In run 37 setup was unchanged (the
sign-off's func24 constraints read -169.2 ps, as in run 34), and the hold
round added about 4,900 cells for +12 ps of hold.

Hold and clock slew on the extracted wires (run 38)
---------------------------------------------------

Run 34 left hold 0.03 ps short at FF in function and up to 11.5 ps short
on the scan input links in shift, and the whole run on run 32 found 39
clock pins over the sign-off's 60 ps at TT. The routed-design repair
(``32efe27``) now gains two stages, each a hold repair on the extracted
wires under one mode's constraints (the flow constraints, then shift)
with a 5 ps aim, and its slew rounds hold clock pins to 78 ps at SS. The
slew at SS is about 1.39 times that at TT on this tree.

The clock pins over the limit sat on one leaf, ``clknet_leaf_423__026300_``,
whose BUFx16f drives 33 register clock pins around (343, 192) um and the
clock pins of two staging SRAMs near y = 104 um, hung there after the tree
was built. The driver could grow no further, so the repair gave the slow
register pins a tree buffer at their centre::

    eco: round 2 found 167 pins over the slew limit, resized 10 drivers, split 0 wires and 1 clock leaves
    eco: round 4 found 3 pins over the slew limit, resized 1 drivers, split 1 wires and 0 clock leaves
    eco: round eco_hold_func changed 2966 cells and routes 5416 nets again
    eco: round eco_hold_shift changed 612 cells and routes 1167 nets again
    eco_hold_shift: fast worst setup slack 476.7 ps, total 0 ps, worst hold slack 5.1 ps, total 0 ps

===================================== ================== ==================
sign-off item                         run 34             run 38
===================================== ================== ==================
setup, func24 and func12, SS          -160 ps, 43 ends   -193 ps, 46 ends
output setup (scan_out), SS           -69 ps             -70 ps
hold, every mode and corner           -11.5 ps (shift)   met
electrical                            pass               pass
worst clock pin slew at SS (flow)     94 ps              53 ps
===================================== ================== ==================

Setup lost 34 ps at the start of the worst path: the staging arbiter's
grant register now sees its clock 600.9 ps after the edge instead of
567.4 ps. The expanded clock path shows why. A slew round split the tree
net from ``clkbuf_leaf_37__026300_`` to ``clkbuf_12_2_0__026300_`` with a
data buffer (``eco_slew266814``, BUFx12f_ASAP7_75t_R, 51 ps), because the
round keeps only register clock pins from being split and that load is a
tree buffer's input. Run 40 below splits no net whose signal type is CLOCK::

    run 34  clkbuf_leaf_37__026300_/Y   409.9   clkbuf_12_2_0__026300_/Y  484.4
    run 38  clkbuf_leaf_37__026300_/Y   412.5   eco_slew266814/Y          463.5   clkbuf_12_2_0__026300_/Y  518.0

The sign-off's clocks check, which waits for its constraint audits, had not
ended on run 38 when this record was written, so the clock slew at TT is
known only from the flow's SS figure.

Run 39 moved the two SRAM clock pins of that leaf, instead of its slow
register pins, behind a buffer beside the leaf's driver. Its worst clock
pin read 48 ps at SS by the flow, hold was met in every mode and corner at
sign-off, and setup read -193 ps at SS (45 endpoints) from the same grant
register, whose clock came 599.6 ps after the edge, since the data buffer
on the tree net above it stayed. It was not kept, since it gained nothing over run 38.

Run 40 (``3aacb38``) keeps the slew rounds' data buffers off every clock
net. The three tree buffer inputs that stay over 78 ps (98 ps at
``clkbuf_12_2_0__026300_/A``) are not register clock pins and sit far
under Liberty's limit. The sign-off's slack and electrical checks on run
40 read setup -172 ps at SS in func24 and func12 (45 endpoints, 1.82 ns in
all), met at TT, output setup -68 ps, shift setup met, hold met in every
mode and corner, and electrical passing::

    fail setup/func24/SS: -0.17223 ns (at least 0), u_transfer.u_arbiter.grant_q[2]$_SDFF_PP0_/QN
         to u_transfer.u_arbiter.read_address[7]$_DFF_P_/D; 45 of 50687 endpoints miss, by 1.817 ns in all
    fail output_setup/func24/SS: -0.067994 ns (at least 0), u_lane3/scan_out[0] to scan_out[32]; 3 of 1108 endpoints miss

A timing session of the routed top with the sign-off's constraints, the
flow's extraction and both corners gives:

===================================== ==================
item, timing session                  run 40
===================================== ==================
setup, func24, SS                     -181.4 ps
setup, func24, FF                     +174.8 ps
hold, func24, SS and FF               +17.5 ps, +6.5 ps
setup, shift, SS and FF               +147.6 ps, +476.8 ps
hold, shift, SS and FF                +17.5 ps, +6.5 ps
worst register clock pin slew, SS     52.5 ps
===================================== ==================

Clock skew and scan output wires (run 41)
-----------------------------------------

After run 40 the failing core_clk paths fell into two kinds. Most ends had
a few hundred ps of setup slack on the paths that their registers start,
and their clocks arrived early in the tree's span: the read address of the
slot arbiter took its edge at 568 ps at SS against 580 ps at the grant
register that starts its path, and the candidate queue's clock gates at
481 ps. The three scan outputs that missed their 900 ps bound ran through
seven or eight buffers that repair had strung back and forth over 250 um
of the top, for a straight distance of 120 um.

A new stage after the routed-design repair
(``flow/sataran_sme/eco_timing.tcl``, ``38f35be``) works on both, on the
extracted wires with the func24 constraints:

* Each failing core_clk register or clock gate whose paths do not reach a
  port gets a chain of BUFx2 tree buffers beside its clock pin. The delay
  is what the miss needs, up to the setup slack of the paths that the
  register starts (at a clock gate, that its registers start) less 10 ps,
  and up to 5 ps below the latest top register arrival, so that the
  tree's insertion delay and skew keep their figures.
* The start registers of paths that still fail then join an earlier net
  of their own branch, as far as their own setup slack allows and no
  earlier than 5 ps after the earliest top register arrival.
* Each failing output whose wire is a single chain of buffers loses the
  chain, and gets one buffer every 60 um on the straight line from its
  driver to its port buffer.

The hold stages that follow repair the hold that the later edges take
away. The stage delayed 36 registers and clock gates, moved five grant
registers of the arbiter and one feeder register up their branch, and
rebuilt three scan output wires, with 63 cells changed and no router violation. The delays are
chosen on unrouted new nets, so a few came out a little past the ceiling
once routed: the latest top register arrival rose from 621.0 to 623.8 ps
at SS.

A timing session of the routed top with the func24 constraints and the
router's extraction:

===================================== ================== ==================
item, timing session                  run 40             run 41
===================================== ================== ==================
setup, func24, SS                     -181.4 ps          -123.1 ps
total negative slack, SS              -2.36 ns           -1.21 ns
failing endpoints, SS                 60                 42
scan outputs, SS                      -68.3 ps           met
hold, func24, SS and FF               +17.5 ps, +6.5 ps  +17.5 ps, +5.9 ps
top register arrivals, SS             522.3 to 621.0 ps  522.9 to 623.8 ps
===================================== ================== ==================

The worst paths left are the arbiter's read address (-123 ps, its capture
clock at the ceiling and the grant registers that start its worst paths
as early as the earliest register arrival allows), the candidate queue's clock gate enables (-93 ps),
the fetch lookup (-79 ps), which is mostly wire across the die, and the
feeder's read count of lane 3 (-66 ps).

Two trials after run 41 were not kept:

* Run 42 changed the RTL of the two worst paths, on a branch off
  ``38f35be``: the slot arbiter registered each request already masked by
  the lanes granted in the same cycle (the mask that it had applied behind
  the register one cycle later), and the leg supervisor registered each
  peeked leg's timeout verdict in place of its age. All twelve bench runs
  passed, and with either change undone in part 12 and 4 of them failed.
  The top was rebuilt from synthesis. Both families left the worst paths,
  but the new placement spread others: at global routing, timed with the
  func24 constraints, the worst slack went from -179 ps (run 40) to
  -206 ps and the total from -3.8 ns to -10.1 ns, with one overflowing
  gcell. After the clock skew stage the routed top read -125 ps, -2.58 ns
  and 81 failing ends (run 41: -123 ps, -1.21 ns, 42), led by the fetch's
  outstanding-read count, which times against the AXI ports and so keeps
  its clock. The RTL stays frozen.
* Run 43 raised the stage's ceiling from the latest top register arrival to
  the specification's limits (insertion 650 ps, skew 120 ps from the
  earliest arrival, each less 5 ps) on the routed database of run 40.
  After the hold stages, a timing session like the one above read -106.6 ps
  and -0.96 ns (run 41: -123.1 ps and -1.21 ns), still led by the
  arbiter's read address and the candidate queue. It was not taken to
  GDS, since the whole sign-off of run 41 was already under way.

Skew ceiling from the clock limits (run 44)
-------------------------------------------

Run 44 takes the ceiling of run 43 to GDS (``6ab1637``). The skew stage
now delays a register clock up to the smaller of the core_clk insertion
limit (650 ps) and the earliest top register arrival plus the skew limit
(120 ps), less 5 ps each, where run 41 stopped at the latest arrival less
5 ps. The layout was built from an empty build folder, and every stage up
to the routed-design repair gave the figures of run 40.

The stage delayed 36 registers and clock gates, as many as in run 41, by
up to four buffers, and moved five grant registers of the arbiter and one
feeder register to earlier tree nets. The log reads::

    eco_timing: core_clk register arrivals 522.3 to 621.0 ps at the slow corner over 21973 pins, ceiling 637.3 ps
    eco_timing: u_transfer.u_arbiter.read_address[7]$_DFF_P_ misses by 181.3 ps, room 68.9 ps, clock 568.4 -> 634.0 ps by 3 buffers, slack now -132.7 ps
    eco_timing: slow worst setup slack -106.5 ps, total -944 ps, worst hold slack -59.0 ps, total -329 ps

The hold stages then met hold again (+17.4 ps at SS, +5.9 ps at FF in
func24 and in shift). Once routed, the latest top register arrival came
out at 644.1 ps, 6.8 ps past the ceiling, so the 5 ps margin is too small
for wires that are chosen before they are routed.

===================================== ================== ==================
item                                  run 41             run 44
===================================== ================== ==================
setup, func24, SS, timing session     -123.1 ps          -106.5 ps
total negative slack, SS              -1.21 ns           -0.94 ns
hold, func24, SS and FF               +17.5 ps, +5.9 ps  +17.4 ps, +5.9 ps
worst clock pin slew, SS              \-                 77.9 ps
flat setup, func24, SS                -122.9 ps          -106.4 ps
flat core_clk insertion, SS           624.3 ps           644.6 ps
flat core_clk skew, SS                96.1 ps            115.9 ps
area                                  83,791 um2         83,793 um2
===================================== ================== ==================

The flat figures are those of ``make measure-flat`` (func24 at SS) on each
run. Both clock figures stay inside the specification's 650 ps and
120 ps, with 5.4 ps and 4.1 ps to spare. The worst clock pin slew was read
by a timing session on the final database outside the flow. Its figure
lies under the 78 ps bound that the routed-design repair holds at SS.

The partition fix of the stale status (runs 45 and 46)
-------------------------------------------------------

Runs 45 and 46 build both levels on the partition RTL that no longer keeps
a failed frame's status through a flush (``runs/stale_status.rst``). The
partition synthesized to 21,028 cells (21,146 before) and routed with
+22.4 ps setup and +17.7 ps hold by the flow. The top's synthesis is
unchanged, but the partition's new timing views moved its placement: core_clk
read -682.6 ps at placement (run 44: -365.8 ps) and -506.3 ps after the tree
(-450.8 ps), with hold met.

In run 45 the routed-design repair hung a chain of three buffers below one
full-strength leaf of 32 arbiter clock pins, one for each round in which the
buffer of the round before was over the slew bound again. The 24 pins behind
it arrived 62 ps later than at the leaf, at 671.5 ps at SS, which is past
the 650 ps insertion limit before the skew stage had added anything. The
repair now feeds such a buffer from the leaf buffer's input, beside the leaf
(``c04fb1d``), and run 46 reads 551.2 to 608.4 ps over the top's registers
before the skew stage.

The skew stage of run 46 then brought its registers to 664.9 ps, because it
added buffers while a clock pin was more than half a step short of its
target and could pass the ceiling by that half step, before the routed wires
added their share. It now takes back a buffer that passes the room
(``6dc8293``). The run was repeated from the routed-design repair, and the
table gives that repeat.

===================================== ================== ==================
item                                  run 44             run 46
===================================== ================== ==================
setup, flow constraints, SS, final    -286.0 ps          -341.2 ps
setup, func24, SS, after skew stage   -106.5 ps          -114.1 ps
total negative slack, SS              -0.94 ns           -1.68 ns
hold after the hold stages, SS, FF    +17.4 ps, +5.9 ps  +22.5 ps, +5.3 ps
top register arrivals, SS             522.4 to 644.1 ps  550.9 to 646.0 ps
router violations                     0                  0
area                                  83,793 um2         84,306 um2
===================================== ================== ==================

The worst ends of run 46 after the skew stage are the candidate queue's clock
gate enables (-112 ps), whose room is held by the setup slack of the paths
their registers start, and the feeder's read count of lane 3.

``make measure-flat`` on run 46 read -110.5 ps setup at SS and a core_clk
skew of 125.4 ps against the specification's 120 ps, from a register of
lane 6 to one that the skew stage had delayed to 646 ps. The partition of
the fixed RTL has a faster internal tree (198 ps against 253 ps), and the
top's tree reached lanes 2 and 4 to 7 26 to 38 ps before the mean of the
top's registers, inside the tree builder's 40 ps skew bound. The skew
stage bounds the skew from the top's own registers only. A timing session
outside the flow also read 238 clock pins over 70 ps at SS, the worst at
126 ps, where the routed-design repair holds 78 ps. Its slew rounds had
found 58 pins over the bound at the sixth and last round.

Balanced partitions (run 47)
----------------------------

Run 47 (``bc93c5a``) repeats run 46 from the routed-design repair. The
skew stage first puts a tree buffer or two before the core_clk pin of each
partition whose registers arrive more than half a step before the top's
mean, and the slew rounds go on to ten::

    eco_timing: u_lane6 core_clk registers 527.5 -> 580.4 ps by 2 buffers, top mean 565.7 ps
    eco_timing: u_lane7 core_clk registers 528.0 -> 581.1 ps by 2 buffers, top mean 565.7 ps

===================================== ================== ==================
item                                  run 46             run 47
===================================== ================== ==================
setup, func24, SS, after skew stage   -114.1 ps          -113.6 ps
partition registers from top mean     -38.5 to -4.3 ps   -6.7 to +17.5 ps
hold after the hold stages, SS, FF    +22.5 ps, +5.3 ps  +22.5 ps, +5.1 ps
flat setup, func24, SS                -110.5 ps          -110.1 ps
flat total negative slack, SS         -1.56 ns           -2.08 ns
flat core_clk insertion, SS           646.6 ps           646.6 ps
flat core_clk skew, SS                125.4 ps           94.9 ps
pins over the slew bound, last round  58 (sixth)         30 (tenth)
===================================== ================== ==================

The flat figures are those of ``make measure-flat`` (func24 at SS). The
slew rounds stop at 30 pins that they can no longer change. The worst are
eleven register clock pins of lane 3's feeder at 131 ps at SS. Their leaf
buffer, a BUFx16f added by an earlier round, stands about 50 um north of
them, and the same net also carries seven registers of lane 2's feeder
25 um further north and the clock pin of lane 3's frame buffer SRAM, 90 um
away, which the tree stage hangs on the nearest ungated leaf. Two tree
buffer inputs on one port clock net (``clkbuf_4_0_0_port_net257471`` and
``clkbuf_4_1_0_port_net257471``) read 97 ps. At 131 ps at SS the feeder
pins are likely far over the sign-off's 60 ps at TT, but no run has
checked them there. No whole sign-off run has judged run 46 or run 47.

Runs 48 to 51: clock pin slew at TT
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole run on run 44 failed its clocks check on the first pass-through
stage, whose clock pins read 65.2 ps at TT against the 60 ps limit while
the slew rounds held them under 78 ps at SS. Read with one corner loaded,
as the sign-off reads them, run 47's final database gives the same picture::

    probe: typical worst clock pin slew 65.8 ps at u_pass_stage1.data_out[265]$_DFF_P_/CLK, 65 of 47597 pins over 60 ps
    probe: slow worst clock pin slew 77.9 ps at u_transfer.g_lane[7].u_feeder.read_pointer[4]$_DFF_P_/CLK, ...

The pass-through leaf is a BUFx16f at the south end of 33 registers that
span 50 um of the channel, so its wire sets the slew, and SS reads only 1.04
times TT there (68.6 ps against 65.8 ps). The 1.39 ratio that the 78 ps
bound assumed holds only where a buffer sets the slew. The repair session
now reads the typical corner too, and holds clock pins to 57 ps there.
(With both corners in one session, the lane 3 feeder pins of run 47 had
read 131 ps at SS. With one corner loaded they were under 78 ps, so that
figure in the run 47 section did not stand.)

Run 48 held every clock path pin to 57 ps at TT, tree buffer inputs too.
Each split of a tree buffer input hung a new buffer on the net above it,
which then went over in turn, and the splits climbed the tree::

    eco_clock283768/A                      78.00  275.66 -197.66 (VIOLATED)
    eco_timing: core_clk register arrivals 755.3 to 879.0 ps at the slow corner over 21973 pins, ceiling 645.0 ps

Run 49 held only register and SRAM clock pins at TT, and tried a second
change from the floorplan. The logic guides of the lane feeders and the
staging arbiter held only their named cells, which are registers, and a
guide closes its rows to every other cell. The arbiter's address mux was
therefore placed around the middle staging banks, and its worst path ran
from the guide 100 um south and back (``_090044_`` at (237, 112) um, between
``grant_q[2]`` and ``read_address[7]`` at x = 283 um). The guides now also
took every gate that lies both behind and ahead of their registers (the
arbiter 289 to 694 cells, each lane about 500 to 800). The arbiter path was
met after the skew stage, and the failing ends fell, but the hold stage's
routing left 25 violations at the north end of the arbiter guide (284 to
289 um, 194 to 197 um), and extraction refused the layout:

===================================== ================== ==================
item                                  run 47             run 49
===================================== ================== ==================
core_clk setup at placement, SS       -682.6 ps          -427.1 ps
setup after the skew stage, SS        -113.6 ps          -140.7 ps
total after the skew stage, SS        -1.48 ns           -0.50 ns
router violations after hold stages   0                  25
===================================== ================== ==================

The guide change is not in the flow. Its worst path after the skew stage
starts at ``g_boundary[6].u_rxf_slice.skid_valid``, which no run before had
shown.

Run 50 put run 49's slew rounds on run 47's routed database. It left the
11 clock pins of lane 3's feeder at 119.6 ps at TT. Their split buffer,
inserted at the pins' centre, could not stand in lane 3's guide and was
legalized to (184.9, 195.3) um, 50 um north of them. Run 51 gives the pins
of each guide a split buffer of their own that joins the guide::

    eco: round 10 found 14 pins over the slew limit and nothing to change
    probe: typical worst clock pin slew 57.0 ps at u_transfer.u_staging.bank_data_q[248]$_SDFF_PP0_/CLK, 0 of 47597 pins over 60 ps
    probe: slow worst clock pin slew 76.0 ps at u_transfer.u_staging.east1_data[10]$_DFF_P_/CLK, 649 of 47597 pins over 60 ps

The 14 pins left are tree buffer inputs, which the rounds leave alone. The
probe reads each corner in a session of its own, with the final SPEF.

===================================== ================== ==================
item                                  run 47             run 51
===================================== ================== ==================
worst clock pin slew, TT (probe)      65.8 ps            57.0 ps
worst clock pin slew, SS (probe)      77.9 ps            76.0 ps
setup after the skew stage, SS        -113.6 ps          -113.7 ps
core_clk register arrivals, SS        522.3 to 621.0 ps  546.1 to 606.2 ps
hold after the hold stages, SS, FF    +22.5 ps, +5.1 ps  +22.5 ps, +5.3 ps
area                                  84,318 um2         84,319 um2
router violations                     0                  0
===================================== ================== ==================

Run 52: port buffers
~~~~~~~~~~~~~~~~~~~~

The whole run on run 51 failed its electrical check on three inputs that
reach logic without a buffer::

    fail port_buffers: 3 ports meet logic with no buffer or pad between: ring_in[36], ring_in[44], ring_in[45]

The tree stage buffers every input, and its setup repair then removes
buffers, these three among them. In the build of run 47 each of the three
still reached a single buffer after that repair. In the build of runs 48 to
51, where the tree stage was rebuilt from the same inputs, it did not, and
the stage's log differs (497 input buffers inserted against 572), while
the slack figures that the stage reports are the same. This was not traced
further. Run 52 buffers each such input again in the routed-design repair::

    eco: buffered 4 inputs again

Run 52 reads -111.4 ps at SS after the skew stage, hold +22.5 ps at SS and
+5.4 ps at FF after the hold stages, 0 router violations, and 57.1 ps at
the worst clock pin at TT with one corner loaded.
