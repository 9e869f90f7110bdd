# Clementine-NMA

Clementine-NMA is the near-memory atomic and ECC data path of one DDR5 subchannel of a CXL
memory-expansion controller, hardened in ASAP7 at 1.0625 GHz. It keeps 64 lines open in its own
SRAM, executes reads, writes and 16-byte integer and FP32 atomic operations on them at one per
cycle, decodes the Reed-Solomon code of every fill sector and re-encodes every sector that it
changes. The controller places four copies, one per subchannel.

![Routed layout, cells coloured by unit](runs/nma.png)

The picture shows the routed layout built at commit afb8969, drawn by `make layout-picture`: the
standard cells coloured by unit, the nine register file macros along the north edge, the four slices
of the register file region under the data macros and the clock trunk from the south-west corner to
the register centre. A cell that synthesis left without a unit name takes the unit of the cells that
it feeds, or else of its driver.

## Release

Release 1.0 is commit fdd5a16, tagged `v1.0`. On a clean checkout with an empty build folder,
`make signoff` ended in SIGNOFF PASS with every own script passing (run signoff-5, on afb8969, which
differs from fdd5a16 only in the plan's text and the record), and `signoff run signoff/nma.toml
--release` then passed every release bar on fdd5a16 (run release-1, 01:12 to 01:40 UTC on
2026-12-21, 30 checks passed). The records are in `runs/`.

## Targets and results

The figures come from run signoff-5: `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of
commit afb8969 with an empty build folder, which built the layout and the hand-off views, passed the
project's own checks and ended in **SIGNOFF PASS** with 29 checks passed and none open (recorded in
`runs/signoff.csv`). Figures that rest on the register file macros are estimates, because the kit
gives them typical timing and no layout.

| Target | Limit | Result |
|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 941 ps | setup slack +43.4 ps in `func` (`rdd_id[1]` into an open-line state flop), +740.1 ps in `shift`, no failing endpoint |
| hold at FF, 10 ps uncertainty | 0 ps | +3.0 ps in both modes (+21.5 ps at SS) |
| clock insertion delay at SS | 350 ps | 269.8 ps by sign-off's extraction, 307.9 ps by `scripts/clock_report.tcl` (late, derated) |
| clock skew at SS | 80 ps | 27.4 ps by sign-off, 31.5 ps by `scripts/clock_report.tcl` |
| west ports `req_`, `rsp_` | 380 ps outside | met, from the mean clock arrival; the timing model leaves 93 ps of the 531 ps inside |
| east ports `mrq_`, `rdd_`, `wrd_` | 470 ps outside | met; the timing model leaves 41 ps of the 441 ps inside |
| ring ports | 2.25 ns outside | met |
| modes | `func`, `shift` at 100 MHz, 16 chains | both timed; 16 chains shift intact (`make scan-shift`) |
| outline | 1.2:1 at 53% | core 163.296 x 136.080 um, die 167.616 x 140.400 um as frozen, 53.2% at sizing, 58.8% routed |
| layers | signals M1 to M7 | signals on M2 to M7, M8 and M9 grid only |
| SLVT share | 35% | 10.9% |
| static IR drop, each rail | 2% | VDD 1.35% (9.5 mV), VSS 1.26% (8.8 mV), fed at the bump sites only |
| decode, encode, atomics per cycle | 1.0 each | 1.000, 1.000, 1.000 |
| uncontended hit latency | 7 cycles | 6 cycles |
| uncontended miss latency | none | 12 cycles at the scheduler model's fixed fill delay (17 before the decoder leg) |
| dependent integer atomics to one word | every cycle | 1 cycle apart |
| register file storage flop to operand register | 60 um | 39.6 um |
| cells | about 50,000 planned, 100,000 in the locked limits | 58,990 synthesized (15,919 registers), 70,807 placed with taps, tree and 1,398 hold buffers |
| global routing before detailed routing | no overflow | 0 tracks over the adjusted capacity |
| DRC, LVS, routing | no violation | 0 router violations, DRC clean beyond the stock markers, LVS pass |
| coverage, mutants | 90%, 26 of 30 and 14 of 20 | lines 100%, branches 99.8%, 29 of 30 and 19 of 20 |
| power on the workload (TT) | none | 103.3 mW, of which 72.4 mW are the macros' stated figures |

The hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, constraints and pin order) are
built by `make handoff`. The LEF and the two Liberty models are committed in `views/`, and every
sign-off run compares them with the ones just built.

Closed in this release:
- the decoder leg of the three-way bypass, reviewed as a plan (DR-21 to DR-28), modelled and tested,
- global routing with no overflow before detailed routing,
- hold buffers cut from 8,408 to 1,398 at their causes,
- the protocol model's one-cycle core reset, and an access in the first cycle after each reset, in
  the top-level testbench.

Open points:
- Read port 2 of the register file feeds only the data SRAM's write port, not the operand registers,
  which departs from the register file requirement (plan, Register file; DR-22).
- Only `LANES` = 4 is built. Other values elaborate but are not a working design.
- Two mutants survive: the lane's MAX with equal values (the argument and the old value are then the
  same bits) and an age bit of the open-line table with P2 valid stuck (it only lets one fetch leave
  a cycle earlier). The sign-off's proofs of them ran out of memory, so neither is proved.
- Hold slack at FF is 3.0 ps, against 6.8 ps before the hold repair was narrowed to real misses.
- The register file macros have typical timing only and no layout: their timing, power and drop are
  estimates, and they stand as black boxes in DRC and LVS.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, top module `nma` |
| `sim/` | simulation models of the register file macros |
| `tb/`, `tests/cases/` | the self-checking testbench, its reference model and scheduler model, and the vectors it reads; unit benches in `tb/unit/` |
| `protocol/` | the two Murphi models of the open-line protocol (`make model`) |
| `constraints/` | the constraints of the `func` and `shift` modes |
| `flow/` | the layout stages, from floorplan to GDS and the hand-off views |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the bump feed points |
| `doc/` | the plan, the interface specification, the design review, the protocol models and the integration notes |
| `runs/` | the table and records of the layout and sign-off runs |
| `views/` | the committed hand-off abstract and timing models, written by `make views` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs, with their versions |

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off's lock, design, bench,
coverage and mutant checks on four jobs with 6 GiB of address space per process, the flow through
placement, the floorplan, register file distance and SLVT checks on the placed design, the
equivalence check of the placed netlist against the RTL, and the early sign-off of the constraints
on the placed design.

`make signoff` rebuilds everything from a clean checkout to GDS and the hand-off views, runs the
project's own checks and then the whole sign-off. With `SIGNOFF_FLAGS=--record` it renews
`runs/signoff.csv`. `make handoff` builds the views for the controller's top level and `make views`
renews the committed ones. `make model` runs the protocol models, `make units` the unit benches,
`make loop-paths` reports the single-cycle loop's worst paths and `make hold-buffers` classes the hold
buffers of the routed layout. The programs that each step needs are listed in `tools/README.rst`.
The sign-off command `signoff` must be installed, and only its SIGNOFF PASS counts as signed off.
