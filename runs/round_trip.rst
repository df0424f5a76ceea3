Ring round trip against the sustained rank-16 rate
==================================================

We ran the testbench on rank-16 traffic at long ring round trips to measure where the full rate
ends and what a token takes beyond that point. The column "Stated" holds the figures given for the
correction of the plan's Rates and margins before this run; the plan now gives the measured ones.
``scripts/round_trip.py`` writes one case for each round trip with the ``Run`` class of
``model/gen_cases.py``: 56 rank-16 tokens on four adapters, shaped like the rank-16 half of
``workload``, with ``ring_credit_delay`` at 1, no stalls and no second tile. The cases go to ``build/round_trip/tests/cases``. Cycles a token are the bench's
``FIGURE cycles_per_token`` over tokens 12 to 48, the window that ``workload`` uses. The RTL, bench
and model are those of b858338, unchanged. The command was::

   make round-trip          # python3 scripts/round_trip.py --jobs 4

It builds the bench twice and runs the ten cases four at a time, in 37 s from an empty build folder.

The bench is built with Verilator 5.046 and the options of the sign-off's bench build. The sign-off
writes its own SRAM and clock-gate models into its output folder, so our build takes the SRAM models
of ``tests/reset/fakeram_model.sv`` and the kit's ICG model instead. With this build all twelve
committed runs end on the same cycle as in the sign-off's bench logs, with the same figures
(``workload``: 49,229 cycles, 512 and 256).

A probe bound into ``lra_tile`` records, for every ring beat, the cycles from the edge that takes it
off ``ring_tx`` to the edge that takes its sum off ``ring_rx``, and the cycles between consecutive
beats of a token. The bench drives a sum one cycle after its ``ring_trip`` knob runs out, so the
script sets the knob to ``T - 1``. In every run the probe saw exactly ``T`` for every beat. Note
that the committed ``workload`` case, with the knob at 256, runs at ``T = 257``.

Verilator sets parameters of the top module only, and the bench instantiates ``lra_tile`` with its
default ``L = 2``. A hierarchical ``defparam`` is refused ("Unsupported: defparam with more than one
dot"), so L = 4 cannot be set by a parameter override. The L = 4 figures come from a copy of
``rtl/lra_tile.sv`` in ``build/round_trip/l4`` with only the default of ``L`` changed, as in the lane
choice (``l_choice.rst``). The bench reads L = 4 from PARAMS in those runs.

Results
-------

Every run ends in BENCH PASS. The six ring beats of a rank-16 token leave one every 6 cycles in
every run (smallest and largest gap both 6), as the plan states.

===== ====== =============== ===============
L     T      Cycles a token  Stated
===== ====== =============== ===============
2     256    512             512
2     960    512             512
2     980    512             512
2     1,000  513             514.1
2     1,060  530.67          530.1
4     256    256             256
4     440    256             256
4     460    256             256
4     480    257             258.1
4     540    274.67          274.1
===== ====== =============== ===============

Four figures differ from the stated ones, those beyond the full-rate limit. The limits differ as
well. The stated full rate holds up to ``T = 980`` at L = 2 and 460 at L = 4. It does hold there,
but it also holds further. We ran the
script with ``--trips`` at further points near the limits:

===== =============================================== ============================================
L     T at the full rate                              T and cycles a token beyond it
===== =============================================== ============================================
2     981, 985, 990, 995, 996 (512)                   997 to 1,000 (513), 1,001 and 1,002 (514),
                                                      1,010 (516), 1,020 (518), 1,040 (524),
                                                      1,059 to 1,061 (530.67)
4     461, 465, 470, 475, 476 (256)                   477 to 480 (257), 481 and 482 (258), 500 (262),
                                                      520 (268), 539 to 541 (274.67)
===== =============================================== ============================================

The last round trip at the full rate is therefore ``T = 996`` at L = 2 and 476 at L = 4, 16 cycles
above the stated figures. Against 1,536 and 768 cycles for three tokens, that puts the holding at
about ``T + 540`` and ``T + 292`` cycles. The nearest we measured to the stated 514.1 and 258.1 are 514 at ``T = 1,001`` and 258 at
``T = 481``. No point gave 530.1 or 274.1.

Beyond the limit the outputs settle into a pattern of three tokens. At ``T = 1,060`` and L = 2 the
last output beats of successive tokens are 520, 520 and 552 cycles apart (1,592 for three), and at
``T = 540`` and L = 4 they are 264, 264 and 296 (824), as printed with ``+verbose``. The window of
36 intervals is a multiple of three, so it shows the mean.
Cases of 200 tokens (window 12 to 192) gave the same figures at 996, 1,000 and 1,060 (L = 2) and at
476 and 480 (L = 4). With 120 tokens the window holds 100 intervals, and ``T = 1,060`` then reads
530.56.

The script fails on a run that does not pass. With one expected output word of the ``T = 980`` case
changed, it printed ``BENCH FAIL`` for that run, pointed to the log (``token 17 output beat 9 is
...ac, expected ...a0``) and exited with status 1. It also fails when the probe's smallest round
trip differs from the requested ``T``.

Not covered: rank-8 limits, other seeds, stalls, slow credits and a second tile. The L = 4 figures
are from the copy described above, not from the design as built, which has L = 2.
