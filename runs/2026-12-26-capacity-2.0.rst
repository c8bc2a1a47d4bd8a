Match partition capacity for release 2.0
========================================

Release 2.0 takes the three attempts of the capacity record (Match partition
capacity, run record) into the RTL, one step at a time, and two further
levers that the port counters showed as the limit. Every step passed the
match and release unit benches and the 12 runs of the top testbench before
the next one. The testbench is the locked one of commit 538e89c, so the
capacity run, its workload and its figures are the same as for release 1.4.

Figures are from the top testbench in Verilator, in a build of our own
with ``BENCH_PROBES`` defined. The first column is the run without ``+seed``
and without the simulator's options, and the mean is over seeds 1 to 8. The
sign-off command starts the same run with ``+verilator+seed+1`` and random
reset values, and for the RTL as built it gives 621 (random order 112, tag
and data SRAM enabled 622 and 621 per thousand), which is the figure as
built. Our build repeats those figures with the same options. Occupancies are from a build with ``BENCH_PROBES`` defined, for
the busier bank of partition 0, per thousand cycles of the capacity window.

.. list-table:: ``partition_match_permille`` step by step
   :header-rows: 1

   * - Step
     - Without ``+seed``
     - Mean, seeds 1 to 8
     - Random order, without ``+seed``
     - Tag / data SRAM enabled
     - Run record
   * - bank at the earlier freeze (release 1.4)
     - 196
     - 160
     - 90
     - 872 / 228
     - Match partition capacity
   * - records of slots behind the head kept, 6 operation credits, on that
       bank
     - 285
     - 264
     - 112
     - 945 / 289
     - Release records kept behind the head
   * - attempt 1's bank without its next cache, on the old release
     - 262
     - 256
     - 123
     - 388 / 379 (mean)
     - Match partition bank
   * - and the order of equal tags only
     - 261
     - 251
     - 91
     - 396 / 396 (seed 1)
     - Match partition bank
   * - both, with the release change
     - 513
     - 512
     - 110
     - 770 / 513
     - Match partition bank
   * - and 8 request credits
     - 521
     - 525
     - 97
     - 788 / 525
     - Request credits
   * - and the next cache with the one-cycle retire (as built)
     - 631
     - 607
     - 135
     - 631 / 631
     - this record

The last row is the RTL of release 2.0, measured from the merged tree
(means of seeds 1 to 8: 619, 605, 609, 615, 582, 598, 626 and 601). The
lists held 3.8 unmatched headers a peer in both parts of the run.

Why each step
-------------

The release change came first in effect. With the bank at the earlier
freeze it moved the figure to 285, and the tag SRAM stayed busy in about 90%
of the cycles, so the old bank was again the limit. Attempt 1's bank halved
the tag accesses of a post, but alone it gave 262, because the release's
fetch loop then set the rate (two notifications and a round trip for every
post matched behind its list's head). Together they gave 513.

At 513 the partition's queues were full in under 5% of the cycles while the
bench offered a header in 93% of them. A counter in a scratch build showed
the ingress holding a header for partition 0 without a request credit in
4,221 of the 10,000 cycles (grants 4,337), on a credit loop of 7.5 cycles on
average. Four credits give at most 0.53 requests a cycle, which is the 513.
Eight credits and 8-entry partition queues moved the limit into the
partition for 317 um2 a partition (521).

A post then cost 3 tag accesses, the third being the retire's read of the
head's next pointer. The next cache, which the walk fills when it matches an
entry, removes that read, and the one-cycle retire completes a retire on a
cache hit without the second cycle. Both were left out of the first step,
because with the old release the retires came long after the walk and
missed the cache. With the release change they hit, and a post costs
exactly 2 tag and 2 data accesses. The unit run ``full`` then hung at some
seeds. The fault was in the unit bench, which cleared a header's
sent-without-room mark only below 256 counted entries, so a full bank of
marked headers got no grant. With that fixed, all ten unit runs pass, and
``full`` passes at seeds 1 to 40.

The order rule of attempt 3 gave nothing on its own here, since the busy bit
still gives a peer one list operation at a time. It lets a header and a
grant of one peer with different tags pass each other at the queue heads,
and it lowered the random-order figure, as the capacity record found.

What limits the rate
--------------------

Counters added to a scratch copy of the RTL (not committed) over the window
of the run without ``+seed`` (631) show the partition short of idle walk contexts. The
bench offers a grant in 9,990 of the 10,000 cycles, but ``wr_grant_ready``
is low in 3,678, whenever the ingress has no request credit for partition 0,
because the grant queue always holds 5 or more grants. Its head was not
taken in 3,688 cycles:

.. list-table::
   :header-rows: 1

   * - Why the grant queue's head was not taken
     - Cycles
   * - no idle walk context
     - 1,509
   * - the last idle context went to the header queue (they take turns)
     - 1,221
   * - a resume took the lookup port
     - 439
   * - a retire of the same peer went first
     - 415
   * - behind a parked search of its peer
     - 104

Of the 40,000 context-cycles, 35% were idle and 31% held a notification: a
context stays busy until its notification is taken, and notifications leave
one a cycle with 2 credits. Four notification credits with 4-entry merge
FIFOs gave 610 in that run, no better than 631, so they were left
at 2. Five and six walk contexts (the requirements accept 2 to 6) gave 500 in
that run and 519 and 531 over seeds 1 to 8. At 500 the partition
falls into a lockstep of period two in which every search parks on a busy
peer and then resumes, one peer at a time. That convoy in the dispatch rules
was not traced further, and it is listed as a weakness. The next levers
would be a fix of the convoy and then a notification FIFO that frees a
grant's context when its compare ends. Neither was built for this release.

The SRAMs are not the limit: the tag and data SRAMs of each bank are enabled
in 631 of every thousand cycles, and a context's request for a port was
refused in about 1% of them. The release is not the limit either: its record
buffer never held more than 3 entries, its operation credits were at 0 in 21
cycles and ``wr_desc`` never stalled. The bound of this data layout (one
match a cycle with every SRAM busy in every cycle) is still 1.6 times away.

Area
----

.. list-table:: Synthesis of ``rdv_match``
   :header-rows: 1

   * - Step
     - Cells
     - Area (um2)
   * - bank at the earlier freeze
     - 22,755
     - 5,225
   * - attempt 1's bank without its next cache
     - 30,891
     - 6,263
   * - and the order of equal tags only
     - 31,534
     - 6,339
   * - and 8 request credits
     - 33,441
     - 6,656
   * - and the next cache with the one-cycle retire (as built)
     - 35,117
     - 6,898

The release changed by 43 um2 (50,703 cells, 11,694 um2) and the top's own
logic by 8 registers.

Not checked here
----------------

These are RTL simulations. The layouts and the sign-off of the RTL as built
are in release run 2.0. The notification credits were not changed or
measured beyond the counter above.
