Run ci-lanes: CI steps side by side
====================================

CI ran its steps one after another and took about 59 minutes, where the target
is 20. The flow through global placement started only after the sources and
benches had taken 12.5 minutes, and its checks and signoff's early run followed
one another at the end.

Fix
---

``scripts/ci.sh`` now runs two lanes side by side. The flow lane builds global
placement at once, then runs ``make ci-place`` and the early check together.
The early check runs as ``make ci-early-run``, which reads the placed database
without the flow's content stamps, because two makes that rewrite the stamps at
the same time could start the flow again. The source lane runs the model, the
cases, the unit benches, the four-state simulation and ``make quick`` in order.
Every step still runs, with the same commands, and a step whose input failed to
build counts as failed. The flow keeps its 8 threads (``DSTC_THREADS``) and the
source lane and the early check get ``CI_JOBS`` (6), so CI stays within the 15
cores of its machine. The unit benches build with 4 threads of their own.

Measurement
-----------

The run after the fix was ``.ci/run`` on a clean clone of commit 63a0316, with
``build/`` linked to an empty folder and an empty ``HOME``, at
``DSTC_THREADS=4 CI_JOBS=4`` to keep within the 10 threads that this run was
given. Global placement used about 1.2 cores on average (1,787 s of CPU in
1,483 s), so its 8 threads in CI change little. The run before is the last CI run
with the old script, timed from its step logs. Both ran on a machine shared with
other runs. ::

   global_place   passed   2153 s
   early          passed    166 s
   place          passed    151 s
   signoff_quick  passed    653 s
   unit           passed    298 s
   ci: 8 passed, 0 failed, 2319 s

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - step
     - before (s)
     - after (s)
   * - model, cases, four-state simulation
     - 27
     - 26
   * - unit benches
     - 302
     - 298
   * - ``make quick`` (``-j 8`` before, ``-j 4`` after)
     - 406
     - 653
   * - synthesis
     - 467
     - 373
   * - floorplan
     - 167
     - 133
   * - global placement (3_1 to 3_3)
     - 1,897
     - 1,613
   * - placement checks (``ci-place``)
     - 148
     - 151
   * - early check
     - 124
     - 166
   * - whole CI, wall clock
     - about 3,540
     - 2,319

CI now takes 38.7 minutes. The source lane ends after 16.3 minutes, and the
rest is the flow lane: synthesis, floorplan and global placement take 35.9
minutes, and the two checks after it 2.8.

Open
----

The target of 20 minutes is not met. Global placement (``3_3_place_gp``), with
its timing-driven and routability-driven iterations, alone takes 24.7 minutes,
and CI must run the flow through it. Its settings belong to the flow and were not
changed here. The decoder-rate runs at ``CHIEN_PAR`` 2 and 6 are to join the
source lane as one more step, which has 22 minutes to spare beside the flow.

Run ci-2: CI at its own thread counts
-------------------------------------

``.ci/run`` on a clean clone of f0dc08f, with ``build/`` linked to an empty
folder, an empty ``HOME`` and the default thread counts (``DSTC_THREADS`` 8,
``CI_JOBS`` 6), on a machine where the whole closure run ``closure-2`` was in
synthesis and placement beside it (about 2 cores). It now includes the
decoder-rate runs at ``CHIEN_PAR`` 2 and 6. From its log::

   cases          passed      9 s
   chien-par      open       52 s
   early          passed    103 s
   four_state     passed      5 s
   global_place   passed   1588 s
   model          passed      1 s
   place          passed    118 s
   signoff_quick  passed    366 s
   unit           passed    200 s
   ci: 8 passed, 1 open (signoff/pending), 0 failed, 1706 s

   real	28m26.405s

CI took 28.4 minutes, against 38.7 in ``ci-lanes``, which ran at 4 threads a
lane. The flow lane (synthesis, floorplan and global placement, 26.5 minutes,
then its checks) is the whole of it; the source lane ended after 10.6 minutes.
``chien-par`` is open because the run at ``CHIEN_PAR`` 2 misses its figures and
is listed in ``signoff/pending``. The 20-minute target stays open, for the
cause given above.

Run ci-3: CI on the release's successor commit
----------------------------------------------

``.ci/run`` on a clean clone of 2af875e, with ``build/`` linked to an empty
folder, an empty ``HOME`` and the default thread counts, with no other run on
the machine. From its log::

   cases          passed     10 s
   chien-par      open       55 s
   early          passed    134 s
   four_state     passed      7 s
   global_place   passed   1808 s
   model          passed      1 s
   place          passed    138 s
   signoff_quick  passed    452 s
   unit           passed    256 s
   ci: 8 passed, 1 open (signoff/pending), 0 failed, 1946 s

   real	32m26.137s

CI took 32.4 minutes, against 28.4 in ci-2: the flow lane's synthesis,
floorplan and global placement took 30.1 minutes here against 26.5 there, on
the same flow inputs. The cause of the difference was not looked into. The
20-minute target stays open.

Run ci-4: CI with release 1.1's step
------------------------------------

``.ci/run`` on a clean clone of b1d0f00 with an empty build folder and an
empty HOME, while release 1.1's ECO ran beside it on 8 threads. CI now also
runs release 1.1's patched copy: its model self-test, its cases against the
patched generator, and ``signoff run signoff/dstc_release11.toml --only
lock,design,bench`` (12 runs). That step took 49 seconds in the source lane,
which is not the longer lane.

::

   ci: 9 passed, 1 open (signoff/pending), 0 failed, 1715 s

The open step is chien-par, as listed. CI took 28.6 minutes, of which global
placement 26.6. The 20-minute target stays open.

Run ci-5: CI with the ECO window test
-------------------------------------

``.ci/run`` on a clean clone of 993b0a9 with an empty build folder and an
empty HOME, alone on the machine. CI now also runs ``make
eco-window-test`` in the source lane (173 s: gcd built by the flow, 19
buffers added, window route, rule check).

::

   ci: 10 passed, 1 open (signoff/pending), 0 failed, 1018 s

The open step is chien-par, as listed. CI took 17.0 minutes, of which
global placement 15.9 (26.6 in ci-4, on the same flow inputs). The
machine ran faster in this session throughout: release 1.0's global
placement took 9 minutes against 25 in closure-3, with the same results to
the digit. The 20-minute target is met in this run; whether it holds on the
slower machine of ci-2 to ci-4 is not known.

Run ci-6: CI with the codeword-drop step
----------------------------------------

``.ci/run`` on a clean clone of 857bea6 with an empty build folder and an
empty HOME, alone on the machine. CI now also runs ``make codeword-drop``
(25 s), which fails as listed in ``signoff/pending`` and is reported open.

::

   ci: 10 passed, 2 open (signoff/pending), 0 failed, 1070 s

The open steps are chien-par and codeword-drop, as listed. CI took 17.8
minutes, of which global placement 16.7.


Run ci-7: CI of release 1.2
---------------------------

``.ci/run`` on a clean clone of f1e49c1 with an empty build folder and an empty
HOME (``env -i`` with PATH and FLOW_HOME only), beside the release run's first
minutes and nothing else. Release 1.1's steps left CI with its ECO's build;
``CHIEN_PAR`` 2 and 6 run as two steps, and ``make codeword-drop`` now passes.

::

   chien-par-2    open       30 s
   chien-par-6    passed     30 s
   codeword-drop  passed     37 s
   global_place   passed    960 s
   signoff_quick  passed    344 s
   unit           passed    273 s
   ci: 10 passed, 1 open (signoff/pending), 0 failed, 1024 s

The open step is chien-par-2, as listed. CI took 17.1 minutes, of which global
placement 16.0. The unit benches took 273 s (they gained the repairs' directed
cases) and ran beside the flow lane, so they add nothing to the total.

Run ci-8: CI of release 1.3
---------------------------

``.ci/run`` on a clean clone of 12df2a7 with an empty build folder and an empty
HOME (``env -i`` with PATH and FLOW_HOME only), on an otherwise idle machine.
The framer unit bench gained the PON-ID cases and split_sync its PON-ID part.

::

   cases          passed     29 s
   chien-par-2    open       23 s
   chien-par-6    passed     26 s
   codeword-drop  passed     33 s
   early          passed     53 s
   four_state     passed      3 s
   global_place   passed    812 s
   model          passed      7 s
   place          passed     58 s
   signoff_quick  passed    290 s
   unit           passed    227 s
   ci: 10 passed, 1 open (signoff/pending), 0 failed, 870 s

The open step is chien-par-2, as listed. CI took 14.5 minutes, of which global
placement 13.5, on a machine that had no other run beside it.

Run ci-9: CI with the overflow case's frame 15
----------------------------------------------

``.ci/run`` on a clean clone of e0ab758 with an empty build folder and an empty
HOME (``env -i`` with PATH and FLOW_HOME only), on a machine that had no other
run beside it. The overflow case gained frame 15 (commit 8cfb4d5).

::

   cases          passed     30 s
   chien-par-2    open       26 s
   chien-par-6    passed     25 s
   codeword-drop  passed     35 s
   early          passed     50 s
   four_state     passed      3 s
   global_place   passed    861 s
   model          passed      8 s
   place          passed     57 s
   signoff_quick  passed    318 s
   unit           passed    247 s
   ci: 10 passed, 1 open (signoff/pending), 0 failed, 918 s

The open step is chien-par-2, as listed. CI took 15.3 minutes, of which global
placement 14.4.
