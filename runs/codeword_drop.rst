Codeword drop: frames across a dropped decoder codeword
=======================================================

Verdict
-------

The bug reproduces on release 1.0's RTL (``rtl/`` last changed in 1113b93; clones at
f3dbb34 and 3bf27f8, which have the same ``rtl/``, ``tb/`` and ``model/``). If a codeword
in the middle of an FS frame finds no decoder buffer slot, the XGEM frame that spans
it arrives whole. It has its full PLI length and exact sideband, and ``pkt_error`` is
low on its last word. From the dropped codeword on, its payload is the line data with
that codeword's 216 bytes taken out. This holds for encrypted and for clear frames.
Nothing at the packet port marks the frame. The only signs are in registers:
``CW_DROPPED`` counts the codeword, and ``BIP_ERRORS`` and ``XGEM_HEC_ERRORS`` each count
one for the FS frame. No ``IRQ_STATUS`` bit is set.

The drop needs sustained encrypted payload with the PMA stream at the decoder rate
(one PMA word per core cycle, the condition of the project's decoder-rate run).
Holding ``pkt_ready`` low does not cause it. No drop was seen at line rate in the
runs made for this study (see *Not checked*).

The case matches the earlier sighting. In the first run, the first
wrong word of the long encrypted frame is the word that spans codeword 14 and
codeword 15 of its PHY frame, and codeword 15 is the one that was dropped.

Scenario
--------

The case is built with the project's reference model (``codeword_drop_case.py``,
which calls the model's case builder and checks the result against its receive
path). Its settings are FRAME_CW 32, seed 1414, 16 symbol errors in every codeword
(all correctable), Port-IDs 0x0A01 (attribute 1) and 0xEA01 (attribute 3), and key
contexts 1, 2, 5 and 6.

.. list-table::
   :header-rows: 1

   * - PHY frame
     - content after a one-allocation BWmap
     - in the decoder-rate run
   * - 0
     - short clear frames (pre-sync, not delivered)
     - 
   * - 1
     - one 4,000-byte frame, key index 1 (codewords 32 to 50), then short clear frames
     - codewords 47 and 53 dropped
   * - 2
     - the same 4,000-byte payload in clear, key index 0 (codewords 64 to 82)
     - no drop, all frames correct
   * - 3
     - a 2,500-byte frame with key index 2 (codewords 96 to 107), then the 4,000-byte frame in clear (codewords 107 to 126)
     - codeword 111 dropped, in the clear frame
   * - 4
     - 14 encrypted frames of 150 to 400 bytes
     - codeword 143 dropped
   * - 5
     - short clear frames
     - no drop

The project's top-level testbench is built unchanged, with one bound monitor
(``codeword_drop_monitor.sv``). The monitor writes a trace of every packet transfer,
every codeword at the buffer input (given a slot, or dropped) and every status beat
out of the decoder. It can also force ``pkt_ready`` low on the falling edge of
``core_clk`` over a range of codewords. The case is written under two test names so
that the testbench runs it in two clock modes. ``+test=decoder_rate`` runs ``rx_clk``
at the core period with ``pkt_ready`` high. ``+test=errors`` runs at line rate with the
testbench's random ``pkt_ready``.

How the expected output was derived
-----------------------------------

The model does not drop codewords. It decodes every one, and its expected
``CW_DROPPED`` is always 0. The check therefore relies on the interface rule that a
frame cut short at a lost codeword must end with ``pkt_error``. Under that rule, a
frame delivered without ``pkt_error`` must equal the frame that the model expects.
``codeword_drop_check.py`` fails the run when a received frame has ``pkt_error`` low and
matches no expected frame exactly. It compares that frame with the expected frame of
the same Port-ID and length and reports the first differing word.
``codeword_drop_splice.py`` also tests what the wrong data is. It uses the model to
decode the PHY frame, takes out the dropped codeword's 216 bytes, reads the result
from the frame's payload position and, for an encrypted frame, XORs it with the
frame's own keystream. The interface does not say at which word a frame that meets
a lost mid-frame codeword should be cut. No expected output for the cut was built,
and the check does not need one.

Observed against expected (run `decoder_rate` of repro.log)
-----------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - frame
     - kind
     - words
     - first differing word
     - received / expected data there
     - words differ
     - ``pkt_error`` got / required
   * - 0
     - 4,000 bytes, key index 1
     - 500
     - 402, which spans codewords 46 and 47 (codewords 14 and 15 of PHY frame 1)
     - ``272343f68eb1db77`` / ``272343f6c25a5672``
     - 98 of 500
     - 0 / 1
   * - 135
     - 4,000 bytes, clear, behind an encrypted frame
     - 500
     - 89, which starts in codeword 111
     - ``0c790a17568dd135`` / ``f55c8a7cc3e19fdf``
     - 411 of 500
     - 0 / 1
   * - 156
     - 287 bytes, key index 2
     - 36
     - 27, which spans codewords 142 and 143
     - ``3624c9e4e42c6f4e`` / ``3624c9e42f05b8c0``
     - 9 of 36
     - 0 / 1

For all three frames, ``codeword_drop_splice.py`` reports that the received data equals
the line data with the dropped codeword taken out. For the encrypted frames, the
keystream continues with the frame's own block numbers. The first differing word of
frame 0 keeps its first four bytes, which lie in codeword 46, and takes its last four
from codeword 48.

Counters at the end of the run, against the model's values:

.. list-table::
   :header-rows: 1

   * - counter
     - read
     - model
   * - CW_CORRECTED
     - 156
     - 160
   * - SYMBOLS_CORRECTED
     - 2496
     - 2560
   * - XGEM_HEC_ERRORS
     - 3
     - 0
   * - BIP_ERRORS
     - 3
     - 0
   * - CW_DROPPED
     - 4
     - 0
   * - FRAMES_DROPPED, FRAMES_TRUNCATED, CW_UNCORRECTABLE, SYNC_LOSSES, all others
     - 0
     - 0

Frames: 373 expected, 227 matched, 3 wrong without ``pkt_error``, 143 lost. The lost
frames are every frame of PHY frames 1, 3 and 4 that follows the wrong frame, 66, 9
and 68 of them. The testbench's own check also fails (``BENCH FAIL: 154 errors``),
with "packet mismatch, ... expected frame 0 ... first difference at word 402 ...
error 0/0". ``IRQ_STATUS`` read its expected value 0 at the end, so no interrupt bit
records the drop.

Controls in the same script:

.. list-table::
   :header-rows: 1

   * - run
     - codewords dropped
     - result
   * - ``decoder_rate_hold``: decoder rate, ``pkt_ready`` forced low over all of PHY frame 2 (cycles 10633 to 14613 of the monitor's count)
     - the same 4 codewords at the same cycles (8513, 9257, 16473, 20453)
     - the same 3 wrong frames; ``FRAMES_DROPPED`` 60 from the hold
   * - ``line_rate``: line rate, random ``pkt_ready``
     - 0
     - all 373 frames correct, ``BENCH PASS``
   * - ``line_rate_hold``: line rate, ``pkt_ready`` forced low over PHY frame 1, which holds the encrypted frame
     - 0
     - 313 frames correct, 60 dropped by the output FIFO and counted, no wrong frame

The project's own eleven runs (``scripts/run_bench.sh``, ``BENCH_OUT`` under the study
folder) all pass on this RTL, each with ``CW_DROPPED`` 0. None of them carries encrypted
payload at the decoder rate for more than two codewords in a PHY frame.

Another variant was run once outside repro.sh. It used a copy of the case builder
with FRAME_CW 16 (``work/cw16/case16.py``), so that the drop fell on codeword 15, the
last codeword of PHY frame 1. There the RTL behaves as specified. The frame across
the dropped codeword (frame 8) is ended at the next FS frame's start by an added word
of zeros with ``pkt_eof`` and ``pkt_error``. The 5 frames wholly inside the dropped
codeword are lost, ``CW_DROPPED`` reads 1 and no frame is wrong without ``pkt_error``.

When the drop happens
---------------------

A codeword keeps its buffer slot from its first word until the Chien stage has formed
its status beat. The buffer has four slots. With nothing stalled, the trace shows a
residence of 248 core cycles, so two slots are in use at the decoder rate of one
codeword every 124 cycles. The Chien stage stops whenever the delineator's output
queue is full. The only unit behind that queue that throttles is AES, which gives 16
bytes every 11 cycles (1.45 bytes a cycle) to the payload of encrypted frames. At the
decoder rate, a codeword of encrypted payload brings 216 bytes every 124 cycles (1.74
bytes a cycle). Each such codeword adds about 24 cycles to the residence.

In PHY frame 1 the residence rose as 248, 273, 293, 322, 342, 371, 391, 420, 440, 469,
489, 518, 538, 567, 587 over codewords 0 to 14. Codeword 15 arrived at cycle 8513.
The slot of codeword 11 was still taken until 8535, so all four slots were busy and
codeword 15 was dropped. The drop therefore comes after about 11 codewords of
sustained encrypted payload at the decoder rate. After a drop the backlog eases by
one codeword, and it builds up again if encrypted payload continues. In PHY frame 1
the next drop was codeword 21. A clear frame is hit only when encrypted payload ahead
of it has filled the slots. In PHY frame 3, a 2,500-byte encrypted frame caused the
drop of codeword 15, which lies inside the clear frame behind it. The same clear frame
with nothing encrypted ahead of it (PHY frame 2) had no drop.

``pkt_ready`` cannot cause a drop. The output FIFO's ``in_ready`` is high in every cycle
outside reset (``rtl/out_fifo.sv:161-167``), so backpressure turns into dropped or
truncated frames (``FRAMES_DROPPED``) and never reaches the decoder. The hold runs
confirm this. At line rate a codeword arrives every 212 cycles, and 13.5 AES blocks
take about 149, so the AES backlog does not build up. This matches the design plan,
*Decoder*, *Throughput*: "encrypted payload at 1.74 bytes a cycle never comes from
the PMA".

What the delineator and the output do with the frame
----------------------------------------------------

1. ``rs_cw_buffer`` refuses the codeword's first word because no slot is free, and it
   discards every later word of that codeword. No data reaches the syndrome unit, so
   the decoder emits no data beats and no status beat for it. The only trace is a
   one-cycle ``dropped`` pulse to the counter.
2. The delineator sees the data beats of codeword k+1 right after those of
   codeword k-1. The decoder stream's tag carries only the PHY-frame start and end
   flags and the superframe count. The delineator therefore cannot tell that a
   codeword is missing, and it keeps counting the frame's payload across the gap.
3. The frame ends after its PLI bytes, which is 216 bytes further on in the line
   data. Every status beat that the frame collects is good, so its last word has
   ``pkt_error`` low. AES XORs the keystream of the frame's own block numbers into the
   shifted ciphertext, so the rest of an encrypted frame is garbage. A clear frame
   carries the later bytes of the line.
4. The parser then looks for the next header at an offset that holds no header. The
   header's HEC fails (``XGEM_HEC_ERRORS`` +1) and the parser skips the rest of the FS
   frame, so every later frame of that FS frame is lost without any count of lost
   frames. The FS frame's BIP-32 no longer matches (``BIP_ERRORS`` +1).
5. When the dropped codeword is the last of its FS frame, the next FS frame's start
   ends the open frame with the abort word and a failed status beat. That frame then
   leaves with ``pkt_error``, as the FRAME_CW 16 variant showed.

Cause in the RTL (release 1.0)
------------------------------

- ``rtl/rs_cw_buffer.sv:46-55`` is the free-slot search over the four slots.
  ``:61-63`` sets ``start`` only when ``slot_found``, and ``accept`` is 0 for a refused
  first word. ``:81-82`` leaves ``receiving`` low, so the rest of the codeword is
  ignored. ``:86`` raises ``dropped`` only. Nothing marks the gap in the data that goes
  on.
- ``rtl/rs_decoder.sv:3`` states that a slot is held until the status beat is formed,
  and ``:90`` wires ``dropped`` to ``ev_cw_dropped``. ``rtl/rs_chien_forney.sv:47-51`` and
  ``:436`` stall the whole Chien pipeline on ``hold``, which is registered from its
  output queue's fill. The queue drains only on ``out_ready`` (``:421``), and
  ``release_valid`` is the status beat (``:388-389``). A stalled Chien stage therefore
  keeps every slot behind it.
- ``rtl/xgem_delineator.sv:228`` is ``dec_ready``, from the credits of its input
  pipeline. The delineator stalls when its output queue is full (``can_emit``,
  ``:703``). ``:239-251`` takes only ``dec_tag[52:51]`` (PHY-frame start and end) and the
  superframe count from the tag. ``:605-611`` restarts ``word_index`` at every codeword's
  first beat, whichever codeword it is. ``:473-493`` counts payload across codewords.
  The only resynchronisation is ``sof_abort`` at an FS-frame start (``:522-523``,
  ``:582-589``). This covers a lost last codeword and nothing else.
- ``rtl/aes_ctr.sv:120`` is ``in_ready``: the four-entry buffer is not full and fewer
  than two jobs wait. ``:330`` holds each payload word of an encrypted frame until its
  keystream block is ready. A block starts only when the previous one is in its last round (``:183-185``).
  This gives one block every 11 cycles, which is below the decoder rate for
  encrypted payload. ``:368`` XORs the keystream
  into whatever data arrives, with no check of where it lies.
- ``rtl/portid_filter.sv:129`` passes the AES stall back to the delineator.
- ``rtl/regfile.sv:167`` is the only consumer of ``ev_cw_dropped``. ``:135-141`` builds
  ``IRQ_STATUS`` with no term for it (``rtl/dstc.sv:133``, ``:155``, ``:448``).

The root of the fault is that a dropped codeword leaves no trace in the decoder's
output stream, no status beat and no codeword number. The delineator therefore cannot
end the frame with a failed status, as the interface requires. The trigger is that
AES throughput is below the decoder rate. The design plan, *Decoder*, *Throughput*,
sizes the four slots for "the longest residence of a codeword (124 cycles in, 35 in
the solver and 124 in the Chien stage at CHIEN_PAR = 2)". That sizing leaves out the
stall that AES puts on the Chien stage.

What the specification says
---------------------------

- *Sakhalin-DSTC interface*, *Ports*, row ``pkt_error``: "on the last word: a codeword
  that the frame touched failed, or the frame was truncated".
- *Sakhalin-DSTC interface*, *Packet output*: "A truncated frame, and a frame that the
  delineator had to cut short at the FS trailer or at a lost codeword, ends with an
  added word of zeros that carries ``pkt_eof`` and ``pkt_error``." The same section says
  that a frame's last word "leaves only after the decoding status of every codeword
  that the frame touched is known, so ``pkt_error`` on that word is final", and that
  apart from miscorrected data "its length and sideband are exact".
- *Sakhalin-DSTC interface*, *Registers*: ``CW_DROPPED`` (0x070) "codewords that found
  no decoder buffer slot". ``IRQ_STATUS`` has no bit for it.
- *Unit interfaces and formats*, *Internal streams*, from the framer to the decoder:
  "No back pressure; a codeword that finds no free buffer slot is dropped and
  counted". For the frame stream: "A frame that runs into the FS trailer, or whose FS
  frame lost its last codeword, is ended by a zero payload word ... the output FIFO
  ends it with ``pkt_error``". The unit document covers only a lost last codeword. The
  interface covers a lost codeword anywhere, so the RTL falls short of the interface
  for a codeword lost in the middle of an FS frame.
- The specification does not say what becomes of the later frames of an FS frame
  after a lost codeword. In the runs they are lost and counted only as one
  ``XGEM_HEC_ERRORS``.
- The project README's *Open items* already lists the sighting as not investigated.

Reproduction
------------

``make codeword-drop`` runs ``scripts/codeword_drop/repro.sh`` on the
checkout with its work folder under ``build/codeword_drop``; CI runs it too,
as the step ``codeword-drop``, listed in ``signoff/pending`` as open. Run
``codeword-drop-1`` is one run of the script from a clean clone of 3bf27f8
(exit status 1, 23 s)::

   scripts/codeword_drop/repro.sh CLONE WORK    # exit status 1: reproduced

``repro.sh`` needs Verilator and Python 3. It reads the clone and writes only under
the work folder (``PYTHONDONTWRITEBYTECODE=1``, and ``git status --ignored`` of the clone
was empty after the run). It builds the case, then builds the testbench with 4 jobs
and the bound monitor (about 15 s). It then runs the four runs of about 1.5 s each and
prints a summary. The exit status is 1 when a frame arrives with wrong data and
without ``pkt_error``, 2 when a step does not run, and 0 otherwise. Beside it lie
``codeword_drop_case.py``, ``codeword_drop_monitor.sv``,
``codeword_drop_check.py`` and ``codeword_drop_splice.py``. The check's pass
path is seen in the two line-rate runs and in the FRAME_CW 16 variant; its
fail path in the two decoder-rate runs.

Other runs of this study, from a scratch folder and not committed: the
project's eleven bench runs (``scripts/run_bench.sh`` with 4 jobs, 11 runs,
0 failed), and the FRAME_CW 16 variant, made by a copy of
``codeword_drop_case.py`` with ``FRAME_CW = 16``, run on the same testbench
binary with ``+test=decoder_rate`` and judged by ``codeword_drop_check.py``
(passes: 1 frame cut with ``pkt_error``).

Not checked
-----------

- Release 1.1 was run once by hand, not by CI (run ``codeword-drop-r11``
  at 6379e18): ``repro.sh`` on a copy of the patched sources
  (``build/eco/src`` after ``make release11-sources``, with the checkout's
  ``design.json`` beside them, whose file list is the same) gave the same
  result, 4 codewords dropped and a frame with wrong data and without
  ``pkt_error`` in each decoder-rate run, exit status 1.
- Values of ``CHIEN_PAR`` other than 3, and the netlists, were not simulated.
- No search was made for a drop at line rate. Two possible sources were not run:
  steady one-block encrypted frames during a key expansion (12 cycles a block), and
  other stalls of the filter or AES. The four line-rate runs here had no drop.
- A dropped codeword that holds a BWmap, a PLOAM or the HLend was not tested. A
  dropped codeword that held a frame's header (frame 157) lost that frame.
- The sign-off command was not run. The study changes no design file.


Repair (release 1.2)
--------------------

The codeword buffer now marks the next codeword that takes a slot after one was
dropped (or cut off by a new first word), and the mark reaches the delineator
with that codeword's first word. There it ends a frame in progress with the
end word, drops a cut BWmap or PLOAM, and discards the rest of the FS frame
until the next FS frame start, as *Sakhalin-DSTC interface*, *Packet output*
now states. ``make codeword-drop`` on 3962e29 ends::

   decoder_rate: 3 codewords dropped, no frame with wrong data and without pkt_error
   decoder_rate_hold: 3 codewords dropped, no frame with wrong data and without pkt_error
   line_rate: 0 codewords dropped, no frame with wrong data and without pkt_error
   line_rate_hold: 0 codewords dropped, no frame with wrong data and without pkt_error
   RESULT: every frame across a dropped codeword arrived whole or cut at the gap

The frames of the table above are now cut after 403, 89 and 28 words. The
bench's own case for the rule is the gap part of the counter_clear run (five
PHY frames at the decoder rate after its last checkpoint): on release 1.1's
RTL it fails with "packet mismatch across dropped codewords (neither whole nor
cut at a gap, pkt_error 0 on the last word)" and ``CW_DROPPED`` 14, and on the
repaired RTL it passes with 5 codewords dropped and 5 frames cut at the gap.
Every drop there falls on a payload's only codeword, so that run cuts frames
after 0 words; cuts partway through a frame are seen only in the longer case
of ``make codeword-drop``, a CI step outside sign-off's twelve runs.

Drops still happen at the decoder rate with encrypted payload back to back,
which never comes from the PMA. At line rate the key_churn run drops none,
with key expansions back to back.
