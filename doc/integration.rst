Mangalore-BIN integration
=========================

``mangalore_bin`` is one flat ASAP7 hard macro with four ``fakeram_256x64``
cache banks and four ``fakeregfile_64x64`` corner-turn register files inside.
It has two speed grades on one layout: ``clk`` at 833.3 ps (1200 MHz) for
the fast grade and at 937.5 ps (1066.7 MHz) for the standard grade, and
``cfg_clk`` at 5.0 ns in both. Every port of an interface is registered at
the block edge.

A top that runs the block at 1200 MHz, beside an LPDDR5X-9600 channel, takes
the fast grade's constraints, ``mangalore_bin_func_fast_ss.sdc`` and
``mangalore_bin_func_fast_ff.sdc``; a top at 1066.7 MHz takes the standard
grade's, ``mangalore_bin_func_standard_*.sdc``. The external port delays are
the same in both; only the period and the bounds of the crossings and resets
differ. The Liberty models, the abstract, the netlists and the parasitics
serve both grades, since they carry no period. The function,
ports and registers are defined in the Mangalore-BIN specification and the
Mangalore-BIN interface description.

Every measured figure names the run that made it.

Outline
-------

The outline was fixed with the RTL at commit 3834a51 and does not change
between runs. The origin is the lower-left corner of the die.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - die
     - 250.992 x 168.750 um (42,354.9 um2)
   * - core
     - 246.672 x 164.430 um, inset by 2.16 um on every side
   * - rows
     - 609 rows of 0.27 um, sites of 0.054 um

Pins
----

The block has 817 signal pins. Pins on the north and south edges are
0.024 x 0.084 um shapes on M5, and pins on the east and west edges are
0.084 x 0.024 um shapes on M4. Neighbouring pins are at least 0.096 um apart,
two routing tracks. ``clk`` and the scan pins have fixed places. The other
pins are placed by the flow inside the span of their group, so their exact
positions are taken from the abstract LEF of the release.

.. list-table:: Pins by edge (run 018)
   :header-rows: 1

   * - edge
     - ports
     - layer
     - span (um)
     - pins
   * - south
     - ``clk``
     - M5
     - x = 2.988
     - 1
   * - south
     - ``reg_*``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``, ``test_mode``,
       ``scan_en``
     - M5
     - x = 5.004 to 53.388
     - 84
   * - south
     - ``draw_*``
     - M5
     - x = 118.668 to 201.516
     - 130
   * - west
     - ``vreq_*``, ``pret_*``
     - M4
     - y = 2.220 to 164.940
     - 186
   * - east
     - ``m_axi_*``
     - M4
     - y = 3.372 to 129.612
     - 384
   * - north
     - ``scan_in[i]``, ``scan_out[i]``
     - M5
     - x = 6.012 to 244.956, one pair about every 15.4 um
     - 32

``scan_in[i]`` lies west of ``scan_out[i]``, and the pairs run from chain 0
at the west end to chain 15 at the east end. The supply pins are described
under Supply.

Layers
------

.. list-table::
   :header-rows: 1

   * - layer
     - use inside the block
   * - M1
     - cell pins, supply rails
   * - M2
     - supply rails, signals
   * - M3, M4
     - signals
   * - M5
     - signals, supply straps
   * - M6, M7
     - signals, supply straps, the upper levels of the clock tree
   * - M8, M9
     - supply mesh of 1.6 um straps at a 5.4 um pitch for each net

The SRAM macros use M1 to M4 inside their outlines, and the supply straps on
M5 to M7 are denser over them. No signal is routed above M7 inside the block,
and the top routes no signal across it. The abstract LEF obstructs M1 to M9
and the implant layers over the whole die (run 018), so the
top's router treats the block as a full blockage on every layer and reaches
it only at its pins. The top's supply grid meets the block at the M9 straps.

Clocks
------

``clk`` enters at the south-west corner of the south edge, where the GPU clock
spine ends. A balanced tree built from the pin drives every register and the
clock pins of all eight macros, so the top balances its own tree against the
insertion delay below. The delay is midway between the early and the late
arrival at each sink, on extracted wires, so the derates cancel.

.. list-table:: Insertion delay of ``clk``
   :header-rows: 1

   * - corner
     - insertion delay (ps)
     - skew (ps)
     - mean (ps)
   * - SS, 0.63 V, 100 C
     - 265.2 to 288.8
     - 23.7
     - 277.2
   * - FF, 0.77 V, 0 C
     - 169.6 to 188.6
     - 19.0
     - 177.8

The figures are of run 024, the release 1.2 candidate (``make clock``), and
serve both grades, since the tree does not depend on the period. The macro clock
pins hang behind their clock gates and arrive within the registers' spread. The mean is over the 21,219
register and 12 macro clock pins of ``clk``.

The limits of the specification are 350 ps of insertion delay and 80 ps of
skew at every corner. The Liberty models of the block carry the tree's delay
in their arcs.

``cfg_clk`` clocks only the front end of the register port. It is
asynchronous to ``clk``, crosses into the core through two-flop synchronisers
and needs no balancing against it. Its registers sit behind a clock
multiplexer and have a tree of their own. In test mode the multiplexer hands
them ``clk``, and ``cfg_clk`` is then an ordinary input.

Resets
------

``rst_n`` resets the core and ``cfg_rst_n`` the register port's front end.
Both are active low and asynchronous to every clock. Each passes a
synchroniser of four flip-flops on its own clock. The input clears the first
two asynchronously, and the last two are plain flip-flops, so the logic takes
the reset synchronously on a timed edge.

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - input falls
     - the logic is in reset from the third rising edge of its clock
   * - input rises
     - the logic runs again from the fifth rising edge of its clock

The path from each reset pin to the clear pins of its synchroniser is bounded
by one core period, 833.3 ps at the fast grade and 937.5 ps at the standard
grade, and has no hold check. In test mode the synchronisers pass both
reset inputs straight through.

The memory port and the shader cluster's interface belong to the GPU core's
reset domain. Their partners must be reset with ``rst_n``, and every
outstanding transfer is then abandoned on both sides. While the core is in
reset, ``draw_ready``, ``pret_ready``, ``vreq_valid``, ``m_axi_arvalid``,
``m_axi_rready``, ``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_bready``
are low, from the third rising edge of ``clk`` after ``rst_n`` falls. In the
two cycles before, the block runs on, and the partners, being in reset
themselves, must present no transfer.

On the register port, a core reset with ``rst_n`` low for at least 2.5 ns
takes ``reg_ack`` down at both grades, because the acknowledge level is then
low for at least 5.6 ns, 0.6 ns more than a ``cfg_clk`` period. ``reg_ack``
then falls within four ``cfg_clk`` cycles of the start of the reset and stays
low until the core has left reset. An acknowledge seen in those cycles belongs
to an access performed before the reset. After a shorter reset ``reg_ack`` may
stay high, and the access is performed again. A requester that lowers
``reg_req`` because a reset took ``reg_ack`` down raises its next request only
once ``reg_ack`` is low after the first ``cfg_clk`` edge that finds ``reg_req``
low, because the block can acknowledge the held request again when the core
leaves reset. A request is pending while
``reg_req`` is high. A request that is pending during a core reset is
performed once the core leaves reset, also when it had been performed before.
A write whose ``reg_req`` falls while the core is in reset may or may not be
performed again. A reset of ``cfg_rst_n`` alone clears only the port's front
end. An access that the core has already performed then completes without an
acknowledge, and one that the core has not yet seen is dropped. Register
contents and traffic are not affected. The requester raises no request from
the fall of ``cfg_rst_n`` until the third rising edge of ``cfg_clk`` after
it. An acknowledge before then belongs to the access that the reset cut off.

Port timing
-----------

The budgets are the share of the period that lies outside the block, counted
from the mean arrival of the clock at the block's registers. An input delay
is the latest arrival of the data at the pin, and an output delay is the time
that the top needs after the pin. The block takes the rest of the period.
Every minimum delay is 0 ps. Inputs are timed with a ``BUFx4_ASAP7_75t_R``
driver, and every port with a load of 10 fF.

.. list-table:: Budgets in the functional mode
   :header-rows: 1

   * - ports
     - edge
     - clock
     - input delay (ps)
     - output delay (ps)
   * - ``m_axi_*``
     - east
     - ``clk``
     - 470
     - 470
   * - ``vreq_*``, ``pret_*``
     - west
     - ``clk``
     - 375
     - 375
   * - ``draw_*``
     - south
     - ``clk``
     - 420
     - 420
   * - ``reg_*``
     - south
     - ``cfg_clk``
     - 2,000
     - 2,000
   * - ``scan_in``, ``scan_out``
     - north
     - ``clk``
     - 234
     - 234

The ready inputs of the output channels (``m_axi_arready``,
``m_axi_awready``, ``m_axi_wready``, ``vreq_ready``) pass one gate into the
enable of their channel's output register and have the same budget as the
other inputs. ``test_mode`` and ``scan_en`` are held at 0 in the functional
mode. In the shift mode every port but ``clk`` has 2,500 ps of the 10 ns
period outside the block, in both directions.

Scan
----

Scan test holds ``test_mode`` and ``scan_en`` high and shifts at 100 MHz
(10 ns) on ``clk``. Every flip-flop but the four asynchronously cleared stages
of the reset synchronisers is on one of 16 chains, from ``scan_in[i]`` to
``scan_out[i]``. The chains are stitched by location, and their lengths
differ by at most one flip-flop. The clock gates take their test enable from
``scan_en``, so ``scan_en`` high also holds every gated clock open.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - chain lengths
     - 1,331 flip-flops (chains 0 to 10), 1,330 (chains 11 to 15)
     - run 024
   * - shift through all chains in the four-state simulator
     - pass, 64 bits on each chain
     - run 024

A chain inverts its data once for every flip-flop, because the kit's scan
flip-flop has only an inverted output, and once for every inverter that
timing repair placed on it. Each chain's order and polarity follow from the
final netlist.

Supply
------

The supply pins are the 45 M9 straps of each net, 1.6 um wide and running
north to south over the height of the core. The straps of ``VSS`` are centred
at x = 7.56 + 5.4 k um and those of ``VDD`` at x = 10.16 + 5.4 k um, for k = 0
to 44 (run 018). The top's grid must connect to every
strap, 90 in all.

The abstract obstructs M1 to M9 over the whole die, the pins included, and
there are no supply pins on M8. The pins begin 2.151 um inside the block edge,
while pdngen stops the top's M9 straps 1.04 um outside it, so a top mesh of
1.6 um straps at 5.4 um on M8 and M9, lined up with the block's straps,
reaches none of them (run 011). pdngen joins a macro's pins only from a layer
above, and the abstract leaves the Pad layer free. The top therefore runs Pad
straps across the block and gives the block instance a grid of its own, which
places a V9 array wherever a Pad strap crosses a pin of its net::

   add_pdn_stripe -grid top -layer Pad -width 1.6 -spacing 2.0 -pitch 10.8 -offset 5.4
   add_pdn_connect -grid top -layers {M9 Pad}
   define_pdn_grid -name block -macro -instances {^block$} -grid_over_boundary
   add_pdn_connect -grid block -layers {M9 Pad}
   pdngen

Here ``top`` is the top's own grid with its M8 and M9 mesh, and ``block`` is
the instance. The first connect joins the Pad straps to the top's M9 straps
beside the block. The connect of the instance grid is needed as well, because
the core grid places no via on a macro's pins, and without it the block stays
cut off. The Pad straps are 1.6 um wide with the kit's 2.0 um Pad spacing
between the nets, and a pair repeats every two mesh pitches (10.8 um). Each
pin of 164.4 um then crosses 15 Pad straps of its net, and Pad covers 30 % of
the area, inside the kit's density window of 20 % to 80 %.

The kit's generated Pad_M9 vias have 32 nm cuts, and the kit's rule deck
takes V9 at 40 nm only (V9.W.1). Each V9 array is therefore redrawn after
pdngen, with odb, as a block via over the crossing of the two straps: M9 and
Pad boxes the size of the crossing, and 40 nm cuts at a 0.114 um pitch,
centred, which leaves at least 37 nm of enclosure. The new via is placed with
``dbSBox_create`` at the place of the generated one, which is removed with
``dbSBox_destroy``.

``make views-check`` builds this grid around the block in its small top,
counts for each net the pin shapes under M9 metal of the top's grid, and
runs ``check_power_grid``. It fails unless all 45 straps of each net are
joined and each net is one piece with a port of the top.

.. list-table:: Supply join in the small top (``make views-check`` on the views of runs 018, 023 and 024, equal)
   :header-rows: 1

   * - net
     - pin shapes
     - reached by the M8 and M9 mesh alone
     - joined with the Pad straps
     - V9 arrays on each
     - ``check_power_grid``
   * - ``VDD``
     - 45
     - 0
     - 45
     - 15
     - one piece, one top port
   * - ``VSS``
     - 45
     - 0
     - 45
     - 15
     - one piece, one top port

``check_power_grid`` takes each supply pin of the block as one terminal, so
it can pass with straps left unjoined. With a V9 blockage over one ``VDD``
strap it still passed while 44 of 45 were joined, which is why the straps are
counted as well. The top's own checks should count them too.

Each strap is fed from above at every Pad crossing along its length, close to
the condition under which sign-off measures the block's drop. The drop in the
top's grid is not measured here, because the block's Liberty models carry no
power. In a trial session outside ``make views-check``, M9 shapes drawn with
odb to continue each strap across the gap also joined all 90, but they lie
over the block's M9 obstruction and feed each strap at its two ends only.
The Pad straps over the block leave no room for signal bumps there.

The specification allows a static drop of 2 % of the supply on each rail,
which is 14 mV at the typical 0.7 V. Sign-off measures the block's share with
every M9 pin held at the supply, so the rest is the budget for the top's grid
from its supply to the worst of these pins.

.. list-table:: Static drop at the fast grade's 43.54 mW, typical corner, workload run (run 024)
   :header-rows: 1

   * - rail
     - limit
     - block, measured
     - left for the top's grid
   * - ``VDD``
     - 2 %, 14 mV
     - 1.04 % (7.3 mV)
     - 0.96 % (6.7 mV)
   * - ``VSS``
     - 2 %, 14 mV
     - 0.92 % (6.4 mV)
     - 1.08 % (7.6 mV)

The drop is that of the fast grade, whose power is the higher of the two;
the standard grade draws less on the same grid. The worst drop on both rails
is at the clock buffer ``clkbuf_3_3__f_clk`` (x = 196.8 um, y = 75.9 um), at
the east end of its row, and the next worst on ``VDD`` is at the clock root
buffer in the south-west corner (0.92 %). The
block draws 62.20 mA on each rail at 43.54 mW, 1.38 mA per pin on average,
and at most 5.83 mA on a ``VDD`` pin (pin 37 from the west, at x = 204.56 um)
and 5.84 mA on a ``VSS`` pin (pin 38, at x = 207.36 um). The pin currents are
those of sign-off's drop analysis, with every pin held at the supply (``make
pin-currents``, run 024). Release 1.1 drew 57.64 mA at 937.5 ps, with at
most 5.66 mA on a pin, and release 1.0 107.33 mA, with up to 20.1 mA on the
pins over the corner-turn files.

Rates
-----

The rates are measured on the RTL by the testbench, whose memory model serves
one 16-byte beat a cycle for reads and writes together with 64 cycles of read
latency, and whose shader cluster returns positions 24 to 96 cycles after the
request. The specification requires 0.5 triangles a cycle on the indexed-mesh
workload with 16-bit indices.

.. list-table:: Rates at both grades (run 024, equal to run 023's; the standard grade's equal those of runs 018 and 021)
   :header-rows: 1

   * - workload
     - bench run
     - triangles a cycle, fast grade
     - triangles a second at 1200 MHz
     - triangles a cycle, standard grade
     - triangles a second at 1066.7 MHz
   * - indexed mesh, 16-bit indices
     - ``workload``
     - 0.501
     - 601.2 million
     - 0.503
     - 536.5 million
   * - indexed mesh, 32-bit indices
     - ``rates``
     - 0.393
     - 471.6 million
     - 0.395
     - 421.3 million
   * - a full-grid triangle in every batch of 64, 128 bins
     - ``rates``
     - 0.355
     - 426.0 million
     - 0.355
     - 378.7 million
   * - peak, cache-resident single-window triangles whose lookups never meet a
       gather in their bank
     - ``peak``
     - 1.000
     - 1,200 million
     - 1.000
     - 1,066.7 million

The peak of one triangle a cycle holds for triangles that take the lookup's
bypass, or whose lookups never meet a gather in their bank, as in the
``peak`` case (specification, section Position cache). Other cache-resident
streams place fewer triangles a cycle, and no rate is given for them here.

The workload's rate counts its 3,040 triangles from the first index read
to the last write: 6,069 core cycles at the fast grade and 6,049 at the
standard grade (runs 023 and 024). The bench's register port runs at 200 MHz at both
grades, so the commands through it take more core cycles at the fast grade:
the second draw's first index read comes 3,160 cycles after the first
draw's at the fast grade and 3,150 at the standard grade. Where the other
10 cycles go was not traced. At 0.501 the fast grade's workload rate is
0.001 above the specification's 0.5 at the bench's seed 1; over seeds 1 to
8 it reads 0.4995 to 0.5069 at the fast grade, below 0.5 at seed 4, and
0.5002 to 0.5071 at the standard grade (run 023). A top that needs 0.5
triangles a cycle on such a workload at every seed has it at the standard
grade only.

At the standard grade the workload reads 0.5002 to 0.5071 over seeds 1 to
8 (runs 014 and 023), and its rate is set by the 64-entry triangle queue against the round trip of the
positions, since the queue drains in order (run 013).

The full-grid rate is limited by the memory channel. Such a batch needs 153
beats, 24 of index reads, one mask and 128 bin words, so it can reach at most
0.42 triangles a cycle (Mangalore-BIN specification, section Memory
bandwidth).

What limits the 32-bit rate is reasoned here from the index buffer and the
memory traffic, not measured. The index buffer holds 24 beats, in flight or
buffered, so at 64 cycles of read latency the reads cannot exceed 0.375 beats
a cycle (design review, DR-9). A triangle
with 32-bit indices reads 12 bytes, 0.75 of a beat, so the reads allow at most
0.5 triangles a cycle. The memory channel is not the limit. The
``workload32`` draw of 576 triangles takes 432 index beats and 274 write
beats, 1.23 beats a triangle, which one beat a cycle would carry at 0.82
triangles a cycle. The draw is short, and the rate counts from its first
read to its last write, so its start and end take the rest: 1,466 cycles
against 1,152 at the bound of the reads. With 16-bit indices the same bound
is 1.0 triangles a cycle. A longer read latency L lowers both bounds, to
64 / L triangles a cycle with 16-bit indices and 32 / L with 32-bit indices.

Estimates and open items
------------------------

The SRAM macros have typical views only (0.7 V, 25 C). The following figures
rest on them and are estimates:

.. list-table::
   :header-rows: 1

   * - figure
     - what it rests on
   * - power, 43.54 mW at the fast grade and 40.72 mW at the standard
       grade (run 024)
     - the macros' typical Liberty, plus 2.0 mW for each cache bank and
       1.2 mW for each corner-turn file, the same at both grades
   * - static drop
     - that power
   * - timing at SS and FF, and the block's Liberty models
     - the macros' typical arcs with 10 % derate, early and late, at every
       corner

The GDS holds the two SRAM macros as empty cells. Their layouts must be
merged at the top.

Current density in the supply grid is not judged. Sign-off keeps the current
of every segment but sets no limit on it.

The Liberty models carry the block's 5 % derates in their setup and hold arcs
only. Their clock-to-output arcs are nominal, so a top that does not derate
the block's cells reads clock to output 15.3 to 29.9 ps early at SS and 7.9 to
16.8 ps early at FF (``make views-check`` on the views of run 024's layout;
12.8 to 31.9 ps and 6.5 to 17.4 ps in run 011). The top must apply its own 5 % cell derates to
the block's arcs.

Hand-off files
--------------

``make handoff`` writes the views below into ``build/handoff/`` from the
final layout. They are rebuilt from the committed files and are not
committed.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the layout, with empty SRAM macros
   * - abstract LEF
     - outline, signal and supply pins, obstructions
   * - Liberty, SS and FF
     - timing models of the block in the functional mode
   * - Verilog netlist
     - plain, and with supply pins
   * - SPEF
     - one extraction, which serves the slow corner with maximum RC and the
       fast corner with minimum RC, because the kit's extraction rules hold a
       single model, as in sign-off
   * - SDC
     - stand-alone constraints of the functional mode of each grade
       (``func_fast``, ``func_standard``) and of scan shift (``shift``) at
       each corner (SS, FF), with the port delays as numbers against the
       clocks, timed back against the block's own timing to within 1 ps

The files are ``mangalore_bin.gds``, ``.lef``, ``_ss.lib``, ``_ff.lib``,
``.v``, ``_pg.v``, ``.spef`` and ``mangalore_bin_MODE_CORNER.sdc``, where
MODE is ``func_fast``, ``func_standard`` or ``shift``, with a ``README.txt``
that describes them.
