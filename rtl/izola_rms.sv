module izola_rms #(
  parameter int NUM_DIRECTIONS = 6
) (
  input  logic        pix_clk,
  input  logic        cfg_clk,
  input  logic        pix_rst_n,
  input  logic        cfg_rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        pix_in_valid,
  input  logic        pix_in_sof,
  input  logic        pix_in_sol,
  input  logic [29:0] pix_in_data,
  output logic        pix_out_valid,
  output logic        pix_out_sof,
  output logic        pix_out_sol,
  output logic [29:0] pix_out_data,
  input  logic [12:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [12:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready
);

  // resets
  logic pix_reset_n;
  logic cfg_reset_n;

  izola_reset_sync u_pix_reset_sync (
    .clk       (pix_clk),
    .rst_n_in  (pix_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (pix_reset_n)
  );

  izola_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (cfg_reset_n)
  );

  // chains are stitched by the flow
  assign scan_out = 8'b0;

  // configuration
  logic        cfg_enable;
  logic        cfg_mode;
  logic [12:0] cfg_line_pixels;
  logic [13:0] cfg_frame_rows;
  logic [13:0] cfg_zone_origin;
  logic [13:0] cfg_zone_width;
  logic [13:0] cfg_zone_height;
  logic [7:0]  cfg_hysteresis;
  logic        cfg_write_toggle;
  logic        gain_request;
  logic        gain_write;
  logic [8:0]  gain_word;
  logic [31:0] gain_write_data;
  logic        gain_acknowledge;
  logic [31:0] gain_read_data;
  logic        gain_written;
  logic        status_wait;
  logic        status_active;
  logic [izola_remosaic_pkg::ERROR_FLAGS-1:0] error_flags;
  logic [15:0] frame_count;

  izola_regs #(
    .NUM_DIRECTIONS (NUM_DIRECTIONS)
  ) u_regs (
    .clk              (cfg_clk),
    .rst_n            (cfg_reset_n),
    .pix_reset_n      (pix_reset_n),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .cfg_enable       (cfg_enable),
    .cfg_mode         (cfg_mode),
    .cfg_line_pixels  (cfg_line_pixels),
    .cfg_frame_rows   (cfg_frame_rows),
    .cfg_zone_origin  (cfg_zone_origin),
    .cfg_zone_width   (cfg_zone_width),
    .cfg_zone_height  (cfg_zone_height),
    .cfg_hysteresis   (cfg_hysteresis),
    .cfg_write_toggle (cfg_write_toggle),
    .gain_request     (gain_request),
    .gain_write       (gain_write),
    .gain_word        (gain_word),
    .gain_write_data  (gain_write_data),
    .gain_acknowledge (gain_acknowledge),
    .gain_read_data   (gain_read_data),
    .status_wait      (status_wait),
    .status_active    (status_active),
    .error_flags      (error_flags),
    .frame_count      (frame_count)
  );

  // input and frame control
  logic        fill_start;
  logic        fill_cancel;
  logic [2:0]  fill_zone_row;
  logic [2:0]  fill_row_phase;
  logic        fill_busy;
  logic        beat_valid;
  logic        beat_sof;
  logic        beat_sol;
  logic        beat_last;
  logic [13:0] beat_row;
  logic [10:0] beat_index;
  logic [3:0]  beat_zone_column;
  logic [29:0] beat_data;
  logic [11:0] frame_line_beats;
  logic        frame_mode;
  logic [7:0]  frame_hysteresis;

  izola_frame_ctrl u_frame_ctrl (
    .clk              (pix_clk),
    .rst_n            (pix_reset_n),
    .pix_in_valid     (pix_in_valid),
    .pix_in_sof       (pix_in_sof),
    .pix_in_sol       (pix_in_sol),
    .pix_in_data      (pix_in_data),
    .cfg_reset_n      (cfg_reset_n),
    .cfg_enable       (cfg_enable),
    .cfg_mode         (cfg_mode),
    .cfg_line_pixels  (cfg_line_pixels),
    .cfg_frame_rows   (cfg_frame_rows),
    .cfg_zone_origin  (cfg_zone_origin),
    .cfg_zone_width   (cfg_zone_width),
    .cfg_zone_height  (cfg_zone_height),
    .cfg_hysteresis   (cfg_hysteresis),
    .cfg_write_toggle (cfg_write_toggle),
    .gain_written     (gain_written),
    .fill_busy        (fill_busy),
    .fill_start       (fill_start),
    .fill_cancel      (fill_cancel),
    .fill_zone_row    (fill_zone_row),
    .fill_row_phase   (fill_row_phase),
    .beat_valid       (beat_valid),
    .beat_sof         (beat_sof),
    .beat_sol         (beat_sol),
    .beat_last        (beat_last),
    .beat_row         (beat_row),
    .beat_index       (beat_index),
    .beat_zone_column (beat_zone_column),
    .beat_data        (beat_data),
    .frame_line_beats (frame_line_beats),
    .frame_mode       (frame_mode),
    .frame_hysteresis (frame_hysteresis),
    .status_wait      (status_wait),
    .status_active    (status_active),
    .error_flags      (error_flags),
    .frame_count      (frame_count)
  );

  // gain table and crosstalk
  logic        cache_load;
  logic [3:0]  cache_column;
  logic [47:0] cache_gains;

  izola_gain_table u_gain_table (
    .clk              (pix_clk),
    .rst_n            (pix_reset_n),
    .scan_en          (scan_en),
    .fill_start       (fill_start),
    .fill_cancel      (fill_cancel),
    .fill_zone_row    (fill_zone_row),
    .fill_row_phase   (fill_row_phase),
    .fill_busy        (fill_busy),
    .cache_load       (cache_load),
    .cache_column     (cache_column),
    .cache_gains      (cache_gains),
    .gain_request     (gain_request),
    .gain_write       (gain_write),
    .gain_word        (gain_word),
    .gain_write_data  (gain_write_data),
    .gain_acknowledge (gain_acknowledge),
    .gain_read_data   (gain_read_data),
    .gain_written     (gain_written)
  );

  logic        xt_valid;
  logic        xt_sof;
  logic        xt_sol;
  logic        xt_last;
  logic [13:0] xt_row;
  logic [10:0] xt_beat;
  logic [29:0] xt_data;

  izola_xtalk u_xtalk (
    .clk              (pix_clk),
    .rst_n            (pix_reset_n),
    .scan_en          (scan_en),
    .cache_load       (cache_load),
    .cache_column     (cache_column),
    .cache_gains      (cache_gains),
    .beat_valid       (beat_valid),
    .beat_sof         (beat_sof),
    .beat_sol         (beat_sol),
    .beat_last        (beat_last),
    .beat_row         (beat_row),
    .beat_index       (beat_index),
    .beat_zone_column (beat_zone_column),
    .beat_data        (beat_data),
    .xt_valid         (xt_valid),
    .xt_sof           (xt_sof),
    .xt_sol           (xt_sol),
    .xt_last          (xt_last),
    .xt_row           (xt_row),
    .xt_beat          (xt_beat),
    .xt_data          (xt_data)
  );

  // line buffer and window
  logic [149:0] lb_rows;

  izola_line_buffer u_line_buffer (
    .clk              (pix_clk),
    .rst_n            (pix_reset_n),
    .scan_en          (scan_en),
    .frame_line_beats (frame_line_beats),
    .xt_valid         (xt_valid),
    .xt_sol           (xt_sol),
    .xt_last          (xt_last),
    .xt_row           (xt_row),
    .xt_beat          (xt_beat),
    .xt_data          (xt_data),
    .lb_rows          (lb_rows)
  );

  logic         win_valid;
  logic         win_sof;
  logic         win_sol;
  logic         win_last;
  logic [13:0]  win_row;
  logic [10:0]  win_beat;
  logic [659:0] win_pix;

  izola_window u_window (
    .clk       (pix_clk),
    .rst_n     (pix_reset_n),
    .scan_en   (scan_en),
    .xt_valid  (xt_valid),
    .xt_sol    (xt_sol),
    .xt_last   (xt_last),
    .xt_row    (xt_row),
    .xt_beat   (xt_beat),
    .xt_data   (xt_data),
    .lb_rows   (lb_rows),
    .win_valid (win_valid),
    .win_sof   (win_sof),
    .win_sol   (win_sol),
    .win_last  (win_last),
    .win_row   (win_row),
    .win_beat  (win_beat),
    .win_pix   (win_pix)
  );

  // binning
  logic        bn_valid;
  logic        bn_sof;
  logic        bn_sol;
  logic [29:0] bn_data;

  izola_binner u_binner (
    .clk        (pix_clk),
    .rst_n      (pix_reset_n),
    .frame_mode (frame_mode),
    .win_valid  (win_valid),
    .win_last   (win_last),
    .win_row    (win_row),
    .win_beat   (win_beat),
    .win_pix    (win_pix),
    .bn_valid   (bn_valid),
    .bn_sof     (bn_sof),
    .bn_sol     (bn_sol),
    .bn_data    (bn_data)
  );

  // remosaic
  logic                          grad_valid;
  logic                          grad_sof;
  logic                          grad_sol;
  logic [3*NUM_DIRECTIONS*12-1:0] grad_score;
  logic [3*NUM_DIRECTIONS-1:0]   grad_best;

  izola_gradient #(
    .NUM_DIRECTIONS (NUM_DIRECTIONS)
  ) u_gradient (
    .clk        (pix_clk),
    .rst_n      (pix_reset_n),
    .frame_mode (frame_mode),
    .win_valid  (win_valid),
    .win_sol    (win_sol),
    .win_row    (win_row),
    .win_beat   (win_beat),
    .win_pix    (win_pix),
    .grad_valid (grad_valid),
    .grad_sof   (grad_sof),
    .grad_sol   (grad_sol),
    .grad_score (grad_score),
    .grad_best  (grad_best)
  );

  logic                        sel_valid;
  logic                        sel_sof;
  logic                        sel_sol;
  logic [3*NUM_DIRECTIONS-1:0] sel_choice;

  izola_direction_select #(
    .NUM_DIRECTIONS (NUM_DIRECTIONS)
  ) u_direction_select (
    .clk              (pix_clk),
    .rst_n            (pix_reset_n),
    .frame_hysteresis (frame_hysteresis),
    .grad_valid       (grad_valid),
    .grad_sof         (grad_sof),
    .grad_sol         (grad_sol),
    .grad_score       (grad_score),
    .grad_best        (grad_best),
    .sel_valid        (sel_valid),
    .sel_sof          (sel_sof),
    .sel_sol          (sel_sol),
    .sel_choice       (sel_choice)
  );

  logic        rm_valid;
  logic        rm_sof;
  logic        rm_sol;
  logic [29:0] rm_data;

  izola_interpolator #(
    .NUM_DIRECTIONS (NUM_DIRECTIONS)
  ) u_interpolator (
    .clk        (pix_clk),
    .rst_n      (pix_reset_n),
    .win_row    (win_row),
    .win_beat   (win_beat),
    .win_pix    (win_pix),
    .sel_valid  (sel_valid),
    .sel_sof    (sel_sof),
    .sel_sol    (sel_sol),
    .sel_choice (sel_choice),
    .rm_valid   (rm_valid),
    .rm_sof     (rm_sof),
    .rm_sol     (rm_sol),
    .rm_data    (rm_data)
  );

  // output register
  izola_output u_output (
    .clk           (pix_clk),
    .rst_n         (pix_reset_n),
    .frame_mode    (frame_mode),
    .rm_valid      (rm_valid),
    .rm_sof        (rm_sof),
    .rm_sol        (rm_sol),
    .rm_data       (rm_data),
    .bn_valid      (bn_valid),
    .bn_sof        (bn_sof),
    .bn_sol        (bn_sol),
    .bn_data       (bn_data),
    .pix_out_valid (pix_out_valid),
    .pix_out_sof   (pix_out_sof),
    .pix_out_sol   (pix_out_sol),
    .pix_out_data  (pix_out_data)
  );

endmodule
