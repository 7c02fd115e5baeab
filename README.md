# Kinabalu-L2C

Kinabalu-L2C is the shared level-2 memory controller of a two-core automotive DSP SoC. It holds
16 KB in eight 512x32 SRAM banks, split at run time between addressable RAM and a four-way,
write-back cache of a 16 MB external space, with its tags in two 256x32 SRAMs. Two core ports, an
AXI4 DMA slave and the fill and writeback path meet at the banks through per-bank arbiters, an
AXI4 master reaches the external memory controller, and a register ring on its own clock
configures the block. It is closed flat as one level, `l2c`, on sky130hd at 12.8 ns.

![Routed design, run r07](runs/final_r07.png)

The design is **not signed off**. The RTL and testbench are complete and the block has been taken
from RTL to GDS on the designed floorplan. A whole sign-off ran once (run r06) and a partial one
after the flow's fixes (run r07); the clock insertion delay, the clock-pin slew at typical, three
trunk nets, the mutant score and the sign-off record are still open. Every open item stands in
`signoff/pending`. RTL freeze is not declared yet. These figures are from commit 15a5341 of the
RTL and the flow as committed after run r07.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cache hit latency | at most 7 cycles | 6 | testbench, `+test=basic` |
| RAM-window hit latency | at most 5 cycles | 4 | testbench, `+test=basic` |
| Bank throughput, two cores streaming line reads | at least 7.9 words per cycle | 8.0 | testbench, `+test=workload` |
| Cells | about 37,000 (estimate) | 37,656 synthesized, BUFFER_ENTRIES = 6 | r05 |
| Utilization at RTL freeze | 45% | 44.66% (not frozen yet) | r07 |
| Setup at ss, 1.60 V, 100 C, 12.8 ns, every mode | slack at least 0 | +0.907 ns | r07 |
| Hold at ss and ff | slack at least 0 | +0.101 ns | r07 |
| Global-route overflow | 0 | 0 | r05 |
| Maximum transition | 0.75 ns data, 0.5 ns clock | met (sign-off electrical check) | r07 |
| Clock-pin slew at typical (sign-off) | at most 150 ps | 152.45 ps on 32 pins, **open** | r07 |
| clk_l2 skew | at most 0.6 ns | 0.288 ns | r07 |
| clk_l2 insertion delay | at most 3.5 ns | 4.707 ns (best 4.122 ns), **open** | r07 |
| Clock trunks on met3 and met4, double width and spacing | no segment off the rule | 3 nets off, **open** | r07 |
| Static IR drop | 3% per rail | 0.46% on VDD and VSS | r06 |
| DRC and LVS | clean | DRC clean (r07), LVS clean (r06) | r06, r07 |
| Mutants caught | 26 of 30 and 14 of 20 | 25 of 30, **open**, and 15 of 20 | sign-off mutants check |
| Coverage | 90% of lines and branches | 99.5% and 98.5% before the MC-7 case was added; now not judged, because that case fails in the coverage build, **open** | sign-off coverage check |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL (r06); open items listed | r06 |

Timing at every corner rests on the typical-only SRAM views with their own derate, and power
and IR drop on the SRAMs' Liberty and 6 mW each, so those figures are estimates. The block is one
flat level, so flat timing across a hierarchy does not apply.

## Using the repository

You need the installed sky130A kit (`$PDK_ROOT`), the sign-off command `signoff`, Python 3,
Verilator, OpenROAD and KLayout, and the team's synthesis, layout, simulation and equivalence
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
| `make signoff` | the whole flow and every check of the sign-off command |

`make check` runs `signoff run signoff/l2c.toml --only lock,design,bench,mutants`, synthesis,
the flow through global placement (which stops on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), the floorplan and scan check of the
placed design, the equivalence check of the placed netlist against the RTL, and
`signoff run --early` on the placed design.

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
