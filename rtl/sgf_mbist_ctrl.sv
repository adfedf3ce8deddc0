module sgf_mbist_ctrl
  import sgf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             request,
  input  logic [LANES-1:0] lanes_idle,
  input  logic [BANKS-1:0] bank_done,
  input  logic [BANKS-1:0] bank_fail,
  output logic             hold,
  output logic             mbist_start,
  output logic             busy,
  output logic             done,
  output logic             fail,
  output logic [BANKS-1:0] fail_per_bank
);

  // The fabric side reads busy, done and the fail bits through separate synchronisers.
  // The fail bits settle SETTLE_CYCLES before done rises and after done falls, so a
  // reader that sees done set also sees the right fail bits.
  localparam int SETTLE_CYCLES = 4;
  localparam int DONE_CYCLES = 3;
  localparam int COUNT_W = 4;

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    DRAIN,
    RUN,
    SETTLE,
    FINISHED,
    CLEAR
  } state_t;

  state_t             state;
  logic [COUNT_W-1:0] count;
  logic               request_sync;

  sgf_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      mbist_start <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      fail_per_bank <= '0;
    end else begin
      mbist_start <= 1'b0;
      case (state)
        IDLE: begin
          if (request_sync) begin
            state <= HOLD;
            busy <= 1'b1;
          end
        end

        // wait for the lane queues to empty with ready low
        HOLD: begin
          if (&lanes_idle) begin
            state <= DRAIN;
            count <= COUNT_W'(DRAIN_CYCLES - 1);
          end
        end

        // let the bank pipelines empty, then start every bank
        DRAIN: begin
          if (count == '0) begin
            state <= RUN;
            mbist_start <= 1'b1;
            count <= COUNT_W'(DRAIN_CYCLES - 1);
          end else begin
            count <= count - COUNT_W'(1);
          end
        end

        // ignore done levels left over from the previous run for a few cycles
        RUN: begin
          if (count != '0) begin
            count <= count - COUNT_W'(1);
          end else if (&bank_done) begin
            busy <= 1'b0;
            if (request_sync) begin
              state <= SETTLE;
              count <= COUNT_W'(SETTLE_CYCLES - 1);
              fail <= |bank_fail;
              fail_per_bank <= bank_fail;
            end else begin
              state <= IDLE;
            end
          end
        end

        // a request cleared before done rises ends the run without done
        SETTLE: begin
          if (!request_sync) begin
            state <= IDLE;
            fail <= 1'b0;
            fail_per_bank <= '0;
          end else if (count == '0) begin
            state <= FINISHED;
            done <= 1'b1;
            count <= COUNT_W'(DONE_CYCLES - 1);
          end else begin
            count <= count - COUNT_W'(1);
          end
        end

        // Done stays up for DONE_CYCLES at least (3.75 ns), so that it spans an hclk edge with
        // margin on both sides and the fabric synchroniser takes it even when the request falls
        // at once.
        FINISHED: begin
          if (count != '0) begin
            count <= count - COUNT_W'(1);
          end else if (!request_sync) begin
            state <= CLEAR;
            done <= 1'b0;
            count <= COUNT_W'(SETTLE_CYCLES - 1);
          end
        end

        CLEAR: begin
          if (count == '0) begin
            state <= IDLE;
            fail <= 1'b0;
            fail_per_bank <= '0;
          end else begin
            count <= count - COUNT_W'(1);
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign hold = busy;

endmodule
