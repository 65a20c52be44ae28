# Sakhalin-DSTC

Sakhalin-DSTC is the downstream TC deframer of an XGS-PON ONU: PMA stream in,
framer, RS(248,216) decoder, XGEM delineator, Port-ID filter, AES-128 CTR, and
64-bit packets out. It is written in SystemVerilog and implemented with
OpenROAD-flow-scripts on ASAP7, on an approved cell list, at 941 ps, with nine
SRAM macros, as one flat level `dstc`.

![routed layout, run closure-3](runs/closure3_routed.png)

**Status: release 1.0 and release 1.1 signed off** (run `signoff-r11-2`,
below); a functional miss that no sign-off run covers is open in both
(codeword drop, under *Open items*). Release 1.1 adds the `COUNTER_CLEAR`
register as a functional ECO on release 1.0's signed-off database (*Release
1.1*). `make signoff` builds release 1.0 and signs it off as before, then
builds the ECO and signs it off with its own configuration
(`signoff/dstc_release11.toml`). What stays open is listed under *Open
items*; `signoff/pending` keeps two own rows, neither part of `make
signoff`: the decoder-rate run at `CHIEN_PAR` = 2 (the design uses 3), and
`codeword-drop`, a frame across a codeword that the decoder dropped, which
arrives without `pkt_error` (below).

## Release 1.1

Release 1.1 is commit 992ff8c: the design, flow and ECO that run
signoff-r11-2 signed off (the commits after it change only documents and run
records). It is release 1.0 with the `COUNTER_CLEAR` register at 0x03C
(`doc/interface.rst`): a write clears, in one core cycle, each counter whose
bit is one, and an event in the cycle of the clear is counted after it. It is
made as a functional ECO on release 1.0's routed database, the swap path's
output, as a late change would be made before tape-out:

- Release 1.0's `rtl/` and `tb/` are locked as they are, and the scripts that
  build release 1.0's database are unchanged, so `make` still rebuilds
  release 1.0 to the digit. The change to RTL, model, cases and testbench is
  `eco/release_1_1.patch`, which make applies to a copy in `build/eco/src`.
- `flow/release11_edit.tcl` makes the new gates by query in the register
  file and places them in sites of fill near the logic they serve, with
  release 1.0's cells locked. `flow/release11_route.tcl` routes the changed
  nets in a window of the die (`flow/eco_route.tcl`), and the flow's final
  report, extraction and GDS follow.
- No flop is added, so the scan chains are release 1.0's; the new logic lies
  between chain flops. The shift simulation runs on release 1.1's database.
- The sign-off configuration `signoff/dstc_release11.toml` includes the same
  locked limits and keeps ports, pins, pin order, outline, placement and clock
  tree of release 1.0's database (`[frozen]`), with the ECO's own goals derived
  in `doc/plan.rst`, *Release 1.1 ECO*. Its `files.synth` is the patched RTL
  synthesised by release 1.0's script, so `equiv` compares the ECO's netlist
  with it and `rtl` compares it with the patched RTL.

![release 1.1, new cells highlighted, run ECO-8](runs/release11_routed.png)

Release 1.1's database is run ECO-8 (`make release11`, route stage at
2f12284, on release 1.0 rebuilt from an empty build folder): 529 cells
added, none of release 1.0's moved, 1,606 nets routed in two rounds, 1,577
of them with routing that differs from release 1.0's DEF and none outside
the routed list. The flow's final report reads +9.2 ps setup at SS and +5.9
ps hold at FF (release 1.0: +18.3 and +5.9). `make signoff
SIGNOFF_RECORD=1 JOBS=14` at 992ff8c (run `signoff-r11-2`, on that build)
ended, in the command's words:

    SIGNOFF PASS dstc: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS dstc-release11: 30 passed; not applicable: antenna, levels, faults, record
    make signoff: 16 passed, 0 open, 0 failed

`signoff run signoff/dstc_release11.toml --release` at 473adc5, on the same
build (run `release-1.1`), ends:

    SIGNOFF PASS dstc-release11: 31 passed; not applicable: antenna, levels, faults

Every own check passed on both databases. The `frozen` check counts 529
cells added and 1,571 nets rerouted against the ECO's goals of 550 and
1,800. Up to ECO-7 the window route left spacing misses against held nets
(21 markers in sign-off's routing check, 2 in drc, run `signoff-r11`): the
held nets' patches, the router's RECT entries, were left out of the window.
ECO-8 holds them, and `make eco-window-test` (in CI) shows the miss on a
small design and its fix. Figures are in `runs/release11.rst`;
`runs/signoff.csv` holds both configurations' figures from signoff-r11-2.

## Release 1.0

Release 1.0 is commit 1b437d1 (tag `release-1.0`): the design, flow and ECO
of closure-3 (whose every stage ran on the content of f2d6548) with that
run's recorded figures. `signoff run signoff/dstc.toml --release` at 1b437d1,
on closure-3's build (run `release-1.0`, `runs/release_1_0.rst`), ends:

    SIGNOFF PASS dstc: 30 passed; not applicable: frozen, antenna, levels, faults

Signed off: every check of the sign-off command in both modes at every
corner, the release bars and the record, and every own check of `make
signoff`. Open, none of it a check of the sign-off command: the items under
*Open items*.

## Targets against results

Figures are from run `closure-3`: `make signoff SIGNOFF_RECORD=1` on a clean
clone, flow and ECO at commit f2d6548, sign-off figures recorded at 1b437d1
(`runs/closure3.rst`). The sign-off command judges the limits; the figures
are its own unless the row says otherwise.

| target | limit | result | run |
|---|---|---|---|
| parasitics | every loaded net extracted | passes at SS, TT and FF | closure-3 |
| core clock setup, routed, extracted | slack >= 0 at SS, TT, FF | +18.3 ps SS, +157.1 ps TT, +229.7 ps FF (function mode) | closure-3 |
| hold, both modes | slack >= 0 at SS, TT, FF | +24.4 ps SS, +14.3 ps TT, +5.9 ps FF | closure-3 |
| port registers from the mean clock arrival (core_clk) | 5% of the period, 47.05 ps | 15.0 ps SS | closure-3 |
| clock slew | 60 ps | 38.0 ps | closure-3 |
| core_clk spread over all registers | none (60 ps aimed at) | 88.3 ps SS | closure-3 |
| data slew and capacitance | Liberty's limits (320 ps) | 236.8 ps worst at SS; electrical passes | closure-3 |
| routing and DRC | no router violation or open; DRC beyond a stock block's classes | 0 violations, 0 of 75,351 nets open, 0 shorts; DRC 0 outside the stock classes | closure-3 |
| LVS | clean | passes (7 of 7 items) | closure-3 |
| static IR drop | 2% per rail | 1.30% VDD (9.13 mV), 1.25% VSS | closure-3 |
| power, workload run, TT | reported | 67.26 mW, of which the SRAMs 48.30 | closure-3 |
| SLVT share | at most 32% | 27.4% after synthesis, 18.9% final (`runs/cell_audit.rst`) | closure-3 |
| cells outside the approved list | none in any netlist | none in 27 netlists and databases (`runs/cell_audit.rst`) | closure-3 |
| size | planned about 50,000; ceiling 100,000 | 70,384 after synthesis, 75,226 placed and routed; 64,134 by sign-off's size count (buffers and ties aside) | closure-3 |
| outline | 1.5:1, 56% starting utilization; die at most 28,666 um2 | die 207.36 x 138.24 um (28,665.4 um2), 56.0% at the floorplan | closure-3 |
| scan | eight chains, shift through every chain | 10,223 flops in 8 chains; shift simulation passes on the final database (own check) | closure-3 |
| RTL matches the final netlist | rtl check, equiv, gatesim | all three pass | closure-3 |
| lost XGEM frames, sustained run | 0 | 0 | closure-3 |
| sustained run length | at least 40,000 core cycles | 42,848 | closure-3 |
| codeword interval, decoder rate | at most 124 cycles | 124 | closure-3 |
| correction latency | at most 64 cycles | 56 | closure-3 |
| keystream interval | at most 15 cycles | 11 | closure-3 |
| coverage | 90% of lines and branches | 99.77% lines (1,769 of 1,773), 99.52% branches (835 of 839) | closure-3 |
| mutants caught | 85% of 30, 70% of 20 in control | 90% of 30 (27 caught, 2 proved equivalent, 1 set aside), 85% of 20 | closure-3 |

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
top-level decoder-rate run at `CHIEN_PAR` 2 and 6 (`make chien-par`), and
release 1.1's patched copy of the sources: its model self-test and cases, and
`signoff run signoff/dstc_release11.toml --only lock,design,bench`, and the
test of the ECO's window route on the flow's own small design (`make
eco-window-test`: gcd with 19 buffers added, routed in a window, and no
finding of the router's rule check between a routed and a held net), and
`make codeword-drop`, open as listed (see *Open items*). The flow
lane builds the flow through global placement and then runs its checks
(`make ci-place`) beside `signoff run --early` on the placed database. A step
that fails and is listed under its own name in `signoff/pending` is reported as
open and does not fail CI; every other failure does. CI took 17.8 minutes
on a clean clone of 857bea6 (run `ci-6`, `runs/ci.rst`; 17.0 in ci-5),
against a target of 20; 28.4 to 32.4 in runs ci-2 to ci-4, when the machine
ran slower.

`make signoff` rebuilds the level to GDS, runs release 1.0's ECO stage on the routed
database (`make flow-eco`: the last timing misses repaired on the extracted
parasitics, by cell swaps without new wires where hold needs no repair, else
with new cells and an incremental route), and runs the whole sign-off on the
ECO's output: the `signoff` command in both modes at every corner, beside the
project's own checks. It then builds release 1.1 on that database (`make
release11`: the patched RTL synthesised, the edit, the window route, the final
report and GDS) and signs it off the same way with `signoff/dstc_release11.toml`,
whose own checks run on release 1.1's database
(scan shift simulation on the final database, four-state reset simulation,
cell-list audit and SLVT share of every netlist and database, floorplan and scan
targets, clock insertion delay and skew, hand-off views, layout picture). It
takes about four hours on this machine and runs outside CI;
`DSTC_SIGNOFF_VARIANT=base` signs off the flow's final stage without the ECO.
`make views` writes the hand-off views (GDS, LEF, Liberty and SPEF per corner,
netlist, SDC) of release 1.0 under `build/views` and of release 1.1 under
`build/views/release11`; the LEF and the two Liberty models of each are also
committed under `views/` and `views/release11/`, and every whole sign-off run
checks that they equal the ones just built. `doc/integration.rst` is what chip integration needs.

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
| `eco/` | release 1.1's change to RTL, model, cases and testbench as a patch, and its design description |
| `views/` | committed hand-off views: LEF abstract, Liberty at SS and FF (generated by `make views`), release 1.1's under `views/release11/` |
| `runs/` | run table, run records, layout pictures |

## Closed

- Release 1.1 (issue 13): the ECO's routing and drc, open after ECO-7, pass
  since ECO-8, which holds the held nets' patches in the routing window;
  `make signoff` signs off both releases (signoff-r11-2), and the rows
  `dstc-release11:routing` and `dstc-release11:drc` left `signoff/pending`.

- The classes that sign-off found open in run release-1 (rtl, routing,
  slack, clocks, electrical) and the ECO stage: `make signoff` passes on a
  clean clone (closure-3), with the record of each fix in `runs/`. The
  `core_clk` spread aimed at (60 ps) is not reached; see *Open items*.
- The ECO's swap path of closure-2-eco removed the wires of the swapped
  buffer's two nets; fixed at f2d6548 (`flow/eco.tcl` only chooses the
  swaps, `flow/eco_swap.tcl` applies them by odb and fails if a swapped
  cell's net has no wire). closure-3 passes with it (`runs/closure2_eco.rst`,
  `runs/closure3.rst`).
- Release 1.0: the release run passes (`runs/release_1_0.rst`); the views
  are built by `make views` and the committed ones pass `rebuilt`; the audit
  table (`runs/cell_audit.rst`) and the integration notes
  (`doc/integration.rst`) are from closure-3.

## Open items

Each item gives its figure and cause; `signoff/pending` lists those that a
check reports.

- At `CHIEN_PAR` = 2 the top-level decoder-rate run gives a codeword interval
  of 127 cycles and a correction latency of 104 (`make chien-par`), against
  124 and 64, although the requirement accepts 2 with the same throughput.
  The decoder keeps pace at 2. The output FIFO holds each frame's last word
  until its codeword's status, which at 2 comes 43 cycles after the next
  codeword has entered, so the next codeword's first frame waits. The design
  uses 3 (`runs/chien_par.rst`); the row `chien-par` in `signoff/pending`
  keeps CI's run at 2 open.
- CI took 17.0 and 17.8 minutes in runs ci-5 and ci-6, under the target of 20, but 28.4 to
  32.4 in runs ci-2 to ci-4 on the same flow inputs, when the machine ran
  slower: the flow lane (synthesis, floorplan and global placement) is the
  whole of it (`runs/ci.rst`), so the target depends on the machine.
- The `core_clk` spread over all registers is 88.3 ps at SS, against the
  60 ps aimed at in the closure work; no limit binds it, and the port
  registers are 15.0 ps from their mean against the 47.05 ps bar. The spread
  comes from the clock gates that no balancing move brought nearer
  (`runs/closure_cts.rst`).
- Hold keeps 5.9 ps of room at FF in sign-off (shift and function mode), from
  the flow's 15 ps margin before routing. A top that reads the block's views
  should allow for it.
- Release 1.1's changed nets are routed in a window of the die, since the
  routed ECO on the whole database did not end in closure-2 (DRT-1231 on
  pins far from any new cell, whole-die passes). The cause of DRT-1231 is
  read from the router's rule and the pins' geometry; the failing worker
  itself was not rebuilt (`runs/release11.rst`). In the window, the router's
  rule check still finds 58 findings on routed nets, 56 of them within one
  net and two between two routed nets, of the kinds it finds 287 times on
  release 1.0's own wiring around the change; sign-off's routing and drc
  checks pass on them.
- Sign-off's drc check samples a fifth of the die's windows. Over its
  default draw and four more (`--seed` 2 to 5, all passing), 95 of release
  1.1's 529 new cells never lay inside a checked window
  (`runs/release11.rst`).
- Release 1.1's setup room at SS is smaller than release 1.0's (+9.2 ps
  against +18.3 in sign-off, run signoff-r11-2; +14.1 on ECO-7): the
  changed nets are routed whole again, not given a branch, so the address
  flops' QN nets, which start the read multiplexer's paths, come out with
  other wires. The worst path runs from `u_apb_bridge.reg_address[3]` to
  `u_regfile/reg_read_data[27]`.
- Codeword drop (row `codeword-drop` in `signoff/pending`, run
  codeword-drop-1, `runs/codeword_drop.rst`): when a codeword in the middle
  of an FS frame finds no decoder buffer slot, the XGEM frame across it
  arrives at full length with wrong data from the gap on and without
  `pkt_error`, against *Sakhalin-DSTC interface*, *Packet output*; the rest
  of that FS frame is lost, counted only by `XGEM_HEC_ERRORS`, `BIP_ERRORS`
  and `CW_DROPPED`. The dropped codeword leaves no trace in the decoder's
  stream, so the delineator counts the frame across the gap; only a lost
  last codeword ends the frame with `pkt_error`. Drops come from the Chien
  stage waiting on AES: with encrypted payload back to back at the decoder
  rate, above line rate, the four buffer slots fill after about 11
  codewords. No drop was seen at line rate, and the project's own runs
  have none. It holds for release 1.0 and for release 1.1's patched RTL
  (run codeword-drop-r11). `make codeword-drop` reproduces
  it in about 25 s, and CI runs it as an open step.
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
