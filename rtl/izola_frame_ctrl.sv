module izola_frame_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_in_valid,
  input  logic        pix_in_sof,
  input  logic        pix_in_sol,
  input  logic [29:0] pix_in_data,
  input  logic        cfg_reset_n,
  input  logic        cfg_enable,
  input  logic        cfg_mode,
  input  logic [12:0] cfg_line_pixels,
  input  logic [13:0] cfg_frame_rows,
  input  logic [13:0] cfg_zone_origin,
  input  logic [13:0] cfg_zone_width,
  input  logic [13:0] cfg_zone_height,
  input  logic [7:0]  cfg_hysteresis,
  input  logic        cfg_write_toggle,
  input  logic        gain_written,
  input  logic        fill_busy,
  output logic        fill_start,
  output logic        fill_cancel,
  output logic [2:0]  fill_zone_row,
  output logic [2:0]  fill_row_phase,
  output logic        beat_valid,
  output logic        beat_sof,
  output logic        beat_sol,
  output logic        beat_last,
  output logic [13:0] beat_row,
  output logic [10:0] beat_index,
  output logic [3:0]  beat_zone_column,
  output logic [29:0] beat_data,
  output logic [11:0] frame_line_beats,
  output logic        frame_mode,
  output logic [7:0]  frame_hysteresis,
  output logic        status_wait,
  output logic        status_active,
  output logic [izola_remosaic_pkg::ERROR_FLAGS-1:0] error_flags,
  output logic [15:0] frame_count
);

  typedef enum logic [1:0] {
    FILL   = 2'd0,
    WAIT   = 2'd1,
    ACTIVE = 2'd2,
    DROP   = 2'd3
  } state_t;

  // input register
  logic        in_valid_q;
  logic        in_sof_q;
  logic        in_sol_q;
  logic [29:0] in_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_sof_q <= 1'b0;
      in_sol_q <= 1'b0;
      in_data_q <= '0;
    end else begin
      in_valid_q <= pix_in_valid;
      in_sof_q <= pix_in_sof;
      in_sol_q <= pix_in_sol;
      in_data_q <= pix_in_data;
    end
  end

  // configuration changes
  logic cfg_ready;
  logic cfg_ready_q;
  logic write_toggle_q;
  logic config_event;

  izola_sync #(.HAS_RESET(izola_remosaic_pkg::CROSSING_RESET)) u_cfg_state_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (cfg_reset_n),
    .data_out(cfg_ready)
  );

  if (izola_remosaic_pkg::CROSSING_RESET) begin : crossing_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_ready_q <= 1'b0;
        write_toggle_q <= 1'b0;
      end else begin
        cfg_ready_q <= cfg_ready;
        write_toggle_q <= cfg_write_toggle;
      end
    end
  end else begin : crossing_free
    always_ff @(posedge clk) begin
      cfg_ready_q <= cfg_ready;
      write_toggle_q <= cfg_write_toggle;
    end
  end

  // a configuration reset clears the registers, so it counts as a write
  assign config_event = (write_toggle_q != cfg_write_toggle) | gain_written | (cfg_ready_q & ~cfg_ready);

  // beat checks
  state_t      state_q;
  logic        pending_q;
  logic        row0_fill_q;
  logic        row0_cached_q;
  logic        row_open_q;
  logic [5:0]  blank_count_q;
  logic [10:0] beat_count_q;
  logic [13:0] row_q;
  logic        snap_enable_q;
  logic [11:0] snap_line_beats_q;
  logic [13:0] snap_last_row_q;
  logic        row0_busy;
  logic        blank_done;
  logic        row_start;
  logic        frame_marker;
  logic        frame_ready;
  logic        sof_early;
  logic        row_short;
  logic        row_long;
  logic        blank_short;
  logic        fault;
  logic        abandon;
  logic        start_frame;
  logic        accept;
  logic        last_beat;
  logic        row_end;
  logic        frame_end;

  // the blanking check also covers the first row of a frame, counted from the last beat of the previous one
  assign row0_busy = pending_q | row0_fill_q;
  assign blank_done = blank_count_q[5];
  assign row_start = in_valid_q & in_sol_q;
  assign frame_marker = row_start & in_sof_q;
  assign frame_ready = (state_q != ACTIVE) & row0_cached_q;

`ifndef IZOLA_REV_BASE
  // a sof on which no frame starts because the snapshot has ENABLE clear
  logic        sof_disabled;
`endif

  always_comb begin
`ifndef IZOLA_REV_BASE
    sof_disabled = 1'b0;
`endif
    sof_early = 1'b0;
    row_short = 1'b0;
    row_long = 1'b0;
    blank_short = 1'b0;
    start_frame = 1'b0;
    accept = 1'b0;
    if (state_q == ACTIVE) begin
      sof_early = frame_marker;
      row_short = row_start & row_open_q;
      row_long = in_valid_q & ~in_sol_q & ~row_open_q;
      blank_short = row_start & ~row_open_q & ~blank_done;
      accept = in_valid_q & ~frame_marker & (in_sol_q ? ~row_open_q & blank_done : row_open_q);
    end else if (frame_ready) begin
      blank_short = frame_marker & snap_enable_q & ~blank_done;
      start_frame = frame_marker & snap_enable_q & blank_done;
`ifndef IZOLA_REV_BASE
      sof_disabled = frame_marker & ~snap_enable_q;
`endif
    end else begin
      sof_early = frame_marker;
    end
  end

  assign fault = sof_early | row_short | row_long | blank_short;
  assign abandon = fault & ((state_q == ACTIVE) | frame_ready);
  assign last_beat = ({1'b0, beat_count_q} + 12'd1) == snap_line_beats_q;
  assign row_end = (accept | start_frame) & last_beat;
  assign frame_end = row_end & (row_q == snap_last_row_q);

  // frame state
  logic start_row0;

  assign start_row0 = pending_q & (state_q != ACTIVE) & ~row0_fill_q & ~fill_busy & ~start_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= FILL;
    end else if (fault) begin
      state_q <= DROP;
    end else if (frame_end) begin
      state_q <= FILL;
    end else if (start_frame) begin
      state_q <= ACTIVE;
    end else if (state_q == WAIT && config_event) begin
      state_q <= FILL;
    end else if (state_q == FILL && !row0_busy && !config_event) begin
      state_q <= WAIT;
    end else if (state_q == DROP && frame_marker && !row0_busy) begin
      state_q <= WAIT;
    end
  end

  // an early sof during a fill leaves that fill to finish, every other fault abandons a frame
  // a frame that starts cancels the fill in progress and the one pending behind it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b1;
    end else if (frame_end || abandon) begin
      pending_q <= 1'b1;
    end else if (start_frame) begin
      pending_q <= 1'b0;
    end else if (config_event && state_q != ACTIVE) begin
      pending_q <= 1'b1;
    end else if (start_row0) begin
      pending_q <= 1'b0;
    end
  end

  // zone column of pixel 0, ZONE_ORIGIN / ZONE_WIDTH clamped to 8
  // it is taken in the cycle the fill starts, because a frame may start one cycle later
  logic [8:1][17:0] width_multiple;
  logic [8:1][13:0] origin_rest;
  logic [8:1]       origin_past;
  logic [3:0]       origin_column;
  logic [13:0]      origin_offset;

  assign width_multiple[1] = {4'd0, cfg_zone_width};
  assign width_multiple[2] = {3'd0, cfg_zone_width, 1'b0};
  assign width_multiple[3] = width_multiple[1] + width_multiple[2];
  assign width_multiple[4] = {2'd0, cfg_zone_width, 2'b0};
  assign width_multiple[5] = width_multiple[1] + width_multiple[4];
  assign width_multiple[6] = {width_multiple[3][16:0], 1'b0};
  assign width_multiple[7] = width_multiple[8] - width_multiple[1];
  assign width_multiple[8] = {1'b0, cfg_zone_width, 3'b0};

  for (genvar k = 1; k <= 8; k++) begin : g_multiple
    logic [17:0] difference;

    assign difference = {4'd0, cfg_zone_origin} - width_multiple[k];
    assign origin_past[k] = ~difference[17];
    assign origin_rest[k] = difference[13:0];
  end

  always_comb begin
    origin_column = '0;
    origin_offset = cfg_zone_origin;
    for (int k = 1; k <= 8; k++) begin
      if (origin_past[k]) begin
        origin_column = 4'(k);
        origin_offset = origin_rest[k];
      end
    end
  end

  // snapshot
  logic        snap_mode_q;
  logic [13:0] snap_zone_width_q;
  logic [13:0] snap_zone_height_q;
  logic [7:0]  snap_hysteresis_q;
  logic [3:0]  start_column_q;
  logic [13:0] start_offset_q;
  logic [11:0] line_beats;

  // exact division by 3, because 3 x 2731 = 1 mod 4096 and LINE_PIXELS is a multiple of 3
  assign line_beats = 12'(cfg_line_pixels * 13'd2731);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_enable_q <= 1'b0;
      snap_mode_q <= 1'b0;
      snap_line_beats_q <= '0;
      snap_last_row_q <= '0;
      snap_zone_width_q <= '0;
      snap_zone_height_q <= '0;
      snap_hysteresis_q <= '0;
    end else if (start_row0) begin
      snap_enable_q <= cfg_enable;
      snap_mode_q <= cfg_mode;
      snap_line_beats_q <= line_beats;
      snap_last_row_q <= cfg_frame_rows - 14'd1;
      snap_zone_width_q <= cfg_zone_width;
      snap_zone_height_q <= cfg_zone_height;
      snap_hysteresis_q <= cfg_hysteresis;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_column_q <= '0;
      start_offset_q <= '0;
    end else if (start_row0) begin
      start_column_q <= origin_column;
      start_offset_q <= origin_offset;
    end
  end

  // row 0 fill in progress, and a complete row 0 set in the cache since the last frame end, abandon or reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row0_fill_q <= 1'b0;
    end else if (start_frame) begin
      row0_fill_q <= 1'b0;
    end else if (start_row0) begin
      row0_fill_q <= 1'b1;
    end else if (!fill_busy) begin
      row0_fill_q <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row0_cached_q <= 1'b0;
    end else if (frame_end || abandon) begin
      row0_cached_q <= 1'b0;
    end else if (row0_fill_q && !fill_busy) begin
      row0_cached_q <= 1'b1;
    end
  end

  // row and zone tracking
  logic [13:0] zone_offset_q;
  logic [3:0]  zone_column_q;
  logic [13:0] row_offset_q;
  logic [2:0]  zone_row_q;
  logic [2:0]  phase_q;
  logic [14:0] zone_offset_next;
  logic [13:0] row_offset_next;
  logic [2:0]  zone_row_next;
  logic [2:0]  phase_next;
  logic        zone_row_step;

  assign zone_offset_next = {1'b0, zone_offset_q} + 15'd6;
  assign row_offset_next = row_offset_q + 14'd1;
  assign zone_row_step = row_offset_next >= snap_zone_height_q;
  assign zone_row_next = (zone_row_step && zone_row_q != 3'd5) ? zone_row_q + 3'd1 : zone_row_q;
  assign phase_next = (phase_q == 3'd5) ? 3'd0 : phase_q + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_open_q <= 1'b0;
      beat_count_q <= '0;
      row_q <= '0;
      zone_column_q <= '0;
      zone_offset_q <= '0;
      zone_row_q <= '0;
      row_offset_q <= '0;
      phase_q <= '0;
    end else if (accept || start_frame) begin
      row_open_q <= ~row_end;
      beat_count_q <= row_end ? 11'd0 : beat_count_q + 11'd1;
      if (row_end) begin
        zone_column_q <= start_column_q;
        zone_offset_q <= start_offset_q;
        row_q <= row_q + 14'd1;
        zone_row_q <= zone_row_next;
        row_offset_q <= zone_row_step ? 14'd0 : row_offset_next;
        phase_q <= phase_next;
      end else if (beat_count_q[0] && zone_column_q != 4'd8) begin
        // zone edges are multiples of 6, so the zone changes only between beat pairs
        if (zone_offset_next >= {1'b0, snap_zone_width_q}) begin
          zone_column_q <= zone_column_q + 4'd1;
          zone_offset_q <= 14'(zone_offset_next - {1'b0, snap_zone_width_q});
        end else begin
          zone_offset_q <= zone_offset_next[13:0];
        end
      end
    end else if (state_q != ACTIVE) begin
      row_open_q <= 1'b0;
      beat_count_q <= '0;
      row_q <= '0;
      zone_column_q <= start_row0 ? origin_column : start_column_q;
      zone_offset_q <= start_row0 ? origin_offset : start_offset_q;
      zone_row_q <= '0;
      row_offset_q <= '0;
      phase_q <= '0;
    end
  end

  // cycles without a beat, saturating at 32
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blank_count_q <= 6'd32;
    end else if (in_valid_q) begin
      blank_count_q <= '0;
    end else if (!blank_done) begin
      blank_count_q <= blank_count_q + 6'd1;
    end
  end

  // gain fills: row 0 at frame boundaries, the next row at every other row end
  logic       fill_start_q;
  logic [2:0] fill_zone_row_q;
  logic [2:0] fill_row_phase_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_start_q <= 1'b0;
      fill_zone_row_q <= '0;
      fill_row_phase_q <= '0;
    end else if (start_row0) begin
      fill_start_q <= 1'b1;
      fill_zone_row_q <= '0;
      fill_row_phase_q <= '0;
    end else if (row_end && !frame_end) begin
      fill_start_q <= 1'b1;
      fill_zone_row_q <= zone_row_next;
      fill_row_phase_q <= phase_next;
    end else begin
      fill_start_q <= 1'b0;
    end
  end

  // values held for the units behind, from the accepted sof to the next
  logic [11:0] frame_line_beats_q;
  logic        frame_mode_q;
  logic [7:0]  frame_hysteresis_q;
  logic [15:0] frame_count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_line_beats_q <= '0;
      frame_mode_q <= 1'b0;
      frame_hysteresis_q <= '0;
      frame_count_q <= '0;
    end else if (start_frame) begin
      frame_line_beats_q <= snap_line_beats_q;
      frame_mode_q <= snap_mode_q;
      frame_hysteresis_q <= snap_hysteresis_q;
      frame_count_q <= frame_count_q + 16'd1;
    end
  end

  // error events held for two cycles, so that one cfg_clk edge samples each
  logic [izola_remosaic_pkg::ERROR_FLAGS-1:0] error_event_q;
  logic [izola_remosaic_pkg::ERROR_FLAGS-1:0] error_hold_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_event_q <= '0;
      error_hold_q <= '0;
    end else begin
`ifdef IZOLA_REV_BASE
      error_event_q <= {blank_short, row_long, row_short, sof_early, fault};
`else
      error_event_q <= {sof_disabled, blank_short, row_long, row_short, sof_early, fault};
`endif
      error_hold_q <= error_event_q;
    end
  end

  assign fill_start = fill_start_q;
  assign fill_cancel = start_frame;
  assign fill_zone_row = fill_zone_row_q;
  assign fill_row_phase = fill_row_phase_q;
  assign beat_valid = accept | start_frame;
  assign beat_sof = start_frame;
  assign beat_sol = (accept | start_frame) & in_sol_q;
  assign beat_last = row_end;
  assign beat_row = row_q;
  assign beat_index = beat_count_q;
  assign beat_zone_column = zone_column_q;
  assign beat_data = in_data_q;
  assign frame_line_beats = frame_line_beats_q;
  assign frame_mode = frame_mode_q;
  assign frame_hysteresis = frame_hysteresis_q;
  assign status_wait = state_q == WAIT;
  assign status_active = state_q == ACTIVE;
  assign error_flags = error_event_q | error_hold_q;
  assign frame_count = frame_count_q;

endmodule
