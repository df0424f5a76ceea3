Release 1.1: clean build of 05fbb12
===================================

Release 1.1 is commit 05fbb12, the power and area recovery of ``doc/plan.rst`` at release 1.0's
RTL, outline, pin order and interface. This run built ``lra_tile`` from a clean clone of it, with
an empty build folder, by ``make signoff SIGNOFF_ARGS=--record`` at the Makefile's defaults
(``NUM_CORES`` = 8, ``FLOW_THREADS`` = 8, ``FLOW_PLACE_TIMING`` = 1), starting at 18:15 UTC.
Until 18:40 the sign-off of the first full build of the recovery flow (``build_3a53b5d``,
``runs/recovery.rst``) ran beside it, and from 18:51 ``.ci/run`` on another clean clone of 05fbb12
(passed in 794 s).

Stages
------

=============== ======= ======== ========= ========== ==============================================
Stage           Ended   WNS (ps) TNS (ps)  Hold (ps)  Notes
=============== ======= ======== ========= ========== ==============================================
synthesis       18:17   \-       \-        \-         \-
floorplan       18:18   \-       \-        \-         \-
placement       18:40   +0.5     0         \-         17,502 um2, 52%; release 1.0's database
scan stitching  18:40   \-       \-        \-         12 chains of 928 to 929 flops
clock tree      18:53   +15.9    0         +12.6      17,948 um2; chains ordered by clock leaf
global route    19:02   +24.0    0         +3.4       18,010 um2, no overflow
detailed route  19:49   +7.2     0         +3.9       0 markers
ECO             20:01   +4.8     0         +4.4       23,010 cells one flavour slower
final and GDS   20:04   +4.8     0         +6.7       \-
views           20:15   \-       \-        \-         one corner a session
=============== ======= ======== ========= ========== ==============================================

The slack of the stages up to global route is that of their estimates. Detailed route and ECO give
the ECO stage's reading on the extraction, with the SDC read after the parasitics (the routed
stage's own log, which reads the SDC first, says +13.1 and +5.8 ps). The final stage still reads
the SDC before the parasitics, so its port budgets count from the placement estimate's mean
arrival and its hold reads +6.7 ps where the sign-off reads +4.7 ps; its figures judge nothing.

Every database and view of this run is that of ``build_3a53b5d`` byte for byte (``cmp``): the
placed, clock-tree, global-route, routed, ECO and final databases, the DEF, the abstract, the SS,
TT and FF timing models and the netlist. The synthesized netlists differ only in the source paths
that Yosys writes into them. The placed database is release 1.0's byte for byte.

Sign-off
--------

The sign-off ran from the clean checkout on this build, followed by ``make checks
check-selftest``; the whole run took 2 h 29 min 20 s, to 20:44 UTC::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  equiv        6 of 6 items passed, 201 s
    PASS  bench        16 of 16 items passed, 205 s
    PASS  slack        36 of 36 items passed, 254 s
    PASS  lvs          7 of 7 items passed, 289 s
    PASS  power        4 of 4 items passed, 479 s
    PASS  ir           2 of 2 items passed, 758 s
    PASS  routing      6 of 6 items passed, 809 s
    PASS  gatesim      24 of 24 items passed, 968 s
    PASS  drc          3 of 3 items passed, 1092 s
    OPEN  rtl          4 of 6 items passed, 1141 s
    PASS  mutants      2 of 2 items passed, 1167 s
    PASS  clocks       16 of 16 items passed, 1261 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN lra_tile (not signed off): 27 passed; open: rtl; not applicable: lock, frozen, antenna, levels, faults, record

(lines of the other 15 passing checks left out). Release 1.0's run counted 28 passes because its
clone sat beside the folder that holds the locked files; this clone did not, so lock was not
applicable. ``signoff lock`` in the project's own checkout then gave LOCK PASS (0 of 112 locked
files missing or changed, 0 pending rows off the locked list). rtl, run again with signoff 1.6d,
stays open on its two ``tool:`` rows with the same 2,402 registers and 4 SRAM address inputs. goals
now holds the two release 1.1 targets, ``placed_cells`` (72,010, at most 76,000) and
``logic_power_mw`` (32.45, at most 33.28), with no pending row. ``--record`` rewrote
``runs/signoff.csv`` with this run's figures, committed as they came. The sign-off's figures are
those of ``build_3a53b5d`` digit for digit, but for the time of the RTL simulation.

The own checks and their selftests passed, each selftest catching its bad input::

    CHECK scan_shift PASS 12 chains of 928 to 929 flops; as specified: PASS 1539 bits through 12 chains; cfg_clk at half rate: FAIL 383 of 1539 bits wrong
    CHECK four_state_reset PASS 1240 cycles checked, 31 control outputs, 4 resets, 557 activation beats, 11 miss requests, 105 AXI responses
    CHECK slvt_share PASS 1.8% SLVT (1268 of 72010 cells; LVT 2569, RVT 68173), limit 28%
    CHECK wbus_stage PASS 512 bits, each through one core_clk register stage (1024 flops)
    CHECK rv_read_path PASS 74 address flops reach operand registers through logic only, one core_clk cycle (5393 timed pairs; lane 0 16, lane 1 16, ring 96)
    CHECK outline PASS core 232.4 x 145.3 um (1.600:1), die 234.6 x 147.4 um, starting utilization 51.3%, placed 51.8%
    CHECK views PASS abstract as the pin order and grid, models within 0.5 ps (SS 86 arcs within 0.000 ps, TT 86 arcs within 0.000 ps, FF 86 arcs within 0.000 ps; build/flow/6_final.odb, build/flow/6_final.spef)

Before and after
----------------

Release 1.0 from its release run (``runs/release_v1.rst``, ``runs/measure_v1.rst``), release 1.1
from this run's ``report.json`` and, for the hold buffers and the split of the power table,
``make power-groups`` on the identical database of ``build_3a53b5d`` (``runs/recovery.rst``).
Power is at TT on the bench's workload, with the SRAMs from typical-only views.

=================================== ============= ============= ==================
Figure                              Release 1.0   Release 1.1   Check or source
=================================== ============= ============= ==================
Cells (no taps, fill, SRAMs)        82,073        72,010        ``goals``
Hold buffers                        12,164        2,141         ``power-groups``
Cell area (um2)                     10,855.2      10,157.3      ``cell_area_um2``
Logic power (mW)                    35.03         32.45         ``goals``
Clock network (mW)                  9.59          8.40          ``power``
Registers (mW)                      14.54         13.97         ``power``
Combinational logic (mW)            10.90         10.08         ``power``
SRAMs (mW)                          62.20         62.20         ``power``
Total (mW)                          97.23         94.65         ``power``
Leakage, all cells (mW)             1.412         1.316         ``power``
Leakage, standard cells (mW)        0.123         0.027         ``power-groups``
Hold buffers (mW)                   0.762         0.161         ``power-groups``
Setup at SS, internal (ps)          +31.7         +4.8          ``slack``
Setup at SS, outputs (ps)           +10.5         +7.1          ``slack``
Hold at FF, both modes (ps)         +6.5          +4.7          ``slack``
Port registers, SS (ps)             19.7          14.3          ``clocks``
Clock slew at TT (ps)               29.7          29.7          ``clocks``
IR drop, VDD and VSS                1.55%, 0.91%  1.55%, 0.91%  ``ir``
SLVT share                          6.08%         1.76%         ``check-slvt``
Wire length (um)                    652,079       619,164       ``routing``
Wire capacitance, TT (pF)           113.6         106.1         ``parasitics``
Run time, clean build to checks     2 h 20 min    2 h 29 min    this record
=================================== ============= ============= ==================

Logic power is 7.4% under release 1.0's. The release spends the setup slack that release 1.0 left
inside the block: 23,010 cells went one flavour slower down to a 10 ps margin on the ECO stage's
reading, and the port budgets moved with the flops' clock pins, which leaves +4.8 ps. The run time
grew by the ECO stage's 12 minutes.

Pictures
--------

``doc/images/lra_tile_units_v11.png`` is ``flow/scripts/unit_picture.tcl`` (``make unit-picture``)
run on the final database of ``build_3a53b5d``, which is this run's byte for byte, and
``doc/images/lra_tile_units_v10.png`` the same script on release 1.0's final database; both were
reduced to 1000 px with ImageMagick's ``convert``. The blue hold buffers, spread over the whole
die in release 1.0, are left mostly along the inner edge of the west SRAM column and the south edge.

Against the README
------------------

Every figure of the README's table of targets, its state and its table of releases was read
against this run's ``report.json`` and log, and agrees.
