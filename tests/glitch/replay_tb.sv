`timescale 1ns/1ps
`include "ports.svh"

module replay_tb;
  reg pix_clk = 0, ring_clk = 0, tck = 0;
  reg [`GLITCH_INPUT_BITS-1:0] inputs = 0;
  wire pix_rst_n, pix_in_valid, pix_in_sof, pix_in_sol, pix_in_eol, pix_in_eof;
  wire [15:0] pix_in_data;
  wire st_valid, st_sof, wb_ready;
  wire [127:0] st_data;
  wire ring_rst_n, ring_in_valid, ring_in_sop;
  wire [7:0] ring_in_data;
  wire trst_n, tms, tdi, test_mode, scan_en;
  wire [7:0] scan_in;
  wire pix_out_valid, pix_out_sof, pix_out_sol, pix_out_eol, pix_out_eof;
  wire [15:0] pix_out_data;
  wire st_ready, wb_valid;
  wire [79:0] wb_data;
  wire [1:0] wb_keep, wb_sof;
  wire ring_out_valid, ring_out_sop, tdo;
  wire [7:0] ring_out_data, scan_out;

  assign `GLITCH_INPUTS = inputs;

  mozarkite_xic dut (
    .pix_clk(pix_clk), .pix_rst_n(pix_rst_n), .pix_in_valid(pix_in_valid), .pix_in_data(pix_in_data),
    .pix_in_sof(pix_in_sof), .pix_in_sol(pix_in_sol), .pix_in_eol(pix_in_eol), .pix_in_eof(pix_in_eof),
    .pix_out_valid(pix_out_valid), .pix_out_data(pix_out_data), .pix_out_sof(pix_out_sof),
    .pix_out_sol(pix_out_sol), .pix_out_eol(pix_out_eol), .pix_out_eof(pix_out_eof),
    .st_valid(st_valid), .st_ready(st_ready), .st_data(st_data), .st_sof(st_sof),
    .wb_valid(wb_valid), .wb_ready(wb_ready), .wb_data(wb_data), .wb_keep(wb_keep), .wb_sof(wb_sof),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .ring_in_valid(ring_in_valid), .ring_in_sop(ring_in_sop),
    .ring_in_data(ring_in_data), .ring_out_valid(ring_out_valid), .ring_out_sop(ring_out_sop),
    .ring_out_data(ring_out_data), .tck(tck), .trst_n(trst_n), .tms(tms), .tdi(tdi), .tdo(tdo),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  reg [1023:0] stimulus_file, responses_file, sdf_file, vcd_file;
  real start_ns, end_ns, input_delay_ns, half_period_ns;
  integer stimulus, responses, count;
  real time_ns;
  real expected_ns = -1.0;
  reg [2:0] clocks;
  reg [`GLITCH_INPUT_BITS-1:0] values;
  reg [`GLITCH_OUTPUT_BITS-1:0] expected;
  integer compared = 0, mismatches = 0, unknown = 0;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("responses=%s", responses_file)
        || !$value$plusargs("start_ns=%f", start_ns) || !$value$plusargs("end_ns=%f", end_ns)
        || !$value$plusargs("input_delay_ns=%f", input_delay_ns)
        || !$value$plusargs("half_period_ns=%f", half_period_ns)) begin
      $display("REPLAY FAIL: missing plusarg");
      $finish;
    end
`ifdef TIMED
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("REPLAY FAIL: no +sdf");
      $finish;
    end
    $sdf_annotate(sdf_file, dut);
`endif
    stimulus = $fopen(stimulus_file, "r");
    responses = $fopen(responses_file, "r");
    if (stimulus == 0 || responses == 0) begin
      $display("REPLAY FAIL: cannot open the stimulus or the responses");
      $finish;
    end
  end

  // The bench changes its inputs on the clock edge, which in a timed
  // netlist reaches the registers only after the clock tree's insertion
  // delay, so every input but the clocks follows by +input_delay_ns.
  initial begin
    #0;
    while (!$feof(stimulus)) begin
      count = $fscanf(stimulus, "%f %h %h\n", time_ns, clocks, values);
      if (count != 3) begin
        $display("REPLAY FAIL: unreadable stimulus line at %0.3f ns", $realtime);
        $finish;
      end
      if (time_ns > $realtime) #(time_ns - $realtime);
      {pix_clk, ring_clk, tck} = clocks;
      inputs <= #(input_delay_ns) values;
    end
  end

  // progress
  initial forever begin
    #5000;
    $display("REPLAY at %0.0f ns", $realtime);
    $fflush;
  end

  // window
  initial begin
    if (!$value$plusargs("vcd=%s", vcd_file)) vcd_file = "";
    #(start_ns + 0.001);
    $display("REPLAY window from %0.3f ns", $realtime);
    if (vcd_file != "") begin
      $dumpfile(vcd_file);
      $dumpvars(0, dut);
    end
    #(end_ns - start_ns);
    if (vcd_file != "") $dumpflush;
    $display("REPLAY window to %0.3f ns", $realtime);
    $display("REPLAY compared %0d clocks, %0d mismatched, %0d with unknown bits", compared, mismatches, unknown);
    if (compared > 0 && mismatches == 0 && unknown == 0) $display("REPLAY PASS");
    else $display("REPLAY FAIL");
    $finish;
  end

  // The recorded outputs were sampled on the falling edge after each rising
  // edge, and the netlist's are sampled on the next rising edge.
  always @(posedge pix_clk) begin
    while (!$feof(responses) && expected_ns + half_period_ns < $realtime - 0.0005)
      count = $fscanf(responses, "%f %h\n", expected_ns, expected);
    if (expected_ns + half_period_ns > $realtime - 0.0005 && expected_ns + half_period_ns < $realtime + 0.0005
        && $realtime > start_ns && $realtime <= end_ns) begin
      compared = compared + 1;
      if (^`GLITCH_OUTPUTS === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5) $display("REPLAY unknown at %0.3f ns: %b", $realtime, `GLITCH_OUTPUTS);
      end else if (`GLITCH_OUTPUTS !== expected) begin
        mismatches = mismatches + 1;
        if (mismatches <= 5)
          $display("REPLAY mismatch at %0.3f ns: %h, expected %h", $realtime, `GLITCH_OUTPUTS, expected);
      end
    end
  end
endmodule
