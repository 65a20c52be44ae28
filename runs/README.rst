Runs
====

One line per run that decided something, failed ones too. Figures are at the
slow corner (SS, 0.63 V, 100 C) with the flow's constraints unless a record says
otherwise. Each run has a record beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - trial-place
     - 7e76acc
     - detailed placement
     - +68.6
     - 0
     - +10.2 (SS, no repair)
     - not routed
     - not routed
     - about 10,070 at synthesis
     - trial_place.rst
   * - chien-par
     - 767666d, 7e76acc
     - RTL bench
     - 
     - 
     - 
     - 
     - 
     - 
     - chien_par.rst
   * - mutants
     - 7e76acc to 502af60
     - RTL bench
     - 
     - 
     - 
     - 
     - 
     - 
     - mutants.rst
   * - route-1
     - this record's commit (RTL 52e22e6)
     - global route (detailed route started)
     - +1.1
     - 0
     - +14.9 (FF)
     - 0
     - not routed
     - 81,783 cells, 61.3%
     - route1.rst
   * - route-2
     - cdc4608 (RTL 52e22e6), placement of route-1
     - detailed route, stopped in its second pass
     - +1.3
     - 0
     - +14.6 (FF)
     - 0
     - 19,300 after the first pass
     - 74,961 cells, 58.5%
     - route2.rst
   * - release-1
     - RTL 1113b93, flow 642b7f4 (make signoff, clean clone)
     - GDS and whole sign-off (SIGNOFF FAIL, every failure listed in signoff/pending)
     - +51.9 (sign-off, SS)
     - 0
     - -5.6 (sign-off, SS, scan_in[7]); +3.6 (FF)
     - 0
     - 1 routing violation; DRC deck 0 outside the stock classes
     - 74,711 cells, 10,494 um2, 58.4%
     - release1.rst
   * - ci-lanes
     - 63a0316 (.ci/run, clean clone)
     - global placement and its checks, in 38.7 minutes of CI
     - 
     - 
     - 
     - 
     - 
     - 
     - ci.rst
   * - rtl-check
     - e526ac4 (synthesis of the frozen RTL)
     - synthesis, sign-off's rtl check on its database
     - 
     - 
     - 
     - 
     - 
     - 
     - rtl_check.rst
   * - closure-cts
     - 3d54167 (placement of release-1)
     - global route
     - -1.8 at the tree, met at global route
     - 
     - +14.7 (FF, tree)
     - 0
     - not routed
     - 
     - closure_cts.rst
   * - closure-1
     - 45c52a6, tree and later stages b05bb7e (make signoff, clean clone)
     - GDS and whole sign-off (SIGNOFF FAIL: parasitics, slack, stale pending rows)
     - -3.7 (flow, final)
     - 
     - -31.5 (SS, scan_in[0], parasitics lost); -22.4 (FF)
     - 0
     - 0
     - 75,226 cells, 59.6% at global route
     - closure1.rst
   * - ci-2
     - f0dc08f (.ci/run, clean clone)
     - global placement and its checks, in 28.4 minutes of CI
     - 
     - 
     - 
     - 
     - 
     - 
     - ci.rst
   * - closure-2
     - dee7776 (make signoff, clean clone); sign-off of the final stage at a97a2a3
     - GDS and whole sign-off of the final stage (SIGNOFF FAIL: setup -3.7 ps at SS, one endpoint); ECO routed path stopped
     - -3.7 (sign-off, SS)
     - -3.7
     - +5.9 (sign-off, FF)
     - 0
     - 0; DRC deck 0 outside the stock classes
     - 75,226 cells, 10,707.7 um2
     - closure2.rst
   * - closure-2-eco
     - e7a3d35 (make signoff on closure-2's build; ECO swap path)
     - ECO and whole sign-off (SIGNOFF FAIL)
     - +18.3 (sign-off, SS)
     - 0
     - +5.9 (sign-off, FF)
     - 0
     - 2 nets unrouted by the ECO's cell swap
     - 75,226 cells
     - closure2_eco.rst
   * - closure-2-swap
     - f2d6548 (make flow-eco on closure-2's build; ECO swap path, third form)
     - ECO and sign-off of six checks (SIGNOFF PARTIAL: parasitics, lvs, routing, slack, electrical, equiv pass)
     - +18.3 (sign-off, SS)
     - 0
     - +5.9 (sign-off, FF)
     - 0
     - 0 (routing check)
     - 75,226 cells
     - closure2_eco.rst
   * - eco-pad
     - f2d6548 (experiment outside make on closure-2's build; ECO routed path with padding)
     - ECO detailed route, stopped by DRT-1231 in its first pass
     - 
     - 
     - 
     - 
     - 237 at 30% of the first pass
     - 52 hold buffers added
     - closure2.rst
   * - closure-3
     - d9378e2 pulled to f2d6548 during synthesis (make signoff SIGNOFF_RECORD=1, clean clone, empty build folder)
     - GDS, ECO (one swap) and whole sign-off: SIGNOFF PASS, every own check passing
     - +18.3 (sign-off, SS)
     - 0
     - +5.9 (sign-off, FF)
     - 0
     - 0; DRC deck 0 outside the stock classes
     - 75,226 cells, 10,708 um2
     - closure3.rst
   * - release-1.0
     - 1b437d1 (signoff run --release on closure-3's build)
     - release run of the sign-off command: SIGNOFF PASS, record within 2%
     - +18.3 (sign-off, SS)
     - 0
     - +5.9 (sign-off, FF)
     - 0
     - 0; DRC deck 0 outside the stock classes
     - 75,226 cells, 10,708 um2
     - release_1_0.rst
   * - ci-3
     - 2af875e (.ci/run, clean clone)
     - global placement and its checks, in 32.4 minutes of CI
     - 
     - 
     - 
     - 
     - 
     - 
     - ci.rst
   * - release11-func
     - e0090ea (signoff run --only coverage,mutants, patched copy)
     - release 1.1's sources: coverage and mutants pass
     - 
     - 
     - 
     - 
     - 
     - 
     - release11.rst
   * - ECO-3
     - 693abc4 (make release11; sign-off --only on its database)
     - release 1.1's edit and one-round window route: net5503 open, 71 spacing violations in sign-off's routing check
     - +7.2 (flow, SS)
     - 0
     - +5.9 (sign-off, FF)
     - 0
     - drc passes; routing fails
     - 75,755 cells
     - release11.rst
   * - ECO-6
     - b1d0f00 (make release11)
     - three routing rounds, not converging; the stage stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - release11.rst
   * - ci-4
     - b1d0f00 (.ci/run, clean clone)
     - CI with release 1.1's step: 9 passed, chien-par open, in 28.6 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - ci.rst
   * - signoff-r11
     - 810945e (make signoff SIGNOFF_RECORD=1, closure-3's build; release 1.1 from ECO-7, route stage at e0f2836)
     - both releases: dstc SIGNOFF PASS; dstc-release11 SIGNOFF FAIL (drc failed, routing open); every own check passing
     - +14.1 (sign-off, SS, 1.1)
     - 0
     - +5.9 (sign-off, FF, 1.1)
     - 0
     - 1.1: 21 routing markers, 2 DRC markers (M4.S.2)
     - 75,755 cells, 10,751 um2 (1.1)
     - release11.rst
   * - eco-window-test
     - 2f12284 (make eco-window-test; and with ECO-7's window script)
     - gcd with 19 buffers, window route: 3 findings between routed and held nets with ECO-7's script, 0 with the patches held
     - 
     - 
     - 
     - 
     - 
     - 
     - release11.rst
   * - ECO-8
     - 2f12284 (make release11 on release 1.0 rebuilt from an empty build folder; signoff --only routing, drc at 992ff8c)
     - release 1.1 with the held nets' patches: 2 held nets named after round 1, 0 after round 2; sign-off's routing and drc pass
     - +9.2 (flow, SS)
     - 0
     - +5.9 (flow, FF)
     - 0
     - routing and drc pass
     - 75,755 cells
     - release11.rst
   * - signoff-r11-2
     - 992ff8c (make signoff SIGNOFF_RECORD=1 JOBS=14, on ECO-8's build)
     - both releases: dstc SIGNOFF PASS, dstc-release11 SIGNOFF PASS; make signoff 16 passed, 0 open, 0 failed
     - +9.2 (sign-off, SS, 1.1)
     - 0
     - +5.9 (sign-off, FF, 1.1)
     - 0
     - 1.1: routing 0 violations, 0 of 75,880 nets open; drc passes
     - 75,755 cells, 10,751 um2 (1.1)
     - release11.rst
   * - release-1.1
     - 473adc5 (signoff run signoff/dstc_release11.toml --release, on signoff-r11-2's build)
     - release run of release 1.1: SIGNOFF PASS, record passes (20 of 20 items)
     - +9.2 (sign-off, SS)
     - 0
     - +5.9 (sign-off, FF)
     - 0
     - routing and drc pass
     - 75,755 cells, 10,751 um2
     - release11.rst
   * - r11-drc-seeds
     - 993b0a9 (seeds 2, 3) and d911e0c (seeds 4, 5; documents only between them): signoff run signoff/dstc_release11.toml --only drc --seed N on ECO-8's database
     - four more draws of sign-off's drc windows: each passes; 430 of 529 new cells wholly inside a checked window over five draws
     - 
     - 
     - 
     - 
     - drc passes in each draw
     - 
     - release11.rst
   * - ci-5
     - 993b0a9 (.ci/run, clean clone)
     - CI with the ECO window test: 10 passed, chien-par open, in 17.0 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - ci.rst
   * - codeword-drop-1
     - 3bf27f8 (scripts/codeword_drop/repro.sh on a clean clone)
     - RTL bench with a bound monitor: a frame across a dropped codeword arrives with wrong data and without pkt_error (3 frames in each decoder-rate run); line-rate runs clean
     - 
     - 
     - 
     - 
     - 
     - 
     - codeword_drop.rst
   * - ci-6
     - 857bea6 (.ci/run, clean clone)
     - CI with the codeword-drop step: 10 passed, chien-par and codeword-drop open, in 17.8 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - ci.rst
   * - codeword-drop-r11
     - 6379e18 (scripts/codeword_drop/repro.sh on a copy of release 1.1's patched sources)
     - the same miss on release 1.1's RTL: 4 codewords dropped and a frame with wrong data and without pkt_error in each decoder-rate run
     - 
     - 
     - 
     - 
     - 
     - 
     - codeword_drop.rst
   * - closure-4-base
     - 7c91dd5 (release 1.1's RTL in rtl/, flow to GDS from an empty folder, not signed off)
     - GDS of the base flow, to see whether it closes without the ECO
     - -12.4 (flow report, SS)
     - -22.5
     - +5.6 (flow report, FF)
     - 0
     - 0
     - 
     - closure4.rst
   * - closure-4
     - 52afa81 (repaired RTL, flow to GDS from an empty folder), ECO stage at 9b254eb
     - GDS and ECO (three Vt swaps)
     - -8.6 before the ECO, +12.3 after (flow report, SS)
     - 0 after the ECO
     - +4.3 (flow report, FF)
     - 0
     - 0
     - 71,177 cells after synthesis, 17,934.9 um2
     - closure4.rst
   * - signoff-r12
     - 9b254eb (make signoff SIGNOFF_RECORD=1 JOBS=14 on closure-4's build)
     - whole sign-off: SIGNOFF PASS (29 passed), make signoff 9 passed, 0 open
     - +12.3 (sign-off, SS)
     - 0
     - +4.3 (sign-off, FF)
     - 0
     - 0; DRC deck 0 outside the stock classes
     - 75,198 cells, 10,727 um2
     - closure4.rst
   * - ci-7
     - f1e49c1 (.ci/run, clean clone)
     - CI: 10 passed, chien-par-2 open as listed, 17.1 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - ci.rst
   * - release-1.2
     - 5f0cb2c (signoff run --release on closure-4's build)
     - release run of the sign-off command: SIGNOFF PASS (30 passed), record 20 of 20
     - +12.3 (sign-off, SS)
     - 0
     - +4.3 (sign-off, FF)
     - 0
     - 0; DRC deck 0 outside the stock classes
     - 75,198 cells, 10,727 um2
     - closure4.rst
   * - closure-5
     - 9df5204 (mended framer, flow to GDS from an empty folder), ECO stage at the same scripts
     - GDS and ECO (one Vt swap)
     - -1.2 before the ECO, +14.9 after (ECO session, SS)
     - 0 after the ECO
     - +0.8 (ECO session, FF)
     - 0
     - 0
     - 70,924 cells after synthesis, 17,892.8 um2
     - closure5.rst
   * - signoff-r13
     - e94a447 (make signoff SIGNOFF_RECORD=1 JOBS=14 on closure-5's build)
     - whole sign-off: SIGNOFF PASS (29 passed), make signoff 9 passed, 0 open
     - +15.2 (sign-off, SS)
     - 0
     - +1.1 (sign-off, FF)
     - 0
     - 0; DRC deck 0 outside the stock classes
     - 76,430 cells, 10,808 um2
     - closure5.rst
   * - release-1.3
     - 12df2a7 (signoff run --release on closure-5's build)
     - release run of the sign-off command: SIGNOFF PASS (30 passed), record 20 of 20
     - +15.2 (sign-off, SS)
     - 0
     - +1.1 (sign-off, FF)
     - 0
     - 0; DRC deck 0 outside the stock classes
     - 76,430 cells, 10,808 um2
     - closure5.rst
   * - ci-8
     - 12df2a7 (.ci/run, clean clone)
     - CI: 10 passed, chien-par-2 open as listed, 14.5 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - ci.rst
   * - quick-29
     - 8cfb4d5's bench and RTL, before the commit (signoff run --only lock,design,bench,coverage,mutants -j 5)
     - lock, design, bench, coverage and mutants pass; overflow run with frame 15 passes
     - 
     - 
     - 
     - 
     - 
     - 
     - closure5.rst
   * - signoff-r13b
     - 8cfb4d5 (flow and ECO from an empty folder, then make signoff JOBS=14)
     - GDS and ECO (the same Vt swap); whole sign-off: SIGNOFF PASS (30 passed, record compared), make signoff 9 passed, 0 open
     - +15.2 (sign-off, SS)
     - 0
     - +1.1 (sign-off, FF)
     - 0
     - 0; the drc check passes (258 rules)
     - 76,430 cells
     - closure5.rst
   * - ci-9
     - e0ab758 (.ci/run, clean clone)
     - CI: 10 passed, chien-par-2 open as listed, 15.3 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - ci.rst
