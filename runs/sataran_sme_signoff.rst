Top sign-off
============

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

Results
-------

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

What followed
-------------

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
are covered by reading alone, so the item stays open.

Not checked
-----------

The SRAM timing and power figures rest on typical-only views and are
estimates. The drc deck ran on a sample of windows. Flat timing across the
hierarchy was not part of this run (``make measure-flat`` measures it).
