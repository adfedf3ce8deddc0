module sgf_mbist
  import sgf_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             start,
  input  logic [2*WAYS-1:0][DATA_W-1:0]    read_word,
  output logic                             active,
  output logic                             ren,
  output logic                             wen,
  output logic [SET_W-1:0]                 address,
  output logic                             value,
  output logic                             done,
  output logic                             fail
);

  // march c- elements: w0 up, r0w1 up, r1w0 up, r0w1 down, r1w0 down, r0 up
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic [2:0] element;
  logic       phase;
  logic       check;
  logic       expect_value;
  logic       finishing;
  logic       has_read;
  logic       read_value;
  logic       has_write;
  logic       write_value;
  logic       descending;
  logic       next_descending;
  logic       last_address;
  logic       mismatch;

  always_comb begin
    has_read = 1'b1;
    read_value = 1'b0;
    has_write = 1'b1;
    write_value = 1'b0;
    descending = 1'b0;
    case (element)
      3'd0: begin
        has_read = 1'b0;
      end
      3'd1: begin
        write_value = 1'b1;
      end
      3'd2: begin
        read_value = 1'b1;
      end
      3'd3: begin
        write_value = 1'b1;
        descending = 1'b1;
      end
      3'd4: begin
        read_value = 1'b1;
        descending = 1'b1;
      end
      default: begin
        has_write = 1'b0;
      end
    endcase
  end

  // every address takes a read cycle then a write cycle, so a read never meets a write of its word
  assign ren = active & has_read & ~phase;
  assign wen = active & has_write & (phase | ~has_read);
  assign value = write_value;
  assign last_address = descending ? (address == '0) : (address == '1);
  assign next_descending = (element == 3'd2) | (element == 3'd3);

  // compare every array against the expected word one cycle after the read
  always_comb begin
    mismatch = 1'b0;
    for (int a = 0; a < 2 * WAYS; a++) begin
      mismatch = mismatch | (read_word[a] != {DATA_W{expect_value}});
    end
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      element <= '0;
      address <= '0;
      phase <= 1'b0;
      check <= 1'b0;
      expect_value <= 1'b0;
      finishing <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      element <= '0;
      address <= '0;
      phase <= 1'b0;
      check <= 1'b0;
      finishing <= 1'b0;
    end else begin
      check <= ren;
      expect_value <= read_value;
      finishing <= 1'b0;
      if (ren && has_write) begin
        phase <= 1'b1;
      end else if (active) begin
        phase <= 1'b0;
        if (!last_address) begin
          address <= descending ? address - 1'b1 : address + 1'b1;
        end else if (element == LAST_ELEMENT) begin
          active <= 1'b0;
          finishing <= 1'b1;
        end else begin
          element <= element + 1'b1;
          address <= next_descending ? '1 : '0;
        end
      end
    end
  end

  // results
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      if (finishing) begin
        done <= 1'b1;
      end
      if (check && mismatch) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
