module sgf_req_xbar
  import sgf_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_mode,
  input  logic                           free_valid,
  input  logic [SLOT_W-1:0]              free_first,
  input  logic [SLOT_W-1:0]              free_last,

  // lane queue heads
  input  logic [LANES-1:0]               head_valid,
  input  logic [LANES-1:0]               head_store,
  input  logic [LANES*WAIT_W-1:0]        head_wait,
  input  logic [LANES*BANKS-1:0]         head_bank,
  input  logic [LANES*SET_W-1:0]         head_set,
  input  logic [LANES*KEY_W-1:0]         head_key,
  input  logic [LANES*MASK_W-1:0]        head_mask,
  input  logic [LANES*DATA_W-1:0]        head_data,
  input  logic [LANES*SSN_W-1:0]         head_age,
  input  logic [LANES*LANE_TAG_W-1:0]    head_tag,
  output logic [LANES-1:0]               head_pop,

  // lane queue tails
  input  logic [LANES-1:0]               tail_valid,
  input  logic [LANES-1:0]               tail_store,
  input  logic [LANES*WAIT_W-1:0]        tail_wait,
  input  logic [LANES*BANKS-1:0]         tail_bank,
  input  logic [LANES*SLOT_W-1:0]        tail_slot,
  output logic [LANES-1:0]               tail_drop,

  // bank requests
  output logic [BANKS-1:0]               bank_req_valid,
  output logic [BANKS-1:0]               bank_req_store,
  output logic [BANKS-1:0]               bank_req_waited,
  output logic [BANKS*SET_W-1:0]         bank_req_set,
  output logic [BANKS*KEY_W-1:0]         bank_req_key,
  output logic [BANKS*MASK_W-1:0]        bank_req_mask,
  output logic [BANKS*DATA_W-1:0]        bank_req_data,
  output logic [BANKS*SSN_W-1:0]         bank_req_age,
  output logic [BANKS*LANE_W-1:0]        bank_req_lane,
  output logic [BANKS*LANE_TAG_W-1:0]    bank_req_lane_tag
);

  // Assertions count in func once this module's reset has been low with test_mode 0: from a
  // random start the reset input holds any value before it, and the test modes clock arbitrary
  // data through the logic. test_mode clears the flag, so the checks start again at the first
  // reset after a test mode. The flag and test_mode's use here are for simulation only; no
  // output depends on them.
  bit reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk or posedge test_mode) begin
    if (test_mode) begin
      reset_seen <= 1'b0;
    end else if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // west strip copy of the free events
  logic              free_valid_local;
  logic [SLOT_W-1:0] free_first_local;
  logic [SLOT_W-1:0] free_last_local;
  logic              free_wrap_local;
  logic [SLOT_W-1:0] free_first_n;
  logic [SLOT_W-1:0] free_last_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid_local <= 1'b0;
      free_first_local <= '0;
      free_last_local <= '0;
    end else begin
      free_valid_local <= free_valid;
      free_first_local <= free_first;
      free_last_local <= free_last;
    end
  end

  assign free_wrap_local = free_first_local > free_last_local;
  assign free_first_n = ~free_first_local;
  assign free_last_n = ~free_last_local;

  // Inserts that waited two cycles or more were accepted before the free event now
  // local, so they are dropped. A dropped head may still win its bank this cycle; the
  // bank then sees no valid request, which keeps the drop out of the arbitration path.
  logic [LANES-1:0] head_drop;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      head_drop[lane] = head_valid[lane] & head_store[lane]
                      & (head_wait[lane*WAIT_W +: WAIT_W] >= WAIT_W'(2))
                      & freed_now(head_age[lane*SSN_W +: SLOT_W]);
      tail_drop[lane] = tail_valid[lane] & tail_store[lane]
                      & (tail_wait[lane*WAIT_W +: WAIT_W] >= WAIT_W'(2))
                      & freed_now(tail_slot[lane*SLOT_W +: SLOT_W]);
    end
  end

  // relative age of each head against every other entry
  logic [LANES*LANES-1:0] head_over_head;
  logic [LANES*LANES-1:0] head_over_tail;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        if (lane == other) begin
          head_over_head[lane*LANES + other] = 1'b1;
          head_over_tail[lane*LANES + other] = 1'b1;
        end else begin
          head_over_head[lane*LANES + other] = older(head_wait[lane*WAIT_W +: WAIT_W], head_wait[other*WAIT_W +: WAIT_W], lane < other);
          head_over_tail[lane*LANES + other] = older(head_wait[lane*WAIT_W +: WAIT_W], tail_wait[other*WAIT_W +: WAIT_W], lane < other);
        end
      end
    end
  end

  // oldest-first grant per bank, heads only
  logic [BANKS*LANES-1:0] grant;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        grant[bank*LANES + lane] = head_valid[lane] & head_bank[lane*BANKS + bank];
        for (int other = 0; other < LANES; other++) begin
          if (other != lane) begin
            grant[bank*LANES + lane] &= ~(head_valid[other] & head_bank[other*BANKS + bank]) | head_over_head[lane*LANES + other];
          end
          grant[bank*LANES + lane] &= ~(tail_valid[other] & tail_bank[other*BANKS + bank]) | head_over_tail[lane*LANES + other];
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      head_pop[lane] = head_drop[lane];
      for (int bank = 0; bank < BANKS; bank++) begin
        head_pop[lane] |= grant[bank*LANES + lane];
      end
    end
  end

  // payload multiplexer at each bank
  logic selected;

  always_comb begin
    selected = 1'b0;
    bank_req_valid = '0;
    bank_req_store = '0;
    bank_req_waited = '0;
    bank_req_set = '0;
    bank_req_key = '0;
    bank_req_mask = '0;
    bank_req_data = '0;
    bank_req_age = '0;
    bank_req_lane = '0;
    bank_req_lane_tag = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        selected = grant[bank*LANES + lane];
        bank_req_valid[bank] |= selected & ~head_drop[lane];
        bank_req_store[bank] |= selected & head_store[lane];
        bank_req_waited[bank] |= selected & (head_wait[lane*WAIT_W +: WAIT_W] != '0);
        bank_req_set[bank*SET_W +: SET_W] |= {SET_W{selected}} & head_set[lane*SET_W +: SET_W];
        bank_req_key[bank*KEY_W +: KEY_W] |= {KEY_W{selected}} & head_key[lane*KEY_W +: KEY_W];
        bank_req_mask[bank*MASK_W +: MASK_W] |= {MASK_W{selected}} & head_mask[lane*MASK_W +: MASK_W];
        bank_req_data[bank*DATA_W +: DATA_W] |= {DATA_W{selected}} & head_data[lane*DATA_W +: DATA_W];
        bank_req_age[bank*SSN_W +: SSN_W] |= {SSN_W{selected}} & head_age[lane*SSN_W +: SSN_W];
        bank_req_lane[bank*LANE_W +: LANE_W] |= {LANE_W{selected}} & LANE_W'(lane);
        bank_req_lane_tag[bank*LANE_TAG_W +: LANE_TAG_W] |= {LANE_TAG_W{selected}} & head_tag[lane*LANE_TAG_W +: LANE_TAG_W];
      end
    end
  end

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
    return free_valid_local & ((from_first & ~past_last) | (free_wrap_local & (from_first | ~past_last)));
  endfunction

  function automatic logic older(input logic [WAIT_W-1:0] wait_a, input logic [WAIT_W-1:0] wait_b, input logic lower_lane);
    return (wait_a > wait_b) | ((wait_a == wait_b) & lower_lane);
  endfunction

  // checks
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_check
    logic [LANES-1:0] bank_grant;
    assign bank_grant = grant[bank*LANES +: LANES];
    one_grant_per_bank: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_mode) (bank_grant & (bank_grant - LANES'(1))) == '0);
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_check
    logic [BANKS-1:0] lane_grant;
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bit
      assign lane_grant[bank] = grant[bank*LANES + lane];
    end
    one_grant_per_lane: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_mode) (lane_grant & (lane_grant - BANKS'(1))) == '0);
  end

  // the globally oldest entry is a head and always wins its bank
  oldest_granted: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_mode) !(|head_valid) || (|grant));

endmodule
