Power and area recovery: trials and the first full build
========================================================

Release 1.0 spent 12,164 cells on hold buffers, 9,466 of them on scan hops, and a third of its
logic power in the clock buffers (``runs/measure_v1.rst``). These trials take the flow of the
release 1.1 targets (``doc/plan.rst``, power and area recovery) through the clock-tree and
global-route stages, on the placed database of the release 1.0 build of eb9395d. Nothing here
was routed or signed off. The trials ran the stage scripts of cbae372 before their last edits
(written cbae372- in the runs table): the tree's flavour and the leaf margin came from the
environment, and the scan enables' delay cells were not there yet. The committed clock-tree
script was started on the same database before this record was committed.

Scan hops
---------

The chains are now ordered again once the tree stands (``flow/scripts/scan_order.tcl``). The
flops of each leaf follow one another, the leaves run up the west half of a band and down its
east half, and the 12 bands are cut so that the chains differ by one flop at most. The trials
gave 12 chains of 928 and 929 flops with 5 lockup latches, and 672 of the 11,139 flop-to-flop
hops change leaf, one at each leaf's end. Before, 5,911 hops changed leaf.

The hops are left out of the functional hold repairs and repaired with their own margins
(``flow/scripts/scan_hold.tcl``). The clock-tree stage keeps 11 ps inside a leaf and 21 ps on the
other hops, and the global-route stage 10 ps on all of them, each the largest gap of its stage
on release 1.0 rounded up (``runs/hop_gap.rst``). A short hop gets one delay cell
(``HB1xp67`` to ``HB4xp67``), the shortest that makes up its shortfall. The functional hold
repair may use the same cells, which give up to 35 ps at FF for the area of one and a half
``BUFx2``.

The scan shift check passed on the clock-tree database of the SLVT trial (``make check-scan``
with that database and its ``4_scan_chains.txt``): 1,539 bits through the 12 chains, and 383
wrong with ``cfg_clk`` at half rate, as it must fail.

Clock tree
----------

Two trials differ only in the flavour of the tree: the SLVT buffers of release 1.0, and LVT.
Swapping the release's clock buffers to LVT in a power session on its final database and
workload (sign-off's activity, TT) took logic power from 35.00 to 34.05 mW, and swapping its
registers from LVT to RVT took another 0.59 mW; every other logic cell in RVT took 0.57 mW more.
Timing was not looked at in those sessions.

======================= ============ ============ ============
Clock-tree stage        Release 1.0  SLVT tree    LVT tree
======================= ============ ============ ============
Cells (no taps, SRAMs)  81,325       71,341       71,434
Hold cells              11,519       1,536        1,624
of which on scan hops   \-           542          556
Setup WNS (ps)          +13.7        +16.7        +15.9
Mean arrival, slow (ps) \-           319.7        367.3
Run time                \-           10 min       11.5 min
======================= ============ ============ ============

The 994 and 1,068 functional hold cells are all ``HB4xp67``, where release 1.0 had 11,518
``BUFx2``. The resizer's own count said 90 and 152. Of the scan delay cells, 431 are
``HB1xp67``, 64 ``HB2xp67``, 26 ``HB3xp67`` and 21 ``HB4xp67`` (SLVT trial).

One repair came out worse. The hold repair of the scan enable's fanout inserted nothing and left
the scan enable of ``u_axi_slave.aw_addr[9]`` 21.7 ps short of its 22 ps margin (28.0 ps with the
LVT tree), where release 1.0 mended it with 12 ``BUFx2``. A third trial with the delay cells barred
from that repair (LVT tree) left the same 28.0 ps, so they are not the cause, and the cause was not
found. The flow now gives each scan enable that the repair leaves short a delay cell of its own,
in the same way as the hops. The committed script (cbae372, LVT tree) found 18 scan enables short
and met all of them with 31 ``HB4xp67`` in six rounds, since a pin still short behind the longest
cell takes a second one. It ended at 71,471 cells, with 1,074 functional hold cells and 587 delay
cells on the hops, and +15.9 ps of setup on the estimate (run ``cts_main``, 12 min at 4 threads).

Global route
------------

Both clock-tree databases were taken through the global-route stage with the hops left out of
its hold repairs, and with power recovery tried after them (``repair_timing -recover_power 100
-setup_margin 24``, with release 1.0's workload activity for the power readings). Before any
repair the SLVT tree read -24.3 ps of setup and the LVT tree -18.9 ps. The functional hold repair
found 523 and 772 endpoints short of its 17 ps margin, against 779 for release 1.0. Power at the
slow corner, read on release 1.0's activity before the recovery, was 30.0 mW of logic with the
SLVT tree and 29.1 mW with the LVT tree, whose clock network drew 7.22 mW against 8.88 mW.

The recovery had not ended after 25 minutes on either database and was stopped, so it is not in
the flow and its figures are not known.

The committed global-route script (cbae372) then ran on the committed clock-tree database
(run ``grt_main``, 8.5 min at 8 threads). The scan enables needed nothing more, four hops took a
delay cell or a longer one, and the stage ended with no congested gcell, no slew or capacitance
miss, +24.0 ps of setup and +3.4 ps of hold on the global-route estimate:

======================= ============ ============
Global-route stage      Release 1.0  ``grt_main``
======================= ============ ============
Cells (no taps, SRAMs)  \-           72,010
Hold cells              12,164       2,141
of which on scan hops   \-           590
Setup WNS (ps)          -13.1        +24.0
======================= ============ ============

The release 1.0 figures are those of its global-route database (``runs/measure_v1.rst`` for the
hold cells, ``runs/pass3.rst`` for the slack of the pass that release repeats). Of the 2,141 hold
cells, 1,545 are ``HB4xp67`` from the functional repairs. The 3.4 ps of hold is under the 17 ps
margin of the functional repair and was not traced in this session. Neither stage has been routed,
so the hold cells, cells and power on a final database are still to be measured.

Power recovery
--------------

Power is recovered in the ECO stage on the routed database (``flow/scripts/eco.tcl``, fbf0da7),
not at global route: there ``repair_timing -recover_power`` had not ended after 25 minutes, and
on the routed database a swap between the kit's flavours keeps every wire, since the L, R and SL
cells share their size and pin shapes. Each logic cell in SL or L whose worst setup slack at SS is
at least 10 ps goes one flavour slower, in batches from the most slack down (400, 300, 200, 150,
100, 75, 50, 30, 20 and 10 ps), and a cell is set back when its worst setup slack then falls under
10 ps or its worst hold slack falls under both its own before the batch and 10 ps. The clock tree
and the cells without a finite setup slack keep their flavour.

The margin rests on how closely the stage's timing follows the sign-off's. ``make signoff-gap``
(``scripts/signoff_gap.tcl``) times release 1.0's ECO database as the stage does and looks up every
endpoint of the sign-off's slack tables (release 1.0 build of eb9395d, ``timing/func``):

================================= ======================== ===================================
Stage reads                       Setup at SS, 23,946      Hold at FF, 23,944 endpoints
                                  endpoints, largest gap   (the 6,645 under 30 ps), largest gap
================================= ======================== ===================================
SDC, then parasitics (until now)  2.496 ps                 5.791 ps (2.108 ps)
parasitics, then SDC (fbf0da7)    0.032 ps                 5.791 ps (0.068 ps)
================================= ======================== ===================================

The port budgets count from the mean clock arrival at the port registers, which the SDC computes
when it is read. Read before the parasitics, it took that mean from the placement estimate, so
port paths read up to 2.5 ps apart from the sign-off's. The stage now reads the SDC after the
parasitics. The 114 hold endpoints with larger gaps all have 33 ps of slack or more in the
sign-off. Fed a slack table with a line cut short, the script stopped with
``sta.tsv line 17053 not understood``.

Three findings from the trials on release 1.0's ECO database (own sessions, 4 threads):

- A swap in the scan enable's buffer tree, which is constant in this mode, left OpenSTA's constant
  propagation stale: a scan input read -786 ps of setup until the next full update. Cells without
  a finite setup slack are therefore left out.
- Swapping a flop changes its clock pin's load, and the mean arrival at the port registers moved
  by 5 ps once 21,720 cells had been swapped. The stage reads the SDC again after the swaps, and
  the setup swaps that follow mend anything left under 2 ps.
- Swapping with ``swapMaster`` in place of ``replace_cell`` gave the same slack to the last digit.

The committed stage on release 1.0's routed database (run ``eco_rel1``, 18 min at 4 threads) kept
23,019 swaps, took 54 cells faster on 20 paths, and ended at +9.4 ps of setup and +15.0 ps of hold
(routed: -11.5 ps and +6.5 ps), with no slew miss and 2.65% SLVT against 6.06%. An own power session
at TT on release 1.0's workload activity and TT parasitics (sign-off's ``activity.tcl`` sourced,
``sta::instance_power`` summed over the logic cells) read 34.21 mW of logic power against 35.00 mW
for release 1.0's final database: registers 14.02 mW against 14.54, leakage 0.058 mW against
0.123. The last batch (10 ps) kept 4 of 2,652 cells, so it costs time and saves little.

First full build
----------------

A clean clone of 3a53b5d was built from an empty build folder by ``make signoff
SIGNOFF_ARGS=--record`` (run ``build_3a53b5d``, 2 h 24 min at 8 threads), with the ECO stage of
fbf0da7 put in its checkout before the routed database came out (the committed stage but for its
comments). The placed database was release 1.0's byte for byte, and the clock-tree and global-route
stages gave the figures of ``cts_main`` and ``grt_main``. Detailed routing ended with 0 markers,
+7.2 ps of setup and +3.9 ps of hold as the ECO stage read them. The ECO stage swapped 23,010
cells one flavour slower, and after the second reading of the SDC the block stood at +4.8 ps of
setup and +4.4 ps of hold, with no slew miss and 1.76% SLVT; no setup, hold or slew swap and no
buffer followed.

The sign-off passed every check but two: ``rebuilt``, because that checkout still held release
1.0's timing models, and ``goals``, because ``placed_cells`` and ``logic_power_mw`` passed under
their pending rows ("nothing fails under the pending row ... remove the row"); rtl stayed open on
its two ``tool:`` rows. The own checks and their selftests passed, the scan shift among them
(1,539 bits through the 12 reordered chains, 383 wrong with ``cfg_clk`` at half rate). The views
of this build went into 05fbb12, and the two rows were taken off the pending list there.

``make signoff-gap`` on this build (its ECO database against its own sign-off) read every setup
endpoint within 0.144 ps and every hold endpoint under 30 ps within 0.297 ps.

================================ ============ ================
Figure (sign-off, TT workload)   Release 1.0  ``build_3a53b5d``
================================ ============ ================
Cells (no taps, fill, SRAMs)     82,073       72,010
Hold buffers                     12,164       2,141
Cell area (um2)                  10,855.2     10,157.3
Logic power (mW)                 35.03        32.45
Clock network (mW)               9.59         8.40
Registers (mW)                   14.54        13.97
Combinational logic (mW)         10.90        10.08
Leakage, all cells (mW)          1.412        1.316
Setup at SS, function (ps)       +10.5        +4.8
Hold at FF, both modes (ps)      +6.5         +4.7
Port registers, function, SS     19.7         14.3
Clock slew, TT (ps)              29.7         29.7
Wire length (um)                 652,079      619,164
================================ ============ ================

The hold buffers by the paths they serve (``make power-groups``): 586 functional, 1,009 on
ports, 544 on scan hops between leaves and 2 within a leaf, 0.161 mW in all against 0.762 mW.
Of the 10,466 hops within a leaf, 2 carry a delay cell; of the 672 between leaves, 540 do.
10,914 of the 11,150 registers are now RVT, at 1.23 uW each against 1.29 uW for LVT.

CI
--

``.ci/run`` on a clean clone of cbae372 passed in 905 s, with the two global-route trials and the
clock-tree run of the committed script beside it at 4 threads each. The scan stage with the shared
scan procedures wrote the release 1.0 placed database and chain record byte for byte.
