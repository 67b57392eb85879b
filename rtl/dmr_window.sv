// Window flags and the window SRAM read sequence of both references.
module dmr_window (
  input  logic              clk,
  input  logic              reset,

  input  logic              job_start,
  input  logic              job_codec,
  input  logic [7:0]        job_block_x,
  input  logic [7:0]        job_block_y,
  input  logic [15:0]       job_mv0_x,
  input  logic [15:0]       job_mv0_y,
  input  logic [15:0]       job_mv1_x,
  input  logic [15:0]       job_mv1_y,
  input  logic signed [5:0] job_delta1,
  input  logic signed [5:0] job_delta2,
  input  logic              job_ref0_buffer,
  input  logic              job_ref1_buffer,
  input  logic [7:0]        job_origin0_x,
  input  logic [11:0]       job_origin0_y,
  input  logic [7:0]        job_origin1_x,
  input  logic [11:0]       job_origin1_y,

  output logic              ref0_read_enable,
  output logic              ref0_read_buffer,
  output logic [7:0]        ref0_read_address,
  output logic              ref1_read_enable,
  output logic              ref1_read_buffer,
  output logic [7:0]        ref1_read_address,

  output logic [1:0]        window_outside,

  // word tags, valid in the cycle the read data arrives
  output logic              fetch0_valid,
  output logic              fetch0_second,
  output logic [3:0]        fetch0_offset,
  output logic [4:0]        fetch0_row,
  output logic [1:0]        fetch0_fraction,
  output logic              fetch1_valid,
  output logic              fetch1_second,
  output logic [3:0]        fetch1_offset,
  output logic [4:0]        fetch1_row,
  output logic [1:0]        fetch1_fraction,
  output logic              fetch_codec
);

  localparam int LANE0_ROWS = 16;
  localparam int LANE1_ROWS = 23;
  localparam int STREAM_END = 30;          // candidate (0,0): 15 rows, two words each
  localparam int EXTRA_END  = 46;          // rest of the dx = 0 column
  localparam int PASS_FIRST = 47;          // first read of the dx = -2 column
  localparam int PASS_PERIOD = 80;         // one column of five candidates
  localparam int LAST_STEP  = PASS_FIRST + 3 * PASS_PERIOD + 2 * LANE1_ROWS - 1;

  // JOB GEOMETRY
  logic [5:0] job_stream_row0;             // first (0,0) row, window row mod 64
  logic [5:0] job_stream_row1;
  logic [5:0] job_column0;                 // first (0,0) column, window column mod 64
  logic [5:0] job_column1;
  logic       job_row_offset0;             // (0,0) starts at patch row 1 of lane 0

  assign job_stream_row0 = {job_block_y[2:0], 3'b000} + job_mv0_y[7:2] - 6'd3;
  assign job_stream_row1 = {job_block_y[2:0], 3'b000} + job_mv1_y[7:2] - 6'd3;
  assign job_column0     = {job_block_x[2:0], 3'b000} + job_mv0_x[7:2] - 6'd3;
  assign job_column1     = {job_block_x[2:0], 3'b000} + job_mv1_x[7:2] - 6'd3;
  assign job_row_offset0 = !job_mv0_y[1];

  // WINDOW FLAGS
  logic signed [18:0] block_x;
  logic signed [18:0] block_y;
  logic signed [18:0] patch0_x;
  logic signed [18:0] patch0_y;
  logic signed [18:0] patch1_x;
  logic signed [18:0] patch1_y;
  logic signed [18:0] left0;
  logic signed [18:0] top0;
  logic signed [18:0] left1;
  logic signed [18:0] top1;
  logic               outside0;
  logic               outside1;

  assign block_x  = {8'd0, job_block_x, 3'b000};
  assign block_y  = {8'd0, job_block_y, 3'b000};
  assign patch0_x = block_x + ((19'(signed'(job_mv0_x)) - 19'sd2) >>> 2) - 19'sd3;
  assign patch0_y = block_y + ((19'(signed'(job_mv0_y)) - 19'sd2) >>> 2) - 19'sd3;
  assign patch1_x = block_x + ((19'(signed'(job_mv1_x)) - 19'sd16) >>> 2) - 19'sd3;
  assign patch1_y = block_y + ((19'(signed'(job_mv1_y)) - 19'sd16) >>> 2) - 19'sd3;
  assign left0    = 19'(signed'({job_origin0_x, 4'b0000}));
  assign top0     = 19'(signed'(job_origin0_y));
  assign left1    = 19'(signed'({job_origin1_x, 4'b0000}));
  assign top1     = 19'(signed'(job_origin1_y));

  assign outside0 = patch0_x < left0 || patch0_x + 19'sd15 > left0 + 19'sd63
                 || patch0_y < top0  || patch0_y + 19'sd15 > top0 + 19'sd63;
  assign outside1 = patch1_x < left1 || patch1_x + 19'sd22 > left1 + 19'sd63
                 || patch1_y < top1  || patch1_y + 19'sd22 > top1 + 19'sd63;

  always_ff @(posedge clk) begin
    if (reset)
      window_outside <= 2'b00;
    else if (job_start)
      window_outside <= {outside1, outside0};
  end

  // JOB REGISTERS
  logic              codec;
  logic              buffer0;
  logic              buffer1;
  logic [5:0]        patch_row0;           // patch row 0, window row mod 64
  logic [5:0]        patch_row1;
  logic              row_offset0;
  logic [5:0]        column0;
  logic [5:0]        column1;
  logic [1:0]        fraction0;
  logic [1:0]        fraction1;
  logic signed [5:0] delta1;
  logic signed [5:0] delta2;

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer0 <= 1'b0;
      buffer1 <= 1'b0;
    end else if (job_start) begin
      buffer0 <= job_ref0_buffer;
      buffer1 <= job_ref1_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      codec       <= job_codec;
      patch_row0  <= job_stream_row0 - {5'd0, job_row_offset0};
      patch_row1  <= job_stream_row1 - 6'd4;
      row_offset0 <= job_row_offset0;
      column0     <= job_column0;
      column1     <= job_column1;
      fraction0   <= job_mv0_x[1:0];
      fraction1   <= job_mv1_x[1:0];
      delta1      <= job_delta1;
      delta2      <= job_delta2;
    end
  end

  // SEQUENCE COUNTERS
  logic [8:0] step;                        // cycles since job_start, 0 when idle
  logic [6:0] pass_step;
  logic [2:0] pass_column;                 // 1 to 4 during the column passes

  always_ff @(posedge clk) begin
    if (reset) begin
      step        <= '0;
      pass_step   <= '0;
      pass_column <= '0;
    end else if (job_start) begin
      step        <= 9'd1;
      pass_step   <= '0;
      pass_column <= '0;
    end else if (step == 9'(LAST_STEP)) begin
      step        <= '0;
      pass_column <= '0;
    end else if (step != 9'd0) begin
      step <= step + 9'd1;
      if (step == 9'(PASS_FIRST - 1)) begin
        pass_step   <= '0;
        pass_column <= 3'd1;
      end else if (pass_column != 3'd0) begin
        if (pass_step == 7'(PASS_PERIOD - 1)) begin
          pass_step   <= '0;
          pass_column <= pass_column + 3'd1;
        end else begin
          pass_step <= pass_step + 7'd1;
        end
      end
    end
  end

  // READ SCHEDULE
  logic       stream_phase;
  logic       extra_phase;
  logic       pass_phase;
  logic [3:0] stream_row;
  logic [2:0] extra_index;
  logic       word_select;
  logic [2:0] column_index;

  assign stream_phase = step != 9'd0 && step < 9'(STREAM_END);
  assign extra_phase  = step >= 9'(STREAM_END) && step < 9'(EXTRA_END);
  assign pass_phase   = pass_column != 3'd0 && pass_column <= 3'd4;
  assign stream_row   = step[4:1];
  assign extra_index  = 3'((step - 9'(STREAM_END)) >> 1);
  assign word_select  = pass_phase ? pass_step[0] : step[0];
  assign column_index = pass_phase ? pass_column : 3'd0;

  // Lane 1 reads its rows below (0,0) first, because the two candidates after (0,0) have
  // non-negative list-1 deltas and reach those rows only from their fifth output row on.
  logic       read0;
  logic       read1;
  logic [4:0] row0;
  logic [4:0] row1;
  logic [4:0] extra_row1;

  assign extra_row1 = extra_index[2] ? {3'd0, extra_index[1:0]} : 5'd19 + {3'd0, extra_index[1:0]};

  assign read0 = stream_phase || (extra_phase && extra_index == 3'd0)
              || (pass_phase && pass_step < 7'(2 * LANE0_ROWS));
  assign read1 = stream_phase || extra_phase || (pass_phase && pass_step < 7'(2 * LANE1_ROWS));
  assign row0  = stream_phase ? {1'b0, stream_row} + {4'd0, row_offset0}
               : extra_phase  ? (row_offset0 ? 5'd0 : 5'd15)
               : pass_step[5:1];
  assign row1  = stream_phase ? {1'b0, stream_row} + 5'd4
               : extra_phase  ? extra_row1
               : pass_step[5:1];

  // COLUMN OF EACH PASS
  logic signed [5:0] column_delta0;
  logic signed [5:0] column_delta1;
  logic signed [6:0] column_sum0;
  logic signed [6:0] column_sum1;
  logic [5:0]        pass_column0;
  logic [5:0]        pass_column1;

  always_comb begin
    case (column_index)
      3'd1:    column_delta0 = -6'sd2;
      3'd2:    column_delta0 = -6'sd1;
      3'd3:    column_delta0 = 6'sd1;
      3'd4:    column_delta0 = 6'sd2;
      default: column_delta0 = 6'sd0;
    endcase
    case (column_index)
      3'd1:    column_delta1 = -delta2;
      3'd2:    column_delta1 = -delta1;
      3'd3:    column_delta1 = delta1;
      3'd4:    column_delta1 = delta2;
      default: column_delta1 = 6'sd0;
    endcase
  end

  assign column_sum0  = signed'({5'd0, fraction0}) + 7'(column_delta0);
  assign column_sum1  = signed'({5'd0, fraction1}) + 7'(column_delta1);
  assign pass_column0 = column0 + 6'(column_sum0 >>> 2);
  assign pass_column1 = column1 + 6'(column_sum1 >>> 2);

  // READ REQUESTS
  // The first request leaves in the job_start cycle itself, straight from the descriptor,
  // because the (0,0) budget of 36 cycles has no cycle to spare.
  logic [5:0] read_row0;
  logic [5:0] read_row1;
  logic [1:0] read_word0;
  logic [1:0] read_word1;

  assign read_row0  = patch_row0 + {1'b0, row0};
  assign read_row1  = patch_row1 + {1'b0, row1};
  assign read_word0 = pass_column0[5:4] + {1'b0, word_select};
  assign read_word1 = pass_column1[5:4] + {1'b0, word_select};

  assign ref0_read_enable  = job_start || read0;
  assign ref0_read_buffer  = job_start ? job_ref0_buffer : buffer0;
  assign ref0_read_address = job_start ? {job_stream_row0, job_column0[5:4]} : {read_row0, read_word0};
  assign ref1_read_enable  = job_start || read1;
  assign ref1_read_buffer  = job_start ? job_ref1_buffer : buffer1;
  assign ref1_read_address = job_start ? {job_stream_row1, job_column1[5:4]} : {read_row1, read_word1};

  // WORD TAGS
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch0_valid <= 1'b0;
      fetch1_valid <= 1'b0;
    end else begin
      fetch0_valid <= ref0_read_enable;
      fetch1_valid <= ref1_read_enable;
    end
  end

  always_ff @(posedge clk) begin
    fetch0_second   <= !job_start && word_select;
    fetch1_second   <= !job_start && word_select;
    fetch0_offset   <= pass_column0[3:0];
    fetch1_offset   <= pass_column1[3:0];
    fetch0_row      <= row0;
    fetch1_row      <= row1;
    fetch0_fraction <= column_sum0[1:0];
    fetch1_fraction <= column_sum1[1:0];
    fetch_codec     <= codec;
  end

endmodule
