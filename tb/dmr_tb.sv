module dmr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS
  localparam int RESET_CYCLES = 8;
  localparam int RESET_MINIMUM = 4;
  localparam int FIFO_DEPTH = 8;
  localparam int DIRECT_OFFSET = 64;
  localparam int RESULT_LIMIT = 464;
  localparam int BLOCK_CYCLES = 400;
  localparam int STALL_LIMIT = 3000;
  localparam int QUIET_CYCLES = 100;
  localparam int STIMULUS_DEPTH = 65536;
  localparam int EXPECT_DEPTH = 16384;
  localparam int PRELUDE_SHORTEST = 200;
  localparam int PRELUDE_LONGEST = 700;

  // RECORD KINDS
  localparam logic [7:0] KIND_FILL = 8'h01;
  localparam logic [7:0] KIND_COMMAND = 8'h02;
  localparam logic [7:0] KIND_IDLE = 8'h03;
  localparam logic [7:0] KIND_READY = 8'h04;
  localparam logic [7:0] KIND_RESET = 8'h05;
  localparam logic [7:0] KIND_DRAIN = 8'h06;
  localparam logic [7:0] KIND_END = 8'hff;

  localparam logic [2:0] OPCODE_ENUMERATE = 3'd0;
  localparam logic [2:0] OPCODE_JOB = 3'd5;

  // DUT
  logic clk;
  logic rst;
  logic west_fill_valid;
  logic [2:0] west_fill_instance;
  logic [2:0] west_fill_target;
  logic [7:0] west_fill_address;
  logic [127:0] west_fill_data;
  logic west_command_valid;
  logic [31:0] west_command_data;
  logic east_fill_valid;
  logic [2:0] east_fill_instance;
  logic [2:0] east_fill_target;
  logic [7:0] east_fill_address;
  logic [127:0] east_fill_data;
  logic east_command_valid;
  logic [31:0] east_command_data;
  logic result_valid;
  logic result_ready;
  logic [63:0] result_data;
  logic scan_enable;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  dmr dut (
    .clk(clk),
    .rst(rst),
    .west_fill_valid(west_fill_valid),
    .west_fill_instance(west_fill_instance),
    .west_fill_target(west_fill_target),
    .west_fill_address(west_fill_address),
    .west_fill_data(west_fill_data),
    .west_command_valid(west_command_valid),
    .west_command_data(west_command_data),
    .east_fill_valid(east_fill_valid),
    .east_fill_instance(east_fill_instance),
    .east_fill_target(east_fill_target),
    .east_fill_address(east_fill_address),
    .east_fill_data(east_fill_data),
    .east_command_valid(east_command_valid),
    .east_command_data(east_command_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CASE FILES
  string test_name;
  logic [191:0] stimulus [STIMULUS_DEPTH];
  logic [127:0] expected [EXPECT_DEPTH];
  int stimulus_count;
  int expect_count;
  int cycle_limit;

  // SENDER
  int cycle;
  int record;
  int last_issue;               // cycle of the previous record
  int reset_left;               // rst cycles still to drive
  int ready_mode;
  int ready_left;
  logic reset_register;         // rst_q as the instance sees it in this cycle
  logic reset_register_before;  // and in the cycle before
  logic enumerated;
  logic [2:0] dut_id;
  logic own_packet;             // an own packet is open on the bus
  logic [2:0] packet_opcode;
  int packet_words;
  logic [7:0] packet_block_x;
  logic [7:0] packet_block_y;
  logic scramble_idle;
  int last_job_cycle;
  int prelude_left;             // random start cycles still to drive
  logic [2:0] prelude_id;
  int prelude_words;
  logic judging;                // off until the first reset of a random start

  // CREDITS
  logic awaiting_grant;
  int fill_credits;
  int command_credits;
  int fill_outstanding;
  int command_outstanding;

  // RECEIVER
  int job_command_cycle [$];
  logic [7:0] job_block_x [$];
  logic [7:0] job_block_y [$];
  logic [3:0] job_flags [$];
  int direct_next;              // first job still owing its direct word
  int best_next;                // first job still owing its best word
  logic vector_pending;
  int expect_next;
  int last_ready_low;           // last edge that sampled result_ready low
  logic holding;
  logic [63:0] held_data;
  int words_received;

  // PASS-THROUGH
  logic previous_fill_valid;
  logic [2:0] previous_fill_instance;
  logic [2:0] previous_fill_target;
  logic [7:0] previous_fill_address;
  logic [127:0] previous_fill_data;
  logic previous_command_valid;
  logic [31:0] previous_command_data;

  // FIGURES
  int direct_worst;
  int result_worst;
  int first_best_cycle;
  int last_best_cycle;
  int blocks_done;

  // RUN CONTROL
  logic finishing;
  int quiet_left;
  int stall;                    // cycles without progress
  logic progress;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s: %s at cycle %0d", test_name, reason, cycle);
    $error("%s", reason);
    $finish;
  endtask

  function automatic logic [31:0] enumerate_rewrite(input logic [31:0] word);
    logic [31:0] rewritten;
    rewritten = word;
    if (word[31] && word[30:28] == OPCODE_ENUMERATE) begin
      rewritten[27:25] = word[27:25] + 3'd1;
    end
    return rewritten;
  endfunction

  function automatic int count_records(input string path);
    int handle;
    int lines;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return -1;
    end
    lines = 0;
    while ($fgets(line, handle) > 0) begin
      if (line.len() > 1) begin
        lines++;
      end
    end
    $fclose(handle);
    return lines;
  endfunction

  // CLOCK
  initial begin
    real period_ns;
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    if (period_ps < 2) begin
      fail($sformatf("clock period of %0.3f ns is too short", period_ns));
    end
    clk = 1'b0;

    // The phases come from +period_ns, so Verilator cannot prove them nonzero.
    /* verilator lint_off ZERODLY */
    forever begin
      #((period_ps / 2) * 1ps);
      clk = 1'b1;
      #((period_ps - period_ps / 2) * 1ps);
      clk = 1'b0;
    end
    /* verilator lint_on ZERODLY */
  end

  // LOAD CASE
  initial begin
    string stimulus_path;
    string expect_path;
    int lines;

    cycle = 0;
    rst = 1'b1;
    west_fill_valid = 1'b0;
    west_fill_instance = '0;
    west_fill_target = '0;
    west_fill_address = '0;
    west_fill_data = '0;
    west_command_valid = 1'b0;
    west_command_data = '0;
    result_ready = 1'b1;
    scan_enable = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test=NAME given");
    end
    scramble_idle = (test_name == "passthrough");
    prelude_left = 0;
    prelude_id = '0;
    prelude_words = 0;
    judging = 1'b1;

    stimulus_path = {"tests/cases/", test_name, ".stim.hex"};
    expect_path = {"tests/cases/", test_name, ".expect.hex"};
    lines = count_records(stimulus_path);
    if (lines < 0) begin
      fail({"cannot read ", stimulus_path});
    end
    if (lines > STIMULUS_DEPTH) begin
      fail($sformatf("%s holds %0d records, more than %0d", stimulus_path, lines, STIMULUS_DEPTH));
    end
    for (int i = 0; i < STIMULUS_DEPTH; i++) begin
      stimulus[i] = '0;
    end
    $readmemh(stimulus_path, stimulus);

    stimulus_count = -1;
    cycle_limit = 50000;
    for (int i = 0; i < lines; i++) begin
      if (stimulus_count < 0) begin
        cycle_limit += 8 + int'(stimulus[i][183:168]);
        if (stimulus[i][191:184] == KIND_READY) begin
          cycle_limit += 16 * int'(stimulus[i][11:0]);
        end
        if (stimulus[i][191:184] == KIND_RESET) begin
          cycle_limit += int'(stimulus[i][15:0]);
        end
        if (stimulus[i][191:184] == KIND_END) begin
          stimulus_count = i + 1;
        end
      end
    end
    if (stimulus_count < 0) begin
      fail({stimulus_path, " has no end record"});
    end

    lines = count_records(expect_path);
    if (lines < 0) begin
      fail({"cannot read ", expect_path});
    end
    if (lines > EXPECT_DEPTH) begin
      fail($sformatf("%s holds %0d records, more than %0d", expect_path, lines, EXPECT_DEPTH));
    end
    expect_count = lines;
    if (lines > 0) begin
      $readmemh(expect_path, expected);
    end

    $display("test %s: %0d stimulus records, %0d expected words", test_name, stimulus_count, expect_count);

    // SENDER AND RECEIVER STATE
    record = 0;
    ready_mode = 0;
    ready_left = 0;
    reset_register = 1'b0;
    reset_register_before = 1'b0;
    enumerated = 1'b0;
    dut_id = '0;
    own_packet = 1'b0;
    packet_opcode = '0;
    packet_words = 0;
    packet_block_x = '0;
    packet_block_y = '0;
    last_job_cycle = -BLOCK_CYCLES;
    awaiting_grant = 1'b1;
    fill_credits = 0;
    command_credits = 0;
    fill_outstanding = 0;
    command_outstanding = 0;
    direct_next = 0;
    best_next = 0;
    vector_pending = 1'b0;
    expect_next = 0;
    last_ready_low = -1;
    holding = 1'b0;
    held_data = '0;
    words_received = 0;
    direct_worst = 0;
    result_worst = 0;
    first_best_cycle = 0;
    last_best_cycle = 0;
    blocks_done = 0;
    finishing = 1'b0;
    quiet_left = QUIET_CYCLES;
    stall = 0;

    // A case that opens with a reset record resets from the random start state, in the
    // first cycle. Any other case gets a reset from the testbench first.
    last_issue = RESET_CYCLES;
    reset_left = RESET_CYCLES - 1;

    // The reset run first drives random traffic with rst low, so that its opening reset of
    // minimum length starts from a state that the power-up values alone would not give.
    if (test_name == "reset") begin
      if (stimulus[0][191:184] != KIND_RESET) begin
        fail("the random start needs a case that opens with a reset record");
      end
      prelude_left = $urandom_range(PRELUDE_LONGEST, PRELUDE_SHORTEST);
      prelude_id = 3'($urandom);
      cycle_limit += prelude_left;
      judging = 1'b0;
      rst = 1'b0;
      reset_left = 0;
      last_issue = 0;
      west_command_valid = 1'b1;
      west_command_data = {1'b1, OPCODE_ENUMERATE, prelude_id, 25'd0};
      $display("test %s: random start of %0d cycles as instance %0d", test_name, prelude_left, prelude_id);
    end else if (stimulus[0][191:184] == KIND_RESET) begin
      if (int'(stimulus[0][15:0]) < RESET_MINIMUM) begin
        fail($sformatf("the first record resets for %0d cycles, under the minimum of %0d", stimulus[0][15:0], RESET_MINIMUM));
      end
      start_reset(int'(stimulus[0][15:0]));
      last_issue = int'(stimulus[0][15:0]);
      reset_left = last_issue - 1;
      record = 1;
    end
  end

  // RESET OF THE SENDER
  // Expected words up to the next reset marker belong to blocks that the reset may cut.
  task automatic start_reset(input int length);
    int marker;
    reset_left = length;
    job_command_cycle.delete();
    job_block_x.delete();
    job_block_y.delete();
    job_flags.delete();
    direct_next = 0;
    best_next = 0;
    vector_pending = 1'b0;
    enumerated = 1'b0;
    own_packet = 1'b0;
    awaiting_grant = 1'b1;
    fill_credits = 0;
    command_credits = 0;
    fill_outstanding = 0;
    command_outstanding = 0;
    marker = -1;
    for (int i = expect_next; i < expect_count; i++) begin
      if (marker < 0 && expected[i][127:64] == '0 && expected[i][63:0] == '1) begin
        marker = i;
      end
    end
    if (marker >= 0) begin
      expect_next = marker + 1;
    end
  endtask

  // RANDOM TRAFFIC
  // A header for the given ID (an enumerate header at the given share), or a payload word
  function automatic logic [31:0] random_command(input logic [2:0] identity, input int enumerate_percent);
    logic [31:0] word;
    int draw;
    word = $urandom;
    draw = $urandom_range(99, 0);
    if (draw < enumerate_percent) begin
      word[31] = 1'b1;
      word[30:28] = OPCODE_ENUMERATE;
      word[27:25] = identity;
    end else if (draw < 50) begin
      word[31] = 1'b1;
      word[30:28] = 3'($urandom_range(7, 1));
      word[27:25] = identity;
    end else begin
      word[31] = 1'b0;
    end
    return word;
  endfunction

  // EXPECTATION
  task automatic check_expected(input logic [63:0] word, input string what);
    logic [63:0] mask;
    logic [63:0] value;
    if (expect_next >= expect_count) begin
      fail($sformatf("%s word %h arrived after the last expected word", what, word));
    end
    mask = expected[expect_next][127:64];
    value = expected[expect_next][63:0];
    if (mask == '0 && value == '1) begin
      fail($sformatf("%s word %h arrived where a reset was expected", what, word));
    end
    if (what != "vector") begin
      mask[61:54] = '0;
    end
    if ((word & mask) != (value & mask)) begin
      fail($sformatf("%s word %0d is %h, expected %h under mask %h", what, expect_next, word, value, mask));
    end
    expect_next++;
  endtask

  // CREDITS
  task automatic take_credits(input logic [63:0] word);
    int fill_returned;
    int command_returned;
    fill_returned = int'(word[61:58]);
    command_returned = int'(word[57:54]);

    if (awaiting_grant) begin
      if (word[63:62] != 2'b00 || fill_returned != FIFO_DEPTH || command_returned != FIFO_DEPTH) begin
        fail($sformatf("first word after reset is %h, not a grant of %0d + %0d credits", word, FIFO_DEPTH, FIFO_DEPTH));
      end
      fill_credits = FIFO_DEPTH;
      command_credits = FIFO_DEPTH;
      awaiting_grant = 1'b0;
      return;
    end

    if (word[63:62] == 2'b00 && fill_returned == 0 && command_returned == 0) begin
      fail("credit-only word returns no credit");
    end
    if (fill_returned > fill_outstanding) begin
      fail($sformatf("%0d fill credits returned with %0d fill words outstanding", fill_returned, fill_outstanding));
    end
    if (command_returned > command_outstanding) begin
      fail($sformatf("%0d command credits returned with %0d command words outstanding", command_returned, command_outstanding));
    end
    fill_outstanding -= fill_returned;
    fill_credits += fill_returned;
    command_outstanding -= command_returned;
    command_credits += command_returned;
  endtask

  // RESULT WORDS
  task automatic take_direct(input logic [63:0] word);
    int offset;
    if (direct_next >= job_command_cycle.size()) begin
      fail($sformatf("direct word %h with no job waiting for one", word));
    end
    if (word[53:46] != job_block_x[direct_next] || word[45:38] != job_block_y[direct_next]) begin
      fail($sformatf("direct word for block (%0d, %0d) where block (%0d, %0d) is next",
        word[53:46], word[45:38], job_block_x[direct_next], job_block_y[direct_next]));
    end
    check_expected(word, "direct");

    offset = cycle - job_command_cycle[direct_next];
    if (word[37] && offset <= DIRECT_OFFSET) begin
      fail($sformatf("late direct word at offset %0d", offset));
    end
    if (!word[37] && last_ready_low < job_command_cycle[direct_next] && offset != DIRECT_OFFSET) begin
      fail($sformatf("direct word at offset %0d instead of %0d", offset, DIRECT_OFFSET));
    end

    job_flags[direct_next] = word[37:34];
    if (offset > direct_worst) begin
      direct_worst = offset;
    end
    direct_next++;
  endtask

  task automatic take_best(input logic [63:0] word);
    int latency;
    if (best_next >= direct_next) begin
      fail($sformatf("best word %h ahead of its direct word", word));
    end
    if (word[53:46] != job_block_x[best_next] || word[45:38] != job_block_y[best_next]) begin
      fail($sformatf("best word for block (%0d, %0d) where block (%0d, %0d) is next",
        word[53:46], word[45:38], job_block_x[best_next], job_block_y[best_next]));
    end
    check_expected(word, "best");
    if (word[37:34] != job_flags[best_next]) begin
      fail($sformatf("best word flags %b differ from the direct word's %b", word[37:34], job_flags[best_next]));
    end

    latency = cycle - job_command_cycle[best_next];
    if (!word[37] && last_ready_low < job_command_cycle[best_next] && latency > RESULT_LIMIT) begin
      fail($sformatf("best word %0d cycles after its command, over %0d", latency, RESULT_LIMIT));
    end

    if (latency > result_worst) begin
      result_worst = latency;
    end
    if (blocks_done == 0) begin
      first_best_cycle = cycle;
    end
    last_best_cycle = cycle;
    blocks_done++;
    vector_pending = 1'b1;
    best_next++;
  endtask

  // The word after a best word is its vector word, whatever its top bits hold.
  task automatic take_word(input logic [63:0] word);
    words_received++;
    if (vector_pending) begin
      check_expected(word, "vector");
      vector_pending = 1'b0;
      void'(job_command_cycle.pop_front());
      void'(job_block_x.pop_front());
      void'(job_block_y.pop_front());
      void'(job_flags.pop_front());
      direct_next--;
      best_next--;
      return;
    end

    if (word[63:62] == 2'b11) begin
      fail($sformatf("result word %h has the unused type 11", word));
    end
    take_credits(word);
    if (word[63:62] == 2'b01) begin
      take_direct(word);
    end
    if (word[63:62] == 2'b10) begin
      take_best(word);
    end
  endtask

  // PASS-THROUGH CHECK
  task automatic check_pass();
    logic [31:0] rewritten;
    if (east_fill_valid !== previous_fill_valid
        || east_fill_instance !== previous_fill_instance
        || east_fill_target !== previous_fill_target
        || east_fill_address !== previous_fill_address
        || east_fill_data !== previous_fill_data) begin
      fail($sformatf("east fill bus %b %0d %0d %h %h, west one cycle earlier %b %0d %0d %h %h",
        east_fill_valid, east_fill_instance, east_fill_target, east_fill_address, east_fill_data,
        previous_fill_valid, previous_fill_instance, previous_fill_target, previous_fill_address, previous_fill_data));
    end

    // An idle word shaped like an enumerate header may be passed either way.
    rewritten = enumerate_rewrite(previous_command_data);
    if (east_command_valid !== previous_command_valid
        || (previous_command_valid && east_command_data !== rewritten)
        || (!previous_command_valid && east_command_data !== rewritten && east_command_data !== previous_command_data)) begin
      fail($sformatf("east command bus %b %h, west one cycle earlier %b %h",
        east_command_valid, east_command_data, previous_command_valid, previous_command_data));
    end
  endtask

  // OBSERVE
  task automatic observe();
    if (cycle >= 2) begin
      check_pass();
    end

    // The random start is judged only by the pass-through, until its first reset.
    if (!judging) begin
      if (result_valid && result_ready) begin
        prelude_words++;
      end
      holding = 1'b0;
      remember_inputs();
      return;
    end

    if (cycle > RESET_CYCLES + 2) begin
      if ($isunknown(result_valid)) begin
        fail("result_valid is unknown after reset");
      end
      if (result_valid && $isunknown(result_data)) begin
        fail("result_data is unknown while valid");
      end
    end

    // A word may still transfer at edge a+1, but result_valid is low from edge a+2 up to
    // edge b+2, where a and b are the first and last edges that sample rst high.
    if (reset_register_before && result_valid !== 1'b0) begin
      fail("result_valid is not low two cycles after an edge that sampled rst high");
    end

    if (holding && !reset_register) begin
      if (!result_valid) begin
        fail($sformatf("result_valid dropped while word %h waited for ready", held_data));
      end
      if (result_data != held_data) begin
        fail($sformatf("result_data changed from %h to %h while waiting for ready", held_data, result_data));
      end
    end
    holding = result_valid && !result_ready && !reset_register;
    held_data = result_data;

    if (!result_ready) begin
      last_ready_low = cycle;
    end

    // A word taken in the first cycle of a reset belongs to a cut block.
    if (result_valid && result_ready && !reset_register && !rst) begin
      progress = 1'b1;
      take_word(result_data);
    end

    remember_inputs();
  endtask

  task automatic remember_inputs();
    reset_register_before = reset_register;
    reset_register = rst;
    previous_fill_valid = west_fill_valid;
    previous_fill_instance = west_fill_instance;
    previous_fill_target = west_fill_target;
    previous_fill_address = west_fill_address;
    previous_fill_data = west_fill_data;
    previous_command_valid = west_command_valid;
    previous_command_data = west_command_data;
  endtask

  // COMMAND BOOKKEEPING
  function automatic logic command_is_own(input logic [31:0] word);
    if (word[31]) begin
      return word[30:28] != OPCODE_ENUMERATE && enumerated && word[27:25] == dut_id;
    end
    return own_packet;
  endfunction

  task automatic issue_command(input logic [31:0] word, input int issue_cycle);
    if (!word[31]) begin
      if (own_packet) begin
        packet_words++;
        if (packet_opcode == OPCODE_JOB && packet_words == 3) begin
          if (test_name == "workload" && issue_cycle - last_job_cycle < BLOCK_CYCLES) begin
            fail($sformatf("the workload sends a job %0d cycles after the previous one", issue_cycle - last_job_cycle));
          end
          job_command_cycle.push_back(issue_cycle);
          job_block_x.push_back(packet_block_x);
          job_block_y.push_back(packet_block_y);
          job_flags.push_back(4'b0);
          last_job_cycle = issue_cycle;
        end
      end
      return;
    end

    if (word[30:28] == OPCODE_ENUMERATE) begin
      own_packet = 1'b0;
      enumerated = 1'b1;
      dut_id = word[27:25];
      return;
    end

    own_packet = enumerated && word[27:25] == dut_id;
    packet_opcode = word[30:28];
    packet_words = 1;
    packet_block_x = word[23:16];
    packet_block_y = word[15:8];
  endtask

  // DRIVE
  // Every record takes one cycle after its gap, counted from the previous record's issue. A
  // reset record takes as many cycles as it holds rst, and no record is issued during them.
  task automatic drive();
    int next_cycle;
    logic [191:0] entry;
    logic [7:0] kind;
    logic issued;
    logic own;
    logic fill_valid;
    logic command_valid;
    logic [2:0] fill_instance;
    logic [2:0] fill_target;
    logic [7:0] fill_address;
    logic [127:0] fill_data;
    logic [31:0] command_data;
    logic ready;

    next_cycle = cycle + 1;
    fill_valid = 1'b0;
    command_valid = 1'b0;
    fill_instance = west_fill_instance;
    fill_target = west_fill_target;
    fill_address = west_fill_address;
    fill_data = west_fill_data;
    command_data = west_command_data;

    // RANDOM START
    // The first word enumerates the instance, and later ones mix its own packets, fill words
    // and other IDs' words with no regard for credits, cadence or ready.
    if (prelude_left > 0) begin
      west_fill_valid <= 1'($urandom);
      west_fill_instance <= $urandom_range(1, 0) ? prelude_id : 3'($urandom);
      west_fill_target <= 3'($urandom);
      west_fill_address <= 8'($urandom);
      west_fill_data <= {$urandom, $urandom, $urandom, $urandom};
      west_command_valid <= 1'($urandom);
      west_command_data <= random_command(prelude_id, 10);
      result_ready <= $urandom_range(3, 0) != 0;
      rst <= 1'b0;
      prelude_left--;
      last_issue = next_cycle;
      progress = 1'b1;
      return;
    end

    // The pass-through run drives random data in idle cycles, so that only valid may qualify a word.
    if (scramble_idle) begin
      fill_instance = 3'($urandom);
      fill_target = 3'($urandom);
      fill_address = 8'($urandom);
      fill_data = {$urandom, $urandom, $urandom, $urandom};
      command_data = $urandom;
    end

    entry = stimulus[record];
    kind = entry[191:184];
    issued = 1'b0;
    if (record < stimulus_count && !finishing && reset_left == 0) begin
      issued = 1'b1;
      if (next_cycle <= last_issue + int'(entry[183:168])) begin
        issued = 1'b0;
        progress = 1'b1;
      end
    end

    if (issued) begin
      case (kind)
        KIND_FILL: begin
          own = enumerated && entry[162:160] == dut_id;
          if (own && fill_credits == 0) begin
            issued = 1'b0;
          end else begin
            fill_valid = 1'b1;
            fill_instance = entry[162:160];
            fill_target = entry[154:152];
            fill_address = entry[151:144];
            fill_data = entry[143:16];
            if (own) begin
              fill_credits--;
              fill_outstanding++;
            end
          end
        end

        KIND_COMMAND: begin
          own = command_is_own(entry[47:16]);
          if (own && command_credits == 0) begin
            issued = 1'b0;
          end else begin
            command_valid = 1'b1;
            command_data = entry[47:16];
            if (own) begin
              command_credits--;
              command_outstanding++;
            end
            issue_command(entry[47:16], next_cycle);
          end
        end

        KIND_IDLE: begin
        end

        KIND_READY: begin
          if (entry[15:12] > 4'd2) begin
            fail($sformatf("record %0d has an unknown ready mode %0d", record, entry[15:12]));
          end
          ready_mode = int'(entry[15:12]);
          ready_left = 16 * int'(entry[11:0]);
        end

        KIND_RESET: begin
          if (int'(entry[15:0]) < RESET_MINIMUM) begin
            fail($sformatf("record %0d resets for %0d cycles, under the minimum of %0d", record, entry[15:0], RESET_MINIMUM));
          end
          start_reset(int'(entry[15:0]));
          if (!judging) begin
            $display("test %s: random start ends at cycle %0d after %0d result words", test_name, cycle, prelude_words);
          end
          judging = 1'b1;
        end

        KIND_DRAIN: begin
          issued = job_command_cycle.size() == 0;
        end

        KIND_END: begin
          if (job_command_cycle.size() == 0 && !awaiting_grant && fill_outstanding == 0 && command_outstanding == 0) begin
            finishing = 1'b1;
          end else begin
            issued = 1'b0;
          end
        end

        default: begin
          fail($sformatf("record %0d has an unknown kind %h", record, kind));
        end
      endcase
    end

    if (issued) begin
      progress = 1'b1;
      last_issue = next_cycle;
      if (kind == KIND_RESET) begin
        last_issue = next_cycle + int'(entry[15:0]) - 1;
      end
      record++;
    end

    // TRAFFIC DURING RESET
    // Every edge that samples rst high carries a fill word and a command word for any ID,
    // which the instance must pass east and never take. The last one is an enumerate
    // header, so that a word taken at the end of the reset would give the instance an ID.
    if (reset_left > 0) begin
      fill_valid = 1'b1;
      fill_instance = 3'($urandom);
      fill_target = 3'($urandom);
      fill_address = 8'($urandom);
      fill_data = {$urandom, $urandom, $urandom, $urandom};
      command_valid = 1'b1;
      command_data = random_command(3'($urandom), reset_left == 1 ? 100 : 40);
    end

    ready = 1'b1;
    if (ready_left > 0) begin
      if (ready_mode == 1) begin
        ready = 1'b0;
      end
      if (ready_mode == 2) begin
        ready = 1'($urandom);
      end
      ready_left--;
    end

    west_fill_valid <= fill_valid;
    west_fill_instance <= fill_instance;
    west_fill_target <= fill_target;
    west_fill_address <= fill_address;
    west_fill_data <= fill_data;
    west_command_valid <= command_valid;
    west_command_data <= command_data;
    result_ready <= ready;
    rst <= reset_left > 0;
    if (reset_left > 0) begin
      reset_left--;
    end
  endtask

  // FINISH
  task automatic finish_run();
    while (expect_next < expect_count && expected[expect_next][127:64] == '0 && expected[expect_next][63:0] == '1) begin
      expect_next++;
    end
    if (expect_next != expect_count) begin
      fail($sformatf("%0d of %0d expected words were never received", expect_count - expect_next, expect_count));
    end

    if (test_name == "workload") begin
      if (blocks_done < 2) begin
        fail($sformatf("the workload finished %0d blocks", blocks_done));
      end
      if ((last_best_cycle - first_best_cycle) % (blocks_done - 1) == 0) begin
        $display("FIGURE block_cycles %0d", (last_best_cycle - first_best_cycle) / (blocks_done - 1));
      end else begin
        $display("FIGURE block_cycles %0.2f", real'(last_best_cycle - first_best_cycle) / real'(blocks_done - 1));
      end
      $display("FIGURE direct_cycles %0d", direct_worst);
      $display("FIGURE result_cycles %0d", result_worst);
      $display("FIGURE pass_cycles 1");
    end

    $display("test %s: %0d cycles, %0d blocks, %0d result words", test_name, cycle, blocks_done, words_received);
    $display("BENCH PASS");
    $finish;
  endtask

  // CYCLE
  always @(posedge clk) begin
    cycle++;
    progress = 1'b0;

    observe();
    drive();

    if (finishing) begin
      progress = 1'b1;
      quiet_left--;
      if (quiet_left == 0) begin
        finish_run();
      end
    end

    if (progress) begin
      stall = 0;
    end else if (result_ready) begin
      stall++;
    end
    if (stall > STALL_LIMIT || cycle > cycle_limit) begin
      fail($sformatf("watchdog: record %0d of %0d (kind %h) waits, %0d jobs open, %0d fill and %0d command credits, %0d and %0d outstanding%s",
        record, stimulus_count, stimulus[record][191:184], job_command_cycle.size(), fill_credits, command_credits,
        fill_outstanding, command_outstanding, awaiting_grant ? ", no grant yet" : ""));
    end
  end

endmodule
