TopMetal2 space at the core ring
================================

The PDK's rule TM2.bR asks for 5 um of space beside a TopMetal2 line wider than 5 um where the
two run side by side for more than 50 um. The core ring was a VDD and VSS pair of 8 um lines
3 um apart on both of its layers. TopMetal2 runs horizontally, so its pair forms the north and
south edges of the ring, side by side over the whole width of the core. That gave two
violations on release 1.4's chip, one on each edge, at the middle of the gap:
(1389.84, 338.04) and (1389.84, 2440.26). Sign-off's DRC passed on that chip (top-signoff-18).

Why the deck passes
-------------------

The kit's deck finds the wide parts of TopMetal2 by sizing the layer down and up by 2.5 um,
and then checks the separation between the drawn layer and those wide parts. Each wide line is
on both layers, and the check is shielded. With shielding off the same check reports the pair
(below), so it is the line's own edge on the drawn layer, which lies on its edge on the wide
layer, that hides the neighbour.
To show this, the chip was built to its power grid in a clone at commit 0762486 with the
element's planned outline (top-run-28, die 2,680 um, ring edges at y = 328.54 to 347.54 um),
streamed, and checked with the kit's ``run_drc.py`` on its TopMetal2 table, which runs the
recommended rules::

   Executing rule TM2.bR
   KLayout DRC Check Passed: No DRC violations detected in the layout.

It passed in the deck's deep mode and in its flat mode. The same check without shielding
(KLayout's ``separation_check`` with ``shielded`` off) gave four edge pairs, two for each
edge of the ring, centred at x = 1339.92 um, the middle of that die's ring, as the markers
above are at the middle of the 2,780 um die.

Fix
---

The ring's TopMetal2 pair is now 5 um apart (``flow/top/pdn.tcl``, ``-spacings {3.0 5.0}``).
The TopMetal1 pair stays 3 um apart, because TopMetal1 has no such rule. The outer TopMetal2
line moves 2 um outwards on the north and south edges, which the 30 um margin between the
core and the pads holds. The straps to the pads, the stripes and the core are unchanged.

Check
-----

``signoff/rules/topmetal2_wide_space.drc`` is the chip's own deck, which sign-off runs beside
the kit's (``[decks] own`` in the chip's sign-off configuration), and reports as
``own/topmetal2_wide_space/TM2.bR``. It checks the same space, transparent instead of
shielded. It was run by hand with KLayout on both grids of top-run-28:

.. list-table::
   :header-rows: 1

   * - Layout
     - Kit deck, TM2.bR
     - Own deck
   * - top-run-28 grid, ring 3 um apart
     - 0
     - 4 markers, (338.4, 339.54; 2341.44, 339.54) against (334.4, 336.54; 2345.44, 336.54)
       and the same at the north edge
   * - top-run-28 grid, ring 5 um apart
     - not run
     - 0
   * - Chip stream of top-run-29 (before fill)
     - not run
     - 0

The element has no TopMetal2 shapes, so its sign-off does not run the deck.

Release run
-----------

The chip was laid out again with the ring 5 um apart (top-run-29, from an empty build folder)
and signed off with ``--record`` at commit f8dd797 (top-signoff-19). The own deck ran on the
chip's filled GDS as part of sign-off's DRC, and its report holds the TM2.bR category with no
item::

   PASS  drc          4 of 4 items passed, 1083 s
   SIGNOFF PASS rodingite: 30 passed; not applicable: frozen, rebuilt, faults, record

and in its ``report.json``::

   {"name": "own/topmetal2_wide_space", "status": "pass", "text": "1 rules ran"}

Every figure that sign-off records came out equal to release 1.4's (top-signoff-18), and so did
the cell counts of the layout and the routed picture. Signal routing stays on Metal1 to Metal5,
so the 2 um move of the outer TopMetal2 line touches no signal wire.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (top-signoff-18)
     - Release 1.4.1 (top-signoff-19)
   * - TopMetal2 pair of the core ring
     - 3 um apart, 2 markers of TM2.bR
     - 5 um apart, none
   * - Setup at the slow corner, hold at the fast corner
     - +0.116 ns, +0.120 ns
     - +0.116 ns, +0.120 ns
   * - Static IR drop, VSS and VDD
     - 0.78%, 0.70%
     - 0.78%, 0.70%
   * - Power, wire length
     - 122.8 mW, 2.057 m
     - 122.8 mW, 2.057 m

Not run: release 1.4's chip GDS was not rebuilt here, so the two markers on it were not
reproduced on that GDS itself. top-run-28 has the same ring at the same place in its smaller
die, where the own deck marks the middle of each edge's gap, as the two markers do.

Second build
------------

Commit f8dd797 was built again by ``make signoff`` from a fresh clone with an empty build
folder (top-run-30). Its final databases are identical to top-run-29's at both levels, and its
chip GDS differs only in 331 BGNLIB and BGNSTR date records (a record-by-record compare outside
the repository). Its sign-off against the recorded figures passed::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rodingite: 31 passed; not applicable: frozen, rebuilt, faults

``make checks`` passed on it too (flat timing 8 of 8, clock insertion and skew, scan shift,
four-state, targets 11 of 11).
