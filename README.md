# Elbeuf-ISPR

Elbeuf-ISPR is the VVC intra sub-partition (ISP) reconstruction engine of an 8K
encoder SoC. For each 16x16 luma CU it returns the true reconstructed cost of
ISP coding for a candidate mode and split: levels, reconstructed samples and
the SSD, bit-exact with VVC. Eight contexts interleave their 16x4 or 4x16
pieces through one loop of prediction, DST-VII, quantization, dequantization,
inverse DST-VII and reconstruction. The block is hardened in ASAP7 for
1.0 GHz at SS with seven SRAM macros, and the chip places four copies in a
row, chained by a 96-bit feeder bus that crosses each instance in two cycles.

<img src="runs/ispr_final.png" width="200" alt="ispr block: source and delay SRAMs on the west edge, reference SRAMs on the east edge, routing shown">
<img src="runs/ispr_pair_final.png" width="420" alt="ispr_pair: outlines of the two blocks abutted west to east, the M9 straps of both rails, the bumps, and the port buffers in the margin">

Left, the block's final database on the 143.424 x 215.46 um outline;
right, the pair, two blocks abutted with no channel in a 304.1 x 232.7 um
die, whose margin holds the port buffers. Both come from the development
chain of the repaired RTL with the grid repair (layout of commit db187d5,
the pair on the views of commit 932eab0, `runs/rtl_repair.rst`), drawn by
`make picture pair_picture` (`scripts/layout_picture.py`). Release 1.0's
pictures showed the 143.586 um outline.

## State

**The RTL was repaired after the freeze** (commits ddf8507 and 58e4c85,
`runs/rtl_repair.rst`): a command now takes its context's QP at its own
`fin_*` handshake, and a boundary write-back goes to a reference SRAM that
the feeder's word of that cycle leaves free, so neither waits for the
other. The bench runs `qp_accept` and `ref_burst` (and the pair's
`qp_accept`) fail on the RTL before the repair and pass after it, at
LANES = 2 and, through `make bench-lanes4`, at LANES = 4.

**The block of the repaired RTL is signed off** (the third table below,
`runs/rtl_repair.rst`). A development chain built it from synthesis on
the 143.424 um outline from an empty build folder (synthesis to detailed
route at commit 58e4c85, the ECO stage at commits ddd5b75 and cce6215,
the router's repair and final stages at commit 6cd6980, the grid repair
stage at commit db187d5; each later commit changes no input of the stages
before it). The block's recorded run ends **SIGNOFF PASS ispr, 28
passed** (VSS drop 0.504%, setup +8.4 ps at SS, hold +0.7 ps at FF), and
its `ispr` rows in `runs/signoff.csv` are that run's. The hold margin is
thin, and the cell count is about twice the architecture's estimate.

The pair on the repaired block ends **SIGNOFF OPEN ispr_pair, 27 passed,
open only on its `tool:` slack row** (output setup -320.6 ps, hold
-313.1 ps at SS, counted from the clock edge at the pair's ports), as
release 1.0's pair did. Its stand-ins pass: flat timing (func SS setup
+8.4 ps, FF hold +0.7 ps) and timing through the views with budgets from
the blocks' registers (func SS setup +39.9 ps, FF hold +8.7 ps). Every
one of the 7,568 pin checks of the views against flat timing lies within
10 ps (-9.6 ps at most). Both levels' rows in `runs/signoff.csv` are
these recorded runs. Earlier layout figures in the first two tables below
are of the RTL before the repair, and are kept for comparison.

**Release 1.0** is commit 3906746, the latest release (see Release). Its
block is signed off on the 143.586 um outline, and its pair is not
signed off, open only on its `tool:` slack row.

**Release 1.1** has not been cut: it waits for a clean `make signoff`
of the repaired RTL (see Release, which says what it carries).

The records of how release 1.0 was closed from the first pass are
`runs/rebuild.rst` and `runs/eco.rst`.

Rows marked "release" come from the release run (commit 3906746,
`runs/release.rst`): the block's and the pair's sign-off runs and the
project's checks of the same databases. Figures marked "first pass" give the
block's whole sign-off runs 3 and 4 of the routed block of commit 294439b
(`runs/signoff_first.rst`) and the pair's run 2 on the tree of commit
25cf0eb (`runs/pair_first.rst`). The locked limits set the IR split to
1.25% in the block and 0.75% in the pair and the die area at most
30,938 um2; release 1.0's outline was 143.586 x 215.46 um, and from
release 1.1 it is 143.424 x 215.46 um. The RTL is frozen (see RTL freeze
below). The first table gives release 1.0; the second gives the rebuild on
the new outline where it differs or adds a target; the third gives the
repaired RTL's block and pair. Every SS and FF timing figure in the three (setup, hold, the clock trees, the bound between the clock
pins, the models' port timing) is an estimate on the macros' typical views:
the kit gives the three SRAM macros only a typical view (0.7 V, 25 C), and
the block and the pair time them at SS and FF from it with 10% of derate
each way. Their state cells say "met (estimate)".

| target (specification) | measured | where it comes from | state |
|---|---|---|---|
| bit-exact with the C model | every bench run passes on the RTL, and on the synthesized and final netlists | release, bench and gatesim (24 of 24) | met |
| sustained cycles per candidate x lanes at most 257 (2160p60 per instance at LANES = 4) | 128 x 2 = 256: at the delivered LANES = 2 one candidate per 128 cycles, 7.8 million a second, so a row of four covers 2160p60 twice (8K at 30 frames a second), and 8K60 needs LANES = 4 or eight instances | release, `bench_candidate_cycles`, `bench_lanes` | met |
| feeder crossing at most 2 cycles | 2 | release, `bench_feeder_cycles` | met |
| about 50,000 cells (estimate), lanes 2 to 4 by trial synthesis | 97,400 synthesized cells at LANES = 2, the smallest lane count allowed: about twice the estimate, under the limit file's 100,000; 103,174 placed cells after the clock tree and repair | release, `synth_cells`, `placed_cells`; `runs/lanes.rst` | measured at LANES = 2; the estimate is not met |
| 1.0 GHz at SS, func | setup WNS +12.7 ps (first pass -12.6 ps) | release, slack | met (estimate) |
| hold at every corner | +2.7 ps at FF in both modes; paths between `clk` and `aclk` kept at 12 ps or more (26 and 14 threshold-voltage swaps in the final stage); removal holds (first pass -15.2 ps and removal -71.2 ps) | release, slack; `runs/eco.rst` | met (estimate) |
| scan shift 200 MHz, eight chains, no chain mixing clocks | 8 chains (87 aclk flops, 7 x 2,211 clk flops) shift a pattern through the final netlist; the broken netlist fails on its chain | release, `make scan_shift scan_shift_bad scan_chains_bad` | met |
| insertion at most 350 ps, skew at most 80 ps, both clocks | clk at SS 291.6 to 347.3 ps, skew 55.6 ps; at FF 201.9 to 245.5 ps, skew 43.7 ps; aclk at SS 320.0 to 333.5 ps, at FF 213.7 to 222.7 ps (the tree with its non-default rule, tree of commit 919f7fe: 367.4 ps, skew 94.3 ps). 2.7 ps of margin, on the transpose banks | release, `make clock_check`; `runs/eco.rst` | met (estimate) |
| slew limits (Liberty 320 ps), clock pins at TT at most 60 ps (sign-off, ASAP7) | no data pin over its limit (worst 309.5 ps at SS, a scan enable pin of the transpose banks); register clock pins at TT 49.2 ps at most | release, electrical and clocks | met |
| routing on M1 to M7, clean | routing check 0 violations, 0 shorts; DRC deck 0 markers in its 66 sampled windows; lvs passes | release, routing, drc and lvs | met |
| SLVT at most 28% of cells | 7.6% of 103,174 logic cells (7,835 SLVT) | release, `make check_vt_final` | met |
| static IR drop 1.25% in the block | 0.886% on VSS (6.2 mV), 0.421% on VDD, at 101.05 mW (first pass 3.82% and 2.37%) | release, ir and power; `runs/grid.rst` | met |
| block Liberty within 10 ps of the routed block | every port arc within 8.0 ps at SS, 5.4 ps at TT and 4.2 ps at FF in func mode, 8.0, 4.7 and 3.1 ps in shift mode | release, `make views compare_views` | met (estimate) |
| pair: abutment, feeder by abutment, matched clock latency | 98 feeder pins meet by abutment; clock latency to the two blocks' pins at SS 61.2 and 61.0 ps (clk), 61.2 and 60.1 ps (aclk), within 1.0 ps of each other (first pass 63.7, 62.8 and 59.3 ps) | release, pair flow's tree stage (`build/pair/stages/cts.log`); `runs/pair_first.rst` | met |
| pair: flat timing at SS and FF in both modes | func SS setup +12.7 ps, hold +20.2 ps; func FF hold +2.7 ps; shift SS setup +515.4 ps; shift FF hold +2.7 ps (before the final stage kept 12 ps between the clocks: func FF hold -2.1 ps, `runs/eco.rst`) | release, `make pair_flat_timing` | met (estimate) |
| pair: timing through the block's views, budgets from the blocks' registers | func SS setup +95.2 ps, hold +62.1 ps; FF hold +25.6 ps in both modes; shift SS setup +542.1 ps. Against flat timing on the worst ten block pins of each check, 83 rows differ by more than 10 ps, the views optimistic by up to 42 ps (input setup at SS); without derates 28 rows, up to 26.7 ps; each group traced to its cause, one path of each read | release, `make pair_abutment pair_abutment_compare` and a probe without derates, `runs/abutment.rst` (On the release's databases, pin by pin) | met (estimate); the views are optimistic on port paths (open item) |
| pair: IR drop 0.75% at the bump pitch of its documents | 0.321% on VDD, 0.341% on VSS (first pass 2.47% on VDD) | release, ir | met |
| pair: sign-off checks of its own layout | routing clean, lvs passes, DRC deck 0 markers; SIGNOFF OPEN with slack on its `tool:` row only, so the release bars fail | release | met; slack open (`tool:`), not signed off |
| loop at most eight piece times | about 154 of 256 cycles at two lanes; asserted on every piece | *Elbeuf-ISPR specification*, Loop latency; bench runs | met |
| coverage 90% of lines and branches | 99.83% of lines, 99.27% of branches | release, coverage | met |

Rebuild on the 143.424 um outline, development chain (a clone of this
checkout; every stage from the tree stage at commit 50cdcb0, and the
stages before it from the first rebuild at commit b617a20, whose inputs
are unchanged; `runs/outline.rst`). Its block figures come
from the block's recorded sign-off run (`signoff run --record`, now in
`runs/signoff.csv`), the project's checks of the same database and the
pair built on it.

| target (specification) | measured | where it comes from | state |
|---|---|---|---|
| an outline that every copy in a row lands on one grid with (*Integration notes*) | 143.424 x 215.46 um: 2,656 sites, 3,984 M1 and M3 tracks, 2,988 M5 tracks, 2,241 M7 tracks, 798 rows; 30,902 um2; the floorplan check's grid items fail on release 1.0's 143.586 um and pass here; 55.29% at the floorplan | `make floorplan_check`; `runs/excerpts/floorplan_grid.txt` | met |
| block signed off | SIGNOFF PASS ispr, 28 passed (record not applicable in a recording run) | recorded sign-off run | met |
| 1.0 GHz at SS, func | setup WNS +2.7 ps (release 1.0 +12.7 ps; shrinks by 10.0 ps, paths not read; the first rebuild +19.0 ps) | slack | met (estimate) |
| hold at every corner | +2.6 ps at FF in both modes (release 1.0 +2.7 ps; shrinks by 0.1 ps); 13.7 ps between `clk` and `aclk` after 95 threshold-voltage swaps | slack; final stage log | met (estimate) |
| insertion at most 350 ps, skew at most 80 ps, both clocks | clk at SS 270.7 to 338.6 ps, aclk 302.9 to 316.4 ps, 67.9 ps over both clocks; at FF 182.0 to 236.1 ps, 54.1 ps (release 1.0: 347.3 ps and 55.6 ps; skew grows by 12.3 ps; the first rebuild missed at 351.3 ps, 375.3 ps and 97.2 ps) | `make clock_check` | met (estimate) |
| clock pins at TT at most 60 ps (sign-off) | 56.2 ps (release 1.0 49.2 ps) | clocks | met |
| static IR drop 1.25% in the block | 0.496% on VSS (3.47 mV), 0.421% on VDD, at 99.75 mW (release 1.0 0.886%; the first rebuild 1.199% on a VSS rail end without a via, `runs/outline.rst`) | ir, power | met |
| SLVT at most 28% of cells | 7.4% of 102,520 logic cells | `make check_vt_final` | met |
| scan shift, eight chains | 8 chains shift through the final netlist; the broken netlist and the mixed chain fail as they must | `make scan_shift scan_shift_bad scan_chains_bad` | met |
| a bound on the `clk` to `aclk` pin offset for the chip | aclk less clk from -73.7 to +27.6 ps at SS and from -19.4 to +13.7 ps at FF, both modes; the pair's pins: late aclk less early clk -4.3 to -1.3 ps, late clk less early aclk 13.2 to 19.5 ps | `make clock_bound pair_clock_bound` | met (estimate) |
| block Liberty within 10 ps of the routed block | every port figure within 3.9 ps at SS, 3.3 ps at TT and 3.4 ps at FF in func mode, 2.2, 2.0 and 1.8 ps in shift mode, with the block timed at the views' slews and derates | `make compare_views` | met (estimate) |
| models within 10 ps of flat timing in a parent, every block pin, SS and FF, both modes | 0 of 7,568 pin checks over 10 ps, at most 9.8 ps (`u_ispr1/scan_en` setup, shift mode at SS); the feeder inputs' setup and hold are tables over their own slew. The first rebuild's models: 24 over 10 ps on `u_ispr0`'s feeder inputs at SS (13.0 ps), release 1.0's: 4,163 (`runs/models.rst`) | `make pair_abutment_compare`; `runs/excerpts/models_compare_split.txt` | met (estimate) |
| pair signed off | SIGNOFF OPEN ispr_pair, 27 passed, open on slack (its `tool:` row): output setup -283.8 ps, hold -291.9 ps at SS from the budgets' reference; IR 0.336%, 199.9 mW; flat timing passes (func SS setup +2.7 ps, FF hold +2.6 ps; shift SS +509.5 ps) and so does the run through the views (func SS +81.4 ps, FF hold +7.8 ps) | the pair's recorded sign-off run; `make pair_flat_timing pair_abutment` | open on the `tool:` row, not signed off |

Repaired RTL (commits ddf8507 and 58e4c85), development chain from
synthesis on the 143.424 um outline, with the grid repair (layout of
commit db187d5, views of commit 932eab0; `runs/rtl_repair.rst`). Its
block figures come from the block's recorded sign-off run (its `ispr` rows
in `runs/signoff.csv`) and the project's checks of the same database.

| target (specification) | measured | where it comes from | state |
|---|---|---|---|
| block signed off | SIGNOFF PASS ispr, 28 passed | recorded sign-off run | met |
| bit-exact with the C model, including the two repaired faults | bench, coverage and gatesim pass; `qp_accept` and `ref_burst` fail before the repair and pass after it, at LANES = 2 and 4 | bench, gatesim; `make bench-lanes4` | met |
| about 50,000 cells (estimate) | 97,888 synthesized, 103,565 placed | `synth_cells`, `placed_cells` | measured; the estimate is not met |
| 1.0 GHz at SS, func | setup WNS +8.4 ps | slack | met (estimate) |
| hold at every corner | +0.7 ps at FF in both modes, after 367 threshold-voltage swaps in func mode and 8 in shift mode; 12.5 ps between `clk` and `aclk` | slack; final stage log | met (estimate), thin |
| insertion at most 350 ps, skew at most 80 ps, both clocks | clk at SS 272.9 to 339.9 ps, aclk 319.2 to 332.2 ps, 67.1 ps over both clocks; at FF clk 183.6 to 238.9 ps, aclk 211.4 to 219.6 ps, 55.3 ps | `make clock_check` | met (estimate) |
| clock pins at TT at most 60 ps (sign-off) | 59.46 ps | clocks | met, thin |
| static IR drop 1.25% in the block | 0.504% on VSS (3.53 mV), 0.42% on VDD, at 100.7 mW | ir, power | met |
| SLVT at most 28% of cells | 8.6% of 103,565 logic cells | `make check_vt_final` | met |
| scan shift, eight chains | 8 chains shift through the final netlist; the broken netlist and the mixed chain fail as they must | `make scan_shift scan_shift_bad scan_chains_bad` | met |
| block Liberty within 10 ps of the routed block | every port figure within 3.1 ps at SS, 2.6 ps at TT and 2.4 ps at FF in func mode, 1.7, 1.5 and 1.3 ps in shift mode | `make compare_views` | met (estimate) |
| a bound on the `clk` to `aclk` pin offset for the chip | aclk less clk from -76.7 to +29.7 ps at SS and from -17.2 to +14.7 ps at FF, both modes; the pair's pins: late aclk less early clk -4.0 to -0.9 ps, late clk less early aclk 13.1 to 19.3 ps | `make clock_bound pair_clock_bound` | met (estimate) |
| models within 10 ps of flat timing in a parent, every block pin, SS and FF, both modes | 0 of 7,568 pin checks over 10 ps, at most -9.6 ps (`u_ispr0/scan_en` hold) | `make pair_abutment_compare` | met (estimate) |
| pair signed off | SIGNOFF OPEN ispr_pair, 27 passed, open on slack (its `tool:` row): output setup -320.6 ps, hold -313.1 ps at SS from the budgets' reference; IR 0.339%, 201.8 mW; flat timing passes (func SS setup +8.4 ps, FF hold +0.7 ps; shift SS +492.9 ps) and so does the run through the views (func SS +39.9 ps, FF hold +8.7 ps) | the pair's recorded sign-off run; `make pair_flat_timing pair_abutment` | open on the `tool:` row, not signed off |

What the sign-off command does not measure is covered by the project's own
checks: the four-state check, the floorplan check, the scan shift
simulation, the clock tree check, the SLVT share, the view comparison, the
pair's flat timing and its timing through the views, and the hand-off's
manifest (each seen to fail once on a bad input; `runs/flow_checks.rst`).
One item is open because the sign-off command can't serve the design: the
pair has no register of its own, so its slack check counts the port
budgets from the clock edge at the pair's ports, while the blocks'
registers see that edge about 385 ps later at SS, and port paths miss by
up to that much (`tool:` row `ispr_pair:slack`, tried again with signoff
1.6d in the release run). The pair's flat timing stands in for it, and
passes (table above). Open items with their figures are in
`signoff/pending` and in *Integration notes* (Open items), every run is in
`runs/runs.rst`, and each run that decided something has a record there.

## Release

**Release 1.0**, commit 3906746 (`runs/release.rst`). From a clean clone
of that commit with an empty `build/`, one `make signoff` built both
levels to GDS with the ECO stage, ran `signoff run` on both, the
project's own checks, the view comparison, the pair's flat timing and
abutment run and `make handoff`, and then `signoff run --release` on each
level. The commits after it change records and documents only.

It contains the hand-off that `make handoff` writes into
`build/handoff/` (none of it committed): the filled GDS, the LEF, the
Liberty models at SS, TT and FF with their early views, SPEF at SS and FF,
the final netlist with and without physical cells, the SDC of both modes
and the pin order, listed with their sha256 in `MANIFEST`.

- The block (`ispr`) is signed off: SIGNOFF PASS, also with the release
  bars.
- The pair (`ispr_pair`) is **not signed off**: SIGNOFF OPEN on its
  `tool:` slack row, and so SIGNOFF FAIL with the release bars, where
  nothing may be open. It goes out because the row is the sign-off
  command's and its stand-ins pass (flat timing at SS and FF in both
  modes, timing through the views).
- Open: that row; the views read port paths up to 42 ps more optimistic
  than flat timing (`runs/abutment.rst`); the cell count, about twice the
  estimate; 2.7 ps of margin on the clock check at SS.

**Release 1.1** has not been cut. It is to carry the 143.424 um outline,
the models that hold in a parent and the bound between the clock pins,
from a clean `make signoff` at its commit, as 1.0 did. Against release
1.0 the rebuild changed the clock ECO (a slow clock buffer is upsized, and
a split-off buffer takes the loads beside its pins), the router's repair
stage (a clock driver moves to the centre of its clock sinks), the views
(input slews, check values from the block's derated timing, the stated
mean latency), the comparison with flat timing (every pin, path by path),
the pair's placement of its blocks (`place_macro`), its M9 and bump
pitch, and its scan link buffers; then the tree stage's split of clock
gates by extent, the ECO routing's gate after its third pass (a warning),
and the feeder inputs' two-slew check tables. Since then it carries the
repaired RTL, the ECO's split of thin-wire buffer trees, the router's
repair of both clocks' late branches, the grid repair stage and the
views' split by strap value. The development chain of the repaired RTL
meets every target that release 1.1 sets (the third table under State),
so what remains is the clean `make signoff` itself. Open against release 1.0: the hold
margin (+0.7 ps at FF, from +2.7 ps), the clock pins at TT (59.46 ps,
from 49.2 ps), the clock skew (67.1 ps, from 55.6 ps), and the pair's
`tool:` slack row.

## RTL freeze

The RTL was frozen at commit 8666eb0, after the block and the pair had been
through routing and whole `signoff run`s. A later change of the RTL or of
what synthesis makes of it needs a reason from a report:

| change | reason | report |
|---|---|---|
| the transpose banks of `ispr_dst_transpose` are packed arrays (same storage, same order) | synthesis mapped them through a two-word memory whose flops lost their entry names, so the rtl check could not prove what they feed | `runs/rebuild.rst`, Transpose banks; rtl check 6 of 6 |
| synthesis gives every constant pin its own tie cell (no `hilomap -singleton`) | one tie cell drove `s_axi_bresp[0]` and `s_axi_rresp[0]`, which the pair's lvs read as shorted ports, and hundreds of pins across the die (the 1.371 ns slew) | `runs/rebuild.rst`, Port drivers; first whole runs, `runs/signoff_first.rst` |
| a command's QP is taken at its `fin_*` handshake and carried to the scheduler (`ispr_feeder`, `ispr_sched`) | a command took a QP written after its acceptance, wrong from its first beat (DR-18) | `runs/rtl_repair.rst`; bench runs `qp_accept` of the block and the pair |
| a boundary word goes to a reference SRAM that the feeder leaves free, and a local word never waits (`ispr_ref`, `ispr_feeder`) | reference words of one SRAM sent back to back starved a write-back, and a later piece predicted from a wrong boundary (DR-19) | `runs/rtl_repair.rst`; bench run `ref_burst` at LANES = 2 and 4 |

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
database the block takes about three hours on this machine (release
run, `runs/release.rst`: global routing 62 min from an empty build
folder, detailed route 23 min at a peak of 17 GB, the ECO stage 58 min,
the router's repair 28 min, final and GDS 12 min):

- `make gds` builds the block from synthesis to GDS, one stage at a time
  (`synth floorplan pdn scan place cts grt route eco route_fix grid_fix final gds`); each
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
  its clock sinks when it stands away from them; once the slews hold, it reads
  the insertion at SS and moves a clock buffer that hangs at the far end
  of a long input wire above late sinks halfway to its driver, and routes
  its nets anew. The `grid_fix` stage gives every VDD or VSS rail that
  runs more than 4 um from a via to the straps (the grid's cut-outs round
  the SRAMs leave four) the via stacks of the straps that stop just short
  of it, and lets the router repair the wires they meet
  (`flow/grid_fix.tcl`). The final stage trims the SRAM feed arrays and swaps
  cells on short hold paths to slower threshold voltages (`runs/eco.rst`).
  The router runs on 12 threads, the other stages on 4. `make ir_estimate`
  judges the grid at placement with the workload's activity of the last
  sign-off run.
- `make views compare_views clock_check clock_bound check_vt_final
  scan_shift scan_shift_bad scan_chains_bad` write the block's hand-off
  views and run the project's own checks of the final database;
  `clock_bound` gives the allowed offset between the `clk` and `aclk`
  pins from the block's slack between the clocks.
- `make pair_gds pair_flat_timing` builds the pair on the block's views and
  times both levels flat. `make pair_abutment` times the pair through the
  block's views, with the port budgets counted from the blocks' registers,
  `make pair_abutment_compare` compares the two on every block pin, and
  `make pair_clock_bound` holds the pair's clock pins to the block's bound.
- `make handoff` collects what chip integration needs into
  `build/handoff/`: the filled GDS, the LEF, the Liberty models at SS, TT
  and FF with their early views, SPEF at SS and FF, the final netlist with
  and without its physical cells, the SDC of both modes and the pin order
  `flow/ispr.pins`. `MANIFEST` lists every file with its size, sha256, the
  make target that wrote it and its source, with the commit and a flag
  when the tree had uncommitted changes. It fails when a file is missing.
  How to place, connect and time four instances is in `doc/integration.rst`.
- `make signoff` runs the four-state check, the floorplan check and all
  of the above that follows the block's GDS, with `signoff run` on both
  levels, then `signoff run --release` on each level, and lists every
  part that failed (the pair's release run fails while its `tool:` row is
  open). From an empty `build/` it took 4 h 41 min on this machine in the
  release 1.0 run (`runs/release.rst`); the comparison of every pin
  through the views with flat timing adds about a second a pin to the
  pair's flat timing runs, which now run four at a time.
- `make units` (unit benches), `make mutants`, `make cases`.

Run one make at a time on the flow: the stage stamps are safe side by side,
but two makes would still build the same stage twice.

Tools it needs, all installed on the `chip` machine: the `signoff` command
(the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, gcc and make.
