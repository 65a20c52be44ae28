Run closure-2: whole run with the port-buffer names fixed
=========================================================

``make signoff SIGNOFF_RECORD=1 JOBS=10`` on a clean clone of dee7776, with
``build/`` linked to an empty folder. The flow's inputs are those of
closure-1 but for the port-buffer names in ``flow/scan_stitch.tcl`` and the
ECO stage (``flow/eco.tcl``, ``flow/eco_run.sh``). The ECO stage of that
commit did not end within the session (see *ECO stage, first form*), so the
run was stopped in it. Three runs then used the same build folder; none of
them ran a stage before the ECO again, since the stage hashes stayed the
same:

- closure-2 (base): the clone pulled to a97a2a3, ``make signoff
  DSTC_SIGNOFF_VARIANT=base SIGNOFF_RECORD=1 JOBS=10``, which signed off the
  flow's final database. SIGNOFF FAIL, on setup alone (see *Sign-off of the
  final stage*).
- the ECO in its second form, ``make flow-eco`` from the project's checkout
  at the content of e7a3d35 (see *ECO stage, second form*).
- closure-2-eco: the clone pulled to e7a3d35, ``make signoff
  SIGNOFF_RECORD=1 JOBS=10``, which found the flow and the ECO up to date,
  built the views and signed off the ECO's database (``closure2_eco.rst``).

Stages
------

Flow figures with the flow's constraints, from the stage summaries
(``reports/asap7/dstc/base/*_summary.rpt``); SS is 0.63 V, 100 C.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold SS / FF (ps)
     - other figures
   * - clock tree
     - +0.1
     - +20.2 / +14.7
     - 846 buffers for 522 fanout and 7 slew faults; 3,494 hold endpoints,
       3,461 hold buffers; core_clk 344.7 to 437.4 ps at SS; port registers
       13.9 ps from the mean; widest clock net 20 pins; worst clock-pin slew
       38.2 ps
   * - global route
     - +1.6
     - +17.3 / +15.0
     - overflow 0; 486 buffers for 298 slew faults, 188 hold buffers;
       75,226 cells, 10,707.7 um2, 59.6% of the core less macros
   * - detailed route (1 h 37 min on 14 threads, 27.6 GB)
     - 
     - 
     - 17,379 violations after the first pass, then 2,213, 1,300, 44, 8, 8, 0
   * - final (flow extraction)
     - -3.7 (one endpoint)
     - +23.3 / +5.9
     - flow IR drop 6.76% VDD, 6.34% VSS (see closure-1 for why it differs
       from sign-off's)

Every figure up to global route equals closure-1's to the digit, as the same
inputs on the same thread counts should give. At the final stage, hold at SS
went from -31.5 ps to +23.3 ps: the ``scan_in[0]`` path now has its
parasitics.

``core_clk`` at the final stage (flow extraction)::

   clock     corner   mean_ps    min_ps    max_ps    port_regs port_off_ps
   core_clk  slow       339.4     315.8     404.0          255       15.0
   core_clk  fast       201.4     185.6     236.5          255        9.0
   pclk      slow       134.9     134.1     135.5           81        0.7
   rx_clk    slow       135.8     133.5     137.6          130        1.8

   clock pin slew, worst corner: 42.0 ps at u_aes_ctr/keystream_data[1][123]$_DFFE_PP_/CLK

The spread of ``core_clk`` at SS is 88.2 ps, against the 60 ps aimed at.

ECO stage, first form
---------------------

The ECO read the final database and its extraction, and repaired::

   corner      setup_wns      setup_tns     hold_wns       hold_tns
   slow             -3.7           -3.7         22.4            0.0
   fast            229.2            0.0          5.9            0.0
   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0046] Found 52 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 52 hold buffers.
   ECO: 53 cells added or resized

The 52 hold endpoints are those under the ECO's 10 ps margin at FF. Detailed
routing then failed twice:

- Try 1: ``[ERROR DRT-1231] Pin u_apb_bridge.reg_write_data\[9\]$_DFFE_PP_/SE
  does not have access point``, in the first pass, about 10 minutes in.
- Try 2, with that pin's net routed again from its guide: the first pass ended
  with 752 violations (10 minutes, 25 GB), the second with 658 (27 minutes),
  and the third stopped with DRT-1231 on
  ``u_aes_ctr/keystream_data\[1\]\[20\]$_DFFE_PP_/SE``.
- Try 3, with both nets listed, was stopped in its first pass, because the
  session could not have waited for it and for sign-off after it.

Diagnosis, as far as it went:

- The router does not route the ECO incrementally here. Every pass visited
  the whole die, at the memory of a full route, and the passes took as long
  as the full route's later ones. The violations fell by 13% in a pass, where
  the full route lost 87% in its second.
- Both pins without access are scan-enable pins of flops that the ECO did not
  touch. The new hold buffers were legalized into gaps left by the removed
  fillers, so a buffer that abuts a flop may cover the access points that the
  flop's pin had. This was not checked against the placement.

Not yet tried: destroying the wires of every net whose pins lie next to a
new cell, and the flow's own repair with a larger hold margin before routing
(``HOLD_SLACK_MARGIN``), so that no ECO is needed for hold.

ECO routed path, padding tried (eco-pad)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An experiment outside make, on closure-2's build at the content of f2d6548:
``flow/eco.tcl`` with its swap path skipped, a hold margin of 10 ps, and
``set_placement_padding -left 1 -right 1`` on every added or resized cell
before ``detailed_placement``, on 6 threads. From its log::

   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0032] Inserted 52 hold buffers.
   ECO: 53 cells added or resized
   ECO: wires of 0 more nets removed, and of 0 nets of listed pins
   [INFO DRT-0267] cpu time = 01:20:00, elapsed time = 00:13:30   (pin access)
       Completing 30% with 237 violations.
   [ERROR DRT-1231] Pin u_apb_bridge.reg_write_data\[9\]$_DFFE_PP_/SE does not have access point

What it decided:

- Padding does not help. The pin without access is the one of try 1 above,
  and the flop lies at (54.6, 132.0) um; 51 of the 52 hold buffers lie at x =
  179.7 to 184.0 um beside the output FIFO, and the last at (140.7, 67.0) um.
  No cell that the ECO added or resized is near the failing pin, so the
  failure comes from the ECO session's pin access on the routed database
  itself, not from a new neighbour. The explanation above (a new buffer
  covering a flop's access points) is ruled out for this pin.
- The nets of the changed cells had already lost their wires inside
  ``repair_timing`` ("0 more nets removed"), as in the swap path.
- Pin access alone took 13.5 minutes on 6 threads, and the first pass ran
  over the whole die at 23.6 GB.

The routed path stays open; the next step would be to list every pin
without access from one pin-access run and route their nets again together,
or to route every net again from its guides.

Sign-off of the final stage
---------------------------

``signoff run`` on the flow's final database (``-D variant=base``), from the
run's log::

   FAIL  slack        44 of 45 items passed, 331 s
        fail setup/func/SS: -0.003713 ns (at least 0), u_aes_ctr/u_cipher/state[93]$_DFFE_PP_/QN
        to u_aes_ctr/u_cipher/state[68]$_DFFE_PP_/D; 1 of 21633 endpoints miss, by 0.003713 ns in all
   SIGNOFF FAIL

Every other check passed: lock, design, bench (16 of 16), placement, grid,
size, structure, coverage, equiv, crossings, electrical, parasitics, corners,
macros, lvs, power, exceptions, clocks, constrained, sdc, routing, ir,
gatesim, drc, mutants, rtl and goals. rebuilt, frozen, antenna, levels,
faults and record were not applicable (no view was listed yet at that
commit; record is not judged in a run that records). The parasitics check,
which failed in closure-1, passed: the port-buffer nets now have their
parasitics. The own checks all passed.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - closure-2, final stage
   * - setup slack, func, SS / TT / FF (ps)
     - -3.7 / +157.1 / +229.7
   * - hold slack, func and shift, SS / TT / FF (ps)
     - +24.4 / +14.3 / +5.9
   * - core_clk skew, SS (ps)
     - 88.3
   * - port registers from the mean, SS (ps)
     - 15.0, against 47.05
   * - clock slew (ps)
     - 38.0, against 60
   * - static IR drop
     - 1.30% (9.13 mV)
   * - power, workload run at TT (mW)
     - 67.3, of which the SRAMs 48.3
   * - cells placed, cell area, utilization
     - 75,226; 10,707.7 um2; 73.2% of the core (macros counted)
   * - signal wire length, vias, router violations
     - 420,745 um; 740,431; 0

ECO stage, second form
----------------------

Sign-off's hold at FF was +5.9 ps with the flow's 15 ps margin before
routing, so the ECO's hold margin went from 10 to 0 ps: it repairs misses
only. Where hold needs no repair, the ECO now repairs setup by swapping cells
for others of the same footprint, which changes no wire, and hands the routed
database to the final report and GDS without routing. Its first try stopped
openroad on a segmentation fault in ``grt::GlobalRouter::addDirtyNet``, called
from ``odb::dbInst::swapMaster``: the resizer reports a swapped cell's nets to
the global router, which had no routes yet. The ECO now builds the global
routes before any repair (they change no wire). Then, from its log::

   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   ECO: swaps of the same footprint: setup 18.3 ps, hold 5.9 ps
   ECO: no wire changed, no routing

The stage, with the final report and GDS of its variant, took about 7 minutes.
