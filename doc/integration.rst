Elbeuf-ISPR integration notes
=============================

The chip places four ``ispr`` instances in a row, west to east, abutted with
no channel. Instance k's ``fout_*`` pins meet instance k+1's ``fin_*`` pins,
which works because both sets sit at the same offsets from the top of the
block, on M4 at a 0.192 um pitch from 6.0 um below the corner, in the order of
``flow/ispr.pins``. That file is frozen once the chip floorplan places the
first instance. The feeder source drives the west-most ``fin_*``, and the
east-most ``fout_*`` can be left with ``fout_ready`` high, since no word
should be addressed past the last instance.

Straps
------

Tie ``inst_id`` of each instance to its position (0 to 3). Words carry the
address of their instance in bits 95:94, so the strap is the only thing that
tells the four copies apart. Hold ``scan_en`` and ``test_mode`` low in
functional mode.

Clocks and resets
-----------------

Both clocks enter on the north edge. ``aclk`` must come from the chip's
divide-by-two of the ``clk`` source, with its rising edges on ``clk`` rising
edges, because the block times the paths between the two domains as ordinary
1 ns paths and has no synchronizers on them. The block's trees are built for
at most 350 ps of insertion and 80 ps of skew over both clocks, so the chip
tree should deliver matched latency to the four instances; an abutted
neighbour then sees the same edge within the feeder's 500 ps budgets.

``rst_n`` is common to the row and to the feeder source. It must be held low
for at least four ``clk`` cycles, and ``aresetn`` for at least four ``aclk``
cycles, with the clocks running. Words held in the feeder stages when
``rst_n`` asserts are dropped, so the feeder source must be reset with the
row.

Feeder source
-------------

The feeder source must keep the two credit rules of *Elbeuf-ISPR interface*,
Bank ownership and the credit rule: a bank is sent to only after every
candidate sealed earlier on it has returned its last result beat, and a
context's command is sent only while at most one earlier candidate of that
context is outstanding. Before each command it writes the context's QP over
AXI and waits for the write response. Words that break a rule are dropped and
counted in the ``ERROR`` register of the instance, so a misfed instance never
stops the other three.

Result bus
----------

Each instance has its own result bus on its south edge. Mode decision may hold
``res_ready`` low for as long as it needs; the instance then stops its own
loop, while the feeder keeps passing words to the other instances in two
cycles each.

Power
-----

The block's supply pins are M8 straps. The chip or the pair feeds them from
M9, and the 2% static drop is shared as 0.5% inside the block and 1.5% above
it. Allow 3 mW for each of the seven SRAM macros in the chip's power budget,
an estimate, since the macros have only typical views.

Hand-off views
--------------

The block is handed over as GDS, LEF with supply pins on M8, Liberty at SS,
TT and FF, the final netlist, SPEF and the SDC of each mode. These views are
built from the routed database, which does not exist yet: the flow currently
ends at global placement.
