// Register ring node of the lookup block. A word passes through one flop stage,
// and a read or write with hop count zero is executed here and returned as a
// response. Writes fill the root and command fields and the row staging bus to
// the slices, and a COMMAND write raises the commit request. Staging and command
// writes are refused while a commit is open and for a short window after a ring
// reset.
module lpm_ring_node
  import lpm_pkg::*;
(
  input  logic                 ring_clk,
  input  logic                 ring_reset,
  input  logic                 ring_in_valid,
  input  logic [63:0]          ring_in_data,
  output logic                 ring_out_valid,
  output logic [63:0]          ring_out_data,
  input  logic                 acknowledge,
  input  logic                 collision,
  output logic                 commit_req,
  output logic [1:0]           command_type,
  output logic [INDEX_BITS-1:0] command_index,
  output logic [23:0]          root_value,
  output logic [23:0]          root_mask,
  output logic [4:0]           root_length,
  output logic                 root_valid,
  output logic [31:0]          staging_data,
  output logic [ROW_WORDS-1:0] staging_write
);

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_RESPONSE = 2'd3;

  localparam logic [15:0] ADDRESS_STATUS = 16'h0000;
  localparam logic [15:0] ADDRESS_COMMAND = 16'h0001;
  localparam logic [15:0] ADDRESS_ROOT_VALUE = 16'h0002;
  localparam logic [15:0] ADDRESS_ROOT_MASK = 16'h0003;
  localparam logic [15:0] ADDRESS_ROOT_CONTROL = 16'h0004;
  localparam logic [7:0] ADDRESS_ROW_PAGE = 8'h01;

  localparam logic [3:0] RESET_WINDOW = 4'd8;

  logic [3:0] in_hop;
  logic [1:0] in_op;
  logic [15:0] in_address;
  logic [31:0] in_data;

  logic acknowledge_sync;
  logic collision_sync;

  logic commit_req_q;
  logic [3:0] reset_window_q;
  logic busy;

  logic word_valid;
  logic is_request;
  logic is_local;
  logic is_write;

  logic select_status;
  logic select_command;
  logic select_root_value;
  logic select_root_mask;
  logic select_root_control;
  logic select_row;
  logic address_known;

  logic write_refused;
  logic response_error;
  logic write_accept;
  logic row_accept;

  logic [31:0] read_value;
  logic [31:0] response_data;
  logic [63:0] response_word;
  logic [63:0] pass_word;
  logic [63:0] out_word;

  logic ring_out_valid_q;
  logic [63:0] ring_out_data_q;

  logic [1:0] command_type_q;
  logic [INDEX_BITS-1:0] command_index_q;
  logic [23:0] root_value_q;
  logic [23:0] root_mask_q;
  logic [4:0] root_length_q;
  logic root_valid_q;

  logic [31:0] staging_data_q;
  logic [ROW_WORDS-1:0] staging_write_next;
  logic [ROW_WORDS-1:0] staging_write_q;

  // Word fields
  assign in_hop = ring_in_data[63:60];
  assign in_op = ring_in_data[59:58];
  assign in_address = ring_in_data[47:32];
  assign in_data = ring_in_data[31:0];

  // Flags from the core
  lpm_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  lpm_sync u_collision_sync (
    .clk      (ring_clk),
    .async_in (collision),
    .sync_out (collision_sync)
  );

  // Busy
  assign busy = commit_req_q | acknowledge_sync | (reset_window_q != 4'd0);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      reset_window_q <= RESET_WINDOW;
    end else if (reset_window_q != 4'd0) begin
      reset_window_q <= reset_window_q - 4'd1;
    end
  end

  // Hop decode
  assign word_valid = ring_in_valid & ~ring_reset;
  assign is_request = (in_op == OP_WRITE) | (in_op == OP_READ);
  assign is_local = is_request & (in_hop == 4'd0);
  assign is_write = in_op == OP_WRITE;

  // Address decode
  assign select_status = in_address == ADDRESS_STATUS;
  assign select_command = in_address == ADDRESS_COMMAND;
  assign select_root_value = in_address == ADDRESS_ROOT_VALUE;
  assign select_root_mask = in_address == ADDRESS_ROOT_MASK;
  assign select_root_control = in_address == ADDRESS_ROOT_CONTROL;
  assign select_row = (in_address[15:8] == ADDRESS_ROW_PAGE)
                    & (in_address[7:0] < 8'(ROW_WORDS));
  assign address_known = select_status | select_command | select_root_value
                       | select_root_mask | select_root_control | select_row;

  assign write_refused = ~address_known | select_status | busy;
  assign response_error = is_write ? write_refused : ~address_known;
  assign write_accept = word_valid & is_local & is_write & ~write_refused;
  assign row_accept = write_accept & select_row;

  // Register read
  always_comb begin
    case (in_address)
      ADDRESS_STATUS: read_value = {30'd0, collision_sync, busy};
      ADDRESS_COMMAND: read_value = {22'd0, command_type_q, 8'(command_index_q)};
      ADDRESS_ROOT_VALUE: read_value = {8'd0, root_value_q};
      ADDRESS_ROOT_MASK: read_value = {8'd0, root_mask_q};
      ADDRESS_ROOT_CONTROL: read_value = {23'd0, root_valid_q, 3'd0, root_length_q};
      default: read_value = 32'd0;
    endcase
  end

  // Outgoing word
  assign response_data = (is_write & address_known) ? in_data : read_value;
  assign response_word = {4'd0, OP_RESPONSE, response_error, ring_in_data[56:32], response_data};
  assign pass_word = is_request ? {in_hop - 4'd1, ring_in_data[59:0]} : ring_in_data;
  assign out_word = is_local ? response_word : pass_word;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid_q <= 1'b0;
      ring_out_data_q <= 64'd0;
    end else begin
      ring_out_valid_q <= ring_in_valid;
      ring_out_data_q <= ring_in_valid ? out_word : 64'd0;
    end
  end

  assign ring_out_valid = ring_out_valid_q;
  assign ring_out_data = ring_out_data_q;

  // Command and root fields, no reset
  always_ff @(posedge ring_clk) begin
    if (write_accept & select_command) begin
      command_type_q <= in_data[9:8];
      command_index_q <= in_data[INDEX_BITS-1:0];
    end
    if (write_accept & select_root_value) begin
      root_value_q <= in_data[23:0];
    end
    if (write_accept & select_root_mask) begin
      root_mask_q <= in_data[23:0];
    end
    if (write_accept & select_root_control) begin
      root_length_q <= in_data[4:0];
      root_valid_q <= in_data[8];
    end
  end

  assign command_type = command_type_q;
  assign command_index = command_index_q;
  assign root_value = root_value_q;
  assign root_mask = root_mask_q;
  assign root_length = root_length_q;
  assign root_valid = root_valid_q;

  // Commit request, held until the acknowledge arrives
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      commit_req_q <= 1'b0;
    end else if (write_accept & select_command) begin
      commit_req_q <= 1'b1;
    end else if (acknowledge_sync) begin
      commit_req_q <= 1'b0;
    end
  end

  assign commit_req = commit_req_q;

  // Row staging bus. The slices load a word one ring cycle after it was
  // accepted here, which is no later than a COMMAND word right behind it.
  always_comb begin
    for (int word = 0; word < ROW_WORDS; word++) begin
      staging_write_next[word] = row_accept & (in_address[7:0] == 8'(word));
    end
  end

  always_ff @(posedge ring_clk) begin
    if (row_accept) begin
      staging_data_q <= in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      staging_write_q <= '0;
    end else begin
      staging_write_q <= staging_write_next;
    end
  end

  assign staging_data = staging_data_q;
  assign staging_write = staging_write_q;

endmodule
