// Fragment merging unit reference model

`timescale 1ns/1ps

package fmu_ref_pkg;

  localparam int GROUP_LANES = 4;
  localparam int BEAT_RECORDS = 4;
  localparam int POSITIONS = 512;
  localparam int RING_SLOTS = 256;
  localparam bit [15:0] FULL_COVERAGE = 16'hFFFF;

  typedef enum int {
    SLOT_OPEN,
    CLOSE_MERGE,
    CLOSE_FULL,
    CLOSE_SPLIT,
    CLOSE_PRIMITIVE,
    CLOSE_TILE_END,
    CLOSE_FLUSH
  } close_reason_e;

  typedef struct {
    bit        valid;
    bit        tile_end;
    bit        tile;
    bit [3:0]  qx;
    bit [3:0]  qy;
    bit [15:0] coverage;
    bit [23:0] zmin;
    bit [23:0] zmax;
    bit [23:0] prim;
    bit [60:0] key;
  } quad_t;

  typedef struct {
    bit        valid;
    bit        merged;
    bit        tile;
    bit [3:0]  qx;
    bit [3:0]  qy;
    bit [15:0] coverage;
    bit [15:0] second;
    bit [23:0] prim;
    bit [60:0] key;
  } record_t;

  typedef struct {
    bit [8:0]      position;
    bit [23:0]     prim;
    bit [60:0]     key;
    bit [15:0]     first;
    bit [15:0]     coverage;
    bit [15:0]     second;
    bit            merged;
    bit            open;
    close_reason_e reason;
    int            quad;
    int            closer;
    int            closer_run;
  } slot_t;

  // Random numbers for stimulus
  class fmu_random;
    bit [31:0] state;

    function new(int seed);
      state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 32'h1234);
      if (state == 0)
        state = 32'h1;
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function bit [60:0] key();
      bit [31:0] high;
      high = next();
      return {high[28:0], next()};
    endfunction
  endclass

  // Field packing, kept in a class so that the simulator compiles each once
  class fmu_fields;
  // Pack and unpack lanes
    static function bit [159:0] pack_lane(quad_t q);
      bit [159:0] bits;
      bits = '0;
      bits[0] = q.valid;
      bits[1] = q.tile_end;
      bits[2] = q.tile;
      bits[6:3] = q.qx;
      bits[10:7] = q.qy;
      bits[26:11] = q.coverage;
      bits[50:27] = q.zmin;
      bits[74:51] = q.zmax;
      bits[98:75] = q.prim;
      bits[159:99] = q.key;
      return bits;
    endfunction

    static function quad_t unpack_lane(bit [159:0] bits);
      quad_t q;
      q.valid = bits[0];
      q.tile_end = bits[1];
      q.tile = bits[2];
      q.qx = bits[6:3];
      q.qy = bits[10:7];
      q.coverage = bits[26:11];
      q.zmin = bits[50:27];
      q.zmax = bits[74:51];
      q.prim = bits[98:75];
      q.key = bits[159:99];
      return q;
    endfunction

    // Pack and unpack records
    static function bit [127:0] pack_record(record_t r);
      bit [127:0] bits;
      bits = '0;
      bits[0] = r.valid;
      bits[1] = r.merged;
      bits[2] = r.tile;
      bits[6:3] = r.qx;
      bits[10:7] = r.qy;
      bits[26:11] = r.coverage;
      bits[42:27] = r.second;
      bits[66:43] = r.prim;
      bits[127:67] = r.key;
      return bits;
    endfunction

    static function record_t unpack_record(bit [127:0] bits);
      record_t r;
      r.valid = bits[0];
      r.merged = bits[1];
      r.tile = bits[2];
      r.qx = bits[6:3];
      r.qy = bits[10:7];
      r.coverage = bits[26:11];
      r.second = bits[42:27];
      r.prim = bits[66:43];
      r.key = bits[127:67];
      return r;
    endfunction

    static function string record_text(bit [127:0] bits);
      record_t r;
      r = unpack_record(bits);
      return $sformatf("valid %0d merged %0d tile %0d q(%0d,%0d) coverage %04h second %04h prim %06h key %016h",
                       r.valid, r.merged, r.tile, r.qx, r.qy, r.coverage, r.second, r.prim, r.key);
    endfunction

    static function string quad_text(quad_t q);
      return $sformatf("tile %0d q(%0d,%0d) coverage %04h z %06h..%06h prim %06h key %016h",
                       q.tile, q.qx, q.qy, q.coverage, q.zmin, q.zmax, q.prim, q.key);
    endfunction


    static function quad_t quad(bit tile, int qx, int qy, bit [15:0] coverage,
                                bit [23:0] zmin, bit [23:0] zmax, bit [23:0] prim, bit [60:0] key);
      quad_t q;
      q.valid = 1;
      q.tile_end = 0;
      q.tile = tile;
      q.qx = qx[3:0];
      q.qy = qy[3:0];
      q.coverage = coverage;
      q.zmin = zmin;
      q.zmax = zmax;
      q.prim = prim;
      q.key = key;
      return q;
    endfunction

    // Lane without a quad, other fields random
    static function quad_t junk_lane(fmu_random random);
      quad_t q;
      bit [159:0] bits;
      for (int w = 0; w < 5; w++)
        bits[32 * w +: 32] = random.next();
      q = unpack_lane(bits);
      q.valid = 0;
      q.tile_end = 0;
      return q;
    endfunction
  endclass

  function automatic bit [159:0] pack_lane(quad_t q);
    return fmu_fields::pack_lane(q);
  endfunction

  function automatic quad_t unpack_lane(bit [159:0] bits);
    return fmu_fields::unpack_lane(bits);
  endfunction

  function automatic bit [127:0] pack_record(record_t r);
    return fmu_fields::pack_record(r);
  endfunction

  function automatic record_t unpack_record(bit [127:0] bits);
    return fmu_fields::unpack_record(bits);
  endfunction

  function automatic string record_text(bit [127:0] bits);
    return fmu_fields::record_text(bits);
  endfunction

  function automatic string quad_text(quad_t q);
    return fmu_fields::quad_text(q);
  endfunction

  function automatic bit [8:0] position_of(quad_t q);
    return {q.tile, q.qy, q.qx};
  endfunction

  // Compare primitive IDs modulo 2^24
  function automatic bit prim_at_least_two_past(bit [23:0] later, bit [23:0] earlier);
    bit [23:0] difference;
    difference = later - earlier;
    return !difference[23] && (difference >= 24'd2);
  endfunction

  // STATUS bit 27 (dispatch held) as a read sees it
  class fmu_held_model;
    bit earlier;
    bit latest;

    function new();
      earlier = 0;
      latest = 0;
    endfunction

    // Take one core cycle of the dispatch port. A cycle that ends on an edge
    // at which the block reset acts counts as not held.
    function void step(bit offered, bit ready, bit logic_reset);
      earlier = latest;
      latest = offered && !ready && !logic_reset;
    endfunction

    // Bit 27 of a read taken on the edge that ends the latest cycle
    function bit read_value();
      return earlier || latest;
    endfunction
  endclass

  class fmu_ref_model;

    slot_t     slots[$];
    int        open_list[$];
    bit        entry_valid[POSITIONS];
    int        entry_owner[POSITIONS];
    bit [15:0] entry_coverage[POSITIONS];
    bit [15:0] entry_zmin[POSITIONS];
    bit [15:0] entry_zmax[POSITIONS];
    int        closed_now[$];
    int        merges;
    int        splits;
    int        last_split_owner;
    int        current_run;
    int        splits_run;
    int        entry_run[POSITIONS];
    int        entry_owner_at_run[POSITIONS];

    function new();
      clear();
    endfunction

    function void clear();
      slots.delete();
      open_list.delete();
      closed_now.delete();
      for (int i = 0; i < POSITIONS; i++) begin
        entry_valid[i] = 0;
        entry_owner[i] = -1;
        entry_coverage[i] = '0;
        entry_run[i] = -1;
        entry_owner_at_run[i] = -1;
        entry_zmin[i] = '0;
        entry_zmax[i] = '0;
      end
      merges = 0;
      current_run = -1;
      splits_run = 0;
      splits = 0;
      last_split_owner = -1;
    endfunction

    function void close_slot(int id, close_reason_e reason, int index);
      if (!slots[id].open)
        return;
      slots[id].open = 0;
      slots[id].reason = reason;
      slots[id].closer = index;
      slots[id].closer_run = current_run;
      closed_now.push_back(id);
    endfunction

    function void prune_open_list();
      int kept[$];
      foreach (open_list[i])
        if (slots[open_list[i]].open)
          kept.push_back(open_list[i]);
      open_list = kept;
    endfunction

    // Keep the owner that a position had when the run reached the merge stage
    function void save_entry(int position, int run);
      if (entry_run[position] == run)
        return;
      entry_run[position] = run;
      entry_owner_at_run[position] = entry_valid[position] ? entry_owner[position] : -1;
    endfunction

    function int owner_at_run(int position, int run);
      if (entry_run[position] == run)
        return entry_owner_at_run[position];
      return entry_valid[position] ? entry_owner[position] : -1;
    endfunction

    function int open_count();
      prune_open_list();
      return open_list.size();
    endfunction

    // Owner slot that the quad merges into by the data rules, else -1
    function int merge_owner(quad_t q, bit merge_enable, bit [15:0] depth_tol);
      bit [8:0] position;
      int owner;
      position = position_of(q);
      if (!merge_enable || q.zmin > q.zmax)
        return -1;
      if (!entry_valid[position])
        return -1;
      owner = entry_owner[position];
      if (owner < 0 || !slots[owner].open)
        return -1;
      if (slots[owner].position != position)
        return -1;
      if (slots[owner].merged)
        return -1;
      if (slots[owner].prim != q.prim - 24'd1)
        return -1;
      if ((q.coverage & entry_coverage[position]) != 16'h0)
        return -1;
      if (slots[owner].key != q.key)
        return -1;
      if ({1'b0, q.zmin[23:8]} > {1'b0, entry_zmax[position]} + {1'b0, depth_tol})
        return -1;
      if ({1'b0, entry_zmin[position]} > {1'b0, q.zmax[23:8]} + {1'b0, depth_tol})
        return -1;
      return owner;
    endfunction

    // Apply one quad with coverage; returns the slot that holds it
    function int apply(quad_t q, int index, int run, int owner, bit merge);
      bit [8:0] position;
      int id;
      int previous;
      int run_owner;
      slot_t slot;
      position = position_of(q);
      last_split_owner = -1;
      current_run = run;

      // Close slots two primitives behind
      previous = entry_valid[position] ? entry_owner[position] : -1;
      foreach (open_list[i]) begin
        id = open_list[i];
        if (slots[id].open && prim_at_least_two_past(q.prim, slots[id].prim))
          close_slot(id, CLOSE_PRIMITIVE, index);
      end
      prune_open_list();

      // Count a split as the run found its owner
      run_owner = owner_at_run(position, run);
      if (!merge && run_owner >= 0 && (slots[run_owner].open || slots[run_owner].closer_run == run))
        splits_run++;
      save_entry(position, run);

      // Merge into the owner slot
      if (merge) begin
        slots[owner].coverage = slots[owner].coverage | q.coverage;
        slots[owner].second = q.coverage;
        slots[owner].merged = 1;
        close_slot(owner, CLOSE_MERGE, index);
        entry_coverage[position] = entry_coverage[position] | q.coverage;
        if (q.zmin[23:8] < entry_zmin[position])
          entry_zmin[position] = q.zmin[23:8];
        if (q.zmax[23:8] > entry_zmax[position])
          entry_zmax[position] = q.zmax[23:8];
        merges++;
        prune_open_list();
        return owner;
      end

      // Split from an open owner
      if (previous >= 0 && slots[previous].open) begin
        splits++;
        last_split_owner = previous;
        close_slot(previous, CLOSE_SPLIT, index);
      end

      // Allocate a new slot
      slot.position = position;
      slot.prim = q.prim;
      slot.key = q.key;
      slot.first = q.coverage;
      slot.coverage = q.coverage;
      slot.second = '0;
      slot.merged = 0;
      slot.open = 1;
      slot.reason = SLOT_OPEN;
      slot.quad = index;
      slot.closer = -1;
      slot.closer_run = -1;
      slots.push_back(slot);
      id = slots.size() - 1;
      open_list.push_back(id);
      entry_valid[position] = 1;
      entry_owner[position] = id;
      entry_coverage[position] = q.coverage;
      entry_zmin[position] = q.zmin[23:8];
      entry_zmax[position] = q.zmax[23:8];
      if (q.coverage == FULL_COVERAGE)
        close_slot(id, CLOSE_FULL, index);
      prune_open_list();
      return id;
    endfunction

    // Close the open slots that a flush reaches, those allocated before slot
    // first_late. The caller cannot tell on which side of the flush the later
    // ones fell, and decides them from the records.
    function void flush(int first_late, output int closed[$]);
      closed.delete();
      foreach (open_list[i])
        if (open_list[i] < first_late && slots[open_list[i]].open) begin
          slots[open_list[i]].open = 0;
          slots[open_list[i]].reason = CLOSE_FLUSH;
          slots[open_list[i]].closer = slots[open_list[i]].quad;
          slots[open_list[i]].closer_run = -1;
          closed_now.push_back(open_list[i]);
          closed.push_back(open_list[i]);
        end
      prune_open_list();
    endfunction

    // End a tile slot
    function void end_tile(bit tile, int index, int run);
      current_run = run;
      foreach (open_list[i])
        if (slots[open_list[i]].position[8] == tile)
          close_slot(open_list[i], CLOSE_TILE_END, index);
      prune_open_list();
      for (int p = 0; p < POSITIONS; p++)
        if (p[8] == tile) begin
          save_entry(p, run);
          entry_valid[p] = 0;
        end
    endfunction

    function bit [127:0] expected(int id);
      record_t r;
      r.valid = 1;
      r.merged = slots[id].merged;
      r.tile = slots[id].position[8];
      r.qy = slots[id].position[7:4];
      r.qx = slots[id].position[3:0];
      r.coverage = slots[id].coverage;
      r.second = slots[id].second;
      r.prim = slots[id].prim;
      r.key = slots[id].key;
      return pack_record(r);
    endfunction

  endclass

endpackage
