Partition views against flat timing, release run 1.1
====================================================

``make -j4 abstract-timing`` in the clean clone of commit 6eec56f, right
after its ``make signoff`` and ``make handoff``. Both readings took the
sign-off command's netlists and parasitics of each level, and the
partitions' views from the same build. It took 8 min 6 s.

.. code-block:: text

   func ss u_release into clk hold: the views are 13.6 ps kinder than flat timing
   func ss u_release out_of clk setup: the views are 14.6 ps kinder than flat timing
   shift ss u_match0 into clk hold: the views are 14.3 ps kinder than flat timing
   shift ff u_release out_of clk setup: the views are 14.0 ps kinder than flat timing
   partition views against flat timing: FAIL

The reset bounds of mode ``shift``, which failed on the release 1.0 layouts,
now read 11 to 23 ps harder with the views, so the change of their bound
did what it was for. The target fails on 15 other rows instead, where the
views read 10.1 to 14.6 ps kinder than flat timing. Every one of them is a
port path of the top (``hq_desc_data`` and ``hq_desc_valid`` into the
release, ``scan_in`` into the partitions, the partitions to ``scan_out``),
and no slack is negative. The table gives the worst slack of each boundary
path group (the match placements taken together), views / flat, in ps.

================================  ===============  ===============  ===============  ===============
Boundary, group, check            func SS          func FF          shift SS         shift FF
================================  ===============  ===============  ===============  ===============
into match, clk, hold             162.3 / 164.2    67.3 / 68.7      69.3 / 55.0      28.1 / 16.7
into match, clk, setup            200.6 / 224.1    678.4 / 689.5    5330.4 / 5353.9  5639.7 / 5655.0
into release, clk, hold           76.2 / 62.6      43.1 / 32.0      76.2 / 62.6      43.1 / 32.0
into release, clk, setup          50.7 / 71.2      317.9 / 334.9    5217.9 / 5235.5  5570.4 / 5587.2
out of match, clk, hold           107.4 / 104.8    44.4 / 43.1      107.4 / 104.8    44.4 / 43.1
out of match, clk, setup          193.8 / 196.9    692.8 / 696.6    5273.2 / 5263.7  5638.2 / 5628.3
out of release, clk, hold         186.3 / 186.4    73.9 / 75.3      186.3 / 186.4    73.9 / 75.3
out of release, clk, setup        84.4 / 69.8      368.3 / 355.0    5427.6 / 5415.0  5704.6 / 5690.6
sensor cfg, ring_clk, hold        178.3 / 178.3    24.4 / 24.4      178.3 / 178.3    24.4 / 24.4
sensor cfg, ring_clk, setup       4234.1 / 4234.1  4468.5 / 4468.5  9234.1 / 9234.1  9468.5 / 9468.5
sensor code, ring_clk, hold       832.7 / 832.7    820.8 / 820.8    832.7 / 832.7    820.8 / 820.8
sensor code, ring_clk, setup      3780.2 / 3780.2  3862.1 / 3862.1  8780.2 / 8780.2  8862.1 / 8862.1
================================  ===============  ===============  ===============  ===============

Cause
-----

The port budgets count from the clock arrival at a reference register
whose arrival lies nearest the mean over the registers that the session
sees. With the views in place those are the top's own registers, and
flat they include every register of the partitions. On these layouts the
reference arrival of ``clk`` at SS is 381.0 ps with the views and 366.6 ps
flat, so every input path reads about 14 ps kinder for hold and every
output path about 14 ps kinder for setup with the views. In release 1.0
the two were 338.5 and 335.6 ps. The top's tree now reaches the match
partitions 21 to 32 ps later than in release 1.0 (release run 1.1), so the
partitions' registers lie further from the top's. The sign-off command
times the top with the views, so its port budgets count from the later
reference.

Not checked
-----------

TT was not run. The tree was not rebuilt to bring the two references
together, and the target's tolerance was left as it is, so the target
fails and stays listed in ``signoff/pending``.
