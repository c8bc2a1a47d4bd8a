=========================
Huesca-RDV specification
=========================

Huesca-RDV is the send side of the adapter's rendezvous protocol. The host
posts a header on one channel and the payload descriptor on a second one. A
rendezvous post waits for the target's clear-to-send grant, which we match to
the header by peer and tag, and its descriptor then leaves on the wire side
with the grant record in its low 64 bits. An eager post leaves against the
peer's byte credit without a grant. Descriptors leave in each peer's posting
order.

The core clock ``clk`` runs at 800 MHz (1.25 ns) in ASAP7. The register ring
clock ``ring_clk`` runs at 200 MHz, is asynchronous to the core, and also
clocks the thermal sensor. Everything seen at the ports and registers, with
the protocol rules, is specified in Huesca-RDV interface. Huesca-RDV integration
notes hold the notes for the chip team.


Normal operation
================

A rendezvous post goes through these steps:

1. The host's header (peer, tag, length, eager bit clear) is taken at
   ``hq_hdr``. It gets the next free descriptor slot, which the release
   partition has sent ahead to the ingress.
2. The ingress maps the peer to one of four match partitions and sends the
   header there. It also sends a post record (peer, kind) to the release
   partition. The record carries no slot, because post records arrive in the
   order in which the release handed the slots out.
3. Only now does the host send its ready-to-send message to the target.
4. The descriptor is taken at ``hq_desc``. The n-th descriptor goes into the
   slot of the n-th header. Once both have arrived, the slot joins the tail
   of its peer's order list in the release partition.
5. The grant arrives at ``wr_grant`` and goes to the same partition. The
   partition walks the peer's header list and matches the oldest unmatched
   header with an equal tag.
6. The partition sends a notification (slot, peer, record) to the release.
   When the slot heads its peer's list, the release reads the descriptor,
   replaces bits [63:0] with the grant record and puts it out on
   ``wr_desc``. Once the descriptor has been taken there, the release tells
   the partition to retire the header entry.

An eager post is a header with bit 64 set. When its peer is based, has no
parked post and its limit covers the post, the credit unit charges the length
to the peer's consumed count at admission, and the post leaves as soon as it
heads its list. Such a post never visits a match partition. Any other eager
post is parked. It goes to its partition like a header and joins the peer's
header list already matched, with its length as the entry's data, so that no
grant can match it. The partition notifies the release with the length once
the entry is listed. When the post heads its peer's order list, the release
sends a charge request with that length (fetched again if the notification
came earlier) to the credit unit. The credit unit charges the post when the
peer is based and the post covered, and sends a cover. The post leaves, and
its retire frees the partition entry. Otherwise it refuses the request, and
the peer's next credit event sends the release a retry, after which the
release fetches the length and asks again. A post that waits for credit thus
holds only its own peer's later posts.

Under uniform traffic the unit takes one header and one grant a cycle and
releases one descriptor a cycle.


Levels
======

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Macros inside
   * - top
     - ``huesca_rdv``
     - 1
     - 2 ``fakeregfile_128x64``, 1 ``thermal_sensor`` (black box)
   * - match partition
     - ``rdv_match``
     - ``u_match0`` to ``u_match3``
     - 2 ``fakeram7_256x34`` (tag), 2 ``fakeram_256x64`` (data)
   * - release partition
     - ``rdv_release``
     - ``u_release``
     - 2 ``fakeram_256x128`` (descriptors), 2 ``fakeram7_256x34`` (order links)

That makes 22 SRAM macros, all taken from the ASAP7 platform as they are.
They come with a typical view only, so they carry a 10% derate at all
corners, and figures that rest on them are estimates. The sensor is a
black box for which we write the LEF, the Liberty (SS, TT and FF with the same
figures) and a behavioural model in ``views/thermal_sensor/``. SRAMs, the
regfiles and the synchronizers sit behind wrappers in ``rtl/``.

The four match partitions are one hardened block, placed four times with no
parameter override. Its sizing parameter ``WALK_CONTEXTS`` (searches in flight
per partition) may lie between 2 and 6 and was to be set to the value whose
``rdv_match`` comes nearest 22,000 cells. The first synthesis gave the counts
below, so ``WALK_CONTEXTS`` is set to 4.

.. list-table:: Cell counts at the first synthesis
   :header-rows: 1

   * - Level
     - Setting
     - Cells
     - Planned
   * - ``rdv_match``
     - ``WALK_CONTEXTS`` 2, 4, 6, without clock gating
     - 20,146, 22,265, 26,850
     - 22,000
   * - ``rdv_release``
     - without clock gating
     - about 57,000
     - 18,000
   * - ``rdv_release``
     - with clock gating
     - about 46,000
     - 18,000
   * - ``huesca_rdv``, own logic
     -
     - 10,755
     - 12,000

Synthesis turns every enable of nine bits or more into a clock gate, which cut
the release by about a fifth. The release's estimate of 18,000 cells was
restated after the first synthesis, because its per-peer and per-slot tables
are held in flops and come to about 12,000 flip-flops. At the first synthesis
the top's own logic divided into the credit unit (3,657 cells), the ingress
(2,594), each merge (about 1,650), the configuration crossing (505), glue and
band stages (347), the ring node (287) and the sensor interface (77).

The requirements' estimates (22,000, 18,000 and 12,000 cells, about 118,000
placed in all) are corrected to these planned sizes. The locked ``cells``
limits stand at twice the estimates as a ceiling, and the sign-off command
allows 1.5 times that after synthesis.

.. list-table:: Planned sizes
   :header-rows: 1

   * - Level
     - Estimate
     - Planned
     - Cause
   * - ``rdv_match``
     - 22,000
     - 35,000
     - ``WALK_CONTEXTS`` at 4, the full-bank rules, and the faster bank of
       release 2.0: a first-unmatched pointer and a reservation per header
       list (1,152 flip-flops), the next cache, and 8-entry header and grant
       queues for the 8 request credits
   * - ``rdv_release``
     - 18,000
     - 61,000
     - per-peer and per-slot tables in flops, and since release 2.4 the
       record buffer, write queues and link write buffer that one release a
       cycle needs (about 17,500 flip-flops)
   * - ``huesca_rdv``, own logic
     - 12,000
     - 25,000
     - since release 2.5 the credit unit's park state, refused mark and
       retry mark for each of the 256 peers (about 3,000 flip-flops)
   * - placed in all, with repair, clock tree and taps
     - 118,000
     - 265,000
     - the release, the faster bank, the per-peer credit state and scan

The RTL of release 2.0 was frozen for the capacity goal (Match partition
capacity for release 2.0, run record). Its first synthesis gave the counts
below. The match partition grew by 12,362 cells and 1,673 um2 over the RTL of
release 1.4: the bank of attempt 1 took 8,136 cells and 1,038 um2, the order
rule 643 cells and 76 um2, the request credits and deeper queues 1,907 cells
and 317 um2, and the next cache with the one-cycle retire 1,676 cells and 242
um2. The release lost 178 cells and gained 43 um2, with 20 more flip-flops
for the kept records and the operation credits.

.. list-table:: Cell counts at the RTL freeze of release 2.0
   :header-rows: 1

   * - Level
     - Synthesis (cells)
     - Synthesis (um2)
     - Release 1.4 (cells)
   * - ``rdv_match``
     - 35,117
     - 6,898
     - 22,755
   * - ``rdv_release``
     - 50,703
     - 11,694
     - 50,881
   * - ``huesca_rdv``, own logic
     - 10,229
     -
     - 10,185

The sizes of the top and the credit loops are below. The release's own are
given under Release partition.

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Use
   * - ``CAP_MARGIN``
     - 3
     - headers taken and not yet in the post count
   * - ``REQ_CREDITS``
     - 8
     - requests in flight per channel and partition, and the depth of the
       partition's header and grant queues. The credit loop is four cycles
       with no wait in the queue and averaged 7.5 under full load with 4
       credits
   * - ``NOTE_CREDITS``
     - 2
     - merge FIFO places per partition
   * - ``OP_CREDITS``
     - 6
     - retire and fetch messages in flight per partition, enough for the
       release's retire loop of at least five cycles, and the depth of the
       partition's operation queue
   * - ``SLOT_CREDITS``
     - 8
     - free slots queued in the ingress
   * - ``WAIT_ENTRIES``
     - 8
     - credit request table, one charge request of a parked post each, and
       the release's charge request credits. A request is decided when it is
       read and leaves the table covered, passed or refused, so 8 carry the
       requests in flight
   * - base queue
     - 4
     - first credit returns waiting for the consumed write port
   * - header and grant buffers
     - 2 each
     - decision or grant register and a skid register behind the registered
       readies
   * - ``NODE_ID``
     - 6'h05
     - ring node number


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Drives
   * - ``clk``
     - 1.25 ns
     - 10 ns
     - all units outside the ring domain
   * - ``ring_clk``
     - 5.0 ns
     - 10 ns
     - ring node, ring side of the crossings, sensor interface, sensor,
       ``ts_alarm``

- Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV
  on cells and nets. Uncertainty is 40 ps for setup and 10 ps for hold, on
  both clocks and in both modes. TT is used for power.
- ``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each
  goes through a separate ``rdv_reset_sync``, which asserts and releases through
  two flops. The core logic takes its reset through one more flop
  (``rdv_reset_delay``), while the ready registers take the synchronizer
  output itself, so no ready is 1 at an edge that clears the logic behind it.
  Functional flops use the synchronized reset synchronously, because no ASAP7
  scan flop has an asynchronous reset. The clocks must therefore run during a
  reset.
- In mode ``shift`` both ``scan_en`` and ``scan_mode`` are 1 and all chains
  shift at 100 MHz. With ``scan_mode`` at 1 each reset pin also asserts its
  synchronized reset at once, through a gate that ``scan_mode`` opens.
- Two crossings join the domains. ``rdv_cfg_cdc`` carries configuration from
  ring to core and status from core to ring by a four-phase request and
  acknowledge, with the data held stable while the request is up. Request and
  acknowledge pass through ``rdv_sync``. The core's reset state crosses to
  the ring domain as a level through one more ``rdv_sync`` and shows as
  ``STATUS[1]``. No other signal crosses.

Each clock may run at any frequency up to its rated one, at any ratio and
phase to the other. The reset lengths and what each reset does alone are
given in Huesca-RDV interface, Resets.


Data flow
=========

Top
---

- ``rdv_ingress`` registers ``hq_hdr`` and ``wr_grant`` (edge 0), then maps
  the peer to partition ``p = peer[1:0] ^ peer[3:2] ^ peer[5:4] ^ peer[7:6]``
  with local index ``peer[7:2]`` and registers the requests toward the
  partitions (edge 1). The map is one to one, so each partition owns 64
  peers. Requests travel over the north band with credit flow control. The
  ingress also keeps the per-partition post counts, the ``run`` gate, the
  slot queue and the header hold, and sends post records and cover messages
  to the release.
- The request data of each channel sits in one register that fans out to all
  four partitions, and only the valids are per partition.
- ``rdv_credit`` keeps a 32-bit limit and a 32-bit consumed count per peer in
  the two ``fakeregfile_128x64`` (two peers a word), a based bit per peer in
  flops, park state per peer, the credit request table, a refused mark per
  peer and the base queue. The park state counts the parked posts of every
  peer (a parked bit and the count less one in 8 bits), so that a later eager
  header of that peer is parked behind them and every peer is charged in
  posting order. The count is written a cycle after the park or the charge,
  and a header decided in between compares with the pending park. The
  request table holds the charge requests that the release sends for parked
  posts at the head of their lists. A request takes the regfile read port in
  a cycle in which ``hq_hdr_ready`` is 0 and is decided when it is read. One
  that is neither charged nor passed is refused, unless its peer's base write
  or re-base sweep falls in the decision cycle, which the decision cannot
  see, and it is then read again. Every return up to that cycle reaches the
  decision through the write bypass. A refusal is a cover message
  with ``cover_refused`` set, which returns the release's request credit and
  marks the peer. The peer's next credit return, base write or re-base turns
  the mark into a retry, and retries leave one a cycle through a pick that is
  round robin over groups of 16 marks and lowest first within a group
  (``rdv_peer_pick``, as in the release's fetch pick). Its slot, peer and length are
  registered at that read, so no entry select stands in front of its adder.
  While the base queue is full, neither an eager header nor a charge request
  is charged and a request is read again, so the base write takes the
  consumed write port in every such cycle. A re-base waits for the ingress's
  hold, which stands while ``hq_hdr_ready`` is 1 or an eager header of the
  re-base peer is at the decision stage or in the skid register. The hold
  is made from registers only, and the ingress closes ``hq_hdr_ready``
  while a re-base waits, so the hold ends once the headers already taken
  are decided. Credit returns reach it
  only while ``run`` is 1. Returns that arrive while ``run`` is 0 are
  discarded at the port, so that a return from before a core reset is never
  taken as a base. Both regfiles are read from ``hq_hdr_data[7:1]`` at the
  port in the transfer cycle, so the eager decision falls at edge 1 beside
  the hash. The read address is selected by registers only, never by the
  decision. It is the port's peer, the peer of a header in the skid register,
  or the peer of a held header, which reads again before each new decision.
- Two ``rdv_note_merge`` units join the notifications of M0 and M1 (in the
  central column) and of M2 and M3 (in the south band between them). Each
  picks round robin between two 2-entry FIFOs, rebuilds the global peer from
  the partition index and registers the merged bus toward the release.
- Band stages (``rdv_band_stage``, and ``rdv_band_pulse`` for credit pulses)
  cut these wires, one stage each:

  - the merged notifications of M0 and M1 (``n0``)
  - post records, cover messages and retries
  - charge requests from the release to the credit unit
  - the slot feed and its credit
  - ``eager_done``
  - the operations to M0 and M1 and their credits

  The request channels, the notification inputs of both merges, the merged
  notifications of M2 and M3 (``n1``), the operations of M2 and M3, and the
  pulses of request credits, ``post_done`` and ``grant_dropped`` have none.
  No path has more than one stage.
- ``rdv_ring_node`` holds the registers, ``rdv_cfg_cdc`` crosses them to the
  core, and ``rdv_sensor_if`` drives the sensor and the alarm (all on
  ``ring_clk``). A ``REBASE`` command travels with the configuration word,
  one at a time. The credit unit applies it once its base queue is empty and
  the ingress holds no eager header of its peer ahead of the decision
  (Huesca-RDV interface, Re-base of one peer).

Match partition
---------------

The partition is hardened once and placed four times. Its ports are listed
below. The ingress sends headers and grants against 8 credits a channel,
returned by one-cycle ``hdr_credit`` and ``grant_credit`` pulses. The
partition sends notifications against 2 credits, returned by
``note_credit``, and the release sends operations against 6 credits,
returned by ``op_credit``. Peer fields carry the local index ``peer[7:2]``,
whose bit 0 is the bank. ``rst_n`` is used synchronously.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock and the synchronized core reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 1, 1
     - scan chain of the partition
   * - ``hdr_valid``
     - in
     - 1
     - one-cycle header request
   * - ``hdr_peer``, ``hdr_tag``, ``hdr_slot``
     - in
     - 6, 24, 9
     - local peer, tag and slot of the header
   * - ``hdr_eager``, ``hdr_length_high``
     - in
     - 1, 8
     - parked eager post, whose length is ``hdr_length_high`` over
       ``hdr_tag``
   * - ``hdr_credit``
     - out
     - 1
     - one-cycle pulse, returns a header credit
   * - ``grant_valid``
     - in
     - 1
     - one-cycle grant request
   * - ``grant_peer``, ``grant_tag``, ``grant_record``
     - in
     - 6, 24, 64
     - local peer, tag and record of the grant
   * - ``grant_credit``
     - out
     - 1
     - one-cycle pulse, returns a grant credit
   * - ``post_done``
     - out
     - 1
     - one-cycle pulse for each retired header entry
   * - ``grant_dropped``
     - out
     - 1
     - one-cycle pulse for each grant dropped on a full bank
   * - ``note_valid``
     - out
     - 1
     - one-cycle notification
   * - ``note_fetch``
     - out
     - 1
     - the notification is a fetch reply, whose ``note_slot`` has no
       defined value
   * - ``note_peer``, ``note_slot``, ``note_record``
     - out
     - 6, 9, 64
     - local peer, slot and data word of the entry
   * - ``note_credit``
     - in
     - 1
     - one-cycle pulse, returns a notification credit
   * - ``op_valid``
     - in
     - 1
     - one-cycle operation
   * - ``op_retire``, ``op_fetch``, ``op_peer``
     - in
     - 1, 1, 6
     - retire the head of the peer's header list, fetch the record of the
       (new) head, local peer
   * - ``op_credit``
     - out
     - 1
     - one-cycle pulse, returns an operation credit

Each of the 64 peer contexts holds a header list and a grant list (head,
tail, non-empty), a first-unmatched pointer and a reserved entry for its
header list, and a busy bit, in flops. Bank b holds both lists of the 32
peers whose local index has bit 0 equal to b. A bank is a tag SRAM (tag, next
pointer, matched flag) and a data SRAM. A header entry holds its slot until it
is matched and the grant record after. A parked eager post's entry is
appended already matched, without a walk, and holds the post's length in bits
[63:32], 0 in bits [31:9] and its slot in bits [8:0]. The append sends a
notification with that word. Its request carries length bits [23:0] in
the tag field and bits [31:24] in ``hdr_length_high``. A grant entry holds its
record. Free
entries are found by a find-first search over a 256-bit map per bank, which
keeps two of them ready as spares. A walk latches the tail of its list when
it starts and ends there, and the peer stays busy until it ends.

- The tag and data SRAM of a bank are granted separately, so a walk read
  and a data write of another user share a cycle.
- A grant walks its peer's header list from the first unmatched entry, one
  entry a cycle, skips matched entries and matches the oldest unmatched
  header with an equal tag. The record goes into the header's data word and
  a notification goes out. A hit at the first unmatched entry moves that
  pointer to the next entry, or leaves it invalid when the entry is the
  tail, and writes no matched flag, while a hit further on writes the flag
  into the entry's tag word. An append to a list without a valid pointer
  sets it, and a retire of the entry that it names moves it to the new
  head. On a miss the grant joins the grant list, taking another list's
  reservation if no spare is left, or is dropped and counted when the bank
  has neither.
- A header walks the grant list. On a hit the header takes over the grant's
  entry as its own matched entry, which already holds the record, so it needs
  no free entry even when the bank is full. On a miss it joins unmatched. When
  the bank has no free entry a header that missed gives up its peer and parks
  until an entry frees, then walks again. Giving up the peer avoids a
  deadlock with a retire of the same peer. Later headers of the peer wait
  behind it, while its grants still walk the header list. A freed entry goes
  to the bank's oldest waiting header, and waiting headers never take the
  last idle walk context (Huesca-RDV interface, Protocol errors).
- A header list keeps one free entry reserved for its next append, and the
  tail's word already links to it. An append that uses the reservation
  writes its one tag word, linked to a new reservation taken from the
  spares. A list without a reservation is appended on the slow path: the
  SRAMs have no write mask, so linking behind a tail reads and rewrites the
  tail's tag word. When the free map is empty, an append takes the
  reservation of the lowest peer of the bank that holds one and has no
  search in flight, and that list goes back to the slow path. A header that
  takes over a grant's entry joins its list by the slow path too.
- A retire unlinks and frees the head of the header list, which is always
  matched, and pulses ``post_done``. The walk that matched an entry put the
  entry's next pointer into the bank's next cache (8 lines, oldest replaced
  first), so a retire that finds its head there needs no tag read and
  completes in one cycle. Every tag write refreshes the line of its entry
  and a free drops it, so a line always equals the SRAM word. A fetch reads
  the head's record and sends
  it back as a fetch reply. A fetch of an empty list is answered with a zero
  record, and a retire of an empty list is ignored and gives no
  ``post_done``. Both come only from protocol errors. An operation of
  another peer may start in the cycle in which a retire unlinks its head.
- The header and grant queues hold eight requests each, one for each request
  credit of the ingress. The partition repeats the depth as ``REQ_DEPTH``,
  because it is built without the package.
- The operation queue holds six retire and fetch messages, so the release
  may send with up to six credits.
- A search of a peer waits while another list operation of that peer is in
  flight, and at most one search of a peer starts a cycle. A queue head whose
  peer is busy moves into a walk context and parks there, so other peers go
  ahead, up to ``WALK_CONTEXTS`` searches at once. A queue head that would
  start beside a search of its peer from the other queue parks too, the
  grant when both come from the queues.
- When a header and a grant contend for the last idle walk context, the two
  queues take it in turn. The notification sources (the walk contexts and
  the fetch replies) are served round robin, so a fetch reply waits behind
  at most one notification of each context.
- A header and a grant of one peer are served in arrival order only when
  their tags are equal, header first within a cycle. Headers of one peer keep
  their order among themselves, and so do grants. A queue head waits behind
  a parked search of its peer that it must follow, so a peer can have one
  parked header and one parked grant with different tags at once. They
  resume header first. Retires and fetches only exclude the searches of their
  peer and keep no order with them.

The walk is the partition's one-cycle loop. The next pointer out of the tag
SRAM passes the tag compare and the pointer select and addresses the following
read in the same cycle. The platform's SRAM Liberty gives 0.218 ns clock to
``rd_out`` and 0.050 ns setup, which become 0.240 ns and 0.055 ns with the
derate. That leaves about 0.91 ns of the 1.21 ns cycle (period less setup
uncertainty) for the compare, the select and the wires.

Release partition
-----------------

The release owns 512 slots (slot bit 8 is the bank) with descriptor SRAMs
(2 x 256x128) and order-link SRAMs (2 x 256x34). A link word holds the next
slot in bits [8:0] and that slot's kind (eager, parked, rendezvous) in bits
[10:9], so a release knows at once what the new head of its peer needs. A
bit per peer says whether its head is parked.

The allocator takes free slots alternately from the two banks into the
allocation queue, and from the other bank when one has none free. Three
pointers run through that queue in order: the slot feed to the ingress, the
post records, and the descriptors. A descriptor goes into the write queue of
its slot's bank and is written in a cycle that no read of that bank takes.
The oldest entry leaves when its post record has arrived and its descriptor
has been written, and its slot then joins the tail of its peer's list. So a
listed slot always has its descriptor. An append behind a tail writes the
tail's link word through an 8-entry buffer, whose lowest waiting entry is
written in a cycle in which its bank is free of reads.

A peer is eligible when the head of its list is an eager post, a parked post
whose cover has arrived, or a rendezvous post with its record at hand. The
eligible bit changes only on
events (append, notification, cover, fetch reply, release). The arbiter picks
an eligible peer round robin in 16 groups of 16 peers and prefers a head slot
in the bank with no more descriptor writes waiting than the other. In a cycle
without an arbiter grant, a slot that becomes ready at the head is read at
once. Reads win over descriptor writes.

A notification whose slot heads its list and can leave at once is released
with its record. If the head slot cannot leave in that cycle, the record goes
into the record buffer, and with the buffer full the record is fetched from
the partition later. A notification for a slot behind the head marks it
matched and also stores its record in the record buffer, keyed by the slot,
while at least 6 of the 32 entries are free. The free count is taken at the
start of the cycle, so heads always keep at least 4 entries. A slot that
comes to head its list with its record stored is eligible at once. With
fewer entries free the record is not stored, and when that slot comes to
head its list the release fetches the record, in one message with the retire
of the slot before it where it can. Records of one peer may arrive in any
order. The retire of a released head is built a cycle after the release,
from the state after the edge, so a notification that meets the release of
the slot ahead of it still gets its fetch.

A parked slot is armed by the partition's notification that it is listed,
which carries the post's length in bits [63:32], 0 in bits [31:9] and its
slot in bits [8:0].
One that arrives at the head goes into an 8-entry charge request queue
instead of the record buffer. The kind of a slot behind the head is not
known to the release, so a parked slot's notification there is stored like
a record and dropped when the slot comes to the head. A parked slot that comes to head its list
already armed is fetched, and the fetch reply goes into that queue. Either
needs one of ``WAIT_ENTRIES`` (8) charge request credits, and a notification
at the head without a free credit leaves a fetch wanted. The
queue sends one request a cycle to the credit unit, and each cover or
refusal returns a request credit. A refused parked slot stays at the head,
neither eligible nor wanted, until a retry of its peer sets the fetch wanted
again. A covered parked slot leaves with its descriptor as taken, and its
release queues a retire like a rendezvous release.

A released descriptor loads the ``wr_desc`` output register, or the 2-entry
queue behind it while the register waits, and a read starts only with a place
reserved. A post leaves the post count in the ingress only after its
descriptor has left:

- ``eager_done`` is sent in the cycle after the ``wr_desc`` transfer of an
  eager descriptor that was never parked.
- A rendezvous or parked release queues a retire, with a fetch when the new head is
  matched, in the operation queue of its partition. The retire leaves that
  queue only after its descriptor's ``wr_desc`` transfer, and the operations
  behind it wait with it.

.. list-table:: Release sizes
   :header-rows: 1

   * - Name
     - Value
     - Use
   * - ``ALLOC_DEPTH``
     - 64
     - allocation queue, which sets the allowed channel skew
   * - ``WRITE_DEPTH``
     - 16 per bank
     - descriptor writes waiting behind reads
   * - link write buffer
     - 8
     - link words waiting for a cycle without a read of their bank
   * - record buffer
     - 32
     - grant records of rendezvous head slots, stored or fetched, and of
       notified slots behind their heads while 6 entries are free
   * - ``OP_QUEUE_DEPTH``
     - 8 per partition
     - retire and fetch messages, sent with ``OP_CREDITS``
   * - output queue
     - 2
     - descriptors behind the ``wr_desc`` output register


Latency
=======

Latency is counted in ``clk`` edges, from the edge that takes the header or
grant at its port (edge 0) to the edge that loads ``wr_desc_valid``. The limit
is 11 edges without contention and with the match at the list head. Each case
assumes that the descriptor is already in its slot. The table shows a peer of
M2 or M3 and the eager path with its band stage, as built.

.. list-table::
   :header-rows: 1

   * - Edge
     - Grant last (header listed)
     - Header last (grant listed)
     - Eager
   * - 0
     - input register
     - input register, credit regfiles addressed from the port
     - input register, credit regfiles addressed from the port
   * - 1
     - hash, ingress output register
     - credit compare, hash, ingress output register
     - charge and cover decision, post record register
   * - 2
     - partition input register
     - partition input register
     - band stage
   * - 3
     - peer context, tag SRAM address (header list head)
     - peer context, tag SRAM address (grant list head)
     - release input register
   * - 4
     - tag compare, data SRAM address (slot)
     - tag compare, data SRAM address (record)
     - slot joins its peer's list
   * - 5
     - notification register
     - notification register
     - eligibility, descriptor SRAM address
   * - 6
     - merge register
     - merge register
     - ``wr_desc`` output register
   * - 7
     - release input register
     - release input register
     -
   * - 8
     - eligibility, descriptor SRAM address
     - eligibility, descriptor SRAM address
     -
   * - 9
     - record merged, ``wr_desc`` output register
     - record merged, ``wr_desc`` output register
     -

The merged notifications of M0 and M1 pass one band stage after the merge
register, so a rendezvous post of those peers takes 10 edges, grant last or
header last. The post record of a rendezvous post also passes its band stage,
but it reaches the release long before the notification.

.. list-table::
   :header-rows: 1

   * - Case
     - M2, M3 (edges)
     - M0, M1 (edges)
   * - eager
     - 6
     - 6
   * - grant last
     - 9
     - 10
   * - header last
     - 9
     - 10

The ``latency`` run of the testbench gives ``latency_cycles`` 10, one within
the limit.

Grant last is the common rendezvous case. Header last happens for legal
traffic when the grant list already holds a matching entry, which comes from
a protocol-error grant, or when a grant overtakes its own header while the
header waits in the ingress behind a held eager header or for a request
credit.


Throughput
==========

The ports take one header and one grant a cycle, and the credit regfiles have
a read and a write port each, so the SRAM ports set the limits. The table
counts the accesses of one rendezvous post (grant last, match at the head) in
the bank of its peer.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Accesses per post
     - Uniform traffic, per bank and cycle
   * - match tag
     - 2 (new entry write 1, walk read 1), plus a matched-flag write for a
       hit past the first unmatched entry, a retire read on a next-cache
       miss and 2 for an append without a reservation
     - 0.25, up to 0.75
   * - match data
     - 2 to 3 (slot write 1, record write 1, fetch 0 or 1)
     - 0.25 to 0.38
   * - release descriptor
     - 2 (write 1, read 1)
     - 1.0 at one post a cycle
   * - release link
     - 1 to 2 (link write 1 when the list is not empty, read 1)
     - 0.5 to 1.0 at one post a cycle

Under uniform traffic a partition sees a quarter of the posts, an eighth per
bank, so the match SRAMs keep a margin.

One partition at one match a cycle
----------------------------------

The requirements ask that a partition with four walk contexts sustain one
match a cycle while its lists average four entries or fewer. With the posts
spread over both banks, each bank then takes half a post a cycle, so a bank
may spend at most two accesses of each SRAM on a post.

The ``capacity`` run loads partition 0 alone. Every post is rendezvous, to 16
of its peers, eight in each bank, and the header channel, the descriptor
channel and ``wr_desc_ready`` run at full rate. A header counts as unmatched
from its ``hq_hdr`` transfer to the ``wr_grant`` transfer of its grant. A peer
with limit K is sent a header while it holds fewer than K unmatched headers,
and the grant of its oldest header once K of them wait, so grants keep each
peer's posting order. The testbench moves the limits until a peer holds 3.75
unmatched headers on average. Over a window of 10,000 cycles the run gives
``partition_list_tenths``, that average in tenths, and
``partition_match_permille``, the descriptors released per thousand cycles,
and it fails when the list figure lies outside 35 to 40. A second part grants
each peer's waiting headers in random order, each with a tag of its own, and
gives ``partition_random_match_permille`` and ``partition_random_list_tenths``
without a goal.

The bank of release 1.4 granted its tag and data SRAM together to one user
a cycle and spent 4 to 6 tag and 3 to 4 data accesses on a post. The run
gave ``partition_match_permille`` 196 and 90 in random order, with the tag
SRAM of the busier bank enabled in 872 of every thousand cycles (Match
partition capacity, run record). The bank of release 2.0 removes those
accesses as follows.

.. list-table:: Accesses of one rendezvous post in its bank (grant last, in posting order)
   :header-rows: 1

   * - Access
     - Release 1.4
     - Release 2.0
     - How
   * - tag write of the new entry
     - 1
     - 1
     - the word is written once, with its tag and a link to an entry that
       the list reserves for its next append
   * - tag read and write of the old tail
     - 0 or 2
     - 0
     - the link was written with the tail's own word
   * - tag read of the walk
     - 1 and one per matched entry ahead
     - 1
     - the walk starts at the list's first unmatched entry, kept per peer
   * - tag write of the matched flag
     - 1
     - 0 in posting order
     - a hit at the first unmatched entry moves that pointer on instead
   * - tag read of the retire
     - 1
     - 0 on a cache hit
     - the walk that matched the entry put its next pointer into the bank's
       next cache
   * - data write of the slot
     - 1
     - 1
     -
   * - data write of the record, returning the slot
     - 1
     - 1
     -
   * - data read of a fetch
     - 0 or 1
     - 0 in this run
     - the release keeps the record of a slot notified behind its head
   * - ports
     - one user a cycle for both SRAMs
     - tag and data SRAM granted separately
     -

The steps were taken one at a time, each through the unit benches and the
12 runs of the top testbench (Match partition capacity for release 2.0, run
record).

.. list-table:: Capacity run, release 1.4 and release 2.0
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 2.0
   * - ``partition_match_permille`` (goal 990 or more)
     - 196
     - 621
   * - ``partition_random_match_permille``
     - 90
     - 112
   * - ``partition_list_tenths``
     - 37
     - 38
   * - tag SRAM enabled, busier bank, per thousand cycles
     - 872
     - 622
   * - data SRAM enabled, busier bank, per thousand cycles
     - 228
     - 621

At 621 a post costs exactly 2 tag and 2 data accesses, and the partition is
short of idle walk contexts, which stay busy until their notification is
taken. Neither four notification credits (610) nor five or six walk contexts
(500, a lockstep in which every search parks on a busy peer) raised it, so
both stay as they are (Match partition capacity for release 2.0, run
record).

Even with every such limit removed, one match a cycle is the bound of this
data layout. A header's tag word must be written once and read once, and its
data word must hold the slot and then the record, so at one match a cycle
each SRAM of each bank is busy in every cycle. The goal of 990 per thousand
needs 99% occupancy of every SRAM of both banks, and the input queues and
walk contexts absorb only short imbalances between the banks. The
requirement is not met and stays listed as open.

The descriptor banks are the tight point. At one post a cycle both banks are
always busy, so the release needs the allocator's bank alternation and
the arbiter's bank preference to reach the goal of 990 per thousand. A read
takes one bank in nearly every cycle and the other bank takes the write, so
each write queue drains only as fast as it fills: its 16 entries a bank
absorb runs of reads in one bank, as the 8 entries of the link write buffer
do for link words. The 32-entry record buffer holds the records of the
eligible heads, so that few records are fetched again through the
partitions' operation credits (Sustained throughput for release 2.4, run
record).


RTL freeze
==========

The RTL was first frozen at commit 6e4b79e, with the outline of release 1.4.
It is frozen again at commit c1470c8 for release 2.0, whose faster match bank
is needed for the capacity goal (Match partition capacity for release 2.0,
run record) and does not fit the first outline. From there on a change of
``rtl/`` needs a reason from a report, a review or a failing test, named in
its commit. The outline below is fixed with it. Release 2.3 freezes the
RTL a third time, with the same outline. It takes in the saturating event
counters of ECO 1, and the repairs of a base lost in a full base queue, of
charge requests held by peers without credit, and of a stale ``STATUS``
read at a core reset, each with the failing test named in its commit
(Release run 2.3, run record). Release 2.4 freezes it a fourth time, with
the same outline. It takes in the release partition's larger link write
buffer, record buffer and descriptor write queues, which the ``workload``
run of the locked top testbench needs for its throughput goal (Sustained
throughput for release 2.4, run record). Release 2.5 freezes it a fifth
time, at commit c6d868a, with a new outline (see Die size). It takes in the credit unit's park
state for every peer and the refusal and retry of charge requests, which
repair the hold of every peer behind a ninth peer's eager header (design
review G17, J1), and the release partition's inputs for them. The release
partition takes 485 rows, the height of the new core but for 11 rows at
each end. Release 2.6 freezes it a sixth time, at commit e0d49af, with
the outline of release 2.5. The credit unit holds a re-base until every
eager header of its peer taken before it is decided (design review J6 and
K1), and the assertion ``held_request_read_again`` checks the entry that
was held (G18).


Floorplan
=========

Die size
--------

The core is a 5:1 strip whose area comes from all content at 54% utilization
over the whole core::

    A_content = A_cells + A_macros + A_sensor
    A_core    = A_content / 0.54
    H         = sqrt(A_core / 5),   W = 5 H

``A_cells`` is the synthesized standard-cell area of all levels, and the
macro areas come from the platform LEFs.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``fakeram7_256x34``
     - 8.93 x 42.0
     - 10
     - 3,751
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 8
     - 5,618
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 2
     - 2,809
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 2
     - 562
   * - ``thermal_sensor``
     - 20 x 20
     - 1
     - 400

The first estimate of 520 x 104 um rested on 118,000 estimated cells and no
longer holds. Release 1.4 had a die of 607.14 x 121.23 um for about 38,900
um2 of routed content, and release 2.0 one of 679.05 x 135.81 um for 49,300
um2, after its faster match bank. The credit unit of release 2.5 keeps park
state for every peer, about 2,200 um2 of synthesized cells more in the top,
and the routed content is 52,966 um2 (release run 2.5). In the outline of release 2.0 it filled 58.2% of the
core after placement. 54% of the core needs about 98,000 um2, and the
outline is fixed at:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 706.05 x 141.21 um, 99,701 um2
   * - core
     - 703.89 x 139.05 um, 515 rows, 97,876 um2
   * - utilization after routing
     - 54.2% (floorplan check on the routed top, release run 2.6)

The limits take this outline as the goal ``die_area_um2``, at most 99,702
um2.

The strip also leaves room east of the sensor keep-out at 0.4 W for M2, M3
and the release with their channels.

Placement
---------

From west to east the strip holds the ring column (8 um wide), M0 and M1,
the central column, M2 and M3, and the release partition.
Neighbouring partitions are 2.16 um apart, well within the 12 um allowed. A
north band and a south band of top logic run above and below the match
partitions, between the ring column and the release.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - ring column
     - ring node, ring side of the crossings, ring and alarm pins
   * - M0, M1
     - ``u_match0``, ``u_match1``
   * - central column
     - ingress, credit unit and regfiles, merge of M0 and M1, reset
       synchronizers, sensor interface, sensor
   * - M2, M3
     - ``u_match2``, ``u_match3``
   * - release
     - ``u_release``
   * - north band
     - requests, post records, covers, retries, slot feed
   * - south band
     - notifications, merge of M2 and M3, operations, scan pins at the west end

A match partition is 108.00 x 98.28 um, with 356 rows of its own, and leaves
bands of about 20 um above and below it. Each side column stacks two 42 um
SRAMs, the tag SRAM at the top and the data SRAM at the bottom, 12 um apart.
Bank 0 takes the west column and bank 1 the east one. The platform SRAMs
have their signal pins on M4 along one side edge, so the west column is
mirrored and all pins face the logic in the middle, with a 2 um strip at the
pins for hold buffers. The width puts the synthesized cells, their scan
flops and the SRAMs at 68% of the core, and the routed content fills 79% of
it. The release is 143.21 x 133.11 um, with 485 rows of its own. It spans
the top's core but for 11 rows at each end, where the top's buffers of the
descriptor ports stand. With 465 rows its routed content filled 92% of its
core in release 2.4, and the RTL of release 2.5 did not route there.
Its descriptor SRAMs face each other across a channel in its middle, and its
link SRAMs stand at mid height of its side edges, all facing the logic.

Partitions take requests on their north face and send notifications from their
south face.

The sensor is centred at x = 0.4 W and y = H/2. A 5 um placement halo keeps
cells away from its outline, and a routing blockage on M1 to M6 covers the
outline. Its M4 pins along the north face are reached from the north through
the halo.

Layers
------

- Partitions route signals on M2 to M6.
- The top routes signals on M2 to M7. M7 runs north to south only and is the
  one layer that crosses the partitions. All east-west top wiring runs in the
  bands on M2 to M6.
- M8 and M9 carry power only.


Partition budgets
=================

Each partition is closed on its own budgets, written against the mean clock
arrival, since the top's tree is balanced to the partitions' insertion delays.
The four match placements share one set of constraints. The budgets below are
the ones that the partition constraints hold, in ps. Maximum delays come from
the farthest placement and these rules:

- input maximum = 60 (clock to output of the launching register) + wire + 30
  (skew)
- output maximum = wire + logic outside the partition + 20 (setup) + 30
  (skew)
- each rounded up to 50 ps
- a port wired straight to a top port takes the top's budget (Huesca-RDV
  integration notes, Port budgets) plus 50 ps for the port buffer and the
  band

We use 55 ps per 100 um of wire, measured with LVT repeaters about every
125 um on M4 and M5 at SS. M0 reaches the central column over up to 250 um
(about 138 ps) and the release reaches it over up to 300 um (165 ps).

Every minimum delay is 0. For inputs the fast-corner clock to output less
skew, plus 3 ps of wire from M1 or M2, comes to about 6 ps, and for outputs
the sum rounds up to 0, so each partition keeps its own hold margin.

.. list-table:: Match partition budgets (ps)
   :header-rows: 1

   * - Ports
     - Dir
     - Other end
     - Max
   * - ``hdr_*``, ``grant_*`` requests
     - in
     - ingress
     - 250
   * - ``hdr_credit``, ``grant_credit``, ``post_done``, ``grant_dropped``
     - out
     - ingress counters
     - 350
   * - ``note_*``
     - out
     - merge buffer
     - 250
   * - ``note_credit``
     - in
     - merge
     - 250
   * - ``op_*``
     - in
     - band stage (M0, M1), release (M2, M3)
     - 250
   * - ``op_credit``
     - out
     - band stage (M0, M1), release (M2, M3)
     - 250
   * - ``rst_n``
     - in
     - core reset flop, fan-out to five partitions
     - 300

.. list-table:: Release partition budgets (ps)
   :header-rows: 1

   * - Ports
     - Dir
     - Other end
     - Max
   * - ``desc_in_valid``, ``desc_in_data``
     - in
     - port ``hq_desc`` (500)
     - 550
   * - ``desc_in_ready``
     - out
     - port ``hq_desc_ready`` (550)
     - 600
   * - ``desc_out_valid``, ``desc_out_data``
     - out
     - port ``wr_desc`` (625)
     - 675
   * - ``desc_out_ready``
     - in
     - port ``wr_desc_ready`` (600)
     - 650
   * - ``desc_in_enable``
     - in
     - ``run`` register
     - 300
   * - ``slot_valid``, ``slot_id``
     - out
     - ingress slot queue
     - 300
   * - ``check_*``
     - out
     - credit unit input register
     - 300
   * - ``slot_credit``, ``post_*``, ``cover_*``, ``retry_*``, ``n0_*``, ``n1_*``,
       ``op*_credit``
     - in
     - ingress, credit unit, merges, band stages, M2, M3
     - 300
   * - ``op*``
     - out
     - band stage (M0, M1), M2, M3
     - 250
   * - ``eager_done``
     - out
     - ingress post counters
     - 350
   * - ``rst_n``
     - in
     - core reset flop, fan-out to five partitions
     - 350

In mode ``func`` the scan ports of each partition take the budget of its
``rst_n``. All partition ports are registered on both sides, so the budgets
leave more time inside a partition than its port paths need, and flat timing
with extracted parasitics judges the sum.


Power plan
==========

- Partitions have VDD and VSS rails on M1 and M2 and straps on M5 and M6, with
  their block pins on M6.
- The top uses the same rails and straps in the top-level regions and reaches
  the partitions with straps on M7 (north to south), M8 and M9.
- VDDS, the sensor's quiet supply at the core's nominal voltage, has separate
  M8 and M9 straps over the sensor and separate block pins. The VDD straps
  leave a gap there, and VSS is shared.

Static IR drop on VDD is shared out between the levels, because their drops
add. A partition may drop 1.0% (7 mV at the 0.7 V nominal) inside its
grid, and the top 2.0% (14 mV) from its pins to the partitions' pins, which
makes the 3% of the whole unit. VDDS may drop 2.0%. We assume 1.5 mW for each
SRAM (6 mW in each partition, 3 mW at the top, 33 mW in all) and 0.3 mW for the
sensor. Logic power comes from the workload run's activity at TT, after the
first placement.


Clock and scan structure
========================

- ``clk`` enters at the north edge, centre. The top's tree is balanced against
  each partition's mean register insertion delay, written beside its timing
  views, so that on the mean top and partition registers see one arrival
  (the flow moves or resizes a partition's leaf buffer where it is more
  than 4 ps off at SS). Flat timing with extracted parasitics judges it.
- ``ring_clk`` enters at the west edge and reaches the ring node, the ring
  side of the crossings, the sensor interface and the sensor's ``clk`` pin.
- The RTL has no clock gates. Synthesis turns every enable of nine bits or
  more into a clock gate (``ICGx1_ASAP7_75t_R``), which the layout steps do
  not add or resize.
- Flops become scan flops after the floorplan and are stitched by location
  after the first global placement, one clock domain to a chain. No chain ends
  on a synchronizer's first stage. SRAMs, regfiles and the sensor are not in
  any chain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Owner
     - Clock
   * - 0 to 3
     - ``u_match0`` to ``u_match3`` (partition ``scan_in``, ``scan_out``)
     - ``clk``
   * - 4, 5
     - ``u_release`` (partition ``scan_in[1:0]``, ``scan_out[1:0]``)
     - ``clk``
   * - 6
     - top registers
     - ``clk``
   * - 7
     - top registers
     - ``ring_clk``

In RTL the top wires the partition chains to its ports and ties
``scan_out[6]`` and ``scan_out[7]`` to 0, and the partitions tie their
``scan_out`` to 0. The flow stitches all chains. Chain lengths come from the
stitched netlists.


ECO readiness
=============

Every level carries spare cells, so that a late functional fix can be made
in the metal layers alone. They are placed in groups, and each group holds
what such a fix most often needs:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Use
   * - ``INVx1``
     - 2
     - inversion, or a buffer made of two
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - any two-input function with the inverters
   * - ``NAND4xp75``, ``NOR4xp75``
     - 1 and 2
     - wide AND and OR, such as an all-ones test on a register. The scan
       flops have only QN, so a 16-bit all-ones test takes four NOR4 and a
       NAND4.
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - two-level functions and enables
   * - ``AO22x1``
     - 1
     - a 2:1 multiplexer with an inverter on the select, since the library
       has no multiplexer cell, or a two-input OR
   * - ``DFFHQNx1``
     - 1
     - a register
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - tie every spare input, the AND-like gates' high and the rest low

A group has 13 spare cells and two tie cells in about 1.85 um2, all RVT. The
flow seeds the groups after global placement (``flow/stages/spares.tcl``).
Taking the flops of the level's own logic in order of place, it puts a
group at the centre of the flops within the seeding radius of the first one
not yet covered, and marks every flop within that radius of the group as
covered. The radius starts at 20 um, which leaves 5 um of the 25 um allowed
for legalization, and shrinks by 1 um until the groups hold 1.1% of the
cells placed at that point (repair and the clock tree then bring it to about
1% of the routed cells). The count of each level therefore comes from both
rules:

.. list-table::
   :header-rows: 1

   * - Level
     - Groups at 20 um
     - Groups for 1.1%
     - Seeding radius
     - Groups
     - Spare cells
     - Largest distance from a flop, routed
   * - ``rdv_match``
     - 15
     - 33 (of 37,907 cells)
     - 12 um
     - 36
     - 468
     - 11.7 um
   * - ``rdv_release``
     - 28
     - 48 (of 55,554 cells)
     - 14 um
     - 48
     - 624
     - 14.2 um
   * - ``huesca_rdv``
     - 20
     - 11 (of 12,873 cells)
     - 10 um
     - 41
     - 533
     - 13.8 um

The top seeds at 10 um. Its registers hold the event counters, the credit
unit, the band stages and the ring node, where late functional fixes land,
and their paths keep about 200 ps where they meet ripple adders. A fix there
needs its gates within about 10 um of the registers that it joins, which 20
um groups do not give. The top's groups then follow its own logic and none
stands over a partition.

Spare gates and tie cells are ``dont_touch``, so that repair leaves them as
they are. The spare flops stay free of it, because the clock tree builder
stops at a flop that may not be touched. Their clock and data pins are tied
low, so they are unclocked, and the flow's constraint checks pass over them
by name (``spare_g*``). They join no scan chain, because the chains are
stitched before the spares exist, and the scan shift check leaves them out.
They are counted in utilization and reported on a line of their own beside
the cell counts that compare with the planned sizes. The floorplan check
counts the groups of each level, checks their mix and share, and fails where
a flop of the level's own logic is more than 25 um from the centre of its
nearest group.

Metal-only ECOs
---------------

An ECO on a released layout leaves the frozen RTL and scripts as they are,
so that make rebuilds the start database. The RTL change and every test
change are a patch in ``eco/`` that make applies to a copy
(``make eco-source``). The ECO is a stage of its own on the routed top
(``flow/huesca_rdv/eco1_counters.tcl``), which rewires spare and tie cells
and routes the nets whose pins change, in a build folder of its own. It has
its own sign-off configuration with the same limits, a ``[frozen]`` table
that names the start database and what stays, and its own targets: no cell
added, removed, moved or resized. The patched RTL is synthesized apart as the
reference of the equivalence checks.

ECO 1 made the three event counters of the register ring hold at 0xFFFF
instead of wrapping (Huesca-RDV interface, Register ring) on the routed top
of release 2.1, and was released as 2.2. Since release 2.3 the change is
part of the RTL (``rdv_ingress``), and the ECO's patch, stage, make rules
and configuration stay in the tree outside the build. They run at commit
ba5893c. Each cycle the count becomes min(count + events, 0xFFFF), where
``GRANT_DROPPED`` can take up to four events in a cycle, and the core reset
clears all three. The patch realised this on the spare gates of the top
near the ingress:

- ``GRANT_DISCARDED`` and ``EAGER_OVER_THRESHOLD`` hold back their event
  while the count is 0xFFFF. Their paths through the ripple adders keep about
  370 ps, enough for the all-ones test and one gate in front of the adder.
- ``GRANT_DROPPED`` keeps only about 250 ps at its top bits, too little for
  gates in front of its adder. It is mended behind the adder instead. While
  the count is 0xFFFC or more and the core is out of reset, bits 15 to 2 are
  forced to 1 and bits 1 and 0 take min(count[1:0] + events, 3). The core's
  reset level is the D input of the live register of the configuration
  crossing, which is the synchronized core reset.


Verification plan
=================

The specification and the interface document come first, then the reference
model (``tb/rdv_ref_model.sv``) and the two protocol models, then the RTL.
The top testbench is written from the specification, apart from the RTL. It
checks each released descriptor against the reference model
(order per peer, low 64 bits, counters) and tests the partitions where they
stand. Its runs are chosen by plusarg:

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - ``workload``
     - sustained uniform rendezvous traffic over all peers, prints
       ``release_permille`` and ``accept_permille`` and gives the activity for
       power
   * - ``latency``
     - eager, grant-last and header-last cases on an idle unit, prints
       ``latency_cycles``
   * - ``capacity``
     - every post in one partition, prints ``partition_match_permille``
   * - ``resets_core``, ``resets_ring``, ``resets_both``
     - the core reset, the ring reset or both, at minimum length, in mid
       traffic, landed at each offset of a range (plusargs ``first``, ``last``
       and ``step``) from a configuration transfer, with an access at the first
       edge that accepts one after each reset
   * - ``backpressure``
     - random ``wr_desc_ready`` and gaps on all valids
   * - ``skew``
     - descriptor channel behind and ahead of the header channel up to the
       limit, and by hundreds of posts in random traffic
   * - ``order``
     - grants out of posting order within a peer, retires racing appends and
       walks of the same peer
   * - ``cap``
     - one partition filled to the cap with grants racing their headers
   * - ``credit``
     - eager traffic with base and limit returns, parked posts of peers
       without base or credit, seven peers waiting with an eighth covered,
       a ninth peer's eager post without credit while eight peers have
       parked posts, re-bases and
       first returns colliding with charges. Then one peer that never returns
       credit posts eager headers under the load of 24 other peers, whose
       release rate is measured, and dependencies in which one peer gets its
       credit only after another peer's posts, taken behind its eager
       headers, have left (one peer, eight peers, a chain of two, and under
       traffic). ``+test=credit_isolation`` runs these last two parts alone.
   * - ``ring``
     - register accesses, including unused and read-only addresses,
       pass-through messages, grants while ``run`` is 0, grants without a
       header into a full bank, a header into a bank full of grants, ``run``
       cleared by a core reset, the sensor and alarm, and the threshold
       counter

No run of the top testbench fills the base queue while charge requests are
decided, so the branch in which a full queue holds a charge request is not
tested there.

Two Murphi models in ``model/`` run with ``make model``, outside CI:

- The message model covers post, grant, eager charge, credit return, cover,
  release, retire, fetch, refusal and retry at 2 peers (3 in one
  configuration), 2 entries a bank and 3 slots, with the
  cap, full banks and a descriptor channel behind or ahead of the headers. A
  message that a state does not expect is an error. It checks ownership,
  data, order and deadlock.
- The walk model runs the match pipeline cycle by cycle with its tables and
  only the stalls and bypasses stated here.

Their configurations, results, the choices made in writing them and what
they leave out are recorded in Protocol models (Results, What the models
leave out). Each counterexample of ``make model-cex`` is
listed in the Huesca-RDV design review with the rule it led to and the bench
run that covers it.

Sign-off runs at three levels (``huesca_rdv``, ``rdv_match``, ``rdv_release``)
through ``make signoff``, configured in ``signoff/``. Scripts of the project
cover the rest:

- a scan shift simulation through each chain
- a four-state simulation in which no control output is unknown after reset
- flat timing across both levels with extracted parasitics
- the floorplan check (utilization, channels, sensor place, halo and blockage,
  pin sides, macro orientation, chains, layers)
- the SLVT share of at most 28%, skew and insertion delay at the port
  registers, and the IR shares above

The tools that run each step are listed in the tools notes (tools folder).


Decisions where the requirements are silent
===========================================

- The host chooses eager or rendezvous by header bit 64, because only the host
  can know whether it must send a ready-to-send message. The unit does not turn
  a post from one kind into the other.
- The first credit return for a peer after a core reset carries the remote's
  running count of eager bytes received (the base), and the remote follows it
  with a return of its limit. The remote sends the base only once ``run`` is
  set, and software sets ``run`` only once no grant, return or eager payload
  from before the reset is left in the network.
- An eager post that its credit does not cover, or whose peer is not based,
  is parked in its match partition and charged when it heads its peer's
  list, so that it holds only its own peer. Its length is kept there because
  the 22 SRAMs of the requirements have no other room for 512 lengths, and
  every post already owns a partition entry under the cap. The header port
  stops for credit only on shared resources that no peer keeps while it
  waits: a full base queue, and one cycle for each charge request. Park
  state is kept for every peer, and a charge request that is not covered is
  refused and asked again after its peer's next credit event.
- An eager header longer than ``EAGER_THRESHOLD`` is still sent eager and only
  counted.
- After a core reset the unit discards and counts grants, and discards
  credit returns, until software sets ``run``, because grants and returns
  from before the reset may still be in the network.
- Software can set ``run`` but not clear it. A write of 0 is ignored, because
  clearing ``run`` in mid traffic discards the grants of posts already taken,
  and such a post then takes the record of a later post with the same peer
  and tag.
- Descriptors keep each peer's posting order. No order holds between peers.
- A header and a grant of one peer that reach a partition together are
  handled header first.
- A grant with no header (a protocol error) waits in the grant list, and is
  dropped and counted when its bank is full.
- The two host channels may run up to 64 posts apart, and beyond that the
  channel that is ahead waits.
- Regfiles and SRAMs are not cleared. Based bits and list state keep
  unwritten words from being read.
- After either reset ends the ring node sends all configuration registers to
  the core again, except ``run``.
- Reserved header and grant bits are ignored. Register counters are 16 bits
  and hold at 0xFFFF.
- The sensor's configuration input is 0 while the sensor is disabled, and the
  alarm compares with "greater than or equal".
