Release records: notifications that meet a release or an append
================================================================

We checked the kept records of commit b7ea429 against notifications that
land in the same cycle as the move of their slot to the head. The unit bench
gains a run, ``kept``, whose cases time each notification to the cycle and
check at the clock edge that the named cycle happened. The RTL passed every
case as it stands, and no design change was made.

Notification against the release of the head
---------------------------------------------

The release stage only marks the next slot S2 as head. The promote stage,
one cycle later, forms the retire of S1 from the state after that edge, so a
notification of S2 in the release cycle is already seen there. With fewer
than 6 entries free S2 is only armed, and the retire carries its fetch. With
6 or more free the record is kept in that cycle and S2 is eligible at the
promote stage without a fetch. A notification in the promote stage finds S2
at the head and is stored there.

.. list-table::
   :header-rows: 1

   * - Case
     - Notification lands
     - Entries free
     - Kept
     - Fetches
   * - ``meet_release_short``
     - release of S1
     - 5
     - no
     - 1, with the retire
   * - ``meet_release_edge``
     - release of S1
     - 6
     - yes
     - 0
   * - ``meet_release_room``
     - release of S1
     - 16
     - yes
     - 0
   * - ``meet_promote_short``
     - promote of S2
     - 5
     - no (stored at the head)
     - 0
   * - ``meet_promote_room``
     - promote of S2
     - 16
     - no (stored at the head)
     - 0
   * - ``meet_append_new_short``
     - append to an empty list
     - 5
     - no (express read)
     - 0
   * - ``meet_append_new_room``
     - append to an empty list
     - 16
     - no (express read)
     - 0
   * - ``meet_append_behind_short``
     - append behind the head
     - 5
     - no
     - 1, with the retire
   * - ``meet_append_behind_room``
     - append behind the head
     - 16
     - yes
     - 0

Every post left with its own record.

Bound on kept records
---------------------

The threshold is taken from the free count at the start of the cycle, and
both buses may keep in that cycle. Kept records therefore reach at most
16 - 6 + 2 = 12 entries, and at least 4 entries always remain for the heads'
records. ``kept_bound`` reaches exactly 12 with two keeps from 6 free, and
then 4 of 6 notified heads are stored and the other 2 are fetched once
entries are freed. ``kept_bound_odd`` crosses at 7 free and stops at 11. The
bench now fails a run in which more than 12 records are kept, and every drain
checks that all 16 entries are free again.

Parked slots and resets
-----------------------

A parked slot notified behind its head keeps its length, which is dropped at
the head, and the length is fetched again for the charge request.
``parked_kept`` shows the drop and the fetch, and the entry is free once the
post has left, with and without 9 other records kept. A mix of parked and
rendezvous posts of 2 to 6 peers ran for 12 phases with 0 leaks, and a reset
with 6 records kept left all 16 entries free and traffic ran again.

Runs
----

The bench was built with Verilator and run directly.

.. code-block:: text

   directed                     BENCH PASS
   random, seeds 1, 2 and 3     BENCH PASS
   one_bank                     BENCH PASS
   parked, seed 9               BENCH PASS
   kept                         BENCH PASS

The probes of the record buffer read internal names, so they are compiled
only for the RTL. The mutant runs simulate the netlist with the cell models
and keep only the checks at the ports. The first mutant run failed to build
the bench for this reason.

Mutants
-------

The mutant step of the release sign-off ran with the unit bench's seven
runs, ``kept`` among them.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 354 s
         note: all: 83.3% by the design's own bench alone, which is what binds at a release
         note: control: 90.0% by the design's own bench alone, which is what binds at a release

All mutants: 26 of 30 caught (86.7 %, at least 85). Control mutants: 20 of
20. Four mutants survive, and none of them touches the record buffer:

* 12, bit 1 of ``read_part_hit`` stuck at 0 (queue places kept for reads of partition 1)
* 14, ``head_parked_q[124]`` stuck at 0 in ``fetch_request``
* 22, bit 1 of the arbiter's ``picked_data`` in group 11 stuck at 0
* 26, ``~head_parked[p] | check_room_q`` stuck at 1 in ``fetch_request``

They still need unit bench checks. The top bench alone catches 25 of 30,
which is below the 85 % that binds at a release.
