module padl_pacp #(
  parameter LINK_START_TIMEOUT = 8192
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        req_pwr,
  input  wire        req_hib,
  input  wire [1:0]  req_mode,
  input  wire        hib_exit,
  input  wire        phy_wake,
  input  wire [15:0] timeout,
  input  wire [3:0]  retries,
  input  wire        rl_pacp_valid,
  input  wire [3:0]  rl_pacp_op,
  input  wire [7:0]  rl_pacp_tag,
  input  wire [1:0]  rl_pacp_mode,
  output wire        pc_tx_valid,
  output wire [3:0]  pc_tx_op,
  output wire [7:0]  pc_tx_tag,
  output wire [1:0]  pc_tx_mode,
  input  wire        tl_pacp_req_sent,
  input  wire        tl_pacp_cnf_sent,
  output wire        pc_burst_hold,
  output wire        pc_burst_end,
  output wire        pc_burst_block,
  input  wire        tx_burst,
  input  wire        rx_burst,
  input  wire        link_up,
  input  wire        link_resync,
  input  wire        burst_run,
  input  wire        rl_init_req,
  input  wire        rl_init_ack,
  input  wire        rl_resume_req,
  input  wire        rl_resume_ack,
  output wire        pc_link_drop,
  output wire [1:0]  phy_pwr_mode,
  output wire        phy_hibern8,
  output wire        busy,
  output wire        fail
);

  localparam [3:0] OP_PWR_REQ = 4'd1;
  localparam [3:0] OP_PWR_CNF = 4'd2;
  localparam [3:0] OP_HIB_REQ = 4'd3;
  localparam [3:0] OP_HIB_CNF = 4'd4;

  localparam SEARCH_BITS = (LINK_START_TIMEOUT > 2) ? $clog2(LINK_START_TIMEOUT) : 1;
  localparam [31:0] SEARCH_CYCLES = LINK_START_TIMEOUT - 1;
  localparam [SEARCH_BITS-1:0] SEARCH_LAST = SEARCH_CYCLES[SEARCH_BITS-1:0];

  wire wake;

  // requester
  reg        req_send;
  reg        req_wait;
  reg        req_is_hib;
  reg [1:0]  req_mode_q;
  reg [7:0]  req_tag;

  // responder, the last request answered
  reg        cnf_pending;
  reg        resp_valid;
  reg        resp_new;
  reg        resp_is_hib;
  reg [1:0]  resp_mode;
  reg [7:0]  resp_tag;

  // changes waiting for burst-off
  reg        pend_mode_valid;
  reg [1:0]  pend_mode;
  reg        pend_hib;

  reg [5:0]  off_cycles;
  reg        guard;
  reg [15:0] timer;
  reg [3:0]  attempts;
  reg        fail_q;
  reg [1:0]  pwr_mode_q;
  reg        hibern8_q;
  reg        link_drop;

  // link-start mode search
  reg [SEARCH_BITS-1:0] search_count;
  reg        search_step;
  reg        search_round;
  reg [2:0]  search_dwell;

  reg        next_mode_valid;
  reg [1:0]  next_mode;
  reg        next_hib;

  padl_sync u_wake_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(phy_wake),
    .q(wake)
  );

  // received tokens, none while in hibernate
  wire token = rl_pacp_valid & ~hibern8_q;
  wire token_req = token & ((rl_pacp_op == OP_PWR_REQ) | (rl_pacp_op == OP_HIB_REQ));
  wire token_is_hib = (rl_pacp_op == OP_HIB_REQ);
  wire [3:0] expect_cnf = req_is_hib ? OP_HIB_CNF : OP_PWR_CNF;
  wire confirm = token & (req_send | req_wait) & (rl_pacp_op == expect_cnf) & (rl_pacp_tag == req_tag);
  wire accept_req = token_req & ~cnf_pending;
  wire repeat_req = resp_valid & (resp_is_hib == token_is_hib) & (resp_tag == rl_pacp_tag);

  // a confirm can become pending while the own request waits to leave, so each
  // kind has its own sent strobe
  wire req_taken = tl_pacp_req_sent & req_send;
  wire cnf_taken = tl_pacp_cnf_sent & cnf_pending;

  wire req_active = req_send | req_wait;
  wire pend_any = pend_mode_valid | pend_hib;
  wire start = (req_pwr | req_hib) & ~req_active & ~hibern8_q & ~pend_hib;

  // one timer: the requester's while it is active, otherwise the wait for
  // the confirm to leave and for burst-off
  wire       timer_run = req_active | cnf_pending | pend_any;
  wire       expire = timer_run & (timer == timeout);
  wire [4:0] attempts_next = {1'b0, attempts} + 5'd1;
  wire       last_attempt = expire & (attempts_next >= {1'b0, retries});
  wire       req_fail = req_active & ~confirm & last_attempt;
  wire       settle_fail = ~req_active & last_attempt;
  wire       resume_req = rl_resume_req & link_up;
  wire       abandon = req_fail | settle_fail | rl_init_req | resume_req;
  wire       apply = pend_any & ~req_active & ~cnf_pending & ~abandon & (off_cycles >= 6'd31);
  wire       restart = start | req_taken | (cnf_taken & ~req_active) | confirm | (req_wait & expire);

  // a confirmed change goes first, so the search never steps over it
  wire       searching = ~link_up | link_resync;
  wire       search_run = searching & burst_run & ~search_step;
  wire       search_end = search_run & (search_count == SEARCH_LAST);
  wire       search_stay = search_round & (pwr_mode_q == 2'd0) & (search_dwell != 3'd4);
  wire       search_apply = search_step & ~pend_any & (off_cycles >= 6'd31);
  // an init or resume token of the peer shows that it is in this mode, also one that does not
  // end a resume, so the count starts again
  wire       search_seen = rl_init_req | rl_init_ack | rl_resume_req | rl_resume_ack;

  // merge confirmed changes; two requests at once resolve to the larger mode
  always @(*) begin
    next_mode_valid = pend_mode_valid;
    next_mode = pend_mode;
    next_hib = pend_hib;
    if (confirm & req_is_hib) begin
      next_hib = 1'b1;
    end
    if (confirm & ~req_is_hib) begin
      next_mode_valid = 1'b1;
      next_mode = (pend_mode_valid & (pend_mode > req_mode_q)) ? pend_mode : req_mode_q;
    end
    if (cnf_taken & resp_new & resp_is_hib) begin
      next_hib = 1'b1;
    end
    if (cnf_taken & resp_new & ~resp_is_hib) begin
      next_mode = (next_mode_valid & (next_mode > resp_mode)) ? next_mode : resp_mode;
      next_mode_valid = 1'b1;
    end
  end

  // requester
  always @(posedge clk) begin
    if (!rst_n) begin
      req_send <= 1'b0;
      req_wait <= 1'b0;
      req_is_hib <= 1'b0;
      req_mode_q <= 2'd0;
      req_tag <= 8'd0;
    end else if (start) begin
      req_send <= 1'b1;
      req_wait <= 1'b0;
      req_is_hib <= ~req_pwr;
      req_mode_q <= req_pwr ? req_mode : 2'd0;
      req_tag <= req_tag + 8'd1;
    end else if (confirm | req_fail) begin
      req_send <= 1'b0;
      req_wait <= 1'b0;
    end else if (req_taken) begin
      req_send <= 1'b0;
      req_wait <= 1'b1;
    end else if (req_wait & expire) begin
      req_send <= 1'b1;
      req_wait <= 1'b0;
    end
  end

  // responder
  always @(posedge clk) begin
    if (!rst_n) begin
      cnf_pending <= 1'b0;
      resp_valid <= 1'b0;
      resp_new <= 1'b0;
      resp_is_hib <= 1'b0;
      resp_mode <= 2'd0;
      resp_tag <= 8'd0;
    end else if (abandon) begin
      cnf_pending <= 1'b0;
      resp_valid <= 1'b0;
    end else if (accept_req) begin
      cnf_pending <= 1'b1;
      resp_valid <= 1'b1;
      resp_new <= ~repeat_req;
      resp_is_hib <= token_is_hib;
      resp_mode <= token_is_hib ? 2'd0 : rl_pacp_mode;
      resp_tag <= rl_pacp_tag;
    end else if (cnf_taken) begin
      cnf_pending <= 1'b0;
    end else if (apply) begin
      resp_valid <= 1'b0;
    end
  end

  // pending changes and their application in burst-off
  always @(posedge clk) begin
    if (!rst_n) begin
      pend_mode_valid <= 1'b0;
      pend_mode <= 2'd0;
      pend_hib <= 1'b0;
      pwr_mode_q <= 2'd0;
      hibern8_q <= 1'b0;
    end else begin
      if (abandon | apply) begin
        pend_mode_valid <= 1'b0;
        pend_hib <= 1'b0;
      end else begin
        pend_mode_valid <= next_mode_valid;
        pend_mode <= next_mode;
        pend_hib <= next_hib;
      end
      if (apply & pend_mode_valid) begin
        pwr_mode_q <= pend_mode;
      end else if (search_apply) begin
        pwr_mode_q <= pwr_mode_q + 2'd1;
      end
      if (apply & pend_hib) begin
        hibern8_q <= 1'b1;
      end else if (hib_exit | wake) begin
        hibern8_q <= 1'b0;
      end
    end
  end

  // a token can still be in the receive pipeline when the lock flags fall,
  // so burst-off must hold for 32 cycles before a change is applied; new
  // bursts then stay blocked for 32 more, because the peer sees the end of
  // the bursts a few cycles later and has not applied its change yet
  always @(posedge clk) begin
    if (!rst_n) begin
      off_cycles <= 6'd0;
      guard <= 1'b0;
    end else begin
      if (tx_burst | rx_burst) begin
        off_cycles <= 6'd0;
      end else if (off_cycles != 6'd63) begin
        off_cycles <= off_cycles + 6'd1;
      end
      if (apply | search_apply) begin
        guard <= 1'b1;
      end else if (tx_burst | rx_burst | (off_cycles == 6'd63)) begin
        guard <= 1'b0;
      end
    end
  end

  // a peer that was not reset keeps its mode, and the phys pass bursts only between ends in
  // the same mode, so a link start that gets no answer steps to the next mode; after each round
  // it stays in mode 0 for five timeouts, so that two ends searching at once always meet there
  always @(posedge clk) begin
    if (!rst_n) begin
      search_count <= {SEARCH_BITS{1'b0}};
      search_step <= 1'b0;
      search_round <= 1'b0;
      search_dwell <= 3'd0;
    end else begin
      if (search_run & ~search_end & ~search_seen) begin
        search_count <= search_count + 1'b1;
      end else begin
        search_count <= {SEARCH_BITS{1'b0}};
      end
      if (~searching | search_apply) begin
        search_step <= 1'b0;
      end else if (search_end & ~search_stay) begin
        search_step <= 1'b1;
      end
      if (~searching) begin
        search_round <= 1'b0;
      end else if (search_apply & (pwr_mode_q == 2'd3)) begin
        search_round <= 1'b1;
      end
      if (~searching | search_apply) begin
        search_dwell <= 3'd0;
      end else if (search_end & search_stay) begin
        search_dwell <= search_dwell + 3'd1;
      end
    end
  end

  // a failed handshake may leave the two ends in different modes, so the transmit link resyncs and
  // the mode search finds the peer; the request is held until the resync is seen, because the
  // transmit branch that acts on it may have its clock stopped
  always @(posedge clk) begin
    if (!rst_n) begin
      link_drop <= 1'b0;
    end else begin
      link_drop <= req_fail | settle_fail | (link_drop & link_up & ~link_resync);
    end
  end

  // timer and attempts
  always @(posedge clk) begin
    if (!rst_n) begin
      timer <= 16'd0;
      attempts <= 4'd0;
      fail_q <= 1'b0;
    end else begin
      if (~timer_run | restart | expire) begin
        timer <= 16'd0;
      end else begin
        timer <= timer + 16'd1;
      end
      if (~timer_run | start | confirm | req_fail | settle_fail | apply) begin
        attempts <= 4'd0;
      end else if (expire) begin
        attempts <= attempts_next[3:0];
      end
      if (start) begin
        fail_q <= 1'b0;
      end else if (req_fail | settle_fail | ((rl_init_req | resume_req) & pend_any)) begin
        fail_q <= 1'b1;
      end
    end
  end

  // token channel
  assign pc_tx_valid = cnf_pending | req_send;
  assign pc_tx_op = cnf_pending ? (resp_is_hib ? OP_HIB_CNF : OP_PWR_CNF) : (req_is_hib ? OP_HIB_REQ : OP_PWR_REQ);
  assign pc_tx_tag = cnf_pending ? resp_tag : req_tag;
  assign pc_tx_mode = cnf_pending ? resp_mode : req_mode_q;

  // burst control
  assign pc_burst_hold = req_active;
  assign pc_burst_end = (pend_any & ~req_active & ~cnf_pending) | search_step;
  assign pc_burst_block = ((pend_any | guard | hibern8_q) & ~pc_tx_valid) | search_step;

  assign pc_link_drop = link_drop;
  assign phy_pwr_mode = pwr_mode_q;
  assign phy_hibern8 = hibern8_q;
  assign busy = req_active | cnf_pending | pend_any;
  assign fail = fail_q;

endmodule
