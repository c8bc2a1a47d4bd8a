Release run 2.2
===============

``make signoff``, ``make handoff`` and ``make -j4 abstract-timing`` on a
fresh clone of commit 9263310, with an empty build folder and an empty home
folder, as for the earlier releases. ``make signoff`` rebuilt release 2.1 at
every level from the frozen RTL and scripts, applied ECO 1 to its routed
top, and ran the sign-off command on the three levels and on the ECO's
configuration, then the project's own checks, the ECO's checks and flat
timing before and after the ECO. ``make
signoff`` took 237 minutes on 15 cores and exited with status 0. It ran
beside a continuous integration run for its first 23 minutes, and beside
flat timing sessions started by hand near its end (see below). ``make
handoff`` rebuilt no layout and copied 32 views, with the top of ECO 1.
``make abstract-timing`` was run once by hand beside the release run, one
session at a time into ``build/abstract_pre``, and the run's own ``-j4``
call was stopped, because its four flat readings at about 14 GB each would
not have fitted in memory.

.. code-block:: text

   SIGNOFF OPEN rdv_match (not signed off): 26 passed; open: goals
   SIGNOFF PASS rdv_release: 26 passed
   SIGNOFF OPEN huesca_rdv (not signed off): 26 passed; open: levels, goals
   SIGNOFF OPEN huesca_rdv_eco1 (not signed off): 27 passed; open: levels, goals
   floorplan check: 0 miss(es)          (each level placed, and the routed top)
   ok   utilization: 53.0% of the core (47975 of 90466 um2), target 54 +- 2
   scan shift rdv_match: PASS           (one chain of 6,479 flops)
   scan shift rdv_release: PASS         (two chains of 6,898)
   scan shift huesca_rdv: PASS          (eight chains)
   reset X check: PASS (8 of 8 runs pass)
   SLVT 39910 of 244776 cells without fill and taps: 16.30% (limit 28%)
   VDD in all, rdv_release and huesca_rdv: 2.007% (at most 3.0%)
   flat timing: PASS    (func SS setup +69.7 ps, func FF hold +5.6 ps,
                         shift SS setup +5170.3 ps, shift FF hold +5.6 ps)
   flat skew: PASS
   equivalence of huesca_rdv_eco1: EQUIVALENT (exit 0)
   directed bench: every run passes
   directed bench: every run fails on the frozen RTL
   every mutant is killed
   flat timing of ECO 1: PASS   (func SS setup +70.0 ps, func FF hold +5.6 ps,
                                 shift SS setup +5170.0 ps, shift FF hold +5.6 ps)

The open items are the capacity goal at ``rdv_match``, ``huesca_rdv`` and
``huesca_rdv_eco1`` (``bench_partition_match_permille`` 621 against 990),
and the level check of the two tops, which stays open while the match
partition is. Each stands in ``signoff/pending``. The die area goal, now at
the outline of release 2.0, passes at 92,222 um2 (at most 92,225).

What the run built
------------------

.. list-table:: Sign-off figures (ps, cells, um2, mW)
   :header-rows: 1

   * - Figure
     - ``rdv_match``
     - ``rdv_release``
     - ``huesca_rdv``
     - ``huesca_rdv_eco1``
   * - verdict
     - OPEN (capacity goal)
     - PASS
     - OPEN (capacity goal, level check)
     - OPEN (capacity goal, level check)
   * - setup at SS, mode ``func``
     - +72.6
     - +61.5
     - +66.7
     - +66.9
   * - hold at FF, worst of both modes
     - +0.8
     - +4.7
     - +11.1
     - +11.1
   * - synthesized cells
     - 35,113
     - 50,699
     - 10,283
     - 10,196 (patched RTL)
   * - placed cells, the sign-off command's count
     - 41,538
     - 61,593
     - 17,031
     - 17,031
   * - spare groups, spare cells
     - 36, 468
     - 48, 624
     - 41, 533
     - 41, 533 (69 in use)
   * - power
     - 24.6
     - 30.9
     - 148.4
     - 148.4
   * - mutants caught, all and control
     - 28/30, 20/20
     - 29/30, 20/20
     - 29/30, 18/20
     - 29/30, 18/20
   * - frozen check
     -
     -
     -
     - PASS: 0 cells added, removed, resized or moved, 165 nets routed again

Against release run 2.0 the match partition lost 9.4 ps of setup and 6.6 ps
of hold, the release 0.4 and 2.2 ps, and the top gained 20.1 ps of setup
and 0.3 ps of hold (the spare cells record gives the causes). The bench
figures are unchanged: ``partition_match_permille`` 621 and 112 in random
order, the isolation run 799, the workload and latency runs 999, 1000 and
10, on the frozen RTL and on the patched one alike.

ECO 1
-----

ECO 1 took 69 spare gates from 12 of the top's 41 groups and changed the
pins of 161 nets. The sign-off command's equivalence check and the
equivalence checker both proved the ECO's routed netlist equal to the
patched RTL, every run of the locked testbench passed on it (gatesim), and
the frozen check found no change of ports, pins, outline, placement, base
layers, clock tree or the M8 and M9 wiring. Its directed bench passed on the
patched RTL, failed on the frozen RTL in every run, and caught all 17
mutants of the changed lines. The ECO record (ECO 1, saturating event
counters) gives the spares, nets and layers.

.. list-table:: Timing before and after ECO 1 (ps)
   :header-rows: 1

   * - Figure
     - routed top of release 2.1
     - ECO's top, release 2.2
   * - setup at SS, the top's own paths
     - +66.7
     - +66.9
   * - hold at FF, worst of both modes
     - +11.1
     - +11.1
   * - flat, setup at SS, mode ``func``
     - +69.7
     - +70.0
   * - flat, hold at FF, modes ``func`` and ``shift``
     - +5.6, +5.6
     - +5.6, +5.6

Views against flat timing
-------------------------

``make abstract-timing`` (83 minutes, one session at a time) passes. No
slack is negative and no view is more than 10 ps kinder than flat timing.
Eight groups read more than 10 ps harsher with the views, all setup at SS,
the most ``u_core_reset_delay`` into ``u_match3`` (249.1 against 265.3 ps).
The sensor's pins read the same in both readings.

.. code-block:: text

   func   ss     u_match3   into    clk         setup        249.1      265.3      -16.2  *
   func   ss     u_release  into    clk         setup         67.6       78.0      -10.4  *
   partition views against flat timing: PASS

Not checked, and noticed
------------------------

- The flat timing session of mode ``func`` at SS was killed by the kernel
  when memory ran out, because four more flat sessions of ECO 1 had been
  started beside the run by hand to read its figures early. Each session
  takes about 14 GB. The session was run again with the same inputs
  (``make build/flat/timing_func_ss.status``) before the run's summary read
  it, and passed. The hand-started sessions of ECO 1 at FF gave the same
  figures as the run's own.
- The match partition keeps +0.8 ps of hold at FF, on the input path from
  ``grant_tag[6]``, whose minimum delay is the nearest placement's budget.
  Flat timing, which reads it with the real arrivals, passes at +5.6 ps.
- The SLVT share rose to 16.30% (11.60% in release 2.0), mostly in the
  match partition; the cause was not traced.
- The record check compared nothing in this run, since ``--record`` writes
  the figures; they are in ``runs/signoff.csv``.
- No ``--release`` run was made, and the partitions' mutants by the top
  testbench alone stay under the release bars, as in release 2.0.
- ``make signoff`` exits with status 0 while three configurations are OPEN,
  because the sign-off command exits 0 on that verdict.
