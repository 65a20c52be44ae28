Sakhalin-DSTC integration notes
===============================

``dstc`` is delivered to the SoC as one hard block on ASAP7: a die of
207.36 x 138.24 um with its nine SRAM macros inside, routed on M1 to M7, with
its supply on M8 and M9. The SoC places it as a macro, connects its ports and
supplies, times it by its Liberty models and tests it through eight scan
chains. What the ports do is specified in *Sakhalin-DSTC interface*. This page
gives what the SoC top needs besides.

Figures here come from run closure-5, the flow on the RTL of commit 9df5204
and its ECO stage (one threshold-voltage swap, no wire changed), and from its
sign-off, run signoff-r13 (``make signoff``). That run ended SIGNOFF PASS,
with +15.2 ps of setup at SS and +1.1 ps of hold at FF inside the block, and
every own check of ``make signoff`` passed. Each figure names its run.
Release 1.3 is named in the README with its commit.

Release 1.3
-----------

Release 1.3 is a new layout of the design with one change of the RTL. The SoC
sees these changes against release 1.2:

- The framer also leaves sync when two correctable received PON-IDs in a row
  disagree with the stored PON-ID, and the next acquisition takes the line's
  PON-ID (*Sakhalin-DSTC interface*, *PMA input and frame sync*). An OLT that
  changes its PON-ID therefore costs the ONU a loss of sync (``SYNC_LOSSES``,
  ``IRQ_STATUS[0]``) and about three PHY frames.
- Every pin on the west and east edges has moved: the PMA pins lie 20.928 um
  higher, and the packet and BWmap pins stand at new places along the east
  edge. The M9 straps lie 0.216 um further east, and the M8 straps are
  shorter (*Outline and pins*, *Power*). The outline, the north pins and the
  pin layers are kept. The LEF abstract, the Liberty models and the netlist
  all replace the earlier ones.

Views
-----

``make views`` writes the views from the ECO stage's database into
``build/views/``, and runs the flow and the ECO stage first. Pointed at a
build that already exists, it runs no flow step::

   make views DSTC_VIEWS_ODB=BUILD/6_final.odb DSTC_VIEWS_SPEF=BUILD/6_final.spef \
              DSTC_VIEWS_GDS=BUILD/6_final.gds

``DSTC_VIEWS`` moves the output folder, and ``DSTC_VIEWS_SPEF_SLOW`` and
``DSTC_VIEWS_SPEF_FAST`` take other parasitics for one corner. In run
closure-5, with the flow and the ECO stage up to date, the target took
under 2 minutes on 2 threads.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - file
     - contents
   * - ``dstc.gds``
     - the routed layout, SRAM macros included as the kit draws them
   * - ``dstc.lef``
     - abstract: signal pins on their edges, M1 to M7 obstructed over the
       whole outline, ``VDD`` and ``VSS`` as pins on M8 and M9
   * - ``dstc_slow.lib``, ``dstc_fast.lib``
     - timing models in function mode at SS (0.63 V, 100 C) and FF (0.77 V,
       0 C), one corner written in each session
   * - ``dstc.sdc``, ``dstc_shift.sdc``
     - the block's constraints in function and scan shift mode, standing alone
   * - ``dstc.v``
     - the final netlist without taps, fillers and decaps
   * - ``dstc_slow.spef``, ``dstc_fast.spef``
     - parasitics of the final netlist at each corner

The kit has one set of extraction rules, so both SPEF files hold the flow's one
extraction. It leaves out via resistance, which the sign-off command's own
extraction adds. The first line of the LEF and of each Liberty model names the
script that wrote it, and the header of each model says which corner it is
and that the SRAM arcs in it are estimates. The LEF and the two models
committed under ``views/`` were written from run closure-5, and the ones
that signoff-r13 built passed its comparison with them. Every whole
sign-off run checks that they equal the ones it has just built, with Liberty
figures allowed to differ by 1% or 0.5 ps.

The models have setup and hold arcs from every input with a budget, and a
clock-to-output arc to every output, against its own clock. ``make views``
fails if one is missing. The models are written from ``dstc.sdc`` with its
``set_driving_cell`` taken out, because the timer would count the clock
port's driving cell into every arc. They carry no on-chip-variation derate,
since the SoC top applies its own. The reset pins have only setup arcs,
because their hold check is removed, and there is no arc from a reset pin
to an output. ``test_mode`` and ``scan_en`` have no arcs, because function
mode holds both at 0.

Outline and pins
----------------

The outline is 207.36 x 138.24 um with its origin at the lower left corner,
and the edges below are those of the block placed unrotated (R0). Signal pins
are 0.024 um wide and 0.084 um deep, at the die edge. Positions are the pin
centres in um along the edge, from the committed LEF (run closure-5).

.. list-table::
   :header-rows: 1
   :widths: 10 8 54 28

   * - edge
     - layer
     - pins
     - position (um)
   * - west
     - M4
     - ``rx_rst_n``, ``rx_data[15:0]``, ``rx_clk``
     - y 120.204 to 121.836; ``rx_clk`` at 121.068
   * - east
     - M4
     - ``pkt_data[63:0]``, ``pkt_port_id[15:0]``, ``pkt_last_fragment``,
       ``pkt_error``, ``pkt_eof``, ``pkt_bytes[2:0]``
     - y 3.276 to 64.332, interleaved
   * - east
     - M4
     - ``pkt_ready``, ``pkt_valid``
     - y 65.676, 66.252
   * - east
     - M4
     - ``bwm_ready``, ``bwm_valid``, ``bwm_sof``, ``bwm_data[63:0]``
     - y 105.708 to 137.388
   * - north
     - M5
     - ``irq``, APB (``apb_*``), ``presetn``, ``pclk``
     - x 58.380 to 66.348; ``pclk`` at 66.348
   * - north
     - M5
     - ``core_rst_n``
     - x 93.708
   * - north
     - M5
     - ``core_clk``, ``test_mode``, ``scan_en``
     - x 113.676, 116.076, 121.068
   * - north
     - M5
     - ``scan_in[7:0]``, ``scan_out[7:0]``, in pairs
     - x 125.964 to 197.484
   * - south
     - 
     - none
     - 

The SoC top must not route over the block on M1 to M7. M8 and M9 carry only
power there (see *Power*).

Clocks
------

The three clocks are asynchronous to each other. Each enters at its own pin and
has its own tree inside the block, built from that pin. The insertion delay is
given as the mean clock arrival at the port registers (the registers on paths
to and from the ports) and as the range and mean over all registers, from
the clock report of run signoff-r13 (``make clock-report`` on closure-5's
database, flow extraction).

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 12 22 22

   * - clock
     - source in the SoC
     - period
     - setup uncertainty
     - mean at port registers, SS / FF (ps)
     - all registers, SS (ps)
   * - ``core_clk``
     - core clock, 1.0625 GHz
     - 941 ps
     - 28.23 ps
     - 385.3 / 227.4
     - 359.7 to 445.8, mean 392.0
   * - ``rx_clk``
     - PMA recovered clock, 622.08 MHz
     - 1607.5 ps
     - 48.225 ps
     - 139.0 / 80.2
     - 132.1 to 140.9, mean 138.1
   * - ``pclk``
     - APB clock, 125 MHz
     - 8 ns
     - 240 ps
     - 131.8 / 77.1
     - 130.9 to 133.1, mean 131.8

Hold uncertainty is 8 ps on every clock. In scan shift every clock comes from
the tester at 10 ns.

Every path between two of the clocks inside the block is a synchronised
crossing. ``dstc.sdc`` bounds each pair of clocks in both directions by
``set_max_delay 941 -ignore_clock_latency`` and removes the hold check, with
the reason above each line. Timed by its models, the block adds no path
between two clocks to the SoC top.

Resets
------

``core_rst_n``, ``rx_rst_n`` and ``presetn`` are active low and asynchronous
at the pin. Each domain's reset synchroniser asserts with its pin and releases
on the second edge of its own clock after the pin rises, so the clock must run
for the release. ``dstc.sdc`` bounds each reset pin to one core period
(``set_max_delay 941``) and removes its hold check.

The valid, ready and interrupt outputs are their registers gated with the
domain's reset: ``pkt_valid`` and ``bwm_valid`` with the core reset, and
``apb_ready``, ``apb_slverr`` and ``irq`` with the APB reset. Each falls
with its reset pin, combinationally through the reset synchroniser's
asynchronous clear, so it is low at every edge of its clock while the pin is
low, the first included, and also before the first edge at power-up. This
fall is asynchronous to the clock.

The resets need no order. Each one can be asserted alone at any time, and
*Sakhalin-DSTC interface*, *Resets*, gives what each does alone. At power-up
the SoC holds all three low until the three clocks run, and can then release
them in any order. Two points matter to the SoC's software:

- After ``core_rst_n`` rises, the Port-ID attribute table is cleared for 256
  core cycles (``STATUS[2]`` is high meanwhile), and table accesses wait.
- While the core is in reset, an APB access ends with ``apb_slverr`` and has
  no effect.

In test mode (``test_mode`` = 1) each pin drives its domain's reset directly,
so the tester controls the resets.

Port budgets
------------

The block assumes these budgets of its neighbours in function mode. Each
input is driven by a ``BUFx4_ASAP7_75t_R`` and each output drives 4 fF. The
minimum delay is 0 on every port.

.. list-table::
   :header-rows: 1
   :widths: 40 14 16 30

   * - ports
     - clock
     - direction
     - budget outside the block (ps)
   * - ``rx_data[15:0]``
     - ``rx_clk``
     - in
     - 700
   * - ``pkt_ready``, ``bwm_ready``
     - ``core_clk``
     - in
     - 420
   * - ``pkt_*`` and ``bwm_*`` outputs
     - ``core_clk``
     - out
     - 470
   * - ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_addr``,
       ``apb_wdata``
     - ``pclk``
     - in
     - 4000
   * - ``apb_rdata``, ``apb_ready``, ``apb_slverr``, ``irq``
     - ``pclk``
     - out
     - 4000
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - ``core_clk``
     - in, out
     - 280
   * - ``scan_in[6]``, ``scan_out[6]``
     - ``rx_clk``
     - in, out
     - 480
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - in, out
     - 2400

The scan ports' function-mode budgets are 29.7% of their chain's clock period.
In scan shift every port has 3.0 ns, 30% of the 10 ns period.

Sign-off counts each budget from the mean clock arrival over all the block's
registers on that clock, not from the clock pin. For example, ``pkt_ready``
may arrive 420 ps after that mean arrival of ``core_clk``, which at SS in
signoff-r13 is 392.0 ps, so 812.0 ps after the edge at the ``core_clk`` pin.
The port registers lie within 22.0 ps of that mean. ``dstc.sdc`` and
``dstc_shift.sdc`` give the budgets as plain numbers from the clock pin,
because the mean arrival differs by corner. For setup they are therefore
stricter on outputs and looser on inputs than sign-off by that arrival, and for
hold the other way round. The Liberty models carry the block's own setup, hold
and clock-to-output against the pins, so the SoC top times the block by the
models and uses the SDC for the clocks, the exceptions and the budgets of the
neighbours.

Power
-----

``VDD`` and ``VSS`` are pins on M8 and M9, where the SoC grid lands:

.. list-table::
   :header-rows: 1
   :widths: 10 14 38 38

   * - layer
     - direction
     - ``VDD``
     - ``VSS``
   * - M9
     - vertical
     - 9 straps, 1.6 um wide, left edges from x 16.372 every 21.6 um
     - 10 straps, 1.6 um wide, left edges from x 5.572 every 21.6 um
   * - M8
     - horizontal
     - 12 straps, 1.6 um wide, lower edges from y 9.46 every 10.8 um
     - 13 straps, 1.6 um wide, lower edges from y 4.06 every 10.8 um

The M9 straps run from y 2.151 to 136.089 and the M8 straps from x 3.672 to
203.58. There is one supply, at 0.7 V nominal (0.63 V at SS, 0.77 V at FF).

The static IR drop limit of 2% per rail covers the block and the SoC grid
together, since their drops add. Fed at every M9 pin, the block itself used
1.34% on ``VDD`` (9.39 mV) and 1.25% on ``VSS`` (8.77 mV) in signoff-r13, at
the workload run's power of 67.44 mW at TT, of which the SRAMs take
48.30 mW (an estimate, see *SRAM models*). That leaves the SoC grid about
0.66% down to the block's pins.

Scan
----

There are eight chains, each on one clock, and no chain crosses a domain. Flops
are scan flops with only an inverted output, so a chain with an odd number of
flops inverts the data. The lengths are those of run closure-5's ECO
database, on which signoff-r13's shift simulation passed on all eight chains
(three runs of 1,732 cycles at 10 ns).

.. list-table::
   :header-rows: 1
   :widths: 10 20 20 14 14 22

   * - chain
     - in
     - out
     - clock
     - flops
     - output
   * - 0 to 3
     - ``scan_in[0]`` to ``[3]``
     - ``scan_out[0]`` to ``[3]``
     - ``core_clk``
     - 1,668 each
     - as shifted in
   * - 4 and 5
     - ``scan_in[4]``, ``scan_in[5]``
     - ``scan_out[4]``, ``scan_out[5]``
     - ``core_clk``
     - 1,667 each
     - inverted
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - ``rx_clk``
     - 136
     - as shifted in
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``pclk``
     - 86
     - as shifted in

The chains hold 10,228 flops. The 34 flops left out are the 30 with an
asynchronous reset (the three reset synchronisers and the rx FIFO's
synchronisers) and the first stages of the four APB synchronisers. Shift runs
at 100 MHz on all three clocks, and a full load takes 1,668 shift cycles.

Test mode
---------

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 52

   * - mode
     - ``test_mode``
     - ``scan_en``
     - effect
   * - function
     - 0
     - 0
     - resets through their synchronisers, SRAMs enabled
   * - scan shift
     - 1
     - 1
     - every scan flop takes its scan input, every clock gate is open
   * - scan capture
     - 1
     - 0
     - flops take their functional input

With ``test_mode`` at 1, the reset pins drive the domain resets directly and
the SRAM wrappers hold every macro's chip enable off, so the macros are
neither written nor read during test and are not covered by scan. The clock
gates take ``scan_en`` as their test enable. Sign-off times function and
shift mode only.

SRAM models
-----------

The nine macros are the kit's fakeram7_256x256 (2), fakeram7_128x64 (4),
fakeram_256x64 (2) and fakeregfile_128x64 (1). Each has only a typical timing
view. Sign-off gives their arcs a 10% derate, and every figure that rests on
them is an estimate: the block's timing through a macro, the arcs of the
models whose paths pass through one, and the power and IR drop, which assume
4 mW for each 256x256 macro and 1.5 mW for each other one. The kit's
behavioural models are stubs or have other ports, so the project simulates
the macros with models of its own.

Open items
----------

These items touch integration:

- Hold keeps 1.1 ps of room at FF inside the block (signoff-r13), on the
  paths from ``scan_in[0]`` and ``scan_in[1]`` to their chains' first flops
  under the 280 ps function-mode scan budget, and 5.5 ps at SS. Inside the
  block the next paths keep 6.5 ps at FF (into an SRAM data pin, so an
  estimate) and 8.1 ps between two registers. The sign-off
  command's notes (*closing*, asap7 at 20,000 cells and more) report hold
  inside a block 4 to 6 ps worse in flat timing at a top than in the block
  alone, so that room may not cover it.
- The fall of ``pkt_valid``, ``bwm_valid``, ``apb_ready``, ``apb_slverr``
  and ``irq`` at a reset assertion has no arc in the Liberty models, so the
  SoC top does not time it. A neighbour that is not reset with the block can
  see it at any point of its clock cycle.
- The scan pins stand in pairs along the north edge from x 126 to 197 um, to
  the east of ``core_clk``, ``test_mode`` and ``scan_en``.
- There is no shift-mode Liberty model. Scan timing at the SoC top rests on
  the block's shift-mode budgets in ``dstc_shift.sdc``.
- Scan capture is not a mode of sign-off and is not timed as such.
- The SPEF files leave out via resistance, which sign-off's extraction adds.
