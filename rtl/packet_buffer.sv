// 256-beat FIFO of two SRAMs side by side, fed cut-through.
// Port A writes from a staging register and port B reads from an address
// register, so the macros see only flop outputs. A beat can be read at the
// edge after the one that writes it. The packetizer is allowed a record only
// while the beats it already holds or has sent here, and those stored, leave
// a place free.
module packet_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reserve,
  output logic        accept,
  input  logic        beat_valid,
  input  logic [63:0] beat_data,

  input  logic        read_room,
  output logic        read_issue,
  output logic        read_valid,
  output logic [63:0] read_beat,

  output logic [8:0]  level
);

  logic        write_valid;
  logic [63:0] write_beat;
  logic [7:0]  write_address;
  logic        write_clk;
  logic [8:0]  stored;
  logic [8:0]  reserved;
  logic [8:0]  reserved_next;
  logic        read_enable;
  logic [7:0]  read_address;
  logic        read_pending;
  logic [63:0] macro_data;
  logic        capture_clk;

  // Places promised to the packetizer
  // The level reported in STATUS is this count, so it reads 256 exactly
  // while the packetizer cannot take a record.
  assign level = reserved;
  assign reserved_next = reserved + {8'd0, reserve} - {8'd0, read_issue};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
      accept <= 1'b0;
    end else begin
      reserved <= reserved_next;
      accept <= ~reserved_next[8];
      assert (reserved <= 9'd256);
    end
  end

  // Write staging
  cistus_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_beat <= beat_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_address <= '0;
    end else begin
      write_valid <= beat_valid;
      write_address <= write_address + {7'd0, write_valid};
    end
  end

  // Read issue
  // A beat staged for writing counts as available, because its write edge
  // comes before the edge at which the read takes place.
  assign read_issue = read_room & ((stored != 9'd0) | write_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= '0;
      read_enable <= 1'b0;
      read_address <= '0;
      read_pending <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      stored <= stored + {8'd0, write_valid} - {8'd0, read_issue};
      read_enable <= read_issue;
      read_address <= read_address + {7'd0, read_enable};
      read_pending <= read_enable;
      read_valid <= read_pending;
      assert (!(write_valid && read_enable && write_address == read_address));
    end
  end

  // Memories
  cistus_sram_2p u_sram_low (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (write_beat[31:0]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (macro_data[31:0])
  );

  cistus_sram_2p u_sram_high (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (write_beat[63:32]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (macro_data[63:32])
  );

  // Read data capture, straight from the macro pins
  cistus_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_beat <= macro_data;
  end

endmodule
