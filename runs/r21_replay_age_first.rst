r21: first layout of the ECO replay_age
=======================================

Run r21 is a whole run of ``signoff run signoff/l2c_replay_age.toml`` on the first layout of the
ECO, built by ``make eco`` in a working build that held the release 1.0 database of run r20. The
ECO stage had no clock mends yet, and the patched copy had the RTL patch only, so the bench ran
the release testbench on the patched RTL. It took 88 minutes, 87 of them the DRC deck.

The replay marker was added as 103 cells: the 101 cells of the marker's own synthesis, with its 4
flags as scan flops on the chain of the allocation queue flags, and two joining gates, one for
each lane's age rule term of an older request in TR. The search found every point that the
marker joins by simulating the release netlist and a bit-level reference of the release RTL from
the same random register values, six rounds of 4,096 patterns at different densities, and kept
the net that no other match drives. For lane 0 the term is a net of its own (an AND of three);
for lane 1 only its complement is (a NAND of two), so lane 1's joining gate is an AND with one
inverted input. A first trial put the marker's OR inside its own synthesis, where the term came
behind a chain of small gates on the lane's decision path, and the stage's repairs ended at
+0.013 ns of setup slack by the router's timing; with a single strong joining gate beside the
term's driver they end at +0.463 ns.

The ECO netlist is proved equal to the synthesis of the patched RTL register by register
(equivalence checker, paired registers), and the sign-off command's equiv and rtl checks pass.
The scan shift simulation passes on all 9 chains, each shifting its own length.

The command's verdict and main lines::

    PASS  equiv        6 of 6 items passed, 254 s
    PASS  bench        16 of 16 items passed, 293 s
    PASS  frozen       4 of 4 items passed, 917 s
    PASS  slack        45 of 45 items passed, 1397 s
    PASS  mutants      2 of 2 items passed, 2744 s
            note: survivor 95 (control): ...l2c_fill_buffer.sv:193: 'clear_set[lane] == line[index][7:0]' stuck at 1
            note: survivor 106 (control): ...l2c_hb_resolve.sv:375: u_cache.u_port1.next_window inverted in '~next_window[1-lane]'
    PASS  lvs          11 of 11 items passed, 3255 s
    PASS  drc          3 of 3 items passed, 5249 s
    PASS  goals        7 of 7 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for l2c_replay_age: run once with --record, and commit it
    SIGNOFF FAIL l2c_replay_age (not signed off): 29 passed; failed: record

The record check fails because the configuration is new and has no recorded figures. Survivor
106 sits in the marker's own term: with ``next_window`` inverted the marker never holds a request
that waits at the queue output. The release testbench has no case that reaches that cycle; the
replay gap case of the patched testbench does, and catches it (run of ``make check`` on the ECO
testbench, survivors 25 and 95 only). Survivor 95 is the lane-0 form of CL-3, which the fresh-way
trials catch at some memory latencies only.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (r20)
     - r21
   * - Setup slack, worst of modes and corners
     - +0.786 ns
     - +0.451 ns
   * - Hold slack
     - +0.093 ns
     - +0.093 ns
   * - Cells added, removed, resized
     - n/a
     - 679, 0, 1,129
   * - Nets routed again
     - n/a
     - 3,224
   * - Control mutants caught
     - 20 of 20
     - 18 of 20
   * - IR drop
     - 0.472% and 0.478%
     - 0.480%
   * - DRC, LVS
     - clean
     - clean

The cells resized include the fill, which the stage takes out and places again. Not run in r21:
the own checks of the ECO layout, apart from the scan shift simulation and the equivalence check,
and the view checks of its views.
