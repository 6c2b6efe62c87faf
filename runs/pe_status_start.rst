Status read behind a start
==========================

Release 1.3 answered a ``PE_STATUS`` read that the configuration unit executed right after a
``PE_START`` with each started element's status from before the start. The element showed
halted, with the error flag of its previous run, then running, then halted again at the end,
so a host that polls ``PE_STATUS`` for the end of a program took the first read as the end.

The configuration unit answers from ``pe_status_reg``, its copy of the elements' status. That
copy shows a started element running five cycles after the start is executed: the
``pe_cfg_valid`` register, the element's boundary register, the sequencer's ``running``, the
element's status register and the copy. A write packet has four words, so a microcode or
``CTRL.LOCK_MODE`` write behind the start was executed in the fifth cycle and judged correctly
with no cycle to spare. A read packet has two, so it was executed in the third.

Failing case
------------

The ``modes`` run of the bench has a section, "PE_STATUS read right behind PE_START", written
by the case generator. Every element holds a program of about 800 cycles, and a reserved
opcode at word 100 that sets its error flag in the second variant. ``PE_START`` and the reads
behind it wait in the host FIFO behind a readback record that ``out_ready`` holds, and are
also sent back to back at each of the five phases of ``host_clk`` against ``core_clk``. The
started sets are element 0, every element, the odd and the even ones, and the last. A
microcode write and a ``CTRL.LOCK_MODE`` write right behind ``PE_START`` must be refused.

On the release 1.3 RTL the section fails at four to seven elements. Every read held behind
the record fails, and two or three of the ten sent back to back. At five elements::

   [63376.0 ns] ERROR readback 56 of 0x000f is 0x00077777, expected 0x00077776 under 0xffffffff

.. list-table::
   :header-rows: 1

   * - Readback
     - Form
     - Read at five elements
     - Expected
   * - 56
     - plain, held behind a record
     - 0x0007_7777
     - 0x0007_7776
   * - 82
     - error flags set, held behind a record
     - 0x0007_777F
     - 0x0007_7776
   * - 88
     - error flags set, held behind a record
     - 0x000F_FFFF
     - 0x000F_6F6F
   * - 71, 93, 101
     - back to back
     - stale, as above
     - started elements 0x6

Both refusals passed on the release 1.3 RTL. A copy of the RTL whose status copy lagged one
cycle more made both fail, so the section sees a refusal taken one cycle late.

Fix
---

The configuration unit holds the next packet's header for two cycles after it executes
``PE_START``. A read is then executed in the fifth cycle, when the copy shows the start, and
a write in the seventh, whatever the packet's length. An assertion in ``cfg_regs`` requires
every packet executed after a start to be at least five cycles behind it. With the header held
one cycle in place of two, the assertion fires in the ``modes`` run::

   [63259.0 ns] %Error: cfg_regs.sv:383: Assertion failed in rodingite_tb.dut.u_core.u_cfg: 'assert' failed.

With the fix, all twelve runs pass at four, five, six and seven elements (Verilator 5.046,
``--assert``). ``ID`` reads revision 0x03. The change is in the top level only, so the
element's netlist is unchanged.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``modes`` run at four to seven elements
     - Other eleven runs
   * - Release 1.3
     - fails: every held read, two or three of ten back to back
     - pass
   * - Header held two cycles after ``PE_START``
     - passes
     - pass
   * - Header held one cycle (test of the check)
     - start assertion fires
     - not run

The layout was made by a new run rather than by a metal change with the spare cells, because
the element's clock tree changes in the same release (:doc:`clock_sinks`), and that needs a
new element layout and a top built on its views.
