`define GLITCH_CLOCKS {pix_clk, ring_clk, tck}
`define GLITCH_INPUTS {pix_rst_n, pix_in_valid, pix_in_data, pix_in_sof, pix_in_sol, pix_in_eol, pix_in_eof, \
  st_valid, st_data, st_sof, wb_ready, ring_rst_n, ring_in_valid, ring_in_sop, ring_in_data, \
  trst_n, tms, tdi, test_mode, scan_en, scan_in}
`define GLITCH_OUTPUTS {pix_out_valid, pix_out_data, pix_out_sof, pix_out_sol, pix_out_eol, pix_out_eof, \
  st_ready, wb_valid, wb_data, wb_keep, wb_sof}
`define GLITCH_INPUT_BITS 177
`define GLITCH_OUTPUT_BITS 107
