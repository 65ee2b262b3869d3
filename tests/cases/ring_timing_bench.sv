// Ring access timing bench
`timescale 1ns/1ps

module ring_timing_bench;

  localparam string BENCH = "ring_timing_bench";
  localparam int IDLE_CYCLES = 4000;
  localparam int ROUNDS = 3;

  // Ring clock stretch before every access
  // At 0.05 ns a step the ring edges walk once round the core period in about
  // 22 accesses, so each round meets every phase of a request against core_clk.
  localparam real PHASE_STEP = 0.05;

  `include "slice_harness.svh"

  // Trace file
  int  trace_file = 0;
  bit  tracing = 0;
  int  accesses = 0;

  function automatic void trace(string text);
    if (tracing) $fdisplay(trace_file, "%s", text);
  endfunction

  // Registers that a ring access changes, sampled in the middle of every core cycle
  // Each change is written with the core cycle in which it is first seen.
  bit          seen_acknowledge;
  bit          seen_run;
  bit [31:0]   seen_lead;
  bit [31:0]   seen_qubit_enable;
  bit [31:0]   seen_drive_map;
  bit [255:0]  seen_slot_table;
  bit [23:0]   seen_frequency_3;
  bit [23:0]   seen_frequency_17;
  bit [23:0]   seen_offset_17;
  bit          seen_accumulating;
  bit [31:0]   seen_time;
  bit [31:0]   seen_heads;
  bit [55:0]   seen_drive;

  task automatic sample_all();
    seen_acknowledge = dut.u_config.core_acknowledge;
    seen_run = dut.u_config.run;
    seen_lead = dut.u_config.lead;
    seen_qubit_enable = dut.u_config.qubit_enable;
    seen_drive_map = dut.u_config.drive_map;
    seen_slot_table = dut.u_config.slot_table;
    seen_frequency_3 = dut.u_frame_unit.g_bank[0].u_bank.frequency[3];
    seen_frequency_17 = dut.u_frame_unit.g_bank[2].u_bank.frequency[1];
    seen_offset_17 = dut.u_frame_unit.g_bank[2].u_bank.offset[1];
    seen_accumulating = dut.u_frame_unit.g_bank[0].u_bank.accumulator[3] != 0;
    seen_time = dut.u_time_counter.time_now;
    seen_heads = dut.u_fetch.head_valid;
    seen_drive = {drive_0_i, drive_0_q, drive_1_i, drive_1_q};
  endtask

  always @(negedge core_clk) begin
    if (tracing) begin
      if (dut.u_config.core_acknowledge != seen_acknowledge)
        trace($sformatf("core %0d acknowledge %0d", core_cycle, dut.u_config.core_acknowledge));
      if (dut.u_config.run != seen_run) trace($sformatf("core %0d run %0d", core_cycle, dut.u_config.run));
      if (dut.u_config.lead != seen_lead) trace($sformatf("core %0d lead %h", core_cycle, dut.u_config.lead));
      if (dut.u_config.qubit_enable != seen_qubit_enable)
        trace($sformatf("core %0d qubit_enable %h", core_cycle, dut.u_config.qubit_enable));
      if (dut.u_config.drive_map != seen_drive_map)
        trace($sformatf("core %0d drive_map %h", core_cycle, dut.u_config.drive_map));
      if (dut.u_config.slot_table != seen_slot_table)
        trace($sformatf("core %0d slot_table %h", core_cycle, dut.u_config.slot_table));
      if (dut.u_frame_unit.g_bank[0].u_bank.frequency[3] != seen_frequency_3)
        trace($sformatf("core %0d frequency 3 %h", core_cycle, dut.u_frame_unit.g_bank[0].u_bank.frequency[3]));
      if (dut.u_frame_unit.g_bank[2].u_bank.frequency[1] != seen_frequency_17)
        trace($sformatf("core %0d frequency 17 %h", core_cycle, dut.u_frame_unit.g_bank[2].u_bank.frequency[1]));
      if (dut.u_frame_unit.g_bank[2].u_bank.offset[1] != seen_offset_17)
        trace($sformatf("core %0d offset 17 %h", core_cycle, dut.u_frame_unit.g_bank[2].u_bank.offset[1]));
      if ((dut.u_frame_unit.g_bank[0].u_bank.accumulator[3] != 0) != seen_accumulating)
        trace($sformatf("core %0d accumulator 3 %h", core_cycle, dut.u_frame_unit.g_bank[0].u_bank.accumulator[3]));
      if (dut.u_time_counter.time_now != seen_time + 1)
        trace($sformatf("core %0d time %h", core_cycle, dut.u_time_counter.time_now));
      if (dut.u_fetch.head_valid != seen_heads)
        trace($sformatf("core %0d heads %h", core_cycle, dut.u_fetch.head_valid));
      if ({drive_0_i, drive_0_q, drive_1_i, drive_1_q} != seen_drive)
        trace($sformatf("core %0d drive %h %h %h %h", core_cycle, drive_0_i, drive_0_q, drive_1_i, drive_1_q));
    end
    sample_all();
  end

  // Acknowledge against the ring edge that raised the request
  real request_rise = 0.0;
  real earliest_acknowledge = 1.0e9;
  real latest_acknowledge = 0.0;

  always @(posedge dut.ring_request) request_rise = $realtime;

  always @(posedge dut.core_acknowledge) begin
    if (tracing) begin
      if ($realtime - request_rise < earliest_acknowledge) earliest_acknowledge = $realtime - request_rise;
      if ($realtime - request_rise > latest_acknowledge) latest_acknowledge = $realtime - request_rise;
    end
  end

  // One access at the next ring phase, with its reply in the trace
  task automatic access(bit write, bit [15:0] address, bit [31:0] data, bit [1:0] expected,
                        output bit [31:0] value);
    bit [1:0] status;
    wait_core(20 + (37 * accesses) % 180);
    wait_ring(1);
    ring_stretch = PHASE_STEP;
    ring_access(write, address, data, status, value);
    accesses++;
    trace($sformatf("ring %0d %0s %h %h reply %0d after %0d status %0d data %h", request_end_cycle,
                    write ? "write" : "read", address, data, reply_cycle, reply_cycle - request_end_cycle,
                    status, value));
    if (status !== expected)
      fail($sformatf("access to %h answered status %0d, expected %0d", address, status, expected));
  endtask

  // Write, read, or read without keeping the value
  task automatic put(bit [15:0] address, bit [31:0] data, bit [1:0] expected = STATUS_DONE);
    bit [31:0] value;
    access(1, address, data, expected, value);
  endtask

  task automatic get(bit [15:0] address, output bit [31:0] value, input bit [1:0] expected = STATUS_DONE);
    access(0, address, 0, expected, value);
  endtask

  task automatic get_only(bit [15:0] address, bit [1:0] expected = STATUS_DONE);
    bit [31:0] value;
    access(0, address, 0, expected, value);
  endtask

  // One round of register accesses
  // A late word for qubit 3 waits for run, so the run write also decides
  // the cycle of a pulse at the drive port.
  task automatic round(int r);
    bit [31:0] now;
    note($sformatf("round %0d from access %0d", r, accesses));
    get_only(ADDR_TIME);
    put(ADDR_LEAD, 32'(13 + r));
    get_only(ADDR_LEAD);
    put(ADDR_DRIVE_MAP, r % 2 == 1 ? 32'h0002_0008 : 32'h0002_0000);
    put(ADDR_SLOT + 16'(1 + r), 32'h0000_0100 * 32'(r + 2) + 32'(4 * r));
    put(ADDR_SLOT + 16'(12 - r), 32'h0000_0700 + 32'(r));
    put(ADDR_FREQUENCY + 16'd3, 32'h0001_0203 * 32'(r + 1));
    put(ADDR_OFFSET + 16'd17, 32'h000A_0B0C + 32'(r));
    put(ADDR_FREQUENCY + 16'd17, 32'h0003_0000 + 32'(r));
    put(ADDR_QUBIT_ENABLE, 32'h0002_0008);
    get_only(ADDR_FREQUENCY + 16'd3);
    get_only(ADDR_OFFSET + 16'd17);
    get(ADDR_TIME, now);
    stream_send(3, instruction(now, 14, 2048 + 256 * r));
    put(ADDR_CONTROL, 1);
    get_only(ADDR_CONTROL);
    get_only(ADDR_STATUS);
    get_only(ADDR_RELEASED);
    put(ADDR_CONTROL, 0);
    put(ADDR_QUBIT_ENABLE, 0);
    put(ADDR_FLUSH, 3);
    get_only(ADDR_FLUSH);
    put(ADDR_LIBRARY + 16'(8 + r), 32'h0000_2000 + 32'(r));
    get_only(ADDR_LIBRARY + 16'(8 + r));
    get_only(ADDR_RING_ID);
    get_only(16'h00FF, STATUS_UNMAPPED);
    if (r == 1) begin
      put(ADDR_TIME, 32'h0001_0000);
      get_only(ADDR_TIME);
    end
  endtask

  initial begin
    string trace_path;
    if (!$value$plusargs("trace=%s", trace_path)) fail("no +trace file");
    trace_file = $fopen(trace_path, "w");
    if (trace_file == 0) fail($sformatf("cannot write %s", trace_path));

    release_resets();
    note("resets released");
    load_envelope();
    ring_write(ADDR_SLOT + 16'd14, 32'h0000_0300);

    // Idle until every gate is closed, then trace every access
    wait_core(IDLE_CYCLES);
    if (dut.fetch_gate_enable || dut.bank_gate_enable != 0 || dut.engine_gate_enable != 0)
      fail("a regional gate is still open after the idle spell");
    @(negedge core_clk);
    #0.1;
    tracing = 1;
    note($sformatf("idle for %0d core cycles with the regional gates closed, tracing", IDLE_CYCLES));
    for (int r = 0; r < ROUNDS; r++) round(r);
    wait_core(100);
    tracing = 0;
    note($sformatf("acknowledge %0.3f to %0.3f ns after the request's ring edge", earliest_acknowledge,
                   latest_acknowledge));
    $fclose(trace_file);
    pass($sformatf("%0d accesses traced", accesses));
  end

endmodule
