module padl_axi_slave (
  input  wire        aclk,
  input  wire        aresetn,
  input  wire        core_in_reset,
  input  wire [11:0] s_axi_awaddr,
  input  wire        s_axi_awvalid,
  output wire        s_axi_awready,
  input  wire [31:0] s_axi_wdata,
  input  wire [3:0]  s_axi_wstrb,
  input  wire        s_axi_wvalid,
  output wire        s_axi_wready,
  output wire [1:0]  s_axi_bresp,
  output wire        s_axi_bvalid,
  input  wire        s_axi_bready,
  input  wire [11:0] s_axi_araddr,
  input  wire        s_axi_arvalid,
  output wire        s_axi_arready,
  output wire [31:0] s_axi_rdata,
  output wire [1:0]  s_axi_rresp,
  output wire        s_axi_rvalid,
  input  wire        s_axi_rready,
  input  wire        core_clk,
  input  wire        core_rst_n,
  output wire        req_valid,
  output wire        req_write,
  output wire [11:0] req_addr,
  output wire [31:0] req_wdata,
  output wire [3:0]  req_wstrb,
  input  wire [31:0] rsp_rdata
);

  // aclk channel state
  reg        awready;
  reg        wready;
  reg        arready;
  reg        aw_full;
  reg        w_full;
  reg        ar_full;
  reg [11:0] aw_addr;
  reg [31:0] w_data;
  reg [3:0]  w_strb;
  reg [11:0] ar_addr;
  reg        busy;
  reg        issue;
  reg        issue_write;
  reg        respond;
  reg        bvalid;
  reg        rvalid;
  reg [31:0] rdata;
  reg        phase;

  // core_clk access side
  reg        phase_now;
  reg        phase_last;
  reg        core_req_valid;
  reg        core_req_write;
  reg [11:0] core_req_addr;
  reg [31:0] core_req_wdata;
  reg [3:0]  core_req_wstrb;

  // the port readies fall as soon as the core reset asserts, one edge ahead of
  // the registered ones, so the takes are gated the same way
  wire aw_take = s_axi_awvalid & awready & ~core_in_reset;
  wire w_take = s_axi_wvalid & wready & ~core_in_reset;
  wire ar_take = s_axi_arvalid & arready & ~core_in_reset;
  wire start_write = ~busy & aw_full & w_full;
  wire start_read = ~busy & ~(aw_full & w_full) & ar_full;
  wire aw_full_next = aw_take | (aw_full & ~start_write);
  wire w_full_next = w_take | (w_full & ~start_write);
  wire ar_full_next = ar_take | (ar_full & ~start_read);
  wire response_taken = (bvalid & s_axi_bready) | (rvalid & s_axi_rready);
  wire busy_next = start_write | start_read | (busy & ~response_taken);

  // address and data holding
  always @(posedge aclk) begin
    if (aw_take) begin
      aw_addr <= s_axi_awaddr;
    end
    if (w_take) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
    if (ar_take) begin
      ar_addr <= s_axi_araddr;
    end
  end

  // channel acceptance
  // a transfer is accepted an edge before busy rises, so each ready also
  // stays low while the holders of the other direction are full
  always @(posedge aclk) begin
    if (!aresetn) begin
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      ar_full <= ar_full_next;
      awready <= ~core_in_reset & ~aw_full_next & ~ar_full_next & ~busy_next;
      wready <= ~core_in_reset & ~w_full_next & ~ar_full_next & ~busy_next;
      arready <= ~core_in_reset & ~ar_full_next & ~aw_full_next & ~w_full_next & ~busy_next;
    end
  end

  // one transfer at a time, write first: the request reaches the register
  // file on the next core_clk edge and its read data is stable two aclk
  // edges after the issue, so no handshake comes back from core_clk
  always @(posedge aclk) begin
    if (!aresetn) begin
      busy <= 1'b0;
      issue <= 1'b0;
      issue_write <= 1'b0;
      respond <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      issue <= start_write | start_read;
      respond <= issue;
      if (start_write | start_read) begin
        busy <= 1'b1;
        issue_write <= start_write;
      end else if (response_taken) begin
        busy <= 1'b0;
      end
      if (respond & issue_write) begin
        bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        bvalid <= 1'b0;
      end
      if (respond & ~issue_write) begin
        rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  always @(posedge aclk) begin
    if (respond & ~issue_write) begin
      rdata <= rsp_rdata;
    end
  end

  // aclk phase toggle
  always @(posedge aclk) begin
    if (!aresetn) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // phase_now differs from phase_last in the core_clk cycle that ends on an
  // aclk edge, so an issue is taken only in the first half of its aclk cycle
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      phase_now <= 1'b0;
      phase_last <= 1'b0;
      core_req_valid <= 1'b0;
    end else begin
      phase_now <= phase;
      phase_last <= phase_now;
      core_req_valid <= issue & (phase_now == phase_last);
    end
  end

  // the holding registers are stable for the whole transfer, so these copy
  // them on every edge without an enable
  always @(posedge core_clk) begin
    core_req_write <= issue_write;
    core_req_addr <= issue_write ? aw_addr : ar_addr;
    core_req_wdata <= w_data;
    core_req_wstrb <= w_strb;
  end

  assign s_axi_awready = awready;
  assign s_axi_wready = wready;
  assign s_axi_arready = arready;
  assign s_axi_bresp = 2'b00;
  assign s_axi_bvalid = bvalid;
  assign s_axi_rdata = rdata;
  assign s_axi_rresp = 2'b00;
  assign s_axi_rvalid = rvalid;
  assign req_valid = core_req_valid;
  assign req_write = core_req_write;
  assign req_addr = core_req_addr;
  assign req_wdata = core_req_wdata;
  assign req_wstrb = core_req_wstrb;

endmodule
