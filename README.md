# Darjeeling-RDOQ

Darjeeling-RDOQ is the AV1 transform-type and trellis quantization engine of
one encoder pipe. It takes 4x4 and 8x8 residual blocks, runs three candidate
transform types side by side through the AV1 forward transform, a hard
quantizer and a two-state level trellis, and sends the cheapest candidate's
levels to the entropy coder and its dequantized coefficients to
reconstruction, with a 48-bit decision record. It is built in ASAP7 at 1.0 GHz
as one flat level with 17 SRAM macros in an L-shaped outline whose north-east
quarter is left to reconstruction.

![Routed layout](doc/rdoq_layout.png)

The picture of the routed layout is drawn by `make picture doc-picture` from
the final DEF of release 1.0; release 1.1 changes only the coefficient pins
at the notch edges (`runs/release_1.1_notch.png`).

**Status: release 1.1** (commit `51abc03`). `make signoff
SIGNOFF_ARGS=--release`, run from a clean checkout of that commit with the
locked limits beside it, rebuilt the release 1.0 layout, the metal-only ECO
that extends the 83 coefficient pins to the notch edges (`make eco`) and the
hand-off views, and gave **SIGNOFF PASS** (31 checks passed, nothing
pending; `frozen` judged the ECO: no cell added, moved, resized or removed,
and only the pin shapes on M4 to M7 changed), and every one of the project's
own checks in it passed (`runs/release_1.1.rst`). Release 1.0 (`875840e`,
`runs/release_1.0.rst`) signed off the same routed layout. The RTL is
frozen: a change needs a reason from a report, a review finding or a failing
test. The two changes since the freeze came from the synthesis log
(`03c8774`, padded lane inputs of the rate crossbar) and from the rtl
check's pairing (`c9f4a30`, the corner stage's one-bit lane arrays packed),
and both left the netlist unchanged. The outline is the frozen 231.12 um
bounding square of the L (53,416.5 um2, the die-area goal).

## Targets and results

Routed figures come from the release 1.1 run (`make signoff
SIGNOFF_ARGS=--release` on `51abc03`), at SS, 0.63 V, 100 C with 5% OCV and
hold also at FF. Bench figures come from the same run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz, setup uncertainty 30 ps | setup slack +16.9 ps at SS (+136.1 TT, +189.1 FF), TNS 0 | sign-off, routed |
| Hold | uncertainty 8 ps, SS and FF | +10.2 ps at FF, +18.0 at TT, +26.0 at SS, TNS 0 | sign-off, routed |
| Clock skew | at most 80 ps over flops and macro pins | 30.6 ps (sign-off); 41.0 ps SS, 33.7 ps FF (clock judge) | sign-off and clock judge, routed |
| Insertion delay | at most 350 ps | 300.7 ps latest at SS, 198.2 ps at FF | clock judge on sign-off's parasitics |
| Port registers | within 50 ps of the clock's mean | 11.0 ps | clock judge |
| Hold buffers | under 10% of cell area | 2.09% | clock judge |
| SLVT share | at most 32% of cells | 20.1% | clock judge |
| Static IR drop | at most 3% a rail | 1.39% VDD, 1.32% VSS at 114.1 mW | sign-off, routed |
| Sustained rate | at most 72 cycles per 8x8 block | 68 | sign-off bench |
| Latency, last beat to record | at most 120 cycles | 108 (108 to 109 over seeds 1 to 16) | sign-off bench; `runs/admission.rst` |
| Starting utilization | 54% | 53.5% of the L | `make floorplan` |
| Die area (goal from the freeze) | at most 53,416.5 um2 | 53,416.5 um2 | sign-off goals |
| Scan chains | at most 300 flops | 64 chains, 15,341 flops, all 64 shift clean on the final netlist | `make scan-shift` |
| Coverage | 90% of lines and branches | 99.6% lines, 99.5% branches | sign-off coverage |
| Cells | planned 50,000 (estimate) | 103,831 synthesized with three lanes | `make synth`, runs/trial_synthesis.rst |
| DRC, routing | no marker beyond a stock block's | 0 and 0; DRC on 116 of the die's 576 windows (the default draw), and 0 on each of 21 further draws, which together covered 370 of the 576 windows | sign-off, routed; `signoff run --only drc --seed N` |

**Open.** Sign-off's DRC samples windows: 22 draws covered 370 of the 576,
and 63 windows of the L were never drawn. Mutant survivor 96 (the kernel's
clock gate held open while idle) changes no port, so only the separate gate
bench (`make gate-bench`) catches it. The hand-off SDC counts output delays
from its reference register in a way that is optimistic for the pipe's
outputs by up to 34.5 ps at SS. `runs/release_1.1.rst` lists the rest.

## Hand-off views

`make handoff` writes the routed database, DEF, GDS, netlist with scan, one
SPEF a corner, a late and an early Liberty model a corner (with sign-off's
derates, read with `-max` and `-min`), one SDC a mode, the abstract (the
notch open, the L's corners in its header) and the macro clock-arrival table
into `build/rdoq/handoff`. The small text views are committed in `views/`
and sign-off compares them with the rebuilt ones; `doc/integration.rst`
gives their sizes and how the pipe uses them. `make pin-trial` routes a
small top to every coefficient pin of the abstract.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the engine, one module per file (`rdoq` is the top) |
| `model/`, `tb/`, `tests/cases/` | the reference model, the self-checking testbench and its inputs |
| `constraints/` | one SDC for each mode (`func`, `shift`) |
| `flow/` | the layout flow's settings and hooks: outline, pins, macros, grid, taps, scan, placement |
| `scripts/` | checks of the project's own: floorplan and scan rules, placement checks, density, drop estimate, picture |
| `tools/` | everything that names a particular tool; see `tools/README.rst` |
| `signoff/` | sign-off configuration and the locked limits |
| `mk/` | make rules of the hand-off views, path classes and parasitic correlation |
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
their self-test, every bench run in the four-state simulator, and the
kernel clock-gate bench with its self-test. It takes
about 10 minutes on 15 cores.

`make signoff` runs outside CI, in about 95 minutes on 15 cores: it
rebuilds every stage to the GDS, the ECO stage and the hand-off views, and
then runs every part even after a failure: the shift simulation through
every chain of the final netlist, the four-state bench runs, the kernel
clock-gate bench with its self-test, the whole sign-off
(`SIGNOFF_ARGS=--record` writes runs/signoff.csv), the clock judge on
sign-off's parasitics (insertion, skew, port registers, hold-buffer area,
SLVT share) with its self-test, the floorplan rules on the released DEF with
theirs, the abstract and Liberty checks with theirs, the pin-access trial,
and the path classes (`make path-classes`). A trial layout in another
folder is judged with `signoff run signoff/rdoq.toml -D build=FOLDER`.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `final`,
`eco`, `equiv`, `early`, `picture`, `notch-picture`, `check-floorplan`,
`square-density`, `ir-estimate`, `four-state`, `gate-bench`, `scan-shift`,
`clock-check`, `check-floorplan-final`, `handoff`, `views`, `pin-trial`,
`pin-trial-1.0`, `path-classes`, `rc-compare`, `drc-windows`; the Makefile
and `mk/` list them.

## Required tools

- `signoff`, the sign-off command (only SIGNOFF PASS is signed off)
- OpenROAD-flow-scripts with the asap7 platform (`FLOW_HOME`), OpenROAD and
  OpenSTA, Verilator, Yosys, KLayout, ImageMagick
- the synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`
