// Two-reference interpolator: window reads, both lanes and the candidate sequence.
module dmr_interp #(
  parameter int PIXELS_PER_CYCLE = 4
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_enable,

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
  input  logic              job_slot,

  output logic              ref0_read_enable,
  output logic              ref0_read_buffer,
  output logic [7:0]        ref0_read_address,
  input  logic [127:0]      ref0_read_data,
  output logic              ref1_read_enable,
  output logic              ref1_read_buffer,
  output logic [7:0]        ref1_read_address,
  input  logic [127:0]      ref1_read_data,

  output logic [1:0]        window_outside,

  output logic              pred_valid,
  output logic              pred_block_first,
  output logic [4:0]        pred_candidate,
  output logic [3:0]        pred_beat,
  output logic              pred_slot,
  output logic [31:0]       pred0,
  output logic [31:0]       pred1
);

  if (PIXELS_PER_CYCLE != 4) begin : g_unsupported
    $error("dmr_interp is designed for PIXELS_PER_CYCLE = 4 only");
  end

  // WINDOW READS
  logic       fetch0_valid;
  logic       fetch0_second;
  logic [3:0] fetch0_offset;
  logic [4:0] fetch0_row;
  logic [1:0] fetch0_fraction;
  logic       fetch1_valid;
  logic       fetch1_second;
  logic [3:0] fetch1_offset;
  logic [4:0] fetch1_row;
  logic [1:0] fetch1_fraction;
  logic       fetch_codec;

  dmr_window u_window (
    .clk               (clk),
    .reset             (reset),
    .job_start         (job_start),
    .job_codec         (job_codec),
    .job_block_x       (job_block_x),
    .job_block_y       (job_block_y),
    .job_mv0_x         (job_mv0_x),
    .job_mv0_y         (job_mv0_y),
    .job_mv1_x         (job_mv1_x),
    .job_mv1_y         (job_mv1_y),
    .job_delta1        (job_delta1),
    .job_delta2        (job_delta2),
    .job_ref0_buffer   (job_ref0_buffer),
    .job_ref1_buffer   (job_ref1_buffer),
    .job_origin0_x     (job_origin0_x),
    .job_origin0_y     (job_origin0_y),
    .job_origin1_x     (job_origin1_x),
    .job_origin1_y     (job_origin1_y),
    .ref0_read_enable  (ref0_read_enable),
    .ref0_read_buffer  (ref0_read_buffer),
    .ref0_read_address (ref0_read_address),
    .ref1_read_enable  (ref1_read_enable),
    .ref1_read_buffer  (ref1_read_buffer),
    .ref1_read_address (ref1_read_address),
    .window_outside    (window_outside),
    .fetch0_valid      (fetch0_valid),
    .fetch0_second     (fetch0_second),
    .fetch0_offset     (fetch0_offset),
    .fetch0_row        (fetch0_row),
    .fetch0_fraction   (fetch0_fraction),
    .fetch1_valid      (fetch1_valid),
    .fetch1_second     (fetch1_second),
    .fetch1_offset     (fetch1_offset),
    .fetch1_row        (fetch1_row),
    .fetch1_fraction   (fetch1_fraction),
    .fetch_codec       (fetch_codec)
  );

  // CANDIDATE PARAMETERS OF THE NEXT BLOCK
  localparam int LEAD_CYCLES = 16;         // job_start to the hand-over of the block

  logic              next_codec;
  logic              next_slot;
  logic [1:0]        next_fraction0_x;
  logic [1:0]        next_fraction0_y;
  logic [1:0]        next_fraction1_x;
  logic [1:0]        next_fraction1_y;
  logic signed [5:0] next_delta1;
  logic signed [5:0] next_delta2;
  logic [4:0]        lead_count;

  always_ff @(posedge clk) begin
    if (job_start) begin
      next_codec       <= job_codec;
      next_slot        <= job_slot;
      next_fraction0_x <= job_mv0_x[1:0];
      next_fraction0_y <= job_mv0_y[1:0];
      next_fraction1_x <= job_mv1_x[1:0];
      next_fraction1_y <= job_mv1_y[1:0];
      next_delta1      <= job_delta1;
      next_delta2      <= job_delta2;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      lead_count <= '0;
    else if (job_start)
      lead_count <= 5'd1;
    else if (lead_count == 5'(LEAD_CYCLES))
      lead_count <= '0;
    else if (lead_count != 5'd0)
      lead_count <= lead_count + 5'd1;
  end

  // CANDIDATE SEQUENCE
  // The sequence state is one cycle ahead of the tap select. It is handed to the next block
  // in the cycle of the last beat, so that blocks 400 cycles apart follow with no gap.
  logic              block_begin;
  logic              running;
  logic [8:0]        sequence_step;        // beat within the block, 0 to 399
  logic [3:0]        beat;
  logic [2:0]        candidate_row;        // position within the column, 0 to 4
  logic [2:0]        column;
  logic              codec;
  logic              slot;
  logic [1:0]        fraction0_x;
  logic [1:0]        fraction0_y;
  logic [1:0]        fraction1_x;
  logic [1:0]        fraction1_y;
  logic signed [5:0] delta1;
  logic signed [5:0] delta2;
  logic              last_beat;

  assign block_begin = lead_count == 5'(LEAD_CYCLES);
  assign last_beat   = beat == 4'd15 && candidate_row == 3'd4 && column == 3'd4;

  always_ff @(posedge clk) begin
    if (reset) begin
      running       <= 1'b0;
      sequence_step <= '0;
      beat          <= '0;
      candidate_row <= '0;
      column        <= '0;
    end else if (block_begin) begin
      running       <= 1'b1;
      sequence_step <= '0;
      beat          <= '0;
      candidate_row <= '0;
      column        <= '0;
    end else if (running) begin
      running       <= !last_beat;
      sequence_step <= sequence_step + 9'd1;
      beat          <= beat + 4'd1;
      if (beat == 4'd15) begin
        candidate_row <= (candidate_row == 3'd4) ? 3'd0 : candidate_row + 3'd1;
        if (candidate_row == 3'd4)
          column <= column + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_begin) begin
      codec       <= next_codec;
      slot        <= next_slot;
      fraction0_x <= next_fraction0_x;
      fraction0_y <= next_fraction0_y;
      fraction1_x <= next_fraction1_x;
      fraction1_y <= next_fraction1_y;
      delta1      <= next_delta1;
      delta2      <= next_delta2;
    end
  end

  // CANDIDATE DELTAS
  // After (0,0), the two dx = 0 candidates with non-negative list-1 deltas run first. They
  // reach no lane-1 row above the first (0,0) row, and those rows are read last.
  logic signed [2:0] delta_x;
  logic signed [2:0] delta_y;
  logic [1:0]        list1_x;
  logic signed [5:0] list1_y;
  logic              rising;

  assign rising = delta2 > 6'sd0;

  always_comb begin
    case (column)
      3'd1:    delta_x = -3'sd2;
      3'd2:    delta_x = -3'sd1;
      3'd3:    delta_x = 3'sd1;
      3'd4:    delta_x = 3'sd2;
      default: delta_x = 3'sd0;
    endcase
    if (column != 3'd0) begin
      delta_y = 3'(candidate_row) - 3'sd2;
    end else begin
      case (candidate_row)
        3'd1:    delta_y = rising ? 3'sd1 : -3'sd1;
        3'd2:    delta_y = rising ? 3'sd2 : -3'sd2;
        3'd3:    delta_y = rising ? -3'sd1 : 3'sd1;
        3'd4:    delta_y = rising ? -3'sd2 : 3'sd2;
        default: delta_y = 3'sd0;
      endcase
    end
  end

  function automatic logic signed [5:0] list1_delta(input logic signed [2:0] delta,
                                                    input logic signed [5:0] one,
                                                    input logic signed [5:0] two);
    case (delta)
      3'sd1:   return one;
      3'sd2:   return two;
      -3'sd1:  return -one;
      -3'sd2:  return -two;
      default: return 6'sd0;
    endcase
  endfunction

  assign list1_x = 2'(list1_delta(delta_x, delta1, delta2));
  assign list1_y = list1_delta(delta_y, delta1, delta2);

  // LANE FILTER CONTROLS
  logic [1:0]        sum0_x;
  logic signed [6:0] sum0_y;
  logic [1:0]        sum1_x;
  logic signed [6:0] sum1_y;
  logic              shifted0;             // lane-0 patch starts one row above (0,0)
  logic [3:0]        offset0;
  logic [3:0]        offset1;
  logic [4:0]        candidate;

  assign sum0_x    = fraction0_x + 2'(delta_x);
  assign sum0_y    = signed'({5'd0, fraction0_y}) + 7'(delta_y);
  assign sum1_x    = fraction1_x + list1_x;
  assign sum1_y    = signed'({5'd0, fraction1_y}) + 7'(list1_y);
  assign shifted0  = !fraction0_y[1];
  assign offset0   = 4'(sum0_y >>> 2) + {3'd0, shifted0};
  assign offset1   = 4'(sum1_y >>> 2) + 4'd4;
  assign candidate = 5'(5'sd5 * (5'(delta_y) + 5'sd2) + 5'(delta_x) + 5'sd2);

  logic       copy_enable;
  logic [3:0][3:0] select0_start;         // one copy per output column
  logic [3:0][3:0] select1_start;
  logic [4:0] select0_set;
  logic [4:0] select1_set;
  logic [1:0] select0_fraction_x;
  logic [1:0] select0_fraction_y;
  logic [1:0] select1_fraction_x;
  logic [1:0] select1_fraction_y;
  logic       select_codec;
  logic       select0_bypass_first;
  logic       select_bypass_last;
  logic [3:0][4:0] filter0_set;           // one copy per output column
  logic [3:0][4:0] filter1_set;
  logic [1:0] filter0_fraction_x;
  logic [1:0] filter0_fraction_y;
  logic [1:0] filter1_fraction_x;
  logic [1:0] filter1_fraction_y;
  logic       filter_codec;
  logic       bypass0_first;
  logic       bypass_last;

  // The active banks take the shadow banks at every column start, and in every cycle of the
  // streamed dx = 0 column until its last row is written. The continuous copy must end
  // before the dx = -2 pass writes its first row, 52 cycles after job_start.
  assign copy_enable = running && (sequence_step <= 9'd33
                                   || (column != 3'd0 && candidate_row == 3'd0 && beat == 4'd0));

  always_ff @(posedge clk) begin
    select0_set          <= codec ? 5'(1) << sum0_y[1:0] : 5'b10000;
    select1_set          <= codec ? 5'(1) << sum1_y[1:0] : 5'b10000;
    select0_fraction_x   <= sum0_x;
    select0_fraction_y   <= sum0_y[1:0];
    select1_fraction_x   <= sum1_x;
    select1_fraction_y   <= sum1_y[1:0];
    select_codec         <= codec;
    // Row 7 of (0,0) and row 0 of lane 0's first dx = 0 candidate come from the newest
    // half row, one cycle before the active bank holds them.
    select_bypass_last   <= column == 3'd0 && candidate_row == 3'd0;
    select0_bypass_first <= column == 3'd0 && candidate_row == 3'd1 && beat[3:1] == 3'd0
                            && shifted0 && offset0 == 4'd0;
  end

  always_ff @(posedge clk) begin
    filter0_fraction_x <= select0_fraction_x;
    filter0_fraction_y <= select0_fraction_y;
    filter1_fraction_x <= select1_fraction_x;
    filter1_fraction_y <= select1_fraction_y;
    filter_codec       <= select_codec;
    bypass0_first      <= select0_bypass_first;
    bypass_last        <= select_bypass_last;
  end

  // Each output column of a lane gets its own copy of the tap start and of the coefficient
  // set, placed with its loads: one register for a whole lane drove about 200 loads through
  // a five-stage buffer tree and held the worst setup paths of the first full pass.
  for (genvar c = 0; c < 4; c++) begin : g_column_select
    (* keep *)
    always_ff @(posedge clk) begin
      select0_start[c] <= {1'b0, beat[3:1]} + offset0;
      select1_start[c] <= {1'b0, beat[3:1]} + offset1;
      filter0_set[c]   <= select0_set;
      filter1_set[c]   <= select1_set;
    end
  end

  // LANES
  dmr_interp_lane #(
    .ROWS (16)
  ) u_lane0 (
    .clk               (clk),
    .reset             (reset),
    .scan_enable       (scan_enable),
    .read_data         (ref0_read_data),
    .fetch_valid       (fetch0_valid),
    .fetch_second      (fetch0_second),
    .fetch_offset      (fetch0_offset),
    .fetch_row         (fetch0_row),
    .fetch_fraction    (fetch0_fraction),
    .fetch_codec       (fetch_codec),
    .copy_enable       (copy_enable),
    .select_start      (select0_start),
    .half_select       (beat[0]),
    .filter_set        (filter0_set),
    .filter_fraction_x (filter0_fraction_x),
    .filter_fraction_y (filter0_fraction_y),
    .filter_codec      (filter_codec),
    .bypass_first      (bypass0_first),
    .bypass_last       (bypass_last),
    .pred              (pred0)
  );

  dmr_interp_lane #(
    .ROWS (23)
  ) u_lane1 (
    .clk               (clk),
    .reset             (reset),
    .scan_enable       (scan_enable),
    .read_data         (ref1_read_data),
    .fetch_valid       (fetch1_valid),
    .fetch_second      (fetch1_second),
    .fetch_offset      (fetch1_offset),
    .fetch_row         (fetch1_row),
    .fetch_fraction    (fetch1_fraction),
    .fetch_codec       (fetch_codec),
    .copy_enable       (copy_enable),
    .select_start      (select1_start),
    .half_select       (beat[0]),
    .filter_set        (filter1_set),
    .filter_fraction_x (filter1_fraction_x),
    .filter_fraction_y (filter1_fraction_y),
    .filter_codec      (filter_codec),
    .bypass_first      (1'b0),
    .bypass_last       (bypass_last),
    .pred              (pred1)
  );

  // PREDICTION STREAM
  // The beat tags follow the data through the tap select, the two filter stages and the
  // output register, so the last beat of (0,0) leaves 36 cycles after job_start.
  logic [3:0]      tag_valid;
  logic [3:0]      tag_first;
  logic [3:0][4:0] tag_candidate;
  logic [3:0][3:0] tag_beat;
  logic [3:0]      tag_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid     <= '0;
      tag_first     <= '0;
      tag_candidate <= '0;
      tag_beat      <= '0;
      tag_slot      <= '0;
    end else begin
      tag_valid     <= {tag_valid[2:0], running};
      tag_first     <= {tag_first[2:0], running && sequence_step == 9'd0};
      tag_candidate <= {tag_candidate[2:0], running ? candidate : 5'd0};
      tag_beat      <= {tag_beat[2:0], running ? beat : 4'd0};
      tag_slot      <= {tag_slot[2:0], running && slot};
    end
  end

  assign pred_valid       = tag_valid[3];
  assign pred_block_first = tag_first[3];
  assign pred_candidate   = tag_candidate[3];
  assign pred_beat        = tag_beat[3];
  assign pred_slot        = tag_slot[3];

endmodule
