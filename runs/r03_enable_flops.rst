r03: enable flops kept out of synthesis
=======================================

The worst paths of r02 end on enable scan flops, whose setup at the slow corner is about 0.96 ns
against about 0.5 ns for a plain scan flop. Synthesis was told not to use the kit's enable flops,
so an enable becomes a mux in front of a plain flop, and the scan swap then gives sdfxtp cells.

=====================  =========  =========
Figure                 r02        r03
=====================  =========  =========
synthesized cells      32,958     36,203
placement WNS (ns)     -1.060     -0.520
placement TNS (ns)     -10.659    -6.371
global route WNS (ns)  -1.392     -0.940
global route TNS (ns)  -24.946    -32.484
overflow               1          7
utilization            n/a        44.64%
=====================  =========  =========

Placement now lies within 5% of the period (no worse than -0.64 ns). Global route does not yet,
and its overflow of 7 tracks on 7 edges (met2 and met4,
the router's tightest area at (1946, 1794) um) is not zero. The worst paths still run through the HB decision into wide
register enables and high-fanout bank controls; they are the next RTL work. The pictures of this
run are ``placed_r03.png`` and ``congestion_r03.png``.
