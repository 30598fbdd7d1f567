cts-02: balanced tree with a 15 ps hold margin, repair stopped
==============================================================

The first stock tree (cts-01) put each lane's forwarded-clock gate on a padded branch away from its 32
launch flops, which were spread over eight leaf nets, so ``tx_data`` missed hold against the forwarded
clock by 233 ps, and it hung six register files on each of the two ``clk_mem`` leaf buffers with 300 to
450 ps of clock slew. ``flow/scripts/cts_post.tcl`` was written to fix both after the tree: each register
file gets its own buffer, ``clk_mem`` is delayed until the register files are clocked about 50 ps ahead of
the core_clk registers, each lane's launch flops and its forwarded-clock gate move onto one leaf, the
forwarded clock is delayed until the data leads it by about 15 ps, and the ``aclk`` root is delayed to
within 25 ps of the core_clk mean.

With the balancing in, hold repair at a 15 ps margin ran out of buffers::

   [INFO RSZ-0046] Found 8233 endpoints with hold violations.
        0 |  0 |     0 | 0 | +0.0% | -87.174 | -27125.568 | u_axi_slave.core_req_wdata[23]$_DFF_P_/D
    final |  0 | 10883 | 0 | +6.7% | -22.111 |   -347.285 | u_axi_slave.core_req_addr[6]$_DFF_P_/D
   [ERROR RSZ-0060] Max buffer count reached.

Read at the fast corner, 5,034 of the core_clk endpoints were scan shift paths (Q to SI with no logic)
that sat just inside the 15 ps margin, with a median slack of +5.3 ps, 541 were register-file inputs that
need 50 ps of hold, and 49 were aclk to core_clk paths, where ``aclk`` arrived 73 ps early. The margin was
lowered to 5 ps and the register files and ``aclk`` were moved as described (cts-03).

This run used the RTL of the first placement (place-01).
