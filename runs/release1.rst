First full pass of the frozen RTL
=================================

Run ``release-1`` is ``make signoff`` on a clean clone of main: the RTL frozen
at 1113b93 and the flow of 642b7f4, built from synthesis to GDS and then judged
by the sign-off command in both modes at every corner and by the project's own
checks. Two flow files changed while the run was on its way, each before its
stage started and each committed before it was used: ``flow/final_post.tcl``
(24504fb) and the thread counts in ``flow/flow.mk`` (5067891). Detailed routing
was started afresh on 14 threads once global routing had finished.

Stages
------

Timing in the flow is at SS for setup and FF for hold, in one session, with the
flow constraints.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - core_clk latency, SS: mean, range (ps)
     - port registers from mean, SS (ps)
     - cells, utilization
   * - floorplan
     - 
     - 
     - 
     - 
     - 56.0% (10,053.0 um2 of cells)
   * - clock tree, repaired
     - +3.9
     - +14.7
     - 348.0, 287.6 to 420.1
     - 39.6
     - 
   * - global route (overflow 0)
     - +8.8
     - +15.0
     - 358.3, 294.7 to 435.8
     - 41.0
     - 74,711, 58.4%
   * - final, extracted
     - +37.7
     - +1.3
     - 327.2, 269.9 to 397.7
     - 48.3
     - 74,711, 58.4%

Scan reordering after the tree cut the links between clock leaves from 6,991
to 1,428 (all chains), and hold repair inserted 5,587 buffers for 3,395
endpoints.

The port registers are 41 ps from the mean arrival at global route, against
the 30 ps that ``flow/cts_post.tcl`` aims at and the 47.05 ps (5% of the
period) that sign-off allows; after extraction they miss the latter. The late ones are the output registers of
``out_fifo`` (``buffer[0][*]``, 86 flops), 30 to 46 ps after the mean at the
clock tree. Their clock gate drives a single BUFx8, and that buffer drives all
95 clock pins of the gated branch. The port-register step of
``flow/cts_post.tcl`` did not correct them: it moves single registers between
tree nets and gives early ones a buffer, and does not rebuild a gated branch.
Another gated branch of ``out_fifo``, built as a tree of three levels, had 86
early port registers, which were given 8 buffers. In ``route-2``
(RTL 52e22e6) the same step gave 25.7 ps.

Detailed routing
----------------

On 14 threads, detailed routing took 1 h 46 min and 26 GB at its peak. It left
one violation, which the stubborn-tile passes did not remove::

   [INFO DRT-0199]   Number of violations = 18290.   (first pass)
   [INFO DRT-0199]   Number of violations = 2129.    (second pass)
   [INFO DRT-0199]   Number of violations = 1489.
   [INFO DRT-0199]   Number of violations = 43.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0267] cpu time = 20:47:13, elapsed time = 01:46:29, memory = 21533.20 (MB), peak = 26047.74 (MB)

   violation type: Metal Spacing
           srcs: inst:u_out_fifo/u_even/u_macro net:u_out_fifo/odd_read_data\[0\]
           bbox = (186.5360, 44.1600) - (186.5600, 44.2080) on Layer M4

The wire of the odd bank's read data bit 0 passes an M4 shape of the even bank,
at the west edge of the two output FIFO macros, where their pins face each
other.

.. image:: release1_routed.png

Sign-off
--------

``signoff run signoff/dstc.toml`` (with ``--record``) ended SIGNOFF FAIL: 22
checks passed, six failed (rtl, crossings, routing, slack, clocks, electrical),
and six had nothing to judge. The crossings failure was an omission of the
configuration, which listed no ``[[crossing]]``; the entries were added and
``signoff run --only crossings`` on the same netlist passed, 11 of 11 items.
Every other failure is a row of ``signoff/pending``. The whole command was then
run again on the same build with the pending list and the crossings in place
(commit 22654ff)::

   SIGNOFF OPEN dstc (not signed off): 24 passed; open: rtl, routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

In that run crossings passed (11 of 11 items) and record passed against
``runs/signoff.csv`` (20 of 20 items); every other figure was unchanged.

Worst slack by mode and corner (sign-off's own extraction, 5% derates)::

   setup/func/SS  +0.051934 ns  pkt_ready to u_out_fifo/_7418_/ENA
   setup/func/TT  +0.19702 ns   pkt_ready to u_out_fifo/_7418_/ENA
   setup/func/FF  +0.27619 ns   pkt_ready to u_out_fifo/_7418_/ENA
   hold/func/SS   -0.005577 ns  scan_in[7] to u_apb_bridge.held_write_data[24]$_DFFE_PP_/SI; 1 of 21607 endpoints miss
   hold/func/TT   +0.001832 ns  scan_in[7] to u_apb_bridge.held_write_data[24]$_DFFE_PP_/SI
   hold/func/FF   +0.003597 ns  u_out_fifo/result_type[4]$_DFF_P_/QN to u_out_fifo/buffer[0][21]$_DFFE_PP_/D
   setup/shift/SS +6.2592 ns    pkt_ready to u_out_fifo/_7418_/ENA
   hold/shift/SS  -0.005577 ns  scan_in[7] to u_apb_bridge.held_write_data[24]$_DFFE_PP_/SI
   hold/shift/FF  +0.003597 ns  u_out_fifo/result_type[4]$_DFF_P_/QN to u_out_fifo/buffer[0][21]$_DFFE_PP_/D
   output_setup/func/SS +0.27036 ns  u_out_fifo/pkt_data[62]$_DFFE_PP_/QN to pkt_data[62]

The failures::

   fail port_skew/func/SS/core_clk: 0.048333 ns (at most 0.04705), u_out_fifo/buffer[0][16]$_DFFE_PP_/CLK at 0.3755, mean 0.3272; 16 of 254 port registers over
   fail slew/func/TT: 139.57 ps (at most 60), u_out_fifo/buffer[0][16]$_DFFE_PP_/CLK; 96 of 10278 pins over
   fail slew/func/SS: 137 pins over; worst u_portid_filter/_4227_/A1 0.5218 ns (at most 0.32)
   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[5], scan_in[7]
   fail rules/Metal_Spacing/M4: 1 ... inst:u_out_fifo/u_even/u_macro and u_out_fifo/odd_read_data[0] at 186.548 44.184 um
   fail registers: 2912 of 9893 registers' next states differ from the RTL
   fail macros: 164 of 1126 macro inputs differ from the RTL

Causes, as far as they were read:

- The port skew and the clock slew come from one gated branch of ``out_fifo``,
  whose clock gate drives a single BUFx8 that drives 95 clock pins (see
  *Stages*). At TT and FF the port skew passes (41.4 and 39.7 ps).
- The data slew is one net in the Port-ID filter: a BUFx24 that placement
  repair inserted drives 160 loads (``u_portid_filter/net3843``). No
  ``repair_design`` runs after global routing.
- ``scan_in[5]`` and ``scan_in[7]`` reach their chains' first SI pins with no
  buffer, because ``flow/scan_stitch.tcl`` joins a chain to the port's net
  where placement left it unbuffered. The one hold miss is on ``scan_in[7]``.
- The routing violation is the one that detailed routing left.
- The rtl check matched 1,931 registers to no partner by name, and the
  differing registers follow from them. ``equiv`` (final against synthesized
  netlist) and ``gatesim`` (every run from three random starts and from all
  ones, on both netlists) passed, so the difference lies between the RTL and
  the synthesized netlist as that check pairs them; it was not diagnosed.

Passed, with their figures: DRC (0 markers outside the 15 rule classes that
stock blocks also break, 41,115 inside them; the deck ran on 59 of 294
windows), LVS (no open among 74,820 nets, no short), IR drop (1.30% on VDD and
1.25% on VSS against 2%, fed at the M9 pins), power 65.9 mW at TT on the
workload run, gatesim, equiv, structure, coverage (99.77% of lines, 99.52% of
branches), mutants (27 of 30, 17 of 20), placement, grid, macros, size (64,073
cells without buffers and ties), corners, parasitics, sdc, constrained,
exceptions, and the goals (lost frames 0, sustained run 42,848 cycles, codeword
interval 124, correction latency 56, keystream interval 11).

Own checks
----------

``make signoff`` then ran the project's checks on the same database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset simulation
     - pass
   * - cell-list audit, every netlist and database
     - pass; SLVT 26.3% after synthesis, 18.0% in the final netlist
   * - floorplan and scan targets on the final database
     - pass; utilization 59.1% of the core less macros after the flow
       (56.0% at the floorplan), die 207.36 x 138.24 um
   * - clock report
     - pass; figures below
   * - hand-off views
     - pass; GDS, LEF, netlist, SDC, Liberty and SPEF at SS and FF
   * - layout picture
     - pass
   * - scan shift simulation
     - failed to start in ``make signoff``: the script ran the simulator by a
       path relative to another folder. Fixed in bbede50; run again by hand on
       the same database, it passed on all eight chains (10,244 flops, three
       runs of 1,735 cycles at 10 ns).

Clock insertion delay and skew from ``make clock-report`` (SPEF of the flow)::

   clock     corner group  count      min     mean      max     skew off_mean
   core_clk  slow   all    10037    269.9    327.2    397.7    127.8     70.5
   core_clk  slow   port     254    295.2    338.4    375.5     80.3     48.3
   rx_clk    slow   port     130    136.5    139.0    141.4      4.9      2.7
   pclk      slow   port      81    111.9    123.1    132.7     20.8     10.8
   core_clk  fast   all    10037    159.3    189.4    229.1     69.7     39.7
   core_clk  fast   port     254    172.8    196.9    229.1     56.3     39.7

The SRAM clock pins arrive 17 to 46 ps after the register mean at SS.
