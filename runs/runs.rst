Runs of the ispr flow
=====================

Each row is one run of the flow on the full RTL. Timing is at
SS after global placement with ideal clocks, so the routing columns stay
empty until the later stages exist.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - func WNS / TNS (ps)
     - shift WNS (ps)
     - hold func / shift (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - first synthesis, four lanes
     - synthesis
     -
     -
     -
     -
     -
     - 19,933 cells (before the scan swap), 1,926 macros (Liberty)
     - synth_first.rst
   * - first placement, four lanes
     - global placement
     - -292.4 / -33,599
     - -831.0
     - +34.6 / -6.6
     -
     -
     -
     - place_first.rst
   * - plain placement, scan enable tree
     - global placement
     - -822.1 / -345,720
     - +166.2
     - +37.0 / -7.9
     -
     -
     -
     - place_first.rst
   * - plain placement, ABC buffers removed
     - global placement
     - -1238.7 / -1,229,520
     - +385.2
     - +27.0 / -3.3
     -
     -
     -
     - place_first.rst
   * - timing-driven, tree after placement, four lanes
     - global placement, early sign-off PARTIAL
     - -233.5 / -28,260
     - +526.3
     - +32.7 / +3.2
     -
     -
     - 21,767 cells, 1,986 macros (LEF)
     - place_first.rst
   * - two lanes, denser power grid
     - global placement, floorplan check passed
     - +0.8 / 0
     - +561.6
     - +11.8 / -3.7
     -
     -
     - 14,778 cells, 1,986 macros (LEF)
     - ir_probe.rst, place_lanes2.rst

The bring-up on a trial top and the failing runs of every check are in
flow_bringup.rst and flow_checks.rst.
