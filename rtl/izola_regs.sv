module izola_regs #(
  parameter int NUM_DIRECTIONS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_reset_n,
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
  input  logic        s_axi_rready,
  output logic        cfg_enable,
  output logic        cfg_mode,
  output logic [12:0] cfg_line_pixels,
  output logic [13:0] cfg_frame_rows,
  output logic [13:0] cfg_zone_origin,
  output logic [13:0] cfg_zone_width,
  output logic [13:0] cfg_zone_height,
  output logic [7:0]  cfg_hysteresis,
  output logic        cfg_write_toggle,
  output logic        gain_request,
  output logic        gain_write,
  output logic [8:0]  gain_word,
  output logic [31:0] gain_write_data,
  input  logic        gain_acknowledge,
  input  logic [31:0] gain_read_data,
  input  logic        status_wait,
  input  logic        status_active,
  input  logic [izola_remosaic_pkg::ERROR_FLAGS-1:0] error_flags,
  input  logic [15:0] frame_count
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  typedef enum logic [2:0] {
    IDLE           = 3'd0,
    WRITE          = 3'd1,
    READ           = 3'd2,
    GAIN           = 3'd3,
    WRITE_RESPONSE = 3'd4,
    READ_RESPONSE  = 3'd5
  } state_t;

  state_t state_q;

  // pixel domain reset state
  logic pix_ready;

  izola_sync #(.HAS_RESET(izola_remosaic_pkg::CROSSING_RESET)) u_pix_state_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (pix_reset_n),
    .data_out(pix_ready)
  );

  // request capture and decode
  logic [12:2] address_q;
  logic [31:0] write_data_q;
  logic [3:0]  write_strobe_q;
  logic        take_write;
  logic        take_read;
  logic        register_hit;
  logic        gain_hit;
  logic [5:0]  offset;
  logic        register_write;
  logic        gain_start;
  logic        gain_done;

  assign take_write = state_q == IDLE && s_axi_awvalid && s_axi_wvalid;
  assign take_read = state_q == IDLE && !take_write && s_axi_arvalid;
  assign register_hit = address_q[12:8] == 5'd0;
  assign gain_hit = address_q[12] && address_q[11:2] <= 10'd485;
  assign offset = address_q[7:2];
  assign register_write = state_q == WRITE && register_hit;
  assign gain_start = gain_hit && pix_ready && (state_q == READ || (state_q == WRITE && write_strobe_q == 4'hF));
  assign gain_done = state_q == GAIN && (gain_acknowledge || !pix_ready);

  // byte strobes
  logic [31:0] strobe_mask;

  assign strobe_mask = {{8{write_strobe_q[3]}}, {8{write_strobe_q[2]}}, {8{write_strobe_q[1]}}, {8{write_strobe_q[0]}}};

  function automatic logic [31:0] merged(input logic [31:0] current);
    return (current & ~strobe_mask) | (write_data_q & strobe_mask);
  endfunction

  // registers that the pixel domain reads are reset synchronously, so they never change between clock edges
  logic        enable_q;
  logic        mode_q;
  logic [12:0] line_pixels_q;
  logic [13:0] frame_rows_q;
  logic [13:0] zone_origin_q;
  logic [13:0] zone_width_q;
  logic [13:0] zone_height_q;
  logic [7:0]  hysteresis_q;
  logic        write_toggle_q;
  logic        gain_request_q;
  logic        gain_write_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_q <= '0;
      write_data_q <= '0;
      write_strobe_q <= '0;
      enable_q <= 1'b0;
      mode_q <= 1'b0;
      line_pixels_q <= 13'd6144;
      frame_rows_q <= 14'd6;
      zone_origin_q <= '0;
      zone_width_q <= 14'd1368;
      zone_height_q <= 14'd1008;
      hysteresis_q <= 8'd16;
      write_toggle_q <= 1'b0;
      gain_request_q <= 1'b0;
      gain_write_q <= 1'b0;
    end else begin
      if (take_write) begin
        address_q <= s_axi_awaddr[12:2];
        write_data_q <= s_axi_wdata;
        write_strobe_q <= s_axi_wstrb;
      end else if (take_read) begin
        address_q <= s_axi_araddr[12:2];
      end

      if (register_write) begin
        write_toggle_q <= ~write_toggle_q;
        case (offset)
          6'h00: {mode_q, enable_q} <= 2'(merged({30'd0, mode_q, enable_q}));
          6'h03: line_pixels_q <= 13'(merged({19'd0, line_pixels_q}));
          6'h04: frame_rows_q <= 14'(merged({18'd0, frame_rows_q}));
          6'h05: zone_origin_q <= 14'(merged({18'd0, zone_origin_q}));
          6'h06: zone_width_q <= 14'(merged({18'd0, zone_width_q}));
          6'h07: zone_height_q <= 14'(merged({18'd0, zone_height_q}));
          6'h08: hysteresis_q <= 8'(merged({24'd0, hysteresis_q}));
          default: begin
          end
        endcase
      end

      if (gain_start) begin
        gain_request_q <= 1'b1;
        gain_write_q <= state_q == WRITE;
      end else if (gain_done) begin
        gain_request_q <= 1'b0;
      end
    end
  end

  // error capture
  logic [izola_remosaic_pkg::ERROR_FLAGS-1:0] errors_q;
  logic [izola_remosaic_pkg::ERROR_FLAGS-1:0] errors_clear;

`ifdef IZOLA_REV_BASE
  assign errors_clear = (register_write && offset == 6'h02 && write_strobe_q[0]) ? write_data_q[4:0] : 5'd0;
`else
  assign errors_clear = (register_write && offset == 6'h02 && write_strobe_q[0]) ? write_data_q[5:0] : 6'd0;
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      errors_q <= '0;
    end else begin
      errors_q <= (errors_q & ~errors_clear) | error_flags;
    end
  end

  // read data
  logic [1:0]  status_q;
  logic [31:0] register_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_q <= '0;
    end else begin
      status_q <= {status_active, status_wait};
    end
  end

  always_comb begin
    case (offset)
      6'h00: register_data = {30'd0, mode_q, enable_q};
      6'h01: register_data = {29'd0, status_q, ~pix_ready};
`ifdef IZOLA_REV_BASE
      6'h02: register_data = {27'd0, errors_q};
`else
      6'h02: register_data = {26'd0, errors_q};
`endif
      6'h03: register_data = {19'd0, line_pixels_q};
      6'h04: register_data = {18'd0, frame_rows_q};
      6'h05: register_data = {18'd0, zone_origin_q};
      6'h06: register_data = {18'd0, zone_width_q};
      6'h07: register_data = {18'd0, zone_height_q};
      6'h08: register_data = {24'd0, hysteresis_q};
      6'h09: register_data = {16'd0, frame_count};
`ifdef IZOLA_REV_BASE
      6'h0A: register_data = {29'd0, 3'(NUM_DIRECTIONS)};
`else
      6'h0A: register_data = {24'd0, izola_remosaic_pkg::METAL_REV, 1'b0, 3'(NUM_DIRECTIONS)};
`endif
      default: register_data = 32'd0;
    endcase
  end

  // handshake and responses
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_q <= OKAY;
      rvalid_q <= 1'b0;
      rresp_q <= OKAY;
      rdata_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (take_write) begin
            awready_q <= 1'b1;
            wready_q <= 1'b1;
            state_q <= WRITE;
          end else if (take_read) begin
            arready_q <= 1'b1;
            state_q <= READ;
          end
        end

        WRITE: begin
          awready_q <= 1'b0;
          wready_q <= 1'b0;
          if (gain_start) begin
            state_q <= GAIN;
          end else begin
            bvalid_q <= 1'b1;
            bresp_q <= register_hit ? OKAY : gain_hit ? SLVERR : DECERR;
            state_q <= WRITE_RESPONSE;
          end
        end

        READ: begin
          arready_q <= 1'b0;
          if (gain_start) begin
            state_q <= GAIN;
          end else begin
            rvalid_q <= 1'b1;
            rresp_q <= register_hit ? OKAY : gain_hit ? SLVERR : DECERR;
            rdata_q <= register_hit ? register_data : 32'd0;
            state_q <= READ_RESPONSE;
          end
        end

        GAIN: begin
          if (gain_done) begin
            if (gain_write_q) begin
              bvalid_q <= 1'b1;
              bresp_q <= gain_acknowledge ? OKAY : SLVERR;
              state_q <= WRITE_RESPONSE;
            end else begin
              rvalid_q <= 1'b1;
              rresp_q <= gain_acknowledge ? OKAY : SLVERR;
              rdata_q <= gain_acknowledge ? gain_read_data : 32'd0;
              state_q <= READ_RESPONSE;
            end
          end
        end

        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            bvalid_q <= 1'b0;
            state_q <= IDLE;
          end
        end

        READ_RESPONSE: begin
          if (s_axi_rready) begin
            rvalid_q <= 1'b0;
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign s_axi_awready = awready_q;
  assign s_axi_wready = wready_q;
  assign s_axi_arready = arready_q;
  assign s_axi_bvalid = bvalid_q;
  assign s_axi_bresp = bresp_q;
  assign s_axi_rvalid = rvalid_q;
  assign s_axi_rresp = rresp_q;
  assign s_axi_rdata = rdata_q;
  assign cfg_enable = enable_q;
  assign cfg_mode = mode_q;
  assign cfg_line_pixels = line_pixels_q;
  assign cfg_frame_rows = frame_rows_q;
  assign cfg_zone_origin = zone_origin_q;
  assign cfg_zone_width = zone_width_q;
  assign cfg_zone_height = zone_height_q;
  assign cfg_hysteresis = hysteresis_q;
  assign cfg_write_toggle = write_toggle_q;
  assign gain_request = gain_request_q;
  assign gain_write = gain_write_q;
  assign gain_word = address_q[10:2];
  assign gain_write_data = write_data_q;

endmodule
