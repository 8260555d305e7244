Memory release note
===================

The ASAP7 memory release withdraws ``fakeram_256x128``, the single-port shape on which the former plan built the slot pages. Each slot page (one page of one ingress port in a slice) is now a pair of ``fakeram_256x64`` macros, the low half holding bits 63:0 and the high half bits 127:64. Both halves take the same address, enable and write flag in the same cycle, so the pair behaves as the former macro did. The maps and the aligner buffers keep their shapes. The release therefore adds 32 macros but no macro area and no read cycle.

Macro count
-----------

.. list-table::
   :header-rows: 1

   * - Use
     - Level
     - Former plan
     - Release
   * - slot pages
     - ``tsi_slice``, 4 ports x 2 pages
     - 8 ``fakeram_256x128`` a slice, 32 in all
     - 16 ``fakeram_256x64`` a slice, 64 in all
   * - maps
     - ``tsi_slice``, active and standby
     - 2 ``fakeram7_256x32`` a slice, 8 in all
     - unchanged, 8
   * - aligner buffers
     - ``tsi_top``, 4 ports x 2 halves
     - 8 ``fakeregfile_64x64``
     - unchanged, 8
   * - block
     - 4 slices and the top
     - 48 (10 a slice, 8 in the top)
     - 80 (18 a slice, 8 in the top)

The routed databases hold 16 ``fakeram_256x64`` and 2 ``fakeram7_256x32`` in each slice, 8 ``fakeregfile_64x64`` in the top and no ``fakeram_256x128`` (floorplan check and ``scripts/check_no_256x128.py`` on the netlists of the hand-off views of both levels).

Area and power
--------------

The sizes are the SIZE statements of the macros' LEF views: ``fakeram_256x64``, ``fakeram7_256x32`` and ``fakeregfile_64x64`` from the released copy of the kit that the build uses, and ``fakeram_256x128`` from the installed ASAP7 platform of OpenROAD-flow-scripts, since the release deletes it from the copy. The power budgets are the specification's, and no budget is given for the withdrawn shape.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Area (um2)
     - Budget (mW)
     - Former plan
     - Release
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 1,404.48
     - not given
     - 32, 44,943.4 um2
     - none
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 702.24
     - 1.5
     - none
     - 64, 44,943.4 um2, 96.0 mW
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 351.12
     - 0.8
     - 8, 2,809.0 um2, 6.4 mW
     - 8, 2,809.0 um2, 6.4 mW
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 234.08
     - 1.0
     - 8, 1,872.6 um2, 8.0 mW
     - 8, 1,872.6 um2, 8.0 mW
   * - all
     -
     -
     -
     - 48, 49,625.0 um2
     - 80, 49,625.0 um2, 110.4 mW

A slice holds 11,938.1 um2 of macros before and after, and 25.6 mW of SRAM budget after the release. The two halves of a page together have the outline of the former macro, so the area is unchanged, but every page now brings two sets of pins, two keep-outs and two supply connections into the port-bank channels.

Read latency
------------

Edges count from edge 0, at which the top's calendar counter takes position j. Only the page macros change between the plans, and both halves of a page are sampled at the same edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
     - Former plan
     - Release
   * - 1
     - slice west registers take the position
     - same
     - same
   * - 2
     - active map macro samples address j
     - ``fakeram7_256x32``
     - ``fakeram7_256x32``
   * - 3
     - map entries and grain state of j registered
     - same
     - same
   * - 4
     - conflict check and bank select, read address registered beside the macros
     - one address register a page
     - one address register drives both halves
   * - 5
     - read page sampled
     - one ``fakeram_256x128``
     - two ``fakeram_256x64``, same address and cycle
   * - 6
     - page select and 4:1 port selects, 2 x 128 read data registered
     - 128 bits from one macro
     - 64 bits from each half
   * - 7
     - substitution, egress registers drive ``egr<e>_*``
     - same
     - same

The read latency is 7 cycles in both plans, against the specification's limit of 8. The testbench counts it at the ports, from the edge that samples a ``round_start`` to the rise of each ``egr<e>_start`` (Interface, section Calendar), and fails on any other count. In testbench run workload, as run by the bench check of ``signoff run`` on ``tsi_top``, 88 egress starts were timed and every one came 7 cycles after its strobe, with 135.74 Gb/s delivered a port.

The read cycle from edge 5 to edge 6 is where the two halves meet the page and port selects. Timed on the hand-off views of the routed slice (netlist, SPEF and func constraints in OpenSTA at SS), its worst path to the read data registers has 431 ps of setup slack. That figure rests on the typical-only SRAM views with their 10% derate and is an estimate.
