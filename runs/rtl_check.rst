Sign-off rtl check and register names
=====================================

The sign-off command's ``rtl`` check compares the final netlist with the RTL
register by register, and it pairs the registers of the two sides by name. On
run ``release-1`` it stayed open while ``equiv`` (final against synthesized
netlist) and ``gatesim`` passed::

   registers  2912 of 9893 registers' next states differ from the RTL: u_out_fifo.frame_last_fragment, ...
   macros     164 of 1126 macro inputs differ from the RTL: u_portid_filter.g_macro[1].u_sram_attr.u_macro/addr_in[0], ...
   outputs    188 of 188 outputs proved equal to the RTL

Its ``points.txt`` held 981 registers that differ, 1,931 that could not be
compared because they read a register without a partner, 445 undecided, and
625 registers of the RTL and 473 of the netlist without a partner. Every output
was proved equal, so the pairs were wrong, not the logic.

Cause
-----

We traced one differing register of each unit back to the synthesized netlist
of ``release-1``. Two synthesis steps gave registers names that belong to other
bits of the RTL.

Register arrays were optimized as memories before ``memory_map`` named their
flops. The memory passes of the coarse synthesis dropped constant bits of a
word and joined words into wide ports, and ``memory_map`` then named each flop
by the new word and bit. In the delineator's word FIFO (``entry_t fifo [4]``, 164 bits, data in
bits 163 to 100) the constant bit 0 of ``bwmap_units`` was dropped, so every
name from bit 12 up was one bit low::

   differs registers u_xgem_delineator.fifo[0][100]
   only in the RTL: u_xgem_delineator.fifo[0][163]

   DFFHQNx1_ASAP7_75t_L \fifo[0][100]$_DFFE_PP_  ( .CLK(_05519_), .D(\s2_data[1] ), ...

In the solver, the 49 bytes of ``theta`` became two words, ``theta[0]`` with 256
bits and ``theta[1]`` with 129, and ``delta`` likewise (248 and 136 bits). The
syndrome unit's ``accumulator``, the Chien stage's ``window``, the rx FIFO's
``entry`` and the output FIFO's two-word ``buffer`` were arrays of the same kind.

State machines were recoded. ``fsm`` turned ``table_state`` of the Port-ID
filter (two bits in the RTL) into four one-hot flops, and ``read_state`` and
``result_type`` of the output FIFO (three bits each) into six. Counters that
``fsm`` took for state machines (``buffer_read_pointer`` in AES,
``received_pending`` and ``message_count`` in the PLOAM mailbox, ``slot_busy``
in the codeword buffer) were recoded too. Twelve flops had only generated
names (``u_aes_ctr._5456_``), and none is left after the fix. The first state
bit then paired with a bit of another code::

   differs registers u_portid_filter.table_state[0]
   only in the final netlist: u_portid_filter.table_state[2]

``table_word``, ``table_ack``, the attribute RAMs' address and enables, and the
output FIFO's ``last_word`` and ``frame_port_id`` are loaded under those states,
so they differed as well. The 164 macro inputs are driven by registers of
these two kinds or by logic that reads them.

The other suspects were ruled out. Flops keep their RTL names through
``renames -wire`` before ``dfflibmap``, so ``splitnets`` after ``abc`` costs no
names. Registers merged as equal (``alloc_data``, ``ploam_data`` and
``emit_held`` of the delineator) were unpaired in ``release-1``, but after the
fix the check pairs or proves all of them, so the merge itself is no obstacle.
The solver's broadcast and swap copies are kept in the netlist (eight
``swap_copy`` flops) and are proved after the fix. ``setundef -zero`` only
fills X, which the check lets match either value. No register was found whose
logic differs from the RTL, so no RTL or synthesis defect stands and no test
was added.

Fix
---

``flow/synth.tcl`` now maps register arrays to flops with ``memory_collect``
and ``memory_map`` before the coarse synthesis, as the RTL is read, so that
each flop is named by the RTL's element and bit. ``synth`` runs with
``-nofsm``, so state registers keep the RTL's encoding. The size of each unit
for ``keep_hierarchy`` is still estimated on a trial coarse synthesis with
arrays as memories. Without that step ``rs_decoder`` crosses the keep size of
1,000 and stays a module. With it, the netlist keeps the 44 modules of
``release-1``. Clock gates, the LVT flop library and the cell list are
unchanged.

Result
------

The rtl check was run on the synthesized database, with a copy of
``signoff/dstc.toml`` in the build folder whose ``files.odb`` is
``1_synth.odb``, and passed in 1,175 s::

   registers  10328 of 10443 registers' next states proved equal to the RTL
   macros     1126 of 1126 macro inputs proved equal to the RTL
   random     0 differences from the RTL in 64 random runs of 20000 cycles
   note: not a full proof: 115 of 32589 compare points rest on 20000 random cycles

The 115 undecided points are the Galois-field datapaths of the three HEC
decoders, the solver and the Forney sums. A first version of the fix, which let
``rs_decoder`` stay a module, passed the same way with 98 undecided points. The
cell audit passes on the new netlist with 27.4% SLVT (19,280 of 70,384 cells).

.. list-table::
   :header-rows: 1

   * - figure
     - release-1
     - this change
   * - cells (synth_stat)
     - 70,399
     - 70,393
   * - area, synth_stat (um2)
     - 17,833.37
     - 17,842.59
   * - flops
     - 10,324
     - 10,303
   * - clock gates
     - 97
     - 97
   * - modules kept
     - 44
     - 44
   * - cell area at the floorplan, flops as scan twins (um2)
     - 10,053.0
     - 10,060.7
   * - die from flow/floorplan.tcl (um2)
     - 28,665.45 (207.360 x 138.240)
     - 28,680.38 (207.468 x 138.240)
   * - rtl check
     - open
     - pass

The die figures come from ``flow/floorplan.tcl`` run on each synthesized
database with the flow's utilization and aspect. The change adds 9.2 um2 of
cell area in synth_stat (7.7 um2 at the floorplan), and the die grows by one
0.108 um column, to 14.4 um2 over the goal of 28,666 um2. With this netlist the
die misses the goal, and that miss is open.
The difference lies within the spread of ABC's mapping: the 20 S-box instances
hold the same logic and come out between 56.73 and 61.19 um2 in one run, and
the three S-boxes of the key schedule were 56.73 um2 each in ``release-1`` and
60.58 um2 here. ``release-1`` met the goal by 0.55 um2 of die, which is less
than that spread. A second synthesis with the same script gave the same cells
and area, so the spread follows the netlist's structure and does not vary from
run to run.

Not checked here: the check ran on the synthesized netlist, not on a final
database, and no stage after synthesis was run.
