Runs
====

Every layout run that decided something, in order. Slack is setup slack at
the slow corner from the flow constraints, with ideal clocks and placement
parasitics. WNS is the worst of all path groups. The top's area counts its
cells, the SRAMs and the partitions' footprints. A dash marks a figure of a
stage that the run did not reach. Hold is first timed behind the clock tree,
overflow after global routing and DRC after detailed routing.

===== ========== ======== ========= ========== ============ ==== ======== ====== ========== ===============================
run   level      cells    stage     WNS (ps)   TNS (ps)     hold overflow DRC    area (um2) record
===== ========== ======== ========= ========== ============ ==== ======== ====== ========== ===============================
1     sme_lane   22,294   placement -801       -81,892      \-   \-       \-     3,990      ``first_placement.rst``
2     sataran    99,401   placement -1,097     -1,479,239   \-   \-       \-     88,623     ``first_placement.rst``
3     sataran    99,401   placement -1,286     -3,811,431   \-   \-       \-     83,767     ``top_placement_buffers.rst``
4     sataran    99,401   placement -812       -915,025     \-   \-       \-     88,141     ``top_placement_buffers.rst``
5     sataran    99,401   placement -861       -361,210     \-   \-       \-     88,202     ``top_placement_buffers.rst``
6     sataran    99,401   placement -745       -705,772     \-   \-       \-     88,294     ``top_placement_buffers.rst``
7     sataran    76,280   placement -762       -1,442,827   \-   \-       \-     84,156     ``top_placement_buffers.rst``
8     sataran    76,280   placement -791       -73,534      \-   \-       \-     83,058     ``top_placement_buffers.rst``
9     sataran    76,280   placement -1,199     -125,886     \-   \-       \-     83,821     ``top_placement_buffers.rst``
10    sataran    76,280   placement -1,051     -852,815     \-   \-       \-     84,543     ``top_placement_buffers.rst``
11    sme_lane   20,237   placement -835       -86,626      \-   \-       \-     3,898      ``top_placement_buffers.rst``
12    sme_lane   20,237   placement -838       -86,282      \-   \-       \-     3,901      ``top_placement_buffers.rst``
13    sme_lane   20,736   placement 171        0            \-   \-       \-     3,892      ``top_placement_buffers.rst``
14    sataran    68,560   placement -643       -180,503     \-   \-       \-     81,815     ``top_placement_buffers.rst``
15    sme_lane   20,948   final     14         0            19   0        0      4,693      ``sme_lane_signoff.rst``
16    sataran    65,872   placement -391       -313,328     \-   \-       \-     82,631     ``top_rtl_paths.rst``
17    sataran    65,131   placement -572       \-           \-   26,340   \-     81,441     ``sataran_sme_route.rst``
18    sataran    65,131   tree      -1,115     -12,436,851  -30  16,193   \-     80,843     ``sataran_sme_route.rst``
19    sataran    65,131   tree      -1,273     -16,352,274  -26  25       \-     80,435     ``sataran_sme_route.rst``
20    sataran    65,131   global    -1,117     -12,649,778  -4   15       \-     80,435     ``sataran_sme_route.rst``
21    sataran    65,131   placement -401       -78,396      \-   1,519    \-     80,453     ``sataran_sme_route.rst``
22    sataran    65,131   global    -846       -8,088,102   -30  8        \-     80,474     ``sataran_sme_route.rst``
23    sataran    65,131   global    -920       -8,143,988   1    63       \-     80,486     ``sataran_sme_route.rst``
24    sataran    65,131   global    -1,059     -9,089,998   3    1        \-     80,487     ``sataran_sme_route.rst``
25    sataran    65,131   detailed  -1,062     -9,192,418   2    1        48,910 80,487     ``sataran_sme_route.rst``
26    sme_lane   21,146   final     -29        -29          19   0        0      4,670      ``sme_lane_signoff.rst``
27    sataran    65,201   detailed  -563       -6,232,143   5    0        5,969  84,043     ``sataran_sme_route.rst``
28    sataran    \-       global    -1,292     -11,316,092  1    77       \-     82,044     ``sataran_sme_route.rst``
29    sataran    65,570   detailed  -622       -7,404,442   2    1        1,094  \-         ``sataran_sme_route.rst``
30    sataran    65,570   global    -632       -9,320,625   2    0        \-     \-         ``sataran_sme_route.rst``
31    sataran    65,570   final     -622       -5,796,848   2    0        0      82,923     ``sataran_sme_route.rst``
32    sataran    65,570   final     -622       -5,796,848   2    0        0      82,930     ``sataran_sme_eco.rst``
33    sataran    65,570   final     -622       -5,796,848   2    0        0      82,931     ``sataran_sme_repair.rst``
34    sataran    65,570   final     -451       -3,727,028   7    0        0      83,491     ``sataran_sme_repair.rst``
35    sataran    65,570   detailed  -508       -5,788,826   7    1        41     \-         ``sataran_sme_repair.rst``
36    sataran    65,570   detailed  -414       -4,414,989   3    0        0      \-         ``sataran_sme_repair.rst``
37    sataran    65,570   final     -451       -3,727,028   7    0        0      \-         ``sataran_sme_repair.rst``
38    sataran    65,570   final     -451       -3,727,028   7    0        0      83,739     ``sataran_sme_repair.rst``
39    sataran    65,570   final     -451       -3,727,028   7    0        0      \-         ``sataran_sme_repair.rst``
40    sataran    65,570   final     -451       -3,727,028   7    0        0      83,776     ``sataran_sme_repair.rst``
41    sataran    65,570   final     -451       -3,727,028   7    0        0      83,791     ``sataran_sme_repair.rst``
42    sataran    66,084   final     -603       -8,106,119   15   1        0      84,832     ``sataran_sme_repair.rst``
43    sataran    65,570   final     -451       -3,727,028   7    0        0      \-         ``sataran_sme_repair.rst``
44    sataran    65,570   final     -451       -3,727,028   7    0        0      83,793     ``sataran_sme_repair.rst``
45    sme_lane   21,028   final     +32        0            10   0        0      4,766      ``sataran_sme_repair.rst``
45    sataran    65,570   final     -506       -3,604,460   3    0        0      84,316     ``sataran_sme_repair.rst``
46    sataran    65,570   final     -506       -3,604,460   3    0        0      84,306     ``sataran_sme_repair.rst``
47    sataran    65,570   final     -506       -3,604,460   3    0        0      84,318     ``sataran_sme_repair.rst``
48    sataran    65,570   final     -506       -3,604,460   3    0        0      \-         ``sataran_sme_repair.rst``
49    sataran    65,570   final     -342       -4,046,579   10   0        25     \-         ``sataran_sme_repair.rst``
50    sataran    65,570   final     -506       -3,604,460   3    0        0      \-         ``sataran_sme_repair.rst``
51    sataran    65,570   final     -506       -3,604,460   3    0        0      84,319     ``sataran_sme_repair.rst``
52    sataran    65,570   final     -506       -3,604,460   3    0        0      84,320     ``sataran_sme_repair.rst``
53    sme_lane   22,342   final     -46        \-           10   0        0      4,937      ``sme_lane_signoff.rst``
53    sataran    64,780   final     -376       -5,143,946   5    1        0      87,097     ``sataran_sme_mended.rst``
54    sme_lane   22,342   final     -18        \-           10   0        0      5,055      ``sme_lane_signoff.rst``
54    sataran    64,941   detailed  -491       -6,803,712   4    0        5,169  \-         ``sataran_sme_mended.rst``
55    sataran    65,634   final     -391       -5,456,132   0    0        0      \-         ``sataran_sme_mended.rst``
56    sataran    65,570   final     -410       -3,714,666   2    1        0      84,473     ``sataran_sme_power_grid.rst``
57    sataran    65,634   detailed  \-         \-           \-   \-       \-     \-         ``sataran_sme_mended.rst``
58    sataran    65,634   detailed  -465       -3,704,821   11   2        25,748 \-         ``sataran_sme_power_grid.rst``
59    sataran    65,634   final     -391       -5,456,132   0    0        0      \-         ``sataran_sme_mended.rst``
60    sataran    65,634   final     -451       -5,593,176   5    1        0      \-         ``sataran_sme_power_grid.rst``
61    sataran    65,634   final     -391       -5,456,132   0    0        0      \-         ``sataran_sme_power_grid.rst``
62    sataran    65,846   final     -424       -5,981,457   2    1        48     \-         ``lane_choice_faults.rst``
63    sataran    66,052   detailed  -595       -5,562,262   2    4,395    \-     \-         ``busy_target_order.rst``
64    sataran    66,052   final     -501       -6,184,150   1    1        0      \-         ``busy_target_order.rst``
65    sataran    66,407   final     -529       -5,431,475   3    2        0      \-         ``busy_target_queue.rst``
66    sataran    71,420   final     -595       -6,864,855   3    0        1      \-         ``status_faults.rst``
===== ========== ======== ========= ========== ============ ==== ======== ====== ========== ===============================

``sataran`` stands for ``sataran_sme``. Cells are the synthesized cells of
the level. From run 18 on, WNS and TNS are those of the func24 flow
constraints at the slow corner after the clock tree and its repair, with
propagated clocks, and hold is the worst at the fast corner there. The
overflow of runs 17 to 19 and 21 comes from the five-round congestion trial
on the placed top, and that of the other top runs from the full global
route after the tree. The TNS of run 17 was not kept. The runs differ as
follows:

===== =========================================================================
run   flow
===== =========================================================================
1, 2  first flow, on the RTL of the first placement
3     no kept timing repair in either placement, setup repair after legalization
4     first placement without kept timing repair
5     as 4, with the scan pins above their partitions and ``scan_en`` at the centre
6     as 5, with chain ends toward their scan outputs and the staging read stages fenced
7     first flow on a later RTL
8     flow of run 6 on the same netlist
9     as 8, with each lane's boundary slices fenced beside its partition (dropped)
10    as 8, with repair pricing speed ten times higher against area (dropped)
11    first flow on a later partition RTL
12    flow of run 6 on the same netlist
13    flow of run 6 on the partition RTL that met its bounded paths
14    flow of run 6 on the top RTL that followed, with the views of run 13
15    partition through clock tree, routing, GDS and views on ``0e22aca``; hold and
      slack from the flow at FF and SS; area is the sign-off's cell area
16    guides along the data flow and repeater columns in the side strips and
      channels (the columns since taken out again), on the top RTL with per-lane
      initiator copies and the two-step burst end (seed 1 of three)
17    flow of ``12c8573`` on its own top netlist and partition
18    as 17, with pass-through repeaters and port buffers fixed by the floorplan
19    as 18, with the lane 5 frame buffer beside lane 4's
20    as 19, with a clock tree of LVT buffers
21    as 20, with the lane 2 buffer above lane 1 and leg A's table above lane 0 (dropped)
22    as 20, with the lane 2 buffer right on top of lane 3's
23    as 22, with a hold strip for the first pass-through stage and leg A's table lowered (dropped)
24    as 22, with the hold strip and leg A's table facing west
25    as 24, with no clock net over 100 um and no slew repair on the global routes
26    partition of run 15 rebuilt on ``384f7b8`` (128-cycle back-off); its WNS is the flow's
      600 ps bound on ``scan_en``, which sign-off holds by case analysis (setup +35.6 ps)
27    flow of run 25 on ``73f6697``: guides and repeater columns out, an hour of detailed
      routing; WNS and TNS from the router's extraction after routing
28    flow of run 27 on ``a69227c`` (frozen RTL, SRAMs on ungated leaves only); WNS, TNS and
      hold after the tree; global routing stopped with overflow (GRT-0232)
29    as 28 with the second staging read stages above the lane 3 and lane 4 buffers (``28606bd``);
      detailed routing stopped by hand at 44 minutes, not converging
30    the tree of run 29 with shift repair free of threshold swaps and a 10 ps shift hold margin,
      to global routing; WNS and TNS on the global routes
31    as 30 with setup repair on the worst fifth of failing ends, both-rate partition views,
      the lane 3 and lane 4 channels at 20 um and the banks 6 um east (``227207a``);
      WNS, TNS and hold after the tree; area after routing
32    run 31 with the repair of slew on the routed database; WNS, TNS and hold after the
      tree, as in run 31; area after the repair
33    flow of run 32 on ``d3eb6ae``: the partitions out of the top's register lists
34    as 33, with setup repair on core_clk after the tree and on the global routes (``75f0f89``);
      area after the routed-design repair
35    as 34, with setup repair at placement as well (dropped)
36    as 34, with setup repair over every failing end (dropped)
37    as 34, with a setup and hold repair round on the extracted wires (not kept)
38    as 34, with hold stages on the extracted wires and clock pins held to 78 ps at SS (``32efe27``)
39    as 38, with the SRAM clock pins of the slow leaf behind the new buffer in place of its
      slow register pins (not kept)
40    as 38, with no data buffer on a clock net in the slew rounds (``3aacb38``)
41    as 40, with a clock skew stage and straight scan output wires after the routed-design
      repair (``38f35be``)
42    flow of run 41 on an RTL change of the slot arbiter and the leg supervisor, from
      synthesis (not kept)
43    as 41, with the skew stage bounded by the specification's core_clk insertion and skew,
      on run 40's routed database (not taken to GDS)
44    the flow of run 43 to GDS, from an empty build folder (``6ab1637``); every stage up to
      the routed database gave run 40's figures
45    both levels from synthesis on the partition RTL without the stale status
      (``c0f6078``), with the flow of run 44
46    as 45, with a split clock leaf fed beside its leaf buffer and no skew buffer past
      its room (``6dc8293``)
47    as 46, with early partitions brought up to the top's mean core_clk arrival and ten
      slew rounds in the routed-design repair (``bc93c5a``)
48    as 47, with every clock path pin also held to 57 ps at TT in the slew rounds (not kept)
49    as 48 with only register and SRAM clock pins held at TT, and logic guides that also
      hold the gates between their own registers, from the floorplan (not kept)
50    as 47 with the slew rounds of run 49, from the routed-design repair (not kept)
51    as 50, with a split clock buffer joining the logic guide of its registers (``71a60ee``)
52    as 51, with a port buffer again on each input that setup repair left without one,
      from the routed-design repair (``8ca34ba``)
53    both levels from synthesis on the RTL with the eight top-level faults mended
      (``1632b23``), with the flow of run 52
54    as 53, with the partition's scan chains kept off synchronizer stages, a dropped leg's
      park mark cleared and the top's row-end strap pairs (``f0f0e36``); stopped in the
      routed-design repair after detailed routing had stopped at 5,169 violations
55    as 54 on the top, with the fetch, supervisor and intake setup paths registered
      (``a843600``); the partition of run 54
56    flow of run 52 with the row-end strap pairs and the SRAM grid's 1.5 um halo, on the RTL
      of ``d482342`` (the grid trial)
57    as 55 without the row-end strap pairs; stopped in detailed routing once run 55 had routed
58    as 55 with M5 straps at 2.7 um over every SRAM and strap pairs at row ends 2.5 um
      from a strap; stopped in detailed routing at 25,748 violations, mostly on M6
59    run 55 from its routed database, with a sizing round and a 12 ps clock margin in the
      routed-design repair (``e1462cd``)
60    as 59 from the floorplan, with M5 straps at 2.7 um over the 256x64 SRAMs alone and
      strap pairs at row ends 2.8 um from a strap (not kept)
61    run 59 with M5 strap pairs added on the 256x64 SRAMs and at the channel mouths by a
      stage of the routed-design repair (``eebfdcd``); its whole sign-off is open on levels
      alone (``sataran_sme_signoff.rst``)
62    the top from synthesis on the RTL with the three lane-choice faults mended
      (``222aa74``), synthesized at high effort (``ee87b12``), with the flow of run 61; the
      partition of run 54, unchanged. Placement -529.2 ps on core_clk, -357.5 ps at SS and
      +5.0 ps hold at FF after the routed-design repair, 0 router violations
      (``lane_choice_faults.rst``)
63    the top from synthesis on the RTL of ``894417a`` (jobs for free lanes pass jobs that
      wait for a busy target), with the supervisor fenced above the context SRAMs
      (``81e5053``); stopped in detailed routing after 4,395 tracks overflowed at the
      fence's west edge (``busy_target_order.rst``)
64    as 63 without the fence, with the flow of run 62 and the routed repair's port
      rebuild leaving fixed pass-through outputs alone (``e3019e0``); 0 router
      violations, -239.3 ps at SS before the routed-design repair and -133.5 ps after
      it, +5.2 ps hold at FF (``busy_target_order.rst``)
65    the top from synthesis draw 6 (``e42e5c7``) of the RTL with the bursts behind a busy
      target's bursts mended (``8e4bb9e``), with the pass-through stages' clock branches
      centred on the mean at the tree stage (``587db79``) and SLVT open to the routed-design
      repair's sizing (``42d09de``); the partition of run 54, unchanged. Placement -392.5 ps
      on core_clk, 0 router violations, -120.3 ps at SS after the routed-design repair. A
      balance round in that repair (``05349d9``) left 21 router shorts and was taken out
      (``81a9457``) (``busy_target_queue.rst``)
66    the top from synthesis draw 6 of the RTL with the status, burst-place and second-read
      faults mended and three paths registered (``e217235``), with the flow of ``5af0742``,
      which sizes the paths that the hold repair leaves short; the partition of run 54,
      unchanged. Placement -335.0 ps on core_clk, 1 router violation after detailed
      routing and 0 after the routed-design repair, +5.9 ps at SS on the final wires by
      the flow's timing of the func24 constraints and +14.4 ps hold at FF
      (``status_faults.rst``)
===== =========================================================================
