// =============================================================================
// remap_ram_cut.sv
// Remap table macro cut for the walker proofs
// =============================================================================

// Read data is unknown, which setundef turns into a free value in every
// cycle. Neither the stop nor the CTRL write property depends on the remap
// table.
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  assign rd_out = 'x;

endmodule
