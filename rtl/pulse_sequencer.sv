// Pulse sequencer slice

module pulse_sequencer #(
  parameter int ENGINES = 2
) (
  // clocks and resets
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        lnk_clk,
  input  logic        lnk_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // instruction stream (west, lnk_clk)
  input  logic [63:0] stream_tdata,
  input  logic [4:0]  stream_tdest,
  input  logic        stream_tvalid,
  output logic        stream_tready,

  // drive lines (east, core_clk)
  output logic [13:0] drive_0_i,
  output logic [13:0] drive_0_q,
  output logic [13:0] drive_1_i,
  output logic [13:0] drive_1_q,

  // measurement results (east, core_clk)
  input  logic [31:0] meas_valid,
  input  logic [31:0] meas_result,

  // register ring (south, ring_clk)
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  // scan (south)
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // Resets
  logic core_reset;
  logic core_buffer_reset_request;
  logic core_buffer_reset;
  logic lnk_reset;
  logic lnk_ready_clear_n;
  logic lnk_ready_hold;
  logic ring_reset;
  logic ring_core_in_reset;
  logic ring_core_reset_noted;

  // Gated clocks
  logic               fetch_clock;
  logic               fetch_gate_enable;
  logic [3:0]         bank_clock;
  logic [3:0]         bank_gate_enable;
  logic [ENGINES-1:0] engine_clock;
  logic [ENGINES-1:0] engine_gate_enable;
  logic               config_clock;
  logic               config_gate_enable;
  logic [7:0]         write_clock;
  logic [7:0]         write_gate_enable;

  // Stream buffers
  logic [7:0]         buffer_write_enable;
  logic [6:0]         buffer_write_address;
  logic [63:0]        buffer_write_data;
  logic [7:0]         buffer_read_enable;
  logic [8*7-1:0]     buffer_read_address;
  logic [8*64-1:0]    buffer_read_data;
  logic [32*6-1:0]    lnk_write_pointer_gray;
  logic [32*6-1:0]    core_write_pointer_gray;
  logic [32*6-1:0]    core_read_pointer_gray;
  logic [32*6-1:0]    lnk_read_pointer_gray;

  // Heads
  logic [31:0]        head_valid;
  logic [32*32-1:0]   head_release_time;
  logic [32*2-1:0]    head_branch;
  logic [31:0]        head_count_reached;
  logic [32*8-1:0]    head_address;
  logic [32*8-1:0]    head_length;
  logic [32*12-1:0]   head_amplitude;
  logic [32*10-1:0]   head_frame_change;
  logic [31:0]        result_wait;
  logic [31:0]        flush_busy;

  // Release register
  logic               release_valid;
  logic [4:0]         release_qubit;
  logic [1:0]         release_engine;
  logic [7:0]         release_address;
  logic [7:0]         release_length;
  logic [11:0]        release_amplitude;
  logic [9:0]         release_frame_change;
  logic               release_line;
  logic [ENGINES-1:0] engine_offer;
  logic [31:0]        drop_valid;
  logic               pipeline_empty;
  logic               arbiter_active;

  // Time and results
  logic [31:0]        time_now;
  logic [32*16-1:0]   result_count;
  logic [31:0]        latest_result;

  // Configuration
  logic               run;
  logic [31:0]        lead;
  logic [31:0]        qubit_enable;
  logic [31:0]        qubit_enable_next;
  logic [31:0]        drive_map;
  logic [16*16-1:0]   slot_table;
  logic               flush_valid;
  logic [4:0]         flush_qubit;
  logic               time_write;
  logic [31:0]        time_write_value;
  logic               frame_write_next;
  logic               frame_write_valid;
  logic               frame_write_offset;
  logic [4:0]         frame_write_qubit;
  logic [23:0]        frame_write_data;
  logic               frame_read_offset;
  logic [4:0]         frame_read_qubit;
  logic [23:0]        frame_read_data;
  logic               library_access_next;
  logic               library_enable;
  logic               library_write;
  logic [7:0]         library_address;
  logic [31:0]        library_write_data;
  logic [ENGINES*32-1:0] library_read_data;

  // Ring handshake
  logic               ring_request;
  logic [15:0]        ring_address;
  logic [31:0]        ring_write_data;
  logic               ring_write;
  logic               core_acknowledge;
  logic [31:0]        core_read_data;
  logic [1:0]         core_status;

  // Engines and combiner
  logic [ENGINES*5-1:0]  phase_qubit;
  logic [ENGINES*10-1:0] phase;
  logic [ENGINES-1:0]    sample_valid;
  logic [ENGINES-1:0]    sample_line;
  logic [ENGINES*17-1:0] sample_i;
  logic [ENGINES*17-1:0] sample_q;
  logic [ENGINES-1:0]    engine_idle;

  reset_control u_reset_control (
    .core_clk                  (core_clk),
    .lnk_clk                   (lnk_clk),
    .ring_clk                  (ring_clk),
    .core_rst_n                (core_rst_n),
    .lnk_rst_n                 (lnk_rst_n),
    .ring_rst_n                (ring_rst_n),
    .scan_mode                 (scan_mode),
    .core_reset                (core_reset),
    .core_buffer_reset_request (core_buffer_reset_request),
    .core_buffer_reset         (core_buffer_reset),
    .lnk_reset                 (lnk_reset),
    .lnk_ready_clear_n         (lnk_ready_clear_n),
    .lnk_ready_hold            (lnk_ready_hold),
    .ring_reset                (ring_reset),
    .ring_core_in_reset        (ring_core_in_reset)
  );

  // Regional clock gates
  clock_gate u_fetch_gate (
    .clock       (core_clk),
    .enable      (fetch_gate_enable),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clock (fetch_clock)
  );

  for (genvar k = 0; k < 4; k++) begin : g_bank_gate
    clock_gate u_bank_gate (
      .clock       (core_clk),
      .enable      (bank_gate_enable[k]),
      .reset       (1'b0),
      .test_enable (scan_en),
      .gated_clock (bank_clock[k])
    );
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine_gate
    clock_gate u_engine_gate (
      .clock       (core_clk),
      .enable      (engine_gate_enable[e]),
      .reset       (1'b0),
      .test_enable (scan_en),
      .gated_clock (engine_clock[e])
    );
  end

  clock_gate u_config_gate (
    .clock       (core_clk),
    .enable      (config_gate_enable),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clock (config_clock)
  );

  // Stream input, buffers and pointer crossings
  stream_input u_stream_input (
    .clock                (lnk_clk),
    .write_clock          (write_clock),
    .reset                (lnk_reset),
    .ready_clear_n        (lnk_ready_clear_n),
    .ready_hold           (lnk_ready_hold),
    .stream_tdata         (stream_tdata),
    .stream_tdest         (stream_tdest),
    .stream_tvalid        (stream_tvalid),
    .stream_tready        (stream_tready),
    .read_pointer_gray    (lnk_read_pointer_gray),
    .write_pointer_gray   (lnk_write_pointer_gray),
    .write_gate_enable    (write_gate_enable),
    .buffer_write_enable  (buffer_write_enable),
    .buffer_write_address (buffer_write_address),
    .buffer_write_data    (buffer_write_data)
  );

  for (genvar b = 0; b < 8; b++) begin : g_buffer
    write_clock_gate u_write_gate (
      .clock       (lnk_clk),
      .enable      (write_gate_enable[b]),
      .test_enable (scan_en),
      .gated_clock (write_clock[b])
    );

    stream_buffer u_buffer (
      .write_clock   (write_clock[b]),
      .write_enable  (buffer_write_enable[b]),
      .write_address (buffer_write_address),
      .write_data    (buffer_write_data),
      .read_clock    (fetch_clock),
      .read_enable   (buffer_read_enable[b]),
      .read_address  (buffer_read_address[7*b +: 7]),
      .read_data     (buffer_read_data[64*b +: 64])
    );
  end

  pointer_sync u_pointer_sync (
    .core_clk                (core_clk),
    .core_buffer_reset       (core_buffer_reset),
    .lnk_clk                 (lnk_clk),
    .lnk_reset               (lnk_reset),
    .lnk_write_pointer_gray  (lnk_write_pointer_gray),
    .core_write_pointer_gray (core_write_pointer_gray),
    .core_read_pointer_gray  (core_read_pointer_gray),
    .lnk_read_pointer_gray   (lnk_read_pointer_gray)
  );

  // Fetch, arbiter and time
  fetch u_fetch (
    .fetch_clock          (fetch_clock),
    .core_clk             (core_clk),
    .reset                (core_reset),
    .buffer_reset_request (core_buffer_reset_request),
    .buffer_reset         (core_buffer_reset),
    .time_now             (time_now),
    .time_write           (time_write),
    .time_write_value     (time_write_value),
    .lead                 (lead),
    .slot_table           (slot_table),
    .write_pointer_gray   (core_write_pointer_gray),
    .read_pointer_gray    (core_read_pointer_gray),
    .buffer_read_enable   (buffer_read_enable),
    .buffer_read_address  (buffer_read_address),
    .buffer_read_data     (buffer_read_data),
    .flush_valid          (flush_valid),
    .flush_qubit          (flush_qubit),
    .flush_busy           (flush_busy),
    .release_valid        (release_valid),
    .release_qubit        (release_qubit),
    .release_length       (release_length),
    .drop_valid           (drop_valid),
    .result_count         (result_count),
    .arbiter_active       (arbiter_active),
    .head_valid           (head_valid),
    .head_release_time    (head_release_time),
    .head_branch          (head_branch),
    .head_count_reached   (head_count_reached),
    .head_address         (head_address),
    .head_length          (head_length),
    .head_amplitude       (head_amplitude),
    .head_frame_change    (head_frame_change),
    .result_wait          (result_wait),
    .fetch_gate_enable    (fetch_gate_enable)
  );

  deadline_arbiter #(
    .ENGINES (ENGINES)
  ) u_arbiter (
    .clock                (fetch_clock),
    .reset                (core_reset),
    .buffer_reset         (core_buffer_reset),
    .time_now             (time_now),
    .run                  (run),
    .qubit_enable         (qubit_enable),
    .drive_map            (drive_map),
    .latest_result        (latest_result),
    .head_valid           (head_valid),
    .head_release_time    (head_release_time),
    .head_branch          (head_branch),
    .head_count_reached   (head_count_reached),
    .head_address         (head_address),
    .head_length          (head_length),
    .head_amplitude       (head_amplitude),
    .head_frame_change    (head_frame_change),
    .drop_valid           (drop_valid),
    .release_valid        (release_valid),
    .release_qubit        (release_qubit),
    .release_engine       (release_engine),
    .release_address      (release_address),
    .release_length       (release_length),
    .release_amplitude    (release_amplitude),
    .release_frame_change (release_frame_change),
    .release_line         (release_line),
    .engine_offer         (engine_offer),
    .pipeline_empty       (pipeline_empty),
    .arbiter_active       (arbiter_active)
  );

  time_counter u_time_counter (
    .clock            (core_clk),
    .reset            (core_reset),
    .time_write       (time_write),
    .time_write_value (time_write_value),
    .time_now         (time_now)
  );

  // Frame unit
  frame_unit #(
    .ENGINES (ENGINES)
  ) u_frame_unit (
    .clock                (core_clk),
    .bank_clock           (bank_clock),
    .reset                (core_reset),
    .qubit_enable         (qubit_enable),
    .qubit_enable_next    (qubit_enable_next),
    .frame_write_next     (frame_write_next),
    .frame_write_valid    (frame_write_valid),
    .frame_write_offset   (frame_write_offset),
    .frame_write_qubit    (frame_write_qubit),
    .frame_write_data     (frame_write_data),
    .frame_read_offset    (frame_read_offset),
    .frame_read_qubit     (frame_read_qubit),
    .frame_read_data      (frame_read_data),
    .engine_offer         (engine_offer),
    .release_valid        (release_valid),
    .release_engine       (release_engine),
    .release_qubit        (release_qubit),
    .release_frame_change (release_frame_change),
    .phase_qubit          (phase_qubit),
    .phase                (phase),
    .bank_gate_enable     (bank_gate_enable)
  );

  // Engines, combiner and measurement input
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    envelope_engine #(
      .INDEX (e)
    ) u_engine (
      .clock               (engine_clock[e]),
      .reset               (core_reset),
      .engine_offer        (engine_offer[e]),
      .release_valid       (release_valid),
      .release_engine      (release_engine),
      .release_qubit       (release_qubit),
      .release_address     (release_address),
      .release_length      (release_length),
      .release_amplitude   (release_amplitude),
      .release_line        (release_line),
      .library_access_next (library_access_next),
      .library_enable      (library_enable),
      .library_write       (library_write),
      .library_address     (library_address),
      .library_write_data  (library_write_data),
      .library_read_data   (library_read_data[32*e +: 32]),
      .phase_qubit         (phase_qubit[5*e +: 5]),
      .phase               (phase[10*e +: 10]),
      .sample_valid        (sample_valid[e]),
      .sample_line         (sample_line[e]),
      .sample_i            (sample_i[17*e +: 17]),
      .sample_q            (sample_q[17*e +: 17]),
      .gate_enable         (engine_gate_enable[e]),
      .engine_idle         (engine_idle[e])
    );
  end

  combiner #(
    .ENGINES (ENGINES)
  ) u_combiner (
    .clock        (core_clk),
    .reset        (core_reset),
    .sample_valid (sample_valid),
    .sample_line  (sample_line),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .drive_0_i    (drive_0_i),
    .drive_0_q    (drive_0_q),
    .drive_1_i    (drive_1_i),
    .drive_1_q    (drive_1_q)
  );

  measurement_input u_measurement_input (
    .clock         (core_clk),
    .reset         (core_reset),
    .meas_valid    (meas_valid),
    .meas_result   (meas_result),
    .result_count  (result_count),
    .latest_result (latest_result)
  );

  // Ring node and configuration
  ring_node u_ring_node (
    .clock            (ring_clk),
    .reset            (ring_reset),
    .core_in_reset    (ring_core_in_reset),
    .core_reset_noted (ring_core_reset_noted),
    .ring_in_data     (ring_in_data),
    .ring_in_frame    (ring_in_frame),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame),
    .ring_request     (ring_request),
    .ring_address     (ring_address),
    .ring_write_data  (ring_write_data),
    .ring_write       (ring_write),
    .core_acknowledge (core_acknowledge),
    .core_read_data   (core_read_data),
    .core_status      (core_status)
  );

  config_registers #(
    .ENGINES (ENGINES)
  ) u_config (
    .clock               (core_clk),
    .config_clock        (config_clock),
    .reset               (core_reset),
    .config_gate_enable  (config_gate_enable),
    .ring_request        (ring_request),
    .node_reset_noted    (ring_core_reset_noted),
    .ring_address        (ring_address),
    .ring_write_data     (ring_write_data),
    .ring_write          (ring_write),
    .core_acknowledge    (core_acknowledge),
    .core_read_data      (core_read_data),
    .core_status         (core_status),
    .run                 (run),
    .lead                (lead),
    .qubit_enable        (qubit_enable),
    .qubit_enable_next   (qubit_enable_next),
    .drive_map           (drive_map),
    .slot_table          (slot_table),
    .flush_valid         (flush_valid),
    .flush_qubit         (flush_qubit),
    .flush_busy          (flush_busy),
    .time_now            (time_now),
    .time_write          (time_write),
    .time_write_value    (time_write_value),
    .result_wait         (result_wait),
    .result_count        (result_count),
    .latest_result       (latest_result),
    .pipeline_empty      (pipeline_empty),
    .engine_idle         (engine_idle),
    .released            (release_valid),
    .drop_valid          (drop_valid),
    .frame_write_next    (frame_write_next),
    .frame_write_valid   (frame_write_valid),
    .frame_write_offset  (frame_write_offset),
    .frame_write_qubit   (frame_write_qubit),
    .frame_write_data    (frame_write_data),
    .frame_read_offset   (frame_read_offset),
    .frame_read_qubit    (frame_read_qubit),
    .frame_read_data     (frame_read_data),
    .library_access_next (library_access_next),
    .library_enable      (library_enable),
    .library_write       (library_write),
    .library_address     (library_address),
    .library_write_data  (library_write_data),
    .library_read_data   (library_read_data)
  );

  // Tie off the chains until the flow stitches them
  assign scan_out = '0;

endmodule
