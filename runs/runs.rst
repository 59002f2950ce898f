Runs
====

Every layout run that decided something, in order. Slack is setup slack at
the slow corner from the flow constraints, with ideal clocks and placement
parasitics. WNS is the worst of all path groups. The top's area counts its
cells, the SRAMs and the partitions' footprints. A dash marks a figure of a
stage that the run did not reach. Hold is first timed behind the clock tree,
overflow after global routing and DRC after detailed routing.

===== ========== ======== ========= ========== ============ ==== ======== ==== ========== ===============================
run   level      cells    stage     WNS (ps)   TNS (ps)     hold overflow DRC  area (um2) record
===== ========== ======== ========= ========== ============ ==== ======== ==== ========== ===============================
1     sme_lane   22,294   placement -801       -81,892      \-   \-       \-   3,990      ``first_placement.rst``
2     sataran    99,401   placement -1,097     -1,479,239   \-   \-       \-   88,623     ``first_placement.rst``
3     sataran    99,401   placement -1,286     -3,811,431   \-   \-       \-   83,767     ``top_placement_buffers.rst``
4     sataran    99,401   placement -812       -915,025     \-   \-       \-   88,141     ``top_placement_buffers.rst``
5     sataran    99,401   placement -861       -361,210     \-   \-       \-   88,202     ``top_placement_buffers.rst``
6     sataran    99,401   placement -745       -705,772     \-   \-       \-   88,294     ``top_placement_buffers.rst``
7     sataran    76,280   placement -762       -1,442,827   \-   \-       \-   84,156     ``top_placement_buffers.rst``
8     sataran    76,280   placement -791       -73,534      \-   \-       \-   83,058     ``top_placement_buffers.rst``
9     sataran    76,280   placement -1,199     -125,886     \-   \-       \-   83,821     ``top_placement_buffers.rst``
10    sataran    76,280   placement -1,051     -852,815     \-   \-       \-   84,543     ``top_placement_buffers.rst``
11    sme_lane   20,237   placement -835       -86,626      \-   \-       \-   3,898      ``top_placement_buffers.rst``
12    sme_lane   20,237   placement -838       -86,282      \-   \-       \-   3,901      ``top_placement_buffers.rst``
13    sme_lane   20,736   placement 171        0            \-   \-       \-   3,892      ``top_placement_buffers.rst``
14    sataran    68,560   placement -643       -180,503     \-   \-       \-   81,815     ``top_placement_buffers.rst``
15    sme_lane   20,948   final     14         0            19   0        0    4,693      ``sme_lane_signoff.rst``
16    sataran    65,872   placement -391       -313,328     \-   \-       \-   82,631     ``top_rtl_paths.rst``
===== ========== ======== ========= ========== ============ ==== ======== ==== ========== ===============================

``sataran`` stands for ``sataran_sme``. Cells are the synthesized cells of
the level. The runs differ as follows:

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
16    repeater columns in the side strips and channels and guides along the data
      flow, on the top RTL with per-lane initiator copies and the two-step burst
      end (seed 1 of three)
===== =========================================================================
