// Formal harness of one FIFO pair and its two head queues, with a free but legal merge and free encoders
module pair_turn_formal #(
  parameter int HEAD_DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       push,
  input  logic [1:0][31:0] push_record,
  input  logic [1:0]       select,
  input  logic             pop_allowed
);

  logic [1:0][7:0]  free_places;
  logic [1:0]       stage_room;
  logic [1:0]       head_write;
  logic [1:0][31:0] head_write_record;
  logic [1:0]       head_valid;

  fifo_pair #(
    .HEAD_DEPTH (HEAD_DEPTH)
  ) u_pair (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .push              (push),
    .push_record       (push_record),
    .free_places       (free_places),
    .stage_room        (stage_room),
    .select            (select),
    .pop_allowed       (pop_allowed),
    .head_write        (head_write),
    .head_write_record (head_write_record)
  );

  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic [31:0] head_record;
    logic [39:0] head_key;

    head_queue #(
      .DEPTH (HEAD_DEPTH)
    ) u_head (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (1'b0),
      .write        (head_write[c]),
      .write_record (head_write_record[c]),
      .select       (select[c]),
      .pop_allowed  (pop_allowed),
      .head_valid   (head_valid[c]),
      .head_record  (head_record),
      .head_key     (head_key)
    );
  end

  // Reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Merge and encoders
  // The slice merge selects at most one channel, and only one with a head entry, whether or not the output
  // register lets it pop. An encoder pushes only into staging room.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assume (select != 2'b11);
    assume (!(select[0] && !head_valid[0]));
    assume (!(select[1] && !head_valid[1]));
    assume (!(push[0] && !stage_room[0]));
    assume (!(push[1] && !stage_room[1]));
  end

  // Read arbiter in the merge's actual outcome
  logic [1:0] pop;
  logic [1:0] eligible;
  logic [1:0] empty;
  logic [1:0] refill;
  logic       both_eligible;

  assign pop = pop_allowed ? select : 2'b00;

  always_comb begin
    if (pop[0]) begin
      eligible = u_pair.g_outcome[1].eligible;
      empty = u_pair.g_outcome[1].empty;
      refill = u_pair.g_outcome[1].refill;
    end else if (pop[1]) begin
      eligible = u_pair.g_outcome[2].eligible;
      empty = u_pair.g_outcome[2].empty;
      refill = u_pair.g_outcome[2].refill;
    end else begin
      eligible = u_pair.g_outcome[0].eligible;
      empty = u_pair.g_outcome[0].empty;
      refill = u_pair.g_outcome[0].refill;
    end
  end

  assign both_eligible = eligible[0] & eligible[1];

  // Claims, entries and reads in flight of each channel
  logic [1:0][HEAD_DEPTH-1:0] claimed;
  logic [1:0][HEAD_DEPTH-1:0] occupied;
  logic [1:0]                 nonempty;
  logic [1:0]                 short;
  logic [1:0][2:0]            claim_count;
  logic [1:0][2:0]            entry_count;
  logic [1:0][2:0]            read_count;
  logic [1:0][7:0]            stored;
  logic [1:0]                 freed;
  logic [1:0][2:0]            stage_valid;

  assign claimed = u_pair.claimed;
  assign nonempty = u_pair.nonempty;
  assign occupied[0] = g_channel[0].u_head.occupied;
  assign occupied[1] = g_channel[1].u_head.occupied;
  assign stored[0] = u_pair.g_channel[0].stored;
  assign stored[1] = u_pair.g_channel[1].stored;
  assign freed[0] = u_pair.g_channel[0].freed;
  assign freed[1] = u_pair.g_channel[1].freed;
  assign stage_valid[0] = u_pair.g_channel[0].stage_valid;
  assign stage_valid[1] = u_pair.g_channel[1].stage_valid;

  for (genvar c = 0; c < 2; c++) begin : g_count
    assign short[c] = ~claimed[c][HEAD_DEPTH-1];
    assign claim_count[c] = 3'($countones(claimed[c]));
    assign entry_count[c] = 3'($countones(occupied[c]));
    assign read_count[c] = 3'(u_pair.data_valid && u_pair.data_channel == c)
                         + 3'(u_pair.read_valid && u_pair.read_channel == c);
  end

  // Turn and empty rule decide no read
  always_comb begin
    if (rst_n) begin
      refill_wins: assert (!both_eligible || (refill[0] && u_pair.issue == 2'b01)
                                          || (refill[1] && u_pair.issue == 2'b10));
      never_empty: assert (empty == 2'b00);
      fifo_claims_0: assert (!nonempty[0] || claimed[0][HEAD_DEPTH-2]);
      fifo_claims_1: assert (!nonempty[1] || claimed[1][HEAD_DEPTH-2]);
      one_short: assert (!(nonempty[0] && short[0] && nonempty[1] && short[1]));
    end
  end

  // Invariants for the induction
  function automatic logic thermometer(input logic [7:0] code);
    return (code & (code + 8'd1)) == '0;
  endfunction

  for (genvar c = 0; c < 2; c++) begin : g_invariant
    always_comb begin
      if (rst_n) begin
        claims_code: assert (thermometer(8'(claimed[c])));
        entries_code: assert (thermometer(8'(occupied[c])));
        claims_balance: assert (claim_count[c] == entry_count[c] + read_count[c]);
        stored_freed: assert (stored[c] >= 8'(freed[c]));
        stored_limit: assert (stored[c] <= 8'(u_pair.FIFO_DEPTH));
        unread_entry: assert (nonempty[c] == (stored[c] > 8'(freed[c])));
        stage_code: assert (thermometer(8'(stage_valid[c])));
        places_balance: assert (free_places[c] + 8'($countones(stage_valid[c])) + stored[c] == u_pair.PLACES);
      end
    end
  end

  // Both channels may read and one of them is being refilled
  always_comb begin
    if (rst_n) begin
      refill_lower: cover (both_eligible && refill[0]);
      refill_upper: cover (both_eligible && refill[1]);
    end
  end

endmodule
