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
246.672 x 164.430 um in a die of 250.992 x 168.750 um (42,354.9 um2).

The block is **not signed off**. It is placed with setup met at the slow
corner; the clock tree, routing, GDS and a whole sign-off run are the next
work, and the open items stand in `signoff/pending`.

## Targets and results

Each figure names the commit and the run that gave it. Runs are recorded in
`runs/`; the bench runs are those of `design.json`.

| target (specification) | limit | measured | commit, run |
|---|---|---|---|
| core clock | 937.5 ps | 937.5 ps in every run | all |
| setup at SS, 0.63 V, 100 C, OCV, after placement | no violation | +36.6 ps worst, 0 TNS (ideal clocks, placement parasitics) | 3834a51, run 003 |
| setup and hold, extracted, SS and FF | no violation | not yet routed | open |
| sustained rate, indexed-mesh workload | at least 0.5 triangles a cycle | 0.504 (32-bit indices 0.393, a full-grid triangle in every batch 0.356) | 3834a51, bench runs `workload`, `workload32`, `full_grid` |
| latency without contention | at most 9 cycles | 8 cycles for one window, 9 for two, 11 for four (one per extra window): 27 fast triangles, none late | bench run `latency`, `make latency` |
| outline | 1.5 : 1 at 47 % starting utilization | 246.7 x 164.4 um, 47.4 % with taps | 3834a51, run 003 |
| signal layers | M1 to M7 | M1 to M7 (placed-design check) | 3834a51, run 003 |
| SLVT share | at most 28 % of cells | 6.6 % after placement | 3834a51, run 003 |
| clock insertion delay, skew | at most 350 ps, 80 ps | no tree yet | open |
| static IR drop | at most 2 % per rail | not analysed yet | open |
| placed cells | about 50,000 (estimate) | 94,052; the estimate is corrected in `doc/plan.rst` | 3834a51, run 003 |
| scan | 16 balanced chains | 16 chains of 1,331 and 1,332 flops, shifted through in the four-state simulator | 3834a51, run 003, `make scan-shift` |

## Status

Closed: the RTL of every unit, the protocol models of the position cache, the
reference model and its cases, the testbench with all eleven runs passing
(99.6 % of lines and 98.5 % of branches covered), the workload's rate,
constraints for both modes, synthesis, and placement with setup met and the
floorplan and scan checks passing.

Open: the clock tree, routing, GDS, power and IR drop, and the whole sign-off
run.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, cases up to date, the bench through sign-off's function checks, synthesis, placement with its checks, equivalence of the placed netlist with the RTL, and the early sign-off checks of the placed design |
| `make` | synthesis and placement into `build/` |
| `make views` | the block's abstract LEF and its Liberty models at the slow and fast corners, from the final layout, in `build/layout` |
| `make model` | the protocol models of the position cache (outside CI, about three minutes) |
| `make signoff` | the whole sign-off run |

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
- `doc/cache_protocol.rst`: the protocol models and what they decided
- `doc/design_review.rst`: the review's findings and what covers each
- `tb/README.rst`, `tests/cases/README.rst`, `tools/README.rst`, `runs/README.rst`
