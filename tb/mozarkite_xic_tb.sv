`timescale 1ns/1ps

module mozarkite_xic_tb;

  localparam int PROCESSED = 0;
  localparam int DROPPED = 1;
  localparam int IGNORED = 2;
  localparam int EVENT_PIX_RESET = 0;
  localparam int EVENT_BIST = 1;
  localparam int COMMIT_MUST = 24;
  localparam int KILL_SLACK = 4;
  localparam int NEVER = 32'h7fff_ffff;
  localparam real RING_PERIOD = 50.0;
  localparam real TCK_PERIOD = 40.0;
  localparam logic [127:0] IDENTITY = 128'h4000_0000;
  localparam logic [31:0] ID_VALUE = 32'h4D58_4943;
  localparam logic [31:0] IDCODE_VALUE = 32'h14D5_8001;
  localparam int MAX_VECTOR_PIXELS = 1536 * 16;
  localparam int MAX_VECTOR_STREAM = 1536 * 64;

  typedef struct packed {
    logic [7:0] ctrl;
    logic [15:0] norm;
    logic [3:0][15:0] weight;
    logic [3:0][15:0] decay;
    logic [31:0][8:0] blend;
  } settings_t;

  typedef struct {
    int cycle;
    int present;
    bit sof;
    logic [127:0] data;
  } record_t;

  typedef struct {
    int cycle;
    logic [15:0] data;
    bit sof;
    bit sol;
    bit eol;
    bit eof;
  } out_beat_t;

  typedef struct {
    int cycle;
    bit sof;
    int addr;
    logic [63:0] value;
  } wb_beat_t;

  typedef struct {
    int cycle;
    int kind;
  } event_t;

  typedef struct {
    int cycle;
    settings_t set;
    bit killable;
  } commit_t;

  typedef struct {
    bit sop;
    logic [7:0] data;
    int gap;
    bit status;
  } ring_tx_t;

  typedef struct {
    int cycle;
    bit sop;
    logic [7:0] data;
  } ring_byte_t;

  class frame_c;
    int id;
    int width;
    int height;
    int period;
    int row_period;
    int start;
    int kind;
    int last_in;
    int due;
    bit driven;
    logic [15:0] raw[];
    int in_cycle[];

    function new(int w, int h, int p);
      id = 0;
      start = 0;
      last_in = 0;
      due = 0;
      driven = 0;
      width = w;
      height = h;
      period = p;
      row_period = p;
      kind = PROCESSED;
      raw = new[w * h];
      in_cycle = new[w * h];
    endfunction
  endclass

  class expect_c;
    logic [15:0] out[];
    logic [63:0] lag[];
  endclass

  // ports
  logic pix_clk = 0;
  logic pix_rst_n = 1;
  logic pix_in_valid = 0;
  logic [15:0] pix_in_data = 0;
  logic pix_in_sof = 0;
  logic pix_in_sol = 0;
  logic pix_in_eol = 0;
  logic pix_in_eof = 0;
  wire pix_out_valid;
  wire [15:0] pix_out_data;
  wire pix_out_sof;
  wire pix_out_sol;
  wire pix_out_eol;
  wire pix_out_eof;
  logic st_valid = 0;
  wire st_ready;
  logic [127:0] st_data = 0;
  logic st_sof = 0;
  wire wb_valid;
  logic wb_ready = 0;
  wire [79:0] wb_data;
  wire [1:0] wb_keep;
  wire [1:0] wb_sof;
  logic ring_clk = 0;
  logic ring_rst_n = 1;
  logic ring_in_valid = 0;
  logic ring_in_sop = 0;
  logic [7:0] ring_in_data = 0;
  wire ring_out_valid;
  wire ring_out_sop;
  wire [7:0] ring_out_data;
  logic tck = 0;
  logic trst_n = 1;
  logic tms = 1;
  logic tdi = 0;
  wire tdo;
  logic test_mode = 1;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;

  mozarkite_xic dut (
    .pix_clk(pix_clk),
    .pix_rst_n(pix_rst_n),
    .pix_in_valid(pix_in_valid),
    .pix_in_data(pix_in_data),
    .pix_in_sof(pix_in_sof),
    .pix_in_sol(pix_in_sol),
    .pix_in_eol(pix_in_eol),
    .pix_in_eof(pix_in_eof),
    .pix_out_valid(pix_out_valid),
    .pix_out_data(pix_out_data),
    .pix_out_sof(pix_out_sof),
    .pix_out_sol(pix_out_sol),
    .pix_out_eol(pix_out_eol),
    .pix_out_eof(pix_out_eof),
    .st_valid(st_valid),
    .st_ready(st_ready),
    .st_data(st_data),
    .st_sof(st_sof),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .wb_data(wb_data),
    .wb_keep(wb_keep),
    .wb_sof(wb_sof),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_sop(ring_in_sop),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop(ring_out_sop),
    .ring_out_data(ring_out_data),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name = "workload";
  int seed = 1;
  real period_ns = 8.69;
  real watchdog_ns = 5.0e6;
  int errors = 0;
  int lag_terms = 3;
  bit verbose = 0;

  task automatic fail(string message);
    if (errors >= 12) return;
    errors++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    if (errors >= 12) begin
      $display("stopping after %0d failures", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(0.37);
    forever #(period_ns / 2.0) pix_clk = ~pix_clk;
  end

  initial begin
    #(3.1);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    #(11.3);
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  // pixel-domain bookkeeping
  int cycle = 0;
  int pix_edge_count = 0;
  real pix_edge_time = 0.0;
  bit checks_on = 0;

  function automatic int pix_cycle_at(real t);
    return pix_edge_count + int'($floor((t - pix_edge_time) / period_ns));
  endfunction

  function automatic real pix_time_of(int c);
    return pix_edge_time + (c - pix_edge_count) * period_ns;
  endfunction

  // geometry and DRAM
  int geo_w = 24;
  int geo_h = 4;
  int geo_p = 96;
  logic [127:0] dram[];
  logic [127:0] expect_mem[];
  int lag_write_cycle[];
  int filt_write_cycle[];

  // settings
  settings_t shadow;
  settings_t sb_active;
  commit_t commit_q[$];
  int commit_kill_cycle = NEVER;
  int last_commit_cycle = 0;

  function automatic settings_t reset_settings();
    settings_t s;
    s = '0;
    s.norm = 16'h4000;
    return s;
  endfunction

  function automatic settings_t set_x();
    settings_t s;
    s = '0;
    s.ctrl = 8'h1F;
    s.norm = 16'h4000;
    s.weight[0] = 16'h3000;
    s.weight[1] = 16'h1800;
    s.weight[2] = 16'h0C00;
    s.weight[3] = 16'h0600;
    s.decay[0] = 16'hE000;
    s.decay[1] = 16'hA000;
    s.decay[2] = 16'h6000;
    s.decay[3] = 16'h3000;
    s.blend[31] = 9'd250;
    for (int n = lag_terms; n < 4; n++) begin
      s.weight[n] = 0;
      s.decay[n] = 0;
    end
    return s;
  endfunction

  function automatic settings_t set_y();
    settings_t s;
    s = set_x();
    s.ctrl = 8'hDA;
    s.norm = 16'h5000;
    s.weight[0] = 16'h1000;
    s.weight[1] = 16'h2000;
    s.weight[2] = 16'h0400;
    s.weight[3] = 16'h0800;
    s.decay[0] = 16'h9000;
    s.decay[1] = 16'h7000;
    s.decay[2] = 16'hC000;
    s.decay[3] = 16'h5000;
    s.blend[31] = 9'd40;
    for (int n = lag_terms; n < 4; n++) begin
      s.weight[n] = 0;
      s.decay[n] = 0;
    end
    return s;
  endfunction

  function automatic settings_t random_settings();
    settings_t s;
    s = '0;
    s.ctrl = 8'($urandom);
    s.ctrl[3:0] = 4'($urandom_range(15, 8)) | 4'($urandom);
    s.norm = 16'($urandom_range(16'h6000, 16'h2000));
    for (int n = 0; n < lag_terms; n++) begin
      s.weight[n] = 16'($urandom_range(16'h4000, 0));
      s.decay[n] = 16'($urandom);
    end
    for (int m = 0; m < 32; m++) s.blend[m] = ($urandom_range(7, 0) == 0) ? 9'($urandom) : 9'($urandom_range(256, 0));
    return s;
  endfunction

  // reference arithmetic
  function automatic logic [15:0] clamp16(longint v);
    if (v < 0) return 16'd0;
    if (v > 65535) return 16'hFFFF;
    return 16'(v);
  endfunction

  function automatic logic [15:0] offset_gain(logic [15:0] raw, logic [127:0] rec);
    longint d;
    d = longint'(raw) - longint'(rec[15:0]);
    if (d < 0) d = 0;
    return clamp16((d * longint'(rec[31:16]) + 8192) >>> 14);
  endfunction

  function automatic logic [79:0] lag_remove(logic [15:0] y, logic [127:0] rec, settings_t s);
    longint sum;
    longint t;
    longint x;
    longint state;
    logic [63:0] states;
    logic [63:0] next;
    states = rec[95:32];
    next = states;
    if (!s.ctrl[1]) return {y, states};
    sum = 0;
    for (int n = 0; n < lag_terms; n++)
      sum += (longint'(s.weight[n]) * longint'(states[16 * n +: 16]) + 32768) >>> 16;
    t = longint'(y) - sum;
    if (t < 0) t = 0;
    x = longint'(clamp16((t * longint'(s.norm) + 8192) >>> 14));
    for (int n = 0; n < lag_terms; n++) begin
      state = longint'(states[16 * n +: 16]);
      next[16 * n +: 16] = 16'(x + ((longint'(s.decay[n]) * (state - x) + 32768) >>> 16));
    end
    return {16'(x), next};
  endfunction

  function automatic logic [15:0] corrected_input(logic [15:0] raw, logic [127:0] rec, settings_t s);
    return s.ctrl[0] ? offset_gain(raw, rec) : raw;
  endfunction

  function automatic int clip(int v, int low, int high);
    if (v < low) return low;
    if (v > high) return high;
    return v;
  endfunction

  function automatic expect_c compute_frame(frame_c f, settings_t s, logic [127:0] recs[]);
    int w;
    int h;
    int n;
    int recip[8];
    logic [15:0] x[];
    logic [15:0] v[];
    logic [15:0] prev[];
    logic [4:0] code[];
    logic [79:0] lag;
    expect_c e;
    w = f.width;
    h = f.height;
    n = w * h;
    recip = '{65536, 32768, 21845, 16384, 13107, 10923, 9362, 8192};
    x = new[n];
    v = new[n];
    prev = new[n];
    code = new[n];
    e = new;
    e.out = new[n];
    e.lag = new[n];

    for (int p = 0; p < n; p++) begin
      lag = lag_remove(corrected_input(f.raw[p], recs[p], s), recs[p], s);
      x[p] = lag[79:64];
      e.lag[p] = lag[63:0];
      code[p] = recs[p][116:112];
      prev[p] = recs[p][111:96];
    end

    // defect interpolation
    for (int r = 0; r < h; r++) begin
      for (int c = 0; c < w; c++) begin
        int p;
        int count;
        longint sum;
        p = r * w + c;
        v[p] = x[p];
        if (s.ctrl[2] && code[p] != 0) begin
          count = 0;
          sum = 0;
          for (int dr = -1; dr <= 1; dr++) begin
            for (int dc = -1; dc <= 1; dc++) begin
              bit take;
              int q;
              case (code[p][1:0])
                2'd0: take = !(dr == 0 && dc == 0);
                2'd1: take = (dr == 0 && dc != 0);
                2'd2: take = (dc == 0 && dr != 0);
                default: take = (dr != 0 && dc != 0);
              endcase
              q = clip(r + dr, 0, h - 1) * w + clip(c + dc, 0, w - 1);
              if (take && code[q] == 0) begin
                count++;
                sum += longint'(x[q]);
              end
            end
          end
          if (count > 0) v[p] = clamp16((sum * longint'(recip[count - 1]) + 32768) >>> 16);
        end
      end
    end

    // motion and blend
    for (int r = 0; r < h; r++) begin
      for (int c = 0; c < w; c++) begin
        int p;
        longint sad;
        longint m;
        longint k;
        p = r * w + c;
        if (!s.ctrl[3]) begin
          e.out[p] = v[p];
        end else begin
          sad = 0;
          for (int dr = -1; dr <= 1; dr++) begin
            for (int dc = -1; dc <= 1; dc++) begin
              int q;
              longint d;
              q = clip(r + dr, 0, h - 1) * w + clip(c + dc, 0, w - 1);
              d = longint'(v[q]) - longint'(prev[q]);
              sad += (d < 0) ? -d : d;
            end
          end
          m = sad >> s.ctrl[7:4];
          if (m > 31) m = 31;
          k = longint'(s.blend[m]);
          e.out[p] = clamp16(longint'(prev[p]) + ((k * (longint'(v[p]) - longint'(prev[p])) + 128) >>> 8));
        end
      end
    end
    return e;
  endfunction

  // pixel source
  frame_c drive_q[$];
  frame_c sb_q[$];
  frame_c drive_frame;
  int drive_row = 0;
  int drive_col = 0;
  int frame_count = 0;
  bit stream_stop = 0;

  function automatic frame_c new_frame(int w, int h, int p);
    frame_c f;
    f = new(w, h, p);
    f.id = frame_count;
    frame_count++;
    return f;
  endfunction

  task automatic send_frame(frame_c f, int start);
    if (start <= cycle + 2) fail($sformatf("frame %0d scheduled in the past (%0d, now %0d)", f.id, start, cycle));
    f.start = start;
    drive_q.push_back(f);
    sb_q.push_back(f);
  endtask

  // row_period separates the first rows, period the last two and the flush lines after them
  function automatic int row_begin(frame_c f, int r);
    if (r < f.height - 1) return f.start + r * f.row_period;
    return f.start + (f.height - 2) * f.row_period + (r - f.height + 2) * f.period;
  endfunction

  function automatic int frame_end(frame_c f);
    return row_begin(f, f.height);
  endfunction

  // DRAM read stream
  int st_index = 0;
  int st_pass = 0;
  int st_presented = 0;
  int st_present_cycle = 0;
  int st_present_index = 0;
  int st_mode = 0;
  int st_percent = 100;
  int st_block_start = NEVER;
  int st_block_end = NEVER;
  int force_sof_pass = -1;
  int force_sof_index = -1;
  int leave_out_pass = -1;
  int leave_out_index = -1;
  bit st_stop_at_pass_end = 0;
  bit st_present_scheduled = 0;
  int st_schedule[$];
  record_t rec_log[$];
  int pixels_consuming = 0;
  int max_lookahead = 0;

  // The virus run reads every frame's records from a fixed pattern and
  // leaves the write-back to the DRAM model, so that no frame meets
  // records its predecessor has rewritten.
  bit virus_pattern = 0;

  function automatic logic [15:0] checker_pixel(int index);
    return (((index / geo_w) + (index % geo_w)) & 1) ? 16'hFFFF : 16'h0000;
  endfunction

  function automatic logic [127:0] virus_record(int index);
    if (checker_pixel(index) == 16'hFFFF) return {11'h7FF, 5'h00, 16'h0000, 64'h0000_0000_0000_0000, 16'h4000, 16'h0000};
    return {11'h000, 5'h1F, 16'hFFFF, 64'hFFFF_FFFF_FFFF_FFFF, 16'hBFFF, 16'hFFFF};
  endfunction

  function automatic logic [127:0] record_word(int index);
    return virus_pattern ? virus_record(index) : dram[index];
  endfunction

  // DRAM write stream
  int wb_mode = 0;
  int wb_percent_low = 25;
  int wb_block_start = NEVER;
  int wb_block_end = NEVER;
  bit wb_low_history[];
  int wb_low_count = 0;
  int wb_history_pos = 0;
  int lag_addr = 0;
  int filt_addr = 0;
  wb_beat_t lag_q[$];
  wb_beat_t filt_q[$];
  int wb_stall_clocks = 0;

  // observed outputs
  out_beat_t out_q[$];

  // disruptions: a gap inside an output line marks the start of a BIST halt
  event_t event_q[$];
  bit out_line_open = 0;
  bit break_watch = 0;
  int out_break_cycle = NEVER;
  int ready_rise_cycle = NEVER;
  bit ready_seen_low = 0;

  // vectors
  bit vectors_run = 0;
  int vec_out_index = 0;
  int vec_mismatches = 0;
  logic [15:0] vec_expected_out[MAX_VECTOR_STREAM];

  function automatic bit wb_ready_next(int c);
    bit low;
    low = 0;
    if (c >= wb_block_start && c < wb_block_end) begin
      low = 1;
    end else if (wb_mode == 1) begin
      if (wb_low_count < 16 && $urandom_range(99, 0) < wb_percent_low) low = 1;
    end
    return !low;
  endfunction

  // power-virus window
  int virus_first = NEVER;
  int virus_last = NEVER;
  int virus_in_base = 0;
  int virus_out_base = 0;
  logic [15:0] virus_cur[];
  real virus_start_ns = 0.0;
  real virus_end_ns = 0.0;
  real virus_edge_ns = 0.0;
  logic [15:0] virus_pixel_before = 0;
  logic [127:0] virus_record_before = 0;
  int virus_clocks = 0;
  int virus_pixels_in = 0;
  int virus_records_in = 0;
  int virus_lag_fields = 0;
  int virus_filtered_fields = 0;
  int virus_pixels_out = 0;
  int virus_full_updates = 0;

  function automatic void virus_sample();
    if (cycle >= virus_first && cycle <= virus_last) begin
      int offset;
      offset = cycle - virus_first;
      if (cycle == virus_first) virus_start_ns = virus_edge_ns;
      virus_end_ns = $realtime;
      virus_clocks++;
      if (pix_in_valid === 1'b1 && pix_in_data === checker_pixel(virus_in_base + offset)
          && pix_in_data === ~virus_pixel_before)
        virus_pixels_in++;
      if (st_valid && st_ready === 1'b1 && st_data === ~virus_record_before
          && st_data[15:0] === ~checker_pixel(st_present_index) && st_data[95:32] === {4{~checker_pixel(st_present_index)}}
          && st_data[111:96] === ~checker_pixel(st_present_index))
        virus_records_in++;
      if (wb_valid === 1'b1 && wb_ready === 1'b1) begin
        if (wb_keep[0] === 1'b1) virus_lag_fields++;
        if (wb_keep[1] === 1'b1) virus_filtered_fields++;
      end
      if (pix_out_valid === 1'b1) begin
        virus_pixels_out++;
        if (pix_out_data === virus_cur[virus_out_base + offset]) virus_full_updates++;
      end
    end
    virus_pixel_before = pix_in_data;
    virus_record_before = st_data;
    virus_edge_ns = $realtime;
  endfunction

  // pixel clock process
  always @(posedge pix_clk) begin
    int next_cycle;
    bit ready_next;
    pix_edge_count = pix_edge_count + 1;
    pix_edge_time = $realtime;
    next_cycle = cycle + 1;
    cycle <= next_cycle;

    // port checks during reset
    if (checks_on && !pix_rst_n) begin
      if (pix_out_valid !== 1'b0) fail("pix_out_valid high during pix_rst_n");
      if (st_ready !== 1'b0) fail("st_ready high during pix_rst_n");
      if (wb_valid !== 1'b0) fail("wb_valid high during pix_rst_n");
    end

    if (virus_pattern) virus_sample();

    // output monitor
    if (checks_on && pix_out_valid === 1'b1) begin
      out_beat_t b;
      b.cycle = cycle;
      b.data = pix_out_data;
      b.sof = pix_out_sof;
      b.sol = pix_out_sol;
      b.eol = pix_out_eol;
      b.eof = pix_out_eof;
      out_q.push_back(b);
      if (vectors_run) begin
        if (vec_out_index >= MAX_VECTOR_STREAM) begin
          vec_mismatches++;
        end else if (pix_out_data !== vec_expected_out[vec_out_index]) begin
          if (vec_mismatches < 4)
            $display("vectors: output pixel %0d expected %h seen %h", vec_out_index, vec_expected_out[vec_out_index],
                     pix_out_data);
          vec_mismatches++;
        end
        vec_out_index++;
      end
    end

    // halt seen at the ports: outputs stop mid-line, st_ready rises again at the end
    if (checks_on) begin
      if (pix_out_valid === 1'b1) begin
        out_line_open = !pix_out_eol;
      end else if (out_line_open) begin
        out_line_open = 0;
        if (break_watch && out_break_cycle == NEVER) begin
          event_t ev;
          out_break_cycle = cycle;
          ev.cycle = cycle;
          ev.kind = EVENT_BIST;
          event_q.push_back(ev);
        end
      end
      if (out_break_cycle != NEVER && ready_rise_cycle == NEVER) begin
        if (st_ready !== 1'b1) ready_seen_low = 1;
        else if (ready_seen_low) ready_rise_cycle = cycle;
      end
    end

    // record stream
    if (st_valid && st_ready === 1'b1) begin
      record_t r;
      if (st_present_scheduled && cycle != st_present_cycle)
        fail($sformatf("scheduled record accepted at cycle %0d, offered at %0d", cycle, st_present_cycle));
      r.cycle = cycle;
      r.present = st_present_cycle;
      r.sof = st_sof;
      r.data = st_data;
      rec_log.push_back(r);
      st_presented = 0;
      if (rec_log.size() - pixels_consuming > max_lookahead) max_lookahead = rec_log.size() - pixels_consuming;
    end
    if (st_presented) st_data <= record_word(st_present_index);
    if (!st_presented && checks_on && st_mode != 0) begin
      bit offer;
      offer = (next_cycle < st_block_start || next_cycle >= st_block_end);
      if (offer && st_percent < 100) offer = ($urandom_range(99, 0) < st_percent);
      if (st_mode == 2) begin
        if (st_schedule.size() > 0 && st_schedule[0] < next_cycle) begin
          fail($sformatf("record for cycle %0d could not be offered in time", st_schedule[0]));
          while (st_schedule.size() > 0 && st_schedule[0] < next_cycle) void'(st_schedule.pop_front());
        end
        offer = (st_schedule.size() > 0 && st_schedule[0] == next_cycle);
        if (offer) void'(st_schedule.pop_front());
      end
      st_present_scheduled = (st_mode == 2);
      if (offer) begin
        logic [127:0] word;
        bit sof;
        if (st_pass == leave_out_pass && st_index == leave_out_index) begin
          st_index++;
          if (st_index == geo_w * geo_h) begin
            st_index = 0;
            st_pass++;
          end
        end
        word = record_word(st_index);
        sof = (st_index == 0);
        if (st_pass == force_sof_pass && st_index == force_sof_index) sof = 1;
        st_data <= word;
        st_sof <= sof;
        st_valid <= 1;
        st_present_cycle = next_cycle;
        st_present_index = st_index;
        st_presented = 1;
        st_index++;
        if (st_index == geo_w * geo_h) begin
          st_index = 0;
          st_pass++;
          if (st_stop_at_pass_end) begin
            st_mode = 2;
            st_stop_at_pass_end = 0;
          end
        end
      end else begin
        st_valid <= 0;
        st_data <= {$urandom, $urandom, $urandom, $urandom};
        st_sof <= 1'($urandom);
      end
    end else if (!st_presented) begin
      st_valid <= 0;
    end

    // write-back stream
    if (checks_on && wb_valid === 1'b1 && wb_ready) begin
      wb_beat_t b;
      if (wb_sof[0] && !wb_keep[0]) fail("wb_sof[0] without wb_keep[0]");
      if (wb_sof[1] && !wb_keep[1]) fail("wb_sof[1] without wb_keep[1]");
      if (wb_keep == 2'b00) fail("write-back beat with no field");
      if (wb_keep[0]) begin
        if (wb_sof[0]) lag_addr = 0;
        b.cycle = cycle;
        b.sof = wb_sof[0];
        b.addr = lag_addr;
        b.value = wb_data[63:0];
        if (lag_addr >= geo_w * geo_h) fail($sformatf("lag write at address %0d beyond the frame", lag_addr));
        else dram[lag_addr][95:32] = wb_data[63:0];
        lag_q.push_back(b);
        lag_addr++;
      end
      if (wb_keep[1]) begin
        if (wb_sof[1]) filt_addr = 0;
        b.cycle = cycle;
        b.sof = wb_sof[1];
        b.addr = filt_addr;
        b.value = {48'd0, wb_data[79:64]};
        if (filt_addr >= geo_w * geo_h) fail($sformatf("filtered write at address %0d beyond the frame", filt_addr));
        else dram[filt_addr][111:96] = wb_data[79:64];
        filt_q.push_back(b);
        filt_addr++;
      end
    end
    ready_next = (wb_mode == 0 && next_cycle < wb_block_start) ? 1'b1 : wb_ready_next(next_cycle);
    if (wb_low_history.size() > 0) begin
      wb_low_count = wb_low_count - wb_low_history[wb_history_pos] + (ready_next ? 0 : 1);
      wb_low_history[wb_history_pos] = !ready_next;
      wb_history_pos = (wb_history_pos + 1) % wb_low_history.size();
    end
    if (!ready_next) wb_stall_clocks++;
    wb_ready <= ready_next;

    // pixel driver
    if (drive_frame == null && drive_q.size() > 0) begin
      drive_frame = drive_q.pop_front();
      drive_row = 0;
      drive_col = 0;
    end
    if (drive_frame != null) begin
      int due;
      due = row_begin(drive_frame, drive_row) + drive_col;
      if (next_cycle > due) begin
        fail($sformatf("pixel source late for frame %0d", drive_frame.id));
        drive_frame = null;
      end
    end
    if (drive_frame != null && next_cycle == row_begin(drive_frame, drive_row) + drive_col) begin
      int p;
      p = drive_row * drive_frame.width + drive_col;
      pix_in_valid <= 1;
      pix_in_data <= drive_frame.raw[p];
      pix_in_sof <= (p == 0);
      pix_in_sol <= (drive_col == 0);
      pix_in_eol <= (drive_col == drive_frame.width - 1);
      pix_in_eof <= (p == drive_frame.width * drive_frame.height - 1);
      drive_frame.in_cycle[p] = next_cycle;
      if (drive_frame.kind != IGNORED) pixels_consuming++;
      drive_col++;
      if (drive_col == drive_frame.width) begin
        drive_col = 0;
        drive_row++;
        if (drive_row == drive_frame.height) begin
          drive_frame.last_in = next_cycle;
          if (drive_frame.kind == PROCESSED) drive_frame.due = next_cycle + 2 * drive_frame.period + 28 + 200;
          else drive_frame.due = next_cycle + 64;
          drive_frame.driven = 1;
          drive_frame = null;
        end
      end
    end else begin
      pix_in_valid <= 0;
      pix_in_data <= 16'($urandom);
      {pix_in_sof, pix_in_sol, pix_in_eol, pix_in_eof} <= 4'($urandom);
    end
  end

  // register ring master
  int ring_cycle = 0;
  ring_tx_t ring_tx_q[$];
  ring_byte_t ring_sent_q[$];
  ring_byte_t ring_rx_q[$];
  real ring_status_time = 0.0;
  int ring_lenient_until = -1;
  bit ring_checks = 0;

  always @(posedge ring_clk) begin
    int now;
    now = ring_cycle;
    ring_cycle <= ring_cycle + 1;

    if (ring_checks && !ring_rst_n && ring_out_valid !== 1'b0) fail("ring_out_valid high during ring_rst_n");

    if (ring_checks && ring_rst_n && ring_out_valid === 1'b1) begin
      ring_byte_t head;
      while (ring_sent_q.size() > 0 && ring_sent_q[0].cycle + 2 < now && ring_sent_q[0].cycle <= ring_lenient_until)
        void'(ring_sent_q.pop_front());
      if (ring_sent_q.size() == 0) begin
        fail("ring byte forwarded that was never sent");
      end else begin
        head = ring_sent_q.pop_front();
        if (head.cycle + 2 != now)
          fail($sformatf("ring byte forwarded after %0d clocks, expected 2", now - head.cycle));
        if (ring_out_sop !== head.sop) fail("ring start-of-packet bit changed in forwarding");
        head.cycle = now;
        head.data = ring_out_data;
        ring_rx_q.push_back(head);
      end
    end
    if (ring_checks && ring_sent_q.size() > 0 && ring_sent_q[0].cycle + 2 < now) begin
      if (ring_sent_q[0].cycle > ring_lenient_until) fail("ring byte dropped");
      void'(ring_sent_q.pop_front());
    end

    if (ring_tx_q.size() > 0 && ring_tx_q[0].gap > 0) begin
      ring_tx_q[0].gap = ring_tx_q[0].gap - 1;
      ring_in_valid <= 0;
      ring_in_sop <= 1'($urandom);
      ring_in_data <= 8'($urandom);
    end else if (ring_tx_q.size() > 0) begin
      ring_tx_t t;
      ring_byte_t s;
      t = ring_tx_q.pop_front();
      ring_in_valid <= 1;
      ring_in_sop <= t.sop;
      ring_in_data <= t.data;
      s.cycle = now + 1;
      s.sop = t.sop;
      s.data = t.data;
      ring_sent_q.push_back(s);
      if (t.status) ring_status_time = $realtime + RING_PERIOD;
    end else begin
      ring_in_valid <= 0;
      ring_in_sop <= 1'($urandom);
      ring_in_data <= 8'($urandom);
    end
  end

  function automatic void ring_flush();
    ring_tx_q.delete();
    ring_sent_q.delete();
    ring_rx_q.delete();
  endfunction

  // one packet out and back, served by a single process; ok is 0 when a ring reset cut it short
  logic [7:0] ring_request[7];
  int ring_request_gap = 0;
  int ring_request_count = 0;
  int ring_reply_count = 0;
  logic [7:0] ring_reply[7];
  bit ring_reply_ok = 0;

  initial begin : ring_service
    forever begin
      int waited;
      @(posedge ring_clk);
      if (ring_request_count == ring_reply_count) continue;
      ring_rx_q.delete();
      for (int i = 0; i < 7; i++) begin
        ring_tx_t t;
        t.sop = (i == 0);
        t.data = ring_request[i];
        t.gap = (ring_request_gap > 0) ? $urandom_range(ring_request_gap, 0) : 0;
        t.status = (i == 6);
        ring_tx_q.push_back(t);
      end
      waited = 0;
      ring_reply_ok = 0;
      while (ring_rx_q.size() < 7 && waited < 400 && ring_rst_n) begin
        @(posedge ring_clk);
        waited++;
      end
      if (!ring_rst_n) begin
        ring_flush();
      end else if (ring_rx_q.size() < 7) begin
        fail("ring packet did not come back");
        ring_flush();
      end else begin
        for (int i = 0; i < 7; i++) begin
          ring_reply[i] = ring_rx_q[i].data;
          if (ring_rx_q[i].sop != (i == 0)) fail("ring packet came back with a wrong start bit");
        end
        ring_rx_q.delete();
        if (ring_reply[0] !== ring_request[0] || ring_reply[1] !== ring_request[1])
          fail("ring header or address changed in forwarding");
        if ((ring_reply[6] & 8'hFC) !== (ring_request[6] & 8'hFC)) fail("ring status bits 7:2 changed in forwarding");
        ring_reply_ok = 1;
      end
      if (verbose)
        $display("ring %0t: %h %h %h%h%h%h %h -> %h%h%h%h %h ok %0d", $realtime, ring_request[0], ring_request[1],
                 ring_request[2], ring_request[3], ring_request[4], ring_request[5], ring_request[6], ring_reply[2],
                 ring_reply[3], ring_reply[4], ring_reply[5], ring_reply[6], ring_reply_ok);
      ring_reply_count = ring_request_count;
    end
  end

  task automatic ring_packet(input logic [7:0] header, input logic [7:0] address, input logic [31:0] data,
                             input logic [7:0] status, input int gap_max, output logic [7:0] rx[7], output bit ok);
    ring_request = '{header, address, data[31:24], data[23:16], data[15:8], data[7:0], status};
    ring_request_gap = gap_max;
    ring_request_count++;
    while (ring_reply_count != ring_request_count) @(negedge ring_clk);
    rx = ring_reply;
    ok = ring_reply_ok;
  endtask

  function automatic bit reg_known(logic [7:0] address);
    if (address <= 8'h03) return 1;
    if (address >= 8'h04 && address < 8'h04 + lag_terms) return 1;
    if (address >= 8'h20 && address <= 8'h3F) return 1;
    return 0;
  endfunction

  function automatic logic [31:0] reg_value(settings_t s, logic [7:0] address);
    if (address == 8'h00) return ID_VALUE;
    if (address == 8'h01) return {24'd0, s.ctrl};
    if (address == 8'h03) return {16'd0, s.norm};
    if (address >= 8'h04 && address < 8'h08) return {s.decay[address - 4], s.weight[address - 4]};
    if (address >= 8'h20 && address <= 8'h3F) return {23'd0, s.blend[address - 8'h20]};
    return 32'd0;
  endfunction

  function automatic settings_t reg_store(settings_t s, logic [7:0] address, logic [31:0] data);
    settings_t t;
    t = s;
    if (address == 8'h01) t.ctrl = data[7:0];
    if (address == 8'h03) t.norm = data[15:0];
    if (address >= 8'h04 && address < 8'h08) begin
      t.weight[address - 4] = data[15:0];
      t.decay[address - 4] = data[31:16];
    end
    if (address >= 8'h20 && address <= 8'h3F) t.blend[address - 8'h20] = data[8:0];
    return t;
  endfunction

  // write; expect_error selects the outcome that must be seen
  task automatic ring_write(input logic [7:0] address, input logic [31:0] data, input bit expect_error);
    logic [7:0] rx[7];
    logic [7:0] status;
    bit ok;
    status = {6'($urandom), 2'b00};
    ring_packet({2'd1, 6'h2A}, address, data, status, 2, rx, ok);
    if (!ok) return;
    if ({rx[2], rx[3], rx[4], rx[5]} !== data) fail("ring write data changed in forwarding");
    if (expect_error) begin
      if (rx[6][1:0] !== 2'b10)
        fail($sformatf("ring write to %h: expected error status, seen %b", address, rx[6][1:0]));
    end else begin
      if (rx[6][1:0] !== 2'b01)
        fail($sformatf("ring write to %h: expected done status, seen %b", address, rx[6][1:0]));
      else shadow = reg_store(shadow, address, data);
    end
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value, output bit ok);
    logic [7:0] rx[7];
    logic [7:0] status;
    status = {6'($urandom), 2'b00};
    ring_packet({2'd0, 6'h2A}, address, $urandom, status, 2, rx, ok);
    value = {rx[2], rx[3], rx[4], rx[5]};
    if (!ok) return;
    if (reg_known(address) && rx[6][1:0] !== 2'b01) begin
      fail($sformatf("ring read of %h: expected done status, seen %b", address, rx[6][1:0]));
      ok = 0;
    end
    if (!reg_known(address) && rx[6][1:0] !== 2'b10) begin
      fail($sformatf("ring read of unknown %h: expected error status, seen %b", address, rx[6][1:0]));
      ok = 0;
    end
  endtask

  task automatic check_register(logic [7:0] address);
    logic [31:0] value;
    bit ok;
    ring_read(address, value, ok);
    if (ok && value !== reg_value(shadow, address))
      fail($sformatf("register %h reads %h, expected %h", address, value, reg_value(shadow, address)));
  endtask

  task automatic read_status(output logic [31:0] value);
    bit ok;
    ring_read(8'h02, value, ok);
  endtask

  task automatic expect_flags(logic [4:0] must_set, logic [4:0] must_clear, string where);
    logic [31:0] value;
    read_status(value);
    if ((value[4:0] & must_set) != must_set)
      fail($sformatf("%s: STATUS %h lacks flags %b", where, value, must_set));
    if ((value[4:0] & must_clear) != 0)
      fail($sformatf("%s: STATUS %h has unexpected flags %b", where, value, value[4:0] & must_clear));
  endtask

  task automatic apply_settings(settings_t s);
    if (s.ctrl != shadow.ctrl) ring_write(8'h01, {24'd0, s.ctrl}, 0);
    if (s.norm != shadow.norm) ring_write(8'h03, {16'd0, s.norm}, 0);
    for (int n = 0; n < lag_terms; n++)
      if (s.weight[n] != shadow.weight[n] || s.decay[n] != shadow.decay[n])
        ring_write(8'(4 + n), {s.decay[n], s.weight[n]}, 0);
    for (int m = 0; m < 32; m++)
      if (s.blend[m] != shadow.blend[m]) ring_write(8'(8'h20 + m), {23'd0, s.blend[m]}, 0);
  endtask

  // commit; returns the pixel cycle at which the node took the status byte
  task automatic ring_commit(input bit expect_error, input bit killable, output int commit_cycle, output bit ok);
    logic [7:0] rx[7];
    logic [7:0] status;
    status = {6'($urandom), 2'b00};
    ring_packet({2'd2, 6'h2A}, 8'($urandom), $urandom, status, 0, rx, ok);
    commit_cycle = pix_cycle_at(ring_status_time);
    if (!ok) return;
    if (expect_error) begin
      if (rx[6][1:0] !== 2'b10) fail($sformatf("commit: expected error status, seen %b", rx[6][1:0]));
    end else if (rx[6][1:0] !== 2'b01) begin
      fail($sformatf("commit: expected done status, seen %b", rx[6][1:0]));
    end else begin
      commit_t c;
      c.cycle = commit_cycle;
      c.set = shadow;
      c.killable = killable;
      commit_q.push_back(c);
      last_commit_cycle = commit_cycle;
    end
  endtask

  task automatic wait_commit_idle();
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      repeat (8) @(posedge ring_clk);
      read_status(value);
      tries++;
    end while (value[8] && tries < 400);
    if (value[8]) fail("commit_pending never fell");
  endtask

  // JTAG: sequences of TMS and TDI bits, one per rising edge, run by a single process
  logic [127:0] tap_tms_bits;
  logic [127:0] tap_tdi_bits;
  logic [127:0] tap_tdo_bits;
  int tap_length = 0;
  int tap_request_count = 0;
  int tap_reply_count = 0;

  initial begin : tap_service
    forever begin
      @(negedge tck);
      if (tap_request_count == tap_reply_count) continue;
      tap_tdo_bits = 0;
      for (int i = 0; i < tap_length; i++) begin
        if (i > 0) @(negedge tck);
        if (i > 0) tap_tdo_bits[i - 1] = tdo;
        tms = tap_tms_bits[i];
        tdi = tap_tdi_bits[i];
      end
      @(negedge tck);
      tap_tdo_bits[tap_length - 1] = tdo;
      tap_reply_count = tap_request_count;
    end
  end

  // tdo_bits[i] is the value launched by the rising edge that takes tms_bits[i]
  task automatic tap_run(input int length, input logic [127:0] tms_bits, input logic [127:0] tdi_bits,
                         output logic [127:0] tdo_bits);
    tap_length = length;
    tap_tms_bits = tms_bits;
    tap_tdi_bits = tdi_bits;
    tap_request_count++;
    while (tap_reply_count != tap_request_count) @(posedge tck);
    tdo_bits = tap_tdo_bits;
  endtask

  task automatic tap_idle(int n);
    logic [127:0] unused;
    tap_run(n, 0, 0, unused);
  endtask

  // from Run-Test/Idle: select (1 for DR, 2 for IR), capture, shift length bits, update, back to idle
  task automatic tap_scan(input int selects, input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic [127:0] tms_bits;
    logic [127:0] tdi_bits;
    logic [127:0] tdo_bits;
    int n;
    tms_bits = 0;
    tdi_bits = 0;
    n = 0;
    for (int i = 0; i < selects; i++) begin
      tms_bits[n] = 1;
      n++;
    end
    n += 2;
    for (int i = 0; i < length; i++) begin
      tms_bits[n] = (i == length - 1);
      tdi_bits[n] = data_in[i];
      n++;
    end
    tms_bits[n] = 1;
    n += 2;
    tap_run(n, tms_bits, tdi_bits, tdo_bits);
    data_out = 0;
    for (int i = 0; i < length; i++) data_out[i] = tdo_bits[selects + 1 + i];
  endtask

  task automatic tap_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [63:0] out;
    tap_scan(2, 4, {60'd0, instruction}, out);
    captured = out[3:0];
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_scan(1, length, data_in, data_out);
  endtask

  task automatic tap_check_idcode(string where);
    logic [63:0] out;
    logic [3:0] captured;
    tap_dr(40, 64'hA5, out);
    if (out[31:0] !== IDCODE_VALUE) fail($sformatf("%s: IDCODE reads %h", where, out[31:0]));
    if (out[39:32] !== 8'hA5) fail($sformatf("%s: IDCODE register is not 32 bits long", where));
    tap_ir(4'b0001, captured);
    if (captured !== 4'b0101) fail($sformatf("%s: IR capture %b, expected 0101", where, captured));
    tap_dr(32, 0, out);
    if (out[31:0] !== IDCODE_VALUE) fail($sformatf("%s: IDCODE by instruction reads %h", where, out[31:0]));
  endtask

  // scoreboard
  int event_next = 0;
  int cursor = 0;
  bit skip_to_sof = 0;
  int realign_from = 0;
  bit underflow_possible = 0;
  bit wb_lossy = 0;
  bit check_read_timing = 1;
  int identity_pixels = 0;
  int misaligned_frames = 0;
  int identity_frames = 0;
  int lost_lag = 0;
  int lost_filt = 0;
  int max_latency = 0;
  real min_rate = 2.0;
  int frames_checked = 0;
  int frames_with_new_set = 0;
  int last_load_frame = -1;
  int last_load_offset = 0;
  int stale_reads = 0;
  int early_reads = 0;

  task automatic wait_records(int count);
    int waited;
    waited = 0;
    while (rec_log.size() < count && waited < 20000) begin
      @(posedge pix_clk);
      waited++;
    end
    if (rec_log.size() < count) fail($sformatf("state records missing (%0d of %0d)", rec_log.size(), count));
  endtask

  function automatic int next_sof(int from_cycle);
    for (int i = cursor; i < rec_log.size(); i++)
      if (rec_log[i].sof && rec_log[i].cycle >= from_cycle) return i;
    return -1;
  endfunction

  task automatic realign_cursor(int from_cycle);
    int i;
    int waited;
    waited = 0;
    forever begin
      i = cursor;
      while (i < rec_log.size() && !(rec_log[i].sof && rec_log[i].cycle >= from_cycle)) i++;
      if (i < rec_log.size()) break;
      if (waited > 40000) begin
        fail("no record with st_sof after the realignment point");
        break;
      end
      @(posedge pix_clk);
      waited++;
    end
    cursor = i;
    skip_to_sof = 0;
  endtask

  function automatic bit outputs_match(expect_c e, frame_c f, int count, int cut);
    int n;
    if (out_q.size() < count) return 0;
    for (int k = 0; k < count; k++)
      if (out_q[k].data !== e.out[k]) return 0;
    if (wb_lossy) return 1;
    n = f.width * f.height;
    for (int k = 0; k < n && k < lag_q.size() && lag_q[k].cycle < cut; k++)
      if (lag_q[k].value !== e.lag[k]) return 0;
    for (int k = 0; k < n && k < filt_q.size() && filt_q[k].cycle < cut; k++)
      if (filt_q[k].value[15:0] !== e.out[k]) return 0;
    return 1;
  endfunction

  function automatic int observed_before(ref out_beat_t q[$], input int cut, input int limit);
    int n;
    n = 0;
    while (n < q.size() && n < limit && q[n].cycle < cut) n++;
    return n;
  endfunction

  function automatic int wb_before(ref wb_beat_t q[$], input int cut, input int limit);
    int n;
    n = 0;
    while (n < q.size() && n < limit && q[n].cycle < cut) n++;
    return n;
  endfunction

  // settings that a frame starting at cycle s may applied, the first being the one expected
  task automatic settings_candidates(frame_c f, output settings_t first, output settings_t second,
                                     output int count, output int pending);
    int s;
    s = f.start;
    count = 1;
    first = sb_active;
    second = sb_active;
    pending = 0;
    while (commit_q.size() > 0) begin
      commit_t c;
      c = commit_q[0];
      if (c.killable && s >= commit_kill_cycle + KILL_SLACK) begin
        void'(commit_q.pop_front());
        continue;
      end
      if (s >= c.cycle + COMMIT_MUST && (!c.killable || commit_kill_cycle > s + 2)) begin
        first = c.set;
        count = 1;
        pending = 1;
      end else if (s >= c.cycle - 2) begin
        first = c.set;
        second = sb_active;
        count = 2;
        pending = 1;
      end
      break;
    end
  endtask

  task automatic check_wb_field(input frame_c f, ref wb_beat_t q[$], input expect_c e, input bit filtered, input int cut,
                                input int window_low, input int window_high);
    int n;
    int taken;
    string name;
    n = f.width * f.height;
    name = filtered ? "filtered" : "lag";
    taken = 0;
    if (!wb_lossy) begin
      int count;
      count = (cut == NEVER) ? n : wb_before(q, cut, n);
      if (cut == NEVER && q.size() < n)
        fail($sformatf("frame %0d: %0d of %0d %s write-back fields arrived", f.id, q.size(), n, name));
      if (q.size() < count) count = q.size();
      for (int k = 0; k < count; k++) begin
        wb_beat_t b;
        logic [63:0] want;
        b = q.pop_front();
        want = filtered ? {48'd0, e.out[k]} : e.lag[k];
        if (b.sof != (k == 0))
          fail($sformatf("frame %0d %s field %0d: wb_sof %0d", f.id, name, k, b.sof));
        if (b.addr != k)
          fail($sformatf("frame %0d %s field %0d landed at address %0d", f.id, name, k, b.addr));
        if (b.value !== want)
          fail($sformatf("frame %0d %s field of pixel %0d (row %0d col %0d) at cycle %0d: expected %h seen %h",
                         f.id, name, k, k / f.width, k % f.width, b.cycle, want, b.value));
        if (b.addr < n) begin
          if (filtered) begin
            expect_mem[b.addr][111:96] = b.value[15:0];
            filt_write_cycle[b.addr] = b.cycle;
          end else begin
            expect_mem[b.addr][95:32] = b.value;
            lag_write_cycle[b.addr] = b.cycle;
          end
        end
        taken++;
      end
    end else begin
      if (q.size() > 0 && !q[0].sof && q[0].cycle < window_high)
        fail($sformatf("frame %0d: %s field without wb_sof after a loss", f.id, name));
      if (q.size() > 0 && q[0].sof && q[0].cycle >= window_low && q[0].cycle < window_high) begin
        do begin
          wb_beat_t b;
          logic [63:0] want;
          b = q.pop_front();
          if (b.addr >= n) begin
            fail($sformatf("frame %0d %s field at address %0d", f.id, name, b.addr));
          end else begin
            want = filtered ? {48'd0, e.out[b.addr]} : e.lag[b.addr];
            if (b.value !== want)
              fail($sformatf("frame %0d %s field landed at address %0d with the value %h of another pixel (expected %h)",
                             f.id, name, b.addr, b.value, want));
            if (filtered) begin
              expect_mem[b.addr][111:96] = b.value[15:0];
              filt_write_cycle[b.addr] = b.cycle;
            end else begin
              expect_mem[b.addr][95:32] = b.value;
              lag_write_cycle[b.addr] = b.cycle;
            end
          end
          taken++;
        end while (q.size() > 0 && !q[0].sof);
      end
      if (filtered) lost_filt += n - taken;
      else lost_lag += n - taken;
    end
  endtask

  task automatic process_frame(frame_c f);
    int n;
    int cut;
    int n_in;
    int n_out;
    int base;
    int count;
    int pending;
    int chosen;
    settings_t first;
    settings_t second;
    settings_t applied;
    logic [127:0] own[];
    logic [127:0] recs[];
    int rec_index[];
    bit ident[];
    expect_c e;
    expect_c trial;
    bit misaligned;
    bit unaligned;

    n = f.width * f.height;

    // disruptions before this frame
    while (event_next < event_q.size() && event_q[event_next].cycle < f.start) begin
      if (event_q[event_next].kind == EVENT_PIX_RESET) sb_active = reset_settings();
      realign_cursor(event_q[event_next].cycle);
      event_next++;
    end
    cut = NEVER;
    if (event_next < event_q.size() && event_q[event_next].cycle < f.due) cut = event_q[event_next].cycle;

    if (f.kind == IGNORED) return;

    // after a mismatch, a frame whose first pixel does not find the held st_sof record runs on identity records
    unaligned = 0;
    if (skip_to_sof && f.kind == PROCESSED) begin
      int i;
      i = next_sof(realign_from);
      unaligned = (i < 0 || rec_log[i].cycle > f.in_cycle[0] - 5);
    end
    if (skip_to_sof && !unaligned) realign_cursor(realign_from);

    if (f.kind == DROPPED) begin
      wait_records(cursor + n);
      if (!rec_log[cursor].sof) fail($sformatf("dropped frame %0d: its first record has no st_sof", f.id));
      cursor += n;
      return;
    end

    // records of this frame's pixels
    n_in = 0;
    while (!unaligned && n_in < n && f.in_cycle[n_in] < cut) n_in++;
    wait_records(cursor + n_in);
    own = new[n];
    rec_index = new[n];
    ident = new[n];
    misaligned = 0;
    base = cursor;
    for (int p = 0; p < n; p++) begin
      own[p] = IDENTITY;
      rec_index[p] = -1;
      if (p >= n_in || misaligned) begin
        ident[p] = 1;
        continue;
      end
      if (!underflow_possible && rec_log[cursor].sof != (p == 0)) begin
        misaligned = 1;
        ident[p] = 1;
        cursor++;
        skip_to_sof = 1;
        realign_from = f.in_cycle[p];
        continue;
      end
      own[p] = rec_log[cursor].data;
      rec_index[p] = cursor;
      ident[p] = 0;
      cursor++;
    end
    if (misaligned) misaligned_frames++;
    if (unaligned) identity_frames++;

    // settings: the expected set first, then the other one allowed by timing
    settings_candidates(f, first, second, count, pending);
    n_out = (cut == NEVER) ? n : observed_before(out_q, cut, n);
    if (cut == NEVER && out_q.size() < n)
      fail($sformatf("frame %0d: %0d of %0d output pixels arrived", f.id, out_q.size(), n));
    if (n_out > out_q.size()) n_out = out_q.size();

    if (verbose)
      $display("frame %0d start %0d: %0d candidates, commit at %0d, active ctrl %h", f.id, f.start, count,
               commit_q.size() > 0 ? commit_q[0].cycle : -1, sb_active.ctrl);
    chosen = -1;
    e = null;
    for (int i = 0; i < count && chosen < 0; i++) begin
      applied = (i == 0) ? first : second;
      recs = new[n];
      for (int p = 0; p < n; p++) begin
        recs[p] = ident[p] ? IDENTITY : own[p];
        if (underflow_possible && !ident[p] && p < lag_q.size()) begin
          logic [63:0] with_own;
          logic [63:0] with_identity;
          with_own = lag_remove(corrected_input(f.raw[p], own[p], applied), own[p], applied);
          with_identity = lag_remove(corrected_input(f.raw[p], IDENTITY, applied), IDENTITY, applied);
          if (lag_q[p].value !== with_own && lag_q[p].value === with_identity) recs[p] = IDENTITY;
        end
      end
      trial = compute_frame(f, applied, recs);
      if (e == null) e = trial;
      if (outputs_match(trial, f, n_out, cut)) begin
        chosen = i;
        e = trial;
      end
    end
    if (chosen < 0) begin
      chosen = 0;
      applied = first;
      recs = new[n];
      for (int p = 0; p < n; p++) recs[p] = ident[p] ? IDENTITY : own[p];
      e = compute_frame(f, first, recs);
    end else begin
      applied = (chosen == 0) ? first : second;
    end

    // the identity records that underflow explains
    if (underflow_possible) begin
      for (int p = 0; p < n_in; p++) begin
        int late;
        if (rec_index[p] < 0) continue;
        late = rec_log[rec_index[p]].cycle - f.in_cycle[p];
        if (recs[p] === IDENTITY && own[p] !== IDENTITY) begin
          identity_pixels++;
          if (late <= -5)
            fail($sformatf("frame %0d pixel %0d took the identity record although its record was accepted %0d clocks earlier",
                           f.id, p, -late));
        end else if (late > -5) begin
          fail($sformatf("frame %0d pixel %0d used its record although that was accepted only %0d clocks earlier",
                         f.id, p, -late));
        end
      end
    end

    // writes of earlier frames must land before the records that read them
    for (int p = 0; p < n_in; p++) begin
      if (f.width == 1536 || rec_index[p] < 0 || recs[p] === IDENTITY) continue;
      if (filt_write_cycle[p] > rec_log[rec_index[p]].cycle || lag_write_cycle[p] > rec_log[rec_index[p]].cycle)
        early_reads++;
    end
    if (check_read_timing && f.width == 1536) begin
      for (int p = 0; p < n_in; p++) begin
        int read_cycle;
        if (rec_index[p] < 0 || recs[p] === IDENTITY) continue;
        read_cycle = rec_log[rec_index[p]].cycle;
        if (filt_write_cycle[p] > read_cycle || lag_write_cycle[p] > read_cycle) begin
          stale_reads++;
          if (stale_reads < 4)
            fail($sformatf("frame %0d: record of pixel %0d read at cycle %0d before its write-back landed (%0d, %0d)",
                           f.id, p, read_cycle, lag_write_cycle[p], filt_write_cycle[p]));
        end else if (!wb_lossy && filt_write_cycle[p] > 0
                     && read_cycle - filt_write_cycle[p] < (f.height - 3) * f.period - 64) begin
          stale_reads++;
          if (stale_reads < 4)
            fail($sformatf("frame %0d: record of pixel %0d read %0d clocks after its filtered write, below (H-3)P-64",
                           f.id, p, read_cycle - filt_write_cycle[p]));
        end
      end
    end

    // outputs
    begin
      int line_first;
      for (int k = 0; k < n_out; k++) begin
        out_beat_t b;
        int r;
        int c;
        int latency;
        b = out_q.pop_front();
        r = k / f.width;
        c = k % f.width;
        if (b.data !== e.out[k]) begin
          fail($sformatf("frame %0d output pixel %0d (row %0d col %0d) at cycle %0d: expected %h seen %h%s",
                         f.id, k, r, c, b.cycle, e.out[k], b.data, count > 1 ? " (neither settings set matches)" : ""));
        end
        if (b.sof != (k == 0) || b.sol != (c == 0) || b.eol != (c == f.width - 1) || b.eof != (k == n - 1))
          fail($sformatf("frame %0d output pixel %0d: markers sof %0d sol %0d eol %0d eof %0d", f.id, k, b.sof,
                         b.sol, b.eol, b.eof));
        latency = b.cycle - f.in_cycle[k];
        if (latency > max_latency) max_latency = latency;
        if (b.cycle != row_begin(f, r + 2) + c + 28)
          fail($sformatf("frame %0d output pixel %0d: latency %0d clocks, expected %0d", f.id, k, latency,
                         row_begin(f, r + 2) + c + 28 - f.in_cycle[k]));
        if (c == 0) line_first = b.cycle;
        if (c == f.width - 1) begin
          real rate;
          rate = real'(f.width) / real'(b.cycle - line_first + 1);
          if (rate < min_rate) min_rate = rate;
        end
      end
    end

    // write-back fields
    check_wb_field(f, lag_q, e, 0, cut, f.start, f.last_in + 200);
    check_wb_field(f, filt_q, e, 1, cut, f.start + 2 * f.period, f.due);

    if (verbose)
      $display("frame %0d start %0d kind %0d cut %0d outputs %0d candidates %0d chosen %0d ctrl %h", f.id, f.start,
               f.kind, cut, n_out, count, chosen, applied.ctrl);

    // settings bookkeeping
    if (pending && applied == first) begin
      if (first != sb_active || count == 1) begin
        frames_with_new_set++;
        last_load_frame = f.id;
        last_load_offset = f.start - commit_q[0].cycle;
      end
      sb_active = first;
      void'(commit_q.pop_front());
    end
    frames_checked++;
  endtask

  initial begin : scoreboard
    frame_c f;
    forever begin
      @(posedge pix_clk);
      if (sb_q.size() == 0) continue;
      f = sb_q[0];
      if (!f.driven || cycle < f.due) continue;
      process_frame(f);
      void'(sb_q.pop_front());
    end
  end

  task automatic wait_scoreboard();
    int waited;
    waited = 0;
    while (sb_q.size() > 0 && waited < 200000) begin
      @(posedge pix_clk);
      waited++;
    end
    if (sb_q.size() > 0) fail("scoreboard did not drain");
  endtask

  task automatic wait_scoreboard_before(int c);
    int waited;
    waited = 0;
    while (sb_q.size() > 0 && sb_q[0].start < c && waited < 200000) begin
      @(posedge pix_clk);
      waited++;
    end
    if (waited >= 200000) fail("scoreboard did not drain");
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge pix_clk);
  endtask

  task automatic wait_until_cycle(int c);
    while (cycle < c) @(posedge pix_clk);
  endtask

  // stimulus data
  function automatic void fill_random(frame_c f, int low, int high);
    for (int p = 0; p < f.width * f.height; p++) f.raw[p] = 16'($urandom_range(high, low));
  endfunction

  function automatic logic [127:0] random_record(int r, int c);
    logic [127:0] word;
    word = {$urandom, $urandom, $urandom, $urandom};
    word[15:0] = 16'($urandom_range(3000, 0));
    word[31:16] = 16'($urandom_range(16'h6000, 16'h2800));
    if ($urandom_range(15, 0) == 0) word[31:16] = 16'($urandom);
    word[95:32] = {16'($urandom_range(30000, 0)), 16'($urandom_range(30000, 0)),
                   16'($urandom_range(30000, 0)), 16'($urandom_range(30000, 0))};
    word[111:96] = 16'(r * 4096 + $urandom_range(4095, 0));
    word[116:112] = ($urandom_range(3, 0) == 0) ? 5'($urandom_range(31, 1)) : 5'd0;
    return word;
  endfunction

  task automatic set_geometry(int w, int h, int p);
    geo_w = w;
    geo_h = h;
    geo_p = p;
    dram = new[w * h];
    expect_mem = new[w * h];
    lag_write_cycle = new[w * h];
    filt_write_cycle = new[w * h];
    wb_low_history = new[p];
    foreach (wb_low_history[i]) wb_low_history[i] = 0;
    wb_low_count = 0;
    wb_history_pos = 0;
    for (int i = 0; i < w * h; i++) begin
      dram[i] = random_record(i / w, i % w);
      lag_write_cycle[i] = 0;
      filt_write_cycle[i] = 0;
    end
  endtask

  function automatic void snapshot_memory();
    for (int i = 0; i < geo_w * geo_h; i++) expect_mem[i] = dram[i];
  endfunction

  // power-on: every reset asserted together, clocks running
  task automatic power_on();
    // test_mode starts high, so the reset synchronizers are bypassed and
    // every reset net falls when the resets are asserted. The simulator
    // clears a register on that edge, and one on a gated clock would
    // otherwise keep a random start value that silicon clears by the
    // reset's level.
    #(0.5);
    pix_rst_n = 0;
    ring_rst_n = 0;
    trst_n = 0;
    #(0.5);
    test_mode = 0;
    fork
      begin
        repeat (4) @(posedge pix_clk);
        #(1.3);
        pix_rst_n = 1;
      end
      begin
        repeat (4) @(posedge ring_clk);
        #(2.1);
        ring_rst_n = 1;
      end
      begin
        repeat (4) @(posedge tck);
        #(3.7);
        trst_n = 1;
      end
    join
    checks_on = 1;
    ring_checks = 1;
    st_mode = 1;
    shadow = reset_settings();
    sb_active = reset_settings();
    snapshot_memory();
    repeat (12) @(posedge ring_clk);
  endtask

  task automatic read_lag_terms();
    logic [31:0] value;
    bit ok;
    ring_read(8'h00, value, ok);
    if (ok && value !== ID_VALUE) fail($sformatf("ID reads %h", value));
    ring_read(8'h02, value, ok);
    if (ok) begin
      lag_terms = value[15:12];
      $display("LAG_TERMS %0d", lag_terms);
      if (lag_terms < 2 || lag_terms > 4) begin
        fail($sformatf("STATUS LAG_TERMS reads %0d", lag_terms));
        lag_terms = 3;
      end
      if (value[4:0] != 0 || value[8]) fail($sformatf("STATUS after reset reads %h", value));
    end
  endtask

  task automatic configure(settings_t s);
    int commit_cycle;
    bit ok;
    apply_settings(s);
    ring_commit(0, 0, commit_cycle, ok);
  endtask

  // back-to-back frames from a given start; returns the last frame
  task automatic send_frames(int count, int start, int w, int h, int p, int low, int high, output frame_c last);
    int t;
    t = start;
    for (int i = 0; i < count; i++) begin
      frame_c f;
      f = new_frame(w, h, p);
      fill_random(f, low, high);
      send_frame(f, t);
      t += h * p;
      last = f;
    end
  endtask

  task automatic final_checks();
    wait_scoreboard();
    wait_cycles(300);
    if (out_q.size() > 0) fail($sformatf("%0d output pixels that no frame explains, first at cycle %0d", out_q.size(), out_q[0].cycle));
    if (lag_q.size() > 0) fail($sformatf("%0d lag write-back fields that no frame explains", lag_q.size()));
    if (filt_q.size() > 0) fail($sformatf("%0d filtered write-back fields that no frame explains", filt_q.size()));
    for (int i = 0; i < geo_w * geo_h; i++)
      if (dram[i] !== expect_mem[i]) begin
        fail($sformatf("DRAM record %0d is %h, expected %h", i, dram[i], expect_mem[i]));
        break;
      end
  endtask

  task automatic finish_run();
    final_checks();
    $display("frames checked %0d, identity pixels %0d, misaligned frames %0d, lost fields %0d lag %0d filtered",
             frames_checked, identity_pixels, misaligned_frames, lost_lag, lost_filt);
    if (early_reads > 0)
      $display("%0d records of lines shorter than 1536 were taken before the previous frame's write-back landed",
               early_reads);
    if (stale_reads > 0) $display("%0d records of 1536-pixel lines were read too soon after their write-back", stale_reads);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d failures)", errors);
    $finish;
  endtask

  // runs
  task automatic run_workload();
    settings_t s;
    frame_c first;
    frame_c last;
    int t;
    set_geometry(1536, 4, 1872);
    for (int i = 0; i < 1536 * 4; i++) dram[i] = virus_record(i);
    virus_pattern = 1;
    power_on();
    read_lag_terms();
    s = '0;
    s.ctrl = 8'h0F;
    s.norm = 16'h4000;
    s.weight[0] = 16'h2000;
    s.weight[1] = 16'h1000;
    s.weight[2] = 16'h0800;
    s.weight[3] = 16'h0400;
    s.decay[0] = 16'hF000;
    s.decay[1] = 16'hC000;
    s.decay[2] = 16'h8000;
    s.decay[3] = 16'h4000;
    for (int n = lag_terms; n < 4; n++) begin
      s.weight[n] = 0;
      s.decay[n] = 0;
    end
    for (int m = 0; m < 32; m++) s.blend[m] = 9'd256;
    configure(s);
    t = cycle + 40;
    for (int k = 0; k < 2; k++) begin
      frame_c f;
      f = new_frame(1536, 4, 1872);
      for (int p = 0; p < 1536 * 4; p++) f.raw[p] = checker_pixel(p);
      send_frame(f, t);
      t += 4 * 1872;
      if (k == 0) first = f;
      last = f;
    end

    // The window lies in the slot of the first frame's row 3, from the
    // first output of row 1 (2P + 28 after its input) to the last input
    // pixel of row 3. Only there do every unit and both DRAM streams carry
    // a beat in every clock, and line blanking stops all of them.
    begin
      settings_t unfiltered;
      logic [127:0] recs[];
      expect_c e;
      recs = new[1536 * 4];
      foreach (recs[p]) recs[p] = virus_record(p);
      unfiltered = s;
      unfiltered.ctrl[3] = 1'b0;
      e = compute_frame(last, unfiltered, recs);
      virus_cur = e.out;
      virus_first = first.start + 3 * 1872 + 28;
      virus_last = first.start + 3 * 1872 + 1535;
      virus_in_base = 3 * 1536 + 28;
      virus_out_base = 1536;
    end

    wait_scoreboard();
    expect_flags(5'b00000, 5'b11111, "workload");
    final_checks();
    $display("state store lookahead: up to %0d records", max_lookahead);
    virus_check();
    $display("FIGURE pixels_per_clock %0.4f", min_rate);
    $display("FIGURE latency_clocks %0d", max_latency);
    finish_run();
  endtask

  task automatic virus_check();
    int span;
    span = virus_last - virus_first + 1;
    $display("virus window: %0d clocks, cycles %0d to %0d, %0.1f to %0.1f ns", virus_clocks, virus_first, virus_last,
             virus_start_ns, virus_end_ns);
    $display("virus window: pixels in %0d, records %0d, lag fields %0d, filtered fields %0d, pixels out %0d, full updates %0d",
             virus_pixels_in, virus_records_in, virus_lag_fields, virus_filtered_fields, virus_pixels_out,
             virus_full_updates);
    $display("FIGURE virus_start_ns %0.3f", virus_start_ns);
    $display("FIGURE virus_end_ns %0.3f", virus_end_ns);
    if (virus_clocks != span) fail($sformatf("virus window: %0d of %0d clocks sampled", virus_clocks, span));
    if (virus_pixels_in < span)
      fail($sformatf("virus window: %0d of %0d clocks carry a checkerboard pixel", virus_pixels_in, span));
    if (virus_records_in < span)
      fail($sformatf("virus window: %0d of %0d clocks move a record of the inverse pattern", virus_records_in, span));
    if (virus_lag_fields < span || virus_filtered_fields < span)
      fail($sformatf("virus window: %0d lag and %0d filtered fields in %0d clocks", virus_lag_fields,
                     virus_filtered_fields, span));
    if (virus_pixels_out < span || virus_full_updates < span)
      fail($sformatf("virus window: %0d output pixels, %0d of them full updates, in %0d clocks", virus_pixels_out,
                     virus_full_updates, span));
  endtask

  task automatic run_vectors();
    logic [31:0] params[5];
    logic [39:0] words[4096];
    logic [127:0] state_init[MAX_VECTOR_PIXELS];
    logic [127:0] state_final[MAX_VECTOR_PIXELS];
    logic [15:0] pixels[MAX_VECTOR_STREAM];
    int w;
    int h;
    int frames;
    int p;
    int fd;
    int t;
    int state_mismatches;
    string dir;
    state_mismatches = 0;
    dir = "tests/cases/vectors/";
    fd = $fopen({dir, "params.hex"}, "r");
    if (fd == 0) begin
      fail("tests/cases/vectors/params.hex cannot be read");
      finish_run();
    end
    $fclose(fd);
    params = '{0, 0, 0, 0, 0};
    for (int i = 0; i < 4096; i++) words[i] = {8'hFF, 32'd0};
    $readmemh({dir, "params.hex"}, params);
    $readmemh({dir, "settings.hex"}, words);
    w = params[0];
    h = params[1];
    frames = params[2];
    p = params[3];
    if (w < 12 || w > 1536 || w % 3 != 0 || h < 4 || w * h > MAX_VECTOR_PIXELS || frames * w * h > MAX_VECTOR_STREAM
        || p < w + 64) begin
      fail($sformatf("vector parameters out of range: W %0d H %0d F %0d P %0d", w, h, frames, p));
      finish_run();
    end
    $readmemh({dir, "state_init.hex"}, state_init);
    $readmemh({dir, "pixels.hex"}, pixels);
    $readmemh({dir, "expected_out.hex"}, vec_expected_out);
    $readmemh({dir, "expected_state.hex"}, state_final);
    set_geometry(w, h, p);
    for (int i = 0; i < w * h; i++) dram[i] = state_init[i];
    power_on();
    read_lag_terms();
    if (params[4] != lag_terms) fail($sformatf("vectors built for %0d lag terms, block has %0d", params[4], lag_terms));
    for (int i = 0; i < 4096 && words[i][39:32] != 8'hFF; i++) ring_write(words[i][39:32], words[i][31:0], 0);
    begin
      int commit_cycle;
      bit ok;
      ring_commit(0, 0, commit_cycle, ok);
    end
    vectors_run = 1;
    t = cycle + 40;
    for (int k = 0; k < frames; k++) begin
      frame_c f;
      f = new_frame(w, h, p);
      for (int i = 0; i < w * h; i++) f.raw[i] = pixels[k * w * h + i];
      send_frame(f, t);
      t += h * p;
    end
    wait_scoreboard();
    wait_cycles(200);
    if (vec_out_index != frames * w * h)
      fail($sformatf("vectors: %0d output pixels, expected %0d", vec_out_index, frames * w * h));
    $display("state store lookahead: up to %0d records", max_lookahead);
    if (vec_mismatches > 0)
      fail($sformatf("vectors: %0d of %0d output pixels differ from expected_out.hex", vec_mismatches, vec_out_index));
    for (int i = 0; i < w * h; i++)
      if (dram[i] !== state_final[i]) begin
        if (state_mismatches < 3)
          $display("vectors: DRAM record %0d is %h, expected_state.hex has %h", i, dram[i], state_final[i]);
        state_mismatches++;
      end
    if (state_mismatches > 0)
      fail($sformatf("vectors: %0d of %0d DRAM records differ from expected_state.hex", state_mismatches, w * h));
    finish_run();
  endtask

  task automatic run_writeback();
    frame_c last;
    int t;
    set_geometry(1536, 4, 1872);
    power_on();
    read_lag_terms();
    configure(random_settings());

    // within the contract: random stalls plus full 16-clock bursts at the end of lines
    wb_mode = 1;
    wb_percent_low = 2;
    t = cycle + 40;
    send_frames(2, t, 1536, 4, 1872, 0, 65535, last);
    // a full 16-clock burst needs a quiet line period before it
    for (int r = 2; r < 8; r += 3) begin
      int burst;
      burst = t + r * 1872 + 1536 - 24 + $urandom_range(40, 0);
      wait_until_cycle(burst - 1872 - 4);
      wb_mode = 0;
      wait_until_cycle(burst - 4);
      wb_block_start = burst;
      wb_block_end = burst + 16;
      wait_until_cycle(burst + 20);
      wb_block_start = NEVER;
      wb_block_end = NEVER;
      wait_until_cycle(burst + 1872);
      wb_mode = 1;
    end
    wait_scoreboard();
    expect_flags(5'b00000, 5'b11111, "write-back within contract");
    $display("write-back within contract: %0d stalled clocks, no field lost", wb_stall_clocks);

    // beyond the contract: 48 clocks low in the middle of a line
    wb_mode = 0;
    wb_lossy = 1;
    t = frame_end(last);
    if (t <= cycle + 40) t = cycle + 40 + 3 * 1872;
    send_frames(2, t, 1536, 4, 1872, 0, 65535, last);
    wb_block_start = t + 2 * 1872 + 700;
    wb_block_end = wb_block_start + 48;
    wait_scoreboard();
    begin
      logic [31:0] value;
      read_status(value);
      if (lost_lag == 0 && lost_filt == 0) fail("48 clocks of wb_ready low lost no field");
      if (value[1] != (lost_lag > 0)) fail($sformatf("wb_overflow_lag %0d with %0d lag fields lost", value[1], lost_lag));
      if (value[2] != (lost_filt > 0))
        fail($sformatf("wb_overflow_filt %0d with %0d filtered fields lost", value[2], lost_filt));
      if (value[0] || value[3] || value[4]) fail($sformatf("STATUS %h after write-back overflow", value));
    end

    // the stream is whole again on the next frame
    wb_lossy = 0;
    t = frame_end(last) + 3 * 1872;
    send_frames(1, t, 1536, 4, 1872, 0, 65535, last);
    finish_run();
  endtask

  task automatic run_underflow();
    frame_c last;
    frame_c f;
    int t;
    int commit_cycle;
    bit ok;
    set_geometry(1152, 5, 1872);
    power_on();
    read_lag_terms();
    configure(set_x());
    underflow_possible = 1;
    t = cycle + 40;
    f = new_frame(1152, 5, 1872);
    fill_random(f, 0, 65535);
    send_frame(f, t);
    st_block_start = t + 1872;
    st_block_end = t + 3 * 1872;
    send_frames(1, frame_end(f), 1152, 5, 1872, 0, 65535, last);
    wait_scoreboard();
    if (identity_pixels == 0) fail("two line periods without records caused no underflow");
    $display("underflow: %0d pixels took the identity record", identity_pixels);
    expect_flags(5'b00001, 5'b11110, "after underflow");

    // later pixels of the frame kept their own records: the last row is checked above, and a commit clears the flag
    apply_settings(set_y());
    ring_commit(0, 0, commit_cycle, ok);
    t = cycle + 40;
    begin
      int earlier;
      earlier = identity_pixels;
      send_frames(1, t, 1152, 5, 1872, 0, 65535, last);
      wait_scoreboard();
      if (identity_pixels != earlier) fail("identity records after the stream recovered");
    end
    wait_commit_idle();
    expect_flags(5'b00000, 5'b11111, "after the commit that follows an underflow");
    finish_run();
  endtask

  // commits at offsets around frame starts, with frames back to back
  task automatic run_commit();
    int w;
    int h;
    int p;
    int t;
    int next_start;
    int early_loads;
    int late_loads;
    w = 24;
    h = 4;
    p = 90;
    set_geometry(w, h, p);
    power_on();
    read_lag_terms();
    check_read_timing = 0;

    // register access rules
    begin
      logic [31:0] value;
      bit ok;
      logic [7:0] rx[7];
      ring_write(8'h00, 32'h1234_5678, 1);
      ring_write(8'h02, 32'h0000_0001, 1);
      ring_write(8'h04 + lag_terms, 32'h0000_0001, 1);
      ring_write(8'h10, 32'h0000_0001, 1);
      ring_read(8'h11, value, ok);
      ring_write(8'h01, 32'hFFFF_FFFF, 0);
      shadow.ctrl = 8'hFF;
      check_register(8'h01);
      ring_write(8'h3F, 32'hFFFF_FFFF, 0);
      check_register(8'h3F);
      ring_write(8'h03, 32'hFFFF_1234, 0);
      check_register(8'h03);
      ring_packet({2'd1, 6'h15}, 8'h01, 32'h0000_0000, 8'h00, 1, rx, ok);
      if (ok && (rx[6] !== 8'h00 || {rx[2], rx[3], rx[4], rx[5]} !== 32'd0)) fail("packet for another node was changed");
      ring_packet({2'd3, 6'h2A}, 8'h01, 32'h0000_0000, 8'h00, 1, rx, ok);
      if (ok && (rx[6] !== 8'h00 || {rx[2], rx[3], rx[4], rx[5]} !== 32'd0)) fail("packet with opcode none was changed");
      check_register(8'h01);
    end

    // no frame runs yet, so the commit stays pending
    configure(set_x());
    for (int n = 0; n < lag_terms; n++) check_register(8'(4 + n));
    for (int m = 30; m < 32; m++) check_register(8'(8'h20 + m));
    begin
      logic [31:0] value;
      int commit_cycle;
      bit ok;
      read_status(value);
      if (!value[8]) fail("commit_pending low while a commit waits for a frame");
      ring_write(8'h03, 32'h0000_7777, 1);
      ring_write(8'h21, 32'h0000_0001, 1);
      check_register(8'h03);
      check_register(8'h21);
      ring_commit(1, 0, commit_cycle, ok);
    end

    // continuous frames
    next_start = cycle + 40;
    stream_stop = 0;
    fork
      begin
        while (!stream_stop) begin
          frame_c f;
          if (drive_q.size() < 3) begin
            f = new_frame(w, h, p);
            fill_random(f, 0, 65535);
            send_frame(f, next_start);
            next_start += h * p;
          end
          @(posedge pix_clk);
        end
      end
    join_none

    early_loads = 0;
    late_loads = 0;
    for (int j = 0; j < 24; j++) begin
      settings_t target;
      int frame_start;
      int commit_cycle;
      int offset;
      bit ok;
      real target_time;
      target = (sb_active == set_x()) ? set_y() : set_x();
      apply_settings(target);

      // the node takes the status byte at a chosen distance from a frame start
      frame_start = next_start - h * p;
      while (frame_start < cycle + 120) frame_start += h * p;
      offset = -30 + (j * 40) / 23;
      target_time = pix_time_of(frame_start + offset);
      forever begin
        @(negedge ring_clk);
        if ($realtime + RING_PERIOD / 2.0 + 7.0 * RING_PERIOD >= target_time - RING_PERIOD / 2.0) break;
      end
      ring_commit(0, 0, commit_cycle, ok);
      wait_commit_idle();
      wait_scoreboard_before(cycle);
      if (last_load_frame >= 0) begin
        if (last_load_offset < 0) fail($sformatf("commit at cycle %0d loaded on a frame starting before it", commit_cycle));
        if (last_load_offset < 2 * h * p / 3) early_loads++;
        else late_loads++;
        $display("commit %0d: status byte %0d clocks from a frame start, loaded on the frame starting %0d clocks after it",
                 j, offset, last_load_offset);
      end
      last_load_frame = -1;
    end
    if (early_loads == 0 || late_loads == 0)
      fail($sformatf("commit offsets did not straddle a frame start (%0d on the next frame, %0d later)", early_loads,
                     late_loads));
    stream_stop = 1;
    wait_cycles(10);
    while (drive_q.size() > 0) @(posedge pix_clk);
    finish_run();
  endtask

  // ring reset at each cycle of the commit handshake
  task automatic run_ring_reset();
    int w;
    int h;
    int p;
    int last_end;
    w = 12;
    h = 4;
    p = 76;
    set_geometry(w, h, p);
    power_on();
    read_lag_terms();
    check_read_timing = 0;
    configure(set_x());
    last_end = cycle + 40;
    begin
      frame_c f;
      send_frames(1, cycle + 40, w, h, p, 0, 65535, f);
      last_end = frame_end(f);
    end
    wait_scoreboard();

    for (int j = -1; j <= 46; j++) begin
      settings_t target;
      settings_t earlier;
      int commit_cycle;
      int frame_start;
      int reset_cycle;
      bit ok;
      frame_c f;
      earlier = sb_active;
      target = (sb_active == set_x()) ? set_y() : set_x();
      apply_settings(target);
      wait_until_cycle(last_end + 2 * p + 10);
      commit_kill_cycle = NEVER;
      fork
        begin
          ring_commit(0, 1, commit_cycle, ok);
        end
        begin
          real sample_time;
          // header leaves at the next edge; the status byte is taken 7 edges later
          @(negedge ring_clk);
          sample_time = $realtime + RING_PERIOD / 2.0 + 7.0 * RING_PERIOD;
          frame_start = pix_cycle_at(sample_time) + 20;
          f = new_frame(w, h, p);
          fill_random(f, 0, 65535);
          send_frame(f, frame_start);
          #(sample_time - $realtime + j * RING_PERIOD + 13.0);
          ring_rst_n = 0;
          reset_cycle = pix_cycle_at($realtime);
          commit_kill_cycle = reset_cycle;
          ring_flush();
          repeat (4) @(posedge ring_clk);
          #(7.0);
          ring_rst_n = 1;
        end
      join
      if (!ok && j >= 2) fail($sformatf("commit packet lost with the ring reset %0d cycles after its status byte", j));
      if (!ok && j >= 0) begin
        commit_t c;
        c.cycle = commit_cycle;
        c.set = target;
        c.killable = 1;
        commit_q.push_back(c);
      end
      last_end = frame_end(f);

      // the node clears its shadow set once the load is over, then executes packets again
      begin
        logic [31:0] value;
        logic [7:0] rx[7];
        int tries;
        tries = 0;
        do begin
          repeat (2) @(posedge ring_clk);
          ring_packet({2'd0, 6'h2A}, 8'h00, 32'h0BAD_F00D, 8'h00, 0, rx, ok);
          tries++;
          if (ok && rx[6][1:0] == 2'b00 && {rx[2], rx[3], rx[4], rx[5]} !== 32'h0BAD_F00D)
            fail("packet changed while the node is not executing");
        end while (!(ok && rx[6][1:0] == 2'b01) && tries < 200);
        if (tries >= 200) fail("node never executed packets after a ring reset");
        if ({rx[2], rx[3], rx[4], rx[5]} !== ID_VALUE) fail("ID read wrong after ring reset");
      end
      shadow = reset_settings();
      check_register(8'h01);
      check_register(8'h03);
      check_register(8'h04);
      check_register(8'h3F);
      wait_commit_idle();
      wait_scoreboard();
      commit_q.delete();
      $display("ring reset %0d cycles after the status byte: active set %s", j,
               sb_active == target ? "new" : (sb_active == earlier ? "old" : "other"));
      if (sb_active != target && sb_active != earlier) fail("active settings are neither the old nor the new set");
    end

    // a packet that starts in the first ring cycle after the reset ends is never executed
    begin
      logic [7:0] bytes[7];
      int sent_cycle;
      int got;
      bytes = '{{2'd1, 6'h2A}, 8'h01, 8'h00, 8'h00, 8'h00, 8'h55, 8'h00};
      @(negedge ring_clk);
      ring_rst_n = 0;
      ring_flush();
      repeat (4) @(posedge ring_clk);
      #(RING_PERIOD / 4.0);
      ring_rst_n = 1;
      ring_lenient_until = ring_cycle + 8;
      for (int i = 0; i < 7; i++) begin
        ring_tx_t t;
        t.sop = (i == 0);
        t.data = bytes[i];
        t.gap = 0;
        t.status = 0;
        ring_tx_q.push_back(t);
      end
      repeat (20) @(posedge ring_clk);
      got = ring_rx_q.size();
      for (int i = 0; i < got; i++) begin
        if (ring_rx_q[i].data !== bytes[7 - got + i] || ring_rx_q[i].sop != (got == 7 && i == 0))
          fail("bytes sent in the first cycles after a ring reset came back altered");
      end
      $display("packet started in the first cycle after ring reset: %0d of 7 bytes forwarded", got);
      ring_rx_q.delete();
      ring_lenient_until = -1;
      shadow = reset_settings();
      wait_node_ready();
      check_register(8'h01);
    end
    finish_run();
  endtask

  task automatic pix_reset_pulse(int clocks, output int release_cycle);
    event_t ev;
    @(negedge pix_clk);
    pix_rst_n = 0;
    ev.cycle = cycle;
    ev.kind = EVENT_PIX_RESET;
    event_q.push_back(ev);
    repeat (clocks) @(posedge pix_clk);
    #(period_ns / 4.0);
    pix_rst_n = 1;
    release_cycle = cycle + 1;
  endtask

  task automatic run_pix_reset();
    int w;
    int h;
    int p;
    int t;
    int release_cycle;
    int commit_cycle;
    bit ok;
    frame_c f;
    frame_c last;
    w = 384;
    h = 4;
    p = 448;
    set_geometry(w, h, p);
    power_on();
    read_lag_terms();
    check_read_timing = 0;
    configure(set_x());

    // reset in the middle of a line, then a frame in the first cycle after it
    t = cycle + 40;
    send_frames(3, t, w, h, p, 0, 65535, last);
    wait_until_cycle(last.start + p + 200);
    pix_reset_pulse(4, release_cycle);
    f = new_frame(w, h, p);
    fill_random(f, 0, 65535);
    f.kind = IGNORED;
    wait_until_cycle(frame_end(last) - 8);
    @(negedge pix_clk);
    pix_rst_n = 0;
    begin
      event_t ev;
      ev.cycle = cycle;
      ev.kind = EVENT_PIX_RESET;
      event_q.push_back(ev);
    end
    repeat (4) @(posedge pix_clk);
    send_frame(f, cycle + 3);
    #(period_ns / 4.0);
    pix_rst_n = 1;
    send_frames(2, frame_end(f), w, h, p, 0, 65535, last);
    wait_scoreboard();
    expect_flags(5'b00000, 5'b11111, "after pixel reset");
    check_register(8'h01);

    // reset while a load is in progress: the request is served again
    apply_settings(set_y());
    ring_commit(0, 0, commit_cycle, ok);
    t = cycle + 40;
    send_frames(1, t, w, h, p, 0, 65535, last);
    wait_until_cycle(t + p + 50);
    pix_reset_pulse(4 + $urandom_range(5, 0), release_cycle);
    begin
      commit_t c;
      c.cycle = release_cycle;
      c.set = set_y();
      c.killable = 0;
      commit_q.push_back(c);
    end
    send_frames(2, release_cycle + w * h + 400, w, h, p, 0, 65535, last);
    wait_scoreboard();
    wait_commit_idle();

    // reset during blanking with no load pending
    t = cycle + 40;
    send_frames(2, t, w, h, p, 0, 65535, last);
    wait_until_cycle(t + w + 20);
    pix_reset_pulse(6, release_cycle);
    send_frames(1, frame_end(last) + 3 * p, w, h, p, 0, 65535, last);
    wait_scoreboard();

    // reset in mid-line with records held back past the next frame start: the pixels after the
    // reset must not align the block, and the frame whose first pixel finds no record is ignored whole
    configure(set_x());
    t = cycle + 40;
    send_frames(1, t, w, h, p, 0, 65535, last);
    wait_until_cycle(t + 3 * p + 100);
    st_block_start = cycle + 1;
    pix_reset_pulse(4, release_cycle);
    f = new_frame(w, h, p);
    fill_random(f, 0, 65535);
    f.kind = IGNORED;
    send_frame(f, frame_end(last) + p);
    st_block_end = f.start + 10;
    send_frames(1, frame_end(f) + 3 * p, w, h, p, 0, 65535, last);
    wait_scoreboard();
    st_block_start = NEVER;
    st_block_end = NEVER;
    finish_run();
  endtask

  task automatic resets_together(output int pix_release);
    event_t ev;
    @(negedge pix_clk);
    pix_rst_n = 0;
    ring_rst_n = 0;
    trst_n = 0;
    ev.cycle = cycle;
    ev.kind = EVENT_PIX_RESET;
    event_q.push_back(ev);
    ring_flush();
    commit_kill_cycle = cycle;
    for (int i = 0; i < commit_q.size(); i++) begin
      commit_t c;
      c = commit_q[i];
      c.killable = 1;
      commit_q[i] = c;
    end
    fork
      begin
        repeat (4) @(posedge pix_clk);
        #(period_ns / 3.0);
        pix_rst_n = 1;
        pix_release = cycle + 1;
      end
      begin
        repeat (4) @(posedge ring_clk);
        #(RING_PERIOD / 3.0);
        ring_rst_n = 1;
      end
      begin
        repeat (4) @(posedge tck);
        #(TCK_PERIOD / 3.0);
        trst_n = 1;
      end
    join
    shadow = reset_settings();
  endtask

  task automatic wait_node_ready();
    logic [7:0] rx[7];
    bit ok;
    int tries;
    tries = 0;
    do begin
      repeat (2) @(posedge ring_clk);
      ring_packet({2'd0, 6'h2A}, 8'h00, 32'h0BAD_F00D, 8'h00, 0, rx, ok);
      tries++;
    end while (!(ok && rx[6][1:0] == 2'b01) && tries < 200);
    if (tries >= 200) fail("node never executed packets after reset");
  endtask

  task automatic run_resets();
    int w;
    int h;
    int p;
    int t;
    int release_cycle;
    frame_c last;
    w = 48;
    h = 4;
    p = 128;
    set_geometry(w, h, p);
    power_on();
    read_lag_terms();
    check_read_timing = 0;

    // every register at its reset value
    shadow = reset_settings();
    for (int a = 0; a < 2; a++) check_register(8'(a));
    check_register(8'h03);
    for (int n = 0; n < lag_terms; n++) check_register(8'(4 + n));
    for (int m = 0; m < 32; m++) check_register(8'(8'h20 + m));
    tap_idle(2);
    tap_check_idcode("after power-on");
    begin
      logic [3:0] captured;
      logic [63:0] out;
      tap_ir(4'b1000, captured);
      tap_dr(13, 0, out);
      if (out[12:0] !== 13'd0) fail($sformatf("MBIST register after reset reads %h", out[12:0]));
    end

    // reset settings pass the raw pixels
    t = cycle + 40;
    send_frames(1, t, w, h, p, 0, 65535, last);
    wait_scoreboard();

    // all resets together at several cycles of a commit handshake
    for (int j = 0; j < 8; j++) begin
      int offsets[8];
      int commit_cycle;
      bit ok;
      offsets = '{0, 1, 2, 5, 9, 17, 26, 38};
      apply_settings(set_x());
      fork
        ring_commit(0, 0, commit_cycle, ok);
        begin
          @(negedge ring_clk);
          t = pix_cycle_at($realtime + 8.0 * RING_PERIOD) + 10;
          send_frames(1, t, w, h, p, 0, 65535, last);
        end
      join
      repeat (offsets[j]) @(posedge ring_clk);
      #(RING_PERIOD * 0.4);
      resets_together(release_cycle);
      tap_idle(3);
      wait_node_ready();
      check_register(8'h01);
      check_register(8'h03);
      tap_check_idcode($sformatf("resets together %0d", j));
      if (cycle < frame_end(last) + 3 * p) wait_until_cycle(frame_end(last) + 3 * p);
      send_frames(1, cycle + w * h + 300, w, h, p, 0, 65535, last);
      wait_scoreboard();
    end

    // all resets together while a BIST start crosses from tck
    for (int j = 0; j < 4; j++) begin
      logic [3:0] captured;
      logic [63:0] out;
      int delays[4];
      delays = '{0, 1, 3, 9};
      tap_ir(4'b1000, captured);
      tap_dr(13, 1, out);
      repeat (delays[j]) @(posedge tck);
      resets_together(release_cycle);
      tap_idle(3);
      wait_node_ready();
      wait_cycles(6000);
      send_frames(1, cycle + 40, w, h, p, 0, 65535, last);
      wait_scoreboard();
      tap_ir(4'b1000, captured);
      tap_dr(13, 0, out);
      if (out[12:1] !== 12'd0) fail($sformatf("MBIST fail bits %h after resets", out[12:1]));
    end

    // traffic and a commit after all that
    configure(set_y());
    send_frames(2, cycle + 40, w, h, p, 0, 65535, last);
    wait_scoreboard();
    finish_run();
  endtask

  task automatic run_frames();
    int t;
    frame_c f;
    frame_c last;
    frame_c dropped;
    settings_t s;
    set_geometry(1536, 4, 1872);
    power_on();
    read_lag_terms();
    s = random_settings();
    s.ctrl = 8'h9F;
    configure(s);

    // four-row frames back to back: previous values differ on every row
    t = cycle + 40;
    send_frames(2, t, 1536, 4, 1872, 0, 65535, last);

    // a frame off the line grid, between the two slots
    dropped = new_frame(1536, 4, 1872);
    fill_random(dropped, 0, 65535);
    dropped.kind = DROPPED;
    send_frame(dropped, frame_end(last) - 1872 + 1872 + 1872 / 2);
    wait_scoreboard();
    expect_flags(5'b10000, 5'b01111, "after an off-grid frame");

    // st_sof on a record in the middle of the next frame
    t = frame_end(dropped) + 2 * 1872;
    force_sof_pass = st_pass + ((st_index == 0) ? 0 : 1);
    force_sof_index = 1536 + 700;
    send_frames(2, t, 1536, 4, 1872, 0, 65535, last);
    wait_scoreboard();
    if (misaligned_frames != 1) fail($sformatf("%0d misaligned frames, expected 1", misaligned_frames));
    expect_flags(5'b11000, 5'b00111, "after a misplaced st_sof");

    // a record left out of the second of four frames, so that its last pixel takes the third frame's st_sof
    // record: the third frame runs on identity records and the fourth aligns; the load clears the flags
    configure(s);
    t = frame_end(last) + 2 * 1872;
    if (t < cycle + 40) t = cycle + 40;
    leave_out_pass = st_pass + 1;
    leave_out_index = 3000;
    send_frames(4, t, 1536, 4, 1636, 0, 65535, last);
    wait_scoreboard();
    leave_out_pass = -1;
    if (misaligned_frames != 2 || identity_frames != 1)
      fail($sformatf("record left out: %0d misaligned and %0d unaligned frames, expected 2 and 1", misaligned_frames,
                     identity_frames));
    expect_flags(5'b01000, 5'b10111, "after a record left out");

    // st_sof on a record of the last row, when the next frame's st_sof record is already stored
    t = frame_end(last) + 2 * 1636;
    if (t < cycle + 40) t = cycle + 40;
    force_sof_pass = st_pass;
    force_sof_index = 3 * 1536 + 700;
    send_frames(3, t, 1536, 4, 1636, 0, 65535, last);
    wait_scoreboard();
    if (misaligned_frames != 3 || identity_frames != 2)
      fail($sformatf("st_sof in the last row: %0d misaligned and %0d unaligned frames, expected 3 and 2",
                     misaligned_frames, identity_frames));
    expect_flags(5'b01000, 5'b10111, "after st_sof in the last row");
    finish_run();
  endtask

  // polls the MBIST register until done, then checks the fail bits
  task automatic bist_wait_done(string where, output logic [63:0] out);
    int polls;
    polls = 0;
    do begin
      tap_idle(20);
      tap_dr(13, 0, out);
      polls++;
    end while (!out[0] && polls < 400);
    if (!out[0]) fail($sformatf("%s: never reported done", where));
    if (out[12:1] !== 12'd0) fail($sformatf("%s: fail bits %b", where, out[12:1]));
  endtask

  // starts MBIST with the instruction already loaded, waits for done; the halt is taken from the ports
  task automatic bist_in_traffic(string where);
    logic [63:0] out;
    int start_cycle;
    out_break_cycle = NEVER;
    ready_rise_cycle = NEVER;
    ready_seen_low = 0;
    out_line_open = 0;
    break_watch = 1;
    tap_dr(13, 1, out);
    start_cycle = cycle;
    bist_wait_done(where, out);
    break_watch = 0;
    wait_cycles(10);
    if (out_break_cycle == NEVER) begin
      fail($sformatf("%s: outputs did not stop in mid-line", where));
    end else begin
      int halt_clocks;
      int expected_halt;
      halt_clocks = ready_rise_cycle - out_break_cycle;
      $display("%s: outputs stopped %0d clocks after the start, st_ready rose again %0d clocks later", where,
               out_break_cycle - start_cycle, halt_clocks);
      if ($value$plusargs("bist_halt_clocks=%d", expected_halt) && halt_clocks != expected_halt)
        fail($sformatf("%s: halt of %0d clocks from the output stop to st_ready, expected %0d", where, halt_clocks,
                       expected_halt));
    end
  endtask

  task automatic run_bist();
    int t;
    int start_cycle;
    logic [3:0] captured;
    logic [63:0] out;
    frame_c last;
    frame_c dropped;
    int w;
    int h;
    int p;
    w = 384;
    h = 4;
    p = 448;
    set_geometry(w, h, p);
    power_on();
    read_lag_terms();
    check_read_timing = 0;

    // TAP
    tap_idle(2);
    tap_check_idcode("after power-on");
    tap_ir(4'b1111, captured);
    tap_dr(16, 64'hC3A5, out);
    if (out[15:0] !== 16'h874A) fail($sformatf("BYPASS shifted %h, expected 874A", out[15:0]));
    tap_ir(4'b0011, captured);
    tap_dr(16, 64'h5A5A, out);
    if (out[15:0] !== 16'hB4B4) fail($sformatf("unused instruction shifted %h, expected the BYPASS result B4B4", out[15:0]));

    // trst alone in the middle of an instruction shift
    begin
      logic [127:0] unused;
      tap_run(6, 6'b000011, 6'b010000, unused);
      trst_n = 0;
      repeat (4) @(posedge tck);
      #(TCK_PERIOD / 4.0);
      trst_n = 1;
      tap_idle(3);
      tap_check_idcode("after trst_n alone");
    end

    // TMS alone: three ones reach Test-Logic-Reset from Run-Test/Idle, three more must hold it there
    begin
      logic [127:0] unused;
      tap_ir(4'b1111, captured);
      tap_run(7, 7'b0111111, 0, unused);
      tap_check_idcode("after six TMS ones");
    end

    configure(set_x());
    t = cycle + 40;
    send_frames(2, t, w, h, p, 0, 65535, last);
    wait_until_cycle(last.start + (h - 1) * p + w + 1700);

    // MBIST during the flush of the last frame
    tap_ir(4'b1000, captured);
    if (captured !== 4'b0101) fail("IR capture earlier MBIST");
    tap_dr(13, 1, out);
    start_cycle = cycle;
    begin
      event_t ev;
      ev.cycle = start_cycle;
      ev.kind = EVENT_BIST;
      event_q.push_back(ev);
    end
    fork
      begin
        wait_until_cycle(start_cycle + 60);
        repeat (5000) begin
          @(posedge pix_clk);
          if (st_ready || pix_out_valid || wb_valid) begin
            fail("pixel path active during MBIST");
            break;
          end
        end
      end
      begin
        bist_wait_done("MBIST", out);
        $display("MBIST done after about %0d clocks, fail bits %b", cycle - start_cycle, out[12:1]);
      end
    join
    if (cycle < start_cycle + 5200) fail("MBIST finished too early for March C- over 512 words");

    // traffic resumes unaligned: the first frame start with its record waiting is processed
    send_frames(2, cycle + w * h + 200, w, h, p, 0, 65535, last);
    wait_scoreboard();
    expect_flags(5'b00000, 5'b11111, "after MBIST");

    // MBIST in the middle of a line, with pixels in flight towards the line stores
    t = cycle + 40;
    send_frames(2, t, w, h, p, 0, 65535, last);
    tap_ir(4'b1000, captured);
    wait_until_cycle(last.start + 2 * p + 100);
    bist_in_traffic("MBIST in mid-line");
    send_frames(2, cycle + w * h + 200, w, h, p, 0, 65535, last);
    wait_scoreboard();
    expect_flags(5'b00000, 5'b11111, "after MBIST in mid-line");

    // MBIST requested while a load is in flight: the halt waits until every unit has loaded
    apply_settings(set_y());
    begin
      int commit_cycle;
      bit ok;
      ring_commit(0, 0, commit_cycle, ok);
    end
    t = cycle + 40;
    send_frames(1, t, w, h, p, 0, 65535, last);
    tap_ir(4'b1000, captured);
    wait_until_cycle(t + 20);
    bist_in_traffic("MBIST during a load");
    if (out_break_cycle < t + 2 * p + 28) fail("MBIST halted the pixel path before the load reached the blend unit");
    send_frames(2, cycle + w * h + 200, w, h, p, 0, 65535, last);
    wait_scoreboard();
    expect_flags(5'b00000, 5'b11111, "after MBIST during a load");

    // pix_rst_n for 4 cycles, 1,000 cycles into a run and just after a rising edge; the macro model checks
    // the idle clocks around A_BIST_EN
    tap_ir(4'b1000, captured);
    tap_dr(13, 1, out);
    start_cycle = cycle;
    begin
      event_t ev;
      ev.cycle = start_cycle;
      ev.kind = EVENT_BIST;
      event_q.push_back(ev);
    end
    wait_until_cycle(start_cycle + 1000);
    @(posedge pix_clk);
    #(period_ns / 8.0);
    pix_rst_n = 0;
    begin
      event_t ev;
      ev.cycle = cycle;
      ev.kind = EVENT_PIX_RESET;
      event_q.push_back(ev);
    end
    repeat (4) @(posedge pix_clk);
    #(period_ns / 4.0);
    pix_rst_n = 1;
    tap_idle(4);
    tap_dr(13, 0, out);
    if (out[12:0] !== 13'd0) fail($sformatf("MBIST register reads %h after pix_rst_n during a run", out[12:0]));

    // then frames, a whole run and frames again
    send_frames(2, cycle + w * h + 200, w, h, p, 0, 65535, last);
    wait_scoreboard();
    tap_dr(13, 1, out);
    start_cycle = cycle;
    begin
      event_t ev;
      ev.cycle = start_cycle;
      ev.kind = EVENT_BIST;
      event_q.push_back(ev);
    end
    bist_wait_done("MBIST after pix_rst_n", out);
    send_frames(2, cycle + w * h + 200, w, h, p, 0, 65535, last);
    wait_scoreboard();
    expect_flags(5'b00000, 5'b11111, "after pix_rst_n during MBIST");

    // frame_early held across a run
    send_frames(1, cycle + 40, w, h, p, 0, 65535, last);
    dropped = new_frame(w, h, p);
    fill_random(dropped, 0, 65535);
    dropped.kind = DROPPED;
    send_frame(dropped, frame_end(last) + p / 2);
    wait_scoreboard();
    expect_flags(5'b10000, 5'b01111, "after an off-grid frame");
    tap_ir(4'b1000, captured);
    tap_dr(13, 1, out);
    start_cycle = cycle;
    begin
      event_t ev;
      ev.cycle = start_cycle;
      ev.kind = EVENT_BIST;
      event_q.push_back(ev);
    end
    bist_wait_done("MBIST with frame_early set", out);
    expect_flags(5'b10000, 5'b01111, "after MBIST with frame_early set");
    send_frames(2, cycle + w * h + 200, w, h, p, 0, 65535, last);
    wait_scoreboard();
    expect_flags(5'b10000, 5'b01111, "after frames that follow MBIST with frame_early set");
    finish_run();
  endtask

  task automatic run_timing();
    int w;
    int h;
    int p;
    int t;
    frame_c first;
    frame_c lead;
    frame_c long_frame;
    frame_c last;
    w = 12;
    h = 4;
    p = 76;
    set_geometry(w, h, p);
    st_stop_at_pass_end = 1;
    power_on();
    read_lag_terms();
    check_read_timing = 0;
    configure(set_x());

    // the store runs empty after a frame, then each record of the next frame comes exactly 5 clocks before its pixel
    t = cycle + 40;
    send_frames(1, t, w, h, p, 0, 65535, first);
    lead = new_frame(w, h, p);
    fill_random(lead, 0, 65535);
    send_frame(lead, frame_end(first));
    for (int k = 0; k < w * h; k++) st_schedule.push_back(row_begin(lead, k / w) + k % w - 5);
    wait_scoreboard();
    if (rec_log.size() != 2 * w * h) fail($sformatf("%0d records accepted, expected %0d", rec_log.size(), 2 * w * h));
    for (int k = 0; k < w * h && w * h + k < rec_log.size(); k++)
      if (rec_log[w * h + k].cycle != lead.in_cycle[k] - 5) begin
        fail($sformatf("record %0d accepted %0d clocks before its pixel", k, lead.in_cycle[k] - rec_log[w * h + k].cycle));
        break;
      end
    expect_flags(5'b00000, 5'b11111, "after records 5 clocks ahead");

    // the last two lines 30,000 clocks apart: flush lines at P and 2P, and the next frame 3P + 100 clocks after
    // the last line is processed
    st_mode = 1;
    long_frame = new_frame(w, h, 30000);
    long_frame.row_period = p;
    fill_random(long_frame, 0, 65535);
    send_frame(long_frame, cycle + 200);
    send_frames(1, row_begin(long_frame, h - 1) + 3 * 30000 + 100, w, h, p, 0, 65535, last);
    wait_scoreboard();
    expect_flags(5'b00000, 5'b11111, "after a line period of 30,000 clocks");

    // the longest line period, with the next frame in its 2P slot
    long_frame = new_frame(w, h, 131071);
    long_frame.row_period = p;
    fill_random(long_frame, 0, 65535);
    send_frame(long_frame, cycle + 200);
    send_frames(1, row_begin(long_frame, h - 1) + 2 * 131071, w, h, p, 0, 65535, last);
    wait_until_cycle(last.start);
    wait_scoreboard();
    expect_flags(5'b00000, 5'b11111, "after a line period of 131,071 clocks");
    finish_run();
  endtask

  task automatic run_random();
    int w;
    int h;
    int p;
    int t;
    frame_c last;
    w = 3 * $urandom_range(200, 4);
    h = $urandom_range(6, 4);
    p = w + 64 + $urandom_range(300, 0);
    if (p < w * 100 / 85) p = w * 100 / 85;
    set_geometry(w, h, p);
    $display("random: W %0d H %0d P %0d", w, h, p);
    power_on();
    read_lag_terms();
    check_read_timing = 0;
    underflow_possible = 1;
    st_percent = 90;
    wb_mode = 1;
    wb_percent_low = 3;
    configure(random_settings());
    t = cycle + 40;
    for (int k = 0; k < 8; k++) begin
      frame_c f;
      int gap;
      f = new_frame(w, h, p);
      fill_random(f, 0, 65535);
      if (k % 3 == 1) fill_random(f, 1000, 1200);
      send_frame(f, t);
      gap = $urandom_range(3, 0);
      t = frame_end(f) + (gap == 0 ? 0 : (gap == 1 ? p : 2 * p + $urandom_range(p, 0)));
      if (k == 3) begin
        wait_until_cycle(f.start + $urandom_range(h * p, 0));
        apply_settings(random_settings());
        begin
          int commit_cycle;
          bit ok;
          ring_commit(0, 0, commit_cycle, ok);
        end
        if (t < cycle + 40) t = cycle + 40 + 3 * p;
      end
    end
    wait_scoreboard();
    begin
      logic [31:0] value;
      read_status(value);
      if (value[0] != (identity_pixels > 0))
        fail($sformatf("underflow flag %0d with %0d identity pixels", value[0], identity_pixels));
      if (value[4:1] != 0) fail($sformatf("STATUS %h", value));
    end
    finish_run();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    $display("test %s seed %0d pix_clk %0.3f ns", test_name, seed, period_ns);
    if (test_name == "timing") watchdog_ns = 1.0e7;
    fork
      begin
        #(watchdog_ns);
        fail("watchdog expired");
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    case (test_name)
      "workload": run_workload();
      "vectors": run_vectors();
      "writeback": run_writeback();
      "underflow": run_underflow();
      "commit": run_commit();
      "ring_reset": run_ring_reset();
      "pix_reset": run_pix_reset();
      "resets": run_resets();
      "frames": run_frames();
      "bist": run_bist();
      "random": run_random();
      "timing": run_timing();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

endmodule
