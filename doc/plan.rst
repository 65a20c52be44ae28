Sakhalin-DSTC design plan
=========================

Sakhalin-DSTC is the downstream receive path of a 10G symmetric ONU. It takes the
16-bit PMA stream at 622.08 MHz, finds the 125 us PHY frame, corrects the
RS(248,216) codewords, delineates the framing sublayer and its XGEM frames,
filters them by Port-ID, decrypts them with AES-128 in counter mode and hands
64-bit words to the packet buffer. It is one flat level, ``dstc``, on ASAP7 with
nine SRAM macros, closed at 941 ps on ``core_clk`` at the slow corner (SS,
0.63 V, 100 C) and for hold also at the fast corner.

The formats on the line, the interfaces between units and the register map are
fixed in *Unit interfaces and formats*. The ports and the behaviour seen from
outside are in *Sakhalin-DSTC interface*, and the tests in *Verification plan*.

Data path
---------

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - unit
     - function
     - rate and latency
   * - ``rx_fifo``
     - Asynchronous FIFO, 8 x 16 bits, Gray pointers, written on ``rx_clk``.
     - One word per ``rx_clk``, 58.5% of core cycles at line rate.
   * - ``framer``
     - PSync hunt over all 16 bit offsets, hunt, pre-sync and sync states,
       frame length in codewords from ``FRAME_CW``, SFC and PON-ID corrected by
       ``hec_decoder``, descrambler. The received fields acquire sync. In sync
       each correctable SFC is compared with the local superframe counter and
       each correctable PON-ID with the stored one, and the second mismatch in
       a row of either returns the framer to hunt.
     - In sync the descrambler is loaded from the local superframe counter and
       the stored PON-ID, so an uncorrectable HEC costs no payload.
   * - ``rs_syndrome``
     - 32 syndromes, two symbols a cycle in Horner form.
     - 124 cycles a codeword, handed over in one cycle at its end.
   * - codeword buffer
     - Two-port 128x64 register file, four slots of 31 words.
     - Holds a codeword from its first byte until its Chien pass ends.
   * - ``rs_kes``
     - Reformulated inversionless Berlekamp-Massey, 49 processing elements,
       32 iterations at one a cycle; the error evaluator comes out of the same
       array.
     - About 35 cycles with load and unload.
   * - ``rs_chien_forney``
     - Chien search pre-initialised for the shortened code, ``CHIEN_PAR``
       positions a cycle, Forney with a 256-entry inverse table. A codeword
       whose solver register length exceeds 16 fails as the solver ends and
       gets no correction; any other fails when the root count differs from
       the locator degree.
     - Exactly 248/``CHIEN_PAR`` cycles a codeword (62 at 4).
   * - ``xgem_delineator``
     - Drops parity, parses HLend, BWmap and PLOAMs, delineates XGEM frames on
       4-byte boundaries, corrects their headers, joins headers split across
       codewords, checks BIP-32.
     - One 64-bit word a cycle.
   * - ``portid_filter``
     - One lookup per XGEM header in the attribute table.
     - Two cycles a lookup.
   * - ``aes_ctr``
     - One AES-128 round a cycle, counter blocks per XGEM payload, round keys
       from the key RAMs, key schedule engine.
     - 11 cycles a block; other words pass at one a cycle.
   * - ``out_fifo``
     - 512 x 64 in two banks, descriptor, data and status words per frame.
     - One word a cycle to ``pkt_``.
   * - ``bwmap_queue``, ``ploam_mailbox``
     - 128 allocations; 16 PLOAM slots read over APB.
     - Committed only once their codewords decoded.
   * - ``apb_bridge``, ``regfile``
     - APB on ``pclk``, four-phase level handshake into the core domain.
     - About 10 ``pclk`` cycles an access.

Decoder
-------

The decoder follows the algebraic structure of *VLSI Design of A Reed-Solomon
Decoder for Gigabit Automotive Ethernet*: syndromes in Horner form (section 4.1),
an inversionless Berlekamp-Massey key-equation solver (section 4.2) and a Chien
search with Forney evaluation (section 4.3). Our code is RS(248,216) over
GF(2^8) with t = 16 and the first consecutive root at 0, so the Forney value is
``Omega(X^-1) / Lambda_odd(X^-1)`` as in section 3.2.3 of that thesis.

The syndrome unit takes two symbols a cycle, so each syndrome register takes
``S = S * alpha^(2j) + r_a * alpha^j + r_b`` each cycle, and the 32 syndromes are
ready in the cycle after the codeword's last word.

The solver is the reformulated inversionless form of section 4.2, rearranged
so that the discrepancy is held in the first element's register. It has 3t+1 =
49 processing elements and runs 2t = 32 iterations at one a cycle. Each
iteration is one GF(2^8) multiply, an add and a select, but it broadcasts the
discrepancy and gamma to every element. With plain multipliers each broadcast
bit would drive about 392 inputs, and the approved cell list has no SLVT flops
and no sub-unit cells for light branches. We therefore broadcast the eight
registered products ``delta * alpha^k`` (k = 0 to 7), and the same for gamma.
Each element forms its product as an AND-XOR of these with its own bits, so a
broadcast bit drives one input per element and the element's path is one AND
and four XOR levels. The swap condition is computed one cycle early and
registered in several kept copies.

The Chien stage skips the seven unused positions of the shortened code by
pre-initialising its registers (section 4.3), and evaluates ``CHIEN_PAR``
positions a cycle. The next codeword's locator and evaluator wait in shadow
registers and the Forney pipeline runs across codeword boundaries, so the stage
takes exactly 248/``CHIEN_PAR`` cycles whatever the pipeline depth.

Correction latency
~~~~~~~~~~~~~~~~~~

The requirement is at most 64 core cycles from a codeword's last byte into the
decoder to its first corrected byte out, without contention. The budget is:

=============================================  ======
step                                           cycles
=============================================  ======
finish the syndromes                           2
key-equation solver with load and unload       35
Chien pre-initialisation and Forney pipeline   6
codeword buffer read and output register       2
total                                          45
=============================================  ======

The 19 cycles left are margin for pipeline stages that timing closure adds. The
decoder unit bench measures the figure at the decoder's own ports for every
``CHIEN_PAR`` from 2 to 6. The top-level bench sees only ``rx_data`` and
``pkt_data``, so it removes the fixed latency of the units around the decoder,
as *Verification plan* defines; in the trial RTL the decoder took 44 cycles on
every codeword (decoder-rate run).

Throughput
~~~~~~~~~~

At line rate a codeword of 124 PMA words arrives every 124 x 1.6075 ns = 199.3 ns,
or 211.8 core cycles, with 216 data bytes: 1.02 bytes a core cycle. The decoder
accepts a codeword every 124 cycles when the input is back to back, because the
syndrome unit takes two symbols a cycle, the solver about 35 cycles and the Chien
stage 248/``CHIEN_PAR``, at most 124. AES gives 16 bytes every 11 cycles,
1.45 bytes a cycle, and only the payload of encrypted frames waits for it.
Because each keystream block starts at an XGEM payload (design review R1), the
shortest encrypted frame (8-byte header and 4-byte payload) costs one block, and
such frames arrive at most every 11.8 cycles at line rate, so AES keeps up with
any mix of frames and keys. The decoder-rate run carries clear and idle frames,
since encrypted payload at 1.74 bytes a cycle never comes from the PMA.

Backpressure from ``pkt_ready`` never reaches the decoder: the output FIFO drops
or truncates frames instead. The Chien stage waits only on AES, and a codeword
then waits in its buffer slot. Four slots cover the longest residence of a
codeword (124 cycles in, 35 in the solver and 124 in the Chien stage at
``CHIEN_PAR`` = 2).

That sizing leaves out the Chien stage's wait on AES. With encrypted
payload back to back at the decoder rate, above line rate, each codeword
stays about 24 cycles longer than the one before, and after about 11 such
codewords a codeword finds no slot and is dropped (run ``codeword-drop-1``).
The drop is passed on to the delineator, which ends the frame in progress at
the gap with ``pkt_error`` and discards the rest of that FS frame, as
*Sakhalin-DSTC interface*, *Packet output* gives it. At line rate AES keeps
up, key expansions included, so the waits do not add up and no codeword is
dropped.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 22 8 40

   * - use
     - macro
     - count
     - notes
   * - Port-ID attributes, 64K x 2 bits
     - fakeram7_256x256
     - 2
     - 33.25 x 84 um; no write mask, so a write is a read-modify-write
   * - codeword buffer
     - fakeregfile_128x64
     - 1
     - 8.36 x 33.6 um; separate read and write ports, both on ``core_clk``
   * - round keys, 8 contexts x 11 keys
     - fakeram7_128x64
     - 2
     - 16.72 x 21.6 um; low and high halves, address ``{context, round}``
   * - PLOAM mailbox, BWmap queue
     - fakeram7_128x64
     - 2
     - 16.72 x 21.6 um
   * - output FIFO
     - fakeram_256x64
     - 2
     - 16.72 x 42 um; even and odd banks

The macros total 8,716 um2. Each has its pins on one edge on M4, obstructs M1 to
M4 and has only a typical timing view, so its arcs carry a 10% derate and every
figure that rests on them is an estimate. The kit's behavioural models are stubs
or have other ports, so ``macros/models/`` holds our own, and each macro sits
behind a wrapper (``sram_attr``, ``sram_cwbuf``, ``sram_128x64``,
``sram_fifo``) that holds its enables off in test mode.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 941 ps
     - everything but the two sides below
   * - ``rx_clk``
     - 1607.5 ps
     - write side of ``rx_fifo``
   * - ``pclk``
     - 8 ns
     - APB side of ``apb_bridge`` and ``irq``

The clocks are asynchronous to each other. Every crossing goes through
``sync_2ff`` (levels and Gray pointers) or is data held stable under a
synchronised level (the rx FIFO words, the APB address and data), and is bounded
in the constraints by ``set_max_delay -ignore_clock_latency`` with the hold check
removed.

Each domain has its own ``reset_sync``: asserted asynchronously at the pin and
released on the domain's clock. Every other flop has a synchronous reset from
it, so every functional flop has a scan twin. A reset of one domain alone leaves
the others consistent: the rx FIFO holds both pointers at zero while either
``rx_rst_n`` or ``core_rst_n`` is active and the framer returns to hunt; the APB
bridge answers every access with ``apb_slverr`` while the core is in reset; and
``presetn`` alone clears only the bridge and ``irq``. The valid, ready and
interrupt outputs (``pkt_valid``, ``bwm_valid``, ``apb_ready``, ``apb_slverr``,
``irq``) are their registers gated with the domain's reset, so they fall with
the pin and not at the next edge. *Sakhalin-DSTC interface*, *Resets*, gives
each case.


Test
----

Scan uses eight chains: six on ``core_clk``, one on ``rx_clk`` and one on
``pclk``. No chain crosses a domain, so no lockup latch is needed. Flops are
swapped for their scan twins (SDFH) after the floorplan and stitched by location
after placement. The synchroniser flops with asynchronous assertion in
``reset_sync`` stay out of the chains. In ``test_mode`` the resets come straight
from the pins and the macros' enables are held off. Register banks with an
enable (solver, Chien stage, AES, syndromes) are gated by ICG cells that
synthesis infers, with their test enable on ``scan_en``.

Planned size
------------

The plan's estimate was about 56,500 instances at ``CHIEN_PAR`` = 4, against the
50,000 of the requirements. The first synthesis of the full RTL (hierarchical,
clock gates inferred, before placement removed the ABC buffers) counted:

=====================================  ========  ========
unit                                   estimate  synthesis
=====================================  ========  ========
``rs_kes``                             17,000    16,845
``rs_chien_forney``                    6,500     7,595
``aes_ctr`` with key schedule          10,500    15,682
``framer``, HEC decoders, ``rx_fifo``  7,500     about 4,500
``rs_syndrome`` and buffer control     3,500     about 3,000
``xgem_delineator``                    5,000     8,341
filter, FIFO, queues, APB, registers   5,000     about 11,500
total, with the nine macros            56,500    70,580
=====================================  ========  ========

The synthesis column is at ``CHIEN_PAR`` = 3; at 2 the total is about 1,200
lower and at 4 about 1,200 higher. We set ``CHIEN_PAR`` to 3, the lowest value
at which the top-level decoder-rate run meets its figures (at 2 it gave a
codeword interval of 127 cycles and a correction latency of 104). No value
comes near 50,000, so the planned size is corrected to about 70,000 instances;
nothing was cut or padded. The AES S-boxes (20 tables of about 450 cells), the
two header HEC decoders of the delineator and the frame-group table of the output
FIFO account for most of the growth. The locked ceiling of 100,000 cells still
holds. Placement, the clock tree and hold repair will add to the count.

Cell list
---------

The approved list is the kit minus every logic cell below unit drive (the
``xp`` drives), AOI and OAI cells with more than six inputs, and every SLVT flop,
latch and clock gate. ``flow/dont_use.py`` builds it from the kit's Liberty at
build time (218 cells) and ``DFFHQx4``, which has no scan twin, is barred too.
Scan flops and ICGs in RVT and LVT are allowed although the stock platform bars
them. Flops, clock gates and tie cells are LVT; synthesis may use SLVT logic
where a path needs it. ``scripts/cell_audit.py`` checks every netlist and
database that the flow writes against the list and reports the SLVT share
(limit 32%).

Floorplan
---------

The die is a 1.5:1 rectangle, wider than tall. ``flow/floorplan.tcl`` sizes it
from the synthesized netlist: the required utilization is the standard-cell
area over the core area less the macros, 56% at the floorplan, with flops
counted at the size of the scan twins that replace them just after. The height
is a whole number of row pairs and M4 tracks (a step of 4.32 um), is never less
than the east macro stack (84 um attribute macro, 21.6 um RAM and a 14 um strip
of rows between them), and has a 2.16 um margin above and below. The width then
gives the utilization on the 0.108 um site grid. The die width is fixed at 1.5
times the die height, and the side margins take what the core leaves, the east
one a column more where the remainder is odd. The die area is a locked goal of
the specification (at most 28,666 um2), which is this outline at 56% for the
frozen RTL.

Synthesis keeps the RTL's register names and state codes (run record
*Sign-off rtl check and register names*), which gives 10,060.7 um2 of cells
(scan twins counted) against 10,053.0 um2 at release-1, and 8,716.0 um2 of
macros. The derivation runs as follows:

=====================================  ===========================================
core area                              10,060.7 / 0.56 + 8,716.0 = 26,681.5 um2
core height                            sqrt(26,681.5 / 1.5) = 133.37, up to 31 x 4.32 = 133.92 um
die height                             133.92 + 2 x 2.16 = 138.24 um
core width                             26,681.5 / 133.92 = 199.24, on the grid 199.26 um
die width                              1.5 x 138.24 = 207.36 um
side margins                           (207.36 - 199.26) / 2 = 4.05, so 3.996 um west and 4.104 um east
=====================================  ===========================================

The outline is therefore a die of 207.36 x 138.24 um (1.5000:1, die area
28,665.4 um2) around a core of 199.26 x 133.92 um (26,685.9 um2), at 56.0%
utilization, as the floorplan step printed it on the netlist of commit 8619a29.
At release-1 the core was one column narrower (199.152 um) with both margins at
4.104 um. Before this change the side margins were equal, which made the die
207.468 um wide for the present netlist and broke the goal by 14.9 um2. The east
macro stack (119.6 um) is below the core height, so the utilization sets the
height.

The macros are placed by ``flow/macro_place.tcl`` from the data flow:

- The two attribute macros stand flush with the south edge in the east, facing
  each other across a 15 um channel that holds the lookup and read-modify-write
  logic. The west one is mirrored (MY) so that both pin edges face the channel.
- The output FIFO banks stand at the east edge with their pins facing west,
  10 um from the east attribute macro.
- The four 128x64 RAMs (BWmap queue, mailbox and the two key RAMs, east to west)
  stand flush with the north edge above them, and AES, the register file and
  the end of the delineator fill the strip between.
- The codeword register file stands flush with the south edge in the decoder
  area, in the west.

Every macro is flush with a core edge or at least 14 um from it, so no short row
loses its taps, and none is turned by 90 degrees. ``flow/pins.tcl`` puts the
PMA pins on the west edge with ``rx_clk`` among them, the packet and BWmap pins on
the east, APB, ``irq`` and the test pins on the north, and ``core_clk`` near the
middle of the north edge.

Power grid
----------

Signals route on M2 to M7, and M8 and M9 carry power only and are the block's
supply pins. ``flow/pdn.tcl`` builds M1 and M2 rails, an M5 and M6 mesh at a
5.4 um pitch that also crosses the macros' M4 supply pins, M7 straps only where
the stack from M6 to M8 needs them, and an M8 (10.8 um) and M9 (21.6 um) mesh.
The limit is 2% static drop on each rail (12.6 mV at 0.63 V) at the workload's
power plus 4 mW for each attribute macro and 1.5 mW for each other macro, about
80 mW in all. A hand estimate of the mesh gives about 5 mV; no IR analysis has
been run yet.

Constraints
-----------

The constraints are written by mode and then by clock and interface, in ps and
fF as the ASAP7 libraries use them: ``flow/constraints/dstc_func.sdc`` and
``dstc_shift.sdc``, with the derates shared in ``dstc_derates.sdc`` (5% early
and late on cells and nets, 10% on the macros, which have only a typical view).
Setup uncertainty is 3% of each period and hold uncertainty 8 ps. The port
budgets are 700 ps on ``rx_data``, 470 ps on the ``pkt_`` and ``bwm_`` outputs,
420 ps on the two ``ready`` inputs and 4.0 ns on APB and ``irq``, counted from
the mean clock arrival at the registers. In ``shift`` every clock runs at 10 ns
with ``scan_en`` and ``test_mode`` held at 1. Each crossing between the three
clocks is bounded by its own ``set_max_delay -ignore_clock_latency`` with the
hold check removed, and each has its reason beside it. The flow reads
``dstc_flow.sdc``, the functional file with ``scan_en`` and ``test_mode`` left
free, so that placement and repair also see the shift paths.

Clock trees and routing
-----------------------

The ``core_clk`` tree is built from the north-middle pin with LVT BUFx4 to
BUFx12 buffers, a BUFx12 root, and its wires estimated on M4 and M5, the layers
it is routed on. The SRAM clock pins are taken off the net before the tree is
built, and each then gets a copy of the nearest register leaf buffer that is
not behind a clock gate, fed from the same net and driving the pin alone, so
that the macros are clocked with the registers around them and not early on a
tree of their own. The tree builder balances each gated branch in itself but
places the 97 clock gates coarsely, so ``flow/cts_post.tcl`` then balances the
gates against the free tree: an early gate gets BUFx4 buffers in front of its
clock pin, and a late one is fed by a BUFx8 of its own from the net above its
tree buffer, past any chain of delay buffers, and goes back if that brought it
no nearer the mean. Port registers that arrive late get a copy of their leaf
buffer a level up (12 registers a copy) and early ones a buffer, because
sign-off allows them 5% of the period (47 ps at 941 ps) from the mean arrival
on ASAP7; the step aims at 30 ps to leave room for routing. No clock net may
drive more than 32 clock pins, and every net is checked and split behind BUFx8
leaves where it would. The constraints are
then read again with the tree built, and setup and hold are repaired at the
slow and the fast corner together, before detailed placement. Just before
that, ``flow/scan_reorder.tcl`` orders each scan chain along the built tree:
the chain keeps its flops and its first and last flop, and visits the tree's
leaves in a walk from the root, nearest flop first within a leaf. A shift path
between two flops of one leaf needs no hold buffer, whereas one between distant
leaves sees their arrival difference and the 5% derates on both unshared
branches. The ``rx_clk``
and ``pclk`` trees are built at their pins. ``flow/stage_report.tcl`` reports
the insertion delay and spread per clock, at all registers and at the port
registers, after each stage, since the sign-off figures count only registers.
Signals route on M2 to M7 and the clock on M4 to M7; global routing lowers the
capacity of M2 to M4 (0.55, 0.45 and 0.35) and of the layers above (0.15) to
push routes off the crowded low layers.

Last violations by ECO
----------------------

The routed database is not edited by hand. ``make flow-eco`` runs
``flow/eco.tcl`` on the final database and its extraction, with the
constraints read against the routed tree. Where hold needs no repair (the
ECO's hold margin is 0: the room comes from the flow's 15 ps before routing),
setup is repaired by swapping cells for their other threshold-voltage
flavours, which have the same footprint and pins, so no wire changes and the routed database goes to the final report and GDS as it
is. ``repair_timing`` only chooses those swaps: made inside it, a swap left
the swapped cell's nets without wires (run closure-2-eco). ``flow/eco.tcl``
writes them to a list, and ``flow/eco_swap.tcl`` applies them to the routed
database by odb in a session of its own and fails if any net of a swapped
cell has no wire (run closure-3). Otherwise the ECO adds and resizes cells, legalizes only those, removes
the wires of every changed net and routes them again incrementally, and
``flow/eco_run.sh`` tries again with the nets of pins that the router found
without an access point (DRT-1231). The ECO's output is the database that
sign-off, the views and the project's own checks read.

Release 1.1 ECO
---------------

This section describes release 1.1 as it was built at commit 992ff8c. From
release 1.2 on, ``rtl/`` carries the change and the design is laid out anew,
so the ECO's scripts and patch stay in the tree outside the build.

Release 1.1 added ``COUNTER_CLEAR`` (*Sakhalin-DSTC interface*, *Registers*)
as a functional ECO on release 1.0's signed-off database, the swap path's
output, the way a late change is made before tape-out. Release 1.0's
``rtl/`` and ``tb/`` stay as they are, and so do the scripts that build its
database. The change to RTL, model, cases and testbench is
``eco/release_1_1.patch``, which ``make release11-sources`` applies to a copy
in ``build/eco/src``. The patched RTL is synthesised by release 1.0's script
and settings (``make release11-synth``), and that netlist is what the
sign-off command's ``equiv`` compares the ECO's netlist with.

In the RTL the change is one term: a counter whose clear bit is one adds its
increment to zero instead of to its value. The ECO makes the same change by
query in release 1.0's netlist (``flow/release11_edit.tcl``). It finds the
416 counter flops of the register file and the bridge's request, write,
address and write-data flops, decodes a write to 0x03C from the latter, and
puts an OR gate between each counter flop's QN and the counter's own
next-state logic, so that a clearing counter enters that logic as zero. Gates
of that logic that also feed the read data are cloned, because the read data
must still see the counter. The query counts 94 of them in release 1.0's
netlist. No flop is added, so scan keeps its chains; the new logic lies
between scan flops of the chains and is tested by capture through them.

The new cells are legalised with release 1.0's cells locked, in sites that
only fill held. All fill is taken out for that and placed again by the same
command as in the flow, which names fill by row and site, so that fill comes
back under its own name and place wherever no new cell stands. Only the
changed nets are routed, in a window of the die (``flow/eco_route.tcl``),
since a routed ECO on the whole database did not converge (run
closure-2-eco). In the window, nets that are not routed are held as
special wiring with all their shapes, the router's patches included. A rule
check of the database around the change then names any held net that still
lies too close to a routed one, and a second round routes those too. The
run record of release 1.1 gives the cause, the fix and what is left.

The ECO's sign-off configuration, ``signoff/dstc_release11.toml``, keeps
ports, pins, pin order, outline, placement and clock tree of release 1.0's
database, and bounds the ECO's size by these goals:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - figure
     - bound
     - derivation
   * - ``cells_moved``
     - 0
     - no cell of release 1.0 moves; the new cells take sites of fill only
   * - ``cells_added``
     - 550
     - 4 decode terms, their AND and its inverse (6), one clear gate per
       counter (13), one OR gate per counter bit (416) and the 94 shared gates
       cloned make 529; 21 more (4%) leave room for buffers that a repair of
       the new nets may need
   * - ``nets_rerouted``
     - 1,800
     - the edit changes 1,066 nets (529 new, the rest the counter values and
       the nets that lost or gained a load). Nets whose wires on M1 or M2
       cross a new cell's pins are routed with them: 406 beside 858 changed
       nets (47%) on a test change of the same kind, which gives about 1,570.
       The second routing round routes again the held nets that the rule
       check names beside routed ones, and the nets over cells whose every
       net is then routed: 141 more in run ECO-6, about 1,710 in all. The
       bound was 1,600 before the second round was added. With the held
       nets' patches kept in the window (run ECO-8), the rule check named 2
       held nets and the second round routed 72 more, 1,606 in all

Levels
------

The design is one flat level, ``dstc``, with no hardened partition. Every
timing path is inside the one database that sign-off times, so there is no flat
timing across a hierarchy to add to its figures.

RTL freeze
----------

Release 1.0's RTL was frozen at commit 1113b93. Release 1.3's RTL is that of
commit 9df5204: release 1.1's counter clear, release 1.2's repairs of the
framer's superframe check, the dropped-codeword gap, frames cut at the
trailer, outputs in reset, failed codewords above t and round-key writes
during expansion, and release 1.3's PON-ID check in the framer. The
first full pass to GDS (run ``route-2``, RTL 52e22e6) asked for no change of
structure: setup and hold were met by the flow, and the gate-level runs of the
bench passed on the synthesized netlist. One change came from a failing test:
the trailer run showed that a frame cut short at the FS trailer ended with two
words where the interface gives one, and ``out_fifo`` was corrected in 1113b93.
From here on, an RTL change needs a reason from a report, a review or a failing
test, written in its commit message, and brings coverage and the whole sign-off
run again.
