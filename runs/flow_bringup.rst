Flow bring-up on a trial top
============================

Before ``rtl/ispr.sv`` synthesized, we ran the stages on a trial top that held
the real ports, the seven SRAM wrappers, both reset synchronizers, one RTL
clock gate and about 7,000 flops of filler logic (47,500 cells placed, die
105.6 x 158.5 um). It was never committed. Four faults showed up, and each is
now caught by a check of the flow.

Scan enable left unbuffered. The functional SDC holds ``scan_en`` at 0, and
both ``buffer_ports`` and ``repair_design`` skip a constant net, so the scan
enable reached 7,238 SE pins straight from the port. Shift mode read::

    7238 8639.4 56163.0 28545.1 30575.1 ^ scan_en (in)
                                   -29147.0   slack (VIOLATED)

``flow/place.tcl`` now lifts the case analysis on ``scan_en`` and
``test_mode`` while it buffers and repairs, and sets it again before the
timing report.

Open SI pins and reset pins without an input delay. ``check_setup`` found
7,237 unconstrained endpoints (every ``*/SI``) and two inputs without an input
delay (``rst_n``, ``aresetn``), and the place stage stopped with FLW-0031.
Each SI now takes its own flop's QN until the chains are stitched, and each
reset pin gets a zero input delay on its own clock beside its maximum delay.

Reset bound too tight towards the ports. A single ``set_max_delay 500`` from
both resets left -549 ps on ``aresetn`` to ``s_axi_awready``, because OpenSTA
takes the output budget (930 ps) out of the maximum delay. The bound is now
one period of the reset's own clock (1000 ps for ``rst_n``, 2000 ps for
``aresetn``).

Supply pins on four layers and clock gates off the scan enable. With
``-extend_to_boundary`` on every strap, pdngen made block pins of the M5, M6
and M7 straps as well as M8, and the floorplan check failed
``pins/layers (VSS VDD)``. The straps now stop at the core and only M8 forms
pins. The same check later failed ``scan/enable`` on the trial database,
where 12 clock gates inferred by Yosys still had SE tied low, which would
stop the clock of their registers during shift. The scan stage now moves
every gate's SE to ``scan_en``.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - shift setup WNS
     - -29,147 ps
     - +449 ps
   * - functional setup WNS (filler logic)
     - -242 ps
     - -242 ps
   * - unconstrained endpoints
     - 7,237
     - 0
   * - supply pin layers
     - M5, M6, M7, M8
     - M8
