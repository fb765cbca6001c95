// ============================================================================
// l2p_fabric_model.sv : fabric and sixteen flash controllers
// ============================================================================

`timescale 1ns / 1ps

package l2p_fabric_pkg;

  import l2p_ref_pkg::*;

  typedef struct {
    logic [143:0] beat;
    longint       ready_cycle;
    bit           is_update;
    logic [35:0]  segment;
    logic [3:0]   entry;
    logic [25:0]  ppa;
  } outbound_t;

  typedef struct {
    logic [35:0]  segment;
    logic [3:0]   entry;
    logic [25:0]  ppa;
  } kept_t;

  typedef struct {
    bit           seq;
    int           beats_left;
    logic [35:0]  segment;
  } fetch_t;

  class l2p_fabric_model;

    // ------------------------------------------------------------------------
    // Controllers
    // ------------------------------------------------------------------------

    outbound_t    outbound[CONTROLLERS][$];
    logic [31:0]  map_word[CONTROLLERS][logic [39:0]];
    longint       map_written[CONTROLLERS][logic [39:0]];
    kept_t        kept[CONTROLLERS][$];
    int           sent[CONTROLLERS][logic [65:0]];

    // Bucket holders and the controllers allowed to see each message
    int           holder[int];
    int           fetch_target[int];
    int           writeback_owner[int];
    int           writeback_also[int];
    longint       pointer_written[int];
    bit           updates_stopped[int];
    kept_t        early_returns[int][$];

    // Block side state
    fetch_t       fetches[int][$];
    bit           fetched[logic [35:0]];
    int           sync_index;
    int           echoes_delivered;
    bit           sync_seen[CONTROLLERS];
    bit           echo_seen[CONTROLLERS];
    int           writeback_expect;
    int           writeback_target;
    logic [35:0]  writeback_segment;
    logic [127:0] writeback_rows[4];

    // Map-in driver
    bit           mi_valid;
    logic [143:0] mi_data;
    int           mi_source;
    int           mi_next;
    bit           mo_ready;

    // Settings
    int           latency_min;
    int           latency_max;
    int           mo_ready_percent;
    int           mi_gap_percent;
    bit           mi_hold;
    bit           mo_hold;
    bit           spurious_fills;
    int           echo_held;
    int           sync_hold_at;

    // Counts
    longint       updates_delivered;
    longint       fills_delivered;
    longint       fetches_seen;
    longint       writebacks_seen;
    longint       write_throughs_seen;
    longint       beats_out;
    longint       stale_echoes;
    longint       writeback_cycle[logic [35:0]];
    longint       writebacks_of[logic [35:0]];
    longint       fetch_cycle[logic [35:0]];
    longint       write_through_cycle[logic [65:0]];
    longint       sync_cycle[CONTROLLERS];

    function new();
      sync_index        = CONTROLLERS;
      echoes_delivered  = 0;
      writeback_expect  = 0;
      mi_valid          = 0;
      mi_data           = '0;
      mi_source         = 0;
      mi_next           = 0;
      mo_ready          = 1;
      latency_min       = 20;
      latency_max       = 40;
      mo_ready_percent  = 100;
      mi_gap_percent    = 0;
      mi_hold           = 0;
      mo_hold           = 0;
      spurious_fills    = 0;
      echo_held         = -1;
      sync_hold_at      = -1;
      updates_delivered = 0;
      fills_delivered   = 0;
      fetches_seen      = 0;
      writebacks_seen   = 0;
      write_throughs_seen = 0;
      beats_out         = 0;
      stale_echoes      = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Ownership as the firmware moves it
    // ------------------------------------------------------------------------

    function void set_holder(int bucket, int controller);
      holder[bucket]          = controller;
      fetch_target[bucket]    = controller;
      writeback_owner[bucket] = controller;
      writeback_also[bucket]  = -1;
      updates_stopped[bucket] = 0;
    endfunction

    function void stop_updates(int bucket);
      updates_stopped[bucket] = 1;
    endfunction

    // Until busy clears, a write-back may go to either owner.
    function void pointer_write(int bucket, int new_owner, longint cycle);
      pointer_written[bucket] = cycle;
      writeback_also[bucket]  = new_owner;
      early_returns[bucket].delete();
    endfunction

    function void busy_cleared(int bucket);
      if (writeback_also.exists(bucket) && writeback_also[bucket] >= 0)
        writeback_owner[bucket] = writeback_also[bucket];
      writeback_also[bucket] = -1;
    endfunction

    function int updates_queued(int bucket);
      int count;
      count = 0;
      for (int c = 0; c < CONTROLLERS; c++)
        foreach (outbound[c][i])
          if (outbound[c][i].is_update && bucket_of(outbound[c][i].segment) == bucket)
            count++;
      return count;
    endfunction

    // The map moves with the old owner's kept updates applied, except the
    // segments that the new owner already holds by write-back. Kept updates
    // that those write-backs returned are retired on arrival.
    function void move_bucket(int bucket, int new_owner, longint cycle);
      int          old_owner;
      logic [39:0] key;
      kept_t       moved[$];
      old_owner = holder[bucket];
      if (map_word[old_owner].first(key))
        do begin
          if (bucket_of(key[39:4]) == bucket && !written_back_since(new_owner, key, pointer_written[bucket]))
            write_word(new_owner, key[39:4], key[3:0], map_word[old_owner][key], cycle);
        end while (map_word[old_owner].next(key));
      for (int i = 0; i < kept[old_owner].size(); i++)
        if (bucket_of(kept[old_owner][i].segment) == bucket)
          moved.push_back(kept[old_owner][i]);
      for (int i = kept[old_owner].size() - 1; i >= 0; i--)
        if (bucket_of(kept[old_owner][i].segment) == bucket)
          kept[old_owner].delete(i);
      foreach (moved[i]) begin
        key = {moved[i].segment, moved[i].entry};
        if (!written_back_since(new_owner, key, pointer_written[bucket]))
          write_word(new_owner, moved[i].segment, moved[i].entry, ecc_encode(moved[i].ppa), cycle);
        kept[new_owner].push_back(moved[i]);
      end
      foreach (early_returns[bucket][i])
        release_kept(new_owner, early_returns[bucket][i].segment, early_returns[bucket][i].entry,
                     early_returns[bucket][i].ppa);
      early_returns[bucket].delete();
      holder[bucket]          = new_owner;
      writeback_owner[bucket] = new_owner;
      writeback_also[bucket]  = -1;
      fetch_target[bucket]    = -1;
    endfunction

    function bit written_back_since(int controller, logic [39:0] key, longint since);
      return map_written[controller].exists(key) && map_written[controller][key] > since;
    endfunction

    // Lookups of the bucket may now fetch from the new owner.
    function void handover_write(int bucket);
      fetch_target[bucket]    = holder[bucket];
      updates_stopped[bucket] = 0;
    endfunction

    function int holder_of(logic [35:0] segment);
      int bucket;
      bucket = bucket_of(segment);
      if (!holder.exists(bucket))
        return -1;
      return holder[bucket];
    endfunction

    // ------------------------------------------------------------------------
    // Controller maps
    // ------------------------------------------------------------------------

    function logic [31:0] read_word(int controller, logic [35:0] segment, logic [3:0] entry);
      logic [39:0] key;
      key = {segment, entry};
      if (map_word[controller].exists(key))
        return map_word[controller][key];
      if (holder_of(segment) == controller)
        return model.initial_word(segment, entry);
      return ~model.initial_word(segment, entry);
    endfunction

    function void write_word(int controller, logic [35:0] segment, logic [3:0] entry, logic [31:0] word,
                             longint cycle);
      map_word[controller][{segment, entry}]    = word;
      map_written[controller][{segment, entry}] = cycle;
    endfunction

    // A returned update also retires every older kept update of its entry,
    // because the later one wins.
    function void release_kept(int controller, logic [35:0] segment, logic [3:0] entry, logic [25:0] ppa);
      int last;
      last = -1;
      for (int i = 0; i < kept[controller].size(); i++)
        if (kept[controller][i].segment == segment && kept[controller][i].entry == entry &&
            kept[controller][i].ppa == ppa)
          last = i;
      if (last < 0)
        return;
      for (int i = last; i >= 0; i--)
        if (kept[controller][i].segment == segment && kept[controller][i].entry == entry)
          kept[controller].delete(i);
    endfunction

    function int kept_total();
      int total;
      total = 0;
      for (int c = 0; c < CONTROLLERS; c++)
        total += kept[c].size();
      return total;
    endfunction

    function int queued_total();
      int total;
      total = mi_valid;
      for (int c = 0; c < CONTROLLERS; c++)
        total += outbound[c].size();
      return total;
    endfunction

    // A controller sends in the order in which it makes its beats, and
    // nothing made after a sync passes its echo.
    function void enqueue_ordered(int controller, outbound_t item);
      int place;
      place = outbound[controller].size();
      while (place > 0 && outbound[controller][place - 1].ready_cycle > item.ready_cycle &&
             outbound[controller][place - 1].beat[143:140] != BEAT_SYNC_ECHO)
        place--;
      if (place == 0 && outbound[controller].size() > 0 && mi_valid && mi_source == controller)
        place = 1;
      outbound[controller].insert(place, item);
    endfunction

    function void enqueue(int controller, logic [143:0] beat, longint ready_cycle);
      outbound_t item;
      item.beat        = beat;
      item.ready_cycle = ready_cycle;
      item.is_update   = 0;
      item.segment     = '0;
      item.entry       = '0;
      item.ppa         = '0;
      enqueue_ordered(controller, item);
    endfunction

    // ------------------------------------------------------------------------
    // Updates sent by the owner
    // ------------------------------------------------------------------------

    function void send_update(logic [35:0] segment, logic [3:0] entry, logic [25:0] ppa, longint cycle);
      outbound_t item;
      int        controller;
      controller = holder_of(segment);
      if (controller < 0 || updates_stopped[bucket_of(segment)]) begin
        fail($sformatf("bench: update for segment %h of a bucket with no sending owner", segment));
        return;
      end
      item.beat                = '0;
      item.beat[143:140]       = BEAT_UPDATE;
      item.beat[139:136]       = controller[3:0];
      item.beat[35:0]          = segment;
      item.beat[39:36]         = entry;
      item.beat[65:40]         = ppa;
      item.ready_cycle         = cycle;
      item.is_update           = 1;
      item.segment             = segment;
      item.entry               = entry;
      item.ppa                 = ppa;
      enqueue_ordered(controller, item);
    endfunction

    // A held echo and every beat behind it leave from now on.
    function void release_echo(longint cycle);
      if (echo_held >= 0)
        foreach (outbound[echo_held][i])
          if (outbound[echo_held][i].ready_cycle > cycle)
            outbound[echo_held][i].ready_cycle = cycle;
      echo_held = -1;
    endfunction

    // ------------------------------------------------------------------------
    // Core reset seen by the fabric
    // ------------------------------------------------------------------------

    function void core_reset();
      foreach (sync_seen[c]) begin
        sync_seen[c] = 0;
        echo_seen[c] = 0;
      end
      sync_index       = 0;
      echoes_delivered = 0;
      writeback_expect = 0;
      fetches.delete();
    endfunction

    // ------------------------------------------------------------------------
    // Map-in beat taken by the block
    // ------------------------------------------------------------------------

    function void map_in_taken(longint cycle);
      outbound_t item;
      int        key;
      item = outbound[mi_source].pop_front();
      case (item.beat[143:140])
        BEAT_UPDATE: begin
          kept_t keep;
          model.record_update(item.segment, item.entry, item.ppa, cycle);
          keep.segment = item.segment;
          keep.entry   = item.entry;
          keep.ppa     = item.ppa;
          kept[mi_source].push_back(keep);
          sent[mi_source][{item.segment, item.entry, item.ppa}]++;
          updates_delivered++;
        end
        BEAT_FILL: begin
          fills_delivered++;
          if ($test$plusargs("trace_fabric"))
            $display("cycle %0d fill from %0d slice %0d slot %0d seq %0d row %0d", cycle, item.beat[139:136],
                     item.beat[135:134], item.beat[133:131], item.beat[130], item.beat[129:128]);
          key = int'(item.beat[135:131]);
          if (fetches.exists(key)) begin
            fetch_t list[$];
            list = fetches[key];
            foreach (list[i])
              if (list[i].seq == item.beat[130] && list[i].beats_left > 0) begin
                list[i].beats_left--;
                if (list[i].beats_left == 0)
                  list.delete(i);
                break;
              end
            fetches[key] = list;
          end
        end
        // an echo counts once its controller has had this reset's SYNC
        BEAT_SYNC_ECHO:
          if (!sync_seen[mi_source]) begin
            stale_echoes++;
          end else if (!echo_seen[mi_source]) begin
            echo_seen[mi_source] = 1;
            echoes_delivered++;
          end
        default: ;
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Map-out beat sent by the block
    // ------------------------------------------------------------------------

    function void map_out_beat(logic [143:0] beat, longint cycle);
      logic [3:0]   kind;
      logic [3:0]   target;
      logic [1:0]   slice;
      logic [2:0]   slot;
      logic         seq;
      logic [1:0]   row;
      logic [127:0] payload;
      kind    = beat[143:140];
      target  = beat[139:136];
      slice   = beat[135:134];
      slot    = beat[133:131];
      seq     = beat[130];
      row     = beat[129:128];
      payload = beat[127:0];
      beats_out++;

      // write-back data beats
      if (writeback_expect > 0) begin
        if (kind != BEAT_WB_DATA || target != writeback_target[3:0] || row != 2'(4 - writeback_expect) ||
            beat[135:130] != 0) begin
          fail($sformatf("map-out beat %h inside a write-back, expected WB_DATA row %0d to %0d",
                         beat[143:128], 4 - writeback_expect, writeback_target));
          writeback_expect = 0;
          return;
        end
        writeback_rows[4 - writeback_expect] = payload;
        writeback_expect--;
        if (writeback_expect == 0)
          writeback_done(cycle);
        return;
      end

      // sync beats after a core reset
      if (sync_index < CONTROLLERS) begin
        if (kind != BEAT_SYNC || target != sync_index[3:0] || beat[135:128] != 0)
          fail($sformatf("map-out beat %h after reset, expected SYNC to %0d", beat[143:128], sync_index));
        else
          controller_sync(int'(target), cycle);
        sync_index++;
        return;
      end

      case (kind)
        BEAT_FETCH:         fetch_seen(beat, cycle);
        BEAT_WB_ADDR: begin
          int bucket;
          writebacks_seen++;
          writebacks_of[payload[35:0]]++;
          writeback_segment = payload[35:0];
          writeback_target  = int'(target);
          writeback_expect  = 4;
          bucket            = bucket_of(payload[35:0]);
          if (beat[135:128] != 0)
            fail($sformatf("WB_ADDR header %h has unused fields set", beat[143:128]));
          if (!fetched.exists(payload[35:0]))
            fail($sformatf("write-back of segment %h that was never fetched", payload[35:0]));
          if (!writeback_owner.exists(bucket) ||
              (int'(target) != writeback_owner[bucket] && int'(target) != writeback_also[bucket]))
            fail($sformatf("write-back of segment %h (bucket %0d) to controller %0d, expected %0d",
                           payload[35:0], bucket, target, writeback_owner.exists(bucket) ? writeback_owner[bucket] : -1));
        end
        BEAT_WRITE_THROUGH: write_through_seen(beat, cycle);
        BEAT_WB_DATA:       fail($sformatf("WB_DATA beat %h without WB_ADDR", beat[143:128]));
        BEAT_SYNC:          fail($sformatf("SYNC to %0d outside a reset", target));
        default:            fail($sformatf("map-out beat of type %h", kind));
      endcase
    endfunction

    function void fetch_seen(logic [143:0] beat, longint cycle);
      logic [35:0] segment;
      int          target;
      int          bucket;
      int          key;
      int          latency;
      string       seen;
      fetch_t      list[$];
      fetch_t      outstanding;
      segment = beat[35:0];
      target  = int'(beat[139:136]);
      bucket  = bucket_of(segment);
      key     = int'(beat[135:131]);
      fetches_seen++;
      if ($test$plusargs("trace_fabric"))
        $display("cycle %0d fetch of %h to %0d slice %0d slot %0d seq %0d", cycle, segment, target, beat[135:134],
                 beat[133:131], beat[130]);
      if (beat[129:128] != 0)
        fail($sformatf("FETCH header %h has its beat field set", beat[143:128]));
      if (int'(beat[135:134]) != slice_of(segment))
        fail($sformatf("FETCH of segment %h names slice %0d, expected %0d", segment, beat[135:134], slice_of(segment)));
      if (!model.has_pending(segment))
        fail($sformatf("FETCH of segment %h with no lookup outstanding", segment));
      else if (!model.owner_allowed(bucket, target, model.first_pending_cycle(segment), cycle, seen))
        fail($sformatf("FETCH of segment %h (bucket %0d) to %0d, allowed%s", segment, bucket, target, seen));
      if (!fetch_target.exists(bucket) || fetch_target[bucket] != target)
        fail($sformatf("FETCH of segment %h (bucket %0d) from controller %0d, which may not serve it now",
                       segment, bucket, target));
      if (fetches.exists(key))
        list = fetches[key];
      foreach (list[i])
        if (list[i].seq == beat[130] && list[i].beats_left > 0)
          fail($sformatf("FETCH reuses slice %0d slot %0d seq %0d while a fill for it is outstanding",
                         beat[135:134], beat[133:131], beat[130]));
      outstanding.seq        = beat[130];
      outstanding.beats_left = 4;
      outstanding.segment    = segment;
      fetches[key].push_back(outstanding);
      fetched[segment]        = 1;
      fetch_cycle[segment]    = cycle;

      // four FILL beats after the controller's latency
      latency = latency_min + int'(random_below(latency_max - latency_min + 1));
      if (spurious_fills)
        send_fill(target, segment, beat[135:131], ~beat[130], 1, cycle + latency);
      send_fill(target, segment, beat[135:131], beat[130], 0, cycle + latency);
      if (spurious_fills)
        send_fill(target, segment, beat[135:131], beat[130], 1, cycle + latency);
    endfunction

    // Spurious fills carry inverted words, so a beat that is taken shows.
    function void send_fill(int target, logic [35:0] segment, logic [4:0] slice_slot, logic seq, bit spurious,
                            longint ready_cycle);
      logic [143:0] fill;
      for (int row = 0; row < 4; row++) begin
        fill          = '0;
        fill[143:140] = BEAT_FILL;
        fill[139:136] = target[3:0];
        fill[135:131] = slice_slot;
        fill[130]     = seq;
        fill[129:128] = row[1:0];
        for (int k = 0; k < 4; k++)
          fill[32*k +: 32] = spurious ? ~read_word(target, segment, 4'(4 * row + k))
                                      : read_word(target, segment, 4'(4 * row + k));
        enqueue(target, fill, ready_cycle);
      end
    endfunction

    function void writeback_done(longint cycle);
      logic [31:0] word;
      kept_t       returned;
      int          bucket;
      bucket = bucket_of(writeback_segment);
      writeback_cycle[writeback_segment] = cycle;
      for (int entry = 0; entry < 16; entry++) begin
        word = writeback_rows[entry / 4][32 * (entry % 4) +: 32];
        if (!model.written_word_allowed(writeback_segment, 4'(entry), word, cycle))
          fail($sformatf("write-back of segment %h entry %0d carries %h, which it never held (now %h)",
                         writeback_segment, entry, word, model.latest_word(writeback_segment, 4'(entry))));
        write_word(writeback_target, writeback_segment, 4'(entry), word, cycle);
        release_kept(writeback_target, writeback_segment, 4'(entry), word[25:0]);
        if (holder.exists(bucket) && holder[bucket] != writeback_target) begin
          returned.segment = writeback_segment;
          returned.entry   = 4'(entry);
          returned.ppa     = word[25:0];
          early_returns[bucket].push_back(returned);
        end
      end
    endfunction

    function void write_through_seen(logic [143:0] beat, longint cycle);
      logic [35:0] segment;
      logic [3:0]  entry;
      logic [25:0] ppa;
      int          target;
      segment = beat[35:0];
      entry   = beat[39:36];
      ppa     = beat[65:40];
      target  = int'(beat[139:136]);
      write_throughs_seen++;
      if (beat[135:128] != 0)
        fail($sformatf("WRITE_THROUGH header %h has unused fields set", beat[143:128]));
      if (!sent[target].exists({segment, entry, ppa}) || sent[target][{segment, entry, ppa}] == 0) begin
        fail($sformatf("WRITE_THROUGH to %0d of segment %h entry %0d ppa %h that it did not send",
                       target, segment, entry, ppa));
        return;
      end
      sent[target][{segment, entry, ppa}]--;
      write_through_cycle[{segment, entry, ppa}] = cycle;
      write_word(target, segment, entry, ecc_encode(ppa), cycle);
      release_kept(target, segment, entry, ppa);
    endfunction

    // A controller applies its kept updates before any later FETCH.
    function void controller_sync(int controller, longint cycle);
      logic [143:0] echo;
      sync_seen[controller]  = 1;
      sync_cycle[controller] = cycle;
      for (int i = 0; i < kept[controller].size(); i++)
        write_word(controller, kept[controller][i].segment, kept[controller][i].entry,
                   ecc_encode(kept[controller][i].ppa), cycle);
      kept[controller].delete();
      // the echo follows every fill already owed, so no old fill passes it
      echo          = '0;
      echo[143:140] = BEAT_SYNC_ECHO;
      echo[139:136] = controller[3:0];
      if (controller == echo_held)
        enqueue(controller, echo, 64'h7FFF_FFFF_FFFF_FFFF);
      else if (outbound[controller].size() > 0 &&
               outbound[controller][outbound[controller].size() - 1].ready_cycle > cycle + latency_min)
        enqueue(controller, echo, outbound[controller][outbound[controller].size() - 1].ready_cycle);
      else
        enqueue(controller, echo, cycle + latency_min);
    endfunction

    // ------------------------------------------------------------------------
    // One clock edge
    // ------------------------------------------------------------------------

    function void clock_edge(longint cycle, bit mi_ready, bit mo_valid, logic [143:0] mo_data);
      int candidate;

      if (mi_valid && mi_ready) begin
        map_in_taken(cycle);
        mi_valid = 0;
      end

      if (mo_valid && mo_ready)
        map_out_beat(mo_data, cycle);

      // next map-in beat, held until taken
      if (!mi_valid && !mi_hold && !random_chance(mi_gap_percent)) begin
        for (int i = 0; i < CONTROLLERS; i++) begin
          candidate = (mi_next + i) % CONTROLLERS;
          if (outbound[candidate].size() > 0 && outbound[candidate][0].ready_cycle <= cycle) begin
            mi_valid  = 1;
            mi_data   = outbound[candidate][0].beat;
            mi_source = candidate;
            mi_next   = (candidate + 1 + int'(random_below(3))) % CONTROLLERS;
            break;
          end
        end
      end

      mo_ready = !mo_hold && sync_index != sync_hold_at && random_chance(mo_ready_percent);
    endfunction

    // ------------------------------------------------------------------------
    // Final audit: every owner's map against the reference
    // ------------------------------------------------------------------------

    function int audit();
      logic [39:0] key;
      int          controller;
      int          mismatches;
      bit          keys[logic [39:0]];
      mismatches = 0;
      if (model.history.first(key))
        do keys[key] = 1; while (model.history.next(key));
      if (model.base_word.first(key))
        do keys[key] = 1; while (model.base_word.next(key));
      if (keys.first(key))
        do begin
          controller = holder_of(key[39:4]);
          if (controller < 0)
            fail($sformatf("audit: segment %h has no holder", key[39:4]));
          else if (read_word(controller, key[39:4], key[3:0]) != model.latest_word(key[39:4], key[3:0])) begin
            mismatches++;
            fail($sformatf("audit: controller %0d holds %h for segment %h entry %0d, expected %h", controller,
                           read_word(controller, key[39:4], key[3:0]), key[39:4], key[3:0],
                           model.latest_word(key[39:4], key[3:0])));
          end
        end while (keys.next(key));
      if (kept_total() != 0)
        fail($sformatf("audit: %0d updates still kept by controllers, never returned", kept_total()));
      return mismatches;
    endfunction

  endclass

endpackage
