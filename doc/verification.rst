Verification plan
=================

The reference model in ``model/`` is a bit-exact Python description of the data
path. Its generator (``model/generate.py``) builds each test case from a fixed seed:
it writes the FS frames, encrypts, encodes, scrambles and frames them, adds the
errors, and then runs the model's own receive path over the PMA stream to produce
the expected outputs. The generator fails if the receive path does not return
what was built. The top-level testbench (``tb/dstc_tb.sv``) drives the case's PMA
stream and APB set-up into ``dstc`` and compares the ports with the expected
files. It is written from the specification, not from the RTL.

Case files
----------

Each case is a folder ``tests/cases/NAME/``. Every file is text for
``$readmemh``, one value per line, written by the generator and marked as
generated in ``tests/cases/README.rst``. Counts come first so that the bench
needs no file sizes.

``info.hex``
   Line 0: number of PMA words. Line 1: number of expected packet words.
   Line 2: number of expected BWmap beats. Line 3: number of APB set-up
   operations. Line 4: FRAME_CW. Line 5: number of XGEM frames sent (not idle,
   accepted by the filter, not dropped by the output FIFO). Line 6: number of
   codewords. Line 7: number of expected PLOAM words (32 bits). Line 8: the PMA
   word index at which the first PHY frame in sync starts. Further lines are case specific and described in
   the README.

``rx.hex``
   The PMA stream, one 16-bit word per line in time order (``rx_data``).

``apb.hex``
   Set-up operations before traffic, 45 bits each: ``{write, addr[11:0],
   data[31:0]}``. A read (write = 0) expects ``data``.

``pkt.hex``
   Expected packet words in order, 112 bits each: ``[63:0]`` data (bytes beyond
   ``pkt_bytes`` in the last word are zero), ``[79:64]`` Port-ID, ``[82:80]``
   bytes, ``[83]`` eof, ``[84]`` error, ``[85]`` last fragment, ``[86]`` the
   word's last byte lies in the codeword after its first byte, ``[87]`` the
   word's first byte is among the first 8 data bytes of its codeword,
   ``[90:88]`` on the last data word of a frame cut at the FS trailer inside
   a packet word, the bytes of it before the trailer (0 on other words),
   ``[91]`` on a frame's last word, it is an added word of zeros
   (``pkt_bytes`` free), ``[92]`` on that word, the frame touched no failed
   codeword, so its data is exact, ``[95:93]`` zero,
   ``[111:96]`` the index of the codeword that holds the
   word's first byte (codewords counted from 0 at the first codeword of the
   stream). Bits [87:86] serve only the figures, and bit [86] also the rule
   for dropped codewords.

``bwm.hex``
   Expected BWmap beats, 65 bits: ``[63:0]`` allocation, ``[64]`` sof.

``ploam.hex``
   Expected PLOAM messages as 32-bit words, 12 per message, in order.

``cw.hex``
   For each codeword, the PMA word index of its last word.

Figures
-------

The bench prints these lines, which the locked limits hold as goals. It sees only
the ports, so every figure is defined there. Core cycles are counted at the
rising edges of ``core_clk``. A PMA word is sampled at the ``rx_clk`` edge after
it is driven, and that edge is given the count of the last ``core_clk`` edge
before it. A packet word is given the count of the edge at which it is
transferred. A codeword's first packet word is the first one whose first byte
lies in that codeword (``pkt.hex`` bits [111:96]).

=================================  ====================================================
line                               measured as
=================================  ====================================================
``FIGURE lost_frames N``           sustained run: XGEM frames of the case that were not
                                   delivered whole and correct
``FIGURE sustained_cycles N``      sustained run: core cycles from the sampling of the
                                   first PMA word to the last ``pkt_`` or ``bwm_``
                                   transfer
``FIGURE codeword_interval N``     decoder-rate run: for each PHY frame in sync, the
                                   mean interval between the first packet words of its
                                   consecutive codewords, rounded up; the worst over
                                   the PHY frames
``FIGURE correction_latency N``    decoder-rate run: the worst count from the sampling
                                   of a codeword's last PMA word to its first packet
                                   word, less A and B, over the codewords whose first
                                   packet word is the first word of a frame and starts
                                   within the codeword's first 8 data bytes, where the
                                   frame before ends in an earlier codeword, with
                                   ``pkt_ready`` high in between
``FIGURE keystream_interval N``    sustained run: the worst count between consecutive
                                   16-byte blocks of one frame, over pairs of blocks
                                   that lie in one codeword and hold no frame's last
                                   word, with ``pkt_ready`` high in between
=================================  ====================================================

The codeword interval of a PHY frame is ``(t_last - t_first) / (n - 1)``, where
``t_first`` and ``t_last`` are the first packet words of the first and the last
codeword of the frame that have one, and ``n`` counts the codewords from the one
to the other. The mean is the rate at which the decoder accepts codewords. The
interval of a single pair is skewed by where each codeword's first packet word
sits, so it is printed for diagnosis only.

The decoder-rate case places a header in the last 8 bytes of every codeword
but the last of each PHY frame, so most codewords qualify. The conditions keep
out words that wait for anything but the pipeline: a word later in the
codeword leaves later by its position, and a frame's first word can wait
behind the last word of the frame before, which waits for the status of the
codeword that holds its last byte.

The correction latency excludes the fixed latency of the units around the
decoder, which the specification sets at A = 9 and B = 15 core cycles. A runs
from the sampling of a codeword's last PMA word to its last word at the decoder
input, through the rx FIFO and the framer. It is 8 or 9 cycles with the phase of
``rx_clk``. B runs from the decoder's first data beat of a codeword to that
beat's first byte at ``pkt_`` when nothing stalls, through the delineator, the
filter, AES and the output FIFO. It is 14 or 15 cycles.

A block of a frame is two packet words, and its time is the transfer of its last
word. A word can begin in one codeword and end in the next, so a pair of blocks
also needs the word after it to lie in the same codeword. The case files do not
say which frames are encrypted, so the keystream interval is taken over every
frame. This can only raise it, because clear words pass AES at one a cycle.
Blocks that hold a frame's last word are left out, because that word waits for
the status of its codewords.

Resets
------

The interface gives what a reset of one domain alone does (*Sakhalin-DSTC
interface*, *Resets*), and no port may accept a transfer while the logic behind
it is in reset. In every run ``pkt_valid`` and ``bwm_valid`` are checked at every
``core_clk`` edge at which ``core_rst_n`` is low, and ``apb_ready`` and ``irq``
at every ``pclk`` edge at which ``presetn`` is low, from the first edge after the
pin falls ("pkt_valid ..., bwm_valid ... while core_rst_n is low", "apb_ready
while presetn is low", "irq high while presetn is low"). A ``pkt_`` or ``bwm_``
transfer at an edge with ``core_rst_n`` low is an error ("``pkt_`` transfer at a
core_clk edge with core_rst_n low"). At power-up the resets fall before the
first clock edge, and the four outputs must then be 0 ("... after core_rst_n
fell at power-up, before the first core_clk edge"). Verilator starts every
register at 0 unless ``+verilator+rand+reset+2`` is given, so the power-up check
acts only with random starts, as in the sign-off command's gate-level runs. The resets run (``+test=resets``) applies each of the three
resets alone while PHY frames arrive at line rate, each after an odd number of
APB accesses, so that a replayed or invented access would show. The order of events is given
in the testbench's own document (*Top-level testbench*, *Runs*). The table names
the check that covers each case, by the text of its error line in
``tb/dstc_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - reset
     - alone in mid-traffic
     - access in the first cycle after the release
     - transfer refused in reset
   * - ``presetn``
     - In the first PHY frame in sync, just after a ``PLOAM_RELEASE`` write,
       with ``irq`` high. The next PLOAM must arrive whole ("PLOAM messages
       ... were not delivered"), ``apb_ready`` and ``irq`` must stay low
       ("apb_ready while presetn is low", "irq high while presetn is low") and
       ``irq`` must return ("irq did not return after presetn"). Then once
       more, just after ``apb_ready`` rises for a read, with ``irq`` high.
     - A read of ``IRQ_ENABLE`` must return the old value without
       ``apb_slverr`` ("IRQ_ENABLE reads ... after presetn alone"). A
       ``PORT_ID_INDEX`` write in the first cycle after a second ``presetn``,
       during the table clear, must take effect ("PORT_ID_INDEX written after
       presetn during the table clear").
     - A write of ``IRQ_ENABLE`` held for nine cycles while ``presetn`` is low
       must get no ``apb_ready`` and must not change the register (the two
       checks before).
   * - ``core_rst_n``
     - After the last-fragment pair, just after a write of ``FRAME_CW``, between
       two edges with ``pkt_valid``, ``pkt_ready``, ``bwm_valid`` and
       ``bwm_ready`` high.
       ``pkt_valid`` and ``bwm_valid`` must be low ("pkt_valid ..., bwm_valid
       ... while core_rst_n is low"), frames may be lost only in the reset
       window, and payload must return within a PHY frame after it ("no frame
       delivered within a PHY frame after the core_rst_n window").
     - A read of ``FRAME_CW`` must return 627 without ``apb_slverr`` ("FRAME_CW
       reads ... in the first cycle after core reset"), and ``CONTROL``,
       ``IRQ_ENABLE``, ``SYMBOLS_CORRECTED`` and ``PLOAM_STATUS`` their reset
       values.
     - A write and a read must end with ``apb_slverr`` ("APB write while
       core_rst_n is low ended without apb_slverr"), and the write has no
       effect (the read after the release). No frame whose PMA words all came
       while ``core_rst_n`` was low may arrive ("frame ... arrived, although
       all its PMA words came while core_rst_n was low").
   * - ``rx_rst_n``
     - For 48 ``pclk`` cycles (about 240 PMA words) after the core reset's
       window. Payload must return within a PHY frame after the window ("no
       frame delivered within a PHY frame after the rx_rst_n window").
     - A read of ``FRAME_CW`` and one of ``IRQ_ENABLE`` must return the values
       written before ("FRAME_CW reads ... after rx reset", "IRQ_ENABLE kept
       through rx reset"). ``rx_data`` has no handshake, so the rx side's own
       first words are judged by the return of sync in the column before.
     - No frame whose PMA words all came while ``rx_rst_n`` was low may arrive
       (the same check as for the core reset). The run fails if no frame lies
       wholly within the reset, so the check cannot pass by having nothing to
       judge.

After the three resets the same run writes ``CONTROL[0]`` low and high again three
times, early in codeword 1 of an FS frame that opens with a long BWmap, with
PLOAMs across codewords 1 and 2, or with a 700-byte payload. ``STATUS[1:0]`` must
read hunt while it is low ("STATUS[1:0] reads ... with CONTROL[0] low"), frames
may be lost only up to the second PHY frame after the write, and a frame in that
window that differs from the expected one must end with ``pkt_error`` ("a frame of
... that was cut short ended without pkt_error").

In the resets run on the frozen RTL (1113b93) with the bench of 1e9d35b, four
frames lie wholly within the rx reset and one within the core reset, and none of
them arrives::

   RESET core_rst_n: 1 frames held wholly in PMA words 2790 to 2984, 0 of them delivered
   RESET rx_rst_n: 4 frames held wholly in PMA words 6597 to 6841, 0 of them delivered
   RESET core_rst_n: first codeword delivered after the reset 30
   RESET rx_rst_n: first codeword delivered after the reset 70

The write in ``presetn`` and the frames held in the rx reset were added to the
run for this table. Both checks were seen to fail on scratch copies of
``rtl/dstc.sv`` under ``build/``. With the rx FIFO's ``rx_rst`` tied low, the
four frames arrive and the run fails with "frame 123 arrived, although all its
PMA words came while rx_rst_n was low". With the APB bridge's ``apb_rst`` tied
low, the write in reset is answered and taken ("apb_ready while presetn is low",
"IRQ_ENABLE reads 0000001f after presetn alone, expected the old value
00000004").

Counter clear
-------------

``COUNTER_CLEAR`` clears the counters of its one bits, and an event in the cycle
of the clear is counted after it (*Sakhalin-DSTC interface*, *Registers* and
*Shared resources*). The model applies the same rule, and the counter_clear run
(``+test=counter_clear``) checks it at the ports: every counter non-zero and then
cleared by halves, a write of zero, counters that keep counting beside cleared
ones, a clear one core cycle before, in and after the count of a corrected
codeword, a clear during sustained corrections, and clears during and in the
first ``pclk`` cycle after a core reset. The testbench's own document gives the
sequence (*Top-level testbench*, *Runs*), with the way the bench places a clear
in the cycle of a count without seeing inside ``dstc``.

The run was seen to fail on scratch copies of ``rtl/regfile.sv`` under
``build/``, and passes on the RTL:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - copy
     - first error
   * - the clear wins over the event of its cycle
     - "CW_CORRECTED and SYMBOLS_CORRECTED read 0 and 0 after a clear 0
       cycle(s) from the count of codeword 378, expected 1 and 9"
   * - the clear ignored
     - "counter 040 reads 111 after a clear of 1555, expected 0"
   * - bit n + 1 clears counter n
     - "counter 040 reads 111 after a clear of 1555, expected 0", then
       "counter 044 reads 0 after a clear of 1555, expected 1"
   * - the bench's ``CLEAR_ALIGNMENT`` one less (113), on the RTL
     - "... read 1 and 14 after a clear 1 cycle(s) from the count of codeword
       382, expected 0 and 0"
   * - ``CLEAR_ALIGNMENT`` one more (115), on the RTL
     - "... read 0 and 0 after a clear 0 cycle(s) from the count of codeword
       378, expected 1 and 9"

In ``scripts/run_bench.sh`` on the patched RTL the counter_clear run simulates
for about 3 s, and the twelve runs of ``design.json`` together for about 20 s.
On the patched copy, with the counter_clear run among the twelve, the sign-off
command's coverage check reads 99.77% of lines (1,770 of 1,774) and 99.52% of
branches (837 of 841), and its mutants check catches 27 of 30 (2 more proved
equivalent, 1 set aside) and 17 of 20 in control logic (run
``release11-func``). One mutant of that draw lies in the new clear term and is
caught. The figures below are release 1.0's.

The same run ends with a gap part of five PHY frames in which encrypted payload
behind a header in the last 8 bytes of every codeword but the last, with 16 symbol
errors in every codeword, comes faster than AES takes it at the decoder rate, so
codewords find no decoder buffer slot (*Packet output*). From the gap part's first
codeword on, each frame must arrive whole or cut at the gap with the added word,
and nothing more of its FS frame; ``CW_DROPPED`` must count and frames must be cut
(*Top-level testbench*, *Runs*). On the RTL of commit 0541346 the run fails there
with a frame at full length, wrong data and ``pkt_error`` low ("packet mismatch
across dropped codewords (neither whole nor cut at a gap, pkt_error 0 on the last
word), received frame of 25 words (Port-ID 0c01) against expected frame 877 of 25
words ...: first difference at word 0"), 88 errors, ``CW_DROPPED`` 14. On the
present RTL it passes: 5 codewords dropped, 5 frames cut at the gap and 35 lost
behind them, 2.1 s in ``scripts/run_bench.sh``, where the sixteen runs of
``design.json`` take 16.7 s together.

Superframe counter, failed locators and key expansion
-----------------------------------------------------

Three runs cover the framer's check of the received superframe counter
(*Sakhalin-DSTC interface*, *PMA input and frame sync*), codewords that fail with a
register length above t (*Packet output*), and AES while key expansions follow each
other (*Shared resources*). The split_sync run takes the first in its PHY frames
10 to 32, the errors run the second in its last 9, and key_churn the third. The
testbench's own document describes them (*Top-level testbench*, *Runs*), and the
cases' README gives how their streams are drawn. The expected files of split_sync
come from the model, which leaves sync at the second correctable SFC in a row that
disagrees with the local counter. The model's self-test was seen to fail on a
scratch copy of the model without that rule ("sync lost at the second disagreeing
SFC, then pre-sync and sync"), and so was the generator's own check ("PHY frames
received in sync [1, 2, 3, 4, 5, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 20, 21, 22,
23, 24, 25, 26, 28, 29, 30, 31, 32] differ from the plan [1, 2, 3, 4, 5, 8, 9, 10,
11, 12, 15, 16, 17, 20, 21, 24, 25, 26, 28, 31, 32]").

Each run was seen to fail on the RTL of commit 0541346:

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - run
     - errors on the RTL of 0541346
     - seconds
   * - errors
     - "expected frame 120 (Port-ID f310, 1 words, codewords 41 to 41) was not
       delivered" and the 11 frames after it in that FS frame, "XGEM_HEC_ERRORS
       reads 2, expected 1"
     - 0.8
   * - split_sync
     - "CW_CORRECTED reads 35, expected 61", "SYNC_LOSSES reads 2, expected 5",
       and no frame after the counter jump arrives until the missed PSyncs,
       nor after the miscorrected SFC (108 of 183 lost)
     - 1.5
   * - key_churn
     - "CW_DROPPED reads 1, expected 0", then a frame with wrong data and
       ``pkt_error`` low ("packet mismatch, received frame of 1 words (Port-ID
       9601) against expected frame 3085"), 636 of 3,766 frames lost
     - 1.5

On that RTL the framer stays in sync with a wrong counter after the jump, and only
the missed PSyncs of the next scenario bring it back, so the last scenario of
split_sync is not reached there in sync with the right counter. Scratch copies of
the case with the earlier scenarios made plain traffic (same PMA word positions, so
the rx reset loses the same words) fail there on their own: without the jump,
"SYNC_LOSSES reads 2, expected 4" (59 of 218 frames lost), and without the jump and
the miscorrected SFC, "SYNC_LOSSES reads 1, expected 2" (32 of 294 lost). Both
copies pass on the repaired RTL. Without the ``KEY_CONTEXT`` writes, the key_churn
case passes on the RTL of 0541346 (run as an ordinary case with random
``pkt_ready``), so its failure comes from the key expansions.

On the repaired RTL the three runs pass, and in split_sync ``SYNC_LOSSES`` read 5
and ``PSBD_HEC_ERRORS`` 0 before the PON-ID scenarios were added. Placed one word
earlier or two later, the same rx reset does not lose exactly 508 words, and the
run then fails only with "PSBD_HEC_ERRORS reads 2, expected 0", while every frame
still matches.

PON-ID check
------------

In sync the framer compares each correctable received PON-ID with the stored one,
and the second mismatch in a row is a loss of sync (*Sakhalin-DSTC interface*,
*PMA input and frame sync*). The split_sync run covers this in its PHY frames 33
to 47 with two scenarios. In the first, sync is confirmed by a PON-ID structure
with four bit errors that the HEC corrects to another PON-ID, so the descrambler
seed is wrong. In the second, the OLT changes its PON-ID while the framer is in
sync. In both the framer must leave sync at the second disagreeing PON-ID and
take the line's PON-ID at the next acquisition, and every frame after that must
arrive. The bench also reads the stored PON-ID while the framer is in sync on the
miscorrected one, and again at the end (*Top-level testbench*, *Runs*). On a
scratch copy of the model without the PON-ID compare the generator's own check
stops with "PHY frames received in sync [..., 33, 34, 37, 38, 39, 40, 41, 42, 43,
44, 45, 46, 47] differ from the plan [..., 33, 34, 37, 38, 41, 42, 43, 46, 47]",
which also ends the self-test. Given the case's seeds directly, the self-test's
own check fails as well ("sync lost at the second disagreeing PON-ID, then the
line's PON-ID taken again").

On release 1.2's RTL (commit 52afa81) the framer stored the PON-ID at acquisition
and never compared it. There the run fails with 74 errors, among them:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - error line
     - cause
   * - "SYNC_LOSSES reads 6, expected 8"
     - no loss of sync at a disagreeing PON-ID
   * - "CW_UNCORRECTABLE reads 63, expected 31"
     - every codeword from frame 37 on is descrambled with the miscorrected
       PON-ID and fails
   * - "APB read of 018 (PON_ID_LOW at the end) returned 5662eac9, expected
       aa1f01dd"
     - the miscorrected PON-ID is still stored at the end
   * - "expected frame 206 (Port-ID 0401, 3 words, codewords 164 to 164) was
       not delivered", and the 52 frames after it
     - 53 of 259 frames lost

The framer stays in sync on the miscorrected PON-ID to the end of the stream,
so the OLT's change is not reached there with the right PON-ID. A scratch copy of
the case with the PON-ID structure of frame 37 left clean (same seeds and PMA
word positions) fails there on the change alone, with "SYNC_LOSSES reads 6,
expected 7", the old PON-ID read at the end and 26 of 309 frames lost. On the RTL
of commit 9df5204 both pass, and split_sync reads ``SYNC_LOSSES`` 8 and
delivers all 259 frames. The two new reads were seen to fail on scratch copies of
the case: with line 26 of ``info.hex`` four PHY frames later, the read finds the
line's PON-ID, and with the stream cut 100 words into frame 45, ``STATUS[1:0]``
reads pre-sync at the end. The 15 frames add about 0.3 s to split_sync in
``scripts/run_bench.sh``, where the twelve runs take about 15 s together.

The framer's unit bench (``tb/unit/run_framer.sh``) covers the parts of the
rule that split_sync does not reach, in PHY frames 94 to 118 after its
in-service frames, where each PHY frame carries its own PON-ID. Single
disagreeing PON-IDs, each followed by one that agrees, keep sync and every
frame. A disagreeing PON-ID, an uncorrectable one and a second disagreeing one
lose sync at the second, and its frame is lost. An SFC and a PON-ID that
disagree in the same PHY frame keep sync, because the two counts are separate.
An OLT change of the PON-ID in bit 50 alone, which leaves the descrambler seed
as it was, loses sync at the second PHY frame, and the next acquisition stores
the new PON-ID. On the framer of release 1.2 the bench fails with 7 errors,
among them "frame 104 delivered 2 codewords, expected none" and "after the
PON-ID change: PON-ID 5a3c17e920b4d, expected 1a3c17e920b4d". The two cases
that keep sync pass there, since that framer has no compare. They fail on
scratch copies of the present framer in which an agreeing PON-ID leaves the
count set, or in which the SFC count also counts toward a PON-ID loss. The
bench now simulates 430 us in about 3 s, after a build of about 43 s.

Project checks
--------------

Besides the sign-off command, the project runs a few checks of its own. Each was
seen to fail once on a bad input, made in a scratch copy under ``build/``.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - check
     - what it holds
     - bad input that made it fail
   * - ``model/selftest.py``
     - the model against FIPS-197 vectors, the code generators, round trips,
       the counter clear rule, the framer's checks of the received SFC and
       PON-ID
     - one byte of the C.1 expected value changed; a clear that wins over the
       event of its cycle; bit n + 1 clearing counter n; a framer that ignores
       a disagreeing SFC or PON-ID
   * - ``model/generate.py`` (its own check)
     - the model's receive path returns what was built
     - one more bit flipped in a codeword that already had 16 errors
   * - ``scripts/four_state_reset.sh``
     - no control output unknown after reset (Icarus, four states)
     - a top with ``irq`` left unconnected; the old ``bwm_sof`` without reset
   * - ``tb/unit/run_*.sh``
     - each unit against its own reference
     - corrupted expectations and hand-made RTL faults in copies
   * - ``scripts/cell_audit.py``
     - every netlist against the approved list, SLVT share at most 32%
     - one ``INVxp33`` in a netlist copy; every RVT cell made SLVT (73%)
   * - ``scripts/ci_place_checks.tcl``
     - no unconstrained endpoint, no constraint matching nothing, legal
       macros, every supply pin connected
     - a misspelt port in the SDC, an overlapping macro, a disconnected VDD
   * - ``scripts/floorplan_check.tcl``
     - utilization, aspect, pin sides, macro orientation and edge distance,
       routing layers, scan flops swapped
     - ``rx_data[0]`` moved to the east edge; the codeword buffer turned R90
   * - ``scripts/scan_shift_sim.py``
     - a pattern shifted through every chain comes out after the chain's
       length, inverted by its QN stages
     - a chain cut at one stage; ICG test enable tied low; an ``rx_clk`` flop
       on a ``core_clk`` chain
   * - ``scripts/clock_report.tcl`` (``make clock-report``)
     - clock insertion delay and skew per clock and corner, at all registers
       and at port registers, one corner a session; fails on a missing file,
       no parasitics read, or a clock that reaches no register
     - a SPEF path that does not exist; a SPEF naming only a foreign net; an
       extra clock on ``scan_en``
   * - ``scripts/write_views.tcl``, ``write_timing_views.tcl`` (``make views``)
     - every hand-off view is written and not empty; the LEF has VDD and VSS
       as pins on M8 and M9; each Liberty model has setup, hold and
       clock-to-output arcs for every budgeted port against its clock
     - a missing SPEF; an expected view that nothing writes; the floorplan
       database (no supply pin); an extra input delay on ``test_mode`` (no arc)
   * - ``scripts/write_top_sdc.tcl``
     - the stand-alone SDC for the SoC top takes only commands it knows
     - a ``set_input_transition`` in the mode's constraints
   * - ``scripts/cell_audit.py`` through ``make audit``
     - every netlist and database of a build and the views' netlist, with the
       count of cells off the list
     - a netlist copy with one ``INVxp33`` (one cell off the list)
   * - ``scripts/ci.sh``, a miss listed in ``signoff/pending``
     - a failing step counts as open only when its own name is listed and it
       exited with 1 (the miss itself); exit 2 (a check that did not run or
       finish) always fails. ``make signoff`` (``scripts/signoff_all.sh``)
       applies the same rule
     - a pending file whose only key (``chien-parx``) starts with the step's
       name: the step counted as failed; a step whose name is not listed; a
       scratch copy with ``CHIEN_PAR`` = 6 broken (step ``chien-par-6``
       failed) and one with a case file of the codeword_gap run removed
       (``codeword-drop`` exit 2, failed although listed)
   * - ``scripts/chien_par.py`` (``make chien-par``, ``chien-par-2`` and
       ``chien-par-6``, in CI one step for each value)
     - the top-level decoder-rate figures at other values of ``CHIEN_PAR``
       against the locked limits; exits 1 when a figure is over its bound,
       and 2 on a missing figure, a failed run or a value that does not build
     - ``CHIEN_PAR`` = 2 (interval 127, latency 104); a value that does not
       build; a run result without its latency line
   * - ``scripts/rs_gf_tables.py --check``
     - the GF tables in ``rtl/rs_gf_pkg.sv`` equal the generator's
     - the tables before they were regenerated
   * - ``scripts/compare_routing.py`` (release 1.1's route stage, built at
       992ff8c)
     - no net outside the ECO's routed list differs in routing from release
       1.0's DEF, and every routed net exists in both
     - an empty routed list (every changed net then counts as outside it)
   * - ``scripts/eco_window_test/run.sh`` (``make eco-window-test`` at
       992ff8c, where release 1.1's window route is built)
     - the ECO's window route on the flow's own small design (gcd, 19
       buffers added): no finding of the router's rule check names both a
       routed net and a held one; fails on a finding it cannot parse
     - the window script of run ECO-7, which left the held nets' patches out
       of the window: 3 findings (corner spacing) between routed and held
       nets
   * - ``scripts/codeword_drop/repro.sh`` (``make codeword-drop``, in CI)
     - the gap part of the testbench's counter_clear run, and the same rule on
       the reproduction's case from its first codeword in sync
       (``+gap_from_word``): every frame arrives whole or cut at the gap with
       the added word, and nothing more of its FS frame (*Top-level
       testbench*, *Runs*); and no XGEM frame arrives with wrong data and
       without ``pkt_error`` when the decoder drops codewords (decoder rate
       with sustained encrypted payload, and line rate, each with and without
       ``pkt_ready`` held low). Exits 1 when a run broke the rule, 2 on a
       run that does not finish or a trace it cannot read
     - release 1.0's RTL itself: 3 frames with wrong data and no
       ``pkt_error`` in each decoder-rate run (run ``codeword-drop-1``); the
       pass path is seen in the line-rate runs and in a FRAME_CW 16 variant
       whose drop falls on an FS frame's last codeword
   * - ``tb/mutants/prove.py``
     - a surviving mutant changes no output from a start of zeros (92, 96 and
       107 of the release-1 draw, *Mutant check*, *Proofs of the three
       survivors in control logic*); on release 1.2's RTL 96 and 107 are
       proved, and 92 is not (outputs differ in frame 8)
     - the frame position one word late, the table index's lowest bit
       inverted, ``s0_sof`` taken from the end-of-frame flag

Coverage
--------

Coverage is measured by the sign-off command over all runs of ``design.json``
together, on the RTL. It counts lines and branches (both arms of every ``if`` and
``?:``, every case item), each module once however often it is instantiated, and
requires 90% of each. The figures below come from::

   signoff run signoff/dstc.toml --only design,bench,coverage --out build/signoff/cov_work -j 4

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - runs
     - lines
     - branches
   * - the first eight runs, before the contention case had its last three
       PHY frames
     - 95.15% (1688 of 1774)
     - 94.41% (794 of 841)
   * - the ten runs of ``design.json``
     - 99.49% (1765 of 1774)
     - 99.29% (835 of 841)
   * - the eleven runs, trailer run included, on the frozen RTL (run
       ``release-1``)
     - 99.77% (1769 of 1773)
     - 99.52% (835 of 839)

The overflow run, the ``CONTROL[0]`` writes of the resets run and the last frames
of the contention case were added for the points that the first eight runs left out: truncation and
drops in the output FIFO, the BWmap queue and the mailbox when full, BWmaps,
PLOAMs and split headers in failed codewords, FS frames without a BWmap, a
missed PSync in pre-sync, ``CONTROL`` and ``SFC_LOW``/``SFC_HIGH``, FS frames
that end early in a BWmap, a PLOAM or a payload, and table writes that wait
behind lookups. The eleven runs together simulate for about 22 s in
``scripts/run_bench.sh``.

The command can exclude a point with a written reason (``[[coverage.exclude]]``
in the sign-off configuration). No exclusion is set, so the figures count every
point. These stay uncovered:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - place
     - reason
   * - ``rtl/out_fifo.sv:454``
     - default item of the reader's state case. The six states leave two codes
       of the state register that no transition leads to.
   * - ``rtl/reset_sync.sv:20``
     - ``test_mode`` arm. Every run holds ``test_mode`` at 0, because it
       switches the macros off.
   * - ``rtl/rs_cw_buffer.sv:75``
     - a first word while a codeword is still arriving. The framer delivers
       every codeword that it starts whole, also when sync is lost or
       ``CONTROL[0]`` falls, so no input makes a short codeword.
   * - ``rtl/rx_fifo.sv:94``
     - a write while the rx FIFO is full. The core reads a word in every cycle
       in which one is present, and ``rx_clk`` is never faster than
       ``core_clk``, so the FIFO never fills.

The trailer run, added after these figures, reaches the two lines of
``rtl/xgem_delineator.sv`` (575 and 601) that were left: a frame that runs into
the FS trailer. It failed on the RTL of commit 52e22e6, which delivered the
delineator's word of zeros as a data word without ``pkt_eof`` (as keystream
when the frame was encrypted) and then the added word with ``pkt_eof`` and
``pkt_error``, where the interface gives one added word. A frame cut short by a
lost codeword ended the same way. The output FIFO now stores the status word in
place of that zero word, and the trailer run passes. The resets run requires only
that a frame cut by a ``CONTROL[0]`` write ends with ``pkt_error``.

The trailer case later gained six PHY frames for the limit of four cut frames
waiting in the output FIFO. The bench holds ``pkt_ready`` low while four cut
frames arrive and then a cut frame whose PLI is longer than the FIFO, which
must be dropped and counted. A scratch copy of the RTL that admits long frames
while four cut frames wait fails the run: the fifth early end overwrites the
oldest entry of the early-end queue, the first waiting frame leaves with 90
words instead of 19, and ``FRAMES_DROPPED`` reads 10 instead of 1.

The trailer case also holds frames cut inside a packet word (316 bytes before
the trailer with PLI 320, 340 bytes with PLI 950), which must keep their last 4
bytes in a word of their own before the added word, and a second hold of
``pkt_ready`` over eight cut frames of PLI 285 to 287, cut after 35 whole words,
so their added word would fall on their last counted word. Four must arrive and
four are dropped and counted. Cut frames that touched no failed codeword have
their data compared, the added word included.

The checks that the new runs add were seen to fail on scratch copies of the RTL
under ``build/``: with the added word of a cut or truncated frame left without
``pkt_error``, the overflow run rejects the truncated frame and the resets run
the cut one ("a frame of 53 words on Port-ID 0701 that was cut short ended without
pkt_error"); with ``CONTROL[0]`` ignored by the framer, the resets run reports
``STATUS[1:0]`` ("STATUS[1:0] reads 2 with CONTROL[0] low, expected 0 (hunt)").


Held last word
--------------

A frame's last word leaves only after the decoding status of every codeword
that the frame touched is known (*Sakhalin-DSTC interface*, *Packet output*).
For a frame that already touched a failed codeword, ``pkt_error`` on that word
is 1 before the status of its last codeword arrives, so ``pkt_error`` alone
cannot show whether the word waited. The wait shows at the ports through the
output FIFO's free space: the frames behind the held word keep their FIFO
words until it leaves, and a frame is dropped when it does not fit the free
space at the time its header arrives.

Frame 15 of the overflow case (*Test cases*, overflow) makes the wait decide a
drop. Codeword 1 fails inside the payload of a clear frame that ends in
codeword 2. An 8-byte clear frame follows (three FIFO words), then a rejected
frame, and 16 bytes before the end of codeword 2 the header of a clear frame of
510 words, which with its descriptor and status word needs all 512 words of the
FIFO. With the last word held, the 8-byte frame's words are still in the FIFO
when that header arrives, so the long frame is dropped and ``FRAMES_DROPPED``
reads 6. The overflow run passes on the RTL of release 1.3 (commit 9df5204).

The run was seen to fail on a scratch copy of ``rtl/out_fifo.sv`` under
``build/`` in which the reader's group check tests the status word's error bit
(bit 12) in place of its early-end bit (bit 11), so that a frame whose error is
already known leaves without waiting for its group. The long frame is then
delivered ("packet mismatch, received frame of 510 words (Port-ID 0900) against
expected frame 765 of 20 words") and ``FRAMES_DROPPED`` reads 5, expected 6.

In scratch copies that only print, the long header reached the FIFO 52 core
cycles after the 8-byte frame's last word and 12 core cycles before the status
of codeword 2, with 509 words free. With the faulty group check added to such a
copy, the reader had read the 8-byte frame's last FIFO word 45 core cycles
before the header, which found 512 words free. These weaknesses stay:

- The test sees the wait only through the free space at one header, in one
  case. A wait that ended early, but after that header, would not show, and
  no check at the ports times a frame's last word against the status of its
  codewords.
- The window is set by the case's byte layout and the pipeline's timing: 12
  core cycles on one side and 45 on the other in the bench's run. A
  change of the units' timing can move the header out of it. A header after
  the status of codeword 2 fails the run on a correct reader; a header before
  the 8-byte frame has been read lets a reader that does not wait pass.
