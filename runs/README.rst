Runs
====

One row for each run that reached a stage worth recording. Slack is at the slow corner (SS) in ps, hold at the fast corner (FF). Clocks are ideal before the clock tree. SRAM timing rests on typical-only views with a 10% derate. Routed figures are sign-off's where a sign-off run was made, and the flow's otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - trial placement
     - slice
     - placement
     - +86.3
     - 0
     - not run
     - 0
     - not run
     - 2,068.6
     - placement-trial.rst
   * - trial placement
     - top
     - placement
     - +18.7
     - 0
     - not run
     - 0
     - not run
     - 956.6
     - placement-trial.rst
   * - first routed slice
     - slice
     - sign-off
     - +62.0
     - 0
     - -2.3
     - 0
     - 0
     - 2,313.7
     - signoff-slice-first.rst
   * - first routed top
     - top
     - sign-off, checks without the bench
     - -159.5
     - not read
     - -1.4
     - 0
     - not run
     - 1,320.8
     - top-first-route.rst
   * - rebuilt slice
     - slice
     - sign-off, recorded
     - +56.7
     - 0
     - +2.7
     - 0
     - pass
     - 2,219.6
     - signoff-slice-rebuilt.rst
   * - rebuilt top
     - top
     - sign-off, recorded; flat timing
     - -132.2
     - not read
     - -39.4
     - 0
     - pass
     - 1,346.3
     - signoff-top-rebuilt.rst
   * - closure pass, slice
     - slice
     - sign-off, recorded
     - -2.7
     - -0.003
     - -4.3
     - 0
     - pass
     - 2,425.2
     - closure-rebuild.rst
   * - closure pass, top
     - top
     - sign-off, recorded; flat timing
     - +21.8
     - 0
     - +5.2
     - 0
     - pass
     - 2,113.5
     - closure-rebuild.rst
   * - trial top, slice clock fit
     - top
     - ECO; flat timing
     - +4.0 (flow)
     - not read
     - +3.7 (flow)
     - 0
     - not run
     - not read
     - closure-eco.rst
   * - clean build, slice
     - slice
     - sign-off (make signoff, and --release), recorded
     - +5.8
     - 0
     - +3.2
     - 0
     - pass
     - 2,432.5
     - closure-eco.rst
   * - clean build, top
     - top
     - sign-off (make signoff, and --release), recorded; flat timing
     - +26.3
     - 0
     - +5.8
     - 0
     - pass
     - 2,139.5
     - closure-eco.rst
   * - spares pass
     - slice
     - sign-off (SIGNOFF OPEN: slack, record)
     - -16.2
     - -1294
     - +2.1
     - 0
     - pass
     - 2,488.1
     - spares-pass.rst
   * - spares pass
     - top
     - sign-off (SIGNOFF OPEN: levels); flat timing fails on slice 1's clock at SS
     - +11.1
     - 0
     - +5.4
     - 0
     - pass
     - 2,177.0
     - spares-pass.rst
   * - release 1.1, first clean build
     - slice
     - sign-off (make signoff step signoff_slice: SIGNOFF PASS)
     - +4.9
     - 0
     - +3.1
     - 0
     - pass
     - 2,481.0
     - release-1-1.rst
   * - release 1.1, first clean build
     - top
     - ECO round 0 repair (stopped on EST-0104); the flow's measure of the routed top
     - -40.6
     - not read
     - -7.0
     - 0
     - not run
     - not read
     - release-1-1.rst
   * - release 1.1, second clean build
     - slice
     - sign-off (make signoff step signoff_slice: SIGNOFF PASS)
     - +4.9
     - 0
     - +3.1
     - 0
     - pass
     - 2,481.0
     - release-1-1.rst
   * - release 1.1, second clean build
     - top
     - ECO round 2 route (stopped on one router short); the flow's measure before that round
     - -8.5
     - not read
     - +4.7
     - 0
     - one router short
     - not read
     - release-1-1.rst
   * - release 1.1, third clean build
     - slice
     - layout with abstracts (make signoff had not reached its sign-off when the record was written); the flow's measure before ECO round 2
     - +0.5
     - not read
     - +3.1
     - 0
     - 0 router violations
     - not read
     - release-1-1.rst
   * - release 1.1, third clean build
     - top
     - ECO round 2's route: one router short after the route and after two of its three retries (the third running when the build was stopped by hand at 09:30 UTC); the flow's measure before round 2
     - -8.5
     - not read
     - +4.7
     - 0
     - one router short
     - not read
     - release-1-1.rst
   * - release commit 1c5837a rebuilt, signed off with the RTL of 3c4992f
     - slice
     - layout, hand-off and sign-off (SIGNOFF PASS at 1c5837a; SIGNOFF OPEN on tool rows with the changed RTL); the release's slice, figure for figure
     - +5.78
     - 0
     - +3.18
     - 0
     - pass
     - 2,432.5
     - cal-positions.rst
   * - release commit 1c5837a rebuilt, signed off with the RTL of 3c4992f
     - top
     - layout, hand-off and sign-off; flat timing fails (-6.1 ps at SS, slice 1 64.2 ps ahead); not the release's top
     - +5.71
     - 0
     - +4.10
     - 0
     - pass
     - 2,133.5
     - cal-positions.rst
