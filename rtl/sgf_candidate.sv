module sgf_candidate
  import sgf_pkg::*;
(
  input  logic              present,
  input  logic [KEY_W-1:0]  entry_key,
  input  logic [SSN_W-1:0]  entry_ssn,
  input  logic              entry_live,
  input  logic [KEY_W-1:0]  key,
  input  logic [SSN_W-1:0]  age,
  output logic              same_store,
  output logic              older_hit,
  output logic [SLOT_W-1:0] distance
);

  logic             key_match;
  logic [SSN_W-1:0] gap;

  assign key_match = present & (entry_key == key);
  assign same_store = key_match & (entry_ssn == age);

  // gap is (age - ssn - 1) mod 128, so the entry is older exactly when the top bit is clear
  assign gap = age + ~entry_ssn;
  assign older_hit = key_match & entry_live & ~gap[SSN_W-1];
  assign distance = gap[SLOT_W-1:0];

endmodule
