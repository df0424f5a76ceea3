Second full pass
================

The second pass runs the whole flow again, from synthesis, on the RTL of commit e2b021f and the
floorplan and placement changes of b7d6039, on 8 threads, with the routing gate at 47 ps. Each
change answers a finding of the first pass (``runs/pass1.rst``).

Changes and their reasons
-------------------------

=============================== =========================================================================
Finding of the first pass       Change
=============================== =========================================================================
setup -70.9 ps at SS,           ``corr_out_ready`` loaded the 282 data flops of the corrected-output
``corr_out_ready`` into the     slice through a buffer tree across the block. With ``GATED`` set,
output slice                    ``lra_port_slice`` puts its output and skid registers behind clock
                                gates, so the ready reaches two gate enables and a few control flops.
                                The skid register now takes every accepted word, which is read only
                                while it is marked valid (the slice takes no word then).
output setup -31.8 ps,          One ``read_sel`` flop drove the 512 output multiplexers of the weight
``wbus_out_data``               bus. It is kept in 16 copies, one for each 32 bits; each copy feeds
                                back only to itself, so synthesis keeps them apart.
rtl: 1,781 registers differ     See below: unpacked register arrays named their bits differently in
                                the RTL as sign-off reads it and in the netlist.
routing: 6 M4 spacing markers   Stacked SRAMs stand two rows (0.54 um) apart (``macros.tcl``).
electrical: 71 slew misses      One ``TIELOx1`` drove the port buffers of up to 35 constant outputs
                                across the block (``_068154_`` in the first pass's netlist, worst
                                pin 387.8 ps at FF). ``repair_tie_fanout`` in the placement stage
                                now gives each load a tie cell of its own (47 ties).
=============================== =========================================================================

The bench (12 runs), coverage and mutants pass on the new RTL (``signoff --only
lock,design,bench`` and ``--only mutants,coverage``, 219 s; the same three survivors as before).

The rtl check
-------------

In the first pass the rtl check listed 1,324 RTL registers and 1,177 netlist registers without a
partner. ``points.txt`` in the check's folder showed the same arrays on both sides under other
names::

    only in the RTL: u_shrink_array.g_lane[1].u_lane.store[7][31]
    only in the final netlist: u_shrink_array.g_lane[1].u_lane.store[103]

The accumulator store, the result stage, the B-field delay lines and the rank-vector entries were
unpacked arrays of vectors. The flow's synthesis reads them with ``--no-implicit-memories`` and
names each flop by its bit in the flattened array; the check reads them as memories and names them
by word and bit. Their readers then had no partner either, and the next-state proofs failed in a
cascade (9 registers reported as differing first, 1,781 in all). As packed arrays the four have one
name for each bit on both sides and the same function.

A trial of the check alone on the placed database of this pass (``signoff run --only rtl`` with
``files.odb`` pointed at ``3_place.odb``, outside the repository) passed: 6 of 6 items in 323 s.

Placement to detailed route
---------------------------

Synthesis gave 69,949 cells. The floorplan stage sized the core for 52% at 1.6:1: core
232.416 x 145.260 um (33,761 um2) inside a die of 234.576 x 147.420 um (34,581 um2).

=============== ======== ========= ========== ============================================================
Stage           WNS (ps) TNS (ps)  Hold (ps)  Notes
=============== ======== ========= ========== ============================================================
placement       +0.8     0         \-         68,262 cells besides taps and SRAMs, 17,516 um2, 52%; first
                                              pass -3.0 ps
clock tree      -2.8     -8.3      +9.2       74,213 cells, 18,124 um2
global route    -0.2     -0.2      +7.4       no overflow on any layer (M2 50.5%, M3 40.7%); before repair
                                              -215.2 ps, which ``repair_timing`` took to +0.3 ps with 413
                                              resized cells; 1,109 hold buffers
detailed route  -33.0    -291.1    -10.1      0 router markers after 6 iterations (first pass: 6 left), 726,142 um
                                              of wire, 886,827 vias, 42 minutes, 30.8 GB at most
=============== ======== ========= ========== ============================================================

The routed worst path runs from ``u_base_arb.frame_phase[0]`` through buffers of fanout 40 and 89
to the write data of the base buffer (``u_base_buf.u_ram/wd_in[14]``, -33.0 ps); the next are bus
outputs (``wbus_out_data[220]``, -23.1 ps). Routing came in 33 ps worse than the global-route
estimate, within the 47 ps gate.

ECO
---

A trial of the first pass's ECO stage on the first pass's routed database (while this pass was
placed) got past DRT-1231 by destroying the named net's wires and routing again, as the stage
does, but then stayed at 151 router markers for 20 iterations and was stopped to free memory for
this pass's detailed route::

    Viol/Layer          M1     M2     M3     M4
    Metal Spacing       64     69      1     12
    Short                0      2      0      0
    eolKeepOut           0      3      0      0

The stage had removed all fill and placed it anew after legalization, so decaps, which carry M1
inside, came to stand next to pins whose vias had been routed without them. The stage now puts the
routed fill back wherever no new or moved cell lands, fills the gaps with plain fillers and routes
the nets of cells within 1 um of a changed cell again. A dry run on the first pass's database
(stopped before detailed routing) put back 142,032 of 142,144 fill cells and added 586.

The first ECO run of this pass repaired the estimate to +0.6 ps setup and +5.2 ps hold (124 slew
misses at a 20% margin took 128 buffers, 26 cells were resized, 37 hold buffers inserted) and its
detailed route ended with 0 markers, but the stage stopped at its own check::

    Router violations: 0
    Error: eco.tcl, 331 nets left unrouted

(331 is the line of the script.) The same steps on the first pass's database showed the cause: 83 nets that the repair had made
had neither wires nor guides after the incremental global route, so the detailed router never saw
them. The stage now runs a whole global route after the edits (every net gets guides; nets that
keep their wires keep them), fails if any net to route is still without guides, and writes the
database before it judges the routing.

The second ECO run of this pass (the first one with these changes was stopped by the kernel's
out-of-memory killer, when a trial sign-off ran beside its detailed route; the trials now run only
beside stages that need little memory) repaired the same as the first, and its global route left
no net without guides. Its detailed route stopped at DRT-1231 in the second iteration, on a pin of
the scan-enable tree::

    [ERROR DRT-1231] Pin u_fill_engine.bank_wdata\[49\]$_SDFF_PN0_/SE does not have access point
    Route again without the wires of net16194 (u_fill_engine.bank_wdata\[49\]$_SDFF_PN0_/SE)

Routing that large net again started from 9,598 markers and stayed at 482 (M2 shorts and
spacing, V5 cut spacing, M1 spacing) through the remaining iterations::

    Router violations: 482
    After ECO: setup -18.1 ps, hold -8.2 ps, setup TNS -64.3 ps

The extracted result was also well short of the repair's estimate (+0.6 ps setup, +5.2 ps hold);
why was not analysed. Shorts are defects, so the ECO's database is not taken: ``FLOW_ECO`` now
defaults to 0, and the final database of this pass is the routed one (0 markers, -33.0 ps setup,
-10.1 ps hold). The ECO stays open; what it needs is a change that does not reroute a large net
after DRT-1231, and repairs that move no cell where they can (threshold-voltage swaps for setup,
which need no new routing).

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record NUM_CORES=14`` on commit ef383eb, with the ``[power]`` table
of 59a8b87 and the routed database as
final (``FLOW_ECO=0``), built the hand-off views (abstract, netlist, parasitics, Liberty at SS, TT
and FF each in a session of its own, both modes' constraints) and ran the whole sign-off in both
modes at three corners with extracted parasitics, in about 16 minutes. Verdict SIGNOFF FAIL: 22
checks pass (lock, design, bench, coverage, mutants, gatesim, size, equiv, structure, crossings,
placement, macros, grid, parasitics, corners, power, ir, drc, lvs, sdc, constrained, exceptions).

=============== =====================================================================================
Check           Finding
=============== =====================================================================================
slack           setup -33.0 ps at SS (16 endpoints, ``frame_phase`` to the base buffer's write data),
                output setup -21.4 ps (22 bus outputs from ``read_sel[6]``), hold -10.1 ps at FF in
                both modes (12 endpoints, output-slice skid flops into scan inputs)
electrical      slew over 320 ps on 100 pins at SS (worst 396.2 ps at ``wire551/A``), 32 at TT, 39 at
                FF; the tie-cell misses of the first pass are gone
clocks          clock-pin slew at TT of 85.1 ps on 5 of 11,142 pins (at most 60); new, not analysed
rtl             2,731 of 11,186 registers and the same 4 base-buffer address inputs differ in the final
                netlist, although the check passed in full on the placed netlist of this pass
routing         0 router markers; the check failed only because the pending row for the first pass's
                M4 markers matched nothing, and that row is removed
goals           512 and 256 cycles a token against the bars stated for L = 4, as before
=============== =====================================================================================

The ir check fed VDD at 294 points and VSS at 286, where the top's M8 straps cross the block's M7
pins (``make ir-sources``): 1.55% (10.9 mV, at ``u_bank_b0``) and 1.18% (8.3 mV); the first pass,
fed at every M7 pin, read 0.92%. Power on the workload at TT is 97.2 mW, 62.3 mW of it in the
SRAMs. The figures are in ``runs/signoff.csv``.

The rtl finding is not understood. The same RTL passed the check on ``3_place.odb`` (11,281 of
11,281 registers) and the final netlist is proved equal to the synthesized one by equiv; the
unpaired registers are again in the rank-vector read ports, the shrink controller and the token
counter, as in the first pass but without the arrays. The stages after placement (clock tree, hold
buffers, repair, the final stage's renames) are where to look next.

The project's own checks on the final database (``make checks``, run by ``make signoff``)::

    CHECK scan_shift PASS 12 chains of 928 to 929 flops; as specified: PASS 1547 bits through 12 chains; cfg_clk at half rate: FAIL 390 of 1547 bits wrong
    CHECK four_state_reset PASS 1240 cycles checked, 31 control outputs, 4 resets, 557 activation beats, 11 miss requests, 105 AXI responses
    CHECK slvt_share PASS 6.3% SLVT (4765 of 75364 cells; LVT 17679, RVT 52920), limit 28%
    CHECK wbus_stage PASS 512 bits, each through one core_clk register stage (1024 flops)
    CHECK rv_read_path PASS 74 address flops reach operand registers through logic only, one core_clk cycle (5393 timed pairs; lane 0 16, lane 1 16, ring 96)
    CHECK outline PASS core 232.4 x 145.3 um (1.600:1), die 234.6 x 147.4 um, starting utilization 51.6%, placed 51.9%

Each own check was then seen to fail on its bad input (``make check-selftest``): scan shift with
``cfg_clk`` at half rate (418 of 1,546 bits wrong) and with a broken chain, the four-state reset
bench with a reset left out (1,847 unknown outputs), the SLVT share at 100%, a second bus register,
an address stage and a two-cycle path in the register-file read, and an outline off 1.6:1.
``make signoff`` then exits with an error, since the sign-off verdict is FAIL.
