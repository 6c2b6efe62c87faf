Clock skew over every sink
==========================

The core clock's target is an insertion of at most 3.5 ns from its pad and a skew of 0.6 ns,
with no sinks excepted. Up to release 1.3 the flat check sorted the clock pins of the nine
SRAMs (five microcode, four line buffers) into a list of their own and judged both limits
over the registers alone, and the documents gave the figure as one over registers without
saying so. The element's tree took out the six buffers that the tree builder puts in front of
the microcode SRAM, so that the SRAM was clocked 0.24 ns after the element's clock pin against
registers at 0.723 to 1.082 ns (pe-signoff-18, the release 1.3 element rebuilt at commit
5b50bae, whose figures equal pe-signoff-17's). Within one element the SRAM then lay 0.84 ns
before the latest register.

Check
-----

``scripts/clock_insertion.tcl`` now judges insertion and skew over every ``core_clk`` sink,
registers and SRAM clock pins together, and prints each level's registers and SRAMs apart. To
see it fail, it was run on top-run-25's chip with release 1.3's element (pe-signoff-18) in
place of its own. That mix is not a layout that was ever built, so its figure only shows what
the early SRAM does::

   clock_insertion: u_core.gen_pe[4].u_pe SRAMs: 1, arrivals 1.785 to 1.785 ns
   clock_insertion: FAIL skew 0.917 ns over 5372 sinks (5363 registers, 9 SRAMs) (limit 0.6 ns), earliest u_core.gen_pe[4].u_pe/u_ucode_ram.u_sram/A_CLK at 1.785 ns, latest u_core.gen_pe[0].u_pe/u_ring_in.full[1]$_DFF_PN0_/CLK at 2.702 ns

Element
-------

The early clock was meant for the SRAM's read, which takes 5.43 ns at the slow corner. The
routed element showed that the read has time to spare: the worst path through the SRAM's data
outputs, into the instruction register that is placed under them, had 2.85 ns of slack with
the early clock. The element's tree now keeps the buffers that the builder gives the SRAM, so
its clock pin lies among the registers. The six clock buffers and the hold buffers that the
SRAM's inputs need for the later clock add 39 cells and 855 um2.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Early SRAM (pe-signoff-18)
     - SRAM in the tree (pe-signoff-19)
   * - SRAM clock pin after the element's clock pin
     - 0.240 ns
     - 0.855 ns
   * - Registers after the element's clock pin
     - 0.723 to 1.082 ns
     - 0.728 to 1.104 ns
   * - Worst path through the SRAM's outputs
     - +2.85 ns
     - +2.25 ns
   * - Setup and hold slack, sign-off
     - +0.066 ns, +0.039 ns
     - +0.069 ns, +0.045 ns
   * - Placed cells and cell area
     - 6,069 and 108,151 um2
     - 6,108 and 109,006 um2

pe-signoff-19 failed sign-off only on the bench-driven checks, because its bench still
expected revision 0x02. The release build (pe-signoff-20) gave the same figures and SIGNOFF
PASS.

Chip
----

The element's clock file, which the top's tree and clock ECO aim at, now gives the span of
all 706 sinks, and the top's clock ECO groups each line-buffer SRAM's clock pin with the
registers of its driver. In top-run-25, built before that ECO change, the line-buffer SRAMs
were the earliest sinks, and the skew over every sink was 0.555 ns::

   clock_insertion: top SRAMs: 4, arrivals 2.170 to 2.379 ns
   clock_insertion: top registers: 1838, arrivals 2.242 to 2.638 ns
   clock_insertion: PASS skew 0.555 ns over 5372 sinks (5363 registers, 9 SRAMs) (limit 0.6 ns), earliest u_core.gen_bank[3].u_bank.u_ram.u_sram/A_CLK at 2.170 ns, latest u_core.gen_pe[0].u_pe/u_ring_in.full[1]$_DFF_PN0_/CLK at 2.725 ns

In the release build top-run-26 the clock ECO moved eight groups by seven buffers, two more of
each than in top-run-25, and the line-buffer SRAMs lie among the top's registers. The skew over
every sink is 0.467 ns, and the earliest sink is a register again::

   clock_insertion: top SRAMs: 4, arrivals 2.249 to 2.341 ns
   clock_insertion: top registers: 1838, arrivals 2.242 to 2.632 ns
   clock_insertion: u_core.gen_pe[0].u_pe SRAMs: 1, arrivals 2.458 to 2.458 ns
   clock_insertion: PASS insertion 2.709 ns from the core_clk pad over 5372 sinks (5363 registers, 9 SRAMs) (limit 3.5 ns)
   clock_insertion: PASS skew 0.467 ns over 5372 sinks (5363 registers, 9 SRAMs) (limit 0.6 ns), earliest u_core.u_formatter.fifo_word[416]_reg/CLK at 2.242 ns, latest u_core.gen_pe[0].u_pe/u_ring_in.full[1]$_DFF_PN0_/CLK at 2.709 ns

.. list-table::
   :header-rows: 1

   * - Run
     - SRAMs judged
     - Earliest sink
     - Skew over every sink
   * - top-run-25 with release 1.3's element (mix, never built)
     - yes
     - element 4's microcode SRAM, 1.785 ns
     - 0.917 ns, FAIL
   * - top-run-25
     - yes
     - line-buffer SRAM of bank 3, 2.170 ns
     - 0.555 ns
   * - top-run-26, release 1.4
     - yes
     - a formatter register, 2.242 ns
     - 0.467 ns

Both chip runs passed every other project check. top-run-25 failed sign-off only on the levels
and record checks, because its element run was the failing pe-signoff-19 and its figures
differed from release 1.3's record. The release run passes both (top-signoff-18).
