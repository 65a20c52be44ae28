Closure-5: release 1.3, the mended framer laid out anew
========================================================

Release 1.2's framer stored the PON-ID once at acquisition and never compared
it, so a miscorrected PON-ID structure at the sync PSBd, or an OLT that changed
its PON-ID in sync, held the framer in sync with a wrong descrambler seed for
good. The mend (commit 9df5204) compares each correctable received PON-ID with
the stored one in sync, with a mismatch count of its own, and the second
mismatch in a row is a loss of sync. It adds a 51-bit compare and one flop to
the framer, so the design was laid out again from an empty build folder with
the flow and ECO stage of release 1.2, unchanged.

Flow
----

The flow ran on the RTL and flow of 9df5204 (the commits after it up to
e94a447 change no flow input) with ``DSTC_ROUTE_THREADS=8 make flow-eco``, from
an empty build folder, in 83.7 minutes to the ECO's GDS. A sign-off quick run
of 5 jobs (lock, design, bench, coverage, mutants) shared the machine during
synthesis and placement; detailed routing ran alone.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - stage
     - time
     - figures
   * - synthesis
     - 2.6 min
     - 70,924 cells (closure-4: 71,177), 17,892.8 um2 (-0.2%)
   * - floorplan
     - 0.9 min
     - die 207.36 x 138.24 um as before, core 199.908 x 133.92 um (0.54 um
       narrower), 56.0%
   * - global placement
     - 9.7 min
     -
   * - clock tree and repair
     - 4.0 min
     - setup +0.9 ps SS, hold +9.2 ps FF, 2,240 hold buffers
   * - global route
     - 7.6 min
     - 0 overflow, setup +0.2 ps SS, hold +15.0 ps FF
   * - detailed route
     - 48.1 min
     - 0 violations
   * - final report
     - 3.2 min
     - setup -1.2 ps SS (TNS -1.2)
   * - ECO (swaps)
     - 6.6 min, with its report and GDS
     - one buffer of an AES S-box tree from LVT to SLVT; setup +14.9 ps SS,
       hold +0.8 ps FF, no wire changed

The ECO session's view of the routed database, with the extraction read for
each corner, before and after the swap::

   corner      setup_wns      setup_tns     hold_wns       hold_tns
   slow             -1.2           -1.2          5.6            0.0
   fast            238.2            0.0          0.8            0.0

   corner      setup_wns      setup_tns     hold_wns       hold_tns
   slow             14.9            0.0          5.6            0.0
   fast            238.2            0.0          0.8            0.0

The flow's own final report read -1.0 ps of hold at FF on the same database,
since it reads one SPEF for both corners. Sign-off, which extracts each corner
itself, read +1.1 ps (below). The hold paths closest to zero at every corner
run from ``scan_in[1]`` and ``scan_in[0]`` to the first flop of their chain,
under the function-mode scan budget of 280 ps. The ECO repairs hold only below
0 (``DSTC_ECO_HOLD_MARGIN`` = 0), so it kept to the one swap.

Sign-off
--------

``make signoff SIGNOFF_RECORD=1 JOBS=14`` at e94a447 (run signoff-r13) reused
the flow and ECO above by content hash and ended::

   SIGNOFF PASS dstc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   make signoff: 9 passed, 0 open, 0 failed

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - signoff-r12 (release 1.2)
     - signoff-r13 (release 1.3)
   * - setup SS / TT / FF (ps)
     - +12.3 / +169.0 / +244.1
     - +15.2 / +162.5 / +237.9
   * - hold SS / TT / FF (ps)
     - +23.5 / +19.9 / +4.3
     - +5.5 / +5.4 / +1.1
   * - port registers from the mean (ps)
     - 18.4
     - 22.0
   * - clock slew (ps)
     - 36.3
     - 32.6
   * - core_clk spread, all registers (ps)
     - 100.3
     - 86.0
   * - cells after synthesis / placed and routed
     - 71,168 / 75,198
     - 70,915 / 76,430
   * - IR drop, worst rail
     - 1.37%
     - 1.34% (9.39 mV)
   * - power, workload run, TT (mW)
     - 67.59
     - 67.44
   * - SLVT share, synthesis / final
     - 26.5% / 18.5%
     - 24.8% / 16.6%
   * - coverage, lines / branches
     - 99.67% / 99.18%
     - 99.67% / 99.19%
   * - mutants, all / control
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20

At SS and TT too the hold paths closest to zero are the scan input paths
(``scan_in[0]`` and ``scan_in[1]``). In sign-off's hold report at FF the next
paths keep 6.5 ps (AES key expansion into a key RAM's data pin) and 8.1 ps
(AES output to the output FIFO's stage register); at SS the first path
after the scan inputs keeps 35.3 ps. Scan shift simulation passed on all
eight chains (1,668 to 86 flops, three runs of 1,732 cycles at 10 ns), and
the cell audit found no cell off the approved list in 27 netlists and
databases.

Release run
-----------

``signoff run signoff/dstc.toml --release -j 14`` at 12df2a7, on the same
build (run release-1.3), with the record written by signoff-r13 compared (20
of 20 items passed), took 12.7 minutes and ended::

   SIGNOFF PASS dstc: 30 passed; not applicable: frozen, antenna, levels, faults

Second build and sign-off at 8cfb4d5
------------------------------------

Commit 8cfb4d5 adds frame 15 to the overflow case and changes no flow input.
Before it was committed, ``signoff run signoff/dstc.toml --only
lock,design,bench,coverage,mutants -j 5`` on its bench, cases and RTL (run
quick-29) passed all five groups: twelve runs, lines 99.67%, branches 99.19%,
mutants 26 of 30 and 18 of 20 with the survivors of signoff-r13.
``DSTC_ROUTE_THREADS=8 make flow-eco`` from an empty build folder at 8cfb4d5
took 101 minutes to the ECO's GDS (detailed routing 57.4 of them, against
48.1 above); a sign-off quick run of 5 jobs and two one-run benches shared the
machine during synthesis and placement. Global route ended with no overflow and
detailed routing with 0 violations. The ECO session swapped the same buffer
(``u_aes_ctr/u_cipher/u_round.g_sbox[3].u_sbox/fanout6287``, BUFx2 L to SL)
and read the same view: +14.9 ps setup at SS and +0.8 ps hold at FF.

``make signoff JOBS=14`` at 8cfb4d5 on that build (run signoff-r13b), with the
record of signoff-r13 compared rather than written, took 14.8 minutes and
ended::

   SIGNOFF PASS dstc: 30 passed; not applicable: frozen, antenna, levels, faults
   make signoff: 9 passed, 0 open, 0 failed

Its figures equal signoff-r13's in the table above: setup +15.2 / +162.5 /
+237.9 ps, hold +5.5 / +5.4 / +1.1 ps, IR drop 1.34%, 67.44 mW, 70,915 /
76,430 cells, coverage 99.67% / 99.19%, mutants 26 of 30 / 18 of 20. The
views it built equal the committed ones.

Not checked
-----------

- The flow ran once; no second seed or setting was tried, since the ECO's
  one swap closed setup and hold passed.
- Hold at FF keeps 1.1 ps, on the scan input paths. No hold ECO with new
  cells was run, because at 10 ps such an ECO did not finish routing on
  closure-2's database and this one passes sign-off at every corner in both
  modes.
- The stage times are those of one run on this machine; the sign-off quick
  run beside synthesis and placement took 5 of its 15 cores.
