Run release11: COUNTER_CLEAR as a functional ECO on release 1.0
=================================================================

Release 1.1 adds the ``COUNTER_CLEAR`` register by an ECO on release 1.0's
signed-off database (``eco/6_final.odb``, the swap path's output: closure-3's
build up to ECO-7, a build from an empty folder for ECO-8). The change and its goals are derived in *Sakhalin-DSTC design
plan*, *Release 1.1 ECO*. This record gives what the ECO changed, the timing
before and after, the routing fix, and what failed on the way.

What changed
------------

Run ECO-8 (``make release11``, route stage at 2f12284) made release 1.1's
database, on a build of release 1.0 made from an empty build folder in the
same session (its stages equal closure-3's summaries to the digit, and
detailed routing's violations fell pass by pass as in closure-3: 17,379
after the first pass, then 0 after the last). ``make signoff
SIGNOFF_RECORD=1 JOBS=14`` at 992ff8c (run ``signoff-r11-2``) judged both
releases on that build, reusing its stages by content hash.

- 529 cells added, all in the register file's region (the picture marks
  them): 6 decode gates, 13 clear gates, 416 OR gates, 94 clones of shared
  gates. No cell of release 1.0 moved or was removed; 983 fill cells under
  the new cells gave way.
- 1,066 nets changed by the edit. With the nets released over new cells and
  the second round, 1,606 nets were routed, and 1,577 of them differ in
  routing from release 1.0's DEF; ``scripts/compare_routing.py`` found none
  outside the routed list, and every other net keeps its wires. The
  ``frozen`` check counts 1,571 nets rerouted.
- No flop was added, so the scan chains are release 1.0's. The shift
  simulation passed on release 1.1's database, and so did the four-state
  reset run on the patched RTL, the cell audit of every netlist and
  database, the floorplan check and the clock report.
- The route stage took 14 minutes (two window sessions of 309 and 349 s
  on 8 threads, a rule check after each), the edit 2 and the final report
  and GDS 4.

.. image:: release11_routed.png

The flow's final report before and after (ps); ECO-7 is the earlier build
of release 1.1, whose routing and drc failed:

.. list-table::
   :header-rows: 1

   * - corner
     - setup, release 1.0
     - setup, release 1.1 (ECO-8)
     - setup, ECO-7
     - hold, release 1.0
     - hold, release 1.1 (ECO-8)
     - hold, ECO-7
   * - SS
     - +18.3
     - +9.2
     - +14.1
     - +22.4
     - +17.6
     - +17.6
   * - FF
     - +229.2
     - +231.0
     - +231.0
     - +5.9
     - +5.9
     - +5.9

Sign-off run ``signoff-r11-2`` ended, in the command's words::

   SIGNOFF PASS dstc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS dstc-release11: 30 passed; not applicable: antenna, levels, faults, record
   make signoff: 16 passed, 0 open, 0 failed

Release 1.0's figures equal its record to the digit. For release 1.1 the
``frozen`` check gives 529 cells added, 0 removed, 0 resized, 0 moved and
1,571 nets rerouted, within the goals (550, 0, 1,800), and keeps ports,
pins, pin order, outline, placement and clock tree unchanged. ``routing``
passes (0 of 75,880 signal nets open, 0 violations, 0 shorts) and so does
``drc``. Every own check of ``make signoff`` passed on both databases.
Slack by sign-off (ps):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup 1.0
     - setup 1.1
     - hold 1.0
     - hold 1.1
   * - function, SS
     - +18.3
     - +9.2
     - +24.4
     - +24.4
   * - function, TT
     - +157.1
     - +157.4
     - +14.3
     - +14.3
   * - function, FF
     - +229.7
     - +229.2
     - +5.9
     - +5.9
   * - shift, SS
     - +6232.0
     - +6232.0
     - +24.4
     - +24.4
   * - shift, FF
     - +6436.9
     - +6436.4
     - +5.9
     - +5.9

The release run, ``signoff run signoff/dstc_release11.toml --release -j 14``
at 473adc5 on the same build (run ``release-1.1``; the record of
signoff-r11-2 committed), ended::

   SIGNOFF PASS dstc-release11: 31 passed; not applicable: antenna, levels, faults

Sign-off's drc check runs its deck on a draw of 59 of the die's 294
windows. In signoff-r11-2's draw, 89 of the 529 new cells lie wholly inside
a checked window. Four more draws of the same check (``signoff run
signoff/dstc_release11.toml --only drc --seed N`` for N = 2 to 5, run
``r11-drc-seeds`` on the same database) passed as well; over the five
draws, 430 of the new cells lie wholly inside a checked window and 434 at
least partly, so 95 new cells and their surroundings were not under the
deck in any draw. Window boxes were read from the windows' GDS (their M2
shapes) and the cells' boxes from the database.

The worst setup path of release 1.1 at SS runs from
``u_apb_bridge.reg_address[3]`` (QN) to ``u_regfile/reg_read_data[27]``,
the read multiplexer that the ECO's clones and decode load. Clock spread
(core_clk mean 339.4 ps at SS), port skew (15.0 ps), clock slew (38.0 ps),
IR drop (1.30%) and power (67.26 mW) are those of release 1.0 within 0.1.

Routing of the ECO: cause and fix
---------------------------------

The routed ECO of closure-2 (52 hold buffers) never ended. Its detailed route
visited the whole die in every pass and stopped with DRT-1231 on scan-enable
pins of flops far from any new cell. Its log shows why the passes were
whole-die: release 1.0's database still holds the flow's 746,884 guides on
75,340 of its 75,351 signal nets, so ``detailed_route`` took the ECO as a new
routing job. It redid pin access on all 79,218 instances (13.5 minutes),
track-assigned about 600,000 wires and laid workers over the whole
363 x 242 gcell grid in each pass (16 to 26 minutes a pass, 23 GB)::

   [INFO DRT-0157] Number of guides:     747117
   [INFO DRT-0184] Done with 339228 vertical wires in 8 frboxes and 246424 horizontal wires in 5 frboxes.
       Completing 30% with 237 violations.
       elapsed time = 00:16:04, memory = 23310.33 (MB).
   [ERROR DRT-1231] Pin u_apb_bridge.reg_write_data\[9\]$_DFFE_PP_/SE does not have access point

Both failing pins (the second was ``u_aes_ctr/keystream_data[1][20]``) are the
SE pin of SDFHx1_ASAP7_75t_L, a 1 um M2 bar with an M1 stub at each end. The
database stores 124 access points along it, with the preferred one at the
bar's left end. The routed wires of release 1.0 use the bar as a piece of
wire: for the first pin they touch it at x 55.860 um, exactly on a gcell line
(98 x 0.570 um), and in its middle, not at the preferred point. A worker that
is handed such a pin through a kept wire, but holds none of the pin's access
points inside its box, raises DRT-1231. A fresh ``pin_access`` on release
1.0's database gave the same access points and preferred point as those
stored, so the access points did not change. The failing worker box itself
was not reconstructed, so this part of the cause is read from the router's
rule and the pin's geometry. It follows that any pin of that shape on the die
can fail once every worker of the die is rebuilt over kept wires, which is
why listing the failing pin's net and trying again (``flow/eco_run.sh``) only
moved the error to the next pin.

The fix routes only the changed region (``flow/eco_route.tcl`` and
``flow/eco_route_window.py``). The ECO's session writes its database and
starts a second session, which keeps the cells within 4 um of the changed
nets' pins and deletes the rest, makes every other net special with its wire
shapes in the window as special wires, and disconnects those nets' pins so
that they stay as obstructions. Nets whose M1 or M2 wires cover a new cell's
pins are released and routed with the changed nets: without that, one M2
wire over a new cell left a short that 64 passes did not clear. The window is
then globally and detailed routed, and each routed net's wire is copied back
into the ECO's database. The step fails on a violation left in the window, on
a copy it can't make, and the stage fails if any net with two or more pins
has no wire, or if a net outside the routed list differs in routing from
release 1.0's DEF (``scripts/compare_routing.py``).

The routing step on the test change (442 cells, 858 changed nets) and on
the ECO itself, all on 8 threads or fewer:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - 
     - closure-2 ECO, whole database
     - window, test change
     - window, ECO-7 (two rounds)
   * - change
     - 52 hold buffers, 1 resize
     - 442 cells, 858 changed nets
     - 529 cells, 1,066 changed nets
   * - pin access
     - 79,218 instances, 13.5 min
     - 28,891 instances, 1.6 min
     - the window's cells only
   * - guides read
     - 747,117
     - 21,121
     - about 24,000 a round
   * - detailed routing
     - DRT-1231 in pass 0 (16 to 23 min in), or in pass 2 after passes of
       22 and 26 min
     - 6.4 min, 0 violations in the window
     - 0 violations in the window in each round
   * - nets routed
     - every net with guides
     - 1,264 (858 changed, 406 released)
     - 1,675: 1,066 changed and 468 released in round 1, 141 more in round 2
   * - untouched nets' wires
     - not reached
     - 74,529 nets, all identical
     - identical outside the routed list (``scripts/compare_routing.py``)
   * - whole step
     - over 60 min, failed
     - 507 s
     - about 31 min: windows of 577 and 672 s, a rule check after each round
   * - peak memory
     - 23 to 29 GB
     - 5.4 GB
     - about 8 GB

The window router reports no violation, but a rule check of the whole
database (``drt::check_drc`` around the change) found violations between
routed nets and held ones up to ECO-7: corner, end-of-line and metal
spacing. Sign-off's routing check found 71 on ECO-3's database. The cause,
found in ECO-8's work and given below, was that the held nets' patches were
left out of the window. Rounds that route the named held nets again reduced
them and then stopped converging:

.. list-table::
   :header-rows: 1

   * - run
     - round
     - nets routed
     - findings on routed nets (router's check)
     - held nets named
   * - ECO-6
     - 1
     - 1,534
     - 128
     - 45
   * - ECO-6
     - 2
     - 1,675
     - 58
     - 16
   * - ECO-6
     - 3
     - 1,709
     - 71
     - 18

ECO-7 kept two rounds; sign-off's routing check found 21 markers on its
database and the drc check 2 (run ``signoff-r11``).

Spacing against held nets: cause and fix (ECO-8)
------------------------------------------------

The misses were reproduced on the flow's own small design, gcd on ASAP7,
with 19 buffers added in fill sites and the changed nets routed by the
window route (``make eco-window-test``, ``scripts/eco_window_test``). With
ECO-7's window script the router's rule check of the whole die found 3
corner-spacing findings between a routed net and a held one, none of them
in the stock database. The first, between held ``net103`` and routed
``net108`` on M2, has its corner at (3.406, 1.962) um. ``net103`` has no
wire or via shape there, only a patch that the detailed router added in
the flow, ``NEW M2 ( 3429 1971 ) RECT ( -23 -9 0 9 )`` in its DEF: the
window script built the held nets' special wiring from ``dbWirePathItr``,
which yields wire segments and vias but no patches. In the window the patch
was missing, and the router laid ``net108`` 17 nm from it diagonally,
against the 20 nm corner spacing of M2.

The fix decodes each held wire's patches (opcode RECT: four offsets from
the path's last point, on the path's layer) and holds them as special
wiring with the rest; a patch without a point stops the script. The same
patches count when the script looks for wires over a new cell's pins. On
gcd the rule check then finds no finding between a routed and a held net;
with ECO-7's script the test fails, and CI runs it.

On release 1.1 (run ECO-8, route stage at 2f12284):

.. list-table::
   :header-rows: 1

   * - 
     - ECO-6 / ECO-7 (patches left out)
     - ECO-8 (patches held)
   * - held nets named by the rule check after round 1
     - 45 (ECO-6)
     - 2
   * - after round 2
     - 16 (ECO-6), then 18 after round 3
     - 0
   * - nets routed
     - 1,675 (ECO-7)
     - 1,606: 1,066 changed and 468 released in round 1, 2 named and 70
       released in round 2
   * - window sessions
     - 577 and 672 s (ECO-7)
     - 309 and 349 s
   * - sign-off ``routing``
     - 21 markers (ECO-7), 71 (ECO-3)
     - passes (7 of 7 items)
   * - sign-off ``drc``
     - 2 markers of M4.S.2 (ECO-7)
     - passes (4 of 4 items; the deck ran on 59 of 294 windows, as in every
       run)

The router's rule check still finds 58 findings on routed nets after round
2, each naming routed nets only: 56 on one net alone (end-of-line keep-out,
end-of-line spacing and metal spacing within the net, one minimum width)
and two between two routed nets, a corner spacing (``u_regfile/net5735``,
``u_regfile/counter_kept_9_24_net``) and an end-of-line keep-out
(``u_regfile/net5738``, ``u_regfile/_3329_``), which the window router
reported clean. The check finds 287 findings between held nets alone in the same box
on release 1.0's wiring, which sign-off's routing check passes; the ECO's 58
are of the same kinds, and sign-off's routing and drc checks pass on them.
They are written to ``6_0_rule_findings.txt``. The route stage runs a second
round only while the check names a held net.

What failed on the way
----------------------

The ECO's own steps, in the order met:

- The first edit stopped on two script faults (a variable used both as an
  array and a scalar, and a method that odb's ITerm lacks), mended before any
  database was written.
- Fill put back under its old names before the filler ran again overlapped
  the filler's new cells (DPL-0033). The filler names fill by row and site, so
  the edit now takes all fill out and runs the filler once, which gives back
  74,290 of release 1.0's 75,275 fill cells under the same name and place.
- ``equiv`` and ``rtl`` could not read the first edited netlist: a new cell
  and its output net had one name (``u_regfile/_3903__cleared``). New nets
  now end in ``_net``. With that, both proved the edited database before it
  was routed.
- A ``[frozen]`` exception for fill matched no change, which fails: the
  ``frozen`` check does not count fill, so the exception went.
- ECO-1 placed the decode between the bridge and the counters. The address
  flops' QN nets, which start the read multiplexer's paths, were routed again
  with a longer wire (6.4 to 9.0 fF on ``reg_address[3]``), and setup at SS
  fell from +18.3 to +6.9 ps in the flow's final report. ECO-2 put every
  decode gate by the flops it reads, and the clear of each counter by the
  write-data flop: setup came to +9.7 ps, but the clears released bridge
  nets for rerouting, and one of them (QN of ``reg_write_data[26]``) came out
  shorter, 7.3 to 2.9 fF, so hold at FF fell from +5.9 to +1.0 ps. ECO-3
  keeps the decode by the bridge and puts each clear back by its counter:
  +7.2 ps setup at SS and +5.9 ps hold at FF in the flow's final report.
- On ECO-3's database sign-off found a scan-enable net (``net5503``) open:
  it was released over a new cell, but 18 of its pins lay outside the window,
  and its copied wire ended at the window's edge. Released nets now bring
  their pins into the window, and the window session stops if a routed net
  has a pin outside it (ECO-4: window 89 um wide, +4.9 ps setup at SS).
- The same sign-off run found 71 spacing violations between routed and held
  nets (routing check), with lvs and parasitics failing on ``net5503`` only;
  drc, frozen, slack, clocks, electrical and placement passed.
- ECO-5 added the routing rounds with a rule check of the whole die against
  release 1.0's, which the kernel stopped for lack of memory; the check now
  covers the change and 10 um around it. Its next try stopped on a net name
  whose escapes the report parsing had dropped. ECO-6 ran three rounds, which
  did not converge (table above), and stopped as the script then required.
  ECO-7 runs two rounds and writes the second round's findings down.

The routing step, on a test change of the same kind (442 cells by the
counter flops, 858 changed nets), before it served the ECO:

- With nets over new cells held, one M2 wire over a new cell left a short
  that 64 passes did not clear (20 minutes).
- The router crashed writing access points (``dbITerm::setAccessPoint``)
  while pins of held nets stayed connected to them as special nets, so their
  pins are disconnected in the window.
- Copying the wires back failed on extension points and on patches, whose
  rectangle odb can't hand to Tcl; the copy reads the patch offsets from the
  wire's data.
