Fifth pass: clock gates balanced, and the release run
=====================================================

The fifth pass ran the whole flow from synthesis in a clean clone of commit 62681fc with an empty
build folder, on 8 threads. Synthesis, floorplan and placement ran on 62681fc. The clock tree stage
was then changed (d19e2f8, global route fixed in 5f92310) and the clone moved forward; the stage
records of ``flow/flow.mk`` kept synthesis, floorplan and placement, whose inputs did not change, and
redid every stage from the clock tree on. The fourth pass (949bc4f, the frozen outline) had reached
the global route when its machine was replaced; its placement and clock tree are the same as this
pass's first ones, because the inputs are the same and the thread count is pinned.

Gated branches and the port window
----------------------------------

The third pass missed the port window (46.85 ps, 5% of the period, around the mean clock arrival of
all registers) at the corrected-output slice. The clock tree of this pass, before the change, showed
why. The slice's gated branch starts at a synthesized ``ICGx1`` in RVT that drives the root wire of
its own subtree::

    1   12.6  195.6   95.7 1185.2 ^ u_out_stream.u_out_slice.g_gated.u_out_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    4    9.1   24.5   40.8 1226.0 ^ clkbuf_0_u_out_stream.u_out_slice.g_gated.out_gclk/Y (BUFx16f_ASAP7_75t_SL)

Most of the gate's 96 ps is the wire, so the branch moves with each wire estimate. The tree builder
had tapped the gate at the first level of the tree to make up for it, which left the slice +36.5 ps
from the mean on the clock-tree estimate (worst +56.2 ps, 52 port registers out of the window),
+40.0 ps on the global-route estimate (worst +81.9 ps, 167 out), and 58.6 ps early after extraction
in the third pass.

The gates are now ``ICGx4`` in SLVT, swapped before the tree is built, and a new step
(``flow/scripts/gated_clocks.tcl``) brings each gate's registers to the mean arrival of the ungated
port registers, at the clock tree stage and again on the global route. A late gate moves one level
up the tree, and an early one gets ``BUFx4`` delay stages between its tap and its clock pin. The
first global route of this pass crashed in the legalizer when the step inserted a stage (signal 8
in ``dpl::Opendp::pointOffMacro``), because no ``detailed_placement`` had run in that session yet;
5f92310 runs one first, which moves nothing on a legal placement.

=========================================== ==================== ====================
Port registers from the mean (slow)         before (estimate)    this pass
=========================================== ==================== ====================
clock tree: worst, out of the window        +56.2 ps, 52         +29.0 ps, 0
global route: worst, out of the window      +81.9 ps, 167        +45.2 ps, 0
=========================================== ==================== ====================

On the global-route estimate the gated registers stand +9.2 to +43.4 ps from the mean, and the
worst port register is an ungated one (``u_out_stream.done_valid``, +45.2 ps).

The rtl check
-------------

The check was run alone (``signoff run --only rtl``, signoff 1.6d) on floorplan databases, which
hold the synthesized netlist before any flow step, each in a clone of its own commit:

================================================ ======= =========================================
RTL                                              Verdict Registers whose next state differs
================================================ ======= =========================================
e2b021f (frozen)                                 pass    none (6 of 6 items)
e2b021f with lra_base_arb.sv of 89d83a9          fail    2,756 of 11,190
e2b021f with lra_shrink_lane.sv of 89d83a9       fail    2,402 of 11,186
89d83a9                                          fail    2,402 of 11,194
9a02b60 (this pass)                              fail    2,402 of 11,194, and the same on placement
================================================ ======= =========================================

Every failing run lists ``u_cache_ctrl.references`` first, in a module that neither change
touches, and leaves registers unpaired whose names are the same in the RTL and in the netlist
(``tokens_inside[0]`` and on). The third pass's reading, that the clock tree stage breaks the
pairing, came from the second pass's RTL. With the RTL after freeze no flow step is involved, so
the rows stay ``tool:`` rows with these figures; equiv (synthesized against final netlist) and the
bench on the final netlist stand in. The two variant runs synthesized on 2 threads instead of 8.


Stages
------

=============== ======== ========= ========== ============================================================
Stage           WNS (ps) TNS (ps)  Hold (ps)  Notes
=============== ======== ========= ========== ============================================================
placement       +0.5     0         \-         17,502 um2, 52% of the frozen core of 232.416 x 145.260 um
clock tree      +13.7    0         +20.8      18,640 um2, 55%; 9,495 hold buffers (pass 4: 10,472); mean
                                              ``core_clk`` arrival 319.7 ps (pass 4: 355.9 ps); 20 gate
                                              moves and delay stages; ``cfg_clk`` matched with 10 stages
global route    +6.6     0         +13.9      0 overflow; before repair -18.3 ps; one delay stage added
                                              at each gate; 18,708 um2, SLVT 6.1% of cells
detailed route  -9.7     -110      +6.8       0 violations after 1 h 55 min (22,743 after the first pass),
                                              30.6 GB at most
ECO             +3.8     0         +6.8       45 threshold-voltage swaps on 17 paths, no wire changed, 0
                                              pins over the slew limit at SS and FF, SLVT 6.08%
=============== ======== ========= ========== ============================================================

Detailed routing ran beside a CI run and the rtl check runs. On the ECO's database with the
flow's own extraction at SS, every port register stands inside the window: the ``core_clk`` ones
from +8.7 to +39.9 ps of the mean (worst ``u_out_stream.done_valid``), the gated bus and
output-slice registers from +11.2 to +38.8 ps, and the ``cfg_clk`` ones from +17.7 to +21.8 ps of
their own mean. The third pass had the output slice 58.6 ps out on the sign-off's extraction.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record NUM_CORES=14`` ran in the clone at c2258c4 (flow stages as
built above, views built by ``make -j4 views`` first; figures in ``runs/signoff.csv``)::

    SIGNOFF FAIL lra_tile (not signed off): 23 passed; failed: clocks, electrical, goals; open: rtl, rebuilt
    port_skew/func/SS/core_clk: 0.019439 ns (at most 0.04685), u_out_stream.done_valid at 0.3046, mean 0.2852; 0 of 2068 port registers over
    slew/func/TT: 29.711 ps (at most 60); 0 of 11151 pins over
    setup/func/SS 0.027631 ns, output_setup/func/SS 0.007886 ns, hold/func/FF 0.006838 ns
    fail pending/...: nothing fails under the pending row ...: remove the row   (five rows)

clocks, electrical and goals failed only because their pending rows (port window, clock slew at
TT in both modes, slew at FF, die area) no longer match a miss. Those rows are removed, so the same
run with the rows as they now stand leaves only the two ``tool:`` rows of rtl and the ``rebuilt`` row
open (the views are not committed yet). Every other check passes: slack (36 items), design, bench,
coverage, mutants, gatesim, size, equiv, structure, crossings, placement, macros, grid, parasitics,
corners, power, ir, drc, lvs, routing, sdc, constrained, exceptions; lock reads N/A because the clone
lies outside the project's folder.

=============================== ================ ================ ====================================
Figure                          Third pass       Fifth pass       Cause of the change
=============================== ================ ================ ====================================
setup at SS                     +9.9 ps          +27.6 ps         \-
output setup at SS              +4.2 ps          +7.9 ps          \-
hold at FF, both modes          +1.1 ps          +6.8 ps          \-
data slew over 320 ps           4 pins at FF     0                ECO slew step at both corners
clock slew at TT                61.7 ps, 1 pin   29.7 ps          ICGx4 gates, balanced branches
port registers from the mean    58.6 ps          19.4 ps          ICGx4 gates, balanced branches
die area                        34,328 um2       34,581.2 um2     frozen outline in the floorplan
power at TT                     98.2 mW          97.2 mW          \-
=============================== ================ ================ ====================================

The project's own checks pass on the final database (``make checks``)::

    CHECK scan_shift PASS 12 chains of 928 to 929 flops; as specified: PASS 1539 bits through 12 chains; cfg_clk at half rate: FAIL 467 of 1539 bits wrong
    CHECK slvt_share PASS 6.1% SLVT (4990 of 82073 cells; LVT 19086, RVT 57997), limit 28%
    CHECK views PASS abstract as the pin order and grid, models within 0.5 ps (SS 86 arcs within 0.000 ps, TT 86 arcs within 0.000 ps, FF 86 arcs within 0.000 ps)

four_state_reset, wbus_stage, rv_read_path and outline pass as well; the selftests were still
running when this part was written (see below). The abstract and the three timing models are committed in ``views/``.

CI on a clean clone of a724c3e, with an empty home folder, passed in 3,291 s while detailed routing
ran beside it.

Sign-off with the committed views
---------------------------------

``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` ran again in the same clone at 4121c59, with the
pending rows as they now stand and the views committed. Every flow stage was up to date by content,
so it read the same final database; it took 38 minutes::

    PASS  rebuilt      4 of 4 items passed, 4 s
    OPEN  rtl          4 of 6 items passed, 1676 s
    SIGNOFF OPEN lra_tile (not signed off): 27 passed; open: rtl; not applicable: lock, frozen, antenna, levels, faults, record

``runs/signoff.csv`` came out unchanged. The own checks and every selftest passed after it
(``make checks check-selftest``), each selftest catching its bad input::

    CHECK views-selftest PASS bad input caught: 2 misses, first: lef: wbus_in_data[100] on M6 at 42.832 um of the west edge, not M6 at 42.768 um
    CHECK views-selftest PASS bad input caught: 1 misses, first: lib SS: setup_rising rise_constraint of wbus_in_data[0] on core_clk is -52.54 ps, timer -72.54 ps (+20.00)

lock reads N/A because this clone lies outside the project's folder.

The rtl rows, read again
------------------------

The rtl check was run alone once more (``signoff run --only rtl``, signoff 1.6d, 498 s) on this
final database and gave the same figures: 2,402 of 11,194 registers unpaired or different, 4 SRAM
address inputs. Its ``points.txt`` lists 2,374 registers unmatched, 28 whose next states differ
(20 bits of ``u_cache_ctrl.references``, two ``u_rv_file.g_port[*].select``) and 3 undecided
(``u_expand_array.g_lane[0].u_lane.s1_product_raw[13]``, ``u_scale_unit.part_high[26]`` and
``[27]``, bits of two multipliers). The run on the frozen RTL lists one line only. The registers
that it reports as "only in the RTL" and "only in the final netlist" under the same name
(``tokens_inside[0..4]``, ``u_shrink_ctrl.run_slot``, ``u_expand_ctrl.feed_index``) lie in modules
that the post-freeze changes do not touch, and nearly the same list stands with either change alone. The
flow keeps register names (ORFS ``renames -wire`` ahead of ``dfflibmap``), as the check's notes ask.
The rows stay ``tool:`` rows; equiv and the bench on the final netlist stand in.

Not run or not checked
----------------------

- The release run of the hand-off was made after this pass, on 4121c59 (``runs/release.rst``).
- The gate balance is set on the placement and global-route estimates. The reading on extraction
  above is the flow's own SS extraction, not the sign-off's, and covers no other corner.
