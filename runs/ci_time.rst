CI with its targets side by side
================================

``make ci`` used to run its seven targets one after another, so the function checks (about six
minutes) came on top of the flow chain. The Makefile now starts the flow chain and the function
checks together under ``make -j 7``, and ``early`` and ``check-floorplan`` together once the
placed database is there. The function checks run at ``nice 5`` on 2 (unit benches), 2 (bench),
3 (mutants; 8 until the change below) and 3 (coverage) cores. Synthesis is on one core for most of its run, and at equal
priority the checks slowed its Yosys run from 3:08 to 5:40 in a trial. The flow keeps
``FLOW_THREADS`` = 8, which its stage records hold.

ORFS synthesis is now called once for each goal. Under ``make -j`` the one call with
``do-yosys-canonicalize do-yosys`` started both goals together. The netlist is the same as before
apart from its source paths.

Every figure below comes from this machine (15 cores) while a full flow of the project (8 threads)
and other jobs ran beside it. The load average stood between 2 and 18.

Times
-----

Each target was timed alone with ``/usr/bin/time``, in order, from an empty build folder in a clone
of 62681fc. The whole ``.ci/run`` was then timed on a clean clone of 62681fc with this change, from
an empty build folder, as ``env -i PATH=$PATH HOME=$(mktemp -d) ./.ci/run``.

======================================= ============ =================================
Target                                  Alone (s)    In the whole run
======================================= ============ =================================
``test-model``                          0.4          done by 0:04
``test-unit``                           61.3         done by 4:00 (all function checks)
``bench``                               29.7         53 s by its own report
``mutants``                             209.8        239 s by its own report
``coverage``                            41.8         54 s by its own report
synthesis                               195.8        0:00 to 3:43
floorplan                               109.7        3:43 to 5:44
placement and scan stitching            2,419.7      5:44 to 41:27
``early``                               163.2        41:27 to 43:28
``check-floorplan``                     110.8        beside ``early``
Sum of the targets, and whole run       3,342.5      2,608.5
======================================= ============ =================================

Global placement alone took 2,021 s of the placement stage alone, and 1,886 s in the whole run.
Placement repeats the earlier result, as it must at a fixed thread count::

    worst slack max 0.5
    worst slack min -15.6
    tns max 0.0
    Design area 17502 um^2 52% utilization.
    Chain lengths: 929 928 929 929 929 928 929 929 929 928 929 929

A failing target still fails CI. In a scratch copy with a ``false`` added to ``test-model`` and
synthesis already built, ``make ci`` printed ``Waiting for unfinished jobs``, let the floorplan and
the running checks end, started no placement and exited with status 2 after 251 s. An earlier form
ran the function checks in a sub-make of their own, which reported the failure only when its last
check ended, so placement had started by then. All targets are now in one make.

What could not be made faster
-----------------------------

- Placement sets the CI time. Timing-driven global placement runs on little more than one core
  for most of its 31 to 34 minutes here (20 minutes in the rebuild of 9182586, below), and its
  script, settings and thread count are part of the flow's records, so they were left alone. Earlier CI runs put the whole run at 1,698 s, so the
  placement time moves a good deal with the load beside it.
- ``early`` took 164.8 s with ``-j 6`` against 163.2 s without, so it keeps the default.
- ``check-floorplan`` runs on one thread for 111 s, all of it beside ``early``.

Where placement spends its time
-------------------------------

The placement log of the rebuild of 9182586 (``runs/rebuild.rst``) was sampled every 15 s. The
stage took 20 minutes there, from 22:33 to 22:53 UTC, with two synthesis runs, three rtl checks
and the copy below beside it, and gave the figures above again (+0.5 ps, 17,502 um2). Global placement stops twice for
its timing-driven step, at overflow 0.63 and 0.19 (``GPL-0100``). Each step runs repair_design and
then a pass that removes and reinserts buffers pin by pin (its CPU use was not measured):

=========================================== ============ =====================================
Part                                        Time         Log
=========================================== ============ =====================================
initial and Nesterov placement to 0.63      about 1 min  ``GPL-0005`` to iteration 180
first timing-driven step                    10 min 30 s  repair_design, then 61,268 pins at about
                                                         6,100 pins in 1.5 min; 9,392 buffers out,
                                                         2,233 in
Nesterov placement with routability to 0.19 2 min 30 s   ``GPL-0038`` to iteration 2314
second timing-driven step                   2 min 30 s   ``GPL-0100`` iteration 2/2, to
                                                         ``GPL-1001`` at iteration 2385
port buffers, repair, legalization, reports 3 min        ``RSZ-0038``, ``Design area``
=========================================== ============ =====================================

A copy of the stage with ``-keep_resize_below_overflow 0``, so that each timing-driven step is
virtual, was started beside it on the same floorplan in a scratch folder. It ran the same buffer
pass at the same pace (36,600 pins after 12 minutes) and was stopped there: the option does not
remove the pass, and it would change the placement. The step can be cut only by a setting that
changes the placement that every later stage starts from, so that is left to a run that repeats
the whole flow.

Mutants on three cores
----------------------

``.ci/run`` on a clean clone of 9182586 (``env -i PATH=$PATH HOME=$(mktemp -d) ./.ci/run``) failed
after 117 s, while the rebuild's detailed route ran beside it on 8 threads::

    ERROR mutants      0 of 1 items passed, 55 s
            error run: the bench did not start: prlimit: failed to execute .../build/signoff/mutants/mutants/bench1/test=mid_fill.sh: Text file busy

The sign-off's own runner wrote that bench script and could not start it, which is a race inside
the tool, not a result of the bench; the same target passed at 8 jobs in the CI runs of 3c70ee0 and 9182586.
CI now gives the mutants 3 jobs, so that fewer of the runner's starts overlap; that this lowers
the chance of the race is reasoned, not measured. At 3 jobs, in the same conditions (a clean clone
with the change, the detailed route beside it), ``mutants`` passed in 270 s, 2 of 2 items, and
ended long before placement. That whole ``.ci/run`` passed in 1,863 s: synthesis and floorplan
took 4 min 35 s, placement 25 min with the route beside it, and scan, ``early`` and
``check-floorplan`` the last minute and a half.

``.ci/run`` on a clean clone of a4ab444 then passed in 1,655 s with nothing else running: synthesis
and floorplan to 3 min 22 s, placement 22 min 31 s, and scan, ``early`` and ``check-floorplan``
the last 6 min 10 s; ``mutants`` passed in 239 s on its 3 jobs.

CI placement without the timing-driven steps
--------------------------------------------

The two checks that CI runs on the placed database judge no slack: ``early`` runs lock, sdc,
constrained, exceptions and the tap rule with ideal clocks (``signoff help early``), and
``check-floorplan`` holds the outline, utilization, SRAM columns, pins and scan chains to their
targets. The timing-driven steps of placement, which took 20 of CI's 27 minutes, change none of
what they judge but the exact cells and places. CI now places with ``FLOW_PLACE_TIMING=0``
(eb9395d): global placement without ``-timing_driven`` and no ``repair_timing -setup``; port
buffers, tie cells, ``repair_design``, legalization, the checks of the placement script and scan
stitching stay. The setting is part of the placement stage's record, so a database placed with it
is never taken for the product's, and ``make place`` and ``make signoff`` keep both steps. No check
is left out of CI.

Trials on the floorplan database of the second clean build of 3916d14 (the same synthesized
netlist and floorplan), each placement on 8 threads with the sign-off's rtl runs beside it:

=================================================== =========== =========== ==================
Placement                                           Time        Setup WNS   Area, utilization
=================================================== =========== =========== ==================
product (rebuild of 9182586, ``runs/rebuild.rst``)  20 min      +0.5 ps     17,502 um2, 52%
no ``-timing_driven``, with setup repair            19 min 43 s +1.3 ps     17,832 um2, 53%
no ``-timing_driven``, no setup repair (CI)         8 min 1 s   -195.6 ps   17,824 um2, 53%
=================================================== =========== =========== ==================

Without the timing-driven placement the setup repair starts from -198 ps on 1,208 endpoints and
takes the time back, so both steps are left out. Global placement alone takes about 1.5 minutes and
``repair_design`` about 6.5. On the CI placement, ``check-floorplan`` met all targets (core
utilization 52.8%, 11,145 scan flops, chains of 928 and 929) and ``early`` passed the same 47 items
as on the placement of the CI run of a4ab444 (lock, 2 placement, 21 sdc, 19 constrained and 3
exceptions items), with 59,041 timed endpoints against 59,045 there.

``.ci/run`` on a clean clone of eb9395d (``env -i PATH=$PATH HOME=$(mktemp -d) ./.ci/run``) passed
in 763 s, while the release run of eb9395d (``runs/release_v1.rst``) went through synthesis,
floorplan and placement beside it on 8 threads:

======================================= ======================================
Part                                    In the whole run
======================================= ======================================
synthesis                               0:00 to 1:54
floorplan                               1:54 to 3:13
placement (CI setting)                  3:13 to 11:20
scan stitching                          11:20 to 11:26
``early`` and ``check-floorplan``       11:26 to 12:43
function checks                         done by 4:06 (``mutants`` 245 s on 3 jobs)
======================================= ======================================

Its placed database is byte for byte the one of the trial above.

``.ci/run`` on a clean clone of 10fad0c, with nothing else running, passed in 743 s: synthesis to
2:01, floorplan to 3:20, placement to 10:59, scan stitching to 11:06, ``early`` and
``check-floorplan`` to 12:23; the function checks were done by 4:04 (``mutants`` on 3 jobs). Its
placed database is again the same as the trial's.

Not run
-------

- A whole ``.ci/run`` without this change was not timed again. Its time is near the sum of the
  targets alone, because it ran them one after another.
- The whole run above used the sub-make form, with the same priorities, job counts and cores. The
  one-make form was checked by ``make -n ci`` and by the failing trial, but no whole ``.ci/run``
  was timed on it.
- Before eb9395d the 20 minutes that CI aims at were not reached: 1,655 s on an idle machine
  (a4ab444). Since eb9395d CI's placement is not the product's, so CI no longer shows that the
  product's placement script runs through; ``make signoff`` does.
