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
   * - trial synthesis at four and two lanes (commit f13d209, variants lanes4 and lanes2)
     - synthesis
     -
     -
     -
     -
     -
     - 144,256 and 98,978 cells; 20,943 and 15,450 um2
     - lanes.rst
   * - two lanes, before the enable tree on placed pins (commit 11654f9, variant lanes2)
     - global placement
     - -42.9 / -105
     - -3,835.5
     - +31.6 / -6.9
     -
     -
     -
     - place_lanes2.rst
   * - two lanes, denser power grid (CI flow of commits 6eda675 and 2624ebd)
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
