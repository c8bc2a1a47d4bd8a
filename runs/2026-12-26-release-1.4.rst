Release run 1.4
===============

``make signoff``, ``make handoff`` and ``make -j4 abstract-timing`` on a
fresh clone of commit c230f22, with an empty build folder and an empty home
folder, as for the earlier releases. ``make signoff`` took 109 minutes on 15
cores and exited with status 0, ``make handoff`` copied 32 views, and
``make abstract-timing`` took 11 minutes.

.. code-block:: text

   SIGNOFF OPEN rdv_match (not signed off): 26 passed; open: goals
           fail bench_partition_match_permille: 196 (at least 990) [open: ...]
   SIGNOFF PASS rdv_release: 26 passed
   SIGNOFF OPEN huesca_rdv (not signed off): 26 passed; open: levels, goals
           fail rdv_match: build/signoff/rdv_match/report.json says OPEN [open: listed at the block's level]
   floorplan check: 0 miss(es)          (each level, and the routed top)
   ok   utilization: 54.8% of the core (39466 of 72033 um2), target 54 +- 2
   scan shift rdv_match: PASS
   scan shift rdv_release: PASS
   scan shift huesca_rdv: PASS
   reset X check: PASS (8 of 8 runs pass)
   SLVT 5284 of 175596 cells without fill and taps: 3.01% (limit 28%)
   VDD in all, rdv_release and huesca_rdv: 2.458% (at most 3.0%)
   flat timing: PASS    (func SS setup +66.3 ps, func FF hold +5.1 ps,
                         shift SS setup +5193.8 ps, shift FF hold +5.1 ps)
   flat skew: PASS
   partition views against flat timing: PASS

What changed since release 1.3
------------------------------

The RTL, the constraints and the flow are those of release 1.3 (commit
82afe83). The later commits changed the three benches (checks for the
surviving mutants of release run 1.3), the documents and the pending list.
The final DEF of every level is byte for byte the one of release run 1.3, and
every timing, power, area and drop figure came out the same.

The pending row of the capacity miss was a row of the project's own
(``partition-capacity``), so the sign-off command did not take it for its
goal and gave SIGNOFF FAIL at the match partition and the top. The row is now
keyed to the goal at the two levels that carry it
(``rdv_match:goals:bench_partition_match_permille`` and the same at
``huesca_rdv``). Both levels now read SIGNOFF OPEN: every check passes but the
goal, which stays open with its reason. The top's level check is open with it,
because the match partition's run is open. Neither is signed off.

A first clean run at commit 15dec04 used one row for both levels
(``*:goals:bench_partition_match_permille``). It gave SIGNOFF OPEN at the
match partition and SIGNOFF FAIL at the release partition, whose goals check
failed with::

   fail pending/bench_partition_match_permille: nothing fails under the pending row *:goals:bench_partition_match_permille: remove the row

The release carries no such goal, so the row named a level where nothing
fails. That run was stopped during the top's sign-off run, and commit c230f22
names the two levels.

Results
-------

.. list-table:: Sign-off figures (ps, cells), all equal to release run 1.3
   :header-rows: 1

   * - Figure
     - ``rdv_match``
     - ``rdv_release``
     - ``huesca_rdv``
   * - verdict
     - OPEN (capacity goal)
     - PASS
     - OPEN (capacity goal, level check)
   * - setup at SS, mode ``func``
     - +66.9
     - +74.2
     - +58.8
   * - hold at FF, both modes
     - +8.8
     - +4.6
     - +11.9
   * - synthesized cells
     - 22,751
     - 50,877
     - 10,177
   * - placed cells
     - 24,836
     - 61,576
     - 14,676
   * - power (mW)
     - 21.3
     - 30.7
     - 134.5
   * - mutants caught, all and control
     - 30/30, 20/20
     - 29/30, 20/20
     - 29/30, 20/20
   * - mutants caught by the top bench alone
     - 90.0%, 75.0%
     - 86.7%, 85.0%
     - 
   * - ``bench_isolation_release_permille``
     - 804
     - 804
     - 804

The figures of the benches are those of release run 1.3 but one: the
isolation run gives 804 (was 799) since commit 2ba4c1e changed its bench.
At a release the sign-off command counts a partition's mutants with the top
bench alone, without the partition's unit bench. Both partitions are over
the bars of 85% and 70% there as well.

The mutants left are release survivor 21 (a bit of the arbiter's running OR
that its one-hot pick always leaves 0) and top survivor 32 (a constant bit
of an unmatched rendezvous header's entry whose upper data bits are never
read). Neither changes anything at the ports.

``make abstract-timing`` passes with the figures of release 1.3. Three
groups read more than 10 ps harsher with the views, all setup at SS
(``hq_desc`` into the release 59.0 against 70.6 ps, ``scan_in`` into
``u_match2`` and into the release).

Not checked, and noticed
------------------------

- The ``scan_in[6]`` hold path at FF in mode ``shift`` was not timed again in
  a session of its own. Its +8.5 ps in flat timing are from release run 1.3,
  on the same layouts.
- The top's hold repair still works in mode ``func`` only, and the release's
  own hold at FF is still +4.6 ps, as in release 1.3.
- ``make signoff`` now exits with status 0 while two levels are OPEN,
  because the sign-off command exits 0 on that verdict. The README's status
  and this record give the verdicts.
