Mesquite-SGF interface
======================

``mesquite_sgf`` is the store-to-gather forwarding unit of one vector core.
Four lanes present store inserts and gather lookups, each for one doubleword.
The unit answers every lookup with the bytes of the youngest older store to
that doubleword, byte by byte. Commits and squashes from the core retire the
stores. An AHB-Lite slave on the fabric clock holds three registers, and the
test ports serve scan and memory BIST.

This document states everything that is seen at the ports of
``mesquite_sgf``. A reference model and a self-checking testbench can be
written from it alone. The internal structure is described in the
specification and is mentioned here only where it explains a rule.


Conventions
-----------

Every lane, commit and squash port is on the core clock ``clk``. A cycle is
one period of ``clk``. An input is presented in cycle c when it is stable at
the rising edge that ends cycle c, and the unit samples it at that edge. An
output belongs to cycle c when it is driven from the edge that begins cycle
c. Packed buses put lane 0 in the lowest bits, and byte i of a doubleword is
bits 8i+7 to 8i. Arithmetic on store sequence numbers (SSN) is modulo 128,
and arithmetic on slots modulo 64. The slot of an SSN is its low six bits.

The sizes below are constants of the package ``sgf_pkg``. ``WAYS`` can be
read back from the CONFIG register.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - name
     - value
     - meaning
   * - ``LANES``
     - 4
     - lane ports
   * - ``BANKS``
     - 8
     - banks, each serving one access per cycle
   * - ``SETS``
     - 64
     - sets per bank
   * - ``WAYS``
     - 4
     - entries per set
   * - ``SLOTS``
     - 64
     - stores in flight at most
   * - ``SCAN_CHAINS``
     - 104
     - scan chains of the top (12 per bank and 8 at the top level)


Ports
-----

Lanes (west edge):

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - description
   * - ``lane_req_valid``
     - in
     - 4
     - a request is presented
   * - ``lane_req_ready``
     - out
     - 4
     - the lane may present a request, driven from a flop
   * - ``lane_req_store``
     - in
     - 4
     - 1 for an insert, 0 for a lookup
   * - ``lane_req_addr``
     - in
     - 4 x 53
     - doubleword address (byte address bits 55:3)
   * - ``lane_req_mask``
     - in
     - 4 x 8
     - byte enables of an insert, ignored for a lookup
   * - ``lane_req_data``
     - in
     - 4 x 64
     - data of an insert, ignored for a lookup
   * - ``lane_req_age``
     - in
     - 4 x 7
     - SSN of the store for an insert, SSN of the first store younger than
       the lookup for a lookup
   * - ``lane_req_tag``
     - in
     - 4 x 6
     - element tag of a lookup, returned with its response, ignored for an
       insert
   * - ``lane_rsp_valid``
     - out
     - 4
     - a lookup response is on the lane, for one cycle
   * - ``lane_rsp_data``
     - out
     - 4 x 64
     - forwarded bytes, 0 in every byte not forwarded
   * - ``lane_rsp_mask``
     - out
     - 4 x 8
     - bytes forwarded
   * - ``lane_rsp_replay``
     - out
     - 4
     - the lookup must be presented again later, mask and data are 0
   * - ``lane_rsp_tag``
     - out
     - 4 x 6
     - ``lane_req_tag`` of the lookup

Core clock, reset, commit and squash (south edge, centre):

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
     - core clock, 1.25 ns
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - ``commit_valid``
     - in
     - 1
     - a store commits
   * - ``commit_ssn``
     - in
     - 7
     - SSN of the committing store
   * - ``squash_valid``
     - in
     - 1
     - a squash is presented
   * - ``squash_ssn``
     - in
     - 7
     - SSN of the oldest store squashed

Fabric (east edge). The ports are the AHB-Lite slave signals named in the
last column.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - description
   * - ``hclk``
     - in
     - 1
     - fabric clock, 2.0 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - fabric reset, active low, asynchronous
   * - ``ahb_sel``
     - in
     - 1
     - HSEL
   * - ``ahb_addr``
     - in
     - 12
     - HADDR[11:0]
   * - ``ahb_trans``
     - in
     - 2
     - HTRANS
   * - ``ahb_write``
     - in
     - 1
     - HWRITE
   * - ``ahb_size``
     - in
     - 3
     - HSIZE
   * - ``ahb_burst``
     - in
     - 3
     - HBURST, ignored
   * - ``ahb_prot``
     - in
     - 4
     - HPROT, ignored
   * - ``ahb_wdata``
     - in
     - 32
     - HWDATA
   * - ``ahb_ready``
     - in
     - 1
     - HREADY of the bus
   * - ``ahb_readyout``
     - out
     - 1
     - HREADYOUT
   * - ``ahb_rdata``
     - out
     - 32
     - HRDATA
   * - ``ahb_resp``
     - out
     - 1
     - HRESP (0 OKAY, 1 ERROR)

Test (east edge):

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - description
   * - ``test_clk0`` to ``test_clk3``
     - in
     - 1 each
     - scan group clocks, 10 ns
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
     - 104
     - chain inputs, unread in the RTL
   * - ``scan_out``
     - out
     - 104
     - chain outputs, 0 in the RTL


Lane requests
-------------

A request is accepted in a cycle in which ``lane_req_valid`` and
``lane_req_ready`` of its lane are both 1. That cycle is the request's
acceptance cycle, written a below. Once a lane raises ``lane_req_valid`` it
holds the request unchanged until it is accepted. The one exception is an
insert whose store is squashed, which is withdrawn as described under
`Lane obligations`_.

Each lane keeps up to two accepted requests in a queue, the older one at its
head. ``lane_req_ready`` is 1 in cycle c when the lane's queue holds fewer
than two requests during cycle c, the core logic is out of reset and no
memory BIST run holds the lanes. A request accepted in cycle a enters the
queue at the end of cycle a and competes for its bank from cycle a+1.

In every cycle each bank grants at most one request. Bank b looks at the
oldest request held in any queue whose address hashes to b and grants it if
that request is at the head of its lane. If it is not, bank b grants nothing
in that cycle. Of two requests, the older is the one accepted in the earlier
cycle, or in the same cycle on the lower lane. A granted request leaves its
queue at the end of the cycle. A request granted in cycle a+1+w has waited w
cycles. Because the oldest request of all is granted in every cycle, w is at
most 7.

It follows that each bank serves its requests in acceptance order, and that
the responses of a lane come back in the order in which its lookups were
accepted. Inserts and lookups take part in arbitration alike.

A commit or squash presented in cycle k drops, in cycle k+3, every insert
still in a queue that was accepted in cycle k or earlier and whose slot the
event frees (see `Commit and squash`_). An insert dropped in cycle c still
takes part in arbitration in cycle c, and if it is granted its bank receives
nothing in that slot. It leaves the queue at the end of cycle c.

A gather of 64 elements is accepted in 16 cycles when element i is presented
on lane i mod 4 in cycle i div 4 and the four elements of each cycle go to
four different banks. Every head is then granted in the cycle after its
acceptance and ``lane_req_ready`` stays 1. The sustained workload of the
testbench uses this order and reports ``FIGURE gather_cycles`` (cycles from
the first to the last acceptance of a gather, inclusive) and
``FIGURE lookup_latency`` (the largest acceptance-to-response count of a
lookup that did not wait).


Address hash
------------

The doubleword address ``addr[52:0]`` selects the bank and the set:

.. code-block:: text

   fold[8:0]  = addr[17:9] ^ addr[26:18] ^ addr[35:27] ^ addr[44:36] ^ {1'b0, addr[52:45]}
   index[8:0] = addr[8:0] ^ fold[8:0]
   bank       = index[2:0]
   set        = index[8:3]

Requests meet in a bank only when their addresses hash to the same bank, and
compete for the entries of a set only when they also hash to the same set.


Responses
---------

A lookup accepted in cycle a and granted after w cycles of waiting is
answered in cycle r = a + 7 + w on its own lane. ``lane_rsp_valid`` is 1 for
that one cycle, and ``lane_rsp_tag`` carries the lookup's tag. A lookup that
does not wait is answered 7 cycles after its acceptance. Inserts get no
response. The response has no ready, so the lane must take it in cycle r.
The other response outputs have no meaning while ``lane_rsp_valid`` is 0.

The result reflects exactly the commits and squashes presented in cycles up
to r - 7 (that is, up to a + w), and exactly the inserts to the lookup's bank
that were accepted before the lookup. This point is the lookup's live sample.
Its cycle, a + w, is also called the lookup's decision cycle below.

The result is either a replay or a forwarding result. Replay is described
under `Spill and replay`_. Otherwise ``lane_rsp_replay`` is 0 and the bytes
are chosen as follows. Let the lookup have address A and age g. A candidate
is the stored element of one store at address A (the merge of that store's
inserts to A, see `Reference behaviour`_) for which both of the following
hold at the live sample:

* The store is in flight, which means that no commit or squash presented
  since the acceptance of its inserts has freed its slot.
* The store is older than the lookup, which means that d = (g - s) mod 128
  lies in 1 to 64, where s is the store's SSN.

For each byte i, ``lane_rsp_mask`` bit i is 1 when at least one candidate
has mask bit i set, and byte i of ``lane_rsp_data`` is then byte i of the
candidate with the smallest d among those. Bytes with mask bit 0 are 0. Two
different stores never have the same d, so the choice is unique. A store
whose SSN equals g is younger than the lookup (d = 0) and is not forwarded.


Stores in flight
----------------

The unit tracks the stores in flight in a live set of 64 slots and a 7-bit
head, the SSN of the oldest store in flight. After a core reset every slot is
clear and the head is 0. An accepted insert marks the slot of its SSN live.

Commit and squash
~~~~~~~~~~~~~~~~~

A commit and a squash can be presented in the same cycle. The unit applies
them in this order, with ``head`` the value before the cycle:

1. Commit, when ``commit_valid`` is 1. The slot of ``commit_ssn`` is freed,
   and ``head`` becomes ``commit_ssn`` + 1. The slot is freed even if it was
   not live.
2. Squash, when ``squash_valid`` is 1. With ``head`` as left by step 1, let
   q = (``squash_ssn`` - ``head``) mod 128. If q is 63 or less, every slot s
   with ((s - ``head``) mod 64) >= q is freed. If q is 64 or more, nothing is
   freed. A squash leaves the head unchanged.

The slots freed in one cycle form that cycle's free set. A free set clears
the live bits of its slots, every stored element of those slots in every
bank, the spill marks of those slots in every bank, and every insert of those
slots that is older than the event and has not yet taken effect.

An insert accepted in cycle a is older than a commit or squash presented in
cycle k exactly when a <= k. An insert accepted in the same cycle as the
event is therefore cleared by it. An insert accepted after the event belongs
to a new store that reuses the SSN, and is kept.

The 7-bit head decides a squash with 64 stores in flight, when both ends of
the range share one slot:

.. list-table::
   :header-rows: 1
   :widths: 20 20 15 45

   * - head
     - ``squash_ssn``
     - q
     - slots freed
   * - 0
     - 0
     - 0
     - all 64 (the squash is at the head)
   * - 0
     - 64
     - 64
     - none (SSN 64 is younger than the 64 stores 0 to 63)
   * - 0
     - 20
     - 20
     - slots 20 to 63
   * - 100
     - 120
     - 20
     - slots 56 to 63 and 0 to 35 (SSNs 120 to 127 and 0 to 35)

Commits must name the oldest store in flight, so ``commit_ssn`` equals
``head`` in every commit. A commit of another SSN frees only its own slot and
still moves the head to ``commit_ssn`` + 1.

Spill and replay
~~~~~~~~~~~~~~~~

An insert that finds no entry of its own address and store and no free entry
in its set is spilled. It is not stored, and the bank marks the insert's slot
as spilled. Inserts never wait for space. A lookup is answered with
``lane_rsp_replay`` = 1, mask 0 and data 0 when, at its live sample, its bank
holds a spill mark for a slot s that is live and older than the lookup. Here
s is older than a lookup of age g when ((s - head) mod 64) < n, where
n = (g - head) mod 128 and head is the head at the live sample. For n of 64
or more every live slot counts as older. For a lookup whose age lies within
64 of the head this is the same test as d in 1 to 64 above.

A spill mark stays until the slot is freed. Replay does not depend on the
lookup's address or set, only on its bank. A spill in another bank does not
cause a replay, because it cannot hold the lookup's address. A lookup that
replays is presented again by the lane as a new request, normally after the
spilled store has committed. Spill marks are also set by memory BIST (see
`Memory BIST`_).


Reference behaviour
-------------------

The following model gives the visible result of every request. The unit
keeps the live set and head above. Each bank keeps a spill mark per slot and,
per set, at most ``WAYS`` stored elements. A stored element holds an address,
an SSN, a mask and data. One bank never holds two elements with the same
address and SSN.

Each accepted request takes effect at its bank in its decision cycle a + w,
where w follows from the arbitration above. Requests of one bank take effect
in acceptance order, at most one per cycle. The model steps through the
cycles, and in cycle t it does the following:

1. Every insert accepted in cycle t marks its slot live.
2. The commit and squash presented in cycle t are applied as under
   `Commit and squash`_. For each freed slot the live bit is cleared, every
   element and spill mark of the slot is removed in every bank, and every
   insert of the slot accepted in cycle t or earlier that has not yet taken
   effect is dropped.
3. Every request whose decision cycle is t takes effect at its bank.

An insert with address A, SSN s, mask m and data x takes effect as follows:

* Merge. If the bank holds an element with address A and SSN s, the bytes of
  x with mask bit 1 overwrite that element's bytes, and m is ORed into its
  mask.
* Allocate. Otherwise, if the set of A holds fewer than ``WAYS`` elements, a
  new element {A, s, m, x} is added.
* Spill. Otherwise nothing is stored, and slot s is marked spilled in this
  bank.

A lookup takes effect by being answered from the state at that point, with
the replay test first and the forwarding rule second. Its response appears
7 cycles later, in cycle r.

An insert with an all-zero mask is treated like any other. It can take an
entry and forwards nothing.

The waiting time w of a lookup is seen at the port (w = r - a - 7). The
waiting time of an insert is not seen, and it matters in one case only. A
set is full when the insert is accepted, and an element of it is freed by
a commit or squash presented while the insert waits. The insert allocates if
the event is presented no later than its decision cycle, and spills
otherwise. A reference model must therefore follow the arbitration exactly.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - Requests of several lanes to one bank in one cycle
     - The lowest lane is granted first and the others wait, one cycle per
       request ahead of them.
   * - Insert and lookup to one address in one cycle
     - The lookup sees the insert only if the insert is on a lower lane.
   * - Two inserts of one store to one doubleword
     - One element. The later accepted insert overwrites the bytes that
       overlap, and the masks are ORed. Two inserts accepted in one cycle are
       ordered by lane.
   * - Inserts of different stores to one doubleword
     - Separate elements, each taking an entry of the set. A lookup takes
       each byte from the youngest older store.
   * - Insert accepted in cycle a, commit or squash that frees its slot
       presented in cycle k
     - For a <= k the insert is cleared and never forwards to a lookup whose
       live sample is k or later. For a > k the insert belongs to the new
       store of that SSN and is kept.
   * - Lookup with live sample a + w, commit or squash presented in cycle k
     - The event is reflected in the result exactly when k <= a + w.
   * - Commit and squash in one cycle
     - The commit is applied first, and the squash distance is taken from
       the new head.
   * - Insert to a full set
     - The insert spills at once and the lane is not held. Younger lookups
       to that bank replay while the store is in flight.
   * - Full set with an element freed while the insert waits
     - Decided by the insert's decision cycle, as under
       `Reference behaviour`_.
   * - Spill and a later lookup of the same bank
     - Replay when the lookup is accepted after the spilled insert and the
       store is live and older at the lookup's live sample.
   * - Spill and a lookup accepted before the spilled insert
     - No replay and no effect.
   * - Lookup after the spilled store commits or is squashed
     - No replay when the commit or squash is presented no later than the
       lookup's live sample.
   * - Insert waiting at the port when its store is squashed
     - The lane withdraws it from the cycle after the squash. If it is still
       presented, it is accepted as an insert of that SSN.
   * - Memory BIST requested during traffic
     - The lanes are held. Accepted requests complete normally. Stores in
       flight when the run starts are spilled in every bank until they
       commit or are squashed.
   * - Core reset during traffic
     - Requests in flight are lost and no response is given for them.
   * - CONTROL write and the start of the lane hold, core status change and
       STATUS
     - The order is free within the synchroniser delay of two to three
       cycles of the receiving clock, because the clocks are asynchronous.
       STATUS shows a change of the core's status in every read whose
       address phase ends four or more ``hclk`` cycles after the change,
       and in none that ends less than two cycles after it. A read that
       waits out a fabric reset counts from the end of its wait.

No other request can meet another on an address or a resource in a way that
the model above does not decide.


Lane obligations
----------------

The unit gives the results above only if the lanes and the core keep these
rules:

* A store's SSN is taken in order from the head, and at most 64 stores are
  in flight, so the SSN of every insert lies within 63 of the head.
* Every insert of a store is accepted no later than the cycle in which the
  store's commit is presented.
* An insert of a store that is squashed in cycle k may be accepted in cycle
  k, and must be withdrawn from cycle k+1 on (``lane_req_valid`` low, or
  another request in its place). The unit cannot tell an insert of the
  squashed store from one of a new store that reuses the SSN.
* A lookup's age lies within 64 of the head at its live sample, so no store
  younger than a lookup commits before the lookup's response.
* The inserts of a store that is older than a lookup are accepted before the
  lookup, or the lookup does not see them.
* After a core reset the first store has SSN 0, and ``commit_valid`` and
  ``squash_valid`` stay 0 until the first cycle in which ``lane_req_ready``
  is 1, and may be presented in that cycle.


Registers
---------

The registers sit on ``hclk`` at the offsets below. Every register is 32
bits wide.

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 20 35

   * - offset
     - name
     - access
     - reset value
     - content
   * - 0x000
     - CONFIG
     - read only
     - 0x0804_0804
     - sizes of this build
   * - 0x004
     - CONTROL
     - read and write
     - 0x0000_0000
     - memory BIST request
   * - 0x008
     - STATUS
     - read only
     - 0x0000_0000
     - memory BIST status

CONFIG:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - value
   * - 7:0
     - ways
     - ``WAYS``
   * - 15:8
     - banks
     - ``BANKS`` (8)
   * - 23:16
     - lanes
     - ``LANES`` (4)
   * - 31:24
     - window
     - 8, the entries of each bank's window of recent inserts

CONTROL:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 0
     - mbist_request
     - 1 requests a memory BIST run. Writing 0 clears done and fail. A
       level: writing 1 while it is 1 has no effect.
   * - 31:1
     -
     - read as 0, writes ignored

STATUS:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 0
     - busy
     - a run holds the lanes or is running
   * - 1
     - done
     - the run has finished, until mbist_request returns to 0
   * - 2
     - fail
     - some array miscompared during the run, 0 while done is 0
   * - 7:3
     -
     - 0
   * - 15:8
     - bank_fail
     - bit 8 + b is 1 when bank b miscompared, 0 while done is 0
   * - 31:16
     -
     - 0

A transfer acts when ``ahb_sel``, ``ahb_ready`` and a NONSEQ or SEQ
``ahb_trans`` are present in its address phase. Write data is taken in the
following data phase, as usual for AHB-Lite.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - transfer
     - response
   * - ``ahb_sel`` 0, ``ahb_ready`` 0, IDLE or BUSY
     - no action, OKAY without wait states
   * - word read (``ahb_size`` 2) at 0x000, 0x004 or 0x008
     - OKAY without wait states, register value on ``ahb_rdata``
   * - word write at 0x004
     - OKAY without wait states, CONTROL written
   * - word write at 0x000 or 0x008
     - OKAY without wait states, write ignored
   * - any other address, or any other size
     - ERROR in two cycles, nothing written. In the first cycle
       ``ahb_readyout`` is 0 and ``ahb_resp`` 1, in the second both are 1.

``ahb_rdata`` has a meaning only in the data phase of an OKAY read. The
first transfer after a fabric reset can have wait states, as given under
`Resets`_. A read
returns the effect of every earlier write, including a write in the
immediately preceding transfer.


Memory BIST
-----------

Software runs the memory BIST of every array in this order:

1. Write 1 to CONTROL.
2. Poll STATUS until done is 1.
3. Read fail and bank_fail.
4. Write 0 to CONTROL. Done and fail then clear.

The core sees the request through a synchroniser. It then holds
``lane_req_ready`` low on every lane, waits until every lane queue is empty
and 8 more cycles so that the banks are idle, and starts every bank. Requests
accepted before the hold complete normally, responses included. Each bank
removes all its stored elements and marks every live slot as spilled, then
runs March C- on all eight of its arrays. When every bank has finished, done
and fail are set and the lanes are released. From the hold to done takes at
most 1,000 core cycles.

The run leaves no stored data behind. Every store that was in flight when the
run started is marked spilled in every bank, so every later lookup younger
than such a store replays until it commits or is squashed. Commits and
squashes are taken normally during the run. An insert held at a lane port
during the run is accepted afterwards like any other.

``lane_req_ready`` is 0 from the fifth rising edge of ``clk`` after the data
phase of the CONTROL write at the latest, or from the twelfth after an
earlier run released the lanes, whichever is later.

Once the lanes are held, the run completes even if mbist_request is cleared.
Done and fail are then cleared when the run ends. A request cleared before
the lanes are held may start a run, which then completes with done and fail
clear, or none. A new run can be requested only after done and fail have
been cleared.


Resets
------

``rst_n`` and ``hresetn`` are asynchronous inputs, each taken through a
two-flop synchroniser of its own clock. Every flop behind them has a
synchronous reset. Each reset must be held low for at least four cycles of
its own running clock. The two domains can be reset alone.

Core reset (``rst_n`` low):

* The core logic enters reset no later than the fourth rising edge of
  ``clk`` after ``rst_n`` falls, and works normally until then. From that
  edge ``lane_req_ready`` and ``lane_rsp_valid`` are 0 until the reset
  ends. Requests in flight and their responses are lost.
* The live set is cleared and the head is 0. Every bank loses its stored
  elements, spill marks and pipeline contents. The lane queues are emptied.
* Commits and squashes presented during the reset are ignored.
* A memory BIST run in progress is abandoned. STATUS shows busy, done and
  fail as 0 once the synchronisers have passed the reset.
* ``lane_req_ready`` rises no later than the fourth rising edge of ``clk``
  after ``rst_n`` rises, and the first request accepted is served normally.
  If CONTROL still requests a run, a new run starts after the reset, and
  requests accepted before the lanes are held complete normally.
* The fabric registers keep their values.

Fabric reset (``hresetn`` low):

* The fabric logic enters reset no later than the fourth rising edge of
  ``hclk`` after ``hresetn`` falls. ``ahb_readyout`` is 1 during the reset,
  and every transfer from the first cycle after ``hresetn`` rises is served
  normally. A transfer whose address phase ends while the fabric logic is
  still in reset is served with one or two wait states.
* CONTROL is cleared. STATUS keeps showing the core's status. The lanes, the
  live set and the banks are not affected.
* A run that already holds the lanes completes and releases them. Its done
  and fail clear when it ends, because the request is 0.


Test ports and modes
--------------------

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
     - ``clk`` and ``hclk``. The test clocks are unused.
   * - capture
     - 1
     - 0
     - ``test_clk0`` to ``test_clk3``, one group pulsed per capture cycle
   * - shift
     - 1
     - 1
     - ``test_clk0`` to ``test_clk3``, group g rising at 2.5 g ns in each
       10 ns period

Scan group g holds banks g and g+4. The flops of the top level, including
those on ``hclk``, are in group 0 and run on ``test_clk0`` in both test
modes. Between the last shift cycle and a capture cycle the tester leaves one
idle test clock period, in which ``scan_en`` falls. In each capture cycle
exactly one group's test clock pulses and the other three stay low.

Chains are stitched after placement, so in the RTL ``scan_in`` is not read
and ``scan_out`` is 0. Inside a bank a chain holds at most 400 flops and the
chains differ in length by at most 10%. A chain that leaves a group ends in a
lockup latch, and chains cross only from group 0 to 1, 1 to 2 and 2 to 3.
The length, groups and order of every chain are given in the chain and group
description generated with the final netlist.

In shift, the SRAM read and write enables are held low. In both test modes
each SRAM wrapper returns its write data as read data, so the logic after the
arrays is controlled and observed by scan.
