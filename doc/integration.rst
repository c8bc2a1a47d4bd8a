=============================
Huesca-RDV integration notes
=============================

Huesca-RDV is delivered as one hard block, ``huesca_rdv``, a 5:1 strip of
706.05 x 141.21 um. It contains four ``rdv_match`` placements, one
``rdv_release``, 22 SRAM macros and the thermal sensor. The host queue engine
connects on the north long edge, the transmit pipeline and the credit return
on the south, and the register ring and the alarm on the west short edge. The
design is described in the Huesca-RDV specification and the ports and rules
in Huesca-RDV interface.

The outline is the one fixed at the RTL freeze of release 2.5. Its width is
13,035 sites of 0.054 um with 20 sites of margin at each end, and its height
515 rows of 0.27 um with 4 rows of margin at each end. It is 7,479 um2
larger than the outline of release 2.0 (679.05 x 135.81 um), because the
credit unit keeps state for every peer, and the limits' die area goal is
this outline (Huesca-RDV specification, Die size).

The block handed over is release 2.6, built from the RTL of its freeze at
every level. Figures marked *current* are from release run 2.6, the layouts
built from a clean checkout of commit 0fc881b, and from ``make handoff`` run
on them, unless a table names an earlier run.


Hand-off views
==============

``make handoff`` brings every level's layout up to date and copies the
views to ``build/handoff/`` (``HANDOFF=DIR`` writes them elsewhere). A view
that is missing or empty fails the target before anything is copied.

.. list-table::
   :header-rows: 1
   :widths: 20 32 24 24

   * - View
     - Files in the hand-off folder
     - Made by
     - Current run
   * - GDS, merged with the partitions
     - ``gds/huesca_rdv.gds``
     - ``make layout-huesca_rdv``
     - release run 2.6
   * - LEF abstract
     - ``lef/huesca_rdv.lef``, ``lef/rdv_match.lef``, ``lef/rdv_release.lef``
     - ``make views-<level>``
     - release run 2.6
   * - Liberty timing view
     - ``lib/<level>_ss.lib``, ``_tt.lib``, ``_ff.lib`` for the three levels
     - ``make views-<level>``, one session a corner
     - release run 2.6
   * - Verilog netlist
     - ``netlist/<level>.v``
     - ``make final-<level>``
     - release run 2.6
   * - SPEF
     - ``spef/<level>.spef``
     - ``make final-<level>``
     - release run 2.6
   * - Constraints, modes ``func`` and ``shift``
     - ``sdc/huesca_rdv.func.sdc``, ``sdc/huesca_rdv.shift.sdc``
     - committed in ``constraints/``
     -
   * - Constraints as the timer resolves them, both modes
     - ``sdc_resolved/huesca_rdv.func.sdc``, ``sdc_resolved/huesca_rdv.shift.sdc``
     - ``make handoff``, from the top's netlist and parasitics at SS
     - release run 2.6
   * - Partition budgets, both modes
     - ``budgets/rdv_match.*.sdc``, ``budgets/rdv_release.*.sdc``
     - committed in ``constraints/``
     -
   * - Sensor LEF, Liberty and behavioural model
     - ``lef/thermal_sensor.lef``, ``lib/thermal_sensor_*.lib``,
       ``model/thermal_sensor.sv``
     - committed in ``views/thermal_sensor/``
     -

Notes on the views:

- The platform SRAMs, the regfiles and the sensor have no layout, so the GDS
  holds them as empty cells under their names. The chip merge must put in
  their real layouts.
- Each Liberty view is written from mode ``func`` in a session that reads
  only that corner's libraries. The top's view times the partitions by their
  own views. There is no view of mode ``shift``.
- The views carry no on-chip variation. The chip must derate them by 5% like
  its own cells: with that derate the match partitions' views agree with flat
  timing read on the same parasitics within 2 ps (see Timing with the views).
- The SPEF files are the flow's extraction, with the kit's one set of rules.
  The top's covers its own nets up to the partition pins, and a flat reading
  joins each partition's SPEF with ``read_spef -path`` on every instance.
- The netlists hold the fill and tap cells, which have no timing view.
- The constraints read the sign-off command's SDC procedures
  (``/opt/signoff/sdc.tcl``) to count the port budgets from the mean clock
  arrival. A chip flow without them can read the resolved constraints, which
  name the reference pin of each clock as picked at SS.


Spare cells
===========

Every level carries groups of spare cells for metal-only fixes (Huesca-RDV
specification, ECO readiness). Their instances are named
``spare_gNNN_KIND_N``, with a low and a high tie cell in each group
(``spare_gNNN_tielo``, ``spare_gNNN_tiehi``). The gates and tie cells are
``dont_touch``, the flops have their clock and data pins tied low and stand
in no scan chain, and every spare output is open.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
   * - ``rdv_match`` (each placement)
     - 36
     - 468
   * - ``rdv_release``
     - 57
     - 741
   * - ``huesca_rdv``
     - 44
     - 572

The netlists hold them, and the views leave them out because they have no
timed path. A later fix in the top can take the free spares near its
registers, as ECO 1 did on release 2.1 (``flow/huesca_rdv/eco1_counters.tcl``,
run at commit ba5893c).
A fix inside a partition changes that partition's layout and views, so all
four match placements change together.

Pins and layers
===============

Signal pins sit on M5 on the long edges and on M4 on the west edge. Positions
are from the west end (north and south) or from the south edge (west).

.. list-table::
   :header-rows: 1

   * - Pins
     - Side
     - Layer
     - Position (um)
   * - ``clk``, ``rst_n``
     - north
     - M5
     - 350.1 to 350.2
   * - ``hq_hdr_*``
     - north
     - M5
     - 227.3 to 341.4
   * - ``hq_desc_*``
     - north
     - M5
     - 632.9 to 645.4
   * - ``wr_grant_*``
     - south
     - M5
     - 227.3 to 341.4
   * - ``cr_*``
     - south
     - M5
     - 239.8 to 279.0
   * - ``wr_desc_*``
     - south
     - M5
     - 621.5 to 633.9
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - south
     - M5
     - 1.1 to 119.2
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``,
       ``ts_alarm``
     - west
     - M4
     - 111.6 to 129.4

The LEF blocks M1 to M9 over the whole outline, so the chip must route no
signal and lay no metal over the block.


Power
=====

The block's supply pins are its M9 straps, which run north to south over the
full height (1.07 to 140.14 um). The M8 straps beneath them run east to west
inside the block and lie under the LEF's obstruction, so the chip reaches
them only through the M9 pins. The obstruction on M9 covers the pins too, so
the chip's grid must connect to the pin shapes themselves.

.. list-table::
   :header-rows: 1

   * - Net
     - M9 pins
     - Position (um from the west end)
   * - ``VDD``
     - 26 straps, 1.6 um wide, 27 um pitch
     - 23.53 to 700.13
   * - ``VSS``
     - 26 straps, 1.6 um wide, 27 um pitch, and a short one between the
       sensor's straps (35.93 to 105.41 um from the south edge)
     - 26.73 to 703.33, the short one at 281.64 to 283.24
   * - ``VDDS``
     - 2 straps, 1.6 um wide
     - 274.03 to 275.63 and 289.23 to 290.83

- The chip must tie every VDD and VSS strap to its grid. The static drop
  inside the block is measured from these pins, and the chip's grid drop
  comes on top of it.
- VDDS is the sensor's quiet supply at the core's nominal voltage. It must
  come from a separate quiet source and must never be joined to VDD. Inside
  the block it feeds three M8 straps over the sensor and the sensor's pins.
  VSS is shared.
- The sensor is a 20 x 20 um black box at 272.43 to 292.43 um from the west
  end and 60.48 to 80.48 um from the south edge, with a 5 um placement halo
  and a routing blockage on M1 to M6 over its outline. The chip adds nothing
  over it, as over the rest of the block, and should keep noisy supply
  straps of its own away from the two VDDS pins.


Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Pin
     - Functional
     - Scan shift
   * - ``clk``
     - 800 MHz (1.25 ns)
     - 100 MHz
   * - ``ring_clk``
     - 200 MHz (5.0 ns), asynchronous to ``clk``
     - 100 MHz
   * - ``rst_n``
     - asynchronous, active low, at least 16 ``clk`` and 4 ``ring_clk`` cycles
     - held high
   * - ``ring_rst_n``
     - asynchronous, active low, at least 4 ``ring_clk`` cycles
     - held high

Both clocks must run while a reset is low, because the block synchronizes
each reset and uses it synchronously. Either reset may be asserted and
released at any time and alone. ``ring_rst_n`` must reach the ring's master
and every node together, so that no message is in flight when it ends, and the
master sends no flit before the 4th ``ring_clk`` edge after it rises.
Huesca-RDV interface, Resets, gives the edges and what each reset does.

The chip's trees must be balanced to the block's insertion delay, which the
Liberty view gives as the clock pins' clock tree path (current, rising edge,
at zero input slew):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 298 to 369
     - 223 to 281
     - 180 to 233
   * - ``ring_clk``
     - 163 to 186
     - 126 to 140
     - 105 to 116

The views' setup arcs at a reset pin count from the clock pin and already
take off the insertion delay behind it. A reset bound set with
``-ignore_clock_latency``, as the block's constraints set it in mode ``func``,
therefore reads kinder against a view than against the layout by that delay.
The chip must bound its reset wires with the clock latency counted, or take
the insertion delay off the bound. In mode ``shift`` the block's constraints
bound each reset with the clock latency counted, which reads alike in both.


Scan
====

The block has eight chains. To shift, set ``scan_mode`` and ``scan_en`` to 1,
hold both resets high, and clock ``clk`` and ``ring_clk`` at 100 MHz for as
many cycles as the longest chain has flops. Bit k of ``scan_in`` enters chain
k and bit k of ``scan_out`` leaves it. No chain mixes clocks. SRAMs, regfiles
and the sensor are in no chain. Shift is the only timed test mode.

The lengths below are those of the current stitched netlists, measured by
``make check-scan``. A chain marked inverting gives out the complement of
what was shifted in.

.. list-table::
   :header-rows: 1

   * - Chain
     - Owner
     - Clock
     - Length
     - Inverting
   * - 0 to 3
     - ``u_match0`` to ``u_match3``
     - ``clk``
     - 6,479 each
     - yes
   * - 4
     - ``u_release``, its chain 0
     - ``clk``
     - 8,757
     - yes
   * - 5
     - ``u_release``, its chain 1
     - ``clk``
     - 8,757
     - yes
   * - 6
     - top registers on ``clk``
     - ``clk``
     - 6,025
     - yes
   * - 7
     - top registers on ``ring_clk``
     - ``ring_clk``
     - 206
     - no

Chains are stitched by location at every build, so their order and length
change with each layout.


Port budgets
============

The budgets count from the mean arrival of ``clk`` (or ``ring_clk``) at the
block's port registers. Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and
outputs drive 5 fF. Minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Input (ns)
     - Output (ns)
     - Clock, mode
   * - host
     - ``hq_*``
     - 0.50
     - 0.55
     - ``clk``, ``func``
   * - wire side
     - ``wr_*``
     - 0.60
     - 0.625
     - ``clk``, ``func``
   * - credit return
     - ``cr_*``
     - 0.50
     -
     - ``clk``, ``func``
   * - ring and alarm
     - ``ring_in_*``, ``ring_out_*``, ``ts_alarm``
     - 2.0
     - 2.0
     - ``ring_clk``, ``func``
   * - scan
     - ``scan_*``
     - 4.0
     - 4.0
     - ``shift``


Timing with the views
=====================

``make abstract-timing`` times the routed top twice in each mode at SS and
FF: once with the partitions' Liberty views in place of their netlists and
once flat, on the same layouts. For every path group that crosses a partition
boundary it compares the worst setup and hold slack, and it fails on a
negative slack or where the views are more than 10 ps kinder than flat
timing. The table is written to ``abstract_flat.txt`` in its folder
(``ABSTRACT_DIR``, ``build/abstract/`` by default).

On the layouts of release run 2.6 the target passes, with thirteen groups
more than 10 ps harsher with the views, all setup checks (the most 19.1 ps,
out of ``u_release`` to ``scan_out[4]`` in mode ``shift`` at SS), and none
kinder. The tables below are from release run 2.0. On
its layouts the target passed too. No slack in its table is negative,
and no view is more than 10 ps kinder than flat timing. Two groups read more
than 10 ps harsher with the views, both setup at SS: ``post_done`` out of
``u_match3`` into the ingress (150.1 against 163.2 ps) and, in mode
``shift``, ``scan_in`` into the release (10.1 ps).

.. list-table:: Mode ``func``, release run 2.0 (views less flat, ps)
   :header-rows: 1

   * - Boundary
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - into the match placements
     - -5.9 to -5.0
     - -3.2 to -1.7
     - -2.4 to -1.7
     - -2.8 to -0.7
   * - out of the match placements
     - -13.1 to -4.2
     - +4.8 to +5.4
     - -5.0 to -1.5
     - +1.9 to +3.1
   * - into the release
     - -8.0
     - +6.8
     - -1.0
     - -0.6
   * - out of the release
     - -4.4
     - -0.1
     - -4.3
     - -2.1

.. list-table:: Worst boundary slack, mode ``func``, release run 2.0 (ps)
   :header-rows: 1

   * - Check
     - Views
     - Flat
   * - setup at SS
     - +46.1, into the release
     - +54.1, into the release
   * - hold at FF
     - +21.5, into the release
     - +22.1, into the release

The differences have three causes:

- The partition views rest on the flow's extraction and flat timing on the
  sign-off command's. On the release 1.0 layouts, read on the flow's
  parasitics in both readings (mode ``func`` at SS), every boundary of the
  match placements agreed within 2 ps and the release within 3.8 ps.
- With the views in place the partitions' registers are hidden, so the
  reference register of the port budgets is picked among the top's own
  registers. The top's tree is balanced against each partition's mean
  register insertion, so that the two readings pick nearly the same arrival.
  In release run 2.6 that is 348.6 ps with the views and 354.2 ps flat for
  ``clk`` at SS, and 210.0 and 216.2 ps at FF, the rest coming from the two
  extractions. In
  release 1.2, balanced against the views' latest register instead, the
  references stood 9.4 ps apart (378.0 and 368.6 ps), and input paths read
  10 to 15 ps kinder for hold with the views.
- The reset bounds into the partitions count the clock latency (see Clocks
  and resets), and on the release 1.1 layouts they read 11 to 23 ps harder
  with the views. They were not read apart on the current layouts.

In mode ``shift`` the scan inputs into ``u_match0`` and ``u_match1`` read
8.0 to 9.4 ps kinder for hold at SS with the views. The other boundaries agree
with mode ``func`` within the same figures.


Sensor interface
================

The sensor's views give ``cfg[7:0]`` 300 ps setup and 100 ps hold, and
``code[11:0]`` and ``code_valid`` 900 ps after ``clk``, with the double
derate of a typical-only view (990 ps late, 810 ps early). It is clocked by
``ring_clk`` up to 200 MHz. ``make abstract-timing`` reports the worst slack
at its pins from the routed top, equal in both readings:

.. list-table:: Sensor pins, current (ps)
   :header-rows: 1

   * - Pins
     - Check
     - ``func`` SS
     - ``func`` FF
     - ``shift`` SS
     - ``shift`` FF
   * - ``cfg``
     - setup
     - +4,260.1
     - +4,476.5
     - +9,260.1
     - +9,476.5
   * - ``cfg``
     - hold
     - +182.7
     - +23.3
     - +182.7
     - +23.3
   * - ``code``, ``code_valid``
     - setup
     - +3,788.5
     - +3,860.9
     - +8,788.5
     - +8,860.9
   * - ``code``, ``code_valid``
     - hold
     - +829.5
     - +820.4
     - +829.5
     - +820.4

The sensor sits at 0.4 W from the west end and at H/2 (Power gives its
outline). It runs on VDDS, and we assume 0.3 mW for it.


Estimates
=========

The platform SRAMs and regfiles come with a typical view only and carry a
10% derate at every corner, and power and drop rest on the specification's
assumed 1.5 mW an SRAM and 0.3 mW for the sensor. These figures are
therefore estimates:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Rests on
   * - setup at SS, flat, mode ``func``
     - +25.3 ps (release run 2.6)
     - SRAM views
   * - hold at FF, flat, both modes
     - +7.8 ps (release run 2.6)
     - SRAM views
   * - every slack in Timing with the views
     - as given
     - SRAM views, where a path ends at an SRAM
   * - power at TT, workload activity
     - 161.2 mW (release run 2.6)
     - assumed macro power
   * - static IR drop on VDD
     - 2.235% in all (release run 2.6)
     - assumed macro power
   * - static IR drop on VDDS
     - 1.105% (release run 2.6)
     - assumed sensor power


What the chip provides and must not do
======================================

The chip provides:

- ``clk`` at 800 MHz and ``ring_clk`` at 200 MHz, asynchronous to each
  other, both running through every reset, with trees balanced to the
  insertion delays above
- ``ring_rst_n`` to the ring's master and to every node together, and both
  resets at least as long as Clocks and resets gives
- VDD and VSS on every M9 strap, and VDDS from a separate quiet source at the
  core's nominal voltage on its two M9 straps
- the real layouts of the SRAMs, the regfiles and the sensor in the GDS merge
- input drivers and output loads within the port budgets' assumptions
- ``scan_mode`` and ``scan_en`` at 1, both resets high and both clocks at
  100 MHz while shifting, and chain lengths from the current netlist

The chip must not:

- route signals or lay metal over the block, and over the sensor in
  particular
- join VDDS to VDD
- stop either clock while a reset is low, or release ``ring_rst_n`` at the
  ring's nodes one after another
- time the block's views without the 5% derate, or bound its reset pins with
  ``-ignore_clock_latency`` against a view without taking off the insertion
  delay


Protocol rules
==============

The host, the network and software must keep these rules, which
Huesca-RDV interface gives in full:

- The host marks eager posts with header bit 64 and sends a ready-to-send only
  for the other headers, after ``hq_hdr`` has taken them.
- Grants of one peer with one tag arrive in the order of their headers.
- The n-th descriptor belongs to the n-th header. The two host channels may
  run up to 64 posts apart before the one that is ahead waits.
- After a core reset, software sets ``CONTROL.run`` only once ``STATUS[1]``
  reads 1 and no grant, credit return or eager payload from before the reset
  is left in the network. ``run`` cannot be cleared by software.
- Credit returns are discarded while ``run`` is 0. Once it is set, the first
  return for each peer carries the base and the next one the limit. An eager
  post never exceeds its peer's credit window.
- ``wr_desc`` holds its descriptor until it is taken. Descriptors of one peer
  leave in posting order.
