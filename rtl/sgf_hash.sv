module sgf_hash
  import sgf_pkg::*;
(
  input  logic [ADDR_W-1:0] addr,
  output logic [BANK_W-1:0] bank,
  output logic [SET_W-1:0]  set,
  output logic [KEY_W-1:0]  key
);

  localparam int INDEX_W = BANK_W + SET_W;

  logic [INDEX_W-1:0] fold;
  logic [INDEX_W-1:0] index;

  assign fold = addr[17:9] ^ addr[26:18] ^ addr[35:27] ^ addr[44:36] ^ {1'b0, addr[52:45]};
  assign index = addr[INDEX_W-1:0] ^ fold;

  assign bank = index[BANK_W-1:0];
  assign set = index[INDEX_W-1:BANK_W];
  assign key = addr[ADDR_W-1:INDEX_W];

endmodule
