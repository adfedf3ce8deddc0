module sgf_way_state
  import sgf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        clear,
  input  logic [SLOTS-1:0]            free_vec,
  input  logic                        write,
  input  logic [SET_W-1:0]            write_set,
  input  logic [WAY_W-1:0]            write_way,
  input  logic [SLOT_W-1:0]           write_slot,
  input  logic [SET_W-1:0]            read_set,
  output logic [WAYS-1:0]             read_valid,
  output logic [WAYS-1:0][SLOT_W-1:0] read_slot
);

  logic [SETS-1:0][WAYS-1:0]             kept;
  logic [SETS-1:0][WAYS-1:0][SLOT_W-1:0] slot;

  for (genvar s = 0; s < SETS; s++) begin : g_set
    logic [WAYS-1:0]             valid_q;
    logic [WAYS-1:0][SLOT_W-1:0] slot_q;
    logic [WAYS-1:0]             freed;
    logic [WAYS-1:0]             written;
    logic                        enable;
    logic                        set_clk;

    // entries of freed slots
    for (genvar w = 0; w < WAYS; w++) begin : g_way
      assign freed[w] = valid_q[w] & free_vec[slot_q[w]];
      assign written[w] = write & (write_set == SET_W'(s)) & (write_way == WAY_W'(w));
    end

    // the reset term keeps the clock running while the synchronous reset is applied
    assign enable = ~rst_n | clear | (|written) | (|freed);

    sgf_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (set_clk)
    );

    always_ff @(posedge set_clk) begin
      if (!rst_n || clear) begin
        valid_q <= '0;
      end else begin
        valid_q <= (valid_q | written) & ~(freed & ~written);
      end
    end

    always_ff @(posedge set_clk) begin
      for (int w = 0; w < WAYS; w++) begin
        if (written[w]) begin
          slot_q[w] <= write_slot;
        end
      end
    end

    assign kept[s] = valid_q & ~freed;
    assign slot[s] = slot_q;
  end

  // read port: the set as it will be after this cycle's write and frees
  logic [WAYS-1:0]             stored_valid;
  logic [WAYS-1:0][SLOT_W-1:0] stored_slot;
  logic [WAYS-1:0]             bypass;

  assign stored_valid = kept[read_set];
  assign stored_slot = slot[read_set];

  for (genvar w = 0; w < WAYS; w++) begin : g_read
    assign bypass[w] = write & (write_set == read_set) & (write_way == WAY_W'(w));
    assign read_valid[w] = ~clear & (stored_valid[w] | bypass[w]);
    assign read_slot[w] = bypass[w] ? write_slot : stored_slot[w];
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n && write) begin
      assert (write_way < WAY_W'(WAYS));
    end
  end

endmodule
