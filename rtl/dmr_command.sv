// Command FIFO, packet decoder, double-buffered configuration and block job issue.
module dmr_command (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_enable,

  input  logic              command_valid,
  input  logic [31:0]       command_word,
  input  logic              command_job_last,
  output logic [3:0]        arrival_epoch,       // jobs whose last word has arrived, this cycle included
  output logic              command_credit_return,

  input  logic              fill_head_valid,
  input  logic [3:0]        fill_head_epoch,
  output logic              decode_valid,
  output logic [3:0]        decode_epoch,
  output logic [3:0]        decode_resources,    // slot, list-1 buffer, list-0 buffer, collocated buffer

  input  logic              result_room,
  output logic              direct_due,

  output logic              colloc_read_enable,
  output logic              colloc_read_buffer,
  output logic [7:0]        colloc_read_address,

  output logic              front_start,
  output logic [7:0]        front_block_x,
  output logic [7:0]        front_block_y,
  output logic [3:0]        front_resources,     // slot, list-1 buffer, list-0 buffer, collocated buffer
  output logic [7:0]        front_origin0_x,
  output logic [11:0]       front_origin0_y,
  output logic [7:0]        front_origin1_x,
  output logic [11:0]       front_origin1_y,
  output logic              front_late,
  output logic              front_codec,
  output logic [7:0]        front_dist1,
  output logic [5:0]        front_lambda,
  output logic [16*34-1:0]  active_table        // per entry: q, direct, tb sign, |tb|, td sign, |td|
);

  localparam logic [2:0] OPCODE_CODEC = 3'd1;
  localparam logic [2:0] OPCODE_DISTANCE = 3'd2;
  localparam logic [2:0] OPCODE_TABLE = 3'd3;
  localparam logic [2:0] OPCODE_SWAP = 3'd4;
  localparam logic [2:0] OPCODE_JOB = 3'd5;
  localparam logic [2:0] OPCODE_RATE = 3'd6;

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_ORIGIN0 = 2'd1;
  localparam logic [1:0] STATE_ORIGIN1 = 2'd2;

  // A job that is on time starts at the third edge after its last word is sampled at the west
  // pins. direct_due is raised at the 59th edge after the start, the result unit loads the
  // word at the next edge and it transfers at the one after, 64 edges after the last word.
  localparam logic [5:0] DIRECT_DUE_STEP = 6'd58;

  // COMMAND FIFO
  logic [31:0] fifo_word [8];
  logic [3:0]  fifo_epoch [8];
  logic        fifo_old [8];     // pushed before the current cycle
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  fill_level;
  logic        push;
  logic        pop;
  logic [3:0]  epoch_count;

  assign push = command_valid && fill_level != 4'd8;
  assign arrival_epoch = epoch_count + {3'd0, push && command_job_last};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      fill_level <= 4'd0;
      epoch_count <= 4'd0;
    end
    else begin
      epoch_count <= arrival_epoch;
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
      fill_level <= fill_level + {3'd0, push} - {3'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (push && write_pointer == i[2:0]) begin
        fifo_word[i] <= command_word;
        fifo_epoch[i] <= arrival_epoch;
        fifo_old[i] <= 1'b0;
      end
      else begin
        fifo_old[i] <= 1'b1;
      end
    end
  end

  // DECODE
  logic [31:0] head_word;
  logic [3:0]  head_epoch;
  logic        head_old;
  logic        head_valid;
  logic        head_header;
  logic [2:0]  head_opcode;
  logic        table_busy;
  logic        table_wait;
  logic        swap_wait;
  logic        job_pending;
  logic [1:0]  parse_state;

  assign head_word = fifo_word[read_pointer];
  assign head_epoch = fifo_epoch[read_pointer];
  assign head_old = fifo_old[read_pointer];
  assign head_valid = fill_level != 4'd0;
  assign head_header = head_word[31];
  assign head_opcode = head_word[30:28];

  // A SWAP waits for every ratio division ahead of it, and for the table lookup of a job
  // that has just started.
  assign table_wait = head_header && head_opcode == OPCODE_TABLE && table_busy;
  assign swap_wait = head_header && head_opcode == OPCODE_SWAP && (table_busy || front_start);

  assign pop = head_valid && !job_pending && !table_wait && !swap_wait;
  assign command_credit_return = pop;

  logic codec_write;
  logic distance_write;
  logic table_write;
  logic swap;
  logic job_header;
  logic rate_write;

  assign codec_write = pop && head_header && head_opcode == OPCODE_CODEC;
  assign distance_write = pop && head_header && head_opcode == OPCODE_DISTANCE;
  assign table_write = pop && head_header && head_opcode == OPCODE_TABLE;
  assign swap = pop && head_header && head_opcode == OPCODE_SWAP;
  assign job_header = pop && head_header && head_opcode == OPCODE_JOB;
  assign rate_write = pop && head_header && head_opcode == OPCODE_RATE;
  assign decode_valid = pop && !head_header && parse_state == STATE_ORIGIN1;
  assign decode_epoch = head_epoch;

  // A header always ends the packet before it, so a truncated JOB is dropped here.
  always_ff @(posedge clk) begin
    if (reset)
      parse_state <= STATE_IDLE;
    else if (pop && head_header)
      parse_state <= job_header ? STATE_ORIGIN0 : STATE_IDLE;
    else if (pop && parse_state == STATE_ORIGIN0)
      parse_state <= STATE_ORIGIN1;
    else if (pop && parse_state == STATE_ORIGIN1)
      parse_state <= STATE_IDLE;
  end

  // Job fields, held while the job waits to start
  logic [7:0]  job_block_x;
  logic [7:0]  job_block_y;
  logic [3:0]  job_resources;
  logic [7:0]  job_origin0_x;
  logic [11:0] job_origin0_y;
  logic [7:0]  job_origin1_x;
  logic [11:0] job_origin1_y;

  always_ff @(posedge clk) begin
    if (job_header) begin
      job_block_x <= head_word[23:16];
      job_block_y <= head_word[15:8];
      job_resources <= {head_word[4], head_word[5], head_word[6], head_word[7]};
    end
    if (pop && !head_header && parse_state == STATE_ORIGIN0) begin
      job_origin0_x <= head_word[27:20];
      job_origin0_y <= head_word[11:0];
    end
    if (decode_valid) begin
      job_origin1_x <= head_word[27:20];
      job_origin1_y <= head_word[11:0];
    end
  end

  assign decode_resources = job_resources;

  // RATIO DIVISIONS
  logic [3:0]  table_index;
  logic        table_noscale;
  logic [7:0]  table_tb;
  logic [7:0]  table_td;
  logic [7:0]  table_tb_magnitude;
  logic [7:0]  table_td_magnitude;
  logic        divider_busy;
  logic        divider_busy_q;
  logic        divider_done;
  logic [14:0] divider_quotient;
  logic [14:0] table_ratio;
  logic [33:0] table_entry;

  assign divider_done = divider_busy_q && !divider_busy;
  assign table_busy = divider_busy || divider_done;
  assign table_tb_magnitude = table_tb[7] ? 8'd0 - table_tb : table_tb;
  assign table_td_magnitude = table_td[7] ? 8'd0 - table_td : table_td;

  always_ff @(posedge clk) begin
    if (reset)
      divider_busy_q <= 1'b0;
    else
      divider_busy_q <= divider_busy;
  end

  always_ff @(posedge clk) begin
    if (table_write) begin
      table_index <= head_word[23:20];
      table_noscale <= head_word[16];
      table_tb <= head_word[15:8];
      table_td <= head_word[7:0];
    end
  end

  dmr_divider u_ratio_divider (
    .clk      (clk),
    .reset    (reset),
    .start    (table_write),
    .dividend (16'd16384),
    .divisor  (head_word[15] ? 8'd0 - head_word[15:8] : head_word[15:8]),
    .busy     (divider_busy),
    .digit    (),
    .quotient (divider_quotient)
  );

  assign table_ratio = table_tb == 8'd0 ? 15'd0 : divider_quotient;
  assign table_entry = {table_ratio, table_noscale || table_td == 8'd0, table_tb[7], table_tb_magnitude, table_td[7], table_td_magnitude};

  // SHADOW CONFIGURATION
  // Reset loads the entries through their clock gates, so it also opens the gates. The reset
  // entry has td = 0 and therefore its direct bit set.
  localparam logic [33:0] ENTRY_RESET = {15'd0, 1'b1, 18'd0};

  logic [33:0] shadow_entry [16];
  logic        shadow_codec;
  logic [7:0]  shadow_dist1;
  logic        shadow_clk;

  for (genvar n = 0; n < 16; n++) begin : g_shadow_entry
    logic entry_clk;

    dmr_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (reset || (divider_done && table_index == n[3:0])),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    logic [33:0] entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= reset ? ENTRY_RESET : table_entry;
    end

    assign shadow_entry[n] = entry_q;
  end

  dmr_clock_gate u_shadow_clock_gate (
    .clk         (clk),
    .enable      (reset || codec_write || distance_write),
    .test_enable (scan_enable),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (reset) begin
      shadow_codec <= 1'b0;
      shadow_dist1 <= 8'd0;
    end
    else begin
      if (codec_write)
        shadow_codec <= head_word[0];
      if (distance_write)
        shadow_dist1 <= head_word[7:0];
    end
  end

  // LAMBDA
  // The lambda registers were added to the frozen layout, so they take plain enables and not
  // the configuration's clock gates.
  logic [5:0] shadow_lambda;
  logic [5:0] active_lambda;

  always_ff @(posedge clk) begin
    if (reset)
      shadow_lambda <= 6'd0;
    else if (rate_write)
      shadow_lambda <= head_word[24:19];
  end

  always_ff @(posedge clk) begin
    if (reset)
      active_lambda <= 6'd0;
    else if (swap)
      active_lambda <= shadow_lambda;
  end

  // ACTIVE CONFIGURATION
  logic active_codec;
  logic [7:0] active_dist1;
  logic active_clk;

  for (genvar n = 0; n < 16; n++) begin : g_active_entry
    logic entry_clk;

    dmr_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (reset || swap),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    logic [33:0] entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= reset ? ENTRY_RESET : shadow_entry[n];
    end

    assign active_table[34 * n +: 34] = entry_q;
  end

  dmr_clock_gate u_active_clock_gate (
    .clk         (clk),
    .enable      (reset || swap),
    .test_enable (scan_enable),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (reset) begin
      active_codec <= 1'b0;
      active_dist1 <= 8'd0;
    end
    else begin
      active_codec <= shadow_codec;
      active_dist1 <= shadow_dist1;
    end
  end

  // JOB START
  // A job can start on time only if its last word is decoded in the cycle after it was
  // written to the FIFO, and then it must start in the next cycle.
  logic       pending_late;
  logic [3:0] pending_epoch;
  logic [8:0] since_start;
  logic       cadence_ok;
  logic       fill_caught_up;
  logic       start;

  assign cadence_ok = since_start == 9'd399;
  assign fill_caught_up = !fill_head_valid || $signed(4'(fill_head_epoch - pending_epoch)) >= 4'sd0;
  assign start = job_pending && cadence_ok && result_room && fill_caught_up;

  always_ff @(posedge clk) begin
    if (reset) begin
      job_pending <= 1'b0;
      pending_late <= 1'b0;
      pending_epoch <= 4'd0;
    end
    else if (decode_valid) begin
      job_pending <= 1'b1;
      pending_late <= head_old;
      pending_epoch <= head_epoch;
    end
    else if (start) begin
      job_pending <= 1'b0;
    end
    else if (job_pending) begin
      pending_late <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      since_start <= 9'd399;
    else if (start)
      since_start <= 9'd0;
    else if (!cadence_ok)
      since_start <= since_start + 9'd1;
  end

  assign colloc_read_enable = start;
  assign colloc_read_buffer = job_resources[0];
  assign colloc_read_address = job_block_x;

  // STARTED JOB
  always_ff @(posedge clk) begin
    if (start) begin
      front_block_x <= job_block_x;
      front_block_y <= job_block_y;
      front_resources <= job_resources;
      front_origin0_x <= job_origin0_x;
      front_origin0_y <= job_origin0_y;
      front_origin1_x <= job_origin1_x;
      front_origin1_y <= job_origin1_y;
      front_late <= pending_late;
      front_codec <= active_codec;
      front_dist1 <= active_dist1;
      front_lambda <= active_lambda;
    end
  end

  logic [5:0] front_step;

  always_ff @(posedge clk) begin
    if (reset) begin
      front_start <= 1'b0;
      front_step <= 6'd63;
      direct_due <= 1'b0;
    end
    else begin
      front_start <= start;
      direct_due <= front_step == DIRECT_DUE_STEP;
      if (start)
        front_step <= 6'd0;
      else if (front_step != 6'd63)
        front_step <= front_step + 6'd1;
    end
  end

endmodule
