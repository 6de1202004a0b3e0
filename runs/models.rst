Block models that hold in the parent
====================================

Release 1.0's models matched the routed block within 8 ps at its own
boundary, but the pair timed through them read its port paths up to 42 ps
more optimistic than flat timing on the worst ten pins of each check
(``runs/abutment.rst``, On the release's databases, pin by pin). This
record covers the changes to ``flow/views.tcl`` and to the comparison, all
tried on release 1.0's block and pair databases (commit 3906746) before
the rebuild on the new outline used them (``runs/outline.rst``).

How the runs were made
----------------------

Each trial wrote the SS and FF views of both modes from release 1.0's final
block database into a scratch folder under ``build/exp``, merged them,
timed the release's pair through them with ``scripts/abutment_timing.tcl``,
and compared with that pair's flat timing. The comparison itself changed on
the way (see Slack through a pin). Nothing of the release's build folder
was written.

Causes and fixes
----------------

Input edges. The models were written from an ideal edge at every input.
Each model is now written at the slew that the pair delivers at the first
load behind the pin (its flat timing at SS, TT and FF): 96 ps on ``clk``
at SS and 88 ps on ``aclk``, 113 and 125 ps on the resets, a port buffer's
12 ps on the other inputs, and on each feeder input the slew of the
block's own feeder output into that input's load (up to 67.5 ps). At SS
the clock slew alone moved the clock-tree and clock-to-output arcs up by
11.6 ps and the setup and hold values by 7 to 9 ps. Between 60 and 130 ps
of clock slew no rising-edge arc moved by more than 2.7 ps against the
model at 96 ps.

Derates. A parent's cell derate reaches the models' delay arcs but not
their setup and hold arcs. These values are now taken from the block's own
derated timing at the model's input slews (late data and early capture for
setup, the reverse for hold), which added 21 to 33 ps to the hold values
and 10 to 26 ps to the setup values at SS. ``write_timing_model``'s own
values then differed from the block's timing by a few ps as well (8 ps was
the worst of ``make compare_views`` in the release), so every value is
replaced, not moved. Two faults of the first version were found by the
comparison: an input with arcs to both clocks was launched by both at
once, which put 1,000 ps into ``inst_id``'s ``aclk`` values, and the worst
path of the first path group stood in for the worst value over every
group, which left ``rst_n``'s shift-mode recovery 641 ps short.

Reset bounds. In functional mode both the block and the pair bound each
reset from its pin to one period with ``set_max_delay
-ignore_clock_latency``. Through a model the bound can't take the capture
tree out of the recovery arc, so the pair read the resets 310 ps better
than flat timing. The recovery values of a bounded reset now leave the
capture latency out.

Reference edge. The run through the models counted the pair's port budgets
from the clock pin plus the middle of the models' clock-tree range, flat
timing from the register nearest the mean arrival. Each model now states
the mean early and late register latency with derates in its ``comment``
(``clk 294.0/341.1 ps`` at SS), and the run counts from those. The middle
of the tree range had been 11.7 ps short of the mean at SS, and a register
nearest the mean sees its early and late arrival 15 ps further apart than
the 5% derate alone gives, through the kit's pin capacitance ranges.

Slack through a pin. The pin tables took the vertex slack of the loads
next to each block pin. In flat timing those read up to 50 ps off the
worst path through the pin on the links between the blocks (``u_ispr0/
fout_ready`` hold 280.5 ps against 230.9 ps by ``report_checks -through``,
``u_ispr1/fin_data[71]`` setup 648.0 against 632.9 ps), while the run
through the models agreed with its paths. Both runs now take the worst
path through each pin, which costs about a second a pin in flat timing.

Results
-------

``make pair_abutment_compare`` now compares every block pin of the pair for
both checks (7,568 pin checks in four runs).

.. list-table::
   :header-rows: 1

   * - models and comparison
     - pin checks over 10 ps
     - largest difference, flat minus models (ps)
   * - release 1.0 models, release 1.0 run (vertex slacks)
     - 4,163 of 7,568
     - -359.5 (functional reset bounds)
   * - new models, path slacks on both sides
     - 128 of 7,568, all on the eight scan links
     - -62.5 on ``u_ispr1/scan_in[4]`` setup at SS; 10.0 on
       ``u_ispr0/fin_data`` elsewhere

The scan links of release 1.0's pair run 140 um from ``u_ispr0``'s
``scan_out`` to ``u_ispr1``'s ``scan_in`` with a 330 ps edge, against a
model that takes one slew for its input. The pair now buffers each link
at both ends (``flow/pair/floorplan.tcl``), so that the ``scan_in`` pin
sees a port buffer's edge, as the model assumes; a buffer at the
``scan_in`` end alone saw 329 ps at its own input, over the 320 ps limit
(the first pair on the rebuilt block, whose sign-off run was stopped). The
rebuilt pair shows whether that closes the links (``runs/outline.rst``).

``make compare_views`` on the same trial views, with the block timed at
the models' slews and derates: worst 3.3 ps (functional SS), 2.6 ps
(functional FF), 1.8 ps (shift SS) and 1.5 ps (shift FF); TT was not run
on these trials. Since the block side repeats the computation that wrote
the setup and hold values, this comparison now checks the model files
rather than those values, and the pair's comparison with flat timing is
their judge.

Feeder inputs at two slews
--------------------------

On the rebuild's pair (``runs/outline.rst``) 24 of 7,568 pin checks stayed
over 10 ps, all on ``u_ispr0``'s ``fin_data`` and ``fin_valid`` at SS:
flat timing read setup 10.1 to 13.0 ps better and hold up to 10.4 ps
worse than the models, the same offset on both checks, as from data that
reaches the registers earlier. ``u_ispr1``'s feeder inputs agreed within
3 ps. The models took every feeder input at the neighbour's output slew
(49.8 ps rising on ``fin_data[60]`` at SS), which is what ``u_ispr1``
sees; ``u_ispr0``, the row's first block, is driven by the pair's port
buffer (about 12 ps), and a sharper edge gets through the first gate
sooner. The models' check arcs had no slew axis, so they were right for
one driver only, and optimistic on hold for the other.

``flow/views.tcl`` now times each feeder input's setup and hold twice,
at the port buffer's slew of the corner (12, 9 and 7 ps at SS, TT and
FF) and at the neighbour's, and writes the two as a table over the
input's own transition (``constrained_pin_transition``). On the rebuild's
database the two points are up to 13.4 ps apart at SS (``ss_func``);
``fin_data[60]``'s rising hold is 228.6 ps at 12 ps and 217.5 ps at
49.8 ps. The values at the neighbour's slew are those of before to the
last digit. The four runs of ``make pair_abutment_compare`` with these
views on the same databases (the pair of commit 118875c, flat timing
unchanged; views written with the new script in a folder of their own):
0 of 7,568 pin checks over 10 ps, largest difference -4.4 ps
(``runs/excerpts/models_compare_feeder.txt``); ``u_ispr0/fin_data``
within -1.4 to +1.7 ps at SS. The pair's timing through these views
passed in all four runs (functional SS setup +77.2 ps).

On the rebuild with the tree stage's split by extent and its pair
(development chain, commit 50cdcb0), with views written by the same
script: 0 of 7,568 pin checks over 10 ps; the largest difference is
9.8 ps, on ``u_ispr1/scan_en`` setup in shift mode at SS (9.7 ps on
``u_ispr0``; hold -7.7 ps), with flat timing the better, so the models
err on the safe side there by nearly the whole tolerance; not read
further (``runs/excerpts/models_compare_split.txt``).

Excerpts
--------

``runs/excerpts/models_compare_1.0.txt`` and
``runs/excerpts/models_compare_trial.txt`` hold the group tables of the
two comparisons above.
