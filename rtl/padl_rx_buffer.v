module padl_rx_buffer (
  input  wire        clk,
  input  wire        clk_mem,
  input  wire        test_en,
  input  wire        rst_n,
  input  wire        bw_start,
  input  wire        bw_tc,
  input  wire        bw_word,
  input  wire [63:0] bw_data,
  input  wire        bw_commit,
  input  wire [3:0]  bw_units,
  output wire [6:0]  free_credits0,
  output wire [6:0]  free_credits1,
  input  wire        br_read,
  input  wire        br_tc,
  input  wire [7:0]  br_addr,
  input  wire [5:0]  br_look_unit0,
  input  wire [5:0]  br_look_unit1,
  output wire        br_last0,
  output wire [1:0]  br_last_offset0,
  output wire        br_last1,
  output wire [1:0]  br_last_offset1,
  output wire [63:0] br_data,
  input  wire        bf_valid,
  input  wire        bf_tc,
  input  wire [3:0]  bf_units,
  output wire        busy
);

  // write side
  reg  [5:0]  commit_unit0;
  reg  [5:0]  commit_unit1;
  reg  [6:0]  free0;
  reg  [6:0]  free1;
  reg  [7:0]  next_addr;
  reg         write_tc;
  reg  [3:0]  wr_en;
  reg  [7:0]  wr_addr;
  reg  [63:0] wr_data;

  // candidates are formed from registers so that the late start only selects
  wire [5:0]  start_unit = bw_tc ? commit_unit1 : commit_unit0;
  wire [7:0]  start_addr = {start_unit, 2'b00};
  wire [7:0]  start_follow = {start_unit, 2'b01};
  wire [7:0]  next_follow = next_addr + 8'd1;
  wire        word_tc = bw_start ? bw_tc : write_tc;
  wire [7:0]  word_addr = bw_start ? start_addr : next_addr;
  wire [7:0]  word_follow = bw_start ? start_follow : next_follow;

  always @(posedge clk) begin
    if (!rst_n) begin
      wr_en <= 4'd0;
      write_tc <= 1'b0;
      next_addr <= 8'd0;
    end else begin
      wr_en[0] <= bw_word & !word_tc & !word_addr[7];
      wr_en[1] <= bw_word & !word_tc & word_addr[7];
      wr_en[2] <= bw_word & word_tc & !word_addr[7];
      wr_en[3] <= bw_word & word_tc & word_addr[7];
      if (bw_start) begin
        write_tc <= bw_tc;
      end
      if (bw_word) begin
        next_addr <= word_follow;
      end else if (bw_start) begin
        next_addr <= word_addr;
      end
    end
  end

  always @(posedge clk) begin
    if (bw_word) begin
      wr_addr <= word_addr;
      wr_data <= bw_data;
    end
  end

  // commit moves past the unit of the last word written
  wire [5:0] commit_next = wr_addr[7:2] + 6'd1;
  wire [3:0] freed0 = (bf_valid && !bf_tc) ? bf_units : 4'd0;
  wire [3:0] freed1 = (bf_valid && bf_tc) ? bf_units : 4'd0;
  wire [6:0] keep0 = free0 + {3'd0, freed0};
  wire [6:0] keep1 = free1 + {3'd0, freed1};
  wire [6:0] spend0 = keep0 - {3'd0, bw_units};
  wire [6:0] spend1 = keep1 - {3'd0, bw_units};

  always @(posedge clk) begin
    if (!rst_n) begin
      commit_unit0 <= 6'd0;
      commit_unit1 <= 6'd0;
      free0 <= 7'd64;
      free1 <= 7'd64;
    end else begin
      if (bw_commit && !write_tc) begin
        commit_unit0 <= commit_next;
      end
      if (bw_commit && write_tc) begin
        commit_unit1 <= commit_next;
      end
      free0 <= (bw_commit && !write_tc) ? spend0 : keep0;
      free1 <= (bw_commit && write_tc) ? spend1 : keep1;
    end
  end

  assign free_credits0 = free0;
  assign free_credits1 = free1;

  // end-of-frame mark per 4-word unit, set on commit and cleared when the unit is written again
  reg [63:0] last0;
  reg [63:0] last1;
  reg [127:0] offset0;
  reg [127:0] offset1;

  wire written = wr_en != 4'd0;
  wire reuse = written & wr_addr[1:0] == 2'd0;
  wire [5:0] mark_unit = wr_addr[7:2];

  integer unit;

  always @(posedge clk) begin
    for (unit = 0; unit < 64; unit = unit + 1) begin
      if (mark_unit == unit[5:0]) begin
        if (bw_commit && !write_tc) begin
          last0[unit] <= 1'b1;
          offset0[unit*2 +: 2] <= wr_addr[1:0];
        end else if (reuse && !write_tc) begin
          last0[unit] <= 1'b0;
        end
        if (bw_commit && write_tc) begin
          last1[unit] <= 1'b1;
          offset1[unit*2 +: 2] <= wr_addr[1:0];
        end else if (reuse && write_tc) begin
          last1[unit] <= 1'b0;
        end
      end
    end
  end

  assign br_last0 = last0[br_look_unit0];
  assign br_last_offset0 = offset0[br_look_unit0*2 +: 2];
  assign br_last1 = last1[br_look_unit1];
  assign br_last_offset1 = offset1[br_look_unit1*2 +: 2];

  // read side, address and data registered beside each macro
  reg [3:0]  rd_en;
  reg [6:0]  rd_addr0;
  reg [6:0]  rd_addr1;
  reg [6:0]  rd_addr2;
  reg [6:0]  rd_addr3;
  reg [1:0]  select_issue;
  reg [1:0]  select_macro;
  reg [1:0]  select_data;
  reg [63:0] rd_data0;
  reg [63:0] rd_data1;
  reg [63:0] rd_data2;
  reg [63:0] rd_data3;

  wire [1:0]  read_bank = {br_tc, br_addr[7]};
  wire [63:0] macro_data0;
  wire [63:0] macro_data1;
  wire [63:0] macro_data2;
  wire [63:0] macro_data3;

  always @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= 4'd0;
    end else begin
      rd_en[0] <= br_read & read_bank == 2'd0;
      rd_en[1] <= br_read & read_bank == 2'd1;
      rd_en[2] <= br_read & read_bank == 2'd2;
      rd_en[3] <= br_read & read_bank == 2'd3;
    end
  end

  always @(posedge clk) begin
    rd_addr0 <= br_addr[6:0];
    rd_addr1 <= br_addr[6:0];
    rd_addr2 <= br_addr[6:0];
    rd_addr3 <= br_addr[6:0];
    select_issue <= read_bank;
    select_macro <= select_issue;
    select_data <= select_macro;
    rd_data0 <= macro_data0;
    rd_data1 <= macro_data1;
    rd_data2 <= macro_data2;
    rd_data3 <= macro_data3;
  end

  assign br_data = select_data == 2'd0 ? rd_data0 :
                   select_data == 2'd1 ? rd_data1 :
                   select_data == 2'd2 ? rd_data2 : rd_data3;

  padl_sram_128x64 u_tc0_bank0 (
    .clk(clk_mem),
    .test_en(test_en),
    .wr_en(wr_en[0]),
    .wr_addr(wr_addr[6:0]),
    .wr_data(wr_data),
    .rd_en(rd_en[0]),
    .rd_addr(rd_addr0),
    .rd_data(macro_data0)
  );

  padl_sram_128x64 u_tc0_bank1 (
    .clk(clk_mem),
    .test_en(test_en),
    .wr_en(wr_en[1]),
    .wr_addr(wr_addr[6:0]),
    .wr_data(wr_data),
    .rd_en(rd_en[1]),
    .rd_addr(rd_addr1),
    .rd_data(macro_data1)
  );

  padl_sram_128x64 u_tc1_bank0 (
    .clk(clk_mem),
    .test_en(test_en),
    .wr_en(wr_en[2]),
    .wr_addr(wr_addr[6:0]),
    .wr_data(wr_data),
    .rd_en(rd_en[2]),
    .rd_addr(rd_addr2),
    .rd_data(macro_data2)
  );

  padl_sram_128x64 u_tc1_bank1 (
    .clk(clk_mem),
    .test_en(test_en),
    .wr_en(wr_en[3]),
    .wr_addr(wr_addr[6:0]),
    .wr_data(wr_data),
    .rd_en(rd_en[3]),
    .rd_addr(rd_addr3),
    .rd_data(macro_data3)
  );

  assign busy = free0 != 7'd64 || free1 != 7'd64 || written || rd_en != 4'd0;

endmodule
