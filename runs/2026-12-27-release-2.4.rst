Release run 2.4
===============

The steps of ``make signoff`` on a fresh clone with an empty home folder,
in three passes, because the first two failed at the release partition:

1. Commit 6b8cb11, the fourth RTL freeze: every level laid out from an
   empty build folder (``make layout-rdv_match layout-rdv_release``, then
   ``make layout-huesca_rdv record-pictures``), and the sign-off command
   with ``--record`` on the two partitions side by side (``-j 4`` each, 23
   and 34 minutes). ``rdv_match`` gave SIGNOFF OPEN, ``rdv_release``
   SIGNOFF FAIL on hold.
2. Commit a5e107b, a hold margin of 12 ps in the release partition's flow:
   the release partition and the top laid out again in the same clone, the
   release partition's sign-off run (``-j 8``, 19 minutes) gave SIGNOFF FAIL
   on port skew.
3. Commit 4ebe1cb, the clock gate sizing of the release partition's ECO
   stage: its ECO stage and the top laid out again, then the sign-off
   command on the release partition and the top (``-j 8``, 21 and 17
   minutes), ``make -k check-floorplan check-routing-huesca_rdv own-checks
   flat-timing check-port-skew equiv-huesca_rdv``, ``make handoff`` and
   ``make abstract-timing``.

The match partition was not built or run again in passes 2 and 3, since
none of its inputs changed, so its layout and sign-off run are those of
pass 1.

.. code-block:: text

   SIGNOFF OPEN rdv_match (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, goals
   SIGNOFF OPEN rdv_release (not signed off): 21 passed; open: bench, coverage, mutants, gatesim, size
   SIGNOFF OPEN huesca_rdv (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, levels, goals
   floorplan check: 0 miss(es)          (each level placed, and the routed top)
   ok   utilization: 55.6% of the core (50321 of 90466 um2), target 54 +- 2
   scan shift rdv_match: PASS
   scan shift rdv_release: PASS
   scan shift huesca_rdv: PASS
   reset X check: PASS (8 of 8 runs pass)
   SLVT 42232 of 257215 cells without fill and taps: 16.42% (limit 28%)
   VDD in all, rdv_match and huesca_rdv: 1.978% (at most 3.0%)
   IR shares: PASS
   flat timing: PASS    (func SS setup +43.7 ps, func FF hold +7.8 ps,
                         shift SS setup +4917.8 ps, shift FF hold +7.8 ps)
   flat skew: PASS
   equivalence of huesca_rdv: EQUIVALENT (exit 0)
   make handoff: 32 views in build/handoff
   partition views against flat timing: PASS   (11 groups more than 10 ps harsher with the views)

Every open item stands in ``signoff/pending``. The ``workload`` run of the
locked top testbench passes at every level (998 and 999 per thousand
cycles), so the sign-off command now measures power and static IR drop,
and the project's IR shares check passes. The ``credit`` run still fails at
its two parts that rest on four charge requests, and while it fails the
command runs no coverage and no mutants. The capacity goal (621 against
990), the release partition's cell count (60,513 against 54,000) and the
top's level check are open.

The two failed passes
---------------------

Pass 1 gave the release partition ``-3.1 ps`` of hold at FF:

.. code-block:: text

   fail hold/func/FF: -0.003061 ns (at least 0), desc_in_data[36] to u_alloc.wq_data[1572]$_DFFE_PP_/D; 45 of 56298 endpoints miss, by 0.05237 ns in all

With 16 entries a bank each descriptor input bit drives 32 write queue
flops through its input buffer, and the sign-off command reads those
paths about 6 ps below the flow's final timing (+2.7 ps). The flow's hold
margin went from 5 to 12 ps at the tree, global route and ECO stages.

Pass 2 then passed hold (+3.5 ps) and failed the port skew:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.066162 ns (at most 0.0625), u_alloc.wq_data[2721]$_DFFE_PP_/CLK at 0.3249, mean 0.2588; 9 of 17504 port registers over

The nine registers sit behind one clock gate, ``clockgate$_1043``, an
ICGx1 that legalization had left 9.2 um from the root buffer of its
subtree. It drove 8.8 fF with a 137 ps edge and 75.8 ps of delay, where
the gates around it see about 2.2 fF and 42 ps. The release partition's
ECO stage now gives ICGx2 to every ICGx1 whose loads lie more than 8 um
from its output (9 gates in this layout), and pass 3 passed both checks.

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
   * - setup at SS, mode ``func`` (release 2.3)
     - +72.6 (+72.6)
     - +43.7 (+54.0)
     - +72.7 (+19.1)
   * - hold at FF, worst of both modes (release 2.3)
     - +0.8 (+0.8)
     - +3.3 (+6.6)
     - +13.4 (+14.3)
   * - synthesized cells (release 2.3)
     - 35,113 (35,113)
     - 60,596 (52,001)
     - 10,768 (11,056)
   * - spare groups, spare cells
     - 36, 468
     - 57, 741
     - 44, 572
   * - power with the ``workload`` activity
     - 25.5 mW
     - 34.8 mW
     - 156.7 mW, the whole block
   * - static IR drop on VDD
     - 0.392%
     - 0.299%
     - 1.585% (VDDS 1.105%)

The release partition routes clean at 92% of its core (80% in release 2.3).
Its worst setup path runs from the arbiter's registered pick into the link
SRAM's address, and its worst hold path from ``desc_in_data`` into the
write queues. The top's worst setup path runs from ``wr_desc_ready`` into
the release partition's timing view (+72.7 ps), where release 2.3 had
+19.1 ps on ``hq_desc_valid``. Flat timing reads the release partition's
inside path at +43.7 ps, as its own run does, and hold at +7.8 ps at FF.

Not run or not repeated: the match partition's sign-off run at commit
4ebe1cb (its layout is the one of pass 1), a ``--release`` run, coverage
and mutants at any level (they wait on the ``credit`` run).
