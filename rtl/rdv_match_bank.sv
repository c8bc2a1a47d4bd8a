// One match bank: tag SRAM, data SRAM and the free map.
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
  output logic [1:0][7:0] spare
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

endmodule
