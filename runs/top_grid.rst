Top power grid after run t7
===========================

Run t7's whole sign-off run failed the top's static drop (4.31% VDD, 4.94%
VSS against 2%, and 3.38% and 3.88% with five feed points over each bump's
pad) and its DRC (384 markers of one rule). Both came from the grid.

DRC: the via stacks from M5 to M8
---------------------------------

Sign-off's lines::

    rule/M6.W.2  384 of 'Max. vertical width of M6 : 640nm' at (168.24, 305.54) in psr_top,
                 (173.64, 305.54) in psr_top, (168.43, 308.74) in psr_top and 381 more

The markers are 54 nm wide and 1.57 um tall (``M6.W.2 168.213 304.753 168.267
306.327`` in its list), on the 5.4 um pitch of the M5 straps and at the height
of an M8 strap. The old grid joined M5 to M8 with stacked vias only, and
pdngen sized each stack's M6 landing to the M8 strap above it, 1.6 um in y,
while M6 runs east-west and may be at most 640 nm wide across. The new grid
draws straps on M6 (0.288 um over the top, 0.544 um over the partitions) and
M7 (0.544 um), and each pair of neighbouring layers gets its own via arrays,
so no landing is wider than the strap it belongs to.

IR drop: where it built up
--------------------------

The drop per 16 um bin from run t7's sign-off voltages (VSS) showed two
separate causes.

* Over the top's own cells in the west and north bands the drop was 10 to
  20 mV (1.4 to 2.9%). Current reached the rails through M5 straps of
  0.12 um, fed by M8 straps 25 um apart, and M9 straps 1.6 um wide on a
  25 um pitch (0.4 ohm a square) carried it from the bumps.
* Each partition showed one node at 25 to 35 mV. Sign-off's analysis draws a
  partition's current at the middle of each of its M5 supply pins, so all of
  a partition's 19.3 mW enters on one line across its middle (y = 58.46 um
  from its origin). The largest currents in the top's M5 were there
  (0.8 to 0.9 mA in the M5 next to y = 58.3 to 58.6 um), and 0.12 um of M5
  from the nearest M8 crossing, up to 12 um away, is about 46 ohm.

The IR map of run t7 (VSS, 0 to 35 mV from blue to red, each partition drawn
with its own worst node) is ``doc/img/psr_top_ir_t7_vss.png``, made by
``scripts/ir_map.py`` from sign-off's voltage file.

Grid trials
-----------

Each candidate grid replaced the grid of run t7's routed database and was
solved with OpenROAD's ``analyze_power_grid``, with five feed points on each
bump as in the configuration, the partitions at 19.3 mW, the SRAMs at 3 and
5 mW and the top's 28 mW spread by cell area. The script was a scratch one
and is not kept. With t7's own grid it read 3.39% and 3.88%, against
sign-off's 3.38% and 3.88% on the same database.

.. list-table:: Grid trials on run t7's database (widths and pitches in um)
   :header-rows: 1
   :widths: 8 52 20 20

   * - Trial
     - Grid
     - VDD
     - VSS
   * - G0
     - run t7: M5 0.12 / 5.4, M8 and M9 1.6 / 25, stacks M5 to M8
     - 3.39%
     - 3.88%
   * - G1
     - G0 with M6 0.288 / 5.4 and M7 0.544 / 10.8 everywhere
     - 3.22%
     - 2.89%
   * - G2
     - M6 0.544 / 2.7 and M7 0.544 / 5.4 everywhere
     - 1.87%
     - 1.50%
   * - G3
     - G1, and over the partitions M6 0.544 / 2.7 and M7 0.544 / 5.4
     - 1.95%
     - 1.75%
   * - G4
     - G3 with M8 moved over the partitions' middle lines (pitch 25.4)
     - 1.86%
     - 1.82%
   * - G5
     - G3 with M8 and M9 2.0 / 12.5
     - 1.23%
     - 1.22%
   * - G6
     - G3 with M8 and M9 2.0 / 10
     - 1.13%
     - 1.11%
   * - G7
     - G5 with M7 / 2.7 over the partitions
     - 1.05%
     - 1.04%
   * - G8
     - G5 with M6 and M7 / 10.8 over the top
     - 1.23%
     - 1.22%
   * - G9
     - G5 with M6 / 5.4 over the partitions
     - 1.61%
     - 1.44%
   * - G10
     - G5 with M6 0.288 over the partitions
     - 1.33%
     - 1.28%
   * - G11
     - ``flow/psr_top/pdn.tcl``: G8 with M8 and M9 1.92 wide, every new
       via array at a 0.08 um cut pitch
     - 1.24%
     - 1.16%
   * - G12
     - G11 without the partitions' own M7 straps (``flow/psr_top/pdn.tcl``
       after run t8)
     - 1.47%
     - 1.41%

The straps over the partitions decide the partitions' share: the dense M6
puts a strap over the middle of every pin (G3 against G1), and wider, denser
M8 and M9 then halve what is left (G5). The top's own bands need little
(G8 against G5), so M6 and M7 over the top stay at 10.8 um and cost about 6%
and 11% of their tracks. Over the partitions M6 and M7 lose about 40% and
20% of their tracks, where the top routes little. M8 and M9 carry no signals.
G11 leaves 0.76 points of the top's 2% share, and with the partition's own
0.28% the sum stays under 3%. Run t8 then showed that M7, the only vertical
layer over a partition, is needed by the sample nets that cross u_ch0 and
u_ch1, so the partitions' own M7 straps were taken out again (G12, still
0.5 points inside the share).

The feed points in ``signoff/psr_top.toml`` were generated again by
``scripts/power_sources.tcl`` from the placed top with the new grid, a bump
every 50 um on every fourth M9 strap of each rail.

What was not checked here
-------------------------

The DRC of the new via arrays and straps is judged only by the next sign-off
run of the routed top (run t8). The trials' figures are estimates, and the
drop that counts is sign-off's on that run.
