Trial placement of both levels
==============================

The first full-size netlists of ``tsi_slice`` and ``tsi_top`` were placed at 943 ps on the designed floorplan, with scan flops swapped in, clock gates, 5% OCV and the specification's uncertainty. Clocks are ideal, and SRAM timing rests on typical-only views with a 10% derate, so the slack figures are estimates. Runs were made with 4 threads.

Slice
-----

The placer first ran timing-driven only. The flow's own checks on the global placement then failed for real: 5,480 buffers added by the placer had no supply connection, and ``place_pins`` had left stray M4 supply pins that broke the grid (PSM-0069). Both were fixed in the flow (``global_connect`` after every stage that adds cells, supply pins kept on M6). The placer was then made routability-driven on the router's own congestion, which converged in 4 rounds instead of 32:

::

   [INFO GPL-0040] Routability iteration: 4
   [INFO GPL-0101]    Iter: 1712, overflow: 0.194, keep resizer changes at: 1, HPWL: 282442037
   [INFO RSZ-0098] No setup violations found

Global route of the placed slice shows no overflow, with M6 at 41% over the port banks, so the sparse M6 straps of the plan leave room for the east-west wires (finding DR-8 at placement):

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          2319507        583974           25.18%             0 /  0 /  0

The worst path is the grain-state read for the configuration bus (a 256:1 mux from the address registered in the west strip), +86 ps. The page-macro read cycle has more than 330 ps of slack.

Top
---

Routability-driven placement added 1,400 buffers at the top with no routing pressure, so the top is placed timing-driven alone. The aligner buffers were first placed with every pin off the M4 tracks, which the flow checks caught; they are now placed on track. The worst path runs from the south scan pins to slice 0's scan inputs, about 400 um north. It is false in function mode (``scan_en`` is 0), but the slice's abstract keeps the check, so it stands in the figure.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - WNS (ps)
     - TNS (ps)
     - Cells placed
     - Utilization
     - Overflow
   * - slice
     - +86.3
     - 0
     - 13,767 (2,865 scan flops, 2,892 buffers)
     - 56.0% at the floorplan, 56.8% placed
     - 0
   * - top
     - +18.7
     - 0
     - 6,687 (1,483 scan flops, 2,351 buffers)
     - 80.2% with the slices
     - 0

Not checked here: hold (no clock tree yet), IR drop, power and anything after global route.
