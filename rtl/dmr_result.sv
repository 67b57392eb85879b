// Result queue of two blocks, result word formats, credit returns and the result handshake.
module dmr_result (
  input  logic              clk,
  input  logic              reset,

  input  logic              result_reserve,
  input  logic [7:0]        job_block_x,
  input  logic [7:0]        job_block_y,
  input  logic [15:0]       job_mv0_x,
  input  logic [15:0]       job_mv0_y,
  input  logic [15:0]       job_mv1_x,
  input  logic [15:0]       job_mv1_y,
  input  logic signed [5:0] job_delta1,
  input  logic signed [5:0] job_delta2,
  input  logic              job_late,
  input  logic              job_saturation,
  input  logic [5:0]        job_lambda,
  input  logic [3:0]        job_resources,   // slot, list-1 buffer, list-0 buffer, collocated buffer
  input  logic [1:0]        window_outside,  // list 1, list 0, the cycle after result_reserve
  input  logic              direct_due,

  input  logic              direct_valid,
  input  logic [14:0]       direct_cost,
  input  logic              best_valid,
  input  logic [4:0]        best_index,
  input  logic [14:0]       best_cost,
  input  logic [7:0]        best_rate,
  output logic [5:0]        cost_lambda,     // lambda of the block that select is scoring

  input  logic              fill_credit_return,
  input  logic              command_credit_return,

  output logic              result_valid,
  input  logic              result_ready,
  output logic [63:0]       result_data,

  output logic              result_room,
  output logic              best_sent,
  output logic [3:0]        best_sent_resources
);

  localparam logic [1:0] STAGE_DIRECT = 2'd0;
  localparam logic [1:0] STAGE_BEST = 2'd1;
  localparam logic [1:0] STAGE_VECTOR = 2'd2;

  // BLOCK CONTEXTS

  logic [1:0] occupied;
  logic [1:0] direct_ready;
  logic [1:0] due;
  logic [1:0] best_ready;

  logic [7:0]  context_block_x [2];
  logic [7:0]  context_block_y [2];
  logic [15:0] context_v0_x [2];
  logic [15:0] context_v0_y [2];
  logic [15:0] context_v1_x [2];
  logic [15:0] context_v1_y [2];
  logic [5:0]  context_delta1 [2];
  logic [5:0]  context_delta2 [2];
  logic [3:0]  context_flags [2];  // late, saturation, window0, window1
  logic [3:0]  context_resources [2];
  logic [14:0] context_direct_cost [2];
  logic [4:0]  context_best_index [2];
  logic [14:0] context_best_cost [2];
  logic [5:0]  context_lambda [2];
  logic [7:0]  context_best_rate [2];

  // one pointer per event, all in job order
  logic       reserve_pointer;
  logic       window_pending;
  logic       direct_pointer;
  logic       due_pointer;
  logic       best_pointer;
  logic       head;
  logic [1:0] head_stage;

  assign result_room = !(occupied[0] && occupied[1]);

  // Select receives the costs of one block at a time, and best_pointer moves on to the next
  // block with its best index.
  assign cost_lambda = context_lambda[best_pointer];

  // BEST DELTA

  // The index is decoded and the list-1 steps are chosen one cycle ahead of the vector
  // update, which leaves only the 16-bit adds for that cycle.
  logic [2:0]        best_row;     // dy + 2
  logic [2:0]        best_column;  // dx + 2
  logic [4:0]        row_start;
  logic signed [5:0] best_delta1;
  logic signed [5:0] best_delta2;

  function automatic logic signed [5:0] list1_step(
    input logic [2:0]        position,
    input logic signed [5:0] delta1,
    input logic signed [5:0] delta2
  );
    case (position)
      3'd0:    list1_step = -delta2;
      3'd1:    list1_step = -delta1;
      3'd3:    list1_step = delta1;
      3'd4:    list1_step = delta2;
      default: list1_step = 6'sd0;
    endcase
  endfunction

  // index to row and column
  always_comb begin
    if (best_index >= 5'd20) begin
      best_row = 3'd4;
    end else if (best_index >= 5'd15) begin
      best_row = 3'd3;
    end else if (best_index >= 5'd10) begin
      best_row = 3'd2;
    end else if (best_index >= 5'd5) begin
      best_row = 3'd1;
    end else begin
      best_row = 3'd0;
    end

    row_start = 5'd5 * {2'b00, best_row};
    best_column = 3'(best_index - row_start);
    best_delta1 = $signed(context_delta1[best_pointer]);
    best_delta2 = $signed(context_delta2[best_pointer]);
  end

  // steps for the update
  logic              update_pending;
  logic              update_pointer;
  logic signed [2:0] list0_step_x;
  logic signed [2:0] list0_step_y;
  logic signed [5:0] list1_step_x;
  logic signed [5:0] list1_step_y;

  always_ff @(posedge clk) begin
    if (reset) begin
      update_pending <= 1'b0;
    end else begin
      update_pending <= best_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (best_valid) begin
      update_pointer <= best_pointer;
      list0_step_x <= 3'(best_column - 3'd2);
      list0_step_y <= 3'(best_row - 3'd2);
      list1_step_x <= list1_step(best_column, best_delta1, best_delta2);
      list1_step_y <= list1_step(best_row, best_delta1, best_delta2);
    end
  end

  // WORD SELECTION

  logic        head_direct_ready;
  logic        head_due;
  logic [3:0]  head_flags;
  logic [14:0] head_direct_cost;
  logic        credits_pending;
  logic        output_free;
  logic        word_direct;
  logic        word_best;
  logic        word_vector;
  logic        word_credit;
  logic        load_direct;
  logic        load_best;
  logic        load_vector;
  logic        load_credit;
  logic        credits_taken;
  logic [3:0]  pending_fill;
  logic [3:0]  pending_command;

  // A direct cost or due pulse can arrive at the edge that loads the direct word, so both
  // are bypassed to the head.
  assign head_direct_ready = direct_ready[head] || (direct_valid && direct_pointer == head);
  assign head_due = due[head] || (direct_due && due_pointer == head);
  assign head_direct_cost = direct_ready[head] ? context_direct_cost[head] : direct_cost;
  assign credits_pending = pending_fill != 4'd0 || pending_command != 4'd0;

  // word priority
  assign word_direct = occupied[head] && head_stage == STAGE_DIRECT && head_direct_ready && head_due;
  assign word_best = occupied[head] && head_stage == STAGE_BEST && best_ready[head];
  assign word_vector = head_stage == STAGE_VECTOR;
  assign word_credit = credits_pending && !word_direct && !word_best && !word_vector;

  // loads
  assign output_free = !result_valid || result_ready;
  assign load_direct = output_free && word_direct;
  assign load_best = output_free && word_best;
  assign load_vector = output_free && word_vector;
  assign load_credit = output_free && word_credit;
  assign credits_taken = load_direct || load_best || load_credit;

  // CONTEXT WRITES

  always_ff @(posedge clk) begin
    if (result_reserve) begin
      context_block_x[reserve_pointer] <= job_block_x;
      context_block_y[reserve_pointer] <= job_block_y;
      context_v0_x[reserve_pointer] <= job_mv0_x;
      context_v0_y[reserve_pointer] <= job_mv0_y;
      context_v1_x[reserve_pointer] <= job_mv1_x;
      context_v1_y[reserve_pointer] <= job_mv1_y;
      context_delta1[reserve_pointer] <= job_delta1;
      context_delta2[reserve_pointer] <= job_delta2;
      context_flags[reserve_pointer][3:2] <= {job_late, job_saturation};
      context_resources[reserve_pointer] <= job_resources;
      context_lambda[reserve_pointer] <= job_lambda;
    end

    if (window_pending) begin
      context_flags[!reserve_pointer][1:0] <= {window_outside[0], window_outside[1]};
    end

    if (direct_valid) begin
      context_direct_cost[direct_pointer] <= direct_cost;
    end

    if (best_valid) begin
      context_best_index[best_pointer] <= best_index;
      context_best_cost[best_pointer] <= best_cost;
      context_best_rate[best_pointer] <= best_rate;
    end

    // refined vectors in place
    if (update_pending) begin
      context_v0_x[update_pointer] <= context_v0_x[update_pointer] + 16'(list0_step_x);
      context_v0_y[update_pointer] <= context_v0_y[update_pointer] + 16'(list0_step_y);
      context_v1_x[update_pointer] <= context_v1_x[update_pointer] + 16'(list1_step_x);
      context_v1_y[update_pointer] <= context_v1_y[update_pointer] + 16'(list1_step_y);
    end
  end

  // CONTEXT STATE

  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= 2'b00;
      direct_ready <= 2'b00;
      due <= 2'b00;
      best_ready <= 2'b00;
      reserve_pointer <= 1'b0;
      window_pending <= 1'b0;
      direct_pointer <= 1'b0;
      due_pointer <= 1'b0;
      best_pointer <= 1'b0;
      head <= 1'b0;
      head_stage <= STAGE_DIRECT;
    end else begin
      window_pending <= result_reserve;

      if (result_reserve) begin
        occupied[reserve_pointer] <= 1'b1;
        reserve_pointer <= !reserve_pointer;
      end

      if (direct_valid) begin
        direct_ready[direct_pointer] <= 1'b1;
        direct_pointer <= !direct_pointer;
      end

      if (direct_due) begin
        due[due_pointer] <= 1'b1;
        due_pointer <= !due_pointer;
      end

      if (best_valid) begin
        best_pointer <= !best_pointer;
      end

      if (update_pending) begin
        best_ready[update_pointer] <= 1'b1;
      end

      if (load_direct) begin
        head_stage <= STAGE_BEST;
      end

      if (load_best) begin
        head_stage <= STAGE_VECTOR;
      end

      if (load_vector) begin
        occupied[head] <= 1'b0;
        direct_ready[head] <= 1'b0;
        due[head] <= 1'b0;
        best_ready[head] <= 1'b0;
        head <= !head;
        head_stage <= STAGE_DIRECT;
      end
    end
  end

  // CREDITS

  // The counts leave reset at the full FIFO depths, which the first credit word grants.
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_fill <= 4'd8;
      pending_command <= 4'd8;
    end else begin
      pending_fill <= (credits_taken ? 4'd0 : pending_fill) + {3'd0, fill_credit_return};
      pending_command <= (credits_taken ? 4'd0 : pending_command) + {3'd0, command_credit_return};
    end
  end

  // OUTPUT REGISTER

  logic [27:0] word_header;
  logic [63:0] next_word;

  assign head_flags = context_flags[head];
  assign word_header = {pending_fill, pending_command, context_block_x[head], context_block_y[head], head_flags};

  always_comb begin
    if (word_vector) begin
      next_word = {context_v0_x[head], context_v0_y[head], context_v1_x[head], context_v1_y[head]};
    end else if (word_direct) begin
      next_word = {2'b01, word_header, 19'd0, head_direct_cost};
    end else if (word_best) begin
      next_word = {2'b10, word_header, 6'd0, context_best_rate[head], context_best_index[head], context_best_cost[head]};
    end else begin
      next_word = {2'b00, pending_fill, pending_command, 54'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else if (output_free) begin
      result_valid <= word_direct || word_best || word_vector || word_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free && (word_direct || word_best || word_vector || word_credit)) begin
      result_data <= next_word;
    end
  end

  // RELEASE

  // The vector word is loaded at exactly the edge where its best word transfers.
  always_ff @(posedge clk) begin
    if (reset) begin
      best_sent <= 1'b0;
    end else begin
      best_sent <= load_vector;
    end
  end

  always_ff @(posedge clk) begin
    if (load_vector) begin
      best_sent_resources <= context_resources[head];
    end
  end

endmodule
