// =============================================================================
// ctrl_write_props.sv
// No stripe after an ENABLE 0 or STOP write
// =============================================================================

// The walker and the clk side of the register file are checked together,
// because the choice in the cycle of a CTRL write is made from both. clk and
// pclk are two free clocks, and every other input is free in every step, the
// clk reset included after the first clk cycle. No assumption is made.
module ctrl_write_props (
  input logic         clk,
  input logic         reset_request,
  input logic         pclk,
  input logic         preset_n,

  input logic         tunnel_request,
  input logic         tunnel_write,
  input logic [9:0]   tunnel_address,
  input logic [31:0]  tunnel_write_data,

  input logic         initialized,
  input logic         slots_idle,
  input logic         host_empty,
  input logic [3:0]   discard,
  input logic         record_valid,
  input logic         record_crc_ok,

  input logic         init_busy,
  input logic [7:0]   fill_row,

  input logic         host_valid,
  input logic [23:0]  host_stripe,

  input logic [7:0]   slot_reservable,
  input logic [31:0]  slot_new_gen,
  input logic         chunk_done,
  input logic         chunk_host,

  input logic         cmd_ready
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic         reset_done;
  logic         reset_n;

  // register file to walker
  logic         choice_enable;
  logic [4:0]   cfg_dead_die;
  logic [19:0]  cfg_watchdog;
  logic [3:0]   cfg_active_slots;
  logic [3:0]   cfg_host_ratio;
  logic [23:0]  cfg_sweep_first;
  logic [23:0]  cfg_sweep_last;
  logic         sweep_start;
  logic         sweep_stop;
  logic         remap_request;
  logic         remap_write;
  logic [7:0]   remap_index;
  logic [31:0]  remap_write_data;

  // walker to register file
  logic         sweep_stopping;
  logic         sweep_busy;
  logic         sweep_done;
  logic         walker_idle;
  logic         remap_done;
  logic [31:0]  remap_read_data;

  // unchecked outputs
  logic         tunnel_ack;
  logic [31:0]  tunnel_read_data;
  logic         clk_initialized;
  logic         clk_in_reset;
  logic         event_init_done;
  logic         event_discard;
  logic         event_chunk_failed;
  logic         event_sweep_done;
  logic         reloc_load;
  logic [31:0]  reloc_base;
  logic         host_pop;
  logic         alloc_valid;
  logic [3:0]   alloc_slot;
  logic [23:0]  alloc_stripe;
  logic         alloc_host;
  logic         cmd_valid;
  logic [63:0]  cmd_data;

  // windows
  logic         ctrl_write;
  logic         written_enable;
  logic         allocated;
  logic         sweep_allocated;
  logic         paused;
  logic         stopped;

  // cover sequences
  logic         served;
  logic         served_paused;
  logic         resumed;
  logic         cut;
  logic         restarted;

  // ---------------------------------------------------------------------------
  // Walker and register file
  // ---------------------------------------------------------------------------

  // reset in the first cycle
  initial reset_done = 1'b0;

  always_ff @(posedge clk) begin
    reset_done <= 1'b1;
  end

  assign reset_n = reset_done & reset_request;

  xre_walker u_walker (
    .clk              (clk),
    .reset_n          (reset_n),
    .cfg_enable       (choice_enable),
    .cfg_dead_die     (cfg_dead_die),
    .cfg_active_slots (cfg_active_slots),
    .cfg_host_ratio   (cfg_host_ratio),
    .cfg_sweep_first  (cfg_sweep_first),
    .cfg_sweep_last   (cfg_sweep_last),
    .sweep_start      (sweep_start),
    .sweep_stop       (sweep_stop),
    .sweep_stopping   (sweep_stopping),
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

  xre_cdc u_cdc (
    .clk                (clk),
    .reset_n            (reset_n),
    .pclk               (pclk),
    .preset_n           (preset_n),
    .tunnel_request     (tunnel_request),
    .tunnel_write       (tunnel_write),
    .tunnel_address     (tunnel_address),
    .tunnel_write_data  (tunnel_write_data),
    .tunnel_ack         (tunnel_ack),
    .tunnel_read_data   (tunnel_read_data),
    .clk_initialized    (clk_initialized),
    .clk_in_reset       (clk_in_reset),
    .event_init_done    (event_init_done),
    .event_discard      (event_discard),
    .event_chunk_failed (event_chunk_failed),
    .event_sweep_done   (event_sweep_done),
    .initialized        (initialized),
    .slots_idle         (slots_idle),
    .walker_idle        (walker_idle),
    .host_empty         (host_empty),
    .sweep_busy         (sweep_busy),
    .sweep_stopping     (sweep_stopping),
    .sweep_done         (sweep_done),
    .discard            (discard),
    .record_valid       (record_valid),
    .record_crc_ok      (record_crc_ok),
    .choice_enable      (choice_enable),
    .cfg_dead_die       (cfg_dead_die),
    .cfg_watchdog       (cfg_watchdog),
    .cfg_active_slots   (cfg_active_slots),
    .cfg_host_ratio     (cfg_host_ratio),
    .cfg_sweep_first    (cfg_sweep_first),
    .cfg_sweep_last     (cfg_sweep_last),
    .reloc_load         (reloc_load),
    .reloc_base         (reloc_base),
    .sweep_start        (sweep_start),
    .sweep_stop         (sweep_stop),
    .remap_request      (remap_request),
    .remap_write        (remap_write),
    .remap_index        (remap_index),
    .remap_write_data   (remap_write_data),
    .remap_done         (remap_done),
    .remap_read_data    (remap_read_data)
  );

  // ---------------------------------------------------------------------------
  // CTRL write
  // ---------------------------------------------------------------------------

  // A write in a reset cycle is not performed, as the reset clears ENABLE.
  assign ctrl_write     = reset_n & u_cdc.register_write & (u_cdc.access_address[3:0] == 4'd0);
  assign written_enable = u_cdc.access_data[0];

  assign allocated       = u_walker.allocate;
  assign sweep_allocated = u_walker.allocate & u_walker.choose_sweep;

  // ---------------------------------------------------------------------------
  // ENABLE 0 window
  // ---------------------------------------------------------------------------

  // The window opens after a CTRL write with ENABLE 0 and closes after the
  // next one with ENABLE 1, so both write cycles are checked. A clk reset
  // leaves it open because the reset clears ENABLE too.
  initial paused = 1'b0;

  always_ff @(posedge clk) begin
    if (ctrl_write) begin
      paused <= ~written_enable;
    end
  end

  // A stripe taken in a reset cycle is discarded, so reset cycles are not checked.
  always_comb begin
    if (paused && reset_n) begin
      assert (!allocated);
    end
  end

  // ---------------------------------------------------------------------------
  // Stop window
  // ---------------------------------------------------------------------------

  // The window opens after the STOP write cycle and closes after the next
  // START cycle, so the START cycle itself is still checked. A STOP and a
  // START in one write start no sweep, and sweep_start stays low.
  initial stopped = 1'b0;

  always_ff @(posedge clk) begin
    if (sweep_stop) begin
      stopped <= 1'b1;
    end else if (sweep_start) begin
      stopped <= 1'b0;
    end
  end

  // A stripe taken in a reset cycle is discarded, so reset cycles are not checked.
  always_comb begin
    if (stopped && reset_n) begin
      assert (!sweep_allocated);
    end
  end

  // ---------------------------------------------------------------------------
  // Covers
  // ---------------------------------------------------------------------------

  // A stripe before an ENABLE 0 write and another after ENABLE 1 show that
  // the window closes. The schedule reaches its next epoch end 4,096 cycles
  // after a stripe, so the cover lets a clk reset come between the first
  // stripe and the ENABLE 0 write, and none after it.
  initial served = 1'b0;
  initial served_paused = 1'b0;
  initial resumed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_n & allocated) begin
      served <= 1'b1;
    end
    if (!reset_n) begin
      served_paused <= 1'b0;
      resumed       <= 1'b0;
    end else if (ctrl_write & ~written_enable & served) begin
      served_paused <= 1'b1;
      resumed       <= 1'b0;
    end else if (ctrl_write & written_enable & served_paused) begin
      resumed <= 1'b1;
    end
  end

  always_comb begin
    cover (resumed && reset_n && allocated);
  end

  // the ENABLE 0 write cycle itself may still allocate
  always_comb begin
    cover (ctrl_write && !written_enable && allocated);
  end

  // a STOP write with ENABLE 0 that stops a sweep with stripes left
  always_comb begin
    cover (ctrl_write && !written_enable && sweep_stopping);
  end

  // A sweep stripe taken after a stop of a pending sweep and a new start
  // shows that the stop window closes and the walker can still allocate.
  initial cut = 1'b0;
  initial restarted = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_n & sweep_stop & u_walker.sweep_pending) begin
      cut <= 1'b1;
    end
    if (cut & stopped & sweep_start & ~sweep_busy) begin
      restarted <= 1'b1;
    end
  end

  always_comb begin
    cover (restarted && reset_n && sweep_allocated);
  end

  // the STOP write cycle itself may still allocate
  always_comb begin
    cover (reset_n && sweep_stop && sweep_allocated);
  end

endmodule
