Rate-switch test on the RTL
===========================

The rate-switch bench (``tb/rate_switch_tb.sv``) drives the top with the
project's PHY, target and AXI memory models. All eight lanes carry writes on
both legs at 24G. Then each lane in turn drops its link, changes
``phy<n>_rate_24g`` and its recovered clock to 12G, and comes back up, while
the other seven keep running. After at least four DATA frames at 12G the lane
is switched back to 24G the same way. Every high and low pulse of each lane's
lane_clk is measured from ``dut.u_lane<n>.lane_clk`` for the whole run.

You run it with ``tests/rate_switch.sh``. It builds the bench with Verilator 5
from the file list of ``design.json`` and the kit's cell models, prints its
progress, and exits non-zero unless the run ends with ``RATE SWITCH PASS``.
``--files LIST`` replaces the RTL with another file list, and ``--netlist``
with ``--probe PATTERN`` runs a gate-level netlist whose lane_clk nets have
other names.

What the bench checks
---------------------

============================== ==============================================================
check                          rule
============================== ==============================================================
lane_clk pulses                every high and low pulse is 833 ps or longer, from power-on on
switch pause                   lane_clk stops no longer than 17 tx12_clk cycles in a switch
new rate                       lane register 0x06 shows ready, link up and the new rate, and
                               lane_clk runs at that rate
other lanes                    every lane that is not switching carries DATA frames in each
                               phase, and every DATA frame on it follows the previous one of
                               its burst on the wire and at the target, with the right data
writes                         a leg may fail only with LANE_RESET while it was in flight
                               during a switch of a lane of its leg, or with an ACK, XFER_RDY
                               or RESPONSE timeout if it also had a frame on that lane. Every
                               other leg completes GOOD, and every context returns
============================== ==============================================================

A leg whose burst was cut by the link drop can have its remaining frames sent
after the link returns, with a gap in offset. The interface description
(Leg failures) allows this for a failed leg, so the bench reports such a gap on
a switching lane, tells the target to drop that command, and then requires the
leg to fail.

Result
------

The first run on the RTL failed. Every rate switch was clean, but at power-on
every lane gave one short low pulse, 12 ns after the transmit reset ended::

    250.0 ns: power-on reset released
    ERROR 262.0 ns: lane 0: lane_clk  low pulse of 278 ps
    lane 0: start-up 833/278  24G 833/833  12G 1667/1666  switching 833/833  pause 9914 ps
    FIGURE rate_switch_short_pulses 8
    RATE SWITCH FAIL

lane_clk started on tx24_clk at 259.263 ns, then rose with tx12_clk 278 ps
after tx24_clk fell, ran one and a half tx12_clk cycles and returned to
tx24_clk. The rate synchronizers of each leg read 12G from their reset value
until the pin's value has passed them, so the 12G leg, which leaves reset
later on its slower clock, saw "12G selected, 24G leg off" and started beside
the running 24G leg. Each leg is now held off for the two cycles that its
synchronizers need after its reset. The second run passes::

    lane 0: start-up 833/833  24G 833/833  12G 1667/1666  switching 833/833  pause 9914 ps
    FIGURE rate_switch_short_pulses 0
    RATE SWITCH PASS

Figures from seed 1:

============================================ ================= =================
figure                                       first run         after the fix
============================================ ================= =================
shortest pulse at start-up                   278 ps low        833 ps
shortest pulse at 24G, high and low          833 ps, 833 ps    833 ps, 833 ps
shortest pulse at 12G, high and low          1,666 ps          1,666 ps
shortest pulse inside a switch               833 ps            833 ps
longest pause in a switch                    9.2 to 12.2 ns    9.2 to 12.1 ns
writes issued and completed                  92                92
writes with both legs GOOD                   79                79
gaps left by a switching lane                4                 3
DATA frames checked on the wire              1,365             1,399
errors on the seven other lanes              0                 0
============================================ ================= =================

Bad input
---------

A copy of the design under ``build/`` drives each lane_clk from a plain
multiplexer on ``phy_rate_24g`` instead of the rate mux. It fails as it
should, with seven short pulses in the switches of lanes 0 to 4 (from 265 to
796 ps). The glitches also upset the other lanes, which left a leg B with an
XFER_RDY_TIMEOUT that no switch explains and some lanes without DATA frames.

Not run
-------

The final netlists were not run, because no routed netlist exists yet. The
script takes one with ``--files``, ``--netlist`` and ``--probe``. Only seed 1
was run. A rate change with the link kept up, and a transmit reset alone
after power-on (which also restarts lane_clk), were not tried.
