# Sakhalin-DSTC

Sakhalin-DSTC is the downstream TC deframer of an XGS-PON ONU: PMA stream in,
framer, RS(248,216) decoder, XGEM delineator, Port-ID filter, AES-128 CTR, and
64-bit packets out. It is written in SystemVerilog and implemented with
OpenROAD-flow-scripts on ASAP7, on an approved cell list, at 941 ps, with nine
SRAM macros, as one flat level `dstc`.

![routed layout, run closure-5](runs/closure5_routed.png)

**Status: release 1.3 signed off** (run `signoff-r13`, below). Release 1.3 is
a new layout of the RTL with the framer's PON-ID check, made by the flow and
ECO stage of release 1.2 (run closure-5). `make signoff` builds it and signs
it off with `signoff/dstc.toml`. What stays open is listed under *Open items*;
`signoff/pending` keeps one own row, the decoder-rate run at `CHIEN_PAR` = 2
(the design uses 3).

After release 1.3, commit 8cfb4d5 adds a test and changes no RTL or flow
input: frame 15 of the overflow case, where a frame's last word waits for its
last codeword's status although the frame's error is already known
(`doc/verification.rst`, *Held last word*). The flow and ECO rebuilt from an
empty build folder at 8cfb4d5 gave the same swap and views, and `make signoff
JOBS=14` there (run `signoff-r13b`, `runs/closure5.rst`) ended:

    SIGNOFF PASS dstc: 30 passed; not applicable: frozen, antenna, levels, faults
    make signoff: 9 passed, 0 open, 0 failed

with the figures of signoff-r13 below, which its record check compared.

## Release 1.3

Release 1.3 is commit e94a447: the design, flow and ECO that run signoff-r13
signed off (the commits after it change only documents and run records). Its
RTL (commit 9df5204) mends one fault of release 1.2:

| fault | repair | bench run |
|---|---|---|
| A wrong stored PON-ID, from a miscorrected PON-ID structure at the sync PSBd or from an OLT that changed its PON-ID in sync, held the framer in sync with a wrong descrambler seed, so every codeword failed and nothing was delivered. | In sync, two correctable PON-IDs in a row that disagree with the stored one are a loss of sync, with a count apart from the SFC's (*PMA input and frame sync*). | split_sync (frames 33 to 47), framer unit bench |

The flow, its settings and the ECO stage are release 1.2's. The base flow
ends 1.2 ps short of setup at SS, and the ECO stage swaps one buffer of an
AES S-box tree to SLVT, with no wire changed (run closure-5,
`runs/closure5.rst`). The netlist gives a core 0.54 um narrower within the
same die, so the west and east pins and the power straps moved
(`doc/integration.rst`). `make signoff SIGNOFF_RECORD=1 JOBS=14` at e94a447
(run `signoff-r13`, on that build) ended, in the command's words:

    SIGNOFF PASS dstc: 29 passed; not applicable: frozen, antenna, levels, faults, record
    make signoff: 9 passed, 0 open, 0 failed

Every own check passed: scan shift simulation, four-state reset simulation,
cell audit, floorplan and scan targets, clock report, views and picture.
`runs/signoff.csv` holds its figures. `signoff run signoff/dstc.toml
--release` at 12df2a7, on the same build (run `release-1.3`), ends:

    SIGNOFF PASS dstc: 30 passed; not applicable: frozen, antenna, levels, faults

## Release 1.2

Release 1.2 is commit 9b254eb: the design, flow and ECO that run
signoff-r12 signed off (the commits after it change only documents, run
records, the mutant proof script and `signoff/pending`). Its RTL (commit 52afa81) mends these faults of the
RTL of releases 1.0 and 1.1, each with a bench run that failed before the
repair and passes after it (`doc/verification.rst`):

| fault | repair | bench run |
|---|---|---|
| The framer stayed in sync with a wrong superframe counter after an rx reset that lost exactly one PHY frame, an OLT counter jump or a miscorrected SFC at acquisition, and every later codeword failed. | In sync, two correctable SFCs in a row that disagree with the local counter are a loss of sync (*PMA input and frame sync*). | split_sync |
| A frame across a codeword dropped for lack of a decoder slot arrived at full length with wrong data and without `pkt_error`. | The codeword buffer marks the next codeword after a drop; the delineator ends the frame at the gap with the added word and discards the rest of the FS frame (*Packet output*). | counter_clear (gap part), `make codeword-drop` |
| A frame cut at the FS trailer lost its last half word, its added word carried keystream, and it escaped the four-frame limit. | The half word leaves before the end word, which is a frame-stream beat of its own that the Port-ID filter, AES and the FIFO treat as such. | trailer |
| `pkt_valid`, `bwm_valid`, `apb_ready`, `apb_slverr` and `irq` were still high at the first edge after their reset fell. | Each is its register gated with the domain's reset. | resets |
| A failed codeword whose locator register length exceeded 16 got corrections written into it, changing XGEM headers. | The solver passes the failure on, and no correction is written. | errors |
| Back-to-back key expansions slowed AES to a block in 12 cycles, so codewords were dropped at line rate with the shortest encrypted frames. | Round keys are written only in cycles that the cipher does not use. | key_churn |
| Repair sessions of the floorplan, the ECO and release 1.1's edit could choose cells outside the approved list. | Every session that can insert or resize cells sets the approved list. | cell audit of every stage |

The bench's top-level runs were folded to the sign-off command's limit of
twelve, and the reset checks act from the first edge after a reset falls.

The flow is release 1.0's, with the approved list also set in the floorplan
hook. The base flow ends 8.6 ps short of setup at SS, and the ECO stage swaps
three buffers of the AES S-box trees to SLVT, with no wire changed (run
closure-4, `runs/closure4.rst`). The die is that of release 1.0, but the
netlist gives a core 1.2 um wider, so the west and east pins and the power
straps moved (`doc/integration.rst`). `make signoff SIGNOFF_RECORD=1 JOBS=14` at
9b254eb (run `signoff-r12`, on that build) ended, in the command's
words:

    SIGNOFF PASS dstc: 29 passed; not applicable: frozen, antenna, levels, faults, record
    make signoff: 9 passed, 0 open, 0 failed

`signoff run signoff/dstc.toml --release` at 5f0cb2c, on the same build
(run `release-1.2`), ended with SIGNOFF PASS, 30 passed (`runs/closure4.rst`).

Release 1.1's ECO (`flow/release11.mk`, `flow/release11_edit.tcl`,
`flow/release11_route.tcl`, `flow/eco_route.tcl`, `flow/eco_route_window.py`,
`scripts/eco_window_test/`, `eco/release_1_1.patch`, `eco/design.json` and
`signoff/dstc_release11.toml`) stays in the tree but is not built: since
`rtl/` now carries the patch, those scripts run at commit 992ff8c, where
`make release11` and `make eco-window-test` build them.

## Release 1.1

Release 1.1 is commit 992ff8c: release 1.0 with `COUNTER_CLEAR`, made as a
functional ECO on release 1.0's routed database (run ECO-8, signed off by run
`signoff-r11-2` and by the release run `release-1.1`, `runs/release11.rst`).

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

Figures are from run `signoff-r13`: `make signoff SIGNOFF_RECORD=1 JOBS=14` on
the build of run closure-5 (flow and ECO stage at 9df5204 from an empty build
folder), sign-off at e94a447 (`runs/closure5.rst`). The sign-off
command judges the limits; the figures are its own unless the row says
otherwise.

| target | limit | result | run |
|---|---|---|---|
| parasitics | every loaded net extracted | passes at SS, TT and FF | signoff-r13 |
| core clock setup, routed, extracted | slack >= 0 at SS, TT, FF | +15.2 ps SS, +162.5 ps TT, +237.9 ps FF (function mode) | signoff-r13 |
| hold, both modes | slack >= 0 at SS, TT, FF | +5.5 ps SS, +5.4 ps TT, +1.1 ps FF | signoff-r13 |
| port registers from the mean clock arrival (core_clk) | 5% of the period, 47.05 ps | 22.0 ps SS | signoff-r13 |
| clock slew | 60 ps | 32.6 ps | signoff-r13 |
| core_clk spread over all registers | none (60 ps aimed at) | 86.0 ps SS (clock report, own check) | signoff-r13 |
| data slew and capacitance | Liberty's limits (320 ps) | electrical passes (13 of 13 items) | signoff-r13 |
| routing and DRC | no router violation or open; DRC beyond a stock block's classes | 0 router violations, routing passes (6 of 6 items); DRC 0 outside the stock classes | signoff-r13 |
| LVS | clean | passes (7 of 7 items) | signoff-r13 |
| static IR drop | 2% per rail | 1.34% (9.39 mV) worst rail | signoff-r13 |
| power, workload run, TT | reported | 67.44 mW, of which the SRAMs 48.30 | signoff-r13 |
| SLVT share | at most 32% | 24.8% after synthesis, 16.6% final (cell audit, own check) | signoff-r13 |
| cells outside the approved list | none in any netlist | none in 27 netlists and databases (cell audit, own check) | signoff-r13 |
| size | planned about 50,000; ceiling 100,000 | 70,915 after synthesis, 76,430 placed and routed; 64,560 by sign-off's size count (buffers and ties aside) | signoff-r13 |
| outline | 1.5:1, 56% starting utilization; die at most 28,666 um2 | die 207.36 x 138.24 um (28,665.4 um2), 56.0% at the floorplan | signoff-r13 |
| scan | eight chains, shift through every chain | 10,232 scan flops, 10,228 in 8 chains; shift simulation passes on the final database (own check) | signoff-r13 |
| RTL matches the final netlist | rtl check, equiv, gatesim | all three pass | signoff-r13 |
| lost XGEM frames, sustained run | 0 | 0 | signoff-r13 |
| sustained run length | at least 40,000 core cycles | 42,848 | signoff-r13 |
| codeword interval, decoder rate | at most 124 cycles | 124 | signoff-r13 |
| correction latency | at most 64 cycles | 56 | signoff-r13 |
| keystream interval | at most 15 cycles | 11 | signoff-r13 |
| coverage | 90% of lines and branches | 99.67% lines, 99.19% branches | signoff-r13 |
| mutants caught | 85% of 30, 70% of 20 in control | 87% of 30 (26 caught), 90% of 20 (18 caught) | signoff-r13 |

The bench figures are measured at the ports as `doc/verification.rst` defines
them. `CHIEN_PAR` is 3 (see `runs/chien_par.rst`).

## RTL and outline

Release 1.0's RTL was frozen at commit 1113b93; release 1.3's RTL is that of
commit 9df5204 (`doc/plan.rst`, *RTL freeze*). At 56% starting utilization
the netlist gives the same die as before, 207.36 x 138.24 um (1.5000:1,
28,665.4 um2, under the locked goal of 28,666), around a core of 199.908 x
133.92 um, derived in `doc/plan.rst`, *Floorplan*.

## Tools

The project needs the installed `signoff` command, which is the sign-off, and
Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts with the asap7
platform, Verilator, Icarus Verilog, KLayout and Python 3.11.

## Test command

CI runs `.ci/run`, which calls:

    make ci

That runs two lanes side by side. The source lane runs the model's self-test,
regenerates and compares the test cases, the unit benches, the four-state reset
simulation, `signoff run --only lock,design,bench,coverage,mutants`, the
top-level decoder-rate run at `CHIEN_PAR` 2 and at 6 as two steps
(`chien-par-2`, `chien-par-6`), and `make codeword-drop` (frames across
dropped codewords at the decoder rate, on a longer case than the bench's). The
flow lane builds the flow through global placement and then runs its checks
(`make ci-place`) beside `signoff run --early` on the placed database. A step
that exits 1 and is listed under its own name in `signoff/pending` is reported
as open and does not fail CI; every other failure does, a step that could not
run (exit 2) included. CI took 15.3 minutes on a clean clone of e0ab758 (run
`ci-9`, `runs/ci.rst`), against a target of 20; 28.4 to 32.4 in runs ci-2 to
ci-4, when the machine ran slower.

`make signoff` rebuilds the level to GDS, runs the ECO stage on the routed
database (`make flow-eco`: the last timing misses repaired on the extracted
parasitics, by threshold-voltage swaps without new wires where hold needs no
repair, else with new cells and an incremental route), and runs the whole
sign-off on the ECO's output: the `signoff` command in both modes at every
corner, beside the project's own checks (scan shift simulation on the final
database, four-state reset simulation, cell-list audit and SLVT share of
every netlist and database, floorplan and scan targets, clock insertion delay
and skew, hand-off views, layout picture). It takes about 22 minutes on a built flow, and about two hours from an empty
build folder (flow 1.4 hours, run closure-5) on this machine and runs outside CI; `DSTC_SIGNOFF_VARIANT=base` signs off the flow's
final stage without the ECO. `make views` writes the hand-off views (GDS, LEF,
Liberty and SPEF per corner, netlist, SDC) under `build/views`; the LEF and the
two Liberty models are also committed under `views/`, and every whole sign-off
run checks that they equal the ones just built. `doc/integration.rst` is what
chip integration needs.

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
| `eco/` | release 1.1's change as a patch and its design description, as built at 992ff8c |
| `views/` | committed hand-off views: LEF abstract, Liberty at SS and FF (generated by `make views`) |
| `runs/` | run table, run records, layout pictures |

## Closed

- A frame's last word waits for the status of its last codeword even when the
  frame's error is already known: frame 15 of the overflow case drops a
  510-word frame because of that wait. The overflow run fails on a scratch
  copy of the RTL whose reader lets such a word leave at once, and passes on
  the RTL (`doc/verification.rst`, *Held last word*).
- Release 1.3's PON-ID check (table under *Release 1.3*): split_sync's PON-ID
  part and the framer unit bench's PON-ID cases fail on release 1.2's framer
  and pass on the mended one (`doc/verification.rst`, *PON-ID check*).
- The interface specification names the HLend beside the XGEM header as a
  place where a wrong correction changes the delineation, with its BWmap and
  PLOAM counts, and the unit formats agree with it that a codeword cut off by
  a new first word is dropped without a count.
- Release 1.2's repairs (table under *Release 1.2*): each bench run failed on
  the RTL before the repair and passes after it; the codeword-drop miss left
  `signoff/pending`, and `make codeword-drop` passes.
- The reset checks of the bench act from the first edge after a reset falls,
  and a transfer at an edge in reset is an error (`tb/README.rst`).
- CI runs `CHIEN_PAR` 2 and 6 as separate steps, so the listed miss at 2 hides
  nothing at 6, and a step that could not run fails even when its miss is
  listed; both were seen to fail on scratch copies (`doc/verification.rst`).
- The interface specification states the framer's hunt, `STATUS[2]` after a
  core reset, failed codewords, the register field and access rules, idle
  frames, uncorrectable HLend, the FIFO's fit rule, `pkt_bytes` and
  `pkt_error` on other words, `PLOAM_RELEASE`, `KEY_CONTEXT`, cut BWmaps,
  the hunt after `CONTROL[0]` is set and the torn `SFC` read.
- Release 1.2 (closure-4, signoff-r12, release-1.2), release 1.1 (ECO-8,
  signoff-r11-2, release-1.1) and release 1.0 (closure-3, release-1.0) were
  signed off at their commits; their records are in `runs/`.

## Open items

Each item gives its figure and cause; `signoff/pending` lists those that a
check reports.

- The wait of a frame's last word for its last codeword's status, when the
  frame's error is already known, is seen only through the output FIFO's
  free space at one header in the overflow run, inside a window of 12 core
  cycles before that status and 45 after the words behind it could have been
  read. No check at the ports times a last word against its codewords'
  status (`doc/verification.rst`, *Held last word*).

- At `CHIEN_PAR` = 2 the top-level decoder-rate run gives a codeword interval
  of 127 cycles and a correction latency of 104 (`make chien-par-2`), against
  124 and 64, although the requirement accepts 2 with the same throughput.
  The decoder keeps pace at 2. The output FIFO holds each frame's last word
  until its codeword's status, which at 2 comes 43 cycles after the next
  codeword has entered, so the next codeword's first frame waits. The design
  uses 3 (`runs/chien_par.rst`); the row `chien-par-2` in `signoff/pending`
  keeps CI's run at 2 open.
- CI's time depends on the machine: 15.3 minutes in run ci-9, 14.5 in ci-8 and 17.0 to
  17.8 in runs ci-5 to ci-7, but 28.4 to 32.4 in runs ci-2 to ci-4 on the
  same flow inputs, when the machine ran slower; the flow lane is the whole
  of it (`runs/ci.rst`).
- The `core_clk` spread over all registers is 86.0 ps at SS (100.3 in
  closure-4), against the 60 ps aimed at in the closure work; no limit binds
  it, and the port registers are 22.0 ps from their mean against the 47.05 ps
  bar. The spread comes from the clock gates that no balancing move brought
  nearer (`runs/closure_cts.rst`).
- Hold keeps 1.1 ps of room at FF in sign-off (both modes; 4.3 in release
  1.2), and 5.5 ps at SS. The paths closest to zero at every corner run from
  `scan_in[0]` and `scan_in[1]` to the first flop of their chain, under the
  280 ps function-mode scan budget and a minimum input delay of 0. The next
  paths at FF keep 6.5 ps (into an SRAM data pin, an estimate) and 8.1 ps
  (between two registers), read from sign-off's hold report. The room comes from the flow's 15 ps
  margin before routing; detailed routing took most of it, and the ECO stage
  repairs hold only below zero (`runs/closure5.rst`). A top that reads the
  block's views should allow for it.
- The PON-ID check's top-level run is at `FRAME_CW` 4, inside split_sync
  (the sign-off command allows twelve runs), and both of its wrong PON-IDs
  change three or more of bits [6:0]. A change in bits above 6 alone is only
  in the framer unit bench, and a one- or two-bit change in bits [6:0] is not
  run. The order of the PSync, SFC and PON-ID checks when two fire in one
  PHY frame is not run either.
- Codewords are still dropped at the decoder rate with encrypted payload back
  to back, above line rate, as the plan's slot sizing now states; such a
  drop ends its FS frame. In the twelve sign-off runs every drop falls on a
  payload's only codeword, so frames are cut after 0 words there; cuts
  partway through a frame are seen only in `make codeword-drop`'s longer case.
- The split_sync run's rx reset loses exactly one PHY frame (508 PMA words)
  only with its pulse of 501 `rx_clk` cycles at its place, found by a search
  on release 1.1's RTL; a change of the rx FIFO or of the bench's timing
  before the stream can move it, and the run then shows it only through
  `PSBD_HEC_ERRORS`. On release 1.1's RTL the counter jump earlier in the run
  already holds the framer wrong, so the rx-reset part fails there only in
  scratch copies without the earlier parts (`doc/verification.rst`).
- In the errors run only one of the nine failed codewords with a register
  length above 16 corrupts a header on release 1.1's RTL.
- The model fails a codeword whose locator degree is below its register
  length, while the RTL compares the roots found with the degree; they differ
  only if every root of such a locator falls on the code's positions, which
  was estimated at about one in 10^12 and not tested.
- The interface does not say whether a frame whose PSync was missed in sync
  has its SFC compared; the RTL compares every correctable SFC taken in sync.
- Mutants: the draw passes its bars (26 of 30, 18 of 20). Survivors 5, 24
  and 25 are the reject during the table clear and idle or test-mode macro
  pins, as before. Survivor 11, new in this draw, needs an APB master that
  changes `apb_write` within an access. Control survivor 96 is proved
  equivalent again on the repaired RTL by `tb/mutants/prove.py` (so is 107,
  which this draw did not take); the proof of 92 now finds outputs that
  differ within 8 cycles, from inputs of the cut-out decoder that were not
  checked against what the decoder can produce (`runs/mutants.rst`).
- The flow's own IR figure differs from sign-off's: another corner, power,
  sources and layer resistance (`runs/closure1.rst`).
- The planned size is corrected from about 50,000 to about 70,000 instances
  (`doc/plan.rst`, *Planned size*); the routed block has 76,430.
- Figures that rest on the SRAM models are estimates: the macros have only a
  typical timing view, and their power is what the limits state.
