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

The picture is `rdoq`'s routed layout of release 1.5, drawn by `make picture
doc-picture` from its final DEF.

**Status: release 1.5, signed off at commit `eb2476e`.** Release 1.5 mends
the ring node, which dropped a write that had waited through a core reset
when a ring reset began in the ring cycles after the core reset ended (row
F5 of `doc/design_review.rst`, `runs/release_1.5.rst`). Both configurations
were synthesized and laid out again in their frozen outlines with their pin
edges and order. The first release runs, from a clean checkout of
`6d5307e`, rebuilt both layouts byte for byte and passed every own part and
every sign-off check but `record`, which found an endpoint count that had
not been recorded again. The count is recorded at `eb2476e`. Its release
runs, `make signoff CONFIG=NAME THREADS=8 SIGNOFF_JOBS=3
SIGNOFF_ARGS=--release` from a clean checkout with an empty build folder,
gave `SIGNOFF PASS` with every own part passed, for `rdoq` and for `rdoq4`,
and rebuilt the first runs' layouts byte for byte; the figures below are
theirs. After `eb2476e` the bench gained the `half_steps` test (ADST4 sums
at half steps, `runs/mutants.rst`); the RTL, constraints and layouts are
release 1.5's, and no release run has been made with the new bench.

Release 1.4 (commit `a311e3b`, `runs/release_1.4.rst`) has the fault
above in its ring node. No ECO script
or patch belongs to release 1.5, 1.4 or 1.3 (commit `3d37843`,
`runs/release_1.3.rst`); release 1.1's pin ECO runs at its commit `51abc03`
(`runs/release_1.1.rst`).

## Configurations

One RTL builds two configurations, chosen by `CONFIG` on every make target
(`tools/README.rst` names the tools behind each step):

| Configuration | Lanes, macros | Outline | Sign-off | Settings of its own |
|---|---|---|---|---|
| `rdoq` (default) | 3, 17 | 231.12 um square less its north-east quarter | `signoff/rdoq.toml` | none |
| `rdoq4` | 4, 20 | 255.96 um square less its north-east quarter | `signoff/rdoq4.toml` | `mk/config_rdoq4.mk`, `flow/rdoq4.mk` |

`rdoq4`'s own settings (`runs/rdoq4_closure.rst`, `runs/release_1.4.rst`,
`runs/release_1.5.rst`):
the straddling stack stands on its pin face, the bank channel is 4 um wider,
placement pads each cell by a site (gates with seven or more inputs by two)
and packs less densely, keeps the input port nets as buffered and ends with
a setup repair, the repair margins are
9 ps of setup and 19 ps of hold, and `rst_n` is timed from the clock's edge
at the pin (specification, Reset bound). `rdoq` times that bound from the
clock's mean arrival, the stricter reading. Its views take their own names
(`views/rdoq4*`).

## Targets and results

Routed figures come from each configuration's sign-off runs of release 1.5
(`runs/release_1.5.rst`), at SS, 0.63 V, 100 C with 5% OCV, hold also at TT
and FF, and bench figures from the same runs. Every build of a
configuration's release 1.5 layout, in the project's folder and in the
release runs, gave the same netlists and DEFs byte for byte. Setup and hold
slacks are estimates in both configurations, because the SRAM macros' only
timing view is typical (`tt_1.0_25.0`) and serves the SS and FF corners with
a 10% derate.

### rdoq

Release run `make signoff CONFIG=rdoq THREADS=8 SIGNOFF_ARGS=--release` on
`eb2476e` (SIGNOFF PASS, `runs/release_1.5.rst`), with the power split on
the same layout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz, setup uncertainty 30 ps | setup slack +16.3 ps at SS (+116.7 TT, +170.9 FF), TNS 0; an estimate | sign-off, routed |
| Hold | uncertainty 8 ps, SS and FF | +10.2 ps at FF, +19.5 at TT, +31.5 at SS, TNS 0; an estimate | sign-off, routed |
| Clock skew | at most 80 ps over flops and macro pins | 28.8 ps (sign-off); 30.6 ps SS, 31.7 ps FF (clock judge) | sign-off and clock judge |
| Insertion delay | at most 350 ps | 306.9 ps at SS, 210.7 ps at FF | clock judge on sign-off's parasitics |
| Port registers | within 50 ps of the clock's mean | 14.2 ps SS, 14.5 ps FF (clock judge); 18.3 ps (sign-off) | clock judge, sign-off |
| Hold buffers | under 10% of cell area | 2.17% (4,369 cells) | clock judge |
| SLVT share | at most 32% of cells | 13.8% | clock judge |
| Static IR drop | at most 3% a rail | 1.03% (7.2 mV) at 53.5 mW | sign-off |
| Power at sign-off's workload, TT | at most 106.6 mW; standard cells at most 9.87 mW | 53.5 mW; standard cells 8.02 mW | sign-off power; `make power-report` |
| Leakage at SS, 100 C | no higher than release 1.1's 4.60 mW | 4.16 mW | `make power-report` |
| Sustained rate | at most 72 cycles per 8x8 block | 66 | sign-off bench |
| Latency, last beat to record | at most 120 cycles | 108 (`latency`); 109 in each admission test; 118 under the slowest 2D table in `scan_order` | sign-off bench |
| Die area (goal from the freeze) | at most 53,416.5 um2 | 53,416.5 um2 | sign-off goals |
| Scan chains | at most 300 flops | 64 chains, 15,361 scan flops, all shifting clean on the final netlist | `make scan-shift`, `check-floorplan-final` |
| Coverage | 90% of lines and branches | 99.0% lines, 98.3% branches | sign-off coverage |
| Mutants | sign-off's bars (85% all, 70% control) | 29 of 30, control 18 of 20 | sign-off mutants |
| Cells | planned 50,000 (estimate) | 104,699 synthesized, 115,294 placed | sign-off size and placement |
| DRC | no marker beyond a stock block's | 0 in the default draw (116 windows) | sign-off drc |

### rdoq4

Release run `make signoff CONFIG=rdoq4 THREADS=8 SIGNOFF_ARGS=--release` on
`eb2476e` (SIGNOFF PASS, `runs/release_1.5.rst`), with the power split on
the same layout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz, setup uncertainty 30 ps | setup slack +25.5 ps at SS (+194.3 TT, +248.9 FF), TNS 0; an estimate | sign-off, routed |
| Hold | uncertainty 8 ps, SS, TT and FF | +14.1 ps at FF, +24.1 at TT, +32.0 at SS, TNS 0; an estimate | sign-off, routed |
| Global route | no overflow | none | route step |
| Reset bound | `rst_n` to `dec_valid` within 450 ps of the pin (specification, Reset bound) | slack +193.7 ps at SS | sign-off; `make path-classes` |
| Clock skew | at most 80 ps over flops and the 28 macro clock pins, SS and FF | 31.6 ps SS, 25.5 ps FF (clock judge); 31.6 ps (sign-off) | clock judge on sign-off's parasitics |
| Insertion delay | at most 350 ps, SS and FF | 329.7 ps at SS, 213.5 ps at FF | clock judge |
| Port registers | within 50 ps of the clock's mean | 15.6 ps SS, 13.1 ps FF (clock judge); 18.9 ps (sign-off) | clock judge, sign-off |
| Hold buffers | under 10% of cell area | 3.89% (10,378 cells) | clock judge |
| SLVT share | at most 32% of cells | 16.1% | clock judge |
| Static IR drop | at most 3% a rail | 0.90% (6.3 mV) at 62.6 mW | sign-off |
| Sustained rate | at most 72 cycles per 8x8 block | 66 | sign-off bench |
| Latency | at most 120 cycles | 109 (`latency` and each admission test); 118 under the slowest 2D table in `scan_order` | sign-off bench |
| Die area (goal) | at most 65,515.6 um2 | 65,515.5 um2 | sign-off goals |
| Scan chains | at most 300 flops, all shifting clean on the final netlist | 80 chains, 19,764 scan flops, all 80 shift clean | `make scan-shift`, `check-floorplan-final` |
| Coverage | 90% of lines and branches | 99.0% lines, 98.3% branches | sign-off coverage |
| Mutants | sign-off's bars (85% all, 70% control) | 28 of 30; control 18 of 20 by the design's own bench, which a release counts (19 of 20 with the gate bench) | sign-off mutants |
| Cells | sign-off's ceiling of 150,000 (plan: 100,000, an estimate) | 136,021 synthesized; 155,101 placed | sign-off size and placement |
| DRC | no marker beyond a stock block's | 0 in the default draw (136 windows) | sign-off drc |

**Open.**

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
- Sign-off's DRC samples windows. The release 1.5 layouts were drawn in
  sign-off's default draw alone (116 of rdoq's 576 windows, 136 of rdoq4's
  676); the further draws and the window tables in `runs/` are release
  1.4's, whose layouts were drawn over 320 of rdoq's 432 windows in the L
  and 403 of rdoq4's 507.
- rdoq4's sign-off bench takes 40.7 to 48 s in all on this machine, over
  sign-off's advice of 40 s, since the ring reset test joined the seed 9
  run (rdoq's takes about 34 s). It is a note, not a failure, and makes the
  gate simulation and mutants slower.
- `reset_release` tests each ring reset offset at one phase of the pin
  edges and checks only the words read back, not which FIFO entry held
  which write.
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
its self-test (`make ci-rdoq4`). It took 7 minutes (417 s) on the machine's
15 cores on a clean clone of `97e5766` with an empty `HOME`.

`make signoff` runs outside CI, in about two hours for `rdoq` (123 minutes
in its release 1.5 release run at three sign-off jobs) and three to four
hours for `rdoq4` (210 minutes in its first release 1.5 run at two jobs,
166 minutes in its second at three),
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
