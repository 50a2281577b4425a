// -----------------------------------------------------------------------------
// l1d_tb_l2.sv
// L2 model on the fetch and fill links
// -----------------------------------------------------------------------------
module l1d_tb_l2 (
  input  logic         l2_req_valid,
  output logic         l2_req_ready,
  input  logic [40:0]  l2_req_addr,
  input  logic [3:0]   l2_req_sectors,
  input  logic         l2_req_prefetch,
  output logic         l2_fill_valid,
  output logic [42:0]  l2_fill_addr,
  output logic [255:0] l2_fill_data,
  input  logic         l2_fill_credit,
  input  logic         l2_fill_reset
);
  import l1d_model_pkg::*;

  typedef struct {
    sector_t addr;
    longint  due;
  } beat_t;

  typedef struct {
    sector_t     addr;
    int unsigned version;
    longint      sent_edge;
  } sent_t;

  typedef struct {
    line_t      line;
    logic [3:0] sectors;
    logic       prefetch;
    longint     accept_edge;
  } fetch_t;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  int              ready_percent = 100;
  int              beat_percent  = 100;
  int              latency_min   = 12;
  int              latency_max   = 30;
  int              spread        = 6;
  bit              in_order      = 0;
  bit              hold_all      = 0;
  int              stray_percent = 0;
  longint unsigned stray_tag     = 64'h3_FFFF_0000;
  bit              hold[sector_t];

  // A fetch transferred while l2_fill_reset is high breaks the link's
  // rules. With this set the L2 drops it unchecked and leaves the report to
  // the test, so that the test can finish every case.
  bit              drop_reset_fetches = 0;

  // A beat built ahead of its sending carries the version read then. The
  // fetch was accepted before that, so the data may predate later stores.
  int unsigned     built[sector_t];

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  int          credits             = 0;
  beat_t       beats[$];
  bit          pending[sector_t];
  int          fetch_count[sector_t];
  fetch_t      fetch_log[$];
  sent_t       beat_log[$];
  longint      fetches             = 0;
  longint      beats_sent          = 0;
  longint      strays_sent         = 0;
  longint      last_beat_edge      = -1;
  sector_t     last_beat_addr      = '0;

  bit          offered             = 0;
  logic [40:0] offered_addr        = '0;
  logic [3:0]  offered_sectors     = '0;
  logic        offered_prefetch    = 0;

  bit          fill_reset_seen     = 0;
  int          credit_window       = 0;
  int          credits_after_reset = 0;

  initial begin
    l2_req_ready  = 0;
    l2_fill_valid = 0;
    l2_fill_addr  = '0;
    l2_fill_data  = '0;
  end

  // ---------------------------------------------------------------------------
  // Queries for the tests
  // ---------------------------------------------------------------------------
  function automatic int fetched(sector_t address);
    return fetch_count.exists(address) ? fetch_count[address] : 0;
  endfunction

  // Sectors of a region named by prefetch fetches accepted at or after an edge
  function automatic logic [15:0] prefetched_in_region(sector_t base, longint from_edge);
    logic [15:0] mask;
    mask = '0;
    foreach (fetch_log[index])
      if (fetch_log[index].accept_edge >= from_edge && fetch_log[index].prefetch && fetch_log[index].line[40:2] == base[42:4])
        mask[4*fetch_log[index].line[1:0] +: 4] |= fetch_log[index].sectors;
    return mask;
  endfunction

  function automatic int prefetch_fetches_since(longint from_edge);
    int count;
    count = 0;
    foreach (fetch_log[index])
      if (fetch_log[index].accept_edge >= from_edge && fetch_log[index].prefetch) count++;
    return count;
  endfunction

  // Edge of the first fetch that named a sector, or the largest edge if none did
  function automatic longint first_fetch_edge(sector_t address);
    foreach (fetch_log[index])
      if (fetch_log[index].line == address[42:2] && fetch_log[index].sectors[address[1:0]]) return fetch_log[index].accept_edge;
    return 64'h7FFF_FFFF_FFFF_FFFF;
  endfunction

  function automatic void release_sector(sector_t address);
    if (hold.exists(address)) hold.delete(address);
  endfunction

  // The beat of a fetched sector is built now and sent when its turn comes
  function automatic void build_now(sector_t address);
    built[address] = model.version_of(address);
  endfunction

  // Beats of a sector sent in the cycles from one edge to before another,
  // so taken by the cache at the edges after the first up to the second
  function automatic int beats_between(sector_t address, longint from_edge, longint to_edge);
    int count;
    count = 0;
    foreach (beat_log[index])
      if (beat_log[index].addr == address && beat_log[index].sent_edge >= from_edge && beat_log[index].sent_edge < to_edge) count++;
    return count;
  endfunction

  // Whether one of those beats carried the given version
  function automatic bit beat_carried(sector_t address, int unsigned version, longint from_edge, longint to_edge);
    foreach (beat_log[index])
      if (beat_log[index].addr == address && beat_log[index].version == version && beat_log[index].sent_edge >= from_edge &&
          beat_log[index].sent_edge < to_edge) return 1;
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // One cycle, called between edge n and n+1 with n = edge_number
  // ---------------------------------------------------------------------------
  function automatic void tick(longint edge_number, bit near_reset);
    int candidates[$];
    int pick;

    // Beat for this cycle, using credits returned in earlier cycles
    l2_fill_valid = 0;
    if (!l2_fill_reset && credits > 0 && !hold_all && model.random.chance(beat_percent)) begin
      foreach (beats[index])
        if (beats[index].due <= edge_number && !hold.exists(beats[index].addr)) begin
          candidates.push_back(index);
          if (in_order) break;
        end
      if (candidates.size() != 0) begin
        int unsigned version;
        pick           = candidates[model.random.range(0, candidates.size() - 1)];
        version        = built.exists(beats[pick].addr) ? built[beats[pick].addr] : model.version_of(beats[pick].addr);
        l2_fill_valid  = 1;
        l2_fill_addr   = beats[pick].addr;
        l2_fill_data   = sector_data(beats[pick].addr, version);
        last_beat_edge = edge_number;
        last_beat_addr = beats[pick].addr;
        beat_log.push_back('{addr: beats[pick].addr, version: version, sent_edge: edge_number});
        built.delete(beats[pick].addr);
        pending.delete(beats[pick].addr);
        beats.delete(pick);
        credits--;
        beats_sent++;
      end else if (model.random.chance(stray_percent)) begin
        // Stray beat, which the cache drops while returning its credit
        l2_fill_valid = 1;
        l2_fill_addr  = make_sector(stray_tag, model.random.range(0, 31), model.random.range(0, 3), model.random.range(0, 3));
        for (int word = 0; word < 8; word++) l2_fill_data[32*word +: 32] = model.random.next();
        credits--;
        strays_sent++;
      end
    end

    // Credits, and the reset of the fill link
    if (l2_fill_reset) begin
      credits = 0;
      beats.delete();
      pending.delete();
      built.delete();
      fill_reset_seen = 1;
      credit_window   = 0;
    end else begin
      if (fill_reset_seen) begin
        fill_reset_seen     = 0;
        credit_window       = FILL_CREDITS + 1;
        credits_after_reset = 0;
      end
      if (l2_fill_credit) begin
        credits++;
        credits_after_reset++;
        if (credits > FILL_CREDITS)
          model.fail($sformatf("L2 would hold %0d fill credits at edge %0d", credits, edge_number + 1));
      end
      if (credit_window > 0) begin
        credit_window--;
        if (credit_window == 0 && credits_after_reset < FILL_CREDITS)
          model.fail($sformatf("%0d credit pulses in the %0d cycles after l2_fill_reset fell, by edge %0d",
                               credits_after_reset, FILL_CREDITS + 1, edge_number));
      end
    end

    // A fetch offered earlier must still stand, unchanged
    if (offered && !near_reset && !l2_fill_reset &&
        (!l2_req_valid || l2_req_addr != offered_addr || l2_req_sectors != offered_sectors ||
         l2_req_prefetch != offered_prefetch))
      model.fail($sformatf("fetch of line %h withdrawn or changed before its transfer, at edge %0d", offered_addr,
                           edge_number));

    // Fetch transferred at the next edge
    offered      = 0;
    l2_req_ready = model.random.chance(ready_percent);
    if (l2_req_valid) begin
      if (l2_req_ready) begin
        if (!(drop_reset_fetches && l2_fill_reset)) take_fetch(edge_number + 1);
      end else begin
        offered          = 1;
        offered_addr     = l2_req_addr;
        offered_sectors  = l2_req_sectors;
        offered_prefetch = l2_req_prefetch;
      end
    end
  endfunction

  function automatic void take_fetch(longint edge_number);
    sector_t address;
    int      latency;
    if (l2_req_sectors == 0)
      model.fail($sformatf("fetch of line %h with no sector, at edge %0d", l2_req_addr, edge_number));
    latency = model.random.range(latency_min, latency_max);
    for (int sector = 0; sector < 4; sector++)
      if (l2_req_sectors[sector]) begin
        address = {l2_req_addr, 2'(sector)};
        if (pending.exists(address))
          model.fail($sformatf("second fetch of sector %h while one is outstanding, at edge %0d", address, edge_number));
        pending[address]     = 1;
        fetch_count[address] = fetched(address) + 1;
        beats.push_back('{addr: address, due: edge_number + latency + model.random.range(0, spread)});
      end
    if (model.trace) $display("%0d: fetch line %h sectors %b prefetch %0d", edge_number, l2_req_addr, l2_req_sectors,
                              l2_req_prefetch);
    fetch_log.push_back('{line: l2_req_addr, sectors: l2_req_sectors, prefetch: l2_req_prefetch, accept_edge: edge_number});
    fetches++;
    if (l2_req_prefetch) model.note_prefetch_fetch();
  endfunction

endmodule
