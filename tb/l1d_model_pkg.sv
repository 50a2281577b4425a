// -----------------------------------------------------------------------------
// l1d_model_pkg.sv
// Reference model of the cache's visible behaviour
// -----------------------------------------------------------------------------
package l1d_model_pkg;

  // ---------------------------------------------------------------------------
  // Codes and constants
  // ---------------------------------------------------------------------------
  localparam int OP_LOAD     = 0;
  localparam int OP_STORE    = 1;
  localparam int OP_CONFIG   = 2;
  localparam int OP_RESERVED = 3;

  localparam int STATUS_DATA      = 0;
  localparam int STATUS_STORE_ACK = 1;
  localparam int STATUS_CONFIG    = 2;
  localparam int STATUS_ERROR     = 3;

  localparam int REG_CTRL       = 0;
  localparam int REG_INVALIDATE = 1;
  localparam int REG_HITS       = 2;
  localparam int REG_MISSES     = 3;
  localparam int REG_PREFETCHES = 4;
  localparam int REG_DROPPED    = 5;
  localparam int REG_IDENT      = 6;

  localparam logic [31:0] IDENT_VALUE = 32'h4C31_4430;
  localparam logic [31:0] CTRL_RESET  = 32'h0000_0021;
  localparam logic [31:0] CTRL_BITS   = 32'h0000_00F1;

  localparam int HIT_LATENCY   = 7;
  localparam int FILL_CREDITS  = 4;
  localparam int COUNTER_SLACK = 7;

  typedef logic [42:0] sector_t;
  typedef logic [40:0] line_t;

  // ---------------------------------------------------------------------------
  // Address fields
  // ---------------------------------------------------------------------------
  function automatic sector_t make_sector(longint unsigned tag, int set, int bank, int sector);
    sector_t address;
    address = {tag[33:0], set[4:0], bank[1:0], sector[1:0]};
    return address;
  endfunction

  function automatic sector_t region_sector(sector_t base, int offset);
    return {base[42:4], offset[3:0]};
  endfunction

  function automatic int bank_of(sector_t address);
    return int'(address[3:2]);
  endfunction

  function automatic int set_of(sector_t address);
    return int'(address[8:4]);
  endfunction

  // ---------------------------------------------------------------------------
  // Sector contents
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Word 0 is the version, words 1 and 2 the address, the rest a hash of both
  function automatic logic [255:0] sector_data(sector_t address, int unsigned version);
    logic [255:0] data;
    data[31:0]  = version;
    data[63:32] = address[31:0];
    data[95:64] = {21'h15A5A5, address[42:32]};
    for (int word = 3; word < 8; word++)
      data[32*word +: 32] = mix(address[31:0] ^ mix({address[42:32], 5'(word), 16'h0}) ^ mix(version + 32'(word)));
    return data;
  endfunction

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------
  class l1d_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return int'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Request record
  // ---------------------------------------------------------------------------
  class l1d_request;
    int           port;
    int           op;
    sector_t      addr;
    logic [31:0]  pc;
    logic [7:0]   id;
    longint       earliest;
    longint       accept_edge;
    longint       response_edge;
    int unsigned  floor;
    int unsigned  min_version;
    int unsigned  store_version;
    int           expect_latency;
    logic [31:0]  ctrl_value;
    bit           accepted;
    bit           done;
    bit           lost;
    int           status;
    logic [255:0] data;

    function new(int port_number, int operation, sector_t address, logic [31:0] pc_value);
      port           = port_number;
      op             = operation;
      addr           = address;
      pc             = pc_value;
      id             = 0;
      earliest       = 0;
      accept_edge    = -1;
      response_edge  = -1;
      floor          = 0;
      min_version    = 0;
      store_version  = 0;
      expect_latency = -1;
      ctrl_value     = '0;
      accepted       = 0;
      done           = 0;
      lost           = 0;
      status         = -1;
      data           = '0;
    endfunction

    function int latency();
      return int'(response_edge - accept_edge);
    endfunction

    function int register_index();
      return int'(addr[3:0]);
    endfunction

    function bit is_write();
      return addr[4];
    endfunction

    function int expected_status();
      case (op)
        OP_LOAD:   return STATUS_DATA;
        OP_STORE:  return STATUS_STORE_ACK;
        OP_CONFIG: return (port == 0 && register_index() <= REG_IDENT) ? STATUS_CONFIG : STATUS_ERROR;
        default:   return STATUS_ERROR;
      endcase
    endfunction

    function string describe();
      return $sformatf("port %0d id %0d op %0d addr %h pc %h accepted at edge %0d", port, id, op, addr, pc, accept_edge);
    endfunction
  endclass

  // Counter read whose upper bound is judged some edges after its response
  typedef struct {
    int          index;
    logic [31:0] value;
    longint      check_edge;
  } counter_check_t;

  // ---------------------------------------------------------------------------
  // Model of the cache as seen at its ports
  // ---------------------------------------------------------------------------
  class l1d_model;
    l1d_random   random;
    bit          trace;
    bit          failed;
    string       failure;

    // L2 memory: the newest version of each sector, and the version of the
    // newest store to it whose STORE_ACK has been seen
    int unsigned memory[sector_t];
    int unsigned acked[sector_t];

    // Requests accepted and not yet answered, by port * 256 + id
    l1d_request  outstanding[int];
    int          port_outstanding [4];
    longint      outstanding_bound;

    // Register model and counts since the last reset
    logic [31:0] ctrl;
    longint      data_responses;
    longint      data_through[int];
    longint      loads_accepted;
    longint      prefetch_fetches;
    longint      prefetch_through[int];
    logic [31:0] last_counter[int];
    counter_check_t counter_checks[$];
    longint      last_edge;

    // Statistics
    longint      responses;
    longint      data_bytes;

    function new(longint unsigned seed);
      random            = new(seed);
      trace             = 0;
      failed            = 0;
      failure           = "";
      outstanding_bound = 3000;
      responses         = 0;
      data_bytes        = 0;
      last_edge         = 0;
      reset();
    endfunction

    function void fail(string reason);
      if (!failed) begin
        failed  = 1;
        failure = reason;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Memory
    // -------------------------------------------------------------------------
    function int unsigned version_of(sector_t address);
      return memory.exists(address) ? memory[address] : 0;
    endfunction

    function int unsigned acked_of(sector_t address);
      return acked.exists(address) ? acked[address] : 0;
    endfunction

    // A store's write data reaching L2
    function int unsigned write(sector_t address);
      memory[address] = version_of(address) + 1;
      return memory[address];
    endfunction

    // -------------------------------------------------------------------------
    // Reset of the cache: requests in flight and counts are forgotten
    // -------------------------------------------------------------------------
    function void reset();
      foreach (outstanding[key]) outstanding[key].lost = 1;
      outstanding.delete();
      port_outstanding = '{0, 0, 0, 0};
      ctrl             = CTRL_RESET;
      data_responses   = 0;
      loads_accepted   = 0;
      prefetch_fetches = 0;
      data_through.delete();
      prefetch_through.delete();
      last_counter.delete();
      counter_checks.delete();
    endfunction

    // -------------------------------------------------------------------------
    // Transfer of a request at an edge
    // -------------------------------------------------------------------------
    function void accept(l1d_request request, longint edge_number);
      int key;
      key = request.port * 256 + int'(request.id);
      if (outstanding.exists(key))
        fail($sformatf("bench reused id %0d on port %0d", request.id, request.port));
      request.accepted    = 1;
      request.accept_edge = edge_number;
      if (trace) $display("%0d: accept port %0d id %0d op %0d addr %h pc %h", edge_number, request.port, request.id,
                          request.op, request.addr, request.pc);
      request.floor       = acked_of(request.addr);
      outstanding[key]    = request;
      port_outstanding[request.port]++;
      if (request.op == OP_LOAD) loads_accepted++;
      if (request.op == OP_CONFIG && request.port == 0 && request.is_write() && request.register_index() == REG_CTRL)
        ctrl = request.pc & CTRL_BITS;
      request.ctrl_value = ctrl;
    endfunction

    function bit busy();
      return outstanding.size() != 0;
    endfunction

    // -------------------------------------------------------------------------
    // Response at an edge
    // -------------------------------------------------------------------------
    function void respond(int port, int status, logic [7:0] id, logic [255:0] data, longint edge_number);
      l1d_request  request;
      int          key;
      int unsigned version;
      key = port * 256 + int'(id);
      if (trace) $display("%0d: return port %0d id %0d status %0d data %h", edge_number, port, id, status, data[63:0]);
      if (!outstanding.exists(key)) begin
        fail($sformatf("port %0d returned id %0d status %0d with no such request outstanding", port, id, status));
        return;
      end
      request = outstanding[key];
      outstanding.delete(key);
      port_outstanding[port]--;
      request.done          = 1;
      request.response_edge = edge_number;
      request.status        = status;
      request.data          = data;
      responses++;

      if (status != request.expected_status()) begin
        fail($sformatf("status %0d, expected %0d, for %s", status, request.expected_status(), request.describe()));
        return;
      end
      if (request.latency() < HIT_LATENCY)
        fail($sformatf("response after %0d edges, below %0d, for %s", request.latency(), HIT_LATENCY, request.describe()));
      if (request.expect_latency >= 0 && request.latency() != request.expect_latency)
        fail($sformatf("response after %0d edges, expected %0d, for %s", request.latency(), request.expect_latency,
                       request.describe()));

      case (status)
        STATUS_DATA: begin
          version = data[31:0];
          data_responses++;
          data_bytes += 32;
          if (data !== sector_data(request.addr, version))
            fail($sformatf("data %h is no version of sector %h, for %s", data, request.addr, request.describe()));
          else if (version < request.floor)
            fail($sformatf("version %0d is older than the acknowledged store's %0d, for %s", version, request.floor,
                           request.describe()));
          else if (version < request.min_version)
            fail($sformatf("version %0d is older than %0d, the oldest allowed here, for %s", version, request.min_version,
                           request.describe()));
          else if (version > version_of(request.addr))
            fail($sformatf("version %0d is newer than L2 memory's %0d, for %s", version, version_of(request.addr),
                           request.describe()));
        end
        STATUS_STORE_ACK: begin
          if (data !== '0) fail($sformatf("STORE_ACK with data %h for %s", data, request.describe()));
          if (request.store_version > acked_of(request.addr)) acked[request.addr] = request.store_version;
        end
        STATUS_ERROR: begin
          if (data !== '0) fail($sformatf("ERROR with data %h for %s", data, request.describe()));
        end
        default: begin
          if (data[255:32] !== '0) fail($sformatf("CONFIG response with data %h above bit 31 for %s", data, request.describe()));
          check_register(request, data[31:0], edge_number);
        end
      endcase
    endfunction

    // -------------------------------------------------------------------------
    // Register values
    // -------------------------------------------------------------------------
    function longint count_through(longint counts[int], longint edge_number, longint current);
      if (edge_number >= last_edge) return current;
      if (counts.exists(int'(edge_number % 256))) return counts[int'(edge_number % 256)];
      return 0;
    endfunction

    function void check_register(l1d_request request, logic [31:0] value, longint edge_number);
      int index;
      longint lower;
      index = request.register_index();
      case (index)
        REG_CTRL:
          if (value !== request.ctrl_value)
            fail($sformatf("CTRL reads %h, expected %h, for %s", value, request.ctrl_value, request.describe()));
        REG_INVALIDATE:
          if (value !== 0) fail($sformatf("INVALIDATE reads %h for %s", value, request.describe()));
        REG_IDENT:
          if (value !== IDENT_VALUE) fail($sformatf("IDENT reads %h for %s", value, request.describe()));
        default: begin
          // Counters: never below what had surely happened before the read,
          // never above what happened up to some edges after it
          if (last_counter.exists(index) && value < last_counter[index])
            fail($sformatf("register %0d went back from %0d to %0d", index, last_counter[index], value));
          last_counter[index] = value;
          lower = 0;
          if (index == REG_HITS)       lower = count_through(data_through, request.accept_edge - 1, data_responses);
          if (index == REG_PREFETCHES) lower = count_through(prefetch_through, request.accept_edge - 1, prefetch_fetches);
          if (longint'(value) < lower)
            fail($sformatf("register %0d reads %0d, below the %0d seen at the ports, for %s", index, value, lower,
                           request.describe()));
          if (index == REG_MISSES && longint'(value) > loads_accepted)
            fail($sformatf("MISSES reads %0d, above the %0d loads accepted", value, loads_accepted));
          if (index == REG_HITS)
            counter_checks.push_back('{index: index, value: value, check_edge: edge_number + COUNTER_SLACK});
        end
      endcase
    endfunction

    // -------------------------------------------------------------------------
    // Per-edge work, after the responses of that edge
    // -------------------------------------------------------------------------
    function void note_prefetch_fetch();
      prefetch_fetches++;
    endfunction

    function void end_of_edge(longint edge_number);
      last_edge = edge_number;
      data_through[int'(edge_number % 256)]     = data_responses;
      prefetch_through[int'(edge_number % 256)] = prefetch_fetches;
      while (counter_checks.size() != 0 && counter_checks[0].check_edge <= edge_number) begin
        if (longint'(counter_checks[0].value) > data_responses)
          fail($sformatf("HITS read %0d, above the %0d DATA responses seen", counter_checks[0].value, data_responses));
        void'(counter_checks.pop_front());
      end
      if (edge_number % 16 == 0)
        foreach (outstanding[key])
          if (edge_number - outstanding[key].accept_edge > outstanding_bound)
            fail($sformatf("no response within %0d edges for %s", outstanding_bound, outstanding[key].describe()));
    endfunction
  endclass

  // The one model of a run, shared by the bench's modules
  l1d_model model;

endpackage
