Release 1.3: functional ECO reset_fill
======================================

Release 1.3 is release 1.2's layout with the functional ECO ``reset_fill`` (plan, functional ECO
reset_fill): every valid, ready and credit output is gated with its domain's synchronized reset,
the request and acknowledge between the domains likewise, and the fill engine leaves a pair whose
fill has just ended out of the header match. The release build rebuilt releases 1.1 and 1.2 from a
clean clone with an empty build folder, at the Makefile's defaults (``NUM_CORES`` = 8,
``FLOW_THREADS`` = 8), and signed off the ECO with its own checks after it.

How the run went
----------------

The clone was made of b858338 at 10:46 UTC, before any of the ECO's files existed, and ``make
final views`` and ``make eco-synth eco-views`` built releases 1.1 and 1.2 in it (10:48 to 13:12).
No later commit changes an input of those stages. The abstract and the three timing models of
both releases equal the committed ones in ``views/`` and ``views/base_frame/`` byte for byte
(``cmp``).

==================== ======= ===================================================================
Stage                Ended   Notes
==================== ======= ===================================================================
synthesis            10:48   release 1.1's netlist
placement            11:11   \-
clock tree           11:27   \-
global route         11:37   \-
detailed route       12:19   42 min
ECO (1.1)            12:28   power swaps
final and views      12:38   one corner a session
ECO base_frame       12:58   stage of release 1.2, then its final stage and views to 13:12
==================== ======= ===================================================================

The ECO ``reset_fill`` stage ran once, from 14:22 to 14:40, in the work build of the checkout,
whose ``build/flow`` and ``build/eco/base_frame`` were links to the clone's, with the stage
script of f767783. That run's databases, SPEF, chain record, reports, log and input record were
copied into the clone's ``build/eco/reset_fill``, where ``make -n reset-fill-stage`` then found
nothing to do, and the clone ran the final stage and the views (14:48 to 15:00). The views were
committed (7987ea6, with the FF model again in 7a076b0, whose first copy was taken while it was
being written), the clone was fast-forwarded to 7a076b0, and ``make reset-fill-signoff
SIGNOFF_ARGS=--record`` ran the sign-off (15:18 to 15:36) and the own checks (to 15:43).

The stage of f767783 stopped in its report, after it had written the database and the SPEF::

    Error: eco_stage.tcl, 731 can't set "slack(1)": variable isn't array

The estimate step that f767783 added to the stage leaves a scalar of that name. The make rule kept the
database, because the stage writes it before extraction, so the failure went unseen until the
report was read. Commit 5048f90 renames the variable, and ``reset_fill.mk`` now removes the
database when the stage fails. The report step alone (``ECO_FROM=report``) was run again on the
same detailed-route database in the work build with the corrected script, and its final stage and
views gave a final database, DEF, netlist and views equal to the clone's byte for byte (the SPEF
and GDS differ only in their date stamps). The report figures below are from that run.

The stage's own lines and report (``runs/eco_reset_fill.rst`` has the rest)::

    ECO: 162 nets to route, 90 of them only because they cross new cells
    ECO: router markers by iteration: 668 8 2 0, left 0
    func  reset to ring_rx_credit                            70.5      143.4
    func  reset to wbus_out_valid                            99.2      148.2
    func  reset_fill_acknowledge_1/Y                        279.7       37.0
    func  reset_fill_request_1/Y                            275.5       84.2
    func  worst over the design: setup 5.3 ps SS, 137.4 ps FF; hold 30.0 ps SS, 4.2 ps FF

It added 41 cells (14 port gates, two root buffers, 19 line inverters, the acknowledge and request
gates and four match gates) in place of 60 fill cells, put 198 fill cells back in the gaps and
rerouted 162 nets. The worst reset-to-port path has 70.5 ps of setup at SS, and every new path
holds by 37.0 ps or more at FF.

Sign-off
--------

The sign-off of ``lra_tile_reset_fill`` ended OPEN, with every check passing but ``rtl``, which
fails as release 1.1's does::

    PASS  frozen       5 of 5 items passed, 223 s
    PASS  equiv        6 of 6 items passed, 291 s
    PASS  gatesim      24 of 24 items passed, 929 s
    OPEN  rtl          4 of 6 items passed, 1079 s
            fail registers: 2420 of 11194 registers' next states differ from the RTL:
            u_cache_ctrl.references[0], ...
            fail macros: 4 of 814 macro inputs differ from the RTL: u_base_buf.u_ram/addr_in[4], ...
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF OPEN lra_tile_reset_fill (not signed off): 28 passed; open: rtl; not applicable: lock,
    antenna, levels, faults, record

``rtl`` passed on release 1.2's configuration, and on this one it fails with the signature of
release 1.1's ``tool:`` rows: the first register it leaves unproved is in ``u_cache_ctrl``, which
the ECO does not touch, every one of the 859 outputs and every register's clock and reset is
proved equal, and the same four address bits of the base buffer fail. A run of ``--only rtl`` on
the same database before the whole sign-off gave the same figures, and on release 1.1's database
in this clone the check gave release 1.1's 2,402 registers again. The ECO's configuration
therefore carries the two ``tool:`` rows of release 1.1 under its own name
(``signoff/pending``). ``equiv`` proves the final netlist equal to the resynthesized patched RTL,
and the bench passes on both netlists (``gatesim``, 24 of 24). ``lock`` is not applicable in the
clone, which has no lock folder beside it. It passes in the checkout.

=============================================== ============== ============== ==================
Figure                                          Release 1.2    Release 1.3    Target
=============================================== ============== ============== ==================
Cells added (fill and decaps apart)             21             41             at most 100
Cells moved, removed, resized                   0              0              0
Nets rerouted (``frozen``)                      133            163            reported
Placed cells                                    72,031         72,072         \-
Setup at SS, functional mode                    +6.0 ps        +5.3 ps        no negative slack
Hold at FF, both modes                          +4.3 ps        +4.4 ps        no negative slack
Port registers against the mean arrival (SS)    15.1 ps        15.3 ps        46.85 ps
Power on the workload at TT (estimate)          94.66 mW       94.66 mW       none stated
Static IR drop                                  1.55%          1.55%          3%
Wire length                                     619,495 um     620,452 um     \-
Mutants, all and control                        \-             100%, 90%      85%, 70%
Line and branch coverage                        \-             99.84%, 99.57% 90%
=============================================== ============== ============== ==================

The own checks and their selftests passed on the ECO's final database, chain record, views and
patched RTL (``make reset-fill-checks``)::

    CHECK scan_shift PASS 12 chains of 928 to 931 flops; as specified: PASS 1559 bits through 12
    chains; cfg_clk at half rate: FAIL 380 of 1559 bits wrong
    CHECK four_state_reset PASS 1240 cycles checked, 31 control outputs, 4 resets, 557 activation
    beats, 11 miss requests, 105 AXI responses
    CHECK slvt_share PASS 1.8% SLVT (1268 of 72072 cells; LVT 2610, RVT 68194), limit 28%
    CHECK wbus_stage PASS 512 bits, each through one core_clk register stage (1024 flops)
    CHECK views PASS abstract as the pin order and grid, models within 0.5 ps (SS 86 arcs within
    0.000 ps, TT 86 arcs within 0.000 ps, FF 86 arcs within 0.000 ps; ...)

The rank-vector read and the outline passed too, and each selftest caught its bad input.

What this run did not do
------------------------

``make signoff`` was not run as one command: release 1.1's and release 1.2's sign-offs were not
run again in the clone. Their databases and views equal their own release runs' (views by
``cmp``, above), and their records stand (``runs/release_v11.rst``, ``runs/release_v12.rst``).
The ECO stage ran in the work build and was copied into the clone rather than run there.
``signoff run --release`` was not run.

``.ci/run`` passed in 803 s on a clean clone of b994dd3, beside the ECO trials, and in 786 s on
one of cc900e5, after the release build. The commits after cc900e5 change only the README and run
records.
