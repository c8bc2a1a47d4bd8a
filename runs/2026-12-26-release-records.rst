Release records kept behind the head, and 6 operation credits
=============================================================

Attempt 2 of the capacity record (Match partition capacity, run record) was
taken into the release at commit b7ea429, with the bank as built. A
notification for a slot behind its list's head now stores the grant record in
the record buffer, keyed by slot, while 6 of the 16 entries are free, and
such a slot is eligible as soon as it heads its list. The retire and fetch
credits rose from 2 to 6 a partition, and the match partition's operation
queue from 2 to 6 entries.

We ran the top testbench in Verilator with ``BENCH_PROBES`` defined, from the
commit before (538e89c) and from b7ea429. The first columns are the run without ``+seed``
and without the simulator's seed options. The sign-off command adds
``+verilator+seed+1`` and random reset values, which changes the figures a
little (Match partition capacity for release 2.0, run record).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before, run without +seed
     - After, run without +seed
     - Before, seeds 1 to 8
     - After, seeds 1 to 8
   * - ``partition_match_permille``
     - 196
     - 285
     - 160.5 (92 to 244)
     - 263.8 (259 to 269)
   * - ``partition_random_match_permille``
     - 90
     - 112
     - 115.0 (69 to 143)
     - 111.6 (78 to 148)
   * - tag SRAM enabled, per thousand cycles
     - 872
     - 945
     - 920.8
     - 896.8
   * - data SRAM enabled, per thousand cycles
     - 228
     - 289
     - 202.8
     - 263.5

Seed 1 gave 124 before and 261 after. The spread between seeds is gone,
which fits the capacity record's finding that the slow seeds had one peer
holding many matched posts. The tag SRAM of the
busier bank is busy in about 90% of the cycles before and after, so the bank
as built is again the limit, as the capacity record found. The data SRAM is
now enabled once a post. The random-order figure did not move, since there
the walks were already the limit.

Synthesis of ``rdv_release``:

.. code-block:: text

   before: 50881 cells, 13776 of them registers, area 11650.9; met with 5 ps to spare
   after:  50703 cells, 13796 of them registers, area 11693.8; met with 5 ps to spare

The 20 new flip-flops are one key bit per record entry and one credit bit per
operation queue. The match partition gains 4 queue entries of 9 bits.

The 12 runs of the top testbench pass, with 10 edges in the latency run. The
unit bench passes ``directed``, ``random`` at seeds 1 to 3, ``one_bank`` and
``parked``. Its new ``kept_*`` cases show 0 fetches for one peer with 11
slots notified behind its head, 5 fetches of 16 with the buffer filling, and
0 again after the buffer was full and after a reset with records kept.
Two figures moved slightly: ``accept_permille`` 1000 to 999 in the workload
run and ``isolation_release_permille`` 804 to 799 in the credit run.

Not checked: layout, timing after placement, the equivalence check, gate
simulation, coverage and mutants. The match partition was not synthesized
with its deeper queue.
