package gsoa_tb_pkg;

  typedef logic [191:0] record_t;
  typedef logic [495:0] triangle_t;

  // register map
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CONTROL     = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_ERROR       = 12'h00C;
  localparam logic [11:0] ADDR_COUNT_CLEAR = 12'h010;
  localparam logic [11:0] ADDR_COUNTERS    = 12'h020;
  localparam logic [31:0] ID_VALUE         = 32'h47534F41;
  localparam logic [31:0] CONTROL_RESET    = 32'h00000001;
  localparam logic [31:0] CONTROL_MASK     = 32'h000000F7;
  localparam int          COUNTERS         = 10;

  localparam int COUNT_SETUP       = 4;
  localparam int COUNT_SO          = 5;
  localparam int COUNT_INVOCATIONS = 6;
  localparam int COUNT_DROPPED     = 7;
  localparam int COUNT_STRAY       = 8;
  localparam int COUNT_UNBOUND     = 9;

  typedef enum int {EPOCH_PENDING, EPOCH_OK, EPOCH_MAYBE, EPOCH_DEAD} epoch_state_t;

  // one CONTROL value and the core edges between which it can take effect
  typedef struct {
    logic [7:0]   control;
    longint       start;
    longint       done;
    epoch_state_t state;
  } epoch_t;

  typedef struct {
    triangle_t data;
    int        token_index;
    longint    formed;
    longint    offered;
    longint    accepted_setup;
    bit        on_setup;
    bit        on_so;
  } entry_t;

  typedef struct {
    int     cluster;
    int     triangles;
    int     first_entry;
    int     last_entry;
    longint record_edge;
    longint token_edge;
  } token_log_t;

  int error_count;

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic void bench_error(string message);
    error_count++;
    $error("%s", message);
  endfunction

  // record fields
  function automatic logic [1:0] record_stream(record_t r);
    return r[161:160];
  endfunction

  function automatic bit record_cut(record_t r);
    return r[162];
  endfunction

  function automatic bit record_first(record_t r);
    return r[163];
  endfunction

  function automatic bit record_last(record_t r);
    return r[164];
  endfunction

  function automatic bit record_empty(record_t r);
    return r[165];
  endfunction

  function automatic int record_max(record_t r);
    return int'(r[175:166]) + 1;
  endfunction

  function automatic logic [13:0] record_tag(record_t r);
    return r[189:176];
  endfunction

  function automatic record_t make_record(logic [159:0] vertex, logic [1:0] stream, bit cut, bit first,
                                          bit last, bit empty, int max_count, logic [13:0] tag);
    record_t r;
    r[159:0]   = vertex;
    r[161:160] = stream;
    r[162]     = cut;
    r[163]     = first;
    r[164]     = last;
    r[165]     = empty;
    r[175:166] = 10'(max_count - 1);
    r[189:176] = tag;
    r[191:190] = 2'($urandom);
    return r;
  endfunction

  function automatic triangle_t make_triangle(logic [159:0] vertex0, logic [159:0] vertex1, logic [159:0] vertex2,
                                              logic [1:0] stream, bit first_invocation, bit first_strip, bit odd,
                                              int cluster, logic [13:0] tag);
    triangle_t t;
    t[159:0]   = vertex0;
    t[319:160] = vertex1;
    t[479:320] = vertex2;
    t[481:480] = stream;
    t[482]     = first_invocation;
    t[483]     = first_strip;
    t[484]     = odd;
    t[486:485] = 2'(cluster);
    t[495:487] = tag[8:0];
    return t;
  endfunction

  function automatic logic [1:0] triangle_stream(triangle_t t);
    return t[481:480];
  endfunction

  function automatic bit bound_setup(logic [7:0] control, logic [1:0] stream);
    return control[0] && control[2:1] == stream;
  endfunction

  function automatic bit bound_so(logic [7:0] control, logic [1:0] stream);
    return control[4 + int'(stream)];
  endfunction

  function automatic string describe(triangle_t t);
    return $sformatf("cluster %0d tag %03h stream %0d flags %03b handles %08h %08h %08h",
                     t[486:485], t[495:487], t[481:480], t[484:482], t[159:128], t[319:288], t[479:448]);
  endfunction

  class invocation;
    int          cluster;
    logic [13:0] tag;
    bit          closed;
    triangle_t   triangles[$];
    longint      formed[$];
    int          triangle_count;
    longint      last_record_edge;

    function new(int cluster_index, logic [13:0] order_tag);
      cluster = cluster_index;
      tag = order_tag;
      closed = 0;
      triangle_count = 0;
      last_record_edge = 0;
    endfunction
  endclass

  // reference model of the ports, taking records and tokens and giving the ordered triangles, counters and errors
  class assembler_model;
    epoch_t      epochs[$];
    int          epoch_floor;

    invocation   open_invocation[4];
    int          open_max[4];
    int          open_count[4];
    int          strip_length[4];
    logic [1:0]  strip_stream[4];
    logic [159:0] window_first[4];
    logic [159:0] window_second[4];
    int          strip_triangle[4];
    invocation   pending[4][$];

    logic [15:0] tokens[$];
    longint      token_edges[$];
    int          tokens_taken;
    token_log_t  token_log[$];
    int          current_first_entry;

    entry_t      stream[$];
    int          port_next[2];
    int          resolve_next;
    bit          stopped;
    bit          tag_error;
    logic [3:0]  unclosed_error;
    logic [3:0]  stray_error;

    longint      total[COUNTERS];
    longint      clear_start[COUNTERS];
    longint      clear_end[COUNTERS];
    longint      max_latency;

    function new();
      reset(0);
    endfunction

    function void reset(longint edge_number);
      for (int c = 0; c < 4; c++) begin
        open_invocation[c] = null;
        pending[c].delete();
        strip_length[c] = 0;
      end
      tokens.delete();
      token_edges.delete();
      token_log.delete();
      tokens_taken = 0;
      current_first_entry = 0;
      stream.delete();
      port_next[0] = 0;
      port_next[1] = 0;
      resolve_next = 0;
      stopped = 0;
      tag_error = 0;
      unclosed_error = '0;
      stray_error = '0;
      for (int k = 0; k < COUNTERS; k++) begin
        total[k] = 0;
        clear_start[k] = 0;
        clear_end[k] = 0;
      end
      max_latency = 0;
      epoch_floor = 0;
      epochs.delete();
      epochs.push_back('{control: CONTROL_RESET[7:0], start: edge_number, done: edge_number, state: EPOCH_OK});
    endfunction

    // emit port
    function void take_record(int c, record_t r, longint edge_number);
      total[c]++;
      if (record_empty(r)) begin
        invocation empty_invocation;
        logic [13:0] tag = record_tag(r);
        if (open_invocation[c] != null) close_invocation(c, 1);
        empty_invocation = new(c, tag);
        empty_invocation.closed = 1;
        empty_invocation.last_record_edge = edge_number;
        pending[c].push_back(empty_invocation);
      end else if (record_first(r)) begin
        logic [13:0] tag = record_tag(r);
        if (open_invocation[c] != null) close_invocation(c, 1);
        open_invocation[c] = new(c, tag);
        open_max[c] = record_max(r);
        open_count[c] = 0;
        strip_length[c] = 0;
        pending[c].push_back(open_invocation[c]);
        take_vertex(c, r, edge_number);
        if (record_last(r)) close_invocation(c, 0);
      end else if (open_invocation[c] == null) begin
        total[COUNT_STRAY]++;
        stray_error[c] = 1;
      end else begin
        if (open_count[c] >= open_max[c]) total[COUNT_DROPPED]++;
        else take_vertex(c, r, edge_number);
        open_invocation[c].last_record_edge = edge_number;
        if (record_last(r)) close_invocation(c, 0);
      end
      merge();
    endfunction

    function void take_vertex(int c, record_t r, longint edge_number);
      invocation inv = open_invocation[c];
      logic [159:0] vertex = r[159:0];
      inv.last_record_edge = edge_number;
      open_count[c]++;
      if (strip_length[c] > 0 && record_stream(r) != strip_stream[c]) strip_length[c] = 0;
      if (strip_length[c] == 0) begin
        strip_stream[c] = record_stream(r);
        strip_triangle[c] = 0;
      end
      if (strip_length[c] >= 2) begin
        bit odd = strip_triangle[c][0];
        triangle_t t;
        t = make_triangle(odd ? window_second[c] : window_first[c], odd ? window_first[c] : window_second[c], vertex,
                          strip_stream[c], inv.triangle_count == 0, strip_triangle[c] == 0, odd, c, inv.tag);
        inv.triangles.push_back(t);
        inv.formed.push_back(edge_number);
        inv.triangle_count++;
        strip_triangle[c]++;
      end
      window_first[c] = window_second[c];
      window_second[c] = vertex;
      strip_length[c]++;
      if (record_cut(r)) strip_length[c] = 0;
    endfunction

    function void close_invocation(int c, bit unclosed);
      open_invocation[c].closed = 1;
      open_invocation[c] = null;
      strip_length[c] = 0;
      if (unclosed) unclosed_error[c] = 1;
    endfunction

    // token port
    function void take_token(logic [15:0] token, longint edge_number);
      tokens.push_back(token);
      token_edges.push_back(edge_number);
      merge();
    endfunction

    // the oldest token's invocation goes first, and a tag mismatch stops delivery
    function void merge();
      while (!stopped && tokens.size() > 0) begin
        int c = int'(tokens[0][1:0]);
        invocation inv;
        if (pending[c].size() == 0) return;
        inv = pending[c][0];
        if (inv.tag != tokens[0][15:2]) begin
          stopped = 1;
          tag_error = 1;
          return;
        end
        while (inv.triangles.size() > 0) begin
          entry_t e;
          e.data = inv.triangles.pop_front();
          e.formed = inv.formed.pop_front();
          e.token_index = tokens_taken;
          e.offered = -1;
          e.accepted_setup = -1;
          e.on_setup = 0;
          e.on_so = 0;
          stream.push_back(e);
        end
        if (!inv.closed) return;
        begin
          token_log_t log_entry;
          log_entry.cluster = c;
          log_entry.triangles = inv.triangle_count;
          log_entry.first_entry = current_first_entry;
          log_entry.last_entry = stream.size() - 1;
          log_entry.record_edge = inv.last_record_edge;
          log_entry.token_edge = token_edges[0];
          token_log.push_back(log_entry);
        end
        current_first_entry = stream.size();
        void'(pending[c].pop_front());
        void'(tokens.pop_front());
        void'(token_edges.pop_front());
        tokens_taken++;
        total[COUNT_INVOCATIONS]++;
      end
    endfunction

    // a triangle newly offered at a port must be the next one in primitive order that is bound for it
    function void offer(int port, triangle_t data, longint edge_number);
      int j = port_next[port];
      string name = port == 0 ? "setup" : "stream-out";
      while (j < stream.size() && stream[j].data !== data) j++;
      if (j == stream.size()) begin
        if (port_next[port] < stream.size())
          bench_error($sformatf("edge %0d: %s offered %s, expected next %s", edge_number, name, describe(data),
                                describe(stream[port_next[port]].data)));
        else
          bench_error($sformatf("edge %0d: %s offered %s, none expected (stopped %0d)", edge_number, name,
                                describe(data), stopped));
        return;
      end
      if (port == 0) stream[j].on_setup = 1;
      else stream[j].on_so = 1;
      if (stream[j].offered < 0 || stream[j].offered > edge_number) stream[j].offered = edge_number;
      port_next[port] = j + 1;
      resolve(0);
    endfunction

    function void accept(int port, triangle_t data, longint edge_number);
      int j = port_next[port] - 1;
      if (j < 0 || stream[j].data !== data) begin
        bench_error($sformatf("edge %0d: port %0d took a triangle that was not offered", edge_number, port));
        return;
      end
      if (port == 0) begin
        stream[j].accepted_setup = edge_number;
        if (edge_number - stream[j].formed > max_latency) max_latency = edge_number - stream[j].formed;
        total[COUNT_SETUP]++;
      end else begin
        total[COUNT_SO]++;
      end
    endfunction

    // each triangle's binding must come from one CONTROL value, in force at its load, in write order
    function void resolve(bit final_pass);
      foreach (epochs[e])
        if (epochs[e].state == EPOCH_PENDING) return;
      while (resolve_next < stream.size()) begin
        entry_t entry = stream[resolve_next];
        bit setup_known = resolve_next < port_next[0] || final_pass;
        bit so_known = resolve_next < port_next[1] || final_pass;
        int chosen = -1;
        if (!setup_known || !so_known) return;
        for (int e = epoch_floor; e < epochs.size() && chosen < 0; e++) begin
          bit fits;
          if (epochs[e].state == EPOCH_DEAD) continue;
          fits = bound_setup(epochs[e].control, triangle_stream(entry.data)) == entry.on_setup &&
                 bound_so(epochs[e].control, triangle_stream(entry.data)) == entry.on_so;
          if (fits && entry.offered >= 0) begin
            if (epochs[e].start > entry.offered) fits = 0;
            for (int f = e + 1; f < epochs.size(); f++)
              if (epochs[f].state == EPOCH_OK && epochs[f].done < entry.offered - 2) fits = 0;
          end
          if (fits) chosen = e;
        end
        if (chosen < 0) begin
          bench_error($sformatf("triangle %0d (%s) went to setup %0d, stream-out %0d, which no CONTROL value in force allows (CONTROL %02h)",
                                resolve_next, describe(entry.data), entry.on_setup, entry.on_so,
                                epochs[epochs.size() - 1].control));
        end else begin
          epoch_floor = chosen;
        end
        if (!entry.on_setup && !entry.on_so) total[COUNT_UNBOUND]++;
        resolve_next++;
      end
    endfunction

    // no more output is expected, so triangles not seen at a port were not bound for it
    function void finalize();
      resolve(1);
      port_next[0] = stream.size();
      port_next[1] = stream.size();
    endfunction

    function int undelivered();
      return stream.size() - (port_next[0] < port_next[1] ? port_next[0] : port_next[1]);
    endfunction

    function int open_tokens();
      return tokens.size();
    endfunction

    function bit is_open(int c);
      return open_invocation[c] != null;
    endfunction

    function logic [13:0] open_tag(int c);
      return open_invocation[c].tag;
    endfunction

    // invocations without a token yet, per cluster, after the ones that tokens already wait for
    function int untokened(int c);
      int waiting = 0;
      foreach (tokens[k])
        if (int'(tokens[k][1:0]) == c) waiting++;
      return pending[c].size() - waiting;
    endfunction

    function logic [13:0] pending_tag(int c, int index);
      return pending[c][index].tag;
    endfunction

    function logic [31:0] error_bits();
      return {23'd0, tag_error, stray_error, unclosed_error};
    endfunction

    function void clear_errors(logic [31:0] mask);
      unclosed_error &= ~mask[3:0];
      stray_error &= ~mask[7:4];
      if (mask[8]) tag_error = 0;
    endfunction

    // counter k reads total minus its value at the clear, which lies between the write's two edges
    function void mark_clear_start(int k);
      clear_start[k] = total[k];
    endfunction

    function void mark_clear_end(int k);
      clear_end[k] = total[k];
    endfunction

    function longint counter_low(int k);
      return total[k] - clear_end[k];
    endfunction

    function longint counter_high(int k);
      return total[k] - clear_start[k];
    endfunction

    function bit control_possible(logic [7:0] value);
      int last_ok = 0;
      foreach (epochs[e])
        if (epochs[e].state == EPOCH_OK) last_ok = e;
      if (epochs[last_ok].control == value) return 1;
      for (int e = last_ok + 1; e < epochs.size(); e++)
        if (epochs[e].state == EPOCH_MAYBE && epochs[e].control == value) return 1;
      return 0;
    endfunction

    // a register's expected value as a range, where reads in traffic bound only the counters that the ports show
    function void expected_range(logic [11:0] address, bit quiet, output longint low, output longint high);
      low = 0;
      high = 0;
      if (address == ADDR_ID) begin
        low = ID_VALUE;
        high = ID_VALUE;
      end else if (address == ADDR_STATUS) begin
        low = stopped;
        high = stopped;
      end else if (address == ADDR_ERROR) begin
        low = error_bits();
        high = low;
      end else if (address >= ADDR_COUNTERS && address < ADDR_COUNTERS + 4 * COUNTERS && address[1:0] == 0) begin
        int k = (int'(address) - int'(ADDR_COUNTERS)) / 4;
        low = counter_low(k);
        high = counter_high(k);
        if (k == COUNT_INVOCATIONS && stopped) high++;
        if (!quiet && k >= COUNT_INVOCATIONS) low = 0;
      end
    endfunction

    function int add_epoch(logic [7:0] control, longint start);
      epochs.push_back('{control: control, start: start, done: -1, state: EPOCH_PENDING});
      return epochs.size() - 1;
    endfunction

    function void end_epoch(int index, epoch_state_t state, longint done);
      epochs[index].state = state;
      epochs[index].done = done;
      resolve(0);
    endfunction

    function int pending_epoch();
      foreach (epochs[e])
        if (epochs[e].state == EPOCH_PENDING) return e;
      return -1;
    endfunction
  endclass

  // queues of records and tokens for the ports, and the invocations that fill them
  class stimulus;
    record_t     emit_queue [4][$];
    logic [15:0] token_queue [$];
    logic [13:0] next_tag [4];
    int          vertex_serial;

    function new();
      vertex_serial = 0;
      for (int c = 0; c < 4; c++) next_tag[c] = 14'($urandom);
    endfunction

    function logic [159:0] new_vertex(int c);
      logic [159:0] vertex;
      vertex[127:0] = {$urandom, $urandom, $urandom, $urandom};
      vertex[159:128] = {2'(c), 30'(vertex_serial)};
      vertex_serial++;
      return vertex;
    endfunction

    function logic [13:0] take_tag(int c);
      logic [13:0] tag = next_tag[c];
      next_tag[c] = next_tag[c] + 14'd1;
      return tag;
    endfunction

    function void push_token(int c, logic [13:0] tag);
      token_queue.push_back({tag, 2'(c)});
    endfunction

    // strips end by a cut or by a change of stream, and extra records fall past the declared maximum
    function logic [13:0] push_invocation(int c, int lengths[$], int streams[$], int max_count = 0, int extra = 0,
                                          bit lose_last = 0, int tag = -1);
      int total_vertices = 0;
      int index = 0;
      int records;
      logic [13:0] order_tag = tag >= 0 ? 14'(tag) : take_tag(c);
      foreach (lengths[s]) total_vertices += lengths[s];
      if (max_count == 0) max_count = extra > 0 ? total_vertices : total_vertices + $urandom_range(3);
      if (max_count > 1024) max_count = 1024;
      records = total_vertices + extra;
      foreach (lengths[s]) begin
        for (int v = 0; v < lengths[s]; v++) begin
          bit end_of_strip = v == lengths[s] - 1;
          bit last_strip = s == lengths.size() - 1;
          bit stream_changes = !last_strip && streams[s + 1] != streams[s];
          bit cut = end_of_strip && (last_strip ? chance(50) : !stream_changes || chance(50));
          bit last = index == records - 1 && !lose_last;
          emit_queue[c].push_back(make_record(new_vertex(c), 2'(streams[s]), cut, index == 0, last, 0, max_count,
                                              order_tag));
          index++;
        end
      end
      for (int v = 0; v < extra; v++) begin
        emit_queue[c].push_back(make_record(new_vertex(c), 2'($urandom), $urandom_range(1), 0,
                                            index == records - 1 && !lose_last, 0, max_count, order_tag));
        index++;
      end
      return order_tag;
    endfunction

    // an empty record opens and closes an invocation whatever its first and last bits say
    function logic [13:0] push_empty(int c, int tag = -1);
      logic [13:0] order_tag = tag >= 0 ? 14'(tag) : take_tag(c);
      emit_queue[c].push_back(make_record(new_vertex(c), 2'($urandom), $urandom_range(1), $urandom_range(1),
                                          $urandom_range(1), 1, $urandom_range(1, 1024), order_tag));
      return order_tag;
    endfunction

    function void push_stray(int c);
      emit_queue[c].push_back(make_record(new_vertex(c), 2'($urandom), $urandom_range(1), 0, $urandom_range(1), 0,
                                          $urandom_range(1, 1024), 14'($urandom)));
    endfunction

    function void push_strip(int c, int length, int stream);
      int lengths[$];
      int streams[$];
      lengths.push_back(length);
      streams.push_back(stream);
      push_token(c, push_invocation(c, lengths, streams));
    endfunction

    // a few strips, short or long, in the allowed streams, or now and then an empty invocation
    function logic [13:0] random_invocation(int c, int stream_mask, int long_percent, int tag = -1);
      int lengths[$];
      int streams[$];
      int allowed[$];
      int strips;
      for (int s = 0; s < 4; s++)
        if (stream_mask[s]) allowed.push_back(s);
      if (chance(8)) return push_empty(c, tag);
      strips = $urandom_range(1, 4);
      for (int s = 0; s < strips; s++) begin
        lengths.push_back(chance(long_percent) ? $urandom_range(6, 24) : $urandom_range(1, 5));
        streams.push_back(s > 0 && chance(40) ? streams[s - 1] : allowed[$urandom_range(allowed.size() - 1)]);
      end
      return push_invocation(c, lengths, streams, 0, 0, 0, tag);
    endfunction

    function void push_random_invocation(int c, int stream_mask, int long_percent);
      push_token(c, random_invocation(c, stream_mask, long_percent));
    endfunction

    function void push_random_traffic(int invocations, int stream_mask, int long_percent);
      for (int i = 0; i < invocations; i++) push_random_invocation($urandom_range(3), stream_mask, long_percent);
    endfunction

    // long single strips with no cluster twice in a row
    function void push_long_strips(int invocations, int shortest, int longest);
      int previous = -1;
      for (int i = 0; i < invocations; i++) begin
        int c;
        do c = $urandom_range(3); while (c == previous);
        previous = c;
        push_strip(c, $urandom_range(shortest, longest), 0);
      end
    endfunction

    // after a reset or an error, close open invocations and give every waiting token its invocation
    function void settle(assembler_model model);
      for (int c = 0; c < 4; c++) begin
        int untokened;
        if (model.is_open(c)) emit_queue[c].push_back(make_record(new_vertex(c), 2'd0, 0, 0, 1, 0, 1, model.open_tag(c)));
        untokened = model.untokened(c);
        for (int i = 0; i < untokened; i++)
          push_token(c, model.pending_tag(c, model.pending[c].size() - untokened + i));
      end
      for (int k = 0; k < model.tokens.size(); k++) begin
        int c = int'(model.tokens[k][1:0]);
        int earlier = 0;
        for (int j = 0; j < k; j++)
          if (int'(model.tokens[j][1:0]) == c) earlier++;
        if (earlier >= model.pending[c].size()) begin
          int lengths[$];
          int streams[$];
          lengths.push_back(3);
          streams.push_back(0);
          void'(push_invocation(c, lengths, streams, 0, 0, 0, int'(model.tokens[k][15:2])));
        end
      end
    endfunction

    // every port has something to offer in the first cycle after the gating
    function void offer_at_release();
      for (int c = 0; c < 4; c++)
        if (emit_queue[c].size() == 0) push_stray(c);
      if (token_queue.size() == 0) push_token(0, take_tag(0));
    endfunction

    function bit queued();
      for (int c = 0; c < 4; c++)
        if (emit_queue[c].size() > 0) return 1;
      return token_queue.size() > 0;
    endfunction
  endclass

endpackage
