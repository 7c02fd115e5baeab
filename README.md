# Kinabalu-L2C

Kinabalu-L2C is the shared level-2 memory controller of a two-core automotive DSP SoC. It holds
16 KB in eight 512x32 SRAM banks, split at run time between addressable RAM and a four-way,
write-back cache of a 16 MB external space, with its tags in two 256x32 SRAMs. Two core ports, an
AXI4 DMA slave and the fill and writeback path meet at the banks through per-bank arbiters, an
AXI4 master reaches the external memory controller, and a register ring on its own clock
configures the block. It is closed flat as one level, `l2c`, on sky130hd at 12.8 ns.

![Placed design, run r03](runs/placed_r03.png)

The design is **not signed off**. The RTL and testbench are complete, the block is placed and
globally routed on the designed floorplan, and the whole sign-off has not yet been run on a
routed layout of this RTL. Open items stand in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cache hit latency | at most 7 cycles | 6 | testbench, `+test=basic` |
| RAM-window hit latency | at most 5 cycles | 4 | testbench, `+test=basic` |
| Bank throughput, two cores streaming line reads | at least 7.9 words per cycle | 8.0 | testbench, `+test=workload` |
| Cells | about 37,000 (estimate) | 36,203 synthesized, BUFFER_ENTRIES = 6 | r03 |
| Utilization at RTL freeze | 45% | 44.64% (not frozen yet) | r03 |
| Setup at ss, 1.60 V, 100 C, clk_l2 12.8 ns | slack at least 0 | -0.520 ns placed, -0.940 ns at global route | r03 |
| Global-route overflow | 0 | 7 | r03 |
| Hold at ss and ff | slack at least 0 | not run on this RTL (+0.090 ns on a trial route) | r04 |
| clk_l2 skew | at most 0.6 ns | not run on this RTL (0.391 ns on a trial route) | r04 |
| clk_l2 insertion delay | at most 3.5 ns | not run on this RTL (4.141 ns on a trial route) | r04 |
| Clock trunks on met3 and met4, double width and spacing | no segment off the rule | not run on this RTL (0 of 460 nets on a trial route) | r04 |
| Maximum transition | 0.75 ns data, 0.5 ns clock | not run on this RTL | |
| Static IR drop | 3% per rail | not run | |
| Sign-off | SIGNOFF PASS | not run whole; CI runs its function and early checks | |

Figures marked as trial come from a routed layout of an earlier netlist of the same floorplan and
flow, recorded in `runs/r04_trial_route.rst`. Timing at the slow corner rests on the typical-only
SRAM views with their own derate, so every slack is an estimate.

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
