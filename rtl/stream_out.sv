// Stream output register with a skid buffer behind it.
// The output register loads on the raw stream_ready, while buffer reads are
// throttled by a registered copy of it. Four skid entries hold the beats
// that are still in flight from the SRAM when ready falls, so no beat is
// lost or repeated and a ready held high moves a beat every cycle.
module stream_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        read_issue,
  output logic        read_room,
  input  logic        read_valid,
  input  logic [63:0] read_beat,

  output logic        stream_valid,
  input  logic        stream_ready,
  output logic [63:0] stream_data
);

  localparam int SKID_DEPTH = 4;
  localparam logic [2:0] CAPACITY = 3'(SKID_DEPTH + 1);

  logic [SKID_DEPTH-1:0][63:0] skid;
  logic [1:0]  skid_write;
  logic [1:0]  skid_read;
  logic [2:0]  skid_count;
  logic        skid_empty;
  logic        load;
  logic        push;
  logic        pop;
  logic [63:0] next_data;
  logic        source_valid;
  logic        output_clk;
  logic        transfer_seen;
  logic [2:0]  in_flight;
  logic [2:0]  owned;

  // Read credit
  // in_flight counts beats from read issue to transfer, but learns of a
  // transfer one cycle late through transfer_seen. Subtracting it gives the
  // exact count after the last edge, and a read is issued only while that
  // count is below the capacity of the skid buffer and output register.
  assign owned = in_flight - {2'd0, transfer_seen};
  assign read_room = owned < CAPACITY;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transfer_seen <= 1'b0;
      in_flight <= '0;
    end else begin
      transfer_seen <= stream_valid & stream_ready;
      in_flight <= owned + {2'd0, read_issue};
    end
  end

  // Skid buffer
  // Every beat from the buffer is written into the free entry, and the
  // write pointer moves on only if the beat did not go straight to the
  // output register.
  assign skid_empty = skid_count == 3'd0;
  assign load = ~stream_valid | stream_ready;
  assign push = read_valid & ~(skid_empty & load);
  assign pop = load & ~skid_empty;

  for (genvar e = 0; e < SKID_DEPTH; e++) begin : g_skid
    logic        entry_clk;
    logic [63:0] entry;

    cistus_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (read_valid & (skid_write == 2'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= read_beat;
    end

    assign skid[e] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_write <= '0;
      skid_read <= '0;
      skid_count <= '0;
    end else begin
      skid_write <= skid_write + {1'b0, push};
      skid_read <= skid_read + {1'b0, pop};
      skid_count <= skid_count + {2'd0, push} - {2'd0, pop};
      assert (!(push && skid_count == 3'(SKID_DEPTH)));
    end
  end

  // Output register
  assign source_valid = ~skid_empty | read_valid;
  assign next_data = skid_empty ? read_beat : skid[skid_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
    end else if (load) begin
      stream_valid <= source_valid;
    end
  end

  // Open during reset, so that the reset also acts from a random start
  cistus_clock_gate u_output_gate (
    .clk       (clk),
    .enable    ((load & source_valid) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_data <= '0;
    end else begin
      stream_data <= next_data;
    end
  end

endmodule
