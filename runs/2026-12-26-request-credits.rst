Request credits of the ingress
==============================

In the capacity run (every post to partition 0) the partition took headers
and grants at about 0.51 a cycle, although the testbench offered a header in
93% of the cycles and the partition's input queues were full in fewer than 5%
of them. We suspected the request credits of the ingress, 4 per channel and
partition.

Counter evidence
----------------

A counter in a scratch build of the top testbench (``BENCH_PROBES``, capacity
window of 10,000 cycles, run without +seed) counted the cycles in which the
ingress held a header or grant for partition 0 with no credit left, and timed
each request from its send to the edge at which its credit can be used again.

.. list-table::
   :header-rows: 1

   * - Counter, partition 0
     - 4 credits
     - 8 credits
   * - header waiting in the decision stage
     - 9,343
     - 5,952
   * - of which with no header credit
     - 4,221 (header queue full in 455)
     - 682 (88)
   * - grant waiting in the grant stage
     - 9,458
     - 9,936
   * - of which with no grant credit
     - 4,337 (grant queue full in 415)
     - 4,666 (432)
   * - ``hq_hdr`` offered and not ready
     - 4,154
     - 636
   * - header credit loop, mean (min to max)
     - 7.5 (4 to 15)
     - 9.1 (4 to 23)
   * - grant credit loop, mean (min to max)
     - 7.6 (4 to 13)
     - 15.1 (6 to 23)

The request channels and the credit pulses have no band stage, so the loop
is four cycles when a request is taken at once: the ingress output register,
the queue entry, the partition's credit register and the counter. The rest
of the 7.5 cycles is time in the partition's queue. With 4 credits the
ingress therefore sends at most 4 / 7.5 = 0.53 a cycle to one partition, the
rate that was measured.

Change
------

``REQ_CREDITS`` is 8, and the header and grant queues of the partition are 8
deep, with the order matrix and the blocking compares sized from the depth
(``REQ_DEPTH`` in ``rdv_match``, which is built without the package). The
credit counters of the ingress are 4 bits wide. A partition takes at most one
header and one grant a cycle, so the one-bit credit pulses carry any credit
count. The unit testbench still sends with its own 4 credits, which the
deeper queues accept unchanged.

Results
-------

Capacity in the top testbench with the probes. Means are over seeds 1 to 8
(``+verilator+seed+N +seed=N``). Occupancies are of the busier bank, per
thousand cycles.

.. list-table::
   :header-rows: 1

   * - ``REQ_CREDITS``
     - run without +seed
     - mean, seeds 1 to 8
     - random order, run without +seed and mean
     - tag and data SRAM, mean
     - ``rdv_match`` cells, um2
   * - 4
     - 513
     - 512
     - 110, 120
     - 768, 512
     - 31,534, 6,339
   * - 6 (scratch copy)
     - 513
     - 517
     - 109, 106
     - 776, 517
     -
   * - 8
     - 521
     - 525
     - 97, 121
     - 788, 525
     - 33,441, 6,656

Port counters of partition 0 with 8 credits (run without +seed): header queue
full in 88 cycles and grant queue full in 433, 5,268 headers and 5,271
grants taken, all four walk contexts busy in 2,079, notification credits at 0
in 2,054 cycles with a notification waiting in 1,143, operation queue never
full.

The ingress no longer holds headers back, but the gain is only 2.5%. Grants
now wait about 11 cycles in the partition's queue, since the partition itself
runs close to the same rate. Each post costs 3 tag SRAM accesses, and the tag
SRAM of the busier bank is busy in 788 of every thousand cycles. The 317 um2
(5% of ``rdv_match``) come from the four more entries of each queue (48 bits
a header, 94 a grant) and the wider order matrix. Synthesis estimates the clock as met with 2 ps to spare (8 ps
before).

The top's own logic, synthesized with the partitions as black boxes, has
11,418 cells, 3,013 registers and 2,652.9 um2 (11,439, 3,005 and 2,651.6
before), so the wider counters cost 8 registers.

The sign-off command's bench check passes all 12 top runs, with
``latency_cycles`` 10, ``partition_match_permille`` 523 and random order 106
at its own seed (512 and 106 before). The isolation figure moved from 804 to
796. The unit testbench passes its ten registered runs and ``full`` at seeds
1 to 40.

Not checked: placement, timing after placement and the equivalence check.

Next cache and one-cycle retire with 8 credits
----------------------------------------------

We measured the next cache and the one-cycle retire of the match bank record
again on top of the 8 credits, in scratch copies of the RTL.

.. list-table::
   :header-rows: 1

   * - Bank, 8 credits
     - run without +seed
     - mean, seeds 1 to 8
     - random order, run without +seed and mean
     - tag and data SRAM, mean
     - ``rdv_match`` cells, um2
     - clock by estimate
   * - base (as committed)
     - 521
     - 525
     - 97, 121
     - 788, 525
     - 33,441, 6,656
     - met by 2 ps
   * - next cache, retire by the unlink step
     - 596
     - 547 (one seed at 400)
     - 90, 110
     - 550, 547
     - 35,150, 6,886
     - missed by 93 ps
   * - next cache and one-cycle retire
     - 631
     - 607
     - 135, 117
     - 610, 607
     - 35,117, 6,898
     - missed by 94 ps

Both together give 16% more throughput for 3.6% more area of ``rdv_match``,
so by throughput for area they should go in. With the cache the rate is set
by the notification credits (at 0 in 2,978 of 10,000 cycles, with a
notification waiting in 2,517) and by grants waiting in the partition's
queue, not by the SRAMs. Synthesis now misses the clock by about 93 ps with
the cache, on a path from the grant queue to a clock gate and on one from a
walk context's peer to another context's busy flag. All 12 top runs pass
with both, ``latency_cycles`` 10.

Hang of the unit run full
-------------------------

With the cache, ``+test=full +seed=3`` stops with bank 0 holding 256 entries,
247 unmatched headers and 9 orphan grants. No walk context is busy or waiting,
so the partition has nothing left to do, and the testbench sends no grant.
The partition's state agrees with the testbench's own count (256 entries,
no retire unconfirmed).

We followed one header. Header 2338 (peer 32, tag ``d4ffc0``) was sent at
cycle 21,001, when the testbench counted 256 entries and 2 unconfirmed
retires, so it was marked as sent without room. It waited for an entry in
walk context 2 from cycle 21,122 and was listed at cycle 21,127 when a
retire freed one. It was still marked at the stall at cycle 55,792, at the
head of its peer's list and never granted.

The fault is in the testbench. It holds back the grant of a header marked as
sent without room until ``room()`` is seen, which needs fewer than 256
entries counted. In an overflowing bank every freed entry is taken again at
once by a new header, sent under the rule that allows up to two headers
beyond the bank's size, so a count below 256 is rare (6 cycles between cycles
21,000 and 22,600 in this run) and the marks are cleared only when a grant
draw happens to fall in one of them. Unmarked headers are granted, matched
and retired, marked ones take their places, and once every unmatched header
in the full bank is marked no grant is sent again. A retire that completes
sooner, as with the cache, shortens those windows, which is why the base
rarely meets the case. A header can only be waiting for an entry while more
than 256 entries are counted, so the mark can be cleared as soon as
``entries + unconfirmed`` is at most 256 (``<=`` in place of the ``<`` of
``room()`` in ``pick_owed``).

With that one comparison changed in a copy of the testbench, the base with 8
credits, the cache alone and the cache with the one-cycle retire pass the ten
registered unit runs and ``full`` at seeds 1 to 40. With the testbench as it
stands, ``full`` fails at seed 35 with the cache alone and at seeds 3, 17,
20, 33 and 34 with the cache and the one-cycle retire.

Neither is kept yet. They wait for the testbench change, and the clock miss
must be closed before they go in.
