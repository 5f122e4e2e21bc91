module mbist (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          bist_start_async,
  input  logic          cfg_idle,
  output logic          load_block,
  output logic          halt,
  output logic          done,
  output logic [11:0]   fail,
  output logic [11:0]   bist_enable,
  output logic [11:0]   bist_mem_enable,
  output logic [11:0]   bist_write_enable,
  output logic [11:0]   bist_read_enable,
  output logic [107:0]  bist_address,
  output logic [63:0]   bist_write_data,
  input  logic [767:0]  read_data
);

  // controller states
  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] BLOCK  = 3'd1;
  localparam logic [2:0] WAIT   = 3'd2;
  localparam logic [2:0] SETTLE = 3'd3;
  localparam logic [2:0] ENTER  = 3'd4;
  localparam logic [2:0] RUN    = 3'd5;
  localparam logic [2:0] LEAVE  = 3'd6;
  localparam logic [2:0] FINISH = 3'd7;

  // march elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       start_sync;
  logic       start_seen;
  logic       start_pending;
  logic       gated_clk;

  logic [2:0] state;
  logic [2:0] element;
  logic [8:0] address;
  logic       second_op;
  logic       mem_enable;
  logic       write_enable;
  logic       read_enable;
  logic       bist_on;
  logic [1:0] bist_on_delay;
  logic       bist_on_rst_n;

  logic       two_op;
  logic       descending;
  logic       last_address;
  logic       element_end;
  logic [2:0] next_element;
  logic [8:0] next_address;

  logic [1:0] check;
  logic [1:0] expected;

  // start request
  sync_bit u_start_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(bist_start_async),
    .sync_out(start_sync)
  );

  // the start is a one-tck pulse, so a rising edge is held until the
  // controller is idle and takes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
      start_pending <= 1'b0;
    end else begin
      start_seen <= start_sync;
      if (start_sync && !start_seen) begin
        start_pending <= 1'b1;
      end else if (state == IDLE) begin
        start_pending <= 1'b0;
      end
    end
  end

  // no new configuration load may start once a run is requested, because
  // a load marker must still reach the blend unit before the pixel path halts
  assign load_block = start_pending || state != IDLE;

  // controller clock runs only for a request or a run
  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (load_block),
    .test_enable(test_mode),
    .gated_clk  (gated_clk)
  );

  // march sequence
  assign two_op = element != 3'd0 && element != LAST_ELEMENT;
  assign descending = element > 3'd2;
  assign last_address = descending ? address == 9'd0 : address == 9'd511;
  assign element_end = last_address && (second_op || !two_op);
  assign next_element = element + 3'd1;

  // the address wraps from one element into the next, except at the turn
  // from the last ascending element to the first descending one
  always_comb begin
    if (element == 3'd2 && element_end) begin
      next_address = address;
    end else if (descending) begin
      next_address = address - 9'd1;
    end else begin
      next_address = address + 9'd1;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      halt <= 1'b0;
      done <= 1'b0;
      mem_enable <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
      element <= 3'd0;
      address <= 9'd0;
      second_op <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_pending) begin
            state <= BLOCK;
            done <= 1'b0;
            address <= 9'd0;
          end
        end

        // a load that started in the request's clock shows in cfg_idle
        // only a clock later
        BLOCK: begin
          address <= address + 9'd1;
          if (address == 9'd1) begin
            state <= WAIT;
          end
        end

        WAIT: begin
          if (cfg_idle) begin
            state <= SETTLE;
            halt <= 1'b1;
            address <= 9'd0;
          end
        end

        // let the pixel units drain and drop their memory enables
        SETTLE: begin
          address <= address + 9'd1;
          if (address == 9'd7) begin
            state <= ENTER;
          end
        end

        // first word operation, one idle cycle after A_BIST_EN rises
        ENTER: begin
          state <= RUN;
          mem_enable <= 1'b1;
          write_enable <= 1'b1;
          read_enable <= 1'b0;
          element <= 3'd0;
          address <= 9'd0;
          second_op <= 1'b0;
        end

        RUN: begin
          if (two_op && !second_op) begin
            second_op <= 1'b1;
            write_enable <= 1'b1;
            read_enable <= 1'b0;
          end else if (element_end && element == LAST_ELEMENT) begin
            state <= LEAVE;
            mem_enable <= 1'b0;
            write_enable <= 1'b0;
            read_enable <= 1'b0;
          end else if (element_end) begin
            element <= next_element;
            address <= next_address;
            second_op <= 1'b0;
            write_enable <= 1'b0;
            read_enable <= 1'b1;
          end else begin
            address <= next_address;
            second_op <= 1'b0;
            write_enable <= element == 3'd0;
            read_enable <= element != 3'd0;
          end
        end

        // one idle cycle before A_BIST_EN falls
        LEAVE: begin
          state <= FINISH;
          address <= 9'd0;
        end

        // wait for the last compare, then release the pixel path
        FINISH: begin
          address <= address + 9'd1;
          if (address == 9'd1) begin
            state <= IDLE;
            halt <= 1'b0;
            done <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // bist enable
  // A reset clears the memory enables at once but A_BIST_EN only two or
  // three edges later, because the macros allow no operation in the clock
  // on either side of its change. The chain samples the synchronized reset
  // and runs on the ungated clock, since the controller's gate closes as
  // soon as the reset reaches the state register.
  always_ff @(posedge clk) begin
    bist_on_delay <= {bist_on_delay[0], rst_n};
  end

  // scan shift must not reset A_BIST_EN from inside, so the reset bypasses
  // the delay in test mode
  assign bist_on_rst_n = test_mode ? rst_n : bist_on_delay[1];

  always_ff @(posedge clk or negedge bist_on_rst_n) begin
    if (!bist_on_rst_n) begin
      bist_on <= 1'b0;
    end else if (state == SETTLE && address == 9'd7) begin
      bist_on <= 1'b1;
    end else if (state == LEAVE) begin
      bist_on <= 1'b0;
    end
  end

  // read check, three clocks behind the read
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      check <= 2'b0;
      expected <= 2'b0;
    end else begin
      check <= {check[0], mem_enable && read_enable};
      expected <= {expected[0], !element[0]};
    end
  end

  for (genvar i = 0; i < 12; i++) begin : g_compare
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        fail[i] <= 1'b0;
      end else if (state == IDLE && start_pending) begin
        fail[i] <= 1'b0;
      end else if (check[1] && read_data[64*i +: 64] != {64{expected[1]}}) begin
        fail[i] <= 1'b1;
      end
    end
  end

  // every macro takes the same operation
  assign bist_enable = {12{bist_on}};
  assign bist_mem_enable = {12{mem_enable}};
  assign bist_write_enable = {12{write_enable}};
  assign bist_read_enable = {12{read_enable}};
  assign bist_address = {12{address}};
  assign bist_write_data = {64{element[0]}};

endmodule
