====================
Huesca-RDV interface
====================

This document gives what is seen at the ports and registers of
``huesca_rdv``, the rules that the host, the network and software must keep,
and the outcome wherever two requests meet on one address or resource. The
design itself is described in the Huesca-RDV specification.


Ports
=====

Ports on ``clk`` are sampled and driven on the rising edge. Pin sides are
listed in Huesca-RDV integration notes.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hq_hdr_valid``, ``hq_hdr_ready``, ``hq_hdr_data``
     - in, out, in
     - 1, 1, 128
     - ``clk``
     - headers from the host
   * - ``hq_desc_valid``, ``hq_desc_ready``, ``hq_desc_data``
     - in, out, in
     - 1, 1, 128
     - ``clk``
     - descriptors from the host
   * - ``wr_grant_valid``, ``wr_grant_ready``, ``wr_grant_data``
     - in, out, in
     - 1, 1, 128
     - ``clk``
     - grants from the network
   * - ``wr_desc_valid``, ``wr_desc_ready``, ``wr_desc_data``
     - out, in, out
     - 1, 1, 128
     - ``clk``
     - released descriptors to the transmit pipeline
   * - ``cr_valid``, ``cr_peer``, ``cr_limit``
     - in
     - 1, 8, 32
     - ``clk``
     - credit returns (no ready), discarded while ``run`` is 0
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 200 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ``ring_clk``
     - ring flits in
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ``ring_clk``
     - ring flits out, registered
   * - ``ts_alarm``
     - out
     - 1
     - ``ring_clk``
     - over-temperature alarm, registered
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     -
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     -
     - scan chains 0 to 7


Transfers
=========

A transfer takes place at a rising ``clk`` edge at which valid and ready are
both 1. Each ready of the unit comes straight from a flip-flop and does not
depend on the valid of the same cycle. The unit does not need a source to
hold its valid until the transfer. The unit holds ``wr_desc_valid`` and
``wr_desc_data`` stable until the transfer, except across a core reset.

Behind the registered readies of ``hq_hdr`` and ``wr_grant`` sits a 2-entry
buffer (the decision or grant register and a skid register). When a stall
starts, one more header or grant can still be taken at the edge at which the
ready is last 1, and it waits in the skid register.

A credit return has no ready. It is taken at each rising ``clk`` edge at
which ``cr_valid`` is 1 and the core's ``run`` is 1, one return a cycle. While
``run`` is 0, which it is from a core reset until software sets it, each
return is discarded like a grant. Nothing counts a discarded return.

``hq_hdr_ready`` is 0 while any of these holds:

- the core is in reset, or in the first cycle after it (see `Resets`_)
- ``run`` is 0
- the post count of some partition is above 256 - ``CAP_MARGIN``, which is
  253 with ``CAP_MARGIN`` at 3
- the ingress slot queue would be empty after this edge
- a header stays at the decision stage, because it is held for credit (see
  `Eager posts and credit`_) or because its partition has no request credit,
  or a header waits in the skid register
- the base queue is not empty
- the credit unit has a charge request to read and did not read one in
  this cycle
- a re-base waits to be applied (see `Re-base of one peer`_)

Each partition counts the posts of its peers, eager and rendezvous alike.
A post enters the count at the edge after its ``hq_hdr`` transfer and leaves
it only after its descriptor has left on ``wr_desc``:

- An eager post leaves the count at the second edge after its ``wr_desc``
  transfer, through ``eager_done`` from the release. A parked eager post
  leaves it like a rendezvous post.
- A rendezvous post leaves the count at the edge after its partition frees
  the header entry, through ``post_done``. The release sends the retire that
  frees the entry only after the ``wr_desc`` transfer.

``CAP_MARGIN`` covers the headers taken but not yet counted, so the count
never passes 256. The bound that the testbench can check follows from it: at
every edge, each partition has at most 256 posts whose ``hq_hdr`` transfer
took place at or before that edge and whose ``wr_desc`` transfer takes place
at that edge or later. When the headers of a partition stop at the cap with
no descriptor leaving, the partition holds 254 to 256 posts, depending on how
closely its last three headers followed each other.

``hq_desc_ready`` is 0 in reset and the first cycle after it, while ``run`` is
0, while the descriptor channel is ahead of the header channel by the whole
allocation queue (64 posts), and while the write queue of the bank that the
next descriptor goes to is full (16 descriptors).

``wr_grant_ready`` is 0 in reset and the first cycle after it. While ``run``
is 0 it is 1 and each grant is discarded and counted in ``GRANT_DISCARDED``.
While ``run`` is 1 it falls only when a grant waits in the ingress for a
request credit of its partition.

Software can set ``run`` but not clear it. Only a core reset clears ``run``,
and it clears every post with it. A write of 0 is ignored, because clearing
``run`` with posts in flight would discard the grants of posts already taken.


Data formats
============

.. list-table:: Header (``hq_hdr_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - peer (0 to 255)
   * - [31:8]
     - tag
   * - [63:32]
     - length in bytes
   * - [64]
     - eager request
   * - [127:65]
     - reserved, ignored

.. list-table:: Grant (``wr_grant_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - peer
   * - [31:8]
     - tag
   * - [63:32]
     - reserved, ignored
   * - [127:64]
     - grant record (remote buffer handle and length, opaque to the unit)

.. list-table:: Descriptor (``hq_desc_data`` in, ``wr_desc_data`` out)
   :header-rows: 1

   * - Bits
     - In
     - Out, rendezvous post
     - Out, eager post
   * - [63:0]
     - opaque
     - grant record of the matching grant
     - as taken
   * - [127:64]
     - opaque
     - as taken
     - as taken

.. list-table:: Credit return
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``cr_peer``
     - peer
   * - ``cr_limit``
     - the peer's base (first return after a core reset) or its running byte
       limit (later returns), compared modulo 2^32


Rules for the host, the network and software
============================================

1. The host chooses eager or rendezvous for each post by header bit 64. The
   unit follows the bit.
2. The host sends its ready-to-send message only for headers without the eager
   bit, and only after the unit has taken that header at ``hq_hdr``. So each
   legal grant answers a rendezvous header that the unit already holds.
3. A grant carries the peer and tag of its header. Several open rendezvous
   headers of one peer may share a tag, and a grant then matches the oldest
   unmatched one. Grants of one peer with one tag must therefore arrive in
   the order of their headers.
4. The n-th descriptor taken belongs to the n-th header taken, both counted
   from the end of the core reset.
5. The two host channels are taken independently and may run up to 64 posts
   apart in either direction, the depth of the allocation queue. Beyond that
   the ready of the channel that is ahead stays 0 until the other one catches
   up. Nothing is lost, and only throughput suffers.
6. After a core reset the remote side waits until ``run`` is set
   (``STATUS[0]`` reads 1). It then sends for each peer first a return that
   carries the base, which is its running count of eager bytes received, and
   then a return that carries its limit.
7. Software sets ``CONTROL.run`` only while ``STATUS[1]`` reads 1, and only
   once the network holds no grant, credit return or eager payload from
   before the reset.
8. The length of an eager post must not exceed its peer's credit window, the
   most by which the remote side's limit can run ahead of its count of eager
   bytes received. A longer post is never covered.

The unit cannot check rules 2, 3, 4 and 6 to 8. What it does when they are
broken is given in `Protocol errors`_.


Order of release
================

Descriptors of one peer leave in the order in which their headers were taken,
eager and rendezvous alike. An eager post waits behind an earlier rendezvous
post of its peer. Between peers no order is promised.


Eager posts and credit
======================

The unit keeps for each peer a 32-bit limit, a 32-bit consumed count and a
based bit. The based bit is 0 after a core reset and after a re-base of the
peer (see `Re-base of one peer`_). Credit returns reach the
credit unit only while ``run`` is 1 (see `Transfers`_). A return discarded
while ``run`` is 0 leaves limit, consumed count, based bit and the credit
tables as they are.

- A credit return for a peer that is not based writes limit and consumed both
  to ``cr_limit``. The limit is written at once, and the consumed count goes
  through the base queue when the write port is taken. The peer becomes based
  when the consumed write is done.
- A credit return for a based peer writes the limit.
- A post of ``length`` bytes is covered when ``limit - (consumed + length)``,
  read as a signed 32-bit number, is 0 or more. It is then charged:
  ``consumed`` becomes ``consumed + length``. A post is charged only when it
  is covered, and the posts of one peer are charged in posting order.
- An eager header is decided at admission. When its peer is based and has no
  parked post, and the header is covered by the limit of the decision cycle,
  it is charged and leaves as soon as it heads its peer's list. The limit of
  the decision takes every credit return of the peer taken at or before the
  edge at which the regfiles are read for it, which for a new header is its
  own transfer edge, and no return taken later.
- Every other eager header is parked: its peer is not based, or the header is
  not covered, or an earlier eager post of its peer is still parked. A parked
  post is not charged at admission. It keeps its place in its peer's order,
  and its length waits in its match partition as an entry of the peer's
  header list, which no grant can match.
- The partition notifies the release once the parked post is listed. When
  the post heads its peer's list, the release takes its length from that
  notification, or fetches it from the partition when the notification came
  earlier, and sends the credit unit a charge request. The credit unit
  decides it when it reads it. It charges the post when the peer is based
  and the post is covered, and the post then leaves. Otherwise it refuses
  the request and marks the peer. The peer's next credit return, the base
  write that makes it based, or its re-base then sends the release a retry,
  and the release fetches the length again and sends a new request. A
  request is read again instead of refused only when its peer became based
  or was re-based in the cycle of its decision.
- A post that waits for credit holds only the later posts of its own peer.
  Headers of every peer are still taken at ``hq_hdr``, and the descriptors of
  other peers still leave.
- An eager header longer than ``EAGER_THRESHOLD`` is still handled as eager
  and is counted once in ``EAGER_OVER_THRESHOLD``.
- Rendezvous headers are never charged.

An eager header stays at the decision stage, and ``hq_hdr_ready`` falls, only
on resources that every peer shares and that no peer keeps while it waits for
credit:

- its partition has no request credit (every header waits for one at the
  decision stage, since an eager header may be parked)
- the base queue is full (``hq_hdr_ready`` is already 0 while it is not
  empty, see `Transfers`_)
- a charge request takes the regfile read port (one cycle for each try, and
  at most every other cycle while headers wait)

A held header reads both regfiles again before it is decided again, so a
return that arrives while it waits is seen. Each new decision takes at least
2 cycles.

.. list-table:: Credit state
   :header-rows: 1

   * - State
     - Entries
     - Entry
     - Set
     - Cleared
   * - park state
     - one for each of the 256 peers
     - parked bit, count of the peer's parked posts, pass flag
     - when a header of the peer is parked
     - when the last parked post of the peer has been charged or passed
   * - request table
     - 8
     - slot, peer and length of a parked post at the head of its list
     - when the release sends a charge request
     - when the post is charged or passed, or the request is refused
   * - refused mark
     - one for each of the 256 peers
     - one bit
     - when a request of the peer is refused
     - at the peer's next credit event, which sends a retry

The release keeps at most 8 charge requests outstanding, so the request
table never overflows. A request is decided when it is read, and stays only
while the base queue is full, or when its peer became based or was re-based
in the cycle of the decision, which the decision cannot see. Every credit
return up to that cycle is seen through the write bypass. A pass comes
before a full base queue, and a full base queue before a charge.
A parked head that is not covered therefore holds no request, however many
peers wait for credit, and a head that finds every request taken waits only
for answers already on their way. Retries go to the release one a cycle,
round robin over groups of 16 peers and lowest peer first within a group.

For example, a first return of 1000 sets limit and consumed to 1000. An eager
header of 200 bytes is parked, because its peer has no limit above the base.
Once it heads its list its charge request is refused. A return of 1500 then
sends a retry, and the new request is covered, because 1500 - (1000 + 200) is
300, and consumed becomes 1200.

A peer that never sends its base, or whose credit never covers its parked
post, holds only its own later posts, its park state and its mark. Between
peers, a dependency in which one peer's credit is freed only after another
peer's posts leave completes, because the other peer's posts are not held
behind it.

The resources that every peer shares bound this:

- A re-base closes ``hq_hdr`` for every peer until it is applied (see
  `Re-base of one peer`_).
- The posts of a peer without credit still count in its partition's post
  count (256) and hold slots (512). A host that keeps posting to such a peer
  fills them, and ``hq_hdr`` then stops for every peer. The host must keep
  the open posts of a peer whose credit does not come back to a few.

A peer with a parked post has each later eager post charged at the head of
its list, one a round trip between the release, its partition and the credit
unit (about 20 cycles), until it has no parked post left. A parked head whose
request was refused leaves about 30 cycles after the credit return that
covers it, since the retry fetches its length from the partition again (30
cycles in the fault bench's ``park_full`` run). A peer whose credit keeps pace
with its posts is never parked.


Re-base of one peer
-------------------

A reset of the remote adapter alone restarts its count of eager bytes
received, so the peer's limit and consumed count no longer belong together.
Software then re-bases that peer alone with a write of its number to
``REBASE`` (see `Register ring`_). When the core applies a re-base of peer p:

- p's based bit is cleared, so its later eager headers are parked as for any
  peer that is not based.
- One cycle later, p's park state, if p has parked posts, is marked to
  pass. Every parked post of p whose request is decided while the mark
  stands leaves without a charge. A request of p refused before the re-base
  is asked again, because the re-base sends a retry. The mark goes when p
  has no parked post left.
- Limit and consumed count of p, its covered posts and every other peer are
  unchanged.

The core applies the re-base only in a cycle in which ``hq_hdr_ready`` is 0
and no eager header of p is at the decision stage or in the skid register.
Every eager header of p that ``hq_hdr`` took before the re-base is applied
is therefore decided before it, against p's credit of before it. It is
charged when it is covered, and otherwise parked and then passed by the
re-base. An eager header of p that is still offered at ``hq_hdr`` when the
re-base is applied is taken after it and decided as a later header. While
the re-base waits, ``hq_hdr_ready`` is 0 for every peer and ``STATUS[4]``
stays 1. The wait ends once the base queue is empty and the headers already
taken are decided, which can take as long as a header waits for a request
credit of its partition.

p's next credit return is then taken as its base and writes limit and consumed
count both to ``cr_limit``, through the base queue as after a core reset, and
later returns are limits. Three events can meet a re-base in the core:

- A re-base waits while the base queue is not empty, so that no base taken
  before it can make p based after it.
- A credit return of p in the cycle in which the re-base is applied comes
  before it. It writes the limit and is not taken as a base.
- A charge request of p decided in that cycle sees p still based. It is
  charged if it is covered and otherwise refused, and the re-base then sends
  p's retry. A request of p decided in the next cycle is read again, and
  later ones are passed.

After a reset of the remote adapter alone the peer is re-based in this order:

1. From its reset until step 5, the remote side sends no credit return for
   p, and from step 3 until step 5 the host posts p's messages without the
   eager bit, so that no eager post of p taken after the re-base is passed
   without credit.
2. Software waits until the network holds no credit return of p sent before
   the remote's reset. A return that arrives after the re-base is applied is
   taken as p's base.
3. Software withdraws any eager header of p still offered at ``hq_hdr``,
   writes ``REBASE`` with p and waits until ``STATUS[4]`` reads 0. The
   withdrawn message is posted again as step 1 requires, because an eager
   header taken after the write can leave without p's new base, and the
   ports do not show when.
4. Software waits until every eager post of p that ``hq_hdr`` took before
   step 3 has left at ``wr_desc`` and its payload has reached the remote
   side. That includes the parked posts that the re-base passes, and it can
   wait on the grants of p's earlier rendezvous posts, since p's posts leave
   in posting order. ``STATUS`` does not show it, so the host tracks its own
   posts.
5. The remote side sends a return that carries its base, its running count
   of eager bytes received, and then a return that carries its limit.

Posts that the re-base passes leave without credit, so the remote side must
accept or drop their payload.


Protocol errors
===============

- A grant that answers no held rendezvous header (a ready-to-send sent for an
  eager header, or never sent at all) joins its peer's grant list. The next
  rendezvous header of that peer with an equal tag matches it. When the bank
  has no free entry the grant is dropped and counted in ``GRANT_DROPPED``.
- A rendezvous header whose ready-to-send was never sent waits indefinitely,
  and its peer's later posts wait behind it.
- A grant from before a core reset that arrives after ``run`` was set is taken
  as a new grant.
- A return from before a core reset is discarded while ``run`` is 0. One that
  arrives after ``run`` was set is taken as the peer's base, which shifts the
  peer's credit by the difference. Above the true base, the peer loses credit
  and its parked posts may never be covered, which holds that peer's later
  posts and one entry of each credit table (see the limits under `Eager posts
  and credit`_). Below it, the peer's eager posts can overrun the remote's buffer.
- Eager payload from before a core reset that reaches the remote side after
  it has counted its base is not in that base, so later eager posts can
  overrun the remote's buffer by that much.
- Grants of one peer and tag that arrive out of header order swap their
  records between the posts.
- A reset of the remote adapter alone restarts its counts. Until the peer is
  re-based (see `Re-base of one peer`_), the consumed count is far ahead of
  the limit, which stalls the peer's eager posts, or far behind it, which
  lets them overrun. A return that arrives before the re-base is applied is
  taken as a limit against the old count, and a return from before the
  remote's reset that arrives after it is taken as the base, which can leave
  the peer without credit for good. A base that the remote sends before the
  old eager payload has drained leaves that payload out, so the peer can
  overrun the remote's buffer by that much.
- A fetch that finds the peer's header list empty is answered with a zero
  record. A retire of an empty list is ignored and gives no ``post_done``.
  Neither happens with legal traffic.
- With legal traffic the cap keeps the posts of a partition at 256 or fewer,
  so headers alone never overflow a bank of 256 entries. Only grants parked
  by protocol errors can take entries that a header or a legal grant needs.
  A legal grant that then misses in the full bank is dropped, and its post
  never matches.
- In such a full bank a header that misses waits for a free entry and gives
  up its peer while it waits, so retires and fetches of that peer still run
  and can free the entry. Later headers of that peer stay behind it, in the
  request queue and in any walk context where they were parked. Grants of
  the peer still start and walk the header list without it, so they can hit
  only headers listed before it. A hit needs no entry and matches as usual.
  A miss is dropped and counted in ``GRANT_DROPPED`` while the bank is still
  full, or joins the grant list once an entry is free. That includes the
  grant of the waiting header itself, whose post then never matches.
- Of the bank's waiting headers, only the one that started waiting first
  resumes when an entry is freed. A grant that misses, or a header of another
  peer that starts while two walk contexts are idle, can take the entry
  before it. While a header waits or its bank has no free entry, a header
  takes a walk context only if another one stays idle, so a grant can always
  start. While headers are held back like this, any grant may go ahead of
  queued headers of its peer, since a waiting header at the head of the
  header queue holds every header behind it.
- If no entry of such a bank is ever freed, the waiting header and the later
  headers of its peer wait indefinitely. The first of them holds the head of
  the partition's header queue, so the request credits stop ``hq_hdr`` for
  every peer once the queue is full.


Register ring
=============

The ring carries 16-bit flits on ``ring_clk``. ``ring_in_valid`` marks each
flit. A message is a command flit followed by a data flit, the next flit
marked valid.

.. list-table:: Command flit
   :header-rows: 1

   * - Bits
     - Field
   * - [15:14]
     - op (1 read, 2 write, 3 response, 0 never sent)
   * - [13:8]
     - node
   * - [7:0]
     - register address

The node registers each flit through to ``ring_out_valid`` and
``ring_out_data`` with one ``ring_clk`` of delay. A read or write whose node
field is 6'h05 is performed, and the message leaves with op 3. The data flit
of a read is replaced by the register value, and that of a write passes as
received. A read shows the register as it was before the edge that takes its
data flit. All other messages, responses included, pass unchanged.

.. list-table:: Registers
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Bits
     - Reset
   * - 0x00
     - ``ID``
     - RO
     - [15:0] 0x5244
     -
   * - 0x01
     - ``CONTROL``
     - RW
     - [0] run, [1] sensor enable, [2] alarm enable
     - 0
   * - 0x02
     - ``EAGER_THRESHOLD``
     - RW
     - [15:0] bytes
     - 0x0800
   * - 0x03
     - ``SENSOR_CONFIG``
     - RW
     - [7:0] drives the sensor's ``cfg``
     - 0x00
   * - 0x04
     - ``ALARM_THRESHOLD``
     - RW
     - [11:0]
     - 0xC00
   * - 0x05
     - ``STATUS``
     - RO
     - [0] core run, [1] core out of reset, [2] alarm, [3] configuration
       transfer pending: 1 from the end of either reset, and from an
       ``EAGER_THRESHOLD`` write, until the configuration transfer that
       carries the values starts, [4] re-base pending
     -
   * - 0x06
     - ``SENSOR_CODE``
     - RO
     - [11:0] last code
     - 0
   * - 0x07
     - ``REBASE``
     - WO
     - [7:0] peer to re-base
     -
   * - 0x08
     - ``GRANT_DROPPED``
     - RO
     - [15:0] grants dropped on a full bank, held at 0xFFFF
     - 0
   * - 0x09
     - ``GRANT_DISCARDED``
     - RO
     - [15:0] grants discarded while ``run`` is 0, held at 0xFFFF
     - 0
   * - 0x0A
     - ``EAGER_OVER_THRESHOLD``
     - RO
     - [15:0] eager headers longer than the threshold, held at 0xFFFF. A
       header is counted when it is decided, against the threshold that the
       core holds then. One held at the decision stage is not counted while
       it waits.
     - 0

- Other addresses read 0 and ignore writes. Writes to read-only registers
  change nothing. Unused bits read 0, and ``REBASE`` reads 0.
- ``run`` is set only. A ``CONTROL`` write with bit 0 at 1 sets the core's
  ``run`` through the configuration crossing. A write with bit 0 at 0 changes
  only the two enables, and ``run`` stays as it is. Only a core reset clears
  ``run``. A read-modify-write of ``CONTROL`` is therefore safe.
- ``CONTROL[0]`` and ``STATUS[0]`` read the core's ``run``. ``STATUS[0]``
  reads 1 only once ``run`` is set in the core, so from then on grants and
  credit returns are used.
- A write of ``run`` whose data flit is taken while ``STATUS[1]`` is 0 is
  dropped, unless ``STATUS[1]`` turns 1 at that ``ring_clk`` edge or the next
  one. A core reset that starts before the write reaches the core drops it
  too.
- The three counters live in the core and are cleared by the core reset.
  They hold at 0xFFFF. At each ``clk`` edge a count becomes
  the smaller of 0xFFFF and its value plus the events of the cycle, and it
  stays at 0xFFFF until the next core reset. ``GRANT_DROPPED`` adds up to
  four in one cycle, one for each match partition, so a cycle whose drops
  would take it past 0xFFFF leaves it at exactly 0xFFFF. The other two add
  at most one a cycle.
- ``run`` and the counters reach the ring through the status crossing and
  ``STATUS[1]`` through its own synchronizer, so a read shows them at most
  13 ``ring_clk`` cycles late at the rated clocks.
- The core holds a copy of ``EAGER_THRESHOLD``. After either reset ends,
  the ring node sends all configuration registers to the core again, except
  ``run``, and ``STATUS[3]`` is 1 until the transfer that carries them
  starts. Until then the
  core works on its current values, which are the reset defaults after a
  core reset.
- A ``REBASE`` write sends a re-base of peer [7:0] to the core through the
  configuration crossing. ``STATUS[4]`` reads 1 from the write until the core
  has applied the re-base. The core reports that through the status crossing,
  so ``STATUS[4]`` falls a few ``ring_clk`` cycles after the re-base takes
  effect.
- The core takes one re-base at a time, and one more can wait in the ring
  node. A ``REBASE`` write made while another already waits there to be sent
  is dropped. So is one whose data flit is taken while ``STATUS[1]`` is 0,
  unless ``STATUS[1]`` turns 1 at that ``ring_clk`` edge. Software therefore
  writes the next peer only after ``STATUS[4]`` reads 0.
- A re-base is a command, not configuration, so no resend repeats it. What
  each reset does to a pending re-base is given under `Resets`_.


Sensor and alarm
================

The sensor is clocked by ``ring_clk``. Its ``cfg`` input is
``SENSOR_CONFIG`` while ``CONTROL[1]`` is 1 and 0 otherwise. At each
``ring_clk`` edge with ``code_valid`` at 1 the code is stored in
``SENSOR_CODE``. ``ts_alarm`` is a flip-flop that is 1 while ``CONTROL[2]`` is
1 and ``SENSOR_CODE`` is at least ``ALARM_THRESHOLD``. It follows a change of
the code, the threshold or the enable at the next ``ring_clk`` edge.
``STATUS[2]`` shows ``ts_alarm``.


Resets
======

Each reset pin goes through a two-flop synchronizer, which asserts and
releases synchronously, so both clocks must run during a reset. The core
flops take the synchronized reset through one more flop. Edges below are
counted from the first rising edge after the pin changes, with the
synchronizer's setup met. While ``scan_mode`` is 1 a reset pin also asserts
its reset at once, and the release follows the synchronizer as usual.

.. list-table::
   :header-rows: 1

   * - Event
     - Core (``clk`` edges)
     - Ring (``ring_clk`` edges)
   * - flops cleared
     - from the 4th after ``rst_n`` falls to the 3rd after it rises
     - from the 3rd after ``ring_rst_n`` falls to the 2nd after it rises
   * - readies 0
     - from the 4th after the fall to the 5th after the rise
     -
   * - first normal edge
     - 4th after the rise
     - 3rd after the rise
   * - first transfer
     - 6th after the rise, on ``wr_grant`` (discarded while ``run`` is 0)
     -
   * - first ring flit taken
     -
     - 3rd after the rise

The ready registers take the synchronizer output itself, one edge ahead of
the core flops, so no ready is 1 at an edge at which core flops are cleared.
``wr_grant_ready`` is first 1 at the 6th edge after the rise. ``run`` is 0
after a core reset, so the grants taken from then on are discarded, credit
returns are discarded, and ``hq_hdr_ready`` and ``hq_desc_ready`` stay 0
until software sets ``run``. A grant or credit return is used from the edge
after the one at which the core's ``run`` becomes 1, and a header or
descriptor can be taken from the edge after that. A transfer taken at one of
the first three edges after ``rst_n`` falls is lost with everything else in
flight.

On the ring side a flit at an edge at which ring flops are cleared is dropped,
and the node takes a flit at the 3rd edge after the rise as a command flit.
The ring's master sends its first flit no earlier than the 4th ``ring_clk``
edge after ``ring_rst_n`` rises, counted from the first edge after the pin
changes, so that a pin edge inside the synchronizer's setup window still
leaves the node ready. ``ring_rst_n`` must reach the ring's master and every
node together, so that no message is in flight when it ends. A node whose
reset ends between the two flits of a message would take the data flit as a
command flit.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reason
   * - ``rst_n``
     - 16 ``clk`` cycles and 4 ``ring_clk`` cycles, with both clocks running
     - The ring domain learns of a core reset from a level, ``STATUS[1]``,
       through a two-flop synchronizer. Four ``ring_clk`` periods (20 ns,
       which is 16 ``clk`` cycles) keep that level low across at least three
       ``ring_clk`` edges, so the ring node always sees the reset and resends
       the configuration. The core alone needs only three edges.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - Two edges for the synchronizer to assert, one edge at which all ring
       flops are cleared, and one edge of margin for a pin edge inside the
       synchronizer's setup window.

A core reset alone has these effects:

- All core flops of the top and the partitions are cleared. That includes the
  lists, free maps, post counts, slot and allocation queues, park and waiting
  tables, base queue, based bits, ``run`` and the three counters.
- A re-base that the core has not applied yet is dropped, and so is one that
  waits in the ring node. ``STATUS[4]`` reads 0 from the time ``STATUS[1]``
  reads 0.
- Headers, descriptors and grants taken and not yet released are lost, and
  so is a descriptor offered on ``wr_desc`` and not yet taken.
- The regfiles and SRAMs keep their contents. Nothing reads them before
  writing them again.
- ``run`` stays 0 afterwards, so ``hq_hdr_ready`` and ``hq_desc_ready`` stay 0
  and grants and credit returns are discarded until software sets
  ``CONTROL.run``.
- The ring registers, the sensor interface and ``ts_alarm`` keep running.
  While the ring side sees the core in reset, ``STATUS[1]`` reads 0, and
  ``STATUS[0]``, ``CONTROL[0]`` and the three counters read 0. A write of
  ``run`` made then is dropped (see `Register ring`_), and a configuration
  transfer in flight is abandoned. The configuration is sent again after the
  reset, without ``run``.

A ring reset alone has these effects:

- The ring node, the ring registers, the sensor interface and ``ts_alarm``
  return to their reset values (``cfg`` 0, ``SENSOR_CODE`` 0).
- A ring message that is passing the node is lost, and ``ring_out_valid``
  stays 0 while the ring flops are cleared.
- The core keeps running on its current configuration until the resend, which
  then brings the ring's reset values (``EAGER_THRESHOLD`` 0x0800) to the core.
  The core's ``run`` and counters are unchanged.
- ``STATUS[4]`` reads 0 after the ring reset. A re-base that waits in the ring
  node is dropped. One that the core took before the reset is still applied,
  and the ring node sends no new re-base until the status crossing shows that
  the core holds none. Software that cannot tell whether its re-base reached
  the core writes ``REBASE`` again, which does no harm before the peer's base
  return.
- ``STATUS[1:0]``, ``CONTROL[0]`` and the counters read 0 for a few
  ``ring_clk`` cycles after the ring reset ends, until the reset-state
  synchronizer and the status crossing have run again. A write of ``run``
  made in that time is dropped as given under `Register ring`_.

Both resets together do both. Each resend follows the end of its reset,
and the order in which the two resets end is free.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A header and a grant of one peer with equal tags are taken in one
       cycle
     - Both leave the ingress at edge 1 and reach the partition together. The
       header is handled first. It walks the grant list and misses, then the
       grant walks the header list and matches the oldest unmatched header
       with its tag.
   * - A header and a grant of one peer with different tags
     - They keep no order. A grant can match before a header of its peer
       that came in earlier, and a header and a grant that reach the
       partition together are taken together, the grant waiting until the
       header has finished. Neither can hit the other, so no outcome changes.
   * - A grant overtakes its own header, which waits in the ingress behind a
       held eager header or for a request credit
     - The grant misses and is listed. The header then matches it as header
       last and takes over the grant's entry.
   * - A credit return and the decision of an eager header or a charge
       request of one peer in one cycle
     - The decision uses the returned limit. A charge request that it does
       not cover is refused, and the next return of its peer sends a retry.
   * - A first credit return and a charge need the consumed write port in
       one cycle
     - The charge is written. The base write goes into the 4-entry base queue
       and is written in the next free write cycle, and the peer becomes based
       only then. ``hq_hdr_ready`` is 0 while the queue is not empty. While it
       is full the base write wins the port in every cycle. An eager header is
       then held at the decision stage, and a charge request is not charged
       and is read again, so every base is written and no base is lost.
   * - A first return and the decision of an eager header of that peer in one
       cycle
     - The peer is not yet based, so the header is parked. It is charged at
       the head of its list once the base is written and a limit covers it.
   * - A parked post and a later eager header of its peer
     - The header is parked behind it, even when the peer's credit would
       cover it.
   * - The charge of a peer's last parked post and an eager header of that
       peer decided in the next cycle
     - The park state is written a cycle after the charge, so the header
       is still parked, and is charged at the head of its list about 14
       cycles later. A header decided later is charged at admission.
   * - A later return for a peer whose base write still waits in the queue
     - The return writes the limit only. The queued base becomes the peer's
       consumed count when it is written.
   * - Two eager headers of one peer back to back
     - Reads bypass the write in flight, so the second sees the first one's
       charge.
   * - A credit return and a header of the other peer in the same regfile word
     - The write touches only its half of the word, so the other peer's
       decision is unchanged.
   * - Charge requests of several peers arrive
     - They are read one a cycle, lowest entry first, and each is decided
       when it is read. Covers and refusals go to the release in the order
       of the decisions, and no order is promised between peers.
   * - A refusal and the retry of its peer
     - The retry follows a credit event after the decision cycle. It leaves
       the credit unit at least a cycle after the refusal, on a path of the
       same length, so the release always takes the refusal first.
   * - Credit events of several refused peers in one cycle
     - Each peer's mark becomes a retry. Retries leave one a cycle, round
       robin over groups of 16 peers and lowest first within a group, and no
       order is promised between peers.
   * - A re-base of p reaches the core while an eager header of p waits at
       the decision stage or in the skid register
     - The re-base waits until the header is decided. The header is charged
       against p's credit of before the re-base when that covers it, and
       otherwise parked and passed by the re-base.
   * - A re-base of p reaches the core while an eager header of p is
       offered at ``hq_hdr`` and not taken
     - ``hq_hdr_ready`` stays 0 until the re-base is applied, and the header
       is taken after it. p is then not based, so the header is parked and
       waits for p's new base, unless a pass mark of p still stands.
   * - A charge request of p decided in the cycle in which p's re-base is
       applied, or in the next
     - In the re-base cycle p is still based, and the request is charged or
       refused, and the re-base sends p's retry. In the next cycle the
       request is read again, and then passed.
   * - A re-base written while ``run`` is 0
     - No header is taken, so the re-base is applied once the base queue is
       empty, as at any other time.
   * - A cover and the post record of one slot
     - The cover answers a charge request, which the release sends only once
       the slot heads its list, so the post record came long before.
   * - A slot arrives at the ingress slot queue while a header takes one
     - Both take place, and the header takes the oldest slot.
   * - A post count rises and falls in one cycle
     - One increment and up to two decrements (``post_done`` and
       ``eager_done``) net out in that cycle. A request credit sent and one
       returned in the same cycle also net out.
   * - Two partitions of a pair notify in one cycle
     - The merge takes them round robin, alternating. The other waits in its
       2-entry buffer, and the order within each partition is kept.
   * - Notifications on both merged buses in one cycle
     - Both are taken. They belong to different partitions and so to
       different peers.
   * - Two notifications for one peer
     - They come from one partition through one merge. While notifications
       are held back by the merge's credit, the partition may send those of
       one peer out of match order. Each marks its own slot, so the
       descriptors still leave in posting order.
   * - A notification and a release of one peer in one cycle
     - The notified slot is not yet the head. Its record is stored, keyed by
       the slot, while 6 of the 32 record buffer entries are free, and the slot
       is eligible as soon as it becomes the head. Otherwise it is only marked
       matched, and when it becomes the head the release sends retire and
       fetch in one message and the slot leaves once the record returns.
   * - An append and the release of the last slot of that peer's list in one
       cycle
     - The appended slot becomes the head of a new list, and no link word is
       written.
   * - A notification and the append of its own slot in one cycle
     - When the append starts a new list, the notification counts as arriving
       at the head. Otherwise it is handled as one for a slot behind the head.
   * - A notification for a head slot that cannot leave in that cycle
     - The record goes into the 32-entry record buffer and the peer becomes
       eligible. With the buffer full the record is fetched from the partition
       instead.
   * - A notification for a slot behind the head
     - The slot is marked matched. While at least 6 entries of the record
       buffer are free at the start of the cycle, the record goes into the buffer and the slot needs no
       fetch when it comes to head its list. Otherwise the release sends a
       fetch when the slot comes to the head, with the retire of the slot
       before it where it can, and the slot leaves once the record returns.
   * - A rendezvous descriptor has been read for release and is not yet taken
       at ``wr_desc``
     - Its retire, and every operation queued behind it for the same
       partition, waits in the release until the ``wr_desc`` transfer. The post
       stays in the post count until then.
   * - A descriptor write and a release read in one bank
     - The read wins. The write waits in the 16-entry write queue of its bank,
       and ``hq_desc_ready`` falls while the queue of the next descriptor's
       bank is full.
   * - A header and a grant of one peer with equal tags
     - They are searched in arrival order, header first within a cycle, so a
       grant always sees the headers of its tag that came before it.
   * - A header and a grant of one peer with different tags
     - Neither can match the other, and no order holds between their
       searches, so either may go first. Their walks still take the peer's
       lists one at a time.
   * - Two headers, or two grants, of one peer
     - They are searched in arrival order whatever their tags, so headers
       join the header list in posting order.
   * - A header or grant that must wait for an earlier request of its peer
     - The request leaves its queue, parks in a walk context and waits there,
       so requests of other peers go ahead. At most one search of a peer
       starts a cycle.
   * - A retire or fetch meets a header or grant of the same peer
     - They exclude each other and keep no order between them. A retire never
       meets an entry in use.
   * - Retire and fetch in one message
     - The head is retired first, then the new head is fetched.
   * - Several eligible peers
     - The arbiter picks round robin and prefers a head slot in the bank with
       no more descriptor writes waiting than the other. No order holds
       between peers.
   * - A grant while ``run`` is 0
     - It is taken, discarded and counted in ``GRANT_DISCARDED``.
   * - A credit return while ``run`` is 0
     - It is discarded and not counted. Limit, consumed count, based bit and
       the credit tables are unchanged.
   * - A grant or credit return at the edge at which ``run`` becomes 1
     - It is discarded, and a grant is counted in ``GRANT_DISCARDED``. Both
       are used from the next edge on.
   * - A grant that misses in a full bank
     - It is dropped and counted in ``GRANT_DROPPED``.
   * - A header that misses in a full bank
     - It gives up its peer and parks until an entry frees, then walks again.
       Giving up the peer lets a retire of the same peer free an entry. Later
       headers of its peer do not start before it. Grants of its peer do
       start, and one that would match the waiting header misses and is
       dropped while the bank stays full. A header that matches a listed
       grant needs no free entry.
   * - A ``CONTROL`` write with bit 0 at 1 while a configuration resend is
       pending
     - Both go to the core in one transfer.
   * - A ``CONTROL`` write with bit 0 at 0
     - The two enables are written. Nothing goes to the core, and ``run``
       keeps its value.
   * - A threshold write while a configuration transfer is in flight
     - The threshold is sent again after that transfer.
   * - A ring write while the core is in reset
     - The ring register is written and the response leaves as usual. The
       threshold reaches the core by the resend after the reset. A write of
       ``run`` is dropped, which is why rule 7 asks software to wait.
   * - A ring reset during a configuration transfer
     - The core takes the transfer whole or not at all. The resend after the
       ring reset then brings the ring's reset values. The core's ``run`` is
       set only if the interrupted transfer carried a write of ``run`` that
       the core took.
   * - A core reset during a configuration transfer
     - The ring side abandons the transfer and the core ignores a request
       still up from before its reset until it has seen it low. The
       configuration is sent again after the reset, without ``run``.
   * - A core reset during a status transfer
     - The core side clears and the status is sent again after the reset.
   * - A ring read of ``STATUS``, ``CONTROL`` or a counter while the core is
       in reset
     - ``STATUS[0]``, ``CONTROL[0]`` and the counters read 0 while
       ``STATUS[1]`` reads 0 (see `Resets`_).


Figures from the testbench
==========================

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Definition
     - Goal
   * - ``release_permille``
     - ``workload``
     - descriptors taken at ``wr_desc`` per thousand cycles of the steady
       window
     - 990 or more
   * - ``accept_permille``
     - ``workload``
     - the smaller of headers taken and grants taken per thousand cycles of
       the steady window
     - 990 or more
   * - ``latency_cycles``
     - ``latency``
     - the worst of the eager, grant-last and header-last cases, in ``clk``
       edges from the edge that takes the header or grant (edge 0) to the edge
       that loads ``wr_desc_valid``, without contention and with the match at
       the list head
     - 11 or less
   * - ``partition_match_permille``
     - ``capacity``
     - descriptors taken at ``wr_desc`` per thousand cycles of the window,
       with every post rendezvous to 16 peers of one partition and grants in
       each peer's posting order
     - 990 or more
   * - ``partition_list_tenths``
     - ``capacity``
     - unmatched headers per active peer in that window, averaged, in tenths
       (a header counts from its ``hq_hdr`` transfer to its grant's
       ``wr_grant`` transfer)
     - 35 to 40, else the run fails
   * - ``partition_random_match_permille``, ``partition_random_list_tenths``
     - ``capacity``, second part
     - the same with grants in random order among each peer's waiting headers
     - reported
   * - ``isolation_release_permille``
     - ``credit``, isolation part
     - descriptors of 24 peers with credit taken at ``wr_desc`` per thousand
       cycles of a 10,000-cycle window, offered at 800 per thousand cycles,
       while a 25th peer that never returns credit posts eager headers
     - 760 or more (95% of the offered rate), else the run fails

The sustained uniform workload offers a header, a descriptor and, once
headers are waiting, a grant in each cycle. Peers are uniform over all 256,
all posts are rendezvous (an eager share would lower the grant count), each
grant returns after a uniform random delay of 0 to 400 cycles from its
header's transfer, due grants are sent in random order and
``wr_desc_ready`` stays 1. The steady window is the 20,000 cycles that follow
a warm-up of 2,000.

