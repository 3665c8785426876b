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

![The placement of release 1.1's top: the top's own cells in blue in the north band, the centre channels and the south band, the four slices with their cells and twelve SRAMs each, the top's six SRAMs in the south band, and the M8 supply straps as thin red centre lines](doc/images/ftu_top_place.png)

The picture is drawn by `make picture` from the final layout of release 1.1,
without fill, decap and tap cells, at 0.5 um a pixel. The M8 straps of the
top's grid, 2 um wide on a pitch of about 3.3 um, are drawn as their centre
lines so that they do not hide the cells. The routed slice is in
[doc/images/ftu_slice_route.png](doc/images/ftu_slice_route.png).

## Status

Two releases are kept. Release 1.0 is the design as first signed off, with
its layouts at commit b35e06f and its records at commit b376dbc. Release 1.1
changes how the top takes a table commit (*Brachium-FTU Specification*,
section Tables and Commits) by a functional ECO on release 1.0's routed top:
the RTL change is the patch `eco/ftu_top_commit.patch`, and a scripted stage
brings it into the routed database (`make eco-route`, scripts in `flow/eco/`).
The slices are release 1.0's. The figures of release 1.1 below come from the
commit that holds this README, and the runs that made them are named in the
table ([runs/README.rst](runs/README.rst)).

Release 1.1 is signed off. Its whole sign-off run W11 says SIGNOFF PASS
(30 checks, among them slack in every mode at SS, TT and FF, frozen ports,
pins, pin order and outline against release 1.0, equiv against the ECO's
synthesis and rtl against the patched RTL, gate-level simulation, bench,
coverage, mutants, DRC, LVS, the grid, IR, power, routing and the ECO's
cells-added goal), and every own check passes on its layout (run O5).
Under the release bars (`signoff run signoff/ftu_top_eco.toml --release`,
run V3, on the committed patch) it says SIGNOFF PASS too, with 31 checks
passed, the record among them, every mutant of the design caught and 18 of
20 control mutants.

Release 1.0 is no longer signed off at the top. The testbench's commits run,
added since, counts the latency of every element with table commits under
traffic, and reads 58 cycles on release 1.0's RTL against the limit of 28,
because release 1.0 drains the lanes before every table write. The miss
stands in [signoff/pending](signoff/pending) (the top's latency goal and the
`latency` own check). Everything else of release 1.0 is as recorded in runs
W8, W9, O3, V1, V2 and F1.

| target (the specification's) | limit | release 1.1 | run |
|---|---|---|---|
| setup at SS, every mode | WNS >= 0 with 22 ps uncertainty | top +4.6 ps (sign-off); flat across the hierarchy +0.5 ps | W11, O5 |
| hold at FF, every mode | WNS >= 0 with 10 ps uncertainty | top +8.8 ps; flat +12.1 ps | W11, O5 |
| slew, capacitance, fanout | Liberty and SDC limits | 19 of 19 items pass | W11 |
| sustained throughput | at least 87.5% | 96.5% (`+test=workload`) | W11 |
| latency without backpressure | at most 28 cycles | 28 with table commits under traffic (`+test=commits`), 27 in every other run | W11, O5 |
| SLVT instances | at most 28% | top 9.1%, unit 10.6% | O5 |
| hold buffers | under 7% of cell area | top 4.41%, unit 2.72% | O5 |
| plain top channels, slice utilization | 12 um, 62% | unchanged from release 1.0 (11.88 um, 62.0%); floorplan check passes | O5 |
| scan chains | at most 400 flops, within 5% | 88 chains of 280 to 292 flops, the longest 4.3% over the shortest, all flushed on the final netlists | O5 |
| flops on one shift edge | at most 30% | 29.6% (phase 0) | O5 |
| static IR drop, both levels (own analysis, 1.25 times peak and shift) | 3% a rail | 1.99% VDD, 1.60% VSS at 1.25 times peak at FF (slice 0.74%, top 1.25%); 0.55% in shift | O5 |
| cells added by the ECO (the ECO's own target) | at most 8,500 | 6,809 added, 4,421 removed, 655 resized, 961 moved, 16,202 nets rerouted | W11 |
| ports, pins, pin order, outline | as release 1.0 | kept | W11 |

Closed: the specification with the commit change and its review (G1 to G10
in [doc/design_review.rst](doc/design_review.rst)), the reference model, the
RTL of release 1.0 (frozen) and the ECO patch of release 1.1, the testbench
(12 runs, the commits run and directed commit cases included, coverage and
mutants passing on both releases), the constraints of both levels in the
three modes, both levels from synthesis to GDS, the ECO of the top from its
patch to GDS with ports, pins and outline frozen, the equivalence proofs of
both releases' final netlists (release 1.1's in two steps through the ECO's
synthesis netlist, run K3), the hand-off views of both releases, and the
project's own checks of floorplan, SLVT share, hold-buffer share, chains and
shift-edge share, reset (four-state, RTL and netlists), the scan shift
simulation through every chain, flat timing, latency and IR drop. Release
1.1 passes all of them; release 1.0 all but latency in commit windows.

Open:

- Release 1.0's top misses the latency limit in commit windows (58 cycles)
  and can leave its limits copy apart from the configuration SRAMs when both
  resets fall between their writes (design review G10). Both stay in release
  1.0, whose layout is frozen; release 1.1 fixes both.
- Flat timing of release 1.1 holds only 0.5 ps at SS, on `dma_valid` into
  the distributor, whose input budget follows the clock tree; sign-off's own
  extraction reads +4.6 ps on the top.
- Two mutants survive the bench. Mutant 92 (the output buffer's `read_go`
  in `sram_busy_next`, also on release 1.0) was not caught by 405 placements
  of a short stall after a long one; the RTL pauses issue once more where
  the mutant does not, and the specification does not state that pause
  closely enough for a test to require it. Mutant 97 (`window > 1` in the
  sequencer's `limits_pending`) cannot be caught at the ports, because the
  loader reads that signal 12 or more cycles after the commit, when `window`
  is 0.
- The same probe found that a stall of 10 cycles followed closely by one of
  a single cycle can cost up to 67 input cycles, more than the sum of the
  specification's per-stall figure (about S + 23 each). Section Output
  Elastic Buffer calls frequent short stalls a known weakness, but does not
  give this case.
- Sign-off's DRC samples its windows (448 of 2,236 at the top, 78 of 390 in
  the slice); 757,321 markers at release 1.1's top lie in rules that stock
  blocks break too (mainly the via AUX rules of the grid's via arrays) and
  are not judged.
- The clock-tree stage's repair still sizes the scan-enable tree down to
  HB1xp67 delay cells that the platform's dont-use pattern bars; the repair
  after routing mends the slews, but the cause is not found.
- The slice's part of the own IR analysis at 1.25 times the peak (0.74%) is
  over the slice's share at the workload (0.6%); the two levels together are
  within 3%.
- Phase 0 carries 29.6% of the flops in both releases, close to the 30%
  limit.
- CI takes both releases through their layout stages and took 107 minutes
  at the last landed commit, well over the aim of 30.

## Building and testing

The test command, which CI runs, is

    make ci

It checks the reference model, runs the four-state reset check, runs the
sign-off command's lock, design, bench, mutant and coverage checks at both
levels and on release 1.1's patched sources, takes both levels at full size
from synthesis to GDS and then the ECO of the top through detailed routing
to GDS, runs the sign-off command's slack and routing checks on the final
layouts of both releases, proves the final netlists equal to their RTL, runs
the early sign-off on the placed layouts, holds them to the floorplan, scan,
Vt and hold-buffer targets, and runs the latency check, the scan shift
simulation and flat timing on both releases' tops. The function checks run
beside the flow and the layout checks. An own check that fails is open only
where [signoff/pending](signoff/pending) lists it.

CI's run of `.ci/run` in a clean clone at the last landed commit before
this one (e04a0ef) passed in 6,446 s. The ECO's equivalence proof is
reported there as open (pending list).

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
`signoff/ftu_top.toml` and `signoff/ftu_top_eco.toml` (the command refuses
`--record` with `--release`). `make handoff` builds every view that chip
integration takes (GDS, netlists, SPEF, SDC by mode and corner, LEF and
Liberty of both levels, SCANDEF and chain tables, IR maps) with a manifest,
for release 1.0 in `build/handoff` and for release 1.1 in `build/handoff-1.1`
(`make eco-handoff` alone), and `make picture` draws the pictures above. Single stages are `make slice-place`,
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
| `rtl/` | SystemVerilog RTL, one module per file (release 1.0) |
| `eco/` | release 1.1's change to the RTL and the testbench, as a patch that `make eco-src` applies to a copy |
| `macros/` | simulation models of the kit's SRAMs (a write replaces the word) and of its clock-gate cell |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC of each level and mode |
| `flow/` | flow configuration and the floorplan, power grid, scan and repair scripts, and the ECO stages (`flow/eco/`) |
| `scripts/` | the project's own checks, the ECO's netlist comparison and the picture script |
| `designs/`, `signoff/` | sign-off descriptions, configurations, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
| `tools/` | tool bindings and their notes |
