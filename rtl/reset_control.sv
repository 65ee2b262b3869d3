// Reset control

module reset_control (
  input  logic core_clk,
  input  logic lnk_clk,
  input  logic ring_clk,
  input  logic core_rst_n,
  input  logic lnk_rst_n,
  input  logic ring_rst_n,
  input  logic scan_mode,
  output logic core_reset,
  output logic core_buffer_reset_request,
  output logic core_buffer_reset,
  output logic lnk_reset,
  output logic lnk_ready_clear_n,
  output logic lnk_ready_hold,
  output logic ring_reset,
  output logic ring_core_in_reset
);

  logic       buffer_reset_n;
  logic       core_buffer_async;
  logic       core_buffer_sync;
  logic [4:0] hold_count;
  logic       lnk_buffer_async;
  logic       lnk_buffer_sync;
  logic       third_stage;
  logic       ring_core_reset_seen;

  // Domain resets
  reset_sync u_core_reset (
    .clock     (core_clk),
    .reset_n   (core_rst_n),
    .scan_mode (scan_mode),
    .reset     (core_reset)
  );

  reset_sync u_ring_reset (
    .clock     (ring_clk),
    .reset_n   (ring_rst_n),
    .scan_mode (scan_mode),
    .reset     (ring_reset)
  );

  // Core-in-reset flag for the ring node
  // The flag is caught asynchronously, so that a core reset shorter than a
  // ring cycle is still seen, and then synchronized, because the node uses it
  // as data in several flops.
  reset_sync u_ring_core_in_reset (
    .clock     (ring_clk),
    .reset_n   (core_rst_n),
    .scan_mode (scan_mode),
    .reset     (ring_core_reset_seen)
  );

  sync_cell #(
    .WIDTH (1)
  ) u_ring_core_in_reset_stages (
    .clock    (ring_clk),
    .reset    (1'b0),
    .data_in  (ring_core_reset_seen),
    .data_out (ring_core_in_reset)
  );

  // Buffer reset, low while either side is in reset
  assign buffer_reset_n = core_rst_n && lnk_rst_n;

  // Core side, synchronous in both edges
  reset_sync u_core_buffer_reset (
    .clock     (core_clk),
    .reset_n   (buffer_reset_n),
    .scan_mode (scan_mode),
    .reset     (core_buffer_async)
  );

  sync_cell #(
    .WIDTH (1)
  ) u_core_buffer_stages (
    .clock    (core_clk),
    .reset    (1'b0),
    .data_in  (core_buffer_async),
    .data_out (core_buffer_sync)
  );

  assign core_buffer_reset_request = core_buffer_sync && !scan_mode;

  // Stretch by 16 cycles after the request ends
  always_ff @(posedge core_clk) begin
    if (core_buffer_sync) begin
      hold_count <= 5'd16;
    end else if (hold_count != 5'd0) begin
      hold_count <= hold_count - 5'd1;
    end
  end

  assign core_buffer_reset = (hold_count != 5'd0) && !scan_mode;

  // Link side, three stages behind its synchronizer
  reset_sync u_lnk_buffer_reset (
    .clock     (lnk_clk),
    .reset_n   (buffer_reset_n),
    .scan_mode (scan_mode),
    .reset     (lnk_buffer_async)
  );

  sync_cell #(
    .WIDTH (1)
  ) u_lnk_buffer_stages (
    .clock    (lnk_clk),
    .reset    (1'b0),
    .data_in  (lnk_buffer_async),
    .data_out (lnk_buffer_sync)
  );

  always_ff @(posedge lnk_clk) begin
    third_stage <= lnk_buffer_sync;
  end

  assign lnk_reset = third_stage && !scan_mode;

  // Clear stream_tready at once and hold it low until the chain has drained
  assign lnk_ready_clear_n = buffer_reset_n || scan_mode;
  assign lnk_ready_hold = lnk_buffer_async || lnk_buffer_sync || lnk_reset;

endmodule
