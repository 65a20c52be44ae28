# Sakhalin-DSTC

Sakhalin-DSTC is the downstream TC deframer of an XGS-PON ONU: PMA stream in,
framer, RS(248,216) decoder, XGEM delineator, Port-ID filter, AES-128 CTR, and
64-bit packets out. It is written in SystemVerilog and implemented with
OpenROAD-flow-scripts on ASAP7, on an approved cell list, at 941 ps, with nine
SRAM macros, as one flat level `dstc`.

![routed layout, run release-1](runs/release1_routed.png)

**Status: not signed off.** The frozen RTL has been taken through the whole
flow to GDS and through the whole sign-off once (run `release-1`). Setup, IR
drop, DRC, LVS, gate-level simulation, equivalence of the final netlist with the
synthesized one, coverage and mutants pass. With its failures listed in
`signoff/pending`, each with its cause, the sign-off command ends SIGNOFF OPEN
on that build (24 checks pass; rtl, routing, slack, clocks and electrical are
open). These are the next work.

## Targets against results

Figures from run `release-1` come from `make signoff` on a clean clone: RTL
frozen at 1113b93, flow of 642b7f4 (`runs/release1.rst`).

| target | limit | result | run, commit |
|---|---|---|---|
| core clock setup, routed, extracted | slack >= 0 at SS, TT, FF | +51.9 ps SS, +197.0 ps TT, +276.2 ps FF | release-1 |
| hold, both modes | slack >= 0 at SS, TT, FF | -5.6 ps SS (one scan input), +1.8 ps TT, +3.6 ps FF; open | release-1 |
| port registers from the mean clock arrival (core_clk) | 5% of the period, 47.05 ps | 48.3 ps SS, 41.4 ps TT, 39.7 ps FF; open | release-1 |
| clock slew | 60 ps | 139.6 ps at 96 pins of one gated branch; open | release-1 |
| data slew | Liberty's 320 ps | 522 ps at 137 pins behind one buffer; open | release-1 |
| routing and DRC | no violation beyond a stock block's classes | 1 routing spacing violation (open); DRC deck 0 outside stock classes | release-1 |
| LVS | clean | pass, no open or short | release-1 |
| static IR drop | 2% per rail | 1.30% VDD, 1.25% VSS | release-1 |
| power, workload run, TT | reported | 65.9 mW | release-1 |
| SLVT share | at most 32% | 26.3% after synthesis, 18.0% final | release-1 |
| cells outside the approved list | none in any netlist | none in 16 netlists and databases | release-1 |
| size | planned about 50,000; ceiling 100,000 | 70,390 after synthesis, 74,711 placed and routed | release-1 |
| outline | 1.5:1, wider than tall, 56% starting utilization | die 207.36 x 138.24 um (1.5000:1), 56.0% at the floorplan | release-1 |
| scan | eight chains, shift through every chain | 10,244 flops in 8 chains, shift simulation passes on the final database | release-1 |
| RTL matches the final netlist | proof and random cycles | 2,912 of 9,893 registers differ as paired by the check; open | release-1 |
| lost XGEM frames, sustained run | 0 | 0 | release-1 |
| sustained run length | at least 40,000 core cycles | 42,848 | release-1 |
| codeword interval, decoder rate | at most 124 cycles | 124 | release-1 |
| correction latency | at most 64 cycles | 56 | release-1 |
| keystream interval | at most 15 cycles | 11 | release-1 |
| coverage | 90% of lines and branches | 99.77% lines, 99.52% branches | release-1 |
| mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 17 of 20 | release-1 |

The bench figures are measured at the ports as `doc/verification.rst` defines
them. `CHIEN_PAR` is 3 (see `runs/chien_par.rst`).

## RTL freeze and outline

The RTL is frozen at commit 1113b93 (`doc/plan.rst`, *RTL freeze*). At 56%
starting utilization the frozen netlist gives a die of 207.36 x 138.24 um
(1.5000:1, 28,665.4 um2) around a core of 199.152 x 133.92 um, derived in
`doc/plan.rst`, *Floorplan*.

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

`make signoff` rebuilds the level to GDS and runs the whole sign-off: the
`signoff` command in both modes at every corner, then the project's own checks
(scan shift simulation on the final database, four-state reset simulation,
cell-list audit and SLVT share of every netlist and database, floorplan and scan
targets, clock insertion delay and skew, hand-off views, layout picture). It
takes hours and runs outside CI. `make views` writes the hand-off views (GDS,
LEF, Liberty and SPEF per corner, netlist, SDC) under `build/views`.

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
| `doc/` | plan, interface, unit formats, design review, verification plan |
| `runs/` | run table and run records |

## Open items

Each failure of `release-1` stands in `signoff/pending` with its figure and
cause; `runs/release1.rst` has the detail.

- Port skew at SS and clock slew on the gated branch of the `out_fifo` output
  registers, whose clock gate drives one BUFx8 for 95 clock pins.
- Data slew behind one BUFx24 in the Port-ID filter (160 loads); no
  `repair_design` runs after global routing.
- `scan_in[5]` and `scan_in[7]` have no input buffer, and `scan_in[7]` misses
  hold by 5.6 ps at SS.
- One spacing violation that detailed routing left at the output FIFO macros.
- The `rtl` check finds register and macro-input differences between the RTL
  and the final netlist, while `equiv` and `gatesim` pass; not yet diagnosed.
- The crossings check failed in the first whole run of `release-1` for want
  of `[[crossing]]` entries; they were added, and the second whole run on the
  same build passed it.
- The scan shift simulation failed to start in `make signoff` (a relative
  path); fixed, and it passed by hand on the same database.
- The scan pins are bunched on the north edge; `flow/pins.tcl` does not spread
  them.
- Six mutants of the last draw survive: a reject during the table clear that
  the ports cannot reach, two that change only idle SRAM pins or test-mode
  behaviour, and three that change no output by reading of the RTL
  (`runs/mutants.rst`).
- At `CHIEN_PAR` = 2 the top-level decoder-rate run gives a codeword interval
  of 127 cycles and a correction latency of 104 (`make chien-par`), although
  the requirement accepts 2 with the same throughput. The decoder itself keeps
  pace at 2. The output FIFO holds each frame's last word until its codeword's
  status, which at 2 comes 43 cycles after the next codeword has entered, so
  the next codeword's first frame waits. The design uses 3
  (`runs/chien_par.rst`).
- The planned size is corrected from about 50,000 to about 70,000 instances
  (`doc/plan.rst`, *Planned size*).
- Figures that rest on the SRAM models are estimates: the macros have only a
  typical timing view, and their power is what the limits state.
