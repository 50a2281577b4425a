// -----------------------------------------------------------------------------
// l1d_tb.sv
// Self-checking top-level testbench of Longbill-L1D
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module l1d_tb;
  import l1d_model_pkg::*;

  // ---------------------------------------------------------------------------
  // Clock, reset and pins
  // ---------------------------------------------------------------------------
  real    period_ns = 0.943;
  real    high_ns   = 0.471;
  real    low_ns    = 0.472;
  logic   clk       = 0;
  logic   rst_n     = 0;
  longint edges     = 0;

  logic         req_valid  [4];
  logic         req_ready  [4];
  logic [1:0]   req_op     [4];
  logic [42:0]  req_addr   [4];
  logic [31:0]  req_pc     [4];
  logic [7:0]   req_id     [4];
  logic         ret_valid  [4];
  logic [1:0]   ret_status [4];
  logic [7:0]   ret_id     [4];
  logic [255:0] ret_data   [4];

  logic         l2_req_valid;
  logic         l2_req_ready;
  logic [40:0]  l2_req_addr;
  logic [3:0]   l2_req_sectors;
  logic         l2_req_prefetch;
  logic         l2_fill_valid;
  logic [42:0]  l2_fill_addr;
  logic [255:0] l2_fill_data;
  logic         l2_fill_credit;
  logic         l2_fill_reset;

  logic         scan_en   = 0;
  logic         test_mode = 0;
  logic [19:0]  scan_in   = '0;
  logic [19:0]  scan_out;

  l1d_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .lsu_req0_valid  (req_valid[0]),
    .lsu_req0_ready  (req_ready[0]),
    .lsu_req0_op     (req_op[0]),
    .lsu_req0_addr   (req_addr[0]),
    .lsu_req0_pc     (req_pc[0]),
    .lsu_req0_id     (req_id[0]),
    .lsu_req1_valid  (req_valid[1]),
    .lsu_req1_ready  (req_ready[1]),
    .lsu_req1_op     (req_op[1]),
    .lsu_req1_addr   (req_addr[1]),
    .lsu_req1_pc     (req_pc[1]),
    .lsu_req1_id     (req_id[1]),
    .lsu_req2_valid  (req_valid[2]),
    .lsu_req2_ready  (req_ready[2]),
    .lsu_req2_op     (req_op[2]),
    .lsu_req2_addr   (req_addr[2]),
    .lsu_req2_pc     (req_pc[2]),
    .lsu_req2_id     (req_id[2]),
    .lsu_req3_valid  (req_valid[3]),
    .lsu_req3_ready  (req_ready[3]),
    .lsu_req3_op     (req_op[3]),
    .lsu_req3_addr   (req_addr[3]),
    .lsu_req3_pc     (req_pc[3]),
    .lsu_req3_id     (req_id[3]),
    .lsu_ret0_valid  (ret_valid[0]),
    .lsu_ret0_status (ret_status[0]),
    .lsu_ret0_id     (ret_id[0]),
    .lsu_ret0_data   (ret_data[0]),
    .lsu_ret1_valid  (ret_valid[1]),
    .lsu_ret1_status (ret_status[1]),
    .lsu_ret1_id     (ret_id[1]),
    .lsu_ret1_data   (ret_data[1]),
    .lsu_ret2_valid  (ret_valid[2]),
    .lsu_ret2_status (ret_status[2]),
    .lsu_ret2_id     (ret_id[2]),
    .lsu_ret2_data   (ret_data[2]),
    .lsu_ret3_valid  (ret_valid[3]),
    .lsu_ret3_status (ret_status[3]),
    .lsu_ret3_id     (ret_id[3]),
    .lsu_ret3_data   (ret_data[3]),
    .l2_req_valid    (l2_req_valid),
    .l2_req_ready    (l2_req_ready),
    .l2_req_addr     (l2_req_addr),
    .l2_req_sectors  (l2_req_sectors),
    .l2_req_prefetch (l2_req_prefetch),
    .l2_fill_valid   (l2_fill_valid),
    .l2_fill_addr    (l2_fill_addr),
    .l2_fill_data    (l2_fill_data),
    .l2_fill_credit  (l2_fill_credit),
    .l2_fill_reset   (l2_fill_reset),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  l1d_tb_l2 l2 (
    .l2_req_valid    (l2_req_valid),
    .l2_req_ready    (l2_req_ready),
    .l2_req_addr     (l2_req_addr),
    .l2_req_sectors  (l2_req_sectors),
    .l2_req_prefetch (l2_req_prefetch),
    .l2_fill_valid   (l2_fill_valid),
    .l2_fill_addr    (l2_fill_addr),
    .l2_fill_data    (l2_fill_data),
    .l2_fill_credit  (l2_fill_credit),
    .l2_fill_reset   (l2_fill_reset)
  );

  always @(posedge clk) edges <= edges + 1;

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------
  string  test_name   = "";
  int     seed        = 1;
  longint now         = 0;
  longint cycle_limit = 40000;
  bit     checking    = 0;

  bit     reset_low   = 1;
  bit     reset_test  = 0;
  longint fall_cycle  = 0;
  longint rise_cycle  = 0;

  l1d_request port_queue [4][$];
  l1d_request presented  [4];
  bit         id_busy    [4][256];
  int         id_next    [4];
  int         port_count [4];
  int         port_limit = 48;

  longint unsigned tag_counter = 64'h100;
  int unsigned     pc_counter  = 1;

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------
  task automatic finish_fail(string reason);
    $display("test %s failed at edge %0d (%0t)", test_name, now, $realtime);
    $display("BENCH FAIL %s", reason);
    $finish;
  endtask

  // A test of several cases gathers their faults and judges them at its
  // end, so that one run shows every case that fails
  string case_faults[$];

  function automatic void case_fault(string reason);
    $display("%s: %s", test_name, reason);
    case_faults.push_back(reason);
  endfunction

  function automatic void judge_cases();
    if (case_faults.size() != 0)
      model.fail($sformatf("%s (%0d faults in all)", case_faults[0], case_faults.size()));
    case_faults.delete();
  endfunction

  // ---------------------------------------------------------------------------
  // One cycle: every check and drive happens at the falling edge, then the
  // test thread runs
  // ---------------------------------------------------------------------------
  event cycle_done;

  always @(negedge clk) begin
    now = edges;
    watch_reset();
    if (checking) begin
      watch_known();
      if (!in_reset_window()) collect_responses();
      watch_ready();
      l2.tick(now, reset_low || now <= rise_cycle + 4);
      drive_ports();
      model.end_of_edge(now);
      if (model.failed) finish_fail(model.failure);
    end
    if (now > cycle_limit) finish_fail($sformatf("watchdog: %0d cycles without the end of the run", cycle_limit));
    -> cycle_done;
  end

  task automatic step();
    @(cycle_done);
  endtask

  task automatic run(int cycles);
    repeat (cycles) step();
  endtask

  // ---------------------------------------------------------------------------
  // Reset of the cache and its visible behaviour
  // ---------------------------------------------------------------------------
  // Edges of the latest reset: the cache enters reset at the third edge
  // after rst_n falls and starts to leave it at the third after it rises,
  // both the next edge in test mode. A reset taken in test mode keeps its
  // edges after test_mode falls, which the bench may do as soon as the
  // ports are ready again.
  function automatic longint entry_edge_of_reset();
    return fall_cycle + (reset_test ? 1 : 3);
  endfunction

  function automatic longint leave_edge_of_reset();
    return rise_cycle + (reset_test ? 1 : 3);
  endfunction

  // Ready and l2_fill_reset are gated with the region reset registers, so
  // they are in reset from the entry edge
  function automatic bit in_reset();
    return now >= entry_edge_of_reset() && (reset_low || now <= leave_edge_of_reset());
  endfunction

  // The other outputs are cleared at the edge after the entry edge, which
  // also clears every request transferred up to the entry edge
  function automatic bit in_reset_window();
    return now > entry_edge_of_reset() && (reset_low || now <= leave_edge_of_reset());
  endfunction

  function automatic void forget_requests();
    model.reset();
    for (int port = 0; port < 4; port++) begin
      foreach (id_busy[port][id]) id_busy[port][id] = 0;
      port_count[port] = 0;
      if (presented[port] != null) begin
        id_busy[port][presented[port].id] = 1;
        port_count[port] = 1;
      end
    end
  endfunction

  function automatic void watch_reset();
    if (reset_low) reset_test = test_mode;
    if (now == entry_edge_of_reset() + 1) begin
      forget_requests();
      checking = 1;
    end
    if (checking && in_reset()) begin
      for (int port = 0; port < 4; port++)
        if (req_ready[port] !== 0)
          model.fail($sformatf("lsu_req%0d_ready high in cycle %0d, the cache in reset from edge %0d", port, now,
                               entry_edge_of_reset()));
      if (l2_fill_reset !== 1)
        model.fail($sformatf("l2_fill_reset low in cycle %0d, the cache in reset from edge %0d", now,
                             entry_edge_of_reset()));
    end
    if (checking && in_reset_window()) begin
      for (int port = 0; port < 4; port++)
        if (ret_valid[port] !== 0) model.fail($sformatf("lsu_ret%0d_valid high in reset", port));
      if (l2_req_valid !== 0)   model.fail("l2_req_valid high in reset");
      if (l2_fill_credit !== 0) model.fail("l2_fill_credit high in reset");
    end
    if (checking && !reset_low && now == leave_edge_of_reset() + 1 && l2_fill_reset !== 0)
      model.fail($sformatf("l2_fill_reset still high in cycle %0d, rst_n rose in cycle %0d", now, rise_cycle));
    if (checking && !reset_low && now == rise_cycle + 4)
      for (int port = 0; port < 4; port++)
        if (req_ready[port] !== 1)
          model.fail($sformatf("lsu_req%0d_ready still low four cycles after rst_n rose", port));
  endfunction

  // Once reset has acted, no valid, ready or credit output is unknown, and
  // neither is any field that a valid output qualifies. A two-state
  // simulator shows unknown values as random ones, which only the value
  // checks can catch, so the run says which case applies.
  logic unknown_probe = 1'bx;

  function automatic void watch_known();
    for (int port = 0; port < 4; port++) begin
      if ($isunknown({req_ready[port], ret_valid[port]}))
        model.fail($sformatf("lsu_req%0d_ready or lsu_ret%0d_valid unknown", port, port));
      if (ret_valid[port] === 1 && $isunknown({ret_status[port], ret_id[port], ret_data[port]}))
        model.fail($sformatf("lsu_ret%0d response fields unknown while valid", port));
    end
    if ($isunknown({l2_req_valid, l2_fill_credit, l2_fill_reset}))
      model.fail("l2_req_valid, l2_fill_credit or l2_fill_reset unknown");
    if (l2_req_valid === 1 && $isunknown({l2_req_addr, l2_req_sectors, l2_req_prefetch}))
      model.fail("fetch fields unknown while l2_req_valid is high");
  endfunction

  // A port with at most one request in the cache has room in its buffer of
  // two. Ready is registered, so the condition must hold for two cycles.
  int room_cycles [4] = '{0, 0, 0, 0};

  function automatic void watch_ready();
    for (int port = 0; port < 4; port++) begin
      if (reset_low || now <= rise_cycle + 4 || model.port_outstanding[port] > 1) room_cycles[port] = 0;
      else room_cycles[port]++;
      if (room_cycles[port] >= 2 && req_ready[port] !== 1)
        model.fail($sformatf("lsu_req%0d_ready low with %0d requests of the port in the cache", port,
                             model.port_outstanding[port]));
    end
  endfunction

  // rst_n must stay low for at least three cycles, so the bench applies no
  // shorter reset: the cache's reset behaviour is defined only for those.
  task automatic apply_reset(int low_cycles);
    if (low_cycles < 3) model.fail($sformatf("bench: reset of %0d cycles, shorter than three", low_cycles));
    rst_n      = 0;
    reset_low  = 1;
    fall_cycle = now;
    run(low_cycles);
    rst_n      = 1;
    reset_low  = 0;
    rise_cycle = now;
  endtask

  task automatic wait_ready();
    while (!(req_ready[0] && req_ready[1] && req_ready[2] && req_ready[3]) || in_reset() || reset_low) step();
  endtask

  // ---------------------------------------------------------------------------
  // Responses
  // ---------------------------------------------------------------------------
  function automatic void collect_responses();
    for (int port = 0; port < 4; port++)
      if (ret_valid[port]) begin
        model.respond(port, int'(ret_status[port]), ret_id[port], ret_data[port], now);
        if (id_busy[port][ret_id[port]] && (presented[port] == null || presented[port].id != ret_id[port])) begin
          id_busy[port][ret_id[port]] = 0;
          port_count[port]--;
        end
      end
  endfunction

  // ---------------------------------------------------------------------------
  // Request ports: valid is held with every field until the transfer
  // ---------------------------------------------------------------------------
  function automatic int free_id(int port);
    for (int step_count = 0; step_count < 256; step_count++) begin
      int id;
      id = (id_next[port] + step_count) % 256;
      if (!id_busy[port][id]) begin
        id_next[port] = (id + 1) % 256;
        return id;
      end
    end
    return -1;
  endfunction

  function automatic void drive_ports();
    for (int port = 0; port < 4; port++) begin
      if (presented[port] == null) begin
        req_valid[port] = 0;
        req_op[port]    = '0;
        req_addr[port]  = '0;
        req_pc[port]    = '0;
        req_id[port]    = '0;
        if (port_queue[port].size() != 0 && port_queue[port][0].earliest <= now + 1 && port_count[port] < port_limit) begin
          int id;
          id = free_id(port);
          if (id >= 0) begin
            l1d_request request;
            request            = port_queue[port].pop_front();
            request.id         = 8'(id);
            id_busy[port][id]  = 1;
            port_count[port]++;
            presented[port]    = request;
            req_valid[port]    = 1;
            req_op[port]       = 2'(request.op);
            req_addr[port]     = request.addr;
            req_pc[port]       = request.pc;
            req_id[port]       = request.id;
          end
        end
      end
      if (presented[port] != null && req_ready[port] === 1) begin
        model.accept(presented[port], now + 1);
        presented[port] = null;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Request tasks
  // ---------------------------------------------------------------------------
  // Odd multipliers spread the counters over every address and PC bit while
  // keeping them distinct
  function automatic longint unsigned fresh_tag();
    tag_counter++;
    return (tag_counter * 64'h2_9E37_79B1) & 64'h3_FFFF_FFFF;
  endfunction

  // PCs differ in bits 20:10, so no two share a history entry
  function automatic logic [31:0] fresh_pc();
    pc_counter++;
    return {11'((pc_counter * 977) % 2048), 11'((pc_counter * 725) % 2048), 8'((pc_counter * 73) % 256), 2'b00};
  endfunction

  // A fresh PC with a chosen history set for a given trigger offset
  function automatic logic [31:0] pc_for_set(int set, int offset);
    logic [31:0] pc;
    pc      = fresh_pc();
    pc[9:2] = 8'(set) ^ {4'(offset), 4'(offset)};
    return pc;
  endfunction

  function automatic l1d_request issue(int port, int op, sector_t address, logic [31:0] pc, int delay);
    l1d_request request;
    request          = new(port, op, address, pc);
    request.earliest = now + 2 + delay;
    port_queue[port].push_back(request);
    return request;
  endfunction

  function automatic l1d_request load(int port, sector_t address, logic [31:0] pc, int delay = 0);
    return issue(port, OP_LOAD, address, pc, delay);
  endfunction

  // The write data reaches L2 now and the STORE request follows after the
  // delay, as the load-store unit waits for the L2's acknowledgement
  function automatic l1d_request store(int port, sector_t address, int delay = 1);
    l1d_request request;
    int unsigned version;
    version               = model.write(address);
    request               = issue(port, OP_STORE, address, 32'h5000_0000 | (32'(port) << 2), delay < 1 ? 1 : delay);
    request.store_version = version;
    return request;
  endfunction

  function automatic l1d_request config_access(int port, int index, bit write, logic [31:0] value, int delay = 0);
    sector_t address;
    address = '0;
    address[3:0] = 4'(index);
    address[4]   = write;
    return issue(port, OP_CONFIG, address, value, delay);
  endfunction

  task automatic wait_done(l1d_request request);
    while (!request.done && !request.lost) step();
  endtask

  task automatic wait_accepted(l1d_request request);
    while (!request.accepted && !request.lost) step();
  endtask

  task automatic wait_all(l1d_request requests[$]);
    foreach (requests[index]) wait_done(requests[index]);
  endtask

  function automatic bit queues_empty();
    for (int port = 0; port < 4; port++)
      if (port_queue[port].size() != 0 || presented[port] != null) return 0;
    return 1;
  endfunction

  function automatic bit ports_idle();
    return queues_empty() && !model.busy();
  endfunction

  task automatic wait_idle();
    while (!ports_idle()) step();
  endtask

  task automatic read_register(int index, output logic [31:0] value);
    l1d_request request;
    request = config_access(0, index, 0, 0);
    wait_done(request);
    value = request.data[31:0];
  endtask

  task automatic write_register(int index, logic [31:0] value);
    l1d_request request;
    request = config_access(0, index, 1, value);
    wait_done(request);
  endtask

  // Loads every sector of a list, four a cycle, and waits for them
  task automatic warm(sector_t sectors[$], logic [31:0] pc);
    foreach (sectors[index]) void'(load(index % 4, sectors[index], pc + 32'(4 * (index % 8)), 1 + index / 4));
    wait_idle();
  endtask

  function automatic void expect_fetches(sector_t address, int expected, string what);
    if (l2.fetched(address) != expected)
      model.fail($sformatf("%s: sector %h fetched %0d times, expected %0d", what, address, l2.fetched(address), expected));
  endfunction

  // A load that waits on its sector is answered after at most the given
  // number of fills of it, with the data of one of them. A fill taken less
  // than HIT_LATENCY edges before the response cannot have served it.
  function automatic string wait_fault(l1d_request request, int most);
    longint      end_edge;
    int          fills;
    int unsigned version;
    if (!request.done) return $sformatf("%s not answered", request.describe());
    end_edge = request.response_edge - HIT_LATENCY;
    fills    = l2.beats_between(request.addr, request.accept_edge, end_edge);
    version  = request.data[31:0];
    if (fills > most)
      return $sformatf("answered after %0d fills of its sector, more than %0d, for %s", fills, most, request.describe());
    if (!l2.beat_carried(request.addr, version, request.accept_edge, end_edge))
      return $sformatf("version %0d carried by none of the %0d fills of its sector while it waited, for %s", version, fills,
                       request.describe());
    return "";
  endfunction

  function automatic void expect_wait(l1d_request request, int most, string what);
    string fault;
    fault = wait_fault(request, most);
    if (fault != "") model.fail($sformatf("%s: %s", what, fault));
  endfunction

  // ---------------------------------------------------------------------------
  // Random traffic over a pool of sectors
  // ---------------------------------------------------------------------------
  sector_t pool[$];
  logic [31:0] pool_pcs[$];

  function automatic void make_pool(int tags, int sets, int first_set, int pcs);
    longint unsigned tag_list[$];
    pool.delete();
    pool_pcs.delete();
    for (int tag = 0; tag < tags; tag++) tag_list.push_back(fresh_tag());
    for (int tag = 0; tag < tags; tag++)
      for (int set = 0; set < sets; set++)
        for (int bank = 0; bank < 4; bank++)
          for (int sector = 0; sector < 4; sector++)
            pool.push_back(make_sector(tag_list[tag], first_set + set, bank, sector));
    for (int index = 0; index < pcs; index++) pool_pcs.push_back(fresh_pc());
  endfunction

  function automatic sector_t pool_pick();
    return pool[model.random.range(0, pool.size() - 1)];
  endfunction

  function automatic logic [31:0] pool_pc();
    return pool_pcs[model.random.range(0, pool_pcs.size() - 1)];
  endfunction

  // One cycle of random requests
  function automatic void random_cycle(int issue_percent, int store_percent, int config_percent, int store_delay_max);
    for (int port = 0; port < 4; port++) begin
      int choice;
      if (port_queue[port].size() > 2 || !model.random.chance(issue_percent)) continue;
      choice = model.random.range(0, 99);
      if (choice < store_percent)
        void'(store(port, pool_pick(), model.random.range(1, store_delay_max)));
      else if (choice < store_percent + config_percent) begin
        if (port == 0) void'(config_access(0, model.random.range(0, 7), 0, 0, 0));
        else if (model.random.chance(50)) void'(config_access(port, model.random.range(0, 6), model.random.chance(30), 32'h30, 0));
        else void'(issue(port, OP_RESERVED, pool_pick(), pool_pc(), 0));
      end else
        void'(load(port, pool_pick(), pool_pc(), 0));
    end
  endfunction

  task automatic random_traffic(int cycles, int issue_percent, int store_percent, int config_percent, int store_delay_max);
    repeat (cycles) begin
      random_cycle(issue_percent, store_percent, config_percent, store_delay_max);
      step();
    end
  endtask

  function automatic void l2_timing(int ready_percent, int latency_min, int latency_max, int beat_percent);
    l2.ready_percent = ready_percent;
    l2.latency_min   = latency_min;
    l2.latency_max   = latency_max;
    l2.beat_percent  = beat_percent;
  endfunction

  // ---------------------------------------------------------------------------
  // Footprint tasks
  // ---------------------------------------------------------------------------

  // The other sectors of a footprint, read by the four ports at full rate
  // right behind the trigger, each cycle in four different banks
  function automatic void footprint_reads(sector_t base, int trigger, logic [15:0] footprint, logic [31:0] pc, int start);
    int remaining [4][$];
    int cycle;
    for (int offset = 0; offset < 16; offset++)
      if (footprint[offset] && offset != trigger) remaining[offset / 4].push_back(offset);
    cycle = 0;
    while (remaining[0].size() + remaining[1].size() + remaining[2].size() + remaining[3].size() != 0) begin
      for (int port = 0; port < 4; port++) begin
        int bank;
        bank = (port + cycle) % 4;
        if (remaining[bank].size() != 0)
          void'(load(port, region_sector(base, remaining[bank].pop_front()), pc, start + cycle));
      end
      cycle++;
    end
  endfunction

  task automatic footprint_burst(sector_t base, int trigger, logic [15:0] footprint, logic [31:0] pc, bit wait_for_it = 1);
    while (!queues_empty()) step();
    void'(load(0, region_sector(base, trigger), pc, 1));
    footprint_reads(base, trigger, footprint, pc, 2);
    if (wait_for_it) wait_idle();
  endtask

  // Seven new lines through the set of one bank, one at a time, replace the
  // region's line there whatever the victim pointer's start
  task automatic evict_line(sector_t base, int bank);
    l1d_request request;
    for (int count = 0; count < 7; count++) begin
      request = load(0, make_sector(fresh_tag(), set_of(base), bank, 0), evict_pc());
      wait_done(request);
    end
    run(60);
  endtask

  // The same for several banks at once, one load a bank in each step, so
  // that the eviction records of one bank stay far apart
  task automatic evict_lines(sector_t base, logic [3:0] banks);
    l1d_request requests[$];
    for (int count = 0; count < 7; count++) begin
      requests.delete();
      for (int bank = 0; bank < 4; bank++)
        if (banks[bank]) requests.push_back(load(bank, make_sector(fresh_tag(), set_of(base), bank, 0), evict_pc()));
      wait_all(requests);
    end
    run(60);
  endtask

  // Loads that evict lines train history entries of their own. While a test
  // fills one history set, their PCs are moved one set away from it, which
  // no trigger offset can reach.
  int kept_set = -1;

  function automatic logic [31:0] evict_pc();
    logic [31:0] pc;
    pc = fresh_pc();
    if (kept_set >= 0) pc[9:2] = 8'(kept_set) ^ 8'h01;
    return pc;
  endfunction

  // A lone trigger, then the prefetch fetches of its region must name
  // exactly the expected sectors. The footprint's reads follow if asked.
  task automatic expect_prediction(sector_t base, int trigger, logic [15:0] footprint, logic [31:0] pc,
                                   logic [15:0] expected, bit touch, string what);
    longint      start;
    logic [15:0] seen;
    l1d_request  request;
    int          previous [16];
    start   = now;
    request = load(0, region_sector(base, trigger), pc, 1);
    wait_done(request);
    run(150);
    seen = l2.prefetched_in_region(base, start);
    $display("%s: prefetch fetches named %h, expected %h", what, seen, expected);
    if (seen != expected)
      model.fail($sformatf("%s: prefetch fetches named sectors %h of the region, expected %h", what, seen, expected));
    if (touch) begin
      for (int offset = 0; offset < 16; offset++) previous[offset] = l2.fetched(region_sector(base, offset));
      footprint_reads(base, trigger, footprint, pc, 1);
      wait_idle();
      for (int offset = 0; offset < 16; offset++)
        if (expected[offset] && l2.fetched(region_sector(base, offset)) != previous[offset])
          model.fail($sformatf("%s: prefetched sector %h fetched again by a demand load", what,
                               region_sector(base, offset)));
    end
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // workload: sustained four-port hits, throughput and latency figures
  // ---------------------------------------------------------------------------
  task automatic test_workload();
    sector_t     working [4][$];
    sector_t     all_sectors[$];
    l1d_request  window[$];
    l1d_request  request;
    longint      tags [2];
    longint      first_accept;
    longint      last_accept;
    longint      window_start;
    longint      window_end;
    longint      bytes;
    int          latency_max;
    int          isolated;
    int          count_at [longint];
    real         bytes_per_cycle;
    int          window_cycles;

    tags[0] = fresh_tag();
    tags[1] = fresh_tag();
    make_pool(1, 8, 0, 8);
    for (int tag = 0; tag < 2; tag++)
      for (int set = 0; set < 8; set++)
        for (int bank = 0; bank < 4; bank++)
          for (int sector = 0; sector < 4; sector++) begin
            working[bank].push_back(make_sector(tags[tag], set, bank, sector));
            all_sectors.push_back(make_sector(tags[tag], set, bank, sector));
          end

    // Warm-up fills the working set
    warm(all_sectors, 32'h4100_0000);
    run(40);

    // Hit without contention
    request = load(0, working[2][5], 32'h4100_0040);
    wait_done(request);
    isolated = request.latency();
    run(20);

    // Four ports in four different banks every cycle
    window_cycles = 1600;
    for (int cycle = 0; cycle < window_cycles; cycle++)
      for (int port = 0; port < 4; port++) begin
        int bank;
        bank = (port + cycle + cycle / 7) % 4;
        window.push_back(load(port, working[bank][model.random.range(0, working[bank].size() - 1)],
                              32'h4100_0000 + 32'(4 * model.random.range(0, 15)), 1 + cycle));
      end
    wait_all(window);

    first_accept = window[0].accept_edge;
    last_accept  = window[0].accept_edge;
    latency_max  = isolated;
    foreach (window[index]) begin
      if (window[index].accept_edge < first_accept) first_accept = window[index].accept_edge;
      if (window[index].accept_edge > last_accept) last_accept = window[index].accept_edge;
      if (window[index].latency() > latency_max) latency_max = window[index].latency();
      if (count_at.exists(window[index].response_edge)) count_at[window[index].response_edge]++;
      else count_at[window[index].response_edge] = 1;
    end
    window_start = first_accept + HIT_LATENCY + 16;
    window_end   = last_accept + HIT_LATENCY - 16;
    bytes = 0;
    for (longint edge_number = window_start; edge_number <= window_end; edge_number++)
      if (count_at.exists(edge_number)) bytes += 32 * count_at[edge_number];
    bytes_per_cycle = real'(bytes) / real'(window_end - window_start + 1);
    $display("FIGURE hit_bytes_per_cycle %0.2f", bytes_per_cycle);
    $display("FIGURE hit_latency_cycles %0d", latency_max);
    $display("workload: %0d hits accepted over %0d edges, isolated hit %0d edges", window.size(),
             last_accept - first_accept + 1, isolated);
    if (bytes != 128 * (window_end - window_start + 1))
      model.fail($sformatf("four ports hitting four banks returned %0.2f bytes a cycle, not 128", bytes_per_cycle));
    if (latency_max != HIT_LATENCY)
      model.fail($sformatf("hit latency %0d edges without contention, not %0d", latency_max, HIT_LATENCY));

    // Mixed traffic after the window: stores and new lines among the hits
    foreach (working[bank]) foreach (working[bank][index]) pool.push_back(working[bank][index]);
    random_traffic(400, 90, 8, 0, 6);
    wait_idle();
  endtask

  // ---------------------------------------------------------------------------
  // prefetch: training by eviction and by table replacement, prediction
  // ---------------------------------------------------------------------------
  task automatic test_prefetch();
    sector_t     base;
    sector_t     held [4];
    logic [31:0] pc;
    logic [31:0] value;
    logic [31:0] pcs[$];
    int          triggers[$];
    logic [15:0] footprints[$];
    int          predicted;
    longint      start;

    // History sweep after reset
    run(300);

    // Footprint of all 16 sectors, trained when one of the region's lines
    // is evicted
    pc    = fresh_pc();
    base  = make_sector(fresh_tag(), 3, 0, 0);
    start = now;
    footprint_burst(base, 0, 16'hFFFF, pc);
    if (l2.prefetch_fetches_since(start) != 0)
      model.fail("prefetch fetches before any footprint was trained");
    evict_line(base, 0);
    base = make_sector(fresh_tag(), 5, 0, 0);
    expect_prediction(base, 0, 16'hFFFF, pc, 16'hFFFE, 1, "trained by eviction");

    // Confidence up: a prefetched line whose sectors were read is evicted
    evict_line(base, 1);
    write_register(REG_CTRL, 32'h31);
    expect_prediction(make_sector(fresh_tag(), 7, 0, 0), 0, 16'hFFFF, pc, 16'hFFFE, 1, "confidence raised to 3");

    // Confidence down: three prefetched lines evicted unread, then the
    // footprint trained again, which keeps the confidence
    write_register(REG_CTRL, CTRL_RESET);
    base = make_sector(fresh_tag(), 6, 0, 0);
    expect_prediction(base, 0, 16'hFFFF, pc, 16'hFFFE, 0, "prefetch left unread");
    for (int bank = 1; bank < 4; bank++) evict_line(base, bank);
    base = make_sector(fresh_tag(), 4, 0, 0);
    footprint_burst(base, 0, 16'hFFFF, pc);
    evict_line(base, 0);
    expect_prediction(make_sector(fresh_tag(), 2, 0, 0), 0, 16'hFFFF, pc, 16'h0000, 1, "confidence lowered");
    write_register(REG_CTRL, 32'h01);
    expect_prediction(make_sector(fresh_tag(), 1, 0, 0), 0, 16'hFFFF, pc, 16'hFFFE, 1, "threshold 0");

    // A prefetch to a set of bank 2 whose four ways are pending is dropped
    for (int way = 0; way < 4; way++) begin
      held[way] = make_sector(fresh_tag(), 0, 2, 0);
      l2.hold[held[way]] = 1;
      void'(load(way, held[way], fresh_pc()));
    end
    for (int way = 0; way < 4; way++) while (l2.fetched(held[way]) == 0) step();
    expect_prediction(make_sector(fresh_tag(), 0, 0, 0), 0, 16'hFFFF, pc, 16'hF0FE, 0, "bank 2 set full of pending lines");
    for (int way = 0; way < 4; way++) l2.release_sector(held[way]);
    wait_idle();
    write_register(REG_CTRL, CTRL_RESET);

    history_aliasing();
    history_ways();
    history_rewrite();
    record_without_prefetch(0, 28);
    record_without_prefetch(12, 29);
    for (int set = 28; set < 32; set += 2)
      for (int pause = 0; pause < 2; pause++) record_of_one_sector(set, pause);
    records_in_burst();

    // More regions than the active-region table holds, each with a PC of its
    // own and without contention, so every generation trains exactly. The
    // first 24 regions have sets to themselves and end by replacement. The
    // next 48 alternate between two sets, so each one's lines are evicted
    // about when its entry would be replaced, and most end by an eviction
    // record. Every PC has a history set of its own, so none replaces
    // another, and each is checked through an alias that triggers in another
    // bank and reaches the same history entry.
    write_register(REG_INVALIDATE, 32'h1);
    pcs.delete();
    triggers.delete();
    footprints.delete();
    for (int region = 0; region < 72; region++) begin
      triggers.push_back(model.random.range(0, 15));
      pcs.push_back(pc_for_set(8'h20 + region, triggers[region]));
      footprints.push_back(16'(model.random.next()) | (16'h1 << triggers[region]));
      footprint_burst(make_sector(fresh_tag(), region < 24 ? 10 + region % 22 : 8 + region % 2, 0, 0), triggers[region],
                      footprints[region], pcs[region]);
    end
    run(60);
    foreach (pcs[region]) begin
      int offset;
      offset = (triggers[region] + 4 * (1 + region % 3)) % 16;
      pcs[region][9:2] = pcs[region][9:2] ^ {4'(triggers[region]), 4'(triggers[region])} ^ {4'(offset), 4'(offset)};
      triggers[region] = offset;
    end
    lone_triggers(pcs, triggers, footprints, "trained by replacement and eviction", predicted);
    $display("prefetch: %0d of 72 footprints trained by replacement and eviction predicted", predicted);
    if (predicted != 72)
      model.fail($sformatf("trained by replacement and eviction: %0d of 72 footprints predicted without contention",
                           predicted));

    read_register(REG_PREFETCHES, value);
    if (value == 0) model.fail("PREFETCHES reads 0 after prefetches were fetched");
    $display("prefetch: PREFETCHES reads %0d", value);

    training_under_load();
    unread_prefetch();
  endtask

  // Trains a footprint through the eviction of the trigger's line
  task automatic train(int trigger, logic [15:0] footprint, logic [31:0] pc, int set);
    sector_t base;
    base = make_sector(fresh_tag(), set, 0, 0);
    footprint_burst(base, trigger, footprint, pc);
    evict_line(base, trigger / 4);
  endtask

  // The history set is PC[9:2] XOR {offset, offset}, so two PCs of one tag
  // whose triggers lie in different banks can share an entry
  task automatic history_aliasing();
    int          offsets [3][2];
    logic [31:0] trained;
    logic [31:0] alias_pc;
    logic [15:0] footprint;
    offsets = '{'{0, 5}, '{9, 14}, '{7, 3}};
    for (int pair = 0; pair < 3; pair++) begin
      trained   = fresh_pc();
      alias_pc  = trained;
      alias_pc[9:2] = trained[9:2] ^ {4'(offsets[pair][1]), 4'(offsets[pair][1])} ^ {4'(offsets[pair][0]), 4'(offsets[pair][0])};
      footprint = 16'(model.random.next()) | (16'h1 << offsets[pair][1]) | (16'h1 << offsets[pair][0]);
      train(offsets[pair][1], footprint, trained, 20 + pair);
      expect_prediction(make_sector(fresh_tag(), 23 + pair, 0, 0), offsets[pair][0], footprint, alias_pc,
                        footprint & ~(16'h1 << offsets[pair][0]), 0, $sformatf("history set shared by offsets %0d and %0d",
                        offsets[pair][1], offsets[pair][0]));
      write_register(REG_INVALIDATE, 32'h1);
    end
  endtask

  // Four PCs fill the four ways of one history set, each way then takes a
  // new footprint for its own PC, and a fifth PC replaces exactly one of
  // them. Invalidate-all between the steps ends every active region, so no
  // other training reaches the set.
  task automatic history_ways();
    logic [31:0] pcs [5];
    logic [15:0] footprints [5];
    int          kept;
    bit          hit;
    kept_set = 8'h9C;
    for (int index = 0; index < 5; index++) begin
      pcs[index]        = pc_for_set(kept_set, 2);
      pcs[index][20]    = index % 2;
      footprints[index] = 16'(model.random.next()) | 16'h0004 | (16'h1 << (8 + index));
    end
    for (int index = 0; index < 4; index++) begin
      write_register(REG_INVALIDATE, 32'h1);
      train(2, footprints[index], pcs[index], 4 + index);
    end
    for (int index = 0; index < 4; index++) begin
      predicts(hit, pcs[index], 2, footprints[index], 8 + index);
      if (!hit) model.fail($sformatf("history way check: PC %h of four in one set lost its footprint %h", pcs[index],
                                     footprints[index]));
    end

    // Every way's confidence goes up by one, as a prefetched sector of
    // bank 2 is read and its line evicted
    for (int index = 0; index < 4; index++) begin
      sector_t base;
      write_register(REG_INVALIDATE, 32'h1);
      base = make_sector(fresh_tag(), 8 + index, 0, 0);
      expect_prediction(base, 2, footprints[index], pcs[index], footprints[index] & ~16'h0004, 1,
                        $sformatf("history way check: PC %0d before its confidence is raised", index));
      evict_lines(base, 4'b0100);
    end
    write_register(REG_CTRL, 32'h31);
    for (int index = 0; index < 4; index++) begin
      predicts(hit, pcs[index], 2, footprints[index], 8 + index);
      if (!hit) model.fail($sformatf("history way check: confidence of PC %h not raised to 3", pcs[index]));
    end

    // With prefetch disabled, no predicted line is evicted and the
    // confidence stays at 2
    write_register(REG_CTRL, 32'h20);
    for (int index = 0; index < 4; index++) begin
      footprints[index] = ~footprints[index] | 16'h0004;
      write_register(REG_INVALIDATE, 32'h1);
      train(2, footprints[index], pcs[index], 4 + index);
    end
    write_register(REG_CTRL, CTRL_RESET);
    for (int index = 0; index < 4; index++) begin
      predicts(hit, pcs[index], 2, footprints[index], 8 + index);
      if (!hit) model.fail($sformatf("history way check: PC %h of four in one set did not take its new footprint %h",
                                     pcs[index], footprints[index]));
    end
    write_register(REG_INVALIDATE, 32'h1);
    train(2, footprints[4], pcs[4], 12);
    predicts(hit, pcs[4], 2, footprints[4], 13);
    if (!hit) model.fail($sformatf("history way check: a fifth PC %h of one set was not trained", pcs[4]));
    kept = 0;
    for (int index = 0; index < 4; index++) begin
      predicts(hit, pcs[index], 2, footprints[index], 14 + index);
      kept += hit;
    end
    $display("prefetch: %0d of the first four PCs of one history set kept beside a fifth", kept);
    if (kept != 3) model.fail($sformatf("%0d of four PCs of one history set kept beside a fifth, expected three", kept));
    write_register(REG_INVALIDATE, 32'h1);
    kept_set = -1;
  endtask

  // A lone trigger in a fresh region after invalidate-all. The result is 1
  // when its prefetches name the footprint less the trigger and 0 when there
  // are none. Anything else fails.
  task automatic predicts(output bit result, input logic [31:0] pc, input int trigger, input logic [15:0] footprint,
                          input int set);
    sector_t     base;
    longint      start;
    logic [15:0] seen;
    l1d_request  request;
    write_register(REG_INVALIDATE, 32'h1);
    base    = make_sector(fresh_tag(), set, 0, 0);
    start   = now;
    request = load(0, region_sector(base, trigger), pc, 1);
    wait_done(request);
    run(150);
    seen   = l2.prefetched_in_region(base, start);
    result = seen == (footprint & ~(16'h1 << trigger));
    if (seen != 0 && !result)
      model.fail($sformatf("PC %h prefetched %h, trained with %h", pc, seen, footprint));
  endtask

  // A new footprint for a trained PC replaces the old one and keeps the
  // confidence that prefetched and read lines raised
  task automatic history_rewrite();
    logic [31:0] pc;
    sector_t     base;
    pc = fresh_pc();
    train(6, 16'hFFFF, pc, 24);
    base = make_sector(fresh_tag(), 25, 0, 0);
    expect_prediction(base, 6, 16'hFFFF, pc, 16'hFFBF, 1, "rewrite: first footprint");
    evict_line(base, 3);
    train(6, 16'h0FF0, pc, 26);
    write_register(REG_CTRL, 32'h31);
    expect_prediction(make_sector(fresh_tag(), 27, 0, 0), 6, 16'h0FF0, pc, 16'h0FB0, 1, "rewrite: new footprint, confidence kept");
    write_register(REG_CTRL, CTRL_RESET);
    write_register(REG_INVALIDATE, 32'h1);
  endtask

  // A line that a prefetch finds with every wanted sector present takes the
  // prediction record but no prefetched sector, so its eviction must leave
  // the confidence alone. The region is trained through the eviction of
  // the trigger's line, the trigger comes again with its lines in the other
  // banks still present, and then those lines are evicted. The confidence
  // of 2 must still meet the threshold of 2.
  task automatic record_without_prefetch(int trigger, int set);
    logic [31:0] pc;
    sector_t     base;
    logic [3:0]  others;
    logic [15:0] own_bank;
    pc       = fresh_pc();
    base     = make_sector(fresh_tag(), set, 0, 0);
    others   = ~(4'h1 << (trigger / 4));
    own_bank = 16'hF << (4 * (trigger / 4));
    footprint_burst(base, trigger, 16'hFFFF, pc);
    evict_line(base, trigger / 4);
    expect_prediction(base, trigger, 16'hFFFF, pc, own_bank & ~(16'h1 << trigger), 1,
                      $sformatf("record without prefetched sectors, trigger %0d", trigger));
    evict_lines(base, others);
    expect_prediction(make_sector(fresh_tag(), set + 2, 0, 0), trigger, 16'hFFFF, pc, ~(16'h1 << trigger), 0,
                      $sformatf("confidence kept after lines without prefetched sectors left, trigger %0d", trigger));
    write_register(REG_INVALIDATE, 32'h1);
  endtask

  // Way 2 of an empty set of bank 0 takes the trigger's line, and of that
  // line only the trigger sector is read, so the touched bit of that one
  // sector alone makes the eviction record that trains the footprint. The
  // new lines that replace it come one at a time, each the given pause
  // after the previous one's answer, so that a line-state bit that changes
  // on its own is read at either parity.
  task automatic record_of_one_sector(int set, int pause);
    logic [31:0] pc;
    sector_t     base;
    l1d_request  request;
    logic [15:0] footprint;

    write_register(REG_INVALIDATE, 32'h1);
    pc        = pc_for_set(8'h60 + set, 2);
    kept_set  = 8'h60 + set;
    base      = make_sector(fresh_tag(), set, 0, 0);
    footprint = 16'h8424;
    for (int way = 0; way < 2; way++) begin
      request = load(0, make_sector(fresh_tag(), set, 0, 1), evict_pc());
      wait_done(request);
    end
    footprint_burst(base, 2, footprint, pc);

    for (int count = 0; count < 5; count++) begin
      request = load(0, make_sector(fresh_tag(), set, 0, 0), evict_pc(), pause);
      wait_done(request);
    end
    run(60);
    kept_set = -1;
    expect_prediction(make_sector(fresh_tag(), set ^ 1, 0, 0), 2, footprint, pc, footprint & ~16'h0004, 0,
                      $sformatf("record of one touched sector, set %0d, pause %0d", set, pause));
    write_register(REG_INVALIDATE, 32'h1);
  endtask

  // Two predicted regions share a set, and both are prefetched and read in
  // full. Four new regions then evict their eight lines within a few cycles,
  // two records a bank, so records wait in every FIFO while the others are
  // handled. Each record raises its PC's confidence by one from 2, so both
  // PCs must be at exactly 6.
  task automatic records_in_burst();
    logic [31:0] pcs [2];
    sector_t     base;
    for (int index = 0; index < 2; index++) begin
      pcs[index] = fresh_pc();
      base = make_sector(fresh_tag(), 26 + index, 0, 0);
      footprint_burst(base, 0, 16'hFFFF, pcs[index]);
      evict_line(base, 0);
    end
    write_register(REG_INVALIDATE, 32'h1);
    for (int index = 0; index < 2; index++)
      expect_prediction(make_sector(fresh_tag(), 30, 0, 0), 0, 16'hFFFF, pcs[index], 16'hFFFE, 1,
                        $sformatf("records in a burst: region %0d before its lines are evicted", index));
    for (int region = 0; region < 4; region++) begin
      base = make_sector(fresh_tag(), 30, 0, 0);
      for (int bank = 0; bank < 4; bank++) void'(load(bank, region_sector(base, 4 * bank), fresh_pc(), region));
    end
    wait_idle();
    run(100);
    write_register(REG_CTRL, 32'h71);
    for (int index = 0; index < 2; index++)
      expect_prediction(make_sector(fresh_tag(), 31, 0, 0), 0, 16'hFFFF, pcs[index], 16'h0000, 0,
                        $sformatf("records in a burst: confidence of region %0d below 7", index));
    write_register(REG_CTRL, 32'h61);
    for (int index = 0; index < 2; index++)
      expect_prediction(make_sector(fresh_tag(), 31, 0, 0), 0, 16'hFFFF, pcs[index], 16'hFFFE, 0,
                        $sformatf("records in a burst: confidence of region %0d raised to 6", index));
    write_register(REG_CTRL, CTRL_RESET);
    write_register(REG_INVALIDATE, 32'h1);
  endtask

  // A prefetched sector that nobody reads lowers the confidence when its
  // line is replaced. The prefetch fetches sector 2 of bank 0 into way 1
  // of set 31, beside a line that holds way 0. A load of sector 5 before
  // the line leaves makes the region's footprint {4, 5}, so the lowered
  // confidence shows in whether sector 5 is predicted: 1 meets a threshold
  // of 1 but not one of 2.
  task automatic unread_prefetch();
    logic [31:0] pc;
    sector_t     base;
    l1d_request  request;
    pc = fresh_pc();
    train(4, 16'h0014, pc, 21);
    write_register(REG_INVALIDATE, 32'h1);
    request = load(0, make_sector(fresh_tag(), 31, 0, 0), fresh_pc());
    wait_done(request);
    base = make_sector(fresh_tag(), 31, 0, 0);
    expect_prediction(base, 4, 16'h0014, pc, 16'h0004, 0, "unread prefetch: sector 2 into way 1");
    request = load(1, region_sector(base, 5), pc);
    wait_done(request);
    evict_line(base, 0);
    write_register(REG_INVALIDATE, 32'h1);
    expect_prediction(make_sector(fresh_tag(), 30, 0, 0), 4, 16'h0030, pc, 16'h0000, 0,
                      "unread prefetch: confidence lowered to 1, below a threshold of 2");
    write_register(REG_INVALIDATE, 32'h1);
    write_register(REG_CTRL, 32'h11);
    expect_prediction(make_sector(fresh_tag(), 29, 0, 0), 4, 16'h0030, pc, 16'h0020, 0,
                      "unread prefetch: confidence of 1 meets a threshold of 1");
    write_register(REG_CTRL, CTRL_RESET);
    write_register(REG_INVALIDATE, 32'h1);
  endtask

  // Many regions with footprints of their own, trained while other lines
  // are evicted and triggers arrive every cycle. At least 63 triggers follow
  // each region, more than the largest table holds, so every entry has been
  // replaced and trained before its PC is checked.
  //
  // Under bank contention another load of the region can reach its response
  // time first and become the trigger, which trains the history set of its
  // own offset, and a burst of replacements can lose trainings. Either leaves
  // a PC without a prediction at its planned offset, so only a share of the
  // PCs is required. No other region triggers in a lower bank in the same
  // cycle here, so every access of a region is gathered, and a prediction
  // that does come must name the whole footprint less the trigger's sector.
  task automatic training_under_load();
    logic [31:0] pcs[$];
    int          triggers[$];
    logic [15:0] footprints[$];
    int          predicted;
    logic [31:0] background_pc;

    // No line of an earlier subtest is left to adjust these entries
    write_register(REG_INVALIDATE, 32'h1);
    background_pc = fresh_pc();
    for (int region = 0; region < 48; region++) begin
      triggers.push_back(model.random.range(0, 15));
      pcs.push_back(pc_for_set(8'hA0 + region, triggers[region]));
      footprints.push_back(16'(model.random.next()) | (16'h1 << triggers[region]));
      footprint_burst(make_sector(fresh_tag(), region % 24, 0, 0), triggers[region], footprints[region], pcs[region], 0);
      void'(load(3, make_sector(fresh_tag(), 24 + region % 8, 3, region % 4), background_pc, 1));
      run(12);
    end
    wait_idle();

    // One trigger a cycle, each replacing an entry
    for (int count = 0; count < 16; count++)
      void'(load(0, make_sector(fresh_tag(), count, count % 4, count % 4), fresh_pc(), count));
    wait_idle();
    run(100);

    lone_triggers(pcs, triggers, footprints, "training under load", predicted);
    $display("prefetch: %0d of 48 footprints trained under load predicted", predicted);
    $display("FIGURE prefetch_under_load_pct %0d", (100 * predicted + 24) / 48);
    if (predicted == 0) model.fail("training under load: none of 48 footprints was predicted");
    write_register(REG_INVALIDATE, 32'h1);
  endtask

  // Each PC alone in a fresh region, at its trigger offset. Its prefetches
  // must name its footprint less the trigger's sector, or nothing. The
  // count of PCs predicted is returned.
  task automatic lone_triggers(logic [31:0] pcs[$], int triggers[$], logic [15:0] footprints[$], string what,
                               output int predicted);
    sector_t     bases[$];
    longint      starts[$];
    logic [15:0] seen;
    logic [15:0] expected;
    l1d_request  request;

    foreach (pcs[index]) begin
      bases.push_back(make_sector(fresh_tag(), index % 24, 0, 0));
      starts.push_back(now);
      request = load(0, region_sector(bases[index], triggers[index]), pcs[index], 1);
      run(40);
    end
    wait_idle();
    run(100);
    predicted = 0;
    foreach (pcs[index]) begin
      seen     = l2.prefetched_in_region(bases[index], starts[index]);
      expected = footprints[index] & ~(16'h1 << triggers[index]);
      if (seen == expected && expected != 0) predicted++;
      else if (model.trace) $display("%s: PC %h at offset %0d not predicted", what, pcs[index], triggers[index]);
      if (seen != expected && seen != 0)
        model.fail($sformatf("%s: PC %h prefetched %h, its footprint is %h with trigger %0d", what, pcs[index], seen,
                             footprints[index], triggers[index]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // conflicts: bank conflicts and one sector from several ports
  // ---------------------------------------------------------------------------
  task automatic test_conflicts();
    sector_t    warm_sectors[$];
    sector_t    bank_sectors [4][$];
    l1d_request requests[$];
    longint     tags [2];
    int         patterns [5];

    tags[0] = fresh_tag();
    tags[1] = fresh_tag();
    for (int tag = 0; tag < 2; tag++)
      for (int set = 0; set < 4; set++)
        for (int bank = 0; bank < 4; bank++)
          for (int sector = 0; sector < 4; sector++) begin
            warm_sectors.push_back(make_sector(tags[tag], set, bank, sector));
            bank_sectors[bank].push_back(make_sector(tags[tag], set, bank, sector));
          end
    warm(warm_sectors, fresh_pc());

    // All four ports on one bank: one grant a cycle, in turn
    for (int bank = 0; bank < 4; bank++) begin
      longint first_response;
      longint last_response;
      int     in_window;
      int     per_port [4];
      int     window_length;
      requests.delete();
      for (int cycle = 0; cycle < 120; cycle++)
        for (int port = 0; port < 4; port++)
          requests.push_back(load(port, bank_sectors[bank][model.random.range(0, bank_sectors[bank].size() - 1)],
                                  fresh_pc(), 1 + cycle));
      wait_all(requests);
      first_response = requests[0].response_edge;
      last_response  = requests[0].response_edge;
      foreach (requests[index]) begin
        if (requests[index].response_edge < first_response) first_response = requests[index].response_edge;
        if (requests[index].response_edge > last_response) last_response = requests[index].response_edge;
      end
      in_window = 0;
      per_port  = '{0, 0, 0, 0};
      foreach (requests[index])
        if (requests[index].response_edge >= first_response + 8 && requests[index].response_edge <= last_response - 8) begin
          in_window++;
          per_port[requests[index].port]++;
        end
      window_length = int'(last_response - first_response - 15);
      if (in_window != window_length)
        model.fail($sformatf("bank %0d answered %0d loads in %0d cycles with four ports waiting", bank, in_window,
                             window_length));
      for (int port = 0; port < 4; port++)
        if (per_port[port] < window_length / 4 - 2 || per_port[port] > window_length / 4 + 2)
          model.fail($sformatf("bank %0d served port %0d %0d times in %0d cycles", bank, port, per_port[port],
                               window_length));
    end

    // One sector from two, three or four ports in one cycle, hit and miss
    patterns = '{4'b0011, 4'b1100, 4'b1111, 4'b1010, 4'b1101};
    for (int trial = 0; trial < 20; trial++) begin
      sector_t address;
      int      mask;
      bit      fresh;
      bit      stored;
      mask    = patterns[trial % 5];
      fresh   = trial % 2;
      stored  = 0;
      address = fresh ? make_sector(fresh_tag(), 24 + trial % 4, trial % 4, trial % 4)
                      : bank_sectors[trial % 4][model.random.range(0, bank_sectors[trial % 4].size() - 1)];
      for (int port = 0; port < 4; port++)
        if (mask[port]) void'(load(port, address, fresh_pc(), 1));
        else if (trial % 4 == 3 && !stored) begin
          void'(store(port, address, 1));
          stored = 1;
        end
      wait_idle();
      if (fresh && !stored) expect_fetches(address, 1, "one sector from several ports");
    end

    // Eviction records of four banks at once overflow their queues
    eviction_burst();

    // Replays of one bank among hits to it
    for (int bank = 0; bank < 4; bank++) replays_among_hits(bank, bank_sectors[bank]);

    // Random conflicts: half the requests on bank 0
    make_pool(3, 2, 0, 6);
    foreach (warm_sectors[index]) pool.push_back(warm_sectors[index]);
    l2_timing(80, 8, 40, 100);
    repeat (800) begin
      for (int port = 0; port < 4; port++)
        if (port_queue[port].size() < 2 && model.random.chance(85)) begin
          sector_t address;
          address = pool_pick();
          if (model.random.chance(50)) address[3:2] = 2'b00;
          if (model.random.chance(10)) void'(store(port, address, model.random.range(1, 8)));
          else void'(load(port, address, pool_pc(), 0));
        end
      step();
    end
    wait_idle();
  endtask

  // Four loads wait on one held sector of a bank while all four ports stream
  // hits to that bank, and the fill is released mid-stream. The bank answers
  // a load in every cycle of the window but the FILL's, so no REPLAY may take
  // a bank cycle without an answer, as one granted from a stale offer would.
  task automatic replays_among_hits(int bank, sector_t hits[$]);
    sector_t    missed;
    l1d_request requests[$];
    longint     first_response;
    longint     last_response;
    int         in_window;
    int         window_length;

    write_register(REG_CTRL, 32'h20);
    l2_timing(100, 4, 4, 100);
    missed = make_sector(fresh_tag(), 20 + bank, bank, 1);
    l2.hold[missed] = 1;
    for (int port = 0; port < 4; port++) requests.push_back(load(port, missed, fresh_pc(), 1));
    while (l2.fetched(missed) == 0) step();
    run(10);
    for (int cycle = 0; cycle < 50; cycle++)
      for (int port = 0; port < 4; port++)
        requests.push_back(load(port, hits[model.random.range(0, hits.size() - 1)], fresh_pc(), 1 + cycle));
    run(60);
    l2.release_sector(missed);
    wait_all(requests);

    first_response = requests[4].response_edge;
    last_response  = requests[4].response_edge;
    foreach (requests[index]) begin
      if (requests[index].response_edge < first_response) first_response = requests[index].response_edge;
      if (requests[index].response_edge > last_response) last_response = requests[index].response_edge;
    end
    for (int index = 0; index < 4; index++)
      if (requests[index].response_edge < first_response + 8 || requests[index].response_edge > last_response - 8)
        model.fail($sformatf("bank %0d: replay answered at edge %0d, outside the stream of hits from %0d to %0d", bank,
                             requests[index].response_edge, first_response, last_response));
    in_window = 0;
    foreach (requests[index])
      if (requests[index].response_edge >= first_response + 8 && requests[index].response_edge <= last_response - 8)
        in_window++;
    window_length = int'(last_response - first_response - 15);
    if (in_window != window_length - 1)
      model.fail($sformatf("bank %0d answered %0d loads in %0d cycles with four replays and one FILL among its hits",
                           bank, in_window, window_length));
    write_register(REG_CTRL, CTRL_RESET);
  endtask

  // Sixteen misses in every bank, each replacing a line that was read
  task automatic eviction_burst();
    sector_t     lines[$];
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    longint      tags [6];
    for (int tag = 0; tag < 6; tag++) tags[tag] = fresh_tag();
    for (int tag = 0; tag < 4; tag++)
      for (int set = 16; set < 24; set++)
        for (int bank = 0; bank < 4; bank++) lines.push_back(make_sector(tags[tag], set, bank, 0));
    warm(lines, fresh_pc());
    read_register(REG_DROPPED, dropped_before);
    for (int cycle = 0; cycle < 16; cycle++)
      for (int port = 0; port < 4; port++)
        void'(load(port, make_sector(tags[4 + cycle / 8], 16 + cycle % 8, (port + cycle) % 4, 1), fresh_pc(), 1 + cycle));
    wait_idle();
    read_register(REG_DROPPED, dropped_after);
    $display("conflicts: DROPPED went from %0d to %0d over 64 evictions", dropped_before, dropped_after);
    if (dropped_after == dropped_before || dropped_after > dropped_before + 64)
      model.fail($sformatf("DROPPED went from %0d to %0d over a burst of 64 eviction records", dropped_before,
                           dropped_after));
  endtask

  // ---------------------------------------------------------------------------
  // stores: stores against pending fills, store then load, write delays
  // ---------------------------------------------------------------------------
  task automatic test_stores();
    sector_t    hot[$];
    l1d_request waiting[$];
    l1d_request written;
    l1d_request after;

    // A STORE to a pending sector with loads waiting on it. The held beat is
    // built before the store's write data reaches the L2, so its data is
    // older than the store's. The loads that waited before the STORE return
    // that fill's data or a later fill's. A LOAD accepted after the
    // STORE_ACK, while the fill is still held, must not take it and fetches
    // the sector again. In odd trials a second STORE meets that fetch, which
    // must not send the first loads round a third time.
    for (int trial = 0; trial < 8; trial++) begin
      sector_t    address;
      l1d_request late;
      l1d_request second;
      longint     release_edge;
      address = make_sector(fresh_tag(), trial, trial % 4, trial % 4);
      l2.hold[address] = 1;
      waiting.delete();
      for (int port = 0; port < 3; port++) waiting.push_back(load(port, address, fresh_pc(), 1 + port * (trial % 3)));
      while (l2.fetched(address) == 0) step();
      l2.build_now(address);
      run(20);
      written = store(3, address, model.random.range(1, 20));
      wait_done(written);
      late = load(3, address, fresh_pc());
      wait_accepted(late);
      run(model.random.range(0, 10));

      // Second STORE against the fetch made again
      if (trial % 2 == 1) begin
        release_edge = now;
        l2.release_sector(address);
        while (l2.beats_between(address, release_edge, now + 1) == 0 && now < release_edge + 300) step();
        l2.hold[address] = 1;
        while (l2.fetched(address) < 2 && now < release_edge + 300) step();
        second = store(3, address, model.random.range(1, 20));
        wait_done(second);
        run(model.random.range(0, 10));
      end

      l2.release_sector(address);
      wait_all(waiting);
      wait_done(late);
      foreach (waiting[index]) expect_wait(waiting[index], 2, "load waiting on the sector before a STORE");
      expect_wait(late, 2, "load accepted after the STORE_ACK with the fill held");
      if (l2.fetched(address) < 2)
        model.fail($sformatf("sector %h was not fetched again for a load accepted after the STORE_ACK", address));
    end

    // The fill's beat and the STORE close together, in either order. The
    // first load waits on the sector in every order, so it returns the
    // fill's data, built before the store's, or a later fill's. The load
    // after the STORE_ACK fetches again.
    l2_timing(100, 1, 1, 100);
    l2.spread = 0;
    for (int offset = -8; offset <= 8; offset++) begin
      sector_t    address;
      l1d_request first;
      address = make_sector(fresh_tag(), 16 + (offset + 8) % 8, (offset + 8) % 4, 2);
      l2.hold[address] = 1;
      first = load(0, address, fresh_pc());
      while (l2.fetched(address) == 0) step();
      l2.build_now(address);
      run(6);
      if (offset >= 0) begin
        l2.release_sector(address);
        run(offset);
        written = store(1, address, model.random.range(1, 3));
      end else begin
        written = store(1, address, model.random.range(1, 3));
        run(-offset);
        l2.release_sector(address);
      end
      wait_done(written);
      after = load(2, address, fresh_pc());
      wait_done(after);
      wait_done(first);
      expect_wait(first, 2, $sformatf("load waiting on a fill %0d cycles from a STORE", offset));
      if (l2.fetched(address) < 2)
        model.fail($sformatf("sector %h was not fetched again for a load after the STORE_ACK, fill %0d cycles from the STORE",
                             address, offset));
    end
    l2.spread = 6;

    // STORE then LOAD of one sector in consecutive cycles, on two ports and on one
    for (int trial = 0; trial < 8; trial++) begin
      sector_t address;
      int      fetches;
      address = make_sector(fresh_tag(), 24 + trial % 4, trial % 4, trial % 4);
      after   = load(0, address, fresh_pc());
      wait_done(after);
      run(4);
      fetches = l2.fetched(address);
      written = store(trial % 2 ? 0 : 1, address, 2);
      after   = load(0, address, fresh_pc(), 3);
      after.min_version = written.store_version;
      wait_done(after);
      wait_done(written);
      if (written.accept_edge + 1 != after.accept_edge && trial % 2 == 0)
        model.fail("the STORE and LOAD were not accepted in consecutive cycles");
      expect_fetches(address, fetches + 1, "LOAD one cycle behind a STORE");
    end

    // Random stores and loads with variable L2 write delays
    make_pool(2, 1, 28, 4);
    for (int index = 0; index < 8; index++) hot.push_back(pool[model.random.range(0, pool.size() - 1)]);
    pool = hot;
    l2_timing(80, 4, 30, 90);
    random_traffic(1200, 50, 35, 0, 40);
    wait_idle();
  endtask

  // ---------------------------------------------------------------------------
  // store_starve: a waiting load against a steady stream to its sector
  // ---------------------------------------------------------------------------
  // A load of an absent sector waits while port 1 stores to that sector, one
  // STORE a period, each sent once its write data has reached the L2. In the
  // last case port 0 writes INVALIDATE at that pace instead. Either keeps
  // the load's fill out of the cache, but the load must be answered while
  // the stream goes on, within 1,500 edges of its acceptance (fifteen L2
  // round trips at latency 100), and after at most two fills of its sector,
  // with the data of one of them.
  localparam int STARVE_BOUND = 1500;

  task automatic test_store_starve();
    write_register(REG_CTRL, 32'h20);
    l2.spread = 0;
    load_against_stream(100, 64, 0);
    load_against_stream(2, 16, 0);
    load_against_stream(2, 16, 1);
    l2.spread = 6;
    write_register(REG_CTRL, CTRL_RESET);
    judge_cases();
  endtask

  task automatic load_against_stream(int latency, int period, bit invalidate);
    sector_t    address;
    l1d_request waiting;
    l1d_request stream[$];
    longint     next_cycle;
    longint     stop_cycle;
    string      what;
    string      fault;

    wait_idle();
    l2_timing(100, latency, latency, 100);
    if (invalidate) what = $sformatf("invalidate-all every %0d cycles, L2 latency %0d", period, latency);
    else what = $sformatf("STORE every %0d cycles, L2 latency %0d", period, latency);
    address = make_sector(fresh_tag(), 12, 2, 1);
    waiting = load(invalidate ? 1 : 0, address, fresh_pc());
    wait_accepted(waiting);
    while (now < waiting.accept_edge) step();

    // Stream from the next cycle on
    next_cycle = now;
    while (!waiting.done && now - waiting.accept_edge < STARVE_BOUND) begin
      if (now == next_cycle) begin
        if (invalidate) stream.push_back(config_access(0, REG_INVALIDATE, 1, 32'h1));
        else stream.push_back(store(1, address));
        next_cycle = now + period;
      end
      step();
    end
    stop_cycle = now;
    wait_done(waiting);
    wait_all(stream);

    fault = wait_fault(waiting, 2);
    if (!waiting.done || waiting.response_edge - waiting.accept_edge > STARVE_BOUND)
      case_fault($sformatf("%s: load of sector %h accepted at edge %0d not answered within %0d edges, %0d requests sent meanwhile; answered at edge %0d, %0d edges after the stream stopped",
                           what, address, waiting.accept_edge, STARVE_BOUND, stream.size(), waiting.response_edge,
                           waiting.response_edge - stop_cycle));
    if (fault != "") case_fault($sformatf("%s: %s", what, fault));
    if (fault == "" && waiting.latency() <= STARVE_BOUND)
      $display("store_starve: %s: load answered %0d edges after its acceptance and %0d fills, %0d requests sent meanwhile",
               what, waiting.latency(), l2.beats_between(address, waiting.accept_edge, waiting.response_edge - HIT_LATENCY),
               stream.size());
  endtask

  // ---------------------------------------------------------------------------
  // replay_hit: replays that look their sector up again and hit, each followed
  // by a full load of misses in the same bank
  // ---------------------------------------------------------------------------
  // A load misses in bank 0 and its beat is built and held. A STORE, or in
  // odd rounds an invalidate-all, marks the sector D, and twelve loads
  // accepted after its response wait on it and may not take that fill. The
  // beat's release wakes them all and the first replay fetches the sector
  // again. A bank replays at most once every four cycles, so with the L2 at
  // latency 1 the later replays find the sector V and hit. Each such replay
  // must free its miss entry and return its credit, so after every round
  // bank 0 must take sixteen misses at once, answer them, and then hit in
  // 7 cycles. The model's bound on an unanswered request is lowered to
  // REPLAY_BOUND, so that a lost entry fails the run within this test.
  localparam int REPLAY_WAITERS = 12;
  localparam int REPLAY_BOUND   = 400;
  localparam int FULL_BOUND     = 100;

  task automatic test_replay_hit();
    write_register(REG_CTRL, 32'h20);
    l2_timing(100, 1, 1, 100);
    l2.spread = 0;
    model.outstanding_bound = REPLAY_BOUND;
    for (int round = 0; round < 4; round++) begin
      replays_after_drop(round, round % 2);
      full_load_of_misses(round);
    end
    model.outstanding_bound = 3000;
    l2.spread = 6;
    write_register(REG_CTRL, CTRL_RESET);
  endtask

  task automatic replays_after_drop(int round, bit invalidate);
    sector_t     address;
    l1d_request  first;
    l1d_request  marker;
    l1d_request  waiters[$];
    int unsigned newest;
    string       what;

    wait_idle();
    address = make_sector(fresh_tag(), 4 + round, 0, round % 4);
    l2.hold[address] = 1;
    first = load(0, address, fresh_pc());
    while (l2.fetched(address) == 0) step();
    l2.build_now(address);

    // Mark the pending sector D
    if (invalidate) begin
      what   = "load after an invalidate-all of its pending sector";
      newest = model.write(address);
      marker = config_access(0, REG_INVALIDATE, 1, 32'h1);
    end else begin
      what   = "load after a STORE to its pending sector";
      marker = store(1, address);
      newest = marker.store_version;
    end
    wait_done(marker);

    // Loads that find the sector D
    for (int index = 0; index < REPLAY_WAITERS; index++) begin
      l1d_request request;
      request = load(index % 4, address, fresh_pc(), index / 4);
      request.min_version = newest;
      waiters.push_back(request);
    end
    foreach (waiters[index]) wait_accepted(waiters[index]);
    run(10);

    // Release the held beat
    l2.release_sector(address);
    wait_done(first);
    wait_all(waiters);
    expect_wait(first, 2, "load that found its sector pending before it was marked");
    foreach (waiters[index]) expect_wait(waiters[index], 2, what);
    if (l2.fetched(address) < 2)
      model.fail($sformatf("round %0d: sector %h was not fetched again for the loads that found it D", round, address));
  endtask

  // Sixteen misses at once in bank 0 with their beats held: every credit and
  // miss entry of the bank must be free again
  task automatic full_load_of_misses(int round);
    sector_t    held[$];
    l1d_request misses[$];
    l1d_request hit;
    longint     start;
    int         fetched;

    wait_idle();
    for (int index = 0; index < 16; index++) begin
      held.push_back(make_sector(fresh_tag(), 16 + index, 0, index % 4));
      l2.hold[held[index]] = 1;
      misses.push_back(load(index % 4, held[index], fresh_pc(), index / 4));
    end

    // Every miss fetched while the others wait
    start   = now;
    fetched = 0;
    while (fetched < 16 && now - start <= FULL_BOUND) begin
      step();
      fetched = 0;
      foreach (held[index]) if (l2.fetched(held[index]) != 0) fetched++;
    end
    if (fetched < 16)
      model.fail($sformatf("after round %0d of replays that hit: bank 0 fetched %0d of 16 misses held at the L2 within %0d edges, so request credits or miss entries were lost",
                           round, fetched, FULL_BOUND));

    foreach (held[index]) l2.release_sector(held[index]);
    wait_all(misses);

    // Hits alone on the bank
    for (int index = 0; index < 4; index++) begin
      hit = load(index, held[index], fresh_pc());
      hit.expect_latency = HIT_LATENCY;
      wait_done(hit);
    end
  endtask

  // Prefetches of one trigger by the distance in cycles from its acceptance
  // to that of an invalidate-all CONFIG
  logic [15:0] prefetched_by_distance[longint];

  // An invalidate-all drops the prediction of every trigger accepted before
  // it until the prediction has left for the banks, and a later one leaves
  // the prefetches alone. Over rising distances the prefetches are therefore
  // none up to some distance and the whole footprint from there on. A
  // trigger accepted with the CONFIG is granted with it, sees the emptied
  // cache and is predicted. At distance 7 the trigger's region has just
  // been allocated and no history read for it has returned, so nothing may
  // be prefetched up to there.
  function automatic void check_cut(logic [15:0] seen[longint], logic [15:0] expected, string what);
    longint first;
    first = -1;
    foreach (seen[distance]) begin
      if (distance == 0) begin
        if (seen[distance] != expected)
          model.fail($sformatf("invalidate-all, %s: trigger accepted with the CONFIG prefetched %h, expected %h", what,
                               seen[distance], expected));
      end else if (first < 0 && seen[distance] == 0) begin
        continue;
      end else begin
        if (first < 0) first = distance;
        if (seen[distance] != expected)
          model.fail($sformatf("invalidate-all, %s: CONFIG %0d cycles behind the trigger, prefetched %h, expected %h as from %0d cycles",
                               what, distance, seen[distance], expected, first));
        else if (distance <= 7)
          model.fail($sformatf("invalidate-all, %s: CONFIG %0d cycles behind the trigger, which was still predicted", what,
                               distance));
      end
    end
    if (first < 0) $display("invalidate: %s, every prediction dropped", what);
    else $display("invalidate: %s, prefetches kept from %0d cycles between trigger and CONFIG", what, first);
  endfunction

  // ---------------------------------------------------------------------------
  // invalidate: invalidate-all with fills outstanding and loads waiting
  // ---------------------------------------------------------------------------
  task automatic test_invalidate();
    sector_t     present[$];
    sector_t     pending[$];
    int unsigned newest [sector_t];
    l1d_request  requests[$];
    l1d_request  reloads[$];
    l1d_request  command;
    sector_t     base;
    logic [31:0] pc;
    longint      tag_present;
    longint      tag_pending;

    tag_present = fresh_tag();
    tag_pending = fresh_tag();
    for (int set = 0; set < 4; set++)
      for (int bank = 0; bank < 4; bank++)
        for (int sector = 0; sector < 4; sector++) present.push_back(make_sector(tag_present, set, bank, sector));
    warm(present, fresh_pc());

    // Misses held at the L2, two loads waiting on each sector. Their beats
    // are built at once, then new data for the sectors reaches L2.
    for (int set = 4; set < 6; set++)
      for (int bank = 0; bank < 4; bank++)
        for (int sector = 0; sector < 2; sector++) begin
          sector_t address;
          address = make_sector(tag_pending, set, bank, sector);
          pending.push_back(address);
          l2.hold[address] = 1;
        end
    foreach (pending[index]) begin
      requests.push_back(load(index % 4, pending[index], fresh_pc(), 1 + index / 4));
      requests.push_back(load((index + 1) % 4, pending[index], fresh_pc(), 8 + index / 4));
    end
    foreach (pending[index]) while (l2.fetched(pending[index]) == 0) step();
    foreach (pending[index]) l2.build_now(pending[index]);
    foreach (pending[index]) newest[pending[index]] = model.write(pending[index]);
    run(60);

    // New data for the present lines reaches L2 without a STORE yet
    foreach (present[index]) newest[present[index]] = model.write(present[index]);

    // Invalidate-all, with loads on the other ports granted in the same cycle
    command = config_access(0, REG_INVALIDATE, 1, 32'h1);
    for (int port = 1; port < 4; port++) begin
      l1d_request request;
      request = load(port, present[port * 4 + port], fresh_pc());
      request.min_version = newest[present[port * 4 + port]];
      reloads.push_back(request);
    end
    wait_done(command);

    // Every present line must now miss
    foreach (present[index]) begin
      l1d_request request;
      request = load(index % 4, present[index], fresh_pc(), 1 + index / 4);
      request.min_version = newest[present[index]];
      reloads.push_back(request);
    end
    wait_all(reloads);
    foreach (present[index])
      if (l2.fetched(present[index]) < 2)
        model.fail($sformatf("sector %h was not fetched again after invalidate-all", present[index]));

    // The held fills are not kept. The loads that waited before the
    // invalidate return their data or a later fill's, and loads accepted
    // after the CONFIG's response, with the fills still held, fetch again.
    reloads.delete();
    foreach (pending[index]) begin
      l1d_request request;
      request = load(index % 4, pending[index], fresh_pc(), 1 + index / 4);
      request.min_version = newest[pending[index]];
      reloads.push_back(request);
    end
    foreach (reloads[index]) wait_accepted(reloads[index]);
    run(20);
    foreach (pending[index]) l2.release_sector(pending[index]);
    wait_all(requests);
    wait_all(reloads);
    foreach (requests[index]) expect_wait(requests[index], 2, "load waiting on a sector before invalidate-all");
    foreach (reloads[index]) expect_wait(reloads[index], 2, "load accepted after invalidate-all with the fill held");
    foreach (pending[index])
      if (l2.fetched(pending[index]) < 2)
        model.fail($sformatf("pending sector %h was not fetched again for a load accepted after invalidate-all",
                             pending[index]));

    // Random traffic with invalidate-all every so often
    make_pool(3, 3, 8, 6);
    l2_timing(90, 10, 60, 100);
    for (int round = 0; round < 6; round++) begin
      random_traffic(model.random.range(60, 160), 70, 12, 0, 10);
      void'(config_access(0, REG_INVALIDATE, 1, 32'h1));
    end
    random_traffic(100, 70, 12, 0, 10);
    wait_idle();

    // Invalidate-all ends the active regions without training them
    pc   = fresh_pc();
    base = make_sector(fresh_tag(), 20, 0, 0);
    footprint_burst(base, 0, 16'hFFFF, pc);
    write_register(REG_INVALIDATE, 32'h1);
    run(60);
    expect_prediction(make_sector(fresh_tag(), 21, 0, 0), 0, 16'hFFFF, pc, 16'h0000, 1, "region ended by invalidate-all");

    // Invalidate-all at every distance from a trigger's lookup, then the
    // trained footprint is still predicted
    pc = fresh_pc();
    train(0, 16'hFFFF, pc, 22);
    for (int delay = 0; delay < 36; delay++) begin
      sector_t    region;
      longint     start;
      l1d_request trigger;
      l1d_request command;
      region  = make_sector(fresh_tag(), 23, 0, 0);
      start   = now;
      trigger = load(1, region, pc);
      command = config_access(0, REG_INVALIDATE, 1, 32'h1, delay % 12);
      wait_idle();
      run(40);
      prefetched_by_distance[command.accept_edge - trigger.accept_edge] = l2.prefetched_in_region(region, start);
      if (delay % 12 == 11) begin
        check_cut(prefetched_by_distance, 16'hFFFE, "trigger alone");
        prefetched_by_distance.delete();
      end
      write_register(REG_INVALIDATE, 32'h1);
    end
    expect_prediction(make_sector(fresh_tag(), 24, 0, 0), 0, 16'hFFFF, pc, 16'hFFFE, 1, "prediction after invalidate-all met lookups");

    // The same with a full active-region table. A trigger of another PC
    // replaces an entry just ahead, so the lookup can wait while the
    // replacement's footprint is written.
    for (int gap = 2; gap <= 4; gap++) begin
      for (int delay = 6; delay <= 10; delay++) begin
        sector_t    region;
        longint     start;
        l1d_request trigger;
        l1d_request command;
        write_register(REG_INVALIDATE, 32'h1);
        for (int index = 0; index < 8; index++)
          void'(load(index % 4, make_sector(fresh_tag(), 26, index % 4, 0), fresh_pc(), index));
        wait_idle();
        run(20);
        region  = make_sector(fresh_tag(), 23, 0, 0);
        start   = now;
        void'(load(2, make_sector(fresh_tag(), 27, 2, 0), fresh_pc()));
        trigger = load(1, region, pc, gap);
        command = config_access(0, REG_INVALIDATE, 1, 32'h1, gap + delay);
        wait_idle();
        run(40);
        prefetched_by_distance[command.accept_edge - trigger.accept_edge] = l2.prefetched_in_region(region, start);
      end
      check_cut(prefetched_by_distance, 16'hFFFE, $sformatf("full table, replacing trigger %0d cycles ahead", gap));
      prefetched_by_distance.delete();
    end
  endtask

  // ---------------------------------------------------------------------------
  // config: registers, errors, 7-cycle slots, prefetch disable
  // ---------------------------------------------------------------------------
  task automatic test_config();
    logic [31:0] value;
    l1d_request  requests[$];
    sector_t     warm_sectors[$];
    sector_t     bank_sectors [4][$];
    logic [31:0] expected [7];
    sector_t     base;
    logic [31:0] pc;
    longint      warm_tag;
    int          misses;

    // Reset values
    expected = '{CTRL_RESET, 0, 0, 0, 0, 0, IDENT_VALUE};
    for (int index = 0; index < 7; index++) begin
      l1d_request request;
      request = config_access(0, index, 0, 0);
      request.expect_latency = HIT_LATENCY;
      wait_done(request);
      if (request.data[31:0] !== expected[index])
        model.fail($sformatf("register %0d reads %h after reset, expected %h", index, request.data[31:0], expected[index]));
    end

    // Unknown registers, CONFIG on ports 1 to 3, op 3, all in their slots
    for (int index = 7; index < 16; index++) begin
      requests.push_back(config_access(0, index, 0, 0, 1 + index));
      requests.push_back(config_access(0, index, 1, 32'hFFFF_FFFF, 1 + index));
    end
    for (int port = 0; port < 4; port++) begin
      if (port != 0) begin
        requests.push_back(config_access(port, REG_CTRL, 0, 0, 30));
        requests.push_back(config_access(port, REG_IDENT, 1, 32'h0, 31));
      end
      requests.push_back(issue(port, OP_RESERVED, make_sector(fresh_tag(), 0, port, 0), 0, 32));
    end
    foreach (requests[index]) requests[index].expect_latency = HIT_LATENCY;
    wait_all(requests);

    // Writes: CTRL keeps its defined bits, read-only registers keep their value
    write_register(REG_CTRL, 32'hFFFF_FFFF);
    read_register(REG_CTRL, value);
    write_register(REG_CTRL, 32'h0000_0000);
    write_register(REG_CTRL, 32'h0000_0F30);
    read_register(REG_CTRL, value);
    write_register(REG_CTRL, CTRL_RESET);
    write_register(REG_INVALIDATE, 32'h0);
    read_register(REG_INVALIDATE, value);
    for (int index = REG_HITS; index <= REG_IDENT; index++) begin
      l1d_request request;
      request = config_access(0, index, 1, 32'h1234_5678);
      wait_done(request);
      if (request.data[31:0] !== expected[index])
        model.fail($sformatf("write to read-only register %0d returned %h", index, request.data[31:0]));
    end

    // Exact counts once the traffic has settled
    warm_tag = fresh_tag();
    for (int set = 0; set < 4; set++)
      for (int bank = 0; bank < 4; bank++)
        for (int sector = 0; sector < 4; sector++) begin
          warm_sectors.push_back(make_sector(warm_tag, set, bank, sector));
          bank_sectors[bank].push_back(make_sector(warm_tag, set, bank, sector));
        end
    warm(warm_sectors, fresh_pc());
    misses = warm_sectors.size();
    run(20);
    check_counts(misses, 0);
    write_register(REG_INVALIDATE, 32'hFFFF_FFFE);

    // Port 0 mixes register accesses with hits, the others hit, every
    // response in its 7-cycle slot
    requests.delete();
    for (int cycle = 0; cycle < 300; cycle++)
      for (int port = 0; port < 4; port++) begin
        l1d_request request;
        int bank;
        bank = (port + cycle) % 4;
        if (port == 0 && cycle % 3 != 2) begin
          int index;
          index = model.random.range(0, 6);
          if (cycle % 29 == 0) request = config_access(0, REG_CTRL, 1, model.random.next(), 1 + cycle);
          else request = config_access(0, index, 0, 0, 1 + cycle);
        end else
          request = load(port, bank_sectors[bank][model.random.range(0, 15)], fresh_pc(), 1 + cycle);
        request.expect_latency = HIT_LATENCY;
        requests.push_back(request);
      end
    wait_all(requests);
    run(20);
    check_counts(misses, 0);

    // Prefetch enable and confidence threshold
    write_register(REG_CTRL, CTRL_RESET);
    while (now - rise_cycle < 300) step();
    pc   = fresh_pc();
    base = make_sector(fresh_tag(), 9, 0, 0);
    footprint_burst(base, 0, 16'hFFFF, pc);
    evict_line(base, 0);
    write_register(REG_CTRL, 32'h20);
    expect_prediction(make_sector(fresh_tag(), 10, 0, 0), 0, 16'hFFFF, pc, 16'h0000, 1, "prefetch disabled");
    write_register(REG_CTRL, 32'h31);
    expect_prediction(make_sector(fresh_tag(), 11, 0, 0), 0, 16'hFFFF, pc, 16'h0000, 1, "threshold above confidence");
    write_register(REG_CTRL, 32'h21);
    expect_prediction(make_sector(fresh_tag(), 12, 0, 0), 0, 16'hFFFF, pc, 16'hFFFE, 1, "prefetch enabled");
    read_register(REG_PREFETCHES, value);
    if (value == 0) model.fail("PREFETCHES reads 0 after a prediction");
    read_register(REG_HITS, value);
    read_register(REG_MISSES, value);
    read_register(REG_DROPPED, value);
  endtask

  // HITS equals the DATA responses, MISSES the loads that missed
  task automatic check_counts(int misses, int prefetches);
    logic [31:0] value;
    longint      hits;
    hits = model.data_responses;
    read_register(REG_HITS, value);
    if (value != 32'(hits)) model.fail($sformatf("HITS reads %0d after %0d DATA responses", value, hits));
    read_register(REG_MISSES, value);
    if (value != 32'(misses)) model.fail($sformatf("MISSES reads %0d after %0d misses", value, misses));
    read_register(REG_PREFETCHES, value);
    if (value != 32'(prefetches)) model.fail($sformatf("PREFETCHES reads %0d, expected %0d", value, prefetches));
    read_register(REG_DROPPED, value);
    if (value != 0) model.fail($sformatf("DROPPED reads %0d with no eviction", value));
  endtask

  // ---------------------------------------------------------------------------
  // l2slow: back-pressure, slow fills, hits beside outstanding misses
  // ---------------------------------------------------------------------------
  task automatic test_l2slow();
    sector_t    warm_sectors[$];
    sector_t    bank_sectors [4][$];
    l1d_request misses[$];
    l1d_request hits[$];
    longint     tags [2];
    longint     miss_tag;
    longint     first_accept;
    longint     last_accept;
    int         per_bank [4];
    int         window_length;

    tags[0] = fresh_tag();
    tags[1] = fresh_tag();
    for (int tag = 0; tag < 2; tag++)
      for (int set = 0; set < 4; set++)
        for (int bank = 0; bank < 4; bank++)
          for (int sector = 0; sector < 4; sector++) begin
            warm_sectors.push_back(make_sector(tags[tag], set, bank, sector));
            bank_sectors[bank].push_back(make_sector(tags[tag], set, bank, sector));
          end
    warm(warm_sectors, fresh_pc());

    // Ten misses in every bank, held at the L2, then hits in every bank
    l2_timing(30, 150, 250, 100);
    l2.hold_all = 1;
    miss_tag = fresh_tag();
    for (int cycle = 0; cycle < 10; cycle++)
      for (int port = 0; port < 4; port++)
        misses.push_back(load(port, make_sector(miss_tag, 8 + cycle, (port + cycle) % 4, port), fresh_pc(), 1 + cycle));
    for (int cycle = 0; cycle < 300; cycle++)
      for (int port = 0; port < 4; port++) begin
        int bank;
        bank = (port + cycle) % 4;
        hits.push_back(load(port, bank_sectors[bank][model.random.range(0, bank_sectors[bank].size() - 1)], fresh_pc(),
                            12 + cycle));
      end
    wait_all(hits);
    foreach (misses[index])
      if (misses[index].done) model.fail("a miss was answered while its fill was held");
    first_accept = hits[0].accept_edge;
    last_accept  = hits[0].accept_edge;
    foreach (hits[index]) begin
      if (hits[index].accept_edge < first_accept) first_accept = hits[index].accept_edge;
      if (hits[index].accept_edge > last_accept) last_accept = hits[index].accept_edge;
    end
    per_bank = '{0, 0, 0, 0};
    foreach (hits[index])
      if (hits[index].response_edge >= first_accept + HIT_LATENCY + 10 && hits[index].response_edge <= last_accept + HIT_LATENCY - 10)
        per_bank[bank_of(hits[index].addr)]++;
    window_length = int'(last_accept - first_accept - 19);
    $display("l2slow: hits per bank %0d %0d %0d %0d in %0d cycles with ten misses outstanding in each", per_bank[0],
             per_bank[1], per_bank[2], per_bank[3], window_length);
    for (int bank = 0; bank < 4; bank++)
      if (per_bank[bank] < window_length)
        model.fail($sformatf("bank %0d returned %0d hits in %0d cycles with ten misses outstanding", bank, per_bank[bank],
                             window_length));
    l2.hold_all = 0;
    wait_all(misses);

    // Random traffic under heavy back-pressure and slow, sparse fills
    make_pool(5, 6, 10, 8);
    l2_timing(20, 60, 200, 50);
    random_traffic(1500, 60, 10, 0, 8);
    wait_idle();
  endtask

  // ---------------------------------------------------------------------------
  // reset: reset of the cache alone in mid-traffic
  // ---------------------------------------------------------------------------
  task automatic test_reset();
    int          lengths [3];
    logic [31:0] value;
    l1d_request  through_reset[$];
    sector_t     address;
    l1d_request  held_load;
    l1d_request  written;
    l1d_request  after;
    logic [31:0] trained_pc;
    l1d_request  trigger;

    // Reset in mid-traffic with fills in flight, held requests waiting
    lengths = '{6, 3, 4};
    make_pool(4, 4, 0, 6);
    l2_timing(80, 20, 80, 100);
    for (int round = 0; round < 3; round++) begin
      write_register(REG_CTRL, 32'h50);
      random_traffic(150 + 37 * round, 90, 10, 3, 6);
      apply_reset(lengths[round]);
      random_traffic(40, 90, 10, 3, 6);
      wait_idle();
      read_register(REG_CTRL, value);
    end

    // Requests presented during reset are taken in the first cycle of ready
    wait_idle();
    rst_n      = 0;
    reset_low  = 1;
    fall_cycle = now;
    run(5);
    through_reset.push_back(config_access(0, REG_CTRL, 0, 0));
    through_reset.push_back(store(1, pool_pick(), 0));
    through_reset.push_back(load(2, pool_pick(), pool_pc()));
    through_reset.push_back(issue(3, OP_RESERVED, pool_pick(), 0, 0));
    run(3);
    rst_n      = 1;
    reset_low  = 0;
    rise_cycle = now;
    wait_all(through_reset);
    foreach (through_reset[index])
      if (through_reset[index].lost || through_reset[index].accept_edge > rise_cycle + 5)
        model.fail($sformatf("request presented in reset accepted at edge %0d, rst_n rose in cycle %0d",
                             through_reset[index].accept_edge, rise_cycle));

    // A fill held back across reset, its beat sent in the last cycle before
    // the cache enters reset and taken at the edge at which it enters
    wait_idle();
    l2_timing(100, 1, 1, 100);
    l2.spread = 0;
    address = make_sector(fresh_tag(), 20, 1, 3);
    l2.hold[address] = 1;
    held_load = load(0, address, fresh_pc());
    while (l2.fetched(address) == 0) step();
    run(10);
    rst_n      = 0;
    reset_low  = 1;
    fall_cycle = now;
    run(1);
    l2.release_sector(address);
    run(4);
    if (l2.last_beat_addr != address || l2.last_beat_edge != fall_cycle + 2)
      model.fail("bench: the held beat did not go out just before the cache entered reset");
    rst_n      = 1;
    reset_low  = 0;
    rise_cycle = now;
    wait_ready();
    written = store(1, address, 3);
    wait_done(written);
    after = load(2, address, fresh_pc());
    after.min_version = written.store_version;
    wait_done(after);
    expect_fetches(address, 2, "load after reset and store");

    // Registers are back at their reset values
    read_register(REG_CTRL, value);
    if (value !== CTRL_RESET) model.fail($sformatf("CTRL reads %h after reset", value));
    wait_idle();

    // In test mode the synchronizer is bypassed and only the region reset
    // registers stand between rst_n and the cache, so ready and
    // l2_fill_reset are in reset one cycle after it falls and the other
    // outputs two cycles after
    test_mode = 1;
    run(3);
    rst_n      = 0;
    reset_low  = 1;
    fall_cycle = now;
    run(1);
    if (req_ready[0] !== 0 || req_ready[1] !== 0 || req_ready[2] !== 0 || req_ready[3] !== 0 || l2_fill_reset !== 1)
      model.fail("test mode: ready or l2_fill_reset not in reset one cycle after rst_n fell");
    run(1);
    if (ret_valid[0] !== 0 || ret_valid[1] !== 0 || ret_valid[2] !== 0 || ret_valid[3] !== 0 || l2_req_valid !== 0 ||
        l2_fill_credit !== 0)
      model.fail("test mode: the cache was not in reset two cycles after rst_n fell");
    run(3);
    rst_n      = 1;
    reset_low  = 0;
    rise_cycle = now;
    wait_ready();
    test_mode = 0;
    random_traffic(60, 90, 10, 3, 6);
    wait_idle();

    // Footprint learned before a reset
    run(300);
    trained_pc = pc_for_set(8'h6B, 0);
    train(0, 16'hFFFF, trained_pc, 12);
    expect_prediction(make_sector(fresh_tag(), 14, 0, 0), 0, 16'hFFFF, trained_pc, 16'hFFFE, 0,
                      "reset: footprint learned before the reset");
    wait_idle();

    // Trigger inside the history sweep
    apply_reset(3);
    wait_ready();
    trigger = load(0, make_sector(fresh_tag(), 16, 0, 0), trained_pc);
    wait_done(trigger);
    if (trigger.accept_edge > rise_cycle + 64)
      model.fail($sformatf("bench: trigger accepted at edge %0d, %0d edges after rst_n rose", trigger.accept_edge,
                           trigger.accept_edge - rise_cycle));
    run(300);
    if (l2.prefetch_fetches_since(rise_cycle) != 0)
      model.fail($sformatf("%0d prefetch fetches for a trigger in the history sweep after reset",
                           l2.prefetch_fetches_since(rise_cycle)));

    // Trigger after the sweep finds the footprint gone
    trigger = load(0, make_sector(fresh_tag(), 18, 0, 0), trained_pc);
    wait_done(trigger);
    run(150);
    if (l2.prefetch_fetches_since(rise_cycle) != 0)
      model.fail($sformatf("footprint learned before reset still predicted after the history sweep: %0d prefetch fetches",
                           l2.prefetch_fetches_since(rise_cycle)));

    // Learned again after the sweep
    write_register(REG_INVALIDATE, 32'h1);
    train(0, 16'h0F0F, trained_pc, 22);
    expect_prediction(make_sector(fresh_tag(), 24, 0, 0), 0, 16'h0F0F, trained_pc, 16'h0F0E, 0,
                      "reset: footprint learned after the history sweep");
    write_register(REG_INVALIDATE, 32'h1);
  endtask

  // ---------------------------------------------------------------------------
  // reset_entry: the request ports and the fill link as the cache enters reset
  // ---------------------------------------------------------------------------
  task automatic test_reset_entry();
    int lengths [2];

    lengths = '{3, 5};
    l2_timing(100, 1, 1, 100);
    l2.spread = 0;
    for (int mode = 0; mode < 2; mode++)
      foreach (lengths[index]) reset_entry_case(mode, lengths[index]);
    l2.spread = 6;
    judge_cases();
  endtask

  // Every port streams hits, one a cycle and each cycle in four different
  // banks, so each holds a LOAD valid across the fall of rst_n. A held
  // fill's beat is released for the cycle in which the cache enters reset:
  // the third edge after the fall, or the next one in test mode. From that
  // edge until reset ends no request may be transferred and l2_fill_reset
  // must be high, so that no beat is taken. Prefetch is off, so the held
  // beat is the only one due. After reset each port's held request must be
  // taken in the first cycle of ready and answered, and the held sector
  // fetched again.
  task automatic reset_entry_case(bit in_test_mode, int length);
    sector_t     bank_sectors [4][$];
    sector_t     warm_sectors[$];
    sector_t     held;
    l1d_request  stream[$];
    l1d_request  through [4];
    l1d_request  written;
    l1d_request  after;
    logic [31:0] pc;
    longint      tag;
    longint      entry_edge;
    longint      reset_end;
    string       what;

    what = $sformatf("test_mode %0d, rst_n low for %0d cycles", in_test_mode, length);
    wait_idle();
    write_register(REG_CTRL, 32'h20);
    tag = fresh_tag();
    for (int bank = 0; bank < 4; bank++)
      for (int sector = 0; sector < 4; sector++) begin
        warm_sectors.push_back(make_sector(tag, 8, bank, sector));
        bank_sectors[bank].push_back(make_sector(tag, 8, bank, sector));
      end
    warm(warm_sectors, fresh_pc());

    // Fill held at the L2
    held = make_sector(fresh_tag(), 20, 1, 3);
    l2.hold[held] = 1;
    void'(load(0, held, fresh_pc()));
    while (l2.fetched(held) == 0) step();
    run(10);

    // Hits on every port
    if (in_test_mode) test_mode = 1;
    pc = fresh_pc();
    for (int cycle = 0; cycle < 24; cycle++)
      for (int port = 0; port < 4; port++)
        stream.push_back(load(port, bank_sectors[(port + cycle) % 4][cycle % 4], pc, 0));
    run(6);
    for (int port = 0; port < 4; port++)
      if (req_valid[port] !== 1) model.fail($sformatf("bench: %s: port %0d held no request as rst_n fell", what, port));

    // Fall of rst_n, the held beat due in the entry cycle
    rst_n      = 0;
    reset_low  = 1;
    fall_cycle = now;
    entry_edge = fall_cycle + (in_test_mode ? 1 : 3);
    while (now < fall_cycle + length) begin
      if (now == entry_edge - 1) l2.release_sector(held);
      step();
      watch_entry(entry_edge, what);
    end
    rst_n      = 1;
    reset_low  = 0;
    rise_cycle = now;
    reset_end  = rise_cycle + (in_test_mode ? 1 : 3);
    while (now < reset_end) begin
      step();
      watch_entry(entry_edge, what);
    end

    // Requests held through reset
    for (int port = 0; port < 4; port++) through[port] = presented[port];
    wait_ready();
    test_mode = 0;
    for (int port = 0; port < 4; port++) begin
      if (through[port] == null) begin
        model.fail($sformatf("bench: %s: port %0d held no request through reset", what, port));
        continue;
      end
      wait_done(through[port]);
      if (through[port].lost || through[port].accept_edge > rise_cycle + 5)
        case_fault($sformatf("%s: request of port %0d held through reset accepted at edge %0d%s, rst_n rose in cycle %0d",
                             what, port, through[port].accept_edge, through[port].lost ? " and lost" : "", rise_cycle));
    end
    wait_all(stream);

    // No beat from before the reset is written
    written = store(1, held, 3);
    wait_done(written);
    after = load(2, held, fresh_pc());
    after.min_version = written.store_version;
    wait_done(after);
    expect_fetches(held, 2, $sformatf("%s: load after reset and store", what));
  endtask

  // Checks of one cycle from the entry edge on
  function automatic void watch_entry(longint entry_edge, string what);
    if (now < entry_edge) return;
    for (int port = 0; port < 4; port++)
      if (req_ready[port] !== 0 && req_valid[port] === 1)
        case_fault($sformatf("%s: lsu_req%0d request transferred at edge %0d, the cache in reset from edge %0d", what,
                             port, now + 1, entry_edge));
      else if (req_ready[port] !== 0)
        case_fault($sformatf("%s: lsu_req%0d_ready high in cycle %0d, the cache in reset from edge %0d", what, port, now,
                             entry_edge));
    if (l2_fill_reset !== 1 && l2_fill_valid === 1)
      case_fault($sformatf("%s: fill beat of sector %h taken at edge %0d, the cache in reset from edge %0d", what,
                           l2_fill_addr, now + 1, entry_edge));
    else if (l2_fill_reset !== 1)
      case_fault($sformatf("%s: l2_fill_reset low in cycle %0d, the cache in reset from edge %0d", what, now, entry_edge));
  endfunction

  // ---------------------------------------------------------------------------
  // reset_fetch: a fetch held on the L2 request link as the cache enters reset
  // ---------------------------------------------------------------------------
  task automatic test_reset_fetch();
    l2_timing(0, 4, 4, 100);
    l2.spread             = 0;
    l2.drop_reset_fetches = 1;
    for (int mode = 0; mode < 2; mode++) reset_fetch_case(mode);
    l2_timing(100, 12, 30, 100);
    l2.spread             = 6;
    l2.drop_reset_fetches = 0;
    judge_cases();
  endtask

  // The L2 holds ready low until the first cycle in which l2_fill_reset is
  // high, the cycle in which it drops its fetches, and raises it there. A
  // fetch transferred at the next edge would outlive the reset, so
  // l2_req_valid must already be low in that cycle.
  task automatic reset_fetch_case(bit in_test_mode);
    sector_t    address;
    l1d_request after;
    longint     entry_edge;
    longint     reset_end;
    int         waited;
    string      what;

    what = $sformatf("test_mode %0d", in_test_mode);
    wait_idle();
    write_register(REG_CTRL, 32'h20);

    // Fetch held on the link
    l2.ready_percent = 0;
    address = make_sector(fresh_tag(), 12, 2, 1);
    void'(load(0, address, fresh_pc()));
    waited = 0;
    while (l2_req_valid !== 1 && waited < 40) begin
      step();
      waited++;
    end
    run(2);
    if (l2_req_valid !== 1 || l2.fetched(address) != 0)
      model.fail($sformatf("bench: %s: no fetch held on the L2 request link as rst_n fell", what));

    // Fall of rst_n, ready raised in the entry cycle. test_mode rises with
    // rst_n's fall and not before: a held fetch keeps its fields only in
    // functional mode.
    if (in_test_mode) test_mode = 1;
    rst_n      = 0;
    reset_low  = 1;
    fall_cycle = now;
    entry_edge = fall_cycle + (in_test_mode ? 1 : 3);
    while (now < fall_cycle + 4) begin
      if (now == entry_edge - 1) l2.ready_percent = 100;
      step();
      watch_fetch(entry_edge, what);
    end
    rst_n      = 1;
    reset_low  = 0;
    rise_cycle = now;
    reset_end  = rise_cycle + (in_test_mode ? 1 : 3);
    while (now <= reset_end + 1) begin
      step();
      watch_fetch(entry_edge, what);
    end

    // Same sector after reset
    wait_ready();
    test_mode = 0;
    after = load(1, address, fresh_pc());
    wait_done(after);
  endtask

  // Checks of one cycle on the L2 request link
  function automatic void watch_fetch(longint entry_edge, string what);
    string reset_edges;
    if (l2_fill_reset !== 1 || l2_req_valid === 0) return;
    reset_edges = $sformatf("rst_n low from cycle %0d, the cache in reset from edge %0d", fall_cycle, entry_edge);
    if (l2_req_ready === 1)
      case_fault($sformatf("%s: fetch of line %h sectors %b transferred at edge %0d, l2_fill_reset high in cycle %0d; %s",
                           what, l2_req_addr, l2_req_sectors, now + 1, now, reset_edges));
    else
      case_fault($sformatf("%s: l2_req_valid high in cycle %0d with l2_fill_reset high; %s", what, now, reset_edges));
  endfunction

  // ---------------------------------------------------------------------------
  // r1: loads to one absent line, store then load, load behind a fill
  // ---------------------------------------------------------------------------
  task automatic test_r1();
    l1d_request requests[$];
    l1d_request written;
    l1d_request after;
    sector_t    address;
    longint     tags [4];
    int         latency [int];

    // Back-to-back loads to one absent line from one port
    tags[0] = fresh_tag();
    for (int sector = 0; sector < 4; sector++) requests.push_back(load(0, make_sector(tags[0], 20, 1, sector), fresh_pc(), 1 + sector));
    requests.push_back(load(0, make_sector(tags[0], 20, 1, 3), fresh_pc(), 5));
    wait_all(requests);
    for (int sector = 0; sector < 4; sector++) expect_fetches(make_sector(tags[0], 20, 1, sector), 1, "back-to-back loads, one port");
    check_four_ways(tags[0], 20, 1);

    // Back-to-back loads to one absent line from four ports
    requests.delete();
    tags[0] = fresh_tag();
    for (int port = 0; port < 4; port++) requests.push_back(load(port, make_sector(tags[0], 21, 2, port), fresh_pc(), 1));
    for (int port = 0; port < 4; port++) requests.push_back(load(port, make_sector(tags[0], 21, 2, 1), fresh_pc(), 2));
    wait_all(requests);
    for (int sector = 0; sector < 4; sector++) expect_fetches(make_sector(tags[0], 21, 2, sector), 1, "back-to-back loads, four ports");
    check_four_ways(tags[0], 21, 2);

    // STORE then LOAD of one sector in the next cycle
    for (int trial = 0; trial < 4; trial++) begin
      int fetches;
      address = make_sector(fresh_tag(), 22, trial, 0);
      after   = load(0, address, fresh_pc());
      wait_done(after);
      run(3);
      fetches = l2.fetched(address);
      written = store(trial, address, 2);
      after   = load((trial + 1) % 4, address, fresh_pc(), 3);
      after.min_version = written.store_version;
      wait_done(after);
      expect_fetches(address, fetches + 1, "LOAD one cycle behind a STORE");
    end

    // LOAD at every distance from the fill beat of its sector
    l2_timing(100, 1, 1, 100);
    l2.spread = 0;
    for (int distance = -4; distance <= 8; distance++) load_near_beat(distance, latency[distance]);
    $display("r1: latency of the second load by its distance from the beat: %p", latency);
    if (latency[8] != HIT_LATENCY)
      model.fail($sformatf("LOAD nine cycles behind the beat of its sector took %0d edges", latency[8]));

    // The same with twelve miss entries of bank 3 taken, so that the second
    // load waits in a high entry
    take_entries(3, 12, 24);
    for (int distance = -4; distance <= 8; distance++) load_near_beat(distance, latency[distance]);
    give_back_entries();
  endtask

  // A load misses in bank 3 and its beat is held. A second load of the
  // sector is placed at the given distance from the beat's release.
  task automatic load_near_beat(int distance, output int latency);
    sector_t    address;
    longint     beat_cycle;
    l1d_request miss;
    l1d_request after;

    address = make_sector(fresh_tag(), 23, 3, 1);
    l2.hold[address] = 1;
    miss = load(0, address, fresh_pc());
    while (l2.fetched(address) == 0) step();
    run(4);
    beat_cycle = now + 6;
    after = load(1, address, fresh_pc(), int'(beat_cycle - now) + distance - 1);
    while (now < beat_cycle - 1) step();
    l2.release_sector(address);
    step();
    if (l2.last_beat_addr != address || l2.last_beat_edge != beat_cycle)
      model.fail("the held beat was not sent in the planned cycle");
    wait_done(after);
    wait_done(miss);
    latency = after.latency();
    expect_fetches(address, 1, "LOAD near the fill of its sector");
  endtask

  // Loads that wait on held beats fill the lowest miss entries of a bank,
  // two lines a set from the given set on, so that later loads of that bank
  // take higher entries
  sector_t    taken_sectors[$];
  l1d_request taken_loads[$];

  task automatic take_entries(int bank, int count, int first_set);
    wait_idle();
    for (int index = 0; index < count; index++) begin
      sector_t address;
      address = make_sector(fresh_tag(), first_set + index / 2, bank, index % 4);
      l2.hold[address] = 1;
      taken_sectors.push_back(address);
      taken_loads.push_back(load(index % 4, address, fresh_pc(), 1 + index));
    end
    foreach (taken_sectors[index]) while (l2.fetched(taken_sectors[index]) == 0) step();
  endtask

  task automatic give_back_entries();
    foreach (taken_sectors[index]) l2.release_sector(taken_sectors[index]);
    wait_all(taken_loads);
    taken_sectors.delete();
    taken_loads.delete();
  endtask

  // A set takes four lines: three more tags beside the line, then no refetch
  task automatic check_four_ways(longint tag, int set, int bank);
    longint     others [3];
    int         previous [16];
    l1d_request requests[$];
    for (int index = 0; index < 3; index++) others[index] = fresh_tag();
    for (int index = 0; index < 3; index++)
      for (int sector = 0; sector < 4; sector++) begin
        l1d_request request;
        request = load(sector, make_sector(others[index], set, bank, sector), fresh_pc());
        wait_done(request);
      end
    for (int sector = 0; sector < 4; sector++) begin
      previous[sector] = l2.fetched(make_sector(tag, set, bank, sector));
      for (int index = 0; index < 3; index++) previous[4 + 4 * index + sector] = l2.fetched(make_sector(others[index], set, bank, sector));
    end
    for (int sector = 0; sector < 4; sector++) begin
      requests.push_back(load(sector, make_sector(tag, set, bank, sector), fresh_pc(), 1));
      for (int index = 0; index < 3; index++) requests.push_back(load(sector, make_sector(others[index], set, bank, sector), fresh_pc(), 2 + index));
    end
    wait_all(requests);
    for (int sector = 0; sector < 4; sector++) begin
      if (l2.fetched(make_sector(tag, set, bank, sector)) != previous[sector])
        model.fail($sformatf("line %h was not kept beside three others of its set", make_sector(tag, set, bank, 0)));
      for (int index = 0; index < 3; index++)
        if (l2.fetched(make_sector(others[index], set, bank, sector)) != previous[4 + 4 * index + sector])
          model.fail($sformatf("line %h was not kept in a set of four lines", make_sector(others[index], set, bank, 0)));
    end
  endtask

  // ---------------------------------------------------------------------------
  // r3: five or more lines of one set missing together
  // ---------------------------------------------------------------------------
  task automatic test_r3();
    l1d_request requests[$];
    longint     tags [8];

    // Miss entries that were never used must protect no way. Right after
    // the first reset, four lines fill set 31 of every bank and a fifth
    // needs a victim there, which takes only the lowest entries. A start
    // state of all ones names set 31 and every way in the unused ones.
    for (int line = 0; line < 5; line++) begin
      for (int bank = 0; bank < 4; bank++) requests.push_back(load(bank, make_sector(fresh_tag(), 31, bank, 0), fresh_pc()));
      if (line == 3) wait_all(requests);
    end
    wait_all(requests);

    for (int line = 0; line < 4; line++) pending_sector_protects(3 + line, line);

    // Four lines missing, a fifth waiting, four more loads joining, then
    // the four fills back to back
    for (int variant = 0; variant < 3; variant++) begin
      requests.delete();
      for (int index = 0; index < 6; index++) tags[index] = fresh_tag();
      l2.hold_all = 1;
      l2.in_order = 1;
      for (int port = 0; port < 4; port++) requests.push_back(load(port, make_sector(tags[port], 9, 2, 0), fresh_pc(), 1));
      run(15);
      requests.push_back(load(0, make_sector(tags[4], 9, 2, 0), fresh_pc()));
      if (variant == 2) requests.push_back(load(1, make_sector(tags[5], 9, 2, 1), fresh_pc()));
      run(15);
      for (int port = 0; port < 4; port++)
        requests.push_back(load(port, make_sector(tags[port], 9, 2, variant == 1 ? 1 : 0), fresh_pc(), 1));
      run(40);
      l2.hold_all = 0;
      wait_all(requests);
      foreach (requests[index])
        if (requests[index].latency() > 400)
          model.fail($sformatf("load of a full set took %0d edges", requests[index].latency()));
      l2.in_order = 0;
    end

    // A blocked load against new lines that arrive every cycle, the stream
    // starting at several distances from the release of a held fill
    for (int start = -4; start <= 12; start += 4) blocked_against_stream(start, 1);
    for (int start = -4; start <= 12; start += 4) blocked_against_stream(start, 0);

    // The same with the blocked load in higher miss entries
    for (int taken = 6; taken <= 10; taken += 2)
      for (int start = 6; start <= 12; start += 2) blocked_against_stream(start, 0, taken);
    blocked_against_stream(-4, 0, 11);

    // A blocked load whose replay hits gives up its claim on the set
    for (int blocked_at = 0; blocked_at < 4; blocked_at++)
      for (int follow_at = 0; follow_at < 3; follow_at++) way_after_blocked_hit(blocked_at, follow_at);
    if (behind_blocked_hit == 0) model.fail("no new line reached bank 0 right behind the replay of a blocked load");

    // Eight lines of one set cycling under long L2 latency
    model.outstanding_bound = 1500;
    l2_timing(90, 60, 120, 100);
    for (int index = 0; index < 8; index++) tags[index] = fresh_tag();
    pool.delete();
    for (int index = 0; index < 8; index++)
      for (int sector = 0; sector < 4; sector++) pool.push_back(make_sector(tags[index], 7, 1, sector));
    pool_pcs.delete();
    for (int index = 0; index < 4; index++) pool_pcs.push_back(fresh_pc());
    port_limit = 6;
    random_traffic(1500, 30, 5, 0, 4);
    wait_idle();
    port_limit = 48;
  endtask

  // Four lines fill an empty set of bank 0 in way order. Three wait on held
  // fills, and a load of the chosen line makes its sector 1 pending one
  // cycle ahead of a new line's load. At that compare only the pending
  // sector protects the chosen way, and the new line must not take it.
  task automatic pending_sector_protects(int set, int chosen);
    sector_t    lines [4];
    sector_t    newcomer;
    l1d_request waiters[$];
    l1d_request request;

    for (int line = 0; line < 4; line++) begin
      lines[line] = make_sector(fresh_tag(), set, 0, 0);
      request = load(0, lines[line], fresh_pc());
      wait_done(request);
    end
    for (int line = 0; line < 4; line++) l2.hold[region_sector(lines[line], 1)] = 1;
    for (int line = 0; line < 4; line++)
      if (line != chosen) waiters.push_back(load(line, region_sector(lines[line], 1), fresh_pc()));
    for (int line = 0; line < 4; line++)
      if (line != chosen) while (l2.fetched(region_sector(lines[line], 1)) == 0) step();
    run(10);
    newcomer = make_sector(fresh_tag(), set, 0, 0);
    waiters.push_back(load(0, region_sector(lines[chosen], 1), fresh_pc(), 1));
    waiters.push_back(load(1, newcomer, fresh_pc(), 2));
    run(40);
    if (l2.fetched(newcomer) != 0)
      model.fail($sformatf("set %0d of bank 0: new line fetched while way %0d held only a sector made pending just ahead",
                           set, chosen));
    for (int line = 0; line < 4; line++) l2.release_sector(region_sector(lines[line], 1));
    wait_all(waiters);
  endtask

  // Four loads wait on held fills and protect the four ways of a set, and a
  // fifth is blocked. One fill is released, so one waiter retires while port
  // loads bring new lines to the set, one a cycle from the given edge
  // relative to the release. The freed way must go to the blocked load.
  // Loads held in other sets may take the lowest entries first, so that the
  // blocked load waits in entry 4 + taken. When that is the last entry, the
  // oldest of them is released with the fill, so that its credit lets a new
  // line reach the set before the blocked load's replay.
  localparam int BLOCKED_BOUND = 150;

  task automatic blocked_against_stream(int start, int bank, int taken = 0);
    sector_t    held [4];
    l1d_request waiters[$];
    l1d_request stream[$];
    l1d_request blocked;
    longint     release_edge;

    if (taken > 0) take_entries(bank, taken, 20);
    for (int way = 0; way < 4; way++) begin
      held[way] = make_sector(fresh_tag(), 13, bank, way);
      l2.hold[held[way]] = 1;
      waiters.push_back(load(way, held[way], fresh_pc()));
    end
    for (int way = 0; way < 4; way++) while (l2.fetched(held[way]) == 0) step();
    blocked = load(0, make_sector(fresh_tag(), 13, bank, 2), fresh_pc());
    wait_accepted(blocked);
    run(20);

    // Stream on ports 1 to 3, one load a cycle
    for (int index = 0; index < 36; index++)
      stream.push_back(load(1 + index % 3, make_sector(fresh_tag(), 13, bank, index % 4), fresh_pc(), start + 2 + index));
    run(4);
    release_edge = now;
    l2.release_sector(held[0]);
    if (4 + taken == 15) l2.release_sector(taken_sectors[0]);
    while (!blocked.done && now - release_edge <= BLOCKED_BOUND) step();
    if (!blocked.done)
      model.fail($sformatf("bank %0d: blocked load in entry %0d not answered within %0d edges after a way of its set was freed, stream from edge %0d",
                           bank, 4 + taken, BLOCKED_BOUND, start));
    else $display("r3: bank %0d: blocked load in entry %0d answered %0d edges after the release, stream from edge %0d",
                  bank, 4 + taken, blocked.response_edge - release_edge, start);
    for (int way = 1; way < 4; way++) l2.release_sector(held[way]);
    wait_all(waiters);
    wait_all(stream);
    foreach (stream[index])
      if (l2.first_fetch_edge(stream[index].addr) < l2.first_fetch_edge(blocked.addr)) begin
        model.fail($sformatf("bank %0d: new line %h fetched before the line of the blocked load in entry %0d, stream from edge %0d",
                             bank, stream[index].addr, 4 + taken, start));
        break;
      end
    if (taken > 0) give_back_entries();
  endtask

  // Ten loads held in other sets and four lines pending in set 11 of bank 0
  // leave entries 13 to 15 free. A fifth line's load is blocked in entry 14.
  // The fill of the line in entry 13 frees its way, and a load of the fifth
  // line, placed by blocked_at, can be blocked in entry 13 behind the first,
  // which then takes the way. When that fill comes back, both replays hit.
  // The set then holds no blocked load and has one free way, so a new line
  // whose load is right behind the second replay must take it and fetch at
  // once, while the other three ways are still pending.
  int behind_blocked_hit = 0;

  task automatic way_after_blocked_hit(int blocked_at, int follow_at);
    sector_t    held [4];
    sector_t    fifth;
    sector_t    newcomer;
    l1d_request waiters[$];
    l1d_request first;
    l1d_request second;
    l1d_request follower;
    longint     release_edge;
    longint     replay_edge;

    l2_timing(100, 4, 4, 100);
    l2.spread = 0;
    take_entries(0, 10, 20);
    for (int way = 0; way < 4; way++) begin
      held[way] = make_sector(fresh_tag(), 11, 0, 0);
      l2.hold[held[way]] = 1;
    end
    for (int way = 1; way < 4; way++) waiters.push_back(load(way, held[way], fresh_pc(), way));
    foreach (waiters[index]) wait_accepted(waiters[index]);
    waiters.push_back(load(0, held[0], fresh_pc(), 1));
    for (int way = 0; way < 4; way++) while (l2.fetched(held[way]) == 0) step();
    run(4);
    fifth = make_sector(fresh_tag(), 11, 0, 1);
    l2.hold[fifth] = 1;
    first = load(0, fifth, fresh_pc(), 1);
    run(20);

    l2.release_sector(held[0]);
    release_edge = now;
    second = load(1, fifth, fresh_pc(), 8 + blocked_at);
    while (l2.fetched(fifth) == 0 && now < release_edge + 200) step();
    run(10);

    l2.release_sector(fifth);
    newcomer = make_sector(fresh_tag(), 11, 0, 2);
    follower = load(2, newcomer, fresh_pc(), 11 + follow_at);
    wait_done(second);
    wait_accepted(follower);
    run(40);

    replay_edge = second.response_edge - (HIT_LATENCY - 1);
    if (second.latency() > HIT_LATENCY && follower.accept_edge + 1 >= replay_edge && follower.accept_edge <= replay_edge) begin
      behind_blocked_hit++;
      if (l2.fetched(newcomer) == 0)
        model.fail($sformatf("bank 0: new line behind the replay at edge %0d waited on pending ways of its set, although one way was free",
                             replay_edge));
    end
    for (int way = 1; way < 4; way++) l2.release_sector(held[way]);
    wait_all(waiters);
    wait_done(first);
    wait_done(follower);
    give_back_entries();
  endtask

  // ---------------------------------------------------------------------------
  // returns: one port fed from several banks and the registers in turn
  // ---------------------------------------------------------------------------
  task automatic test_returns();
    sector_t    warm_sectors[$];
    sector_t    bank_sectors [4][$];
    l1d_request requests[$];
    l1d_request request;
    longint     tags [2];
    int         orders [5][4];
    int         lengths [4];

    tags[0] = fresh_tag();
    tags[1] = fresh_tag();
    for (int tag = 0; tag < 2; tag++)
      for (int set = 0; set < 4; set++)
        for (int bank = 0; bank < 4; bank++)
          for (int sector = 0; sector < 4; sector++) begin
            warm_sectors.push_back(make_sector(tags[tag], set, bank, sector));
            bank_sectors[bank].push_back(make_sector(tags[tag], set, bank, sector));
          end
    warm(warm_sectors, fresh_pc());

    // One hit a cycle on one port, the banks taken in several orders
    orders = '{'{0, 1, 0, 1}, '{3, 0, 3, 0}, '{0, 1, 2, 3}, '{3, 2, 1, 0}, '{2, 2, 1, 1}};
    for (int port = 0; port < 4; port++)
      foreach (orders[order]) begin
        requests.delete();
        for (int cycle = 0; cycle < 16; cycle++) begin
          int bank;
          bank    = orders[order][cycle % 4];
          request = load(port, bank_sectors[bank][(4 * order + cycle) % bank_sectors[bank].size()], fresh_pc(), 1 + cycle);
          request.expect_latency = HIT_LATENCY;
          requests.push_back(request);
        end
        wait_all(requests);
        expect_back_to_back(requests, $sformatf("port %0d, banks %p", port, orders[order]));
      end

    // A STORE, two misses and a replay among one port's hits
    for (int bank = 0; bank < 4; bank++) replay_among_port_hits(bank, bank_sectors);

    // CONFIG and ERROR between hits, every port busy in every cycle
    for (int round = 0; round < 3; round++) registers_between_hits(round, bank_sectors);

    // Reset while responses are on their way to the ports
    lengths = '{3, 4, 5, 3};
    for (int trial = 0; trial < 8; trial++) reset_in_flight(lengths[trial % 4], trial / 4, trial == 3, bank_sectors);
  endtask

  function automatic void expect_back_to_back(l1d_request requests[$], string what);
    for (int index = 1; index < requests.size(); index++)
      if (requests[index].accept_edge != requests[index - 1].accept_edge + 1) begin
        model.fail($sformatf("bench: %s, requests %0d and %0d accepted at edges %0d and %0d", what, index - 1, index,
                             requests[index - 1].accept_edge, requests[index].accept_edge));
        return;
      end
  endfunction

  // Port 1 streams hits from the two banks other than the given one. A load
  // waits on a held sector of that bank, another misses in a streamed bank,
  // and a STORE joins the stream. The held fill is released mid-stream, so
  // the replay lands among the port's hits, as does the second miss.
  task automatic replay_among_port_hits(int bank, sector_t bank_sectors [4][$]);
    sector_t    held;
    l1d_request stream[$];
    l1d_request waiting[$];
    longint     first_response;
    longint     last_response;
    int         others [2];

    l2_timing(100, 4, 4, 100);
    others[0] = (bank + 1) % 4;
    others[1] = (bank + 2) % 4;
    held = make_sector(fresh_tag(), 20 + bank, bank, 2);
    l2.hold[held] = 1;
    waiting.push_back(load(1, held, fresh_pc()));
    while (l2.fetched(held) == 0) step();
    for (int cycle = 0; cycle < 64; cycle++) begin
      int stream_bank;
      stream_bank = others[cycle % 2];
      if (cycle == 6) waiting.push_back(load(1, make_sector(fresh_tag(), 24 + bank, stream_bank, 1), fresh_pc(), 1 + cycle));
      else if (cycle == 11) stream.push_back(store(1, make_sector(fresh_tag(), 28, stream_bank, 0), 1 + cycle));
      else stream.push_back(load(1, bank_sectors[stream_bank][(3 * cycle) % 32], fresh_pc(), 1 + cycle));
    end
    run(16);
    l2.release_sector(held);
    wait_all(stream);
    wait_all(waiting);

    first_response = stream[0].response_edge;
    last_response  = stream[stream.size() - 1].response_edge;
    foreach (waiting[index])
      if (waiting[index].response_edge <= first_response || waiting[index].response_edge >= last_response)
        model.fail($sformatf("bank %0d: a miss of port 1 answered at edge %0d, outside its hits from %0d to %0d", bank,
                             waiting[index].response_edge, first_response, last_response));
    l2_timing(100, 12, 30, 100);
  endtask

  // Every port takes one request a cycle. Port 0 mixes hits with register
  // reads, a CTRL write, unknown registers and op 3, and ports 1 to 3 mix
  // hits with CONFIG and op 3. Hits of one cycle go to four different banks,
  // so every response is due exactly HIT_LATENCY edges after its acceptance.
  task automatic registers_between_hits(int round, sector_t bank_sectors [4][$]);
    int         first_port [20];
    int         other_ports [20];
    int         reads [6];
    int         read_count;
    l1d_request per_port [4][$];
    l1d_request request;

    // 0 hit, 1 register read, 2 unknown register, 3 op 3, 4 CTRL write
    first_port  = '{0, 1, 0, 1, 2, 0, 3, 1, 1, 0, 4, 1, 0, 2, 1, 3, 0, 1, 2, 0};
    other_ports = '{0, 2, 0, 3, 0, 2, 2, 0, 3, 3, 0, 0, 2, 0, 3, 0, 2, 0, 0, 3};
    reads       = '{REG_IDENT, REG_CTRL, REG_HITS, REG_IDENT, REG_MISSES, REG_CTRL};
    read_count  = 0;
    for (int cycle = 0; cycle < 20; cycle++)
      for (int port = 0; port < 4; port++) begin
        int      kind;
        sector_t address;
        kind    = port == 0 ? first_port[cycle] : other_ports[(cycle + 5 * port) % 20];
        address = bank_sectors[(port + cycle + round) % 4][(7 * cycle + port + round) % 32];
        case (kind)
          0: request = load(port, address, fresh_pc(), 1 + cycle);
          1: begin
            request = config_access(port, reads[read_count % 6], 0, 0, 1 + cycle);
            read_count++;
          end
          2: request = config_access(port, port == 0 ? 9 + round : REG_IDENT, 0, 0, 1 + cycle);
          3: request = issue(port, OP_RESERVED, address, 0, 1 + cycle);
          default: request = config_access(port, REG_CTRL, 1, 32'h31 + 32'(round << 5), 1 + cycle);
        endcase
        request.expect_latency = HIT_LATENCY;
        per_port[port].push_back(request);
      end
    for (int port = 0; port < 4; port++) begin
      wait_all(per_port[port]);
      expect_back_to_back(per_port[port], $sformatf("registers between hits, port %0d", port));
    end
    write_register(REG_CTRL, CTRL_RESET);
  endtask

  // All four ports stream hits, port 0 with register reads and port 1 with
  // op 3 among them, so every bank and the registers have a response on its
  // way out at every edge, and reset lands at the given phase. Nothing from
  // before it may come out. The stream that follows at once misses, and its
  // repeat must hit in HIT_LATENCY edges.
  task automatic reset_in_flight(int length, int phase, bit in_test_mode, sector_t bank_sectors [4][$]);
    sector_t    lines[$];
    l1d_request earlier[$];
    l1d_request later[$];
    l1d_request request;
    longint     start;

    for (int bank = 0; bank < 4; bank++)
      for (int index = 0; index < 8; index++) lines.push_back(bank_sectors[bank][index]);
    warm(lines, fresh_pc());

    start = now;
    for (int cycle = 0; cycle < 40; cycle++)
      for (int port = 0; port < 4; port++) begin
        sector_t address;
        address = bank_sectors[(port + cycle) % 4][(5 * cycle + port) % 8];
        if (port == 0 && cycle % 3 == 1) request = config_access(0, cycle % 2 ? REG_IDENT : REG_CTRL, 0, 0, 1 + cycle);
        else if (port == 1 && cycle % 4 == 2) request = issue(1, OP_RESERVED, address, 0, 1 + cycle);
        else request = load(port, address, fresh_pc(), 1 + cycle);
        earlier.push_back(request);
      end
    while (now < start + 20 + phase) step();
    if (in_test_mode) test_mode = 1;
    apply_reset(length);
    wait_ready();
    test_mode = 0;
    foreach (earlier[index]) wait_done(earlier[index]);

    for (int pass = 0; pass < 2; pass++) begin
      later.delete();
      for (int cycle = 0; cycle < 12; cycle++)
        for (int port = 0; port < 4; port++) begin
          request = load(port, bank_sectors[(port + cycle + 1) % 4][(3 * cycle + port) % 8], fresh_pc(), 1 + cycle);
          if (pass == 1) request.expect_latency = HIT_LATENCY;
          later.push_back(request);
        end
      wait_all(later);
      wait_idle();
    end
  endtask

  // ---------------------------------------------------------------------------
  // random: mixed requests on all ports with random L2 timing
  // ---------------------------------------------------------------------------
  task automatic test_random();
    make_pool(6, 4, 0, 8);
    for (int round = 0; round < 12; round++) begin
      l2_timing(model.random.range(40, 100), model.random.range(2, 20), model.random.range(20, 80), model.random.range(60, 100));
      l2.in_order      = model.random.chance(30);
      l2.stray_percent = model.random.chance(50) ? model.random.range(1, 20) : 0;
      if (model.random.chance(40)) void'(config_access(0, REG_CTRL, 1, model.random.next(), 0));
      if (model.random.chance(25)) void'(config_access(0, REG_INVALIDATE, 1, model.random.next(), 0));
      random_traffic(1000, model.random.range(30, 95), model.random.range(5, 25), 6, model.random.range(1, 30));
      if (round == 7) apply_reset(model.random.range(3, 6));
    end
    l2.stray_percent = 0;
    wait_idle();
    $display("random: %0d beats that answered no fetch", l2.strays_sent);
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================
  // +test may name several tests, as in +test=reset,reset_entry, so that the
  // twelve runs that sign-off allows hold more tests. They run in that order
  // after the one reset from time zero, and the seed follows the first, so
  // a run's first test sees the same stimulus as when it runs alone.
  string test_list = "";
  string test_names[$];

  function automatic void split_tests(string tests);
    int start;
    start = 0;
    for (int index = 0; index <= tests.len(); index++)
      if (index == tests.len() || tests.getc(index) == ",") begin
        test_names.push_back(tests.substr(start, index - 1));
        start = index + 1;
      end
  endfunction

  function automatic longint test_cycles(string name);
    case (name)
      "random":       return 30000;
      "prefetch":     return 45000;
      "r3":           return 30000;
      "reset_entry":  return 4000;
      "reset_fetch":  return 2000;
      "store_starve": return 8000;
      "replay_hit":   return 4000;
      default:        return 20000;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload":     test_workload();
      "prefetch":     test_prefetch();
      "conflicts":    test_conflicts();
      "stores":       test_stores();
      "store_starve": test_store_starve();
      "replay_hit":   test_replay_hit();
      "invalidate":   test_invalidate();
      "config":       test_config();
      "l2slow":       test_l2slow();
      "reset":        test_reset();
      "reset_entry":  test_reset_entry();
      "reset_fetch":  test_reset_fetch();
      "r1":           test_r1();
      "r3":           test_r3();
      "returns":      test_returns();
      "random":       test_random();
      default:        finish_fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    for (int port = 0; port < 4; port++) begin
      req_valid[port]  = 0;
      req_op[port]     = '0;
      req_addr[port]   = '0;
      req_pc[port]     = '0;
      req_id[port]     = '0;
      presented[port]  = null;
      id_next[port]    = 0;
      port_count[port] = 0;
      foreach (id_busy[port][id]) id_busy[port][id] = 0;
    end
    if (!$value$plusargs("test=%s", test_list)) test_list = "workload";
    split_tests(test_list);
    test_name = test_names[0];
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns  = period_ns - high_ns;
    model   = new(longint'(seed) + 64'd1000 * longint'(test_name.len()));
    model.trace = $test$plusargs("trace");
    tag_counter = 64'h100 + 64'h10000 * longint'(seed);
  end

  initial begin
    #(0.001);
    forever begin
      #(low_ns) clk = 1;
      #(high_ns) clk = 0;
    end
  end

  initial begin
    #(0.002);
    $display("test %s, seed %0d, period %0.3f ns", test_list, seed, period_ns);
    if ($isunknown(unknown_probe)) $display("outputs are checked for unknown values");
    else $display("two-state simulation: unknown outputs show as values, judged by the value checks alone");
    cycle_limit = 0;
    foreach (test_names[index]) cycle_limit += test_cycles(test_names[index]);

    // Reset from time zero
    rst_n      = 0;
    reset_low  = 1;
    fall_cycle = 0;
    run(10);
    rst_n      = 1;
    reset_low  = 0;
    rise_cycle = now;
    wait_ready();

    foreach (test_names[index]) begin
      test_name = test_names[index];
      run_test(test_name);
      wait_idle();
      run(20);
    end
    if (model.failed) finish_fail(model.failure);
    $display("test %s: %0d responses, %0d fetches, %0d beats, %0d edges", test_list, model.responses, l2.fetches,
             l2.beats_sent, now);
    $display("BENCH PASS");
    $finish;
  end

endmodule
