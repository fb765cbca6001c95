// ============================================================================
// l2p_ref_model.sv : reference model of the block's visible behaviour
// ============================================================================

`timescale 1ns / 1ps

package l2p_ref_pkg;

  // --------------------------------------------------------------------------
  // Constants from the interface
  // --------------------------------------------------------------------------

  localparam int          CONTROLLERS        = 16;
  localparam int          BUCKETS            = 4096;
  localparam int          VISIBLE_AFTER      = 16;
  localparam logic [31:0] ID_VALUE           = 32'h4C32_5001;

  localparam logic [3:0]  BEAT_FILL          = 4'h1;
  localparam logic [3:0]  BEAT_UPDATE        = 4'h2;
  localparam logic [3:0]  BEAT_SYNC_ECHO     = 4'h3;
  localparam logic [3:0]  BEAT_FETCH         = 4'h8;
  localparam logic [3:0]  BEAT_WB_ADDR       = 4'h9;
  localparam logic [3:0]  BEAT_WB_DATA       = 4'hA;
  localparam logic [3:0]  BEAT_WRITE_THROUGH = 4'hB;
  localparam logic [3:0]  BEAT_SYNC          = 4'hC;

  localparam logic [15:0] REG_ID             = 16'h0000;
  localparam logic [15:0] REG_CTRL           = 16'h0004;
  localparam logic [15:0] REG_STATUS         = 16'h0008;
  localparam logic [15:0] REG_EPOCH          = 16'h000C;
  localparam logic [15:0] REG_POINTER        = 16'h0010;
  localparam logic [15:0] REG_HANDOVER       = 16'h0014;
  localparam logic [15:0] REG_FLUSH          = 16'h0018;
  localparam logic [15:0] REG_OWNER_INDEX    = 16'h001C;
  localparam logic [15:0] REG_OWNER_VALUE    = 16'h0020;

  localparam int          STATUS_ENABLED     = 0;
  localparam int          STATUS_BUSY        = 1;
  localparam int          STATUS_FLUSHING    = 2;
  localparam int          STATUS_RESTORED    = 3;
  localparam int          STATUS_SYNCED      = 4;

  // --------------------------------------------------------------------------
  // Failure reporting
  // --------------------------------------------------------------------------

  int     failures       = 0;
  longint current_cycle  = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40)
      $display("BENCH FAIL cycle %0d: %s", current_cycle, message);
    else if (failures == 41)
      $display("BENCH FAIL further failures not printed");
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  // An own generator gives the same stimulus in every simulator.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic longint unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0)
      return 0;
    return int'(random_next() % longint'(limit));
  endfunction

  function automatic bit random_chance(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  // --------------------------------------------------------------------------
  // Hash and inverse
  // --------------------------------------------------------------------------

  function automatic logic [35:0] hash_segment(logic [35:0] segment);
    logic [35:0] step1;
    logic [35:0] step2;
    step1 = segment ^ (segment << 28);
    step2 = step1 ^ (step1 >> 11);
    return step2 ^ (step2 << 6);
  endfunction

  function automatic logic [35:0] unhash_segment(logic [35:0] hash);
    logic [35:0] step1;
    logic [35:0] step2;
    step2 = hash ^ (hash << 6) ^ (hash << 12) ^ (hash << 18) ^ (hash << 24) ^ (hash << 30);
    step1 = step2 ^ (step2 >> 11) ^ (step2 >> 22) ^ (step2 >> 33);
    return step1 ^ (step1 << 28);
  endfunction

  function automatic int bucket_of(logic [35:0] segment);
    logic [35:0] hash;
    hash = hash_segment(segment);
    return int'(hash[35:24]);
  endfunction

  function automatic int slice_of(logic [35:0] segment);
    logic [35:0] hash;
    hash = hash_segment(segment);
    return int'(hash[35:34]);
  endfunction

  function automatic int set_of(logic [35:0] segment);
    logic [35:0] hash;
    hash = hash_segment(segment);
    return int'(hash[33:28]);
  endfunction

  // Segment with a chosen slice, set, bucket low bits and tag
  function automatic logic [35:0] make_segment(int slice, int set, int bucket_low, int tag_low);
    logic [35:0] hash;
    hash = {slice[1:0], set[5:0], bucket_low[3:0], tag_low[23:0]};
    return unhash_segment(hash);
  endfunction

  // --------------------------------------------------------------------------
  // SEC-DED code of one map entry
  // --------------------------------------------------------------------------

  function automatic int data_position(int index);
    int position;
    int count;
    position = 2;
    count = -1;
    while (count < index) begin
      position++;
      if ((position & (position - 1)) != 0)
        count++;
    end
    return position;
  endfunction

  function automatic logic [4:0] check_bits(logic [25:0] data);
    logic [4:0] check;
    int position;
    check = '0;
    for (int j = 0; j < 26; j++) begin
      position = data_position(j);
      for (int i = 0; i < 5; i++)
        if (position[i])
          check[i] ^= data[j];
    end
    return check;
  endfunction

  function automatic logic [31:0] ecc_encode(logic [25:0] ppa);
    logic [30:0] low;
    low = {check_bits(ppa), ppa};
    return {^low, low};
  endfunction

  function automatic void ecc_decode(input logic [31:0] word, output logic [1:0] status, output logic [25:0] ppa);
    logic [4:0] syndrome;
    logic       odd;
    syndrome = check_bits(word[25:0]) ^ word[30:26];
    odd      = ^word;
    ppa      = word[25:0];
    status   = 2'd0;
    if (odd) begin
      status = 2'd1;
      if (syndrome != 0 && (syndrome & (syndrome - 1)) != 0)
        for (int j = 0; j < 26; j++)
          if (data_position(j) == int'(syndrome))
            ppa[j] = ~ppa[j];
    end else if (syndrome != 0) begin
      status = 2'd2;
    end
  endfunction

  // Starting map of the controllers, distinct for every entry
  function automatic logic [25:0] initial_ppa(logic [35:0] segment, logic [3:0] entry);
    logic [63:0] mixed;
    mixed = {24'h0, segment, entry} * 64'h9E37_79B9_7F4A_7C15;
    return mixed[57:32];
  endfunction

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------

  typedef struct {
    longint      cycle;
    logic [31:0] word;
  } entry_version_t;

  typedef struct {
    logic [39:0] lba;
    logic [15:0] tag;
    logic [7:0]  opcode;
    longint      accepted;
    longint      serial;
  } lookup_t;

  typedef struct {
    bit          epoch;
    int          pointer;
    int          handover;
    longint      live_from;
    longint      live_to;
  } config_t;

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------

  class l2p_ref_model;

    // Owner tables by table and bucket
    int              owner_table[int];

    // Register state as the block holds it after the last write
    bit              epoch;
    int              pointer;
    int              handover;
    config_t         configs[$];
    bit              write_open;

    // Update history by segment and entry
    entry_version_t  history[logic [39:0]][$];
    logic [31:0]     base_word[logic [39:0]];

    // Outstanding lookups by segment
    lookup_t         pending[logic [35:0]][$];
    int              outstanding;
    longint          first_answer_cycle[logic [35:0]];
    int              first_answer_dest[logic [35:0]];
    longint          serial;
    longint          answered;

    function new();
      epoch       = 0;
      pointer     = 0;
      handover    = 0;
      outstanding = 0;
      serial      = 0;
      answered    = 0;
      write_open  = 0;
      push_config(0);
    endfunction

    // ------------------------------------------------------------------------
    // Ownership
    // ------------------------------------------------------------------------

    function void push_config(longint cycle);
      config_t entry;
      entry.epoch     = epoch;
      entry.pointer   = pointer;
      entry.handover  = handover;
      entry.live_from = cycle;
      entry.live_to   = 64'h7FFF_FFFF_FFFF_FFFF;
      configs.push_back(entry);
      while (configs.size() > 256)
        void'(configs.pop_front());
    endfunction

    // A register write that changes ownership is open from its request to
    // its acknowledge, so the old state stays live until the acknowledge.
    function void register_write_started(logic [15:0] address, logic [31:0] data, longint cycle);
      case (address)
        REG_EPOCH:    epoch    = data[0];
        REG_POINTER:  pointer  = int'(data[12:0]);
        REG_HANDOVER: handover = int'(data[12:0]);
        default:      return;
      endcase
      if (pointer == BUCKETS && handover == BUCKETS) begin
        epoch    = ~epoch;
        pointer  = 0;
        handover = 0;
      end
      push_config(cycle);
      write_open = 1;
    endfunction

    function void register_write_finished(longint cycle);
      if (write_open && configs.size() >= 2)
        configs[configs.size() - 2].live_to = cycle;
      write_open = 0;
    endfunction

    function void core_reset(longint cycle);
      epoch    = 0;
      pointer  = 0;
      handover = 0;
      foreach (configs[i])
        if (configs[i].live_to > cycle)
          configs[i].live_to = cycle;
      push_config(cycle);
      write_open = 0;
    endfunction

    function void set_owner(bit table_index, int bucket, int owner);
      owner_table[{table_index, bucket[11:0]}] = owner;
    endfunction

    function int table_owner(bit table_index, int bucket);
      int key;
      key = {table_index, bucket[11:0]};
      if (!owner_table.exists(key))
        return -1;
      return owner_table[key];
    endfunction

    function int owner_under(config_t state, int bucket);
      if (bucket < state.pointer)
        return table_owner(~state.epoch, bucket);
      return table_owner(state.epoch, bucket);
    endfunction

    function int owner_now(int bucket);
      return owner_under(configs[configs.size() - 1], bucket);
    endfunction

    function bit held_under(config_t state, int bucket);
      return bucket >= state.handover && bucket < state.pointer;
    endfunction

    // Owners under which a lookup live from first to last can resolve
    function bit owner_allowed(int bucket, int owner, longint first, longint last, output string seen);
      bit found;
      bit any;
      found = 0;
      any   = 0;
      seen  = "";
      foreach (configs[i]) begin
        if (configs[i].live_from <= last && configs[i].live_to >= first && !held_under(configs[i], bucket)) begin
          any  = 1;
          seen = {seen, $sformatf(" %0d", owner_under(configs[i], bucket))};
          if (owner_under(configs[i], bucket) == owner)
            found = 1;
        end
      end
      if (!any)
        seen = " none";
      return found;
    endfunction

    // ------------------------------------------------------------------------
    // Map contents
    // ------------------------------------------------------------------------

    function logic [31:0] initial_word(logic [35:0] segment, logic [3:0] entry);
      logic [39:0] key;
      key = {segment, entry};
      if (base_word.exists(key))
        return base_word[key];
      return ecc_encode(initial_ppa(segment, entry));
    endfunction

    function void set_initial_word(logic [35:0] segment, logic [3:0] entry, logic [31:0] word);
      base_word[{segment, entry}] = word;
    endfunction

    function void record_update(logic [35:0] segment, logic [3:0] entry, logic [25:0] ppa, longint cycle);
      entry_version_t version;
      version.cycle = cycle;
      version.word  = ecc_encode(ppa);
      history[{segment, entry}].push_back(version);
    endfunction

    function logic [31:0] latest_word(logic [35:0] segment, logic [3:0] entry);
      logic [39:0] key;
      key = {segment, entry};
      if (history.exists(key) && history[key].size() > 0)
        return history[key][history[key].size() - 1].word;
      return initial_word(segment, entry);
    endfunction

    // Updates 16 or more cycles old must be seen, newer ones may be.
    function bit lookup_value_allowed(logic [35:0] segment, logic [3:0] entry, longint accepted, longint now,
                                      logic [1:0] status, logic [25:0] ppa);
      logic [39:0] key;
      logic [31:0] word;
      logic [1:0]  expected_status;
      logic [25:0] expected_ppa;
      entry_version_t versions[$];
      key  = {segment, entry};
      word = initial_word(segment, entry);
      if (history.exists(key))
        versions = history[key];
      foreach (versions[i])
        if (versions[i].cycle <= accepted - VISIBLE_AFTER)
          word = versions[i].word;
      ecc_decode(word, expected_status, expected_ppa);
      if (expected_status == status && expected_ppa == ppa)
        return 1;
      foreach (versions[i])
          if (versions[i].cycle > accepted - VISIBLE_AFTER && versions[i].cycle <= now) begin
            ecc_decode(versions[i].word, expected_status, expected_ppa);
            if (expected_status == status && expected_ppa == ppa)
              return 1;
          end
      return 0;
    endfunction

    // A written-back entry holds some value that the entry has had.
    function bit written_word_allowed(logic [35:0] segment, logic [3:0] entry, logic [31:0] word, longint now);
      logic [39:0] key;
      entry_version_t versions[$];
      key = {segment, entry};
      if (word == initial_word(segment, entry))
        return 1;
      if (history.exists(key))
        versions = history[key];
      foreach (versions[i])
        if (versions[i].word == word && versions[i].cycle <= now)
          return 1;
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // Lookups and requests
    // ------------------------------------------------------------------------

    function void lookup_accepted(logic [63:0] data, longint cycle);
      lookup_t entry;
      entry.opcode   = data[63:56];
      entry.tag      = data[55:40];
      entry.lba      = data[39:0];
      entry.accepted = cycle;
      entry.serial   = serial++;
      pending[entry.lba[39:4]].push_back(entry);
      outstanding++;
    endfunction

    function bit has_pending(logic [35:0] segment);
      return pending.exists(segment) && pending[segment].size() > 0;
    endfunction

    function longint first_pending_cycle(logic [35:0] segment);
      if (!has_pending(segment))
        return -1;
      return pending[segment][0].accepted;
    endfunction

    // Checks one request and returns its hit latency in cycles
    function longint request_seen(logic [95:0] data, longint first_valid, longint cycle);
      logic [35:0] segment;
      lookup_t     head;
      lookup_t     queue[$];
      int          bucket;
      string       seen;
      segment = data[67:32];
      if (!has_pending(segment)) begin
        fail($sformatf("request without a lookup: lba %h tag %h", data[67:28], data[83:68]));
        return -1;
      end
      queue = pending[segment];
      head  = queue[0];
      if (head.lba != data[67:28] || head.tag != data[83:68] || head.opcode != data[91:84]) begin
        fail($sformatf("request out of order or altered: got lba %h tag %h opcode %h, expected lba %h tag %h opcode %h",
                       data[67:28], data[83:68], data[91:84], head.lba, head.tag, head.opcode));
        foreach (queue[i])
          if (queue[i].tag == data[83:68] && queue[i].lba == data[67:28]) begin
            pending[segment].delete(i);
            outstanding--;
            break;
          end
        return -1;
      end
      void'(pending[segment].pop_front());
      outstanding--;
      answered++;
      if (!first_answer_cycle.exists(segment)) begin
        first_answer_cycle[segment] = cycle;
        first_answer_dest[segment]  = int'(data[95:92]);
      end
      bucket = bucket_of(segment);
      if (!owner_allowed(bucket, int'(data[95:92]), head.accepted, cycle, seen))
        fail($sformatf("request dest %0d for lba %h (bucket %0d) accepted at cycle %0d, allowed%s", data[95:92],
                       head.lba, bucket, head.accepted, seen));
      if (data[27:26] == 2'd3)
        fail($sformatf("request status 3 for lba %h", head.lba));
      if (!lookup_value_allowed(segment, head.lba[3:0], head.accepted, cycle, data[27:26], data[25:0]))
        fail($sformatf("request lba %h tag %h: status %0d ppa %h, expected status/ppa of %h",
                       head.lba, head.tag, data[27:26], data[25:0], latest_word(segment, head.lba[3:0])));
      return first_valid - head.accepted;
    endfunction

    // Lookups taken before a core reset are lost
    function void drop_outstanding();
      pending.delete();
      outstanding = 0;
    endfunction

  endclass

  l2p_ref_model model;

endpackage
