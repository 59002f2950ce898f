Top power grid
==============

Run 56
------

The whole sign-off of run 51 failed the top's share of the static IR drop
(2.25%) on both rails::

    fail drop/VDD: 2.8057 % (at most 2.25), 19.6 mV at clkbuf_8_7_0__026300_ (274.374, 101.79)
    fail drop/VSS: 3.2321 % (at most 2.25), 22.6 mV at clkbuf_leaf_5__026300_ (274.347, 101.52)

Both cells are core_clk tree buffers at the north mouth of the lane 3 to
lane 4 channel. The channel rows stop 2 um short of the partitions, at
273.78 um and 281.66 um, and the only M5 strap pair that crosses them is
at 278.5 um. The pair at 273.1 um lies between the row ends and the
partition, so it ends at its last M6 via below the mouth. The buffers at
274.4 um drew their current through 4.3 um of 18 nm M1 and M2 rail. The
grid has the same fault wherever a row ends beside a partition, an SRAM or
the core edge: 34 row ends lay more than 3 um from the nearest strap, up
to 5.1 um. The grid also left the first rail above each 42 um SRAM without
a via over 27 um, because the SRAM grid's 2 um halo ended
the straps right at that rail.

Run 56 keeps the rows and changes only the grid
(``flow/sataran_sme/pdn.tcl``). The floorplan adds an M5 strap pair one
micron inside each row end that lies more than 3 um (``rail_reach``) from
the regular straps, 20 pairs in all, and the SRAM grid's halo is 1.5 um
against the rows' 2 um, so every rail beside an SRAM gets its vias::

    power grid: 20 M5 pairs added at row ends, x = 7.21, 69.69, ... , 552.18 um

Rows that reach the partitions' 1 um halo were tried first. In the
measurement below they cleared the lane 3 to lane 4 mouth but raised two
spots at the SRAM bottoms, and the rows alone leave the row ends beside
the SRAMs as they were.

Measurement
~~~~~~~~~~~

Candidate grids were compared with ``analyze_power_grid`` in OpenROAD on
the clock-tree database of run 52, regridded for each candidate, with the
sign-off check's layer resistances and bump points. Power came from the
timer's default activity, in a session that had also read the platform's
RC settings, so these figures differ from the sign-off's. The candidates
are ranked by them, not judged by them. The same analysis reproduces the
sign-off when the session reads no Liberty and no RC settings and each
instance gets the ir check's own power (``power/instances.tsv``). On the
routed top of run 56 it then reads 2.077% and 2.227% at the same two SRAMs
as the check, and it takes about six minutes a run.

================================= ============ ============ ====================
grid on the tree of run 52        worst VDD    worst VSS    run 51's two buffers
================================= ============ ============ ====================
as built (runs 51 and 52)         2.61%        2.63%        1.87%, 2.19%
rows to the partition halo        2.61%        2.63%        1.33%, 1.41%
strap pairs, SRAM halo 1.5 um     2.46%        2.39%        1.21%, 1.22%
================================= ============ ============ ====================

With the strap pairs the worst points are SRAMs. The worst standard cell
reads 2.19% on VDD and 2.18% on VSS.

Results
~~~~~~~

Run 56 is the flow of run 52 with the new grid, on the RTL of ``d482342``
(before the mends of ``runs/rtl_faults.rst``), built from synthesis in a
build folder of its own beside runs 53 to 55. The placer reads the straps, so placement and the
tree differ from run 52 although the rows do not.

=================================== ====================== ======================
item                                run 52 (51 for IR)     run 56
=================================== ====================== ======================
top's drop, VDD (ir check)          2.81%                  2.08%
top's drop, VSS (ir check)          3.23%                  2.23%
worst point, VDD                    clkbuf_8_7_0 buffer    leg A progress table
worst point, VSS                    clkbuf_leaf_5 buffer   lane 2 frame buffer
worst tree buffer at a channel      2.81%, 3.23%           1.53%, 1.39%
mouth (VDD, VSS)
both levels, with the partition's   2.96%, 3.40%           2.23%, 2.39%
0.156% and 0.166% (VDD, VSS)
M5 strap pairs added at row ends     none                   20
floorplan check                     pass                   pass (62.0%, 0 cells
                                                           in keep-outs)
global routing overflow             0                      1 track in 1 gcell
router violations                   0                      0
setup after the skew stage, SS      -111.4 ps              -115.7 ps
after the tree, SS (WNS, TNS)       -506 ps, -3,604,460 ps -410 ps, -3,714,666 ps
hold after the hold stages, SS, FF  +22.5 ps, +5.4 ps      +19.5 ps, +5.2 ps
area                                84,320 um2             84,473 um2
=================================== ====================== ======================

The ir check ran alone on the final layout (``signoff run
signoff/sataran_sme.toml --only ir``)::

    drop/VDD pass 2.077 % (at most 2.25), 14.5 mV at u_transfer.g_leg[0].u_dispatch.u_progress.u_table.u_macro (86.984, 195.888)
    drop/VSS pass 2.2269 % (at most 2.25), 15.6 mV at u_transfer.g_lane[2].u_feeder.u_buffer.u_macro (166.432, 171.024)

Both rails pass, but VSS passes by 0.023%, and the worst points are now
SRAMs, whose current reaches their M4 pins through the SRAM grid's M5
straps alone.

Not checked
~~~~~~~~~~~

No other sign-off check ran on run 56, so slack, clocks, electrical, DRC
and LVS are unjudged on this layout. The check counted the partitions at
no power, as in run 51 (174.6 mW in all here, 174.9 mW there), because no
partition run in this build has judged the partition's GDS. Once one
has, each partition counts its own 7.17 mW. The measurement above, given
the check's instance powers and 7.168 mW at each partition, then reads
2.21% on VDD and 2.31% on VSS, at the lane 7 and lane 3 frame buffers, so
VSS would fail the top's share by 0.06%. The channel mouths read 1.69% and
1.66% there. A stronger supply for the SRAMs is the next step. The same
analysis on run 56's routed top, regridded with the SRAM grid's M5 straps
at 2.7 um instead of 5.4 um, reads 1.98% and 1.99% with the partitions'
power. That grid has not been built or routed, and it doubles the M5 to
M6 vias over the SRAMs, where M6 is the congested layer.

The both-levels figures were added by hand from the partition's whole run
on run 47, whose power (7.168 mW) this build's partition repeats.
``flow/measure/ir.tcl`` did not run, since this build holds no partition
report with an ir check. The IR figures rest on the SRAMs' typical-only
models and are estimates.

Runs 58 and 60
--------------

Run 55, with each partition at its own 7.32 mW, failed the top's share on
both rails in the ir check: VDD 2.50% at a cluster of core_clk tree buffers
at the west row end of the lane 5 to lane 6 channel mouth (422.0, 104.5 um),
and VSS 2.47% at the lane 0 frame buffer. Every channel mouth's west row
end lies 2.84 um from its nearest strap, just inside the 3 um
``rail_reach``, so none of them had a pair of its own.

Run 58 took ``rail_reach`` to 2.5 um (26 pairs, against 17) and put the
SRAM grid's M5 straps at 2.7 um over every SRAM, the what-if of run 56.
Global routing left 2 tracks of overflow, but the first pass of detailed
routing left 254,975 violations against 43,539 on run 55, and the seventh
still 25,748, most on M6 over the 256x128 SRAMs of the context port and
the staging buffer, where the doubled M5 to M6 vias took the tracks. It was
stopped there.

Run 60 kept the core pitch over the 256x128 SRAMs, put the 2.7 um straps
over the 256x64 SRAMs alone (frame buffers and progress tables, the worst
SRAM points of run 55), and took ``rail_reach`` to 2.8 um, which adds a
pair at each channel mouth's west row end (24 pairs). It routed with no
violation after 33 passes. The ir check alone (``--only ir``, partitions at
7.32 mW each):

================================ =========================== ===========================
item                             run 55                      run 60
================================ =========================== ===========================
VDD, worst                       2.50%, tree buffer at the   1.93%, lane 5 frame buffer
                                 lane 5 to 6 channel mouth
VSS, worst                       2.47%, lane 0 frame buffer  2.28%, tree buffer at
                                                             (292.4, 192.8) um
lane 0 frame buffer, VSS         2.47%                       2.11%
leg A progress table, VSS        2.44%                       2.04%
================================ =========================== ===========================

::

    fail drop/VSS: 2.2779 % (at most 2.25), 15.9 mV at clkbuf_leaf_271__026124_ (292.356, 192.78)
    drop/VDD 1.9283 % (at most 2.25), 13.5 mV at u_transfer.g_lane[5].u_feeder.u_buffer.u_macro (440.984, 128.352)

VSS still misses by 0.03%, at a cluster of tree buffers in the row above
the gap between staging banks 1 and 2, where run 55 read 2.12%. Run 60 is
not kept: the new straps moved the placement, and the routed-design repair
left setup at -136.4 ps at SS (the context map's release_pending_context
registers missed by up to 248 ps before it, with no room for skew, on a path
from release_pending through 24 repair buffers, 982 ps from its clock pin
to the D pin). The flow on this commit keeps the grid of run 55; the change
above is for a later run that also closes that path.

Run 61
------

Run 61 is run 59 with the additions of run 60's grid made on the routed
database, as a stage of the routed-design repair after the hold stages
(``flow/sataran_sme/eco_grid.tcl``). The stage keeps the routed grid as an
existing grid and adds two grids to it:

* on each 256x64 SRAM (frame buffers and progress tables), an M5 strap
  pair halfway between the SRAM grid's pairs, tied to the SRAM's M4 supply
  pins and to the M6 straps;
* at the west row end of each of the eight channel mouths, one M5 pair
  one micron inside the row end, tied to the M2 rails and the M6 straps.

The 256x128 SRAMs in the centre keep their grid, since on run 58 the same
straps there, added before placement, stopped the router. The router then
cleared the wires that the new straps cut: 7,988 violations in its first
pass and none after the twelfth. The grid generator made no via at 42
crossings, all on the row of M4 supply pins 4.2 um above the bottom edge of
the frame buffers (y = 132.6 um and 133.0 um), and every other crossing got
its via. Setup and hold in the flow session stayed as on run 59 (+6.7 ps
at SS, hold +20.0 ps at SS and +6.0 ps at FF).

The sign-off checks ir, slack, drc and routing ran on run 61 (``signoff run
signoff/sataran_sme.toml --only ir,slack,drc,routing``), with each partition
at its own 7.32 mW. Slack passed 63 of 63 items and the ir check failed only
its pending row, which covered no miss any more::

    drop/VDD: 1.965 %, at clkbuf_leaf_787__026124_ (427.5, 104.5)
    drop/VSS: 2.125 %, at u_transfer.g_lane[0].u_feeder.u_buffer.u_macro (18.6, 128.0)

======================== ====================== ======================
rail (limit 2.25%)       run 59                 run 61
======================== ====================== ======================
VDD                      2.50%, channel mouth   1.97%, channel mouth
                         tree buffer            tree buffer
VSS                      2.47%, lane 0 frame    2.13%, lane 0 frame
                         buffer                 buffer
======================== ====================== ======================

The drc check (on 267 of the die's 1,334 windows, as it draws them) and
the routing check passed in the same run. ``flow/measure/ir.tcl`` on this
report and on the partition's whole-run report adds the two levels::

    measure: VDD drop of both levels 2.11 %, limit <= 3 % (partition 0.143%, top 1.965%): PASS
    measure: VSS drop of both levels 2.30 %, limit <= 3 % (partition 0.172%, top 2.125%): PASS

No whole sign-off run has been made on run 61. The figures above come from the
stage's commands run in a session of their own on run 59's repaired
database. ``make final-sataran_sme`` with the committed stage gives the same
netlist but routes some of the cut wires differently, so the checks ran
again on that build: ir (VDD 1.965%, VSS 2.125%, failing only its pending
row), slack (63 of 63 items), drc, routing (6 of 6 items), lvs and
electrical (19 of 19 items) passed.
