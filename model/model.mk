MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc

MODEL_RUMUR_FLAGS = --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off
MODEL_CFLAGS = -std=c11 -O2 -mcx16

# CONFIGURATIONS
# Each one is a model with some constants edited. The two peers of the
# message model share one bank unless the split edit moves them into two
# partitions, which is where the three slots run out. The release has one
# request credit, fewer than the peers.
#
# In messages_silent one remote never sends its base and the host keeps one
# post open to it. In messages_dependent one remote holds its limits back
# until a post of the other peer has left, and the host keeps one post open
# to it. One tag keeps them within the time limit, and two slots and no core
# reset keep the liveness pass of messages_dependent within it.
#
# messages_chain has a third peer, so that a header of a peer without credit
# can stand in front of the post that another peer's credit waits for. One
# peer is silent and one dependent, and both take eager posts only, while
# the third takes rendezvous posts only. The three share one bank of three
# entries and a cap of three posts. One tag, one-byte posts and no core
# reset keep its liveness pass within the time limit.
#
# In messages_rebase one remote adapter resets once and its peer is
# re-based. It runs with two slots, one tag, one-byte posts and no core
# reset.

MODEL_SPLIT_EDITS = -e '/^  part_t: /d' -e 's/part_t/peer_t/g' -e 's/^  return 0;/  return p;/'
MODEL_RENDEZVOUS_EDITS = -e 's/^  EAGER_POSTS: true;/  EAGER_POSTS: false;/' \
  -e '/^  cover "covered header parked behind/,/;/d' \
  -e '/^ *cover "parked head takes its length/d' -e '/^ *cover "request read again/d' \
  -e '/^ *cover "charge request refused"/d' -e '/^ *cover "retry for a head/d'
ONE_TAG = -e 's/^  TAG_COUNT: 2;/  TAG_COUNT: 1;/'
NO_RESET = -e 's/^  CORE_RESETS: 1;/  CORE_RESETS: 0;/' -e '/cover "grant from before the reset discarded"/d'
MODEL_SILENT_EDITS = $(MODEL_SPLIT_EDITS) $(ONE_TAG) -e 's/^  SILENT_PEERS: 0;/  SILENT_PEERS: 1;/'
MODEL_DEPENDENT_EDITS = $(MODEL_SPLIT_EDITS) $(ONE_TAG) $(NO_RESET) \
  -e 's/^  DEPENDENT_PEERS: 0;/  DEPENDENT_PEERS: 1;/' -e 's/^  SLOT_COUNT: 3;/  SLOT_COUNT: 2;/'
ONE_BYTE = -e 's/^  EAGER_LENGTH: 2; /  EAGER_LENGTH: 1; /'
MODEL_CHAIN_EDITS = $(ONE_TAG) $(NO_RESET) $(ONE_BYTE) -e 's/^  PEER_COUNT: 2;/  PEER_COUNT: 3;/' \
  -e 's/^  BANK_ENTRIES: 2;/  BANK_ENTRIES: 3;/' -e 's/^  POST_CAP: 2;/  POST_CAP: 3;/' \
  -e 's/^  SILENT_PEERS: 0;/  SILENT_PEERS: 1;/' -e 's/^  DEPENDENT_PEERS: 0;/  DEPENDENT_PEERS: 1;/' \
  -e 's/^  SPLIT_KINDS: false;/  SPLIT_KINDS: true;/' \
  -e '/^  cover "covered header parked behind/,/;/d' -e '/^cover "eager headers of both peers parked"/,/;/d'
MODEL_REBASE_EDITS = $(ONE_TAG) $(NO_RESET) $(ONE_BYTE) -e 's/^  REBASES: 0;/  REBASES: 1;/' \
  -e 's/^  SLOT_COUNT: 3;/  SLOT_COUNT: 2;/'

# Grants in error fill the walk model's bank. A legal grant then comes only
# after its header is listed, since an earlier one can meet the full bank and
# be dropped. One tag keeps the runs within the time limit. With one tag every
# grant hits at the first unmatched entry, so no walk passes a matched header.
# Two headers can wait at once only with three walk contexts.
#
# A header of a waiting peer can hold a header and a grant of the other peer
# behind it only with three queued requests, four posts and three contexts.
# Four entries keep the posts within the cap. The three grants in error come
# before the first post, because the run takes longer than the time limit
# otherwise. With one entry left for posts no grant in error misses, no list
# has two headers to link or retire and no retire is followed by a fetch, so
# those covers are dropped.
#
# With three posts the liveness pass of walk_full proves too few states a
# second to finish, so walk_full and walk_full_wide check safety alone and
# walk_full_live checks liveness with two posts. cex_full_context needs three
# live posts, so its grants in error come first, and its covers are removed
# because one that is not hit would stop the run before its liveness pass.
# The busy bit is dropped where the rule removed matters only when a header
# and a grant of one peer run together.

WALK_ERROR_EDITS = -e 's/^  ERROR_GRANTS: 0;/  ERROR_GRANTS: 2;/' \
  -e 's/^  EARLY_GRANTS: true;/  EARLY_GRANTS: false;/' -e 's/^  TAG_COUNT: 2;/  TAG_COUNT: 1;/' \
  -e '/^cover "grant listed before its header"/,/;/d' \
  -e '/^cover "grant unlinked from the middle of its list"/,/;/d' \
  -e '/^cover "walk passes a matched header"/,/;/d' -e '/^cover "hit behind the first unmatched entry"/,/;/d'
WALK_FULL_EDITS = $(WALK_ERROR_EDITS) -e '/^cover "full bank: two headers wait"/,/;/d'
WALK_WIDE_EDITS = $(WALK_ERROR_EDITS) -e 's/^  CONTEXTS: 2;/  CONTEXTS: 3;/'
WALK_CROSS_EDITS = $(WALK_WIDE_EDITS) -e 's/^  ENTRIES: 3;/  ENTRIES: 4;/' -e 's/^  POSTS: 3;/  POSTS: 4;/' \
  -e 's/^  QUEUE_DEPTH: 2;/  QUEUE_DEPTH: 3;/' -e 's/^  ERROR_GRANTS: 2;/  ERROR_GRANTS: 3;/' \
  -e 's/^  ERRORS_FIRST: false;/  ERRORS_FIRST: true;/' \
  -e '/^cover "full bank: grant in error finds no entry"/,/;/d' \
  -e '/^cover "retire then fetch in one operation"/,/;/d' \
  -e '/^cover "append links an old tail"/,/;/d' -e '/^cover "retire reads its next pointer"/,/;/d' \
  -e '/^ *cover "retire takes its next pointer from the cache"/d'
HOLDS_OTHER_PEER = -e '/^cover "full bank: header of a waiting peer holds/,/;/d'
TWO_POSTS = -e 's/^  POSTS: 3; /  POSTS: 2; /'
NO_LIVENESS = -e '/^liveness "every admitted post is retired"/,/;/d'
NO_COVERS = -e '/^cover "/,/;/d' -e '/^ *cover "/d'
RELAXED = -e 's/^  PEER_BUSY: true; /  PEER_BUSY: false; /'

messages_SOURCE = model/rdv_messages.m
messages_EDITS =
messages_split_SOURCE = model/rdv_messages.m
messages_split_EDITS = $(MODEL_SPLIT_EDITS) $(MODEL_RENDEZVOUS_EDITS)
messages_silent_SOURCE = model/rdv_messages.m
messages_silent_EDITS = $(MODEL_SILENT_EDITS)
messages_dependent_SOURCE = model/rdv_messages.m
messages_dependent_EDITS = $(MODEL_DEPENDENT_EDITS)
messages_chain_SOURCE = model/rdv_messages.m
messages_chain_EDITS = $(MODEL_CHAIN_EDITS)
messages_rebase_SOURCE = model/rdv_messages.m
messages_rebase_EDITS = $(MODEL_REBASE_EDITS)
walk_SOURCE = model/rdv_walk.m
walk_EDITS = $(WALK_EDITS)
walk_live_SOURCE = model/rdv_walk.m
walk_live_EDITS = $(WALK_LIVE_EDITS)
walk_full_SOURCE = model/rdv_walk.m
walk_full_EDITS = $(WALK_FULL_EDITS) $(HOLDS_OTHER_PEER) $(NO_LIVENESS)
walk_full_live_SOURCE = model/rdv_walk.m
walk_full_live_EDITS = $(WALK_FULL_EDITS) $(HOLDS_OTHER_PEER) $(TWO_POSTS)
walk_full_wide_SOURCE = model/rdv_walk.m
walk_full_wide_EDITS = $(WALK_WIDE_EDITS) $(HOLDS_OTHER_PEER) $(NO_LIVENESS)
walk_full_cross_SOURCE = model/rdv_walk.m
walk_full_cross_EDITS = $(WALK_CROSS_EDITS)

# COUNTEREXAMPLES
# Each one drops one rule of a model and must be reported with the property
# given.

# The record buffer has one entry in some, so that the two posts of the cap
# can fill it.
ONE_RECORD = -e 's/^  RECORD_ENTRIES: 2;/  RECORD_ENTRIES: 1;/'

cex_fetch_SOURCE = model/rdv_messages.m
cex_fetch_EDITS = $(ONE_RECORD) -e 's/^  FETCH_ON_NOTE: true;/  FETCH_ON_NOTE: false;/'
cex_fetch_EXPECT = deadlock

cex_credit_SOURCE = model/rdv_messages.m
cex_credit_EDITS = -e 's/^  CREDIT_GATED_BY_RUN: true;/  CREDIT_GATED_BY_RUN: false;/'
cex_credit_EXPECT = deadlock

cex_payload_SOURCE = model/rdv_messages.m
cex_payload_EDITS = -e 's/^  DRAIN_LEVEL: 2;/  DRAIN_LEVEL: 1;/'
cex_payload_EXPECT = eager bytes in flight within the remote window

cex_order_SOURCE = model/rdv_messages.m
cex_order_EDITS = -e 's/^  ORDERED_GRANTS: true;/  ORDERED_GRANTS: false;/'
cex_order_EXPECT = released descriptor carries its own grant record

cex_orphan_SOURCE = model/rdv_messages.m
cex_orphan_EDITS = -e 's/^  ERROR_GRANTS: 0;/  ERROR_GRANTS: 2;/'
cex_orphan_EXPECT = legal grant dropped on a full bank

cex_run_SOURCE = model/rdv_messages.m
cex_run_EDITS = -e 's/^  RUN_MAY_CLEAR: false;/  RUN_MAY_CLEAR: true;/'
cex_run_EXPECT = released descriptor carries its own grant record

cex_charge_order_SOURCE = model/rdv_messages.m
cex_charge_order_EDITS = -e 's/^  CHARGE_IN_ORDER: true;/  CHARGE_IN_ORDER: false;/'
cex_charge_order_EXPECT = eager bytes in flight within the remote window

cex_cover_SOURCE = model/rdv_messages.m
cex_cover_EDITS = -e 's/^  CHARGE_WHEN_COVERED: true;/  CHARGE_WHEN_COVERED: false;/'
cex_cover_EXPECT = eager bytes in flight within the remote window

cex_silent_hold_SOURCE = model/rdv_messages.m
cex_silent_hold_EDITS = $(MODEL_SILENT_EDITS) -e 's/^  HOLD_UNBASED: false;/  HOLD_UNBASED: true;/'
cex_silent_hold_EXPECT = deadlock

# Release 2.4's rules come back one at a time. PARK_TABLE restores the
# shared park table of one entry with its hold at the decision stage, and
# REQUEST_WAITS keeps a request that is not covered in the request table.
# Each pair drops the invariant that the old rule breaks at once, so that
# the run goes on to the deadlock it leads to.
PARK_TABLE = -e 's/^  PARK_ENTRIES: 0;/  PARK_ENTRIES: 1;/'
NO_HOLD_CHECK = -e '/^invariant "no eager header held at the decision for a park entry"/,/;/d'
REQUEST_WAITS = -e 's/^  REFUSE_UNCOVERED: true;/  REFUSE_UNCOVERED: false;/'
NO_WAIT_CHECK = -e '/^invariant "a request never waits in the table for credit"/,/;/d'

cex_park_hold_SOURCE = model/rdv_messages.m
cex_park_hold_EDITS = $(PARK_TABLE)
cex_park_hold_EXPECT = no eager header held at the decision for a park entry

cex_park_table_SOURCE = model/rdv_messages.m
cex_park_table_EDITS = $(MODEL_CHAIN_EDITS) $(PARK_TABLE) $(NO_HOLD_CHECK)
cex_park_table_EXPECT = deadlock

cex_request_wait_SOURCE = model/rdv_messages.m
cex_request_wait_EDITS = $(REQUEST_WAITS)
cex_request_wait_EXPECT = a request never waits in the table for credit

cex_silent_wait_SOURCE = model/rdv_messages.m
cex_silent_wait_EDITS = $(MODEL_SILENT_EDITS) $(REQUEST_WAITS) $(NO_WAIT_CHECK)
cex_silent_wait_EXPECT = deadlock

cex_dependent_wait_SOURCE = model/rdv_messages.m
cex_dependent_wait_EDITS = $(MODEL_DEPENDENT_EDITS) $(REQUEST_WAITS) $(NO_WAIT_CHECK)
cex_dependent_wait_EXPECT = deadlock

# Each of these drops one part of the refusal and its retry.
cex_no_retry_SOURCE = model/rdv_messages.m
cex_no_retry_EDITS = -e 's/^  RETRY_ON_CREDIT: true;/  RETRY_ON_CREDIT: false;/'
cex_no_retry_EXPECT = deadlock

cex_event_SOURCE = model/rdv_messages.m
cex_event_EDITS = -e 's/^  EVENT_READS_AGAIN: true;/  EVENT_READS_AGAIN: false;/'
cex_event_EXPECT = deadlock

cex_retry_order_SOURCE = model/rdv_messages.m
cex_retry_order_EDITS = -e 's/^  REPLIES_IN_ORDER: true;/  REPLIES_IN_ORDER: false;/'
cex_retry_order_EXPECT = retry reaches only a peer whose parked head was refused

# The re-base is applied while an eager header of its peer waits to be
# decided.
cex_rebase_header_SOURCE = model/rdv_messages.m
cex_rebase_header_EDITS = $(MODEL_REBASE_EDITS) -e 's/^  REBASE_HEADER_GUARD: true;/  REBASE_HEADER_GUARD: false;/'
cex_rebase_header_EXPECT = deadlock

cex_silent_cap_SOURCE = model/rdv_messages.m
cex_silent_cap_EDITS = $(MODEL_SILENT_EDITS) -e 's/^  SILENT_POSTS: 1;/  SILENT_POSTS: 2;/'
cex_silent_cap_EXPECT = deadlock

cex_full_grant_SOURCE = model/rdv_walk.m
cex_full_grant_EDITS = $(WALK_FULL_EDITS) $(HOLDS_OTHER_PEER) $(TWO_POSTS) \
  -e 's/^  GRANTS_PASS_WAITING: true;/  GRANTS_PASS_WAITING: false;/' \
  -e '/^cover "full bank: grant walks beside/,/;/d'
cex_full_grant_EXPECT = every admitted post is retired

cex_full_context_SOURCE = model/rdv_walk.m
cex_full_context_EDITS = $(WALK_FULL_EDITS) $(NO_COVERS) \
  -e 's/^  ERRORS_FIRST: false;/  ERRORS_FIRST: true;/' \
  -e 's/^  CONTEXT_RESERVE: true;/  CONTEXT_RESERVE: false;/'
cex_full_context_EXPECT = every admitted post is retired

cex_full_order_SOURCE = model/rdv_walk.m
cex_full_order_EDITS = $(WALK_WIDE_EDITS) $(HOLDS_OTHER_PEER) \
  -e 's/^  WAITING_KEEPS_ORDER: true;/  WAITING_KEEPS_ORDER: false;/'
cex_full_order_EXPECT = headers of every idle peer listed in posting order

cex_full_early_SOURCE = model/rdv_walk.m
cex_full_early_EDITS = $(WALK_FULL_EDITS) $(HOLDS_OTHER_PEER) \
  -e 's/^  EARLY_GRANTS: false;/  EARLY_GRANTS: true;/'
cex_full_early_EXPECT = legal grant dropped on a full bank

cex_full_pass_SOURCE = model/rdv_walk.m
cex_full_pass_EDITS = $(WALK_CROSS_EDITS) \
  -e 's/^  GRANTS_PASS_ANY_WAIT: true;/  GRANTS_PASS_ANY_WAIT: false;/' \
  -e '/^cover "full bank: header of a waiting peer holds/,/;/d'
cex_full_pass_EXPECT = every admitted post is retired

cex_keep_level_SOURCE = model/rdv_messages.m
cex_keep_level_EDITS = $(ONE_RECORD) -e 's/^  KEEP_LEVEL: 2; /  KEEP_LEVEL: 1; /'
cex_keep_level_EXPECT = deadlock

cex_fetch_room_SOURCE = model/rdv_messages.m
cex_fetch_room_EDITS = $(MODEL_SPLIT_EDITS) $(MODEL_RENDEZVOUS_EDITS) \
  -e 's/^  FETCH_RESERVES: true; /  FETCH_RESERVES: false; /'
cex_fetch_room_EXPECT = record buffer overflow

cex_op_order_SOURCE = model/rdv_messages.m
cex_op_order_EDITS = $(MODEL_SPLIT_EDITS) $(MODEL_RENDEZVOUS_EDITS) $(ONE_RECORD) \
  -e 's/^  OPS_IN_ORDER: true;/  OPS_IN_ORDER: false;/'
cex_op_order_EXPECT = released descriptor carries its own grant record

# Each of these drops one rule of the bank's appends, its next cache or the
# order of one peer's operations from the walk model.

# The liveness pass of rumur proves a few thousand states a second, so the
# walk runs with three posts check deadlock but not liveness, and walk_live
# checks liveness with two posts.
WALK_EDITS = -e '/^cover "full bank: /,/;/d' -e 's/^  NOTE_CREDITS: 2;/  NOTE_CREDITS: 1;/' \
  -e '/^liveness "every admitted post is retired"/,/;/d'
WALK_LIVE_EDITS = -e '/^cover "full bank: /,/;/d' -e 's/^  POSTS: 3; /  POSTS: 2; /' \
  -e '/^cover "two walks in flight"/,/;/d' -e '/^ *cover "header and grant start in one cycle"/d'

cex_equal_tags_SOURCE = model/rdv_walk.m
cex_equal_tags_EDITS = $(WALK_EDITS) $(RELAXED) -e 's/^  EQUAL_TAGS_ORDERED: true; /  EQUAL_TAGS_ORDERED: false; /'
cex_equal_tags_EXPECT = legal grant dropped on a full bank

cex_retire_walk_SOURCE = model/rdv_walk.m
cex_retire_walk_EDITS = $(WALK_EDITS) -e 's/^  RETIRE_EXCLUDES_SEARCHES: true;/  RETIRE_EXCLUDES_SEARCHES: false;/'
cex_retire_walk_EXPECT = retire unlinks an entry that a walk of its peer holds

cex_link_wait_SOURCE = model/rdv_walk.m
cex_link_wait_EDITS = $(WALK_EDITS) $(RELAXED) -e 's/^  LINK_WAITS_FOR_WALKS: true; /  LINK_WAITS_FOR_WALKS: false; /'
cex_link_wait_EXPECT = lists of idle peers are well formed

cex_link_SOURCE = model/rdv_walk.m
cex_link_EDITS = $(WALK_EDITS) -e 's/^  LINK_WITHOUT_RESERVATION: true;/  LINK_WITHOUT_RESERVATION: false;/'
cex_link_EXPECT = lists of idle peers are well formed

cex_takeover_SOURCE = model/rdv_walk.m
cex_takeover_EDITS = $(WALK_EDITS) -e 's/^  TAKEOVER_LINKS_RESERVATION: true;/  TAKEOVER_LINKS_RESERVATION: false;/'
cex_takeover_EXPECT = lists of idle peers are well formed

cex_retire_fu_SOURCE = model/rdv_walk.m
cex_retire_fu_EDITS = $(WALK_EDITS) -e 's/^  RETIRE_MOVES_FIRST_UNMATCHED: true;/  RETIRE_MOVES_FIRST_UNMATCHED: false;/'
cex_retire_fu_EXPECT = access to an entry outside the lists of its peer

cex_free_line_SOURCE = model/rdv_walk.m
cex_free_line_EDITS = $(WALK_EDITS) -e 's/^  FREE_DROPS_LINE: true;/  FREE_DROPS_LINE: false;/' \
  -e 's/^  WRITE_UPDATES_LINE: true;/  WRITE_UPDATES_LINE: false;/'
cex_free_line_EXPECT = lists of idle peers are well formed

MODEL_PASS = messages messages_split messages_silent messages_dependent messages_chain messages_rebase \
  walk walk_live walk_full walk_full_live walk_full_wide walk_full_cross
MODEL_CEX = cex_fetch cex_credit cex_payload cex_order cex_orphan cex_run \
  cex_charge_order cex_cover cex_silent_hold cex_silent_cap \
  cex_park_hold cex_park_table cex_request_wait cex_silent_wait cex_dependent_wait \
  cex_no_retry cex_event cex_retry_order cex_rebase_header \
  cex_full_grant cex_full_context cex_full_order cex_full_early cex_full_pass \
  cex_keep_level cex_fetch_room cex_op_order \
  cex_equal_tags cex_retire_walk cex_link_wait \
  cex_link cex_takeover cex_retire_fu cex_free_line

# BUILD
# $(1) is the configuration name.

define model_build
$(MODEL_BUILD)/$(1).m: $($(1)_SOURCE) model/model.mk
	@mkdir -p $(MODEL_BUILD)
	sed -e '' $($(1)_EDITS) $($(1)_SOURCE) > $$@.tmp
	mv $$@.tmp $$@

$(MODEL_BUILD)/$(1).c: $(MODEL_BUILD)/$(1).m
	$(RUMUR) $(MODEL_RUMUR_FLAGS) --output $$@ $$<

$(MODEL_BUILD)/$(1): $(MODEL_BUILD)/$(1).c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $$@ $$< -lpthread
endef

$(foreach name,$(MODEL_PASS) $(MODEL_CEX),$(eval $(call model_build,$(name))))

# RUNS
# A run that times out or cannot start fails.

define model_pass
.PHONY: model-$(1)
model-$(1): $(MODEL_BUILD)/$(1)
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$$$?; \
	grep -E 'states, .* rules fired' $(MODEL_BUILD)/$(1).log || true; \
	if [ $$$$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	  echo "$(1): no error found"; \
	else \
	  echo "$(1): FAILED with status $$$$status, see $(MODEL_BUILD)/$(1).log"; exit 1; \
	fi
endef

define model_cex
.PHONY: model-$(1)
model-$(1): $(MODEL_BUILD)/$(1)
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$$$?; \
	grep -E 'states, .* rules fired' $(MODEL_BUILD)/$(1).log || true; \
	if [ $$$$status -eq 1 ] && grep -qF '$($(1)_EXPECT)' $(MODEL_BUILD)/$(1).log; then \
	  echo "$(1): counterexample found ($($(1)_EXPECT))"; \
	else \
	  echo "$(1): FAILED, expected '$($(1)_EXPECT)', status $$$$status, see $(MODEL_BUILD)/$(1).log"; exit 1; \
	fi
endef

$(foreach name,$(MODEL_PASS),$(eval $(call model_pass,$(name))))
$(foreach name,$(MODEL_CEX),$(eval $(call model_cex,$(name))))

.PHONY: model model-cex
model: $(addprefix model-,$(MODEL_PASS))
model-cex: $(addprefix model-,$(MODEL_CEX))
