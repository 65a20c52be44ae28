Run release-1.0: the release run of the sign-off command
========================================================

``signoff run signoff/dstc.toml --release -j 14 --out build/signoff/release``
in the clone of closure-3, pulled to 1b437d1, on closure-3's build folder. The
commits between f2d6548, whose content every stage of closure-3 ran on, and
1b437d1 change run records, the README and ``runs/signoff.csv`` (recorded by
closure-3) and no input of the flow or of the sign-off command's build. The
release run judges the release bars (nothing may be open) and compares the
run's figures with the committed record. It ran for 30 minutes.

From its log, with the command's notes left out (they are those of
closure-3, ``closure3.rst``)::

   signoff 1.6d: dstc (block, asap7); logs in /var/cache/dstc-release1/signoff/release
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 43 s
   PASS  placement    4 of 4 items passed, 68 s
   PASS  grid         7 of 7 items passed, 87 s
   PASS  size         2 of 2 items passed, 100 s
   PASS  structure    6 of 6 items passed, 116 s
   PASS  coverage     3 of 3 items passed, 116 s
   PASS  macros       19 of 19 items passed, 139 s
   PASS  equiv        6 of 6 items passed, 240 s
   PASS  crossings    11 of 11 items passed, 241 s
   PASS  electrical   13 of 13 items passed, 305 s
   PASS  parasitics   3 of 3 items passed, 307 s
   PASS  slack        45 of 45 items passed, 320 s
   PASS  corners      11 of 11 items passed, 323 s
   PASS  lvs          7 of 7 items passed, 525 s
   PASS  exceptions   3 of 3 items passed, 664 s
   PASS  constrained  19 of 19 items passed, 665 s
   PASS  clocks       22 of 22 items passed, 665 s
   PASS  sdc          22 of 22 items passed, 665 s
   PASS  power        5 of 5 items passed, 766 s
   PASS  gatesim      22 of 22 items passed, 838 s
   PASS  routing      6 of 6 items passed, 974 s
   PASS  ir           2 of 2 items passed, 977 s
   PASS  drc          3 of 3 items passed, 1050 s
   PASS  mutants      2 of 2 items passed, 1103 s
   PASS  rtl          7 of 7 items passed, 1797 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_lost_frames=0 bench_sustained_cycles=42848 bench_keystream_interval=11 bench_codeword_interval=124 bench_correction_latency=56 synth_cells=70384 die_area_um2=28665 core_area_um2=26685 cell_area_um2=10708 wire_length_um=4.2075e+05 power_mw=67.261 period_ns=0.941 setup_slack_ns=0.018264 hold_slack_ns=0.005868 timed_endpoints=43705 exceptions=24 excepted_endpoints=3198 max_delays_ns=10.941
   SIGNOFF PASS dstc: 30 passed; not applicable: frozen, antenna, levels, faults

``record`` passed: the run's figures lie within 2% of ``runs/signoff.csv``
(a slack within 2% of the period), and equal it in every figure shown above.
``frozen``, ``antenna``, ``levels`` and ``faults`` are not applicable, for the
reasons the command gives: the configuration freezes nothing, the kit has no
antenna rules, no macro is a hardened block, and no fault is listed.

Release 1.0 is commit 1b437d1 (git tag ``release-1.0``). What it leaves open
is listed in the README under *Open items*; none of it is a check of the
sign-off command.
