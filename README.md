# Clementine-NMA

Clementine-NMA is the near-memory atomic and ECC data path of one DDR5 subchannel of a CXL
memory-expansion controller, hardened in ASAP7 in two speed grades: `nma` at 1.0625 GHz and
`nma_fast` at 1.2 GHz, on one layout. It keeps 64 lines open in its own SRAM, executes reads,
writes and 16-byte integer and FP32 atomic operations on them at one per cycle, decodes the
Reed-Solomon code of every fill sector and re-encodes every sector that it changes. The controller
places four copies, one per subchannel.

![Routed layout, cells coloured by unit](runs/nma.png)

The picture shows the patched layout of release 1.3, drawn by `make layout-picture
PICTURE_DEF=build/eco/6_eco.def`: the standard cells coloured by unit, the nine SRAM macros (the
kit's fakeregfile cells) along the north edge, the four slices of the register file region under the
data macros, the clock trunk from the south-west corner to the register centre, the 98 spare cell
clusters (magenta), the decap cells (dark blue), and the wires of the 22 nets that the release 1.3
patch routed (green), around the spares it used in cluster 96 by the ring node in the south-west
corner. A cell that synthesis left without a unit name takes the unit of the cells that it feeds,
or else of its driver.

## Release

Release 1.3 clears the error counters CORRECTED and UNCORRECTABLE on read, so that no count is lost
between a read and a write of zero. It is made as a metal-only change on release 1.2's base layers,
for both grades on the one layout: seven spare gates of one cluster are rewired, the wiring changes
on M2 to M6 and V1 to V5 alone, and no cell is added, removed, resized or moved. The RTL, testbench and flow of release 1.2 stay
as they are, and the change is a set of patches and a scripted ECO stage in `eco/`. `make base`
rebuilds release 1.2's database and shows it equal to a release 1.2 build, and `make eco-layout`
patches it. The plan gives the patch (section Counters cleared on read), the interface
specification the new register behaviour, and runs eco-1 and signoff-8 the results.

On a clean checkout of 6982111 with an empty build folder, `make signoff SIGNOFF_FLAGS=--record`
rebuilt and checked the base, made the patched layout and its hand-off views, passed every project
check and ended in SIGNOFF PASS for both `nma` and `nma_fast`, with the frozen, equivalence and
gate-level checks passing on the patched layout, renewing `runs/signoff.csv` (run signoff-8, 20:18 to
21:56 UTC on 2026-12-21). Every timing, clock, drop and power figure equals release 1.2's but the
`shift` mode's worst path, whose reset net the patch rerouted. Release 1.3 is commit 43a7458,
tagged `v1.3`. `signoff run` with `--release` passed every release bar for each level on it (run
release-4, 22:00 to 23:03 UTC on 2026-12-21).

Release 1.2 (commit 632c9af, tag `v1.2`, runs signoff-7 and release-3) put the spare cells and decap
into the base layers, release 1.1 (commit fb583e3, tag `v1.1`) built the 1.2 GHz grade, and release
1.0 (commit fdd5a16, tag `v1.0`) shipped `nma` alone. The tag `v1.2` keeps release 1.2's sources,
and `make base` rebuilds its layout from this tree too. The records are in `runs/`.

## Targets and results

The figures come from run signoff-8 and its project checks, on the patched layout. Figures that rest
on the SRAM macros are estimates, because the kit gives them typical timing and no layout. Slack and
power are at each grade's own period; the other figures are of the one layout and hold for both
grades.

| Target | Limit | `nma`, 941 ps | `nma_fast`, 833 ps |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 0 ps | +129.7 ps in `func` (`rsp_ready` into the response queue count), +659.8 ps in `shift`, TNS 0 | +21.7 ps in `func` (the same path), +551.8 ps in `shift`, TNS 0 |
| hold at FF, 10 ps uncertainty | 0 ps, and 6 ps for the top level's flat timing | +8.1 ps in both modes (+26.6 ps at SS) | +8.1 ps in both modes (+26.6 ps at SS) |
| single-cycle loop into the operand registers, routed, the flow's extraction (`make path-classes`) | one cycle | +154.7 ps | +46.7 ps |
| patched paths (`make eco-endpoints`, the flow's extraction) | setup and hold met | counter flops +169.9 ps, through the spares +273.7 ps, hold +29.3 ps | counter flops +61.9 ps, through the spares +165.7 ps, hold +29.3 ps |
| clock insertion delay at SS | 350 ps | 271.8 ps by sign-off's extraction, 309.8 ps by `scripts/clock_report.tcl` (late, derated) | the same |
| clock skew at SS | 80 ps | 26.4 ps by sign-off, 35.5 ps by `scripts/clock_report.tcl` | the same |
| west ports `req_`, `rsp_` | 380 ps outside | met; `rsp_ready` uses 405.4 of 531 ps inside in the timing model | met; 405.4 of 423 ps |
| east ports `mrq_`, `rdd_`, `wrd_` | 470 ps outside | met; `mrq_addr[22]` uses 291.1 of 441 ps inside | met; 291.1 of 333 ps |
| ring ports | 2.25 ns outside | met, 189.0 ps of 2,720 ps inside | the same |
| modes | `func`, `shift` at 100 MHz, 16 chains | both timed; the 16 chains of release 1.2 shift intact on the patched netlist (`make scan-shift`) | the same |
| metal-only change | base layers, pins, pin order and outline kept; M1, M8, M9, V7, V8 held | frozen check PASS: 0 cells added, removed, resized or moved, 23 nets rerouted; masks changed V1 to V5 and M2 to M6 (`make eco-masks`) | the same |
| spares used | free spares only, listed | 7 gates of cluster 96 (INVx2, AO22, NAND2, NOR2, AOI21, AOI22, OAI22), each within 5.7 um of what it drives; 1,463 of 1,470 spares left | the same |
| outline | 1.2:1 at 53%, frozen | core 163.296 x 136.080 um, die 167.616 x 140.400 um; cells, taps and macros 60.3% of the core, 61.2% with the spares, 65.6% with the decap | the same |
| layers | signals M1 to M7 | signals on M2 to M7, M1 only for the vias on cell pins, M8 and M9 grid only | the same |
| SLVT share | 35% | 17.2%, the spares included | the same |
| static IR drop, each rail | 2% | VDD 1.36% (9.5 mV), VSS 1.26% (8.8 mV) at 104.8 mW | VDD 1.49% (10.5 mV), VSS 1.38% (9.7 mV) at 115.7 mW |
| power on the workload (TT) | none | 104.8 mW, of which 72.4 mW are the macros' stated figures | 115.7 mW, of which 79.1 mW are the macros' stated figures |
| decode, encode, atomics per cycle | 1.0 each | 1.000, 1.000, 1.000 | the same |
| uncontended hit latency | 7 cycles | 6 cycles | the same |
| dependent integer atomics to one word | every cycle | 1 cycle apart | the same |
| register file storage flop to operand register | 60 um | 37.7 um | the same |
| cells | about 50,000 planned, 100,000 in the locked limits | 59,705 synthesized from the patched RTL (15,919 registers); the layout is release 1.2's: 74,293 placed with the tree and 1,672 hold buffers, besides 2,650 taps, 1,470 spares and 5,318 decap | the same |
| global routing before detailed routing | no overflow | 0 tracks over the adjusted capacity, in the flow and in the patch's incremental route | the same |
| DRC, LVS, routing | no violation | 0 router violations, DRC clean beyond the stock markers, LVS pass | the same |
| coverage, mutants | 90%, 26 of 30 and 14 of 20 | lines 100%, branches 99.8%, 29 of 30 and 20 of 20 | the same (the function checks ran again) |

The hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, constraints of each grade per
mode and corner, and pin order) of the patched layout are built by `make eco-handoff`. One abstract
and one pair of timing models serve both grades. They are committed in `views/`, and every sign-off
run compares them with the ones just built. Against release 1.2's, the abstract keeps its pins and
outline and only its obstructions on M2 to M5 change, and the timing models move by at most
0.02 ps. The models' clock-to-output arcs carry no OCV derate, so the top level applies 1.05 late and
0.95 early to the block's delays, as the integration notes give.

Closed in release 1.3:
- the counters cleared on read, with the register table and the outcomes at one counter in the
  interface specification, the reference model and the testbench (a case for each outcome in the
  `ring` run, each counter read twice, each reset alone during a read, and an access in the first
  cycle after each reset),
- the metal-only patch on release 1.2's rebuilt base, with the frozen check of both grades passing
  and the held masks shown unchanged in the GDS,
- the victim order case that catches the single age bit mutant is now in the design's own bench
  (`evict` run), so the release's mutant check counts it,
- the lane's MAX-equal mutant, decided at the lane's own ports by the equivalence tool (`make
  lane-proof`): it differs only when `op_max` is high together with an operation that computes, which
  the execute stage's one-hot decode never drives, and with the operation inputs held as the decode
  drives them it is equal,
- the SRAM macros named as such in the README, and the picture's legend inside the image.

Open points:
- The frozen check files every new V1 via on a cell pin under M1, so the 21 nets that got one are
  excepted by name, with the reason in `signoff/patched.toml`. On those nets `make eco-m1` (no signal
  wire or patch on M1 in either DEF) and `make eco-masks` (the M1 mask unchanged in the GDS) stand
  in, and each was seen to fail on a bad input. The router also moved one pin via of `net5566`, which
  the patch did not touch.
- The lane's MAX-equal mutant still survives the sign-off's mutant check, whose proofs ran out of
  memory. `make lane-proof` shows that it differs only on operation inputs that the decode never
  drives, which rests on the decode being one-hot as the RTL reads, not on a proof of that.
- Two single changes of the new lines (`!held_write` and `!rst` stuck at 1 in the read strobe)
  survive every run, because a write and a reset take priority over the clear. A proof by hand showed
  both equivalent.
- For a ring reset during a read, the bench checks the case where the ring node has already passed
  the read to the core side, as it does at this node's timing. The other order is specified but not
  produced.
- Read port 2 of the register file feeds only the data SRAM's write port, not the operand registers,
  which departs from the register file requirement (plan, Register file; DR-22).
- Only `LANES` = 4 is built. Other values elaborate but are not a working design.
- The pipeline model checks two lines opening on consecutive edges only in a run by hand (316 s),
  past the five-minute limit of `make model`.
- The SRAM macros have typical timing only and no layout: their timing, power and drop are
  estimates, and they stand as black boxes in DRC and LVS.
- The flow from the patched RTL runs through placement only (in CI), until a base-layer release
  takes the change into synthesis.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | the RTL of release 1.2, one module per file, top module `nma` (release 1.3's change is `eco/nma_ring.patch`) |
| `sim/` | simulation models of the SRAM macros |
| `tb/`, `tests/cases/` | the self-checking testbench of release 1.2, its reference model and scheduler model, and the vectors it reads (release 1.3's changes are in `eco/testbench.patch`); unit benches in `tb/unit/`; the lane mutant cases |
| `bench/` | the directed testbenches of the fill arrival through the east register and of the victim order |
| `protocol/` | the two Murphi models of the open-line protocol (`make model`) |
| `constraints/` | the constraints of the `func` and `shift` modes, with those of the 1.2 GHz grade (`*_fast.sdc`) |
| `flow/` | the layout stages, from floorplan to GDS and the hand-off views |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configurations of both grades, their shared part, the locked limits and the bump feed points |
| `doc/` | the plan, the interface specification, the design review, the protocol models and the integration notes |
| `runs/` | the table and records of the layout and sign-off runs |
| `eco/` | release 1.3: the patches of the RTL and the testbench, the ECO stage, its make steps, the patched design description and the base's checksums |
| `views/` | the committed hand-off abstract and timing models of the patched layout, written by `make eco-views` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs, with their versions |

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It applies the release 1.3 patches to a copy of
the sources and runs the sign-off's lock, design, bench, coverage and mutant checks on them, on four
jobs with 6 GiB of address space per process, from `signoff/nma_ci.toml`, which leaves out the
directed benches because each adds two builds of the whole design to those checks. CI runs the
directed benches in the project's simulator instead (`make eco-bench-east eco-bench-age`), and every
whole sign-off runs them as extra benches. CI then runs the flow from the patched RTL through
placement at 833 ps, so that a later base-layer release can take the change into synthesis, with the
floorplan, register file distance, SLVT and spare checks on the placed design, the equivalence check
of the placed netlist against the patched RTL and the early sign-off of the 1.2 GHz grade's
constraints. Last it rebuilds release 1.2's base (`make base`), patches it (`make eco-layout`), and
runs the spare check, the M1 check and the equivalence check of the patched netlist.

`make signoff` rebuilds everything from a clean checkout: the base, the patched layout and its
hand-off views, the project's own checks on the patched layout and then the whole sign-off of both
levels, `signoff/nma.toml` and `signoff/nma_fast.toml`. With `SIGNOFF_FLAGS=--record` it renews
`runs/signoff.csv`. The steps of release 1.3 stand in `eco/eco.mk`: `eco-sources` (the patched
sources), `eco-synth`, `eco-layout`, `eco-gds`, `eco-handoff` and `eco-views`, `eco-spares`,
`eco-m1` and `eco-masks` with their bad inputs (`eco-m1-faults`, `eco-masks-faults`),
`eco-endpoints` (the counter flops and the spares' paths at both grades on both layouts) and
`eco-equiv`. `make handoff` builds the views of release 1.2's own layout. `make model` runs the
protocol models, `make units` the unit benches, `make lane-proof` the module proof of the lane
mutant, `make path-classes` gives the slack of each class of path, `make loop-paths` the single-cycle
loop's worst paths and `make hold-buffers` classes the hold buffers. `make spares` checks the spare
cells and decap, `make spares-faults` shows that check failing on bad inputs, `make spare-trial`
measures the delay of a one-gate fix and `make handoff-compare` times the hand-off constraints
against the sign-off ones. The programs that each step needs are listed in `tools/README.rst`. The
sign-off command `signoff` must be installed, and only its SIGNOFF PASS counts as signed off.
