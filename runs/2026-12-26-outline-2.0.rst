Outline for release 2.0
=======================

The match partition of release 2.0 needs about 1,700 um2 more synthesized
area than the outline of release 1.4 held, so the outline was derived again
from the content, at 54% over the whole core, in a 5:1 strip, with the
sensor centred across the width at 40% of the length. Recovering area was weighed first. The release partition is 2.8 times its
estimate, but its area is mostly per-peer and per-slot update logic with six
to eight writers each, not storage wider than its function needs. A
synthesis that kept its modules apart put 4,281 um2 in the peer lists, 1,906
in the allocator and 804 in the record buffer. Its largest candidate, the
descriptor write queues (2,048 data flip-flops), cut from 8 to 4 entries a
bank, would save an estimated 400 to 450 um2, at an unmeasured risk to
``hq_desc``. The per-peer tail slots would need a second read port to move
into a register file. Against the 6,700 um2 that the four match partitions
grow, neither pays, so the outline grows.

Each try was laid out
at all three levels with ``make layout-<level>`` in a working tree of the
RTL as it stood, and read at the floorplan check and in the flow's final
reports. The flow takes about three minutes a partition and three for the
top at six threads, so each try was judged on routed layouts.

.. list-table::
   :header-rows: 1

   * - Try
     - RTL
     - Die (um)
     - Match, release (um)
     - Setup at SS, flow (ps)
     - Hold at FF, flow (ps)
     - Utilization
   * - 1
     - bank of attempt 1, equal-tag order, kept records
     - 657.45 x 131.49
     - 99.36 x 98.28, 148.18 x 123.39
     - +64.9, +62.2, +51.9
     - +9.4, +8.0, +15.0
     - 52.5% placed
   * - 2
     - and the next cache, the one-cycle retire and 8 request credits
     - 664.20 x 132.84
     - 108.00 x 98.28, 146.61 x 124.74
     - +71.3, +53.1, +49.0
     - +9.0, +7.8, +13.3
     - **57.0% routed** (target 54 +- 2)
   * - 3
     - the same
     - 679.05 x 135.81
     - 108.00 x 98.28, 143.21 x 127.71
     - +71.3, +55.6, +58.7
     - +9.0, +7.9, +13.3
     - 54.5% routed

Every try routed with no violation at every level. The first try's sign-off
timing at the partitions agreed with the flow: setup +76.3 ps and hold +7.9 ps
for the match partition, +63.9 and +7.2 ps for the release. Flat timing on
its layouts gave +53.0 ps of setup at SS and +8.0 ps of hold at FF in mode
``func``.

Try 2 missed the utilization target. Its die came from the synthesized areas
grown by the ratios that release 1.4 showed from synthesis to routing (x1.125
for a match partition, x1.19 for the release), which gave 47,090 um2. The
routed content was 49,300 um2: the match partitions came out at 8,006 um2
each (x1.16 of their synthesized area, since the next cache and the deeper
queues add flip-flops that scan and hold repair grow), and the top's own
cells, taps and macros at 3,330 um2, where 2,150 had been assumed. Try 3 takes
its die from the routed content of try 2, 49,300 / 0.54 = 90,450 um2 of
core, and the release keeps its placed share at the new height.

.. code-block:: text

   try 2  MISS utilization: 57.0% of the core (49297 of 86515 um2), target 54 +- 2
   try 3  ok   utilization: 54.5% of the core (49299 of 90466 um2), target 54 +- 2
   try 3  ok   sensor place: centre (271.63, 67.78), wanted (271.62, 67.91) within 0.5 um
   try 3  ok   channel u_match3/u_release: 2.16 um (at most 12), plain

On try 3 the sign-off command's timing, layout and logic checks at the top,
run on their own, passed (setup +46.6 ps, hold +10.8 ps). On try 1's
layouts the partitions' logic, layout and deck checks passed, with the
testbench and gate simulation at both.

Not checked here: the whole sign-off runs, the project's own checks other
than the floorplan check, and flat timing on try 3. Those are in release run
2.0, which rebuilt the layouts of try 3 from a clean checkout.
