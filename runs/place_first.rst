Placement of the full RTL
=========================

The first placement of the full RTL (152,188 cells) took 40 minutes and
met neither mode. Functional setup missed by 292 ps in the inverse
transform, and shift setup missed by 831 ps because the scan enable had
become a chain::

     59   73.2  131.3   62.8 2096.8 ^ input158/Y (BUFx8_ASAP7_75t_L)
     46   57.8  156.3  115.3 2212.2 ^ place28447/Y (BUFx5_ASAP7_75t_L)
    ...
     25   30.1  187.9  126.8 5739.8 ^ place28127/Y (BUFx2_ASAP7_75t_L)
                188.0    2.9 5742.7 ^ u_result.spare_data[98]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)

The stage had lifted the functional case analysis on ``scan_en`` for the
whole of placement, so that the port buffer and the repair would see the net.
The timing-driven placement then repaired the 18,780 SE pins for slew alone
and strung them along 30 buffers, 3.7 ns deep.

We tried three fixes. A scan enable tree built on placed pins, after a plain
(not timing-driven) placement, met shift but left functional timing at
-822 ps, because ABC's fanout buffers (chains of BUFx2, 16 deep on the worst
path) stayed in. Removing those buffers first made it -1239 ps, since the
slew repair then built the same kind of chain on every wide net. What
worked keeps the case analysis lifted only for ``buffer_ports``, removes the
synthesis buffers, runs the timing-driven placement with ``scan_en``
constant (so its repair leaves the net alone), and then builds the tree on
the placed SE pins (``flow/enable_tree.tcl``).

.. list-table::
   :header-rows: 1

   * - run
     - func WNS / TNS
     - shift WNS / TNS
     - func hold / shift hold
     - place stage
   * - timing-driven, scan_en repaired with the rest
     - -292.4 / -33,599 ps
     - -831.0 / -826,888 ps
     - +34.6 / -6.6 ps
     - 40 min
   * - plain placement, ABC buffers kept, scan enable tree
     - -822.1 / -345,720 ps
     - +166.2 / 0 ps
     - +37.0 / -7.9 ps
     - 5 min
   * - plain placement, ABC buffers removed, scan enable tree
     - -1238.7 / -1,229,520 ps
     - +385.2 / 0 ps
     - +27.0 / -3.3 ps
     - 5 min
   * - timing-driven with scan_en constant, then the tree
     - -233.5 / -28,260 ps
     - +526.3 / 0 ps
     - +32.7 / +3.2 ps
     - 9 min

Figures are at SS with ideal clocks, placement parasitics, the derates and
the uncertainty of the SDC, and the SRAM arcs come from typical-only views,
so they are estimates. The last run has 360 failing endpoints in functional
mode, all in the second passes of the two transforms, and 4.0% of its cells
are SLVT. The worst paths start at a control flop with a wide fanout into
the folded sums::

    clk -233.5 u_idst.u_core.bank_mid$_DFFE_PP_ -> u_idst.u_core.u_pass2.folded[0][52]$_DFFE_PP_
    clk -218.9 u_idst.u_core.start2$_SDFF_PN0_ -> u_idst.u_core.u_pass2.eleven_part[0][16]$_DFFE_PP_
    clk -215.3 u_fdst.u_core.start2$_SDFF_PN0_ -> u_fdst.u_core.u_pass2.eleven_part[0][16]$_DFFE_PP_

No timing repair runs before the clock tree, and hold is not repaired at
this stage. The shift-mode hold figure before the last run came from the
stand-in hop of each SI to its own QN, which the stitched chains replace.
