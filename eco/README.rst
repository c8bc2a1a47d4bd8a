=============================================
Release 2.2, ECO 1: saturating event counters
=============================================

The three event counters of the register ring (``GRANT_DROPPED``,
``GRANT_DISCARDED`` and ``EAGER_OVER_THRESHOLD``) hold at 0xFFFF in release
2.2, where the frozen RTL of release 2.1 lets them wrap. The rule is given in
Huesca-RDV interface, Register ring.

Since release 2.3 the change and its bench are part of ``rtl/`` and
``tests/``, and the new layout no longer needs the ECO. The patch, the ECO
stage (``flow/huesca_rdv/eco1_counters.tcl``), its make rules
(``eco/eco.mk``, ``flow/huesca_rdv/eco1.mk``) and its sign-off
configuration (``signoff/huesca_rdv_eco1.toml``) stay here outside the build
and CI. They run at commit ba5893c, on the frozen RTL of release 2.1.

In release 2.2 the change was made as a metal-only ECO on the routed layout,
so the RTL change and its bench lived only in ``saturating_counters.patch``,
which make applied to a copy under ``build/eco``.

RTL change
==========

The change is confined to the event counters of ``rdv_ingress``:

- ``GRANT_DROPPED`` adds up to four a cycle, so its sum is taken one bit wider
  (``dropped_total``) and a carry out of bit 15 loads 0xFFFF.
- ``GRANT_DISCARDED`` and ``EAGER_OVER_THRESHOLD`` add at most one a cycle, so
  their event is masked while the count is at 0xFFFF.

The registers keep their names, and the core reset clears them as before.

Patch
=====

The patch is generated with diff and is never edited by hand. To change it we
run ``make eco-edit``, which writes ``build/eco/edit`` with the present patch
applied, edit the sources there, and run ``make eco-patch``. That writes the
patch anew from the edited copy against the frozen ``rtl/`` and ``tests/``, a
new file against ``/dev/null``. ``make eco-edit`` refuses to overwrite an
edited copy that is still there.

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Result
   * - ``eco-source``
     - a fresh copy of ``rtl/`` and ``tests/`` in ``build/eco/src`` with the
       patch applied; fails on a hunk that is rejected or needs an offset or
       fuzz
   * - ``eco-bench``
     - every run of the directed bench on the patched copy; fails unless each
       run ends in ``BENCH PASS`` with exit status 0
   * - ``eco-bench-seen-to-fail``
     - the same runs on the frozen RTL; passes only if every run fails on a
       count, and prints the first mismatch of each
   * - ``eco-mutants``
     - the runs on each mutant of the patched counters; prints each mutant
       with the runs that killed it, and fails if one survives, leaves the
       file unchanged or gives no verdict

The simulator's command is ``ECO_SIM``, set in the tools folder. The three
checks take about 12 s together, 10 s of it for the mutants.

Directed bench
==============

The bench (``tests/bench/rdv_ingress_counters_tb.sv`` in the patch) drives
``rdv_ingress`` at its ports only. Drops come in on ``grant_dropped``,
discards are grants taken while ``run`` is 0, and over-threshold events are
covered eager headers longer than ``eager_threshold`` (0x0800). One eager
header in eight is exactly at the threshold, so it is not counted. The bench
stands in for the partner units: it offers slots while the slot queue has
room, answers each eager post record with ``eager_done``, and returns
request credits.

The reference applies min(count + increment, 0xFFFF) at every edge, with
drops and discards taken one edge late as the counters take them. All three
counts are compared with it after every edge, and each step below also checks
the count against the value expected from the events sent.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Steps
   * - ``dropped``
     - drops to 0xFFFE, one more to 0xFFFF, one at 0xFFFF, single cycles of
       1, 2, 3 and 4, then 200 more at four a cycle
   * - ``discarded``
     - discards to 0xFFFE, one more to 0xFFFF, one at 0xFFFF, then 100 more
   * - ``eager_over``
     - over-threshold headers to 0xFFFE, one more to 0xFFFF, one at 0xFFFF,
       then 100 more
   * - ``drop_steps``
     - from each count 0xFFFA to 0xFFFF, one cycle of 1, 2, 3 and 4 drops
       (24 cases, each from a core reset), so the cycle stays below
       0xFFFF, lands on it, would pass it, or starts at it
   * - ``reset``
     - all three past 0xFFFF, a core reset of 16 cycles with drops still
       arriving, all three read 0, then 5 discards, 7 over-threshold headers
       and 8 drops count from 0

Each run ends with ``BENCH PASS`` or ``BENCH FAIL`` and calls ``$error`` on a
mismatch. A watchdog ends a run after 600,000 cycles. The longest run,
``drop_steps``, takes about 394,000 cycles and well under a second.

Mutants
=======

Each file in ``mutants/`` is a sed script that changes one statement of the
patched ``rdv_ingress.sv``. Every changed statement has at least one mutant:
a narrowed ``dropped_total``, a lost or narrowed carry, an inverted
condition, a hold value off by one, a lost saturation term, and a hold test
on the old count in place of the carry. Three more drop a counter from the
core reset. Those reset lines are not changed by the patch, but the rule
needs them.

Registers start at X in the simulator, so a counter kept out of the reset
reads X from the start and fails every run. In a run by hand with registers
started at 0, only the ``reset`` run killed those three mutants, at the read
after the reset.
