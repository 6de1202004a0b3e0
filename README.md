# Elbeuf-ISPR

Elbeuf-ISPR is the VVC intra sub-partition (ISP) reconstruction engine of an 8K
encoder SoC. For each 16x16 luma CU it returns the true reconstructed cost of
ISP coding for a candidate mode and split: levels, reconstructed samples and
the SSD, bit-exact with VVC. Eight contexts interleave their 16x4 or 4x16
pieces through one loop of prediction, DST-VII, quantization, dequantization,
inverse DST-VII and reconstruction. The block is hardened in ASAP7 for
1.0 GHz at SS with seven SRAM macros, and the chip places four copies in a
row, chained by a 96-bit feeder bus that crosses each instance in two cycles.

<img src="runs/ispr_final.png" width="200" alt="signed-off ispr block: source and delay SRAMs on the west edge, reference SRAMs on the east edge, routing shown">
<img src="runs/ispr_pair_final.png" width="420" alt="ispr_pair: outlines of the two blocks abutted west to east, the M9 straps of both rails, the bumps, and the port buffers in the margin">

Left, the block's signed-off final database, 143.6 x 215.5 um; right,
the pair, two blocks abutted with no channel in a 304.5 x 232.7 um die,
whose margin holds the port buffers. Both pictures come from the
databases of the recorded sign-off runs of the tree of commit 919f7fe and
its record (`runs/eco.rst`, `runs/pair_rebuild.rst`), drawn by
`scripts/layout_picture.py`.

## State

The block is signed off from a clean checkout: a clone of the repository
with a build folder of its own ran `make signoff` from synthesis
(`runs/eco.rst`, The chain from a clean clone), and on its final database
`signoff run signoff/ispr.toml --record` (commit ae4b069, recorded in
`runs/signoff.csv`) ends **SIGNOFF PASS ispr, 28 passed**, and the run
with the release bars (`--release`) ends **SIGNOFF PASS ispr, 29
passed**. The project's own checks of that database pass, the clock
check among them (clk at SS 291.6 to 347.3 ps, skew 55.6 ps).

The clean clone's chain ran over two sessions, since no session is long
enough for all of it: `make grt` from synthesis at commit 37cbb6d, then
`make route` and `make signoff` after pulling to commit b59db14 and
ae4b069; the commits between change no input of the stages already built
(each stage reruns when the content of its inputs changes, and none
did), and the last one changed only the router's repair stage, which
`make signoff` ran again with everything after it.

How it got there: the block was rebuilt from synthesis with a fix at the
cause of each miss of the first pass (`runs/rebuild.rst`) and taken
through its ECO stage (`runs/eco.rst`): a clock ECO for the clock pin slew
at TT, a latency stage that takes delay buffers out of late clock
branches, repair of the shift and the functional mode on extracted
values, each routed with every kept wire held as special wiring, and then
the router's own repair of the whole block with nothing held
(`flow/route_fix.tcl`). That chain was first signed off on a database
built in stages on the build machine (tree of commit 919f7fe), but failed
the project's clock check (367.4 ps, skew 94.3 ps): the tree's
double-spacing rule had sent six root clock nets of the transpose banks
round the congested band east of the source SRAMs. The tree is now built
without the rule, which also took the detailed route from 3 h 19 min and
43 GB to 17 minutes and 17 GB; the router's repair stage got a round that
moves a clock buffer hanging at the far end of a long input wire halfway
to its driver (u_recon's delay line from 350.1 to under 345.6 ps).

The pair built on that block by the same `make signoff` ends **SIGNOFF
OPEN ispr_pair, 27 passed** in its recorded run, open only on its `tool:`
slack row (below); drc, lvs, ir (0.34%) and levels pass. Its flat timing
**fails** hold at FF by 2.1 ps on paths from `aclk` to `clk` inside
`u_axi` of `u_ispr1`: the pair's own trees to the two clock pins share no
path, so its early and late derates add up on such a path, which reads
8.3 ps worse than in the block alone. The final stage now keeps 12 ps of
hold between the two clocks (`flow/final_hold.tcl`); on copies of the
final database that takes 26 and 14 swaps and brings the pair's flat
hold to +2.7 ps (`runs/eco.rst`, Hold of the pair's flat timing), but
the chain from the final stage has not yet run with it.

The flow as committed therefore differs from the signed-off database's
in the final stage only.

Rows marked "final" come from the block's recorded sign-off run above
(commit ae4b069, clean clone) and the project's checks of the same database
in that clone's `make signoff`, rows marked "pair rebuild" from the pair
of the earlier block (tree of commit 919f7fe, `runs/pair_rebuild.rst`)
except where a row names the clean clone's pair;
the others give the first pass: the block's whole sign-off runs 3 and 4 of the
routed block of commit 294439b (`runs/signoff_first.rst`) and the pair's
run 2 on the tree of commit 25cf0eb (`runs/pair_first.rst`). The locked
limits set the IR split to 1.25% in the block and 0.75% in the pair and
fix the outline at 143.586 x 215.46 um. The RTL is frozen (see RTL freeze
below).

| target (specification) | measured | where it comes from | state |
|---|---|---|---|
| bit-exact with the C model | every bench run passes on the RTL, and on the synthesized and final netlists | final, bench and gatesim (24 of 24) | met |
| sustained cycles per candidate x lanes at most 257 | 128 x 2 = 256 | final, `bench_candidate_cycles`, `bench_lanes` | met |
| feeder crossing at most 2 cycles | 2 | final, `bench_feeder_cycles` | met |
| about 50,000 cells (estimate), lanes 2 to 4 by trial synthesis | 97,400 synthesized cells at LANES = 2, the smallest lane count allowed: about twice the estimate, under the limit file's 100,000 | rebuild, `synth_cells`; `runs/lanes.rst` | measured at LANES = 2 |
| 1.0 GHz at SS, func | setup WNS +12.7 ps (first pass -12.6 ps) | final, slack | met |
| hold at every corner | +2.7 ps at FF in both modes, no swap needed; removal holds (first pass -15.2 ps and removal -71.2 ps) | final, slack; `runs/eco.rst` | met |
| scan shift 200 MHz, eight chains, no chain mixing clocks | 8 chains (87 aclk flops, 7 x 2,211 clk flops) shift a pattern through the final netlist; the broken netlist fails on its chain | final, `make scan_shift scan_shift_bad` | met |
| insertion at most 350 ps, skew at most 80 ps, both clocks | clk at SS 291.6 to 347.3 ps, skew 55.6 ps; at FF 201.9 to 245.5 ps, skew 43.7 ps; aclk at SS 320.0 to 333.5 ps (the tree with its non-default rule, tree of commit 919f7fe: 367.4 ps, skew 94.3 ps). 2.7 ps of margin, on the transpose banks | final, `make clock_check`; `runs/eco.rst` | met |
| slew limits (Liberty 320 ps), clock pins at TT at most 60 ps (sign-off, ASAP7) | no data pin over its limit (worst 309.5 ps at SS, a scan enable pin of the transpose banks); register clock pins at TT 49.2 ps at most | final, electrical and clocks | met |
| routing on M1 to M7, clean | routing check 0 violations, 0 of 103,802 nets open, 0 shorts; DRC deck 0 in its 66 sampled windows; lvs passes | final, routing, drc and lvs; `runs/eco.rst` | met |
| SLVT at most 28% of cells | 7.6% of 103,174 logic cells (7,835 SLVT) | final, `make check_vt_final` | met |
| static IR drop 1.25% in the block | 0.886% on VSS (6.2 mV), 0.421% on VDD, at 101.05 mW (first pass 3.82% and 2.37%) | final, ir and power; `runs/grid.rst` | met |
| block Liberty within 10 ps of the routed block | every port arc within 8.0 ps at SS, 5.4 ps at TT and 4.2 ps at FF in func mode, 8.0, 4.7 and 3.1 ps in shift mode | final, `make views compare_views` on the final database | met |
| pair: abutment, feeder by abutment, matched clock latency | 98 feeder pins meet by abutment; clock latency to the two blocks' pins at SS 61.2 and 61.0 ps (clk), 61.4 and 60.3 ps (aclk), within 1.0 ps of each other (first pass 63.7, 62.8 and 59.3 ps) | pair rebuild, pair flow's tree stage (`build/pair/stages/cts.log`); `runs/pair_first.rst` | met |
| pair: flat timing at SS and FF in both modes | clean clone's pair: func FF hold **-2.1 ps** (aclk to clk in `u_axi`), func SS setup +12.7 ps; with the committed final stage, probed on copies: FF hold +2.7 ps in both modes, func SS setup +12.7 ps, shift SS setup +515.4 ps (pair rebuild on the block of 919f7fe: FF hold +2.6 ps, SS setup +10.0 ps) | `make pair_flat_timing` in the clean clone; probes in `runs/eco.rst` | open until the chain runs with the committed final stage |
| pair: timing through the block's views, budgets from the blocks' registers | func SS setup +73.7 ps, FF hold +29.4 ps at the worst mode; 85 of the worst block pins differ from flat timing by more than 10 ps, almost all with the views optimistic; without derates on both sides 47, the input paths' share being the derate that the models' check arcs don't carry, the shift-mode reset paths' the input slew that their arcs don't see, and the FF hold of `res_ready` and `fout_data` the outside register's reference edge (9.2 ps) and the model (about 5 ps); one path of each group read | pair rebuild, `make pair_abutment pair_abutment_compare` and a probe without derates, `runs/pair_rebuild.rst` | met; differences explained by group, not pin by pin |
| pair: IR drop 0.75% at the bump pitch of its documents | 0.321% on VDD, 0.341% on VSS (first pass 2.47% on VDD) | clean clone's pair, recorded run, ir | met |
| pair: sign-off checks of its own layout | routing clean, lvs passes, DRC deck 0 markers in 149 of 744 sampled windows (on the block of commit 5b9875f: 30 M2.S.6, 56 M3.S.6 and 30 M4.S.2, each fixed in the block); SIGNOFF OPEN with slack on its `tool:` row only | pair rebuild | met; slack open (`tool:`) |
| loop at most eight piece times | about 154 of 256 cycles at two lanes; asserted on every piece | *Elbeuf-ISPR specification*, Loop latency; bench runs | met |
| coverage 90% of lines and branches | 99.83% of lines, 99.27% of branches | final, coverage | met |

What the sign-off command does not measure is covered by the project's own
checks: the scan shift simulation, the clock tree check, the SLVT share, the
view comparison, the pair's flat timing and its timing through the views
(each seen to fail once on a bad input; `runs/flow_checks.rst`). One item is
open because the sign-off command can't serve the design: the pair has no
register of its own, so its slack check counts the port budgets from the
clock edge at the pair's ports, while the blocks' registers see that edge
about 370 ps later at SS, and port paths miss by up to that much (`tool:`
row `ispr_pair:slack`, tried again with signoff 1.6d on the pair built on the signed-off block).
The pair's flat timing stands in for it, and passes (table above). Open items with their figures are in
`signoff/pending`, every run is in `runs/runs.rst`, and each run that decided
something has a record there.

## Release

No release has been made. Release 1.0 is to come from one `make signoff`
on a clean checkout of its commit with `build/` empty, followed by
`signoff run --release` on both levels. The clean clone's chain of commit
ae4b069 came close: the block passes the release bars (SIGNOFF PASS, 29
passed), but the pair's flat timing missed hold at FF by 2.1 ps, so the
release waits for the chain with the committed final stage (about 85
minutes from the router's repair on). The pair cannot pass its release
bars while its `tool:` slack row is open; it goes out as not signed off,
with the reason, once its own checks pass.

## RTL freeze

The RTL was frozen at commit 8666eb0, after the block and the pair had been
through routing and whole `signoff run`s. A later change of the RTL or of
what synthesis makes of it needs a reason from a report. The rebuild makes
two, each named with its report:

| change | reason | report |
|---|---|---|
| the transpose banks of `ispr_dst_transpose` are packed arrays (same storage, same order) | synthesis mapped them through a two-word memory whose flops lost their entry names, so the rtl check could not prove what they feed | `runs/rebuild.rst`, Transpose banks; rtl check 6 of 6 |
| synthesis gives every constant pin its own tie cell (no `hilomap -singleton`) | one tie cell drove `s_axi_bresp[0]` and `s_axi_rresp[0]`, which the pair's lvs read as shorted ports, and hundreds of pins across the die (the 1.371 ns slew) | `runs/rebuild.rst`, Port drivers; first whole runs, `runs/signoff_first.rst` |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog of the block (`ispr`) and the pair (`ispr_pair`) |
| `tb/` | the self-checking testbenches, the four-state check, and simulation models of the macros |
| `model/` | the C reference model, its self-test and the case generator |
| `tests/cases/` | bench cases generated by the model (`make cases`) |
| `tests/unit/` | unit benches of every RTL unit |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | synthesis settings, the project's floorplan, grid, scan and placement stages, the pin order |
| `signoff/` | sign-off configurations, the specification's locked limits, pending items |
| `doc/` | specification, interface, processing algorithm, design review |
| `runs/` | run records and the layout picture |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-test, the sign-off command's lock, design, bench
and coverage checks at both levels, the mutant check, the four-state Icarus
check, the block's flow through global placement with placed timing in both
modes, the floorplan check, the SLVT share, and `signoff run --early` on
both levels.

The rest of the flow runs on request: from synthesis to the final
database the block takes about three hours on this machine (global
routing 55 min from synthesis, detailed route 37 min at a peak of 17 GB,
the ECO chain 69 min, the router's repair 24 min, final 7 min; second
chain of `runs/eco.rst`, The chain from a clean clone):

- `make gds` builds the block from synthesis to GDS, one stage at a time
  (`synth floorplan pdn scan place cts grt route eco route_fix final gds`); each
  stage restarts from the previous stage's database and reruns only when
  the content of its own inputs changed. The ECO stage buffers the clock
  pins over the typical-corner slew target and routes detoured clock nets
  again, takes delay buffers out of late clock branches at SS, then
  repairs the routed block on extracted values, shift mode and then the
  functional mode. It routes only the nets it changed, with every other
  wire held, each routing pass in a session of its own, and after the
  functional routing runs the router's checker on the whole block and
  reports its markers. The `route_fix` stage then lets the router repair
  the whole block with nothing held, in single steps around its markers,
  and routes anew the nets of pins without access point and of clock pins
  over 60 ps at TT, after moving such a pin's leaf driver to the centre of
  its loads when it stands away from them; once the slews hold, it reads
  the insertion at SS and moves a clock buffer that hangs at the far end
  of a long input wire above late sinks halfway to its driver, and routes
  its nets anew. The final stage trims the SRAM feed arrays and swaps
  cells on short hold paths to slower threshold voltages (`runs/eco.rst`).
  The router runs on 12 threads, the other stages on 4. `make ir_estimate`
  judges the grid at placement with the workload's activity of the last
  sign-off run.
- `make views compare_views clock_check check_vt_final scan_shift
  scan_shift_bad scan_chains_bad` write the block's hand-off views and run
  the project's own checks of the final database.
- `make pair_gds pair_flat_timing` builds the pair on the block's views and
  times both levels flat. `make pair_abutment` times the pair through the
  block's views, with the port budgets counted from the blocks' registers.
- `make handoff` collects what chip integration needs into
  `build/handoff/`: the filled GDS, the LEF, the Liberty models at SS, TT
  and FF with their early views, SPEF at SS and FF, the final netlist with
  and without its physical cells, the SDC of both modes and the pin order
  `flow/ispr.pins`. `MANIFEST` lists every file with its size, sha256, the
  make target that wrote it and its source, with the commit and a flag
  when the tree had uncommitted changes. It fails when a file is missing.
  How to place, connect and time four instances is in `doc/integration.rst`.
- `make signoff` runs all of the above that follows the block's GDS, with
  `signoff run` on both levels, and lists every part that failed.
- `make units` (unit benches), `make mutants`, `make cases`.

Run one make at a time on the flow: the stage stamps are safe side by side,
but two makes would still build the same stage twice.

Tools it needs, all installed on the `chip` machine: the `signoff` command
(the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, gcc and make.
