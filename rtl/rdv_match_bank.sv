// One match bank: tag SRAM, data SRAM, free map and next cache.
module rdv_match_bank (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            tag_ce,
  input  logic            tag_we,
  input  logic [7:0]      tag_addr,
  input  logic [33:0]     tag_wdata,
  output logic [33:0]     tag_rdata,
  input  logic            data_ce,
  input  logic            data_we,
  input  logic [7:0]      data_addr,
  input  logic [63:0]     data_wdata,
  output logic [63:0]     data_rdata,
  input  logic [1:0]      alloc,
  input  logic            free_en,
  input  logic [7:0]      free_addr,
  output logic [1:0]      spare_valid,
  output logic [1:0][7:0] spare,
  input  logic            cache_insert,
  input  logic [7:0]      cache_entry,
  input  logic [7:0]      cache_next,
  input  logic [7:0]      lookup_entry,
  output logic            lookup_hit,
  output logic [7:0]      lookup_next
);

  rdv_sram_256x34 u_tag (
    .clk   (clk),
    .ce    (tag_ce),
    .we    (tag_we),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata)
  );

  rdv_sram_256x64 u_data (
    .clk   (clk),
    .ce    (data_ce),
    .we    (data_we),
    .addr  (data_addr),
    .wdata (data_wdata),
    .rdata (data_rdata)
  );

  rdv_match_free_map u_free (
    .clk         (clk),
    .rst_n       (rst_n),
    .alloc       (alloc),
    .free_en     (free_en),
    .free_addr   (free_addr),
    .spare_valid (spare_valid),
    .spare       (spare)
  );

  // NEXT CACHE
  // The next pointers of matched header entries, so that most retires
  // need no tag read. Every tag write refreshes the line of its entry and a
  // free drops it, so a line always equals the SRAM word. Lines are replaced
  // oldest first. The refresh is applied one edge late to keep the compare
  // off the SRAM address paths, and a lookup of the entry in that cycle
  // misses.
  logic [7:0]       line_valid_q;
  logic [7:0][7:0]  line_entry_q;
  logic [7:0][7:0]  line_next_q;
  logic [2:0]       oldest_q;
  logic             written_q;
  logic [7:0]       written_entry_q;
  logic [7:0]       written_next_q;

  always_comb begin
    lookup_hit = 1'b0;
    lookup_next = '0;
    for (int i = 0; i < 8; i++) begin
      if (line_valid_q[i] && line_entry_q[i] == lookup_entry) begin
        lookup_hit = 1'b1;
        lookup_next = lookup_next | line_next_q[i];
      end
    end
    if (written_q && written_entry_q == lookup_entry) begin
      lookup_hit = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_q <= 1'b0;
    end else begin
      written_q <= tag_ce & tag_we;
    end
  end

  always_ff @(posedge clk) begin
    written_entry_q <= tag_addr;
    written_next_q <= tag_wdata[31:24];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid_q <= '0;
      oldest_q <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (free_en && line_entry_q[i] == free_addr) begin
          line_valid_q[i] <= 1'b0;
        end
      end
      if (cache_insert) begin
        line_valid_q[oldest_q] <= 1'b1;
        oldest_q <= oldest_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (written_q && line_entry_q[i] == written_entry_q) begin
        line_next_q[i] <= written_next_q;
      end
    end
    if (cache_insert) begin
      line_entry_q[oldest_q] <= cache_entry;
      line_next_q[oldest_q] <= cache_next;
    end
  end

  // CHECKS
  // A random start state breaks the invariants before the synchronized reset
  // arrives, so they are checked only after the first reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  logic [7:0] line_same;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      line_same[i] = line_valid_q[i] & (line_entry_q[i] == cache_entry);
    end
  end

  a_one_line: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed)
    !cache_insert || line_same == '0);

endmodule
