// Write enables of the slice's four SRAMs at every clock edge of the slice bench
`timescale 1ns / 1ps

module virus_window_monitor;

  logic [3:0] written;
  longint edges = 0;

  assign written = {cistus_slice_tb.dut.u_pair3.u_sram.write_access,
                    cistus_slice_tb.dut.u_pair2.u_sram.write_access,
                    cistus_slice_tb.dut.u_pair1.u_sram.write_access,
                    cistus_slice_tb.dut.u_pair0.u_sram.write_access};

  // The enables are sampled as the SRAMs sample them, before the edge's updates
  always @(posedge cistus_slice_tb.clk) begin
    edges++;
    $display("WINDOW edge %.3f %b", $realtime, written);
  end

  final
    $display("WINDOW edges %0d", edges);

endmodule
