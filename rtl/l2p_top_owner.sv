// ============================================================================
// l2p_top_owner.sv : owner tables, table port and owner registers
// ============================================================================

module l2p_top_owner
  import l2p_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,

  // Lookup access
  input  logic                    lookup_pending,
  input  logic [7:0]              lookup_row,
  output logic                    table_hold,

  // Resolution
  input  logic                    resolve_valid,
  input  logic                    resolve_table,
  input  logic [1:0]              resolve_slice,
  input  logic [3:0]              resolve_entry,
  output logic [3:0][OWNER_W-1:0] lk_owner,

  // Entry access for the register block
  input  logic                    register_request,
  input  logic                    register_write,
  input  logic                    register_table,
  input  logic [11:0]             register_bucket,
  input  logic [OWNER_W-1:0]      register_value,
  output logic                    register_done,

  // Entry read for the owner rewrite
  input  logic                    advance_request,
  input  logic                    advance_table,
  input  logic [11:0]             advance_bucket,
  output logic                    advance_done,

  output logic [OWNER_W-1:0]      entry_value
);

  typedef enum logic [1:0] {
    ENTRY_IDLE,
    ENTRY_READ,
    ENTRY_MERGE,
    ENTRY_WRITE
  } entry_state_t;

  entry_state_t       state;
  logic               done;
  logic               waited;
  logic               for_advance;
  logic               entry_write;
  logic               entry_table;
  logic [11:0]        entry_bucket;
  logic [OWNER_W-1:0] entry_update;
  logic [63:0]        entry_row;
  logic [63:0]        merged_row;
  logic [63:0]        table0_row;
  logic [63:0]        table1_row;
  logic [63:0]        resolved_row;
  logic [OWNER_W-1:0] resolved_owner;
  logic               port_request;
  logic               port_grant;
  logic               table_enable;
  logic [7:0]         table_address;

  // Table port, shared with lookups
  // An entry access takes a cycle in which no lookup waits, or else holds
  // the lookup for exactly one cycle.
  assign port_request  = (state == ENTRY_READ) || (state == ENTRY_WRITE);
  assign port_grant    = port_request && (waited || !lookup_pending);
  assign table_hold    = port_request && waited;
  assign table_enable  = lookup_pending || port_grant;
  assign table_address = port_grant ? entry_bucket[11:4] : lookup_row;

  l2p_ram_256x64 u_table0 (
    .clk   (clk),
    .ce    (table_enable),
    .we    (port_grant && (state == ENTRY_WRITE) && !entry_table),
    .addr  (table_address),
    .wdata (merged_row),
    .rdata (table0_row)
  );

  l2p_ram_256x64 u_table1 (
    .clk   (clk),
    .ce    (table_enable),
    .we    (port_grant && (state == ENTRY_WRITE) && entry_table),
    .addr  (table_address),
    .wdata (merged_row),
    .rdata (table1_row)
  );

  // Owner resolution
  assign resolved_row   = resolve_table ? table1_row : table0_row;
  assign resolved_owner = resolved_row[{resolve_entry, 2'b00} +: OWNER_W];

  for (genvar k = 0; k < 4; k++) begin : g_lane
    always_ff @(posedge clk) begin
      if (resolve_valid && (resolve_slice == 2'(k))) begin
        lk_owner[k] <= resolved_owner;
      end
    end
  end

  // Entry access sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state  <= ENTRY_IDLE;
      done   <= 1'b0;
      waited <= 1'b0;
    end else begin
      done   <= 1'b0;
      waited <= port_request && !port_grant;
      case (state)
        ENTRY_IDLE: begin
          if (!done && (register_request || advance_request)) begin
            state <= ENTRY_READ;
          end
        end
        ENTRY_READ: begin
          if (port_grant) begin
            state <= ENTRY_MERGE;
          end
        end
        ENTRY_MERGE: begin
          if (entry_write) begin
            state <= ENTRY_WRITE;
          end else begin
            state <= ENTRY_IDLE;
            done  <= 1'b1;
          end
        end
        ENTRY_WRITE: begin
          if (port_grant) begin
            state <= ENTRY_IDLE;
            done  <= 1'b1;
          end
        end
        default: begin
          state <= ENTRY_IDLE;
        end
      endcase
    end
  end

  // Request latch, register block first
  always_ff @(posedge clk) begin
    if ((state == ENTRY_IDLE) && !done) begin
      if (register_request) begin
        for_advance  <= 1'b0;
        entry_write  <= register_write;
        entry_table  <= register_table;
        entry_bucket <= register_bucket;
        entry_update <= register_value;
      end else if (advance_request) begin
        for_advance  <= 1'b1;
        entry_write  <= 1'b0;
        entry_table  <= advance_table;
        entry_bucket <= advance_bucket;
      end
    end
  end

  // Read-modify-write of the row
  assign entry_row = entry_table ? table1_row : table0_row;

  always_ff @(posedge clk) begin
    if (state == ENTRY_MERGE) begin
      entry_value <= entry_row[{entry_bucket[3:0], 2'b00} +: OWNER_W];
      for (int n = 0; n < 16; n++) begin
        merged_row[4*n +: 4] <= (entry_bucket[3:0] == 4'(n)) ? entry_update : entry_row[4*n +: 4];
      end
    end
  end

  assign register_done = done && !for_advance;
  assign advance_done  = done && for_advance;

endmodule
