Partition views against flat timing, release run 1.2
====================================================

``make -j4 abstract-timing`` in the clean clone of commit 3979776, right
after its ``make signoff``, while the own checks of that run were still
going. Both readings took the sign-off command's netlists and parasitics of
each level, and the partitions' views from the same build. It took 11 min
15 s.

.. code-block:: text

   func ss u_release into clk hold: the views are 12.9 ps kinder than flat timing
   shift ss u_match0 into clk hold: the views are 15.5 ps kinder than flat timing
   shift ss u_match1 into clk hold: the views are 15.4 ps kinder than flat timing
   shift ss u_release into clk hold: the views are 12.9 ps kinder than flat timing
   partition views against flat timing: FAIL
   differences over 10 ps (*): 8

As on the release 1.1 layouts, the target fails only on port paths of the
top (``hq_desc`` into the release, ``scan_in`` into ``u_match0``,
``u_match1`` and the release), where the views read 10.6 to 15.5 ps kinder
than flat timing (8 rows, 15 on release 1.1). No slack in the table is
negative. The worst slack of each boundary path group at SS, mode ``func``
(views / flat, ps):

================================  ===============  ===============
Boundary, group, check            func SS          func FF
================================  ===============  ===============
into match, clk, hold             123.7 / 124.4    37.9 / 38.4
into match, clk, setup            229.6 / 232.5    691.8 / 696.2
into release, clk, hold           61.7 / 48.8      29.0 / 22.1
into release, clk, setup          54.9 / 66.5      316.8 / 327.8
out of match, clk, hold           102.5 / 99.0     40.3 / 39.0
out of match, clk, setup          219.6 / 224.4    706.5 / 706.6
out of release, clk, hold         208.8 / 205.8    81.8 / 80.8
out of release, clk, setup        189.9 / 185.1    416.0 / 407.5
sensor cfg, ring_clk, hold        188.3 / 188.3    27.6 / 27.6
sensor cfg, ring_clk, setup       4256.8 / 4256.8  4477.2 / 4477.2
sensor code, ring_clk, hold       829.9 / 829.9    818.5 / 818.5
sensor code, ring_clk, setup      3787.4 / 3787.4  3862.8 / 3862.8
================================  ===============  ===============

The whole table, with mode ``shift``, is ``build/abstract/abstract_flat.txt``
of that clone.

Cause
-----

The cause is the one found on the release 1.1 layouts. The port budgets
count from the clock arrival at a reference register nearest the mean over
the registers that the session sees: with the views, the top's own
registers (``u_band_n0.out_data[50]``, 378.0 ps at SS), and flat, every
register (``u_release/u_lists.head_q[778]``, 368.6 ps). Input paths then read
about 10 to 15 ps kinder for hold, and output paths for setup, with the
views, and the sign-off command times the top with the views.

The same cause made the run's flat timing fail by 0.9 ps of hold in mode
``shift`` at FF, on ``scan_in[6]`` into the first flop of the top's chain 6,
which is a path inside the top and not a boundary group of this table
(release run 1.2). Both stay open in ``signoff/pending``.

Not checked
-----------

The table holds path groups across partition boundaries only. Paths inside a
level are judged by that level's sign-off run and by flat timing.
