===============================
Brachium-FTU Integration Notes
===============================

One Brachium-FTU is placed in each of the accelerator's eight embedding-lookup
clusters, between the cluster's DMA engine and its lookup engine. The unit is
delivered as a hardened block, ``ftu_top``, which contains four copies of the
hardened slice ``ftu_slice``. Ports and their behaviour are specified in
*Brachium-FTU Interface*, and the function and floorplan in *Brachium-FTU
Specification*. These notes describe release 1.2, the release that ``make``
builds at the commit that holds them: release 1.0's slice and the top of
release 1.0 changed by a functional ECO (sections Release 1.1 and Release
1.2). The figures below are those of release 1.2's layouts, built from a clean
checkout and signed off in runs W12 (slice) and W16 (top), with the project's
own checks in run O7, unless a figure names another run. The run records are
in ``runs/README.rst``.


Release 1.1
===========

Release 1.1 changes how the top takes a table commit (*Brachium-FTU
Specification*, section Tables and Commits), by a functional ECO on release
1.0's routed top. The slices, the outline, every port and pin with its shape,
layer and order, the supply pins and the scan ports are those of release 1.0,
which sign-off's frozen check confirms against release 1.0's final layout. At
the ports the change is seen as follows.

- A table commit no longer lowers ``dma_ready``, and the latency limit of 28
  cycles holds in commit windows. A commit costs at most three input cycles.
- The committing write's B response follows about 14 ``clk`` cycles after the
  core takes the commit, instead of after the lanes have drained. For a
  configuration row it also waits until every list that started before the
  commit has its length entry.
- With both resets in the middle of a configuration commit, the top's copy of
  the limits and the configuration SRAMs are written together or not at all.
  Release 1.0 could leave them apart, so software that applies both resets
  during a commit must write that row again on release 1.0 only.

The scan chains keep their ports and phases. The ECO adds and removes flops,
so the chain lengths and the chain table differ from release 1.0's (section
Test gives release 1.0's, section Release 1.2 the lengths of release 1.2).
The ECO's hand-off carries its own SCANDEF, chain table and flop order
(section Hand-Off Views).


Release 1.2
===========

Release 1.2 adds to release 1.1 a change of the AXI4-Lite port's reset, by
the same functional ECO of the top. For the SRAM derates of *Brachium-FTU
Specification*, section SRAM Models, both levels of release 1.0 are laid out
again from synthesis, and the ECO is made on that top. The ECO keeps the
slices, the supply pins, the scan ports and the top's outline and every port
and pin with its layer and order; sign-off's frozen check confirms the
outline, ports, pins and pin order against release 1.0's final layout. At the
ports and in the views the change is seen as follows.

- ``s_axi_bvalid`` and ``s_axi_rvalid`` are 0 from the first ``axi_clk`` edge
  that samples ``s_axi_aresetn`` low, and ``s_axi_awready``, ``s_axi_wready``
  and ``s_axi_arready`` from the edge after it (*Brachium-FTU Interface*,
  section AXI4-Lite Reset). No B or R response is sent during the reset for a
  request accepted before it.
- The outlines are 511.272 x 425.250 um for ``ftu_top`` and 249.696 x
  144.720 um for ``ftu_slice`` (section Outline and Layers), against 512.136
  and 250.128 um wide in the first layouts of release 1.0.
- The bumps stand on one array of 10 x 8 sites on a 50 um pitch, shared by
  both rails (section Bump Sites), and the IR figures and maps of the
  hand-off rest on that array.
- The 88 scan chains hold 279 to 292 flops, 24,933 flops in all: the top's
  groups 0 to 3 hold 281 to 292, 279 to 286, 285 or 286, and 287 to 292
  flops a chain, and the slices' chains are as in section Test. The longest
  chain loads in 292 frames (1.17 us). Phase 0 carries 29.6% of the flops.


Outline and Layers
==================

==============  ==========================  =============  ==========================
Level           Outline (um)                Signal layers  Supply pins
==============  ==========================  =============  ==========================
``ftu_top``     511.272 x 425.250           M1 to M7       VDD and VSS straps on M9
``ftu_slice``   249.696 x 144.720           M1 to M5       VDD and VSS straps on M5
==============  ==========================  =============  ==========================

The outline is the boundary layer (100/0) of the GDS and the size of the LEF
macro. The rails and pins of the layout reach up to 0.023 um past the top's
outline, and up to 0.063 um past the slice's. The LEF abstract blocks M1 to
M9 over the whole outline, apart from the pins, so the chip routes no signal
across the unit.

The SRAMs (``fakeram7_64x256``, ``fakeram_256x128``, ``fakeram_256x64``) are
empty cells in the GDS, because the kit has no layout for them. The chip's
GDS merge must fill them with the chip's own SRAM layouts.


Pins
====

Every signal pin is one shape at the die edge, on the layer given below.

===============  ================================================  ====  =====  =========  ==================
Interface        Ports                                             Pins  Edge   Layer      Position (um)
===============  ================================================  ====  =====  =========  ==================
DMA data         ``dma_data`` slots 0, 1, 4 and 5                  256   north  M5         x = 93.7 to 156.5
DMA data         ``dma_data`` slots 2, 3, 6 and 7                  256   north  M5         x = 355.6 to 418.5
DMA control      ``dma_count``, ``dma_valid``, ``dma_ready``,      31    north  M5         x = 198.6 to 201.5
                 ``dma_len_*``
AXI4-Lite        ``s_axi_*``                                       115   north  M5         x = 224.4 to 235.9
clock and reset  ``clk``, ``rst_n``, ``axi_phase``, ``test_clk``,  6     north  M5         x = 255.8 to 256.3
                 ``test_mode``, ``scan_en``
scan             ``scan_in``                                       88    north  M5         x = 273.2 to 282.2
scan             ``scan_out``                                      88    north  M5         x = 282.3 to 290.6
lookup lengths   ``lkp_len_*``                                     57    south  M5         x = 125.2 to 131.2
lookup data      ``lkp_data``, ``lkp_count``, ``lkp_valid``,       518   south  M5         x = 358.0 to 410.2
                 ``lkp_ready``
pass-through     ``pool_in``                                       530   west   M4 and M6  y = 395.8 to 424.7
pass-through     ``pool_out``                                      530   east   M4 and M6  y = 395.8 to 424.7
===============  ================================================  ====  =====  =========  ==================

The pass-through pins lie in the north band, in bit order from the top of the
band down, 326 of them on M4 and 204 on M6 on each side. Each ``pool_out`` bit
sits at the height of its ``pool_in`` bit. The ``dma_data`` pins of each slot
stand above the lane that the slot feeds.

The slice's own pins, for its views, are on its north edge (``in_*`` and
``tbl_*``, M5), its south edge (``out_*``, M5) and its east edge (``clk``,
``rst_n``, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``, M4).
Slices 1 and 3 are mirrored, so their east edge faces the centre of the top.


Clocks
======

``clk`` is the 1.35 GHz core clock (740.7 ps). The AXI4-Lite port runs at half
that rate on ``axi_clk``, which the unit makes from ``clk`` with a clock gate.
The chip must send the phase of its own divide-by-two on ``axi_phase``, high in
the ``clk`` cycle that ends on a rising edge of the clock of the AXI4-Lite
master. The unit's ``axi_clk`` then rises on the same ``clk`` edges as the
master's clock. The eight units of the accelerator must all take
``axi_phase`` from the divider that clocks their AXI4-Lite interconnect,
because a unit whose ``axi_phase`` came from another divider would time its
AXI4-Lite ports against the wrong edges.

``test_clk`` is the 1 GHz clock of the chip's test controller and is used only
while ``test_mode`` is 1. The unit divides it into four 250 MHz shift phases
(``shift_clk0`` to ``shift_clk3``), 500 ps pulses that rise at 0, 1, 2 and 3 ns
of every 4 ns, and into ``capture_clk``, the phase 0 pulse sent to every flop
of the unit.

Each port is timed against the clock of the registers behind it:

=================  ====================================  ===========  ===================================
Interface          Ports                                 func         shift
=================  ====================================  ===========  ===================================
streams            ``dma_*``, ``lkp_*``, ``pool_in``,    ``clk``      phase of the quadrant that holds the
                   ``pool_out``                                       port's registers (below)
AXI4-Lite          ``s_axi_*``                           ``axi_clk``  ``shift_clk0``
controls           ``rst_n``, ``axi_phase``,             ``clk``      ``shift_clk0``
                   ``test_mode``, ``scan_en``
scan               ``scan_in[i]``, ``scan_out[i]``       ``clk``      phase of chain i (section Test)
=================  ====================================  ===========  ===================================

In shift mode ``dma_*``, ``pool_in`` and ``s_axi_*`` are on ``shift_clk0``
(``dma_data`` slots 2, 3, 6 and 7 on ``shift_clk1``), ``pool_out`` on
``shift_clk1``, ``lkp_len_*`` on ``shift_clk2`` and the rest of ``lkp_*`` on
``shift_clk3``. The upper 32 bits of each ``lkp_data`` slot are tied to 0 and
reach no register, so they are timed against ``shift_clk0``. The hand-off
constraints name the clock of every port. In capture mode every port is timed
against ``capture_clk``.


Port Budgets
============

Each budget is the delay that the chip may spend outside a port, before an
input or after an output, counted from the mean clock arrival at the unit's
registers. The minimum external delay is 0 on every port. Every input is driven
by a ``BUFx4_ASAP7_75t_R`` and every output sees 5 fF.

==========================  ======================================  ================  ====================
Interface                   Ports                                   Clock             Budget each way
==========================  ======================================  ================  ====================
DMA streams                 ``dma_*``                               ``clk``           300 ps
lookup streams              ``lkp_*``                               ``clk``           330 ps
pass-through                ``pool_in``, ``pool_out``               ``clk``           260 ps
AXI4-Lite                   ``s_axi_*``, ``s_axi_aresetn``          ``axi_clk``       740 ps
clock phase, core reset,    ``axi_phase``, ``rst_n``,               ``clk``           370 ps (half the
test controls               ``test_mode``, ``scan_en``,                               period)
                            ``scan_in``, ``scan_out``
every port in shift         all but ``test_clk``                    shift phase       1 ns (a quarter of
                                                                                      the 4 ns period)
every port in capture       all but ``test_clk``                    ``capture_clk``   1 ns
==========================  ======================================  ================  ====================

In functional mode setup is not checked from ``scan_in`` or to ``scan_out``,
because ``scan_en`` is 0 and no flop takes its scan input. The hand-off
constraints of each corner name the register that stands at the mean clock
arrival of that corner, and the Liberty views count their arcs from the
``clk`` pin, so they include the unit's own clock insertion delay.


Resets
======

The chip's reset controller must synchronize both resets, so that ``rst_n``
changes only just after a ``clk`` edge and ``s_axi_aresetn`` only just after an
``axi_clk`` edge. Both are timed inputs with the budgets above. Each can be
asserted alone or together with the other, in any order.

==================  =============  =========================
Reset               Clock          Minimum length
==================  =============  =========================
``rst_n``           ``clk``        16 ``clk`` cycles
``s_axi_aresetn``   ``axi_clk``    8 ``axi_clk`` cycles
==================  =============  =========================

The lengths are derived in *Brachium-FTU Specification*, section Resets. While
the core is in reset, ``dma_ready``, ``dma_len_ready``, ``lkp_valid`` and
``lkp_len_valid`` are 0. The first transfer after a core reset can complete two
``clk`` edges after ``rst_n`` is first sampled high, as given in *Brachium-FTU
Interface*, section Resets.

The table SRAMs keep their contents through both resets and are unknown after
power-up. Software must load every table row of the features it uses before
their first element is sent. The top keeps its own copy of every feature's
max_length and ``table_size != 0``, which has no reset and which a scan test
overwrites. The SRAMs keep their rows through a test that is left as
described under Test. After a test both resets must therefore be applied and
every configuration row must be written again. A row
whose commit met an AXI reset must also be written again.


Streams
=======

The unit holds two beats of ``dma_*`` and up to 32 descriptors of
``dma_len_*`` whose length entries have not been made, of which up to 16 may
be lists with elements not yet started. The DMA engine may drive the two
streams independently. It may hold a beat back until the descriptors of its
lists have been accepted, but it must then offer the beat in every cycle in
which ``dma_len_ready`` is low. It must not hold a descriptor back until
elements of its own list or of later lists have been accepted. The latency limit of
*Brachium-FTU Specification*, section Latency, counts from the later of an
element's transfer and the first cycle in which its list's descriptor is
offered, so a descriptor offered after its elements delays them
(*Brachium-FTU Interface*, section DMA Streams).

There is no ``lkp_last``: a beat may hold indices of several lists and
batches, and the length stream divides the data stream, each entry owning the
next ``lkp_len_length`` indices. ``lkp_ready`` and ``lkp_len_ready`` are
independent. The lookup engine may make one ready wait on the other stream in
either of two ways, never both:

- feature-first, where ``lkp_ready`` waits until the entries that own the
  indices of the offered beat have been taken
- data-first, where ``lkp_len_ready`` waits until every index that the offered
  entry owns has been taken.

The engine must not make ``lkp_ready`` wait for an entry that owns no index of
the offered beat. The entry of a later list is made only after that list has
started, which can need the output buffer's 256 beats for the lists before it
(*Brachium-FTU Interface*, section Lookup Streams).


Pass-Through
============

``pool_out`` repeats ``pool_in`` exactly two ``clk`` cycles later, through two
flop stages at the west and east ends of the north band. The stages have no
reset, so the bus keeps moving while the unit is in reset, and ``pool_out`` is
unknown for the first two cycles after power-up. The stages are part of the
scan chains, so ``pool_out`` carries scan data while ``test_mode`` is 1, and the
neighbouring unit must not use it then.


Power
=====

The unit has one supply and one ground, fed from bumps over its whole area
through straps on M9 and M8. The top's grid continues on M7 and below, and
each slice takes its supply at its own M5 straps.

Bump Sites
----------

The bumps stand on one array of 10 x 8 sites, 50 um apart in both directions
and centred on the die, with VDD and VSS alternating along every row and
column, 40 bumps a rail. No two bumps stand closer than 50 um. The site
nearest the origin, at (30.636, 37.625) um, is a VDD bump. Each pad is 16 um
square and feeds the two or three M9 straps of its rail under it (2.0 um
straps, one a rail every 6.0 um) at their crossings with the rail's M8
straps, 229 feed points for VDD and 196 for VSS. The grid is that of
``flow/ftu_top/pdn.tcl`` (*Brachium-FTU Specification*, section Current
Budget). The feed points are listed in ``signoff/ftu_top.bumps.toml``, written
by ``make bumps`` from the placed top, and the hand-off carries that file as
``ir/ftu_top.bumps.toml`` and the points of each analysis as
``ir/CORNER/ftu_top_bumps_RAIL.csv``.

Current per Rail
----------------

The currents follow from the unit's power in the project's own IR analysis
of release 1.2's layouts (run O7), with the SRAMs at the powers that
*Brachium-FTU Specification*, section Power and IR Drop, gives.

=====================================  ======  ========  ================  ==============
Workload                               Corner  Power     Current per rail  Mean per bump
=====================================  ======  ========  ================  ==============
1.25 times the peak functional power   SS      298.8 mW  474 mA            11.9 mA
1.25 times the peak functional power   FF      390.9 mW  508 mA            12.7 mA
shift, from the scan shift simulation  SS      45.1 mW   72 mA             1.8 mA
shift, from the scan shift simulation  FF      63.0 mW   82 mA             2.0 mA
=====================================  ======  ========  ================  ==============

The powers and currents are those of run O7 and are estimates, since the
SRAMs are counted at their specified power. The currents are taken at 0.63 V
(SS) and 0.77 V (FF). The solver does not report the current of each bump, so
the table gives the mean over the 40 bumps of a rail.

IR Drop
-------

The drops of the two levels add. Sign-off holds each level to its share at
the workload's own power, and the project's own analysis holds both levels
together to the specification's 3% at 1.25 times the peak and in shift.

==============  ==================  ===========  ==========================
Level           Share at the        At 0.63 V    Measured from
                workload
==============  ==================  ===========  ==========================
``ftu_slice``   0.6%                3.8 mV       the slice's M5 supply pins
``ftu_top``     1.8%                11.3 mV      the bumps
==============  ==================  ===========  ==========================

Every drop figure below is an estimate, because the SRAMs are counted at
their specified power. Sign-off at the workload reads 0.540% in the slice
(run W12) and 1.47% at the top (run W16). The project's own analysis (run
O7, worse of SS and FF) reads:

=============  ===================  =======  =======  ====================
Level          Workload             VDD      VSS      Limit
=============  ===================  =======  =======  ====================
``ftu_slice``  1.25 times the peak  0.819%   0.805%   share 0.6%
``ftu_top``    1.25 times the peak  1.368%   1.421%   share 1.8%
both levels    1.25 times the peak  2.187%   2.222%   3%
``ftu_slice``  shift                0.124%   0.140%   share 0.6%
``ftu_top``    shift                0.436%   0.451%   share 1.8%
both levels    shift                0.560%   0.579%   3%
=============  ===================  =======  =======  ====================

The slice's part at 1.25 times the peak exceeds its share, which is the
sign-off limit at the workload, while both levels together stay within 3%.
The top's worst node at 1.25 times the peak lies in the north band under
the pin row, at (355.8, 414.7) um at SS, which the bump array's first row
leaves 37.6 um from the north edge.

The drop of the chip's package and bumps comes on top of these figures.


Test
====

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
0. Chain i samples ``scan_in[i]`` and changes ``scan_out[i]`` at the rising edge
of its phase's pulse. The SRAMs are held idle while ``test_mode`` is 1 and their
outputs keep their last values, so pattern generation must treat the SRAM
outputs as unknown. To leave test, hold ``rst_n`` and ``s_axi_aresetn`` low for
at least four capture frames, then stop both clocks low, set ``test_mode`` to
0, and reset the unit as described under Resets. The table loader's write
strobe and the slices' registered ``tbl_write`` are scanned flops, and the
reset reaches them only two and three ``clk`` edges after the pin, so without
the four frames a table write left in flight by the test can overwrite any
row when ``test_mode`` falls.

Chains
------

The unit has 88 chains of 280 to 287 flops, 24,895 flops in all, with no
lockup latch. Only the two flops of the phase counter are not scanned. Every
scan flop has only an inverted output, so a chain of odd length inverts from
``scan_in`` to ``scan_out``.

============  ================  =====  ======  ====================
Ports         Chains of         Phase  Chains  Flops a chain
============  ================  =====  ======  ====================
0 to 11       ``u_slice0``      0      12      280 (chain 0), 281
12 to 23      ``u_slice1``      1      12      280 (chain 0), 281
24 to 35      ``u_slice2``      2      12      280 (chain 0), 281
36 to 47      ``u_slice3``      3      12      280 (chain 0), 281
48 to 61      top group 0       0      14      286 or 287
62 to 70      top group 1       1      9       281 or 282
71 to 77      top group 2       2      7       285 or 286
78 to 87      top group 3       3      10      287
============  ================  =====  ======  ====================

Each slice chain runs from the slice's own ``scan_in`` pin to its ``scan_out``
pin, which the top connects straight to its ports. At most 29.6% of the unit's
flops shift on one edge (phase 0, with slice 0 and top group 0). The chain
definitions of the hand-off give every chain's ports, phase and flop order
(section Hand-Off Views), and the scan shift simulation has flushed every
chain on the final netlists.


Hand-Off Views
==============

``make handoff`` builds every view of both releases from their final
databases, release 1.0's into ``build/handoff`` and release 1.2's into
``build/handoff-1.2`` (``make eco-handoff`` alone). Release 1.2's folder holds
the ECO's top and release 1.0's slice, under the same file names. Each folder
has its ``manifest.tsv`` (file, view, level, corner or mode, and the make
target that made it), and every view is read back with an open tool. A view
that can't be made fails its target.

=====================================  ===================================  =======================
Files                                  View                                 Target
=====================================  ===================================  =======================
``gds/ftu_top.gds``                    GDS of the top, slices merged        ``handoff-gds``
``gds/ftu_slice.gds``                  GDS of the slice                     ``handoff-gds``
``netlist/ftu_top.v``                  top netlist, slices as cells         ``handoff-netlist``
``netlist/ftu_slice.v``                slice netlist                        ``handoff-netlist``
``netlist/ftu_unit.v``                 both levels in one file              ``handoff-netlist``
``spef/LEVEL_CORNER.spef``             parasitics, slow and fast            ``handoff-spef``
``sdc/LEVEL_MODE_CORNER.sdc``          constraints as sign-off reads them,  ``handoff-sdc``
                                       each mode at slow and fast
``lef/LEVEL.lef``                      abstract                             ``handoff-abstract``
``lib/LEVEL_CORNER.lib``               timing, slow, typical and fast       ``handoff-abstract``
``scan/LEVEL.scandef``                 SCANDEF of each level                ``handoff-scan``
``scan/ftu_top_scan_chains.txt``       one row a chain                      ``handoff-scan``
``scan/LEVEL_scan_flops.tsv``          every flop in shift order            ``handoff-scan``
``reports/LEVEL_chain_report.txt``     chains traced on the layouts,        ``handoff-shift-edges``
                                       shift-edge share
``ir/CORNER/LEVEL_WORKLOAD_RAIL.png``  IR map, SS and FF                    ``handoff-ir``
``ir/CORNER/LEVEL_WORKLOAD_RAIL.csv``  voltage table of the map             ``handoff-ir``
``ir/CORNER/LEVEL_WORKLOAD.rpt``       IR report, shift mode included       ``handoff-ir``
``ir/CORNER/ftu_top_bumps_RAIL.csv``   bump sites of the IR analysis        ``handoff-ir``
``ir/ftu_top.bumps.toml``              feed points of sign-off              ``handoff-ir``
=====================================  ===================================  =======================

The views are used as follows.

- The top's SPEF covers the top's own nets. The slice's SPEF is read once for
  each copy, under its instance name (``u_slice0`` to ``u_slice3``). The kit's
  extraction rules hold one corner, so the slow and fast files carry the same
  extraction.
- The constraints are the committed ones of each mode, read on the final
  layout with its wires and written out whole. Their port budgets name a
  reference register, which differs between corners, so each corner has its
  own file. They state their units (ps and fF).
- The Liberty views are of functional mode only, each written in a session of
  its own corner, from constraints without driving cells. The views leave out
  path exceptions with ``-through`` or ``-to``, so they can be tighter than the
  layout, and every figure that involves an SRAM rests on the kit's
  typical-only SRAM views and is an estimate.
- The top's SCANDEF gives each slice chain as one element, the slice instance
  with its ``scan_in`` and ``scan_out`` pins and its length. The slice's SCANDEF
  and the flop table of the whole unit give the flops inside.

The read-back checks are ``make handoff-check``:

==========================  ========  ==================================================
Check                       Tool      What it reads back
==========================  ========  ==================================================
``handoff-check-gds``       KLayout   one top cell, boundary equal to the die, no empty
                                      cell but the SRAMs, four slice copies that match
                                      the slice's GDS
``handoff-check-netlist``   OpenSTA   every netlist links to library cells, SRAM and
                                      slice counts, every loaded net annotated by the
                                      SPEF, the slice's on each copy
``handoff-check-sdc``       OpenSTA   each file reads without a warning, defines the
                                      committed clocks, delays every port but the clock
                                      inputs, states its units, names no path
``handoff-check-abstract``  OpenROAD  outline, pin edges and layers as in section Pins,
                                      supply pins, the same pins and directions in each
                                      Liberty view, each view at its corner's supply
``handoff-check-scan``      OpenROAD  each SCANDEF read into its final layout, its
                                      chains equal to the chain table and traced through
                                      the layout, no lockup latch
``handoff-check-ir``        Python    each report's drop equal to the worst node of its
                                      voltage table, the maps, the bump list
==========================  ========  ==================================================

Open Items
==========

Release 1.2, which these notes describe, is signed off: the slice's sign-off
run W12 and the top's run W16 say SIGNOFF PASS, as do the runs under the
release bars (V5 and V4), and every own check of the project passes on its
layouts (run O7). The views of section Hand-Off Views were built from these
layouts and read back (run F3). Release 1.0's top at this commit
passes every sign-off check but its latency goal (run W14), which
``signoff/pending`` lists. ``make handoff`` builds the views of both. These
stay open:

- Release 1.0 exceeds the latency limit in commit windows: a list that would
  start in a beat accepted while a commit is pending waits until the lanes
  have drained, and the testbench's commits run reads 58 cycles. Releases
  1.1 and 1.2 meet the limit there. On release 1.0, software that must hold
  the limit commits tables only while no lists are sent.
- The readies of the AXI4-Lite port clear one edge after the response
  valids, so a master that keeps a valid high into a reset can complete a
  request at the second reset edge, which is then dropped (*Brachium-FTU
  Interface*, section AXI4-Lite Reset). AXI requires the master to drive
  its valids low in reset.
- A stall of 10 cycles followed closely by one of a single cycle can cost up
  to 67 input cycles, more than the per-stall bounds of *Brachium-FTU
  Specification*, section Output Elastic Buffer, add up to.
- The DRC of sign-off samples its windows (448 of 2,236 at the top in run
  W16). The chip's own DRC of the merged GDS covers the rest.
- The slice's own SLVT share is 31.5%, over the specification's 28%; the
  unit's is 26.0%. The slice's part of the IR drop at 1.25 times the peak
  (0.82%) is over its share of 0.6%, while both levels together stay within
  3% (section IR Drop).
- Phase 0 shifts 29.6% of the flops, close to the 30% limit.
- The SRAM views are typical only and the SRAMs have no layout, so their
  timing and power are estimates (section Outline and Layers).

The views of the hand-off are built from the layouts at hand, and must be
built again after any change to them.
