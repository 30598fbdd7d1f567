module padl_block_sync (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       block_valid,
  input  wire [1:0] header,
  input  wire       end_of_burst,
  output reg        slip,
  output reg        locked,
  output reg        lock_lost
);

  reg [5:0]  good_count;
  reg [63:0] invalid_history;
  reg [3:0]  invalid_count;

  wire header_valid = header[0] ^ header[1];

  // invalid headers among the last 64 blocks while locked
  wire oldest_invalid = invalid_history[63];
  wire lose_lock = !header_valid && !oldest_invalid && invalid_count == 4'd15;

  always @(posedge clk) begin
    if (!rst_n) begin
      slip <= 1'b0;
      locked <= 1'b0;
      lock_lost <= 1'b1;
      good_count <= 6'd0;
    end else begin
      slip <= 1'b0;
      if (block_valid) begin
        if (!locked) begin

          // hunting
          if (!header_valid) begin
            slip <= 1'b1;
            good_count <= 6'd0;
          end else if (good_count == 6'd63) begin
            locked <= 1'b1;
            lock_lost <= 1'b0;
            good_count <= 6'd0;
          end else begin
            good_count <= good_count + 6'd1;
          end

        end else if (end_of_burst) begin
          locked <= 1'b0;
        end else if (lose_lock) begin
          locked <= 1'b0;

          // only this end of lock flushes the deskew lane; the EOB block
          // ends a burst in order behind the data it follows
          lock_lost <= 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n || !locked) begin
      invalid_history <= 64'd0;
      invalid_count <= 4'd0;
    end else if (block_valid) begin
      invalid_history <= {invalid_history[62:0], !header_valid};
      if (!header_valid && !oldest_invalid) begin
        invalid_count <= invalid_count + 4'd1;
      end else if (header_valid && oldest_invalid) begin
        invalid_count <= invalid_count - 4'd1;
      end
    end
  end

endmodule
