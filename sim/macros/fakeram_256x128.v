// =============================================================================
// fakeram_256x128.v
// Simulation model of the kit's 256 x 128 SRAM
// =============================================================================

// Read data is registered at the clock edge, and a write returns the old
// contents of the row. With the chip enable low the output goes unknown, as in
// the kit's model. The write replaces the row; the kit's model ORs it in.
module fakeram_256x128 (
  output reg  [127:0]      rd_out,
  input  wire [7:0]        addr_in,
  input  wire              we_in,
  input  wire [127:0]      wd_in,
  input  wire              clk,
  input  wire              ce_in
);

  reg [127:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
