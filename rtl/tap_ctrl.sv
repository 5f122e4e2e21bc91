module tap_ctrl (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        bist_done_async,
  input  logic [11:0] bist_fail_async,
  output logic        bist_start
);

  // controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'h1;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h2;
  localparam logic [3:0] CAPTURE_DR       = 4'h3;
  localparam logic [3:0] SHIFT_DR         = 4'h4;
  localparam logic [3:0] EXIT1_DR         = 4'h5;
  localparam logic [3:0] PAUSE_DR         = 4'h6;
  localparam logic [3:0] EXIT2_DR         = 4'h7;
  localparam logic [3:0] UPDATE_DR        = 4'h8;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'h9;
  localparam logic [3:0] CAPTURE_IR       = 4'hA;
  localparam logic [3:0] SHIFT_IR         = 4'hB;
  localparam logic [3:0] EXIT1_IR         = 4'hC;
  localparam logic [3:0] PAUSE_IR         = 4'hD;
  localparam logic [3:0] EXIT2_IR         = 4'hE;
  localparam logic [3:0] UPDATE_IR        = 4'hF;

  // instructions
  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST  = 4'b1000;

  localparam logic [31:0] IDCODE_VALUE = 32'h14D58001;
  localparam logic [3:0]  IR_CAPTURE   = 4'b0101;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [3:0]  ir_shift_next;
  logic [31:0] dr_shift;
  logic [31:0] dr_shift_next;
  logic [31:0] dr_capture;
  logic [31:0] dr_shifted;
  logic        bist_done;
  logic [11:0] bist_fail;
  logic        select_idcode;
  logic        select_mbist;

  // status synchronizers
  sync_bit u_done_sync (
    .clk     (tck),
    .rst_n   (trst_n),
    .async_in(bist_done_async),
    .sync_out(bist_done)
  );

  for (genvar i = 0; i < 12; i++) begin : g_fail_sync
    sync_bit u_fail_sync (
      .clk     (tck),
      .rst_n   (trst_n),
      .async_in(bist_fail_async[i]),
      .sync_out(bist_fail[i])
    );
  end

  // state transitions
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  // trst_n releases the TAP registers without a synchronizer, so the TAP
  // follows tms from the first tck edge after the release. This is safe
  // because tms is held high at that edge, as IEEE 1149.1 recommends, and in
  // Test-Logic-Reset with tms high every register here loads its own reset
  // value, so an edge close to the release changes nothing.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_comb begin
    case (state)
      CAPTURE_IR: ir_shift_next = IR_CAPTURE;
      SHIFT_IR:   ir_shift_next = {tdi, ir_shift[3:1]};
      default:    ir_shift_next = ir_shift;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
      instruction <= IDCODE;
    end else begin
      ir_shift <= ir_shift_next;
      if (state == TEST_LOGIC_RESET) begin
        instruction <= IDCODE;
      end else if (state == UPDATE_IR) begin
        instruction <= ir_shift;
      end
    end
  end

  assign select_idcode = instruction == IDCODE;
  assign select_mbist = instruction == MBIST;

  // data registers share one shift register, whose length follows the
  // instruction: 32 bits for IDCODE, 13 for MBIST and 1 for BYPASS
  always_comb begin
    if (select_idcode) begin
      dr_capture = IDCODE_VALUE;
    end else if (select_mbist) begin
      dr_capture = {19'b0, bist_fail, bist_done};
    end else begin
      dr_capture = 32'b0;
    end
  end

  always_comb begin
    dr_shifted = {1'b0, dr_shift[31:1]};
    if (select_idcode) begin
      dr_shifted[31] = tdi;
    end else if (select_mbist) begin
      dr_shifted[12] = tdi;
    end else begin
      dr_shifted[0] = tdi;
    end
  end

  always_comb begin
    case (state)
      CAPTURE_DR: dr_shift_next = dr_capture;
      SHIFT_DR:   dr_shift_next = dr_shifted;
      default:    dr_shift_next = dr_shift;
    endcase
  end

  always_ff @(posedge tck) begin
    dr_shift <= dr_shift_next;
  end

  // bist start, high for one tck period so that trst_n never makes an edge
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= state == UPDATE_DR && select_mbist && dr_shift[0];
    end
  end

  // unlike the standard's falling-edge tdo, this flop loads on the rising
  // edge the bit that the falling edge would show, and the chip's TAP
  // chain retimes it to the falling edge at its own pin
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state_next == SHIFT_IR) begin
      tdo <= ir_shift_next[0];
    end else if (state_next == SHIFT_DR) begin
      tdo <= dr_shift_next[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
