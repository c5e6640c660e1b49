// =============================================================================
// sweep_stop_props.sv
// No sweep stripe after a STOP until the next START
// =============================================================================

// Every walker input is free in every step, the reset included after the
// first cycle, because a clk reset can come at any time. No assumption on
// START and STOP is needed, so none is made.
module sweep_stop_props (
  input logic         clk,
  input logic         reset_request,

  input logic         cfg_enable,
  input logic [4:0]   cfg_dead_die,
  input logic [3:0]   cfg_active_slots,
  input logic [3:0]   cfg_host_ratio,
  input logic [23:0]  cfg_sweep_first,
  input logic [23:0]  cfg_sweep_last,
  input logic         sweep_start,
  input logic         sweep_stop,

  input logic         init_busy,
  input logic [7:0]   fill_row,

  input logic         host_valid,
  input logic [23:0]  host_stripe,

  input logic [7:0]   slot_reservable,
  input logic [31:0]  slot_new_gen,
  input logic         chunk_done,
  input logic         chunk_host,

  input logic         remap_request,
  input logic         remap_write,
  input logic [7:0]   remap_index,
  input logic [31:0]  remap_write_data,

  input logic         cmd_ready
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic         reset_done;
  logic         reset_n;

  logic         sweep_busy;
  logic         sweep_done;
  logic         walker_idle;
  logic         host_pop;
  logic         alloc_valid;
  logic [3:0]   alloc_slot;
  logic [23:0]  alloc_stripe;
  logic         alloc_host;
  logic         remap_done;
  logic [31:0]  remap_read_data;
  logic         cmd_valid;
  logic [63:0]  cmd_data;

  logic         stopped;
  logic         sweep_allocated;
  logic         cut;
  logic         restarted;

  // ---------------------------------------------------------------------------
  // Walker
  // ---------------------------------------------------------------------------

  // reset in the first cycle
  initial reset_done = 1'b0;

  always_ff @(posedge clk) begin
    reset_done <= 1'b1;
  end

  assign reset_n = reset_done & reset_request;

  xre_walker dut (
    .clk              (clk),
    .reset_n          (reset_n),
    .cfg_enable       (cfg_enable),
    .cfg_dead_die     (cfg_dead_die),
    .cfg_active_slots (cfg_active_slots),
    .cfg_host_ratio   (cfg_host_ratio),
    .cfg_sweep_first  (cfg_sweep_first),
    .cfg_sweep_last   (cfg_sweep_last),
    .sweep_start      (sweep_start),
    .sweep_stop       (sweep_stop),
    .sweep_busy       (sweep_busy),
    .sweep_done       (sweep_done),
    .walker_idle      (walker_idle),
    .init_busy        (init_busy),
    .fill_row         (fill_row),
    .host_valid       (host_valid),
    .host_stripe      (host_stripe),
    .host_pop         (host_pop),
    .slot_reservable  (slot_reservable),
    .slot_new_gen     (slot_new_gen),
    .alloc_valid      (alloc_valid),
    .alloc_slot       (alloc_slot),
    .alloc_stripe     (alloc_stripe),
    .alloc_host       (alloc_host),
    .chunk_done       (chunk_done),
    .chunk_host       (chunk_host),
    .remap_request    (remap_request),
    .remap_write      (remap_write),
    .remap_index      (remap_index),
    .remap_write_data (remap_write_data),
    .remap_done       (remap_done),
    .remap_read_data  (remap_read_data),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_data         (cmd_data)
  );

  // ---------------------------------------------------------------------------
  // Stop window
  // ---------------------------------------------------------------------------

  // The window opens after the STOP write cycle and closes after the next
  // START cycle, so the START cycle itself is still checked. A STOP and a
  // START in one cycle leave it open, as the walker gives STOP the last word.
  initial stopped = 1'b0;

  always_ff @(posedge clk) begin
    if (sweep_stop) begin
      stopped <= 1'b1;
    end else if (sweep_start) begin
      stopped <= 1'b0;
    end
  end

  assign sweep_allocated = dut.allocate & dut.choose_sweep;

  // A stripe taken in a reset cycle is discarded, so reset cycles are not checked.
  always_comb begin
    if (stopped && reset_n) begin
      assert (!sweep_allocated);
    end
  end

  // A sweep stripe taken after a stop of a pending sweep and a new start
  // shows that the window closes and the walker can still allocate.
  initial cut = 1'b0;
  initial restarted = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_n & sweep_stop & dut.sweep_pending) begin
      cut <= 1'b1;
    end
    if (cut & stopped & sweep_start & ~sweep_busy) begin
      restarted <= 1'b1;
    end
  end

  always_comb begin
    cover (restarted && reset_n && sweep_allocated);
  end

  // the write cycle itself may still allocate
  always_comb begin
    cover (reset_n && sweep_stop && sweep_allocated);
  end

endmodule
