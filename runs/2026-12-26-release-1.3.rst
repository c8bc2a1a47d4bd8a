Release run 1.3
===============

``make signoff`` and then ``make handoff`` on a fresh clone of commit
82afe83, with an empty build folder and an empty home folder, as for the
earlier releases. ``make signoff`` took 117 minutes on 15 cores, beside
scratch simulations of the benches. ``make handoff`` then rebuilt no
layout, wrote the resolved constraints and copied 32 views. ``make -j4 abstract-timing`` ran in the same clone during the last
own check, port skew (13 minutes).

.. code-block:: text

   SIGNOFF FAIL rdv_match (not signed off): 26 passed; failed: goals
           fail bench_partition_match_permille: 196 (at least 990)
   SIGNOFF PASS rdv_release: 26 passed
   SIGNOFF FAIL huesca_rdv (not signed off): 26 passed; failed: levels, goals
   floorplan check: 0 miss(es)          (each level, and the routed top)
   ok   utilization: 54.8% of the core (39466 of 72033 um2), target 54 +- 2
   scan shift rdv_match: PASS
   scan shift rdv_release: PASS
   scan shift huesca_rdv: PASS
   reset X check: PASS (8 of 8 runs pass)
   SLVT 5284 of 175596 cells without fill and taps: 3.01% (limit 28%)
   VDD in all, rdv_release and huesca_rdv: 2.458% (at most 3.0%)
   huesca_rdv VDDS: 1.105% (at most 2.0%)
   flat timing: PASS    (func SS setup +66.3 ps, func FF hold +5.1 ps,
                         shift SS setup +5193.8 ps, shift FF hold +5.1 ps)
   flat skew: PASS
   partition views against flat timing: PASS

.. image:: images/huesca_rdv.png
   :alt: huesca_rdv after routing, 607.14 x 121.23 um

What changed since release 1.2
------------------------------

Only the top's clock tree. The RTL, the constraints and both partitions'
layouts are those of release 1.2, and the partitions' sign-off runs gave the
same figures.

The top balanced each partition's leaf buffer against the latest register
path of the partition's timing view (``max_clock_tree_path``), which stood
17 ps (match) and 30 ps (release) over the mean register insertion at SS.
The partitions' registers therefore sat about 6 ps early on the mean. The
sign-off command times the top with the views and counts the port budgets
from a top register nearest the mean over the top's own registers, while
flat timing counts them from a register nearest the mean over every
register. In release 1.2 the two references stood 9.4 ps apart at SS and
6.9 ps at FF. That made flat hold at FF in mode ``shift`` fail by 0.9 ps on
``scan_in[6]`` and ``make abstract-timing`` fail on 8 port path groups.

Each partition's view session now also writes its registers' mean clock
arrival (``views/<block>_<corner>.clock`` in its build folder), and the top
balances against that mean, with the view's table giving only the growth
with the pin's slew. The tolerance before a leaf buffer is moved or resized
is 4 ps (was 15).

.. code-block:: text

   ss: top registers' mean clock arrival 365.1 ps     (top final stage, flow's extraction)
     u_match0: pin 213.5 ps, slew 28.8 ps, mean inside 154.9 ps, registers' mean at 368.5 ps (+3.3)
     u_match1: pin 210.9 ps, slew 22.8 ps, mean inside 153.9 ps, registers' mean at 364.8 ps (-0.4)
     u_match2: pin 216.6 ps, slew 27.0 ps, mean inside 154.6 ps, registers' mean at 371.2 ps (+6.1)
     u_match3: pin 205.2 ps, slew 29.2 ps, mean inside 155.0 ps, registers' mean at 360.1 ps (-5.0)
     u_release: pin 96.7 ps, slew 30.2 ps, mean inside 268.4 ps, registers' mean at 365.0 ps (-0.1)

``u_match2`` stays 6.1 ps late, because resizing its leaf can only delay
it, and ``u_match3`` 5.0 ps early after the routed design's resizing.

.. list-table:: Port budgets' reference register (arrival midway between early and late, ps)
   :header-rows: 1

   * - Reading
     - Release 1.2, SS
     - Release 1.3, SS
     - Release 1.2, FF
     - Release 1.3, FF
   * - top with the views
     - 378.0
     - 374.9
     - 237.1
     - 234.4
   * - flat
     - 368.6
     - 370.3
     - 230.2
     - 229.5
   * - difference
     - 9.4
     - 4.6
     - 6.9
     - 4.9

The remaining 4.6 ps follow from the two extractions. The flow balances on
its own parasitics, on which the top's registers are clocked at 365.1 ps on
the mean at SS. On the sign-off command's they come 9.8 ps later (the views'
reference, 374.9 ps), and the partitions' registers, worked out from the flat
mean over 33,860 registers, about 4.4 ps later (369.9 ps against about
365.5 ps in the flow).

Results
-------

``make signoff`` exited with status 2, because the match partition and the
top fail the capacity goal, as in releases 1.1 and 1.2. Every other check of
the command passed at every level. At the top the level check failed only
because the match partition fails the goal. All the project's own checks
passed, flat timing among them.

.. list-table:: Sign-off figures (ps, cells)
   :header-rows: 1

   * - Figure
     - ``rdv_match``
     - ``rdv_release``
     - ``huesca_rdv``
   * - setup at SS, mode ``func``
     - +66.9
     - +74.2
     - +58.8 (was +54.5)
   * - hold at FF, mode ``func``
     - +8.8
     - +4.6
     - +11.9 (was +13.4)
   * - hold at FF, mode ``shift``
     - +8.8
     - +4.6
     - +11.9 (was +5.3)
   * - synthesized cells
     - 22,751
     - 50,877
     - 10,177
   * - placed cells
     - 24,836
     - 61,576
     - 14,676 (was 14,874)
   * - static drop on VDD
     - 0.19%
     - 0.67%
     - 1.79%

The path that failed in release 1.2, from ``scan_in[6]`` into
``u_merge01.credit_q[0]``, has +8.5 ps of hold at FF in mode ``shift`` in
flat timing (a separate session on the same layouts, rebuilt identically
in the working copy). In flat
timing the worst hold at FF is +5.1 ps in both modes, on the path
inside the release that also bounded release 1.2 (``u_output.queue_data[227]``
into ``u_lists.head_q[1750]``, a scan input). ``make abstract-timing`` passes:
no slack is negative and no view is more than 10 ps kinder than flat timing.
Three groups read more than 10 ps harsher with the views, all setup at SS
(``hq_desc`` into the release 59.0 against 70.6 ps, ``scan_in`` into
``u_match2`` and into the release). The whole table is
``build/abstract/abstract_flat.txt`` of the clone.

Scan chains from the run's check: 4,264 flops in each match partition, 6,888
in each of the release's two chains, 2,799 on the top's ``clk`` chain
(inverting) and 206 on its ``ring_clk`` chain, each shifted without a wrong
bit.

Not checked, and noticed
------------------------

- The top's hold repair still works in mode ``func`` only. Its chains'
  register-to-register shift paths are timed there too, but ``scan_in`` paths
  are false in ``func``, and no stage repairs them. They passed in the
  sign-off command's run and in flat timing.
- The release's own hold at FF is still thin (+4.6 ps).
- The flow's step that writes the mean register clock arrival beside a view
  has no bad input of its own. A missing or unreadable file stops the top's
  clock tree stage with an error.
- The benches of this release are those of commit 82afe83. The bench checks
  added afterwards for its surviving mutants were judged by the sign-off
  command's function checks alone (`bench checks for the surviving mutants
  <2026-12-26-bench-checks.rst>`_).
