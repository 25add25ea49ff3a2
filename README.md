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

![act_top, final database of the flush count change](runs/act_top_final.png)

The final top of the flush count change's layout: the four partitions (blue outlines), the two
target-count register files in the north strip (orange), the keep-out at the south edge east of the
spine (red), the top's standard cells (light blue) and the signal pins on the south, north and west
edges (green). The partition's own picture is `runs/act_tracker_final.png`.

Both levels are built by `make` from committed scripts to GDS, netlists, SPEF, constraints and
timing views per corner, the top through a scripted ECO stage on its routed database that buffers
far spare flip-flop clocks and repairs slew and hold.

## State of the design

Release 1.2 (commit `81ef16a`, design and flow of `57e875c`) is the released design. Its RTL is
frozen at `72ad410`.

The head of main adds the flush count change to it. Window counts are 12 bits, the block counts
the lost operations that hold counts unreleased and takes no open while 2,048 of either kind are
left, and any number of releases can wait for one flush (specification, Release after a double-bit
error). The top's timing views carry the AXI4-Lite checks and arcs against `clk`. The top has a
seventeenth scan chain (`TOP_SCAN_CHAINS` = 17, one more `scan_in` and `scan_out` bit on the west
edge), because the change's 191 flops took 15 of 16 chains to 405 flops against 400.

The seventeen-chain layout is built and gives **SIGNOFF PASS** at both levels, with `--record` and
with `--release`, and every own check of `make checks` passes on it, the top's chains at 381 flops
at most. Two own targets are still missed, and both stand in `signoff/pending`: the top's 1,452
hold buffers against 600, and the comparison of the top's own views with flat timing, which finds a
check or arc for every port and 382 figures of the scan ports and `cpl_data` that read up to
12.5 ps better in the views than flat, which the views' 4 ps guard does not cover.
`runs/flush_counts.rst` holds the record.

The partition's databases of that layout come from one `make -j2 THREADS=8 signoff` from an empty
build folder at `ea09179` (release 1.2's design and flow), because the partition's synthesized
netlist at the head is byte-identical to that build's. The top was built on them by one `make -j2
THREADS=8 signoff` at `a2d57d9` with the partition's files held by `make -o`, from the tree stage
on: synthesis, floorplan and placement came from the placement trial of the same inputs at
`37fb078`, whose stamps matched. Release 1.1 is commit `1080521` (`runs/release_1.1.rst`).

## Targets and measured results

The figures are those of the seventeen-chain layout of the flush count change: the partition from
the from-empty build at `ea09179`, the top from `make signoff` at `a2d57d9`, and the `signoff run
--record` of each level at `a2d57d9`. The own checks ran on those final databases.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Sustained events | 3.0 a cycle | 3.0 | both levels' bench, `+test=workload` |
| Idle latency, event pin to completion pin | 10 cycles | 10 | bench `+test=latency,ordering` |
| Full BIST pass over 18 macros | 50,000 cycles | 5,128 on the RTL and the final netlists; a stuck bit in each of three named macros is reported by exactly its fail flag | bench and gate-level `+test=mbist` |
| Line and branch coverage | 90% | partition 100% / 100%; top 99.8% / 99.3% | sign-off coverage |
| Mutants caught, all / control | 85% / 70% | partition 93.3% / 90.0%; top 93.3% / 95.0%; the survivors lie in the register files' clock gates and their enables, which the own clock-gate test catches, and the top's mutant 107 in the BIST controller, which the run records argue (without proof) that no use in the specification can observe (`runs/mutants.rst`) | sign-off mutants, `tests/test_clock_gating.py` |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 groups with `--record`, 29 with `--release` | `a2d57d9`, on the `ea09179` build |
| Routed setup slack, partition, worst mode (SS, OCV, extracted) | not negative | +27.8 ps (func and mbist) | `ea09179` build |
| Routed hold slack, partition, worst mode and corner | not negative | +4.8 ps (FF) | `ea09179` build |
| Clock slew, partition | 60 ps | 15.5 ps (TT) | `ea09179` build |
| Static IR drop, partition | 1.0% of the 3% | 0.15% (estimate, 1.8 mW per register file) | `ea09179` build |
| Partition power on the workload | at least 20% below release 1.1 (33.146 mW) | 20.256 mW, -38.9% (estimate, typical-only register file model) | `ea09179` build |
| Partition utilization | 54% within 2 points | 53.4% of the core | check-targets |
| Cells after synthesis, partition | about 24,000 (sign-off bound 1.5 x 48,000) | 25,235 | `ea09179` build |
| Partition outline | from 54% | 103.680 x 86.400 um (8,958.0 um2; release 1.1 105.408 x 86.400 um) | `ea09179` build |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 groups with `--record`, 30 with `--release` | top at `a2d57d9` |
| Routed setup slack, top, worst mode (SS, OCV, extracted) | not negative | +12.7 ps (func and mbist) | top at `a2d57d9` |
| Routed hold slack, top, worst mode and corner | not negative | +4.5 ps (FF, every mode, after the hold ECO) | top at `a2d57d9` |
| Clock slew, top | 60 ps | 30.2 ps (TT, at a spare flip-flop's clock pin) | top `--record` run |
| Static IR drop, top / sum with the partition | 2.0% / 3% | top VDD 0.83%, VSS 0.96% at the partitions (estimate, 1.8 mW per register file); sum 0.98% VDD, 1.12% VSS | top `--record` run; ir-levels |
| Top power on the workload | at least 20% below release 1.1 (157.293 mW) | 98.680 mW, -37.3% (estimate, each partition counted at 20.256 mW) | top `--record` run |
| Die outline | from the floorplan | 233.280 x 243.810 um (56,876.0 um2; release 1.1 236.736 x 243.810 um) | top at `a2d57d9` |
| Cells after synthesis, top | about 43,000 (sign-off bound 1.5 x 43,000) | 46,730 | top `--record` run |
| Detailed route markers and DRC, both levels | 0 | 0 router markers; sign-off DRC clean at both levels | both builds, ECO stage |
| Flat timing over both levels, extracted, func / shift / mbist | setup and hold not negative | met in every mode: setup +12.7 ps (SS), hold +9.4 ps (SS) and +4.5 ps (FF) | flat-timing |
| Partition views against flat timing, every boundary group, SS and FF | no better in the views | met: 1.1 to 5.9 ps worse at SS, 2.4 to 5.2 ps at FF, the BIST inputs in the functional mode far worse; no pin better | abstract-timing (`doc/abstract_timing.rst`) |
| Top views against flat timing, every port, SS, TT and FF | a check or arc for every timed port, none better in the views | missed: every port has its checks and arcs, the AXI4-Lite ports among them; 382 figures read better in the views, hold from `scan_in[0:23]` by up to 12.5 ps, setup to their `scan_out` by up to 8.0 ps and setup to `cpl_data` by up to 3.6 ps (FF) and 1.5 ps (SS) | top-views-timing (`doc/top_views_timing.rst`) |
| SLVT share | at most 28% | 0% at both levels (LVT only) | check-targets |
| Macro path setup slack (SS) | at least 50 ps | partition into +484.8 ps, out of +868.2 ps; top into +659.1 ps, out of +871.0 ps (estimate, typical-only register file model) | check-targets |
| Four-state reset simulation, RTL and final netlist | no unknown control output | none | four-state |
| Scan chain length, and a pattern through every chain | at most 400 | partition 300 (12 chains); top 381 (17 chains); every pattern shifted through every chain | scan-shift, check-floorplan |
| Spare cells | about 1%, spread evenly | partition 240 cells in 20 groups (0.93%), top 492 in 41 (1.00%); every point of the standard-cell area within 16.7 and 17.7 um of a spare of each kind | check-floorplan |
| Hold buffers in the final databases | partition 500, top 600 | partition 433; top 1,452 (missed) | `scripts/hold_buffers.py` |

The top misses its hold buffer target: 1,452 on the final database, 754 on scan shift links, 178
on partition and register file inputs, 344 on port inputs and 176 from register to register,
against 1,642 in release 1.2 and 2,213 on the sixteen-chain layout of the flush count change. The
scan links join flip-flops across the tree's leaves with the capture edge later than the launch,
the port inputs are repaired against the port budgets' 0 ps minimum delay with the flow's 10 ps
margin, and the lane inputs of the partitions take the margins that the views ask for. Three tree
trials of release 1.2 gave 2,145, 1,783 and 1,170 buffers after the tree (Power and area recovery,
Top clock tree trials). The row stays in `signoff/pending`, with the top views' comparison with
flat timing.

Figures that rest on the register files' typical-only model or on the partition's timing views are
estimates. Sign-off's `rtl` check of the partition is not a full proof: on the release 1.2 build of
the partition it notes "not a full proof: 42 of 11394 compare points rest on 20000 random cycles
(u_bank1_state.u_sram.u_macro/wdata_in[63], u_bank0_state.u_sram.u_macro/wdata_in[58],
u_bank0.ecc_uncorr and 39 more)", and on a rebuild of release 1.1 56 of 11,369, so those points are
compared by simulation only. `runs/recovery.rst` holds release 1.2's plan, before-and-after tables,
trials and failed attempts. Each run is recorded in `runs/` (`runs/runs.rst` is the table of runs),
and `runs/signoff.csv` is written by `signoff run --record`.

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
| `doc/` | specification, interface, integration notes, design review, models, BIST map, partition and top views against flat timing |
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
| `make handoff`, `make abstract-timing`, `make top-views-timing`, `make port-budgets`, `make bist-map-final` | hand-off views and their reports (Pambiche-ACT integration notes, Hand-off) |
| `make pictures` | the floorplan pictures of both final databases |
| `openroad -python -exit scripts/hold_buffers.py tracker\|top DB.odb` | counts a final database's hold buffers and classifies them by the endpoints they serve |
| `python3 scripts/power_breakdown.py OUT`, `openroad -python -exit scripts/area_by_kind.py tracker\|top DB.odb OUT` | power by kind and by module from a sign-off run's folder, and cell area and power by kind from a final database |
| `make model` | the Murphi models (outside CI) |

`build/` holds every result and is never committed.
