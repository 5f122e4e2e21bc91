module pixel_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pix_in_valid,
  input  logic [15:0]  pix_in_data,
  input  logic         pix_in_sof,
  input  logic         pix_in_sol,
  input  logic         pix_in_eol,
  input  logic         pix_in_eof,
  input  logic         cfg_req_sync,
  input  logic         cfg_idle,
  output logic         cfg_load_start,
  input  logic         halt,
  output logic         flag_frame_early,
  output logic         record_take,
  output logic         record_first,
  input  logic         head_first_ok,
  input  logic         head_next_ok,
  input  logic [116:0] head_record,
  output logic         s1_valid,
  output logic         s1_flush,
  output logic         s1_sof,
  output logic         s1_sol,
  output logic         s1_eol,
  output logic         s1_eof,
  output logic         s1_load,
  output logic [15:0]  s1_raw,
  output logic [127:0] s1_record
);

  localparam logic [127:0] IDENTITY_RECORD = {96'd0, 16'h4000, 16'd0};

  logic        aligned;
  logic        processing;
  logic        dropping;
  logic [18:0] line_clock;
  logic [16:0] period_less1;
  logic [17:0] period2_less1;
  logic [18:0] period3_less1;
  logic        slot_hit;
  logic        late;
  logic [10:0] beat_count;
  logic [10:0] line_length;
  logic [1:0]  flush_left;
  logic [10:0] flush_count;

  // frame decision at the first pixel
  logic beat;
  logic on_grid;
  logic start_process;
  logic start_drop;
  logic pixel_process;
  logic pixel_drop;
  logic process_beat;
  logic line_start;
  logic period_update;

  assign beat = pix_in_valid & ~halt;
  assign on_grid = slot_hit | late;
  assign start_process = aligned ? on_grid : head_first_ok;
  assign start_drop = aligned & ~on_grid;
  assign pixel_process = pix_in_sof ? start_process : processing;
  assign pixel_drop = pix_in_sof ? start_drop : dropping;
  assign process_beat = beat & pixel_process;
  assign line_start = process_beat & pix_in_sol;
  assign period_update = line_start & ~pix_in_sof;

  assign record_take = beat & (pixel_process | pixel_drop);
  assign record_first = pix_in_sof;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      processing <= 1'b0;
      dropping <= 1'b0;
    end else if (halt) begin
      aligned <= 1'b0;
      processing <= 1'b0;
      dropping <= 1'b0;
    end else if (pix_in_valid) begin
      if (pix_in_sof) begin
        processing <= start_process & ~pix_in_eof;
        dropping <= start_drop & ~pix_in_eof;
      end else if (pix_in_eof) begin
        processing <= 1'b0;
        dropping <= 1'b0;
      end
      if (pix_in_sof & start_process) begin
        aligned <= 1'b1;
      end
    end
  end

  // line grid of the last processed line
  // a period beyond 17 bits is held at 131,071, so 3P stays below the
  // counter's stop and a frame after an overlong line is still late
  logic [16:0] period;

  assign period = (line_clock[18:17] != 2'd0) ? 17'h1ffff : line_clock[16:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_clock <= '0;
      period_less1 <= '0;
      period2_less1 <= '0;
      period3_less1 <= '0;
      slot_hit <= 1'b0;
      late <= 1'b0;
    end else begin
      if (line_start) begin
        line_clock <= 19'd1;
      end else if (line_clock != '1) begin
        line_clock <= line_clock + 19'd1;
      end
      if (period_update) begin
        period_less1 <= period - 17'd1;
        period2_less1 <= {period, 1'b0} - 18'd1;
        period3_less1 <= {2'b00, period} + {1'b0, period, 1'b0} - 19'd1;
      end
      slot_hit <= ~line_start & ((line_clock == {2'b00, period_less1}) | (line_clock == {1'b0, period2_less1}));
      late <= ~line_start & (late | (line_clock == period3_less1));
    end
  end

  // last line length
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
      line_length <= '0;
    end else if (process_beat) begin
      if (pix_in_sol) begin
        beat_count <= 11'd1;
      end else begin
        beat_count <= beat_count + 11'd1;
      end
      if (pix_in_eol & ~pix_in_sol) begin
        line_length <= beat_count + 11'd1;
      end
    end
  end

  // flush lines in the two slots after a frame
  logic flush_start;
  logic flush_run;

  assign flush_start = ~halt & (flush_left != 2'd0) & slot_hit & ~(pix_in_valid & pix_in_sof);
  assign flush_run = ~halt & (flush_count != 11'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_left <= '0;
      flush_count <= '0;
    end else if (halt) begin
      flush_left <= '0;
      flush_count <= '0;
    end else begin
      if (process_beat & pix_in_eof) begin
        flush_left <= 2'd2;
      end else if (process_beat & pix_in_sof) begin
        flush_left <= 2'd0;
      end else if (flush_start) begin
        flush_left <= flush_left - 2'd1;
      end
      if (flush_start) begin
        flush_count <= line_length - 11'd1;
      end else if (flush_run) begin
        flush_count <= flush_count - 11'd1;
      end
    end
  end

  // stage 1 beat
  logic flush_beat;
  logic flush_last;
  logic load_bit;
  logic use_head;

  assign flush_beat = flush_start | flush_run;
  assign flush_last = flush_start ? (line_length == 11'd1) : (flush_count == 11'd1);
  assign load_bit = process_beat & pix_in_sof & cfg_req_sync & cfg_idle;
  assign use_head = pix_in_sof ? head_first_ok : head_next_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_flush <= 1'b0;
      s1_sof <= 1'b0;
      s1_sol <= 1'b0;
      s1_eol <= 1'b0;
      s1_eof <= 1'b0;
      s1_load <= 1'b0;
      cfg_load_start <= 1'b0;
      flag_frame_early <= 1'b0;
    end else begin
      s1_valid <= process_beat | flush_beat;
      s1_flush <= ~process_beat & flush_beat;
      s1_sof <= process_beat & pix_in_sof;
      s1_sol <= process_beat ? pix_in_sol : flush_start;
      s1_eol <= process_beat ? pix_in_eol : (flush_beat & flush_last);
      s1_eof <= process_beat & pix_in_eof;
      s1_load <= load_bit;
      cfg_load_start <= load_bit;
      flag_frame_early <= beat & pix_in_sof & start_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (pix_in_valid) begin
      s1_raw <= pix_in_data;
      s1_record <= use_head ? {11'd0, head_record} : IDENTITY_RECORD;
    end
  end

endmodule
