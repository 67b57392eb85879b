// Fill FIFO, in-order writes to the SRAMs and source slots, and the buffer hold rule.
module dmr_fill (
  input  logic         clk,
  input  logic         reset,

  input  logic         fill_valid,
  input  logic [2:0]   fill_target,
  input  logic [7:0]   fill_address,
  input  logic [127:0] fill_data,
  input  logic [3:0]   arrival_epoch,

  input  logic         decode_valid,
  input  logic [3:0]   decode_epoch,
  input  logic [3:0]   decode_resources,  // slot, list-1 buffer, list-0 buffer, collocated buffer
  input  logic         best_sent,

  input  logic [7:0]   read_busy,         // per target, the SRAM is read in this cycle
  output logic         head_valid,
  output logic [3:0]   head_epoch,

  output logic         sram_write_enable,
  output logic [2:0]   sram_write_target,
  output logic [7:0]   sram_write_address,
  output logic [127:0] sram_write_data,

  output logic         slot_write_enable,
  output logic         slot_write_slot,
  output logic [1:0]   slot_write_address,
  output logic [127:0] slot_write_data,

  output logic         fill_credit_return
);

  // FILL FIFO
  logic [2:0]   fifo_target [8];
  logic [7:0]   fifo_address [8];
  logic [127:0] fifo_data [8];
  logic [3:0]   fifo_epoch [8];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   fill_level;
  logic         push;
  logic         pop;

  assign push = fill_valid && fill_level != 4'd8;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      fill_level <= 4'd0;
    end
    else begin
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
      fill_level <= fill_level + {3'd0, push} - {3'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_target[write_pointer] <= fill_target;
      fifo_address[write_pointer] <= fill_address;
      fifo_data[write_pointer] <= fill_data;
      fifo_epoch[write_pointer] <= arrival_epoch;
    end
  end

  logic [2:0] head_target;

  assign head_valid = fill_level != 4'd0;
  assign head_target = fifo_target[read_pointer];
  assign head_epoch = fifo_epoch[read_pointer];

  // JOB RECORDS
  // One record per decoded job, in job order, until its best-result word is sent.
  logic [3:0] record_valid;
  logic [3:0] record_epoch [4];
  logic [3:0] record_resources [4];
  logic [1:0] record_write;
  logic [1:0] record_read;
  logic [3:0] decoded_epoch;  // newest decoded job

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 4'd0;
      record_write <= 2'd0;
      record_read <= 2'd0;
      decoded_epoch <= 4'd0;
    end
    else begin
      if (decode_valid) begin
        record_valid[record_write] <= 1'b1;
        record_write <= record_write + 2'd1;
        decoded_epoch <= decode_epoch;
      end
      if (best_sent) begin
        record_valid[record_read] <= 1'b0;
        record_read <= record_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decode_valid) begin
      record_epoch[record_write] <= decode_epoch;
      record_resources[record_write] <= decode_resources;
    end
  end

  // HOLD RULE
  // The head waits while a job that arrived before it (or in the same cycle) names its target
  // and has not sent its best-result word. A job that has arrived but is still queued behind
  // other commands is not yet in the records, so the head also waits until every job that
  // arrived before it has been decoded.
  logic       undecoded_ahead;
  logic [3:0] record_hold;

  assign undecoded_ahead = $signed(4'(head_epoch - decoded_epoch)) > 4'sd0;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic names_target;

      case (head_target)
        3'd0:    names_target = !record_resources[r][1];
        3'd1:    names_target = record_resources[r][1];
        3'd2:    names_target = !record_resources[r][2];
        3'd3:    names_target = record_resources[r][2];
        3'd4:    names_target = !record_resources[r][3];
        3'd5:    names_target = record_resources[r][3];
        3'd6:    names_target = !record_resources[r][0];
        default: names_target = record_resources[r][0];
      endcase
      record_hold[r] = record_valid[r] && $signed(4'(head_epoch - record_epoch[r])) >= 4'sd0 && names_target;
    end
  end

  // WRITE
  // Reads have priority, so a write to an SRAM that is read in this cycle waits.
  logic write_allowed;

  assign write_allowed = head_valid && !undecoded_ahead && record_hold == 4'd0 && !read_busy[head_target];
  assign pop = write_allowed;
  assign fill_credit_return = pop;

  assign sram_write_enable = write_allowed && head_target[2:1] != 2'd2;
  assign sram_write_target = head_target;
  assign sram_write_address = fifo_address[read_pointer];
  assign sram_write_data = fifo_data[read_pointer];

  assign slot_write_enable = write_allowed && head_target[2:1] == 2'd2;
  assign slot_write_slot = head_target[0];
  assign slot_write_address = fifo_address[read_pointer][1:0];
  assign slot_write_data = fifo_data[read_pointer];

endmodule
