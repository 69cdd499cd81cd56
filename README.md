# Mangalore-BIN

Mangalore-BIN is the position-only binner of the GPU front end. It reads a
draw's index buffer over AXI, looks each vertex up in a 1,024-entry position
cache, requests missing positions from the shader cluster, snaps the returned
clip-space positions to signed 14.4 screen coordinates, sets up and culls each
triangle, tests it against a grid of up to 128 bins and writes one visibility
stream per bin. It is hardened as one flat ASAP7 macro at 1066.7 MHz
(937.5 ps) with four 256 x 64 cache banks and four 64 x 64 corner-turn
register files.

![placed layout](runs/place.png)

The RTL was frozen at commit 3834a51, and the outline with it: a core of
246.672 x 164.430 um in a die of 250.992 x 168.750 um (42,354.9 um2). Its reset
synchronisers changed after the freeze (design review, DR-14).

The block is **not signed off**: the latest whole sign-off run (run 009)
passed 27 checks and left the rtl check open (see Status).

## Targets and results

Each figure names the commit and the run that gave it. Runs are recorded in
`runs/`; the bench runs are those of `design.json`.

| target (specification) | limit | measured | commit, run |
|---|---|---|---|
| core clock | 937.5 ps | 937.5 ps in every run | all |
| setup at SS, 0.63 V, 100 C, with OCV | no violation | +28.5 ps worst on extracted wires (sign-off) | a269fbe, run 009 |
| hold at SS and FF | no violation | +12.7 ps worst at FF (sign-off) | a269fbe, run 009 |
| sustained rate, indexed-mesh workload | at least 0.5 triangles a cycle | 0.504 (32-bit indices 0.393, a full-grid triangle in every batch 0.356); 0.4996 to 0.5071 over seeds 1 to 8, below 0.5 at seed 7 | a269fbe, run 009 (bench runs `workload`, `workload32`, `full_grid`); 03646ae, run 013 (seeds) |
| peak rate | one triangle a cycle | 0.941: 4 cycles lost in every batch of 64 at the corner turn and the gather | 03646ae, run 013 (bench run `peak`, `make peak`) |
| latency without contention | at most 9 cycles | 8 cycles for one window, 9 for two, 11 for four (one per extra window): 564 fast triangles over all runs, none late | a269fbe, bench runs `latency` and `review`, `make latency` |
| outline | 1.5 : 1 at 47 % starting utilization | core 246.672 x 164.430 um, 47.51 % at the floorplan, 51.0 % final | a269fbe, run 009, `make targets` |
| signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7, supply mesh on M8 and M9 | a269fbe, run 009 |
| SLVT share | at most 28 % of cells | 3.60 % of 104,425 cells | a269fbe, run 009, `make targets` |
| clock insertion delay, skew | at most 350 ps, 80 ps | 275.6 ps and 14.7 ps at SS, 178.6 ps and 14.6 ps at FF | a269fbe, run 009, `make clock` |
| static IR drop | at most 2 % per rail | 1.07 % VDD, 1.33 % VSS (an estimate, the SRAM views are typical only) | a269fbe, run 009 |
| DRC, LVS | clean | clean | a269fbe, run 009 |
| placed cells | about 50,000 (estimate) | 104,425 with buffers and the clock tree; the estimate is corrected in `doc/plan.rst` | a269fbe, run 009 |
| scan | 16 balanced chains, shift at 100 MHz | 16 chains of 1,329 and 1,330 flops, shifted through in the four-state simulator | a269fbe, run 009, `make scan-shift` |

## Status

The whole sign-off of run 009 passes 27 checks of function, logic, timing,
layout and the decks, and the project's own checks pass on the same build.
One check is open, in `signoff/pending`:

- the rtl check, whose SystemVerilog reader was killed at the machine's
  memory limit (47 GB) inside the whole run, and whose plain Verilog reader
  cannot read unpacked array ports. Run alone, the reader finished in about
  35 minutes with an 11.7 GB netlist of the RTL, and the check had not
  finished reading it when it was stopped; it needs a run of its own of over
  an hour. The flow's own proof of the placed netlist against the RTL, and
  sign-off's equiv check of the final netlist against the synthesized one,
  pass meanwhile.

Two rate targets are not met by the RTL (run 013): the peak rate is 0.941
triangles a cycle against one, so the project's `peak` check fails, and the
workload's rate falls below 0.5 at one seed of eight.

The block is therefore not signed off. The power and drop figures rest on the
typical-only SRAM views and are estimates.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, cases up to date and the bench with coverage and mutants through sign-off's function checks, side by side with synthesis, placement with its checks, equivalence of the placed netlist with the RTL and the early sign-off checks of the placed design |
| `make` | synthesis, layout to GDS (with the post-route ECO stage), the clock report and the block's views into `build/` |
| `make handoff` | the hand-off files into `build/handoff/` (below), with the stand-alone constraints timed back against the block's own timing |
| `make views-check` | the abstract and the timing models read into a small top, timed at SS and FF against the block's own boundary timing |
| `make model` | the protocol models of the position cache (outside CI, about three minutes) |
| `make signoff` | the layout rebuilt to GDS, the whole sign-off run and the project's own checks (`doc/verification.rst`); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make release` | `make signoff`, then the sign-off command's release bars on the same build |
| `make cells` | cells by kind after synthesis and in the final layout |

## Hand-off files

`make handoff` writes these from the final layout into `build/handoff/`, with
a `README.txt` that describes them. None of them is committed.

| file | contents |
|---|---|
| `mangalore_bin.gds` | the layout; the SRAM macros are abstracts without layout, which the top merges |
| `mangalore_bin.lef` | the abstract, with the supply pins on M9 |
| `mangalore_bin_ss.lib`, `mangalore_bin_ff.lib` | timing models at SS and FF, functional mode |
| `mangalore_bin.v`, `mangalore_bin_pg.v` | the final netlist, plain and with supply pins |
| `mangalore_bin.spef` | the extracted parasitics, which serve both corners (the kit has one extraction model) |
| `mangalore_bin_func_ss.sdc` and the like | stand-alone constraints for each mode (`func`, `shift`) and corner |

The project needs the installed `signoff` command, which is the project's
sign-off, and the flow's tools listed with their versions in
`tools/README.rst`, with Verilator, rumur, KLayout and Python 3.11 with pytest.
`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.

## Documents

- `doc/specification.rst`: the function, bit for bit
- `doc/interface.rst`: ports and registers
- `doc/units.rst`: units and their interfaces
- `doc/plan.rst`: size, outline, floorplan, clocks, scan and power grid
- `doc/integration.rst`: outline, pins, clocks, resets, port budgets, supply and rates for the GPU top
- `doc/cache_protocol.rst`: the protocol models and what they decided
- `doc/design_review.rst`: the review's findings and what covers each
- `tb/README.rst`, `tests/cases/README.rst`, `tools/README.rst`, `runs/README.rst`
