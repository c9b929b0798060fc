`timescale 1ns/1ps

module mbist_fault_tb;

  localparam int SLICE = 1;
  localparam int BIT = 37;

  hawkfish_dsc_tb u_bench ();

  // Bit 37 of the read data of line buffer 2 in slice 1 is held at 0. The
  // netlist keeps the macro as one instance with an escaped name, so the path
  // differs from the RTL's.
  initial begin
    u_bench.fault_slice = SLICE;
`ifdef NETLIST
    force u_bench.dut.\gen_slice[1].u_slice.u_lines.gen_line[2].u_line_buffer.u_macro .A_DOUT[BIT] = 1'b0;
`else
    force u_bench.dut.gen_slice[SLICE].u_slice.u_lines.gen_line[2].u_line_buffer.u_macro.A_DOUT[BIT] = 1'b0;
`endif
  end

endmodule
