module sgf_live_set
  import sgf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  // commit and squash
  input  logic                    commit_valid,
  input  logic [SSN_W-1:0]        commit_ssn,
  input  logic                    squash_valid,
  input  logic [SSN_W-1:0]        squash_ssn,

  // inserts accepted in the previous cycle
  input  logic [LANES-1:0]        insert_valid,
  input  logic [LANES*SLOT_W-1:0] insert_slot,

  // broadcast
  output logic [SLOTS-1:0]        live_vec,
  output logic [SSN_W-1:0]        live_head,
  output logic                    free_valid,
  output logic [SLOT_W-1:0]       free_first,
  output logic [SLOT_W-1:0]       free_last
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

  // input register
  logic             commit_valid_q;
  logic [SSN_W-1:0] commit_ssn_q;
  logic             squash_valid_q;
  logic [SSN_W-1:0] squash_ssn_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid_q <= 1'b0;
      commit_ssn_q <= '0;
      squash_valid_q <= 1'b0;
      squash_ssn_q <= '0;
    end else begin
      commit_valid_q <= commit_valid;
      commit_ssn_q <= commit_ssn;
      squash_valid_q <= squash_valid;
      squash_ssn_q <= squash_ssn;
    end
  end

  // commit
  logic [SSN_W-1:0] head_next;
  logic [SLOTS-1:0] commit_free;

  assign head_next = commit_valid_q ? commit_ssn_q + SSN_W'(1) : live_head;
  assign commit_free = {SLOTS{commit_valid_q}} & (SLOTS'(1) << commit_ssn_q[SLOT_W-1:0]);

  // A squash frees the slots from its own slot up to the new head, going round. Equal
  // slots free everything, and a distance of 64 or more frees nothing.
  logic [SSN_W-1:0]  squash_distance;
  logic [SLOT_W-1:0] squash_slot;
  logic [SLOT_W-1:0] head_slot;
  logic [SLOTS-1:0]  from_squash;
  logic [SLOTS-1:0]  below_head;
  logic [SLOTS-1:0]  squash_range;
  logic [SLOTS-1:0]  squash_free;

  assign squash_distance = squash_ssn_q - head_next;
  assign squash_slot = squash_ssn_q[SLOT_W-1:0];
  assign head_slot = head_next[SLOT_W-1:0];

  assign from_squash = {SLOTS{1'b1}} << squash_slot;
  assign below_head = ~({SLOTS{1'b1}} << head_slot);

  assign squash_range = (squash_slot < head_slot) ? (from_squash & below_head) : (from_squash | below_head);
  assign squash_free = {SLOTS{squash_valid_q & ~squash_distance[SSN_W-1]}} & squash_range;

  // inserts
  logic [SLOTS-1:0] insert_set;

  always_comb begin
    insert_set = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (insert_valid[lane]) begin
        insert_set |= SLOTS'(1) << insert_slot[lane*SLOT_W +: SLOT_W];
      end
    end
  end

  // The slots freed in one cycle form one circular range, because a commit's slot is the
  // last slot of a squash in the same cycle. Every holder tests its slot against the range.
  logic              squash_frees;
  logic              free_valid_next;
  logic [SLOT_W-1:0] free_first_next;
  logic [SLOT_W-1:0] free_last_next;

  assign squash_frees = squash_valid_q & ~squash_distance[SSN_W-1];
  assign free_valid_next = commit_valid_q | squash_frees;
  assign free_first_next = squash_frees ? squash_slot : commit_ssn_q[SLOT_W-1:0];
  assign free_last_next = head_slot - SLOT_W'(1);

  // state and broadcast registers, clear wins over set
  logic [SLOTS-1:0] free_next;

  assign free_next = commit_free | squash_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_vec <= '0;
      live_head <= '0;
      free_valid <= 1'b0;
      free_first <= '0;
      free_last <= '0;
    end else begin
      live_vec <= (live_vec | insert_set) & ~free_next;
      live_head <= head_next;
      free_valid <= free_valid_next;
      free_first <= free_first_next;
      free_last <= free_last_next;
    end
  end

  // checks
  logic [SLOTS-1:0] range_slots;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      range_slots[s] = free_valid_next & (SLOT_W'(SLOT_W'(s) - free_first_next) <= SLOT_W'(free_last_next - free_first_next));
    end
  end

  free_range: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_mode) range_slots == free_next);

endmodule
