Match partition bank, attempt 1 built
=====================================

We brought the bank of attempt 1 (Match partition capacity, run record) onto
the current match partition: tag and data SRAM granted separately, a
first-unmatched pointer and a reservation per header list, one-write
appends with the slow path kept for lists without a reservation,
reservations taken from another list when the free map is empty. The
full-bank rules of the review (G4 to G7), grants passing queued headers of a
waiting peer and the parked eager entries stay as they were. An eager entry
is appended matched and never becomes a list's first unmatched entry. The
operation queue of the partition now holds six messages.

Attempt 1 also had a next cache of 8 lines a bank and a retire that
completes in its own cycle on a cache hit. We measured both before keeping
them.

Next cache and one-cycle retire
-------------------------------

Capacity figures of the top testbench with the SRAM probes, seeds 1 to 24
(``+verilator+seed+N +seed=N``). The run is bimodal: a seed either settles
near 265 or near 160, where a few peers pile up matched posts behind their
heads and the release's fetch loop sets the rate. The rows with 6 credits
are estimates from a copy of the release with ``OP_CREDITS`` 6 and nothing
else changed, seeds 1 to 16.

.. list-table::
   :header-rows: 1

   * - Bank
     - ``rdv_match`` cells, um2
     - mean, seeds 1 to 8
     - mean, all seeds
     - random order, all seeds
     - tag SRAM, busier bank (per thousand)
     - with 6 credits
   * - at RTL freeze
     - 22,755, 5,225
     - 160
     -
     -
     - 921
     -
   * - attempt 1, whole
     - 32,231, 6,480
     - 214
     - 227
     - 103
     - 315
     - 375
   * - without the one-cycle retire
     - 32,044, 6,467
     - 224
     - 224
     - 114
     - 333
     - 443
   * - without the next cache (as built)
     - 30,891, 6,263
     - 256
     - 250
     - 113
     - 388
     - 429

Seeds in the slow mode were 9 of 24 with the whole attempt and 4 of 24
without the cache, and the seeds in the fast mode averaged 268 either way.
The cache takes the retire's tag read away (645 against 464 per thousand
with 6 credits) but the tag SRAM is not the limit, so the 220 um2 of the
cache and the 13 um2 of the one-cycle retire buy no throughput. Both were
left out.

Only with the release's fetch loop gone, as in attempt 2, can the retire's
tag read matter: at 627 per thousand a bank would spend about 0.94 of its
tag SRAM cycles with three tag accesses a post. The measurement should be
repeated when that release change is in.

Unit bench
----------

Two scenarios of the unit bench (``directed``, dispatch turns, and
``full_drain``, waiting header and parked grant) kept walk contexts busy
with grants that walked a list of matched headers. A grant walk now starts
at the first unmatched entry, so those walks ended at once and the
scenarios lost their set-up: no contest for the last walk context, and a
parked grant that resumed while its bank was still full and was dropped, as
the interface allows. The lists that these scenarios walk now hold unmatched
headers. The bench sends with 6 operation credits.

Results
-------

- Unit bench, all nine runs pass.
- Top testbench, all 12 runs pass in the sign-off command's bench check,
  ``latency_cycles`` 10, ``partition_match_permille`` 262 and 123 in random
  order at its own seed (264 and 129 with the next cache).
- Seed 1 with the seed plusargs gives 263 and 138, lists of 3.8 headers, tag
  and data SRAM of the busier bank 395 per thousand (875 and 207 in random
  order).

Order only equal tags
---------------------

The order rule of attempt 3 followed. A header and a grant of one peer keep
their arrival order only when their tags are equal, and at most one search
of a peer starts a cycle. The busy bit still gives a peer one list operation
at a time, so no two searches of a peer touch its lists together. A header
and a grant of one peer can now be parked in walk contexts at once (they
resume header first), and a grant can pass an older header of its peer in
the header queue. A new unit run, ``tag_order``, checks both cases, a header
and a grant taken in one cycle, and the equal-tag order. It fails on the
previous commit in all three new cases and passes now.

.. list-table::
   :header-rows: 1

   * - Order rule
     - ``rdv_match`` cells, um2
     - mean, seeds 1 to 8
     - mean, seeds 1 to 24
     - random order, seeds 1 to 8
     - with 6 credits, seeds 1 to 16
   * - arrival order
     - 30,891, 6,263
     - 256
     - 250
     - 121
     - 429
   * - equal tags only
     - 31,534, 6,339
     - 251
     - 238
     - 98
     - 438

With the release as it is, the rule gains nothing, since the release's fetch
loop sets the rate. With 6 credits the seeds in the fast mode move from
about 445 to about 500, but more seeds fall into the slow mode, so the mean
hardly moves. The random-order figure drops, as in attempt 3. Seed 1 gives
264 and 96, SRAMs of the busier bank 396 per thousand (891 and 147 in random
order), and the sign-off bench check 261 and 91 at its own seed.

Not checked: layout, timing after placement, equivalence, and the area
against the outline, which leaves about 370 um2 a partition where the bank
needs 1,114 um2 more.

Next cache and one-cycle retire with the kept records
-----------------------------------------------------

With the release keeping the records of slots notified behind the head and
sending with 6 operation credits, retires now follow their matches closely.
The base bank gives ``partition_match_permille`` 513 at the run without +seed
and 512 over seeds 1 to 8, with the tag SRAM of the busier bank enabled in
770 of every thousand cycles and the data SRAM in 513, which is 3 tag
accesses a post. We brought the next cache of attempt 1 (8 lines a bank)
and the one-cycle retire back onto the current RTL and measured them in the
top testbench with the SRAM probes.

.. list-table::
   :header-rows: 1

   * - Bank
     - ``rdv_match`` cells, um2
     - run without +seed
     - mean, seeds 1 to 8
     - random order, mean
     - tag and data SRAM, busier bank (per thousand)
     - unit run ``full``, seeds 1 to 40
   * - base
     - 31,534, 6,339
     - 513
     - 512
     - 120
     - 768, 512
     - all pass
   * - next cache, retire by the unlink step
     - 32,234, 6,520
     - 563
     - 562
     - 117
     - 562, 562
     - seed 35 fails
   * - next cache and one-cycle retire
     - 32,987, 6,538
     - 603
     - 604
     - 113
     - 604, 604
     - seeds 3, 17 and 20 fail

The cache now hits on nearly every retire, so each post costs exactly 2 tag
and 2 data accesses. The cache adds 181 um2 and 10% of throughput, the
one-cycle retire 18 um2 and another 7%. The random-order figure does not
move, since there the walks are the limit. Synthesis estimates the clock at
1,250 ps met with 2 ps to spare for the whole attempt (8 ps for the base)
and missed by 92 ps for the cache alone.

Both variants fail the unit run ``full`` on some seeds, which the base
passes on all 40. The registered run ``+test=full +seed=3`` fails with the
whole attempt. The partition goes idle with bank 0 holding 256 entries,
247 of them unmatched headers, and the testbench still holds those headers
as waiting for room, so it sends no grant for them:

.. code-block:: text

   ERROR cycle 55792 [full bank traffic] nothing returned for 3000 cycles with requests outstanding
   ERROR cycle 88369 [full bank traffic] 247 headers still listed after 30000 cycles of drain

A check of every valid cache line against its SRAM word, and of every
cached retire against the head's word, found no difference, so the lines
are right and the fault lies in the changed timing of retires in a full
bank. It is not yet known whether the partition lists a header that it
should hold back or the testbench's room count is late by the cycle that a
retire without a tag read saves. Neither part was kept.

Port counters of partition 0 in the capacity window of the base (10,000
cycles, run without +seed) show that the partition is not the limit:

.. list-table::
   :header-rows: 1

   * - Counter
     - Cycles
   * - header queue full, not taken
     - 86 (31 no idle context, 18 lost to the grant, 35 peer held)
   * - grant queue full, not taken
     - 74 (25 no idle context, 18 lost to the header)
   * - header and grant taken
     - 5,141 and 5,139
   * - all four walk contexts busy
     - 2,028
   * - notification credits at 0
     - 1,963, with a notification waiting in 1,096
   * - operation queue full
     - 0

The input queues are full in fewer than 5% of the cycles, so headers and
grants reach the partition at about 0.51 a cycle, although the testbench
offers a header in 9,340 of 10,000 cycles. The limit lies upstream, between
the testbench's offer and the partition's queues (ingress and slot credits),
and was not traced further. A deeper queue or more notification credits
would not raise the figure.
