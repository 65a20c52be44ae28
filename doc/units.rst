Unit interfaces and formats
===========================

This page fixes the formats on the line and the interfaces between the units, so
that each unit, the reference model and the testbench are written against the same
definitions. The plan explains why the units look as they do, and
*Sakhalin-DSTC interface* gives the ports and registers seen from outside.

Conventions
-----------

Every unit except the write side of ``rx_fifo`` (``rx_clk``) and the pclk side of
``apb_bridge`` (``pclk``) runs on ``core_clk``. Every functional flop has a
synchronous, active-high reset ``rst`` from the ``reset_sync`` of its own domain.
Byte streams are big-endian in every bus: in a 16-bit word, bits [15:8] are the
earlier byte; in a 64-bit word, bits [63:56] are byte 0. On the line the most
significant bit of each byte comes first, and ``rx_data[15]`` is the earliest bit
of a PMA word.

Line formats
------------

PHY frame
   A PSBd of 24 bytes, then N codewords of 248 bytes. N is the register
   ``FRAME_CW`` (627 in service, 2 to 1023 allowed). In 16-bit words the PSBd is
   12 words and a codeword 124 words, so every codeword starts on a word.

PSBd
   PSync (8 bytes, ``64'hC5E5_1840_FD59_BB49``), then the SFC structure, then the
   PON-ID structure. Each structure is 64 bits: a 51-bit field in bits [63:13]
   and its HEC in bits [12:0]. The PSBd is not scrambled.

HEC
   A 64-bit structure is ``{data[50:0], bch[11:0], parity}``. ``bch`` is the
   remainder of ``data(x) * x^12`` modulo ``g(x) = x^12 + x^10 + x^8 + x^5 + x^4
   + x^3 + 1``, with ``data[50]`` the highest coefficient, so ``{data, bch}`` is a
   codeword of the BCH(63,51) code with two-error correction. ``parity`` makes the
   XOR of all 64 bits zero. ``hec_decoder`` corrects up to two bit errors in the
   63 code bits and flags three (syndrome of a double error with odd overall
   parity, or any syndrome that no one- or two-bit pattern explains) as
   uncorrectable. An error in the parity bit alone is corrected silently.
   Shorter fields (HLend) are decoded as a 64-bit structure with leading zeros.

Scrambling
   The PHY frame payload (all N codewords) is scrambled by ``x^58 + x^39 + 1``,
   additive. The 58-bit state ``s`` is loaded with ``{pon_id[6:0], sfc[50:0]}``
   before the first payload bit. For each payload bit in line order,
   ``k = s[57] ^ s[38]``, the output bit is the input bit XOR ``k``, and
   ``s = {s[56:0], k}``. In sync the framer loads ``s`` from its own superframe
   counter and stored PON-ID (design review R7), not from the received fields.

RS(248,216)
   GF(2^8) with ``p(x) = x^8 + x^4 + x^3 + x^2 + 1`` (``alpha`` = 2),
   ``g(x) = prod_{i=0}^{31} (x + alpha^i)`` (first consecutive root 0). Byte 0 of
   a codeword is the coefficient of ``x^247``; bytes 0 to 215 are data and 216 to
   247 parity (systematic). Syndromes are ``S_j = r(alpha^j)``, j = 0 to 31.

FS frame
   The data bytes of the N codewords of one PHY frame, ``216 * N`` bytes, form the
   FS frame: header, XGEM frames, padding, trailer. Every field starts on a
   4-byte boundary.

   - HLend, 4 bytes: ``{bwmap_length[10:0], ploam_count[7:0], hec[12:0]}``,
     decoded as the 64-bit structure ``{32'b0, hlend}``.
   - BWmap: ``bwmap_length`` allocation structures of 8 bytes.
   - PLOAM partition: ``ploam_count`` messages of 48 bytes.
   - XGEM frames up to the trailer. Header (8 bytes): ``{pli[13:0],
     key_index[1:0], port_id[15:0], options[17:0], last_fragment, hec[12:0]}``.
     The payload is ``pli`` bytes padded with zeros to a multiple of 4. A frame
     with ``pli`` = 0 is idle and is discarded by the delineator, so it is
     neither looked up nor counted. Where fewer than 8 bytes are left
     before the trailer they are padding.
   - FS trailer: the last 4 bytes, BIP-32, the XOR of all earlier 4-byte words of
     the FS frame.

   An XGEM header whose HEC is uncorrectable ends delineation for the rest of
   that FS frame (counted). An uncorrectable HLend ends delineation of its FS
   frame, BWmap and PLOAMs included, and counts only in ``XGEM_HEC_ERRORS``. A
   gap mark ends delineation too, and it starts again at the next FS frame's
   first codeword. A header never crosses the trailer, but any field can
   cross a codeword boundary, a header included (held until its second half
   arrives).

Encryption
   ``key_index`` 0 is clear, 1 and 2 select a key, 3 is reserved (the frame is
   discarded and counted). The key context is ``{attribute[1], key_index}``
   (3 bits). The counter block of payload block ``b`` of a frame is
   ``{sfc[50:0], offset[16:0], 44'b0, b[15:0]}``, where ``offset`` is the
   position of the frame's first payload byte in the FS frame in units of 4 bytes.
   Keystream byte ``j`` of block ``b`` is bits ``[127-8j -: 8]`` of
   ``AES-128(key, counter block)`` and is XORed into payload byte ``16b + j``.
   Pad bytes are not delivered.

Port-ID attributes
   Port-ID ``p`` lives in attribute macro ``p[15]``, word ``p[14:7]``, field
   ``p[6:0]`` (bits ``[2f+1:2f]`` of the 256-bit word). Bit 0 accepts the frame,
   bit 1 selects the broadcast key set. After core reset the table is cleared
   (256 cycles, both macros at once); until then every frame is rejected and APB
   table accesses wait.

Internal streams
----------------

``rx_fifo`` to ``framer``
   ``rx_valid``, ``rx_word[15:0]``. No back pressure: the core drains a word a
   cycle.

``framer`` to ``rs_decoder``
   ``fr_valid``, ``fr_data[15:0]`` (two descrambled codeword bytes),
   ``fr_first`` (first word of a codeword), ``fr_last`` (124th word),
   ``fr_tag[52:0] = {sof, eof, sfc[50:0]}``, valid with ``fr_first``. ``sof``
   marks the first codeword of a PHY frame and ``eof`` the last. Only frames
   received in sync are passed on. No back pressure; a codeword that finds no
   free buffer slot is dropped and counted, and one that a new first word cuts
   off is dropped without a count. The next codeword that takes a slot carries
   a gap mark.

``rs_decoder`` to ``xgem_delineator``
   ``dec_valid``, ``dec_ready``, ``dec_data[63:0]``, ``dec_status``,
   ``dec_first``, ``dec_tag[52:0]`` and ``dec_gap`` (both with ``dec_first``;
   ``dec_gap`` marks a codeword that follows a dropped one). Each codeword gives 27
   data beats (``dec_status`` = 0, corrected data, the first with
   ``dec_first``), then one status beat (``dec_status`` = 1) with
   ``dec_data[0]`` = uncorrectable and ``dec_data[15:8]`` = symbols corrected
   (parity symbols included). A codeword whose Berlekamp-Massey register length
   is above 16 is known to fail when the key-equation solver ends, and its data
   beats leave as received. Otherwise the decoder learns that a codeword failed
   only when its Chien pass ends, after its data beats have left, so its data can
   carry wrong corrections at the positions found.

``xgem_delineator`` to ``portid_filter`` to ``aes_ctr`` to ``out_fifo``
   The frame stream: ``valid``, ``ready``, ``kind[1:0]``, ``data[63:0]``,
   ``bytes[2:0]``, ``last``, and the header sideband ``ctx[2:0]``, ``crypt``,
   ``iv[67:0] = {sfc[50:0], offset[16:0]}``.

   - kind 1, header: ``data = {pli[13:0], key_index[1:0], port_id[15:0],
     14'b0, last_fragment, 17'b0}``. The filter fills ``ctx`` and ``crypt`` and
     drops the frame (header and data) when bit 0 of its attribute is clear.
   - kind 0, payload word: 8 bytes, ``last`` on the frame's last word, ``bytes``
     the valid bytes of that word (0 means 8).
   - kind 2, codeword status: ``data[0]`` = uncorrectable. It follows the
     last payload word that the delineator formed from the codeword's data, so
     a frame's status is the OR of the status beats from its header to the
     first one after its last word. Where a word or a header spans codewords k
     and k+1 and k failed, the delineator adds a failed status beat right after
     that word or header, because k's own beat came before it.
   - kind 3, end word: zero data. A frame that runs into the FS trailer, into
     the next FS frame's start or into a gap mark is ended by it, after the
     frame's bytes before the cut (the last word possibly half filled), and a
     failed status beat follows. The Port-ID filter drops it with a rejected
     frame, ``aes_ctr`` never XORs keystream into it, and the output FIFO ends
     the frame with the added word of zeros and ``pkt_error``.

   ``aes_ctr`` XORs the keystream into payload words of frames with ``crypt``
   set and passes every other beat at one a cycle.

Sizes
-----

``CHIEN_PAR`` is a parameter of ``dstc`` and ``rs_decoder``, 2 to 6, set to 3
(see *Planned size* in the plan).
