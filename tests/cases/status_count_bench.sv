// Status counter bench
`timescale 1ns/1ps

module status_count_bench;

  localparam string BENCH = "status_count_bench";
  localparam int IDLE_CYCLES = 2500;
  localparam int PULSE_LIMIT = 4000;

  `include "slice_harness.svh"

  int released = 0;
  int dropped = 0;

  // Count the events that meet a closed configuration gate
  int events = 0;
  int closed_events = 0;

  always @(negedge core_clk) begin
    if (dut.release_valid || dut.drop_valid != 0) begin
      events++;
      if (!dut.u_config_gate.gate_enable) closed_events++;
    end
  end

  // Start of a word due well after the ring read and the stream crossing
  task automatic start_ahead(output bit [31:0] start);
    bit [31:0] now;
    ring_read(ADDR_TIME, now);
    start = now + 600;
  endtask

  // Wait for the drive lines to show count pulses in all
  task automatic wait_pulses(int count, string what);
    int limit = core_cycle + PULSE_LIMIT;
    while (pulse_starts() < count) begin
      wait_core(1);
      if (core_cycle > limit) fail($sformatf("%s: no pulse on the drive lines", what));
    end
  endtask

  // Read the counters against the events made
  task automatic check_counts(string what);
    ring_expect(ADDR_RELEASED, released, {what, ": RELEASED"});
    ring_expect(ADDR_DROPPED, dropped, {what, ": DROPPED"});
    note($sformatf("%s: RELEASED %0d and DROPPED %0d as made", what, released, dropped));
  endtask

  // Release one plain word after an idle spell
  task automatic single_release(int qubit);
    bit [31:0] start;
    int pulses_before = pulse_starts();
    wait_core(IDLE_CYCLES);
    start_ahead(start);
    stream_send(qubit, instruction(start, 1, 2048));
    wait_pulses(pulses_before + 1, $sformatf("release of qubit %0d", qubit));
    released++;
    wait_core(IDLE_CYCLES);
    check_counts($sformatf("single release of qubit %0d", qubit));
  endtask

  // Load branches that play on result 1, then drop them with result 0 in one cycle
  // The branches are due and waiting for their result over a whole idle spell,
  // so the drop is the only event in its cycle.
  task automatic drop_branches(int qubits[$], string what);
    bit [31:0] start;
    bit [31:0] waiting = 0;
    int pulses_before = pulse_starts();
    wait_core(IDLE_CYCLES);
    start_ahead(start);
    foreach (qubits[i]) begin
      stream_send(qubits[i], instruction(start, 1, 2048, 1, 1));
      waiting[qubits[i]] = 1;
    end
    wait_core(800);
    ring_expect(ADDR_RESULT_WAIT, waiting, {what, ": RESULT_WAIT before the result"});
    wait_core(IDLE_CYCLES);
    @(posedge core_clk);
    #0.1;
    foreach (qubits[i]) begin
      meas_valid[qubits[i]] = 1;
      meas_result[qubits[i]] = 0;
    end
    @(posedge core_clk);
    #0.1;
    meas_valid = 0;
    meas_result = 0;
    dropped += qubits.size();
    wait_core(IDLE_CYCLES);
    if (pulse_starts() != pulses_before) fail($sformatf("%s: a dropped branch played", what));
    ring_expect(ADDR_RESULT_WAIT, 0, {what, ": RESULT_WAIT after the result"});
    check_counts(what);
  endtask

  // Release two words of one start time in consecutive cycles
  task automatic release_pair(int first, int second);
    bit [31:0] start;
    int pulses_before = pulse_starts();
    wait_core(IDLE_CYCLES);
    start_ahead(start);
    stream_send(first, instruction(start, 1, 2048));
    stream_send(second, instruction(start, 1, 2048));
    wait_pulses(pulses_before + 2, $sformatf("releases of qubits %0d and %0d", first, second));
    released += 2;
    wait_core(IDLE_CYCLES);
    check_counts($sformatf("releases of qubits %0d and %0d in consecutive cycles", first, second));
  endtask

  initial begin
    release_resets();
    note("resets released");

    // Configure a short pulse, qubit 22 on line 1, run
    load_envelope();
    ring_write(ADDR_DRIVE_MAP, 32'h0040_0000);
    ring_write(ADDR_QUBIT_ENABLE, 32'h0040_2220);
    ring_write(ADDR_CONTROL, 1);
    check_counts("after reset");

    // Single events apart
    single_release(5);
    drop_branches('{9}, "single drop of qubit 9");
    single_release(22);
    drop_branches('{13}, "single drop of qubit 13");

    // Two releases and two drops together
    release_pair(5, 22);
    drop_branches('{9, 13}, "drops of qubits 9 and 13 in one cycle");

    // Single events after the bursts
    single_release(9);
    drop_branches('{5}, "single drop of qubit 5");

    // Count one refused library write while running
    ring_write(ADDR_LIBRARY, 32'h0000_4000, STATUS_REFUSED);
    wait_core(IDLE_CYCLES);
    ring_expect(ADDR_REFUSED, 1, "REFUSED_WRITES");
    check_counts("end");
    note($sformatf("%0d of %0d cycles with a release or drop had the configuration gate closed", closed_events,
                   events));
    pass($sformatf("%0d releases and %0d drops counted, one refused write", released, dropped));
  end

endmodule
