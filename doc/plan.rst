lra_tile plan
=============

The decode tile adds a low-rank adapter correction to one 64-element slice of a decode token. A
token brings a 16-bit adapter ID, an 8-bit tag, 64 BF16 activations and 64 FP32 base outputs. The
tile computes the partial rank vector ``s = A x`` over its slice, sends it around the reduction
ring, takes back the sum over the die, scales it by the adapter's BF16 scale and adds ``B s'`` to
the base output. The 64 corrected FP32 values leave on the east edge with the tag. The die carries
64 tiles, and all of them work on the same token stream, so every tile sees the same tokens but may
get its adapter fills at different times.

The block is one flat level, ``lra_tile``, in ASAP7 at 1.067 GHz. The lane count ``L`` is 2 or 4,
because an adapter word holds four BF16 values that must split evenly among the lanes. We build
``L = 2``, because the first synthesis put it nearer the planned size than ``L = 4`` (run record
``runs/l_choice.rst``). The text holds for both values, and where a figure depends on ``L`` it is
given for L = 2, with L = 4 beside it. Port timing, transfer formats and registers are in the
interface specification.

Normal operation
----------------

A token moves through the tile in this order.

1. Its 16 activation beats are written into the activation buffer at the token's slot (one of 16),
   and its descriptor looks up the adapter in the eight tag entries.
2. The shrink scheduler starts the oldest token that may start (see Start rule). The shrink array
   computes the rank vector, and a result stage holds the finals.
3. The finals are written into the token's groups of the rank-vector file. The ring interface reads
   three values a beat and sends the beats around the die.
4. Returned sums are scaled to BF16 and written back into the same entries.
5. The expand array reads the token's base slice, adds the rank terms in ascending rank order and
   writes the corrected words back in place in the base buffer.
6. The output streamer sends the 16 corrected words with the tag, then frees the slot.

Units
~~~~~

============================ ==================================================================== =================
Unit                         Contents                                                             Estimate, L = 2
============================ ==================================================================== =================
Port slices                  Two-entry slices on every valid/ready input, ready and valid from    1,400 flops
                             flops
Bus slice                    512-bit bus through one register stage, two alternating registers    1,024 flops
Token queue                  16 descriptors: state, tag, adapter ID, half, age                    700 flops
Adapter cache control        8 tag entries, reference counts, victim choice, miss requests, fill  2,500 cells
                             engine
Adapter banks                ``fakeram_256x64``, banks A0 to A3 and B0 to B3                      8 macros
Activation buffer            ``fakeram_256x64``, word ``slot*16 + w``                             1 macro
Base buffer                  ``fakeram_256x128``, word ``slot*16 + w``, updated in place          1 macro
Shrink array                 L lanes, BF16 product, FP32 accumulate, r x 32 result stage          3,000 cells
Rank-vector file             48 x 32 in flops, 2 write ports, L + 1 read ports                    6,000 cells
Ring interface               Beat assembly, transmit credits, 4-beat receive buffer               1,500 cells
Scale unit                   FP32 times BF16, rounded once to BF16, one value a cycle             1,000 cells
Expand array                 L lanes chained over ranks                                           3,000 cells
Output streamer              Reads corrected words and sends them with the tag                    400 cells
Configuration                AXI4-Lite slave on ``cfg_clk``, registers on ``core_clk``            1,500 cells
============================ ==================================================================== =================

These estimates add up to about 27,000 synthesized cells at L = 2, and 36,000 at L = 4. The first
synthesis of the complete RTL gave far more:

===== ========= ======= ==========================
L     Cells     Flops   Area with macros
===== ========= ======= ==========================
2     69,419    11,105  16,271 um2
4     81,807    12,084  17,684 um2
===== ========= ======= ==========================

One lane, counted as a shrink lane, an expand lane and a read port of the rank-vector file, costs
about 6,200 cells. Even at L = 2 the block is well above the 50,000 placed cells that the
requirements estimate. The cell ceiling of the limits (100,000) still holds, and the outline below
follows the measured area.

Shrink
~~~~~~

Lane ``l`` owns ranks ``L*a + l`` for accumulator index ``a`` (0 to r/L - 1). For each element
``k`` (0 to 63), rank group ``g`` (0 to r/4 - 1) and sub-cycle ``h`` (0 to 4/L - 1), the array
reads A word ``half*128 + k*(r/4) + g``, lane ``l`` takes field ``L*h + l`` and updates accumulator
``a = g*(4/L) + h``. Element ``x[k]`` comes from activation word ``slot*16 + k/4``. Each cycle
carries one operation, so a token takes ``64*r/L`` cycles with no gap inside it, and the next token
follows back to back. Accumulators start at +0.

An accumulator is updated every ``r/L`` cycles. At L = 2 that is every 4 cycles at rank 8 and
every 8 at rank 16. At L = 4 it drops to 2 cycles at rank 8, so the accumulate loop is built to
close in two cycles, which keeps L = 4 possible. The loop anticipates leading zeros beside the add
and rounds with a compound adder. At L = 4 it also precomputes the next alignment during
normalization and takes the rounded word straight back to its entry. At L = 2 an accumulator is
always back in its store by then, so that bypass is not built. After
``k = 63`` the r finals go into the result stage and drain one a cycle through write port 1 of the
rank-vector file once the token holds its groups.

For example, a rank-16 token at L = 2 reads A words ``k*4 + g`` in the order 0, 1, 2, 3, 4 and so
on, and holds each for two cycles. In cycle ``8k + 2g + h`` lane 1 takes field ``2h + 1`` of word
``k*4 + g``, which is ``A[4g+2h+1][k]``, and adds it into its accumulator ``2g + h``, the one for
rank ``4g + 2h + 1``. At L = 4 the same word is read for one cycle, and lane 2 adds field 2
(``A[4g+2][k]``) into accumulator ``g`` in cycle ``4k + g``.

Expand
~~~~~~

Pass ``q`` (0 to r/L - 1) adds rank ``q*L + l`` in lane ``l``. Output ``k`` enters lane 0 in cycle
``k`` of the pass and passes the lanes in order. B word ``half*128 + g*64 + k`` with ``g =
floor(q*L/4)`` feeds the pass, and lane ``l`` takes field ``(q*L + l) mod 4``. Each lane loads its
rank operand once a pass through its own read port. Pass 0 reads the base output, each later pass
reads what the previous one wrote, and the last writes the corrected value.

The base buffer runs a 4-cycle frame. Phase 0 is the expand read, phase 2 the expand write, and
phases 1 and 3 serve ``base_in`` writes and output reads. The write data takes the expand word in
every phase 2, through a select that is registered from the frame phase in eight copies, one for
each 16 data pins of the SRAM (``u_base_arb.wdata_sel``). Expand takes the oldest token whose
returns are all scaled and whose base slice is complete. Tokens leave in the order their expand
ends.

Rank-vector file and groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The file holds 48 entries of 32 bits in six groups of eight. A rank-16 token takes two groups and a
rank-8 token one, and rank ``j`` lives in entry ``group[j/8]*8 + j%8``.

Groups are given in token arrival order. The oldest token without groups takes them as soon as
enough are free, whether it has started or not, and no younger token takes groups ahead of it. So
the holders are the oldest tokens of every tile, and the oldest token of the die can always finish.
A grant is decided in one cycle and takes effect in the next. Groups are freed once the last expand
pass has loaded its operands.

A token takes two groups when its adapter is rank 16 or its rank is not yet known, and one at rank
8. A token that holds two gives the second back as soon as it learns that its adapter is rank 8,
which is at a lookup hit or at the end of the fill it requested or joined. We wait for the end of
the fill rather than its header, because a fill with a framing error is sent again and the new
header may say rank 16.

A read completes in one cycle, from the registered address through the 48-to-1 select to the lane
operand register. Port 0 feeds the ring send and port ``1 + l`` feeds expand lane ``l``. Write
port 1 takes shrink finals and write port 2 scaled returns. The two never address one entry in one
cycle, because a value returns only after it was sent.

Ring beats and credits
~~~~~~~~~~~~~~~~~~~~~~

A beat carries three FP32 rank values in bits 95:0 and a header in bits 127:96 with the tag, the
beat number and a last flag, so a rank-16 token sends six beats and a rank-8 token three. Value
slots at ranks ``>= r`` are sent as +0. The ring sums the values over the die and returns the
header unchanged. The field layout is in the interface specification, section Ring.

A beat is sent only with a transmit credit. The counter starts at 18 after reset, drops by one for
each beat sent, and every ``ring_tx_credit`` cycle returns one. Eighteen is the number of beats
that all group holders together can have in flight (six groups of three beats, whether as three
rank-16 tokens or six rank-8 tokens). The ring must store 18 beats of each tile and return a credit
for each beat once it has passed it on. A tile then never waits for a credit while another tile
holds back its partials, because every beat it has outstanding belongs to a group holder and there
are never more than 18 of those.

The receive buffer holds four beats and sends one ``ring_rx_credit`` pulse for each beat it frees.
Each returned value goes through the scale unit and write port 2.

Adapter cache
~~~~~~~~~~~~~

A cache slot is one half of an A/B bank pair (pair ``p`` is banks ``A<p>`` and ``B<p>``). A rank-16
adapter fills both halves and a rank-8 adapter one, so the cache holds four rank-16 adapters, eight
rank-8 adapters or a mix. Each half has a tag entry (state, ID, rank-16 flag, BF16 scale, held
flag), and each pair a reference count. A resident rank-16 adapter has a VALID entry with its ID in
both halves of its pair. A lookup matches the lower one, and its tokens use that entry. The states
are:

======== ====================================================================================
State    Meaning
======== ====================================================================================
INVALID  Holds nothing
FILLING  Reserved for a requested ID whose fill has not ended. Lookups of that ID join it.
VALID    Resident. Lookups of that ID hit.
======== ====================================================================================

The rules are:

1. Lookup. Descriptors are looked up after their first activation beat, oldest first, one a
   cycle in a four-cycle pipeline (pick, set up, compare, decide). A VALID match that is not held
   hits, a FILLING match joins the fill and sends no request, and no match is a miss. A token that
   must wait, because its match is held or no pair can be its victim, is passed over, and younger
   tokens are looked up meanwhile. It is looked up again after the next event that could change
   the outcome (a shrink start, an expand end, a fill header or fill end, a hit or reservation, a
   token leaving). A lookup whose compare cycle meets a reservation or a rank-16 header gets no
   result and is repeated.
2. Victim. A miss reserves a whole pair before its request is issued. The pair must have no
   references, no reservation, and no adapter that an older queued token (one that has not started)
   needs. A pair with both halves invalid is preferred, otherwise a round-robin pointer picks. If no
   pair qualifies, the token waits as in rule 1. The half that a rank-8 fill would use (rule 3)
   becomes FILLING with the token's ID, and a valid adapter in the other half keeps its tag but is
   held. For a rank-16 adapter that is its upper entry. Younger queued tokens that hit on the pair
   go back to lookup.
3. Fill. A header that matches the ID of a reserved pair fills that pair. It is matched against the
   reservations of the cycle before, leaving out a pair whose fill ended without error on the beat
   taken in the cycle before, because that reservation clears only one cycle later. A header right
   behind the last beat of a good fill of the same ID therefore matches nothing (Fill errors). A
   rank-16 header takes both halves at the header, because its A words land in both from the first
   data beat. The held half is invalidated there, and both halves show FILLING with the new ID
   until the last beat. A rank-8 header fills the half chosen at reservation, which is the upper
   half if the lower holds a valid rank-8 adapter and the upper is invalid, and otherwise the
   lower. A rank-16 adapter left in the pair is invalidated at a rank-8 header too. A rank-8
   adapter in the other half stays held until the last beat is written and is then usable again.
   The fill never waits for a victim or for a token.
4. References. A token takes a reference on its half when its shrink starts and drops it when its
   expand ends. A reserved pair has none, so a fill never writes a slot that is being read.
5. Misses of one ID. Only the first token reserves and requests. Later ones join through rule 1.
6. Requests. A reservation issues its request in the next cycle. Requests wait in a queue with one
   place for each pair, in the order they were issued, so a miss never waits for the miss port. A
   retry is issued at the last beat of a bad fill and joins the queue in the same way. If its
   pair's request is still in the queue, the retry sets that request's retry bit instead, and one
   request leaves.

For example, pair 2 holds rank-8 adapter X in its lower half and nothing in the upper, and no
token references X. A miss on adapter Y picks pair 2. The upper half becomes FILLING with ID Y and X
is held, so a token that looks up X now waits. A rank-8 header for Y fills the upper half, and when
its last beat is written X is released and the waiting token finds it VALID. Had the header said
rank 16, X would have been invalidated at the header and the waiting token would miss.

Start rule
~~~~~~~~~~

A token may start its shrink when all of these hold:

1. its activation is complete,
2. its adapter is VALID and not held,
3. every older queued token has its adapter VALID or a victim reserved (a token waiting on a held
   half counts as neither),
4. it holds its groups, or every older token has started its shrink,
5. the token that started last (in the shrink array, or in the result stage if the array is empty)
   holds its groups or has drained the result stage,
6. the shrink array takes a new token in that cycle.

Among the tokens that may start, the oldest starts. The third condition means the oldest token that
still needs a victim always finds one, because only older tokens hold references and they finish.
The fourth and fifth keep a hit that passes waiting tokens from sitting in the result stage without
groups while an older token holds them and waits for that stage.

Arithmetic
~~~~~~~~~~

Every accumulate step is ``acc' = round(acc + a*b)``. The product of two BF16 values is exact, keeps
a 10-bit exponent and is never flushed. The sum is rounded once to FP32, to nearest even, as if the
exponent were unbounded. A rounded magnitude below 2^-126 becomes a zero of its sign (tininess after
rounding), and one of 2^128 or more becomes an infinity of its sign. Subnormal operands (BF16
values, accumulator, base, ring return) read as zero with their sign. An exact zero sum of opposite
signs is +0, and (-0) + (-0) is -0. Every NaN result (NaN input, inf - inf, inf times zero) is
0x7FC00000, or 0x7FC0 in BF16.

The shrink adds in ascending element order, the expand in ascending rank order. The scale unit
rounds ``fp32 * bf16`` once to BF16 by the same rules and stores ``{bf16, 16'h0}``. The Python
model in ``model/`` is the bit-exact reference. Examples (``a*b + c``):

============ ============ ============ ============ ==================================================
a            b            c            Result       Why
============ ============ ============ ============ ==================================================
0x1FC0       0x2000       0x0C000000   0x0C000001   Product 1.5 x 2^-127 is kept, and is 0.75 ulp of c
0x1A00       0x9980       0x00800000   0x00800000   2^-126 - 2^-151 is a tie and rounds to the even
                                                    2^-126, which is normal
0x5F80       0x5F80       0xFF400000   0x7E800000   Product 2^128 is kept, and the sum is 2^126
============ ============ ============ ============ ==================================================

The normalizers use the tree leading-zero counter of "Algorithmic design of a hierarchical and
modular leading zero detector circuit" and the comparator of "A recursive multifunction circuit for
leading-digit detection and comparison".

Rates and margins
-----------------

With adapters resident a token takes ``64*r/L`` cycles in shrink and the same in expand, so the
sustained rate at L = 2 is 512 cycles a token at rank 16 and 256 at rank 8 (256 and 128 at L = 4).
The activation buffer sees 16 writes and 16 reads a token, and phases 1 and 3 of the base frame give
256 slots per 512-cycle token against 32 needed.

The round trip ``T`` counts from the cycle a beat is sent on ``ring_tx`` to the cycle its sum is
offered on ``ring_rx``. Group holding is counted from a token's finals. The finals drain into the
file, the six beats of a rank-16 token leave one every six cycles, the round trip follows, the
returns are scaled, and the last expand pass loads its operands ``64*(r/L - 1)`` cycles after the
expand starts, which is 448 cycles at L = 2 and rank 16. Three rank-16 tokens hold all six groups,
and token ``n + 3`` needs groups 1,536 cycles after token ``n``, so the full rate holds as long as a
token holds its groups for at most 1,536 cycles.

The figures below were measured on the bench at rank 16, with credits returned one cycle after each
beat and every partner at full speed (``make round-trip``, ``runs/round_trip.rst``). At L = 2 the
full rate holds up to ``T = 996``, which puts the holding at about ``T + 540`` cycles. At
``T = 256`` that is about 800 cycles against a new token every 512,
so at most two tokens hold groups and the 48 entries cover the round trip of the requirements with
room to spare. A rank-8 token at L = 2 loads its last pass 192 cycles after its expand starts, as a
rank-16 token does at L = 4, and sends three beats instead of six, so it holds its group for less
than the ``T + 292`` cycles of that case. It needs a group every 1,536 cycles (six groups at one
token every 256), which allows ``T`` above 1,200, so rank 16 sets the limit.

At L = 4 three rank-16 tokens need groups every 768 cycles. The full rate holds up to ``T = 476``,
which puts the holding at about ``T + 292`` cycles.

Special cases
-------------

Long round trips
~~~~~~~~~~~~~~~~

Beyond the full-rate limit (``T = 996`` at L = 2, 476 at L = 4), finals wait in the result stage for
groups, the shrink stalls under start-rule condition 5, and the tile slows. Measured as in Rates and
margins, a rank-16 token takes 513 cycles at ``T = 1,000`` and 530.7 at ``T = 1,060`` at L = 2, and
257 cycles at ``T = 480`` and 274.7 at ``T = 540`` at L = 4. The tokens then leave in groups of
three, 520, 520 and 552 cycles apart at L = 2 and ``T = 1,060``. Nothing deadlocks and no value
changes. The same holds when one tile's partials come thousands of cycles late because its fill came
late. Every tile then waits on that token's sum with its oldest groups, and resumes when it returns.

Resets
~~~~~~

Both resets are sampled by two flops in their own domain. A domain enters reset on its entry edge,
the second rising edge of its clock that samples its reset pin low, and leaves it on the second edge
that samples the pin high. Its flops clear on the edge after the entry edge. The integration notes
give the shortest pulse.

``core_rst_n`` alone resets the whole core domain: descriptors, tokens in flight (which give no
output), tag entries (all INVALID), groups, transmit credits (18), the receive buffer, the bus
slice and the core-domain registers. The staging engine, the ring and both bus neighbours are
reset with it.

``cfg_rst_n`` alone resets only the AXI slave. Tokens keep flowing, and every register keeps its
value. An access in progress gets no response, and a write takes effect only if the core carried it
out at or before the cfg entry edge. After the reset the slave starts a new access only once the
core has dropped its acknowledge.

Every valid and ready output of a domain (``ring_rx_credit`` included) is gated with its
synchronized reset, so it is low from the cycle after the entry edge and nothing is taken in the
first cycle of a reset. A transfer offered there is not accepted, and its partner drops it or offers
it again after the reset. What the domain holds at the entry edge, a transfer accepted at that edge
included, is lost with the reset, except that at a cfg reset a write which the core has already
carried out keeps its effect. Readies come from flops, so they rise in the second cycle after the
reset ends. A transfer offered in the first cycle after the reset is therefore accepted one cycle
later, and nothing is lost.

The request from the AXI slave to the core is gated with the cfg reset, and the core's acknowledge
with the core reset, so neither side acts on the other while it is in reset. The interface
specification (Where requests meet, AXI access during a core reset) gives the outcome of an access
across a core reset.

Ring errors
~~~~~~~~~~~

A returned beat is taken when its tag belongs to a token that holds groups, its beat number is below
that token's beat count and it has not been returned before. Bits 127:109 are ignored. Any other
beat is discarded, its credit is still returned, and ERROR.RING_TAG is set. The tags of tokens in
flight must be unique, which the token source guarantees. A beat that arrives with the receive
buffer full breaks the credit rule. It is dropped without a credit and sets ERROR.RING_OVERFLOW.

Fill errors
~~~~~~~~~~~

A header that matches no reserved pair is discarded through ``fill_in_last``, writes nothing and
sets ERROR.FILL_UNMATCHED. A matched fill whose ``fill_in_last`` comes early or late, or whose rank
is not 8 or 16, sets ERROR.FILL_FRAME, is discarded through ``fill_in_last`` and is requested again
with the retry bit set. Its reserved entry stays FILLING. FILL_FRAME is set at the first beat that
shows the error (a header with a bad rank or with ``fill_in_last``, an early ``fill_in_last``, or
the last counted word without ``fill_in_last``), and the retry is issued at ``fill_in_last``. A
header with a bad rank is discarded whole and writes nothing. Under a legal header the fill writes
only inside the reserved slot and drops the words past its count.

What becomes of the other half of the pair depends on the header. After a rank-8 header, a held
rank-8 adapter there stays held until a later fill of the pair ends without error, or until a later
header says rank 16. After a bad-rank header it stays held the same way. A rank-16 header has
already taken the other half, so that half stays FILLING with the reserved ID until a later rank-8
header with words makes it INVALID. The adapter that was held in it is gone either way. Tokens
that reserved or joined the fill follow every header and take the rank of the fill that ends
without error.

A core reset in mid-fill leaves no partial adapter behind, because every entry returns to INVALID
and the staging engine forgets the fill.

Floorplan
---------

The core is a rectangle 1.6 times wider than tall at 52% utilization, counting standard cells, taps
and macros over the core area. The cell area is that of the flow's synthesis of the L = 2 RTL
(8,607 um2), with every flop counted as its scan twin:

================================= =========================================
Quantity                          Value
================================= =========================================
Standard cells                    9,575 um2
Macros                            9 x 16.72 x 42 + 16.72 x 84 = 7,725 um2
Taps                              about 7,000 x 0.029 = 204 um2
Core area at 52%                  17,504 / 0.52 = 33,662 um2
Core (1.6:1)                      145.3 um tall (538 rows of 0.27 um) and
                                  232.4 um wide, 33,761 um2
Die                               234.6 x 147.4 um, 1.08 um margin
Cell density between the macros   9,575 / (33,761 - 7,725) = 37%
================================= =========================================

The plan first estimated 6,500 um2 of cells and a core of 209 x 131 um, and the first synthesis at
L = 4 gave a core of 241.5 x 150.9 um. The outline is computed again from each synthesis until RTL
freeze and is fixed then.

The shrink side is west and the expand side east, because activations and base outputs enter in
the west and results leave in the east. The macros stand in four columns of abutted SRAMs, 66.9 um
wide in all, against a core height of 145 um:

======================= ============================ ============= ===========
Column                  Macros                       Height        Pins face
======================= ============================ ============= ===========
West outer (core edge)  A0, A1, A2 (mirrored)        126 um        east
West inner              A3, activation buffer        84 um         west
East inner              B3, base buffer (mirrored)   126 um        east
East outer (core edge)  B0, B1, B2                   126 um        west
======================= ============================ ============= ===========

The shrink lanes sit between the west columns and the expand lanes between the east columns. The
rank-vector file, ring interface, scale unit and token queue sit in the center below the north
pins, with the fill engine and configuration block above the south pins. The bus slice is a column
across the bus pin band, east of the west inner SRAM column, at the x that the weight-bus budget
gives (Timing budgets, Weight bus). The two columns on each side stand 30 um apart, which
leaves that channel for the lanes. The 61 um gap above the west inner column carries west-east
traffic on M4. The east inner column blocks M4 over 126 of 145 um, so the rank-vector read buses,
``base_in`` and the B-bank fill data cross it on M6.

Signals route on M1 to M7, and M8 and M9 are the top's. West and east pins are on M6, because the
outer columns block M1 to M4 at those edges, and north and south pins are on M5. The 512 bus pins
sit at matched heights on both edges, bit 0 lowest, on every second M6 track (0.128 um), in eight
groups of 64 (8.2 um each) with a slot for an M6 strap between groups. An M6 strap of the
platform grid is 0.288 um wide, so a slot of about 1 um is enough, and the bus band is about
73 um tall. The free M6 track between two bus wires carries other west-east crossings.

Pin counts per edge are 736 west, 653 east, 260 north and 236 south. The 736 west pins need 94 um
of the 145 um edge at 0.128 um, which leaves room for a strap slot after every group of 64, so the
other west and east pins are grouped the same way.

The grid has M1 and M2 rails, M5 and M6 straps, and M7 straps that are the block's supply pins. IR
drop is analyzed with feed points where the top's M8 straps cross our M7 pins (strap pitch and
offsets in the integration notes), with 3 mW for each 256x64 macro and 5 mW for the 256x128 (32 mW
of macros). The limit of 3% of 0.63 V at SS is 19 mV
on each rail.

Clocking
--------

============= ============= ============== =====================================================
Clock         Mode func     Mode shift     Source
============= ============= ============== =====================================================
``core_clk``  0.937 ns      10 ns          Datapath and every SRAM
``cfg_clk``   1.874 ns      10 ns          Divided by two at the top, rising edges aligned with
                                           ``core_clk``. In shift the top drives it from the
                                           shift clock in phase.
============= ============= ============== =====================================================

Uncertainty is 28 ps for setup and 8 ps for hold in both modes. The domains are synchronous, so
paths between them are timed by STA and carry no synchronizers. The AXI slave on ``cfg_clk`` hands
each access to the registers on ``core_clk`` through a four-phase request and acknowledge. Both
resets are asynchronous at the pin, synchronized by two flops in their own domain, and every flop
resets synchronously, because ASAP7 has no scan flop with an asynchronous reset. Clock gates are
``ICGx1_ASAP7_75t_R`` behind a wrapper, with ``scan_en`` on the test enable. The SRAM clock pins
are taken off the macro tree and hung on the register tree after clock tree synthesis. Scan uses 12
chains stitched by location after placement, balanced within 10%, with a ``DLLx1`` lockup latch
where a chain passes from one clock to the other. The 11,110 flops of the L = 2 synthesis give
about 926 flops a chain, so a full load takes about 9.3 us at 100 MHz.

Timing budgets
--------------

A port budget applies in both directions on its edge and counts from the mean clock arrival at the
port registers. The inside share is the period less the outside delay and the setup uncertainty.

==================================== ========== ============ ==============================
Path                                 Outside    Inside       Note
==================================== ========== ============ ==============================
Bus, ``corr_out`` (937 ps)           470 ps     439 ps
``act_in``, ``base_in``              420 ps     489 ps
Ring, fill, miss                     515 ps     394 ps       next hop across the array
AXI on ``cfg_clk`` (1,874 ps)        940 ps     906 ps
Any port in shift (10 ns)            3 ns       6.97 ns
==================================== ========== ============ ==============================

Every input goes to a flop, and every output and ready leaves from one. The one exception is
``wbus_in_valid``, which reaches the clock-gate enables of the bus slice in its column, so each
of those gates serves at most 128 flops behind one buffer level.
``wbus_out_ready`` stops at the slice's pointer and count flops. The valid and ready outputs and
``ring_rx_credit`` pass one gate with the synchronized reset after their flop (Resets).

The internal paths to watch are the accumulate loop (two stages), the rank-vector read (about
510 ps at RVT, estimate), and the bank select (SRAM output at 218 ps plus 10% derate, 4-to-1
select, lane register, about 400 ps, estimate). Setup and hold are closed at SS with 5% OCV, and
hold also at FF. The placed design at SS with scan, clock gates, OCV and uncertainty must come
within about 5% of the period (47 ps) before routing starts. SLVT cells stay at or below 28%.

Each of the two loop stages must fit one cycle at either L. The loop's two-cycle closure matters
only at L = 4 and rank 8. If it misses there in the placed design, the shrink runs two rank-8 tokens
in alternate cycles, so every accumulator gets four cycles and the rate stays 128 cycles a token. At
L = 2 every accumulator already has four cycles or more.

Weight bus
~~~~~~~~~~

Every bus bit passes exactly one flop of ``u_wbus_slice``, and each side of that flop gets the
439 ps of the bus budget. On the input side a bit runs from its west pin through the port buffer
and the reset gate (``AND2x2``) into one flop of each word register. On the output side the bit's
``read_sel`` copy drives 32 select multiplexers (``NAND2x1``, ``INVx1`` and ``OA21x2``) through
one buffer, and the multiplexer output runs to the east pin. The output side thus spends clock to
output, the copy's fanout and the multiplexer before any wire, and has less room for wire than the
input side. A third path limits the column from the east. ``wbus_in_valid`` must reach the enables
of the eight clock gates, whose clock arrives well before that of the flops they feed and which
need 70 ps of setup.

The parts are SS figures with the 5% late derate. The Liberty column reads the kit's SS tables for
the cells the netlist uses, at the slews and loads of the routed database. The routed column is
measured on the second pass's routed database with its extracted parasitics (bit 220, or the
spread over all bits). Uncertainty is already taken out of the 439 ps, and OCV sits inside every
figure, including the clock at the capture flop, which is early-derated.

================================================================== ======== ======== =====
Part                                                               Liberty  Routed   Share
================================================================== ======== ======== =====
**Input side**
Pin, driver model and M6 over the west outer SRAM column                    15 to 18 3%
Port buffer ``BUFx2_ASAP7_75t_L``, local load                      32       22 to 30 7%
Reset gate ``AND2x2_ASAP7_75t_R``                                  34       32 to 52 8%
Setup of ``SDFHx1_ASAP7_75t_L``                                    16 to 23 19       4%
Capture clock below the mean (gated tree)                                   41       9%
Fixed parts                                                                 139      32%
Left for wire and margin                                                    300      68%
**Output side**
Launch clock of the ``read_sel`` copy against the mean                      -2       0%
Clock to output of ``SDFHx1_ASAP7_75t_L``                          80       80       18%
Copy buffer (``BUFx24``, 32 multiplexers, 56 fF)                   54       57       13%
Select multiplexer                                                 64       65       15%
Port buffer ``BUFx2_ASAP7_75t_L``, M6 over the east outer column   47       64       15%
Fixed parts                                                                 264      60%
Left for wire and margin                                                    175      40%
================================================================== ======== ======== =====

The output port buffer figure includes the 4 fF load that the constraints put on every output.

The long runs take M6, where the extracted parasitics give 13.5 ohm and 0.20 fF per um. Repeated
with ``BUFx16f`` every 120 um, the SS tables give 0.69 ps/um with derate. The routed output wires
reached 0.84 ps/um at the median and 1.1 ps/um at the 90th percentile, because repair used
``BUFx3`` repeaters and some runs detour on M2 to M5 (one takes 143 um of wire for 68 um of
distance). We budget 1.0 ps/um. No repeater can stand over an SRAM column, so every
crossing is 16.7 um of unbuffered M6 (about 3.3 fF). Each bit crosses the west outer, east inner
and east outer columns, and bits 0 to 394, which lie below the top of the west inner column
(85.6 um), cross that one as well. The outer crossings are inside the port-buffer figures above and
the inner ones inside the wire. The number of M6 crossings does not depend on where the flops
stand, because a bit whose flops stand west of the west inner column crosses it on its output wire
instead.

With a margin of 47 ps (the 5% of the period within which the placed design must come before
routing), each path can carry this much wire. The clock-gate figure starts from the measured 103 ps of slack at
x = 37 um, where the gates stand beside their flops.

===================================================== ========= ========== =========== ===================
Path                                                  Wire room Reach at   Reach at    Column x
                                                                1.0 ps/um  0.69 ps/um
===================================================== ========= ========== =========== ===================
Input data, from the port buffers at x = 21 um        253 ps    253 um     367 um      anywhere
Output data, to the port buffers at x = 214 um        128 ps    128 um     186 um      86 um or more (28)
Clock-gate enable, from the gates' x = 37 um          56 ps     56 um      81 um       93 um or less (118)
===================================================== ========= ========== =========== ===================

The register column therefore stands between 86 and 93 um from the west pins at the routed wire
rate, and anywhere from 28 to 118 um with well repeated wire. We put its centre at x = 92 um. There
the budget gives 229 ps of input slack, 53 ps of output slack and 48 ps on the gate enables, or 251,
91 and 65 ps at 0.69 ps/um. A cell at either edge of the 17 um wide column gains or loses up to
9 ps against these figures. The input side keeps far more than it needs, so its longer wire can
also give the hold delay that the port flops now get from hold buffers.

The placement stage fences the column before global placement. It creates a region ``wbus_column``
of x = 83.4 to 100.6 um and y = 28.35 to 102.33 um (the bus pin band on row boundaries) and puts
into its group every instance under ``u_wbus_slice`` (1,045 flops and 8 clock gates), the gate that
each ``wbus_in_data`` pin reaches, the cell that drives each ``wbus_out_data`` pin and its
single-fanout inputs (3,101 cells, 547 um2). The width comes from their area with the placement
padding at a density of 0.5. The script stops if a bus pin reaches other than one gate or has no
driver, or if the region overlaps an SRAM. Global placement places each group of a region with a
placer of its own, bounded by the region, and marks the area of every region as blocked for all
other cells. Detailed placement likewise legalizes the group onto the region's sites and keeps
other cells off them. Buffers that repair adds belong to no group, so detailed placement moves
them to the column's edges, among them the ``read_sel`` copy buffers. The copies and the multiplexers are left
to the placer within the column, because each copy's nets pull it to its 32 bits.

A trial timing-driven global placement of the second pass's floorplan, with the column 14.8 um
wide before the padding was counted, kept the group inside it (x = 84.7 to 98.7 um, 13 copies
over its edge by 0.02 um before legalization). Inside the column it found only tap cells, 117
buffers that timing-driven repair had added during placement, and the edges of 38 other cells.
Detailed placement, repair, routing and timing with the column have not been run yet, so the
slacks above are estimates.

In the second pass no region was set, and the placer pulled three quarters of the slice against
the west outer SRAM column, next to the clock gates and the input port buffers:

=================================== ======== ======================== ================
Cells                               Count    x (um)                   y (um)
=================================== ======== ======================== ================
Data flops of bits 0 to 63          128      134 to 154, median 145   29 to 38
Data flops of bits 64 to 511        896      21 to 76, median 31      38 to 103
Clock gates                         8        35 to 38                 47 to 85
``read_sel`` copies 2 to 15         14       30 to 40                 44 to 93
``read_sel`` copies 0 and 1         2        135                      37 to 38
Select multiplexers (``OA21x2``)    512      22 to 155, median 33     29 to 103
Input port buffers                  512      20 to 25                 25 to 107
Output port buffers                 512      212 to 214               26 to 103
=================================== ======== ======================== ================

The bus pins stand on M6 at x = 0 (west) and 234.6 um (east), from 28.9 to 101.6 um. Slack per bit
at SS (worst flop of each input bit):

=========== ======== ======= ======== ======= ======= ============ ==============
Side        Worst    10%     Median   90%     Best    Below 0      Below 47 ps
=========== ======== ======= ======== ======= ======= ============ ==============
Input       98.4     144.0   171.7    208.5   237.0   0            0
Output      -23.1    6.5     37.1     78.4    153.2   25           324
=========== ======== ======= ======== ======= ======= ============ ==============

The 437 bits whose multiplexers stand west of x = 50 um have about 185 um of output wire and reach
-23.1 ps at worst (median 34.8 ps). Bits 0 to 63, whose flops and multiplexers stand at x = 137 to
155 um, meet by 31.7 ps (median 77.0 ps) and give up input slack down to 98.4 ps. The two clock
gates of bits 0 to 127 stayed at x = 37 um, and their gated tree, which reaches 115 um east to the
flops of bits 0 to 63, brings their clock in at 166 ps instead of about 275 ps, so their enables
keep only 12.7 and 15.0 ps. The other six enables keep 103 to 129 ps. Because the flops stand next to the west pins, 448 input bits carry one to five
hold buffers (94 ps at SS on average), and the worst input hold slack at FF is 12.0 ps. The
session that gives these figures reads the SDC with the flow's procedures and reports -23.1 ps on
25 outputs, where sign-off reported -21.4 ps on 22.

Power and area recovery
-----------------------

Release 1.1 keeps the RTL, the outline, the pin order and the interface of release 1.0 and takes
out power and cells that the function does not need. Its final database held 82,073 cells against
68,533 synthesized, and 12,164 of them were hold buffers, 9,466 of those on scan hops
(``runs/measure_v1.rst``). A hop between two flops on one clock leaf shares its clock path up to
the leaf net, so the 22 ps margin of the functional paths does not apply to it. On release 1.0 the
estimate of the clock-tree stage was at most 10.7 ps optimistic on such a hop, and the global-route
estimate at most 9.5 ps on any flop-to-flop hop (``runs/hop_gap.rst``).

The release's own targets:

=============================================== ============== ==================== =================
Figure                                          Release 1.0    Target               Held in
=============================================== ============== ==================== =================
Hold buffers in the final database              12,164         at most 3,000        ``make power-groups``
Cells in the final database                     82,073         at most 76,000       goal ``placed_cells``
Logic power on the workload at TT               35.03 mW       at most 33.28 mW     goal ``logic_power_mw``
=============================================== ============== ==================== =================

Logic power is the sign-off's power less the SRAMs' share on the same workload. Release 1.0's
clock-tree log counted 9,495 hold buffers, but its final database holds 12,164 cells that the hold
repairs inserted, and we count those. Everything that release 1.0 passes must still pass.

The flow gets there in these steps. The scan chains are ordered again once the tree stands, leaf by
leaf, so that a hop stays inside its leaf where the chain lengths allow: 12 chains balanced to one
flop, and a lockup latch where a chain passes from ``core_clk`` to ``cfg_clk``. The hops are then
left out of the functional hold repair and repaired on their own with the margins that the
measurement gives, each with one delay cell (``HB1xp67`` to ``HB4xp67``, 13 to 35 ps at FF) rather
than a string of ``BUFx2``. The functional hold repair may use the same delay cells, and the tree
is built in LVT in place of SLVT. Power is recovered on the routed database, where the kit's
flavours of a cell share its size and pins and a swap keeps every wire: each logic cell in SLVT or
LVT whose worst setup slack at SS is at least 10 ps goes one flavour slower, and is set back if its
setup slack then falls under 10 ps or its hold slack falls. There the flow's timing read every
setup endpoint of release 1.0 within 0.03 ps of the sign-off's and every hold endpoint under 30 ps
within 0.07 ps, once the SDC's mean clock arrival is taken on the extraction (``runs/recovery.rst``,
power recovery). The
global-route stage keeps its 24 ps margin (``runs/correlation.rst``) and recovers nothing.

Functional ECO base_frame (release 1.2)
---------------------------------------

Release 1.2 adds ERROR.BASE_FRAME (interface specification, Base and corrected output) as a
functional ECO on release 1.1's layout. Release 1.1 reads nothing from ``base_in_last``, so a base
stream that drops or repeats a beat shifts every later token's base output and nothing reports it.

The flag already rides as bit 128 of the base port slice, whose two flops synthesis removed as
unloaded, to ``u_base_arb``. There the number of the beat being accepted is the written beat count
plus the beats held in the two-entry buffer, modulo 16, because every accepted beat is either
written or held. So no counter is added. A registered compare of that number against 15 and the
flag drives ``err_set[5]``, and ``lra_cfg_regs`` widens ``error`` and its read value to six bits.
Synthesis of the patched RTL gives four new registers (``u_base_slice.skid_data[128]``,
``u_base_slice.out_data[128]``, ``u_base_arb.err_frame`` and ``u_cfg_regs.error[5]``) and a new
next state for ``u_cfg_regs.ack_rdata[5]``.

Release 1.1's RTL, scripts and database stay as they are, and ``make`` rebuilds them. The RTL,
model, bench and case changes are one patch, ``eco/base_frame/base_frame.patch``, which ``make
eco-src`` applies to a copy in ``build/eco/base_frame/src``. ``make eco-synth`` synthesizes the copy
with release 1.1's synthesis script, and that netlist is the reference of ``equiv``. The gate-level
change is the stage ``eco/base_frame/eco_stage.tcl`` on release 1.1's routed and filled
``5_3_eco.odb``. It adds the cells and connections by name, with each new register named as in the
patched netlist, and puts each new cell in place of fill next to its loads. The gaps are filled
again with fill of the neighbours' flavour. ``base_in_last`` gets a port buffer like every other
input. Each new flop goes on the nearest ``core_clk`` leaf and into the chain between two
``core_clk`` flops of that leaf, and the chain record is written again. After incremental routing
the stage times setup at SS and hold at FF in both modes on every new or touched endpoint and scan
hop, and mends a short hold with one delay cell in a fill gap. The release's final stage and view
rules then write the ECO's GDS and views to ``build/eco/base_frame``.

``signoff/lra_tile_base_frame.toml`` signs the ECO off with the same limits, the copy's bench and
netlist, and ``[frozen]`` against release 1.1's ``5_3_eco.odb`` with its ports, pins, pin order and
outline kept and no start cell moved. Its own targets:

=============================================== ============== ==================== =================
Figure                                          Release 1.1    Target               Held in
=============================================== ============== ==================== =================
Cells added, fill and decap cells apart         0              at most 100          goal ``cells_added``
Start cells moved                               0              0                    goal ``cells_moved``
Nets rerouted                                   0              reported             ``frozen`` figure
=============================================== ============== ==================== =================

The sign-off's ``frozen`` counts only cells that have a function. A probe that took one filler out
of release 1.1's database and put two smaller ones in its place read no cell added, removed or
moved (``runs/release_v12.rst``). Fill and decap cells that the stage takes out or puts in are
therefore counted apart, in the stage's report.

Every check that release 1.1 passes must pass on the ECO too. ``rtl`` fails on release 1.1 for any
change of function after freeze (release 1.1's ``tool:`` rows), and those rows do not cover the
ECO's configuration, so the ECO was to carry rows of its own. Run on the ECO's final database
against the patched RTL, ``rtl`` passed (11,300 registers and 859 outputs proved,
``runs/eco_base_frame.rst``), so the ECO has no such row. The function is judged by ``rtl``,
by ``equiv`` against the resynthesized copy and by the bench on the final netlist.

The design's bench can hold twelve runs, and release 1.1 uses all twelve. The patched copy
therefore runs ``base_frame`` in place of ``cfg_reset`` in its ``design.json``, and ``base_frame``
first repeats the traffic and configuration resets of ``cfg_reset``. The sign-off's second build of
the bench, which coverage and mutants use, runs both.

Functional ECO reset_fill (release 1.3)
---------------------------------------

Release 1.3 mends two faults of release 1.2 in one functional ECO on release 1.2's layout. First, a
domain's flops clear on the edge after its entry edge, so in the first cycle of a reset every valid
and ready kept its value and a port could take a transfer that the reset then dropped. The core's
acknowledge to the AXI slave did the same, so an access that the core carried out just before its
reset was answered and then cleared. Second, the fill engine reports the end of a fill one cycle
after the last beat, and the reservation clears one cycle after that, so a header right behind the
last beat of a good fill matched the ended reservation and wrote into the pair that tokens were
reading.

The mend is logic only (Resets, Adapter cache rule 3). Each of the 14 valid, ready and credit
outputs is ANDed with the inverse of its domain's synchronized reset, the request to the core with
the cfg reset and the acknowledge to the slave with the core reset. The fill engine leaves out of
its match the pair whose ``done_valid`` is pending. No register is added, so the scan chains and
their record stay as release 1.2 left them.

The method is that of release 1.2. The RTL, bench, model and case changes are the patch
``eco/reset_fill/reset_fill.patch``, which ``make reset-fill-src`` applies to a copy of release
1.2's files (release 1.1's with ``base_frame.patch``). ``make reset-fill-synth`` synthesizes that
copy with release 1.1's script as the reference of ``equiv``. The stage
``eco/reset_fill/eco_stage.tcl`` makes the gate-level change on release 1.2's routed database by
name, and the release's final stage and view rules write the ECO's GDS and views to
``build/eco/reset_fill``. ``signoff/lra_tile_reset_fill.toml`` signs it off with the same limits,
``[frozen]`` against release 1.2's database and the targets of release 1.2 (at most 100 cells
added, none moved).

The reset now reaches each valid and ready output through one gate, so those outputs are timed from
the synchronizer's second flop as well as from their own register. The inside share of the
tightest budget (ring, fill and miss request, 937 - 515 - 28 = 394 ps) leaves about 215 ps for the
reset's distribution to the north and south edges after the flop's clock-to-output (about 80 ps at
SS), the gate (32 to 52 ps), the port buffer and the pin wire. The leaves of the synchronous reset
tree arrive 450 to 600 ps after the clock at the edges, so the stage lays reset lines of its own
from a buffer next to the core synchronizer to each group of core ports (odd chains of INVx4 at
most 70 um apart). The cfg ports, with 906 ps, take the nearest net of the cfg tree, and the
request and acknowledge gates take buffers next to their synchronizers. The stage adds 41 cells in
all and times every new path (``runs/eco_reset_fill.rst``).

Verification
------------

The reference model in ``model/`` writes the stimulus and expected results of every testbench run,
and the runs are listed in ``tests/cases/README.rst``. The workload run measures the sustained rate
and gives the activity for power. The cache messages and the token pipeline are model-checked in
Murphi before their RTL (``make model``). What those models contain and leave out is in the
protocol models document.

The design's bench holds twelve runs, the most that it can hold, and its runs and cases are the
specification's, locked. Runs beyond them are written by the same generator (``EXTRA_RUNS`` of
``model/gen_cases.py``) and run by the second build of the bench that coverage and mutants use
(``[[extra_bench]]`` of each sign-off configuration), and on their own by ``make test-extra``
(``tests/extra/run.sh``, with a behavioural clock gate and the SRAM models of the reset check).
They do not run on the netlists, and at a release the sign-off counts only the design's bench.
There is one such run:

``lowest_nan``
  BF16 NaNs whose only set significand bit is the lowest, of both signs: as adapter values in the
  shrink (ranks 0 and 1, seen in the transmitted rank vector) and in the expand (elements 0 and 1,
  seen in the outputs under finite ring returns), then as an activation, which every rank reads,
  against weights of +0, -0 and finite values. The twelve runs pass with the NaN test of either
  operand of ``lra_fp_product`` reading only significand bits 6:1 (``runs/lowest_nan.rst``). The
  expand's second operand is the scale unit's result, whose only NaN is 0x7FC0, so there a NaN
  with the lowest bit alone cannot arise; the shrink's activation is where the NaN test of the
  product's second operand shows at the ports.

Faults special to this design stand as ``[[fault]]`` entries of each configuration, with their
patches in ``tests/faults/``. The sign-off plants each in a copy and requires the test it names to
pass before and fail after: ``fp_product_b_nan`` reads only significand bits 6:1 in the NaN test of
the product's second operand, and ``lowest_nan`` fails on it.
