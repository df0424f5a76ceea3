Release 1.0: the release run
============================

The release run built ``lra_tile`` from a clean clone of 4121c59 with an empty build folder, by
the one command ``make signoff SIGNOFF_ARGS=--record`` at the Makefile's defaults (``NUM_CORES`` =
8, ``FLOW_THREADS`` = 8). The clone sat beside the project's own folder, so the lock was compared
too. It started at 16:58 UTC and ended after 3 h 29 min, at most 31.3 GB resident (detailed
routing). A sign-off of the fifth pass and an rtl check ran beside synthesis and placement, and short
scripts beside detailed routing.

Stages
------

=============== ======= ======== ========= ========== ==============================================
Stage           Ended   WNS (ps) TNS (ps)  Hold (ps)  Notes
=============== ======= ======== ========= ========== ==============================================
synthesis       17:02   \-       \-        \-         68,533 cells, as the fifth pass
floorplan       17:04   \-       \-        \-         database equal to the fifth pass's
placement       17:34   +0.5     0         \-         17,502 um2, 52%; the fifth pass's figures
scan stitching  17:35   \-       \-        \-         the same 12 chains, DEF equal to the fifth
                                                      pass's (see Repeatability)
clock tree      17:50   +13.7    0         +20.8      18,640 um2, as the fifth pass
global route    18:07   +6.6     0         +13.9      0 overflow, 18,708 um2, as the fifth pass
detailed route  19:27   -5.4     -50.6     +6.8       0 violations after 1 h 16 min (22,705 after
                                                      the first pass; fifth pass 22,743, -9.7 ps)
ECO             19:31   +5.4     0         +6.8       41 threshold-voltage swaps (fifth pass 45,
                                                      +3.8 ps), no wire changed, SLVT 6.08%
final and GDS   19:34   +5.4     0         +6.8       \-
views           19:47   \-       \-        \-         one corner a session
=============== ======= ======== ========= ========== ==============================================

Sign-off of 4121c59
-------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    FAIL  rebuilt      1 of 4 items passed, 3 s
            fail views/lra_tile_SS.lib: 2633 entries differ from build/views/lra_tile_SS.lib: lra_tile/act_in_last/capacitance (4.8103 against 4.8681), lra_tile/act_in_last/timing/rise_constraint/values (11.39889 against 11.94968), ...
    OPEN  rtl          4 of 6 items passed, 1501 s
    SIGNOFF FAIL lra_tile (not signed off): 27 passed; failed: rebuilt; open: rtl; not applicable: frozen, antenna, levels, faults, record

The abstract was equal to the committed one. The three timing models committed from the fifth
pass differed from the rebuilt ones in 2,374 (FF), 2,505 (TT) and 2,633 (SS) entries by more than
1%, because this build routed differently from the fifth pass: the check values of
``act_in_valid`` moved by 6 to 10 ps, and input pin capacitances by about 1%. Every other check
passed, rtl stayed open on its two ``tool:`` rows (2,402 registers, as before), and the own checks
and their selftests passed (``make checks check-selftest``).

Repeatability
-------------

Every database up to global routing wrote the same DEF as the fifth pass's, and the same figures,
but from scan stitching on the ``.odb`` files differed in a few dozen bytes. Detailed routing's
track assignment was the first step whose result differed (34,454 vertical wires against 34,430),
and the routing, the ECO's swaps and the port timing followed it.

The scan stage was run seven times more on this build's placed database: twice with the script of
4121c59, whose two outputs differed from each other (and the first from both builds), and five times with the
tied-off cells deleted in name order, whose outputs were byte for byte the same. The stage deleted
the tie cells that it had released in the order of their Tcl handles, which follows memory
addresses, so the order of the database's object lists changed from run to run. The name order is
in ``flow/scripts/scan_stitch.tcl`` after the release. No whole run has been made with it, so it is
not known whether the later stages repeat byte for byte as well.

After the fix (3c70ee0), two clones each ran the scan, clock-tree and global-route stages from this
build's placement, side by side at 8 threads. Their scan and clock-tree databases were the same
byte for byte. Their global-route databases differed in 162 bytes, with the same log, the same
figures (+6.6 ps setup, +13.9 ps hold) and the same DEF, which is also the release build's. So the
global-route stage still leaves some object order to chance; it was not traced further, and
detailed routing was not run on these databases.

Views from this build, and the sign-off of 6a56870
--------------------------------------------------

The three timing models written by this build replaced the committed ones in 6a56870, which
changes nothing else that any stage reads. The same clone was moved to 6a56870 and
``make signoff SIGNOFF_ARGS=--record`` ran again: every stage was up to date by its input records,
so the sign-off and the own checks ran on the database built above::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 4 s
    OPEN  rtl          4 of 6 items passed, 1254 s
    SIGNOFF OPEN lra_tile (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, levels, faults, record

It took 37 minutes. ``make checks check-selftest`` passed after it, each selftest catching its bad
input::

    CHECK scan_shift PASS 12 chains of 928 to 929 flops; as specified: PASS 1539 bits through 12 chains; cfg_clk at half rate: FAIL 467 of 1539 bits wrong
    CHECK slvt_share PASS 6.1% SLVT (4988 of 82073 cells; LVT 19086, RVT 57999), limit 28%
    CHECK views PASS abstract as the pin order and grid, models within 0.5 ps (SS 86 arcs within 0.000 ps, TT 86 arcs within 0.000 ps, FF 86 arcs within 0.000 ps; build/flow/6_final.odb, build/flow/6_final.spef)

four_state_reset, wbus_stage, rv_read_path and outline passed as well.

Figures
-------

``runs/signoff.csv`` holds the figures of this sign-off. Against the fifth pass, which the README
gave before the release:

=============================== ================ ================ ====================
Figure                          Fifth pass       Release          Check
=============================== ================ ================ ====================
setup at SS, internal           +27.6 ps         +31.1 ps         ``slack``
setup at SS, outputs            +7.9 ps          +8.2 ps          ``slack``
hold at FF, both modes          +6.8 ps          +6.8 ps          ``slack``
port registers from the mean    19.4 ps          19.8 ps          ``clocks``
clock slew at TT                29.7 ps          29.7 ps          ``clocks``
IR drop, VDD and VSS            1.55%, 0.91%     1.55%, 0.91%     ``ir``
power on the workload at TT     97.2 mW          97.2 mW          ``power``
wire length                     652,174 um       652,170 um       ``routing``
SLVT share                      6.08%            6.08%            ECO, ``check-slvt``
die area                        34,581.2 um2     34,581.2 um2     ``goals``
=============================== ================ ================ ====================

Tag
---

``v1.0`` is on 6a56870, whose ``make signoff`` ran as above. Its flow inputs equal those of
4121c59, which the clean clone built. A clean checkout of ``v1.0`` builds again with the scan stage
of 4121c59, so its routing, and with it the timing models, may differ from the committed ones, and
``rebuilt`` can fail there as it did above.

Not run
-------

- ``signoff run signoff/lra_tile.toml --release``: the sign-off does not pass while rtl is open.
- A whole run with the name-ordered scan stage, and the cause of the global-route difference.
- A clean clone of 6a56870 built from an empty folder: the build above is that of 4121c59.
