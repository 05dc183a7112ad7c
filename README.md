# Darjeeling-RDOQ

Darjeeling-RDOQ is the AV1 transform-type and trellis quantization engine of
one encoder pipe. It takes 4x4 and 8x8 residual blocks, runs three candidate
transform types (four in the derivative `rdoq4`) side by side through the AV1
forward transform, a hard quantizer and a two-state level trellis, and sends
the cheapest candidate's levels to the entropy coder and its dequantized
coefficients to reconstruction, with a 48-bit decision record. It is built in
ASAP7 at 1.0 GHz as one flat level with 17 SRAM macros (20 in `rdoq4`) in an
L-shaped outline whose north-east quarter is left to reconstruction.

![Routed layout](doc/rdoq_layout.png)

The picture is `rdoq`'s routed layout of release 1.6, drawn by `make picture
doc-picture` from its final DEF.

**Status: release 1.6, signed off at commit `e26c13a`.** Release 1.6 mends
the ring node, whose read frames after a core reset in which operations
had waited could carry no valid result for as long as reads kept a spacing
of 8 or 9 ring cycles (row F6 of `doc/design_review.rst`,
`runs/release_1.6.rst`). Both configurations were synthesized and laid out
again in their frozen outlines with their pin edges and order; `rdoq4`'s
global route now keeps a tenth of M5 in reserve, and `rdoq` keeps its input
port nets as buffered, as `rdoq4` did. The release runs, `make signoff
CONFIG=NAME THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_ARGS=--release` from a clean
checkout of `e26c13a` with an empty build folder, gave `SIGNOFF PASS` for
`rdoq` and for `rdoq4` and rebuilt the project's layouts byte for byte; the
figures below are theirs. `rdoq`'s run passed every own part. `rdoq4`'s
passed every own part but the hand-off Liberty check and its self-test: at
SS, `rst_n`'s setup slack through rdoq4's models is 1.09 ps kinder than the
flat timing, against the check's 0.5 ps (open items below).

Release 1.5 (commit `eb2476e`, `runs/release_1.5.rst`) has the fault above
in its ring node. Release 1.4 (commit `a311e3b`, `runs/release_1.4.rst`)
has release 1.5's fault, and its node holds reads in the same way as release
1.5's (read in its RTL, not run with the new test). No ECO script or
patch belongs to release 1.6, 1.5, 1.4 or 1.3 (commit `3d37843`,
`runs/release_1.3.rst`); release 1.1's pin ECO runs at its commit `51abc03`
(`runs/release_1.1.rst`).

## Configurations

One RTL builds two configurations, chosen by `CONFIG` on every make target
(`tools/README.rst` names the tools behind each step):

| Configuration | Lanes, macros | Outline | Sign-off | Settings of its own |
|---|---|---|---|---|
| `rdoq` (default) | 3, 17 | 231.12 um square less its north-east quarter | `signoff/rdoq.toml` | `mk/config_rdoq.mk`, `flow/rdoq.mk` |
| `rdoq4` | 4, 20 | 255.96 um square less its north-east quarter | `signoff/rdoq4.toml` | `mk/config_rdoq4.mk`, `flow/rdoq4.mk`, `flow/rdoq4_route.mk` |

`rdoq`'s own settings are its frozen outline and, since release 1.6, input
port nets kept as buffered. `rdoq4`'s own settings (`runs/rdoq4_closure.rst`,
`runs/release_1.4.rst`, `runs/release_1.5.rst`, `runs/release_1.6.rst`):
the straddling stack stands on its pin face, the bank channel is 4 um wider,
placement pads each cell by a site (gates with seven or more inputs by two)
and packs less densely, keeps the input port nets as buffered and ends with
a setup repair, global route keeps a tenth of M5 in reserve, the repair
margins are
9 ps of setup and 19 ps of hold, and `rst_n` is timed from the clock's edge
at the pin (specification, Reset bound). `rdoq` times that bound from the
clock's mean arrival, the stricter reading. Its views take their own names
(`views/rdoq4*`).

## Targets and results

Routed figures come from each configuration's sign-off runs of release 1.6
(`runs/release_1.6.rst`), at SS, 0.63 V, 100 C with 5% OCV, hold also at TT
and FF, and bench figures from the same runs. Every build of a
configuration's release 1.6 layout, in the project's folder and in the
release runs, gave the same netlists and DEFs byte for byte. Setup and hold
slacks are estimates in both configurations, because the SRAM macros' only
timing view is typical (`tt_1.0_25.0`) and serves the SS and FF corners with
a 10% derate.

### rdoq

Release run `make signoff CONFIG=rdoq THREADS=8 SIGNOFF_ARGS=--release` on
`e26c13a` (SIGNOFF PASS, `runs/release_1.6.rst`), with the power split on
the same layout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz, setup uncertainty 30 ps | setup slack +24.9 ps at SS (+128.5 TT, +180.4 FF), TNS 0; an estimate | sign-off, routed |
| Hold | uncertainty 8 ps, SS and FF | +8.9 ps at FF, +12.0 at TT, +15.7 at SS, TNS 0; an estimate | sign-off, routed |
| Clock skew | at most 80 ps over flops and macro pins | 31.4 ps (sign-off); 31.4 ps SS, 27.4 ps FF (clock judge) | sign-off and clock judge |
| Insertion delay | at most 350 ps | 296.2 ps at SS, 192.5 ps at FF | clock judge on sign-off's parasitics |
| Port registers | within 50 ps of the clock's mean | 14.0 ps SS, 13.5 ps FF (clock judge); 22.2 ps (sign-off, in the shift mode) | clock judge, sign-off |
| Hold buffers | under 10% of cell area | 2.23% (4,568 cells) | clock judge |
| SLVT share | at most 32% of cells | 18.1% | clock judge |
| Static IR drop | at most 3% a rail | 1.02% (7.1 mV, VSS) at 53.7 mW | sign-off |
| Power at sign-off's workload, TT | at most 106.6 mW; standard cells at most 9.87 mW | 53.7 mW; standard cells 8.15 mW | sign-off power; `make power-report` |
| Leakage at SS, 100 C | no higher than release 1.1's 4.60 mW | 4.53 mW | `make power-report` |
| Sustained rate | at most 72 cycles per 8x8 block | 66 | sign-off bench |
| Latency, last beat to record | at most 120 cycles | 108 (`latency`); 109 in each admission test; 118 under the slowest 2D table in `scan_order` | sign-off bench |
| Die area (goal from the freeze) | at most 53,416.5 um2 | 53,416.5 um2 | sign-off goals |
| Scan chains | at most 300 flops | 64 chains, 15,361 scan flops, all shifting clean on the final netlist | `make scan-shift`, `check-floorplan-final` |
| Coverage | 90% of lines and branches | 99.0% lines, 98.3% branches | sign-off coverage |
| Mutants | sign-off's bars (85% all, 70% control) | 29 of 30, control 18 of 20 | sign-off mutants |
| Cells | planned 50,000 (estimate) | 104,757 synthesized, 116,182 placed | sign-off size and placement |
| DRC | no marker beyond a stock block's | 0 in the default draw (116 windows) | sign-off drc |

### rdoq4

Release run `make signoff CONFIG=rdoq4 THREADS=8 SIGNOFF_ARGS=--release` on
`e26c13a` (SIGNOFF PASS, `runs/release_1.6.rst`), with the power split on
the same layout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz, setup uncertainty 30 ps | setup slack +27.3 ps at SS (+200.1 TT, +254.1 FF), TNS 0; an estimate | sign-off, routed |
| Hold | uncertainty 8 ps, SS, TT and FF | +11.1 ps at FF, +24.3 at TT, +36.9 at SS, TNS 0; an estimate | sign-off, routed |
| Global route | no overflow | none | route step |
| Reset bound | `rst_n` to `dec_valid` within 450 ps of the pin (specification, Reset bound) | slack +201.1 ps at SS | sign-off; `make path-classes` |
| Clock skew | at most 80 ps over flops and the 28 macro clock pins, SS and FF | 41.9 ps SS, 33.4 ps FF (clock judge); 39.6 ps (sign-off) | clock judge on sign-off's parasitics |
| Insertion delay | at most 350 ps, SS and FF | 335.5 ps at SS, 225.7 ps at FF | clock judge |
| Port registers | within 50 ps of the clock's mean | 16.6 ps SS, 18.0 ps FF (clock judge); 23.5 ps (sign-off, in the shift mode) | clock judge, sign-off |
| Hold buffers | under 10% of cell area | 3.77% (10,196 cells) | clock judge |
| SLVT share | at most 32% of cells | 15.4% | clock judge |
| Static IR drop | at most 3% a rail | 0.89% (6.2 mV, VSS) at 62.3 mW | sign-off |
| Sustained rate | at most 72 cycles per 8x8 block | 66 | sign-off bench |
| Latency | at most 120 cycles | 109 (`latency` and each admission test); 118 under the slowest 2D table in `scan_order` | sign-off bench |
| Die area (goal) | at most 65,515.6 um2 | 65,515.5 um2 | sign-off goals |
| Scan chains | at most 300 flops, all shifting clean on the final netlist | 80 chains, 19,764 scan flops, all 80 shift clean | `make scan-shift`, `check-floorplan-final` |
| Coverage | 90% of lines and branches | 99.0% lines, 98.3% branches | sign-off coverage |
| Mutants | sign-off's bars (85% all, 70% control) | 28 of 30; control 18 of 20 by the design's own bench, which a release counts (19 of 20 with the gate bench) | sign-off mutants |
| Cells | sign-off's ceiling of 150,000 (plan: 100,000, an estimate) | 136,123 synthesized; 154,463 placed | sign-off size and placement |
| DRC | no marker beyond a stock block's | 0 in the default draw (136 windows) | sign-off drc |

**Open.**

- rdoq4's hand-off Liberty check fails at SS on one port slack in its
  release 1.6 release run: `rst_n`'s setup slack reads 930.08 ps through the
  models and 928.99 ps flat (1.09 ps, tolerance 0.5 ps), and its self-test
  fails with it, since the spoiled model then fails for a second reason.
  Every other port slack and the 8 reset arcs at SS were within 0.5 ps; TT
  and FF gave no verdict in that run. The cause was not found, and the
  models were not changed (`doc/integration.rst`, `runs/release_1.6.rst`).

- Mutant survivor 96 (the kernel's clock gate held open while idle) changes
  no port, so only the separate gate bench (`make gate-bench`) catches it.
  Survivor 102 (106 in rdoq4) sits in the row pass's skid, which no legal
  input reaches now that a first beat waits for the previous block's last
  column, and rdoq4's survivor 16, the column grant's `!row_issue`, is by
  the same reasoning unreachable; a probe over 252 bench runs a
  configuration found no cycle with a row issue and a column request
  together (`runs/release_1.4.rst`), which is no proof. Survivor 5 (7 in
  rdoq4), the column pass's wait for a free coefficient slot, is reachable
  under host-loaded scan orders, but no bench run reaches it yet.
- The admission prediction takes the vertical class as the slowest, which
  holds for the fixed classes and the AV1 zig-zag but not for every
  host-loaded 2D table. The slowest tables tried end a walk up to 9 cycles
  later than predicted, and the 12 cycles in hand leave a worst of 118
  cycles, 2 under the limit (`scan_order`).
- Sign-off's DRC samples windows. The release 1.6 layouts were drawn in
  sign-off's default draw alone (116 of rdoq's 576 windows, 136 of rdoq4's
  676), as release 1.5's were; the further draws and the window tables in
  `runs/` are release 1.4's, whose layouts were drawn over 320 of rdoq's
  432 windows in the L and 403 of rdoq4's 507. The parasitic correlation
  (`make rc-compare`) was not run again on the layouts of releases 1.5 and
  1.6; the hold margins are release 1.4's.
- rdoq4's sign-off bench takes 49 to 58 s in all on this machine
  with `reset_reads` in the seed 6 run, over sign-off's advice of 40 s, and
  rdoq's 37 to 44 s. It is a note, not a failure, and makes the
  gate simulation and mutants slower.
- `reset_release` tests each ring reset offset at one phase of the pin
  edges and checks only the words read back, not which FIFO entry held
  which write.
- `reset_reads` holds the interface note's bound of 12 ring cycles after
  the rise of `rst_n`; in simulation the last read frame without a result
  came 7 ring cycles after the rise, at every phase of the pin edges tried.
  The bound leaves room for synchronizers that resolve a cycle later, which
  no simulation shows. The test takes one write and one read into the core
  reset, the case of the fault, and not two reads or a write alone.
- `scan_order` sends different blocks in the four-state simulator and in
  sign-off's simulator: run alone with seed 3 in rdoq, its record counts
  differ (EOB 0 in 48 and 40 records), while `types` alone gives the same
  counts in both. It draws a block's quantizer index, lambda and amplitude
  in the arguments of one call, whose order of evaluation the language
  leaves open. Each simulator checks its own blocks against the model.
- The hand-off SDC counts output delays from its reference register in a way
  that is kind to the pipe's outputs; the path classes time them under the
  stricter reading too, and none misses.

## Hand-off views

`make handoff` writes the routed database, DEF, GDS, netlist with scan, one
SPEF a corner, a late and an early Liberty model a corner (with sign-off's
derates, read with `-max` and `-min`, and with `scan_en`'s setup and hold
arcs from the shift mode), one SDC a mode, the abstract (the
notch open, the L's corners in its header) and the macro clock-arrival table
into `build/rdoq/handoff`. The small text views are committed in `views/`
and sign-off compares them with the rebuilt ones; `doc/integration.rst`
gives their sizes and how the pipe uses them. `make pin-trial` routes a
small top to every coefficient pin of the abstract. `make power-report`
splits sign-off's power by class, unit and clock gate and times the same
activity at SS and TT.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the engine, one module per file (`rdoq` is the top) |
| `model/`, `tb/`, `tests/cases/` | the reference model, the self-checking testbench and its inputs |
| `constraints/` | one SDC for each mode (`func`, `shift`) |
| `flow/` | the layout flow's settings and hooks: outline, pins, macros, grid, taps, scan, placement |
| `scripts/` | checks of the project's own: floorplan and scan rules, placement checks, density, drop estimate, picture |
| `tools/` | everything that names a particular tool; see `tools/README.rst` |
| `signoff/` | sign-off configurations (`rdoq`, `rdoq4`, and the sustained-rate power studies `*_pipe`) and the locked limits |
| `designs/` | the design file of `rdoq4` (`design.json` is `rdoq`'s) |
| `mk/` | make rules of the hand-off views, path classes, parasitic correlation, power reports, clock-gate and stall benches, and each configuration's own settings (`config_*.mk`) |
| `views/` | the committed abstract, Liberty models and macro clock table |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table and the records of runs that decided something |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the function checks (`signoff run signoff/rdoq.toml --only
lock,design,bench,mutants,coverage`) beside the flow through placement with
its checks, the equivalence check of the placed netlist against the RTL,
sign-off's early checks on the placed DEF, the floorplan and scan rules with
their self-test, every bench run in the four-state simulator, the kernel
clock-gate bench, the bench of the other clock gates
(`make clock-gate-bench`) and the rate-bank stall bench
(`make stall-bench`), each with its self-test, all for `rdoq`. For `rdoq4`
it runs sign-off's lock, design and bench checks and the stall bench with
its self-test (`make ci-rdoq4`). It took 9 minutes (532 s) on the machine's
15 cores on a clean clone of `e26c13a` with an empty `HOME`, beside both
release runs.

`make signoff` runs outside CI, in about two hours for `rdoq` (137 minutes
in its release 1.6 release run at three sign-off jobs) and about three
hours for `rdoq4` (183 minutes in its release 1.6 release run at three),
the two side by side at eight threads each on 15 cores: it
rebuilds every stage to the GDS and the hand-off views, and then runs every
part even after a failure: the shift simulation through every chain of the
final netlist, the four-state bench runs, both clock-gate benches with their
self-tests, the whole sign-off
(`SIGNOFF_ARGS=--record` writes runs/signoff.csv), the clock judge on
sign-off's parasitics (insertion, skew, port registers, hold-buffer area,
SLVT share) with its self-test, the floorplan rules on the released DEF with
theirs, the abstract and Liberty checks with theirs, the pin-access trial,
and the path classes (`make path-classes`). A trial layout in another
folder is judged with `signoff run signoff/rdoq.toml -D build=FOLDER`.

Every target takes `CONFIG=rdoq4` for the four-lane derivative, which
builds in `build/rdoq4` and is judged by `signoff/rdoq4.toml`. Other
targets: `make synth`, `unit-table`, `floorplan`, `place`,
`place-classes`, `cts`, `route`, `final`, `equiv`, `early`, `picture`,
`notch-picture`, `check-floorplan`, `square-density`, `ir-estimate`,
`four-state`, `gate-bench`, `scan-shift`, `clock-check`,
`check-floorplan-final`, `handoff`, `views`, `pin-trial`, `pin-trial-1.0`,
`path-classes`, `rc-compare`, `drc-windows`, `clock-gate-bench`,
`stall-bench`, `power-report`, `pipe-power`, `scan-en-report`; the
Makefile and `mk/` list them.

## Required tools

- `signoff`, the sign-off command (only SIGNOFF PASS is signed off)
- OpenROAD-flow-scripts with the asap7 platform (`FLOW_HOME`), OpenROAD and
  OpenSTA, Verilator, Yosys, KLayout, ImageMagick
- the synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`
