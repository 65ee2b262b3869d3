// Four-state reset bench
`timescale 1ns/10ps

module four_state_reset_bench;

  localparam integer RESET_CYCLES = 40;
  localparam integer SETTLE_CYCLES = 64;
  localparam integer CHECK_CYCLES = 64;

  // Clocks of unrelated periods
  reg core_clk = 1'b0;
  reg lnk_clk = 1'b0;
  reg ring_clk = 1'b0;
  always #5 core_clk = ~core_clk;
  always #6 lnk_clk = ~lnk_clk;
  always #7 ring_clk = ~ring_clk;

  reg core_rst_n = 1'b1;
  reg lnk_rst_n = 1'b1;
  reg ring_rst_n = 1'b1;

  wire stream_tready;
  wire ring_out_frame;
  wire [7:0] ring_out_data;
  wire [13:0] drive_0_i;
  wire [13:0] drive_0_q;
  wire [13:0] drive_1_i;
  wire [13:0] drive_1_q;
  wire [9:0] scan_out;

  pulse_sequencer dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .lnk_clk        (lnk_clk),
    .lnk_rst_n      (lnk_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_frame  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_frame (ring_out_frame),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (10'd0),
    .scan_out       (scan_out),
    .stream_tvalid  (1'b0),
    .stream_tready  (stream_tready),
    .stream_tdata   (64'd0),
    .stream_tdest   (5'd0),
    .meas_result    (32'd0),
    .meas_valid     (32'd0),
    .drive_0_i      (drive_0_i),
    .drive_0_q      (drive_0_q),
    .drive_1_i      (drive_1_i),
    .drive_1_q      (drive_1_q)
  );

  integer unknown = 0;
  integer unknown_enables = 0;
  integer wrong_revision = 0;
  integer cycle;
  reg skip_core, skip_lnk, skip_ring;

  // Count unknown bits of one output
  // Bits are listed on the first and the last checked cycle only.
  task check(input [8*16-1:0] name, input [13:0] value, input integer width);
    integer bit_index;
    begin
      for (bit_index = 0; bit_index < width; bit_index = bit_index + 1)
        if (value[bit_index] === 1'bx || value[bit_index] === 1'bz) begin
          unknown = unknown + 1;
          if (cycle == 0 || cycle == CHECK_CYCLES - 1)
            $display("four_state_reset_bench: cycle %0d: %0s[%0d] is %b", cycle, name, bit_index, value[bit_index]);
        end
    end
  endtask

  // Count an unknown enable of one clock gate
  task check_enable(input [8*64-1:0] name, input value);
    begin
      if (value === 1'bx || value === 1'bz) begin
        unknown_enables = unknown_enables + 1;
        if (cycle == 0 || cycle == CHECK_CYCLES - 1)
          $display("four_state_reset_bench: cycle %0d: gate %0s ENA is %b", cycle, name, value);
      end
    end
  endtask

  // Compare one revision bit with its expected value
  task check_revision_bit(input integer index, input value, input expected);
    begin
      if (value !== expected) begin
        wrong_revision = wrong_revision + 1;
        if (cycle == 0 || cycle == CHECK_CYCLES - 1)
          $display("four_state_reset_bench: cycle %0d: revision bit %0d is %b, expected %b",
                   cycle, index, value, expected);
      end
    end
  endtask

  // Enable pins of every ICG in the netlist
  // The script writes this file from the ICG instances it finds, with a
  // check_enables task that calls check_enable once for each of them.
  `include "clock_gate_enables.vh"

  // Revision bit nets of the netlist
  // The script writes this file with a check_revision task that calls
  // check_revision_bit once for each bit, with the bit's expected value.
  `include "revision_bits.vh"

  // Forces on flops whose next state the script resolved
  // The script writes this file, empty for the plain four-state run. Each
  // force holds the flop's data net, after its scan mux, for one window
  // inside the reset.
  `include "resolved_flops.vh"

  // Dump the top-level nets over one window of the reset, then stop
  integer dump_from_ps, dump_window_ps;
  reg [8*256-1:0] dump_file;
  initial
    if ($value$plusargs("dump_from_ps=%d", dump_from_ps)) begin
      if (!$value$plusargs("dump_window_ps=%d", dump_window_ps))
        dump_window_ps = 0;
      if (!$value$plusargs("dump_file=%s", dump_file))
        dump_file = "window.vcd";
      #(dump_from_ps / 1000.0);
      $dumpfile(dump_file);
      $dumpvars(1, dut);
      #(dump_window_ps / 1000.0);
      $dumpflush;
      $display("four_state_reset_bench: dumped %0.1f to %0.1f ns", dump_from_ps / 1000.0, $realtime);
      $finish;
    end

  initial begin
    skip_core = $test$plusargs("no_core_reset");
    skip_lnk = $test$plusargs("no_lnk_reset");
    skip_ring = $test$plusargs("no_ring_reset");

    // Apply the resets
    // Each reset is held for RESET_CYCLES of the slowest clock, so every
    // synchronizer and every synchronous reset sees it.
    #1;
    core_rst_n = skip_core;
    lnk_rst_n = skip_lnk;
    ring_rst_n = skip_ring;
    $display("four_state_reset_bench: resets applied (core %0d, lnk %0d, ring %0d)", !skip_core, !skip_lnk, !skip_ring);
    repeat (RESET_CYCLES) @(posedge ring_clk);
    #1;
    core_rst_n = 1'b1;
    lnk_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("four_state_reset_bench: resets released at %0d ns", $time);

    // Let the synchronizers and the reset stretch run out
    repeat (SETTLE_CYCLES) @(posedge ring_clk);

    // Check the control outputs
    for (cycle = 0; cycle < CHECK_CYCLES; cycle = cycle + 1) begin
      @(negedge core_clk);
      check("stream_tready", {13'd0, stream_tready}, 1);
      check("ring_out_frame", {13'd0, ring_out_frame}, 1);
      check("ring_out_data", {6'd0, ring_out_data}, 8);
      check("drive_0_i", drive_0_i, 14);
      check("drive_0_q", drive_0_q, 14);
      check("drive_1_i", drive_1_i, 14);
      check("drive_1_q", drive_1_q, 14);
      check_enables;
      check_revision;
    end
    $display("four_state_reset_bench: checked %0d cycles after release, %0d clock gate enables, %0d revision bits",
             CHECK_CYCLES, GATES, REVISION_BITS);
    if (unknown == 0 && unknown_enables == 0 && wrong_revision == 0)
      $display("four_state_reset_bench: RESULT PASS");
    else
      $display("four_state_reset_bench: RESULT FAIL with %0d unknown output bits, %0d unknown enables and %0d wrong revision bits over %0d cycles",
               unknown, unknown_enables, wrong_revision, CHECK_CYCLES);
    $finish;
  end

endmodule
