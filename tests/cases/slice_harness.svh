// Slice harness for the review benches

  localparam real CORE_PERIOD = 1.111;
  localparam real LNK_PERIOD = 1.6;
  localparam real RING_PERIOD = 10.0;
  localparam int RESPONSE_LIMIT = 400;
  localparam int STREAM_LIMIT = 2000;

  localparam bit [15:0] ADDR_CONTROL = 16'h0000;
  localparam bit [15:0] ADDR_LEAD = 16'h0001;
  localparam bit [15:0] ADDR_QUBIT_ENABLE = 16'h0002;
  localparam bit [15:0] ADDR_DRIVE_MAP = 16'h0003;
  localparam bit [15:0] ADDR_STATUS = 16'h0004;
  localparam bit [15:0] ADDR_REFUSED = 16'h0005;
  localparam bit [15:0] ADDR_RESULT_WAIT = 16'h0006;
  localparam bit [15:0] ADDR_FLUSH = 16'h0007;
  localparam bit [15:0] ADDR_RELEASED = 16'h0008;
  localparam bit [15:0] ADDR_DROPPED = 16'h0009;
  localparam bit [15:0] ADDR_TIME = 16'h000A;
  localparam bit [15:0] ADDR_SLOT = 16'h0010;
  localparam bit [15:0] ADDR_FREQUENCY = 16'h0100;
  localparam bit [15:0] ADDR_OFFSET = 16'h0200;
  localparam bit [15:0] ADDR_LIBRARY = 16'h1000;
  localparam bit [15:0] ADDR_RING_ID = 16'hFF00;

  localparam bit [1:0] STATUS_DONE = 2'd0;
  localparam bit [1:0] STATUS_UNMAPPED = 2'd2;
  localparam bit [1:0] STATUS_REFUSED = 2'd3;

  // Ports
  logic        core_clk = 0;
  logic        core_rst_n = 0;
  logic        lnk_clk = 0;
  logic        lnk_rst_n = 0;
  logic        ring_clk = 0;
  logic        ring_rst_n = 0;
  logic [63:0] stream_tdata = 0;
  logic [4:0]  stream_tdest = 0;
  logic        stream_tvalid = 0;
  logic        stream_tready;
  logic [13:0] drive_0_i, drive_0_q, drive_1_i, drive_1_q;
  logic [31:0] meas_valid = 0;
  logic [31:0] meas_result = 0;
  logic [7:0]  ring_in_data = 0;
  logic        ring_in_frame = 0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [9:0]  scan_out;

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
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (10'd0),
    .scan_out       (scan_out)
  );

  // Clocks with the phases of the top-level bench
  // The ring clock's low phase can be stretched once by ring_stretch, which
  // moves every later ring edge against core_clk.
  int  core_cycle = 0;
  int  ring_cycle = 0;
  real ring_stretch = 0.0;
  real last_core_edge = 0.0;
  real last_lnk_edge = 0.0;

  initial begin
    real edge_time = 0.3;
    #0.3;
    forever begin
      core_clk = ~core_clk;
      if (core_clk) begin
        core_cycle++;
        last_core_edge = $realtime;
      end
      edge_time = edge_time + CORE_PERIOD / 2.0;
      #(edge_time - $realtime);
    end
  end

  initial begin
    real edge_time = 0.7;
    #0.7;
    forever begin
      lnk_clk = ~lnk_clk;
      if (lnk_clk) last_lnk_edge = $realtime;
      edge_time = edge_time + LNK_PERIOD / 2.0;
      #(edge_time - $realtime);
    end
  end

  initial begin
    #2.05;
    forever begin
      ring_clk = 1;
      ring_cycle++;
      #(RING_PERIOD / 2.0);
      ring_clk = 0;
      #(RING_PERIOD / 2.0 + ring_stretch);
      ring_stretch = 0.0;
    end
  end

  // Verdict and progress
  // Each bench that includes this file names itself in BENCH. The last line,
  // BENCH PASS or BENCH FAIL, is the verdict that the sign-off command reads
  // from an extra bench.
  function automatic void fail(string reason);
    $display("%s: FAIL: core cycle %0d: %s", BENCH, core_cycle, reason);
    $display("BENCH FAIL %s", BENCH);
    $fflush();
    $finish;
  endfunction

  function automatic void note(string text);
    $display("%s: core cycle %0d: %s", BENCH, core_cycle, text);
    $fflush();
  endfunction

  function automatic void pass(string text);
    $display("%s: PASS: %s", BENCH, text);
    $display("BENCH PASS");
    $fflush();
    $finish;
  endfunction

  initial begin
    real limit_ns = 400000.0;
    void'($value$plusargs("limit_ns=%f", limit_ns));
    #(limit_ns);
    fail($sformatf("no verdict after %0.0f ns", limit_ns));
  end

  // Waits
  task automatic wait_core(int count);
    repeat (count) @(posedge core_clk);
    #0.1;
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(posedge ring_clk);
    #0.2;
  endtask

  // Pulses on the drive lines
  // A pulse is counted on each line where the line goes from zero to a sample.
  int  line_starts[2] = '{0, 0};
  bit  line_playing[2] = '{0, 0};

  always @(negedge core_clk) begin
    bit nonzero[2];
    nonzero[0] = (drive_0_i | drive_0_q) != 0;
    nonzero[1] = (drive_1_i | drive_1_q) != 0;
    for (int line = 0; line < 2; line++) begin
      if (nonzero[line] && !line_playing[line]) line_starts[line]++;
      line_playing[line] = nonzero[line];
    end
  end

  function automatic int pulse_starts();
    return line_starts[0] + line_starts[1];
  endfunction

  // Release the resets
  // Link first, then ring, then core at a falling core edge, as in the top-level bench.
  task automatic release_resets();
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
    wait_core(60);
  endtask

  // Ring master
  // Send one request frame and take its response. reply_cycle is the ring cycle
  // of the response's first byte, request_end_cycle that of the request's last byte.
  int reply_cycle = 0;
  int request_end_cycle = 0;

  task automatic ring_access(bit write, bit [15:0] address, bit [31:0] data, output bit [1:0] status,
                             output bit [31:0] value);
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
    request_end_cycle = ring_cycle;
    @(posedge ring_clk);
    #0.2;
    ring_in_frame = 0;
    ring_in_data = 0;
    while (count < 8) begin
      if (ring_out_frame === 1'b1) begin
        if (count == 0) reply_cycle = ring_cycle;
        response[count] = ring_out_data;
        count++;
      end
      else if (count != 0) fail($sformatf("response to %h ended after %0d bytes", address, count));
      if (count < 8) begin
        @(posedge ring_clk);
        #0.2;
        waited++;
        if (waited > RESPONSE_LIMIT) fail($sformatf("no response to %h", address));
      end
    end
    if (response[0] !== 8'hC0 || {response[2], response[1]} !== address)
      fail($sformatf("response %h %h %h to %h", response[0], response[2], response[1], address));
    if (response[7][7:2] !== 6'd0) fail($sformatf("status byte %h for %h", response[7], address));
    status = response[7][1:0];
    value = {response[6], response[5], response[4], response[3]};
  endtask

  task automatic ring_write(bit [15:0] address, bit [31:0] data, bit [1:0] expected = STATUS_DONE);
    bit [1:0] status;
    bit [31:0] value;
    ring_access(1, address, data, status, value);
    if (status !== expected)
      fail($sformatf("write of %h to %h answered status %0d, expected %0d", data, address, status, expected));
  endtask

  task automatic ring_read(bit [15:0] address, output bit [31:0] value, input bit [1:0] expected = STATUS_DONE);
    bit [1:0] status;
    ring_access(0, address, 0, status, value);
    if (status !== expected)
      fail($sformatf("read of %h answered status %0d, expected %0d", address, status, expected));
  endtask

  task automatic ring_expect(bit [15:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    ring_read(address, value);
    if (value !== expected) fail($sformatf("%s reads %h, expected %h", what, value, expected));
  endtask

  // Stream driver
  // The word is held from 0.05 ns after a link edge until an edge takes it.
  int words_sent = 0;

  task automatic stream_send(int qubit, bit [63:0] data);
    bit ready;
    int waited = 0;
    @(posedge lnk_clk);
    #0.05;
    stream_tdest = 5'(qubit);
    stream_tdata = data;
    stream_tvalid = 1;
    forever begin
      ready = stream_tready === 1'b1;
      @(posedge lnk_clk);
      #0.05;
      if (ready) break;
      waited++;
      if (waited > STREAM_LIMIT) fail($sformatf("stream word for qubit %0d never taken", qubit));
    end
    stream_tvalid = 0;
    words_sent++;
  endtask

  // Instruction word
  function automatic bit [63:0] instruction(bit [31:0] start, int slot, int amplitude, int branch = 0,
                                            int results = 0, int frame_change = 0);
    return {start, 4'(slot), 12'(amplitude), 10'(frame_change), 2'(branch), 1'b0, 3'(results)};
  endfunction

  // Envelope and slot for short visible pulses
  // Library words 0 to 7 hold a constant in-phase envelope, and slot 1 plays
  // four of them.
  task automatic load_envelope();
    for (int a = 0; a < 8; a++) ring_write(ADDR_LIBRARY + 16'(a), 32'h0000_4000);
    ring_write(ADDR_SLOT + 16'd1, 32'h0000_0300);
  endtask
