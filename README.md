# Clementine-NMA

Clementine-NMA is the near-memory atomic and ECC data path of one DDR5 subchannel of a CXL
memory-expansion controller, hardened in ASAP7 at 1.0625 GHz. It keeps 64 lines open in its own
SRAM, executes reads, writes and 16-byte integer and FP32 atomic operations on them at one per
cycle, decodes the Reed-Solomon code of every fill sector and re-encodes every sector that it
changes. The controller places four copies, one per subchannel.

![Routed layout](runs/5_final.png)

## Targets and results

FIGURES_TABLE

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
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the plan, the interface specification, the design review, the protocol models and the integration notes |
| `runs/` | the table and records of the layout runs |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs, with their versions |

## Building and testing

The test command is `make ci`. It runs the sign-off's lock, design, bench, coverage and mutant
checks, the flow through placement, the floorplan, register file distance and SLVT checks on the
placed design, the equivalence check of the placed netlist against the RTL, and the early sign-off
of the constraints on the placed design.

`make signoff` rebuilds everything from a clean checkout to GDS and the hand-off views, then runs the
whole sign-off and the project's own checks. `make handoff` builds the views for the controller's top
level, and `make model` runs the protocol models. The programs that each step needs are listed in
`tools/README.rst`. The sign-off command `signoff` must be installed, and only its SIGNOFF PASS
counts as signed off.
