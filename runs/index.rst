Runs
====

One row for each run that decided something. Slacks are setup at the slow corner
(ss, 1.60 V, 100 C) with the derates and uncertainty of the functional constraints and ideal
clocks, from the flow's own timing report at that stage. Overflow is the global router's total.
DRC is the router's count after detailed routing, where a run reached it. Area is the design
area (standard cells, taps and macros) as the placer reports it. An overflow marked (adj.) is
over the router's adjusted capacity only, with no edge over the real capacity.

===  ================================  ============  ========  ========  =========  =========  ===  =======================
Run  Change                            Stage         WNS (ns)  TNS (ns)  Hold (ns)  Overflow   DRC  Area (um2)
===  ================================  ============  ========  ========  =========  =========  ===  =======================
r01  first synthesis, 4 and 6 entries  synthesis     n/a       n/a       n/a        n/a        n/a  2,968,352 and 3,007,187
r02  fitted wire parasitics            placement     -1.060    -10.659   not run    n/a        n/a  3,261,273
r02                                    global route  -1.392    -24.946   not run    1          n/a
r03  enable flops kept out             placement     -0.520    -6.371    not run    n/a        n/a  3,278,052
r03                                    global route  -0.940    -32.484   not run    7          n/a
r04  trial route, older netlist        routed        +0.816    0         +0.090     29 (adj.)  151  about 3,260,000
r05  writeback allocation staged       placement     +0.360    0         not run    n/a        n/a  3,021,587 (synthesis)
r05                                    global route  +0.035    0         not run    0          n/a
===  ================================  ============  ========  ========  =========  =========  ===  =======================

Records
-------

.. toctree::

   r01_first_synthesis
   r02_first_placement
   r03_enable_flops
   r04_trial_route
   r05_hb_staging
