`timescale 1ns / 1ps

module cell_models_tb;

  reg clock;
  reg data;
  reg scan_enable;
  reg scan_data;
  integer failures;

  // the latch sees the inverted clock through one cell, the flop the clock through eight,
  // so in zero-delay simulation the latch opens several deltas before the flop's edge arrives
  wire latch_clock;
  wire [8:0] flop_clock_tree;
  wire flop_clock;
  wire latch_out;
  wire latch_out_generated;
  wire capture_out;
  wire capture_out_generated;
  wire shift_out;

  INVx1_ASAP7_75t_R u_clock_inverter (.A(clock), .Y(latch_clock));
  assign flop_clock_tree[0] = clock;
  assign flop_clock = flop_clock_tree[8];
  genvar level;
  for (level = 0; level < 8; level = level + 1) begin : g_tree
    BUFx2_ASAP7_75t_R u_buffer (.A(flop_clock_tree[level]), .Y(flop_clock_tree[level + 1]));
  end

  DLLx1_ASAP7_75t_R u_latch (.CLK(latch_clock), .D(data), .Q(latch_out));
  DLLx2_ASAP7_75t_R u_latch_generated (.CLK(latch_clock), .D(data), .Q(latch_out_generated));
  SDFHx1_ASAP7_75t_R u_capture (.CLK(flop_clock), .D(latch_out), .SE(1'b0), .SI(1'b0), .QN(capture_out));
  SDFHx1_ASAP7_75t_R u_capture_generated (.CLK(flop_clock), .D(latch_out_generated), .SE(1'b0), .SI(1'b0),
                                          .QN(capture_out_generated));
  SDFHx1_ASAP7_75t_R u_shift (.CLK(flop_clock), .D(1'bx), .SE(scan_enable), .SI(scan_data), .QN(shift_out));

  // clock gate
  reg gate_enable;
  reg gate_test;
  wire gated_clock;
  ICGx1_ASAP7_75t_R u_gate (.CLK(clock), .ENA(gate_enable), .SE(gate_test), .GCLK(gated_clock));
  integer gated_edges;
  always @(posedge gated_clock) gated_edges = gated_edges + 1;
  // the other threshold flavours, which the final netlists can hold
  wire gated_clock_l;
  wire gated_clock_sl;
  ICGx1_ASAP7_75t_L u_gate_l (.CLK(clock), .ENA(gate_enable), .SE(gate_test), .GCLK(gated_clock_l));
  ICGx1_ASAP7_75t_SL u_gate_sl (.CLK(clock), .ENA(gate_enable), .SE(gate_test), .GCLK(gated_clock_sl));
  integer gated_edges_l;
  integer gated_edges_sl;
  always @(posedge gated_clock_l) gated_edges_l = gated_edges_l + 1;
  always @(posedge gated_clock_sl) gated_edges_sl = gated_edges_sl + 1;

  task check_bit(input actual, input wanted, input [8*48-1:0] what);
    begin
      if (actual !== wanted) begin
        $display("FAIL %0s: %b, expected %b", what, actual, wanted);
        failures = failures + 1;
      end
    end
  endtask

  initial begin
    failures = 0;
    gated_edges = 0;
    gated_edges_l = 0;
    gated_edges_sl = 0;
    clock = 1'b0;
    scan_enable = 1'b1;
    scan_data = 1'b0;
    gate_enable = 1'b0;
    gate_test = 1'b0;

    // the latches are open while the flops' clock is high
    data = 1'b0;
    #5 clock = 1'b1;
    #5 clock = 1'b0;
    #5 clock = 1'b1;
    check_bit(latch_out, 1'b0, "DLLx1 after loading 0");
    check_bit(latch_out_generated, 1'b0, "DLLx2 after loading 0");

    // closed on 0, then 1 at the input; they open on the flop's edge, which must take the old 0
    #5 clock = 1'b0;
    #1 data = 1'b1;
    #4 clock = 1'b1;
    #1;
    check_bit(capture_out, 1'b1, "flop after DLLx1 (old value 0, QN 1)");
    check_bit(capture_out_generated, 1'b1, "flop after DLLx2 (old value 0, QN 1)");
    check_bit(latch_out, 1'b1, "DLLx1 open");

    // scan input with unknown functional data
    scan_data = 1'b1;
    #4 clock = 1'b0;
    #5 clock = 1'b1;
    #1;
    check_bit(shift_out, 1'b0, "SDFH shifts 1 past an unknown D");

    // clock gate: closed, test enable, functional enable
    #4 clock = 1'b0;
    #5 clock = 1'b1;
    #5 clock = 1'b0;
    gate_test = 1'b1;
    #5 clock = 1'b1;
    #5 clock = 1'b0;
    gate_test = 1'b0;
    gate_enable = 1'b1;
    #5 clock = 1'b1;
    #5 clock = 1'b0;
    gate_enable = 1'b0;
    #5 clock = 1'b1;
    #5 clock = 1'b0;
    if (gated_edges !== 2) begin
      $display("FAIL ICGx1 passed %0d edges, expected 2", gated_edges);
      failures = failures + 1;
    end
    if (gated_edges_l !== 2 || gated_edges_sl !== 2) begin
      $display("FAIL ICGx1 L and SL passed %0d and %0d edges, expected 2", gated_edges_l, gated_edges_sl);
      failures = failures + 1;
    end

    $display("GATESIM %s", failures ? "FAIL" : "PASS");
    $finish;
  end

endmodule
