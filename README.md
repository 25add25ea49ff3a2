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

![act_top after placement](runs/act_top_place.png)

The design is **not signed off**. Both levels are placed from committed
scripts and the RTL passes its bench with mutants at both levels. The
partition's clock tree and global route are clean, but its detailed route
stops at the register file pins (`runs/route_tracker.rst`), so no GDS exists
yet, and every open sign-off item is listed in `signoff/pending`.

## Targets and measured results

| Target | Limit | Measured | Run and commit |
| --- | --- | --- | --- |
| Sustained events | 3.0 a cycle | 3.0 | bench `+test=workload` in `make ci`, a1ab50b |
| Idle latency, event pin to completion pin | 10 cycles | 9 | bench `+test=latency` in `make ci`, a1ab50b |
| Full BIST pass over 18 macros | 50,000 cycles | 5,127 | bench `+test=mbist` in `make ci`, a1ab50b |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | top 27 / 18, partition 29 / 19 | `signoff --only mutants` in `make ci`, a1ab50b |
| Placed setup slack, partition, func / mbist (SS, OCV) | no worse than -59 ps at placement | +1.8 / +1.8 ps, TNS 0 | `make place-tracker`, 5d87067 |
| Placed setup slack, top, func / mbist (SS, OCV) | no worse than -59 ps at placement | +9.8 / +10.0 ps, TNS 0 (estimate, partition views) | `make place-top`, 5d87067 |
| Macro path setup slack (SS) | at least 50 ps | into +331 ps, out of +871 ps (estimate, typical-only macro model) | `make place`, 5d87067 |
| Flat timing over both levels, func (placed, ideal clocks) | setup and hold not negative | setup +82.7 ps; hold -10.4 ps at FF before any hold repair | `make flat-timing`, c79c2f8 |
| Sign-off, partition | SIGNOFF PASS | FAIL: function, size and coverage pass; detailed routing stops at the register file pins, so every layout and timing check has no database; gate simulation fails (listed in `signoff/pending`) | `signoff run signoff/act_tracker.toml`, 714911c |
| Partition utilization | 54% | 53.6% | `make place-tracker`, 5d87067 |
| SLVT share | at most 28% | 0% (LVT only) | `make check-targets`, ed8fcae |
| Scan chain length | at most 400 | partition 376, top 388 | `make place`, 5d87067 |
| Partition outline | from 54% | 114.048 x 95.040 um (10,839 um2) | `make floorplan-tracker`, 5d87067 |
| Die outline | from the floorplan | 254.016 x 244.350 um (62,069 um2) | `make floorplan-top`, 5d87067 |
| Cells after synthesis, partition / top | about 24,000 / 15,000 | 35,732 / 42,081 (above the estimate) | `make synth-tracker synth-top`, 5d87067 |

Placed figures use placement parasitics and ideal clocks, and figures that
rest on the register files' typical-only model or on the partition's
abstract are estimates. Each run is recorded in `runs/`.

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
| `make ci` | the test command: bench with mutants at both levels, reference model tests, four-state simulation, partition flow through global placement with `signoff --early` on both levels and the floorplan check |
| `make place` | both levels through placement |
| `make model` | the Murphi models (outside CI) |
| `make four-state`, `make scan-shift`, `make check-targets`, `make flat-timing`, `make bist-map` | the project's own checks |

`build/` holds every result and is never committed.
