// Twenty covariance banks shared by the ingest writes, the projection reads and memory BIST.
module cov_store (
  input  logic           clk,
  input  logic           reset,

  // INGEST WRITES
  input  logic [19:0]    bank_write,
  input  logic [159:0]   bank_write_addr,       // bank k at [8k+7:8k]
  input  logic [1279:0]  bank_write_data,       // bank k at [64k+63:64k]

  // PROJECTION READS
  input  logic [19:0]    bank_read,
  input  logic [7:0]     bank_read_addr,
  output logic [1279:0]  bank_read_data,        // straight from the macros, one cycle after the read

  // MEMORY BIST
  input  logic           bist_en,
  input  logic           bist_write,
  input  logic           bist_read,
  input  logic [7:0]     bist_addr,
  input  logic           bist_data,
  input  logic           bist_expect,
  input  logic           bist_clear,
  output logic [19:0]    bist_fail
);

  // Ingest and projection never access the banks in the same cycle, because
  // the passes start only after the request's last beat.
  for (genvar k = 0; k < 20; k++) begin : gen_bank
    logic [7:0] address;

    assign address = bank_write[k] ? bank_write_addr[8*k +: 8] : bank_read_addr;

    sram_sp_256x64 u_ram (
      .clk         (clk),
      .reset       (reset),
      .ce          (bank_write[k] | bank_read[k]),
      .we          (bank_write[k]),
      .addr        (address),
      .wdata       (bank_write_data[64*k +: 64]),
      .rdata       (bank_read_data[64*k +: 64]),
      .bist_en     (bist_en),
      .bist_write  (bist_write),
      .bist_read   (bist_read),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (bist_fail[k])
    );
  end

endmodule
