# Kinabalu-L2C

Kinabalu-L2C is the shared level-2 memory controller of a two-core automotive DSP SoC. It holds
16 KB in eight 512x32 SRAM banks, split at run time between addressable RAM and a four-way,
write-back cache of a 16 MB external space, with its tags in two 256x32 SRAMs. Two core ports, an
AXI4 DMA slave and the fill and writeback path meet at the banks through per-bank arbiters, an
AXI4 master reaches the external memory controller, and a register ring on its own clock
configures the block. It is closed flat as one level, `l2c`, on sky130hd at 12.8 ns.

![Routed design, run r14](runs/final_r14.png)

The design is signed off. The RTL is frozen at commit 90af449 (first frozen at 6315062), and the
outline that 45% utilization gives at freeze is 3,373.64 x 2,248.99 um (7,587,283 um²). `make
signoff` on a clean checkout of the frozen RTL and the committed flow ran as run r15 (see
`runs/r15_clean_signoff.rst`): the sign-off command gave SIGNOFF PASS, every one of the project's
own checks passed, and the layout and figures are those of run r14 (`runs/r14_tree_tuning.rst`).
The locked limits give a cell count that the specification does not plan, which stands as a row of
its own in `signoff/pending`; no check fails under it.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cache hit latency | at most 7 cycles | 6 | testbench, `+test=basic` |
| RAM-window hit latency | at most 5 cycles | 4 | testbench, `+test=basic` |
| Bank throughput, two cores streaming line reads | at least 7.9 words per cycle | 8.0 on the RTL and on the routed netlist | testbench `+test=workload`; `make gate-workload`, r14 |
| Cells | about 37,000 (estimate) | 37,167 synthesized at the second freeze, BUFFER_ENTRIES = 6 | r12 to r14 |
| Utilization at RTL freeze | 45% | 44.68% | r12 to r14 |
| Setup at ss, 1.60 V, 100 C, 12.8 ns, every mode | slack at least 0 | +0.985 ns | r14 |
| Hold at ss and ff | slack at least 0 | +0.088 ns | r14 |
| Maximum transition | 0.75 ns data, 0.5 ns clock | met (sign-off electrical check) | r14 |
| Clock-pin slew at typical (sign-off) | at most 150 ps | 143.27 ps (151.78 ps on 31 pins in r12) | r14 |
| clk_l2 skew | at most 0.6 ns | 0.493 ns | r14 |
| clk_l2 insertion delay | at most 3.5 ns | 3.299 ns (4.078 ns with the builder's tree alone, r13) | r14 |
| Clock trunks on met3 and met4, double width and spacing | no segment off the rule | 0 of 1,247 nets off | r14 |
| Static IR drop | 3% per rail | 0.469% on VDD and 0.475% on VSS; map in `runs/ir_map_r14.png` | r14 |
| DRC and LVS | clean | DRC clean (0 markers), LVS clean | r14 |
| Scan chains shift through | every chain | 9 of 9 chains, 8,204 flops | `make scan-sim`, r14 |
| No control output unknown after reset | none | none | `make reset-x` |
| Tag write queue, queued or staged writes | at most its 8 entries | proved by induction; a ninth write without the fill's hold | `make tag-queue-proof`, `make tag-queue-proof-fails` |
| Mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 (survivors in `runs/r16_survivors.rst`) | r16 |
| Coverage | 90% of lines and branches | 99.4% and 98.3% | r14, r16 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (30 checks with the record), and every own check passes | r14, r15 |

Timing at every corner rests on the typical-only SRAM views with their own derate, and power
and IR drop on the SRAMs' Liberty and 6 mW each, so those figures are estimates. The block is one
flat level, so flat timing across a hierarchy does not apply. The project's own checks stand beside
the sign-off command for what it does not measure: the floorplan and scan rules, the trunk rule,
skew and insertion delay, the scan shift simulation, the four-state reset check, the tag write
queue proof, the workload on the routed netlist and the IR drop map. `make signoff` runs them all after the command.

## Using the repository

You need the installed sky130A kit (`$PDK_ROOT`), the sign-off command `signoff`, Python 3,
Verilator, OpenROAD, KLayout, SymbiYosys with Yices, and the team's synthesis, layout, simulation and equivalence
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
| `make signoff` | the whole flow, every check of the sign-off command and the own checks |

`make check` runs `signoff run signoff/l2c.toml --only lock,design,bench,mutants,coverage`, synthesis,
the flow through global placement (which stops on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), the floorplan and scan check of the
placed design, the equivalence check of the placed netlist against the RTL,
`signoff run --early` on the placed design, the four-state reset check, the proof of the tag
write queue bound with its failing case, the DMA bank queue proof with its failing case, and the scan shift simulation of the placed netlist
with its failing case.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `model/` | the testbench, the reference model and the protocol models |
| `constraints/` | the constraints of the `func` and `shift` modes |
| `flow/`, `scripts/` | the layout scripts and the project's own checks |
| `tools/` | everything that names the team's EDA tools |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, models and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
