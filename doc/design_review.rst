lra_tile design review
======================

The plan was reviewed before design work by reviewers who had no part in it and had only the
requirements and the plan. They worked concrete cases through it and recomputed its budgets. Rows
R1 to R12 are the faults they showed, and rows S1 to S4 come from a second review of the fixed
plan. Every fix below is in the plan or the interface specification.

The bench runs named below are those of ``tests/cases/README.rst``, and the two Murphi models run
with ``make model``. The last column gives the state of the covering tests. Passes means that every
test named in the row has passed. For now that covers the eleven bench runs on the complete RTL at
L = 2 and at L = 4, and both models (``MODEL PASS``), the cache model over 839,604 states and the
pipeline model over 693,971. Where a row names a model case, the broken variant of that case
(protocol models document, Counterexamples) is caught as it must be. Whatever the column calls not
yet run is planned and has no result.

.. list-table::
   :header-rows: 1
   :widths: 5 7 28 28 22 10

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - R1
     - serious
     - Two tiles shrink in different orders because one gets its fill late. Each fills its six
       groups with tokens whose sums need the other tile's partials, and neither can take a group
       again, so the die hangs.
     - Groups are given in token arrival order, at the first shrink result or earlier for the
       oldest token without groups, so the holders are the oldest tokens of every tile.
     - ``murphi/token_pipeline.m`` (two tiles, different fill times, deadlock), which must fail
       with groups given in any order (pipeline 2). Bench run ``late_tile`` with its watchdog.
     - Passes
   * - R2
     - serious
     - Queued hits take references at lookup, so under steady traffic every pair stays referenced,
       a fill header never finds a victim and the miss token never finishes.
     - A miss reserves an unreferenced pair before its request is sent. References run from shrink
       start to expand end, and a token starts only when every older queued token has its adapter
       VALID or a victim reserved.
     - ``murphi/cache_protocol.m`` (no write to a referenced slot, liveness), which must fail with
       references taken at lookup (cache 5). Bench run ``misses`` with a full queue of hits on four
       rank-16 adapters behind one miss and a latency bound on the miss token.
     - Passes
   * - R3
     - serious
     - A core reset in mid-fill, or a ``fill_in_last`` that comes early or late, makes the fill
       engine take a data beat as a header. A false adapter becomes resident or the other half of
       a pair is overwritten, with no error.
     - The staging engine is reset with the core. The fill engine counts beats from the header's
       rank, keeps writes in the reserved slot, discards through ``fill_in_last``, sets
       ERROR.FILL_FRAME and requests the miss again with the retry bit.
     - Bench runs ``core_reset`` (reset alone in mid-fill) and ``fill_errors`` (300 words under a
       rank-8 header with tokens on the other half still correct, and in its fourth phase bad
       images that carry the other legal rank with tokens joined to the fill).
       ``murphi/cache_protocol.m``, which must fail when a fill ends at its own beat count
       (cache 4).
     - Passes
   * - R4
     - serious
     - A token arrives while its adapter is filling. It sends a second request, so the adapter
       becomes resident twice, or it hits and reads words not yet written.
     - Tag entries have a FILLING state, set when the victim is reserved. A lookup that matches it
       joins the fill. A header that matches no FILLING entry is discarded with
       ERROR.FILL_UNMATCHED.
     - ``murphi/cache_protocol.m`` (at most one entry per ID, no read of an unwritten word), which
       must fail when a lookup that matches a filling entry misses again (cache 1). Bench run
       ``mid_fill`` with three unrequested fills.
     - Passes
   * - R5
     - serious
     - With ``cfg_clk`` divided at the top in shift mode, chains that pass into the ``cfg_clk``
       flops lose every other bit.
     - In shift the top bypasses its divider and drives both clock ports from the 100 MHz shift
       clock in phase. The integration notes require it.
     - Scan shift simulation of all 12 chains (``make check-scan``), once with ``cfg_clk`` at half
       rate, which must fail, and once as specified.
     - Not yet run on the placed design
   * - R6
     - serious
     - The two-cycle accumulate loop (rank 8, L = 4), split plainly into align-and-add and
       normalize-and-round, needs about 20 gate levels a stage and misses SS by 15 to 90 ps.
     - The next alignment is computed during normalization, leading zeros are anticipated beside
       the add, and rounding uses a compound adder, in SLVT where needed. If it still misses,
       rank-8 tokens are shrunk in pairs in alternate cycles at the same rate. At L = 2, which is
       built, the loop has four cycles or more, but each stage must still fit one cycle.
     - Placed timing report at SS of the loop's two stages, with their level counts, in the first
       full placement. Bench run ``arith`` for the function.
     - Bench passes. Placed timing not yet run
   * - R7
     - serious
     - At a bus pin pitch of 0.192 um no M6 strap fits in the 98 um bus band, so M5 carries its
       current and the IR drop over the west outer column reaches about 22%.
     - Bus pins on every second M6 track (0.128 um) in eight groups of 64 with an M6 strap slot
       between groups, in the frozen pin order.
     - Floorplan check (``make check-floorplan``) for the pin pitch and the straps in the band.
       Static IR in the sign-off run, fed at the top's M8 crossings.
     - Not yet run
   * - R8
     - minor
     - The shrink schedule was written for L = 4 only, and at L = 2 two of every four ranks were
       left out.
     - Each A word is held for 4/L cycles, lane ``l`` taking field ``L*h + l``, and expand pass
       ``q`` reads B words ``g = floor(q*L/4)``.
     - Every bench run at L = 2, which is built (``workload`` gives 512 and 256 cycles a token),
       and again with L set to 4 (256 and 128).
     - Passes
   * - R9
     - minor
     - The ring carried a tag and beat sideband beyond the 128 bits of the requirements.
     - The header rides in bits 127:96 of the beat, below it three FP32 values, six beats at rank
       16 and three at rank 8.
     - Pin-order file ``flow/pin_order.txt`` and the north pin count (260) in the floorplan check.
       Bench runs check every beat on ``ring_tx``.
     - Bench passes. Floorplan check not yet run
   * - R10
     - minor
     - The east inner column is 126 of 131 um tall, so the rank-vector read buses, ``base_in`` and
       the B-bank fill data cannot cross it on M4. The west gap is 47 um, not 42.
     - Those crossings are budgeted on M6, on the free track between bus wires.
     - Global-route congestion on M4 and M6 over the east inner column after placement.
     - Not yet run
   * - R11
     - minor
     - ``wbus_out_ready`` reached clock-gate enables at the middle of the block with 20 to 45 ps
       left at SS when a gate drove more than 128 flops or two buffer levels.
     - ``wbus_out_ready`` now stops at the slice's pointer flops. The gate enables see
       ``wbus_in_valid`` and flops, with at most 128 flops a gate behind one buffer level.
     - Timing after clock tree synthesis through ``wbus_in_valid`` at SS, then sign-off timing.
     - Not yet run
   * - R12
     - minor
     - The arithmetic gave no single result for products outside the FP32 normal range or for
       tininess (the three vectors in the plan, section Arithmetic).
     - Products keep a 10-bit exponent and are never flushed, tininess is judged after rounding,
       and a rounded result of 2^128 or more is infinite.
     - ``make test-model``, the unit checks of the arithmetic in ``tests/unit``, and bench run
       ``arith``.
     - Model and bench pass
   * - S1
     - serious
     - Three rank-16 tokens wait for a fill and hold every group. A younger hit passes them,
       finishes its shrink without groups and sits in the result stage, which the older tokens
       need, so the tile hangs.
     - Start rule conditions 4 and 5. A token starts only if it holds its groups or every older
       token has started, and only if the token ahead holds its groups or has drained the result
       stage.
     - ``murphi/token_pipeline.m``, which must fail with condition 4 switched off (pipeline 1).
       Bench run ``misses``.
     - Passes
   * - S2
     - serious
     - A miss reserves a pair whose other half holds a rank-8 adapter. That adapter is lost, or a
       token starts on it and a rank-16 fill overwrites the words it reads.
     - The other half is held while the pair fills. After a rank-8 fill it is usable again, and a
       rank-16 header invalidates it.
     - ``murphi/cache_protocol.m``, which must fail when the other half is not held (cache 2).
       Bench runs ``busy_pair`` and ``fill_errors``.
     - Passes
   * - S3
     - serious
     - Two tiles send partials in different orders. With less ring storage than the group
       holders' beats, each waits on credits that are held by beats whose sums need the other
       tile, and the ring deadlocks.
     - 18 transmit credits after reset, and the ring stores 18 beats of each tile, which is every
       beat that six groups can have in flight.
     - ``murphi/token_pipeline.m``, whose two groups of one beat get two credits and which must
       fail with one (pipeline 3). Bench runs ``late_tile`` and ``stalls``, whose ring model stores
       at most 18 beats of the tile.
     - Passes
   * - S4
     - serious
     - A miss evicts the adapter of an older queued token before that token starts, so it misses
       again or reads the new adapter.
     - A pair that holds an adapter needed by an older queued token is never a victim. Younger
       queued tokens whose adapter is evicted look up again.
     - ``murphi/cache_protocol.m`` and ``murphi/token_pipeline.m``, which must fail when such a
       pair may be a victim (cache 3, pipeline 4). Bench run ``misses``.
     - Passes


The review also left three points to the specification, which are now settled in the plan: a ring
return whose tag is not in flight (Ring errors), the transmit credits after reset (Ring beats and
credits), and the behaviour for long round trips (Long round trips). The review estimated the
longest round trip at full rate as about 490 cycles at L = 4. Measured on the bench at rank 16, with
credits returned one cycle after each beat and every partner at full speed, the full rate holds up
to a round trip of 476 cycles at L = 4 and 996 cycles at L = 2, which is built. Beyond that a token
takes 257 cycles at 480 and 274.7 at 540 (L = 4), and 513 at 1,000 and 530.7 at 1,060 (L = 2)
(``runs/round_trip.rst``).

The reviewers also found these sound: the word layouts, the accumulation order, the base-buffer
frame, the group counts at a 256-cycle round trip, the sustained rates of 256 and 128 cycles a
token at L = 4, the outline of 209 x 131 um, the pin counts on each edge, the edge budgets, the
48-to-1 read (about 510 ps at RVT, estimate), the bank-select path (about 400 ps, estimate) and
hold at the SRAM inputs. Since then the first synthesis chose L = 2, which gives 512 and 256 cycles
a token, and the outline follows its cell area at 232.4 x 145.3 um (plan, Floorplan).

Functional ECO base_frame
-------------------------

The plan's section on the functional ECO ``base_frame`` (release 1.2) was reviewed in the same
way, by a reviewer who read the requirements, the plan's ECO section and release 1.1 and worked
cases through the change. The four faults found are rows E1 to E4, and the plan's ECO section
carries their fixes. The reviewer found the beat numbering sound (a beat accepted while another is
written, back-to-back tokens, the registered write-data select), as well as the flag's path
through the port slice with ``base_enable`` low, early, missing and repeated last flags, a clear in
the same cycle as a set, a core reset mid-token and the first beat after it, and the setup of the
two long wires.

.. list-table::
   :header-rows: 1
   :widths: 5 7 28 28 22 10

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - E1
     - serious
     - ``base_in_last`` has no load in release 1.1 while every other input has a port buffer, and
       release 1.1 needed 1,009 hold buffers on input paths. The ECO stage runs after the
       release's hold repair, so the new port path would get neither and fail ``electrical`` and
       likely hold at FF.
     - A port buffer on ``base_in_last`` like the other inputs. After rerouting, hold at FF in both
       modes is timed on every new or touched endpoint, and a short one is mended with one delay
       cell in a fill gap.
     - The ECO sign-off's ``electrical`` and ``slack``, and the stage's report of the new
       endpoints.
     - Passes: hold at ``skid_data[128]/D`` 13.3 ps at FF after routing, with one ``HB1xp67``
       ahead of the port buffer (``runs/eco_base_frame.rst``). ``electrical`` and ``slack`` pass in
       the release run (``runs/release_v12.rst``).
   * - E2
     - serious
     - A new flop on one clock leaf stitched into a hop between flops of another makes two hops
       between leaves (540 of 672 such hops needed a delay cell in release 1.1), with no hold step
       after. The chain record from the clock-tree stage is one flop short, so the scan shift
       check fails, and a hop between two ``cfg_clk`` flops would get a ``core_clk`` flop without
       a lockup latch.
     - Each new flop is stitched between two ``core_clk`` flops of its own leaf, shift hold is
       timed on the new hops, and the chain record is written again.
     - The scan shift check on the ECO's database, and the ECO sign-off's ``slack`` in shift.
     - Passes: each new flop on its own leaf between two flops of that leaf, new hops hold by
       24.8 ps or more at FF in shift, scan shift check 1,559 bits through 12 chains of 928 to 931
       flops (``runs/eco_base_frame.rst``), ``slack`` in shift passes in the release run
       (``runs/release_v12.rst``).
   * - E3
     - serious
     - Fill and decaps go in before detailed routing, so no routed database without fill exists,
       and near the west base pins every free site holds fill. Removing a decap would break a
       goal of no cell removed.
     - The stage starts from the filled database, puts each new cell in place of fill and fills
       the gaps again with the neighbours' flavour. The goals are ``frozen`` figures with fill and
       decaps counted apart.
     - The ECO's ``frozen``, ``placement`` and ``drc``.
     - Passes: 25 decaps out and 111 fillers in, ``frozen``, ``placement`` and ``drc`` pass with
       21 cells added and none moved (``runs/release_v12.rst``).
   * - E4
     - moderate
     - ``rtl`` fails for any change of function after freeze, and the rows of ``lra_tile`` do not
       cover a configuration named ``lra_tile_base_frame``, so its sign-off would end FAIL, not
       OPEN.
     - The ECO's configuration carries its own ``tool:`` rows with its figures. ``equiv`` against
       the resynthesized copy and the bench on the final netlist judge the function.
     - The ECO sign-off's verdict.
     - Passes: ``rtl`` passed on the ECO's configuration (11,300 registers, 859 outputs), so the
       ECO carries no ``tool:`` row, and its sign-off ended SIGNOFF PASS (``runs/release_v12.rst``).

Functional ECO reset_fill
-------------------------

The mend of release 1.3 was reviewed before its layout in the same way: the requirements, the
plan, the interface and the RTL change, with cases worked cycle by cycle and a small testbench of
its own for the AXI cases across a reset. Rows F1 to F3 are the faults that the ECO mends, and rows
F4 to F7 came up in the review and in the stage's netlist analysis. The reviewer found sound the
list of gated outputs and the reset of each, that nothing taken internally in the first cycle of a
reset survives it (every flop clears on the next edge, and ``req`` and ``ack`` are the only
signals between the domains), the match exclusion against framing errors, retries and a header in
the cycle of a reservation, and the other readers of the reservation and tag state
(``lra_cache_ctrl``, ``lra_token_queue``, ``lra_miss_req``).

.. list-table::
   :header-rows: 1
   :widths: 5 7 28 28 22 10

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - F1
     - serious
     - A domain's flops clear on the edge after its entry edge, so in the first cycle of a reset
       every valid and ready keeps its value. A bus word offered then is taken at the next edge
       and never leaves on ``wbus_out``, and the AXI readies stay high one ``cfg_clk`` cycle.
     - Each of the 14 valid, ready and credit outputs is ANDed with the inverse of its domain's
       synchronized reset.
     - ``core_reset`` (idle reset with a bus word, resets on a ring beat and on a receive credit,
       every core valid and ready checked from the cycle after the entry edge), ``base_frame`` and
       ``cfg_reset`` (AXI readies and responses); a hand-made mutant of each gate.
     - Fails on release 1.2's RTL, passes on the patched copy and on both netlists of the
       release build (``gatesim`` 24 of 24); each of the 14 gate mutants is caught
       (``runs/release_v13.rst``).
   * - F2
     - serious
     - The core carries out a write of SCRATCH at its entry edge, and the slave samples the
       acknowledge on the next ``cfg_clk`` edge, in the reset. The write is answered OKAY, and
       SCRATCH reads 0 after the reset. A read is answered with the old value.
     - The core's acknowledge to the slave is ANDed with the inverse of the core reset, so the
       access waits and is carried out after the reset.
     - ``core_reset``: a write and a read with the reset falling 1 to 10 cycles after the offer,
       both ``cfg_clk`` phases; a hand-made mutant.
     - Fails on release 1.2's RTL, passes on the patched copy and on both netlists; the mutant
       is caught.
   * - F3
     - serious
     - The fill engine reports a good fill's end one cycle after the last beat, and the
       reservation clears one cycle after that. A header taken right behind the last beat matches
       the ended reservation and writes into a pair that tokens are reading, so beat 0 of rank 0
       carries c485a566 where c36f6d5c is right.
     - The match leaves out a pair whose ``done_valid`` is pending.
     - ``mid_fill`` (the case at its cycles 215, 267, 471 and 472) and ``fill_errors`` (request
       and retry answered back to back, early and late images right behind a good one, three good
       images of different adapters back to back); six hand-made mutants of the exclusion.
     - Fails on release 1.2's RTL (and the bound assertion ``fill_write_reserved`` fires), passes
       on the patched copy and on both netlists; every mutant is caught.
   * - F4
     - minor
     - The request from the slave to the core was left ungated, so the core could carry out an
       access in the first cycle of a cfg reset, after the slave had raised ``req`` at the cfg
       entry edge. The write took effect with no response, against the rule that the domain's
       transfers at its entry edge are lost.
     - ``req`` is ANDed with the inverse of the cfg reset, the mirror of F2. A write takes effect
       only if the core carried it out at or before the cfg entry edge.
     - ``base_frame`` and ``cfg_reset``: five writes of SCRATCH with the cfg reset falling from
       two ``cfg_clk`` cycles before the offer to two after; a hand-made mutant.
     - Passes on the patched copy and on both netlists; the mutant is caught.
   * - F5
     - serious
     - The reset now reaches the valid and ready outputs, and the leaves of the synchronous reset
       tree arrive 450 to 600 ps after the clock, against an inside share of 394 ps on the ring,
       fill and miss ports.
     - The stage lays its own reset lines from the synchronizer to each group of ports and
       takes the AXI ports' reset from the cfg tree (906 ps budget).
     - The ECO stage's report of every new path, and the ECO sign-off's ``slack`` and ``clocks``
       (the synchronizers' second flops become port registers).
     - Passes: reset to port 70.5 ps or more at SS, hold 37.0 ps or more at FF on every new
       path, the synchronizers 18 and 25 ps from the mean arrival; ``slack`` and ``clocks`` pass
       in the release build (``runs/release_v13.rst``).
   * - F6
     - note
     - The core carries out a write one cycle before its entry edge, and the slave samples the
       acknowledge at the entry edge, so the write is answered in the first cycle of the reset and
       then cleared by it.
     - None. Only the synchronizer's first stage knows of the reset earlier, and using it would
       break the crossing rule. The interface and the integration notes state the outcome.
     - ``core_reset``, the offsets whose response is registered at or before the entry edge.
     - Stated; passes on the patched copy.
   * - F7
     - minor
     - The interface gave as the reason that an access carried out twice is harmless that every
       register write gives the same value again, which does not hold for a clear of ERROR
       between two sets.
     - The reset clears the first write, so the access takes effect once, on the reset
       registers. The interface says so.
     - The same ``core_reset`` cases.
     - Stated.
