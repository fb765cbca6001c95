// ============================================================================
// cases.sv : interface cases added to a copy of the testbench
// ============================================================================

  real watchdog_ns;

  // ==========================================================================
  // Stale SYNC_ECHO behind a waiting UPDATE
  // ==========================================================================

  // Controller 0's echo of a first reset's SYNC is held back, and a second
  // reset follows with every SYNC held. Forty-eight UPDATEs of one slice
  // use up its credits, then the stale echo is released and transferred.
  // The second reset's SYNC to controller 0 leaves echo_delay cycles after
  // the echo's transfer. Controller 0 never answers that SYNC in the case,
  // so STATUS.synced must stay 0.
  task automatic run_stale_echo_wait();
    longint      stale_before;
    longint      updates_before;
    longint      transfer_cycle;
    int          echo_delay;
    int          guard;
    logic [31:0] status;
    if (!$value$plusargs("echo_delay=%d", echo_delay))
      echo_delay = 0;
    standard_setup(8);

    // first reset, echo of controller 0 held
    fabric.echo_held = 0;
    core_reset_pulse(16);
    wait_cycles(80);

    // second reset, SYNCs held, UPDATEs of one slice
    fabric.mo_hold = 1;
    core_reset_pulse(16);
    stale_before   = fabric.stale_echoes;
    updates_before = fabric.updates_delivered;
    wait_cycles(4);
    for (int k = 0; k < 48; k++)
      fabric.send_update(segment_in(1, 5000 + k % 6), 4'(k % 16), 26'(32'h100 + k), cycle);
    guard = 0;
    while (fabric.updates_delivered < updates_before + 12 && guard < 400) begin
      wait_cycles(1);
      guard++;
    end
    if (guard >= 400)
      fail("stale echo wait: UPDATEs not taken");

    // stale echo out, the new echo of controller 0 held
    fabric.release_echo(cycle);
    fabric.echo_held = 0;
    guard = 0;
    while (fabric.stale_echoes == stale_before && guard < 400) begin
      wait_cycles(1);
      guard++;
    end
    if (guard >= 400)
      fail("stale echo wait: stale echo not taken");
    transfer_cycle = cycle;
    wait_cycles(echo_delay);
    fabric.mo_hold = 0;
    wait_cycles(300);

    reg_read(REG_STATUS, status);
    $display("stale_echo_wait: echo taken at cycle %0d, SYNCs released %0d cycles later, %0d UPDATEs taken, %0d of %0d controllers echoed, STATUS.synced %0d",
             transfer_cycle, echo_delay, fabric.updates_delivered - updates_before, fabric.echoes_delivered,
             CONTROLLERS, status[4]);
    if (fabric.stale_echoes != stale_before + 1)
      fail($sformatf("stale echo wait: %0d stale echoes, expected 1", fabric.stale_echoes - stale_before));
    if (fabric.echoes_delivered != CONTROLLERS - 1)
      fail($sformatf("stale echo wait: %0d controllers echoed, expected %0d", fabric.echoes_delivered, CONTROLLERS - 1));
    if (status[4])
      fail("stale echo wait: STATUS.synced is 1 while controller 0 has not echoed this reset's SYNC");

    // the real echo
    fabric.release_echo(cycle);
    wait_synced();
    reg_expect(REG_STATUS, 32'h10, 32'h10, "stale echo wait: status once every controller echoed");
  endtask

  // ==========================================================================
  // Register port reset against an access, at the run's clk period
  // ==========================================================================

  // Each access is cut by a register port reset that falls from 0 to 35 ns
  // after reg_req rises and lasts 6, 12, 16 or 22 ns. The next request rises
  // after the second reg_clk edge that finds the pin high. The port starts
  // it at the same edge as one raised an edge earlier, and the bench's check
  // of reg_ack after a port reset expects an initiator that waits that long.
  // The cut access is a write or read of a register or of the
  // owner table. The write after it gives OWNER_INDEX a value of its own,
  // which must read back, so a write that is acknowledged but not performed
  // is seen.
  task automatic run_register_clock();
    real         offset;
    real         length;
    int          steps;
    reg_resume_edges = 2;
    standard_setup(2);
    steps = 0;
    for (int length_index = 0; length_index < 4; length_index++) begin
      length = (length_index == 0) ? 6.0 : (length_index == 1) ? 12.0 : (length_index == 2) ? 16.0 : 22.0;
      for (int offset_index = 0; offset_index < 140; offset_index++) begin
        offset = 0.25 * offset_index;
        case (offset_index % 4)
          0:       reg_queue.push_back('{write: 1, address: REG_OWNER_INDEX, data: 32'h0AAA});
          1:       reg_queue.push_back('{write: 0, address: REG_ID, data: 0});
          2:       reg_queue.push_back('{write: 0, address: REG_OWNER_VALUE, data: 0});
          default: reg_queue.push_back('{write: 1, address: REG_OWNER_VALUE, data: 32'h7});
        endcase
        @(posedge reg_req);
        #(offset);
        reg_rst_n = 1'b0;
        #(length);
        reg_rst_n = 1'b1;
        reg_write(REG_OWNER_INDEX, 32'(steps));
        reg_expect(REG_OWNER_INDEX, 32'h1FFF, 32'(steps),
                   $sformatf("register clock: owner index after a reset %0.2f ns into an access for %0.0f ns", offset, length));
        reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE,
                   $sformatf("register clock: ID after a reset %0.2f ns into an access for %0.0f ns", offset, length));
        wait_cycles(3);
        steps++;
      end
    end
    $display("register_clock: %0d register port resets at a clk period of %0.3f ns", steps, period_ns);
  endtask

