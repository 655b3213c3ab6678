// Fail FIFOs of two channels in one two-port SRAM
//
// Each channel stages its records in three registers. A staged record falls through into the channel's head
// queue when its FIFO half is empty, no read of the channel is in flight and the head queue has room, all judged
// from registers; otherwise port A writes it into the channel's half of the SRAM, taking turns with the partner.
// Port B refills a head queue from the SRAM, and a pop from the merge in the same cycle counts as room there, so
// the late pop only moves the read address mux and never reaches port A.
module fifo_pair #(
  parameter int HEAD_DEPTH = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [1:0]       push,
  input  logic [1:0][31:0] push_record,
  output logic [1:0][7:0]  free_places,
  output logic [1:0]       stage_room,

  input  logic [1:0]       select,
  input  logic             pop_allowed,

  output logic [1:0]       head_write,
  output logic [1:0][31:0] head_write_record
);

  localparam int STAGE_DEPTH = 3;
  localparam int FIFO_DEPTH = 128;
  localparam logic [7:0] PLACES = 8'(STAGE_DEPTH + FIFO_DEPTH);

  logic [1:0][31:0]                  staged_record;
  logic [1:0]                        in_flight;
  logic [1:0]                        fall_through;
  logic [1:0][6:0]                   write_pointer;
  logic [1:0]                        pending;
  logic [1:0]                        write_grant;
  logic                              write_turn;
  logic                              write_enable;
  logic [7:0]                        write_address;
  logic [31:0]                       write_data;

  logic [1:0][HEAD_DEPTH-1:0]        claimed;
  logic                              read_turn;
  logic [1:0][6:0]                   read_pointer;
  logic [1:0]                        nonempty;
  logic [1:0]                        issue;
  logic [1:0]                        selected_issue;
  logic [1:0][HEAD_DEPTH-1:0]        selected_claimed;
  logic                              selected_turn;
  logic [1:0][HEAD_DEPTH-1:0]        next_claimed;
  logic                              next_read_turn;
  logic                              read_enable;
  logic                              address_upper;
  logic [7:0]                        read_address;
  logic                              data_valid;
  logic                              data_channel;
  logic [31:0]                       read_data;
  logic                              read_clk;
  logic                              read_valid;
  logic                              read_channel;
  logic [31:0]                       read_record;

  // Port A arbitration
  assign write_grant[1] = pending[1] & (~pending[0] | write_turn);
  assign write_grant[0] = pending[0] & ~write_grant[1];
  assign write_enable = pending[0] | pending[1];
  assign write_address = write_grant[1] ? {1'b1, write_pointer[1]} : {1'b0, write_pointer[0]};
  assign write_data = write_grant[1] ? staged_record[1] : staged_record[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_turn <= 1'b0;
    end else if (write_enable) begin
      write_turn <= write_grant[0];
    end
  end

  // Staging, pointers and free places of each channel
  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic [STAGE_DEPTH-1:0]       stage_valid;
    logic [STAGE_DEPTH-1:0][31:0] stage_record;
    logic [STAGE_DEPTH-1:0]       kept;
    logic [STAGE_DEPTH-1:0]       load;
    logic [STAGE_DEPTH-1:0]       shift;
    logic [6:0]                   write_count;
    logic [6:0]                   read_count;
    logic [7:0]                   stored;
    logic [7:0]                   unread;
    logic                         freed;
    logic [6:0]                   read_next;
    logic [7:0]                   free_count;
    logic                         leave;

    // Fall-through or SRAM write
    // A record that finds the FIFO half empty but reads still in flight waits, so that the head queue fills in
    // order through one input. The head room is taken from the registered claims, since a same-cycle pop
    // would otherwise reach port A's enables.
    assign in_flight[c] = (data_valid & (data_channel == c)) | (read_valid & (read_channel == c));
    assign fall_through[c] = stage_valid[0] & ~nonempty[c] & ~in_flight[c] & ~claimed[c][HEAD_DEPTH-1];
    assign pending[c] = stage_valid[0] & ~stored[7] & (nonempty[c] | claimed[c][HEAD_DEPTH-1]);
    assign staged_record[c] = stage_record[0];
    assign leave = write_grant[c] | fall_through[c];

    // Head queue input
    assign head_write[c] = fall_through[c] | (read_valid & (read_channel == c));
    assign head_write_record[c] = fall_through[c] ? stage_record[0] : read_record;

    // Entries still full after this cycle
    assign kept = leave ? (stage_valid >> 1) : stage_valid;
    assign stage_room[c] = ~kept[STAGE_DEPTH-1];

    for (genvar i = 0; i < STAGE_DEPTH; i++) begin : g_entry
      logic        entry_clk;
      logic [31:0] entry_next;
      logic [31:0] held_record;

      if (i == 0) begin : g_head
        assign load[i] = push[c] & ~kept[i];
      end else begin : g_body
        assign load[i] = push[c] & kept[i-1] & ~kept[i];
      end

      if (i == STAGE_DEPTH - 1) begin : g_tail
        assign shift[i] = 1'b0;
        assign entry_next = push_record[c];
      end else begin : g_move
        assign shift[i] = leave & stage_valid[i+1];
        assign entry_next = shift[i] ? stage_record[i+1] : push_record[c];
      end

      cistus_clock_gate u_gate (
        .clk       (clk),
        .enable    (load[i] | shift[i]),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        held_record <= entry_next;
      end

      assign stage_record[i] = held_record;
    end

    // A read frees its SRAM place and its free place one edge after the read, when the data register holds it.
    // That keeps the counters off the late read decision, and only delays a freed place by one cycle. A
    // fall-through frees its place as it leaves staging, never in the cycle of a freeing read, since a read in
    // the data register holds it back.
    assign freed = data_valid & (data_channel == c);
    assign unread = stored + 8'(write_grant[c]) - 8'(freed);
    assign read_next = read_count + 7'd1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid <= '0;
        write_count <= '0;
        read_count <= '0;
        stored <= '0;
        nonempty[c] <= 1'b0;
        free_count <= PLACES;
      end else begin
        stage_valid <= kept | load;
        write_count <= write_count + 7'(write_grant[c]);
        stored <= unread;
        free_count <= free_count - 8'(push[c]) + 8'(freed | fall_through[c]);
        if (issue[c]) begin
          read_count <= read_next;
          nonempty[c] <= unread > 8'd1;
        end else begin
          nonempty[c] <= unread != '0;
        end
        assert (!(push[c] && !stage_room[c]));
        assert (stored <= 8'(FIFO_DEPTH));
        assert (nonempty[c] == (stored > 8'(freed)));
        assert (free_count <= PLACES);
        assert (!(fall_through[c] && (write_grant[c] || freed)));
        assert (!(nonempty[c] && !claimed[c][HEAD_DEPTH-2]));
      end
    end

    assign write_pointer[c] = write_count;
    assign read_pointer[c] = read_count;
    assign free_places[c] = free_count;
  end

  // Port B arbitration for each outcome of the merge: no pop from this pair (0), a pop of the lower channel (1)
  // or of the upper channel (2). An empty head queue is served first, then the channel popped in the cycle, so
  // that a channel that drains at one record per cycle keeps its head queue full. Otherwise the turn
  // alternates. A channel's claims (head entries plus reads in flight) are kept as a thermometer code, so that
  // neither the credit nor the update needs an adder behind the merge, and a fall-through adds a claim as a
  // read does. Only entries written at an earlier edge are read, so port B never reads the address that port A
  // writes.
  for (genvar outcome = 0; outcome < 3; outcome++) begin : g_outcome
    logic [1:0]                  pop;
    logic [1:0]                  eligible;
    logic [1:0]                  empty;
    logic [1:0]                  refill;
    logic [1:0]                  choice;
    logic [1:0]                  added;
    logic [1:0][HEAD_DEPTH-1:0]  claimed_after;
    logic                        turn_after;

    assign pop[0] = outcome == 1;
    assign pop[1] = outcome == 2;

    for (genvar c = 0; c < 2; c++) begin : g_channel
      assign eligible[c] = nonempty[c] & (~claimed[c][HEAD_DEPTH-1] | pop[c]);
      assign added[c] = choice[c] | fall_through[c];
      assign claimed_after[c] = (added[c] & ~pop[c]) ? {claimed[c][HEAD_DEPTH-2:0], 1'b1}
                              : (pop[c] & ~added[c]) ? {1'b0, claimed[c][HEAD_DEPTH-1:1]}
                              : claimed[c];
    end

    assign empty[0] = eligible[0] & ~claimed[0][0];
    assign empty[1] = eligible[1] & ~claimed[1][0];
    assign refill[0] = pop[0] & eligible[0];
    assign refill[1] = pop[1] & eligible[1];
    assign choice[1] = (empty[0] | empty[1]) ? empty[1] & (~empty[0] | read_turn)
                     : refill[1] | (eligible[1] & ~refill[0] & (~eligible[0] | read_turn));
    assign choice[0] = eligible[0] & ~choice[1];
    assign turn_after = (choice[0] | choice[1]) ? choice[0] : read_turn;
  end

  // The merge decides late in the cycle, so it only picks one of the prepared outcomes, and the output
  // handshake picks last
  always_comb begin
    if (select[0]) begin
      selected_issue = g_outcome[1].choice;
      selected_claimed = g_outcome[1].claimed_after;
      selected_turn = g_outcome[1].turn_after;
    end else if (select[1]) begin
      selected_issue = g_outcome[2].choice;
      selected_claimed = g_outcome[2].claimed_after;
      selected_turn = g_outcome[2].turn_after;
    end else begin
      selected_issue = g_outcome[0].choice;
      selected_claimed = g_outcome[0].claimed_after;
      selected_turn = g_outcome[0].turn_after;
    end
  end

  assign issue = pop_allowed ? selected_issue : g_outcome[0].choice;
  assign next_claimed = pop_allowed ? selected_claimed : g_outcome[0].claimed_after;
  assign next_read_turn = pop_allowed ? selected_turn : g_outcome[0].turn_after;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claimed <= '0;
      read_turn <= 1'b0;
    end else begin
      claimed <= next_claimed;
      read_turn <= next_read_turn;
      assert (!(select[0] && pop_allowed && !claimed[0][0]));
      assert (!(select[1] && pop_allowed && !claimed[1][0]));
    end
  end

  // The SRAM reads whenever a channel has a written entry, and the late decision only steers the address to the
  // channel that gets the read. A read that no channel takes is discarded at the pin register.
  assign read_enable = nonempty[0] | nonempty[1];
  assign address_upper = issue[1] | (~issue[0] & ~nonempty[0]);
  assign read_address = address_upper ? {1'b1, read_pointer[1]} : {1'b0, read_pointer[0]};

  cistus_sram_2p u_sram (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // Read data at the SRAM pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_channel <= 1'b0;
      read_valid <= 1'b0;
      read_channel <= 1'b0;
    end else begin
      data_valid <= issue[0] | issue[1];
      data_channel <= issue[1];
      read_valid <= data_valid;
      read_channel <= data_channel;
    end
  end

  cistus_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (data_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_record <= read_data;
  end

endmodule
