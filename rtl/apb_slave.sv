// APB slave in the pclk domain.
// Each transfer is handed to the clk domain by a four-phase request and
// acknowledge handshake, and completes when the synchronized acknowledge
// rises. While the clk domain is in reset, transfers complete at once with
// an error instead.
module apb_slave (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,

  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:2] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  input  logic        clk_reset_n,
  output logic        request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  logic       acknowledge_seen;
  logic       clk_running;
  logic [1:0] settled;
  logic       waiting;
  logic       pending;
  logic       start;
  logic       finish;
  logic       abort;
  logic       reject;
  logic       capture_clk;
  logic       response_clk;
  logic [31:0] response_next;

  // Synchronizers
  cistus_sync #(.RESET_VALUE(1'b0)) u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (presetn),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  cistus_sync #(.RESET_VALUE(1'b0)) u_clk_reset_sync (
    .clk      (pclk),
    .rst_n    (presetn),
    .data_in  (clk_reset_n),
    .data_out (clk_running)
  );

  // Both synchronizers hold their reset value for two edges after reset.
  // Transfers wait until they carry real samples, so that a refilling
  // synchronizer is not taken for a clk domain in reset.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      settled <= 2'b00;
    end else begin
      settled <= {settled[0], 1'b1};
    end
  end

  // Transfer control
  assign pending = apb_sel & ~(apb_enable & apb_ready);
  assign start = ~waiting & pending & settled[1] & clk_running & ~acknowledge_seen;
  assign reject = ~waiting & pending & settled[1] & ~clk_running;
  assign finish = waiting & acknowledge_seen;
  assign abort = waiting & ~acknowledge_seen & ~clk_running;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      waiting <= 1'b0;
      request <= 1'b0;
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
    end else begin
      waiting <= start | (waiting & ~finish & ~abort);
      request <= start | (request & ~finish & ~abort);
      apb_ready <= finish | abort | reject;
      apb_slverr <= finish ? response_error : (abort | reject);
    end
  end

  // Request registers
  // These keep their value through presetn, so a request that the clk
  // side already sees is executed as it was issued.
  cistus_clock_gate u_capture_gate (
    .clk       (pclk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    request_address <= apb_addr;
    request_write <= apb_write;
    request_wdata <= apb_wdata;
  end

  // Read data
  assign response_next = finish ? response_data : 32'd0;

  // Open during reset, so that the reset also acts from a random start
  cistus_clock_gate u_response_gate (
    .clk       (pclk),
    .enable    (finish | abort | reject | ~presetn),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk or negedge presetn) begin
    if (!presetn) begin
      apb_rdata <= '0;
    end else begin
      apb_rdata <= response_next;
    end
  end

endmodule
