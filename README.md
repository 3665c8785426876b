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

![The placed top level: four slices, the north band, the centre channels and the south band with the output buffer and queue SRAMs](doc/images/ftu_top_place.png)

The picture is drawn by `make picture` from the placed top level.

## Status

The design is **not signed off**. The RTL is frozen. Both levels are
synthesized at full size, placed, given clock trees, routed and streamed to
GDS at 740.7 ps. The whole sign-off run was made on the layouts of commit
f3dd41f, where the slice gave **SIGNOFF PASS** and the top passed every check
but two: its IR drop, and its DRC, which found an M4 spacing fault inside the
slices that the slice's own sampled DRC missed (below). Later repair and
extraction settings rebuilt both layouts (runs T3 and T4), and on these only
the command's timing checks and the equivalence proofs were run. The figures
come from the runs in [runs/README.rst](runs/README.rst): those of timing,
SLVT and hold cells from T3 and T4, the others from the runs at f3dd41f.

| target (the specification's) | limit | measured | where |
|---|---|---|---|
| setup at SS, every mode | WNS >= 0 with 22 ps uncertainty | slice +18.3 ps, top +6.5 ps (sign-off, extracted); flat across the hierarchy +14.1 ps | runs T3, T4 |
| hold at FF, every mode | WNS >= 0 with 10 ps uncertainty | slice +10.6 ps, top +6.9 ps (sign-off); flat +12.1 ps | runs T3, T4 |
| sustained throughput | at least 87.5% | 95.1% (`+test=workload`) | run B3 |
| latency without backpressure | at most 28 cycles | 27 on the workload and on every directed case but one; a beat of eight one-element batches takes 38 (open) | run O1 |
| SLVT instances | at most 28% | slice 9.6%, top 8.3%, unit 9.3%, routed | runs T3, T4 |
| hold buffers | under 7% of cell area | slice 2.10%, top 5.03%, unit 2.90%, routed | runs T3, T4 |
| slice starting utilization | 62% | 62.3% (63.2% after placement) | run O1 |
| plain top channels | at most 12 um | 11.88 um | run O1 |
| scan chains | at most 400 flops, within 5% | 86 chains of 277 to 287 flops, 2.1% from the mean, all flushed on the final netlists | run O1 |
| flops on one shift edge | at most 30% | 26.6% | run O1 |
| static IR drop, slice | 0.6% at the workload (sign-off) | VDD 0.379%, VSS 0.456% | run W4 |
| static IR drop, top | 1.8% at the workload (sign-off); 3% a rail over both levels at 1.25 times peak and in shift (own) | sign-off 8.69% VDD, 8.76% VSS; own analysis 8.9% at the top's own cells at 1.25 times peak, 2.49% in shift (open) | runs W5, O1 |

Closed: the specification, the reference model, the RTL (frozen), the
testbench (12 runs, coverage passing), the constraints of both levels in the
three modes, synthesis, floorplan, scan, placement, clock trees, routing and
GDS of both levels, the slice's whole sign-off (SIGNOFF PASS), every check of
the top's sign-off but IR drop and DRC, the equivalence proofs of both final
netlists against the RTL, and the project's own checks of floorplan, SLVT
share, hold-buffer share, chains and shift-edge share, reset (four-state, RTL
and netlists) and the scan shift simulation through every chain.

Open, each in [signoff/pending](signoff/pending) with its figure:

- the top's power grid above M6, whose drop misses the top's 1.8% share: the
  command reads 8.69% (its loading of each slice's power at one node
  overstates that), and the project's own analysis reads 8.9% at the top's
  own cells at 1.25 times the peak and 2.49% in shift;
- 40 DRC markers (M4 spacing) inside the slices, where one of the slice's M5
  supply straps lies over the pin edge of an SRAM;
- the latency of a beat of eight one-element batches, 38 cycles against 28.

## Building and testing

The test command, which CI runs, is

    make ci

It checks the reference model, runs the four-state reset check, runs the sign-off
command's lock, design, bench, mutant and coverage checks at both levels, takes
both levels at full size from synthesis to GDS, runs the sign-off command's
slack and routing checks on the final layouts, proves the final netlists equal
to the RTL, runs the early sign-off on the placed layouts, holds them to the
floorplan, scan, Vt and hold-buffer targets, and runs the latency check, the
scan shift simulation and flat timing. An own check that fails is open only
where [signoff/pending](signoff/pending) lists it.

`make signoff` rebuilds both levels, runs the whole sign-off of the slice and
then of the top, and runs every own check on the final layouts (about two
hours on 15 cores, most of it the top's DRC). `make handoff` collects the views
that chip integration takes. Single stages are `make slice-place`,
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
