module sgf_age_select
  import sgf_pkg::*;
(
  input  logic [WINDOW+WAYS-1:0]                 hit,
  input  logic [WINDOW+WAYS-1:0][SLOT_W-1:0]     distance,
  input  logic [WINDOW+WAYS-1:0][MASK_W-1:0]     mask,
  output logic [MASK_W-1:0][WINDOW+WAYS-1:0]     select,
  output logic [MASK_W-1:0]                      found
);

  localparam int CANDIDATES = WINDOW + WAYS;

  // Candidate i beats candidate j when nearer. On equal distance the lower index wins, so the
  // window entry of a location wins over its way copy, and one compare serves each pair.
  logic [CANDIDATES-1:0][CANDIDATES-1:0] beats;

  for (genvar i = 0; i < CANDIDATES; i++) begin : g_row
    for (genvar j = 0; j < CANDIDATES; j++) begin : g_column
      if (i < j) begin : g_lower
        assign beats[i][j] = distance[i] <= distance[j];
      end else if (i > j) begin : g_higher
        assign beats[i][j] = ~beats[j][i];
      end else begin : g_self
        assign beats[i][j] = 1'b1;
      end
    end
  end

  // one winner per byte
  for (genvar b = 0; b < MASK_W; b++) begin : g_byte
    logic [CANDIDATES-1:0] eligible;

    for (genvar i = 0; i < CANDIDATES; i++) begin : g_eligible
      assign eligible[i] = hit[i] & mask[i][b];
    end

    for (genvar i = 0; i < CANDIDATES; i++) begin : g_winner
      assign select[b][i] = eligible[i] & (&(~eligible | beats[i]));
    end

    assign found[b] = |eligible;
  end

endmodule
