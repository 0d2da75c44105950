// IEEE 1149.1 test access port with IDCODE, BYPASS and the memory BIST control and status registers.
module tap_ctrl
  import timpani_pkg::*;
(
  input  logic                  tck,
  input  logic                  trst_n,        // asynchronous
  input  logic                  tms,
  input  logic                  tdi,
  output logic                  tdo,           // falling edge of tck
  output logic                  tdo_en,

  // MEMORY BIST HANDSHAKE
  output logic                  bist_req,
  input  logic                  bist_done,     // core_clk
  input  logic                  bist_running,  // core_clk
  input  logic [NUM_MACROS-1:0] mbist_pass     // core_clk, stable while bist_done is high
);

  // INSTRUCTIONS
  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE      = 4'b0001;

  localparam logic [31:0] IDCODE = 32'h1715_0001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  tap_state_t next_state;

  logic [3:0]  ir;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic [31:0] dr_capture;
  logic        sync_reset;     // trst_n, released on tck
  logic        done_sync;
  logic        running_sync;
  logic [NUM_MACROS-1:0] pass_qualified;

  // STATE MACHINE
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR        : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR        : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= next_state;
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR)
      ir_shift <= IR_CAPTURE;
    else if (state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  // The instruction and the BIST request update on the falling edge, as the
  // standard asks of the update stages.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      ir <= IR_IDCODE;
    else if (state == TEST_LOGIC_RESET)
      ir <= IR_IDCODE;
    else if (state == UPDATE_IR)
      ir <= ir_shift;
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      bist_req <= 1'b0;
    else if (state == TEST_LOGIC_RESET)
      bist_req <= 1'b0;
    else if (state == UPDATE_DR && ir == IR_MBIST_CTRL)
      bist_req <= dr_shift[0];
  end

  // BIST STATUS SYNCHRONIZERS
  // The synchronizers take trst_n through a flop, so that the pin reaches
  // only asynchronous inputs.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      sync_reset <= 1'b1;
    else
      sync_reset <= 1'b0;
  end

  sync_2ff #(.WIDTH(2)) u_bist_sync (
    .clk   (tck),
    .reset (sync_reset),
    .d     ({bist_running, bist_done}),
    .q     ({running_sync, done_sync})
  );

  // The pass bits are held by the core while done is high, and are taken only then.
  assign pass_qualified = mbist_pass & {NUM_MACROS{done_sync}};

  // DATA REGISTERS
  always_comb begin
    case (ir)
      IR_IDCODE:       dr_capture = IDCODE;
      IR_MBIST_CTRL:   dr_capture = {31'd0, bist_req};
      IR_MBIST_STATUS: dr_capture = {4'd0, &pass_qualified, pass_qualified, running_sync, done_sync};
      default:         dr_capture = 32'd0;
    endcase
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      case (ir)
        IR_IDCODE:       dr_shift <= {tdi, dr_shift[31:1]};
        IR_MBIST_STATUS: dr_shift <= {4'd0, tdi, dr_shift[27:1]};
        default:         dr_shift <= {31'd0, tdi};
      endcase
    end
  end

  // TEST DATA OUTPUT
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo    <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo_en <= (state == SHIFT_IR) | (state == SHIFT_DR);
      if (state == SHIFT_IR)
        tdo <= ir_shift[0];
      else if (state == SHIFT_DR)
        tdo <= dr_shift[0];
    end
  end

endmodule
