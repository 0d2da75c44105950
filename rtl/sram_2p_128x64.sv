// Lane accumulator 128x64 register file with one read and one write port, both on the core clock, and its memory BIST port.
module sram_2p_128x64 (
  input  logic        clk,
  input  logic        reset,

  // WRITE PORT
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,

  // READ PORT
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,      // one read-clock cycle after the access, straight from the macro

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
  logic       in_range;

  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic        macro_ren;
  logic [6:0]  macro_raddr;
  logic        mismatch;

  // The BIST engine walks 256 addresses; this macro takes part only in its own range.
  assign in_range = (bist_addr_q < 8'd128);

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
      compare_q    <= bist_en_q & bist_read_q & in_range;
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
      macro_wen   = bist_write_q & in_range;
      macro_waddr = bist_addr_q[6:0];
      macro_wdata = {64{bist_data_q}};
      macro_ren   = bist_read_q & in_range;
      macro_raddr = bist_addr_q[6:0];
    end else begin
      macro_wen   = wen;
      macro_waddr = waddr;
      macro_wdata = wdata;
      macro_ren   = ren;
      macro_raddr = raddr;
    end
  end

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata)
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
