lra_tile interface
==================

The tile has two clock domains. Every port but AXI4-Lite is on ``core_clk``, and the AXI4-Lite
slave is on ``cfg_clk``, which is ``core_clk`` divided by two with rising edges aligned. Every port
is registered at the boundary. A flop stands right behind every input, and every output and every
ready leaves from a flop. The valid, ready and credit outputs then pass one gate with the domain's
synchronized reset. ``wbus_in_valid`` also reaches the bus slice's clock-gate enables, and it is
the one input that goes past a first flop. Valid/ready ports transfer in a cycle where both are
high, and a valid, once raised, is held with its data until the transfer. The ring has no ready
and runs on credits instead.

A domain enters reset on its entry edge, the second rising edge of its clock that samples its reset
pin low. From the cycle after the entry edge its valid, ready and credit outputs are low, so no
port accepts a transfer in any cycle of a reset, the first included. These outputs are
``wbus_in_ready``, ``wbus_out_valid``, ``act_in_ready``, ``base_in_ready``, ``corr_out_valid``,
``ring_tx_valid``, ``ring_rx_credit``, ``fill_in_ready`` and ``miss_out_valid`` in the core domain,
and ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` in the cfg
domain. Beats offered on ``ring_rx`` and credits on ``ring_tx_credit`` are ignored while the core
is in reset. Readies rise in the second cycle after the reset ends (plan, section Resets).

Ports
-----

================== ==== ===== ========= ====== ================================================
Port               Dir  Width Clock     Edge   Use
================== ==== ===== ========= ====== ================================================
core_clk           in   1               south  1.067 GHz, datapath and SRAMs
cfg_clk            in   1               south  core_clk / 2, rising edges aligned
core_rst_n         in   1     async     south  Active low, core domain
cfg_rst_n          in   1     async     south  Active low, AXI slave
scan_en            in   1               south  Scan enable of every clock gate and scan flop
scan_in            in   12              south  Chain inputs (stitched after placement)
scan_out           out  12              south  Chain outputs, 0 in RTL
wbus_in_valid      in   1     core_clk  west
wbus_in_ready      out  1     core_clk  west
wbus_in_data       in   512   core_clk  west   Weight-broadcast word
wbus_out_valid     out  1     core_clk  east
wbus_out_ready     in   1     core_clk  east
wbus_out_data      out  512   core_clk  east
act_in_valid       in   1     core_clk  west
act_in_ready       out  1     core_clk  west
act_in_data        in   64    core_clk  west   Four BF16 activations
act_in_last        in   1     core_clk  west   Beat 15
act_in_adapter     in   16    core_clk  west   Taken from beat 0
act_in_tag         in   8     core_clk  west   Taken from beat 0
base_in_valid      in   1     core_clk  west
base_in_ready      out  1     core_clk  west
base_in_data       in   128   core_clk  west   Four FP32 base outputs
base_in_last       in   1     core_clk  west   Beat 15
corr_out_valid     out  1     core_clk  east
corr_out_ready     in   1     core_clk  east
corr_out_data      out  128   core_clk  east   Four FP32 corrected outputs
corr_out_last      out  1     core_clk  east   Beat 15
corr_out_tag       out  8     core_clk  east   On every beat
ring_tx_valid      out  1     core_clk  north  One beat
ring_tx_data       out  128   core_clk  north
ring_tx_credit     in   1     core_clk  north  One credit a cycle when high
ring_rx_valid      in   1     core_clk  north  One beat
ring_rx_data       in   128   core_clk  north
ring_rx_credit     out  1     core_clk  north  One credit a cycle when high
fill_in_valid      in   1     core_clk  south
fill_in_ready      out  1     core_clk  south
fill_in_data       in   64    core_clk  south  Header or adapter word
fill_in_last       in   1     core_clk  south  Last beat of a fill
miss_out_valid     out  1     core_clk  south
miss_out_ready     in   1     core_clk  south
miss_out_data      out  32    core_clk  south  Miss request
axi_aw*            both 14    cfg_clk   south  awvalid, awready, awaddr[11:0]
axi_w*             both 38    cfg_clk   south  wvalid, wready, wdata[31:0], wstrb[3:0]
axi_b*             both 4     cfg_clk   south  bvalid, bready, bresp[1:0]
axi_ar*            both 14    cfg_clk   south  arvalid, arready, araddr[11:0]
axi_r*             both 36    cfg_clk   south  rvalid, rready, rdata[31:0], rresp[1:0]
================== ==== ===== ========= ====== ================================================

Transfers
---------

Bus
~~~

Every word accepted on ``wbus_in`` leaves on ``wbus_out`` in order, unchanged, after exactly one
register stage. The slice holds at most two words and passes one a cycle while ``wbus_out_ready``
is high. Outside a reset and the cycle after it, ``wbus_in_ready`` is high exactly while fewer than
two words are inside. Words inside are lost at a core reset.

Activation
~~~~~~~~~~

A token is 16 beats. Beat ``w`` carries ``x[4w+i]`` (BF16) in bits ``16i+15:16i``. The tile always
counts 16 beats, and an ``act_in_last`` on another beat, or missing on beat 15, sets
ERROR.ACT_FRAME without changing the count. The adapter and tag of beats 1 to 15 are ignored.

A token's first beat is accepted only when a descriptor is free for it and CONTROL.ACCEPT is 1, so
``act_in_ready`` is low ahead of a first beat otherwise. A token already begun is completed
whatever ACCEPT does. A descriptor is in use from the token's first beat until its last output
beat is accepted.

Base and corrected output
~~~~~~~~~~~~~~~~~~~~~~~~~

Both are 16 beats a token, beat ``w`` carrying element ``4w+i`` (FP32) in bits ``32i+31:32i``, last
on beat 15. Base slices come in token arrival order, and a base beat is accepted only once the
first activation beat of its token has been accepted, so ``base_in_ready`` is low ahead of it
otherwise.

The tile counts 16 base beats a token and places each by that count, whatever ``base_in_last``
says. From release 1.2 on, a base beat accepted with ``base_in_last`` on a beat other than 15 of its
token, or without it on beat 15, sets ERROR.BASE_FRAME, and the data, the token order and the
corrected outputs stay as they would be with the flag right. For example, a stream that raises
``base_in_last`` on beat 7 of a token sets the bit once at beat 7 and once more at beat 15, where
the flag is then missing. A core reset clears the count, so the first base beat after it is beat 0.
Release 1.1 ignores ``base_in_last``.

Corrected tokens leave one at a time, in the order their expand ends, which may differ from arrival
order, with ``corr_out_tag`` on every beat. The beats of one token leave in order and are never
interleaved with another token's, but ``corr_out_valid`` may fall between them. Values follow the
arithmetic of the plan.

Fill and miss request
~~~~~~~~~~~~~~~~~~~~~

A fill is a header beat, then the A words in address order, then the B words, with ``fill_in_last``
on the final beat (513 beats at rank 16, 257 at rank 8). Fills are sent whole, one after another,
and are matched to requests by ID only, so they may come in any order. ``fill_in_ready`` stays high
from its rise after a reset until the next reset.

======= =========================================
Bits    Header field
======= =========================================
15:0    Adapter ID
20:16   Rank, 8 or 16 (other values are a framing error)
47:32   Scale (BF16)
others  Ignored
======= =========================================

An adapter word holds four BF16 values, lowest index in bits 15:0. The A-bank word at address
``k*(r/4) + g`` holds ``A[4g+i][k]``, and the B-bank word at address ``g*64 + k`` holds
``B[k][4g+i]``. A rank-8 adapter in the upper half of a pair adds 128 to both addresses.

A first request is issued when its victim is reserved, and a retry at the last beat of the bad
fill. Requests leave in the order they were issued. Here a request has left once it is past the
tile's request queue. While ``miss_out_ready`` is low, up to three requests can be past the queue
and not yet at the pins (one in the request register and two in the port slice). A retry whose
pair's request is still in the queue is not issued again but sets bit 31 of that request. A retry
for a pair whose request has left the queue is issued as a second request, so the staging engine
can see two requests for one adapter. Because the victim is reserved before the
request is offered, a fill may follow its request at any distance, and it may even come before the
request leaves (see Where requests meet).

======= =========================================
Bits    Miss request field
======= =========================================
15:0    Adapter ID
17:16   Reserved pair
31      Retry (request repeated after a fill error)
others  0
======= =========================================

Ring
~~~~

======= =========================================
Bits    Ring beat field
======= =========================================
31:0    Value of rank 3b (FP32)
63:32   Value of rank 3b+1
95:64   Value of rank 3b+2
103:96  Token tag
107:104 Beat number b
108     Last beat of the token
127:109 0 when sent, ignored on return
======= =========================================

A rank-16 token sends beats 0 to 5 and a rank-8 token beats 0 to 2, in order and only with a
credit. Values at ranks ``>= r`` are sent as +0 and ignored on return. For example, beat 5 of a
rank-16 token carries rank 15 in bits 31:0, +0 above it, and has bit 108 set.

The transmit counter is 18 after a core reset, drops by one for each beat sent and rises by one for
each cycle with ``ring_tx_credit`` high. The ring must store 18 beats of each tile without waiting
for other tiles' partials. The upstream may send on ``ring_rx`` only with a credit and holds 4
after a core reset. The tile raises ``ring_rx_credit`` for one cycle for each beat it frees.
Returns may come in any order. The handling of unknown, repeated and overflowing returns is in the
plan, section Ring errors.

AXI4-Lite
~~~~~~~~~

The slave takes 12-bit addresses and 32-bit data, decodes bits 11:2, and carries out one access at
a time. AW and W may come in either order, and a write starts once both are held. A held channel
keeps its ready low until its access starts. Responses are OKAY, or SLVERR for an address outside
the register map.

Where requests meet
-------------------

============================================== ===================================================
Case                                           Outcome
============================================== ===================================================
Two tokens hit one adapter                     Both may be in flight, each with its own reference.
                                               The older starts first.
Two tokens miss one adapter                    One request. The younger joins the fill.
Token arrives during its adapter's fill        Joins the fill, sends no request, starts after the
                                               last fill beat is written.
Fill header and lookup of its ID in one cycle  Same outcome in either order. The token starts
                                               after the fill ends.
Lookup of an ID in the cycle its fill ends     The token joins the fill or hits, takes the rank of
without error                                  that fill and sends no request.
Fill header accepted in or before the cycle    A header is matched against the reservations of the
that reserves its ID                           cycle before, so it matches nothing and is
                                               discarded with ERROR.FILL_UNMATCHED. The new
                                               reservation still sends its request, and the answer
                                               fills the pair. Only an unrequested fill can come
                                               this early.
Fill header right behind the last beat of a    The header matches nothing, because a pair whose
good fill of the same ID                       fill ended without error on the beat before is
                                               left out of the match, although its reservation
                                               clears only one cycle later. It is discarded
                                               through ``fill_in_last``, sets
                                               ERROR.FILL_UNMATCHED and writes nothing, and tokens
                                               on the adapter get the results of the first fill.
Fill write and lane read of one adapter bank   Never in one cycle. A fill writes only its reserved
                                               pair, and a reserved pair has no references, so
                                               neither the shrink nor the expand reads its banks
                                               before the fill ends. An adapter in the other half
                                               is held meanwhile, so no token starts on it either.
Fill into a pair whose other half is in use    A referenced pair is never a victim. A rank-8
                                               adapter in the other half is held, so tokens that
                                               look it up wait in lookup. After a rank-8 fill it
                                               is usable again. A rank-16 header invalidates it,
                                               and they miss.
Victim pair holds a rank-16 adapter            Its upper entry is held, and tokens of that adapter
                                               wait in lookup until a header with a legal rank
                                               comes for the pair. They then miss.
Lookup of a held half as its hold ends         The token looks up again and hits.
Victim holds an adapter of a queued token      Never chosen if that token is older. Younger tokens
                                               on it look up again.
No pair can be a victim                        The token stays in lookup and tries again. No
                                               request is sent until a pair is reserved. Younger
                                               tokens are looked up meanwhile.
Unrequested fill of an ID that is reserved but The fill is taken for the reservation. The request
whose request has not left                     still leaves. Unless the ID has been reserved again
                                               by then, the answer to it matches nothing and is
                                               discarded with ERROR.FILL_UNMATCHED. The staging
                                               engine must accept a repeated request for an
                                               adapter.
Framing error while the pair's request has not One request leaves, with bit 31 set.
left
``base_in`` before its activation              ``base_in_ready`` stays low until the token's first
                                               activation beat is accepted.
``base_in`` long after its activation          The token keeps its slot and groups. Younger tokens
                                               go on through shrink and ring until the groups run
                                               out, but none expands ahead of it, because base
                                               slices come in order. Nothing is lost.
``base_in`` write and expand access in one     Each has its own phase (expand read in phase 0,
base-buffer frame                              expand write in phase 2, base writes and output
                                               reads in phases 1 and 3), so they never share a
                                               cycle. They never share a slot either, because a
                                               token expands only after the 16th beat of its base
                                               slice is written, and its slot takes base beats
                                               only before that.
``base_in`` write and output read in one odd   The base write goes first in phase 1 and the output
phase                                          read in phase 3.
Both write ports of the rank-vector file on    Never. Port 1 writes a token's finals before its
one entry                                      first ring beat is sent, and port 2 writes its
                                               returns, which come back only after that. If the
                                               two ever met, port 2 would take the entry.
Returned sum and shrink result for one group   A group belongs to one token from its grant until
                                               that token's last expand pass has loaded its
                                               operands, and each port writes only groups of the
                                               token it serves. The scaled returns therefore
                                               replace the finals of the same token, and the group
                                               goes to the next token only after every return of
                                               the holder is scaled. A return of the old holder
                                               that comes later is discarded with ERROR.RING_TAG.
Credit pulse and beat sent in one cycle        Counter unchanged.
Return beat when the receive buffer is full    Dropped, no credit, ERROR.RING_OVERFLOW.
ERROR set by the core and cleared by AXI in    The set wins for that bit.
one cycle
AXI write to TOKENS or MISSES as it increments Write ignored with OKAY. The count goes on.
CONTROL.ACCEPT cleared as a first beat arrives A first beat in the cycle of the write may or may
                                               not be accepted. No later one is accepted. At the
                                               ports, no first beat is accepted in or after the
                                               first cycle in which the write's ``axi_bvalid`` is
                                               high.
AXI write and read of one register, both       Whenever the slave is free to start an access, it
complete at once                               starts a complete write (AW and W held) ahead of a
                                               held read, even one held earlier. A write and a
                                               read taken in one cycle therefore give the written
                                               value to the read, after the write response. Each
                                               is carried out whole.
Counter read while it increments               Value of the core cycle of the access.
AXI access during a core reset                 The slave answers an access once it samples the
                                               core's acknowledge, on a ``cfg_clk`` edge (every
                                               second core edge), and the acknowledge is low from
                                               the cycle after the core's entry edge. An access
                                               whose acknowledge the slave samples at or before
                                               that edge is answered as carried out before the
                                               reset, and the reset clears what it wrote. Any
                                               other access waits and is carried out after the
                                               reset, on the reset registers, even if the core
                                               had carried it out in the last cycles before the
                                               reset. The reset clears what that first one
                                               wrote, so the access takes effect once, on the
                                               reset registers.
AXI access during a cfg reset                  No response. A write takes effect only if the
                                               core carried it out at or before the cfg entry
                                               edge, and a read response not yet taken is
                                               withdrawn.
Any transfer in the first cycle after either   Waits one cycle for its ready and is then accepted.
reset
============================================== ===================================================

Reset in the middle of a transfer
---------------------------------

A core reset ends every transfer of the core domain where it stands, and the tile keeps nothing of
it. The partner on each port is reset with the core and must drop its side in the same way. After
the reset every count starts again from the first beat. The table gives what becomes of a transfer
under way at the core's entry edge, one accepted at that edge included. A transfer offered in the
cycle after the entry edge is not accepted, because the valids and readies of the domain are low
then, and the partner drops it or offers it again after the reset.

============== ====================================================================================
Port           A transfer under way at the core's entry edge
============== ====================================================================================
``wbus_in``,   Words inside the slice are lost. The next word accepted is the first one after the
``wbus_out``   reset, and it leaves after one register stage as usual.
``act_in``     The token being received is dropped with every token inside, none of which gives an
               output. The next beat accepted is beat 0 of a new token.
``base_in``    A slice partly received is dropped. The next beat accepted is beat 0 of the slice of
               the first token accepted after the reset.
``corr_out``   A token partly sent is never completed, so the receiver must discard the beats it has
               taken of it. The next beat sent is beat 0 of a token accepted after the reset.
``fill_in``    The image being received is abandoned, and the next beat accepted is taken as a
               header. No tag entry keeps anything of the image.
``miss_out``   Requests not yet taken, at the pins or in the queue, are lost, and MISSES starts
               again at 0.
``ring_tx``    Beats already sent are forgotten, and the transmit counter is 18 again. The ring
               must drop them and return no credit for them.
``ring_rx``    Beats in the receive buffer are lost, and the upstream holds 4 credits again. Beats
               and credits offered while the core is in reset are ignored.
AXI4-Lite      The access waits and is carried out after the reset, on the reset registers, unless
               the slave sampled its acknowledge at or before the entry edge (Where requests meet,
               AXI access during a core reset).
============== ====================================================================================

A ``cfg_rst_n`` alone ends only the AXI access under way. It gets no response, and a write takes
effect only if the core carried it out at or before the cfg entry edge. A read response not yet
taken is withdrawn, so ``axi_rvalid`` falls in the ``cfg_clk`` cycle after the cfg entry edge. Every
core-domain port goes on as if nothing happened.

Registers
---------

The registers live in the ``core_clk`` domain. No register has a read side effect. RW registers
honour ``wstrb``, and so does the clear of ERROR. Other addresses read 0 and answer SLVERR, and
writes to them are ignored with SLVERR. Writes to read-only registers are ignored with OKAY. The
core changes only ERROR, STATUS, TOKENS, MISSES and TAG0..7, so CONTROL and SCRATCH change only by
AXI writes. The reset values below hold at L = 2, which is built.

========= ========= ====== ============ ===================================================
Address   Name      Access Reset        Fields
========= ========= ====== ============ ===================================================
0x000     ID        RO     0x4C524101
0x004     PARAMS    RO     0x00041202   [3:0] L, [15:8] transmit credits at reset (18),
                                        [23:16] receive buffer beats (4). At L = 4 the
                                        reset value is 0x00041204.
0x008     CONTROL   RW     0x00000001   [0] ACCEPT
0x00C     STATUS    RO     0x3F001200   [4:0] descriptors in use (0 to 16), [12:8] transmit
                                        credits (0 to 18), [18:16] beats in the receive
                                        buffer (0 to 4), [29:24] free groups (bit g set
                                        while group g is free)
0x010     ERROR     RW1C   0            [0] FILL_FRAME, [1] FILL_UNMATCHED, [2] RING_TAG,
                                        [3] RING_OVERFLOW, [4] ACT_FRAME, [5] BASE_FRAME
                                        (release 1.2 on)
0x014     TOKENS    RO     0            Tokens whose last beat was accepted on
                                        ``corr_out``, wraps
0x018     MISSES    RO     0            Miss requests issued, retries included, wraps.
                                        A request counts when it enters the port slice
                                        of ``miss_out``, so the count runs at most two
                                        requests ahead of those taken there.
0x01C     SCRATCH   RW     0
0x020+4i  TAG0..7   RO     0            Half i (pair i/2, half i%2): [15:0] ID, [17:16]
                                        state (0 invalid, 1 filling, 2 valid), [18] rank 16,
                                        [19] held
========= ========= ====== ============ ===================================================

A resident rank-16 adapter shows in both halves of its pair, each with its ID, state 2 and bit 18
set. From the header of a rank-16 fill to its last beat, both halves show state 1 with the ID being
filled. A FILLING half has bit 18 set from a rank-16 header with words of its pair until a rank-8
header with words, and clear before the first such header. An INVALID half may show the ID and bit
18 that it last held (for example 0x00040F02, state 0 with bit 18 set and ID 0x0F02). Fields not
listed read 0.

ERROR.BASE_FRAME exists from release 1.2 on. In release 1.1 bit 5 of ERROR always reads 0 and a
write to it does nothing. ID, PARAMS and every other register read the same in both releases, so
the register map alone does not tell them apart. Software that must know raises
``base_in_last`` on beat 0 of a token that it sends for the purpose, then reads ERROR: release 1.2
sets bit 5, release 1.1 leaves it clear. The token's results are correct in both.
