Protocol models
===============

The ordering and replay rules of Mesquite-SGF are checked in two Murphi models
before the RTL is written. ``sgf_messages`` follows the requests from the lane
ports through the lane queues and the bank arbiters to the banks, together with
the live set, its free events and memory BIST. ``sgf_bank_pipe`` follows one bank
cycle by cycle through R2 to R5, with its way state, SRAM, window and spill marks.
Both run in rumur at the smallest size at which requests collide, and each
compares the design with a reference held in the model's own state. A message
that a state does not expect stops the check with an error, and so does a read of
a value that the model holds undefined.

Each rule that an earlier plan or review case got wrong can be weakened in its
model by a constant, 0 in the shipped model. Every weakened model fails, and its
counterexample is kept as a case in ``tests/cases`` for the testbench.


Case files
----------

A case file in ``tests/cases/cex_*.txt`` holds the traffic of one
counterexample at the lane, commit and squash ports in the testbench's
scenario format, which the header of the testbench defines. Lines that begin
with ``#`` are comments. Each file starts from a core reset with every lane
queue empty and no store in flight. The commands of one cycle are followed by
``step``, so the n-th ``step`` ends cycle n - 1 of the counterexample, and an
``expect`` line after a lookup states its response (lane, tag, replay, mask,
data). The testbench also checks every response, including its exact cycle
r = a + 7 + w, against its reference model. Stores are allocated by the core
in SSN order from 0, and a squash rewinds the next SSN to the squashed one.
The ``cases`` run of the testbench runs every file listed in
``tests/cases/index.txt``.

Addresses are chosen by the hash of the interface specification. 0x000, 0x201,
0x402 and 0x603 all map to bank 0, set 0 with four different keys, 0x008 maps
to bank 0, set 1, and 0x001 maps to bank 1.


Running the models
------------------

``make -C model all`` generates each verifier with ``rumur --threads 4``,
compiles it with ``gcc -O2 -mcx16 -pthread`` under ``build/model`` and runs it,
and ``make -C model sgf_messages`` or ``sgf_bank_pipe`` runs one model. The
target fails on any error and on a deadlock, which rumur detects in its
stuttering mode. ``make -C model weak`` builds every weakened model in
``build/model/weak`` and fails unless each one stops with its expected error.
None of the targets runs in CI.

.. list-table:: Figures of ``make -C model all`` and ``make -C model weak``
   :header-rows: 1
   :widths: 30 25 15 15 15

   * - model
     - weakened rule
     - result
     - states
     - seconds
   * - ``sgf_messages``
     - none
     - no error
     - 2,003,562
     - 152
   * - ``sgf_bank_pipe``
     - none
     - no error
     - 4,698,415
     - 164
   * - ``sgf_messages``
     - ``ARBITER`` = 1
     - error
     - 7,028
     - 0
   * - ``sgf_messages``
     - ``ARBITER`` = 2
     - error
     - 1,693
     - 0
   * - ``sgf_messages``
     - ``FREE_MISSES_QUEUE`` = 1
     - error
     - 51,140
     - 2
   * - ``sgf_messages``
     - ``REPLAY_AT_RESPONSE`` = 1
     - error
     - 6,552,843
     - 215
   * - ``sgf_messages``
     - ``ISSUE_BEHIND_HEAD`` = 1
     - error
     - 4,521
     - 0
   * - ``sgf_bank_pipe``
     - ``WAY_STATE_AT_WRITE`` = 1
     - error
     - 344
     - 0
   * - ``sgf_bank_pipe``
     - ``SRAM_OVER_WINDOW`` = 1
     - error
     - 628
     - 0

The seconds are those reported by the verifier on a shared 15-core machine under
a load of about 10, and ``make -C model all`` took 6 min 17 s including the two
compilations. An earlier run of the same models under a load of about 9 took
112 s and 131 s. The states of a failing run vary from run to run, because the
four threads reach the error in different orders.

``make -C model liveness`` checks the liveness property that the lane queues and
bank pipelines can always drain with memory BIST idle, on ``sgf_messages`` with
one bank. It passed with 562,169 states in 164 s, and failed as it must when the
end of a memory BIST run was removed. It is not part of ``all``, because rumur's
liveness pass on the two-bank model takes far longer than the time allowed.


Message model
-------------

``sgf_messages`` steps the whole unit one core cycle per rule. In every cycle
each lane may present a request, and the core may present a commit, a squash, or
both. The lane queues, the per-bank arbitration on wait counts, the bank input
register R2 with its ``waited`` bit, the bank decision in cycle 3, the live set
with its input register and its registered outputs, the banks' local copies
``live_b``, ``head_b`` and ``free_b``, the D = 3 drops and the memory BIST
controller are modelled as the specification states them. The bank behind R3 is
reduced to what ordering needs. The address of bank 0 is the only one in its set
that can take a new entry, so a second store to it spills.

.. list-table:: Sizes of ``sgf_messages``
   :header-rows: 1
   :widths: 35 25 40

   * - item
     - model
     - design
   * - lanes, queue entries per lane
     - 2, 2
     - 4, 2
   * - wait count limit
     - 3
     - 7
   * - banks
     - 2
     - 8
   * - addresses
     - 1 in bank 0, lookups only in bank 1
     - any
   * - entries free for the address
     - 1
     - ``WAYS``
   * - slots, SSN modulus
     - 2, 4
     - 64, 128
   * - bytes, data
     - 1, the identity of the store
     - 8, 64 bits
   * - requests in the lane queues and in R2 and R3
     - at most 4
     - 8 in the queues
   * - commits and squashes
     - one in the live set pipeline at a time
     - one of each per cycle
   * - ``DRAIN_CYCLES``
     - 4
     - 8

The reference is the bank as the interface specification describes it. Each
request takes effect at its bank in its decision cycle a + w, in which the
reference decides an insert (merge or allocate, spill, or drop when its store has
been freed since it was accepted) and answers a lookup (replay, the youngest
older store, or nothing). Commits and squashes act on the reference in the cycle
in which they are presented. Each decision travels with its access to cycle 3,
where the bank's own decision must match it.

.. list-table:: Checks of ``sgf_messages``
   :header-rows: 1
   :widths: 45 55

   * - error
     - property
   * - a bank passes an older request
     - acceptance order per bank
   * - a lane issues two requests in one cycle
     - response order per lane, whose responses never collide
   * - a request waits too long
     - every request is granted within 3 cycles
   * - lookup result differs from the reference
     - data and replay at the live sample
   * - the bank keeps an insert of a freed store, the bank drops an insert
       that the reference keeps, the bank stores an insert that the reference
       spills, the bank spills where the reference stores
     - an entry is written only by its own store, and only when the reference
       writes it (ownership)
   * - an insert of a freed store outlives its free event, an element of a
       freed store outlives its free event
     - every insert, entry and spill mark of a freed store is gone at the end
       of the event's local cycle
   * - memory BIST starts with an access in the bank, an access reaches a bank
       during memory BIST
     - the drain before memory BIST and the lane hold during it

Each check was seen to fail once, either in a weakened model above or on a
deliberately broken copy of the model (allocation without the ``live_b`` term,
an R2 drop that ignores ``waited``, forwarding without the live check, entries
kept across a free event, a drain of 0 cycles, lanes accepting during the run,
no spill marks at the start of memory BIST, the replay test with <= for <, the
killed grant passed to R2, an R3 drop removed, and an arbiter that stalls when
both lanes ask for one bank).

The model leaves out more than one address per bank, the hash, sets, ways and the
window (all in ``sgf_bank_pipe``), byte masks and merging, responses after cycle
3 (they only carry the result), resets, the AHB-Lite side of memory BIST and the
March C- run itself, and a lane retrying a replayed lookup (any later lookup is
allowed anyway). Two commits or squashes are never closer than three cycles. The
rule that a bank grants nothing while its oldest request waits behind its lane's
head needs three lanes to matter and is not exercised, and a lane issuing its
newer request while the older one waits for another bank needs more requests in
flight than the model allows, so that rule fails in the model only as a lane
issuing two requests in one cycle.


Bank pipeline model
-------------------

``sgf_bank_pipe`` steps one bank one core cycle per rule. In every cycle one
access may enter R2 and the core may present a commit or a squash. The live set
is modelled as in ``sgf_messages``. Cycle 3 reads the way state and the SRAM
copies of the set, compares the window, decides an insert (drop, merge into the
newest window entry or a way that is not excluded, allocate the lowest way that
is not valid or whose slot is not live in ``live_b``, spill) and answers a
lookup byte by byte. Cycle 4 writes the SRAM at the end of the cycle. The SRAM
copy of a way written by the insert in cycle 4 or 5 is excluded, a read of the
way written on the same edge counts as X, and the free event clears ways, window
entries, spill marks and the inserts in R2 (with ``waited``), R3 and R4.

.. list-table:: Sizes of ``sgf_bank_pipe``
   :header-rows: 1
   :widths: 35 25 40

   * - item
     - model
     - design
   * - sets, ways, window entries
     - 1, 2, 2
     - 64, ``WAYS``, 8
   * - keys
     - 2, the second with whole words of 0
     - 2^44
   * - bytes, bits of data per byte
     - 2, 1
     - 8, 8
   * - masks
     - 01 and 11
     - any
   * - slots, SSN modulus
     - 2, 4
     - 64, 128
   * - accesses in R2 to R4
     - at most 2 after an arrival
     - 3
   * - commits and squashes
     - one in the live set pipeline at a time, no squash at the tail
     - one of each per cycle

The reference is the set as the interface specification describes it, delayed
to cycle 3. It keeps up to two elements and a spill mark per slot. An insert
merges into the element of its key and SSN, takes a free element or spills, and
a lookup takes each byte from the older element with the smallest age distance.
An event presented in cycle k removes the elements and marks of the stores it
freed in cycle k + 3, counted by the model itself and not by ``free_b``. Data are
not chosen freely. Each written byte takes the complement of the byte it
overwrites in the reference, and a byte written for the first time takes the
parity of the SSN, so a stale copy always differs from the reference.

.. list-table:: Checks of ``sgf_bank_pipe``
   :header-rows: 1
   :widths: 45 55

   * - error
     - property
   * - lookup bytes differ from the reference, lookup replay differs from the
       reference
     - data and replay at the live sample
   * - the bank decides an insert differently from the reference
     - drop, merge, allocate and spill as the interface specification states
   * - two inserts take one way
     - a way is allocated only when no insert in cycle 4 writes it (ownership)
   * - a lookup compares the X word of a way written on the same edge, an
       insert compares the X word of a way written on the same edge, a lookup
       compares a way before its first write
     - the SRAM exclusion
   * - an insert of a freed store outlives its free event
     - the D = 3 drops in R2 and R3

Each check was seen to fail once, in a weakened model or on a broken copy
(allocation without the ``live_b`` term, no R2 drop, no exclusion of the way
written in cycle 5 for lookups and for inserts, the replay test with <= for <,
and a merge that keeps only the new mask). A copy without the exclusion of the way
written in cycle 4 stops at rumur's check of a read of an undefined SRAM word.

The model leaves out more than one set, window depths other than 2, more than two
ways, memory BIST, the lane queues and arbitration (an access arrives in R2 with
its ``waited`` bit, which ``sgf_messages`` covers), responses after cycle 3, and
squashes that free no store in flight. An access enters R2 only while at most one
of R2, R3 and R4 holds an access, so three back-to-back accesses are not
explored. A lookup therefore meets an insert in cycle 4 or one in cycle 5 but
never both. The depth of the window is therefore not checked, and the model also
passes with a window of one entry. Lookups are made to the first key only, and data
values are fixed by the rule above rather than chosen.


Decisions
---------

The writer of the models decided the following. Each one is a property of the
models, not of the design, unless it says otherwise.

1. SSNs in the models are kept relative to the oldest store in flight. Every
   commit renumbers all SSNs, slots and heads by one, which divides the state
   space by four. Traces therefore show a committed store's SSN as 3.
2. Two slots and SSNs modulo 4 alias much sooner than 64 slots and 128 SSNs. A
   store younger than a lookup does not commit before the lookup's live sample,
   which is the lane obligation of in-order retirement in the interface
   specification, and a lookup younger than a squash point is not checked,
   because its gather was squashed. A run of ``sgf_messages`` without the first
   restriction also passed (2,006,366 states), because at this size a store
   that did not exist at a lookup's acceptance reaches the bank after it.
3. The message model's reference steps at the decision cycle a + w, as the
   interface specification defines it. The pipeline model's reference steps in
   cycle 3 and counts the delay of each free event itself, which needs no
   decision to travel down the pipe.
4. In ``sgf_messages`` the datum of an insert is the identity of its store, so a
   byte of the wrong store is always seen. Merging within one store is left to
   ``sgf_bank_pipe``.
5. An insert's fate in ``sgf_messages`` is decided by its bank alone. The
   address has one entry left in its set, so the second store spills. Bank 1
   has no stored address and receives only lookups younger than every store,
   to make the arbitration of two banks visible at a small cost.
6. In ``sgf_bank_pipe`` an access enters R2 directly. An insert that waited is
   offered only while a free event reaches R2 in its cycle 2, because
   ``waited`` matters only then, and an insert of a freed store is offered only
   where it can still be in flight (accepted in the event's cycle without
   waiting, or waited). The live set sees each insert in the cycle after its
   acceptance, as in the design.
7. A queue entry that the free event drops in the cycle in which it is granted
   passes nothing to its bank, and the bank stays idle in that slot. This is the
   rule of the specification, and the models check it.
8. An insert counts a way whose slot is not live in ``live_b`` as free. This is
   the rule of the specification, and without it an insert whose decision cycle
   is the cycle of a commit spills although the reference allocates.
9. A lookup compares the R5 way as X and a way not yet written as undefined, and
   both are errors, so the exclusion is checked without modelling X values.
10. Progress is checked by bounds rather than by rumur's liveness pass, which
    runs only on the one-bank model. Every request is granted within 3 cycles,
    every freed insert and entry is gone at the end of the event's local cycle,
    and memory BIST starts only on an empty bank.
    Rumur's deadlock detection is on, but the environment can always present
    another cycle, so it finds only a state without any enabled rule.


Findings
--------

The models found no error in the rules of the specification. Each rule below is
needed, because its model fails without it.

* The D = 3 drop of queue entries whose wait count is 2 or more, including a
  granted one, which must not reach its bank.
* The ``waited`` bit in R2. Without it, an insert of a new store in a freed slot,
  accepted in the cycle after the event, is dropped.
* Counting a way whose slot is not live in ``live_b`` as free at allocation.
* The exclusion of the SRAM copies written in cycles 4 and 5, for inserts as
  well as lookups.
* Replay judged at the live sample from the bank's own spill marks, and the
  spill marks set at the start of memory BIST.

The memory BIST start marks as spilled the stores whose free event is still on
its way to the banks. This is harmless, because those marks clear before any
lookup accepted after the run reaches its live sample.


Counterexamples
---------------

The traces below are rumur's, shortened to the rules fired and the state that
matters. The short ones come from single-thread runs, which stop at a shortest
trace, and the R2-4 trace from a four-thread run. SSNs are as the model
renumbers them.

DR-1, way state read before the previous insert's update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sgf_bank_pipe`` with ``WAY_STATE_AT_WRITE`` = 1 updates the way state when the
SRAM write lands, as the first plan did (design review DR-1). Two inserts of
store 0 to keys 0 and 1 of one set, one cycle apart, take way 0 together.

.. code-block:: text

   Rule "insert", offset: 0, waited: false, key: 0, wide: false  r2: key 0, ssn 0, mask 01
   Rule "insert", offset: 0, waited: false, key: 1, wide: true   r2: key 1, mask 11, r3: key 0
   Rule "no access"                                             r4: way 0, key 0, window[0]: way 0
   Rule "no access"                                             r3 (key 1) allocates way 0
   error: two inserts take one way

The case is ``tests/cases/cex_way_state_at_write.txt``. Eight further inserts push
both entries out of the window, so the lookups read the ways.

DR-2, round-robin and fixed-priority arbiters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sgf_messages`` with ``ARBITER`` = 1 (round robin) serves lane 0 in cycle 1 and
then prefers lane 1, which passes the request that lane 0 had accepted in the
same cycle.

.. code-block:: text

   cycle 0: lane 0 insert, bank 0, ssn 0
   cycle 1: lane 0 insert, lane 1 insert, both bank 0; cycle 0's insert granted, pointer 1
   cycle 2: bank 0 grants lane 1 before lane 0
   error: a bank passes an older request

With ``ARBITER`` = 2 (lane 0 always first) lane 0's insert of cycle 1 passes lane
1's insert of cycle 0. The cases ``cex_round_robin_arbiter.txt`` and
``cex_fixed_priority_arbiter.txt`` make the younger request a lookup of the
address, which then misses the older insert's byte.

DR-3, free event that misses an insert waiting in a queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sgf_messages`` with ``FREE_MISSES_QUEUE`` = 1 clears only R2, R3, the entries
and the spill marks.

.. code-block:: text

   cycle 0: lane 0 and lane 1 insert store 0 to bank 0
   cycle 1: lane 0 and lane 1 insert store 0 again, commit ssn 0; lane 0's first granted
   cycle 2: lane 1's first granted (waited); the others wait
   cycle 3: lane 0's second granted
   cycle 4: free event of cycle 1 is local; lane 1's second, with wait count 2,
            is granted and passed to R2 instead of dropped
   error: an insert of a freed store outlives its free event

The case ``cex_free_misses_queue.txt`` uses a squash instead of the commit and
reuses SSN 0, so that a younger lookup would forward the revived byte.

R2-4, replay judged at the response
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sgf_messages`` with ``REPLAY_AT_RESPONSE`` = 1 takes the forwarding result at
the live sample and judges replay from the bank's spill marks, ``live_b`` and
``head_b`` in the lookup's cycle 6.

.. code-block:: text

   cycle 0: lane 1 insert store 0 to bank 0
   cycle 2: lane 1 insert store 1 to bank 0, decided in cycle 2 as a spill
   cycle 3: lane 1 lookup, bank 0, age 2; commit ssn 0
   cycle 4: lookup granted, reference answer at its sample (cycle 3): replay
   cycle 6: commit ssn 1 (shown as ssn 3 after renumbering)
   cycle 9: cycle 6 of the lookup, store 1 no longer live, no replay
   error: lookup result differs from the reference

The case ``cex_replay_at_response.txt`` fills the set with four elements of
store 0, so that the spill happens at the full size with ``WAYS`` = 4.

R2-2, SRAM copy being written used instead of the window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sgf_bank_pipe`` with ``SRAM_OVER_WINDOW`` = 1 removes the exclusion for lookups
and prefers the way copy to a window entry of the same distance.

.. code-block:: text

   Rule "insert", offset: 0, key: 0, wide: false   r2: insert key 0, ssn 0
   Rule "lookup", age: 1                           r2: lookup key 0, age 1, r3: insert
   Rule "no access"                                r3: lookup, r4: write of way 0, window[0]: way 0
   Rule "no access"                                the lookup reads way 0 before the write lands
   error: a lookup compares a way before its first write

The case ``cex_sram_over_window.txt`` adds lookups two cycles behind, where the
way read is X, and repeats both after a merge, where the stale copy lacks the new
byte.

R2-1, a lane issuing behind its head
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sgf_messages`` with ``ISSUE_BEHIND_HEAD`` = 1 lets a bank grant a request that
is not at the head of its lane.

.. code-block:: text

   cycle 0: lane 0 and lane 1 insert store 0 to bank 0
   cycle 1: lane 1 accepts a lookup to bank 1 behind its waiting insert
   cycle 2: bank 0 grants lane 1's head, bank 1 grants the lookup behind it
   error: a lane issues two requests in one cycle

The case ``cex_issue_behind_head.txt`` makes both of lane 1's requests lookups.
