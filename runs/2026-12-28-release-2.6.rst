Release run 2.6
===============

The steps of ``make signoff`` on a fresh clone with an empty home folder,
at commit 0fc881b, whose RTL is the sixth RTL freeze (e0d49af):

1. Every level laid out from an empty build folder: ``make
   layout-rdv_match layout-rdv_release`` (4 minutes), then ``make
   layout-huesca_rdv record-pictures`` (9 minutes), beside the partitions'
   sign-off runs.
2. The sign-off command with ``--record`` on the two partitions side by side
   (``-j 4`` each, 24 and 39 minutes), then on the top (``-j 8``, 34
   minutes, 19 GB at most).
3. ``make -k check-floorplan check-routing-huesca_rdv own-checks
   flat-timing check-port-skew equiv-huesca_rdv`` (65 minutes), with ``make
   abstract-timing`` beside it, and then ``make handoff``.

.. code-block:: text

   SIGNOFF OPEN rdv_match (not signed off): 26 passed; open: goals
   SIGNOFF OPEN rdv_release (not signed off): 25 passed; open: size
   SIGNOFF OPEN huesca_rdv (not signed off): 26 passed; open: levels, goals
   fail bench_partition_match_permille: 621 (at least 990)
   fail cells: 61606 cells (at most 54000), buffers and ties aside; 36000 planned
   floorplan check: 0 miss(es)          (each level placed, and the routed top)
   ok   utilization: 54.2% of the core (53002 of 97876 um2), target 54 +- 2
   scan shift rdv_match: PASS
   scan shift rdv_release: PASS
   scan shift huesca_rdv: PASS
   reset X check: PASS (8 of 8 runs pass)
   SLVT 41099 of 276668 cells without fill and taps: 14.85% (limit 28%)
   VDD in all, rdv_match and huesca_rdv: 2.235% (at most 3.0%)
   IR shares: PASS
   flat timing: PASS    (func SS setup +25.3 ps, func FF hold +7.8 ps,
                         shift SS setup +5041.9 ps, shift FF hold +7.8 ps)
   flat skew: PASS
   Verdict: EQUIVALENT (exit 0)         (routed top against the RTL)
   make handoff: 32 views in build/handoff
   partition views against flat timing: PASS   (13 groups more than 10 ps harsher with the views)

The die area goal of the top, now the outline of release 2.5 (at most
99,702 um2), passes at 99,701 um2, so the top is open only on the capacity
goal and its level check. The two other open items stand in
``signoff/pending`` as before. The lock check reads N/A in the clean clone,
which has no copy of the locked files beside it. ``signoff lock`` passed on
the working checkout.

The repair
----------

In release 2.5 the credit unit applied a re-base of peer p as soon as its
base queue was empty. An eager header of p that ``hq_hdr`` had taken before
the ``REBASE`` write but that still waited at the decision stage (for a
request credit of its partition) or in the skid register was then decided
with p not based. With no parked post of p at the re-base it was parked
without the pass mark, its charge request was refused, and it waited for p's
new base, which the re-base steps send only after it has left. The fault
bench's new run ``rebase_decision`` shows it on the RTL of release 2.5 in
every round with the header at the decision stage or in the skid register:

.. code-block:: text

   ERROR cycle 3470 [rebase_decision] round 0, p = peer 15 at the decision stage, REBASE 0 cycles after
     its transfer, covered: eager post taken before the REBASE write, without p's new base: post 240
     of peer 15 did not leave within 3000 cycles
   ...
   16 errors
   BENCH FAIL

The core now applies a re-base only in a cycle in which ``hq_hdr_ready`` is
0 and no eager header of p is at the decision stage or in the skid register,
and the ready stays closed while a re-base waits. The same run passes: a
covered header leaves 59 cycles after its transfer, charged against p's old
credit, and one of 200,000 bytes 75 to 77 cycles after it, parked before
the re-base and passed by it.

The first form of the repair (c91bfa2) also held the re-base for an eager
header of p offered at the port. Its review found that this waits for ever
when the port is closed by the post cap, which only the re-base can free
(design review K1), and with ``run`` at 0 (K2). The runs ``rebase_cap`` and
``rebase_run_off`` fail on c91bfa2 and pass on release 2.5 and 2.6:

.. code-block:: text

   ERROR cycle 7067 [rebase_cap] STATUS[4] still reads 1 6000 cycles after REBASE of peer 250, written
     with the partition at its cap and an eager header of the peer offered
   ERROR cycle 3103 [rebase_run_off] STATUS[4] still reads 1 3000 cycles after REBASE of peer 42,
     written with run at 0

The assertion ``held_request_read_again`` named the entry under decision
one cycle late, after the read of another entry in the held cycle had
replaced it. The run ``held_request`` fills the base queue while retried
charge requests are charged, and on release 2.5 it stops at 344 ns:

.. code-block:: text

   [344000] %Error: rdv_credit.sv:688: Assertion failed in
     huesca_rdv_faults_tb.dut.u_credit.held_request_read_again: 'assert' failed.

The assertion now checks ``$past`` of the entry under decision, and the run
passes. It is the only assertion of the credit unit that spans a cycle.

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
   * - setup at SS, mode ``func`` (release 2.5)
     - +72.6 (+72.6)
     - +53.0 (+53.0)
     - +25.3 (+32.3)
   * - hold at FF, worst of both modes (release 2.5)
     - +0.8 (+0.8)
     - +10.9 (+10.9)
     - +8.2 (+12.6)
   * - synthesized cells (release 2.5)
     - 35,113 (35,113)
     - 61,786 (61,786)
     - 24,504 (24,850)
   * - lines / branches covered
     - 100% / 100%
     - 100% / 100%
     - 99.7% / 99.6% (99.5% / 99.3%)
   * - mutants caught, all / control logic (release 2.5)
     - 93.3% / 100% (93.3% / 100%)
     - 96.7% / 100% (93.3% / 100%)
     - 90.0% / 85.0% (86.7% / 85.0%)
   * - power with the ``workload`` activity
     - 25.5 mW
     - 34.8 mW
     - 161.2 mW, the whole block
   * - static IR drop on VDD
     - 0.392%
     - 0.357%
     - 1.842% (VDDS 1.105%)

The partitions' layouts are those of release 2.5: their RTL is unchanged,
and their timing views came out with the same content hashes. Their
coverage and mutants changed only through the top testbench and benches
that run on the whole RTL.

The top's own cells fell from 24,850 to 24,504, since the park state's
branch that set the pass flag for a header parked in the re-base cycle is
gone for each of the 256 peers, and the hold adds two 8-bit compares. Its
worst setup path is still the consumed count regfile's read through the
charge adder into its write data (+25.3 ps at SS), and its worst hold is an
input path of ``wr_grant_data`` into the grant skid register (+8.2 ps at
FF). Flat timing reads setup +25.3 ps at SS and hold +7.8 ps at FF, as in
release 2.5 for hold.

The ``workload`` run gives ``release_permille`` 998 and ``accept_permille``
999, the ``latency`` run 10 cycles, and the isolation part of ``credit``
796 per thousand (794 in release run 2.5), each from the locked top
testbench in the sign-off command's bench check.

Mutants
-------

The survivors are those of release 2.5 after the runs added then: 16 and
21 in the match partition (the data SRAM's port bookkeeping, proved masked
in release 2.2), 27 in the release partition (a bit of the arbiter's
running OR under its one-hot pick), and at the top 11, 102 and 105 in the
match partition, which the locked top testbench does not reach, and 6, 8
and 93 in the release partition's record and link buffers, which that
partition's ``buffers`` run catches at its own level. No mutant of the
credit unit or the ingress survived.

The top's coverage misses only the assertion helper that looks for two
request entries of one peer (``wait_shared``), which legal traffic never
sets, and three lines of the match partition and the configuration
crossing that release 2.5 also missed. The two gaps of the credit unit in
release 2.5 are gone: ``held_request`` fills the base queue while requests
are decided, and the branch for a header parked in the re-base cycle was
removed.

What was not run
----------------

A first run of the same steps at 7266c68, with the first form of the
repair, was stopped after the layouts and the match partition's sign-off
(the same verdict as above), once the review had found K1. Its top layout
read setup +37.0 ps and hold +15.0 ps in the flow's final report, against
+15.6 ps and +13.4 ps for the layout of this run, whose sign-off reads
+25.3 ps and +8.2 ps.

The ``--release`` bars were not run. The message model was not run again,
since only its notes changed; its guard already applies a re-base only
while no eager header of its peer waits to be decided. The run
``rebase_run_off`` was added after the run at commit c8385d0, so the
mutant figures above do not include it; continuous integration at d73886b,
which has it, gives the same survivors at every level.
