// West-to-east pass-through of the fill and command buses, with instance enumeration and tag match.
module dmr_chain (
  input  logic         clk,
  input  logic         reset,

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

  output logic         own_fill_valid,       // fill word for this instance
  output logic         own_command_valid,    // word of a packet for this instance
  output logic         own_command_job_last  // last word of a JOB packet
);

  localparam logic [2:0] OPCODE_ENUMERATE = 3'd0;
  localparam logic [2:0] OPCODE_JOB = 3'd5;

  // ENUMERATE REWRITE
  logic        west_enumerate;
  logic [31:0] command_forward;

  assign west_enumerate = west_command_valid && west_command_data[31] && west_command_data[30:28] == OPCODE_ENUMERATE;

  always_comb begin
    command_forward = west_command_data;
    if (west_enumerate)
      command_forward[27:25] = west_command_data[27:25] + 3'd1;
  end

  // PASS-THROUGH REGISTERS
  // These have no reset and no clock gate, so that the traffic of the other instances keeps
  // flowing while this one is reset.
  always_ff @(posedge clk) begin
    east_fill_valid <= west_fill_valid;
    east_fill_instance <= west_fill_instance;
    east_fill_target <= west_fill_target;
    east_fill_address <= west_fill_address;
    east_fill_data <= west_fill_data;
    east_command_valid <= west_command_valid;
    east_command_data <= command_forward;
  end

  // Registered command word
  logic       command_header;
  logic [2:0] command_opcode;
  logic [2:0] command_instance;

  assign command_header = east_command_valid && east_command_data[31];
  assign command_opcode = east_command_data[30:28];
  assign command_instance = east_command_data[27:25];

  // INSTANCE ID
  logic       enumerated;
  logic [2:0] instance_id;

  // The register already holds the incremented ID, so one is taken off again.
  always_ff @(posedge clk) begin
    if (reset) begin
      enumerated <= 1'b0;
      instance_id <= 3'd0;
    end
    else if (command_header && command_opcode == OPCODE_ENUMERATE) begin
      enumerated <= 1'b1;
      instance_id <= command_instance - 3'd1;
    end
  end

  // TAG MATCH
  logic       header_match;
  logic       packet_open;
  logic       packet_is_job;
  logic [1:0] payload_count;

  assign header_match = command_header && command_opcode != OPCODE_ENUMERATE && enumerated && command_instance == instance_id;

  assign own_fill_valid = !reset && enumerated && east_fill_valid && east_fill_instance == instance_id;

  always_comb begin
    own_command_valid = 1'b0;
    if (!reset && east_command_valid)
      own_command_valid = east_command_data[31] ? header_match : packet_open;
  end

  assign own_command_job_last = own_command_valid && !east_command_data[31] && packet_is_job && payload_count == 2'd1;

  // Packet tracking
  always_ff @(posedge clk) begin
    if (reset) begin
      packet_open <= 1'b0;
      packet_is_job <= 1'b0;
      payload_count <= 2'd0;
    end
    else if (command_header) begin
      packet_open <= header_match;
      packet_is_job <= command_opcode == OPCODE_JOB;
      payload_count <= 2'd0;
    end
    else if (own_command_valid && payload_count != 2'd3) begin
      payload_count <= payload_count + 2'd1;
    end
  end

endmodule
