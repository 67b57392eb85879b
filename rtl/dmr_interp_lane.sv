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

  input  logic [3:0][3:0] select_start,     // first bank row of the vertical taps, per column
  input  logic         half_select,        // registered in every bank row
  input  logic [3:0][4:0] filter_set,       // one-hot coefficient set, per column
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
  // The set is one-hot: AVS2 integer (gain 64), quarter, half, three-quarter, H.264.
  localparam int SET_INTEGER = 0;
  localparam int SET_H264    = 4;

  function automatic logic [23:0] pick(input logic [4:0] set, input logic [23:0] integer_term,
                                       input logic [23:0] quarter, input logic [23:0] half,
                                       input logic [23:0] three_quarter,
                                       input logic [23:0] h264_term);
    return (integer_term & {24{set[0]}}) | (quarter & {24{set[1]}}) | (half & {24{set[2]}})
         | (three_quarter & {24{set[3]}}) | (h264_term & {24{set[4]}});
  endfunction

  function automatic logic [2:0][23:0] tap_terms(input logic [23:0] x, input logic [4:0] set,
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
    return {third, second, first};
  endfunction

  // Carry-save sum of ten operands, five levels of full adders.
  function automatic logic [1:0][23:0] full_add(input logic [23:0] a, input logic [23:0] b,
                                                input logic [23:0] c);
    return {(a & b | a & c | b & c) << 1, a ^ b ^ c};
  endfunction

  function automatic logic [1:0][23:0] compress(input logic [9:0][23:0] operand);
    logic [1:0][23:0] level1 [3];
    logic [1:0][23:0] level2 [2];
    logic [1:0][23:0] level3;
    logic [1:0][23:0] level4;
    level1[0] = full_add(operand[0], operand[1], operand[2]);
    level1[1] = full_add(operand[3], operand[4], operand[5]);
    level1[2] = full_add(operand[6], operand[7], operand[8]);
    level2[0] = full_add(level1[0][0], level1[0][1], level1[1][0]);
    level2[1] = full_add(level1[1][1], level1[2][0], level1[2][1]);
    level3    = full_add(level2[0][0], level2[0][1], level2[1][0]);
    level4    = full_add(level3[0], level3[1], level2[1][1]);
    return full_add(level4[0], level4[1], operand[9]);
  endfunction

  // Operands of one half filter: the nine terms of four taps and a constant.
  function automatic logic [9:0][23:0] half_operands(input logic [3:0][23:0] tap_value,
                                                     input logic [4:0] set, input int first_tap,
                                                     input logic [23:0] constant);
    logic [2:0][23:0] terms [4];
    for (int k = 0; k < 4; k++)
      terms[k] = tap_terms(tap_value[k], set, first_tap + k);
    if (first_tap == 0)
      return {constant, terms[3][2], terms[3][1], terms[3][0], terms[2][2], terms[2][1],
              terms[2][0], terms[1][1], terms[1][0], terms[0][0]};
    return {constant, terms[3][0], terms[2][1], terms[2][0], terms[1][2], terms[1][1],
            terms[1][0], terms[0][2], terms[0][1], terms[0][0]};
  endfunction

  function automatic logic [23:0] half_correction(input logic [4:0] set);
    if (set[SET_INTEGER])
      return 24'd0;
    if (set[SET_H264])
      return 24'd2;
    return 24'd4;
  endfunction

  function automatic logic [4:0] set_of(input logic codec, input logic [1:0] fraction);
    if (!codec)
      return 5'b10000;
    return 5'(1) << fraction;
  endfunction

  function automatic logic [7:0] clip_pixel(input logic signed [15:0] value);
    if (value < 0)
      return 8'd0;
    if (value > 16'sd255)
      return 8'd255;
    return 8'(value);
  endfunction

  // ROW ALIGNMENT
  logic         row_loaded;
  logic [127:0] first_word;
  logic [119:0] row_pixels;                // 15 pixels from the first filter tap on
  logic [4:0]   row_index;
  logic [1:0]   row_fraction;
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

  // The row register shifts by four pixels after the left half, so that the horizontal
  // filters always read the same eleven pixels.
  dmr_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (fetch_valid && fetch_second || row_loaded),
    .test_enable (scan_enable),
    .gated_clk   (row_clock)
  );

  assign word_pair    = {read_data, first_word};
  assign aligned_row  = 120'(word_pair >> {fetch_offset, 3'b000});

  always_ff @(posedge first_word_clock) begin
    first_word <= read_data;
  end

  always_ff @(posedge row_clock) begin
    if (row_loaded) begin
      row_pixels <= {32'd0, row_pixels[119:32]};
    end else begin
      row_pixels   <= aligned_row;
      row_index    <= fetch_row;
      row_fraction <= fetch_fraction;
    end
  end

  // HORIZONTAL PASS
  logic             right_pending;
  logic             horizontal_valid;
  logic             horizontal_half;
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

  assign half_pixels = row_pixels[87:0];

  // The first stage leaves each filter as one carry-save pair, so the bank write after the
  // register is a single add ahead of its fanout to every bank row.
  logic [3:0][1:0][15:0] horizontal_partial;   // sum, carry
  logic [3:0][7:0]       horizontal_sample;

  for (genvar i = 0; i < 4; i++) begin : g_horizontal
    logic [7:0][23:0] window;
    logic [4:0]       row_set;             // coefficient set of the row in the register

    // Each filter keeps its own copy of the coefficient set, because one copy for the lane
    // fanned out to all eight half filters and was among the worst setup paths of the
    // first full pass.
    (* keep *)
    always_ff @(posedge row_clock) begin
      if (!row_loaded)
        row_set <= set_of(fetch_codec, fetch_fraction);
    end

    logic [1:0][23:0] low;
    logic [1:0][23:0] high;
    logic [1:0][23:0] merged;
    logic [1:0][23:0] pair;

    for (genvar k = 0; k < 8; k++) begin : g_tap
      assign window[k] = {16'd0, half_pixels[i + k]};
    end

    assign low  = compress(half_operands(window[3:0], row_set, 0,
                                         half_correction(row_set)));
    assign high = compress(half_operands(window[7:4], row_set, 4,
                                         half_correction(row_set)));
    assign merged = full_add(low[0], low[1], high[0]);
    assign pair   = full_add(merged[0], merged[1], high[1]);
    assign horizontal_partial[i] = {pair[1][15:0], pair[0][15:0]};
    assign horizontal_sample[i]  = (row_fraction == 2'd3) ? half_pixels[i + 4] : half_pixels[i + 3];
  end

  logic [3:0][1:0][15:0] h_partial;
  logic [3:0][7:0]       h_sample;
  logic [4:0]            h_row;
  logic                  h_half;
  logic                  h_valid;

  always_ff @(posedge clk) begin
    if (reset)
      h_valid <= 1'b0;
    else
      h_valid <= horizontal_valid;
  end

  always_ff @(posedge clk) begin
    h_row     <= row_index;
    h_half    <= horizontal_half;
    h_partial <= horizontal_partial;
    h_sample  <= horizontal_sample;
  end

  // FILTER BANKS
  // Each entry is {integer sample, horizontal sum}. The horizontal pass writes the shadow
  // bank, and the active bank takes a copy of it when a column of candidates begins.
  logic [3:0][23:0] h_entry;
  logic [7:0][23:0] shadow_bank [ROWS];
  logic [7:0][23:0] active_bank [ROWS];
  logic [3:0][23:0] newest;                // half row written at the last edge

  for (genvar i = 0; i < 4; i++) begin : g_entry
    assign h_entry[i] = {h_sample[i],
                         h_partial[i][0] + h_partial[i][1]};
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
    newest <= h_entry;
  end

  // VERTICAL TAP SELECTION
  // The taps are registered before the filters. The streamed rows that are still one cycle
  // short of the active bank are taken from the newest half row after this register.
  logic [95:0] half_rows  [ROWS];

  // Each bank row keeps its own copy of the half select, because one register driving the
  // selects of every row missed setup by its buffer tree alone.
  for (genvar r = 0; r < ROWS; r++) begin : g_half_row
    logic row_half;

    (* keep *)
    always_ff @(posedge clk) begin
      row_half <= half_select;
    end

    assign half_rows[r] = row_half ? active_bank[r][7:4] : active_bank[r][3:0];
  end

  // VERTICAL FILTERS
  // Per output column: tap select, filter stage in carry-save form with the H.264 samples
  // that need no horizontal sum, and the output stage with the final sums and averages.
  logic [1:0] v_fraction_x;
  logic [1:0] v_fraction_y;
  logic       v_codec;
  logic       v_centre;                    // H.264 position uses j
  logic       v_centre_only;               // H.264 position is j

  always_ff @(posedge clk) begin
    v_fraction_x  <= filter_fraction_x;
    v_fraction_y  <= filter_fraction_y;
    v_codec       <= filter_codec;
    v_centre      <= (filter_fraction_x == 2'd2 && filter_fraction_y != 2'd0)
                     || (filter_fraction_y == 2'd2 && filter_fraction_x != 2'd0);
    v_centre_only <= filter_fraction_x == 2'd2 && filter_fraction_y == 2'd2;
  end

  for (genvar i = 0; i < 4; i++) begin : g_column
    // TAP SELECT STAGE
    // The integer samples of taps 1 to 6 are kept as the three symmetric pair sums of the
    // H.264 6-tap, with taps 3 and 4 also kept alone for the quarter-sample averages.
    logic [5:0][15:0]   inner;             // horizontal sums of taps 1 to 6
    logic signed [15:0] first_selected;
    logic signed [15:0] last_selected;
    logic [2:0][8:0]    pair;              // integer samples of taps 1 + 6, 2 + 5, 3 + 4
    logic [7:0]         sample;            // integer sample of the output row
    logic [7:0]         next_sample;       // integer sample of the row below

    // Each column shifts its own 24-bit slice of the half rows with its own copy of the
    // start, because one start register for the whole lane drove about 200 loads through a
    // buffer tree and missed setup (first full pass). The start never exceeds ROWS - 8, so
    // rows beyond the bank are never selected.
    logic [23:0] shift_by_8 [15];
    logic [23:0] shift_by_4 [11];
    logic [23:0] shift_by_2 [9];
    logic [23:0] shift_by_1 [8];

    for (genvar r = 0; r < 15; r++) begin : g_shift_by_8
      if (r + 8 < ROWS) begin : g_select
        assign shift_by_8[r] = select_start[i][3] ? half_rows[r + 8][24 * i +: 24]
                                                  : half_rows[r][24 * i +: 24];
      end else begin : g_keep
        assign shift_by_8[r] = half_rows[r][24 * i +: 24];
      end
    end

    for (genvar r = 0; r < 11; r++) begin : g_shift_by_4
      assign shift_by_4[r] = select_start[i][2] ? shift_by_8[r + 4] : shift_by_8[r];
    end

    for (genvar r = 0; r < 9; r++) begin : g_shift_by_2
      assign shift_by_2[r] = select_start[i][1] ? shift_by_4[r + 2] : shift_by_4[r];
    end

    for (genvar r = 0; r < 8; r++) begin : g_shift_by_1
      assign shift_by_1[r] = select_start[i][0] ? shift_by_2[r + 1] : shift_by_2[r];
    end

    always_ff @(posedge clk) begin
      first_selected <= signed'(shift_by_1[0][15:0]);
      last_selected  <= signed'(shift_by_1[7][15:0]);
      for (int k = 1; k < 7; k++)
        inner[k - 1] <= shift_by_1[k][15:0];
      for (int k = 1; k < 4; k++)
        pair[k - 1] <= {1'b0, shift_by_1[k][23:16]} + {1'b0, shift_by_1[7 - k][23:16]};
      sample      <= shift_by_1[3][23:16];
      next_sample <= shift_by_1[4][23:16];
    end

    // FILTER STAGE
    logic [7:0][23:0]   tap_value;         // horizontal sums, sign extended
    logic signed [15:0] integer_sum;       // H.264 6-tap of the bank's integer column
    logic [7:0]         half_sample;       // H.264 b
    logic [7:0]         next_half;         // H.264 s
    logic [7:0]         vertical;          // H.264 h (or m)
    logic [7:0]         partner;           // H.264 sample averaged with j
    logic [1:0][23:0]   low;
    logic [1:0][23:0]   high;

    assign tap_value[0] = 24'(bypass_first ? signed'(newest[i][15:0]) : first_selected);
    assign tap_value[7] = 24'(bypass_last ? signed'(newest[i][15:0]) : last_selected);

    for (genvar k = 1; k < 7; k++) begin : g_tap
      assign tap_value[k] = 24'(signed'(inner[k - 1]));
    end

    assign low  = compress(half_operands(tap_value[3:0], filter_set[i], 0,
                                         2 * half_correction(filter_set[i])
                                         + (filter_set[i][SET_H264] ? 24'd512 : 24'd2048)));
    assign high = compress(half_operands(tap_value[7:4], filter_set[i], 4, 24'd0));

    assign integer_sum = signed'({7'd0, pair[0]}) - 16'sd5 * signed'({7'd0, pair[1]})
                       + 16'sd20 * signed'({7'd0, pair[2]});
    assign half_sample = clip_pixel((signed'(inner[2]) + 16'sd16) >>> 5);
    assign next_half   = clip_pixel((signed'(inner[3]) + 16'sd16) >>> 5);
    assign vertical    = clip_pixel((integer_sum + 16'sd16) >>> 5);
    assign partner     = (filter_fraction_x != 2'd2) ? vertical
                       : (filter_fraction_y == 2'd1) ? half_sample : next_half;

    logic [3:0][23:0] v_partial;
    logic [7:0]       v_sample;
    logic [7:0]       v_next_sample;
    logic [7:0]       v_half_sample;
    logic [7:0]       v_next_half;
    logic [7:0]       v_vertical;
    logic [7:0]       v_partner;

    always_ff @(posedge clk) begin
      v_partial     <= {high, low};
      v_sample      <= sample;
      v_next_sample <= next_sample;
      v_half_sample <= half_sample;
      v_next_half   <= next_half;
      v_vertical    <= vertical;
      v_partner     <= partner;
    end

    logic [7:0] direct;                    // H.264 positions without j

    always_comb begin
      logic [7:0] first;
      logic [7:0] second;
      case (v_fraction_y)
        2'd0: begin
          first  = (v_fraction_x == 2'd2) ? v_half_sample : v_sample;
          second = (v_fraction_x == 2'd0) ? v_sample : v_half_sample;
        end
        2'd1: begin
          first  = (v_fraction_x == 2'd0) ? v_sample : v_half_sample;
          second = v_vertical;
        end
        2'd2: begin
          first  = v_vertical;
          second = v_vertical;
        end
        default: begin
          first  = (v_fraction_x == 2'd0) ? v_next_sample : v_next_half;
          second = v_vertical;
        end
      endcase
      direct = 8'(({1'b0, first} + {1'b0, second} + 9'd1) >> 1);
    end

    // OUTPUT STAGE
    // The average with j is taken from one sum with the partner sample scaled in, which is
    // exact whenever j is not clipped, and the two clipped cases are chosen beside it.
    logic signed [23:0] total;
    logic [7:0]         with_partner;
    logic [7:0]         centre;
    logic [7:0]         centre_average;

    assign total          = signed'(v_partial[0] + v_partial[1] + v_partial[2] + v_partial[3]);
    assign with_partner   = 8'((v_partial[0] + v_partial[1] + v_partial[2] + v_partial[3]
                                + {6'd0, v_partner, 10'd0} + 24'd1024) >> 11);
    assign centre         = clip_pixel(16'(total >>> 10));
    assign centre_average = total < 0              ? 8'(({1'b0, v_partner} + 9'd1) >> 1)
                          : total >= 24'sd262144   ? 8'(({1'b0, v_partner} + 9'd256) >> 1)
                          : with_partner;

    always_ff @(posedge clk) begin
      if (v_codec)
        pred[8 * i +: 8] <= clip_pixel(16'(total >>> 12));
      else if (!v_centre)
        pred[8 * i +: 8] <= direct;
      else if (v_centre_only)
        pred[8 * i +: 8] <= centre;
      else
        pred[8 * i +: 8] <= centre_average;
    end
  end

endmodule
