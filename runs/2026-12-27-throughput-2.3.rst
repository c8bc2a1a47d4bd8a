Sustained throughput for release 2.3
====================================

The ``workload`` run of the locked top testbench now follows Huesca-RDV
interface, Figures from the testbench: every post rendezvous, each grant due
a uniform 0 to 400 cycles after its header's transfer, ``wr_desc_ready`` at
1, and headers, grants and descriptors counted per cycle of the 20,000-cycle
window. Release 2.2 measured 999 and 1000 with grants back within 63 cycles
and an eager share, counted per offered cycle. On the same RTL the new run
gives 957 and 957, against a goal of 990 for both. The repair is not found
yet, and the RTL of release 2.3 keeps the figure of release 2.2. The lines
below are from release run 2.3 (the release partition's bench check).

.. code-block:: text

   workload window 20000 cycles: 19141 headers in 20000 offered cycles, 19143 grants in 19143 offered cycles, 19142 released
   FIGURE release_permille 957
   FIGURE accept_permille 957
   ERROR cycle 22655 [workload] release_permille 957 under 990
   ERROR cycle 22655 [workload] accept_permille 957 under 990

Where the cycles go
-------------------

Counters were added to a scratch copy of the RTL of release 2.2 (seed 1,
19,235 cycles counted). They are not part of the tree.

- ``hq_hdr_ready`` is 0 in 847 cycles, exactly the cycles in which the
  ingress slot queue is empty. ``hq_desc_ready`` is 0 in 847 cycles too, and
  ``wr_grant_ready`` never falls.
- The release's append register stalls in 854 cycles, 332 of its 517 stalls
  one cycle long. Both entries of the order-link write buffer are full in
  5,351 cycles. 47% of the appends (8,459 of 17,880) go behind a tail.
- Each descriptor bank is idle, neither read nor written, in about 6% of the
  cycles (1,163 and 1,121), which is the throughput lost. At one post a
  cycle each post takes one write and one read of the two single-port
  descriptor banks, so both banks must be busy in every cycle for the goal.
- An append never exceeds one a cycle, so each stalled append cycle is
  lost for good. The 64-entry allocation queue only delays the cycle in
  which it fills.

Attempts
--------

Each attempt was a change of a scratch copy of the RTL, measured with the
``workload`` run alone over seeds 1 to 4 (``+seed=N``, with which the base
RTL gives 952 to 961 over seeds 1 to 8). Attempts 1 to 4 were made on the
RTL of release 2.2, trial 5 on that of release 2.3, whose release partition
differs only in its charge requests. None was kept.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cause it addressed
     - ``release_permille``
     - ``accept_permille``
   * - base RTL of release 2.2
     -
     - 952 to 961
     - 953 to 960
   * - 1. slots allocated to the bank with less load (a signed count of
       reads and allocations a bank) in place of strict alternation
     - bursts of reads in one bank hold back its descriptor writes (the
       fuller write queue was full in 52 cycles before, 9 after)
     - 948 to 953
     - 948 to 954
   * - 2. attempt 1 with an 8-entry link write buffer
     - the append stall on a full link buffer, which went to 0
     - 944 to 957
     - 946 to 956
   * - 3. attempt 2, with reads kept out of a bank whose head write holds
       up the append
     - trial: the append then idled in 1,440 cycles, 931 of them with the
       oldest entry's descriptor at the head of its bank's write queue,
       losing to reads of that bank
     - 825 to 927
     - 823 to 931
   * - 4. attempt 2, with slots allocated at most 2 ahead of the feed
     - trial: a shorter lag for the bank balance
     - 917 to 949
     - 926 to 955

   * - 5. the RTL of release 2.3 with an entry appended as soon as its
       descriptor is taken, without waiting for its SRAM write
     - trial, as a bound: it drops the blocking of in-order appends that
       attempt 2 showed, and a slot could then be read before its write,
       so the change cannot stand as it is
     - 953 to 960
     - 953 to 960

Attempts 1 and 2 each removed the stall that they addressed and did not
raise the figure. Attempt 2 shows the next limit: appends go in allocation
order, so a descriptor that waits behind reads in one bank holds up the
appends of both banks, and the other bank's write queue drains and idles.
Attempts 3 and 4 were short trials that threw away read cycles, and grants
then waited for their partitions' request credits (``wr_grant_ready`` 0 in
1,086 and 628 cycles). So they do not count as well-founded attempts, and
the rule that ends the search after three such attempts has not been met.

Trial 5 bounds the first idea that attempt 2 suggested: even with appends
that never wait for a descriptor write, the figure stays at 953 to 960
(seeds 1 to 4, no other error reported by the bench). So the in-order
append alone does not limit the rate, and a correct version of it, which
keeps a slot from being read until its write is done, would not reach 990
either. Not tried, and the next steps: let the two link banks take a write
each in one cycle; count waiting link writes in the arbiter's bank
preference; measure the partitions' request credits and the arbiter's
registered group stage, which had no candidate in 643 cycles with an
eligible peer waiting.

The goals ``bench_release_permille`` and ``bench_accept_permille`` stay in
``signoff/pending`` at 957 with this cause, with the checks of every level
that need the run to pass (bench, coverage, mutants, gate-level runs, power
and IR drop).
