// Stream input

module stream_input (
  input  logic             clock,
  input  logic [7:0]       write_clock,
  input  logic             reset,
  input  logic             ready_clear_n,
  input  logic             ready_hold,
  input  logic [63:0]      stream_tdata,
  input  logic [4:0]       stream_tdest,
  input  logic             stream_tvalid,
  output logic             stream_tready,
  input  logic [32*6-1:0]  read_pointer_gray,
  output logic [32*6-1:0]  write_pointer_gray,
  output logic [7:0]       write_gate_enable,
  output logic [7:0]       buffer_write_enable,
  output logic [6:0]       buffer_write_address,
  output logic [63:0]      buffer_write_data
);

  // Port registers
  logic        port_valid;
  logic [63:0] port_data;
  logic [4:0]  port_qubit;

  // Two-word queue, entry 0 at its head
  logic [1:0]  queue_count;
  logic [63:0] queue_data [2];
  logic [4:0]  queue_qubit [2];

  // Write pointers
  logic [5:0]  write_pointer [32];

  logic [4:0]  head_qubit;
  logic [5:0]  head_write_pointer;
  logic [5:0]  head_read_pointer;
  logic        head_full;
  logic        pop;
  logic        push;
  logic        accept;
  logic [1:0]  count_after;
  logic [7:0]  written;
  logic        port_held;
  logic        ready_next;

  function automatic logic [5:0] to_gray(input logic [5:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [5:0] from_gray(input logic [5:0] value);
    logic [5:0] binary;
    binary[5] = value[5];
    for (int i = 4; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ value[i];
    end
    return binary;
  endfunction

  // Check the room of the head word's buffer
  assign head_qubit = queue_qubit[0];
  assign head_write_pointer = write_pointer[head_qubit];
  assign head_read_pointer = from_gray(read_pointer_gray[6*head_qubit +: 6]);
  assign head_full = head_write_pointer[5] != head_read_pointer[5] && head_write_pointer[4:0] == head_read_pointer[4:0];
  assign pop = queue_count != 2'd0 && !head_full;

  // Write the head word into its buffer
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      buffer_write_enable[b] = pop && head_qubit[4:2] == 3'(b);
    end
  end

  assign buffer_write_address = {head_qubit[1:0], head_write_pointer[4:0]};
  assign buffer_write_data = queue_data[0];

  // Move the port word into the queue when it has room
  assign push = port_valid && (queue_count - 2'(pop)) != 2'd2;
  assign accept = stream_tvalid && stream_tready;
  assign count_after = queue_count - 2'(pop) + 2'(push);
  assign port_held = port_valid && !push;

  // Take a word into the port registers while they are free
  always_ff @(posedge clock) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else if (!port_held) begin
      port_valid <= accept;
    end
    if (!port_held && accept) begin
      port_data <= stream_tdata;
      port_qubit <= stream_tdest;
    end
  end

  // Shift the queue on a write and append the port word
  always_ff @(posedge clock) begin
    if (reset) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= count_after;
    end
    if (pop) begin
      queue_data[0] <= queue_data[1];
      queue_qubit[0] <= queue_qubit[1];
    end
    if (push && count_after == 2'd1) begin
      queue_data[0] <= port_data;
      queue_qubit[0] <= port_qubit;
    end
    if (push && count_after == 2'd2) begin
      queue_data[1] <= port_data;
      queue_qubit[1] <= port_qubit;
    end
  end

  // Remember the buffers written in this cycle
  always_ff @(posedge clock) begin
    if (reset) begin
      written <= '0;
    end else begin
      written <= buffer_write_enable;
    end
  end

  // Open a buffer's write clock for a head word, a pointer to publish or a reset
  // The reset comes straight from its synchronizer, so the pointers clear at its first edge.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      write_gate_enable[b] = (queue_count != 2'd0 && head_qubit[4:2] == 3'(b)) || written[b] || reset;
    end
  end

  // Advance and publish the write pointers on each buffer's write clock
  for (genvar b = 0; b < 8; b++) begin : g_pointers
    logic [5:0]  pointer [4];
    logic [23:0] pointer_gray;

    always_ff @(posedge write_clock[b]) begin
      for (int n = 0; n < 4; n++) begin
        if (reset) begin
          pointer[n] <= 6'd0;
          pointer_gray[6*n +: 6] <= 6'd0;
        end else begin
          if (pop && head_qubit == 5'(4*b+n)) begin
            pointer[n] <= pointer[n] + 6'd1;
          end
          // Publish one cycle after the write, so the word is in the buffer
          pointer_gray[6*n +: 6] <= to_gray(pointer[n]);
        end
      end
    end

    for (genvar n = 0; n < 4; n++) begin : g_qubit
      assign write_pointer[4*b+n] = pointer[n];
    end

    assign write_pointer_gray[24*b +: 24] = pointer_gray;
  end

  // Raise ready only when the port word can move on at the next edge
  assign ready_next = count_after <= 2'd1 || (!port_held && !stream_tready);

  // Clear ready at once on a buffer reset and hold it low until the link side leaves it
  always_ff @(posedge clock or negedge ready_clear_n) begin
    if (!ready_clear_n) begin
      stream_tready <= 1'b0;
    end else if (ready_hold) begin
      stream_tready <= 1'b0;
    end else begin
      stream_tready <= ready_next;
    end
  end

endmodule
