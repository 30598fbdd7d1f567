module padl_rx_stream (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        commit,
  input  wire        commit_tc,
  output wire        br_read,
  output wire        br_tc,
  output wire [7:0]  br_addr,
  input  wire        br_last,
  input  wire [1:0]  br_last_offset,
  input  wire [63:0] br_data,
  output reg         bf_valid,
  output reg         bf_tc,
  output reg  [3:0]  bf_units,
  output reg         net_rx_valid,
  input  wire        net_rx_ready,
  output reg  [63:0] net_rx_data,
  output reg         net_rx_sof,
  output reg         net_rx_eof,
  output reg         net_rx_tc,
  output wire        busy
);

  // words issued but not yet taken at net_rx: the prefetch fifo plus the output register
  localparam FIFO_DEPTH = 4;
  localparam [2:0] CREDITS = 3'd5;

  reg  [6:0]  frames0;
  reg  [6:0]  frames1;
  reg         active;
  reg         current_tc;
  reg         first;
  reg  [3:0]  units;
  reg  [7:0]  rd_addr0;
  reg  [7:0]  rd_addr1;
  reg  [2:0]  outstanding;

  wire [7:0]  addr = current_tc ? rd_addr1 : rd_addr0;
  wire        issue = active & outstanding != CREDITS;
  wire        last_word = br_last & addr[1:0] == br_last_offset;
  wire        frame_done = issue & last_word;
  wire        choose = !active | frame_done;
  wire        pick1 = frames1 != 7'd0;
  wire        pick0 = frames0 != 7'd0;
  wire        start = choose & (pick1 | pick0);
  wire [7:0]  addr_next = last_word ? {addr[7:2] + 6'd1, 2'b00} : addr + 8'd1;

  assign br_read = issue;
  assign br_tc = current_tc;
  assign br_addr = addr;

  // frame selection, traffic class 1 first
  wire take0 = start & !pick1;
  wire take1 = start & pick1;
  wire add0 = commit & !commit_tc;
  wire add1 = commit & commit_tc;

  always @(posedge clk) begin
    if (!rst_n) begin
      frames0 <= 7'd0;
      frames1 <= 7'd0;
      active <= 1'b0;
      current_tc <= 1'b0;
      first <= 1'b0;
      units <= 4'd1;
      rd_addr0 <= 8'd0;
      rd_addr1 <= 8'd0;
    end else begin
      if (add0 && !take0) begin
        frames0 <= frames0 + 7'd1;
      end else if (!add0 && take0) begin
        frames0 <= frames0 - 7'd1;
      end
      if (add1 && !take1) begin
        frames1 <= frames1 + 7'd1;
      end else if (!add1 && take1) begin
        frames1 <= frames1 - 7'd1;
      end

      if (choose) begin
        active <= start;
        current_tc <= pick1;
        first <= 1'b1;
        units <= 4'd1;
      end else if (issue) begin
        first <= 1'b0;
        if (addr[1:0] == 2'd3) begin
          units <= units + 4'd1;
        end
      end

      if (issue && !current_tc) begin
        rd_addr0 <= addr_next;
      end
      if (issue && current_tc) begin
        rd_addr1 <= addr_next;
      end
    end
  end

  // word marks follow the macro read: address, macro, data register
  reg [2:0] meta_valid;
  reg [2:0] meta_sof;
  reg [2:0] meta_eof;
  reg [2:0] meta_tc;
  reg [11:0] meta_units;

  always @(posedge clk) begin
    if (!rst_n) begin
      meta_valid <= 3'd0;
    end else begin
      meta_valid <= {meta_valid[1:0], issue};
    end
  end

  always @(posedge clk) begin
    meta_sof <= {meta_sof[1:0], first};
    meta_eof <= {meta_eof[1:0], last_word};
    meta_tc <= {meta_tc[1:0], current_tc};
    meta_units <= {meta_units[7:0], units};
  end

  wire [70:0] incoming = {meta_units[11:8], meta_tc[2], meta_eof[2], meta_sof[2], br_data};
  wire        arriving = meta_valid[2];

  // prefetch fifo
  reg  [70:0] fifo_entry [0:FIFO_DEPTH-1];
  reg  [1:0]  fifo_wr;
  reg  [1:0]  fifo_rd;
  reg  [2:0]  fifo_count;

  wire        taken = net_rx_valid & net_rx_ready;
  wire        out_free = !net_rx_valid | net_rx_ready;
  wire        fifo_empty = fifo_count == 3'd0;
  wire        bypass = out_free & fifo_empty & arriving;
  wire        fifo_pop = out_free & !fifo_empty;
  wire        fifo_push = arriving & !bypass;
  wire [70:0] fifo_head = fifo_entry[fifo_rd];
  wire [70:0] out_next = fifo_empty ? incoming : fifo_head;

  always @(posedge clk) begin
    if (fifo_push) begin
      fifo_entry[fifo_wr] <= incoming;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      fifo_wr <= 2'd0;
      fifo_rd <= 2'd0;
      fifo_count <= 3'd0;
      outstanding <= 3'd0;
      net_rx_valid <= 1'b0;
      bf_valid <= 1'b0;
    end else begin
      if (fifo_push) begin
        fifo_wr <= fifo_wr + 2'd1;
      end
      if (fifo_pop) begin
        fifo_rd <= fifo_rd + 2'd1;
      end
      if (fifo_push && !fifo_pop) begin
        fifo_count <= fifo_count + 3'd1;
      end else if (!fifo_push && fifo_pop) begin
        fifo_count <= fifo_count - 3'd1;
      end

      if (issue && !taken) begin
        outstanding <= outstanding + 3'd1;
      end else if (!issue && taken) begin
        outstanding <= outstanding - 3'd1;
      end

      if (out_free) begin
        net_rx_valid <= fifo_pop | bypass;
      end

      bf_valid <= taken & net_rx_eof;
    end
  end

  reg [3:0] out_units;

  always @(posedge clk) begin
    if (!rst_n) begin
      net_rx_sof <= 1'b0;
      net_rx_eof <= 1'b0;
      net_rx_tc <= 1'b0;
    end else if (out_free && (fifo_pop || bypass)) begin
      net_rx_sof <= out_next[64];
      net_rx_eof <= out_next[65];
      net_rx_tc <= out_next[66];
    end
  end

  always @(posedge clk) begin
    if (out_free && (fifo_pop || bypass)) begin
      net_rx_data <= out_next[63:0];
      out_units <= out_next[70:67];
    end
    if (taken) begin
      bf_tc <= net_rx_tc;
      bf_units <= out_units;
    end
  end

  assign busy = active | frames0 != 7'd0 | frames1 != 7'd0 | outstanding != 3'd0 | bf_valid;

endmodule
