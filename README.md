# Kinabalu-L2C

Kinabalu-L2C is the shared level-2 memory controller of a two-core automotive DSP SoC. It holds
16 KB in eight 512x32 SRAM banks, split at run time between addressable RAM and a four-way,
write-back cache of a 16 MB external space, with its tags in two 256x32 SRAMs. Two core ports, an
AXI4 DMA slave and the fill and writeback path meet at the banks through per-bank arbiters, an
AXI4 master reaches the external memory controller, and a register ring on its own clock
configures the block. It is closed flat as one level, `l2c`, on sky130hd at 12.8 ns.

![Routed design of release 1.3, run r39](runs/final_r39.png)

Release 1.3 is a new layout of the mended RTL, built by the whole flow from a clean checkout. It
mends the faults that a reading of release 1.2 at its ports found: two uncached accesses accepted
in one cycle could share the last free buffer entry, so that one core's uncached write never
reached memory (design review RX-1), a queue order kept after two misses had waited together made
core 0 ask for banks at the lowest age, so that a hit waited 10 cycles for its banks against the
stated 3 (RX-2), and a miss held for its dirty victim's banks could lose its turn to a younger miss
(RX-3 and RW-4). A lane that is granted its banks and leaves HB without them now starts its bank
age again, so a core request waits at most 4 cycles for its banks while a command runs, as the
interface states (RW-3). Each fault has a bench case that fails on release 1.2's RTL (see
`runs/r38_release_1_3_rtl.rst`). On the new netlist the clock tree builder now aims at 0.20 ns of
slew, because at 0.25 ns the routed tree broke both the skew and the insertion delay limits. Run
r39 was `make signoff` with `--record` on a clean checkout of commit e2ed336 with an empty home
folder: SIGNOFF PASS with the locked limits and goals and an empty pending list, every own check
passed, and the figures were recorded anew, in 2,243 s (see `runs/r39_release_1_3_signoff.rst`).
Run r40, the same `make signoff` with `--release` on commit f9d6201, which records r39, passed
every bar, the record included, with the routed DEF byte-equal to r39's (see
`runs/r40_release_1_3_release_bars.rst`). Release 1.3 is tagged `v1.3` on the commit that records
run r40, whose build is that of commit e2ed336. The outline, 3,373.64 x 2,248.99 um (7,587,283
um²), fixed at RTL freeze by 45% utilization, the keep-out, and each pin's edge and range are those
of release 1.0, but the pins' places within their ranges follow the new netlist, so the chip takes
release 1.3's abstract.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cache hit latency | at most 7 cycles | 6 | testbench, `+test=basic` |
| RAM-window hit latency | at most 5 cycles | 4 | testbench, `+test=basic` |
| Bank throughput, two cores streaming line reads | at least 7.9 words per cycle | 8.0 on the RTL and on the routed netlist | testbench `+test=workload`; `make gate-workload`, r39 |
| Two cores on one bank group | four words per cycle (interface) | 4.000 for reads, the same lines and writes to dirty lines | testbench `+test=workload`, r39 |
| Oldest request's wait under contention | the interface's 99 (read) and 97 (write) cycles | asserted in every run; 13 at most over the aging run | testbench `+test=aging`, r39 |
| Miss and writeback rates, memory at its fastest | the interface's bounds | 0.1818 and 0.1333 lines per cycle | testbench `+test=memerr`, r39 |
| Cells | about 37,000 (estimate; the limits' 74,000 is a ceiling) | 39,301 synthesized, BUFFER_ENTRIES = 6 | r39 |
| Utilization at RTL freeze | 45% | 44.62% (the outline is kept since) | r18 |
| Setup at ss, 1.60 V, 100 C, 12.8 ns, every mode | slack at least 0 | +0.827 ns | r39 |
| Hold at ss and ff | slack at least 0 | +0.077 ns | r39 |
| Maximum transition | 0.75 ns data, 0.5 ns clock | met (sign-off electrical check) | r39 |
| Clock-pin slew at typical (sign-off) | at most 150 ps | 98.51 ps | r39 |
| Port register skew (sign-off) | at most 0.5 ns | 0.268 ns | r39 |
| clk_l2 skew | at most 0.6 ns | 0.504 ns | r39 |
| clk_l2 insertion delay | at most 3.5 ns | 3.162 ns | r39 |
| Clock trunks on met3 and met4, double width and spacing | no segment off the rule | 0 of 1,270 nets off | r39 |
| Keep-out, no cells, macros or signal routes | nothing inside | 0 of 549,993 components, 1,173 pins, 721,538 wire segments and 605,172 vias inside | `make keepout-check`, r39 |
| Static IR drop | 3% per rail | 0.466% on VDD and 0.472% on VSS | r39 |
| DRC and LVS | clean | DRC clean, LVS clean | r39 |
| Scan chains shift through | every chain | 9 of 9 chains, 8,295 flops | `make scan-sim`, r39 |
| No control output unknown after reset | none | none | `make reset-x`, r39 |
| Tag write queue, queued or staged writes | at most its 8 entries | proved by induction; a ninth write without the fill's hold | `make tag-queue-proof`, `make tag-queue-proof-fails` |
| Mutants caught, all and control | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | r39 |
| Coverage | 90% of lines and branches | 99.69% and 98.52% | r39 |
| Hand-off views | checked as the chip uses them | LEF, GDS, netlist, SPEF and Liberty checks pass; netlist proved equal to the RTL | `make view-checks`, r39 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, and every own check passes | r39, r40 |

Timing at every corner rests on the typical-only SRAM views with their own derate, and power
and IR drop on the SRAMs' Liberty and 6 mW each, so those figures are estimates. The block is one
flat level, so flat timing across a hierarchy does not apply. The project's own checks stand beside
the sign-off command for what it does not measure: the floorplan and scan rules, the keep-out on
the routed layout, the trunk rule, skew and insertion delay, the scan shift simulation, the
four-state reset check, the tag write queue proof, the workload on the routed netlist, the IR drop
map and the checks of the hand-off views. `make signoff` runs them all after the command, in
37 minutes in run r39.

Open in release 1.3, each with its case in `doc/design_review.rst` or its run record:

- An address walk step whose set holds an entry with bad parity reports it and finishes without
  acting on its own line, so a preload can leave its line unloaded and a write back its line
  dirty, with only the parity report as a sign (RW-2, shown in a scratch bench, not covered).
- The mend of RW-3, which holds a core request's bank wait to 4 cycles while a command runs, has
  no bench case: a trial bench never took a wait past 4 cycles at the ports on release 1.2's RTL
  either, so the bound rests on the derivation in the specification (run r38).
- The global route leaves 15 tracks over the router's adjusted capacity on 15 gcell edges, with
  no edge short of real tracks (CL-6, run r39).
- `BUFFER_ENTRIES` stays at 6, the value of the earlier releases, although on the mended RTL 4
  or 5 entries synthesize nearer the estimate of 37,000 cells (35,481 and 38,731 against 39,311).
  The layout was closed at 6 (run r39).
- Mutant 25 of the draw of all mutants survives, and `make dma-queue-equiv` proves it equal at
  the ports (CL-3).
- The pipeline model checks the marker's rule at its own size but not the wait figures, which
  rest on the specification's derivation (RM-8).
- The tag queue's room assertions run in the project's own build of the bench only (CL-4).

## Earlier releases

Release 1.2 (`v1.2`, the records commit 0f75c58 of the build of commit 84fb8ad) is the layout of
the RTL that mended release 1.1's faults, signed off by runs r34 and r37, and builds at that
commit with `make views`. It keeps the faults that release 1.3 mends.

Release 1.1 (`v1.1`, the records commit 6357d0c of the build of commit bf9e7eb) is release 1.0's
routed layout with the functional ECO replay_age, signed off by run r31. Its stage, scripts,
patches and sign-off configuration stay in `eco/replay_age/` and `tools/eco.mk`, outside the
build and CI, and run at that commit (`make eco-views eco-checks`, and `make signoff` for both of
its layouts). Release 1.0 (`v1.0`, commit 5527f52, whose design files are those of commit
108c761) was signed off by runs r18 and r19, and builds at that commit with `make views`. Both
keep the faults that releases 1.2 and 1.3 mend.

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
| `make keepout-check` | the keep-out check of the routed layout, and `make keepout-check-fails` on a bad one |
| `make signoff` | the layout, every check of the sign-off command and the own checks (`SIGNOFF_FLAGS=--record` or `--release`) |

`make check` runs `signoff run signoff/l2c.toml --only lock,design,bench,mutants,coverage`, synthesis,
the flow through global placement (which stops on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), the floorplan and scan check of the
placed design, the keep-out check's bad input, the equivalence check of the placed netlist against the RTL,
`signoff run --early` on the placed design, the four-state reset check, the proof of the tag
write queue bound with its failing case, the DMA bank queue proof with its failing case, the scan shift simulation of the placed netlist
with its failing case, and the bad inputs of the view checks that need no layout. A rehearsal
of CI on a clean clone with an empty home folder took 507 s on commit f217e85.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `model/` | the testbench, the reference model and the protocol models |
| `constraints/` | the constraints of the `func` and `shift` modes |
| `flow/`, `scripts/` | the layout scripts and the project's own checks |
| `tools/` | everything that names the team's EDA tools |
| `eco/` | the ECO replay_age of release 1.1, outside the build: its patches, marker cells, stage, scripts and sign-off configuration |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, models and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
