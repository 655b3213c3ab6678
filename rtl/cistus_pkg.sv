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

  // Both orders of a pair of keys. The first comes before or equals the second, or the second comes strictly
  // before the first. Neither holds when the keys are exactly half the key space apart.
  typedef struct packed {
    logic first_not_after;
    logic second_before;
  } key_order_t;

  // Bit 39 of second - first is second[39] ^ first[39] ^ (second[38:0] < first[38:0]). The low compare is built
  // as a balanced tree, because area-driven mapping leaves a subtraction as a long carry chain.
  function automatic key_order_t key_order(input logic [KEY_WIDTH-1:0] first, input logic [KEY_WIDTH-1:0] second);
    logic [63:0] greater;
    logic [63:0] equal;
    logic        difference_top;
    key_order_t  order;
    greater = '0;
    equal = '1;
    greater[KEY_WIDTH-2:0] = first[KEY_WIDTH-2:0] & ~second[KEY_WIDTH-2:0];
    equal[KEY_WIDTH-2:0] = ~(first[KEY_WIDTH-2:0] ^ second[KEY_WIDTH-2:0]);
    for (int width = 32; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        greater[i] = greater[2*i+1] | (equal[2*i+1] & greater[2*i]);
        equal[i] = equal[2*i+1] & equal[2*i];
      end
    end
    difference_top = second[KEY_WIDTH-1] ^ first[KEY_WIDTH-1] ^ greater[0];
    order.first_not_after = !difference_top;
    order.second_before = difference_top && !equal[0];
    return order;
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
