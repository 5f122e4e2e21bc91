module mozarkite_xic #(
  parameter int LAG_TERMS = 2
) (
  input  logic         pix_clk,
  input  logic         pix_rst_n,
  input  logic         pix_in_valid,
  input  logic [15:0]  pix_in_data,
  input  logic         pix_in_sof,
  input  logic         pix_in_sol,
  input  logic         pix_in_eol,
  input  logic         pix_in_eof,
  output logic         pix_out_valid,
  output logic [15:0]  pix_out_data,
  output logic         pix_out_sof,
  output logic         pix_out_sol,
  output logic         pix_out_eol,
  output logic         pix_out_eof,
  input  logic         st_valid,
  output logic         st_ready,
  input  logic [127:0] st_data,
  input  logic         st_sof,
  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [79:0]  wb_data,
  output logic [1:0]   wb_keep,
  output logic [1:0]   wb_sof,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic         ring_in_sop,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_sop,
  output logic [7:0]   ring_out_data,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // clock roots
  logic pix_clk_root;
  logic ring_clk_root;

  clock_mux u_pix_clk_mux (
    .clk_func (pix_clk),
    .clk_test (tck),
    .test_mode(test_mode),
    .clk_out  (pix_clk_root)
  );

  clock_mux u_ring_clk_mux (
    .clk_func (ring_clk),
    .clk_test (tck),
    .test_mode(test_mode),
    .clk_out  (ring_clk_root)
  );

  // reset synchronizers
  logic pix_reset_n;
  logic ring_reset_n;

  reset_sync u_pix_reset_sync (
    .clk      (pix_clk_root),
    .rst_n_in (pix_rst_n),
    .test_mode(test_mode),
    .rst_n_out(pix_reset_n)
  );

  reset_sync u_ring_reset_sync (
    .clk      (ring_clk_root),
    .rst_n_in (ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_reset_n)
  );

  // scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // configuration
  logic [7:0]   sh_ctrl;
  logic [15:0]  sh_lag_norm;
  logic [63:0]  sh_lag_weight;
  logic [63:0]  sh_lag_decay;
  logic [287:0] sh_blend;
  logic         cfg_req;
  logic         cfg_req_sync;
  logic         cfg_idle;
  logic         cfg_load_start;
  logic         cfg_loaded;
  logic         cfg_ack;
  logic         cfg_busy;
  logic [4:0]   status_flags;

  // status flag pulses
  logic flag_underflow;
  logic flag_misaligned;
  logic flag_frame_early;
  logic flag_overflow_lag;
  logic flag_overflow_filt;

  // bist
  logic         halt;
  logic         bist_done;
  logic [11:0]  bist_fail;
  logic         bist_start;
  logic         bist_load_block;
  logic         input_cfg_idle;
  logic [11:0]  bist_enable;
  logic [11:0]  bist_mem_enable;
  logic [11:0]  bist_write_enable;
  logic [11:0]  bist_read_enable;
  logic [107:0] bist_address;
  logic [63:0]  bist_write_data;
  logic [767:0] sram_read_data;

  // functional memory ports, macro order as in sram_read_data
  logic [11:0]  mem_enable;
  logic [11:0]  mem_write_enable;
  logic [11:0]  mem_read_enable;
  logic [107:0] mem_address;
  logic [767:0] mem_write_data;

  ring_node #(
    .LAG_TERMS(LAG_TERMS)
  ) u_ring_node (
    .clk           (ring_clk_root),
    .rst_n         (ring_reset_n),
    .test_mode     (test_mode),
    .ring_in_valid (ring_in_valid),
    .ring_in_sop   (ring_in_sop),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop  (ring_out_sop),
    .ring_out_data (ring_out_data),
    .cfg_req       (cfg_req),
    .cfg_ack_async (cfg_ack),
    .cfg_busy_async(cfg_busy),
    .status_async  (status_flags),
    .sh_ctrl       (sh_ctrl),
    .sh_lag_norm   (sh_lag_norm),
    .sh_lag_weight (sh_lag_weight),
    .sh_lag_decay  (sh_lag_decay),
    .sh_blend      (sh_blend)
  );

  config_pixel u_config_pixel (
    .clk                  (pix_clk_root),
    .rst_n                (pix_reset_n),
    .cfg_req_async        (cfg_req),
    .cfg_req_sync         (cfg_req_sync),
    .cfg_idle             (cfg_idle),
    .cfg_load_start       (cfg_load_start),
    .cfg_loaded           (cfg_loaded),
    .cfg_ack              (cfg_ack),
    .cfg_busy             (cfg_busy),
    .flag_underflow       (flag_underflow),
    .flag_wb_overflow_lag (flag_overflow_lag),
    .flag_wb_overflow_filt(flag_overflow_filt),
    .flag_misaligned      (flag_misaligned),
    .flag_frame_early     (flag_frame_early),
    .status_flags         (status_flags)
  );

  // a requested BIST run lets a load in flight finish but starts no new one
  assign input_cfg_idle = cfg_idle & ~bist_load_block;

  // stage 1: input register and record read
  logic         s1_valid;
  logic         s1_flush;
  logic         s1_sof;
  logic         s1_sol;
  logic         s1_eol;
  logic         s1_eof;
  logic         s1_load;
  logic [15:0]  s1_raw;
  logic [127:0] s1_record;

  // record handoff between input register and store
  logic         record_take;
  logic         record_first;
  logic         head_first_ok;
  logic         head_next_ok;
  logic [116:0] head_record;

  pixel_input u_pixel_input (
    .clk             (pix_clk_root),
    .rst_n           (pix_reset_n),
    .pix_in_valid    (pix_in_valid),
    .pix_in_data     (pix_in_data),
    .pix_in_sof      (pix_in_sof),
    .pix_in_sol      (pix_in_sol),
    .pix_in_eol      (pix_in_eol),
    .pix_in_eof      (pix_in_eof),
    .cfg_req_sync    (cfg_req_sync),
    .cfg_idle        (input_cfg_idle),
    .cfg_load_start  (cfg_load_start),
    .halt            (halt),
    .flag_frame_early(flag_frame_early),
    .s1_valid        (s1_valid),
    .s1_flush        (s1_flush),
    .s1_sof          (s1_sof),
    .s1_sol          (s1_sol),
    .s1_eol          (s1_eol),
    .s1_eof          (s1_eof),
    .s1_load         (s1_load),
    .s1_raw          (s1_raw),
    .s1_record       (s1_record),
    .record_take     (record_take),
    .record_first    (record_first),
    .head_first_ok   (head_first_ok),
    .head_next_ok    (head_next_ok),
    .head_record     (head_record)
  );

  state_store u_state_store (
    .clk                   (pix_clk_root),
    .rst_n                 (pix_reset_n),
    .halt                  (halt),
    .st_valid              (st_valid),
    .st_ready              (st_ready),
    .st_data               (st_data),
    .st_sof                (st_sof),
    .state_lo_0_mem_enable  (mem_enable[0]),
    .state_lo_0_write_enable(mem_write_enable[0]),
    .state_lo_0_read_enable (mem_read_enable[0]),
    .state_lo_0_address     (mem_address[8:0]),
    .state_lo_0_write_data  (mem_write_data[63:0]),
    .state_lo_0_read_data   (sram_read_data[63:0]),
    .state_lo_1_mem_enable  (mem_enable[1]),
    .state_lo_1_write_enable(mem_write_enable[1]),
    .state_lo_1_read_enable (mem_read_enable[1]),
    .state_lo_1_address     (mem_address[17:9]),
    .state_lo_1_write_data  (mem_write_data[127:64]),
    .state_lo_1_read_data   (sram_read_data[127:64]),
    .state_lo_2_mem_enable  (mem_enable[2]),
    .state_lo_2_write_enable(mem_write_enable[2]),
    .state_lo_2_read_enable (mem_read_enable[2]),
    .state_lo_2_address     (mem_address[26:18]),
    .state_lo_2_write_data  (mem_write_data[191:128]),
    .state_lo_2_read_data   (sram_read_data[191:128]),
    .state_hi_0_mem_enable  (mem_enable[3]),
    .state_hi_0_write_enable(mem_write_enable[3]),
    .state_hi_0_read_enable (mem_read_enable[3]),
    .state_hi_0_address     (mem_address[35:27]),
    .state_hi_0_write_data  (mem_write_data[255:192]),
    .state_hi_0_read_data   (sram_read_data[255:192]),
    .state_hi_1_mem_enable  (mem_enable[4]),
    .state_hi_1_write_enable(mem_write_enable[4]),
    .state_hi_1_read_enable (mem_read_enable[4]),
    .state_hi_1_address     (mem_address[44:36]),
    .state_hi_1_write_data  (mem_write_data[319:256]),
    .state_hi_1_read_data   (sram_read_data[319:256]),
    .state_hi_2_mem_enable  (mem_enable[5]),
    .state_hi_2_write_enable(mem_write_enable[5]),
    .state_hi_2_read_enable (mem_read_enable[5]),
    .state_hi_2_address     (mem_address[53:45]),
    .state_hi_2_write_data  (mem_write_data[383:320]),
    .state_hi_2_read_data   (sram_read_data[383:320]),
    .flag_underflow        (flag_underflow),
    .flag_misaligned       (flag_misaligned),
    .record_take           (record_take),
    .record_first          (record_first),
    .head_first_ok         (head_first_ok),
    .head_next_ok          (head_next_ok),
    .head_record           (head_record)
  );

  // stage 2: offset and gain
  logic         s2_valid;
  logic         s2_flush;
  logic         s2_sof;
  logic         s2_sol;
  logic         s2_eol;
  logic         s2_eof;
  logic         s2_load;
  logic [15:0]  s2_pixel;
  logic [63:0]  s2_lag_states;
  logic [15:0]  s2_prev;
  logic [4:0]   s2_code;

  offset_gain u_offset_gain (
    .clk          (pix_clk_root),
    .rst_n        (pix_reset_n),
    .s1_valid     (s1_valid),
    .s1_flush     (s1_flush),
    .s1_sof       (s1_sof),
    .s1_sol       (s1_sol),
    .s1_eol       (s1_eol),
    .s1_eof       (s1_eof),
    .s1_load      (s1_load),
    .s1_raw       (s1_raw),
    .s1_record    (s1_record),
    .sh_ctrl      (sh_ctrl),
    .s2_valid     (s2_valid),
    .s2_flush     (s2_flush),
    .s2_sof       (s2_sof),
    .s2_sol       (s2_sol),
    .s2_eol       (s2_eol),
    .s2_eof       (s2_eof),
    .s2_load      (s2_load),
    .s2_pixel     (s2_pixel),
    .s2_lag_states(s2_lag_states),
    .s2_prev      (s2_prev),
    .s2_code      (s2_code)
  );

  // stage 3: lag removal
  logic         s3_valid;
  logic         s3_flush;
  logic         s3_sof;
  logic         s3_sol;
  logic         s3_eol;
  logic         s3_eof;
  logic         s3_load;
  logic [15:0]  s3_pixel;
  logic [15:0]  s3_prev;
  logic [4:0]   s3_code;
  logic         lag_valid;
  logic         lag_sof;
  logic [63:0]  lag_states;

  lag_removal #(
    .LAG_TERMS(LAG_TERMS)
  ) u_lag_removal (
    .clk          (pix_clk_root),
    .rst_n        (pix_reset_n),
    .test_mode    (test_mode),
    .s2_valid     (s2_valid),
    .s2_flush     (s2_flush),
    .s2_sof       (s2_sof),
    .s2_sol       (s2_sol),
    .s2_eol       (s2_eol),
    .s2_eof       (s2_eof),
    .s2_load      (s2_load),
    .s2_pixel     (s2_pixel),
    .s2_lag_states(s2_lag_states),
    .s2_prev      (s2_prev),
    .s2_code      (s2_code),
    .sh_ctrl      (sh_ctrl),
    .sh_lag_norm  (sh_lag_norm),
    .sh_lag_weight(sh_lag_weight),
    .sh_lag_decay (sh_lag_decay),
    .s3_valid     (s3_valid),
    .s3_flush     (s3_flush),
    .s3_sof       (s3_sof),
    .s3_sol       (s3_sol),
    .s3_eol       (s3_eol),
    .s3_eof       (s3_eof),
    .s3_load      (s3_load),
    .s3_pixel     (s3_pixel),
    .s3_prev      (s3_prev),
    .s3_code      (s3_code),
    .lag_valid    (lag_valid),
    .lag_sof      (lag_sof),
    .lag_states   (lag_states)
  );

  // stage 4: defect interpolation
  logic         s4_valid;
  logic         s4_flush;
  logic         s4_sof;
  logic         s4_sol;
  logic         s4_eol;
  logic         s4_eof;
  logic         s4_load;
  logic [15:0]  s4_pixel;

  defect_interp u_defect_interp (
    .clk                (pix_clk_root),
    .rst_n              (pix_reset_n),
    .halt               (halt),
    .s3_valid           (s3_valid),
    .s3_flush           (s3_flush),
    .s3_sof             (s3_sof),
    .s3_sol             (s3_sol),
    .s3_eol             (s3_eol),
    .s3_eof             (s3_eof),
    .s3_load            (s3_load),
    .s3_pixel           (s3_pixel),
    .s3_code            (s3_code),
    .sh_ctrl            (sh_ctrl),
    .line_0_mem_enable  (mem_enable[6]),
    .line_0_write_enable(mem_write_enable[6]),
    .line_0_read_enable (mem_read_enable[6]),
    .line_0_address     (mem_address[62:54]),
    .line_0_write_data  (mem_write_data[447:384]),
    .line_0_read_data   (sram_read_data[447:384]),
    .line_1_mem_enable  (mem_enable[7]),
    .line_1_write_enable(mem_write_enable[7]),
    .line_1_read_enable (mem_read_enable[7]),
    .line_1_address     (mem_address[71:63]),
    .line_1_write_data  (mem_write_data[511:448]),
    .line_1_read_data   (sram_read_data[511:448]),
    .s4_valid           (s4_valid),
    .s4_flush           (s4_flush),
    .s4_sof             (s4_sof),
    .s4_sol             (s4_sol),
    .s4_eol             (s4_eol),
    .s4_eof             (s4_eof),
    .s4_load            (s4_load),
    .s4_pixel           (s4_pixel)
  );

  // stage 5: motion detection
  logic         s5_valid;
  logic         s5_flush;
  logic         s5_sof;
  logic         s5_sol;
  logic         s5_eol;
  logic         s5_eof;
  logic         s5_load;
  logic [15:0]  s5_cur;
  logic [15:0]  s5_prev;
  logic [4:0]   s5_index;

  motion_detect u_motion_detect (
    .clk                  (pix_clk_root),
    .rst_n                (pix_reset_n),
    .halt                 (halt),
    .s3_valid             (s3_valid),
    .s3_flush             (s3_flush),
    .s3_sof               (s3_sof),
    .s3_sol               (s3_sol),
    .s3_eol               (s3_eol),
    .s3_eof               (s3_eof),
    .s3_prev              (s3_prev),
    .s4_valid             (s4_valid),
    .s4_flush             (s4_flush),
    .s4_sof               (s4_sof),
    .s4_sol               (s4_sol),
    .s4_eol               (s4_eol),
    .s4_eof               (s4_eof),
    .s4_load              (s4_load),
    .s4_pixel             (s4_pixel),
    .sh_ctrl              (sh_ctrl),
    .motion_0_mem_enable  (mem_enable[8]),
    .motion_0_write_enable(mem_write_enable[8]),
    .motion_0_read_enable (mem_read_enable[8]),
    .motion_0_address     (mem_address[80:72]),
    .motion_0_write_data  (mem_write_data[575:512]),
    .motion_0_read_data   (sram_read_data[575:512]),
    .motion_1_mem_enable  (mem_enable[9]),
    .motion_1_write_enable(mem_write_enable[9]),
    .motion_1_read_enable (mem_read_enable[9]),
    .motion_1_address     (mem_address[89:81]),
    .motion_1_write_data  (mem_write_data[639:576]),
    .motion_1_read_data   (sram_read_data[639:576]),
    .motion_2_mem_enable  (mem_enable[10]),
    .motion_2_write_enable(mem_write_enable[10]),
    .motion_2_read_enable (mem_read_enable[10]),
    .motion_2_address     (mem_address[98:90]),
    .motion_2_write_data  (mem_write_data[703:640]),
    .motion_2_read_data   (sram_read_data[703:640]),
    .motion_3_mem_enable  (mem_enable[11]),
    .motion_3_write_enable(mem_write_enable[11]),
    .motion_3_read_enable (mem_read_enable[11]),
    .motion_3_address     (mem_address[107:99]),
    .motion_3_write_data  (mem_write_data[767:704]),
    .motion_3_read_data   (sram_read_data[767:704]),
    .s5_valid             (s5_valid),
    .s5_flush             (s5_flush),
    .s5_sof               (s5_sof),
    .s5_sol               (s5_sol),
    .s5_eol               (s5_eol),
    .s5_eof               (s5_eof),
    .s5_load              (s5_load),
    .s5_cur               (s5_cur),
    .s5_prev              (s5_prev),
    .s5_index             (s5_index)
  );

  // stage 6: blend
  logic         s6_valid;
  logic         s6_flush;
  logic         s6_sof;
  logic         s6_sol;
  logic         s6_eol;
  logic         s6_eof;
  logic [15:0]  s6_pixel;
  logic         filt_valid;
  logic         filt_sof;
  logic [15:0]  filt_pixel;

  blend u_blend (
    .clk        (pix_clk_root),
    .rst_n      (pix_reset_n),
    .test_mode  (test_mode),
    .s5_valid   (s5_valid),
    .s5_flush   (s5_flush),
    .s5_sof     (s5_sof),
    .s5_sol     (s5_sol),
    .s5_eol     (s5_eol),
    .s5_eof     (s5_eof),
    .s5_load    (s5_load),
    .s5_cur     (s5_cur),
    .s5_prev    (s5_prev),
    .s5_index   (s5_index),
    .sh_ctrl    (sh_ctrl),
    .sh_blend   (sh_blend),
    .s6_valid   (s6_valid),
    .s6_flush   (s6_flush),
    .s6_sof     (s6_sof),
    .s6_sol     (s6_sol),
    .s6_eol     (s6_eol),
    .s6_eof     (s6_eof),
    .s6_pixel   (s6_pixel),
    .cfg_loaded (cfg_loaded),
    .filt_valid (filt_valid),
    .filt_sof   (filt_sof),
    .filt_pixel (filt_pixel)
  );

  // stage 7: output register
  pixel_output u_pixel_output (
    .clk          (pix_clk_root),
    .rst_n        (pix_reset_n),
    .s6_valid     (s6_valid),
    .s6_flush     (s6_flush),
    .s6_sof       (s6_sof),
    .s6_sol       (s6_sol),
    .s6_eol       (s6_eol),
    .s6_eof       (s6_eof),
    .s6_pixel     (s6_pixel),
    .pix_out_valid(pix_out_valid),
    .pix_out_data (pix_out_data),
    .pix_out_sof  (pix_out_sof),
    .pix_out_sol  (pix_out_sol),
    .pix_out_eol  (pix_out_eol),
    .pix_out_eof  (pix_out_eof)
  );

  writeback u_writeback (
    .clk               (pix_clk_root),
    .rst_n             (pix_reset_n),
    .halt              (halt),
    .lag_valid         (lag_valid),
    .lag_sof           (lag_sof),
    .lag_states        (lag_states),
    .filt_valid        (filt_valid),
    .filt_sof          (filt_sof),
    .filt_pixel        (filt_pixel),
    .wb_valid          (wb_valid),
    .wb_data           (wb_data),
    .wb_keep           (wb_keep),
    .wb_sof            (wb_sof),
    .wb_ready          (wb_ready),
    .flag_overflow_lag (flag_overflow_lag),
    .flag_overflow_filt(flag_overflow_filt)
  );

  // test access, reset directly by trst_n as in IEEE 1149.1
  tap_ctrl u_tap_ctrl (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .bist_done_async  (bist_done),
    .bist_fail_async  (bist_fail),
    .bist_start       (bist_start)
  );

  mbist u_mbist (
    .clk                    (pix_clk_root),
    .rst_n                  (pix_reset_n),
    .test_mode              (test_mode),
    .bist_start_async       (bist_start),
    .cfg_idle               (cfg_idle),
    .load_block             (bist_load_block),
    .halt                   (halt),
    .done                   (bist_done),
    .fail                   (bist_fail),
    .bist_enable            (bist_enable),
    .bist_mem_enable        (bist_mem_enable),
    .bist_write_enable      (bist_write_enable),
    .bist_read_enable       (bist_read_enable),
    .bist_address           (bist_address),
    .bist_write_data        (bist_write_data),
    .read_data              (sram_read_data)
  );

  // macros, with the functional enables held off while BIST owns them
  logic [11:0] macro_mem_enable;

  assign macro_mem_enable = mem_enable & ~{12{halt}};

  sram_512x64 u_state_lo_0 (
    .clk              (pix_clk_root),
    .mem_enable       (macro_mem_enable[0]),
    .write_enable     (mem_write_enable[0]),
    .read_enable      (mem_read_enable[0]),
    .address          (mem_address[8:0]),
    .write_data       (mem_write_data[63:0]),
    .read_data        (sram_read_data[63:0]),
    .bist_enable      (bist_enable[0]),
    .bist_mem_enable  (bist_mem_enable[0]),
    .bist_write_enable(bist_write_enable[0]),
    .bist_read_enable (bist_read_enable[0]),
    .bist_address     (bist_address[8:0]),
    .bist_write_data  (bist_write_data)
  );

  sram_512x64 u_state_lo_1 (
    .clk              (pix_clk_root),
    .mem_enable       (macro_mem_enable[1]),
    .write_enable     (mem_write_enable[1]),
    .read_enable      (mem_read_enable[1]),
    .address          (mem_address[17:9]),
    .write_data       (mem_write_data[127:64]),
    .read_data        (sram_read_data[127:64]),
    .bist_enable      (bist_enable[1]),
    .bist_mem_enable  (bist_mem_enable[1]),
    .bist_write_enable(bist_write_enable[1]),
    .bist_read_enable (bist_read_enable[1]),
    .bist_address     (bist_address[17:9]),
    .bist_write_data  (bist_write_data)
  );

  sram_512x64 u_state_lo_2 (
    .clk              (pix_clk_root),
    .mem_enable       (macro_mem_enable[2]),
    .write_enable     (mem_write_enable[2]),
    .read_enable      (mem_read_enable[2]),
    .address          (mem_address[26:18]),
    .write_data       (mem_write_data[191:128]),
    .read_data        (sram_read_data[191:128]),
    .bist_enable      (bist_enable[2]),
    .bist_mem_enable  (bist_mem_enable[2]),
    .bist_write_enable(bist_write_enable[2]),
    .bist_read_enable (bist_read_enable[2]),
    .bist_address     (bist_address[26:18]),
    .bist_write_data  (bist_write_data)
  );

  sram_512x64 u_state_hi_0 (
    .clk              (pix_clk_root),
    .mem_enable       (macro_mem_enable[3]),
    .write_enable     (mem_write_enable[3]),
    .read_enable      (mem_read_enable[3]),
    .address          (mem_address[35:27]),
    .write_data       (mem_write_data[255:192]),
    .read_data        (sram_read_data[255:192]),
    .bist_enable      (bist_enable[3]),
    .bist_mem_enable  (bist_mem_enable[3]),
    .bist_write_enable(bist_write_enable[3]),
    .bist_read_enable (bist_read_enable[3]),
    .bist_address     (bist_address[35:27]),
    .bist_write_data  (bist_write_data)
  );

  sram_512x64 u_state_hi_1 (
    .clk              (pix_clk_root),
    .mem_enable       (macro_mem_enable[4]),
    .write_enable     (mem_write_enable[4]),
    .read_enable      (mem_read_enable[4]),
    .address          (mem_address[44:36]),
    .write_data       (mem_write_data[319:256]),
    .read_data        (sram_read_data[319:256]),
    .bist_enable      (bist_enable[4]),
    .bist_mem_enable  (bist_mem_enable[4]),
    .bist_write_enable(bist_write_enable[4]),
    .bist_read_enable (bist_read_enable[4]),
    .bist_address     (bist_address[44:36]),
    .bist_write_data  (bist_write_data)
  );

  sram_512x64 u_state_hi_2 (
    .clk              (pix_clk_root),
    .mem_enable       (macro_mem_enable[5]),
    .write_enable     (mem_write_enable[5]),
    .read_enable      (mem_read_enable[5]),
    .address          (mem_address[53:45]),
    .write_data       (mem_write_data[383:320]),
    .read_data        (sram_read_data[383:320]),
    .bist_enable      (bist_enable[5]),
    .bist_mem_enable  (bist_mem_enable[5]),
    .bist_write_enable(bist_write_enable[5]),
    .bist_read_enable (bist_read_enable[5]),
    .bist_address     (bist_address[53:45]),
    .bist_write_data  (bist_write_data)
  );

  sram_512x64 u_line_0 (
    .clk              (pix_clk_root),
    .mem_enable       (macro_mem_enable[6]),
    .write_enable     (mem_write_enable[6]),
    .read_enable      (mem_read_enable[6]),
    .address          (mem_address[62:54]),
    .write_data       (mem_write_data[447:384]),
    .read_data        (sram_read_data[447:384]),
    .bist_enable      (bist_enable[6]),
    .bist_mem_enable  (bist_mem_enable[6]),
    .bist_write_enable(bist_write_enable[6]),
    .bist_read_enable (bist_read_enable[6]),
    .bist_address     (bist_address[62:54]),
    .bist_write_data  (bist_write_data)
  );

  sram_512x64 u_line_1 (
    .clk              (pix_clk_root),
    .mem_enable       (macro_mem_enable[7]),
    .write_enable     (mem_write_enable[7]),
    .read_enable      (mem_read_enable[7]),
    .address          (mem_address[71:63]),
    .write_data       (mem_write_data[511:448]),
    .read_data        (sram_read_data[511:448]),
    .bist_enable      (bist_enable[7]),
    .bist_mem_enable  (bist_mem_enable[7]),
    .bist_write_enable(bist_write_enable[7]),
    .bist_read_enable (bist_read_enable[7]),
    .bist_address     (bist_address[71:63]),
    .bist_write_data  (bist_write_data)
  );

  sram_512x64 u_motion_0 (
    .clk              (pix_clk_root),
    .mem_enable       (macro_mem_enable[8]),
    .write_enable     (mem_write_enable[8]),
    .read_enable      (mem_read_enable[8]),
    .address          (mem_address[80:72]),
    .write_data       (mem_write_data[575:512]),
    .read_data        (sram_read_data[575:512]),
    .bist_enable      (bist_enable[8]),
    .bist_mem_enable  (bist_mem_enable[8]),
    .bist_write_enable(bist_write_enable[8]),
    .bist_read_enable (bist_read_enable[8]),
    .bist_address     (bist_address[80:72]),
    .bist_write_data  (bist_write_data)
  );

  sram_512x64 u_motion_1 (
    .clk              (pix_clk_root),
    .mem_enable       (macro_mem_enable[9]),
    .write_enable     (mem_write_enable[9]),
    .read_enable      (mem_read_enable[9]),
    .address          (mem_address[89:81]),
    .write_data       (mem_write_data[639:576]),
    .read_data        (sram_read_data[639:576]),
    .bist_enable      (bist_enable[9]),
    .bist_mem_enable  (bist_mem_enable[9]),
    .bist_write_enable(bist_write_enable[9]),
    .bist_read_enable (bist_read_enable[9]),
    .bist_address     (bist_address[89:81]),
    .bist_write_data  (bist_write_data)
  );

  sram_512x64 u_motion_2 (
    .clk              (pix_clk_root),
    .mem_enable       (macro_mem_enable[10]),
    .write_enable     (mem_write_enable[10]),
    .read_enable      (mem_read_enable[10]),
    .address          (mem_address[98:90]),
    .write_data       (mem_write_data[703:640]),
    .read_data        (sram_read_data[703:640]),
    .bist_enable      (bist_enable[10]),
    .bist_mem_enable  (bist_mem_enable[10]),
    .bist_write_enable(bist_write_enable[10]),
    .bist_read_enable (bist_read_enable[10]),
    .bist_address     (bist_address[98:90]),
    .bist_write_data  (bist_write_data)
  );

  sram_512x64 u_motion_3 (
    .clk              (pix_clk_root),
    .mem_enable       (macro_mem_enable[11]),
    .write_enable     (mem_write_enable[11]),
    .read_enable      (mem_read_enable[11]),
    .address          (mem_address[107:99]),
    .write_data       (mem_write_data[767:704]),
    .read_data        (sram_read_data[767:704]),
    .bist_enable      (bist_enable[11]),
    .bist_mem_enable  (bist_mem_enable[11]),
    .bist_write_enable(bist_write_enable[11]),
    .bist_read_enable (bist_read_enable[11]),
    .bist_address     (bist_address[107:99]),
    .bist_write_data  (bist_write_data)
  );

endmodule
