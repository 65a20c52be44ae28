Run closure-3: whole run with the ECO's swap path in its third form
===================================================================

``make signoff SIGNOFF_RECORD=1 JOBS=10`` on a clean clone of d9378e2, with
``build/`` linked to an empty folder. The clone was pulled to f2d6548 during
synthesis; that commit changed only a comment in ``flow/eco.tcl``, which the
ECO stage read three hours later, so every stage ran on the content of
f2d6548. No stage was run twice and no file of the build was made by
another run. Threads: 8 for the stages up to global route, 14 for detailed
route, the final stage and the ECO.

Stages
------

Times from the stage stamps; flow figures with the flow's constraints, from
the stage summaries (``reports/asap7/dstc/*/*_summary.rpt``); SS is 0.63 V,
100 C.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup SS (ps)
     - hold SS / FF (ps)
   * - synthesis
     - 7 min
     - 
     - 
   * - floorplan
     - 2 min
     - 
     - 
   * - global placement, detailed placement
     - 25 min, 3 min
     - 
     - 
   * - clock tree
     - 13 min
     - +0.1
     - +20.2 / +14.7
   * - global route
     - 24 min
     - +1.6
     - +17.3 / +15.0
   * - detailed route (14 threads, 26.9 GB peak)
     - 1 h 32 min
     - 
     - 17,379 violations after the first pass, then 2,213, 1,300, 44, 8, 8, 0
   * - final (flow extraction)
     - 8 min
     - -3.7 (one endpoint)
     - +23.3 / +5.9
   * - ECO (swap path, with its final report and GDS)
     - 13 min
     - +18.3
     - +22.4 / +5.9

The clock tree's, global route's, final stage's and ECO's summaries equal
closure-2's to the digit, and detailed routing's violations fell pass by
pass as in closure-2: the same inputs on the same thread counts gave the
same database. The ECO chose the one swap of closure-2-eco and applied it by
odb, from its logs::

   ECO: swaps of the same footprint: setup 18.3 ps, hold 5.9 ps
   ECO: 1 swaps of the same footprint written to 6_0_eco_swaps.txt; no wire changes
   ECO swap: u_aes_ctr/u_cipher/u_round.g_sbox\[4\].u_sbox/fanout6111 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
   ECO swap: 1 cells swapped, 2 nets of theirs checked, each with its wires

``core_clk`` at the final stage (flow extraction)::

   clock     corner   mean_ps    min_ps    max_ps    port_regs port_off_ps
   core_clk  slow       339.4     315.8     404.0          255       15.0
   core_clk  fast       201.4     185.6     236.5          255        9.0
   pclk      slow       134.9     134.1     135.5           81        0.7
   pclk      fast        78.7      77.3      79.8           81        1.4
   rx_clk    slow       135.8     133.5     137.6          130        1.8
   rx_clk    fast        79.1      77.9      81.7          130        2.4

The spread of ``core_clk`` at SS is 88.2 ps (flow) and 88.3 ps (sign-off),
against the 60 ps aimed at; no limit binds it.

Sign-off
--------

From ``build/signoff/own/signoff.log`` of the run::

   PASS  parasitics   3 of 3 items passed, 293 s
   PASS  slack        45 of 45 items passed, 300 s
   PASS  lvs          7 of 7 items passed, 470 s
   PASS  routing      6 of 6 items passed, 1030 s
   PASS  ir           2 of 2 items passed, 1168 s
   PASS  drc          3 of 3 items passed, 1268 s
   PASS  mutants      2 of 2 items passed, 1445 s
   PASS  rtl          7 of 7 items passed, 1940 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dstc: 29 passed; not applicable: frozen, antenna, levels, faults, record

Passed: lock, rebuilt, design, bench, coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings, placement, macros, grid, routing, power,
ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions and goals. Not applicable, with the command's
reasons: frozen (the configuration freezes nothing), antenna (the kit has no
antenna rules), levels (no hardened block), faults (none listed), record (a
recording run). The notes that the command printed stand as it printed them;
among them: the SRAM macros' timing views are typical only, so paths through
them, their power and the IR drop are estimates; the DRC deck ran on 59 of
the die's 294 windows, and 41,293 markers in 18 rules that stock blocks break
too are not judged; ``rtl`` rests 113 of 32,589 compare points on 20,000
random cycles; ``equiv`` and ``rtl`` compare with ``scan_en`` and
``test_mode`` at 0.

``make signoff``'s own steps, from its log::

   pass  flow
   pass  views
   pass  scan_shift
   pass  four_state
   pass  cell_audit
   pass  floorplan
   pass  clock_report
   pass  picture
   pass  signoff
   make signoff: 9 passed, 0 open, 0 failed
   real	222m24.281s

The views were built from the ECO's database and equal the committed ones
(``rebuilt`` passes). The scan shift simulation on the final database passed
on all eight chains (10,223 of 10,227 scan flops chained, 4 left out as
listed); the four-state reset simulation found no control output unknown in
400 idle core cycles; the floorplan check gives a die of 207.360 x 138.240 um
(1.5000:1); the cell audit passes on every netlist and database
(``cell_audit.rst``).

Worst paths by mode and corner (sign-off, ns)::

   setup/func/SS         0.018264  u_aes_ctr/u_key_expand.write_data[10]$_DFFE_PP_/QN to u_aes_ctr/u_key_expand.write_data[20]$_DFFE_PP_/D
   setup/func/TT         0.15711   pkt_ready to u_out_fifo/buffer[0][31]$_DFFE_PP_/D
   setup/func/FF         0.22972   pkt_ready to u_out_fifo/buffer[0][56]$_DFFE_PP_/D
   setup/shift/SS        6.232     pkt_ready to u_out_fifo/buffer[0][43]$_DFFE_PP_/D
   setup/shift/TT        6.3643    pkt_ready to u_out_fifo/buffer[0][31]$_DFFE_PP_/D
   setup/shift/FF        6.4369    pkt_ready to u_out_fifo/buffer[0][56]$_DFFE_PP_/D
   hold/func/SS          0.024407  u_xgem_delineator/fifo[2][133]$_DFFE_PP_/QN to u_portid_filter/table_word[217]$_DFFE_PP_/SI
   hold/func/TT          0.014268  u_xgem_delineator/fifo[2][133]$_DFFE_PP_/QN to u_portid_filter/table_word[217]$_DFFE_PP_/SI
   hold/func/FF          0.005868  u_out_fifo/buffer[0][83]$_DFFE_PP_/QN to u_out_fifo/pkt_data[61]$_DFFE_PP_/D
   hold/shift/SS         0.024407  (the same path as func)
   hold/shift/TT         0.014268  (the same path as func)
   hold/shift/FF         0.005868  (the same path as func)
   output_setup/func/SS  0.24556   u_out_fifo/pkt_port_id[9]$_DFFE_PP_/QN to pkt_port_id[9]
   output_hold/func/FF   0.034312  u_bwmap_queue/bwm_data[62]$_DFFE_PP_/QN to scan_out[5]

Clock report (sign-off, mode func)::

   port_skew/func/SS/core_clk  0.014959 ns (at most 0.04705), mean 0.3394; 0 of 255 port registers over
   port_skew/func/SS/pclk      0.00074048 ns (at most 0.4), mean 0.1349; 0 of 81 over
   port_skew/func/SS/rx_clk    0.0018354 ns (at most 0.080375), mean 0.1358; 0 of 130 over
   slew/func/TT                38.046 ps (at most 60); 0 of 10257 pins over
   clock_skew_ns               0.088258 (core_clk, SS)

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - closure-2-eco
     - closure-3
   * - verdict
     - SIGNOFF FAIL (parasitics, lvs, routing)
     - SIGNOFF PASS
   * - setup slack, func, SS / TT / FF (ps)
     - +18.3 / +157.1 / +229.1
     - +18.3 / +157.1 / +229.7
   * - hold slack, both modes, SS / TT / FF (ps)
     - +24.4 / +14.3 / +5.9
     - +24.4 / +14.3 / +5.9
   * - signal nets open
     - 2
     - 0 of 75,351
   * - static IR drop, VDD / VSS
     - 1.30%
     - 1.30% (9.13 mV) / 1.25% (8.75 mV)
   * - power, workload run at TT (mW)
     - 67.3
     - 67.26, of which the SRAMs 48.30
   * - wire length, vias, router violations
     - 420,675 um
     - 420,745 um; 740,431; 0
   * - cells, cell area
     - 75,226
     - 75,226; 10,708 um2

What it decided: the ECO's swap path in its third form gives a database on
which every check of the sign-off command and every own check passes, from
an empty build folder, in 3 h 42 min on this machine.
