`timescale 1ns / 1ps

module fourstate_tb;

  localparam int RESET_CYCLES = 8;
  localparam int LATE_RESET_CYCLES = 4;
  localparam logic [2:0] OWN_ID = 3'd0;
  localparam logic [2:0] OTHER_ID = 3'd1;

  // DUT
  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         west_fill_valid = 1'b0;
  logic [2:0]   west_fill_instance = '0;
  logic [2:0]   west_fill_target = '0;
  logic [7:0]   west_fill_address = '0;
  logic [127:0] west_fill_data = '0;
  logic         west_command_valid = 1'b0;
  logic [31:0]  west_command_data = '0;
  logic         east_fill_valid;
  logic [2:0]   east_fill_instance;
  logic [2:0]   east_fill_target;
  logic [7:0]   east_fill_address;
  logic [127:0] east_fill_data;
  logic         east_command_valid;
  logic [31:0]  east_command_data;
  logic         result_valid;
  logic         result_ready = 1'b1;
  logic [63:0]  result_data;
  logic         scan_enable = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  dmr dut (
    .clk                (clk),
    .rst                (rst),
    .west_fill_valid    (west_fill_valid),
    .west_fill_instance (west_fill_instance),
    .west_fill_target   (west_fill_target),
    .west_fill_address  (west_fill_address),
    .west_fill_data     (west_fill_data),
    .west_command_valid (west_command_valid),
    .west_command_data  (west_command_data),
    .east_fill_valid    (east_fill_valid),
    .east_fill_instance (east_fill_instance),
    .east_fill_target   (east_fill_target),
    .east_fill_address  (east_fill_address),
    .east_fill_data     (east_fill_data),
    .east_command_valid (east_command_valid),
    .east_command_data  (east_command_data),
    .result_valid       (result_valid),
    .result_ready       (result_ready),
    .result_data        (result_data),
    .scan_enable        (scan_enable),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  always #0.5 clk = ~clk;

  // CREDITS
  // Credits are zeroed while rst is high and for the edge after it, where one word can
  // still transfer because the reset is registered.
  int  fill_credits = 0;
  int  command_credits = 0;
  int  result_words = 0;
  int  best_words = 0;
  bit  after_best = 0;
  logic rst_seen = 1'b1;

  always @(posedge clk) begin
    rst_seen <= rst;
    if (rst || rst_seen) begin
      fill_credits <= 0;
      command_credits <= 0;
      after_best <= 0;
    end else if (result_valid === 1'b1 && result_ready === 1'b1) begin
      result_words <= result_words + 1;
      if (after_best) begin
        after_best <= 0;
      end else begin
        fill_credits <= fill_credits + int'(result_data[61:58]);
        command_credits <= command_credits + int'(result_data[57:54]);
        after_best <= result_data[63:62] == 2'b10;
        if (result_data[63:62] == 2'b10)
          best_words <= best_words + 1;
      end
    end
  end

  // UNKNOWN CONTROL OUTPUTS
  // The west valids are driven low from time zero, as the sender holds them through a chip
  // reset, so the pass-through valids have a value from the first edge. Every control
  // output is checked from the release of the first reset on.
  bit armed = 0;
  int checked = 0;
  int unknown = 0;

  // Icarus 13 returns 1 from $isunknown of an inline concatenation, so the outputs are
  // gathered in one vector first.
  logic [10:0] control;

  assign control = {result_valid, east_fill_valid, east_command_valid, scan_out};

  always @(negedge clk) begin
    if (armed) begin
      checked++;
      if ($isunknown(control)) begin
        if (unknown < 10)
          $display("%0t: unknown control output: result_valid %b east_fill_valid %b east_command_valid %b scan_out %b",
                   $time, result_valid, east_fill_valid, east_command_valid, scan_out);
        unknown++;
      end
    end
  end

  // DRIVERS
  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic command(input logic [31:0] word, input bit own);
    if (own)
      while (command_credits == 0) @(negedge clk);
    west_command_valid = 1'b1;
    west_command_data = word;
    @(negedge clk);
    if (own)
      command_credits--;
    west_command_valid = 1'b0;
  endtask

  task automatic fill(input logic [2:0] instance_id, input logic [2:0] target, input logic [7:0] address,
                      input logic [127:0] data);
    if (instance_id == OWN_ID)
      while (fill_credits == 0) @(negedge clk);
    west_fill_valid = 1'b1;
    west_fill_instance = instance_id;
    west_fill_target = target;
    west_fill_address = address;
    west_fill_data = data;
    @(negedge clk);
    if (instance_id == OWN_ID)
      fill_credits--;
    west_fill_valid = 1'b0;
  endtask

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Collocated entry with small vectors, reference index 0
  function automatic logic [31:0] colloc_half();
    logic [13:0] x;
    logic [13:0] y;
    x = 14'($signed($urandom_range(0, 64)) - 32);
    y = 14'($signed($urandom_range(0, 64)) - 32);
    return {4'd0, y, x};
  endfunction

  task automatic job(input logic [7:0] block_x, input logic [7:0] block_y);
    command({4'hd, OWN_ID, 1'b0, block_x, block_y, 8'h00}, 1);
    command(32'h0000_0000, 1);
    command(32'h0000_0000, 1);
  endtask

  // STIMULUS
  initial begin
    idle(RESET_CYCLES);
    rst = 1'b0;
    armed = 1;

    command({4'h8, OWN_ID, 25'd0}, 0);

    // Windows, source block and collocated entries
    for (int address = 0; address < 16; address++)
      fill(OWN_ID, 3'd6, 8'(address), {64'd0, colloc_half(), colloc_half()});
    for (int address = 0; address < 4; address++)
      fill(OWN_ID, 3'd4, 8'(address), random_word());
    for (int address = 0; address < 256; address++) begin
      fill(OWN_ID, 3'd0, 8'(address), random_word());
      fill(OWN_ID, 3'd2, 8'(address), random_word());
      if (address % 16 == 0)
        fill(OTHER_ID, 3'd0, 8'(address), random_word());
    end

    // Configuration: H.264, dist1 = 2, entry 0 with tb = 1 and td = 2
    command({4'h9, OWN_ID, 25'd0}, 1);
    command({4'ha, OWN_ID, 17'd0, 8'd2}, 1);
    command({4'hb, OWN_ID, 1'b0, 4'd0, 3'd0, 1'b0, 8'd1, 8'd2}, 1);
    idle(60);
    command({4'hc, OWN_ID, 25'd0}, 1);

    // One block with the result stream stalled at random
    job(8'd4, 8'd4);
    idle(100);
    repeat (200) begin
      result_ready = $urandom_range(0, 1);
      @(negedge clk);
    end
    result_ready = 1'b1;
    idle(300);

    // A reset in the middle of the next block, then enumeration again
    job(8'd5, 8'd4);
    idle(30);
    rst = 1'b1;
    idle(LATE_RESET_CYCLES);
    rst = 1'b0;
    command({4'h8, OWN_ID, 25'd0}, 0);
    idle(150);

    // VERDICT
    $display("CHECK fourstate_cycles_checked %0d", checked);
    $display("CHECK fourstate_result_words %0d", result_words);
    $display("CHECK fourstate_best_words %0d", best_words);
    $display("CHECK fourstate_unknown_cycles %0d", unknown);
    $display("fourstate: %s", unknown == 0 && result_words > 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
