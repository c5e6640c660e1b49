// =============================================================================
// bank_forward_props.sv
// Properties of the bank pipeline with forwarding
// =============================================================================

// The inputs change freely in every step. The tracked row is a register that
// only holds its value, so it keeps the free value of its initial state.
module bank_forward_props (
  input logic         clk,
  input logic         load_request,
  input logic [7:0]   load_row,
  input logic [127:0] load_word
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic [7:0]   tracked_row;

  always_ff @(posedge clk) begin
    tracked_row <= tracked_row;
  end

  logic         reset_n;
  logic         init_busy;
  logic         load;
  logic         phase;
  logic [2:0]   step;

  logic         busy;
  logic         drain_valid;
  logic [127:0] drain_data;

  // Step 0 is reset, step 1 zeroes the tracked row through the fill port, and
  // words follow from step 2 on.
  initial step = 3'd0;

  always_ff @(posedge clk) begin
    if (step != 3'd7) begin
      step <= step + 3'd1;
    end
  end

  assign reset_n   = (step != 3'd0);
  assign init_busy = (step == 3'd1);

  // The crossbar grants a bank only in every second cycle.
  initial phase = 1'b0;

  always_ff @(posedge clk) begin
    phase <= ~phase;
  end

  assign load = load_request & phase & (step >= 3'd2);

  xre_bank dut (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (1'b0),
    .init_busy   (init_busy),
    .fill_row    (tracked_row),
    .load        (load),
    .load_row    (load_row),
    .load_word   (load_word),
    .busy        (busy),
    .drain_read  (1'b0),
    .drain_row   (8'd0),
    .drain_valid (drain_valid),
    .drain_data  (drain_data)
  );

  // ---------------------------------------------------------------------------
  // Reference for the tracked row
  // ---------------------------------------------------------------------------

  // A word sent in cycle c is written in cycle c + 4, at the fifth edge after
  // the crossbar took it.
  logic [3:0]        sent;
  logic [3:0][127:0] sent_word;
  logic [127:0]      written;
  logic              write_tracked;

  initial sent = 4'd0;

  always_ff @(posedge clk) begin
    sent[0]      <= load & (load_row == tracked_row);
    sent_word[0] <= load_word;
    for (int stage = 1; stage < 4; stage++) begin
      sent[stage]      <= sent[stage-1];
      sent_word[stage] <= sent_word[stage-1];
    end
  end

  assign write_tracked = reset_n
                       & ~init_busy
                       & dut.sram_enable
                       & dut.sram_write
                       & (dut.sram_address == tracked_row);

  initial written = 128'd0;

  always_ff @(posedge clk) begin
    if (write_tracked) begin
      written <= dut.sram_write_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------

  always_comb begin
    if (step >= 3'd2) begin
      // every write of the row is the XOR of all words sent to it so far
      assert (write_tracked == sent[3]);
      if (write_tracked) begin
        assert (dut.sram_write_data == (written ^ sent_word[3]));
      end
    end
  end

  // A closed clock gate must not hide a change of any pipeline register.
  localparam int HELD_BITS = 4 + 8 + 128 + 8 + 128 + 8 + 128;

  logic                 gate_closed;
  logic [HELD_BITS-1:0] held;
  logic [HELD_BITS-1:0] held_before;

  assign held = {dut.input_valid, dut.read_valid, dut.xor_valid, dut.result_valid,
                 dut.input_row, dut.input_word, dut.xor_row, dut.xor_word,
                 dut.result_row, dut.result_q};

  always_ff @(posedge clk) begin
    gate_closed <= reset_n & ~dut.clock_enable;
    held_before <= held;
  end

  initial gate_closed = 1'b0;

  always_comb begin
    if (gate_closed) begin
      assert (held == held_before);
    end
  end

endmodule
