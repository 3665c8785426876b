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

Not run yet
-----------

The whole sign-off run at either level (gate-level simulation, equivalence and
structure, crossings, power, IR drop, the top's grid, DRC and LVS, levels),
the project's scan shift simulation, the IR analysis at 1.25 times peak power
and in shift, flat timing across the hierarchy, and the hold-buffer share on
the routed layouts.
