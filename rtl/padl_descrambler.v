module padl_descrambler #(
  parameter [22:0] SEED = 23'h1DBFBC
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         block_valid,
  input  wire [129:0] block_in,
  input  wire         start_of_sync,
  output reg  [129:0] block_out
);

  reg  [22:0]  state;
  reg  [127:0] keystream;
  wire [127:0] keystream_next;
  wire [22:0]  advanced;

  wire data_block = block_in[1:0] == 2'b01;

  padl_keystream u_keystream (
    .state(state),
    .keystream(keystream_next),
    .advanced(advanced)
  );

  // every block advances the state, and the block after an sos starts from the seed
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= SEED;
    end else if (block_valid) begin
      if (start_of_sync) begin
        state <= SEED;
      end else begin
        state <= advanced;
      end
    end
  end

  always @(posedge clk) begin
    keystream <= keystream_next;
  end

  always @(posedge clk) begin
    if (block_valid) begin
      block_out[1:0] <= block_in[1:0];
      if (data_block) begin
        block_out[129:2] <= block_in[129:2] ^ keystream;
      end else begin
        block_out[129:2] <= block_in[129:2];
      end
    end
  end

endmodule
