`timescale 1ns/1ps
`include "ports.svh"

module port_recorder (
  input wire [2:0] clocks,
  input wire [`GLITCH_INPUT_BITS-1:0] inputs,
  input wire [`GLITCH_OUTPUT_BITS-1:0] outputs
);
  int stimulus = 0;
  int responses = 0;
  string name;

  initial begin
    if ($value$plusargs("stimulus=%s", name)) stimulus = $fopen(name, "w");
    if ($value$plusargs("responses=%s", name)) responses = $fopen(name, "w");
  end

  always @(clocks or inputs)
    if (stimulus != 0) $fwrite(stimulus, "%0.3f %h %h\n", $realtime, clocks, inputs);

  // the pixel clock's falling edge, where the zero-delay outputs are settled
  always @(negedge clocks[2])
    if (responses != 0) $fwrite(responses, "%0.3f %h\n", $realtime, outputs);

  final begin
    if (stimulus != 0) $fclose(stimulus);
    if (responses != 0) $fclose(responses);
  end
endmodule

bind mozarkite_xic port_recorder recorder (
  .clocks(`GLITCH_CLOCKS),
  .inputs(`GLITCH_INPUTS),
  .outputs(`GLITCH_OUTPUTS)
);
