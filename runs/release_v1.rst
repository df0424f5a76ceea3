Release 1.0: clean build of eb9395d
===================================

Release 1.0 is commit eb9395d. This run built ``lra_tile`` from a clean clone of it, with an
empty build folder, by ``make signoff SIGNOFF_ARGS=--record`` at the Makefile's defaults
(``NUM_CORES`` = 8, ``FLOW_THREADS`` = 8, ``FLOW_PLACE_TIMING`` = 1). The clone sat beside the
project's own folder, so the lock was compared too. It started at 04:40 UTC. Against 3916d14, the
commit of the last clean build (``runs/rebuild.rst``), eb9395d changes only how CI places
(``runs/ci_time.rst``): the placement script reads the new setting, and with it at 1 it calls
global placement with the same options in the same order as before. ``.ci/run`` on another clean
clone of eb9395d ran beside this run's first stages and passed.

Stages
------

=============== ======= ======== ========= ========== ==============================================
Stage           Ended   WNS (ps) TNS (ps)  Hold (ps)  Notes
=============== ======= ======== ========= ========== ==============================================
synthesis       04:42   \-       \-        \-         \-
floorplan       04:44   \-       \-        \-         \-
placement       05:04   +0.5     0         \-         17,502 um2, 52%
scan stitching  05:05   \-       \-        \-         12 chains of 928 to 929 flops
clock tree      05:15   +13.7    0         +20.8      18,640 um2
global route    05:24   +6.6     0         +13.9      18,708 um2
detailed route  06:15   -9.0     -105.1    +6.5       \-
ECO             06:18   +8.0     0         +6.5       \-
final and GDS   06:22   +8.0     0         +6.5       \-
views           06:32   \-       \-        \-         one corner a session
=============== ======= ======== ========= ========== ==============================================

Each figure is that of the rebuild of 9182586 and of the second clean build of 3916d14.

Against the second clean build of 3916d14
------------------------------------------

Each output was compared with that build's by ``cmp``:

================================================= ================================================
Output                                            Against the build of 3916d14
================================================= ================================================
``1_synth.v``, floorplan                          the same byte for byte
global placement, placement, scan, clock tree     the same byte for byte
global route                                      99 bytes differ; every net's routing guides are
                                                  the same, in the same order, with the same flags
                                                  and object numbers, and so are every instance's
                                                  cell and place, the preferred access points of
                                                  all 454,296 instance pins and the block's
                                                  properties (read by ``openroad -python`` from
                                                  both databases); what the 99 bytes hold was not
                                                  found
detailed route, ECO, final database and DEF       the same byte for byte
abstract, SS, TT and FF timing models, netlist,   the same byte for byte
functional and shift SDC
SPEF                                              only the ``*DATE`` line differs
GDS                                               of its 12,893,562 records only the time stamps
                                                  differ (the library's BGNLIB and 200 BGNSTR
                                                  records)
================================================= ================================================

The global-route database differed as in the earlier trial after 3c70ee0 (162 bytes there), but
this time the routing guides were read from both and found the same, and detailed routing from the
two gave the same database. So the release's layout and views are those of the two earlier clean
builds.

Sign-off
--------

The sign-off ran from the clean checkout on this build, followed by ``make checks
check-selftest``; the whole run took 2 h 19 min 33 s, to 07:00 UTC, at most 31.5 GB resident
(detailed routing)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  slack        36 of 36 items passed, 233 s
    PASS  lvs          7 of 7 items passed, 282 s
    PASS  gatesim      24 of 24 items passed, 798 s
    PASS  routing      6 of 6 items passed, 888 s
    PASS  drc          3 of 3 items passed, 1059 s
    PASS  clocks       16 of 16 items passed, 1115 s
    PASS  mutants      2 of 2 items passed, 1134 s
    OPEN  rtl          4 of 6 items passed, 1141 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN lra_tile (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, levels, faults, record

(lines of the other 19 passing checks left out). rtl stays open on its two ``tool:`` rows with the
same 2,402 registers and 4 SRAM address inputs. The figures that ``--record`` wrote into
``runs/signoff.csv`` are those already there, digit for digit (``git status`` of the clone showed
no change), so the README's table, taken from the rebuild of 9182586, is this run's too. The own
checks and their selftests passed, each selftest catching its bad input::

    CHECK scan_shift PASS 12 chains of 928 to 929 flops; as specified: PASS 1539 bits through 12 chains; cfg_clk at half rate: FAIL 467 of 1539 bits wrong
    CHECK four_state_reset PASS 1240 cycles checked, 31 control outputs, 4 resets, 557 activation beats, 11 miss requests, 105 AXI responses
    CHECK slvt_share PASS 6.1% SLVT (4991 of 82073 cells; LVT 19088, RVT 57994), limit 28%
    CHECK wbus_stage PASS 512 bits, each through one core_clk register stage (1024 flops)
    CHECK rv_read_path PASS 74 address flops reach operand registers through logic only, one core_clk cycle (5393 timed pairs; lane 0 16, lane 1 16, ring 96)
    CHECK outline PASS core 232.4 x 145.3 um (1.600:1), die 234.6 x 147.4 um, starting utilization 51.3%, placed 51.8%
    CHECK views PASS abstract as the pin order and grid, models within 0.5 ps (SS 86 arcs within 0.000 ps, TT 86 arcs within 0.000 ps, FF 86 arcs within 0.000 ps; build/flow/6_final.odb, build/flow/6_final.spef)
    CHECK views-selftest PASS bad input caught: 2 misses, first: lef: wbus_in_data[100] on M6 at 42.832 um of the west edge, not M6 at 42.768 um
    CHECK views-selftest PASS bad input caught: 1 misses, first: lib SS: setup_rising rise_constraint of wbus_in_data[0] on core_clk is -51.05 ps, timer -71.05 ps (+20.00)

Figures
-------

=============================== ================ ====================
Figure                          Release 1.0      Check
=============================== ================ ====================
setup at SS, internal           +31.7 ps         ``slack``
setup at SS, outputs            +10.5 ps         ``slack``
hold at FF, both modes          +6.5 ps          ``slack``
port registers from the mean    19.7 ps          ``clocks``
clock slew at TT                29.7 ps          ``clocks``
IR drop, VDD and VSS            1.55%, 0.91%     ``ir``
power on the workload at TT     97.2 mW          ``power``
wire length                     652,079 um       ``routing``
SLVT share                      6.08%            ECO, ``check-slvt``
die area                        34,581.2 um2     ``goals``
=============================== ================ ====================

Each is read from this run's ``report.json``; each equals the rebuild's in ``runs/rebuild.rst`` and the README's.

The rtl check, tried again
--------------------------

The check was run alone (``signoff run --only rtl -v``, signoff 1.6d) on the final database of
the second clean build of 3916d14, in its clone, with two settings that the sign-off offers and
that no earlier attempt had used:

=============================================== ======= ====== ======================================
Run                                             Verdict Time   Points that are not proved
=============================================== ======= ====== ======================================
``patience = 4`` in a copy of the configuration open    235 s  2,402 registers, the same 4 SRAM
                                                               address inputs, 197 RTL and 53 netlist
                                                               registers without a partner
``--seed 1``, ``--seed 2``, ``--seed 3``        open    each   the same figures
                                                        about
                                                        4 min
=============================================== ======= ====== ======================================

The time-out factor and the draw of sampled points change nothing: the last ABC call again ran
with a conflict limit of 100, and ``points.txt`` lists the same 2,374 unmatched, 28 differing and
3 undecided registers as in ``runs/pass5.rst``. The rows stay ``tool:`` rows.

Not run
-------

- ``signoff run signoff/lra_tile.toml --release``: the sign-off does not pass while rtl is open.
- A build at another thread count.
