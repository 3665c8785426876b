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

![The placement of release 1.2's top: the top's own cells in blue in the north band, the centre channels and the south band, the four slices with their cells and twelve SRAMs each, the top's six SRAMs in the south band, and the M8 supply straps as thin red centre lines](doc/images/ftu_top_place.png)

The picture is drawn by `make picture` from the final layout of release 1.2,
without fill, decap and tap cells, at 0.5 um a pixel. The M8 straps of the
top's grid, 2 um wide on a pitch of about 3.3 um, are drawn as their centre
lines so that they do not hide the cells. The routed slice is in
[doc/images/ftu_slice_route.png](doc/images/ftu_slice_route.png).

## Status

Three releases are kept. Release 1.0 is the design as first signed off, with
its RTL frozen. Release 1.1 changes how the top takes a table commit
(*Brachium-FTU Specification*, section Tables and Commits) by a functional ECO
on release 1.0's routed top, with the RTL change as the patch
`eco/ftu_top_commit.patch`; it was signed off at commit 6595ade, whose
layouts used the earlier SRAM derates and bump array. Release 1.2 is the
design that this commit builds and signs off. It brings four changes:

- `s_axi_bvalid` and `s_axi_rvalid` are low from the first `axi_clk` edge
  that samples `s_axi_aresetn` low, as AXI requires of a slave in reset
  (*Brachium-FTU Interface*, section AXI4-Lite Reset), by the patch
  `eco/ftu_top_axi_reset.patch`, applied after release 1.1's.
- The constraints of every mode at both levels derate the typical-only SRAM
  views by the kit's own scaling of its cells between TT and each corner
  (SS 0.90 and 1.53, FF 0.68 and 1.10, section SRAM Models), and scale the
  SRAM pins' setup and hold constraints with the late derate.
- The IR analyses feed the top from one bump array on a 50 um pitch, shared
  by both rails (section Current Budget).
- The rtl check's waiver of registers restructured by synthesis names the
  91 registers that the check reports, not the whole entry builder.

The new derates change both levels' constraints, so both are laid out again
from synthesis with release 1.0's RTL (`make top-final`), and the
ECO of the top (`make eco-route`, scripts in `flow/eco/`) brings both patches
into the new routed top. The slice clocks its SRAMs one tree level ahead of
their registers, and the ECO's repair gives the registers behind late port
inputs a Shannon expansion (the cone copied for each value of the port's
signal, with a mux beside the register), to meet setup at SS with the new
derates without taking those registers off their clock leaves (runs L4, K4
and K5 in [runs/README.rst](runs/README.rst)). The figures below come from
layouts built at commit 33d2eb9, whose flow, constraints and RTL this commit
keeps, and name their runs.

Release 1.2 is signed off. The slice's whole sign-off run W12 and the ECO
top's run W16 (`--record`) say SIGNOFF PASS, as do the release-bar runs
V5 (slice) and V4 (top), and every own check passes on the layout (run O7).
`make eco-handoff` has built the release's views, and every read-back check
passes (run F3). Release 1.0's top at this commit (run W14)
passes every sign-off check but its latency goal, which stays in
[signoff/pending](signoff/pending) (below). Every figure with an SRAM in it
rests on the kit's typical-only SRAM views, derated as above, and is an
estimate: setup and hold at SS and FF, power and IR drop.

| target (the specification's) | limit | release 1.2 | run |
|---|---|---|---|
| setup at SS, every mode | WNS >= 0 with 22 ps uncertainty | slice +28.7 ps, top +6.8 ps (sign-off, estimates); flat across the hierarchy +16.3 ps | W12, W16, O7 |
| hold at FF, every mode | WNS >= 0 with 10 ps uncertainty | slice +11.5 ps, top +9.1 ps (estimates); flat +12.1 ps | W12, W16, O7 |
| slew, capacitance, fanout | Liberty and SDC limits | 19 of 19 items pass at both levels | W12, W16 |
| sustained throughput | at least 87.5% | 96.5% (`+test=workload`) | W16 |
| latency without backpressure | at most 28 cycles | 28 with table commits under traffic (`+test=commits`), the longest of every run | W16 |
| SLVT instances | at most 28% | unit 26.0%, top 11.4%; the slice alone 31.5% | O7, W12 |
| hold buffers | under 7% of cell area | top 4.66%, unit 2.58% | O7 |
| plain top channels, slice utilization | 12 um, 62% | 11.88 um, 62.0% at the start of placement; floorplan checks pass | O7 |
| scan chains | at most 400 flops, within 5% | 88 chains of 279 to 292 flops, the longest 4.7% over the shortest, all flushed on the final netlists | O7 |
| flops on one shift edge | at most 30% | 29.6% (phase 0) | O7 |
| static IR drop, both levels (own analysis, 1.25 times peak and shift) | 3% a rail | 2.19% VDD, 2.22% VSS at 1.25 times peak at FF (slice 0.82%, top 1.42%); 0.58% in shift (estimates) | O7 |
| cells added by the ECO (the ECO's own target) | at most 8,500 | 7,243 added, 4,561 removed, 520 resized, 1,011 moved, 16,686 nets rerouted | W16 |
| ports, pins, pin order, outline | as release 1.0 | kept | W16 |

Closed: the specification with its reviews (H1 to H12 in
[doc/design_review.rst](doc/design_review.rst) for this release's changes),
the reference model, the RTL of release 1.0 (frozen) and the ECO patches of
releases 1.1 and 1.2, the testbench (its resets run now holds a B and an R
response waiting as an AXI reset starts), the constraints of both levels in
the three modes, both levels from synthesis to GDS, the ECO of the top from
its patches to GDS with ports, pins and outline frozen, the equivalence
proofs of the final netlists, the project's own checks of floorplan, SLVT
share, hold-buffer share, chains and shift-edge share, reset (four-state,
RTL and netlists), the scan shift simulation through every chain, flat
timing, latency and IR drop.

Open:

- Release 1.0's top misses the latency limit in commit windows (58 cycles,
  now the locked `bench_max_latency_cycles`) and keeps G10; its whole
  sign-off run W14 on this commit's layout says SIGNOFF OPEN on that goal
  alone.
- The slice's own SLVT share is 31.5%, over 28%: the repair after the clock
  tree needed its SLVT pass at the new derates. The unit's share is 26.0%.
- The readies of the AXI4-Lite port clear one edge after the response valids,
  so a master that keeps a valid high into a reset can complete a request at
  the second reset edge, which is then dropped (design review H2).
- Two mutants survive the bench: mutant 93 (the output buffer's `read_go` in
  `sram_busy_next`), whose extra pause the specification does not state
  closely enough for a test, and mutant 98 (`window > 1` in the sequencer's
  `limits_pending`), which cannot be caught at the ports.
- A stall of 10 cycles followed closely by one of a single cycle can cost up
  to 67 input cycles, more than the specification's per-stall bounds add up
  to (S + 23 each, 57 cycles); section Output Elastic Buffer gives bounds for
  a single stall only.
- Sign-off's DRC samples its windows; markers in rules that stock blocks
  break too (mainly the via AUX rules of the grid's via arrays) are not
  judged.
- The clock-tree stage's repair still sizes the scan-enable tree down to
  HB1xp67 delay cells that the platform's dont-use pattern bars; the repair
  after routing mends the slews, but the cause is not found.
- The slice's part of the own IR analysis at 1.25 times the peak (0.82%) is
  over the slice's share at the workload (0.6%); the two levels together are
  within 3% (2.22%).
- Phase 0 carries 29.6% of the flops, close to the 30% limit.
- CI takes both levels and the ECO through their layout stages and took
  4,327 s at the last landed commit, over the aim of 30 minutes.
- The ECO's log still says that a moved register "moves toward the start of
  its late path" where an expanded register moves toward the cell before it;
  the log line was left as it is to keep the signed-off layout's inputs.

## Building and testing

The test command, which CI runs, is

    make ci

It checks the reference model, runs the four-state reset check, runs the
sign-off command's lock, design, bench, mutant and coverage checks at both
levels and on release 1.2's patched sources, takes both levels at full size
from synthesis to GDS and then the ECO of the top through detailed routing
to GDS, runs the sign-off command's slack and routing checks on the final
layouts of the release 1.0 top and the ECO, proves the final netlists equal to their RTL, runs
the early sign-off on the placed layouts, holds them to the floorplan, scan,
Vt and hold-buffer targets, and runs the latency check, the scan shift
simulation and flat timing on both tops. The function checks run
beside the flow and the layout checks. An own check that fails is open only
where [signoff/pending](signoff/pending) lists it.

CI's run of `.ci/run` in a clean clone at the last landed commit before
this one (33d2eb9) passed in 4,327 s.

`make signoff` rebuilds both levels (about 15 minutes from an empty build
folder), runs the whole sign-off of the slice and then of the top, and runs
every own check on the final layouts (about two hours on 15 cores, most of it
the top's DRC and the IR analysis; the top's run takes up to 22 GB).
It then builds release 1.2, the ECO of the top (`make eco-route`), runs its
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
for release 1.0 in `build/handoff` and for release 1.2 in `build/handoff-1.2`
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
| `eco/` | the changes of releases 1.1 and 1.2 to the RTL and the testbench, as patches that `make eco-src` applies in order to a copy |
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
