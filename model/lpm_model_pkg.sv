package lpm_model_pkg;

  localparam int ROOT = 0;
  localparam int TOP = 1;
  localparam int MIDDLE = 2;
  localparam int LEAF = 3;
  localparam int RESULT = 4;

  typedef logic [1023:0] word_t;
  typedef logic [31:0] key_list_t[$];

  // memory geometry

  function automatic int word_bits(int mem);
    case (mem)
      ROOT: return 64;
      TOP: return 1024;
      MIDDLE, LEAF: return 512;
      default: return 39;
    endcase
  endfunction

  function automatic int word_count(int mem);
    case (mem)
      ROOT: return 256;
      TOP: return 64;
      MIDDLE: return 256;
      LEAF: return 512;
      default: return 4096;
    endcase
  endfunction

  function automatic int chunk_count(int mem);
    case (mem)
      ROOT: return 2;
      TOP: return 32;
      MIDDLE, LEAF: return 16;
      default: return 2;
    endcase
  endfunction

  function automatic word_t width_mask(int mem);
    word_t mask = '0;
    for (int i = 0; i < word_bits(mem); i++)
      mask[i] = 1'b1;
    return mask;
  endfunction

  // parity groups, each with its parity bit on top

  function automatic int group_count(int mem);
    case (mem)
      ROOT, TOP: return 4;
      default: return 2;
    endcase
  endfunction

  function automatic int group_bits(int mem);
    case (mem)
      ROOT: return 16;
      RESULT: return 19;
      default: return 256;
    endcase
  endfunction

  function automatic word_t group_mask(int mem, int group);
    word_t mask = '0;
    for (int i = 0; i < group_bits(mem); i++)
      mask[group * group_bits(mem) + i] = 1'b1;
    return mask;
  endfunction

  function automatic word_t parity_places(int mem);
    word_t mask = '0;
    for (int g = 0; g < group_count(mem); g++)
      mask[g * group_bits(mem) + group_bits(mem) - 1] = 1'b1;
    return mask;
  endfunction

  function automatic word_t with_parity(int mem, word_t word, bit inject);
    for (int g = 0; g < group_count(mem); g++) begin
      int low;
      int high;
      logic sum;
      low = g * group_bits(mem);
      high = low + group_bits(mem) - 1;
      sum = 1'b0;
      for (int i = low; i < high; i++)
        sum ^= word[i];
      word[high] = sum ^ inject;
    end
    return word;
  endfunction

  function automatic logic [3:0] parity_errors(int mem, word_t word);
    logic [3:0] errors = '0;
    for (int g = 0; g < group_count(mem); g++)
      errors[g] = ^(word & group_mask(mem, g));
    return errors;
  endfunction

  // node payload layout

  function automatic word_t payload_to_word(word_t payload, int columns);
    word_t word = '0;
    for (int j = 0; j < 255 * columns; j++)
      word[j + j / 255] = payload[j];
    return word;
  endfunction

  function automatic word_t word_to_payload(word_t word, int columns);
    word_t payload = '0;
    for (int j = 0; j < 255 * columns; j++)
      payload[j] = word[j + j / 255];
    return payload;
  endfunction

  function automatic int node_columns(int mem);
    return mem == TOP ? 4 : 2;
  endfunction

  function automatic int node_keys(int mem);
    return mem == TOP ? 31 : 15;
  endfunction

  function automatic int count_low(int mem);
    case (mem)
      TOP: return 1000;
      MIDDLE: return 489;
      default: return 480;
    endcase
  endfunction

  function automatic int count_width(int mem);
    return mem == TOP ? 5 : 4;
  endfunction

  function automatic int base_low(int mem);
    return mem == TOP ? 992 : 480;
  endfunction

  function automatic int base_width(int mem);
    return mem == TOP ? 8 : 9;
  endfunction

  // word builders

  function automatic logic [15:0] root_entry(bit valid, int level, int node);
    logic [15:0] entry = '0;
    entry[8:0] = node[8:0];
    entry[13:12] = level[1:0];
    entry[14] = valid;
    entry[15] = ^entry[14:0];
    return entry;
  endfunction

  function automatic word_t root_row(logic [15:0] entry0, logic [15:0] entry1,
                                     logic [15:0] entry2, logic [15:0] entry3);
    word_t word = '0;
    word[63:0] = {entry3, entry2, entry1, entry0};
    return word;
  endfunction

  function automatic word_t node_word(int mem, key_list_t keys, int count, int base);
    word_t payload = '0;
    for (int i = 0; i < keys.size() && i < node_keys(mem); i++)
      payload[32 * i +: 32] = keys[i];
    for (int i = 0; i < count_width(mem); i++)
      payload[count_low(mem) + i] = count[i];
    if (mem != LEAF)
      for (int i = 0; i < base_width(mem); i++)
        payload[base_low(mem) + i] = base[i];
    return with_parity(mem, payload_to_word(payload, node_columns(mem)), 1'b0);
  endfunction

  function automatic word_t top_node(key_list_t keys, int count, int base);
    return node_word(TOP, keys, count, base);
  endfunction

  function automatic word_t middle_node(key_list_t keys, int count, int base);
    return node_word(MIDDLE, keys, count, base);
  endfunction

  function automatic word_t leaf_node(key_list_t keys, int count);
    return node_word(LEAF, keys, count, 0);
  endfunction

  function automatic logic [18:0] result_half(int kind, int value);
    logic [18:0] half;
    half[15:0] = value[15:0];
    half[17:16] = kind[1:0];
    half[18] = ^half[17:0];
    return half;
  endfunction

  function automatic word_t result_word(logic [18:0] low, logic [18:0] high);
    word_t word = '0;
    word[37:0] = {high, low};
    return word;
  endfunction

  // node fields

  function automatic int node_count(int mem, word_t payload, int top_keys);
    int count = 0;
    int limit = mem == TOP ? top_keys : 15;
    for (int i = 0; i < count_width(mem); i++)
      count[i] = payload[count_low(mem) + i];
    return count > limit ? limit : count;
  endfunction

  function automatic int node_base(int mem, word_t payload);
    int base = 0;
    for (int i = 0; i < base_width(mem); i++)
      base[i] = payload[base_low(mem) + i];
    return base;
  endfunction

  function automatic int node_position(word_t payload, int count, logic [31:0] address);
    int position = 0;
    for (int i = 0; i < count; i++)
      if (payload[32 * i +: 32] <= address)
        position++;
    return position;
  endfunction

  // bits of a node that a lookup depends on
  function automatic word_t node_used_bits(int mem, int count);
    word_t payload = '0;
    for (int i = 0; i < 32 * count; i++)
      payload[i] = 1'b1;
    for (int i = 0; i < count_width(mem); i++)
      payload[count_low(mem) + i] = 1'b1;
    if (mem != LEAF)
      for (int i = 0; i < base_width(mem); i++)
        payload[base_low(mem) + i] = 1'b1;
    return payload_to_word(payload, node_columns(mem));
  endfunction

  typedef struct {
    bit unknown;
    bit error;
    int error_mem;
    int error_addr;
    bit leak;
    logic [9:0] peer;
    bit carried;
    bit drop;
    logic [15:0] next_hop;
    int leaf;
    int position;
    int result_addr;
    int kind;
  } pass_t;

  typedef struct {
    bit drop;
    bit error;
    bit redirected;
    logic [15:0] next_hop;
    int error_mem;
    int error_addr;
    bit unknown;
  } outcome_t;

  typedef struct {
    bit unknown;
    logic [7:0] codes;
    int error_mem;
    int error_addr;
    int count;
    int position;
    word_t leaf_value;
    word_t leaf_known;
    logic [38:0] result_value[8];
    logic [38:0] result_known[8];
  } update_t;

  function automatic update_t empty_update();
    update_t u;
    u.unknown = 1'b0;
    u.codes = '0;
    u.error_mem = -1;
    u.error_addr = 0;
    u.count = 0;
    u.position = 0;
    u.leaf_value = '0;
    u.leaf_known = '0;
    for (int k = 0; k < 8; k++) begin
      u.result_value[k] = '0;
      u.result_known[k] = '0;
    end
    return u;
  endfunction

  class lpm_model;

    int top_keys;

    // memory words as the model holds them; a missing entry is unknown
    word_t value[int];
    word_t known[int];
    logic [3:0] bad[int];

    word_t stage[5];
    word_t stage_known[5];

    // changes with every memory word
    int version;

    bit log_valid;
    bit log_more;
    int log_mem;
    int log_addr;
    int log_count;

    function new();
      top_keys = 31;
      version = 0;
      for (int m = 0; m < 5; m++) begin
        stage[m] = '0;
        stage_known[m] = '0;
      end
      clear_log();
    endfunction

    function int slot_key(int mem, int addr);
      return mem * 65536 + addr;
    endfunction

    function bit holds(int mem, int addr);
      return value.exists(slot_key(mem, addr));
    endfunction

    function void forget(int mem, int addr);
      version++;
      if (holds(mem, addr)) begin
        value.delete(slot_key(mem, addr));
        known.delete(slot_key(mem, addr));
        bad.delete(slot_key(mem, addr));
      end
    endfunction

    function void put(int mem, int addr, word_t word, word_t mask, logic [3:0] errors);
      version++;
      value[slot_key(mem, addr)] = word & width_mask(mem);
      known[slot_key(mem, addr)] = mask & width_mask(mem);
      bad[slot_key(mem, addr)] = errors;
    endfunction

    // reads are guarded by an if, because Verilator evaluates both arms of
    // ?: here and a read of a missing key adds it with a random value
    function word_t get(int mem, int addr);
      if (!holds(mem, addr))
        return '0;
      return value[slot_key(mem, addr)];
    endfunction

    function word_t get_known(int mem, int addr);
      if (!holds(mem, addr))
        return '0;
      return known[slot_key(mem, addr)];
    endfunction

    function logic [3:0] get_bad(int mem, int addr);
      if (!holds(mem, addr))
        return '0;
      return bad[slot_key(mem, addr)];
    endfunction

    // staging registers

    function void stage_write(int mem, int chunk, logic [31:0] data, logic [3:0] strobe);
      for (int b = 0; b < 4; b++)
        if (strobe[b])
          for (int i = 0; i < 8; i++) begin
            int place;
            place = 32 * chunk + 8 * b + i;
            if (place < word_bits(mem)) begin
              stage[mem][place] = data[8 * b + i];
              stage_known[mem][place] = 1'b1;
            end
          end
    endfunction

    function void stage_read(int mem, int chunk, output logic [31:0] data, output logic [31:0] mask);
      for (int i = 0; i < 32; i++) begin
        int place;
        place = 32 * chunk + i;
        if (place < word_bits(mem)) begin
          data[i] = stage[mem][place];
          mask[i] = stage_known[mem][place];
        end else begin
          data[i] = 1'b0;
          mask[i] = 1'b1;
        end
      end
    endfunction

    // window access

    function void window_write(int mem, int addr, bit inject);
      word_t word;
      word_t mask;
      logic [3:0] errors;
      word = with_parity(mem, stage[mem], inject);
      mask = stage_known[mem];
      errors = '0;
      for (int g = 0; g < group_count(mem); g++) begin
        word_t group;
        int place;
        group = group_mask(mem, g);
        place = g * group_bits(mem) + group_bits(mem) - 1;
        mask[place] = ((mask | ~group) == '1);
        errors[g] = inject;
      end
      put(mem, addr, word, mask, errors);
    endfunction

    function void window_read(int mem, int addr);
      stage[mem] = get(mem, addr);
      stage_known[mem] = get_known(mem, addr);
    endfunction

    // lookup

    function bit used_known(int mem, int addr, word_t used);
      return ((get_known(mem, addr) & used) == (used & width_mask(mem)));
    endfunction

    function pass_t run_pass(logic [9:0] vrf, logic [31:0] address);
      pass_t r;
      logic [15:0] entry;
      int level;
      int node;
      word_t payload;
      word_t word;
      int count;
      int half;
      logic [18:0] result;

      r = '{default: 0};
      r.drop = 1'b1;

      if (!holds(ROOT, vrf[9:2])) begin
        r.unknown = 1'b1;
        return r;
      end
      word = get(ROOT, vrf[9:2]);
      entry = word[16 * vrf[1:0] +: 16];
      if (get_bad(ROOT, vrf[9:2])[vrf[1:0]]) begin
        r.error = 1'b1;
        r.error_mem = ROOT;
        r.error_addr = vrf[9:2];
        return r;
      end
      if (!used_known(ROOT, vrf[9:2], word_t'(16'h7fff) << (16 * vrf[1:0])))
        r.unknown = 1'b1;
      if (!entry[14] || entry[13:12] == 2'd3)
        return r;
      level = entry[13:12];
      node = entry[8:0];

      if (level == 0) begin
        node = node % 64;
        if (!holds(TOP, node)) begin
          r.unknown = 1'b1;
          return r;
        end
        if (get_bad(TOP, node) != 0) begin
          r.error = 1'b1;
          r.error_mem = TOP;
          r.error_addr = node;
          return r;
        end
        payload = word_to_payload(get(TOP, node), 4);
        count = node_count(TOP, payload, top_keys);
        if (!used_known(TOP, node, node_used_bits(TOP, count)))
          r.unknown = 1'b1;
        node = (node_base(TOP, payload) + node_position(payload, count, address)) % 256;
        level = 1;
      end

      if (level == 1) begin
        node = node % 256;
        if (!holds(MIDDLE, node)) begin
          r.unknown = 1'b1;
          return r;
        end
        if (get_bad(MIDDLE, node) != 0) begin
          r.error = 1'b1;
          r.error_mem = MIDDLE;
          r.error_addr = node;
          return r;
        end
        payload = word_to_payload(get(MIDDLE, node), 2);
        count = node_count(MIDDLE, payload, top_keys);
        if (!used_known(MIDDLE, node, node_used_bits(MIDDLE, count)))
          r.unknown = 1'b1;
        node = (node_base(MIDDLE, payload) + node_position(payload, count, address)) % 512;
      end

      r.leaf = node;
      if (!holds(LEAF, node)) begin
        r.unknown = 1'b1;
        return r;
      end
      if (get_bad(LEAF, node) != 0) begin
        r.error = 1'b1;
        r.error_mem = LEAF;
        r.error_addr = node;
        return r;
      end
      payload = word_to_payload(get(LEAF, node), 2);
      count = node_count(LEAF, payload, top_keys);
      if (!used_known(LEAF, node, node_used_bits(LEAF, count)))
        r.unknown = 1'b1;
      r.position = node_position(payload, count, address);

      r.result_addr = 8 * node + r.position / 2;
      half = r.position % 2;
      if (!holds(RESULT, r.result_addr)) begin
        r.unknown = 1'b1;
        return r;
      end
      word = get(RESULT, r.result_addr);
      result = word[19 * half +: 19];
      if (!used_known(RESULT, r.result_addr, word_t'(39'h3ffff) << (19 * half)))
        r.unknown = 1'b1;
      r.kind = result[17:16];

      if (result[17:16] == 2'd2) begin
        r.leak = 1'b1;
        r.peer = result[9:0];
        r.carried = get_bad(RESULT, r.result_addr)[half];
        r.error_mem = RESULT;
        r.error_addr = r.result_addr;
        return r;
      end
      if (get_bad(RESULT, r.result_addr)[half]) begin
        r.error = 1'b1;
        r.error_mem = RESULT;
        r.error_addr = r.result_addr;
        return r;
      end
      if (result[17:16] == 2'd1) begin
        r.drop = 1'b0;
        r.next_hop = result[15:0];
      end
      return r;
    endfunction

    // outcome of a pass that is not redirected
    function outcome_t final_outcome(pass_t p, bit second);
      outcome_t o;
      o = '{default: 0};
      o.unknown = p.unknown;
      o.redirected = second;
      o.drop = 1'b1;
      if (p.error || (p.leak && p.carried)) begin
        o.error = 1'b1;
        o.error_mem = p.error_mem;
        o.error_addr = p.error_addr;
      end else if (!p.leak && !p.drop) begin
        o.drop = 1'b0;
        o.next_hop = p.next_hop;
      end
      return o;
    endfunction

    function pass_t first_pass(logic [9:0] vrf, logic [31:0] address);
      return run_pass(vrf, address);
    endfunction

    // second pass, run when the redirect takes its slot
    function outcome_t second_pass(pass_t first, logic [31:0] address);
      outcome_t o;
      if (first.carried) begin
        o = '{default: 0};
        o.unknown = first.unknown;
        o.drop = 1'b1;
        o.error = 1'b1;
        o.redirected = 1'b1;
        o.error_mem = first.error_mem;
        o.error_addr = first.error_addr;
        return o;
      end
      o = final_outcome(run_pass(first.peer, address), 1'b1);
      o.unknown |= first.unknown;
      return o;
    endfunction

    // leaf update

    // Only the leaf and the result halves in use (results 0 to count) are
    // checked, so the other halves may be unknown or carry bad parity.
    function update_t plan_update(int leaf, bit remove, logic [31:0] endpoint, logic [17:0] result);
      update_t u;
      word_t payload;
      word_t new_payload;
      word_t known_payload;
      logic [18:0] halves[16];
      logic [18:0] new_halves[16];
      int count;
      int found;

      u = empty_update();
      if (!holds(LEAF, leaf)) begin
        u.unknown = 1'b1;
        return u;
      end
      payload = word_to_payload(get(LEAF, leaf), 2);
      count = node_count(LEAF, payload, top_keys);
      for (int r = 0; r <= count; r++)
        if (!used_known(RESULT, 8 * leaf + r / 2, word_t'(39'h3ffff) << (19 * (r % 2))))
          u.unknown = 1'b1;
      if (u.unknown)
        return u;

      if (get_bad(LEAF, leaf) != 0) begin
        u.error_mem = LEAF;
        u.error_addr = leaf;
      end else
        for (int r = 0; r <= count; r++)
          if (u.error_mem < 0 && get_bad(RESULT, 8 * leaf + r / 2)[r % 2]) begin
            u.error_mem = RESULT;
            u.error_addr = 8 * leaf + r / 2;
          end
      if (u.error_mem >= 0)
        u.codes[4] = 1'b1;

      if (!used_known(LEAF, leaf, node_used_bits(LEAF, count)))
        u.unknown = 1'b1;
      u.count = count;
      u.position = node_position(payload, count, endpoint);
      found = -1;
      for (int i = 0; i < count; i++)
        if (payload[32 * i +: 32] == endpoint)
          found = i;
      if (!remove && count == 15)
        u.codes[1] = 1'b1;
      if (!remove && found >= 0)
        u.codes[2] = 1'b1;
      if (remove && found < 0)
        u.codes[3] = 1'b1;
      if (u.codes != 0)
        return u;
      u.codes[0] = 1'b1;

      for (int k = 0; k < 8; k++) begin
        word_t word;
        word = get(RESULT, 8 * leaf + k);
        halves[2 * k] = word[18:0];
        halves[2 * k + 1] = word[37:19];
      end
      new_halves = halves;
      new_payload = payload;
      if (!remove) begin
        int p = u.position;
        for (int i = 14; i > p; i--)
          new_payload[32 * i +: 32] = payload[32 * (i - 1) +: 32];
        new_payload[32 * p +: 32] = endpoint;
        new_halves[p + 1] = {1'b0, result};
        for (int j = p + 2; j < 16; j++)
          new_halves[j] = halves[j - 1];
        count = count + 1;
      end else begin
        for (int i = found; i < 14; i++)
          new_payload[32 * i +: 32] = payload[32 * (i + 1) +: 32];
        for (int j = found + 1; j < 15; j++)
          new_halves[j] = halves[j + 1];
        count = count - 1;
      end
      for (int i = 0; i < 4; i++)
        new_payload[480 + i] = count[i];

      known_payload = '0;
      for (int i = 0; i < 32 * count; i++)
        known_payload[i] = 1'b1;
      for (int i = 0; i < 4; i++)
        known_payload[480 + i] = 1'b1;
      u.leaf_value = with_parity(LEAF, payload_to_word(new_payload, 2), 1'b0);
      u.leaf_known = payload_to_word(known_payload, 2);

      for (int k = 0; k < 8; k++) begin
        logic [18:0] low;
        logic [18:0] high;
        low = result_half(int'(new_halves[2 * k][17:16]), int'(new_halves[2 * k][15:0]));
        high = result_half(int'(new_halves[2 * k + 1][17:16]), int'(new_halves[2 * k + 1][15:0]));
        u.result_value[k] = {1'b0, high, low};
        u.result_known[k] = {1'b0, (2 * k + 1 <= count) ? 19'h7ffff : 19'h0,
                             (2 * k <= count) ? 19'h7ffff : 19'h0};
      end
      return u;
    endfunction

    function void apply_update(int leaf, update_t u);
      put(LEAF, leaf, u.leaf_value, u.leaf_known, '0);
      for (int k = 0; k < 8; k++)
        put(RESULT, 8 * leaf + k, word_t'(u.result_value[k]), word_t'(u.result_known[k]), '0);
    endfunction

    // error log

    function void clear_log();
      log_valid = 1'b0;
      log_more = 1'b0;
      log_mem = 0;
      log_addr = 0;
      log_count = 0;
    endfunction

    function void log_event(int mem, int addr);
      if (!log_valid) begin
        log_valid = 1'b1;
        log_mem = mem;
        log_addr = addr;
      end else
        log_more = 1'b1;
      if (log_count < 16'hffff)
        log_count++;
    endfunction

    function logic [31:0] errlog_word();
      logic [31:0] word = '0;
      word[31] = log_valid;
      word[30] = log_more;
      if (log_valid) begin
        word[18:16] = log_mem[2:0];
        word[11:0] = log_addr[11:0];
      end
      return word;
    endfunction

    // fields that the log leaves undefined while it is empty
    function logic [31:0] errlog_mask();
      return log_valid ? 32'hc007_0fff : 32'hc000_0000;
    endfunction

  endclass

endpackage
