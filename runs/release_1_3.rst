Release 1.3 runs
================

Release 1.3 bounds the host write that a lockstep program could starve (see
:doc:`host_write_wait`), raises ``ID``'s revision to 0x02 on tie cells that a metal change can
rewire, and adds spare cells and decap cells at both levels (see :doc:`spares_decap`). Three
builds from empty folders were made with ``make signoff SIGNOFF_FLAGS=--record``, each in a
fresh clone, the element on four threads and the chip on eight.

The first (pe-signoff-15, top-run-22) was built on the first fix of the host write. Its
element failed sign-off on ``gatesim``, where every run from an all-ones start stopped on the
formatter's new record-wait assertion at 4 ns, before any reset had acted, and on its die goal,
because the sequencer's new assertion had changed the element's synthesized netlist::

   fail synth/test=workload: fails from ones: %Error: formatter.sv:257: Assertion failed in rodingite_tb.dut.u_core.u_formatter
   fail die_area_um2: 2.674e+05 (at most 2.6716e+05)

The assertions now wait for a reset, and the sequencer's was taken out. The build was stopped
once the fix itself changed to the hold.

The second (pe-signoff-16, top-run-23, top-signoff-15) holds the final RTL without spares or
decap, at commit 3aa5820. It signs off at both levels and passes ``make checks`` (flat skew
0.505 ns), and was kept as the release to fall back on, had the third failed.

The third is the release: commit e642b89, cloned fresh with an empty build folder. The element
(pe-signoff-17) and the chip (top-run-24, top-signoff-16) give SIGNOFF PASS::

   SIGNOFF PASS pe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rodingite: 30 passed; not applicable: frozen, rebuilt, faults, record

``make checks`` passes every item: flat timing 8 of 8, ``core_clk`` insertion 2.742 ns and
skew 0.476 ns over 5,361 registers, scan shift at both levels (10 of 10 and 4 of 4 items, the
spare flops listed as left out), the four-state reset 15 of 15 and the targets 11 of 11.
``make handoff`` wrote 27 views and ``make bonding`` gave the committed diagram unchanged. The
hand-off manifest names the commit with ``-dirty``, because ``--record`` had rewritten
``runs/signoff.csv`` in that clone.

Release 1.2 against release 1.3
-------------------------------

Function cells are the placed standard cells less spares, decap, fill and antenna diodes, read
from each final database with the flow's cell count. The top's spares include the eight tie
cells of the other value beside the revision ties. Cell area, power, wire length and IR drop
are sign-off's figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (top-run-18, pe-signoff-10, top-signoff-12)
     - Release 1.3 (top-run-24, pe-signoff-17, top-signoff-16)
   * - Synthesized cells, top and element
     - 7,616 and 4,627
     - 7,544 and 4,627
   * - Function cells, top and element
     - 15,094 and 5,769
     - 14,922 and 5,769
   * - Spare cells, top and element
     - 0 and 0
     - 158 and 90
   * - Decap cells, top and element
     - 0 and 0
     - 25,060 and 6,267
   * - Cell area, top and element
     - 348,954 and 106,961 um2
     - 350,183 and 108,151 um2
   * - Starting utilization, top and element
     - 51.7% and 51.8%
     - 51.7% and 51.8%
   * - Setup, top and element
     - +0.269 and +0.085 ns
     - +0.354 and +0.066 ns
   * - Hold at the fast corner, top and element
     - +0.176 and +0.042 ns
     - +0.164 and +0.039 ns
   * - Flat ``core_clk`` skew and insertion
     - 0.463 and 2.583 ns
     - 0.476 and 2.742 ns
   * - Clock slew, typical corner
     - 136.9 ps
     - 100.8 ps
   * - Chip static IR drop
     - 0.78%
     - 0.77%
   * - Power, bench workload (estimate)
     - 122.4 mW
     - 122.0 mW
   * - Top wire length
     - 2.052 m
     - 2.047 m

The top's setup path is ``u_core.u_lb_arbiter.gen_elem[3].held_reg`` to the address of bank 1,
and its hold path at the fast corner ``u_core.u_afe_if.afe_en_reg`` to the AFE's ``en`` pin in
``shift``. The element's setup fell by 0.019 ns with the spare cells and decap in it.

Spare cells
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Region
     - Groups
     - Farthest point of the region from a group
   * - ``pe``
     - data path
     - 9
     - 112 um
   * - ``rodingite``
     - host and configuration
     - 5
     - 350 um
   * - ``rodingite``
     - line buffers
     - 6
     - 465 um
   * - ``rodingite``
     - formatter
     - 2
     - 307 um
   * - ``rodingite``
     - AFE interface
     - 1
     - 277 um
   * - ``rodingite``
     - test and reset
     - 1
     - 283 um

The farthest register from its nearest group is 258 um in the element
(``lock_instr_out[6]``, under the microcode SRAM) and 468 um at the top
(``u_core.u_lock_bcast.instr_stage[3]_reg``, which belongs to no region).

Open
----

The droop within a cycle is checked by nothing here, and the decap placed holds 13% of a
cycle's charge within the 60 mV budget. The spare flops are clock sinks and move the flat skew
figures. Element 0's lockstep fetch hold of three cycles has no assertion. The top's excepted
endpoints rose from 1,540 to 1,546, and the cause was not read.
