module padl_tx_stripe (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        m_valid,
  input  wire [63:0] m_word,
  input  wire        m_sof,
  input  wire        m_eof,
  input  wire        m_first,
  output wire        take,

  input  wire        rewind_now,
  input  wire        link_work,
  input  wire        arriving,
  input  wire        link_flight,
  input  wire        replay_wait,
  output wire        burst_run,
  output wire        eob_drain,
  output reg         burst_abort,
  output wire        hold,
  output reg         first_written,
  output reg         rss_sent,

  input  wire        pc_burst_hold,
  input  wire        pc_burst_end,
  input  wire        pc_burst_block,

  output reg         lb0_wr_en,
  output reg  [63:0] lb0_wr_data,
  output reg         lb0_wr_tag,
  input  wire [3:0]  lb0_free,
  input  wire        lb0_eob_sent,
  input  wire        lb0_in_reset,
  output reg         lb1_wr_en,
  output reg  [63:0] lb1_wr_data,
  output reg         lb1_wr_tag,
  input  wire [3:0]  lb1_free,
  input  wire        lb1_eob_sent,
  input  wire        lb1_in_reset,
  output reg         phy_tx_burst,

  input  wire [15:0] burst_idle,
  input  wire [15:0] sos_interval,
  input  wire [15:0] preamble_len,
  output wire        busy
);

  localparam [2:0] STATE_OFF = 3'd0;
  localparam [2:0] STATE_PREAMBLE = 3'd1;
  localparam [2:0] STATE_RUN = 3'd2;
  localparam [2:0] STATE_WAIT = 3'd3;
  localparam [2:0] STATE_RESET = 3'd4;
  localparam [2:0] STATE_START = 3'd5;

  localparam [1:0] SET_IDLE = 2'd0;
  localparam [1:0] SET_SOS = 2'd1;
  localparam [1:0] SET_RSS = 2'd2;
  localparam [1:0] SET_EOB = 2'd3;

  localparam [2:0] ACT_NONE = 3'd0;
  localparam [2:0] ACT_SET_A = 3'd1;
  localparam [2:0] ACT_SET_B = 3'd2;
  localparam [2:0] ACT_CLOSE = 3'd3;
  localparam [2:0] ACT_WORD = 3'd4;
  localparam [2:0] ACT_FILL = 3'd5;

  // idle token, its crc taken over the all-zero body
  localparam [63:0] IDLE_WORD = 64'h0000_0000_0000_0e10;

  reg [2:0]  state;
  reg [3:0]  reset_wait;
  reg [1:0]  pos;
  reg        set_half;
  reg [1:0]  set_type;
  reg        in_frame;
  reg        rewind_req;
  reg        end_req;
  reg [1:0]  eob_seen;
  reg [3:0]  preamble_phase;
  reg [15:0] preamble_left;
  reg        preamble_last;
  reg [15:0] sos_left;
  reg        sos_due;
  reg [15:0] idle_count;
  reg        idle_done;
  reg        end_ready;
  reg        wr0_d;
  reg        wr1_d;
  reg [5:0]  room0;
  reg [5:0]  room1;

  function [7:0] set_code;
    input [1:0] kind;
    begin
      case (kind)
        SET_SOS: set_code = 8'he1;
        SET_RSS: set_code = 8'hd2;
        default: set_code = 8'hb4;
      endcase
    end
  endfunction

  // lane buffer space at thresholds 1, 2, 3, 5, 6 and 7, counting every write that
  // lb_free may not show yet
  wire [4:0] free0 = {1'b0, lb0_free};
  wire [4:0] free1 = {1'b0, lb1_free};
  wire [4:0] unseen0 = {4'd0, lb0_wr_en} + {4'd0, wr0_d};
  wire [4:0] unseen1 = {4'd0, lb1_wr_en} + {4'd0, wr1_d};

  always @(posedge clk) begin
    if (!rst_n) begin
      wr0_d <= 1'b0;
      wr1_d <= 1'b0;
      room0 <= 6'd0;
      room1 <= 6'd0;
    end else begin
      wr0_d <= lb0_wr_en;
      wr1_d <= lb1_wr_en;
      room0 <= {free0 >= unseen0 + 5'd7, free0 >= unseen0 + 5'd6, free0 >= unseen0 + 5'd5,
                free0 >= unseen0 + 5'd3, free0 >= unseen0 + 5'd2, free0 >= unseen0 + 5'd1};
      room1 <= {free1 >= unseen1 + 5'd7, free1 >= unseen1 + 5'd6, free1 >= unseen1 + 5'd5,
                free1 >= unseen1 + 5'd3, free1 >= unseen1 + 5'd2, free1 >= unseen1 + 5'd1};
    end
  end

  // the write decided now lands one cycle after the output register
  wire free1_0 = lb0_wr_en ? room0[1] : room0[0];
  wire free2_0 = lb0_wr_en ? room0[2] : room0[1];
  wire free5_0 = lb0_wr_en ? room0[4] : room0[3];
  wire free6_0 = lb0_wr_en ? room0[5] : room0[4];
  wire free1_1 = lb1_wr_en ? room1[1] : room1[0];
  wire free2_1 = lb1_wr_en ? room1[2] : room1[1];
  wire free5_1 = lb1_wr_en ? room1[4] : room1[3];
  wire free6_1 = lb1_wr_en ? room1[5] : room1[4];

  // ordinary traffic keeps 4 entries per lane free for the closing idle, rss and first replayed word
  wire lane = pos[1];
  wire lane_reset = lb0_in_reset | lb1_in_reset;
  wire running = state == STATE_RUN;
  wire rewinding = rewind_now | rewind_req;
  // a frame still coming in at net_tx counts as work, so the burst does not end under it
  wire quiet = !m_valid & !link_work & !arriving & !rewind_req & !in_frame;
  wire end_go = end_ready & !m_valid & !rewind_req;
  wire set_due = !in_frame & !replay_wait & (sos_due | end_go);
  wire close_reserve = (pos == 2'd1) ? (free1_0 & free1_1) : free1_1;
  wire close_ordinary = (pos == 2'd1) ? (free5_0 & free5_1) : free5_1;
  wire word_room = lane ? (m_first ? free1_1 : free5_1) : (m_first ? free1_0 : free5_0);
  wire fill_room = lane ? free5_1 : free5_0;

  reg [2:0] action;
  reg [1:0] action_set;

  always @(*) begin
    action = ACT_NONE;
    action_set = SET_IDLE;
    if (lane_reset) begin
      action = ACT_NONE;
    end else if (running) begin
      if (set_half) begin
        action = ACT_SET_B;
      end else if (rewinding) begin
        if (pos == 2'd0) begin
          if (free2_0 && free2_1) begin
            action = ACT_SET_A;
            action_set = SET_RSS;
          end
        end else if (close_reserve) begin
          action = ACT_CLOSE;
        end
      end else if (set_due) begin
        if (pos == 2'd0) begin
          if (free6_0 && free6_1) begin
            action = ACT_SET_A;
            action_set = sos_due ? SET_SOS : SET_EOB;
          end
        end else if (close_ordinary) begin
          action = ACT_CLOSE;
        end
      end else if (m_valid) begin
        if (word_room) begin
          action = ACT_WORD;
        end
      end else if (!in_frame && fill_room) begin
        action = ACT_FILL;
      end
    end else if (state == STATE_PREAMBLE) begin
      if (set_half) begin
        action = ACT_SET_B;
      end else if (free6_0 && free6_1) begin
        action = ACT_SET_A;
        action_set = (preamble_phase == 4'hf) ? SET_SOS : SET_IDLE;
      end
    end
  end

  assign take = action == ACT_WORD;
  assign hold = end_req;
  assign burst_run = running;
  assign eob_drain = set_half & (set_type == SET_EOB);

  wire set_b_done = action == ACT_SET_B;
  wire stripe_done = set_b_done
                   | ((action == ACT_CLOSE) && pos == 2'd3)
                   | ((action == ACT_WORD || action == ACT_FILL) && pos == 2'd3);
  wire sos_done = set_b_done & (set_type == SET_SOS);
  wire rss_done = set_b_done & (set_type == SET_RSS);
  wire eob_done = set_b_done & (set_type == SET_EOB);
  wire burst_start = (state == STATE_OFF) & (link_work | rewind_req) & !pc_burst_block;
  wire in_burst = (state == STATE_PREAMBLE) | running | (state == STATE_WAIT);
  wire [1:0] eob_now = eob_seen | {lb1_eob_sent, lb0_eob_sent};

  // lane writes
  always @(posedge clk) begin
    if (!rst_n) begin
      lb0_wr_en <= 1'b0;
      lb1_wr_en <= 1'b0;
      first_written <= 1'b0;
      rss_sent <= 1'b0;
    end else begin
      lb0_wr_en <= (action == ACT_SET_A) | (action == ACT_SET_B)
                 | ((action == ACT_CLOSE) & (pos == 2'd1))
                 | (((action == ACT_WORD) | (action == ACT_FILL)) & !lane);
      lb1_wr_en <= (action == ACT_SET_A) | (action == ACT_SET_B) | (action == ACT_CLOSE)
                 | (((action == ACT_WORD) | (action == ACT_FILL)) & lane);
      first_written <= (action == ACT_WORD) & m_first;
      rss_sent <= rss_done;
    end
  end

  always @(posedge clk) begin
    case (action)
      ACT_SET_A: begin
        lb0_wr_data <= (action_set == SET_IDLE) ? IDLE_WORD : {set_code(action_set), 8'd0, 48'd0};
        lb1_wr_data <= (action_set == SET_IDLE) ? IDLE_WORD : {set_code(action_set), 8'd1, 48'd0};
        lb0_wr_tag <= action_set != SET_IDLE;
        lb1_wr_tag <= action_set != SET_IDLE;
      end
      ACT_SET_B: begin
        lb0_wr_data <= (set_type == SET_IDLE) ? IDLE_WORD : {set_code(set_type), 56'd0};
        lb1_wr_data <= (set_type == SET_IDLE) ? IDLE_WORD : {set_code(set_type), 56'd0};
        lb0_wr_tag <= set_type != SET_IDLE;
        lb1_wr_tag <= set_type != SET_IDLE;
      end
      ACT_CLOSE: begin
        lb0_wr_data <= IDLE_WORD;
        lb1_wr_data <= IDLE_WORD;
        lb0_wr_tag <= 1'b0;
        lb1_wr_tag <= 1'b0;
      end
      ACT_WORD: begin
        lb0_wr_data <= m_word;
        lb1_wr_data <= m_word;
        lb0_wr_tag <= 1'b0;
        lb1_wr_tag <= 1'b0;
      end
      ACT_FILL: begin
        lb0_wr_data <= IDLE_WORD;
        lb1_wr_data <= IDLE_WORD;
        lb0_wr_tag <= 1'b0;
        lb1_wr_tag <= 1'b0;
      end
      default: begin
      end
    endcase
  end

  // stripe position and ordered sets
  always @(posedge clk) begin
    if (!rst_n || lane_reset || burst_start) begin
      pos <= 2'd0;
      set_half <= 1'b0;
      set_type <= SET_IDLE;
      in_frame <= 1'b0;
    end else begin
      case (action)
        ACT_SET_A: begin
          set_half <= 1'b1;
          set_type <= action_set;
        end
        ACT_SET_B: begin
          set_half <= 1'b0;
        end
        ACT_CLOSE: begin
          pos <= (pos == 2'd3) ? 2'd0 : 2'd3;
        end
        ACT_WORD: begin
          pos <= pos + 2'd1;
          if (m_eof) begin
            in_frame <= 1'b0;
          end else if (m_sof) begin
            in_frame <= 1'b1;
          end
        end
        ACT_FILL: begin
          pos <= pos + 2'd1;
        end
        default: begin
        end
      endcase
      if (running && rewinding) begin
        in_frame <= 1'b0;
      end
    end
  end

  // burst state
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_OFF;
      phy_tx_burst <= 1'b0;
      reset_wait <= 4'd0;
      burst_abort <= 1'b0;
      rewind_req <= 1'b0;
      end_req <= 1'b0;
      eob_seen <= 2'd0;
    end else begin
      burst_abort <= 1'b0;
      if (rss_done) begin
        rewind_req <= 1'b0;
      end else if (rewind_now) begin
        rewind_req <= 1'b1;
      end

      if (lane_reset && in_burst) begin
        // the lane buffers lose their contents in a transmit reset, so the burst drops without
        // an eob and the link replays from the oldest unacknowledged frame
        state <= STATE_RESET;
        reset_wait <= 4'd0;
        phy_tx_burst <= 1'b0;
        end_req <= 1'b0;
        eob_seen <= 2'd0;
        rewind_req <= 1'b1;
        burst_abort <= 1'b1;
      end else begin
        if (pc_burst_end && (state == STATE_PREAMBLE || running)) begin
          end_req <= 1'b1;
        end
        case (state)
          STATE_OFF: begin
            if (burst_start) begin
              phy_tx_burst <= 1'b1;
              state <= STATE_START;
            end
          end
          // the lane buffers leave their flush only once tx_clk runs, which the phy starts on
          // the burst request, so the request is raised first and the writes wait here
          STATE_START: begin
            if (!lane_reset) begin
              state <= (preamble_len == 16'd0) ? STATE_RUN : STATE_PREAMBLE;
            end
          end
          // a dropped burst stays low for 16 cycles so that the phy sees it end
          STATE_RESET: begin
            reset_wait <= reset_wait + 4'd1;
            if (reset_wait == 4'd15) begin
              state <= STATE_OFF;
            end
          end
          STATE_PREAMBLE: begin
            if (set_b_done && preamble_last) begin
              state <= STATE_RUN;
            end
          end
          STATE_RUN: begin
            if (eob_done) begin
              state <= STATE_WAIT;
              end_req <= 1'b0;
              eob_seen <= 2'd0;
            end
          end
          STATE_WAIT: begin
            eob_seen <= eob_now;
            if (eob_now == 2'b11) begin
              state <= STATE_OFF;
              phy_tx_burst <= 1'b0;
              eob_seen <= 2'd0;
            end
          end
          default: begin
            state <= STATE_OFF;
          end
        endcase
      end
    end
  end

  // preamble, sos interval and idle counters, the first two counting down to keep the
  // compares off the stripe path
  always @(posedge clk) begin
    if (!rst_n || burst_start) begin
      preamble_phase <= 4'd0;
      preamble_left <= preamble_len - 16'd1;
      preamble_last <= 1'b0;
      sos_left <= sos_interval - 16'd1;
      sos_due <= 1'b0;
      idle_count <= 16'd0;
      idle_done <= 1'b0;
      end_ready <= 1'b0;
    end else begin
      if (state == STATE_PREAMBLE && set_b_done) begin
        preamble_phase <= preamble_phase + 4'd1;
        if (preamble_left != 16'd0) begin
          preamble_left <= preamble_left - 16'd1;
        end
      end
      preamble_last <= preamble_left == 16'd0;

      if (sos_done) begin
        sos_left <= sos_interval - 16'd1;
      end else if (stripe_done && sos_left != 16'd0) begin
        sos_left <= sos_left - 16'd1;
      end
      sos_due <= !sos_done & (sos_left == 16'd0);

      if (running && quiet) begin
        if (idle_count != 16'hffff) begin
          idle_count <= idle_count + 16'd1;
        end
      end else begin
        idle_count <= 16'd0;
      end
      idle_done <= running & quiet & (idle_count >= burst_idle);
      end_ready <= (idle_done & quiet & !pc_burst_hold) | (end_req & !link_flight & !m_valid & !rewind_req);
    end
  end

  assign busy = (state != STATE_OFF) | rewind_req | end_req | phy_tx_burst;

endmodule
