Scan chains along the clock tree
================================

Run ``route-2``: the placement of ``route-1`` (RTL 52e22e6), with the flow of
commit cdc4608 from the clock tree on. The only changes against ``route-1`` are
``flow/scan_reorder.tcl``, which orders the scan chains anew once the trees are
built, and port registers moved from 15 ps off the mean clock arrival instead of
20. Timing is at two corners in one session (SS for setup, FF for hold), with
the flow constraints and estimated parasitics.

Cause
-----

In ``route-1`` hold repair after the tree inserted 12,655 buffers. Of the
9,667 that a count by name found on the clock-tree database, over 5,200 ended on
an SI pin, and most of the rest fed other hold buffers on the same paths. The
chains had been stitched by location right after global placement, before any
tree existed, so neighbouring flops in a chain were often on different leaves:
6,960 of the 10,016 links on ``core_clk`` went from one leaf to another. A shift
path has no logic, and between two leaves it sees their arrival difference plus
the 5% derates on both unshared branches (about 35 ps where they part near the
root), against an 8 ps uncertainty and the 15 ps hold margin.

Fix
---

``flow/scan_reorder.tcl`` runs in ``cts_post.tcl`` after the macro clock pins
are hung on the tree and before the port-register step and timing repair. Each
chain keeps its flops, its domain and its first and last flop (so the port
paths do not change), and the others are visited leaf by leaf in a walk of the
tree from the root, the nearest branch and the nearest flop first. Buffers that
repair had put on the old SI nets are removed when they lose their loads. The
new order is written to ``scan_chains_cts.tsv``.

Before the run, the script was tried on the clock-tree database of ``route-1``
(hold buffers included); the shift simulation of
``scripts/scan_shift_sim.py`` then passed on all eight chains.

Results
-------

From the flow log::

   Scan reorder: chain 0 on core_clk, 1670 flops, links between clock leaves 213 (was 1287), 5058 um (was 2676 um)
   Scan reorder: chain 5 on core_clk, 1671 flops, links between clock leaves 214 (was 940), 3991 um (was 2742 um)
   Scan reorder: chain 6 on rx_clk, 136 flops, links between clock leaves 18 (was 114), 364 um (was 173 um)
   [INFO RSZ-0046] Found 3234 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5894 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - route-1
     - route-2
   * - links between clock leaves, all chains
     - 7,090
     - 1,460
   * - scan wire, Manhattan between flops, all chains
     - 15,380 um
     - 29,140 um
   * - hold endpoints before repair (FF, 15 ps margin)
     - 7,815
     - 3,234
   * - hold buffers inserted
     - 12,655
     - 5,894
   * - cells after global route
     - 81,783
     - 74,961
   * - utilization after global route
     - 61.3%
     - 58.5%
   * - setup WNS at global route, SS
     - +1.1 ps
     - +1.3 ps
   * - hold WNS at global route, FF
     - +14.9 ps
     - +14.6 ps
   * - port registers from the mean, SS
     - 27.8 ps
     - 25.7 ps
   * - global route overflow
     - 0
     - 0

The chains are twice as long in wire, which costs nothing in shift timing at
10 ns. The port registers are still led by ``u_bwmap_queue/bwm_data[62]``,
whose offset the lower threshold did not move.

Detailed routing of ``route-2`` ran on 8 threads beside the release run and was
stopped in its second pass, after 66 minutes, to give that run the machine::

   [INFO DRT-0199]   Number of violations = 19300.
   [INFO DRT-0267] cpu time = 05:39:22, elapsed time = 00:46:11, memory = 20632.46 (MB), peak = 22374.11 (MB)

The first pass took 46 minutes and 22 GB, so two such runs side by side would
not fit in the machine's 48 GB. The routing stages now run alone on 14 threads
(``DSTC_ROUTE_THREADS``). This run has no routed database, GDS or sign-off
figures.
