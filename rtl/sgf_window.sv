module sgf_window
  import sgf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          clear,
  input  logic [SLOTS-1:0]              free_vec,
  input  logic                          push,
  input  logic [SET_W-1:0]              push_set,
  input  logic [KEY_W-1:0]              push_key,
  input  logic [WAY_W-1:0]              push_way,
  input  logic [MASK_W-1:0]             push_mask,
  input  logic [DATA_W-1:0]             push_data,
  input  logic [SSN_W-1:0]              push_ssn,
  output logic [WINDOW-1:0]             entry_valid,
  output logic [WINDOW-1:0][SET_W-1:0]  entry_set,
  output logic [WINDOW-1:0][KEY_W-1:0]  entry_key,
  output logic [WINDOW-1:0][WAY_W-1:0]  entry_way,
  output logic [WINDOW-1:0][MASK_W-1:0] entry_mask,
  output logic [WINDOW-1:0][DATA_W-1:0] entry_data,
  output logic [WINDOW-1:0][SSN_W-1:0]  entry_ssn,
  output logic [DATA_W-1:0]             retired_data
);

  logic [WINDOW-1:0] freed;

  // entries of freed slots
  for (genvar i = 0; i < WINDOW; i++) begin : g_freed
    assign freed[i] = free_vec[entry_ssn[i][SLOT_W-1:0]];
  end

  // valid bits, newest entry first
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_valid <= '0;
    end else if (push) begin
      entry_valid <= {entry_valid[WINDOW-2:0] & ~freed[WINDOW-2:0], 1'b1};
    end else begin
      entry_valid <= entry_valid & ~freed;
    end
  end

  // entry payloads shift by one on every push
  logic [WINDOW-1:0][SET_W-1:0]  source_set;
  logic [WINDOW-1:0][KEY_W-1:0]  source_key;
  logic [WINDOW-1:0][WAY_W-1:0]  source_way;
  logic [WINDOW-1:0][MASK_W-1:0] source_mask;
  logic [WINDOW-1:0][DATA_W-1:0] source_data;
  logic [WINDOW-1:0][SSN_W-1:0]  source_ssn;

  assign source_set = {entry_set[WINDOW-2:0], push_set};
  assign source_key = {entry_key[WINDOW-2:0], push_key};
  assign source_way = {entry_way[WINDOW-2:0], push_way};
  assign source_mask = {entry_mask[WINDOW-2:0], push_mask};
  assign source_data = {entry_data[WINDOW-2:0], push_data};
  assign source_ssn = {entry_ssn[WINDOW-2:0], push_ssn};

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
      .enable      (push),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      set_q <= source_set[i];
      key_q <= source_key[i];
      way_q <= source_way[i];
      mask_q <= source_mask[i];
      data_q <= source_data[i];
      ssn_q <= source_ssn[i];
    end

    assign entry_set[i] = set_q;
    assign entry_key[i] = key_q;
    assign entry_way[i] = way_q;
    assign entry_mask[i] = mask_q;
    assign entry_data[i] = data_q;
    assign entry_ssn[i] = ssn_q;
  end

  // data of the entry pushed out, still needed by a lookup two cycles behind
  logic retired_clk;

  sgf_clock_gate u_retired_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (retired_clk)
  );

  always_ff @(posedge retired_clk) begin
    retired_data <= entry_data[WINDOW-1];
  end

endmodule
