module padl_keystream (
  input  wire [22:0]  state,
  output wire [127:0] keystream,
  output wire [22:0]  advanced
);

  // key bit x[t + 23] is x[t] ^ x[t + 2] ^ x[t + 7] ^ x[t + 15] ^ x[t + 18] ^ x[t + 21], with x[0] to
  // x[22] taken from state bits 22 down to 0; the mask picks the state bits whose sum is x[position]
  function [22:0] sequence_mask;
    input integer position;
    reg [23*23-1:0] window;
    reg [22:0] feedback;
    integer index;
    begin
      for (index = 0; index < 23; index = index + 1) begin
        window[23*index +: 23] = 23'd1 << (22 - index);
      end
      for (index = 23; index <= position; index = index + 1) begin
        feedback = window[0 +: 23] ^ window[23*2 +: 23] ^ window[23*7 +: 23] ^ window[23*15 +: 23] ^ window[23*18 +: 23] ^ window[23*21 +: 23];
        window = {feedback, window[23*23-1:23]};
      end
      if (position < 23) begin
        sequence_mask = window[23*position +: 23];
      end else begin
        sequence_mask = window[23*22 +: 23];
      end
    end
  endfunction

  genvar i;

  // key bits of the 128 payload bits
  generate
    for (i = 0; i < 128; i = i + 1) begin : key
      localparam [22:0] MASK = sequence_mask(i);
      assign keystream[i] = ^(state & MASK);
    end
  endgenerate

  // state after 128 steps
  generate
    for (i = 0; i < 23; i = i + 1) begin : advance
      localparam [22:0] MASK = sequence_mask(150 - i);
      assign advanced[i] = ^(state & MASK);
    end
  endgenerate

endmodule
