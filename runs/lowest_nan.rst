Run lowest_nan: NaN operands with the lowest significand bit alone
===================================================================

Commit 8965a23 adds the bench run ``lowest_nan`` (plan section "Verification"). This record gives
the probes that show why it was needed and what catches the fault now. Every run below was made
on that commit or on scratch copies of it (``git archive``), with signoff 1.6d and Verilator 5.046.

The fault
---------

In ``rtl/lra_fp_product.sv`` line 27 the NaN test of the product's second operand reads::

    assign b_nan = (b[14:7] == 8'hFF) & (b[6:0] != 7'h00);

With ``b[6:1]`` in place of ``b[6:0]``, a BF16 NaN whose only set significand bit is the lowest
(0x7F81 or 0xFF81) is neither NaN nor infinity to the product, which takes it as a finite value of
2^128 x (1 + 2^-7). The product's second operand is the activation in the shrink and the scaled
rank value in the expand; the scale unit gives 0x7FC0 as its only NaN, so the fault shows only
through activations. The same fault in the first operand's test (line 24, ``a[6:1]``) was tried
too; the first operand is the adapter's A weight in the shrink and its B weight in the expand.

Probes
------

Each fault was planted in a scratch copy of 8965a23, which then ran ``signoff run
signoff/lra_tile.toml --only design,bench`` (the design's bench, twelve runs) and
``tests/extra/run.sh`` (the run ``lowest_nan``):

===================== ========================= ==================================================
Fault                 Design's bench (12 runs)  lowest_nan
===================== ========================= ==================================================
``b_nan``, ``b[6:1]`` PASS, 16 of 16 items      FAIL at cycle 869: token 1 ring beat 0 reads
                                                ``410da412`` where the model gives ``7fc00000``
``a_nan``, ``a[6:1]`` PASS, 16 of 16 items      FAIL at cycle 613: token 0 ring beat 0 reads
                                                ``ff800000 ff4b9400`` where the model gives
                                                ``7fc00000 7fc00000``
===================== ========================= ==================================================

Token 1 of ``lowest_nan`` carries activation 9 = 0x7F81, which ranks 2 and 3 meet with weights +0
and -0: with the fault their products are zeros and the rank sums stay finite. Token 0 carries A
weights 0x7F81 and 0xFF81 in ranks 0 and 1; with the fault in the first operand's test they read
as large finite values of either sign. Neither fault is among the mutants that the sign-off draws
at its default seed, whose one mutant in ``lra_fp_product`` (a sign bit stuck at 1, line 29) the
run ``arith`` catches.

The run and where it runs
-------------------------

The design's bench holds twelve runs, the most that it can hold, and its runs, cases and bench
files are the specification's, locked (``signoff lock``). ``lowest_nan`` is therefore an extra run
of ``model/gen_cases.py`` in ``tests/cases/lowest_nan/``, added to the second build of the bench
(``[[extra_bench]]``) of ``signoff/lra_tile.toml``, ``lra_tile_base_frame.toml`` and
``lra_tile_reset_fill.toml``, where coverage and mutants run it. The ECO patches gain the knob
lines that their generators write into its ``params.hex``, so each patched copy holds what its own
generator writes (checked by running the patched generators in copies: every case file equal).

A run of the second build that fails with no mutant on is an error of coverage or mutants, which
the sign-off's faults check does not count as a catch (``signoff run --only faults`` with
``fails = "coverage"`` and with ``fails = "mutants"`` both ended in "no item went from pass to
fail", each naming the failed run). ``tests/extra/run.sh`` therefore builds the same bench with
Verilator, with a behavioural clock gate (``tests/extra/cell_models.sv``) and the SRAM models of
the reset check, and runs the extra runs on their own: ``make test-extra`` for release 1.1's files
and ``make eco-extra`` and ``make reset-fill-extra`` for the patched copies, all three in CI. The
script also passed the runs ``base_frame`` and ``core_reset`` of the release 1.3 copy, a check of
its models.

Each configuration names the fault as ``[[fault]] fp_product_b_nan``, with its patch in
``tests/faults/fp_product_b_nan.patch``; the ECO configurations make their patched copy again
after planting it. Run alone (``--only faults``) on the working tree of 8965a23, the check
passed on all three configurations: the command passed on a clean copy, and with the fault
planted it exited 1 with ``FAIL lowest_nan`` (cycle 869, as above).

CI
--

``.ci/run`` passed in 650 s on a clean clone of 8965a23 (``env -i PATH``, empty ``HOME``), beside
the first stages of the whole sign-off below. Its mutants reached 100% of all and 90% of control
mutants by the design's bench alone, with the two known survivors; coverage 99.8% of lines and
99.6% of branches; ``lowest_nan`` passed on release 1.1's files and on both patched copies.
It passed again in 825 s on a clean clone of e9c84db, which adds only this record and the
README, with nothing beside it.

Whole sign-off of 8965a23
-------------------------

A clean clone of 8965a23 with an empty build folder ran ``make signoff SIGNOFF_ARGS=--record``
once, at the Makefile's defaults (``NUM_CORES`` = 8, ``FLOW_THREADS`` = 8) and with an empty
``HOME``, from 20:34 to 00:46 UTC with exit status 0 (4 h 12 min); CI ran beside its first 11
minutes. The clone's parent folder held a link to the specification's lock, so the lock check ran
in this run, where the run of 7283263 (``runs/release_all.rst``) gave it as not applicable.

==================== ======= ===================================================================
Stage                Ended   Notes
==================== ======= ===================================================================
synthesis            20:35   release 1.1's netlist
placement            20:54   \-
clock tree           21:06   \-
global route         21:13   \-
detailed route       21:54   41 min
ECO (1.1)            22:03   power swaps; final 22:05
views                22:12   one corner a session
sign-off 1.1         22:32   then the own checks and selftests
ECO base_frame       22:59   final 23:02, views 23:10
sign-off 1.2         23:34   then the own checks and selftests
ECO reset_fill       00:04   final 00:08, views 00:15
sign-off 1.3         00:37   then the own checks and selftests, to 00:46
==================== ======= ===================================================================

The sign-offs took 20 to 24 minutes each, against 15 in the run of 7283263. New in this run are
the faults check, the lock check and the extra run among each mutant's runs; their shares of the
time were not measured apart.

========================= ======================================================================
Configuration             Verdict
========================= ======================================================================
``lra_tile`` (1.1)        SIGNOFF OPEN: 29 passed (lock and faults among them), rtl open on its
                          two ``tool:`` rows (2,402 registers, ``u_base_buf`` address bits 7:4),
                          frozen, antenna, levels and record not applicable
``lra_tile_base_frame``   SIGNOFF PASS: 31 passed, rtl among them; antenna, levels and record
(1.2)                     not applicable
``lra_tile_reset_fill``   SIGNOFF OPEN: 30 passed, rtl open on its two ``tool:`` rows (2,420
(1.3)                     registers, ``u_base_buf`` address bits 7:4); antenna, levels and record
                          not applicable
========================= ======================================================================

In each, ``faults`` passed (``fp_product_b_nan``: the command exited 1 and printed ``FAIL
lowest_nan``), mutants caught 30 of 30 and 18 of 20 (100% and 90% by the design's bench alone,
the same two survivors), and coverage gave 99.84% of lines and 99.57% of branches. Every own
check and selftest passed after each sign-off. ``runs/signoff.csv`` came out equal to the
committed file byte for byte, and the views built for the three releases equal the committed
views in ``views/``, ``views/base_frame/`` and ``views/reset_fill/`` byte for byte. The
``tool:`` rows were thus tried again with signoff 1.6d and stay, with the same figures.
