// Three-entry queue between a slice and the top merge.
// rec_ready comes from a flop that does not depend on the merge's pop, so
// the long wires between the slices and the centre stay outside the merge
// loop. It is computed as if no record left the queue, and the third entry
// keeps a slice that the merge pops every cycle at one record a cycle. Entry
// 0 is always the head, and the sort key is formed on entry.
module slice_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [31:0] rec_data,
  input  logic [2:0]  rec_channel,
  input  logic [23:0] rec_epoch,

  output logic        head_valid,
  output logic [31:0] head_record,
  output logic [2:0]  head_channel,
  output logic [39:0] head_key,
  input  logic        pop
);

  import cistus_pkg::*;

  localparam int ENTRY_WIDTH = RECORD_WIDTH + 3 + KEY_WIDTH;

  logic                   push;
  logic                   valid_second;
  logic                   valid_third;
  logic [ENTRY_WIDTH-1:0] incoming;
  logic [ENTRY_WIDTH-1:0] entry_head;
  logic [ENTRY_WIDTH-1:0] entry_second;
  logic [ENTRY_WIDTH-1:0] entry_third;
  logic                   load_head;
  logic                   load_second;
  logic                   load_third;
  logic                   head_clk;
  logic                   second_clk;
  logic                   third_clk;

  assign push = rec_valid & rec_ready;
  assign incoming = {rec_data, rec_channel, record_key(rec_data, rec_epoch)};

  // Occupancy
  // The valid flags form a thermometer code of the count. A push never
  // meets a full queue, because rec_ready is low whenever the count after
  // this edge could reach three without a pop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      valid_second <= 1'b0;
      valid_third <= 1'b0;
      rec_ready <= 1'b0;
    end else begin
      head_valid <= valid_second | push | (head_valid & ~pop);
      valid_second <= valid_third | (valid_second & (push | ~pop)) | (head_valid & push & ~pop);
      valid_third <= ~pop & (valid_third | (valid_second & push));
      rec_ready <= ~valid_third & ~(valid_second & push);
      assert (!(push && valid_third));
      assert (!(pop && !head_valid));
    end
  end

  // Entries
  // An entry may load a value that is not needed when the count drops in
  // the same cycle. It is then beyond the count and never used.
  assign load_head = pop | (push & ~head_valid);
  assign load_second = (pop & valid_second) | (push & head_valid & ~valid_second);
  assign load_third = push & valid_second;

  cistus_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (load_head),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  cistus_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (load_second),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  cistus_clock_gate u_third_gate (
    .clk       (clk),
    .enable    (load_third),
    .scan_en   (scan_en),
    .gated_clk (third_clk)
  );

  always_ff @(posedge head_clk) begin
    entry_head <= valid_second ? entry_second : incoming;
  end

  always_ff @(posedge second_clk) begin
    entry_second <= valid_third ? entry_third : incoming;
  end

  always_ff @(posedge third_clk) begin
    entry_third <= incoming;
  end

  assign head_record = entry_head[ENTRY_WIDTH-1 -: RECORD_WIDTH];
  assign head_channel = entry_head[KEY_WIDTH +: 3];
  assign head_key = entry_head[KEY_WIDTH-1:0];

endmodule
