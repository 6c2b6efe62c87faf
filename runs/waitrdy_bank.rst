Bank of a lockstep WAITRDY
==========================

In lockstep, element 0 stops fetching once it has broadcast a ``WAITRDY``. When its own decode
issues the word and the bank is not ready, ``pe_sequencer`` sets ``bank_wait``, keeps the bank
number in ``wait_bank`` and resumes the fetch when ``line_ready[wait_bank]`` rises. The
mutation of ``pe_sequencer.sv`` line 267 that loads ``wait_bank`` in every cycle except the
``WAITRDY``'s issue cycle passed all twelve runs of the bench at four to seven elements. The
RTL was at commit 0762486 throughout. The bench section came in commit cb65f99, which leaves
``rtl/`` unchanged.

Where the wrong bank comes from
-------------------------------

With that mutation, ``wait_bank`` in the issue cycle still holds bits 1:0 of the word decoded
in the cycle before. When the two words were broadcast back to back, that is the word before
the ``WAITRDY``, and it is judged in the first cycle of the wait. From the second cycle on no
broadcast word is in decode, so ``decode_instr`` is element 0's instruction register, which
holds the word after the ``WAITRDY``, fetched before the fetch stopped. If either word names a
ready bank, element 0 resumes at once and the loads behind the ``WAITRDY`` read the bank before
the host has refilled it. A scratch copy of the mutated RTL with a print in the sequencer shows
both cases at five elements. Here ``WAITRDY 1`` follows ``ID r9``, whose bits 1:0 name the ready
bank 0 (``line_ready`` is printed bank 3 first)::

   [579326.0 ns] TRACE issue=1 decode=d0000001 hold_valid=1 instr=16000001 bank_wait=0 wait_bank=0 line_ready=1101 resolved=0
   [579334.0 ns] TRACE issue=0 decode=16000001 hold_valid=0 instr=16000001 bank_wait=1 wait_bank=0 line_ready=1101 resolved=1

Here ``WAITRDY 2`` follows ``LDI r9, 2`` and is followed by ``ID r12``, so the first cycle of
the wait names bank 2 and the second names bank 0::

   [592768.0 ns] TRACE issue=0 decode=c6000000 hold_valid=0 instr=c6000000 bank_wait=1 wait_bank=2 line_ready=1011 resolved=0
   [592777.0 ns] TRACE issue=0 decode=c6000000 hold_valid=0 instr=c6000000 bank_wait=1 wait_bank=0 line_ready=1011 resolved=1

On the unchanged RTL the same ``WAITRDY 1`` waits about 88 core cycles, until the host's
``LB_COMMIT``.

The case
--------

The ``lockstep`` run gains a last section, "WAITRDY with the words around it naming other,
ready banks", described in the testbench guide (Runs). Each of its sixteen passes waits on one
bank while the other three are ready, and the host refills the waited bank only after element
0 has reached the ``WAITRDY``. Twelve passes put each ready bank in the word before the
``WAITRDY`` and the waited bank in the word after it, so they judge the first cycle of the wait
alone. Four passes put the waited bank in the word before and a ready bank in the word after,
so they judge the cycles after it. The words before use ``ID``, ``XOR``, ``LDI``, ``ADDI``,
``SHR``, ``SHL``, ``MUL`` and ``CLIP``. Every element sends the sum of its two loads, which
tells the old block from the new one. The model gives the expected samples and agrees with
the unchanged RTL, so it was not changed.

Results
-------

The bench was built with Verilator 5.046 as in the testbench guide (Running), with
``--assert`` for the unchanged RTL and without it for the mutations. The other element counts were built from scratch copies of ``rtl/`` with the
default of ``NUM_PE`` in ``rodingite_core.sv`` set to 4, 6 or 7, and each mutation was applied
to a scratch copy. On the unchanged RTL all twelve runs pass at four, five, six and seven
elements. The ``lockstep`` run ends, at five elements::

   13361 host words, 3287 output bytes, 203 image packets, 2690 samples, 56 readbacks
   FIGURE cycles 75841
   BENCH PASS

``signoff run signoff/rodingite.toml --only bench``, which runs the twelve runs at five
elements, gave::

   PASS  bench        16 of 16 items passed, 14 s

With the mutation, the ``lockstep`` run fails at every count on the first sample of the
section, and every sample of the section is wrong (16 passes of one sample an element)::

   4 elements  [561349.0 ns] ERROR sample 2525 is 0x27, expected 0xd8 (5 of the packet's samples left, 2 cycles after the previous byte)
               64 errors
   5 elements  [576467.0 ns] ERROR sample 2594 is 0x17, expected 0xb9 (6 of the packet's samples left, 2 cycles after the previous byte)
               80 errors
   6 elements  [593018.0 ns] ERROR sample 2663 is 0x35, expected 0xd9 (7 of the packet's samples left, 2 cycles after the previous byte)
               96 errors
   7 elements  [608319.0 ns] ERROR sample 2732 is 0x1c, expected 0x8a (8 of the packet's samples left, 2 cycles after the previous byte)
               112 errors

Each run ends with ``BENCH FAIL``. The other eleven runs pass on the mutation, and so does the
``lockstep`` run with the cases from before the section, at every count.

Two more mutations of the same line were tried as probes. Loading ``wait_bank`` from
``decode_instr[2:1]`` makes ``WAITRDY`` 1, 2 and 3 wait on banks 0, 1 and 1. Loading it from
``instr[1:0]`` takes the bank from the word after the ``WAITRDY``, which only the last four
passes set to a ready bank.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``lockstep`` at 4, 5, 6, 7 elements
     - Other eleven runs
     - ``lockstep`` with the cases from before
   * - Unchanged
     - passes
     - pass
     - passes
   * - ``wait_bank`` loaded in every cycle except the issue cycle
     - fails, 64, 80, 96 and 112 errors, every pass
     - pass
     - passes
   * - ``wait_bank`` from ``decode_instr[2:1]``
     - fails, 48, 60, 72 and 84 errors, the twelve passes on banks 1 to 3
     - pass
     - passes
   * - ``wait_bank`` from ``instr[1:0]``
     - fails, 16, 20, 24 and 28 errors, the last four passes
     - pass
     - passes

The section makes the ``lockstep`` run longer by about 5,300 to 5,700 core cycles:

.. list-table::
   :header-rows: 1

   * - Elements
     - Cycles before
     - Cycles after
   * - 4
     - 68,663
     - 73,893
   * - 5
     - 70,469
     - 75,841
   * - 6
     - 72,449
     - 77,961
   * - 7
     - 74,277
     - 79,937

Each run still takes one to two seconds of wall time. At seven elements the run ends about
10,000 cycles inside its watchdog of 90,000.

Not covered
-----------

* Only the host makes the waited bank ready. A ``WAITRDY`` that a sensor line ends is not
  judged for the bank that ends it.
* The word before each ``WAITRDY`` comes from straight-line code. After a taken branch, a loop
  end or a ``lock_hold`` bubble, decode in the cycle before the issue shows the instruction
  register instead, and no pass puts a ready bank there.
* The sign-off ``mutants`` check was not run. Only ``--only bench`` was.
