Sustained throughput for release 2.4
====================================

The ``workload`` run of the locked top testbench gave 957 and 957 on the
RTL of release 2.3, against a goal of 990 for both (Sustained throughput for
release 2.3, run record). We found three limits of the release partition,
each hidden behind the one before it, and the RTL of release 2.4 removes all
three. The run then gives 998 and 999 in the release partition's bench
check of the sign-off command:

.. code-block:: text

   FAIL  bench        14 of 16 items passed, 61 s
           fail pending/run/test=workload: nothing fails under the pending row *:bench:run/test=workload: remove the row
   figures: bench_release_permille=998 bench_accept_permille=999 bench_cycles=23235 bench_latency_cycles=10 ...

(The other failing item is the ``credit`` run, which stays listed in
``signoff/pending``. The workload row was then removed.)

How the limits were found
-------------------------

Counters were added to a scratch copy of the RTL, outside the tree, and
counted over the run's 20,000-cycle window. Each change was then measured
with the ``workload`` run alone over seeds 1 to 8 (``+seed=N``).

- Appends behind a tail stalled in 927 cycles on a full 2-entry link write
  buffer (seed 1). A read takes one bank in nearly every cycle, so a link
  word waits until a run of reads in its bank ends. The allocation queue
  fills behind the stalled appends and the ingress slot queue runs dry, so
  ``hq_hdr_ready`` fell in 923 cycles. With 8 entries the stall is gone.
- The 16-entry record buffer then held the records of eligible heads and of
  slots notified behind their heads, and records that found no entry were
  fetched again: 3,292 fetches on each of partitions 2 and 3 and 1,303 on
  partition 0 (seed 1). Those partitions' operation queues waited for credit
  in over 1,000 cycles, reads of their peers were held, and on some seeds
  every slot was taken (921 to 983). With 32 entries the fetches fall to
  500 to 600 a partition, the operation queues wait for credit in a few
  cycles at most, and the buffer holds about 14 kept and 12 ready records
  on average.
- The append then waited for its descriptor's write (270 cycles on seed 6).
  At one post a cycle the bank that the read leaves free takes the one
  write of the cycle, so each write queue drains only as fast as it fills
  and its level walks up and down. With 16 entries a bank the append no
  longer waits for it.

.. list-table:: ``workload`` run, seeds 1 to 8
   :header-rows: 1

   * - RTL
     - ``release_permille``
     - ``accept_permille``
   * - release 2.3
     - 952 to 961
     - 953 to 960
   * - 8 link entries
     - 975 to 977 (seeds 1 to 4)
     - 974 to 976
   * - 8 link entries, 32 record entries
     - 976 to 984
     - 976 to 983
   * - 8 link entries, 16 write entries
     - 884 to 945
     - 890 to 951
   * - 32 record entries, 16 write entries
     - 956 to 961
     - 956 to 961
   * - release 2.4: all three
     - 997 to 999 (seeds 1 to 12)
     - 997 to 999

Also measured and not taken, each over seeds 1 to 8 unless named:

- 24 record entries with the other two: 993 to 999 and 996 to 999. It
  saves about 3,000 cells but leaves less margin.
- Bank preference made again in every cycle in each group of the arbiter,
  with 8 link entries: 955 to 982. With 8 link entries and 32 record entries
  it gave 986 to 993. With all three it changed nothing (998 to 999).
- With that arbiter and 8 link entries, reads steered away from the bank
  that holds the oldest descriptor write: 921 on seed 2, where every slot
  was taken.
- Reads that take a descriptor still waiting in the write queue: with that
  arbiter, 940 to 980 (seeds 1 to 4) with 16 record entries and 985 to 992
  with 32. With all three buffers and the old arbiter, no gain (998 to 999).
- With that arbiter, 8 link entries and 32 record entries, slots allocated
  to the bank with fewer descriptor writes ahead of it, at most 4 ahead of
  the feed: 987 to 999, and 989 to 999 with the reads from the write queue
  as well.
- A record buffer of 16 entries that keeps records behind heads only with
  10 free, with 8 link entries and the allocation above: 852 to 978.

Cost and what stays open
------------------------

The three buffers take the release partition from 52,005 to 60,596
synthesized cells (11,827.8 to 13,559.9 um2), of which the record entries
take about 6,200 and the write queue entries about 3,000 (synthesis counted
637 fewer cells with the 8 link entries than without). That is over the 54,000 cells that the sign-off
command's size check allows for this level, and ``rdv_release:size:cells``
stands in ``signoff/pending`` with these figures. The record buffer finds
its writers' ranks in groups of 8 entries. One chain through all 32 entries
missed the clock by 220 ps in the synthesis estimate, and the groups bring
it back to the 2 ps of release 2.3.

The release unit bench was sized for 16 record entries. It takes 32 now, and
its cases follow the sizes. With ``RECORD_ENTRIES`` left at 16 against the
new RTL, all 7 of its runs fail, 6 of them on record buffer figures, so its
record checks see the change. The
``one_bank`` case now stops its eager posts, which wait behind heads that
are never notified, while 16 slots are free: with the faster appends they
took every slot, and then no slot can be fed to the idle peer at all. A new
check fails the case when every slot is listed, and it does so in a scratch
copy of the bench whose posts do not stop ("every slot is listed, so the
case has no slot for the idle peer", 512 listed). The
``records`` case allows one fetch more than before, because bus 1 stores a
record only with two entries free.

Not done: the counters stay out of the tree, so these figures come from the
scratch copies named above and are not rebuilt by any make rule. The claim
that any one of the three alone is not enough rests on the eight seeds
above. The commit that brought the buffers in gives 986 to 993 for the run
without the 16 write entries. That figure came from a copy that also had
the arbiter's per-cycle bank preference, and the table gives the run
without it.
