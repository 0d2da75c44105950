// Shadow and broadcast Gram registers, both clock-gated, and the slot qualifiers of the lanes.
module gram_reg
  import timpani_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,

  // SHADOW WRITES FROM THE PROJECTION
  input  logic [GRAM_BITS-1:0]   shadow_next,
  input  logic [GRAM_TERMS-1:0]  shadow_load,
  input  logic                   reload,         // broadcast takes the shadow at the end of this cycle
  input  logic [4:0]             reload_subband,
  input  logic                   reload_first,
  input  logic                   reload_last,
  input  logic [TAG_W-1:0]       reload_tag,

  // BROADCAST TO THE LANES
  output logic [GRAM_BITS-1:0]   gram_bus,
  output logic                   slot_start,
  output logic [4:0]             slot_subband,
  output logic                   slot_first,
  output logic                   slot_last,
  output logic [TAG_W-1:0]       slot_tag
);

  localparam int GROUP_TERMS = 8;          // broadcast terms behind one clock gate
  localparam int GROUPS      = GRAM_TERMS / GROUP_TERMS;

  logic [GRAM_BITS-1:0] shadow_inverted;

  // SHADOW
  // Each term has its own gate, because the projection finishes terms in
  // different cycles of the subband. The shadow holds the terms inverted:
  // the kit's flops have only an inverting output, so the broadcast flops
  // then load straight from the shadow flops without 4,224 inverters.
  for (genvar k = 0; k < GRAM_TERMS; k++) begin : gen_shadow
    logic              term_clk;
    logic [GRAM_W-1:0] term_inverted;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (shadow_load[k]),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (term_clk)
    );

    always_ff @(posedge term_clk)
      term_inverted <= ~shadow_next[GRAM_W*k +: GRAM_W];

    assign shadow_inverted[GRAM_W*k +: GRAM_W] = term_inverted;
  end

  // BROADCAST
  for (genvar n = 0; n < GROUPS; n++) begin : gen_broadcast
    localparam int LOW   = GRAM_W * GROUP_TERMS * n;
    localparam int WIDTH = GRAM_W * GROUP_TERMS;
    logic             group_clk;
    logic [WIDTH-1:0] group_terms;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (reload),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk)
      group_terms <= ~shadow_inverted[LOW +: WIDTH];

    assign gram_bus[LOW +: WIDTH] = group_terms;
  end

  // SLOT QUALIFIERS
  always_ff @(posedge clk) begin
    if (reset)
      slot_start <= 1'b0;
    else
      slot_start <= reload;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_subband <= 5'd0;
      slot_first   <= 1'b0;
      slot_last    <= 1'b0;
      slot_tag     <= '0;
    end else if (reload) begin
      slot_subband <= reload_subband;
      slot_first   <= reload_first;
      slot_last    <= reload_last;
      slot_tag     <= reload_tag;
    end
  end

endmodule
