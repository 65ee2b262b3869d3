// Short core reset bench
`timescale 1ns/1ps

module short_core_reset_bench;

  localparam string BENCH = "short_core_reset_bench";
  localparam real PULSE_WIDTH = 0.3;
  localparam int QUIET_LINK_CYCLES = 400;
  localparam int PULSE_LIMIT = 4000;
  localparam bit [31:0] WATCH_UNTIL_TIME = 32'd6500;

  `include "slice_harness.svh"

  // Qubits that hold words at the reset, and how many words each
  // The head takes the first word of each, the buffer keeps the rest.
  int held_qubit[6] = '{0, 1, 6, 14, 27, 31};
  int held_words[6] = '{3, 1, 5, 2, 4, 32};

  // Link phases of the reset pulse, in ns after a rising lnk_clk edge
  // The last two span the next link edge.
  real reset_phase[8] = '{0.1, 0.3, 0.5, 0.7, 0.9, 1.1, 1.3, 1.45};

  // Core side after the buffer reset
  // From the end of the buffer reset until new words are sent, no head may
  // load and the core must see only cleared write pointers.
  bit expect_empty = 0;
  bit buffer_reset_seen = 0;

  always @(negedge core_clk) begin
    if (expect_empty && dut.core_buffer_reset) buffer_reset_seen = 1;
    if (expect_empty && buffer_reset_seen && !dut.core_buffer_reset) begin
      if (dut.core_write_pointer_gray != '0)
        fail($sformatf("the core sees an old write pointer after the buffer reset: %h", dut.core_write_pointer_gray));
      if (dut.u_fetch.head_valid != '0)
        fail($sformatf("a head loaded from an old word after the reset: %h", dut.u_fetch.head_valid));
    end
  end

  // Link side during the buffer reset
  // The published write pointers must take the link-side buffer reset at its
  // first edge, like the ungated flops of the stream input. A clear one cycle
  // later is hidden at the ports by the longer buffer reset of the core side,
  // so it is checked here.
  bit watch_link = 0;
  bit link_reset_before = 0;
  int link_reset_cycles = 0;

  always @(negedge lnk_clk) begin
    if (watch_link && link_reset_before && dut.lnk_write_pointer_gray != '0)
      fail($sformatf("published write pointers %h not cleared at the first edge of the link-side buffer reset",
                     dut.lnk_write_pointer_gray));
    link_reset_before = dut.lnk_reset;
    if (dut.lnk_reset) link_reset_cycles++;
  end

  // Place the reset pulse clear of every clock edge
  // A pulse edge in the time step of a clock edge would be a race in this
  // zero-delay simulation, so the pulse moves by 0.04 ns steps to either side
  // of its phase until it is clear.
  function automatic bit near_edge(real at, real last, real period);
    real since = at - last;
    while (since >= period / 2.0) since = since - period / 2.0;
    return since < 0.05 || since > period / 2.0 - 0.05;
  endfunction

  function automatic bit near_clock_edge(real at);
    return near_edge(at, last_core_edge, CORE_PERIOD) || near_edge(at, last_lnk_edge, LNK_PERIOD);
  endfunction

  task automatic short_core_reset(real phase, output real placed);
    real edge_time;
    int step = 0;
    @(posedge lnk_clk);
    edge_time = $realtime;
    placed = phase;
    while (near_clock_edge(edge_time + placed) || near_clock_edge(edge_time + placed + PULSE_WIDTH)) begin
      step++;
      if (step > 10) fail($sformatf("no place clear of the clock edges near phase %0.2f ns", phase));
      placed = phase + 0.04 * (step % 2 == 1 ? (step + 1) / 2 : -(step / 2));
    end
    #(placed);
    core_rst_n = 0;
    #(PULSE_WIDTH);
    core_rst_n = 1;
  endtask

  task automatic configure(bit [31:0] enabled);
    ring_write(ADDR_CONTROL, 0);
    ring_write(ADDR_SLOT + 16'd1, 32'h0000_0300);
    ring_write(ADDR_QUBIT_ENABLE, enabled);
    ring_write(ADDR_CONTROL, 1);
  endtask

  task automatic wait_until_time(bit [31:0] target);
    bit [31:0] now;
    ring_read(ADDR_TIME, now);
    if ($signed(target - now) > 0) wait_core(int'(target - now));
  endtask

  task automatic one_phase(int index);
    bit [31:0] held_mask = 0;
    bit [31:0] now;
    bit [31:0] start;
    real placed;
    int pulses_before;
    int words_before = words_sent;

    // Fill the buffers with the qubits disabled
    configure(0);
    foreach (held_qubit[i]) begin
      held_mask[held_qubit[i]] = 1;
      for (int w = 0; w < held_words[i]; w++)
        stream_send(held_qubit[i], instruction(32'd1500 + 32'(97 * w + 13 * i), 1, 2048));
    end

    // Let every write gate close
    repeat (QUIET_LINK_CYCLES) @(posedge lnk_clk);
    #0.05;
    if (dut.write_gate_enable != 8'd0) fail($sformatf("write gates still open: %b", dut.write_gate_enable));
    if (dut.u_fetch.head_valid != held_mask)
      fail($sformatf("heads %h before the reset, expected %h", dut.u_fetch.head_valid, held_mask));
    ring_expect(ADDR_RELEASED, index == 0 ? 0 : 1, "RELEASED before the reset");

    // Pulse core_rst_n alone
    pulses_before = pulse_starts();
    link_reset_cycles = 0;
    short_core_reset(reset_phase[index], placed);
    @(posedge lnk_clk);
    #0.05;
    if (stream_tready !== 1'b0) fail("stream_tready high in the first link cycle after the reset");
    note($sformatf("phase %0d: %0.2f ns core reset %0.2f ns after a link edge, %0d words held",
                   index, PULSE_WIDTH, placed, words_sent - words_before));
    buffer_reset_seen = 0;
    expect_empty = 1;

    // Wait out the buffer reset and the ring node's core-in-reset flag
    wait_core(40);
    wait_ring(6);
    if (!buffer_reset_seen) fail("the core side never entered its buffer reset");
    if (link_reset_cycles == 0) fail("the link side never entered its buffer reset");

    // Check the reset values
    ring_expect(ADDR_RELEASED, 0, "RELEASED after the reset");
    ring_expect(ADDR_QUBIT_ENABLE, 0, "QUBIT_ENABLE after the reset");
    ring_expect(ADDR_CONTROL, 0, "CONTROL after the reset");
    ring_expect(ADDR_SLOT + 16'd1, 0, "SLOT[1] after the reset");

    // Enable the qubits and watch past every old start time
    configure(held_mask);
    wait_until_time(WATCH_UNTIL_TIME);
    if (pulse_starts() != pulses_before) fail("an old word played after the reset");
    ring_expect(ADDR_RELEASED, 0, "RELEASED after the watch");
    ring_expect(ADDR_RESULT_WAIT, 0, "RESULT_WAIT after the watch");
    note($sformatf("phase %0d: no head, pulse or release from an old word up to T %0d, link reset %0d cycles",
                   index, WATCH_UNTIL_TIME, link_reset_cycles));

    // Play one new word
    expect_empty = 0;
    ring_read(ADDR_TIME, now);
    start = now + 600;
    stream_send(6, instruction(start, 1, 2048));
    begin
      int limit = core_cycle + PULSE_LIMIT;
      while (pulse_starts() == pulses_before) begin
        wait_core(1);
        if (core_cycle > limit) fail("the new word did not play");
      end
    end
    wait_core(200);
    if (pulse_starts() != pulses_before + 1) fail("more than the new word played");
    ring_expect(ADDR_RELEASED, 1, "RELEASED after the new word");
    ring_write(ADDR_QUBIT_ENABLE, 0);
  endtask

  initial begin
    release_resets();
    watch_link = 1;
    note("resets released");
    load_envelope();
    foreach (reset_phase[i]) one_phase(i);
    pass($sformatf("%0d short core resets, no old word played", $size(reset_phase)));
  end

endmodule
