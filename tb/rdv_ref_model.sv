class rdv_ref_model;

  // POST RECORDS
  typedef struct {
    bit [7:0]   peer;
    bit [23:0]  tag;
    bit [31:0]  length;
    bit         eager;
    bit [31:0]  eager_bytes;  // peer's eager bytes since reset, this post included
    bit         has_desc;
    bit [127:0] desc;
    bit         has_record;
    bit [63:0]  record;
    bit         cover_waived;  // taken before a re-base of its peer
  } post_t;

  post_t      posts[int];
  int         peer_posts[256][$];
  int         open_headers[longint][$];   // unmatched rendezvous posts by {peer, tag}
  bit [63:0]  listed_grants[longint][$];  // grants that found no header
  bit [127:0] early_desc[$];
  int         post_by_key[bit [63:0]];
  int         header_count;
  int         desc_count;
  int         outstanding;

  // CREDIT STATE
  bit         based[256];
  bit [31:0]  base[256];
  bit [31:0]  limit[256];
  bit [31:0]  eager_bytes[256];

  // CORE CONFIGURATION AND COUNTS
  bit [15:0]  threshold;
  int         released;
  int         lost;
  int         grants_discarded;
  int         grants_listed;
  int         over_threshold;

  function new();
    reset();
    released = 0;
    lost = 0;
  endfunction

  static function longint match_key(bit [7:0] peer, bit [23:0] tag);
    return {32'd0, peer, tag};
  endfunction

  // CORE RESET
  // Every post not yet released is lost, and numbering of headers and
  // descriptors starts again.
  function void reset();
    lost += outstanding;
    posts.delete();
    foreach (peer_posts[p]) begin
      peer_posts[p].delete();
    end
    open_headers.delete();
    listed_grants.delete();
    early_desc.delete();
    post_by_key.delete();
    header_count = 0;
    desc_count = 0;
    outstanding = 0;
    foreach (based[p]) begin
      based[p] = 0;
      base[p] = 0;
      limit[p] = 0;
      eager_bytes[p] = 0;
    end
    threshold = 16'h0800;
    grants_discarded = 0;
    grants_listed = 0;
    over_threshold = 0;
  endfunction

  function void set_threshold(bit [15:0] value);
    threshold = value;
  endfunction

  // ACCEPTED INPUTS
  function int header(bit [127:0] data);
    post_t post;
    longint key;
    int id;

    id = header_count;
    header_count++;
    post.peer = data[7:0];
    post.tag = data[31:8];
    post.length = data[63:32];
    post.eager = data[64];
    post.eager_bytes = 0;
    post.has_desc = 0;
    post.desc = 0;
    post.has_record = 0;
    post.record = 0;
    post.cover_waived = 0;

    if (post.eager) begin
      eager_bytes[post.peer] += post.length;
      post.eager_bytes = eager_bytes[post.peer];
      if (post.length > {16'd0, threshold}) begin
        over_threshold++;
      end
    end else begin
      key = match_key(post.peer, post.tag);
      if (listed_grants.exists(key) && listed_grants[key].size() > 0) begin
        post.record = listed_grants[key].pop_front();
        post.has_record = 1;
      end else begin
        open_headers[key].push_back(id);
      end
    end

    if (early_desc.size() > 0) begin
      post.desc = early_desc.pop_front();
      post.has_desc = 1;
      post_by_key[post.desc[127:64]] = id;
    end

    posts[id] = post;
    peer_posts[post.peer].push_back(id);
    outstanding++;
    return id;
  endfunction

  function void descriptor(bit [127:0] data);
    int id;

    id = desc_count;
    desc_count++;
    if (id < header_count) begin
      posts[id].desc = data;
      posts[id].has_desc = 1;
      post_by_key[data[127:64]] = id;
    end else begin
      early_desc.push_back(data);
    end
  endfunction

  // A grant taken while run is 0 is discarded. Otherwise it pairs with the
  // oldest unmatched header of its peer and tag, so the k-th grant of a
  // {peer, tag} pairs with the k-th header of that pair.
  function void grant(bit [127:0] data, bit run);
    longint key;
    int id;

    if (!run) begin
      grants_discarded++;
      return;
    end
    key = match_key(data[7:0], data[31:8]);
    if (open_headers.exists(key) && open_headers[key].size() > 0) begin
      id = open_headers[key].pop_front();
      posts[id].record = data[127:64];
      posts[id].has_record = 1;
    end else begin
      listed_grants[key].push_back(data[127:64]);
      grants_listed++;
    end
  endfunction

  function void credit(bit [7:0] peer, bit [31:0] value);
    if (!based[peer]) begin
      based[peer] = 1;
      base[peer] = value;
    end
    limit[peer] = value;
  endfunction

  // RE-BASE
  // The peer's eager posts taken before the re-base need no more credit,
  // since the covered ones were charged and the parked ones are passed. Its
  // counts start again from its next return, which is taken as the base.
  function void rebase(bit [7:0] peer);
    int id;

    for (int i = 0; i < peer_posts[peer].size(); i++) begin
      id = peer_posts[peer][i];
      if (posts[id].eager) begin
        posts[id].cover_waived = 1;
      end
    end
    based[peer] = 0;
    base[peer] = 0;
    limit[peer] = 0;
    eager_bytes[peer] = 0;
  endfunction

  // COVER RULE
  // Coverage is judged at release against the latest limit. That is safe
  // because a remote limit never falls, and a release always follows the
  // decision that allowed it.
  function bit covered(int id);
    post_t post;
    bit [31:0] slack;

    post = posts[id];
    if (!post.eager || post.cover_waived) begin
      return 1;
    end
    if (!based[post.peer]) begin
      return 0;
    end
    slack = limit[post.peer] - (base[post.peer] + post.eager_bytes);
    return !slack[31];
  endfunction

  function bit [127:0] expected(int id);
    post_t post;

    post = posts[id];
    if (post.eager) begin
      return post.desc;
    end
    return {post.desc[127:64], post.record};
  endfunction

  // RELEASED DESCRIPTOR
  // Returns an empty string when the descriptor is the one predicted.
  function string release_desc(bit [127:0] data, output int id, output bit [7:0] peer);
    post_t post;
    bit [63:0] key;

    id = -1;
    peer = 0;
    key = data[127:64];
    if (!post_by_key.exists(key)) begin
      return $sformatf("descriptor %032h matches no outstanding post", data);
    end
    id = post_by_key[key];
    post = posts[id];
    peer = post.peer;

    if (peer_posts[peer][0] != id) begin
      return $sformatf("peer %0d post %0d left ahead of post %0d", peer, id, peer_posts[peer][0]);
    end
    if (post.eager && !covered(id)) begin
      return $sformatf("eager post %0d of peer %0d left uncovered (based %0d base %08h limit %08h bytes %08h)",
                       id, peer, based[peer], base[peer], limit[peer], post.eager_bytes);
    end
    if (!post.eager && !post.has_record) begin
      return $sformatf("rendezvous post %0d of peer %0d tag %06h left before its grant", id, peer, post.tag);
    end
    if (data !== expected(id)) begin
      return $sformatf("post %0d of peer %0d expected %032h seen %032h", id, peer, expected(id), data);
    end

    void'(peer_posts[peer].pop_front());
    posts.delete(id);
    post_by_key.delete(key);
    outstanding--;
    released++;
    return "";
  endfunction

  // PREDICTION
  // A post must leave once it and every older post of its peer have all
  // their inputs.
  function int due_count();
    int count;
    bit blocked;

    count = 0;
    foreach (peer_posts[p]) begin
      blocked = 0;
      for (int i = 0; i < peer_posts[p].size(); i++) begin
        if (!blocked && ready_to_leave(peer_posts[p][i])) begin
          count++;
        end else begin
          blocked = 1;
        end
      end
    end
    return count;
  endfunction

  function bit ready_to_leave(int id);
    post_t post;

    post = posts[id];
    if (!post.has_desc) begin
      return 0;
    end
    if (post.eager) begin
      return covered(id);
    end
    return post.has_record;
  endfunction

  function bit is_outstanding(bit [63:0] key);
    return post_by_key.exists(key);
  endfunction

  function string describe(int id);
    post_t post;

    post = posts[id];
    if (post.eager) begin
      return $sformatf("post %0d peer %0d tag %06h eager desc %0d covered %0d (based %0d base %08h limit %08h bytes %08h)",
                       id, post.peer, post.tag, post.has_desc, covered(id), based[post.peer], base[post.peer],
                       limit[post.peer], post.eager_bytes);
    end
    return $sformatf("post %0d peer %0d tag %06h rendezvous desc %0d record %0d",
                     id, post.peer, post.tag, post.has_desc, post.has_record);
  endfunction

  function void report_outstanding(int max_lines);
    int shown;

    shown = 0;
    foreach (peer_posts[p]) begin
      if (peer_posts[p].size() > 0 && shown < max_lines) begin
        $display("  peer %0d holds %0d posts, head %s", p, peer_posts[p].size(), describe(peer_posts[p][0]));
        shown++;
      end
    end
  endfunction

endclass
