// clk side of the APB request and acknowledge handshake.
// When the synchronized request is seen high, the address, direction and
// write data are captured in this domain and the access is executed one
// cycle later. Read data and error are held in registers for the pclk side
// until the request falls. After a reset of either domain the request must
// first be seen low before a new one is accepted.
module handshake_target (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pclk_reset_n,
  input  logic        request,
  input  logic [9:0]  request_address,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,

  output logic        access,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  logic       request_seen;
  logic       pclk_running;
  logic [1:0] settled;
  logic       armed;
  logic       accept;
  logic       capture_clk;
  logic       response_clk;

  // Synchronizers
  cistus_sync #(.RESET_VALUE(1'b0)) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  cistus_sync #(.RESET_VALUE(1'b0)) u_pclk_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (pclk_reset_n),
    .data_out (pclk_running)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled <= 2'b00;
    end else begin
      settled <= {settled[0], 1'b1};
    end
  end

  // Handshake
  // A request that was high when either side left reset may be left over
  // from an abandoned transfer, so we arm only after seeing it low.
  assign accept = armed & pclk_running & request_seen & ~acknowledge & ~access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      access <= 1'b0;
      acknowledge <= 1'b0;
    end else if (!pclk_running) begin
      armed <= 1'b0;
      access <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      armed <= armed | (settled[1] & ~request_seen);
      access <= accept;
      acknowledge <= access | (acknowledge & request_seen);
    end
  end

  // Request capture
  // The pclk side holds these registers stable while the request is high,
  // so they are taken over without synchronizers.
  cistus_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_address <= request_address;
    access_write <= request_write;
    access_wdata <= request_wdata;
  end

  // Response
  // Loaded only for an accepted request and never reset, so a read that
  // was executed before rst_n asserted can still return its value.
  cistus_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (access),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= read_data;
    response_error <= read_error;
  end

endmodule
