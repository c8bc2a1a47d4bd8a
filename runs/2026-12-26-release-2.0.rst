Release run 2.0
===============

``make signoff``, ``make handoff`` and ``make -j4 abstract-timing`` on a
fresh clone of commit c878aff, with an empty build folder and an empty home
folder, as for the earlier releases. ``make signoff`` took 142 minutes on 15
cores, beside a continuous integration run and two unit-bench runs for part
of the time, and exited with status 0. ``make handoff`` copied 32 views, and
``make abstract-timing`` took 21 minutes.

.. code-block:: text

   SIGNOFF OPEN rdv_match (not signed off): 26 passed; open: goals
           fail bench_partition_match_permille: 621 (at least 990) [open: ...]
   SIGNOFF PASS rdv_release: 26 passed
   SIGNOFF OPEN huesca_rdv (not signed off): 26 passed; open: levels, goals
           fail rdv_match: build/signoff/rdv_match/report.json says OPEN [open: listed at the block's level]
           fail bench_partition_match_permille: 621 (at least 990) [open: ...]
           fail die_area_um2: 92222 (at most 73604) [open: ...]
   floorplan check: 0 miss(es)          (each level, placed and routed)
   ok   utilization: 54.5% of the core (49299 of 90466 um2), target 54 +- 2
   scan shift rdv_match: PASS           (one chain of 6,479 flops)
   scan shift rdv_release: PASS         (two chains of 6,898)
   scan shift huesca_rdv: PASS          (eight chains)
   reset X check: PASS (8 of 8 runs pass)
   SLVT 27679 of 238609 cells without fill and taps: 11.60% (limit 28%)
   VDD in all, rdv_release and huesca_rdv: 2.004% (at most 3.0%)
   flat timing: PASS    (func SS setup +54.1 ps, func FF hold +6.9 ps,
                         shift SS setup +5058.0 ps, shift FF hold +6.9 ps)
   flat skew: PASS
   partition views against flat timing: PASS

What the run built
------------------

The RTL is the one frozen at commit c1470c8 for the capacity goal (Match
partition capacity for release 2.0, run record), with the outline of try 3
of the outline record. The final DEF of every level is byte for byte the
one of that try, laid out from a working tree of the same RTL, so the flow
repeats at its fixed thread count.

.. list-table:: Sign-off figures (ps, cells, um2, mW)
   :header-rows: 1

   * - Figure
     - ``rdv_match``
     - ``rdv_release``
     - ``huesca_rdv``
   * - verdict
     - OPEN (capacity goal)
     - PASS
     - OPEN (capacity and die area goals, level check)
   * - setup at SS, mode ``func``
     - +82.0
     - +61.9
     - +46.6
   * - hold at FF, worst of both modes
     - +7.4
     - +6.9
     - +10.8
   * - synthesized cells
     - 35,113
     - 50,699
     - 10,221
   * - placed cells without fill and taps
     - 40,622
     - 60,393
     - 15,728
   * - die
     - 108.00 x 98.28
     - 143.21 x 127.71
     - 679.05 x 135.81
   * - power
     - 24.5
     - 31.4
     - 148.4
   * - mutants caught, all and control
     - 26/30, 18/20
     - 29/30, 20/20
     - passed, 3 survivors
   * - mutants caught by the top testbench alone
     - 80.0%, 65.0%
     - 83.3%, 90.0%
     -
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - passed

The capacity run gives ``partition_match_permille`` 621 and 112 in random
order at every level (196 and 90 in release 1.4), and the isolation run 799
(804 in release 1.4). The workload and latency runs are unchanged at 999,
1000 and 10.

Mutants
-------

The match partition passed its bars with 26 of 30 and 18 of 20. Its
survivors were four of the next cache and the order checks (6, 19, 94 and
100) and two of the data SRAM's port bookkeeping (16 and 21). After this run
the unit bench gained port checks for the first four (the cycle of
``post_done`` after a retire whose head's next pointer is cached, the order
of the credit pulses of a header and an equal-tag grant at every queue
place, and a lone header waiting in each walk context). A mutant run of the
match partition on the changed bench, with the same draw, catches 28 of 30
and 20 of 20. Mutants 16 and 21 change a bit that is only read together with
the tag SRAM's, which every data SRAM user also holds, so no port shows them.

At a release the sign-off command counts a partition's mutants with the top
testbench alone. There the match partition reaches 80.0% of all and 65.0% in
control logic, and the release 83.3% of all, under the bars of 85% and 70%.
The top testbench is locked, so this stays. No ``--release`` run was made.

The top's survivors are three mutants of the match partition drawn at the
top, which the top testbench does not reach: 9 (every free drops the next
cache's lines, so retires take two cycles), 101 (a parked search's resume
flag) and 104 (the equal-tag order check of a queued grant against the
header queue's head).

``make abstract-timing`` passes. No slack is negative and no view is more
than 10 ps kinder than flat timing. Two groups read more than 10 ps harsher
with the views, both setup at SS: ``post_done`` out of ``u_match3`` into the
ingress (150.1 against 163.2 ps) and, in mode ``shift``, ``scan_in[5]`` into
the release (5,193.8 against 5,203.9 ps). The port budgets' reference
register stands at 380.1 ps with the views and 375.6 ps flat at SS, and at
228.3 and 230.6 ps at FF.

.. code-block:: text

   func   ss     u_match3   out of  clk         setup        150.1      163.2      -13.1  *
   func   ss     u_release  into    clk         setup         46.1       54.1       -8.0
   func   ff     u_release  into    clk         hold          21.5       22.1       -0.6
   partition views against flat timing: PASS

Not checked, and noticed
------------------------

- No ``--release`` run was made, and the partitions' mutants by the top
  testbench alone are under the release bars, as above.
- The top's hold repair still works in mode ``func`` only.
- ``make signoff`` exits with status 0 while two levels are OPEN, because the
  sign-off command exits 0 on that verdict.
