// Runs of the lookup engine testbench, one task each

  // ------------------------------------------------------------------ shared pieces

  function automatic logic [23:0] pivot_mask(int length);
    logic [15:0] addr_mask;
    addr_mask = (length == 0) ? 16'd0 : (16'hffff << (16 - length));
    return {8'hff, addr_mask};
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic check_status(bit collision);
    ring_settle();
    while ($realtime < collision_changed + 6.0 * RING_PERIOD_NS) begin
      @(negedge ring_clk);
    end
    reg_read(REG_STATUS);
    ring_drain();
    if (last_status != {30'd0, collision, 1'b0}) begin
      fail($sformatf("STATUS %08x, expected collision %b and not busy", last_status, collision));
    end
  endtask

  task automatic wait_issued(int count);
    int guard;
    guard = 0;
    while (commits_issued < count) begin
      @(negedge clk);
      guard++;
      if (guard > 100000) begin
        fail("commit never issued");
        return;
      end
    end
  endtask

  task automatic stream_for(int cycles);
    stream_on = 1'b1;
    wait_cycles(cycles);
    stream_on = 1'b0;
  endtask

  // A random row with a discard default. Entries of length 8 would hide the default, so they are made longer.
  function automatic row_t discard_row(logic [31:0] base, logic [11:0] hop);
    row_t row;
    logic [41:0] entry;
    row = random_row(base, 100);
    for (int e = 0; e < ENTRIES; e++) begin
      entry = get_entry(row, e);
      if (entry[41:36] == 6'd8) begin
        entry[41:36] = 6'd20;
        row = put_entry(row, e, entry);
      end
    end
    return put_default(row, {2'b11, hop});
  endfunction

  function automatic void expect_discards(int earlier, string what);
    if (results_discard == earlier) begin
      fail($sformatf("bench: no discard default was taken %s", what));
    end
  endfunction

  // Load pivots of random rows at distinct indices
  function automatic void load_random_pivots(int count, logic [7:0] first_vrf, int vrfs);
    int index;
    int length;
    logic [7:0] vrf;
    logic [31:0] base;
    bit used [ROOT_ENTRIES];
    for (int i = 0; i < ROOT_ENTRIES; i++) begin
      used[i] = 1'b0;
    end
    foreach (stream_pivots[i]) begin
      used[stream_pivots[i]] = 1'b1;
    end
    for (int p = 0; p < count; p++) begin
      do begin
        index = rnd_range(0, ROOT_ENTRIES - 1);
      end while (used[index]);
      used[index] = 1'b1;
      vrf = first_vrf + 8'(rnd_range(0, vrfs - 1));
      base = rnd();
      length = rnd_range(8, 16);
      load_pivot(index, {vrf, base[31:16]}, pivot_mask(length), 5'(length), random_row(base, 70));
      stream_pivots.push_back(index);
    end
  endfunction

  // ------------------------------------------------------------------ sustained workload

  task automatic test_workload();
    int index;
    int slots;
    int cycles;
    int results;
    real start_ns;
    real end_ns;
    real percent;
    row_t row;

    load_random_pivots(40, 8'd1, 3);
    ring_settle();

    window_open = 1'b1;
    stream_kind = STREAM_TABLE;
    stream_miss_percent = 3;
    stream_on = 1'b1;
    start_ns = $realtime;
    for (int k = 0; k < 14; k++) begin
      wait_cycles(rnd_range(150, 350));
      index = stream_pivots[rnd_range(0, stream_pivots.size() - 1)];
      case (k % 3)
        0: begin
          row = row_model[index];
          for (int j = 0; j < 3; j++) begin
            row = put_entry(row, rnd_range(0, ENTRIES - 1), make_entry(rnd_range(8, 32), rnd(), rnd()));
          end
          load_row(index, row);
        end
        1: load_root(index, root_value[index], root_mask[index], 5'(rnd_range(8, 16)), 1'b1);
        default: load_pivot(index, root_value[index], root_mask[index], root_len[index], random_row({root_value[index][15:0], 16'(rnd())}, 50));
      endcase
      ring_drain();
    end
    ring_settle();
    wait_cycles(200);
    stream_on = 1'b0;
    window_open = 1'b0;
    end_ns = $realtime;
    core_drain();

    cycles = window_last - window_first + 1;
    slots = 0;
    foreach (slot_cycles[i]) begin
      if (slot_cycles[i] >= window_first && slot_cycles[i] <= window_last) begin
        slots++;
      end
    end
    results = 0;
    foreach (window_result_sent[i]) begin
      if (window_result_sent[i] <= window_last) begin
        results++;
      end
    end
    percent = 100.0 * results / (cycles - slots);
    $display("FIGURE throughput_pct %0.2f", percent);
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", end_ns);
    $display("workload: %0d cycles, %0d write slots, %0d results", cycles, slots, results);
    if (results != cycles - slots) begin
      fail($sformatf("throughput %0.2f%%: %0d results in %0d cycles less %0d write slots", percent, results, cycles, slots));
    end
  endtask

  // ------------------------------------------------------------------ root priority

  function automatic void root_lookups(int count);
    int index;
    logic [23:0] key;
    for (int i = 0; i < count; i++) begin
      index = rnd_range(0, ROOT_ENTRIES - 1);
      key = (root_value[index] & root_mask[index]) | (24'(rnd()) & ~root_mask[index]);
      if (chance(30)) begin
        key ^= 24'(1) << rnd_range(0, 23);
      end
      if (chance(5)) begin
        key = rnd();
      end
      lookup(key[23:16], {key[15:0], 16'(rnd())});
      if (chance(10)) begin
        core_idle(rnd_range(1, 4));
      end
    end
  endfunction

  // Encoder corners. Entry i matches every key with VRF bit i/16 and address bit i%16
  // set, so a key picks a grid of entries. A winner of pivot length 0 ties with an
  // empty quad in the encoder's compares, which only its hit bits resolve.
  task automatic root_encoder_cases();
    int length;
    logic [23:0] mask;

    for (int i = 0; i < ROOT_ENTRIES; i++) begin
      mask = {8'd1 << (i / 16), 16'd1 << (i % 16)};
      case (i)
        40: length = 8;
        125, 126: length = 9;
        default: length = 0;
      endcase
      if (i inside {24, 40, 45, 64, 68, 72, 76, 104, 120, 124, 125, 126}) begin
        load_pivot(i, mask, mask, 5'(length), default_row(12'ha00 | 12'(i), 1'b1));
      end else begin
        load_root(i, mask, mask, 5'(length), 1'b1);
      end
    end
    ring_settle();

    // Length 0 alone in quads 1, 2 and 3 of group 4
    lookup(8'h10, {16'h0010, 16'(rnd())});
    lookup(8'h10, {16'h0100, 16'(rnd())});
    lookup(8'h10, {16'h1000, 16'(rnd())});
    lookup(8'h10, {16'h1100, 16'(rnd())});

    // Group 4 against a later and an earlier group at length 0
    lookup(8'h50, {16'h0100, 16'(rnd())});
    lookup(8'h12, {16'h0100, 16'(rnd())});

    // No entry matches
    lookup(8'h00, {16'h0000, 16'(rnd())});
    lookup(8'h10, {16'h0000, 16'(rnd())});

    // Odd lengths at entry 125: a tie with entry 126 and a longer pivot than entry 40
    lookup(8'h80, {16'h2000, 16'(rnd())});
    lookup(8'h80, {16'h6000, 16'(rnd())});
    lookup(8'h84, {16'h2100, 16'(rnd())});
    core_drain();
  endtask

  task automatic test_root();
    int lengths [ROOT_ENTRIES];
    logic [23:0] key;
    logic [15:0] high;
    logic [23:0] mask;
    int length;
    logic [7:0] vrf;

    // Directed: length beats index, lowest index breaks a tie, VRF in the key
    load_pivot(100, {8'd1, 16'h0a00}, pivot_mask(8), 5'd8, default_row(12'h864, 1'b1));
    load_pivot(5, {8'd1, 16'h0a00}, pivot_mask(7), 5'd7, default_row(12'h805, 1'b1));
    load_pivot(20, {8'd1, 16'h0a01}, pivot_mask(16), 5'd16, default_row(12'h814, 1'b1));
    load_pivot(64, {8'd1, 16'h0a01}, pivot_mask(16), 5'd16, default_row(12'h840, 1'b1));
    load_pivot(3, {8'd0, 16'h0a01}, {8'h00, 16'hffff}, 5'd12, default_row(12'h803, 1'b1));
    load_pivot(50, {8'd2, 16'h0a01}, pivot_mask(16), 5'd16, default_row(12'h832, 1'b1));
    load_pivot(127, {8'd1, 16'h0a01}, pivot_mask(16), 5'd31, default_row(12'h87f, 1'b1));
    load_pivot(0, {8'd1, 16'h0a02}, {8'hff, 16'hfffe}, 5'd15, default_row(12'h800, 1'b1));
    load_pivot(16, {8'd1, 16'h0a02}, pivot_mask(16), 5'd15, default_row(12'h810, 1'b1));
    load_pivot(31, {8'd1, 16'h0a80}, pivot_mask(9), 5'd9, default_row(12'h81f, 1'b1));
    load_pivot(47, {8'd1, 16'h0a80}, pivot_mask(9), 5'd9, default_row(12'h82f, 1'b1));
    load_pivot(126, {8'd4, 16'h0000}, pivot_mask(0), 5'd0, default_row(12'h87e, 1'b1));
    load_pivot(77, {8'h10, 16'h0c00}, {8'hf0, 16'hff00}, 5'd8, default_row(12'h84d, 1'b1));
    load_pivot(78, {8'd1, 16'h0b00}, pivot_mask(8), 5'd8, default_row(12'h84e, 1'b0));
    ring_settle();

    for (int pass = 0; pass < 4; pass++) begin
      for (int v = 0; v < 9; v++) begin
        vrf = (v < 5) ? 8'(v) : 8'(v * 7 + 1);
        if (v == 8) begin
          vrf = 8'h1f;
        end
        for (int a = 0; a < 9; a++) begin
          case (a)
            0: high = 16'h0a00;
            1: high = 16'h0a01;
            2: high = 16'h0a02;
            3: high = 16'h0a03;
            4: high = 16'h0a80;
            5: high = 16'h0aff;
            6: high = 16'h0b00;
            7: high = 16'h0c55;
            default: high = 16'h0d00;
          endcase
          lookup(vrf, {high, 16'(rnd())});
        end
      end
      core_drain();
      case (pass)
        0: load_root(127, {8'd1, 16'h0a01}, pivot_mask(16), 5'd31, 1'b0);
        1: load_root(20, {8'd1, 16'h0a01}, pivot_mask(16), 5'd16, 1'b0);
        default: load_root(0, {8'd1, 16'h0a02}, {8'hff, 16'hfffe}, 5'd14, 1'b1);
      endcase
      ring_settle();
    end

    // Random: every entry written, keys near the entries
    for (int i = 0; i < ROOT_ENTRIES; i++) begin
      high = {12'h0a0, 4'(rnd())};
      length = chance(10) ? rnd_range(17, 31) : rnd_range(0, 16);
      mask = pivot_mask(rnd_range(8, 16));
      if (chance(20)) begin
        mask[15:0] = rnd();
      end
      if (chance(10)) begin
        mask[23:16] = chance(50) ? 8'h00 : 8'(rnd());
      end
      vrf = 8'(rnd_range(1, 2));
      load_pivot(i, {vrf, high}, mask, 5'(length), default_row(12'h800 | 12'(i), 1'b1));
      if (chance(10)) begin
        load_root(i, {vrf, high}, mask, 5'(length), 1'b0);
      end
    end
    ring_settle();
    root_lookups(800);
    core_drain();

    // Exact keys: each entry hits its own key and misses when one bit differs
    begin
      logic [23:0] keys [ROOT_ENTRIES];
      for (int i = 0; i < ROOT_ENTRIES; i++) begin
        keys[i] = {8'h60 | 8'(rnd_range(0, 15)), 16'(rnd())};
        load_root(i, keys[i], 24'hffffff, 5'(rnd_range(0, 31)), 1'b1);
      end
      ring_settle();
      for (int i = 0; i < ROOT_ENTRIES; i++) begin
        lookup(keys[i][23:16], {keys[i][15:0], 16'(rnd())});
        for (int k = 0; k < 5; k++) begin
          key = keys[i] ^ (24'd1 << rnd_range(0, 23));
          lookup(key[23:16], {key[15:0], 16'(rnd())});
        end
      end
      core_drain();
    end

    // One VRF bit per group of 16 and one address bit per position: the key picks any set of entries
    for (int setting = 0; setting < 2; setting++) begin
      int partner;
      for (int i = 0; i < ROOT_ENTRIES; i++) begin
        lengths[i] = (setting == 0) ? rnd_range(0, 31) : 31 - lengths[i];
        mask = {8'd1 << (i / 16), 16'd1 << (i % 16)};
        load_root(i, mask | (24'(rnd()) & ~mask), mask, 5'(lengths[i]), 1'b1);
      end
      ring_settle();
      for (int i = 0; i < ROOT_ENTRIES; i++) begin
        for (int want = 0; want < 3; want++) begin
          partner = -1;
          for (int j = 0; j < ROOT_ENTRIES; j++) begin
            if (j != i && lengths[j] == lengths[i] + want - 1 &&
                (partner < 0 || (want == 0 && j < i && partner > i) || (want == 2 && j > i && partner < i))) begin
              partner = j;
            end
          end
          if (partner >= 0) begin
            lookup((8'd1 << (i / 16)) | (8'd1 << (partner / 16)), {(16'd1 << (i % 16)) | (16'd1 << (partner % 16)), 16'(rnd())});
          end
        end
      end
      for (int k = 0; k < 400; k++) begin
        lookup(8'(rnd()) & 8'(rnd()), {16'(rnd()) & 16'(rnd()) & 16'(rnd()), 16'(rnd())});
      end
      core_drain();
    end

    root_encoder_cases();
  endtask

  // ------------------------------------------------------------------ longest-length select and defaults

  task automatic test_select();
    row_t row;
    logic [23:0] prefix;
    logic [31:0] addr;
    int order [ENTRIES];
    int swap;
    int other;
    int discards;

    // One entry per prefix: every entry position wins once
    row = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      row = put_entry(row, e, make_entry(32, 12'h100 + 12'(e), {8'(e), 16'h5a5a ^ 16'(e * 977)}));
    end
    row = put_default(row, {2'b01, 12'h0df});
    load_pivot(15, {8'd4, 16'h2000}, pivot_mask(8), 5'd8, row);
    ring_settle();
    for (int e = 0; e < ENTRIES; e++) begin
      lookup(8'd4, {8'h20, 8'(e), 16'h5a5a ^ 16'(e * 977)});
      core_idle(rnd_range(0, 3));
      lookup(8'd4, {8'h20, 8'(e), 16'h5a5a ^ 16'(e * 977) ^ (16'd1 << rnd_range(0, 15))});
    end
    core_drain();

    // Length ladder in a shuffled order: one lookup per mismatching bit
    for (int e = 0; e < ENTRIES; e++) begin
      order[e] = e;
    end
    for (int e = ENTRIES - 1; e > 0; e--) begin
      other = rnd_range(0, e);
      swap = order[e];
      order[e] = order[other];
      order[other] = swap;
    end
    prefix = 24'h3c5a96;
    row = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      row = put_entry(row, order[k], make_entry(8 + (k % 25), 12'h200 + 12'(k), prefix));
    end
    row = put_default(row, {2'b01, 12'h0d1});
    load_pivot(16, {8'd4, 16'h2100}, pivot_mask(8), 5'd8, row);
    ring_settle();
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      lookup(8'd4, {8'h21, prefix ^ (24'd1 << bit_index)});
      lookup(8'd4, {8'h21, prefix ^ (24'(rnd()) & ((24'd1 << bit_index) - 24'd1))});
    end
    lookup(8'd4, {8'h21, prefix});
    core_drain();

    // Equal lengths: the lowest index wins, then the next once it is emptied
    row = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      row = put_entry(row, e, make_entry(24, 12'h300 + 12'(e), 24'h777700));
    end
    row = put_default(row, {2'b01, 12'h0d2});
    load_pivot(47, {8'd4, 16'h2200}, pivot_mask(8), 5'd8, row);
    for (int e = 0; e < ENTRIES; e++) begin
      ring_settle();
      lookup(8'd4, 32'h22777712);
      lookup(8'd4, 32'h227777ff);
      core_idle(rnd_range(0, 5));
      lookup(8'd4, 32'h22777800);
      core_drain();
      row = put_entry(row, e, make_entry((e % 2 == 0) ? 0 : 40 + e, 12'h300 + 12'(e), 24'h777700));
      load_row(47, row);
    end
    ring_settle();
    lookup(8'd4, 32'h22777712);
    core_drain();

    // Reserved lengths never match; a length of 8 matches everything
    row = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      row = put_entry(row, e, make_entry((e % 2 == 0) ? 1 + (e % 7) : 33 + (e % 31), 12'h400 + 12'(e), 24'h123456));
    end
    row = put_default(row, {2'b11, 12'h0d3});
    load_pivot(63, {8'd4, 16'h2300}, pivot_mask(8), 5'd8, row);
    ring_settle();
    lookup(8'd4, 32'h23123456);
    lookup(8'd4, 32'h23000000);
    core_drain();
    for (int e = 0; e < ENTRIES; e += 7) begin
      load_row(63, put_entry(row, e, make_entry(8, 12'h4f0 + 12'(e), 24'hffffff)));
      ring_settle();
      lookup(8'd4, 32'h23123456);
      lookup(8'd4, {8'h23, 24'(rnd())});
      core_drain();
    end

    // Empty row: default valid, default not valid, reserved spare bits set
    row = '0;
    for (int s = 7; s < SLICES; s++) begin
      row[128 * s + 126 +: 2] = 2'b11;
    end
    load_pivot(64, {8'd4, 16'h2400}, pivot_mask(8), 5'd8, put_default(row, {2'b11, 12'h0d4}));
    ring_settle();
    lookup(8'd4, 32'h24000000);
    lookup(8'd4, {8'h24, 24'(rnd())});
    core_drain();
    load_row(64, put_default(row, {2'b10, 12'habc}));
    ring_settle();
    lookup(8'd4, {8'h24, 24'(rnd())});
    core_drain();
    load_row(64, put_default(row, {2'b01, 12'h000}));
    ring_settle();
    lookup(8'd4, {8'h24, 24'(rnd())});
    core_drain();
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      load_row(64, put_default(row, {2'b01, 12'd1 << bit_index}));
      ring_settle();
      lookup(8'd4, {8'h24, 24'(rnd())});
      lookup(8'd9, {8'h24, 24'(rnd())});
      core_drain();
    end

    // Discard defaults: taken without a matching entry, ignored with one, and ignored without D[12]
    row = put_entry('0, 20, make_entry(24, 12'h5e5, 24'h565600));
    row = put_entry(row, 33, make_entry(32, 12'hfff, 24'h565601));
    load_pivot(65, {8'd4, 16'h2500}, pivot_mask(8), 5'd8, put_default(row, {2'b11, 12'h3d5}));
    load_pivot(66, {8'd4, 16'h2600}, pivot_mask(8), 5'd8, put_default(row, {2'b01, 12'h3d6}));
    load_pivot(67, {8'd4, 16'h2700}, pivot_mask(8), 5'd8, put_default(row, {2'b10, 12'h3d7}));
    ring_settle();
    discards = results_discard;
    lookup(8'd4, 32'h25000000);
    lookup(8'd4, 32'h25565612);
    lookup(8'd4, 32'h25565601);
    lookup(8'd4, 32'h25565700);
    lookup(8'd4, 32'h27565612);
    lookup(8'd4, 32'h27123456);
    lookup(8'd4, 32'h26123456);
    core_drain();
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      load_row(65, put_default(row, {2'b11, ~(12'd1 << bit_index)}));
      ring_settle();
      lookup(8'd4, {8'h25, 24'(rnd()) & 24'h3fffff});
      lookup(8'd4, 32'h25565655);
      core_drain();
    end
    load_row(65, put_default(row, {2'b11, 12'h3d5}));
    ring_settle();

    // Back to back between the discard row and one with a valid default, so that a mark a stage early or late
    // lands on the wrong lookup. Entries of both rows and root misses are mixed in after the strict alternation.
    for (int i = 0; i < 32; i++) begin
      lookup(8'd4, {(i % 2 == 0) ? 8'h25 : 8'h26, 8'h10 + 8'(i), 16'(rnd())});
    end
    for (int i = 0; i < 160; i++) begin
      case (rnd_range(0, 7))
        0, 1, 2: lookup(8'd4, {8'h25, 8'h11, 16'(rnd())});
        3, 4: lookup(8'd4, {8'h26, 8'h12, 16'(rnd())});
        5: lookup(8'd4, {chance(50) ? 8'h25 : 8'h26, 24'h565612});
        6: lookup(8'd4, {chance(50) ? 8'h27 : 8'h28, 24'(rnd())});
        default: lookup(8'd9, {8'h25, 24'(rnd())});
      endcase
      if (i >= 120 && chance(30)) begin
        core_idle(rnd_range(1, 2));
      end
    end
    core_drain();
    expect_discards(discards, "in the select run");

    // Random rows, with single lookups and idle gaps
    for (int i = 0; i < 6; i++) begin
      other = (i < 3) ? i : 122 + i;
      addr = {8'h30 + 8'(i), 24'(rnd())};
      load_pivot(other, {8'd5, addr[31:16]}, pivot_mask(8), 5'd8, random_row(addr, 60));
      stream_pivots.push_back(other);
    end
    ring_settle();
    stream_kind = STREAM_TABLE;
    stream_miss_percent = 5;
    stream_for(600);
    for (int i = 0; i < 200; i++) begin
      stream_for(rnd_range(1, 3));
      wait_cycles(rnd_range(0, 14));
    end
    core_drain();
  endtask

  // ------------------------------------------------------------------ inserts and splits against a flat route list

  function automatic logic [31:0] address(int a, int b, int c, int d);
    return {8'(a), 8'(b), 8'(c), 8'(d)};
  endfunction

  // Commit every row that differs from what software wrote last. The route change rides on the first commit, and
  // the route list agrees with the tables again after the last.
  function automatic void soft_sync(int route_add, int route_delete);
    row_t row;
    int changed [$];
    for (int p = 0; p < pivot_count; p++) begin
      row = build_row(p);
      if (!soft_row_valid[pivot_index[p]] || row != soft_row[pivot_index[p]]) begin
        changed.push_back(p);
      end
    end
    if (changed.size() == 0) begin
      fail("bench: route change without a table change");
      return;
    end
    foreach (changed[i]) begin
      row = build_row(changed[i]);
      expand_stage_row(row);
      expand_commit(2'd2, pivot_index[changed[i]], (i == 0) ? route_add : -1, (i == 0) ? route_delete : -1, i == changed.size() - 1);
      soft_row[pivot_index[changed[i]]] = row;
      soft_row_valid[pivot_index[changed[i]]] = 1'b1;
    end
  endfunction

  // A new pivot takes the routes that now fall into it: its row and root first, then the old rows without them
  function automatic void soft_add_pivot(logic [7:0] vrf, logic [31:0] addr, int length, int index);
    int p;
    int k;
    int owner;
    row_t row;
    p = pivot_count;
    pivot_count++;
    pivot_vrf[p] = vrf;
    pivot_addr[p] = (length == 0) ? 32'd0 : addr & (32'hffff_ffff << (32 - length));
    pivot_len[p] = length;
    pivot_index[p] = index;
    k = 0;
    for (int r = 0; r < route_count; r++) begin
      if (route_soft[r] && route_bucket(r) == p) begin
        slot_owner[index][k] = r;
        k++;
      end
    end
    row = build_row(p);
    expand_stage_root({vrf, pivot_addr[p][31:16]}, pivot_mask(length), 5'(length), 1'b1);
    expand_stage_row(row);
    expand_commit(2'd3, index, -1, -1, 1'b1);
    soft_row[index] = row;
    soft_row_valid[index] = 1'b1;
    for (int q = 0; q < p; q++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        owner = slot_owner[pivot_index[q]][e];
        if (owner >= 0 && route_bucket(owner) != q) begin
          slot_owner[pivot_index[q]][e] = -1;
        end
      end
      row = build_row(q);
      if (row != soft_row[pivot_index[q]]) begin
        expand_stage_row(row);
        expand_commit(2'd2, pivot_index[q], -1, -1, 1'b1);
        soft_row[pivot_index[q]] = row;
      end
    end
  endfunction

  function automatic int soft_new_route(logic [7:0] vrf, logic [31:0] addr, int length, logic [11:0] hop, bit discard);
    int r;
    r = route_count;
    route_count++;
    route_vrf[r] = vrf;
    route_addr[r] = (length == 0) ? 32'd0 : addr & (32'hffff_ffff << (32 - length));
    route_len[r] = length;
    route_hop[r] = hop;
    route_discard[r] = discard;
    route_soft[r] = 1'b1;
    route_live[r] = 1'b0;
    return r;
  endfunction

  function automatic void soft_place(int r);
    int bucket;
    int index;
    bucket = route_bucket(r);
    if (bucket < 0) begin
      return;
    end
    if (route_discard[r]) begin
      fail($sformatf("bench: discard route %0d is not a pivot and cannot be an entry", r));
      return;
    end
    index = pivot_index[bucket];
    for (int e = 0; e < ENTRIES; e++) begin
      if (slot_owner[index][e] < 0) begin
        slot_owner[index][e] = r;
        return;
      end
    end
    fail($sformatf("bench: bucket %0d full", index));
  endfunction

  function automatic void soft_unplace(int r);
    soft_replace(r, -1);
  endfunction

  function automatic void soft_replace(int r, int replacement);
    for (int i = 0; i < ROOT_ENTRIES; i++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (slot_owner[i][e] == r) begin
          slot_owner[i][e] = replacement;
        end
      end
    end
  endfunction

  // Route-list requests of the tests
  function automatic void route_pivot(logic [7:0] vrf, logic [31:0] addr, int length, int index);
    request_t request;
    request = new_request(Q_PIVOT);
    request.vrf = vrf;
    request.addr = addr;
    request.route_length = length;
    request.index = index;
    push_request(request);
  endfunction

  function automatic void route_add(int name, logic [7:0] vrf, logic [31:0] addr, int length, logic [11:0] hop,
                                   bit discard = 1'b0);
    request_t request;
    request = new_request(Q_ROUTE_ADD);
    request.name = name;
    request.vrf = vrf;
    request.addr = addr;
    request.route_length = length;
    request.hop = hop;
    request.discard = discard;
    push_request(request);
  endfunction

  function automatic void route_delete(int name);
    request_t request;
    request = new_request(Q_ROUTE_DELETE);
    request.name = name;
    push_request(request);
  endfunction

  function automatic void route_change_hop(int name, logic [11:0] hop);
    request_t request;
    request = new_request(Q_ROUTE_HOP);
    request.name = name;
    request.hop = hop;
    push_request(request);
  endfunction

  // A result of the interface document's worked example, which the driver also holds against the bench model
  function automatic void example_result(logic [31:0] addr, result_t expected);
    stim_t item;
    item = '{default: '0};
    item.kind = S_LOOKUP;
    item.vrf = 8'd3;
    item.addr = addr;
    item.tag = next_tag;
    next_tag++;
    item.from_file = 1'b1;
    item.expect_old = expected;
    item.expect_new = expected;
    core_push(item);
  endfunction

  task automatic example_results(result_t nine, result_t five);
    example_result(address(10, 1, 2, 3), 13'h102a);
    example_result(address(10, 1, 9, 9), nine);
    example_result(address(10, 0, 5, 5), five);
    example_result(address(10, 65, 0, 1), 13'h1033);
    example_result(address(11, 0, 0, 1), 13'h0000);
    core_drain();
  endtask

  task automatic test_worked_example();
    row_t row;
    row = put_default(put_entry('0, 0, make_entry(10, 12'h033, 24'h400000)), 14'h1010);
    load_pivot(0, 24'h030a00, 24'hffff00, 5'd8, row);
    ring_settle();

    // Insert 10.1.2.0/24
    ring_send_word(64'h0400_0100_3340_0000);
    ring_send_word(64'h0400_0101_0408_00a0);
    ring_send_word(64'h0400_0102_0006_00a8);
    ring_send_word(64'h0400_010b_4000_0000);
    ring_send_word(64'h0400_011b_4000_0000);
    ring_send_word(64'h0400_0001_0000_0200);
    ring_settle();
    example_results(13'h1010, 13'h1010);

    // Split 10.1.0.0/16 into index 1, then rewrite row 0
    ring_send_word(64'h0400_0100_2a01_0200);
    ring_send_word(64'h0400_0101_0000_0180);
    ring_send_word(64'h0400_0102_0000_0000);
    ring_send_word(64'h0400_0002_0003_0a01);
    ring_send_word(64'h0400_0003_00ff_ffff);
    ring_send_word(64'h0400_0004_0000_0110);
    ring_send_word(64'h0400_0001_0000_0301);
    ring_send_word(64'h0400_0100_3340_0000);
    ring_send_word(64'h0400_0101_0000_00a0);
    ring_send_word(64'h0400_0001_0000_0200);
    ring_settle();
    example_results(13'h1010, 13'h1010);

    // 10.0.0.0/12 as an entry of row 0 and as the default of row 1
    ring_send_word(64'h0400_0102_0003_02c0);
    ring_send_word(64'h0400_0001_0000_0200);
    ring_send_word(64'h0400_0100_2a01_0200);
    ring_send_word(64'h0400_0101_0000_0180);
    ring_send_word(64'h0400_0102_0000_0000);
    ring_send_word(64'h0400_010b_c000_0000);
    ring_send_word(64'h0400_010f_8000_0000);
    ring_send_word(64'h0400_0001_0000_0201);
    ring_settle();
    example_results(13'h10b0, 13'h10b0);

    // Out of the way of the route list below
    stage_forget();
    load_root(0, 24'h030a00, 24'hffff00, 5'd8, 1'b0);
    load_root(1, 24'h030a01, 24'hffffff, 5'd16, 1'b0);
    ring_settle();
  endtask

  task automatic test_updates();
    int holds_before;
    localparam int DEFAULT_ROUTE = 0;
    localparam int SLASH8 = 1;
    localparam int SLASH16 = 2;
    localparam int OTHER = 3;
    localparam int DISCARD = 4;
    int discards;

    test_worked_example();
    discards = results_discard;
    routes_check = 1'b1;
    stream_kind = STREAM_ROUTES;
    stream_miss_percent = 10;
    stream_on = 1'b1;

    // A /0 pivot with the default route, then 10/8 split off it
    route_pivot(8'd5, 32'd0, 0, 60);
    route_add(DEFAULT_ROUTE, 8'd5, 32'd0, 0, 12'h001);
    route_pivot(8'd5, address(10, 0, 0, 0), 8, 61);
    ring_drain();

    // Inserts until the bucket of 10/8 is full: one row commit and one hold each
    holds_before = commits_applied;
    route_add(SLASH8, 8'd5, address(10, 0, 0, 0), 8, 12'h0a0);
    route_add(SLASH16, 8'd5, address(10, 1, 0, 0), 16, 12'h0a1);
    route_add(OTHER, 8'd5, address(10, 1, 2, 0), 24, 12'h0a2);
    route_add(OTHER, 8'd5, address(10, 1, 2, 128), 25, 12'h0a3);
    route_add(OTHER, 8'd5, address(10, 1, 2, 3), 32, 12'h0a4);
    route_add(OTHER, 8'd5, address(10, 128, 0, 0), 9, 12'h0a5);
    route_add(OTHER, 8'd5, address(10, 64, 0, 0), 10, 12'h0a6);
    for (int k = 0; k < ENTRIES - 6; k++) begin
      route_add(OTHER, 8'd5, address(10, (k % 2 == 0) ? 1 : 2, 10 + k, 0), 24, 12'h600 + 12'(k));
    end
    ring_settle();
    if (commits_applied - holds_before != ENTRIES + 1) begin
      fail($sformatf("%0d commits for %0d inserts", commits_applied - holds_before, ENTRIES + 1));
    end

    // Split of the full bucket into a new pivot at a lower index: two commits
    holds_before = commits_applied;
    route_pivot(8'd5, address(10, 1, 0, 0), 16, 7);
    ring_settle();
    if (commits_applied - holds_before != 2) begin
      fail($sformatf("split took %0d commits", commits_applied - holds_before));
    end
    route_add(OTHER, 8'd5, address(10, 3, 0, 0), 16, 12'h0b3);
    route_add(OTHER, 8'd5, address(10, 2, 200, 0), 22, 12'h0b4);
    route_add(OTHER, 8'd5, address(10, 1, 77, 0), 24, 12'h0b5);
    route_pivot(8'd5, address(10, 2, 0, 0), 16, 62);
    route_add(OTHER, 8'd5, address(10, 2, 3, 4), 30, 12'h0b6);
    ring_drain();

    // Changes that also move the defaults of longer pivots
    route_change_hop(SLASH8, 12'h0c0);
    route_delete(SLASH16);
    route_add(OTHER, 8'd5, address(10, 1, 0, 0), 12, 12'h0c1);
    route_delete(DEFAULT_ROUTE);
    ring_drain();

    // A second VRF whose short route only sets defaults
    route_pivot(8'd9, address(11, 0, 0, 0), 8, 2);
    route_add(OTHER, 8'd9, address(11, 16, 0, 0), 12, 12'h111);
    route_add(OTHER, 8'd9, address(11, 16, 5, 0), 24, 12'h112);
    route_pivot(8'd9, 32'd0, 4, 3);
    route_add(OTHER, 8'd9, 32'd0, 4, 12'h094);
    route_add(OTHER, 8'd9, address(11, 0, 0, 0), 8, 12'h095);
    ring_drain();

    // A discard route is a pivot of its own. It is the default of its bucket and of a longer pivot inside it,
    // and entries under it still hit.
    route_pivot(8'd9, address(11, 32, 0, 0), 12, 4);
    route_add(DISCARD, 8'd9, address(11, 32, 0, 0), 12, 12'h3d0, 1'b1);
    route_add(OTHER, 8'd9, address(11, 32, 7, 0), 24, 12'h113);
    route_pivot(8'd9, address(11, 33, 0, 0), 16, 5);
    route_add(OTHER, 8'd9, address(11, 33, 1, 0), 24, 12'h114);
    ring_settle();
    wait_cycles(300);
    route_change_hop(DISCARD, 12'h3d1);
    ring_settle();
    wait_cycles(300);
    expect_discards(discards, "from the route list");
    route_delete(DISCARD);
    ring_settle();
    wait_cycles(200);
    stream_on = 1'b0;
    core_drain();
  endtask

  // ------------------------------------------------------------------ lookups around each slot, collisions

  function automatic void probe_expect(int sent, result_t expected, string what);
    logic [15:0] tag;
    if (!probe_tag.exists(sent)) begin
      fail($sformatf("%s: no lookup sent in cycle %0d", what, sent));
      return;
    end
    tag = probe_tag[sent];
    if (!probe_result_cycle.exists(tag)) begin
      fail($sformatf("%s: no result with tag %04x, sent in cycle %0d", what, tag, sent));
      return;
    end
    if (probe_result_cycle[tag] != sent + LATENCY || probe_result[tag] != expected) begin
      fail($sformatf("%s: tag %04x sent in cycle %0d gave hit %b next hop %03x in cycle %0d, expected hit %b next hop %03x in cycle %0d",
                     what, tag, sent, probe_result[tag][12], probe_result[tag][11:0], probe_result_cycle[tag],
                     expected[12], expected[11:0], sent + LATENCY));
    end
  endfunction

  // Result of each fixed stream key before and after the slot
  result_t mix_old [$];
  result_t mix_new [$];

  function automatic void probe_mix(int sent, int slot, string what);
    int key_index;
    key_index = -1;
    if (probe_key.exists(sent)) begin
      foreach (stream_fixed[i]) begin
        if (key_index < 0 && stream_fixed[i] == probe_key[sent]) begin
          key_index = i;
        end
      end
    end
    if (key_index < 0) begin
      fail($sformatf("%s: no lookup of the stream sent in cycle %0d", what, sent));
    end else if (sent == slot) begin
      probe_expect(sent, COLLISION_RESULT, what);
    end else begin
      probe_expect(sent, (sent > slot) ? mix_new[key_index] : mix_old[key_index], what);
    end
  endfunction

  // The fixed stream in every cycle across a commit, the write slot included. A lookup in cycle s-1 or earlier
  // gets its key's old result, one in s+1 or later the new, and the one in the slot the collision result.
  task automatic slot_mix(logic [1:0] kind, int index, string what);
    int slot;
    core_drain();
    probe_tag.delete();
    probe_key.delete();
    probe_result_cycle.delete();
    probe_result.delete();
    probe_on = 1'b1;
    collide_in_slots = 1'b1;
    stream_kind = STREAM_FIXED;
    stream_fixed_next = 0;
    stream_on = 1'b1;
    wait_cycles(16);
    commit(kind, index);
    ring_settle();
    wait_cycles(16);
    stream_on = 1'b0;
    core_drain();
    collide_in_slots = 1'b0;
    probe_on = 1'b0;
    slot = slot_cycles[$];
    probe_mix(slot - 2, slot, {what, ", two cycles before the slot"});
    probe_mix(slot - 1, slot, {what, ", in the hold cycle"});
    probe_mix(slot, slot, {what, ", in the slot"});
    probe_mix(slot + 1, slot, {what, ", first after the slot"});
    probe_mix(slot + 2, slot, {what, ", two cycles after the slot"});
  endtask

  // One address whose result the commit leaves as it was
  task automatic slot_neighbours(logic [7:0] vrf, logic [31:0] addr, result_t around, logic [1:0] kind, int index,
                                 string what);
    stream_fixed = '{{vrf, addr}};
    mix_old = '{around};
    mix_new = '{around};
    slot_mix(kind, index, what);
  endtask

  task automatic collision_results();
    row_t hop_entry_row;
    row_t hop_default_row;
    row_t no_default_row;
    row_t discard_entry_row;

    // Next hop 0xFFF in the last entry and as a valid default; an invalid default that holds 0xFFF
    hop_entry_row = put_entry('0, ENTRIES - 1, make_entry(24, 12'hfff, 24'h123400));
    hop_entry_row = put_default(put_entry(hop_entry_row, 8, make_entry(16, 12'h0ab, 24'h120000)), {2'b01, 12'h0d1});
    hop_default_row = put_default(put_entry('0, 2, make_entry(24, 12'h3c3, 24'h565600)), {2'b01, 12'hfff});
    no_default_row = put_default(put_entry('0, 1, make_entry(24, 12'h0f0, 24'h777700)), {2'b10, 12'hfff});
    load_pivot(20, {8'd12, 16'h2000}, pivot_mask(8), 5'd8, hop_entry_row);
    load_pivot(21, {8'd12, 16'h2100}, pivot_mask(8), 5'd8, hop_default_row);
    load_pivot(22, {8'd12, 16'h2200}, pivot_mask(8), 5'd8, no_default_row);
    discard_entry_row = put_default(put_entry('0, 3, make_entry(24, 12'h3a3, 24'h454500)), {2'b11, 12'h5d5});
    load_pivot(23, {8'd12, 16'h2300}, pivot_mask(8), 5'd8, discard_entry_row);
    load_pivot(24, {8'd12, 16'h2400}, pivot_mask(8), 5'd8, put_default(discard_entry_row, {2'b01, 12'h6c6}));
    ring_settle();

    // Each commit rewrites what is already there, so only the slot changes a result
    stage_row_data(hop_entry_row);
    slot_neighbours(8'd13, 32'h20123456, 13'h0000, 2'd2, 20, "root miss");
    stage_root({8'd12, 16'h2200}, pivot_mask(8), 5'd8, 1'b1);
    slot_neighbours(8'd12, 32'h22000001, 13'h0000, 2'd1, 22, "invalid default");
    stage_row_data(hop_entry_row);
    stage_root({8'd12, 16'h2000}, pivot_mask(8), 5'd8, 1'b1);
    slot_neighbours(8'd12, 32'h20123456, 13'h1fff, 2'd3, 20, "entry with next hop fff");
    stage_row_data(hop_default_row);
    slot_neighbours(8'd12, 32'h21000001, 13'h1fff, 2'd2, 21, "default next hop fff");

    // A discard row beside a collision, a root miss and a hit with next hop fff
    stage_row_data(discard_entry_row);
    slot_neighbours(8'd12, 32'h23000001, 13'h05d5, 2'd2, 23, "discard default");
    stream_fixed = '{{8'd12, 32'h23000001}, {8'd13, 32'h23000001}};
    mix_old = '{13'h05d5, 13'h0000};
    mix_new = mix_old;
    slot_mix(2'd2, 23, "discard default and root miss");
    stream_fixed = '{{8'd12, 32'h23454501}, {8'd12, 32'h23000002}, {8'd12, 32'h21000002}};
    mix_old = '{13'h13a3, 13'h05d5, 13'h1fff};
    mix_new = mix_old;
    slot_mix(2'd2, 23, "discard row with a matching entry and the default");
    check_status(1'b1);

    // Row writes that set and clear D[13]
    stream_fixed = '{{8'd12, 32'h24000001}};
    stage_row_data(put_default(discard_entry_row, {2'b11, 12'h6c6}));
    mix_old = '{13'h16c6};
    mix_new = '{13'h06c6};
    slot_mix(2'd2, 24, "row write that sets D[13]");
    stage_row_data(put_default(discard_entry_row, {2'b01, 12'h6c6}));
    mix_old = '{13'h06c6};
    mix_new = '{13'h16c6};
    slot_mix(2'd2, 24, "row write that clears D[13]");
    stage_row_data(put_default(discard_entry_row, {2'b11, 12'h6c7}));
    stage_root({8'd12, 16'h2400}, pivot_mask(8), 5'd8, 1'b1);
    mix_old = '{13'h16c6};
    mix_new = '{13'h06c7};
    slot_mix(2'd3, 24, "row and root write that sets D[13]");
    check_status(1'b1);

    // A collision in the clearing slot keeps the flag set
    slot_neighbours(8'd12, 32'h20125555, 13'h10ab, 2'd0, 0, "clear");
    check_status(1'b1);
    commit(2'd0, 0);
    ring_settle();
    check_status(1'b0);
  endtask

  task automatic test_slots();
    row_t row;
    logic [31:0] target;

    target = 32'h0c5a5a5a;
    row = put_entry('0, 4, make_entry(24, 12'h111, target[23:0]));
    load_pivot(10, {8'd6, 16'h0c00}, pivot_mask(8), 5'd8, put_default(row, {2'b01, 12'h0df}));
    row = put_entry('0, 7, make_entry(24, 12'h222, target[23:0]));
    load_row(11, put_default(row, {2'b01, 12'h0ee}));
    ring_settle();

    stream_kind = STREAM_FIXED;
    stream_fixed.push_back({8'd6, target});
    stream_fixed.push_back({8'd6, target ^ 32'h00000100});
    stream_fixed.push_back({8'd6, target});
    stream_fixed.push_back({8'd6, 32'h0c5a0000});
    stream_fixed.push_back({8'd6, target});
    stream_fixed.push_back({8'd7, target});
    stream_on = 1'b1;
    wait_cycles(40);

    // Row, root, row and root together, clear
    load_row(10, put_default(put_entry('0, 4, make_entry(24, 12'h333, target[23:0])), {2'b01, 12'h0df}));
    ring_settle();
    wait_cycles(30);
    load_root(11, {8'd6, 16'h0c5a}, pivot_mask(16), 5'd16, 1'b1);
    ring_settle();
    wait_cycles(30);
    row = put_entry('0, ENTRIES - 1, make_entry(23, 12'h444, target[23:0]));
    load_pivot(9, {8'd6, 16'h0c5a}, pivot_mask(16), 5'd16, put_default(row, {2'b01, 12'h0cc}));
    ring_settle();
    wait_cycles(30);
    load_root(9, {8'd6, 16'h0c5a}, pivot_mask(16), 5'd16, 1'b0);
    ring_settle();
    wait_cycles(30);
    load_row(11, put_default(put_entry('0, 7, make_entry(24, 12'h555, target[23:0])), {2'b01, 12'h0ee}));
    ring_settle();
    wait_cycles(30);
    commit(2'd0, 0);
    ring_settle();
    wait_cycles(30);
    row = put_entry('0, 13, make_entry(32, 12'h666, target[23:0]));
    load_pivot(11, {8'd6, 16'h0c5a}, pivot_mask(15), 5'd15, put_default(row, {2'b01, 12'h0ab}));
    ring_settle();
    wait_cycles(30);
    for (int k = 0; k < 8; k++) begin
      load_row(10, put_default(put_entry('0, 4, make_entry(24, 12'h700 + 12'(k), target[23:0])), {2'b01, 12'h0df}));
      ring_drain();
      wait_cycles(rnd_range(5, 40));
    end
    ring_settle();
    wait_cycles(30);
    stream_on = 1'b0;
    core_drain();

    // A request in the slot of each kind of commit
    check_status(1'b0);
    for (int kind = 1; kind < 4; kind++) begin
      lookup_kind(S_SLOT, 8'd6, target);
      lookup(8'd6, target);
      lookup(8'd6, target);
      commit(2'(kind), 11);
      ring_settle();
      core_drain();
      check_status(1'b1);
    end
    commit(2'd0, 5);
    ring_settle();
    check_status(1'b0);

    // A collision in the clearing slot sets the flag again
    lookup_kind(S_SLOT, 8'd6, target);
    lookup(8'd6, target);
    commit(2'd0, 0);
    ring_settle();
    core_drain();
    check_status(1'b1);
    commit(2'd0, 127);
    ring_settle();
    check_status(1'b0);
    lookup(8'd6, target);
    core_drain();

    collision_results();
  endtask

  // ------------------------------------------------------------------ register ring

  task automatic test_ring();
    logic [63:0] word;
    logic [15:0] unknown [$];

    // Register read-back and unused bits
    reg_write(REG_ROOT_VALUE, 32'hffff_ffff);
    reg_read(REG_ROOT_VALUE);
    reg_write(REG_ROOT_MASK, 32'hffff_ffff);
    reg_read(REG_ROOT_MASK);
    reg_write(REG_ROOT_CONTROL, 32'hffff_ffff);
    reg_read(REG_ROOT_CONTROL);
    reg_read(REG_ROOT_VALUE);
    reg_write(REG_ROOT_VALUE, 32'h0012_3456);
    reg_write(REG_ROOT_MASK, 32'h00a5_5a0f);
    reg_write(REG_ROOT_CONTROL, 32'h0000_000c);
    ring_idle(1);
    reg_read(REG_ROOT_CONTROL);
    reg_read(REG_ROOT_MASK);
    reg_read(REG_ROOT_VALUE);
    reg_read(REG_STATUS);
    for (int k = 0; k < ROW_WORDS; k++) begin
      reg_write(REG_ROW_DATA + 16'(k), rnd());
      if (k % 5 == 0) begin
        reg_read(REG_ROW_DATA + 16'(k));
      end
    end
    reg_read(REG_ROW_DATA + 16'(ROW_WORDS - 1));
    ring_drain();
    stage_forget();

    // Unknown addresses, and a write to STATUS
    unknown = '{16'h0005, 16'h0006, 16'h000f, 16'h0010, 16'h00ff, 16'h0101 + 16'(ROW_WORDS - 1), 16'h0200, 16'h1001, 16'h8000, 16'hffff};
    foreach (unknown[i]) begin
      reg_read(unknown[i]);
      reg_write(unknown[i], rnd());
    end
    reg_write(REG_STATUS, 32'h0000_0003);
    reg_read(REG_STATUS);

    // Pass-through of empty words and responses, hop count of the rest
    for (int hop = 0; hop < 16; hop++) begin
      word = {rnd(), rnd()};
      word[63:60] = 4'(hop);
      word[59:58] = OP_NONE;
      ring_send_word(word);
      word = {rnd(), rnd()};
      word[63:60] = 4'(hop);
      word[59:58] = OP_RESPONSE;
      ring_send_word(word);
      if (hop != 0) begin
        word = {rnd(), rnd()};
        word[63:60] = 4'(hop);
        word[59:58] = OP_READ;
        ring_send_word(word);
        word = {rnd(), rnd()};
        word[63:60] = 4'(hop);
        word[59:58] = OP_WRITE;
        word[47:32] = REG_ROOT_VALUE + 16'(hop % 3);
        ring_send_word(word);
        word[47:32] = REG_COMMAND;
        ring_send_word(word);
      end
      ring_idle(hop % 3);
    end
    reg_read(REG_ROOT_VALUE);
    reg_read(REG_ROOT_MASK);
    reg_read(REG_ROOT_CONTROL);

    // Reserved bits and a set error flag in requests
    word = ring_word(4'd0, OP_READ, REG_ROOT_MASK, rnd());
    word[57] = 1'b1;
    word[56:48] = 9'h1a5;
    ring_send_word(word);
    word = ring_word(4'd0, OP_WRITE, REG_ROOT_VALUE, 32'h00ab_cdef);
    word[57] = 1'b1;
    word[56:48] = 9'h05a;
    ring_send_word(word);
    word = ring_word(4'd0, OP_READ, 16'h0042, rnd());
    word[56:48] = 9'h1ff;
    ring_send_word(word);
    reg_read(REG_ROOT_VALUE);
    ring_drain();

    // Writes while busy are refused and change nothing
    stage_clear();
    load_row(33, put_default(put_entry('0, 2, make_entry(16, 12'h5c5, 24'h440000)), {2'b01, 12'h0f0}));
    reg_write(REG_ROW_DATA + 16'd1, 32'hffff_ffff, 1'b1);
    reg_write(REG_COMMAND, 32'h0000_0321, 1'b1);
    reg_read(REG_STATUS);
    reg_read(REG_COMMAND);
    ring_settle();
    for (int k = 0; k < 4; k++) begin
      reg_write(REG_ROOT_VALUE + 16'(k % 3), rnd(), 1'b0);
      reg_write(REG_COMMAND, {22'd0, 2'd0, 1'b0, 7'(k)});
      reg_write(REG_ROOT_MASK, rnd(), 1'b1);
      reg_write(REG_ROW_DATA + 16'(k), rnd(), 1'b1);
      reg_read(REG_COMMAND);
      ring_settle();
    end
    stage_forget();
    load_root(33, {8'd2, 16'h4400}, pivot_mask(8), 5'd8, 1'b1);
    ring_settle();
    lookup(8'd2, 32'h44000000);
    lookup(8'd2, 32'h44010000);
    lookup(8'd2, 32'h45000000);
    reg_read(REG_COMMAND);
    core_drain();
    ring_drain();

    // Back-to-back words with random gaps
    for (int i = 0; i < 300; i++) begin
      case (rnd_range(0, 6))
        0: reg_read(REG_STATUS);
        1: reg_read(REG_ROOT_VALUE + 16'(rnd_range(0, 2)));
        2: reg_write(REG_ROOT_VALUE + 16'(rnd_range(0, 2)), rnd());
        3: reg_read(REG_ROW_DATA + 16'(rnd_range(0, ROW_WORDS - 1)));
        4: begin
          word = {rnd(), rnd()};
          if (word[59:58] == OP_WRITE && word[63:60] == 4'd0) begin
            word[63:60] = 4'd1;
          end
          ring_send_word(word);
        end
        5: ring_idle(rnd_range(1, 3));
        default: reg_read(16'(rnd()));
      endcase
    end
    ring_drain();

    // COMMAND bit 7, which only the large-table derivative decodes
    if (INDEX_BITS < 8) begin
      command_bit7();
    end
  endtask

  // ------------------------------------------------------------------ core reset alone

  function automatic void core_reset_with_requests(int low_cycles);
    stim_t item;
    item = '{default: '0};
    item.kind = S_RESET_LOW;
    core_push(item);
    for (int i = 0; i < low_cycles; i++) begin
      lookup_kind(S_FORCE, 8'd3, {8'h0d, 24'(rnd())});
    end
    item.kind = S_RESET_HIGH;
    core_push(item);
    for (int i = 0; i < 6; i++) begin
      lookup_kind(S_FORCE, 8'd3, {8'h0d, 24'(rnd())});
    end
    lookup(8'd3, {8'h0d, 24'(rnd())});
  endfunction

  task automatic test_core_reset();
    row_t row;
    row_t refill;
    int issued;
    int index;
    int discards;

    // Tables with a discard row, then a reset in mid-traffic with a collision flag set
    load_pivot(2, {8'd3, 16'h0d00}, pivot_mask(8), 5'd8, discard_row(32'h0d123456, 12'h2d2));
    load_pivot(90, {8'd3, 16'h0d12}, pivot_mask(16), 5'd16, put_default(random_row(32'h0d123456, 80), {2'b01, 12'h2da}));
    ring_settle();
    lookup_kind(S_SLOT, 8'd3, 32'h0d120000);
    commit(2'd0, 0);
    ring_settle();
    check_status(1'b1);
    stream_pivots = '{2, 90};
    stream_kind = STREAM_TABLE;
    discards = results_discard;
    stream_for(100);
    core_reset_with_requests(5);
    core_drain();
    check_status(1'b0);
    expect_discards(discards, "before the core reset");

    // Root entries are gone, rows stay
    stream_for(60);
    core_drain();
    load_root(2, {8'd3, 16'h0d00}, pivot_mask(8), 5'd8, 1'b1);
    load_root(90, {8'd3, 16'h0d12}, pivot_mask(16), 5'd16, 1'b1);
    ring_settle();
    discards = results_discard;
    stream_for(100);
    core_drain();
    expect_discards(discards, "after the core reset");

    // Reset pulses around a commit's write and acknowledge; staging is refilled at once
    index = 40;
    row = random_row(32'h0d400000, 80);
    stream_pivots = '{index};
    for (int delay = 0; delay < 18; delay++) begin
      stage_row_data(row);
      if (delay % 4 == 3) begin
        stage_root({8'd3, 16'h0d40}, pivot_mask(16), 5'd16, 1'b1);
      end
      ring_drain();
      issued = commits_issued;
      commit((delay % 4 == 3) ? 2'd3 : 2'd2, index);
      wait_issued(issued + 1);
      core_idle(delay);
      core_reset_pulse(3 + delay % 3);
      refill = random_row({16'h0d40, 16'(rnd())}, 80);
      stage_row_data(refill);
      stage_root({8'd3, 16'h0d40}, pivot_mask(16), 5'd16, 1'b1);
      commit(2'd1, index);
      stream_for(120);
      ring_settle();
      core_drain();
      row = refill;
    end

    // Every root entry valid and matching everything; after a reset every lookup misses
    for (int i = 0; i < ROOT_ENTRIES; i++) begin
      load_pivot(i, 24'(rnd()), 24'd0, 5'(i % 32), default_row(12'h900 | 12'(i), 1'b1));
    end
    ring_settle();
    for (int i = 0; i < 40; i++) begin
      lookup(rnd(), rnd());
    end
    core_drain();
    core_reset_pulse(4);
    core_idle(6);
    for (int i = 0; i < 200; i++) begin
      lookup(rnd(), rnd());
    end
    core_drain();

    // A long reset in idle, then the first request the port takes
    core_reset_pulse(20);
    core_idle(6);
    lookup(8'd3, 32'h0d400000);
    core_drain();
    check_status(1'b0);
  endtask

  // ------------------------------------------------------------------ ring reset alone

  task automatic test_ring_reset();
    row_t row;
    int kind;
    logic [63:0] word;
    int discards;

    load_pivot(70, {8'd8, 16'h0e00}, pivot_mask(8), 5'd8, discard_row(32'h0e050000, 12'h2e2));
    load_pivot(71, {8'd8, 16'h0e05}, pivot_mask(16), 5'd16, put_default(random_row(32'h0e050000, 70), {2'b01, 12'h2ea}));
    ring_settle();
    stream_pivots = '{70, 71};
    stream_kind = STREAM_TABLE;
    discards = results_discard;
    stream_on = 1'b1;

    // Mid-traffic: reads and pass-through words in every cycle
    for (int i = 0; i < 12; i++) begin
      reg_read(REG_ROOT_VALUE + 16'(i % 3));
      word = {rnd(), rnd()};
      word[59:58] = OP_NONE;
      ring_send_word(word);
    end
    ring_reset_pulse(3);
    for (int i = 0; i < 4; i++) begin
      reg_read(REG_STATUS);
    end
    reg_read(REG_ROOT_VALUE);
    for (int i = 0; i < 7; i++) begin
      reg_write(REG_ROOT_MASK, rnd(), 1'b1);
    end
    reg_write(REG_ROOT_VALUE, 32'h0008_0e05);
    reg_read(REG_ROOT_VALUE);
    reg_read(REG_STATUS);
    ring_drain();
    stage_forget();
    ring_settle();
    wait_cycles(100);
    expect_discards(discards, "across the ring reset");

    // Each kind of commit, with the ring reset in the cycles after its command
    for (int pass = 0; pass < 12; pass++) begin
      kind = pass % 4;
      if (kind == 0) begin
        stream_on = 1'b0;
        core_drain();
        lookup_kind(S_SLOT, 8'd8, 32'h0e050000);
        commit(2'd0, 0);
        ring_settle();
        core_drain();
        check_status(1'b1);
        stream_on = 1'b1;
      end
      row = (pass % 2 == 0) ? discard_row({16'h0e05, 16'(rnd())}, 12'h2f0 + 12'(pass)) : random_row({16'h0e05, 16'(rnd())}, 70);
      stage_row_data(row);
      stage_root({8'd8, 16'h0e05}, pivot_mask(16), 5'(rnd_range(9, 16)), kind == 1 ? chance(50) : 1'b1);
      ring_settle();
      commit(2'(kind), 70 + (pass / 4) % 2);
      ring_idle(pass / 4);
      ring_reset_pulse(2 + pass % 3);
      ring_idle(4);
      reg_read(REG_COMMAND);
      reg_read(REG_STATUS);
      reg_read(REG_ROOT_CONTROL);
      reg_write(REG_ROOT_VALUE, rnd(), 1'b1);
      ring_settle();
      if (kind == 0) begin
        check_status(1'b0);
      end
      wait_cycles(80);
    end
    stream_on = 1'b0;
    core_drain();
  endtask

  // ------------------------------------------------------------------ idle gaps and single lookups

  task automatic test_idle();
    logic [31:0] addr;
    load_pivot(21, {8'd1, 16'h1500}, pivot_mask(8), 5'd8, random_row(32'h15abcdef, 90));
    load_pivot(22, {8'd1, 16'h15ab}, pivot_mask(16), 5'd16, random_row(32'h15abcdef, 90));
    ring_settle();
    stream_pivots = '{21, 22};
    stream_kind = STREAM_TABLE;

    // Single lookups with every gap up to the latency and beyond
    for (int gap = 0; gap < 16; gap++) begin
      stream_for(1);
      wait_cycles(gap);
      core_drain();
    end

    // Pairs and short bursts
    for (int i = 0; i < 60; i++) begin
      stream_for(rnd_range(1, 4));
      wait_cycles(rnd_range(0, 13));
    end
    core_drain();

    // A single lookup right behind a write slot, and a reset in idle
    for (int k = 0; k < 4; k++) begin
      addr = {16'h15ab, 16'(rnd())};
      lookup_kind(S_SLOT, 8'd2, addr);
      lookup(8'd1, addr);
      core_idle(rnd_range(0, 3));
      lookup(8'd1, addr ^ 32'h0000_8000);
      load_row(22, random_row(addr, 90));
      ring_settle();
      core_drain();
    end
    commit(2'd0, 0);
    ring_settle();
    core_reset_pulse(8);
    core_idle(6);
    lookup(8'd1, 32'h15ab0000);
    core_drain();
    load_root(22, {8'd1, 16'h15ab}, pivot_mask(16), 5'd16, 1'b1);
    ring_settle();
    stream_for(1);
    core_drain();
  endtask

  // ------------------------------------------------------------------ large-table derivative

  // Each index gets its own exact key, an entry and a default, so a result names the row it came from. The
  // generation, 0 to 6, tells the writes of one row apart.
  function automatic logic [23:0] index_key(int index);
    return {8'd7, 8'h40, 8'(index)};
  endfunction

  function automatic logic [31:0] index_entry_address(int index);
    return {8'h40, 8'(index), 8'h5a, 8'(rnd())};
  endfunction

  function automatic logic [31:0] index_default_address(int index);
    return {8'h40, 8'(index), 8'h5a ^ 8'(rnd_range(1, 255)), 8'(rnd())};
  endfunction

  function automatic row_t index_row(int index, int generation);
    row_t row;
    row = put_entry('0, (index + generation) % ENTRIES, make_entry(24, {1'b1, 3'(generation), 8'(index)}, {8'(index), 16'h5a00}));
    return put_default(row, {2'b01, 1'b0, 3'(generation + 1), 8'(index)});
  endfunction

  // Lengths of the quads in the last settings of the large run's grid
  localparam int QUAD_LENGTHS [4] = '{1, 2, 4, 8};
  localparam int ABOVE_LENGTHS [4] = '{3, 0, 5, 9};
  localparam int BELOW_LENGTHS [4] = '{2, 0, 4, 8};

  // Root mask of entry 32x + 4y + z in the grid of the large run
  function automatic logic [23:0] grid_mask(int index);
    return (24'd1 << (16 + index / 32)) | (24'd1 << ((index / 4) % 8)) | (24'd1 << (8 + index % 4));
  endfunction

  // A lookup whose result the test gives; the driver also holds it against the bench model
  function automatic void expect_lookup(logic [7:0] vrf, logic [31:0] addr, result_t expected);
    stim_t item;
    item = '{default: '0};
    item.kind = S_LOOKUP;
    item.vrf = vrf;
    item.addr = addr;
    item.tag = next_tag;
    next_tag++;
    item.from_file = 1'b1;
    item.expect_old = expected;
    item.expect_new = expected;
    core_push(item);
  endfunction

  function automatic void index_lookups(int index, int generation);
    row_t row;
    row = index_row(index, generation);
    expect_lookup(8'd7, index_entry_address(index), {1'b1, get_entry(row, (index + generation) % ENTRIES)[35:24]});
    expect_lookup(8'd7, index_default_address(index), {1'b1, get_default(row)[11:0]});
  endfunction

  task automatic test_large();
    int generation [ROOT_ENTRIES];
    int lengths [ROOT_ENTRIES];
    int half;
    int last;
    int index;
    int partner;
    int winner;
    logic [23:0] key;
    logic [31:0] addr;

    if (ROOT_ENTRIES != 256) begin
      fail($sformatf("test large applies to the large-table derivative only, not to %0d root entries", ROOT_ENTRIES));
      return;
    end
    half = ROOT_ENTRIES / 2;
    last = ROOT_ENTRIES - 1;

    // Every index in turn, so that an upper write that lands on index k - 128 hides row k
    for (int i = 0; i < ROOT_ENTRIES; i++) begin
      generation[i] = 0;
      load_pivot(i, index_key(i), 24'hffffff, 5'(rnd_range(0, 31)), index_row(i, 0));
    end
    ring_settle();
    for (int i = 0; i < ROOT_ENTRIES; i++) begin
      index_lookups(i, 0);
    end
    core_drain();

    // The last entry matches every key, at each length from 0 to 31. Against it each other entry wins from its own
    // length up, so every length bit of every entry decides some lookup.
    for (int length = 0; length < 32; length++) begin
      load_root(last, 24'd0, 24'd0, 5'(length), 1'b1);
      ring_settle();
      for (int i = 0; i < last; i++) begin
        key = index_key(i);
        lookup(key[23:16], {key[15:0], 8'h5a, 8'(rnd())});
      end
      core_drain();
    end
    load_root(last, index_key(last), 24'hffffff, 5'd16, 1'b1);

    // Row commits on one half and root commits on the other leave the partner index as it was
    for (int k = 0; k < 24; k++) begin
      index = rnd_range(half, last);
      generation[index] = generation[index] % 3 + 1;
      load_row(index, index_row(index, generation[index]));
      index = rnd_range(0, half - 1);
      generation[index] = generation[index] % 3 + 1;
      load_pivot(index, index_key(index), 24'hffffff, 5'd16, index_row(index, generation[index]));
    end
    for (int k = 0; k < 8; k++) begin
      index = rnd_range(0, last);
      load_root(index, index_key(index), 24'hffffff, 5'd16, 1'b0);
      load_root(index ^ half, index_key(index ^ half), 24'hffffff, 5'd16, 1'b1);
    end
    ring_settle();
    for (int i = 0; i < ROOT_ENTRIES; i++) begin
      if (root_valid[i]) begin
        index_lookups(i, generation[i]);
      end else begin
        expect_lookup(8'd7, index_entry_address(i), 13'd0);
      end
    end
    core_drain();

    // Entry 32x + 4y + z compares VRF bit x, address bit 16 + y and address bit 24 + z, each to be 1. A key of two
    // such entries that differ in one of x, y and z meets those two alone, whatever the encoder's grouping, so
    // every pair in a quad, across quads and across groups, k and k + 128 among them, is decided on its own. The
    // lengths are random, then in the reverse order, then all equal at 21.
    //
    // In the last two settings one half holds lengths 1, 2, 4 and 8 in every quad and the other half 3, 0, 5 and 9
    // above it or 2, 0, 4 and 8 below it. A key then meets two entries of a quad and the same two of the other
    // half, and the other half wins by one length or by the lower index. A quad that let both its entries win
    // would carry the two lengths ORed together and take that lookup.
    for (int setting = 0; setting < 5; setting++) begin
      for (int i = 0; i < ROOT_ENTRIES; i++) begin
        case (setting)
          0: lengths[i] = rnd_range(0, 31);
          1: lengths[i] = 31 - lengths[i];
          2: lengths[i] = 21;
          3: lengths[i] = (i < half) ? QUAD_LENGTHS[i % 4] : ABOVE_LENGTHS[i % 4];
          default: lengths[i] = (i >= half) ? QUAD_LENGTHS[i % 4] : BELOW_LENGTHS[i % 4];
        endcase
        load_root(i, grid_mask(i) | (24'(rnd()) & ~grid_mask(i)), grid_mask(i), 5'(lengths[i]), 1'b1);
      end
      ring_settle();
      for (int i = 0; i < ROOT_ENTRIES; i++) begin
        for (int distance = 1; distance < ROOT_ENTRIES; distance++) begin
          partner = i ^ distance;
          if (partner > i && (distance < 4 || (distance % 4 == 0 && distance < 32) || distance % 32 == 0)) begin
            winner = (lengths[partner] > lengths[i]) ? partner : i;
            key = grid_mask(i) | grid_mask(partner);
            addr = {key[15:0], 16'(rnd())};
            expect_lookup(key[23:16], addr, row_result(row_model[winner], addr));
          end
        end
      end
      if (setting >= 3) begin
        for (int quad = 0; quad < half; quad += 4) begin
          for (int first = 0; first < 4; first++) begin
            for (int second = first + 1; second < 4; second++) begin
              int members [4];
              members = '{quad + first, quad + second, quad + first + half, quad + second + half};
              winner = members[0];
              foreach (members[m]) begin
                if (lengths[members[m]] > lengths[winner]) begin
                  winner = members[m];
                end
              end
              key = grid_mask(members[0]) | grid_mask(members[1]) | grid_mask(members[2]);
              addr = {key[15:0], 16'(rnd())};
              expect_lookup(key[23:16], addr, row_result(row_model[winner], addr));
            end
          end
        end
      end

      // Keys of two quads, two entries in each, where a wrong quad length shows against the other quad. Then keys
      // of random bits.
      for (int i = 0; i < ROOT_ENTRIES; i++) begin
        key = grid_mask(i) | grid_mask(i ^ rnd_range(1, 3)) | grid_mask(i ^ (4 * rnd_range(1, 7)));
        lookup(key[23:16], {key[15:0], 16'(rnd())});
        key = grid_mask(i) | grid_mask(i ^ rnd_range(1, 3)) | grid_mask(i ^ (32 * rnd_range(1, 7)));
        lookup(key[23:16], {key[15:0], 16'(rnd())});
      end
      for (int k = 0; k < 100; k++) begin
        key = 24'(rnd()) & 24'(rnd()) & 24'(rnd());
        lookup(key[23:16], {key[15:0], 16'(rnd())});
      end
      core_drain();
    end

    // A core reset clears every root entry and keeps the rows
    core_reset_pulse(4);
    core_idle(6);
    core_drain();

    // COMMAND holds bit 7 of the index, and bits above the type are ignored
    stage_root(index_key(200), 24'hffffff, 5'd16, 1'b1);
    reg_write(REG_COMMAND, 32'hffff_fdc8);
    reg_read(REG_COMMAND);
    ring_settle();
    reg_write(REG_COMMAND, 32'h0000_00ff);
    reg_read(REG_COMMAND);
    ring_settle();
    index_lookups(200, generation[200]);
    expect_lookup(8'd7, index_entry_address(200 - half), 13'd0);
    core_drain();

    // Commits at the last index and at the first upper one, with lookups in every cycle around the slot
    load_root(last, index_key(last), 24'hffffff, 5'd16, 1'b1);
    load_root(half - 1, index_key(half - 1), 24'hffffff, 5'd16, 1'b1);
    load_root(half, index_key(half), 24'hffffff, 5'd16, 1'b1);
    ring_settle();
    stream_fixed = '{{8'd7, index_entry_address(last)}, {8'd7, index_default_address(last)},
                     {8'd7, index_entry_address(half - 1)}, {8'd7, index_default_address(half)}};
    mix_old.delete();
    mix_new.delete();
    foreach (stream_fixed[i]) begin
      mix_new.push_back(model_lookup(stream_fixed[i][39:32], stream_fixed[i][31:0]));
    end

    mix_old = mix_new;
    mix_new[0] = row_result(index_row(last, 4), stream_fixed[0][31:0]);
    mix_new[1] = row_result(index_row(last, 4), stream_fixed[1][31:0]);
    stage_row_data(index_row(last, 4));
    slot_mix(2'd2, last, "row commit at the last index");

    mix_old = mix_new;
    mix_new[0] = 13'd0;
    mix_new[1] = 13'd0;
    stage_root(index_key(last), 24'hffffff, 5'd16, 1'b0);
    slot_mix(2'd1, last, "root commit at the last index");

    mix_old = mix_new;
    mix_new[0] = row_result(index_row(last, 5), stream_fixed[0][31:0]);
    mix_new[1] = row_result(index_row(last, 5), stream_fixed[1][31:0]);
    stage_row_data(index_row(last, 5));
    stage_root(index_key(last), 24'hffffff, 5'd16, 1'b1);
    slot_mix(2'd3, last, "row and root commit at the last index");

    mix_old = mix_new;
    mix_new[3] = row_result(index_row(half, 6), stream_fixed[3][31:0]);
    stage_row_data(index_row(half, 6));
    slot_mix(2'd2, half, "row commit at the first upper index");
    commit(2'd0, 0);
    ring_settle();
    check_status(1'b0);
  endtask

  // ------------------------------------------------------------------ COMMAND bit 7 in the base part

  // The base part ignores COMMAND bit 7. Every index first gets its own key and row, and the commits under test
  // all have bit 7 set, so one that lands anywhere but index[6:0] shows at that index. The register model keeps
  // index[6:0] alone, so each COMMAND read behind such a write expects bit 7 as 0.
  function automatic void bit7_lookups(bit valid [ROOT_ENTRIES], int generation [ROOT_ENTRIES]);
    for (int i = 0; i < ROOT_ENTRIES; i++) begin
      if (valid[i]) begin
        index_lookups(i, generation[i]);
      end else begin
        expect_lookup(8'd7, index_entry_address(i), 13'd0);
        expect_lookup(8'd7, index_default_address(i), 13'd0);
      end
    end
  endfunction

  function automatic void bit7_commit(logic [1:0] kind, int index);
    commit(kind, 128 + index);
    reg_read(REG_COMMAND);
  endfunction

  task automatic command_bit7();
    bit valid [ROOT_ENTRIES];
    int generation [ROOT_ENTRIES];
    bit picked [ROOT_ENTRIES];
    int picks [$];
    int index;

    stage_forget();
    for (int i = 0; i < ROOT_ENTRIES; i++) begin
      valid[i] = 1'b1;
      generation[i] = 0;
      picked[i] = 1'b0;
      load_pivot(i, index_key(i), 24'hffffff, 5'(rnd_range(0, 31)), index_row(i, 0));
    end
    ring_settle();

    // Both ends, both sides of bit 6 and four more
    picks = '{0, 63, 64, ROOT_ENTRIES - 1};
    foreach (picks[k]) begin
      picked[picks[k]] = 1'b1;
    end
    while (picks.size() < 8) begin
      index = rnd_range(1, ROOT_ENTRIES - 2);
      if (!picked[index]) begin
        picked[index] = 1'b1;
        picks.push_back(index);
      end
    end

    // Root commits that clear valid, then row commits behind them
    foreach (picks[k]) begin
      index = picks[k];
      stage_root(index_key(index), 24'hffffff, 5'd16, 1'b0);
      bit7_commit(2'd1, index);
      valid[index] = 1'b0;
      stage_row_data(index_row(index, 1));
      bit7_commit(2'd2, index);
      generation[index] = 1;
    end
    ring_settle();
    bit7_lookups(valid, generation);
    core_drain();

    // Root commits that set valid again, which must show the rows above, and row-and-root commits
    foreach (picks[k]) begin
      index = picks[k];
      stage_root(index_key(index), 24'hffffff, 5'd16, 1'b1);
      if (k % 2 == 0) begin
        bit7_commit(2'd1, index);
      end else begin
        stage_row_data(index_row(index, 2));
        bit7_commit(2'd3, index);
        generation[index] = 2;
      end
      valid[index] = 1'b1;
    end
    ring_settle();
    bit7_lookups(valid, generation);
    core_drain();
  endtask

  // ------------------------------------------------------------------ cases from the reference model

  localparam logic [7:0] CASE_END = 8'h00;
  localparam logic [7:0] CASE_RING = 8'h01;
  localparam logic [7:0] CASE_COMMIT = 8'h02;
  localparam logic [7:0] CASE_LOOKUP = 8'h03;
  localparam logic [7:0] CASE_COLLIDE = 8'h04;
  localparam logic [7:0] CASE_STATUS = 8'h05;
  localparam logic [7:0] CASE_CORE_RESET = 8'h06;
  localparam logic [7:0] CASE_IDLE = 8'h07;
  localparam logic [7:0] CASE_RING_RESET = 8'h08;
  localparam logic [7:0] CASE_SETTLE = 8'h09;

  logic [191:0] case_records [CASE_RECORDS];

  task automatic test_cases();
    string path;
    logic [191:0] record;
    logic [7:0] op;
    ring_item_t ring_item;
    stim_t item;
    int file_commits;
    int count;

    path = (ROOT_ENTRIES == 256) ? "tests/cases/model_cases_large.hex" : "tests/cases/model_cases.hex";
    void'($value$plusargs("cases=%s", path));
    for (int i = 0; i < CASE_RECORDS; i++) begin
      case_records[i] = '0;
    end
    $readmemh(path, case_records);
    file_commit_base = commits_issued;
    file_commits = 0;
    count = 0;
    for (int i = 0; i < CASE_RECORDS; i++) begin
      record = case_records[i];
      op = record[191:184];
      if (op == CASE_END) begin
        break;
      end
      count++;
      case (op)
        CASE_RING, CASE_COMMIT: begin
          if (op == CASE_COMMIT) begin
            // The previous segment's lookups must be out before this slot
            while ((file_commits > 0 && !commit_done.exists(file_commit_base + file_commits - 1)) ||
                   (stim_queue.size() != 0 && stim_queue[0].kind != S_SLOT)) begin
              @(negedge clk);
            end
            file_commits++;
          end
          ring_item = '{default: '0};
          ring_item.kind = R_WORD;
          ring_item.word = record[127:64];
          ring_item.file_check = 1'b1;
          ring_item.file_response = record[63:0];
          ring_push(ring_item);
        end
        CASE_LOOKUP, CASE_COLLIDE: begin
          item = '{default: '0};
          item.kind = (op == CASE_COLLIDE) ? S_SLOT : S_LOOKUP;
          item.vrf = record[127:120];
          item.addr = record[119:88];
          item.tag = record[87:72];
          item.from_file = 1'b1;
          item.file_commit = file_commits;
          item.expect_new = record[25:13];
          item.expect_old = record[12:0];
          core_push(item);
          while (stim_queue.size() > 64) begin
            @(negedge clk);
          end
        end
        CASE_STATUS: begin
          check_status(record[1]);
        end
        CASE_SETTLE: begin
          ring_settle();
          core_drain();
        end
        CASE_CORE_RESET: begin
          ring_settle();
          core_drain();
          core_reset_pulse(int'(record[79:64]));
          core_idle(6);
          core_drain();
        end
        CASE_RING_RESET: begin
          ring_settle();
          ring_reset_pulse(int'(record[79:64]));
          ring_idle(4);
          ring_settle();
          stage_forget();
        end
        CASE_IDLE: begin
          core_idle(int'(record[79:64]));
        end
        default: fail($sformatf("unknown case record %02x at line %0d", op, i));
      endcase
    end
    ring_settle();
    core_drain();
    $display("cases: %0d records from %s, %0d commits", count, path, file_commits);
    if (count == 0) begin
      fail($sformatf("no cases read from %s", path));
    end
  endtask
