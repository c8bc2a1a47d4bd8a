========================
Huesca-RDV design review
========================

The first table holds the findings of the design review of the plan. Each
gives the failing case, its severity, the fix that went into the plan and the
bench run, model or flow step that covers it. Bench runs are named by their
plusarg.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Grants that come before their headers park in one bank. Once that bank
       is full, the grant of a header still held back by the post cap finds
       no entry and is dropped, and its peer's list stops for good.
     - high
     - The host sends ready-to-send only after ``hq_hdr`` has taken the
       header, so each legal grant answers a counted post. Posts are counted
       per partition from that transfer, ``hq_hdr_ready`` is registered, and a
       matched header stays the post's only entry.
     - message model, ``cap``
   * - R2
     - Each append reads and rewrites the old tail's tag word, since the SRAM
       has no write mask. With all header lists in one bank, uniform traffic
       asks 1.0 to 1.56 accesses a cycle of that bank, which holds the unit to
       about 0.64 posts a cycle.
     - high
     - Banks are split by local peer bit 0, each with both lists of its 32
       peers. Walks, appends and unlinks share the port in turn, and the tail
       read is counted in the access budget.
     - ``workload``, ``capacity``
   * - R3
     - Order-link words that held a pointer and flags besides the next slot
       needed a read before each append and late notification, about 2.4
       accesses a cycle on two single-port banks. The release stalls near 0.83
       a cycle.
     - high
     - The release keeps no record or pointer. A matched header keeps its
       grant record in the partition until it is retired, and the release
       fetches it by peer. A link word holds only the next slot and is written
       once and read once.
     - ``workload``, message model
   * - R4
     - With the credit read and decision behind the input register, a
       header-last rendezvous post reaches ``wr_desc`` after 12 edges.
     - high
     - Both credit regfiles are addressed from the port in the transfer cycle
       and the decision sits beside the hash at edge 1. Latency is counted in
       edges. Both rendezvous cases take 9, or 10 through the band stage of M0
       and M1.
     - ``latency``
   * - R5
     - The descriptor channel runs 300 posts behind the headers. Notifications
       arrive for head slots that have no descriptor yet, and up to 256
       records of 64 bits would need storage in the release.
     - medium
     - A slot joins its peer's list only once its descriptor is in. A
       notification's record is used only when its slot leaves in that cycle,
       and is fetched later otherwise.
     - ``skew``
   * - R6
     - Slot 10 is notified while slot 9 still heads the list. When slot 9
       leaves, slot 10 is matched and present and would leave at once, with
       wrong low 64 bits.
     - medium
     - A late slot becomes eligible only when its fetched record has arrived.
     - ``order``, message model
   * - R7
     - The first eager header after ``rst_n`` reads regfile words that were
       never written, so the decision and ``wr_desc_valid`` are unknown. After
       a core reset in mid traffic the consumed counts no longer agree with the
       remote's limit.
     - high
     - A based bit per peer in flops, cleared by ``rst_n``. The first credit
       return of a peer sets its counts and the bit, and a peer that is not
       based is not charged.
     - ``resets_core``, ``credit``, four-state reset simulation
   * - R8
     - The eager threshold is written as 2048. A core reset alone puts the
       core's copy back to its default while the ring still reads 2048, and a
       ring reset alone does the reverse.
     - medium
     - After either reset ends the ring node sends all configuration
       registers to the core again.
     - ``resets_core``, ``resets_ring``
   * - R9
     - Match budgets whose minimum delays come from M0's long wires credit the
       partition with wire delay that M1 and M2 do not have, so hold fails at
       FF in flat timing only.
     - medium
     - Maximum delays come from the farthest placement and minimum delays
       from the nearest.
     - flat timing at FF
   * - R10
     - A match partition of 22,000 cells and 2,155 um2 of SRAM in 84 x 78 um
       is 79% full before repair and tree growth, while the rest of the strip
       sits near 31%.
     - high
     - The die comes from all content at 54%. Partitions are planned at about
       70% of their outline (87 x 82 um first estimate), with bands and the
       central column lighter.
     - floorplan check
   * - R11
     - Working out 256 peer eligibilities from per-slot bits through the head
       pointers takes hundreds of 512-to-1 selects, and notifications carried
       no peer.
     - medium
     - An eligible bit per peer changes only on events. Notifications and post
       records carry the peer. The release estimate is restated after the
       first synthesis.
     - first synthesis count of ``rdv_release``, ``workload``

The cases of the second review changed the architecture after the plan was
fixed. Each row gives the status and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 38 17

   * - Id
     - Case
     - Severity
     - Status
     - Covered by
   * - S1
     - The host cannot tell which of its headers went eager, so it may send a
       ready-to-send for an eager post or leave one out for a rendezvous
       post.
     - high
     - Fixed. The host sets the eager bit in the header and sends
       ready-to-send only for headers without it. An eager post short of
       credit is parked and keeps its place in its peer's order until a
       return covers it (see B).
     - ``credit``
   * - S2
     - After a core reset alone, a grant from before the reset matches a new
       header with the same peer and tag.
     - high
     - Fixed. A ``run`` bit is cleared by the core reset. Until software sets
       it, ``hq_hdr_ready`` and ``hq_desc_ready`` stay 0 and grants are taken,
       discarded and counted in ``GRANT_DISCARDED``.
     - ``resets_core``, ``ring``
   * - S3
     - A retire unlinks the head entry while an append or a walk of the same
       peer is using it.
     - high
     - Fixed. Search, append, retire and fetch of one peer run one at a time
       in the match bank, held apart by a busy bit per peer.
     - ``order``, walk model
   * - S4
     - The first credit return after a reset gives no credit, so eager traffic
       never starts.
     - high
     - Fixed in the protocol. After a core reset the remote sends for each
       peer first its base (its running count of eager bytes received) and
       then its limit. Returns are discarded while ``run`` is 0.
     - ``credit``, message model. Returns discarded while ``run`` is 0: bench
       run ``resets_core``
   * - S5
     - The ingress count fell before the match entry was free, so headers
       could overflow a bank.
     - high
     - Fixed. ``post_done`` comes from the match partition once the entry is
       freed, and the retire that frees it leaves the release only after the
       descriptor's ``wr_desc`` transfer. ``eager_done`` is sent after that
       transfer.
     - ``cap``. The bound of 256 posts between the ``hq_hdr`` and ``wr_desc``
       transfers: bench run ``cap``
   * - S6
     - A first credit return and an eager header need the consumed-count
       write port in the same cycle.
     - high
     - Fixed. The base write goes into a 4-entry base queue, the peer's based
       bit is set only when that write is done, and ``hq_hdr_ready`` is 0
       while the queue is not empty. The full base queue is not tested
       (Huesca-RDV specification, Verification plan).
     - ``credit``

The protocol model's counterexamples (Protocol models, Counterexamples) each
led to a rule of the design or of the protocol.

.. list-table::
   :header-rows: 1
   :widths: 12 33 35 20

   * - Counterexample
     - Case
     - Rule
     - Covered by
   * - ``cex_fetch``
     - A matched rendezvous post heads its list, but its notification comes
       in a cycle in which the slot cannot leave. Nothing fetches the record
       later, so the peer stops and the cap then stops every header.
     - A notification for a head slot that cannot leave at once keeps its
       record in the record buffer, or has it fetched when the buffer is
       full.
     - ``order``. The model's sequence (rendezvous then eager post of one
       peer, grant before header): bench run ``order``
   * - ``cex_credit``
     - A limit return from before a core reset arrives after it and is taken
       as the base. The peer's waiting post is never covered, and the held
       header stops every peer.
     - Credit returns are discarded while ``run`` is 0, and software sets
       ``run`` only once no return from before the reset is left (Huesca-RDV
       interface, rules 6 and 7).
     - bench run ``resets_core``
   * - ``cex_payload``
     - Eager payload sent before a core reset reaches the remote after it has
       counted its base, and a new eager post overruns the remote's buffer.
     - Software sets ``run`` only once no eager payload from before the reset
       is left in the network (Huesca-RDV interface, rule 7).
     - message model only, since the payload does not pass the unit
   * - ``cex_order``
     - Two rendezvous posts of one peer share a tag. The second one's grant
       arrives first and matches the first post, so the records are swapped.
     - Grants of one peer with one tag arrive in the order of their headers
       (Huesca-RDV interface, rule 3).
     - ``order`` (repeated tags)
   * - ``cex_orphan``
     - A grant for no header and a legal grant fill a bank before their
       headers come, and another peer's legal grant is dropped, so its post
       never matches.
     - A grant without a header is a protocol error (Huesca-RDV interface,
       rule 2). The cap counts posts only, so such grants can take the
       entries that legal grants need, as Protocol errors there states.
     - ``ring`` (grants without a header into a full bank)
   * - ``cex_run``
     - Software clears ``run`` with a post in flight, and its grant is
       discarded. After ``run`` is set again the old post takes the record of
       a newer post with the same tag.
     - ``run`` is set only. A write of 0 is ignored, and only the core reset
       clears it.
     - ``ring`` (``run`` cleared by a core reset). Write of 0 ignored: bench
       run ``ring``

A further review of the changed plan, with the cases above in it, found the
cases below, A to C in a first pass and F1 to F11 in a second. F1, F2, F4, F5, F6 and F9 concern the
release partition and are handled in its second pass.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 33 17

   * - Id
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - A
     - The credit base protocol is fragile. A limit return in flight at a core
       reset is taken as the base, and the peer may never get credit. Nothing
       makes the remote send a limit after its base, a remote that is down
       never sends a base, and a reset of the remote adapter alone leaves the
       consumed count far from the limit with no way to re-base one peer.
     - high
     - Handled. A return in flight at a core reset is discarded while
       ``run`` is 0 (S4). Software re-bases one peer after a reset of its
       remote adapter by a write of the peer to ``REBASE``, which clears the
       peer's based bit and releases its waiting entries, so that its next
       return is taken as its base (Huesca-RDV interface, Re-base of one
       peer). Rules 6 to 8 of Huesca-RDV interface cover the rest: the remote
       sends its base and then its limit once ``run`` is set, software sets
       ``run`` only after draining, and an eager post never exceeds its
       peer's credit window.
     - ``credit`` (its re-base part), ``resets_core``
   * - B
     - One slow, dead or oversized peer fills the 4-entry waiting table and
       then holds ``hq_hdr`` for every peer. An eager post longer than its
       window is allowed, because an over-threshold eager header is still
       eager. A legal dependency, in which one peer's credit is freed only
       after another peer's posts progress, deadlocks.
     - high
     - Fixed. An eager post that is not covered, or whose peer is not based,
       is parked: it is not charged at admission, and its length waits in
       its match partition as a matched entry of the peer's header list,
       which every post may take under the cap and no grant can match. When
       it heads its peer's list the release sends its length, from the
       partition's notification or a fetch, and the credit unit charges it
       once covered, so the posts of a peer are charged in
       posting order and a post that waits holds only its own peer. Later
       eager posts of a parked peer are parked behind it (park state for
       every peer, G17). The credit unit decides each charge request when it
       reads it and refuses one that is not covered, and the peer's next
       credit event brings a retry (G13, G17). ``hq_hdr`` stops for credit
       only on the full base queue and one cycle a charge request. A peer
       with parked posts has its later eager posts charged one a round trip
       (about 20 cycles) until none is left. A re-base passes the parked posts taken before it.
     - ``credit`` (its isolation and dependency parts), match unit
       run ``eager_park``, release unit run ``parked``, message model
   * - C
     - A match partition's single-port banks need 4 to 6 tag and 3 to 4 data
       accesses a post, so the requirements' one match a cycle for four walk
       contexts and lists of four entries or fewer is out of reach. The plan's
       own bound is 330 to 500 per thousand cycles.
     - high
     - Open and listed. With the workload of the requirement (16 peers of
       one partition, grants in posting order, 3.7 unmatched headers a peer)
       the ``capacity`` run gives ``partition_match_permille`` 196. A bank
       with 2 tag and 2 data accesses a post (attempt 1) gave 264, limited by
       the release's fetch loop, and did not fit the fixed outline. The data
       layout's bound is one match a cycle with every SRAM busy in every
       cycle (Huesca-RDV specification, Throughput).
     - ``capacity``
   * - F1
     - An allocation-queue entry leaves and its slot is appended while its
       descriptor write still waits behind reads. The slot is read before the
       write, and the previous occupant's descriptor leaves.
     - high
     - Handled. An entry joins its peer's list only once its descriptor has
       been written, not when it is queued.
     - ``skew``, ``order``
   * - F2
     - A descriptor can be taken for an allocation-queue entry that has no
       slot yet. What the allocator does when one bank is empty is not stated.
     - high
     - Handled. ``hq_desc_ready`` is 0 while no allocated slot is left for
       the next descriptor, and the allocator takes from the other bank when
       one has no free slot.
     - ``skew``
   * - F3
     - A held eager header is decided again on stale credit words, because the
       regfiles are read only from the port. A base can be overwritten, or the
       header hangs.
     - high
     - Handled. A held eager header reads both regfiles again before it is
       decided again.
     - ``credit``
   * - F4
     - Bank conflicts on the link SRAMs are not counted, and deferred link
       writes must keep their order.
     - medium
     - Handled. Link writes wait in an 8-entry buffer for a cycle without a
       read of their bank, and a release of a slot whose link still waits
       takes the link from the buffer.
     - ``order``, ``backpressure``
   * - F5
     - Two events of one peer in one cycle have no stated outcome: an append
       and the release of a one-entry list, a cover and a release, a
       notification and the append of its own slot.
     - high
     - Handled. Each pair has a stated outcome in Huesca-RDV interface,
       Requests that meet.
     - ``order``
   * - F6
     - It is not defined when a slot can leave at once, the 8-entry record
       buffer is too small, and the credit loop can deadlock when fetch
       replies are back-pressured.
     - high
     - Handled. A slot leaves at once only when it is read in the cycle its
       record arrives. The record buffer has 32 entries, and a fetch is sent
       only with an entry kept for its reply, so replies are never held back.
     - ``order``, ``backpressure``, ``cap``
   * - F7
     - The ring side can miss a short core reset, the meaning of ``STATUS[1]``
       is loose, and a ``run`` write made during a core reset can be taken
       after it.
     - medium
     - Handled. The core's reset state crosses to the ring domain as a level,
       and ``run`` writes during a core reset are dropped.
     - ``resets_core``, ``resets_both``, ``ring``
   * - F8
     - ``run`` shares ``CONTROL`` with the sensor and alarm enables, so a
       read-modify-write can clear ``run``.
     - medium
     - Fixed. ``run`` is set only. A ``CONTROL`` write with bit 0 at 0 leaves
       it, and only the core reset clears it.
     - bench run ``ring``
   * - F9
     - Back-pressure at ``wr_desc`` can lose a descriptor that has been read
       when no skid place is left.
     - medium
     - Handled. A read starts only with a place kept in the output register
       or the 2-entry queue behind it.
     - ``backpressure``
   * - F10
     - A ring reset that ends between the two flits of a message misframes
       the ring.
     - medium
     - Handled by the integration rule that ``ring_rst_n`` reaches the ring's
       master and every node together.
     - ``resets_ring``
   * - F11
     - A header that finds its bank full has no defined outcome.
     - medium
     - Handled. A header that matches a listed grant reuses the grant's entry,
       and a header that misses in a full bank parks until an entry frees.
       While it waits no later header of its peer starts, so it keeps its
       place in its peer's order (see G4 to G7 and G9 below).
     - ``cap``, ``ring``, match unit bench ``yield_order``

The re-base of one peer (finding A) and the full-bank rule of F11 changed the
plan, and went through the same review, working cases by hand through the
plan and the RTL. It found G1 to G8 below, and G9 was found later while the
walk model was extended to the full-bank rules. The cases that held include a
re-base racing a return, a charge, a queued base, a second write, the
configuration resend and either reset, and for the full bank the retires and
fetches of a waiting peer, the post cap and legal traffic, which never meets
a full bank.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 33 17

   * - Id
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - G1
     - A credit return of p sent before its remote's reset arrives after the
       re-base is applied and is taken as p's base. The real base then
       becomes the limit, and p's eager posts are never covered.
     - high
     - Fixed in the protocol. Software writes ``REBASE`` only once the
       network holds no return of p from before the remote's reset
       (Huesca-RDV interface, Re-base of one peer, step 2).
     - none (a rule for software)
   * - G2
     - Software cannot see when p's eager posts taken before the re-base
       have left, so a new base can leave their payload out and p overruns
       the remote's window.
     - medium
     - Fixed in the protocol. Step 4 makes the host wait for its own posts
       of p to leave, which can depend on the grants of p's earlier
       rendezvous posts. No status bit shows it.
     - none (a rule for the host)
   * - G3
     - An eager header of p between the re-base and p's new base waits at the
       decision stage and holds every peer, and for good if the base never
       comes.
     - medium
     - Fixed. Such a header is now parked and holds only p (finding B). The
       host still posts p's messages without the eager bit until the base is
       back (step 1), because an eager header of p taken while p's earlier
       parked posts are being passed is passed without credit too.
     - ``credit`` (its re-base part)
   * - G4
     - In a bank full of grants that answer no header, a waiting header of
       p holds the grant of p's listed header, whose retire is the only way
       to free an entry. Request credits then stop both channels of the
       unit.
     - high (protocol errors only)
     - Fixed. Grants of a waiting peer still walk the header list, and a
       miss is dropped while the bank is full.
     - match unit bench ``full_drain``, walk model ``cex_full_grant``
   * - G5
     - The outcome of a full bank left out that a held request queue stops
       the whole unit.
     - medium
     - Stated in Huesca-RDV interface, Protocol errors, with G4 and G6.
     - none
   * - G6
     - Four waiting headers of four peers take every walk context, so the
       grant of a listed header cannot start.
     - high (protocol errors only)
     - Fixed. While a header waits or its bank is full, a header takes a
       walk context only if another stays idle.
     - match unit bench ``full_drain``, walk model ``cex_full_context``
   * - G7
     - With several waiting headers and one freed entry the lowest context
       always wins, so one waiting header can starve.
     - low
     - Fixed. Only the oldest waiting header resumes when an entry is
       freed. A grant miss, or a header of another peer that starts while
       two contexts are idle, can still take the entry first.
     - match unit bench ``full_drain``, ``ring`` (a freed entry goes to its
       own bank's oldest waiting header)
   * - G10
     - A parked post heads its list before its partition has listed it (its
       header waits in the partition's queue or a walk context). The fetch
       then returns an older entry or a zero record, and the charge request
       names the wrong slot, so the post never leaves.
     - high
     - Fixed. The partition notifies the release when it lists a parked
       post, and the release fetches a parked head only once it is armed by
       that notification. A notification that arrives at the head is the
       charge request itself. Found by reasoning while the first top bench
       failures on the RTL of finding B were traced. No run was seen to fail
       from it before the fix.
     - ``order``, ``credit``
   * - G11
     - The park table is full, a header held at the decision stage waits
       for an entry and another waits in the skid register. A charge request
       read the regfiles only with the skid register empty, so the requests
       whose charges would free an entry never ran (deadlock).
     - high
     - Fixed. A charge request reads whenever the port and a held header's
       read leave the cycle free, and the header in the decision stage after
       that cycle, also one moved up from the skid register, reads again
       before it is decided. Found by the top bench (``credit``) on the first
       RTL of finding B.
     - ``credit`` (park table full), ``order``
   * - G12
     - With the park table full, a header held for an entry that its credit
       covers waits until a parked peer is charged, which can depend on
       posts taken behind it.
     - medium
     - Fixed, and since release 2.5 gone with its cause: no header waits
       for a park entry (G17). Found by the top bench (``order``, and the
       dependency part of ``credit``).
     - ``order``, ``credit``
   * - G13
     - The release had 4 charge requests for the 8 entries of the park table.
       Four peers whose parked heads were not covered held every request, so
       a covered parked head of a fifth peer never asked. When the remote
       returned credit to the four only after the fifth peer's post had
       left, nothing moved again.
     - high
     - Fixed. Since release 2.5 the credit unit decides a request when it
       reads it and refuses one that is not covered, which returns the
       release's request, and the peer's next credit event sends a retry
       (G17). The post count stays a shared bound, stated in Huesca-RDV
       interface (Eager posts and credit) with what the host must do.
     - top fault bench run ``credit_chain``, release unit run ``parked``
       (``parked_chain``), message model ``messages_dependent``,
       ``cex_dependent_wait``, ``cex_silent_wait``, ``cex_silent_cap``
   * - G14
     - While the base queue was not empty, ``hq_hdr_ready`` was 0 and a
       charge request was read in every cycle, and a full queue held eager
       headers but not charge requests. Covered requests took the consumed
       write port in cycle after cycle while first returns arrived one an
       edge, and a base was pushed into the full queue over the oldest one.
       That peer then took its next return as its base and lost its window.
     - high
     - Fixed. While the queue is full neither an eager header nor a charge
       request is charged, and the request is read again, so the base write
       takes the port at every full edge.
     - top fault bench run ``base_queue``, credit unit assertions
       ``base_queue_overflow`` and ``base_queue_drains``
   * - G15
     - The ring copies of ``run``, the three counters and the re-base flag
       were cleared one ``ring_clk`` edge after the synchronized live level
       fell, and the ring node read them unqualified. A read in the first
       cycle in which ``STATUS[1]`` read 0 showed ``STATUS`` 0x0001 and the
       counters from before the core reset.
     - medium
     - Fixed. The copies are gated by the live level.
     - top fault bench run ``status_reset``
   * - G16
     - With every post rendezvous and grants back 0 to 400 cycles after
       their headers, ``release_permille`` and ``accept_permille`` are 957.
       The release appends slots in allocation order, and a descriptor that
       waits behind reads of its bank holds up the appends of both banks.
     - high
     - Fixed in release 2.4. The link write buffer has 8 entries, the
       record buffer 32 and each descriptor write queue 16, which gives 998
       and 999, at 60,596 synthesized cells in the release partition
       (Sustained throughput for release 2.4, run record).
     - ``workload``
   * - G17
     - Eight peers whose eager posts are parked without credit take the 8
       entries of the park table. An eager header of a ninth peer X that
       must park then stays at the decision stage and holds ``hq_hdr`` for
       every peer. When X's credit comes only after a rendezvous post of
       another peer, taken behind X, has left, and the eight peers' credit
       only after X's post, nothing moves again.
     - high
     - Fixed in release 2.5. Park state is kept for every peer (parked bit,
       count and pass flag), and a charge request that is not covered is
       refused and asked again after the peer's next credit event, so a
       peer that waits for credit holds no park entry, request or entry of
       the request table.
     - top fault bench runs ``park_full``, ``park_order`` and
       ``park_same_cycle``, ``credit`` (``credit_park_table_full``,
       ``credit_waiting_table_full``), release unit run ``refused``, message
       model ``messages_chain``, ``cex_park_table``, ``cex_no_retry``,
       ``cex_event``, ``cex_retry_order``
   * - G18
     - A charge request held for a full base queue in cycle t while another
       entry is read in t. The assertion ``held_request_read_again`` looked
       at the entry under decision in t + 1, which is then the one just
       read, and stopped legal runs.
     - medium
     - Fixed in release 2.6. The assertion checks the entry that was held
       (``$past`` of the entry under decision). The held entry was always
       read again.
     - top fault bench run ``held_request`` (stops on release 2.5)
   * - G9
     - A header of peer P waits in a full bank, P's next header holds the
       head of the header queue, and a header of peer Q is queued behind it.
       The grant of Q's listed header keeps arrival order behind Q's queued
       header, so it never starts, and the retire that would free P's entry
       never comes.
     - high (protocol errors only)
     - Fixed. While any header waits for an entry, every grant may pass the
       queued headers of its peer. Found while the walk model was extended to
       the full-bank rules.
     - match unit bench ``cross_peer``, walk model ``cex_full_pass``
   * - G8
     - The table listed 6 of the model counterexamples of a walk model that
       was being extended to a redesigned bank.
     - low
     - Withdrawn with that model, which belonged to attempt 1 of the bank
       (Match partition capacity, run record) and was not taken then. The
       walk model of the bank as built had the full-bank rules. Release 2.0
       takes attempt 1 after all, and its model and review are under H1 to
       H11. Dropping G4,
       G6, the order rule of F11 or the pass rule of G9 gives a
       counterexample. The age order of G7 is modelled but not checked,
       since starvation is a fairness property (Protocol models, Walk
       model).
     - ``make model``, ``make model-cex``

The faster match bank, the release's kept records and the relaxed request
order of release 2.0 changed the architecture, and the changed plan went
through a review of its own before the RTL landed, by a reviewer who had no
part in it and read only the requirements and the plan. It found H1 to H11
below. The cases that held include the operation queue against six credits,
a header waiting in a full bank, a fetch or retire of an empty list, the
latency of a match at the head, and core resets with records kept,
reservations held and retires in flight. The walk model and the message model
take the new rules, and a counterexample run of each shows what a rule
prevents (Protocol models, Counterexamples).

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 33 17

   * - Id
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - H1
     - A list's tail links to its reservation, a free entry that still holds
       a retired header's word. A grant whose tag equals that old word walks
       past the tail, matches the reservation and notifies a slot of
       another post.
     - high
     - Fixed in the plan. A walk latches its list's tail when it starts and
       ends there.
     - match unit bench ``bank_lists`` (``scenario_old_word``)
   * - H2
     - A hit at the first-unmatched entry that is the tail moves the pointer
       to the tail's link, which is the tail itself or a reservation that
       another list may take. A later grant then matches the same header
       again or walks another peer's list.
     - high
     - Fixed in the plan. Such a hit leaves the pointer invalid, and the
       next append sets it.
     - ``bank_lists`` (``scenario_tail_hit``, reservation kept and taken)
   * - H3
     - A retire of the entry that the first-unmatched pointer names leaves
       the pointer on a freed entry, which another peer's list may reuse.
     - high
     - Fixed in the plan. The retire moves the pointer to the new head or
       clears it with the list.
     - ``bank_lists`` (``scenario_retire_first``), walk model ``cex_retire_fu``
   * - H4
     - A next-cache line outlives a write of its entry's link or the free of
       its entry, and a later retire takes a stale next pointer.
     - high
     - Fixed in the plan. Every tag write refreshes the line of its entry
       and a free drops it. The unit run ``next_cache_stale`` fails with the
       drop removed, because the reused entry then retires in one cycle. A
       listed entry's link is written only while it is the tail, which holds
       no line, so the refresh matters only behind a missed drop and no port
       shows its loss alone.
     - match unit bench ``next_cache_stale`` (``scenario_line_link``,
       ``scenario_line_free``); walk model ``cex_free_line``; match unit run
       ``full`` at seeds 1 to 40 with the cache built
   * - H5
     - With every free entry held as a reservation, a legal grant that
       misses finds the free map empty and is dropped, and its header never
       matches.
     - high
     - Fixed in the plan. A missing grant takes a reservation too, and a
       bank is full only with no free entry and no reservation left.
     - ``bank_steal`` (``scenario_steal_grant``)
   * - H6
     - A header that takes over a grant's entry cannot join a header list
       whose tail already links to the list's reservation.
     - high
     - Fixed in the plan. The takeover joins by the slow link, reading and
       rewriting the tail's word, and needs no free entry.
     - ``bank_lists`` (``scenario_take_chain``), walk model ``cex_takeover``
   * - H7
     - One peer takes another list's reservation in the cycle in which the
       owner appends into it, and one entry ends up in two lists.
     - high
     - Fixed in the plan. A reservation is claimed in the cycle of the
       decision, only from a peer with no search in flight. Both appends
       need the tag SRAM, so they cannot share a cycle.
     - ``bank_steal`` (``sweep_steal_race``, steal one cycle before the
       owner's append), walk model ``cex_link``
   * - H8
     - A header and a grant of one peer with different tags update the same
       tag word or pointer at once, and the matched flag or the new link is
       lost.
     - high
     - Not possible as built. The busy bit still gives a peer one list
       operation at a time, and only the dispatch order is relaxed.
     - match unit bench ``tag_order``; walk model ``cex_equal_tags`` and
       ``cex_link_wait`` (with the busy bit removed)
   * - H9
     - Two grants of one peer with equal tags start back to back and both
       match the first unmatched header.
     - high
     - Not possible as built, for the same reason. Grants of one peer keep
       their order, and the next starts only after the last one's update.
     - ``tag_order``; the walk model's busy rule, which it checks as an
       invariant
   * - H10
     - A notification for the next slot of a peer meets the release of its
       head in one cycle with fewer than 6 record entries free, and the
       retire leaves without a fetch, so the new head waits for ever. Two
       buses storing in one cycle take the keep level below 6.
     - medium
     - Held as built. The retire is built a cycle after the release, from
       the state after the edge, so it carries the fetch. The free count is
       taken at the start of the cycle, so kept records hold at most 12
       entries and head slots keep at least 4.
     - release unit bench ``kept`` (``meet_release_*``, ``kept_bound``),
       message model ``cex_keep_level``
   * - H11
     - The interface said both that a notification meeting its own append is
       only marked matched and that such a record is kept. A parked post's
       notification behind the head could take a buffer entry that is never
       used.
     - low
     - Fixed. The interface treats it as a notification behind the head. A
       parked post's kept length is dropped when the slot heads its list and
       is fetched again.
     - ``kept`` (``parked_kept_mix``, buffer empty after 84 drops)

The park state for every peer and the refusal and retry of charge requests
of release 2.5 (G17) changed the credit unit's rules and its port to the
release partition, and went through a review of its own by a reviewer who
had no part in the change and read the requirements, the plan and the RTL.
It found J1 to J5 below, and checked a covering return at every offset from
0 to 70 cycles after its header, the order of a refusal and its retry, a
re-base of a refused peer at 12 alignments, a core reset with requests in
flight, and a stress of the credit unit alone over 24 seeds, in which every
refusal got one retry and no charge went past its limit or out of order.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 33 17

   * - Id
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - J1
     - A request was read again, not refused, after any credit event of its
       peer since its read. A parked peer with a return every cycle or two
       kept the lowest entry of the request table and the read port, and the
       covered parked head of another peer never left.
     - medium
     - Fixed. Returns up to the decision cycle reach the decision through
       the write bypass, so only a base write or a re-base sweep of the peer
       in the decision cycle keeps a request for another read. The other
       head now leaves 29 cycles after its return.
     - top fault bench run ``credit_starve``
   * - J2
     - Park state for 256 peers adds about 3,000 flops to the top, whose
       content then fills 58.2% of the outline of release 2.0, over the
       54% of the requirements.
     - high
     - The die grows to 706.05 x 141.21 um, 5:1, which holds the content at
       54.1% after routing, and the limits take it as the goal
       ``die_area_um2``. A narrower count that holds a header on overflow
       was not taken, because it holds every peer again.
     - floorplan check
   * - J3
     - Each retry fetches the parked head's length through its partition's
       operation queue and notification bus. Eight parked peers of one
       partition that get a return every cycle without cover slow 300
       rendezvous posts of another peer of that partition from 1,211 cycles
       (release 2.4) to 1,474 (release 2.5, with J1 fixed).
     - medium
     - Open. The posts still leave, and peers of other partitions are not
       slowed. Keeping a refused head's length in the release, or retrying
       only on a return that covers it, needs storage that was not added.
       Listed in the README's known weaknesses.
     - review run only
   * - J4
     - The documents called the retry order round robin over peers, made
       only a header that must park wait for its partition's request
       credit, and gave no order between a pass, a full base queue and a
       charge.
     - low
     - Fixed in Huesca-RDV interface (Eager posts and credit): round robin
       over groups of 16 and lowest first within a group, every header
       waits for a request credit at the decision stage, and a pass comes
       before a full base queue, which comes before a charge.
     - document
   * - J5
     - The sign-off command's extra benches of the top did not run
       ``park_full``, so its coverage and mutants did not see the test of
       G17.
     - low
     - Fixed. The fault bench's runs in the sign-off configuration are
       those of ``make directed-benches``.
     - sign-off configuration
   * - J6
     - An eager header of peer p taken before p's re-base but still at the
       decision stage or in the skid register when the re-base is applied
       is decided with p not based and parked without the pass flag, since
       p had no parked post at the re-base. Step 4 of the re-base waits for
       that post to leave, and the remote sends its base only after step 4,
       so neither side moves. Release 2.4 behaves the same.
     - high
     - Fixed in release 2.6. Found by the message model after the review.
       The core applies a re-base only in a cycle in which no header is
       taken and no eager header of p is at the decision stage or in the
       skid register, so such a header is charged, or parked before the
       re-base and then passed. The model applies a re-base only while no
       eager header of its peer waits to be decided. The first form of the
       fix also held for a header offered at the port (K1).
     - top fault bench run ``rebase_decision`` (24 re-bases fail on
       release 2.5), message model ``messages_rebase`` and
       ``cex_rebase_header``

The re-base hold of release 2.6 (J6) changed the credit unit's rules and
its port to the ingress, and went through a review by a reviewer who had no
part in the change and read the requirements, the plan, the interface and
the RTL. It found K1 to K6 below in the first form of the fix (commit
c91bfa2), and checked that no eager header of p taken before the re-base is
decided after it (across the skid move, stale reads, charge request reads,
the first cycle of the wait and a second ``REBASE``), that charge requests
and retries of p in the re-base cycle, the next cycle and later are
charged, refused or passed as stated, that the removed branch of the park
state is unreachable, and that the new assertions hold on the fault bench
and on the top testbench's ``rebase``, ``credit``, ``cap`` and ``workload``
runs.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 33 17

   * - Id
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - K1
     - The hold also stood for an eager header of p offered at the port. With
       p's partition at its post cap, that header could not be taken, the cap
       could fall only once p's parked posts were passed, and only the
       re-base passes them, so the re-base, ``STATUS[4]`` and ``hq_hdr``
       stayed held for every peer.
     - high
     - Fixed in commit e0d49af. The hold covers headers already taken,
       which reach their decision on their own, and the ready stays closed
       while a re-base waits. A header still offered when the re-base is
       applied is taken after it and parked, and it waits for p's new base
       unless p's pass mark still stands. Step 3 of the re-base has software
       withdraw such a header before its ``REBASE`` write.
     - top fault bench run ``rebase_cap`` (fails on c91bfa2)
   * - K2
     - With ``run`` at 0 the port term held a re-base until ``run`` was set,
       so software that waits for ``STATUS[4]`` before it sets ``run``
       waited for ever.
     - low
     - Fixed with K1. No header is at the decision stage while ``run`` is
       0, so the re-base is applied once the base queue is empty.
     - top fault bench run ``rebase_run_off`` (fails on c91bfa2)
   * - K3
     - The assertions ``rebase_after_headers`` and ``rebase_not_parking``
       check only the re-base cycle. With the hold's decision-stage term
       weakened so that a header waiting for a request credit no longer
       holds the re-base, no assertion fires.
     - low
     - Stands. The bench run catches that form of the fault: 8 of its 24
       rounds fail.
     - top fault bench run ``rebase_decision``
   * - K4
     - Step 4 of the re-base in the first text asked software to wait for
       every eager post of p offered before step 3. A header offered, then
       withdrawn and offered again after the re-base, is taken after it and
       can wait for p's new base, so step 4 would not end.
     - medium
     - Fixed in Huesca-RDV interface (Re-base of one peer). In step 3
       software withdraws any eager header of p still offered at ``hq_hdr``
       before it writes ``REBASE``, and step 4 waits for the eager posts of
       p taken before step 3.
     - document
   * - K5
     - The first text said that ``hq_hdr_ready`` rises during the wait only
       to take p's header. The port term let it take one more header of any
       peer after each such header.
     - low
     - Fixed with K1. The ready is 0 while a re-base waits.
     - document
   * - K6
     - The interface did not say that a waiting re-base closes ``hq_hdr`` for
       every peer, and its table of requests that meet had no re-base rows.
     - low
     - Fixed in Huesca-RDV interface (Eager posts and credit, Requests that
       meet).
     - document
