// Instruction fetch and heads

module fetch (
  input  logic              fetch_clock,
  input  logic              core_clk,
  input  logic              reset,
  input  logic              buffer_reset_request,
  input  logic              buffer_reset,
  input  logic [31:0]       time_now,
  input  logic              time_write,
  input  logic [31:0]       time_write_value,
  input  logic [31:0]       lead,
  input  logic [16*16-1:0]  slot_table,
  input  logic [32*6-1:0]   write_pointer_gray,
  output logic [32*6-1:0]   read_pointer_gray,
  output logic [7:0]        buffer_read_enable,
  output logic [8*7-1:0]    buffer_read_address,
  input  logic [8*64-1:0]   buffer_read_data,
  input  logic              flush_valid,
  input  logic [4:0]        flush_qubit,
  output logic [31:0]       flush_busy,
  input  logic              release_valid,
  input  logic [4:0]        release_qubit,
  input  logic [7:0]        release_length,
  input  logic [31:0]       drop_valid,
  input  logic [32*16-1:0]  result_count,
  input  logic              arbiter_active,
  output logic [31:0]       head_valid,
  output logic [32*32-1:0]  head_release_time,
  output logic [32*2-1:0]   head_branch,
  output logic [31:0]       head_count_reached,
  output logic [32*8-1:0]   head_address,
  output logic [32*8-1:0]   head_length,
  output logic [32*12-1:0]  head_amplitude,
  output logic [32*10-1:0]  head_frame_change,
  output logic [31:0]       result_wait,
  output logic              fetch_gate_enable
);

  // Qubit state
  logic [31:0] head_loaded;
  logic [31:0] head_from_end;
  logic [15:0] awaited [32];
  logic [7:0]  pulse_remaining [32];
  logic [31:0] pending;
  logic [5:0]  read_pointer [32];

  // Lane state, one lane for each buffer
  logic [1:0]  last_grant [8];
  logic        address_valid [8];
  logic [1:0]  address_qubit [8];
  logic [6:0]  address_value [8];
  logic        data_valid [8];
  logic [1:0]  data_qubit [8];
  logic        word_valid [8];
  logic [1:0]  word_qubit [8];
  logic [63:0] word [8];
  logic        load_valid [8];
  logic [1:0]  load_qubit [8];
  logic [31:0] load_start [8];
  logic        load_follow [8];
  logic [2:0]  load_results [8];
  logic [3:0]  load_slot [8];

  // Flush bookkeeping
  logic        flush_running;
  logic [4:0]  flush_running_qubit;
  logic [5:0]  flush_stop;
  logic        gate_open;
  logic        late_flush_valid;
  logic        flush_seen;
  logic [4:0]  flush_seen_qubit;
  logic [5:0]  flush_seen_pointer;
  logic        last_flush_valid;
  logic        buffer_reset_previous;
  logic [4:0]  last_flush_qubit;
  logic        flush_apply;
  logic [4:0]  flush_target;
  logic [5:0]  flush_pointer;

  // Per-cycle decode
  logic [31:0] release_hit;
  logic [31:0] flush_hit;
  logic [31:0] has_word;
  logic [31:0] ready;
  logic [31:0] granted;
  logic [31:0] discard;
  logic [31:0] flushing;
  logic [31:0] count_far;
  logic        grant_found [8];
  logic [1:0]  grant [8];
  logic [31:0] load_time [8];
  logic        load_from_end [8];
  logic [15:0] load_entry [8];
  logic [23:0] moved_upper_next;
  logic [31:0] moved_end [32];

  function automatic logic [5:0] to_gray(input logic [5:0] value);
    return value ^ (value >> 1);
  endfunction

  // Catch a flush on the free-running clock. One that arrives while the fetch
  // clock is stopped is applied in the next cycle, when the gate has opened,
  // with the write pointer of its own cycle.
  always_ff @(posedge core_clk) begin
    gate_open <= fetch_gate_enable;
    flush_seen_qubit <= flush_qubit;
    flush_seen_pointer <= write_pointer_gray[6*flush_qubit +: 6];
    if (reset) begin
      late_flush_valid <= 1'b0;
      flush_seen <= 1'b0;
    end else begin
      late_flush_valid <= flush_valid && !gate_open;
      flush_seen <= flush_valid;
    end
  end

  assign flush_apply = (flush_valid && gate_open) || late_flush_valid;
  assign flush_target = late_flush_valid ? flush_seen_qubit : flush_qubit;
  assign flush_pointer = late_flush_valid ? flush_seen_pointer : write_pointer_gray[6*flush_qubit +: 6];

  // Decode per qubit
  always_comb begin
    for (int q = 0; q < 32; q++) begin
      logic [15:0] ahead;
      release_hit[q] = release_valid && release_qubit == 5'(q);
      flush_hit[q] = flush_apply && flush_target == 5'(q);
      head_valid[q] = head_loaded[q] && !release_hit[q] && !drop_valid[q];
      has_word[q] = to_gray(read_pointer[q]) != write_pointer_gray[6*q +: 6];
      flushing[q] = flush_running && flush_running_qubit == 5'(q);
      ready[q] = !head_valid[q] && !pending[q] && has_word[q] && !flushing[q] && !flush_hit[q] && !buffer_reset;
      discard[q] = flushing[q];
      ahead = result_count[16*q +: 16] - awaited[q];
      head_count_reached[q] = !ahead[15];
      count_far[q] = ahead[15:13] == 3'b011;
      result_wait[q] = head_valid[q] && head_branch[2*q +: 2] != 2'd0 && ahead[15];
      flush_busy[q] = flushing[q] || (late_flush_valid && flush_seen_qubit == 5'(q));
    end
  end

  // Pick one qubit of each buffer in round-robin order
  always_comb begin
    granted = '0;
    for (int b = 0; b < 8; b++) begin
      grant_found[b] = 1'b0;
      grant[b] = 2'd0;
      for (int step = 1; step <= 4; step++) begin
        logic [1:0] candidate;
        candidate = last_grant[b] + 2'(step);
        if (!grant_found[b] && ready[{3'(b), candidate}]) begin
          grant_found[b] = 1'b1;
          grant[b] = candidate;
        end
      end
      if (grant_found[b]) begin
        granted[{3'(b), grant[b]}] = 1'b1;
      end
    end
  end

  // Register the grant and the read address
  always_ff @(posedge fetch_clock) begin
    for (int b = 0; b < 8; b++) begin
      if (reset || buffer_reset) begin
        last_grant[b] <= 2'd3;
        address_valid[b] <= 1'b0;
      end else begin
        address_valid[b] <= grant_found[b];
        if (grant_found[b]) begin
          last_grant[b] <= grant[b];
        end
      end
      address_qubit[b] <= grant[b];
      address_value[b] <= {grant[b], read_pointer[{3'(b), grant[b]}][4:0]};
    end
  end

  // Drive the buffer read ports
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      buffer_read_enable[b] = address_valid[b];
      buffer_read_address[7*b +: 7] = address_value[b];
    end
  end

  // Carry each read through the macro stages
  always_ff @(posedge fetch_clock) begin
    for (int b = 0; b < 8; b++) begin
      if (reset || buffer_reset) begin
        data_valid[b] <= 1'b0;
        word_valid[b] <= 1'b0;
        load_valid[b] <= 1'b0;
      end else begin
        data_valid[b] <= address_valid[b] && !flush_hit[{3'(b), address_qubit[b]}];
        word_valid[b] <= data_valid[b] && !flush_hit[{3'(b), data_qubit[b]}];
        load_valid[b] <= word_valid[b] && !flush_hit[{3'(b), word_qubit[b]}];
      end
      data_qubit[b] <= address_qubit[b];
      word_qubit[b] <= data_qubit[b];
      load_qubit[b] <= word_qubit[b];
    end
  end

  // Register the read data
  always_ff @(posedge fetch_clock) begin
    for (int b = 0; b < 8; b++) begin
      if (data_valid[b]) begin
        word[b] <= buffer_read_data[64*b +: 64];
      end
    end
  end

  // Register the fields needed at head load
  always_ff @(posedge fetch_clock) begin
    for (int b = 0; b < 8; b++) begin
      if (word_valid[b]) begin
        load_start[b] <= word[b][63:32];
        load_slot[b] <= word[b][31:28];
        load_follow[b] <= word[b][3];
        load_results[b] <= word[b][2:0];
      end
    end
  end

  // Compute the release time and look up the slot at head load. The end of
  // the pulse in progress, E, is taken from the count of its remaining cycles,
  // so that it moves with a TIME write.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [31:0] plain_time;
      logic [31:0] end_time;
      logic [31:0] end_distance;
      logic        in_progress;
      logic [4:0]  qubit;
      qubit = {3'(b), load_qubit[b]};
      plain_time = load_start[b] - lead;
      end_time = time_now + {24'd0, pulse_remaining[qubit]};
      end_distance = end_time - plain_time;
      in_progress = pulse_remaining[qubit] != 8'd0;
      load_from_end[b] = load_follow[b] || (in_progress && !end_distance[31]);
      load_time[b] = load_from_end[b] ? end_time : plain_time;
      load_entry[b] = slot_table[16*load_slot[b] +: 16];
    end
  end

  // Move each release time taken from E with a TIME write. E in the new count
  // is the written value plus the cycles that remain after the write cycle.
  assign moved_upper_next = time_write_value[31:8] + 24'd1;

  always_comb begin
    for (int q = 0; q < 32; q++) begin
      logic [7:0] remaining_next;
      logic [8:0] low;
      remaining_next = pulse_remaining[q] - {7'd0, pulse_remaining[q] != 8'd0};
      low = {1'b0, time_write_value[7:0]} + {1'b0, remaining_next};
      moved_end[q] = {low[8] ? moved_upper_next : time_write_value[31:8], low[7:0]};
    end
  end

  // Load and clear the heads
  always_ff @(posedge fetch_clock) begin
    for (int q = 0; q < 32; q++) begin
      logic [2:0] lane;
      logic [1:0] position;
      logic       loading;
      lane = 3'(q / 4);
      position = 2'(q % 4);
      loading = load_valid[lane] && load_qubit[lane] == position;
      if (reset || buffer_reset || flush_hit[q] || release_hit[q] || drop_valid[q]) begin
        head_loaded[q] <= 1'b0;
      end else if (loading) begin
        head_loaded[q] <= 1'b1;
      end
      if (loading) begin
        head_from_end[q] <= load_from_end[lane];
        head_address[8*q +: 8] <= load_entry[lane][7:0];
        head_length[8*q +: 8] <= load_entry[lane][15:8];
      end
      if (time_write && (loading ? load_from_end[lane] : head_from_end[q])) begin
        head_release_time[32*q +: 32] <= moved_end[q];
      end else if (loading) begin
        head_release_time[32*q +: 32] <= load_time[lane];
      end
      // Take the other fields a cycle early, while the head is still empty
      if (word_valid[lane] && word_qubit[lane] == position) begin
        head_amplitude[12*q +: 12] <= word[lane][27:16];
        head_frame_change[10*q +: 10] <= word[lane][15:6];
        head_branch[2*q +: 2] <= word[lane][5:4];
      end
    end
  end

  // Add to the awaited counts
  always_ff @(posedge fetch_clock) begin
    for (int q = 0; q < 32; q++) begin
      logic [2:0] lane;
      logic [1:0] position;
      lane = 3'(q / 4);
      position = 2'(q % 4);
      if (reset) begin
        awaited[q] <= 16'd0;
      end else if ((buffer_reset && !buffer_reset_previous) || (flush_seen && flush_seen_qubit == 5'(q))) begin
        // Take the count at the start of a buffer reset, and a cycle after a flush
        // so that a result counted at the end of the flush cycle is included.
        // The fetch clock runs in that cycle whether or not the gate was open.
        awaited[q] <= result_count[16*q +: 16];
      end else if (load_valid[lane] && load_qubit[lane] == position) begin
        awaited[q] <= awaited[q] + {13'd0, load_results[lane]};
      end else if (count_far[q]) begin
        // Raise an awaited count far behind, so that the difference never wraps
        awaited[q] <= awaited[q] + 16'h2000;
      end
    end
  end

  // Track reads in flight and advance the read pointers
  always_ff @(posedge fetch_clock) begin
    for (int q = 0; q < 32; q++) begin
      logic [2:0] lane;
      logic [1:0] position;
      lane = 3'(q / 4);
      position = 2'(q % 4);
      if (reset || buffer_reset || flush_hit[q]) begin
        pending[q] <= 1'b0;
      end else if (granted[q]) begin
        pending[q] <= 1'b1;
      end else if (load_valid[lane] && load_qubit[lane] == position) begin
        pending[q] <= 1'b0;
      end
      if (reset || buffer_reset) begin
        read_pointer[q] <= 6'd0;
        read_pointer_gray[6*q +: 6] <= 6'd0;
      end else begin
        if (granted[q] || discard[q]) begin
          read_pointer[q] <= read_pointer[q] + 6'd1;
        end
        // Publish one cycle after the read, when the slot has been read
        read_pointer_gray[6*q +: 6] <= to_gray(read_pointer[q]);
      end
    end
  end

  // Discard the words that the core sees at the flush, one per cycle. One flush
  // runs at a time, which is enough because ring accesses are far apart.
  always_ff @(posedge fetch_clock) begin
    if (reset || buffer_reset) begin
      flush_running <= 1'b0;
    end else if (flush_apply) begin
      flush_running <= to_gray(read_pointer[flush_target] + 6'(discard[flush_target])) != flush_pointer;
    end else if (flush_running) begin
      flush_running <= to_gray(read_pointer[flush_running_qubit] + 6'd1) != flush_stop;
    end
    if (flush_apply) begin
      flush_running_qubit <= flush_target;
      flush_stop <= flush_pointer;
    end
  end

  // Remember the flush and the buffer reset of the previous cycle
  always_ff @(posedge fetch_clock) begin
    buffer_reset_previous <= buffer_reset;
    if (reset) begin
      last_flush_valid <= 1'b0;
    end else begin
      last_flush_valid <= flush_apply;
    end
    last_flush_qubit <= flush_target;
  end

  // Count the cycles of each qubit's pulse in progress
  always_ff @(posedge fetch_clock) begin
    for (int q = 0; q < 32; q++) begin
      // A flush in the release cycle comes after the release and ends its pulse
      logic flushed_at_release;
      flushed_at_release = last_flush_valid && last_flush_qubit == 5'(q);

      // The count is loaded in T1+3 with D-4, so it is zero from cycle T1+D on
      // and E is T plus the count from T1+4 on
      if (reset || flush_hit[q]) begin
        pulse_remaining[q] <= 8'd0;
      end else if (release_hit[q] && !flushed_at_release) begin
        pulse_remaining[q] <= release_length > 8'd3 ? release_length - 8'd3 : 8'd0;
      end else if (pulse_remaining[q] != 8'd0) begin
        pulse_remaining[q] <= pulse_remaining[q] - 8'd1;
      end
    end
  end

  // Keep the fetch clock running while any of this has work
  always_comb begin
    fetch_gate_enable = reset || buffer_reset_request || buffer_reset || flush_valid || flush_seen || arbiter_active;
    for (int q = 0; q < 32; q++) begin
      if (head_loaded[q] || has_word[q] || pending[q] || count_far[q]) begin
        fetch_gate_enable = 1'b1;
      end
    end
  end

endmodule
