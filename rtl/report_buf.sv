// Report buffer of 32 two-word reports, written on core_clk and read on ahb_clk, or on core_clk in memory BIST.
module report_buf (
  input  logic        clk,               // core_clk
  input  logic        reset,
  input  logic        ahb_clk,
  input  logic        rbuf_bist_clock,   // selects core_clk as the read clock

  // WRITE PORT
  input  logic        rbuf_wen,
  input  logic [5:0]  rbuf_waddr,
  input  logic [63:0] rbuf_wdata,

  // READ PORT
  input  logic        rbuf_ren,
  input  logic [5:0]  rbuf_raddr,
  output logic [63:0] rbuf_rdata,

  // BIST PORT
  input  logic        bist_en,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic read_clk;

  // READ CLOCK
  clock_mux u_clock_mux (
    .ahb_clk     (ahb_clk),
    .core_clk    (clk),
    .core_reset  (reset),
    .select_core (rbuf_bist_clock),
    .clk_out     (read_clk)
  );

  // MACRO
  sram_2p_64x64 u_ram (
    .clk         (clk),
    .rclk        (read_clk),
    .reset       (reset),
    .wen         (rbuf_wen),
    .waddr       (rbuf_waddr),
    .wdata       (rbuf_wdata),
    .ren         (rbuf_ren),
    .raddr       (rbuf_raddr),
    .rdata       (rbuf_rdata),
    .bist_en     (bist_en),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail)
  );

endmodule
