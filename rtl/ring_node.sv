// Register ring node

module ring_node (
  input  logic        clock,
  input  logic        reset,
  input  logic        core_in_reset,
  output logic        core_reset_noted,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  output logic        ring_request,
  output logic [15:0] ring_address,
  output logic [31:0] ring_write_data,
  output logic        ring_write,
  input  logic        core_acknowledge,
  input  logic [31:0] core_read_data,
  input  logic [1:0]  core_status
);

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_RESPONSE = 2'd3;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_CORE_RESET = 2'd1;

  localparam logic [23:0] RING_ID_BASE = 24'h50_5300;
  localparam logic [7:0] REVISION = 8'd1;

  typedef enum logic [1:0] {
    IDLE,
    DECIDE,
    WAIT_ACKNOWLEDGE,
    SEND
  } state_t;

  state_t      state;
  logic [2:0]  byte_index;
  logic        taking;
  logic [2:0]  send_index;
  logic [1:0]  status;
  logic        last_core_reset;
  logic        acknowledge_synced;
  logic        frame_ignored;

  logic [1:0]  in_op;
  logic [5:0]  in_hop;
  logic        frame_start;
  logic        in_request;
  logic        take_now;
  logic        forward_now;
  logic        send_now;
  logic        capture;
  logic        ring_register;
  logic        answer_local;
  logic        answer_core_reset;
  logic        answer_core;
  logic        to_send;
  logic [7:0]  response_byte;
  logic [7:0]  revision;
  logic [31:0] ring_id;

  // Synchronize the core acknowledge
  // The stages keep sampling through reset, so an acknowledge still high after reset is seen.
  sync_cell #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clock(clock),
    .reset(1'b0),
    .data_in(core_acknowledge),
    .data_out(acknowledge_synced)
  );

  // Read the revision field from its tie cells
  // A metal-only fix moves a bit to the other tie of its pair and raises the field.
  for (genvar index = 0; index < 8; index++) begin : g_revision
    revision_cell #(
      .VALUE(REVISION[index])
    ) u_revision_cell (
      .value(revision[index])
    );
  end

  assign ring_id = {RING_ID_BASE, revision};

  // Classify the incoming byte
  assign in_op = ring_in_data[7:6];
  assign in_hop = ring_in_data[5:0];
  assign frame_start = ring_in_frame && byte_index == 3'd0 && !frame_ignored;
  assign in_request = in_op == OP_WRITE || in_op == OP_READ;
  assign take_now = frame_start && in_request && in_hop == 6'd0;
  assign forward_now = ring_in_frame && !take_now && !taking && !frame_ignored;
  assign capture = state == IDLE && ring_in_frame && (take_now || taking);

  // Ignore a frame under way when the node leaves reset, until the frame
  // input falls, because its first byte cannot be told from the others.
  // The flag follows the frame input during reset, so a frame that begins in
  // the first cycle after reset is taken.
  always_ff @(posedge clock) begin
    if (reset) begin
      frame_ignored <= ring_in_frame;
    end else if (!ring_in_frame) begin
      frame_ignored <= 1'b0;
    end
  end

  // Count the bytes of each frame and mark the frame taken off the ring
  always_ff @(posedge clock) begin
    if (reset || frame_ignored) begin
      byte_index <= 3'd0;
      taking <= 1'b0;
    end else begin
      byte_index <= ring_in_frame ? byte_index + 3'd1 : 3'd0;
      taking <= take_now || (taking && ring_in_frame && byte_index != 3'd7);
    end
  end

  // Capture the request for this node
  always_ff @(posedge clock) begin
    if (capture) begin
      case (byte_index)
        3'd0: ring_write <= in_op == OP_WRITE;
        3'd1: ring_address[7:0] <= ring_in_data;
        3'd2: ring_address[15:8] <= ring_in_data;
        3'd3: ring_write_data[7:0] <= ring_in_data;
        3'd4: ring_write_data[15:8] <= ring_in_data;
        3'd5: ring_write_data[23:16] <= ring_in_data;
        3'd6: ring_write_data[31:24] <= ring_in_data;
        default: ;
      endcase
    end else if (!ring_write) begin
      // Answer a read in place of the request data; a write answers with its own data
      if (answer_local)
        ring_write_data <= ring_address[0] ? {30'd0, last_core_reset, core_in_reset} : ring_id;
      if (answer_core_reset)
        ring_write_data <= '0;
      if (answer_core)
        ring_write_data <= core_read_data;
    end
  end

  // Answer locally, or hand the access to the core and wait for its acknowledge
  assign ring_register = ring_address[15:1] == 15'h7f80;
  assign answer_local = state == DECIDE && ring_register;
  assign answer_core_reset = core_in_reset && (state == WAIT_ACKNOWLEDGE || (state == DECIDE && !ring_register));
  assign answer_core = state == WAIT_ACKNOWLEDGE && !core_in_reset && acknowledge_synced;
  assign to_send = answer_local || answer_core_reset || answer_core;

  always_ff @(posedge clock) begin
    if (reset) begin
      state <= IDLE;
      ring_request <= 1'b0;
      last_core_reset <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (capture && byte_index == 3'd7)
            state <= DECIDE;
        end
        DECIDE: begin
          if (answer_local || answer_core_reset)
            state <= SEND;
          else if (!acknowledge_synced)
            state <= WAIT_ACKNOWLEDGE;
        end
        WAIT_ACKNOWLEDGE: begin
          if (answer_core_reset || answer_core)
            state <= SEND;
        end
        SEND: begin
          if (send_now && send_index == 3'd7)
            state <= IDLE;
        end
      endcase

      // Lower the request on every way to SEND
      if (to_send)
        ring_request <= 1'b0;
      else if (state == DECIDE && !acknowledge_synced)
        ring_request <= 1'b1;

      if (answer_core_reset)
        last_core_reset <= 1'b1;
      else if (answer_core)
        last_core_reset <= 1'b0;
    end
  end

  // Note the core reset for the core one edge after the flag
  // At that edge any request raised before the flag has fallen, and no new
  // one rises while the flag is set, so the core takes every later rise as a
  // new access. A ring reset leaves this flop alone, so that the core always
  // sees the note of its own reset.
  always_ff @(posedge clock) begin
    core_reset_noted <= core_in_reset;
  end

  // Keep the status of the answer
  always_ff @(posedge clock) begin
    if (answer_local)
      status <= STATUS_DONE;
    if (answer_core_reset)
      status <= STATUS_CORE_RESET;
    if (answer_core)
      status <= core_status;
  end

  // Send the response once no frame is passing, one idle cycle after any forwarded frame
  assign send_now = state == SEND && (send_index != 3'd0 || (!ring_in_frame && !ring_out_frame));

  always_ff @(posedge clock) begin
    if (reset)
      send_index <= 3'd0;
    else if (send_now)
      send_index <= send_index + 3'd1;
  end

  always_comb begin
    case (send_index)
      3'd0: response_byte = {OP_RESPONSE, 6'd0};
      3'd1: response_byte = ring_address[7:0];
      3'd2: response_byte = ring_address[15:8];
      3'd3: response_byte = ring_write_data[7:0];
      3'd4: response_byte = ring_write_data[15:8];
      3'd5: response_byte = ring_write_data[23:16];
      3'd6: response_byte = ring_write_data[31:24];
      default: response_byte = {6'd0, status};
    endcase
  end

  // Forward passing frames one cycle later, with one hop less on requests
  always_ff @(posedge clock) begin
    if (reset) begin
      ring_out_frame <= 1'b0;
      ring_out_data <= 8'd0;
    end else if (forward_now) begin
      ring_out_frame <= 1'b1;
      ring_out_data <= frame_start && in_request ? {in_op, in_hop - 6'd1} : ring_in_data;
    end else if (send_now) begin
      ring_out_frame <= 1'b1;
      ring_out_data <= response_byte;
    end else begin
      ring_out_frame <= 1'b0;
      ring_out_data <= 8'd0;
    end
  end

endmodule
