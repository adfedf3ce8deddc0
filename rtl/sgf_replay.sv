module sgf_replay
  import sgf_pkg::*;
(
  input  logic [SLOTS-1:0] spilled,
  input  logic [SLOTS-1:0] live,
  input  logic [SSN_W-1:0] head,
  input  logic [SSN_W-1:0] age,
  output logic             replay
);

  logic [SSN_W-1:0]   span;
  logic [SLOTS-1:0]   pending;
  logic [2*SLOTS-1:0] doubled;
  logic [SLOTS-1:0]   rotated;
  logic [SLOTS-1:0]   older;

  // stores between the head and the lookup, span 64 or more takes every live slot
  assign span = age - head;

  // rotated[k] is the slot k places after the head
  assign pending = spilled & live;
  assign doubled = {pending, pending};
  assign rotated = doubled[{1'b0, head[SLOT_W-1:0]} +: SLOTS];

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      older[k] = span[SSN_W-1] | (SLOT_W'(k) < span[SLOT_W-1:0]);
    end
  end

  assign replay = |(rotated & older);

endmodule
