Buffers and long wires in the top placement
===========================================

The first top placement held 173,741 cells for 99,401 synthesized, and its
core_clk slack moved between -554 and -1,097 ps from run to run. These runs
looked for the source of the added cells and of the long buffer chains on
the worst paths. Each comparison below places one netlist with two flows.
Timing is at the slow corner with ideal clocks and placement parasitics,
from the flow constraints.

Where the buffers came from
---------------------------

On the 99,401-cell netlist the placement added 74,519 buffers. Sorted by the
name that the repair gives them, and traced back to the net that they
split::

    rebuffer     70,091   timing repair inside global placement
    load_slew     2,799   slew repair
    max_length    1,628   wire length repair
    30,794 nets carry added buffers, 34,663 buffers on nets with 1 to 3 of them
    scan_en      3,663 buffers

The placer repairs timing at two points of each timing-driven placement and
keeps what it adds, since its repairs were not virtual. The flow placed
twice, once for the scan order and once incrementally after the chains were
stitched, and the incremental pass cannot remove the buffers of the first.
The first pass alone added 5,472 um2, 38% of the cell area.

The repair limits were not the cause. The slew at the inputs of the
``load_slew`` buffers averaged 83 ps against the library's 320 ps limit.
Repair allowed every buffer from BUFx2 to BUFx24 in RVT and LVT (only the
``xp`` sizes and SLVT are barred), and barring BUFx2 and BUFx3 changed the
count of a repair by 1%. Giving ``repair_design`` a maximum wire length of
100, 300 or 1,000 um found 19,549 to 21,676 long wires against 9,203 with
none, and added more buffers each time.

The chains on the worst paths came from wires that the placement stretched.
The worst path of the first placement ran 952 um between registers 35 um
apart, through 16 gates and 24 buffers (1,168 ps of buffer delay). Three
causes could be taken out in the flow:

* The scan pins of every partition and the top's shift enable stood in the
  east of the north edge. The bounded scan paths to the western partitions
  missed by up to 505 ps, and the shift enable's tree took 3,663 buffers.
* Both register stages of the staging read broadcast sat beside the banks
  (x = 292 and 320 um for the west side), so the last segment ran about
  300 um to the lane 0 gearbox and missed by 543 ps.
* Each chain ended wherever the serpentine order left it. After the scan
  pins moved, one top chain ended in the lane 0 gearbox, 489 um from its
  scan output, and missed its 900 ps bound by 861 ps.

Fixes
-----

The first placement now keeps none of its timing repairs
(``-keep_resize_below_overflow 0``), because it only orders the chains. The
scan ports of each partition's chains are placed on the north edge above
that partition, and ``scan_en`` beside ``core_clk`` at the north centre.
Each chain is stitched in the direction that ends it nearer its scan output
pin. The first stage of each side of the staging broadcast is fenced above
the outer staging pair and the second above the frame buffer of lane 1 or
lane 6, which leaves segments of about 150 um or less.

Results
-------

Top figures, each pair of rows on one netlist. "Added" counts the buffers
that placement and repair added to the synthesized netlist, and "ends" the
failing endpoints.

========================================= ======= ======== ======= ============ ======= ======
flow                                      cells   core_clk path    TNS (ps)     added   ends
                                                  (ps)     (ps)
========================================= ======= ======== ======= ============ ======= ======
first flow                                99,401  -1,097   -505    -1,479,239   74,519  4,523
first placement without kept repair       99,401  -812     -463    -915,025     69,849  3,153
and scan pins above their partitions      99,401  -569     -861    -361,210     70,648  2,984
and chain ends, staging stages fenced     99,401  -745     -87     -705,772     71,355  2,931
first flow                                76,280  -762     -737    -1,442,827   76,265  13,041
new flow                                  76,280  -791     -149    -73,534      62,359  632
========================================= ======= ======== ======= ============ ======= ======

On the 76,280-cell netlist the new flow added 18% fewer buffers, cut TNS by
a factor of 20 and the failing endpoints from 13,041 to 632, and brought the
bounded scan paths from -737 to -149 ps. The placer's estimate of the wire
fell from 3.29 m to 2.43 m, but its routing estimate for the most crowded
1% of the die rose from 1.94 to 2.53 times the routing target. The worst
core_clk path did not improve. It runs from ``u_supervisor.state`` to ``u_supervisor.job_context``
through 8 gates and 28 buffers, 1,030 um of wire between registers 80 um
apart, so the supervisor's decode is spread across the strip::

    -790.8 u_supervisor.state[1] -> u_supervisor.job_context[1]  logic 282 ps  buffers 1,104 ps

The next group runs from the partitions' ``rxf_*`` outputs of lanes 5 to 7
into their receive slices, which the placer pulls up to 480 um west toward
the receive intake (-576 ps for lane 7).

On the 68,560-cell top that followed (with the partition of 20,736 cells),
the same flow gave -643 ps on core_clk, -215 ps on the bounded paths, a TNS
of -180,503 ps over 1,478 failing endpoints and 60,231 added buffers. Its
worst paths show what the flow still leaves long::

    -643.3 u_splitter.u_command_half.u_macro/clk -> u_splitter.command_read_data[77]  267 um, 15 buffers
    -633.1 pt_in[175] -> u_pass_stage0.data_out[175]                                    152 um, 12 buffers, 260 ends
    -617.6 u_supervisor.job_txs_status[2] -> u_supervisor.job_row[79]                   373 um, 11 gates, 17 buffers
    -214.8 scan_en -> u_lane4/scan_en                                                   166 um

The register that takes the command half's read data stands 267 um from
its SRAM, though the plan puts it beside the macro, so the registers behind
each SRAM want guides like those of the staging broadcast. The shift enable
has 300 ps of its 900 ps bound at the top, since the partition keeps 600 ps.

``runs/sataran_sme_place.png`` and ``runs/sme_lane_place.png`` show these
two placements. ``flow/picture.tcl`` generated both from the placed DEF
(``make picture-sataran_sme`` and ``make picture-sme_lane``).

Changes tried and dropped
-------------------------

Placement with no kept timing repair in either pass, followed by
``repair_design`` and ``repair_timing`` on the final placement, added 30,974
buffers (6,627 slew and 9,203 length repairs), but the setup repair undid
its own changes because its worst endpoint ended worse than it began, and
core_clk missed by 1,229 ps. The shift enable paths, still from the east pins, lay
far behind the rest.

Fencing each lane's boundary slices at the top of the channel beside it
(76,280 cells) brought the scan paths to -62 ps but moved the long wire to
the slice outputs and spread each lane's receive parser between its lane
and the intake, and core_clk fell to -1,199 ps. The receive parsers would
have to move with the slices, which is a change of the data flow rather
than of placement.

Repair settings that price speed ten times higher against area (on the
76,280-cell netlist) added 81,269 buffers and left core_clk at
-1,051 ps and TNS at -852,815 ps, so the default stays.

Partition
---------

The partition's bounded paths owe nothing to the flow. On the 20,237-cell
netlist the worst ran from ``u_registers.sas_low_reg`` into
``u_connection`` through 51 gates, with 1,615 ps of logic, 24 ps of buffers
and 21 ps of wire, between registers 7 um apart. Neither the synchronizer
first stages nor the scan stitching adds a buffer to these paths. The old
and new flows on that netlist gave -835 and -838 ps (bounded paths) and
-179 and -173 ps (lane_clk). On the 20,736-cell netlist that followed the
RTL change, both are met.

Constraints read by each stage
------------------------------

Synthesis, floorplan, placement, the partition's timing views and the
floorplan check all read ``constraints/<level>.flow.sdc``. Only sign-off and
its early run read the mode files. At the top, the PHY status and reset pins
of each partition (``u_laneN/phy_link_up`` and the rest) appear in the
placement timer's list of unconstrained endpoints, though the 900 ps bound
from their ports is timed and met (740 ps of slack at ``u_lane0``). The
ports carry no clock, so only a bound that names those pins as its end can
take them off the list, which is a matter for the constraints.

Not checked
-----------

Every figure comes from one placement with seed 1, so a difference of about
200 ps in the worst path of one netlist may be noise. No clock tree,
routing, hold or DRC was run, so the crowding above is unchecked. No
congestion or density map was drawn, since the picture script draws without
a display and its heat maps need one. SRAM timing rests on typical-only views, so
every figure on an SRAM path is an estimate.
