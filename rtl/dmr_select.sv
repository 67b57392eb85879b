// Direct-cost capture and running minimum of the 25 candidate costs.
module dmr_select (
  input  logic        clk,
  input  logic        reset,

  input  logic        cost_valid,
  input  logic        cost_block_first,
  input  logic [4:0]  cost_candidate,
  input  logic [14:0] cost,

  output logic        direct_valid,
  output logic [14:0] direct_cost,
  output logic        best_valid,
  output logic [4:0]  best_index,
  output logic [14:0] best_cost
);

  // RUNNING MINIMUM

  // Cost and index compare as one 20-bit number, which sends a tie to the lower index.
  logic [14:0] minimum_cost;
  logic [4:0]  minimum_index;
  logic        candidate_lower;

  assign candidate_lower = {cost, cost_candidate} < {minimum_cost, minimum_index};

  always_ff @(posedge clk) begin
    if (cost_valid && (cost_block_first || candidate_lower)) begin
      minimum_cost <= cost;
      minimum_index <= cost_candidate;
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
  // direct_valid is high.
  assign direct_cost = minimum_cost;
  assign best_index = minimum_index;
  assign best_cost = minimum_cost;

endmodule
