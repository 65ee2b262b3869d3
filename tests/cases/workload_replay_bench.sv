// Workload replay bench
`timescale 1ps/1ps

module workload_replay_bench;

  localparam int INPUTS = 16;
  localparam int OUTPUTS = 8;
  localparam int REPORT_LIMIT = 10;

  logic        core_clk = 0;
  logic        core_rst_n = 0;
  logic        lnk_clk = 0;
  logic        lnk_rst_n = 0;
  logic        ring_clk = 0;
  logic        ring_rst_n = 0;
  logic [63:0] stream_tdata = 0;
  logic [4:0]  stream_tdest = 0;
  logic        stream_tvalid = 0;
  logic [31:0] meas_valid = 0;
  logic [31:0] meas_result = 0;
  logic [7:0]  ring_in_data = 0;
  logic        ring_in_frame = 0;
  logic        scan_en = 0;
  logic        scan_mode = 0;
  logic [9:0]  scan_in = 0;
  wire         stream_tready;
  wire  [13:0] drive_0_i, drive_0_q, drive_1_i, drive_1_q;
  wire  [7:0]  ring_out_data;
  wire         ring_out_frame;
  wire  [9:0]  scan_out;

  pulse_sequencer dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .lnk_clk        (lnk_clk),
    .lnk_rst_n      (lnk_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .stream_tdata   (stream_tdata),
    .stream_tdest   (stream_tdest),
    .stream_tvalid  (stream_tvalid),
    .stream_tready  (stream_tready),
    .drive_0_i      (drive_0_i),
    .drive_0_q      (drive_0_q),
    .drive_1_i      (drive_1_i),
    .drive_1_q      (drive_1_q),
    .meas_valid     (meas_valid),
    .meas_result    (meas_result),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Port numbers of the event file
  // Inputs 0 to 15 and outputs 0 to 7, in the order of the power script's lists.
  task automatic apply(int index, logic [63:0] value);
    case (index)
      0: core_clk = value[0];
      1: core_rst_n = value[0];
      2: lnk_clk = value[0];
      3: lnk_rst_n = value[0];
      4: ring_clk = value[0];
      5: ring_rst_n = value[0];
      6: stream_tdata = value;
      7: stream_tdest = value[4:0];
      8: stream_tvalid = value[0];
      9: meas_valid = value[31:0];
      10: meas_result = value[31:0];
      11: ring_in_data = value[7:0];
      12: ring_in_frame = value[0];
      13: scan_en = value[0];
      14: scan_mode = value[0];
      15: scan_in = value[9:0];
      default: ;
    endcase
  endtask

  function automatic logic [63:0] observe(int index);
    case (index)
      0: return {63'd0, stream_tready};
      1: return {50'd0, drive_0_i};
      2: return {50'd0, drive_0_q};
      3: return {50'd0, drive_1_i};
      4: return {50'd0, drive_1_q};
      5: return {56'd0, ring_out_data};
      6: return {63'd0, ring_out_frame};
      7: return {54'd0, scan_out};
      default: return 64'bx;
    endcase
  endfunction

  string  events_file = "";
  string  vcd_file = "";
  longint window_from = 0;
  longint window_to = 0;
  int     events = 0;
  int     checks = 0;
  int     mismatches = 0;
  bit     dumping = 0;

  // Report progress every two microseconds
  initial forever begin
    #2000000;
    $display("workload_replay_bench: replayed to %0d ns, %0d mismatches", $time / 1000, mismatches);
    $fflush();
  end

  // Replay the recorded ports until the window closes
  initial begin
    int file, count, kind, index;
    longint at;
    logic [63:0] value, seen;

    if (!$value$plusargs("events=%s", events_file)) begin
      $display("workload_replay_bench: FAIL: no +events file");
      $finish;
    end
    void'($value$plusargs("vcd=%s", vcd_file));
    void'($value$plusargs("window_from_ps=%d", window_from));
    void'($value$plusargs("window_to_ps=%d", window_to));
    file = $fopen(events_file, "r");
    if (file == 0) begin
      $display("workload_replay_bench: FAIL: cannot open %s", events_file);
      $finish;
    end

    forever begin
      count = $fscanf(file, "%d %d %d %h\n", at, kind, index, value);
      if (count != 4) break;
      if (at >= window_to) break;

      // Open the dump at the start of the window
      if (!dumping && vcd_file != "" && at >= window_from) begin
        #(window_from - $time);
        $dumpfile(vcd_file);
        $dumpvars(1, dut);
        dumping = 1;
        $display("workload_replay_bench: window opens at %0d ps", $time);
      end
      if (at > $time) #(at - $time);

      if (kind == 0) begin
        apply(index, value);
        events++;
      end
      else begin
        seen = observe(index);
        checks++;
        if (seen !== value) begin
          mismatches++;
          if (mismatches <= REPORT_LIMIT)
            $display("workload_replay_bench: output %0d is %h at %0d ps, the RTL run had %h", index, seen, $time,
                     value);
        end
      end
    end

    if (window_to > $time) #(window_to - $time);
    $display("workload_replay_bench: %0d input events, %0d output checks, %0d mismatches, stopped at %0d ps", events,
             checks, mismatches, $time);
    if (!dumping && vcd_file != "") $display("workload_replay_bench: FAIL: the events end before the window");
    else if (mismatches != 0) $display("workload_replay_bench: FAIL: the netlist differs from the RTL run");
    else $display("workload_replay_bench: PASS");
    $finish;
  end

endmodule
