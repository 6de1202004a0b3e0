Elbeuf-ISPR integration notes
=============================

The chip places four ``ispr`` instances in a row, west to east, in R0 and
abutted with no channel, so the instance pitch is the block width of
143.424 um. Each instance is a hard macro of 143.424 x 215.46 um with its
own clock trees, scan chains and power grid up to M8 supply pins. The chip
adds the feeder source at the west end, one result consumer and one AXI
master for each instance, the clock and reset distribution, the scan
connections, and an M9 grid with bumps. ``ispr_pair`` (*Elbeuf-ISPR pair*)
is two of these instances built the way the chip will build four, and most
figures below that concern the level above the block come from it.
Layout figures are those of the repaired RTL's block and pair on the
143.424 um outline, with the grid repair (``runs/rtl_repair.rst``), unless
a release or another run is named beside them.

The delivered block has LANES = 2 and sustains one candidate per 128
cycles, 7.8 million candidates a second at 1 GHz. A row of four therefore
covers 2160p60 with eight candidates per CU twice (8K at 30 frames a
second). 8K60 needs LANES = 4 or eight instances (*Elbeuf-ISPR
specification*, Lanes and throughput).

Placement and abutment
----------------------

Instance k's ``fout_*`` pins meet instance k+1's ``fin_*`` pins by
abutment. Both sets sit at the same offsets from the top of the block, on
M4, in the order of ``flow/ispr.pins``. That file is frozen once the chip
floorplan places the first instance. The floorplan check
(``scripts/check_floorplan.tcl``) compares every ``fin_*`` pin of the placed
block with its ``fout_*`` twin and fails item ``pins/feeder_offsets`` unless
all 98 pairs have the same layer and the same span. Each pin is 0.024 um
wide and reaches 0.192 um into the block, with its centre at these distances
below the top edge.

.. list-table::
   :header-rows: 1

   * - west pin
     - east pin
     - centre below the top edge (um)
   * - ``fin_valid``
     - ``fout_valid``
     - 5.976
   * - ``fin_ready``
     - ``fout_ready``
     - 6.168
   * - ``fin_data[i]``
     - ``fout_data[i]``
     - 6.360 + 0.192 x (95 - i), so 24.600 for bit 0

Every instance origin must lie on the site (0.054 um) and row (0.27 um)
grid of the chip's core and on its track grids. The block is 2,656 sites
wide, and a whole number of tracks on every vertical signal layer (3,984
on M1 and M3 at 0.036 um, 2,988 on M5 at 0.048 um, 2,241 on M7 at
0.064 um), and 798 rows tall. Once the first instance is on the grid, every
other one lands on it too, with its north and south pins on the chip's M5
tracks. The floorplan check holds the outline to these grids (items
``grid/site_width``, ``grid/row_height`` and ``grid/M1`` to ``grid/M7``).
The pair places both blocks with ``place_macro`` at their origins, 8.64 um
and 152.064 um from its west edge, and stops if the placer moved either.
Release 1.0's block was 143.586 um wide, a whole number of sites but
2,991.375 M5 tracks, so each instance sat a fraction of a track off the
grid of the first and needed an M5 track pattern of its own.

Although abutted pins touch, each link needs a short M4 wire across the
shared edge, inside the two pins, after detailed routing. A net without wire
gets no parasitics from extraction, and sign-off then counts it as open.

The LEF obstructs M1 to M8 over the whole block, so no chip wire crosses an
instance below M9.

Ports and budgets
-----------------

The port budgets count from the mean clock arrival of the block's own
registers, not from the edge at its clock pin (see Clocks). The block's own
constraints are 30 ps tighter on every clocked port, to pay for the port
buffer and about 20 um of wire that the pair puts in front of each pin. In
shift mode every port has 2,000 ps of a 5 ns period.

.. list-table::
   :header-rows: 1

   * - ports
     - edge and layer
     - clock
     - budget outside the block, functional mode
   * - ``fin_*``, ``fout_*``
     - west and east, M4
     - ``clk``
     - 500 ps each way. A link between neighbours has no budget and is timed
       flat (see Clocks).
   * - ``res_valid``, ``res_data``, ``res_ready``
     - south, M5
     - ``clk``
     - 550 ps on the outputs, 500 ps on ``res_ready``
   * - ``s_axi_*``
     - north, M5
     - ``aclk``
     - 900 ps each way
   * - ``clk``, ``aclk``, ``rst_n``, ``aresetn``, ``inst_id``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - north, M5
     -
     - see Clocks, Resets and Scan

The feeder source drives the west-most ``fin_*``. The east-most ``fout_*``
can be left with ``fout_ready`` high, since no word should be addressed past
the last instance.

Straps
------

Tie ``inst_id`` of each instance to its position (0 to 3). Words carry the
address of their instance in bits 95:94, so the strap is the only thing that
tells the four copies apart. Hold ``scan_en`` and ``test_mode`` low in
functional mode.

Clocks
------

``aclk`` must come from the chip's divide-by-two of the ``clk`` source, with
its rising edges on ``clk`` rising edges, because the block times the paths
between the two domains as ordinary 1 ns paths and has no synchronizers on
them. The block's trees hold insertion delay to 350 ps and skew to 80 ps
over the registers of both clocks together.

The chip tree should treat each clock pin of an instance as a sink with the
block's mean register arrival already behind it. A chip register that
exchanges data with a block port then sees its edge at the same time as the
block's registers, which is what the port budgets above assume.

Every SS and FF timing figure in these notes from here on (the clock
arrivals, the bound between the clock pins, the hold margins and the arcs of
the models) is an estimate on the macros' typical views. The kit gives the
three SRAM macros only a typical view (0.7 V, 25 C), and the block and the
pair time them at SS and FF from it with 10% of derate each way. The mean
arrivals and their spread, from the pin to the register clock pins:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean (ps)
     - earliest to latest (ps)
     - skew (ps)
   * - ``clk``
     - SS
     - 324.4
     - 272.9 to 339.9
     - 67.1
   * - ``aclk``
     - SS
     - 323.9
     - 319.2 to 332.2
     - 12.9
   * - ``clk``
     - FF
     - 221.6
     - 183.6 to 238.9
     - 55.3
   * - ``aclk``
     - FF
     - 214.7
     - 211.4 to 219.6
     - 8.3

These are the figures of ``make clock_check`` on the layout of the
repaired RTL with the grid repair (``runs/rtl_repair.rst``), in
``build/views/clock_check/*.log``. Functional and shift mode read the
same. They meet the block's own targets of 350 ps of insertion and 80 ps
of skew over both clocks (67.1 ps at SS, 10.1 ps under the insertion
target at SS).
They change with every rebuild of the block, and this table is the one
place to update. The check reads the mode's SDC, which puts a
``BUFx2_ASAP7_75t_L`` driver on each clock pin, whereas the models are
written at the clock pin slews of Input slews below.

Between instances, the skew at the clock pins adds directly to the feeder
link. Each block meets a 530 ps budget with 30 ps of setup uncertainty, so a
link leaves 1000 - 30 - 440 - 440 = 90 ps for the abutted wire and the skew
between the two neighbours. The pair's flat timing (``make
pair_flat_timing``, ``runs/pair_first.rst``) reads +372.5 ps of setup and
+76.9 ps of hold on that link. In that pair both blocks' ``clk`` pins see
63.7 ps at SS, and their ``aclk`` pins 62.8 and 59.3 ps. On the pair of
the repaired RTL's block the tree stage reads 61.8 and 61.6 ps for
``clk`` and 62.0 and 60.8 ps for ``aclk`` at SS. The pair's flow
stops when the two blocks of one clock are more than 5 ps apart, and the
chip should hold all four instances within the same 5 ps. The pair does it
with one BUFx12f for each clock, midway between the two pins, driving
mirrored branches.

Inside each instance, paths run between the ``clk`` and ``aclk`` registers.
The block times them with both clock pins as ideal sources at time 0, so
the chip's trees may put the ``aclk`` pin of an instance later or earlier
than its ``clk`` pin only by as much as the block's slack on those paths
allows. Hold takes the launching clock early and the capturing clock late,
setup the reverse. With d the ``aclk`` pin arrival less the ``clk`` one,
the late ``aclk`` arrival less the early ``clk`` arrival must stay at or
under the upper end of d below (the smaller of the hold slack from ``clk``
to ``aclk`` and the setup slack from ``aclk`` to ``clk``), and the late
``clk`` arrival less the early ``aclk`` arrival at or under the lower end
taken positive (the smaller of the setup slack from ``clk`` to ``aclk`` and
the hold slack from ``aclk`` to ``clk``). ``make clock_bound`` gives the
range from the final database,
``make pair_clock_bound`` holds the pair's pins to it, and both modes read
the same. The figures below come from the layout of the repaired RTL with
the grid repair (``runs/rtl_repair.rst``), whose paths between the clocks
keep the final stage's 12 ps of hold (12.5 ps at FF).

.. list-table::
   :header-rows: 1

   * - corner
     - d from (ps)
     - d to (ps)
     - the pair, late ``aclk`` less early ``clk`` / late ``clk`` less early ``aclk`` (ps)
   * - SS
     - -76.7
     - +29.7
     - -2.4 to -0.9 / 18.0 to 19.3
   * - FF
     - -17.2
     - +14.7
     - -4.0 to -2.6 / 13.1 to 14.3

The arrivals are read at the first load behind each pin, which errs on
the safe side by the block's own spread there (1.4 to 3.0 ps). The bound
replaces the 12 ps of hold margin that the block's final stage keeps on
these paths for a parent whose trees run apart: a chip whose ``clk`` and
``aclk`` trees split earlier than the pair's must still meet it.

Resets
------

Each domain has one reset pin, active low. The block asserts it
asynchronously and releases it through its own two-flop synchronizer, and
every handshake output is low while the reset is low. In ``test_mode`` the
reset pins bypass the synchronizers and drive the resets directly.

.. list-table::
   :header-rows: 1

   * - pin
     - domain
     - released
     - minimum low time, with the clock running
   * - ``rst_n``
     - ``clk``
     - on the second ``clk`` edge after the pin rises
     - four ``clk`` cycles (4 ns)
   * - ``aresetn``
     - ``aclk``
     - on the second ``aclk`` edge after the pin rises
     - four ``aclk`` cycles (8 ns)

Two of the four cycles are taken by the synchronizer. The other two cover
the edge detector of the error-clear request and the feeder source upstream.
``rst_n`` is common to the row and to the feeder source, because words held
in the feeder stages when ``rst_n`` asserts are dropped and the source must
start again with the row. The block bounds the path from each reset pin to
one period of its own clock (1 ns and 2 ns) instead of timing it against an
edge. Each reset can be applied alone. ``rst_n`` alone keeps the QP
registers and the AXI slave, and ``aresetn`` alone keeps every candidate,
pending command and error bit.

Scan
----

Each instance has eight chains of SDFH flops. Chain 0 holds the 87 ``aclk``
flops and chains 1 to 7 hold 2,186 ``clk`` flops each, except chain 4 with
2,185, so no chain mixes the clocks. The chip shifts with ``test_mode`` and
``scan_en`` high, both reset pins high, and ``clk`` and ``aclk`` at 200 MHz
in phase. A load of the longest chain takes 2,186 cycles, 10.9 us.

.. list-table::
   :header-rows: 1

   * - pin
     - use
   * - ``test_mode``
     - High for the whole test. It routes both resets around the
       synchronizers.
   * - ``scan_en``
     - High to shift and low to capture. It is also the test enable of every
       clock gate.
   * - ``scan_in[i]``, ``scan_out[i]``
     - Chain i. A ``BUFx2_ASAP7_75t_L`` sits between each port and the end
       flop of its chain.

The SDFH cell has only a QN output, so every hop inverts. A chain of L flops
returns its input L cycles later, inverted when L is odd, which is the case
for chains 0 and 4 of one block. The pair links ``scan_out`` of
``u_ispr0`` to ``scan_in`` of ``u_ispr1``, chain by chain, so each of its
chains has an even length and does not invert. Each link crosses a block
width over the north edge, so the pair puts a BUFx4f beside the
``scan_out`` pin to drive the wire and another beside the ``scan_in`` pin
to drive the pin, which then sees the edge that the models assume (Input
slews). The block's own port buffer alone gives the wire a 330 ps edge at
SS in release 1.0's pair, over the 320 ps limit of a cell input. The chip
needs the same for every link of the row. A row of four linked the same
way gives chains of 348, 8,740 and 8,744 flops. The chain order of each
block is in the flow's chain report (``reports/scan_chains_cts.txt``), and
``make scan_shift`` shifts a pattern through all eight chains of the final netlist.

Feeder source
-------------

The feeder source must keep the two credit rules of *Elbeuf-ISPR interface*,
Bank ownership and the credit rule: a bank is sent to only after every
candidate sealed earlier on it has returned its last result beat, and a
context's command is sent only while at most one earlier candidate of that
context is outstanding. Before each command it writes the context's QP over
AXI and waits for the write response. A command takes the QP in the cycle it
is accepted on its own instance's ``fin_*``, and a command for the instance
at position k reaches that instance 2k cycles after instance 0 accepted it.
The source therefore starts the next write of that context's QP only after
the command has reached its instance, 2k cycles after instance 0 accepted
it, or a write that the slave takes sooner changes the QP of a command still
on its way to instance 2 or 3. Words that break a rule are dropped and
counted in the ``ERROR`` register of the instance, so a misfed instance never
stops the other three.

Result bus
----------

Each instance has its own result bus on its south edge. Mode decision may hold
``res_ready`` low for as long as it needs. The instance then stops its own
loop, while the feeder keeps passing words to the other instances in two
cycles each.

Power
-----

The static drop budget is 2% of 0.7 V on each rail. The block takes 1.25%
(8.75 mV), measured from its M8 pins, and the chip's grid and bumps above
them get 0.75% (5.25 mV), as the pair does. The block's supply pins are
horizontal M8 straps across the whole core, twenty of each rail:

.. list-table::
   :header-rows: 1

   * - rail
     - lowest strap (um above the bottom edge)
     - width (um)
     - pitch (um)
     - x (um)
   * - VSS
     - 2.82 to 4.42
     - 1.6
     - 10.8
     - 1.08 to 142.344
   * - VDD
     - 4.82 to 6.42
     - 1.6
     - 10.8
     - 1.08 to 142.344

The grid setting behind them is a width of 1.6 um, a pitch of 10.8 um and an
offset of 2.0 um (``strap_m8`` in ``flow/settings.tcl``).

Each block draws 100.7 mW at the workload's activity at TT, about 144 mA
on each rail (the repaired RTL's recorded sign-off run,
``runs/signoff.csv``), so the row draws about 403 mW. Of each
block's figure, 54.3 mW is in the seven SRAM macros. Their
views are typical only, and sign-off adds an estimate of 3 mW to each. The
grid inside the block was sized for about 8.5 mW in each register file
(*Elbeuf-ISPR specification*, Power grid).

The pair's grid can be repeated along the row. Its M9 runs vertically over
the whole die, with one strap of each rail every 5.312 um (1.656 um wide,
1 um apart), and drops vias onto the M8 pins wherever it crosses them.
The block width is exactly 27 of those pitches, so every instance sees the
same straps, with its vertical centre line (71.712 um from its west edge)
midway between a VSS and a VDD strap. The bumps are 16 um pads in columns
35.856 um apart (a quarter of the block width), with a column on each
block's centre line. The two rails alternate within a column and swap from
one column to the next, and the pads of each rail stand 43.2 um apart in a
column, four M8 pitches. Sign-off takes a block's whole current at points on
its centre line, so the position of the M9 straps against that line matters
more than their width. With this grid the pair's flow estimates 0.292% on
VDD and 0.339% on VSS at 100.7 mW a block (its estimate on the placed
database, ``runs/rtl_repair.rst``, The pair on the repaired block), and the pair meets its 0.75% up to about 220 mW a block (*Elbeuf-ISPR pair*, Power grid and bumps).

Hand-off views
--------------

The block is handed over as GDS, LEF with supply pins on M8, Liberty at SS,
TT and FF, the final netlist with and without physical cells, SPEF at SS and
FF and the SDC of each mode. ``make views`` writes the LEF, the Liberty and
the SPEF of each corner from the final database into
``build/flow/ispr/base/views/``, and ``make compare_views`` checks the
Liberty against the routed block. ``make handoff`` gathers everything in
``build/handoff/`` (see Using the hand-off).

Each timing model is written by ``write_timing_model`` in an OpenROAD
session of its own, with one corner and one mode loaded
(``flow/views.tcl``). With several corners in one session the fast model
gets the slow corner's clock-to-output, which would hide hold misses at the
parent. The session reads the mode's SDC through
``constraints/ispr_views.sdc``, which leaves out the input drivers, and then
drops the exceptions of the port paths (the reset bounds and their dropped
hold checks), since the parent applies its own. The output loads go to zero
before the SPEF is read, so that no clock-to-output table counts the SDC's
load on top of the parent's.

The two modes time the ports quite differently, because ``test_mode`` routes
both resets around their synchronizers and ``scan_en`` is free only in
shift mode. Some figures at SS of the first pass's routed block (route
stage of commit 294439b, ``runs/views.rst``), which show how far apart the
modes lie:

.. list-table::
   :header-rows: 1

   * - arc
     - func (ps)
     - shift (ps)
   * - ``rst_n`` setup (recovery) to ``clk``
     - -291.3
     - 436.8
   * - ``aresetn`` setup to ``aclk``
     - 696.0
     - 88.2
   * - ``fout_valid`` clock-to-output, late
     - 536.8
     - 449.3
   * - ``res_valid`` clock-to-output, late
     - 552.5
     - 462.5
   * - ``scan_en`` setup to ``clk``
     - held at 0, no arc
     - 374.5

One set of arcs can't serve both modes, and sign-off takes one Liberty file
per corner for every mode. We therefore write one model per mode and
corner, and ``flow/views_merge.tcl`` joins the two modes of a corner into
``ispr_ss.lib``, ``ispr_tt.lib`` and ``ispr_ff.lib``. Every arc of the
functional model carries ``when : "!test_mode"`` and every arc of the shift
model ``when : "test_mode"``. A parent that holds ``test_mode`` by case
analysis, as both modes of the pair do, times exactly the arcs of its mode.
One that leaves it free times both sets of arcs. The per-mode files
(``ispr_ss_func.lib`` and so on) stay beside the merged ones but are not
handed over.

A few checks depend on the instance's position, because ``inst_id`` feeds
the ID word of the AXI readback and the feeder's destination compare. The
views compute every setup and hold arc with ``inst_id`` free and again at
each of its four values, and an arc that moves by more than 2 ps is
written once per value under a condition on both strap bits, joined to
the mode's (``when : "!test_mode & !inst_id[1] & inst_id[0]"``). Tie
``inst_id`` with tie cells or constants that the timer sees, so that each
instance reads the arcs of its own position. With the strap left free the
timer takes the worst of the four. On the repaired RTL's block one arc is
split this way, the hold of ``s_axi_araddr[3]`` to ``aclk``. At SS it
asks for 222.0 and 220.5 ps (rise and fall) at position 0, 230.5 and
246.3 ps at position 2, and 232.6 and 249.2 ps at positions 1 and 3.

Clock latency and derates
~~~~~~~~~~~~~~~~~~~~~~~~~

The arcs count from the clock edge at the block's ``clk`` and ``aclk``
pins. A clock-to-output arc contains the block's own insertion delay to the
launching register, and a setup or hold arc has the insertion delay to the
capturing register taken out. The parent adds its own latency up to the
pins. Every model is written at the input slews of Input slews below, the
clock pins included, so the arcs hold for the edge that the chip's tree
delivers rather than for an ideal one.

One rule covers the derates: every arc times the inside of the block as
flat timing with the block's on-chip variation (5% on cells and nets, 10% on
the SRAM macros) would. A parent's ``set_timing_derate -cell_delay``
reaches the delay arcs of a model (clock-to-output, pin-to-pin and the
clock-tree arcs) but not its setup and hold arcs. So the delay arcs carry
no derate, and the parent's 5% derates them, while the setup and hold arcs
are written from the block's derated timing: each is the worst, over the
registers and macros that the pin reaches, of the data delay with its late
derate plus the register's setup less the capture latency with its early
derate (for hold, early data against late capture). ``write_timing_model``
leaves the derates out of its checks and reads them a few ps off the
block's timing, so ``flow/views.tcl`` replaces every setup and hold value
with the one it times itself. A reset that the functional SDC bounds
without clock latency (``rst_n`` and ``aresetn``, ``set_max_delay
-ignore_clock_latency``) gets a recovery value without the capture tree,
since a parent's bound of the same kind can't take an inner latency out of
an arc.

The chip's SDC must therefore derate the block instances exactly as its
own cells: a global ``set_timing_derate -early 0.95`` and ``-late 1.05`` on
cell and net delays, and no derate of its own on the ``ispr`` instances or
their library cell. A chip that uses another derate must have the models
written again with it in ``constraints/ispr_common.sdc``, or its check arcs
are derated by 5% whatever the chip assumes.

Each model states in its ``comment`` attribute the mean early and late
latency of the block's registers behind each clock pin, with the derates
(for example ``clk 291.0/338.7 ps, aclk 295.8/339.0 ps`` at SS on the
repaired RTL's layout). A
parent that counts port budgets from the block's registers, as the pair's
SDC does in flat timing, counts them from these figures through the models.
The clock pins also carry ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs with the range of the insertion delay.

Input slews
~~~~~~~~~~~

A model's setup and hold values and its clock-to-output tables have no
input slew axis, so each model holds for one slew at each input pin, the
one that the pair delivers there. The feeder inputs are the exception. In
a row each is driven either by the neighbour's feeder output or, at the
row's first block (``fin_*``) and last block (``fout_ready``), by a port
buffer of the chip, so their setup and hold arcs are tables over the
input's own transition with two points: the port buffer's slew of the
last row below and the neighbour's output slew. On the repaired RTL's
layout (``runs/rtl_repair.rst``) the two points are up to 11.3 ps apart at
SS, 7.2 ps at TT and 4.6 ps at FF, since the slower edge delays the data into
the block. The reader interpolates between them and extends the line
beyond them. ``constraints/ispr_views.sdc`` sets them,
and ``flow/views.tcl`` writes the slews of each model beside it
(``ispr_ss_func_inputs.sdc`` and so on, in the hand-off).

.. list-table::
   :header-rows: 1

   * - pins
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - the pair's source
   * - ``clk``
     - 96
     - 87
     - 83
     - its clock tree, one BUFx12f for both blocks
   * - ``aclk``
     - 88
     - 79
     - 75
     - the same
   * - ``rst_n``, ``aresetn``
     - 113, 125
     - 86, 96
     - 73, 82
     - one input buffer driving both blocks
   * - ``scan_en``, ``test_mode``
     - 139, 166
     - 106, 128
     - 91, 110
     - the same
   * - ``fin_*``, ``fout_ready``
     - the neighbour's output, and 12
     - the neighbour's output, and 9
     - the neighbour's output, and 7
     - the slew that the block's own ``fout_*`` (``fin_ready``) output gives
       into the input's load, up to 84.2 ps at SS; and a port buffer beside
       the pin (the setup and hold arcs are tables over both)
   * - every other input, ``scan_in`` included
     - 12
     - 9
     - 7
     - a port buffer beside the pin

The chip's tree must deliver the clock pins the slews above. A clock pin
slew between 60 and 130 ps at SS moves no rising-edge arc by more than
2.7 ps against the model written at 96 ps (functional SS models written at
60, 96 and 130 ps on release 1.0's database). A data input driven much
slower than the table, such as a scan link that crosses a whole block
width from the neighbour's ``scan_out`` (330 ps at SS in release 1.0's
pair), puts its path tens of ps behind the model, so the chip must buffer
each scan link beside the ``scan_in`` pin, as the pair does.

Early views
~~~~~~~~~~~

A model holds one clock-to-output arc for each clock edge, at the latest
arrival. Its early view (``ispr_ss_early.lib`` and so on) is the same model
with each clock-to-output and pin-to-pin table moved down to the earliest
arrival, by up to 115 ps at SS on the functional ``fout_valid`` of the
first pass's block (``runs/views.rst``), whose earliest and latest paths
start at different registers. The pair's stages
that repair hold (``read_timing_corners`` in
``flow/pair/timing.tcl``) read it beside the late view with
``read_liberty -min``. Sign-off of the pair reads the late view alone, so
its hold checks on block outputs are optimistic by that spread, and the
pair's flat timing is the judge there.

Comparison with the routed block and with flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/compare_views.tcl`` times the routed block in OpenROAD, and the
merged view in sta inside a parent that instantiates it once, for each
corner and mode. Both sides read the mode's SDC through
``constraints/ispr_views.sdc`` with the model's input slews, keep the SDC's
derates and drop the clock uncertainty and the port exceptions, and both
take the loads of the ``[[timing.port]]`` entries in
``signoff/ispr.limits.toml`` on the outputs. Every port figure is compared:
clock-to-output at its latest and earliest, setup and hold of every input,
and the pin-to-pin arcs. The target fails when a figure differs by more
than 10 ps, or is timed on one side alone. Since the setup and hold values
are written by the same computation that the block side repeats, this
comparison checks the model files (their merging, conditions, early views
and clock-to-output tables) more than the check values.

The check values are judged in a parent: ``make pair_abutment_compare``
sets the timing of the pair through the models (``make pair_abutment``)
beside its flat timing (``make pair_flat_timing``), block pin by block
pin, for both checks at SS and FF in both modes, with the pair's own
derates on both sides. Each side takes the worst path through the pin, as
``report_checks -through`` gives it, and the target fails when a pin's
slack differs by more than 10 ps or is timed on one side alone.

Using the hand-off
------------------

``make handoff`` copies the hand-off into ``build/handoff/``. Its rules
depend on the flow's own targets (``gds``, ``views``, ``final``), so after
``make signoff`` it runs no stage of the flow. It fails when a file is
missing or empty, or when the folder holds a file that is not listed.
``MANIFEST`` gives each file's size, sha256, the make target that wrote it
and its source, with the commit of the working tree and a flag when the
tree had uncommitted changes.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - target
   * - ``ispr.gds``
     - the final layout, with fillers and decaps in every gap of the rows. The
       SRAM cells are empty, since the kit has no layout for them.
     - ``gds``
   * - ``ispr.lef``
     - the abstract
     - ``views``
   * - ``ispr_ss.lib``, ``ispr_tt.lib``, ``ispr_ff.lib``
     - timing models of both modes
     - ``views``
   * - ``ispr_ss_early.lib``, ``ispr_tt_early.lib``, ``ispr_ff_early.lib``
     - early views
     - ``views``
   * - ``ispr_ss_func_inputs.sdc`` and the five others of each corner and
       mode
     - the input slews that each model was written for
     - ``views``
   * - ``ispr_ss.spef``, ``ispr_ff.spef``
     - extracted parasitics of the final database
     - ``views``
   * - ``ispr.v``
     - final netlist of logic and SRAMs (103,572 instances)
     - ``handoff``, from the netlist of ``final``
   * - ``ispr_physical.v``
     - the same with its 164,649 fillers, decaps and taps
     - ``final``
   * - ``constraints/``
     - ``ispr_func.sdc``, ``ispr_shift.sdc``, ``ispr_common.sdc`` and
       ``ispr_views.sdc``
     - committed
   * - ``ispr.pins``
     - the pin order
     - committed

A parent reads the LEF and the merged Liberty of each corner, and the early
view beside it with ``read_liberty -min`` where it repairs or checks hold.
It holds ``test_mode`` by case analysis (0 in functional mode, 1 in shift),
so that it times exactly the arcs of its mode. ``s_axi_bresp[0]`` and
``s_axi_rresp[0]`` are tied low, each by a tie cell of its own, which the
models don't show. The pair marks them with ``function : "0"`` in its own
copies (``flow/pair/block_views.tcl``), and the chip needs the same.

The models hold in a parent that derates the instances as its own cells
and drives the pins with the slews of Input slews, within 10 ps of flat
timing on every block pin of the pair. The chip's timing can still be
closed flat, as the pair's is. ``scripts/flat_timing.tcl`` reads ``ispr.v``
once, links it under every instance and reads a block SPEF for each one
with ``read_spef -path``. Both SPEF files carry the same values, because the
kit's extraction rules hold a single process corner. Neither netlist has
supply pins. ``ispr_physical.v`` serves layout-versus-schematic checks, and
``ispr.v`` serves simulation and timing.

The SDC files constrain the block alone. Each sources
``constraints/ispr_common.sdc`` by a path relative to the working folder,
which resolves from ``build/handoff/`` too, and ``/opt/signoff/sdc.tcl`` by
its full path, a helper that comes with the sign-off command and is not
part of the hand-off. The port budgets count from the mean register arrival
(``at_mean_arrival``), which is measured on the built tree. Set
``clock_tree_built`` to 1 before the SDC is read and propagate the clocks,
as the flow's stages do from the clock tree on. ``ispr_views.sdc`` is the
wrapper through which ``flow/views.tcl`` reads a mode for the models.

Open items
----------

Release 1.0 (commit 3906746, ``runs/release.rst``) is the latest release:
its block is signed off on the 143.586 um outline, and its pair ends
SIGNOFF OPEN, open only on the row that the sign-off command can't serve.
The repaired RTL's block on the 143.424 um outline, with the grid repair
(``runs/rtl_repair.rst``), is signed off as a block, and its pair ends
SIGNOFF OPEN on the same row alone. Release 1.1 waits for a clean run of
it. The items below bear on integration, each with the run that gave its
figure. ``signoff/pending`` holds every open sign-off item.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
     - pending row
   * - the pair's port budgets in sign-off
     - sign-off counts them from the clock edge at the pair's ports, while
       the models' arcs include the blocks' insertion (about 330 ps at SS
       behind the pins, and the pair's tree about 60 ps ahead of them), so
       port paths read up to that much short there (output setup -320.6 ps,
       hold -313.1 ps at SS). Flat timing (func SS setup +8.4 ps, FF hold
       +0.7 ps) and timing through the models with the budgets counted from
       the blocks' registers (func SS setup +39.9 ps, FF hold +8.7 ps)
       pass
     - the repaired RTL's pair, recorded sign-off run
     - ``ispr_pair:slack`` (``tool:``)
   * - timing through the models against flat timing
     - every one of the 7,568 pin checks within 10 ps; the largest
       difference is -9.6 ps, on ``u_ispr0/scan_en`` hold, close to the
       limit
     - ``make pair_abutment_compare`` of the repaired RTL's pair
     - none
   * - hold margin in the block
     - +0.7 ps at FF after the final stage's swaps; the worst path, in the
       transpose banks, is all RVT already. A parent whose flat timing
       reads hold a few ps worse inside a block than the block alone must
       leave that margin in its own trees
     - the repaired RTL's block, recorded sign-off run
     - none
   * - clock pins at TT
     - 59.46 ps against sign-off's 60 ps
     - the same run
     - none
   * - input slews
     - the models hold for the slews of Input slews; a chip that drives a
       pin much slower (an unbuffered scan link) must buffer it or keep
       margin
     - ``runs/models.rst``
     - none
