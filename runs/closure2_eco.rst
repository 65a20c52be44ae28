Run closure-2-eco: sign-off of the ECO's database
=================================================

``make signoff SIGNOFF_RECORD=1 JOBS=10`` in the clone of closure-2, pulled to
e7a3d35. The flow's stages and the ECO stage (in its second form, see
``closure2.rst``) were up to date by their content hashes, so the run built
the views from the ECO's database, checked that they equal the committed ones,
and ran the sign-off command beside the project's own checks. The sign-off
figures are in ``runs/signoff.csv``, recorded by this run.

Verdict
-------

From the run's log::

   FAIL  parasitics   0 of 3 items passed, 340 s
   FAIL  lvs          6 of 7 items passed, 593 s
   FAIL  routing      5 of 6 items passed, 959 s
   SIGNOFF FAIL dstc (not signed off): 26 passed; failed: routing, lvs, parasitics; not applicable: frozen, antenna, levels, faults, record

Passed: lock, rebuilt, design, bench, placement, size, grid, coverage, structure, crossings, equiv, electrical, slack, corners, exceptions, constrained, clocks, sdc, macros, power, gatesim, ir, drc, mutants, rtl, goals. Not applicable: frozen, antenna, levels, faults, record.
The project's own checks all passed: scan shift simulation on the ECO's
database, four-state reset simulation, cell-list audit (``cell_audit.rst``),
floorplan and scan targets, clock report and layout picture; the views were
built and equal the committed ones.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - closure-2 (final stage)
     - closure-2-eco
   * - setup slack, func, SS / TT / FF (ps)
     - -3.7 / +157.1 / +229.7
     - +18.3 / +157.1 / +229.1
   * - hold slack, both modes, SS / TT / FF (ps)
     - +24.4 / +14.3 / +5.9
     - +24.4 / +14.3 / +5.9
   * - static IR drop
     - 1.30%
     - 1.30%
   * - power, workload run at TT (mW)
     - 67.3
     - 67.3


Cause of the parasitics failure
-------------------------------

The ECO swapped one cell, ``u_aes_ctr/u_cipher/u_round.g_sbox[4].u_sbox/fanout6111``,
from ``BUFx2_ASAP7_75t_L`` to ``BUFx2_ASAP7_75t_SL`` (the only difference
between the final netlists of the flow and of the ECO). The two flavours'
LEFs give pins ``A`` and ``Y`` the same shapes, yet the ECO's database has no
wire on either net of the cell (``net6110`` and ``net6111``; read back with
``dbNet::getWire``, which returns NULL on both), while the flow's final
database routes them. The swap inside ``repair_timing`` removed the wires of
the cell's nets, and the ECO's swap path, which assumed that a swap of the
same footprint keeps every wire, did not route them again. The flow's final
report then extracted the two nets as unrouted, and sign-off's parasitics
check found them.

Which call removes the wires (the resizer, the database's ``swapMaster`` or
the global router's callback on it) was not traced. The fix, not yet made or
run: start the global router's incremental mode before any repair in both
paths, and after the swaps route every net of a changed cell that has no
wire, with ``global_route -end_incremental`` and ``detailed_route``. In the
first form the ECO's detailed route took about 10 minutes a pass over the
whole die, so the swap path would then take that much longer.

Swap path, third form (closure-2-swap)
--------------------------------------

At f2d6548 the ECO's swap path chooses its swaps with ``repair_timing`` as
before, but only writes them to ``6_0_eco_swaps.txt`` and ends without
writing its database. ``flow/eco_swap.tcl`` then reads the routed database
in a session of its own, in which neither the resizer nor the global router
starts, applies each swap with odb's ``dbInst::swapMaster``, and fails unless
every net of a swapped cell still has its wires. On closure-2's build
(``make flow-eco``, 15 minutes with the final report and GDS), from the logs::

   ECO: swaps of the same footprint: setup 18.3 ps, hold 5.9 ps
   ECO: 1 swaps of the same footprint written to 6_0_eco_swaps.txt; no wire changes
   ECO swap: u_aes_ctr/u_cipher/u_round.g_sbox\[4\].u_sbox/fanout6111 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
   ECO swap: 1 cells swapped, 2 nets of theirs checked, each with its wires

So odb's swap alone keeps the wires, and the loss came from inside
``repair_timing`` (the resizer, or the global router's update on its swap;
these two were not told apart). The sign-off command was then run on that
database for the checks that had failed and those that a swap could move
(``signoff run signoff/dstc.toml -D variant=eco --only
parasitics,lvs,routing,slack,electrical,equiv -j 4``)::

   PASS  lvs          7 of 7 items passed, 205 s
   PASS  equiv        6 of 6 items passed, 256 s
   PASS  electrical   13 of 13 items passed, 579 s
   PASS  parasitics   3 of 3 items passed, 586 s
   PASS  slack        45 of 45 items passed, 587 s
   PASS  routing      6 of 6 items passed, 748 s
   figures: wire_length_um=4.2075e+05 period_ns=0.941 setup_slack_ns=0.018264 hold_slack_ns=0.005868
   SIGNOFF PARTIAL dstc (not signed off): 6 passed; not run: lock, design, ...

This partial run signs nothing off; it decided that the fix serves. The
whole run on a clean clone is ``closure-3``.
