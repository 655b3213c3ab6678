// Formal stand-in for the SRAM wrapper: read data is left free, since no control decision reads it
module cistus_sram_2p (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  (* anyseq *) logic [31:0] any_data;

  assign read_data = any_data;

endmodule
