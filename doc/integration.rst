lra_tile integration notes
==========================

``lra_tile`` is one flat ASAP7 block, placed 64 times on the die. It carries the 512-bit weight
bus from its west neighbour to its east neighbour through exactly one register stage, joins the
reduction ring on its north edge, and takes adapter fills and AXI4-Lite on its south edge. Its
behaviour at the ports is in the interface specification, and these notes give what the top must
provide and what it can rely on.

Every measured figure below stands once, in the table at the end (Measured figures), with the run
that made it. The text names the row instead of repeating the value, so that the table alone is
replaced when a later run refreshes the figures.

Clocks
------

``core_clk`` runs at 1.067 GHz (937 ps) and clocks the datapath and every SRAM. ``cfg_clk`` clocks
only the AXI4-Lite slave. It must be ``core_clk`` divided by two (1,874 ps), and every rising edge
of ``cfg_clk`` must meet a rising edge of ``core_clk`` at the block's pins, because the paths
between the domains are timed as synchronous and carry no synchronizers. Every flop of the block
takes the rising edge, so either phase of the divider is correct, and the constraints model
``cfg_clk`` high for the first ``core_clk`` period after the common edge. Any skew that the top
leaves between the two clock pins adds to the paths between the domains and must be budgeted in the
top's timing. Inside the block the ``cfg_clk`` tree is matched to the mean arrival of ``core_clk``,
and the Liberty views carry the insertion delays of both.

In mode shift the top bypasses its divider and drives both clock ports from the 100 MHz shift clock
in phase. With a divided clock on ``cfg_clk`` every chain that passes into the ``cfg_clk`` flops
loses every other bit (Measured figures, scan shift). Scan enable must be low in the functional
mode.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low and may be asserted and released asynchronously.
Each passes two flops in its own domain, so it acts only while its clock runs. Hold each low for at
least four cycles of its own clock. A domain enters reset on its entry edge, the second rising edge
of its clock that samples the pin low, and a transfer that the tile accepts at or before that edge
is lost with the reset, except that at a cfg reset a write which the core has already carried out
keeps its effect. From the next cycle every valid and ready of the domain is low, so a transfer
offered in the first cycle of the reset is not accepted, and the partner drops it or offers it again
after the reset. Readies rise in the second cycle after the reset ends, so a transfer offered in the
first cycle after it waits one cycle and is then accepted. Both resets are held inactive during scan
shift.

A core reset clears every descriptor, token, tag entry, group, credit and core-domain register, and
the tile gives no output for the tokens it held. What becomes of a transfer under way on each port
is in the interface specification, section Reset in the middle of a transfer. The partners must
act on it as follows, so ``core_rst_n`` of every tile, the base-GEMM array, the staging engine and
the ring must come from one die-level core reset.

===================== ==============================================================================
Partner               With ``core_rst_n``
===================== ==============================================================================
Staging engine        Forgets every request it holds and abandons the image it is sending. Its next
                      beat after the reset is a header, and it answers only requests made after it.
Ring                  Drops every beat and sum of the tile, returns no ``ring_tx_credit`` for beats
                      sent before the reset, and starts again with 4 receive credits towards the
                      tile.
West neighbour        Restarts its bus, activation and base streams. The next activation beat is
(base-GEMM array or   beat 0 of a new token, and the next base beat is beat 0 of that token's slice.
previous tile)        A word it offered but the tile did not take is its own to drop or send again.
East neighbour        Discards the beats it took of a corrected token that the reset cut, because
(next tile or the     the token never completes. Bus words that were inside the tile are lost.
output collector)
AXI master            Nothing. An access waits and is carried out after the reset, on the reset
                      registers, unless the slave sampled the core's acknowledge at or before the
                      core's entry edge (interface specification, Where requests meet). A write
                      answered then is cleared by the reset, like every register.
===================== ==============================================================================

``cfg_rst_n`` alone resets only the AXI slave. Tokens keep flowing and every register keeps its
value. The AXI master must be reset with it or drop the access it had in progress, because that
access gets no response (a read response not yet taken is withdrawn), and a write may or may not
have taken effect. The first access after the reset is carried out normally.

Weight bus and pin order
------------------------

Every word accepted on ``wbus_in`` leaves on ``wbus_out`` in order and unchanged after exactly one
register stage, and the slice holds at most two words. Both edges have the bus budget of Port
budgets below, so a chain of tiles is timed one hop at a time.

The pin order is kept in ``flow/pin_order.txt``, the file that both bus neighbours sign, and the
floorplan places every pin from it. Each line holds an edge, a layer, the position of its first pin
in um from the south-west corner of the die, the pitch in um and the pins in rising order (west and
east edges from south to north, north and south edges from west to east). The abstract
(``lra_tile.lef``) carries the same positions.

The bus takes eight lines on each edge, one for each group of 64 bits, on M6 with a pitch of
0.128 um (every second M6 track). The groups start 9.216 um apart, which leaves a 1.152 um slot for
an M6 power strap between groups. Bit ``i`` of ``wbus_in_data`` on the west edge and bit ``i`` of
``wbus_out_data`` on the east edge therefore stand at the same height::

    y(i) = 28.944 + 9.216 * floor(i / 64) + 0.128 * (i mod 64) um

For example, bit 0 is at 28.944 um, bit 63 at 37.008 um, bit 64 at 38.160 um and bit 511 at
101.520 um. A tile abuts the next tile with straight M6 wires in the same bit order, and the
base-GEMM array must put its bus outputs at these heights too.

A neighbour checks the file by expanding the eight ``wbus_in_data`` lines of the west edge and the
eight ``wbus_out_data`` lines of the east edge, and comparing bit by bit:

1. every bit ``i`` has the same position on both edges (and on its own facing edge, after the
   offset between the two blocks' lower edges),
2. both edges use M6 and the pitch 0.128 um,
3. the bits rise from south to north, bit 0 lowest, with 64 bits a line and the strap slot between
   lines,
4. no other pin stands between two bus bits, and the free M6 track between two bus wires is left
   for other west-east crossings.

A change of the bus lines (first position, pitch, layer or bit order) moves pins that a neighbour
faces, so both neighbours must move their own bus pins the same way, repeat their bus timing and
sign the new file. The outline is fixed at RTL freeze, and a change of it would change the tile
pitch of the array. A new width moves the east edge, so the top must place every tile again. A new height
leaves the bus heights as they are only if the lower edge stays where it was against the
neighbours' rows, and otherwise moves every west and east pin. A change of the other pins of the
file matters only to the blocks that face those pins.

Reduction ring
--------------

Each ring beat carries three FP32 values in bits 95:0 and a header in bits 127:96, with the token
tag in bits 103:96, the beat number in bits 107:104 and a last-beat flag in bit 108. Bits 127:109
are sent as 0. A rank-16 token sends six beats and a rank-8 token three, in order and only with a
credit. The ring adds the values of the same tag and beat number over the 64 tiles and returns the
sum to every tile with the header unchanged. Returns may come in any order. The tags of tokens in
flight are unique.

The ring must store 18 beats from each tile without waiting for other tiles' partials, and return
one ``ring_tx_credit`` pulse for each beat once it has passed the beat on. Eighteen is the number of
beats that the tile's group holders can have in flight together (six groups of three beats), and
the tile starts with 18 transmit credits after a core reset. With less storage the die can
deadlock, when two tiles send their partials in different orders because their fills came at
different times. Towards the tile, the ring holds 4 credits after a core reset, sends a beat only
with a credit, and gets one back for each ``ring_rx_credit`` pulse. A beat that finds the receive
buffer full breaks this rule, is dropped without a credit and sets ERROR.RING_OVERFLOW. A beat
whose tag or number the tile does not expect is dropped with its credit returned and sets
ERROR.RING_TAG. The ring has no sideband beyond valid and credit.

Adapter fills and miss requests
-------------------------------

The tile asks the staging engine for an adapter with a 32-bit miss request: the adapter ID in bits
15:0, the reserved pair in bits 17:16 and a retry flag in bit 31. The engine answers each request
with one fill image of that ID. Images are matched to requests by ID only, so they may come in any
order, but every image is sent whole and never interleaved with another. ``fill_in_ready`` stays
high from its rise after a reset until the next reset.

An image is a header beat, then the A words in address order, then the B words, with
``fill_in_last`` on the final beat, which is 513 beats at rank 16 and 257 at rank 8. The header
holds the ID in bits 15:0, the rank (8 or 16) in bits 20:16 and the BF16 scale in bits 47:32. Word
layouts are in the interface specification, section Fill and miss request.

The tile checks the framing of every image:

- A header whose ID matches no reserved pair is discarded through ``fill_in_last`` and sets
  ERROR.FILL_UNMATCHED. This happens to an unrequested image, or to a second answer to a request
  that was repeated, also when it comes right behind the last beat of a good image of the same ID.
- A matched image whose ``fill_in_last`` comes early or late, or whose rank is neither 8 nor 16,
  is discarded through ``fill_in_last`` and sets ERROR.FILL_FRAME. The tile then requests the
  adapter again with bit 31 set, and the engine must send the image again.
- The engine must accept a repeated request for an adapter, because a retry whose first request has
  already left the tile's queue is issued as a second request.

While ``miss_out_ready`` is low, up to three requests can be past the tile's request queue and not
yet at the pins. A request is never withdrawn except by a core reset.

Registers
---------

The AXI4-Lite slave decodes address bits 11:2. The top's software needs these registers, whose
fields and reset values are in the interface specification, section Registers:

========= ========= ====== ========================================================================
Address   Name      Access Use at the top
========= ========= ====== ========================================================================
0x000     ID        RO     Identifies the block
0x004     PARAMS    RO     Lane count, transmit credits and receive buffer size that the tile was
                           built with
0x008     CONTROL   RW     ACCEPT, cleared to hold off new tokens while the tile drains
0x00C     STATUS    RO     Descriptors in use, transmit credits, receive buffer beats and free
                           groups
0x010     ERROR     RW1C   Fill, ring and activation framing errors, each held until cleared
0x014     TOKENS    RO     Tokens sent out, for throughput and drain checks
0x018     MISSES    RO     Miss requests issued, retries included
0x01C     SCRATCH   RW     Free for the top's software
0x020+4i  TAG0..7   RO     The eight tag entries, for debug
========= ========= ====== ========================================================================

Any other address answers SLVERR.

Port budgets
------------

Every port is registered inside the block, except that ``wbus_in_valid`` also drives the bus
slice's clock-gate enables. The valid, ready and credit outputs pass one gate with the domain's
synchronized reset after their flop, inside the same budget. Outside delays count from the mean clock arrival at the port registers
and apply in both directions on an edge, and the inside share is the period less the outside delay
and the 28 ps of setup uncertainty. The Liberty view carries the block's clock insertion delay.
Drivers are ``BUFx2_ASAP7_75t_R`` with a 4 fF load, or 10 fF on the ring.

========================== ======= ========== ==========
Ports                      Clock   Outside    Inside
========================== ======= ========== ==========
wbus_in, wbus_out          core    470 ps     439 ps
act_in, base_in            core    420 ps     489 ps
corr_out                   core    470 ps     439 ps
ring_tx, ring_rx           core    515 ps     394 ps
fill_in, miss_out          core    515 ps     394 ps
axi                        cfg     940 ps     906 ps
Every port in shift        both    3 ns       6.97 ns
========================== ======= ========== ==========

The port registers must stand within 5% of the period (46.85 ps) of the mean clock arrival, so that
one arrival serves a whole edge. All of them do (Measured figures, port registers).

Scan
----

The block has 12 scan chains, from ``scan_in[i]`` to ``scan_out[i]`` on the south edge, stitched by
location after placement and ordered again once the clock tree stands, so that the flops of each
clock leaf follow one another; the chains hold 928 or 929 flops. Each chain runs up the west half
of its band and down the east half, so both of its ends lie at the south edge next to the scan
pins. A chain takes its ``core_clk`` flops first and its ``cfg_clk`` flops last, so it changes clock
at most once. At
that change a ``DLLx1`` lockup latch on ``core_clk``, open while ``core_clk`` is low, holds the last
``core_clk`` bit for half a cycle, so that the first ``cfg_clk`` flop takes it safely. The flow
writes the final order of every chain (position, instance, cell and clock, lockup latches
included) to ``build/flow/4_scan_chains.txt``. The top's test generation needs it with the netlist, and it is not
one of the hand-off views yet.

Shift runs at 100 MHz with ``scan_en`` high, both clocks driven in phase from the shift clock and
both resets held inactive. A full load takes about 9.3 us.

Outline and pins
----------------

The block is a rectangle 1.6 times wider than tall, fixed at RTL freeze as a die of
234.576 x 147.420 um around a core of 232.416 x 145.260 um, with 1.08 um between them. The
release build and the rebuild of 9182586 are on that outline (Measured figures, die area).

========= ===== ===== ====================================================================
Edge      Pins  Layer Contents
========= ===== ===== ====================================================================
West      736   M6    ``wbus_in``, ``act_in``, ``base_in``
East      653   M6    ``wbus_out``, ``corr_out``
North     260   M5    ``ring_tx``, ``ring_rx``
South     236   M5    ``fill_in``, ``miss_out``, AXI, clocks, resets, scan
========= ===== ===== ====================================================================

West and east pins are on M6 because the outer SRAM columns block M1 to M4 at those edges. Signals
route on M1 to M7, and M8 and M9 are the top's.

Power grid and IR drop
----------------------

The block's supply pins are its VDD and VSS straps on M7, which run north-south in pairs with a
pitch of 10.752 um, 0.544 um wide and 2.144 um apart. The first VSS strap is centred 5.080 um and
the first VDD strap 7.768 um from the west edge of the die. The top's M8 and M9 grid lands on them.

The static IR analysis of the block feeds its rails where the top's M8 straps cross our M7 pins. We
take those straps as east-west VDD and VSS straps with a pitch of 10.8 um for each net. The lowest
VDD strap is centred 2.7 um above the lower edge of the block and the lowest VSS strap 8.1 um above
it, so the two nets alternate every 5.4 um. Every crossing of such a strap with an M7 pin of its net
is a feed point. The sign-off configuration lists 294 VDD and 286 VSS points, written from the
second pass's final database, whose outline is the frozen one. If the top places its straps
differently over the block, the points must be written again by ``scripts/ir_sources.py`` with the
top's pitch and offsets (options ``--pitch``, ``--vdd-offset`` and ``--vss-offset``), and the
sign-off's ``ir`` check run again. The analysis assumes 3 mW for each 256x64 SRAM and 5 mW for the
256x128, as the specification states, and the logic power of the workload.

The specification's limit is a static drop of 3% on each rail. The drops of the block and the top
add, so the block's own drop from its M7 pins (Measured figures, IR drop) is its share, and the top
must keep its drop to those pins within the rest of the die's budget. The figures table gives what
is left to the top if the whole die has 3%.

Power and threshold voltages
----------------------------

The block's power on the sustained workload (Measured figures, power) is taken from the final
netlist with its extracted parasitics at the typical corner. The SRAM part of it comes from
typical-only SRAM views, so the figure is an estimate. SLVT cells are limited to 28% of the cells
by the specification, and the block uses far fewer (Measured figures, SLVT share).

Hand-off views
--------------

Every view is built from a clean checkout by make, after the flow has reached its final stage, and
lands under ``build/views/``. ``make views`` builds them all.

================== ====================== =========================================================
Target             File                   Contents
================== ====================== =========================================================
``make gds``       ``lra_tile.gds``       Layout, merged with the kit's cells and SRAMs
``make lef``       ``lra_tile.lef``       Abstract with pins, M7 supply pins and blockages on M1 to
                                          M7
``make lib``       ``lra_tile_SS.lib``,   Timing model for each corner, from the final database and
                   ``lra_tile_TT.lib``,   parasitics
                   ``lra_tile_FF.lib``
``make netlist``   ``lra_tile.v``         Final netlist with scan chains and clock tree
``make spef``      ``lra_tile.spef``      Extracted parasitics of the final database
``make sdc``       ``lra_tile_func.sdc``, Constraints of both modes
                   ``lra_tile_shift.sdc``
================== ====================== =========================================================

The Liberty views are written by OpenSTA's ``write_timing_model``, one corner a session, so that
the model of each corner holds only its own delays. They are written from a copy of the functional
constraints without ``set_driving_cell``, made in ``build/views/model/``, because the writer counts
a driving cell into every arc and the top times its own drivers. Inputs are therefore timed from an
ideal edge at the pin, and each output arc is a table over the load that the top puts on the pin.

The writer also sets the constraints' derates aside, so every arc it writes is nominal. The top
derates the model's delay arcs as it derates any cell, but no setup or hold arc, so each setup and
hold value is worked out again with the block's 5% on-chip variation and written into the model
(the port's data delay late against the capture clock's latency early, or the reverse for hold).
Clock-to-output and the clock insertion (``max_clock_tree_path``, ``min_clock_tree_path``) stay
nominal and must get the top's own derate. The two resets keep nominal setup and hold values,
because their paths end on a path delay and not on a register check. The view's log prints how far
the derates moved the check values.

``make check-views`` holds the built views to the block. The abstract must have the frozen outline
(234.576 x 147.420 um), every signal pin on the layer and at the position that the pin order gives
and on its own edge, the bus bits at one height on both edges, the supply straps described under
Power, and obstructions on M1 to M7 and nothing on M8 or M9. For each corner, a session of its own
times the final database with the flow's parasitics and compares setup, hold and clock-to-output
of 13 input and 13 output ports, spread over the bus, activation, base, corrected-output, ring,
fill, miss and AXI ports, and both clocks' insertion, with the model. They must agree within
0.5 ps. The model and the reference come from the same timer on the same database and parasitics,
so they differ only in the model's print precision. A counted driving cell, a model without the
derates, one with another corner's delays or one from an older database moves these arcs by far
more than that.

The abstract and the three timing models are committed in ``views/`` for the top, copied from
``build/views/`` once ``make views check-views`` passes on the final database. Sign-off's
``rebuilt`` check holds each committed view to the one just built, the abstract exactly and the
Liberty figures within 1%.

Release 1.2 is the functional ECO ``base_frame`` on release 1.1's layout (plan, functional ECO
base_frame). It adds ERROR.BASE_FRAME (interface specification, Registers) and gives
``base_in_last`` a load, a port buffer like every other input. Ports, pins, pin order, outline and
abstract are release 1.1's, and the abstract is the same file byte for byte. Its views come from the
ECO's final database by the same rules, with ``make eco-views``, into ``build/eco/base_frame/views/``,
and the abstract and timing models are committed in ``views/base_frame/`` beside release 1.1's in
``views/``. A top that takes release 1.2 reads the timing models of ``views/base_frame/``, where
``base_in_last`` now has setup and hold arcs and a pin capacitance.

The block is not signed off yet. Until it is, the views are for floorplanning the top, and figures
taken from them are estimates.

Measured figures
----------------

All figures come from the release run of 1.1 (run record ``runs/release_v11.rst``), a clean build
of 05fbb12 signed off with the timing models that it wrote (figures in ``runs/signoff.csv``); the
check or target that gave each is named beside it. Release 1.0's figures are in
``runs/release_v1.rst``; the table there and in ``runs/release_v11.rst`` compares the two. Paths
through the SRAMs are timed on
typical-only views with twice the cell derate, so their slack is an estimate. The worst paths
named here do not pass an SRAM.

===================== ========================================== ==================== ===========
Figure                Value                                      Check or target      Estimate
===================== ========================================== ==================== ===========
Setup slack at SS     +4.8 ps, outputs +7.1 ps                   ``slack``
                      (``wbus_out_data``)
Hold slack at FF      +4.7 ps in both modes                      ``slack``
Port registers        14.3 ps from the mean clock arrival at SS  ``clocks``
                      (46.85 ps allowed), 0 of 2,072
                      ``core_clk`` port registers over
Clock slew at TT      29.7 ps (60 ps allowed)                    ``clocks``
IR drop               VDD 1.55%, VSS 0.91% of the supply, which  ``ir``               yes, on the
                      leaves 1.45% and 2.09% of a 3% die budget                       specified
                      to the top                                                      SRAM power
Power on the workload 94.6 mW at TT, 32.45 mW of it logic        ``power``, ``goals`` yes
                      (clock network 8.40, registers 13.97,
                      combinational 10.08), the rest the SRAMs
Cells                 72,010 in the final database, 10,157 um2,  ``goals``,
                      2,141 of them hold buffers                 ``power-groups``
SLVT share            1.8% of the final cells                    ``make check-slvt``
Scan chains           12 chains of 928 to 929 flops              ``make check-scan``
Scan shift            1,539 bits through all 12 chains with both ``make check-scan``
                      clocks in phase, 383 of them wrong with
                      ``cfg_clk`` at half rate
Die area              34,581.2 um2, the frozen outline           ``goals``
Cycles a token        512 at rank 16 and 256 at rank 8           bench ``workload``
===================== ========================================== ==================== ===========
