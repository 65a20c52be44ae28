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
