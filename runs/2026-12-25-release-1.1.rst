Release run 1.1
===============

``make signoff`` and then ``make handoff`` on a fresh clone of commit
6eec56f, with an empty build folder and an empty home folder, as for release
1.0. ``make signoff`` took 93 minutes on 15 cores, beside other work, and
``make handoff`` 26 seconds, with every layout already up to date.

.. code-block:: text

   SIGNOFF FAIL rdv_match (not signed off): 26 passed; failed: goals
           fail bench_partition_match_permille: 196 (at least 990)
   SIGNOFF PASS rdv_release: 26 passed
   SIGNOFF FAIL huesca_rdv (not signed off): 26 passed; failed: levels, goals
           fail rdv_match: build/signoff/rdv_match/report.json says FAIL
           fail bench_partition_match_permille: 196 (at least 990)
   floorplan check: 0 miss(es)          (each level, and the routed top)
   ok   utilization: 53.8% of the core (38748 of 72033 um2), target 54 +- 2
   scan shift rdv_match: PASS
   scan shift rdv_release: PASS
   scan shift huesca_rdv: PASS
   reset X check: PASS (8 of 8 runs pass)
   SLVT 7800 of 173863 cells without fill and taps: 4.49% (limit 28%)
   VDD in all, rdv_release and huesca_rdv: 2.326% (at most 3.0%)
   huesca_rdv VDDS: 1.105% (at most 2.0%)
   flat timing: PASS    (func SS setup +65.7 ps, func FF hold +2.2 ps,
                         shift SS setup +4998.4 ps, shift FF hold +2.2 ps)
   flat skew: PASS

``make signoff`` exited with status 2, because two levels fail the capacity
goal. Every other check of the command passed at every level, and at the top
the level check failed only because the match partition fails the goal.

.. image:: images/huesca_rdv.png
   :alt: huesca_rdv after routing, 607.14 x 121.23 um

What changed since release 1.0
------------------------------

- The partitions' assertions switch off on the sampled reset
  (``$sampled(rst_n)``), not its current value. In the simulator the match
  unit bench had ended with status 1 in runs ``directed``, ``resets`` and
  ``full_drain``, because the disable condition saw the reset already
  released at the edge that ends it while the property read the values
  sampled before it. All eight match unit runs, the five release unit runs
  and the top runs ``latency``, ``credit``, ``resets_core`` and
  ``resets_both`` now end with status 0 there.
- In mode ``shift`` each reset pin is bounded with the clock latency counted
  (``set_max_delay 6000`` without ``-ignore_clock_latency``), so that the
  partitions' timing views read it as flat timing does.
- While a header waits for an entry in a full bank, every grant may pass the
  queued headers of its peer (review G9). The new unit run ``cross_peer``
  deadlocked before the change, under protocol errors only, and passes
  after it. The walk model found the same case once it kept the RTL's queue
  order, and ``cex_full_pass`` shows it with the old rule.
- The top ECO reads hold again on extracted wires after its first round is
  routed, and repairs it once more where it fell under the 8 ps margin.

Runs that decided these changes
-------------------------------

Each of the first three runs below was a ``make signoff`` on a fresh clone,
stopped once its result had decided the next change.

.. list-table::
   :header-rows: 1

   * - Commit
     - Result
     - Change that followed
   * - 08e9d2e, reset pins of mode ``shift`` given a test input's input delay
     - top: ``sdc`` failed (``set_input_delay lacks -min``). With a minimum
       added, ``constrained`` failed in a run of those checks alone: a port
       timed against a clock for setup with its hold cut. The match and
       release runs were as in release 1.0.
     - 688a654: the reset bound stays a path delay, with the clock latency
       counted
   * - 688a654
     - match FAIL on the goal alone, release PASS, top FAIL on levels and
       goals alone (26 passed). Stopped during the own checks, once the
       deadlock of G9 had been found.
     - 9deb2cb, 7804ec2: the pass rule of G9 and a comment
   * - 7804ec2
     - match FAIL on the goal alone, release PASS; top ``slack`` failed:
       hold at FF -4.6 ps from ``hq_hdr_valid`` into
       ``u_credit.u_consumed.u_macro/ren_in``, 2 of 6,899 endpoints, in both
       modes. The ECO had lifted the path to its 8 ps margin on estimated
       wires, and the flow's own reading after routing was -0.5 ps.
     - 6eec56f: the second hold round. The ECO and ``slack`` alone were run
       again on that clone's layouts first: the round inserted 14 hold
       buffers, the flow read +14.8 ps after it, and sign-off's ``slack``
       and ``electrical`` passed (hold +13.4 ps)
   * - 6eec56f
     - this record
     -

Figures against release 1.0
---------------------------

The clone's ``runs/signoff.csv``, written by the three ``--record`` runs, is
committed with this record.

==================================  ==========  ==========
Figure                              1.0         1.1
==================================  ==========  ==========
match, setup at SS                  +63.5 ps    +65.7 ps
match, hold at FF                   +4.4 ps     +6.0 ps
match, cells after synthesis        23,897      23,138
release, setup at SS                +65.7 ps    +65.7 ps
release, hold at FF                 +8.0 ps     +8.0 ps
top, setup at SS                    +87.9 ps    +50.8 ps
top, hold at FF                     +13.9 ps    +13.4 ps
top, cells after synthesis          8,272       8,300
top, power at TT                    133.2 mW    133.2 mW
utilization after routing           54.1%       53.8%
SLVT share                          4.14%       4.49%
``partition_match_permille``        196         196
==================================  ==========  ==========

The release partition is unchanged. The match partition came out of
synthesis with 759 fewer cells with the pass rule, more than the removed
comparison of the grant's peer with each waiting header accounts for. We
did not trace which logic synthesis shared differently.

The top's clock tree came out longer. The flow's report after the ECO has
the match partitions' clock pins reached 21 to 32 ps later than in release
1.0 (136 to 144 ps against 106 to 119 ps), while the partitions' own
insertion is unchanged (136 to 165 ps at SS in their views). The block's
insertion of ``clk`` at SS rose from 301 to 358 ps to 313 to 393 ps, global
route at the top inserted 1,609 hold buffers (675 in release 1.0), and the
mean clock arrival that the port budgets count from moved from 364.1 to
412.7 ps. That takes 37 ps off the top's worst setup path, the host
descriptor input into the release partition. We did not trace why the tree
builder made the longer tree.

Hand-off
--------

``make handoff`` in the same clone, after ``make signoff``, found every
layout up to date and copied 32 views into ``build/handoff/``, exit 0, in
the folders of release 1.0. The views' timing against flat timing on these
layouts is in `Partition views against flat timing, release run 1.1
<2026-12-25-abstract-timing-1.1.rst>`_.

What was not checked
--------------------

- The release run repeats no test on other seeds than the registered ones.
- The flow's and sign-off's extractions still differ by about 4 ps on the
  port paths into the credit regfiles, which the ECO's 8 ps margin covers.
- Flat hold at FF is +2.2 ps, from ``cr_peer[6]`` into
  ``u_credit.ret_peer_q[6]`` (+8.0 ps in release 1.0). The top's own run,
  with the partitions' views, reads +13.4 ps, and we did not trace the
  difference on this path. It passes, with little margin.
- The runs at 08e9d2e, 688a654 and 7804ec2 were stopped, so their own
  checks did not all run.
