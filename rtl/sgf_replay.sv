module sgf_replay
  import sgf_pkg::*;
(
  input  logic [SLOTS-1:0] spilled,
  input  logic [SLOTS-1:0] live,
  input  logic [SSN_W-1:0] head,
  input  logic [SSN_W-1:0] age,
  output logic             replay
);

  // The stores older than the lookup fill the circular slot range from the head to the slot
  // before the lookup's age. A span of 64 or more takes every live slot, a span of 0 none.
  logic [SSN_W-1:0]  span;
  logic [SLOT_W-1:0] first;
  logic [SLOT_W-1:0] last;
  logic              wrap;
  logic [SLOTS-1:0]  older;

  assign span = age - head;
  assign first = head[SLOT_W-1:0];
  assign last = age[SLOT_W-1:0] - SLOT_W'(1);
  assign wrap = first > last;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic from_first;
      logic up_to_last;
      from_first = SLOT_W'(s) >= first;
      up_to_last = SLOT_W'(s) <= last;
      older[s] = span[SSN_W-1] | ((span != '0) & (wrap ? (from_first | up_to_last) : (from_first & up_to_last)));
    end
  end

  assign replay = |(spilled & live & older);

endmodule
