module sgf_bank_insert
  import sgf_pkg::*;
(
  input  logic                          insert,
  input  logic [WINDOW-1:0]             window_same,
  input  logic [WINDOW-1:0][WAY_W-1:0]  window_way,
  input  logic [WINDOW-1:0][MASK_W-1:0] window_mask,
  input  logic [WINDOW-1:0][DATA_W-1:0] window_data,
  input  logic [WAYS-1:0]               way_same,
  input  logic [WAYS-1:0]               way_valid,
  input  logic [WAYS-1:0][MASK_W-1:0]   way_mask,
  input  logic [WAYS-1:0][DATA_W-1:0]   way_data,
  input  logic [MASK_W-1:0]             new_mask,
  input  logic [DATA_W-1:0]             new_data,
  output logic                          write,
  output logic [WAY_W-1:0]              write_way,
  output logic [MASK_W-1:0]             write_mask,
  output logic [DATA_W-1:0]             write_data,
  output logic                          spill
);

  logic [WAYS-1:0]   way_pick;
  logic [WAYS-1:0]   free_pick;
  logic              window_hit;
  logic              way_hit;
  logic              way_free;
  logic              merge;
  logic [WAY_W-1:0]  window_target_way;
  logic [WAY_W-1:0]  way_target_way;
  logic [WAY_W-1:0]  free_way;
  logic [MASK_W-1:0] target_mask;
  logic [DATA_W-1:0] target_data;

  // lowest matching way and lowest free way
  always_comb begin
    logic seen_same;
    logic seen_free;
    seen_same = 1'b0;
    seen_free = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      way_pick[w] = way_same[w] & ~seen_same;
      free_pick[w] = ~way_valid[w] & ~seen_free;
      seen_same = seen_same | way_same[w];
      seen_free = seen_free | ~way_valid[w];
    end
  end

  assign window_hit = |window_same;
  assign way_hit = |way_same;
  assign way_free = ~&way_valid;
  assign merge = window_hit | way_hit;

  // target word and way
  always_comb begin
    target_mask = '0;
    target_data = '0;
    window_target_way = '0;
    way_target_way = '0;
    free_way = '0;
    // one location has at most one valid window entry
    if (window_hit) begin
      for (int i = 0; i < WINDOW; i++) begin
        target_mask = target_mask | ({MASK_W{window_same[i]}} & window_mask[i]);
        target_data = target_data | ({DATA_W{window_same[i]}} & window_data[i]);
        window_target_way = window_target_way | ({WAY_W{window_same[i]}} & window_way[i]);
      end
    end else if (way_hit) begin
      for (int w = 0; w < WAYS; w++) begin
        target_mask = target_mask | ({MASK_W{way_pick[w]}} & way_mask[w]);
        target_data = target_data | ({DATA_W{way_pick[w]}} & way_data[w]);
      end
    end
    for (int w = 0; w < WAYS; w++) begin
      way_target_way = way_target_way | ({WAY_W{way_pick[w]}} & WAY_W'(w));
      free_way = free_way | ({WAY_W{free_pick[w]}} & WAY_W'(w));
    end
  end

  // new bytes overwrite the target's bytes
  always_comb begin
    write_mask = target_mask | new_mask;
    for (int b = 0; b < MASK_W; b++) begin
      write_data[8*b +: 8] = new_mask[b] ? new_data[8*b +: 8] : target_data[8*b +: 8];
    end
  end

  assign write = insert & (merge | way_free);
  assign spill = insert & ~merge & ~way_free;

  always_comb begin
    if (window_hit) begin
      write_way = window_target_way;
    end else if (way_hit) begin
      write_way = way_target_way;
    end else begin
      write_way = free_way;
    end
  end

endmodule
