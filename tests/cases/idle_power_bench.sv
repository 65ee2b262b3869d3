// Idle power bench
`timescale 1ns/1ps

module idle_power_bench;

  localparam real CORE_PERIOD = 1.111;
  localparam real LNK_PERIOD = 1.6;
  localparam real RING_PERIOD = 10.0;
  localparam int RESPONSE_LIMIT = 400;

  logic        core_clk = 0;
  logic        core_rst_n = 0;
  logic        lnk_clk = 0;
  logic        lnk_rst_n = 0;
  logic        ring_clk = 0;
  logic        ring_rst_n = 0;
  logic [7:0]  ring_in_data = 0;
  logic        ring_in_frame = 0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        stream_tready;
  logic [13:0] drive_0_i, drive_0_q, drive_1_i, drive_1_q;
  logic [9:0]  scan_out;

  pulse_sequencer dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .lnk_clk        (lnk_clk),
    .lnk_rst_n      (lnk_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .stream_tdata   (64'd0),
    .stream_tdest   (5'd0),
    .stream_tvalid  (1'b0),
    .stream_tready  (stream_tready),
    .drive_0_i      (drive_0_i),
    .drive_0_q      (drive_0_q),
    .drive_1_i      (drive_1_i),
    .drive_1_q      (drive_1_q),
    .meas_valid     (32'd0),
    .meas_result    (32'd0),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (10'd0),
    .scan_out       (scan_out)
  );

  // Clocks with the phases of the top-level bench
  // Core cycle n begins with the rising edge at 0.3 + (n - 1) * 1.111 ns,
  // which the activity window of the power script counts on.
  int cycle = 0;

  real core_edge = 0.3;
  real lnk_edge = 0.7;

  initial begin
    #0.3;
    forever begin
      core_clk = ~core_clk;
      if (core_clk) cycle++;
      core_edge = core_edge + CORE_PERIOD / 2.0;
      #(core_edge - $realtime);
    end
  end

  initial begin
    #0.7;
    forever begin
      lnk_clk = ~lnk_clk;
      lnk_edge = lnk_edge + LNK_PERIOD / 2.0;
      #(lnk_edge - $realtime);
    end
  end

  initial begin
    #2.05;
    forever begin
      ring_clk = ~ring_clk;
      #(RING_PERIOD / 2.0);
    end
  end

  // Run control
  int window_first = 3000;
  int window_cycles = 1000;
  bit gates_open = 0;
  bit standby = 0;
  string vcd_file = "";

  function automatic void fail(string reason);
    $display("idle_power_bench: FAIL: %s", reason);
    $finish;
  endfunction

  function automatic void note(string text);
    $display("idle_power_bench: cycle %0d: %s", cycle, text);
    $fflush();
  endfunction

  // Clock edges in the window
  bit counting = 0;
  int core_edges = 0;
  int link_edges = 0;
  int expected_edges;
  int misses = 0;

  always @(posedge core_clk) if (counting) core_edges++;
  always @(posedge lnk_clk) if (counting) link_edges++;

  // Gate table, counters and forces
  // The power script writes this file from the ICG cells it finds in the
  // netlist, so the bench follows the netlist's own set of gates.
  `include "clock_gates.svh"

  // Send one request frame and wait for the response
  task automatic ring_access(bit write, bit [15:0] address, bit [31:0] data, output bit [31:0] value);
    bit [7:0] request[8];
    bit [7:0] response[8];
    int count = 0;
    int waited = 0;
    request = '{write ? 8'h40 : 8'h80, address[7:0], address[15:8], data[7:0], data[15:8], data[23:16],
                data[31:24], 8'h00};
    for (int i = 0; i < 8; i++) begin
      @(posedge ring_clk);
      #0.2;
      ring_in_frame = 1;
      ring_in_data = request[i];
    end
    @(posedge ring_clk);
    #0.2;
    ring_in_frame = 0;
    ring_in_data = 0;
    while (count < 8) begin
      @(posedge ring_clk);
      #0.2;
      if (ring_out_frame === 1'b1) begin
        response[count] = ring_out_data;
        count++;
      end
      else if (count != 0) fail($sformatf("response to %h ended after %0d bytes", address, count));
      waited++;
      if (waited > RESPONSE_LIMIT) fail($sformatf("no response to %h", address));
    end
    if (response[0] !== 8'hC0 || {response[2], response[1]} !== address)
      fail($sformatf("response %h %h %h to %h", response[0], response[2], response[1], address));
    if (response[7] !== 8'h00) fail($sformatf("status %h for %h", response[7], address));
    value = {response[6], response[5], response[4], response[3]};
  endtask

  task automatic ring_write(bit [15:0] address, bit [31:0] data);
    bit [31:0] value;
    ring_access(1, address, data, value);
  endtask

  task automatic ring_expect(bit [15:0] address, bit [31:0] expected);
    bit [31:0] value;
    ring_access(0, address, 0, value);
    if (value !== expected) fail($sformatf("%h reads %h, expected %h", address, value, expected));
  endtask

  initial begin
    void'($value$plusargs("window_first=%d", window_first));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    gates_open = $test$plusargs("gates_open");
    standby = $test$plusargs("standby");
    if (gates_open && standby) fail("+gates_open and +standby exclude each other");
    void'($value$plusargs("vcd=%s", vcd_file));

    // Release the resets, core last at a falling edge
    #20;
    @(posedge lnk_clk);
    #0.1;
    lnk_rst_n = 1;
    @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1;
    @(negedge core_clk);
    #0.1;
    core_rst_n = 1;
    repeat (60) @(posedge core_clk);
    note("resets released");

    // Configure with run low, so the library writes are taken
    // The library writes open the engine gates and the frame writes, one into
    // each bank, open the bank gates, so every region is clocked before the window.
    ring_write(16'h1000, 32'h1234_5678);
    ring_write(16'h1001, 32'h9ABC_DEF0);
    ring_write(16'h0010, 32'h0000_0700);
    ring_write(16'h0011, 32'h0000_0B08);
    ring_write(16'h0001, 32'd12);
    ring_write(16'h0003, 32'h0000_1010);
    for (int bank = 0; bank < 4; bank++)
      ring_write(16'h0100 + 16'(8 * bank), 32'h0001_2345 + 32'(bank));

    // Enable every qubit for standby, else leave them disabled
    // An enabled qubit keeps its bank clocked, so only standby opens the bank gates.
    if (standby) begin
      ring_write(16'h0002, 32'hFFFF_FFFF);
      ring_expect(16'h0002, 32'hFFFF_FFFF);
    end
    else ring_write(16'h0002, 32'd0);
    ring_write(16'h0000, 32'd1);
    ring_expect(16'h0004, 32'd1);
    if (standby) note("configured, every qubit enabled, run set, pipeline empty");
    else note("configured, run set, pipeline empty");
    if (cycle >= window_first - 100)
      fail($sformatf("configuration ended at cycle %0d, too close to the window at %0d", cycle, window_first));

    if (gates_open) begin
      force_gates_open();
      note($sformatf("all %0d clock gates forced open", GATES));
    end

    // Count gated edges and dump the nets over the window
    // Only the top-level nets are dumped. The power script declares each cell
    // pin on the code of its net.
    while (cycle < window_first) @(posedge core_clk);
    #0.2;
    counting = 1;
    if (vcd_file != "") begin
      $dumpfile(vcd_file);
      $dumpvars(1, dut);
    end
    note($sformatf("window of %0d cycles", window_cycles));
    while (cycle < window_first + window_cycles) @(posedge core_clk);
    #0.2;
    counting = 0;
    note($sformatf("clock edges in the window: core_clk %0d, lnk_clk %0d", core_edges, link_edges));
    if (core_edges != window_cycles)
      fail($sformatf("core_clk gave %0d edges in a window of %0d cycles", core_edges, window_cycles));

    // Judge the gates
    // Forced open, a gate passes every edge of its own clock. In standby the
    // bank gates stay open for the enabled qubits and every other gate stays closed.
    foreach (gate_edges[g]) begin
      if (gates_open) expected_edges = gate_on_link[g] ? link_edges : core_edges;
      else if (standby) expected_edges = gate_in_bank[g] ? core_edges : 0;
      else expected_edges = 0;
      note($sformatf("gated edges at %s: %0d, expected %0d", gate_names[g], gate_edges[g], expected_edges));
      if (gate_edges[g] != expected_edges) misses++;
    end
    if (misses != 0) fail($sformatf("%0d of %0d gates gave an unexpected edge count", misses, GATES));
    if (drive_0_i !== 0 || drive_0_q !== 0 || drive_1_i !== 0 || drive_1_q !== 0)
      fail("drive lines not at zero");
    if (gates_open) $display("idle_power_bench: PASS: every gate open for %0d cycles", window_cycles);
    else if (standby)
      $display("idle_power_bench: PASS: bank gates open, every other gate closed for %0d cycles", window_cycles);
    else $display("idle_power_bench: PASS: every gate closed for %0d cycles", window_cycles);
    $finish;
  end

endmodule
