// Self-checking testbench of the lookup engine
`timescale 1ns/1ps

module leveret_tb;
  import lpm_pkg::*;

  typedef logic [ROW_BITS-1:0] row_t;
  typedef logic [12:0] result_t;

  // Register map
  localparam logic [15:0] REG_STATUS = 16'h0000;
  localparam logic [15:0] REG_COMMAND = 16'h0001;
  localparam logic [15:0] REG_ROOT_VALUE = 16'h0002;
  localparam logic [15:0] REG_ROOT_MASK = 16'h0003;
  localparam logic [15:0] REG_ROOT_CONTROL = 16'h0004;
  localparam logic [15:0] REG_ROW_DATA = 16'h0100;

  localparam logic [1:0] OP_NONE = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_RESPONSE = 2'd3;

  localparam int LATENCY = 11;
  localparam result_t COLLISION_RESULT = {1'b0, 12'hfff};
  localparam real RING_PERIOD_NS = 4.0;
  localparam int MAX_ERRORS = 5;
  localparam int CASE_RECORDS = 16384;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic req_valid = 1'b0;
  logic [7:0] req_vrf = '0;
  logic [31:0] req_addr = '0;
  logic [15:0] req_tag = '0;
  logic req_hold;
  logic res_valid;
  logic [15:0] res_tag;
  logic [11:0] res_next_hop;
  logic res_hit;
  logic ring_in_valid = 1'b0;
  logic [63:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [63:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  leveret dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .req_valid(req_valid),
    .req_vrf(req_vrf),
    .req_addr(req_addr),
    .req_tag(req_tag),
    .req_hold(req_hold),
    .res_valid(res_valid),
    .res_tag(res_tag),
    .res_next_hop(res_next_hop),
    .res_hit(res_hit),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ------------------------------------------------------------------ clocks

  real period_ns = 0.889;
  int clk_high_ps = 445;
  int clk_low_ps = 444;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
    end
    clk_high_ps = int'(period_ns * 500.0);
    clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    #0.3;
    forever begin
      clk = 1'b1;
      #(clk_high_ps * 0.001);
      clk = 1'b0;
      #(clk_low_ps * 0.001);
    end
  end

  // The ring clock starts at an odd offset so that its edges drift against the core clock.
  initial begin
    #1.373;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // ------------------------------------------------------------------ common

  int errors = 0;
  int cycle = 0;
  int ring_cycle = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %s (%0.3f ns, core cycle %0d, ring cycle %0d)", message, $realtime, cycle, ring_cycle);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic logic [31:0] rnd();
    return $urandom;
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rnd() % 100) < percent;
  endfunction

  // ------------------------------------------------------------------ table model

  logic [23:0] root_value [ROOT_ENTRIES];
  logic [23:0] root_mask [ROOT_ENTRIES];
  logic [4:0] root_len [ROOT_ENTRIES];
  logic root_valid [ROOT_ENTRIES];
  row_t row_model [ROOT_ENTRIES];
  bit row_known [ROOT_ENTRIES];
  bit collision_flag = 1'b0;
  realtime collision_changed = 0.0;

  function automatic logic [41:0] make_entry(int length, logic [11:0] next_hop, logic [23:0] prefix);
    logic [5:0] length_bits;
    length_bits = length[5:0];
    return {length_bits, next_hop, prefix};
  endfunction

  function automatic logic [41:0] get_entry(row_t row, int index);
    return row[128 * (index / 3) + 42 * (index % 3) +: 42];
  endfunction

  function automatic row_t put_entry(row_t row, int index, logic [41:0] entry);
    row_t result;
    result = row;
    result[128 * (index / 3) + 42 * (index % 3) +: 42] = entry;
    return result;
  endfunction

  function automatic row_t put_default(row_t row, logic [13:0] default_bits);
    row_t result;
    result = row;
    for (int s = 0; s < 7; s++) begin
      result[128 * s + 126 +: 2] = default_bits[2 * s +: 2];
    end
    return result;
  endfunction

  function automatic logic [13:0] get_default(row_t row);
    logic [13:0] default_bits;
    for (int s = 0; s < 7; s++) begin
      default_bits[2 * s +: 2] = row[128 * s + 126 +: 2];
    end
    return default_bits;
  endfunction

  function automatic logic [23:0] prefix_mask(int length);
    logic [31:0] mask;
    if (length <= 8) begin
      return 24'd0;
    end
    mask = 32'hffff_ffff << (32 - length);
    return mask[23:0];
  endfunction

  function automatic bit entry_matches(logic [41:0] entry, logic [31:0] addr);
    int length;
    length = int'(entry[41:36]);
    if (length < 8 || length > 32) begin
      return 1'b0;
    end
    return ((entry[23:0] ^ addr[23:0]) & prefix_mask(length)) == 24'd0;
  endfunction

  function automatic int root_winner(logic [7:0] vrf, logic [31:0] addr);
    logic [23:0] key;
    int best;
    int best_len;
    key = {vrf, addr[31:16]};
    best = -1;
    best_len = -1;
    for (int i = 0; i < ROOT_ENTRIES; i++) begin
      if (root_valid[i] && ((key ^ root_value[i]) & root_mask[i]) == 24'd0 && int'(root_len[i]) > best_len) begin
        best = i;
        best_len = int'(root_len[i]);
      end
    end
    return best;
  endfunction

  function automatic result_t row_result(row_t row, logic [31:0] addr);
    int best;
    int best_len;
    logic [41:0] entry;
    logic [13:0] default_bits;
    best = -1;
    best_len = -1;
    for (int e = 0; e < ENTRIES; e++) begin
      entry = get_entry(row, e);
      if (entry_matches(entry, addr) && int'(entry[41:36]) > best_len) begin
        best = e;
        best_len = int'(entry[41:36]);
      end
    end
    if (best >= 0) begin
      entry = get_entry(row, best);
      return {1'b1, entry[35:24]};
    end
    default_bits = get_default(row);
    if (!default_bits[12]) begin
      return 13'd0;
    end
    return {!default_bits[13], default_bits[11:0]};
  endfunction

  function automatic result_t model_lookup(logic [7:0] vrf, logic [31:0] addr);
    int winner;
    winner = root_winner(vrf, addr);
    if (winner < 0) begin
      return 13'd0;
    end
    if (!row_known[winner]) begin
      fail($sformatf("bench: lookup %02x/%08x reaches row %0d, which was never written", vrf, addr, winner));
      return 13'd0;
    end
    return row_result(row_model[winner], addr);
  endfunction

  // ------------------------------------------------------------------ flat route list

  localparam int MAX_ROUTES = 512;
  localparam int MAX_PIVOTS = 64;

  logic [7:0] route_vrf [MAX_ROUTES];
  logic [31:0] route_addr [MAX_ROUTES];
  int route_len [MAX_ROUTES];
  logic [11:0] route_hop [MAX_ROUTES];
  bit route_discard [MAX_ROUTES];
  bit route_soft [MAX_ROUTES];
  bit route_live [MAX_ROUTES];
  int route_count = 0;
  bit routes_check = 1'b0;

  logic [7:0] pivot_vrf [MAX_PIVOTS];
  logic [31:0] pivot_addr [MAX_PIVOTS];
  int pivot_len [MAX_PIVOTS];
  int pivot_index [MAX_PIVOTS];
  int pivot_count = 0;
  int slot_owner [ROOT_ENTRIES][ENTRIES];
  row_t soft_row [ROOT_ENTRIES];
  bit soft_row_valid [ROOT_ENTRIES];

  function automatic bit covers(logic [7:0] vrf, logic [31:0] addr, int length, logic [7:0] query_vrf, logic [31:0] query_addr);
    logic [31:0] mask;
    if (vrf != query_vrf) begin
      return 1'b0;
    end
    mask = (length == 0) ? 32'd0 : (32'hffff_ffff << (32 - length));
    return ((addr ^ query_addr) & mask) == 32'd0;
  endfunction

  function automatic result_t route_lookup(logic [7:0] vrf, logic [31:0] addr, bit live);
    int best;
    best = -1;
    for (int r = 0; r < route_count; r++) begin
      if ((live ? route_live[r] : route_soft[r]) && covers(route_vrf[r], route_addr[r], route_len[r], vrf, addr)) begin
        if (best < 0 || route_len[r] > route_len[best]) begin
          best = r;
        end
      end
    end
    return (best < 0) ? 13'd0 : {!route_discard[best], route_hop[best]};
  endfunction

  // Bucket that holds a route as an entry: the longest pivot of /8 or more that is shorter and contains it.
  // A route equal to a pivot is that pivot's default only.
  function automatic int route_bucket(int r);
    int best;
    best = -1;
    for (int p = 0; p < pivot_count; p++) begin
      if (pivot_len[p] == route_len[r] && covers(pivot_vrf[p], pivot_addr[p], pivot_len[p], route_vrf[r], route_addr[r])) begin
        return -1;
      end
    end
    for (int p = 0; p < pivot_count; p++) begin
      if (pivot_len[p] >= 8 && pivot_len[p] < route_len[r] && covers(pivot_vrf[p], pivot_addr[p], pivot_len[p], route_vrf[r], route_addr[r])) begin
        if (best < 0 || pivot_len[p] > pivot_len[best]) begin
          best = p;
        end
      end
    end
    return best;
  endfunction

  function automatic logic [13:0] pivot_default(int p);
    int best;
    best = -1;
    for (int r = 0; r < route_count; r++) begin
      if (route_soft[r] && route_len[r] <= pivot_len[p] && covers(route_vrf[r], route_addr[r], route_len[r], pivot_vrf[p], pivot_addr[p])) begin
        if (best < 0 || route_len[r] > route_len[best]) begin
          best = r;
        end
      end
    end
    return (best < 0) ? 14'd0 : {route_discard[best], 1'b1, route_hop[best]};
  endfunction

  function automatic row_t build_row(int p);
    row_t row;
    int r;
    row = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      r = slot_owner[pivot_index[p]][e];
      if (r >= 0) begin
        row = put_entry(row, e, make_entry(route_len[r], route_hop[r], route_addr[r][23:0]));
      end
    end
    return put_default(row, pivot_default(p));
  endfunction

  // ------------------------------------------------------------------ commits

  typedef struct {
    int id;
    logic [1:0] kind;
    logic [INDEX_BITS-1:0] index;
    logic [23:0] value;
    logic [23:0] mask;
    logic [4:0] length;
    logic valid;
    row_t row;
    int slot;
    int route_add;
    int route_delete;
    bit consistent;
  } commit_t;

  commit_t commit_pending [$];
  commit_t commit_inflight [$];
  commit_t slot_commit;
  bit slot_commit_valid = 1'b0;
  int commits_issued = 0;
  int replays = 0;
  int commits_applied = 0;
  int slot_cycles [$];
  bit commit_done [int];

  // ------------------------------------------------------------------ core driver and scoreboard

  typedef int stim_kind_t;
  localparam stim_kind_t S_LOOKUP = 0;
  localparam stim_kind_t S_SLOT = 1;
  localparam stim_kind_t S_FORCE = 2;
  localparam stim_kind_t S_IDLE = 3;
  localparam stim_kind_t S_RESET_LOW = 4;
  localparam stim_kind_t S_RESET_HIGH = 5;

  typedef struct {
    stim_kind_t kind;
    logic [7:0] vrf;
    logic [31:0] addr;
    logic [15:0] tag;
    int count;
    bit from_file;
    int file_commit;
    result_t expect_old;
    result_t expect_new;
  } stim_t;

  typedef struct {
    int due;
    int sent;
    logic [15:0] tag;
    result_t result;
  } expect_t;

  stim_t stim_queue [$];
  expect_t expect_queue [$];
  logic [15:0] next_tag = 16'h0100;

  int reset_fall = -1000;
  int reset_rise = -1000;
  bit core_in_reset = 1'b0;
  int core_check_from = 1 << 30;
  bit hold_last = 1'b1;
  bit hold_last_commit = 1'b0;
  int file_commit_base = 0;

  int lookups_sent = 0;
  int results_seen = 0;
  int results_hit = 0;
  int results_discard = 0;
  bit hops_seen [int];
  int latency_min = 1 << 30;
  int latency_max = -1;

  bit window_open = 1'b0;
  int window_first = -1;
  int window_last = -1;
  int window_result_sent [$];

  // Lookups that tests check one by one
  bit probe_on = 1'b0;
  logic [15:0] probe_tag [int];
  logic [39:0] probe_key [int];
  int probe_result_cycle [logic [15:0]];
  result_t probe_result [logic [15:0]];

  // Stream lookups may take the write slot
  bit collide_in_slots = 1'b0;

  function automatic bit reset_hold_cycle(int t);
    return t >= reset_fall + 3 && (core_in_reset || t <= reset_rise + 4);
  endfunction

  function automatic bit port_closed(int t);
    return t >= reset_fall && (core_in_reset || t <= reset_rise + 5);
  endfunction

  function automatic void check_results();
    expect_t head;
    if (cycle < core_check_from) begin
      return;
    end
    if (probe_on && res_valid === 1'b1) begin
      probe_result_cycle[res_tag] = cycle;
      probe_result[res_tag] = {res_hit, res_next_hop};
    end
    if (expect_queue.size() != 0 && expect_queue[0].due < cycle) begin
      fail($sformatf("result of tag %04x sent in cycle %0d never came", expect_queue[0].tag, expect_queue[0].sent));
      void'(expect_queue.pop_front());
    end
    if (expect_queue.size() != 0 && expect_queue[0].due == cycle) begin
      head = expect_queue.pop_front();
      if (res_valid !== 1'b1) begin
        fail($sformatf("no result in cycle %0d for tag %04x sent in cycle %0d", cycle, head.tag, head.sent));
        return;
      end
      if (res_tag !== head.tag || res_hit !== head.result[12] || res_next_hop !== head.result[11:0]) begin
        fail($sformatf("result tag %04x hit %b next hop %03x, expected tag %04x hit %b next hop %03x",
                       res_tag, res_hit, res_next_hop, head.tag, head.result[12], head.result[11:0]));
      end
      results_seen++;
      if (head.result[12]) begin
        results_hit++;
        hops_seen[head.result[11:0]] = 1'b1;
      end else if (head.result[11:0] != 12'h000 && head.result[11:0] != 12'hfff) begin
        results_discard++;
      end
      if (cycle - head.sent < latency_min) begin
        latency_min = cycle - head.sent;
      end
      if (cycle - head.sent > latency_max) begin
        latency_max = cycle - head.sent;
      end
      if (window_first >= 0 && head.sent >= window_first) begin
        window_result_sent.push_back(head.sent);
      end
    end else if (res_valid !== 1'b0) begin
      fail($sformatf("unexpected result tag %04x hit %b next hop %03x", res_tag, res_hit, res_next_hop));
    end else if (res_tag !== 16'd0 || res_next_hop !== 12'd0 || res_hit !== 1'b0) begin
      fail($sformatf("result fields not zero with res_valid low: tag %04x hit %b next hop %03x", res_tag, res_hit, res_next_hop));
    end
  endfunction

  function automatic void take_commit(int hold_cycle);
    commit_t entry;
    if (commit_pending.size() != 0) begin
      entry = commit_pending.pop_front();
    end else begin
      fail("req_hold high with no commit open");
      slot_commit_valid = 1'b0;
      return;
    end
    entry.slot = hold_cycle + 1;
    slot_commit = entry;
    slot_commit_valid = 1'b1;
    if (core_in_reset && hold_cycle >= reset_fall) begin
      replays++;
      commit_pending.push_front(entry);
    end else begin
      commit_inflight.push_back(entry);
    end
  endfunction

  function automatic void set_collision(bit value);
    if (collision_flag != value) begin
      collision_flag = value;
      collision_changed = $realtime;
    end
  endfunction

  function automatic void apply_commit(commit_t entry);
    bit first;
    first = !commit_done.exists(entry.id);
    commit_done[entry.id] = 1'b1;
    slot_cycles.push_back(cycle);
    if (entry.kind == 2'd0) begin
      set_collision(1'b0);
    end
    if (entry.kind[0]) begin
      root_value[entry.index] = entry.value;
      root_mask[entry.index] = entry.mask;
      root_len[entry.index] = entry.length;
      root_valid[entry.index] = entry.valid;
    end
    if (entry.kind[1]) begin
      row_model[entry.index] = entry.row;
      row_known[entry.index] = 1'b1;
    end
    if (first) begin
      commits_applied++;
      if (entry.route_delete >= 0) begin
        route_live[entry.route_delete] = 1'b0;
      end
      if (entry.route_add >= 0) begin
        route_live[entry.route_add] = 1'b1;
      end
      routes_check = entry.consistent;
    end
  endfunction

  function automatic void retire_inflight();
    while (commit_inflight.size() != 0 && cycle > commit_inflight[0].slot + 4) begin
      void'(commit_inflight.pop_front());
    end
  endfunction

  function automatic void core_reset_fall();
    expect_t kept [$];
    commit_t replay [$];
    rst_n = 1'b0;
    reset_fall = cycle;
    core_in_reset = 1'b1;
    if (core_check_from > cycle + 3) begin
      core_check_from = cycle + 3;
    end

    // Drop results that leave stage 11 after the reset edge
    foreach (expect_queue[i]) begin
      if (expect_queue[i].due < cycle + 3) begin
        kept.push_back(expect_queue[i]);
      end
    end
    expect_queue = kept;

    // A commit whose s+4 ends after the first reset edge is done again
    foreach (commit_inflight[i]) begin
      if (cycle + 2 < commit_inflight[i].slot + 4) begin
        replays++;
        replay.push_back(commit_inflight[i]);
      end
    end
    commit_inflight.delete();
    for (int i = replay.size() - 1; i >= 0; i--) begin
      commit_pending.push_front(replay[i]);
    end
  endfunction

  function automatic void core_reset_effect();
    for (int i = 0; i < ROOT_ENTRIES; i++) begin
      root_valid[i] = 1'b0;
    end
    set_collision(1'b0);
  endfunction

  function automatic void send_lookup(stim_t item, bit slot_now);
    expect_t entry;
    result_t expected;
    result_t other;
    req_valid = 1'b1;
    req_vrf = item.vrf;
    req_addr = item.addr;
    req_tag = item.tag;
    if (port_closed(cycle)) begin
      return;
    end
    lookups_sent++;
    if (probe_on) begin
      probe_tag[cycle] = item.tag;
      probe_key[cycle] = {item.vrf, item.addr};
    end
    if (window_open) begin
      if (window_first < 0) begin
        window_first = cycle;
      end
      window_last = cycle;
    end
    if (slot_now) begin
      expected = COLLISION_RESULT;
      set_collision(1'b1);
    end else begin
      expected = model_lookup(item.vrf, item.addr);
      if (routes_check) begin
        other = route_lookup(item.vrf, item.addr, 1'b1);
        if (other != expected) begin
          fail($sformatf("bench: tables give %b/%03x but the route list %b/%03x for %02x/%08x",
                         expected[12], expected[11:0], other[12], other[11:0], item.vrf, item.addr));
        end
        expected = other;
      end
    end
    if (item.from_file) begin
      other = (item.file_commit > 0 && commit_done.exists(file_commit_base + item.file_commit - 1)) ? item.expect_new : item.expect_old;
      if (other != expected) begin
        fail($sformatf("case expects %b/%03x, bench model gives %b/%03x for %02x/%08x",
                       other[12], other[11:0], expected[12], expected[11:0], item.vrf, item.addr));
        expected = other;
      end
    end
    entry.due = cycle + LATENCY;
    entry.sent = cycle;
    entry.tag = item.tag;
    entry.result = expected;
    expect_queue.push_back(entry);
  endfunction

  task automatic core_step();
    bit hold_now;
    bit forced_hold;
    bit commit_hold;
    bit slot_now;
    bit allowed;
    stim_t item;

    cycle++;
    hold_now = req_hold;
    check_results();

    // hold and slot bookkeeping
    forced_hold = reset_hold_cycle(cycle);
    commit_hold = 1'b0;
    if (cycle >= core_check_from) begin
      if (forced_hold) begin
        if (hold_now !== 1'b1) begin
          fail("req_hold low while the core is in reset");
        end
      end else if (hold_now === 1'b1) begin
        if (hold_last_commit) begin
          fail("req_hold high in two cycles running");
        end
        take_commit(cycle);
        commit_hold = 1'b1;
      end
    end
    slot_now = hold_last_commit && slot_commit_valid;
    allowed = !hold_last;
    hold_last_commit = commit_hold;
    hold_last = hold_now;
    if (slot_now) begin
      apply_commit(slot_commit);
    end
    retire_inflight();
    if (core_in_reset && cycle == reset_fall + 3) begin
      core_reset_effect();
    end

    // stimulus
    req_valid = 1'b0;
    req_vrf = rnd();
    req_addr = rnd();
    req_tag = rnd();
    while (stim_queue.size() != 0) begin
      item = stim_queue[0];
      if (item.kind == S_RESET_LOW) begin
        core_reset_fall();
        void'(stim_queue.pop_front());
        continue;
      end
      if (item.kind == S_RESET_HIGH) begin
        rst_n = 1'b1;
        reset_rise = cycle;
        core_in_reset = 1'b0;
        void'(stim_queue.pop_front());
        continue;
      end
      if (item.kind == S_IDLE) begin
        if (item.count <= 1) begin
          void'(stim_queue.pop_front());
        end else begin
          stim_queue[0].count = item.count - 1;
        end
      end else if (item.kind == S_LOOKUP) begin
        if (allowed || (slot_now && collide_in_slots)) begin
          send_lookup(item, slot_now);
          void'(stim_queue.pop_front());
        end
      end else if (item.kind == S_SLOT) begin
        if (slot_now) begin
          send_lookup(item, 1'b1);
          void'(stim_queue.pop_front());
        end
      end else begin
        send_lookup(item, slot_now);
        void'(stim_queue.pop_front());
      end
      break;
    end
  endtask

  always @(negedge clk) begin
    core_step();
  end

  // ------------------------------------------------------------------ ring driver and register model

  typedef int ring_kind_t;
  localparam ring_kind_t R_WORD = 0;
  localparam ring_kind_t R_IDLE = 1;
  localparam ring_kind_t R_WAIT = 2;
  localparam ring_kind_t R_RESET_LOW = 3;
  localparam ring_kind_t R_RESET_HIGH = 4;

  typedef struct {
    ring_kind_t kind;
    logic [63:0] word;
    bit ignore_busy;
    int count;
    int route_add;
    int route_delete;
    bit consistent;
    bit file_check;
    logic [63:0] file_response;
  } ring_item_t;

  typedef struct {
    bit valid;
    logic [63:0] word;
    logic [63:0] care;
    bit status;
    bit busy_unknown;
    bit file_check;
    logic [63:0] file_response;
  } ring_expect_t;

  ring_item_t ring_queue [$];
  ring_expect_t ring_expect;

  logic [31:0] stage_row [ROW_WORDS];
  logic [23:0] stage_value = '0;
  logic [23:0] stage_mask = '0;
  logic [4:0] stage_len = '0;
  logic stage_valid = 1'b0;
  logic [INDEX_BITS-1:0] command_index = '0;
  logic [1:0] command_kind = '0;
  bit command_known = 1'b0;

  int ring_fall = -1000;
  int ring_rise = -1000;
  bit ring_in_reset = 1'b0;
  int ring_check_from = 1 << 30;
  bit outstanding = 1'b0;
  int command_cycle = -1000;
  int poll_count = 0;
  int status_reads = 0;
  logic [31:0] last_status = '0;

  function automatic logic [63:0] ring_word(logic [3:0] hop, logic [1:0] op, logic [15:0] addr, logic [31:0] data);
    return {hop, op, 1'b0, 9'd0, addr, data};
  endfunction

  function automatic bit guarded_write(logic [63:0] word);
    logic [15:0] addr;
    addr = word[47:32];
    if (word[59:58] != OP_WRITE || word[63:60] != 4'd0) begin
      return 1'b0;
    end
    return addr == REG_COMMAND || addr == REG_ROOT_VALUE || addr == REG_ROOT_MASK || addr == REG_ROOT_CONTROL ||
           (addr >= REG_ROW_DATA && addr < REG_ROW_DATA + ROW_WORDS);
  endfunction

  function automatic bit ring_ignored(int n);
    return n >= ring_fall + 2 && (ring_in_reset || n <= ring_rise + 3);
  endfunction

  // 0 idle, 1 busy, 2 not known to the bench
  function automatic int busy_at(int n);
    if (!ring_in_reset && n >= ring_rise + 4 && n <= ring_rise + 11) begin
      return 1;
    end
    if (!outstanding) begin
      return 0;
    end
    if (n <= command_cycle + 2) begin
      return 1;
    end
    return 2;
  endfunction

  function automatic row_t staged_row();
    row_t row;
    for (int k = 0; k < ROW_WORDS; k++) begin
      row[32 * k +: 32] = stage_row[k];
    end
    return row;
  endfunction

  function automatic void issue_commit(ring_item_t item);
    commit_t entry;
    entry.id = commits_issued;
    entry.kind = item.word[9:8];
    entry.index = item.word[INDEX_BITS-1:0];
    entry.value = stage_value;
    entry.mask = stage_mask;
    entry.length = stage_len;
    entry.valid = stage_valid;
    entry.row = staged_row();
    entry.slot = -1;
    entry.route_add = item.route_add;
    entry.route_delete = item.route_delete;
    entry.consistent = item.consistent;
    commits_issued++;
    commit_pending.push_back(entry);
    outstanding = 1'b1;
    command_cycle = ring_cycle;
  endfunction

  function automatic void ring_execute(ring_item_t item);
    logic [63:0] word;
    logic [3:0] hop;
    logic [1:0] op;
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] read_data;
    bit error;
    int busy;
    realtime execute_time;
    word = item.word;
    ring_expect = '{default: '0};
    if (ring_ignored(ring_cycle)) begin
      return;
    end
    ring_expect.valid = 1'b1;
    ring_expect.care = '1;
    ring_expect.file_check = item.file_check;
    ring_expect.file_response = item.file_response;
    hop = word[63:60];
    op = word[59:58];
    addr = word[47:32];
    data = word[31:0];
    if (op == OP_NONE || op == OP_RESPONSE) begin
      ring_expect.word = word;
      return;
    end
    if (hop != 4'd0) begin
      ring_expect.word = {hop - 4'd1, word[59:0]};
      return;
    end
    error = 1'b0;
    read_data = '0;
    if (op == OP_READ) begin
      if (addr == REG_STATUS) begin
        busy = busy_at(ring_cycle);
        execute_time = $realtime + RING_PERIOD_NS / 2.0;
        read_data = {30'd0, collision_flag, busy == 1};
        ring_expect.status = 1'b1;
        if (busy == 2) begin
          ring_expect.care[0] = 1'b0;
          ring_expect.busy_unknown = 1'b1;
        end
        if (execute_time < collision_changed + 4.0 * RING_PERIOD_NS) begin
          ring_expect.care[1] = 1'b0;
        end
      end else if (addr == REG_COMMAND) begin
        read_data = {22'd0, command_kind, 8'(command_index)};
        if (!command_known) begin
          ring_expect.care[31:0] = '0;
        end
      end else if (addr == REG_ROOT_VALUE) begin
        read_data = {8'd0, stage_value};
      end else if (addr == REG_ROOT_MASK) begin
        read_data = {8'd0, stage_mask};
      end else if (addr == REG_ROOT_CONTROL) begin
        read_data = {23'd0, stage_valid, 3'd0, stage_len};
      end else if (addr >= REG_ROW_DATA && addr < REG_ROW_DATA + ROW_WORDS) begin
        read_data = '0;
      end else begin
        error = 1'b1;
      end
    end else if (addr == REG_STATUS) begin
      error = 1'b1;
      read_data = data;
    end else if (guarded_write(word)) begin
      busy = busy_at(ring_cycle);
      read_data = data;
      if (busy == 2) begin
        fail("bench: register write sent while busy is not known");
      end
      if (busy != 0) begin
        error = 1'b1;
      end else if (addr == REG_COMMAND) begin
        command_kind = data[9:8];
        command_index = data[INDEX_BITS-1:0];
        command_known = 1'b1;
        issue_commit(item);
      end else if (addr == REG_ROOT_VALUE) begin
        stage_value = data[23:0];
      end else if (addr == REG_ROOT_MASK) begin
        stage_mask = data[23:0];
      end else if (addr == REG_ROOT_CONTROL) begin
        stage_len = data[4:0];
        stage_valid = data[8];
      end else begin
        stage_row[addr - REG_ROW_DATA] = data;
      end
    end else begin
      error = 1'b1;
    end
    ring_expect.word = {4'd0, OP_RESPONSE, error, word[56:48], addr, read_data};
  endfunction

  function automatic void ring_check();
    logic [63:0] seen;
    seen = ring_out_data;
    if (ring_cycle < ring_check_from) begin
      return;
    end
    if (!ring_expect.valid) begin
      if (ring_out_valid !== 1'b0 || seen !== 64'd0) begin
        fail($sformatf("ring output valid %b data %016x, expected nothing", ring_out_valid, seen));
      end
      return;
    end
    if (ring_out_valid !== 1'b1) begin
      fail($sformatf("ring output missing, expected %016x", ring_expect.word));
      return;
    end
    if (((seen ^ ring_expect.word) & ring_expect.care) != 64'd0) begin
      fail($sformatf("ring output %016x, expected %016x (care %016x)", seen, ring_expect.word, ring_expect.care));
    end
    if (ring_expect.file_check && seen != ring_expect.file_response) begin
      fail($sformatf("ring output %016x, model cases expect %016x", seen, ring_expect.file_response));
    end
    if (ring_expect.status) begin
      status_reads++;
      last_status = seen[31:0];
      if (ring_expect.busy_unknown && seen[0] == 1'b0) begin
        outstanding = 1'b0;
      end
    end
  endfunction

  function automatic void send_ring(ring_item_t item);
    ring_in_valid = 1'b1;
    ring_in_data = item.word;
    ring_execute(item);
  endfunction

  function automatic ring_item_t status_poll();
    ring_item_t item;
    item = '{default: '0};
    item.kind = R_WORD;
    item.word = ring_word(4'd0, OP_READ, REG_STATUS, rnd());
    return item;
  endfunction

  task automatic ring_step();
    ring_item_t item;
    bit sent;
    ring_cycle++;
    ring_check();
    ring_expect = '{default: '0};
    ring_in_valid = 1'b0;
    ring_in_data = {rnd(), rnd()};
    sent = 1'b0;
    while (ring_queue.size() != 0 && !sent) begin
      item = ring_queue[0];
      case (item.kind)
        R_RESET_LOW: begin
          ring_rst_n = 1'b0;
          ring_fall = ring_cycle;
          ring_in_reset = 1'b1;
          if (ring_check_from > ring_cycle + 3) begin
            ring_check_from = ring_cycle + 3;
          end
          void'(ring_queue.pop_front());
        end
        R_RESET_HIGH: begin
          ring_rst_n = 1'b1;
          ring_rise = ring_cycle;
          ring_in_reset = 1'b0;
          void'(ring_queue.pop_front());
        end
        R_IDLE: begin
          if (item.count <= 1) begin
            void'(ring_queue.pop_front());
          end else begin
            ring_queue[0].count = item.count - 1;
          end
          sent = 1'b1;
        end
        R_WAIT: begin
          if (busy_at(ring_cycle) == 0) begin
            poll_count = 0;
            void'(ring_queue.pop_front());
          end else begin
            send_ring(status_poll());
            sent = 1'b1;
          end
        end
        default: begin
          if (guarded_write(item.word) && !item.ignore_busy && busy_at(ring_cycle) != 0) begin
            send_ring(status_poll());
          end else begin
            poll_count = 0;
            send_ring(item);
            void'(ring_queue.pop_front());
          end
          sent = 1'b1;
        end
      endcase
    end
    if (ring_in_valid && ring_in_data[47:32] == REG_STATUS && busy_at(ring_cycle) != 0) begin
      poll_count++;
      if (poll_count > 300) begin
        fail("STATUS reads busy for 300 ring cycles");
        poll_count = 0;
      end
    end
  endtask

  always @(negedge ring_clk) begin
    ring_step();
  end

  // ------------------------------------------------------------------ ring requests of the tests

  // Tests queue cheap requests, and one process expands them into ring words in order. This keeps a single
  // copy of the staging and route-list code, which the simulator would otherwise inline at every call.
  typedef int request_kind_t;
  localparam request_kind_t Q_RING = 0;
  localparam request_kind_t Q_STAGE_ROOT = 1;
  localparam request_kind_t Q_STAGE_ROW = 2;
  localparam request_kind_t Q_FORGET = 3;
  localparam request_kind_t Q_COMMIT = 4;
  localparam request_kind_t Q_PIVOT = 5;
  localparam request_kind_t Q_ROUTE_ADD = 6;
  localparam request_kind_t Q_ROUTE_DELETE = 7;
  localparam request_kind_t Q_ROUTE_HOP = 8;

  typedef struct {
    request_kind_t kind;
    ring_item_t item;
    int index;
    logic [23:0] value;
    logic [23:0] mask;
    logic [4:0] length;
    logic valid;
    logic [1:0] commit_kind;
    logic [7:0] vrf;
    logic [31:0] addr;
    int route_length;
    logic [11:0] hop;
    bit discard;
    int name;
  } request_t;

  request_t request_queue [$];
  row_t request_rows [$];
  logic [31:0] soft_stage_row [ROW_WORDS];
  logic [31:0] soft_stage_root [3];
  bit soft_row_known = 1'b0;
  bit soft_root_known = 1'b0;
  int route_names [32];

  function automatic void push_ring_item(ring_item_t item);
    ring_queue.push_back(item);
  endfunction

  function automatic void push_word(logic [63:0] word, bit ignore_busy, int route_add, int route_delete, bit consistent);
    ring_item_t item;
    item = '{default: '0};
    item.kind = R_WORD;
    item.word = word;
    item.ignore_busy = ignore_busy;
    item.route_add = route_add;
    item.route_delete = route_delete;
    item.consistent = consistent;
    push_ring_item(item);
  endfunction

  function automatic void expand_stage_root(logic [23:0] value, logic [23:0] mask, logic [4:0] length, logic valid);
    logic [31:0] words [3];
    words[0] = {8'd0, value};
    words[1] = {8'd0, mask};
    words[2] = {23'd0, valid, 3'd0, length};
    for (int k = 0; k < 3; k++) begin
      if (!soft_root_known || soft_stage_root[k] != words[k]) begin
        push_word(ring_word(4'd0, OP_WRITE, REG_ROOT_VALUE + 16'(k), words[k]), 1'b0, -1, -1, 1'b0);
        soft_stage_root[k] = words[k];
      end
    end
    soft_root_known = 1'b1;
  endfunction

  function automatic void expand_stage_row(row_t row);
    for (int k = 0; k < ROW_WORDS; k++) begin
      if (!soft_row_known || soft_stage_row[k] != row[32 * k +: 32]) begin
        push_word(ring_word(4'd0, OP_WRITE, REG_ROW_DATA + 16'(k), row[32 * k +: 32]), 1'b0, -1, -1, 1'b0);
        soft_stage_row[k] = row[32 * k +: 32];
      end
    end
    soft_row_known = 1'b1;
  endfunction

  function automatic void expand_commit(logic [1:0] kind, int index, int route_add, int route_delete, bit consistent);
    push_word(ring_word(4'd0, OP_WRITE, REG_COMMAND, {22'd0, kind, 8'(index)}), 1'b0, route_add, route_delete, consistent);
  endfunction

  function automatic void push_request(request_t request);
    request_queue.push_back(request);
  endfunction

  request_t empty_request = '{default: '0};

  function automatic request_t new_request(request_kind_t kind);
    request_t request;
    request = empty_request;
    request.kind = kind;
    return request;
  endfunction

  function automatic void ring_push(ring_item_t item);
    request_t request;
    request = new_request(Q_RING);
    request.item = item;
    push_request(request);
  endfunction

  function automatic void ring_send_word(logic [63:0] word, bit ignore_busy = 1'b0);
    ring_item_t item;
    item = '{default: '0};
    item.kind = R_WORD;
    item.word = word;
    item.ignore_busy = ignore_busy;
    ring_push(item);
  endfunction

  function automatic void reg_write(logic [15:0] addr, logic [31:0] data, bit ignore_busy = 1'b0);
    ring_send_word(ring_word(4'd0, OP_WRITE, addr, data), ignore_busy);
  endfunction

  function automatic void reg_read(logic [15:0] addr);
    ring_send_word(ring_word(4'd0, OP_READ, addr, rnd()));
  endfunction

  function automatic void ring_idle(int count);
    ring_item_t item;
    item = '{default: '0};
    item.kind = R_IDLE;
    item.count = count;
    ring_push(item);
  endfunction

  task automatic ring_drain();
    int guard;
    guard = 0;
    while (request_queue.size() != 0 || ring_queue.size() != 0) begin
      @(negedge ring_clk);
      guard++;
      if (guard > 20000) begin
        fail("ring queue stuck");
        request_queue.delete();
        ring_queue.delete();
      end
    end
    @(negedge ring_clk);
    @(negedge ring_clk);
  endtask

  // Wait until every open commit has been acknowledged and released
  task automatic ring_settle();
    ring_item_t item;
    item = '{default: '0};
    item.kind = R_WAIT;
    ring_push(item);
    ring_drain();
  endtask

  function automatic void stage_root(logic [23:0] value, logic [23:0] mask, logic [4:0] length, logic valid);
    request_t request;
    request = new_request(Q_STAGE_ROOT);
    request.value = value;
    request.mask = mask;
    request.length = length;
    request.valid = valid;
    push_request(request);
  endfunction

  function automatic void stage_row_data(row_t row);
    request_rows.push_back(row);
    push_request(new_request(Q_STAGE_ROW));
  endfunction

  // Staging was written behind the helpers' back
  function automatic void stage_forget();
    push_request(new_request(Q_FORGET));
  endfunction

  function automatic void stage_clear();
    stage_forget();
    stage_root('0, '0, '0, 1'b0);
    stage_row_data('0);
  endfunction

  function automatic void commit(logic [1:0] kind, int index);
    request_t request;
    request = new_request(Q_COMMIT);
    request.commit_kind = kind;
    request.index = index;
    push_request(request);
  endfunction

  function automatic void load_root(int index, logic [23:0] value, logic [23:0] mask, logic [4:0] length, logic valid);
    stage_root(value, mask, length, valid);
    commit(2'd1, index);
  endfunction

  function automatic void load_row(int index, row_t row);
    stage_row_data(row);
    commit(2'd2, index);
  endfunction

  function automatic void load_pivot(int index, logic [23:0] value, logic [23:0] mask, logic [4:0] length, row_t row);
    stage_root(value, mask, length, 1'b1);
    stage_row_data(row);
    commit(2'd3, index);
  endfunction

  function automatic void core_push(stim_t item);
    stim_queue.push_back(item);
  endfunction

  function automatic void lookup_kind(stim_kind_t kind, logic [7:0] vrf, logic [31:0] addr);
    stim_t item;
    item = '{default: '0};
    item.kind = kind;
    item.vrf = vrf;
    item.addr = addr;
    item.tag = next_tag;
    next_tag++;
    core_push(item);
  endfunction

  function automatic void lookup(logic [7:0] vrf, logic [31:0] addr);
    lookup_kind(S_LOOKUP, vrf, addr);
  endfunction

  function automatic void core_idle(int count);
    stim_t item;
    item = '{default: '0};
    item.kind = S_IDLE;
    item.count = count;
    core_push(item);
  endfunction

  task automatic core_drain();
    int guard;
    guard = 0;
    while (stim_queue.size() != 0 || expect_queue.size() != 0) begin
      @(negedge clk);
      guard++;
      if (guard > 200000) begin
        fail("core queue stuck");
        stim_queue.delete();
        expect_queue.delete();
      end
    end
    @(negedge clk);
  endtask

  function automatic void core_reset_pulse(int low_cycles);
    stim_t item;
    item = '{default: '0};
    item.kind = S_RESET_LOW;
    core_push(item);
    core_idle(low_cycles);
    item.kind = S_RESET_HIGH;
    core_push(item);
  endfunction

  function automatic void ring_reset_pulse(int low_cycles);
    ring_item_t item;
    item = '{default: '0};
    item.kind = R_RESET_LOW;
    ring_push(item);
    ring_idle(low_cycles);
    item.kind = R_RESET_HIGH;
    ring_push(item);
  endfunction

  // ------------------------------------------------------------------ lookup streams

  typedef int stream_kind_t;
  localparam stream_kind_t STREAM_TABLE = 0;
  localparam stream_kind_t STREAM_ROUTES = 1;
  localparam stream_kind_t STREAM_FIXED = 2;

  bit stream_on = 1'b0;
  stream_kind_t stream_kind = STREAM_TABLE;
  int stream_pivots [$];
  logic [39:0] stream_fixed [$];
  int stream_fixed_next = 0;
  int stream_miss_percent = 5;

  function automatic logic [31:0] low_bits(int count);
    return (count >= 32) ? 32'hffff_ffff : ((32'd1 << count) - 32'd1);
  endfunction

  function automatic logic [31:0] entry_address(row_t row, logic [31:0] base);
    logic [41:0] entry;
    logic [31:0] addr;
    int length;
    entry = get_entry(row, rnd_range(0, ENTRIES - 1));
    length = int'(entry[41:36]);
    addr = {base[31:24], entry[23:0]};
    if (length > 8 && length < 32) begin
      addr = (addr & ~low_bits(32 - length)) | (rnd() & low_bits(32 - length));
    end else if (length <= 8 || length > 32) begin
      addr[23:0] = rnd();
    end
    if (chance(25)) begin
      addr ^= 32'(1) << rnd_range(0, 23);
    end
    return addr;
  endfunction

  function automatic void stream_table_address(output logic [7:0] vrf, output logic [31:0] addr);
    int index;
    logic [23:0] key;
    if (stream_pivots.size() == 0 || chance(stream_miss_percent)) begin
      vrf = rnd();
      addr = rnd();
      return;
    end
    index = stream_pivots[rnd_range(0, stream_pivots.size() - 1)];
    key = (root_value[index] & root_mask[index]) | (rnd() & ~root_mask[index]);
    vrf = key[23:16];
    addr = {key[15:0], 16'd0};
    addr = entry_address(row_model[index], addr);
    addr[31:16] = key[15:0];
  endfunction

  function automatic void stream_route_address(output logic [7:0] vrf, output logic [31:0] addr);
    int r;
    int tries;
    tries = 0;
    r = -1;
    while (tries < 20 && r < 0) begin
      r = rnd_range(0, route_count - 1);
      if (route_count == 0 || !route_soft[r]) begin
        r = -1;
      end
      tries++;
    end
    if (r < 0 || chance(stream_miss_percent)) begin
      vrf = chance(50) ? 8'd5 : rnd();
      addr = rnd();
      return;
    end
    vrf = route_vrf[r];
    addr = route_addr[r];
    if (route_len[r] < 32) begin
      addr = (addr & ~low_bits(32 - route_len[r])) | (rnd() & low_bits(32 - route_len[r]));
    end
    if (chance(20)) begin
      addr ^= 32'(1) << rnd_range(0, 31);
    end
  endfunction

  always @(negedge clk) begin
    logic [7:0] vrf;
    logic [31:0] addr;
    if (stream_on) begin
      while (stim_queue.size() < 6) begin
        if (stream_kind == STREAM_FIXED) begin
          {vrf, addr} = stream_fixed[stream_fixed_next % stream_fixed.size()];
          stream_fixed_next++;
        end else if (stream_kind == STREAM_ROUTES) begin
          stream_route_address(vrf, addr);
        end else begin
          stream_table_address(vrf, addr);
        end
        lookup(vrf, addr);
      end
    end
  end

  // ------------------------------------------------------------------ table builders

  function automatic row_t random_row(logic [31:0] base, int default_percent);
    row_t row;
    int length;
    logic [23:0] prefix;
    row = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      case (rnd_range(0, 19))
        0: length = 0;
        1: length = rnd_range(1, 7);
        2: length = rnd_range(33, 63);
        default: length = rnd_range(8, 32);
      endcase
      prefix = base[23:0] ^ (rnd() & ~prefix_mask(rnd_range(8, 31)));
      if (chance(10)) begin
        prefix = rnd();
      end
      row = put_entry(row, e, make_entry(length, rnd(), prefix));
    end
    for (int s = 0; s < SLICES; s++) begin
      row[128 * s + 126 +: 2] = rnd();
    end
    row[128 * 6 + 126 +: 2] = {rnd_range(0, 1) == 1, chance(default_percent)};
    return row;
  endfunction

  function automatic row_t default_row(int hop, bit valid);
    return put_default('0, {1'b0, valid, 12'(hop)});
  endfunction

  // ------------------------------------------------------------------ start of every run

  task automatic bench_start();
    // The core leaves reset after the ring has, so that no stale commit request reaches the writer
    ring_reset_pulse(4);
    core_reset_pulse(40);
    core_idle(6);
    ring_idle(14);
    stage_clear();
    ring_settle();
    core_drain();
    for (int i = 0; i < ROOT_ENTRIES; i++) begin
      root_valid[i] = 1'b0;
      row_known[i] = 1'b0;
      soft_row_valid[i] = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        slot_owner[i][e] = -1;
      end
    end
  endtask

  task automatic bench_finish();
    stream_on = 1'b0;
    core_drain();
    ring_settle();
    core_idle(30);
    core_drain();
    if (commit_pending.size() != 0) begin
      fail($sformatf("%0d commits never took a slot", commit_pending.size()));
    end
    if (latency_max >= 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      if (latency_min != LATENCY || latency_max != LATENCY) begin
        fail($sformatf("latency between %0d and %0d cycles", latency_min, latency_max));
      end
    end
    $display("lookups %0d, results %0d (%0d hits, %0d next hops, %0d discards), commits %0d (%0d replayed), core cycles %0d, ring cycles %0d",
             lookups_sent, results_seen, results_hit, hops_seen.size(), results_discard, commits_applied, replays, cycle, ring_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  `include "leveret_tb_tests.svh"

  // ------------------------------------------------------------------ request executor

  function automatic void execute_requests();
    request_t request;
    int changed_add;
    int changed_delete;
    bit changed;
    while (request_queue.size() != 0) begin
      request = request_queue.pop_front();
      changed = 1'b0;
      changed_add = -1;
      changed_delete = -1;
      case (request.kind)
        Q_RING: push_ring_item(request.item);
        Q_STAGE_ROOT: expand_stage_root(request.value, request.mask, request.length, request.valid);
        Q_STAGE_ROW: expand_stage_row(request_rows.pop_front());
        Q_FORGET: begin
          soft_row_known = 1'b0;
          soft_root_known = 1'b0;
        end
        Q_COMMIT: expand_commit(request.commit_kind, request.index, -1, -1, 1'b0);
        Q_PIVOT: soft_add_pivot(request.vrf, request.addr, request.route_length, request.index);
        Q_ROUTE_ADD: begin
          changed_add = soft_new_route(request.vrf, request.addr, request.route_length, request.hop, request.discard);
          route_names[request.name] = changed_add;
          soft_place(changed_add);
          changed = 1'b1;
        end
        Q_ROUTE_DELETE: begin
          changed_delete = route_names[request.name];
          route_soft[changed_delete] = 1'b0;
          soft_unplace(changed_delete);
          changed = 1'b1;
        end
        default: begin
          changed_delete = route_names[request.name];
          changed_add = soft_new_route(route_vrf[changed_delete], route_addr[changed_delete], route_len[changed_delete], request.hop,
                                       route_discard[changed_delete]);
          route_names[request.name] = changed_add;
          route_soft[changed_delete] = 1'b0;
          soft_replace(changed_delete, changed_add);
          changed = 1'b1;
        end
      endcase
      if (changed) begin
        soft_sync(changed_add, changed_delete);
      end
    end
  endfunction

  always @(posedge ring_clk) begin
    execute_requests();
  end

  // ------------------------------------------------------------------ run selection

  string test_name = "workload";
  int seed = 1;
  bit started = 1'b0;

  // Each run in a process of its own
  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      bench_finish();
    end
  end

  initial begin
    wait (started);
    if (test_name == "root") begin
      test_root();
      bench_finish();
    end
  end

  initial begin
    wait (started);
    if (test_name == "select") begin
      test_select();
      bench_finish();
    end
  end

  initial begin
    wait (started);
    if (test_name == "updates") begin
      test_updates();
      bench_finish();
    end
  end

  initial begin
    wait (started);
    if (test_name == "slots") begin
      test_slots();
      bench_finish();
    end
  end

  initial begin
    wait (started);
    if (test_name == "ring") begin
      test_ring();
      bench_finish();
    end
  end

  initial begin
    wait (started);
    if (test_name == "core_reset") begin
      test_core_reset();
      bench_finish();
    end
  end

  initial begin
    wait (started);
    if (test_name == "ring_reset") begin
      test_ring_reset();
      bench_finish();
    end
  end

  initial begin
    wait (started);
    if (test_name == "idle") begin
      test_idle();
      bench_finish();
    end
  end

  initial begin
    wait (started);
    if (test_name == "cases") begin
      test_cases();
      bench_finish();
    end
  end

  initial begin
    wait (started);
    if (test_name == "large") begin
      test_large();
      bench_finish();
    end
  end

  // Watchdog
  initial begin
    #200_000;
    $display("BENCH FAIL: watchdog, run did not finish in 200 us (core cycle %0d)", cycle);
    $finish;
  end

  initial begin
    for (int i = 0; i < ROW_WORDS; i++) begin
      stage_row[i] = '0;
      soft_stage_row[i] = '0;
    end
    for (int i = 0; i < ROOT_ENTRIES; i++) begin
      root_value[i] = '0;
      root_mask[i] = '0;
      root_len[i] = '0;
      root_valid[i] = 1'b0;
      row_model[i] = '0;
      row_known[i] = 1'b0;
    end
    ring_expect = '{default: '0};
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    bench_start();
    started = 1'b1;
    if (!(test_name inside {"workload", "root", "select", "updates", "slots", "ring", "core_reset", "ring_reset", "idle", "cases", "large"})) begin
      fail($sformatf("unknown test %s", test_name));
      bench_finish();
    end
  end

endmodule
