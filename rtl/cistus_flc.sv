// cistus-FLC top level: four slices, top merge, packetizer, packet buffer,
// stream output and the APB register interface
module cistus_flc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic [31:0] cmp_fail,
  input  logic [31:0] cmp_mask,
  input  logic        cycle_valid,
  input  logic [39:0] cycle_count,

  output logic        stream_valid,
  input  logic        stream_ready,
  output logic [63:0] stream_data,

  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  // The byte offset within a register and the top's own scan chain
  // inputs have no logic in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out
);

  // Each synchronized reset is also sampled as data in the other domain,
  // so that either side knows when the other is in reset.
  /* verilator lint_off SYNCASYNCNET */
  logic              clk_rst_n;
  logic              pclk_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  logic [3:0]        rec_valid;
  logic [3:0]        rec_ready;
  logic [3:0][31:0]  rec_data;
  logic [3:0][2:0]   rec_channel;
  logic [3:0][23:0]  rec_epoch;
  logic [31:0]       ovf_event;

  logic [3:0]        head_valid;
  logic [3:0][31:0]  head_record;
  logic [3:0][2:0]   head_channel;
  logic [3:0][39:0]  head_key;
  logic [3:0]        pop;

  logic              merged_valid;
  logic [31:0]       merged_record;
  logic [4:0]        merged_channel;

  logic              buffer_accept;
  logic              take;
  logic              beat_valid;
  logic [63:0]       beat_data;
  logic              read_room;
  logic              read_issue;
  logic              read_valid;
  logic [63:0]       read_beat;
  logic [8:0]        buffer_level;

  logic              request;
  logic [9:0]        request_address;
  logic              request_write;
  logic [31:0]       request_wdata;
  logic              acknowledge;
  logic [31:0]       response_data;
  logic              response_error;
  logic              access;
  logic              access_write;
  logic [9:0]        access_address;
  logic [31:0]       access_wdata;
  logic [31:0]       read_data;
  logic              read_error;

  logic [31:0]       cfg_channel_enable;
  logic [31:0]       cfg_parity_inject;
  logic              cfg_flush;
  logic              clear_counters;
  logic [7:0]        packet_length;
  logic [15:0]       idle_time;
  logic              flush_pending;
  logic              parity_error_valid;
  logic [4:0]        parity_error_channel;
  logic [31:0]       parity_error_count;
  logic [31:0][31:0] record_count;

  // Resets
  reset_sync u_clk_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (clk_rst_n)
  );

  reset_sync u_pclk_reset_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_sync_n (pclk_rst_n)
  );

  // Slices
  cistus_slice u_slice0 (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .cmp_fail           (cmp_fail[7:0]),
    .cmp_mask           (cmp_mask[7:0]),
    .cycle_valid        (cycle_valid),
    .cycle_count        (cycle_count),
    .rec_valid          (rec_valid[0]),
    .rec_ready          (rec_ready[0]),
    .rec_data           (rec_data[0]),
    .rec_channel        (rec_channel[0]),
    .rec_epoch          (rec_epoch[0]),
    .ovf_event          (ovf_event[7:0]),
    .cfg_channel_enable (cfg_channel_enable[7:0]),
    .cfg_parity_inject  (cfg_parity_inject[7:0]),
    .cfg_flush          (cfg_flush),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0])
  );

  cistus_slice u_slice1 (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .cmp_fail           (cmp_fail[15:8]),
    .cmp_mask           (cmp_mask[15:8]),
    .cycle_valid        (cycle_valid),
    .cycle_count        (cycle_count),
    .rec_valid          (rec_valid[1]),
    .rec_ready          (rec_ready[1]),
    .rec_data           (rec_data[1]),
    .rec_channel        (rec_channel[1]),
    .rec_epoch          (rec_epoch[1]),
    .ovf_event          (ovf_event[15:8]),
    .cfg_channel_enable (cfg_channel_enable[15:8]),
    .cfg_parity_inject  (cfg_parity_inject[15:8]),
    .cfg_flush          (cfg_flush),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4])
  );

  cistus_slice u_slice2 (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .cmp_fail           (cmp_fail[23:16]),
    .cmp_mask           (cmp_mask[23:16]),
    .cycle_valid        (cycle_valid),
    .cycle_count        (cycle_count),
    .rec_valid          (rec_valid[2]),
    .rec_ready          (rec_ready[2]),
    .rec_data           (rec_data[2]),
    .rec_channel        (rec_channel[2]),
    .rec_epoch          (rec_epoch[2]),
    .ovf_event          (ovf_event[23:16]),
    .cfg_channel_enable (cfg_channel_enable[23:16]),
    .cfg_parity_inject  (cfg_parity_inject[23:16]),
    .cfg_flush          (cfg_flush),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8])
  );

  cistus_slice u_slice3 (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .cmp_fail           (cmp_fail[31:24]),
    .cmp_mask           (cmp_mask[31:24]),
    .cycle_valid        (cycle_valid),
    .cycle_count        (cycle_count),
    .rec_valid          (rec_valid[3]),
    .rec_ready          (rec_ready[3]),
    .rec_data           (rec_data[3]),
    .rec_channel        (rec_channel[3]),
    .rec_epoch          (rec_epoch[3]),
    .ovf_event          (ovf_event[31:24]),
    .cfg_channel_enable (cfg_channel_enable[31:24]),
    .cfg_parity_inject  (cfg_parity_inject[31:24]),
    .cfg_flush          (cfg_flush),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12])
  );

  // The top's own chains are stitched by the flow
  assign scan_out[19:16] = 4'b0000;

  // Slice queues
  for (genvar s = 0; s < 4; s++) begin : g_queue
    slice_queue u_queue (
      .clk          (clk),
      .rst_n        (clk_rst_n),
      .scan_en      (scan_en),
      .rec_valid    (rec_valid[s]),
      .rec_ready    (rec_ready[s]),
      .rec_data     (rec_data[s]),
      .rec_channel  (rec_channel[s]),
      .rec_epoch    (rec_epoch[s]),
      .head_valid   (head_valid[s]),
      .head_record  (head_record[s]),
      .head_channel (head_channel[s]),
      .head_key     (head_key[s]),
      .pop          (pop[s])
    );
  end

  // Merge
  top_merge u_top_merge (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .head_valid   (head_valid),
    .head_record  (head_record),
    .head_channel (head_channel),
    .head_key     (head_key),
    .pop          (pop),
    .out_valid    (merged_valid),
    .out_record   (merged_record),
    .out_channel  (merged_channel),
    .out_ready    (buffer_accept)
  );

  // Packets
  packetizer u_packetizer (
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .scan_en              (scan_en),
    .in_valid             (merged_valid),
    .in_record            (merged_record),
    .in_channel           (merged_channel),
    .buffer_accept        (buffer_accept),
    .take                 (take),
    .beat_valid           (beat_valid),
    .beat_data            (beat_data),
    .packet_length        (packet_length),
    .idle_time            (idle_time),
    .flush                (cfg_flush),
    .clear_counters       (clear_counters),
    .flush_pending        (flush_pending),
    .parity_error_valid   (parity_error_valid),
    .parity_error_channel (parity_error_channel),
    .parity_error_count   (parity_error_count),
    .record_count         (record_count)
  );

  packet_buffer u_packet_buffer (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .reserve    (take),
    .accept     (buffer_accept),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .read_room  (read_room),
    .read_issue (read_issue),
    .read_valid (read_valid),
    .read_beat  (read_beat),
    .level      (buffer_level)
  );

  stream_out u_stream_out (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .read_issue   (read_issue),
    .read_room    (read_room),
    .read_valid   (read_valid),
    .read_beat    (read_beat),
    .stream_valid (stream_valid),
    .stream_ready (stream_ready),
    .stream_data  (stream_data)
  );

  // APB
  apb_slave u_apb_slave (
    .pclk            (pclk),
    .presetn         (pclk_rst_n),
    .scan_en         (scan_en),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_addr        (apb_addr[11:2]),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .clk_reset_n     (clk_rst_n),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  handshake_target u_handshake_target (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .pclk_reset_n    (pclk_rst_n),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error),
    .access          (access),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .read_data       (read_data),
    .read_error      (read_error)
  );

  register_file u_register_file (
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .scan_en              (scan_en),
    .access               (access),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_wdata         (access_wdata),
    .read_data            (read_data),
    .read_error           (read_error),
    .cfg_channel_enable   (cfg_channel_enable),
    .cfg_parity_inject    (cfg_parity_inject),
    .cfg_flush            (cfg_flush),
    .clear_counters       (clear_counters),
    .packet_length        (packet_length),
    .idle_time            (idle_time),
    .ovf_event            (ovf_event),
    .parity_error_valid   (parity_error_valid),
    .parity_error_channel (parity_error_channel),
    .parity_error_count   (parity_error_count),
    .record_count         (record_count),
    .buffer_level         (buffer_level),
    .flush_pending        (flush_pending)
  );

endmodule
