Elbeuf-ISPR pair
================

``ispr_pair`` is the two-instance abutment of the ``ispr`` block. It places
``u_ispr0`` (``inst_id`` 0) and ``u_ispr1`` (``inst_id`` 1) side by side with
no channel, so the feeder crosses from one to the other exactly as it will
between any two neighbours of the chip's row. The pair adds only what a chip
would add around a row: port buffers, the clock trunk to both blocks, a power
grid on M9 and the bumps that feed it. Both blocks are hard macros, read from
the block's LEF and Liberty views, and the pair is built by the flow in
``flow/pair`` up to a merged GDS.

Floorplan
---------

The blocks sit 8.64 um in from the die edge on every side. That margin is the
smallest common multiple of the row height (0.27 um), the site width
(0.054 um) and the track pitches of M1 to M9 (0.036, 0.048, 0.064 and
0.08 um), so ``u_ispr0`` keeps its own tracks and rows, and it leaves 21
rows between the core edge and each block for the port buffers. With the block at 143.586 x 215.46 um the die comes out as follows.

.. list-table::
   :header-rows: 1

   * - item
     - x (um)
     - y (um)
   * - die
     - 304.452 (8.64 + 2 x 143.586 + 8.64)
     - 232.740 (8.64 + 215.46 + 8.64)
   * - core (rows)
     - 1.080 to 303.372
     - 1.620 to 231.120
   * - ``u_ispr0``, R0
     - 8.640
     - 8.640
   * - ``u_ispr1``, R0
     - 152.226
     - 8.640

``u_ispr1`` starts exactly where ``u_ispr0`` ends, so each of the 98
``fout_*`` pins of ``u_ispr0`` touches the ``fin_*`` pin of ``u_ispr1`` with
the same name on M4. The floorplan stage checks every one of these pairs
(same layer, same span, shared edge) and stops if a single one is off. The
two blocks are placed through odb and not with ``place_macro``, which would
snap ``u_ispr1`` to the M5 track grid and open a 30 nm gap. After detailed
routing each of these links also gets a short M4 wire across the shared
edge, inside the two pins. The pins already touch, but a net without wire
gets no parasitics from extraction, and sign-off then counts it as open.

The block width is a whole number of sites but not of M5 tracks, so
``u_ispr1`` ends up 0.018 um off the pair's M5 grid and the router finds no
access to its north and south pins. The floorplan adds a second M5 track
pattern at that offset for them.

Each pair port goes on the die edge that faces the block pins it serves, at
their mean position along the edge and on their layer (M4 on the west and
east, M5 on the north and south). A port that feeds both blocks, such as
``rst_n`` or ``scan_en``, lands midway between them. Every port except the
two clocks gets a buffer in the margin next to it, BUFx4f on an input and
BUFx6f on an output, which drives the board's 5 or 10 fF.

Clock distribution
------------------

``clk`` and ``aclk`` each get one BUFx12f, placed two rows above the blocks
midway between the two block clock pins, which drives both pins. The two
branches are mirror images, so each block sees its clock at the same time,
and a single stage keeps the pair's part of the insertion short. An earlier
trunk with a root and a leaf buffer for each block took 79 ps at SS. The
trunk nets are marked do-not-touch, which keeps repair off them.

Every stage from the clock tree on measures the arrival at the four block
clock pins at SS and FF and stops if the two blocks of one clock are more
than 5 ps apart. The feeder link between the blocks has no port budget, and
its 90 ps of slack (see *Elbeuf-ISPR pair flow*, Constraints) must cover the
abutted wire and this skew. The router's detours alone gave ``aclk`` 3.5 ps.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - arrival at ``u_ispr0``
     - arrival at ``u_ispr1``
   * - ``clk``
     - SS
     - 63.6 ps
     - 63.6 ps
   * - ``clk``
     - FF
     - 44.3 ps
     - 44.3 ps
   * - ``aclk``
     - SS
     - 63.0 ps
     - 59.5 ps
   * - ``aclk``
     - FF
     - 43.8 ps
     - 40.5 ps

These figures come from the extracted final database on development views
of the block's global-route database. The block's own tree adds 208 to 333 ps
(rising edge, SS) behind each pin.

Power grid and bumps
--------------------

The rows in the margins have the block's own grid: M1 and M2 rails, and
straps on M5, M6 and M7. M8 runs one VDD and one VSS strap through the north
and the south margin at an 11.16 um pitch (the block's 10.8 um would leave
the north margin with none). These straps stay out of the blocks.

M9 belongs to the pair. It runs over the whole die, vertically, with two
straps of each rail every 10.8 um (1.7 um wide, 1.0 um apart), and drops
vias onto the blocks' M8 supply pins wherever it crosses them. The rule deck
allows M9 up to 2 um wide, so we use two narrow straps per rail in place of
one wide one. The V6, V7 and V8 arrays get an explicit cut pitch (0.078,
0.078 and 0.114 um), because the default arrays break the cut spacing of the
deck from V6 up.

The specification gives the pair 1.5% of static drop on each rail (10.5 mV
at the typical 0.7 V), on top of the block's own 0.5%. Each rail is fed by
bumps, 16 um pads, on a square grid. The two rails form a checkerboard
around the die centre, VDD a quarter pitch up and right and VSS a quarter
pitch down and left, and each bump moves sideways onto the nearest M9 strap
of its own rail. A pad then covers three M9 straps of its rail, and each of
those is fed at the pad's centre line.

We sized the pitch for the block's placed power estimate, 105 mW at SS with
the tool's default activity, which is above what the typical corner will
draw. Two blocks of 143.586 x 215.46 um then draw 4.85 uA/um2 (3.4 W/mm2),
and each VDD bump of a pitch P feeds about P x P of it, 5.1 mA at
P = 32.4 um. The current of a bump grows with the square of the pitch and
its spreading resistance only with the logarithm of the pitch over the pad
size, so the drop grows a little slower than the square of the pitch (see
the table below). Two bounds fix the pitch:

- The pads of the two rails sit P/2 apart on both axes and must not touch,
  so P is at least 2 x 16 um.
- The drop must stay under 1.5%.

The pitch is also a multiple of the 10.8 um repeat of the M9 straps, so that
every bump lands on its straps the same way. That leaves 32.4 um and above.
The placement stage runs OpenROAD's static analysis with the bumps as the
only sources, each block at 105 mW, and M8 and M9 at the extraction rules'
resistance (8.4e-3 and 8.9e-3 per um of minimum width, about 0.35 ohm a
square). The analysis draws a block's current at the vias onto its M8 pins,
so it counts each strap column as fed from above only and is pessimistic.

.. list-table::
   :header-rows: 1

   * - bump pitch
     - bumps per rail
     - worst VDD drop
     - worst VSS drop
   * - 32.4 um
     - 63
     - 8.31 mV (1.19%)
     - 8.45 mV (1.21%)
   * - 43.2 um
     - 35
     - 12.1 mV (1.73%)
     - 11.8 mV (1.69%)
   * - 54.0 um
     - 20
     - 16.1 mV (2.30%)
     - 16.2 mV (2.31%)

32.4 um is the only pitch that meets both bounds, with 0.3% to spare, so the
grid of bumps is 32.4 um for each rail. The same grid with single 2.4 um M9
straps read 1.56% and 1.74%. The power grid stage writes the feed points of
these bumps, and ``[power] sources`` in ``signoff/ispr_pair.toml`` must list
exactly those points (189 on each rail), or the stage stops. Sign-off's
``ir`` check, at the workload's power and with these sources only, is the
figure that counts. The placement stage fails when its own estimate passes
1.5%.

Sign-off's first whole runs on the pair disagree with this estimate. With
each block drawing the 101.1 mW of its own run, the ``ir`` check reads
2.47% on VDD (17.3 mV inside ``u_ispr0``) against the pair's 1.5%, and VSS
within it (``runs/pair_first.rst``). The causes were not separated. The
estimate above drew the current at the blocks' M8 pins and took about
0.35 ohm a square on M9, where sign-off's own help text gives M9 0.4 ohm a
square; and sign-off sees each bump only at the three feed points listed
for it on one strap. The
next grid should give each 16 um pad feed points on every strap under it,
and then the pitch should be sized again against sign-off's figure rather
than this estimate.

Timing
------

The pair has no register of its own. The helper that places the port
budgets (``at_mean_arrival``) leaves hardened blocks out, so the budgets
count from the clock edge at the pair's pins, while every register inside a
block sees the trunk and the block's tree behind it. Two things follow:

- An input must be slower than that whole insertion delay for hold.
- An output pays that insertion delay out of its budget.

The block's budgets count from its own mean register arrival, so they
promise nothing against the edge. On development views of the block's
global-route database, with its tree and its repair, the pair's own timing
reads as follows at the final stage (worst of SS and FF).

.. list-table::
   :header-rows: 1

   * - port group
     - check
     - worst slack
   * - ``res0_valid``, ``res1_valid``
     - setup
     - -289 ps
   * - ``res*_data``
     - setup
     - -222 ps (320 ports)
   * - ``fout_valid``, ``fout_data``, ``fin_ready``
     - setup
     - -203 to -119 ps
   * - AXI and result-ready inputs, ``scan_in``
     - hold
     - -246 to -282 ps
   * - ``fin_data``, ``fin_valid``, ``fout_ready``
     - hold
     - -191 to -227 ps

Nothing in the pair can recover the output misses, and on the inputs the
hold delay at FF already costs more than the setup room at SS: hold repair
on views of the block's clock tree database put 1,478 delay cells on the
inputs and still missed by 37 ps.
Flat timing counts from the registers' mean arrival, as the block does, and
there each port path only has to stay within the 30 ps that the block's
constraints keep for the pair's buffer and wire. The flow therefore runs no
slack repair at the pair. It sizes each port buffer for that 30 ps and
leaves the verdict on timing to the flat run. Sign-off's hierarchical
``slack`` check will fail by about the block's insertion delay, and that
result must stand open with the flat figures beside it.

Flat timing
-----------

``scripts/flat_timing.tcl`` times the whole hierarchy in sta. It reads the
block's final netlist once, links it under both instances of the pair's
final netlist, reads the pair's SPEF and the block's SPEF for each instance
(``read_spef -path``), and times the pair's constraints with propagated
clocks. The SRAM macros keep the 10% derate of the block's constraints. Here
``at_mean_arrival`` sees the blocks' registers, so port budgets count from
their mean arrival as in the block. The run covers both modes at SS and FF,
one sta session each, and fails on negative setup or hold slack, and on any
cell output without parasitics.

.. list-table::
   :header-rows: 1

   * - make target
     - does
   * - ``pair_flat_timing``
     - the four flat runs (``-j4`` runs them side by side), with reports in
       ``build/pair/flat/``

A run with the pair's own SPEF given in place of the block's, as a bad input,
fails with 195,384 cell outputs unannotated.
