// Deadline arbiter

module deadline_arbiter #(
  parameter int ENGINES = 3
) (
  input  logic                clock,
  input  logic                reset,
  input  logic                buffer_reset,
  input  logic [31:0]         time_now,
  input  logic                run,
  input  logic [31:0]         qubit_enable,
  input  logic [31:0]         drive_map,
  input  logic [31:0]         latest_result,
  input  logic [31:0]         head_valid,
  input  logic [32*32-1:0]    head_release_time,
  input  logic [32*2-1:0]     head_branch,
  input  logic [31:0]         head_count_reached,
  input  logic [32*8-1:0]     head_address,
  input  logic [32*8-1:0]     head_length,
  input  logic [32*12-1:0]    head_amplitude,
  input  logic [32*10-1:0]    head_frame_change,
  output logic [31:0]         drop_valid,
  output logic                release_valid,
  output logic [4:0]          release_qubit,
  output logic [1:0]          release_engine,
  output logic [7:0]          release_address,
  output logic [7:0]          release_length,
  output logic [11:0]         release_amplitude,
  output logic [9:0]          release_frame_change,
  output logic                release_line,
  output logic [ENGINES-1:0]  engine_offer,
  output logic                pipeline_empty,
  output logic                arbiter_active
);

  // Stage 1 state
  logic [31:0] stage1_eligible;
  logic [5:0]  stage1_order [8];

  // Stage 2 state, two earliest of each group of eight
  logic        stage2_first_valid [4];
  logic [2:0]  stage2_first_index [4];
  logic [31:0] stage2_first_time [4];
  logic        stage2_second_valid [4];
  logic [2:0]  stage2_second_index [4];
  logic [31:0] stage2_second_time [4];

  // Release register and engine state
  logic [31:0] released;
  logic [7:0]  engine_remaining [ENGINES];

  // Stage 1 combinational
  logic [31:0] eligible;
  logic [31:0] drop;
  logic [5:0]  order [8];

  // Stage 2 combinational
  logic [31:0] stage2_candidate;
  logic [3:0]  quad_first [8];
  logic [3:0]  quad_second [8];
  logic        quad_first_valid [8];
  logic        quad_second_valid [8];
  logic [1:0]  quad_first_index [8];
  logic [1:0]  quad_second_index [8];
  logic [31:0] quad_first_time [8];
  logic [31:0] quad_second_time [8];
  logic        group_first_valid [4];
  logic [2:0]  group_first_index [4];
  logic [31:0] group_first_time [4];
  logic        group_second_valid [4];
  logic [2:0]  group_second_index [4];
  logic [31:0] group_second_time [4];

  // Stage 3 combinational
  logic        candidate_valid [4];
  logic [2:0]  candidate_index [4];
  logic [3:0]  use_second;
  logic        cross_order [4][4][2][2];
  logic [3:0]  group_win;
  logic [38:0] head_fields [32];
  logic [38:0] candidate_fields [4];
  logic [38:0] winner_fields;
  logic        any_candidate;
  logic [ENGINES-1:0] engine_free;
  logic [ENGINES-1:0] lowest_free;
  logic [1:0]  free_engine;
  logic        release_now;
  logic [4:0]  winner_qubit;
  logic [7:0]  winner_address;
  logic [7:0]  winner_length;
  logic [11:0] winner_amplitude;
  logic [9:0]  winner_frame_change;
  logic        winner_line;

  // Order two times, wrap-safe
  function automatic logic at_or_before(input logic [31:0] a, input logic [31:0] b);
    return !(b[31] ^ a[31] ^ below(b[30:0], a[30:0]));
  endfunction

  // Compare the low bits as a tree, which is shallower than the borrow chain
  // of a subtraction
  function automatic logic below(input logic [30:0] x, input logic [30:0] y);
    logic [31:0] less;
    logic [31:0] same;
    less = {1'b0, ~x & y};
    same = {1'b1, ~(x ^ y)};
    for (int span = 1; span < 32; span = span * 2) begin
      for (int i = 0; i < 32; i = i + 2 * span) begin
        less[i] = less[i + span] | (same[i + span] & less[i]);
        same[i] = same[i + span] & same[i];
      end
    end
    return less[0];
  endfunction

  // Find the eligible heads and the drops
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      logic        due;
      logic [1:0]  branch;
      logic        condition;
      logic        ready;
      due = at_or_before(head_release_time[32*i +: 32], time_now);
      branch = head_branch[2*i +: 2];
      condition = (branch == 2'd3) || (branch == 2'd1 && latest_result[i]) || (branch == 2'd2 && !latest_result[i]);
      ready = (branch == 2'd0) || (head_count_reached[i] && condition);
      eligible[i] = head_valid[i] && qubit_enable[i] && run && !buffer_reset && due && ready;
      // Leave a head that was eligible in the cycle before, which the pipeline holds
      drop[i] = head_valid[i] && qubit_enable[i] && run && !buffer_reset && due && head_count_reached[i] && !condition && branch != 2'd0
                && !stage1_eligible[i];
    end
  end

  // Order each pair of heads within a quad
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [31:0] t0;
      logic [31:0] t1;
      logic [31:0] t2;
      logic [31:0] t3;
      t0 = head_release_time[32*(4*k) +: 32];
      t1 = head_release_time[32*(4*k+1) +: 32];
      t2 = head_release_time[32*(4*k+2) +: 32];
      t3 = head_release_time[32*(4*k+3) +: 32];
      order[k][0] = at_or_before(t0, t1);
      order[k][1] = at_or_before(t0, t2);
      order[k][2] = at_or_before(t0, t3);
      order[k][3] = at_or_before(t1, t2);
      order[k][4] = at_or_before(t1, t3);
      order[k][5] = at_or_before(t2, t3);
    end
  end

  // Register the flags and the pair orders
  always_ff @(posedge clock) begin
    if (reset || buffer_reset) begin
      stage1_eligible <= '0;
    end else begin
      stage1_eligible <= eligible;
    end
  end

  always_ff @(posedge clock) begin
    for (int k = 0; k < 8; k++) begin
      stage1_order[k] <= order[k];
    end
  end

  // Leave out the head in the release register
  assign stage2_candidate = stage1_eligible & ~released;

  // Rank each quad from its registered pair orders
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [3:0] present;
      logic [3:0] precedes [4];
      logic [2:0] ahead;
      present = stage2_candidate[4*k +: 4];
      // precedes[i][j]: head j is eligible and ordered before head i
      precedes[0][0] = 1'b0;
      precedes[0][1] = present[1] && !stage1_order[k][0];
      precedes[0][2] = present[2] && !stage1_order[k][1];
      precedes[0][3] = present[3] && !stage1_order[k][2];
      precedes[1][0] = present[0] && stage1_order[k][0];
      precedes[1][1] = 1'b0;
      precedes[1][2] = present[2] && !stage1_order[k][3];
      precedes[1][3] = present[3] && !stage1_order[k][4];
      precedes[2][0] = present[0] && stage1_order[k][1];
      precedes[2][1] = present[1] && stage1_order[k][3];
      precedes[2][2] = 1'b0;
      precedes[2][3] = present[3] && !stage1_order[k][5];
      precedes[3][0] = present[0] && stage1_order[k][2];
      precedes[3][1] = present[1] && stage1_order[k][4];
      precedes[3][2] = present[2] && stage1_order[k][5];
      precedes[3][3] = 1'b0;
      for (int i = 0; i < 4; i++) begin
        ahead = 3'd0;
        for (int j = 0; j < 4; j++) begin
          ahead = ahead + {2'd0, precedes[i][j]};
        end
        quad_first[k][i] = present[i] && ahead == 3'd0;
        quad_second[k][i] = present[i] && ahead == 3'd1;
      end
    end
  end

  // Select the first and second of each quad
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      quad_first_valid[k] = |quad_first[k];
      quad_second_valid[k] = |quad_second[k];
      quad_first_index[k] = 2'd0;
      quad_second_index[k] = 2'd0;
      quad_first_time[k] = 32'd0;
      quad_second_time[k] = 32'd0;
      for (int i = 0; i < 4; i++) begin
        quad_first_index[k] = quad_first_index[k] | ({2{quad_first[k][i]}} & 2'(i));
        quad_second_index[k] = quad_second_index[k] | ({2{quad_second[k][i]}} & 2'(i));
        quad_first_time[k] = quad_first_time[k] | ({32{quad_first[k][i]}} & head_release_time[32*(4*k+i) +: 32]);
        quad_second_time[k] = quad_second_time[k] | ({32{quad_second[k][i]}} & head_release_time[32*(4*k+i) +: 32]);
      end
    end
  end

  // Merge the two quads of each group, ties to the lower quad
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      logic a1_valid;
      logic a2_valid;
      logic b1_valid;
      logic b2_valid;
      logic a1_first;
      logic a2_second;
      logic a1_second;
      a1_valid = quad_first_valid[2*g];
      a2_valid = quad_second_valid[2*g];
      b1_valid = quad_first_valid[2*g+1];
      b2_valid = quad_second_valid[2*g+1];
      a1_first = a1_valid && (!b1_valid || at_or_before(quad_first_time[2*g], quad_first_time[2*g+1]));
      a2_second = a2_valid && (!b1_valid || at_or_before(quad_second_time[2*g], quad_first_time[2*g+1]));
      a1_second = a1_valid && (!b2_valid || at_or_before(quad_first_time[2*g], quad_second_time[2*g+1]));

      group_first_valid[g] = a1_valid || b1_valid;
      if (a1_first) begin
        group_first_index[g] = {1'b0, quad_first_index[2*g]};
        group_first_time[g] = quad_first_time[2*g];
      end else begin
        group_first_index[g] = {1'b1, quad_first_index[2*g+1]};
        group_first_time[g] = quad_first_time[2*g+1];
      end

      if (a1_first) begin
        group_second_valid[g] = a2_valid || b1_valid;
        if (a2_second) begin
          group_second_index[g] = {1'b0, quad_second_index[2*g]};
          group_second_time[g] = quad_second_time[2*g];
        end else begin
          group_second_index[g] = {1'b1, quad_first_index[2*g+1]};
          group_second_time[g] = quad_first_time[2*g+1];
        end
      end else begin
        group_second_valid[g] = a1_valid || b2_valid;
        if (a1_second) begin
          group_second_index[g] = {1'b0, quad_first_index[2*g]};
          group_second_time[g] = quad_first_time[2*g];
        end else begin
          group_second_index[g] = {1'b1, quad_second_index[2*g+1]};
          group_second_time[g] = quad_second_time[2*g+1];
        end
      end
    end
  end

  // Register the two earliest of each group
  always_ff @(posedge clock) begin
    for (int g = 0; g < 4; g++) begin
      if (reset || buffer_reset) begin
        stage2_first_valid[g] <= 1'b0;
        stage2_second_valid[g] <= 1'b0;
      end else begin
        stage2_first_valid[g] <= group_first_valid[g];
        stage2_second_valid[g] <= group_second_valid[g];
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int g = 0; g < 4; g++) begin
      stage2_first_index[g] <= group_first_index[g];
      stage2_first_time[g] <= group_first_time[g];
      stage2_second_index[g] <= group_second_index[g];
      stage2_second_time[g] <= group_second_time[g];
    end
  end

  // Gather the fields of both candidates of each group ahead of the pick
  always_comb begin
    for (int q = 0; q < 32; q++) begin
      head_fields[q] = {head_address[8*q +: 8], head_length[8*q +: 8], head_amplitude[12*q +: 12], head_frame_change[10*q +: 10], drive_map[q]};
    end
  end

  // Fall back to the second of a group whose first was just released
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      use_second[g] = release_valid && release_qubit == {2'(g), stage2_first_index[g]};
      if (use_second[g]) begin
        candidate_valid[g] = stage2_second_valid[g];
        candidate_index[g] = stage2_second_index[g];
        candidate_fields[g] = head_fields[{2'(g), stage2_second_index[g]}];
      end else begin
        candidate_valid[g] = stage2_first_valid[g];
        candidate_index[g] = stage2_first_index[g];
        candidate_fields[g] = head_fields[{2'(g), stage2_first_index[g]}];
      end
    end
  end

  // Order every pair of candidates from different groups, before the fallback is known
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      for (int h = 0; h < 4; h++) begin
        for (int s = 0; s < 2; s++) begin
          for (int t = 0; t < 2; t++) begin
            logic [31:0] time_g;
            logic [31:0] time_h;
            time_g = s == 0 ? stage2_first_time[g] : stage2_second_time[g];
            time_h = t == 0 ? stage2_first_time[h] : stage2_second_time[h];
            cross_order[g][h][s][t] = g < h && at_or_before(time_g, time_h);
          end
        end
      end
    end
  end

  // Pick the earliest group, ties to the lower group
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_win[g] = candidate_valid[g];
      for (int h = 0; h < 4; h++) begin
        if (h < g) begin
          if (candidate_valid[h] && cross_order[h][g][use_second[h]][use_second[g]]) begin
            group_win[g] = 1'b0;
          end
        end else if (h > g) begin
          if (candidate_valid[h] && !cross_order[g][h][use_second[g]][use_second[h]]) begin
            group_win[g] = 1'b0;
          end
        end
      end
    end
  end

  assign any_candidate = candidate_valid[0] || candidate_valid[1] || candidate_valid[2] || candidate_valid[3];

  // Take the lowest-numbered free engine
  always_comb begin
    lowest_free = '0;
    free_engine = 2'd0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      engine_free[e] = engine_remaining[e] == 8'd0;
      if (engine_free[e]) begin
        lowest_free = '0;
        lowest_free[e] = 1'b1;
        free_engine = 2'(e);
      end
    end
  end

  // Release the winner even when its head was flushed since stage 1, because a
  // flush of a head in the pipeline comes after its release. No drop takes one.
  assign release_now = any_candidate && (|engine_free);

  // Offer the lowest free engine to the gate enables
  // The offer leaves out the winner's compare, which is the longest path of
  // stage 3, so a gate may open for a cycle in which nothing is released.
  assign engine_offer = any_candidate ? lowest_free : '0;

  // Take the winner's fields
  always_comb begin
    winner_qubit = 5'd0;
    winner_fields = '0;
    for (int g = 0; g < 4; g++) begin
      if (group_win[g]) begin
        winner_qubit = winner_qubit | {2'(g), candidate_index[g]};
        winner_fields = winner_fields | candidate_fields[g];
      end
    end
  end

  assign {winner_address, winner_length, winner_amplitude, winner_frame_change, winner_line} = winner_fields;

  // Load the release register
  always_ff @(posedge clock) begin
    if (reset) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= release_now;
    end
  end

  always_ff @(posedge clock) begin
    release_qubit <= winner_qubit;
    release_engine <= free_engine;
    release_address <= winner_address;
    release_length <= winner_length;
    release_amplitude <= winner_amplitude;
    release_frame_change <= winner_frame_change;
    release_line <= winner_line;
  end

  // Keep the released qubit one-hot as well, which shortens the stage 2 mask
  always_ff @(posedge clock) begin
    for (int i = 0; i < 32; i++) begin
      if (reset) begin
        released[i] <= 1'b0;
      end else begin
        released[i] <= release_now && winner_qubit == 5'(i);
      end
    end
  end

  // Register the drops, leaving out a head released in the same cycle
  always_ff @(posedge clock) begin
    for (int i = 0; i < 32; i++) begin
      if (reset) begin
        drop_valid[i] <= 1'b0;
      end else begin
        drop_valid[i] <= drop[i] && !(release_now && winner_qubit == 5'(i));
      end
    end
  end

  // Count the remaining reads of each engine
  always_ff @(posedge clock) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (reset) begin
        engine_remaining[e] <= 8'd0;
      end else if (release_now && lowest_free[e]) begin
        engine_remaining[e] <= winner_length;
      end else if (engine_remaining[e] != 8'd0) begin
        engine_remaining[e] <= engine_remaining[e] - 8'd1;
      end
    end
  end

  // Report activity
  always_comb begin
    pipeline_empty = stage1_eligible == 32'd0 && !release_valid;
    for (int g = 0; g < 4; g++) begin
      if (stage2_first_valid[g]) begin
        pipeline_empty = 1'b0;
      end
    end
    arbiter_active = !pipeline_empty;
    for (int e = 0; e < ENGINES; e++) begin
      if (engine_remaining[e] != 8'd0) begin
        arbiter_active = 1'b1;
      end
    end
  end

endmodule
