ci-1: make test side by side
============================

``.ci/run`` calls ``make test``, whose seven steps ran one after the other.
On a clean clone of commit 19a2dae with an empty home and an empty build
folder, ``make test`` passed in 1,538 s (25 min 38 s). The mutant proofs
(449 s, 445 s of it the proof ``cfg_crossing_early_release``) and the two
benches with coverage and mutants (358 s for the top, 203 s for the
partition) took two thirds of it. Nothing in the steps depends on another
step except the flow, whose placed partition and synthesized top feed the
early sign-off runs.

The change
----------

``make test`` now runs the steps in five make jobs (``make -j5
--output-sync=target --keep-going test``), the mutant proofs and the top's
bench first. The steps no longer call make recursively. The proofs, the
floorplan checks and the bad-input tests are prerequisites of their steps,
so one make builds the cell lists, both netlists and the placed partition
once for every step that reads them. The two benches and the two early runs
are steps of their own, each with its own ``--out`` folder under
``build/ci``, since a sign-off run empties its folder first. Every thread
count is pinned, as the table shows.

========================================  ====================================
Step                                      Cores
========================================  ====================================
Bench, coverage, mutants, ``olc_top``     ``signoff run ... -j 4``
Bench, coverage, mutants, ``olc_chan``    ``signoff run ... -j 3``
Mutant proofs and their changed copies    one proof at a time (``FORMAL_JOBS``)
Global placement                          one thread (``THREADS``)
``signoff run --early``, each level       ``-j 1``
Every other step                          one
========================================  ====================================

With five jobs CI is planned at ten cores. The proofs now start with the
longest time-out first (``tests/formal/equiv.py``), so the long proof no
longer waits behind the four short ones. Each step's output is held until the
step ends and is then printed as one block, each line stamped with the time
of day. The bad-input cases print as they run, because their recipe calls
make. A failing step stops none of the others, and make then exits with an
error, which ``.ci/run`` returns after printing the total time. A short make
with ``SIGNOFF=false`` showed both benches failing, the model tests passing
and exit status 2.

The counts were compared before they were pinned. Global placement of the
partition wrote the same log (apart from the thread count) with one, two,
four and eight threads, in 201, 193, 146 and 142 s, measured at different
loads. A bench run with ``-j 4`` drew the same 51 and 50 mutants as one with
the default cores and gave the same verdicts. Six of the partition's mutants
were caught by a failing run there and by a hang in the default run, which
counts the same, and the figures differed only in ``rtl_simulation_s``.

Times
-----

The run before had the steps in sequence. The run after was on commit
19a2dae plus the uncommitted changes to ``.ci/run``, ``flow/ci.mk`` and
``tests/formal/equiv.py``, again on a clean clone with an empty home. Its
steps are given as start and end in minutes from the start of ``make test``.
These are its last lines, the proof's path cut short::

    10:10:22 equiv: cfg_crossing_early_release: proved equal in 466 s, as expected (0 gated flops, 199 cut pins; ...)
    10:14:25 test-bench-chan: 745.10 s
    10:15:08 test-early-chan: 108.35 s
    10:18:19 test-bench-top: 978.59 s
    10:18:19 test: 7 passed, 0 failed
    make test: exit 0 after 979 s

=============================================  ========  =================
Step                                           Before    After
=============================================  ========  =================
Model unit tests and replay vectors            6 s       5:00 to 5:13
Cell-list test                                 6 s       5:13 to 5:27
Bench, coverage, mutants, ``olc_chan``         203 s     0:00 to 12:25
Bench, coverage, mutants, ``olc_top``          358 s     0:00 to 16:19
Mutant proofs (5)                              449 s     0:00 to 8:22
Proofs on changed copies (7)                   92 s      0:00 to 7:30
Cell lists, synthesis, netlist audit           55 s      0:00 to 7:23
Outline, floorplan, scan, power grid           11 s      7:15 to 7:47
Global placement of ``olc_chan``               142 s     7:47 to 11:19
Floorplan and scan check, its self-test        7 s       0:09, 11:24
``signoff run --early``, ``olc_chan``          28 s      11:20 to 13:08
``signoff run --early``, ``olc_top``           24 s      7:23 to 8:59
Own checks on bad inputs (133 cases)           111 s     0:09 to 3:47
Scan shift self-test                           6 s       3:47 to 3:53
Four-state self-test                           40 s      3:53 to 5:00
``make test``                                  1,538 s   979 s (16 min 19 s)
=============================================  ========  =================

The self-test of the floorplan check ran at 0:09 and the check itself at
11:24. The cell lists were written by 0:07, but synthesis waited for a
free job until 5:27 and ran from 5:27 to 7:09, the audit ending at 7:23.

Machine load
------------

Other OpenROAD runs shared the machine in both runs, and during the run
after two detailed routes at eight threads each were among them. During the
run before, the one-minute load
averaged 7.9 (2.4 to 15.0), CI included. During the run after, all 15 cores
were busy throughout and the load averaged 25.1 (19.7 to 28.7). CI used
5,336 s of processor time in 980 s, 5.4 cores on average. Sampled every 5 s,
it had 6.2 threads runnable on average, and more than 10 in 21 of 232
samples, 11 to 14 in the first minute while both benches build their models
and the proofs elaborate.

Three more runs under the same load passed in 1,015 s (benches at four and
two cores, proofs two at a time, placement on two threads), 1,079 s and
1,087 s (the pinning above, proofs in file order).

Where the time goes
-------------------

On the saturated machine a single-threaded step gets about half a core.
The top's bench is the longest branch, 979 s at four cores, most of it the
mutants, which follow the bench and coverage at 270 s (the run printed
``PASS  mutants  2 of 2 items passed, 976 s``). The long proof is next, 466 s in the run after, and 399, 577 and 906 s in the
other three. Neither can be split further from the project's side, so CI on
a machine this busy stays near 16 to 18 minutes.

What was not measured
---------------------

No run after was made on a machine as lightly loaded as the run before, and
no run before on the saturated machine. The run after had about three times
the load, so the table does not show what the change gives on an idle
machine. CI was run only on this machine, never on
the CI host. The failure path was shown with a short make, not with a full
``.ci/run`` in which one branch fails. The flow's own stage checks on bad
inputs (``make flow-check-test``) are not part of ``make test``, before or
after, because they need the partition's abstract from a routed build.

Later measurements
------------------

Three more clean clones ran ``.ci/run`` with an empty home after the change
was committed. At commit 781d18f it passed in 1,342 s, while two ECO rounds of
eight threads each, two runs of the tree step and a metal-only trial kept
the load at 25 to 30. At commit
527940d, which adds the credit link test to ``make test``, it passed in
752 s, with two runs of the tree step beside it. At commit d049bef, on a
machine with no other run, it passed in 710 s. The top's bench with its
mutants was the last step to end in all three (1,342 s, 751 s and 709 s).


At commit 7fcce5a, the record of release 1.3, a clean clone passed in
780 s (17:58 to 18:11 UTC, 27 December), with the top's metal-only trial
being signed off beside it at six cores; the top's bench with its mutants
ended last again (779 s).

At commit cd2a219, which adds the residual latency test and its self-test
to ``make test`` and the extended scan links cases, a clean clone passed in
808 s (23:18 to 23:32 UTC, 27 December), with a run of the partition's tree step at eight threads beside it for three minutes; the
top's bench with its mutants ended last (807 s).

At commit 11cf08c, the record of release 1.4, a clean clone passed in
771 s of ``make test`` (12 min 52 s for the whole of ``.ci/run``, 04:23
to 04:36 UTC, 28 December) with no other run on the machine; the top's
bench with its mutants ended last (750 s).
