Runs
====

Every run that decided something is listed here. Timing is at the slow corner
in functional mode with 22 ps of setup uncertainty, from the flow's own
estimate after placement (no clock tree, wires estimated), unless a row says
otherwise. Areas are standard-cell and macro area as the flow reports it.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - note
   * - S1
     - slice
     - synthesis
     - +9 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 21,649
     - 34,525 cells, 3,371 flops at two lanes; one lane gives 16,838 cells
   * - S2
     - top
     - synthesis
     - +1 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 101,957 with slices
     - 35,055 own cells, 10,688 flops
   * - P1
     - slice
     - placement
     - -45
     - n/a
     - n/a
     - n/a
     - n/a
     - 22,488
     - one repair pass, SLVT 30 to 38%
   * - P2
     - top
     - placement
     - -57.9
     - -2,357
     - +0.4
     - n/a
     - n/a
     - 159,099
     - entry builder, descriptor queue and slice outputs
   * - P3
     - both
     - placement
     - +20.2 / +2.3
     - 0 / 0
     - +3.6 / +9.2
     - n/a
     - n/a
     - 22,810 / 159,075
     - 9 and 29 chains, 357 to 384 flops
   * - P4
     - both
     - placement
     - +13.5 / +1.6
     - 0 / 0
     - +3.4 / +1.5
     - n/a
     - n/a
     - 22,995 / 159,050
     - 12 and 38 chains, 277 to 287 flops
   * - B1
     - top
     - bench on the RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - sustained 96.5%, latency 27 cycles on the workload, 31 on a beat
       behind one with four batch ends
   * - B2
     - top
     - bench on the RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - sustained 94.4%, latency 27 cycles on every checked case
   * - B3
     - both
     - bench and mutants on the RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - sustained 95.1%, latency 27; mutants caught: top 30 of 30 and 17 of
       20 in control, slice 30 of 30 and 18 of 20

   * - R1
     - slice
     - GDS, sign-off timing, routing, grid, DRC, LVS
     - +17.8
     - 0
     - +11.2
     - 0 after detailed routing
     - 0
     - 5,491 cells, 36,199 die
     - every mode at SS and FF, extracted
   * - R2
     - top
     - GDS, sign-off timing and routing
     - +28.4
     - 0
     - +7.4
     - 0 after detailed routing
     - 0
     - 8,157 cells, 217,790 die
     - every mode at SS and FF, extracted, slices by their views
   * - W1
     - slice
     - whole sign-off run
     - +9.4
     - 0
     - +9.3
     - 0 after detailed routing
     - 0
     - 5,551 cells, 36,199 die
     - failed structure, gatesim, ir (VSS 0.603%) and record
   * - W2
     - top
     - whole sign-off run
     - +14.6
     - 0
     - +6.8
     - 0 after detailed routing
     - 0
     - 8,477 cells, 217,790 die
     - failed structure, crossings, rtl and ir (10.2%); hold cells 9.94%
   * - H1
     - top
     - global routing, then GDS
     - +1.1 (flow)
     - 0
     - +5.1 (flow)
     - 0 after detailed routing
     - 0
     - 7,975 cells
     - hold repair pads only failing endpoints: hold cells 9.94% to 3.58%
   * - W3
     - slice
     - whole sign-off run
     - +10.2
     - 0
     - +11.7
     - 0 after detailed routing
     - 0
     - 5,580 cells, 36,199 die
     - every check but ir (VDD 0.929%, VSS 0.629%)
   * - I1
     - slice
     - GDS, sign-off power, ir and slack
     - +19.7
     - 0
     - +8.8
     - 0 after detailed routing
     - 0
     - 36,199 die
     - M5 straps 3.888 um apart: VDD 0.379%, VSS 0.456%

   * - W4
     - slice
     - whole sign-off run
     - +19.7
     - 0
     - +8.8
     - 0 after detailed routing
     - 0
     - 5,542 cells, 36,199 die
     - SIGNOFF PASS, commit f3dd41f
   * - W5
     - top
     - whole sign-off run
     - +28.2
     - 0
     - +2.7
     - 0 after detailed routing
     - 0
     - see record
     - every check but ir, commit f3dd41f
   * - O1
     - both
     - own checks on the layouts of W4 and W5
     - -6.7 flat
     - -11.2 flat
     - +3.7 flat
     - n/a
     - n/a
     - n/a
     - scan shift, chains, floorplan, Vt, hold cells, reset and latency
   * - T1
     - both
     - GDS, sign-off slack, flat timing
     - +18.3 / +17.0
     - 0
     - +2.3 / +6.8
     - 0 after detailed routing
     - 0
     - 5,247 / 7,818 cells
     - budgets taken on each stage's wires, no CKINVDC in repairs, last
       repair to 9 ps of hold; flat timing passes
   * - T2
     - both
     - GDS, sign-off slack, flat timing
     - +18.3 / +24.6
     - 0
     - +7.6 / +3.9
     - 0 after detailed routing
     - 0
     - n/a
     - flow extraction with one layer of context
   * - T3
     - both
     - GDS, sign-off slack, flat timing
     - +18.3 / +2.7
     - 0
     - +10.6 / +4.0
     - 0 after detailed routing
     - 0
     - 5,261 cells (slice)
     - last repair to 12 ps of hold
   * - T4
     - top
     - GDS, sign-off slack, flat timing, equivalence
     - +6.5
     - 0
     - +6.9
     - 0 after detailed routing
     - 0
     - 7,964 cells
     - the top's last repair to 20 ps of setup and 14 ps of hold

   * - I2
     - both
     - own IR analysis on the layouts of W4 and W5
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - workload on the simulator, clock nets simulated, SS and FF: slice
       0.794%, top 10.35%, top in shift 3.096%

   * - C1
     - slice
     - GDS, DRC on three draws of windows
     - +5.3
     - 0
     - +10.8
     - 0 after detailed routing
     - 0
     - 36,199 die
     - M5 pairs placed clear of SRAM edges and pins; 4 of 65 moved
   * - W6
     - slice
     - whole sign-off run
     - +16.5
     - 0
     - +9.8
     - 0 after detailed routing
     - 0
     - 5,178 cells, 36,199 die
     - SIGNOFF PASS, commit c627d24, recorded
   * - G0
     - top
     - grid and IR trials on the layout of W5
     - n/a
     - n/a
     - n/a
     - see record
     - n/a
     - n/a
     - own analysis at 1.25 times peak, 1.4% to 0.96% worst over the trials
   * - G1
     - top
     - GDS
     - +15.1 (flow)
     - 0
     - +1.3 (flow)
     - 0 short of tracks
     - 0
     - 160,231 design
     - new grid, M7 0.288 um over the slices
   * - G2
     - top
     - GDS, sign-off ir, own IR analysis
     - -6.3 (flow)
     - -6.3
     - +8.9 (flow)
     - 0 short of tracks
     - 0
     - 160,420 design
     - M7 0.544 um everywhere; sign-off 0.92% VDD, 1.13% VSS; own 1.30%
       and 0.97%, unit 1.91% and 1.65%

   * - W7
     - top
     - whole sign-off run
     - +20.5
     - 0
     - +9.4
     - 0 after detailed routing
     - 0 judged
     - 7,960 cells, 217,787 die
     - 26 checks pass; ir and drc fail only on stale pending rows,
       electrical on 21 scan-enable pins; recorded
   * - O2
     - both
     - own checks on the layouts of W6 and W7
     - +10.3 flat
     - 0 flat
     - +12.0 flat
     - n/a
     - n/a
     - n/a
     - every own check passes but latency (38 cycles for eight batch ends)

The records below give cause and fix for the runs that changed something.

S1 and S2, first synthesis
--------------------------

The slice synthesized to 34,525 cells with two lanes, about half of the plan's
70,000, and to 16,838 with one. ``LANES_PER_SLICE`` stays at 2, the value in
range nearest the plan. The top's own logic came to 35,055 cells. The SRAMs are
17,077 um2 of the slice's 21,649 um2, so the slice core is set by its macros.
The chain counts were first set from these flop counts.

P1 and P2, first placements
---------------------------

A single repair pass at placement left the slice at 30 to 38% SLVT, over the
28% limit. Repair now runs a pass without SLVT, then one with it, and swaps
SLVT cells with 60 ps and then 40 ps of slack back to LVT (``flow/place_repair.tcl``).
At the top the worst paths were the per-feature max_length lookup in the entry
builder (-48 ps), ``dma_len_valid`` to ``dma_len_ready`` behind the 300 ps
input budget (-47 ps) and slice outputs with 454 ps slew into long top nets
(-24 ps). The AXI clock gate was moved out of the channel crossing because its
enable, with a 370 ps budget on ``axi_phase``, missed by 112 ps there.

.. code-block:: text

   worst slack max -57.9
   tns max -2356.8

P3, chain balance
-----------------

With 9 chains a slice and 29 in the top, the top's chains ran 357 to 384 flops,
7.5% apart, which the floorplan check rejects. With 12 and 38 (split 11, 9, 8
and 10 over the four top groups by their flop counts) they run 277 to 287.

P4, chain check through repair inverters
----------------------------------------

After placement repair the slice check failed with
``chain 0 is broken before g_lane[0].u_lane.u_bucket_search.value_key_l6[14]``.
Repair had put an inverter pair (``CKINVDCx16`` and ``INVx2``) on that scan
path. The checks followed only cells whose names start with ``INV`` or ``BUF``,
so the trace stopped at the clock-class inverter. Both chain checks now follow
``CK`` inverters and buffers. Note that repair uses clock-class cells on data
paths, which costs area; it is not barred yet.

B1 and B2, latency behind a slow beat
-------------------------------------

In B1 the latency run failed with ``list 17 element 5: latency 31 cycles``.
The beat buffer took a full beat behind a head with four batch ends, which
needed nine issued cycles, and the second beat waited seven of them. The
packer's flush age of 24 leaves only two cycles of issue delay. ``dma_ready``
now admits a beat only when it will be issued in the cycle after acceptance.
The latency run passes at 27 cycles, and the workload's sustained rate fell
from 96.5% to 94.4%, because some beats wait one input cycle.

==========================  ======  ======
figure                      B1      B2
==========================  ======  ======
``sustained_pct``           96.5    94.4
worst latency, all runs     31      27
==========================  ======  ======

B3, surviving mutants
---------------------

The mutant check passed at both levels but left survivors, each of which got
a better test. The resets run now enters capture mode by the test protocol,
commits table rows and sends lists on the phase-0 pulse, and checks after
leaving test mode that every SRAM kept its rows (the chip-enable gating of
the three wrappers and the phase generator). A beat that fills must leave
exactly 24 cycles after acceptance (the distributor's batch-pending term).
The edges run walks the leading one of the normalization product over every
bit position and tests clamp bounds with every bit at 0 and 1. The AXI master
drives junk while valid is low. The sustained figure moved to 95.1% because
the workload's stimulus changed with the bench.

=========================  ===========  ===========
mutants caught             before       after
=========================  ===========  ===========
top, all modules           28 of 30     30 of 30
top, control logic         15 of 20     17 of 20
slice, all modules         26 of 30     30 of 30
slice, control logic       17 of 20     18 of 20
=========================  ===========  ===========

Five survivors are left, none of which a legal test can show at the ports:
the output buffer's ``read_go`` term only delays the drain restart after a
one-cycle stall (a throughput change the specification does not bound
exactly), the length queue's bank enable and the lane's configuration read
enable only add idle reads (power), the AXI ``write_accept`` inversion is
equivalent because ``awready`` rises only after both valids are seen, and
the slice's own reset is redundant while the top's reset lasts its minimum
of 16 cycles.

R1 and R2, first routed layouts
-------------------------------

Both levels were taken through the clock tree, timing repair at the slow and
fast corners in the three modes, global and detailed routing and the GDS
merge, and the sign-off command's layout and timing checks were run on the
final databases. The top's first detailed routes left router violations
(260 after five rounds) at the centre channel; the routing preparation and the
repair after detailed routing were changed until the router closed with none.
Lines from the sign-off reports:

.. code-block:: text

   ftu_slice
   PASS  slack        54 of 54 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       15 of 15 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   figures: setup_slack_ns=0.017785 hold_slack_ns=0.011164

   ftu_top
   PASS  slack        54 of 54 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       27 of 27 items passed
   figures: setup_slack_ns=0.028423 hold_slack_ns=0.007377

The slice's DRC ran on 78 of its 390 windows, and its 19,842 markers lie in ten
rules that stock blocks break too, which the command does not judge. The top
is timed by the slice's Liberty views, not flat, and its SRAM paths rest on
typical-only views, so they are estimates.

W1 and W2, first whole sign-off runs
------------------------------------

The whole sign-off run was made on both levels' final layouts from the flow of
commit 85a6041. Both passed lock, design, bench, coverage, mutants, equiv,
placement, macros, grid, routing, lvs, slack, clocks, electrical, corners,
parasitics, constrained, exceptions, sdc and power, and the top passed gatesim
too. What failed:

.. code-block:: text

   ftu_slice
   FAIL  structure    5 of 6 items passed
           fail constant_output: 64 constant outputs not listed under [[allow]] ...: out_index[100], ...
   FAIL  gatesim      0 of 24 items passed
           fail synth/test=workload: fails from seed1, seed2, seed3: %Error: ftu_distributor.sv:429: Assertion failed
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 0.60343 % (at most 0.6), 4.22 mV at rebuffer2875 (182.25, 83.7)

   ftu_top
   FAIL  structure    4 of 6 items passed
           fail constant_output: 258 constant outputs not listed under [[allow]] ...: lkp_data[100], ...
           fail unread_input: 4 unread inputs ...: s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
   FAIL  crossings    3 of 4 items passed
           fail unlisted/func: 48 crossings with no [[crossing]] entry: scan_in[47] (asynchronous) to u_slice3.scan_in[11] (clk)
   FAIL  rtl          5 of 6 items passed
           fail registers: 55 of 10689 registers' next states differ from the RTL: u_entry_builder.ent_data[100], ...
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 10.199 % (at most 1.8), 71.4 mV at u_slice3 (387.209, 178.965)

The fixes, each checked in W3 and the final runs:

- The slice's ``out_index`` carried each lane's 32-bit index in a 64-bit field
  with the upper half tied low. The port is now 32 bits a lane, and the top
  zero-extends the index into its lookup slot as before. The remaining
  constant outputs of the top are required by the interface (the upper half of
  each 64-bit lookup slot and bit 0 of the AXI responses, which are only OKAY
  or SLVERR), as are the unread AXI byte-offset bits, and are listed with those
  reasons in ``signoff/ftu_top.toml``.
- The gate-level runs start every flop at random, and the distributor's
  assertions fired at the first clock edge, before the registered reset had
  reached them. The testbench now turns the design's assertions on once both
  resets have passed (``$assertoff`` at time 0, ``$asserton`` after reset).
- The slice scan inputs reach the slices' scan flops straight from the top's
  ``scan_in`` ports. In functional mode those flops take D, so the ports are
  listed as a static crossing.
- Synthesis restructures the entry builder's offset and length registers,
  whose next states then agree with the RTL only from reset on. The
  equivalence check proves the top's final netlist equal to the RTL from reset,
  and the module is listed under ``[[retimed]]``.
- The IR drops are taken up in I1 for the slice and below for the top.

H1, hold cells at the top
-------------------------

On the routed top of W2 hold cells took 9.94% of the top's own cell area,
against the limit of 7%. The global-route repair log showed the cause:

.. code-block:: text

   [INFO RSZ-0046] Found 35 endpoints with hold violations.
   ...
   final |     894 |    3775 |            0 |    +0.2% |   3.645 |   0.000 | u_lenq.u_head.spare_valid[0]/D
   [INFO RSZ-0032] Inserted 3775 hold buffers.

The layout tool's repair also pads endpoints that already meet the hold
margin. It now pads only those that miss it (``tools/hold_repair.tcl``), after
the clock tree and on the global routes, with the same 5 ps margin. On the
same placement the global-route repair then inserted 399 hold buffers for 291
endpoints, and the flow's final hold slack stayed at +1.5 ps or more in every
mode.

==========================  ==========  =========
hold cells, share of area   before      after
==========================  ==========  =========
top, own cells              9.94%       3.58%
unit, slices included       4.81%       2.23%
==========================  ==========  =========

I1, slice IR drop
-----------------

In W3 the slice's drop at the workload's power was 0.929% on VDD and 0.629%
on VSS, against its 0.6% share. The worst points were clock buffers at the
ends of rows beside SRAMs (``clkbuf_leaf_1_clk`` at 31.4, 78.0 um), and the
drop spread over the slice was 1 to 4.5 mV, most of it along the M1 and M2
rails between the M5 straps. That part grows with the square of the strap
spacing. A first attempt at 4.32 um left 56 router violations (end-of-line and
minimum area) at pins beside the new strap positions, since the pin placement
kept clear only of the old ones. The pitch is now 3.888 um, a plan value that
the power grid and the pin placement both read.

==========================  ==========  =========
slice drop at the workload  5.4 um      3.888 um
==========================  ==========  =========
VDD                         0.929%      0.379%
VSS                         0.629%      0.456%
==========================  ==========  =========

Top IR drop
-----------

The top's check loads each slice's whole power (86.6 mW) at one node: its
``ir/VDD.voltage.csv`` has one row for each slice (``u_slice3`` at 387.2,
179.0 um), so about 124 mA enters the top's grid through the vias of one slice
strap, and the drop there reads 10.2%. The slice brings its supply out on 65
straps a rail, each of which the top's M6 straps cross. The top's own cells
read up to 44 mV, and their drop falls with the distance from the slices'
nodes (a mean of 12.6 mV within 75 um of one, 0.7 mV beyond 200 um), so most
of it comes from those point loads. This
is listed as a fault of the check in ``signoff/pending``, and the project's
own IR analysis, which spreads each slice's power over its supply pins,
stands in for it.

W4 and W5, whole sign-off runs at the freeze
--------------------------------------------

Both levels were rebuilt from commit f3dd41f with 8 threads and run whole,
with ``--record``, which wrote their main figures to ``runs/signoff.csv`` for
the record check of later runs.
The slice gives SIGNOFF PASS:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   figures: synth_cells=34282 cell_area_um2=5541.5 power_mw=86.399
            setup_slack_ns=0.019701 hold_slack_ns=0.008792
   SIGNOFF PASS ftu_slice: 27 passed

The slice's DRC ran on 78 of its 390 windows, and its rtl check rests 746 of
12,353 compare points (bucket search flags) on 20,000 random cycles, which the
equivalence check's full proof covers.

The top passes every check but two. Its IR drop stays open (below), and its
DRC found a rule that stock blocks do not break:

.. code-block:: text

   PASS  clocks       27 of 27 items passed
   PASS  levels       1 of 1 items passed
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 8.6903 % (at most 1.8), 60.8 mV at u_slice3 (387.141, 177.529)
   FAIL  drc          3 of 4 items passed
           fail rule/M4.S.2: 40 of 'Min. horizontal spacing between M4 : 40nm' at (66.39, 269.05) in ftu_top, ...
   figures: synth_cells=35230 cell_area_um2=8131.8 power_mw=424.27
            setup_slack_ns=0.028208 hold_slack_ns=0.002666
   SIGNOFF FAIL ftu_top (not signed off): 27 passed; failed: drc; open: ir

The DRC markers lie inside the slices, at 66.39 um from each slice's west
edge (east edge in the mirrored column), in rows 2.3 um apart. There the
slice's M5 supply strap at 66.396 um, one of those that I1 added, lies over
the right edge of the lane-0 SRAM ``g_boundary[1]``, whose M4 pins end at
66.454 um. The slice's own run checked 78 of its 390 windows and none of them
held the markers. The strap pitch or offset must keep every strap clear of
the SRAM pin edges, which the next layout of the slice takes up; until then
the rule stands in ``signoff/pending``. The top's hold slack of +2.7 ps is less
than the 5 ps that the flow's repair keeps in hand; the flow's own final report
reads +3.7 ps on its extraction.

O1, the project's own checks
----------------------------

On the layouts of W4 and W5 (``make own-checks``):

================================  =========================================================
check                             result
================================  =========================================================
``slice-check``, ``top-check``    pass: slice 62.3% (63.2% after placement), die 512.136 x
                                  425.250 um, channels up to 11.880 um
``slice-targets``                 pass: SLVT 21.5%, hold cells 2.49%, chains 280 to 281
``top-targets``                   pass: SLVT 9.5% (unit 18.4%), hold cells 4.53% (unit
                                  3.04%), 86 chains of 277 to 287, shift edge 26.6%
``reset-xcheck``, netlist         pass: no control output unknown after reset, RTL and
                                  synthesized netlists, idle inputs at 0 and unknown
``scan-shift``                    pass: 86 chains, 24,170 flops, 1,842 shifts; no edge at
                                  any slice clock or group root across the ``scan_en``
                                  switches, one at the capture; 0 of 54 SRAMs enabled
``flat-timing``                   fail: func at SS -6.7 ps on ``pool_out[50]`` and
                                  ``pool_out[462]``; every other mode and corner passes,
                                  hold +3.7 ps worst
``latency``                       open: 27 cycles, and 38 for a beat of eight batch ends
``ir``                            fail: see below
================================  =========================================================

The flat miss is on the second pass-through stage, whose flops are clocked
58 ps after the mean arrival of ``clk`` (436 against 378 ps at SS). The port
budgets count from a register near that mean, which each session finds again.
The repair after detailed routing read its constraints before extracting the
wires, took the budgets from a register about 35 ps later, and saw +28.4 ps,
so it did not repair these two paths; the top's sign-off also reads +28.2 ps.
The fix is to read the constraints again once the wires are extracted, so
that the repair holds the same budgets as the flow's final report. The scan
run has no delays, so a glitch from delay on the clock mux selects is not
shown.

The IR analysis (``make ir``) ran on the layouts of W2, before the slice's
strap change of I1, with the busiest 1,000 cycles of the workload simulated
on the final netlists, cell power scaled by 1.25 and the SRAMs at 1.25 times
their specified power, and with the scan shift simulation's activity in
shift. Bumps are points on the M9 straps, 50 um apart on each rail. Each
level is held to its sign-off share.

==========  ========  =========  ==============  ==============  ===========
level       workload  power      VDD             VSS             limit
==========  ========  =========  ==============  ==============  ===========
slice       func      58.1 mW    1.197%          1.195%          0.6%
top         func      302.2 mW   11.50%          10.71%          1.8%
slice       shift     8.0 mW     0.231%          0.233%          0.6%
top         shift     46.8 mW    2.494%          1.806%          1.8%
==========  ========  =========  ==============  ==============  ===========

At the top the solver feeds each slice's current in at the middle of each of
its pin straps, which overstates the drop at the slices. The top's own cells
alone read 8.9% on VDD and 7.9% on VSS, and 8.0% on VDD with every M9 strap
held ideal, so the top's grid above M6 (M7 straps of 0.544 um every 25 um,
M8 and M9 of 1.6 um every 25 and 50 um, about 0.48 A) does not meet its share
and needs a redesign. The slice's figure is from its old 5.4 um straps; I1
read 0.38 to 0.46% at the workload with the new ones. The workload run uses
Verilator directly for the gate-level simulation, where the project's
simulator was not tried.

T1 to T4, the flow's timing against sign-off
--------------------------------------------

The port budgets count from the register nearest the mean clock arrival, and
each mode's constraints pick that register when they are read. Every repair
from the clock tree on read them before its wires were estimated or
extracted, and the scenes of the shift and capture modes got no wires at all.
After detailed routing the repair therefore took its budgets from a register
35 ps later than the final report did, and passed the two pass-through outputs
that flat timing failed:

.. code-block:: text

   route_before_repair slow           setup     28.4 tns        0.0
   final slow           setup     -6.5 tns      -10.8
   pool_out[50] (output)                 849.97  856.51   -6.55 (VIOLATED)

Each repair now makes every scene first, estimates or extracts its wires, and
reads the constraints after that (``flow/modes.tcl``). With the budgets right
from the clock tree on, the pass-through outputs met by 62 ps in the flow's
final report of T1, and flat timing passed in every mode.

The second pass-through stage was not clocked late. Its registers' latency,
midway between early and late arrival, was 405.6 ps at SS against a mean of
408.4 ps over the top's registers, so its branch of the tree was left as it
was. The 58 ps of O1 is the launch at its late arrival (436 ps) against the
reference register's early arrival (377 ps), that is the 5% derates on two
branches that share only 99 ps of tree. The path itself is long because
placement put the stage at x = 306 um of 512, about 206 um from its pins on
the east edge, behind four buffers (330 ps of the 420 ps from clock to pin).
Sign-off read +64 ps on the same path, because it takes the reference
register's late arrival for an output's capture where the flow's timer takes
the early one.

Sign-off extracts the wires again and times them with its own delay
calculator. On the slice of T1 its wire capacitance was 13% below the flow's
at the median, and its hold at FF up to 10.7 ps worse, at the delay cell
behind ``in_position[13]`` (load 6.65 fF against 8.65 fF):

.. code-block:: text

   flow:     13.0   slack (MET)   g_lane[0].u_lane.position[0][13]$_DFF_P_/D
   sign-off:  2.3   slack (MET)

Extracting with one layer of context (``-context_depth 1``) brought the median
to 6% and the slice's hold within 4 ps. The repair after detailed routing and
the final report now extract so, and the final report replaces the SPEF that
flat timing reads. The final report had also timed its functional scenes on
the stock extraction, because a SPEF read under a name reaches only scenes
made after it. Clock branches still time up to 17 ps slower in sign-off at
the top, which T2 and T3 showed at the transport registers beside the slices
(hold at FF +3.9 and +4.0 ps in capture mode), and a DMA input path read 15 ps
less setup there. The last repair therefore keeps 12 ps of hold in the slice,
and 14 ps of hold and 20 ps of setup at the top (T4). The other causes looked
for moved nothing: a one-corner session read the same fast-corner hold as the
flow's two-corner report to 0.01 ps, ASAP7 has one set of extraction rules
for both corners, the constraints propagate every clock, and the slice's
views were already written one corner a session.

Repairs had put clock-class inverters on data and scan paths (three
``CKINVDC`` cells in the slice, two in the top). They are barred from every
repair now, and the routed layouts hold none. The flow repeated every stage
bit for bit from the same inputs in these runs, so each experiment was judged
on the stage that it changed, and a rebuild of both levels from the final
settings gave the layouts of T3 (slice) and T4 (top) again.

=============================================  ==============  ======  ======
figure                                         W4, W5, O1      T1      T4
=============================================  ==============  ======  ======
slice sign-off setup, SS, every mode (ps)      +19.7           +18.3   +18.3
slice sign-off hold, FF, every mode (ps)       +8.8            +2.3    +10.6
top sign-off setup, SS, every mode (ps)        +28.2           +17.0   +6.5
top sign-off hold, FF, every mode (ps)         +2.7            +6.8    +6.9
flat setup, worst mode and corner (ps)         -6.7            +8.7    +14.1
flat hold, worst mode and corner (ps)          +3.7            +9.1    +12.1
SLVT, slice / top / unit                       21.5 / 9.5 /    9.7 /   9.6 /
                                               18.4%           8.8 /   8.3 /
                                                               9.5%    9.3%
hold cells, slice / top / unit                 2.49 / 4.53 /   1.85 /  2.10 /
                                               3.04%           3.50 /  5.03 /
                                                               2.29%   2.90%
CKINVDC cells, slice / top                     3 / 2           0 / 0   0 / 0
router violations, slice / top                 0 / 0           0 / 0   0 / 0
=============================================  ==============  ======  ======

The slice's figures under T4 are from its layout of T3, which T4 did not
change. Sign-off was run with ``--only slack`` on both levels, and the
equivalence check passed on both final netlists; the whole sign-off run, its
DRC, LVS and IR checks, the record of ``runs/signoff.csv`` and the top's
``levels`` check, which needs a whole run of the slice on its new GDS, were
not repeated. The top's sign-off setup fell from +28.2 to +6.5 ps, at
``dma_valid`` into the distributor's head count, which the flow reads 15 ps
better than sign-off does.

I2, power of the IR analysis
----------------------------

Run O1 gave the slice 58.1 mW at 1.25 times the peak, while the sign-off
run W4 read 86.4 mW at the workload, so one of the two counts was suspect.
The sign-off's power check was run again on the slice of W4
(``signoff run signoff/ftu_slice.toml --only power``):

.. code-block:: text

   pass total: 86.4 mW on the run test=workload, mode func, corner TT
   figures: power_mw=86.399 clock_power_mw=3.2521 sequential_power_mw=6.8936
            combinational_power_mw=8.6465 macro_power_mw=67.606 workload_ns=4785.7

Its cells draw 18.8 mW and its SRAMs 67.6 mW. Each of the twelve SRAMs
carries 3.77 mW from the kit's view, whose internal power sits on the clock
pin and so counts in every cycle, and sign-off adds the specified 2.0 or
1.6 mW to that. The own scripts, at TT over 6,400 of the workload's 6,458
cycles, give 18.6 mW of cells and the same 45.2 mW from the views, so the two
counts of the logic agree. The rest of the difference is the window and the
corner. The first 3,200 cycles load tables with the lanes idle, and the
busiest 1,000 cycles draw 29.3 mW of cells at TT. The comparison is tabled in
*Brachium-FTU Specification*, section Power and IR Drop.

Four faults of the own analysis were found and fixed on the way:

- Clock nets took their activity from the constraints. In shift these carry
  the 1 GHz test clock on nets that the phase gates pulse at 250 MHz, and
  the top's cells drew 14.5 mW where the scan shift simulation gives
  12.5 mW. On the same layout at SS the top's shift drop fell from 3.068% to
  2.964% on VDD. Every net now takes its simulated activity, clock nets
  included.
- The slice's activity came from ``u_slice0`` whatever the window found.
  It now comes from the busiest copy, in the workload and in shift.
- A window could take in the run's last, partial bucket and reach past the
  end of the run. It no longer can.
- The analysis ran at SS alone, but the worst corner differs by case, as the
  table shows. It now runs at SS and at FF.

The workload now runs on the project's simulator, whose netlist run takes
four minutes. On four threads ``make ir`` took 29 minutes for one corner
with both simulations and their activity files, and 33 minutes for both
corners with those at hand. Each report names the window, scope and VCD of
its activity:

.. code-block:: text

   workload         shift (shift: the scan shift simulation of the final netlists)
   activity         1200.0 ns from 6186.0 ns of scan_shift.dut.u_slice1 in .../scan/ftu_top_shift.vcd

==================  ================  ================  ================
case                O1 (layouts W2)   I2, SS            I2, FF
==================  ================  ================  ================
slice, power        58.1 mW           59.2 mW           76.0 mW
slice, drop         1.197% VDD        0.744% VDD        0.781% VDD
                    1.195% VSS        0.746% VSS        0.794% VSS
top, power          302.2 mW          305.4 mW          404.3 mW
top, drop           11.50% VDD        10.35% VDD        8.94% VDD
                    10.71% VSS        9.51% VSS         8.20% VSS
slice shift, drop   0.231% VDD        0.200% VDD        0.203% VDD
top shift, power    46.8 mW           46.6 mW           66.7 mW
top shift, drop     2.494% VDD        2.964% VDD        3.096% VDD
                    1.806% VSS        2.177% VSS        2.275% VSS
==================  ================  ================  ================

On TT the slice read 0.735% VDD and 0.746% VSS, below the worse of SS and
FF. The slice still misses its 0.6% share at 1.25 times the peak in both
corners, and the top misses its 1.8% in every case, so ``ir_drop`` stays
in ``signoff/pending``. Each new check was seen to fail on a bad input: a
nets file of 20,000 of the slice's 46,982 nets (42.6% annotated, under 95%),
a power file without its activity line, a shift VCD older than the
netlists, a slice copy missing from the VCD, a bench run of an unknown test
and a simulator time limit of 1 s. For the top, W5's 424.3 mW less four
slices of 86.4 mW and six SRAMs of 32.6 mW leaves 46.1 mW of cells, against
46.9 mW from the own scripts at TT over the whole run. That split of W5
assumes the SRAM views' power of the own run, since the top's power check
was not run again.

C1, slice straps off the SRAM edges
-----------------------------------

Run W5 found 40 M4 spacing markers inside the slices, where the slice's M5
strap at 66.396 um crossed the right edge of an SRAM whose M4 supply bars
end 48 nm inside it. The via on the last 10 nm of each bar left a 36 nm M4
notch. The slice's power-grid script now finds the placed SRAMs' side edges
and the M5 pins by query and places each strap pair as a stripe of its own,
0.2 um clear of every edge and 0.15 um clear of every pin, moved by whole
tracks to the nearer clear side (``plan_slice_straps`` in ``flow/plan.tcl``).
Four of the 65 pairs moved: 66.396 to 66.684 um, 101.388 to 102.924 um
(clear of the lane-0 input pins as well), 167.484 to 167.676 um and 233.580
to 233.628 um.

The slice's DRC draws 78 of its 390 windows. It was run on the new layout
with the default draw and with ``--seed 1`` and ``--seed 2``. The three draws
covered about 117 distinct windows, and none had a marker outside the rules
that stock blocks break too. The top's DRC in W7 checks the slices inside the
top as well.

=================================  ==============  ==============
figure                             W4, W5          C1, W6
=================================  ==============  ==============
pair at the lane-0 SRAM edge (um)  66.396          66.684
M4.S.2 markers in the top's DRC    40              see W7
slice DRC, judged markers          0 (78 windows)  0 (3 draws)
slice IR drop, VDD / VSS           0.379 / 0.456%  0.427 / 0.424%
=================================  ==============  ==============

W6, the slice's whole sign-off run
----------------------------------

The slice was rebuilt at commit c627d24 with 8 threads, with the strap rule
of C1 and the repair and extraction settings of T1 to T4, and run whole with
``make slice-signoff SIGNOFF_FLAGS=--record``:

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD 0.42657 % (at most 0.6), 2.99 mV at rebuffer2597 (67.743, 83.97)
         drop/VSS 0.42386 % (at most 0.6), 2.97 mV at clkbuf_leaf_58_clk (68.472, 82.62)
   PASS  drc          3 of 3 items passed
         note: the deck ran on 78 of the die's 390 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS ftu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +16.5 ps at SS and hold +9.8 ps at FF, power 86.0 mW at the
workload, utilization 62.9% after routing. The worst drop sits beside the
moved pair at 66.684 um, whose gap to the next pair grew to 4.2 um.
=======
G0, G1 and G2, the top's power grid
-----------------------------------

The grid of W5 fed the slices through M7 straps of 0.544 um every 25 um and
single M8 and M9 straps of 1.6 um every 25 and 50 um a rail, so the top's
drop was 8.7% at sign-off and 8.9% at the top's own cells in O1. The solver
of both analyses draws a slice's current at the middle of each of its 65 pin
straps, joined to one node, so every slice feeds the grid along a line across
its middle. With M6 every 10.8 um that line lay up to 4.9 um of thin M5 from
the nearest M6 strap. Two faults of the old grid came out on the way. The
north band held only 27 of its 47 M5 straps a rail, because straps that
reached into the slices' open top rows were dropped whole, and the own
analysis took each bump as a single point on an M9 strap while sign-off held
every M9 strap ideal.

The grid was redesigned from the current budget in *Brachium-FTU
Specification*, section Current Budget, and sized in trials (G0) that rebuilt
it on the routed database of W5, its signal wires removed, with W5's own
activity:

.. list-table::
   :header-rows: 1

   * - trial
     - top VDD
     - top VSS
     - route excess
   * - M8 and M9 of 2.0 um every 6 um, M7 every 5 um, M5 every 3.888 um,
       M6 pairs at the slices' middles
     - 1.38%
     - 1.05%
     - 324
   * - north band back to M5 and M6 every 10.8 um
     - 2.10%
     - 1.72%
     - 98
   * - north band M5 every 3.6 um
     - 1.15%
     - 1.45%
     - 199
   * - 0.544 um middle pair, M7 of 0.288 um over the slices
     - 0.90%
     - 1.21%
     - 182
   * - M8 every 6.48 um, a pair at each middle
     - 1.00%
     - 1.11%
     - n/a
   * - an M9 strap 1 um beside each bump centre
     - 0.97%
     - 1.10%
     - 245
   * - M7 of 0.544 um over the slices
     - 0.91%
     - 0.96%
     - n/a

The route excess is the global router's count of tracks over its adjusted
capacity on the placement of W5 (97 with the old grid); no edge was short of
tracks. In the north band the 530 pass-through wires fill M4 and M6, and the
denser M5's via stacks raise the excess there, so M6 keeps only the pin-side
pairs in that band. M7 of 0.544 um over the slices raised the vertical excess
over them from 4 to 11 on G1's placement and saved 0.9 mV, so G2 uses it
everywhere. G2 is the layout of commit 193aab1, and G1 differed from it only
in the M7 over the slices.

.. code-block:: text

   G2, sign-off ir with the slices at 86.4 mW each
   pass drop/VDD: 0.921 % (at most 1.8), 6.45 mV at u_slice3 (387.141, 177.529)
   pass drop/VSS: 1.1286 % (at most 1.8), 7.9 mV at u_slice0 (124.912, 333.272)
   G2, make ir, 1.25 times the peak
   drop VDD     8.218 mV   1.304 %  limit 1.80 %  at hold20289 (147.1, 424.7)
   drop VSS     6.093 mV   0.967 %  limit 1.80 %  at u_slice0 (124.9, 333.3)
   unit VDD     1.911 %  (this level 1.304 %, level below 0.607 %)  limit 3.0 %
   unit VSS     1.645 %  (this level 0.967 %, level below 0.678 %)  limit 3.0 %
   G2, global route
   [INFO GRT-9038] Overflow: 267 tracks on 259 gcell edges, 0 edges short of tracks.

=========================================  =====================  ===================
figure                                     before                 G2
=========================================  =====================  ===================
sign-off drop at the workload, VDD / VSS   8.69% / 8.76% (W5)     0.92% / 1.13%
own, top at 1.25 x peak, VDD / VSS         11.50% / 10.71% (O1)   1.30% / 0.97%
own, top's own cells at 1.25 x peak, VDD   8.9% (O1)              1.30%
own, top in shift, VDD / VSS               2.494% / 1.806% (O1)   0.392% / 0.359%
own, slice at 1.25 x peak, VDD / VSS       0.744% / 0.746%        0.607% / 0.678%
global route, tracks over capacity         134 (W5)               267
router violations                          0 (W5)                 0
flow's final setup slack, slow             -6.5 ps (W5)           -6.3 ps
flow's final hold slack                    +3.7 ps (W5)           +8.9 ps
=========================================  =====================  ===================

The slice's figure before is W4's slice fed at the M6 crossings of W5. The
flow's final setup miss is on ``pool_out[414]`` (``pool_out[50]`` in W5),
the pass-through case of O1. G1 read +15.1 ps there, so the miss follows the
placement, not the grid. On G2 the sign-off's grid, routing, slack and
electrical checks pass, with setup +11.1 ps and hold +7.9 ps (W5: +28.2 and
+2.7 ps), no router violation and every supply pin and shape connected.

Left open or unchecked. The top's ``--only ir`` run found no sign-off run of
the slice in the build folder and loaded the slices with no power, which read
0.74% and 0.62%. The figures above come from a run whose configuration, kept
outside the project, adds the slice's 86.4 mW from the slice's own power
check on this build, as W5's whole run did. The pending rows of the top's IR
drop now have nothing failing under them and can go. The slice's own analysis
is over its 0.6% share (0.607% and 0.678%) at a point inside the slice, whose
straps are its own. The SRAM power is the specified figure, so every drop is
an estimate. The slice's stage stamps were advanced by hand for the new
plan values, which only the top reads, so G1 and G2 use the slice of W4. The
sign-off DRC was not run whole. A run stopped after 74 of its 448 windows,
which held M4.S.2 (the slice's open fault) and the classes that W5's whole run
passed, and no V6, V8, M8 or M9 spacing fault; the kit's deck on four windows
cut from the bands, a channel and a slice's middle found none either.

W7, the top's whole sign-off run
--------------------------------

The top was rebuilt with the grid of G2, the slice of W6 and the repair and
extraction settings of T1 to T4 (8 threads, layouts of commit c627d24), and
run whole with ``make top-signoff SIGNOFF_FLAGS=--record``. A first attempt
was killed by the kernel for lack of memory while other runs shared the
machine; the run below was restarted with fewer runs beside it.

.. code-block:: text

   PASS  slack        54 of 54 items passed
   FAIL  electrical   13 of 19 items passed
         fail slew/func/SS: 21 pins over; worst u_return3.data_stage[0][49]$_DFF_P_/SE 0.4934 ns (at most 0.32)
   FAIL  ir           2 of 4 items passed
         fail pending/drop/VDD: nothing fails under the pending row ftu_top:ir:drop/VDD: remove the row
         note: static, with ideal supplies: VDD at the 459 points of power.sources
   FAIL  drc          3 of 4 items passed
         fail pending/rule/M4.S.2: nothing fails under the pending row ftu_top:drc:rule/M4.S.2: remove the row
         note: the deck ran on 448 of the die's 2236 windows; --seed draws others
   PASS  levels       1 of 1 items passed
   SIGNOFF FAIL ftu_top (not signed off): 26 passed; failed: ir, drc, electrical

The IR check now feeds the grid at the bump sites and reads 0.92% on VDD and
1.12% on VSS against 1.8%, with each slice loaded by its power from W6. The
DRC's windows held no M4.S.2 marker and no judged marker at all. Both rows
left ``signoff/pending``. The deck's windows are drawn at random, so this run
covered 448 of the 2,236, the slices' interiors among them. The stock
classes that the command does not judge grew from 146,807 to 742,554 markers,
almost all in the via rules of the new grid's arrays (V7.M8.AUX.2 from 20,216
to 483,433, V6.M7.AUX.2 from 2,070 to 86,501), classes that the command
notes stock blocks break too.

The slew misses sit on the scan-enable tree. The clock-tree stage's repair
sized its buffers down to HB1xp67 delay cells, since case analysis holds
``scan_en`` in every mode and the tree carries no timing there, and no
repair after it sees their slews. Run E1 repairs them after routing.

O2, the project's own checks
----------------------------

On the layouts of W6 and W7 (``make own-checks``):

================================  =========================================================
check                             result
================================  =========================================================
``slice-check``, ``top-check``    pass: slice 62.0%, channels up to 11.880 um
``slice-targets``                 pass: SLVT 11.1%, hold cells 2.04%, chains 280 to 281
``top-targets``                   pass: SLVT 10.0% (unit 10.8%), hold cells 5.52% (unit
                                  3.00%), 86 chains of 277 to 287, shift edge 26.6%
``reset-xcheck``, netlist         pass: no control output unknown after reset
``scan-shift``                    pass: every chain flushed on the final netlists
``flat-timing``                   pass: setup +10.3 ps (func, SS), hold +12.0 ps (FF)
``ir``                            pass: both levels 2.041% VDD, 1.712% VSS at 1.25 times
                                  peak (FF); 0.519% and 0.435% in shift
``latency``                       open: 27 cycles, and 38 for a beat of eight batch ends
================================  =========================================================

The own IR analysis ran at SS and FF with the workload simulated on the
final netlists and the bump sites of ``signoff/ftu_top.bumps.toml``. The
specification's 3% holds for both levels together, and each level's part is
reported against its share:

=========================  ===================  ===================
case (worst corner)        slice part           top part
=========================  ===================  ===================
1.25 times peak, VDD (FF)  0.730% (share 0.6%)  1.311% (share 1.8%)
1.25 times peak, VSS (FF)  0.691%               1.021%
shift, VDD (FF)            0.130%               0.389%
shift, VSS (FF)            0.112%               0.323%
=========================  ===================  ===================

The slice's part at 1.25 times peak is over its 0.6% share, which is the
sign-off limit at the workload, where W6 reads 0.427%. Its worst node is the
corner of the row beside the strap pair moved off the SRAM edge at 66.684 um.
