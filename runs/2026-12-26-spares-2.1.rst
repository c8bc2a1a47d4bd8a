===========================
Spare cells for release 2.1
===========================

Release 2.1 adds spare cell groups to every level, so that a late fix can be
made in the metal layers alone. The plan, the mix and the derivation of the
counts are in Huesca-RDV specification, ECO readiness. This record covers the
flow runs that placed them and re-closed the three levels, from commits
1d13a10 (partitions) and 5495719 (top, seeded at 10 um). The RTL is that of
the freeze of release 2.0 (c1470c8) and did not change.

Placement
=========

The seeding stage runs after the timing-driven global placement and before
repair. Its log lines for the three levels:

.. code-block:: text

   rdv_match    spare groups: 15 cover 6718 flops at 20 um, and 33 hold 1.1% of 37907 placed cells
                spare groups: 36 at a seeding radius of 12 um
   rdv_release  spare groups: 28 cover 15088 flops at 20 um, and 48 hold 1.1% of 55554 placed cells
                spare groups: 48 at a seeding radius of 14 um
   huesca_rdv   spare groups: 41 cover 3228 flops at 10 um, and 11 hold 1.1% of 12873 placed cells

The flop counts of the seeding include the clock gates, which the floorplan
check leaves out. The floorplan check on the placed designs (``make
check-floorplan``) gives:

.. code-block:: text

   rdv_match    ok   spare share: 468 spare cells, 1.22% of 38223 placed cells
                ok   spare reach: 0 of 6479 flops farther than 25 um from a group, largest 11.7 um
   rdv_release  ok   spare share: 624 spare cells, 1.11% of 56310 placed cells
                ok   spare reach: 0 of 13796 flops farther than 25 um from a group, largest 14.0 um
   huesca_rdv   ok   spare share: 533 spare cells, 3.91% of 13625 placed cells
                ok   spare reach: 0 of 3013 flops farther than 25 um from a group, largest 13.8 um
                ok   utilization: 52.7% of the core (47706 of 90466 um2), target 54 +- 2

On the routed designs the largest distances are 11.7, 14.2 and 13.8 um, so
legalization moved no group far. After routing the top's utilization is
53.0% (47,974 of 90,466 um2), against 52.5% for the layouts of release run
2.0 read by the same check. The check was shown to fail on a bad input, a
small DEF with one group and a flop 44.1 um from it (``make
checks-seen-to-fail``, case ``spares``).

The top was first seeded at 20 um, like the partitions, which gave 20 groups
(1.92% of its cells). The first attempts at ECO 1 then had to take gates up
to 60 um from the counters, and paths into the counters' ripple adders
failed setup by up to 1,002 ps (ECO 1 run record). The top now seeds at 10
um and has 41 groups, with 11 of them within 40 um of the counters.

Checks that saw the spares
==========================

- The flow's constraint check at placement (check_setup) listed the 36 spare
  flops of ``rdv_match`` as unclocked register pins, and the placement stage
  stopped. Their clock pins are tied by design. The check now leaves out
  pins of ``spare_g*`` by name, section by section, and still fails on any
  other finding.
- The scan shift check failed to build at every level: its own cell models
  had no plain flop, since every flop was a scan flop until now. A model of
  ``DFFHQNx1`` was added, and the check's list of expected chain members
  leaves out the spare flops. All chains then shifted at the three levels.
- Flat timing's register clock check failed on the 233 spare flops of the
  six placements and the top, as clock pins without a rising clock edge.
  Their clock pins are tied low by design, so the check now leaves out
  ``spare_g*_flop_*`` by name and prints their count. The check of the views
  against flat timing shares it.
- The sign-off command's equivalence and structure checks passed on both
  partitions with the spares' open outputs and tied inputs, and needed no
  entry. The reset X run reads the RTL, which holds no spares.

Re-closing
==========

No level needed a change beyond the spares. The flow's figures after the
final stage, and the sign-off command's on the partitions, against release
run 2.0:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS (ps), 2.0 / 2.1
     - Hold FF (ps), 2.0 / 2.1
     - Cell area (um2), 2.0 / 2.1
     - Wire (um), 2.0 / 2.1
   * - ``rdv_match``, sign-off
     - +82.0 / +72.6
     - +7.4 / +0.8
     - 5,816.4 / 5,899.9
     - 229,889 / 235,890
   * - ``rdv_release``, sign-off
     - +61.9 / +61.5
     - +6.9 / +4.7
     - 10,279.4 / 10,376.8
     - 546,480 / 552,369
   * - ``huesca_rdv``, flow
     - +58.7 / +7.2
     - +13.3 / +14.7
     -
     -
   * - ``huesca_rdv``, sign-off (release run 2.2)
     - +46.6 / +66.7
     - +10.8 / +11.1
     - 2,277.1 / 2,419.3
     - 245,558 / 249,681

The match partition's hold fell to +0.8 ps at FF, on the input path from
``grant_tag[6]`` to ``u_grant_queue.data_q[670]``, whose minimum input delay
comes from the nearest placement's budget. Flat timing judges that path with
the top's real arrival (release run 2.2).

The top's flow slack fell from +58.7 to +7.2 ps, on the output path from
``u_release`` to ``wr_desc_data[90]``. That path carries three hold buffers
(HB4, HB1, HB4, about 300 ps) that hold repair puts on the wire-side outputs
against the port's minimum delay, and its required time counts from the
mean register clock arrival, which moved with the top's new placement. It
stays positive, and the sign-off command reads the top at +66.7 ps in
release run 2.2, 20.1 ps better than in release 2.0; the flow's own
parasitics are the more pessimistic there.

The first sign-off run of the top with the spares in place (its ECO
configuration, which holds the same layout) failed hold in mode ``shift`` at
FF by 5.9 ps, from ``scan_in[6]`` to ``u_merge01.credit_q[0]/SI``. That
flop's clock arrives 52 ps after the registers' mean, on which the input
budget counts, and mode ``func``, the only mode that the flow repairs, makes
the scan inputs false paths. This was not caused by the spares as such: the
new placement moved the clock arrival, and nothing had ever repaired those
paths. The top's repair stage now times the scan inputs as mode ``shift``
has them and repairs them for hold, which put 15 hold buffers on
``scan_in[6]`` and raised the path from +5.8 to +30.5 ps on the flow's own
parasitics (commits 01e6d25 and 9b929f0).

The SLVT share rose from 11.60% to 16.30% of the cells (``make
check-slvt``, release run 2.2). Most of it is in the match partition, with
9,322 SLVT cells a copy (22.4%), whose repair chose them on the new
placement. Why the repair needed so many more was not traced, and the limit
of 28% holds.

The sign-off command on ``rdv_match`` reported SIGNOFF FAIL only because its
recorded wire length moved by 2.6%, more than the 2% that the record check
allows, and its capacity goal stays open. ``make signoff`` records the new
figures. ``rdv_release`` passed whole (31 min).
