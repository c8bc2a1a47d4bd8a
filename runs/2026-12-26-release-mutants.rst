Release mutants and coverage after the kept records
===================================================

The mutant step of the release sign-off left four survivors at b7ea429 with
the unit bench's seven runs. Three of them change what the ports show, and the
unit bench now has a case for each. The fourth is equivalent to the design.
No RTL was changed.

Survivors
---------

Mutant 12 clears bit 1 of ``read_part_hit`` in the term of arbiter group 15,
so a grant of a partition 1 peer in that group does not keep its queue place
in its own read cycle. The partition's queue then takes one read more than its
room allows, and with the partition's operations held 14 rendezvous posts
leave instead of 13 (6 credits and 7 queue places). ``op_stall`` could not
show it, because its peers sit in groups 2, 3, 6 and 9. The new case
``op_stall_edge`` fills the queue of each partition with 12 heads of groups 1
to 12, which leaves the queue one read short, and then grants heads of groups
15 and 0 back to back. The head of group 0 must stay, and exactly 13 posts
may leave. ``op_stall_express`` checks the same limit with heads notified at
the head, one a cycle, so that every read is an express read.

Mutants 14 and 26 raise the fetch request of one parked peer (124 and 158)
while no charge request is free. The fetch pick takes the lowest requesting
peer of a group, so that peer is picked in every free cycle and dropped at the
grant, and the rendezvous peer of the same group (127 or 159) never gets its
record fetched until a cover returns a credit. ``parked_fetch`` was written
for this, but since b7ea429 the early notification of its rendezvous post is
kept in the record buffer, so the post needs no fetch and the case no longer
reaches the fetch pick. The case now first keeps 11 records behind another
peer's unnotified head (peer 0x45), which leaves 5 entries free and stops the
keep. It also checks that each rendezvous post takes exactly one fetch, so
it fails if the record is kept again.

Mutant 22 clears bit 1 of the running OR in ``picked_data`` of arbiter group
11 at the step of index 4. That step adds the slot of index 4 only when bit 4
of ``onehot`` is set, and ``onehot`` is the lowest set bit of the requests,
so the running value from indices 0 to 3 is then zero. The mutant therefore
changes no output under any input. A SAT proof in Yosys of the group's pick
with the mutation at indices 1, 4, 11 and 15 found no difference. The same
proof with bit 1 of the slot itself cleared fails, as it should. The mutant
is left as it is.

Mutant run
----------

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 291 s
         note: survivor 22 (all): rtl/rdv_release_arbiter.sv:101: bit 1 of the value after 'picked_data = picked_data | data[g*16 + i];' stuck at 0 ...
         note: all: 83.3% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (b7ea429 bench)
     - After
     - Caught by
   * - all
     - 26 of 30 (86.7 %)
     - 29 of 30 (96.7 %)
     - 12 by ``directed``, 14 and 26 by ``parked`` seed 9
   * - control
     - 20 of 20
     - 20 of 20
     -
   * - top bench alone, all
     - 25 of 30
     - 25 of 30
     -

The draw did not move with the bench edits.

Coverage
--------

The coverage step passed with 538 of 538 lines and 269 of 269 branches
(100 %) by the top testbench alone. Every line and branch point of
``rdv_release_records.sv`` (38), ``rdv_release_lists.sv`` (87),
``rdv_release.sv`` (80) and ``rdv_release_opq.sv`` (12) is covered by the top
testbench and by the unit bench each on its own, so no case was added for
coverage.

Runs
----

The unit bench passes all seven runs on the RTL (``directed``, ``random`` at
seeds 1 to 3, ``one_bank``, ``parked`` at seed 9 and ``kept``), and on the
netlist in the mutant step. The top's design and bench steps pass (16 of 16
bench items), with the figures of b7ea429 unchanged. Not checked here: gate simulation, the
equivalence check and the layout, since the RTL did not change.
