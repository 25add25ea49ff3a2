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

![act_top after detailed routing](runs/act_top_route.png)

The design is **not signed off**. The RTL is frozen at `c0e0e25` (specification, RTL freeze). Both
levels are routed to GDS from committed scripts, with their netlists, SPEF, constraints and timing
views. The partition's whole sign-off run passes every group but two, and the top's passes 23 checks,
DRC and LVS among them. Every miss stands in `signoff/pending` with its figure and cause: at the top,
setup misses of up to 34 ps on the flush steering path and 24 ps on the retire path, scan enable slew,
clock slew at TT and static drop at the target macros; in the partition, the RTL comparison downstream
of the event queues' head entries and clock slew at TT. The records are `runs/route_tracker.rst` and
`runs/route_top.rst`.

## Targets and measured results

| Target | Limit | Measured | Run and commit |
| --- | --- | --- | --- |
| Sustained events | 3.0 a cycle | 3.0 | partition sign-off run, bench `+test=workload`, 0d41d5c |
| Idle latency, event pin to completion pin | 10 cycles | 9 | partition sign-off run, bench `+test=latency,ordering`, 0d41d5c |
| Full BIST pass over 18 macros | 50,000 cycles | 5,127 | partition sign-off run, bench `+test=mbist`, 0d41d5c |
| Line and branch coverage | 90% | partition 98.7% / 98.2%; top passes | partition sign-off run, 0d41d5c; `signoff --only coverage` on the top, 0d41d5c |
| Mutants caught, all / control | 85% / 70% | top 29 / 19 of 30 / 20, partition 29 / 20 | `signoff --only mutants`, ffda6ed |
| Sign-off, partition | SIGNOFF PASS | FAIL on the record row only, which that run wrote; open: rtl, clocks (`signoff/pending`) | `signoff run signoff/act_tracker.toml --record`, routed run 7 (8e19738), signed at 0d41d5c |
| Routed setup slack, partition, worst mode (SS, OCV, extracted) | not negative | +15.7 ps (func and mbist) | partition sign-off run, 0d41d5c |
| Routed hold slack, partition, worst mode and corner | not negative | +1.1 ps (func at FF) | partition sign-off run, 0d41d5c |
| Clock slew, partition | 60 ps | 65.9 ps at TT on 2 of 4,518 clock pins (open) | partition sign-off run, 0d41d5c |
| Macro path setup slack, partition (SS) | at least 50 ps | into +231.0 ps, out of +808.4 ps (estimate, typical-only macro model) | `make final-tracker`, 8e19738 |
| Static IR drop, partition | 1.0% of the 3% | VDD 0.296%, VSS 0.291% (estimate, 1.8 mW per macro) | partition sign-off run, 0d41d5c |
| Partition power on the workload | none | 36.25 mW at SS | partition sign-off run, 0d41d5c |
| Detailed route markers, partition | 0 | 0; sign-off DRC clean | `make final-tracker`, 8e19738 |
| Sign-off, top | SIGNOFF PASS | FAIL: 23 checks pass (DRC, LVS, routing, equiv, rtl, gatesim, crossings among them); slack, electrical, clocks, ir and levels open (`signoff/pending`) | `signoff run signoff/act_top.toml --record`, top run 4 (698bc39), signed at 00aeb72 with the allowances of 77e43c7 |
| Routed setup slack, top, worst mode (SS, OCV, extracted) | not negative | func -33.9 ps (212 endpoints), mbist -24.1 ps (150 endpoints) | top sign-off run, 00aeb72 |
| Routed hold slack, top, worst mode and corner | not negative | +2.9 ps (FF) | top sign-off run, 00aeb72 |
| Flat timing over both levels, extracted (func) | setup and hold not negative | setup -33.9 ps at SS; hold -12.4 ps at FF on 34 endpoints | `make checks`, flat-timing, 00aeb72 |
| Clock skew across the levels (func, SS) | none given | top to partition +84.7 ps, partition to top -73.0 ps; top flops 292.6 to 349.9 ps, partition flops 335.9 to 403.0 ps | `make checks`, flat-timing, 00aeb72 |
| Static IR drop, top / sum with the partition | 2.0% / 3% | top VDD 2.28%, VSS 2.89% at the low target macro; sum at the partitions 0.39% and 0.54% | top sign-off run and `scripts/ir_levels.py`, 00aeb72 |
| Global route overflow, top | 0 | 0 | `make grt-top`, 698bc39 |
| Detailed route markers, top | 0 | 0; sign-off DRC clean | `make final-top`, 698bc39 |
| Placed setup slack, top, func / mbist (SS, OCV) | not negative | +2.4 / +2.4 ps (estimate, partition views) | `make place-top`, 698bc39 |
| Top coverage, lines / branches | 90% | 99.2% / 97.7% | top sign-off run, 00aeb72 |
| Partition utilization | 54% | 56.7% of the core with macros after the clock tree and hold repair (open, placed 53.8%) | `make checks`, check-targets, 00aeb72 |
| SLVT share | at most 28% | 0% (LVT only) | `make checks`, check-targets on the final databases, 00aeb72 |
| Four-state reset simulation, RTL and final netlist | no unknown control output | none | `make checks`, four-state, 00aeb72 |
| Scan chain length, and a pattern through every chain | at most 400 | partition 377, top 388 (64 chains, 23,996 flops, every pattern shifted through) | `make checks`, scan-shift on the final databases, 00aeb72 |
| Partition outline (locked goal) | from 54% | 114.048 x 95.040 um (10,839.1 um2) | `make floorplan-tracker`, 8e19738 |
| Die outline (locked goal) | from the floorplan | 254.016 x 261.090 um (66,321.2 um2) | `make floorplan-top`, 698bc39 |
| Cells after synthesis, partition | about 24,000 (limit 48,000) | 35,914 | partition sign-off run, 0d41d5c |

Placed figures use placement parasitics and ideal clocks, and figures that rest on the register files'
typical-only model or on the partition's abstract are estimates. Each run is recorded in `runs/`;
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
| `doc/` | specification, interface, integration notes, design review, models, BIST map |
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
| `make final-tracker views-tracker`, `make final-top views-top` | each level through routing to its final database, GDS, netlist, SPEF and constraints, and its timing views per corner |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` at each level and the project's own checks |
| `make model` | the Murphi models (outside CI) |
| `make checks` (`four-state`, `scan-shift`, `check-targets`, `check-floorplan`, `flat-timing`, `ir-levels`), `make bist-map` | the project's own checks |

`build/` holds every result and is never committed.
