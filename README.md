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

The design is **not signed off**. Both levels are synthesized at full size,
placed on their floorplans, given clock trees, routed and streamed to GDS at
740.7 ps, and the sign-off command's timing, clock, electrical, placement,
macro and routing checks pass on both final layouts; the slice's grid, DRC and
LVS pass too. The whole sign-off run (gate-level simulation, equivalence and
structure checks, crossings, power and IR, the top's DRC and LVS, and the
levels check) has not been run yet, nor have the project's scan shift
simulation and IR analysis. The figures below come from the runs in
[runs/README.rst](runs/README.rst), made at the commit that carries this
README.

| target (the specification's) | limit | measured | where |
|---|---|---|---|
| setup at SS, every mode | WNS >= 0 with 22 ps uncertainty | slice +17.8 ps, top +28.4 ps, routed, extracted, three modes | runs R1, R2 |
| hold at FF, every mode | WNS >= 0 with 10 ps uncertainty | slice +11.2 ps, top +7.4 ps, routed, extracted, three modes | runs R1, R2 |
| sustained throughput | at least 87.5% | 95.1% (`+test=workload`) | run B3 |
| latency without backpressure | at most 28 cycles | 27 on the workload and on every directed case but one; a beat of eight one-element batches takes 38 (open) | run B3 |
| SLVT instances | at most 28% | 19.7% slice, 0.3% top, 15.4% unit, after placement | run P4 |
| hold buffers | under 7% of cell area | not measured on the routed layouts yet | |
| slice starting utilization | 62% | 62.0% (63.5% after placement) | run P4 |
| plain top channels | at most 12 um | 11.88 um | run P4 |
| scan chains | at most 400 flops, within 5% | 86 chains of 277 to 287 flops, 2.1% from the mean | run P4 |
| flops on one shift edge | at most 30% | 26.6% | run P4 |
| static IR drop | 3% a rail at 1.25 times peak | not measured | |

Closed: the specification, the reference model, the full RTL, the testbench
(12 runs), the constraints of both levels in the three modes, synthesis,
floorplan, power grid, scan insertion, placement, clock trees, routing and GDS
of both levels, the equivalence proofs of both final netlists against the RTL,
and the project's own checks of SLVT share, chains and shift-edge share,
floorplan and reset.
Open items stand in [signoff/pending](signoff/pending) with their figures.

## Building and testing

The test command, which CI runs, is

    make ci

It checks the reference model, runs the four-state reset check, runs the sign-off
command's lock, design, bench and mutant checks at both levels, takes both
levels at full size from synthesis to GDS, runs the sign-off command's slack
and routing checks on the final layouts, proves the final netlists equal to the
RTL, runs the early sign-off on the placed layouts, and holds them to the
floorplan, scan and Vt targets. Single stages are `make slice-place`,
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
