module sgf_lane_port
  import sgf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic                  hold,

  // lane request
  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic                  req_store,
  input  logic [ADDR_W-1:0]     req_addr,
  input  logic [MASK_W-1:0]     req_mask,
  input  logic [DATA_W-1:0]     req_data,
  input  logic [SSN_W-1:0]      req_age,
  input  logic [LANE_TAG_W-1:0] req_tag,

  // queue head
  output logic                  head_valid,
  output logic                  head_store,
  output logic [WAIT_W-1:0]     head_wait,
  output logic [BANKS-1:0]      head_bank,
  output logic [SET_W-1:0]      head_set,
  output logic [KEY_W-1:0]      head_key,
  output logic [MASK_W-1:0]     head_mask,
  output logic [DATA_W-1:0]     head_data,
  output logic [SSN_W-1:0]      head_age,
  output logic [LANE_TAG_W-1:0] head_tag,
  input  logic                  head_pop,

  // queue tail
  output logic                  tail_valid,
  output logic                  tail_store,
  output logic [WAIT_W-1:0]     tail_wait,
  output logic [BANKS-1:0]      tail_bank,
  output logic [SLOT_W-1:0]     tail_slot,
  input  logic                  tail_drop,

  // live set and mbist
  output logic                  insert_valid,
  output logic [SLOT_W-1:0]     insert_slot,
  output logic                  idle,

  // response from the banks
  input  logic                  rsp_valid_in,
  input  logic [DATA_W-1:0]     rsp_data_in,
  input  logic [MASK_W-1:0]     rsp_mask_in,
  input  logic                  rsp_replay_in,
  input  logic [LANE_TAG_W-1:0] rsp_tag_in,

  // lane response
  output logic                  rsp_valid,
  output logic [DATA_W-1:0]     rsp_data,
  output logic [MASK_W-1:0]     rsp_mask,
  output logic                  rsp_replay,
  output logic [LANE_TAG_W-1:0] rsp_tag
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

  typedef struct packed {
    logic                  store;
    logic [BANKS-1:0]      bank;
    logic [SET_W-1:0]      set;
    logic [KEY_W-1:0]      key;
    logic [MASK_W-1:0]     mask;
    logic [DATA_W-1:0]     data;
    logic [SSN_W-1:0]      age;
    logic [LANE_TAG_W-1:0] tag;
  } entry_t;

  entry_t            incoming;
  entry_t            head_entry;
  entry_t            tail_entry;
  logic [BANK_W-1:0] bank_index;
  logic [SET_W-1:0]  set_index;
  logic [KEY_W-1:0]  key;

  // hash
  sgf_hash u_hash (
    .addr (req_addr),
    .bank (bank_index),
    .set  (set_index),
    .key  (key)
  );

  assign incoming.store = req_store;
  assign incoming.bank = BANKS'(1) << bank_index;
  assign incoming.set = set_index;
  assign incoming.key = key;
  assign incoming.mask = req_mask;
  assign incoming.data = req_data;
  assign incoming.age = req_age;
  assign incoming.tag = req_tag;

  // queue moves
  logic              accept;
  logic              head_keep;
  logic              tail_keep;
  logic              head_from_tail;
  logic              head_load;
  logic              tail_load;
  logic              head_valid_next;
  logic              tail_valid_next;
  logic [WAIT_W-1:0] head_wait_next;
  logic [WAIT_W-1:0] tail_wait_next;

  assign accept = req_valid & req_ready;
  assign head_keep = head_valid & ~head_pop;
  assign tail_keep = tail_valid & ~tail_drop;
  assign head_from_tail = ~head_keep & tail_keep;
  assign head_load = ~head_keep & (tail_keep | accept);
  assign tail_load = accept & (head_keep | tail_keep);
  assign head_valid_next = head_keep | tail_keep | accept;
  assign tail_valid_next = (head_keep & tail_keep) | tail_load;

  always_comb begin
    head_wait_next = '0;
    if (head_keep) begin
      head_wait_next = head_wait + WAIT_W'(1);
    end else if (head_from_tail) begin
      head_wait_next = tail_wait + WAIT_W'(1);
    end
    tail_wait_next = '0;
    if (head_keep && tail_keep) begin
      tail_wait_next = tail_wait + WAIT_W'(1);
    end
  end

  // queue control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      head_wait <= '0;
      tail_wait <= '0;
      req_ready <= 1'b0;
      insert_valid <= 1'b0;
      insert_slot <= '0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      head_wait <= head_wait_next;
      tail_wait <= tail_wait_next;
      req_ready <= ~(head_valid_next & tail_valid_next) & ~hold;
      insert_valid <= accept & req_store;
      insert_slot <= req_age[SLOT_W-1:0];
    end
  end

  // queue payload
  logic head_clk;
  logic tail_clk;
  logic head_gate_enable;
  logic tail_gate_enable;

  // The payload gates open on the registered ready, not on the request valid, which
  // arrives 810 ps into the cycle and leaves no time before the gates' early clock.
  // An entry loaded without a request stays invalid.
  assign head_gate_enable = ~head_keep & (tail_keep | req_ready);
  assign tail_gate_enable = req_ready & (head_keep ^ tail_keep);

  sgf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  sgf_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= head_from_tail ? tail_entry : incoming;
  end

  always_ff @(posedge tail_clk) begin
    tail_entry <= incoming;
  end

  assign head_store = head_entry.store;
  assign head_bank = head_entry.bank;
  assign head_set = head_entry.set;
  assign head_key = head_entry.key;
  assign head_mask = head_entry.mask;
  assign head_data = head_entry.data;
  assign head_age = head_entry.age;
  assign head_tag = head_entry.tag;

  assign tail_store = tail_entry.store;
  assign tail_bank = tail_entry.bank;
  assign tail_slot = tail_entry.age[SLOT_W-1:0];

  assign idle = ~head_valid & ~tail_valid & ~req_ready;

  // response register
  logic rsp_load;
  logic rsp_clk;

  assign rsp_load = rsp_valid_in | rsp_valid | ~rst_n;

  sgf_clock_gate u_rsp_gate (
    .clk         (clk),
    .enable      (rsp_load),
    .test_enable (scan_en),
    .gated_clk   (rsp_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= rsp_valid_in;
    end
  end

  always_ff @(posedge rsp_clk) begin
    if (!rst_n) begin
      rsp_data <= '0;
      rsp_mask <= '0;
      rsp_replay <= 1'b0;
      rsp_tag <= '0;
    end else begin
      rsp_data <= rsp_data_in;
      rsp_mask <= rsp_mask_in;
      rsp_replay <= rsp_replay_in;
      rsp_tag <= rsp_tag_in;
    end
  end

  // checks
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_mode) !(head_keep && tail_keep && accept));
  head_wait_bound: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_mode) !(head_keep && head_wait == '1));
  tail_wait_bound: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_mode) !(tail_keep && tail_wait == '1));
  tail_behind_head: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_mode) !(tail_valid && !head_valid));
  head_gate_covers_load: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_mode) head_load |-> head_gate_enable);
  tail_gate_covers_load: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_mode) tail_load |-> tail_gate_enable);

endmodule
