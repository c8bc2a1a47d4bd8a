=====================================
ECO 1, saturating event counters
=====================================

ECO 1 makes the three event counters of the register ring hold at 0xFFFF
(Huesca-RDV interface, Register ring) as a metal-only change on the routed
top of release 2.1. The RTL change and its directed bench are the patch
``eco/saturating_counters.patch``, and the ECO stage is
``flow/huesca_rdv/eco1_counters.tcl`` (Huesca-RDV specification, ECO
readiness). Attempts 1 to 5 below are the stage's runs on the routed top
built from commit 5495719, each about 15 s on four threads. The figures of
the taken version are from release run 2.2 (commit 9263310), whose top
differs from the attempts' only by the hold buffers of its scan inputs.

Patch and its checks
====================

The patch changes only the counter statements of ``rdv_ingress``. Its
directed bench takes each counter to 0xFFFE, 0xFFFF and past, gives
``GRANT_DROPPED`` one to four drops in the cycle that would pass 0xFFFF from
every count 0xFFFA to 0xFFFF, and resets the core at saturation. All five
runs pass on the patched RTL and every one fails on the frozen RTL
(``make eco-bench eco-bench-seen-to-fail``), and all 17 mutants of the
changed statements are caught (``make eco-mutants``, 11 s for the three).

Attempts
========

.. list-table::
   :header-rows: 1

   * - Attempt
     - Spares
     - Gates
     - Router markers
     - Setup SS after (ps)
     - Outcome
   * - 1: every counter holds back its events in front of its adder, on
       the full overflow decision
     - top seeded at 20 um
     - 47
     - 0
     - -1,002.1
     - failed timing
   * - 2: ``GRANT_DROPPED`` holds back its events on "count 0xFFFC or more"
       alone, and mends its low bits behind the adder
     - top seeded at 10 um
     - 53
     - 0
     - -9.4, then -12.9 with the gates drawn nearer their loads
     - failed timing
   * - 3: as 4, with the router held to M2 to M4
     - 10 um
     - 67
     - 14,601
     -
     - failed routing
   * - 4: ``GRANT_DROPPED`` mended behind its adder
     - 10 um
     - 67
     - 0
     - +7.7 on the flow's parasitics
     - failed slew at sign-off
   * - 5: as 4, with three inverters for the hold signal
     - 10 um
     - 69
     - 0
     - +66.9 at sign-off (the worst path is elsewhere)
     - taken

Attempt 1 put the whole overflow decision, six gates deep with hops of up to
60 um between the 20 um groups, in front of the ripple adder of
``GRANT_DROPPED``:

.. code-block:: text

   Startpoint: u_ingress.dropped_event_q[3]$_SDFF_PP0_
   Endpoint: u_ingress.dropped_q[1]$_SDFF_PP0_
     588.7 v u_ingress.dropped_event_q[3]$_SDFF_PP0_/QN
    1465.1 ^ spare_g005_nand2_1/Y         (the held-back event, 876 ps later)
    2516.8 ^ u_ingress.dropped_q[1]$_SDFF_PP0_/D
   -1002.1   slack (VIOLATED)

The counter and its events leave their registers together, and the adder
of ``GRANT_DROPPED`` keeps only about 250 ps at its bit 15 in the frozen
design (370 ps for the other two counters). Attempt 2 held the events back
on a decision from the registered count alone (NOR4, NAND4, then a NAND2 in
front of each event input), but that is still three gates on the adder's
path, and it missed by 9.4 ps:

.. code-block:: text

   Startpoint: u_ingress.dropped_q[4]$_SDFF_PP0_
   Endpoint: u_ingress.dropped_q[15]$_SDFF_PP0_
     556.8 v u_ingress.dropped_q[4]$_SDFF_PP0_/QN
     627.9 ^ spare_g009_nor4_1/Y
     716.3 v spare_g007_nand4_1/Y
     787.3 ^ spare_g009_nand2_2/Y
    1606.4 ^ u_ingress.dropped_q[15]$_SDFF_PP0_/D
      -9.4   slack (VIOLATED)

Attempt 4 leaves the adder of ``GRANT_DROPPED`` as it is and mends its
result. While the count is 0xFFFC or more and the core is out of reset,
bits 15 to 2 are forced to 1 (an AO22 or a NOR2 and an inverter behind each
adder output) and bits 1 and 0 take min(count[1:0] + events, 3) through an
AO22 multiplexer. The decision and the small sum run beside the adder, so
only one or two gates join its path. The core's reset level comes from the
D input of ``u_cfg_cdc.core_live_q``, which is the synchronized core reset.
The other two counters hold back their event at 0xFFFF in front of their
adders, as before. The gate list of ``GRANT_DROPPED`` was checked during the
design against min(count + events, 0xFFFF) for all 65,536 counts, 16 event
patterns and both reset levels, by a throwaway script that is not kept. The
equivalence checks below are the proof.

Attempt 4 drove the hold signal's 16 loads from one inverter, at 414 ps of
slew against the limit of 320 (the sign-off command's electrical check,
``fail slew/func/SS: 17 pins over; worst spare_g007_ao22_1/B1 0.4139 ns``).
Attempt 5 shares them among three inverters and is the version taken.

Attempt 3 tried to keep M5 and above as they were by giving the router only
M2 to M4. The router then read the frozen wiring above M4 as foreign, and
its check left 14,601 markers (5,562 shorts, 3,601 end-of-line keep-outs,
1,606 end-of-line spacings, 1,370 opens, 1,317 cut spacings and more). The
patch nets therefore take every signal layer.

Spares used
===========

The 69 gates sit on 18 inverters, 13 NOR2, 11 NOR4, 11 AO22, 9 NAND2, 4
NAND4, 2 AOI22 and one OAI22 spare (some NAND2 and NOR2 functions take a
NAND4, OAI22 or AOI22 spare with its other inputs tied), from 12 of the
top's 41 groups: ``spare_g009`` 12, ``g007`` 11, ``g008`` 10, ``g016`` 10,
``g010`` 7, ``g020`` 5, ``g004`` 4, ``g012`` 4, ``g019`` 3 and one each
from ``g011``, ``g022`` and ``g023``. They lie in the north band beside the
central column, from x = 202 to 276 um and y = 82 to 129 um, on average 12.9
um and at most 40.0 um from the centre of what each one joins. The stage
takes the gates in the order of the list, the adders' tightest paths first,
each on the free spare nearest to the registers it reads, the loads it takes
over and the spares already chosen around it. 464 spares of the top stay
free.

Nets and layers
===============

The patch changes the pins of 161 nets: 69 new ones, the counters' and
events' outputs that gain loads, the adder outputs of ``GRANT_DROPPED`` that
lose their flops, the event outputs of the other two counters that lose
their adder loads (their scan inputs stay, also where a hold buffer feeds
both), the core reset net that it reads, and the tie nets that give up the
spares' pins. The router also re-laid four neighbouring nets with the same
pins (``_00149_``, ``_04079_``, ``_06953_`` and ``net2190``), on M1 to M7.
The patch nets' wiring lies on every signal layer (segments: M2 1,607, M3
1,118, M4 796, M1 654, M5 567, M6 224, M7 48), so the configuration freezes
only M8 and M9 by layer.

The sign-off command's frozen check against the routed top of release 2.1,
in release run 2.2:

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
   placement 0 changes, base_layers 0 changes, clock_tree 0 changes,
   layer/M8 0 changes, layer/M9 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0,
   nets_rerouted 165

Equivalence
===========

The equivalence checker proved the ECO's routed netlist equal to the
patched RTL (``make equiv-huesca_rdv_eco1``, about half a minute), with
``scan_en`` held at 0 and both clocks listed:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 8

The sign-off command's equivalence check passed as well (6 of 6 items), with
the patched RTL synthesized apart as ``files.synth``.

Timing
======

The worst path through the patch keeps +68.7 ps of setup at SS, from
``u_ingress.dropped_event_q[3]`` through the small sum of bits 1 and 0 to
``u_ingress.dropped_q[0]``, and +57.6 ps of hold at FF, on the flow's own
parasitics. The sign-off command's figures and flat timing, release run 2.2
(ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - routed top of release 2.1
     - ECO's top, release 2.2
   * - setup at SS, mode ``func`` (sign-off, the top's own paths)
     - +66.7
     - +66.9
   * - hold at FF, worst of both modes (sign-off)
     - +11.1
     - +11.1
   * - flat, setup at SS, mode ``func``
     - +69.7
     - +70.0
   * - flat, hold at FF, modes ``func`` and ``shift``
     - +5.6, +5.6
     - +5.6, +5.6
   * - flat, setup at SS, mode ``shift``
     - +5,170.3
     - +5,170.0

The worst paths of the top are elsewhere (``wr_desc_ready`` into the
release for setup, ``cr_peer[7]`` into the credit unit for hold) and did not
move.
