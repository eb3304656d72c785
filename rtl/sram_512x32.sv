// =============================================================================
// sram_512x32.sv    One write port, one read port, 512 x 32
// =============================================================================

module sram_512x32 (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  // Port 0 only writes, so its read data stays unconnected
  sky130_sram_2kbyte_1rw1r_32x512_8 #(
    .VERBOSE (0)
  ) u_macro (
    .clk0   (clk),
    .csb0   (~wr_en),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (rd_data)
  );

  // A read of the row written at the same edge is not characterized.
  // Unknown enables before reset are not counted as an access.
  same_row_access : assert property (@(posedge clk) !(wr_en === 1'b1 && rd_en === 1'b1 && wr_addr === rd_addr));

endmodule
