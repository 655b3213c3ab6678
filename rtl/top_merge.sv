// Merge of the four slice queues into one record stream.
// The heads of the four queues are compared in parallel (six serial-number
// comparators), the smallest key wins with ties to the lower slice, and the
// winner is popped into the output register in the same cycle. When the
// valid keys span half the key space or more no head comes first, and the
// lowest valid slice is taken instead.
module top_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       head_valid,
  input  logic [3:0][31:0] head_record,
  input  logic [3:0][2:0]  head_channel,
  input  logic [3:0][39:0] head_key,
  output logic [3:0]       pop,

  output logic             out_valid,
  output logic [31:0]      out_record,
  output logic [4:0]       out_channel,
  input  logic             out_ready
);

  import cistus_pkg::*;

  logic [3:0][3:0]           beats;
  logic [3:0]                winner;
  logic [3:0]                lowest;
  logic [3:0]                select;
  logic                      advance;
  logic [31:0]               winner_record;
  logic [4:0]                winner_channel;
  logic [31:0]               lowest_record;
  logic [4:0]                lowest_channel;
  logic [31:0]               selected_record;
  logic [4:0]                selected_channel;
  logic                      output_clk;

  // Pairwise order
  // One comparator per pair gives both directions. Neither holds for keys
  // exactly half the key space apart.
  for (genvar i = 0; i < 4; i++) begin : g_row
    for (genvar j = 0; j < 4; j++) begin : g_column
      if (i < j) begin : g_pair
        key_order_t order;

        assign order = key_order(head_key[i], head_key[j]);
        assign beats[i][j] = order.first_not_after | ~head_valid[j];
        assign beats[j][i] = order.second_before | ~head_valid[i];
      end else if (i == j) begin : g_self
        assign beats[i][j] = 1'b1;
      end
    end
  end

  // Selection
  for (genvar s = 0; s < 4; s++) begin : g_winner
    assign winner[s] = head_valid[s] & (&beats[s]);
  end

  assign lowest[0] = head_valid[0];
  assign lowest[1] = head_valid[1] & ~head_valid[0];
  assign lowest[2] = head_valid[2] & ~(|head_valid[1:0]);
  assign lowest[3] = head_valid[3] & ~(|head_valid[2:0]);

  assign select = (|winner) ? winner : lowest;

  // Pop
  assign advance = ~out_valid | out_ready;
  assign pop = select & {4{advance}};

  // Output data
  // The data of the winner and of the lowest valid slice are formed apart
  // and chosen last, because the fallback test is the latest signal of the
  // selection.
  always_comb begin
    winner_record = '0;
    winner_channel = '0;
    lowest_record = '0;
    lowest_channel = '0;
    for (int s = 0; s < 4; s++) begin
      winner_record |= head_record[s] & {32{winner[s]}};
      winner_channel |= {2'(s), head_channel[s]} & {5{winner[s]}};
      lowest_record |= head_record[s] & {32{lowest[s]}};
      lowest_channel |= {2'(s), head_channel[s]} & {5{lowest[s]}};
    end
  end

  assign selected_record = (|winner) ? winner_record : lowest_record;
  assign selected_channel = (|winner) ? winner_channel : lowest_channel;

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      if (advance) begin
        out_valid <= |head_valid;
      end
      assert ((winner & (winner - 4'd1)) == 4'd0);
    end
  end

  cistus_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (|pop),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_record <= selected_record;
    out_channel <= selected_channel;
  end

endmodule
