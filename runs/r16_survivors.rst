r16: surviving mutants read again, two new cases
================================================

The mutation check of run r14 left two survivors in the draw of all mutants (15 and 25) and two in
the control draw (94 and 96). Each was traced to the logic it changes, to find a case that would
tell it apart at the ports. The RTL did not change.

Survivor 25 is reported at rtl/l2c_dma_slave.sv line 355, as an inverted ``queue_write[0]`` at the
input of the indexed write. In the mutated netlist that bit is bit 0 of the flattened two-entry
vector, which is the flop of entry 1. The mutant therefore inverts entry 1 when a push goes to
entry 0, and at that moment entry 1 is empty. It is written again before it holds a beat, and the
cache reads the write flag only with a grant, which needs ``dma_bank_valid``. A model check run
outside the repository (SymbiYosys with abc pdr, not kept) compared the unmodified DMA slave with a
hand-written copy of this mutant. Every AXI output and the busy ways were compared, and the bank
outputs while ``dma_bank_valid`` is high. It proved them equal. The same check failed on the
mutation that inverts entry 0 instead, so it is not vacuous. No testbench case can catch survivor
25.

The reading of line 355 first suggested that the bench never queues two DMA beats. A count in a
scratch build showed otherwise: 79 write and 217 read beats of the dma run are taken while an
earlier beat of their burst still waits. The mutation that inverts entry 0 fails that run at once
(``DMA R with id 12 and no read outstanding``). A directed case was added at the end of the dma
run anyway, because that coverage came from random traffic alone. Both cores stream window reads
of one RAM way in bank group A while the DMA writes and reads whole lines of another way in the
same group, in 32-bit and 64-bit beats, and then reads every written line back. The DMA agent
checks ids, order, RLAST and data against the reference model, and the case checks the counts of
bursts and beats and an OKAY on every write. It adds about 450 cycles. In a scratch build the
entry 0 mutation failed it 29 cycles after it started.

Survivor 94 overwrites the ways of the tag write queue's head entry with lane 0's staged ways
when the queue is full and a cycle has neither a push nor a take. A count in a scratch build found
that state four times in the collide run, each time with the staged ways equal to the head's, so
the mutant survived. A second case was added at the end of the collide run. It first loads every
set of the case with three neighbour lines and its own line, one line per pass and in an order
that moves with the set, so that four fills in a row spread the case's lines over the four ways.
It then fills the queue as the existing tag queue case does, for eight rounds, reads every line of
the case back through the cores and writes back the whole cache to compare the memory image with
the reference model. It adds about 13,650 cycles. On a scratch copy of the RTL that overwrites only
the ways, as the mutant does, the existing case passed and the new one failed at the read-back
(``core 0 read 6c0c80 ... got 81728f84...aacf, expected 8912366f...f45f``). The case depends on
cycle timing, and only one seed was run.

The other survivors stay, with these findings:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Mutant
     - What it changes
     - Why the bench passes
   * - 15
     - Port 1 counts as busy while a writeback read of its lane passes the return stage, so an
       answer of the issue stage can wait one cycle.
     - Read from the RTL only. The delay changes no data or order, only a cycle, and no case was
       written to pin that cycle down.
   * - 96
     - Fill entry 5 treats any tag clear in its way as one for its own set, and drops its hold on
       the fresh way early.
     - The trigger occurs (60 times in convert, 32 in random), but the early release never shows
       at the ports. A case needs a set whose only victim is the fresh way, with a clear of that
       way in another set during the hold, and must check that the line is fetched once. It is
       not written.

The sign-off command then ran the testbench checks on the final bench with ``--record``
(``signoff run --only lock,design,bench,mutants,coverage,gatesim``)::

    PASS  bench        16 of 16 items passed, 79 s
    PASS  coverage     3 of 3 items passed, 84 s
    PASS  gatesim      24 of 24 items passed, 231 s
    PASS  mutants      2 of 2 items passed, 253 s
            all: 93.333 % (at least 85), 28 of 30 caught
            control: 95 % (at least 70), 19 of 20 caught
    SIGNOFF PARTIAL l2c (not signed off): 6 passed; not applicable: record

Coverage stayed at 99.413% of lines and 98.315% of branches. The mutants caught are 28 of 30, as
before, and 19 of 20 in the control draw, up from 18. The survivors are 15, 25 and 96. Every figure
in runs/signoff.csv came out unchanged.
