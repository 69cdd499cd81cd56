# Mangalore-BIN

Mangalore-BIN is the position-only binner of the GPU front end. It reads a
draw's index buffer over AXI, looks each vertex up in a 1,024-entry position
cache, requests missing positions from the shader cluster, snaps the returned
clip-space positions to signed 14.4 screen coordinates, sets up and culls each
triangle, tests it against a grid of up to 128 bins and writes one visibility
stream per bin. It is hardened as one flat ASAP7 macro with four 256 x 64
cache banks and four 64 x 64 corner-turn register files, and one layout
serves two speed grades: the fast grade at 1200 MHz (833.3 ps), for a memory
channel of LPDDR5X-9600, and the standard grade at the specification's
1066.7 MHz (937.5 ps), for LPDDR5X-8533. Sign-off judges the layout at each
grade in a run of its own (`signoff/mangalore_bin.toml`, `-D grade=fast` or
`-D grade=standard`).

![routed layout](runs/route.png)

The outline was frozen with the RTL at commit 3834a51: a core of
246.672 x 164.430 um in a die of 250.992 x 168.750 um (42,354.9 um2). The RTL
changed after the freeze where a review finding, a sign-off check, a failing
target or the power report gave the reason: the reset synchronisers (design
review, DR-14), the packed slot states that the rtl check's reader needed
(run 012, proved equal), the corner turn and gather for the peak rate (DR-16,
run 014), and the clock gates of release 1.1 (runs 019 and 020).

Release 1.2, the two speed grades, is in progress. Its candidate, the layout
of commit 183a762, gives **SIGNOFF PASS** in the whole sign-off run of both
grades, which wrote their figures to `runs/signoff.csv` (run 024): setup
+28.6 ps at SS and hold +12.5 ps at FF at the fast grade, +132.8 ps and
+12.5 ps at the standard grade. Its RTL mends two defects found at the ports
of the earlier candidate (run 023): a dropped position return stopped every
later draw, and a core reset during a register handshake could hand the next
access the previous one's acknowledge. The release run from a clean
checkout, the release bars of both grades, is not run yet. At the fast grade
the workload's rate falls below 0.5 at one of eight seeds (0.4995 at seed
4), which sign-off, running seed 1, does not see (run 023, listed below).

Release 1.1 is commit fca6177, at 937.5 ps only. From a clean checkout with an empty build
folder (run 021), `make release` gives **SIGNOFF PASS** for the whole run,
with 28 checks passed and six not applicable, the project's own checks pass,
and the release bars give **SIGNOFF PASS** with 29 checks passed, the record
check among them. It draws 40.35 mW on the workload
against release 1.0's 75.13 mW. Release 1.0 is commit 09acfd2 (run 018), and
stays buildable from it.

## Targets and results

Each figure names the commit and the run that gave it. Runs are recorded in
`runs/`; the bench runs are those of `design.json`. Runs 018 and 021 are the
release runs of commits 09acfd2 and fca6177 from a clean checkout, and run
019 reads release 1.0's power and cells again.

| target (specification) | limit | release 1.0 (09acfd2, run 018) | release 1.1 (fca6177, run 021) | release 1.2 candidate (183a762, run 024): fast grade; standard grade |
|---|---|---|---|---|
| core clock | 937.5 ps; release 1.2 adds a fast grade at 833.3 ps | 937.5 ps | 937.5 ps | 833.3 ps; 937.5 ps, one layout |
| setup at SS, 0.63 V, 100 C, with OCV | no violation | +35.8 ps worst on extracted wires (sign-off) | +38.0 ps (sign-off) | +28.6 ps; +132.8 ps (sign-off), no failing endpoint |
| hold at SS and FF | no violation | +13.6 ps worst at FF (sign-off) | +12.1 ps at FF (sign-off), 1.5 ps below release 1.0 (`runs/021-release.rst`) | +12.5 ps at FF; +12.5 ps at FF (sign-off) |
| power on the workload (project goal for release 1.1) | at most 50 mW | 75.13 mW (run 019 splits it by group and unit) | 40.35 mW | 43.54 mW; 40.72 mW (release 1.2 bounds the energy instead, next row) |
| energy per cycle on the workload, `power_mw * period_ns` (project goal for release 1.2) | at most 46.875 pJ at both grades | 70.43 pJ (computed from the power) | 37.83 pJ (computed from the power) | 36.28 pJ; 38.17 pJ (sign-off's goals check) |
| sustained rate, indexed-mesh workload | at least 0.5 triangles a cycle | 0.503 at seed 1 (32-bit indices 0.395, a full-grid triangle in every batch 0.355); 0.5002 to 0.5071 over seeds 1 to 8 (run 014) | 0.503 (0.395, 0.355); seeds not run again | 0.501 (0.393, 0.355), but 0.4995 at seed 4 of seeds 1 to 8 (run 023); 0.503 (0.395, 0.355), 0.5002 to 0.5071 over seeds 1 to 8 (run 023) |
| peak rate, on cache-resident single-window triangles whose lookups never meet a gather in their bank (`peak` case) | one triangle a cycle | 1.000 over a burst of 448 single-window triangles (`make peak`) | 1.000 | 1.000; 1.000 |
| latency without contention | at most 9 cycles | 8 cycles for one window, 809 fast triangles, none late (`make latency`) | 8 cycles, 809 triangles, none late | 8 cycles, 625 triangles checked, none late; 8 cycles, 809, none late |
| outline | 1.5 : 1 at 47 % starting utilization | core 246.672 x 164.430 um, 48.58 % at the floorplan, 52.10 % final (`make targets`) | same core, 47.42 % at the floorplan, 49.67 % final | same core; 49.51 % final |
| signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7, supply mesh on M8 and M9 | the same | the same |
| SLVT share | at most 28 % of cells | 3.19 % of 109,189 cells | 2.80 % of 96,532 cells | 6.23 % of 93,783 cells |
| clock insertion delay, skew | at most 350 ps, 80 ps | 273.9 ps and 15.1 ps at SS, 179.1 ps and 16.3 ps at FF (`make clock`) | 284.6 ps and 19.0 ps at SS, 184.0 ps and 20.0 ps at FF | 288.8 ps and 23.7 ps at SS, 188.6 ps and 19.0 ps at FF (one layout, the same at both grades) |
| static IR drop | at most 2 % per rail | 1.15 % VDD, 1.33 % VSS at 75.1 mW (typical-only SRAM views) | 0.69 % VDD, 0.77 % VSS at 40.4 mW | 1.04 % VDD, 0.92 % VSS at the fast grade's 43.54 mW, at two clock buffers (`runs/024-port-defects.rst`) |
| current per M9 supply pin | (no limit) | mean 2.385 mA, largest 20.1 mA (`make pin-currents`) | mean 1.281 mA, largest 5.66 mA | mean 1.382 mA, largest 5.84 mA at 43.54 mW |
| DRC, LVS | clean | clean | clean | clean; clean |
| placed cells | about 50,000 (estimate) | 109,189 standard cells (93,436 after synthesis); the estimate is corrected in `doc/plan.rst` (`make cells`) | 96,532 (88,200 after synthesis) | 93,783 (86,938 after synthesis) |
| hold buffers on scan hops (release 1.1 target) | at most 3,538 | 7,076 of 7,857 hold buffers | 319 of 1,289 | 483 of 1,655 |
| scan | 16 balanced chains, shift at 100 MHz | 16 chains of 1,330 and 1,331 flops, shifted through in the four-state simulator (`make scan-shift`) | the same, stitched again after the clock tree | the same; shifted through after the restitch (`make scan-shift`) |
| mutants caught (the sign-off bars: 26 of 30, 14 of 20 in control logic) | at least the bars | 28 of 30 and 19 of 20; survivors 4, 19 and 93 (`tb/README.rst`) | 28 of 30 and 20 of 20; survivors 4 and 19 | 28 of 30 and 20 of 20 at the fast grade; survivors 4 and 19 |
| CI time | about 20 minutes | 14 min 15 s in a fresh clone (83976c4) | 18 min 21 s in a fresh clone of fca6177, beside the release run's sign-off (`runs/README.rst`) | 10 min 37 s in a fresh clone of 6f3744e, with nothing else running (`runs/README.rst`) |

## Status

Release 1.2 candidate (run 024, the layout of 183a762): the whole sign-off
run of each grade passed every check, with `--record`, and the project's
scan shift, targets and clock checks and its four-state, latency, peak,
relock and macro clock simulations at both periods passed. The energy per
cycle of at most 46.875 pJ is a goal of the project's sign-off
configuration, and the goals check passed at both grades. `signoff/pending`
is empty. Release 1.1 closed in run 021.

Open or not judged:

- the release run of release 1.2 from a clean checkout, the release bars of
  both grades against the record of run 024, is not run yet;
- **miss at the fast grade:** the workload rate is 0.501 at seed 1, which
  sign-off runs, but 0.4995 at seed 4, below the specification's 0.5; seeds
  1 to 8 give 0.4995 to 0.5069 at 833.3 ps and 0.5002 to 0.5071 at 937.5 ps
  (run 023, Workload seeds); the means over the seeds, 0.5026 and 0.5032,
  differ less than the seeds do, so the margin is about zero at both
  grades;
- sign-off's bench, a two-state simulation, catches the late tag reader
  (`tests/faults/late_tag_read.patch`) only by the rates of the workload and
  peak runs; the four-state simulator stops it on the watchdog (run 023);
- hold at FF is +12.5 ps at both grades, on a scan input path, and flat
  timing in a top was 4 to 6 ps worse than a block alone on this kit;
- the static drop is 1.04 % on `VDD` and 0.92 % on `VSS` at the fast grade,
  against the earlier candidate's 0.70 % and 0.78 % on the same grid, with
  the worst points at two clock buffers (run 024);
- after a core reset the register port can acknowledge a held request
  again, so a requester that takes a low of `reg_ack` seen before it lowers
  `reg_req` as the end of the handshake can take that acknowledge for its
  next request (a probe in run 024); the specification now requires the
  low after the first `cfg_clk` edge that finds `reg_req` low;
- the 2,048 slot states of the position cache stay on the free-running clock
  (about 2.5 mW), because gates in the RTL slowed its simulation five- to
  ninefold (run 020);
- the power and drop figures rest on the typical-only SRAM views and are
  estimates; sign-off adds the specification's macro figures as a fixed
  12.80 mW at both grades, and scaled to 1200 MHz they would make the fast
  grade 45.14 mW and 37.62 pJ a cycle (run 024); current density in the
  supply grid is not judged;
- a generated M8 and M9 top mesh reaches none of the block's 90 M9 supply
  straps (run 011); Pad straps over the block with a grid of the block
  instance join all 90 in `make views-check`, but the drop in the top's grid
  is not measured, and the timing models' clock-to-output arcs are nominal
  (see `doc/integration.rst`);
- mutants 4 and 19 survive, and `tb/README.rst` gives the reason why no port
  shows them; mutant 0 is caught only because the case `relock_second` uses
  its slot (run 017);
- the scan ports keep their functional budget of 234 ps at both grades,
  which the specification does not give (`doc/plan.rst`, Port budgets).

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, cases up to date and the bench with coverage and mutants through sign-off's function checks at the fast grade and the bench at the standard grade, side by side with synthesis, placement with its checks, equivalence of the placed netlist with the RTL and the early sign-off checks of the placed design at the fast grade |
| `make` | synthesis, layout to GDS (with the post-route ECO stage), the clock report and the block's views into `build/` |
| `make handoff` | the hand-off files into `build/handoff/` (below), with the stand-alone constraints timed back against the block's own timing |
| `make views-check` | the abstract and the timing models read into a small top, timed at SS and FF against the block's own boundary timing |
| `make model` | the protocol models of the position cache (outside CI, about three minutes) |
| `make signoff` | the layout rebuilt to GDS, the whole sign-off run of the fast grade and then of the standard grade, and the project's own checks, the simulations at both periods (`doc/verification.rst`); `SIGNOFF_ARGS=--record` renews both grades' rows of `runs/signoff.csv` |
| `make release` | the layout rebuilt to GDS, the release bars of the fast and then the standard grade, which compare with the record that the candidate's whole runs wrote, the own checks and `make handoff`, on the same build |
| `make cells` | cells by kind after synthesis and in the final layout |
| `make path-classes` | setup paths at the slow corner by class (unit, port group, macro, clock gate), on the final layout or on another stage (`PATHS_STAGE`, `PATHS_WIRES=global_routing`) |
| `make power-groups` | the power of a whole sign-off run by cell group and by unit, with free-running and gated flops apart (Verification, section Power by group) |
| `make pin-currents` | the current through each M9 supply pin of `VDD` and `VSS` from the static drop analysis of a whole sign-off run (Verification, section Current per supply pin) |

## Hand-off files

`make handoff` writes these from the final layout into `build/handoff/`, with
a `README.txt` that describes them. None of them is committed. The files of
release 1.1 are listed with their sizes and checksums in
`runs/021-release.rst`, and those of release 1.0 in `runs/018-release.rst`.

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
