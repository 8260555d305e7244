CAL_POSITIONS at the slices: the change, its short-round run, and sign-off of the release build against it
=======================================================================================================

``tsi_top`` instantiated its four slices without CAL_POSITIONS, so each slice kept its default of 256 while the calendar, the aligners and the register file took the top's N. At N = 256 this is invisible. At N = 128 the slice's page-complete flag, which ``tsi_slice_health`` sets at position N-1, was never set, so every read was AIS and ``egr<e>_valid`` never rose; and in ``tsi_slice_request`` every 8-bit word index was below 256, so a normal grain with a word index of N or more requested its bank and sent a page word that no round writes, instead of the idle pattern and a conflict count (Interface, Egress words and Port banks and conflicts). Commit 3ed96d1 passes the top's CAL_POSITIONS to the four instances. Every other module that takes the parameter already had it from its parent.

Short-round run
---------------

``tests/short_round/run.sh`` (``make short-round``, and a step of ``make test``) builds ``tsi_top`` with CAL_POSITIONS = 128 in Verilator and runs two cases. In the first, ports 0 and 1 are mapped to positions 0, 1 and 127 of every egress stream with the ingress 20 cycles ahead of position 0. In the second, position 40 of each slice names words of 128 and more (0x02050183, 0x02830105, 0x01840183, 0x03FF0089 in slices 0 to 3) and CONFLICTS is cleared before 10 rounds. The run takes about 13 s.

.. list-table::
   :header-rows: 1

   * - check
     - before the change (``tsi_top.sv`` of 941c406)
     - after (3ed96d1)
   * - ``egr<e>_valid`` and ``egr<e>_start`` rise 135 cycles after the first strobe
     - never rise
     - pass
   * - positions 0, 1 and 127 carry the previous round's word
     - AIS
     - pass (656 checks)
   * - CONFLICTS of slices 0 to 3 after 10 rounds
     - 0, 0, 10, 0
     - 10, 10, 20, 20
   * - LAST_CONFLICT
     - 0, 0, 0x80000028, 0
     - 0x80000028 in every slice
   * - idle pattern from each out-of-range calendar, ``stat_conflict``, IRQ_STATUS.CONFLICT
     - fail (slices 0, 1 and 3 count nothing)
     - pass

``make short-round-cases`` runs it on twelve spoiled copies of the RTL (the slices without the parameter, the register file without it, SWAP.ACTIVE, the LEAD field, the AIS record, the idle byte, the range compare, the conflict interrupt, a slow slice access, the calendar's word step, the read page and a silent slave), and each fails it. The weaknesses that remain: data travels only at positions 0, 1, 127 and 40 and never from port 3, response times, ``irq``, faults, re-phase and later resets are not exercised, and ``stat_conflict`` is read inside the top by its instance names.

Synthesis of the top
--------------------

The slice's Liberty view has no parameters, so slang drops the override on the hardened instances with a warning, and the top is synthesized as before. Synthesized with and without the change (``make ci-top-synth``, same slice abstract), the top's netlists differ only in the source-line attributes of the four slice instances.

Sign-off with the override
--------------------------

signoff tests the slice through the top's bench. With the override in the top's RTL, five of its checks cannot serve the design, and stand as ``tool:`` rows in signoff/pending:

::

   OPEN  design       13 of 14 items passed
           fail bench/parameters: 4 overrides of the design's parameters: rtl/tsi_top.sv:387 tsi_slice #, ...
   ERROR power        0 of 1 items passed
           error run: the bench does not build: %Error-PINNOTFOUND: rtl/tsi_top.sv:388:6: Parameter not found: 'CAL_POSITIONS'
   ERROR ir           0 of 1 items passed
   ERROR gatesim      0 of 2 items passed
   OPEN  mutants      0 of 1 items passed

The gate-level, power and mutant runs put a netlist or a mutated copy of the slice, which has no parameters, in place of its RTL, and Verilator stops on the override. ``scripts/check_slice_parameters.py`` (``make slice-parameters``, in ``make test``) stands in for the first: it holds every ``tsi_slice`` instance to the top's own CAL_POSITIONS alone, the two levels' defaults to each other and the top's flow to no top parameter, and fails on seven spoiled cases (``make slice-parameters-cases``). The top's mutant check, whose draw takes in the slice's modules, passes with 29 of 30 and 19 of 20 on the changed RTL; the slice's own draw on the RTL of 941c406 caught 29 of 30 and 20 of 20.

The release build rebuilt
-------------------------

The release build's layout was made before the change and is not changed by it; its databases were not kept on the machine where this work ran. ``make signoff`` was therefore run again at the release commit 1c5837a, from a fresh clone with an empty build folder, in one invocation at 8 threads (16:35 to 20:31 UTC, 14,192 s of wall time; the layout 9,777 s). Its steps:

::

   == layout             passed in 9777 s
   == handoff            passed in 132 s
   == floorplan_slice    passed in 54 s
   == floorplan_top      passed in 39 s
   == scan_slice         passed in 37 s
   == scan_top           passed in 466 s
   == fourstate          passed in 2 s
   == flat_timing        FAILED in 114 s
   == signoff_slice      passed in 680 s
   == signoff_top        FAILED in 2891 s
   8 passed, 2 failed

The slice came out as the release's, figure for figure: the ECO's measures (-23.2, -31.8 ps and 28 violations, then -12.5 and +1.1 ps, then +5.8 and +4.6 ps), 467 and then 16 cells added with 943 and 43 nets routed again, and its sign-off run SIGNOFF PASS with setup +5.778 ps at SS, hold +3.178 ps at FF, 41.419 mW, IR drop 0.502% (VDD) and 0.458% (VSS), 2,432.5 um2 of cells, mutants 28 of 30 and 20 of 20, as in run record "Closure pass 2".

The top did not. Its synthesized netlist is the one that the changed RTL gives (above), but its ECO's first measure read setup +11.9 ps and hold +3.0 ps against +34.8 and +2.6 ps in the release build, with the same 52 slew and capacitance violations. The slice-clock fit of round 0 moved slice 1 from +79.6 ps to +7.2 ps on its estimate, round 1 measured clean (+5.7 ps, +4.9 ps), and the stage of this commit ends there, since it has no guard of its own on the slices' clocks (the release 1.1 flow adds one, review row DR-35). Flat timing then found slice 1's registers 64.2 ps ahead of the top's at SS against 30, and setup -6.1 ps at SS in function mode:

::

   FAIL func  SS  setup     -6.1  tns      -9.7  failing     3   hold      1.7  tns       0.0  failing     0
   FAIL clock SS  slice means against the top's -5.9 -64.2 -13.2 -6.9 ps (limit 30)
   PASS clock FF  slice means against the top's 12.7 -23.7 -5.3 -3.7 ps (limit 30)
   INFO clock TT  slice means against the top's 3.8 -40.1 -9.6 -5.5 ps (limit 30)

The same commit at the same thread count built the release's top on the earlier machine and this top here, where the slice came out the same on both; the point where they part was not looked for. The release build's top is no longer at hand, so this rebuilt top is a layout of its own and not the signed-off one.

The top's sign-off run on this commit passed 28 checks, levels included, and failed record on setup alone: +5.706 ps at SS against the release's +26.25 ps. Its other recorded figures held, 192.41 mW among them.

Sign-off of the rebuilt release with the changed RTL
----------------------------------------------------

``signoff run`` of each level at commit 3c4992f (the RTL of 3ed96d1), on the rebuilt release build above, 6 threads, the slice first:

.. list-table::
   :header-rows: 1

   * - check
     - ``tsi_slice``
     - ``tsi_top``
   * - equiv, rtl (final netlist against the synthesized netlist and against the changed RTL)
     - pass, 6 of 6 items each
     - pass, 6 of 6 items each
   * - bench
     - pass, 6 of 6 (through the top's bench)
     - pass, 15 of 15
   * - gatesim, power, ir
     - cannot build the bench (tool rows)
     - gatesim pass (22 of 22); power 26.74 mW and IR drop 1.83% (VDD) and 1.67% (VSS), both with the slices counted as drawing nothing, so not comparable with the release's
   * - design, mutants
     - open on tool rows
     - pass; mutants 29 of 30 and 19 of 20
   * - setup at SS, hold at FF
     - +5.778 ps, +3.178 ps
     - +5.706 ps, +4.103 ps
   * - levels, record
     - not applicable; record open (power not measured)
     - levels open (the slice's run is OPEN); record fails on power (26.74 against 192.41 mW) and setup (+5.7 against +26.25 ps)
   * - verdict
     - SIGNOFF OPEN, 22 passed (396 s)
     - SIGNOFF FAIL, 27 passed (2,028 s)

The formal comparisons are the ones that bear on the change. On the slice they compare the release's own netlist, since the rebuilt slice is the release's. On the top they compare the rebuilt top; the release build's top was compared with the RTL before the change when it was signed off (Closure pass 2), and the top's synthesis from that RTL and from the changed RTL gives the same netlist but for source-line attributes (section Synthesis of the top, and the rebuilt top's own 1_synth.v, which is the same again), so the change leaves that comparison as it was.

runs/signoff.csv holds the release build's figures again: the slice's cell area had been renewed from the spares build (2,488.1 um2), and the rebuilt release slice measures 2,432.5 um2 as the release did.

Not run: ``signoff run --release`` on either level, since neither run can pass; a search for the step at which the rebuilt top parts from the release's.
