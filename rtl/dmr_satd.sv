// Bi-prediction average and 4x4 Hadamard SATD against the held source block.
module dmr_satd (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,

  input  logic         slot_write_enable,
  input  logic         slot_write_slot,
  input  logic [1:0]   slot_write_address,
  input  logic [127:0] slot_write_data,

  input  logic         pred_valid,
  input  logic         pred_block_first,
  input  logic [4:0]   pred_candidate,
  input  logic [3:0]   pred_beat,
  input  logic         pred_slot,
  input  logic [31:0]  pred0,
  input  logic [31:0]  pred1,

  output logic         cost_valid,
  output logic         cost_block_first,
  output logic [4:0]   cost_candidate,
  output logic [14:0]  cost
);

  // SOURCE SLOTS

  logic [31:0] source_group [32];  // by {slot, beat}: row beat/2, columns 4*(beat%2) up

  for (genvar w = 0; w < 8; w++) begin : g_slot_word
    logic         word_enable;
    logic         word_clk;
    logic [127:0] word_q;

    assign word_enable = slot_write_enable && ({slot_write_slot, slot_write_address} == w[2:0]);

    dmr_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (word_enable),
      .test_enable (scan_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= slot_write_data;
    end

    for (genvar g = 0; g < 4; g++) begin : g_group
      assign source_group[4 * w + g] = word_q[32 * g +: 32];
    end
  end

  // AVERAGE AND SOURCE PIXELS

  // The subtraction is left to the next stage because the source multiplexer has 1,024
  // select loads.
  logic [7:0] average [4];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      average[n] = 8'(({1'b0, pred0[8 * n +: 8]} + {1'b0, pred1[8 * n +: 8]} + 9'd1) >> 1);
    end
  end

  // stage registers
  logic        pixel_valid;
  logic [3:0]  pixel_beat;
  logic [31:0] source_q;
  logic [7:0]  average_q [4];

  always_ff @(posedge clk) begin
    if (reset) begin
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= pred_valid;
    end
  end

  always_ff @(posedge clk) begin
    pixel_beat <= pred_beat;
    source_q <= source_group[{pred_slot, pred_beat}];
    for (int n = 0; n < 4; n++) begin
      average_q[n] <= average[n];
    end
  end

  // Candidate tags are taken at the last beat. They hold until the cost leaves 5 cycles
  // later because the next last beat is at least 16 cycles away.
  logic first_hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_hold <= 1'b0;
      cost_block_first <= 1'b0;
    end else if (pred_valid && pred_beat == 4'd0) begin
      first_hold <= pred_block_first;
    end else if (pred_valid && pred_beat == 4'd15) begin
      cost_block_first <= first_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (pred_valid && pred_beat == 4'd15) begin
      cost_candidate <= pred_candidate;
    end
  end

  // HORIZONTAL TRANSFORM

  logic signed [8:0]  difference [4];
  logic signed [9:0]  row_pair [4];
  logic signed [10:0] row_coefficient [4];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      difference[n] = $signed({1'b0, source_q[8 * n +: 8]}) - $signed({1'b0, average_q[n]});
    end

    row_pair[0] = difference[0] + difference[1];
    row_pair[1] = difference[0] - difference[1];
    row_pair[2] = difference[2] + difference[3];
    row_pair[3] = difference[2] - difference[3];

    row_coefficient[0] = row_pair[0] + row_pair[2];
    row_coefficient[1] = row_pair[1] + row_pair[3];
    row_coefficient[2] = row_pair[0] - row_pair[2];
    row_coefficient[3] = row_pair[1] - row_pair[3];
  end

  // ROW CHAIN

  // Left and right rows alternate. Rows 0 to 2 of the sub-block whose row 3 is in row_q
  // are therefore always 6, 4 and 2 rows old, and the vertical stage needs no side
  // multiplexer.
  logic               row_valid;
  logic [3:0]         row_beat;
  logic signed [10:0] row_q [4];
  logic signed [10:0] row_chain [6][4];  // [age - 1][column]

  always_ff @(posedge clk) begin
    if (reset) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= pixel_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_valid) begin
      row_beat <= pixel_beat;
      for (int c = 0; c < 4; c++) begin
        row_q[c] <= row_coefficient[c];
        row_chain[0][c] <= row_q[c];
        for (int a = 1; a < 6; a++) begin
          row_chain[a][c] <= row_chain[a - 1][c];
        end
      end
    end
  end

  // VERTICAL TRANSFORM

  logic               vertical_fire;
  logic signed [11:0] column_pair [4][4];
  logic signed [12:0] coefficient [16];

  assign vertical_fire = row_valid && row_beat[2:1] == 2'd3;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      column_pair[c][0] = row_chain[5][c] + row_chain[3][c];
      column_pair[c][1] = row_chain[5][c] - row_chain[3][c];
      column_pair[c][2] = row_chain[1][c] + row_q[c];
      column_pair[c][3] = row_chain[1][c] - row_q[c];

      coefficient[4 * c] = column_pair[c][0] + column_pair[c][2];
      coefficient[4 * c + 1] = column_pair[c][1] + column_pair[c][3];
      coefficient[4 * c + 2] = column_pair[c][0] - column_pair[c][2];
      coefficient[4 * c + 3] = column_pair[c][1] - column_pair[c][3];
    end
  end

  // stage registers
  logic               coefficient_valid;
  logic               coefficient_first;
  logic               coefficient_last;
  logic signed [12:0] coefficient_q [16];

  always_ff @(posedge clk) begin
    if (reset) begin
      coefficient_valid <= 1'b0;
    end else begin
      coefficient_valid <= vertical_fire;
    end
  end

  always_ff @(posedge clk) begin
    coefficient_first <= row_beat == 4'd6;
    coefficient_last <= row_beat == 4'd15;
    for (int i = 0; i < 16; i++) begin
      coefficient_q[i] <= coefficient[i];
    end
  end

  // SUB-BLOCK SUM

  // Negative coefficients are only inverted here, and their missing +1s are added in the
  // total as a count of signs. That keeps sixteen increments out of this stage. The largest
  // coefficient is 16 x 255 = 4080, which fits 12 bits in either form.
  logic [11:0] magnitude [16];
  logic [12:0] level1 [8];
  logic [13:0] level2 [4];
  logic [13:0] half_sum [2];
  logic [4:0]  sign_count;

  always_comb begin
    // ones' complement and sign count
    sign_count = 5'd0;
    for (int i = 0; i < 16; i++) begin
      magnitude[i] = 12'(coefficient_q[i] ^ {13{coefficient_q[i][12]}});
      sign_count = sign_count + {4'd0, coefficient_q[i][12]};
    end

    // adder tree
    for (int i = 0; i < 8; i++) begin
      level1[i] = {1'b0, magnitude[2 * i]} + {1'b0, magnitude[2 * i + 1]};
    end
    for (int i = 0; i < 4; i++) begin
      level2[i] = {1'b0, level1[2 * i]} + {1'b0, level1[2 * i + 1]};
    end
    for (int i = 0; i < 2; i++) begin
      half_sum[i] = level2[2 * i] + level2[2 * i + 1];
    end
  end

  // stage registers
  logic        sum_valid;
  logic        sum_first;
  logic        sum_last;
  logic [13:0] sum_q [2];
  logic [4:0]  sign_count_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= coefficient_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_first <= coefficient_first;
    sum_last <= coefficient_last;
    sum_q[0] <= half_sum[0];
    sum_q[1] <= half_sum[1];
    sign_count_q <= sign_count;
  end

  // CANDIDATE TOTAL

  // The total starts at 1 rather than 0, which makes its upper 15 bits the rounded half-sum.
  logic [15:0] total;
  logic [15:0] total_base;

  assign total_base = sum_first ? 16'd1 : total;

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      total <= total_base + {2'b00, sum_q[0]} + {2'b00, sum_q[1]} + {11'd0, sign_count_q};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= sum_valid && sum_last;
    end
  end

  assign cost = total[15:1];

endmodule
