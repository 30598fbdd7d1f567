module padl_tx_stream (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        net_tx_valid,
  output wire        net_tx_ready,
  input  wire [63:0] net_tx_data,
  input  wire        net_tx_sof,
  input  wire        net_tx_eof,
  input  wire        net_tx_tc,

  input  wire        link_up,
  input  wire        link_reset,
  input  wire [1:0]  release_valid,
  input  wire [5:0]  release_len0,
  input  wire [5:0]  release_len1,

  output reg         wr_en,
  output reg         wr_tc,
  output reg  [8:0]  wr_addr,
  output reg  [63:0] wr_data,

  output reg         desc_valid,
  output reg         desc_tc,
  output reg  [4:0]  desc_seq,
  output reg  [8:0]  desc_start,
  output reg  [5:0]  desc_len,

  output wire        busy
);

  reg        ready;
  reg        in_frame;
  reg        dropping;
  reg        frame_tc;
  reg [5:0]  frame_count;
  reg [4:0]  frame_seq;
  reg [8:0]  frame_start;

  reg [8:0]  write_ptr0;
  reg [8:0]  write_ptr1;
  reg [4:0]  tail_seq0;
  reg [4:0]  tail_seq1;
  reg [9:0]  free_words0;
  reg [9:0]  free_words1;
  reg [4:0]  free_desc0;
  reg [4:0]  free_desc1;

  // word decode
  wire accept = net_tx_valid & ready;
  wire boundary = !in_frame & !dropping;
  wire start = accept & boundary & net_tx_sof;
  wire continue_frame = accept & in_frame;
  wire write_word = start | continue_frame;
  wire word_tc = boundary ? net_tx_tc : frame_tc;
  wire [5:0] word_index = boundary ? 6'd0 : frame_count;
  wire last_word = write_word & (net_tx_eof | (word_index == 6'd35));
  wire cap_reached = last_word & !net_tx_eof;
  wire [8:0] word_addr = word_tc ? write_ptr1 : write_ptr0;

  // room for a whole frame, with the word taken now and the word being written still unseen
  wire room1_0 = (free_desc0 >= 5'd1) & (free_words0 >= 10'd38);
  wire room1_1 = (free_desc1 >= 5'd1) & (free_words1 >= 10'd38);
  wire room2_0 = (free_desc0 >= 5'd2) & (free_words0 >= 10'd38);
  wire room2_1 = (free_desc1 >= 5'd2) & (free_words1 >= 10'd38);

  // ready for the next cycle
  wire in_frame_next = write_word ? !last_word : in_frame;
  wire dropping_next = (write_word & cap_reached) | (dropping & !(accept & net_tx_eof));
  wire boundary_next = !in_frame_next & !dropping_next;
  wire single_word = start & net_tx_eof;
  wire both_room = single_word ? (net_tx_tc ? (room1_0 & room2_1) : (room2_0 & room1_1)) : (room1_0 & room1_1);
  wire waiting_room = net_tx_valid & !ready & boundary & net_tx_sof & (net_tx_tc ? room1_1 : room1_0);
  wire ready_next = link_up & !link_reset & (!boundary_next | both_room | waiting_room);

  assign net_tx_ready = ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
    end
  end

  // frame state
  always @(posedge clk) begin
    if (!rst_n || link_reset) begin
      in_frame <= 1'b0;
      dropping <= 1'b0;
      frame_tc <= 1'b0;
      frame_count <= 6'd0;
      frame_seq <= 5'd0;
      frame_start <= 9'd0;
    end else begin
      in_frame <= in_frame_next;
      dropping <= dropping_next;
      if (start) begin
        frame_tc <= net_tx_tc;
        frame_count <= 6'd1;
        frame_seq <= net_tx_tc ? tail_seq1 : tail_seq0;
        frame_start <= word_addr;
      end else if (continue_frame) begin
        frame_count <= frame_count + 6'd1;
      end
    end
  end

  // write pointers and space
  always @(posedge clk) begin
    if (!rst_n || link_reset) begin
      write_ptr0 <= 9'd0;
      write_ptr1 <= 9'd0;
      tail_seq0 <= 5'd0;
      tail_seq1 <= 5'd0;
      free_words0 <= 10'd512;
      free_words1 <= 10'd512;
      free_desc0 <= 5'd16;
      free_desc1 <= 5'd16;
    end else begin
      if (write_word && !word_tc) begin
        write_ptr0 <= write_ptr0 + 9'd1;
      end
      if (write_word && word_tc) begin
        write_ptr1 <= write_ptr1 + 9'd1;
      end
      if (start && !net_tx_tc) begin
        tail_seq0 <= tail_seq0 + 5'd1;
      end
      if (start && net_tx_tc) begin
        tail_seq1 <= tail_seq1 + 5'd1;
      end
      free_words0 <= free_words0 + (release_valid[0] ? {4'd0, release_len0} : 10'd0) - {9'd0, wr_en & !wr_tc};
      free_words1 <= free_words1 + (release_valid[1] ? {4'd0, release_len1} : 10'd0) - {9'd0, wr_en & wr_tc};
      free_desc0 <= free_desc0 - {4'd0, start & !net_tx_tc} + {4'd0, release_valid[0]};
      free_desc1 <= free_desc1 - {4'd0, start & net_tx_tc} + {4'd0, release_valid[1]};
    end
  end

  // replay buffer write
  always @(posedge clk) begin
    if (!rst_n || link_reset) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= write_word;
    end
  end

  always @(posedge clk) begin
    if (write_word) begin
      wr_tc <= word_tc;
      wr_addr <= word_addr;
      wr_data <= net_tx_data;
    end
  end

  // descriptor of a closed frame
  always @(posedge clk) begin
    if (!rst_n || link_reset) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= last_word;
    end
  end

  always @(posedge clk) begin
    if (last_word) begin
      desc_tc <= word_tc;
      desc_seq <= start ? (net_tx_tc ? tail_seq1 : tail_seq0) : frame_seq;
      desc_start <= start ? word_addr : frame_start;
      desc_len <= word_index + 6'd1;
    end
  end

  assign busy = in_frame | dropping | wr_en | desc_valid;

endmodule
