module padl_tx_lane #(
  parameter LANE = 0
) (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        lb_wr_en,
  input  wire [63:0] lb_wr_data,
  input  wire        lb_wr_tag,
  output wire [3:0]  lb_free,
  output wire        lb_eob_sent,
  output wire        lb_in_reset,
  input  wire        tx_clk,
  input  wire        tx_rst_n,
  input  wire        scan_en,
  output wire [31:0] tx_data,
  output wire        tx_clk_out
);

  localparam [22:0] SEED = (LANE == 0) ? 23'h1DBFBC : 23'h0607BB;

  // the eob report waits four cycles for the merge, five words that can still carry
  // eob bits and sixteen words of zeros
  localparam [4:0] DRAIN_CYCLES = 5'd25;

  wire        entry_read;
  wire        entry_valid;
  wire        entry_pair;
  wire [63:0] entry_data;
  wire        entry_tag;
  reg         eob_toggle;

  padl_tx_lane_buffer u_lane_buffer (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lb_wr_en(lb_wr_en),
    .lb_wr_data(lb_wr_data),
    .lb_wr_tag(lb_wr_tag),
    .lb_free(lb_free),
    .lb_eob_sent(lb_eob_sent),
    .lb_in_reset(lb_in_reset),
    .tx_clk(tx_clk),
    .tx_rst_n(tx_rst_n),
    .rd_en(entry_read),
    .rd_valid(entry_valid),
    .rd_pair(entry_pair),
    .rd_data(entry_data),
    .rd_tag(entry_tag),
    .eob_toggle(eob_toggle)
  );

  // block build, word a then word b
  wire        block_request;
  reg         draining;
  reg         in_burst;
  reg         fetch_b;
  reg         block_step;
  reg  [63:0] word_a;
  reg         word_a_tag;
  reg         word_a_sos;
  reg         word_a_eob;
  reg  [4:0]  drain_count;

  wire fetch_a = block_request & !draining & entry_pair;

  assign entry_read = fetch_a | fetch_b;

  always @(posedge tx_clk) begin
    if (fetch_a) begin
      word_a <= entry_data;
      word_a_tag <= entry_tag;
      word_a_sos <= entry_tag & (entry_data[63:56] == 8'hE1);
      word_a_eob <= entry_tag & (entry_data[63:56] == 8'hB4);
    end
  end

  always @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      fetch_b <= 1'b0;
      block_step <= 1'b0;
    end else begin
      fetch_b <= fetch_a;
      block_step <= block_request;
    end
  end

  // an empty lane buffer gives an all-zero block
  wire         block_full = fetch_b & entry_valid;
  wire [129:0] block = block_full ? {entry_data, word_a, word_a_tag ? 2'b10 : 2'b01} : 130'd0;

  wire start_of_sync = block_full & word_a_sos & (entry_data[63:56] == 8'hE1);
  wire end_of_burst = block_full & word_a_eob & (entry_data[63:56] == 8'hB4);

  // outside a burst the scrambler stays at the seed
  wire reseed = start_of_sync | end_of_burst | (!block_full & !in_burst);

  wire [129:0] scrambled;

  padl_scrambler #(
    .SEED(SEED)
  ) u_scrambler (
    .clk(tx_clk),
    .rst_n(tx_rst_n),
    .block_valid(block_step),
    .block_in(block),
    .reseed(reseed),
    .block_out(scrambled)
  );

  // burst state and eob report
  always @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      in_burst <= 1'b0;
      draining <= 1'b0;
      drain_count <= 5'd0;
      eob_toggle <= 1'b0;
    end else begin
      if (end_of_burst) begin
        in_burst <= 1'b0;
        draining <= 1'b1;
        drain_count <= DRAIN_CYCLES;
      end else begin
        if (block_full) begin
          in_burst <= 1'b1;
        end
        if (draining) begin
          drain_count <= drain_count - 5'd1;
          if (drain_count == 5'd1) begin
            draining <= 1'b0;
            eob_toggle <= !eob_toggle;
          end
        end
      end
    end
  end

  wire [31:0] gearbox_data;

  padl_tx_gearbox u_gearbox (
    .clk(tx_clk),
    .rst_n(tx_rst_n),
    .block_request(block_request),
    .block_in(scrambled),
    .data_out(gearbox_data)
  );

  // launch at the pins
  reg [31:0] launch;

  always @(posedge tx_clk) begin
    launch <= gearbox_data;
  end

  assign tx_data = launch;

  // forwarded clock, gated on the same clock net as the launch flops
  reg forward_enable;

  always @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      forward_enable <= 1'b0;
    end else begin
      forward_enable <= 1'b1;
    end
  end

  padl_clock_gate u_forward_gate (
    .clk(tx_clk),
    .en(forward_enable),
    .test_en(scan_en),
    .gclk(tx_clk_out)
  );

endmodule
