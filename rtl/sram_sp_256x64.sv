// Single-port 256x64 covariance bank with its memory BIST port and comparator.
module sram_sp_256x64 (
  input  logic        clk,
  input  logic        reset,

  // FUNCTIONAL PORT
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,      // one cycle after the access, straight from the macro

  // BIST PORT
  input  logic        bist_en,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_expect,  // one cycle after its bist_read
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic       bist_en_q;
  logic       bist_write_q;
  logic       bist_read_q;
  logic [7:0] bist_addr_q;
  logic       bist_data_q;
  logic       bist_expect_q;
  logic       bist_clear_q;
  logic       compare_q;

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic        mismatch;

  // BIST INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      bist_en_q    <= 1'b0;
      bist_write_q <= 1'b0;
      bist_read_q  <= 1'b0;
      bist_clear_q <= 1'b0;
      compare_q    <= 1'b0;
    end else begin
      bist_en_q    <= bist_en;
      bist_write_q <= bist_write;
      bist_read_q  <= bist_read;
      bist_clear_q <= bist_clear;
      compare_q    <= bist_en_q & bist_read_q;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr_q   <= bist_addr;
    bist_data_q   <= bist_data;
    bist_expect_q <= bist_expect;
  end

  // PORT SELECT
  always_comb begin
    if (bist_en_q) begin
      macro_ce    = bist_write_q | bist_read_q;
      macro_we    = bist_write_q;
      macro_addr  = bist_addr_q;
      macro_wdata = {64{bist_data_q}};
    end else begin
      macro_ce    = ce;
      macro_we    = we;
      macro_addr  = addr;
      macro_wdata = wdata;
    end
  end

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // COMPARE
  assign mismatch = |(rdata ^ {64{bist_expect_q}});

  always_ff @(posedge clk) begin
    if (reset || bist_clear_q)
      bist_fail <= 1'b0;
    else if (compare_q && mismatch)
      bist_fail <= 1'b1;
  end

endmodule
