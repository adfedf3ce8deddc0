module sgf_rsp_xbar
  import sgf_pkg::*;
(
  // bank responses
  input  logic [BANKS-1:0]            bank_rsp_valid,
  input  logic [BANKS*LANE_W-1:0]     bank_rsp_lane,
  input  logic [BANKS*LANE_TAG_W-1:0] bank_rsp_lane_tag,
  input  logic [BANKS*DATA_W-1:0]     bank_rsp_data,
  input  logic [BANKS*MASK_W-1:0]     bank_rsp_mask,
  input  logic [BANKS-1:0]            bank_rsp_replay,

  // one bus per lane
  output logic [LANES-1:0]            lane_rsp_valid,
  output logic [LANES*LANE_TAG_W-1:0] lane_rsp_tag,
  output logic [LANES*DATA_W-1:0]     lane_rsp_data,
  output logic [LANES*MASK_W-1:0]     lane_rsp_mask,
  output logic [LANES-1:0]            lane_rsp_replay
);

  logic [LANES*BANKS-1:0] select;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        select[lane*BANKS + bank] = bank_rsp_valid[bank] & (bank_rsp_lane[bank*LANE_W +: LANE_W] == LANE_W'(lane));
      end
    end
  end

  logic chosen;

  always_comb begin
    chosen = 1'b0;
    lane_rsp_valid = '0;
    lane_rsp_tag = '0;
    lane_rsp_data = '0;
    lane_rsp_mask = '0;
    lane_rsp_replay = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        chosen = select[lane*BANKS + bank];
        lane_rsp_valid[lane] |= chosen;
        lane_rsp_tag[lane*LANE_TAG_W +: LANE_TAG_W] |= {LANE_TAG_W{chosen}} & bank_rsp_lane_tag[bank*LANE_TAG_W +: LANE_TAG_W];
        lane_rsp_data[lane*DATA_W +: DATA_W] |= {DATA_W{chosen}} & bank_rsp_data[bank*DATA_W +: DATA_W];
        lane_rsp_mask[lane*MASK_W +: MASK_W] |= {MASK_W{chosen}} & bank_rsp_mask[bank*MASK_W +: MASK_W];
        lane_rsp_replay[lane] |= chosen & bank_rsp_replay[bank];
      end
    end
  end

  // That no two banks answer one lane in the same cycle is asserted in mesquite_sgf, on the
  // core clock once the core reset has acted.

endmodule
