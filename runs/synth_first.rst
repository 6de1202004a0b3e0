First synthesis of the full RTL
===============================

The first run of ``make synth`` on the complete RTL (four lanes) gave three
times the cells that the architecture plan expected, and the die grew with
it. The figures come from the Yosys statistics and the floorplan stage::

       152188 2.19E+04 cells
        18419  5370.98   DFFHQNx1_ASAP7_75t_L
          361   94.741   ICGx1_ASAP7_75t_R
    cells 21275.7 um2, macros 1986.3 um2, core 166.914 x 250.290 um, die 169.074 x 253.530 um
    utilization 56.00% (cells 21275.7, taps 131.3, macros 1986.3, core 41776.9 um2)

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - synthesis
   * - cells
     - about 50,000
     - 152,188 (142,943 without buffers and ties)
   * - flops
     - about 10,000
     - 18,419, plus 4 in the reset synchronizers
   * - clock gates
     - not counted
     - 361 (11 in the RTL, 350 inferred)
   * - SLVT share
     - at most 28%
     - 9.6%
   * - standard cell area after the scan swap
     - about 7,650 um2
     - 21,276 um2
   * - die
     - 107 x 161 um
     - 169.1 x 253.5 um

The specification plans 100,000 cells, and sign-off accepts a synthesized
netlist of up to 1.5 times that, buffers and ties aside. At 142,943 the RTL
is within 5% of that bound, so any growth of the datapath needs a look at
where the cells go first. Synthesis is flat, so the statistics do not split
the count by unit.

Before this run, elaboration stopped in slang with ``unroll limit of 4000
exhausted`` in the constant functions of ``ispr_pred`` and ``ispr_dst_pass``,
and took over six minutes to fail. The RTL was changed while we looked, and
the run above elaborates in 5 s with the default limit.

Synthesis took 12 minutes on four threads, most of it in ABC.
