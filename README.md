# lra_tile

`lra_tile` is the multi-adapter low-rank decode tile of an LLM inference accelerator, hardened as one
flat ASAP7 block at 1.067 GHz. Each decode token brings a 16-bit adapter ID, a 64-element BF16
activation slice and its 64-element FP32 base output slice. The tile computes the adapter's partial
rank vector, sums it over the die on the reduction ring, scales it and adds the rank-8 or rank-16
correction to the base output. It holds a 16-token queue, an eight-way adapter cache in eight
`fakeram_256x64` banks, an activation buffer (`fakeram_256x64`) and a base buffer
(`fakeram_256x128`). The die carries 64 tiles, and we build `L` = 2 lanes (`runs/l_choice.rst`).

![lra_tile, cells coloured by unit, clock tree and hold buffers](doc/images/lra_tile_units_v11.png)

The picture is the final database of the release run of 1.1 (`runs/release_v11.rst`), with the
five largest units, the clock tree (dark green) and the hold buffers (blue) in their own colours,
the other cells grey and the routing left out (`make unit-picture`, reduced to 1000 px). The
legend counts the cells of each group. Release 1.0's final database, drawn the same way, had
12,164 hold buffers spread over the whole die (`doc/images/lra_tile_units_v10.png`,
`runs/release_v11.rst`). The SRAM columns A0 to A2
and A3 with the activation buffer stand in the west, B3 with the base buffer and B0 to B2 in the
east. The shrink lanes sit in the west channel, the expand lanes in the east channel, and the
weight-bus slice in its column at x = 92 um. Bus pins are on the west and east edges, ring pins
north, and fill, miss and AXI pins south. Of the hold buffers left, 1,009 serve ports, 586
functional paths and 546 scan hops (`runs/recovery.rst`).

The specification is `doc/plan.rst`. The ports and registers are in `doc/interface.rst`, the review
table in `doc/design_review.rst`, the protocol models in `doc/protocol_models.rst` and the notes for
the top in `doc/integration.rst`. Run records are in `runs/` (`runs/README.rst` has the table).

## Targets and results

The figures are those of the release run of 1.1 (`runs/release_v11.rst`): a clean clone of
05fbb12 built from an empty build folder and signed off by `make signoff SIGNOFF_ARGS=--record`
(figures in `runs/signoff.csv`). Release 1.0's figures stand in the table of releases below and in
`runs/release_v1.rst`. Figures at the SS corner include scan flops, clock gates, 5% OCV and the
28 ps setup uncertainty. The table shows release 1.1; release 1.2 (the ECO `base_frame`) changes
only the rows it names, with figures from its release run (`runs/release_v12.rst`): 72,031 cells,
setup +6.0 ps (outputs +6.8 ps), hold +4.3 ps, port registers 15.1 ps, 94.66 mW, IR drop
unchanged, and its own targets of at most 100 cells added (21) and none moved (0). Release 1.3
(the ECO `reset_fill`) changes them again, with figures from its release build
(`runs/release_v13.rst`): 72,072 cells, setup +5.3 ps, hold +4.4 ps, port registers 15.3 ps,
94.66 mW, IR drop unchanged, 41 cells added and none moved, and mutants 100% (control 90%).

| Target | Bar | Measured | Run |
|---|---|---|---|
| Cycles a token at rank 16, sustained | at most 512 (64·⌈16/L⌉ at L = 2) | 512 | release, bench `workload` |
| Cycles a token at rank 8, sustained | at most 256 (64·⌈8/L⌉ at L = 2) | 256 | release, bench `workload` |
| Bench runs | all pass | 16 of 16 items, and on the netlists (gatesim 24 of 24) | release |
| Mutants | 85% of all, 70% of control | 30 of 30, 18 of 20 | release, `mutants` |
| Line and branch coverage | 90% | 99.84% lines, 99.57% branches | release, `coverage` |
| Placed cells | about 50,000 (estimate of the requirements); release 1.1: at most 76,000 | 68,533 synthesized, 72,010 in the final database | release, `goals` |
| Die area, fixed at RTL freeze | 34,581.0 to 34,581.4 um² | 34,581.2 um² | release, `goals` |
| SLVT share | at most 28% | 1.76% of cells | release, ECO and `check-slvt` |
| Routed setup at SS with OCV | no negative slack | +4.8 ps, outputs +7.1 ps | release, `slack` |
| Hold at FF | no negative slack | +4.7 ps in both modes | release, `slack` |
| Slew | 320 ps data, 60 ps clock at TT | no pin over; clock 29.7 ps | release, `electrical`, `clocks` |
| Port registers against the mean clock arrival | within 46.85 ps | 14.3 ps at SS | release, `clocks` |
| Routing, DRC, LVS | no marker | 0 router markers; DRC and LVS pass | release |
| Static IR drop at the M8 feed points | at most 3% per rail | VDD 1.55%, VSS 0.91% | release, `ir` |
| Power on the workload at TT | none stated | 94.6 mW (estimate, typical-only SRAM views) | release, `power` |
| Logic power on the workload at TT (release 1.1) | at most 33.28 mW, 5% under release 1.0's 35.03 | 32.45 mW | release, `goals` |
| Hold buffers in the final database (release 1.1) | at most 3,000 | 2,141 | `make power-groups` on the byte-identical database of `build_3a53b5d` (`runs/recovery.rst`) |

The own checks and their selftests pass on this build (`make checks check-selftest`): scan
shift through the 12 chains as ordered after the clock tree (1,539 bits, and 383 wrong with
`cfg_clk` at half rate, as it must fail),
four-state reset, SLVT 1.8%, one stage on 512 bus bits, the rank-vector read from 74 address flops,
the outline, and the views (abstract as the pin order and grid, 86 arcs a corner within 0.000 ps).
Each selftest catches its bad input.

## State

The design is not signed off. The current release is 1.3, the ECO `reset_fill`, whose sign-off
ends SIGNOFF OPEN: every check passes but rtl, which stays open on the same two `tool:` rows as
releases 1.0 and 1.1 (`runs/release_v13.rst`). The sign-off of release 1.1 (05fbb12) ends OPEN the
same way (`runs/release_v11.rst`). The table above gives release 1.1's figures, and the paragraph
above it those of releases 1.2 and 1.3. One `make signoff` of 7283263 on a clean clone rebuilt and
signed off all three releases again with the same verdicts, databases, views and figures
(`runs/release_all.rst`), and `signoff run --release` passes on release 1.2's configuration and
fails on release 1.3's, on rtl alone.

The latest whole run is one `make signoff SIGNOFF_ARGS=--record` of 8965a23 on a clean clone, in 4
h 12 min (`runs/lowest_nan.rst`): release 1.1 OPEN (29 pass), release 1.2 SIGNOFF PASS (31 pass)
and release 1.3 OPEN (30 pass), rtl again on its `tool:` rows with the same figures, every own
check and selftest passing, `runs/signoff.csv` and the committed views unchanged byte for byte.
8965a23 adds the bench run `lowest_nan`: BF16 NaNs whose only set significand bit is the lowest,
as adapter values and as activations. With the NaN test of either operand of `lra_fp_product`
reading only significand bits 6:1, all twelve runs of the design's bench still passed, and
`lowest_nan` fails. The design's bench and its cases are the specification's, locked, and hold
their maximum of twelve runs, so `lowest_nan` runs in the second build of the bench that coverage
and mutants use, and on its own in `make test-extra` (and `eco-extra`, `reset-fill-extra`), all in
CI; it does not run on the netlists, and at a release the sign-off counts only the design's bench.
The fault in the second operand stands as `[[fault]] fp_product_b_nan` in all three
configurations, and the faults check passed on each (plan section "Verification").
`tests/cases/README.rst`, being locked, lists only the twelve runs.

Release 1.1 is the power and area recovery at the frozen RTL, outline and pin order. Its targets
(`doc/plan.rst`, power and area recovery) are met: 2,141 hold buffers (at most 3,000), 72,010
cells (at most 76,000) and 32.45 mW of logic power on the workload (at most 33.28 mW, 7.4% under
release 1.0's 35.03 mW). The flow orders the scan chains by clock leaf after the tree, repairs the
scan hops apart with their measured margins and one delay cell each, gives the functional hold
repair delay cells, builds the tree in LVT, and in the ECO stage moves every logic cell with 10 ps
of setup slack one threshold-voltage flavour slower (`runs/measure_v1.rst`, `runs/hop_gap.rst`,
`runs/recovery.rst`). That recovery leaves many paths near its margin: setup at SS is +4.8 ps,
where release 1.0 had +31.7 ps inside the block and +10.5 ps at the outputs, and the ECO stage's
timing reads every setup endpoint within 0.15 ps of the sign-off's and every hold endpoint under
30 ps within 0.3 ps (`make signoff-gap`, `runs/recovery.rst`).

Release 1.2 (84bdac3) is the functional ECO `base_frame` on release 1.1's layout: ERROR bit 5,
BASE_FRAME, reports a base stream whose `base_in_last` is off beat 15 (`doc/interface.rst`, plan
section "Functional ECO base_frame"). The RTL, model, bench and case changes are the patch
`eco/base_frame/base_frame.patch`, applied to a copy by `make eco-src`, and the gate-level change
is the stage `eco/base_frame/eco_stage.tcl` on release 1.1's `5_3_eco.odb`, signed off by
`signoff/lra_tile_base_frame.toml`. In the release run the ECO's sign-off ended SIGNOFF PASS (29
checks, rtl among them) with 21 cells added, none moved and 133 nets rerouted, against its targets
of at most 100 added and none moved, and every own check passed on its database
(`runs/release_v12.rst`, `runs/eco_base_frame.rst`). To route clean, the stage reroutes the nets
that cross its new cells and takes the double-spacing rule off the tree's 35 clock nets, which the
router otherwise reroutes of its own accord and leaves with 116 spacing markers. The clock nets that
it reroutes keep single spacing. The release run was made in two halves on one clean build: release
1.1's half under 9578919, where the ECO stage, run beside the release's sign-off, was killed for want
of memory, and the ECO's half under 84bdac3, which runs the two in turn.

Not done in release 1.1: cells are not sized down on slack, since a smaller cell needs new
placement and routing; the 10 `cfg_clk` delay stages stay, since they align `cfg_clk` with the
`core_clk` tree for the synchronous crossings and draw 0.013 mW; the 994 port buffers (0.63 mW)
were not looked at. The cause of the scan-enable hold miss that the clock-tree stage works round
with delay cells was not found (`runs/recovery.rst`).

What else stands open:

- rtl: two `tool:` rows. The check fails straight from synthesis for the RTL after freeze and passes
  for the frozen RTL, also with a signal renamed; a change of function in one module, down to one
  register, makes it fail in modules that the change does not touch, while all 859 outputs are
  proved equal (2,402 registers on this build; `runs/rebuild.rst`, `runs/pass5.rst`). With
  `patience = 4` or another `--seed` it gives the same figures (`runs/release_v1.rst`). equiv and
  the bench on the final netlist stand in.
- Repeatability: three clean builds (9182586, 3916d14, eb9395d) gave the same databases and views
  byte for byte, the GDS and SPEF but for their time stamps, except that the global-route database
  of eb9395d differed from the others in 99 bytes whose meaning was not found; its routing guides
  and instances were read and are the same, and detailed routing gave the same database. An earlier
  trial saw a 162-byte global-route difference of the same kind (`runs/release_v1.rst`,
  `runs/rebuild.rst`, `runs/release.rst`).
- Release 1.1's two clean builds (3a53b5d with the ECO stage of fbf0da7, and 05fbb12) gave the same
  databases and views byte for byte, the global-route database included (`runs/release_v11.rst`).
- The final stage still reads the SDC before the parasitics, so its report takes the port budgets
  from the placement estimate's mean arrival (hold +6.7 ps there, +4.7 ps in the sign-off); it
  judges nothing, but its figures are not the sign-off's. The ECO stage's last batch (10 ps) keeps
  13 of 2,656 swaps and saves little.
- CI runs the mutants on 3 cores, after one run at 8 failed to start a bench ("Text file busy", a
  race in the sign-off's runner); that 3 makes the race less likely is reasoned, not measured.
- Two mutants survive on argued invariants, each asserted on every bench run.
- `lowest_nan` is outside the design's bench, which is locked and full: a release counts the
  mutants and coverage of the design's bench alone, and no run checks NaNs of this kind on the
  netlists. `tests/extra/run.sh` builds the bench with a behavioural clock gate of its own and the
  reset check's SRAM models, not the sign-off's models.

Closed: specification, interface (every case where requests meet has an outcome and a bench case or
bound assertion), integration notes, review table, protocol models, reference model and bench,
five full passes, the release runs and the rebuild with run records, stages redone by content,
hand-off views with their own check, CI in 13 to 16 minutes (`runs/ci_time.rst`,
`runs/release_v12.rst`), release 1.0, release 1.1 with its three targets met, release 1.2, the
ECO `base_frame`, whose own configuration ends SIGNOFF PASS with its two targets met, and release
1.3, the ECO `reset_fill`, with its two targets met and its configuration OPEN only on the rtl
`tool:` rows, one `make signoff` that rebuilds and signs off all three releases
(`runs/release_all.rst`, and again at 8965a23 in `runs/lowest_nan.rst`), and the test of NaN
operands whose only set significand bit is the lowest, with its fault entry
(`runs/lowest_nan.rst`).

Open in release 1.2: the clock nets that the ECO's router rerouted keep single spacing; the worst
hold at FF fell from 4.7 to 4.3 ps on a port path that the ECO does not touch; the sign-off's
mutant draw reaches the changed lines rarely (once in eleven seeds), so ten hand-made mutants on
them, each caught by the bench, stand beside it outside the sign-off; and the ECO stage keeps its
own copy of two procedures of release 1.1's ECO stage, which stays as it is.

Release 1.3 (7a076b0 for the layout and sign-off, 5048f90 for the stage's report) is the
functional ECO `reset_fill` on release 1.2's layout. It mends two faults of release 1.2's RTL: a
port could take a transfer in the first cycle of a reset, which the reset then dropped (and the AXI
slave could answer an access that the core reset then cleared), and a fill header right behind the
last beat of a good fill of the same adapter matched the ended reservation and wrote into the
resident pair (plan section "Functional ECO reset_fill", review rows F1 to F7). The RTL, bench,
model and case changes are `eco/reset_fill/reset_fill.patch`, applied on top of
`base_frame.patch` by `make reset-fill-src`; every new check fails on release 1.2's RTL, and each of
22 hand-made mutants of the changed lines is caught. The stage `eco/reset_fill/eco_stage.tcl` adds
41 cells on release 1.2's routed database: an AND2 in front of each of the 14 valid and ready port
buffers, with reset lines of their own from the core synchronizer (the reset tree's leaves arrive
450 to 600 ps after the clock, past the port budgets), OR2 gates on the request and acknowledge
between the domains, and four NAND2 gates in the fill engine's match. Its sign-off ends SIGNOFF
OPEN: 28 checks pass, among them equiv, gatesim (24 of 24), frozen and the goals, and rtl fails
with the signature of release 1.1's `tool:` rows, which the ECO's configuration now carries under
its own name (`runs/release_v13.rst`).

![ECO reset_fill: its cells and nets in red on release 1.2's layout](doc/images/lra_tile_eco_reset_fill.png)

The picture is the stage's database (`make reset-fill-stage`, reduced to 1000 px): the reset lines
run from the core synchronizer near the south edge to the port gates on the west, east and north
edges.

All three releases were then built and signed off again by one `make signoff
SIGNOFF_ARGS=--record` on a clean clone of 7283263 with an empty build folder, in 3 h 52 min
(`runs/release_all.rst`): release 1.1 OPEN (27 pass, rtl on its `tool:` rows), release 1.2 SIGNOFF
PASS (29 pass) and release 1.3 OPEN (28 pass, rtl on its `tool:` rows), with every own check and
selftest passing on each. Its databases, views and recorded figures equal those of the earlier
release runs byte for byte, the global-route database and the netlist's source paths aside, so
release 1.3's ECO stage, which the earlier run made in the work build, gives the same layout when
run in the clone, and its report now runs to the end. `--only rtl` run again with signoff 1.6d
gave the same 2,402 and 2,420 registers on releases 1.1 and 1.3.

Open in release 1.3: the ECO's stage procedures copy base_frame's (`eco/reset_fill/eco_procs.tcl`).
The round-trip figures of the plan come from `make round-trip` (`runs/round_trip.rst`), which runs L
= 4 from a copy of the RTL with its default changed. Weak points of the new bench checks: the resets
that must meet a ring beat or a receive credit at their entry edge are placed from measured spacing,
and only the two gate mutants that they catch show that they land; the SCRATCH writes across a cfg
reset judge the outcome from the slave's fixed latency rather than from the core's access; an older
bench check that can overrun its fill when it starts late is worked round, not mended. A write that
the AXI slave answers at the core's entry edge is then cleared by the reset, as the interface
specification states (review row F6); only the synchronizer's first stage knows of the reset
earlier.

## Releases

Tags do not reach this repository, so each release is named by its commit. Releases 1.0 and 1.1
were built from a clean checkout with an empty build folder by `make signoff SIGNOFF_ARGS=--record`;
release 1.2 in two halves on one clean build, and release 1.3 on a clean build of releases 1.1
and 1.2 with its stage run in the work build on that build's databases. Releases 1.1, 1.2 and 1.3
were then built and signed off together by one `make signoff SIGNOFF_ARGS=--record` of 7283263,
with the same results (`runs/release_all.rst`), and again of 8965a23, which adds the run
`lowest_nan` and the faults check, with the same layouts, views and figures (`runs/lowest_nan.rst`).

| Release | Commit | Sign-off | Main figures | What changed |
|---|---|---|---|---|
| 1.0 | eb9395d | OPEN: 28 pass, rtl two `tool:` rows | 82,073 cells, 12,164 hold buffers, logic 35.03 mW of 97.2 mW, setup +31.7 ps (outputs +10.5), hold +6.5 ps, 2 h 20 min (`runs/release_v1.rst`) | first release |
| 1.1 | 05fbb12 | OPEN: every check but rtl, two `tool:` rows | 72,010 cells, 2,141 hold buffers, logic 32.45 mW of 94.6 mW, setup +4.8 ps (outputs +7.1), hold +4.7 ps, 2 h 29 min (`runs/release_v11.rst`) | power and area recovery; RTL, outline, pins and interface as 1.0 |
| 1.2 | 84bdac3 | ECO `lra_tile_base_frame`: PASS (29 pass); release 1.1 beneath it unchanged, OPEN on rtl | 21 cells added, none moved, 133 nets rerouted; 72,031 cells, setup +6.0 ps (outputs +6.8), hold +4.3 ps, 94.66 mW (`runs/release_v12.rst`) | functional ECO `base_frame`: ERROR.BASE_FRAME; views in `views/base_frame/` |
| 1.3 | 7a076b0 | ECO `lra_tile_reset_fill`: OPEN (28 pass), rtl two `tool:` rows | 41 cells added, none moved, 163 nets rerouted; 72,072 cells, setup +5.3 ps, hold +4.4 ps, 94.66 mW (`runs/release_v13.rst`) | functional ECO `reset_fill`: handshakes gated in the first cycle of a reset, fill header right behind a good fill unmatched; views in `views/reset_fill/` |

Each release hands the abstract and timing models in `views/` (release 1.2 in `views/base_frame/`,
whose abstract equals release 1.1's), and from `make views` (`make eco-views`) the GDS, the final
netlist, its SPEF and the SDC of each mode, with the notes in `doc/integration.rst`.

What is not signed off in 1.0, 1.1 and 1.3: the sign-off's rtl check does not prove the netlist equal to the
RTL. It fails already on the synthesized netlist, before any flow step, while all 859 outputs are
proved equal, and stays open as a `tool:` row (`runs/rebuild.rst`); equiv proves the final netlist
equal to the synthesized one, and the bench passes on both netlists. On release 1.2's own
configuration rtl passes, but that configuration stands on release 1.1's build, whose sign-off
is still OPEN. On release 1.3's configuration rtl fails again with release 1.1's signature and
carries its `tool:` rows. `signoff run --release` ends SIGNOFF PASS on release 1.2's configuration
(30 checks) and SIGNOFF FAIL on release 1.3's, on rtl alone, since the release bars take no
pending row; it was not run on release 1.1's (`runs/release_all.rst`). Power figures rest on the
typical-only SRAM views and are estimates.

## RTL freeze

The RTL is frozen at commit e2b021f, with a die of 234.576 x 147.420 um and a core of 232.416 x
145.260 um. Changes since, each with its reason in `runs/pass3.rst`: the base buffer's write-data
select registered in eight copies and the shrink lane's alignment bypass built at L = 4 only
(89d83a9), and simulation-only assertions of two invariants (9a02b60).

## Building and checking

The test command is `.ci/run` (it runs `make ci`). It needs these installed tools: `signoff` (the
project's sign-off, `/usr/local/bin/signoff`), Verilator 5, Yosys with `read_slang`, OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Icarus Verilog and Python 3. The
protocol models (`make model`) need the Debian package `rumur`, which the target installs.

| Target | What it does |
|---|---|
| `make ci` | What `.ci/run` runs: the flow chain to `early` and `check-floorplan` (placed without its timing-driven steps) beside the function checks |
| `make test-model` | Self-test of the reference model (`model/test_model.py`) |
| `make test-unit` | Unit benches of the arithmetic units and the rank-vector file at L = 2 and 4 |
| `make test-extra` | The runs that only the second build of the bench holds (`lowest_nan`), built with Verilator and run on their own (`tests/extra/run.sh`) |
| `make cases` | Writes the bench's stimulus and expected results into `tests/cases/` from the model |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants`, `make coverage` | The bench against mutants of the RTL, and its line and branch coverage |
| `make model` | Both Murphi models and their broken-rule variants (outside CI) |
| `make place` | ORFS synthesis, then the project's floorplan, pins, grid, scan flops and placement |
| `make early` | `signoff run --early` on the placed database |
| `make unit-picture` | Picture of the final database with the five largest units, the clock tree and the hold buffers in their own colours, `build/flow/6_final_units.png` |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make checks` | The project's own checks of what `signoff` does not measure |
| `make views` | Hand-off views from the final database, into `build/views` |
| `make ir-sources` | Prints the IR feed points for the `[power]` table of `signoff/lra_tile.toml` |
| `make signoff` | Rebuilds release 1.1 and the ECOs `base_frame` and `reset_fill` to GDS and their views, runs the whole sign-off of each in turn, then the own checks and selftests on each |
| `make eco-src`, `make eco-synth` | The patched copy of the RTL, model, bench and cases in `build/eco/base_frame/src`, and its netlist from release 1.1's synthesis script |
| `make eco-stage`, `make eco-final`, `make eco-views` | The ECO stage on release 1.1's routed database, then the final stage and the views of the ECO into `build/eco/base_frame/` |
| `make eco-bench`, `make eco-extra`, `make eco-mutants`, `make eco-coverage`, `make eco-checks` | The ECO configuration's lock, design and bench checks, its extra runs, its mutants and coverage, and the own checks on its final database |
| `make reset-fill-src`, `make reset-fill-synth`, `make reset-fill-stage`, `make reset-fill-final`, `make reset-fill-views` | The same for the ECO `reset_fill`, on release 1.2's routed database, into `build/eco/reset_fill/` |
| `make reset-fill-bench`, `make reset-fill-extra`, `make reset-fill-mutants`, `make reset-fill-coverage`, `make reset-fill-checks`, `make reset-fill-signoff` | Its checks and its whole sign-off with the own checks |
| `make round-trip` | The bench at long ring round trips, at L = 2 and 4 (`runs/round_trip.rst`) |
| `make power-groups` | Power by group, unit and flavour, and the hold buffers by the paths they serve, from the final database and the sign-off's power table |
| `make hop-gap` | Hold slack of every scan hop at the clock-tree and global-route estimates and in the sign-off's extraction |
| `make signoff-gap` | Setup and hold slack of every sign-off endpoint as the ECO stage times it, against the sign-off's |

Build results go to `build/`. Open items stand in `signoff/pending` and `tb/pending`.

`make ci` runs under `make -j 7`. Synthesis, floorplan, placement and scan stitching follow one
another at `FLOW_THREADS` = 8, then `early` and `check-floorplan` run together. Beside them, the
model self-test, unit benches, extra runs, bench, mutants and coverage run at `nice 5` so that synthesis keeps
its core, with their cores set by `CI_SETTINGS` in the Makefile. When one target fails, make starts no
further target, lets the running ones end and exits non-zero. CI places with `FLOW_PLACE_TIMING=0`:
without timing-driven global placement and setup repair, which judge nothing that `early` and
`check-floorplan` look at and took 20 of its 27 minutes. That placement is not the product's; the
setting is in the stage record, and `make place` and `make signoff` place the product with both
steps. `.ci/run` passed in 743 s on a clean clone of 10fad0c with nothing beside it, and in 763 s
on one of eb9395d beside the release run's first stages (`runs/ci_time.rst`), and in 794 s on one
of 05fbb12 beside release 1.1's run (`runs/release_v11.rst`), and with the ECO's bench in 948 s on
one of 9578919 beside release 1.2's run (`runs/release_v12.rst`), in 802 s on one of 3040f54
with nothing beside it, and with both ECOs' benches in 803 s on one of b994dd3 beside the ECO
trials and in 786 s on one of cc900e5 after release 1.3's run (`runs/release_v13.rst`), in 762 s
on one of 479af3a (`runs/release_all.rst`), and with the extra runs in 650 s on one of 8965a23
beside the first stages of a whole sign-off and in 825 s on one of e9c84db with nothing beside it
(`runs/lowest_nan.rst`).

Each flow stage and hand-off view is redone when the content of its inputs changes, not their
dates, so a fresh checkout with `build/` in place redoes nothing. Before a stage is considered, make
writes a record of its inputs to `build/flow/inputs/<stage>.sha256`: the SHA-256 of every RTL file,
script and constraint file that the stage reads, and the make settings that change its result
(`FLOW_THREADS`, `ROUTE_SETUP_MISS`, `FLOW_ECO`, the barred cells, the kit's library and LEF paths).
The record is replaced only when its content differs, and a stage is redone when its record or the
previous stage's output is newer than its own output. An empty build folder rebuilds every stage in
order. The thread count is part of the record because a run can repeat exactly only at the same count; the
release run found a stage that did not repeat at any count (`runs/release.rst`).
`make -n` lists the stages that a real run would redo; it writes the records too and still calls
ORFS through make in the synthesis line, so pass `FLOW_ORFS=true` for a dry run. The sign-off
targets (`signoff`, `eco-signoff`, `reset-fill-signoff`) call make in their recipes, so `make -n`
on them runs the sign-off itself.
