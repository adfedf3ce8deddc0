module sgf_way_state
  import sgf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic              clear,
  input  logic              free_valid,
  input  logic [SLOT_W-1:0] free_first,
  input  logic [SLOT_W-1:0] free_last,
  input  logic              insert,
  input  logic              write,
  input  logic [SET_W-1:0]  write_set,
  input  logic [WAY_W-1:0]  write_way,
  input  logic [SLOT_W-1:0] write_slot,
  input  logic [SET_W-1:0]  read_set,
  output logic [WAYS-1:0]   read_valid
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

  // Free range, registered here from the bank's ports in one copy for each group of four
  // sets. A single copy drove all 256 entry tests and set the insert decision's critical path.
  localparam int GROUP_SETS = 4;
  localparam int GROUPS = SETS / GROUP_SETS;

  logic [GROUPS-1:0]             group_valid;
  logic [GROUPS-1:0][SLOT_W-1:0] group_first_n;
  logic [GROUPS-1:0][SLOT_W-1:0] group_last_n;
  logic [GROUPS-1:0]             group_wrap;

  for (genvar g = 0; g < GROUPS; g++) begin : g_free
    sgf_free_copy u_copy (
      .clk        (clk),
      .rst_n      (rst_n),
      .free_valid (free_valid),
      .free_first (free_first),
      .free_last  (free_last),
      .valid      (group_valid[g]),
      .first_n    (group_first_n[g]),
      .last_n     (group_last_n[g]),
      .wrap       (group_wrap[g])
    );
  end

  // Set and way lines, decoded once. The write enable and way come late in cycle 3, so only
  // the way lines take them.
  logic [SETS-1:0] write_line;
  logic [SETS-1:0] insert_line;
  logic [SETS-1:0] read_line;
  logic [WAYS-1:0] way_line;

  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      write_line[s] = write_set == SET_W'(s);
      insert_line[s] = insert & write_line[s];
      read_line[s] = read_set == SET_W'(s);
    end
    for (int w = 0; w < WAYS; w++) begin
      way_line[w] = write & (write_way == WAY_W'(w));
    end
  end

  // Each entry has its own clock gate, so the slot flops need no hold multiplexer. The gate
  // opens for the entries that the insert in cycle 3 could allocate (invalid or freed now),
  // which keeps the late write decision off the gate; a merge leaves its valid entry as it is.
  logic                      restart;
  logic [SETS-1:0][WAYS-1:0] kept;

  assign restart = ~rst_n | clear;

  for (genvar s = 0; s < SETS; s++) begin : g_set
    for (genvar w = 0; w < WAYS; w++) begin : g_way
      logic              valid_q;
      logic [SLOT_W-1:0] slot_q;
      logic              freed;
      logic              written;
      logic              entry_clk;

      assign freed = valid_q & group_valid[s / GROUP_SETS]
        & in_free_range(slot_q, group_first_n[s / GROUP_SETS], group_last_n[s / GROUP_SETS], group_wrap[s / GROUP_SETS]);
      assign written = write_line[s] & way_line[w];

      // the restart term keeps the clock running while the entry is cleared
      sgf_clock_gate u_gate (
        .clk         (clk),
        .enable      (restart | freed | (insert_line[s] & ~valid_q)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      // an allocation wins over a free of the old slot in the same cycle
      always_ff @(posedge entry_clk) begin
        if (restart) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= written;
        end
      end

      always_ff @(posedge entry_clk) begin
        slot_q <= write_slot;
      end

      assign kept[s][w] = valid_q & ~freed;

      // checks
      always_ff @(posedge clk) begin
        if (rst_n && reset_seen && !test_mode && written) begin
          assert (insert_line[s]);
          assert (!valid_q || freed || slot_q == write_slot);
        end
      end
    end
  end

  // Read port: valid bits of the set as they will be after this cycle's write and frees, as an
  // and-or through the shared set lines. The slots of the set come from the tag arrays.
  logic [WAYS-1:0] stored_valid;
  logic [WAYS-1:0] bypass;

  always_comb begin
    stored_valid = '0;
    for (int s = 0; s < SETS; s++) begin
      stored_valid = stored_valid | ({WAYS{read_line[s]}} & kept[s]);
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_read
    assign bypass[w] = (write_set == read_set) & way_line[w];
    assign read_valid[w] = ~clear & (stored_valid[w] | bypass[w]);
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
    if (rst_n && reset_seen && !test_mode && write) begin
      assert (write_way < WAY_W'(WAYS));
    end
  end

endmodule
