Runs
====

One row for each run that decided something. Slacks are setup at the slow corner
(ss, 1.60 V, 100 C) with the derates and uncertainty of the functional constraints, with ideal clocks before the
clock tree and propagated clocks after it, from the flow's own timing report at that stage, or
from the sign-off command's worst over modes and corners in r06, r07, r09, r10, r12, r13, r14, r15, r18, r19, r20, r21, r23, r24, r25, r26, r28, r29, r31, r34, r35, r37, r39 and r40, and from the router's own extraction at the end of the ECO stage in r22, r32 and r38. Hold is the worst over corners. Run r11 gives the worst of its five variants. Overflow is the global router's total.
DRC is the router's marker count after detailed routing, or the kit deck's marker count where
the sign-off command ran it (r06, r07, r09, r10, r12, r13, r14, r15, r18, r19, r20, r21, r23, r24, r25, r26, r28, r29, r31, r34, r35, r37, r39, r40); the router left no marker in either. Area is the design
area (standard cells, taps and macros) as the placer reports it. An overflow marked (adj.) is
over the router's adjusted capacity only, with no edge over the real capacity.

===  =====================================  ============  ========  ========  =========  =========  ===  =======================
Run  Change                                 Stage         WNS (ns)  TNS (ns)  Hold (ns)  Overflow   DRC  Area (um2)
===  =====================================  ============  ========  ========  =========  =========  ===  =======================
r01  first synthesis, 4 and 6 entries       synthesis     n/a       n/a       n/a        n/a        n/a  2,968,352 and 3,007,187
r02  fitted wire parasitics                 placement     -1.060    -10.659   not run    n/a        n/a  3,261,273
r02                                         global route  -1.392    -24.946   not run    1          n/a
r03  enable flops kept out                  placement     -0.520    -6.371    not run    n/a        n/a  3,278,052
r03                                         global route  -0.940    -32.484   not run    7          n/a
r04  trial route, older netlist             routed        +0.816    0         +0.090     29 (adj.)  151  about 3,260,000
r05  writeback allocation staged            placement     +0.360    0         not run    n/a        n/a  3,021,587 (synthesis)
r05                                         global route  +0.035    0         not run    0          n/a
r06  first route of the current RTL         sign-off      +0.589    0         +0.097     0          6    3,277,953
r07  port buffers, padding, antenna margin  sign-off      +0.907    0         +0.101     0          0    3,338,000 (after ECO)
r08  local clock gates, r07 placement       routed        +0.838    0         +0.103     not read   0    not read
r09  frozen RTL, whole sign-off             sign-off      +0.839    0         +0.094     19 (adj.)  0    3,355,665
r10  leaves of 24, whole sign-off           sign-off      +0.762    0         +0.098     12 (adj.)  0    3,355,955
r11  tree drawn top down, r10 placement     clock tree    +0.102    0         +0.092     n/a        n/a  3,332,399 to 3,352,577
r12  fill tag hold, second freeze           sign-off      +0.885    0         +0.103     not read   0    not read
r13  leaves upsized by slew, whole run      sign-off      +0.654    0         +0.104     10         0    3,355,809
r14  tree tuned after the builder           sign-off      +0.985    0         +0.088     8          0    3,358,085
r15  make signoff, clean checkout           sign-off      +0.985    0         +0.088     8          0    3,358,085
r16  survivors read, two new cases          testbench     n/a       n/a       n/a        n/a        n/a  n/a
r17  clock ECO, upper stages moved          routed        +1.005    0         +0.073     13 (adj.)  0    not read
r18  closing make signoff, clean checkout   sign-off      +0.786    0         +0.093     8 (adj.)   0    3,364,024
r19  release bars, clean checkout           sign-off      +0.786    0         +0.093     8 (adj.)   0    3,364,024
r20  cases for survivors 90 and 95          sign-off      +0.786    0         +0.093     8 (adj.)   0    3,364,024
r21  ECO replay_age, first layout           sign-off      +0.451    0         +0.093     n/a        0    not read
r22  ECO clock mends, four rules            ECO stage     +0.462    0         +0.099     n/a        0    3,372,239
r23  ECO with mends and testbench, record   sign-off      +0.451    0         +0.092     n/a        0    3,372,239
r24  ECO on the release tree, record        sign-off      +0.451    0         +0.093     n/a        0    not read
r25  release bars, 1.0's half only          sign-off      +0.786    0         +0.093     not read   0    not read
r26  release run, both configurations       sign-off      +0.786    0         +0.093     not read   0    not read
r26                                         ECO sign-off  +0.451    0         +0.093     not read   0    not read
r27  ECO checks after the view-check fix    own checks    n/a       n/a       n/a        n/a        n/a  not read
r28  release bars on the fix, 1.0's half    sign-off      +0.786    0         +0.093     not read   0    not read
r29  release run on the fix                 sign-off      +0.786    0         +0.093     not read   0    not read
r29                                         ECO sign-off  +0.451    0         +0.093     not read   0    not read
r30  older request case for survivor 95     testbench     n/a       n/a       n/a        n/a        n/a  n/a
r31  release run with the older case        sign-off      +0.786    0         +0.093     not read   0    not read
r31                                         ECO sign-off  +0.451    0         +0.093     not read   0    not read
r32  mended RTL, root buffer split          ECO stage     +0.337    0         +0.090     not read   0    not read
r32  ring release mend, tree mends          ECO stage     +0.448    0         +0.098     not read   0    not read
r33  make signoff, cell and net one name    sign-off      not read  0         not read   not read   n/a  not read
r34  make signoff, release 1.2              sign-off      +0.526    0         +0.101     13 (adj.)  0    3,292,281
r35  release bars, kept age case            sign-off      +0.526    0         +0.101     13 (adj.)  0    3,292,281
r36  full tag write queue case moved        testbench     n/a       n/a       n/a        n/a        n/a  n/a
r37  make signoff, both cases recorded      sign-off      +0.526    0         +0.101     13 (adj.)  0    3,292,281
r38  HB mends, release 1.2 flow             ECO stage     +0.828    0         +0.104     not read   0    not read
r38  tree builder's slew aim 0.20 ns        ECO stage     +0.727    0         +0.083     not read   0    not read
r39  make signoff, release 1.3              sign-off      +0.827    0         +0.077     15 (adj.)  0    3,291,458
r40  release bars, release 1.3              sign-off      +0.827    0         +0.077     15 (adj.)  0    3,291,458
===  =====================================  ============  ========  ========  =========  =========  ===  =======================

Records
-------

.. toctree::

   r01_first_synthesis
   r02_first_placement
   r03_enable_flops
   r04_trial_route
   r05_hb_staging
   r06_first_signoff
   r07_port_buffers
   r08_local_gates
   r09_frozen_signoff
   r10_leaves_of_24
   r11_top_down_tree
   r12_fill_tag_hold
   r13_leaf_upsizing
   r14_tree_tuning
   r15_clean_signoff
   r16_survivors
   r17_clock_eco
   r18_closing_signoff
   r19_release
   r20_survivor_cases
   r21_replay_age_first
   r22_clock_mends
   r23_replay_age_signoff
   r24_replay_age_tree_kept
   r25_release_bars_first_half
   r26_release_run_eco_view_fault
   r27_eco_checks_after_fix
   r28_release_run_after_fix_first_half
   r29_release_run
   r30_older_request_case
   r31_release_run
   r32_release_1_2_rtl
   r33_netlist_name_clash
   r34_release_1_2_signoff
   r35_release_bars_and_survivors
   r37_release_1_2_record
   r38_release_1_3_rtl
   r39_release_1_3_signoff
   r40_release_1_3_release_bars
