// Packet framing, parity check and record counting.
// Each record taken from the merge becomes one 64-bit beat with the packet
// header in its high word. The newest beat waits in a write-behind register
// until we know whether it ends its packet (length reached, idle time, flush
// or a lowered length), so the end-of-packet bit is always in the beat that
// is written to the packet buffer. Records are taken only while the buffer
// has a free place for them.
module packetizer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [31:0]      in_record,
  input  logic [4:0]       in_channel,
  input  logic             buffer_accept,
  output logic             take,

  output logic             beat_valid,
  output logic [63:0]      beat_data,

  input  logic [7:0]       packet_length,
  input  logic [15:0]      idle_time,
  input  logic             flush,
  input  logic             clear_counters,

  output logic             flush_pending,
  output logic             parity_error_valid,
  output logic [4:0]       parity_error_channel,
  output logic [31:0]      parity_error_count,
  output logic [31:0][31:0] record_count
);

  logic        parity_error;
  logic [7:0]  packet_count;
  logic [15:0] sequence_number;
  logic        packet_open;
  logic        full_now;
  logic        restart;
  logic [7:0]  base_count;
  logic [15:0] base_sequence;
  logic [15:0] sequence_plus_one;
  logic [15:0] sequence_plus_two;
  logic        end_now;
  logic [15:0] idle_count;
  logic [15:0] idle_next;
  logic        idle_due;
  logic [4:0]  quiet_count;
  logic        quiet_cycle;
  logic        flush_due;
  logic        close_now;
  logic        held_valid;
  logic        held_end;
  logic        held_start;
  logic [61:0] held_body;
  logic        held_move;
  logic        held_clk;
  logic        parity_count_clk;
  logic        in_reset;

  // Gates of registers with a reset stay open during reset. A simulation
  // that starts from random state may see no falling edge of rst_n, and
  // those registers then still reset on the clock.
  assign in_reset = ~rst_n;

  assign take = in_valid & buffer_accept;
  assign parity_error = ~^in_record;

  // Packet position
  // A packet that already holds PACKET_LENGTH records or more (after the
  // length was lowered) is closed before the next record is placed. Both
  // outcomes of the end test are formed from registers and chosen by
  // full_now, so that no comparison waits for another.
  assign packet_open = packet_count != 8'd0;
  assign full_now = packet_open & (packet_count >= packet_length);
  assign restart = ~packet_open | full_now;
  assign base_count = restart ? 8'd0 : packet_count;
  assign sequence_plus_one = sequence_number + 16'd1;
  assign sequence_plus_two = sequence_number + 16'd2;
  assign base_sequence = full_now ? sequence_plus_one : sequence_number;
  assign end_now = restart ? (packet_length <= 8'd1) : ({1'b0, packet_count} + 9'd1 >= {1'b0, packet_length});

  // Idle close
  // The comparison with IDLE_TIME is made on the next count and registered,
  // so that it does not lengthen the packet state update. A new IDLE_TIME
  // therefore takes effect one cycle later.
  assign idle_next = (take | ~packet_open) ? 16'd0 : idle_count + {15'd0, ~&idle_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= '0;
      idle_due <= 1'b0;
    end else begin
      idle_count <= idle_next;
      idle_due <= (idle_time != 16'd0) & ({1'b0, idle_next} + 17'd1 >= {1'b0, idle_time});
    end
  end

  // Flush
  // The flush waits for 32 consecutive cycles in which a record could have
  // been taken and none came, so that records of runs closed by the same
  // flush reach the packet first. A second flush restarts the wait.
  assign quiet_cycle = buffer_accept & ~in_valid;
  assign flush_due = flush_pending & quiet_cycle & (&quiet_count) & ~flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
      quiet_count <= '0;
    end else if (flush) begin
      flush_pending <= 1'b1;
      quiet_count <= '0;
    end else if (flush_pending) begin
      if (flush_due) begin
        flush_pending <= 1'b0;
        quiet_count <= '0;
      end else if (quiet_cycle) begin
        quiet_count <= quiet_count + 5'd1;
      end else begin
        quiet_count <= '0;
      end
    end
  end

  // Packet state
  assign close_now = packet_open & (full_now | (idle_due & ~take) | flush_due);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_count <= '0;
      sequence_number <= '0;
    end else if (take) begin
      packet_count <= end_now ? 8'd0 : base_count + 8'd1;
      if (full_now & end_now) begin
        sequence_number <= sequence_plus_two;
      end else if (full_now | end_now) begin
        sequence_number <= sequence_plus_one;
      end
    end else if (close_now) begin
      packet_count <= '0;
      sequence_number <= sequence_plus_one;
    end
  end

  // Write-behind register
  assign held_move = held_valid & (take | held_end | close_now);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_end <= 1'b0;
    end else begin
      if (take) begin
        held_valid <= 1'b1;
        held_end <= end_now;
      end else if (held_move) begin
        held_valid <= 1'b0;
        held_end <= 1'b0;
      end
      assert (packet_open == (held_valid & ~held_end));
    end
  end

  cistus_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_start <= restart;
    held_body <= {parity_error, in_channel, base_sequence, base_count, in_record};
  end

  assign beat_valid = held_move;
  assign beat_data = {held_start, held_end | close_now, held_body};

  // Parity errors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_error_valid <= 1'b0;
      parity_error_channel <= '0;
    end else begin
      parity_error_valid <= take & parity_error;
      parity_error_channel <= in_channel;
    end
  end

  cistus_clock_gate u_parity_count_gate (
    .clk       (clk),
    .enable    (clear_counters | (take & parity_error) | in_reset),
    .scan_en   (scan_en),
    .gated_clk (parity_count_clk)
  );

  always_ff @(posedge parity_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_error_count <= '0;
    end else if (clear_counters) begin
      parity_error_count <= '0;
    end else begin
      parity_error_count <= parity_error_count + 32'd1;
    end
  end

  // Record counters
  for (genvar c = 0; c < 32; c++) begin : g_counter
    logic        count_enable;
    logic        count_clk;
    logic [31:0] count;

    assign count_enable = clear_counters | (take & (in_channel == 5'(c))) | in_reset;

    cistus_clock_gate u_count_gate (
      .clk       (clk),
      .enable    (count_enable),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (clear_counters) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign record_count[c] = count;
  end

endmodule
