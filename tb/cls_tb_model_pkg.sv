// Testbench model of the tables and counters

package cls_tb_model_pkg;

  import cls_pkg::*;
  import cls_tb_pkg::*;

  class cls_tb_model;

    int revision;

    // Shadow tables with an undo log, one version per table write

    logic [31:0] shadow_one [LANES][FIELDS][NODE_KEYS];
    logic [31:0] shadow_two [LANES][FIELDS][FANOUT][NODE_KEYS];
    logic [255:0] shadow_word [LANES][FIELDS][64];
    logic [127:0] shadow_row [BANKS][ROWS];

    typedef struct {
      int version;
      int kind;
      int first;
      int second;
      int index;
      logic [255:0] old;
    } undo_t;

    undo_t undo_log [$];
    int version_posted;
    int version_accepted;
    int version_done;

    // Staging buffers as the register map describes them
    bit word_stage_valid [LANES];
    logic [8:0] word_stage_address [LANES];
    bit [2:0] word_stage_have [LANES];
    logic [63:0] word_stage_part [LANES][3];
    bit row_stage_valid [BANKS];
    logic [7:0] row_stage_row [BANKS];
    logic [63:0] row_stage_part [BANKS];

    function automatic logic [255:0] table_now(int kind, int first, int second, int index);
      case (kind)
        KIND_ONE: return 256'(shadow_one[first][second][index]);
        KIND_TWO: return 256'(shadow_two[first][second][index / 8][index % 8]);
        KIND_WORD: return shadow_word[first][second][index];
        default: return 256'(shadow_row[first][index]);
      endcase
    endfunction

    function automatic logic [255:0] table_at(int kind, int first, int second, int index, int version);
      logic [255:0] value;
      value = table_now(kind, first, second, index);
      if (version >= version_posted) begin
        return value;
      end
      for (int i = undo_log.size() - 1; i >= 0; i--) begin
        if (undo_log[i].version <= version) begin
          break;
        end
        if (undo_log[i].kind == kind && undo_log[i].first == first && undo_log[i].second == second
            && undo_log[i].index == index) begin
          value = undo_log[i].old;
        end
      end
      return value;
    endfunction

    function automatic int table_set(int kind, int first, int second, int index, logic [255:0] value);
      undo_t entry;
      version_posted++;
      entry.version = version_posted;
      entry.kind = kind;
      entry.first = first;
      entry.second = second;
      entry.index = index;
      entry.old = table_now(kind, first, second, index);
      undo_log.push_back(entry);
      case (kind)
        KIND_ONE: shadow_one[first][second][index] = value[31:0];
        KIND_TWO: shadow_two[first][second][index / 8][index % 8] = value[31:0];
        KIND_WORD: shadow_word[first][second][index] = value;
        default: shadow_row[first][index] = value[127:0];
      endcase
      return version_posted;
    endfunction

    // Mark every posted write as settled, once a test knows how each one ended
    function automatic void versions_settle();
      version_accepted = version_posted;
      version_done = version_posted;
      undo_log.delete();
    endfunction

    function automatic void shadow_clear();
      for (int lane = 0; lane < LANES; lane++) begin
        word_stage_valid[lane] = 0;
        for (int field = 0; field < FIELDS; field++) begin
          for (int j = 0; j < NODE_KEYS; j++) begin
            shadow_one[lane][field][j] = '0;
            for (int node = 0; node < FANOUT; node++) begin
              shadow_two[lane][field][node][j] = '0;
            end
          end
          for (int node = 0; node < 64; node++) begin
            shadow_word[lane][field][node] = '0;
          end
        end
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        row_stage_valid[bank] = 0;
        for (int row = 0; row < ROWS; row++) begin
          shadow_row[bank][row] = '0;
        end
      end
      version_posted = 0;
      version_accepted = 0;
      version_done = 0;
      undo_log.delete();
    endfunction

    // Lookup model

    function automatic int child_count(logic [31:0] key0, logic [31:0] key1, logic [31:0] key2,
                                       logic [31:0] key3, logic [31:0] key4, logic [31:0] key5,
                                       logic [31:0] value);
      int count;
      count = 0;
      count += int'(key0 <= value);
      count += int'(key1 <= value);
      count += int'(key2 <= value);
      count += int'(key3 <= value);
      count += int'(key4 <= value);
      count += int'(key5 <= value);
      return count;
    endfunction

    function automatic logic [7:0] field_class(int lane, int field, logic [31:0] value,
                                               int version_one, int version_two, int version_word);
      logic [31:0] mask;
      logic [31:0] keys [NODE_KEYS];
      logic [255:0] entry;
      int first;
      int second;
      int third;
      mask = field_mask(field);
      value = value & mask;
      for (int j = 0; j < NODE_KEYS; j++) begin
        entry = table_at(KIND_ONE, lane, field, j, version_one);
        keys[j] = entry[31:0] & mask;
      end
      first = child_count(keys[0], keys[1], keys[2], keys[3], keys[4], keys[5], value);
      for (int j = 0; j < NODE_KEYS; j++) begin
        entry = table_at(KIND_TWO, lane, field, first * 8 + j, version_two);
        keys[j] = entry[31:0] & mask;
      end
      second = child_count(keys[0], keys[1], keys[2], keys[3], keys[4], keys[5], value);
      entry = table_at(KIND_WORD, lane, field, first * 8 + second, version_word);
      for (int j = 0; j < NODE_KEYS; j++) begin
        keys[j] = entry[32 * j +: 32] & mask;
      end
      third = child_count(keys[0], keys[1], keys[2], keys[3], keys[4], keys[5], value);
      return entry[192 + 8 * third +: 8];
    endfunction

    function automatic logic [63:0] search_key(int lane, header_t header, int version_one,
                                               int version_two, int version_word);
      logic [63:0] key;
      for (int field = 0; field < FIELDS; field++) begin
        key[8 * field +: 8] = field_class(lane, field, header.value[field], version_one, version_two, version_word);
      end
      if (revision >= 1 && header.flags[FRAGMENT_FLAG]) begin
        key[23:16] = ANY_PORT;
        key[31:24] = ANY_PORT;
      end
      return key;
    endfunction

    // Both candidates of a key; a code names the counter that a hit adds to, or is -1
    function automatic void row_eval(logic [63:0] key, int version, output logic hit_a, output logic hit_b,
                                     output logic [47:0] ports_a, output logic [47:0] ports_b,
                                     output int code_a, output int code_b);
      logic [15:0] hash_a;
      logic [15:0] hash_b;
      int bank_a;
      int bank_b;
      logic [255:0] entry;
      logic [127:0] row_a;
      logic [127:0] row_b;
      hash_a = key_crc(key, HASH_A_POLY);
      hash_b = key_crc(key, HASH_B_POLY);
      bank_a = 2 * int'(hash_a[2:0]);
      bank_b = 2 * int'(hash_b[2:0]) + 1;
      entry = table_at(KIND_ROW, bank_a, 0, int'(hash_a[10:3]), version);
      row_a = entry[127:0];
      entry = table_at(KIND_ROW, bank_b, 0, int'(hash_b[10:3]), version);
      row_b = entry[127:0];
      hit_a = row_a[121] && (row_a[63:0] == key);
      hit_b = row_b[121] && (row_b[63:0] == key);
      ports_a = row_a[111:64];
      ports_b = row_b[111:64];
      code_a = (hit_a && row_a[120]) ? bank_a * ROWS + int'(row_a[119:112]) : -1;
      code_b = (hit_b && row_b[120]) ? bank_b * ROWS + int'(row_b[119:112]) : -1;
    endfunction

    function automatic result_t expected_result(int lane, header_t header, int version,
                                                output int code_a, output int code_b);
      result_t result;
      logic hit_a;
      logic hit_b;
      logic [47:0] ports_a;
      logic [47:0] ports_b;
      result.key = search_key(lane, header, version, version, version);
      row_eval(result.key, version, hit_a, hit_b, ports_a, ports_b, code_a, code_b);
      result.hit = hit_a | hit_b;
      result.ports = hit_a ? ports_a : (hit_b ? ports_b : '0);
      result.flags = header.flags;
      return result;
    endfunction

    // Counter accounting

    longint sure_packets [BANKS * ROWS];
    longint sure_bytes [BANKS * ROWS];
    longint maybe_packets [BANKS * ROWS];
    longint maybe_bytes [BANKS * ROWS];
    longint cleared_packets [BANKS * ROWS];
    longint cleared_bytes [BANKS * ROWS];
    longint seen_packets [BANKS * ROWS];
    longint seen_bytes [BANKS * ROWS];

    typedef struct {
      longint cycle;
      int code;
      int len;
    } count_event_t;

    count_event_t count_log [$];

    function automatic void counters_clear();
      for (int code = 0; code < BANKS * ROWS; code++) begin
        sure_packets[code] = 0;
        sure_bytes[code] = 0;
        maybe_packets[code] = 0;
        maybe_bytes[code] = 0;
        cleared_packets[code] = 0;
        cleared_bytes[code] = 0;
        seen_packets[code] = 0;
        seen_bytes[code] = 0;
      end
      count_log.delete();
    endfunction

    function automatic void count_add(int code, int len, bit sure, longint cycle);
      count_event_t entry;
      maybe_packets[code] += 1;
      maybe_bytes[code] += len;
      if (sure) begin
        sure_packets[code] += 1;
        sure_bytes[code] += len;
        entry.cycle = cycle;
        entry.code = code;
        entry.len = len;
        count_log.push_back(entry);
      end
      while (count_log.size() > 0 && count_log[0].cycle < cycle - 4 * COUNTER_LAG) begin
        void'(count_log.pop_front());
      end
    endfunction

    // Judge one delivered result against every table version that its lookup could have met
    function automatic string judge(int lane, lookup_t lookup, result_t seen, longint cycle);
      int low;
      int high;
      int agreeing;
      int code_a;
      int code_b;
      int codes [$];
      int match_codes [$];
      int match_count [$];
      result_t expected;
      result_t newest;
      logic hit_a;
      logic hit_b;
      logic [47:0] ports_a;
      logic [47:0] ports_b;
      logic [63:0] key;
      int found;

      if (seen.flags !== lookup.header.flags) begin
        return $sformatf("lane %0d flags %02h, header carried %02h", lane, seen.flags, lookup.header.flags);
      end
      low = lookup.version_low;
      high = version_accepted;
      if (high < low) begin
        high = low;
      end
      agreeing = 0;

      // Stages read in order: level one, level two, level three, cross-product
      for (int v1 = low; v1 <= high; v1++) begin
        for (int v2 = v1; v2 <= high; v2++) begin
          for (int v3 = v2; v3 <= high; v3++) begin
            key = search_key(lane, lookup.header, v1, v2, v3);
            if (key !== seen.key) begin
              continue;
            end
            for (int vx = v3; vx <= high; vx++) begin
              row_eval(key, vx, hit_a, hit_b, ports_a, ports_b, code_a, code_b);
              expected.hit = hit_a | hit_b;
              expected.ports = hit_a ? ports_a : (hit_b ? ports_b : '0);
              if (expected.hit === seen.hit && expected.ports === seen.ports) begin
                agreeing++;
                codes.delete();
                if (code_a >= 0) begin
                  codes.push_back(code_a);
                end
                if (code_b >= 0) begin
                  codes.push_back(code_b);
                end
                foreach (codes[i]) begin
                  found = -1;
                  foreach (match_codes[j]) begin
                    if (match_codes[j] == codes[i]) begin
                      found = j;
                    end
                  end
                  if (found < 0) begin
                    match_codes.push_back(codes[i]);
                    match_count.push_back(1);
                  end else begin
                    match_count[found]++;
                  end
                end
              end
            end
          end
        end
      end

      if (agreeing == 0) begin
        newest = expected_result(lane, lookup.header, high, code_a, code_b);
        return $sformatf("lane %0d result %s, expected %s (header accepted at cycle %0d, table versions %0d to %0d)",
                         lane, result_text(seen), result_text(newest), lookup.accept_cycle, low, high);
      end

      // Each counter that every matching version adds to counts for sure
      foreach (match_codes[i]) begin
        count_add(match_codes[i], int'(lookup.header.len), match_count[i] == agreeing, cycle);
      end

      if (lookup.has_file) begin
        if (lookup.file_result.hit !== seen.hit || lookup.file_result.ports !== seen.ports
            || lookup.file_result.key !== seen.key || lookup.file_result.flags !== seen.flags) begin
          return $sformatf("lane %0d result %s, reference model gives %s", lane, result_text(seen),
                           result_text(lookup.file_result));
        end
      end
      return "";
    endfunction

    // Counters that a lookup still in flight could add to
    function automatic void lookup_codes(int lane, lookup_t lookup, ref int codes [$]);
      logic [63:0] key;
      logic hit_a;
      logic hit_b;
      logic [47:0] ports_a;
      logic [47:0] ports_b;
      int code_a;
      int code_b;
      int high;
      high = version_accepted;
      if (high < lookup.version_low) begin
        high = lookup.version_low;
      end
      for (int version = lookup.version_low; version <= high; version++) begin
        key = search_key(lane, lookup.header, version, version, version);
        for (int row_version = version; row_version <= high; row_version++) begin
          row_eval(key, row_version, hit_a, hit_b, ports_a, ports_b, code_a, code_b);
          if (code_a >= 0) begin
            codes.push_back(code_a);
          end
          if (code_b >= 0) begin
            codes.push_back(code_b);
          end
        end
      end
    endfunction

    // DOUBLE_MISS of revision 1

    // Misses that no READ_CLEAR has returned yet, by the edge that
    // transferred them. A miss is unsure where a clear may have taken it.
    typedef struct {
      real edge_ns;
      bit sure;
    } miss_t;

    miss_t misses [$];
    real unsure_until;

    function automatic void misses_clear();
      misses.delete();
      unsure_until = -1.0;
    endfunction

    function automatic void miss_add(real edge_ns);
      miss_t entry;
      entry.edge_ns = edge_ns;
      entry.sure = edge_ns > unsure_until;
      misses.push_back(entry);
    endfunction

    // A READ_CLEAR of STATUS lost to a ring reset may have cleared the bit at
    // any edge until until_ns, or never
    function automatic void misses_unsure(real until_ns);
      foreach (misses[i]) begin
        misses[i].sure = 0;
      end
      if (until_ns > unsure_until) begin
        unsure_until = until_ns;
      end
    endfunction

    // Judge bit 1 of a STATUS reply, given the edges of its header flit on
    // ring_in and its last flit on ring_out. A miss before the header flit
    // must be in it and a miss between the two may be. A READ_CLEAR returns
    // the misses between the two up to one edge and leaves the rest, so a
    // reply of 1 takes the earliest sure one there and leaves the others
    // unsure.
    function automatic string double_miss_judge(bit clear, real header_ns, real reply_ns, logic seen);
      bit must;
      bit may;
      bit earlier;
      int first_between;
      real sure_ns;
      miss_t kept [$];
      must = 0;
      may = 0;
      earlier = 0;
      first_between = -1;
      sure_ns = 0.0;
      foreach (misses[i]) begin
        if (misses[i].edge_ns < header_ns) begin
          earlier = 1;
          may = 1;
          if (misses[i].sure && !must) begin
            must = 1;
            sure_ns = misses[i].edge_ns;
          end
        end else if (misses[i].edge_ns <= reply_ns) begin
          may = 1;
          if (first_between < 0) begin
            first_between = i;
          end
        end
      end
      if (seen !== 1'b0 && seen !== 1'b1) begin
        return "DOUBLE_MISS reads x";
      end
      if (seen && !may) begin
        return "DOUBLE_MISS reads 1 with no miss since it was last cleared";
      end
      if (!seen && must) begin
        return $sformatf("DOUBLE_MISS reads 0 after a miss transferred at %0.3f ns, before the request", sure_ns);
      end

      // Keep what is still in the bit
      foreach (misses[i]) begin
        if (misses[i].edge_ns < header_ns) begin
          if (seen && !clear) begin
            kept.push_back(misses[i]);
          end
        end else if (misses[i].edge_ns <= reply_ns && seen && clear) begin
          if (i != first_between || earlier || !misses[i].sure) begin
            kept.push_back('{edge_ns: misses[i].edge_ns, sure: 1'b0});
          end
        end else begin
          kept.push_back(misses[i]);
        end
      end
      misses = kept;
      return "";
    endfunction

    function automatic header_t random_header();
      header_t header;
      header.value[0] = $urandom();
      header.value[1] = $urandom();
      for (int field = 2; field < FIELDS; field++) begin
        header.value[field] = {16'h0, 16'($urandom())};
      end
      header.flags = 8'($urandom());
      header.len = 14'($urandom());
      return header;
    endfunction

    // Values that land in the wanted leaf of the lane's level-three word, with
    // level one and level two at zero
    function automatic header_t header_for_key(int lane, logic [63:0] key);
      header_t header;
      logic [255:0] word;
      logic [31:0] mask;
      longint low;
      longint high;
      int index;
      header = random_header();
      for (int field = 0; field < FIELDS; field++) begin
        word = shadow_word[lane][field][ZERO_NODE];
        mask = field_mask(field);
        index = -1;
        for (int j = FANOUT - 1; j >= 0; j--) begin
          if (word[192 + 8 * j +: 8] == key[8 * field +: 8]) begin
            index = j;
          end
        end
        if (index < 0) begin
          continue;
        end
        low = (index == 0) ? 0 : longint'(word[32 * (index - 1) +: 32] & mask);
        high = (index == NODE_KEYS) ? longint'(mask) : longint'(word[32 * index +: 32] & mask) - 1;
        if (high < low) begin
          continue;
        end
        header.value[field] = 32'(low + longint'($urandom()) % (high - low + 1));
      end
      return header;
    endfunction

    // Check a request against the register map, leaving the model as it is
    function automatic bit register_good(logic [3:0] op, logic [31:0] addr);
      logic [13:0] offset;
      int node;
      int key;
      offset = addr[13:0];
      if (addr[27:14] != '0) begin
        return 0;
      end
      case (addr[31:28])
        4'd0: begin
          return (offset == 0 && op == OP_READ) || (offset == 1 && (op == OP_READ || op == OP_READ_CLEAR));
        end
        4'd1: begin
          node = int'(offset[5:3]);
          key = int'(offset[2:0]);
          return (op == OP_READ || op == OP_WRITE) && offset[7:6] == 0 && key < NODE_KEYS
                 && ((offset[8] == 0 && node == 0) || (offset[8] == 1 && node < FANOUT));
        end
        4'd2: begin
          node = int'(offset[8:3]);
          return (op == OP_READ || op == OP_WRITE) && offset[2] == 0 && node / 8 < FANOUT && node % 8 < FANOUT;
        end
        4'd3: begin
          return (op == OP_READ || op == OP_WRITE) && offset[13] == 0;
        end
        4'd4: begin
          return (op == OP_READ || op == OP_READ_CLEAR) && offset[13:12] == 0;
        end
        default: begin
          return 0;
        end
      endcase
    endfunction

    function automatic void request_model(ref request_t request);
      logic [31:0] addr;
      logic [3:0] region;
      logic [13:0] offset;
      int lane;
      int field;
      int node;
      int part;
      int bank;
      int row;
      int key;
      logic [31:0] mask;
      logic [255:0] word;
      addr = request.addr;
      region = addr[31:28];
      offset = addr[13:0];
      request.exp_status = ST_BAD_ADDRESS;
      request.exp_data = '0;
      request.version = 0;
      if (!register_good(request.op, addr)) begin
        return;
      end
      request.exp_status = ST_OK;
      case (region)
        4'd0: begin
          request.exp_data = (offset == 0) ? ID_VALUE : 64'd1;
        end
        4'd1: begin
          lane = int'(offset[13:12]);
          field = int'(offset[11:9]);
          node = int'(offset[5:3]);
          key = int'(offset[2:0]);
          mask = field_mask(field);
          if (offset[8] == 0) begin
            if (request.op == OP_WRITE) begin
              request.version = table_set(KIND_ONE, lane, field, key, 256'(request.data[31:0] & mask));
            end else begin
              request.exp_data = 64'(shadow_one[lane][field][key]);
            end
          end else begin
            if (request.op == OP_WRITE) begin
              request.version = table_set(KIND_TWO, lane, field, node * 8 + key, 256'(request.data[31:0] & mask));
            end else begin
              request.exp_data = 64'(shadow_two[lane][field][node][key]);
            end
          end
        end
        4'd2: begin
          lane = int'(offset[13:12]);
          field = int'(offset[11:9]);
          node = int'(offset[8:3]);
          part = int'(offset[1:0]);
          if (request.op == OP_READ) begin
            request.exp_data = shadow_word[lane][field][node][64 * part +: 64];
          end else if (part < 3) begin
            if (!word_stage_valid[lane] || word_stage_address[lane] != {3'(field), 6'(node)}) begin
              word_stage_valid[lane] = 1;
              word_stage_address[lane] = {3'(field), 6'(node)};
              word_stage_have[lane] = '0;
            end
            word_stage_part[lane][part] = request.data;
            word_stage_have[lane][part] = 1'b1;
          end else if (word_stage_valid[lane] && word_stage_address[lane] == {3'(field), 6'(node)}
                       && word_stage_have[lane] == 3'b111) begin
            word = {request.data, word_stage_part[lane][2], word_stage_part[lane][1], word_stage_part[lane][0]};
            request.version = table_set(KIND_WORD, lane, field, node, word);
            word_stage_valid[lane] = 0;
          end else begin
            request.exp_status = ST_BAD_SEQUENCE;
          end
        end
        4'd3: begin
          bank = int'(offset[12:9]);
          row = int'(offset[8:1]);
          part = int'(offset[0]);
          if (request.op == OP_READ) begin
            request.exp_data = shadow_row[bank][row][64 * part +: 64];
          end else if (part == 0) begin
            row_stage_valid[bank] = 1;
            row_stage_row[bank] = 8'(row);
            row_stage_part[bank] = request.data;
          end else if (row_stage_valid[bank] && row_stage_row[bank] == 8'(row)) begin
            request.version = table_set(KIND_ROW, bank, 0, row, 256'({request.data, row_stage_part[bank]}));
            row_stage_valid[bank] = 0;
          end else begin
            request.exp_status = ST_BAD_SEQUENCE;
          end
        end
        4'd4: begin
          request.is_counter = 1;
          request.code = int'(offset[11:8]) * ROWS + int'(offset[7:0]);
        end
        default: begin
        end
      endcase
    endfunction

  endclass

endpackage
