`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN = 256;
  localparam int LONGEST = 8192;
  localparam int ENABLE_HOLD = 4;   // least cycles on each side of a scan_enable change

  logic         clk = 1'b0;
  logic         scan_enable = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         result_valid;
  logic [63:0]  result_data;
  logic         east_fill_valid;
  logic [2:0]   east_fill_instance;
  logic [2:0]   east_fill_target;
  logic [7:0]   east_fill_address;
  logic [127:0] east_fill_data;
  logic         east_command_valid;
  logic [31:0]  east_command_data;

  dmr dut (
    .clk                (clk),
    .rst                (1'b0),
    .west_fill_valid    (1'b0),
    .west_fill_instance (3'd0),
    .west_fill_target   (3'd0),
    .west_fill_address  (8'd0),
    .west_fill_data     (128'd0),
    .west_command_valid (1'b0),
    .west_command_data  (32'd0),
    .east_fill_valid    (east_fill_valid),
    .east_fill_instance (east_fill_instance),
    .east_fill_target   (east_fill_target),
    .east_fill_address  (east_fill_address),
    .east_fill_data     (east_fill_data),
    .east_command_valid (east_command_valid),
    .east_command_data  (east_command_data),
    .result_valid       (result_valid),
    .result_ready       (1'b1),
    .result_data        (result_data),
    .scan_enable        (scan_enable),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // 4 ns shift clock
  always #2 clk = ~clk;

  int length [CHAINS];
  int parity [CHAINS];
  bit sent [CHAINS][LONGEST + PATTERN];
  int matched [CHAINS];
  int failed [CHAINS];
  int given_length;
  int given_parity;
  int cycles;
  int bad;
  int pulse;

  // ENABLE HOLD
  // The flow times scan_enable with a four-cycle setup multicycle, which is only safe while
  // the enable keeps its value for at least four cycles before and after each change.
  logic enable_sampled;
  int enable_cycles = 0;
  int enable_changes = 0;
  int short_holds = 0;

  always @(posedge clk) begin
    if (enable_cycles > 0 && scan_enable !== enable_sampled) begin
      enable_changes++;
      if (enable_cycles < ENABLE_HOLD) begin
        short_holds++;
        $error("scan_enable held %b for %0d cycles before it changed, fewer than %0d",
               enable_sampled, enable_cycles, ENABLE_HOLD);
      end
      enable_cycles = 0;
    end
    enable_sampled = scan_enable;
    enable_cycles++;
  end

  initial begin
    cycles = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), given_length) ||
          !$value$plusargs($sformatf("parity%0d=%%d", i), given_parity)) begin
        $display("chain %0d: no length or parity given", i);
        $finish;
      end
      length[i] = given_length;
      parity[i] = given_parity;
      if (length[i] > LONGEST) begin
        $display("chain %0d: length %0d is over %0d", i, length[i], LONGEST);
        $finish;
      end
      cycles = cycles > length[i] + PATTERN ? cycles : length[i] + PATTERN;
    end

    // ENABLE RISE
    // The flops start in functional mode. +enable_pulse=N raises the enable for N cycles
    // first, which must fail the hold check when N is under four.
    repeat (ENABLE_HOLD) @(negedge clk);
    if ($value$plusargs("enable_pulse=%d", pulse) && pulse > 0) begin
      scan_enable = 1'b1;
      repeat (pulse) @(negedge clk);
      scan_enable = 1'b0;
      repeat (ENABLE_HOLD) @(negedge clk);
    end
    scan_enable = 1'b1;

    // SHIFT
    // Inputs change on the falling edge. The bit sampled at rising edge k reaches
    // scan_out after edge k + length - 1, so it is read at the next falling edge.
    for (int k = 0; k < cycles; k++) begin
      for (int i = 0; i < CHAINS; i++) begin
        sent[i][k] = $urandom & 1;
        scan_in[i] = sent[i][k];
      end
      @(posedge clk);
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        int first;
        first = k - length[i] + 1;
        // A chain that the trace found broken has length 0 and is not shifted.
        if (length[i] > 0 && first >= 0 && matched[i] + failed[i] < PATTERN) begin
          if (scan_out[i] === (sent[i][first] ^ parity[i][0]))
            matched[i]++;
          else
            failed[i]++;
        end
      end
    end

    // ENABLE FALL
    scan_enable = 1'b0;
    repeat (ENABLE_HOLD) @(negedge clk);
    if (enable_cycles < ENABLE_HOLD) begin
      short_holds++;
      $error("scan_enable held %b for %0d cycles at the end, fewer than %0d",
             enable_sampled, enable_cycles, ENABLE_HOLD);
    end

    // VERDICT
    bad = short_holds;
    for (int i = 0; i < CHAINS; i++) begin
      $display("CHECK scan_chain%0d_bits_delivered %0d", i, matched[i]);
      if (failed[i] != 0 || matched[i] != PATTERN)
        bad++;
    end
    $display("CHECK scan_enable_changes %0d", enable_changes);
    $display("CHECK scan_enable_short_holds %0d", short_holds);
    $display("scan shift: %s", bad ? "FAIL" : "PASS");
    $finish;
  end

endmodule
