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
