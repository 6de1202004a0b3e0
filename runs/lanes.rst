Trial synthesis at four and two lanes
=====================================

We synthesized the whole block at both lane counts with the flow's own
synthesis settings (ORFS synthesis with ``flow/synth.tcl``, CORNER WC,
``SYNTH_ARGS = -noabc``, LVT with SLVT allowed, DFFHQx4 kept out, Yosys clock
gates). Both runs read the same RTL, from commit f13d209 with the bench's
reset fix, and differ only in ``LANES`` in a copy of the package
(``scripts/lanes_count.sh 4`` and ``scripts/lanes_count.sh 2``, flow variants
``lanes4`` and ``lanes2``). Figures are Yosys's ``stat`` of the mapped netlist
before placement, macros included in the cell count.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - cell area (um2)
     - flops
     - buffers
     - XOR, XNOR and MAJ cells
     - clock gates
   * - 4
     - 144,256
     - 20,943
     - 18,180
     - 7,843
     - 42,736
     - 235
   * - 2
     - 98,978
     - 15,450
     - 15,568
     - 5,846
     - 24,550
     - 236

Two lanes is the value nearest the planned 50,000 cells, so ``LANES`` is 2.
The design is about twice the plan's estimate at either count. Most of the
difference is the arithmetic: with ``-noabc`` every full adder of the pass
engines and the quantizer multiplies maps to an XNOR pair and a MAJ cell,
and the flop count (about 15,600 at two lanes) is half again the plan's
10,000, because the transposes, the level delay line, the predictor's
reference arrays and the beat control are all flops. At two lanes the block
sustains one candidate per 128 cycles (bench ``workload``: ``FIGURE
candidate_cycles 128.00``), so candidate_cycles x lanes is 256 against the
specification's 257.

Nothing was cut or padded for the count. The four-lane netlist is also under
the limit file's 1.5 x 100,000 cells only by its buffers, which is a second
reason for two lanes.
