Runs
====

Every run that decided something, newest last. Setup slack (WNS, TNS) is in ns at the slow
corner (1.08 V, 125 C) in ``func``, with 5% derates and 0.25 ns setup uncertainty, with ideal
clocks up to placement and from sign-off's extraction after routing. Hold is the worst hold
slack at the fast corner, overflow the global router's, DRC the KLayout deck's markers, and
area the standard-cell area in um2 with macros left out.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - pe-synth-1
     - ``pe``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 6,525 cells
     - :doc:`synthesis`
   * - pe-synth-2
     - ``pe``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 4,428 cells, 78,900
     - :doc:`synthesis`
   * - top-synth-1
     - ``rodingite``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 7,541 cells, 172,568
     - :doc:`synthesis`
   * - pe-place-1
     - ``pe``
     - detailed placement
     - -0.592
     - -234.0
     - not run
     - not run
     - not run
     - 
     - :doc:`pe_placement`
   * - pe-place-2
     - ``pe``
     - detailed placement
     - -0.146
     - -0.35
     - not run
     - not run
     - not run
     - 100,030
     - :doc:`pe_placement`
   * - top-place-1
     - ``rodingite``
     - detailed placement
     - -0.364
     - 
     - not run
     - not run
     - not run
     - 
     - :doc:`top_placement`
   * - top-place-2
     - ``rodingite``
     - detailed placement
     - +0.07
     - 0.00
     - not run
     - not run
     - not run
     - 
     - :doc:`top_placement`
   * - pe-signoff-1
     - ``pe``
     - GDS, full sign-off
     - -0.030
     - -0.066
     - +0.002
     - 0
     - 0
     - 108,438
     - :doc:`pe_signoff`
   * - pe-signoff-2
     - ``pe``
     - GDS, SIGNOFF PASS
     - +0.085
     - 0.00
     - +0.042
     - 0
     - 0
     - 106,961
     - :doc:`pe_signoff`
   * - top-signoff-1
     - ``rodingite``
     - GDS, full sign-off
     - -2.563
     - 
     - -0.224
     - 0
     - not run
     - 
     - :doc:`top_backend`
   * - top-signoff-2
     - ``rodingite``
     - GDS, full sign-off
     - -1.369
     - -7.59
     - -0.481
     - 0
     - not run
     - 298,788
     - :doc:`top_backend`
   * - pe-signoff-3
     - ``pe``
     - GDS, SIGNOFF PASS
     - +0.085
     - 0.00
     - +0.042
     - 0
     - 0
     - 106,961
     - :doc:`pe_signoff`
   * - top-signoff-3
     - ``rodingite``
     - GDS, full sign-off
     - -1.629
     - -14.79
     - +0.125
     - 0
     - 21,543
     - 300,597
     - :doc:`top_backend`
   * - top-signoff-4
     - ``rodingite``
     - GDS, full sign-off
     - -0.631
     - -5.45
     - -0.055
     - 0
     - 3
     - 306,888
     - :doc:`top_backend`
   * - top-signoff-5
     - ``rodingite``
     - GDS refilled, full sign-off
     - -0.631
     - -5.45
     - -0.055
     - 0
     - 3
     - 306,888
     - :doc:`top_backend`
   * - pe-signoff-4
     - ``pe``
     - full sign-off, element rebuilt at the same thread count
     - +0.085
     - 0
     - +0.042
     - 0
     - 0
     - 106,961
     - :doc:`pe_signoff`
   * - exp-6
     - ``rodingite``
     - global route, channel regions for the address logic
     - -8.296 routed
     -
     -
     - 6,598
     -
     -
     - :doc:`top_closure`
   * - top-run-6
     - ``rodingite``
     - routed with ECO, partial sign-off of timing and layout
     - +0.167
     - 0
     - -0.031
     - 0
     -
     - 308,800
     - :doc:`top_closure`
   * - top-run-8
     - ``rodingite``
     - routed with ECO, partial sign-off of timing and layout
     - +0.040
     - 0
     - +0.167
     - 0
     -
     - 340,700
     - :doc:`top_closure`
   * - top-signoff-6
     - ``rodingite``
     - GDS with seal ring and fill of top-run-8, full sign-off
     - +0.040
     - 0
     - +0.167
     - 0
     - 0
     - 340,703
     - :doc:`top_closure`
   * - pe-signoff-5
     - ``pe``
     - GDS from an empty build folder, cell Liberty of sign-off from synthesis on, full sign-off
     - +0.085
     - 0
     - +0.042
     - 0
     - 0
     - 106,961
     - :doc:`top_closure`
   * - top-run-9
     - ``rodingite``
     - GDS from an empty build folder, full sign-off (top-signoff-7: all but ``record`` pass)
     - +0.155
     - 0
     - +0.183
     - 0
     - 0
     - 344,284
     - :doc:`top_closure`
   * - top-run-10
     - ``rodingite``
     - top-run-9 rebuilt from the clock tree on, GDS with seal ring and fill
     - +0.015
     - 0
     - +0.136
     - 0
     - 0
     - 342,548
     - :doc:`top_closure`
   * - top-signoff-8
     - ``rodingite``
     - full sign-off of top-run-10, SIGNOFF PASS; ``make checks`` passes
     - +0.015
     - 0
     - +0.136
     - 0
     - 0
     - 342,548
     - :doc:`top_closure`
   * - top-run-11
     - ``rodingite``
     - from an empty folder at commit 530bce5, stopped after global route; every database equals top-run-10's
     - 
     - 
     - 
     - 0
     - 
     - 
     - :doc:`top_closure`
   * - top-run-12
     - ``rodingite``
     - from an empty folder at commit 530bce5 beside top-run-11, to the final database; another top netlist from synthesis, so every stage differs
     - 
     - 
     - 
     - 0
     - 
     - 
     - :doc:`top_closure`
   * - pe-signoff-6
     - ``pe``
     - from an empty folder at commit 6c0905c, full sign-off, SIGNOFF PASS
     - +0.085
     - 0
     - +0.042
     - 0
     - 0
     - 106,960
     - :doc:`top_closure`
   * - top-run-13
     - ``rodingite``
     - from an empty folder at commit 6c0905c, taken up again from the electrical ECO at commit e79a181; GDS with bond pads, seal ring and fill
     - -0.068
     - -0.068
     - +0.154
     - 0
     - 0
     - 349,300
     - :doc:`top_closure`
   * - top-signoff-9
     - ``rodingite``
     - full sign-off of top-run-13, SIGNOFF FAIL on grid, ir, slack, clocks and electrical; ``make checks`` passes (flat skew 0.469 ns)
     - -0.068
     - -0.068
     - +0.154
     - 0
     - 0
     - 349,300
     - :doc:`top_closure`
   * - top-run-14
     - ``rodingite``
     - top-run-13 repeated beside it from its own empty folder (element pe-signoff-7); final database identical, same sign-off figures
     - -0.068
     - -0.068
     - +0.154
     - 0
     - 0
     - 349,300
     - :doc:`top_closure`
   * - top-run-15
     - ``rodingite``
     - trial of the reworked ECO stages (commit bf51583 without its driver lookup through the timer) on a copy of top-run-13's folder from the electrical ECO; 11 of 22 slow drivers buffered
     - +0.087
     - 0
     - +0.176
     - 0
     - not run
     - not read
     - :doc:`top_closure`
   * - top-signoff-10
     - ``rodingite``
     - sign-off of top-run-15's ECO database with ``--only timing,grid,ir``: the five groups pass (clock slew 137.1 ps, skew 0.386 ns, IR drop 0.54%)
     - +0.087
     - 0
     - +0.176
     - 0
     - not run
     - not read
     - :doc:`top_closure`
   * - top-run-16
     - ``rodingite``
     - from an empty folder at commit 7293a9a to detailed route, taken up at commit 2914703 from the electrical ECO (element pe-signoff-8, SIGNOFF PASS); 22 of 22 slow drivers buffered; stopped in its sign-off when the machine was replaced
     - +0.269
     - 0
     - +0.176
     - 0
     - not run
     - not read
     - :doc:`top_closure`
   * - top-run-17
     - ``rodingite``
     - from an empty folder at commit 2914703 (element pe-signoff-9, SIGNOFF PASS); clock ECO database identical to top-run-16's; stopped in the setup ECO when the machine was replaced
     - 
     - 
     - 
     - 0
     - not run
     - not read
     - :doc:`top_closure`
   * - pe-signoff-10
     - ``pe``
     - from an empty folder at commit 2914703 in top-run-18's build, full sign-off, SIGNOFF PASS (``record`` 17 of 17 against the rows before); run again with ``--record``, SIGNOFF PASS, to write its rows
     - +0.085
     - 0
     - +0.042
     - 0
     - 0
     - 106,960
     - :doc:`top_closure`
   * - top-run-18
     - ``rodingite``
     - from an empty folder at commit 2914703 by ``make signoff``; GDS with bond pads, seal ring and fill; ``make handoff`` and ``make bonding`` run on it
     - +0.269
     - 0
     - +0.176
     - 0
     - 0
     - 348,950
     - :doc:`top_closure`
   * - top-signoff-11
     - ``rodingite``
     - full sign-off of top-run-18 by ``make signoff``, SIGNOFF FAIL on ``record`` alone (figures of top-run-13 recorded); ``make checks`` passes (flat skew 0.463 ns)
     - +0.269
     - 0
     - +0.176
     - 0
     - 0
     - 348,950
     - :doc:`top_closure`
   * - top-signoff-12
     - ``rodingite``
     - full sign-off of top-run-18 with ``--record``, SIGNOFF PASS; the release's sign-off figures
     - +0.269
     - 0
     - +0.176
     - 0
     - 0
     - 348,950
     - :doc:`top_closure`
   * - pe-signoff-11
     - ``pe``
     - from an empty folder at commit 2914703 in top-run-19's build, full sign-off, SIGNOFF PASS
     - +0.085
     - 0
     - +0.042
     - 0
     - 0
     - 106,960
     - :doc:`top_closure`
   * - top-run-19
     - ``rodingite``
     - top-run-18 repeated beside it from its own empty folder; final database identical, the GDS differing only in date records, same sign-off figures (SIGNOFF FAIL on ``record`` alone before top-signoff-12 recorded them)
     - +0.269
     - 0
     - +0.176
     - 0
     - 0
     - 348,950
     - :doc:`top_closure`
   * - top-signoff-13
     - ``rodingite``
     - full sign-off of top-run-19 against top-signoff-12's recorded figures, SIGNOFF PASS, ``record`` 18 of 18
     - +0.269
     - 0
     - +0.176
     - 0
     - 0
     - 348,950
     - :doc:`top_closure`
   * - exp-7
     - ``pe``
     - decap cells as fill on copies of pe-signoff-10's element: after detailed routing 588 ``M1.b`` and 8 ``M1.a`` markers, routed again 4,496 router violations left as they were; before detailed routing 0 router violations and a clean Metal1 check
     - 
     - 
     - 
     - 
     - 596 Metal1
     - 
     - :doc:`spares_decap`
   * - pe-signoff-12
     - ``pe``
     - release 1.2 RTL with nine spare groups and decap before detailed routing, full sign-off, SIGNOFF PASS (``record`` 17 of 17)
     - +0.086
     - 0
     - +0.046
     - 0
     - 0
     - 108,200
     - :doc:`spares_decap`
   * - pe-signoff-13
     - ``pe``
     - release 1.3 RTL from synthesis, core sized from 52% one site wider; SIGNOFF FAIL on ``goals`` (die 267,400 um2) and on the bench's expected ``ID`` (0x5249_0105) in every bench-driven check
     - +0.060
     - 0
     - +0.041
     - 0
     - 0
     - 108,190
     - :doc:`spares_decap`
   * - top-run-20
     - ``rodingite``
     - release 1.3 RTL with fifteen spare groups, the revision ties and decap, on pe-signoff-13's views, through the ECO chain; the tree stage stopped once on a spare flop's leaf, mended
     - +0.081
     - 0
     - +0.174
     - 0
     - not run
     - 
     - :doc:`spares_decap`
   * - pe-signoff-14
     - ``pe``
     - release 1.3 RTL with the core held at 524.16 x 472.50 um; SIGNOFF FAIL only on the bench's expected ``ID`` in bench, coverage, mutants, gatesim, power, ir and ``record``, and on an RTL assertion of the formatter in gatesim from all ones
     - +0.071
     - 0
     - +0.040
     - 0
     - 0
     - 108,403
     - :doc:`spares_decap`
   * - top-run-21
     - ``rodingite``
     - top-run-20's flow on pe-signoff-14's views, to GDS with seal ring and fill; the electrical ECO stopped once on a pin read differently by the report and the timer's count, mended
     - +0.269
     - 0
     - +0.114
     - 0
     - 0
     - 347,730
     - :doc:`spares_decap`
   * - top-signoff-14
     - ``rodingite``
     - full sign-off of top-run-21 with pe-signoff-14's report, SIGNOFF FAIL only on the bench's expected ``ID`` in the bench-driven checks, ``levels``, ``goals`` and ``record``; every layout, timing and logic check passes; flat timing 8 of 8 and flat skew 0.465 ns
     - +0.269
     - 0
     - +0.114
     - 0
     - 0
     - 347,730
     - :doc:`spares_decap`
   * - pe-signoff-15
     - ``pe``
     - from an empty folder at commit fbc2340 (first fix of the host-write wait, fetch-hold assertion in the element), full sign-off, SIGNOFF FAIL on ``gatesim`` (0 of 22: the formatter's record-wait assertion at 4 ns from an all-ones start) and on ``goals`` (die 267,400 um2 against 267,160)
     - +0.067
     - 0
     - +0.042
     - 0
     - 0
     - 106,910
     - :doc:`host_write_wait`
   * - top-run-22
     - ``rodingite``
     - top of the same build, stopped in sign-off once the fix was changed to the hold
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_3`
   * - pe-signoff-16
     - ``pe``
     - from an empty folder at commit 3aa5820 (the hold fix, no spares or decap), full sign-off with ``--record``, SIGNOFF PASS
     - +0.085
     - 0
     - +0.042
     - 0
     - 0
     - 106,961
     - :doc:`release_1_3`
   * - top-run-23
     - ``rodingite``
     - the same build to GDS by ``make signoff``, kept as the release to fall back on
     - +0.183
     - 0
     - +0.157
     - 0
     - 0
     - 354,761
     - :doc:`release_1_3`
   * - top-signoff-15
     - ``rodingite``
     - full sign-off of top-run-23 with ``--record``, SIGNOFF PASS; ``make checks`` passes (flat skew 0.505 ns)
     - +0.183
     - 0
     - +0.157
     - 0
     - 0
     - 354,761
     - :doc:`release_1_3`
   * - pe-signoff-17
     - ``pe``
     - release 1.3: from a fresh clone with an empty build folder at commit e642b89, nine spare groups and decap, full sign-off with ``--record``, SIGNOFF PASS
     - +0.066
     - 0
     - +0.039
     - 0
     - 0
     - 108,151
     - :doc:`release_1_3`
   * - top-run-24
     - ``rodingite``
     - release 1.3: the same build to GDS by ``make signoff``, with fifteen spare groups, the revision ties and decap
     - +0.354
     - 0
     - +0.164
     - 0
     - 0
     - 350,183
     - :doc:`release_1_3`
   * - top-signoff-16
     - ``rodingite``
     - release 1.3: full sign-off of top-run-24 with ``--record``, SIGNOFF PASS; ``make checks`` passes (flat skew 0.476 ns); ``make handoff`` and ``make bonding`` run
     - +0.354
     - 0
     - +0.164
     - 0
     - 0
     - 350,183
     - :doc:`release_1_3`
   * - pe-signoff-18
     - ``pe``
     - release 1.3's element (commit 5b50bae) rebuilt from an empty folder on another machine, SIGNOFF PASS; every figure equals pe-signoff-17's; microcode SRAM clocked 0.240 ns after the pin
     - +0.066
     - 0
     - +0.039
     - 0
     - 0
     - 108,151
     - :doc:`clock_sinks`
   * - pe-signoff-19
     - ``pe``
     - microcode SRAM clocked from the tree (0.855 ns), rebuilt from the clock tree stage; bench-driven checks fail on the old expected revision
     - +0.069
     - 0
     - +0.045
     - 0
     - 0
     - 109,006
     - :doc:`clock_sinks`
   * - top-run-25
     - ``rodingite``
     - release 1.4 RTL on pe-signoff-19, clock ECO over registers only; ``make checks`` passes, skew over every sink 0.555 ns
     - +0.120
     - 0
     - +0.125
     - 0
     - 0
     - 350,313
     - :doc:`clock_sinks`
   * - top-signoff-17
     - ``rodingite``
     - sign-off of top-run-25, SIGNOFF FAIL on levels (pe-signoff-19) and record only
     - +0.120
     - 0
     - +0.125
     - 0
     - 0
     - 350,313
     - :doc:`clock_sinks`
   * - pe-signoff-20
     - ``pe``
     - release 1.4: built by ``make signoff`` from a fresh clone at commit 9a0547a, SIGNOFF PASS; figures equal pe-signoff-19's
     - +0.069
     - 0
     - +0.045
     - 0
     - 0
     - 109,006
     - :doc:`release_1_4`
   * - top-run-26
     - ``rodingite``
     - release 1.4: the same build to GDS, clock ECO over every sink
     - +0.116
     - 0
     - +0.120
     - 0
     - 0
     - 350,410
     - :doc:`release_1_4`
   * - top-signoff-18
     - ``rodingite``
     - release 1.4: full sign-off of top-run-26 with ``--record``, SIGNOFF PASS; ``make checks`` passes (skew 0.467 ns over every sink); ``make handoff`` and ``make bonding`` run
     - +0.116
     - 0
     - +0.120
     - 0
     - 0
     - 350,410
     - :doc:`release_1_4`
   * - top-run-27
     - ``rodingite``
     - release 1.4 repeated: commit 9a0547a from its own empty folder by ``make top-gds``; final databases identical to top-run-26's at both levels, stopped in the GDS
     - +0.116
     - 0
     - +0.120
     - 0
     - 0
     - 350,410
     - :doc:`release_1_4`
   * - top-run-28
     - ``rodingite``
     - power grid of commit 0762486 with the element's planned outline (die 2,680 um), streamed with the core ring 3 um and then 5 um apart; the kit's TM2.bR 0 markers on the first, the own deck 4 and 0
     - 
     - 
     - 
     - 
     - 4, then 0
     - 
     - :doc:`topmetal2_ring`
   * - pe-signoff-21
     - ``pe``
     - release 1.4.1: built by ``make signoff`` from an empty build folder, signed off with ``--record`` at commit f8dd797, SIGNOFF PASS; recorded figures equal pe-signoff-20's
     - +0.069
     - 0
     - +0.045
     - 0
     - 0
     - 109,006
     - :doc:`topmetal2_ring`
   * - top-run-29
     - ``rodingite``
     - release 1.4.1: the same build to GDS, core ring's TopMetal2 pair 5 um apart
     - +0.116
     - 0
     - +0.120
     - 0
     - 0
     - 350,410
     - :doc:`topmetal2_ring`
   * - top-signoff-19
     - ``rodingite``
     - release 1.4.1: full sign-off of top-run-29 with ``--record`` and the own TopMetal2 deck, SIGNOFF PASS; recorded figures equal top-signoff-18's; ``make checks`` passes; ``make handoff`` and ``make bonding`` run
     - +0.116
     - 0
     - +0.120
     - 0
     - 0
     - 350,410
     - :doc:`topmetal2_ring`
   * - pe-signoff-22
     - ``pe``
     - release 1.4.1 repeated: commit f8dd797 from a fresh clone and an empty build folder by ``make signoff``, SIGNOFF PASS, record 17 of 17; final database identical to pe-signoff-21's
     - +0.069
     - 0
     - +0.045
     - 0
     - 0
     - 109,006
     - :doc:`topmetal2_ring`
   * - top-run-30
     - ``rodingite``
     - release 1.4.1 repeated: the same build to GDS; final database identical to top-run-29's, GDS differs only in 331 date records; ``make handoff`` (27 views, commit f8dd797) and ``make bonding`` (unchanged) run
     - +0.116
     - 0
     - +0.120
     - 0
     - 0
     - 350,410
     - :doc:`topmetal2_ring`
   * - top-signoff-20
     - ``rodingite``
     - release 1.4.1 repeated: full sign-off of top-run-30 against the recorded figures, SIGNOFF PASS, record 18 of 18; ``make checks`` passes
     - +0.116
     - 0
     - +0.120
     - 0
     - 0
     - 350,410
     - :doc:`topmetal2_ring`

The RTL freeze, and the areas measured on the frozen RTL that fix the die, are recorded in
:doc:`rtl_freeze`.
