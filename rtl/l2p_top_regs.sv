// ============================================================================
// l2p_top_regs.sv : control and status registers in the core domain
// ============================================================================

module l2p_top_regs
  import l2p_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  // Crossing from the register port
  input  logic                   request,
  input  logic                   port_write,
  input  logic [15:0]            port_address,
  input  logic [12:0]            port_wdata,
  output logic                   core_ack,
  output logic                   core_idle,
  output logic                   core_up,
  output logic [31:0]            core_rdata,

  // Ownership state
  output logic                   enable,
  output logic                   epoch,
  output logic [12:0]            pointer,
  output logic [12:0]            handover,

  // Pointer advance
  input  logic                   busy,
  output logic                   advance_start,
  output logic                   advance_table,
  output logic [11:0]            advance_bucket,

  // Owner table entry access
  output logic                   entry_request,
  output logic                   entry_write,
  output logic                   entry_table,
  output logic [11:0]            entry_bucket,
  output logic [OWNER_W-1:0]     entry_update,
  input  logic                   entry_done,
  input  logic [OWNER_W-1:0]     entry_value,

  // Flush and sync
  input  logic [3:0]             flush_busy,
  output logic [3:0]             flush_start,
  input  logic [CONTROLLERS-1:0] synced
);

  localparam logic [12:0] LAST_BUCKET_END = 13'd4096;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_ENTRY,
    ACCESS_DONE
  } access_state_t;

  access_state_t state;
  logic          command_write;
  logic [15:0]   command_address;
  logic [12:0]   command_data;
  logic [12:0]   owner_index;
  logic          epoch_written;
  logic          pointer_written;
  logic          handover_written;
  logic          restored;
  logic [3:0]    flush_pending;
  logic [3:0]    flush_busy_seen;
  logic          flushing;
  logic          flip;
  logic          ownership_write;
  logic          stalled;
  logic          entry_access;
  logic          perform;
  logic          write_ctrl;
  logic          write_epoch;
  logic          write_pointer;
  logic          write_handover;
  logic          write_flush;
  logic          write_owner_index;
  logic [12:0]   pointer_value;
  logic          pointer_rises;
  logic [31:0]   read_value;

  assign restored = epoch_written && pointer_written && handover_written;
  assign flushing = (|flush_pending) || (|flush_busy_seen);
  assign flip     = (pointer == LAST_BUCKET_END) && (handover == LAST_BUCKET_END);

  // Access decode
  assign ownership_write = command_write
                        && ((command_address == REG_EPOCH)
                         || (command_address == REG_POINTER)
                         || (command_address == REG_HANDOVER));
  assign stalled         = ownership_write
                        && (flip || ((command_address == REG_POINTER) && busy));
  assign entry_access    = (command_address == REG_OWNER_VALUE);
  assign perform         = (state == ACCESS_DECODE) && !stalled && !entry_access;

  assign write_ctrl        = perform && command_write && (command_address == REG_CTRL);
  assign write_epoch       = perform && command_write && (command_address == REG_EPOCH);
  assign write_pointer     = perform && command_write && (command_address == REG_POINTER);
  assign write_handover    = perform && command_write && (command_address == REG_HANDOVER);
  assign write_flush       = perform && command_write && (command_address == REG_FLUSH);
  assign write_owner_index = perform && command_write && (command_address == REG_OWNER_INDEX);

  // Pointer advance start
  // The bucket that changes owner is the one just below the new pointer on
  // an advance, or the new pointer itself on a step back.
  assign pointer_value  = command_data[12:0];
  assign pointer_rises  = (pointer_value > pointer);
  assign advance_start  = write_pointer && (pointer_value != pointer);
  assign advance_bucket = pointer_rises ? 12'(pointer_value - 13'd1) : pointer_value[11:0];
  assign advance_table  = pointer_rises ? !epoch : epoch;

  // Read data
  always_comb begin
    case (command_address)
      REG_ID:          read_value = ID_VALUE;
      REG_CTRL:        read_value = {31'd0, enable};
      REG_STATUS:      read_value = {27'd0, &synced, restored, flushing, busy, enable};
      REG_EPOCH:       read_value = {31'd0, epoch};
      REG_POINTER:     read_value = {19'd0, pointer};
      REG_HANDOVER:    read_value = {19'd0, handover};
      REG_FLUSH:       read_value = {31'd0, flushing};
      REG_OWNER_INDEX: read_value = {19'd0, owner_index};
      default:         read_value = 32'd0;
    endcase
  end

  // Access sequence, once for each request level
  always_ff @(posedge clk) begin
    if (reset) begin
      state         <= ACCESS_IDLE;
      core_ack      <= 1'b0;
      core_idle     <= 1'b1;
      core_up       <= 1'b0;
      entry_request <= 1'b0;
    end else begin
      core_up <= 1'b1;
      case (state)
        ACCESS_IDLE: begin
          if (request) begin
            state     <= ACCESS_DECODE;
            core_idle <= 1'b0;
          end
        end
        ACCESS_DECODE: begin
          if (entry_access) begin
            state         <= ACCESS_ENTRY;
            entry_request <= 1'b1;
          end else if (perform) begin
            state    <= ACCESS_DONE;
            core_ack <= 1'b1;
          end
        end
        ACCESS_ENTRY: begin
          if (entry_done) begin
            state         <= ACCESS_DONE;
            entry_request <= 1'b0;
            core_ack      <= 1'b1;
          end
        end
        ACCESS_DONE: begin
          if (!request) begin
            state     <= ACCESS_IDLE;
            core_ack  <= 1'b0;
            core_idle <= 1'b1;
          end
        end
        default: begin
          state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // Command, sampled once the request is seen
  always_ff @(posedge clk) begin
    if ((state == ACCESS_IDLE) && request) begin
      command_write   <= port_write;
      command_address <= port_address;
      command_data    <= port_wdata;
    end
  end

  assign entry_write  = command_write;
  assign entry_table  = owner_index[12];
  assign entry_bucket = owner_index[11:0];
  assign entry_update = command_data[OWNER_W-1:0];

  // Read data register, held while the acknowledge crosses
  always_ff @(posedge clk) begin
    if (perform) begin
      core_rdata <= read_value;
    end else if ((state == ACCESS_ENTRY) && entry_done) begin
      core_rdata <= {28'd0, entry_value};
    end
  end

  // Ownership registers and the epoch flip
  always_ff @(posedge clk) begin
    if (reset) begin
      enable           <= 1'b0;
      epoch            <= 1'b0;
      pointer          <= '0;
      handover         <= '0;
      epoch_written    <= 1'b0;
      pointer_written  <= 1'b0;
      handover_written <= 1'b0;
    end else begin
      if (flip) begin
        epoch    <= !epoch;
        pointer  <= '0;
        handover <= '0;
      end
      if (write_ctrl) begin
        enable <= command_data[0] && restored;
      end
      if (write_epoch) begin
        epoch         <= command_data[0];
        epoch_written <= 1'b1;
      end
      if (write_pointer) begin
        pointer         <= pointer_value;
        pointer_written <= 1'b1;
      end
      if (write_handover) begin
        handover         <= command_data[12:0];
        handover_written <= 1'b1;
      end
    end
  end

  // The index has no reset. An OWNER_VALUE write repeated after a core reset
  // must land on the same entry.
  always_ff @(posedge clk) begin
    if (write_owner_index) begin
      owner_index <= command_data[12:0];
    end
  end

  // Flush start and status
  always_ff @(posedge clk) begin
    if (reset) begin
      flush_start     <= '0;
      flush_pending   <= '0;
      flush_busy_seen <= '0;
    end else begin
      flush_start     <= {4{write_flush && command_data[0]}};
      flush_busy_seen <= flush_busy;
      for (int k = 0; k < 4; k++) begin
        if (write_flush && command_data[0]) begin
          flush_pending[k] <= 1'b1;
        end else if (flush_busy_seen[k]) begin
          flush_pending[k] <= 1'b0;
        end
      end
    end
  end

endmodule
