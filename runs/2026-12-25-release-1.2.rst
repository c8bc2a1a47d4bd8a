Release run 1.2
===============

``make signoff`` and then ``make handoff`` on a fresh clone of commit
3979776, with an empty build folder and an empty home folder, as for
releases 1.0 and 1.1. ``make signoff`` took 107 minutes on 15 cores,
beside a continuous integration run and ``make abstract-timing``, and ``make handoff`` 2 seconds, with every layout already up to date.

.. code-block:: text

   SIGNOFF FAIL rdv_match (not signed off): 26 passed; failed: goals
           fail bench_partition_match_permille: 196 (at least 990)
   SIGNOFF PASS rdv_release: 26 passed
   SIGNOFF FAIL huesca_rdv (not signed off): 26 passed; failed: levels, goals
           fail rdv_match: build/signoff/rdv_match/report.json says FAIL
           fail bench_partition_match_permille: 196 (at least 990)
   floorplan check: 0 miss(es)          (each level, and the routed top)
   ok   utilization: 54.8% of the core (39453 of 72033 um2), target 54 +- 2
   scan shift rdv_match: PASS
   scan shift rdv_release: PASS
   scan shift huesca_rdv: PASS
   reset X check: PASS (8 of 8 runs pass)
   SLVT 6134 of 175794 cells without fill and taps: 3.49% (limit 28%)
   VDD in all, rdv_release and huesca_rdv: 2.459% (at most 3.0%)
   huesca_rdv VDDS: 1.105% (at most 2.0%)
   shift_ff: hold slack -0.9 ps
   flat timing: FAIL    (func SS setup +66.5 ps, func FF hold +5.1 ps,
                         shift SS setup +5096.5 ps, shift FF hold -0.9 ps)
   flat skew: PASS

.. image:: images/huesca_rdv-1.2.png
   :alt: huesca_rdv after routing, 607.14 x 121.23 um

What changed since release 1.1
------------------------------

Review finding B is fixed. An eager post that its credit does not cover, or
whose peer has no base, is no longer charged at admission into a 4-entry
waiting table that stopped ``hq_hdr`` for every peer. It is parked in its
match partition as a matched entry of its peer's header list that holds its
length, and the credit unit charges it when it heads its peer's list. A post
that waits for credit now holds only its own peer's later posts
(Huesca-RDV interface, Eager posts and credit).

- RTL of all three levels: the credit unit's park table (8 peers) and
  charge-request lane, the ingress's read-port sharing, the partition's eager
  entries and their notification, and the release's parked heads, charge
  request queue and credits. Two partition port groups are new
  (``hdr_eager``, ``hdr_length_high``; ``check_*``), with their budgets, mode
  ``shift`` lists and pin groups.
- The release's descriptor channel is 30 um wide, not 24 (see below).
- Benches: the top bench's ``credit`` run now also runs one peer that never
  returns credit under the load of 24 others (``isolation_release_permille``
  799 of 800 offered) and the credit dependencies between peers. The new unit
  runs are ``eager_park`` (match) and ``parked`` (release). The message model
  has a peer that never sends its base, and five new counterexamples.
- Design review: B fixed, G3 closed by it, G10 to G12 (faults of the first
  version, fixed before the run) and G13 (bounds that shared resources still
  set, open).

Runs that decided these changes
-------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Change that followed
   * - Top bench on the first RTL (own build, seed 1)
     - ``credit``, ``order`` and the dependency cases failed: a covered
       header held by a full park table waited for an entry, and a charge
       request could not read while a header sat in the skid register
       (deadlock)
     - the held header keeps its coverage (G12); a charge request reads
       whenever the cycle is free (G11). The fetch of a parked head before
       its partition had listed it (G10) was found while these were traced.
   * - ``make signoff`` on a fresh clone of e7def12, stopped during the port
       skew check
     - match FAIL on the goal alone, release PASS, top FAIL on levels and
       goals alone (26 passed each); flat timing PASS (func SS +67.0 ps, FF
       hold +8.0 ps); floorplan check of ``rdv_release`` 1 miss: the cells on
       the west descriptor SRAM's nets were centred at x = 65.7 um, 2.8 um
       inside its pin face
     - 3979776: descriptor channel 30 um, which puts that centre 1.2 um
       outside the face. The release flow then closed at setup SS +56.5 ps,
       hold FF +5.8 ps

Results
-------

``make signoff`` exited with status 2: two levels fail the capacity goal, as
in release 1.1, and flat timing fails. Every other check of the command
passed at every level, and at the top the level check failed only because
the match partition fails the goal.

.. list-table:: Sign-off figures (ps, cells)
   :header-rows: 1

   * - Figure
     - ``rdv_match``
     - ``rdv_release``
     - ``huesca_rdv``
   * - setup at SS, mode ``func``
     - +66.9
     - +74.2
     - +54.5
   * - hold at FF, mode ``func``
     - +8.8
     - +4.6
     - +13.4
   * - hold at FF, mode ``shift``
     - +8.8
     - +4.6
     - +5.3
   * - synthesized cells
     - 22,751
     - 50,877
     - 10,177
   * - placed cells
     - 24,836
     - 61,576
     - 14,874
   * - static drop on VDD
     - 0.19%
     - 0.67%
     - 1.79%

Against release 1.1 the release partition lost 3.4 ps of hold at FF (8.0 to
4.6 ps) and the top's own shift-mode hold at FF is +5.3 ps. Flat timing
failed by 0.9 ps of hold in mode ``shift`` at FF:

.. code-block:: text

   Endpoint: u_merge01.credit_q[0]$_SDFF_PP0_ (SI), clocked by clk
   213.2   input external delay (reference register of the flat session)
   274.0 v u_merge01.credit_q[0]$_SDFF_PP0_/SI   data arrival time
   261.6 ^ u_merge01.credit_q[0]$_SDFF_PP0_/CLK
   274.9   data required time (10.0 uncertainty, 3.3 library hold)
    -0.9   slack (VIOLATED)

The path runs from ``scan_in[6]`` through the port buffer and two inverters
into the head of the top's chain 6. Flat timing counts the port's minimum
delay from the clock arrival at a partition register, while the top's own
run, with the partitions' views, counts it from a top register about 10 ps
later (views against flat timing, release run 1.2), and reads the path as
met. The top's hold repair sees only the later reference. The fix, a hold
margin on the top's input ports in its repair that covers that difference,
was not made in this release. The row ``flat-timing`` of ``signoff/pending``
holds it. On the layouts of e7def12 flat hold at FF was +8.0 ps in both
modes. The path came with the top's layout at 3979776, built again on the
release's new views.

In flat timing, hold at FF in mode ``func`` is +5.1 ps, on a path inside the
release (``u_output.queue_data[227]`` into ``u_lists.head_q[1750]``, a scan
input), against +2.2 ps on the release 1.1 layouts.

Scan chains from the run's check: 4,264 flops in each match partition, 6,888
in each of the release's two chains, 2,799 on the top's ``clk`` chain
(inverting) and 206 on its ``ring_clk`` chain, each shifted without a wrong
bit.

Not checked, and noticed
------------------------

- The match partition synthesized 391 cells fewer than in release 1.1,
  although its header queue and walk contexts grew. Not traced.
- Mutants that survive at the top include the mask that zeroes the length
  field of a rendezvous header's entry (never read), and in the release the
  charge-credit term of the fetch request (the grant checks the credit again,
  so only the pick rate changes). Each level passes its mutant share.
- The log of this run holds one stray line (``skew_tt.status ...
  Terminated``) from the stopped run at e7def12, whose processes wrote to the
  same log file until they were stopped.
- ``make abstract-timing`` ran on these layouts and fails as before on port
  paths of the top (views against flat timing, release run 1.2).
