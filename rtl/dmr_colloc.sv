// Collocated vector lookup and temporal direct scaling into the list-0 and list-1 base vectors.
module dmr_colloc (
  input  logic              clk,
  input  logic              reset,

  input  logic              front_start,
  input  logic              front_bottom,        // by is odd
  input  logic              front_codec,
  input  logic [7:0]        front_dist1,
  input  logic [16*34-1:0]  active_table,
  input  logic [63:0]       colloc_read_data,

  output logic              job_start,
  output logic [15:0]       job_mv0_x,
  output logic [15:0]       job_mv0_y,
  output logic [15:0]       job_mv1_x,
  output logic [15:0]       job_mv1_y,
  output logic signed [5:0] job_delta1,
  output logic signed [5:0] job_delta2,
  output logic              job_saturation
);

  // Steps count the cycles after the start edge, and step 0 is idle. The lookup is loaded
  // at the end of the start cycle, the divider delivers one quotient digit a cycle in steps 2
  // to 9, and the job descriptor is loaded at the end of step 15.
  localparam logic [3:0] STEP_IDLE = 4'd0;
  localparam logic [3:0] STEP_DELTAS = 4'd10;
  localparam logic [3:0] STEP_FIRST_DIGIT = 4'd2;
  localparam logic [3:0] STEP_LAST_DIGIT = 4'd9;
  localparam logic [3:0] STEP_OUTPUT = 4'd15;

  logic [3:0] step;

  always_ff @(posedge clk) begin
    if (reset)
      step <= STEP_IDLE;
    else if (front_start)
      step <= 4'd1;
    else if (step != STEP_IDLE)
      step <= step + 4'd1;
  end

  // TABLE LOOKUP
  logic [31:0] colloc_half;
  logic [33:0] lookup_entry;
  logic [7:0]  lookup_td_magnitude;

  assign colloc_half = front_bottom ? colloc_read_data[63:32] : colloc_read_data[31:0];
  assign lookup_entry = active_table[34 * colloc_half[31:28] +: 34];
  assign lookup_td_magnitude = lookup_entry[7:0];

  logic signed [13:0] col_x;
  logic signed [13:0] col_y;
  logic [15:0]        ratio_digits;  // 16384 / |tb| of the entry, shifted out two bits a cycle
  logic               direct;
  logic               tb_negative;
  logic [7:0]         tb_magnitude;
  logic               td_negative;
  logic               avs2;

  always_ff @(posedge clk) begin
    if (front_start) begin
      col_x <= colloc_half[13:0];
      col_y <= colloc_half[27:14];
      direct <= lookup_entry[18];
      tb_negative <= lookup_entry[17];
      tb_magnitude <= lookup_entry[16:9];
      td_negative <= lookup_entry[8];
      avs2 <= front_codec;
    end
  end

  logic        dist1_negative;
  logic [7:0]  dist1_magnitude;

  always_ff @(posedge clk) begin
    dist1_negative <= front_dist1[7];
    dist1_magnitude <= front_dist1[7] ? 8'd0 - front_dist1 : front_dist1;
  end

  // DIVISION
  // H.264 rounds the quotient to nearest, AVS2 truncates it.
  logic [15:0] dividend;
  logic [1:0]  quotient_digit;
  logic [14:0] quotient;        // AVS2 qd = 16384 / |td|, complete from step 9

  assign dividend = front_codec ? 16'd16384 : 16'd16384 + {9'd0, lookup_td_magnitude[7:1]};

  dmr_divider u_divider (
    .clk      (clk),
    .reset    (reset),
    .start    (front_start),
    .dividend (dividend),
    .divisor  (lookup_td_magnitude),
    .busy     (),
    .digit    (quotient_digit),
    .quotient (quotient)
  );

  // DISTANCE PRODUCTS
  // |tb| and |dist1| times the quotient are accumulated from its digits, most significant
  // first, as the divider produces them. The list-1 delta ratio R = |dist1| * 16384 / |tb|
  // is accumulated the same way from the entry's ratio.
  logic [9:0]  tb_triple;
  logic [9:0]  dist1_triple;
  logic [21:0] tb_product;
  logic [21:0] dist1_product;
  logic [21:0] delta_ratio;

  function automatic logic [21:0] digit_multiple(
    input logic [1:0] digit,
    input logic [7:0] value,
    input logic [9:0] triple  // 3 * value
  );
    case (digit)
      2'd0:    digit_multiple = 22'd0;
      2'd1:    digit_multiple = {14'd0, value};
      2'd2:    digit_multiple = {13'd0, value, 1'b0};
      default: digit_multiple = {12'd0, triple};
    endcase
  endfunction

  always_ff @(posedge clk) begin
    tb_triple <= {2'b00, tb_magnitude} + {1'b0, tb_magnitude, 1'b0};
    dist1_triple <= {2'b00, dist1_magnitude} + {1'b0, dist1_magnitude, 1'b0};
    if (front_start) begin
      ratio_digits <= {1'b0, lookup_entry[33:19]};
    end
    else if (step == 4'd1) begin
      tb_product <= 22'd0;
      dist1_product <= 22'd0;
      delta_ratio <= 22'd0;
    end
    else if (step >= STEP_FIRST_DIGIT && step <= STEP_LAST_DIGIT) begin
      tb_product <= {tb_product[19:0], 2'b00} + digit_multiple(quotient_digit, tb_magnitude, tb_triple);
      dist1_product <= {dist1_product[19:0], 2'b00} + digit_multiple(quotient_digit, dist1_magnitude, dist1_triple);
      delta_ratio <= {delta_ratio[19:0], 2'b00} + digit_multiple(ratio_digits[15:14], dist1_magnitude, dist1_triple);
      ratio_digits <= {ratio_digits[13:0], 2'b00};
    end
  end

  logic        scale_negative;
  logic [15:0] scale_shifted;
  logic [10:0] scale_magnitude;

  // H.264 scale factor DSF = clip(-1024, 1023, (tb * tx + 32) >> 6), kept as sign and
  // magnitude. For a negative product the floor shift becomes -((|p| + 31) >> 6).
  assign scale_negative = tb_negative ^ td_negative;
  assign scale_shifted = 16'((tb_product + (scale_negative ? 22'd31 : 22'd32)) >> 6);

  always_comb begin
    if (scale_negative)
      scale_magnitude = scale_shifted > 16'd1024 ? 11'd1024 : scale_shifted[10:0];
    else
      scale_magnitude = scale_shifted > 16'd1023 ? 11'd1023 : scale_shifted[10:0];
  end

  logic [21:0] factor0;  // AVS2 |tb| * qd, H.264 |DSF|
  logic [21:0] factor1;  // AVS2 |dist1| * qd

  always_ff @(posedge clk) begin
    factor0 <= avs2 ? tb_product : {11'd0, scale_magnitude};
    factor1 <= dist1_product;
  end

  // LIST-1 DELTAS
  logic [8:0] delta1_magnitude;
  logic [8:0] delta2_magnitude;
  logic [4:0] delta1_clipped;
  logic [4:0] delta2_clipped;
  logic       delta_negative;

  assign delta1_magnitude = 9'(({1'b0, delta_ratio} + 23'd8192) >> 14);
  assign delta2_magnitude = 9'(({delta_ratio, 1'b0} + 23'd8192) >> 14);
  assign delta1_clipped = delta1_magnitude > 9'd16 ? 5'd16 : delta1_magnitude[4:0];
  assign delta2_clipped = delta2_magnitude > 9'd16 ? 5'd16 : delta2_magnitude[4:0];

  // e(d) = -sign(dist1) * sign(tb) * sign(d) * min(m(d), 16)
  assign delta_negative = !(dist1_negative ^ tb_negative);

  always_ff @(posedge clk) begin
    if (step == STEP_DELTAS) begin
      if (direct) begin
        job_delta1 <= 6'sd0;
        job_delta2 <= 6'sd0;
        job_saturation <= 1'b0;
      end
      else begin
        job_delta1 <= delta_negative ? -$signed({1'b0, delta1_clipped}) : $signed({1'b0, delta1_clipped});
        job_delta2 <= delta_negative ? -$signed({1'b0, delta2_clipped}) : $signed({1'b0, delta2_clipped});
        job_saturation <= delta2_magnitude > 9'd16;
      end
    end
  end

  // VECTOR PRODUCTS
  // Each of the four 14 x 22 products is split into four partial products of at most six
  // factor bits, which are summed over the next two stages.
  logic [13:0] col_x_magnitude;
  logic [13:0] col_y_magnitude;
  logic [13:0] product_m [4];    // list-0 x, list-0 y, list-1 x, list-1 y
  logic [21:0] product_k [4];
  logic [19:0] partial0 [4];
  logic [19:0] partial1 [4];
  logic [19:0] partial2 [4];
  logic [17:0] partial3 [4];
  logic        l0x_negative;
  logic        l0y_negative;

  always_ff @(posedge clk) begin
    col_x_magnitude <= col_x[13] ? 14'd0 - col_x : col_x;
    col_y_magnitude <= col_y[13] ? 14'd0 - col_y : col_y;
  end

  assign product_m[0] = col_x_magnitude;
  assign product_m[1] = col_y_magnitude;
  assign product_m[2] = col_x_magnitude;
  assign product_m[3] = col_y_magnitude;
  assign product_k[0] = factor0;
  assign product_k[1] = factor0;
  assign product_k[2] = factor1;
  assign product_k[3] = factor1;

  // H.264 rounds (DSF * m + 128) >> 8 on the signed product, which for a negative product is
  // -((|p| + 127) >> 8). AVS2 adds qd - 1 to the magnitude and shifts by 14, so that it
  // gives (qd * (1 + |m| * |distance|) - 1) >> 14.
  assign l0x_negative = (tb_negative ^ td_negative) ^ col_x[13];
  assign l0y_negative = (tb_negative ^ td_negative) ^ col_y[13];

  logic [13:0] rounding [4];
  logic [13:0] avs2_rounding;

  assign avs2_rounding = 14'(quotient - 15'd1);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      partial0[i] <= product_m[i] * product_k[i][5:0];
      partial1[i] <= product_m[i] * product_k[i][11:6];
      partial2[i] <= product_m[i] * product_k[i][17:12];
      partial3[i] <= product_m[i] * product_k[i][21:18];
    end
    rounding[0] <= avs2 ? avs2_rounding : (l0x_negative ? 14'd127 : 14'd128);
    rounding[1] <= avs2 ? avs2_rounding : (l0y_negative ? 14'd127 : 14'd128);
    rounding[2] <= avs2_rounding;
    rounding[3] <= avs2_rounding;
  end

  logic [26:0] low_sum [4];
  logic [23:0] high_sum [4];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      low_sum[i] <= {7'd0, partial0[i]} + {1'b0, partial1[i], 6'd0} + {13'd0, rounding[i]};
      high_sum[i] <= {4'd0, partial2[i]} + {partial3[i], 6'd0};
    end
  end

  logic [35:0] total [4];
  logic [21:0] scaled [4];

  always_comb begin
    for (int i = 0; i < 4; i++)
      total[i] = {9'd0, low_sum[i]} + {high_sum[i], 12'd0};
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++)
      scaled[i] <= avs2 || i >= 2 ? 22'(total[i] >> 14) : 22'(total[i] >> 8);
  end

  // SIGNS
  // A negated magnitude is formed as its complement plus one, so that the H.264 list-1
  // difference mvL0 - mvCol takes a single adder.
  logic [23:0] scaled_l0x;
  logic [23:0] scaled_l0y;
  logic [23:0] scaled_l1x;
  logic [23:0] scaled_l1y;
  logic        l1x_negative;
  logic        l1y_negative;
  logic [23:0] col_x_wide;
  logic [23:0] col_y_wide;
  logic [23:0] mv0_x;
  logic [23:0] mv0_y;
  logic [23:0] mv1_x;
  logic [23:0] mv1_y;

  assign l1x_negative = !(col_x[13] ^ dist1_negative ^ td_negative);
  assign l1y_negative = !(col_y[13] ^ dist1_negative ^ td_negative);
  assign scaled_l0x = {2'b00, scaled[0]} ^ {24{l0x_negative}};
  assign scaled_l0y = {2'b00, scaled[1]} ^ {24{l0y_negative}};
  assign scaled_l1x = {2'b00, scaled[2]} ^ {24{l1x_negative}};
  assign scaled_l1y = {2'b00, scaled[3]} ^ {24{l1y_negative}};
  assign col_x_wide = 24'(col_x);
  assign col_y_wide = 24'(col_y);

  always_ff @(posedge clk) begin
    mv0_x <= scaled_l0x + {23'd0, l0x_negative};
    mv0_y <= scaled_l0y + {23'd0, l0y_negative};
    if (avs2) begin
      mv1_x <= scaled_l1x + {23'd0, l1x_negative};
      mv1_y <= scaled_l1y + {23'd0, l1y_negative};
    end
    else begin
      mv1_x <= scaled_l0x + ~col_x_wide + (l0x_negative ? 24'd2 : 24'd1);
      mv1_y <= scaled_l0y + ~col_y_wide + (l0y_negative ? 24'd2 : 24'd1);
    end
  end

  // CLIPPING
  function automatic logic [15:0] clip16(input logic [23:0] value);
    if (!value[23] && value[22:15] != 8'h00)
      clip16 = 16'h7fff;
    else if (value[23] && value[22:15] != 8'hff)
      clip16 = 16'h8000;
    else
      clip16 = value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (step == STEP_OUTPUT) begin
      if (direct) begin
        job_mv0_x <= 16'(col_x);
        job_mv0_y <= 16'(col_y);
        job_mv1_x <= 16'd0;
        job_mv1_y <= 16'd0;
      end
      else begin
        job_mv0_x <= clip16(mv0_x);
        job_mv0_y <= clip16(mv0_y);
        job_mv1_x <= clip16(mv1_x);
        job_mv1_y <= clip16(mv1_y);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      job_start <= 1'b0;
    else
      job_start <= step == STEP_OUTPUT;
  end

endmodule
