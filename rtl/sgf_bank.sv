module sgf_bank
  import sgf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   req_valid,
  input  logic                   req_store,
  input  logic                   req_waited,
  input  logic [SET_W-1:0]       req_set,
  input  logic [KEY_W-1:0]       req_key,
  input  logic [MASK_W-1:0]      req_mask,
  input  logic [DATA_W-1:0]      req_data,
  input  logic [SSN_W-1:0]       req_age,
  input  logic [LANE_W-1:0]      req_lane,
  input  logic [LANE_TAG_W-1:0]  req_lane_tag,
  input  logic [SLOTS-1:0]       live_vec,
  input  logic [SSN_W-1:0]       live_head,
  input  logic                   free_valid,
  input  logic [SLOT_W-1:0]      free_first,
  input  logic [SLOT_W-1:0]      free_last,
  output logic                   rsp_valid,
  output logic [LANE_W-1:0]      rsp_lane,
  output logic [LANE_TAG_W-1:0]  rsp_lane_tag,
  output logic [DATA_W-1:0]      rsp_data,
  output logic [MASK_W-1:0]      rsp_mask,
  output logic                   rsp_replay,
  input  logic                   mbist_start,
  output logic                   mbist_done,
  output logic                   mbist_fail,
  input  logic                   test_mode,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BANK_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [BANK_CHAINS-1:0] scan_out
);

  localparam int CANDIDATES = WINDOW + WAYS;
  localparam int ARRAYS = 2 * WAYS;
  localparam int SRAM_W = 64;
  localparam int TAG_FILL_W = SRAM_W - TAG_WORD_W;

  // chains are stitched after placement
  assign scan_out = '0;

  // live set copies
  logic [SLOTS-1:0]  live_b;
  logic [SSN_W-1:0]  head_b;
  logic              free_valid_b;
  logic [SLOT_W-1:0] free_first_b;
  logic [SLOT_W-1:0] free_last_b;
  logic              mbist_start_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_b <= '0;
      head_b <= '0;
      free_valid_b <= 1'b0;
      free_first_b <= '0;
      free_last_b <= '0;
      mbist_start_q <= 1'b0;
    end else begin
      live_b <= live_vec;
      head_b <= live_head;
      free_valid_b <= free_valid;
      free_first_b <= free_first;
      free_last_b <= free_last;
      mbist_start_q <= mbist_start;
    end
  end

  // free range, and the 64 slots decoded once for the spill marks
  logic              free_wrap_b;
  logic [SLOT_W-1:0] free_first_n;
  logic [SLOT_W-1:0] free_last_n;
  logic [SLOTS-1:0]  freed_slots;

  assign free_wrap_b = free_first_b > free_last_b;
  assign free_first_n = ~free_first_b;
  assign free_last_n = ~free_last_b;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      freed_slots[s] = freed_now(SLOT_W'(s));
    end
  end

  // r2 input register
  logic                  r2_valid;
  logic                  r2_store;
  logic                  r2_waited;
  logic [SET_W-1:0]      r2_set;
  logic [KEY_W-1:0]      r2_key;
  logic [MASK_W-1:0]     r2_mask;
  logic [DATA_W-1:0]     r2_data;
  logic [SSN_W-1:0]      r2_age;
  logic [LANE_W-1:0]     r2_lane;
  logic [LANE_TAG_W-1:0] r2_lane_tag;
  logic                  r2_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= req_valid;
    end
  end

  sgf_clock_gate u_r2_gate (
    .clk         (clk),
    .enable      (req_valid),
    .test_enable (scan_en),
    .gated_clk   (r2_clk)
  );

  always_ff @(posedge r2_clk) begin
    r2_store <= req_store;
    r2_waited <= req_waited;
    r2_set <= req_set;
    r2_key <= req_key;
    r2_mask <= req_mask;
    r2_data <= req_data;
    r2_age <= req_age;
    r2_lane <= req_lane;
    r2_lane_tag <= req_lane_tag;
  end

  // cycle 2: an insert that waited in its queue is older than a free seen now
  logic r2_drop;

  assign r2_drop = r2_store & r2_waited & freed_now(r2_age[SLOT_W-1:0]);

  // r3
  logic                  r3_valid;
  logic                  r3_store;
  logic [SET_W-1:0]      r3_set;
  logic [KEY_W-1:0]      r3_key;
  logic [MASK_W-1:0]     r3_mask;
  logic [DATA_W-1:0]     r3_data;
  logic [SSN_W-1:0]      r3_age;
  logic [LANE_W-1:0]     r3_lane;
  logic [LANE_TAG_W-1:0] r3_lane_tag;
  logic [WAYS-1:0]       r3_state_valid;
  logic [WAYS-1:0]       next_state_valid;
  logic                  r3_insert;
  logic                  r3_lookup;
  logic                  r3_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r3_valid <= 1'b0;
    end else begin
      r3_valid <= r2_valid & ~r2_drop;
    end
  end

  sgf_clock_gate u_r3_gate (
    .clk         (clk),
    .enable      (r2_valid),
    .test_enable (scan_en),
    .gated_clk   (r3_clk)
  );

  always_ff @(posedge r3_clk) begin
    r3_store <= r2_store;
    r3_set <= r2_set;
    r3_key <= r2_key;
    r3_mask <= r2_mask;
    r3_data <= r2_data;
    r3_age <= r2_age;
    r3_lane <= r2_lane;
    r3_lane_tag <= r2_lane_tag;
    r3_state_valid <= next_state_valid;
  end

  // arrays
  logic                          mbist_active;
  logic                          bist_ren;
  logic                          bist_wen;
  logic [SET_W-1:0]              bist_address;
  logic                          bist_value;
  logic                          sram_ren;
  logic [SET_W-1:0]              sram_raddr;
  logic [SET_W-1:0]              sram_waddr;
  logic [WAYS-1:0]               sram_wen;
  logic [SRAM_W-1:0]             tag_wdata;
  logic [SRAM_W-1:0]             data_wdata;
  logic [WAYS-1:0][SRAM_W-1:0]   tag_rdata;
  logic [WAYS-1:0][SRAM_W-1:0]   data_rdata;
  logic [ARRAYS-1:0][SRAM_W-1:0] array_rdata;

  logic                          r4_write_valid;
  logic [SET_W-1:0]              r4_write_set;
  logic [WAY_W-1:0]              r4_write_way;
  logic [KEY_W-1:0]              r4_write_key;
  logic [MASK_W-1:0]             r4_write_mask;
  logic [DATA_W-1:0]             r4_write_data;
  logic [SSN_W-1:0]              r4_write_ssn;
  logic                          r4_write_commit;

  assign sram_ren = mbist_active ? bist_ren : r2_valid;
  assign sram_raddr = mbist_active ? bist_address : r2_set;
  assign sram_waddr = mbist_active ? bist_address : r4_write_set;
  assign tag_wdata = mbist_active ? {SRAM_W{bist_value}} : {{TAG_FILL_W{1'b0}}, r4_write_key, r4_write_mask, r4_write_ssn};
  assign data_wdata = mbist_active ? {SRAM_W{bist_value}} : r4_write_data;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign sram_wen[w] = mbist_active ? bist_wen : r4_write_commit & (r4_write_way == WAY_W'(w));

    sgf_sram_1r1w_64x64 u_tag (
      .clk       (clk),
      .ren       (sram_ren),
      .raddr     (sram_raddr),
      .rdata     (tag_rdata[w]),
      .wen       (sram_wen[w]),
      .waddr     (sram_waddr),
      .wdata     (tag_wdata),
      .wmask     ({SRAM_W{1'b1}}),
      .test_mode (test_mode),
      .scan_en   (scan_en)
    );

    sgf_sram_1r1w_64x64 u_data (
      .clk       (clk),
      .ren       (sram_ren),
      .raddr     (sram_raddr),
      .rdata     (data_rdata[w]),
      .wen       (sram_wen[w]),
      .waddr     (sram_waddr),
      .wdata     (data_wdata),
      .wmask     ({SRAM_W{1'b1}}),
      .test_mode (test_mode),
      .scan_en   (scan_en)
    );

    assign array_rdata[2*w] = tag_rdata[w];
    assign array_rdata[2*w+1] = data_rdata[w];
  end

  // way state, read in cycle 2 for the set in r2 and held in r3
  logic                          insert_write;
  logic [WAY_W-1:0]              insert_way;
  logic [MASK_W-1:0]             insert_mask;
  logic [DATA_W-1:0]             insert_data;
  logic                          insert_spill;
  logic [WINDOW-1:0]             window_valid;
  logic [WINDOW-1:0][SET_W-1:0]  window_set;
  logic [WINDOW-1:0][KEY_W-1:0]  window_key;
  logic [WINDOW-1:0][WAY_W-1:0]  window_way;
  logic [WINDOW-1:0][MASK_W-1:0] window_mask;
  logic [WINDOW-1:0][DATA_W-1:0] window_data;
  logic [WINDOW-1:0][SSN_W-1:0]  window_ssn;
  logic [WINDOW-1:0]             window_freed;
  logic [WINDOW-1:0]             window_same;

  sgf_way_state u_way_state (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .clear      (mbist_start_q),
    .free_valid (free_valid),
    .free_first (free_first),
    .free_last  (free_last),
    .insert     (r3_insert),
    .write      (insert_write),
    .write_set  (r3_set),
    .write_way  (insert_way),
    .write_slot (r3_age[SLOT_W-1:0]),
    .read_set   (r2_set),
    .read_valid (next_state_valid)
  );

  // window
  sgf_window u_window (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .clear         (mbist_start_q),
    .free_valid    (free_valid_b),
    .free_first    (free_first_b),
    .free_last     (free_last_b),
    .push          (insert_write),
    .push_set      (r3_set),
    .push_key      (r3_key),
    .push_way      (insert_way),
    .push_mask     (insert_mask),
    .push_data     (insert_data),
    .push_ssn      (r3_age),
    .push_replaces (window_same),
    .entry_valid   (window_valid),
    .entry_set     (window_set),
    .entry_key     (window_key),
    .entry_way     (window_way),
    .entry_mask    (window_mask),
    .entry_data    (window_data),
    .entry_ssn     (window_ssn),
    .entry_freed   (window_freed)
  );

  // cycle 3: candidates
  logic                          r5_write_valid;
  logic [SET_W-1:0]              r5_write_set;
  logic [WAY_W-1:0]              r5_write_way;
  logic [SLOT_W-1:0]             r5_write_slot;
  logic [WAYS-1:0][KEY_W-1:0]    tag_key;
  logic [WAYS-1:0][MASK_W-1:0]   tag_mask;
  logic [WAYS-1:0][SSN_W-1:0]    tag_ssn;
  logic                          r4_same_set;
  logic                          r5_same_set;
  logic [WAYS-1:0]               r4_writes_way;
  logic [WAYS-1:0]               r5_writes_way;
  logic [WAYS-1:0]               excluded;
  logic [WAYS-1:0][SLOT_W-1:0]   way_slot;
  logic [WAYS-1:0]               way_freed;
  logic [WAYS-1:0]               way_present;
  logic [WAYS-1:0]               way_live;
  logic [WAYS-1:0]               way_same;
  logic [WINDOW-1:0]             window_present;
  logic [WINDOW-1:0]             window_live;
  logic [CANDIDATES-1:0]         older_hit;
  logic [CANDIDATES-1:0][SLOT_W-1:0] distance;

  // A way's sram copy is skipped while r4 waits to write it (stale) and on the edge r5 writes it
  // (unknown), because the window holds the merged words of both. The slot of a valid way is the
  // one in its tag word, or that of the r4 or r5 insert while the way is skipped.
  assign r4_same_set = r4_write_valid & (r4_write_set == r3_set);
  assign r5_same_set = r5_write_valid & (r5_write_set == r3_set);

  for (genvar w = 0; w < WAYS; w++) begin : g_way_candidate
    assign tag_key[w] = tag_rdata[w][TAG_WORD_W-1 -: KEY_W];
    assign tag_mask[w] = tag_rdata[w][SSN_W +: MASK_W];
    assign tag_ssn[w] = tag_rdata[w][SSN_W-1:0];
    assign r4_writes_way[w] = r4_same_set & (r4_write_way == WAY_W'(w));
    assign r5_writes_way[w] = r5_same_set & (r5_write_way == WAY_W'(w));
    assign excluded[w] = r4_writes_way[w] | r5_writes_way[w];
    assign way_present[w] = r3_state_valid[w] & ~excluded[w];

    always_comb begin
      if (r4_writes_way[w]) begin
        way_slot[w] = r4_write_ssn[SLOT_W-1:0];
      end else if (r5_writes_way[w]) begin
        way_slot[w] = r5_write_slot;
      end else begin
        way_slot[w] = tag_ssn[w][SLOT_W-1:0];
      end
    end

    // every valid entry is live except in the cycle its slot is freed, so the free test
    // stands in for the live bit
    assign way_freed[w] = freed_now(way_slot[w]);
    assign way_live[w] = ~way_freed[w];

    sgf_candidate u_candidate (
      .present    (way_present[w]),
      .entry_key  (tag_key[w]),
      .entry_ssn  (tag_ssn[w]),
      .entry_live (way_live[w]),
      .key        (r3_key),
      .age        (r3_age),
      .same_store (way_same[w]),
      .older_hit  (older_hit[WINDOW+w]),
      .distance   (distance[WINDOW+w])
    );
  end

  for (genvar i = 0; i < WINDOW; i++) begin : g_window_candidate
    assign window_present[i] = window_valid[i] & (window_set[i] == r3_set);
    assign window_live[i] = ~window_freed[i];

    sgf_candidate u_candidate (
      .present    (window_present[i]),
      .entry_key  (window_key[i]),
      .entry_ssn  (window_ssn[i]),
      .entry_live (window_live[i]),
      .key        (r3_key),
      .age        (r3_age),
      .same_store (window_same[i]),
      .older_hit  (older_hit[i]),
      .distance   (distance[i])
    );
  end

  // cycle 3: insert decision, dropped when its own slot is freed now; a way freed now counts
  // as free, so inserts and lookups see the same commits and squashes
  logic [WAYS-1:0] way_taken;

  assign r3_insert = r3_valid & r3_store & ~freed_now(r3_age[SLOT_W-1:0]);
  assign r3_lookup = r3_valid & ~r3_store;

  assign way_taken = r3_state_valid & ~way_freed;

  sgf_bank_insert u_insert (
    .insert      (r3_insert),
    .window_same (window_same),
    .window_way  (window_way),
    .window_mask (window_mask),
    .window_data (window_data),
    .way_same    (way_same),
    .way_valid   (way_taken),
    .way_mask    (tag_mask),
    .way_data    (data_rdata),
    .new_mask    (r3_mask),
    .new_data    (r3_data),
    .write       (insert_write),
    .write_way   (insert_way),
    .write_mask  (insert_mask),
    .write_data  (insert_data),
    .spill       (insert_spill)
  );

  // spilled slots
  logic [SLOTS-1:0] spilled;
  logic [SLOTS-1:0] spill_set;

  always_comb begin
    spill_set = '0;
    spill_set[r3_age[SLOT_W-1:0]] = insert_spill;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spilled <= '0;
    end else begin
      spilled <= (spilled | spill_set | ({SLOTS{mbist_start_q}} & live_b)) & ~freed_slots;
    end
  end

  // cycle 3: replay
  logic lookup_replay;

  sgf_replay u_replay (
    .spilled (spilled),
    .live    (live_b),
    .head    (head_b),
    .age     (r3_age),
    .replay  (lookup_replay)
  );

  // r4 insert write
  logic r4_write_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r4_write_valid <= 1'b0;
    end else begin
      r4_write_valid <= insert_write;
    end
  end

  sgf_clock_gate u_r4_write_gate (
    .clk         (clk),
    .enable      (insert_write),
    .test_enable (scan_en),
    .gated_clk   (r4_write_clk)
  );

  always_ff @(posedge r4_write_clk) begin
    r4_write_set <= r3_set;
    r4_write_way <= insert_way;
    r4_write_key <= r3_key;
    r4_write_mask <= insert_mask;
    r4_write_data <= insert_data;
    r4_write_ssn <= r3_age;
  end

  // cycle 4: sram write unless freed now
  assign r4_write_commit = r4_write_valid & ~freed_now(r4_write_ssn[SLOT_W-1:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r5_write_valid <= 1'b0;
    end else begin
      r5_write_valid <= r4_write_commit;
    end
  end

  always_ff @(posedge clk) begin
    r5_write_set <= r4_write_set;
    r5_write_way <= r4_write_way;
    r5_write_slot <= r4_write_ssn[SLOT_W-1:0];
  end

  // r4 lookup
  logic                              r4_lookup_valid;
  logic [LANE_W-1:0]                 r4_lookup_lane;
  logic [LANE_TAG_W-1:0]             r4_lookup_lane_tag;
  logic                              r4_lookup_replay;
  logic [CANDIDATES-1:0]             r4_lookup_hit;
  logic [CANDIDATES-1:0][SLOT_W-1:0] r4_lookup_distance;
  logic [WAYS-1:0][MASK_W-1:0]       r4_lookup_way_mask;
  logic [WAYS-1:0][DATA_W-1:0]       r4_lookup_way_data;
  logic                              r4_lookup_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r4_lookup_valid <= 1'b0;
    end else begin
      r4_lookup_valid <= r3_lookup;
    end
  end

  sgf_clock_gate u_r4_lookup_gate (
    .clk         (clk),
    .enable      (r3_lookup),
    .test_enable (scan_en),
    .gated_clk   (r4_lookup_clk)
  );

  always_ff @(posedge r4_lookup_clk) begin
    r4_lookup_lane <= r3_lane;
    r4_lookup_lane_tag <= r3_lane_tag;
    r4_lookup_replay <= lookup_replay;
    r4_lookup_hit <= older_hit;
    r4_lookup_distance <= distance;
    r4_lookup_way_mask <= tag_mask;
    r4_lookup_way_data <= data_rdata;
  end

  // Cycle 4: youngest older candidate per byte, and its data. The window entries change only
  // on a push at the end of cycle 4, so they still hold what the lookup compared in cycle 3,
  // and their masks and data are taken from the window directly.
  logic [MASK_W-1:0][CANDIDATES-1:0] byte_select;
  logic [MASK_W-1:0]                 byte_found;

  sgf_age_select u_age_select (
    .hit      (r4_lookup_hit),
    .distance (r4_lookup_distance),
    .mask     ({r4_lookup_way_mask, window_mask}),
    .select   (byte_select),
    .found    (byte_found)
  );

  // bytes of the selected candidates
  logic [CANDIDATES-1:0][DATA_W-1:0] candidate_data;
  logic [DATA_W-1:0]                 lookup_data;

  assign candidate_data = {r4_lookup_way_data, window_data};

  always_comb begin
    lookup_data = '0;
    for (int b = 0; b < MASK_W; b++) begin
      for (int i = 0; i < CANDIDATES; i++) begin
        lookup_data[8*b +: 8] = lookup_data[8*b +: 8] | ({8{byte_select[b][i]}} & candidate_data[i][8*b +: 8]);
      end
    end
  end

  // r5 lookup
  logic                  r5_lookup_valid;
  logic [LANE_W-1:0]     r5_lookup_lane;
  logic [LANE_TAG_W-1:0] r5_lookup_lane_tag;
  logic                  r5_lookup_replay;
  logic [MASK_W-1:0]     r5_lookup_found;
  logic [DATA_W-1:0]     r5_lookup_data;
  logic                  r5_lookup_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r5_lookup_valid <= 1'b0;
    end else begin
      r5_lookup_valid <= r4_lookup_valid;
    end
  end

  sgf_clock_gate u_r5_lookup_gate (
    .clk         (clk),
    .enable      (r4_lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (r5_lookup_clk)
  );

  always_ff @(posedge r5_lookup_clk) begin
    r5_lookup_lane <= r4_lookup_lane;
    r5_lookup_lane_tag <= r4_lookup_lane_tag;
    r5_lookup_replay <= r4_lookup_replay;
    r5_lookup_found <= r4_lookup_replay ? '0 : byte_found;
    r5_lookup_data <= r4_lookup_replay ? '0 : lookup_data;
  end

  // bank output register, all zero between responses
  logic output_clk;

  sgf_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (~rst_n | r5_lookup_valid | rsp_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n || !r5_lookup_valid) begin
      rsp_valid <= 1'b0;
      rsp_lane <= '0;
      rsp_lane_tag <= '0;
      rsp_data <= '0;
      rsp_mask <= '0;
      rsp_replay <= 1'b0;
    end else begin
      rsp_valid <= 1'b1;
      rsp_lane <= r5_lookup_lane;
      rsp_lane_tag <= r5_lookup_lane_tag;
      rsp_data <= r5_lookup_data;
      rsp_mask <= r5_lookup_found;
      rsp_replay <= r5_lookup_replay;
    end
  end

  // mbist
  sgf_mbist u_mbist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (mbist_start_q),
    .read_word (array_rdata),
    .active    (mbist_active),
    .ren       (bist_ren),
    .wen       (bist_wen),
    .address   (bist_address),
    .value     (bist_value),
    .done      (mbist_done),
    .fail      (mbist_fail)
  );

  // A slot is freed now when it lies in the circular range [first, last] of the local free
  // event: at or after first and not after last, or either of the two when the range wraps.
  // Both tests are carry chains of the slot against the inverted bound.
  function automatic logic freed_now(input logic [SLOT_W-1:0] slot);
    logic from_first;
    logic past_last;
    from_first = 1'b1;
    past_last = 1'b0;
    for (int i = 0; i < SLOT_W; i++) begin
      from_first = (slot[i] & free_first_n[i]) | (slot[i] & from_first) | (free_first_n[i] & from_first);
      past_last = (slot[i] & free_last_n[i]) | (slot[i] & past_last) | (free_last_n[i] & past_last);
    end
    return free_valid_b & ((from_first & ~past_last) | (free_wrap_b & (from_first | ~past_last)));
  endfunction

  // checks, in func once the bank's reset has been low with test_mode 0: from a random start
  // the reset copy that the top sends each bank holds any value before it, and the test modes
  // clock arbitrary data through the logic. test_mode clears the flag, so the checks start
  // again at the first reset after a test mode. The flag is for simulation only; no output
  // depends on it.
  bit reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk or posedge test_mode) begin
    if (test_mode) begin
      reset_seen <= 1'b0;
    end else if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && !test_mode) begin
      assert (!(req_valid && (mbist_active || mbist_start || mbist_start_q)));
      assert (!(mbist_active && (r3_valid || r4_write_valid || r4_lookup_valid)));
      assert (!(insert_write && insert_spill));
    end
    if (rst_n && reset_seen && !test_mode && r3_valid) begin
      for (int w = 0; w < WAYS; w++) begin
        if (way_present[w]) begin
          assert (way_live[w] == live_b[tag_ssn[w][SLOT_W-1:0]]);
        end
      end
      for (int i = 0; i < WINDOW; i++) begin
        if (window_valid[i]) begin
          assert (window_live[i] == live_b[window_ssn[i][SLOT_W-1:0]]);
        end
      end
    end
    if (rst_n && reset_seen && !test_mode && r4_lookup_valid) begin
      for (int b = 0; b < MASK_W; b++) begin
        assert ((byte_select[b] & (byte_select[b] - 1'b1)) == '0);
        assert (byte_found[b] == (byte_select[b] != '0));
      end
    end
  end

endmodule
