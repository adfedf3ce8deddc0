// The kit's models of these cells use UDPs and delayed nets, which the simulators
// here do not take, so the testbench compiles these instead.

/* verilator lint_off DECLFILENAME */
/* verilator lint_off LATCH */

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable_latched;

  // latch open while CLK is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;
endmodule

// the same gate in the low-threshold flavour, which the threshold-swap stage can choose
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable_latched;

  // latch open while CLK is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;
endmodule

// the same gate in the super-low-threshold flavour, which the threshold-swap stage can choose
module ICGx1_ASAP7_75t_SL (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable_latched;

  // latch open while CLK is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;
endmodule

module DLLx1_ASAP7_75t_R (Q, D, CLK);
  output Q;
  input D;
  input CLK;

  reg state;

  // latch open while CLK is low
  always @(CLK or D) begin
    if (!CLK) begin
      state <= D;
    end
  end

  assign Q = state;
endmodule

/* verilator lint_on LATCH */
/* verilator lint_on DECLFILENAME */
