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

The picture is drawn by `make picture` from the routed top level of the
release run, with its cells, the slices and the M7 straps of the supply grid
and without signal wires. The routed slice is in
[doc/images/ftu_slice_route.png](doc/images/ftu_slice_route.png).

## Status

Release **v1.0** is **signed off**. From a clean checkout of commit b35e06f,
`make signoff` built both levels from synthesis to GDS and ran the sign-off
command and every own check: the slice and the top both give **SIGNOFF PASS**
(runs W8 and W9, recorded in [runs/signoff.csv](runs/signoff.csv)), both give
SIGNOFF PASS again under the release bars (`signoff run --release`, runs V1
and V2), and every own check passes (run O3). [signoff/pending](signoff/pending)
is empty. The RTL is frozen (*Brachium-FTU Specification*, section RTL Freeze).
Later commits change documents and records, the hand-off's IR read-back
check and the step that prints `make signoff`'s verdict (which stopped on a
syntax error after every check of the release run had passed; run O3), and
no input of the layouts; the tag `v1.0` marks the commit that records the
release. `make handoff` built every hand-off view in the same clone and
read each back (run F1). The figures below come from those runs, listed in
[runs/README.rst](runs/README.rst).

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| setup at SS, every mode | WNS >= 0 with 22 ps uncertainty | slice +16.5 ps, top +12.2 ps (extracted); flat across the hierarchy +10.2 ps | W8, W9, O3 |
| hold at FF, every mode | WNS >= 0 with 10 ps uncertainty | slice +9.8 ps, top +9.1 ps; flat +12.1 ps | W8, W9, O3 |
| slew, capacitance, fanout | Liberty and SDC limits | 0 pins over at both levels; top worst slew 0.184 ns of 0.32 | W8, W9 |
| sustained throughput | at least 87.5% | 96.9% (`+test=workload`) | W8, W9 |
| latency without backpressure | at most 28 cycles | 27, every bench run and the eight one-element batches included (commit windows left out, see below) | W9, O3 |
| SLVT instances | at most 28% | slice 11.1%, top 6.9%, unit 10.0%, routed | O3 |
| hold buffers | under 7% of cell area | slice 2.04%, top 4.57%, unit 2.75%, routed | O3 |
| slice starting utilization | 62% | 62.0% (62.9% routed) | O3, W8 |
| plain top channels | at most 12 um | 11.88 um | O3 |
| scan chains | at most 400 flops, within 5% | 88 chains of 280 to 287 flops, the longest 2.5% over the shortest, all flushed on the final netlists | O3 |
| flops on one shift edge | at most 30% | 29.6% (phase 0) | O3 |
| static IR drop, slice (sign-off, workload) | 0.6% | VDD 0.423%, VSS 0.423% | W8 |
| static IR drop, top (sign-off, workload, at the bump sites) | 1.8% | VDD 0.913%, VSS 1.119% | W9 |
| static IR drop, both levels (own analysis, 1.25 times peak and shift, SS and FF) | 3% a rail | 1.98% VDD, 1.60% VSS at 1.25 times peak (slice 0.73%, top 1.25%); 0.54% in shift | O3 |
| die area | slice 36,199 um2, top 217,787 um2 | 250.128 x 144.720 um, 512.136 x 425.250 um | W8, W9 |

Closed: the specification, the reference model, the RTL (frozen again after
the batch-end change, which brought the latency of eight one-element batches
from 38 to 27 cycles), the testbench (16 runs at the top, coverage and
mutants passing), the constraints of both levels in the three modes,
synthesis, floorplan, scan, placement, clock trees, routing and GDS of both
levels, the whole sign-off of both levels, the top's power grid (designed
from a current budget and fed at its bump sites in both analyses), the
equivalence proofs of both final netlists, the hand-off views (`make
handoff`, run F1), and the project's own checks of floorplan, SLVT share,
hold-buffer share, chains and shift-edge share, reset (four-state, RTL and
netlists), the scan shift simulation through every chain, flat timing,
latency and IR drop.

Open, with no row in the pending list because no check of sign-off or of the
project fails on them:

- Latency during a table commit: a list that would start in a beat accepted
  while a commit is pending waits until the lanes have drained and the row
  is written, about 25 cycles over the limit (*Brachium-FTU Specification*,
  section Known Limit; design review D6). The bench's latency figure leaves
  commit windows out.
- Sign-off's DRC samples its windows (448 of 2,236 at the top, 78 of 390 in
  the slice); 748,314 markers at the top lie in rules that stock blocks break
  too (mainly the via AUX rules of the grid's via arrays) and are not judged.
- The clock-tree stage's repair still sizes the scan-enable tree down to
  HB1xp67 delay cells that the platform's dont-use pattern bars; the repair
  after routing mends the slews, but the cause is not found.
- The slice's part of the own IR analysis at 1.25 times the peak (0.73%) is
  over the slice's share at the workload (0.6%); the two levels together are
  within 3%.
- Phase 0 carries 29.6% of the flops, close to the 30% limit.
- Synthesis underestimates the input arrival on `dma_len_*`, which sets the
  top's worst setup path (+12.2 ps from `dma_len_length` into the descriptor
  queue).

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

A clean-clone run of `.ci/run` at commit b35e06f passed in 41 minutes, with
the release run beside it on the machine.

`make signoff` rebuilds both levels (about 15 minutes from an empty build
folder), runs the whole sign-off of the slice and then of the top, and runs
every own check on the final layouts (about two hours on 15 cores, most of it
the top's DRC and the IR analysis; the top's run takes up to 22 GB).
It then builds release 1.1, the ECO of the top (`make eco-route`), runs its
sign-off (`make eco-signoff`, configuration `signoff/ftu_top_eco.toml`) and the
top's own checks on its layout (`make eco-own-checks`, results in
`build/checks_eco`), and prints one verdict for the three reports and both
sets of own checks. The own checks read the release's files unless the
`TOP_*` variables in `scripts/checks.mk` name others, and `eco-own-checks`
takes the ECO's layout from `ECO_LAYOUT_DIR` (default `build/ftu_top_eco`).
`make signoff SIGNOFF_FLAGS=--record` also writes the runs' figures to
`runs/signoff.csv`. The release bars are a run of their own, after the record:
`signoff run signoff/ftu_slice.toml --release`, then the same for
`signoff/ftu_top.toml` (the command refuses `--record` with `--release`). `make handoff` builds every view that chip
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
