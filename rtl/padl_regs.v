module padl_regs (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        req_valid,
  input  wire        req_write,
  input  wire [11:0] req_addr,
  input  wire [31:0] req_wdata,
  input  wire [3:0]  req_wstrb,
  output wire [31:0] rsp_rdata,
  output wire        req_pwr,
  output wire        req_hib,
  output wire [1:0]  req_mode,
  output wire        hib_exit,
  output wire [15:0] burst_idle,
  output wire [15:0] replay_timeout,
  output wire [15:0] sos_interval,
  output wire [15:0] preamble_len,
  output wire [15:0] pacp_timeout,
  output wire [3:0]  pacp_retries,
  output wire [15:0] credit_poll,
  input  wire        lane0_locked,
  input  wire        lane1_locked,
  input  wire        aligned,
  input  wire        link_up,
  input  wire        tx_burst,
  input  wire        phy_hibern8,
  input  wire [1:0]  phy_pwr_mode,
  input  wire        pacp_busy,
  input  wire        pacp_fail,
  input  wire [15:0] err_count,
  input  wire [15:0] nac_rx_count,
  input  wire [15:0] replay_count,
  input  wire [15:0] frames_rx_count,
  input  wire [15:0] frames_tx_count,
  input  wire [7:0]  replay_lat_last,
  input  wire [7:0]  replay_lat_max
);

  localparam [3:0] REG_ID             = 4'h0;
  localparam [3:0] REG_CTRL           = 4'h1;
  localparam [3:0] REG_STATUS         = 4'h2;
  localparam [3:0] REG_BURST_IDLE     = 4'h3;
  localparam [3:0] REG_REPLAY_TIMEOUT = 4'h4;
  localparam [3:0] REG_SOS_INTERVAL   = 4'h5;
  localparam [3:0] REG_PREAMBLE_LEN   = 4'h6;
  localparam [3:0] REG_PACP_TIMEOUT   = 4'h7;
  localparam [3:0] REG_CREDIT_POLL    = 4'h8;
  localparam [3:0] REG_ERR_COUNT      = 4'h9;
  localparam [3:0] REG_REPLAY_COUNT   = 4'hA;
  localparam [3:0] REG_FRAME_COUNT    = 4'hB;
  localparam [3:0] REG_SCRATCH        = 4'hC;
  localparam [3:0] REG_REPLAY_LAT     = 4'hD;

  reg [1:0]  ctrl_mode;
  reg        pwr_pulse;
  reg        hib_pulse;
  reg        exit_pulse;
  reg [15:0] burst_idle_q;
  reg [15:0] replay_timeout_q;
  reg [15:0] sos_interval_q;
  reg [15:0] preamble_len_q;
  reg [15:0] pacp_timeout_q;
  reg [3:0]  pacp_retries_q;
  reg [15:0] credit_poll_q;
  reg [31:0] scratch;
  reg [31:0] read_data;
  reg [31:0] read_value;

  // decode
  wire       in_map = (req_addr[11:6] == 6'd0);
  wire [3:0] index = req_addr[5:2];
  wire       write = req_valid & req_write & in_map;
  wire       read = req_valid & ~req_write;

  wire [1:0] low_strb = req_wstrb[1:0];

  function [15:0] merge16;
    input [15:0] old_value;
    input [15:0] new_value;
    input [1:0]  strb;
    begin
      merge16[7:0] = strb[0] ? new_value[7:0] : old_value[7:0];
      merge16[15:8] = strb[1] ? new_value[15:8] : old_value[15:8];
    end
  endfunction

  // control pulses
  always @(posedge clk) begin
    if (!rst_n) begin
      pwr_pulse <= 1'b0;
      hib_pulse <= 1'b0;
      exit_pulse <= 1'b0;
      ctrl_mode <= 2'd0;
    end else begin
      pwr_pulse <= write & (index == REG_CTRL) & req_wstrb[0] & req_wdata[1];
      hib_pulse <= write & (index == REG_CTRL) & req_wstrb[0] & req_wdata[2];
      exit_pulse <= write & (index == REG_CTRL) & req_wstrb[0] & req_wdata[0];
      if (write & (index == REG_CTRL) & req_wstrb[0]) begin
        ctrl_mode <= req_wdata[5:4];
      end
    end
  end

  // configuration
  always @(posedge clk) begin
    if (!rst_n) begin
      burst_idle_q <= 16'd64;
      replay_timeout_q <= 16'd8192;
      sos_interval_q <= 16'd256;
      preamble_len_q <= 16'd512;
      pacp_timeout_q <= 16'd8192;
      pacp_retries_q <= 4'd4;
      credit_poll_q <= 16'd8192;
      scratch <= 32'd0;
    end else if (write) begin
      if (index == REG_BURST_IDLE) begin
        burst_idle_q <= merge16(burst_idle_q, req_wdata[15:0], low_strb);
      end
      if (index == REG_REPLAY_TIMEOUT) begin
        replay_timeout_q <= merge16(replay_timeout_q, req_wdata[15:0], low_strb);
      end
      if (index == REG_SOS_INTERVAL) begin
        sos_interval_q <= merge16(sos_interval_q, req_wdata[15:0], low_strb);
      end
      if (index == REG_PREAMBLE_LEN) begin
        preamble_len_q <= merge16(preamble_len_q, req_wdata[15:0], low_strb);
      end
      if (index == REG_PACP_TIMEOUT) begin
        pacp_timeout_q <= merge16(pacp_timeout_q, req_wdata[15:0], low_strb);
        if (req_wstrb[2]) begin
          pacp_retries_q <= req_wdata[19:16];
        end
      end
      if (index == REG_CREDIT_POLL) begin
        credit_poll_q <= merge16(credit_poll_q, req_wdata[15:0], low_strb);
      end
      if (index == REG_SCRATCH) begin
        scratch[15:0] <= merge16(scratch[15:0], req_wdata[15:0], low_strb);
        scratch[31:16] <= merge16(scratch[31:16], req_wdata[31:16], req_wstrb[3:2]);
      end
    end
  end

  // read mux
  always @(*) begin
    case (index)
      REG_ID:             read_value = 32'h5041_444C;
      REG_CTRL:           read_value = {26'd0, ctrl_mode, 4'd0};
      REG_STATUS:         read_value = {22'd0, pacp_fail, pacp_busy, phy_pwr_mode, phy_hibern8, tx_burst,
                                        link_up, aligned, lane1_locked, lane0_locked};
      REG_BURST_IDLE:     read_value = {16'd0, burst_idle_q};
      REG_REPLAY_TIMEOUT: read_value = {16'd0, replay_timeout_q};
      REG_SOS_INTERVAL:   read_value = {16'd0, sos_interval_q};
      REG_PREAMBLE_LEN:   read_value = {16'd0, preamble_len_q};
      REG_PACP_TIMEOUT:   read_value = {12'd0, pacp_retries_q, pacp_timeout_q};
      REG_CREDIT_POLL:    read_value = {16'd0, credit_poll_q};
      REG_ERR_COUNT:      read_value = {nac_rx_count, err_count};
      REG_REPLAY_COUNT:   read_value = {16'd0, replay_count};
      REG_FRAME_COUNT:    read_value = {frames_tx_count, frames_rx_count};
      REG_SCRATCH:        read_value = scratch;
      REG_REPLAY_LAT:     read_value = {16'd0, replay_lat_max, replay_lat_last};
      default:            read_value = 32'd0;
    endcase
  end

  // held until the next read, because the slave samples it on a later aclk edge
  always @(posedge clk) begin
    if (!rst_n) begin
      read_data <= 32'd0;
    end else if (read) begin
      read_data <= in_map ? read_value : 32'd0;
    end
  end

  assign rsp_rdata = read_data;
  assign req_pwr = pwr_pulse;
  assign req_hib = hib_pulse;
  assign req_mode = ctrl_mode;
  assign hib_exit = exit_pulse;
  assign burst_idle = burst_idle_q;
  assign replay_timeout = replay_timeout_q;
  assign sos_interval = sos_interval_q;
  assign preamble_len = preamble_len_q;
  assign pacp_timeout = pacp_timeout_q;
  assign pacp_retries = pacp_retries_q;
  assign credit_poll = credit_poll_q;

endmodule
