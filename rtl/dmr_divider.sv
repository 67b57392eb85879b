// Radix-4 restoring divider of a 16-bit dividend by an 8-bit divisor, two quotient bits a cycle.
module dmr_divider (
  input  logic        clk,
  input  logic        reset,

  input  logic        start,
  input  logic [15:0] dividend,
  input  logic [7:0]  divisor,   // zero gives a meaningless quotient

  output logic        busy,
  output logic [1:0]  digit,     // newest quotient digit, one a cycle while busy and the cycle after
  output logic [14:0] quotient   // valid once busy falls, until the next start; must fit 15 bits
);

  logic [15:0] dividend_q;
  logic [7:0]  divisor_q;
  logic [7:0]  remainder;
  logic [2:0]  steps_left;

  // DIGIT SELECTION
  logic [9:0] partial;
  logic [9:0] divisor_1;
  logic [9:0] divisor_2;
  logic [9:0] divisor_3;
  logic [1:0] next_digit;
  logic [7:0] partial_next;

  assign partial = {remainder, dividend_q[15:14]};
  assign divisor_1 = {2'b00, divisor_q};
  assign divisor_2 = {1'b0, divisor_q, 1'b0};
  assign divisor_3 = divisor_1 + divisor_2;

  always_comb begin
    if (partial >= divisor_3) begin
      next_digit = 2'd3;
      partial_next = 8'(partial - divisor_3);
    end
    else if (partial >= divisor_2) begin
      next_digit = 2'd2;
      partial_next = 8'(partial - divisor_2);
    end
    else if (partial >= divisor_1) begin
      next_digit = 2'd1;
      partial_next = 8'(partial - divisor_1);
    end
    else begin
      next_digit = 2'd0;
      partial_next = 8'(partial);
    end
  end

  // ITERATION
  always_ff @(posedge clk) begin
    if (start) begin
      dividend_q <= dividend;
      divisor_q <= divisor;
      remainder <= 8'd0;
    end
    else if (busy) begin
      dividend_q <= {dividend_q[13:0], 2'b00};
      remainder <= partial_next;
      quotient <= 15'({quotient, next_digit});
    end
  end

  assign digit = quotient[1:0];

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      steps_left <= 3'd0;
    end
    else begin
      if (start) begin
        busy <= 1'b1;
        steps_left <= 3'd7;
      end
      else if (busy) begin
        busy <= steps_left != 3'd0;
        steps_left <= steps_left - 3'd1;
      end
    end
  end

endmodule
