// =============================================================================
// offlist_cells.v    Netlist with cells outside the approved list
// =============================================================================

module offlist_cells (
  input  wire       clk,
  input  wire [3:0] data,
  input  wire [1:0] select,
  output wire       picked,
  output wire       late,
  output wire       held
);

  wire chosen;
  wire delayed;

  // Barred: four-input mux and delay cell
  sky130_fd_sc_hd__mux4_1 u_pick (
    .A0 (data[0]),
    .A1 (data[1]),
    .A2 (data[2]),
    .A3 (data[3]),
    .S0 (select[0]),
    .S1 (select[1]),
    .X  (chosen)
  );

  sky130_fd_sc_hd__dlygate4sd3_1 \u_delay[0] (.A(chosen), .X(delayed));

  // Barred: plain latch and a weak clock buffer
  sky130_fd_sc_hd__dlxtp_1 u_hold (.D(delayed), .GATE(clk), .Q(held));
  sky130_fd_sc_hd__clkbuf_1 u_clock (.A(clk), .X(late));

  // Approved, physical and macro cells pass
  sky130_fd_sc_hd__buf_4 u_out (.A(chosen), .X(picked));
  sky130_fd_sc_hd__tapvpwrvgnd_1 u_tap ();
  sky130_fd_sc_hd__decap_4 u_decap ();
  sky130_fd_sc_hd__fill_1 u_fill ();
  sky130_fd_sc_hd__diode_2 u_diode (.DIODE(chosen));

endmodule
