r01: first synthesis and the buffer depth
=========================================

Synthesis of the complete RTL at 12.8 ns on the graded slow library, with every register kept by
name, was run at four and at six fill and writeback entries (commit aaf8389).

=========  ======  =========  ==============================  ==========================
Entries    Cells   Registers  Area, cells and macros (um2)    Synthesis estimate of slack
=========  ======  =========  ==============================  ==========================
4          30,127  6,924      2,968,352                       met, 0.04 ns to spare
6          32,958  7,676      3,007,187                       met, 0.02 ns to spare
=========  ======  =========  ==============================  ==========================

One step of BUFFER_ENTRIES adds about 376 registers and 1,400 cells, not the 3,000 cells that
the plan assumed, because a buffer entry holds its line in flip-flops behind one clock gate and
its control is small. Six entries come nearest the planned 37,000 cells, so BUFFER_ENTRIES is 6.
Every testbench run but the ring reset sweep passed at six entries in the same session.

The locked limits give ``cells = 74000`` where the specification plans about 37,000. The size
check therefore allows up to 111,000 synthesized cells, which is looser than the specification
means. The limits cannot be changed here, so the project's own pending list carries the point.
