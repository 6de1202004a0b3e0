Release 1.0
===========

Release 1.0 of the ``ispr`` block is commit 3906746. A clean clone of
that commit, beside the working checkout (so that the sign-off command
compares the lock), with its ``build/`` a link to an empty folder, ran
``make signoff`` once: every level from synthesis to GDS with the ECO
stage, ``signoff run`` on both levels, the project's own checks, the
views and their comparison, the pair's flat timing and its timing
through the views, ``make handoff``, and then ``signoff run --release``
on each level. The commits after 3906746 change records and documents
only (``runs/``, ``doc/``, ``README.md``, ``signoff/pending``'s text);
no stage, script, constraint or configuration that the run reads.

The block is signed off: its sign-off run and its run with the release
bars end SIGNOFF PASS. The pair is **not signed off**: its sign-off run
ends SIGNOFF OPEN, open only on its ``tool:`` slack row (the sign-off
command counts the pair's port budgets from the clock edge at the pair's
ports, since the pair has no register of its own, while the blocks'
registers see that edge about 385 ps later at SS), so its run with the
release bars fails on that row. The pair's flat timing and its timing
through the block's views, which count the budgets from the blocks'
registers, pass at SS and FF in both modes.

The run
-------

RUN_TIMES

.. list-table::
   :header-rows: 1

   * - part of ``make signoff``
     - verdict
     - figures
VERDICTS

Figures
-------

FIGURES

What the release contains
-------------------------

``make handoff`` wrote ``build/handoff/`` with its ``MANIFEST`` (17 files,
commit 3906746, tree clean): the filled GDS, the LEF, the Liberty models
at SS, TT and FF with their early views (one model for each corner, with
arcs of both modes under ``when`` conditions on ``test_mode``), SPEF of
the final database at SS and FF (the kit's extraction rules hold one
process corner, so both carry the same values, and TT would too; no TT
file is written), the final netlist with and without its physical cells,
the SDC of both modes with their common part and the views' wrapper, and
the pin order. None of these files is committed. How to place, connect
and time four instances is in *Integration notes*.

What stays open
---------------

- The pair's ``slack`` row in ``signoff/pending`` (``tool:``): sign-off
  counts the pair's port budgets from its clock ports. Stand-ins: the
  pair's flat timing and its timing through the views (above).
- Timing through the models reads port paths up to 42 ps more optimistic
  than flat timing (26 ps without derates), from the parent's derate that
  does not reach the models' check arcs, the reference edge that the run
  takes from the models' clock-tree range, and the ideal input edge of
  the models' tables (``runs/abutment.rst``, On the release's databases,
  pin by pin). A chip that times its port paths through the models alone
  needs that margin.
- Cell count: 97,400 synthesized cells at LANES = 2, about twice the
  specification's estimate of 50,000 (under the limit file's 100,000).
- The clock check's margin at SS is 2.7 ps (347.3 ps against 350 ps, on
  the transpose banks), and the block's hold between ``clk`` and ``aclk``
  keeps 12 ps for a parent whose trees to the two clock pins run apart
  (*Integration notes*, Open items).
