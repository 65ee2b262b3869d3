// ECO trial bench
`timescale 1ns/1ps

module eco_trial_bench;

  localparam string BENCH = "eco_trial_bench";
  localparam bit [15:0] ADDR_RING_STATUS = 16'hFF01;
  localparam bit [1:0] STATUS_CORE_RESET = 2'd1;
  localparam bit [31:0] TRIAL_RING_ID = 32'h5053_0002;

  `include "slice_harness.svh"

  // Hold the core in reset until the ring node sees it
  task automatic core_reset_enter();
    @(negedge core_clk);
    #0.1;
    core_rst_n = 0;
    wait_ring(6);
  endtask

  task automatic core_reset_leave();
    @(negedge core_clk);
    #0.1;
    core_rst_n = 1;
    wait_core(60);
    wait_ring(6);
  endtask

  initial begin
    bit [31:0] value;

    release_resets();
    note("resets released");
    ring_expect(ADDR_RING_STATUS, 0, "RING_STATUS after reset");

    // Answer one access with the core-reset status
    core_reset_enter();
    ring_read(ADDR_CONTROL, value, STATUS_CORE_RESET);
    note("CONTROL read answered with the core-reset status");

    // Read the flag once, then see it cleared by that read
    ring_expect(ADDR_RING_STATUS, 32'h7, "RING_STATUS in core reset after an access answered with status 1");
    ring_expect(ADDR_RING_STATUS, 32'h3, "RING_STATUS read a second time in core reset");
    core_reset_leave();
    ring_read(ADDR_LEAD, value);
    ring_expect(ADDR_RING_STATUS, 0, "RING_STATUS after a completed core access");
    note("flag set by the refused access and cleared by its first read");

    // Keep the flag through a completed access, which clears bit 1
    core_reset_enter();
    ring_write(ADDR_LEAD, 20, STATUS_CORE_RESET);
    core_reset_leave();
    ring_read(ADDR_LEAD, value);
    ring_expect(ADDR_RING_STATUS, 32'h4, "RING_STATUS after a refused write and a completed read");
    ring_expect(ADDR_RING_STATUS, 0, "RING_STATUS read a second time");
    note("flag kept through a completed access until read");

    // A write to the register does not clear the flag
    core_reset_enter();
    ring_read(ADDR_CONTROL, value, STATUS_CORE_RESET);
    core_reset_leave();
    ring_write(ADDR_RING_STATUS, 32'h0);
    ring_expect(ADDR_RING_STATUS, 32'h6, "RING_STATUS after a write to it");
    note("flag kept through a write to RING_STATUS");

    ring_expect(ADDR_RING_ID, TRIAL_RING_ID, "RING_ID");
    pass("RING_STATUS bit 2 set by accesses answered with status 1 and cleared by reading it, RING_ID 50530002");
  end

endmodule
