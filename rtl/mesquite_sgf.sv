module mesquite_sgf
  import sgf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // lanes
  input  logic [LANES-1:0]            lane_req_valid,
  output logic [LANES-1:0]            lane_req_ready,
  input  logic [LANES-1:0]            lane_req_store,
  input  logic [LANES*ADDR_W-1:0]     lane_req_addr,
  input  logic [LANES*MASK_W-1:0]     lane_req_mask,
  input  logic [LANES*DATA_W-1:0]     lane_req_data,
  input  logic [LANES*SSN_W-1:0]      lane_req_age,
  input  logic [LANES*LANE_TAG_W-1:0] lane_req_tag,
  output logic [LANES-1:0]            lane_rsp_valid,
  output logic [LANES*DATA_W-1:0]     lane_rsp_data,
  output logic [LANES*MASK_W-1:0]     lane_rsp_mask,
  output logic [LANES-1:0]            lane_rsp_replay,
  output logic [LANES*LANE_TAG_W-1:0] lane_rsp_tag,

  // commit and squash
  input  logic                        commit_valid,
  input  logic [SSN_W-1:0]            commit_ssn,
  input  logic                        squash_valid,
  input  logic [SSN_W-1:0]            squash_ssn,

  // fabric
  input  logic                        hclk,
  input  logic                        hresetn,
  input  logic                        ahb_sel,
  input  logic [AHB_ADDR_W-1:0]       ahb_addr,
  input  logic [1:0]                  ahb_trans,
  input  logic                        ahb_write,
  input  logic [2:0]                  ahb_size,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                  ahb_burst,
  input  logic [3:0]                  ahb_prot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                 ahb_wdata,
  input  logic                        ahb_ready,
  output logic                        ahb_readyout,
  output logic [31:0]                 ahb_rdata,
  output logic                        ahb_resp,

  // test
  input  logic                        test_clk0,
  input  logic                        test_clk1,
  input  logic                        test_clk2,
  input  logic                        test_clk3,
  input  logic                        test_mode,
  input  logic                        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]      scan_out
);

  // clocks and resets
  logic [3:0]       group_clk;
  logic             hclk_int;
  logic             core_rst_n;
  logic [BANKS-1:0] bank_rst_n;
  logic             fabric_rst_n;

  sgf_test_ctrl u_test_ctrl (
    .clk          (clk),
    .hclk         (hclk),
    .test_clk0    (test_clk0),
    .test_clk1    (test_clk1),
    .test_clk2    (test_clk2),
    .test_clk3    (test_clk3),
    .test_mode    (test_mode),
    .rst_n        (rst_n),
    .hresetn      (hresetn),
    .group_clk    (group_clk),
    .hclk_int     (hclk_int),
    .core_rst_n   (core_rst_n),
    .bank_rst_n   (bank_rst_n),
    .fabric_rst_n (fabric_rst_n)
  );

  // Chains are stitched after placement, so the scan ports stay open here.
  assign scan_out = '0;

  // lane queues
  logic [LANES-1:0]               head_valid;
  logic [LANES-1:0]               head_store;
  logic [LANES*WAIT_W-1:0]        head_wait;
  logic [LANES*BANKS-1:0]         head_bank;
  logic [LANES*SET_W-1:0]         head_set;
  logic [LANES*KEY_W-1:0]         head_key;
  logic [LANES*MASK_W-1:0]        head_mask;
  logic [LANES*DATA_W-1:0]        head_data;
  logic [LANES*SSN_W-1:0]         head_age;
  logic [LANES*LANE_TAG_W-1:0]    head_tag;
  logic [LANES-1:0]               head_pop;
  logic [LANES-1:0]               tail_valid;
  logic [LANES-1:0]               tail_store;
  logic [LANES*WAIT_W-1:0]        tail_wait;
  logic [LANES*BANKS-1:0]         tail_bank;
  logic [LANES*SLOT_W-1:0]        tail_slot;
  logic [LANES-1:0]               tail_drop;
  logic [LANES-1:0]               insert_valid;
  logic [LANES*SLOT_W-1:0]        insert_slot;
  logic [LANES-1:0]               lanes_idle;
  logic [LANES-1:0]               bus_rsp_valid;
  logic [LANES*LANE_TAG_W-1:0]    bus_rsp_tag;
  logic [LANES*DATA_W-1:0]        bus_rsp_data;
  logic [LANES*MASK_W-1:0]        bus_rsp_mask;
  logic [LANES-1:0]               bus_rsp_replay;
  logic                           mbist_hold;

  sgf_lane_port u_lane_port0 (
    .clk           (group_clk[0]),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .hold          (mbist_hold),
    .req_valid     (lane_req_valid[0]),
    .req_ready     (lane_req_ready[0]),
    .req_store     (lane_req_store[0]),
    .req_addr      (lane_req_addr[0*ADDR_W +: ADDR_W]),
    .req_mask      (lane_req_mask[0*MASK_W +: MASK_W]),
    .req_data      (lane_req_data[0*DATA_W +: DATA_W]),
    .req_age       (lane_req_age[0*SSN_W +: SSN_W]),
    .req_tag       (lane_req_tag[0*LANE_TAG_W +: LANE_TAG_W]),
    .head_valid    (head_valid[0]),
    .head_store    (head_store[0]),
    .head_wait     (head_wait[0*WAIT_W +: WAIT_W]),
    .head_bank     (head_bank[0*BANKS +: BANKS]),
    .head_set      (head_set[0*SET_W +: SET_W]),
    .head_key      (head_key[0*KEY_W +: KEY_W]),
    .head_mask     (head_mask[0*MASK_W +: MASK_W]),
    .head_data     (head_data[0*DATA_W +: DATA_W]),
    .head_age      (head_age[0*SSN_W +: SSN_W]),
    .head_tag      (head_tag[0*LANE_TAG_W +: LANE_TAG_W]),
    .head_pop      (head_pop[0]),
    .tail_valid    (tail_valid[0]),
    .tail_store    (tail_store[0]),
    .tail_wait     (tail_wait[0*WAIT_W +: WAIT_W]),
    .tail_bank     (tail_bank[0*BANKS +: BANKS]),
    .tail_slot     (tail_slot[0*SLOT_W +: SLOT_W]),
    .tail_drop     (tail_drop[0]),
    .insert_valid  (insert_valid[0]),
    .insert_slot   (insert_slot[0*SLOT_W +: SLOT_W]),
    .idle          (lanes_idle[0]),
    .rsp_valid_in  (bus_rsp_valid[0]),
    .rsp_data_in   (bus_rsp_data[0*DATA_W +: DATA_W]),
    .rsp_mask_in   (bus_rsp_mask[0*MASK_W +: MASK_W]),
    .rsp_replay_in (bus_rsp_replay[0]),
    .rsp_tag_in    (bus_rsp_tag[0*LANE_TAG_W +: LANE_TAG_W]),
    .rsp_valid     (lane_rsp_valid[0]),
    .rsp_data      (lane_rsp_data[0*DATA_W +: DATA_W]),
    .rsp_mask      (lane_rsp_mask[0*MASK_W +: MASK_W]),
    .rsp_replay    (lane_rsp_replay[0]),
    .rsp_tag       (lane_rsp_tag[0*LANE_TAG_W +: LANE_TAG_W])
  );

  sgf_lane_port u_lane_port1 (
    .clk           (group_clk[0]),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .hold          (mbist_hold),
    .req_valid     (lane_req_valid[1]),
    .req_ready     (lane_req_ready[1]),
    .req_store     (lane_req_store[1]),
    .req_addr      (lane_req_addr[1*ADDR_W +: ADDR_W]),
    .req_mask      (lane_req_mask[1*MASK_W +: MASK_W]),
    .req_data      (lane_req_data[1*DATA_W +: DATA_W]),
    .req_age       (lane_req_age[1*SSN_W +: SSN_W]),
    .req_tag       (lane_req_tag[1*LANE_TAG_W +: LANE_TAG_W]),
    .head_valid    (head_valid[1]),
    .head_store    (head_store[1]),
    .head_wait     (head_wait[1*WAIT_W +: WAIT_W]),
    .head_bank     (head_bank[1*BANKS +: BANKS]),
    .head_set      (head_set[1*SET_W +: SET_W]),
    .head_key      (head_key[1*KEY_W +: KEY_W]),
    .head_mask     (head_mask[1*MASK_W +: MASK_W]),
    .head_data     (head_data[1*DATA_W +: DATA_W]),
    .head_age      (head_age[1*SSN_W +: SSN_W]),
    .head_tag      (head_tag[1*LANE_TAG_W +: LANE_TAG_W]),
    .head_pop      (head_pop[1]),
    .tail_valid    (tail_valid[1]),
    .tail_store    (tail_store[1]),
    .tail_wait     (tail_wait[1*WAIT_W +: WAIT_W]),
    .tail_bank     (tail_bank[1*BANKS +: BANKS]),
    .tail_slot     (tail_slot[1*SLOT_W +: SLOT_W]),
    .tail_drop     (tail_drop[1]),
    .insert_valid  (insert_valid[1]),
    .insert_slot   (insert_slot[1*SLOT_W +: SLOT_W]),
    .idle          (lanes_idle[1]),
    .rsp_valid_in  (bus_rsp_valid[1]),
    .rsp_data_in   (bus_rsp_data[1*DATA_W +: DATA_W]),
    .rsp_mask_in   (bus_rsp_mask[1*MASK_W +: MASK_W]),
    .rsp_replay_in (bus_rsp_replay[1]),
    .rsp_tag_in    (bus_rsp_tag[1*LANE_TAG_W +: LANE_TAG_W]),
    .rsp_valid     (lane_rsp_valid[1]),
    .rsp_data      (lane_rsp_data[1*DATA_W +: DATA_W]),
    .rsp_mask      (lane_rsp_mask[1*MASK_W +: MASK_W]),
    .rsp_replay    (lane_rsp_replay[1]),
    .rsp_tag       (lane_rsp_tag[1*LANE_TAG_W +: LANE_TAG_W])
  );

  sgf_lane_port u_lane_port2 (
    .clk           (group_clk[0]),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .hold          (mbist_hold),
    .req_valid     (lane_req_valid[2]),
    .req_ready     (lane_req_ready[2]),
    .req_store     (lane_req_store[2]),
    .req_addr      (lane_req_addr[2*ADDR_W +: ADDR_W]),
    .req_mask      (lane_req_mask[2*MASK_W +: MASK_W]),
    .req_data      (lane_req_data[2*DATA_W +: DATA_W]),
    .req_age       (lane_req_age[2*SSN_W +: SSN_W]),
    .req_tag       (lane_req_tag[2*LANE_TAG_W +: LANE_TAG_W]),
    .head_valid    (head_valid[2]),
    .head_store    (head_store[2]),
    .head_wait     (head_wait[2*WAIT_W +: WAIT_W]),
    .head_bank     (head_bank[2*BANKS +: BANKS]),
    .head_set      (head_set[2*SET_W +: SET_W]),
    .head_key      (head_key[2*KEY_W +: KEY_W]),
    .head_mask     (head_mask[2*MASK_W +: MASK_W]),
    .head_data     (head_data[2*DATA_W +: DATA_W]),
    .head_age      (head_age[2*SSN_W +: SSN_W]),
    .head_tag      (head_tag[2*LANE_TAG_W +: LANE_TAG_W]),
    .head_pop      (head_pop[2]),
    .tail_valid    (tail_valid[2]),
    .tail_store    (tail_store[2]),
    .tail_wait     (tail_wait[2*WAIT_W +: WAIT_W]),
    .tail_bank     (tail_bank[2*BANKS +: BANKS]),
    .tail_slot     (tail_slot[2*SLOT_W +: SLOT_W]),
    .tail_drop     (tail_drop[2]),
    .insert_valid  (insert_valid[2]),
    .insert_slot   (insert_slot[2*SLOT_W +: SLOT_W]),
    .idle          (lanes_idle[2]),
    .rsp_valid_in  (bus_rsp_valid[2]),
    .rsp_data_in   (bus_rsp_data[2*DATA_W +: DATA_W]),
    .rsp_mask_in   (bus_rsp_mask[2*MASK_W +: MASK_W]),
    .rsp_replay_in (bus_rsp_replay[2]),
    .rsp_tag_in    (bus_rsp_tag[2*LANE_TAG_W +: LANE_TAG_W]),
    .rsp_valid     (lane_rsp_valid[2]),
    .rsp_data      (lane_rsp_data[2*DATA_W +: DATA_W]),
    .rsp_mask      (lane_rsp_mask[2*MASK_W +: MASK_W]),
    .rsp_replay    (lane_rsp_replay[2]),
    .rsp_tag       (lane_rsp_tag[2*LANE_TAG_W +: LANE_TAG_W])
  );

  sgf_lane_port u_lane_port3 (
    .clk           (group_clk[0]),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .hold          (mbist_hold),
    .req_valid     (lane_req_valid[3]),
    .req_ready     (lane_req_ready[3]),
    .req_store     (lane_req_store[3]),
    .req_addr      (lane_req_addr[3*ADDR_W +: ADDR_W]),
    .req_mask      (lane_req_mask[3*MASK_W +: MASK_W]),
    .req_data      (lane_req_data[3*DATA_W +: DATA_W]),
    .req_age       (lane_req_age[3*SSN_W +: SSN_W]),
    .req_tag       (lane_req_tag[3*LANE_TAG_W +: LANE_TAG_W]),
    .head_valid    (head_valid[3]),
    .head_store    (head_store[3]),
    .head_wait     (head_wait[3*WAIT_W +: WAIT_W]),
    .head_bank     (head_bank[3*BANKS +: BANKS]),
    .head_set      (head_set[3*SET_W +: SET_W]),
    .head_key      (head_key[3*KEY_W +: KEY_W]),
    .head_mask     (head_mask[3*MASK_W +: MASK_W]),
    .head_data     (head_data[3*DATA_W +: DATA_W]),
    .head_age      (head_age[3*SSN_W +: SSN_W]),
    .head_tag      (head_tag[3*LANE_TAG_W +: LANE_TAG_W]),
    .head_pop      (head_pop[3]),
    .tail_valid    (tail_valid[3]),
    .tail_store    (tail_store[3]),
    .tail_wait     (tail_wait[3*WAIT_W +: WAIT_W]),
    .tail_bank     (tail_bank[3*BANKS +: BANKS]),
    .tail_slot     (tail_slot[3*SLOT_W +: SLOT_W]),
    .tail_drop     (tail_drop[3]),
    .insert_valid  (insert_valid[3]),
    .insert_slot   (insert_slot[3*SLOT_W +: SLOT_W]),
    .idle          (lanes_idle[3]),
    .rsp_valid_in  (bus_rsp_valid[3]),
    .rsp_data_in   (bus_rsp_data[3*DATA_W +: DATA_W]),
    .rsp_mask_in   (bus_rsp_mask[3*MASK_W +: MASK_W]),
    .rsp_replay_in (bus_rsp_replay[3]),
    .rsp_tag_in    (bus_rsp_tag[3*LANE_TAG_W +: LANE_TAG_W]),
    .rsp_valid     (lane_rsp_valid[3]),
    .rsp_data      (lane_rsp_data[3*DATA_W +: DATA_W]),
    .rsp_mask      (lane_rsp_mask[3*MASK_W +: MASK_W]),
    .rsp_replay    (lane_rsp_replay[3]),
    .rsp_tag       (lane_rsp_tag[3*LANE_TAG_W +: LANE_TAG_W])
  );

  // live set
  logic [SLOTS-1:0]  live_vec;
  logic [SSN_W-1:0]  live_head;
  logic              free_valid;
  logic [SLOT_W-1:0] free_first;
  logic [SLOT_W-1:0] free_last;

  sgf_live_set u_live_set (
    .clk          (group_clk[0]),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .commit_valid (commit_valid),
    .commit_ssn   (commit_ssn),
    .squash_valid (squash_valid),
    .squash_ssn   (squash_ssn),
    .insert_valid (insert_valid),
    .insert_slot  (insert_slot),
    .live_vec     (live_vec),
    .live_head    (live_head),
    .free_valid   (free_valid),
    .free_first   (free_first),
    .free_last    (free_last)
  );

  // request crossbar
  logic [BANKS-1:0]            bank_req_valid;
  logic [BANKS-1:0]            bank_req_store;
  logic [BANKS-1:0]            bank_req_waited;
  logic [BANKS*SET_W-1:0]      bank_req_set;
  logic [BANKS*KEY_W-1:0]      bank_req_key;
  logic [BANKS*MASK_W-1:0]     bank_req_mask;
  logic [BANKS*DATA_W-1:0]     bank_req_data;
  logic [BANKS*SSN_W-1:0]      bank_req_age;
  logic [BANKS*LANE_W-1:0]     bank_req_lane;
  logic [BANKS*LANE_TAG_W-1:0] bank_req_lane_tag;

  sgf_req_xbar u_req_xbar (
    .clk               (group_clk[0]),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .free_valid        (free_valid),
    .free_first        (free_first),
    .free_last         (free_last),
    .head_valid        (head_valid),
    .head_store        (head_store),
    .head_wait         (head_wait),
    .head_bank         (head_bank),
    .head_set          (head_set),
    .head_key          (head_key),
    .head_mask         (head_mask),
    .head_data         (head_data),
    .head_age          (head_age),
    .head_tag          (head_tag),
    .head_pop          (head_pop),
    .tail_valid        (tail_valid),
    .tail_store        (tail_store),
    .tail_wait         (tail_wait),
    .tail_bank         (tail_bank),
    .tail_slot         (tail_slot),
    .tail_drop         (tail_drop),
    .bank_req_valid    (bank_req_valid),
    .bank_req_store    (bank_req_store),
    .bank_req_waited   (bank_req_waited),
    .bank_req_set      (bank_req_set),
    .bank_req_key      (bank_req_key),
    .bank_req_mask     (bank_req_mask),
    .bank_req_data     (bank_req_data),
    .bank_req_age      (bank_req_age),
    .bank_req_lane     (bank_req_lane),
    .bank_req_lane_tag (bank_req_lane_tag)
  );

  // banks
  logic [BANKS-1:0]            bank_rsp_valid;
  logic [BANKS*LANE_W-1:0]     bank_rsp_lane;
  logic [BANKS*LANE_TAG_W-1:0] bank_rsp_lane_tag;
  logic [BANKS*DATA_W-1:0]     bank_rsp_data;
  logic [BANKS*MASK_W-1:0]     bank_rsp_mask;
  logic [BANKS-1:0]            bank_rsp_replay;
  logic                        mbist_start;
  logic [BANKS-1:0]            mbist_done;
  logic [BANKS-1:0]            mbist_fail;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BANKS*BANK_CHAINS-1:0] bank_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  sgf_bank u_bank0 (
    .clk          (group_clk[0]),
    .rst_n        (bank_rst_n[0]),
    .req_valid    (bank_req_valid[0]),
    .req_store    (bank_req_store[0]),
    .req_waited   (bank_req_waited[0]),
    .req_set      (bank_req_set[0*SET_W +: SET_W]),
    .req_key      (bank_req_key[0*KEY_W +: KEY_W]),
    .req_mask     (bank_req_mask[0*MASK_W +: MASK_W]),
    .req_data     (bank_req_data[0*DATA_W +: DATA_W]),
    .req_age      (bank_req_age[0*SSN_W +: SSN_W]),
    .req_lane     (bank_req_lane[0*LANE_W +: LANE_W]),
    .req_lane_tag (bank_req_lane_tag[0*LANE_TAG_W +: LANE_TAG_W]),
    .live_vec     (live_vec),
    .live_head    (live_head),
    .free_valid   (free_valid),
    .free_first   (free_first),
    .free_last    (free_last),
    .rsp_valid    (bank_rsp_valid[0]),
    .rsp_lane     (bank_rsp_lane[0*LANE_W +: LANE_W]),
    .rsp_lane_tag (bank_rsp_lane_tag[0*LANE_TAG_W +: LANE_TAG_W]),
    .rsp_data     (bank_rsp_data[0*DATA_W +: DATA_W]),
    .rsp_mask     (bank_rsp_mask[0*MASK_W +: MASK_W]),
    .rsp_replay   (bank_rsp_replay[0]),
    .mbist_start  (mbist_start),
    .mbist_done   (mbist_done[0]),
    .mbist_fail   (mbist_fail[0]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      ({BANK_CHAINS{1'b0}}),
    .scan_out     (bank_scan_out[0*BANK_CHAINS +: BANK_CHAINS])
  );

  sgf_bank u_bank1 (
    .clk          (group_clk[1]),
    .rst_n        (bank_rst_n[1]),
    .req_valid    (bank_req_valid[1]),
    .req_store    (bank_req_store[1]),
    .req_waited   (bank_req_waited[1]),
    .req_set      (bank_req_set[1*SET_W +: SET_W]),
    .req_key      (bank_req_key[1*KEY_W +: KEY_W]),
    .req_mask     (bank_req_mask[1*MASK_W +: MASK_W]),
    .req_data     (bank_req_data[1*DATA_W +: DATA_W]),
    .req_age      (bank_req_age[1*SSN_W +: SSN_W]),
    .req_lane     (bank_req_lane[1*LANE_W +: LANE_W]),
    .req_lane_tag (bank_req_lane_tag[1*LANE_TAG_W +: LANE_TAG_W]),
    .live_vec     (live_vec),
    .live_head    (live_head),
    .free_valid   (free_valid),
    .free_first   (free_first),
    .free_last    (free_last),
    .rsp_valid    (bank_rsp_valid[1]),
    .rsp_lane     (bank_rsp_lane[1*LANE_W +: LANE_W]),
    .rsp_lane_tag (bank_rsp_lane_tag[1*LANE_TAG_W +: LANE_TAG_W]),
    .rsp_data     (bank_rsp_data[1*DATA_W +: DATA_W]),
    .rsp_mask     (bank_rsp_mask[1*MASK_W +: MASK_W]),
    .rsp_replay   (bank_rsp_replay[1]),
    .mbist_start  (mbist_start),
    .mbist_done   (mbist_done[1]),
    .mbist_fail   (mbist_fail[1]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      ({BANK_CHAINS{1'b0}}),
    .scan_out     (bank_scan_out[1*BANK_CHAINS +: BANK_CHAINS])
  );

  sgf_bank u_bank2 (
    .clk          (group_clk[2]),
    .rst_n        (bank_rst_n[2]),
    .req_valid    (bank_req_valid[2]),
    .req_store    (bank_req_store[2]),
    .req_waited   (bank_req_waited[2]),
    .req_set      (bank_req_set[2*SET_W +: SET_W]),
    .req_key      (bank_req_key[2*KEY_W +: KEY_W]),
    .req_mask     (bank_req_mask[2*MASK_W +: MASK_W]),
    .req_data     (bank_req_data[2*DATA_W +: DATA_W]),
    .req_age      (bank_req_age[2*SSN_W +: SSN_W]),
    .req_lane     (bank_req_lane[2*LANE_W +: LANE_W]),
    .req_lane_tag (bank_req_lane_tag[2*LANE_TAG_W +: LANE_TAG_W]),
    .live_vec     (live_vec),
    .live_head    (live_head),
    .free_valid   (free_valid),
    .free_first   (free_first),
    .free_last    (free_last),
    .rsp_valid    (bank_rsp_valid[2]),
    .rsp_lane     (bank_rsp_lane[2*LANE_W +: LANE_W]),
    .rsp_lane_tag (bank_rsp_lane_tag[2*LANE_TAG_W +: LANE_TAG_W]),
    .rsp_data     (bank_rsp_data[2*DATA_W +: DATA_W]),
    .rsp_mask     (bank_rsp_mask[2*MASK_W +: MASK_W]),
    .rsp_replay   (bank_rsp_replay[2]),
    .mbist_start  (mbist_start),
    .mbist_done   (mbist_done[2]),
    .mbist_fail   (mbist_fail[2]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      ({BANK_CHAINS{1'b0}}),
    .scan_out     (bank_scan_out[2*BANK_CHAINS +: BANK_CHAINS])
  );

  sgf_bank u_bank3 (
    .clk          (group_clk[3]),
    .rst_n        (bank_rst_n[3]),
    .req_valid    (bank_req_valid[3]),
    .req_store    (bank_req_store[3]),
    .req_waited   (bank_req_waited[3]),
    .req_set      (bank_req_set[3*SET_W +: SET_W]),
    .req_key      (bank_req_key[3*KEY_W +: KEY_W]),
    .req_mask     (bank_req_mask[3*MASK_W +: MASK_W]),
    .req_data     (bank_req_data[3*DATA_W +: DATA_W]),
    .req_age      (bank_req_age[3*SSN_W +: SSN_W]),
    .req_lane     (bank_req_lane[3*LANE_W +: LANE_W]),
    .req_lane_tag (bank_req_lane_tag[3*LANE_TAG_W +: LANE_TAG_W]),
    .live_vec     (live_vec),
    .live_head    (live_head),
    .free_valid   (free_valid),
    .free_first   (free_first),
    .free_last    (free_last),
    .rsp_valid    (bank_rsp_valid[3]),
    .rsp_lane     (bank_rsp_lane[3*LANE_W +: LANE_W]),
    .rsp_lane_tag (bank_rsp_lane_tag[3*LANE_TAG_W +: LANE_TAG_W]),
    .rsp_data     (bank_rsp_data[3*DATA_W +: DATA_W]),
    .rsp_mask     (bank_rsp_mask[3*MASK_W +: MASK_W]),
    .rsp_replay   (bank_rsp_replay[3]),
    .mbist_start  (mbist_start),
    .mbist_done   (mbist_done[3]),
    .mbist_fail   (mbist_fail[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      ({BANK_CHAINS{1'b0}}),
    .scan_out     (bank_scan_out[3*BANK_CHAINS +: BANK_CHAINS])
  );

  sgf_bank u_bank4 (
    .clk          (group_clk[0]),
    .rst_n        (bank_rst_n[4]),
    .req_valid    (bank_req_valid[4]),
    .req_store    (bank_req_store[4]),
    .req_waited   (bank_req_waited[4]),
    .req_set      (bank_req_set[4*SET_W +: SET_W]),
    .req_key      (bank_req_key[4*KEY_W +: KEY_W]),
    .req_mask     (bank_req_mask[4*MASK_W +: MASK_W]),
    .req_data     (bank_req_data[4*DATA_W +: DATA_W]),
    .req_age      (bank_req_age[4*SSN_W +: SSN_W]),
    .req_lane     (bank_req_lane[4*LANE_W +: LANE_W]),
    .req_lane_tag (bank_req_lane_tag[4*LANE_TAG_W +: LANE_TAG_W]),
    .live_vec     (live_vec),
    .live_head    (live_head),
    .free_valid   (free_valid),
    .free_first   (free_first),
    .free_last    (free_last),
    .rsp_valid    (bank_rsp_valid[4]),
    .rsp_lane     (bank_rsp_lane[4*LANE_W +: LANE_W]),
    .rsp_lane_tag (bank_rsp_lane_tag[4*LANE_TAG_W +: LANE_TAG_W]),
    .rsp_data     (bank_rsp_data[4*DATA_W +: DATA_W]),
    .rsp_mask     (bank_rsp_mask[4*MASK_W +: MASK_W]),
    .rsp_replay   (bank_rsp_replay[4]),
    .mbist_start  (mbist_start),
    .mbist_done   (mbist_done[4]),
    .mbist_fail   (mbist_fail[4]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      ({BANK_CHAINS{1'b0}}),
    .scan_out     (bank_scan_out[4*BANK_CHAINS +: BANK_CHAINS])
  );

  sgf_bank u_bank5 (
    .clk          (group_clk[1]),
    .rst_n        (bank_rst_n[5]),
    .req_valid    (bank_req_valid[5]),
    .req_store    (bank_req_store[5]),
    .req_waited   (bank_req_waited[5]),
    .req_set      (bank_req_set[5*SET_W +: SET_W]),
    .req_key      (bank_req_key[5*KEY_W +: KEY_W]),
    .req_mask     (bank_req_mask[5*MASK_W +: MASK_W]),
    .req_data     (bank_req_data[5*DATA_W +: DATA_W]),
    .req_age      (bank_req_age[5*SSN_W +: SSN_W]),
    .req_lane     (bank_req_lane[5*LANE_W +: LANE_W]),
    .req_lane_tag (bank_req_lane_tag[5*LANE_TAG_W +: LANE_TAG_W]),
    .live_vec     (live_vec),
    .live_head    (live_head),
    .free_valid   (free_valid),
    .free_first   (free_first),
    .free_last    (free_last),
    .rsp_valid    (bank_rsp_valid[5]),
    .rsp_lane     (bank_rsp_lane[5*LANE_W +: LANE_W]),
    .rsp_lane_tag (bank_rsp_lane_tag[5*LANE_TAG_W +: LANE_TAG_W]),
    .rsp_data     (bank_rsp_data[5*DATA_W +: DATA_W]),
    .rsp_mask     (bank_rsp_mask[5*MASK_W +: MASK_W]),
    .rsp_replay   (bank_rsp_replay[5]),
    .mbist_start  (mbist_start),
    .mbist_done   (mbist_done[5]),
    .mbist_fail   (mbist_fail[5]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      ({BANK_CHAINS{1'b0}}),
    .scan_out     (bank_scan_out[5*BANK_CHAINS +: BANK_CHAINS])
  );

  sgf_bank u_bank6 (
    .clk          (group_clk[2]),
    .rst_n        (bank_rst_n[6]),
    .req_valid    (bank_req_valid[6]),
    .req_store    (bank_req_store[6]),
    .req_waited   (bank_req_waited[6]),
    .req_set      (bank_req_set[6*SET_W +: SET_W]),
    .req_key      (bank_req_key[6*KEY_W +: KEY_W]),
    .req_mask     (bank_req_mask[6*MASK_W +: MASK_W]),
    .req_data     (bank_req_data[6*DATA_W +: DATA_W]),
    .req_age      (bank_req_age[6*SSN_W +: SSN_W]),
    .req_lane     (bank_req_lane[6*LANE_W +: LANE_W]),
    .req_lane_tag (bank_req_lane_tag[6*LANE_TAG_W +: LANE_TAG_W]),
    .live_vec     (live_vec),
    .live_head    (live_head),
    .free_valid   (free_valid),
    .free_first   (free_first),
    .free_last    (free_last),
    .rsp_valid    (bank_rsp_valid[6]),
    .rsp_lane     (bank_rsp_lane[6*LANE_W +: LANE_W]),
    .rsp_lane_tag (bank_rsp_lane_tag[6*LANE_TAG_W +: LANE_TAG_W]),
    .rsp_data     (bank_rsp_data[6*DATA_W +: DATA_W]),
    .rsp_mask     (bank_rsp_mask[6*MASK_W +: MASK_W]),
    .rsp_replay   (bank_rsp_replay[6]),
    .mbist_start  (mbist_start),
    .mbist_done   (mbist_done[6]),
    .mbist_fail   (mbist_fail[6]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      ({BANK_CHAINS{1'b0}}),
    .scan_out     (bank_scan_out[6*BANK_CHAINS +: BANK_CHAINS])
  );

  sgf_bank u_bank7 (
    .clk          (group_clk[3]),
    .rst_n        (bank_rst_n[7]),
    .req_valid    (bank_req_valid[7]),
    .req_store    (bank_req_store[7]),
    .req_waited   (bank_req_waited[7]),
    .req_set      (bank_req_set[7*SET_W +: SET_W]),
    .req_key      (bank_req_key[7*KEY_W +: KEY_W]),
    .req_mask     (bank_req_mask[7*MASK_W +: MASK_W]),
    .req_data     (bank_req_data[7*DATA_W +: DATA_W]),
    .req_age      (bank_req_age[7*SSN_W +: SSN_W]),
    .req_lane     (bank_req_lane[7*LANE_W +: LANE_W]),
    .req_lane_tag (bank_req_lane_tag[7*LANE_TAG_W +: LANE_TAG_W]),
    .live_vec     (live_vec),
    .live_head    (live_head),
    .free_valid   (free_valid),
    .free_first   (free_first),
    .free_last    (free_last),
    .rsp_valid    (bank_rsp_valid[7]),
    .rsp_lane     (bank_rsp_lane[7*LANE_W +: LANE_W]),
    .rsp_lane_tag (bank_rsp_lane_tag[7*LANE_TAG_W +: LANE_TAG_W]),
    .rsp_data     (bank_rsp_data[7*DATA_W +: DATA_W]),
    .rsp_mask     (bank_rsp_mask[7*MASK_W +: MASK_W]),
    .rsp_replay   (bank_rsp_replay[7]),
    .mbist_start  (mbist_start),
    .mbist_done   (mbist_done[7]),
    .mbist_fail   (mbist_fail[7]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      ({BANK_CHAINS{1'b0}}),
    .scan_out     (bank_scan_out[7*BANK_CHAINS +: BANK_CHAINS])
  );

  // response crossbar
  sgf_rsp_xbar u_rsp_xbar (
    .bank_rsp_valid    (bank_rsp_valid),
    .bank_rsp_lane     (bank_rsp_lane),
    .bank_rsp_lane_tag (bank_rsp_lane_tag),
    .bank_rsp_data     (bank_rsp_data),
    .bank_rsp_mask     (bank_rsp_mask),
    .bank_rsp_replay   (bank_rsp_replay),
    .lane_rsp_valid    (bus_rsp_valid),
    .lane_rsp_tag      (bus_rsp_tag),
    .lane_rsp_data     (bus_rsp_data),
    .lane_rsp_mask     (bus_rsp_mask),
    .lane_rsp_replay   (bus_rsp_replay)
  );

  // No two banks answer one lane in the same cycle. Checked at the core clock in func once the
  // core reset has acted with test_mode 0: from a random start the bank responses hold any
  // value before it, and so does the reset synchroniser's output, so the check waits until that
  // has been low once; the test modes clock arbitrary data through the logic, so test_mode
  // clears the flag until the first core reset after it. The flag and the check are for
  // simulation only; no output depends on them.
  bit core_reset_seen;
  initial core_reset_seen = 1'b0;
  always @(posedge group_clk[0] or posedge test_mode) begin
    if (test_mode) begin
      core_reset_seen <= 1'b0;
    end else if (!core_rst_n) begin
      core_reset_seen <= 1'b1;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rsp_check
    logic [BANKS-1:0] answering;
    always_comb begin
      for (int bank = 0; bank < BANKS; bank++) begin
        answering[bank] = bank_rsp_valid[bank] && (bank_rsp_lane[bank*LANE_W +: LANE_W] == LANE_W'(lane));
      end
    end
    no_collision: assert property (@(posedge group_clk[0]) disable iff (!core_rst_n || !core_reset_seen || test_mode)
      $onehot0(answering));
  end

  // mbist
  logic             mbist_request;
  logic             core_busy;
  logic             core_done;
  logic             core_fail;
  logic [BANKS-1:0] core_fail_per_bank;

  sgf_mbist_ctrl u_mbist_ctrl (
    .clk           (group_clk[0]),
    .rst_n         (core_rst_n),
    .request       (mbist_request),
    .lanes_idle    (lanes_idle),
    .bank_done     (mbist_done),
    .bank_fail     (mbist_fail),
    .hold          (mbist_hold),
    .mbist_start   (mbist_start),
    .busy          (core_busy),
    .done          (core_done),
    .fail          (core_fail),
    .fail_per_bank (core_fail_per_bank)
  );

  // registers
  sgf_regs u_regs (
    .hclk               (hclk_int),
    .hrst_n             (fabric_rst_n),
    .ahb_sel            (ahb_sel),
    .ahb_addr           (ahb_addr),
    .ahb_trans          (ahb_trans),
    .ahb_write          (ahb_write),
    .ahb_size           (ahb_size),
    .ahb_wdata          (ahb_wdata),
    .ahb_ready          (ahb_ready),
    .ahb_readyout       (ahb_readyout),
    .ahb_rdata          (ahb_rdata),
    .ahb_resp           (ahb_resp),
    .mbist_request      (mbist_request),
    .core_busy          (core_busy),
    .core_done          (core_done),
    .core_fail          (core_fail),
    .core_fail_per_bank (core_fail_per_bank)
  );

endmodule
