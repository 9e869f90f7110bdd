# Clementine-NMA

Clementine-NMA is the near-memory atomic and ECC data path of one DDR5 subchannel of a CXL
memory-expansion controller, hardened in ASAP7 in two speed grades: `nma` at 1.0625 GHz and
`nma_fast` at 1.2 GHz, on one layout. It keeps 64 lines open in its own SRAM, executes reads,
writes and 16-byte integer and FP32 atomic operations on them at one per cycle, decodes the
Reed-Solomon code of every fill sector and re-encodes every sector that it changes. The controller
places four copies, one per subchannel.

![Routed layout, cells coloured by unit](runs/nma.png)

The picture shows the routed layout of release 1.2, drawn by `make layout-picture`: the standard
cells coloured by unit, the nine SRAM macros (the kit's fakeregfile cells) along the north edge, the
four slices of the register file region under the data macros, the clock trunk from the south-west
corner to the register centre, the 98 spare cell clusters (magenta) and the decap cells (dark
blue). A cell that synthesis left without a unit name takes the unit of the cells that it feeds, or
else of its driver.

## Release

Release 1.2 puts spare cells and decap into the base layers of the one layout of both grades, so
that a later functional fix can be made on the metal and via layers alone. The RTL, the outline, the
pin order, the macros, the ports and every target are those of release 1.1, and synthesis gives the
same netlist. On a clean checkout of 77e88c1 with an empty build folder, `make signoff
SIGNOFF_FLAGS=--record` built the layout and the hand-off views, passed every project check and ended
in SIGNOFF PASS for both `nma` and `nma_fast`, renewing `runs/signoff.csv` (run signoff-7).
Release 1.2 is commit 632c9af, tagged `v1.2`. `signoff run` with `--release` passed every release
bar for each level on it (run release-3, 14:41 to 15:57 UTC on 2026-12-21). Release 1.1 (commit fb583e3, tag `v1.1`, runs signoff-6 and release-2) had the same
layout without spares and decap, and release 1.0 (commit fdd5a16, tag `v1.0`) shipped `nma` alone.
The records are in `runs/`.

## Targets and results

The figures come from run signoff-7 and its project checks. Figures that rest on the SRAM macros
are estimates, because the kit gives them typical timing and no layout. Slack and power are
at each grade's own period; the other figures are of the one layout and hold for both grades.

| Target | Limit | `nma`, 941 ps | `nma_fast`, 833 ps |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 0 ps | +129.7 ps in `func` (`rsp_ready` into the response queue count), +670.2 ps in `shift`, TNS 0 | +21.7 ps in `func` (the same path), +562.2 ps in `shift`, TNS 0 |
| hold at FF, 10 ps uncertainty | 0 ps, and 6 ps for the top level's flat timing | +8.1 ps in both modes (+26.6 ps at SS) | +8.1 ps in both modes (+26.6 ps at SS) |
| single-cycle loop into the operand registers, routed, the flow's extraction (`make path-classes`) | one cycle | +154.7 ps | +46.7 ps |
| clock insertion delay at SS | 350 ps | 271.8 ps by sign-off's extraction, 309.8 ps by `scripts/clock_report.tcl` (late, derated) | the same |
| clock skew at SS | 80 ps | 26.4 ps by sign-off, 35.5 ps by `scripts/clock_report.tcl` | the same |
| west ports `req_`, `rsp_` | 380 ps outside | met; `rsp_ready` uses 405.4 of 531 ps inside in the timing model | met; 405.4 of 423 ps |
| east ports `mrq_`, `rdd_`, `wrd_` | 470 ps outside | met; `mrq_addr[22]` uses 291.1 of 441 ps inside | met; 291.1 of 333 ps |
| ring ports | 2.25 ns outside | met, 189.0 ps of 2,720 ps inside | the same |
| modes | `func`, `shift` at 100 MHz, 16 chains | both timed; 16 chains shift intact (`make scan-shift`) | the same |
| outline | 1.2:1 at 53%, frozen | core 163.296 x 136.080 um, die 167.616 x 140.400 um; cells, taps and macros 60.3% of the core, 61.2% with the spares, 65.6% with the decap | the same |
| layers | signals M1 to M7 | signals on M2 to M7, M8 and M9 grid only | the same |
| SLVT share | 35% | 17.2%, the spares included | the same |
| static IR drop, each rail | 2% | VDD 1.36% (9.5 mV), VSS 1.26% (8.8 mV) at 104.8 mW | VDD 1.49% (10.5 mV), VSS 1.38% (9.7 mV) at 115.7 mW |
| power on the workload (TT) | none | 104.8 mW, of which 72.4 mW are the macros' stated figures | 115.7 mW, of which 79.1 mW are the macros' stated figures |
| decode, encode, atomics per cycle | 1.0 each | 1.000, 1.000, 1.000 | the same |
| uncontended hit latency | 7 cycles | 6 cycles | the same |
| uncontended miss latency | none | 12 cycles at the scheduler model's fixed fill delay, as in release 1.0 | the same |
| dependent integer atomics to one word | every cycle | 1 cycle apart | the same |
| register file storage flop to operand register | 60 um | 37.7 um | the same |
| cells | about 50,000 planned, 100,000 in the locked limits | 59,744 synthesized (15,919 registers), 74,293 placed with the tree and 1,672 hold buffers, besides 2,650 taps, 1,470 spares and 5,318 decap | the same |
| spare cells | 1 to 2% of the standard-cell area | 98 clusters of 15 cells, 200.0 um2, 1.81%; every register within 14.0 um of a spare flop (20 um), every cell within 12.0 um of a spare gate (15 um) | the same |
| decap | before detailed routing, locked | 5,318 cells, 986.8 um2, beside the clock buffers and in the lanes, all present after the ECO stage | the same |
| one-gate metal fix | the slack to take it | any class of path (at least 127.9 ps against up to 117 ps added) | only paths with 55 ps (SLVT spare) or 120 ps (RVT spare) of their own; see the integration notes |
| global routing before detailed routing | no overflow | 0 tracks over the adjusted capacity | the same |
| DRC, LVS, routing | no violation | 0 router violations, DRC clean beyond the stock markers, LVS pass | the same |
| coverage, mutants | 90%, 26 of 30 and 14 of 20 | lines 100%, branches 99.8%, 29 of 30 and 19 of 20 | the same (the function checks ran again) |

The hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, constraints of each grade per
mode and corner, and pin order) are built by `make handoff`. One abstract and one pair of timing
models serve both grades. They are committed in `views/`, and every sign-off run compares them with
the ones just built. The models' clock-to-output arcs carry no OCV derate, so the top level applies
1.05 late and 0.95 early to the block's delays, as the integration notes give. Timed with the
hand-off constraints, outputs show 20.9 ps less slack at SS and 14.9 ps less at FF than with the
sign-off constraints, and inputs the same within 0.4 ps, in both modes and both grades (`make
handoff-compare`).

Closed in release 1.2:
- spare cells (98 clusters, SLVT over the execute pipeline) after global placement and locked decap
  before detailed routing, checked by `make spares`, which was seen to fail on an open spare input,
  a register 30 um from any spare flop and a missing decap (run spare-1), with the plan and DR-41 to
  DR-46 in the documents,
- the directed bench of the fill arrival stands again under `[[extra_bench]]` and passed in the
  sign-off's coverage and mutant runs, beside a new directed bench of the victim order,
- the mutant check ran alone on one job (36 minutes): its two whole-design proofs did not finish in
  their 15 minutes each, at up to 44.1 GB, so neither survivor is decided,
- the hand-off constraints were compared with the sign-off's timing for both grades again.

Open points:
- Two mutants survive the design's own bench, which is what binds at a release: the lane's MAX with
  equal values (the argument and the old value are then the same bits) and one age bit of the
  open-line table (`older[15][50]` cleared while P2 is empty with entry 15 left in it). The proofs did
  not finish, so neither is proved equivalent. The victim order bench now catches the second: its
  fetch leaves one edge early behind a stalled hit to the least recently used line (674ff5c). That
  was seen on the sign-off's mutant build run by hand, not yet in a whole mutant check.
- Read port 2 of the register file feeds only the data SRAM's write port, not the operand registers,
  which departs from the register file requirement (plan, Register file; DR-22).
- Only `LANES` = 4 is built. Other values elaborate but are not a working design.
- The pipeline model checks two lines opening on consecutive edges only in a run by hand (316 s),
  past the five-minute limit of `make model`.
- The SRAM macros have typical timing only and no layout: their timing, power and drop are
  estimates, and they stand as black boxes in DRC and LVS.
- A metal-only change has not yet been made, so the sign-off's `[frozen]` check with `base_layers`
  has not been run on this base.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, top module `nma` |
| `sim/` | simulation models of the SRAM macros |
| `tb/`, `tests/cases/` | the self-checking testbench, its reference model and scheduler model, and the vectors it reads; unit benches in `tb/unit/` |
| `bench/` | the directed testbenches of the fill arrival through the east register and of the victim order |
| `protocol/` | the two Murphi models of the open-line protocol (`make model`) |
| `constraints/` | the constraints of the `func` and `shift` modes, with those of the 1.2 GHz grade (`*_fast.sdc`) |
| `flow/` | the layout stages, from floorplan to GDS and the hand-off views |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configurations of both grades, their shared part, the locked limits and the bump feed points |
| `doc/` | the plan, the interface specification, the design review, the protocol models and the integration notes |
| `runs/` | the table and records of the layout and sign-off runs |
| `views/` | the committed hand-off abstract and timing models, written by `make views` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs, with their versions |

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off's lock, design, bench,
coverage and mutant checks on four jobs with 6 GiB of address space per process, from
`signoff/nma_ci.toml`, which leaves out the directed benches because each adds two builds of the
whole design to those checks (a trial with them ran past 28 minutes). CI runs the directed benches in
the project's simulator instead (`make bench-east bench-age`), and every whole sign-off runs them as
extra benches. CI then runs the flow through placement at 833 ps, the floorplan, register
file distance, SLVT and spare checks on the placed design, the equivalence check of the placed
netlist against the RTL, and the early sign-off of the 1.2 GHz grade's constraints on the placed
design.

`make signoff` rebuilds everything from a clean checkout to GDS and the hand-off views, runs the
project's own checks and then the whole sign-off of both levels, `signoff/nma.toml` and
`signoff/nma_fast.toml`. With `SIGNOFF_FLAGS=--record` it renews `runs/signoff.csv`. `make handoff`
builds the views for the controller's top level and `make views` renews the committed ones. `make
model` runs the protocol models, `make units` the unit benches, `make path-classes` gives the slack
of each class of path, `make loop-paths` the single-cycle loop's worst paths and `make hold-buffers`
classes the hold buffers of the routed layout. `make spares` checks the spare cells and decap,
`make spares-faults` shows that check failing on bad inputs, `make spare-trial` measures the delay
of a one-gate fix and `make handoff-compare` times the hand-off constraints against the sign-off
ones. The programs that each step needs are listed in
`tools/README.rst`. The sign-off command `signoff` must be installed, and only its SIGNOFF PASS
counts as signed off.
