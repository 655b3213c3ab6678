// Record format and sort key shared by the slice and the top
package cistus_pkg;

  localparam int RECORD_WIDTH = 32;
  localparam int KEY_WIDTH = 40;
  localparam int EPOCH_WIDTH = 24;
  localparam int LENGTH_WIDTH = 13;
  localparam logic [LENGTH_WIDTH-1:0] LENGTH_MAX = '1;

  localparam logic [1:0] TYPE_EPOCH = 2'b00;
  localparam logic [1:0] TYPE_FAIL = 2'b01;
  localparam logic [1:0] TYPE_MASKED = 2'b10;

  // Serial-number order: a comes before b when (b - a) mod 2^40 is below 2^39
  function automatic logic key_before(input logic [KEY_WIDTH-1:0] a, input logic [KEY_WIDTH-1:0] b);
    logic [KEY_WIDTH-1:0] difference;
    difference = b - a;
    return (difference != '0) && !difference[KEY_WIDTH-1];
  endfunction

  function automatic logic [KEY_WIDTH-1:0] record_key(input logic [RECORD_WIDTH-1:0] record,
                                                      input logic [EPOCH_WIDTH-1:0] epoch);
    if (record[30:29] == TYPE_EPOCH)
      return {epoch, 16'h0000};
    return {epoch, record[28:13]};
  endfunction

  // Odd parity over the whole word
  function automatic logic parity_bit(input logic [RECORD_WIDTH-2:0] body);
    return ~^body;
  endfunction

endpackage
