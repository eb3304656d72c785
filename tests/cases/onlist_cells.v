// =============================================================================
// onlist_cells.v    Netlist with approved, physical and macro cells only
// =============================================================================

module onlist_leaf (
  input  wire a,
  input  wire b,
  output wire y
);

  sky130_fd_sc_hd__nand2_1 u_nand (.A(a), .B(b), .Y(y));

endmodule

module onlist_cells (
  input  wire        clk,
  input  wire        enable,
  input  wire        scan_en,
  input  wire [8:0]  addr,
  input  wire [31:0] wdata,
  output wire [31:0] rdata,
  output wire        y
);

  wire gated_clk;
  wire nand_out;

  sky130_fd_sc_hd__sdlclkp_4 \u_gate.u_cell  (.CLK(clk), .GATE(enable), .SCE(scan_en), .GCLK(gated_clk));
  sky130_fd_sc_hd__dfxtp_1 \q_reg[0]  (.CLK(gated_clk), .D(nand_out), .Q(y));
  onlist_leaf u_leaf (.a(enable), .b(scan_en), .y(nand_out));

  (* keep *)
  sky130_sram_2kbyte_1rw1r_32x512_8 \g_lane[0].u_lane.u_store.u_way0.u_macro  (
    .clk0   (gated_clk),
    .csb0   (1'b1),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (),
    .clk1   (clk),
    .csb1   (1'b0),
    .addr1  (addr),
    .dout1  (rdata)
  );

  /* Physical cells
     sky130_fd_sc_hd__mux4_1 u_commented (); */
  sky130_fd_sc_hd__tapvpwrvgnd_1 TAP_1 ();
  sky130_fd_sc_hd__decap_12 FILLER_0_12 ();
  sky130_fd_sc_hd__fill_2 FILLER_0_24 ();

endmodule
