Match bank: directed cases and mutant checks
============================================

We checked the bank of commits 5ad7535 and bd32ad8 against the list
situations that its first-unmatched pointers, reservations and steals
create. The unit bench gains two runs, ``bank_lists`` (seed 10) and
``bank_steal`` (seed 11). Each case starts from reset, so the free map hands
out the same entries in every build, and checks at the partition's ports the
notifications (slot and record), fetch replies, ``post_done`` and
``grant_dropped``. Probes of the peer flops, the free map and the tag SRAM
check that each case reached its situation, and a case that does not fails.
The probes are left out of builds with the cell models (``FUNCTIONAL``), as
in the release bench. The RTL passed every case, and no design change was
made.

Cases
-----

Each case runs in both banks.

.. list-table::
   :header-rows: 1

   * - Case (run)
     - Situation reached
     - Checked at the ports
   * - ``scenario_old_word`` (``bank_lists``)
     - A header matched at the first unmatched entry keeps an unflagged tag
       word. Its retire frees the entry, which becomes the reservation that
       another peer's tail links to. That peer's grant carries the old tag.
     - The grant misses and is listed (no notification), a later header
       takes it over with its record, three retires with fetches
   * - ``scenario_tail_hit`` (``bank_lists``), reservation kept
     - A grant hits the first unmatched entry, which is the tail, and the
       list is left with no unmatched entry.
     - The next header of the same tag is appended on the fast path and is
       the one the next grant matches (its slot, not the old entry's)
   * - ``scenario_tail_hit`` (``bank_lists``), reservation taken
     - As above, after a grant of another peer took the list's reservation
       in a bank with no other free entry.
     - The same, with the header appended on the slow path after a retire
       frees an entry, and the fetch of the new head
   * - ``scenario_retire_first`` (``bank_lists``)
     - A retire of the head while the first-unmatched pointer names it (a
       hit further on flagged it, a hit at the first moved the pointer onto
       it). Another peer's fourth header reuses the freed entry.
     - Grants of the first peer with the other list's tags miss and are
       listed, its own grant matches its third header, a header takes one
       listed grant over, every entry retires
   * - ``scenario_take_chain`` (``bank_lists``)
     - The tail links to the reservation, and headers take listed grants
       over in the middle, at the head and as the last one. The taken entry
       links to the reservation, and a header behind it uses the fast path.
     - Five entries retired in order, each retire with a fetch whose record
       is that of the next header
   * - ``scenario_steal_grant`` (``bank_steal``)
     - The free map and the spares are empty, and three lists hold a
       reservation each. Three grants that miss (one on an empty header
       list, two after a walk) take all three.
     - No ``grant_dropped`` until the bank is full, then exactly one for the
       next grant. Headers take the three grants over with their records.
   * - ``sweep_steal_race`` (``bank_steal``)
     - The owner's reservation is taken by another peer's append, with the
       owner's header arriving 0 to 15 cycles after that grant behind a long
       walk.
     - The owner's header and the thief's grant both match later, and the
       owner's list retires with the fetch of its second entry

Both appends need the bank's tag SRAM, so a steal and its owner's append
cannot share a cycle. The nearest the ports allow is the steal in the cycle
before the owner's append, and the sweep reaches it in both banks, including
a round in which the owner's header search starts in the steal cycle itself
(it loads the reservation that the steal is taking in that cycle). The
sweep fails unless that round occurs.

To see that the cases fail on a faulty bank, we ran them on three scratch
copies of the RTL, each with one fault, outside the repository.

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
   * - a hit at the tail leaves the first-unmatched pointer valid
     - ``scenario_tail_hit``: the probe in both variants, and at the ports
       with the reservation taken (the next grant walks into another list
       and its notification never comes)
   * - a walk context ignores a steal of its peer's reservation
     - ``sweep_steal_race``: from the round with delay 1 on, notifications
       due are never sent and the stall check fails
   * - a retire ignores the first-unmatched pointer on its head
     - ``scenario_retire_first``: notifications due are never sent and the
       stall check fails

The first fault leaves the partition correct with the reservation kept,
because the stale pointer names the entry that the next append fills.

Mutants
-------

The mutant step (``--only design,bench,mutants -j 4``) before and after the
two runs. The draw does not depend on the bench.

.. list-table::
   :header-rows: 1

   * - Draw
     - c7b7a9b
     - With ``bank_lists`` and ``bank_steal``
   * - all
     - 27 of 30 (1 equivalent), survivors 13, 15, 19
     - 28 of 30, survivors 15, 19
   * - control
     - 20 of 20
     - 20 of 20

Mutant 13 holds ``grant_start`` at 1 in ``grant_first_step``. A grant of the
queue head that parks on its busy peer then still claims the first-step
port, so ``tag_spare`` drops, and a grant that misses the entry where its
walk started defers the next read by a cycle. ``scenario_second_entry``
(``bank_lists``) sends a grant that hits the second unmatched entry, with an
orphan grant of the same peer one cycle behind it. The notification must
come 6 edges after the request (one more than a hit at the head). With the
mutant it comes after 7 in bank 1.

Mutants 15 and 19 change ``data_used`` only after a walk context has been
given the bank, and they cannot be seen at the ports. A walk context asks
for the data SRAM only in ``WAIT_APPEND``, where it also asks for the tag
SRAM, so every context that is served sets ``tag_used``. ``data_open`` is
read only together with ``tag_open``, and every later context that asks for
the data SRAM also asks for the tag SRAM, so nothing served after that point
depends on ``data_used``. The implication was proved on
``rdv_match_walk`` alone with a SAT check over one step from any state
(``data_req & ~tag_req`` never 1). The sign-off command's own proof stops at
its conflict limit for both.

The control draw is 20 of 20 with the unit bench and 14 of 20 by the top
bench alone. The six that only the unit bench catches (93, 94, 95, 97, 101,
107) are caught by ``full_drain``, ``full`` and ``directed``.

Coverage
--------

The coverage step (``--only design,bench,coverage -j 4``) gave 632 of 632
lines and 301 of 301 branches before the new runs (99.7% of each by the top
bench alone), so no line was left to reach.

Not checked
-----------

The probe checks ran only in our RTL builds without ``FUNCTIONAL``. The
sign-off command runs the unit bench only in its coverage, mutant and
gate-level steps, all compiled with that define, so there the cases rely on
the same reset state and only the port checks run. Both new runs pass in the
coverage step. The gate-level step was not run.
