// stuck-at fault for memory bist tests: +sram_stuck_inst=TEXT +sram_stuck_word=W +sram_stuck_bit=B
// +sram_stuck_value=V make bit B of word W read as V in every instance whose name contains TEXT
/* verilator lint_off BLKSEQ */
module fakeregfile_64x64 (
  input             rclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:63];

  // last edges seen on each port, to find a read and a write of one word on one edge
  realtime   read_time;
  reg [5:0]  read_addr;
  reg        read_seen;
  realtime   write_time;
  reg [5:0]  write_addr;
  reg        write_seen;

  integer    word;

  // stuck-at hook
  reg        stuck;
  integer    stuck_word;
  integer    stuck_bit;
  integer    stuck_value;

  function automatic bit name_contains(input string name, input string text);
    integer i;
    name_contains = 1'b0;
    if (text.len() == 0) begin
      return 1'b0;
    end
    for (i = 0; i + text.len() <= name.len(); i = i + 1) begin
      if (name.substr(i, i + text.len() - 1) == text) begin
        name_contains = 1'b1;
      end
    end
  endfunction

  // x in four-state simulators, random bits in two-state ones
  function automatic [63:0] unknown_word();
    unknown_word = {$random, $random} ^ {64{1'bx}};
  endfunction

  function automatic [63:0] stored_word(input [5:0] address);
    stored_word = mem[address];
    if (stuck && address == stuck_word[5:0]) begin
      stored_word[stuck_bit] = stuck_value[0];
    end
  endfunction

  string     instance_name;
  string     stuck_text;

  initial begin
    stuck = 1'b0;
    stuck_word = 0;
    stuck_bit = 0;
    stuck_value = 0;
    read_seen = 1'b0;
    write_seen = 1'b0;
    read_time = 0;
    write_time = 0;
    read_addr = 6'd0;
    write_addr = 6'd0;
    $sformat(instance_name, "%m");
    if ($value$plusargs("sram_stuck_inst=%s", stuck_text)) begin
      if (name_contains(instance_name, stuck_text)) begin
        stuck = 1'b1;
        if (!$value$plusargs("sram_stuck_word=%d", stuck_word)) begin
          stuck_word = 0;
        end
        if (!$value$plusargs("sram_stuck_bit=%d", stuck_bit)) begin
          stuck_bit = 0;
        end
        if (!$value$plusargs("sram_stuck_value=%d", stuck_value)) begin
          stuck_value = 0;
        end
        $display("fakeregfile_64x64 %s: word %0d bit %0d stuck at %0d", instance_name, stuck_word, stuck_bit,
                 stuck_value);
      end
    end
  end

  // read port
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      if (write_seen && write_time == $realtime && write_addr == raddr_in) begin
        rdata_out <= unknown_word();
      end else begin
        rdata_out <= stored_word(raddr_in);
      end
      read_seen = 1'b1;
      read_time = $realtime;
      read_addr = raddr_in;
    end else if (ren_in !== 1'b0) begin
      rdata_out <= unknown_word();
    end
  end

  // write port
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      mem[waddr_in] = (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      // an unknown enable or address may have written any word
      for (word = 0; word < 64; word = word + 1) begin
        mem[word] = unknown_word();
      end
      $display("fakeregfile_64x64 %m: unknown write enable or address at %0t", $realtime);
    end
    if (wen_in !== 1'b0) begin
      if (read_seen && read_time == $realtime && read_addr == waddr_in) begin
        rdata_out <= unknown_word();
      end
      write_seen = 1'b1;
      write_time = $realtime;
      write_addr = waddr_in;
    end
  end

endmodule
