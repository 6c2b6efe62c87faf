Release 1.4 runs
================

Release 1.4 holds the next host packet behind ``PE_START`` until the status copy shows the
start (see :doc:`pe_status_start`), judges the core clock over every sink with the microcode
SRAM clocked from the element's tree (see :doc:`clock_sinks`), and sets ``ID``'s revision to
0x03. The layout is a new run at both levels, because the element's clock tree changed.

The machine was new, so the first build was release 1.3's element at commit 5b50bae from an
empty folder (pe-signoff-18). It gave SIGNOFF PASS and the figures of pe-signoff-17 exactly,
wire length (289,161 um) and cell area (108,151 um2) included.

pe-signoff-19 and top-run-25 were the first layout of the new RTL and clock tree, built on in
the same folder from the element's clock tree stage. Their sign-off failed only on the checks
that follow the bench (the bench still expected revision 0x02) and on the chip's level and
record checks, and ``make checks`` passed on top-run-25 with a skew over every sink of 0.555
ns, the line-buffer SRAMs being the earliest sinks. The element's clock file and the top's
clock ECO were then made to count every sink. A release build at the commit before that change
was stopped in the element's global route.

The release is commit 9a0547a, cloned fresh with an empty build folder and built by ``make
signoff SIGNOFF_FLAGS=--record``, the element on four threads and the chip on eight. The element
(pe-signoff-20) and the chip (top-run-26, top-signoff-18) give SIGNOFF PASS::

   SIGNOFF PASS pe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rodingite: 30 passed; not applicable: frozen, rebuilt, faults, record

pe-signoff-20's figures equal pe-signoff-19's. ``make checks`` passes every item: flat timing 8
of 8 (setup +0.116 ns, hold +0.067 ns), ``core_clk`` insertion 2.709 ns and skew 0.467 ns over
5,372 sinks, scan shift at both levels (10 of 10 and 4 of 4 items; chains of 755, 764 and 337
registers), the four-state reset 15 of 15 and the targets 11 of 11. ``make handoff`` wrote 27
views and ``make bonding`` gave the committed diagram unchanged. The hand-off manifest names
the commit with ``-dirty``, because ``--record`` had rewritten ``runs/signoff.csv`` in that
clone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Element (pe-signoff-20)
     - Chip (top-run-26, top-signoff-18)
   * - Setup, slow corner
     - +0.069 ns
     - +0.116 ns, ``u_core.u_lb_arbiter.gen_elem[3].held_reg`` to bank 1's address
   * - Hold, fast corner
     - +0.045 ns
     - +0.121 ns in ``func``, +0.120 ns in ``shift``, ``u_core.u_afe_if.write_data[13]_reg``
       to bank 3's data
   * - Function, spare and decap cells
     - 5,814, 90 and 6,190
     - 14,966, 158 and 25,506
   * - Cell area
     - 109,006 um2
     - 350,410 um2
   * - Static IR drop
     - 0.030% (VDD), 0.027% (VSS)
     - 0.70% (VDD), 0.78% (VSS)
   * - Clock slew, typical corner
     - 64.5 ps
     - 119.7 ps
   * - Power, bench workload (estimate)
     - 8.16 mW
     - 122.8 mW

A second build of commit 9a0547a from its own empty folder and fresh clone (top-run-27, ``make
top-gds`` on the same thread counts) gave final databases identical byte for byte to top-run-26's
at both levels (MD5 6db13851... for the chip, 8d8f9bc5... for the element). It was stopped while
writing the GDS, so its GDS and sign-off were not compared.

Open
----

The top's excepted endpoints rose from 1,546 to 1,564, and its setup margin fell from +0.354 to
+0.116 ns on the same path as in release 1.3. Neither cause was read. The droop within a cycle
is still checked by nothing.
