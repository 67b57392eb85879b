// Direct-cost capture and running minimum of the 25 candidate scores.
module dmr_select (
  input  logic        clk,
  input  logic        reset,

  input  logic        cost_valid,
  input  logic        cost_block_first,
  input  logic [4:0]  cost_candidate,
  input  logic [14:0] cost,
  input  logic [5:0]  cost_lambda,

  output logic        direct_valid,
  output logic [14:0] direct_cost,
  output logic        best_valid,
  output logic [4:0]  best_index,
  output logic [14:0] best_cost,
  output logic [7:0]  best_rate
);

  // RATE TERM

  // The candidate index arrives at the candidate's last beat, cycles ahead of its cost, so
  // the rate term is registered from it and the minimum's cycle holds only the add and compare.
  logic [7:0] lambda_triple;
  logic [7:0] rate_next;
  logic [7:0] candidate_rate;

  assign lambda_triple = {2'b00, cost_lambda} + {1'b0, cost_lambda, 1'b0};

  // Lambda times |dx| + |dy|, selected by index. A case of constant distances would be
  // inferred as a ROM, and synthesis would then add a register behind it from cost_candidate.
  always_comb begin
    case (cost_candidate)
      5'd0, 5'd4, 5'd20, 5'd24:                            rate_next = {cost_lambda, 2'b00};
      5'd1, 5'd3, 5'd5, 5'd9, 5'd15, 5'd19, 5'd21, 5'd23:  rate_next = lambda_triple;
      5'd2, 5'd6, 5'd8, 5'd10, 5'd14, 5'd16, 5'd18, 5'd22: rate_next = {1'b0, cost_lambda, 1'b0};
      5'd7, 5'd11, 5'd13, 5'd17:                           rate_next = {2'b00, cost_lambda};
      default:                                             rate_next = 8'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    candidate_rate <= rate_next;
  end

  // RUNNING MINIMUM

  // Score and index compare as one 21-bit number, which sends a tie to the lower index.
  logic [14:0] minimum_cost;
  logic [4:0]  minimum_index;
  logic [15:0] minimum_score;
  logic [7:0]  minimum_rate;
  logic [15:0] score;
  logic        candidate_lower;

  assign score = {1'b0, cost} + {8'd0, candidate_rate};
  assign candidate_lower = {score, cost_candidate} < {minimum_score, minimum_index};

  always_ff @(posedge clk) begin
    if (cost_valid && (cost_block_first || candidate_lower)) begin
      minimum_cost <= cost;
      minimum_index <= cost_candidate;
      minimum_score <= score;
      minimum_rate <= candidate_rate;
    end
  end

  // CANDIDATE COUNT

  logic [4:0] seen;  // costs so far in this block

  always_ff @(posedge clk) begin
    if (reset) begin
      seen <= 5'd0;
    end else if (cost_valid) begin
      seen <= cost_block_first ? 5'd1 : seen + 5'd1;
    end
  end

  // result pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      direct_valid <= 1'b0;
      best_valid <= 1'b0;
    end else begin
      direct_valid <= cost_valid && cost_block_first;
      best_valid <= cost_valid && !cost_block_first && seen == 5'd24;
    end
  end

  // The first candidate of a block is (0,0), and the minimum holds its cost while
  // direct_valid is high. (0,0) has no rate term, so its score is its cost.
  assign direct_cost = minimum_cost;
  assign best_index = minimum_index;
  assign best_cost = minimum_cost;
  assign best_rate = minimum_rate;

endmodule
