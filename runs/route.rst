Detailed routing of the block
=============================

The route stage (``flow/route.tcl``, scripts of commit 294439b) took the
global-routed database of the clock tree stage (``grt.odb``: no overflow,
M2 at 43% and M3 at 53% of capacity) through detailed routing on M2 to M7,
clock nets on M4 and above.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - threads
     - result
   * - first
     - 8
     - stopped by hand after the first iteration (31 min, 33 GB) when the
       make job above it was ended; no database
   * - second
     - 12, at most 30 iterations
     - routed; 1 violation left; 2 h 44 min elapsed, 22 h 56 min of CPU,
       peak 41.8 GB

Violations by iteration (second attempt)
----------------------------------------

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - elapsed (min)
   * - 0
     - 31,426
     - 22
   * - 1
     - 4,387
     - 33
   * - 2
     - 2,656
     - 25
   * - 3
     - 103
     - 16
   * - 4
     - 28
     - 15
   * - 5
     - 11
     - 10
   * - 6
     - 9
     - 7
   * - 7 to 29
     - 1
     - about 35 in all

The one marker left is an M4 spacing short of 0.024 um between the net
``src0_rd_data[0]`` and a pin of ``u_src1.u_macro`` at (17.78, 164.16) um,
where the read data of one source SRAM passes the pins of the other on the
west edge. Iterations 7 to 29 did not move it. Sign-off's routing check read
the same marker on the final database (first whole run, ``runs/signoff_first.rst``).
The ECO stage routes that net again.

``check_antennas`` found no violation; the kit's technology LEF has no
antenna rules, so it has nothing to judge.

What was learnt
---------------

- Detailed routing of this block needs about 42 GB on 12 threads. Nothing
  else that needs much memory can run beside it on this 47 GB machine.
- Iterations after the seventh were spent on one marker. An end at 10
  iterations, with the remainder left to the ECO's routing, would have
  saved about half an hour.
