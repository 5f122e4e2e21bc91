`timescale 1ns / 1ps

module bist_tb;

  localparam real PIX_HALF = 4.345;
  localparam real RING_HALF = 25.0;
  localparam real TCK_HALF = 20.0;
  localparam logic [3:0] MBIST = 4'b1000;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h14D58001;

  logic pix_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic pix_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire  tdo;

  // functional inputs idle, functional mode
  mozarkite_xic dut (
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .pix_in_valid  (1'b0),
    .pix_in_data   (16'd0),
    .pix_in_sof    (1'b0),
    .pix_in_sol    (1'b0),
    .pix_in_eol    (1'b0),
    .pix_in_eof    (1'b0),
    .pix_out_valid (),
    .pix_out_data  (),
    .pix_out_sof   (),
    .pix_out_sol   (),
    .pix_out_eol   (),
    .pix_out_eof   (),
    .st_valid      (1'b0),
    .st_ready      (),
    .st_data       (128'd0),
    .st_sof        (1'b0),
    .wb_valid      (),
    .wb_ready      (1'b1),
    .wb_data       (),
    .wb_keep       (),
    .wb_sof        (),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (1'b0),
    .ring_in_sop   (1'b0),
    .ring_in_data  (8'd0),
    .ring_out_valid(),
    .ring_out_sop  (),
    .ring_out_data (),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      ()
  );

  initial forever #PIX_HALF pix_clk = ~pix_clk;
  initial forever #RING_HALF ring_clk = ~ring_clk;

  // TAP access
  // tms and tdi change at the falling edge, and tdo is read just before
  // the rising edge that shifts the next bit.
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #TCK_HALF;
    tdo_value = tdo;
    tck = 1'b1;
    #TCK_HALF;
    tck = 1'b0;
  endtask

  task automatic tap_move(input logic tms_value);
    logic ignored;
    tap_step(tms_value, 1'b0, ignored);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic scan_ir(input logic [3:0] value, output logic [3:0] captured);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      logic bit_out;
      tap_step(i == 3, value[i], bit_out);
      captured[i] = bit_out;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic scan_dr(input int length, input logic [31:0] value, output logic [31:0] captured);
    captured = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < length; i++) begin
      logic bit_out;
      tap_step(i == length - 1, value[i], bit_out);
      captured[i] = bit_out;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // trst_n low for 4 tck cycles, then released with tck low, and
  // Run-Test/Idle on the second rising edge, with tms high on the first
  task automatic tap_reset();
    trst_n = 1'b0;
    repeat (4) tap_move(1'b1);
    #(TCK_HALF / 2);
    trst_n = 1'b1;
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // run
  logic [11:0] expect_fail;
  int          timeout_us;
  logic [3:0]  ir_captured;
  logic [31:0] dr_captured;
  logic [12:0] status;
  logic        tap_failed;
  real         start_ns;
  int          polls;

  initial begin
    expect_fail = '0;
    timeout_us = 400;
    void'($value$plusargs("expect_fail=%h", expect_fail));
    void'($value$plusargs("timeout_us=%d", timeout_us));

    // all three resets, longer than their minimum lengths and with tck running
    repeat (4) tap_move(1'b1);
    #(10 * 2 * RING_HALF);
    pix_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    #(20 * 2 * PIX_HALF);

    // IDCODE straight after trst_n
    tap_failed = 1'b0;
    tap_reset();
    scan_dr(32, 32'd0, dr_captured);
    if (dr_captured !== IDCODE_VALUE) begin
      $display("BIST FAIL: IDCODE read %h after trst_n, expected %h", dr_captured, IDCODE_VALUE);
      tap_failed = 1'b1;
    end

    // MBIST instruction straight after trst_n
    tap_reset();
    scan_ir(MBIST, ir_captured);
    if (ir_captured !== IR_CAPTURE) begin
      $display("BIST FAIL: IR captured %b after trst_n, expected %b", ir_captured, IR_CAPTURE);
      tap_failed = 1'b1;
    end
    if (tap_failed) begin
      $finish;
    end

    // start with bit 0 set in Update-DR
    // Any other instruction captures a nonzero value here (IDCODE's bit 0
    // reads as done), so this capture also shows that MBIST was loaded.
    scan_dr(13, 32'd1, dr_captured);
    status = dr_captured[12:0];
    start_ns = $realtime;
    $display("started at %0.1f ns, status before the run %b", start_ns, status);
    if (status !== '0) begin
      $display("BIST FAIL: MBIST register read %b before the run, expected 0", status);
      $finish;
    end

    // poll {fail, done} in Capture-DR with bit 0 clear
    polls = 0;
    status = '0;
    while (status[0] !== 1'b1 && $realtime - start_ns < timeout_us * 1000.0) begin
      repeat (50) tap_move(1'b0);
      scan_dr(13, 32'd0, dr_captured);
      status = dr_captured[12:0];
      polls++;
    end

    if (status[0] !== 1'b1) begin
      $display("BIST FAIL: done not seen within %0d us, status %b", timeout_us, status);
    end else if (status[12:1] !== expect_fail) begin
      $display("BIST FAIL: done after %0.1f us, fail %h, expected %h", ($realtime - start_ns) / 1000.0,
               status[12:1], expect_fail);
    end else begin
      $display("BIST PASS: done after %0.1f us in %0d polls, fail %h as expected", ($realtime - start_ns) / 1000.0,
               polls, status[12:1]);
    end
    $finish;
  end

endmodule
