// Mahaleb-CSA reference model

package csa_ref;

  import csa_pkg::*;

  localparam int VOQS = 4096;
  localparam longint OCC_MAX = (64'd1 << 28) - 1;
  localparam longint SUM_MAX = (64'd1 << 28) - 1;
  localparam longint SUM_MIN = -(64'd1 << 28);

  typedef struct {
    int voq;
    longint delta;
  } update_t;

  // Entry placement
  function automatic int bank_of(int voq);
    int device;
    int tc;
    device = voq >> 3;
    tc = voq & 7;
    return (device & 15) ^ (tc << 1);
  endfunction

  function automatic int word_of(int voq);
    return (((voq >> 7) & 31) << 2) | ((voq >> 1) & 3);
  endfunction

  function automatic int voq_of(int device, int tc);
    return ((device & 511) << 3) | (tc & 7);
  endfunction

  function automatic logic [31:0] event_word(int voq, int delta);
    logic [18:0] field;
    field = delta[18:0];
    return {1'b1, voq[11:0], field};
  endfunction

  // Thresholds and levels
  longint thresh [1:7];

  function automatic void reset_thresholds();
    for (int k = 1; k <= 7; k++) thresh[k] = longint'(k) << 22;
  endfunction

  function automatic int level_of(longint occupancy);
    int count;
    count = 0;
    for (int k = 1; k <= 7; k++) if (occupancy >= thresh[k]) count++;
    return count;
  endfunction

  // Coalescing buffer of one partition
  class port_model;
    int tag [COALESCE_DEPTH];
    bit valid [COALESCE_DEPTH];
    longint sum [COALESCE_DEPTH];
    int ring;
    longint tc_total [8];
    int unsigned event_count;

    function new();
      clear();
    endfunction

    function void clear();
      for (int s = 0; s < COALESCE_DEPTH; s++) begin
        tag[s] = 0;
        valid[s] = 0;
        sum[s] = 0;
      end
      ring = 0;
      for (int t = 0; t < 8; t++) tc_total[t] = 0;
      event_count = 0;
    endfunction

    function int find(int voq);
      for (int s = 0; s < COALESCE_DEPTH; s++) if (valid[s] && tag[s] == voq) return s;
      return -1;
    endfunction

    function bit holds(int voq);
      return find(voq) >= 0;
    endfunction

    function int entries();
      int count;
      count = 0;
      for (int s = 0; s < COALESCE_DEPTH; s++) if (valid[s]) count++;
      return count;
    endfunction

    // The entry that the next miss replaces, or -1 when that slot is free
    function int next_victim();
      return valid[ring] ? tag[ring] : -1;
    endfunction

    // Process one beat and append the updates that it evicts
    function void beat(logic [63:0] data, ref update_t out[$]);
      int voq [2];
      longint delta [2];
      int count;
      int evicted_voq [$];
      int evicted_index [$];
      update_t item;
      count = 0;

      // Combine the two events of one VOQ
      for (int e = 0; e < 2; e++) begin
        logic [31:0] word;
        word = data[32*e +: 32];
        if (word[31]) begin
          longint value;
          int tc;
          value = longint'($signed(word[18:0]));
          tc = word[21:19];
          tc_total[tc] += value;
          event_count++;
          if (count == 1 && voq[0] == int'(word[30:19])) delta[0] += value;
          else begin
            voq[count] = int'(word[30:19]);
            delta[count] = value;
            count++;
          end
        end
      end

      // Match, allocate and accumulate in event order
      for (int e = 0; e < count; e++) begin
        int slot;
        int folded;
        slot = find(voq[e]);
        folded = -1;
        foreach (evicted_voq[k]) if (evicted_voq[k] == voq[e]) folded = evicted_index[k];
        if (slot >= 0) begin
          longint total;
          total = sum[slot] + delta[e];
          if (total > SUM_MAX || total < SUM_MIN) begin
            item.voq = voq[e];
            item.delta = sum[slot];
            out.push_back(item);
            sum[slot] = delta[e];
          end else begin
            sum[slot] = total;
          end
        end else if (folded >= 0) begin
          // A fold that would leave the 29-bit range goes out on its own, after the victim
          if (out[folded].delta + delta[e] > SUM_MAX || out[folded].delta + delta[e] < SUM_MIN) begin
            item.voq = voq[e];
            item.delta = delta[e];
            out.push_back(item);
          end else begin
            out[folded].delta += delta[e];
          end
        end else begin
          if (valid[ring]) begin
            item.voq = tag[ring];
            item.delta = sum[ring];
            out.push_back(item);
            evicted_voq.push_back(tag[ring]);
            evicted_index.push_back(out.size() - 1);
          end
          tag[ring] = voq[e];
          valid[ring] = 1;
          sum[ring] = delta[e];
          ring = (ring + 1) % COALESCE_DEPTH;
        end
      end
    endfunction

    // Evict every valid entry
    function void flush(ref update_t out[$]);
      update_t item;
      for (int s = 0; s < COALESCE_DEPTH; s++) begin
        if (valid[s]) begin
          item.voq = tag[s];
          item.delta = sum[s];
          out.push_back(item);
          valid[s] = 0;
        end
      end
    endfunction
  endclass

  // Bank state and expected records
  longint occupancy [VOQS];
  int level [VOQS];
  int seen_level [VOQS];
  bit init_pending [VOQS];
  int source [VOQS];
  bit uncertain [VOQS];
  longint base [VOQS];
  longint rise [VOQS];
  longint fall [VOQS];
  int expected [VOQS][$];
  bit pinned [VOQS];
  int records_of [VOQS];
  int init_index [16];
  int record_count;
  int error_count;

  localparam int SOURCE_NONE = -1;
  localparam int SOURCE_MANY = -2;

  function automatic void clear_banks();
    for (int v = 0; v < VOQS; v++) begin
      occupancy[v] = 0;
      level[v] = 0;
      seen_level[v] = 0;
      init_pending[v] = 1;
      source[v] = SOURCE_NONE;
      uncertain[v] = 0;
      base[v] = 0;
      rise[v] = 0;
      fall[v] = 0;
      expected[v].delete();
      pinned[v] = 0;
      records_of[v] = 0;
    end
    for (int b = 0; b < 16; b++) init_index[b] = 0;
    record_count = 0;
  endfunction

  function automatic bit exact(int voq);
    return pinned[voq] || source[voq] != SOURCE_MANY;
  endfunction

  // Apply one coalesced update in the order the model sees it
  function automatic void apply(int port, int voq, longint delta);
    longint total;
    int next_level;
    if (source[voq] == SOURCE_NONE) source[voq] = port;
    else if (source[voq] != port) source[voq] = SOURCE_MANY;
    if (delta > 0) rise[voq] += delta;
    else fall[voq] += delta;
    // Interleaving matters only when a clamp can act and both signs are present
    if ((base[voq] + fall[voq] < 0 || base[voq] + rise[voq] > OCC_MAX) && rise[voq] > 0 && fall[voq] < 0) begin
      if (!exact(voq)) uncertain[voq] = 1;
    end
    total = occupancy[voq] + delta;
    if (total < 0) total = 0;
    if (total > OCC_MAX) total = OCC_MAX;
    occupancy[voq] = total;
    next_level = level_of(total);
    if (next_level != level[voq]) begin
      level[voq] = next_level;
      if (exact(voq)) expected[voq].push_back(next_level);
    end
    if (!exact(voq)) expected[voq].delete();
  endfunction

  // Mark an entry whose update stream the model cannot predict
  function automatic void make_loose(int voq);
    source[voq] = SOURCE_MANY;
    pinned[voq] = 0;
    expected[voq].delete();
  endfunction

  // Take a value read back when the model could only bound it
  function automatic void resync(int voq, longint value, int value_level);
    occupancy[voq] = value;
    level[voq] = value_level;
    uncertain[voq] = 0;
  endfunction

  // Start a new interval after every update has been applied
  // Keep an entry that is only bounded loose until a probe or a core reset makes
  // it exact again, because the bank may hold a different occupancy.
  function automatic void settle();
    for (int v = 0; v < VOQS; v++) begin
      source[v] = uncertain[v] ? SOURCE_MANY : SOURCE_NONE;
      base[v] = occupancy[v];
      rise[v] = 0;
      fall[v] = 0;
      expected[v].delete();
      pinned[v] = 0;
      records_of[v] = 0;
    end
  endfunction

  // VOQ of bank b, word w, half h
  function automatic int voq_at(int bank, int word, int half);
    int tc;
    int device;
    tc = ((word & 3) << 1) | half;
    device = ((word >> 2) << 4) | ((bank ^ (tc << 1)) & 15);
    return voq_of(device, tc);
  endfunction

  // Check one observed record in slot bank, returning an empty string when it is fine
  function automatic string record(int bank, int voq, int value);
    record_count++;

    // The first 256 records of a bank after a core reset clear its words in order
    if (init_index[bank] < 256) begin
      int wanted;
      wanted = voq_at(bank, init_index[bank] >> 1, init_index[bank] & 1);
      init_index[bank]++;
      if (voq != wanted || value != 0) begin
        return $sformatf("initialization record %0d of bank %0d is VOQ 0x%03x level %0d, expected VOQ 0x%03x level 0",
                         init_index[bank] - 1, bank, voq, value, wanted);
      end
      init_pending[voq] = 0;
      seen_level[voq] = 0;
      return "";
    end

    records_of[voq]++;
    if (value == seen_level[voq]) begin
      return $sformatf("record of VOQ 0x%03x repeats level %0d", voq, value);
    end
    seen_level[voq] = value;
    if (exact(voq)) begin
      if (expected[voq].size() == 0) return $sformatf("unexpected record of VOQ 0x%03x level %0d", voq, value);
      if (expected[voq][0] != value) begin
        return $sformatf("record of VOQ 0x%03x has level %0d, expected %0d", voq, value, expected[voq][0]);
      end
      void'(expected[voq].pop_front());
    end
    return "";
  endfunction

endpackage
