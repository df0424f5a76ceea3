Runs
====

One row for each run of the flow or of the sign-off that decided something. Figures are at the SS
corner with 5% OCV and the uncertainty in, unless the record says otherwise. A dash is a figure
that the stage does not give. Each record names the commit it ran on.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth_l4
     - be1986b
     - synthesis, L = 4
     - \-
     - \-
     - \-
     - \-
     - \-
     - 17,684
     - l_choice.rst
   * - synth_l2
     - be1986b
     - synthesis, L = 2
     - \-
     - \-
     - \-
     - \-
     - \-
     - 16,271
     - l_choice.rst
   * - place_l2
     - cb13c80+
     - placement, L = 2
     - -1.3
     - -0.002
     - \-
     - \-
     - \-
     - 17,475
     - place_l2.rst
   * - ci_0dc7e6f
     - 0dc7e6f
     - placement (CI)
     - -3.0
     - -0.003
     - \-
     - \-
     - \-
     - 17,613
     - ci_0dc7e6f.rst
   * - pass1 cts
     - ab8beec
     - clock tree, L = 2
     - -0.5
     - -0.001
     - 9.9
     - \-
     - \-
     - \-
     - pass1.rst
   * - pass1 grt
     - ab8beec
     - global route
     - -73.0
     - -1.167
     - 8.1
     - 0
     - \-
     - \-
     - pass1.rst
   * - pass1 route
     - ab8beec
     - detailed route
     - -72.8
     - -1.045
     - 1.4
     - 0
     - 6
     - \-
     - pass1.rst
   * - pass1 signoff
     - ab8beec + final-stage rename
     - GDS, whole sign-off
     - -70.9
     - \-
     - -2.4
     - 0
     - 6
     - 34,708 (die)
     - pass1.rst
   * - pass2 place
     - b7d6039
     - placement, L = 2
     - +0.8
     - 0.000
     - \-
     - \-
     - \-
     - 17,516
     - pass2.rst
   * - pass2 cts
     - b7d6039
     - clock tree
     - -2.8
     - -0.008
     - 9.2
     - \-
     - \-
     - 18,124
     - pass2.rst
   * - pass2 grt
     - b7d6039
     - global route
     - -0.2
     - -0.000
     - 7.4
     - 0
     - \-
     - 18,214
     - pass2.rst
   * - pass2 route
     - b7d6039
     - detailed route
     - -33.0
     - -0.291
     - -10.1
     - 0
     - 0
     - \-
     - pass2.rst
   * - pass2 eco
     - 18d7c9e+
     - ECO (not taken)
     - -18.1
     - -0.064
     - -8.2
     - \-
     - 482
     - \-
     - pass2.rst
   * - pass2 signoff
     - ef383eb
     - GDS, whole sign-off
     - -33.0
     - -0.115
     - -10.1
     - 0
     - 0
     - 34,581 (die)
     - pass2.rst
   * - pass2 eco trial
     - 7045b35
     - ECO on the pass-2 routed database
     - +2.5
     - 0.000
     - 0.7
     - \-
     - 0
     - \-
     - eco_pass2.rst
   * - pass3 place
     - 9a02b60
     - placement, bus column
     - +3.0
     - 0.000
     - \-
     - \-
     - \-
     - 17,527
     - pass3.rst
   * - pass3 cts
     - 9a02b60
     - clock tree
     - -51.2
     - -4.964
     - 17.1
     - \-
     - \-
     - 18,880
     - pass3.rst
   * - pass3 grt, first
     - 9a02b60
     - global route
     - -58.1
     - -0.076
     - 12.0
     - 0
     - \-
     - 18,958
     - pass3.rst
   * - pass3 grt
     - 052f761
     - global route
     - -13.1
     - -0.018
     - 12.0
     - 0
     - \-
     - 18,953
     - pass3.rst
   * - pass3 route
     - 052f761
     - detailed route
     - +0.9
     - 0.000
     - 1.1
     - 0
     - 0
     - 18,953
     - pass3.rst
   * - pass3 eco
     - 7045b35
     - ECO, threshold-voltage swaps only
     - +3.1
     - 0.000
     - 1.1
     - \-
     - 0
     - \-
     - pass3.rst
   * - pass3 signoff
     - 7045b35
     - GDS, whole sign-off
     - +4.2
     - 0.000
     - 1.1
     - 0
     - 0
     - 34,328 (die)
     - pass3.rst
   * - pass4
     - 949bc4f
     - global route (machine replaced)
     - +4.3 (clock tree)
     - 0.000
     - 20.7 (clock tree)
     - \-
     - \-
     - 17,502 (placed)
     - pass5.rst
   * - pass5 grt
     - 5f92310
     - global route
     - +6.6
     - 0.000
     - 13.9
     - 0
     - \-
     - 18,708
     - pass5.rst
   * - pass5 route
     - 5f92310
     - detailed route
     - -9.7
     - -0.110
     - 6.8
     - 0
     - 0
     - \-
     - pass5.rst
   * - pass5 eco
     - 5f92310
     - ECO (45 swaps)
     - +3.8
     - 0.000
     - 6.8
     - 0
     - 0
     - \-
     - pass5.rst
   * - pass5 signoff
     - c2258c4
     - GDS, whole sign-off (FAIL on five stale pending rows)
     - +7.9 (outputs)
     - 0.000
     - 6.8
     - 0
     - 0
     - 34,581.2 (die)
     - pass5.rst
   * - pass5 signoff, views committed
     - 4121c59
     - GDS, whole sign-off (OPEN: rtl tool rows)
     - +7.9 (outputs)
     - 0.000
     - 6.8
     - 0
     - 0
     - 34,581.2 (die)
     - pass5.rst
   * - release
     - 4121c59
     - GDS, whole sign-off from a clean clone (FAIL: rebuilt; rtl tool rows open)
     - +8.2 (outputs)
     - 0.000
     - 6.8
     - 0
     - 0
     - 34,581.2 (die)
     - release.rst
   * - release signoff, v1.0
     - 6a56870
     - whole sign-off on the release build (OPEN: rtl tool rows)
     - +8.2 (outputs)
     - 0.000
     - 6.8
     - 0
     - 0
     - 34,581.2 (die)
     - release.rst
   * - rtl probe
     - e2b021f, 9182586
     - rtl check alone on floorplan databases (renamed frozen RTL passes; one-flop change fails)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - rebuild.rst
   * - rebuild
     - 9182586
     - GDS, whole sign-off from a clean clone (FAIL: rebuilt; rtl tool rows open)
     - +10.5 (outputs)
     - 0.000
     - 6.5
     - 0
     - 0
     - 34,581.2 (die)
     - rebuild.rst
   * - rebuild signoff
     - 3916d14
     - whole sign-off on the rebuild (OPEN: rtl tool rows)
     - +10.5 (outputs)
     - 0.000
     - 6.5
     - 0
     - 0
     - 34,581.2 (die)
     - rebuild.rst
   * - clean rebuild
     - 3916d14
     - GDS, whole sign-off from a second clean clone (OPEN: rtl tool rows); every database and
       view the same as the rebuild's
     - +10.5 (outputs)
     - 0.000
     - 6.5
     - 0
     - 0
     - 34,581.2 (die)
     - rebuild.rst
   * - CI
     - 9182586
     - ``.ci/run`` on a clean clone beside the rebuild's route (fail after 117 s: a mutant's bench
       did not start, "Text file busy")
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ci_time.rst
   * - CI
     - 9182586 with the Makefile of 1b5f089
     - ``.ci/run`` on a clean clone, mutants on 3 jobs (pass, 1,863 s)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ci_time.rst
   * - CI
     - a4ab444
     - ``.ci/run`` on a clean clone, nothing beside it (pass, 1,655 s)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ci_time.rst
   * - place_no_td
     - eb9395d (trial on the floorplan of 3916d14)
     - placement without ``-timing_driven``, with setup repair (19 min 43 s)
     - +1.3
     - 0.000
     - \-
     - \-
     - \-
     - 17,832
     - ci_time.rst
   * - place_ci
     - eb9395d (trial on the floorplan of 3916d14)
     - placement with ``FLOW_PLACE_TIMING=0``, as CI places (8 min 1 s); early and
       check-floorplan pass
     - -195.6
     - -74.521
     - \-
     - \-
     - \-
     - 17,824
     - ci_time.rst
   * - CI
     - eb9395d
     - ``.ci/run`` on a clean clone, the release run's first stages beside it (pass, 763 s)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ci_time.rst
   * - release 1.0
     - eb9395d
     - GDS, views and whole sign-off from a clean clone and an empty build folder (OPEN: rtl tool
       rows); every database and view the same as the rebuild's but the global-route database (99
       bytes, same guides)
     - +10.5 (outputs)
     - 0.000
     - 6.5
     - 0
     - 0
     - 34,581.2 (die)
     - release_v1.rst
   * - CI
     - 10fad0c
     - ``.ci/run`` on a clean clone, nothing beside it (pass, 743 s)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ci_time.rst
   * - measure_v1
     - eb9395d
     - release 1.0 measured: power by group, unit and flavour, hold buffers by the paths they serve
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - measure_v1.rst
   * - hop_gap
     - eb9395d
     - release 1.0's scan hops timed at the clock-tree and global-route estimates and extracted
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - hop_gap.rst
   * - cts_slvt
     - cbae372-
     - clock tree, chains by leaf, hops apart, SLVT tree (71,341 cells, 1,536 hold cells)
     - +16.7
     - 0.000
     - 11.0
     - \-
     - \-
     - 17,936
     - recovery.rst
   * - cts_lvt
     - cbae372-
     - clock tree, as cts_slvt with an LVT tree (71,434 cells, 1,624 hold cells)
     - +15.9
     - 0.000
     - 12.6
     - \-
     - \-
     - 17,945
     - recovery.rst
   * - cts_main
     - cbae372
     - clock tree as committed, LVT tree, scan enables mended (71,471 cells, 1,661 hold cells)
     - +15.9
     - 0.000
     - 12.6
     - \-
     - \-
     - \-
     - recovery.rst
   * - grt_main
     - cbae372
     - global route as committed on cts_main (72,010 cells, 2,141 hold cells), no overflow
     - +24.0
     - 0.000
     - 3.4
     - 0
     - \-
     - \-
     - recovery.rst
   * - eco_rel1
     - fbf0da7
     - ECO stage with power recovery on release 1.0's routed database (23,019 cells slower, SLVT 2.65%)
     - +9.4
     - 0.000
     - 15.0
     - \-
     - 0
     - 18,708
     - recovery.rst
   * - build_3a53b5d
     - 3a53b5d, ECO of fbf0da7
     - sign-off; all pass but rebuilt (old views) and goals (stale pending rows), rtl open
     - +4.8
     - 0.000
     - 4.7
     - 0
     - 0
     - 18,010
     - recovery.rst
   * - CI
     - cbae372
     - ``.ci/run`` on a clean clone, three flow trials beside it (pass, 905 s)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - recovery.rst
   * - release_v11
     - 05fbb12
     - release 1.1: clean build and sign-off, OPEN with only rtl's two tool: rows (2 h 29 min)
     - +4.8
     - 0.000
     - 4.7
     - 0
     - 0
     - 18,010
     - release_v11.rst
   * - CI
     - 05fbb12
     - ``.ci/run`` on a clean clone, beside the release run (pass, 794 s)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - release_v11.rst
   * - eco_base_frame (third trial)
     - 7c155f9 and the stage of this record
     - ECO base_frame on release 1.1's routed database, final and views
     - +6.0
     - 0
     - +4.1
     - \-
     - 0
     - 10,161
     - eco_base_frame.rst
   * - release_v12
     - 9578919, then 84bdac3
     - release 1.1 rebuilt and signed off (OPEN, rtl), ECO base_frame to GDS and views, SIGNOFF PASS
     - +6.0
     - 0
     - +4.3
     - \-
     - 0
     - 10,160.7
     - release_v12.rst
   * - CI
     - 9578919
     - ``.ci/run`` on a clean clone, beside the release run (pass, 948 s)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - release_v12.rst
   * - CI
     - b994dd3
     - ``.ci/run`` on a clean clone, beside the ECO trials (pass, 803 s)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - release_v13.rst
   * - eco_reset_fill (first trial)
     - b994dd3 and the stage of this record
     - ECO reset_fill without the request gate on release 1.2's routed database, final, views and
       sign-off (gatesim fails in ``base_frame``)
     - +5.3
     - 0
     - +4.2
     - \-
     - 0
     - \-
     - eco_reset_fill.rst
   * - release_v13
     - f767783 (stage), 7a076b0 (sign-off)
     - releases 1.1 and 1.2 rebuilt from a clean clone, ECO reset_fill to GDS and views, SIGNOFF OPEN
       (rtl, two ``tool:`` rows)
     - +5.3
     - 0
     - +4.4
     - \-
     - 0
     - 10,164.6
     - release_v13.rst
   * - CI
     - cc900e5
     - ``.ci/run`` on a clean clone, after the release build (pass, 786 s)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - release_v13.rst
   * - release_all
     - 7283263
     - one ``make signoff`` on a clean clone: releases 1.1, 1.2 and 1.3 to GDS, views, sign-off and
       own checks (OPEN, PASS, OPEN; rtl ``tool:`` rows), figures as release 1.3's
     - +5.3
     - 0
     - +4.4
     - \-
     - 0
     - 10,164.6
     - release_all.rst
   * - release bars
     - 7a076b0 (1.2), 7283263 (1.3)
     - ``signoff run --release``: release 1.2 PASS (30 checks), release 1.3 FAIL on rtl
     - +6.0, +5.3
     - 0
     - +4.3, +4.4
     - \-
     - 0
     - \-
     - release_all.rst
   * - CI
     - 479af3a
     - ``.ci/run`` on a clean clone, beside the ``--release`` run (pass, 762 s)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - release_all.rst
   * - lowest_nan probes
     - 8965a23
     - the NaN test of either operand of ``lra_fp_product`` on bits 6:1 planted in scratch copies:
       the design's bench passes (16 of 16), ``lowest_nan`` fails (cycles 869 and 613)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - lowest_nan.rst
   * - CI
     - 8965a23
     - ``.ci/run`` on a clean clone, with the extra runs, beside the whole run's first stages (pass,
       650 s)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - lowest_nan.rst
   * - CI
     - e9c84db
     - ``.ci/run`` on a clean clone, nothing beside it (pass, 825 s)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - lowest_nan.rst
   * - release_all
     - 8965a23
     - one ``make signoff`` on a clean clone: releases 1.1, 1.2 and 1.3 to GDS, views, sign-off and
       own checks (OPEN 29, PASS 31, OPEN 30; rtl ``tool:`` rows; faults pass), figures as release
       1.3's
     - +5.3
     - 0
     - +4.4
     - \-
     - 0
     - 10,164.6
     - lowest_nan.rst
