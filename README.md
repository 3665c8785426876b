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
commit that holds this README.

Release 1.0 is no longer signed off at the top. The testbench's commits run,
added since, counts the latency of every element with table commits under
traffic, and reads 58 cycles on release 1.0's RTL against the limit of 28,
because release 1.0 drains the lanes before every table write. The miss
stands in [signoff/pending](signoff/pending) (the top's latency goal and the
`latency` own check). Everything else of release 1.0 is as recorded in runs
W8, W9, O3, V1, V2 and F1 ([runs/README.rst](runs/README.rst)).

Release 1.1 is not yet signed off, and its latency with commits now meets
the limit. Its whole sign-off run (W10) was stopped twice by the machine's
memory, while other runs shared it. In the third attempt, still running when
this commit was made, 28 checks have passed, among them slack in every mode
at SS and FF, frozen (ports, pins, pin order and outline as release 1.0),
equiv (final netlist against the ECO's synthesis) and rtl (against the
patched RTL), gatesim, bench, coverage, LVS, the grid, IR, power, routing,
electrical limits, crossings, clocks, corners and mutants. DRC, levels,
goals, faults and the record have not finished. Its own
checks (run O4) pass except flat timing, 2.4 ps short on two endpoints,
which stands in the pending list. A clean clone at commit 9b26fe3, whose ECO
scripts are this commit's, built the same ECO layout, byte for byte, as the
one these runs read.

| target (the specification's) | limit | release 1.1 | run |
|---|---|---|---|
| setup at SS, every mode | WNS >= 0 with 22 ps uncertainty | top +0.8 ps (sign-off's extraction); flat across the hierarchy -2.4 ps on 2 endpoints (open) | W10, O4 |
| hold at FF, every mode | WNS >= 0 with 10 ps uncertainty | top +8.8 ps; flat +12.1 ps | W10, O4 |
| slew, capacitance, fanout | Liberty and SDC limits | 19 of 19 items pass | W10 |
| sustained throughput | at least 87.5% | 96.5% (`+test=workload`) | B6 |
| latency without backpressure | at most 28 cycles | 28 with table commits under traffic (`+test=commits`), 27 in every other run | B5, B6, O4 |
| SLVT instances | at most 28% | top 9.1%, unit 10.6% | O4 |
| hold buffers | under 7% of cell area | top 4.41%, unit 2.72% | O4 |
| plain top channels, slice utilization | 12 um, 62% | unchanged from release 1.0 (11.88 um, 62.0%); floorplan check passes | O4 |
| scan chains | at most 400 flops, within 5% | 88 chains of 280 to 292 flops, the longest 4.3% over the shortest, all flushed on the final netlists | O4 |
| flops on one shift edge | at most 30% | 29.6% (phase 0) | O4 |
| static IR drop, both levels (own analysis, 1.25 times peak and shift) | 3% a rail | 1.99% VDD, 1.60% VSS at 1.25 times peak at FF (slice 0.74%, top 1.25%); 0.55% in shift | O4 |
| cells added by the ECO (the ECO's own target) | at most 8,500 | 6,806 added, 4,421 removed, 651 resized, 961 moved, 16,197 nets rerouted | K2 |
| ports, pins, pin order, outline | as release 1.0 | kept | W10 |

Closed: the specification with the commit change and its review (G1 to G10
in [doc/design_review.rst](doc/design_review.rst)), the reference model, the
RTL of release 1.0 (frozen) and the ECO patch of release 1.1, the testbench
(12 runs, the commits run and directed commit cases included, coverage and
mutants passing on both releases), the constraints of both levels in the
three modes, both levels from synthesis to GDS, the ECO of the top from its
patch to GDS with ports, pins and outline frozen, the equivalence proofs of
release 1.0's final netlists, and the project's own
checks of floorplan, SLVT share, hold-buffer share, chains and shift-edge
share, reset (four-state, RTL and netlists), the scan shift simulation
through every chain, flat timing, latency and IR drop. Release 1.0 passes
all of them but latency in commit windows, release 1.1 all but flat timing.

Open:

- Flat timing across the hierarchy on release 1.1's layout reads -2.4 ps at
  SS on two endpoints from `dma_valid` into the distributor (run O4, the
  flow's SPEF), where sign-off's own extraction reads +0.8 ps on the same
  path (run K2). It stands in the pending list; the next attempt is a
  scripted swap to faster cells on those paths after routing.
- The equivalence tool's proof of the ECO's final netlist against the patched
  RTL (`make eco-equiv`) ends inconclusive at its 900 s budget, because the
  ECO's own synthesis stages, which it takes as hints, do not describe the
  layout's unchanged logic. Sign-off's equiv check proves the same netlist
  equal to the ECO's synthesis netlist (W10). The miss stands in the pending
  list, and CI reports it as open.
- Release 1.0's top misses the latency limit in commit windows (58 cycles)
  and can leave its limits copy apart from the configuration SRAMs when both
  resets fall between their writes (design review G10). Both stay in release
  1.0, whose layout is frozen; release 1.1 fixes both.
- Release 1.1 has not yet been run under the release bars (`signoff run
  signoff/ftu_top_eco.toml --release`), and `make handoff` still builds the
  views of release 1.0's top, not of release 1.1's.
- Three mutants survive the bench. Mutant 92, in the output buffer, also
  survives on release 1.0. In release 1.1's RTL the `window > 1` term of the
  sequencer's `limits_pending` survives, and no test can kill it, because
  the loader reads that signal only 12 cycles after the commit. So does the
  reset of the sequencer's count of earlier lists, which needs a test with a
  core reset while a configuration commit's earlier lists still wait for
  their entries.
- Sign-off's DRC samples its windows (448 of 2,236 at the top, 78 of 390 in
  the slice); 748,314 markers at release 1.0's top lie in rules that stock
  blocks break too (mainly the via AUX rules of the grid's via arrays) and
  are not judged.
- The clock-tree stage's repair still sizes the scan-enable tree down to
  HB1xp67 delay cells that the platform's dont-use pattern bars; the repair
  after routing mends the slews, but the cause is not found.
- The slice's part of the own IR analysis at 1.25 times the peak (0.73%) is
  over the slice's share at the workload (0.6%); the two levels together are
  within 3%.
- Phase 0 carries 29.6% of the flops in both releases, close to the 30%
  limit.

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

A clean-clone run of `.ci/run` at commit 9844011 took 100 minutes, with
sign-off runs and the ECO's development sharing the machine. It stopped at
the ECO's slack check, because that commit's ECO stages predate the path
moves of run K2, and at the slice's function check, which still named a
bench run that had been merged into another. Both were fixed. In the same
clone at commit 9b26fe3 the ECO then rebuilt to the layout of K2 and passed
its slack and routing checks, and the slice's function check passed. The
ECO's equivalence proof ended inconclusive there, and is now reported as open
(pending list).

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
from release 1.0's layouts,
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
