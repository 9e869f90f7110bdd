# Clementine-NMA

Clementine-NMA is the near-memory atomic and ECC data path of one DDR5 subchannel of a CXL
memory-expansion controller, hardened in ASAP7 at 1.0625 GHz. It keeps 64 lines open in its own
SRAM, executes reads, writes and 16-byte integer and FP32 atomic operations on them at one per
cycle, decodes the Reed-Solomon code of every fill sector and re-encodes every sector that it
changes. The controller places four copies, one per subchannel.

![Routed layout, cells coloured by unit](runs/nma.png)

The picture shows the routed layout built at commit c977e33, drawn by `make layout-picture`: the
standard cells coloured by unit, the nine register file macros along the north edge, the register file
region under the data macros and the clock trunk from the south-west corner to the register centre.
A cell that synthesis left without a unit name takes the unit of the cells that it feeds, or else of
its driver.

## Targets and results

The figures come from the sign-off run of the layout built at commit c977e33, on the RTL frozen at 36ad9ad
(`signoff run signoff/nma.toml --record`, recorded in `runs/signoff.csv`), which ended in
**SIGNOFF PASS** with 28 checks passed and none open. Figures that rest on the register file macros
are estimates, because the kit gives them typical timing and no layout.

| Target | Limit | Result |
|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 941 ps | setup slack +46.9 ps in `func`, +740.1 ps in `shift`, no failing endpoint |
| hold at FF, 10 ps uncertainty | 0 ps | +6.8 ps in both modes (+26.5 ps at SS) |
| clock insertion delay at SS | 350 ps | 266.6 ps by sign-off's extraction, 305.9 ps by `scripts/clock_report.tcl` (late, derated) |
| clock skew at SS | 80 ps | 27.8 ps by sign-off, 31.5 ps by `scripts/clock_report.tcl` |
| west ports `req_`, `rsp_` | 380 ps outside | met, from the mean clock arrival |
| east ports `mrq_`, `rdd_`, `wrd_` | 470 ps outside | met |
| ring ports | 2.25 ns outside | met |
| modes | `func`, `shift` at 100 MHz, 16 chains | both timed; 16 chains shift intact (`make scan-shift`) |
| outline | 1.2:1 at 53% | core 163.296 x 136.080 um, die 167.616 x 140.400 um, 51.9% at sizing, 59.9% routed |
| layers | signals M1 to M7 | signals on M2 to M7, M8 and M9 grid only |
| SLVT share | 35% | 9.6% |
| static IR drop, each rail | 2% | VDD 1.37% (9.6 mV), VSS 1.27% (8.9 mV), fed at the bump sites only |
| decode, encode, atomics per cycle | 1.0 each | 1.000, 1.000, 1.000 |
| uncontended hit latency | 7 cycles | 6 cycles |
| dependent integer atomics to one word | every cycle | 1 cycle apart |
| register file storage flop to operand register | 60 um | 38.7 um |
| cells | about 50,000 planned, 100,000 locked | 56,876 synthesized, 75,315 placed with taps, tree and hold buffers |
| DRC, LVS, routing | no violation | 0 router violations, DRC clean beyond the stock markers, LVS pass |
| coverage, mutants | 90%, 26 of 30 and 14 of 20 | lines 100%, branches 99.7%, 29 of 30 and 19 of 20 |

Open points: only `LANES` = 4 is built (other values elaborate but are not a working design); the
top-level testbench holds every core reset for ten cycles or more, so the one-cycle reset case of
the protocol model is tested only by the smoke bench in `tb/unit/`; the decode leg of the bypass was
left out by design, and read port 2 of the register file feeds the SRAM write port rather than the
operand registers (both in the plan).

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
| `runs/` | the table and records of the layout runs |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs, with their versions |

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off's lock, design, bench,
coverage and mutant checks, the flow through placement, the floorplan, register file distance and SLVT checks on the
placed design, the equivalence check of the placed netlist against the RTL, and the early sign-off
of the constraints on the placed design.

`make signoff` rebuilds everything from a clean checkout to GDS and the hand-off views, then runs the
whole sign-off and the project's own checks. `make handoff` builds the views for the controller's top
level, `make model` runs the protocol models, and `make units` the unit benches. The programs that each step needs are listed in
`tools/README.rst`. The sign-off command `signoff` must be installed, and only its SIGNOFF PASS
counts as signed off.
