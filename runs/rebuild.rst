Rebuild of 9182586
==================

No build folder of the earlier runs was left on this machine. This run built ``lra_tile`` from a
clean clone of 9182586, whose flow has the scan stage in name order (since 3c70ee0) and which no
whole run had built before, with an empty build folder, by ``make signoff SIGNOFF_ARGS=--record`` at the
Makefile's defaults (``NUM_CORES`` = 8, ``FLOW_THREADS`` = 8). The clone sat beside the project's
own folder, so the lock was compared too. It started at 22:29 UTC.

Stages
------

=============== ======= ======== ========= ========== ==============================================
Stage           Ended   WNS (ps) TNS (ps)  Hold (ps)  Notes
=============== ======= ======== ========= ========== ==============================================
synthesis       22:31   \-       \-        \-         as the release build
floorplan       22:33   \-       \-        \-         \-
placement       22:52   +0.5     0         \-         17,502 um2, 52%; 20 minutes (``runs/ci_time.rst``)
scan stitching  22:52   \-       \-        \-         12 chains of 928 to 929 flops, 6 lockup latches
clock tree      23:01   +13.7    0         +20.8      18,640 um2, 9,495 and 12 hold buffers
global route    23:11   +6.6     0         +13.9      0 overflow, 18,708 um2
detailed route  23:59   -9.0     -105.1    +6.5       0 violations after 46 minutes (22,815 after the
                                                      first pass; release build 22,705, -5.4 ps)
ECO             00:02   +8.0     0         +6.5       49 threshold-voltage swaps on 18 paths (release
                                                      build 41), no net routed again, SLVT 6.08%
final and GDS   00:04   +8.0     0         +6.5       \-
views           00:15   \-       \-        \-         one corner a session
=============== ======= ======== ========= ========== ==============================================

Every figure up to global routing is the release build's. The only flow change since that build
is the scan stage's deletion order (3c70ee0), which orders the database's objects and moves no
cell; as between the fifth pass and the release build, detailed routing is the first stage whose
figures differ.

The whole run took 2 h 11 min, to 00:40 UTC, at most 31.3 GB resident (detailed routing). CI
checks, the rtl probe below and a second global route ran beside it.

Sign-off of 9182586
-------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    FAIL  rebuilt      1 of 4 items passed, 2 s
            fail views/lra_tile_FF.lib: 2280 entries differ from build/views/lra_tile_FF.lib: lra_tile/act_in_last/timing/rise_constraint/values (-34.83607 against -33.99753), ...
            fail views/lra_tile_SS.lib: 2598 entries differ from build/views/lra_tile_SS.lib: ...
            fail views/lra_tile_TT.lib: 2486 entries differ from build/views/lra_tile_TT.lib: ...
    OPEN  rtl          4 of 6 items passed, 1006 s
    SIGNOFF FAIL lra_tile (not signed off): 27 passed; failed: rebuilt; open: rtl; not applicable: frozen, antenna, levels, faults, record

The abstract equalled the committed one; the three timing models, written by the release build of
4121c59, did not, because this build routed differently. Every other check passed, rtl stayed open
on its two ``tool:`` rows with the same 2,402 registers, and ``make checks check-selftest`` passed,
each selftest catching its bad input. 3916d14 commits this build's timing models.

Sign-off of 3916d14
-------------------

The same clone was moved to 3916d14, which commits this build's timing models and changes nothing
that a stage reads (``make -n signoff FLOW_ORFS=true`` listed only the sign-off). ``make signoff
SIGNOFF_ARGS=--record`` then ran the sign-off and the own checks on the database built above, in
28 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    OPEN  rtl          4 of 6 items passed, 1026 s
    SIGNOFF OPEN lra_tile (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, levels, faults, record

``make checks check-selftest`` passed, each selftest catching its bad input::

    CHECK scan_shift PASS 12 chains of 928 to 929 flops; as specified: PASS 1539 bits through 12 chains; cfg_clk at half rate: FAIL 467 of 1539 bits wrong
    CHECK slvt_share PASS 6.1% SLVT (4991 of 82073 cells; LVT 19088, RVT 57994), limit 28%
    CHECK views PASS abstract as the pin order and grid, models within 0.5 ps (SS 86 arcs within 0.000 ps, TT 86 arcs within 0.000 ps, FF 86 arcs within 0.000 ps; build/flow/6_final.odb, build/flow/6_final.spef)

four_state_reset, wbus_stage, rv_read_path and outline passed as well.

Figures
-------

``runs/signoff.csv`` holds the figures of this sign-off, the same as those of the sign-off of
9182586 on this build. Against the release build:

=============================== ================ ================ ====================
Figure                          Release          Rebuild          Check
=============================== ================ ================ ====================
setup at SS, internal           +31.1 ps         +31.7 ps         ``slack``
setup at SS, outputs            +8.2 ps          +10.5 ps         ``slack``
hold at FF, both modes          +6.8 ps          +6.5 ps          ``slack``
port registers from the mean    19.8 ps          19.7 ps          ``clocks``
clock slew at TT                29.7 ps          29.7 ps          ``clocks``
IR drop, VDD and VSS            1.55%, 0.91%     1.55%, 0.91%     ``ir``
power on the workload at TT     97.2 mW          97.2 mW          ``power``
wire length                     652,170 um       652,079 um       ``routing``
SLVT share                      6.08%            6.08%            ECO, ``check-slvt``
die area                        34,581.2 um2     34,581.2 um2     ``goals``
=============================== ================ ================ ====================

Repeatability
-------------

While detailed routing ran, the global-route stage was run a second time from this build's
clock-tree database, side by side with the build's own global route at 8 threads, into a scratch
folder. The two databases were the same byte for byte (``cmp``), and so were their logs but for
times. In the earlier trial after 3c70ee0 two such databases had differed in 162 bytes, so the
stage repeats at least at times; what made the difference then was not found. A second detailed
route from the same database was started once the final stage had begun, and was stopped by its
memory watchdog after 14 minutes, when the sign-off beside it left less than 4 GB free; it gave no
result.

A second clean clone, of 3916d14, ran the whole ``make signoff SIGNOFF_ARGS=--record`` from an
empty build folder, from 00:44 UTC, beside the sign-off of 3916d14 above for its first half hour.
Each of its outputs was compared with this build's by ``cmp``:

================================================= ================================================
Output                                            Against this build
================================================= ================================================
``1_synth.v``                                     the same but for the clone's folder name in the
                                                  ``src`` attributes (no other line differs once
                                                  the name is replaced)
floorplan, placement, global placement, scan      the same byte for byte, and the same scan chains
clock tree, global route                          the same byte for byte
detailed route, ECO, final database and DEF       the same byte for byte
abstract, SS, TT and FF timing models, netlist,   the same byte for byte
functional SDC
SPEF                                              only the ``*DATE`` line differs
GDS                                               1,206 bytes differ: of its 12,893,562 records
                                                  only the time stamps (the library's BGNLIB and
                                                  200 BGNSTR records) differ
================================================= ================================================

Its sign-off of 3916d14 from the clean checkout ended as the one above, with the same figures in
``runs/signoff.csv``, and ``make checks check-selftest`` passed; the whole run took 2 h 12 min, at
most 31.3 GB resident::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    OPEN  rtl          4 of 6 items passed, 1018 s
    SIGNOFF OPEN lra_tile (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, levels, faults, record

So with the scan stage in name order the whole flow repeated, at 8 threads, from an empty build
folder in another clone, and ``make signoff`` on a clean checkout of 3916d14 leaves open only the
rtl rows of ``signoff/pending``. Two builds are one sample; the global-route difference of the
earlier trial shows that a stage can still differ on another run.

The rtl check
-------------

The two rtl rows of ``signoff/pending`` were tried again: by the whole sign-off above, and alone on
floorplan databases, which hold the synthesized netlist before any flow step
(``signoff run --only rtl -v``, signoff 1.6d, each with ``files.odb`` pointing at the floorplan
database of its own clone). The two new variants test whether the check's verdict follows any
change of the RTL, or only a change of function:

=================================================== ======= ====== ==========================================
RTL                                                 Verdict Time   Points that are not proved
=================================================== ======= ====== ==========================================
9182586 (this run's floorplan database)             fail    226 s  2,402 registers (2,374 unmatched, 28
                                                                   differ, 1 undecided), 4 SRAM address
                                                                   inputs; 197 RTL and 47 netlist registers
                                                                   without a partner
e2b021f with ``token_done`` renamed                 pass    295 s  one line: ``u_fill_engine.state[1]``
``token_finished`` in ``lra_base_arb.sv``                          only in the RTL
e2b021f with the write-data select of 89d83a9 in    fail    262 s  2,748 registers (2,719 unmatched, 29
``lra_base_arb.sv``, but one select flop for all                   differ, 14 undecided), the same 4 SRAM
128 bits in place of eight                                         address inputs
=================================================== ======= ====== ==========================================

A change of names alone leaves the check passing, and a change of function in one module, down to a
single register in front of 128 multiplexers, makes it fail. In every failing run the first
register that it reports is ``u_cache_ctrl.references[0]``, in a module that the change does not
touch, the four SRAM inputs are the base buffer's address bits 7:4 (``u_base_arb.token_slot``,
whose 64 flops keep their RTL names in the netlist), and all 859 outputs are proved equal to the
RTL. The registers without a partner include flops that synthesis leaves out (24 of the 48 select
flops of each of the rank-vector file's read ports 1 and 2, and lane 1's pipeline valid flops,
which the netlist has only for lane 0), but the netlist of the renamed frozen RTL lacks the same
flops (``grep`` of both ``1_synth.v``) and passes. The check's last ABC call ran with a conflict limit of 3000 in the passing run and 100 in
the failing ones (``abc.log`` in its folder); what sets the limit was not looked into, since the
check is the tool's own. The rows stay ``tool:`` rows with these figures; equiv (synthesized
against final netlist) and the bench on the final netlist stand in, as before.

Not run
-------

- ``signoff run signoff/lra_tile.toml --release``: the sign-off does not pass while rtl is open.
- A third build, or a build at another thread count; the cause of the earlier global-route
  difference.
- The rtl probe did not look into the check's own steps beyond the files in its folder, and no
  variant of the shrink lane's change was tried alone this time.
