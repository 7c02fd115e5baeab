# Kinabalu-L2C

Kinabalu-L2C is the shared level-2 memory controller of a two-core automotive DSP SoC. It holds
16 KB in eight 512x32 SRAM banks, split at run time between addressable RAM and a four-way,
write-back cache of a 16 MB external space, with its tags in two 256x32 SRAMs. Two core ports, an
AXI4 DMA slave and the fill and writeback path meet at the banks through per-bank arbiters, an
AXI4 master reaches the external memory controller, and a register ring on its own clock
configures the block. It is closed flat as one level, `l2c`, on sky130hd at 12.8 ns.

![Routed design of release 1.1, run r24](runs/final_r24.png)

Release 1.1 is release 1.0's routed layout with the functional ECO replay_age, which cuts the wait
bound of a port's oldest request under contention from 207 to 99 cycles for a read and from 205 to
97 cycles for a write. It is tagged `v1.1`, on the commit that records run r31 and changes only
the records. Run r31 was `make signoff` with the sign-off command's release bars on a clean
checkout of commit bf9e7eb, with an empty home folder: both configurations, release 1.0's
`signoff/l2c.toml` and the ECO's `signoff/l2c_replay_age.toml`, gave SIGNOFF PASS, both layouts
were rebuilt byte-equal to those of the earlier runs, the ECO's mutant run caught 20 of 20 control
mutants, and every own check of both layouts passed but the ECO's own insertion delay target of
3.40 ns, which `signoff/pending` lists (see `runs/r31_release_run.rst`). Run r29, the same release
run on commit 535162e, before the patched testbench gained the older request case, gave the same
figures but 19 of 20 control mutants (see `runs/r29_release_run.rst` and
`runs/r30_older_request_case.rst`). Runs r26 to r28 led up to it: r26 found a fault of the ECO
view checks' makefile, now fixed, and r27 and r28 checked the fix. Release 1.0 (`v1.0`) stays
available for a chip that has not moved to 1.1. The outline, fixed at RTL freeze by 45%
utilization, is 3,373.64 x 2,248.99 um (7,587,283 um²) and is the same in both releases.

## Targets and results

The table gives release 1.1's figures, measured on the ECO layout. Release 1.0's stand in its
section below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cache hit latency | at most 7 cycles | 6 | testbench, `+test=basic` |
| RAM-window hit latency | at most 5 cycles | 4 | testbench, `+test=basic` |
| Bank throughput, two cores streaming line reads | at least 7.9 words per cycle | 8.0 on the RTL and on the routed netlist | testbench `+test=workload`; `make gate-workload`, r31 |
| Oldest request's wait under contention | the interface's 99 (read) and 97 (write) cycles | asserted in every run; 12 at most in the wait case | testbench `+test=aging`, r31 |
| Miss and writeback rates, memory at its fastest | the interface's bounds | 0.1818 and 0.1333 lines per cycle | testbench `+test=memerr` |
| Cells | about 37,000 (estimate; the limits' 74,000 is a ceiling) | 37,784 synthesized from the patched RTL, BUFFER_ENTRIES = 6; the ECO adds 679 cells to release 1.0's layout and removes none | r31 |
| Utilization at RTL freeze | 45% | 44.62% (release 1.0's floorplan, kept) | r18 |
| Setup at ss, 1.60 V, 100 C, 12.8 ns, every mode | slack at least 0 | +0.451 ns | r31 |
| Hold at ss and ff | slack at least 0 | +0.093 ns | r31 |
| Maximum transition | 0.75 ns data, 0.5 ns clock | met (sign-off electrical check) | r31 |
| Clock-pin slew at typical (sign-off) | at most 150 ps | 137.93 ps | r31 |
| Port register skew (sign-off) | at most 0.5 ns | 0.247 ns | r31 |
| clk_l2 skew | at most 0.6 ns | 0.450 ns | r31 |
| clk_l2 insertion delay | at most 3.5 ns; the ECO's own target 3.40 ns | 3.472 ns (3.40 ns missed) | r31 |
| Clock trunks on met3 and met4, double width and spacing | no segment off the rule | 0 of 1,280 nets off | r31 |
| Static IR drop | 3% per rail | 0.475% on VDD and 0.480% on VSS | r31 |
| DRC and LVS | clean | DRC clean, LVS clean | r31 |
| Scan chains shift through | every chain | 9 of 9 chains, 8,208 flops | `make scan-sim` on the ECO netlist, r31 |
| No control output unknown after reset | none | none, patched RTL | `make reset-x`, r31 |
| Tag write queue, queued or staged writes | at most its 8 entries | proved by induction; a ninth write without the fill's hold | `make tag-queue-proof`, `make tag-queue-proof-fails` |
| Mutants caught, all and control | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | r31 |
| Coverage | 90% of lines and branches | 99.52% and 98.46% | r31 |
| Hand-off views | checked as the chip uses them | LEF (against release 1.0's outline, pins and keep-out), GDS, netlist, SPEF and Liberty checks pass; netlist proved equal to the patched RTL | `make eco-checks`, r31 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS for both configurations with the release bars; every own check passes but the 3.40 ns target | r31 |

Timing at every corner rests on the typical-only SRAM views with their own derate, and power
and IR drop on the SRAMs' Liberty and 6 mW each, so those figures are estimates. The block is one
flat level, so flat timing across a hierarchy does not apply. The project's own checks stand beside
the sign-off command for what it does not measure: the floorplan and scan rules, the trunk rule,
skew and insertion delay, the scan shift simulation, the four-state reset check, the tag write
queue proof, the workload on the routed netlist, the IR drop map and the checks of the hand-off
views. `make signoff` runs them all after the command, on both layouts.

Open in release 1.1, each with its case in `doc/design_review.rst` or `signoff/pending`:

- The ECO's own target of 3.40 ns of clk_l2 insertion delay is missed at 3.472 ns after seven
  rules of mends, which leaves 0.028 ns of margin to the 3.5 ns limit; a rebuilt tree would be
  needed (`signoff/pending`, RM-11).
- Mutant 25 of the draw of all mutants survives on both RTLs, and `make dma-queue-equiv` proves it
  equal at the ports (CL-3).
- The global route of release 1.0's layout, which the ECO keeps, leaves a few gcell edges one
  track over the router's adjusted capacity, all with free tracks (CL-6).
- The pipeline model checks the marker's rule at its own size but not the wait figures, which
  rest on the specification's derivation (RM-8).
- The tag queue's room assertions run in the project's own build of the bench only (CL-4).

## Release 1.1

A replay marker keeps a request that HB sent back to its queue in sight of the age rule until it
enters TA again, so a younger request of the other core can no longer replay it in that time
(design review CR-3). The specification derives the new bounds, the pipeline model checks the
marker at its size, and every bench run of the patched testbench asserts them. Its replay gap
case fails on the release 1.0 RTL (`make eco-replay-gap-fails`).

The change is a functional ECO on the routed database of release 1.0. The RTL and testbench of
the release stay as they are, and the ECO's changes are patches in `eco/replay_age/`, which make
applies to a copy under `build/eco/replay_age/src`. The ECO stage (`flow/eco_replay_age.tcl`)
finds the nets that the new cells join by simulating the release netlist and the RTL from the same
register values, adds 108 cells with 4 scan flags, repairs, routes the touched nets again and
fills the rows again. It keeps release 1.0's clock tree. Its own sign-off configuration,
`signoff/l2c_replay_age.toml`, starts from release 1.0's routed DEF and keeps its ports, pins,
pin order and outline, so the chip's abstract of release 1.0 stays valid.

| Target of the ECO | Goal | Measured | Run |
|---|---|---|---|
| Wait bound of the oldest read and write | 99 and 97 cycles | asserted in every run; 12 at most in the wait case | r31 |
| Replay gap case on the release RTL | fails | fails, 4 cycles over its reference | `make eco-replay-gap-fails`, r31 |
| Cells added and removed by the ECO | at most 800 and 40 | 679 and 0 | r31 |
| clk_l2 insertion delay | at most 3.40 ns | 3.472 ns (missed, see below) | r22 to r24, r31 |
| clk_l2 skew | at most 0.6 ns | 0.450 ns | r31 |
| Setup and hold slack, every mode and corner | at least 0 | +0.451 ns and +0.093 ns | r31 |
| Clock-pin slew at typical (sign-off) | at most 150 ps | 137.93 ps | r31 |
| Mutants caught, all and control | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | r31 |
| Sign-off of the ECO configuration | SIGNOFF PASS | SIGNOFF PASS with the release bars | r31 |

Run r21 gave the first ECO layout, without clock mends and with the release testbench (see
`runs/r21_replay_age_first.rst`). Runs r22 to r24 tried seven rules that mend the latest branches
of the release tree in the ECO stage, to bring the insertion delay from 3.470 to 3.40 ns. The
best reached 3.412 ns but broke the clock-pin slew at the typical corner (run r23), and the others came
out later or broke the slew, the insertion delay and skew limits, the setup slack or the cell goal (see
`runs/r22_clock_mends.rst` and `runs/r24_replay_age_tree_kept.rst`). The ECO stage therefore keeps
the release tree, and the target stays missed in `signoff/pending` with its cause: the latest flops
sit behind lane 0's local gates and their leaf buffers, and a rebuilt tree would be needed. Run
r24 recorded the ECO configuration's figures in `runs/signoff.csv`, and the release runs r26,
r29 and r31 gave every one of them again under the release bars.

The release also fixes five faults that a review of release 1.0's hand-off found (design review,
"Review of the release 1.0 hand-off"): the timing models carry the block's derates on every
arc, the Liberty check compares every port at each corner, both clock pins of the abstract are
`USE CLOCK`, a clean build's log holds no ignored error, and every `make model` run ends within
five minutes. The views of both releases are written and checked by the same rules.
`doc/integration.rst` says what changes for the chip. To build and check the views of release
1.1 from a clean checkout:

```
ln -s /path/to/scratch build
make eco-views
make eco-checks
```

`make signoff` rebuilds both layouts and runs every check on both, in about three hours (2 h 54 min
in run r26, 2 h 58 min in run r31), most of it the two runs of the sign-off command.

## Release 1.0

Release 1.0 is commit 5527f52, tagged `v1.0`. Its design files are those of commit 108c761, which
the closing run r18 signed off: `make signoff` on a clean checkout with an empty home folder gave
SIGNOFF PASS with the die-area goal and an empty pending list, and every own check passed (see
`runs/r18_closing_signoff.rst`). Run r19 was `make signoff SIGNOFF_FLAGS=--release` on a clean
clone of the tagged commit, with an empty home folder: SIGNOFF PASS with nothing open, the record
check passing on all 33 figures that r18 wrote, every own check passing, and a routed DEF
byte-equal to r18's (see `runs/r19_release.rst`). Since the first freeze the RTL changed twice,
each time for a failing case of the closure reading in `doc/design_review.rst` (CL-1 and CL-11),
and the outline stayed as it was.

![Routed design of release 1.0, run r18](runs/final_r18.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| Oldest request's wait under contention | the interface's 207 (read) and 205 (write) cycles | 12 at most in the wait case (13 in release 1.0) | testbench `+test=aging`, r20 |
| Cells | about 37,000 | 37,685 synthesized, BUFFER_ENTRIES = 6 | r18 |
| Utilization at RTL freeze | 45% | 44.62% | r18 |
| Setup at ss, 1.60 V, 100 C, 12.8 ns, every mode | slack at least 0 | +0.786 ns | r18 |
| Hold at ss and ff | slack at least 0 | +0.093 ns | r18 |
| Clock-pin slew at typical (sign-off) | at most 150 ps | 113.10 ps | r18 |
| Port register skew (sign-off) | at most 0.5 ns | 0.255 ns | r18 |
| clk_l2 skew | at most 0.6 ns | 0.463 ns | r18 |
| clk_l2 insertion delay | at most 3.5 ns | 3.470 ns | r18 |
| Clock trunks on met3 and met4, double width and spacing | no segment off the rule | 0 of 1,280 nets off | r18 |
| Static IR drop | 3% per rail | 0.472% on VDD and 0.478% on VSS; map in `runs/ir_map_r18.png` | r18 |
| DRC and LVS | clean | DRC clean, LVS clean | r18 |
| Scan chains shift through | every chain | 9 of 9 chains, 8,204 flops | `make scan-sim`, r18 |
| Mutants caught, all and control | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 (18 of 20 in release 1.0) | r20 (r19) |
| Coverage | 90% of lines and branches | 99.52% and 98.46% | r18 |
| Hand-off views | checked as the chip uses them | LEF, GDS, netlist, SPEF and Liberty checks pass; netlist proved equal to the RTL | `make view-checks`, r18 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, and every own check passes; with the release bars too | r18, r19, r20, r25, r26, r28 |

The hit latencies, throughput, miss and writeback rates, reset check and tag queue proof are
those of the table above. Open in release 1.0: the global route leaves a few gcell edges one
track over the router's adjusted capacity, all with free tracks (CL-6); the clock insertion
delay keeps only 0.030 ns of margin (CL-7); the mutant draw leaves survivor 25, proved equal at
the ports by `make dma-queue-equiv` (CL-3); the wait bounds under contention are hand
derivations, and a younger decision just after the oldest request's replay accounts for about
half of them (CR-3, fixed in release 1.1); the tag queue's room assertions run in the project's
own build of the bench only (CL-4).

The release delivers the RTL, testbench, constraints, flow and sign-off configuration from which
`make views` builds the hand-off views under `build/views`: the merged GDS with its digest, the
LEF abstract, the Liberty models and parasitics of the three corners, the routed netlist, and the
constraints of both modes. To build and check them from a clean checkout of the release:

```
git checkout v1.0
ln -s /path/to/scratch build
make views
make view-checks
```

After the release, the testbench gained cases that catch control survivors 90 and 95, and the
`aging` run loads its lines again before it times hits (CL-3, CL-12). Run r20, `make signoff`
with `--record` on a clean checkout of that testbench and the release's RTL, constraints and flow,
gave SIGNOFF PASS with 20 of 20 control mutants caught, renewed `runs/signoff.csv`, and routed the
same DEF byte for byte (see `runs/r20_survivor_cases.rst`). In release 1.1 the release 1.0
layout is still built from the same scripts, byte-equal to r18's (runs r25, r26 and r28), and its
hand-off views are written and checked by release 1.1's rules.

## Using the repository

You need the installed sky130A kit (`$PDK_ROOT`), the sign-off command `signoff`, Python 3,
Verilator, OpenROAD, OpenSTA (`sta`), KLayout, SymbiYosys with Yices, and the team's synthesis, layout, simulation and equivalence
tools described in `tools/README.rst`. Make `build/` a link to a scratch folder before you start.

| Command | What it does |
|---|---|
| `make check` | the test command: what CI runs |
| `make bench` | every testbench run in the simulator |
| `make synth` | synthesized netlist `build/synth/l2c.v` |
| `make place` | floorplan, power grid, scan and placement, `build/flow/l2c_placed.def` |
| `make groute` | global route and congestion map |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC under `build/views` |
| `make model` | the protocol and pipeline models (outside CI) |
| `make scan-sim` | scan shift through every chain of the routed netlist |
| `make gate-workload` | the bench's workload on the routed netlist, with its throughput |
| `make tag-queue-proof` | the proof that the tag write queue never holds more than its entries |
| `make dma-queue-equiv` | the proof that a change to the free entry of the DMA bank queue is not seen at the ports |
| `make view-checks` | checks of the hand-off views, and `make view-checks-fails` on their bad inputs |
| `make eco` | the ECO stage on the release 1.0 database, `build/eco/replay_age/flow/l2c_final.def` |
| `make eco-views` | the views of the ECO layout under `build/eco/replay_age/views` |
| `make eco-checks` | the own checks of the ECO layout, its view checks and the replay gap case on the release RTL |
| `make signoff` | both layouts, every check of the sign-off command on both configurations and the own checks of both (`SIGNOFF_FLAGS=--record` or `--release`) |

`make check` runs `signoff run signoff/l2c.toml --only lock,design,bench,mutants,coverage`, the same
with `lock,design,bench` on the patched copy of the ECO (`signoff/l2c_replay_age.toml`), synthesis,
the flow through global placement (which stops on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), the floorplan and scan check of the
placed design, the equivalence check of the placed netlist against the RTL,
`signoff run --early` on the placed design, the four-state reset check, the proof of the tag
write queue bound with its failing case, the DMA bank queue proof with its failing case, the scan shift simulation of the placed netlist
with its failing case, and the bad inputs of the view checks that need no layout. The ECO's
mutants run in `make signoff` only: with them CI took 1,411 s in a rehearsal, against its aim of
20 minutes.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `model/` | the testbench, the reference model and the protocol models |
| `constraints/` | the constraints of the `func` and `shift` modes |
| `flow/`, `scripts/` | the layout scripts and the project's own checks |
| `tools/` | everything that names the team's EDA tools |
| `eco/` | the ECO replay_age: its RTL and testbench patches, its marker cells and the points that they join |
| `signoff/` | the sign-off configurations of release 1.0 and of the ECO, the locked limits and the pending list |
| `doc/` | specification, interface, design review, models and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
