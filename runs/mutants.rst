Mutant check
============

The first run of ``signoff run --only mutants`` (RTL of 7e76acc) stopped before
drawing a mutant, because the bench failed on the RTL as Yosys reads it::

   run test=workload of dstc_tb does not pass on the RTL as Yosys reads it:
   APB read of 104 (apb.hex line 16) returned 00000000, expected 00000001

The Port-ID filter built its read-modify-write word with a variable
part-select as an assignment target, which Yosys wrote as a select at a
negative offset; every table write stored zero in that netlist while the RTL
simulation passed. The write word is now built with a shifted mask
(52e22e6), and the Yosys-read netlist passes every run.

The second run caught 20 of 30 mutants over all modules (bar 85%) and 17 of 20
in control logic (bar 70%). The bench then gained the tests that the survivors
asked for (IRQ enable and clear, PSync bit errors in sync, two-bit HEC errors at
every SFC position, all four decoder slots busy, a 5,000-byte frame, a long
``pkt_ready`` stall with failed codewords, ``presetn`` during a waiting access)
and a new run, ``framing``. The third run (502af60)::

   mutants   26 of 30 caught over all modules, 18 of 20 in control logic: PASS

Survivors of the third run and why they survive:

- ``portid_filter`` reject during the table clear, stuck at 0: the clear lasts
  256 cycles after a core reset, and the framer needs two whole PHY frames to
  sync, so no frame reaches the filter before the clear ends.
- ``sram_fifo`` chip enable stuck at 1 and ``sram_128x64`` test mode stuck at 0:
  they change only idle reads or test-mode behaviour, which no functional
  output shows.
- ``out_fifo`` early-end queue depth constant: it matters only when a long
  frame arrives while four cut frames wait, which no case reaches.
- Control: the delineator's start-of-frame capture enable and the register
  file's table index hold values that are read only when they are valid, so
  both are probably equivalent; the tool's proof did not finish.

The draw on the frozen RTL (1113b93), with the bench of the trailer run, passed
at 26 of 30 and 17 of 20. Its survivors were those of the third run and one
more in control logic, in the framer. We applied the four that are not macro
pins or the clear by hand to scratch copies of the RTL under ``build/`` and
read the logic around them:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - outcome
   * - ``out_fifo.sv:202``, early-end depth of the long-frame admission read
       as 6
     - A long frame is admitted while four cut frames wait, and its own cut
       overwrites the oldest entry of the early-end queue. Caught by the
       extended trailer run (below).
   * - ``framer.sv:126``, codeword count loaded with 64 when the hunt finds a
       PSync
     - Equivalent. The count is cleared by the next PSBd word, and it is read
       only with the first word of a codeword, which never falls in the PSBd.
   * - ``regfile.sv:227``, table index loaded in every cycle without a request
     - Equivalent. The index is read only while a table access waits, and
       ``PORT_ID_INDEX`` cannot change from the request before to the end of
       that access, because the bridge serves one access at a time.
   * - ``xgem_delineator.sv:239``, start-of-frame flag loaded in every cycle
     - Equivalent. The flag is read only with a valid word, and every valid
       word loads it with its own tag.

The scratch copies of the three equivalent mutants pass all eleven runs. Their
equivalence rests on reading the RTL. The command's proofs of them did not
finish, and a PDR run on a miter of the framer alone was stopped unfinished
after six minutes. The
trailer case gained six PHY frames and the trailer run a ``pkt_ready`` hold,
so that four cut frames wait in the output FIFO when a cut frame longer than
the FIFO arrives. The interface drops that frame. With the first mutant the
trailer run fails with the first waiting frame delivered as 90 words instead
of 19 and ``FRAMES_DROPPED`` at 10 instead of 1. The run on the new bench::

   signoff run signoff/dstc.toml --only design,bench,coverage,mutants -j 4 --out build/signoff/mut_work

   PASS  bench        16 of 16 items passed, 85 s
   PASS  coverage     3 of 3 items passed, 125 s
   PASS  mutants      2 of 2 items passed, 711 s
   all      90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
   control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

Coverage is 99.77% of lines (1769 of 1773) and 99.52% of branches (835 of 839).
The draw is the same as before, and the ``out_fifo`` mutant is now caught by the
trailer run. The six survivors are the three equivalent mutants above, the
filter's reject during the table clear, and the two macro pins. The reject is
still unreachable: ``FRAME_CW`` returns to 627 at a core reset, and even with a
one-codeword frame written at once, sync and a whole decoded codeword take more
than the 256 cycles of the clear.

Proofs of the three survivors in control logic
----------------------------------------------

The draw of release-1 left the same three control mutants, numbered 92
(``xgem_delineator.sv:239``), 96 (``regfile.sv:227``, drawn there as the
condition inverted) and 107 (``framer.sv:126``). The command's own proofs of them, on the whole
design, ran out of time. We proved all three equivalent with
``tb/mutants/prove.py``::

   python3 tb/mutants/prove.py 107     (and 96, 92)

The script writes the mutant into a copy of its file as the mutants check names
it. Mutant 107 loads ``next_codeword`` with 64 where the hunt branch loads 0,
which is bit 6 of that constant inverted. Mutant 96 loads ``table_index`` when
``reg_request`` is low, and 92 loads ``s0_sof`` in every cycle. The script reads
the original design and the copy with read_slang, as the check does, flattens
each and cuts the macros out at their pins. A macro's outputs become inputs that
both sides share, and its inputs are compared, the address and write enable
while the chip enable is high and the write data while both are high, which is
all that the macro models read. A miter then compares every output in every
cycle, for any inputs, from a start of zeros as in the check.

Mutant 107 is proved on the framer alone, so it holds wherever the framer is
used. For 92 and 96 the whole of ``dstc`` was too large: the signal
correspondence on its 20,407 registers had not finished after five minutes. The
units that the mutant cannot reach are therefore cut out of ``dstc`` like the
macros, with their outputs shared and their inputs compared. Both sides hold the
same units, so equal inputs in every cycle give them equal outputs, and the cut
loses nothing.

- 96 keeps the APB bridge, the register file and the Port-ID filter. The
  bridge's ``pclk`` side is cut at the registers that the core side samples (the
  request level and the held access), and the core side's signals towards
  ``pclk`` are compared, so every phase of ``pclk`` is covered while only
  ``core_clk`` runs. The table index is also compared while a table request
  waits.
- 92 keeps the delineator, the filter, the BWmap queue and the mailbox, and
  compares every named register of them. The registers that the mutant reaches
  are compared only where they are read: ``s0_sof`` to ``s2_flags`` (the sof
  bit) and the pipeline of the straddled HEC decoder while their stage is valid,
  the sof bit, straddled header and unit counts of the head word while it is
  valid, the beat's type and last flag while it is valid and its straddled
  header when a straddled header beat reads it, and the flags of the allocation
  and PLOAM words while they are valid. One fact of the original is proved with
  them: the insertion state never holds its unused code 3.

For 107 and 96, ABC merges the registers that are equal on both sides
(``scorr``) and proves the rest with PDR. For 92 the comparisons inside the
units make the property close under induction, and yosys-smtbmc (yices) proves
it by induction of depth 2, where PDR on the 6,321 registers had not finished in
ten minutes.

.. list-table::
   :header-rows: 1
   :widths: 12 40 24 24

   * - mutant
     - scope
     - registers, both sides
     - result
   * - 107
     - ``framer``
     - 1,264, 686 after merging
     - equivalent, PDR in 1.5 s
   * - 96
     - bridge core side, register file, Port-ID filter
     - 2,956, 702 after merging
     - equivalent, PDR in 2.7 s
   * - 92
     - delineator, Port-ID filter, BWmap queue, mailbox
     - 6,321
     - equivalent, induction in 8.5 minutes

The script's own lines, and the tools' last lines::

   prove 107: equivalent          Property proved.  Time =     1.51 sec
   prove 96: equivalent           Property proved.  Time =     2.73 sec
   prove 92: equivalent           summary: successful proof by k-induction.
   prove bad107: outputs differ in frame 13
   prove bad96: outputs differ in frame 4
   prove bad92: outputs differ in frame 2

Each scope was seen to fail on a change that does show, made the same way
(``bad107``, ``bad96`` and ``bad92`` in the script). With the frame position one
word late the framer's outputs differ in frame 13. With the table index's lowest
bit inverted, and with ``s0_sof`` taken from the end-of-frame flag, the compared
registers differ in frames 4 and 2.

The proofs rest on the macro models reading their pins only while enabled, and
they start from zeros, as the check's own proofs do. The mutants check was not
given these proofs, so it still lists the three as survivors. Its bars are met
without them: 27 of 30 and 17 of 20 in the CI run of 63a0316, whose bench has
the new checks of the resets run.

Repaired RTL of release 1.2
---------------------------

``make quick`` at 168e110 (the repaired RTL, the twelve runs of the folded
bench) ends::

   PASS  coverage     3 of 3 items passed, 36 s
   PASS  mutants      2 of 2 items passed, 345 s

Over all modules 26 of the 30 drawn are caught (two more drawn were proved
equivalent and one set aside, and were replaced); in control logic 18 of 20.
The survivors are:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - why no run catches it
   * - 5, ``portid_filter.sv:252``, reject during the table clear stuck at 0
     - as before: the clear ends long before the framer delivers a frame
   * - 11, ``apb_bridge.sv:137``, the load condition of ``held_write``
       inverted
     - new in this draw. The register then follows ``apb_write`` in every cycle
       but the start of an access. The core samples it while the access is
       still waiting for ``apb_ready``, and APB holds ``apb_write`` over the whole
       access, so only a master that breaks the protocol would show it. Not
       proved; no run drives such a master.
   * - 24 and 25, the output FIFO's chip enable stuck at 1 and the attribute
       RAM's test mode stuck at 0
     - as before: idle reads and test-mode behaviour of the macros
   * - 96 (control)
     - ``tb/mutants/prove.py 96`` proves it equivalent again on the repaired
       RTL ("prove 96: equivalent"); so is 107, which this draw did not take
   * - 92 (control)
     - no longer proved. The delineator's queue entry gained the gap flag, so
       the start-of-frame flag moved from bit 97 to bit 98 and the script's
       qualification was moved with it. The proof then ends "prove 92:
       outputs differ in frame 8" (the bounded check before the induction),
       and ``bad92`` still fails in frame 2 as it should. Whether the
       difference needs a decoder stream that the cut-out decoder can
       produce was not analysed, so 92 stands as an unexplained survivor.
