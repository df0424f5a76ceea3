Releases 1.1 to 1.3 in one make signoff
=======================================

A clean clone of 7283263 with an empty build folder ran ``make signoff SIGNOFF_ARGS=--record``
once, at the Makefile's defaults (``NUM_CORES`` = 8, ``FLOW_THREADS`` = 8) and with an empty
``HOME``. That one command built release 1.1 from the RTL to its views, signed it off, ran the own
checks and selftests, and did the same for the ECO ``base_frame`` (release 1.2) on release 1.1's
routed database and for the ECO ``reset_fill`` (release 1.3) on release 1.2's. It began at 16:48
UTC and ended at 20:40 with exit status 0 (3 h 52 min). Nothing else ran in the clone during the
run; beside it ran ``--only rtl`` and ``--release`` runs in release 1.3's clone (below).

The commits after 7283263 change only documents and run records, none of them an input of a
stage or of the sign-off.

How the run went
----------------

==================== ======= ===================================================================
Stage                Ended   Notes
==================== ======= ===================================================================
synthesis            16:50   release 1.1's netlist
placement            17:11   \-
clock tree           17:24   \-
global route         17:32   \-
detailed route       18:09   37 min
ECO (1.1)            18:18   power swaps
final and views      18:29   one corner a session
sign-off 1.1         18:44   then the own checks and selftests
ECO base_frame       19:10   stage of release 1.2; final 19:13, views 19:23
sign-off 1.2         19:38   then the own checks and selftests
ECO reset_fill       20:04   stage of release 1.3; final 20:07, views 20:17
sign-off 1.3         20:32   then the own checks and selftests, to 20:40
==================== ======= ===================================================================

The ECO ``reset_fill`` stage ran in the clone this time, with the stage script of 5048f90, and
its report ran to the end::

    ECO: 162 nets to route, 90 of them only because they cross new cells
    ECO: router markers by iteration: 668 8 2 0, left 0
    worst slack max 5.3
    worst slack min 4.2

Sign-off
--------

============================== ======= ==============================================================
Configuration                  Verdict Checks
============================== ======= ==============================================================
``lra_tile`` (1.1)             OPEN    27 pass; rtl open on its two ``tool:`` rows (2,402 of 11,194
                                       registers, base buffer address bits 7:4); not applicable:
                                       lock, frozen, antenna, levels, faults, record
``lra_tile_base_frame`` (1.2)  PASS    29 pass; not applicable: lock, antenna, levels, faults, record
``lra_tile_reset_fill`` (1.3)  OPEN    28 pass; rtl open on its two ``tool:`` rows (2,420 of 11,194
                                       registers, the same four address bits); not applicable:
                                       lock, antenna, levels, faults, record
============================== ======= ==============================================================

``lock`` is not applicable in the clone, which has no lock folder beside it; ``signoff lock`` passes
in the checkout. ``record`` wrote the figures to ``runs/signoff.csv``, which came out equal to the
committed file byte for byte, so every figure of the three releases in ``runs/signoff.csv`` and in
the README stands as recorded: release 1.1 setup +4.8 ps and hold +4.7 ps, release 1.2 +6.0 and
+4.3 ps, release 1.3 +5.3 and +4.4 ps, and 94.65, 94.66 and 94.66 mW.

Each own check and selftest passed on each of the three final databases. Release 1.3's lines::

    CHECK scan_shift PASS 12 chains of 928 to 931 flops; as specified: PASS 1559 bits through 12
    chains; cfg_clk at half rate: FAIL 380 of 1559 bits wrong
    CHECK four_state_reset PASS 1240 cycles checked, 31 control outputs, 4 resets, 557 activation
    beats, 11 miss requests, 105 AXI responses
    CHECK slvt_share PASS 1.8% SLVT (1268 of 72072 cells; LVT 2610, RVT 68194), limit 28%
    CHECK wbus_stage PASS 512 bits, each through one core_clk register stage (1024 flops)
    CHECK rv_read_path PASS 74 address flops reach operand registers through logic only, one
    core_clk cycle (5393 timed pairs; lane 0 16, lane 1 16, ring 96)
    CHECK outline PASS core 232.4 x 145.3 um (1.600:1), die 234.6 x 147.4 um, starting
    utilization 51.3%, placed 51.8%
    CHECK views PASS abstract as the pin order and grid, models within 0.5 ps (SS 86 arcs within
    0.000 ps, TT 86 arcs within 0.000 ps, FF 86 arcs within 0.000 ps; ...)

Repeatability
-------------

Against release 1.3's clean build (``runs/release_v13.rst``, a clone of b858338 whose ECO stage
ran in the work build), compared with ``cmp``:

- Release 1.1: placement, clock tree, detailed route, ECO and final databases and the final DEF
  equal byte for byte. The synthesized netlist differs only in the clone's path inside its ``src``
  attributes. The global-route database is 8 bytes longer (78,356,150 against 78,356,142) and
  differs from there on; the detailed-route database that follows it is equal, as in the earlier
  rebuilds (``runs/rebuild.rst``).
- Release 1.2: the ECO stage's database and the final database equal.
- Release 1.3: the ECO stage's global-route, detailed-route and final databases, the final
  database and the final DEF equal, so the stage run in the work build for release 1.3 and the
  stage run here in the clone gave the same layout.
- The abstract and the three timing models of each release equal the committed ones in
  ``views/``, ``views/base_frame/`` and ``views/reset_fill/``. The fast model has the fast
  corner's clock-to-output (rising-edge output arcs from 245 to 418 ps, against 424 to 757 ps in
  the slow model of release 1.3), as each corner is written in a session of its own
  (``flow/views.mk``).

The rtl rows and the release bars
----------------------------------

Before the run, in release 1.3's clone (7a076b0, whose sign-off inputs equal 7283263's),
``signoff run --only rtl`` was run again with signoff 1.6d on the configurations of releases 1.3
and 1.1: 2,420 and 2,402 registers again, with the same base buffer address bits, so both
configurations keep their ``tool:`` rows.

``signoff run signoff/lra_tile_base_frame.toml --release`` in the same clone (17:05 to 17:25)
ended SIGNOFF PASS: 30 checks passed, rtl among them, and lock, antenna, levels and faults were not
applicable. Release 1.2 therefore meets the release bars on its own configuration; the build of
release 1.1 beneath it stays OPEN on its own configuration.

After the run, ``signoff run signoff/lra_tile_reset_fill.toml --release`` in the clone of 7283263
(20:41 to 20:57) ended SIGNOFF FAIL: 29 checks passed, record among them, and rtl failed with the
same 2,420 registers and four address bits, since the release bars take no pending row. Release
1.3 therefore does not meet the release bars while its rtl rows stay open. ``--release`` was not
run on release 1.1's configuration, whose rtl fails in the same way.

CI
--

``.ci/run`` passed in 762 s (12 min 42 s) on a clean clone of 479af3a, run as ``env -i PATH=$PATH
HOME=$(mktemp -d) ./.ci/run`` beside the ``--release`` run above. 479af3a differs from 7283263
only in the wrapping of one paragraph of the interface specification.
