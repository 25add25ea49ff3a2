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

![act_top, final database of top run 10](runs/act_top_final.png)

The final top of top run 10: the four partitions (blue outlines), the two target-count register
files in the north strip (orange), the keep-out at the south edge east of the spine (red), the top's
standard cells (light blue) and the signal pins on the south, north and west edges (green). The
partition's own picture is `runs/act_tracker_final.png`.

The RTL of release 1.1 is frozen at `9e30464`, with one later change at `d363767`, where the top
registers `bist_start`. Main now holds the RTL of release 1.2, frozen again at `72ad410`, which
gates each register file's read and write clock with the port's own enable (specification, RTL
freeze). Both levels are built by `make` from committed scripts to
GDS, netlists, SPEF, constraints and timing views per corner, the top through a scripted ECO stage
on its routed database that repairs slew and hold.

Release 1.1 is commit `1080521`, whose design and flow are those of `69aaeb3`. From a clean
checkout of `69aaeb3`, with `build/` empty, `make signoff` ran end to end in 7,872 s on 8 threads
and gave **SIGNOFF PASS** for the partition `act_tracker` and **SIGNOFF PASS** for the top
`act_top`, and every one of the project's own checks passed, flat timing across both levels in
all three modes included (`runs/release_1.1.rst`). `signoff/pending` is empty. The design is
**signed off** at release 1.1. The records are `runs/route_top.rst`, `runs/route_tracker.rst`,
`runs/flat_timing.rst`, `runs/own_checks.rst`, `runs/release_1.0.rst` and `runs/release_1.1.rst`.

## Release 1.2, in progress

Release 1.2 recovers power and area: register file clock gates, a clock branch of their own for
the register files, hold repair against sign-off's port budgets, spare cells, an outline derived
from the smaller cell area and timing views that are safe for hold at the outputs. It is **not
signed off**, and main is not a release. `make -j2 THREADS=8 signoff` from an empty build folder at
`2bc11ed` gave **SIGNOFF PASS** for `act_tracker` (also with `--record` and `--release`), and
SIGNOFF FAIL for `act_top` on two checks: clocks (116.55 ps of clock transition at TT on one spare
flop, against 60 ps) and record (power 98.338 mW against release 1.1's 157.29 mW, -37.5%). The
top's hold buffers are 1,641 against the 600 asked. `runs/recovery.rst` holds the plan, the trials,
the failed attempts and the figures, and `signoff/pending` lists what is open.

| Partition | Release 1.1 | Release 1.2 build |
| --- | --- | --- |
| Power on the workload (estimate, register file model) | 33.146 mW | 20.256 mW (-38.9%) |
| Register files (estimate) | 26.035 mW | 13.200 mW |
| Standard-cell power | 7.110 mW | 7.056 mW |
| Hold buffers (scan, register file, port, other) | 1,630 (255, 742, 611, 22) | 433 (196, 1, 236, 0) |
| Cell area | 3,572.6 um2 | 3,511.9 um2, with 28.3 um2 of spare cells |
| Outline | 105.408 x 86.400 um | 103.680 x 86.400 um |
| Setup at SS / hold at FF (sign-off, extracted) | +13.2 / +4.8 ps | +27.8 / +4.8 ps |

## Targets and measured results of release 1.1

Every figure comes from the release run of 1.1 (`make signoff` at `69aaeb3`) unless the row names
another run: its `signoff run` at each level on the databases that it built (partition run 9,
whose netlist equals that of release 1.0, and top run 10), and its `make checks`.

| Target | Limit | Measured | Run and commit |
| --- | --- | --- | --- |
| Sustained events | 3.0 a cycle | 3.0 | release run, bench `+test=workload` |
| Idle latency, event pin to completion pin | 10 cycles | 10 | release run, bench `+test=latency,ordering` |
| Full BIST pass over 18 macros | 50,000 cycles | 5,128 on the RTL and the final netlists; a stuck bit in each of three named macros is reported by exactly its fail flag | release run, bench and gate-level `+test=mbist` |
| Line and branch coverage | 90% | partition 100% / 100%; top 99.6% / 99.0% | release run |
| Mutants caught, all / control | 85% / 70% | partition 100% / 95%; top 100% / 95% | release run (`runs/mutants.rst`) |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 groups | release run, `69aaeb3` |
| Routed setup slack, partition, worst mode (SS, OCV, extracted) | not negative | +13.2 ps (func and mbist) | release run |
| Routed hold slack, partition, worst mode and corner | not negative | +4.8 ps (FF) | release run |
| Clock slew, partition | 60 ps | 16.0 ps (TT) | release run |
| Static IR drop, partition | 1.0% of the 3% | 0.29% (estimate, 1.8 mW per register file) | release run |
| Partition power on the workload | none | 33.1 mW | release run |
| Partition utilization | 54% within 2 points | 53.2% of the core | release run, `make checks`, check-targets |
| Cells after synthesis, partition | about 24,000 (limit 48,000) | 25,213 | release run |
| Partition outline (locked goal 10,839.1 um2) | from 54% | 105.408 x 86.400 um (9,107.3 um2) | release run |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 groups | release run, `69aaeb3` |
| Routed setup slack, top, worst mode (SS, OCV, extracted) | not negative | +13.9 ps (func and mbist) | release run |
| Routed hold slack, top, worst mode and corner | not negative | +2.2 ps (FF, shift, after the hold ECO) | release run |
| Slew at SS, top | 320 ps | no pin over (3 slew buffers by the ECO) | release run |
| Clock slew, top | 60 ps | 17.9 ps (TT) | release run |
| Static IR drop, top / sum with the partition | 2.0% / 3% | top VDD 1.56%, VSS 1.57% at the partitions (estimate, 1.8 mW per register file); sum 1.86% VDD, 1.85% VSS | release run; `make checks`, ir-levels |
| Top power on the workload | none | 157.3 mW, each partition counted with its own run's 33.1 mW | release run |
| Die outline (locked goal 66,321.2 um2) | from the floorplan | 236.736 x 243.810 um (57,718.6 um2) | release run |
| Cells after synthesis, top | about 43,000 | 43,484 | release run |
| Detailed route markers and DRC, both levels | 0 | 0 router markers; sign-off DRC clean at both levels | release run |
| Flat timing over both levels, extracted, func / shift / mbist | setup and hold not negative | met in every mode: setup +13.2 ps (SS), hold +22.7 ps (SS) and +4.6 ps (FF); release 1.0 missed hold at FF by 14.8 ps | release run, `make checks`, flat-timing |
| SLVT share | at most 28% | 0% at both levels (LVT only) | release run, `make checks`, check-targets |
| Macro path setup slack (SS) | at least 50 ps | partition into +475.7 ps, out of +867.9 ps; top into +674.8 ps, out of +868.0 ps (estimate, typical-only register file model) | release run, `make checks`, check-targets |
| Four-state reset simulation, RTL and final netlist | no unknown control output | none | release run, `make checks`, four-state |
| Scan chain length, and a pattern through every chain | at most 400 | partition 298 (12 chains); top 391 (16 own chains); every pattern shifted through every chain | release run, `make checks`, scan-shift |
| Hold buffers in the final databases | none given | partition 1,630; top 1,821 (21 from the ECO) | `scripts/hold_buffers.py` on the release databases |

Figures that rest on the register files' typical-only model or on the partition's timing views are
estimates. Sign-off's `rtl` check of the partition is not a full proof: run alone on a rebuild of release 1.1, it
noted "not a full proof: 56 of 11369 compare points rest on 20000 random cycles
(u_bank1_state.u_sram.u_macro/wdata_in[63], u_bank0_state.u_sram.u_macro/wdata_in[58],
u_bank0.ecc_uncorr and 53 more)", so those points are compared by simulation only. The release 1.2 build of the partition notes 42 of
11,394 such points. Each run is recorded in `runs/` (`runs/runs.rst` is the table of runs), and
`runs/signoff.csv` is written by `signoff run --record`.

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
