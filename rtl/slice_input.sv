// Input registers of the slice
module slice_input (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  cmp_fail,
  input  logic [7:0]  cmp_mask,
  input  logic        cycle_valid,
  input  logic [39:0] cycle_count,
  input  logic [7:0]  cfg_channel_enable,
  input  logic [7:0]  cfg_parity_inject,
  input  logic        cfg_flush,

  output logic [7:0]  fail,
  output logic [7:0]  mask,
  output logic        valid,
  output logic [39:0] count,
  output logic [7:0]  channel_enable,
  output logic [7:0]  parity_inject,
  output logic        flush
);

  // Compare inputs and configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
      mask <= '0;
      valid <= 1'b0;
      channel_enable <= '0;
      parity_inject <= '0;
      flush <= 1'b0;
    end else begin
      fail <= cmp_fail;
      mask <= cmp_mask;
      valid <= cycle_valid;
      channel_enable <= cfg_channel_enable;
      parity_inject <= cfg_parity_inject;
      flush <= cfg_flush;
    end
  end

  // The count matters only in a valid cycle, so it needs no reset
  always_ff @(posedge clk) begin
    count <= cycle_count;
  end

endmodule
