module sgf_window
  import sgf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic                          clear,
  input  logic                          free_valid,
  input  logic [SLOT_W-1:0]             free_first,
  input  logic [SLOT_W-1:0]             free_last,
  input  logic                          push,
  input  logic [SET_W-1:0]              push_set,
  input  logic [KEY_W-1:0]              push_key,
  input  logic [WAY_W-1:0]              push_way,
  input  logic [MASK_W-1:0]             push_mask,
  input  logic [DATA_W-1:0]             push_data,
  input  logic [SSN_W-1:0]              push_ssn,
  input  logic [WINDOW-1:0]             push_replaces,
  output logic [WINDOW-1:0]             entry_valid,
  output logic [WINDOW-1:0][SET_W-1:0]  entry_set,
  output logic [WINDOW-1:0][KEY_W-1:0]  entry_key,
  output logic [WINDOW-1:0][WAY_W-1:0]  entry_way,
  output logic [WINDOW-1:0][MASK_W-1:0] entry_mask,
  output logic [WINDOW-1:0][DATA_W-1:0] entry_data,
  output logic [WINDOW-1:0][SSN_W-1:0]  entry_ssn,
  output logic [WINDOW-1:0]             entry_freed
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

  localparam int INDEX_W = $clog2(WINDOW);

  logic              free_wrap;
  logic [SLOT_W-1:0] first_n;
  logic [SLOT_W-1:0] last_n;
  logic [WINDOW-1:0] freed;

  // entries of freed slots
  assign free_wrap = free_first > free_last;
  assign first_n = ~free_first;
  assign last_n = ~free_last;

  for (genvar i = 0; i < WINDOW; i++) begin : g_freed
    assign freed[i] = free_valid & in_free_range(entry_ssn[i][SLOT_W-1:0], first_n, last_n, free_wrap);
  end

  assign entry_freed = freed;

  // A push writes the oldest place and leaves the others where they are. A merged word
  // replaces the entry it was merged into, so one location has at most one valid entry
  // and the entries need no age order.
  logic [INDEX_W-1:0] oldest;
  logic [WINDOW-1:0]  load;

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      load[i] = push & (oldest == INDEX_W'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest <= '0;
    end else if (push) begin
      oldest <= oldest + INDEX_W'(1);
    end
  end

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~freed & ~({WINDOW{push}} & push_replaces)) | load;
    end
  end

  // entry payloads
  for (genvar i = 0; i < WINDOW; i++) begin : g_entry
    logic              entry_clk;
    logic [SET_W-1:0]  set_q;
    logic [KEY_W-1:0]  key_q;
    logic [WAY_W-1:0]  way_q;
    logic [MASK_W-1:0] mask_q;
    logic [DATA_W-1:0] data_q;
    logic [SSN_W-1:0]  ssn_q;

    sgf_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      set_q <= push_set;
      key_q <= push_key;
      way_q <= push_way;
      mask_q <= push_mask;
      data_q <= push_data;
      ssn_q <= push_ssn;
    end

    assign entry_set[i] = set_q;
    assign entry_key[i] = key_q;
    assign entry_way[i] = way_q;
    assign entry_mask[i] = mask_q;
    assign entry_data[i] = data_q;
    assign entry_ssn[i] = ssn_q;
  end

  // A slot is in the circular range [first, last] when it is at or after first and not after
  // last, or either of the two when the range wraps. Both tests are carry chains of the slot
  // against the inverted bound.
  function automatic logic in_free_range(input logic [SLOT_W-1:0] slot, input logic [SLOT_W-1:0] first_inverted,
                                         input logic [SLOT_W-1:0] last_inverted, input logic wrap);
    logic from_first;
    logic past_last;
    from_first = 1'b1;
    past_last = 1'b0;
    for (int i = 0; i < SLOT_W; i++) begin
      from_first = (slot[i] & first_inverted[i]) | (slot[i] & from_first) | (first_inverted[i] & from_first);
      past_last = (slot[i] & last_inverted[i]) | (slot[i] & past_last) | (last_inverted[i] & past_last);
    end
    return (from_first & ~past_last) | (wrap & (from_first | ~past_last));
  endfunction

  // checks
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && !test_mode) begin
      for (int i = 0; i < WINDOW; i++) begin
        for (int j = i + 1; j < WINDOW; j++) begin
          assert (!(entry_valid[i] && entry_valid[j] && entry_set[i] == entry_set[j]
                    && entry_key[i] == entry_key[j] && entry_ssn[i] == entry_ssn[j]));
        end
      end
      if (push) begin
        assert ((push_replaces & (push_replaces - 1'b1)) == '0);
      end
    end
  end

endmodule
