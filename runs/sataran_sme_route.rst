Routing the top
===============

These runs took ``sataran_sme`` from placement through the clock trees and
global routing, to find where and why global routing overflowed, and then
on to detailed routing. Every run places the 65,131-cell top netlist
synthesized from ``12c8573``, with the routed lane partition and its views
from the same commit. The run numbers are those of ``runs.rst``.

You repeat the congestion trial of a placement with
``make congestion-sataran_sme``. It routes a copy of the placed top with five
rounds of congestion repair instead of fifty, takes under a minute, and
ranked every change below the same way as the full route after the clock
tree did.

Where global routing overflowed
-------------------------------

On the floorplan of ``12c8573`` (run 17) the trial left 26,340 tracks of
overflow, most of it horizontal. The router found 28% of the die asking for
more than detailed routing can fill, and its tightest gcell, at 304%, at
(132.2, 98.0) um, the north-east corner of lane 1.

.. image:: sataran_sme_congestion.png

The map shows each crowded gcell of that trial over the macro outlines,
horizontal shortfall in orange to red and vertical in cyan. It was drawn by
``flow/sataran_sme/congestion_picture.py`` from the trial's report and the
placed DEF of run 17. Following the nets of the crowded gcells back to their
cells gave three causes.

The pass-through bus. A stage stands about 137 um from the next, over
partitions that have no rows. Placement repair buffered these wires, and
the buffers were legalized into the north strip, so a bit ran from its
west pin up into the strip, down the stage 1 channel and up again::

    pt_in[347] -> (5.3, 113.1) -> (137.0, 96.4) -> (133.9, 110.2) -> u_pass_stage0 (137.0, 49.4)
    u_pass_stage0 -> (131.9, 109.3) -> (137.0, 39.1) -> (135.1, 130.9) -> (169.2, 148.2)
                  -> (230.1, 104.0) -> u_pass_stage1 (273.5, 95.3)

That crowded the top of lanes 1 and 2, the stage 1 channel and the context
SRAMs beside it.

The frame buffers of lanes 2 and 5 stood at the top of the strip, above
those of lanes 3 and 4. Over an SRAM only M6 runs east-west, so at these two
columns 84 um of the strip's 112 um had one horizontal layer, and the band
above the 84 um SRAMs, which carries the strip's east-west wires, was cut
twice. Once the pass-through was mended, the lane 5 buffer had 6,245 of the
16,193 tracks of overflow over it.

The leg A progress table stood at the top of the strip facing east, and its
pin edge kept the last 8 tracks of overflow after the lane 2 buffer moved.
The router named the area from (94.6, 184.1) to (157.9, 220.3) um around
it, where 3,676 nets had to cross an edge of 4,310 tracks.

Fixes
-----

* The floorplan gives every pass-through bit a port buffer in each side
  strip, a repeater in each plain channel (between lanes 0 and 1, 2 and 3,
  4 and 5, and 6 and 7) and a driver beside each stage, all fixed at the
  height of the bit's pins, and keeps repair off the nets between them.
  The first stage keeps a 3 um strip on the west side of its channel for
  its input drivers and their hold buffers. Without it the pass-through
  inputs, which have no minimum input delay, missed hold by 29.5 ps at the
  fast corner, because the fence closes its rows to the hold buffers.
* The lane 5 frame buffer stands in the bottom row beside lane 4's, with its
  gearbox guide between them, and the lane 2 frame buffer right on top of
  lane 3's, under the band.
* The leg A progress table faces west.
* The clock trees are built of LVT buffers, and no clock net may span more
  than 100 um. With the RVT buffers that the tree builder picked, core_clk
  reached the latest top register 791 ps after its pin at the slow corner,
  over the 650 ps limit, and hold repair added 10,370 buffers (6,484 with
  LVT). With the span free, two trunk nets carried about 75 fF each, and
  after global routing each put over 220 ps on its branch, which read as
  a hold miss of 362 ps at the fast corner (run 24). With the 100 um span
  the same placement read -31.7 ps there before repair.

Two trials were dropped. With the lane 2 buffer above lane 1 and the leg A
table above lane 0 (run 21) the trial gave 1,519 tracks, because the leg A
logic then reached its table over the lane 1 and lane 2 buffers. With the
leg A table lowered onto lane 1's buffer (run 23) the full route left
63 tracks, in the 15 um column between its pins and the context SRAM.

=========================================== ========= ============= ===================
floorplan (run)                             trial     full route    fast hold after
                                            overflow  overflow      the tree
=========================================== ========= ============= ===================
``12c8573`` (15)                            26,340    \-            \-
pass-through repeaters (16)                 16,193    \-            -29.9 ps
and the lane 5 buffer moved (17, 18)        25        15            -26.0 / -4.3 ps
and the lane 2 buffer lowered (20)          0         8             -29.5 ps
and the first stage strip, leg A west (22)  10        1             +2.6 ps
and the 100 um clock span (23)              10        1             +2.4 ps
=========================================== ========= ============= ===================

Runs 19 and 20 share one placement, with the RVT and the LVT tree. The
trial of run 24 left its 10 tracks in the fence of the first east staging
read stage, which a full route clears. Each full route is the one of the
global routing stage after the clock tree and the shift repair.

Last run
--------

Run 25 is the flow at ``0754cf9``: the floorplan of run 24, the tree with
no clock net over 100 um, hold repair on the global routes without the slew
and load repair, which had run for over ten minutes twice without ending,
then the antenna check, detailed routing, fill, the final database and the
GDS. Detailed routing started on global routes with 2 tracks of overflow on
2 gcells (one at the east edge of the leg A table, one at the pin edge of
staging bank 3), since no time was left for another round of floorplan.

====================================== ==================================
figure                                 run 25
====================================== ==================================
trial overflow on the placed top       10 tracks
global routing after the tree          1 track, 2 after hold repair
antenna check on the global routes     0 nets
router violations left                 48,910
WNS / TNS, func24 slow, routed         -1,253.5 ps / -9,383,929 ps
hold, func24, routed                   +47.5 ps slow, +9.7 ps fast
hold after the tree, shift             +45.9 ps slow, +18.2 ps fast
core_clk, latest top register          641 ps (limit 650)
core_clk, all registers                549 to 641 ps
lane_clk, latest register, 24G / 12G   635 / 677 ps (limit 760)
slew / capacitance violations          215 / 3
====================================== ==================================

The clock figures are late arrivals at the slow corner after the tree, with
derates and placement parasitics, and count the partitions' registers
through the insertion delays of their views. The routed timing comes from
the router's own extraction with the flow constraints.

Detailed routing stopped at its 20 minute limit with 48,910 violations, and
the count was still falling. Of those the report locates, 29,294 lie over
SRAMs and 74% of those on M6, the only east-west layer there. The worst
are over staging bank 3 (13,679 over its two SRAMs), the lane 1 frame
buffer and the leg A table above it (9,540), and the runtime context
(2,950). The router's own diagnosis named the same block first, the low
SRAM of staging bank 3, and asked for more time or fewer wires over blocks.

Global routing counts every M6 track over the SRAMs as usable and filled
them up to 8 or 9 wires a gcell. The likely reasons that detailed routing
cannot use them that fully are the vias between the SRAM grid's M5 straps
and the core's M6 straps, and the end-of-line rules (10,761 end-of-line
keep-out violations on all layers). One check was made at global routing:
with M6 derated by 25% over the whole die, the full global route of run 25's
database overflowed by 2,171 tracks, all on M6, so the strip has no
east-west capacity to spare for such a margin. The next steps are fewer
wires over the SRAMs (the bank 3 and lane 1 columns first) or fewer M6
straps over them, judged at global routing, and then a longer detailed
route.

The final stage wrote the database, DEF and netlist, but extraction then
refused the layout for its 7,730 shorts and other faults, so no SPEF was
written and the stage stopped before the GDS.

The constraints of each mode (``final_func24.sdc``, ``final_func12.sdc``
and ``final_shift.sdc``, by ``flow/sataran_sme/final_sdc.tcl`` of
``6643e59``) and the GDS were then written from that database by the
stage's own steps, run one by one. The GDS holds 222 cells below
``sataran_sme``: the kit cells, the partition from its own GDS, and the
SRAMs as the empty abstracts that the stream step allows for them. It has
not been through DRC or LVS.

.. image:: sataran_sme_route.png

The picture of the routed top (``flow/sataran_sme/route_picture.tcl`` on
the final DEF of run 25, the supply mesh left out) was drawn the same way,
since ``make route-picture-sataran_sme`` waits for the final stage.

Not checked
-----------

The routed setup slack belongs to the logic and was not worked on here.
The 215 slew and 3 capacitance violations stand with the slew and load
repair on the global routes left out. Among them, the test_mode net, held
by case analysis, reaches the partitions with a slew of up to 1,656 ps, and
no repair buffered it. No sign-off run,
flat timing or clock measurement across the hierarchy (``make
measure-flat``) was made on this layout. The rx_clk trees were not reported
by the flow. Every figure rests on the SRAMs' typical-only views and is an
estimate.

Run 27: the routing floorplan on the merged RTL
-----------------------------------------------

The routing floorplan of run 25, together with the top RTL of the placement
work (per-lane initiator copies, the two-step burst end) and the fixed
XFER_RDY timeout start, was placed, given its trees and routed on
``73f6697``, with an hour for detailed routing (``make final-sataran_sme``,
eight threads). The data-flow guides and the repeater columns of the
placement work were taken out first: with them the full global route
overflowed by 72,457 tracks in the north strip (``runs/top_rtl_paths.rst``).

====================================== ==================================
figure                                 run 27
====================================== ==================================
placement, core_clk (flow, SS)         -564 ps
congestion trial, five rounds          774 tracks
global route after the tree            0 tracks of overflow
after the tree, func24 (flow)          -1,124 ps SS setup, +1.3 ps FF hold
detailed routing, one hour             5,969 violations (from 48,910)
routed, router's extraction            -562.5 ps SS setup, +5.4 ps FF hold
design area                            84,043 um2, 70% of the core
====================================== ==================================

The count fell in every pass (13,211 after the fifth iteration, 2,252 in
the seventh) when the hour ran out. The final stage wrote the database,
netlist, per-mode constraints and the merged GDS (230 cells below
``sataran_sme``), but extraction refused the layout for its 998 faults,
the shorts among them, and kept no parasitics, so no SPEF was written.

A whole sign-off run was started on this layout from a checkout of
``73f6697``. While it ran, a later build in the same folder re-synthesized
the top from a newer RTL and overwrote the synthesized netlist that the run
reads, so its results are not taken as a sign-off of this layout. Its layout
checks read only the routed DEF and GDS; among them ``lvs`` found 363 shorts
and 82 opens, and the timing checks could not read the extracted parasitics
(``STA-1670``, a syntax error in the SPEF of the shorted layout).

The layout of run 27 is not functional. In the sign-off run's gate-level
simulation the workload failed on its final netlist from every start (a
watchdog at 35 us), and equivalence found 9 of the 20 SRAM clock pins apart
from the synthesized netlist::

    fail macros: 9 of 3292 macro inputs differ from the synthesised netlist: u_transfer.u_staging.g_bank[2].u_low.u_macro/clk, ...

The tree stage takes the SRAM clock pins off core_clk before the trees are
built and hangs each on the nearest ungated register leaf afterwards, but it
judged a leaf by its own driver only, so nine SRAMs went onto leaves below
clock gates (``clknet_leaf_10__026151_`` under the ``GCLK`` of an ICG) and
stopped whenever their gate's unit was idle. The stage now follows each
leaf's chain of tree buffers up to the root and leaves out any that passes a
clock gate (``a69227c``). Run 27 was made before that fix.

Run 28: the frozen RTL with the fixed SRAM clocks
-------------------------------------------------

The same flow on ``a69227c`` (the RTL of the freeze, and the tree stage that
hangs the SRAMs only on ungated leaves) placed the top at -604 ps on
core_clk and built the trees with all 20 SRAMs on leaves of the ungated
core_clk tree (668 ungated leaves, -1,292 ps SS setup and +1.4 ps FF hold
after the tree, flow constraints). Global routing did not converge::

    global_route: overflow 77 tracks in 43 reported gcells
    [ERROR GRT-0232] Routing congestion too high.

The router's own note put a quarter of the die above what detailed routing
can fill, up to 156% near (172, 196) um, and the incremental route after
repair left an overflow of 14,440 before it stopped.

The first route after the tree kept 77 tracks of overflow, and the route
after hold repair stopped with the error above, so the run ends at global
routing and no detailed routing, GDS or sign-off followed. The netlist
differs from run 27 in the receive drain and the new receive intake, and
the congestion sits again in the north strip near x = 172 um. The cause was
not traced further in this pass.

Run 29: the staging read stages
-------------------------------

Run 28's overflow sat at the two fenced boxes of the staging read
broadcast. The second stage of each side stood above the lane 1 or lane 6
buffer, so its 256-bit bus ran from the first stage out past the inner
lanes and back to them, and the strip between carried the bus twice. Each
box was 12 um wide and 16 um tall, and the bus entered and left it over one
16 um edge; the tightest gcells lay in a column along the east edge of the
east first stage. The second stage now stands above the lane 3 or lane 4
buffer, so every bit runs outward, and both boxes are 24 um wide and half
as tall (``4d296a6``). Five-round congestion trials of the placed top on
the frozen RTL:

================================= ============ ============ ===============
trial on the placed top           edges short  tracks over  core_clk WNS,
                                               115%         placed
================================= ============ ============ ===============
stages above lanes 1 and 6        392          33,414       -604 ps
stages above lanes 3 and 4        4            20,123       -413 ps
and the lane 4 channel 6 um wider 0            14,355       -548 ps
================================= ============ ============ ===============

Run 29 took the middle row through the tree, global routing (1 track of
overflow) and detailed routing on eight threads. The violations fell from
58,747 to 1,144 in nine iterations and then stayed near 1,100 (1,151,
then 1,094 in the tenth); the run was stopped at 44 minutes. Of the last
1,151, 799 lay in the channel between the lane 2 and lane 3 buffers and
staging bank 0 and at its top corner, under both west stage boxes, and
about 300 in the channel between staging bank 3 and the lane 4 buffer.
Each of those channels holds a gearbox guide between two SRAM pin edges,
and in the west corner the placement had put 1,122 of its repair buffers
of the west bus into 24 x 25 um.

Run 30: shift repair
--------------------

The tree stage of run 29 added 28,552 hold buffers in all, 17,089 of them
in the shift repair. Its setup repair, aimed at 39 crossing bounds from
the ring node into the partitions' reset and ring pins, moved 13,470 cells
to LVT and upsized 6,597 more, and the hold repair then put a buffer on
most scan links to reach the 30 ps shift margin. Most links end between 10
and 30 ps of hold slack after the tree, with or without the swaps. On the
tree of run 29:

====================================== =========== =========== ===========
shift repair                           resized     shift hold  slow WNS on
                                                   buffers     global routes
====================================== =========== =========== ===========
swaps allowed, 30 ps hold margin       20,067      17,236      -976 ps
no swaps, 30 ps                        1,704       18,270      \-
no threshold swaps, 10 ps (run 30)     1,704       632         -632 ps
====================================== =========== =========== ===========

Run 30 went on to global routing with no overflow in either round. Its
route after hold repair still added 8,753 hold buffers at 1,907 ends,
which was not traced in this pass. The shift setup miss of -219 ps on the
partitions' ring pins stands (``signoff/pending``).

Run 31: wider buffer channels, routed clean
-------------------------------------------

Run 31 is ``make final-sataran_sme`` on ``227207a``, on eight threads in
detailed routing. It carries three changes beside the shift repair of
run 30. The channels between the lane 3 buffer and staging bank 0 and
between bank 3 and the lane 4 buffer are 20 um wide instead of 14, with the
banks and their arbiter 6 um east of the centre, so the lane 3 buffer and
the contexts keep their places and the west read stages stand 21 um apart
above the lane 3 channel. Setup repair works after the tree and on the
global routes, on the worst fifth of the failing ends: with the partition
views of both rates, the placed top had put a mux select of the lane 3
gearbox through twenty small buffers, 961 ps short. The partition's views
now carry the transmit arcs of both PLL pins, and each functional mode of
the top stops the unselected PLL clock at the partitions' pins.

====================================== ==================================
figure                                 run 31
====================================== ==================================
placement, core_clk (flow, SS)         -366 ps
after the tree, func24 (flow)          -622 ps SS setup, +1.8 ps FF hold
after the tree, shift (flow)           -326 ps SS setup, +10.0 ps FF hold
hold buffers: tree, shift, routes      6,532, 174, 7,367
global routing, both rounds            0 tracks of overflow
detailed routing                       0 violations after 14 minutes
routed, router's extraction            -576 ps SS setup, -0.3 ps FF hold
core_clk, latest top register          626 ps (limit 650)
lane_clk, latest register, 24G / 12G   645 / 690 ps (limit 760)
design area                            82,923 um2, 69% of the core
====================================== ==================================

The violations fell from 44,444 after the first iteration to 193 after the
sixth and to none after the sixteenth. The final stage wrote the extracted
parasitics, the constraints of each mode and the GDS (242 cells below
``sataran_sme``). The routed netlist is equivalent to the RTL
(``make equiv-sataran_sme``, four threads). The clock figures are the final
stage's, at the slow corner, with the partitions counted through the
insertion delays of their views; the tx12_clk pins are read at the drivers
of their nets, since the flow's constraints stop that clock at them.

.. image:: sataran_sme_route.png

The picture of the routed top was drawn by
``flow/sataran_sme/route_picture.tcl`` from the final DEF of run 31. The
file now holds the picture of run 51, which replaced it.

A clean checkout of ``6f4a76d`` rebuilt both levels through ``.ci/run``
and gave the same tree figures, no router violation and a final DEF equal
byte for byte to that of run 31.
