// Netlist with withdrawn cells

module withdrawn_cell (
  input  wire [3:0] data,
  input  wire [1:0] select,
  output wire       result
);

  wire picked;

  sky130_fd_sc_hd__mux4_1 u_pick (
    .A0(data[0]), .A1(data[1]), .A2(data[2]), .A3(data[3]),
    .S0(select[0]), .S1(select[1]), .X(picked)
  );

  sky130_fd_sc_hd__buf_16 u_drive (
    .A(picked), .X(result)
  );

  sky130_fd_sc_hd__dlygate4sd3_1 u_delay (
    .A(picked), .X()
  );

endmodule
