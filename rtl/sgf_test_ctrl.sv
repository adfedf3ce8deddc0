module sgf_test_ctrl
  import sgf_pkg::*;
(
  input  logic             clk,
  input  logic             hclk,
  input  logic             test_clk0,
  input  logic             test_clk1,
  input  logic             test_clk2,
  input  logic             test_clk3,
  input  logic             test_mode,
  input  logic             rst_n,
  input  logic             hresetn,
  output logic [3:0]       group_clk,
  output logic             hclk_int,
  output logic             core_rst_n,
  output logic [BANKS-1:0] bank_rst_n,
  output logic             fabric_rst_n
);

  logic core_reset_sync;

  // group clocks
  sgf_clock_mux u_clk_mux0 (
    .clk0    (clk),
    .clk1    (test_clk0),
    .select  (test_mode),
    .clk_out (group_clk[0])
  );

  sgf_clock_mux u_clk_mux1 (
    .clk0    (clk),
    .clk1    (test_clk1),
    .select  (test_mode),
    .clk_out (group_clk[1])
  );

  sgf_clock_mux u_clk_mux2 (
    .clk0    (clk),
    .clk1    (test_clk2),
    .select  (test_mode),
    .clk_out (group_clk[2])
  );

  sgf_clock_mux u_clk_mux3 (
    .clk0    (clk),
    .clk1    (test_clk3),
    .select  (test_mode),
    .clk_out (group_clk[3])
  );

  // fabric clock, group 0 in the test modes
  sgf_clock_mux u_hclk_mux (
    .clk0    (hclk),
    .clk1    (group_clk[0]),
    .select  (test_mode),
    .clk_out (hclk_int)
  );

  // reset synchronisers
  sgf_sync u_core_reset_sync (
    .clk   (group_clk[0]),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_reset_sync)
  );

  sgf_sync u_fabric_reset_sync (
    .clk   (hclk_int),
    .rst_n (1'b1),
    .d     (hresetn),
    .q     (fabric_rst_n)
  );

  // Every bank gets its own copy of the core reset, so each copy drives one partition
  // only. Each copy is a separate kept flop because synthesis would merge them.
  (* keep *)
  always_ff @(posedge group_clk[0]) begin
    core_rst_n <= core_reset_sync;
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_reset
    (* keep *)
    always_ff @(posedge group_clk[0]) begin
      bank_rst_n[bank] <= core_reset_sync;
    end
  end

endmodule
