// Reset and access bench
`timescale 1ns/1ps

module reset_access_bench;

  localparam string BENCH = "reset_access_bench";
  localparam int ANSWER_LIMIT = 100;
  localparam real MID_CYCLE = 4.5;
  localparam real EDGE_CLEARANCE = 0.05;

  // Core resets around ring edge e1
  localparam int FIRST_EDGE_LEAD = 16;
  localparam real LONG_RESET = 140.0;
  localparam real STALE_RESET = 5.0;

  // Register values
  localparam bit [31:0] LEAD_RESET = 32'd12;
  localparam bit [31:0] LEAD_BEFORE = 32'h0000_0055;
  localparam bit [31:0] TIME_WRITTEN = 32'h4000_0000;
  localparam bit [31:0] ENABLE_KEPT = 32'h0000_0101;

  `include "slice_harness.svh"

  typedef bit [7:0] frame_t[8];

  // Rise of core_rst_n ahead of e1, in ns
  real rise_before[4] = '{3.9, 2.9, 1.9, 0.8};
  real short_rise_before[2] = '{3.9, 0.8};
  int  short_reset_cycles[4] = '{2, 5, 9, 13};

  // Start of the 5 ns core reset after the edge that takes the last byte, in ns
  real stale_offset[5] = '{-2.5, 0.5, 3.0, 5.5, 8.0};

  // Verdicts after a short delay
  // The harness's checks go on after fail() until the next delay, so a
  // verdict here waits 1 ps to leave a failure of theirs as the only one.
  task automatic stop(string reason);
    #0.001;
    fail(reason);
    @(posedge core_clk);
  endtask

  task automatic finish(string text);
    #0.001;
    pass(text);
    @(posedge core_clk);
  endtask

  // Bytes on ring_out
  // Each byte is kept with its ring cycle. A frame begins where ring_out_frame
  // rises and after every eight bytes of a run.
  bit [7:0] out_bytes[$];
  int       out_cycles[$];
  int       out_frame_first[$];
  int       out_run = 0;
  real      last_ring_edge = 0.0;

  always @(posedge ring_clk) last_ring_edge = $realtime;

  always @(negedge ring_clk) begin
    if (ring_out_frame === 1'b1) begin
      if (out_run % 8 == 0) out_frame_first.push_back(out_bytes.size());
      out_bytes.push_back(ring_out_data);
      out_cycles.push_back(ring_cycle);
      out_run++;
    end
    else begin
      out_run = 0;
    end
  end

  // Count the bytes on ring_out in a range of ring cycles
  function automatic int bytes_between(int first_cycle, int last_cycle);
    int count = 0;
    foreach (out_cycles[i])
      if (out_cycles[i] >= first_cycle && out_cycles[i] <= last_cycle) count++;
    return count;
  endfunction

  // List the response frames that begin after a ring cycle
  function automatic void responses_after(int after_cycle, ref int found[$]);
    found.delete();
    foreach (out_frame_first[f]) begin
      int first = out_frame_first[f];
      if (out_cycles[first] > after_cycle && out_bytes[first][7:6] == 2'd3) found.push_back(first);
    end
  endfunction

  // Wait for the first whole response frame after a ring cycle
  task automatic await_response(int after_cycle, output bit found, output frame_t frame);
    int listed[$];
    found = 0;
    while (!found && ring_cycle <= after_cycle + ANSWER_LIMIT) begin
      responses_after(after_cycle, listed);
      if (listed.size() != 0 && out_bytes.size() >= listed[0] + 8) begin
        found = 1;
        for (int i = 0; i < 8; i++) frame[i] = out_bytes[listed[0] + i];
      end
      else begin
        wait_ring(1);
      end
    end
    wait_ring(2);
  endtask

  // Check a write response and return its status
  // The response to a write carries the written data whatever its status.
  function automatic string write_response_error(frame_t frame, bit [15:0] address, bit [31:0] data,
                                                 output bit [1:0] status);
    status = frame[7][1:0];
    if (frame[0] !== 8'hC0 || {frame[2], frame[1]} !== address)
      return $sformatf("response %h %h %h, expected c0 for %h", frame[0], frame[2], frame[1], address);
    if ({frame[6], frame[5], frame[4], frame[3]} !== data)
      return $sformatf("response carries %h, expected the written %h", {frame[6], frame[5], frame[4], frame[3]},
                       data);
    if (frame[7][7:2] !== 6'd0) return $sformatf("status byte %h", frame[7]);
    return "";
  endfunction

  // Build a request frame for hop 0
  function automatic frame_t request_frame(bit write, bit [15:0] address, bit [31:0] data);
    return '{write ? 8'h40 : 8'h80, address[7:0], address[15:8], data[7:0], data[15:8], data[23:16],
             data[31:24], 8'h00};
  endfunction

  // Drive bytes on ring_in from a given ring cycle on, then a gap
  task automatic drive_bytes(int first_cycle, bit [7:0] bytes[$]);
    if (ring_cycle >= first_cycle) stop($sformatf("frame for ring cycle %0d asked in cycle %0d", first_cycle,
                                                  ring_cycle));
    foreach (bytes[i]) begin
      while (ring_cycle < first_cycle + i) @(posedge ring_clk);
      #0.2;
      ring_in_frame = 1;
      ring_in_data = bytes[i];
    end
    while (ring_cycle < first_cycle + bytes.size()) @(posedge ring_clk);
    #0.2;
    ring_in_frame = 0;
    ring_in_data = 0;
  endtask

  task automatic drive_frame(int first_cycle, frame_t frame);
    bit [7:0] bytes[$];
    foreach (frame[i]) bytes.push_back(frame[i]);
    drive_bytes(first_cycle, bytes);
  endtask

  // Pulse ring_rst_n from the middle of one ring cycle to the middle of another
  task automatic ring_reset_between(int fall_cycle, int rise_cycle);
    if (ring_cycle >= fall_cycle) stop($sformatf("ring reset for cycle %0d asked in cycle %0d", fall_cycle,
                                                 ring_cycle));
    while (ring_cycle < fall_cycle) @(posedge ring_clk);
    #(MID_CYCLE);
    ring_rst_n = 0;
    while (ring_cycle < rise_cycle) @(posedge ring_clk);
    #(MID_CYCLE);
    ring_rst_n = 1;
  endtask

  // Clear a hung node with a ring reset
  task automatic recover_ring();
    wait_ring(1);
    ring_rst_n = 0;
    wait_ring(2);
    ring_rst_n = 1;
    wait_ring(10);
    note("ring reset to clear the node");
  endtask

  // Phase of a time after a rising core edge
  function automatic real core_phase(real at);
    real since = at - last_core_edge;
    return since - CORE_PERIOD * $floor(since / CORE_PERIOD);
  endfunction

  // Check a time against every core edge and the rising ring edges
  function automatic bit near_clock_edge(real at);
    real core_since = core_phase(at);
    real ring_since = at - last_ring_edge;
    while (core_since >= CORE_PERIOD / 2.0) core_since = core_since - CORE_PERIOD / 2.0;
    ring_since = ring_since - RING_PERIOD * $floor(ring_since / RING_PERIOD);
    return core_since < EDGE_CLEARANCE || core_since > CORE_PERIOD / 2.0 - EDGE_CLEARANCE
           || ring_since < EDGE_CLEARANCE || ring_since > RING_PERIOD - EDGE_CLEARANCE;
  endfunction

  // Move a reset pulse by 0.04 ns steps until both its edges are clear
  function automatic real clear_pulse(real fall, real width);
    real placed = fall;
    int step = 0;
    while (near_clock_edge(placed) || near_clock_edge(placed + width)) begin
      step++;
      if (step > 20) return fall;
      placed = fall + 0.04 * (step % 2 == 1 ? (step + 1) / 2 : -(step / 2));
    end
    return placed;
  endfunction

  // Place ring edge e1 so that a rise d ns ahead of it is mid low phase
  // The harness keeps the ring edges 0.64 ns after a rising core edge, so the
  // low phase before one edge is stretched once, which moves every later edge.
  task automatic place_first_edge(real ahead, output int first_cycle, output real first_time);
    real next_edge;
    real stretch;
    @(posedge ring_clk);
    next_edge = $realtime + RING_PERIOD;
    stretch = 0.75 * CORE_PERIOD - core_phase(next_edge + FIRST_EDGE_LEAD * RING_PERIOD - ahead);
    stretch = stretch - CORE_PERIOD * $floor(stretch / CORE_PERIOD);
    ring_stretch = stretch;
    @(posedge ring_clk);
    first_cycle = ring_cycle + FIRST_EDGE_LEAD;
    first_time = $realtime + FIRST_EDGE_LEAD * RING_PERIOD;
  endtask

  // Hold core_rst_n low up to d ns before e1 beside one write request
  // The request's first byte is in the cycle that starts five ring periods
  // before e1, so its last byte is in the cycle that e3 starts and is taken
  // at e4, the edge at which the node's core-in-reset flag falls.
  task automatic reset_before_first_edge(bit [15:0] address, bit [31:0] data, real width, real ahead,
                                         output int first_cycle, output int rise_core_cycle,
                                         output int taken_core_cycle);
    real first_time;
    place_first_edge(ahead, first_cycle, first_time);
    fork
      begin
        #(first_time - ahead - width - $realtime);
        core_rst_n = 0;
        #(first_time - ahead - $realtime);
        core_rst_n = 1;
        rise_core_cycle = core_cycle;
      end
      drive_frame(first_cycle - 5, request_frame(1, address, data));
    join
    taken_core_cycle = core_cycle;
    note($sformatf("core_rst_n low %0.1f ns, rose %0.1f ns before e1 (ring cycle %0d), %0.2f ns after a rising %s",
                   width, ahead, first_cycle, core_phase(first_time - ahead), "core edge"));
  endtask

  // Case core_reset_access, a LEAD write taken as the node sees a core reset end
  // The node's flag falls at e4, so it hands the write over in the cycle that
  // e4 starts and raises the request at e5, after the flag has fallen. Such a
  // request is performed, so the answer must be status 0 with LEAD written.
  // The bound of 100 ring cycles is this bench's own.
  task automatic case_core_reset_access();
    string outcomes = "";
    int failures = 0;
    foreach (rise_before[i]) begin
      bit [31:0] written = 32'h0000_1200 + 32'(i);
      bit [31:0] lead;
      bit [1:0] status;
      bit found;
      frame_t frame;
      int first_cycle;
      int rise_cycle;
      int taken_cycle;
      string outcome;
      string error;

      // Send the write across the reset
      ring_write(ADDR_LEAD, LEAD_BEFORE);
      wait_ring(2);
      reset_before_first_edge(ADDR_LEAD, written, LONG_RESET, rise_before[i], first_cycle, rise_cycle, taken_cycle);
      await_response(first_cycle + 2, found, frame);

      // Judge the response and LEAD
      if (!found) begin
        outcome = $sformatf("no response in %0d ring cycles", ANSWER_LIMIT);
        failures++;
        recover_ring();
      end
      else begin
        error = write_response_error(frame, ADDR_LEAD, written, status);
        if (error == "" && status != 0) error = $sformatf("status %0d, expected 0", status);
        if (error == "") begin
          ring_read(ADDR_LEAD, lead);
          if (lead !== written)
            error = $sformatf("status 0 but LEAD reads %h, not the written %h", lead, written);
        end
        if (error != "") failures++;
        outcome = error != "" ? error : "status 0, LEAD written";
      end
      outcomes = {outcomes, i == 0 ? "" : "; ", $sformatf("%0.1f ns: %s", rise_before[i], outcome)};
      note($sformatf("rise %0.1f ns before e1: %s", rise_before[i], outcome));
    end
    if (failures != 0)
      stop({"expected a response with status 0 and LEAD written, seen ", outcomes});
    finish({"every LEAD write taken at e4 answered: ", outcomes});
  endtask

  // Case core_reset_write, a TIME write taken as the flag of a short core reset falls
  // The request rises after the flag has fallen, so the write must be
  // performed. A written value is held in the cycle after the write, so a read
  // bounds the write cycle between e4 and the read. The core cycle of the
  // access is open, so only this window is judged.
  task automatic case_core_reset_write();
    string outcomes = "";
    int failures = 0;
    int trial = 0;
    foreach (short_reset_cycles[l]) begin
      foreach (short_rise_before[d]) begin
        bit [31:0] written = TIME_WRITTEN + 32'(trial) * 32'h0010_0000;
        bit [31:0] now;
        bit [1:0] status;
        bit found;
        frame_t frame;
        int first_cycle;
        int rise_cycle;
        int taken_cycle;
        int read_until;
        string outcome;
        string error;
        string name = $sformatf("%0d cycles, %0.1f ns", short_reset_cycles[l], short_rise_before[d]);

        // Send the write across the reset
        wait_ring(2);
        reset_before_first_edge(ADDR_TIME, written, short_reset_cycles[l] * CORE_PERIOD, short_rise_before[d],
                                first_cycle, rise_cycle, taken_cycle);
        await_response(first_cycle + 2, found, frame);

        // Judge the response and T
        if (!found) begin
          outcome = $sformatf("no response in %0d ring cycles", ANSWER_LIMIT);
          failures++;
          recover_ring();
        end
        else begin
          error = write_response_error(frame, ADDR_TIME, written, status);
          if (error == "" && status != 0) error = $sformatf("status %0d, expected 0", status);
          if (error == "") begin
            ring_read(ADDR_TIME, now);
            read_until = core_cycle;
            if (!(now - written <= 32'(read_until - taken_cycle)))
              error = $sformatf("status 0 but TIME reads %h, expected %h plus up to %0d", now, written,
                                read_until - taken_cycle);
          end
          if (error != "") failures++;
          outcome = error != "" ? error : $sformatf("status 0, TIME loaded (%h)", now);
        end
        outcomes = {outcomes, trial == 0 ? "" : "; ", name, ": ", outcome};
        note($sformatf("%s: %s", name, outcome));
        trial++;
      end
    end
    if (failures != 0)
      stop({"expected a response with status 0 and TIME loaded, seen ", outcomes});
    finish({"every TIME write taken as the flag fell answered: ", outcomes});
  endtask

  // Case core_reset_stale, a 5 ns core reset just after the node takes a LEAD write
  // The flag rises at the second ring edge after the fall, no later than one
  // edge after the node raises its request and before an acknowledge can
  // cross back, so the access is pending then and must end with status 1.
  // An access handed over before the node saw the reset is not performed, so
  // LEAD keeps its reset value.
  task automatic case_core_reset_stale();
    string outcomes = "";
    int failures = 0;
    foreach (stale_offset[i]) begin
      bit [31:0] written = 32'h0000_3400 + 32'(i);
      bit [31:0] lead;
      bit [1:0] status;
      bit found;
      frame_t frame;
      int first_cycle;
      real taken_time;
      real fall;
      string outcome;
      string error;

      // Send the write and pulse the reset near its last byte
      ring_write(ADDR_LEAD, LEAD_BEFORE);
      wait_ring(2);
      first_cycle = ring_cycle + 2;
      taken_time = last_ring_edge + (first_cycle + 8 - ring_cycle) * RING_PERIOD;
      fall = clear_pulse(taken_time + stale_offset[i], STALE_RESET);
      fork
        begin
          #(fall - $realtime);
          core_rst_n = 0;
          #(STALE_RESET);
          core_rst_n = 1;
        end
        drive_frame(first_cycle, request_frame(1, ADDR_LEAD, written));
      join
      await_response(first_cycle + 7, found, frame);

      // Judge the response and LEAD
      if (!found) begin
        outcome = $sformatf("no response in %0d ring cycles", ANSWER_LIMIT);
        failures++;
        recover_ring();
      end
      else begin
        error = write_response_error(frame, ADDR_LEAD, written, status);
        if (error == "") begin
          wait_ring(8);
          ring_read(ADDR_LEAD, lead);
          if (status != 1 || lead !== LEAD_RESET)
            error = $sformatf("status %0d, LEAD %h", status, lead);
        end
        if (error != "") failures++;
        outcome = error != "" ? error : "status 1, LEAD 12";
      end
      outcomes = {outcomes, i == 0 ? "" : "; ", $sformatf("%0.2f ns: %s", fall - taken_time, outcome)};
      note($sformatf("reset %0.2f ns after the edge that took the last byte: %s", fall - taken_time, outcome));
    end
    if (failures != 0)
      stop({"expected status 1 and LEAD at its reset value 12 for every request raised before the flag, seen ",
            outcomes});
    finish({"every write raised before the flag answered with status 1 and not performed: ", outcomes});
  endtask

  // Send one DRIVE_MAP write from ring cycle r + 2 and judge its answer
  // The node is released by the second ring edge after the rise, so cycle
  // r + 2 is its first cycle out of reset and the frame is not under way.
  task automatic judge_after_ring_reset(int rise_cycle, bit [31:0] written, int other_after, string name,
                                        ref int failures, ref string outcomes);
    bit [31:0] map;
    bit [1:0] status;
    bit found;
    frame_t frame;
    int listed[$];
    string outcome;
    string error = "";

    await_response(rise_cycle + 9, found, frame);
    if (!found) begin
      outcome = $sformatf("no response in %0d ring cycles, %0d bytes forwarded", ANSWER_LIMIT,
                          bytes_between(rise_cycle + 3, rise_cycle + 10));
      ring_read(ADDR_DRIVE_MAP, map);
      outcome = {outcome, $sformatf(", DRIVE_MAP %h", map)};
      failures++;
    end
    else begin
      error = write_response_error(frame, ADDR_DRIVE_MAP, written, status);
      if (error == "" && status != 0) error = $sformatf("status %0d, expected 0", status);
      responses_after(other_after, listed);
      if (error == "" && listed.size() != 1) error = $sformatf("%0d responses, expected one", listed.size());
      if (error == "") begin
        ring_read(ADDR_DRIVE_MAP, map);
        if (map !== written) error = $sformatf("DRIVE_MAP reads %h, expected %h", map, written);
      end
      if (error != "") failures++;
      outcome = error != "" ? error : "status 0, DRIVE_MAP written";
    end
    outcomes = {outcomes, outcomes == "" ? "" : "; ", name, ": ", outcome};
    note($sformatf("%s: %s", name, outcome));
  endtask

  // Case ring_reset_access, a DRIVE_MAP write in the first cycle after a ring reset
  task automatic case_ring_reset_access();
    string outcomes = "";
    int failures = 0;
    for (int length = 1; length <= 3; length++) begin
      bit [31:0] written = 32'h0000_0F00 + 32'(length);
      int rise_cycle;

      ring_write(ADDR_DRIVE_MAP, 32'h0000_00A0 + 32'(length));
      wait_ring(2);
      rise_cycle = ring_cycle + 5;
      fork
        ring_reset_between(rise_cycle - length, rise_cycle);
        drive_frame(rise_cycle + 2, request_frame(1, ADDR_DRIVE_MAP, written));
      join
      judge_after_ring_reset(rise_cycle, written, rise_cycle, $sformatf("reset of %0d ring cycle(s)", length),
                             failures, outcomes);
    end
    if (failures != 0) stop({"expected status 0 and DRIVE_MAP written, seen ", outcomes});
    finish({"a write from the first cycle after each ring reset answered: ", outcomes});
  endtask

  // Case ring_reset_midaccess, a ring reset during a LEAD write, then a DRIVE_MAP write
  // With the reset inside the LEAD frame the node never has the whole request,
  // so LEAD keeps its value. With the reset after the request is raised, the
  // core may finish it, so LEAD is not judged.
  task automatic case_ring_reset_midaccess();
    string outcomes = "";
    int failures = 0;
    for (int after_frame = 0; after_frame <= 1; after_frame++) begin
      for (int length = 1; length <= 3; length++) begin
        bit [31:0] written = 32'h0000_0E00 + 32'(4 * after_frame + length);
        bit [31:0] lead;
        int first_cycle;
        int rise_cycle;
        int errors_before = failures;
        string name;

        // Send the LEAD write, the ring reset and the DRIVE_MAP write
        ring_write(ADDR_LEAD, LEAD_BEFORE);
        ring_write(ADDR_DRIVE_MAP, 32'h0000_00B0 + 32'(length));
        wait_ring(2);
        first_cycle = ring_cycle + 3;
        rise_cycle = after_frame ? first_cycle + 9 + length : first_cycle + 7;
        name = after_frame ? $sformatf("reset of %0d cycle(s) after the raised request", length)
                           : $sformatf("reset of %0d cycle(s) inside the request", length);
        fork
          ring_reset_between(rise_cycle - length, rise_cycle);
          begin
            drive_frame(first_cycle, request_frame(1, ADDR_LEAD, 32'h0000_0A0A));
            drive_frame(rise_cycle + 2, request_frame(1, ADDR_DRIVE_MAP, written));
          end
        join
        judge_after_ring_reset(rise_cycle, written, first_cycle, name, failures, outcomes);

        // Check that the cut request left LEAD alone
        if (!after_frame && failures == errors_before) begin
          ring_read(ADDR_LEAD, lead);
          if (lead !== LEAD_BEFORE) begin
            failures++;
            outcomes = {outcomes, $sformatf(", but LEAD reads %h after its cut request", lead)};
          end
        end
      end
    end
    if (failures != 0) stop({"expected the cut LEAD write unanswered and the next write answered, seen ", outcomes});
    finish({"the write after each ring reset answered, the cut one not: ", outcomes});
  endtask

  // Case ring_reset_frames, a ring reset released inside back-to-back frames
  // An op 0 frame, a QUBIT_ENABLE write and another op 0 frame pass back to
  // back, and the node leaves reset at byte k of the write. The node must
  // neither take nor forward the write. What it does with the op 0 frame
  // behind it is not judged. After one idle cycle a DRIVE_MAP write must be
  // answered. At k = 0 the write begins in the node's first cycle out of reset
  // right behind the first frame, and the interface's rule that nothing is
  // taken or forwarded until ring_in_frame is low applies.
  task automatic case_ring_reset_frames();
    bit [7:0] passing[8] = '{8'h00, 8'h5A, 8'hA5, 8'h3C, 8'hC3, 8'h81, 8'h18, 8'h00};
    string outcomes = "";
    int failures = 0;
    for (int offset = 0; offset < 8; offset++) begin
      bit [31:0] written = 32'h0000_0D00 + 32'(offset);
      bit [31:0] enable;
      frame_t cut;
      bit [7:0] traffic[$];
      int frame_cycle;
      int rise_cycle;
      int forwarded;
      int errors_before = failures;
      string name = $sformatf("release at byte %0d", offset);

      // Pass the frames with the reset
      ring_write(ADDR_QUBIT_ENABLE, ENABLE_KEPT);
      ring_write(ADDR_DRIVE_MAP, 0);
      wait_ring(2);
      frame_cycle = ring_cycle + 12;
      rise_cycle = frame_cycle + offset - 2;
      cut = request_frame(1, ADDR_QUBIT_ENABLE, 32'hBAD0_0000 + 32'(offset));
      foreach (passing[i]) traffic.push_back(passing[i]);
      foreach (cut[i]) traffic.push_back(cut[i]);
      foreach (passing[i]) traffic.push_back(passing[i]);
      fork
        ring_reset_between(rise_cycle - 2, rise_cycle);
        begin
          drive_bytes(frame_cycle - 8, traffic);
          drive_frame(frame_cycle + 17, request_frame(1, ADDR_DRIVE_MAP, written));
        end
      join

      // Check that nothing of the cut write left the node
      forwarded = bytes_between(rise_cycle + 3, frame_cycle + 8);
      if (forwarded != 0) begin
        failures++;
        outcomes = {outcomes, outcomes == "" ? "" : "; ", $sformatf("%s: %0d bytes of the cut write forwarded", name,
                                                                    forwarded)};
      end
      judge_after_ring_reset(frame_cycle + 15, written, rise_cycle, name, failures, outcomes);
      if (failures == errors_before) begin
        ring_read(ADDR_QUBIT_ENABLE, enable);
        if (enable !== ENABLE_KEPT) begin
          failures++;
          outcomes = {outcomes, $sformatf(", but QUBIT_ENABLE reads %h after the cut write", enable)};
        end
      end
    end
    if (failures != 0)
      stop({"expected the write under way at release ignored and the write after the gap answered, seen ", outcomes});
    finish({"the write under way at each release neither taken nor forwarded, the next one answered: ", outcomes});
  endtask

  initial begin
    string name = "";
    void'($value$plusargs("case=%s", name));
    release_resets();
    note($sformatf("resets released, case %s", name));
    case (name)
      "core_reset_access": case_core_reset_access();
      "core_reset_write": case_core_reset_write();
      "core_reset_stale": case_core_reset_stale();
      "ring_reset_access": case_ring_reset_access();
      "ring_reset_midaccess": case_ring_reset_midaccess();
      "ring_reset_frames": case_ring_reset_frames();
      default: stop($sformatf("unknown case '%s', expected core_reset_access, core_reset_write, %s", name,
                              "core_reset_stale, ring_reset_access, ring_reset_midaccess or ring_reset_frames"));
    endcase
  end

endmodule
