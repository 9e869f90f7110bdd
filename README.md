# Clementine-NMA

Clementine-NMA is the near-memory atomic and ECC data path of one DDR5 subchannel of a CXL
memory-expansion controller, hardened in ASAP7 in two speed grades: `nma` at 1.0625 GHz and
`nma_fast` at 1.2 GHz, on one layout. It keeps 64 lines open in its own SRAM, executes reads,
writes and 16-byte integer and FP32 atomic operations on them at one per cycle, decodes the
Reed-Solomon code of every fill sector and re-encodes every sector that it changes. The controller
places four copies, one per subchannel.

![Routed layout, cells coloured by unit](runs/nma.png)

The picture shows the routed layout that is signed off, built at commit 0ca8254 and drawn by
`make layout-picture`: the standard cells coloured by unit, the nine register file macros along the
north edge, the four slices of the register file region under the data macros and the clock trunk
from the south-west corner to the register centre. A cell that synthesis left without a unit name
takes the unit of the cells that it feeds, or else of its driver.

## Release

Release 1.1 is commit fb583e3, tagged `v1.1`. It ships both grades from one layout, built with the
1.2 GHz grade's constraints. On a clean checkout of 7505541 with an empty build folder, `make
signoff` built the layout and the hand-off views, passed every project check, and ended in SIGNOFF
PASS for `nma` and in SIGNOFF FAIL for `nma_fast` on power and drop alone, whose workload still ran
at 941 ps (run signoff-6). After the fix (c0fdd41) those two checks passed on the same build and were
recorded. `signoff run` with `--release` then passed every release bar for each level on fb583e3 (run
release-2, 07:25 to 08:56 UTC on 2026-12-21). Release 1.0 (commit fdd5a16, tag `v1.0`, runs signoff-5 and release-1)
shipped `nma` alone. The records are in `runs/`.

## Targets and results

The figures come from run signoff-6 and its project checks. Figures that rest on the register file
macros are estimates, because the kit gives them typical timing and no layout. Slack and power are
at each grade's own period; the other figures are of the one layout and hold for both grades.

| Target | Limit | `nma`, 941 ps | `nma_fast`, 833 ps |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 0 ps | +130.5 ps in `func` (a lane's FP adder), +660.7 ps in `shift`, TNS 0 | +22.5 ps in `func` (the same path), +552.7 ps in `shift`, TNS 0 |
| hold at FF, 10 ps uncertainty | 0 ps, and 6 ps for the top level's flat timing | +7.0 ps in both modes (+21.8 ps at SS) | +7.0 ps in both modes (+21.8 ps at SS) |
| single-cycle loop into the operand registers, routed, the flow's extraction (`make path-classes`) | one cycle | +147.2 ps (`operand_q[99]` to `operand_q[86]`) | +39.2 ps on the same path |
| clock insertion delay at SS | 350 ps | 267.2 ps by sign-off's extraction, 305.9 ps by `scripts/clock_report.tcl` (late, derated) | the same |
| clock skew at SS | 80 ps | 32.7 ps by sign-off, 40.2 ps by `scripts/clock_report.tcl` | the same |
| west ports `req_`, `rsp_` | 380 ps outside | met; `rsp_ready` uses 399.1 of 531 ps inside in the timing model | met; 399.1 of 423 ps |
| east ports `mrq_`, `rdd_`, `wrd_` | 470 ps outside | met; `wrd_addr[0]` uses 304.5 of 441 ps inside | met; 304.5 of 333 ps |
| ring ports | 2.25 ns outside | met, 186.6 ps of 2,720 ps inside | the same |
| modes | `func`, `shift` at 100 MHz, 16 chains | both timed; 16 chains shift intact (`make scan-shift`) | the same |
| outline | 1.2:1 at 53%, frozen | core 163.296 x 136.080 um, die 167.616 x 140.400 um, 60.0% routed | the same |
| layers | signals M1 to M7 | signals on M2 to M7, M8 and M9 grid only | the same |
| SLVT share | 35% | 15.9% | the same |
| static IR drop, each rail | 2% | VDD 1.35% (9.5 mV), VSS 1.26% (8.8 mV) at 104.1 mW | VDD 1.49% (10.4 mV), VSS 1.38% (9.7 mV) at 114.8 mW |
| power on the workload (TT) | none | 104.1 mW, of which 72.4 mW are the macros' stated figures | 114.8 mW, of which 79.1 mW are the macros' stated figures |
| decode, encode, atomics per cycle | 1.0 each | 1.000, 1.000, 1.000 | the same |
| uncontended hit latency | 7 cycles | 6 cycles | the same |
| uncontended miss latency | none | 12 cycles at the scheduler model's fixed fill delay, as in release 1.0 | the same |
| dependent integer atomics to one word | every cycle | 1 cycle apart | the same |
| register file storage flop to operand register | 60 um | 37.7 um | the same |
| cells | about 50,000 planned, 100,000 in the locked limits | 59,744 synthesized (15,919 registers), 73,681 placed with taps, tree and 1,620 hold buffers | the same |
| global routing before detailed routing | no overflow | 0 tracks over the adjusted capacity | the same |
| DRC, LVS, routing | no violation | 0 router violations, DRC clean beyond the stock markers, LVS pass | the same |
| coverage, mutants | 90%, 26 of 30 and 14 of 20 | lines 100%, branches 99.8%, 29 of 30 and 19 of 20 | the same (the function checks ran again) |

The hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, constraints of each grade per
mode and corner, and pin order) are built by `make handoff`. One abstract and one pair of timing
models serve both grades. They are committed in `views/`, and every sign-off run compares them with
the ones just built. The models' clock-to-output arcs carry no OCV derate, so the top level applies
1.05 late and 0.95 early to the block's delays, as the integration notes give.

Closed in release 1.1:
- the 1.2 GHz grade on the frozen outline and pin order, signed off beside the 1.0625 GHz grade on
  one layout (trial fast-1, closure fast-2),
- every `rdd_` pin now reaches a flop at the edge: the line-open state comes from the decoder's east
  register, reviewed as a plan (DR-29 to DR-40), modelled, and tested by the locked bench and a
  directed bench of its own, with the miss latency unchanged,
- hold at FF from +3.0 to +7.0 ps, repaired at the 6 ps ends only (1,379 to 1,620 hold buffers),
- the models' clock-to-output arcs are held to the block's derated timing by `make check-views`.

Open points:
- The directed bench of the fill arrival (`make bench-east`) runs in CI only. As an extra bench of
  the sign-off it failed case 2 with 54 errors in the sign-off's simulator, which stores a negation
  inside an assignment pattern unmasked (ff for 1). The bench now negates into a 1-bit variable
  first (2b18669) and passes there, but it has not yet run as an extra bench of a whole sign-off.
- signoff-6's `make signoff` ended in SIGNOFF FAIL for `nma_fast` on power and drop, because the
  workload still ran at 941 ps. With the workload at 833 ps (c0fdd41) those two checks were run
  again on the same build and recorded, and the release run of `nma_fast` passed every check.
- Read port 2 of the register file feeds only the data SRAM's write port, not the operand registers,
  which departs from the register file requirement (plan, Register file; DR-22).
- Only `LANES` = 4 is built. Other values elaborate but are not a working design.
- Two mutants survive: the lane's MAX with equal values (the argument and the old value are then the
  same bits) and an age bit of the open-line table with P2 valid stuck (it only lets one fetch leave
  a cycle earlier). The sign-off's proofs of them ran out of memory, so neither is proved.
- The pipeline model checks two lines opening on consecutive edges only in a run by hand (316 s),
  past the five-minute limit of `make model`.
- The register file macros have typical timing only and no layout: their timing, power and drop are
  estimates, and they stand as black boxes in DRC and LVS.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, top module `nma` |
| `sim/` | simulation models of the register file macros |
| `tb/`, `tests/cases/` | the self-checking testbench, its reference model and scheduler model, and the vectors it reads; unit benches in `tb/unit/` |
| `bench/` | the directed testbench of the fill arrival through the east register |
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
coverage and mutant checks on four jobs with 6 GiB of address space per process, the directed bench
of the fill arrival (`make bench-east`), the flow through placement at 833 ps, the floorplan,
register file distance and SLVT checks on the placed design, the equivalence check of the placed
netlist against the RTL, and the early sign-off of the 1.2 GHz grade's constraints on the placed
design.

`make signoff` rebuilds everything from a clean checkout to GDS and the hand-off views, runs the
project's own checks and then the whole sign-off of both levels, `signoff/nma.toml` and
`signoff/nma_fast.toml`. With `SIGNOFF_FLAGS=--record` it renews `runs/signoff.csv`. `make handoff`
builds the views for the controller's top level and `make views` renews the committed ones. `make
model` runs the protocol models, `make units` the unit benches, `make path-classes` gives the slack
of each class of path, `make loop-paths` the single-cycle loop's worst paths and `make hold-buffers`
classes the hold buffers of the routed layout. The programs that each step needs are listed in
`tools/README.rst`. The sign-off command `signoff` must be installed, and only its SIGNOFF PASS
counts as signed off.
