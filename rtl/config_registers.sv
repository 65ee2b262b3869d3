// Configuration registers

module config_registers #(
  parameter int ENGINES = 3
) (
  input  logic                  clock,
  input  logic                  config_clock,
  input  logic                  reset,
  output logic                  config_gate_enable,

  input  logic                  ring_request,
  input  logic                  node_reset_noted,
  input  logic [15:0]           ring_address,
  input  logic [31:0]           ring_write_data,
  input  logic                  ring_write,
  output logic                  core_acknowledge,
  output logic [31:0]           core_read_data,
  output logic [1:0]            core_status,

  output logic                  run,
  output logic [31:0]           lead,
  output logic [31:0]           qubit_enable,
  output logic [31:0]           qubit_enable_next,
  output logic [31:0]           drive_map,
  output logic [255:0]          slot_table,

  output logic                  flush_valid,
  output logic [4:0]            flush_qubit,
  input  logic [31:0]           flush_busy,

  input  logic [31:0]           time_now,
  output logic                  time_write,
  output logic [31:0]           time_write_value,

  input  logic [31:0]           result_wait,
  input  logic [511:0]          result_count,
  input  logic [31:0]           latest_result,

  input  logic                  pipeline_empty,
  input  logic [ENGINES-1:0]    engine_idle,
  input  logic                  released,
  input  logic [31:0]           drop_valid,

  output logic                  frame_write_next,
  output logic                  frame_write_valid,
  output logic                  frame_write_offset,
  output logic [4:0]            frame_write_qubit,
  output logic [23:0]           frame_write_data,
  output logic                  frame_read_offset,
  output logic [4:0]            frame_read_qubit,
  input  logic [23:0]           frame_read_data,

  output logic                  library_access_next,
  output logic                  library_enable,
  output logic                  library_write,
  output logic [7:0]            library_address,
  output logic [31:0]           library_write_data,
  input  logic [ENGINES*32-1:0] library_read_data
);

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_UNMAPPED = 2'd2;
  localparam logic [1:0] STATUS_REFUSED = 2'd3;

  logic        request_synced;
  logic        reset_noted_synced;
  logic        request_seen_low;
  logic [3:0]  step;
  logic [15:0] address;
  logic [31:0] write_data;
  logic        write;
  logic        library_accepted;

  logic [15:0] refused_count;
  logic [31:0] released_count;
  logic [31:0] dropped_count;
  logic [5:0]  dropped_now;
  logic [5:0]  dropped_recent;

  logic        hit_control;
  logic        hit_lead;
  logic        hit_qubit_enable;
  logic        hit_drive_map;
  logic        hit_status;
  logic        hit_refused;
  logic        hit_result_wait;
  logic        hit_flush;
  logic        hit_released;
  logic        hit_dropped;
  logic        hit_time;
  logic        hit_slot;
  logic        hit_frame;
  logic        hit_results;
  logic        hit_library;
  logic        mapped;

  logic        start;
  logic        announce;
  logic        perform;
  logic        finish;
  logic        perform_write;
  logic        all_idle;
  logic        library_open;
  logic [1:0]  library_engine;
  logic [31:0] register_value;
  logic [31:0] library_value;
  logic [4:0]  results_qubit;

  // Synchronize the ring request
  // The stages keep sampling through reset, so a request still high after reset is not mistaken for low.
  sync_cell #(
    .WIDTH(1)
  ) u_request_sync (
    .clock(clock),
    .reset(1'b0),
    .data_in(ring_request),
    .data_out(request_synced)
  );

  // Synchronize the ring node's note of the core reset
  sync_cell #(
    .WIDTH(1)
  ) u_reset_noted_sync (
    .clock(clock),
    .reset(1'b0),
    .data_in(node_reset_noted),
    .data_out(reset_noted_synced)
  );

  // Take an access once per rise of the request, after seeing it low since reset
  assign start = step == 4'd0 && request_synced && request_seen_low && !core_acknowledge;
  assign announce = step[0];
  assign perform = step[1];
  assign finish = step[3];

  // Look for the request low only once the node has noted this reset. A
  // request that the node raised before it saw the reset has fallen by then,
  // so it is never performed, and any later rise is a new access.
  always_ff @(posedge clock) begin
    if (reset) begin
      request_seen_low <= 1'b0;
      step <= 4'd0;
      core_acknowledge <= 1'b0;
    end else begin
      if (!request_synced && reset_noted_synced)
        request_seen_low <= 1'b1;

      step <= {step[2:0], start};

      if (finish)
        core_acknowledge <= 1'b1;
      else if (!request_synced)
        core_acknowledge <= 1'b0;
    end
  end

  // Capture the crossing fields at the start of the access
  always_ff @(posedge clock) begin
    if (start) begin
      address <= ring_address;
      write_data <= ring_write_data;
      write <= ring_write;
    end
  end

  // Decode the address
  assign hit_control = address == 16'h0000;
  assign hit_lead = address == 16'h0001;
  assign hit_qubit_enable = address == 16'h0002;
  assign hit_drive_map = address == 16'h0003;
  assign hit_status = address == 16'h0004;
  assign hit_refused = address == 16'h0005;
  assign hit_result_wait = address == 16'h0006;
  assign hit_flush = address == 16'h0007;
  assign hit_released = address == 16'h0008;
  assign hit_dropped = address == 16'h0009;
  assign hit_time = address == 16'h000a;
  assign hit_slot = address[15:4] == 12'h001;
  assign hit_frame = address[15:10] == 6'd0 && address[9] != address[8] && address[7:5] == 3'd0;
  assign hit_results = address[15:5] == 11'h018;
  assign library_engine = address[9:8];
  assign hit_library = address[15:10] == 6'b000100 && 32'(library_engine) < ENGINES;

  assign mapped = hit_control || hit_lead || hit_qubit_enable || hit_drive_map || hit_status
    || hit_refused || hit_result_wait || hit_flush || hit_released || hit_dropped || hit_time
    || hit_slot || hit_frame || hit_results || hit_library;

  assign perform_write = perform && write;

  // Open the register clock for the perform step
  // The gate registers the enable, so the announce step opens it for the
  // edge that ends the perform step, which is the only edge that writes.
  assign config_gate_enable = announce;

  // Judge whether the libraries may be accessed
  assign all_idle = pipeline_empty && &engine_idle;
  assign library_open = all_idle && !run;

  // Announce bank and library accesses a cycle ahead for the clock gates
  assign frame_write_next = announce && write && hit_frame;
  assign library_access_next = (announce || perform) && hit_library;

  // Register the library pins for the perform cycle
  always_ff @(posedge clock) begin
    if (reset) begin
      library_enable <= 1'b0;
      library_write <= 1'b0;
    end else begin
      library_enable <= announce && hit_library && library_open;
      library_write <= announce && hit_library && library_open && write;
    end
  end

  always_ff @(posedge clock) begin
    if (announce)
      library_accepted <= library_open;
  end

  assign library_address = address[7:0];
  assign library_write_data = write_data;

  // Write the registers
  always_ff @(posedge config_clock) begin
    if (reset) begin
      run <= 1'b0;
      lead <= 32'd12;
      qubit_enable <= '0;
      drive_map <= '0;
      slot_table <= '0;
    end else if (perform_write) begin
      if (hit_control)
        run <= write_data[0];
      if (hit_lead)
        lead <= write_data;
      if (hit_qubit_enable)
        qubit_enable <= write_data;
      if (hit_drive_map)
        drive_map <= write_data;

      // Write the addressed slot
      // Each entry has its own compare, because Yosys turns a part-select
      // write at a variable offset into a shift by a negative amount, whose
      // Verilog form Verilator reads without the offset.
      for (int n = 0; n < 16; n++)
        if (hit_slot && address[3:0] == 4'(n))
          slot_table[16*n +: 16] <= write_data[15:0];
    end
  end

  always_comb begin
    if (reset)
      qubit_enable_next = '0;
    else if (perform_write && hit_qubit_enable)
      qubit_enable_next = write_data;
    else
      qubit_enable_next = qubit_enable;
  end

  // Pass commands to flush, time and frame unit
  assign flush_valid = perform_write && hit_flush;
  assign flush_qubit = write_data[4:0];
  assign time_write = perform_write && hit_time;
  assign time_write_value = write_data;
  assign frame_write_valid = perform_write && hit_frame;
  assign frame_write_offset = address[9];
  assign frame_write_qubit = address[4:0];
  assign frame_write_data = write_data[23:0];
  assign frame_read_offset = address[9];
  assign frame_read_qubit = address[4:0];

  // Count releases, drops and refused library writes
  always_comb begin
    dropped_now = '0;
    for (int qubit = 0; qubit < 32; qubit++)
      dropped_now = dropped_now + 6'(drop_valid[qubit]);
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      released_count <= '0;
      dropped_count <= '0;
      refused_count <= '0;
    end else begin
      if (released)
        released_count <= released_count + 32'd1;
      dropped_count <= dropped_count + 32'(dropped_recent);
      if (perform_write && hit_library && !library_accepted && refused_count != 16'hffff)
        refused_count <= refused_count + 16'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset)
      dropped_recent <= '0;
    else
      dropped_recent <= dropped_now;
  end

  // Select the register to read
  assign results_qubit = address[4:0];

  always_comb begin
    register_value = '0;
    if (hit_control)
      register_value = {31'd0, run};
    if (hit_lead)
      register_value = lead;
    if (hit_qubit_enable)
      register_value = qubit_enable;
    if (hit_drive_map)
      register_value = drive_map;
    if (hit_status)
      register_value = {30'd0, library_open, all_idle};
    if (hit_refused)
      register_value = {16'd0, refused_count};
    if (hit_result_wait)
      register_value = result_wait;
    if (hit_flush)
      register_value = flush_busy;
    if (hit_released)
      register_value = released_count;
    if (hit_dropped)
      register_value = dropped_count;
    if (hit_time)
      register_value = time_now;
    if (hit_slot)
      register_value = {16'd0, slot_table[address[3:0]*16 +: 16]};
    if (hit_frame)
      register_value = {8'd0, frame_read_data};
    if (hit_results)
      register_value = {15'd0, latest_result[results_qubit], result_count[results_qubit*16 +: 16]};
  end

  always_comb begin
    library_value = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (library_engine == 2'(engine))
        library_value = library_read_data[engine*32 +: 32];
    end
  end

  // Hold status and read data for the ring
  always_ff @(posedge clock) begin
    if (perform) begin
      if (!mapped)
        core_status <= STATUS_UNMAPPED;
      else if (hit_library && !library_accepted)
        core_status <= STATUS_REFUSED;
      else
        core_status <= STATUS_DONE;
      core_read_data <= register_value;
    end else if (finish && hit_library && library_accepted && !write) begin
      core_read_data <= library_value;
    end
  end

endmodule
