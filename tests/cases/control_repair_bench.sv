// Control repair bench
`timescale 1ns/1ps

module control_repair_bench;

  localparam string BENCH = "control_repair_bench";
  localparam int PULSE_LIMIT = 4000;
  localparam bit [15:0] ADDR_RESULTS = 16'h0300;

  // Flush with the fetch region idle
  localparam int FLUSH_QUBIT = 9;
  localparam int HOLD_QUBIT = 20;
  localparam int FIRST_OFFSET = 10;
  localparam int LAST_OFFSET = 14;

  // Flush beside a stream word of the flushed qubit
  // The word is sent 0.5 ns after a link edge, WORD_DELAY after the anchor,
  // which puts its crossing near the flush of the middle shift.
  localparam real PATTERN_PERIOD = 1777.6;
  localparam real ANCHOR_PHASE = 0.8;
  localparam real WORD_DELAY = 99.6;
  localparam int WORD_AHEAD = 300;
  localparam int FIRST_SHIFT = 0;
  localparam int LAST_SHIFT = 8;

  // Far result count
  localparam int COUNT_QUBIT = 5;
  localparam int CALIBRATION_QUBIT = 6;
  localparam int FAR_RESULTS = 40000;
  localparam int WRAP_RESULTS = 65530;
  localparam int NEAR_RESULTS = 8195;

  // Ring reset inside a frame
  localparam bit [31:0] ENABLE_BEFORE = 32'h0000_0081;
  localparam bit [31:0] ENABLE_AFTER = 32'h0030_0400;

  `include "slice_harness.svh"

  // First samples on the drive lines
  // Each case plays one pulse at a time, so the two lines are watched together.
  int  start_cycles[$];
  bit  drive_busy = 0;

  always @(negedge core_clk) begin
    bit busy;
    busy = (drive_0_i | drive_0_q | drive_1_i | drive_1_q) != 0;
    if (busy && !drive_busy) start_cycles.push_back(core_cycle);
    drive_busy = busy;
  end

  // Bytes on ring_out
  // Each byte is kept with the ring cycle in which it is on the port, and a
  // new frame begins wherever ring_out_frame rises.
  bit       ring_watch = 0;
  bit [7:0] out_bytes[$];
  int       out_cycles[$];
  int       out_frame_first[$];
  bit       out_busy = 0;

  always @(negedge ring_clk) begin
    if (ring_watch && ring_out_frame === 1'b1) begin
      if (!out_busy) out_frame_first.push_back(out_bytes.size());
      out_bytes.push_back(ring_out_data);
      out_cycles.push_back(ring_cycle);
    end
    out_busy = ring_out_frame === 1'b1;
  end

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

  // Time counter against the bench's core cycles
  // T is core_cycle plus time_offset, taken from a plain pulse, which plays its
  // first sample in the cycle named by its start.
  int time_offset = 0;

  function automatic bit [31:0] time_now();
    return 32'(core_cycle + time_offset);
  endfunction

  function automatic int cycle_of(bit [31:0] time_value);
    return int'(time_value - 32'(time_offset));
  endfunction

  // Wait for the drive lines to show a first sample after seen starts
  task automatic wait_pulse(int seen, string what);
    int limit = core_cycle + PULSE_LIMIT;
    while (start_cycles.size() <= seen) begin
      wait_core(1);
      if (core_cycle > limit) stop($sformatf("%s: no pulse on the drive lines", what));
    end
  endtask

  // Play one plain word and take the time offset from it
  task automatic calibrate_time(int qubit);
    bit [31:0] now;
    bit [31:0] start;
    int seen = start_cycles.size();
    ring_read(ADDR_TIME, now);
    start = now + 600;
    stream_send(qubit, instruction(start, 1, 2048));
    wait_pulse(seen, "plain word for the time offset");
    time_offset = int'(start) - start_cycles[seen];
    wait_core(100);
    note($sformatf("plain word of qubit %0d played its start %0d in core cycle %0d", qubit, start,
                   start_cycles[seen]));
  endtask

  // Set up a short visible pulse, enable the qubits and run
  task automatic configure(bit [31:0] enabled);
    load_envelope();
    ring_write(ADDR_QUBIT_ENABLE, enabled);
    ring_write(ADDR_CONTROL, 1);
  endtask

  // Move to a ring edge clear of the core edges
  // A ring edge in the time step of a core edge would race the request
  // synchronizer, so the ring edges are let drift (1 ps a ring cycle) until
  // they fall at least 0.1 ns from every rising core edge.
  task automatic clear_ring_phase();
    real phase;
    forever begin
      @(posedge ring_clk);
      #0.01;
      phase = $realtime - 0.01 - last_core_edge;
      if (phase > 0.1 && phase < CORE_PERIOD - 0.1) break;
    end
  endtask

  // Flush with a result of qubit FLUSH_QUBIT beside it
  // The result is at the port in the core cycle that begins offset core edges
  // after the ring edge that takes the request's last byte. The documents give
  // no crossing latency, so the offsets are swept and the flush cycle is found
  // from the outcomes with the fetch gate open.
  task automatic flush_with_result(int offset);
    clear_ring_phase();
    fork
      ring_write(ADDR_FLUSH, FLUSH_QUBIT);
      begin
        wait (ring_in_frame === 1'b1);
        repeat (8) @(posedge ring_clk);
        repeat (offset) @(posedge core_clk);
        #0.1;
        meas_valid[FLUSH_QUBIT] = 1;
        meas_result[FLUSH_QUBIT] = 1;
        @(posedge core_clk);
        #0.1;
        meas_valid = 0;
        meas_result = 0;
      end
    join
  endtask

  // Send one result of value 1 in the next core cycle
  task automatic send_result(int qubit);
    @(posedge core_clk);
    #0.1;
    meas_valid[qubit] = 1;
    meas_result[qubit] = 1;
    @(posedge core_clk);
    #0.1;
    meas_valid = 0;
    meas_result = 0;
  endtask

  // Run one flush and a branch that waits for one result
  // included is 1 when the flush took the result into the awaited count, so
  // the branch waits for one more.
  task automatic flush_trial(int offset, string gate, output bit included);
    bit [31:0] start;
    bit [31:0] waiting;
    int seen;
    bit played;
    string outcome;

    // Let the last pulse end and the fetch region go idle
    wait_core(300);
    flush_with_result(offset);

    // Send the branch, code 3 with one result
    start = time_now() + 500;
    seen = start_cycles.size();
    stream_send(FLUSH_QUBIT, instruction(start, 1, 2048, 3, 1));
    wait_core(40);
    ring_read(ADDR_RESULT_WAIT, waiting);
    while (core_cycle < cycle_of(start) + 30) wait_core(1);
    played = start_cycles.size() > seen;

    // Judge the branch
    if (played && start_cycles[seen] == cycle_of(start) && !waiting[FLUSH_QUBIT]) begin
      included = 0;
    end
    else if (!played && waiting[FLUSH_QUBIT]) begin
      included = 1;
      send_result(FLUSH_QUBIT);
      wait_pulse(seen, $sformatf("gate %s, offset %0d: branch after its awaited result", gate, offset));
      wait_core(40);
      ring_expect(ADDR_RESULT_WAIT, 0, "RESULT_WAIT after the awaited result");
    end
    else begin
      string seen_play = played ? $sformatf("played %0d cycles after its start", start_cycles[seen] - cycle_of(start))
                                : "did not play";
      stop($sformatf("gate %s, offset %0d: branch %s, RESULT_WAIT %h, expected %s with bit %0d clear %s", gate,
                     offset, seen_play, waiting, "a play at its start", FLUSH_QUBIT, "or no play with it set"));
    end
    outcome = included ? "taken by the flush, branch waited" : "counted after the flush, branch played at its start";
    note($sformatf("gate %s, result %0d core edges after the request: %s", gate, offset, outcome));
  endtask

  // Name a result's port cycle against the flush cycle
  function automatic string flush_position(int distance);
    if (distance < 0) return $sformatf("%0d cycle(s) before the flush cycle", -distance);
    if (distance == 0) return "in the flush cycle";
    return $sformatf("%0d cycle(s) after the flush cycle", distance);
  endfunction

  // Case flush_idle, a FLUSH with the fetch gate closed
  // A disabled qubit's head holds the fetch gate open for the reference
  // sweep. Every outcome with the gate closed must match it, and the first
  // offset at which the branch plays is the result at the port in the cycle
  // before the flush.
  task automatic case_flush_idle();
    bit included_open[int];
    bit included;
    int boundary = -1;
    string open_pattern = "";
    string closed_pattern = "";

    configure(32'd1 << FLUSH_QUBIT);
    calibrate_time(FLUSH_QUBIT);

    // Sweep with the gate held open
    stream_send(HOLD_QUBIT, instruction(time_now() + 100, 1, 2048));
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      flush_trial(offset, "open", included);
      included_open[offset] = included;
      open_pattern = {open_pattern, included ? "W" : "P"};
      if (!included && boundary < 0) boundary = offset;
    end
    if (!included_open[FIRST_OFFSET] || included_open[LAST_OFFSET] || boundary < 0)
      stop($sformatf("the open-gate sweep %s (W waits, P plays) does not span the flush cycle", open_pattern));
    for (int offset = boundary; offset <= LAST_OFFSET; offset++)
      if (included_open[offset]) stop($sformatf("the open-gate sweep %s has more than one edge", open_pattern));
    note($sformatf("gate open: %s (W waits, P plays), so the flush cycle begins at core edge %0d", open_pattern,
                   boundary + 1));

    // Sweep again with the fetch region idle
    ring_write(ADDR_FLUSH, HOLD_QUBIT);
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      flush_trial(offset, "closed", included);
      closed_pattern = {closed_pattern, included ? "W" : "P"};
      if (included != included_open[offset]) begin
        string seen_outcome = included ? "the flush took it and the branch waits with RESULT_WAIT bit 9 set"
                                       : "it counted after the flush and the branch played";
        string open_outcome = included_open[offset] ? "the flush takes it"
                                                    : "it counts after the flush and the branch plays at its start";
        stop($sformatf("gate closed, result at the port %s: %s, expected as with the gate open: %s",
                       flush_position(offset - boundary - 1), seen_outcome, open_outcome));
      end
    end
    finish($sformatf("FLUSH of qubit %0d takes the same results with the fetch gate open (%s) and closed (%s), %s",
                     FLUSH_QUBIT, open_pattern, closed_pattern,
                     "a result in the cycle before the flush counts after it and the branch plays at its start"));
  endtask

  // Line up the clocks for one word trial
  // Core and link edges repeat every PATTERN_PERIOD (1600 core and 1111 link
  // cycles), so every trial starts at the same point of that pattern, 0.5 ns
  // after a core edge, and the ring clock is stretched once to put its edge
  // shift core periods later. Both crossings then fall alike in every trial,
  // and each shift moves the flush by one core cycle against the word.
  task automatic align_clocks(int shift, output real anchor);
    real target;
    anchor = ANCHOR_PHASE + PATTERN_PERIOD * $ceil(($realtime + 40.0 - ANCHOR_PHASE) / PATTERN_PERIOD);
    target = anchor + shift * CORE_PERIOD;
    forever begin
      @(posedge ring_clk);
      if (target - $realtime < 2.0 * RING_PERIOD) break;
    end
    ring_stretch = target - $realtime - RING_PERIOD;
    @(posedge ring_clk);
    #0.01;
  endtask

  // Run one flush beside a plain word of FLUSH_QUBIT
  // The word is sent at the same point of the clock pattern in every trial
  // and the flush request starts at the ring edge after the aligned one.
  // discarded is 1 when the word did not play and 0 when it played at its start.
  task automatic word_trial(int shift, string gate, output bit discarded);
    real anchor;
    bit [31:0] start;
    int seen;
    string outcome;

    // Let the last pulse end and the fetch region go idle
    wait_core(100);
    align_clocks(shift, anchor);

    // Send the flush and the word side by side
    start = time_now() + WORD_AHEAD;
    seen = start_cycles.size();
    fork
      ring_write(ADDR_FLUSH, FLUSH_QUBIT);
      begin
        #(anchor + WORD_DELAY - $realtime);
        stream_send(FLUSH_QUBIT, instruction(start, 1, 2048));
      end
    join

    // Judge the word at its start
    while (core_cycle < cycle_of(start) + 30) wait_core(1);
    if (start_cycles.size() == seen) begin
      discarded = 1;
    end
    else if (start_cycles[seen] == cycle_of(start)) begin
      discarded = 0;
    end
    else begin
      stop($sformatf("gate %s, shift %0d: word played %0d cycles after its start, expected it to play %s", gate,
                     shift, start_cycles[seen] - cycle_of(start), "at its start or not at all"));
    end
    outcome = discarded ? "discarded" : "played at its start";
    note($sformatf("gate %s, flush request %0d core cycles later: word %s", gate, shift, outcome));
  endtask

  // Case flush_idle_word, a FLUSH with the fetch gate closed beside a word
  // The word of the flushed qubit crosses around the flush cycle. The
  // documents give no latency for either crossing, so, as in flush_idle, the
  // flush cycle is found from a reference sweep in which a disabled qubit's
  // head holds the gate open, and every outcome with the gate closed must
  // match it. The first shift at which the word is discarded is the word seen
  // in the flush cycle.
  task automatic case_flush_idle_word();
    bit discarded_open[int];
    bit discarded;
    int boundary = -1;
    string open_pattern = "";
    string closed_pattern = "";

    configure(32'd1 << FLUSH_QUBIT);
    calibrate_time(FLUSH_QUBIT);

    // Sweep with the gate held open
    stream_send(HOLD_QUBIT, instruction(time_now() + 100, 1, 2048));
    for (int shift = FIRST_SHIFT; shift <= LAST_SHIFT; shift++) begin
      word_trial(shift, "open", discarded);
      discarded_open[shift] = discarded;
      open_pattern = {open_pattern, discarded ? "D" : "P"};
      if (discarded && boundary < 0) boundary = shift;
    end
    if (discarded_open[FIRST_SHIFT] || !discarded_open[LAST_SHIFT] || boundary < 0)
      stop($sformatf("the open-gate sweep %s (P plays, D discarded) does not span the flush cycle", open_pattern));
    for (int shift = boundary; shift <= LAST_SHIFT; shift++)
      if (!discarded_open[shift]) stop($sformatf("the open-gate sweep %s has more than one edge", open_pattern));
    note($sformatf("gate open: %s (P plays, D discarded), so the word is seen in the flush cycle at shift %0d",
                   open_pattern, boundary));

    // Sweep again with the fetch region idle
    ring_write(ADDR_FLUSH, HOLD_QUBIT);
    for (int shift = FIRST_SHIFT; shift <= LAST_SHIFT; shift++) begin
      word_trial(shift, "closed", discarded);
      closed_pattern = {closed_pattern, discarded ? "D" : "P"};
      if (discarded != discarded_open[shift]) begin
        string seen_outcome = discarded ? "the flush discarded it" : "it played at its start";
        string open_outcome = discarded_open[shift] ? "discarded" : "kept and played at its start";
        stop($sformatf("gate closed, word seen by the core %s: %s, expected it %s as with the gate open",
                       flush_position(boundary - shift), seen_outcome, open_outcome));
      end
    end
    finish($sformatf("FLUSH of qubit %0d treats its word alike with the fetch gate open (%s) and closed (%s), %s",
                     FLUSH_QUBIT, open_pattern, closed_pattern,
                     "a word seen in the flush cycle is discarded and one seen a cycle later plays at its start"));
  endtask

  // Send results of value 1 on one qubit in consecutive core cycles
  task automatic send_results(int qubit, int count);
    int sent = 0;
    @(posedge core_clk);
    #0.1;
    meas_valid[qubit] = 1;
    meas_result[qubit] = 1;
    while (sent < count) begin
      @(posedge core_clk);
      sent++;
      if (sent % 10000 == 0) note($sformatf("%0d results of qubit %0d sent", sent, qubit));
    end
    #0.1;
    meas_valid = 0;
    meas_result = 0;
  endtask

  // Send a branch of code 1 and check that it plays at its start
  task automatic far_branch(int results, int count);
    bit [31:0] start;
    bit [31:0] waiting;
    int seen = start_cycles.size();
    start = time_now() + 300;
    stream_send(COUNT_QUBIT, instruction(start, 1, 2048, 1, results));
    while (core_cycle < cycle_of(start) + 30) wait_core(1);
    ring_read(ADDR_RESULT_WAIT, waiting);
    if (start_cycles.size() <= seen)
      stop($sformatf("branch awaiting %0d after %0d results did not play at its start %0d, RESULT_WAIT reads %h",
                     results, count, start, waiting));
    if (start_cycles[seen] != cycle_of(start))
      stop($sformatf("branch awaiting %0d after %0d results played %0d cycles after its start", results, count,
                     start_cycles[seen] - cycle_of(start)));
    if (waiting != 0) stop($sformatf("RESULT_WAIT reads %h after the branch played", waiting));
    note($sformatf("branch awaiting %0d after %0d results played at its start %0d", results, count, start));
  endtask

  // Case count_far, a result count far past the awaited count
  task automatic case_count_far();
    configure((32'd1 << COUNT_QUBIT) | (32'd1 << CALIBRATION_QUBIT));
    calibrate_time(CALIBRATION_QUBIT);

    // Count 40,000 results against an awaited count of 0
    send_results(COUNT_QUBIT, FAR_RESULTS);
    wait_core(10);
    ring_expect(ADDR_RESULTS + 16'(COUNT_QUBIT), 32'h0001_0000 | 32'(FAR_RESULTS), "RESULTS[5]");
    far_branch(0, FAR_RESULTS);

    // Count up to 65,530 and await 7
    send_results(COUNT_QUBIT, WRAP_RESULTS - FAR_RESULTS);
    wait_core(10);
    ring_expect(ADDR_RESULTS + 16'(COUNT_QUBIT), 32'h0001_0000 | 32'(WRAP_RESULTS), "RESULTS[5]");
    far_branch(7, WRAP_RESULTS);
    ring_expect(ADDR_RELEASED, 3, "RELEASED");
    finish($sformatf("branches after %0d and %0d results played at their starts, RESULT_WAIT 0", FAR_RESULTS,
                     WRAP_RESULTS));
  endtask

  // Case count_near, a count 8,195 ahead, which is not far enough to be raised
  task automatic case_count_near();
    configure((32'd1 << COUNT_QUBIT) | (32'd1 << CALIBRATION_QUBIT));
    calibrate_time(CALIBRATION_QUBIT);
    send_results(COUNT_QUBIT, NEAR_RESULTS);
    wait_core(10);
    ring_expect(ADDR_RESULTS + 16'(COUNT_QUBIT), 32'h0001_0000 | 32'(NEAR_RESULTS), "RESULTS[5]");
    far_branch(7, NEAR_RESULTS);
    finish($sformatf("a branch awaiting 7 after %0d results played at its start, RESULT_WAIT 0", NEAR_RESULTS));
  endtask

  // Drive bytes on ring_in on consecutive ring cycles, then a gap
  // With reset_at set, ring_rst_n falls 1 ns after the edge that starts byte
  // reset_at and rises 1 ns after the edge that starts byte reset_at + 3.
  task automatic ring_drive(bit [7:0] bytes[$], output int first_cycle, input int reset_at = -1);
    foreach (bytes[i]) begin
      @(posedge ring_clk);
      #0.2;
      if (i == 0) first_cycle = ring_cycle;
      ring_in_frame = 1;
      ring_in_data = bytes[i];
      if (i == reset_at) begin
        #0.8;
        ring_rst_n = 0;
      end
      if (i == reset_at + 3) begin
        #0.8;
        ring_rst_n = 1;
      end
    end
    @(posedge ring_clk);
    #0.2;
    ring_in_frame = 0;
    ring_in_data = 0;
  endtask

  // Print the frames kept from index first on
  function automatic string out_frames(int first);
    string text = "";
    for (int f = first; f < out_frame_first.size(); f++) begin
      int last = f + 1 < out_frame_first.size() ? out_frame_first[f + 1] : out_bytes.size();
      text = {text, f > first ? " |" : ""};
      for (int b = out_frame_first[f]; b < last; b++) text = {text, $sformatf(" %h", out_bytes[b])};
    end
    return text;
  endfunction

  // Check that one frame left the node one ring cycle after it arrived
  task automatic expect_forwarded(bit [7:0] sent[$], bit [7:0] expected[$], string what);
    int first_cycle;
    int frames_before = out_frame_first.size();
    int first_byte;
    ring_drive(sent, first_cycle);
    wait_ring(4);
    if (out_frame_first.size() != frames_before + 1)
      stop($sformatf("%s: %0d frames left the node:%s", what, out_frame_first.size() - frames_before,
                     out_frames(frames_before)));
    first_byte = out_frame_first[frames_before];
    if (out_bytes.size() - first_byte != 8) stop($sformatf("%s: left as%s", what, out_frames(frames_before)));
    foreach (expected[i]) begin
      if (out_bytes[first_byte + i] !== expected[i] || out_cycles[first_byte + i] != first_cycle + i + 1)
        stop($sformatf("%s: byte %0d left as %h in ring cycle %0d, expected %h in ring cycle %0d", what, i,
                       out_bytes[first_byte + i], out_cycles[first_byte + i], expected[i], first_cycle + i + 1));
    end
    note($sformatf("%s: forwarded as%s", what, out_frames(frames_before)));
  endtask

  // Case ring_reset_frame, a ring reset inside passing frames
  // Three op 0 frames pass back to back and ring_rst_n is low for three ring
  // cycles, so the first byte that the node takes after its two release
  // edges is byte 1 (0x40) of the middle frame. What the node forwards until
  // ring_in_frame falls is left open, only a response or a core access is judged.
  task automatic case_ring_reset_frame();
    bit [7:0] traffic[$];
    int first_cycle;
    int responses = 0;

    ring_write(ADDR_QUBIT_ENABLE, ENABLE_BEFORE);
    ring_expect(ADDR_QUBIT_ENABLE, ENABLE_BEFORE, "QUBIT_ENABLE before the ring reset");

    // Pass the frames with the reset
    traffic = '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00,
                8'h00, 8'h40, 8'h02, 8'h00, 8'h78, 8'h56, 8'h34, 8'h12,
                8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    ring_watch = 1;
    ring_drive(traffic, first_cycle, 4);
    note($sformatf("frames passed from ring cycle %0d, ring_rst_n low for ring edges %0d to %0d", first_cycle,
                   first_cycle + 5, first_cycle + 7));

    // Give a stray request time to cross and be answered
    wait_ring(60);
    for (int f = 0; f < out_frame_first.size(); f++)
      if (out_bytes[out_frame_first[f]][7:6] == 2'd3) responses++;
    if (responses != 0)
      stop($sformatf("%0d response frame(s) left the node after the ring reset with no request sent, ring_out:%s",
                     responses, out_frames(0)));
    note($sformatf("no response after the ring reset, ring_out:%s", out_frames(0)));
    ring_watch = 0;
    ring_expect(ADDR_QUBIT_ENABLE, ENABLE_BEFORE, "QUBIT_ENABLE after the ring reset");

    // Forward frames of other nodes
    ring_watch = 1;
    expect_forwarded('{8'h05, 8'h34, 8'h12, 8'hEF, 8'hBE, 8'hAD, 8'hDE, 8'h00},
                     '{8'h05, 8'h34, 8'h12, 8'hEF, 8'hBE, 8'hAD, 8'hDE, 8'h00}, "op 0 frame");
    wait_ring(3);
    expect_forwarded('{8'h42, 8'h02, 8'h00, 8'h11, 8'h22, 8'h33, 8'h44, 8'h00},
                     '{8'h41, 8'h02, 8'h00, 8'h11, 8'h22, 8'h33, 8'h44, 8'h00}, "write request with hop 2");
    ring_watch = 0;

    // Access this node's registers
    begin
      bit [31:0] ring_id;
      ring_read(ADDR_RING_ID, ring_id);
      if (ring_id[31:8] !== 24'h50_5300) stop($sformatf("RING_ID reads %h", ring_id));
    end
    ring_write(ADDR_QUBIT_ENABLE, ENABLE_AFTER);
    ring_expect(ADDR_QUBIT_ENABLE, ENABLE_AFTER, "QUBIT_ENABLE after a new write");
    finish($sformatf("no request taken from the frame under way at the ring reset, QUBIT_ENABLE kept %h, %s",
                     ENABLE_BEFORE, "no response, later frames forwarded and answered"));
  endtask

  initial begin
    string name = "";
    void'($value$plusargs("case=%s", name));
    release_resets();
    note($sformatf("resets released, case %s", name));
    case (name)
      "flush_idle": case_flush_idle();
      "flush_idle_word": case_flush_idle_word();
      "count_far": case_count_far();
      "count_near": case_count_near();
      "ring_reset_frame": case_ring_reset_frame();
      default: stop($sformatf("unknown case '%s', expected flush_idle, flush_idle_word, count_far, count_near %s",
                              name, "or ring_reset_frame"));
    endcase
  end

endmodule
