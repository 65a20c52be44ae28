# Sakhalin-DSTC

Sakhalin-DSTC is the downstream TC deframer of an XGS-PON ONU: PMA stream in,
framer, RS(248,216) decoder, XGEM delineator, Port-ID filter, AES-128 CTR, and
64-bit packets out. It is written in SystemVerilog and implemented with
OpenROAD-flow-scripts on ASAP7, on an approved cell list, at 941 ps, with nine
SRAM macros, as one flat level `dstc`.

![routed layout, run closure-2-eco](runs/closure2_eco_routed.png)

**Status: not signed off.** `make signoff` on the ECO's database ended SIGNOFF
FAIL in run `closure-2-eco`: the ECO repaired the one setup miss of the routed database
(-3.7 to +18.3 ps) by swapping one buffer to SLVT, but the swap removed the
wires of that buffer's two nets, so parasitics, LVS and routing each reported
those two nets. Every other check of the sign-off command and every own check
passed. The ECO's swap path now applies its swaps by odb in a session of its
own and checks every swapped cell's wires (commit f2d6548); on closure-2's
build, sign-off's parasitics, LVS, routing, slack, electrical and equiv
checks then pass (run `closure-2-swap`, a partial run, which signs nothing
off). The whole run on a clean clone at that commit, `closure-3`, is under
way. Release 1.0 is not made. What stays open is listed under *Open items*.

## Targets against results

Figures are from run `closure-2-eco`: the flow of commit dee7776 through its
final stage on a clean clone, the ECO stage and `make signoff` at e7a3d35
(`runs/closure2.rst`, `runs/closure2_eco.rst`). The sign-off command judges
the limits; the figures are its own unless the row says otherwise.

| target | limit | result | run |
|---|---|---|---|
| parasitics | every loaded net extracted | 2 of 75,340 nets without parasitics, the same two; open | closure-2-eco |
| core clock setup, routed, extracted | slack >= 0 at SS, TT, FF | +18.3 ps SS, +157.1 ps TT, +229.1 ps FF (function mode) | closure-2-eco |
| hold, both modes | slack >= 0 at SS, TT, FF | +24.4 ps SS, +14.3 ps TT, +5.9 ps FF | closure-2-eco |
| port registers from the mean clock arrival (core_clk) | 5% of the period, 47.05 ps | 15.0 ps SS | closure-2-eco |
| clock slew | 60 ps | 38.0 ps | closure-2-eco |
| core_clk spread over all registers | none (60 ps aimed at) | 88.3 ps SS | closure-2-eco |
| data slew and fanout | Liberty's limits | electrical passes | closure-2-eco |
| routing and DRC | no router violation or open; DRC beyond a stock block's classes | 0 router violations, but 2 nets open (no wires after the ECO's swap); open. DRC 0 outside the stock classes | closure-2-eco |
| LVS | clean | 2 nets open, the same two; open (closure-2's final stage passed) | closure-2-eco |
| static IR drop | 2% per rail | 1.30% (9.13 mV) | closure-2-eco |
| power, workload run, TT | reported | 67.3 mW, of which the SRAMs 48.3 | closure-2-eco |
| SLVT share | at most 32% | 27.4% after synthesis, 18.9% final (`runs/cell_audit.rst`) | closure-2-eco |
| cells outside the approved list | none in any netlist | none in 27 netlists and databases (`runs/cell_audit.rst`) | closure-2-eco |
| size | planned about 50,000; ceiling 100,000 | 70,384 after synthesis, 75,226 placed and routed | closure-2-eco |
| outline | 1.5:1, 56% starting utilization; die at most 28,666 um2 | die 207.36 x 138.24 um (28,665.4 um2), 56.0% at the floorplan | closure-2-eco |
| scan | eight chains, shift through every chain | 10,223 flops in 8 chains; shift simulation passes on the final database (own check) | closure-2-eco |
| RTL matches the final netlist | rtl check, equiv, gatesim | all three pass | closure-2-eco |
| lost XGEM frames, sustained run | 0 | 0 | closure-2-eco |
| sustained run length | at least 40,000 core cycles | 42,848 | closure-2-eco |
| codeword interval, decoder rate | at most 124 cycles | 124 | closure-2-eco |
| correction latency | at most 64 cycles | 56 | closure-2-eco |
| keystream interval | at most 15 cycles | 11 | closure-2-eco |
| coverage | 90% of lines and branches | 99.77% lines, 99.52% branches | closure-2-eco |
| mutants caught | 85% of 30, 70% of 20 in control | 90% of 30, 85% of 20 | closure-2-eco |

The bench figures are measured at the ports as `doc/verification.rst` defines
them. `CHIEN_PAR` is 3 (see `runs/chien_par.rst`).

## RTL freeze and outline

The RTL is frozen at commit 1113b93 (`doc/plan.rst`, *RTL freeze*); since
then only synthesis settings changed, so that register names and state codes
stay those of the RTL. At 56% starting utilization the netlist gives a die of
207.36 x 138.24 um (1.5000:1, 28,665.4 um2, under the locked goal of 28,666)
around a core of 199.26 x 133.92 um, derived in `doc/plan.rst`, *Floorplan*.

## Tools

The project needs the installed `signoff` command, which is the sign-off, and
Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts with the asap7
platform, Verilator, Icarus Verilog, KLayout and Python 3.11.

## Test command

CI runs `.ci/run`, which calls:

    make ci

That runs two lanes side by side. The source lane runs the model's self-test,
regenerates and compares the test cases, the unit benches, the four-state reset
simulation, `signoff run --only lock,design,bench,coverage,mutants`, and the
top-level decoder-rate run at `CHIEN_PAR` 2 and 6 (`make chien-par`). The flow
lane builds the flow through global placement and then runs its checks
(`make ci-place`) beside `signoff run --early` on the placed database. A step
that fails and is listed under its own name in `signoff/pending` is reported as
open and does not fail CI; every other failure does. CI takes 28.4 minutes
on a clean clone (run `ci-2`, `runs/ci.rst`), against a target of 20.

`make signoff` rebuilds the level to GDS, runs the ECO stage on the routed
database (`make flow-eco`: the last timing misses repaired on the extracted
parasitics, by cell swaps without new wires where hold needs no repair, else
with new cells and an incremental route), and runs the whole sign-off on the
ECO's output: the `signoff` command in both modes at every corner, beside the
project's own checks
(scan shift simulation on the final database, four-state reset simulation,
cell-list audit and SLVT share of every netlist and database, floorplan and scan
targets, clock insertion delay and skew, hand-off views, layout picture). It
takes about four hours on this machine and runs outside CI;
`DSTC_SIGNOFF_VARIANT=base` signs off the flow's final stage without the ECO.
`make views` writes the hand-off views (GDS, LEF, Liberty and SPEF per corner,
netlist, SDC) under `build/views`; the LEF and the two Liberty models are also
committed under `views/`, and every whole sign-off run checks that they equal
the ones just built. `doc/integration.rst` is what chip integration needs.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `macros/models/` | behavioural models of the SRAM macros |
| `model/` | bit-exact Python reference model and case generator |
| `tests/cases/` | generated test cases |
| `tb/` | top-level testbench, unit benches, four-state bench |
| `flow/` | constraints, cell list, OpenROAD-flow-scripts configuration and hooks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `scripts/` | CI steps and the project's own checks |
| `doc/` | plan, interface, unit formats, design review, verification plan, integration notes |
| `views/` | committed hand-off views: LEF abstract, Liberty at SS and FF (generated by `make views`) |
| `runs/` | run table, run records, layout pictures |

## Open items

Each item gives its figure and cause; `signoff/pending` lists those that a
check reports.

- The ECO's swap path: the one cell swap of closure-2-eco removed the wires
  of the swapped buffer's two nets (`net6110` and `net6111` of
  `u_aes_ctr/u_cipher/u_round.g_sbox[4].u_sbox`), so sign-off's parasitics,
  LVS and routing checks failed on them (`runs/closure2_eco.rst`). Fixed at
  f2d6548: `flow/eco.tcl` only chooses the swaps, and `flow/eco_swap.tcl`
  applies them by odb and fails if a swapped cell's net has no wire. The
  partial run `closure-2-swap` passes those checks; the whole run
  `closure-3` has not yet ended.
- Release 1.0 is not made: the release bars allow nothing open. The release
  run (`signoff run --release`) also refuses to record, so it must follow a
  whole run whose record is committed. The committed views, the audit table
  and the integration notes are in.
- At `CHIEN_PAR` = 2 the top-level decoder-rate run gives a codeword interval
  of 127 cycles and a correction latency of 104 (`make chien-par`), against
  124 and 64, although the requirement accepts 2 with the same throughput.
  The decoder keeps pace at 2. The output FIFO holds each frame's last word
  until its codeword's status, which at 2 comes 43 cycles after the next
  codeword has entered, so the next codeword's first frame waits. The design
  uses 3 (`runs/chien_par.rst`); the row `chien-par` in `signoff/pending`
  keeps CI's run at 2 open.
- CI takes 28.4 minutes against a target of 20: the flow lane (synthesis,
  floorplan and global placement, whose timing- and routability-driven
  iterations alone take about 25 minutes) is the whole of it (`runs/ci.rst`).
- The `core_clk` spread over all registers is 88.3 ps at SS, against the
  60 ps aimed at in the closure work; no limit binds it, and the port
  registers are 15.0 ps from their mean against the 47.05 ps bar. The spread
  comes from the clock gates that no balancing move brought nearer
  (`runs/closure_cts.rst`).
- Hold keeps 5.9 ps of room at FF in sign-off (shift and function mode), from
  the flow's 15 ps margin before routing.
- The ECO stage's routed path, for misses that need new cells, did not end in
  closure-2: its detailed route visited the whole die in every pass, the
  violations fell only from 752 to 658 in a pass, and two scan-enable pins of
  untouched flops lost their access points (DRT-1231). A try with padding
  around every new cell (`eco-pad`) failed on the same pin, whose flop lies
  far from every new cell, so the cause is the ECO session's pin access on
  the routed database, not a new neighbour; not fixed. The swap path serves
  where no new cell is needed (`runs/closure2.rst`).
- The flow's own IR figure (6.76%) differs from sign-off's (1.30%): another
  corner, power, sources and layer resistance (`runs/closure1.rst`).
- The planned size is corrected from about 50,000 to about 70,000 instances
  (`doc/plan.rst`, *Planned size*); the routed block has 75,226.
- Mutants: the draw of sign-off's check passes its bars; survivors 92, 96 and
  107 are proved equivalent in `runs/mutants.rst`, and the others change only
  idle SRAM pins, test-mode behaviour or a reject that the ports cannot reach
  during the table clear.
- Figures that rest on the SRAM models are estimates: the macros have only a
  typical timing view, and their power is what the limits state.
