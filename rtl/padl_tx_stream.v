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
  input  wire        link_open,
  input  wire        link_reset,
  input  wire        awake,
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

  output wire        arriving,
  output wire        busy
);

  reg        ready;
  reg        held;
  reg [63:0] held_data;
  reg        held_sof;
  reg        held_eof;
  reg        held_tc;

  reg        in_frame;
  reg        split;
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

  // word in hand, from the port or from the holding register
  wire        accept = net_tx_valid & ready;
  wire        word_valid = held | accept;
  wire [63:0] word_data = held ? held_data : net_tx_data;
  wire        word_sof = held ? held_sof : net_tx_sof;
  wire        word_eof = held ? held_eof : net_tx_eof;
  wire        word_port_tc = held ? held_tc : net_tx_tc;

  // room for a whole frame, counting the word written last cycle that free_words does not show yet
  wire room0 = (free_desc0 != 5'd0) & (free_words0 >= 10'd37);
  wire room1 = (free_desc1 != 5'd0) & (free_words1 >= 10'd37);

  // word decode
  // a word between frames opens a frame with or without sof, and the word after a frame cut
  // at 36 words keeps that frame's class
  wire start_tc = (split & !word_sof) ? frame_tc : word_port_tc;
  wire start_room = start_tc ? room1 : room0;
  wire cut = word_valid & in_frame & word_sof;
  wire start = word_valid & !in_frame & start_room;
  wire continue_frame = word_valid & in_frame & !word_sof;
  wire write_word = start | continue_frame;
  wire word_tc = in_frame ? frame_tc : start_tc;
  wire [5:0] word_index = in_frame ? frame_count : 6'd0;
  wire last_word = write_word & (word_eof | (word_index == 6'd35));
  wire cap_reached = last_word & !word_eof;
  wire [8:0] word_addr = word_tc ? write_ptr1 : write_ptr0;

  // a first word whose class has no room waits in the holding register, and so does an sof
  // inside a frame while the open frame is closed, so ready needs no look at the next class
  wire hold_word = word_valid & !write_word;
  wire in_frame_next = write_word ? !last_word : (in_frame & !cut);

  // the branch clock stops one cycle after busy falls, so ready falls with busy and no word
  // is taken while the clock is stopped
  wire ready_next = link_up & link_open & awake & !link_reset & !hold_word;

  assign net_tx_ready = ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
    end
  end

  // holding register
  always @(posedge clk) begin
    if (!rst_n || link_reset) begin
      held <= 1'b0;
    end else begin
      held <= hold_word;
    end
  end

  always @(posedge clk) begin
    if (accept && !write_word) begin
      held_data <= net_tx_data;
      held_sof <= net_tx_sof;
      held_eof <= net_tx_eof;
      held_tc <= net_tx_tc;
    end
  end

  // frame state
  always @(posedge clk) begin
    if (!rst_n || link_reset) begin
      in_frame <= 1'b0;
      split <= 1'b0;
      frame_tc <= 1'b0;
      frame_count <= 6'd0;
      frame_seq <= 5'd0;
      frame_start <= 9'd0;
    end else begin
      in_frame <= in_frame_next;
      if (last_word) begin
        split <= cap_reached;
      end
      if (start) begin
        frame_tc <= start_tc;
        frame_count <= 6'd1;
        frame_seq <= start_tc ? tail_seq1 : tail_seq0;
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
      if (start && !start_tc) begin
        tail_seq0 <= tail_seq0 + 5'd1;
      end
      if (start && start_tc) begin
        tail_seq1 <= tail_seq1 + 5'd1;
      end
      free_words0 <= free_words0 + (release_valid[0] ? {4'd0, release_len0} : 10'd0) - {9'd0, wr_en & !wr_tc};
      free_words1 <= free_words1 + (release_valid[1] ? {4'd0, release_len1} : 10'd0) - {9'd0, wr_en & wr_tc};
      free_desc0 <= free_desc0 - {4'd0, start & !start_tc} + {4'd0, release_valid[0]};
      free_desc1 <= free_desc1 - {4'd0, start & start_tc} + {4'd0, release_valid[1]};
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
      wr_data <= word_data;
    end
  end

  // descriptor of a closed frame
  always @(posedge clk) begin
    if (!rst_n || link_reset) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= last_word | cut;
    end
  end

  always @(posedge clk) begin
    if (last_word) begin
      desc_tc <= word_tc;
      desc_seq <= start ? (start_tc ? tail_seq1 : tail_seq0) : frame_seq;
      desc_start <= start ? word_addr : frame_start;
      desc_len <= word_index + 6'd1;
    end else if (cut) begin
      desc_tc <= frame_tc;
      desc_seq <= frame_seq;
      desc_start <= frame_start;
      desc_len <= frame_count;
    end
  end

  assign arriving = in_frame | desc_valid;
  assign busy = net_tx_valid | held | in_frame | wr_en | desc_valid;

endmodule
