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
rows between the core edge and each block for the port buffers. With the block at 143.424 x 215.46 um the die comes out as follows.

.. list-table::
   :header-rows: 1

   * - item
     - x (um)
     - y (um)
   * - die
     - 304.128 (8.64 + 2 x 143.424 + 8.64)
     - 232.740 (8.64 + 215.46 + 8.64)
   * - core (rows)
     - 1.080 to 303.372
     - 1.620 to 231.120
   * - ``u_ispr0``, R0
     - 8.640
     - 8.640
   * - ``u_ispr1``, R0
     - 152.064
     - 8.640

``u_ispr1`` starts exactly where ``u_ispr0`` ends, so each of the 98
``fout_*`` pins of ``u_ispr0`` touches the ``fin_*`` pin of ``u_ispr1`` with
the same name on M4. The floorplan stage checks every one of these pairs
(same layer, same span, shared edge) and stops if a single one is off. The
block width is a whole number of sites and of the M1, M3, M5 and M7 track
pitches, so both blocks land on the pair's grid. ``place_macro`` places
them at their origins, and the floorplan stops if it moved either one or if
the block width falls off a track pitch. After detailed routing each of
these links also gets a short M4 wire across the shared edge, inside the
two pins. The pins already touch, but a net without wire gets no parasitics
from extraction, and sign-off then counts it as open.

Release 1.0 had a block 143.586 um wide, a whole number of sites but not
of M5 tracks. ``place_macro`` then snapped ``u_ispr1`` to the M5 grid and
opened a 30 nm gap at the seam, so the blocks went in through odb, and
``u_ispr1`` sat 0.018 um off the pair's M5 grid with a second M5 track
pattern for its north and south pins.

Each pair port goes on the die edge that faces the block pins it serves, at
their mean position along the edge and on their layer (M4 on the west and
east, M5 on the north and south). A port that feeds both blocks, such as
``rst_n`` or ``scan_en``, lands midway between them. Every port except the
two clocks gets a buffer in the margin next to it, BUFx4f on an input and
BUFx6f on an output, which drives the board's 5 or 10 fF.

The scan chains run from each ``scan_out`` pin of ``u_ispr0`` over the north
edge to the ``scan_in`` pin of ``u_ispr1``, about 140 um. The block's own
port buffer gave that wire a 330 ps edge at SS in release 1.0, over the
320 ps that any cell input allows, and the block's views assume the edge
of a port buffer at ``scan_in``. So the floorplan puts a BUFx4f four rows
above each ``scan_out`` pin of ``u_ispr0`` to drive the wire
(``scan_link0_west`` to ``scan_link7_west``) and another above each
``scan_in`` pin of ``u_ispr1`` to drive the pin (``scan_link0_east`` and
so on). With the second alone, its input saw 329 ps at SS.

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

M9 belongs to the pair. It runs over the whole die, vertically, with one
strap of each rail every 5.312 um (1.656 um wide, 1 um apart), and drops
vias onto the blocks' M8 supply pins wherever it crosses them. The V6, V7 and
V8 arrays get an explicit cut pitch (0.078, 0.078 and 0.114 um), because the
default arrays break the cut spacing of the deck from V6 up. The rails are
fed by bumps, 16 um pads that the layout does not draw. Sign-off holds each
rail at its voltage at the feed points that ``[power] sources`` in
``signoff/ispr_pair.toml`` lists, and the power grid stage stops unless they
are exactly the points of its own bump sites.

The specification gives the pair 0.75% of static drop on each rail (5.25 mV
at the typical 0.7 V), and the block 1.25% of its own. Each block draws the
power of its own sign-off run, 100.7 mW in the last one, which is 144 mA on
each rail.

How sign-off draws a block's current
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block is an abstract here. Its supply pins are twenty M8 straps of each
rail across the block (1.6 um wide, one every 10.8 um, VSS from 2.82 um and
VDD from 4.82 um above its bottom edge). The analysis that sign-off runs
gives an instance a single supply node and ties it to the middle of each of
its pin shapes, so a block's whole current leaves the grid at twenty points
in a column on its vertical centre line (x = 80.433 um for ``u_ispr0`` and
224.019 um for ``u_ispr1``), 7.2 mA at each. The drop that sign-off reports
for a block is the drop at that node. M9 only runs vertically, so any current
that reaches the centre line from a strap further out flows along the
block's M8 pins, at 0.25 ohm/um. Every micron between the centre line and
the nearest strap fed from a pad costs 0.9 mV when the current comes from
both sides.

In silicon the current leaves the pins along their whole length, and the
block's own check feeds it over all its M8 pins at once, so the pair must
also hold the pins at one voltage from end to end. We checked that case as
well, in a scratch analysis with each block's current spread evenly along
its pins (the "spread" column below).

The first grid had its bumps on a 32.4 um checkerboard, which left the
nearest strap fed from a VDD pad 10.85 um from the centre line of
``u_ispr0``, and it fed each pad at one strap-wide square on each of three
straps. Sign-off read 2.47% on VDD where the flow's estimate, which fed the
pad's whole area at lower resistances, read 1.19% (``runs/pair_ir.rst``).

Bumps
~~~~~

The pads stand in columns, and a column of pads of both rails stands on each
block's centre line. The centre lines are 143.424 um apart, so the column
pitch is a whole fraction of that, and four columns to a block width give
35.856 um. In a column the two rails alternate, and the next column swaps
them, so that each rail's pads are staggered. The row pitch of each rail is
a multiple of the blocks' 10.8 um M8 pitch, so that every pad covers two M8
pins of its own rail in the same way. At 32.4 um the pads of a column would
be 0.2 um apart, so the row pitch is 43.2 um and leaves 5.6 um between pads.
A pad feeds every M9 strap of its rail that lies wholly under it, at points
one strap width apart along the pad. Sign-off holds a square of strap width
at each point, so the points tile the strap under the pad.

The table gives the drop at 101.1 mW a block with the M9 straps below. The
column pitch hardly matters to sign-off, whose current sits on the centre
lines, but the spread current needs the columns between them.

.. list-table::
   :header-rows: 1

   * - columns x rows (um)
     - bumps per rail
     - VDD
     - VSS
     - VDD, spread
   * - 35.9 x 32.4
     - 63
     - 0.30%
     - 0.38%
     - 0.18%
   * - 35.9 x 43.2
     - 45
     - 0.29%
     - 0.34%
     - 0.27%
   * - 35.9 x 54.0
     - 36
     - 0.35%
     - 0.43%
     - 0.39%
   * - 47.9 x 43.2
     - 30
     - 0.29%
     - 0.34%
     - 0.52%
   * - 71.8 x 43.2
     - 25
     - 0.30%
     - 0.34%
     - 0.93%

M9 straps
~~~~~~~~~

Most of what is left is the M8 between a block's centre line and the nearest
M9 strap of each rail. With M8 taken as ideal the drop falls from 0.29% to
0.01%, so where the straps stand against the centre lines matters more than
their width. The strap pattern repeats exactly from one block to the other,
so that both blocks see the same straps, and 143.424 / 27 = 5.312 um is the
pitch closest to the first grid's 5.4 um. The deck asks for 1 um between M9
straps this long and allows 2 um of width, so two straps in a pitch can be
1.656 um wide, which we take. The offset puts each centre line midway
between a VSS and a VDD strap, 1.328 um from each. The table below was
measured on release 1.0's 5.318 um pitch (1.658 um straps, 1.001 um
apart), which differs from the present one by 0.1%. A centre
line on a strap of one rail helps that rail and leaves the other one 2.66 um
of M8 on either side.

.. list-table::
   :header-rows: 1

   * - M9 straps (width / gap / pitch of a rail, um)
     - centre line
     - VDD
     - VSS
   * - 1.7 / 1.0 / 5.4 (first grid)
     - 0.05 um from a VDD strap (``u_ispr0``), 0.54 um from a VSS strap (``u_ispr1``)
     - 0.41%
     - 0.44%
   * - 1.658 / 1.001 / 5.318
     - on a VDD strap
     - 0.11%
     - 0.43%
   * - 1.658 / 1.001 / 5.318
     - on a VSS strap
     - 0.45%
     - 0.11%
   * - 1.658 / 1.001 / 5.318
     - between a VSS and a VDD strap
     - 0.29%
     - 0.34%
   * - 1.0 / 1.022 / 4.044
     - between a VSS and a VDD strap
     - 0.29%
     - 0.28%
   * - 2.0 / 1.056 / 6.112
     - between a VSS and a VDD strap
     - 0.31%
     - 0.33%

Narrower or wider straps give about the same, so we keep the widest that
repeats exactly. The power grid stage writes 1,080 feed points for VDD and
1,125 for VSS. On the pair of the repaired RTL's block at 100.7 mW a block
(``runs/rtl_repair.rst``, The pair on the repaired block) the flow's
estimate (below) reads 0.292% on VDD (2.05 mV in ``u_ispr1``) and 0.339%
on VSS (2.37 mV in ``u_ispr1``), and current spread along the M8 pins read 0.27% on both in the grid's record
(``runs/pair_ir.rst``, at 101.1 mW a block). The drop grows with the
blocks' power, so the pair meets its 0.75% up to about 220 mW a block.

Drop estimate in the flow
~~~~~~~~~~~~~~~~~~~~~~~~~

``make pair_ir`` runs ``scripts/pair_ir_estimate.tcl`` on the placed
database, and the clock tree stage waits for it to pass. It computes the
drop as sign-off's ``ir`` check does: the feed points of ``[power] sources``
as strap-wide squares, the pins turned into plain wires, the kit's
resistances (0.401 ohm a square on M7, M8 and M9, 6.3 ohm a cut on V8), each
block at the power of the block's last sign-off run
(``build/signoff/ispr/report.json``, or ``PAIR_BLOCK_MW``), and the limit of
``signoff/ispr_pair.limits.toml``. The pair's own cells draw 0.3 mW together
and are left out. On the first grid it reads 2.470% and 1.494%, as the
sign-off run did, and fails. Sign-off's ``ir`` check, at the workload's power
and with these sources only, is the figure that counts.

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
net with loads whose parasitics are missing or leave out one of its loads.
Drivers of nets without a load are counted in the report and not failed.
The 336 read data bits of the SRAMs that the logic never uses are such
drivers, and the SPEF has no section for their nets. Each run also writes the worst setup and hold slack through
every block pin (``.pins``), which the timing through the views below is
compared against.

.. list-table::
   :header-rows: 1

   * - make target
     - does
   * - ``pair_flat_timing``
     - the four flat runs (``-j4`` runs them side by side), with reports in
       ``build/pair/flat/``

A run with the pair's own SPEF given in place of the block's, as a bad input,
fails with 214,213 loaded nets without parasitics. Each run needs more than
2.5 GB, and under a 2.5 GB limit it stops with ``Error: out of memory``
while it reads the block's SPEF.

Timing through the views
------------------------

``scripts/abutment_timing.tcl`` times the pair as sign-off does, with each
block as its Liberty view, but counts the port budgets from the blocks'
registers as flat timing does. It reads the late and the early view of the
corner (the early one with ``read_liberty -min``), the pair's final netlist
and SPEF, and the pair's SDC of the mode, one sta session for each mode and
corner. A run takes a few seconds and under 200 MB.

Each block sees the clock at its own pin, as the pair's trunk delivers it,
and its view holds the rest. A view's arcs count from an ideal edge at the
block's clock pin, so a clock-to-output arc contains the insertion delay to
the launching register, and a setup or hold arc has the insertion delay to
the capturing register taken out (*Elbeuf-ISPR integration notes*, Clock
latency and derates). The feeder link from ``fout_*`` of ``u_ispr0`` to
``fin_*`` of ``u_ispr1`` is therefore timed from a register of one block to
a register of the other, with the arrival at each block's own pin.

The port budgets need the same edge on the outside. In sta the helper of
the pair's SDC takes each block's clock pin for a register, since the view
has setup arcs on it, so the budgets would count from the edge at that pin.
The registers behind it see the edge later by the block's own insertion
delay, and the block's budgets count from them. The script therefore moves
every input delay later and every output delay earlier by that delay while
it reads the SDC. It takes the delay from the view itself, midway between
the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the clock
pin (rising edge), and applies the SDC's cell derate to it as timing
applies it to the reference pin: late on a ``-max`` delay, early on a
``-min`` one. The views of the routed block give:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` (ps)
     - ``aclk`` (ps)
   * - SS
     - 294.1 (261.2 to 327.0)
     - 309.6 (299.7 to 319.6)
   * - FF
     - 211.5 (177.5 to 245.4)
     - 208.1 (201.6 to 214.7)

The midpoint is not the mean of the registers. On the same databases, flat
timing, which takes the register nearest the mean, put the edge of ``clk``
between 12.5 ps later (late arrival, SS) and 11.1 ps sooner (early arrival,
FF) than this run, so a port path can differ from flat timing by that much.

Three things are left out, and each can make this run optimistic:

- The tables have no input slew axis, and the views are written without
  input drivers, so every path into a block is timed as if the edge at the
  pin were ideal. The scan links from ``u_ispr0`` to ``u_ispr1`` arrive with
  about 300 ps of slew, and there the views read 51 to 61 ps more setup
  slack than flat timing.
- The pair's derates reach the views' clock-to-output and pin-to-pin arcs
  but not their setup and hold arcs, so the block's input paths and its
  capture clock are not derated (14 ps of hold on an AXI input at FF).
- The paths inside the blocks are not timed at all.

Flat timing stays the judge of the pair's timing. This run needs no block
netlist and no SPEF of the block, and it shows the port paths against the
same edge as flat timing. It fails on negative slack, on a missing file, on
a view without arcs of both modes or without the clock-tree arcs, on a
warning while the SDC is read, on a loaded net without parasitics, and on a
line of the annotation report that it can't read.

.. list-table::
   :header-rows: 1

   * - make target
     - does
   * - ``pair_abutment``
     - the four runs on the block's hand-off views (``PAIR_ABUTMENT_VIEWS``
       takes others), with reports in ``build/pair/abutment/``
   * - ``pair_abutment_compare``
     - both runs block pin by block pin, on the ten pins of least setup and
       of least hold slack on each side, for every mode and corner, marking
       differences over 10 ps; it needs the ``.pins`` tables of both
