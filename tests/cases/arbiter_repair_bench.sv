// Arbiter repair bench
`timescale 1ns/1ps

module arbiter_repair_bench;

  localparam string BENCH = "arbiter_repair_bench";
  localparam int SLOT_SHORT = 1;
  localparam int SLOT_LONG = 2;
  localparam int SLOT_BRANCH = 3;
  localparam int LONG_CYCLES = 256;
  localparam int SAMPLE_LIMIT = 4000;
  localparam int FOLLOW_WAIT = 2000;
  localparam bit [63:0] FOLLOW = 64'h8;

  `include "slice_harness.svh"

  // Stop at the first failure
  // fail() ends the run at the end of the time step, so hold the calling
  // process here to keep it from printing a second verdict.
  task automatic stop(string reason);
    fail(reason);
    forever @(posedge core_clk);
  endtask

  // Record the drive lines
  bit [27:0] line_history[2][65536];

  always @(negedge core_clk) begin
    line_history[0][core_cycle % 65536] = {drive_0_i, drive_0_q};
    line_history[1][core_cycle % 65536] = {drive_1_i, drive_1_q};
  end

  function automatic bit [27:0] line_value(int line, int cycle);
    return line_history[line][cycle % 65536];
  endfunction

  // Record each ring edge against the core clock
  // The count is taken at the ring edge itself, so that a core edge just
  // before or just after it is counted as the core's synchronizers see it.
  int  edge_core[int];
  real edge_time[int];
  real edge_last_core[int];

  always @(posedge ring_clk) begin
    int  core;
    real at;
    real last;
    core = core_cycle;
    at = $realtime;
    last = last_core_edge;
    #0.1;
    edge_core[ring_cycle] = core;
    edge_time[ring_cycle] = at;
    edge_last_core[ring_cycle] = last;
  end

  // Predict core_cycle at a later ring edge from the last recorded one
  function automatic int predicted_core(int ring);
    int known = ring_cycle - 1;
    real span = edge_time[known] + RING_PERIOD * (ring - known) - edge_last_core[known];
    return edge_core[known] + int'($floor(span / CORE_PERIOD));
  endfunction

  // Keep timed ring accesses clear of a meeting of ring and core edges
  // The two clocks drift by 1 ps each ring cycle and their edges meet every
  // 1111 ring cycles. Near a meeting a synchronizer can take a request one
  // core cycle later than planned, so a timed step waits until it has passed.
  function automatic bit near_meeting(int ring);
    int known = ring_cycle - 1;
    real phase = edge_time[known] + RING_PERIOD * (ring - known) - edge_last_core[known];
    phase = phase - CORE_PERIOD * $floor(phase / CORE_PERIOD);
    return phase < 0.003 || phase > CORE_PERIOD - 0.003;
  endfunction

  task automatic avoid_meeting(int span);
    int waited = 0;
    bit clear = 0;
    while (!clear) begin
      clear = 1;
      for (int ring = ring_cycle; ring <= ring_cycle + span; ring++) if (near_meeting(ring)) clear = 0;
      if (!clear) begin
        wait_ring(1);
        waited++;
      end
    end
    if (waited != 0) note($sformatf("waited %0d ring cycles for the ring and core edges to part", waited));
  endtask

  // Wait on the core and ring counts
  task automatic wait_past(int cycle);
    while (core_cycle <= cycle) wait_core(1);
  endtask

  task automatic wait_until_core(int cycle, string what);
    if (core_cycle > cycle) stop($sformatf("%s: cycle %0d already passed", what, cycle));
    while (core_cycle < cycle) wait_core(1);
  endtask

  task automatic wait_ring_before(int ring, string what);
    if (ring_cycle >= ring) stop($sformatf("%s: ring cycle %0d already passed", what, ring));
    while (ring_cycle < ring - 1) wait_ring(1);
  endtask

  // Find the first sample on a line from a cycle on
  task automatic first_sample(int line, int from, int limit, string what, output int cycle);
    cycle = from;
    forever begin
      wait_past(cycle);
      if (line_value(line, cycle) != 0) break;
      cycle++;
      if (cycle > from + limit) stop($sformatf("%s: no sample on line %0d within %0d cycles", what, line, limit));
    end
  endtask

  // Find the first sample in a window once it has passed, or -1
  task automatic find_sample(int line, int from, int last, output int cycle);
    wait_past(last);
    cycle = -1;
    for (int c = from; c <= last && cycle < 0; c++) if (line_value(line, c) != 0) cycle = c;
  endtask

  function automatic string cycle_text(int cycle, int base, string name);
    if (cycle < 0) return "none";
    return $sformatf("%s %s %0d", name, cycle < base ? "-" : "+", cycle < base ? base - cycle : cycle - base);
  endfunction

  function automatic string sample_text(bit [27:0] value);
    return $sformatf("(%0d, %0d)", $signed(value[27:14]), $signed(value[13:0]));
  endfunction

  function automatic int run_length(int line, int from);
    int length = 0;
    while (line_value(line, from + length) == line_value(line, from) && length < 65000) length++;
    return length;
  endfunction

  // Read the status counters
  task automatic read_counts(output bit [31:0] released, output bit [31:0] dropped);
    ring_read(ADDR_RELEASED, released);
    ring_read(ADDR_DROPPED, dropped);
  endtask

  task automatic check_counts(bit [31:0] released, bit [31:0] dropped, string what);
    ring_expect(ADDR_RELEASED, released, {what, ": RELEASED"});
    ring_expect(ADDR_DROPPED, dropped, {what, ": DROPPED"});
    note($sformatf("%s: RELEASED %0d, DROPPED %0d", what, released, dropped));
  endtask

  // Bring up the slice with a constant envelope in every library word
  task automatic setup(bit [31:0] drive_map);
    release_resets();
    note("resets released");
    for (int a = 0; a < 256; a++) ring_write(ADDR_LIBRARY + 16'(a), 32'h0000_4000);
    ring_write(ADDR_SLOT + 16'(SLOT_SHORT), 32'h0000_0300);
    ring_write(ADDR_SLOT + 16'(SLOT_LONG), 32'h0000_FF00);
    ring_write(ADDR_SLOT + 16'(SLOT_BRANCH), 32'h0000_0500);
    ring_write(ADDR_DRIVE_MAP, drive_map);
    ring_write(ADDR_QUBIT_ENABLE, 32'hFFFF_FFFF);
    ring_write(ADDR_CONTROL, 1);
    note($sformatf("library and slots written, DRIVE_MAP %h, every qubit enabled, run set", drive_map));
  endtask

  // Map T to core_cycle and measure the ring access latency
  // A plain word on time has its first sample at the port in cycle start. A
  // TIME read returns T in the cycle the access is performed, which gives that
  // cycle's distance from the ring edge of the last request byte.
  int time_offset;
  int access_latency;

  task automatic calibrate(int qubit, int line);
    bit [31:0] now;
    bit [31:0] start;
    int first;
    ring_read(ADDR_TIME, now);
    start = now + 800;
    stream_send(qubit, instruction(start, SLOT_SHORT, 2048));
    first_sample(line, core_cycle, SAMPLE_LIMIT, "reference pulse", first);
    time_offset = first - int'(start);
    access_latency = int'(now) + time_offset - edge_core[request_end_cycle];
    note($sformatf("reference pulse of qubit %0d at T %0d, ring accesses performed %0d core cycles after the last byte",
                   qubit, start, access_latency));
  endtask

  // Drive one result for a qubit in the current cycle
  task automatic drive_result(int qubit, bit result);
    meas_valid[qubit] = 1;
    meas_result[qubit] = result;
  endtask

  task automatic clear_results();
    meas_valid = 0;
    meas_result = 0;
  endtask

  // Release a branch after two results, the second one flipped
  task automatic branch_result();
    bit [31:0] now;
    bit [31:0] start;
    bit [31:0] released;
    bit [31:0] dropped;
    int reference;
    int result_cycle;
    int first;
    int length;

    setup(32'h5555_5555);

    // Load a reference pulse on qubit 5 and the branch on qubit 4
    ring_read(ADDR_TIME, now);
    start = now + 800;
    stream_send(5, instruction(start, SLOT_SHORT, 2048));
    stream_send(4, instruction(start + 480, SLOT_BRANCH, 2048, 1, 1));
    wait_core(60);
    ring_expect(ADDR_RESULT_WAIT, 32'h0000_0010, "RESULT_WAIT before the results");

    // Take T from the reference pulse and read the counters
    first_sample(0, core_cycle, SAMPLE_LIMIT, "reference pulse", reference);
    read_counts(released, dropped);
    note($sformatf("reference pulse at cycle %0d, RELEASED %0d, DROPPED %0d", reference, released, dropped));

    // Send result 1 then result 0, the branch start 20 cycles in the past
    result_cycle = reference + 500;
    wait_until_core(result_cycle, "first result");
    drive_result(4, 1);
    wait_core(1);
    drive_result(4, 0);
    wait_core(1);
    clear_results();
    note($sformatf("results 1 and 0 for qubit 4 in cycles %0d and %0d", result_cycle, result_cycle + 1));

    // Expect six samples from m + 15
    find_sample(1, reference, result_cycle + 400, first);
    if (first != result_cycle + 15)
      stop($sformatf("expected the branch's first sample in m + 15, saw %s", cycle_text(first, result_cycle, "m")));
    wait_past(first + 20);
    length = run_length(1, first);
    if (length != 6) stop($sformatf("branch played %0d samples, expected 6", length));
    check_counts(released + 1, dropped, "after the branch");
    ring_expect(ADDR_RESULT_WAIT, 0, "RESULT_WAIT after the branch");
    pass({"a branch eligible in m + 3 played six samples from m + 15 although result 0 followed in m + 1, ",
          "RELEASED +1, DROPPED +0"});
  endtask

  // Hold a branch for an engine and flip its result before the release
  task automatic branch_engine_wait();
    bit [31:0] now;
    bit [31:0] start;
    int reference;
    int engine_free;
    int first;
    int length;

    setup(32'h5555_5555);

    // Fill both engines with 256-cycle pulses on line 0
    // Qubit 5 takes engine 0 and qubit 7 engine 1, 30 cycles later, so engine 0
    // is the one that frees first.
    ring_read(ADDR_TIME, now);
    start = now + 800;
    stream_send(5, instruction(start, SLOT_LONG, 2048));
    stream_send(7, instruction(start + 30, SLOT_LONG, 2048));
    stream_send(4, instruction(start + 40, SLOT_SHORT, 2048, 1, 1));
    wait_core(60);
    ring_expect(ADDR_RESULT_WAIT, 32'h0000_0010, "RESULT_WAIT before the results");

    // Find engine 0's free cycle from qubit 5's first sample
    // Its stage-1 cycle is 12 cycles before that sample, so engine 0 is free
    // for a release cycle of reference + 244, and the branch has that stage-1 cycle.
    first_sample(0, core_cycle, SAMPLE_LIMIT, "qubit 5", reference);
    engine_free = reference - 12 + LONG_CYCLES;
    note($sformatf("qubit 5's first sample in cycle %0d, engine 0 free from release cycle %0d", reference,
                   engine_free));

    // Make the branch eligible while both engines play
    wait_until_core(reference + 60, "result 1");
    drive_result(4, 1);
    wait_core(1);
    clear_results();
    note("result 1 for qubit 4, its branch waits for an engine");

    // Flip the result so that it is seen in the cycle before the release
    wait_until_core(engine_free - 2, "result 0");
    drive_result(4, 0);
    wait_core(1);
    clear_results();
    note($sformatf("result 0 for qubit 4 in cycle %0d, seen from stage-1 cycle + 1", engine_free - 2));

    // Expect the branch from its stage-1 cycle + 12
    find_sample(1, reference, engine_free + 400, first);
    if (first != engine_free + 12)
      stop({$sformatf("expected the branch's first sample in F + 12, F = %0d the first release cycle ", engine_free),
            $sformatf("for which engine 0 is free, saw %s", cycle_text(first, engine_free, "F"))});
    wait_past(first + 10);
    length = run_length(1, first);
    if (length != 4) stop($sformatf("branch played %0d samples, expected 4", length));
    wait_core(200);
    check_counts(3, 0, "after the branch");
    pass({$sformatf("the branch waiting for an engine played from F + 12 (cycle %0d), result 0 seen in the ", first),
          "cycle before its release did not drop it, RELEASED 3, DROPPED 0"});
  endtask

  // Flush a head in the arbiter pipeline
  // The flush is performed flush_delay cycles after both heads turn eligible,
  // 0 or 1, so the head is in the pipeline and the release wins.
  task automatic flush_step(int flush_delay);
    bit [31:0] now;
    bit [31:0] release_time;
    bit [31:0] released;
    bit [31:0] dropped;
    int request_ring;
    int flush_core;
    int expected;
    int first[2];
    int latency;

    avoid_meeting(80);
    read_counts(released, dropped);

    // Plan the flush write a few ring cycles ahead
    ring_read(ADDR_TIME, now);
    latency = int'(now) + time_offset - edge_core[request_end_cycle];
    request_ring = ring_cycle + 25;
    flush_core = predicted_core(request_ring + 7) + latency;
    release_time = flush_core - time_offset - flush_delay;

    // Load qubits 1 and 17 with one release time
    stream_send(1, instruction(release_time + 12, SLOT_SHORT, 2048));
    stream_send(17, instruction(release_time + 12, SLOT_SHORT, 2048));

    // Flush qubit 1 in cycle R + flush_delay
    wait_ring_before(request_ring, "flush write");
    ring_write(ADDR_FLUSH, 1);
    if (request_end_cycle != request_ring + 7 || edge_core[request_end_cycle] != flush_core - latency)
      stop("the flush write left its planned cycle");
    note($sformatf("flush of qubit 1 performed in cycle R + %0d, R = %0d", flush_delay, release_time));

    // Expect qubit 1 in R + 12 on line 0 and qubit 17 in R + 13 on line 1
    expected = int'(release_time) + time_offset;
    for (int line = 0; line < 2; line++) find_sample(line, expected - 40, expected + 200, first[line]);
    if (first[0] != expected + 12 || first[1] != expected + 13)
      stop({$sformatf("flush in R + %0d: expected qubit 1's first sample in R + 12 and qubit 17's in R + 13, ",
                      flush_delay),
            $sformatf("saw %s and %s", cycle_text(first[0], expected, "R"), cycle_text(first[1], expected, "R"))});
    wait_core(200);
    check_counts(released + 2, dropped, $sformatf("flush in R + %0d", flush_delay));
    ring_expect(ADDR_FLUSH, 0, "FLUSH after the flush");
  endtask

  task automatic flush_pipeline();
    setup(32'h0002_0000);
    calibrate(9, 0);
    flush_step(1);
    flush_step(0);
    pass("flushes in R + 1 and R: qubit 1 released in R + 2 and qubit 17 in R + 3, both played");
  endtask

  // Play a pulse train on qubit 14 across a TIME write
  // The first pulse lasts 256 cycles. The second word, a follow or a plain
  // word raised to the first pulse's end, is loaded before the write or after
  // it, and must start right after the first pulse's last sample.
  task automatic train_step(bit follow, bit [31:0] shift, bit load_early, string what);
    bit [31:0] now;
    bit [31:0] start;
    bit [31:0] written;
    bit [31:0] check;
    bit [31:0] released;
    bit [31:0] dropped;
    bit [63:0] second;
    int read_ring;
    int request_ring;
    int write_core;
    int sent;
    int first;
    int after;
    int length;

    avoid_meeting(250);
    read_counts(released, dropped);
    ring_read(ADDR_TIME, now);
    read_ring = request_end_cycle;
    start = now + 600;

    // Send the first word, and the second one early if asked
    stream_send(14, instruction(start, SLOT_LONG, 2048));
    sent = core_cycle;
    if (follow) second = instruction(0, SLOT_LONG, 1024) | FOLLOW;
    else second = instruction(start + 100 + (load_early ? 0 : shift + 1), SLOT_LONG, 1024);
    if (load_early) stream_send(14, second);

    // Place the TIME write about 30 cycles after the first sample
    request_ring = ring_cycle + 2;
    while ($signed(now + 32'(predicted_core(request_ring + 7) - edge_core[read_ring]) - (start + 30)) < 0)
      request_ring++;
    write_core = predicted_core(request_ring + 7);
    written = now + 32'(write_core - edge_core[read_ring]) + 1 + shift;
    wait_ring_before(request_ring, "TIME write");
    ring_write(ADDR_TIME, written);
    if (request_end_cycle != request_ring + 7 || edge_core[request_end_cycle] != write_core)
      stop("the TIME write left its planned cycle");
    first_sample(0, sent, SAMPLE_LIMIT, {what, ": first pulse"}, first);
    note($sformatf("%s: first pulse from cycle %0d, TIME written to T %s %0d about %0d cycles later", what, first,
                   $signed(shift) < 0 ? "-" : "+", $signed(shift) < 0 ? -$signed(shift) : shift,
                   write_core + access_latency - first));

    // Send the second word late so that its head loads about 44 cycles before the end
    // The documents give no latency from the stream to the head. Any head load
    // while the first pulse is in progress gives the same release time, and
    // this one leaves a margin of about 40 cycles on either side.
    if (!load_early) begin
      wait_until_core(first + 185, "late word");
      stream_send(14, second);
    end

    // Expect the first pulse alone, then the second one directly
    wait_past(first + 2 * LONG_CYCLES + 1);
    length = run_length(0, first);
    if (length < LONG_CYCLES)
      stop($sformatf("%s: line 0 carries %s in cycle %0d of the first pulse, expected %s alone", what,
                     sample_text(line_value(0, first + length)), length, sample_text(line_value(0, first))));
    if (line_value(0, first + LONG_CYCLES) == 0) begin
      find_sample(0, first + LONG_CYCLES, first + LONG_CYCLES + FOLLOW_WAIT, after);
      stop($sformatf("%s: expected the second pulse in cycle L + 1 after the first pulse's last sample L, saw %s",
                     what, cycle_text(after, first + LONG_CYCLES - 1, "L")));
    end
    if (length != LONG_CYCLES || run_length(0, first + LONG_CYCLES) != LONG_CYCLES ||
        line_value(0, first + 2 * LONG_CYCLES) != 0)
      stop($sformatf("%s: line 0 runs %0d cycles of %s then %0d of %s, expected 256 of each", what, length,
                     sample_text(line_value(0, first)), run_length(0, first + length),
                     sample_text(line_value(0, first + length))));

    // Check the written time and the counters
    ring_read(ADDR_TIME, check);
    if (check != written + 32'(edge_core[request_end_cycle] - write_core) - 1)
      stop($sformatf("%s: TIME reads %0d, expected %0d", what, check,
                     written + 32'(edge_core[request_end_cycle] - write_core) - 1));
    check_counts(released + 2, dropped, what);
    note($sformatf("%s: second pulse from cycle %0d, right after the first", what, first + LONG_CYCLES));
  endtask

  // Play a plain word of qubit 14 that no pulse raises across a TIME write
  // Its release time is start - LEAD and must not move with the write, so its
  // first sample comes shift cycles earlier than without the write.
  task automatic plain_step(bit [31:0] shift, string what);
    bit [31:0] now;
    bit [31:0] start;
    bit [31:0] written;
    bit [31:0] released;
    bit [31:0] dropped;
    int read_ring;
    int request_ring;
    int write_core;
    int sent;
    int first;
    int expected;

    avoid_meeting(250);
    read_counts(released, dropped);
    ring_read(ADDR_TIME, now);
    read_ring = request_end_cycle;
    start = now + 900;
    stream_send(14, instruction(start, SLOT_SHORT, 2048));
    sent = core_cycle;

    // Write TIME once the head has loaded, well before the word is due
    request_ring = ring_cycle + 2;
    write_core = predicted_core(request_ring + 7);
    written = now + 32'(write_core - edge_core[read_ring]) + 1 + shift;
    wait_ring_before(request_ring, "TIME write");
    ring_write(ADDR_TIME, written);
    if (request_end_cycle != request_ring + 7 || edge_core[request_end_cycle] != write_core)
      stop("the TIME write left its planned cycle");

    // Expect the first sample where the new count reaches start
    expected = int'(start) + time_offset - int'(shift);
    first_sample(0, sent, SAMPLE_LIMIT, what, first);
    if (first != expected)
      stop($sformatf("%s: first sample in cycle %0d, expected %0d, where the new T reaches start", what, first,
                     expected));
    check_counts(released + 1, dropped, what);
    note($sformatf("%s: first sample in cycle %0d, as the new T gives", what, first));
  endtask

  task automatic time_plain();
    setup(32'h0000_0000);
    calibrate(9, 0);
    plain_step(100, "plain word loaded 900 cycles ahead before a write of T + 100");
    pass("a plain word loaded before TIME moved 100 forward played where the new count reaches its start");
  endtask

  // Move T back across heads of every qubit, with run held at 0
  // A follow takes its load cycle as its release time and must move with the
  // write, so it is due at once when run rises; a plain word far ahead must
  // not move. Each qubit holds each kind in one of the two phases.
  task automatic time_all();
    bit [31:0] now;
    bit [31:0] released;
    bit [31:0] dropped;
    bit [31:0] count;
    int waited;

    setup(32'h0000_0000);
    ring_write(ADDR_CONTROL, 0);
    for (int phase = 0; phase < 2; phase++) begin
      read_counts(released, dropped);
      ring_read(ADDR_TIME, now);
      for (int q = 0; q < 32; q++) begin
        if (q % 2 == phase) stream_send(q, instruction(0, SLOT_SHORT, 2048) | FOLLOW);
        else stream_send(q, instruction(now + 3000, SLOT_SHORT, 2048));
      end
      wait_core(200);

      // Write T about 2,000 back, then let the arbiter run
      ring_read(ADDR_TIME, now);
      ring_write(ADDR_TIME, now - 2000);
      ring_write(ADDR_CONTROL, 1);
      wait_core(300);
      ring_read(ADDR_RELEASED, count);
      if (count != released + 16)
        stop($sformatf("phase %0d: %0d events released 300 cycles after run rose, expected the 16 follows alone",
                       phase, count - released));
      note($sformatf("phase %0d: the 16 follows played at once, no plain word", phase));

      // Let the plain words play, then hold run again
      waited = 0;
      while (count != released + 32) begin
        wait_core(100);
        waited += 100;
        if (waited > 8000) stop($sformatf("phase %0d: %0d plain words played in 8,000 cycles, expected 16", phase,
                                          count - released - 16));
        ring_read(ADDR_RELEASED, count);
      end
      ring_write(ADDR_CONTROL, 0);
      check_counts(released + 32, dropped, $sformatf("phase %0d", phase));
    end
    pass("on every qubit a follow moved with a TIME write of about 2,000 back and a plain word did not");
  endtask

  task automatic time_forward();
    setup(32'h0000_0000);
    calibrate(9, 0);
    train_step(1, 100000, 0, "follow loaded after a write of T + 100000");
    train_step(0, 100000, 0, "plain word loaded after a write of T + 100000");
    pass({"after TIME moved 100000 forward, a follow and a plain word raised to the end played right after ",
          "the pulse in progress"});
  endtask

  task automatic time_backward();
    setup(32'h0000_0000);
    calibrate(9, 0);
    train_step(1, -65536, 0, "follow loaded after a write of T - 65536");
    train_step(0, -65536, 0, "plain word loaded after a write of T - 65536");
    pass({"after TIME moved 65536 back, a follow and a plain word raised to the end played right after ",
          "the pulse in progress"});
  endtask

  task automatic time_loaded();
    setup(32'h0000_0000);
    calibrate(9, 0);
    train_step(1, 100000, 1, "follow loaded before a write of T + 100000");
    train_step(1, -65536, 1, "follow loaded before a write of T - 65536");
    train_step(0, 100000, 1, "plain word loaded before a write of T + 100000");
    train_step(0, -65536, 1, "plain word loaded before a write of T - 65536");
    pass("heads loaded before TIME moved 100000 forward or 65536 back played right after the pulse in progress");
  endtask

  initial begin
    string name;
    if (!$value$plusargs("case=%s", name)) stop("no +case given");
    note($sformatf("case %s", name));
    case (name)
      "branch_result": branch_result();
      "branch_engine_wait": branch_engine_wait();
      "flush_pipeline": flush_pipeline();
      "time_forward": time_forward();
      "time_backward": time_backward();
      "time_loaded": time_loaded();
      "time_plain": time_plain();
      "time_all": time_all();
      default: stop($sformatf("unknown case %s", name));
    endcase
  end

endmodule
