# Darjeeling-RDOQ

Darjeeling-RDOQ is the AV1 transform-type and trellis quantization engine of
one encoder pipe. It takes 4x4 and 8x8 residual blocks, runs three candidate
transform types (four in the derivative `rdoq4`) side by side through the AV1 forward transform, a hard
quantizer and a two-state level trellis, and sends the cheapest candidate's
levels to the entropy coder and its dequantized coefficients to
reconstruction, with a 48-bit decision record. It is built in ASAP7 at 1.0 GHz
as one flat level with 17 SRAM macros in an L-shaped outline whose north-east
quarter is left to reconstruction.

![Routed layout](doc/rdoq_layout.png)

The picture of the routed layout is drawn by `make picture doc-picture` from
the final DEF of release 1.2 (`runs/release_1.2_notch.png` shows the inner
corner, where the coefficient pins meet the notch edges).

**Status: release 1.3** (commit `3d37843`, `runs/release_1.3.rst`). It
holds both configurations: `rdoq` unchanged from release 1.2, and the
four-lane `rdoq4`. For each, `make signoff CONFIG=NAME THREADS=8
SIGNOFF_ARGS=--release`, run from a clean checkout of that commit with the
locked limits beside it and an empty build folder, rebuilt every stage to
the GDS and the hand-off views and gave **SIGNOFF PASS** (30 checks passed,
nothing pending, `record` 17 of 17, `rebuilt` 8 of 8), and every one of the
project's own checks in it passed. `rdoq` rebuilt release 1.2's netlist
(`486bb76c...`) and final DEF (`1906869b...`); `rdoq4` rebuilt its record
run's (`c9addf0f...`, `7db727e5...`; record run `make signoff CONFIG=rdoq4
SIGNOFF_ARGS=--record THREADS=8` on `f59a16c`, `runs/rdoq4_closure.rst`).
Later commits change records, documents, the DRC window and correlation
scripts and the make rule that lists the DRC draws, none of them a step of
the layout or of `make signoff`.

**Release 1.2** (commit `e16a329`). Release 1.2 is a new full
layout for less power, in the same outline and with the same function,
clock, pin edges, pin order and macro placement as release 1.1: every macro
clock pin and twelve register groups run behind clock gates, the tree step
drives the macros' gates from the tree, and the floorplan places the 83
coefficient pins on the notch edges, so the pin ECO of release 1.1 is gone.
`make signoff SIGNOFF_ARGS=--release`, run from a clean checkout of that
commit with the locked limits beside it, rebuilt every stage to the GDS and
the hand-off views and gave **SIGNOFF PASS**, and every one of the
project's own checks in it passed (`runs/release_1.2.rst`). Power at
sign-off's workload fell from 114.1 to 53.3 mW, the standard cells' share
from 10.96 to 7.84 mW (-28.5%), and leakage at SS 100 C from 4.60 to
4.08 mW. Release 1.1 (`51abc03`, `runs/release_1.1.rst`) and release 1.0
(`875840e`, `runs/release_1.0.rst`) signed off the layout before it.

The RTL is frozen: a change needs a reason from a report, a review finding or a
failing test. The clock gates came from the power report
(`runs/power_baseline.rst`, commit `d761d2e`). The outline is the frozen
231.12 um bounding square of the L (53,416.5 um2, the die-area goal).

## Configurations

One RTL builds two configurations, chosen by `CONFIG` on every make target
(`tools/README.rst` names the tools behind each step):

| Configuration | Lanes, macros | Outline | Sign-off | Status |
|---|---|---|---|---|
| `rdoq` (default) | 3, 17 | 231.12 um square less its north-east quarter | `signoff/rdoq.toml` | release 1.2, signed off at `e16a329` and again in release 1.3 at `3d37843` |
| `rdoq4` | 4, 20 | 255.96 um square less its north-east quarter | `signoff/rdoq4.toml` | release 1.3, signed off at `3d37843` |

`rdoq` is still release 1.2, not only equivalent to it. Rebuilt from
scratch in a separate folder on the files of `fa8c01a`, of `4ce5219` and
of `f59a16c` (after the last change to a shared file of the layout), it
gives release 1.2's netlist (sha256 `486bb76c...`) and final DEF
(`1906869b...`), and sign-off's `rebuilt` check passes on the views built
from it, equal byte for byte to the committed ones. Settings fitted on `rdoq4` live in its own
files (`mk/config_rdoq4.mk`, `flow/rdoq4.mk`), and its views take their own
names.

**rdoq4: closure** (`runs/rdoq4_closure.rst`; first pass in
`runs/rdoq4_first_full_pass.rst`). In the first pass's outline, now a
locked goal (die area at most 65,515.6 um2), and with its pin edges and
order, the closure layout routes with no global-route overflow and an
empty marker report, and signs off at every target below. What changed,
all under settings that only `rdoq4` gives (`flow/rdoq4.mk`,
`mk/config_rdoq4.mk`, `signoff/rdoq4.toml`): the straddling stack stands on
its pin face, the bank channel is 4 um wider, global placement pads each
cell by a site and packs less densely, placement ends with a setup repair,
the setup margin is 9 ps, and `rst_n` is timed from the clock's edge at
the pin (the specification's Timing section, Reset bound), which moved
`rst_n` to `dec_valid` from +6.7 to +178.8 ps. `rdoq` keeps the stricter
reading of that bound, which counts the clock's mean arrival at the launch
too and which release 1.2 meets, until its next rebuild.

## Targets and results

The table is `rdoq`'s. Routed figures come from the release 1.2 runs (`make signoff
SIGNOFF_ARGS=--record` on `30d846b`, and `--release` on `e16a329`, which
rebuilt the same final DEF), at SS, 0.63 V, 100 C with 5% OCV and hold also
at FF. Bench figures come from the same runs. Setup and hold slacks are
estimates in both configurations, because the SRAM macros' only timing view is
typical (`tt_1.0_25.0`) and serves the SS and FF corners with a 10% derate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz, setup uncertainty 30 ps | setup slack +17.6 ps at SS (+118.2 TT, +171.5 FF), TNS 0; an estimate, see below | sign-off, routed |
| Hold | uncertainty 8 ps, SS and FF | +8.5 ps at FF, +19.1 at TT, +30.8 at SS, TNS 0; an estimate, see below | sign-off, routed |
| Clock skew | at most 80 ps over flops and macro pins | 46.1 ps (sign-off); 55.6 ps SS, 38.8 ps FF (clock judge) | sign-off and clock judge, routed |
| Insertion delay | at most 350 ps | 321.3 ps latest at SS, 210.3 ps at FF | clock judge on sign-off's parasitics |
| Port registers | within 50 ps of the clock's mean | 9.9 ps (clock judge), 26.4 ps (sign-off) | clock judge, sign-off |
| Hold buffers | under 10% of cell area | 1.74% (3,529 cells) | clock judge |
| SLVT share | at most 32% of cells | 12.7% | clock judge |
| Static IR drop | at most 3% a rail | 0.68% VDD, 0.55% VSS at 53.3 mW | sign-off, routed |
| Power at sign-off's workload, TT | at most 106.6 mW; standard cells at most 9.87 mW (10% below release 1.1) | 53.3 mW; standard cells 7.84 mW (release 1.1: 114.1 and 10.96) | sign-off power; `make power-report` |
| Leakage at SS, 100 C | no higher than release 1.1's 4.60 mW | 4.08 mW | `make power-report` |
| Sustained rate | at most 72 cycles per 8x8 block | 68 | sign-off bench |
| Latency, last beat to record | at most 120 cycles | 108 | sign-off bench; `runs/admission.rst` |
| Starting utilization | 54% | 53.5% of the L | `make floorplan` |
| Die area (goal from the freeze) | at most 53,416.5 um2 | 53,416.5 um2 | sign-off goals |
| Scan chains | at most 300 flops | 64 chains, 15,341 flops (6 reset synchronizer stages left out), all 64 shift clean on the final netlist | `make scan-shift` |
| Coverage | 90% of lines and branches | 99.6% lines, 99.4% branches | sign-off coverage |
| Cells | planned 50,000 (estimate) | 104,179 synthesized with three lanes | sign-off design; runs/trial_synthesis.rst |
| DRC, routing | no marker beyond a stock block's | 0 and 0; the router's own report at the notch pins is empty; DRC 0 on each of 22 draws, which together covered 375 of the 576 windows (374 of the L's 432) | sign-off, routed; `signoff run --only drc --seed N` |

**Open.** Sign-off's DRC samples windows (22 draws covered 374 of the L's 432 windows, and 58 were never drawn). Mutant survivor 96
(the kernel's clock gate held open while idle) changes no port, so only the
separate gate bench (`make gate-bench`) catches it. The hand-off SDC counts
output delays from its reference register in a way that is kind to the
pipe's outputs; the path classes time them under the stricter reading too,
and none misses. The flop skew rose from 30.6 to 46.1 ps (sign-off) with the
gated macro clocks, and the residual inputs' hold slack at FF fell to
+8.6 ps. The hold margin of the flow covers the largest optimism seen on
this layout by 0.7 ps. `runs/release_1.2.rst` lists the rest.

### rdoq4

Routed figures come from rdoq4's record run (`make signoff CONFIG=rdoq4
SIGNOFF_ARGS=--record THREADS=8` on `f59a16c`, `runs/rdoq4_closure.rst`)
at SS, 0.63 V, 100 C with 5% OCV, hold also at TT and FF; placed figures
from the same build's placement stage.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz, setup uncertainty 30 ps | setup slack +18.1 ps at SS (+209.9 TT, +261.4 FF), TNS 0; an estimate, see below | sign-off, routed |
| Hold | uncertainty 8 ps, SS, TT and FF | +3.4 ps at FF, +14.6 at TT, +26.3 at SS, TNS 0; an estimate, see below | sign-off, routed |
| Placement | WNS within about 5% of the period at SS before the tree | WNS 0, TNS 0 in sign-off's reading (scan flops, clock gates, OCV, uncertainty) | `make place`, `place-classes` |
| Global route | no overflow | none; router markers 0 | route step |
| Reset bound | `rst_n` to `dec_valid` within 450 ps of the pin (specification, Reset bound) | 271.2 ps, slack +178.8 ps at SS | sign-off; `make path-classes` |
| Clock skew | at most 80 ps over flops and the 28 macro clock pins, SS and FF | 41.0 ps SS, 27.8 ps FF (clock judge); 31.8 ps (sign-off) | clock judge on sign-off's parasitics |
| Insertion delay | at most 350 ps, SS and FF | 320.8 ps at SS, 210.1 ps at FF | clock judge |
| Port registers | within 50 ps of the clock's mean | 15.9 ps SS, 11.6 ps FF (clock judge); 18.6 ps (sign-off) | clock judge, sign-off |
| Hold buffers | under 10% of cell area | 2.41% (6,254 cells) | clock judge |
| SLVT share | at most 32% of cells | 15.1% | clock judge |
| Static IR drop | at most 3% a rail, on sign-off's workload and on the pipe window | workload 1.02% VDD, 0.76% VSS at 62.2 mW; pipe window 1.14% VDD, 1.14% VSS at 128.3 mW | sign-off; `make pipe-power` |
| Sustained rate | at most 72 cycles per 8x8 block | 68 | sign-off bench |
| Latency | at most 120 cycles | 108 | sign-off bench |
| Die area (goal) | at most 65,515.6 um2 | 65,515.5 um2 | sign-off goals |
| Scan chains | at most 300 flops, all shifting clean on the final netlist | 80 chains, 19,744 flops, at most 263 a chain, all 80 shift clean | `make scan-shift`, `check-floorplan-final` |
| Coverage | 90% of lines and branches | 99.6% lines, 99.4% branches | sign-off coverage |
| Mutants | sign-off's bars (85% all, 70% control) | 30 of 30; control 19 of 20 by the design's own bench, which a release counts (20 of 20 with the gate bench) | sign-off mutants |
| Cells | sign-off's ceiling of 150,000 (plan: 100,000, an estimate) | 135,860 synthesized; 150,268 placed | sign-off size and placement |
| DRC | no marker beyond a stock block's | 0 in the record run; 0 on each of 15 further draws, which together covered 449 of the L's 507 windows (58 never drawn, listed in `runs/rdoq4_drc_undrawn.tsv`); router markers 0 | sign-off drc, `signoff run --only drc --seed N` |

**Open for rdoq4.** 58 of the L's 507 DRC windows were in no draw of 15, so sign-off's DRC has not checked them (`runs/rdoq4_drc_undrawn.tsv`; 8 on the west edge, 2 on the south edge and 5 on the notch's west edge among them); the router's marker report over the whole die is empty. The hold margin
of 13 ps does not cover the largest hold optimism found on this layout:
18.1 ps at FF on a scan input behind the front end's gated clock branch
(it passed sign-off at +3.4 ps), which the correlation script's endpoint
table left out until it timed the estimate at each extracted endpoint by
name; the margin, or the clock wire estimate, follows it before the next
rebuild. The static drop on the workload
rose from 0.68% to 1.02% of VDD against the first pass; its worst points
are leaf clock buffers on short row ends against the lanes' register-file
stacks, and the rise is not traced. The
hand-off Liberty check compares the resets' paths to the outputs by their
arcs, not by slack. Mutant survivor 97 (the kernel's clock gate held open)
is caught only by the gate bench.

## Hand-off views

`make handoff` writes the routed database, DEF, GDS, netlist with scan, one
SPEF a corner, a late and an early Liberty model a corner (with sign-off's
derates, read with `-max` and `-min`), one SDC a mode, the abstract (the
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
its self-test (`make ci-rdoq4`). It took 7 minutes on the machine's 15 cores
on a clean clone of `e1d578e` with an empty `HOME` (12 minutes on seven
cores, by CPU affinity, on `29fe98f`).

`make signoff` runs outside CI, in about 100 minutes on seven cores for
`rdoq` (103 minutes in the release run of `3d37843`) and three to four hours
for `rdoq4` at sign-off's two jobs (192 minutes in its release run of
`3d37843`, beside DRC draws): it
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
`stall-bench`, `power-report`, `pipe-power`; the Makefile and `mk/` list
them.

## Required tools

- `signoff`, the sign-off command (only SIGNOFF PASS is signed off)
- OpenROAD-flow-scripts with the asap7 platform (`FLOW_HOME`), OpenROAD and
  OpenSTA, Verilator, Yosys, KLayout, ImageMagick
- the synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`
