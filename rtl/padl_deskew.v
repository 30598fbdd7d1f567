module padl_deskew #(
  parameter DESKEW_DEPTH = 4
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        eb0_valid,
  output wire        eb0_ready,
  input  wire [63:0] eb0_data,
  input  wire [1:0]  eb0_tag,
  input  wire        eb0_pos,
  input  wire        eb0_in_reset,
  input  wire        lane0_lock_lost,
  input  wire        eb1_valid,
  output wire        eb1_ready,
  input  wire [63:0] eb1_data,
  input  wire [1:0]  eb1_tag,
  input  wire        eb1_pos,
  input  wire        eb1_in_reset,
  input  wire        lane1_lock_lost,
  output wire        ds_valid,
  input  wire        ds_ready,
  input  wire        ds_release,
  output wire [63:0] ds_word0,
  output wire [63:0] ds_word1,
  output wire [63:0] ds_word2,
  output wire [63:0] ds_word3,
  output wire [2:0]  ds_kind,
  output wire        ds_flush,
  output wire        ds_aligned,
  output wire        busy
);

  localparam TAG_DATA = 2'd0;
  localparam TAG_OS = 2'd1;
  localparam TYPE_SOS = 8'hE1;
  localparam TYPE_RSS = 8'hD2;
  localparam TYPE_EOB = 8'hB4;
  localparam KIND_DATA = 3'd0;
  localparam KIND_SOS = 3'd1;
  localparam KIND_RSS = 3'd2;
  localparam KIND_EOB = 3'd3;
  localparam KIND_BAD = 3'd4;

  // about half a block time at the lane rate, so that skew of DESKEW_DEPTH - 1 blocks
  // still aligns and one block more never does, with margin for crossing jitter
  localparam GRACE = 2'd3;
  localparam POINTER_BITS = (DESKEW_DEPTH > 4) ? 3 : 2;
  localparam [2:0] FULL_COUNT = DESKEW_DEPTH;
  localparam [POINTER_BITS-1:0] LAST_SLOT = DESKEW_DEPTH - 1;

  wire [1:0]   eb_valid = {eb1_valid, eb0_valid};
  wire [127:0] eb_data = {eb1_data, eb0_data};
  wire [3:0]   eb_tag = {eb1_tag, eb0_tag};
  wire [1:0]   eb_pos = {eb1_pos, eb0_pos};
  wire [1:0]   flush = {eb1_in_reset | lane1_lock_lost, eb0_in_reset | lane0_lock_lost};

  wire [1:0]   eb_ready;
  wire [1:0]   filled;
  wire [1:0]   head_sos;
  wire [1:0]   lane_busy;
  wire [5:0]   head_kind;
  wire [127:0] head_a;
  wire [127:0] head_b;
  wire [1:0]   pop;

  reg aligned;
  reg in_service;

  // stripe kind at the heads
  wire [2:0] kind0 = head_kind[2:0];
  wire [2:0] kind1 = head_kind[5:3];
  wire both_data = kind0 == KIND_DATA && kind1 == KIND_DATA;
  wire any_bad = kind0 == KIND_BAD || kind1 == KIND_BAD;
  wire same_set = kind0 == kind1;
  wire mismatch = !both_data && !any_bad && !same_set;

  reg [2:0] stripe_kind;

  always @(*) begin
    if (both_data) begin
      stripe_kind = KIND_DATA;
    end else if (any_bad || mismatch) begin
      stripe_kind = KIND_BAD;
    end else begin
      stripe_kind = kind0;
    end
  end

  assign ds_flush = flush[0] | flush[1];
  assign ds_valid = aligned & filled[0] & filled[1] & !in_service & !ds_flush;
  assign ds_kind = stripe_kind;
  assign ds_word0 = head_a[63:0];
  assign ds_word1 = head_b[63:0];
  assign ds_word2 = head_a[127:64];
  assign ds_word3 = head_b[127:64];
  assign ds_aligned = aligned;

  wire accept = ds_valid & ds_ready;
  wire pop_stripe = (accept & stripe_kind != KIND_DATA) | (in_service & ds_release);

  // alignment
  always @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      in_service <= 1'b0;
    end else begin
      if (ds_flush) begin
        aligned <= 1'b0;
      end else if (!aligned && head_sos == 2'b11) begin
        aligned <= 1'b1;
      end else if (accept && (mismatch || stripe_kind == KIND_EOB)) begin
        aligned <= 1'b0;
      end

      if (ds_flush || ds_release) begin
        in_service <= 1'b0;
      end else if (accept && stripe_kind == KIND_DATA) begin
        in_service <= 1'b1;
      end
    end
  end

  genvar lane;
  generate
    for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
      reg [63:0] block_a [0:DESKEW_DEPTH-1];
      reg [63:0] block_b [0:DESKEW_DEPTH-1];
      reg [2:0]  block_kind [0:DESKEW_DEPTH-1];
      reg [POINTER_BITS-1:0] wr_ptr;
      reg [POINTER_BITS-1:0] rd_ptr;
      reg [2:0]  count;
      reg        half;
      reg [1:0]  tag_a;
      reg [7:0]  type_a;
      reg [1:0]  grace;
      reg [2:0]  kind_new;

      wire [63:0] data = eb_data[lane*64 +: 64];
      wire [1:0]  tag = eb_tag[lane*2 +: 2];
      wire [7:0]  type_b = data[63:56];
      wire        full = count == FULL_COUNT;
      wire        take = eb_valid[lane] & eb_ready[lane] & !flush[lane];
      wire        take_a = take & !eb_pos[lane];
      wire        take_b = take & eb_pos[lane] & half;
      wire        other_sos = head_sos[1-lane];
      wire        stale = filled[lane] & !head_sos[lane];
      wire        give_up = full & head_sos[lane] & !other_sos & grace == GRACE;
      wire        wait_peer = !aligned & full & head_sos[lane] & !other_sos & grace != GRACE;
      wire [POINTER_BITS-1:0] wr_next = (wr_ptr == LAST_SLOT) ? {POINTER_BITS{1'b0}} : wr_ptr + 1'b1;
      wire [POINTER_BITS-1:0] rd_next = (rd_ptr == LAST_SLOT) ? {POINTER_BITS{1'b0}} : rd_ptr + 1'b1;

      assign eb_ready[lane] = flush[lane] | !full;
      assign filled[lane] = count != 3'd0;
      assign head_kind[lane*3 +: 3] = block_kind[rd_ptr];
      assign head_sos[lane] = filled[lane] & block_kind[rd_ptr] == KIND_SOS;
      assign head_a[lane*64 +: 64] = block_a[rd_ptr];
      assign head_b[lane*64 +: 64] = block_b[rd_ptr];
      assign pop[lane] = aligned ? pop_stripe : (stale | give_up);
      assign lane_busy[lane] = filled[lane] | half;

      // block kind from both halves
      always @(*) begin
        if (tag_a == TAG_DATA && tag == TAG_DATA) begin
          kind_new = KIND_DATA;
        end else if (tag_a != TAG_OS || tag != TAG_OS || type_a != type_b) begin
          kind_new = KIND_BAD;
        end else if (type_b == TYPE_SOS) begin
          kind_new = KIND_SOS;
        end else if (type_b == TYPE_RSS) begin
          kind_new = KIND_RSS;
        end else if (type_b == TYPE_EOB) begin
          kind_new = KIND_EOB;
        end else begin
          kind_new = KIND_BAD;
        end
      end

      // storage
      always @(posedge clk) begin
        if (take_a) begin
          block_a[wr_ptr] <= data;
        end
        if (take_b) begin
          block_b[wr_ptr] <= data;
          block_kind[wr_ptr] <= kind_new;
        end
        if (take_a) begin
          tag_a <= tag;
          type_a <= data[63:56];
        end
      end

      // pointers
      always @(posedge clk) begin
        if (!rst_n || flush[lane]) begin
          wr_ptr <= {POINTER_BITS{1'b0}};
          rd_ptr <= {POINTER_BITS{1'b0}};
          count <= 3'd0;
          half <= 1'b0;
          grace <= 2'd0;
        end else begin
          if (take_a) begin
            half <= 1'b1;
          end else if (take_b) begin
            half <= 1'b0;
          end

          if (take_b) begin
            wr_ptr <= wr_next;
          end

          if (pop[lane]) begin
            rd_ptr <= rd_next;
          end

          if (take_b && !pop[lane]) begin
            count <= count + 3'd1;
          end else if (!take_b && pop[lane]) begin
            count <= count - 3'd1;
          end

          if (wait_peer) begin
            grace <= grace + 2'd1;
          end else begin
            grace <= 2'd0;
          end
        end
      end
    end
  endgenerate

  assign eb0_ready = eb_ready[0];
  assign eb1_ready = eb_ready[1];
  assign busy = lane_busy[0] | lane_busy[1] | in_service;

endmodule
