Release run 2.5
===============

The steps of ``make signoff`` on a fresh clone with an empty home folder,
at commit c6d868a, the fifth RTL freeze:

1. Every level laid out from an empty build folder: ``make
   layout-rdv_match layout-rdv_release`` (4 minutes), then ``make
   layout-huesca_rdv record-pictures`` (8 minutes).
2. The sign-off command with ``--record`` on the two partitions side by side
   (``-j 4`` each, 24 and 38 minutes), then on the top (``-j 8``, 32
   minutes, 19 GB at most).
3. ``make -k check-floorplan check-routing-huesca_rdv own-checks
   flat-timing check-port-skew equiv-huesca_rdv``, with ``make
   abstract-timing`` beside it, and then ``make handoff``.

The partitions' layouts were started at commit 2070a1f, whose RTL differs
from c6d868a only in the top's credit unit, so they stand for c6d868a. The
top was laid out at c6d868a.

.. code-block:: text

   SIGNOFF OPEN rdv_match (not signed off): 26 passed; open: goals
   SIGNOFF OPEN rdv_release (not signed off): 25 passed; open: size
   SIGNOFF OPEN huesca_rdv (not signed off): 26 passed; open: levels, goals
   fail bench_partition_match_permille: 621 (at least 990)
   fail die_area_um2: 99701 (at most 92225)
   fail cells: 61606 cells (at most 54000), buffers and ties aside; 36000 planned
   floorplan check: 0 miss(es)          (each level placed, and the routed top)
   ok   utilization: 54.1% of the core (52966 of 97876 um2), target 54 +- 2
   scan shift rdv_match: PASS
   scan shift rdv_release: PASS
   scan shift huesca_rdv: PASS
   reset X check: PASS (8 of 8 runs pass)
   SLVT 43239 of 276685 cells without fill and taps: 15.63% (limit 28%)
   VDD in all, rdv_match and huesca_rdv: 2.235% (at most 3.0%)
   IR shares: PASS
   flat timing: PASS    (func SS setup +32.3 ps, func FF hold +7.8 ps,
                         shift SS setup +4941.0 ps, shift FF hold +7.8 ps)
   flat skew: PASS
   equivalence of huesca_rdv: EQUIVALENT (exit 0)
   make handoff: 32 views in build/handoff
   partition views against flat timing: PASS   (12 groups more than 10 ps harsher with the views)

Every open item stands in ``signoff/pending``. The locked top testbench's
twelve runs pass at every level, on the RTL and on every netlist, and so
coverage and mutants run again at every level for the first time since
release run 2.2, and meet their bars.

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
   * - setup at SS, mode ``func`` (release 2.4)
     - +72.6 (+72.6)
     - +53.0 (+43.7)
     - +32.3 (+72.7)
   * - hold at FF, worst of both modes (release 2.4)
     - +0.8 (+0.8)
     - +10.9 (+3.3)
     - +12.6 (+13.4)
   * - synthesized cells (release 2.4)
     - 35,113 (35,113)
     - 61,786 (60,596)
     - 24,850 (10,768)
   * - die (um2)
     - 10,614
     - 19,062 (18,289)
     - 99,701 (92,222)
   * - lines / branches covered
     - 100% / 100%
     - 100% / 100%
     - 99.5% / 99.3%
   * - mutants caught, all / control logic
     - 93.3% / 100%
     - 93.3% / 100%
     - 86.7% / 85.0%
   * - power with the ``workload`` activity
     - 25.5 mW
     - 34.8 mW
     - 161.2 mW, the whole block
   * - static IR drop on VDD
     - 0.392%
     - 0.357%
     - 1.842% (VDDS 1.105%)

The top's worst setup path now runs from the consumed count regfile's read
through the charge adder into its write data (+32.3 ps at SS), where the
hold buffers that the regfile's write pins need sit on a path that release
2.4 did not make critical. Flat timing reads it the same, and hold at FF
+7.8 ps in both modes, as in release 2.4.

The outline
-----------

The credit unit's park state for every peer took the top from 10,768 to
24,850 synthesized cells (about 2,200 um2). Laid out in the outline of
release 2.0 at commit 87a73f7, the content filled 58.2% of the core after
placement, and the floorplan check failed:

.. code-block:: text

   MISS utilization: 58.2% of the core (52638 of 90466 um2), target 54 +- 2

The requirements ask for 54%, so the die grows to 706.05 x 141.21 um (5:1,
core 515 rows), which gives 53.8% placed and 54.1% after routing. The
limits' die area goal, the outline of release 2.0, is then missed, and it
stands in ``signoff/pending``.

The release partition routed at commit 87a73f7 in its 465 rows. At commit
721218e, which changes its RTL by one gate, global routing overflowed:

.. code-block:: text

   Total          2021964       1137311           56.25%             5 /  6 / 2755
   [WARNING GRT-9012] 31% of the die asks for more than detailed routing can fill, up to 149% near (16.0, 43.3) um.
   [ERROR GRT-0116] Global routing finished with congestion.

It had routed at 92% of its core in release 2.4, so the margin was gone.
The taller top core lets it take 485 rows (11 rows short of the top's core
at each end, as before). There it routes with 3 tracks of global overflow
and no detailed routing violation, and fills 89.5% of its core.

Mutants
-------

Survivors at each level (the sign-off command mutates one cell, so one
index of an unrolled loop):

.. list-table::
   :header-rows: 1

   * - Level
     - Survivor
     - Outcome
   * - ``rdv_match``
     - 16 and 21, the data SRAM's port bookkeeping
     - unobservable, proved masked in release 2.2
   * - ``rdv_release``
     - 27, a bit of the arbiter's running OR
     - unobservable under its one-hot pick
   * - ``rdv_release``
     - 15, the link write buffer's bank compare stuck at 1
     - caught after the run by the release unit bench's ``buffers`` run
       (commit 6a4a82c)
   * - ``huesca_rdv``
     - 11, 102, 105, in the match partition
     - not reached by the locked top testbench, as in release 2.2
   * - ``huesca_rdv``
     - 6, 8, 93, in the release partition's record and link buffers
     - caught at the release partition's level by the ``buffers`` run
       (commit 6a4a82c)
   * - ``huesca_rdv``
     - 13, one peer's parked bit cleared in every cycle
     - caught after the run by the fault bench's ``park_order`` run over
       all 256 peers (commit 842abd8); it had used 6 peers

The figures of the table above are those of the run. The function runs of
continuous integration at commit 6a4a82c, which has both new bench runs,
give 93.3% / 100% at the match partition, 96.7% / 100% at the release
partition (survivor 27 only) and 90.0% / 85.0% at the top, where mutant 13
is now caught and the release partition's three survivors are those that
its own level's ``buffers`` run catches.

What was not run
----------------

The ``--release`` bars were not run. The lock check reads N/A in the clean
clone, which has no copy of the locked files beside it; ``signoff lock``
passed on the working checkout at every commit of the release.
