Functional ECO reset_fill: stage on release 1.2
================================================

The ECO ``reset_fill`` mends two faults of release 1.2 on its routed database. Every valid and
ready at the pins is gated with its domain's synchronized reset, and so are the acknowledge from
``u_cfg_regs`` to ``u_axi_slave`` (core reset) and the request the other way (cfg reset), so that
nothing is accepted in the first cycle of a reset. The fill engine leaves a pair whose
``done_valid`` is pending out of the header match. ``make reset-fill-src`` applies
``eco/reset_fill/reset_fill.patch`` on top of ``base_frame.patch`` to a copy in
``build/eco/reset_fill/src``, and ``make reset-fill-synth`` synthesizes it with release 1.1's
script (68,586 cells) as the reference of ``equiv``. The gate-level change is the stage
``eco/reset_fill/eco_stage.tcl`` on base_frame's ``5_4_base_frame.odb``. Its lookups and fill
handling are copies of base_frame's procs in ``eco/reset_fill/eco_procs.tcl``.

Releases 1.1 and 1.2 came from a clean clone of b858338, built with ``make final views`` and
``make eco-synth eco-views`` (10:46 to 13:12 UTC). The project's ``build/flow`` and
``build/eco/base_frame`` point at that clone's, and ``make -n reset-fill-stage`` listed only the
new stage.

Gate-level change
-----------------

Synthesis of the patched copy gives the registers of release 1.2, with one register of the
corrected-output slice merged under the name ``room`` in place of ``in_ready``, so the change is
combinational. The stage finds every object by query and adds 41 cells:

=============================== =========================== =====================================
Cells                           Master                      Function
=============================== =========================== =====================================
14 port gates                   ``AND2x2_ASAP7_75t_L``      register value and inverted reset, in
                                                            front of each port buffer
``reset_fill_core_root``,       ``BUFx12f_ASAP7_75t_L``     take the synchronizers' functional
``reset_fill_cfg_root``                                     loads
5 reset lines, 19 cells         ``INVx4_ASAP7_75t_L``       inverted core reset to the port groups
``reset_fill_acknowledge_1``    ``OR2x2_ASAP7_75t_L``       ``~ack | core_rst`` for u_axi_slave
``reset_fill_request_1``        ``OR2x2_ASAP7_75t_L``       ``~req | cfg_rst`` for u_cfg_regs
4 match gates                   ``NAND2x1_ASAP7_75t_L``     ``~(pair_reserved[p] & ~done_p)``
=============================== =========================== =====================================

ASAP7's scan flops have only QN, so the stage follows polarity from each flop's QN through
buffers and inverters. A port buffer's input net carries the register's value, so the port gate
is an AND2 of that net and the inverse of the reset, and the net keeps its other loads. The
acknowledge flop reaches both units through one buffer, and the request flop also feeds the
slave's own next state. For each, a cone search from every load decides which loads reach the
other unit alone, and only those move behind the OR2: five of the acknowledge (four gates and the
inverter of a subtree) and two of the request. ``u_cache_ctrl`` already decodes
``~(done_valid & done_pair == p)`` for each pair as an OR3, and the fill engine reads each
``~pair_reserved[p]`` in exactly one gate (an OR4 of the match), so each of those inputs now
comes from a NAND2 of ``pair_reserved[p]`` and the pair's decode.

Reset lines
-----------

The synchronized reset is now timed to the ports, where a core port leaves 394 to 489 ps after
the mean clock arrival. The reset tree was built for a full cycle. On release 1.1's placed
database (placement estimate, ideal clock) its leaves near the core's edges arrived 450 to 600 ps
after the clock edge at SS. An early version of the stage took the best leaf within 30 um where a
simple estimate allowed it, and on the timer ``act_in_ready`` then missed by 47 ps. Every core
group therefore gets a line of its own, an odd number of ``INVx4`` from next to the synchronizer
to next to the gates, one every 70 um at most. The cfg ports have 940 ps of budget and take the
nearest inverted net of their own tree.

The first lines hung on the synchronizer's QN. That pin is an ``SDFHx1`` output driving the
tree's roots, and it took 180 ps with a 270 ps slew::

     9   21.7  270.5  180.4  572.1 ^ u_core_rst_sync.hold$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    9.4   41.4   55.5  627.5 ^ reset_fill_line4_0/Y (BUFx4f_ASAP7_75t_L)

This left ``ring_tx_valid`` 39 ps short on the estimate. A ``BUFx12f`` next to the flop now takes
over its functional loads, the scan input staying on QN, and the lines start from that buffer.
The acknowledge gate first took the nearest tree leaf, which left its path into ``cfg_clk`` about
20 ps on the estimate, and now takes the buffer's output. The request gate takes the cfg reset
from a second such buffer next to the cfg synchronizer.

A line cell placed inside the bus column's region was moved 28 um by detailed placement, which
keeps other cells out of the region. The fill search now skips rows inside any region.

Trials
------

On a scratch copy of the release's ``5_1_grt.odb`` with fill inserted, the edit and its global
route ran with the placement estimate in place of the parasitics. On release 1.1's routed
``5_3_eco.odb``, the edit and its incremental global route ran to the point of detailed routing
in 1 min 41 s and 3.4 GB. The global router is started with ``-start_incremental`` before the
first edit and ended after the last one. Afterwards 73,517 of 73,523 nets had guides and 73,353
had wires, and the 164 without wires were the nets to route. Nets that cross a new cell keep
their guides from the release's global route and lose only their wires. No detailed route ran in
these trials.

The patch at 10:55 had no request gate. A first stage run on release 1.2 without it (13:15 to
13:38) added 39 cells and routed 154 nets with 681, 12, 3 and 0 markers. Its sign-off against
that patch's netlist passed ``equiv`` (11,149 registers and 859 outputs proved), ``frozen``,
``slack``, ``clocks``, ``electrical``, ``routing``, ``drc`` and ``lvs``, and failed ``gatesim`` on
the bench's SCRATCH write across a cfg reset, the case of the request gate, as well as ``rtl`` (as
below) and ``record``. The request section
first moved every load of the request flop and stopped the stage at the one in the slave's own
next state::

    Error: eco_stage.tcl, 613 _098123_ on _007375_ reaches u_axi_slave

The request and the acknowledge now share the cone search.

Stage run
---------

``make reset-fill-stage`` ran from 14:22 at 8 threads, with the script of f767783, and its
detailed route ended at 14:40. It stopped in the report on a Tcl name clash, after the database
and the SPEF had been written. ``ECO_FROM=report`` ran the report step again from the
detailed-route database, once after the clash was mended and once more after a comment was
corrected (5048f90), each in under 2 min. The databases, SPEF, chain record, reports and input
record of this run were copied into the clone's build, which made the final stage, the views and
the sign-off from them (``runs/release_v13.rst``). Its own lines::

    ECO: 162 nets to route, 90 of them only because they cross new cells
    ECO: routing rule taken off 0 clock nets
    ECO: router markers by iteration: 668 8 2 0, left 0

Release 1.2 already has its clock nets without the routing rule (base_frame's third trial). Seven
clock leaf nets crossed new cells and were routed again. The detailed route took 15.5 min with a
peak of 30.4 GB:

=========== ====== ====== ====== ======== ========================================
Iteration   M2     M3     M4     Others   All (kinds)
=========== ====== ====== ====== ======== ========================================
0           333    205    78     52       668 (324 shorts, 183 end-of-line keep-out)
1           4      3      0      1        8
2           2      0      0      0        2
3           0      0      0      0        0
=========== ====== ====== ====== ======== ========================================

The stage took 60 fill cells out from under the new cells and put 198 plain fillers of the same
flavours in the gaps. No start cell moved, which the stage checks before routing. The router's
wire length went from 619,494 to 620,452 um.

Timing
------

Slack of the new paths as the stage times them on its own extraction, in the functional mode.
Shift mode has 6.5 ns or more of setup on each, and the same hold.

================================= ============ ========== =====================================
Path                              Setup SS     Hold FF    Budget (output delay)
================================= ============ ========== =====================================
reset to ``wbus_in_ready``        113.1 ps     140.7 ps   470 ps
reset to ``wbus_out_valid``       99.2 ps      148.2 ps   470 ps
reset to ``act_in_ready``         212.3 ps     116.1 ps   420 ps
reset to ``base_in_ready``        163.6 ps     140.8 ps   420 ps
reset to ``corr_out_valid``       98.5 ps      148.5 ps   470 ps
reset to ``ring_tx_valid``        71.6 ps      142.9 ps   515 ps
reset to ``ring_rx_credit``       70.5 ps      143.4 ps   515 ps
reset to ``fill_in_ready``        146.0 ps     101.0 ps   515 ps
reset to ``miss_out_valid``       146.2 ps     101.0 ps   515 ps
reset to the AXI ports            483.8 ps     142.9 ps   940 ps (cfg_clk)
through the port gates            52.2 ps      66.7 ps    worst of the 14
through the acknowledge gate      279.7 ps     37.0 ps    \-
through the request gate          275.5 ps     84.2 ps    \-
through the match gates           59.3 ps      137.7 ps   worst of the 4
================================= ============ ========== =====================================

The worst path through a port gate runs from ``u_wbus_slice.wbus_out_valid`` to its pin, which
had 73.0 ps in release 1.2. Both synchronizers are now registers on port paths. At SS their clocks
arrive 18.0 ps (core) and 25.0 ps (cfg) after the mean, and at FF 17.0 and 12.1 ps before it.

The worst setup path is release 1.2's, from ``u_expand_array.g_lane[0].u_lane.op[2]`` to
``s1_product_raw[10]``, now 5.3 ps where release 1.2 had 6.0 ps. None of its nets and neither of
its two clock leaves was routed again by the stage, and the cause was not traced further.

=============================================== ============== ============== ===================
Figure (stage's own extraction)                 Release 1.2    reset_fill     Target of the ECO
=============================================== ============== ============== ===================
Cells added, fill and decaps apart              \-             41             at most 100
Start cells moved                               \-             0              0
Nets rerouted by the stage                      \-             162            reported
Setup at SS, functional mode                    +6.0 ps        +5.3 ps        no negative slack
Hold at FF, both modes                          +4.1 ps        +4.2 ps        no negative slack
Router wire length                              619,494 um     620,452 um     \-
=============================================== ============== ============== ===================

Sign-off
--------

The clone's final stage and views, made from this run's stage database, equal the ones made here
after the report step was run again, byte for byte: ``6_final.odb``, its DEF and netlist, the
abstract and the three timing models (the SPEF and GDS differ only in their date stamps). The
clone's ``make reset-fill-signoff SIGNOFF_ARGS=--record`` gave, among its lines::

    PASS  gatesim      24 of 24 items passed, 929 s
    PASS  equiv        6 of 6 items passed, 291 s
    OPEN  rtl          4 of 6 items passed, 1079 s
            fail registers: 2420 of 11194 registers' next states differ from the RTL: ...
            fail macros: 4 of 814 macro inputs differ from the RTL: ...
    PASS  frozen       5 of 5 items passed, 223 s
    SIGNOFF OPEN lra_tile_reset_fill (not signed off): 28 passed; open: rtl; not applicable: lock,
    antenna, levels, faults, record

Every other check passed or was not applicable (``lock`` and ``record`` in the clone,
``antenna``, ``levels`` and ``faults`` as for release 1.2). ``equiv`` proves all 11,149 registers
and 859 outputs equal to the resynthesized patched RTL, and ``rtl`` fails with the signature of
release 1.1's ``tool:`` rows, first at ``u_cache_ctrl.references``. ``frozen`` counts 41 cells
added, none removed, resized or moved, and 163 nets rerouted, one more than the stage opened.
The clocks check gives 15.3 ps as the worst port register against the mean at SS, under its
46.85 ps. The project's own checks and selftests that followed passed: scan
shift of 1,559 bits through 12 chains of 928 to 931 flops with release 1.2's chain record,
four-state reset of the patched RTL, SLVT 1.8% (1,268 of 72,072 cells), the bus stage, the
rank-vector read, the outline, and the views (86 arcs a corner within 0.000 ps).

=============================================== ============== ============== ===================
Figure (sign-off)                               Release 1.2    reset_fill     Target of the ECO
=============================================== ============== ============== ===================
Cells added, fill and decaps apart              \-             41             at most 100
Start cells moved                               \-             0              0
Nets rerouted                                   \-             163            reported
Cells in the final database                     72,031         72,072         \-
Cell area                                       10,160.7 um2   10,164.6 um2   \-
Setup at SS, functional mode                    +6.0 ps        +5.3 ps        no negative slack
Hold at FF, both modes                          +4.3 ps        +4.4 ps        no negative slack
Port registers against the mean arrival (SS)    15.1 ps        15.3 ps        at most 46.85 ps
Clock slew at TT                                29.7 ps        29.7 ps        at most 60 ps
Power on the workload at TT                     94.66 mW       94.66 mW       \-
Static IR drop, worst rail                      1.55%          1.55%          at most 3%
Wire length                                     619,495 um     620,452 um     \-
=============================================== ============== ============== ===================

What was not run
----------------

The sign-off and the own checks ran in the clone only, on databases equal to these. A whole
``make signoff`` from a clean checkout was not run, and neither was the sign-off with ``lock``
beside the project's lock folder.
