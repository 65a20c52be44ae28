Sakhalin-DSTC interface
=======================

``dstc`` receives the PMA stream of an XGS-PON ONU and delivers the XGEM frames
addressed to it, decrypted, to the packet buffer, and the bandwidth maps to the
upstream scheduler. Software sets it up and reads PLOAMs over APB. This page gives
what is seen at the ports and registers; the line formats are in *Unit interfaces
and formats*.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - port
     - dir
     - clock
     - meaning
   * - ``rx_clk``
     - in
     - 
     - PMA recovered clock, 622.08 MHz
   * - ``rx_rst_n``
     - in
     - async
     - reset of the PMA side, active low
   * - ``rx_data[15:0]``
     - in
     - ``rx_clk``
     - PMA word; bit 15 is the earliest bit on the line
   * - ``core_clk``
     - in
     - 
     - core clock, 1.0625 GHz
   * - ``core_rst_n``
     - in
     - async
     - reset of the core, active low
   * - ``pkt_valid``
     - out
     - ``core_clk``
     - a packet word is offered
   * - ``pkt_ready``
     - in
     - ``core_clk``
     - the packet buffer takes the word
   * - ``pkt_data[63:0]``
     - out
     - ``core_clk``
     - payload bytes, byte 0 of the word in [63:56]
   * - ``pkt_port_id[15:0]``
     - out
     - ``core_clk``
     - XGEM Port-ID, on every word of a frame
   * - ``pkt_eof``
     - out
     - ``core_clk``
     - last word of an XGEM frame
   * - ``pkt_bytes[2:0]``
     - out
     - ``core_clk``
     - valid bytes in the last word, 0 means 8; 0 on other words; free on an
       added word of zeros
   * - ``pkt_error``
     - out
     - ``core_clk``
     - on the last word: a codeword that the frame touched failed, or the
       frame was truncated; 0 on other words
   * - ``pkt_last_fragment``
     - out
     - ``core_clk``
     - the XGEM header's last-fragment bit, on every word of a frame
   * - ``bwm_valid``, ``bwm_ready``
     - out, in
     - ``core_clk``
     - BWmap handshake
   * - ``bwm_data[63:0]``
     - out
     - ``core_clk``
     - one allocation structure as received
   * - ``bwm_sof``
     - out
     - ``core_clk``
     - first allocation of a BWmap
   * - ``pclk``, ``presetn``
     - in
     - 
     - APB clock (125 MHz) and reset, active low
   * - ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_addr[11:0]``,
       ``apb_wdata[31:0]``
     - in
     - ``pclk``
     - APB request
   * - ``apb_rdata[31:0]``, ``apb_ready``, ``apb_slverr``
     - out
     - ``pclk``
     - APB response
   * - ``irq``
     - out
     - ``pclk``
     - interrupt, level, the OR of the enabled ``IRQ_STATUS`` bits
   * - ``test_mode``, ``scan_en``
     - in
     - 
     - test mode (resets from the pins, macros off) and scan shift enable;
       both 0 in function
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 
     - scan chains 0 to 5 on ``core_clk``, 6 on ``rx_clk``, 7 on ``pclk``

Both valid/ready outputs follow the usual rule: a word moves in a cycle in which
valid and ready are both high, and valid, data and sideband hold while valid is
high and ready low. ``pkt_ready`` and ``bwm_ready`` can be low for any time;
``dstc`` never stalls the PMA stream, and frames that no longer fit the output
FIFO are dropped whole or, when longer than the FIFO, truncated and counted.

PMA input and frame sync
------------------------

``rx_data`` is taken on every ``rx_clk`` edge; there is no valid signal. The
framer hunts for the PSync at every bit offset and needs an exact match there.
It then moves to pre-sync, and to sync when the PSync is found again exactly one
PHY frame later (24 + 248 x ``FRAME_CW`` bytes) with both structures of that
PSBd correctable; the superframe counter and PON-ID are taken from that PSBd,
and that frame is the first one delivered. If a structure is uncorrectable in
pre-sync the framer stays there and tries the next frame, and a missed PSync
returns it to hunt. In pre-sync and sync the PSync at the expected place may
have up to two bit errors. ``CONTROL[0]`` low holds the framer in hunt. After
it is set, the hunt takes only PSyncs that reach the framer from then on.

In sync the local superframe counter steps at every PHY frame, and the
descrambler is loaded from it and the stored PON-ID, so an uncorrectable SFC or
PON-ID costs no payload. Any of the following returns the framer to hunt as a
loss of sync (``SYNC_LOSSES``, ``IRQ_STATUS[0]``), and the next acquisition
takes both fields from the line again:

- A missed PSync is counted as a miss but its frame is still delivered; the
  second miss in a row loses sync, and that frame is lost.
- Each correctable received SFC is compared with the local counter for its PHY
  frame. A disagreement counts a mismatch, an agreement clears the count, and an
  uncorrectable SFC leaves it as it is. The second mismatch in a row loses sync,
  and that frame is lost.
- Each correctable received PON-ID is compared with the stored PON-ID, all 51
  bits, under the same rule with a count of its own. The second PON-ID
  mismatch in a row loses sync, and that frame is lost.

The counts are cleared on entering sync. A PON-ID stored wrong at acquisition,
from a miscorrected structure or an OLT that changes its PON-ID in sync, is
therefore replaced within four PHY frames.

Packet output
-------------

Each accepted XGEM frame leaves as its payload of ``pli`` bytes in
``ceil(pli/8)`` words, with the header and the pad bytes removed and the payload
decrypted. A frame's last word leaves only after the decoding status of every
codeword that the frame touched is known, so ``pkt_error`` on that word is
final. A frame is not held until it is complete:
its earlier words leave as soon as they are decoded, so the packet buffer must
be ready to discard a frame that ends with ``pkt_error``. ``pkt_eof`` and
``pkt_bytes`` belong to each XGEM frame; a packet that the OLT fragmented
arrives as several frames on one Port-ID, and ``pkt_last_fragment`` tells the
last of them.

A codeword whose Berlekamp-Massey register length exceeds 16 fails as the
key-equation solver ends, and no correction is written into it, so its data
leave the decoder as received. Any other failed codeword can carry wrong
corrections, because its failure is known only after its data has left the
decoder. Where one falls on the HLend or an XGEM header, that frame can come out
with another length or sideband, and the rest of its FS frame, BWmap and PLOAMs
included, can be lost or delineated wrongly (``XGEM_HEC_ERRORS``,
``BWMAP_DROPPED``, ``PLOAM_DROPPED``). Every frame that touches a failed
codeword ends with ``pkt_error``.

Frames are delivered in the order in which they were received. In the FIFO a
frame takes its data words and two more, and it fits the FIFO when that total
is at most 512 words. A frame is dropped (``FRAMES_DROPPED``) when it fits the
FIFO but not its free space at the time its header arrives. A frame longer than
the FIFO is written behind earlier frames as space frees and starts to leave
when it reaches the head; it is truncated (``FRAMES_TRUNCATED``) only when the
FIFO is full. A truncated frame, and a frame that the delineator had to cut
short at the FS trailer or at a lost codeword, keeps its bytes before the cut
and ends with an added word of zeros that carries ``pkt_eof`` and
``pkt_error``. At most four such frames wait in the FIFO at a time; while four
wait, new frames are dropped and counted.

A codeword that finds no decoder buffer slot is dropped (``CW_DROPPED``) and
ends delineation of its FS frame. A frame in progress ends at the gap with the
added word of zeros. A BWmap or PLOAM cut by the gap is dropped and counted
(``BWMAP_DROPPED``, ``PLOAM_DROPPED``), and the rest of the FS frame is
discarded, an XGEM header split by the gap without a count. Delineation resumes
at the next FS frame start, so a drop of an FS frame's first codeword discards
that whole FS frame, and an FS frame with a gap gets no BIP-32 verdict. A
codeword that a loss of sync cuts off ends its FS frame the same way, without a
count in ``CW_DROPPED``.

BWmap output
------------

Each allocation structure of an FS frame's BWmap leaves as one beat, the first
with ``bwm_sof``. A BWmap is released only after every codeword that holds it
decoded; if one failed, or the 128-entry queue has no room, the allocations are
dropped and counted in ``BWMAP_DROPPED``. A BWmap that a loss of sync, a framer
disable or a ``FRAME_CW`` change cuts off is dropped and counted, at the latest
when the next BWmap arrives.

Registers
---------

APB addresses are byte addresses; every register is 32 bits and word aligned.
An unmapped address reads zero and its write is ignored, with ``apb_slverr`` low.
Bits outside a register's fields, and every WO register, read zero. Writes to RO
registers and to bits outside the fields are ignored, with ``apb_slverr`` low.
Counters are 32 bits and wrap. They clear on core reset and, one by one, through
``COUNTER_CLEAR``.

======  ==================  ====  ==========  ==========================================
offset  name                type  reset       meaning
======  ==================  ====  ==========  ==========================================
0x000   ID                  RO    0x44535443  "DSTC"
0x004   CONTROL             RW    0x00000001  [0] framer enable (0 holds the framer in hunt)
0x008   FRAME_CW            RW    627         [9:0] codewords per PHY frame, 2 to 1023
0x00C   STATUS              RO    0           [1:0] framer state (0 hunt, 1 pre-sync, 2 sync),
                                              [2] attribute table clear in progress,
                                              [3] key expansion busy
0x010   SFC_LOW             RO    0           local superframe counter [31:0]
0x014   SFC_HIGH            RO    0           [18:0] local superframe counter [50:32];
                                              the two halves are not latched together,
                                              so a carry between the two reads (once in
                                              2^32 PHY frames) gives a torn value; read
                                              SFC_HIGH again after SFC_LOW and repeat on
                                              a change
0x018   PON_ID_LOW          RO    0           stored PON-ID [31:0]
0x01C   PON_ID_HIGH         RO    0           [18:0] stored PON-ID [50:32]
0x020   IRQ_STATUS          W1C   0           [0] sync lost, [1] uncorrectable codeword,
                                              [2] PLOAM received, [3] frame dropped or truncated,
                                              [4] BWmap or PLOAM dropped
0x024   IRQ_ENABLE          RW    0           same bits; ``irq`` = OR of enabled status bits
0x03C   COUNTER_CLEAR       WO    0           [12:0] a one clears the counter at 0x040 + 4n in
                                              one core cycle; other bits are ignored
0x040   CW_CORRECTED        RO    0           codewords with at least one corrected symbol
0x044   CW_UNCORRECTABLE    RO    0           codewords that failed
0x048   SYMBOLS_CORRECTED   RO    0           corrected symbols
0x04C   PSBD_HEC_ERRORS     RO    0           uncorrectable SFC or PON-ID structures of
                                              every PSBd from the one at which hunt found
                                              the PSync, in pre-sync and in sync
0x050   XGEM_HEC_ERRORS     RO    0           uncorrectable XGEM headers and HLend
0x054   FRAMES_DROPPED      RO    0           XGEM frames dropped by the output FIFO
0x058   FRAMES_TRUNCATED    RO    0           long frames ended early with ``pkt_error``
0x05C   FRAMES_REJECTED     RO    0           frames rejected by the Port-ID filter or key index 3
0x060   BWMAP_DROPPED       RO    0           BWmaps dropped (failed codeword, full queue
                                              or cut off)
0x064   PLOAM_DROPPED       RO    0           PLOAMs dropped (failed codeword, full mailbox
                                              or cut by a dropped codeword)
0x068   SYNC_LOSSES         RO    0           transitions from sync to hunt
0x06C   BIP_ERRORS          RO    0           FS frames whose BIP-32 did not match
0x070   CW_DROPPED          RO    0           codewords that found no decoder buffer slot
                                              (*Packet output*)
0x100   PORT_ID_INDEX       RW    0           [15:0] Port-ID for the next table access
0x104   PORT_ID_ATTR        RW    0           [1:0] attribute of that Port-ID; a write is a
                                              read-modify-write of its 256-bit word, a read
                                              returns the stored field
0x200   KEY_WORD0..3        WO    0           0x200 to 0x20C, key bits [127:96] to [31:0]
0x210   KEY_CONTEXT         WO    0           [2:0] context; a write starts the expansion of
                                              KEY_WORD0..3 into that context (STATUS[3]);
                                              KEY_WORD0..3 are taken as they are at this
                                              write
0x300   PLOAM_STATUS        RO    0           [4:0] messages waiting, [11:8] head slot
0x304   PLOAM_RELEASE       WO    0           any write frees the head slot; with no
                                              message waiting it has no effect
0x340   PLOAM_DATA0..11     RO    0           0x340 to 0x36C, bytes 0 to 47 of the head
                                              message, big-endian within each word
======  ==================  ====  ==========  ==========================================

The registers live in the core domain. An access takes about ten ``pclk``
cycles: two to bring the request into the core, the core's own cycles, and two
to bring the acknowledge back. One access is in flight at a time.

Shared resources
----------------

Where two requests can meet on one address or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - resource
     - rule
   * - Attribute table
     - Lookups have priority on the macro port. A table write is a
       read-modify-write of the 256-bit word, and its read and its write each
       wait for a cycle without a lookup. A lookup after the cycle of the
       write sees the new attribute, one before it the old. While the table
       is cleared after core reset (``STATUS[2]``), headers are rejected and
       counted, and table accesses wait.
   * - Key RAMs
     - The key schedule writes a round key only in a cycle in which the cipher
       neither reads a round key nor starts a block, so an expansion never slows
       the keystream (a block every 11 cycles). An expansion needs 11 such
       cycles. Under encrypted traffic at line rate it ends within about 11
       blocks, and while blocks run back to back it waits until they pause.
       ``STATUS[3]`` is high for its whole length. A block that reads
       a context while it is being rewritten gets an undefined keystream, so
       software rewrites only the key index that is not in use. A write of
       ``KEY_CONTEXT`` during an expansion restarts it with the new key and
       leaves the interrupted context partly written.
   * - Output FIFO banks
     - Writes always win their bank. The reader gives way for a cycle when a
       write may need its bank, so a collision delays ``pkt_valid`` and never
       stalls the input.
   * - PLOAM mailbox
     - A PLOAM write takes the RAM port first, and a ``PLOAM_DATA`` read waits
       for a free cycle (up to about 96 cycles under a burst of messages). The
       head slot that software reads is never the slot being written.
       ``PLOAM_RELEASE`` frees the head slot; a message that arrives while all
       16 slots are full is dropped and counted.
   * - BWmap queue
     - Allocation writes take the RAM port first, and ``bwm_`` reads use the
       free cycles. A BWmap that does not fit the free entries is dropped whole.
   * - ``IRQ_STATUS``
     - An event in the same cycle as a write of one to its bit wins, so the
       bit stays set.
   * - Counters
     - An event in the core cycle of a ``COUNTER_CLEAR`` write is counted
       after the clear, so a cleared counter then reads that event's increment
       (1, or the codeword's corrected symbols for ``SYMBOLS_CORRECTED``). No
       event is lost.

Resets
------

Each reset is asserted asynchronously and released on its own clock two cycles
after the pin rises.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset alone
     - effect
   * - ``core_rst_n``
     - Clears every core register to its reset value, empties the decoder,
       the output FIFO, the BWmap queue and the mailbox, returns the framer to
       hunt and clears the attribute table, which takes 256 cycles after the
       release (``STATUS[2]`` is high meanwhile and table accesses wait). The
       round keys in the key RAMs are kept.
       ``pkt_valid`` and ``bwm_valid`` are low from the assertion until data
       arrives after the release. The rx FIFO holds both pointers at zero.
       An APB access while the core is in reset ends with ``apb_slverr`` and
       has no effect; one that started before the assertion may or may not
       have taken effect. An access in the first cycle after the release is
       served normally and reads reset values, except ``STATUS[2]``, which
       stays high until the table clear ends.
   * - ``rx_rst_n``
     - Holds both rx FIFO pointers at zero; the framer sees no words and loses
       sync after two missing PSyncs, or after two SFC mismatches where the
       words lost make whole PHY frames. Nothing else changes.
   * - ``presetn``
     - Clears the APB bridge and ``irq`` only. An access in flight at the
       assertion may or may not take effect. The core keeps its registers,
       and an access in the first cycle after the release is served normally.

No port accepts a transfer while the logic behind it is in reset.
