# Brachium-FTU

Brachium-FTU is the feature transform unit of a recommendation inference
accelerator. It takes ragged feature lists from the DMA engine as a 512-bit
stream of eight elements a beat, bucketizes dense FP32 values (optionally after
log and clamp normalization) or hashes sparse 64-bit IDs into each feature's
table, truncates each list to its maximum length, and sends the indices with
per-list lengths and offsets to the embedding lookup engine. It is built in
ASAP7 for 1.35 GHz at SS, 0.63 V, 100 C: four hardened slices (`ftu_slice`, two
lanes and twelve SRAMs each) in a 2x2 array inside a top level (`ftu_top`) that
holds the distributor, the packer, the output queues, the AXI4-Lite table loader,
a 530-bit pass-through and the clock and scan logic. The specification is
[doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the chip's side is in
[doc/integration.rst](doc/integration.rst).

![The routed top level: four slices with their SRAMs, the north band, the centre channels and the south band with the output buffer and queue SRAMs, under the M7 supply straps](doc/images/ftu_top_route.png)

The picture is drawn by `make picture` from the routed top level, with its
cells, the slices and the M7 straps of the supply grid and without signal
wires. The routed slice is in [doc/images/ftu_slice_route.png](doc/images/ftu_slice_route.png).

## Status

The design is **not signed off**. The slice gives **SIGNOFF PASS** in its
whole sign-off run (W6). The top's whole run (W7) passed 26 checks and failed
three: its IR and DRC checks failed only on pending rows under which nothing
failed any more (drop 0.92% and 1.12% against 1.8%, and no judged DRC
marker), and its electrical check found 21 scan-enable pins with slow slews.
The flow now repairs those after routing, and the slack, electrical and
routing checks pass on the layouts rebuilt with that repair (run E1), but the
top has not had a whole run since. One target stays open: a beat of eight
one-element batches takes 38 cycles against the 28-cycle latency limit. The
RTL is frozen.

The figures come from the runs in [runs/README.rst](runs/README.rst): W6, W7
and the own checks O2 on the layouts of commit c627d24, and E1 on the layouts
of commit 0ef67a3, whose RTL, constraints and flow this commit carries
unchanged. A clean-clone run of the test command at 0ef67a3 passed in 39
minutes.

| target (the specification's) | limit | measured | where |
|---|---|---|---|
| setup at SS, every mode | WNS >= 0 with 22 ps uncertainty | slice +16.5 ps, top +17.4 ps (sign-off, extracted; +20.5 ps in W7); flat across the hierarchy +10.2 ps | runs W6, E1 |
| hold at FF, every mode | WNS >= 0 with 10 ps uncertainty | slice +9.8 ps, top +6.7 ps (sign-off; +9.4 ps in W7); flat +12.1 ps | runs W6, E1 |
| slew, capacitance, fanout | Liberty and SDC limits | slice pass; top pass, worst slew 0.195 ns of 0.32 (21 scan-enable pins over in W7, before the test-port repair) | runs W6, W7, E1 |
| sustained throughput | at least 87.5% | 95.1% (`+test=workload`) | runs W6, W7 |
| latency without backpressure | at most 28 cycles | 27 on the workload and on every directed case but one; a beat of eight one-element batches takes 38 (open) | run O2 |
| SLVT instances | at most 28% | slice 11.1%, top 9.2%, unit 10.6%, routed | runs O2, E1 |
| hold buffers | under 7% of cell area | slice 2.04%, top 4.30%, unit 2.66%, routed | runs O2, E1 |
| slice starting utilization | 62% | 62.0% (62.9% routed) | runs O2, W6 |
| plain top channels | at most 12 um | 11.88 um | run O2 |
| scan chains | at most 400 flops, within 5% | 86 chains of 277 to 287 flops, 2.1% from the mean, all flushed on the final netlists | run O2 |
| flops on one shift edge | at most 30% | 26.6% | run O2 |
| static IR drop, slice (sign-off, workload) | 0.6% | VDD 0.427%, VSS 0.424% | run W6 |
| static IR drop, top (sign-off, workload, at the bump sites) | 1.8% | VDD 0.92%, VSS 1.12% | run W7 |
| static IR drop, both levels (own analysis, 1.25 times peak and shift, SS and FF) | 3% a rail | 2.04% VDD, 1.71% VSS at 1.25 times peak (slice 0.73%, top 1.31%); 0.52% in shift | run O2 |
| die area | slice 36,199 um2, top 217,787 um2 | 250.128 x 144.720 um, 512.136 x 425.250 um | runs W6, W7 |

Closed: the specification, the reference model, the RTL (frozen), the
testbench (12 runs, coverage passing), the constraints of both levels in the
three modes, synthesis, floorplan, scan, placement, clock trees, routing and
GDS of both levels, the slice's whole sign-off (SIGNOFF PASS), the top's
power grid (redesigned from a current budget, fed at its bump sites in both
analyses), DRC inside the slices, flat timing, the hold margin, the
equivalence proofs of both final netlists, the hand-off views (`make
handoff`), and the project's own checks of floorplan, SLVT share, hold-buffer
share, chains and shift-edge share, reset (four-state, RTL and netlists), the
scan shift simulation through every chain, and IR drop.

Open, in [signoff/pending](signoff/pending) with its figure:

- the latency of a beat of eight one-element batches, 38 cycles against 28,
  because an output beat holds one batch and each batch end takes an issued
  cycle of its own. A change that lets beats carry several batch ends has been
  specified and reviewed, and it passes the bench at 27 cycles. Its first
  layout missed setup by 85.6 ps at the top, and a reworked version, which
  meets setup in the flow, has not yet been through the bench and sign-off,
  so it is not in this commit.

Not yet repeated on the layouts of this commit: the top's whole sign-off run
(the repair of E1 changed its routed layout), and the own checks. The flow's
clock-tree repair still sizes the scan-enable tree down to delay cells that
the platform bars; the repair after routing mends what that breaks, but the
cause is not found.

## Building and testing

The test command, which CI runs, is

    make ci

It checks the reference model, runs the four-state reset check, runs the sign-off
command's lock, design, bench, mutant and coverage checks at both levels, takes
both levels at full size from synthesis to GDS, runs the sign-off command's
slack and routing checks on the final layouts, proves the final netlists equal
to the RTL, runs the early sign-off on the placed layouts, holds them to the
floorplan, scan, Vt and hold-buffer targets, and runs the latency check, the
scan shift simulation and flat timing. The function checks run beside the
flow and the layout checks. An own check that fails is open only where
[signoff/pending](signoff/pending) lists it.

`make signoff` rebuilds both levels, runs the whole sign-off of the slice and
then of the top, and runs every own check on the final layouts (about two
hours on 15 cores, most of it the top's DRC and IR analysis; the top's run
takes up to 22 GB). `make signoff SIGNOFF_FLAGS=--record` also writes the
runs' figures to `runs/signoff.csv`. `make handoff` builds every view that chip
integration takes (GDS, netlists, SPEF, SDC by mode and corner, LEF and
Liberty of both levels, SCANDEF and chain tables, IR maps) with a manifest,
and `make picture` draws the pictures above. Single stages are `make slice-place`,
`make top-place`, `make slice-equiv` and so on; a stage is redone only when the
content of its inputs changes. Results go to `build/`.

The project needs the installed sign-off command `signoff` (its verdict
SIGNOFF PASS is the only sign-off), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Verilator and Python 3. The synthesis, layout, simulation
and equivalence tools, and which step each runs, are listed in
[tools/README.rst](tools/README.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | simulation models of the kit's SRAMs (a write replaces the word) and of its clock-gate cell |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC of each level and mode |
| `flow/` | flow configuration and the floorplan, power grid, scan and repair scripts |
| `scripts/` | the project's own checks |
| `designs/`, `signoff/` | sign-off descriptions, configurations, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
| `tools/` | tool bindings and their notes |
