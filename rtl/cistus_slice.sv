// Slice partition: eight channels from compare inputs to one merged record stream
//
// Each channel's run encoder writes records into its pair's SRAM FIFO through write staging. The pair reads them
// back into the channel's head queue, or passes a staged record straight to an empty FIFO's head queue, and the
// slice merge takes the oldest head entry in sort-key order into the
// output register, one record a cycle. Channels 2p and 2p+1 share pair p, whose SRAM is u_pairP.u_sram.
module cistus_slice #(
  // Three entries cover the refill loop of three edges (SRAM read, pin register, head entry), so that one
  // backlogged channel drains at one record a cycle.
  parameter int HEAD_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  cmp_fail,
  input  logic [7:0]  cmp_mask,
  input  logic        cycle_valid,
  input  logic [39:0] cycle_count,

  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [31:0] rec_data,
  output logic [2:0]  rec_channel,
  output logic [23:0] rec_epoch,

  output logic [7:0]  ovf_event,

  input  logic [7:0]  cfg_channel_enable,
  input  logic [7:0]  cfg_parity_inject,
  input  logic        cfg_flush,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  logic [7:0]       fail;
  logic [7:0]       mask;
  logic             valid;
  logic [39:0]      count;
  logic [7:0]       channel_enable;
  logic [7:0]       parity_inject;
  logic             flush;

  logic [7:0]       push;
  logic [7:0][31:0] record;
  logic [7:0][7:0]  free_places;
  logic [7:0]       stage_room;

  logic [7:0]       head_write;
  logic [7:0][31:0] head_write_record;

  logic [7:0]       head_valid;
  logic [7:0][31:0] head_record;
  logic [7:0][39:0] head_key;
  logic [7:0]       select;
  logic             pop_allowed;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  slice_input u_input (
    .clk                (clk),
    .rst_n              (rst_n),
    .cmp_fail           (cmp_fail),
    .cmp_mask           (cmp_mask),
    .cycle_valid        (cycle_valid),
    .cycle_count        (cycle_count),
    .cfg_channel_enable (cfg_channel_enable),
    .cfg_parity_inject  (cfg_parity_inject),
    .cfg_flush          (cfg_flush),
    .fail               (fail),
    .mask               (mask),
    .valid              (valid),
    .count              (count),
    .channel_enable     (channel_enable),
    .parity_inject      (parity_inject),
    .flush              (flush)
  );

  // Encoders and head queues
  for (genvar c = 0; c < 8; c++) begin : g_channel
    run_encoder u_encoder (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .cycle_valid   (valid),
      .cycle_count   (count),
      .fail          (fail[c]),
      .mask          (mask[c]),
      .enable        (channel_enable[c]),
      .flush         (flush),
      .parity_inject (parity_inject[c]),
      .free_places   (free_places[c]),
      .stage_room    (stage_room[c]),
      .push          (push[c]),
      .record        (record[c]),
      .overflow      (ovf_event[c])
    );

    head_queue #(
      .DEPTH (HEAD_DEPTH)
    ) u_head (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .write        (head_write[c]),
      .write_record (head_write_record[c]),
      .select       (select[c]),
      .pop_allowed  (pop_allowed),
      .head_valid   (head_valid[c]),
      .head_record  (head_record[c]),
      .head_key     (head_key[c])
    );
  end

  // Channel pairs, 0 and 1 on the south SRAMs, 2 and 3 on the north
  fifo_pair #(
    .HEAD_DEPTH (HEAD_DEPTH)
  ) u_pair0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (push[1:0]),
    .push_record  (record[1:0]),
    .free_places  (free_places[1:0]),
    .stage_room   (stage_room[1:0]),
    .select       (select[1:0]),
    .pop_allowed  (pop_allowed),
    .head_write        (head_write[1:0]),
    .head_write_record (head_write_record[1:0])
  );

  fifo_pair #(
    .HEAD_DEPTH (HEAD_DEPTH)
  ) u_pair1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (push[3:2]),
    .push_record  (record[3:2]),
    .free_places  (free_places[3:2]),
    .stage_room   (stage_room[3:2]),
    .select       (select[3:2]),
    .pop_allowed  (pop_allowed),
    .head_write        (head_write[3:2]),
    .head_write_record (head_write_record[3:2])
  );

  fifo_pair #(
    .HEAD_DEPTH (HEAD_DEPTH)
  ) u_pair2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (push[5:4]),
    .push_record  (record[5:4]),
    .free_places  (free_places[5:4]),
    .stage_room   (stage_room[5:4]),
    .select       (select[5:4]),
    .pop_allowed  (pop_allowed),
    .head_write        (head_write[5:4]),
    .head_write_record (head_write_record[5:4])
  );

  fifo_pair #(
    .HEAD_DEPTH (HEAD_DEPTH)
  ) u_pair3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (push[7:6]),
    .push_record  (record[7:6]),
    .free_places  (free_places[7:6]),
    .stage_room   (stage_room[7:6]),
    .select       (select[7:6]),
    .pop_allowed  (pop_allowed),
    .head_write        (head_write[7:6]),
    .head_write_record (head_write_record[7:6])
  );

  slice_merge u_merge (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .head_valid  (head_valid),
    .head_record (head_record),
    .head_key    (head_key),
    .select      (select),
    .pop_allowed (pop_allowed),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_data    (rec_data),
    .rec_channel (rec_channel),
    .rec_epoch   (rec_epoch)
  );

endmodule
