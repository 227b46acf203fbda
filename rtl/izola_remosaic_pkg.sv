package izola_remosaic_pkg;

  localparam int POSITIONS = 16;

  // Metal revision. The base revision's design file (design.json) defines
  // IZOLA_REV_BASE, which selects the function that the base layers were
  // released with. Without it the sources describe revision A1: ERRORS bit 5
  // SOF_DISABLED, INFO.METAL_REV reads 1, and each domain's copies of the
  // other domain's state have no reset (CROSSING_RESET clear), so a reset of
  // one domain alone cannot make them disagree with the other.
`ifdef IZOLA_REV_BASE
  localparam int ERROR_FLAGS = 5;
  localparam logic [3:0] METAL_REV = 4'd0;
  localparam bit CROSSING_RESET = 1'b1;
`else
  localparam int ERROR_FLAGS = 6;
  localparam logic [3:0] METAL_REV = 4'd1;
  localparam bit CROSSING_RESET = 1'b0;
`endif

  // direction steps
  function automatic int step_x(input int direction);
    case (direction)
      1: return 0;
      4: return 2;
      5: return 2;
      default: return 1;
    endcase
  endfunction

  function automatic int step_y(input int direction);
    case (direction)
      0: return 0;
      3: return -1;
      5: return -1;
      default: return 1;
    endcase
  endfunction

  // colour codes, cell column + 2 * cell row
  function automatic int cell_parity(input int value);
    int cell_index;
    if (value >= 0)
      cell_index = value / 3;
    else
      cell_index = -((2 - value) / 3);
    return cell_index & 1;
  endfunction

  function automatic int native_colour(input int x, input int y);
    return cell_parity(x) + 2 * cell_parity(y);
  endfunction

  function automatic int wanted_colour(input int x, input int y);
    return (x & 1) + 2 * (y & 1);
  endfunction

  function automatic bit inside_window(input int dx, input int dy);
    return dx >= -4 && dx <= 4 && dy >= -2 && dy <= 3;
  endfunction

  // nearest wanted-colour pixel along a ray, as a multiple of the step, 0 if none
  function automatic int nearest_step(input int x, input int y, input int dx, input int dy, input int sign);
    int found;
    found = 0;
    for (int k = 4; k >= 1; k--) begin
      if (inside_window(sign * k * dx, sign * k * dy) &&
          native_colour(x + sign * k * dx, y + sign * k * dy) == wanted_colour(x, y))
        found = sign * k;
    end
    return found;
  endfunction

  function automatic bit native_wanted(input int x, input int y);
    return native_colour(x, y) == wanted_colour(x, y);
  endfunction

  function automatic bit usable(input int x, input int y, input int direction);
    return native_wanted(x, y) ||
           nearest_step(x, y, step_x(direction), step_y(direction), 1) != 0 ||
           nearest_step(x, y, step_x(direction), step_y(direction), -1) != 0;
  endfunction

  function automatic bit needs_fallback(input int x, input int y, input int num_directions);
    bit any_usable;
    any_usable = 0;
    for (int direction = 0; direction < num_directions; direction++)
      any_usable = any_usable || usable(x, y, direction);
    return !any_usable;
  endfunction

  // position codes of a lane: 8 * odd beat + output row mod 6
  function automatic int position_x(input int lane, input int code);
    return 3 * (code / 8) + lane;
  endfunction

  function automatic int position_y(input int code);
    return code % 8;
  endfunction

  function automatic logic [POSITIONS-1:0] usable_map(input int lane, input int direction);
    logic [POSITIONS-1:0] map;
    map = '0;
    for (int code = 0; code < POSITIONS; code++)
      if (position_y(code) < 6)
        map[code] = usable(position_x(lane, code), position_y(code), direction);
    return map;
  endfunction

  // candidate source at each position code of a lane
  localparam int SOURCE_PIXEL = 0;
  localparam int SOURCE_PAIR = 1;
  localparam int SOURCE_FALLBACK = 2;
  localparam int SOURCE_NONE = 3;

  function automatic int candidate_source(input int lane, input int direction, input int num_directions,
                                          input int code);
    int x;
    int y;
    x = position_x(lane, code);
    y = position_y(code);
    if (y > 5)
      return SOURCE_NONE;
    else if (native_wanted(x, y))
      return SOURCE_PIXEL;
    else if (needs_fallback(x, y, num_directions))
      return SOURCE_FALLBACK;
    else if (usable(x, y, direction))
      return SOURCE_PAIR;
    else
      return SOURCE_NONE;
  endfunction

  // A position where the candidate is never chosen borrows the candidate of
  // another position, the first pair if there is one, so that it adds no logic.
  function automatic int stand_in(input int lane, input int direction, input int num_directions,
                                  input int code);
    int found;
    if (candidate_source(lane, direction, num_directions, code) != SOURCE_NONE)
      return code;
    found = code;
    for (int other = POSITIONS - 1; other >= 0; other--)
      if (candidate_source(lane, direction, num_directions, other) == SOURCE_FALLBACK)
        found = other;
    for (int other = POSITIONS - 1; other >= 0; other--)
      if (candidate_source(lane, direction, num_directions, other) == SOURCE_PAIR)
        found = other;
    if (found == code)
      found = 0;
    return found;
  endfunction

  // lsb of the tap at offset (dx, dy) from the lane's pixel in win_pix
  function automatic int tap_lsb(input int lane, input int dx, input int dy);
    return 10 * (11 * (2 + dy) + 4 + lane + dx);
  endfunction

  // value mod 3 from the sum of its base-4 digits
  function automatic logic [1:0] residue3(input logic [13:0] value);
    logic [4:0] digit_sum;
    logic [2:0] folded;
    logic [2:0] remainder;
    digit_sum = 5'(value[1:0]) + 5'(value[3:2]) + 5'(value[5:4]) + 5'(value[7:6]) +
                5'(value[9:8]) + 5'(value[11:10]) + 5'(value[13:12]);
    folded = 3'(digit_sum[1:0]) + 3'(digit_sum[3:2]) + 3'(digit_sum[4]);
    remainder = 3'(folded[1:0]) + 3'(folded[2]);
    if (remainder >= 3'd3)
      remainder = remainder - 3'd3;
    return remainder[1:0];
  endfunction

  // output row y = win_row - 3, returned as y mod 6
  function automatic logic [2:0] row_phase(input logic [13:0] win_row);
    logic [2:0] phase;
    case ({win_row[0], residue3(win_row)})
      3'b1_00: phase = 3'd0;
      3'b0_01: phase = 3'd1;
      3'b1_10: phase = 3'd2;
      3'b0_00: phase = 3'd3;
      3'b1_01: phase = 3'd4;
      default: phase = 3'd5;
    endcase
    return phase;
  endfunction

  // one subtractor and a negation, smaller than a compare and two subtractors
  function automatic logic [9:0] absolute_difference(input logic [9:0] first, input logic [9:0] second);
    logic [10:0] difference;
    difference = {1'b0, first} - {1'b0, second};
    return difference[10] ? 10'(-difference[9:0]) : difference[9:0];
  endfunction

endpackage
