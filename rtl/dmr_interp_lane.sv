// One reference lane: row alignment, horizontal pass, filter banks and vertical filters.
module dmr_interp_lane #(
  parameter int ROWS = 16
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,

  input  logic [127:0] read_data,
  input  logic         fetch_valid,
  input  logic         fetch_second,
  input  logic [3:0]   fetch_offset,
  input  logic [4:0]   fetch_row,
  input  logic [1:0]   fetch_fraction,
  input  logic         fetch_codec,

  input  logic         copy_enable,

  input  logic [3:0]   filter_start,       // first bank row of the vertical taps
  input  logic         filter_half,
  input  logic [2:0]   filter_set,
  input  logic [1:0]   filter_fraction_x,
  input  logic [1:0]   filter_fraction_y,
  input  logic         filter_codec,
  input  logic         bypass_first,
  input  logic         bypass_last,

  output logic [31:0]  pred
);

  // COEFFICIENT SETS
  // Every coefficient is the sum of at most three signed powers of two. A negative term is
  // taken as its ones' complement, and the missing ones are added back per half filter.
  localparam logic [2:0] SET_INTEGER = 3'd0;   // AVS2 integer position, gain 64
  localparam logic [2:0] SET_H264    = 3'd4;

  function automatic logic [23:0] pick(input logic [2:0] set, input logic [23:0] integer_term,
                                       input logic [23:0] quarter, input logic [23:0] half,
                                       input logic [23:0] three_quarter,
                                       input logic [23:0] h264_term);
    case (set)
      3'd0:    return integer_term;
      3'd1:    return quarter;
      3'd2:    return half;
      3'd3:    return three_quarter;
      default: return h264_term;
    endcase
  endfunction

  function automatic logic [23:0] tap_product(input logic [23:0] x, input logic [2:0] set,
                                              input int tap);
    logic [23:0] zero;
    logic [23:0] first;
    logic [23:0] second;
    logic [23:0] third;
    zero = '0;
    first = '0;
    second = '0;
    third = '0;
    case (tap)
      0: begin
        first = pick(set, zero, ~x, ~x, ~x, zero);
      end
      1: begin
        first  = pick(set, zero, x << 2, x << 2, x << 2, x);
        second = pick(set, zero, zero, zero, ~x, zero);
      end
      2: begin
        first  = pick(set, zero, ~(x << 3), ~(x << 3), ~(x << 3), ~(x << 2));
        second = pick(set, zero, ~(x << 1), ~(x << 1), x, ~x);
        third  = pick(set, zero, zero, ~x, zero, zero);
      end
      3: begin
        first  = pick(set, x << 6, x << 6, x << 5, x << 4, x << 4);
        second = pick(set, zero, ~(x << 3), x << 3, x << 2, x << 2);
        third  = pick(set, zero, x, zero, ~x, zero);
      end
      4: begin
        first  = pick(set, zero, x << 4, x << 5, x << 6, x << 4);
        second = pick(set, zero, x << 2, x << 3, ~(x << 3), x << 2);
        third  = pick(set, zero, ~x, zero, x, zero);
      end
      5: begin
        first  = pick(set, zero, ~(x << 3), ~(x << 3), ~(x << 3), ~(x << 2));
        second = pick(set, zero, x, ~(x << 1), ~(x << 1), ~x);
        third  = pick(set, zero, zero, ~x, zero, zero);
      end
      6: begin
        first  = pick(set, zero, x << 2, x << 2, x << 2, x);
        second = pick(set, zero, ~x, zero, zero, zero);
      end
      default: begin
        first = pick(set, zero, ~x, ~x, ~x, zero);
      end
    endcase
    return first + second + third;
  endfunction

  function automatic logic [23:0] half_correction(input logic [2:0] set);
    case (set)
      SET_INTEGER: return 24'd0;
      SET_H264:    return 24'd2;
      default:     return 24'd4;
    endcase
  endfunction

  function automatic logic [7:0] clip_pixel(input logic signed [15:0] value);
    if (value < 0)
      return 8'd0;
    if (value > 16'sd255)
      return 8'd255;
    return value[7:0];
  endfunction

  // ROW ALIGNMENT
  logic [127:0] first_word;
  logic [119:0] row_pixels;                // 15 pixels from the first filter tap on
  logic [4:0]   row_index;
  logic [1:0]   row_fraction;
  logic         row_codec;
  logic         first_word_clock;
  logic         row_clock;
  logic [255:0] word_pair;
  logic [119:0] aligned_row;

  dmr_clock_gate u_first_word_gate (
    .clk         (clk),
    .enable      (fetch_valid && !fetch_second),
    .test_enable (scan_enable),
    .gated_clk   (first_word_clock)
  );

  dmr_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (fetch_valid && fetch_second),
    .test_enable (scan_enable),
    .gated_clk   (row_clock)
  );

  assign word_pair    = {read_data, first_word};
  assign aligned_row  = 120'(word_pair >> {fetch_offset, 3'b000});

  always_ff @(posedge first_word_clock) begin
    first_word <= read_data;
  end

  always_ff @(posedge row_clock) begin
    row_pixels   <= aligned_row;
    row_index    <= fetch_row;
    row_fraction <= fetch_fraction;
    row_codec    <= fetch_codec;
  end

  // HORIZONTAL PASS
  logic       row_loaded;
  logic       right_pending;
  logic       horizontal_valid;
  logic       horizontal_half;
  logic [2:0] horizontal_set;
  logic [10:0][7:0] half_pixels;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_loaded    <= 1'b0;
      right_pending <= 1'b0;
    end else begin
      row_loaded    <= fetch_valid && fetch_second;
      right_pending <= row_loaded;
    end
  end

  assign horizontal_valid = row_loaded || right_pending;
  assign horizontal_half  = right_pending;
  assign horizontal_set   = row_codec ? {1'b0, row_fraction} : SET_H264;

  always_comb begin
    for (int p = 0; p < 11; p++)
      half_pixels[p] = horizontal_half ? row_pixels[8 * (p + 4) +: 8] : row_pixels[8 * p +: 8];
  end

  logic [3:0][15:0] horizontal_low;       // taps 0 to 3
  logic [3:0][15:0] horizontal_high;      // taps 4 to 7
  logic [3:0][7:0]  horizontal_sample;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [23:0] low;
      logic [23:0] high;
      low  = half_correction(horizontal_set);
      high = half_correction(horizontal_set);
      for (int k = 0; k < 4; k++)
        low = low + tap_product({16'd0, half_pixels[i + k]}, horizontal_set, k);
      for (int k = 4; k < 8; k++)
        high = high + tap_product({16'd0, half_pixels[i + k]}, horizontal_set, k);
      horizontal_low[i]    = low[15:0];
      horizontal_high[i]   = high[15:0];
      horizontal_sample[i] = (row_fraction == 2'd3) ? half_pixels[i + 4] : half_pixels[i + 3];
    end
  end

  logic [3:0][15:0] h_low;
  logic [3:0][15:0] h_high;
  logic [3:0][7:0]  h_sample;
  logic [4:0]  h_row;
  logic        h_half;
  logic        h_valid;

  always_ff @(posedge clk) begin
    if (reset)
      h_valid <= 1'b0;
    else
      h_valid <= horizontal_valid;
  end

  always_ff @(posedge clk) begin
    h_row    <= row_index;
    h_half   <= horizontal_half;
    h_low    <= horizontal_low;
    h_high   <= horizontal_high;
    h_sample <= horizontal_sample;
  end

  // FILTER BANKS
  // Each entry is {integer sample, horizontal sum}. The horizontal pass writes the shadow
  // bank, and the active bank takes a copy of it when a column of candidates begins.
  logic [3:0][23:0] h_entry;
  logic [7:0][23:0] shadow_bank [ROWS];
  logic [7:0][23:0] active_bank [ROWS];
  logic [3:0][23:0] newest;                // last half row written, for the streamed (0,0)

  always_comb begin
    for (int i = 0; i < 4; i++)
      h_entry[i] = {h_sample[i], h_low[i] + h_high[i]};
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_bank_row
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic        shadow_clock;
      logic [3:0][23:0] shadow_entries;

      dmr_clock_gate u_shadow_gate (
        .clk         (clk),
        .enable      (h_valid && h_row == 5'(r) && h_half == 1'(h)),
        .test_enable (scan_enable),
        .gated_clk   (shadow_clock)
      );

      always_ff @(posedge shadow_clock) begin
        shadow_entries <= h_entry;
      end

      assign shadow_bank[r][4 * h +: 4] = shadow_entries;
    end

    logic        active_clock;
    logic [7:0][23:0] active_entries;

    dmr_clock_gate u_active_gate (
      .clk         (clk),
      .enable      (copy_enable),
      .test_enable (scan_enable),
      .gated_clk   (active_clock)
    );

    always_ff @(posedge active_clock) begin
      active_entries <= shadow_bank[r];
    end

    assign active_bank[r] = active_entries;
  end

  always_ff @(posedge clk) begin
    if (h_valid)
      newest <= h_entry;
  end

  // VERTICAL TAP SELECTION
  // The half select comes first, so the row shifter carries four columns instead of eight.
  logic [95:0] half_rows  [ROWS];
  logic [95:0] shift_by_8 [15];
  logic [95:0] shift_by_4 [11];
  logic [95:0] shift_by_2 [9];
  logic [95:0] shift_by_1 [8];
  logic [95:0] taps [8];

  always_comb begin
    for (int r = 0; r < ROWS; r++)
      for (int i = 0; i < 4; i++)
        half_rows[r][24 * i +: 24] = filter_half ? active_bank[r][4 + i] : active_bank[r][i];

    for (int r = 0; r < 15; r++) begin
      if (r + 8 < ROWS)
        shift_by_8[r] = filter_start[3] ? half_rows[r + 8] : half_rows[r];
      else
        shift_by_8[r] = filter_start[3] ? '0 : half_rows[r];
    end
    for (int r = 0; r < 11; r++)
      shift_by_4[r] = filter_start[2] ? shift_by_8[r + 4] : shift_by_8[r];
    for (int r = 0; r < 9; r++)
      shift_by_2[r] = filter_start[1] ? shift_by_4[r + 2] : shift_by_4[r];
    for (int r = 0; r < 8; r++)
      shift_by_1[r] = filter_start[0] ? shift_by_2[r + 1] : shift_by_2[r];

    for (int k = 0; k < 8; k++)
      taps[k] = shift_by_1[k];
    if (bypass_first)
      taps[0] = newest;
    if (bypass_last)
      taps[7] = newest;
  end

  // VERTICAL FILTERS
  logic [3:0][23:0] vertical_low;
  logic [3:0][23:0] vertical_high;
  logic [3:0][7:0]  vertical_b;
  logic [3:0][7:0]  vertical_s;
  logic [3:0][15:0] vertical_integer;
  logic [3:0][7:0]  vertical_sample;
  logic [3:0][7:0]  vertical_next;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [23:0]        low;
      logic [23:0]        high;
      logic signed [15:0] w [8];
      logic [7:0]         sample [8];
      for (int k = 0; k < 8; k++) begin
        w[k]      = signed'(taps[k][24 * i +: 16]);
        sample[k] = taps[k][24 * i + 16 +: 8];
      end
      low  = half_correction(filter_set) + ((filter_set == SET_H264) ? 24'd512 : 24'd2048);
      high = half_correction(filter_set);
      for (int k = 0; k < 4; k++)
        low = low + tap_product(24'(w[k]), filter_set, k);
      for (int k = 4; k < 8; k++)
        high = high + tap_product(24'(w[k]), filter_set, k);
      vertical_low[i]     = low;
      vertical_high[i]    = high;
      vertical_b[i]       = clip_pixel((w[3] + 16'sd16) >>> 5);
      vertical_s[i]       = clip_pixel((w[4] + 16'sd16) >>> 5);
      vertical_integer[i] = signed'({8'd0, sample[1]}) + signed'({8'd0, sample[6]})
                          - 16'sd5 * (signed'({8'd0, sample[2]}) + signed'({8'd0, sample[5]}))
                          + 16'sd20 * (signed'({8'd0, sample[3]}) + signed'({8'd0, sample[4]}));
      vertical_sample[i]  = sample[3];
      vertical_next[i]    = sample[4];
    end
  end

  logic [3:0][23:0] v_low;
  logic [3:0][23:0] v_high;
  logic [3:0][7:0]  v_b;                   // H.264 b of the output row
  logic [3:0][7:0]  v_s;                   // H.264 b of the row below
  logic [3:0][15:0] v_integer;             // H.264 6-tap of the bank's integer column
  logic [3:0][7:0]  v_sample;
  logic [3:0][7:0]  v_next;
  logic [1:0]         v_fraction_x;
  logic [1:0]         v_fraction_y;
  logic               v_codec;

  always_ff @(posedge clk) begin
    v_low        <= vertical_low;
    v_high       <= vertical_high;
    v_b          <= vertical_b;
    v_s          <= vertical_s;
    v_integer    <= vertical_integer;
    v_sample     <= vertical_sample;
    v_next       <= vertical_next;
    v_fraction_x <= filter_fraction_x;
    v_fraction_y <= filter_fraction_y;
    v_codec      <= filter_codec;
  end

  // OUTPUT STAGE
  logic [31:0] output_pixels;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic signed [23:0] total;
      logic [7:0]         avs2;
      logic [7:0]         centre;          // H.264 j
      logic [7:0]         vertical;        // H.264 h (or m) of the bank's integer column
      logic [7:0]         first;
      logic [7:0]         second;
      logic [7:0]         average;
      total    = signed'(v_low[i] + v_high[i]);
      avs2     = clip_pixel(16'(total >>> 12));
      centre   = clip_pixel(16'(total >>> 10));
      vertical = clip_pixel((signed'(v_integer[i]) + 16'sd16) >>> 5);
      case (v_fraction_y)
        2'd0: begin
          first  = (v_fraction_x == 2'd2) ? v_b[i] : v_sample[i];
          second = (v_fraction_x == 2'd0) ? v_sample[i] : v_b[i];
        end
        2'd1: begin
          first  = (v_fraction_x == 2'd0) ? v_sample[i] : v_b[i];
          second = (v_fraction_x == 2'd2) ? centre : vertical;
        end
        2'd2: begin
          first  = (v_fraction_x == 2'd2) ? centre : vertical;
          second = (v_fraction_x == 2'd0) ? vertical : centre;
        end
        default: begin
          first  = (v_fraction_x == 2'd0) ? v_next[i] : v_s[i];
          second = (v_fraction_x == 2'd2) ? centre : vertical;
        end
      endcase
      average = 8'(({1'b0, first} + {1'b0, second} + 9'd1) >> 1);
      output_pixels[8 * i +: 8] = v_codec ? avs2 : average;
    end
  end

  always_ff @(posedge clk) begin
    pred <= output_pixels;
  end

endmodule
