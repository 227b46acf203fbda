`timescale 1ns/1ps

module izola_rms_tb;

  localparam int NUM_DIRECTIONS = 6;
  localparam int GAIN_WORDS = 486;
  localparam int IN_DEPTH = 65536;
  localparam int OUT_DEPTH = 32768;
  localparam int MAX_FRAMES = 8;
  localparam int MAX_ROWS = 36;
  localparam int MAX_BEATS = 2048;
  localparam int MIN_BLANK = 32;
  localparam int SHORT_BLANK = 20;
  localparam int FRAME_GAP = 48;
  localparam int SETTLE_CYCLES = 100;
  localparam int LATENCY_LIMIT = 18;
  localparam int MAX_ERRORS = 10;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam int AXI_TIMEOUT = 2000;
  // row 0 fill, and GAINS_READY after a pixel reset, in pix_clk edges
  localparam int FILL_EDGES = 13;
  localparam int RESET_READY_EDGES = 24;

  localparam logic [12:0] ADDR_CTRL = 13'h0000;
  localparam logic [12:0] ADDR_STATUS = 13'h0004;
  localparam logic [12:0] ADDR_ERRORS = 13'h0008;
  localparam logic [12:0] ADDR_LINE_PIXELS = 13'h000C;
  localparam logic [12:0] ADDR_FRAME_ROWS = 13'h0010;
  localparam logic [12:0] ADDR_ZONE_ORIGIN = 13'h0014;
  localparam logic [12:0] ADDR_ZONE_WIDTH = 13'h0018;
  localparam logic [12:0] ADDR_ZONE_HEIGHT = 13'h001C;
  localparam logic [12:0] ADDR_HYSTERESIS = 13'h0020;
  localparam logic [12:0] ADDR_FRAME_COUNT = 13'h0024;
  localparam logic [12:0] ADDR_INFO = 13'h0028;
  localparam logic [12:0] ADDR_GAINS = 13'h1000;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [31:0] FRAME_DROPPED = 32'h01;
  localparam logic [31:0] SOF_EARLY = 32'h02;
  localparam logic [31:0] ROW_SHORT = 32'h04;
  localparam logic [31:0] ROW_LONG = 32'h08;
  localparam logic [31:0] BLANK_SHORT = 32'h10;
  localparam logic [31:0] SOF_DISABLED = 32'h20;

  // stream styles: the case's own cycles, back-to-back beats, or own gaps
  localparam int STYLE_AS_IS = 0;
  localparam int STYLE_PACKED = 1;
  localparam int STYLE_GAPS = 2;

  localparam int FAULT_NONE = 0;
  localparam int FAULT_SHORT_ROW = 1;
  localparam int FAULT_LONG_ROW = 2;
  localparam int FAULT_SHORT_BLANK = 3;
  localparam int FAULT_TRUNCATE = 4;
  localparam int FAULT_EARLY_SOF = 5;

  logic pix_clk;
  logic cfg_clk;
  logic pix_rst_n;
  logic cfg_rst_n;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  logic pix_in_valid;
  logic pix_in_sof;
  logic pix_in_sol;
  logic [29:0] pix_in_data;
  wire pix_out_valid;
  wire pix_out_sof;
  wire pix_out_sol;
  wire [29:0] pix_out_data;

  logic [12:0] s_axi_awaddr;
  logic s_axi_awvalid;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready;
  logic [12:0] s_axi_araddr;
  logic s_axi_arvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready;

  izola_rms dut (
    .pix_clk      (pix_clk),
    .cfg_clk      (cfg_clk),
    .pix_rst_n    (pix_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .pix_in_valid (pix_in_valid),
    .pix_in_sof   (pix_in_sof),
    .pix_in_sol   (pix_in_sol),
    .pix_in_data  (pix_in_data),
    .pix_out_valid(pix_out_valid),
    .pix_out_sof  (pix_out_sof),
    .pix_out_sol  (pix_out_sol),
    .pix_out_data (pix_out_data),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready)
  );

  // clocks
  // cfg_clk toggles on every pix_clk rise, so it rises with every second one
  real period_ns;

  initial begin
    period_ns = 8.47;
    void'($value$plusargs("period_ns=%f", period_ns));
    pix_clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      pix_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
      pix_clk = 1'b0;
    end
  end

  int cycle;
  int cfg_cycle;

  always @(posedge pix_clk) cycle <= cycle + 1;
  always @(posedge cfg_clk) cfg_cycle <= cfg_cycle + 1;

  always @(posedge pix_clk)
    if (cycle > WATCHDOG_CYCLES) fail_now($sformatf("watchdog time-out after %0d pix_clk cycles", cycle));

  // verdict
  int errors;

  task automatic fail_now(input string text);
    $display("BENCH FAIL: %s", text);
    $finish;
  endtask

  task automatic record_error(input string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
    if (errors >= MAX_ERRORS) fail_now($sformatf("%0d errors, stopped", errors));
  endtask

  // INFO.METAL_REV, read after the first reset, and the flag that revision A1 adds
  logic [3:0] metal_rev;
  logic [31:0] sof_disabled_flag;

  function automatic logic [31:0] info_value();
    return {24'd0, metal_rev, 1'b0, 3'(NUM_DIRECTIONS)};
  endfunction

  function automatic string pixels(input logic [29:0] data);
    return $sformatf("[%0d %0d %0d]", data[9:0], data[19:10], data[29:20]);
  endfunction

  function automatic string response_name(input logic [1:0] response);
    case (response)
      2'b00: return "OKAY";
      2'b01: return "EXOKAY";
      2'b10: return "SLVERR";
      default: return "DECERR";
    endcase
  endfunction

  // xorshift, seeded in the bench so that gatesim starts give the same stream
  logic [31:0] prng;

  function automatic logic [31:0] next_random();
    prng = prng ^ (prng << 13);
    prng = prng ^ (prng >> 17);
    prng = prng ^ (prng << 5);
    return prng;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  // case files
  string case_name;
  logic [47:0] case_regs[0:63];
  logic [31:0] case_gains[0:GAIN_WORDS-1];
  logic [35:0] case_in[0:IN_DEPTH-1];
  logic [35:0] case_out[0:OUT_DEPTH-1];
  logic [31:0] case_meta[0:6];
  int in_lines;
  int out_beats;
  int line_pixels;
  int frame_rows;
  int case_mode;
  int register_writes;
  int in_frames;
  int out_frames;
  int in_first[MAX_FRAMES+1];
  int out_first[MAX_FRAMES+1];

  task automatic load_case(input string name);
    string folder;
    string mode_name;
    int beats;
    int rows;

    folder = {"tests/cases/", name, "/"};
    case_name = name;
    $readmemh({folder, "meta.hex"}, case_meta);
    $readmemh({folder, "regs.hex"}, case_regs);
    $readmemh({folder, "gains.hex"}, case_gains);
    $readmemh({folder, "in.hex"}, case_in);
    $readmemh({folder, "out.hex"}, case_out);

    in_lines = int'(case_meta[0]);
    out_beats = int'(case_meta[1]);
    line_pixels = int'(case_meta[3]);
    frame_rows = int'(case_meta[4]);
    case_mode = int'(case_meta[5]);
    if (case_meta[6] !== 32'hFFFF_FFFF) fail_now({name, "/meta.hex: no terminator on line 6"});
    if (in_lines <= 0 || in_lines >= IN_DEPTH) fail_now($sformatf("%s: %0d input lines do not fit the bench", name, in_lines));
    if (out_beats <= 0 || out_beats >= OUT_DEPTH) fail_now($sformatf("%s: %0d output beats do not fit the bench", name, out_beats));
    if (case_in[in_lines] !== '1) fail_now($sformatf("%s/in.hex: no terminator at line %0d", name, in_lines));
    if (case_out[out_beats] !== '1) fail_now($sformatf("%s/out.hex: no terminator at line %0d", name, out_beats));
    if (line_pixels % 6 != 0 || line_pixels < 48 || line_pixels > 3 * MAX_BEATS) fail_now($sformatf("%s: LINE_PIXELS %0d", name, line_pixels));
    if (frame_rows % 6 != 0 || frame_rows < 6 || frame_rows > MAX_ROWS) fail_now($sformatf("%s: FRAME_ROWS %0d", name, frame_rows));
    if (case_mode > 1) fail_now($sformatf("%s: mode %0d", name, case_mode));

    register_writes = -1;
    for (int i = 0; i < 64 && register_writes < 0; i++)
      if (case_regs[i] === '1) register_writes = i;
    if (register_writes < 1) fail_now({name, "/regs.hex: no writes or no terminator"});
    for (int i = 0; i < register_writes; i++)
      if (case_regs[i][47:32] >= 16'h0100) fail_now($sformatf("%s/regs.hex line %0d: 0x%h is no register", name, i, case_regs[i][47:32]));

    // frames start at each sof
    in_frames = 0;
    for (int i = 0; i < in_lines; i++)
      if (case_in[i][34] && case_in[i][33]) begin
        if (in_frames == MAX_FRAMES) fail_now({name, "/in.hex: too many frames"});
        in_first[in_frames] = i;
        in_frames++;
      end
    in_first[in_frames] = in_lines;
    out_frames = 0;
    for (int i = 0; i < out_beats; i++) begin
      if (case_out[i][34] !== 1'b1) fail_now($sformatf("%s/out.hex line %0d: bit 34 clear", name, i));
      if (case_out[i][33]) begin
        if (out_frames == MAX_FRAMES) fail_now({name, "/out.hex: too many frames"});
        out_first[out_frames] = i;
        out_frames++;
      end
    end
    out_first[out_frames] = out_beats;
    if (in_frames == 0 || in_first[0] != 0 || out_first[0] != 0)
      fail_now({name, ": in.hex and out.hex must start with a sof"});
    if (in_frames != out_frames) fail_now($sformatf("%s: %0d input frames but %0d output frames", name, in_frames, out_frames));

    rows = case_mode == 1 ? frame_rows / 3 : frame_rows - 3;
    beats = case_mode == 1 ? (line_pixels + 8) / 9 : line_pixels / 3;
    for (int frame = 0; frame < out_frames; frame++)
      if (out_first[frame + 1] - out_first[frame] != rows * beats)
        fail_now($sformatf("%s: output frame %0d has %0d beats, not %0d x %0d", name, frame, out_first[frame + 1] - out_first[frame], rows, beats));

    mode_name = case_mode == 1 ? "binning" : "remosaic";
    $display("case %s: %s, LINE_PIXELS %0d, FRAME_ROWS %0d, %0d frames, %0d output beats",
             name, mode_name, line_pixels, frame_rows, in_frames, out_beats);
  endtask

  function automatic logic [31:0] case_register(input logic [12:0] address, input logic [31:0] otherwise);
    logic [31:0] value;
    value = otherwise;
    for (int i = 0; i < register_writes; i++)
      if (case_regs[i][44:32] == address) value = case_regs[i][31:0];
    return value;
  endfunction

  // expected output
  typedef struct packed {
    logic [35:0] word;
    logic [31:0] line;
    logic [15:0] serial;
    logic timed;
    logic [15:0] row;
    logic [15:0] beat;
  } expected_t;

  expected_t expected[$];

  // cycles of the input beats of the last two frames, for the latency check
  int beat_cycle[2][MAX_ROWS][MAX_BEATS];
  int frame_serial;

  task automatic push_expected(input int frame, input int serial, input logic timed);
    expected_t entry;
    int row;
    int beat;

    row = -1;
    beat = 0;
    for (int i = out_first[frame]; i < out_first[frame + 1]; i++) begin
      if (case_out[i][32]) begin
        row++;
        beat = 0;
      end else begin
        beat++;
      end
      entry.word = case_out[i];
      entry.line = i;
      entry.serial = 16'(serial);
      entry.timed = timed;
      entry.row = 16'(row);
      entry.beat = 16'(beat);
      expected.push_back(entry);
    end
  endtask

  // input stream
  typedef struct packed {
    logic valid;
    logic sof;
    logic sol;
    logic [29:0] data;
    logic row_end;
    logic fault;
    logic opens_frame;
    logic release_reset;
    logic timed;
    logic [15:0] serial;
    logic [15:0] row;
    logic [15:0] beat;
  } stimulus_t;

  stimulus_t stimulus[$];
  int beats_driven;
  int rows_driven;

  // abandoned frames: their remaining beats are dropped after the fault, and
  // with lenient set any beat without a sof is taken until the next frame
  int abandon_cycle;
  int abandon_serial;
  bit abandon_flushed;
  bit abandon_lenient;
  int lenient_until;
  int unspecified_beats;

  task automatic abandon(input bit lenient, input int serial);
    abandon_cycle = cycle;
    abandon_serial = serial;
    abandon_flushed = 1'b0;
    abandon_lenient = lenient;
    lenient_until = -1;
  endtask

  // the pixel domain still works at the first rising edge after pix_rst_n falls
  task automatic abandon_at_reset(input int serial);
    abandon(1'b0, serial);
    abandon_cycle = cycle + 1;
  endtask

  // rising pix_clk edges, counted as cycle counts them, at which the last sof was
  // sampled, s_axi_bvalid or s_axi_rvalid last rose, and each domain last entered reset
  int sof_edge;
  int response_edge;
  int read_response_edge;
  int pix_reset_edge;
  int cfg_reset_edge;
  int cfg_rise_parity;

  // markers and data carry noise while pix_in_valid is low
  always @(negedge pix_clk) begin : driver
    stimulus_t next;
    logic [31:0] noise;

    next = '0;
    if (stimulus.size() > 0) next = stimulus.pop_front();
    if (next.release_reset) pix_rst_n = 1'b1;
    if (next.opens_frame && abandon_lenient && lenient_until < 0) lenient_until = cycle;
    if (next.fault) abandon(1'b1, int'(next.serial));
    if (next.valid && next.sof) sof_edge = cycle + 1;
    if (next.valid) begin
      pix_in_valid = 1'b1;
      pix_in_sof = next.sof;
      pix_in_sol = next.sol;
      pix_in_data = next.data;
      beats_driven++;
      if (next.timed) beat_cycle[next.serial[0]][int'(next.row)][int'(next.beat)] = cycle;
      if (next.row_end) rows_driven++;
    end else begin
      noise = next_random();
      pix_in_valid = 1'b0;
      pix_in_sof = noise[0] & noise[1];
      pix_in_sol = noise[2] & noise[3];
      pix_in_data = 30'(next_random());
    end
  end

  task automatic push_idle(input int count);
    stimulus_t entry;
    entry = '0;
    for (int i = 0; i < count; i++) stimulus.push_back(entry);
  endtask

  function automatic int row_blank(input int style);
    if (style == STYLE_GAPS && random_below(2) == 0) return MIN_BLANK + 1 + random_below(16);
    return MIN_BLANK;
  endfunction

  function automatic int gap_before(input int beat, input bit last);
    int draw;
    draw = random_below(100);
    if ((beat == 1 || last) && draw < 50) return 1 + random_below(4);
    if (draw < 3) return 4 + random_below(20);
    if (draw < 20) return 1 + random_below(3);
    return 0;
  endfunction

  // queues one input frame and its expected output; returns at once
  task automatic play_frame(input int frame, input int style, input bit expect_output, input int lead_idle,
                            input int fault, input int fault_row, input int fault_beat, input bit release_reset);
    stimulus_t entry;
    logic [35:0] word;
    int serial;
    bit timed;
    bit first;
    bit last;
    int row;
    int beat;
    int next_line;
    int end_line;

    if ((fault == FAULT_SHORT_BLANK || fault == FAULT_SHORT_ROW || fault == FAULT_LONG_ROW) && style == STYLE_AS_IS)
      fail_now("bench: row faults need a packed or gapped stream");
    serial = frame_serial;
    frame_serial++;
    timed = expect_output && style == STYLE_PACKED && fault == FAULT_NONE;
    if (timed)
      for (int r = 0; r < frame_rows; r++)
        for (int b = 0; b < line_pixels / 3; b++) beat_cycle[serial % 2][r][b] = -1;
    if (expect_output) push_expected(frame, serial, timed);

    push_idle(lead_idle);
    end_line = in_first[frame + 1];
    row = -1;
    beat = 0;
    first = 1'b1;
    for (int line = in_first[frame]; line < end_line; line++) begin
      word = case_in[line];
      if (!word[34]) begin
        if (style == STYLE_AS_IS) push_idle(1);
        continue;
      end
      if (word[32]) begin
        row++;
        beat = 0;
      end else begin
        beat++;
      end
      next_line = line + 1;
      while (next_line < end_line && !case_in[next_line][34]) next_line++;
      last = next_line >= end_line || case_in[next_line][32];

      if (fault == FAULT_TRUNCATE && row >= fault_row) break;
      if (fault == FAULT_SHORT_ROW && row == fault_row) begin
        if (beat >= fault_beat) continue;
        last = beat == fault_beat - 1;
      end

      if (style != STYLE_AS_IS && word[32] && !first)
        push_idle(fault == FAULT_SHORT_BLANK && row == fault_row ? SHORT_BLANK : row_blank(style));
      if (style == STYLE_GAPS && !word[32])
        push_idle(gap_before(beat, last));

      entry = '0;
      entry.valid = 1'b1;
      entry.sof = word[33];
      entry.sol = word[32];
      entry.data = word[29:0];
      entry.row_end = last;
      entry.timed = timed;
      entry.serial = 16'(serial);
      entry.row = 16'(row);
      entry.beat = 16'(beat);
      entry.release_reset = first && release_reset;
      entry.opens_frame = first && expect_output;
      entry.fault = (first && fault == FAULT_EARLY_SOF)
                  || (word[32] && fault == FAULT_SHORT_ROW && row == fault_row + 1)
                  || (word[32] && fault == FAULT_SHORT_BLANK && row == fault_row);
      stimulus.push_back(entry);
      first = 1'b0;

      if (last && fault == FAULT_LONG_ROW && row == fault_row) begin
        entry = '0;
        entry.valid = 1'b1;
        entry.data = 30'(next_random());
        entry.fault = 1'b1;
        entry.serial = 16'(serial);
        stimulus.push_back(entry);
      end
    end
  endtask

  task automatic finish_stream();
    while (stimulus.size() > 0) @(negedge pix_clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge pix_clk);
  endtask

  task automatic finish_output();
    int waited;
    expected_t entry;

    finish_stream();
    waited = 0;
    while (expected.size() > 0 && waited < 400) begin
      @(negedge pix_clk);
      waited++;
    end
    if (expected.size() > 0) begin
      entry = expected[0];
      record_error($sformatf("time-out: %0d output beats of %s missing, the first is out.hex line %0d (row %0d beat %0d)",
                             expected.size(), case_name, entry.line, entry.row, entry.beat));
      expected.delete();
    end
    wait_cycles(64);
  endtask

  // output monitor
  bit checking;
  bit measuring;
  int worst_latency;
  int emitted_pixels;
  int busy_cycles;
  int row_first_cycle;
  int row_last_cycle;

  function automatic int source_row(input int row);
    return case_mode == 1 ? 3 * row + 2 : row + 3;
  endfunction

  function automatic int source_beat(input int beat);
    int column;
    column = case_mode == 1 ? 9 * beat + 8 : 3 * beat + 2;
    if (column > line_pixels - 1) column = line_pixels - 1;
    return column / 3;
  endfunction

  function automatic bit in_lenient_window();
    return abandon_lenient && abandon_cycle >= 0 && cycle > abandon_cycle && (lenient_until < 0 || cycle < lenient_until);
  endfunction

  always @(negedge pix_clk) if (checking) begin : monitor
    expected_t entry;
    int source;
    int latency;

    if (abandon_cycle >= 0 && cycle > abandon_cycle && !abandon_flushed) begin
      while (expected.size() > 0 && int'(expected[0].serial) <= abandon_serial) void'(expected.pop_front());
      abandon_flushed = 1'b1;
    end

    if (!pix_reset_stages[1] && pix_out_valid)
      record_error("pix_out_valid high while the pixel domain is in reset (from the second rising pix_clk edge after pix_rst_n fell)");

    if (!pix_out_valid) begin
      if (pix_out_sof || pix_out_sol || pix_out_data != '0)
        record_error($sformatf("pix_out_valid low but sof %b sol %b data 0x%h, expected zero", pix_out_sof, pix_out_sol, pix_out_data));
    end else if (in_lenient_window()) begin
      unspecified_beats++;
      if (pix_out_sof) record_error("pix_out_sof on a beat of an abandoned frame after its fault");
    end else if (expected.size() == 0) begin
      record_error($sformatf("unexpected output beat: sof %b sol %b data %s, no beat expected",
                             pix_out_sof, pix_out_sol, pixels(pix_out_data)));
    end else begin
      entry = expected.pop_front();
      if ({pix_out_sof, pix_out_sol, pix_out_data} !== {entry.word[33:32], entry.word[29:0]})
        record_error($sformatf("mismatch in %s at out.hex line %0d (row %0d beat %0d): expected sof %b sol %b data %s, got sof %b sol %b data %s",
                               case_name, entry.line, entry.row, entry.beat, entry.word[33], entry.word[32], pixels(entry.word[29:0]),
                               pix_out_sof, pix_out_sol, pixels(pix_out_data)));
      if (entry.timed) begin
        source = beat_cycle[entry.serial[0]][source_row(int'(entry.row))][source_beat(int'(entry.beat))];
        latency = cycle - source;
        if (source < 0)
          record_error($sformatf("%s out.hex line %0d left before its input beat (row %0d beat %0d)",
                                 case_name, entry.line, source_row(int'(entry.row)), source_beat(int'(entry.beat))));
        else if (latency > LATENCY_LIMIT)
          record_error($sformatf("%s out.hex line %0d: latency %0d cycles, over the limit of %0d",
                                 case_name, entry.line, latency, LATENCY_LIMIT));
        if (latency > worst_latency) worst_latency = latency;
      end
      if (measuring && entry.timed) begin
        if (entry.word[32]) begin
          if (row_first_cycle >= 0) busy_cycles += row_last_cycle - row_first_cycle + 1;
          row_first_cycle = cycle;
          emitted_pixels += case_mode == 1 ? line_pixels / 3 : line_pixels;
        end
        row_last_cycle = cycle;
      end
    end
  end

  // reset state of each domain as its two-stage synchronizer gives it: in reset
  // from the second rising edge after the port falls to the second after it rises
  logic [1:0] pix_reset_stages;
  logic [1:0] cfg_reset_stages;
  int pix_reset_edges;
  int cfg_reset_edges;

  always @(posedge pix_clk) begin
    pix_reset_stages <= {pix_reset_stages[0], pix_rst_n};
    if (!pix_rst_n) pix_reset_edges++;
  end

  always @(posedge cfg_clk) begin
    cfg_reset_stages <= {cfg_reset_stages[0], cfg_rst_n};
    if (!cfg_rst_n) cfg_reset_edges++;
  end

  always @(negedge pix_clk) begin : edge_tracker
    logic bvalid_before;
    logic rvalid_before;
    logic pix_reset_before;
    logic cfg_reset_before;

    if (cfg_clk) cfg_rise_parity = cycle % 2;
    if (s_axi_bvalid && !bvalid_before) response_edge = cycle;
    if (s_axi_rvalid && !rvalid_before) read_response_edge = cycle;
    if (!pix_reset_stages[1] && !pix_reset_before) pix_reset_edge = cycle;
    if (!cfg_reset_stages[1] && !cfg_reset_before) cfg_reset_edge = cycle;
    bvalid_before = s_axi_bvalid;
    rvalid_before = s_axi_rvalid;
    pix_reset_before = !pix_reset_stages[1];
    cfg_reset_before = !cfg_reset_stages[1];
  end

  // ERRORS records a flag of the beat sampled at edge T at the first rising
  // cfg_clk edge from T + 2 on
  function automatic int capture_edge(input int sampled);
    return (sampled + 2) % 2 == cfg_rise_parity ? sampled + 2 : sampled + 3;
  endfunction

  // every reset pulse of the bench lasts at least three cycles of its running
  // clock, except the direct pulses of run_scan_reset in scan mode
  always @(negedge pix_rst_n) pix_reset_edges = 0;
  always @(negedge cfg_rst_n) cfg_reset_edges = 0;

  always @(posedge pix_rst_n) begin
    $display("pix_rst_n rose after %0d pix_clk cycles low", pix_reset_edges);
    if (pix_reset_edges < 3 && !scan_mode) record_error($sformatf("bench: pix_rst_n held low for %0d pix_clk cycles, under three", pix_reset_edges));
  end

  always @(posedge cfg_rst_n) begin
    $display("cfg_rst_n rose after %0d cfg_clk cycles low", cfg_reset_edges);
    if (cfg_reset_edges < 3) record_error($sformatf("bench: cfg_rst_n held low for %0d cfg_clk cycles, under three", cfg_reset_edges));
  end

  // outputs come from registers, so what is seen just after a rising edge of
  // their clock must still stand just before the next one, resets included
  localparam real EDGE_MARGIN_NS = 0.01;

  function automatic logic [32:0] pixel_outputs();
    return {pix_out_valid, pix_out_sof, pix_out_sol, pix_out_data};
  endfunction

  function automatic logic [40:0] axi_outputs();
    return {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp, s_axi_rdata};
  endfunction

  // In scan mode pix_rst_n is the domain's reset with no synchronizer, so a
  // pulse between edges clears the outputs at once: the cycle of such a pulse
  // is left out here and checked by run_scan_reset itself.
  int direct_reset_cycle;

  always @(posedge pix_clk) begin : pixel_outputs_steady
    logic [32:0] after_edge;
    #(EDGE_MARGIN_NS);
    after_edge = pixel_outputs();
    #(period_ns - 2.0 * EDGE_MARGIN_NS);
    if (checking && cycle != direct_reset_cycle && pixel_outputs() !== after_edge)
      record_error($sformatf("pixel outputs changed between rising pix_clk edges (pix_rst_n %b): valid %b data %s became valid %b data %s",
                             pix_rst_n, after_edge[32], pixels(after_edge[29:0]), pix_out_valid, pixels(pix_out_data)));
  end

  always @(posedge cfg_clk) begin : axi_outputs_steady
    logic [40:0] after_edge;
    #(EDGE_MARGIN_NS);
    after_edge = axi_outputs();
    #(2.0 * period_ns - 2.0 * EDGE_MARGIN_NS);
    if (checking && axi_outputs() !== after_edge)
      record_error($sformatf("AXI outputs changed between rising cfg_clk edges (cfg_rst_n %b): 0x%h became 0x%h",
                             cfg_rst_n, after_edge, axi_outputs()));
  end

  // AXI4-Lite master
  // inputs change at the pix_clk fall inside the high phase of cfg_clk, and
  // outputs are sampled at the pix_clk fall just before the next cfg_clk rise
  bit write_open;
  bit read_open;

  task automatic cfg_drive_point();
    do @(negedge pix_clk); while (cfg_clk !== 1'b1);
  endtask

  task automatic cfg_sample_point();
    do @(negedge pix_clk); while (cfg_clk !== 1'b0);
  endtask

  always @(negedge pix_clk) if (checking) begin
    if (cfg_clk) begin
      if (s_axi_bvalid && !write_open) record_error("s_axi_bvalid without an outstanding write");
      if (s_axi_rvalid && !read_open) record_error("s_axi_rvalid without an outstanding read");
    end else if (!cfg_reset_stages[1]) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        record_error("AXI port ready or responding while the configuration domain is in reset");
    end
  end

  task automatic axi_access(input bit do_write, input bit do_read,
                            input logic [12:0] write_address, input logic [31:0] write_data, input logic [3:0] write_strobe,
                            input logic [12:0] read_address, input int hold, input bit release_reset,
                            output logic [1:0] write_response, output logic [1:0] read_response,
                            output logic [31:0] read_data, output int write_edge, output int read_edge);
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    bit take_aw;
    bit take_w;
    int b_seen;
    int r_seen;
    int b_edge;
    int release_edge;
    int waited;
    logic [1:0] held_bresp;
    logic [1:0] held_rresp;
    logic [31:0] held_rdata;

    aw_done = !do_write;
    w_done = !do_write;
    b_done = !do_write;
    ar_done = !do_read;
    r_done = !do_read;
    write_response = OKAY;
    read_response = OKAY;
    read_data = '0;
    write_edge = -1;
    read_edge = -1;
    b_edge = -1;
    b_seen = 0;
    r_seen = 0;

    cfg_drive_point();
    if (release_reset) cfg_rst_n = 1'b1;
    release_edge = cfg_cycle;
    if (do_write) begin
      s_axi_awaddr = write_address;
      s_axi_awvalid = 1'b1;
      s_axi_wdata = write_data;
      s_axi_wstrb = write_strobe;
      s_axi_wvalid = 1'b1;
    end
    if (do_read) begin
      s_axi_araddr = read_address;
      s_axi_arvalid = 1'b1;
    end
    s_axi_bready = hold == 0;
    s_axi_rready = hold == 0;

    waited = 0;
    forever begin
      cfg_sample_point();

      // responses held while the ready is low must not change
      if (!b_done && write_open) begin
        if (s_axi_bvalid) begin
          if (b_seen > 0 && s_axi_bresp !== held_bresp) record_error("s_axi_bresp changed while s_axi_bready was low");
          held_bresp = s_axi_bresp;
          b_seen++;
          if (s_axi_bready) begin
            write_response = s_axi_bresp;
            b_done = 1'b1;
            b_edge = cfg_cycle + 1;
            write_open = 1'b0;
          end
        end else if (b_seen > 0) begin
          record_error("s_axi_bvalid dropped before s_axi_bready");
        end
      end
      if (!r_done && read_open) begin
        if (s_axi_rvalid) begin
          if (r_seen > 0 && (s_axi_rresp !== held_rresp || s_axi_rdata !== held_rdata))
            record_error("s_axi_rresp or s_axi_rdata changed while s_axi_rready was low");
          held_rresp = s_axi_rresp;
          held_rdata = s_axi_rdata;
          r_seen++;
          if (s_axi_rready) begin
            read_response = s_axi_rresp;
            read_data = s_axi_rdata;
            r_done = 1'b1;
            read_open = 1'b0;
          end
        end else if (r_seen > 0) begin
          record_error("s_axi_rvalid dropped before s_axi_rready");
        end
      end

      // handshakes at the coming cfg_clk rise
      take_aw = s_axi_awvalid && s_axi_awready;
      take_w = s_axi_wvalid && s_axi_wready;
      if (s_axi_awvalid && s_axi_wvalid && take_aw != take_w) record_error("s_axi_awready and s_axi_wready not asserted together");
      if (take_aw) aw_done = 1'b1;
      if (take_w) w_done = 1'b1;
      if ((take_aw || take_w) && aw_done && w_done) begin
        write_edge = cfg_cycle + 1;
        write_open = 1'b1;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        ar_done = 1'b1;
        read_edge = cfg_cycle + 1;
        read_open = 1'b1;
      end

      if (b_done && r_done) break;
      waited++;
      if (waited > AXI_TIMEOUT)
        fail_now($sformatf("AXI time-out: write 0x%h (%0d) read 0x%h (%0d), no handshake or response after %0d cfg_clk cycles",
                           write_address, do_write, read_address, do_read, AXI_TIMEOUT));

      cfg_drive_point();
      if (aw_done) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 13'(next_random());
      end
      if (w_done) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata = next_random();
        s_axi_wstrb = 4'(next_random());
      end
      if (ar_done) begin
        s_axi_arvalid = 1'b0;
        s_axi_araddr = 13'(next_random());
      end
      if (b_seen >= hold) s_axi_bready = 1'b1;
      if (r_seen >= hold) s_axi_rready = 1'b1;
    end

    if (release_reset && ((do_write && write_edge <= release_edge + 2) || (do_read && read_edge <= release_edge + 2)))
      record_error("AXI access taken within two cfg_clk cycles after cfg_rst_n rose");
    if (do_write && do_read) begin
      if (read_edge <= write_edge) record_error("read taken before the write offered in the same cycle");
      if (read_edge < b_edge) record_error("read address taken before the write response");
    end
  endtask

  task automatic axi_write(input logic [12:0] address, input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] want);
    logic [1:0] response;
    logic [1:0] unused_response;
    logic [31:0] unused_data;
    int write_edge;
    int read_edge;

    axi_access(1'b1, 1'b0, address, data, strobe, '0, 0, 1'b0, response, unused_response, unused_data, write_edge, read_edge);
    if (response !== want)
      record_error($sformatf("AXI write 0x%h <= 0x%h strobe %b: response %s, expected %s",
                             address, data, strobe, response_name(response), response_name(want)));
  endtask

  task automatic axi_read(input logic [12:0] address, output logic [31:0] data, input logic [1:0] want);
    logic [1:0] response;
    logic [1:0] unused_response;
    int write_edge;
    int read_edge;

    axi_access(1'b0, 1'b1, '0, '0, '0, address, 0, 1'b0, unused_response, response, data, write_edge, read_edge);
    if (response !== want)
      record_error($sformatf("AXI read 0x%h: response %s, expected %s", address, response_name(response), response_name(want)));
  endtask

  task automatic check_read(input logic [12:0] address, input logic [31:0] value, input logic [31:0] mask, input string what);
    logic [31:0] data;
    axi_read(address, data, OKAY);
    if ((data & mask) !== (value & mask))
      record_error($sformatf("%s: read 0x%h gave 0x%h, expected 0x%h (mask 0x%h)", what, address, data, value, mask));
  endtask

  task automatic check_errors(input logic [31:0] value, input string what);
    check_read(ADDR_ERRORS, value, '1, {"ERRORS ", what});
  endtask

  function automatic logic [31:0] register_mask(input logic [12:0] address);
    case (address & 13'h1FFC)
      ADDR_CTRL: return 32'h3;
      ADDR_ERRORS: return 32'h1F | sof_disabled_flag;
      ADDR_LINE_PIXELS: return 32'h1FFF;
      ADDR_FRAME_ROWS, ADDR_ZONE_ORIGIN, ADDR_ZONE_WIDTH, ADDR_ZONE_HEIGHT: return 32'h3FFF;
      ADDR_HYSTERESIS: return 32'hFF;
      default: return 32'h0;
    endcase
  endfunction

  // configuration
  task automatic check_reset_values();
    check_read(ADDR_CTRL, 0, '1, "CTRL reset value");
    check_read(ADDR_ERRORS, 0, '1, "ERRORS reset value");
    check_read(ADDR_LINE_PIXELS, 6144, '1, "LINE_PIXELS reset value");
    check_read(ADDR_FRAME_ROWS, 6, '1, "FRAME_ROWS reset value");
    check_read(ADDR_ZONE_ORIGIN, 0, '1, "ZONE_ORIGIN reset value");
    check_read(ADDR_ZONE_WIDTH, 1368, '1, "ZONE_WIDTH reset value");
    check_read(ADDR_ZONE_HEIGHT, 1008, '1, "ZONE_HEIGHT reset value");
    check_read(ADDR_HYSTERESIS, 16, '1, "HYSTERESIS reset value");
  endtask

  task automatic restore_reset_values();
    axi_write(ADDR_CTRL, 0, 4'hF, OKAY);
    axi_write(ADDR_LINE_PIXELS, 6144, 4'hF, OKAY);
    axi_write(ADDR_FRAME_ROWS, 6, 4'hF, OKAY);
    axi_write(ADDR_ZONE_ORIGIN, 0, 4'hF, OKAY);
    axi_write(ADDR_ZONE_WIDTH, 1368, 4'hF, OKAY);
    axi_write(ADDR_ZONE_HEIGHT, 1008, 4'hF, OKAY);
    axi_write(ADDR_HYSTERESIS, 16, 4'hF, OKAY);
  endtask

  task automatic load_gains();
    for (int k = 0; k < GAIN_WORDS; k++) axi_write(ADDR_GAINS + 13'(4 * k), case_gains[k], 4'hF, OKAY);
  endtask

  task automatic load_registers();
    for (int i = 0; i < register_writes; i++) axi_write(case_regs[i][44:32], case_regs[i][31:0], 4'hF, OKAY);
  endtask

  task automatic check_registers(input string what);
    logic [12:0] address;
    for (int i = 0; i < register_writes; i++) begin
      address = case_regs[i][44:32];
      check_read(address, case_regs[i][31:0], register_mask(address), {"register kept ", what});
    end
  endtask

  // STATUS lags the pixel domain by a synchronizer, so a few cycles pass first
  task automatic wait_status(input int bit_index, input logic value, input string what);
    logic [31:0] status;
    repeat (4) cfg_drive_point();
    for (int tries = 0; ; tries++) begin
      axi_read(ADDR_STATUS, status, OKAY);
      if (status[bit_index] === value) break;
      if (tries > 1000) fail_now({"time-out waiting for ", what});
    end
  endtask

  task automatic wait_gains_ready();
    wait_status(1, 1'b1, "STATUS.GAINS_READY");
  endtask

  task automatic configure();
    load_gains();
    load_registers();
    wait_gains_ready();
  endtask

  task automatic reset_block();
    pix_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    wait_cycles(3);
    checking = 1'b1;
    wait_cycles(8);
    cfg_drive_point();
    pix_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_status(0, 1'b0, "STATUS.PIX_RESET to clear after reset");
  endtask

  // the bench expects the function of the revision that INFO.METAL_REV names
  task automatic read_info();
    logic [31:0] data;
    string revision;

    axi_read(ADDR_INFO, data, OKAY);
    if ($isunknown(data)) fail_now($sformatf("INFO reads 0x%h", data));
    metal_rev = data[7:4];
    if (metal_rev > 4'd1) fail_now($sformatf("INFO 0x%h: METAL_REV %0d, expected 0 (base) or 1 (A1)", data, metal_rev));
    sof_disabled_flag = metal_rev == 4'd1 ? SOF_DISABLED : 32'h0;
    if (data !== info_value()) record_error($sformatf("INFO 0x%h, expected 0x%h", data, info_value()));
    revision = metal_rev == 4'd1 ? "revision A1" : "base";
    $display("INFO 0x%h: METAL_REV %0d, %s function expected", data, metal_rev, revision);
  endtask

  // runs
  task automatic run_case(input string name, input int style);
    load_case(name);
    configure();
    for (int frame = 0; frame < in_frames; frame++)
      play_frame(frame, style, 1'b1, frame > 0 && style == STYLE_AS_IS ? 0 : FRAME_GAP, FAULT_NONE, 0, 0, 1'b0);
    finish_output();
    check_errors(0, "after clean frames");
    check_read(ADDR_FRAME_COUNT, in_frames, 32'hFFFF, "FRAME_COUNT");
  endtask

  // the second case follows the first in the same run, so FRAME_COUNT carries on
  task automatic run_case_pair(input string first, input string second);
    int frames_before;

    run_case(first, STYLE_AS_IS);
    frames_before = in_frames;
    load_case(second);
    configure();
    for (int frame = 0; frame < in_frames; frame++)
      play_frame(frame, STYLE_AS_IS, 1'b1, frame > 0 ? 0 : FRAME_GAP, FAULT_NONE, 0, 0, 1'b0);
    finish_output();
    check_errors(0, {"after ", second});
    check_read(ADDR_FRAME_COUNT, frames_before + in_frames, 32'hFFFF, {"FRAME_COUNT after ", second});
  endtask

  task automatic run_workload();
    real pixels_per_cycle;

    load_case("rm_full");
    configure();
    measuring = 1'b1;
    row_first_cycle = -1;
    for (int frame = 0; frame < in_frames; frame++)
      play_frame(frame, STYLE_PACKED, 1'b1, FRAME_GAP, FAULT_NONE, 0, 0, 1'b0);
    finish_output();
    measuring = 1'b0;
    if (row_first_cycle >= 0) busy_cycles += row_last_cycle - row_first_cycle + 1;
    if (busy_cycles == 0) fail_now("workload emitted no rows");
    pixels_per_cycle = real'(emitted_pixels) / real'(busy_cycles);
    $display("workload: %0d pixels in %0d row cycles, worst latency %0d cycles beyond the row delay",
             emitted_pixels, busy_cycles, worst_latency);
    $display("FIGURE pixels_per_cycle %.4f", pixels_per_cycle);
    $display("FIGURE latency_cycles %0d", worst_latency);
    if (pixels_per_cycle < 3.0) record_error($sformatf("pixels_per_cycle %.4f, expected 3.0", pixels_per_cycle));
    check_errors(0, "after the workload");
  endtask

  // the sof of frame 0 is sampled the given number of rising pix_clk edges after
  // the edge of the write response
  task automatic write_before_sof(input logic [12:0] address, input logic [31:0] data, input int lead, input int style,
                                  input bit expect_output);
    if (stimulus.size() != 0) fail_now("bench: input still queued before a write ahead of sof");
    axi_write(address, data, 4'hF, OKAY);
    @(posedge pix_clk);
    play_frame(0, style, expect_output, lead - 1, FAULT_NONE, 0, 0, 1'b0);
  endtask

  task automatic run_gain_sequence();
    logic [47:0] first_regs[0:63];
    int first_writes;
    int rewrites[3] = '{3, 20, 34};
    int word;
    int frames;

    load_case("gs_a");
    configure();
    play_frame(0, STYLE_AS_IS, 1'b1, FRAME_GAP, FAULT_NONE, 0, 0, 1'b0);
    finish_output();
    check_read(ADDR_FRAME_COUNT, 1, 32'hFFFF, "FRAME_COUNT after gs_a");

    first_regs = case_regs;
    first_writes = register_writes;
    load_case("gs_b");
    if (first_writes != register_writes || first_regs != case_regs) fail_now("gs_a and gs_b differ in their registers");
    $display("gain_seq: gs_b gains written in vertical blanking");
    load_gains();
    wait_gains_ready();
    play_frame(0, STYLE_AS_IS, 1'b1, FRAME_GAP, FAULT_NONE, 0, 0, 1'b0);
    finish_output();
    check_read(ADDR_FRAME_COUNT, 2, 32'hFFFF, "FRAME_COUNT after gs_b");
    check_errors(0, "before the early sof");

    // the six rows of a gs frame all lie in zone row 0, so gains of zone rows 1 to 5
    // written during the wait leave its output as it is, even with the fill cut short
    frames = 2;
    for (int lead = 3; lead <= 6; lead++) begin
      word = 81 + 97 * (lead - 3);
      write_before_sof(ADDR_GAINS + 13'(4 * word), ~case_gains[word], lead, STYLE_AS_IS, 1'b1);
      $display("gain_seq: gain word %0d (zone row %0d) written, sof %0d pix_clk cycles after the response", word, word / 81, lead);
      finish_output();
      frames++;
      check_errors(0, $sformatf("after a sof %0d cycles behind a write to zone row %0d", lead, word / 81));
      check_read(ADDR_FRAME_COUNT, frames, 32'hFFFF, $sformatf("FRAME_COUNT after a sof %0d cycles behind a gain write", lead));
    end

    // row 0 zones rewritten with the gains they hold
    foreach (rewrites[i]) begin
      word = rewrites[i];
      write_before_sof(ADDR_GAINS + 13'(4 * word), case_gains[word], 2 * i + 1, STYLE_AS_IS, 1'b1);
      $display("gain_seq: gain word %0d (zone %0d) rewritten, sof %0d pix_clk cycles after the response", word, word / 9, 2 * i + 1);
      finish_output();
      frames++;
      check_errors(0, $sformatf("after a sof %0d cycles behind a rewrite of zone %0d", 2 * i + 1, word / 9));
      check_read(ADDR_FRAME_COUNT, frames, 32'hFFFF, $sformatf("FRAME_COUNT after a sof %0d cycles behind a rewrite", 2 * i + 1));
    end
  endtask

  // pix_rst_n falls between edges while a beat stands on the outputs, which must
  // hold it until the second rising edge after the fall
  task automatic reset_pixels_on_beat();
    logic [32:0] held;
    int tries;

    tries = 0;
    do begin
      @(posedge pix_clk);
      #(0.15 * period_ns);
      tries++;
      if (tries > 400) fail_now("pix_reset: no output beat to hold across the pixel reset");
    end while (!pix_out_valid);
    held = pixel_outputs();
    pix_rst_n = 1'b0;
    abandon_at_reset(frame_serial - 1);
    $display("pix_reset: pix_rst_n low at cycle %0d, %.2f ns after the rising edge, with a beat on the outputs", cycle, 0.15 * period_ns);
    @(negedge pix_clk);
    if (pixel_outputs() !== held)
      record_error($sformatf("pixel outputs changed as pix_rst_n fell between edges: valid %b data %s became valid %b data %s, expected no change before the second rising pix_clk edge",
                             held[32], pixels(held[29:0]), pix_out_valid, pixels(pix_out_data)));
  endtask

  // the cycle count after the rising edge that takes the next AXI write address
  task automatic wait_write_handshake(output int handshake_cycle);
    for (int waited = 0; !(s_axi_awvalid && s_axi_awready); waited++) begin
      cfg_sample_point();
      if (waited > AXI_TIMEOUT) fail_now("AXI time-out waiting for a write handshake");
    end
    @(posedge pix_clk);
    @(negedge pix_clk);
    handshake_cycle = cycle;
  endtask

  task automatic run_pixel_reset();
    stimulus_t entry;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] data;
    logic [31:0] kept_word;
    logic [31:0] gain_words[0:GAIN_WORDS-1];
    int sweep_words[8] = '{485, 479, 447, 382, 381, 318, 254, 126};
    int word;
    int offer_cycle;
    int handshake_offset;
    int write_edge;
    int read_edge;
    int rows;
    int beats;

    load_case("rm_small");
    configure();

    // flags raised before the reset stay in ERRORS
    play_frame(0, STYLE_PACKED, 1'b1, FRAME_GAP, FAULT_SHORT_BLANK, 3, 0, 1'b0);
    finish_output();
    check_errors(BLANK_SHORT | FRAME_DROPPED, "after short blanking");
    wait_cycles(SETTLE_CYCLES);

    rows = rows_driven;
    play_frame(0, STYLE_AS_IS, 1'b1, FRAME_GAP, FAULT_NONE, 0, 0, 1'b0);
    wait (rows_driven >= rows + 6);
    beats = beats_driven;
    wait (beats_driven >= beats + 5);
    reset_pixels_on_beat();

    wait_status(0, 1'b1, "STATUS.PIX_RESET to set");
    axi_write(ADDR_GAINS + 13'(4 * 5), ~case_gains[5], 4'hF, SLVERR);
    axi_read(ADDR_GAINS + 13'(4 * 5), data, SLVERR);
    if (data !== '0) record_error($sformatf("gain read during the pixel reset gave 0x%h, expected 0", data));
    check_read(ADDR_STATUS, 32'h1, 32'h1, "STATUS.PIX_RESET during the pixel reset");
    finish_stream();
    wait_cycles(40);

    // sof beats in both synchronizer cycles after pix_rst_n rises, then the rest of a frame
    entry = '0;
    entry.valid = 1'b1;
    entry.sof = 1'b1;
    entry.sol = 1'b1;
    entry.data = case_in[in_first[1]][29:0];
    entry.release_reset = 1'b1;
    stimulus.push_back(entry);
    play_frame(1, STYLE_AS_IS, 1'b0, 0, FAULT_NONE, 0, 0, 1'b0);
    finish_output();
    wait_gains_ready();
    check_read(ADDR_STATUS, 32'h0, 32'h1, "STATUS.PIX_RESET after the pixel reset");
    check_registers("through the pixel reset");
    check_read(ADDR_GAINS + 13'(4 * 5), case_gains[5], '1, "gain word 5 after a write during the pixel reset");
    check_read(ADDR_FRAME_COUNT, 0, 32'hFFFF, "FRAME_COUNT after the pixel reset");
    check_errors(BLANK_SHORT | FRAME_DROPPED, "kept through the pixel reset");
    axi_write(ADDR_ERRORS, BLANK_SHORT | FRAME_DROPPED, 4'hF, OKAY);
    check_errors(0, "after clearing");
    wait_gains_ready();

    play_frame(1, STYLE_AS_IS, 1'b1, FRAME_GAP, FAULT_NONE, 0, 0, 1'b0);
    finish_output();
    check_read(ADDR_FRAME_COUNT, 1, 32'hFFFF, "FRAME_COUNT after the clean frame");

    // the reset starts while a gain access from a row end may still wait for the
    // row-set fill, and both OKAY with the access done and SLVERR with nothing done pass
    for (int in_flight = 0; in_flight < 2; in_flight++) begin
      rows = rows_driven;
      play_frame(0, STYLE_AS_IS, 1'b1, FRAME_GAP, FAULT_NONE, 0, 0, 1'b0);
      wait (rows_driven >= rows + 5);
      fork
        axi_access(in_flight == 0, in_flight == 1, ADDR_GAINS + 13'(4 * 5), ~case_gains[5], 4'hF, ADDR_GAINS + 13'(4 * 5), 0, 1'b0,
                   write_response, read_response, data, write_edge, read_edge);
        begin
          wait_cycles(6);
          pix_rst_n = 1'b0;
          abandon_at_reset(frame_serial - 1);
        end
      join
      kept_word = case_gains[5];
      if (in_flight == 0) begin
        $display("pix_reset: gain write in flight at the reset answered %s", response_name(write_response));
        if (write_response !== OKAY && write_response !== SLVERR)
          record_error({"gain write in flight at the pixel reset answered ", response_name(write_response)});
        if (write_response === OKAY) kept_word = ~case_gains[5];
      end else begin
        $display("pix_reset: gain read in flight at the reset answered %s", response_name(read_response));
        if (!(read_response === OKAY && data === case_gains[5]) && !(read_response === SLVERR && data === '0))
          record_error($sformatf("gain read in flight at the pixel reset answered %s 0x%h, expected OKAY 0x%h or SLVERR 0",
                                 response_name(read_response), data, case_gains[5]));
      end
      finish_stream();
      wait_cycles(40);
      pix_rst_n = 1'b1;
      wait_gains_ready();
      check_read(ADDR_GAINS + 13'(4 * 5), kept_word, '1, "gain word 5 after an access in flight at the pixel reset");
      axi_write(ADDR_GAINS + 13'(4 * 5), case_gains[5], 4'hF, OKAY);
      wait_gains_ready();
    end

    // pix_rst_n falls 0.3 ns before a rising edge, from three edges before the AW
    // handshake of a gain write (edge H) to four after it, so that the domain enters
    // reset before, while and after the write is carried into the macros
    cfg_drive_point();
    offer_cycle = cycle;
    fork
      axi_write(ADDR_GAINS + 13'(4 * 5), case_gains[5], 4'hF, OKAY);
      begin
        wait_write_handshake(handshake_offset);
        handshake_offset -= offer_cycle;
      end
    join
    gain_words = case_gains;
    foreach (sweep_words[i]) begin
      word = sweep_words[i];
      cfg_drive_point();
      fork
        axi_access(1'b1, 1'b0, ADDR_GAINS + 13'(4 * word), ~gain_words[word], 4'hF, '0, 0, 1'b0,
                   write_response, read_response, data, write_edge, read_edge);
        begin
          repeat (handshake_offset + i - 4) @(posedge pix_clk);
          #(period_ns - 0.3);
          pix_rst_n = 1'b0;
        end
      join
      wait_cycles(8);
      pix_rst_n = 1'b1;
      wait_gains_ready();
      axi_read(ADDR_GAINS + 13'(4 * word), data, OKAY);
      $display("pix_reset: pix_rst_n fell 0.3 ns before edge H%s of the write of gain word %0d, answered %s, word %s",
               i == 3 ? "" : $sformatf(" %s %0d", i < 3 ? "-" : "+", i < 3 ? 3 - i : i - 3), word, response_name(write_response),
               data === ~gain_words[word] ? "written" : data === gain_words[word] ? "kept" : "corrupt");
      if (write_response !== OKAY && write_response !== SLVERR)
        record_error({"gain write cut by a pixel reset answered ", response_name(write_response)});
      if (data === ~gain_words[word]) begin
        gain_words[word] = data;
        if (write_response !== OKAY)
          record_error($sformatf("gain word %0d was written but its write answered %s, expected OKAY exactly when it is done",
                                 word, response_name(write_response)));
      end else if (data === gain_words[word]) begin
        if (write_response === OKAY)
          record_error($sformatf("gain word %0d kept its old value but its write answered OKAY", word));
      end else begin
        record_error($sformatf("gain word %0d written as pix_rst_n fell reads 0x%h, neither its old 0x%h nor its new 0x%h",
                               word, data, gain_words[word], ~gain_words[word]));
      end
    end
    for (int k = 0; k < GAIN_WORDS; k++)
      check_read(ADDR_GAINS + 13'(4 * k), gain_words[k], '1, $sformatf("gain word %0d after pixel resets during gain writes", k));
    foreach (sweep_words[i]) axi_write(ADDR_GAINS + 13'(4 * sweep_words[i]), case_gains[sweep_words[i]], 4'hF, OKAY);

    // a sof during the first fill after a pixel reset finds no row 0 set cached
    @(negedge pix_clk);
    pix_rst_n = 1'b0;
    wait_cycles(8);
    entry = '0;
    entry.release_reset = 1'b1;
    stimulus.push_back(entry);
    play_frame(0, STYLE_AS_IS, 1'b0, 3, FAULT_NONE, 0, 0, 1'b0);
    $display("pix_reset: sof 3 cycles after the pixel domain leaves reset");
    finish_output();
    check_errors(SOF_EARLY | FRAME_DROPPED, "after a sof during the first fill after a pixel reset");
    check_read(ADDR_FRAME_COUNT, 0, 32'hFFFF, "FRAME_COUNT after a sof during the first fill");
    clear_errors(SOF_EARLY | FRAME_DROPPED);

    play_frame(1, STYLE_AS_IS, 1'b1, FRAME_GAP, FAULT_NONE, 0, 0, 1'b0);
    finish_output();
    check_read(ADDR_FRAME_COUNT, 1, 32'hFFFF, "FRAME_COUNT after the last pixel reset");
    check_errors(0, "at the end");

    run_pixel_reset_fills();
  endtask

  // STATUS read back to back from the rise of pix_rst_n, after a pixel reset alone
  // that follows the given number of register writes since the configuration reset.
  // Revision 0 clears its copy of the write toggle with the pixel reset, so after
  // an odd number of writes it runs a second row 0 fill right behind the first.
  task automatic check_fill_after_pixel_reset(input int writes, input int low_cycles);
    logic [31:0] data;
    string fault;
    string reads;
    bit second_fill;
    bit reset_cleared;
    bit ready_seen;
    int ready_bound;
    int window_end;
    int leave_edge;
    int offset;
    int first_ready;
    int second_fill_offset;

    second_fill = metal_rev == 4'd0 && writes % 2 == 1;
    ready_bound = second_fill ? RESET_READY_EDGES + FILL_EDGES : RESET_READY_EDGES;
    window_end = RESET_READY_EDGES + 6;
    wait_gains_ready();
    check_read(ADDR_STATUS, 32'h2, '1, "STATUS waiting before a pixel reset");

    @(negedge pix_clk);
    pix_rst_n = 1'b0;
    wait_cycles(low_cycles);
    pix_rst_n = 1'b1;
    leave_edge = cycle + 2;

    fault = "";
    reads = "";
    reset_cleared = 1'b0;
    ready_seen = 1'b0;
    first_ready = -1;
    second_fill_offset = -1;
    do begin
      axi_read(ADDR_STATUS, data, OKAY);
      offset = read_response_edge - leave_edge;
      reads = {reads, $sformatf(" 0x%0h@%0d", data, offset)};
      if (fault == "") begin
        if ($isunknown(data) || (data & ~32'h3) != 0 || data == 32'h3)
          fault = "a value other than 0x0, 0x1 or 0x2";
        else if (data[0] && reset_cleared)
          fault = "PIX_RESET set again";
        else if (!data[1] && ready_seen)
          fault = "GAINS_READY cleared again, so a later row 0 fill ran";
        else if (data[1] && offset < FILL_EDGES)
          fault = $sformatf("GAINS_READY before a row 0 fill of %0d edges could end", FILL_EDGES);
        else if (data != 32'h2 && offset >= ready_bound)
          fault = $sformatf("GAINS_READY missing %0d or more edges after the pixel domain left reset", ready_bound);
        else if (second_fill && offset >= RESET_READY_EDGES && offset <= window_end && data != 32'h0)
          fault = $sformatf("revision 0 reads 0x0 from %0d to %0d edges, in its second row 0 fill", RESET_READY_EDGES, window_end);
      end
      if (!data[0]) reset_cleared = 1'b1;
      if (data[1] && !ready_seen) begin
        ready_seen = 1'b1;
        first_ready = offset;
      end
      if (data == 32'h0 && offset >= RESET_READY_EDGES && offset <= window_end) second_fill_offset = offset;
    end while (offset < ready_bound + 2 * FILL_EDGES);

    if (fault != "") begin
      record_error($sformatf("STATUS after a pixel reset of %0d pix_clk cycles behind %0d register writes: %s; reads (value@edges after the pixel domain left reset):%s",
                             low_cycles, writes, fault, reads));
    end else if (second_fill) begin
      if (second_fill_offset < 0) fail_now($sformatf("bench: no STATUS read answered %0d to %0d edges after the pixel domain left reset", RESET_READY_EDGES, window_end));
      $display("pix_reset: revision 0's known fault seen as expected: after a pixel reset of %0d pix_clk cycles behind %0d register writes STATUS reads 0x0 at %0d edges and 0x2 from %0d, a second row 0 fill",
               low_cycles, writes, second_fill_offset, first_ready);
    end else begin
      $display("pix_reset: pixel reset of %0d pix_clk cycles behind %0d register writes, STATUS 0x2 from %0d edges after the pixel domain left reset",
               low_cycles, writes, first_ready);
    end
  endtask

  // a configuration reset, then three register writes and a fourth, each followed
  // by pixel resets of 4 and 30 cycles
  task automatic run_pixel_reset_fills();
    cfg_drive_point();
    cfg_rst_n = 1'b0;
    repeat (4) cfg_drive_point();
    cfg_rst_n = 1'b1;
    axi_write(ADDR_LINE_PIXELS, case_register(ADDR_LINE_PIXELS, 6144), 4'hF, OKAY);
    axi_write(ADDR_CTRL, case_register(ADDR_CTRL, 1), 4'hF, OKAY);
    axi_write(ADDR_HYSTERESIS, case_register(ADDR_HYSTERESIS, 16), 4'hF, OKAY);
    check_fill_after_pixel_reset(3, 4);
    check_fill_after_pixel_reset(3, 30);

    axi_write(ADDR_FRAME_ROWS, case_register(ADDR_FRAME_ROWS, 6), 4'hF, OKAY);
    check_fill_after_pixel_reset(4, 4);
    check_fill_after_pixel_reset(4, 30);

    load_registers();
    wait_gains_ready();
  endtask

  // s_axi_arready, or with response set s_axi_rvalid, seen at a sample point
  task automatic wait_read_channel(input bit response);
    for (int waited = 0; ; waited++) begin
      cfg_sample_point();
      if (response ? s_axi_rvalid : s_axi_arready) break;
      if (waited > AXI_TIMEOUT) fail_now(response ? "AXI time-out waiting for s_axi_rvalid" : "AXI time-out waiting for s_axi_arready");
    end
  endtask

  // a write offered as cfg_rst_n may fall; the master gives it up once the
  // configuration domain is in reset, and notes the cfg_cycle of a response
  task automatic write_into_reset(input logic [12:0] address, input logic [31:0] data, output bit taken, output int response_edge);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    taken = 1'b0;
    response_edge = -1;
    for (int waited = 0; response_edge < 0; waited++) begin
      cfg_sample_point();
      if (!cfg_reset_stages[1]) break;
      if (write_open && s_axi_bvalid) begin
        response_edge = cfg_cycle;
        write_open = 1'b0;
        if (s_axi_bresp !== OKAY) record_error({"register write before a configuration reset answered ", response_name(s_axi_bresp)});
      end
      if (s_axi_awvalid && s_axi_awready) begin
        taken = 1'b1;
        write_open = 1'b1;
      end
      if (waited > AXI_TIMEOUT) fail_now("AXI time-out on a write offered as cfg_rst_n fell");
      cfg_drive_point();
      if (taken) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    write_open = 1'b0;
  endtask

  task automatic run_cfg_reset();
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] data;
    logic [34:0] held;
    logic [31:0] value;
    string outcome;
    string fall_point;
    bit taken;
    int response_edge;
    int offer_edge;
    int latency;
    int write_edge;
    int read_edge;
    int rows;
    int frames;
    int old_frames;

    load_case("rm_small");
    configure();
    rows = rows_driven;
    play_frame(0, STYLE_AS_IS, 1'b1, FRAME_GAP, FAULT_NONE, 0, 0, 1'b0);
    wait (rows_driven >= rows + 5);
    cfg_drive_point();
    cfg_rst_n = 1'b0;
    $display("cfg_reset: cfg_rst_n low at cycle %0d, after row 4 of the frame", cycle);
    repeat (6) cfg_drive_point();

    // a write and a read offered as cfg_rst_n rises wait for the synchronizer
    axi_access(1'b1, 1'b1, ADDR_HYSTERESIS, 32'h55, 4'hF, ADDR_HYSTERESIS, 0, 1'b1,
               write_response, read_response, data, write_edge, read_edge);
    if (write_response !== OKAY || read_response !== OKAY)
      record_error($sformatf("accesses after cfg_rst_n rose: responses %s and %s, expected OKAY",
                             response_name(write_response), response_name(read_response)));
    if (data !== 32'h55) record_error($sformatf("HYSTERESIS read after the write in the same cycle gave 0x%h, expected 0x55", data));
    axi_write(ADDR_HYSTERESIS, 16, 4'hF, OKAY);
    check_reset_values();
    check_read(ADDR_INFO, info_value(), '1, "INFO after the configuration reset");

    // the frame in progress ends exactly, and the next is not taken
    finish_output();
    play_frame(1, STYLE_AS_IS, 1'b0, FRAME_GAP, FAULT_NONE, 0, 0, 1'b0);
    finish_output();
    check_errors(sof_disabled_flag, "after a frame with ENABLE clear");
    axi_write(ADDR_ERRORS, SOF_DISABLED, 4'hF, OKAY);

    load_registers();
    wait_gains_ready();
    play_frame(1, STYLE_AS_IS, 1'b1, FRAME_GAP, FAULT_NONE, 0, 0, 1'b0);
    finish_output();

    // a read response held by a low s_axi_rready stays until the second rising
    // cfg_clk edge after an off-edge fall of cfg_rst_n, and is gone after it
    cfg_drive_point();
    s_axi_araddr = ADDR_HYSTERESIS;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b0;
    wait_read_channel(1'b0);
    read_open = 1'b1;
    cfg_drive_point();
    s_axi_arvalid = 1'b0;
    wait_read_channel(1'b1);
    held = {s_axi_rvalid, s_axi_rresp, s_axi_rdata};
    @(posedge cfg_clk);
    #(0.3 * period_ns);
    cfg_rst_n = 1'b0;
    $display("cfg_reset: cfg_rst_n low %.2f ns after a rising cfg_clk edge, with a read response held", 0.3 * period_ns);
    @(posedge cfg_clk);
    @(negedge pix_clk);
    if ({s_axi_rvalid, s_axi_rresp, s_axi_rdata} !== held)
      record_error($sformatf("held read response {rvalid, rresp, rdata} 0x%h became 0x%h before the second rising cfg_clk edge after cfg_rst_n fell",
                             held, {s_axi_rvalid, s_axi_rresp, s_axi_rdata}));
    @(posedge cfg_clk);
    @(negedge pix_clk);
    if (s_axi_rvalid !== 1'b0) record_error("s_axi_rvalid still high after the second rising cfg_clk edge after cfg_rst_n fell");
    read_open = 1'b0;
    s_axi_rready = 1'b1;
    repeat (3) cfg_drive_point();
    cfg_rst_n = 1'b1;
    check_reset_values();

    // A register write starts a fill two pix_clk edges after s_axi_bvalid rises (edge B),
    // and the fill takes its snapshot then. cfg_rst_n falls 0.3 of a cycle after edge B + k,
    // and the next sof is sampled at B + 3, during that fill. Where s_axi_bvalid still rose,
    // the domain entered reset at B + 2 or later, so the snapshot and the frame hold the old
    // configuration. Elsewhere the frame runs with the old or is ignored with the reset
    // configuration, whose ENABLE is clear, and a mix of the two shows as other output or a flag.
    value = case_register(ADDR_HYSTERESIS, 16);
    cfg_drive_point();
    offer_edge = cfg_cycle;
    write_into_reset(ADDR_HYSTERESIS, value, taken, response_edge);
    latency = response_edge - offer_edge;
    $display("cfg_reset: s_axi_bvalid of a register write rises %0d cfg_clk edges after the offer", latency);
    if (latency < 1 || latency > 16) fail_now($sformatf("cfg_reset: register write answered %0d cfg_clk edges after the offer", latency));
    wait_gains_ready();
    axi_read(ADDR_FRAME_COUNT, data, OKAY);
    frames = int'(data[15:0]);
    old_frames = 0;

    // the write is offered four cfg_clk cycles in, so the earliest falls come before it
    for (int k = -7; k <= 1; k++) begin
      load_registers();
      wait_gains_ready();
      cfg_drive_point();
      fork
        begin
          repeat (4) cfg_drive_point();
          offer_edge = cfg_cycle;
          write_into_reset(ADDR_HYSTERESIS, value, taken, response_edge);
        end
        begin
          repeat (8 + 2 * latency + k) @(posedge pix_clk);
          #(0.3 * period_ns);
          cfg_rst_n = 1'b0;
        end
        begin
          repeat (8 + 2 * latency + 2) @(posedge pix_clk);
          play_frame(0, STYLE_AS_IS, 1'b1, 0, FAULT_NONE, 0, 0, 1'b0);
        end
      join
      fall_point = k == 0 ? "B" : $sformatf("B %s %0d", k < 0 ? "-" : "+", k < 0 ? -k : k);
      wait_cycles(8);
      cfg_drive_point();
      cfg_rst_n = 1'b1;
      finish_stream();
      for (int waited = 0; waited < 400 && expected.size() > 0; waited++) @(negedge pix_clk);
      if (expected.size() == 0) begin
        old_frames++;
        outcome = "ran with the old configuration";
      end else if (expected.size() == out_first[1] - out_first[0]) begin
        outcome = "was ignored with the reset configuration";
        if (response_edge >= 0)
          record_error({"cfg_rst_n fell 0.3 cycles after edge ", fall_point,
                        " and s_axi_bvalid rose at B, so the fill at B + 2 took the old configuration, but the frame at B + 3 was ignored"});
      end else begin
        outcome = "stopped part way";
        record_error($sformatf("cfg_rst_n fell 0.3 cycles after edge %s: %0d of %0d output beats missing, neither the old nor the reset configuration",
                               fall_point, expected.size(), out_first[1] - out_first[0]));
      end
      expected.delete();
      $display("cfg_reset: cfg_rst_n fell 0.3 cycles after edge %s, s_axi_bvalid %s; the frame %s",
               fall_point, response_edge < 0 ? "never rose" : response_edge - offer_edge == latency ? "rose at B" : "rose late", outcome);
      check_read(ADDR_FRAME_COUNT, frames + old_frames, 32'hFFFF, {"FRAME_COUNT after cfg_rst_n fell after edge ", fall_point});
      check_errors(0, {"after cfg_rst_n fell after edge ", fall_point});
      axi_read(ADDR_STATUS, data, OKAY);
      if (data[1] !== 1'b1)
        fail_now($sformatf("after cfg_rst_n fell 0.3 cycles after edge %s the pixel domain does not wait for sof (STATUS 0x%h), so the sof at B + 3 was taken as early",
                           fall_point, data));
    end

    run_first_access_after_cfg_reset();
  endtask

  // cfg_rst_n low for four cfg_clk cycles with the block waiting for sof, and one
  // access offered in the first cfg_clk cycle after it rises
  task automatic access_after_cfg_reset(input bit do_write, input logic [12:0] address, input logic [31:0] write_data,
                                        output logic [1:0] response, output logic [31:0] read_data);
    logic [1:0] write_response;
    logic [1:0] read_response;
    int write_edge;
    int read_edge;

    wait_gains_ready();
    check_read(ADDR_STATUS, 32'h2, '1, "STATUS waiting before a configuration reset");
    cfg_drive_point();
    cfg_rst_n = 1'b0;
    repeat (3) cfg_drive_point();
    axi_access(do_write, !do_write, address, write_data, 4'hF, address, 0, 1'b1,
               write_response, read_response, read_data, write_edge, read_edge);
    response = do_write ? write_response : read_response;
  endtask

  // Revision 0 resets its copy of the pixel reset state with the configuration
  // domain, so for two cycles after a configuration reset it answers gain-table
  // accesses with SLVERR and reads STATUS.PIX_RESET set.
  task automatic run_first_access_after_cfg_reset();
    logic [1:0] response;
    logic [31:0] data;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] table_word;
    logic [31:0] status;
    logic [12:0] address;
    string outcome;
    int offset;

    address = ADDR_GAINS + 13'(4 * 100);
    old_word = case_gains[100];
    new_word = old_word ^ 32'h5A5A_5A5A;
    load_registers();
    check_read(address, old_word, '1, "gain word 100 before the configuration resets");

    // gain write
    access_after_cfg_reset(1'b1, address, new_word, response, data);
    axi_read(address, table_word, OKAY);
    if (table_word === new_word) outcome = "written";
    else if (table_word === old_word) outcome = "kept";
    else outcome = "corrupt";
    $display("cfg_reset: gain write offered as cfg_rst_n rose answered %s, word 100 %s", response_name(response), outcome);
    if (metal_rev == 4'd0) begin
      if (response !== SLVERR || table_word !== old_word)
        record_error($sformatf("revision 0: gain write offered as cfg_rst_n rose answered %s and word 100 reads 0x%h, expected its known fault, SLVERR with the word kept (0x%h)",
                               response_name(response), table_word, old_word));
      else
        $display("cfg_reset: revision 0's known fault seen as expected: the gain write was refused with SLVERR");
    end else begin
      if (response !== OKAY)
        record_error($sformatf("gain write offered as cfg_rst_n rose answered %s, expected OKAY", response_name(response)));
      if (table_word !== new_word)
        record_error($sformatf("gain word 100 after a write offered as cfg_rst_n rose reads 0x%h, expected the word written, 0x%h", table_word, new_word));
    end

    // gain read
    access_after_cfg_reset(1'b0, address, '0, response, data);
    $display("cfg_reset: gain read offered as cfg_rst_n rose answered %s 0x%h", response_name(response), data);
    if (metal_rev == 4'd0) begin
      if (response !== SLVERR || data !== '0)
        record_error($sformatf("revision 0: gain read offered as cfg_rst_n rose answered %s 0x%h, expected its known fault, SLVERR 0",
                               response_name(response), data));
      else
        $display("cfg_reset: revision 0's known fault seen as expected: the gain read was refused with SLVERR");
    end else if (response !== OKAY || data !== table_word) begin
      record_error($sformatf("gain read offered as cfg_rst_n rose answered %s 0x%h, expected OKAY 0x%h", response_name(response), data, table_word));
    end

    // STATUS read, answered while the fill that the reset started is in progress
    access_after_cfg_reset(1'b0, ADDR_STATUS, '0, response, status);
    offset = read_response_edge - (cfg_reset_edge + 4);
    $display("cfg_reset: STATUS read offered as cfg_rst_n rose answered %s 0x%h, %0d edges after the fill started",
             response_name(response), status, offset);
    if (offset < 4 || offset > FILL_EDGES - 1)
      fail_now($sformatf("bench: STATUS answered %0d edges after the fill started, not inside it with its lag", offset));
    if (response !== OKAY)
      record_error({"STATUS read offered as cfg_rst_n rose answered ", response_name(response)});
    if (metal_rev == 4'd0) begin
      if (status !== 32'h1)
        record_error($sformatf("revision 0: STATUS read offered as cfg_rst_n rose gave 0x%h, expected its known fault, 0x1 (PIX_RESET set)", status));
      else
        $display("cfg_reset: revision 0's known fault seen as expected: STATUS read 0x1, PIX_RESET set with the pixel domain running");
    end else if (status !== 32'h0) begin
      record_error($sformatf("STATUS read offered as cfg_rst_n rose gave 0x%h, expected 0x0 (PIX_RESET clear, and GAINS_READY clear in the fill that the reset started)", status));
    end

    axi_write(address, old_word, 4'hF, OKAY);
    check_read(address, old_word, '1, "gain word 100 restored");
    check_reset_values();
  endtask

  task automatic run_axi();
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] data;
    logic [12:0] unmapped[8];
    int write_edge;
    int read_edge;
    int rows;

    wait_gains_ready();
    check_reset_values();
    check_read(ADDR_FRAME_COUNT, 0, '1, "FRAME_COUNT reset value");
    check_read(ADDR_INFO, info_value(), '1, "INFO");
    check_read(ADDR_STATUS, 32'h2, '1, "STATUS idle after reset");

    // byte strobes and unused bits
    axi_write(ADDR_LINE_PIXELS, 32'h0000_1234, 4'hF, OKAY);
    check_read(ADDR_LINE_PIXELS, 32'h1234, '1, "LINE_PIXELS full write");
    axi_write(ADDR_LINE_PIXELS, 32'hFFFF_0BFF, 4'h2, OKAY);
    check_read(ADDR_LINE_PIXELS, 32'h0B34, '1, "LINE_PIXELS byte 1");
    axi_write(ADDR_LINE_PIXELS, 32'hFFFF_FF30, 4'h1, OKAY);
    check_read(ADDR_LINE_PIXELS, 32'h0B30, '1, "LINE_PIXELS byte 0");
    axi_write(ADDR_LINE_PIXELS, 32'hFFFF_FFFF, 4'h0, OKAY);
    check_read(ADDR_LINE_PIXELS, 32'h0B30, '1, "LINE_PIXELS no strobe");
    axi_write(ADDR_LINE_PIXELS, 32'hFFFF_FFFF, 4'hF, OKAY);
    check_read(ADDR_LINE_PIXELS + 13'h3, 32'h1FFF, '1, "LINE_PIXELS width, address bits 1:0 ignored");
    axi_write(ADDR_HYSTERESIS, 32'hA5A5_A5A5, 4'hE, OKAY);
    check_read(ADDR_HYSTERESIS, 16, '1, "HYSTERESIS upper strobes");
    axi_write(ADDR_HYSTERESIS + 13'h1, 32'h0000_005A, 4'h1, OKAY);
    check_read(ADDR_HYSTERESIS, 32'h5A, '1, "HYSTERESIS through address 0x21");
    axi_write(ADDR_FRAME_ROWS, 32'hFFFF_FFFF, 4'hF, OKAY);
    check_read(ADDR_FRAME_ROWS, 32'h3FFF, '1, "FRAME_ROWS width");
    axi_write(ADDR_ZONE_ORIGIN, 32'hFFFF_FFFF, 4'hF, OKAY);
    check_read(ADDR_ZONE_ORIGIN, 32'h3FFF, '1, "ZONE_ORIGIN width");
    axi_write(ADDR_ZONE_WIDTH, 32'hFFFF_FFFF, 4'hF, OKAY);
    check_read(ADDR_ZONE_WIDTH, 32'h3FFF, '1, "ZONE_WIDTH width");
    axi_write(ADDR_ZONE_HEIGHT, 32'hFFFF_FFFF, 4'hF, OKAY);
    check_read(ADDR_ZONE_HEIGHT, 32'h3FFF, '1, "ZONE_HEIGHT width");
    axi_write(ADDR_CTRL, 32'hFFFF_FFFE, 4'hF, OKAY);
    check_read(ADDR_CTRL, 32'h2, '1, "CTRL width");
    axi_write(ADDR_ERRORS, 32'hFFFF_FFFF, 4'hF, OKAY);
    check_errors(0, "after writing ones with no flag set");

    // read-only and unused registers
    axi_write(ADDR_FRAME_COUNT, 32'hFFFF_FFFF, 4'hF, OKAY);
    check_read(ADDR_FRAME_COUNT, 0, '1, "FRAME_COUNT is read-only");
    axi_write(ADDR_INFO, 32'hFFFF_FFFF, 4'hF, OKAY);
    check_read(ADDR_INFO, info_value(), '1, "INFO is read-only");
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, OKAY);
    for (int address = 'h2C; address <= 'hFC; address += 4) begin
      axi_write(13'(address), 32'hFFFF_FFFF, 4'hF, OKAY);
      check_read(13'(address), 0, '1, $sformatf("unused register 0x%h", 13'(address)));
    end
    restore_reset_values();

    // gain table
    load_case("rm_small");
    load_gains();

    // unmapped addresses, with writes that would alias a register or a gain word
    unmapped = '{13'h0100, 13'h0104, 13'h0800, 13'h0FFC, 13'h1798, 13'h1800, 13'h1C00, 13'h1FFC};
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, DECERR);
      axi_read(unmapped[i], data, DECERR);
      if (data !== '0) record_error($sformatf("read of unmapped 0x%h gave 0x%h, expected 0", unmapped[i], data));
    end
    check_reset_values();
    for (int k = 0; k < GAIN_WORDS; k++)
      check_read(ADDR_GAINS + 13'(4 * k), case_gains[k], '1, $sformatf("gain word %0d read back", k));

    // partial strobes are refused
    axi_write(ADDR_GAINS + 13'(4 * 7), ~case_gains[7], 4'h3, SLVERR);
    axi_write(ADDR_GAINS + 13'(4 * 7), ~case_gains[7], 4'hE, SLVERR);
    axi_write(ADDR_GAINS + 13'(4 * 7), ~case_gains[7], 4'h0, SLVERR);
    check_read(ADDR_GAINS + 13'(4 * 7), case_gains[7], '1, "gain word 7 after partial strobes");

    // responses held by a low ready
    axi_access(1'b1, 1'b0, ADDR_GAINS + 13'(4 * 9), case_gains[9], 4'hF, '0, 3, 1'b0,
               write_response, read_response, data, write_edge, read_edge);
    if (write_response !== OKAY) record_error({"held write response ", response_name(write_response)});
    axi_access(1'b0, 1'b1, '0, '0, '0, ADDR_GAINS + 13'(4 * 9), 3, 1'b0,
               write_response, read_response, data, write_edge, read_edge);
    if (read_response !== OKAY || data !== case_gains[9])
      record_error($sformatf("held read response %s data 0x%h, expected OKAY 0x%h", response_name(read_response), data, case_gains[9]));

    // a write and a read in the same cycle: the write goes first
    axi_access(1'b1, 1'b1, ADDR_HYSTERESIS, 32'h33, 4'hF, ADDR_HYSTERESIS, 0, 1'b0,
               write_response, read_response, data, write_edge, read_edge);
    if (write_response !== OKAY || read_response !== OKAY || data !== 32'h33)
      record_error($sformatf("HYSTERESIS write and read together: %s, %s, 0x%h, expected OKAY, OKAY, 0x33",
                             response_name(write_response), response_name(read_response), data));
    axi_access(1'b1, 1'b1, ADDR_GAINS + 13'(4 * 11), 32'h5A5A_5A5A, 4'hF, ADDR_GAINS + 13'(4 * 11), 0, 1'b0,
               write_response, read_response, data, write_edge, read_edge);
    if (write_response !== OKAY || read_response !== OKAY || data !== 32'h5A5A_5A5A)
      record_error($sformatf("gain word 11 write and read together: %s, %s, 0x%h, expected OKAY, OKAY, 0x5a5a5a5a",
                             response_name(write_response), response_name(read_response), data));
    axi_write(ADDR_GAINS + 13'(4 * 11), case_gains[11], 4'hF, OKAY);
    axi_write(ADDR_HYSTERESIS, 16, 4'hF, OKAY);

    // configuration written during a frame waits for the next fill
    load_registers();
    check_registers("after loading");
    wait_gains_ready();
    check_read(ADDR_STATUS, 32'h2, '1, "STATUS enabled and waiting");
    rows = rows_driven;
    play_frame(0, STYLE_AS_IS, 1'b1, FRAME_GAP, FAULT_NONE, 0, 0, 1'b0);
    for (int row = 0; row < frame_rows; row++) begin
      wait (rows_driven >= rows + row + 1);
      if (row == 2) begin
        check_read(ADDR_STATUS, 32'h4, 32'h4, "STATUS.FRAME_ACTIVE in a frame");
        axi_write(ADDR_CTRL, case_register(ADDR_CTRL, 1) ^ 32'h2, 4'hF, OKAY);
        axi_write(ADDR_HYSTERESIS, 0, 4'hF, OKAY);
        axi_write(ADDR_ZONE_WIDTH, 6, 4'hF, OKAY);
      end else if (row == 7) begin
        axi_write(ADDR_CTRL, case_register(ADDR_CTRL, 1), 4'hF, OKAY);
        axi_write(ADDR_HYSTERESIS, case_register(ADDR_HYSTERESIS, 16), 4'hF, OKAY);
        axi_write(ADDR_ZONE_WIDTH, case_register(ADDR_ZONE_WIDTH, 1368), 4'hF, OKAY);
      end else begin
        // gain-table traffic through the row-set fill in the line blanking
        for (int k = 9 * row; k < 9 * row + 4; k++) begin
          check_read(ADDR_GAINS + 13'(4 * k), case_gains[k], '1, $sformatf("gain word %0d in line blanking", k));
          if (row < frame_rows - 1) axi_write(ADDR_GAINS + 13'(4 * k), case_gains[k], 4'hF, OKAY);
        end
      end
    end
    play_frame(1, STYLE_AS_IS, 1'b1, FRAME_GAP, FAULT_NONE, 0, 0, 1'b0);
    finish_output();
    check_read(ADDR_FRAME_COUNT, 2, 32'hFFFF, "FRAME_COUNT after two frames");
    check_read(ADDR_STATUS, 32'h0, 32'h4, "STATUS.FRAME_ACTIVE after the frames");

    // mode change in vertical blanking
    load_case("bn_small");
    load_gains();
    load_registers();
    wait_gains_ready();
    play_frame(0, STYLE_PACKED, 1'b1, FRAME_GAP, FAULT_NONE, 0, 0, 1'b0);
    play_frame(1, STYLE_PACKED, 1'b1, MIN_BLANK, FAULT_NONE, 0, 0, 1'b0);
    finish_output();
    $display("axi: binning latency at most %0d cycles beyond the row delay", worst_latency);
    $display("FIGURE latency_cycles %0d", worst_latency);
    check_read(ADDR_FRAME_COUNT, 4, 32'hFFFF, "FRAME_COUNT after the mode change");
    check_errors(0, "after the mode change");
  endtask

  task automatic clear_errors(input logic [31:0] flags);
    axi_write(ADDR_ERRORS, flags, 4'hF, OKAY);
    check_errors(0, "after clearing");
    wait_cycles(SETTLE_CYCLES);
  endtask

  task automatic run_errors();
    int rows;
    int frames;

    load_case("rm_small");
    configure();

    $display("errors: short row");
    play_frame(0, STYLE_PACKED, 1'b1, FRAME_GAP, FAULT_SHORT_ROW, 5, 7, 1'b0);
    finish_output();
    check_errors(ROW_SHORT | FRAME_DROPPED, "after a short row");
    axi_write(ADDR_ERRORS, FRAME_DROPPED, 4'hF, OKAY);
    check_errors(ROW_SHORT, "after clearing FRAME_DROPPED alone");
    clear_errors(ROW_SHORT);
    play_frame(1, STYLE_PACKED, 1'b1, FRAME_GAP, FAULT_NONE, 0, 0, 1'b0);
    finish_output();

    $display("errors: blanking under 32 cycles");
    play_frame(0, STYLE_PACKED, 1'b1, FRAME_GAP, FAULT_SHORT_BLANK, 7, 0, 1'b0);
    finish_output();
    check_errors(BLANK_SHORT | FRAME_DROPPED, "after short blanking");
    clear_errors(BLANK_SHORT | FRAME_DROPPED);
    play_frame(1, STYLE_PACKED, 1'b1, FRAME_GAP, FAULT_NONE, 0, 0, 1'b0);
    finish_output();

    $display("errors: sof in the middle of a frame");
    play_frame(0, STYLE_PACKED, 1'b1, FRAME_GAP, FAULT_TRUNCATE, 6, 0, 1'b0);
    play_frame(1, STYLE_PACKED, 1'b0, FRAME_GAP, FAULT_EARLY_SOF, 0, 0, 1'b0);
    finish_output();
    check_errors(SOF_EARLY | FRAME_DROPPED, "after a sof at row 6");
    clear_errors(SOF_EARLY | FRAME_DROPPED);
    play_frame(0, STYLE_PACKED, 1'b1, FRAME_GAP, FAULT_NONE, 0, 0, 1'b0);
    finish_output();

    $display("errors: long row in binning");
    load_case("bn_small");
    load_gains();
    load_registers();
    wait_gains_ready();
    play_frame(0, STYLE_PACKED, 1'b1, FRAME_GAP, FAULT_LONG_ROW, 4, 0, 1'b0);
    play_frame(1, STYLE_PACKED, 1'b1, SETTLE_CYCLES, FAULT_NONE, 0, 0, 1'b0);
    finish_output();
    check_errors(ROW_LONG | FRAME_DROPPED, "after a long row");
    clear_errors(ROW_LONG | FRAME_DROPPED);

    // a register write while waiting starts a fill, and a sof right behind it
    // still finds the row 0 set that the last frame left in the cache
    $display("errors: sof 2 cycles after a register write response");
    write_before_sof(ADDR_HYSTERESIS, case_register(ADDR_HYSTERESIS, 16), 2, STYLE_PACKED, 1'b1);
    finish_output();
    check_errors(0, "after a sof during the fill that a register write started");

    // ENABLE cleared during a frame reaches the fill that a fault starts, so the next sof is ignored
    $display("errors: ENABLE cleared in a frame that is then abandoned");
    rows = rows_driven;
    play_frame(0, STYLE_PACKED, 1'b1, FRAME_GAP, FAULT_SHORT_ROW, 4, 5, 1'b0);
    wait (rows_driven >= rows + 1);
    axi_write(ADDR_CTRL, case_register(ADDR_CTRL, 3) & ~32'h1, 4'hF, OKAY);
    finish_output();
    play_frame(1, STYLE_PACKED, 1'b0, SETTLE_CYCLES, FAULT_NONE, 0, 0, 1'b0);
    finish_output();
    check_errors(ROW_SHORT | FRAME_DROPPED | sof_disabled_flag, "after a sof with ENABLE clear in the drop state");
    axi_write(ADDR_ERRORS, ROW_SHORT | FRAME_DROPPED | SOF_DISABLED, 4'hF, OKAY);
    axi_write(ADDR_CTRL, case_register(ADDR_CTRL, 3), 4'hF, OKAY);
    wait_cycles(SETTLE_CYCLES);
    play_frame(1, STYLE_PACKED, 1'b1, FRAME_GAP, FAULT_NONE, 0, 0, 1'b0);
    finish_output();
    check_errors(0, "after a clean frame");

    run_disabled_sofs();
    run_disabled_pixel_resets();
    run_flag_clear_race();
    run_enable_race();
    run_disabled_cfg_reset();

    load_registers();
    wait_gains_ready();
    read_frame_count(frames);
    play_frame(1, STYLE_PACKED, 1'b1, FRAME_GAP, FAULT_NONE, 0, 0, 1'b0);
    finish_output();
    check_errors(0, "at the end");
    check_read(ADDR_FRAME_COUNT, frames + 1, 32'hFFFF, "FRAME_COUNT at the end");
    $display("errors: %0d output beats of abandoned frames were not checked", unspecified_beats);
  endtask

  task automatic read_frame_count(output int frames);
    logic [31:0] data;
    axi_read(ADDR_FRAME_COUNT, data, OKAY);
    frames = int'(data[15:0]);
  endtask

  task automatic write_enable(input bit enable);
    axi_write(ADDR_CTRL, (case_register(ADDR_CTRL, 3) & ~32'h1) | 32'(enable), 4'hF, OKAY);
  endtask

  // the first beat of frame 0 alone
  task automatic push_sof();
    stimulus_t entry;
    entry = '0;
    entry.valid = 1'b1;
    entry.sof = 1'b1;
    entry.sol = 1'b1;
    entry.data = case_in[in_first[0]][29:0];
    stimulus.push_back(entry);
  endtask

  task automatic pulse_pix_reset();
    @(negedge pix_clk);
    pix_rst_n = 1'b0;
    wait_cycles(8);
    pix_rst_n = 1'b1;
    wait_gains_ready();
  endtask

  // sofs that start no frame because the snapshot has ENABLE clear, with a row 0 set cached
  task automatic run_disabled_sofs();
    stimulus_t entry;
    int frames;
    int offset;

    write_enable(1'b0);
    wait_gains_ready();
    read_frame_count(frames);

    $display("errors: sof with ENABLE clear in the wait state");
    play_frame(1, STYLE_PACKED, 1'b0, FRAME_GAP, FAULT_NONE, 0, 0, 1'b0);
    finish_output();
    check_errors(sof_disabled_flag, "after a sof with ENABLE clear in the wait state");
    check_read(ADDR_STATUS, 32'h2, 32'h6, "STATUS after a sof with ENABLE clear");
    check_read(ADDR_FRAME_COUNT, frames, 32'hFFFF, "FRAME_COUNT after a sof with ENABLE clear");
    clear_errors(SOF_DISABLED);

    $display("errors: sof with ENABLE clear 20 cycles behind a beat");
    entry = '0;
    entry.valid = 1'b1;
    entry.sol = 1'b1;
    entry.data = case_in[in_first[0]][29:0];
    stimulus.push_back(entry);
    push_idle(SHORT_BLANK);
    push_sof();
    finish_stream();
    wait_cycles(8);
    check_errors(sof_disabled_flag, "after a sof with ENABLE clear 20 cycles behind a beat");
    clear_errors(SOF_DISABLED);

    $display("errors: sof with ENABLE clear during the fill that a register write starts");
    write_before_sof(ADDR_HYSTERESIS, case_register(ADDR_HYSTERESIS, 16), 4, STYLE_PACKED, 1'b0);
    finish_output();
    offset = sof_edge - response_edge;
    $display("errors: sof sampled %0d edges after s_axi_bvalid rose", offset);
    if (offset < 3 || offset > 12) fail_now($sformatf("bench: sof %0d edges after the write response, not inside the fill", offset));
    check_errors(sof_disabled_flag, "after a sof with ENABLE clear during a fill");
    check_read(ADDR_FRAME_COUNT, frames, 32'hFFFF, "FRAME_COUNT after a sof with ENABLE clear during a fill");
  endtask

  // The pixel domain enters reset at edge R, one to three edges after a sof with
  // ENABLE clear is sampled at edge T, with T on both cfg_clk phases. The flag is
  // recorded when R is not before its cfg_clk edge, and is lost otherwise.
  task automatic run_disabled_pixel_resets();
    stimulus_t entry;
    string outcome;
    bit kept;
    bit seen_lost;
    bit seen_same_edge;

    $display("errors: SOF_DISABLED through a pixel reset");
    pulse_pix_reset();
    check_errors(sof_disabled_flag, "kept through a pixel reset");
    clear_errors(SOF_DISABLED);

    seen_lost = 1'b0;
    seen_same_edge = 1'b0;
    for (int trial = 0; trial < 6; trial++) begin
      @(posedge pix_clk);
      if ((cycle + trial) % 2 == 0) @(posedge pix_clk);
      push_sof();
      @(negedge pix_clk);
      repeat (trial / 2) @(negedge pix_clk);
      pix_rst_n = 1'b0;
      wait_cycles(8);
      pix_rst_n = 1'b1;
      wait_gains_ready();
      kept = pix_reset_edge >= capture_edge(sof_edge);
      if (!kept) seen_lost = 1'b1;
      if (pix_reset_edge == capture_edge(sof_edge)) seen_same_edge = 1'b1;
      outcome = kept ? "kept" : "lost";
      $display("errors: sof at edge T, pixel reset from T + %0d, recording edge T + %0d: flag %s",
               pix_reset_edge - sof_edge, capture_edge(sof_edge) - sof_edge, outcome);
      check_errors(kept ? sof_disabled_flag : 0,
                   $sformatf("after a sof with ENABLE clear and a pixel reset from %0d edges later", pix_reset_edge - sof_edge));
      clear_errors(SOF_DISABLED);
    end
    if (!seen_lost || !seen_same_edge) fail_now("bench: the pixel reset trials missed a lost flag or a reset on the recording edge");

    // no row 0 set is cached in the first fill after a pixel reset
    $display("errors: sof with ENABLE clear 3 cycles after the pixel domain leaves reset");
    @(negedge pix_clk);
    pix_rst_n = 1'b0;
    wait_cycles(8);
    entry = '0;
    entry.release_reset = 1'b1;
    stimulus.push_back(entry);
    play_frame(0, STYLE_PACKED, 1'b0, 3, FAULT_NONE, 0, 0, 1'b0);
    finish_output();
    check_errors(SOF_EARLY | FRAME_DROPPED, "after a sof with ENABLE clear before a row 0 set is cached");
    clear_errors(SOF_EARLY | FRAME_DROPPED);
    play_frame(1, STYLE_PACKED, 1'b0, FRAME_GAP, FAULT_NONE, 0, 0, 1'b0);
    finish_output();
    check_errors(sof_disabled_flag, "after a sof with ENABLE clear in the drop state behind it");
    check_read(ADDR_FRAME_COUNT, 0, 32'hFFFF, "FRAME_COUNT after sofs with ENABLE clear behind a pixel reset");
    clear_errors(SOF_DISABLED);
  endtask

  // A write of 1 to SOF_DISABLED takes effect at the edge B at which s_axi_bvalid
  // rises. A flag recorded at B survives it, one recorded before B is cleared.
  task automatic run_flag_clear_race();
    string outcome;
    int offset;
    bit kept;
    bit seen_cleared;
    bit seen_same_edge;

    $display("errors: sofs with ENABLE clear around a write of 1 to SOF_DISABLED");
    seen_cleared = 1'b0;
    seen_same_edge = 1'b0;
    for (int lead = 1; lead <= 6; lead++) begin
      wait_gains_ready();
      cfg_drive_point();
      fork
        axi_write(ADDR_ERRORS, SOF_DISABLED, 4'hF, OKAY);
        begin
          repeat (lead) @(posedge pix_clk);
          push_sof();
        end
      join
      wait_cycles(8);
      offset = sof_edge - response_edge;
      kept = capture_edge(sof_edge) >= response_edge;
      if (!kept) seen_cleared = 1'b1;
      if (capture_edge(sof_edge) == response_edge) seen_same_edge = 1'b1;
      outcome = kept ? "kept" : "cleared";
      $display("errors: sof sampled %0d edges from edge B, recorded %0d edges from it: flag %s", offset, capture_edge(sof_edge) - response_edge, outcome);
      check_errors(kept ? sof_disabled_flag : 0, $sformatf("after a sof %0d edges from the response of a write clearing SOF_DISABLED", offset));
      clear_errors(SOF_DISABLED);
    end
    if (!seen_cleared || !seen_same_edge) fail_now("bench: the clear trials missed a cleared flag or a flag recorded on the response edge");
  endtask

  // A CTRL write answered at edge B starts a fill, and takes its snapshot, at B + 2.
  // A sof sampled at B + 1 or earlier sees the old ENABLE, one at B + 2 or later the new.
  task automatic run_enable_race();
    string outcome;
    bit enable;
    bit taken;
    bit seen_taken;
    bit seen_ignored;
    int frames;
    int offset;

    read_frame_count(frames);
    for (int direction = 0; direction < 2; direction++) begin
      seen_taken = 1'b0;
      seen_ignored = 1'b0;
      enable = direction == 0;
      outcome = enable ? "set" : "cleared";
      $display("errors: ENABLE %s around a sof", outcome);
      for (int lead = 4; lead <= 8; lead++) begin
        write_enable(!enable);
        wait_gains_ready();
        sof_edge = -1;
        cfg_drive_point();
        fork
          write_enable(enable);
          begin
            repeat (lead) @(posedge pix_clk);
            play_frame(0, STYLE_PACKED, 1'b0, 0, FAULT_NONE, 0, 0, 1'b0);
          end
        join
        wait_cycles(8);
        if (sof_edge < 0) fail_now("bench: no sof sampled around the CTRL write");
        offset = sof_edge - response_edge;
        taken = enable ? offset >= 2 : offset <= 1;
        if (taken) push_expected(0, frame_serial - 1, 1'b0);
        finish_output();
        if (taken) begin
          frames++;
          seen_taken = 1'b1;
        end else begin
          seen_ignored = 1'b1;
        end
        outcome = taken ? "taken" : "ignored";
        $display("errors: sof sampled %0d edges from edge B, frame %s", offset, outcome);
        outcome = enable ? "setting" : "clearing";
        check_errors(taken ? 0 : sof_disabled_flag, $sformatf("after a sof %0d edges from a CTRL write %s ENABLE", offset, outcome));
        check_read(ADDR_FRAME_COUNT, frames, 32'hFFFF, $sformatf("FRAME_COUNT after a sof %0d edges from a CTRL write", offset));
        if (!taken) clear_errors(SOF_DISABLED);
      end
      if (!seen_taken || !seen_ignored) fail_now("bench: the CTRL write trials did not reach both sides of the snapshot edge");
    end
  endtask

  // a configuration reset clears the flag, a flag raised during it is lost, and
  // the sof behind it sets the flag, since the reset cleared ENABLE
  task automatic run_disabled_cfg_reset();
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] data;
    int write_edge;
    int read_edge;

    $display("errors: SOF_DISABLED through a configuration reset");
    write_enable(1'b0);
    wait_gains_ready();
    push_sof();
    wait_cycles(8);
    check_errors(sof_disabled_flag, "before the configuration reset");
    cfg_drive_point();
    cfg_rst_n = 1'b0;
    repeat (3) cfg_drive_point();
    push_sof();
    repeat (5) cfg_drive_point();
    axi_access(1'b0, 1'b1, '0, '0, '0, ADDR_ERRORS, 0, 1'b1, write_response, read_response, data, write_edge, read_edge);
    if (read_response !== OKAY || data !== 32'h0)
      record_error($sformatf("ERRORS read offered as cfg_rst_n rose: %s 0x%h, expected OKAY 0", response_name(read_response), data));
    check_reset_values();
    wait_gains_ready();
    push_sof();
    wait_cycles(8);
    check_errors(sof_disabled_flag, "after a sof behind a configuration reset");
    clear_errors(SOF_DISABLED);
  endtask

  // Scan mode with scan_en low, as in the capture cycles of a scan test: the
  // reset synchronizers are bypassed and pix_rst_n clears the pixel domain
  // directly. A pulse of a quarter period between two edges comes in the cycle
  // before the start-of-line beat of output row 2 leaves. Every pixel output
  // must be zero at once and after the next edge, and the abandoned frame
  // must give no further beat. A clean frame in functional mode follows.
  task automatic run_scan_reset();
    int row_period;
    int sol_cycles[2];
    int seen;
    int waited;

    load_case("rm_small");
    configure();
    if (case_mode != 0) fail_now("bench: scan_reset needs a remosaic case");
    row_period = line_pixels / 3 + MIN_BLANK;

    @(negedge pix_clk);
    scan_mode = 1'b1;
    wait_cycles(4);
    play_frame(0, STYLE_PACKED, 1'b1, FRAME_GAP, FAULT_NONE, 0, 0, 1'b0);

    // the output rows of a packed frame leave one row period apart
    seen = 0;
    waited = 0;
    while (seen < 2) begin
      @(negedge pix_clk);
      if (pix_out_valid && pix_out_sol) begin
        sol_cycles[seen] = cycle;
        seen++;
      end
      waited++;
      if (waited > 20 * row_period) fail_now("scan_reset: no start-of-line beat on the outputs");
    end
    if (sol_cycles[1] - sol_cycles[0] != row_period)
      fail_now($sformatf("bench: output rows %0d cycles apart, not the row period of %0d", sol_cycles[1] - sol_cycles[0], row_period));

    while (cycle < sol_cycles[1] + row_period - 1) @(negedge pix_clk);
    direct_reset_cycle = cycle;
    pix_rst_n = 1'b0;
    abandon(1'b0, frame_serial - 1);
    #(period_ns / 4.0);
    pix_rst_n = 1'b1;
    $display("scan_reset: pix_rst_n low for %.3f ns in cycle %0d, one cycle before row 2 would leave", period_ns / 4.0, cycle);
    #(period_ns / 8.0);
    if (pixel_outputs() !== '0)
      record_error($sformatf("scan_reset: pixel outputs valid %b sof %b sol %b data 0x%h just after a direct reset pulse, expected zero",
                             pix_out_valid, pix_out_sof, pix_out_sol, pix_out_data));
    @(negedge pix_clk);
    if (pixel_outputs() !== '0)
      record_error($sformatf("scan_reset: pixel outputs valid %b sof %b sol %b data 0x%h after the edge behind a direct reset pulse, expected zero",
                             pix_out_valid, pix_out_sof, pix_out_sol, pix_out_data));
    finish_stream();
    wait_cycles(SETTLE_CYCLES);

    @(negedge pix_clk);
    scan_mode = 1'b0;
    wait_cycles(4);
    axi_write(ADDR_ERRORS, '1, 4'hF, OKAY);
    wait_gains_ready();
    play_frame(1, STYLE_PACKED, 1'b1, FRAME_GAP, FAULT_NONE, 0, 0, 1'b0);
    finish_output();
    check_errors(0, "after a clean frame behind the direct reset");
    check_read(ADDR_FRAME_COUNT, 1, 32'hFFFF, "FRAME_COUNT after the direct reset and a clean frame");
  endtask

  // frames 32 cycles apart, with gaps after the first beat and before the last
  task automatic run_gaps();
    load_case("rm_small");
    configure();
    play_frame(0, STYLE_GAPS, 1'b1, FRAME_GAP, FAULT_NONE, 0, 0, 1'b0);
    play_frame(1, STYLE_GAPS, 1'b1, MIN_BLANK, FAULT_NONE, 0, 0, 1'b0);
    finish_output();
    check_errors(0, "after gapped remosaic frames");
    check_read(ADDR_FRAME_COUNT, 2, 32'hFFFF, "FRAME_COUNT");

    load_case("bn_small");
    load_gains();
    load_registers();
    wait_gains_ready();
    play_frame(0, STYLE_GAPS, 1'b1, FRAME_GAP, FAULT_NONE, 0, 0, 1'b0);
    play_frame(1, STYLE_GAPS, 1'b1, MIN_BLANK, FAULT_NONE, 0, 0, 1'b0);
    finish_output();
    check_errors(0, "after gapped binning frames");
    check_read(ADDR_FRAME_COUNT, 4, 32'hFFFF, "FRAME_COUNT");
  endtask

  string test;

  initial begin
    pix_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    pix_in_valid = 1'b0;
    pix_in_sof = 1'b0;
    pix_in_sol = 1'b0;
    pix_in_data = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    cycle = 0;
    cfg_cycle = 0;
    pix_reset_stages = '0;
    cfg_reset_stages = '0;
    pix_reset_edges = 0;
    cfg_reset_edges = 0;
    errors = 0;
    prng = 32'h2F6E_2B1D;
    frame_serial = 0;
    beats_driven = 0;
    rows_driven = 0;
    abandon_cycle = -1;
    abandon_serial = -1;
    abandon_flushed = 1'b1;
    abandon_lenient = 1'b0;
    lenient_until = -1;
    unspecified_beats = 0;
    direct_reset_cycle = -1;
    checking = 1'b0;
    measuring = 1'b0;
    worst_latency = 0;
    emitted_pixels = 0;
    busy_cycles = 0;
    row_first_cycle = -1;
    row_last_cycle = 0;
    write_open = 1'b0;
    read_open = 1'b0;
    stimulus.delete();
    expected.delete();

    metal_rev = '0;
    sof_disabled_flag = '0;
    sof_edge = -1;
    response_edge = -1;
    read_response_edge = -1;
    pix_reset_edge = -1;
    cfg_reset_edge = -1;
    cfg_rise_parity = 1;

    if (!$value$plusargs("test=%s", test)) test = "rm_small";
    reset_block();
    $display("test %s, pix_clk period %.3f ns", test, period_ns);
    read_info();

    if (test == "rm_small") run_case_pair("rm_small", "rm_origin");
    else if (test == "bn_small") run_case("bn_small", STYLE_AS_IS);
    else if (test == "rm_full") run_case("rm_full", STYLE_GAPS);
    else if (test == "bn_full") run_case("bn_full", STYLE_AS_IS);
    else if (test == "rm_edges") run_case_pair("rm_edges", "rm_ties");
    else if (test == "workload") run_workload();
    else if (test == "gain_seq") run_gain_sequence();
    else if (test == "pix_reset") begin
      run_pixel_reset();
      run_scan_reset();
    end
    else if (test == "cfg_reset") run_cfg_reset();
    else if (test == "axi") run_axi();
    else if (test == "errors") run_errors();
    else if (test == "gaps") run_gaps();
    else fail_now({"unknown test ", test});

    // $finish lets this process run on to the end of the time step
    $display("FIGURE cycles %0d", cycle);
    if (errors > 0) fail_now($sformatf("%0d errors", errors));
    else $display("BENCH PASS");
    $finish;
  end

endmodule
