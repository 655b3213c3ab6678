// Four-state run of cistus_slice: no control output unknown after reset
`timescale 1ns/1ps

module xcheck_slice_tb;

  localparam real PERIOD_NS = 7.299;
  localparam real RESET_NS = 80.0;
  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_CYCLES = 400;
  localparam int DRAIN_CYCLES = 300;
  localparam int REPORT_LIMIT = 20;

  // Channel 5 is disabled in traffic, and its compare inputs stay unknown
  localparam logic [7:0] ENABLED = 8'b1101_1111;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic [7:0]  cmp_fail = 'x;
  logic [7:0]  cmp_mask = 'x;
  logic        cycle_valid = 1'bx;
  logic [39:0] cycle_count = 'x;
  logic        rec_ready = 1'bx;
  logic [7:0]  cfg_channel_enable = 'x;
  logic [7:0]  cfg_parity_inject = 'x;
  logic        cfg_flush = 1'bx;
  logic [3:0]  scan_in = 'x;

  logic        rec_valid;
  logic [31:0] rec_data;
  logic [2:0]  rec_channel;
  logic [23:0] rec_epoch;
  logic [7:0]  ovf_event;
  logic [3:0]  scan_out;

  cistus_slice dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .cmp_fail           (cmp_fail),
    .cmp_mask           (cmp_mask),
    .cycle_valid        (cycle_valid),
    .cycle_count        (cycle_count),
    .rec_valid          (rec_valid),
    .rec_ready          (rec_ready),
    .rec_data           (rec_data),
    .rec_channel        (rec_channel),
    .rec_epoch          (rec_epoch),
    .ovf_event          (ovf_event),
    .cfg_channel_enable (cfg_channel_enable),
    .cfg_parity_inject  (cfg_parity_inject),
    .cfg_flush          (cfg_flush),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Faulty stimulus for the check's own test: +bad=reset holds rst_n unknown
  string bad = "";
  bit    checking = 0;
  int    edges = 0;
  int    data_edges = 0;
  int    records = 0;
  int    overflows = 0;
  int    unknown_control = 0;
  int    unknown_data = 0;
  int    cycle = 0;
  logic [39:0] count = 40'h00_1234_ff80;

  task automatic report(input string name, input logic [63:0] value);
    if (unknown_control + unknown_data <= REPORT_LIMIT) begin
      $display("XCHECK FAIL %0t ns cycle %0d: %s is %b", $time, cycle, name, value);
    end
  endtask

  // Control outputs at every edge, data while valid
  always @(posedge clk) begin
    if (checking) begin
      edges++;
      if ($isunknown(rec_valid)) begin
        unknown_control++;
        report("rec_valid", 64'(rec_valid));
      end
      if ($isunknown(ovf_event)) begin
        unknown_control++;
        report("ovf_event", 64'(ovf_event));
      end
      if ($isunknown(scan_out)) begin
        unknown_control++;
        report("scan_out", 64'(scan_out));
      end
      if (rec_valid === 1'b1) begin
        data_edges++;
        if ($isunknown({rec_data, rec_channel, rec_epoch})) begin
          unknown_data++;
          report("rec_data/rec_channel/rec_epoch", {rec_data, 5'b0, rec_channel, rec_epoch});
        end
        if (rec_ready === 1'b1) begin
          records++;
        end
      end
      if (ovf_event !== 8'h00) begin
        overflows++;
      end
    end
  end

  // One cycle of stimulus, driven after the falling edge
  task automatic drive(input bit traffic, input bit ready);
    @(negedge clk);
    cycle++;
    count++;
    rec_ready = ready;
    cfg_flush = 1'b0;
    cfg_parity_inject = 8'h00;
    cmp_fail = 'x;
    cmp_mask = 'x;
    cycle_valid = 1'b0;
    cycle_count = 'x;
    if (traffic && $urandom_range(3) != 0) begin
      cycle_valid = 1'b1;
      cycle_count = count;
      for (int c = 0; c < 8; c++) begin
        if (ENABLED[c]) begin
          cmp_fail[c] = $urandom_range(5) == 0;
          cmp_mask[c] = $urandom_range(3) == 0;
        end
      end
    end
  endtask

  initial begin
    void'($value$plusargs("bad=%s", bad));

    // Reset asserted at 1 ns for its minimum length, released after a
    // falling edge
    #1;
    rst_n = bad == "reset" ? 1'bx : 1'b0;
    #(RESET_NS);
    @(negedge clk);
    if (bad != "reset") begin
      rst_n = 1'b1;
    end
    cycle_valid = 1'b0;
    rec_ready = 1'b1;
    cfg_channel_enable = 8'hff;
    cfg_parity_inject = 8'h00;
    cfg_flush = 1'b0;
    checking = 1;

    // Idle, with a flush and a parity injection that find nothing to act on
    for (int i = 0; i < IDLE_CYCLES; i++) begin
      drive(0, $urandom_range(1));
      if (i == 100) begin
        cfg_flush = 1'b1;
      end
      if (i == 150) begin
        cfg_parity_inject = 8'h04;
      end
    end

    // Light traffic, with the stream mostly ready
    cfg_channel_enable = ENABLED;
    for (int i = 0; i < TRAFFIC_CYCLES; i++) begin
      drive(1, $urandom_range(7) != 0);
      if (i == 120) begin
        cfg_parity_inject = 8'h81;
      end
      if (i == 200) begin
        cfg_flush = 1'b1;
      end
    end

    // Close the open runs and drain
    for (int i = 0; i < DRAIN_CYCLES; i++) begin
      drive(0, $urandom_range(3) != 0);
      if (i == 0) begin
        cfg_flush = 1'b1;
      end
    end

    @(posedge clk);
    #1;
    $display("XCHECK cistus_slice: reset %0.1f ns, then %0d idle, %0d traffic and %0d drain cycles",
             RESET_NS, IDLE_CYCLES, TRAFFIC_CYCLES, DRAIN_CYCLES);
    if (bad != "") begin
      $display("XCHECK faulty stimulus: %s", bad);
    end
    $display("XCHECK control outputs rec_valid, ovf_event[7:0], scan_out[3:0] checked at %0d edges", edges);
    $display("XCHECK data outputs rec_data, rec_channel, rec_epoch checked at %0d edges with rec_valid high", data_edges);
    $display("XCHECK records taken %0d, edges with ovf_event %0d", records, overflows);
    $display("XCHECK unknown control outputs %0d, unknown data with valid high %0d", unknown_control, unknown_data);
    if (unknown_control + unknown_data == 0) begin
      $display("XCHECK PASS cistus_slice");
    end else begin
      $display("XCHECK FAIL cistus_slice");
    end
    $finish;
  end

  initial begin
    #(RESET_NS + PERIOD_NS * (IDLE_CYCLES + TRAFFIC_CYCLES + DRAIN_CYCLES + 50));
    $display("XCHECK FAIL cistus_slice: watchdog, the run did not finish");
    $finish;
  end

endmodule
