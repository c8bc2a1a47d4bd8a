====
Runs
====

Each run that decided something has a record here, failed ones too. Flow
runs are ``make layout-<level>`` from the named commit. Sign-off runs are the
sign-off command on that layout, whole unless the record says otherwise, and
their main figures are kept by the command in ``signoff.csv``. Slack is the
worst over the corners and modes of the run (setup at SS, hold at FF), in ps.
Area is the die area. The last run that rebuilt every level from a clean checkout is
`release run 2.6 <2026-12-28-release-2.6.rst>`_. The placed designs are in `Placement of the three
levels <placement.rst>`_.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - Setup WNS / TNS (ps)
     - Hold worst (ps)
     - GRT overflow
     - DRC
     - Die (um)
     - Verdict
   * - flow 1
     - all three
     - c7d4407
     - GDS
     - 0 / 0 (match +68.6, release +55.0, top +60.9)
     - +9.2, +6.9, +8.1
     - 1, 6, 2 tracks
     - 0 router markers
     - 91.26 x 88.29, 152.98 x 119.07, 606.15 x 121.23
     - flow only
   * - `rdv_match sign-off 1 <2026-12-25-rdv_match-signoff-1.rst>`_
     - rdv_match
     - c7d4407
     - whole run
     - 0 / 0 (+79.3)
     - +6.2
     - 1 track
     - 0
     - 91.26 x 88.29
     - FAIL: gatesim, coverage, mutants, record
   * - `rdv_release sign-off 1 <2026-12-25-rdv_release-signoff-1.rst>`_
     - rdv_release
     - a4428c2
     - whole run
     - 0 / 0 (+60.2)
     - +6.4
     - 6 tracks
     - 0
     - 152.98 x 119.07
     - FAIL: structure
   * - `huesca_rdv sign-off 1 <2026-12-25-huesca_rdv-signoff-1.rst>`_
     - huesca_rdv
     - ca9bf4d
     - whole run
     - 0 / 0 (+93.1)
     - +11.9
     - 2 tracks
     - 142
     - 606.15 x 121.23
     - FAIL: structure, crossings, electrical, ir, drc, levels
   * - `rdv_release sign-off 2 <2026-12-25-rdv_release-signoff-2.rst>`_
     - rdv_release
     - 705eaeb
     - whole run
     - 0 / 0 (+65.7)
     - +8.0
     - 1 track
     - 0
     - 161.08 x 113.13
     - PASS
   * - `rdv_match sign-off 2 <2026-12-25-rdv_match-signoff-2.rst>`_
     - rdv_match
     - b0048dd
     - whole run
     - 0 / 0 (+79.3)
     - +6.2
     - 1 track
     - 0
     - 91.26 x 88.29
     - PASS
   * - `huesca_rdv sign-off 2 <2026-12-25-huesca_rdv-signoff-2.rst>`_
     - huesca_rdv
     - 533d953
     - whole run
     - 0 / 0 (+75.8)
     - +14.0
     - 1 track
     - 0
     - 607.14 x 121.23
     - PASS
   * - `flat timing 1 <2026-12-25-flat-timing-1.rst>`_
     - all, flat
     - 533d953
     - sign-off layouts
     - 0 / 0 (+76.4)
     - +8.0
     - 
     - 
     - 
     - PASS

   * - `rdv_match sign-off 3 <2026-12-25-signoff-3.rst>`_
     - rdv_match
     - dd7e828
     - whole run
     - 0 / 0 (+74.0)
     - +9.7
     -
     - 0
     - 91.26 x 88.29
     - FAIL: goals (capacity 196)
   * - `huesca_rdv sign-off 3 <2026-12-25-signoff-3.rst>`_
     - huesca_rdv
     - dd7e828, match RTL edited during the run
     - whole run
     - 0 / 0 (+55.2)
     - +5.5
     -
     - 0
     - 607.14 x 121.23
     - FAIL: electrical (scan enable slew), mutants, levels, goals
   * - `capacity attempts <2026-12-25-capacity.rst>`_
     - rdv_match, RTL
     - 61e51fe and copies
     - bench ``capacity``
     -
     -
     -
     -
     -
     - 196 as built; attempts 264, 544, 627; goal 990
   * - `release run 1.0 <2026-12-25-release-1.0.rst>`_
     - all three, clean checkout
     - 432aec3
     - whole runs, own checks, flat timing
     - 0 / 0 (match +63.5, release +65.7, top +87.9; flat +63.5)
     - +4.4, +8.0, +13.9; flat +8.0
     -
     - 0
     - 607.14 x 121.23
     - FAIL: capacity goal at match and top (and the top's level check); release PASS; own checks PASS

   * - `views against flat timing 1.0 <2026-12-25-abstract-timing.rst>`_
     - huesca_rdv, views and flat
     - 432aec3
     - release 1.0 layouts
     -
     -
     -
     -
     -
     - FAIL: reset bounds of mode shift, views up to 215.5 ps kinder
   * - `release run 1.1, first tries <2026-12-25-release-1.1.rst>`_
     - all three, clean checkout
     - 08e9d2e, 688a654, 7804ec2
     - whole runs, stopped
     -
     - top -4.6 at 7804ec2
     -
     -
     -
     - FAIL: top sdc (08e9d2e); goals only (688a654); top hold (7804ec2)
   * - `release run 1.1 <2026-12-25-release-1.1.rst>`_
     - all three, clean checkout
     - 6eec56f
     - whole runs, own checks, flat timing
     - 0 / 0 (match +65.7, release +65.7, top +50.8; flat +65.7)
     - +6.0, +8.0, +13.4; flat +2.2
     -
     - 0
     - 607.14 x 121.23
     - FAIL: capacity goal at match and top (and the top's level check); release PASS; own checks PASS
   * - `views against flat timing 1.1 <2026-12-25-abstract-timing-1.1.rst>`_
     - huesca_rdv, views and flat
     - 6eec56f
     - release 1.1 layouts
     -
     -
     -
     -
     -
     - FAIL: 15 port paths, views 10.1 to 14.6 ps kinder (port budgets' reference register); reset bounds now harder with the views

   * - `release run 1.2, first try <2026-12-25-release-1.2.rst>`_
     - all three, clean checkout
     - e7def12
     - whole runs, stopped during port skew
     - 0 / 0 (match +66.9, release +64.0, top +51.9; flat +67.0)
     - +8.8, +8.0, +12.9; flat +8.0
     -
     - 0
     - 607.14 x 121.23
     - FAIL: capacity goal at match and top (and the top's level check); release PASS; floorplan check of the release (west descriptor SRAM's logic 2.8 um inside its face)
   * - `release run 1.2 <2026-12-25-release-1.2.rst>`_
     - all three, clean checkout
     - 3979776
     - whole runs, own checks, flat timing
     - 0 / 0 (match +66.9, release +74.2, top +54.5; flat +66.5)
     - +8.8, +4.6, +13.4 (top +5.3 in mode shift); flat +5.1, shift -0.9
     -
     - 0
     - 607.14 x 121.23
     - FAIL: capacity goal at match and top (and the top's level check); flat timing (shift FF hold -0.9 ps); release PASS; other own checks PASS
   * - `views against flat timing 1.2 <2026-12-25-abstract-timing-1.2.rst>`_
     - huesca_rdv, views and flat
     - 3979776
     - release 1.2 layouts
     -
     -
     -
     -
     -
     - FAIL: 8 port path groups, views 10.6 to 15.5 ps kinder (port budgets' reference register)

   * - top on the partitions' mean clock (working copy)
     - huesca_rdv
     - 82afe83 (before commit)
     - GDS, whole top sign-off run, flat timing, views against flat timing
     - 0 / 0 (top +58.8; flat +66.3)
     - +11.9 (also in mode shift); flat +5.1 in both modes
     -
     - 0
     - 607.14 x 121.23
     - FAIL: capacity goal, level check and record (the partitions' runs were copied in from the release 1.2 clone, so the level check did not take them and the power left them out); flat timing PASS; views against flat timing PASS
   * - `release run 1.3 <2026-12-26-release-1.3.rst>`_
     - all three, clean checkout
     - 82afe83
     - whole runs, own checks, flat timing, views against flat timing
     - 0 / 0 (match +66.9, release +74.2, top +58.8; flat +66.3)
     - +8.8, +4.6, +11.9 (also in mode shift); flat +5.1 in both modes
     -
     - 0
     - 607.14 x 121.23
     - FAIL: capacity goal at match and top (and the top's level check); release PASS; every own check PASS; views against flat timing PASS

   * - `release checks at fe09745, stopped <2026-12-26-bench-checks.rst>`_
     - all three, clean checkout
     - fe09745
     - layouts, then the match partition's sign-off run
     - 0 / 0 (match +66.9)
     - +8.8
     -
     - 0
     - 607.14 x 121.23
     - FAIL: the top bench did not compile in the sign-off command's build (bench, coverage, mutants, gatesim, power, IR); stopped
   * - `function checks at 2ba4c1e <2026-12-26-bench-checks.rst>`_
     - all three, working copy
     - 2ba4c1e
     - lock, design, bench, coverage, mutants, gatesim
     -
     -
     -
     -
     -
     - PARTIAL, all passed: mutants caught 30/30 and 20/20 (match), 29/30 and 20/20 (release), 29/30 and 20/20 (top)
   * - `release checks at 15dec04, stopped <2026-12-26-release-1.4.rst>`_
     - all three, clean checkout
     - 15dec04
     - layouts, the partitions' sign-off runs
     - 0 / 0 (match +66.9, release +74.2)
     - +8.8, +4.6
     -
     - 0
     - 607.14 x 121.23
     - OPEN at match (capacity goal); FAIL at release: goals, a wildcard pending row under which nothing fails there; stopped during the top's run
   * - `release run 1.4 <2026-12-26-release-1.4.rst>`_
     - all three, clean checkout
     - c230f22
     - whole runs, own checks, flat timing, views against flat timing
     - 0 / 0 (match +66.9, release +74.2, top +58.8; flat +66.3)
     - +8.8, +4.6, +11.9 (also in mode shift); flat +5.1 in both modes
     -
     - 0
     - 607.14 x 121.23
     - OPEN at match and top (capacity goal, and the top's level check); release PASS; every own check PASS; views against flat timing PASS
   * - `release records kept behind the head <2026-12-26-release-records.rst>`_
     - rdv_release, RTL
     - b7ea429
     - bench ``capacity``, release unit bench
     -
     -
     -
     -
     -
     - 285 with the bank of release 1.4 (196); 12 top runs pass
   * - `release cases for the kept records <2026-12-26-release-meet-cases.rst>`_
     - rdv_release, RTL
     - 68b4f3b
     - release unit bench ``kept``
     -
     -
     -
     -
     -
     - review finding H10 holds; mutants 26 of 30, 20 of 20
   * - `release mutant survivors <2026-12-26-release-mutants.rst>`_
     - rdv_release, RTL
     - 5969066
     - mutants, coverage
     -
     -
     -
     -
     -
     - mutants 29 of 30, 20 of 20; coverage 100%
   * - `match bank of attempt 1 <2026-12-26-match-bank.rst>`_
     - rdv_match, RTL
     - 5ad7535 to c7b7a9b
     - bench ``capacity``, match unit bench, synthesis
     -
     -
     -
     -
     -
     - 262 alone, 513 with the release change; next cache first left out
   * - `request credits <2026-12-26-request-credits.rst>`_
     - rdv_match, top, RTL
     - e3697f7, 652e0bf
     - bench ``capacity``, synthesis
     -
     -
     -
     -
     -
     - 521 with 8 credits; 631 with the next cache; the unit bench's full-bank fault found
   * - `match bank cases <2026-12-26-match-bank-cases.rst>`_
     - rdv_match, RTL
     - 336932f
     - match unit bench, mutants, coverage
     -
     -
     -
     -
     -
     - review findings H1 to H7 hold; mutants 28 of 30, 20 of 20; coverage 100%
   * - `capacity for release 2.0 <2026-12-26-capacity-2.0.rst>`_
     - rdv_match, RTL
     - c1470c8
     - bench ``capacity``
     -
     -
     -
     -
     -
     - 621 as built in the sign-off command (196 in release 1.4), 631 without the simulator's seed options; random order 112; goal 990
   * - `outline for release 2.0 <2026-12-26-outline-2.0.rst>`_
     - all three, working tree
     - RTL of c1470c8
     - GDS, three tries
     - 0 / 0 (try 3: match +71.3, release +55.6, top +58.7)
     - +9.0, +7.9, +13.3
     -
     - 0
     - 679.05 x 135.81
     - try 2 missed utilization (57.0%), try 3 54.5%
   * - `release run 2.0 <2026-12-26-release-2.0.rst>`_
     - all three, clean checkout
     - c878aff
     - whole runs, own checks, flat timing, views against flat timing
     - 0 / 0 (match +82.0, release +61.9, top +46.6; flat +54.1)
     - +7.4, +6.9, +10.8 (worst of both modes); flat +6.9 in both modes
     -
     - 0
     - 679.05 x 135.81
     - OPEN at match (capacity goal) and top (capacity and die area goals, level check); release PASS; every own check PASS; views against flat timing PASS
   * - `spare cells 2.1 <2026-12-26-spares-2.1.rst>`_
     - all three
     - 1d13a10, 5495719
     - GDS; sign-off of both partitions
     - 0 / 0 (match +72.6, release +61.5; top flow +7.2)
     - +0.8, +4.7 (sign-off); top flow +14.7
     -
     - 0
     - 679.05 x 135.81
     - match FAIL on its record check only (wire length moved 2.6%), release PASS; scan check model and constraint check fixed for the spare flops
   * - `ECO 1 <2026-12-26-eco1.rst>`_, attempts 1 to 5
     - top
     - 5495719, 01e6d25
     - ECO on the routed top
     - attempt 1 -1,002.1, attempt 2 -9.4 and -12.9 (flow); attempt 5 +66.9 at sign-off
     - +11.1 (attempt 5, sign-off)
     -
     - 0 (attempt 3: 14,601 markers)
     - 679.05 x 135.81
     - attempt 4 failed slew at sign-off (414 ps against 320), attempt 5 taken
   * - `release run 2.2 <2026-12-27-release-2.2.rst>`_
     - all three and ECO 1, clean checkout
     - 9263310
     - whole runs, own checks, flat timing before and after ECO 1
     - 0 / 0 (match +72.6, release +61.5, top +66.7, ECO top +66.9; flat +69.7, ECO top +70.0)
     - +0.8, +4.7, +11.1, +11.1; flat +5.6 in both modes, ECO top the same
     -
     - 0
     - 679.05 x 135.81
     - OPEN at match (capacity goal), top and ECO top (capacity goal, level check); release PASS; frozen check PASS; every own check PASS, flat timing before and after ECO 1 PASS

   * - `sustained throughput for release 2.3 <2026-12-27-throughput-2.3.rst>`_, attempts 1 to 5
     - top, ``workload`` run only
     - 1f46109 and 5c2b4a8 with scratch changes
     - bench
     - 
     - 
     - 
     - 
     - 
     - 957 at the base RTL; attempts 948 to 953, 944 to 957, 825 to 927, 917 to 949 and 953 to 960 over four seeds; none kept
   * - `release run 2.3 <2026-12-27-release-2.3.rst>`_
     - all three, clean checkout
     - f5c34ea
     - whole runs, own checks, flat timing
     - 0 / 0 (match +72.6, release +54.0, top +19.1; flat +27.4 ps)
     - +0.8, +6.6, +14.3; flat +6.6 ps in both modes
     - 1, 4, 2 tracks
     - 0
     - 679.05 x 135.81
     - OPEN at every level (workload and credit runs of the locked testbench, coverage, mutants, gate-level runs, power, IR; capacity goal; at the top throughput goals and level check); own checks PASS but the IR shares
   * - `sustained throughput for release 2.4 <2026-12-27-throughput-2.4.rst>`_
     - top, ``workload`` run only
     - 6fac5a8 with scratch changes, then 2cea8c3
     - bench
     -
     -
     -
     -
     -
     - 957 at release 2.3; 976 to 984, 884 to 945 and 956 to 961 with two of the three buffers, 997 to 999 with all three over twelve seeds; taken
   * - `release run 2.4 <2026-12-27-release-2.4.rst>`_, pass 1
     - all three, clean checkout
     - 6b8cb11
     - whole runs of the partitions
     - 0 / 0 (match +72.6, release +69.6)
     - +0.8, -3.1 (45 endpoints)
     -
     - 0
     - 679.05 x 135.81
     - match OPEN; release FAIL on hold at FF (desc_in_data into the write queues)
   * - `release run 2.4 <2026-12-27-release-2.4.rst>`_, pass 2
     - release
     - a5e107b
     - whole run
     - 0 / 0 (+43.7)
     - +3.5
     -
     - 0
     - 679.05 x 135.81
     - FAIL on port skew at SS (9 registers behind one clock gate, 66.2 ps against 62.5)
   * - `release run 2.4 <2026-12-27-release-2.4.rst>`_, pass 3
     - release and top, then own checks
     - 4ebe1cb
     - whole runs, own checks, flat timing
     - 0 / 0 (release +43.7, top +72.7; flat +43.7)
     - +3.3, +13.4; flat +7.8 in both modes
     - 1, 9, 5 tracks
     - 0
     - 679.05 x 135.81
     - OPEN at every level (credit run of the locked testbench, coverage, mutants, its gate-level runs; capacity goal; release cell count; top level check); every own check PASS, views against flat timing PASS (11 groups more than 10 ps harsher)

   * - flow trials for release 2.5 (`release run 2.5 <2026-12-28-release-2.5.rst>`_, The outline)
     - top, then release
     - 87a73f7, then 721218e
     - GDS, then global route
     - top +30.1 in the flow
     - top +17.7 in the flow
     - release 2,755 tracks at 465 rows
     -
     - 679.05 x 135.81, 143.21 x 127.71
     - flow only; top 58.2% placed in the outline of release 2.0 (floorplan check miss); release global route failed, so die 706.05 x 141.21 and release 485 rows
   * - `release run 2.5 <2026-12-28-release-2.5.rst>`_
     - all three, clean checkout, then own checks
     - c6d868a (partitions laid out at 2070a1f, same inputs)
     - whole runs, own checks, flat timing
     - 0 / 0 (match +72.6, release +53.0, top +32.3; flat +32.3)
     - +0.8, +10.9, +12.6; flat +7.8 in both modes
     - 0, 3, 3 tracks
     - 0
     - 706.05 x 141.21 (release 143.21 x 133.11)
     - OPEN at every level (capacity goal; release cell count; top die area goal and level check); every own check PASS, views against flat timing PASS (12 groups more than 10 ps harsher)
   * - `release run 2.6 <2026-12-28-release-2.6.rst>`_
     - all three, clean checkout, then own checks
     - 0fc881b (RTL of e0d49af)
     - whole runs, own checks, flat timing
     - 0 / 0 (match +72.6, release +53.0, top +25.3; flat +25.3)
     - +0.8, +10.9, +8.2; flat +7.8 in both modes
     - 0, 3, 3 tracks
     - 0
     - 706.05 x 141.21 (release 143.21 x 133.11)
     - OPEN at every level (capacity goal; release cell count; top level check); die area goal met; every own check PASS, views against flat timing PASS (13 groups more than 10 ps harsher)

``signoff.csv`` is written by the sign-off command (``signoff run ... --record``)
and holds the main figures of the last recorded run of each level.
