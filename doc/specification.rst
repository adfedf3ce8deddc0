Mesquite-SGF specification
==========================

Mesquite-SGF is the vector store-to-gather forwarding unit of one core of the
server processor. Scatter and strided stores insert their elements into it
before they commit. Every element of a later gather looks the unit up and
takes, byte by byte, the data of the youngest store that is older than
itself. The unit is built in ASAP7 for an 800 MHz core clock at SS, 0.63 V
and 100 C. It is a top level, ``mesquite_sgf``, that holds eight copies of
one hardened bank, ``sgf_bank``. The requirements are the authority on every
target, and what is seen at the ports is specified in the interface
specification.

Four lanes present one access each per cycle. An address hash picks one of
eight banks, and each bank takes one access per cycle. A bank holds 64 sets
of ``WAYS`` entries in SRAM, with a way state table in flops and a window of
the eight latest inserts. A live set at the top tracks the 64 stores in
flight and broadcasts commits and squashes to every bank. Lookup results
return to their lanes on one response bus per lane.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - unit
     - level
     - contents
   * - ``sgf_lane_port`` (4)
     - top
     - two-entry request queue, registered ``ready``, response register
   * - ``sgf_hash``
     - top
     - bank, set and key from the doubleword address
   * - ``sgf_req_xbar``
     - top
     - per-bank arbiters over the queue heads, payload buses along the
       spine, a 4:1 multiplexer beside each bank
   * - ``sgf_rsp_xbar``
     - top
     - one AND-OR response bus per lane along the spine
   * - ``sgf_live_set``
     - top
     - live vector, head, commit and squash, free events
   * - ``sgf_mbist_ctrl``
     - top
     - lane hold, drain count, start and status of the banks' BIST
   * - ``sgf_regs``
     - top
     - AHB-Lite slave and registers on ``hclk``, clock-domain crossings
   * - ``sgf_test_ctrl``
     - top
     - clock multiplexer per scan group, ``hclk`` selection in test modes
   * - ``sgf_bank`` (8)
     - partition
     - pipeline, way state, window, candidate selection, spill marks,
       memory BIST, eight SRAMs
   * - ``sgf_way_state``
     - bank
     - valid bit and slot per set and way, each entry with its own clock
       gate, set read with bypass
   * - ``sgf_window``
     - bank
     - circular window of the eight latest insert results
   * - ``sgf_candidate``
     - bank
     - key, SSN and age compare of one candidate
   * - ``sgf_bank_insert``
     - bank
     - merge target, lowest free way, spill
   * - ``sgf_age_select``
     - bank
     - byte-wise selection of the youngest older candidate
   * - ``sgf_replay``
     - bank
     - spill marks against the slot range older than a lookup
   * - ``sgf_sram_1r1w_64x64``
     - bank
     - wrapper of the kit macro ``fakeregfile_64x64`` with BIST and test
       multiplexers
   * - ``sgf_mbist``
     - bank
     - March C- sequencer and comparator for the bank's arrays
   * - ``sgf_clock_gate``, ``sgf_clock_mux``, ``sgf_sync``, ``sgf_lockup``
     - both
     - wrappers of the ICG, a clock multiplexer, a two-flop synchroniser
       and the DLL latch

Each way of a bank is one tag SRAM and one data SRAM, so a bank holds
2 x ``WAYS`` macros and the unit 16 x ``WAYS``, which is 64 at four ways.
``WAYS`` is a constant of ``sgf_pkg`` and never a parameter override,
because the bank is hardened once for all eight copies.


Data formats
------------

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - field
     - bits
     - meaning
   * - address
     - 53
     - doubleword address, byte address bits 55:3
   * - mask
     - 8
     - byte enables of an element
   * - SSN
     - 7
     - store sequence number, bit 6 the wrap bit and bits 5:0 the slot
   * - lane tag
     - 6
     - the lane's element tag, returned with a lookup result
   * - bank
     - 3
     - ``index[2:0]`` of the hash
   * - set
     - 6
     - ``index[8:3]`` of the hash
   * - key
     - 44
     - address bits 52:9

The hash folds the upper address bits into bits 8:0:

.. code-block:: text

   fold[8:0]  = addr[17:9] ^ addr[26:18] ^ addr[35:27] ^ addr[44:36] ^ {1'b0, addr[52:45]}
   index[8:0] = addr[8:0] ^ fold[8:0]

Because ``fold`` depends only on the key, ``addr[8:0]`` equals
``index ^ fold(key)``, so the key with the set and the bank gives back the
whole address. The banks store the key alone.

A tag SRAM word holds the key, the mask and the SSN in bits 58:0, and bits
63:59 are written 0. A data SRAM word holds the 64 data bits. Both words of an
entry are written together and whole.

A store S is older than a gather lookup G when (G.age - S.ssn) mod 128 lies in
1 to 64, where G.age is the SSN of the first store younger than the lookup.
At most 64 stores are in flight, so this test is exact.


Ordering and state
------------------

Live set
~~~~~~~~

``sgf_live_set`` holds a live bit per slot and a 7-bit head, the SSN of the
oldest store in flight. Commit and squash inputs presented in cycle k are
registered first and applied in cycle k+1. A commit clears its slot and sets
the head to ``commit_ssn`` + 1. A squash then clears every slot s whose
distance ((s - head) mod 64) is at least q = (``squash_ssn`` - head) mod 128,
and clears nothing when q is 64 or more. The 7-bit head is what separates a
squash at the head, which clears all 64 slots, from a squash of the SSN 64
ahead of it, which clears none, although both name the same slot.

Every commit or squash produces a free event, the set of slots that it
cleared. That set is always one circular range of slots. A commit of slot c
frees [c, c], a squash frees [head' + q, head' - 1], and a commit and a squash
in one cycle free [head' + q, c], because head' = c + 1 makes the commit slot
the last slot of the squash range. The event is therefore sent as
``free_valid``, ``free_first`` and ``free_last`` (13 bits), and every holder
of a slot tests it with one subtraction and one comparison::

   freed(s) = free_valid and ((s - free_first) mod 64) <= ((free_last - free_first) mod 64)

A squash of all 64 slots has ``free_first`` = head' and ``free_last`` =
head' - 1, and an event that frees nothing has ``free_valid`` at 0. The last
slot is always head' - 1. In the first synthesis the free event was a 64-bit
vector, and each of the 256 way-state entries of a bank selected its bit by
its slot. ASAP7 has no 2:1 multiplexer cell, so the way state took about
39,000 of the bank's 58,000 cells in a synthesis that keeps the hierarchy
(run record "Bank size at the first synthesis"). The range test takes about
25 cells per entry.

An insert accepted in cycle k sets the live bit of its slot at the end of
cycle k+1, and a clear in the same cycle wins, because that insert is not
younger than the event. The live vector, the head and the free range are
registered at the end of cycle k+1. Every bank registers them once more, and
the west strip registers the free range once more, so their local copies
(``live_b``, ``head_b`` and ``free_b``) show the events of cycle k in cycle
k+3. The way state holds sixteen equal copies of the bank's free range
register, one for each group of four sets, with the bounds stored inverted and
the wrap flag precomputed. A single copy drove all 256 entry tests and set the
critical path of the insert decision at global route (run record "Clock tree
and routing of the bank").

Free events and the D = 3 rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An insert accepted in cycle a is older than an event presented in cycle k
exactly when a <= k, and every such insert of a freed slot must disappear.
A free event arrives everywhere at the same distance, D = 3 cycles after
presentation. In its local cycle c = k + 3 it clears every insert held in
cycle c that was accepted in cycle c - 3 or earlier, wherever it is:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - place in cycle c
     - cleared when the slot is freed and
   * - lane queue entry
     - its wait count is 2 or more (accepted in c - 1 - wait)
   * - bank input register R2
     - it carries ``waited`` = 1, that is, it waited at least one cycle in
       its queue (accepted in c - 2 - wait)
   * - bank stage R3 and later
     - always (no SRAM write, no window push, no spill mark)
   * - window entry, way state entry, spill mark
     - always

An insert accepted after the event keeps its entry, so an insert of a new
store that reuses the SSN is never cleared by the event that freed the old
one, and an entry of a squashed store never revives. A queue entry that is
cleared still takes part in arbitration in cycle c, and a grant to it passes
nothing to the bank. This keeps the free test off the arbitration path,
which is the tightest path of the top. Lookups are never cleared.

Bank state
~~~~~~~~~~

Each bank keeps a way state table in flops, with a valid bit and a 6-bit slot
for every set and way, and a spill mark per slot. Every way-state entry has
its own clock gate. It opens on a reset or a BIST clear, on a free of the
entry's slot, and on an insert in cycle 3 to the entry's set while the entry
is invalid. The gate enables therefore never wait for the choice between
merge, allocation and spill, which settles late in cycle 3 and reaches only
the data inputs of the entries. A merge writes a way that already holds its
store, so that entry keeps its valid bit and slot. An allocation into a way
whose slot is freed in the same cycle loads the new slot, and the free does
not clear it.

The way state is read in cycle 2 for the set in R2. The read is an AND-OR of
the entries' valid bits over one decode of the set, which all 256 entries
share, and it returns the valid bits as they will be at the end of the
cycle. Entries freed in cycle 2 read as invalid, and the way that the insert
in cycle 3 writes in the same cycle is bypassed into the read when both
accesses are to one set. The result travels with the access into R3. Only
the valid bits are read. In cycle 3 the slot of a way is taken from its tag
SRAM word, or from the insert in R4 or R5 while that way is excluded (see
`Candidates and SRAM exclusion`_), because the tag word is then stale or
unknown. The slot flops of the way state serve only the entries' own free
tests.

The window holds the results of the latest eight inserts in flops, each
entry with valid, set, key, way, mask, data and SSN. It is a circular
buffer. A push at the end of cycle 3 writes the merged word into the place
after the previous push, which holds the oldest entry, and leaves the other
entries where they are. When the insert merged into a window entry, the
same push clears that entry. A location (set, key and SSN) therefore has at
most one valid window entry, and the entries need no age order. An entry is
overwritten eight pushes after its own, by which time its SRAM write has
landed.

Insert decision
~~~~~~~~~~~~~~~

An insert is decided at the end of its cycle 3, in this order:

1. It is dropped when ``free_b`` frees its slot in that cycle.
2. Merge. The target is the valid window entry with the same set, key and
   SSN, or else the lowest way of the set that is valid, not excluded and
   holds the same key and SSN. The new bytes overwrite the target's bytes
   and the masks are ORed. The merged word is written to the target's way (a
   window entry keeps its way number) and pushed into the window, where it
   replaces the entry that it was merged into.
3. Allocate. Otherwise the insert takes the lowest free way. A way is free
   when the way state read shows it invalid or when ``free_b`` frees its slot
   in this cycle. The way state is updated at the end of cycle 3, and the
   next access reads it through the bypass, so two inserts within two cycles
   never take the same way.
4. Spill. Otherwise nothing is written and the bank sets the spill mark of
   the slot.

Cycle 3 of an insert is the cycle in which the events presented in its
decision cycle a + w become local. A way freed in that cycle counts as free,
as the interface specification requires, and an insert sees the same commits
and squashes as a lookup in the same cycle. Inserts never wait for space, so
the unit cannot deadlock on a full set.

Candidates and SRAM exclusion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An access in cycle 3 sees the ``WAYS`` way copies of its set and the eight
window entries. A way copy is a candidate when its way state is valid, it is
not excluded and its key matches. A window entry is a candidate when it is
valid and its set and key match.

The SRAM copy of a (set, way) is excluded while an insert in cycle 4 or 5
writes that (set, way). The insert in cycle 4 has not been written yet, so
the copy read is stale. The insert in cycle 5 is written on the same edge at
which the read address is taken, and that read returns X. The window holds
the merged word of both inserts, so nothing is lost. An excluded way still
counts for allocation, with the slot of the insert that writes it.

A candidate is live unless ``free_b`` frees its slot in this cycle. For a
valid entry this equals its bit in ``live_b``. An entry is written only for an
insert whose slot is already live in ``live_b`` in its cycle 3, and the event
that clears the slot in ``live_b`` also clears the entry at the end of that
cycle. The bank asserts the equality in simulation for every valid window
entry and every valid way that is not excluded. The range test replaces a
64:1 selection of ``live_b`` per candidate.

Lookup result and replay
~~~~~~~~~~~~~~~~~~~~~~~~

A lookup forwards from every candidate that is live and older than itself.
For each byte it takes the candidate with the smallest age distance among
those whose mask has that byte. Two candidates have the same distance only
when they hold one store at one location, which can only be a window entry
and its way copy, and the window entry is taken.

The distances, the candidates found and the way words are registered at the
end of cycle 3. The byte selection and the byte multiplexer follow in cycle
4 and take the window's masks and data from the window itself. A window
entry changes only on a push, and the only access that can push at the end
of a lookup's cycle 3 is the lookup itself, so in cycle 4 the window still
holds the words that the lookup compared. The selected bytes and their mask
are registered in R5, and cycle 5 moves them into the bank output register,
which is all zero between responses.

Replay is judged in the bank in cycle 3 from the bank's own spill marks, at
the same live sample as forwarding. The stores older than the lookup fill
the circular slot range from ``head_b`` to the slot before the lookup's age.
With n = (age - ``head_b``) mod 128, the range is empty for n = 0 and holds
every slot for n of 64 or more. Otherwise slot s lies in it when
((s - ``head_b``) mod 64) < n. The bank decodes the range over the 64 slots
and replays the lookup when a slot in it has its spill mark set and is live
in ``live_b``. A replaying lookup returns mask 0 and data 0. A spill in
another bank is not consulted, because it cannot hold an address of this
bank.

The live sample is therefore the cycle a + w of a lookup accepted in cycle a
that waited w cycles, and its result reflects exactly the commits and
squashes presented up to 7 cycles before its response. Since one bank serves
its accesses in acceptance order, a lookup sees every insert accepted before
it to the same bank.

Memory BIST and the stores it destroys
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``CONTROL.mbist_request`` on ``hclk`` reaches ``sgf_mbist_ctrl`` through a
two-flop synchroniser. The controller holds every lane's ``ready`` low, waits
until every lane queue is empty and then ``DRAIN_CYCLES`` (8) more cycles,
which is longer than the six cycles from R2 to the response register, and
pulses ``mbist_start`` to every bank. Each bank registers the pulse once,
so that its 256 way-state gates are driven from a local flop, and in the next
cycle clears its way state and window, sets its spill marks to its spill marks ORed with ``live_b``, and runs
March C- on its eight arrays at once:

.. code-block:: text

   up/down(w0)  up(r0,w1)  up(r1,w0)  down(r0,w1)  down(r1,w0)  up/down(r0)

with all-zero and all-one 64-bit words on the separate read and write ports.
The tag arrays are tested on all 64 bits, because bits 63:59 are real storage.
A read and the write of the same word are never issued on one edge. Free
events keep clearing spill marks during the run. When every bank reports
``mbist_done``, the controller collects the per-bank ``mbist_fail`` levels,
raises done at least two core cycles after fail and the per-bank bits have
settled, and releases the lanes. Two core cycles (2.5 ns) exceed one
``hclk`` period, so the fabric never sees done without the fail bits of the
same run.

Every store live at the start is marked spilled in every bank, so every
younger lookup replays until that store commits or is squashed, and the
zeroed arrays are never forwarded.


Pipeline
--------

Every stage runs on the core clock. Cycle 0 is the cycle in which the lane
port accepts the access, and w is the number of cycles that the access
waited in its lane queue.

.. list-table::
   :header-rows: 1
   :widths: 12 13 75

   * - cycle
     - where
     - work
   * - 0
     - west strip
     - valid and ready, hash, request written to the tail of its lane queue
   * - 1 + w
     - spine
     - arbitration among the queue heads, 4:1 multiplexer beside each bank,
       bank input register R2 at the end
   * - 2
     - bank
     - SRAM read address (the set) presented, captured by the SRAMs at the
       end of the cycle. Way state valid bits of the set read, with the
       bypass of the insert in cycle 3. A waited insert of a freed slot is
       dropped.
   * - 3
     - bank
     - SRAM tag and data out, slots of the ways, free test, tag and window
       compare, age distances. Insert decision with way state update,
       window push and spill mark at the end. Replay decided.
   * - 4
     - bank
     - lookup: byte-wise selection of the youngest older candidate and byte
       multiplexer into R5. Insert: SRAM write from the R4 registers unless
       its slot is freed, captured at the end of the cycle.
   * - 5
     - bank
     - R5 into the bank output register
   * - 6
     - spine
     - response AND-OR bus of the lane to its response register in the
       west strip
   * - 7
     - west strip
     - response on the lane port from that register

A lookup that does not wait responds in cycle 7, one cycle inside the
requirement of 8. A bank never stalls and returns a response 4 cycles after
R2, so each lane issues at most one request per cycle and its responses
never collide on its response bus. Cycle 5 holds no logic beyond the clear
of the output register between responses. It is kept because the latency of
7 and the live sample 7 cycles before the response are part of the
interface.

Cycle budgets
~~~~~~~~~~~~~

Port budgets are taken against the mean clock arrival at the port registers.
The lane inputs arrive 810 ps into the 1,250 ps cycle, which leaves
1,250 - 810 = 440 ps in cycle 0, and 405 ps after the 35 ps setup
uncertainty. The plan's figure of about 400 ps is this margin. It carries the
hash (a five-input XOR per index bit, three XOR2 levels), the bank decode and
the queue write, and ``ready`` comes from a flop so that no path runs from a
lane input back to a lane output. The response leaves its register in cycle 7
with the same 440 ps less 35 ps for clock-to-output and the route to the pin,
which is why the response registers stand in the west strip next to the pins.
The commit and squash inputs leave 1,250 - 550 - 35 = 665 ps for the route
from the south edge through the centre channel to the live set's input
register.

Cycle 1 carries the arbitration and up to about 400 um of spine to the
farthest bank's multiplexer and R2, and is the tightest stage. If placed
timing shows that it cannot close, the reserve is a register in the spine.
That adds one cycle to every access (8, still within the requirement) and
changes the interface and the D = 3 rule, so it would be a change of the
architecture and reviewed as one.

Cycle 3 starts with the SRAM output. The macro has only a typical timing
view, so sign-off derates its 218 ps clock-to-output to 240 ps late and
196 ps early. This leaves 1,250 - 35 - 240 = 975 ps for the
compare, free test and distance logic and the register setup (estimate,
typical SRAM view). The design review put the compare path at about 740 ps of
1,150 ps (DR-11, estimate). The slot of a way comes from its tag word, so the
free test of the ways also starts at the SRAM output. The insert decision
follows the compares and the free test in the same cycle (merge target,
lowest free way, way state update) and adds to that path, so the cycle 3
paths are the first to be checked in the bank's timing. Cycle 4 holds the
twelve-candidate byte-wise selection (four ways and eight window entries)
and the byte multiplexer behind it, which is why the distances and the way
words are registered at the end of cycle 3.

The SRAM inputs need 50 ps of hold (estimate, typical SRAM view). The SRAM
clock pins join the register tree after it is built, with an arrival early
enough to meet that hold, because hold buffers on the 1,136 SRAM inputs of a
bank (8 x (1 + 6 + 1 + 6 + 64 + 64)) would alone take about 10% of the cell
area, the whole of the hold buffer limit.


Bank ports
----------

The bank is hardened once and placed eight times. Its request inputs are
registered in R2 and its broadcast inputs in the local copies, and its
response and BIST outputs come from flops.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - clock of the bank's scan group, from the top's clock multiplexer
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, already synchronised at the top
   * - ``req_valid``
     - in
     - 1
     - an access granted to the bank in cycle 1
   * - ``req_store``
     - in
     - 1
     - 1 for an insert, 0 for a lookup
   * - ``req_waited``
     - in
     - 1
     - the access waited at least one cycle in its lane queue
   * - ``req_set``
     - in
     - 6
     - set
   * - ``req_key``
     - in
     - 44
     - key, address bits 52:9
   * - ``req_mask``
     - in
     - 8
     - byte enables of an insert
   * - ``req_data``
     - in
     - 64
     - data of an insert
   * - ``req_age``
     - in
     - 7
     - SSN of an insert, age of a lookup
   * - ``req_lane``
     - in
     - 2
     - lane of the access, set by the multiplexer beside the bank
   * - ``req_lane_tag``
     - in
     - 6
     - element tag of a lookup
   * - ``live_vec``
     - in
     - 64
     - live vector of the live set
   * - ``live_head``
     - in
     - 7
     - head of the live set
   * - ``free_valid``
     - in
     - 1
     - a free event
   * - ``free_first``
     - in
     - 6
     - first slot of the freed range
   * - ``free_last``
     - in
     - 6
     - last slot of the freed range
   * - ``rsp_valid``
     - out
     - 1
     - a lookup response, for one cycle
   * - ``rsp_lane``
     - out
     - 2
     - lane of the lookup
   * - ``rsp_lane_tag``
     - out
     - 6
     - element tag of the lookup
   * - ``rsp_data``
     - out
     - 64
     - forwarded bytes, 0 in every byte not forwarded
   * - ``rsp_mask``
     - out
     - 8
     - bytes forwarded
   * - ``rsp_replay``
     - out
     - 1
     - the lookup replays, mask and data are 0
   * - ``mbist_start``
     - in
     - 1
     - one-cycle pulse that starts a BIST run, sent only while the bank's
       pipeline is empty
   * - ``mbist_done``
     - out
     - 1
     - 1 from the end of a run until the next start or reset
   * - ``mbist_fail``
     - out
     - 1
     - some array miscompared in the run, valid with ``mbist_done``
   * - ``test_mode``
     - in
     - 1
     - 1 in capture and shift
   * - ``scan_en``
     - in
     - 1
     - 1 in shift
   * - ``scan_in``
     - in
     - 12
     - chain inputs, unread in the RTL
   * - ``scan_out``
     - out
     - 12
     - chain outputs, 0 in the RTL

The response outputs are all zero while ``rsp_valid`` is 0. The bank has
337 pins in all. Their budgets are derived in the timing constraints, section
"Bank ports".


Arbitration
-----------

Each lane has a two-entry queue, an older head and a newer entry behind it.
``lane_req_ready`` is 1 when the queue holds fewer than two entries, the core
is out of reset and memory BIST does not hold the lanes, and it is taken from
a flop. Each entry keeps a 3-bit wait count, the cycles since it entered the
queue.

Entry X is older than entry Y when its wait count is larger, or the counts
are equal and X is on the lower lane. Within a lane the head is older. In
every cycle, bank b looks at the oldest valid entry of all eight whose bank is
b and grants it only if that entry is the head of its lane. Otherwise bank b
grants nothing in that cycle. The oldest entry of all is therefore granted in
every cycle, so no entry waits more than 7 cycles and nothing deadlocks. Each
bank serves its accesses in acceptance order with the lower lane first, and
each lane gets its responses in issue order.

Only the head of a lane may issue. A skid buffer that lets a newer request
pass an older blocked one would break either the acceptance order of a bank
or the response order of a lane.

The throughput figure assumes the element order of a gather spread evenly
over the banks. Element i is presented on lane i mod 4 in cycle i div 4, the
four elements of a cycle go to four different banks, and each bank receives
eight. Every head is then granted in the cycle after its acceptance,
``ready`` stays 1, and the 64 elements are accepted in 64 / 4 = 16 cycles.
Two lanes on one bank in one cycle cost the loser a cycle, so a gather with
lane conflicts takes at least 17.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 44

   * - clock
     - period
     - setup and hold uncertainty
     - use
   * - ``clk``
     - 1.25 ns
     - 35 ps and 8 ps
     - core, every bank
   * - ``hclk``
     - 2.0 ns
     - 60 ps and 8 ps
     - AHB-Lite registers, asynchronous to ``clk``
   * - ``test_clk0`` to ``test_clk3``
     - 10 ns
     - 300 ps and 8 ps
     - scan group clocks in capture and shift

The AHB-Lite ports leave 2,000 - 900 - 60 = 1,040 ps in their cycle and the
scan ports 10,000 - 4,000 - 300 = 5,700 ps.

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - func
     - 0
     - 0
     - ``clk`` and ``hclk``
   * - capture
     - 1
     - 0
     - the four test clocks with one shared waveform, one group pulsed per
       capture cycle
   * - shift
     - 1
     - 1
     - test clock g rising at 2.5 g ns and falling at 2.5 g + 5 ns

Each mode has its own SDC. Scan group g is bank column g, that is, banks g
and g+4. The top's own flops are in group 0, and in the test modes the
``hclk`` flops run on group 0's clock after its multiplexer. The four group
multiplexers select ``clk`` or ``test_clk<g>`` and stand beside the ``clk``
entry in the centre channel, so the trees after them are short and balanced
for ``func``.

The whole core shifts at once on the tester, so in shift the edges of the
four groups are spread over the test clock period. Adjacent groups are
10 / 4 = 2.5 ns apart, and group 3 is 2.5 ns before group 0 of the next
period. Every clock tree (the four groups and ``hclk``) keeps its insertion
delay within 0.3 ns of the others at SS and at FF, which leaves
2.5 - 0.3 = 2.2 ns between the arrivals of any two groups against the
required 2 ns.

In capture the SDC times every path with the shared waveform. The capture
patterns pulse only one group's test clock in each capture cycle and leave
the other three low, so no pattern depends on the skew between separate test
clock pins. The chain and group description states this rule, and the
pattern simulation uses it. Between the last shift and a capture pulse the
tester leaves one idle test clock period, in which ``scan_en`` falls.

Chains are stitched after placement by a project script, because the flow's
scan insertion does not serve ASAP7. There are 12 chains in each bank and 8
at the top, 104 in all. Inside a bank a chain holds at most 400 flops and the
chains differ by at most 10%. A chain that leaves a group ends in a lockup
latch that is transparent while its own clock is low. Chains cross only
between groups 0 and 1, 1 and 2, and 2 and 3. A latch at the end of group 3
would close at 7.5 ns and open at 12.5 ns, after group 0 has shifted at
10 ns, so a crossing between groups 3 and 0 would add a bit to its chain. The
shift simulation checks the exact bit count of every chain. A link between
the ``hclk`` and ``clk`` trees inside group 0 is timed in shift and capture
like any other path.

Every flop is a scan flop, and every reset is synchronous. ``rst_n`` and ``hresetn``
are asynchronous inputs, each taken through a two-flop synchroniser on its
own clock, and the banks get the synchronised core reset. Clock gates are
inserted at synthesis, and every ``sgf_clock_gate`` has its test enable on
``scan_en``, so every flop shifts. In shift the SRAM wrappers hold the read
and write enables low. With ``test_mode`` at 1 a test multiplexer in each
wrapper passes the write data to the read data, so the logic after the
arrays is controlled and observed in capture and never sees the macro's X.
What a reset of one domain alone does is specified in the interface
specification.


Floorplan
---------

The top is about 490 by 250 um. The banks stand in two rows of four along a
horizontal spine about 45 um high, with 12 um channels between the columns.
A west strip of about 30 um holds the lane ports, the queues, the hash and
the arbiters. An east strip of about 30 um holds the registers, the BIST
control and the test ports. The outline follows from these sizes:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - direction
     - parts
     - total
   * - east-west
     - 30 + 4 x 98 + 3 x 12 + 30
     - 488 um
   * - north-south
     - 2 x 98 + 45
     - 241 um

The remaining 2 um and 9 um are edge margin, and the ratio is 490 / 250,
about 2:1. The columns stand on one pitch, the bank's width plus 12 um
rounded down to the bank grid of 0.432 um, so no channel is wider than
12 um.

The upper banks are placed R0 with their ports on their south edge and the
lower banks MX, so every bank faces the spine. The live set sits in the
middle of the spine above the centre channel, through which the commit,
clock and reset pins of the south edge enter. The 4:1 multiplexers and the
response bus taps stand in the spine beside each bank.

Routing layers and the spine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The banks route M1 to M6 and the top routes up to M7. M1, M3, M5 and M7 are
vertical, and M8 and M9 carry power. Over the banks the top has only M7, so
every east-west net of the top runs in the spine on M2, M4 and M6. The nets
that run along the spine are:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - group
     - nets
     - count
   * - request payloads (valid, store, waited, set, key, mask, data, age,
       tag)
     - 4 x 138
     - 552
   * - response buses (valid, data, mask, replay, tag)
     - 4 x 80
     - 320
   * - live vector, free range and head
     - 64 + 13 + 7
     - 84
   * - grants to the bank multiplexers
     - 8 x 4
     - 32
   * - BIST start, done and fail per bank
     - 1 + 8 x 2
     - 17
   * - total
     -
     - 1,005

M4 and M6 in the spine are kept for these buses. At the ASAP7 pitches of
48 nm on M4 and 64 nm on M6, a 45 um spine holds 45 / 0.048 + 45 / 0.064 =
937 + 703 = 1,640 tracks. Taking about three quarters of them as usable for
long buses beside the straps and the spine's own cells leaves about 1,230
tracks for the 1,005 nets. The spine was sized when the free event was a
64-bit vector and 1,056 nets ran along it. A 30 um spine would give about
820 usable tracks and still push about 185 nets to M2, which the cycle 1
budget does not allow.

Bank
~~~~

A bank is about 98 by 98 um, 9,604 um², at 53% starting utilisation. Its
eight SRAMs of 8.36 by 28 um take 8 x 234 = 1,873 um². At 53% the outline
holds 0.53 x 9,604 = 5,090 um² of instances, which leaves 5,090 - 1,873 =
3,217 um² for the estimated 20,000 cells, about 0.16 um² a cell. The outline
is recomputed from the cell area of the first synthesis with the same
utilisation.

The SRAMs stand in two rows at the edge away from the spine, the data arrays
in the outer row and the tag arrays in the inner row. Each row is two
mirrored pairs, R0 and MY, whose pin edges (on M4, one vertical edge of each
macro) face a shared channel, and that channel holds the compare and select
logic of its two ways. Pair p holds ways 2p and 2p + 1. The floorplan script
stops with an error on an odd number of ways, so ``WAYS`` must be even, 4 or
6 of the accepted 3 to 6. Two rows of 28 um leave about 42 um between the
macros and the spine for the pipeline, the way state and the window. The 337
bank pins (see `Bank ports`_) are on M5 along the 98 um spine edge, one for
every six M5 tracks.

Pins of the top
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 55 15 15

   * - edge
     - ports
     - pins
     - layers
   * - west
     - every lane request and response port
     - 884
     - M4, M6
   * - south, centre
     - ``clk``, ``rst_n``, commit and squash
     - 18
     - M5, M7
   * - east
     - ``hclk``, ``hresetn``, AHB-Lite, test clocks, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - 309
     - M4, M6

The 884 lane pins on the 250 um west edge are about 0.28 um apart. The pins
of each lane are kept together, so each lane's queue and response register
sit beside its own pins.


Power
-----

M8 and M9 form a mesh fed from VDD and VSS bumps. Each rail has its bumps on
a 50 um grid, and the VSS grid is offset by 25 um, which gives about 50
bumps of each rail over the 490 by 250 um top. Each bump is modelled as feed
points spread over its pad footprint on the M9 straps, never as one point.
M7 straps join the mesh to the banks' M6 supply pins. Inside a bank the
supply runs on M1 rails and M5 and M6 straps, which pass over the SRAMs and
reach their M4 supply pins.

The limit is 3% of 0.63 V per rail at 1.25 times the greater of the sustained
workload and random-fill shift. Static drop scales with the load, so the
limit at 1.0 times the load is 3% / 1.25 = 2.4%. Drops add across the
levels, and the 2.4% is split as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - part
     - at 1.0 x load
     - at 1.25 x load
     - at 0.63 V, 1.0 x
   * - inside the bank
     - 0.6%
     - 0.75%
     - 3.8 mV
   * - bumps to bank pins
     - 1.8%
     - 2.25%
     - 11.3 mV
   * - total
     - 2.4%
     - 3.0%
     - 15.1 mV

Each SRAM is taken at 1.2 mW when accessed every cycle (an estimate). A
bank's eight macros draw 9.6 mW in two rows of 28 um by about 50 um (four
macros and their two channels), about 2,800 um², so the SRAM rows draw about
3.4 W/mm² (estimate), against about 1.3 W/mm² over the whole top
(estimate). The banks' SRAM rows at the north and south edges of the top lie
farthest from the spine and are checked first. Shift power and its drop are
computed by a project script.


Size and number of ways
-----------------------

``WAYS`` is 4 as planned, and the requirements accept 3 to 6. It is set to
the value whose placed cell count over all levels (eight banks and the top)
comes nearest 173,000. The synthesised counts below come from ``flow/synth.tcl``
with ``WAYS`` changed in a copy of the package. Only ``WAYS`` = 4 was placed.
The placed bank holds 11% more cells than its netlist (repair buffers and
resizing, taps not counted), and the placed top 67% more, most of them
buffers on the spine. The placed totals for 3, 5 and 6 ways are estimates
that apply the same growth.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - WAYS
     - bank cells (synthesised)
     - bank flops
     - SRAM macros per bank
     - total synthesised
     - total placed
   * - 3
     - 14,940
     - 3,473
     - 6
     - 129,451
     - about 149,000 (estimate)
   * - 4
     - 17,972
     - 4,001
     - 8
     - 153,707
     - 176,579
   * - 5
     - 20,501
     - 4,529
     - 10
     - 173,939
     - about 199,000 (estimate)
   * - 6
     - 23,348
     - 5,057
     - 12
     - 196,715
     - about 224,000 (estimate)

The top synthesises to 9,931 cells with 1,726 flops and places with 16,579.
With four ways the placed total is 176,579, 2.1% above 173,000, against 14%
below with three ways and 15% above with five, so ``WAYS`` stays 4. The
sixteen free-range copies of R3-10 later raised the bank to 18,452
synthesised cells with 4,226 flops and 20,408 placed, and the top places with
16,435 on the new bank views, so the placed total is now 179,699 (4.0% above
173,000). Clock trees and hold repair add more, as recorded with the runs. The unit
then holds 64 SRAM macros. Three or five ways would also need another
arrangement of the arrays, because the floorplan places them in mirrored
pairs (see `Bank`_). The placed figures come from the placement runs
recorded in the run record "First placement of both levels".


Verification
------------

The ordering rules (inserts, lookups, commits, squashes, spills, replays and
the free events) are model-checked in two Murphi models before the RTL is
written. ``sgf_messages`` covers the messages between lanes, live set and
banks, and ``sgf_bank_pipe`` covers the bank pipeline cycle by cycle with its
way state, window and exclusion. ``make model`` runs them. A reference model
in SystemVerilog, written from the interface specification, serves the
self-checking testbench, which drives the top and checks every response byte
and every ``replay``. The kit's simulation model of the SRAM has other ports
and ORs its writes, so the project uses its own model with the Liberty pins,
the per-bit write mask and X for a read of the word written on the same edge.
Each case of the design review names the test or run that covers it.


RTL freeze
----------

The RTL is frozen from the commit that declares it in the README. The
frozen RTL passes the twelve testbench runs, reaches 100% of the bank's
lines and branches and 99.7% of the top's lines and 99.4% of its branches in
the sign-off command's coverage check, and the testbench catches 28 of 30
drawn mutants and 19 of 20 in control logic. A later change to ``rtl/`` needs
a reason from a report, a review or a failing test, named in its commit.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - die area (um2)
     - core (um)
     - core area (um2)
   * - ``sgf_bank``
     - 113.076 x 114.480
     - 12,945
     - 108.756 x 110.160
     - 11,981
   * - ``mesquite_sgf``
     - 553.014 x 278.640
     - 154,092
     - 548.694 x 274.320
     - 150,518

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - unit
     - change
     - reason
   * - ``sgf_lane_port``
     - the head and tail payload clock gates open on the registered ready
       and the queue state instead of the request valid; an entry loaded
       without a request stays invalid
     - the top's global-routed timing of the first full pass: the request
       valid (810 ps input budget) missed the tail gate's enable setup by
       165.6 ps, because a gate's clock pin arrives ahead of its registers
   * - ``sgf_rsp_xbar``, ``mesquite_sgf``
     - the assertion that no two banks answer one lane in the same cycle moves
       from the response crossbar, where it was checked at every change, to
       the top, where it is checked at the core clock once the core reset has
       been low; no logic changes
     - the sign-off command's gate-level simulation of the bank: from a random
       start (seeds 1 and 3, all ones) the assertion fired in every run
       before reset had acted (0 of 24 runs passed)
   * - ``sgf_bank``, ``sgf_way_state``, ``sgf_window``, ``sgf_lane_port``,
       ``sgf_live_set``, ``sgf_req_xbar``
     - each module's assertions count once its reset input has been low,
       through a simulation-only flag; no logic changes
     - the sign-off command's gate-level simulation of the top: from seed 2
       and from all ones the bank's checks fired before reset had acted,
       because the reset copy that the top sends each bank starts at any
       value (0 of 24 runs passed)
   * - ``sgf_regs``
     - ``ahb_readyout`` is 1 during the fabric reset; a transfer whose
       address phase comes while the synchronised reset is still low waits
       in its data phase and is then served; the status synchronisers are
       left out of the fabric reset; fail and bank_fail read 0 while done
       is 0
     - testbench checks of the AHB-Lite reset rule: ``ahb_readyout`` was 0
       during the reset, a CONFIG read in the first cycle after ``hresetn``
       rose returned 0 with OKAY, a CONTROL write there was lost, and the
       first STATUS read after the reset showed busy 0 during a run
   * - ``sgf_mbist_ctrl``
     - done is set only for a run whose request still stands at its end,
       and stays up for at least three core cycles and until the request
       falls
     - testbench check of a run whose request was cleared once the lanes
       were held: STATUS showed done for one read in 5 of 6 such runs
   * - ``mesquite_sgf``, ``sgf_bank``, ``sgf_way_state``, ``sgf_window``,
       ``sgf_lane_port``, ``sgf_live_set``, ``sgf_req_xbar``
     - ``test_mode`` clears each module's reset-seen flag, so the assertions
       apply in func from the first core reset after a test mode; no logic
       changes
     - testbench run in shift mode: the window's check of distinct entries
       stopped the simulation, because ``scan_en`` holds the entries' clock
       gates open
