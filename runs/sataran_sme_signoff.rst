Top sign-off
============

This run took the routed top of run 31 (``runs/sataran_sme_route.rst``)
through the whole sign-off for the first time, with the partition's views
and its own whole run on the frozen RTL (``runs/sme_lane_signoff.rst``). You
rebuild the layout with ``make final-sataran_sme`` and repeat the run with
``signoff run signoff/sataran_sme.toml --record -j 8``. It was made from a
checkout of ``2f48838``, whose flow, constraints and RTL are those of
``227207a``, in the folder that built the layout, and nothing was built in
that folder while it ran.

Results
-------

===================== ======== ===============================================================
check                 verdict  figure or first failing item
===================== ======== ===============================================================
size                  pass     65,570 cells against 66,000
structure             pass     the single AXI read ID listed under [[allow]]
bench                 pass     12 runs, lane_frame_cycles 266
coverage              pass
crossings             open     one [[crossing]] entry (any register to ``scan_out``, shift)
                               matched nothing; a run of crossings alone without it passes
equiv                 pass     the routed netlist against the synthesized one
placement, grid       pass
lvs                   pass     metal and vias traced to the cells' pins
gatesim               pass     24 of 24 runs on the final netlist
rtl                   pass
power                 pass
mutants               open     25 of 30 (26 needed), control passes
ir                    open     VDD 2.78%, VSS 2.57% against the top's 2.25%
macros                pass
parasitics, corners   pass
electrical            open     36 pins over the slew limit at SS, worst u_lane0/test_mode
                               at 1.509 ns against 0.320 ns
slack                 open     setup -514 ps at SS in func24 and func12, -428 ps in shift;
                               hold met everywhere (+3.6 ps at FF)
drc                   pass     no judged marker on 258 of 1,288 windows
routing               \-       markers in the two western strips checked (71 west of x = 88 um,
                               26 from 88 to 182 um); the other strips had not been checked
clocks, sdc,          \-       no verdict when the session ended
constrained,
exceptions, levels,
goals, record
===================== ======== ===============================================================

The run had not ended when the session ended. Its constraint audits at SS
ran two modes at a time: shift took 130 minutes (23:35 to 01:44), func12,
started with it, was still running then, and func24 started at 01:44. The
checks behind them wait for them. A run of routing, clocks, levels and
goals alone, started beside it (``--only ... --out build/so_top_rest``),
had reached the same audits. The router's own check of the final database
found no marker in the box from 40 to 70 um and 100 to 222 um, where the
sign-off's first strip has most of its markers; the sign-off reads the
layout back from its DEF and checks every layer, and the difference was
not traced.

Each of structure, equiv, lvs, gatesim, rtl, power, parasitics, corners and
drc failed only on its stale row in ``signoff/pending``, written for the
shorted layout of run 27, and those rows are now removed.

Setup
-----

::

    fail setup/func24/SS: -0.51424 ns (at least 0), u_supervisor.u_candidate_queue.write_pointer[2]$_SDFFE_PP0P_/QN
         to u_supervisor.u_candidate_queue.g_entry[2].u_gate.u_icg/ENA; 434 of 50687 endpoints miss, by 28.34 ns in all
    fail output_setup/func24/SS: -0.1769 ns (at least 0), u_lane3/scan_out[5] to scan_out[37]; 3 of 1108 endpoints miss
    fail setup/shift/SS: -0.42785 ns (at least 0), lane_ring_rst_n[0]$_DFF_P_/QN to u_lane0/ring_rst_n; 13 of 50348 endpoints miss

The worst core_clk paths end at the clock gate enables of the supervisor's
candidate queue, which sit high in the tree and so see the clock earlier
than the flops they gate, and at the staging arbiter's lane occupancy. The
placed families with their logic levels and wire are in
``runs/top_place_families.txt``. The output path runs from lane 3's tx12
chain end across the strip to the top's scan output under the 900 ps scan
port bound, and the shift path from the ring node's reset register to the
partitions at the ends of the row under the 900 ps ring-to-core bound.

Slew
----

The test_mode pin is held by case analysis in every mode of the flow, so
repair never buffered its net, which reaches all eight partitions and the
clock test muxes from one port buffer. Its slew reaches 1.5 ns at the
partitions' pins at SS.

IR drop
-------

::

    fail drop/VDD: 2.7811 % (at most 2.25), 19.5 mV at clkbuf_4_0_0_port_net236134 (280.368, 188.73)
    fail drop/VSS: 2.5737 % (at most 2.25), 18 mV at clkbuf_leaf_372__026300_ (275.292, 8.1)

The drop is worst at the core clock root in the north strip and in the
south strip under the centre of the row, between the bumps 50 um apart.
With the partition's own 0.154% and 0.165% the two levels add to 2.93% and
2.74%, inside the specification's 3%, but the top's 2.25% share is missed.

Not checked
-----------

The SRAM timing and power figures rest on typical-only views and are
estimates. The drc deck ran on a sample of windows.
