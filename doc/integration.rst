Integrating Sataran-SME
=======================

The controller places two instances of ``sataran_sme``, one for each group of
eight lanes. Each instance is a hard block with its eight lane partitions
inside. This page tells you what the block needs from the chip around it.
Ports, formats and registers are in the interface description, and clocks,
budgets and the floorplan are in the plan.

Placement and pins
------------------

The outline is a long rectangle with the lane partitions along its south edge
in lane order. Place it so that the south edge faces the PHYs of its
connector group, lane 0 to the west. The PHY pins leave the south edge below
their own partition, and the pass-through pins run in bit order on the west
and east edges at matching heights, so the parity engine's 576-bit write path
enters on the west side and leaves on the east side. The pin order page gives
every PHY and pass-through pin with its offset. All other ports are on the
north edge.

Signals route on M1 to M7 inside the block. M8 and M9 carry only the block's
power mesh. Keep chip signals off M1 to M7 over the block.

Power
-----

The block has one supply and one ground, ``VDD`` and ``VSS``, both fed from
the bump array on M9 that the floorplan defines. The static IR-drop limit of
3% is shared as 0.75% inside each partition and 2.25% in the top, so the chip
grid must deliver the supply at the bumps with no further drop.

Clocks
------

====================== ===================================================================
clock                  what the chip provides
====================== ===================================================================
``core_clk``           1.05 GHz core clock, asynchronous to every other clock
``tx24_clk``           600 MHz from the 24G SerDes PLL, the same PLL clock that the PHYs use
``tx12_clk``           300 MHz from the 12G SerDes PLL
``ring_clk``           100 MHz ring and scan shift clock
``phy<n>_rx_clk``      the recovered clock of each PHY, at its lane's rate
====================== ===================================================================

The PHY budgets count from the clock at the block's pin, because the PHYs
take transmit data on their own PLL clock. Route ``tx24_clk`` and
``tx12_clk`` to the block and to the PHYs with matched delay, or include the
difference in the PHY budgets.

Resets
------

Every reset pin is asynchronous and active low, and the block synchronizes it
inside. Hold a reset low for at least 200 ns with its clocks running. Assert
``rst_core_n`` and ``rst_ring_n`` together at power-on. A core reset alone
leaves every context quarantined until firmware releases it through register
0x05 of node 0, because the targets may still hold commands that the block
was carrying. Release a context only once its targets have dropped the old
command. After each release the block takes no command until frames already
inside it have been dropped, as the interface description (section Contexts)
states. That can need completions to be taken, so do not hold them until a
command is taken. Reset the AXI interconnect only with the power-on reset.
The block counts the read beats it is still owed across a core reset alone
and discards them afterwards.

AXI
---

The read master issues INCR bursts of 32-byte beats on one ID and never
crosses a 4 KiB boundary. Tie the interconnect's ARSIZE input to 5 and its
ARBURST input to 1, since the block has no such ports. Any response other than
OKAY fails the write with READ_ERROR.

Test
----

Hold ``test_mode`` at 0 in function. In shift mode it is 1, and every domain
shifts on ``ring_clk`` at 100 MHz. ``scan_in`` and ``scan_out`` carry 72
chains: bits 0 to 7 are the top's own, and bits 8 + 8n to 15 + 8n belong to
lane n. Every chain stays within one clock domain of one partition or of the
top, so none needs a lockup latch.

Constraints
-----------

The block is timed in three modes, each with its own constraint file for each
level under ``constraints/``: ``func24`` (every lane at 24G), ``func12`` (every
lane at 12G) and ``shift``. Use the mode files of the top for chip timing. The
lanes' rates can differ in use, and each lane is timed at both rates by the
two functional modes.

Hand-off views
--------------

``make views-sataran_sme`` builds both levels to the routed top and writes
the block's views to ``build/sataran_sme/``:

========================================= ==============================================
file                                      view
========================================= ==============================================
``final.gds``                             layout, with the partitions merged in
``sataran_sme.lef``                       abstract
``sataran_sme_<mode>_<corner>.lib``       timing model for each mode (``func24``,
                                          ``func12``, ``shift``) and corner (``slow``,
                                          ``typical``, ``fast``)
``final.v``                               netlist
``final.spef``                            parasitics
``final_<mode>.sdc``                      constraints for each mode
========================================= ==============================================

The SRAMs are empty cells in the GDS, because the kit has no layout for
them. The README gives the run that these views come from and its sign-off
state.
