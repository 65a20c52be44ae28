Run closure-1: first whole closure run
======================================

``make signoff`` with ``SIGNOFF_RECORD=1 JOBS=10`` on a clean clone of 45c52a6,
pulled to b05bb7e before the tree stage started (the clock-tree change of
b05bb7e is the only one between them that a stage reads; synthesis, floorplan
and placement inputs are the same at both). The build folder was on a machine
that was later replaced, so its logs are gone; the figures below are the ones
read off the stage reports and sign-off's report during the run.

Stages
------

Slack at the flow's two corners, SS (0.63 V, 100 C) and FF, with the flow's
constraints.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold SS / FF (ps)
     - other figures
   * - clock tree (after cts_post.tcl)
     - +0.1
     - +20.2 / +14.7
     - core_clk insertion 344.7 to 437.4 ps at SS; port registers 13.9 ps
       from the mean; 3,461 hold buffers; worst clock pin slew 38.2 ps
   * - global route
     - +1.6
     - +17.3 / +15.0
     - overflow 0; 75,226 cells, 59.6% of the core
   * - detailed route (1 h 35 min on 14 threads, 27 GB)
     - 
     - 
     - 0 violations
   * - final (flow extraction)
     - -3.7 (u_aes_ctr/u_cipher/state[68])
     - -31.5 / -22.4
     - flow IR drop 6.76% VDD, 6.34% VSS

The hold misses at the final stage were three endpoints: ``scan_in[0]``
through its port buffer to the scan input of ``u_rx_fifo.read_gray[0]``
(-31.5 ps at SS), ``keystream_data[0][41]`` (-6.0 ps) and ``reg_address[6]``
(-5.2 ps), both at their scan inputs.

Sign-off
--------

Passed: lock, design, bench (16 of 16), placement, grid, size, structure,
coverage, equiv, crossings, macros, corners, lvs, constrained, exceptions, sdc,
gatesim, drc. The project's own checks all passed: scan shift simulation on the
final database, four-state reset simulation, cell-list audit, floorplan and
scan targets, clock report, layout picture and views.

Failed:

- ``parasitics``: 16 nets read only in part. The nets and instances that
  ``flow/scan_stitch.tcl`` made for the port buffers of the scan inputs were
  named after the port, as in ``scan_in[0]_buffered``. In SPEF the bracket is
  escaped, and the readers take ``scan_in\[0\]_buffered`` for a bit of a bus, so
  those nets lost their parasitics.
- ``slack``: setup -3.7 ps at SS in func (the path above), and hold -32.6 ps SS,
  -26.8 ps TT and -22.9 ps FF on the ``scan_in[0]`` path, whose net had no
  parasitics in sign-off's timing either.
- ``electrical``, ``clocks`` and ``routing``: only for rows of
  ``signoff/pending`` left from release-1 (port skew, clock slew, data slew,
  port buffers, M4 spacing), which now passed. The command fails a pending row
  under which nothing fails.

The results of the rtl, mutants, ir, power and activity checks and the final
verdict were not read before the build was lost.

Diagnosis and fixes
-------------------

- Port-buffer names: ``flow/scan_stitch.tcl`` now names the buffer and its net
  without brackets (``scan_in_0_port_buffer``, ``scan_in_0_buffered``), at the
  cause, so that every later stage and every SPEF reader sees one name
  (commit fe34a6a).
- The remaining setup and hold misses of a routed run go to the ECO stage
  (``make flow-eco``, ``flow/eco.tcl``), which repairs them on the extracted
  parasitics, routes the changed nets incrementally and writes its own final
  database and GDS, which sign-off and the views read.
- ``signoff/pending`` keeps only the decoder-rate miss at ``CHIEN_PAR`` 2.

Flow IR figure against sign-off's
---------------------------------

The flow's final report gave 6.76% on VDD and 6.34% on VSS, where sign-off's
ir check of release-1 gave 1.30% and 1.25%. The two analyses differ in three
inputs, each of which raises the flow's figure:

- Corner and power: the flow's analysis runs at SS, 0.63 V, with the flow's
  default switching activity on every net, which gave 137 mW. Sign-off's runs
  at TT, 0.7 V, with the activity of the workload simulation, which gave
  65.9 mW. Twice the current at a lower supply gives more than twice the
  relative drop.
- Sources: the flow's final report calls ``analyze_power_grid`` without a
  source file, so the analysis places its own default voltage sources on the
  top layer; sign-off feeds each net over the block's supply pins on M9, their
  highest layer, since the limits give no ``power.sources``.
- Layer resistance: the flow's analysis reads the platform's resistances,
  with the values that ``flow/final_pre.tcl`` sets for M8 and M9, where the
  platform has none; sign-off reads the kit's resistances, whatever
  ``set_layer_rc`` said.

Sign-off's figure is the one the limits judge. The flow's figure is kept as a
pessimistic early warning and is not compared with the 2% limit.
