Closure-4: release 1.2, the repaired RTL laid out anew
======================================================

Release 1.2 carries release 1.1's ``COUNTER_CLEAR`` in ``rtl/`` together with
the repairs of the framer's superframe check, the dropped-codeword gap, frames
cut at the FS trailer, outputs in reset, failed codewords above t and round-key
writes during expansion. Since every one of them touches the netlist, the design
was laid out again from the repaired RTL (commit 52afa81) with the flow of
release 1.0, unchanged but for the approved list in the floorplan hook, and the
ECO stage repaired the last setup miss. Release 1.1's edit and window route are
not used; they stand at 992ff8c.

Flow
----

The flow ran from an empty build folder at 52afa81 (detailed routing on 8
threads, beside other work), and the ECO stage at 9b254eb's scripts.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - stage
     - time
     - figures
   * - synthesis
     - 2.4 min
     - 71,177 cells (closure-3: 70,384), 17,934.9 um2 (+0.5%)
   * - floorplan
     - 0.3 min
     - die 207.36 x 138.24 um as before, core 200.448 x 133.92 um, 56.0%
   * - global placement
     - 9.4 min
     -
   * - clock tree and repair
     - 4.3 min
     - setup +0.7 ps SS, hold +13.8 ps FF
   * - global route
     - 9.2 min
     - 0 overflow, setup +0.8 ps SS, hold +15.0 ps FF
   * - detailed route
     - 59.5 min
     - 0 violations
   * - final report
     - 4.8 min
     - setup -8.6 ps SS (TNS -10.2), hold +4.3 ps FF
   * - ECO (swaps)
     - 4 min
     - three buffers of the AES S-box trees from LVT to SLVT; setup +12.3 ps
       SS, hold +4.3 ps FF, no wire changed

The flow's report before the ECO::

   corner      setup_wns      setup_tns     hold_wns       hold_tns
   slow             -8.6          -10.2         23.5            0.0
   fast            242.6            0.0          4.3            0.0

and after it::

   corner      setup_wns      setup_tns     hold_wns       hold_tns
   slow             12.3            0.0         23.5            0.0
   fast            244.3            0.0          4.3            0.0

Two ECO runs failed before this one and were mended in the scripts. The first
stopped at ``set_dont_use`` before the database was read ("no network has been
linked"), since the approved list is now set in the ECO session too. In the
second, ``repair_timing -match_cell_footprint`` chose a swap from BUFx2 SLVT to
BUFx3 LVT, a wider cell, and ``flow/eco_swap.tcl`` refused it ("BUFx3_ASAP7_75t_L
is not of the footprint of BUFx2_ASAP7_75t_SL"). The ECO now asks for
threshold-voltage swaps alone (``-sequence vt_swap``), which keep width and pins.

A rebuild of release 1.1's RTL with the same flow (run closure-4-base, commit
7c91dd5's sources, not signed off) ended detailed routing with 0 violations and
its final report at -12.4 ps setup SS and +5.6 ps hold FF, so the base flow
alone misses setup by about 10 ps on both RTLs and the ECO stage stays part of
the build.

Sign-off
--------

``make signoff SIGNOFF_RECORD=1 JOBS=14`` at 9b254eb (run signoff-r12) reused
the flow and ECO above by content hash and ended::

   SIGNOFF PASS dstc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   make signoff: 9 passed, 0 open, 0 failed

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - closure-3 (release 1.0)
     - signoff-r12 (release 1.2)
   * - setup SS / TT / FF (ps)
     - +18.3 / +157.1 / +229.7
     - +12.3 / +169.0 / +244.1
   * - hold SS / TT / FF (ps)
     - +24.4 / +14.3 / +5.9
     - +23.5 / +19.9 / +4.3
   * - port registers from the mean (ps)
     - 15.0
     - 18.4
   * - core_clk spread, all registers (ps)
     - 88.3
     - 100.3
   * - cells after synthesis / placed and routed
     - 70,384 / 75,226
     - 71,168 / 75,198
   * - IR drop, worst rail
     - 1.30%
     - 1.37%
   * - power, workload run, TT (mW)
     - 67.26
     - 67.59
   * - coverage, lines / branches
     - 99.77% / 99.52%
     - 99.67% / 99.18%
   * - mutants, all / control
     - 27 of 30 / 17 of 20
     - 26 of 30 / 18 of 20

The sign-off command took about 22 minutes of the run, the drc and rtl
checks the longest. Hold at FF keeps 4.3 ps, 1.6 ps less than release 1.0.

Release run
-----------

``signoff run signoff/dstc.toml --release -j 14`` at 5f0cb2c, on the same build
(run release-1.2), with the record written by signoff-r12 compared (20 of 20
items passed), ends::

   SIGNOFF PASS dstc: 30 passed; not applicable: frozen, antenna, levels, faults

Not checked
-----------

- The flow ran once; no second seed or setting was tried, since the ECO's swaps
  closed the miss.
- Detailed routing shared the machine with other runs, so its time is not that
  of a quiet machine.
