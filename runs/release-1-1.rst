Release 1.1 build
=================

``make signoff`` from a fresh clone of main, with build/ a link to an empty folder, at the Makefile's 8 threads, started once in the background and left alone until it ended. Two such builds were made; the first failed in the top's ECO and is recorded below with what it showed. Before them, the ECO's changes of this record were tried on copies of databases of the spares build (run record "Spares pass") and of the first build, in scratch folders at 3 or 4 threads beside the builds.

Changes since the spares build
------------------------------

- The ECO reads the constraints again on its extraction, and the extraction again after them, so that ``at_mean_arrival`` chooses the register that the port budgets count from on extracted clocks (DR-40). On the spares build's final slice the reference moved from ``u_bank3/address[10]`` to the spare flop ``spare_group0_0_9``, and the write-bus input paths read -20.9 ps at SS, where the ECO had read +4.9 ps and sign-off -16.2 ps.
- Ahead of the setup repair, the ECO sizes down a step each delay cell on a path short of setup whose path keeps 15 ps of hold slack at FF (up to four passes). Those paths carried two HB4 cells each, with 70.6 ps of hold slack at FF. Taking the cell out with ``remove_buffers`` stopped the incremental global route (GRT-0703), so the cell is sized instead.
- The top's guard measures the slices' clocks by flat timing of the ECO's own database and extraction with the slice's final netlist and extraction (scripts/flat_timing.sh in function mode, SS, FF and TT), ahead of every repair and after the last round. Ahead of a repair, flat less the abstract's estimate corrects the fit of the slice-pin chains, which now aims at 0 ps (the mean of SS and FF) within 6 ps. The margin is 2 ps. On the spares build's final top the guard gave the flat timing figures exactly (slice 1 -45.3 ps at SS) and failed, as flat timing had; the abstract's estimate there was 11 to 33 ps late at SS, which is about the BUFx4 that the slice's constraints put at its clock port (42 ps at SS, 22 ps at FF in the slice's own timing) and that the top's chain replaces. Its spoiled case (tests/cases/eco_guard, a margin that leaves 0.1 ps) was run on the same top with the new guard and failed, 12 of 12 figures outside, as it should.
- runs/signoff.csv: the slice's cell area renewed from the spares build (``signoff run --only placement --record``), since the spares add 2.3% and the record allows 2%.
- After the first build: the fit reads the estimates and the extraction again before each repeater that it inserts (below).
- After the second build: while markers remain after the ECO's route, the stage routes again up to three times with a new seed each time, the first retry with the wires of the nets that the markers name taken down, the later ones also those of every net with a pin within 5 and then 10 um of a marker (commit 18dedf1, review row DR-42). It was run on the gcd example of OpenROAD-flow-scripts, globally routed by that flow at 4 threads, with the stage's router stopped after its first iteration (``DETAILED_ROUTE_END_ITERATION=0``) so that markers remained: the three retries ran with seeds 43, 44 and 45, took down the wires of 28, 441 and 441 nets, and the stage failed on the 259 markers left (FLW-0094), as it should. It has not run on this project's databases (third build, below).

First build (commit 881cc2c)
----------------------------

Started 2026-12-25 20:11:21 UTC, ended 22:04:09 UTC (6,768 s), ``make signoff`` failed: 5 steps passed, 9 failed. The layout step failed after 6,002 s in round 0 of the top's ECO: the fit sized slice 0's chain down and stopped at its first inserted repeater on an inconsistent parasitics state (EST-0104). The other steps ran: floorplan_slice, spares_slice, scan_slice, fourstate and signoff_slice passed; every step that needs the top failed.

The slice's ECO, the part that the build's changes were for:

.. list-table::
   :header-rows: 1

   * - Round
     - Measure before it (SS setup, FF hold, slew and capacitance)
     - Repair
     - Route
   * - 0
     - -34.1 ps, -10.6 ps, 58 (reference ``spare_group0_0_9``)
     - 512 delay cells sized down, setup +5.9 ps before the setup repair; 66 cells added, 919 nets and 1,531 beside them opened; 118 s
     - 1,154 s
   * - 1
     - +3.4 ps, +5.1 ps, 18
     - 5 delay cells sized down; 7 cells added, 23 nets opened; 113 s
     - 1,121 s
   * - 2
     - +0.5 ps, +3.1 ps, 0: clean
     -
     -

Its sign-off (the make signoff step signoff_slice, ``signoff run signoff/tsi_slice.toml -j 8``): SIGNOFF PASS, 28 passed; setup +4.923 ps at SS, hold +3.059 ps at FF, 41.569 mW, cell area 2,481.0 um2, 16,762 standard cells, IR drop 0.53%, record within its tolerances.

The top's guard ahead of round 0's repair read the slices at -73.2, +42.9, -23.0 and -33.5 ps at SS (flat), the tree's fit on estimated wires being that far off, and the abstract's estimate 16.7 to 33.2 ps later at SS than flat timing.

The repair of round 0 was run again on a copy of the first build's top with the fix (a reread before each insertion): the fit then ended, slice 0 from -43.5 to +4.5 ps and slice 1 from +48.0 to -4.5 ps on its corrected estimate (mean of SS and FF). That copy was routed and measured at 4 threads: slices 0, 2 and 3 came out within 14 ps of the fit's figures, but slice 1 at -63.6 ps at SS and -26.5 ps at FF, 40 ps earlier than the fit had it. Its chain of seven repeaters had five of them sized up (BUFx4 to BUFx6f, BUFx8 to BUFx12); timed on the routed chain's extraction before the route, those sizes give 326.3 ps of arrival at the slice pin at SS, and after the route the pin arrives at 290.4 ps. The difference is the routing of the chain's nets, which the ECO's route takes up again with every other net (DR-32).

Second build (commit f9858a5)
-----------------------------

Started 2026-12-25 21:59:04 UTC, ended 2026-12-26 00:50:25 UTC (10,281 s), ``make signoff`` failed: 6 steps passed, 8 failed.

The slice came out as in the first build, round for round (the same figures at every measure; routes of 1,004 and 1,228 s), and its sign-off step passed again: SIGNOFF PASS, 28 passed, with the same figures (setup +4.923 ps, hold +3.059 ps, 41.569 mW, cell area 2,481.0 um2).

The top's ECO, with the guard's flat figures (SS, FF, TT, ps) ahead of each repair:

.. list-table::
   :header-rows: 1

   * - Round
     - Measure (SS setup, FF hold, slew and capacitance)
     - Guard ahead of the repair: slices 0 to 3 at SS / FF
     - Repair
     - Route
   * - 0
     - -40.6 ps, -7.0 ps, 54
     - -73.2/-31.7, +42.9/+35.2, -23.0/-11.7, -33.5/-19.1: FAIL
     - fit from -43.5, +48.0, -8.4, -17.4 to +4.5, -4.5, +0.4, -4.1 ps (corrected estimate, mean of SS and FF), 14 repeaters sized or added; 10 clock-gate repeaters; 92 cells added, 192 nets and 859 beside them opened; 132 s
     - 918 s
   * - 1
     - -4.7 ps, -1.3 ps, 0
     - -12.5/-5.4, -63.6/-26.5, -1.5/-2.7, -7.2/-6.4: FAIL
     - fit of slice 1 from -45.1 to +1.1 ps, 7 repeaters; 24 cells added, 62 nets and 298 beside them opened; 91 s
     - 783 s
   * - 2
     - -8.5 ps, +4.7 ps, 0
     - -5.2/+2.2, -5.9/+2.9, -1.3/-2.7, +12.2/+2.6: PASS
     - fit of slice 3 from +7.4 to -4.5 ps, 1 repeater; 3 cells added, 13 nets and 74 beside them opened; 75 s
     - failed after 783 s: one short remained on M6 through the router's 30 iterations, between net ``net10291`` (``wire10293/Y`` to ``u_slice0/wbus_data[259]``) and the slice's obstruction at its west edge, (34.128, 375.936) to (34.219, 375.968) um, so the stage stopped (FLW-0094) and kept the database as 8_eco_failed.odb

The stage's failure stopped the top's layout, so every step of ``make signoff`` that needs the final top failed:

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
   * - layout
     - failed (the top's ECO, round 2's route)
   * - slice_clocks
     - passed, on the guard's report of round 2, which was written before the route that failed
   * - guard_case, handoff, floorplan_top, spares_top, scan_top, flat_timing
     - failed: no final top
   * - floorplan_slice, spares_slice, scan_slice, fourstate
     - passed
   * - signoff_slice
     - passed: SIGNOFF PASS, 28 passed
   * - signoff_top
     - failed: SIGNOFF FAIL, 5 passed, the layout's files missing

Round 1's guard shows the fit on slice 1 moving the slice 40 ps past its aim, as on the copy of the first build; round 2's guard, after a fit that moved slice 1 back by 46 ps, found all four slices within 13 ps of the top at SS, FF and TT.

The kept database was routed once more by hand in a scratch folder at 6 threads, with the wire of ``net10291`` taken down first: the router's markers went 57 after its first iteration, then down to 0, in 850 s. That second route is now a step of the ECO's route stage, for any marker that a route leaves (review row DR-42); no build has run it yet, and the hand-routed database was not carried on to a final top or signed off.

Third build (commit 18dedf1)
----------------------------

Started 2026-12-26 02:30:06 UTC from a fresh clone with an empty build folder, at 8 threads, on a machine of the same kind as before but new to the project (15 cores, Intel Xeon at 2.0 GHz). This machine routes about 2.3 to 2.5 times slower than the one of the first two builds: the slice's ECO routes of rounds 0 and 1 took 2,537 and 2,834 s, against 1,004 and 1,228 s in the second build. At that pace the build needs about eight and a half hours, more than the working session in which it runs, so it was stopped by hand at 09:30 UTC, after 7 hours, before ``make signoff`` could give a verdict: it was then in the third retry of the route of the top's ECO round 2, and no step after the layout had run.

Up to that point it repeated the second build figure for figure:

- The slice's ECO: the same measures (-34.1 ps, -10.6 ps and 58 before round 0; +3.4 ps, +5.1 ps and 18 before round 1; +0.5 ps and +3.1 ps, clean, before round 2), 66 and 7 cells added, 919 and 23 nets opened. The slice's layout with its abstracts ended at 05:20 UTC (its detailed route took 2,580 s). Its sign-off, a step after the layout, was not run.
- The top's detailed route took 1,787 s. Its ECO, with the same measures, guard figures and repairs as the second build's:

.. list-table::
   :header-rows: 1

   * - Round
     - Measure (SS setup, FF hold, slew and capacitance)
     - Guard ahead of the repair: slices 0 to 3 at SS / FF
     - Repair
     - Route
   * - 0
     - -40.6 ps, -7.0 ps, 54
     - -73.2/-31.7, +42.9/+35.2, -23.0/-11.7, -33.5/-19.1: FAIL
     - 92 cells added, 192 nets and 859 beside them opened; 201 s
     - 2,186 s, no marker
   * - 1
     - -4.7 ps, -1.3 ps, 0
     - -12.5/-5.4, -63.6/-26.5, -1.5/-2.7, -7.2/-6.4: FAIL
     - 24 cells added, 62 nets opened; 196 s
     - 2,101 s, no marker
   * - 2
     - -8.5 ps, +4.7 ps, 0
     - -5.2/+2.2, -5.9/+2.9, -1.3/-2.7, +12.2/+2.6: PASS
     - 3 cells added, 13 nets opened; 189 s
     - started 07:43 UTC; after the router's 30 iterations the same one short as in the second build (M6, ``net10291`` against ``u_slice0``'s obstruction at (34.128, 375.936) to (34.219, 375.968) um); retry 1 (that net's wire taken down, seed 43): the markers went from 11 to 1 and stayed there to the 30th iteration, the same short again; retry 2 (the wires of 105 nets with a pin within 5 um taken down, seed 44) started at 08:52 UTC: 35 markers after its first iteration, then down to 11 and to 1, the same short again, after its 30th; retry 3 (176 nets within 10 um, seed 45) started at 09:28 UTC and was running when the build was stopped

The short is not chance. Around that point the slice's west edge carries a pin on every M4 track (656 pin shapes on that edge in all; the 26 read within 1.4 um of the pin lie at 0.096 um pitch, one a track, in the top's routed database); ``net10291`` comes down the strip on M3 to ``wbus_data[259]`` at y = 376.416 um, and the short lies 0.48 um south of that pin, over the track of ``wbus_data[263]`` (``net10333``), where the router's M6 shape reaches 0.091 um past the slice's edge into its obstruction. A route that starts again from the same placement, with the net's wire taken down and a new seed, put the same shape back at 8 threads in the build and at 4 threads in the trial of the second build's database; only the hand route at 6 threads cleared it. So the stage's retries do not remove the cause, which lies in the pin density along the slice's edge (DR-42). Not tried: write-bus pins on every second track or on two layers (a change of the slice's pins, so a new slice), or a routing blockage on M5 and M6 along the slice's edges at the top, so that the router changes layer before it reaches the edge.

ECO routing time
----------------

Round times, from flow/scripts/eco_rounds.sh (8 threads):

.. list-table::
   :header-rows: 1

   * - Round
     - Changes
     - Route
   * - release 1.0, slice rounds 0 and 1 (4 threads)
     - 16 cells added in round 1, 43 nets
     - 75 and 73 minutes a round in all
   * - slice round 0, both builds
     - 66 cells added, 2,450 nets opened
     - 1,154 s and 1,004 s
   * - slice round 1, both builds
     - 7 cells added, 23 nets and 188 beside them opened
     - 1,121 s and 1,228 s
   * - top rounds 0, 1 and 2, second build
     - 92, 24 and 3 cells added
     - 918, 783 and 783 s

A slice round takes 17 to 21 minutes at 8 threads and a top round 13 to 15, whatever it changes, since the incremental global route takes every detailed wire (DR-32) and the router routes the block again.

A fourth way of keeping the wires was tried on copies of the first build's slice, at 3 threads beside the builds: the round's database is written before the incremental global route ends, the nets that the round left alone get their wires back from it after the global route, and the router runs in a scratch session read from the DEF, in which every routed net is held as special wiring of its own shapes and only the open nets are routed. It did not crash (the same hold from the database had crashed the router's write-back, signal 11), and the routed nets' wires were put back into the database by ``dbWire append``. Its results were not signed off and the flow does not use it:

.. list-table::
   :header-rows: 1

   * - Round
     - Open nets
     - Held nets
     - Markers after each iteration
     - Detailed route
   * - 0 (66 cells added)
     - 2,450
     - 15,518
     - 2,417, ..., 349, 19, 10, 10, 0
     - 1,504 s at 3 threads
   * - 1 (7 cells added)
     - 211
     - 17,764
     - 655, 114, 72, 7, 7, 0
     - 717 s at 3 threads

With 211 open nets the router's first two iterations took 2 minutes 51 seconds and 3 minutes 23 seconds, against 9 minutes 13 seconds and 11 minutes 28 seconds for the whole slice at 4 threads (the plain route of the same round 0 in a scratch folder); the rest of the 717 s went to the router's pin access over every cell of the block and its later iterations. The way was not timed at 8 threads, not taken through sign-off and not put into the flow, so the stage keeps the full route, and a round does not take minutes.

A fifth look at the cause was taken on copies of the third build's slice, at 4 and 6 threads beside it (scratch folders; nothing of it is in the flow):

- What takes the wires is not the incremental global route as such but the ECO's own access-point search (``pin_access``) ahead of its end. On the slice's routed database, 17,902 of 17,938 nets kept their wires through ``global_route -start_incremental`` and ``-end_incremental`` with nothing between, and through a parasitic estimate and ``detailed_placement`` between them; with ``pin_access`` before ``-end_incremental``, none kept its wire. With ``pin_access`` moved after the global route, round 1's repair (the same 7 cells and 23 nets as in the build) left 211 nets without wires instead of 17,975.
- Keeping the wires does not shorten the route. At 6 threads the router's first iteration took 825 s with the wires kept (1,067 markers after it) and its second 786 s (108 markers), against 786 and 934 s for the build's full route at 8 threads (5,655 and 1,041 markers). One stack sample of the router in its first iteration (gdb, every thread) found all six of its working threads in the set-up of a worker region (``FlexDRWorker::init``: the grid graph and the costs of fixed shapes), whatever the region holds to route. The route then stopped in its third iteration on ``u_input/write_word_3[228]$_DFF_P_/D`` without an access point (DRT-1231), as in the two earlier trials that kept wires.
- Driving the router a step at a time (``-single_step_dr``): a first iteration in its incremental mode left 1,067 markers after 934 s with the wires kept, and one in its full mode 5,714 after 902 s with them taken down; the marker-only iteration that followed ran 13 minutes after the full one and 29 minutes after the incremental one without ending, and each was stopped by hand. On the flow's gcd example the incremental mode routed a net whose wire was taken down and kept the others, and the marker-only modes left it unrouted.

So the time of an ECO round is the router's, iteration by iteration over every region that holds a marker or an open net, and not the number of nets that the round changes; the stage keeps the full route, and a round does not take minutes.
