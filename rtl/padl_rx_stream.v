module padl_rx_stream (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        commit,
  input  wire        commit_tc,
  output wire        br_read,
  output wire        br_tc,
  output wire [7:0]  br_addr,
  output wire [5:0]  br_look_unit0,
  output wire [5:0]  br_look_unit1,
  input  wire        br_last0,
  input  wire [1:0]  br_last_offset0,
  input  wire        br_last1,
  input  wire [1:0]  br_last_offset1,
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

  // at most five words in flight, which fill the prefetch fifo and the output register when net_rx stalls
  localparam FIFO_DEPTH = 4;
  localparam [2:0] CREDITS = 3'd5;

  reg  [6:0]  committed0;
  reg  [6:0]  committed1;
  reg  [6:0]  started0;
  reg  [6:0]  started1;
  reg         committed;
  reg         committed_tc;
  reg         active;
  reg         current_tc;
  reg         first;
  reg  [3:0]  units;
  reg  [5:0]  unit;
  reg  [1:0]  offset;
  reg  [5:0]  look_unit0;
  reg  [5:0]  look_unit1;
  reg         mark_last;
  reg  [1:0]  mark_offset;
  reg  [2:0]  outstanding;

  // the mark of the next unit of each class is looked up a cycle before the reader enters it
  wire        issue = active & outstanding != CREDITS;
  wire        last_word = mark_last & offset == mark_offset;
  wire        frame_done = issue & last_word;
  wire        unit_step = issue & !last_word & offset == 2'd3;
  wire        choose = !active | frame_done;
  wire        pick1 = committed1 != started1;
  wire        pick0 = committed0 != started0;
  wire        start = choose & (pick1 | pick0);
  wire        enter0 = (unit_step & !current_tc) | (start & !pick1);
  wire        enter1 = (unit_step & current_tc) | (start & pick1);

  assign br_read = issue;
  assign br_tc = current_tc;
  assign br_addr = {unit, offset};
  assign br_look_unit0 = look_unit0;
  assign br_look_unit1 = look_unit1;

  // frame selection, traffic class 1 first
  wire take0 = start & !pick1;
  wire take1 = start & pick1;
  wire add0 = committed & !committed_tc;
  wire add1 = committed & committed_tc;

  always @(posedge clk) begin
    if (!rst_n) begin
      committed <= 1'b0;
      committed_tc <= 1'b0;
      committed0 <= 7'd0;
      committed1 <= 7'd0;
      started0 <= 7'd0;
      started1 <= 7'd0;
      active <= 1'b0;
      current_tc <= 1'b0;
      first <= 1'b0;
      units <= 4'd1;
      unit <= 6'd0;
      offset <= 2'd0;
      look_unit0 <= 6'd0;
      look_unit1 <= 6'd0;
      mark_last <= 1'b0;
      mark_offset <= 2'd0;
    end else begin
      committed <= commit;
      committed_tc <= commit_tc;

      if (add0) begin
        committed0 <= committed0 + 7'd1;
      end
      if (add1) begin
        committed1 <= committed1 + 7'd1;
      end
      if (take0) begin
        started0 <= started0 + 7'd1;
      end
      if (take1) begin
        started1 <= started1 + 7'd1;
      end

      if (choose) begin
        active <= start;
        current_tc <= pick1;
        first <= 1'b1;
        units <= 4'd1;
      end else if (issue) begin
        first <= 1'b0;
        if (unit_step) begin
          units <= units + 4'd1;
        end
      end

      if (issue && !last_word) begin
        offset <= offset + 2'd1;
      end else if (start) begin
        offset <= 2'd0;
      end

      if (enter0) begin
        unit <= look_unit0;
        look_unit0 <= look_unit0 + 6'd1;
        mark_last <= br_last0;
        mark_offset <= br_last_offset0;
      end else if (enter1) begin
        unit <= look_unit1;
        look_unit1 <= look_unit1 + 6'd1;
        mark_last <= br_last1;
        mark_offset <= br_last_offset1;
      end
    end
  end

  // sof, eof and class follow the three-cycle macro read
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

  assign busy = active | pick0 | pick1 | committed | outstanding != 3'd0 | bf_valid;

endmodule
