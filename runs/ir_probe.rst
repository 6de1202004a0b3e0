Static drop of the first power grid
===================================

After the first good placement at four lanes we ran OpenROAD's ``analyze_power_grid`` on
the placed block, fed at its M8 pins, with the SS libraries, placement
parasitics and the default activity. M8 and M9 got the extraction rules'
resistance (8.4e-3 and 8.9e-3) first, since the platform gives them none and
the analysis otherwise stops with PSM-0021. The power came out at 108 mW,
33 mW of it in the seven SRAMs.

The first grid (straps on M5 and M6 every 10.8 um, M7 and M8 every 21.6 um)
read::

    Worstcase IR drop: 6.52e-02 V
    Percentage drop  : 10.34 %

The worst nodes were the supply pins of ``u_ref2`` and ``u_ref1``. The east
column sits beyond the last M7 strap, so its current crossed about 10 um of
M6. We then rebuilt the grid in the same session with denser straps and
analyzed again.

.. list-table::
   :header-rows: 1

   * - M5 / M6 / M7 / M8 pitch (um)
     - worst drop
     - average drop
     - worst place
   * - 10.8 / 10.8 / 21.6 / 21.6
     - 65.2 mV (10.3%)
     - 6.4 mV
     - ``u_ref2`` supply pins
   * - 5.4 / 5.4 / 10.8 / 10.8
     - 12.1 mV (1.9%)
     - 1.1 mV
     - logic at (42, 215) um
   * - 2.7 / 5.4 / 10.8 / 10.8
     - 8.2 mV (1.3%)
     - 0.8 mV
     - ``u_ref2`` supply pins

The second grid is now in ``flow/settings.tcl``. With it, 99% of the cells
see less than 4 mV. The specification's 0.5% (3.2 mV) is not met, and the
estimate is rough: the activity is OpenROAD's default rather than the
workload's, the SRAM power is their typical Liberty's, and the clock is
ideal. The sign-off ir check, at the end of the flow, is the figure that
counts.

The same analysis on the two-lane block (143.6 x 215.5 um), with the second
grid as the flow now builds it, read 105 mW and::

    Average IR drop  : 1.54e-03 V
    Worstcase IR drop: 1.94e-02 V
    Percentage drop  : 3.07 %

The smaller die carries nearly the same power, so its density is higher and
the drop is worse than at four lanes. It is an open item against the 0.5%
of the specification.
