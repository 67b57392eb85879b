// Temporal direct-mode refinement unit of one B-frame encoder core.
module dmr #(
  parameter int PIXELS_PER_CYCLE = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         west_fill_valid,
  input  logic [2:0]   west_fill_instance,
  input  logic [2:0]   west_fill_target,
  input  logic [7:0]   west_fill_address,
  input  logic [127:0] west_fill_data,
  input  logic         west_command_valid,
  input  logic [31:0]  west_command_data,
  output logic         east_fill_valid,
  output logic [2:0]   east_fill_instance,
  output logic [2:0]   east_fill_target,
  output logic [7:0]   east_fill_address,
  output logic [127:0] east_fill_data,
  output logic         east_command_valid,
  output logic [31:0]  east_command_data,
  output logic         result_valid,
  input  logic         result_ready,
  output logic [63:0]  result_data,
  input  logic         scan_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // Eight pixels a cycle would need two alternating vertical filters, which are not built.
  if (PIXELS_PER_CYCLE != 4) begin : g_unsupported_pixels_per_cycle
    $error("dmr supports PIXELS_PER_CYCLE = 4 only");
  end

  // The flow inserts the scan chains and connects scan_in and scan_out.
  assign scan_out = 8'd0;

  // RESET
  logic rst_q;
  logic reset;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  assign reset = rst_q;

  // CHAIN
  logic own_fill_valid;
  logic own_command_valid;
  logic own_command_job_last;

  dmr_chain u_chain (
    .clk                  (clk),
    .reset                (reset),
    .west_fill_valid      (west_fill_valid),
    .west_fill_instance   (west_fill_instance),
    .west_fill_target     (west_fill_target),
    .west_fill_address    (west_fill_address),
    .west_fill_data       (west_fill_data),
    .west_command_valid   (west_command_valid),
    .west_command_data    (west_command_data),
    .east_fill_valid      (east_fill_valid),
    .east_fill_instance   (east_fill_instance),
    .east_fill_target     (east_fill_target),
    .east_fill_address    (east_fill_address),
    .east_fill_data       (east_fill_data),
    .east_command_valid   (east_command_valid),
    .east_command_data    (east_command_data),
    .own_fill_valid       (own_fill_valid),
    .own_command_valid    (own_command_valid),
    .own_command_job_last (own_command_job_last)
  );

  // COMMAND DECODER
  logic [3:0]        arrival_epoch;
  logic              command_credit_return;
  logic              fill_head_valid;
  logic [3:0]        fill_head_epoch;
  logic              decode_valid;
  logic [3:0]        decode_epoch;
  logic [3:0]        decode_resources;
  logic              result_room;
  logic              direct_due;
  logic              colloc_read_enable;
  logic              colloc_read_buffer;
  logic [7:0]        colloc_read_address;
  logic              front_start;
  logic [7:0]        front_block_x;
  logic [7:0]        front_block_y;
  logic [3:0]        front_resources;
  logic [7:0]        front_origin0_x;
  logic [11:0]       front_origin0_y;
  logic [7:0]        front_origin1_x;
  logic [11:0]       front_origin1_y;
  logic              front_late;
  logic              front_codec;
  logic [7:0]        front_dist1;
  logic [5:0]        front_lambda;
  logic [16*34-1:0]  active_table;

  dmr_command u_command (
    .clk                   (clk),
    .reset                 (reset),
    .scan_enable           (scan_enable),
    .command_valid         (own_command_valid),
    .command_word          (east_command_data),
    .command_job_last      (own_command_job_last),
    .arrival_epoch         (arrival_epoch),
    .command_credit_return (command_credit_return),
    .fill_head_valid       (fill_head_valid),
    .fill_head_epoch       (fill_head_epoch),
    .decode_valid          (decode_valid),
    .decode_epoch          (decode_epoch),
    .decode_resources      (decode_resources),
    .result_room           (result_room),
    .direct_due            (direct_due),
    .colloc_read_enable    (colloc_read_enable),
    .colloc_read_buffer    (colloc_read_buffer),
    .colloc_read_address   (colloc_read_address),
    .front_start           (front_start),
    .front_block_x         (front_block_x),
    .front_block_y         (front_block_y),
    .front_resources       (front_resources),
    .front_origin0_x       (front_origin0_x),
    .front_origin0_y       (front_origin0_y),
    .front_origin1_x       (front_origin1_x),
    .front_origin1_y       (front_origin1_y),
    .front_late            (front_late),
    .front_codec           (front_codec),
    .front_dist1           (front_dist1),
    .front_lambda          (front_lambda),
    .active_table          (active_table)
  );

  // FILL
  logic [7:0]   read_busy;
  logic         sram_write_enable;
  logic [2:0]   sram_write_target;
  logic [7:0]   sram_write_address;
  logic [127:0] sram_write_data;
  logic         slot_write_enable;
  logic         slot_write_slot;
  logic [1:0]   slot_write_address;
  logic [127:0] slot_write_data;
  logic         fill_credit_return;
  logic         best_sent;

  dmr_fill u_fill (
    .clk                (clk),
    .reset              (reset),
    .fill_valid         (own_fill_valid),
    .fill_target        (east_fill_target),
    .fill_address       (east_fill_address),
    .fill_data          (east_fill_data),
    .arrival_epoch      (arrival_epoch),
    .decode_valid       (decode_valid),
    .decode_epoch       (decode_epoch),
    .decode_resources   (decode_resources),
    .best_sent          (best_sent),
    .read_busy          (read_busy),
    .head_valid         (fill_head_valid),
    .head_epoch         (fill_head_epoch),
    .sram_write_enable  (sram_write_enable),
    .sram_write_target  (sram_write_target),
    .sram_write_address (sram_write_address),
    .sram_write_data    (sram_write_data),
    .slot_write_enable  (slot_write_enable),
    .slot_write_slot    (slot_write_slot),
    .slot_write_address (slot_write_address),
    .slot_write_data    (slot_write_data),
    .fill_credit_return (fill_credit_return)
  );

  // COLLOCATED FETCH AND SCALING
  logic [63:0]       colloc_read_data;
  logic              job_start;
  logic [15:0]       job_mv0_x;
  logic [15:0]       job_mv0_y;
  logic [15:0]       job_mv1_x;
  logic [15:0]       job_mv1_y;
  logic signed [5:0] job_delta1;
  logic signed [5:0] job_delta2;
  logic              job_saturation;

  dmr_colloc u_colloc (
    .clk              (clk),
    .reset            (reset),
    .front_start      (front_start),
    .front_bottom     (front_block_y[0]),
    .front_codec      (front_codec),
    .front_dist1      (front_dist1),
    .active_table     (active_table),
    .colloc_read_data (colloc_read_data),
    .job_start        (job_start),
    .job_mv0_x        (job_mv0_x),
    .job_mv0_y        (job_mv0_y),
    .job_mv1_x        (job_mv1_x),
    .job_mv1_y        (job_mv1_y),
    .job_delta1       (job_delta1),
    .job_delta2       (job_delta2),
    .job_saturation   (job_saturation)
  );

  // INTERPOLATOR
  logic         ref0_read_enable;
  logic         ref0_read_buffer;
  logic [7:0]   ref0_read_address;
  logic [127:0] ref0_read_data;
  logic         ref1_read_enable;
  logic         ref1_read_buffer;
  logic [7:0]   ref1_read_address;
  logic [127:0] ref1_read_data;
  logic [1:0]   window_outside;
  logic         pred_valid;
  logic         pred_block_first;
  logic [4:0]   pred_candidate;
  logic [3:0]   pred_beat;
  logic         pred_slot;
  logic [31:0]  pred0;
  logic [31:0]  pred1;

  dmr_interp #(
    .PIXELS_PER_CYCLE (PIXELS_PER_CYCLE)
  ) u_interp (
    .clk               (clk),
    .reset             (reset),
    .scan_enable       (scan_enable),
    .job_start         (job_start),
    .job_codec         (front_codec),
    .job_block_x       (front_block_x),
    .job_block_y       (front_block_y),
    .job_mv0_x         (job_mv0_x),
    .job_mv0_y         (job_mv0_y),
    .job_mv1_x         (job_mv1_x),
    .job_mv1_y         (job_mv1_y),
    .job_delta1        (job_delta1),
    .job_delta2        (job_delta2),
    .job_ref0_buffer   (front_resources[1]),
    .job_ref1_buffer   (front_resources[2]),
    .job_origin0_x     (front_origin0_x),
    .job_origin0_y     (front_origin0_y),
    .job_origin1_x     (front_origin1_x),
    .job_origin1_y     (front_origin1_y),
    .job_slot          (front_resources[3]),
    .ref0_read_enable  (ref0_read_enable),
    .ref0_read_buffer  (ref0_read_buffer),
    .ref0_read_address (ref0_read_address),
    .ref0_read_data    (ref0_read_data),
    .ref1_read_enable  (ref1_read_enable),
    .ref1_read_buffer  (ref1_read_buffer),
    .ref1_read_address (ref1_read_address),
    .ref1_read_data    (ref1_read_data),
    .window_outside    (window_outside),
    .pred_valid        (pred_valid),
    .pred_block_first  (pred_block_first),
    .pred_candidate    (pred_candidate),
    .pred_beat         (pred_beat),
    .pred_slot         (pred_slot),
    .pred0             (pred0),
    .pred1             (pred1)
  );

  // SATD AND SELECT
  logic        cost_valid;
  logic        cost_block_first;
  logic [4:0]  cost_candidate;
  logic [14:0] cost;
  logic        direct_valid;
  logic [14:0] direct_cost;
  logic        best_valid;
  logic [4:0]  best_index;
  logic [14:0] best_cost;
  logic [7:0]  best_rate;
  logic [5:0]  cost_lambda;

  dmr_satd u_satd (
    .clk                (clk),
    .reset              (reset),
    .scan_enable        (scan_enable),
    .slot_write_enable  (slot_write_enable),
    .slot_write_slot    (slot_write_slot),
    .slot_write_address (slot_write_address),
    .slot_write_data    (slot_write_data),
    .pred_valid         (pred_valid),
    .pred_block_first   (pred_block_first),
    .pred_candidate     (pred_candidate),
    .pred_beat          (pred_beat),
    .pred_slot          (pred_slot),
    .pred0              (pred0),
    .pred1              (pred1),
    .cost_valid         (cost_valid),
    .cost_block_first   (cost_block_first),
    .cost_candidate     (cost_candidate),
    .cost               (cost)
  );

  dmr_select u_select (
    .clk              (clk),
    .reset            (reset),
    .cost_valid       (cost_valid),
    .cost_block_first (cost_block_first),
    .cost_candidate   (cost_candidate),
    .cost             (cost),
    .cost_lambda      (cost_lambda),
    .direct_valid     (direct_valid),
    .direct_cost      (direct_cost),
    .best_valid       (best_valid),
    .best_index       (best_index),
    .best_cost        (best_cost),
    .best_rate        (best_rate)
  );

  // RESULT STREAM
  dmr_result u_result (
    .clk                   (clk),
    .reset                 (reset),
    .result_reserve        (job_start),
    .job_block_x           (front_block_x),
    .job_block_y           (front_block_y),
    .job_mv0_x             (job_mv0_x),
    .job_mv0_y             (job_mv0_y),
    .job_mv1_x             (job_mv1_x),
    .job_mv1_y             (job_mv1_y),
    .job_delta1            (job_delta1),
    .job_delta2            (job_delta2),
    .job_late              (front_late),
    .job_saturation        (job_saturation),
    .job_lambda            (front_lambda),
    .job_resources         (front_resources),
    .window_outside        (window_outside),
    .direct_due            (direct_due),
    .direct_valid          (direct_valid),
    .direct_cost           (direct_cost),
    .best_valid            (best_valid),
    .best_index            (best_index),
    .best_cost             (best_cost),
    .best_rate             (best_rate),
    .cost_lambda           (cost_lambda),
    .fill_credit_return    (fill_credit_return),
    .command_credit_return (command_credit_return),
    .result_valid          (result_valid),
    .result_ready          (result_ready),
    .result_data           (result_data),
    .result_room           (result_room),
    .best_sent             (best_sent),
    .best_sent_resources   ()
  );

  // WINDOW SRAMS
  // A read always wins. The fill unit sees read_busy and keeps its word for a later cycle.
  logic [3:0]   window_read;
  logic [3:0]   window_write;
  logic [7:0]   window_read_address [4];
  logic [127:0] window_read_data [4];
  logic         ref0_data_buffer;
  logic         ref1_data_buffer;

  assign window_read[0] = ref0_read_enable && !ref0_read_buffer;
  assign window_read[1] = ref0_read_enable && ref0_read_buffer;
  assign window_read[2] = ref1_read_enable && !ref1_read_buffer;
  assign window_read[3] = ref1_read_enable && ref1_read_buffer;
  assign window_read_address[0] = ref0_read_address;
  assign window_read_address[1] = ref0_read_address;
  assign window_read_address[2] = ref1_read_address;
  assign window_read_address[3] = ref1_read_address;

  for (genvar b = 0; b < 4; b++) begin : g_window_write
    assign window_write[b] = sram_write_enable && sram_write_target == b[2:0];
  end

  dmr_sram_256x128 u_window_ref0_buf0 (
    .clk          (clk),
    .chip_enable  (window_read[0] || window_write[0]),
    .test_enable  (scan_enable),
    .write_enable (!window_read[0]),
    .address      (window_read[0] ? window_read_address[0] : sram_write_address),
    .write_data   (sram_write_data),
    .read_data    (window_read_data[0])
  );

  dmr_sram_256x128 u_window_ref0_buf1 (
    .clk          (clk),
    .chip_enable  (window_read[1] || window_write[1]),
    .test_enable  (scan_enable),
    .write_enable (!window_read[1]),
    .address      (window_read[1] ? window_read_address[1] : sram_write_address),
    .write_data   (sram_write_data),
    .read_data    (window_read_data[1])
  );

  dmr_sram_256x128 u_window_ref1_buf0 (
    .clk          (clk),
    .chip_enable  (window_read[2] || window_write[2]),
    .test_enable  (scan_enable),
    .write_enable (!window_read[2]),
    .address      (window_read[2] ? window_read_address[2] : sram_write_address),
    .write_data   (sram_write_data),
    .read_data    (window_read_data[2])
  );

  dmr_sram_256x128 u_window_ref1_buf1 (
    .clk          (clk),
    .chip_enable  (window_read[3] || window_write[3]),
    .test_enable  (scan_enable),
    .write_enable (!window_read[3]),
    .address      (window_read[3] ? window_read_address[3] : sram_write_address),
    .write_data   (sram_write_data),
    .read_data    (window_read_data[3])
  );

  // Read data select, one cycle after the request
  always_ff @(posedge clk) begin
    ref0_data_buffer <= ref0_read_buffer;
    ref1_data_buffer <= ref1_read_buffer;
  end

  assign ref0_read_data = ref0_data_buffer ? window_read_data[1] : window_read_data[0];
  assign ref1_read_data = ref1_data_buffer ? window_read_data[3] : window_read_data[2];

  // COLLOCATED SRAMS
  logic [1:0]  colloc_read;
  logic [1:0]  colloc_write;
  logic [63:0] colloc_buffer_data [2];

  assign colloc_read[0] = colloc_read_enable && !colloc_read_buffer;
  assign colloc_read[1] = colloc_read_enable && colloc_read_buffer;
  assign colloc_write[0] = sram_write_enable && sram_write_target == 3'd6;
  assign colloc_write[1] = sram_write_enable && sram_write_target == 3'd7;

  dmr_sram_256x64 u_colloc_buf0 (
    .clk          (clk),
    .chip_enable  (colloc_read[0] || colloc_write[0]),
    .test_enable  (scan_enable),
    .write_enable (!colloc_read[0]),
    .address      (colloc_read[0] ? colloc_read_address : sram_write_address),
    .write_data   (sram_write_data[63:0]),
    .read_data    (colloc_buffer_data[0])
  );

  dmr_sram_256x64 u_colloc_buf1 (
    .clk          (clk),
    .chip_enable  (colloc_read[1] || colloc_write[1]),
    .test_enable  (scan_enable),
    .write_enable (!colloc_read[1]),
    .address      (colloc_read[1] ? colloc_read_address : sram_write_address),
    .write_data   (sram_write_data[63:0]),
    .read_data    (colloc_buffer_data[1])
  );

  assign colloc_read_data = front_resources[0] ? colloc_buffer_data[1] : colloc_buffer_data[0];

  assign read_busy = {colloc_read, 2'b00, window_read};

endmodule
