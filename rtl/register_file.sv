// Configuration and status registers in the clk domain.
// An access from the handshake reads or writes one register in one cycle.
// FLUSH, CLEAR_COUNTERS and PARITY_INJECT writes become one-cycle pulses,
// the two flag registers are write-one-to-clear with hardware setting
// first, and DROP_COUNT adds the overflow events through a two-stage
// population count.
module register_file (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              access,
  input  logic              access_write,
  input  logic [9:0]        access_address,
  input  logic [31:0]       access_wdata,
  output logic [31:0]       read_data,
  output logic              read_error,

  output logic [31:0]       cfg_channel_enable,
  output logic [31:0]       cfg_parity_inject,
  output logic              cfg_flush,
  output logic              clear_counters,
  output logic [7:0]        packet_length,
  output logic [15:0]       idle_time,

  input  logic [31:0]       ovf_event,
  input  logic              parity_error_valid,
  input  logic [4:0]        parity_error_channel,
  input  logic [31:0]       parity_error_count,
  input  logic [31:0][31:0] record_count,
  input  logic [8:0]        buffer_level,
  input  logic              flush_pending
);

  localparam logic [31:0] ID_VALUE = 32'hC157_F1C0;

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
  localparam logic [9:0] ADDRESS_CHANNEL_ENABLE = 10'h002;
  localparam logic [9:0] ADDRESS_PARITY_INJECT = 10'h003;
  localparam logic [9:0] ADDRESS_PACKET_LENGTH = 10'h004;
  localparam logic [9:0] ADDRESS_IDLE_TIME = 10'h005;
  localparam logic [9:0] ADDRESS_OVERFLOW_FLAGS = 10'h006;
  localparam logic [9:0] ADDRESS_PARITY_FLAGS = 10'h007;
  localparam logic [9:0] ADDRESS_PARITY_ERROR_COUNT = 10'h008;
  localparam logic [9:0] ADDRESS_DROP_COUNT = 10'h009;
  localparam logic [9:0] ADDRESS_STATUS = 10'h00A;

  logic        enable;
  logic [31:0] channel_enable;
  logic [31:0] overflow_flags;
  logic [31:0] parity_flags;
  logic [31:0] drop_count;
  logic [31:0] overflow_seen;
  logic [5:0]  drops;
  logic [5:0]  drops_seen;
  logic [31:0] parity_set;
  logic        counters_bank;
  logic        write;
  logic        channel_enable_clk;
  logic        limits_clk;
  logic        drop_clk;
  logic        in_reset;

  // Gates of registers with a reset stay open during reset. A simulation
  // that starts from random state may see no falling edge of rst_n, and
  // those registers then still reset on the clock.
  assign in_reset = ~rst_n;

  // Decode
  assign write = access & access_write;
  assign counters_bank = access_address[9:5] == 5'b00010;

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      cfg_flush <= 1'b0;
      clear_counters <= 1'b0;
      cfg_parity_inject <= '0;
    end else begin
      if (write && access_address == ADDRESS_CONTROL) begin
        enable <= access_wdata[0];
      end
      cfg_flush <= write & (access_address == ADDRESS_CONTROL) & access_wdata[1];
      clear_counters <= write & (access_address == ADDRESS_CONTROL) & access_wdata[2];
      cfg_parity_inject <= (write && access_address == ADDRESS_PARITY_INJECT) ? access_wdata : 32'd0;
    end
  end

  cistus_clock_gate u_channel_enable_gate (
    .clk       (clk),
    .enable    ((write & (access_address == ADDRESS_CHANNEL_ENABLE)) | in_reset),
    .scan_en   (scan_en),
    .gated_clk (channel_enable_clk)
  );

  always_ff @(posedge channel_enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_enable <= '1;
    end else begin
      channel_enable <= access_wdata;
    end
  end

  assign cfg_channel_enable = channel_enable & {32{enable}};

  // Packet limits
  cistus_clock_gate u_limits_gate (
    .clk       (clk),
    .enable    ((write & ((access_address == ADDRESS_PACKET_LENGTH) | (access_address == ADDRESS_IDLE_TIME))) | in_reset),
    .scan_en   (scan_en),
    .gated_clk (limits_clk)
  );

  always_ff @(posedge limits_clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_length <= 8'h10;
      idle_time <= '0;
    end else if (access_address == ADDRESS_PACKET_LENGTH) begin
      packet_length <= access_wdata[7:0];
    end else begin
      idle_time <= access_wdata[15:0];
    end
  end

  // Flags
  always_comb begin
    parity_set = '0;
    parity_set[parity_error_channel] = parity_error_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_flags <= '0;
      parity_flags <= '0;
    end else begin
      if (write && access_address == ADDRESS_OVERFLOW_FLAGS) begin
        overflow_flags <= (overflow_flags & ~access_wdata) | ovf_event;
      end else begin
        overflow_flags <= overflow_flags | ovf_event;
      end
      if (write && access_address == ADDRESS_PARITY_FLAGS) begin
        parity_flags <= (parity_flags & ~access_wdata) | parity_set;
      end else begin
        parity_flags <= parity_flags | parity_set;
      end
    end
  end

  // Drop count
  // Up to 32 records can be lost in one cycle. The events are registered,
  // counted and added in separate cycles, and a clear empties every stage.
  always_comb begin
    drops = '0;
    for (int c = 0; c < 32; c++) begin
      drops += {5'd0, overflow_seen[c]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_seen <= '0;
      drops_seen <= '0;
    end else if (clear_counters) begin
      overflow_seen <= '0;
      drops_seen <= '0;
    end else begin
      overflow_seen <= ovf_event;
      drops_seen <= drops;
    end
  end

  cistus_clock_gate u_drop_gate (
    .clk       (clk),
    .enable    (clear_counters | (drops_seen != 6'd0) | in_reset),
    .scan_en   (scan_en),
    .gated_clk (drop_clk)
  );

  always_ff @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (clear_counters) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_count + {26'd0, drops_seen};
    end
  end

  // Read
  always_comb begin
    read_data = '0;
    read_error = 1'b0;
    if (counters_bank) begin
      read_data = record_count[access_address[4:0]];
    end else begin
      case (access_address)
        ADDRESS_ID: read_data = ID_VALUE;
        ADDRESS_CONTROL: read_data = {31'd0, enable};
        ADDRESS_CHANNEL_ENABLE: read_data = channel_enable;
        ADDRESS_PARITY_INJECT: read_data = '0;
        ADDRESS_PACKET_LENGTH: read_data = {24'd0, packet_length};
        ADDRESS_IDLE_TIME: read_data = {16'd0, idle_time};
        ADDRESS_OVERFLOW_FLAGS: read_data = overflow_flags;
        ADDRESS_PARITY_FLAGS: read_data = parity_flags;
        ADDRESS_PARITY_ERROR_COUNT: read_data = parity_error_count;
        ADDRESS_DROP_COUNT: read_data = drop_count;
        ADDRESS_STATUS: read_data = {15'd0, flush_pending, 7'd0, buffer_level};
        default: read_error = 1'b1;
      endcase
    end
  end

endmodule
