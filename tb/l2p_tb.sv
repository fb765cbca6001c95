// ============================================================================
// l2p_tb.sv : self-checking top-level testbench of l2p_top
// ============================================================================

`timescale 1ns / 1ps

module l2p_tb;

  import l2p_ref_pkg::*;
  import l2p_fabric_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real          period_ns;
  realtime      clk_high;
  realtime      clk_low;
  logic         clk       = 1'b0;
  logic         reg_clk   = 1'b0;
  logic         rst_n     = 1'b0;
  logic         reg_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    clk_high = $floor(period_ns * 500.0) / 1000.0;
    clk_low  = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - clk_high;
    #(0.25);
    forever begin
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
      #(clk_low);
    end
  end

  // The register clock starts out of phase so that the ratio stays non-integer.
  initial begin
    #(3.3);
    forever begin
      reg_clk = 1'b1;
      #(5.0);
      reg_clk = 1'b0;
      #(5.0);
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  `include "l2p_dut.svh"

  // ==========================================================================
  // Bench state
  // ==========================================================================

  l2p_fabric_model fabric;
  string           test_name;
  longint          cycle = 0;

  // core reset as seen at the ports
  int              core_low_edges  = 0;
  int              core_high_edges = 0;
  bit              core_in_reset   = 0;
  bit              core_checking   = 0;
  realtime         core_reset_since = 0;
  int              core_resets     = 0;
  realtime         core_release_time = 0;

  // enable as the firmware has set it
  bit              epoch_written    = 0;
  bit              pointer_written  = 0;
  bit              handover_written = 0;
  bit              enable_possible  = 0;

  // host side
  logic [63:0]     host_queue[$];
  logic            drive_host_valid = 1'b0;
  logic [63:0]     drive_host_data  = '0;
  logic            drive_rq_ready   = 1'b1;
  int              host_gap_percent = 0;
  logic [15:0]     next_tag = 16'h0;
  longint          lookups_accepted = 0;
  longint          requests_seen    = 0;

  // request side
  int              rq_ready_percent = 100;
  bit              rq_hold          = 0;
  bit              rq_pending       = 0;
  logic [95:0]     rq_pending_data;
  longint          rq_first_valid;
  bit              mo_pending       = 0;
  logic [143:0]    mo_pending_data;
  longint          max_latency      = 0;
  longint          last_latency     = 0;
  longint          last_mo_cycle    = 0;
  bit              record_requests  = 0;
  longint          request_cycles[$];

  // workload generators
  bit              auto_lookups     = 0;
  bit              auto_updates     = 0;
  int              update_interval  = 4;
  int              sequential_percent = 6;
  logic [35:0]     resident[$];
  logic [35:0]     update_targets[$];
  int              sequential_left  = 0;
  logic [35:0]     sequential_segment;
  int              sequential_entry = 0;

  // ==========================================================================
  // Lookup and update generators
  // ==========================================================================

  function automatic logic [63:0] lookup_word(logic [35:0] segment, logic [3:0] entry);
    logic [63:0] word;
    word[63:56] = 8'(random_below(256));
    word[55:40] = next_tag;
    word[39:0]  = {segment, entry};
    next_tag++;
    return word;
  endfunction

  function automatic void push_lookup(logic [35:0] segment, logic [3:0] entry);
    host_queue.push_back(lookup_word(segment, entry));
  endfunction

  function automatic void generate_lookup();
    if (resident.size() == 0)
      return;
    if (sequential_left == 0 && random_chance(sequential_percent)) begin
      sequential_left    = 16;
      sequential_entry   = 0;
      sequential_segment = resident[random_below(resident.size())];
    end
    if (sequential_left > 0) begin
      push_lookup(sequential_segment, 4'(sequential_entry));
      sequential_entry++;
      sequential_left--;
    end else begin
      push_lookup(resident[random_below(resident.size())], 4'(random_below(16)));
    end
  endfunction

  function automatic void generate_update();
    logic [35:0] segment;
    if (update_targets.size() == 0)
      return;
    segment = update_targets[random_below(update_targets.size())];
    fabric.send_update(segment, 4'(random_below(16)), 26'(random_next()), cycle);
  endfunction

  // ==========================================================================
  // Core clock: checks, models and drivers
  // ==========================================================================

  always @(posedge clk) begin
    cycle         <= cycle + 1;
    current_cycle  = cycle;

    // reset as the ports must show it
    if (!rst_n) begin
      if (core_high_edges > 0 || core_low_edges == 0)
        core_low_edges = 0;
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
    end
    if (!rst_n && core_low_edges == 4) begin
      core_in_reset    = 1;
      core_reset_since = $realtime;
      core_checking    = 1;
      core_resets++;
      if ($test$plusargs("trace_fabric"))
        $display("cycle %0d core reset %0d", cycle, core_resets);
      model.drop_outstanding();
      model.core_reset(cycle);
      fabric.core_reset();
      epoch_written    = 0;
      pointer_written  = 0;
      handover_written = 0;
      enable_possible  = 0;
      rq_pending       = 0;
      mo_pending       = 0;
    end
    if (rst_n && core_high_edges == 3)
      core_in_reset = 0;

    if (core_checking) begin

      // known control outputs
      if ($isunknown({host_lk_ready, fab_rq_valid, fab_mi_ready, fab_mo_valid}))
        fail($sformatf("control output unknown: ready %b rq_valid %b mi_ready %b mo_valid %b",
                       host_lk_ready, fab_rq_valid, fab_mi_ready, fab_mo_valid));
      if (fab_rq_valid === 1'b1 && $isunknown(fab_rq_data))
        fail("fab_rq_data unknown while valid");
      if (fab_mo_valid === 1'b1 && $isunknown(fab_mo_data))
        fail("fab_mo_data unknown while valid");

      // nothing moves while the core is in reset
      if (core_in_reset) begin
        if (host_lk_ready !== 1'b0)
          fail("host_lk_ready high during core reset");
        if (fab_mi_ready !== 1'b0)
          fail("fab_mi_ready high during core reset");
        if (fab_rq_valid !== 1'b0)
          fail("fab_rq_valid high during core reset");
        if (fab_mo_valid !== 1'b0)
          fail("fab_mo_valid high during core reset");
      end
      if (!enable_possible && host_lk_ready === 1'b1)
        fail("host_lk_ready high while lookups are not enabled");
      if (fabric.echoes_delivered < CONTROLLERS && host_lk_ready === 1'b1)
        fail("host_lk_ready high before every controller has echoed its sync");

      // valid held with its data until the transfer
      if (rst_n && core_high_edges > 3) begin
        if (rq_pending && (fab_rq_valid !== 1'b1 || fab_rq_data !== rq_pending_data))
          fail($sformatf("fab_rq valid or data changed before the transfer (%b %h, was %h)",
                         fab_rq_valid, fab_rq_data, rq_pending_data));
        if (mo_pending && (fab_mo_valid !== 1'b1 || fab_mo_data !== mo_pending_data))
          fail($sformatf("fab_mo valid or data changed before the transfer (%b %h, was %h)",
                         fab_mo_valid, fab_mo_data, mo_pending_data));
      end

      // lookup transfer
      if (host_lk_valid && host_lk_ready === 1'b1) begin
        model.lookup_accepted(host_lk_data, cycle);
        lookups_accepted++;
        drive_host_valid = 1'b0;
      end

      // request transfer
      if (fab_rq_valid === 1'b1) begin
        if (!rq_pending)
          rq_first_valid = cycle;
        if (fab_rq_ready) begin
          last_latency = model.request_seen(fab_rq_data, rq_first_valid, cycle);
          if (last_latency > max_latency)
            max_latency = last_latency;
          requests_seen++;
          if (record_requests)
            request_cycles.push_back(cycle);
          rq_pending = 0;
        end else begin
          rq_pending      = 1;
          rq_pending_data = fab_rq_data;
        end
      end else begin
        rq_pending = 0;
      end

      // map-out transfer, judged by the fabric
      if (fab_mo_valid === 1'b1) begin
        last_mo_cycle = cycle;
        mo_pending      = !fab_mo_ready;
        mo_pending_data = fab_mo_data;
      end else begin
        mo_pending = 0;
      end
      fabric.clock_edge(cycle, fab_mi_ready === 1'b1, fab_mo_valid === 1'b1, fab_mo_data);
    end

    // generators
    if (auto_updates && (cycle % update_interval) == 0)
      generate_update();
    if (auto_lookups && host_queue.size() < 2)
      generate_lookup();

    // next lookup, held until taken
    if (!drive_host_valid) begin
      if (host_queue.size() > 0 && !random_chance(host_gap_percent)) begin
        drive_host_valid = 1'b1;
        drive_host_data  = host_queue.pop_front();
      end
    end

    drive_rq_ready = !rq_hold && random_chance(rq_ready_percent);
  end

  // Inputs change a quarter period after the edge, clear of gated clocks.
  always @(posedge clk) begin
    #(clk_high / 2.0);
    host_lk_valid = drive_host_valid;
    host_lk_data  = drive_host_data;
    fab_rq_ready  = drive_rq_ready;
    fab_mi_valid  = fabric.mi_valid;
    fab_mi_data   = fabric.mi_data;
    fab_mo_ready  = fabric.mo_ready;
  end

  // ==========================================================================
  // Register port: driver and checks
  // ==========================================================================

  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
  } reg_command_t;

  reg_command_t    reg_queue[$];
  logic            drive_reg_req = 1'b0;
  reg_command_t    reg_current;
  int              reg_state       = 0;
  int              reg_completed   = 0;
  int              reg_issued      = 0;
  int              reg_wait        = 0;
  logic [31:0]     reg_read_data;
  bit              reg_pause       = 0;
  bit              reg_ack_seen    = 0;
  int              reg_low_edges   = 0;
  int              reg_high_edges  = 0;
  bit              reg_in_reset    = 0;
  bit              reg_after_reset = 0;
  bit              reg_checking    = 0;
  bit              reg_aborted     = 0;
  int              reg_resume_edges = 3;
  bit              reg_keep_request = 0;
  int              reg_held_edges  = 0;
  realtime         reg_request_time = 0;
  int              reg_fall_edges  = 8;
  bit              reg_fall_long   = 0;

  // An acknowledge that the core raised just before a core reset may still
  // cross for two synchronizer flops and the port register, so its rise is
  // allowed for four reg_clk periods after the reset is certain.
  localparam realtime ACK_CROSSING_NS = 0.0;
  realtime         reg_ack_time    = 0;

  // effects of a write at its request
  function automatic void register_write_started(reg_command_t command);
    model.register_write_started(command.address, command.data, cycle);
    case (command.address)
      REG_EPOCH:    epoch_written    = 1;
      REG_POINTER:  pointer_written  = 1;
      REG_HANDOVER: handover_written = 1;
      REG_CTRL:
        if (command.data[0] && epoch_written && pointer_written && handover_written)
          enable_possible = 1;
      default: ;
    endcase
  endfunction

  function automatic void register_write_finished(reg_command_t command);
    model.register_write_finished(cycle);
    if (command.address == REG_CTRL && !command.data[0])
      enable_possible = 0;
  endfunction

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      if (reg_high_edges > 0 || reg_low_edges == 0)
        reg_low_edges = 0;
      reg_low_edges++;
      reg_high_edges = 0;
    end else begin
      reg_high_edges++;
    end
    // a reset held over two edges has acted by the fourth edge after the fall
    if (!reg_rst_n && reg_low_edges == 1) begin
      reg_fall_edges = 0;
      reg_fall_long  = 0;
    end else if (reg_fall_edges < 8) begin
      reg_fall_edges++;
    end
    if (!reg_rst_n && reg_low_edges == 2)
      reg_fall_long = 1;
    if (reg_fall_long && reg_fall_edges == 3)
      reg_after_reset = 1;
    if (!reg_rst_n && reg_low_edges == 4) begin
      reg_in_reset    = 1;
      reg_checking    = 1;
    end
    if (reg_rst_n && reg_high_edges == 3)
      reg_in_reset = 0;

    if (reg_checking) begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown");
      if (reg_in_reset && reg_ack !== 1'b0)
        fail("reg_ack high during register port reset");
      if (reg_after_reset && !reg_in_reset && reg_ack === 1'b1)
        fail("reg_ack high after register port reset before a new request");
      if (reg_ack === 1'b1 && !reg_ack_seen && reg_state != 1 && !reg_after_reset)
        fail("reg_ack rose with no request open");
      if (reg_ack === 1'b1 && !reg_ack_seen && core_in_reset) begin
        if (reg_request_time > core_reset_since)
          fail("register request raised during a core reset acknowledged before the reset ended");
        else if ($realtime - core_reset_since > ACK_CROSSING_NS)
          fail("register access acknowledged while the core is in reset");
      end
      if (reg_ack === 1'b1 && reg_state == 3)
        fail("reg_ack for a request held high across a register port reset");
      if (reg_ack === 1'b1 && reg_ack_seen && reg_state == 2 && !reg_current.write && reg_rdata !== reg_read_data)
        fail($sformatf("reg_rdata changed while reg_ack is high (%h, was %h)", reg_rdata, reg_read_data));
    end
    reg_ack_seen = (reg_ack === 1'b1);

    // the initiator is reset with the port, or holds its request
    if (!reg_rst_n && reg_keep_request && reg_state == 1) begin
      reg_state      = 3;
      reg_held_edges = 0;
    end else if (!reg_rst_n && reg_state == 3) begin
      reg_held_edges = 0;
    end else if (!reg_rst_n) begin
      drive_reg_req = 1'b0;
      if (reg_state != 0) begin
        reg_aborted = 1;
        reg_completed++;
      end
      reg_state = 0;
    end else begin
      case (reg_state)
        0:
          if (reg_queue.size() > 0 && !reg_pause && reg_high_edges >= reg_resume_edges) begin
            reg_current = reg_queue.pop_front();
            drive_reg_req = 1'b1;
            reg_state  = 1;
            reg_wait   = 0;
            reg_issued++;
            reg_after_reset  = 0;
            reg_request_time = $realtime + 1.0;
            if (reg_current.write)
              register_write_started(reg_current);
          end
        1: begin
          reg_wait++;
          if (reg_ack === 1'b1) begin
            reg_ack_time  = $realtime;
            reg_read_data = reg_rdata;
            drive_reg_req = 1'b0;
            reg_state     = 2;
            if (reg_current.write)
              register_write_finished(reg_current);
          end else if (reg_wait > 4000) begin
            fail($sformatf("register access to %h not acknowledged", reg_current.address));
            drive_reg_req = 1'b0;
            reg_state = 2;
          end
        end
        // request held across a port reset, then dropped unanswered
        3: begin
          reg_held_edges++;
          if (reg_held_edges == 20)
            drive_reg_req = 1'b0;
          if (reg_held_edges == 24) begin
            reg_state   = 0;
            reg_aborted = 1;
            reg_completed++;
          end
        end
        2: begin
          reg_wait++;
          if (reg_ack !== 1'b1) begin
            reg_state = 0;
            reg_completed++;
          end else if (reg_wait > 8000) begin
            fail($sformatf("reg_ack for %h stays high after the request fell", reg_current.address));
            reg_state = 0;
            reg_completed++;
          end
        end
        default: reg_state = 0;
      endcase
    end
  end

  always @(posedge reg_clk) begin
    #(1.0);
    reg_req   = drive_reg_req;
    reg_wr    = reg_current.write;
    reg_addr  = reg_current.address;
    reg_wdata = reg_current.data;
  end

  // ==========================================================================
  // Firmware tasks
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reg_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data);
    reg_command_t command;
    int ticket;
    command.write   = write;
    command.address = address;
    command.data    = data;
    ticket          = reg_completed + reg_queue.size() + (reg_state != 0) + 1;
    reg_queue.push_back(command);
    while (reg_completed < ticket)
      @(negedge clk);
    read_data = reg_read_data;
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1, address, data, unused);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    reg_access(0, address, 32'h0, data);
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  task automatic program_owner(bit table_index, int bucket, int owner);
    reg_write(REG_OWNER_INDEX, {19'h0, table_index, bucket[11:0]});
    reg_write(REG_OWNER_VALUE, {28'h0, owner[3:0]});
    model.set_owner(table_index, bucket, owner);
  endtask

  task automatic wait_synced();
    int guard;
    guard = 0;
    while (fabric.echoes_delivered < CONTROLLERS && guard < 4000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 4000)
      fail("sync echoes not all taken after reset");
    wait_cycles(8);
  endtask

  task automatic restore(bit epoch, int pointer, int handover);
    reg_write(REG_EPOCH, {31'h0, epoch});
    reg_write(REG_POINTER, {19'h0, pointer[12:0]});
    reg_write(REG_HANDOVER, {19'h0, handover[12:0]});
  endtask

  task automatic enable_lookups();
    reg_write(REG_CTRL, 32'h1);
    reg_expect(REG_STATUS, 32'h19, 32'h19, "status after enable");
    reg_expect(REG_CTRL, 32'h1, 32'h1, "ctrl after enable");
  endtask

  task automatic core_reset_pulse(int length);
    rst_n = 1'b0;
    wait_cycles(length);
    #(0.13);
    rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  // Both resets from power-up, then the sync exchange
  task automatic power_up();
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #(40.0);
    reg_rst_n = 1'b1;
    #(7.1);
    rst_n = 1'b1;
    wait_synced();
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_expect(REG_STATUS, 32'h1F, 32'h10, "status after power-up");
    reg_expect(REG_EPOCH, 32'h1, 32'h0, "epoch after reset");
    reg_expect(REG_POINTER, 32'h1FFF, 32'h0, "pointer after reset");
    reg_expect(REG_HANDOVER, 32'h1FFF, 32'h0, "handover after reset");
  endtask

  function automatic bit fabric_idle();
    return fabric.queued_total() == 0 && fabric.writeback_expect == 0 && !fab_mo_valid;
  endfunction

  // Waits until every lookup is answered and both map channels are quiet
  task automatic drain(int limit, string what);
    int guard;
    guard = 0;
    while (guard < limit && (host_queue.size() > 0 || host_lk_valid || model.outstanding > 0 ||
                             !fabric_idle() || cycle - last_mo_cycle < 40)) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= limit)
      fail($sformatf("%s: not drained after %0d cycles (%0d lookups outstanding, %0d beats queued)",
                     what, limit, model.outstanding, fabric.queued_total()));
  endtask

  task automatic wait_answered(int limit, string what);
    int guard;
    guard = 0;
    while (guard < limit && (host_queue.size() > 0 || host_lk_valid || model.outstanding > 0)) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= limit)
      fail($sformatf("%s: %0d lookups not answered after %0d cycles", what, model.outstanding, limit));
  endtask

  function automatic bit any_pending(logic [35:0] segments[$]);
    foreach (segments[i])
      if (model.has_pending(segments[i]))
        return 1;
    return 0;
  endfunction

  task automatic wait_fetched(logic [35:0] segment, string what);
    int guard;
    guard = 0;
    while (!fabric.fetched.exists(segment) && guard < 400) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 400)
      fail($sformatf("%s: no FETCH of %h", what, segment));
  endtask

  task automatic wait_flush_end(string what);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_FLUSH, data);
      polls++;
    end while (data[0] === 1'b1 && polls < 200);
    if (polls >= 200)
      fail($sformatf("%s: flush did not finish", what));
  endtask

  task automatic flush_and_wait(string what);
    reg_write(REG_FLUSH, 32'h1);
    wait_flush_end(what);
    reg_expect(REG_STATUS, 32'h4, 32'h0, {what, ": status.flushing after flush"});
  endtask

  task automatic final_audit(string what);
    drain(20000, what);
    flush_and_wait(what);
    drain(20000, what);
    void'(fabric.audit());
  endtask

  // Working set of buckets
  typedef struct {
    int slice;
    int set;
    int low;
    int bucket;
  } bucket_choice_t;

  bucket_choice_t buckets[$];

  function automatic void choose_buckets(int count);
    bucket_choice_t choice;
    for (int i = 0; i < count; i++) begin
      choice.slice  = i % 4;
      choice.set    = (7 + 13 * (i / 4) + 5 * (i % 4)) % 64;
      choice.low    = int'(random_below(16));
      choice.bucket = choice.slice * 1024 + choice.set * 16 + choice.low;
      buckets.push_back(choice);
    end
  endfunction

  function automatic logic [35:0] segment_in(int index, int tag_low);
    return make_segment(buckets[index].slice, buckets[index].set, buckets[index].low, tag_low);
  endfunction

  // Owners of the current table, programmed and enabled
  task automatic standard_setup(int bucket_count);
    int owner;
    power_up();
    choose_buckets(bucket_count);
    foreach (buckets[i]) begin
      owner = (3 + 5 * i) % CONTROLLERS;
      program_owner(0, buckets[i].bucket, owner);
      fabric.set_holder(buckets[i].bucket, owner);
    end
    restore(0, 0, 0);
    enable_lookups();
  endtask

  // One lookup of each segment, then wait for the fills
  task automatic warm(logic [35:0] segments[$]);
    foreach (segments[i])
      push_lookup(segments[i], 4'(random_below(16)));
    drain(20000, "warm-up");
  endtask

  // ==========================================================================
  // Sustained workload
  // ==========================================================================

  task automatic run_workload();
    longint start_cycle;
    longint lookups_before;
    longint updates_before;
    longint window;
    real    lookups_rate;
    real    updates_rate;
    standard_setup(16);
    foreach (buckets[i])
      for (int k = 0; k < 4; k++)
        resident.push_back(segment_in(i, 1000 + 17 * k + i));
    update_targets = resident;
    warm(resident);

    // measured window
    window = 3000;
    wait_cycles(1);
    auto_lookups = 1;
    generate_lookup();
    generate_lookup();
    wait_cycles(1);
    start_cycle    = cycle;
    lookups_before = lookups_accepted;
    updates_before = fabric.updates_delivered;
    auto_updates   = 1;
    wait_cycles(int'(window));
    lookups_rate = real'(lookups_accepted - lookups_before) / real'(window);
    updates_rate = real'(fabric.updates_delivered - updates_before) / real'(window);
    auto_lookups = 0;
    auto_updates = 0;
    $display("FIGURE lookups_per_cycle %0.3f", lookups_rate);
    $display("FIGURE updates_per_cycle %0.3f", updates_rate);
    $display("workload: %0d lookups and %0d updates in %0d cycles from cycle %0d",
             lookups_accepted - lookups_before, fabric.updates_delivered - updates_before, window, start_cycle);
    final_audit("workload");
  endtask

  // ==========================================================================
  // Uncontended hit latency and registers
  // ==========================================================================

  task automatic run_latency();
    logic [35:0] segments[$];
    longint      fetches_before;
    longint      worst;
    logic [31:0] data;
    standard_setup(4);

    // register map
    reg_expect(16'h0024, 32'hFFFF_FFFF, 32'h0, "unlisted address");
    reg_expect(16'h0100, 32'hFFFF_FFFF, 32'h0, "unlisted address");
    reg_expect(16'hFFFC, 32'hFFFF_FFFF, 32'h0, "unlisted address");
    reg_write(16'h0028, 32'hFFFF_FFFF);
    reg_expect(16'h0028, 32'hFFFF_FFFF, 32'h0, "write to unlisted address");
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after unlisted write");
    reg_write(REG_ID, 32'h1234_5678);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID is read-only");
    reg_write(REG_STATUS, 32'h0);
    reg_expect(REG_STATUS, 32'h1F, 32'h19, "status is read-only");
    reg_expect(REG_OWNER_INDEX, 32'h1FFF, {19'h0, 1'b0, buckets[3].bucket[11:0]}, "owner index");
    reg_expect(REG_OWNER_VALUE, 32'hF, (3 + 5 * 3) % CONTROLLERS, "owner value read");
    for (int i = 0; i < 4; i++) begin
      reg_write(REG_OWNER_INDEX, {19'h0, 1'b0, buckets[i].bucket[11:0]});
      reg_expect(REG_OWNER_VALUE, 32'hF, (3 + 5 * i) % CONTROLLERS, "owner value read");
    end
    reg_expect(REG_FLUSH, 32'h1, 32'h0, "flush idle");
    reg_expect(REG_EPOCH, 32'h1, 32'h0, "epoch");
    reg_expect(REG_POINTER, 32'h1FFF, 32'h0, "pointer");
    reg_expect(REG_HANDOVER, 32'h1FFF, 32'h0, "handover");
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_CTRL, 32'h1, 32'h0, "ctrl after disable");
    reg_expect(REG_STATUS, 32'h1, 32'h0, "status after disable");
    wait_cycles(20);
    if (host_lk_ready !== 1'b0)
      fail("host_lk_ready high after CTRL.enable was cleared");
    enable_lookups();

    // warm one set in each slice
    foreach (buckets[i])
      for (int k = 0; k < 4; k++)
        segments.push_back(segment_in(i, 300 + 11 * k));
    warm(segments);
    fetches_before = fabric.fetches_seen;

    // one lookup at a time
    worst = 0;
    for (int n = 0; n < 64; n++) begin
      push_lookup(segments[random_below(segments.size())], 4'(random_below(16)));
      wait_answered(200, "latency lookup");
      wait_cycles(4);
      if (last_latency > worst)
        worst = last_latency;
      if (last_latency > 11)
        fail($sformatf("hit latency %0d cycles, the limit is 11", last_latency));
    end
    if (fabric.fetches_seen != fetches_before)
      fail($sformatf("uncontended run: %0d lookups of resident segments missed", fabric.fetches_seen - fetches_before));
    $display("FIGURE hit_latency_cycles %0d", worst);

    // update seen after the window
    fabric.send_update(segments[0], 4'd9, 26'h2AB_CDEF, cycle);
    wait_cycles(30);
    push_lookup(segments[0], 4'd9);
    drain(200, "update visibility");
    final_audit("latency");
  endtask

  // ==========================================================================
  // Misses, replays and ordering
  // ==========================================================================

  // Set 34 of each slice holds eight dirty segments, so every miss writes
  // its victim back. Before each miss one way is looked up alone and two or
  // three more back to back, and the binary-tree pseudo-LRU may then take
  // none of the three used last.
  task automatic replacement_rounds();
    int          order[9][4]    = '{'{3, 2, 4, 0}, '{2, 3, 5, 0}, '{7, 6, 0, 0}, '{6, 7, 1, 0},
                                    '{6, 4, 0, 0}, '{7, 5, 1, 0}, '{0, 1, 2, 0}, '{5, 4, 7, 0},
                                    '{4, 6, 7, 0}};
    int          back_to_back[9] = '{2, 2, 2, 2, 2, 2, 2, 2, 3};
    logic [35:0] held[4][8];
    logic [35:0] fresh[4];
    longint      written_before[4][8];
    int          victim;
    int          bucket;
    fabric.latency_min = 20;
    fabric.latency_max = 20;
    for (int s = 0; s < 4; s++) begin
      bucket = s * 1024 + 34 * 16 + 9;
      program_owner(0, bucket, (2 + 3 * s) % CONTROLLERS);
      fabric.set_holder(bucket, (2 + 3 * s) % CONTROLLERS);
    end

    // eight segments one at a time, then all dirty
    for (int k = 0; k < 8; k++) begin
      for (int s = 0; s < 4; s++) begin
        held[s][k] = make_segment(s, 34, 9, 8100 + k);
        push_lookup(held[s][k], 4'd0);
      end
      drain(2000, "replacement warm-up");
    end
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 8; k++)
        fabric.send_update(held[s][k], 4'd1, 26'(32'h3A0_0000 + 16 * s + k), cycle);
    drain(2000, "replacement dirty");

    foreach (order[round]) begin
      for (int s = 0; s < 4; s++)
        push_lookup(held[s][order[round][0]], 4'd2);
      drain(2000, "replacement first use");
      for (int s = 0; s < 4; s++)
        for (int i = 1; i <= back_to_back[round]; i++)
          push_lookup(held[s][order[round][i]], 4'(2 + i));
      drain(2000, "replacement last uses");
      for (int s = 0; s < 4; s++) begin
        foreach (held[s][k])
          written_before[s][k] = fabric.writebacks_of.exists(held[s][k]) ? fabric.writebacks_of[held[s][k]] : 0;
        fresh[s] = make_segment(s, 34, 9, 8200 + 8 * round + s);
        push_lookup(fresh[s], 4'd0);
      end
      drain(2000, "replacement miss");
      for (int s = 0; s < 4; s++) begin
        victim = -1;
        foreach (held[s][k])
          if (fabric.writebacks_of.exists(held[s][k]) && fabric.writebacks_of[held[s][k]] != written_before[s][k])
            victim = (victim < 0) ? k : 8;
        if (victim < 0 || victim > 7)
          fail($sformatf("replacement round %0d slice %0d: the miss did not write back exactly one dirty segment",
                         round, s));
        else begin
          for (int i = back_to_back[round] - 2; i <= back_to_back[round]; i++)
            if (victim == order[round][i])
              fail($sformatf("replacement round %0d slice %0d: victim %h is among the three segments used last",
                             round, s, held[s][victim]));
          held[s][victim] = fresh[s];
          fabric.send_update(fresh[s], 4'd1, 26'(32'h3B0_0000 + 16 * round + s), cycle);
        end
      end
      drain(2000, "replacement refresh");
    end
  endtask

  // Two lists of slice 1 replay together while a stream of lookups keeps
  // joining the first, which also takes about 80 entries of the stream while
  // its fill is held back. Served in turn, the second list gets every other
  // pop. A pop can wait a cycle for an append to take the hold SRAM and a
  // cycle for room in the replay buffer, so the eight entries of the second
  // list leave within 16 pops of four cycles, and the pipeline to the request
  // port adds less than 40 cycles. A first list served until it is empty
  // holds the second back for some 300 cycles.
  localparam int     TURN_HELD   = 8;
  localparam longint TURN_BOUND  = 16 * 4 + 40;
  localparam longint TURN_STREAM = 400;

  function automatic bit fill_owed(logic [35:0] segment);
    fetch_t owed[$];
    foreach (fabric.fetches[key]) begin
      owed = fabric.fetches[key];
      foreach (owed[i])
        if (owed[i].segment == segment && owed[i].beats_left > 0)
          return 1;
    end
    return 0;
  endfunction

  task automatic replay_turns();
    logic [35:0] streamed;
    logic [35:0] waiting;
    longint      filled_cycle;
    longint      answered_cycle;
    int          guard;
    bit          spurious_before;
    int          latency_before[2];
    streamed = segment_in(1, 5300);
    waiting  = segment_in(5, 5301);
    spurious_before   = fabric.spurious_fills;
    latency_before[0] = fabric.latency_min;
    latency_before[1] = fabric.latency_max;
    fabric.spurious_fills = 0;
    fabric.latency_min    = 20;
    fabric.latency_max    = 20;

    // Both lists are filled with the first fill held back and the second
    // fill due well after it, so the first list is replaying when the
    // second becomes ready.
    fabric.mi_hold = 1;
    for (int n = 0; n < TURN_HELD; n++)
      push_lookup(streamed, 4'(n));
    wait_fetched(streamed, "replay turns");
    fabric.latency_min = 200;
    fabric.latency_max = 200;
    for (int n = 0; n < TURN_HELD; n++)
      push_lookup(waiting, 4'(n));
    wait_fetched(waiting, "replay turns");

    // stream of the first segment, then the fills
    resident.delete();
    resident.push_back(streamed);
    sequential_percent = 0;
    auto_lookups       = 1;
    wait_cycles(80);
    fabric.mi_hold = 0;
    guard = 0;
    while (fill_owed(waiting) && guard < 400) begin
      wait_cycles(1);
      guard++;
    end
    if (fill_owed(streamed))
      fail("replay turns: the first fill came after the second");
    filled_cycle = cycle;
    while (model.has_pending(waiting) && cycle < filled_cycle + TURN_STREAM)
      wait_cycles(1);
    answered_cycle = cycle;
    while (cycle < filled_cycle + TURN_STREAM)
      wait_cycles(1);
    auto_lookups = 0;
    $display("replay turns: second list answered %0d cycles after the fills", answered_cycle - filled_cycle);
    if (guard >= 400)
      fail("replay turns: fills not delivered");
    else if (answered_cycle - filled_cycle > TURN_BOUND)
      fail($sformatf("replay turns: held lookups of %h answered %0d cycles after the fills, bound %0d",
                     waiting, answered_cycle - filled_cycle, TURN_BOUND));
    drain(4000, "replay turns");
    fabric.spurious_fills = spurious_before;
    fabric.latency_min    = latency_before[0];
    fabric.latency_max    = latency_before[1];
  endtask

  task automatic run_misses();
    logic [35:0] crowded[$];
    logic [35:0] segment_a;
    logic [35:0] segment_b;
    logic [35:0] blockers[$];
    logic [35:0] spacer;
    int          polls;
    standard_setup(8);
    fabric.spurious_fills = 1;
    fabric.latency_min = 30;
    fabric.latency_max = 70;

    // back to back misses to one segment, then to one set
    for (int round = 0; round < 4; round++) begin
      segment_a = segment_in(round, 5000 + round);
      segment_b = segment_in(round, 6000 + round);
      push_lookup(segment_a, 4'd1);
      push_lookup(segment_a, 4'd2);
      push_lookup(segment_a, 4'd1);
      push_lookup(segment_b, 4'd3);
      push_lookup(segment_a, 4'd4);
      push_lookup(segment_b, 4'd5);
    end
    drain(4000, "back to back misses");

    // A miss in the last free slot holds a way of its set while a second
    // miss of that set takes its victim. The second fill lands first, so a
    // way given to both misses shows in the lookups after the fills. Each
    // round fills two more ways, and set 41 starts with one segment cached,
    // so the rounds of the two sets meet different ways.
    for (int k = 0; k < 2; k++) begin
      program_owner(0, (40 + k) * 16 + 3, 7 + 4 * k);
      fabric.set_holder((40 + k) * 16 + 3, 7 + 4 * k);
    end
    fabric.latency_min = 20;
    fabric.latency_max = 20;
    push_lookup(make_segment(0, 41, 3, 7400), 4'd0);
    drain(2000, "last slot warm-up");
    spacer = segment_in(1, 5001);
    for (int round = 0; round < 8; round++) begin
      segment_a = make_segment(0, 40 + round % 2, 3, 7500 + round);
      segment_b = make_segment(0, 40 + round % 2, 3, 7600 + round);
      fabric.latency_min = 60;
      fabric.latency_max = 60;
      blockers.delete();

      // seven misses in set 20 hold the other slots
      for (int j = 0; j < 7; j++) begin
        blockers.push_back(segment_in(4, 7700 + 8 * round + j));
        push_lookup(blockers[j], 4'd0);
      end
      foreach (blockers[j])
        wait_fetched(blockers[j], "last slot blockers");

      // first miss of the set, slow
      fabric.latency_min = 300;
      fabric.latency_max = 300;
      push_lookup(segment_a, 4'd2);
      wait_fetched(segment_a, "last slot miss");

      // The last blocker is looked up while it replays, so lookups join its
      // list as it empties. Gaps of up to three lookups of a cached segment
      // in slice 1 move the stream against the replays.
      for (int n = 0; n < 48; n++) begin
        push_lookup(blockers[6], 4'(n));
        for (int gap = 0; gap < round % 4; gap++)
          push_lookup(spacer, 4'(gap));
      end
      polls = 0;
      while (polls < 400 && any_pending(blockers)) begin
        wait_cycles(1);
        polls++;
      end

      // second miss, then both segments whole
      fabric.latency_min = 20;
      fabric.latency_max = 20;
      push_lookup(segment_b, 4'd3);
      wait_fetched(segment_b, "second miss of the set");
      if (!model.has_pending(segment_a))
        fail($sformatf("last slot round %0d: the first fill came before the second miss", round));
      drain(2000, "last slot round");
      for (int e = 0; e < 16; e++) begin
        push_lookup(segment_a, 4'(e));
        push_lookup(segment_b, 4'(e));
      end
      drain(2000, "both segments after their fills");
    end
    fabric.latency_min = 30;
    fabric.latency_max = 70;

    replacement_rounds();
    replay_turns();

    // crowded sets with dirty victims
    for (int i = 4; i < 8; i++)
      for (int k = 0; k < 12; k++)
        crowded.push_back(segment_in(i, 200 + 31 * k));
    resident       = crowded;
    update_targets = crowded;
    auto_lookups   = 1;
    auto_updates   = 1;
    update_interval = 6;
    sequential_percent = 10;
    wait_cycles(2500);
    auto_lookups   = 0;
    auto_updates   = 0;
    $display("misses: %0d fetches, %0d write-backs, %0d write-throughs",
             fabric.fetches_seen, fabric.writebacks_seen, fabric.write_throughs_seen);
    if (fabric.writebacks_seen == 0)
      fail("no dirty victim was written back");
    final_audit("misses");
  endtask

  // ==========================================================================
  // Updates cached, held and written through
  // ==========================================================================

  task automatic run_updates();
    logic [35:0] cached;
    logic [35:0] pending_segments[$];
    logic [35:0] uncached;
    logic [35:0] warm_list[$];
    logic [35:0] victim;
    logic [35:0] quiet;
    bit          victim_reached;
    bit          taken_while_held;
    longint      updates_before;
    int          polls;
    logic [35:0] target;
    int          ahead_counts[3] = '{18, 16, 16};
    standard_setup(8);
    for (int i = 0; i < 4; i++)
      warm_list.push_back(segment_in(i, 700 + i));
    warm(warm_list);
    cached = warm_list[0];

    // back to back on one row of a cached segment, and twice on one entry
    for (int k = 0; k < 4; k++)
      fabric.send_update(cached, 4'(4 + k), 26'(32'h100_0000 + k), cycle);
    fabric.send_update(cached, 4'd6, 26'h3AA_AAAA, cycle);
    fabric.send_update(cached, 4'd6, 26'h155_5555, cycle);
    wait_cycles(40);
    for (int k = 0; k < 16; k++)
      push_lookup(cached, 4'(k));
    drain(2000, "cached row updates");

    // held on a pending segment, back to back on one row
    fabric.latency_min = 80;
    fabric.latency_max = 80;
    uncached = segment_in(1, 9100);
    push_lookup(uncached, 4'd0);
    wait_cycles(20);
    for (int k = 0; k < 4; k++)
      fabric.send_update(uncached, 4'(8 + k), 26'(32'h200_0000 + k), cycle);
    fabric.send_update(uncached, 4'd9, 26'h0F0_F0F0, cycle);
    push_lookup(uncached, 4'd9);
    for (int k = 0; k < 16; k++)
      push_lookup(uncached, 4'(k));
    drain(2000, "held row updates");

    // written through, then fetched
    for (int k = 0; k < 6; k++) begin
      uncached = segment_in(2, 9300 + k);
      fabric.send_update(uncached, 4'(k), 26'(32'h300_0000 + k), cycle);
      fabric.send_update(uncached, 4'(k), 26'(32'h310_0000 + k), cycle);
    end
    wait_cycles(60);
    if (fabric.write_throughs_seen < 12)
      fail($sformatf("%0d write-throughs for 12 updates of uncached segments", fabric.write_throughs_seen));
    for (int k = 0; k < 6; k++)
      push_lookup(segment_in(2, 9300 + k), 4'(k));
    drain(2000, "written-through updates");

    // held-update overflow with two updates of one entry
    fabric.latency_min = 300;
    fabric.latency_max = 320;
    for (int k = 0; k < 8; k++) begin
      pending_segments.push_back(segment_in(3, 9500 + k));
      push_lookup(pending_segments[k], 4'd0);
    end
    wait_cycles(30);
    foreach (pending_segments[k])
      fabric.send_update(pending_segments[k], 4'd5, 26'(32'h0A0_0000 + k), cycle);
    for (int n = 0; n < 48; n++)
      fabric.send_update(pending_segments[n % 8], 4'(6 + n % 10), 26'(32'h0B0_0000 + n), cycle);
    foreach (pending_segments[k])
      fabric.send_update(pending_segments[k], 4'd5, 26'(32'h0C0_0000 + k), cycle);
    wait_cycles(40);
    foreach (pending_segments[k])
      for (int e = 0; e < 16; e++)
        push_lookup(pending_segments[k], 4'(e));
    drain(6000, "held-update overflow");
    $display("updates: %0d write-throughs, %0d fetches", fabric.write_throughs_seen, fabric.fetches_seen);

    // lookup against update of one entry, judged by the 16-cycle window
    fabric.latency_min = 20;
    fabric.latency_max = 30;
    for (int round = 0; round < 6; round++) begin
      for (int n = 0; n < 12; n++)
        push_lookup(cached, 4'd13);
      fabric.send_update(cached, 4'd13, 26'(32'h1D0_0000 + round), cycle);
      for (int n = 0; n < 30; n++)
        push_lookup(cached, 4'd13);
      drain(1000, "lookup against update");
    end

    // a write-through decided while the write-back of its segment waits
    victim = segment_in(4, 9700);
    push_lookup(victim, 4'd1);
    drain(2000, "write-through victim fill");
    fabric.send_update(victim, 4'd0, 26'h11A_0001, cycle);
    wait_cycles(30);
    victim_reached = 0;
    taken_while_held = 0;
    for (int k = 1; k < 25 && !victim_reached; k++) begin
      fabric.mo_hold = 1;
      push_lookup(segment_in(4, 9700 + k), 4'd1);
      polls = 0;
      while (!(fab_mo_valid === 1'b1) && polls < 100) begin
        wait_cycles(1);
        polls++;
      end
      if (fab_mo_valid === 1'b1 && fab_mo_data[143:140] == BEAT_WB_ADDR && fab_mo_data[35:0] == victim) begin
        victim_reached = 1;
        updates_before = fabric.updates_delivered;
        fabric.send_update(victim, 4'd0, 26'h11A_0002, cycle);
        polls = 0;
        while (fabric.updates_delivered == updates_before && polls < 100) begin
          wait_cycles(1);
          polls++;
        end
        taken_while_held = fabric.updates_delivered != updates_before && fabric.writeback_expect == 0 &&
                           fab_mo_valid === 1'b1 && fab_mo_data[143:140] == BEAT_WB_ADDR;
        wait_cycles(10);
      end
      fabric.mo_hold = 0;
      drain(2000, "write-through victim search");
    end
    if (!victim_reached)
      fail("write-through case not reached: the dirty segment was never chosen as victim");
    else if (!taken_while_held)
      fail("write-through case not reached: the UPDATE was not taken while the write-back waited");
    else if (!fabric.write_through_cycle.exists({victim, 4'd0, 26'h11A_0002}) || !fabric.writeback_cycle.exists(victim) ||
             fabric.write_through_cycle[{victim, 4'd0, 26'h11A_0002}] < fabric.writeback_cycle[victim])
      fail("WRITE_THROUGH of the evicted segment did not follow its write-back");

    // One UPDATE during a run of 64 lookups into slice 1 costs the run its read
    // and its row write, each after waiting 12 cycles.
    quiet = segment_in(5, 9050);
    push_lookup(quiet, 4'd0);
    drain(2000, "sequential run warm-up");
    request_cycles.delete();
    record_requests = 1;
    for (int n = 0; n < 64; n++)
      push_lookup(warm_list[1], 4'(n));
    wait_cycles(8);
    fabric.send_update(quiet, 4'd2, 26'h1E5_0001, cycle);
    drain(2000, "UPDATE during a sequential run");
    record_requests = 0;
    if (request_cycles.size() != 64)
      fail($sformatf("sequential run: %0d requests, 64 expected", request_cycles.size()));
    else if (request_cycles[63] - request_cycles[0] + 1 != 66)
      fail($sformatf("sequential run: 64 requests over %0d cycles, 66 expected for one UPDATE",
                     request_cycles[63] - request_cycles[0] + 1));

    // An UPDATE of a cached entry queued behind write-throughs while map-out
    // is held, and lookups of that entry meanwhile. With map-out held the
    // block takes 19 UPDATEs of uncached segments before it stops, so with 18
    // ahead the UPDATE is the last one taken and with 16 it is taken further
    // in. A round moves the block's queues on by its own count, so the two
    // rounds of 16 find them at different places.
    target = segment_in(5, 9900);
    push_lookup(target, 4'd0);
    drain(2000, "held map-out warm-up");
    foreach (ahead_counts[round]) begin
      fabric.mo_hold = 1;
      updates_before = fabric.updates_delivered;
      for (int k = 0; k < ahead_counts[round]; k++)
        fabric.send_update(segment_in(5, 9910 + k), 4'(k), 26'(32'h250_0000 + 32 * round + k), cycle);
      fabric.send_update(target, 4'd7, 26'(32'h25A_5A00 + round), cycle);
      polls = 0;
      while (fabric.updates_delivered - updates_before <= ahead_counts[round] && polls < 200) begin
        wait_cycles(1);
        polls++;
      end
      if (fabric.updates_delivered - updates_before <= ahead_counts[round])
        fail($sformatf("held map-out case not reached: %0d of %0d UPDATEs taken while map-out was held",
                       fabric.updates_delivered - updates_before, ahead_counts[round] + 1));
      for (int n = 0; n < 20; n++) begin
        push_lookup(target, 4'd7);
        wait_cycles(3);
      end
      fabric.mo_hold = 0;
      drain(2000, "UPDATE behind held write-throughs");
    end
    final_audit("updates");
  endtask

  // ==========================================================================
  // Core reset alone
  // ==========================================================================

  task automatic enable_after_reset(bit pointer_may_be_set);
    wait_synced();
    reg_expect(REG_STATUS, 32'h19, 32'h10, "status after core reset");
    reg_expect(REG_EPOCH, 32'h1, 32'h0, "epoch after core reset");
    if (!pointer_may_be_set)
      reg_expect(REG_POINTER, 32'h1FFF, 32'h0, "pointer after core reset");
    reg_expect(REG_HANDOVER, 32'h1FFF, 32'h0, "handover after core reset");
    restore(0, 0, 0);
    reg_expect(REG_STATUS, 32'h19, 32'h18, "status after restore");
    enable_lookups();
  endtask

  task automatic run_core_reset();
    logic [35:0] segments[$];
    longint      fetches_before;
    int          guard;
    logic [31:0] data;
    logic [31:0] unused;
    realtime     phase_delay[5];
    longint      lookups_before_reset;
    realtime     pointer_ack_time;
    longint      stale_before;
    int          echo_bucket;
    standard_setup(8);
    echo_bucket = 2 * 1024 + 40 * 16 + 9;
    foreach (buckets[i])
      for (int k = 0; k < 3; k++)
        segments.push_back(segment_in(i, 400 + 7 * k));
    warm(segments);

    // dirty and held updates that only the controllers keep
    fabric.latency_min = 90;
    fabric.latency_max = 120;
    foreach (segments[i])
      fabric.send_update(segments[i], 4'(i % 16), 26'(32'h1F0_0000 + i), cycle);
    for (int k = 0; k < 6; k++)
      push_lookup(segment_in(k, 8800 + k), 4'd2);
    wait_cycles(30);
    for (int k = 0; k < 6; k++)
      fabric.send_update(segment_in(k, 8800 + k), 4'd7, 26'(32'h1E0_0000 + k), cycle);
    resident       = segments;
    update_targets = segments;
    auto_lookups   = 1;
    auto_updates   = 1;
    wait_cycles(25);

    // core reset in mid-traffic with fetches outstanding
    core_reset_pulse(30);
    auto_lookups = 0;
    auto_updates = 0;
    wait_cycles(1);
    host_queue.delete();

    // first misses after a reset, cut by another reset
    restore(0, 0, 0);
    reg_write(REG_CTRL, 32'h1);
    fabric.latency_min = 1200;
    fabric.latency_max = 1250;
    fetches_before = fabric.fetches_seen;
    for (int k = 0; k < 8; k++)
      push_lookup(segment_in(k, 8900 + k), 4'd1);
    guard = 0;
    while (fabric.fetches_seen < fetches_before + 8 && guard < 400) begin
      wait_cycles(1);
      guard++;
    end
    wait_cycles(3);
    core_reset_pulse(30);

    // the same slots again before the old fills and the echoes arrive
    restore(0, 0, 0);
    reg_write(REG_CTRL, 32'h1);
    fabric.latency_min = 40;
    fabric.latency_max = 60;
    for (int k = 0; k < 8; k++)
      push_lookup(segment_in(k, 8950 + k), 4'd1);
    for (int k = 0; k < 8; k++)
      push_lookup(segment_in(k, 8900 + k), 4'd3);
    wait_synced();
    reg_expect(REG_STATUS, 32'h1F, 32'h19, "status once synced after core reset");
    for (int k = 0; k < 6; k++)
      push_lookup(segment_in(k, 8800 + k), 4'd7);
    foreach (segments[i])
      push_lookup(segments[i], 4'(i % 16));
    drain(6000, "after core reset");

    // a reset with one echo held back behind an old fill
    fabric.latency_min = 250;
    fabric.latency_max = 260;
    fabric.echo_held   = (3 + 5 * 5) % CONTROLLERS;
    push_lookup(segment_in(5, 8700), 4'd1);
    wait_cycles(30);
    core_reset_pulse(16);
    wait_cycles(400);
    reg_expect(REG_STATUS, 32'h1F, 32'h00, "status with one sync echo outstanding");
    fabric.release_echo(cycle);
    fabric.latency_min = 40;
    fabric.latency_max = 60;
    enable_after_reset(0);

    // a second reset before controller 0 echoes, then that stale echo
    program_owner(0, echo_bucket, 0);
    fabric.set_holder(echo_bucket, 0);
    fabric.latency_min = 200;
    fabric.latency_max = 220;
    fetches_before = fabric.fetches_seen;
    for (int k = 0; k < 3; k++)
      push_lookup(make_segment(2, 40, 9, 8600 + k), 4'(k));
    for (int k = 0; k < 3; k++)
      push_lookup(segment_in(k, 8650 + k), 4'd2);
    guard = 0;
    while (fabric.fetches_seen < fetches_before + 6 && guard < 400) begin
      wait_cycles(1);
      guard++;
    end
    if (guard >= 400)
      fail("stale echo case: fetches before the first reset not seen");
    fabric.echo_held = 0;
    core_reset_pulse(16);
    lookups_before_reset = lookups_accepted;
    restore(0, 0, 0);
    reg_write(REG_CTRL, 32'h1);
    push_lookup(segments[4], 4'd5);
    wait_cycles(60);
    if (lookups_accepted != lookups_before_reset)
      fail("lookup accepted before every controller echoed the first reset's sync");
    fabric.mo_hold = 1;
    core_reset_pulse(16);
    lookups_before_reset = lookups_accepted;
    stale_before = fabric.stale_echoes;
    fabric.latency_min = 40;
    fabric.latency_max = 60;
    fabric.release_echo(cycle);
    wait_cycles(60);
    fabric.echo_held = 0;
    fabric.mo_hold   = 0;
    restore(0, 0, 0);
    reg_write(REG_CTRL, 32'h1);
    wait_cycles(300);
    $display("stale echo case: %0d stale echoes dropped, %0d of %0d controllers echoed, %0d lookups accepted",
             fabric.stale_echoes - stale_before, fabric.echoes_delivered, CONTROLLERS,
             lookups_accepted - lookups_before_reset);
    if (fabric.echoes_delivered < CONTROLLERS) begin
      reg_expect(REG_STATUS, 32'h10, 32'h00, "status with the new echo of controller 0 outstanding");
      if (lookups_accepted != lookups_before_reset)
        fail("lookup accepted with the new echo of controller 0 outstanding");
    end
    fabric.release_echo(cycle);
    wait_synced();
    reg_expect(REG_STATUS, 32'h19, 32'h19, "status once the new echoes are in");
    drain(4000, "after the stale echo");
    for (int k = 0; k < 3; k++)
      push_lookup(make_segment(2, 40, 9, 8600 + k), 4'(k + 4));
    drain(4000, "fetch after the stale echo");

    // a register write raised during a core reset is performed once it ends
    fork
      core_reset_pulse(300);
      begin
        wait_cycles(12);
        reg_access(1, REG_POINTER, 32'h1, unused);
      end
    join
    wait_synced();
    reg_expect(REG_POINTER, 32'h1FFF, 32'h1, "pointer written during a core reset");
    enable_after_reset(1);

    // restored needs all three of EPOCH, POINTER and HANDOVER
    for (int missing = 0; missing < 3; missing++) begin
      core_reset_pulse(16);
      wait_synced();
      if (missing != 0)
        reg_write(REG_EPOCH, 32'h0);
      if (missing != 1)
        reg_write(REG_POINTER, 32'h0);
      if (missing != 2)
        reg_write(REG_HANDOVER, 32'h0);
      reg_write(REG_CTRL, 32'h1);
      reg_expect(REG_STATUS, 32'h19, 32'h10, $sformatf("enable without register %0d restored", missing));
      restore(0, 0, 0);
      reg_expect(REG_STATUS, 32'h19, 32'h18, "restore completed");
      enable_lookups();
      push_lookup(segments[missing], 4'd2);
      wait_answered(2000, "lookup after restore");
    end

    // a core reset during a pointer write
    reg_write(REG_OWNER_INDEX, 32'h1000);
    reg_write(REG_OWNER_VALUE, 32'h5);
    model.set_owner(1, 0, 5);
    fork
      begin
        reg_access(1, REG_POINTER, 32'h1, unused);
        pointer_ack_time = reg_ack_time;
      end
      begin
        @(posedge reg_req);
        #(12.0);
        core_reset_pulse(40);
      end
    join
    reg_read(REG_POINTER, data);
    if (data[12:0] > 1)
      fail($sformatf("pointer %0d after a pointer write of 1 repeated across a core reset", data[12:0]));
    if (pointer_ack_time > core_release_time && data[12:0] != 1)
      fail($sformatf("pointer %0d after a write of 1 acknowledged once the core reset ended", data[12:0]));
    enable_after_reset(1);

    // the enable rule at each phase of an enable write
    phase_delay[0] = 0.5;
    phase_delay[1] = 6.0;
    phase_delay[2] = 14.0;
    phase_delay[3] = 24.0;
    phase_delay[4] = 34.0;
    for (int phase = 0; phase < 5; phase++) begin
      reg_write(REG_CTRL, 32'h0);
      fork
        reg_access(1, REG_CTRL, 32'h1, unused);
        begin
          @(posedge reg_req);
          #(phase_delay[phase]);
          core_reset_pulse(24);
        end
      join
      wait_synced();
      wait_cycles(60);
      reg_expect(REG_STATUS, 32'h09, 32'h00, $sformatf("enable write cut by reset at phase %0d", phase));
      restore(0, 0, 0);
      reg_expect(REG_STATUS, 32'h09, 32'h08, $sformatf("restore after phase %0d", phase));
      reg_expect(REG_CTRL, 32'h1, 32'h0, $sformatf("ctrl after phase %0d", phase));
      enable_lookups();
      push_lookup(segments[phase], 4'd1);
      drain(2000, "lookup after enable");
    end

    // a lookup and an update offered in the first cycle after the reset
    fabric.latency_min = 20;
    fabric.latency_max = 30;
    push_lookup(segments[0], 4'd3);
    push_lookup(segments[1], 4'd3);
    fork
      core_reset_pulse(150);
      begin
        wait_cycles(5);
        push_lookup(segments[2], 4'd4);
        fabric.send_update(segments[3], 4'd4, 26'h123_4567, cycle);
        reg_queue.push_back('{write: 0, address: REG_STATUS, data: 0});
      end
    join
    wait_cycles(40);
    restore(0, 0, 0);
    enable_lookups();
    push_lookup(segments[3], 4'd4);
    final_audit("core reset");
  endtask

  // ==========================================================================
  // Register port reset alone
  // ==========================================================================

  task automatic run_register_reset();
    logic [35:0] segments[$];
    logic [31:0] data;
    standard_setup(8);
    foreach (buckets[i])
      for (int k = 0; k < 3; k++)
        segments.push_back(segment_in(i, 600 + 7 * k));
    warm(segments);
    resident       = segments;
    update_targets = segments;
    auto_lookups   = 1;
    auto_updates   = 1;
    reg_write(REG_OWNER_INDEX, {19'h0, 1'b0, buckets[2].bucket[11:0]});

    for (int round = 0; round < 3; round++) begin
      // reset with an access in progress
      reg_queue.push_back('{write: round == 1, address: (round == 1) ? REG_OWNER_INDEX : REG_STATUS,
                            data: {19'h0, 1'b0, buckets[2].bucket[11:0]}});
      @(posedge reg_req);
      #(round * 9.0 + 2.0);
      reg_rst_n = 1'b0;
      #(52.0);
      reg_rst_n = 1'b1;

      // access in the first cycle after the reset ends
      reg_expect(REG_OWNER_VALUE, 32'hF, (3 + 5 * 2) % CONTROLLERS, "owner value after register reset");
      reg_expect(REG_STATUS, 32'h1B, 32'h19, "status after register reset");
      reg_expect(REG_CTRL, 32'h1, 32'h1, "ctrl after register reset");
      wait_cycles(50);
    end

    // two-edge resets at four phases of a read, then a read of another register
    for (int phase = 0; phase < 4; phase++) begin
      reg_queue.push_back('{write: 0, address: REG_ID, data: 0});
      @(posedge reg_req);
      #(2.0 + 6.5 * phase);
      reg_rst_n = 1'b0;
      #(20.0);
      reg_rst_n = 1'b1;
      reg_expect(REG_OWNER_VALUE, 32'hF, (3 + 5 * 2) % CONTROLLERS, $sformatf("first read after short reset %0d", phase));
      reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, $sformatf("second read after short reset %0d", phase));
      wait_cycles(20);
    end

    // a request held high across the reset is not a new request
    for (int phase = 0; phase < 2; phase++) begin
      reg_keep_request = 1;
      reg_aborted      = 0;
      reg_queue.push_back('{write: 0, address: REG_STATUS, data: 0});
      @(posedge reg_req);
      #(3.0 + 20.0 * phase);
      reg_rst_n = 1'b0;
      #(52.0);
      reg_rst_n = 1'b1;
      reg_expect(REG_OWNER_VALUE, 32'hF, (3 + 5 * 2) % CONTROLLERS, "read after a request held across reset");
      reg_keep_request = 0;
      if (!reg_aborted)
        fail("held request was not dropped by the initiator");
      wait_cycles(20);
    end

    reg_expect(REG_EPOCH, 32'h1, 32'h0, "epoch after register reset");
    reg_expect(REG_POINTER, 32'h1FFF, 32'h0, "pointer after register reset");
    reg_expect(REG_HANDOVER, 32'h1FFF, 32'h0, "handover after register reset");
    wait_cycles(300);
    auto_lookups = 0;
    auto_updates = 0;
    final_audit("register reset");
  endtask

  // ==========================================================================
  // Rebalance and epoch flip
  // ==========================================================================

  function automatic void refresh_update_targets();
    update_targets.delete();
    foreach (resident[i])
      if (!fabric.updates_stopped.exists(bucket_of(resident[i])) || !fabric.updates_stopped[bucket_of(resident[i])])
        update_targets.push_back(resident[i]);
  endfunction

  // A lookup whose fetch left before the POINTER write was resolved under the
  // old pointer, so busy must stay set until its request has left.
  task automatic wait_not_busy(logic [35:0] resolved_before, bit expect_busy, int limit, string what);
    logic [31:0] data;
    int          polls;
    bit          busy_seen;
    polls     = 0;
    busy_seen = 0;
    do begin
      reg_read(REG_STATUS, data);
      polls++;
      if (data[STATUS_BUSY] === 1'b1)
        busy_seen = 1;
      else if (expect_busy && model.has_pending(resolved_before))
        fail($sformatf("%s: busy clear while lookup of %h, resolved before the POINTER write, has no request",
                       what, resolved_before));
    end while (data[STATUS_BUSY] === 1'b1 && polls < limit);
    if (polls >= limit)
      fail($sformatf("%s: busy still set after %0d reads", what, polls));
    if (expect_busy && !busy_seen)
      fail($sformatf("%s: busy never read as set, so the case was not reached", what));
  endtask

  task automatic run_rebalance();
    logic [35:0]    moving[$];
    logic [35:0]    others[$];
    logic [35:0]    fresh;
    logic [35:0]    kept_segment;
    logic [35:0]    dirty_segment;
    longint         pointer_cycle;
    int             early_moves;
    longint         busy_clear_cycle;
    logic [31:0]    data;
    bucket_choice_t choice;
    int             old_owner[int];
    int             new_owner[int];
    int             polls;
    int             kept_bucket;
    longint         lookups_before;
    longint         window;
    logic [35:0]    queued_segments[$];
    int             rewrite_bucket;
    bit             moved_early;
    int             kept_before;
    longint         updates_before;
    early_moves = 0;
    power_up();

    // moving buckets and next-table buckets
    for (int b = 4092; b < 4096; b++) begin
      old_owner[b] = (b * 7) % CONTROLLERS;
      new_owner[b] = (b * 7 + 5) % CONTROLLERS;
      program_owner(0, b, old_owner[b]);
      program_owner(1, b, new_owner[b]);
      fabric.set_holder(b, old_owner[b]);
      for (int k = 0; k < 2; k++)
        moving.push_back(make_segment(3, 63, b % 16, 40 + 3 * k + b));
    end
    program_owner(1, 3 * 1024 + 50 * 16, 6);
    fabric.set_holder(3 * 1024 + 50 * 16, 6);
    for (int i = 0; i < 3; i++) begin
      choice.slice  = i;
      choice.set    = 10 + 9 * i;
      choice.low    = 2 + i;
      choice.bucket = choice.slice * 1024 + choice.set * 16 + choice.low;
      buckets.push_back(choice);
      program_owner(1, choice.bucket, 9 + i);
      fabric.set_holder(choice.bucket, 9 + i);
      for (int k = 0; k < 3; k++)
        others.push_back(segment_in(i, 70 + k));
    end
    restore(0, 4092, 4092);
    enable_lookups();
    warm(moving);
    warm(others);
    resident = moving;
    foreach (others[i])
      resident.push_back(others[i]);
    update_targets = resident;
    auto_lookups   = 1;
    auto_updates   = 1;
    update_interval = 5;
    fabric.latency_min = 40;
    fabric.latency_max = 60;
    wait_cycles(200);

    for (int b = 4092; b < 4096; b++) begin
      fresh = make_segment(3, 63, b % 16, 900 + b);
      dirty_segment = make_segment(3, 63, b % 16, 40 + b);
      auto_lookups = 0;
      wait_answered(4000, $sformatf("lookups before the advance past bucket %0d", b));
      if (b % 2 == 0) begin
        // A slow miss fetched before the advance, then a dirty segment that
        // no later miss can evict, because lookups stop until the flush.
        auto_lookups = 0;
        fabric.latency_min = 500;
        fabric.latency_max = 520;
        push_lookup(fresh, 4'd6);
        polls = 0;
        while (!fabric.fetched.exists(fresh) && polls < 400) begin
          wait_cycles(1);
          polls++;
        end
        if (polls >= 400)
          fail($sformatf("no fetch for the miss to bucket %0d", b));
        fabric.latency_min = 40;
        fabric.latency_max = 60;
        push_lookup(dirty_segment, 4'd3);
        polls = 0;
        while ((host_queue.size() > 0 || host_lk_valid || model.has_pending(dirty_segment)) && polls < 1000) begin
          wait_cycles(1);
          polls++;
        end
        if (polls >= 1000)
          fail($sformatf("lookup of the dirty segment of bucket %0d not answered", b));
        fabric.send_update(dirty_segment, 4'd9, 26'(32'h2C0_0000 + b), cycle);
        wait_cycles(20);
        if (fabric.writeback_cycle.exists(dirty_segment))
          fabric.writeback_cycle.delete(dirty_segment);
      end

      // old owner stops once its updates are all taken
      fabric.stop_updates(b);
      refresh_update_targets();
      polls = 0;
      while (fabric.updates_queued(b) > 0 && polls < 2000) begin
        wait_cycles(1);
        polls++;
      end
      if (polls >= 2000)
        fail($sformatf("updates of bucket %0d not taken", b));
      wait_cycles(10);

      // A miss resolved before the advance waits behind eight slow misses
      // that hold every miss slot of the slice, so its way is allocated after
      // the POINTER write.
      if (b % 2 == 1) begin
        auto_lookups = 0;
        fabric.latency_min = 300;
        fabric.latency_max = 320;
        for (int k = 0; k < 8; k++)
          push_lookup(make_segment(3, 50, 0, 3000 + 10 * b + k), 4'd0);
        wait_cycles(10);
        push_lookup(fresh, 4'd6);
        polls = 0;
        while (!model.has_pending(fresh) && polls < 200) begin
          wait_cycles(1);
          polls++;
        end
        if (polls >= 200)
          fail($sformatf("miss to bucket %0d not accepted before the advance", b));
        wait_cycles(10);
        fabric.latency_min = 40;
        fabric.latency_max = 60;
      end

      // advance, then write-backs go to the new owner
      pointer_cycle = cycle;
      fabric.pointer_write(b, new_owner[b], cycle);
      reg_write(REG_POINTER, b + 1);
      auto_lookups = b % 2;
      wait_not_busy(fresh, b % 2 == 0, 400, $sformatf("advance past bucket %0d", b));
      fabric.busy_cleared(b);
      busy_clear_cycle = cycle;

      // a flush before the map moves sends the bucket's dirty segments to the new owner
      if (b % 2 == 0) begin
        flush_and_wait($sformatf("flush before the move of bucket %0d", b));
        polls = 0;
        while (fabric.writeback_expect != 0 && polls < 200) begin
          wait_cycles(1);
          polls++;
        end
        // A victim choice may have written the segment back before the advance.
        if (fabric.writeback_cycle.exists(dirty_segment) && fabric.writeback_cycle[dirty_segment] < busy_clear_cycle)
          $display("rebalance: bucket %0d lost its dirty segment to an eviction before busy cleared", b);
        else if (fabric.write_through_cycle.exists({dirty_segment, 4'd9, 26'(32'h2C0_0000 + b)}))
          $display("rebalance: bucket %0d had its segment evicted when its update arrived", b);
        else if (fabric.early_returns[b].size() == 0)
          fail($sformatf("no write-back of bucket %0d reached the new owner before the move", b));
        else begin
          $display("rebalance: bucket %0d written back to its new owner before its move", b);
          early_moves++;
        end
        auto_lookups = 1;
      end
      wait_cycles(10);

      // map move, held miss, handover
      fabric.move_bucket(b, new_owner[b], cycle);
      push_lookup(fresh, 4'd7);
      push_lookup(dirty_segment, 4'd9);
      push_lookup(make_segment(3, 63, b % 16, 1900 + b), 4'd8);
      if (b % 2 == 1)
        flush_and_wait($sformatf("flush after the move of bucket %0d", b));
      wait_cycles(30);
      fabric.handover_write(b);
      reg_write(REG_HANDOVER, b + 1);

      // A held miss that went to the old owner was resolved before the
      // write, however long it queued, so busy had to outlast its request.
      if (b % 2 == 1) begin
        wait_cycles(100);
        if (!model.first_answer_cycle.exists(fresh))
          fail($sformatf("advance past bucket %0d: the held miss was never answered", b));
        else if (model.first_answer_dest[fresh] != old_owner[b])
          $display("rebalance: bucket %0d held miss resolved after the POINTER write", b);
        else if (model.first_answer_cycle[fresh] > busy_clear_cycle)
          fail($sformatf("advance past bucket %0d: busy read clear at cycle %0d before the request at cycle %0d of a lookup resolved under the old pointer",
                         b, busy_clear_cycle, model.first_answer_cycle[fresh]));
        else
          $display("rebalance: bucket %0d held miss resolved before the POINTER write", b);
      end
      resident.push_back(fresh);
      refresh_update_targets();
      wait_cycles(100);
    end

    if (early_moves == 0)
      fail("no bucket was written back to its new owner before its move");

    // the flip
    wait_cycles(20);
    reg_expect(REG_EPOCH, 32'h1, 32'h1, "epoch after the flip");
    reg_expect(REG_POINTER, 32'h1FFF, 32'h0, "pointer after the flip");
    reg_expect(REG_HANDOVER, 32'h1FFF, 32'h0, "handover after the flip");
    reg_expect(REG_STATUS, 32'h1F, 32'h19, "status after the flip");
    refresh_update_targets();
    wait_cycles(400);
    auto_lookups = 0;
    auto_updates = 0;
    drain(20000, "after the flip");

    // With no register access, the owner table port must be free again for
    // a lookup in every cycle.
    resident        = others;
    sequential_left = 0;
    window          = 400;
    auto_lookups    = 1;
    generate_lookup();
    generate_lookup();
    wait_cycles(1);
    lookups_before = lookups_accepted;
    wait_cycles(window);
    auto_lookups = 0;
    $display("rebalance: %0d lookups in %0d cycles after the flip", lookups_accepted - lookups_before, window);
    if (lookups_accepted - lookups_before != window)
      fail($sformatf("%0d lookups accepted in %0d cycles after the last advance, one per cycle expected",
                     lookups_accepted - lookups_before, window));
    drain(4000, "lookups after the flip");

    // Requests of slice 3 resolved before a POINTER write wait on fab_rq
    // while requests resolved after it join them, and busy must still clear
    // once the older ones have left. Four advances with 10 to 13 older
    // lookups put the older requests at every place of the slice queue.
    // Buckets 0 to 3 move to the owner they have.
    for (int k = 0; k < 4; k++)
      queued_segments.push_back(make_segment(3, 63, 4092 % 16, 2100 + k));
    warm(queued_segments);
    sequential_left = 0;
    for (int bucket = 0; bucket < 4; bucket++) begin
      program_owner(0, bucket, 5);
      program_owner(1, bucket, 5);
      fabric.set_holder(bucket, 5);

      // older requests held, then the advance
      rq_hold = 1;
      for (int n = 0; n < 10 + bucket; n++)
        push_lookup(queued_segments[n % 4], 4'(n));
      wait_cycles(40);
      fabric.stop_updates(bucket);
      fabric.pointer_write(bucket, 5, cycle);
      reg_write(REG_POINTER, bucket + 1);

      // newer lookups join them as fab_rq drains
      resident         = queued_segments;
      auto_lookups     = 1;
      wait_cycles(10);
      rq_hold          = 0;
      rq_ready_percent = 25;
      wait_not_busy(queued_segments[0], 0, 100, "advance with requests waiting on fab_rq");
      fabric.busy_cleared(bucket);
      rq_ready_percent = 100;
      auto_lookups     = 0;

      // move and handover
      fabric.move_bucket(bucket, 5, cycle);
      fabric.handover_write(bucket);
      reg_write(REG_HANDOVER, bucket + 1);
      drain(4000, "advance with requests waiting on fab_rq");
    end

    // a kept update crosses a core reset and a move that the new owner's sync precedes
    kept_bucket  = 0 * 1024 + 2 * 16 + 5;
    kept_segment = make_segment(0, 2, 5, 77);
    program_owner(1, kept_bucket, 9);
    program_owner(0, kept_bucket, 2);
    fabric.set_holder(kept_bucket, 9);
    push_lookup(kept_segment, 4'd0);
    drain(4000, "kept update warm-up");
    fabric.send_update(kept_segment, 4'd4, 26'h2D1_2345, cycle);
    wait_cycles(30);
    push_lookup(kept_segment, 4'd4);
    drain(4000, "kept update applied");
    fabric.sync_hold_at = 3;
    core_reset_pulse(16);
    restore(1, kept_bucket, kept_bucket);
    fabric.stop_updates(kept_bucket);
    fabric.pointer_write(kept_bucket, 2, cycle);
    reg_write(REG_POINTER, kept_bucket + 1);
    wait_not_busy(kept_segment, 0, 100, "advance with the syncs held");
    fabric.busy_cleared(kept_bucket);
    if (fabric.sync_index != 3)
      fail($sformatf("kept update case not reached: the next sync is to controller %0d", fabric.sync_index));
    fabric.move_bucket(kept_bucket, 2, cycle);
    fabric.sync_hold_at = -1;
    wait_synced();
    enable_lookups();
    fabric.handover_write(kept_bucket);
    reg_write(REG_HANDOVER, kept_bucket + 1);
    push_lookup(kept_segment, 4'd4);
    drain(4000, "kept update after the move");
    fabric.send_update(kept_segment, 4'd4, 26'h2D6_789A, cycle);
    wait_cycles(30);
    drain(4000, "kept update case");

    // Write-throughs of a moving bucket and a flush write-back wait in slice 0
    // with fab_mo held, behind 7 to 10 write-throughs of bucket 3. The firmware
    // moves the bucket as soon as busy reads 0, so a write-through still in
    // the block then returns to the old owner after its update has moved.
    for (int round = 0; round < 4; round++) begin
      rewrite_bucket = 38 + round;
      program_owner(1, rewrite_bucket, 4);
      program_owner(0, rewrite_bucket, 12);
      fabric.set_holder(rewrite_bucket, 4);
      dirty_segment = make_segment(0, 0, 3, 2290 + round);
      push_lookup(dirty_segment, 4'd0);
      drain(4000, "rewrite drain warm-up");
      fabric.send_update(dirty_segment, 4'd3, 26'(32'h2E0_0000 + round), cycle);
      wait_cycles(30);

      kept_before = fabric.kept_total();
      fabric.mo_hold = 1;
      updates_before = fabric.updates_delivered;
      for (int k = 0; k < 10 - round; k++)
        fabric.send_update(make_segment(0, 0, 3, 2300 + 8 * round + k), 4'(k), 26'(32'h2E1_0000 + 8 * round + k), cycle);
      polls = 0;
      while (fabric.updates_delivered - updates_before < 10 - round && polls < 200) begin
        wait_cycles(1);
        polls++;
      end
      wait_cycles(30);
      for (int k = 0; k < 3; k++)
        fabric.send_update(make_segment(0, rewrite_bucket / 16, rewrite_bucket % 16, 2400 + 4 * round + k), 4'(k),
                           26'(32'h2E2_0000 + 4 * round + k), cycle);
      fabric.stop_updates(rewrite_bucket);
      polls = 0;
      while (fabric.updates_queued(rewrite_bucket) > 0 && polls < 200) begin
        wait_cycles(1);
        polls++;
      end
      if (polls >= 200)
        fail($sformatf("rewrite drain round %0d: updates of bucket %0d not taken with fab_mo held", round, rewrite_bucket));
      wait_cycles(30);
      reg_write(REG_FLUSH, 32'h1);
      wait_cycles(60);

      fabric.pointer_write(rewrite_bucket, 12, cycle);
      reg_write(REG_POINTER, rewrite_bucket + 1);
      moved_early = 0;
      for (int n = 0; n < 4 && !moved_early; n++) begin
        reg_read(REG_STATUS, data);
        if (data[STATUS_BUSY] === 1'b0) begin
          fabric.busy_cleared(rewrite_bucket);
          fabric.move_bucket(rewrite_bucket, 12, cycle);
          moved_early = 1;
        end
      end
      fabric.mo_hold = 0;
      if (!moved_early) begin
        wait_not_busy(dirty_segment, 0, 100, "advance with write-throughs waiting in the slice");
        fabric.busy_cleared(rewrite_bucket);
        fabric.move_bucket(rewrite_bucket, 12, cycle);
      end
      fabric.handover_write(rewrite_bucket);
      reg_write(REG_HANDOVER, rewrite_bucket + 1);
      polls = 0;
      do begin
        reg_read(REG_FLUSH, data);
        polls++;
      end while (data[0] === 1'b1 && polls < 200);
      drain(4000, "advance with write-throughs waiting in the slice");
      if (fabric.kept_total() > kept_before)
        fail($sformatf("rewrite drain round %0d: %0d updates of bucket %0d never returned",
                       round, fabric.kept_total() - kept_before, rewrite_bucket));
    end
    final_audit("rebalance");
  endtask

  // ==========================================================================
  // Flush under traffic
  // ==========================================================================

  task automatic expect_one_writeback(logic [35:0] flushed[$], longint flushed_before[int], string what);
    longint count;
    foreach (flushed[i]) begin
      count = fabric.writebacks_of.exists(flushed[i]) ? fabric.writebacks_of[flushed[i]] - flushed_before[i] : 0;
      if (count != 1)
        fail($sformatf("%s: segment %h written back %0d times, once expected", what, flushed[i], count));
    end
  endtask

  task automatic run_flush();
    logic [35:0] segments[$];
    longint      fetches_before;
    longint      writebacks_before;
    logic [35:0] flushed[$];
    longint      flushed_before[int];
    standard_setup(8);
    foreach (buckets[i])
      for (int k = 0; k < 4; k++)
        segments.push_back(segment_in(i, 500 + 9 * k));
    warm(segments);

    // fills alone leave nothing dirty
    writebacks_before = fabric.writebacks_seen;
    flush_and_wait("flush after fills");
    drain(4000, "flush after fills");
    if (fabric.writebacks_seen != writebacks_before)
      fail($sformatf("%0d segments written back with no update since their fill",
                     fabric.writebacks_seen - writebacks_before));

    resident       = segments;
    update_targets = segments;
    auto_lookups   = 1;
    auto_updates   = 1;
    update_interval = 3;
    wait_cycles(400);
    flush_and_wait("flush under traffic");
    wait_cycles(300);
    auto_lookups = 0;
    auto_updates = 0;
    drain(4000, "flush");
    flush_and_wait("second flush");
    drain(4000, "second flush");

    // flushed segments stay cached and clean
    fetches_before    = fabric.fetches_seen;
    writebacks_before = fabric.writebacks_seen;
    foreach (segments[i])
      push_lookup(segments[i], 4'(i % 16));
    drain(4000, "after flush");
    if (fabric.fetches_seen != fetches_before)
      fail($sformatf("%0d flushed segments were not kept cached", fabric.fetches_seen - fetches_before));
    flush_and_wait("idle flush");
    drain(4000, "idle flush");
    if (fabric.writebacks_seen != writebacks_before)
      fail($sformatf("%0d clean segments written back by a flush", fabric.writebacks_seen - writebacks_before));

    // With fab_mo held, the flush of slice 1 fills the top's queue from
    // sets 12 and 25 and then stands in a set with its last write-back
    // waiting, while UPDATEs make every segment of both sets dirty again.
    // Whether or not the flush had reached a segment, it writes it back once.
    for (int i = 4; i < 8; i++) begin
      flushed.push_back(segments[i]);
      flushed.push_back(segments[i + 16]);
    end
    foreach (flushed[i])
      fabric.send_update(flushed[i], 4'd1, 26'(32'h3C1_0000 + i), cycle);
    wait_cycles(40);
    foreach (flushed[i])
      flushed_before[i] = fabric.writebacks_of.exists(flushed[i]) ? fabric.writebacks_of[flushed[i]] : 0;

    // flush with map-out held, then the UPDATEs
    fabric.mo_hold = 1;
    reg_write(REG_FLUSH, 32'h1);
    wait_cycles(100);
    foreach (flushed[i])
      fabric.send_update(flushed[i], 4'd2, 26'(32'h3C2_0000 + i), cycle);
    wait_cycles(40);
    fabric.mo_hold = 0;

    // one write-back of each segment
    wait_flush_end("flush with fab_mo held");
    drain(4000, "flush with fab_mo held");
    expect_one_writeback(flushed, flushed_before, "flush with fab_mo held");

    // Three write-backs of slice 0 are 15 beats, more than the top's queue
    // of 8 (Table 10 of the interface) and the port's two beats hold, so
    // with fab_mo held the last one cannot leave the slice and the flush
    // must still read as running.
    drain(4000, "before the held flush");
    flush_and_wait("before the held flush");
    drain(4000, "before the held flush");
    flushed.delete();
    for (int i = 0; i < 3; i++) begin
      flushed.push_back(segments[i]);
      fabric.send_update(segments[i], 4'd6, 26'(32'h3C3_0000 + i), cycle);
    end
    wait_cycles(40);
    foreach (flushed[i])
      flushed_before[i] = fabric.writebacks_of.exists(flushed[i]) ? fabric.writebacks_of[flushed[i]] : 0;
    fabric.mo_hold = 1;
    reg_write(REG_FLUSH, 32'h1);
    wait_cycles(600);
    reg_expect(REG_FLUSH, 32'h1, 32'h1, "flush with three write-backs held in slice 0");
    reg_expect(REG_STATUS, 32'h4, 32'h4, "flush with three write-backs held in slice 0");
    fabric.mo_hold = 0;
    wait_flush_end("flush of three write-backs held in slice 0");
    drain(4000, "flush of three write-backs held in slice 0");
    expect_one_writeback(flushed, flushed_before, "flush of three write-backs held in slice 0");
    final_audit("flush");
  endtask

  // ==========================================================================
  // Errors in fill data
  // ==========================================================================

  task automatic run_ecc();
    logic [35:0] segments[$];
    logic [31:0] word;
    int          flip_a;
    int          flip_b;
    standard_setup(4);
    for (int i = 0; i < 4; i++)
      for (int k = 0; k < 2; k++)
        segments.push_back(segment_in(i, 800 + k));

    // single and double errors
    foreach (segments[i])
      for (int e = 0; e < 16; e++) begin
        word   = model.initial_word(segments[i], 4'(e));
        flip_a = (i * 16 + e) % 32;
        flip_b = (flip_a + 1 + (i * 5 + e) % 31) % 32;
        if (e % 4 == 1 || e % 4 == 2)
          word[flip_a] = ~word[flip_a];
        else if (e % 4 == 3) begin
          word[flip_a] = ~word[flip_a];
          word[flip_b] = ~word[flip_b];
        end
        model.set_initial_word(segments[i], 4'(e), word);
      end
    foreach (segments[i])
      for (int e = 0; e < 16; e++)
        push_lookup(segments[i], 4'(e));
    drain(4000, "error lookups");

    // rows with errors made dirty
    foreach (segments[i]) begin
      fabric.send_update(segments[i], 4'd0, 26'(32'h0E0_0000 + i), cycle);
      fabric.send_update(segments[i], 4'd3, 26'(32'h0F0_0000 + i), cycle);
    end
    wait_cycles(40);
    foreach (segments[i])
      for (int e = 0; e < 16; e++)
        push_lookup(segments[i], 4'(e));
    final_audit("ecc");
  endtask

  // ==========================================================================
  // Back-pressure on the east channels
  // ==========================================================================

  task automatic run_backpressure();
    logic [35:0] segments[$];
    standard_setup(8);
    foreach (buckets[i])
      for (int k = 0; k < 10; k++)
        segments.push_back(segment_in(i, 100 + 13 * k));
    rq_ready_percent        = 60;
    fabric.mo_ready_percent = 50;
    fabric.mi_gap_percent   = 30;
    host_gap_percent        = 10;
    resident       = segments;
    update_targets = segments;
    auto_lookups   = 1;
    auto_updates   = 1;
    update_interval = 5;
    wait_cycles(1200);
    rq_hold = 1;
    wait_cycles(150);
    rq_hold = 0;
    fabric.mo_hold = 1;
    wait_cycles(200);
    fabric.mo_hold = 0;
    fabric.mi_hold = 1;
    wait_cycles(100);
    fabric.mi_hold = 0;
    wait_cycles(800);
    auto_lookups = 0;
    auto_updates = 0;
    drain(20000, "back-pressure");
    rq_ready_percent        = 100;
    fabric.mo_ready_percent = 100;
    fabric.mi_gap_percent   = 0;
    final_audit("back-pressure");
  endtask

  // ==========================================================================
  // Miss slots and hold space full
  // ==========================================================================

  localparam int HOLD_ENTRIES = 128;

  task automatic run_full();
    logic [35:0] pending_segments[$];
    logic [35:0] last_entry_segments[$];
    standard_setup(8);
    fabric.latency_min = 350;
    fabric.latency_max = 400;

    // ten missing segments in slice 0, more than its miss slots
    for (int k = 0; k < 10; k++)
      pending_segments.push_back(segment_in((k % 2) * 4, 1200 + k));
    foreach (pending_segments[k])
      push_lookup(pending_segments[k], 4'd0);
    wait_cycles(40);

    // held lookups and updates beyond the hold space
    for (int n = 0; n < 160; n++) begin
      push_lookup(pending_segments[n % 8], 4'(n % 16));
      if (n % 4 == 0)
        fabric.send_update(pending_segments[(n / 4) % 8], 4'((n / 4) % 16), 26'(32'h250_0000 + n), cycle);
    end
    foreach (pending_segments[k])
      fabric.send_update(pending_segments[k], 4'd5, 26'(32'h260_0000 + k), cycle);
    drain(8000, "full hold space");
    $display("full: %0d write-throughs, %0d fetches", fabric.write_throughs_seen, fabric.fetches_seen);
    fabric.latency_min = 20;
    fabric.latency_max = 40;
    foreach (pending_segments[k])
      for (int e = 0; e < 16; e++)
        push_lookup(pending_segments[k], 4'(e));
    drain(8000, "after the full hold space");

    // Lookups may fill all but one of the 128 hold entries, and a new
    // lookup goes ahead of an UPDATE that has not waited, so of two UPDATEs
    // that follow 127 lookups the first is held and the second written
    // through.
    fabric.latency_min = 400;
    fabric.latency_max = 400;
    for (int k = 0; k < 4; k++)
      last_entry_segments.push_back(segment_in(1 + 4 * (k % 2), 1400 + k));
    for (int n = 0; n < HOLD_ENTRIES - 1; n++)
      push_lookup(last_entry_segments[n % 4], 4'(n % 16));
    wait_cycles(200);
    if (model.outstanding != HOLD_ENTRIES - 1)
      fail($sformatf("last hold entry: %0d lookups outstanding before the UPDATEs, expected %0d",
                     model.outstanding, HOLD_ENTRIES - 1));

    // two UPDATEs of one pending segment
    fabric.send_update(last_entry_segments[0], 4'd1, 26'h271_0001, cycle);
    fabric.send_update(last_entry_segments[0], 4'd2, 26'h271_0002, cycle);
    wait_cycles(60);
    if (fabric.write_through_cycle.exists({last_entry_segments[0], 4'd1, 26'h271_0001}))
      fail("last hold entry: the first UPDATE was written through, not held");
    if (!fabric.write_through_cycle.exists({last_entry_segments[0], 4'd2, 26'h271_0002}))
      fail("last hold entry: the second UPDATE was not written through with the hold full");
    drain(4000, "last hold entry");
    fabric.latency_min = 20;
    fabric.latency_max = 40;
    final_audit("full");
  endtask

  // ==========================================================================
  // Run selection, watchdog and verdict
  // ==========================================================================

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    random_seed(seed);
    model  = new();
    fabric = new();

    // hash and inverse of the interface agree
    for (int i = 0; i < 64; i++) begin
      logic [35:0] segment;
      segment = 36'(random_next());
      if (unhash_segment(hash_segment(segment)) != segment)
        fail($sformatf("inverse hash fails for %h", segment));
    end

    case (test_name)
      "workload":       run_workload();
      "latency":        run_latency();
      "miss":           run_misses();
      "update":         run_updates();
      "reset_core":     run_core_reset();
      "reset_reg":      run_register_reset();
      "rebalance":      run_rebalance();
      "flush":          run_flush();
      "ecc":            run_ecc();
      "backpressure":   run_backpressure();
      "full":           run_full();
      default:          fail($sformatf("unknown run %s", test_name));
    endcase

    if (model.outstanding != 0)
      fail($sformatf("%0d lookups never answered", model.outstanding));
    $display("run %s: %0d lookups, %0d requests, %0d fetches, %0d write-backs, %0d write-throughs, %0d updates, %0d cycles",
             test_name, lookups_accepted, requests_seen, fabric.fetches_seen, fabric.writebacks_seen,
             fabric.write_throughs_seen, fabric.updates_delivered, cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", failures);
      $error("run %s failed", test_name);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(60000.0);
    $display("BENCH FAIL watchdog: run %s still going at cycle %0d", test_name, cycle);
    $error("watchdog");
    $finish;
  end

endmodule
