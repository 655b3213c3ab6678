// Run encoder of one channel
//
// Every run of failing valid cycles becomes one data record, written into staging in the cycle that ends the run.
// A run that starts in a new epoch, or after a loss, first writes an epoch record in its first cycle, and it is
// admitted only when two places are free, so that its data record always finds the place kept for it. A refused
// run loses both of its records. Each lost record pulses the overflow output in the cycle it would have been
// written, and leaves the channel owing an epoch record.
module run_encoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cycle_valid,
  input  logic [39:0] cycle_count,
  input  logic        fail,
  input  logic        mask,
  input  logic        enable,
  input  logic        flush,
  input  logic        parity_inject,

  input  logic [7:0]  free_places,
  input  logic        stage_room,
  output logic        push,
  output logic [31:0] record,
  output logic        overflow
);

  import cistus_pkg::*;

  logic                    run_open;
  logic [15:0]             run_start;
  logic [LENGTH_WIDTH-1:0] run_length;
  logic                    run_masked;
  logic                    run_reserved;
  logic                    run_dropped;
  logic                    owe_epoch;
  logic [EPOCH_WIDTH-1:0]  epoch;
  logic                    flush_pending;
  logic                    parity_armed;

  logic                    failing;
  logic                    starting;
  logic                    extending;
  logic                    at_limit;
  logic                    closing;
  logic [EPOCH_WIDTH-1:0]  cycle_epoch;
  logic                    epoch_needed;
  logic                    two_free;
  logic                    one_free;
  logic                    store_epoch;
  logic                    store_data;
  logic                    store_wanted;
  logic                    lost;
  logic [LENGTH_WIDTH-1:0] length_next;
  logic [LENGTH_WIDTH-1:0] record_length;
  logic                    record_masked;
  logic [30:0]             data_body;
  logic [30:0]             epoch_body;
  logic [30:0]             body;
  logic                    start_clk;
  logic                    length_clk;
  logic                    epoch_clk;

  // Cycle decode
  assign failing = cycle_valid & enable & fail;
  assign starting = failing & ~run_open;
  assign extending = failing & run_open;
  assign length_next = run_length + 1'b1;
  assign at_limit = extending & (run_length == LENGTH_MAX - 1'b1);

  // A flush closes a run that was already open, after this cycle has extended it
  assign closing = run_open & ((cycle_valid & ~failing) | at_limit | flush | flush_pending);

  // Admission
  assign cycle_epoch = cycle_count[39:16];
  assign epoch_needed = starting & (owe_epoch | (cycle_epoch != epoch));
  assign two_free = free_places[7:1] != '0;
  assign one_free = free_places != '0;
  assign store_epoch = epoch_needed & two_free;
  assign store_data = closing & ~run_dropped & (run_reserved | one_free);
  assign store_wanted = store_epoch | store_data;
  assign push = store_wanted & stage_room;
  assign lost = (epoch_needed & ~two_free) | (closing & ~store_data) | (store_wanted & ~stage_room);

  // Record
  assign record_length = extending ? length_next : run_length;
  assign record_masked = run_masked & ~(extending & ~mask);
  assign data_body = {record_masked ? TYPE_MASKED : TYPE_FAIL, run_start, record_length};
  assign epoch_body = {TYPE_EPOCH, 5'b00000, cycle_epoch};
  assign body = starting ? epoch_body : data_body;
  assign record = {parity_bit(body) ^ (parity_armed | parity_inject), body};

  // Run start and length
  cistus_clock_gate u_start_gate (
    .clk       (clk),
    .enable    (starting),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  always_ff @(posedge start_clk) begin
    run_start <= cycle_count[15:0];
  end

  cistus_clock_gate u_length_gate (
    .clk       (clk),
    .enable    (failing),
    .scan_en   (scan_en),
    .gated_clk (length_clk)
  );

  always_ff @(posedge length_clk) begin
    if (starting) begin
      run_length <= LENGTH_WIDTH'(1);
    end else begin
      run_length <= length_next;
    end
  end

  // Epoch of the last stored epoch record
  cistus_clock_gate u_epoch_gate (
    .clk       (clk),
    .enable    (store_epoch & stage_room),
    .scan_en   (scan_en),
    .gated_clk (epoch_clk)
  );

  always_ff @(posedge epoch_clk) begin
    epoch <= cycle_epoch;
  end

  // Run state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_open <= 1'b0;
      run_masked <= 1'b0;
      run_reserved <= 1'b0;
      run_dropped <= 1'b0;
      owe_epoch <= 1'b1;
      flush_pending <= 1'b0;
      parity_armed <= 1'b0;
      overflow <= 1'b0;
    end else begin
      if (starting) begin
        run_open <= 1'b1;
        run_masked <= mask;
        run_reserved <= store_epoch & stage_room;
        run_dropped <= epoch_needed & ~(store_epoch & stage_room);
      end else if (closing) begin
        run_open <= 1'b0;
      end else if (extending) begin
        run_masked <= run_masked & mask;
      end

      if (store_epoch & stage_room) begin
        owe_epoch <= 1'b0;
      end else if (lost) begin
        owe_epoch <= 1'b1;
      end

      flush_pending <= starting & flush;
      parity_armed <= (parity_armed | parity_inject) & ~push;
      overflow <= lost;
    end
  end

endmodule
