// ============================================================================
// l2p_top.sv : Holt-L2P top level around four map slices
// ============================================================================

module l2p_top
  import l2p_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Host lookups, west
  input  logic                host_lk_valid,
  output logic                host_lk_ready,
  input  logic [LOOKUP_W-1:0] host_lk_data,

  // Fabric, east
  output logic                fab_rq_valid,
  input  logic                fab_rq_ready,
  output logic [REQ_W-1:0]    fab_rq_data,
  input  logic                fab_mi_valid,
  output logic                fab_mi_ready,
  input  logic [BEAT_W-1:0]   fab_mi_data,
  output logic                fab_mo_valid,
  input  logic                fab_mo_ready,
  output logic [BEAT_W-1:0]   fab_mo_data,

  // Register port, north
  input  logic                reg_clk,
  input  logic                reg_rst_n,
  input  logic                reg_req,
  input  logic                reg_wr,
  input  logic [15:0]         reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata,

  // Scan, south
  input  logic                scan_en,
  // Chain 8 is stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]          scan_out
);

  // ==========================================================================
  // Signals
  // ==========================================================================

  // Resets
  logic                          core_reset;
  logic                          port_reset;
  logic [3:0]                    slice_rst_n;

  // Ingress and resolution
  logic                          head_valid;
  logic [LOOKUP_W-1:0]           head_data;
  logic                          go;
  logic                          table_hold;
  logic [7:0]                    table_row;
  logic                          resolve_valid;
  logic                          resolve_phase;
  logic                          resolve_table;
  logic [1:0]                    resolve_slice;
  logic [3:0]                    resolve_entry;

  // Ownership state
  logic                          enable;
  logic                          epoch;
  logic [12:0]                   pointer;
  logic [12:0]                   handover;
  logic                          phase;
  logic                          busy;
  logic                          advance_start;
  logic                          advance_table;
  logic [11:0]                   advance_bucket;
  logic                          left_valid;
  logic                          left_phase;

  // Owner table entry access
  logic                          register_entry_request;
  logic                          register_entry_write;
  logic                          register_entry_table;
  logic [11:0]                   register_entry_bucket;
  logic [OWNER_W-1:0]            register_entry_update;
  logic                          register_entry_done;
  logic                          advance_entry_request;
  logic                          advance_entry_table;
  logic [11:0]                   advance_entry_bucket;
  logic                          advance_entry_done;
  logic [OWNER_W-1:0]            entry_value;

  // Register crossing
  logic                          port_request;
  logic                          port_write;
  logic [15:0]                   port_address;
  logic [12:0]                   port_wdata;
  logic                          request_sync;
  logic                          core_ack;
  logic                          core_idle;
  logic                          core_up;
  logic [31:0]                   core_rdata;

  // Map channel state
  logic [CONTROLLERS-1:0]        sync_sent;
  logic [CONTROLLERS-1:0]        synced;

  // Slice ports
  logic [3:0]                    lk_valid;
  logic [3:0][SLICE_LK_W-1:0]    lk_data;
  logic [3:0][OWNER_W-1:0]       lk_owner;
  logic [3:0]                    lk_credit;
  logic [3:0]                    adv_valid;
  logic [3:0][ADV_W-1:0]         adv_data;
  logic [3:0]                    adv_done;
  logic [3:0]                    flush_start;
  logic [3:0]                    flush_busy;
  logic [3:0]                    rq_valid;
  logic [3:0][REQ_W-1:0]         rq_data;
  logic [3:0]                    rq_phase;
  logic [3:0]                    rq_credit;
  logic [3:0]                    mi_valid;
  logic [3:0][BEAT_W-1:0]        mi_data;
  logic [3:0][33:0]              mi_hash;
  logic                          update_waiting;
  logic [3:0]                    mi_credit;
  logic [3:0]                    mo_valid;
  logic [3:0][BEAT_W-1:0]        mo_data;
  logic [3:0]                    mo_last;
  logic [3:0]                    mo_credit;
  logic [3:0][7:0]               chain;

  // ==========================================================================
  // Resets
  // ==========================================================================

  l2p_top_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .core_reset  (core_reset),
    .port_reset  (port_reset),
    .slice_rst_n (slice_rst_n)
  );

  // ==========================================================================
  // Lookup path, west strip
  // ==========================================================================

  // Ingress
  // Lookups wait for every SYNC_ECHO as well as enable, so no fetch can be
  // outstanding across a core reset.
  logic lookups_open;

  assign lookups_open = enable && (&synced);

  l2p_top_skid #(
    .WIDTH (LOOKUP_W),
    .DEPTH (4)
  ) u_ingress (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .accept       (lookups_open),
    .in_valid     (host_lk_valid),
    .in_ready     (host_lk_ready),
    .in_data      (host_lk_data),
    .pop          (go),
    .head_valid   (head_valid),
    .second_valid (),
    .head_data    (head_data)
  );

  // Hash stage
  l2p_top_hash_stage u_hash_stage (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .go             (go),
    .pointer        (pointer),
    .handover       (handover),
    .epoch          (epoch),
    .phase          (phase),
    .table_hold     (table_hold),
    .update_waiting (update_waiting),
    .table_row      (table_row),
    .lk_credit      (lk_credit),
    .lk_valid       (lk_valid),
    .lk_data        (lk_data),
    .resolve_valid  (resolve_valid),
    .resolve_phase  (resolve_phase),
    .resolve_table  (resolve_table),
    .resolve_slice  (resolve_slice),
    .resolve_entry  (resolve_entry)
  );

  // Owner tables
  l2p_top_owner u_owner (
    .clk              (clk),
    .reset            (core_reset),
    .lookup_pending   (head_valid),
    .lookup_row       (table_row),
    .table_hold       (table_hold),
    .resolve_valid    (resolve_valid),
    .resolve_table    (resolve_table),
    .resolve_slice    (resolve_slice),
    .resolve_entry    (resolve_entry),
    .lk_owner         (lk_owner),
    .register_request (register_entry_request),
    .register_write   (register_entry_write),
    .register_table   (register_entry_table),
    .register_bucket  (register_entry_bucket),
    .register_value   (register_entry_update),
    .register_done    (register_entry_done),
    .advance_request  (advance_entry_request),
    .advance_table    (advance_entry_table),
    .advance_bucket   (advance_entry_bucket),
    .advance_done     (advance_entry_done),
    .entry_value      (entry_value)
  );

  // Pointer advance
  l2p_top_advance u_advance (
    .clk           (clk),
    .reset         (core_reset),
    .start         (advance_start),
    .start_table   (advance_table),
    .start_bucket  (advance_bucket),
    .busy          (busy),
    .phase         (phase),
    .resolve_valid (resolve_valid),
    .resolve_phase (resolve_phase),
    .left_valid    (left_valid),
    .left_phase    (left_phase),
    .entry_request (advance_entry_request),
    .entry_table   (advance_entry_table),
    .entry_bucket  (advance_entry_bucket),
    .entry_done    (advance_entry_done),
    .entry_value   (entry_value),
    .adv_done      (adv_done),
    .adv_valid     (adv_valid),
    .adv_data      (adv_data)
  );

  // ==========================================================================
  // Register block, north end
  // ==========================================================================

  l2p_top_port u_port (
    .reg_clk      (reg_clk),
    .port_reset   (port_reset),
    .reg_req      (reg_req),
    .reg_wr       (reg_wr),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .port_request (port_request),
    .port_write   (port_write),
    .port_address (port_address),
    .port_wdata   (port_wdata),
    .core_ack     (core_ack),
    .core_idle    (core_idle),
    .core_up      (core_up),
    .core_rdata   (core_rdata)
  );

  l2p_sync u_request_sync (
    .clk      (clk),
    .async_in (port_request),
    .sync_out (request_sync)
  );

  l2p_top_regs u_regs (
    .clk            (clk),
    .reset          (core_reset),
    .request        (request_sync),
    .port_write     (port_write),
    .port_address   (port_address),
    .port_wdata     (port_wdata),
    .core_ack       (core_ack),
    .core_idle      (core_idle),
    .core_up        (core_up),
    .core_rdata     (core_rdata),
    .enable         (enable),
    .epoch          (epoch),
    .pointer        (pointer),
    .handover       (handover),
    .busy           (busy),
    .advance_start  (advance_start),
    .advance_table  (advance_table),
    .advance_bucket (advance_bucket),
    .entry_request  (register_entry_request),
    .entry_write    (register_entry_write),
    .entry_table    (register_entry_table),
    .entry_bucket   (register_entry_bucket),
    .entry_update   (register_entry_update),
    .entry_done     (register_entry_done),
    .entry_value    (entry_value),
    .flush_busy     (flush_busy),
    .flush_start    (flush_start),
    .synced         (synced)
  );

  // ==========================================================================
  // Fabric side, east strip
  // ==========================================================================

  l2p_top_request u_request (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .rq_valid     (rq_valid),
    .rq_data      (rq_data),
    .rq_phase     (rq_phase),
    .rq_credit    (rq_credit),
    .fab_rq_valid (fab_rq_valid),
    .fab_rq_ready (fab_rq_ready),
    .fab_rq_data  (fab_rq_data),
    .left_valid   (left_valid),
    .left_phase   (left_phase)
  );

  l2p_top_mapin u_mapin (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .fab_mi_valid   (fab_mi_valid),
    .fab_mi_ready   (fab_mi_ready),
    .fab_mi_data    (fab_mi_data),
    .sync_sent      (sync_sent),
    .synced         (synced),
    .mi_credit      (mi_credit),
    .mi_valid       (mi_valid),
    .mi_data        (mi_data),
    .mi_hash        (mi_hash),
    .update_waiting (update_waiting)
  );

  l2p_top_mapout u_mapout (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .mo_valid     (mo_valid),
    .mo_data      (mo_data),
    .mo_last      (mo_last),
    .mo_credit    (mo_credit),
    .fab_mo_valid (fab_mo_valid),
    .fab_mo_ready (fab_mo_ready),
    .fab_mo_data  (fab_mo_data),
    .sync_sent    (sync_sent)
  );

  // ==========================================================================
  // Slices, south to north
  // ==========================================================================

  l2p_slice u_slice0 (
    .clk         (clk),
    .rst_n       (slice_rst_n[0]),
    .slice_id    (2'd0),
    .lk_valid    (lk_valid[0]),
    .lk_data     (lk_data[0]),
    .lk_owner    (lk_owner[0]),
    .lk_credit   (lk_credit[0]),
    .adv_valid   (adv_valid[0]),
    .adv_data    (adv_data[0]),
    .adv_done    (adv_done[0]),
    .flush_start (flush_start[0]),
    .flush_busy  (flush_busy[0]),
    .rq_valid    (rq_valid[0]),
    .rq_data     (rq_data[0]),
    .rq_phase    (rq_phase[0]),
    .rq_credit   (rq_credit[0]),
    .mi_valid    (mi_valid[0]),
    .mi_data     (mi_data[0]),
    .mi_hash     (mi_hash[0]),
    .mi_credit   (mi_credit[0]),
    .mo_valid    (mo_valid[0]),
    .mo_data     (mo_data[0]),
    .mo_last     (mo_last[0]),
    .mo_credit   (mo_credit[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:0]),
    .scan_out    (chain[0])
  );

  l2p_slice u_slice1 (
    .clk         (clk),
    .rst_n       (slice_rst_n[1]),
    .slice_id    (2'd1),
    .lk_valid    (lk_valid[1]),
    .lk_data     (lk_data[1]),
    .lk_owner    (lk_owner[1]),
    .lk_credit   (lk_credit[1]),
    .adv_valid   (adv_valid[1]),
    .adv_data    (adv_data[1]),
    .adv_done    (adv_done[1]),
    .flush_start (flush_start[1]),
    .flush_busy  (flush_busy[1]),
    .rq_valid    (rq_valid[1]),
    .rq_data     (rq_data[1]),
    .rq_phase    (rq_phase[1]),
    .rq_credit   (rq_credit[1]),
    .mi_valid    (mi_valid[1]),
    .mi_data     (mi_data[1]),
    .mi_hash     (mi_hash[1]),
    .mi_credit   (mi_credit[1]),
    .mo_valid    (mo_valid[1]),
    .mo_data     (mo_data[1]),
    .mo_last     (mo_last[1]),
    .mo_credit   (mo_credit[1]),
    .scan_en     (scan_en),
    .scan_in     (chain[0]),
    .scan_out    (chain[1])
  );

  l2p_slice u_slice2 (
    .clk         (clk),
    .rst_n       (slice_rst_n[2]),
    .slice_id    (2'd2),
    .lk_valid    (lk_valid[2]),
    .lk_data     (lk_data[2]),
    .lk_owner    (lk_owner[2]),
    .lk_credit   (lk_credit[2]),
    .adv_valid   (adv_valid[2]),
    .adv_data    (adv_data[2]),
    .adv_done    (adv_done[2]),
    .flush_start (flush_start[2]),
    .flush_busy  (flush_busy[2]),
    .rq_valid    (rq_valid[2]),
    .rq_data     (rq_data[2]),
    .rq_phase    (rq_phase[2]),
    .rq_credit   (rq_credit[2]),
    .mi_valid    (mi_valid[2]),
    .mi_data     (mi_data[2]),
    .mi_hash     (mi_hash[2]),
    .mi_credit   (mi_credit[2]),
    .mo_valid    (mo_valid[2]),
    .mo_data     (mo_data[2]),
    .mo_last     (mo_last[2]),
    .mo_credit   (mo_credit[2]),
    .scan_en     (scan_en),
    .scan_in     (chain[1]),
    .scan_out    (chain[2])
  );

  l2p_slice u_slice3 (
    .clk         (clk),
    .rst_n       (slice_rst_n[3]),
    .slice_id    (2'd3),
    .lk_valid    (lk_valid[3]),
    .lk_data     (lk_data[3]),
    .lk_owner    (lk_owner[3]),
    .lk_credit   (lk_credit[3]),
    .adv_valid   (adv_valid[3]),
    .adv_data    (adv_data[3]),
    .adv_done    (adv_done[3]),
    .flush_start (flush_start[3]),
    .flush_busy  (flush_busy[3]),
    .rq_valid    (rq_valid[3]),
    .rq_data     (rq_data[3]),
    .rq_phase    (rq_phase[3]),
    .rq_credit   (rq_credit[3]),
    .mi_valid    (mi_valid[3]),
    .mi_data     (mi_data[3]),
    .mi_hash     (mi_hash[3]),
    .mi_credit   (mi_credit[3]),
    .mo_valid    (mo_valid[3]),
    .mo_data     (mo_data[3]),
    .mo_last     (mo_last[3]),
    .mo_credit   (mo_credit[3]),
    .scan_en     (scan_en),
    .scan_in     (chain[2]),
    .scan_out    (chain[3])
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Core chains run through the four slices; the top's own flops and the
  // reg_clk chain are stitched after placement.
  assign scan_out[7:0] = chain[3];
  assign scan_out[8]   = 1'b0;

endmodule
