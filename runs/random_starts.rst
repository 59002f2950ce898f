Bench runs from random starts
=============================

Gate-level sign-off runs the twelve bench runs from three random starts
(Verilator ``--x-initial unique`` with ``+verilator+rand+reset+2`` and seeds
1 to 3) and from all ones. You repeat a run on the RTL with::

    verilator --binary --timing -j 4 --top sme_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --x-initial unique --x-assign unique CELL_MODELS FILES
    obj_dir/Vsme_tb +test=lost_target +verilator+rand+reset+2 +verilator+seed+1

where ``FILES`` is the ``files`` list of ``design.json`` followed by the
bench's, and ``CELL_MODELS`` the kit's RVT cell models as ``-v`` files.

Bench changes
-------------

The bench kept its command loop, its monitors and its models in variables
without a start value, so from a random start it offered no command while
``cmd_ready`` was high. Every variable that keeps state now has a start
value. Three more changes followed from the first runs on the RTL of main
(``2c82cd1``, whose assertions wait for the first reset):

- The AXI, core and ring monitors judged ports from the first edge of the
  power-on reset, and from all ones ``axi_arvalid`` was still high there.
  They now judge each port from the third edge of its clock in reset, and
  the AXI model holds ``arready`` low until then.
- The reset pins were low from time 0, so the reset synchronizers saw no
  falling edge and took hold an edge late. They now start high and fall at
  0.1 ns.
- The monitors counted samples with the pin low, so a pin that fell between
  an edge and its sample was judged an edge early. They now count edges.

On ``25962cb`` all 48 runs (twelve runs, seeds 1 to 3 and all ones) passed.

Runs on the final bench
-----------------------

The checks added for the mutant runs changed the traffic of every run, and
on ``7730c5b`` three of the 48 failed, the same three that the partition's
gate-level runs showed on both netlists:

=============== ========== ==========================================================
run             starts     failure
=============== ========== ==========================================================
lost_target     seeds 1, 3 legs of healthy targets end with XFER_RDY_TIMEOUT
rate12          seed 3     no frame toward the initiator carried a bit error
=============== ========== ==========================================================

A random start changes the traffic after the reset. The rate mux's enables
start random, so lane_clk starts on a different edge, and the free-running prescalers of each lane are
a few lane_clk cycles apart from one start to the next. The first difference
in the traces of ``lost_target`` from zeros and from seed 1 is an OPEN of
lane 4 at 2,262.6 ns instead of 2,289.3 ns, after the wait that follows a
rejection. From there on the bench's own random draws fall on other frames.

``rate12`` was the bench's fault. It wants at least one bit error toward the
initiator, and drew one in 15% of about twenty frames, which seed 3 missed.
Since ``7b96b94`` the first such frame of each lane always carries an error,
and ``rate12`` passes from seeds 1 to 3, all ones and zeros.

``lost_target`` fails on the RTL's side. With 48 writes outstanding and
timeouts of two ticks, an XFER_RDY waits in the receive intake until the
leg's transfer slot is free. From zeros the longest wait is 1.59 us, and from
seed 1 it is 3.16 us, while the timeout runs out two to four ticks (1.95 to
3.9 us) after the COMMAND's ACK. The interface description (Write flow, Leg
failures) accepts an XFER_RDY that meets its conditions when it arrives, so a
leg whose XFER_RDY came 60 ns after its COMMAND must not time out::

    8048.8 ns: lane 4: target 14 sends type 05 tag 0018 tptt 0f08 offset 0 payload 2 dwords
    ERROR 10289.8 ns: write 69 completion 0030000477181045: leg B status 4, allowed mask 0001

The waits were measured on a copy of the RTL under ``build/`` that prints
each decision of the intake. The bench keeps the two-tick timeouts of this
run.

On ``7b96b94`` 46 of the 48 runs pass, and the two that fail are
``lost_target`` from seeds 1 and 3.

Two more differences from the interface description came up while the
checks were written. They are described in Mutant runs (Design issues).

Recovered clock at time 0
-------------------------

Power-up state (the record of that investigation) traced the remaining
lost_target failures to the PHY model. Its ``rx_clk`` had no start value,
so from a random start of 1 the assignment of 0 at time 0 was a falling
edge, and the model sent one extra dword on that lane. Since ``abfb4c5``
the port is declared as ``output logic rx_clk = 1'b0``, which sets it
before any process runs, and the initial assignment is gone.

The twelve runs were then built with Verilator 5 as above (RVT cell models,
``--x-initial unique --x-assign unique``) and run from five starts: zeros,
``+verilator+rand+reset+2`` with ``+verilator+seed+1`` to ``3``, and
``+verilator+rand+reset+1``.

=============== ==================== ==============================================
bench           runs                 result
=============== ==================== ==============================================
``7b96b94``     12 runs, 5 starts    lost_target fails from seeds 1 and 3
``abfb4c5``     12 runs, 5 starts    all 60 pass, and each of the 48 logs from a
                                     random start equals the zero-start log line
                                     for line, apart from Verilator's closing lines
``fdc1933``     12 runs, 5 starts    each of the 48 logs from a random start equals
                                     the zero-start log. rejects, lost_target,
                                     single_lane and late_response fail from every
                                     start with the same errors (19, 107, 17 and 7),
                                     the new checks of Mutant runs (Design issues)
=============== ==================== ==============================================

lane_frame_cycles stays at 266 from every start. The random start therefore
changes nothing in these runs once the bench itself starts from defined
values, and lost_target from seeds 1 and 3 passes. The XFER_RDY waits in the
receive intake that the section above describes are still in the RTL. They
are now shown on purpose by the late XFER_RDY phase of late_response (Mutant
runs, Design issues).

Not run
-------

The final bench was run on the RTL only, not on the netlists.
