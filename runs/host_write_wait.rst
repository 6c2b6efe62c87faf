Host write against lockstep loads
=================================

Release 1.2 let a lockstep program starve a host strip write. Element 0 alone in lockstep ran
``LOOP r0, 2; LD r1, r2, 0; LD r3, r2, 0`` on bank 0, and the host then sent an eight-sample
segment (header 0x3007, address 0x0000) for that free bank. The line-buffer arbiter served the
lockstep load ahead of the buffered host write in every cycle, so the write never completed,
the configuration unit stayed in its strip-data state, the host FIFO filled and ``host_ready``
fell. ``PE_HALT`` and the six ``ID`` reads behind it never executed, and only ``rst_n``
recovered the chip.

Failing case
------------

The case is the last section of the bench's ``lockstep`` run, written by the case generator.
Two case commands check it at the pins: a bound on how long ``host_ready`` stays low, and a
deadline on ``PE_HALT`` and the six ``ID`` reads. On the release 1.2 RTL the run fails, and
the other eleven runs pass::

   [185977.0 ns] ERROR host_ready low for more than 10 core cycles
   [187769.0 ns] ERROR deadline of 250 core cycles missed, at sample 1066 of 1466 and readback 11 of 26
   BENCH FAIL

First fix and its review
------------------------

The first fix let a host write that had waited a cycle take its bank from the lockstep load,
which was then never answered. The case passed. A review of that RTL (design review, Review
of the fix) showed that each displaced load leaves the elements' load destination queues one
entry out, so every later lockstep load writes the wrong register, legal loads from ready
banks included, and nothing is flagged. Two new sections of the ``lockstep`` run show it on
that RTL: adjacent lockstep loads from the bank that a strip is writing, followed by loads of a
ready bank whose results go out, and the F1 program beside segments of 10, 12 and 15 samples
followed by ``PE_HALT``, a status read and a return to pipelined mode::

   [35890.0 ns] ERROR sample 0 is 0x82, expected 0xc7
   [38557.0 ns] ERROR readback 1 of 0x000f is 0x00044444, expected 0x00077777
   21 errors
   BENCH FAIL

Fix
---

The lockstep load keeps the bank, because lockstep has no stall for a single element. A host
write that loses its bank to a lockstep load raises ``lock_hold`` while it waits, so element
0 stops fetching and the loads that it has already fetched drain. The hold takes three cycles
to reach element 0's fetch, and five instructions are already on their way, so the write waits
at most eight cycles, and nine when an AFE write also takes the bank after ``LB_FREE``. An
assertion in the arbiter holds the nine, and fires at a limit of seven on the F1 case. The
``host_ready`` bounds of the bench were derived again from it: 32 core cycles beside lockstep
loads and 34 beside an AFE write, against 12 measured. ``ID`` reads revision 0x02.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``lockstep`` run
     - Longest host write wait
     - ``PE_HALT`` and ``ID`` reads
   * - Release 1.2
     - fails
     - unbounded
     - never answered
   * - First fix
     - fails in the two new sections
     - 2 cycles
     - answered
   * - Release 1.3
     - passes at four to seven elements
     - 8 cycles (9 allowed)
     - answered in 132 and 165 of 370 cycles

Every other point where requests meet was given its longest wait in the interface description
(Where requests meet), with an RTL assertion or a bench check wherever the wait can be seen.
The sequencer's branch and loop corners, the lockstep broadcast against ``lock_hold`` and the
room under the formatter's threshold got bench sections of their own. They found no further
fault.

The RTL assertions at first fired in the element's gate-level runs from an all-ones start,
at 4 ns, before any reset had acted (gatesim 0 of 22 in a trial sign-off of the element). They
are now checked only once a reset has been seen. An assertion on element 0's fetch hold in the
sequencer was taken out, because it changed the element's synthesized netlist and grew its
die past the element's goal. The element synthesizes to exactly release 1.2's netlist, and the
fetch hold's bound of three cycles is checked by no assertion.

Function checks on the final RTL (commit 640dc05, ``signoff run --only
lock,design,bench,coverage,mutants``):

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - ``rodingite``
     - 100% (1,156 of 1,156)
     - 99.6% (564 of 566)
     - 30 of 30
     - 20 of 20
   * - ``pe``
     - 100% (418 of 418)
     - 100% (188 of 188)
     - 30 of 30
     - 20 of 20

No drawn mutant fell in the new hold logic. A hand mutant of the hold stuck at 0 was caught by
the arbiter's assertion. The adjacent-load section overlaps the strip in about a third of its
passes, and its new sections never hold ``host_ready`` low, so the bounds of 32 and 34 are
checked there but not stressed.
