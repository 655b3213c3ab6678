// Eight-way merge of the channels' oldest records in sort-key order
//
// The keys of all eight head entries are compared pairwise in one cycle. A channel wins when its key comes
// strictly before that of every valid lower channel and before or equal to that of every valid higher channel, so
// ties go to the lower channel. When no channel wins, which takes valid keys spread over half of the key space,
// the lowest valid channel is taken, so the merge never stalls. The winner is popped into the output register in
// the same cycle whenever that register is empty or being read.
module slice_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [7:0]       head_valid,
  input  logic [7:0][31:0] head_record,
  input  logic [7:0][39:0] head_key,
  output logic [7:0]       select,
  output logic             pop_allowed,

  output logic             rec_valid,
  input  logic             rec_ready,
  output logic [31:0]      rec_data,
  output logic [2:0]       rec_channel,
  output logic [23:0]      rec_epoch
);

  import cistus_pkg::*;

  localparam int CHANNELS = 8;

  logic [CHANNELS-1:0][CHANNELS-1:0]  beats;
  logic [CHANNELS-1:0]                winner;
  logic [CHANNELS-1:0]                lowest_valid;
  logic                               any_valid;
  logic                               load;
  logic                               output_clk;
  logic [CHANNELS:0][31:0]            record_chain;
  logic [CHANNELS:0][23:0]            epoch_chain;
  logic [CHANNELS:0][2:0]             channel_chain;

  // Pairwise key order, beats[i][j] when channel i may be taken ahead of channel j
  for (genvar i = 0; i < CHANNELS; i++) begin : g_lower
    assign beats[i][i] = 1'b1;

    for (genvar j = i + 1; j < CHANNELS; j++) begin : g_higher
      key_order_t order;

      assign order = key_order(head_key[i], head_key[j]);
      assign beats[i][j] = order.first_not_after | ~head_valid[j];
      assign beats[j][i] = order.second_before | ~head_valid[i];
    end
  end

  // Winner, or the lowest valid channel when there is none
  assign lowest_valid[0] = head_valid[0];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_select
    assign winner[c] = head_valid[c] & (&beats[c]);

    if (c > 0) begin : g_above
      assign lowest_valid[c] = head_valid[c] & (head_valid[c-1:0] == '0);
    end
  end

  assign select = (winner != '0) ? winner : lowest_valid;
  assign any_valid = head_valid != '0;
  assign pop_allowed = ~rec_valid | rec_ready;
  assign load = any_valid & pop_allowed;

  // Selected record
  assign record_chain[0] = '0;
  assign epoch_chain[0] = '0;
  assign channel_chain[0] = '0;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_output
    assign record_chain[c+1] = record_chain[c] | (head_record[c] & {32{select[c]}});
    assign epoch_chain[c+1] = epoch_chain[c]
                            | (head_key[c][KEY_WIDTH-1:KEY_WIDTH-EPOCH_WIDTH] & {EPOCH_WIDTH{select[c]}});
    assign channel_chain[c+1] = channel_chain[c] | (3'(c) & {3{select[c]}});
  end

  // Output register
  cistus_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_data <= '0;
      rec_channel <= '0;
      rec_epoch <= '0;
    end else begin
      rec_data <= record_chain[CHANNELS];
      rec_channel <= channel_chain[CHANNELS];
      rec_epoch <= epoch_chain[CHANNELS];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= any_valid | (rec_valid & ~rec_ready);
      assert ((select & (select - 8'd1)) == '0);
      assert ((select != '0) == any_valid);
    end
  end

endmodule
