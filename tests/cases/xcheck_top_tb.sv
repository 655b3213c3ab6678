// Four-state run of cistus_flc: no control output unknown after reset
`timescale 1ns/1ps

module xcheck_top_tb;

  localparam real CLK_PERIOD_NS = 7.299;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real PCLK_OFFSET_NS = 3.1;
  localparam real RESET_NS = 80.0;
  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_CYCLES = 600;
  localparam int DRAIN_CYCLES = 400;
  localparam int REPORT_LIMIT = 20;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_CHANNEL_ENABLE = 12'h008;
  localparam logic [11:0] REG_PARITY_INJECT = 12'h00C;
  localparam logic [11:0] REG_PACKET_LENGTH = 12'h010;
  localparam logic [11:0] REG_IDLE_TIME = 12'h014;
  localparam logic [11:0] REG_OVERFLOW_FLAGS = 12'h018;
  localparam logic [11:0] REG_DROP_COUNT = 12'h024;
  localparam logic [11:0] REG_STATUS = 12'h028;
  localparam logic [11:0] REG_RECORD_COUNT = 12'h100;
  localparam logic [11:0] REG_UNMAPPED = 12'h0F0;

  // Channels 9 and 30 are disabled in traffic, and their compare inputs stay
  // unknown. Before ENABLE is set every channel passes, so all stay unknown.
  localparam logic [31:0] ENABLED = ~(32'h1 << 9 | 32'h1 << 30);

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [31:0] cmp_fail = 'x;
  logic [31:0] cmp_mask = 'x;
  logic        cycle_valid = 1'bx;
  logic [39:0] cycle_count = 'x;
  logic        stream_ready = 1'bx;
  logic        apb_sel = 1'bx;
  logic        apb_enable = 1'bx;
  logic        apb_write = 1'bx;
  logic [11:0] apb_addr = 'x;
  logic [31:0] apb_wdata = 'x;
  logic [19:0] scan_in = 'x;

  logic        stream_valid;
  logic [63:0] stream_data;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic [19:0] scan_out;

  cistus_flc dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .cmp_fail     (cmp_fail),
    .cmp_mask     (cmp_mask),
    .cycle_valid  (cycle_valid),
    .cycle_count  (cycle_count),
    .stream_valid (stream_valid),
    .stream_ready (stream_ready),
    .stream_data  (stream_data),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_addr     (apb_addr),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(PCLK_OFFSET_NS);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // Faulty stimulus for the check's own test: +bad=reset holds rst_n unknown
  string bad = "";
  bit    checking_clk = 0;
  bit    checking_pclk = 0;
  int    clk_edges = 0;
  int    pclk_edges = 0;
  int    beat_edges = 0;
  int    beats = 0;
  int    transfers = 0;
  int    errors = 0;
  int    read_edges = 0;
  int    unknown_control = 0;
  int    unknown_data = 0;
  int    cycle = 0;
  logic [39:0] count = 40'h00_5678_ff00;
  bit    traffic = 0;
  bit    enabled = 0;

  task automatic report(input string name, input logic [63:0] value);
    if (unknown_control + unknown_data <= REPORT_LIMIT) begin
      $display("XCHECK FAIL %0t ns: %s is %b", $time, name, value);
    end
  endtask

  // clk domain outputs at every clk edge
  always @(posedge clk) begin
    if (checking_clk) begin
      clk_edges++;
      if ($isunknown(stream_valid)) begin
        unknown_control++;
        report("stream_valid", 64'(stream_valid));
      end
      if ($isunknown(scan_out)) begin
        unknown_control++;
        report("scan_out", 64'(scan_out));
      end
      if (stream_valid === 1'b1) begin
        beat_edges++;
        if ($isunknown(stream_data)) begin
          unknown_data++;
          report("stream_data", stream_data);
        end
        if (stream_ready === 1'b1) begin
          beats++;
        end
      end
    end
  end

  // APB outputs at every pclk edge, read data when a read completes
  always @(posedge pclk) begin
    if (checking_pclk) begin
      pclk_edges++;
      if ($isunknown(apb_ready)) begin
        unknown_control++;
        report("apb_ready", 64'(apb_ready));
      end
      if ($isunknown(apb_slverr)) begin
        unknown_control++;
        report("apb_slverr", 64'(apb_slverr));
      end
      if ($isunknown(scan_out)) begin
        unknown_control++;
        report("scan_out", 64'(scan_out));
      end
      if (apb_sel === 1'b1 && apb_enable === 1'b1 && apb_ready === 1'b1 && apb_write === 1'b0) begin
        read_edges++;
        if ($isunknown(apb_rdata)) begin
          unknown_data++;
          report("apb_rdata", 64'(apb_rdata));
        end
      end
    end
  end

  // APB transfer with wait states. Write data is left unknown in a read, and
  // address, direction and data are unknown outside a transfer.
  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? data : 'x;
    @(negedge pclk);
    apb_enable = 1'b1;
    do begin
      @(posedge pclk);
    end while (apb_ready !== 1'b1);
    transfers++;
    if (apb_slverr === 1'b1) begin
      errors++;
    end
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'bx;
    apb_addr = 'x;
    apb_wdata = 'x;
  endtask

  // Compare inputs after each falling edge of clk: unknown while
  // cycle_valid is low and on channels that pass
  initial begin
    wait (checking_clk);
    forever begin
      @(negedge clk);
      cycle++;
      count++;
      stream_ready = traffic ? $urandom_range(7) != 0 : $urandom_range(1);
      cmp_fail = 'x;
      cmp_mask = 'x;
      cycle_valid = 1'b0;
      cycle_count = 'x;
      if (traffic && $urandom_range(3) != 0) begin
        cycle_valid = 1'b1;
        cycle_count = count;
        if (enabled) begin
          for (int c = 0; c < 32; c++) begin
            if (ENABLED[c]) begin
              cmp_fail[c] = $urandom_range(11) == 0;
              cmp_mask[c] = $urandom_range(3) == 0;
            end
          end
        end
      end
    end
  end

  // Both resets asserted at 1 ns for their minimum length, released after a
  // falling edge of their own clock
  initial begin
    void'($value$plusargs("bad=%s", bad));
    #1;
    rst_n = bad == "reset" ? 1'bx : 1'b0;
    #(RESET_NS);
    @(negedge clk);
    if (bad != "reset") begin
      rst_n = 1'b1;
    end
    cycle_valid = 1'b0;
    stream_ready = 1'b1;
    checking_clk = 1;
  end

  initial begin
    #1;
    presetn = 1'b0;
    #(RESET_NS);
    @(negedge pclk);
    presetn = 1'b1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    checking_pclk = 1;
  end

  // Registers during idle, traffic and drain
  initial begin
    wait (checking_clk && checking_pclk);
    repeat (IDLE_CYCLES / 3) @(posedge clk);
    apb(0, REG_ID, 'x);
    apb(0, REG_STATUS, 'x);
    apb(1, REG_PARITY_INJECT, 32'h0000_0000);
    apb(0, REG_UNMAPPED, 'x);
    apb(1, REG_UNMAPPED, 32'h1234_5678);
    wait (cycle >= IDLE_CYCLES);

    // Traffic starts with every channel passing. The compare inputs are
    // known from before the write that sets ENABLE.
    traffic = 1;
    apb(1, REG_PACKET_LENGTH, 32'd4);
    apb(1, REG_IDLE_TIME, 32'd40);
    apb(1, REG_CHANNEL_ENABLE, ENABLED);
    enabled = 1;
    apb(1, REG_CONTROL, 32'h1);
    apb(1, REG_PARITY_INJECT, 32'h0001_0004);
    for (int c = 0; c < 32; c += 7) begin
      apb(0, REG_RECORD_COUNT + 12'(4 * c), 'x);
    end
    apb(0, REG_STATUS, 'x);
    wait (cycle >= IDLE_CYCLES + TRAFFIC_CYCLES);

    // Drain with a flush, then read the counters back
    traffic = 0;
    apb(1, REG_CONTROL, 32'h3);
    repeat (DRAIN_CYCLES / 2) @(posedge clk);
    apb(0, REG_OVERFLOW_FLAGS, 'x);
    apb(0, REG_DROP_COUNT, 'x);
    apb(0, REG_RECORD_COUNT, 'x);
    apb(0, REG_STATUS, 'x);
    wait (cycle >= IDLE_CYCLES + TRAFFIC_CYCLES + DRAIN_CYCLES);
    @(posedge clk);
    #1;

    $display("XCHECK cistus_flc: both resets %0.1f ns, then %0d idle, %0d traffic and %0d drain cycles of clk",
             RESET_NS, IDLE_CYCLES, TRAFFIC_CYCLES, DRAIN_CYCLES);
    if (bad != "") begin
      $display("XCHECK faulty stimulus: %s", bad);
    end
    $display("XCHECK control outputs stream_valid, scan_out[19:0] checked at %0d clk edges", clk_edges);
    $display("XCHECK control outputs apb_ready, apb_slverr, scan_out[19:0] checked at %0d pclk edges", pclk_edges);
    $display("XCHECK stream_data checked at %0d edges with stream_valid high, apb_rdata at %0d completed reads",
             beat_edges, read_edges);
    $display("XCHECK beats taken %0d, APB transfers %0d (%0d with apb_slverr)", beats, transfers, errors);
    $display("XCHECK unknown control outputs %0d, unknown data with valid high %0d", unknown_control, unknown_data);
    if (unknown_control + unknown_data == 0) begin
      $display("XCHECK PASS cistus_flc");
    end else begin
      $display("XCHECK FAIL cistus_flc");
    end
    $finish;
  end

  initial begin
    #(RESET_NS + CLK_PERIOD_NS * (IDLE_CYCLES + TRAFFIC_CYCLES + DRAIN_CYCLES + 200));
    $display("XCHECK FAIL cistus_flc: watchdog, the run did not finish");
    $finish;
  end

endmodule
