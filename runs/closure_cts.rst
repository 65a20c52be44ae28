Clock trees and electrical limits for closure
=============================================

Run ``closure-cts`` starts from the placed database of ``release-1`` (RTL
1113b93, the same placement inputs) and reruns the clock-tree stage and global
routing with new tree, repair and routing scripts. It aims at four open classes
of ``release-1``: the clock slew of one gated branch, the core clock's skew and
its port registers, the data slew of one high-fanout net, and the hold margin.
Timing in the flow is at SS for setup and at FF for hold, in one session, with
the flow constraints and estimated parasitics. Four tree runs were made; the
record gives the last one, with the flow files of commit 3d54167, and the
failed ones below it. The figures come from the flow's stage summaries and,
at global route, from ``make clock-report`` on ``5_1_grt.odb`` with parasitics
estimated from the global routes.

Causes
------

**The gated branch on one buffer.** The tree builder did build a tree below
every clock gate. A survey of all 1,610 clock nets of ``release-1``'s tree
database found one net over 24 clock pins: ``clknet_0_u_out_fifo/_3920_``,
94 pins on the BUFx8 ``clkbuf_0_u_out_fifo/_3920_``. The port-register step of
the tree script had put them there::

   Clock tree: 86 early port registers behind 8 buffers, 99 late ones moved up

It moved each late port register to the net that feeds its leaf buffer, and
for the 86 output registers ``buffer[0][*]`` of ``out_fifo`` that is the root
of their gated branch. The load then made them later still (48.3 ps from the
mean at sign-off) and gave the 139.6 ps clock slew.

**The skew.** Each gated branch is balanced in itself, but the tree builder
places the gates coarsely. On the tree database of ``release-1`` at SS, the 97
gated groups of ``core_clk`` mostly spanned under 10 ps each, while their mean
arrivals ran from 289.6 ps (``u_portid_filter/_6755_``, 258 registers) to 414.2 ps
(``u_rs_decoder.u_chien_forney/_13437_``, 68 registers); the 2,522 ungated
registers spanned 319.9 to 384.7 ps. In the trees of this run, some late gates
hang below chains of single-load delay buffers that the tree builder inserts,
such as ``_4146_`` below ``delaybuf_28`` to ``delaybuf_30``. ``-balance_levels`` is obsolete in this
OpenROAD (CTS-0132), so the tree builder gives no help here.

**The slow data net.** ``u_portid_filter/net3843`` is the inverted
``table_index[15]`` of the register file (``u_regfile/_3559_``, then the
inverter ``u_portid_filter/_3945_`` and the BUFx24 ``place3844``). In
``portid_filter`` that bit selects which macro's half of the read data is
loaded into ``table_word``, so it drives 160 AO21x1 gates of the 256-bit
read-data mux. The flow did run ``repair_design`` after global routing, but with
no fanout limit, and the global routes estimated 86.6 ps at the buffer and
136 ps at the far pin (``_4227_/A1``) against the 320 ps limit; sign-off's
extraction gave 522 ps there.

Fix
---

- ``flow/cts_post.tcl``: late port registers get a copy of their leaf buffer
  fed from the net above the leaf's parent buffer, one copy for each 12
  registers. Every clock net is then checked for at most 32 clock pins, and
  one over that is split behind BUFx8 leaves by location.
- ``flow/cts_post.tcl``: after the tree, each gate whose registers arrive more
  than 12 ps early against the clock's mean at SS gets BUFx4 buffers in front
  of its clock pin (one for each 25 ps), and each gate more than 12 ps late moves
  up past its driving buffer and any single-load delay chain above it. A move
  that leaves the gate no nearer the mean in the next measurement is undone.
  Four rounds, each measured afresh. Leaves that clock no gate or macro are
  treated alike at 20 ps, with one BUFx8 level down or a move up a level.
- ``flow/cts_pre.tcl``, ``flow/cts.mk``: clock wires estimated on M4 and M5
  (``set_wire_rc -clock -layers {M4 M5}``). The clock routes on M4 to M7, and
  of these the global routes of ``release-1`` used M4 and M5 for nearly all of
  the tree. The root buffer is BUFx12.
- ``flow/cts.mk``, ``flow/cts_post.tcl``, ``flow/grt_pre.tcl``: a maximum
  fanout of 32 and a maximum transition of 250 ps are set before each
  ``repair_design`` (the tree stage, and the stock one on the global routes,
  with a slew margin of 20%). ``flow/grt_post.tcl`` runs ``repair_design``
  once more after hold repair, with incremental routing, and repairs timing
  again if cells changed.
- ``flow/stage_report.tcl`` also writes the worst slew at a register clock
  pin and the widest clock net.

Results
-------

From the tree stage::

   Clock tree: round 3, 97 gates, 68 delay buffers, 69 gates moved up and 18 back so far
   Clock tree: round 1, 3 leaves one level down, 52 one level up and 52 back so far
   Clock tree: 9 early port registers behind 3 buffers, 1 late ones on 1 leaf copies a level up, 0 left where they are
   Clock tree: widest clock net had 30 clock pins, 0 leaf buffers added
   [INFO RSZ-0035] Found 523 fanout violations.
   [INFO RSZ-0038] Inserted 871 buffers in 529 nets.
   [INFO RSZ-0046] Found 3154 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3972 hold buffers.

``core_clk`` arrivals at the registers, from the stage summaries (estimated
parasitics, ps):

.. list-table::
   :header-rows: 1

   * - figure
     - release-1
     - closure-cts
   * - tree stage, SS: mean, min to max
     - 348.0, 287.6 to 420.1
     - 355.4, 333.8 to 407.8
   * - tree stage, SS: spread
     - 132.5
     - 74.0
   * - tree stage, FF: min to max
     - 164.4 to 236.7
     - 194.2 to 246.6
   * - port registers from the mean, SS
     - 39.6
     - 19.3
   * - port registers from the mean, FF
     - 28.4
     - 15.8
   * - widest clock net (clock pins)
     - 94
     - 30
   * - hold endpoints before repair (FF, 15 ps margin)
     - 3,395
     - 3,154
   * - hold buffers at the tree stage
     - 5,587
     - 3,972
   * - setup WNS after repair at the tree stage, SS
     - +3.9
     - -1.8
   * - hold WNS after repair at the tree stage, FF
     - +14.7
     - +14.6

Global routing of the same tree, after the flow's repair and the extra
``repair_design`` pass of ``flow/grt_post.tcl``::

   [INFO RSZ-0034] Found 260 slew violations.
   [INFO RSZ-0038] Inserted 426 buffers in 222 nets.
   [INFO RSZ-0046] Found 344 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 251 hold buffers.
   [INFO RSZ-0034] Found 4 slew violations.          (after hold repair)
   [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
   5_1_grt: 74557 cells, 10623.8 um2, utilization 59.2% of the core less macros (17954.5 um2)

.. list-table::
   :header-rows: 1

   * - figure at global route
     - release-1
     - closure-cts
   * - setup WNS, SS (ps)
     - +8.8
     - +0.4
   * - hold WNS, SS and FF (ps)
     - +28.0, +15.0
     - +27.6, +15.0
   * - core_clk at SS: mean, min to max (ps)
     - 358.3, 294.7 to 435.8
     - 362.5, 337.2 to 421.0
   * - core_clk at FF: mean, min to max (ps)
     - 205.4, 168.3 to 248.1
     - 213.8, 198.6 to 262.9
   * - port registers from the mean, SS and FF (ps)
     - 41.0, 31.4
     - 23.3, 21.9
   * - worst slew at a register clock pin, SS (ps)
     - not reported
     - 108.6
   * - widest clock net (clock pins)
     - 94
     - 30
   * - largest fanout of a signal net
     - 160 (``net3843``)
     - 32; ``net3843`` now drives 2 buffers
   * - overflow
     - 0
     - 0
   * - cells, utilization
     - 74,711, 58.4%
     - 74,557, 59.2%

From ``make clock-report`` on the global-route database::

   clock     corner group  count      min     mean      max     skew off_mean
   core_clk  slow   all    10037    337.2    362.5    421.0     83.7     58.5
   core_clk  slow   port     254    339.1    356.4    377.4     38.2     23.3
   core_clk  fast   all    10037    198.6    213.8    262.9     64.2     49.1
   core_clk  fast   port     254    204.6    209.5    235.7     31.2     21.9

The SRAM clock pins hang on the register tree and arrive 6.3 to 30.5 ps after
the register mean at SS (17 to 46 ps in ``release-1``, extracted). The latest
registers are the key-expansion write data of ``u_aes_ctr``.

The setup repair at global route started from -66.5 ps on scan-enable pins
(``u_xgem_delineator/fifo[0][79]$_DFFE_PP_/SE``), where the fanout limit had
built a deeper buffer tree on ``scan_en``, and ended at +0.4 ps.

Attempts that failed
--------------------

- Hold margin 25 ps, with the fanout limit (run 1): 12,065 endpoints under
  hold repair, most of them scan links inside one leaf. Stopped after 12,980
  buffers, with the worst endpoint stuck at -66.7 ps on
  ``u_out_fifo/buffer[0][81]$_DFFE_PP_/SI``.
- Gate and leaf balancing without undo, hold margin 20 ps (run 2): gates that
  moved up onto far nets came out later, up to 453.1 ps (312.4 to 453.1 ps at
  SS), and hold repair found 9,928 endpoints and inserted 10,903 buffers (+4.2%
  area).
- With undo but one level a move (run 3): 330.0 to 433.0 ps, and the write-data
  registers of ``u_apb_bridge`` below ``_4146_`` stayed 45.5 ps late, because
  the gate hangs below three single-load delay buffers.

Open
----

- The hold margin stays 15 ps. Sign-off gave +3.6 ps at FF against the flow's
  +15 on registers of the overloaded branch, which is gone now; whether
  sign-off keeps room at FF needs the extracted run. A margin of 20 ps cost
  10,903 buffers in run 2 (on a less balanced tree).
- The worst slew at a register clock pin at SS is 105.7 ps at the tree stage
  and 108.6 ps at global route
  (``u_rs_decoder.u_kes/broadcast_copy[0].gamma_register[62]$_SDFFE_PP0P_/CLK``,
  32 pins over 60 ps in run 3). Sign-off judges clock slew at TT, which was not
  run here, so whether these pass the 60 ps limit is open. Its cause was not
  traced.
- The spread at SS is 74 ps at the tree stage and 84 ps at global route, not
  yet the 60 ps aimed at. It comes from the few gates that no move brought
  nearer (18 moves were undone).
- Setup at global route has only +0.4 ps at SS, against +8.8 ps in
  ``release-1``.
- No leaf move up was kept: all 52 were undone.
- The figures are estimates from the flow. No detailed routing, extraction or
  sign-off was run on this tree.

Clock slew at TT, traced (runs tree-slew-1 and tree-slew-2)
-----------------------------------------------------------

The global-route database of run 3 was read at TT (the kit's TT Liberty, the
flow's SDC, wires estimated from placement with the clock on M5), and the slew
at every clock pin was listed. 26 clock pins were over 60 ps, and the worst
were clock-gate pins, not registers::

   185.5 ps  u_regfile/_6675_/CLK       ICGx1, net delaynet_28_core_clk
   181.0 ps  _4146_/CLK                 ICGx1, net delaynet_28_core_clk
   136.2 ps  u_rs_decoder.u_chien_forney/_13443_/CLK

``delaynet_28_core_clk`` is the net above one of the tree builder's delay
chains. The gate-balancing step had moved 30 late gates onto it, and it spanned
78.8 x 112.6 um behind one BUFx12. A moved gate now gets a BUFx8 of its own,
placed at its clock pin and fed from the upper net, and the undo removes that
buffer again.

The tree stage was then rerun on the same placement (tree-slew-1). No gate pin
was over 50 ps at TT, but eight registers of ``u_rs_decoder.u_kes`` were at 70
to 72 ps. Their leaf ``clkbuf_leaf_4_core_clk_regs`` (BUFx8, 12 pins,
16.8 x 1.6 um) also drove both clock pins of the codeword buffer macro, which
the macro step had hung on the nearest leaf within 25 um. Every macro clock pin
now gets its own copy of its nearest leaf. With both changes (tree-slew-2) the
worst clock-pin slew at SS in the flow's stage report fell from 105.7 ps to
37.2 ps, and the tree stage ended with:

.. list-table::
   :header-rows: 1

   * - figure at the tree stage, SS unless noted
     - run 3
     - tree-slew-2
   * - core_clk min to max (ps)
     - 333.8 to 407.8
     - 344.4 to 411.0
   * - port registers from the mean (ps)
     - 19.3
     - 12.5
   * - worst clock-pin slew (ps)
     - 105.7
     - 37.2
   * - hold buffers
     - 3,972
     - 3,884
   * - setup / hold WNS (ps)
     - 
     - -0.2 / +27.5 (FF +14.1)

Both runs read the placement of ``release-1`` and stopped after the tree
stage. The closure run (``closure-1``) carries both changes.
