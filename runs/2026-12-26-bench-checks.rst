Bench checks for the surviving mutants
======================================

Release run 1.3 left 6 surviving mutants at ``rdv_match``, 5 at
``rdv_release`` and 5 at ``huesca_rdv``. Each survivor was traced in the RTL,
and a check inside an existing registered run was written for it. Every
check was run once on the sign-off command's mutated design with its mutant
on, and seen to fail, before it was committed (commits 4b727a5, 443ffe8 and
fe09745). No run was added and no RTL changed.

.. list-table::
   :header-rows: 1

   * - Level
     - Survivors in release run 1.3
     - Caught now, by
     - Left
   * - ``rdv_match``
     - 0, 21, 92, 94, 95, 102
     - unit bench ``full_drain`` (the oldest waiting header takes a freed
       entry, and a header behind a parked grant of its peer matches it) and
       ``directed`` (header and grant queues take the last idle walk context
       in turn; a fetch reply waits behind at most one notification of each
       walk context)
     - none
   * - ``rdv_release``
     - 11, 14, 21, 25, 97
     - unit bench ``directed`` (a partition that takes no operations lets
       exactly 9 rendezvous posts leave; a head behind a full output follows
       the one ahead with no gap) and ``parked`` (a post that needs its record
       fetched leaves beside parked heads that hold every charge request)
     - 21
   * - ``huesca_rdv``
     - 12, 14, 32, 91, 103
     - ``order`` (a peer alone in its fetch group leaves before half of 32
       fetching peers of two other groups; 19 descriptors whose records are
       at hand leave on consecutive edges), ``ring`` (a freed entry goes to
       its own bank's oldest waiting header) and ``credit`` (STATUS read right
       after a REBASE write still shows the re-base pending)
     - 32

The two left change nothing at the ports. In mutant 21 a bit of the release
arbiter's running OR is stuck at 0 where the pick is one-hot and that bit is
already 0. In mutant 32 a constant bit of an unmatched rendezvous header's
entry changes, and the upper data bits of that entry are never read.

First clean run at fe09745, stopped
-----------------------------------

``make signoff`` on a fresh clone of fe09745 built every layout again
(identical to release run 1.3) and then failed the match partition's bench,
coverage, mutant, gate-level, power and IR checks, because the top bench no
longer compiled in the sign-off command's build:

.. code-block:: text

   ERROR bench        0 of 1 items passed, 47 s
           error run: make exited with 2: Vbench___024root__0_long0.cpp:7:6: error:
           declaration of 'void Vbench___024root::__VnoInFunc_huesca_rdv_tb__DOT__partition_peers_TOP(
           Vbench__Syms*, CData, IData, VlQueue<unsigned char>&)' outside of class is not definition

The new ``ring`` scenario passed an element of an array of queues by
reference. It was stopped after the match partition's run, and 2ba4c1e fills
one queue for each bank in turn. The scratch builds in which the checks were
written had not shown the fault.

Function checks at 2ba4c1e
--------------------------

The sign-off command's function checks ran on each level in the working copy
at 2ba4c1e, on the layouts of release run 1.3 (rebuilt identically there),
three runs side by side with 4 jobs each (``signoff run ... --only
lock,design,bench,coverage,mutants,gatesim``, 13 to 19 minutes):

.. code-block:: text

   rdv_match    PASS bench 15 of 15, coverage 3 of 3, gatesim 24 of 24, mutants 2 of 2
                all 100 % (30 of 30 caught), control 100 % (20 of 20)
   rdv_release  PASS bench 15 of 15, coverage 3 of 3, gatesim 24 of 24, mutants 2 of 2
                all 96.667 % (29 of 30 caught), control 100 % (20 of 20)
   huesca_rdv   PASS bench 16 of 16, coverage 3 of 3, gatesim 24 of 24, mutants 2 of 2
                all 96.667 % (29 of 30 caught), control 100 % (20 of 20)

.. list-table:: Mutants caught (all / control)
   :header-rows: 1

   * - Level
     - Release run 1.3
     - 2ba4c1e
   * - ``rdv_match``
     - 28 of 30 / 16 of 20
     - 30 of 30 / 20 of 20
   * - ``rdv_release``
     - 26 of 30 / 19 of 20
     - 29 of 30 / 20 of 20
   * - ``huesca_rdv``
     - 27 of 30 / 18 of 20
     - 29 of 30 / 20 of 20

The match partition's own bench alone, which binds at a release, catches
90% of all and 75% of the control mutants, and the release partition's 86.7%
and 85%.

The ``credit`` run now reads ``isolation_release_permille`` 804 (799 in
release run 1.3), because its re-base part takes a few more cycles. Top
coverage is 1,747 of 1,749 lines and 814 of 816 branches.

Not run
-------

These partial runs leave out every layout and timing check, which release
run 1.3 made on the same layouts. A whole ``make signoff`` at 2ba4c1e was not
run, so release 1.3 stays at 82afe83.
