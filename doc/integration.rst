===============================
Brachium-FTU Integration Notes
===============================

One Brachium-FTU is placed in each of the accelerator's eight embedding-lookup
clusters, between the cluster's DMA engine and its lookup engine. It is
delivered as a hardened block of 512.244 x 425.250 um, derived in
*Brachium-FTU Specification*, section Floorplan and Clocking, with the DMA
streams and AXI4-Lite on the north edge, the lookup streams on the south edge
and a neighbour's pooled-embedding bus passing from west to east. Ports and
their behaviour are specified in *Brachium-FTU Interface*.


Clocks
======

``clk`` is the 1.35 GHz core clock. The AXI4-Lite port runs at half that rate
on ``axi_clk``, which the unit makes from ``clk`` with a clock gate. The chip
must send the phase of its own divide-by-two on ``axi_phase``, high in the
``clk`` cycle that ends on a rising edge of the clock of the AXI4-Lite master.
The unit's ``axi_clk`` then rises on the same ``clk`` edges as the master's
clock. ``axi_phase`` is an ordinary ``clk`` input with the budget in Port
Budgets below, and the eight units of the accelerator all take it from the
divider that clocks their AXI4-Lite interconnect. A unit whose ``axi_phase``
came from another divider would time its AXI4-Lite ports against the wrong
edges.

``test_clk`` is the 1 GHz clock of the chip's test controller. It is used only
while ``test_mode`` is 1.


Resets
======

The chip's reset controller must synchronize both resets, so that ``rst_n``
changes only just after a ``clk`` edge and ``s_axi_aresetn`` only just after an
``axi_clk`` edge. Both are timed inputs with the budgets below, and each can be
asserted alone or together with the other, in any order.

==================  ==========  =========================
Reset               Clock       Minimum length
==================  ==========  =========================
``rst_n``           clk         16 ``clk`` cycles
``s_axi_aresetn``   axi_clk     8 ``axi_clk`` cycles
==================  ==========  =========================

The lengths are derived in *Brachium-FTU Specification*, section Resets.

The table SRAMs keep their contents through both resets and are unknown after
power-up. Software must load every table row of the features it uses before
their first element is sent. The top keeps its own copy of every feature's
max_length and ``table_size != 0``, which has no reset and which a scan test
overwrites while the SRAMs keep their rows. After a test both resets must
therefore be applied and every configuration row must be written again. A row
whose commit met an AXI reset must also be written again.


Test Protocol
=============

The unit shifts its scan chains on four staggered 250 MHz phases of
``test_clk``, one per slice and top group, and captures on one phase. The
phases come from a two-bit counter on ``test_clk``. The counter has no reset
and is unknown from power-up until ``test_clk`` runs with ``test_mode`` at 0,
which clears it, so every test must begin that way. ``test_mode`` and
``scan_en`` drive the clock muxes, so they must change only while ``test_clk``
is stopped low. ``test_mode`` also switches the muxes away from ``clk``, which
must be stopped low as well whenever ``test_mode`` changes.

A pattern is applied as follows.

1. With ``test_mode`` at 0, run ``test_clk`` for at least one cycle to clear
   the phase counter, and stop ``clk`` and ``test_clk`` low.
2. Set ``test_mode`` and ``scan_en`` to 1.
3. Shift by running ``test_clk`` at 1 GHz in frames of four cycles. Phase k
   pulses in cycle k of every frame, so every chain moves one bit per frame,
   and the longest chain, of 287 flops, loads in 287 frames (1.15 us).
4. Stop ``test_clk`` low and set ``scan_en`` to 0.
5. Capture by running one frame. Every flop captures on the pulse of its first
   cycle.
6. Stop ``test_clk`` low, set ``scan_en`` to 1, and shift the result out while
   the next pattern shifts in.

Because ``test_clk`` always runs in whole frames, every frame starts on phase
0. The chip's test controller must apply ``scan_in`` and sample ``scan_out``
around the pulse of each chain's phase, as given in *Brachium-FTU Interface*,
section Scan Ports. The SRAMs are held idle while ``test_mode`` is 1 and their
outputs keep their last values, so pattern generation must treat the SRAM
outputs as unknown. To leave test, stop both clocks low, set ``test_mode`` to
0, and reset the unit as described under Resets.


Port Budgets
============

Each budget is the delay that the chip may spend outside a port, before an
input or after an output, counted from the mean clock arrival at the unit's
registers. The minimum external delay is 0 on every port. Every input is driven
by a ``BUFx4_ASAP7_75t_R`` and every output sees 5 fF.

==========================  ======================================  =============  =======================
Interface                   Ports                                   Clock          Budget each way
==========================  ======================================  =============  =======================
DMA streams                 ``dma_*``                               clk            300 ps
lookup streams              ``lkp_*``                               clk            330 ps
pass-through                ``pool_in``, ``pool_out``               clk            260 ps
AXI4-Lite                   ``s_axi_*``, ``s_axi_aresetn``          axi_clk        740 ps
clock phase, core reset     ``axi_phase``, ``rst_n``                clk            370 ps (half period)
test                        ``test_mode``, ``scan_en``,             shift and      1 ns (a quarter of
                            ``scan_in``, ``scan_out``               capture        the 4 ns period)
==========================  ======================================  =============  =======================


Pin Sides
=========

==========  =====================================================  ======
Edge        Ports                                                  Pins
==========  =====================================================  ======
north       ``dma_*``                                              543
north       ``s_axi_*``, ``s_axi_aresetn``                         115
north       ``clk``, ``rst_n``, ``axi_phase``, ``test_clk``,       6
            ``test_mode``, ``scan_en``
north       ``scan_in``, ``scan_out``                              172
south       ``lkp_*``                                              576
west        ``pool_in``, within the north band on M4 and M6        530
east        ``pool_out``, within the north band on M4 and M6       530
==========  =====================================================  ======

Pins on the north and south edges are on M5. ``dma_data`` slots 0, 1, 4 and 5
feed the west column of slices and lie over the west half of the north edge,
and slots 2, 3, 6 and 7 lie over the east half. The clock, reset and test
control pins stand at the middle of the north edge and the scan ports east of
it. On the south edge the ``lkp_len_*`` pins lie in the west half and the rest
of ``lkp_*`` in the east half.


Pass-Through
============

``pool_out`` repeats ``pool_in`` exactly two ``clk`` cycles later, through two
flop stages at the west and east ends of the north band. The stages have no
reset, so the bus keeps moving while the unit is in reset, and ``pool_out`` is
unknown for the first two cycles after power-up. The stages are part of the
scan chains, so ``pool_out`` carries scan data while ``test_mode`` is 1, and the
neighbouring unit must not use it then.


Power Feed
==========

The unit has one supply and one ground, fed from bumps on a 50 um pitch over
its whole area through straps on M8 and M9. The top's grid continues on M7 and
below, and each slice takes its supply at its own M5 straps. The unit's static
IR drop stays within 3% per rail at 1.25 times its peak functional power, and
in shift, counted from the bumps. The drop of the chip's package and bumps
comes on top of that.


Hand-Off Views
==============

The repository's make flow builds every view from its own checkout.

==========================  ==============================================================
View                        Contents
==========================  ==============================================================
GDS                         the merged layout of the top with its four slices
LEF                         the abstract with pins, blockages and supply straps
Liberty                     timing of the block at the SS, TT and FF corners
netlist                     the final Verilog netlist, with scan chains
SPEF                        parasitics at each corner
SDC                         constraints for the func, shift and capture modes
scan chain definitions      every chain with its ports, length, phase and flop order
IR maps                     static drop per rail for the functional workload at 1.25
                            times peak power and for shift
==========================  ==============================================================

Every figure that involves an SRAM rests on the kit's typical-only SRAM views
and is an estimate.
