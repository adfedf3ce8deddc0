module sgf_regs
  import sgf_pkg::*;
(
  input  logic                  hclk,
  input  logic                  hrst_n,

  // AHB-Lite slave
  input  logic                  ahb_sel,
  input  logic [AHB_ADDR_W-1:0] ahb_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]            ahb_trans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  ahb_write,
  input  logic [2:0]            ahb_size,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           ahb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  ahb_ready,
  output logic                  ahb_readyout,
  output logic [31:0]           ahb_rdata,
  output logic                  ahb_resp,

  // mbist control, core status not yet synchronised
  output logic                  mbist_request,
  input  logic                  core_busy,
  input  logic                  core_done,
  input  logic                  core_fail,
  input  logic [BANKS-1:0]      core_fail_per_bank
);

  localparam logic [2:0] SIZE_WORD = 3'b010;
  localparam logic [31:0] CONFIG_VALUE = {8'(WINDOW), 8'(LANES), 8'(BANKS), 8'(WAYS)};

  // core status synchronisers
  // They carry the core's levels and the fabric reset leaves them running, so STATUS is
  // valid in the first transfer after that reset.
  logic             status_busy;
  logic             status_done;
  logic             status_fail;
  logic [BANKS-1:0] status_fail_per_bank;

  sgf_sync u_busy_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_busy),
    .q     (status_busy)
  );

  sgf_sync u_done_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_done),
    .q     (status_done)
  );

  sgf_sync u_fail_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_fail),
    .q     (status_fail)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_fail
    sgf_sync u_bank_fail_sync (
      .clk   (hclk),
      .rst_n (1'b1),
      .d     (core_fail_per_bank[bank]),
      .q     (status_fail_per_bank[bank])
    );
  end

  // address phase decode
  logic active;
  logic bus_word;
  logic bus_config;
  logic bus_control;
  logic bus_status;

  assign active = ahb_sel & ahb_ready & ahb_trans[1];
  assign bus_word = ahb_size == SIZE_WORD;
  assign bus_config = ahb_addr == REG_CONFIG;
  assign bus_control = ahb_addr == REG_CONTROL;
  assign bus_status = ahb_addr == REG_STATUS;

  // Masters drive IDLE in reset, but one can start as soon as hresetn rises, while the
  // synchronised reset is still low. Such a transfer waits in its data phase with
  // ahb_readyout low and is answered on the first edge out of reset, which comes within two
  // edges of its address phase. The wait ends after two reset edges in any case, which also
  // clears a stale one at power-up.
  logic [1:0] waiting;
  logic       held;
  logic       held_write;
  logic       held_word;
  logic       held_config;
  logic       held_control;
  logic       held_status;

  assign held = |waiting;

  always_ff @(posedge hclk) begin
    if (!held) begin
      held_write <= ahb_write;
      held_word <= bus_word;
      held_config <= bus_config;
      held_control <= bus_control;
      held_status <= bus_status;
    end
  end

  // transfer answered at this edge
  logic take;
  logic write;
  logic legal;
  logic is_config;
  logic is_control;
  logic is_status;

  assign take = active | held;
  assign write = held ? held_write : ahb_write;
  assign is_config = held ? held_config : bus_config;
  assign is_control = held ? held_control : bus_control;
  assign is_status = held ? held_status : bus_status;
  assign legal = (held ? held_word : bus_word) & (is_config | is_control | is_status);

  // CONTROL, written in the data phase
  logic control_write;
  logic control_next;

  assign control_next = control_write ? ahb_wdata[0] : mbist_request;

  // A read in the address phase that follows a CONTROL write returns the value being
  // written, because the write completes on the same edge as the read data register.
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (is_config) begin
      read_value = CONFIG_VALUE;
    end else if (is_control) begin
      read_value[0] = control_next;
    end else if (is_status) begin
      // The fail bits read 0 without done: a run whose request falls after the banks have
      // finished sets them for a few core cycles and then ends without done.
      read_value[0] = status_busy;
      read_value[1] = status_done;
      read_value[2] = status_fail & status_done;
      read_value[15:8] = status_fail_per_bank & {BANKS{status_done}};
    end
  end

  // transfer response, two cycles for ERROR
  logic error_first;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      waiting <= active ? 2'b11 : {1'b0, waiting[1]};
      ahb_readyout <= !active && !waiting[1];
      ahb_resp <= 1'b0;
      ahb_rdata <= '0;
      error_first <= 1'b0;
      control_write <= 1'b0;
      mbist_request <= 1'b0;
    end else begin
      waiting <= 2'b00;
      mbist_request <= control_next;
      if (error_first) begin
        ahb_readyout <= 1'b1;
        ahb_resp <= 1'b1;
        ahb_rdata <= '0;
        error_first <= 1'b0;
        control_write <= 1'b0;
      end else if (take && !legal) begin
        ahb_readyout <= 1'b0;
        ahb_resp <= 1'b1;
        ahb_rdata <= '0;
        error_first <= 1'b1;
        control_write <= 1'b0;
      end else begin
        ahb_readyout <= 1'b1;
        ahb_resp <= 1'b0;
        ahb_rdata <= (take && !write) ? read_value : '0;
        control_write <= take & write & is_control;
      end
    end
  end

endmodule
