r18: closing sign-off, make signoff on a clean checkout
=======================================================

Run r18 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean clone of commit
108c761, with an empty home folder and ``build/`` linked to an empty folder. It rebuilt
the kit copy, synthesis, the flow to GDS and the hand-off views, ran the sign-off command with
``--record``, and then every own check. It took 79 minutes.

The RTL differs from run r14's in two places, each for a failing case of the closure reading
(CL-1 and CL-11 in the design review): a write asks for banks only while the tag write queue
has room, and an older lane that decides on a set in HB holds the younger one back even while
it waits. The flow gained the clock ECO and the upper-stage moves of run r17, and the five trunk
rounds. The testbench gained the wait check, the bandwidth streams, the answer latency, fresh
clear and room cases, the five-seed ways case and the reworked MC-1 and MC-8 cases.

The command's verdict and main lines::

    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
            lines 99.52 % (at least 90), 1866 of 1875 covered
            branches 98.455 % (at least 90), 701 of 712 covered
    PASS  mutants      2 of 2 items passed
            all 96.667 % (at least 85), 29 of 30 caught
            control 90 % (at least 70), 18 of 20 caught
    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        45 of 45 items passed
            setup/func/ss_100C_1v60 0.78623 ns, u_cache.g_lane[1].u_lane.hb_op[1] to u_cache.u_maint.line[9]
            hold/func/ff_n40C_1v95 0.093381 ns, core1_req_be[6] to u_cache.u_port1.in_be[6]
    PASS  clocks       16 of 16 items passed
            port_skew/func/ss_100C_1v60/clk_l2 0.25485 ns (at most 0.5)
            slew/func/tt_025C_1v80 113.09 ps (at most 150)
    PASS  power        4 of 4 items passed (132.6 mW, estimate)
    PASS  ir           2 of 2 items passed
            drop/VDD 0.47239 % (at most 3), drop/VSS 0.47822 % (at most 3)
    PASS  lvs          11 of 11 items passed, compared 548905 instances, 68005 nets and 1173 ports
    PASS  drc          3 of 3 items passed, 236 KLayout rules, 3888 s
    PASS  goals        5 of 5 items passed (die_area_um2 7.5873e+06 within 7,587,200 to 7,587,300)
    SIGNOFF PASS l2c: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The project's own checks after the command::

    check_floorplan: utilization 44.75% against 45% +- 1, every rule passes
    check_trunks: 14313 segments on 1280 trunk nets, 0 nets off the rule
    check_clock: pass  skew 0.463 ns, limit 0.600 ns
    check_clock: pass  insertion delay 3.470 ns, limit 3.500 ns
    scan_shift: PASS, all 9 chains shift their own length
    gate-workload: pass, bank_words_per_cycle 8.000
    reset_x: no control output unknown after reset, both cores ready
    ir_map: pass  power rail 0.472%, ground rail 0.478% (limit 3.0%)
    tag-queue-proof: DONE (PASS, rc=0)
    check_gds, check_lef, check_netlist, check_spef: pass
    check_liberty: largest difference -0.0296 ns at ss, -0.0147 ns at tt, -0.0118 ns at ff, 0 failed
    equiv: EQUIVALENT, the hand-off netlist against the RTL

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r14
     - r18
   * - Setup, worst over modes and corners
     - +0.985 ns
     - +0.786 ns
   * - Hold, worst over corners
     - +0.088 ns
     - +0.093 ns
   * - clk_l2 skew and insertion delay (slow corner)
     - 0.493 and 3.299 ns
     - 0.463 and 3.470 ns
   * - Clock-pin slew at typical
     - 143.27 ps
     - 113.10 ps
   * - Port register skew
     - 0.285 ns
     - 0.255 ns
   * - IR drop, VDD and VSS
     - 0.469% and 0.475%
     - 0.472% and 0.478%
   * - Power on the workload (estimate)
     - 132.4 mW
     - 132.6 mW
   * - Synthesized cells
     - 37,157
     - 37,685
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 29 of 30, 18 of 20
   * - Coverage, lines and branches
     - 99.413% and 98.315%
     - 99.52% and 98.46%

The worst setup path at the slow corner runs from ``u_cache.g_lane[1].u_lane.hb_op[1]`` to ``u_cache.u_maint.line[9]``,
and the worst hold path at the fast corner from ``core1_req_be[6]`` to ``u_cache.u_port1.in_be[6]``. The clock
check read::

    check_clock: mean     3.257 ns over 8087 sinks
    check_clock: earliest 3.007 ns at u_cache.u_port1.head[0]$_DFF_PP0_/CLK
    check_clock: latest   3.470 ns at u_cache.g_lane[0].u_lane.kept_tags[25]$_DFF_P_/CLK
    check_clock: pass  skew 0.463 ns, limit 0.600 ns
    check_clock: pass  insertion delay 3.470 ns, limit 3.500 ns

The insertion delay keeps only 0.030 ns of margin, narrower than run r14's 0.201 ns, because the
tree builder's tree on this placement has longer wires at every level (run r17). The routing
stage's global route left 10 gcell edges one track over the adjusted capacity, 8 after the
repairs and 1 in the ECO, each with free tracks by the router's count, and detailed routing left
no marker (CL-6, open). The congestion map of the placed design's global route is
``congestion_r18.png``, the layout ``final_r18.png``, the clock tree ``clock_r18.png`` and the drop
map ``ir_map_r18.png``.

The mutation check drew anew on the changed RTL. Survivor 25 of the full draw is the DMA queue
change that ``make dma-queue-equiv`` proves equal at the ports. The control draw left 90, which
holds off the fill's bank request in its age count, and 95, which makes fill entry 5 take any
clear of its way as one of its own set, the change that survivor 96 of run r16 made. 90 was not
analysed, so the control score fell from 19 to 18 of 20 against the limit of 14.

Beside the run, on the same RTL and a bench build with the internal probes: every run of the
bench passes, and ``collide`` passes on seeds 1 to 20, where 13 of them failed before the parity
fix of CL-11. That build's wait case still judged the beats beside preload fills against three
cycles. Not run here: ``make model``, which stays outside CI.
