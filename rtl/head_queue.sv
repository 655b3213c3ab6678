// Oldest records of one channel, with the sort key of the oldest ready for the merge
//
// The queue is a ring of registers filled from the pair's read register and read at its oldest entry by the slice
// merge. The key of the oldest entry sits in its own register, so the merge compares register outputs. Its epoch
// comes from the record itself for an epoch record, and otherwise from the entry ahead of it, or from the last
// epoch record written for an entry that arrives in an empty queue. The pop is decided late in the cycle, so the
// key and the pointers are prepared for each outcome of the merge.
module head_queue #(
  parameter int DEPTH = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write,
  input  logic [31:0] write_record,

  input  logic        select,
  input  logic        pop_allowed,

  output logic        head_valid,
  output logic [31:0] head_record,
  output logic [39:0] head_key
);

  import cistus_pkg::*;

  logic [DEPTH-1:0]           write_slot;
  logic [DEPTH-1:0]           read_slot;
  logic [DEPTH-1:0]           next_slot;
  logic [DEPTH-1:0]           occupied;
  logic [DEPTH-1:0]           occupied_after_write;
  logic [DEPTH-1:0]           occupied_after_both;
  logic [DEPTH-1:0][31:0]     entry_record;
  logic [31:0]                next_record;
  logic [EPOCH_WIDTH-1:0]     epoch;
  logic                       epoch_clk;
  logic                       is_epoch_record;
  logic [EPOCH_WIDTH-1:0]     write_epoch;
  logic [EPOCH_WIDTH-1:0]     head_epoch;
  logic [EPOCH_WIDTH-1:0]     next_epoch;
  logic [KEY_WIDTH-1:0]       write_key;
  logic [KEY_WIDTH-1:0]       next_key;
  logic [KEY_WIDTH-1:0]       key_if_pop;
  logic [KEY_WIDTH-1:0]       key_if_hold;

  assign is_epoch_record = write_record[30:29] == TYPE_EPOCH;

  // Epoch of the last epoch record written
  cistus_clock_gate u_epoch_gate (
    .clk       (clk),
    .enable    (write & is_epoch_record),
    .scan_en   (scan_en),
    .gated_clk (epoch_clk)
  );

  always_ff @(posedge epoch_clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch <= '0;
    end else begin
      epoch <= write_record[EPOCH_WIDTH-1:0];
    end
  end

  // Entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [31:0] held_record;

    cistus_clock_gate u_gate (
      .clk       (clk),
      .enable    (write & write_slot[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held_record <= write_record;
    end

    assign entry_record[i] = held_record;
  end

  // Oldest entry and the one behind it
  assign next_slot = {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};

  always_comb begin
    head_record = '0;
    next_record = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_record = head_record | (entry_record[i] & {32{read_slot[i]}});
      next_record = next_record | (entry_record[i] & {32{next_slot[i]}});
    end
  end

  assign head_valid = occupied[0];

  // Key of the oldest entry after this cycle
  assign write_epoch = is_epoch_record ? write_record[EPOCH_WIDTH-1:0] : epoch;
  assign head_epoch = head_key[KEY_WIDTH-1:KEY_WIDTH-EPOCH_WIDTH];
  assign next_epoch = (next_record[30:29] == TYPE_EPOCH) ? next_record[EPOCH_WIDTH-1:0] : head_epoch;
  assign write_key = record_key(write_record, write_epoch);
  assign next_key = record_key(next_record, next_epoch);
  assign key_if_pop = occupied[1] ? next_key : write_key;
  assign key_if_hold = occupied[0] ? head_key : write_key;

  // The output handshake comes last, so rec_ready reaches these registers through a single mux
  always_ff @(posedge clk) begin
    if (pop_allowed) begin
      head_key <= select ? key_if_pop : key_if_hold;
    end else begin
      head_key <= key_if_hold;
    end
  end

  // Pointers, and the number of entries as a thermometer code
  assign occupied_after_write = write ? {occupied[DEPTH-2:0], 1'b1} : occupied;
  assign occupied_after_both = write ? occupied : {1'b0, occupied[DEPTH-1:1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
      occupied <= '0;
    end else begin
      if (write) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (pop_allowed) begin
        read_slot <= select ? next_slot : read_slot;
        occupied <= select ? occupied_after_both : occupied_after_write;
      end else begin
        occupied <= occupied_after_write;
      end
      assert (!(write && occupied[DEPTH-1] && !(select && pop_allowed)));
      assert (!(select && !occupied[0]));
    end
  end

endmodule
