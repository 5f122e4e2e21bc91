// functional model of RM_IHPSG13_1P_512x64_c2_bm_bist that also checks the
// datasheet's operation rule for A_BIST_EN, which the PDK's behavioural
// model does not: no read, write or write-through in the clock before and
// the clock after A_BIST_EN changes, and the functional port idle while
// A_BIST_EN is high

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  reg [63:0] memory [0:511];
  reg [63:0] dout;

  // port selection
  wire        clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [8:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [63:0] mask    = A_BIST_EN ? A_BIST_BM   : A_BM;
  wire [63:0] merged  = (memory[address] & ~mask) | (data & mask);

  // read, write and write-through
  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= merged;
      if (read) begin
        dout <= merged;
      end
    end else if (enable && read) begin
      dout <= memory[address];
    end
  end

  assign A_DOUT = dout;

  // BIST port rule
  // Every change of A_BIST_EN is held to the rule, clocked or asynchronous.
  // A change belongs to the last edge at or before it, so one in the same
  // instant as an edge is checked against that edge and the next in either
  // event order. Changes up to the first edge are the power-up level
  // settling and are not checked, because the enables sampled at that edge
  // may still predate the reset.
  reg      started = 1'b0;
  reg      last_enable = 1'b0;
  reg      pending = 1'b0;
  reg      earlier = 1'b0;
  reg      change_value;
  reg      earlier_value;
  realtime change_time;
  realtime first_edge;

  always @(A_BIST_EN) begin
    if (started && $realtime > first_edge) begin
      if (pending && change_time != $realtime) begin
        earlier = 1'b1;
        earlier_value = change_value;
      end
      pending = 1'b1;
      change_value = A_BIST_EN;
      change_time = $realtime;
    end
  end

  always @(posedge A_CLK) begin : bist_rule
    reg closing;
    reg value;
    closing = earlier || (pending && change_time != $realtime);
    value = (pending && change_time != $realtime) ? change_value : earlier_value;
    if (closing) begin
      if (last_enable) begin
        $error("%m: memory enabled in the clock before A_BIST_EN changed to %b", value);
      end
      if (A_MEN || A_BIST_MEN) begin
        $error("%m: memory enabled in the clock after A_BIST_EN changed to %b", value);
      end
    end
    if (A_BIST_EN && A_MEN) begin
      $error("%m: A_MEN high while A_BIST_EN is high");
    end
    earlier = 1'b0;
    if (change_time != $realtime) begin
      pending = 1'b0;
    end
    if (!started) begin
      started = 1'b1;
      first_edge = $realtime;
    end
    last_enable = A_MEN | A_BIST_MEN;
  end

endmodule
