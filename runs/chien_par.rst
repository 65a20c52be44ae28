Choice of CHIEN_PAR
===================

The plan sets ``CHIEN_PAR`` to the value that comes nearest 50,000 instances.
Synthesis moves the total by about 1,200 instances per position and every value
is above 50,000, so we take the lowest value at which the top-level decoder-rate
run meets both of its figures. The decoder's unit bench passes at every value
from 2 to 6 (accepted-codeword interval 124, latency 45 to 47 cycles at the
decoder's ports).

Figures by value
----------------

The figures below come from ``make chien-par CHIEN_PAR_VALUES="2 3 4 5 6"`` on
the frozen RTL (1113b93), which builds the top-level bench with the top's
``CHIEN_PAR`` default replaced and runs the decoder-rate case. The limits are
124 and 64 cycles.

.. list-table::
   :header-rows: 1

   * - CHIEN_PAR
     - codeword_interval
     - correction_latency
     - synthesis cells
   * - 2
     - 127 (miss)
     - 104 (miss)
     - about 69,400
   * - 3
     - 124
     - 56
     - 70,580
   * - 4
     - 124
     - 44
     - 71,036 (earlier RTL)
   * - 5
     - 124
     - 44
     - not synthesized
   * - 6
     - 124
     - 45
     - not synthesized

At 3 the same figures came from the decoder-rate run of release-1. We keep
``CHIEN_PAR`` = 3, the lowest value that meets both figures.

Why 2 misses
------------

At 2 the decoder keeps pace. We ran the decoder-rate case at 2 with a probe in
scratch copies of ``dstc`` and ``rs_chien_forney``. Every locator entered the
shadow registers one cycle before its search started, the searches started
exactly 124 cycles apart (136 across a PSBd), the output queue never raised its
hold, ``dec_ready`` never fell, and no codeword was dropped. The first corrected
beat of every codeword left the decoder 47 cycles after its last word entered.
There are no stall cycles in the decoder to remove.

The cycles are lost behind the decoder. The output FIFO holds a frame's last word
until the status beat of its codeword has arrived (design review R6), and the
decoder sends that beat when the Chien pass ends, 124 cycles after it starts at
2. In the decoder-rate case almost every frame ends in the codeword in which it
starts, so the frames of codeword k-1 pile up in the FIFO until k-1's status
beat. That beat leaves the decoder 43 cycles after codeword k's last word has
entered (37 cycles of syndromes and solver, 124 of search and 6 of pipeline, less
the 124 in which k arrived). The frames of k-1 then drain, and the first frame of
codeword k waits behind them. One codeword from the probe, in core cycles::

   3109  codeword 13, last word into the decoder
   3152  codeword 12, status beat out of the decoder
   3156  codeword 13, first data beat out of the decoder
   3166  codeword 12, first of its three frames ends at pkt_ (it started at 3058)
   3194  codeword 12, last frame ends at pkt_
   3198  codeword 13, first word of its first frame at pkt_

At 3 the status beat leaves 2 cycles after the next codeword's last word, and the
drain overlaps the decoder's own latency (56). From 4 up it leaves before, and
the figure is the decoder's own. The figure's conditions leave out a frame whose
predecessor ends in the same codeword, and so assume that the earlier codeword's
status has already arrived. That holds from 3 up but not at 2.

The codeword interval of 127 is the same wait seen through the mean. The first
codeword of a PHY frame follows the PSBd and waits for no status, while the
others wait as above, so the first step of each PHY frame takes about 140 cycles,
and the mean over its 12 codewords rounds up to 127 although the decoder accepts
a codeword every 124.

To confirm the cause we ran the case at 2 once more with a scratch copy of
``out_fifo`` whose reader never waits for a group to close. That copy is wrong for
failed codewords and served only for diagnosis. It gave::

   FIGURE codeword_interval 123
   FIGURE correction_latency 46

The decoder's control cannot move the status beat. It can leave only after the
last position has been searched, because a root in the last parity position
still changes the count, and the search cannot start before the solver has
finished. At 2 the beat of k-1 therefore comes at least 43 cycles after k's last
word, and with the drain of k-1's frames and the 15 cycles after the decoder the
first frame of k cannot reach ``pkt_`` within 64 + 24 cycles. Ending the search
once the root count equals the locator degree would send the beat earlier only
for codewords whose last error lies in the data. A failed codeword or one with
an error in the parity would still wait for the whole pass, so this was not
tried. Reaching 2 needs a change behind the decoder (the way the output FIFO
holds frames on the status) or in how the figure treats that wait.

Runs in CI
----------

``make chien-par`` runs the top-level decoder-rate case at the values in
``CHIEN_PAR_VALUES`` (2 and 6 by default) and fails when a figure is missing or
above its locked limit. It fails at 2 on this RTL, which is listed as open in
the sign-off pending list. It was also seen to fail on a top whose parameter
could not be set (a value that does not build). Only the decoder-rate case was
run at values other than 3, and none of the other ten runs.
