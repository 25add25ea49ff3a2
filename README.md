# Pambiche-ACT

Pambiche-ACT is the accumulate completion tracker of an HPC network adapter. It
follows RMA accumulate operations of up to 64 fragments under 1,024 request
handles, takes three 64-bit event streams (transmit, remote acknowledgement,
retransmit) at three events a cycle, emits a 48-bit completion event when
every fragment of an operation has been acknowledged, and answers flush and
flush-local requests for 32 windows and 512 targets. It is built in ASAP7 at
850 MHz as the top level `act_top`, which holds four mirrored copies of the
hardened partition `act_tracker` and 18 register-file macros, with
OpenROAD-flow-scripts.

![act_top, final database of the release 1.2 build](runs/act_top_final.png)

The final top of the release 1.2 build: the four partitions (blue outlines), the two target-count
register files in the north strip (orange), the keep-out at the south edge east of the spine (red),
the top's standard cells (light blue) and the signal pins on the south, north and west edges
(green). The partition's own picture is `runs/act_tracker_final.png`.

The RTL of release 1.2 is frozen at `72ad410`, which gates each register file's read and write
clock with the port's own enable (specification, RTL freeze). Both levels are built by `make` from
committed scripts to GDS, netlists, SPEF, constraints and timing views per corner, the top through a
scripted ECO stage on its routed database that buffers far spare flip-flop clocks and repairs slew
and hold.

## Release 1.2

Release 1.2 recovers power and area: register file clock gates, a clock branch of their own for
the register files, hold repair against sign-off's port budgets, spare cells, an outline derived
from the smaller cell area, and timing views that are safe for hold at the outputs.

Release 1.2 is commit `81ef16a`, and it is **signed off** at both levels. Its design and flow are
those of `57e875c`, and the release commit adds only records, documents and `signoff/pending`. `make -j2 THREADS=8 signoff` from an empty build
folder at `2bc11ed` gave **SIGNOFF PASS** for the partition `act_tracker`, also with `--record` and
`--release`, and failed the top on one spare flip-flop's clock transition (116.55 ps against 60 ps)
and on the record of its power. The ECO stage now buffers far spare flip-flop clocks, and
`make final-top` at `57e875c` rebuilt the top's ECO stage and final set from that build's routed
database, whose inputs are unchanged. On it `signoff run` gave **SIGNOFF PASS** for the top
`act_top` with `--record` (29 passed) and with `--release` (30 passed), and every one of the
project's own checks passed on the same databases. One `make signoff` from an empty build folder at
`57e875c` itself has not been run. The top's hold buffers, 1,642 against the 600
asked, stay in `signoff/pending`. `runs/recovery.rst` holds the plan, the before-and-after tables,
the trials and the failed attempts.

Release 1.1 is commit `1080521`, whose design and flow are those of `69aaeb3`, from which
`make signoff` in an empty build folder rebuilds it with SIGNOFF PASS at both levels
(`runs/release_1.1.rst`).

## Targets and measured results of release 1.2

The partition's figures come from the release 1.2 clean build (`make -j2 THREADS=8 signoff` from an
empty build folder at `2bc11ed`), whose `signoff run` of `act_tracker` gave SIGNOFF PASS, also with
`--record` and `--release`. The top's come from the same build with its ECO stage and final set
rebuilt at `57e875c` (`make final-top`, spare flop clock buffers), whose earlier stages' inputs are
unchanged, and its `signoff run --record`. The own checks ran on those final databases
(`runs/own_checks.rst`, Release 1.2 build).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Sustained events | 3.0 a cycle | 3.0 | both levels' bench, `+test=workload` |
| Idle latency, event pin to completion pin | 10 cycles | 10 | bench `+test=latency,ordering` |
| Full BIST pass over 18 macros | 50,000 cycles | 5,128 on the RTL and the final netlists; a stuck bit in each of three named macros is reported by exactly its fail flag | bench and gate-level `+test=mbist` |
| Line and branch coverage | 90% | partition 100% / 100%; top 99.6% / 99.0% | sign-off coverage |
| Mutants caught, all / control | 85% / 70% | partition 93.3% / 90.0%; top 93.3% / 95.0%; the survivors lie in the register files' clock gates and their enables, which the own clock-gate test catches, and the top's mutant 107 in the BIST controller, which the run records argue (without proof) that no use in the specification can observe (`runs/mutants.rst`) | sign-off mutants, `tests/test_clock_gating.py` |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 groups, with `--record` and `--release` | clean build, `2bc11ed` |
| Routed setup slack, partition, worst mode (SS, OCV, extracted) | not negative | +27.8 ps (func and mbist) | clean build |
| Routed hold slack, partition, worst mode and corner | not negative | +4.8 ps (FF) | clean build |
| Clock slew, partition | 60 ps | 15.5 ps (TT) | clean build |
| Static IR drop, partition | 1.0% of the 3% | 0.15% (estimate, 1.8 mW per register file) | clean build |
| Partition power on the workload | at least 20% below release 1.1 (33.146 mW) | 20.256 mW, -38.9% (estimate, typical-only register file model) | clean build |
| Partition utilization | 54% within 2 points | 53.4% of the core | check-targets |
| Cells after synthesis, partition | about 24,000 (sign-off bound 1.5 x 48,000) | 25,235 | clean build |
| Partition outline | from 54% | 103.680 x 86.400 um (8,958.0 um2; release 1.1 105.408 x 86.400 um) | clean build |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 groups with `--record`, 30 with `--release` | `--record` and `--release` on the final set of `57e875c` |
| Routed setup slack, top, worst mode (SS, OCV, extracted) | not negative | +8.6 ps (func and mbist) | ECO stage at `57e875c` |
| Routed hold slack, top, worst mode and corner | not negative | +2.6 ps (FF, every mode, after the hold ECO) | ECO stage at `57e875c` |
| Clock slew, top | 60 ps | 27.5 ps (TT); 116.55 ps at a spare flop before the spare clock buffers | `--record` run |
| Static IR drop, top / sum with the partition | 2.0% / 3% | top VDD 0.90%, VSS 0.87% at the partitions (estimate, 1.8 mW per register file); sum 1.05% VDD, 1.02% VSS | `--record` run; ir-levels |
| Top power on the workload | at least 20% below release 1.1 (157.293 mW) | 98.342 mW, -37.5% (estimate, each partition counted at 20.256 mW) | `--record` run |
| Die outline | from the floorplan | 233.280 x 243.810 um (56,875.6 um2; release 1.1 236.736 x 243.810 um) | clean build |
| Cells after synthesis, top | about 43,000 (sign-off bound 1.5 x 43,000) | 43,531 | `--record` run |
| Detailed route markers and DRC, both levels | 0 | 0 router markers; sign-off DRC clean at both levels | clean build, ECO stage |
| Flat timing over both levels, extracted, func / shift / mbist | setup and hold not negative | met in every mode: setup +8.6 ps (SS), hold +5.5 ps (SS) and +2.6 ps (FF) | flat-timing |
| Views against flat timing, every boundary group, SS and FF | no better in the views | met: 1.5 to 5.6 ps worse at SS, 2.3 to 5.1 ps at FF; one output pin reads 2.4 ps better in setup at FF | abstract-timing (`doc/abstract_timing.rst`) |
| SLVT share | at most 28% | 0% at both levels (LVT only) | check-targets |
| Macro path setup slack (SS) | at least 50 ps | partition into +484.8 ps, out of +868.2 ps; top into +641.2 ps, out of +870.0 ps (estimate, typical-only register file model) | check-targets |
| Four-state reset simulation, RTL and final netlist | no unknown control output | none | four-state |
| Scan chain length, and a pattern through every chain | at most 400 | partition 300 (12 chains); top 393 (64 chains); every pattern shifted through every chain | scan-shift |
| Spare cells | about 1%, spread evenly | partition 240 cells in 20 groups (0.93%), top 492 in 41 (1.07%); every point of the standard-cell area within 16.7 and 18.1 um of a spare of each kind | check-floorplan |
| Hold buffers in the final databases | partition 500, top 600 | partition 433; top 1,642 (missed) | `scripts/hold_buffers.py` |

The top misses its hold buffer target. Three tree trials from one placement gave 2,145, 1,783 and
1,170 buffers after the tree, and the build with the second's settings 1,642 on the final database:
800 on scan shift links, 365 on port inputs, 303 on partition and register file inputs and 174 from
register to register. The scan links join flip-flops across the tree's leaves with the capture edge
later than the launch, the port inputs are repaired against the port budgets' 0 ps minimum delay
with the flow's 10 ps margin, and the lane inputs of the partitions take the margins that the views
ask for. The third trial's 5 ps margin leaves twice as many endpoints below 0 ps at FF for the ECO
stage (Power and area recovery, Top clock tree trials). The row stays in `signoff/pending`.

Figures that rest on the register files' typical-only model or on the partition's timing views are
estimates. Sign-off's `rtl` check of the partition is not a full proof: on the release 1.2 build of
the partition it notes "not a full proof: 42 of 11394 compare points rest on 20000 random cycles
(u_bank1_state.u_sram.u_macro/wdata_in[63], u_bank0_state.u_sram.u_macro/wdata_in[58],
u_bank0.ecc_uncorr and 39 more)", and on a rebuild of release 1.1 56 of 11,369, so those points are
compared by simulation only. `runs/recovery.rst` holds the plan, the before-and-after tables, the
trials and the failed attempts. Each run is recorded in `runs/` (`runs/runs.rst` is the table of
runs), and `runs/signoff.csv` is written by `signoff run --record`.

## Contents

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench and the register-file model |
| `model/` | Python reference model and the Murphi protocol models |
| `constraints/` | SDC for each level and mode |
| `flow/` | OpenROAD-flow-scripts configuration, hooks and floorplan scripts |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | specification, interface, integration notes, design review, models, BIST map, partition views against flat timing |
| `runs/` | run table, run records and the layout picture |
| `tests/` | reference model tests, vectors and scenario cases |

## Tools

The machine's `signoff` command is the project's sign-off, and only its
SIGNOFF PASS counts. The build also needs OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, and rumur from Debian's packages for
`make model`.

## Commands

| Command | What it does |
| --- | --- |
| `make ci` | the test command: bench, coverage and mutants at both levels, reference model tests, four-state simulation, partition flow through global placement with `signoff --early` on both levels and the floorplan check |
| `make place` | both levels through placement |
| `make final-tracker views-tracker` | the partition through routing to its final database, GDS, netlist, SPEF and constraints, and its timing views per corner |
| `make routed-top`, `make final-top views-top` | the top through routing (`build/top/routed`), then the ECO stage that repairs slew and hold as sign-off times them (`build/top/final`), and the top's timing views |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` at each level and the project's own checks |
| `make checks` (`four-state`, `scan-shift`, `check-targets`, `check-floorplan`, `flat-timing`, `ir-levels`, `clock-pins`), `make bist-map` | the project's own checks |
| `make handoff`, `make abstract-timing`, `make port-budgets`, `make bist-map-final` | hand-off views and their reports (Pambiche-ACT integration notes, Hand-off) |
| `make pictures` | the floorplan pictures of both final databases |
| `openroad -python -exit scripts/hold_buffers.py tracker\|top DB.odb` | counts a final database's hold buffers and classifies them by the endpoints they serve |
| `python3 scripts/power_breakdown.py OUT`, `openroad -python -exit scripts/area_by_kind.py tracker\|top DB.odb OUT` | power by kind and by module from a sign-off run's folder, and cell area and power by kind from a final database |
| `make model` | the Murphi models (outside CI) |

`build/` holds every result and is never committed.
