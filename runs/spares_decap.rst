Spare cells, decap and the revision ties
========================================

These runs put spare cell groups and decap cells into both levels and place the tie cells of the
revision byte at the top. They ran in a build folder copied from top-run-18, so make reran only
the stages whose inputs changed. pe-signoff-12 is the element on the release 1.2 RTL. From
pe-signoff-13 on, the branch holds the release 1.3 RTL (the arbiter's host-write bound, the
meeting-point assertions and ``revision_id``), so the element was built from synthesis and the
chip from synthesis through the ECO chain.

Decap and the Metal1 rules (exp-7)
----------------------------------

The element and top flows had left decap cells out, saying only that they broke the kit's
Metal1 rules. Three trials on copies of the element of pe-signoff-10 found the rule, each
streamed by the element's GDS stage and checked with the kit's KLayout deck, table ``metal1``
only:

.. list-table::
   :header-rows: 1

   * - Trial
     - Router
     - KLayout, Metal1
   * - decap cells as fill on the routed element (``6_3_detail_route.odb``)
     - not run again
     - 588 ``M1.b``, 8 ``M1.a``
   * - decap cells as fill on the global route (``6_2_global_route.odb``), then detailed
       routing
     - 0 violations
     - clean
   * - decap cells as fill on the routed element, then detailed routing again
     - 4,496 violations (3,829 Metal1 shorts, 647 Metal1 and 20 Metal2 spacing), unchanged
       over four iterations, stopped
     - not run

Every marker of the first trial lies inside a decap cell, 564 in ``sg13g2_decap_8`` alone, and
touches a Metal1 wire or Via1 pad that the router had laid in the gap while it was empty. None
lies between a decap cell and a neighbouring cell, and the placed cells alone, without wires,
check clean. So the rule is the Metal1 space, 0.18 um, against routed wires, beside no cell in
particular, at any stage after detailed routing::

   Violated rules are : {'M1.b', 'M1.a'}
   M1.b 588 markers: 5.16. M1.b: Min. Metal1 space or notch: 0.18μm.
     M1.b edge-pair: (453.455,320.54;453.455,320.565)|(453.435,320.744;453.435,320.54)
     M1.b edge-pair: (406.265,312.62;406.265,313.18)|(406.225,313.005;406.225,312.795)
   M1.a 8 markers: 5.16. M1.a: Min. Metal1 width: 0.16 μm.
     M1.a edge-pair: (369.935,73.909;369.935,74.025)|(370.045,74.141;370.045,74.025)

Both levels now place decap cells before detailed routing, with the two narrowest fill cells
completing each gap, since the filler placement stops on a gap that decap cells alone leave
(DPL-0002). The element fills every gap, the top every gap within 6 um of logic. No stage after
detailed routing places a decap cell anew: the antenna rounds and the top's ECO stages note the
decap cells, take all fill out, and put each decap cell back in its own place where no cell
stands now, with plain fill in the rest. A filler placement after cells added by the database
filled over them (10,432 overlaps on the element), because it reads the rows once a session, so
the placement is checked first, which reads them again and moves nothing.

Spare cells
-----------

The spare stage runs after global placement at each level. Its first form tied each spare
flop's clock pin to a tie cell. The element's CI check then stopped::

   Warning: There is 1 unclocked register/latch pin.
     spare_test_flop/CLK

OpenSTA counts a register whose clock pin is held as unclocked, whatever the case analysis, so
the spare flops take the level's clock, with data and reset tied low. Both CI modes then
constrain every endpoint.

The first chip build (top-run-20) stopped in the tree stage: the spare flop by the south test
pads had a leaf of its own and no other tree net within 400 um, and the leaf balancing had
nothing to hang it on. Such a leaf now stays on its own net. The second build (top-run-21)
stopped once in its electrical ECO, whose report marked a bank read register at 0.30017 pF
against 0.3 pF as violated where the timer's count did not (19 against 18). The stage now stops
only on fewer marked pins than counted. Sharing the top's groups by register count had left a
crossbar register 639 um from a group. Sharing them by reach brought that to 474 um.

The stage's report, from pe-signoff-14 and top-run-21::

   region data path: 9 groups, 90 cells, farthest point 108 um from a group
   farthest register lock_instr_out[7]$_DFF_PN0_, 228 um from spare_data_path_3

   region host: 5 groups, 50 cells, farthest point 395 um from a group
   region line buffers: 6 groups, 60 cells, farthest point 471 um from a group
   region formatter: 2 groups, 20 cells, farthest point 298 um from a group
   region afe_if: 1 groups, 10 cells, farthest point 266 um from a group
   region test and reset: 1 groups, 10 cells, farthest point 283 um from a group
   farthest register u_core.u_lock_bcast.instr_stage[1]_reg, 474 um from spare_formatter_1

The element's farthest registers are the instruction register under the SRAM, away from the data
path. At the top, ``lock_bcast`` belongs to no region and lies farthest. The revision stage
found the eight ties as ``u_core.u_cfg.u_revision.gen_bit[*].gen_*.u_tie``, each read by one bit
of ``u_core.u_cfg.rb_data[15:8]``, and put a held tie of the other value beside each.

The element's outline
---------------------

The release 1.3 netlist of the element is 212 um2 larger (79,111 um2). Sized from 52%, its core
grew by one site to 524.64 um, and pe-signoff-13 failed the die goal::

   fail die_area_um2: 2.674e+05 (at most 2.6716e+05)

The element's core is now held at its RTL-freeze size, 524.16 x 472.50 um, at 51.9%, and the top
was built again around it (top-run-21).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - pe-signoff-10
     - pe-signoff-14
     - top-run-18, top-signoff-12
     - top-run-21, top-signoff-14
   * - Cells, function
     - 5,769
     - 5,769
     - 15,094
     - 14,858
   * - Cells, spare
     - 0
     - 90
     - 0
     - 158 (150 in groups, 8 revision ties)
   * - Cells, decap
     - 0
     - 6,206
     - 0
     - 25,232
   * - Cell area, sign-off's (um2)
     - 106,960
     - 108,403
     - 348,954
     - 347,730
   * - Utilization
     - 63.2%
     - 63.8%
     - 55.8%
     - 55.7%
   * - Setup, slow, ``func``
     - +0.085 ns
     - +0.071 ns
     - +0.269 ns
     - +0.269 ns
   * - Hold, fast
     - +0.042 ns
     - +0.040 ns
     - +0.176 ns
     - +0.114 ns
   * - Static IR drop
     - 0.034%
     - not measured
     - 0.78%
     - not measured

Function cells are the placed standard cells less spares, decap, fill and antenna diodes. The
element's IR drop with spares and decap on the release 1.2 RTL read 0.032% (pe-signoff-12,
SIGNOFF PASS, setup +0.086 ns, hold +0.046 ns).

``make check-scan`` and ``make check-flat`` ran on the sign-off exports of pe-signoff-14 and
top-signoff-14: flat timing 8 of 8 (setup +0.319 ns, hold +0.087 ns at the fast corner), insertion 2.739 ns and skew 0.465 ns
over 5,361 registers. The spare flops are sinks of the tree, and the earliest register of the
chip is one of them (``u_core.gen_pe[3].u_pe/spare_data_path_0_flop`` at 2.274 ns). The scan
checks pass at both levels and list 9 and 15 spare flops as left out of the chains.
``make ci-pe ci-top ci-floorplan-pe`` passes on the placed databases.

Failed or unchecked
-------------------

Neither level signs off on the release 1.3 RTL. In pe-signoff-14 and top-signoff-14 every check
that runs the bench fails or stops on the ``ID`` value, since the bench's expected reads still
hold revision 0x01::

   ERROR readback 0 of 0x0000 is 0x52490205, expected 0x52490105 under 0xffffffff

This takes ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``power``, ``ir`` and the
bench-cycle goal at both levels, and ``levels`` at the top, which reads the element's verdict.
``record`` also fails on the unmeasured figures, and at the top on 1,634 excepted endpoints
against 1,540 recorded, whose cause was not read. So the static IR drop and the power with decap
were not measured on the release 1.3 RTL. Every layout, timing and logic check passes at both
levels: placement, grid, routing, antenna, DRC (0 markers), LVS, equivalence, crossings, slack,
clocks (slew 110.2 ps), electrical, constrained and structure.

In pe-signoff-14's gatesim, besides the ``ID`` value, six runs from an all-ones start stop on an
RTL assertion of the formatter (``formatter.sv:257``) that release 1.3 added. The top's gatesim
does not show it.

The droop within a cycle is not measured by any check here. The element's DRC read no density
(a note of pe-signoff-14); the chip's DRC gave no such note.

What the release took
---------------------

These runs were built on an early state of the release 1.3 RTL. In the final RTL the element's
fetch-hold assertion is gone, so the element synthesizes to exactly release 1.2's netlist and
its core from 52% is the RTL-freeze size again. The core hold of the element and the change to
the electrical ECO stage that top-run-21 needed were therefore left out of the repository, and
the bench expects revision 0x02. The release runs (pe-signoff-17, top-run-24 and top-signoff-16)
built both levels from an empty folder with the spare, decap and revision stages above and
signed them off; the release notes give their figures. Neither the core hold nor the electrical
ECO change was needed there.
