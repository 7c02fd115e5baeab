r16: surviving mutants read again, DMA queue case
=================================================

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
   * - 94
     - With the tag write queue full and neither a push nor a take, the head entry's ways are
       overwritten by lane 0's staged ways.
     - A scratch count found that state four times in the collide run, and each time the staged
       ways equalled the head's. A case needs a full queue whose head ways differ from lane 0's.
       It is not written.
   * - 96
     - Fill entry 5 treats any tag clear in its way as one for its own set, and drops its hold on
       the fresh way early.
     - The trigger occurs (60 times in convert, 32 in random), but the early release never shows
       at the ports. A case needs a set whose only victim is the fresh way, with a clear of that
       way in another set during the hold, and must check that the line is fetched once. It is
       not written.

The sign-off command then ran the testbench checks on the final bench with ``--record``
(``signoff run --only lock,design,bench,mutants,coverage,gatesim``)::

    PASS  bench        16 of 16 items passed, 89 s
    PASS  coverage     3 of 3 items passed, 92 s
    PASS  gatesim      24 of 24 items passed, 254 s
    PASS  mutants      2 of 2 items passed, 306 s
    SIGNOFF PARTIAL l2c (not signed off): 6 passed; not applicable: record

Coverage stayed at 99.413% of lines and 98.315% of branches, and the mutants caught stayed at 28 of
30 and 18 of 20, with the same four survivors. Every figure in runs/signoff.csv came out unchanged.
