Release run 2.3
===============

The steps of ``make signoff`` on a fresh clone of commit f5c34ea, with an
empty build folder and an empty home folder: every level laid out from the
RTL of the third freeze (``make layout-rdv_match layout-rdv_release``, then
``make layout-huesca_rdv record-pictures``), the sign-off command with
``--record`` on the two partitions side by side (``-j 4`` each, 37
minutes, the largest process of each at 4.5 and 8.1 GB), then on the top (``-j 8``, 24 minutes),
then ``make -k check-floorplan check-routing-huesca_rdv own-checks
flat-timing check-port-skew equiv-huesca_rdv``, ``make handoff`` and ``make
abstract-timing``. ``make signoff`` runs the same steps with the
partitions one after the other. The layouts took 11 minutes.

.. code-block:: text

   SIGNOFF OPEN rdv_match (not signed off): 20 passed; open: bench, coverage, mutants, gatesim, power, ir, goals
   SIGNOFF OPEN rdv_release (not signed off): 20 passed; open: bench, coverage, mutants, gatesim, power, ir
   SIGNOFF OPEN huesca_rdv (not signed off): 20 passed; open: bench, coverage, mutants, gatesim, power, ir, levels, goals
   floorplan check: 0 miss(es)          (each level placed, and the routed top)
   ok   utilization: 53.4% of the core (48278 of 90466 um2), target 54 +- 2
   scan shift rdv_match: PASS
   scan shift rdv_release: PASS
   scan shift huesca_rdv: PASS
   reset X check: PASS (8 of 8 runs pass)
   SLVT 39133 of 246686 cells without fill and taps: 15.86% (limit 28%)
   FAIL: huesca_rdv: the ir check ended open with 0 measured nets
   IR shares: FAIL
   flat timing: PASS    (func SS setup +27.4 ps, func FF hold +6.6 ps,
                         shift SS setup +5095.4 ps, shift FF hold +6.6 ps)
   equivalence of huesca_rdv: EQUIVALENT (exit 0)
   flat skew: PASS
   partition views against flat timing: PASS   (15 groups more than 10 ps harsher with the views)
   make handoff: 32 views in build/handoff

Every open item stands in ``signoff/pending``. Two runs of the locked top
testbench fail at every level, because every level's sign-off runs that
testbench: ``workload`` on throughput (957 against 990), and ``credit`` at
its two parts that rest on four charge requests. While they fail, the
command runs no coverage and no mutants, its gate-level runs of the two
fail, and power and static IR drop, which take their activity from
``workload``, measure nothing. So the project's IR shares check fails too.
The capacity goal (621 against 990), the two throughput goals and the
top's level check are open as before.

Repairs and their tests
-----------------------

Each test was run on the RTL of release 2.2 (commit ba5893c with the
counter patch of ECO 1 applied, as laid out in release 2.2) and on the RTL
of release 2.3, with ``make bench-faults`` and ``make bench-release``
pointed at the old sources.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Fault
     - Cause mended
     - Test, release 2.2 and release 2.3
   * - A base pushed into the full base queue
     - A full base queue held eager headers but not charge requests, which
       took the consumed write port in every cycle. Now neither lane charges
       while the queue is full, and the request is read again.
     - ``base_queue``: the assertion ``base_queue_overflow`` fires at 338 ns
       (and, with assertions off, 24 port errors: I to L lose their own
       base). Passes.
   * - Four peers without credit deadlock a fifth
     - The release had 4 charge requests for 8 park entries and got one back
       only with a cover. Now ``WAIT_ENTRIES`` equals ``PARK_ENTRIES`` (8),
       the release has 8 credits and an 8-entry request queue, and each
       peer asks for one head at a time.
     - ``credit_chain``: "deadlock: E's descriptor ... did not leave within
       3000 cycles". Passes. Release unit run ``parked``: "4 charge requests
       seen from 7 parked heads". Passes.
   * - Throughput under 990 with grants back after 0 to 400 cycles
     - Not mended (`sustained throughput for release 2.3
       <2026-12-27-throughput-2.3.rst>`_).
     - ``workload``: 957 and 957 on both.
   * - ``STATUS`` showing run 1 while it shows the core in reset
     - The ring copies of ``run``, the counters and the re-base flag were
       cleared one edge after the synchronized live level fell and were
       read unqualified. They are now gated by that level.
     - ``status_reset``: "core reset of 16 cycles at 0.20 ns: STATUS reads
       0001 at ring edge 3, with STATUS[1] at 0", 30 errors. Passes.

The counter bench of ECO 1, now a unit bench, passes its five runs on the
RTL and fails all five on the counters of release 2.1. The message model
with a remote that returns one peer's credit only after another peer's
post has left passes with a charge request for each park entry
(``messages_dependent``) and deadlocks with one fewer
(``cex_dependent_wait``). All 27 runs of the directed benches pass on
release 2.3 (``make directed-benches``).

What the run built
------------------

.. list-table:: Sign-off figures (ps, cells)
   :header-rows: 1

   * - Figure
     - ``rdv_match``
     - ``rdv_release``
     - ``huesca_rdv``
   * - verdict
     - OPEN
     - OPEN
     - OPEN
   * - setup at SS, mode ``func`` (release 2.2)
     - +72.6 (+72.6)
     - +54.0 (+61.5)
     - +19.1 (+66.7)
   * - hold at FF, worst of both modes (release 2.2)
     - +0.8 (+0.8)
     - +6.6 (+4.7)
     - +14.3 (+11.1)
   * - synthesized cells
     - 35,113
     - 52,001
     - 11,056
   * - placed cells, the sign-off command's count
     - 41,538
     - 62,557
     - 17,977
   * - spare groups, spare cells
     - 36, 468
     - 50, 650
     - 38, 494
   * - power
     - not measured
     - not measured
     - not measured

The match partition's RTL did not change, and its layout equals that of
release 2.2. The release partition grew by 1,302 synthesized cells, with its charge
request queue doubled to 8 entries, and lost 7.5 ps of setup. The top
lost 47.6 ps of setup. Its worst path at sign-off is ``hq_desc_valid`` into
the release partition, whose timing view asks 307.5 ps of setup at
``desc_in_valid``, and the credit unit's paths out of the consumed regfile
follow at +30.9 ps.

Flat timing
-----------

Flat timing passes in both modes at SS and FF. Setup at SS fell from +69.7
to +27.4 ps, on ``hq_desc_valid`` into ``desc_in_ready`` of the release's
allocator, the look-ahead of the descriptor channel's ready, behind a hold buffer and
the port buffer of the top (95 ps, both delay cells). Hold at FF rose from +5.6 to
+6.6 ps in both modes.

.. list-table:: Flat timing (ps), release run 2.3 against release run 2.2
   :header-rows: 1

   * - Mode, corner, check
     - Release 2.3
     - Release 2.2
   * - ``func`` SS setup
     - +27.4
     - +69.7
   * - ``func`` FF hold
     - +6.6
     - +5.6
   * - ``shift`` SS setup
     - +5,095.4
     - +5,170.3
   * - ``shift`` FF hold
     - +6.6
     - +5.6

Views against flat timing
-------------------------

``make abstract-timing`` (69 minutes, one session at a time, beside the
own checks) passes. No slack is negative and no view is more than 10 ps
kinder than flat timing. Fifteen groups read more than 10 ps harsher with
the views, all of them setup checks (eight in release run 2.2), the most
``u_match1`` into ``clk`` at SS (156.5 against 174.3 ps). The sensor's pins
read the same in both readings.

.. code-block:: text

   func   ss     u_match0   into    clk         setup        110.6      128.0      -17.4  *
   func   ss     u_match1   into    clk         setup        156.5      174.3      -17.8  *
   func   ss     u_match3   into    clk         setup        210.6      227.6      -17.0  *
   func   ss     u_sensor   cfg     ring_clk    hold         175.0      175.0       +0.0
   func   ff     u_sensor   cfg     ring_clk    hold          21.9       21.9       +0.0
   differences over 10 ps (*): 15
   partition views against flat timing: PASS

Not checked, and noticed
------------------------

- No coverage or mutant figure, no power and no IR drop were measured at
  any level, for the reason above. The last measured figures are those of
  release run 2.2.
- The partitions' sign-off runs were made side by side, where ``make
  signoff`` makes them one after the other. The machine had 26 GB or more
  available at each look during them.
- The ``credit`` run's isolation part printed 803 per thousand cycles of 800
  offered in its log, which the command does not take from a failing run.
- The match partition keeps +0.8 ps of hold at FF, as in release 2.2.
- The record check compared nothing in this run, since ``--record`` writes
  the figures; they are in ``runs/signoff.csv``.
- ``make signoff`` exits with status 0 while a level is OPEN, because the
  sign-off command exits 0 on that verdict. Its own checks then fail on the
  IR shares.
