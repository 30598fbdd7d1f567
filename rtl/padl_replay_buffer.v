module padl_replay_buffer (
  input  wire        clk,
  input  wire        clk_mem,
  input  wire        test_en,
  input  wire        rst_n,

  input  wire        wr_en,
  input  wire        wr_tc,
  input  wire [8:0]  wr_addr,
  input  wire [63:0] wr_data,

  input  wire        rd_en,
  input  wire        rd_tc,
  input  wire [8:0]  rd_addr,
  input  wire        rd_flush,
  output wire        rd_valid,
  output wire [63:0] rd_data
);

  integer bank;
  integer source;

  wire [2:0] write_bank = {wr_tc, wr_addr[8:7]};
  wire [2:0] read_bank = {rd_tc, rd_addr[8:7]};

  // write port registers, shared by the eight macros
  reg [7:0]  write_select;
  reg [6:0]  write_addr;
  reg [63:0] write_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_select <= 8'd0;
    end else begin
      write_select <= wr_en ? (8'd1 << write_bank) : 8'd0;
    end
  end

  always @(posedge clk) begin
    if (wr_en) begin
      write_addr <= wr_addr[6:0];
      write_data <= wr_data;
    end
  end

  // read address per macro, then read data per macro
  reg [7:0]  read_select;
  reg [6:0]  read_addr [0:7];
  reg [7:0]  output_select;
  reg [7:0]  data_select;
  reg [63:0] read_data [0:7];
  wire [63:0] macro_data [0:7];

  always @(posedge clk) begin
    if (!rst_n) begin
      read_select <= 8'd0;
      output_select <= 8'd0;
      data_select <= 8'd0;
    end else begin
      read_select <= (rd_en && !rd_flush) ? (8'd1 << read_bank) : 8'd0;
      output_select <= rd_flush ? 8'd0 : read_select;
      data_select <= rd_flush ? 8'd0 : output_select;
    end
  end

  always @(posedge clk) begin
    for (bank = 0; bank < 8; bank = bank + 1) begin
      if (rd_en && read_bank == bank[2:0]) begin
        read_addr[bank] <= rd_addr[6:0];
      end
      if (output_select[bank]) begin
        read_data[bank] <= macro_data[bank];
      end
    end
  end

  // at most one data register is selected
  reg [63:0] selected_data;

  always @(*) begin
    selected_data = 64'd0;
    for (source = 0; source < 8; source = source + 1) begin
      selected_data = selected_data | (read_data[source] & {64{data_select[source]}});
    end
  end

  assign rd_valid = |data_select;
  assign rd_data = selected_data;

  padl_sram_128x64 u_tc0_bank0 (
    .clk(clk_mem),
    .test_en(test_en),
    .wr_en(write_select[0]),
    .wr_addr(write_addr),
    .wr_data(write_data),
    .rd_en(read_select[0]),
    .rd_addr(read_addr[0]),
    .rd_data(macro_data[0])
  );

  padl_sram_128x64 u_tc0_bank1 (
    .clk(clk_mem),
    .test_en(test_en),
    .wr_en(write_select[1]),
    .wr_addr(write_addr),
    .wr_data(write_data),
    .rd_en(read_select[1]),
    .rd_addr(read_addr[1]),
    .rd_data(macro_data[1])
  );

  padl_sram_128x64 u_tc0_bank2 (
    .clk(clk_mem),
    .test_en(test_en),
    .wr_en(write_select[2]),
    .wr_addr(write_addr),
    .wr_data(write_data),
    .rd_en(read_select[2]),
    .rd_addr(read_addr[2]),
    .rd_data(macro_data[2])
  );

  padl_sram_128x64 u_tc0_bank3 (
    .clk(clk_mem),
    .test_en(test_en),
    .wr_en(write_select[3]),
    .wr_addr(write_addr),
    .wr_data(write_data),
    .rd_en(read_select[3]),
    .rd_addr(read_addr[3]),
    .rd_data(macro_data[3])
  );

  padl_sram_128x64 u_tc1_bank0 (
    .clk(clk_mem),
    .test_en(test_en),
    .wr_en(write_select[4]),
    .wr_addr(write_addr),
    .wr_data(write_data),
    .rd_en(read_select[4]),
    .rd_addr(read_addr[4]),
    .rd_data(macro_data[4])
  );

  padl_sram_128x64 u_tc1_bank1 (
    .clk(clk_mem),
    .test_en(test_en),
    .wr_en(write_select[5]),
    .wr_addr(write_addr),
    .wr_data(write_data),
    .rd_en(read_select[5]),
    .rd_addr(read_addr[5]),
    .rd_data(macro_data[5])
  );

  padl_sram_128x64 u_tc1_bank2 (
    .clk(clk_mem),
    .test_en(test_en),
    .wr_en(write_select[6]),
    .wr_addr(write_addr),
    .wr_data(write_data),
    .rd_en(read_select[6]),
    .rd_addr(read_addr[6]),
    .rd_data(macro_data[6])
  );

  padl_sram_128x64 u_tc1_bank3 (
    .clk(clk_mem),
    .test_en(test_en),
    .wr_en(write_select[7]),
    .wr_addr(write_addr),
    .wr_data(write_data),
    .rd_en(read_select[7]),
    .rd_addr(read_addr[7]),
    .rd_data(macro_data[7])
  );

endmodule
