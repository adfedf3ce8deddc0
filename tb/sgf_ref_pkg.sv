package sgf_ref_pkg;

  import sgf_pkg::*;

  typedef struct packed {
    logic valid;
    logic store;
    logic [ADDR_W-1:0] addr;
    logic [MASK_W-1:0] mask;
    logic [DATA_W-1:0] data;
    logic [SSN_W-1:0] age;
    logic [LANE_TAG_W-1:0] tag;
  } request_t;

  typedef struct packed {
    logic valid;
    logic [DATA_W-1:0] data;
    logic [MASK_W-1:0] mask;
    logic replay;
    logic [LANE_TAG_W-1:0] tag;
  } response_t;

  // ready rules in force
  typedef enum {
    READY_NORMAL,
    READY_ZERO,
    READY_LOOSE,
    READY_RESET_ENTRY,
    READY_RESET_EXIT,
    READY_MBIST_PENDING,
    READY_MBIST_HOLD,
    READY_MBIST_RUN
  } ready_mode_t;

  // address hash
  function automatic logic [8:0] hash_fold(logic [ADDR_W-1:0] addr);
    return addr[17:9] ^ addr[26:18] ^ addr[35:27] ^ addr[44:36] ^ {1'b0, addr[52:45]};
  endfunction

  function automatic logic [8:0] hash_index(logic [ADDR_W-1:0] addr);
    return addr[8:0] ^ hash_fold(addr);
  endfunction

  function automatic int bank_of(logic [ADDR_W-1:0] addr);
    logic [8:0] index;
    index = hash_index(addr);
    return int'(index[2:0]);
  endfunction

  function automatic int set_of(logic [ADDR_W-1:0] addr);
    logic [8:0] index;
    index = hash_index(addr);
    return int'(index[8:3]);
  endfunction

  function automatic logic [ADDR_W-1:0] address_of(int bank, int set, logic [KEY_W-1:0] key);
    logic [ADDR_W-1:0] addr;
    logic [8:0] index;
    addr = '0;
    addr[52:9] = key;
    index = {set[5:0], bank[2:0]};
    addr[8:0] = index ^ hash_fold(addr);
    return addr;
  endfunction

  function automatic logic [DATA_W-1:0] byte_mask(logic [MASK_W-1:0] mask);
    logic [DATA_W-1:0] bits;
    for (int i = 0; i < MASK_W; i++)
      bits[8*i +: 8] = {8{mask[i]}};
    return bits;
  endfunction

  // one accepted request
  class access;
    request_t request;
    int lane;
    int bank;
    int set;
    longint accepted;
    longint granted;
    int waited;
    bit killed;
  endclass

  // one stored element of a bank
  class element;
    logic [ADDR_W-1:0] addr;
    logic [SSN_W-1:0] ssn;
    logic [MASK_W-1:0] mask;
    logic [DATA_W-1:0] data;
  endclass

  class bank_state;
    element sets[SETS][$];
    logic [SLOTS-1:0] spilled;

    function new();
      clear();
    endfunction

    function void clear();
      for (int s = 0; s < SETS; s++)
        sets[s].delete();
      spilled = '0;
    endfunction

    function void free(logic [SLOTS-1:0] slots);
      for (int s = 0; s < SETS; s++) begin
        element kept[$];
        foreach (sets[s][i])
          if (!slots[sets[s][i].ssn[SLOT_W-1:0]])
            kept.push_back(sets[s][i]);
        sets[s] = kept;
      end
      spilled &= ~slots;
    endfunction

    function int elements();
      int count;
      count = 0;
      for (int s = 0; s < SETS; s++)
        count += sets[s].size();
      return count;
    endfunction
  endclass

  // expected response with what the figures need
  typedef struct {
    response_t response;
    longint accepted;
    int waited;
    int bank;
    logic [ADDR_W-1:0] addr;
    logic [SSN_W-1:0] age;
    logic [SSN_W-1:0] head_b;
    logic [SLOTS-1:0] live_b;
    logic [SLOTS-1:0] spilled;
  } expected_t;

  class sgf_model;

    // cycle now being processed: its outputs are checked, then its inputs applied
    longint cycle;

    access queue[LANES][$];
    access pipeline[$];
    bank_state banks[BANKS];

    // live set, registered events and their broadcast histories
    logic [SLOTS-1:0] live;
    logic [SSN_W-1:0] head;
    logic [SLOTS-1:0] live_history[4];
    logic [SSN_W-1:0] head_history[4];
    logic [SLOTS-1:0] free_history[4];
    logic event_commit_valid;
    logic [SSN_W-1:0] event_commit_ssn;
    logic event_squash_valid;
    logic [SSN_W-1:0] event_squash_ssn;
    logic [SLOTS-1:0] inserted_slots;

    // responses due, by cycle modulo 8
    expected_t due[8][LANES];
    bit due_valid[8][LANES];

    // ready rules
    ready_mode_t ready_mode;
    longint mode_since;
    longint mode_deadline;
    longint responses_optional_until;

    // core reset in force: inputs are ignored
    bit in_reset;

    // memory bist
    bit mbist_done;
    longint mbist_hold_cycle;
    longint mbist_empty_cycle;
    longint mbist_start_cycle;
    longint mbist_release_cycle;
    longint mbist_request_cycle;
    int mbist_runs;

    // bookkeeping
    bit trace;
    int errors;
    int printed;
    int max_printed;
    longint accepted_count;
    longint response_count;
    longint replay_count;
    longint forward_count;
    longint spill_count;
    longint merge_count;
    longint drop_count;
    longint queue_drop_count;
    longint killed_grant_count;
    int largest_wait;
    int lookup_latency;
    longint reset_exit_cycle;
    int reset_ready_delay;
    int reset_entry_delay;

    function new();
      for (int b = 0; b < BANKS; b++)
        banks[b] = new();
      errors = 0;
      trace = $test$plusargs("model_trace");
      printed = 0;
      max_printed = 40;
      cycle = 0;
      lookup_latency = 0;
      largest_wait = 0;
      accepted_count = 0;
      response_count = 0;
      replay_count = 0;
      forward_count = 0;
      spill_count = 0;
      merge_count = 0;
      drop_count = 0;
      queue_drop_count = 0;
      killed_grant_count = 0;
      mbist_runs = 0;
      reset_ready_delay = -1;
      in_reset = 0;
      wipe();
      ready_mode = READY_LOOSE;
      mode_since = 0;
      mode_deadline = 0;
      responses_optional_until = -1;
    endfunction

    function void fail(string text);
      errors++;
      if (printed < max_printed)
        $display("MISMATCH cycle %0d: %s", cycle, text);
      else if (printed == max_printed)
        $display("MISMATCH further mismatches not printed");
      printed++;
    endfunction

    // core state after a core reset
    function void wipe();
      for (int l = 0; l < LANES; l++)
        queue[l].delete();
      pipeline.delete();
      for (int b = 0; b < BANKS; b++)
        banks[b].clear();
      live = '0;
      head = '0;
      for (int i = 0; i < 4; i++) begin
        live_history[i] = '0;
        head_history[i] = '0;
        free_history[i] = '0;
      end
      event_commit_valid = 0;
      event_commit_ssn = '0;
      event_squash_valid = 0;
      event_squash_ssn = '0;
      inserted_slots = '0;
      for (int i = 0; i < 8; i++)
        for (int l = 0; l < LANES; l++)
          due_valid[i][l] = 0;
      mbist_done = 0;
    endfunction

    function void reset_held();
      wipe();
      in_reset = 1;
      set_mode(READY_ZERO, 0);
      responses_optional_until = -1;
    endfunction

    function logic [LANES-1:0] normal_ready();
      logic [LANES-1:0] ready;
      for (int l = 0; l < LANES; l++)
        ready[l] = queue[l].size() < 2;
      return ready;
    endfunction

    function bit idle();
      if (pipeline.size() != 0)
        return 0;
      for (int l = 0; l < LANES; l++)
        if (queue[l].size() != 0)
          return 0;
      return 1;
    endfunction

    function bit responses_pending();
      for (int i = 0; i < 8; i++)
        for (int l = 0; l < LANES; l++)
          if (due_valid[i][l])
            return 1;
      return 0;
    endfunction

    function int queued(int lane);
      return queue[lane].size();
    endfunction

    function logic [SLOTS-1:0] live_at_bank();
      return live_history[(cycle + 2) % 4];
    endfunction

    function logic [SSN_W-1:0] head_at_bank();
      return head_history[(cycle + 2) % 4];
    endfunction

    // true when an insert of any of these slots is still in a lane queue
    function bit queued_insert(logic [SLOTS-1:0] slots);
      for (int l = 0; l < LANES; l++)
        foreach (queue[l][i])
          if (queue[l][i].request.store && slots[queue[l][i].request.age[SLOT_W-1:0]])
            return 1;
      return 0;
    endfunction

    // the set of banks whose oldest queued request will be granted this cycle
    function bit all_heads_granted();
      access winner[BANKS];
      bit found[BANKS];
      for (int b = 0; b < BANKS; b++)
        found[b] = 0;
      for (int l = 0; l < LANES; l++)
        foreach (queue[l][i]) begin
          access x;
          x = queue[l][i];
          if (!found[x.bank] || older(x, winner[x.bank])) begin
            winner[x.bank] = x;
            found[x.bank] = 1;
          end
        end
      for (int l = 0; l < LANES; l++)
        foreach (queue[l][i])
          if (winner[queue[l][i].bank] != queue[l][i] || i != 0)
            return 0;
      return 1;
    endfunction

    // age order of queue entries
    function bit older(access x, access y);
      if (x.waited != y.waited)
        return x.waited > y.waited;
      if (x.lane != y.lane)
        return x.lane < y.lane;
      return x.accepted < y.accepted;
    endfunction

    // ready rule hooks
    function void set_mode(ready_mode_t mode, longint deadline);
      ready_mode = mode;
      mode_since = cycle;
      mode_deadline = deadline;
    endfunction

    function void reset_asserted();
      reset_entry_delay = -1;
      set_mode(READY_RESET_ENTRY, cycle + 4);
      responses_optional_until = cycle + 3;
    endfunction

    function void reset_released();
      wipe();
      in_reset = 0;
      reset_exit_cycle = cycle;
      set_mode(READY_RESET_EXIT, cycle + 4);
    endfunction

    function void mbist_requested();
      if (mbist_done)
        return;
      if (ready_mode == READY_NORMAL || ready_mode == READY_LOOSE) begin
        mbist_request_cycle = cycle;
        set_mode(READY_MBIST_PENDING, cycle + 6);
      end
    endfunction

    function void mbist_cleared();
      mbist_done = 0;
    endfunction

    // bank effect of a memory bist start
    function void mbist_start();
      logic [SLOTS-1:0] live_b;
      live_b = live_at_bank();
      for (int b = 0; b < BANKS; b++) begin
        logic [SLOTS-1:0] marks;
        marks = banks[b].spilled | live_b;
        banks[b].clear();
        banks[b].spilled = marks;
      end
      mbist_start_cycle = cycle;
    endfunction

    // outputs of the current cycle
    function void check(logic [LANES-1:0] ready, response_t response[LANES]);
      logic [LANES-1:0] normal;
      normal = normal_ready();

      if ($isunknown(ready))
        fail($sformatf("lane_req_ready is %b", ready));

      for (int l = 0; l < LANES; l++)
        if (ready[l] === 1'b1 && !normal[l])
          fail($sformatf("lane %0d: ready 1 with %0d requests queued", l, queue[l].size()));

      case (ready_mode)
        READY_NORMAL:
          if (ready !== normal)
            fail($sformatf("lane_req_ready expected %b got %b", normal, ready));
        READY_ZERO:
          if (ready !== '0)
            fail($sformatf("lane_req_ready expected 0000 (reset) got %b", ready));
        READY_LOOSE: ;
        READY_RESET_ENTRY: begin
          if (ready !== normal && ready !== '0)
            fail($sformatf("lane_req_ready expected %b or 0000 entering reset, got %b", normal, ready));
          if (ready === '0 && normal != '0 && reset_entry_delay < 0)
            reset_entry_delay = int'(cycle - mode_since);
          if (cycle >= mode_deadline) begin
            if (ready !== '0)
              fail($sformatf("lane_req_ready still %b at the fourth edge after rst_n fell", ready));
            reset_held();
          end
        end
        READY_RESET_EXIT: begin
          if (ready === '1) begin
            reset_ready_delay = int'(cycle - reset_exit_cycle);
            set_mode(READY_NORMAL, 0);
          end else if (ready !== '0)
            fail($sformatf("lane_req_ready rose on some lanes only after reset: %b", ready));
          else if (cycle >= mode_deadline)
            fail($sformatf("lane_req_ready still 0 at the fourth edge after rst_n rose (cycle %0d)", reset_exit_cycle));
        end
        READY_MBIST_PENDING: begin
          if (ready === normal && normal != '0) begin
            if (cycle > mode_deadline)
              fail("memory bist request did not hold the lanes");
          end else if (ready === '0) begin
            if (normal != '0) begin
              mbist_hold_cycle = cycle;
              mbist_empty_cycle = -1;
              set_mode(READY_MBIST_HOLD, cycle + 1000);
            end
          end else
            fail($sformatf("lane_req_ready expected %b or 0000 (bist request), got %b", normal, ready));
        end
        READY_MBIST_HOLD, READY_MBIST_RUN: begin
          if (ready === '1 && ready_mode == READY_MBIST_RUN && idle()) begin
            mbist_release_cycle = cycle;
            if (cycle < mbist_start_cycle + 6 * SETS)
              fail($sformatf("lanes released %0d cycles after the bist start, shorter than March C- over %0d words",
                             cycle - mbist_start_cycle, SETS));
            mbist_done = 1;
            mbist_runs++;
            $display("model: bist held the lanes %0d cycles after the CONTROL write, started %0d cycles later, released them after %0d cycles",
                     mbist_hold_cycle - mbist_request_cycle, mbist_start_cycle - mbist_hold_cycle, cycle - mbist_hold_cycle);
            set_mode(READY_NORMAL, 0);
          end else if (ready !== '0)
            fail($sformatf("lane_req_ready expected 0000 while memory bist holds the lanes, got %b", ready));
          else if (cycle > mode_deadline)
            fail($sformatf("memory bist held the lanes for more than 1000 cycles (hold at %0d)", mbist_hold_cycle));
        end
        default: ;
      endcase

      // responses
      for (int l = 0; l < LANES; l++) begin
        bit expected_valid;
        expected_t expected;
        expected_valid = due_valid[cycle % 8][l];
        expected = due[cycle % 8][l];
        due_valid[cycle % 8][l] = 0;
        if ($isunknown(response[l].valid)) begin
          fail($sformatf("lane %0d: lane_rsp_valid is %b", l, response[l].valid));
        end else if (response[l].valid && !expected_valid) begin
          fail($sformatf("lane %0d: unexpected response tag %0d mask %h data %h replay %b",
                         l, response[l].tag, response[l].mask, response[l].data, response[l].replay));
        end else if (!response[l].valid && expected_valid) begin
          if (cycle > responses_optional_until)
            fail($sformatf("lane %0d: missing response to the lookup accepted in cycle %0d (addr %h tag %0d, waited %0d)",
                           l, expected.accepted, expected.addr, expected.response.tag, expected.waited));
        end else if (response[l].valid) begin
          response_t want;
          want = expected.response;
          if (response[l].tag !== want.tag || response[l].replay !== want.replay ||
              response[l].mask !== want.mask || response[l].data !== want.data)
            fail($sformatf("lane %0d: lookup accepted %0d waited %0d addr %h bank %0d age %0d: expected tag %0d replay %b mask %h data %h, got tag %0d replay %b mask %h data %h (head %0d live %h spilled %h)",
                           l, expected.accepted, expected.waited, expected.addr, expected.bank, expected.age,
                           want.tag, want.replay, want.mask, want.data,
                           response[l].tag, response[l].replay, response[l].mask, response[l].data,
                           expected.head_b, expected.live_b, expected.spilled));
          response_count++;
          if (want.replay)
            replay_count++;
          else if (want.mask != 0)
            forward_count++;
          if (expected.waited == 0 && int'(cycle - expected.accepted) > lookup_latency)
            lookup_latency = int'(cycle - expected.accepted);
        end
      end
    endfunction

    // one cycle of inputs
    function void step(logic [LANES-1:0] ready, request_t request[LANES],
                       logic commit_valid, logic [SSN_W-1:0] commit_ssn,
                       logic squash_valid, logic [SSN_W-1:0] squash_ssn);
      logic [SLOTS-1:0] freed;
      logic [SLOTS-1:0] accepted_slots;
      bit granted_bank[BANKS];

      if (in_reset) begin
        wipe();
        cycle++;
        return;
      end

      // free event local to the banks and the west strip
      freed = free_history[(cycle + 2) % 4];
      if (trace && freed != '0)
        $display("model %0d: free %h", cycle, freed);
      if (freed != '0) begin
        foreach (pipeline[i])
          if (pipeline[i].request.store && pipeline[i].accepted <= cycle - 3 &&
              freed[pipeline[i].request.age[SLOT_W-1:0]])
            pipeline[i].killed = 1;
        for (int l = 0; l < LANES; l++)
          foreach (queue[l][i])
            if (queue[l][i].request.store && queue[l][i].accepted <= cycle - 3 &&
                freed[queue[l][i].request.age[SLOT_W-1:0]])
              queue[l][i].killed = 1;
      end

      // a way freed by this cycle's event is free for this cycle's decisions
      if (freed != '0)
        for (int b = 0; b < BANKS; b++)
          banks[b].free(freed);

      // bank cycle 3: decisions
      begin
        access remaining[$];
        foreach (pipeline[i]) begin
          if (pipeline[i].granted + 2 == cycle)
            decide(pipeline[i]);
          else
            remaining.push_back(pipeline[i]);
        end
        pipeline = remaining;
      end

      // arbitration over the queue entries of this cycle
      begin
        access winner[BANKS];
        bit found[BANKS];
        for (int b = 0; b < BANKS; b++)
          found[b] = 0;
        for (int l = 0; l < LANES; l++)
          foreach (queue[l][i]) begin
            access x;
            x = queue[l][i];
            if (!found[x.bank] || older(x, winner[x.bank])) begin
              winner[x.bank] = x;
              found[x.bank] = 1;
            end
          end
        // heads are judged before any entry leaves its queue
        for (int b = 0; b < BANKS; b++)
          granted_bank[b] = found[b] && queue[winner[b].lane][0] == winner[b];
        for (int b = 0; b < BANKS; b++)
          if (granted_bank[b]) begin
            access x;
            x = winner[b];
            void'(queue[x.lane].pop_front());
            x.granted = cycle;
            if (x.killed)
              killed_grant_count++;
            pipeline.push_back(x);
          end
      end

      // queue upkeep: dropped inserts leave, waits grow
      for (int l = 0; l < LANES; l++) begin
        access kept[$];
        foreach (queue[l][i]) begin
          if (queue[l][i].killed)
            queue_drop_count++;
          else begin
            queue[l][i].waited++;
            if (queue[l][i].waited > 7)
              fail($sformatf("model: lane %0d request accepted in %0d waits more than 7 cycles", l, queue[l][i].accepted));
            kept.push_back(queue[l][i]);
          end
        end
        queue[l] = kept;
      end

      // acceptance
      accepted_slots = '0;
      for (int l = 0; l < LANES; l++)
        if (request[l].valid === 1'b1 && ready[l] === 1'b1) begin
          access x;
          x = new();
          x.request = request[l];
          x.lane = l;
          x.bank = bank_of(request[l].addr);
          x.set = set_of(request[l].addr);
          x.accepted = cycle;
          x.waited = 0;
          x.killed = 0;
          queue[l].push_back(x);
          accepted_count++;
          if (request[l].store)
            accepted_slots[request[l].age[SLOT_W-1:0]] = 1;
        end

      // live set: events of the previous cycle, inserts accepted in the previous cycle
      begin
        logic [SSN_W-1:0] next_head;
        logic [SLOTS-1:0] cleared;
        cleared = '0;
        next_head = head;
        if (event_commit_valid) begin
          cleared[event_commit_ssn[SLOT_W-1:0]] = 1;
          next_head = event_commit_ssn + 7'd1;
        end
        if (event_squash_valid) begin
          logic [SSN_W-1:0] q;
          q = event_squash_ssn - next_head;
          if (q <= 63)
            for (int s = 0; s < SLOTS; s++) begin
              logic [SLOT_W-1:0] distance;
              distance = SLOT_W'(s) - next_head[SLOT_W-1:0];
              if (distance >= q[SLOT_W-1:0])
                cleared[s] = 1;
            end
        end
        live = (live | inserted_slots) & ~cleared;
        head = next_head;
        live_history[cycle % 4] = live;
        head_history[cycle % 4] = head;
        free_history[cycle % 4] = cleared;
      end
      event_commit_valid = commit_valid === 1'b1;
      event_commit_ssn = commit_ssn;
      event_squash_valid = squash_valid === 1'b1;
      event_squash_ssn = squash_ssn;
      inserted_slots = accepted_slots;

      // memory bist: start once the lanes are held and everything has drained
      if (ready_mode == READY_MBIST_HOLD) begin
        if (mbist_empty_cycle < 0 && idle())
          mbist_empty_cycle = cycle;
        if (mbist_empty_cycle >= 0 && cycle >= mbist_empty_cycle + DRAIN_CYCLES) begin
          mbist_start();
          ready_mode = READY_MBIST_RUN;
        end
      end

      cycle++;
    endfunction

    // effect of a granted access in its bank cycle 3
    function void decide(access x);
      bank_state bank;
      bank = banks[x.bank];
      if (x.waited > largest_wait)
        largest_wait = x.waited;

      if (x.request.store) begin
        element target;
        if (x.killed) begin
          drop_count++;
          return;
        end
        target = null;
        foreach (bank.sets[x.set][i])
          if (bank.sets[x.set][i].addr == x.request.addr && bank.sets[x.set][i].ssn == x.request.age)
            target = bank.sets[x.set][i];
        if (target != null) begin
          logic [DATA_W-1:0] bits;
          bits = byte_mask(x.request.mask);
          target.data = (target.data & ~bits) | (x.request.data & bits);
          target.mask |= x.request.mask;
          merge_count++;
          if (trace)
            $display("model %0d: bank %0d set %0d merge ssn %0d addr %h", cycle, x.bank, x.set, x.request.age, x.request.addr);
        end else if (bank.sets[x.set].size() < WAYS) begin
          element e;
          e = new();
          e.addr = x.request.addr;
          e.ssn = x.request.age;
          e.mask = x.request.mask;
          e.data = x.request.data & byte_mask(x.request.mask);
          bank.sets[x.set].push_back(e);
          if (trace)
            $display("model %0d: bank %0d set %0d allocate ssn %0d addr %h (%0d held)", cycle, x.bank, x.set, x.request.age, x.request.addr, bank.sets[x.set].size());
        end else begin
          bank.spilled[x.request.age[SLOT_W-1:0]] = 1;
          spill_count++;
          if (trace)
            $display("model %0d: bank %0d set %0d spill ssn %0d (lane %0d accepted %0d)", cycle, x.bank, x.set, x.request.age, x.lane, x.accepted);
        end
      end else begin
        expected_t result;
        logic [SLOTS-1:0] live_b;
        logic [SSN_W-1:0] head_b;
        logic [SSN_W-1:0] n;
        bit replay;
        live_b = live_at_bank();
        head_b = head_at_bank();
        n = x.request.age - head_b;
        replay = 0;
        for (int s = 0; s < SLOTS; s++)
          if (bank.spilled[s] && live_b[s]) begin
            logic [SLOT_W-1:0] distance;
            distance = SLOT_W'(s) - head_b[SLOT_W-1:0];
            if (n >= 64 || distance < n)
              replay = 1;
          end
        result.response.valid = 1;
        result.response.tag = x.request.tag;
        result.response.replay = replay;
        result.response.mask = '0;
        result.response.data = '0;
        if (!replay)
          for (int i = 0; i < MASK_W; i++) begin
            int best;
            best = 65;
            foreach (bank.sets[x.set][j]) begin
              element e;
              int d;
              e = bank.sets[x.set][j];
              d = int'(7'(x.request.age - e.ssn));
              if (e.addr == x.request.addr && live_b[e.ssn[SLOT_W-1:0]] && e.mask[i] && d >= 1 && d <= 64 && d < best) begin
                best = d;
                result.response.mask[i] = 1;
                result.response.data[8*i +: 8] = e.data[8*i +: 8];
              end
            end
          end
        result.accepted = x.accepted;
        result.waited = x.waited;
        result.bank = x.bank;
        result.addr = x.request.addr;
        result.age = x.request.age;
        result.head_b = head_b;
        result.live_b = live_b;
        result.spilled = bank.spilled;
        if (due_valid[(cycle + 4) % 8][x.lane])
          fail($sformatf("model: two responses due on lane %0d in cycle %0d", x.lane, cycle + 4));
        due[(cycle + 4) % 8][x.lane] = result;
        due_valid[(cycle + 4) % 8][x.lane] = 1;
      end
    endfunction

    function void summary();
      $display("model: %0d accepted, %0d responses (%0d forwarded, %0d replays), %0d spills, %0d merges, %0d inserts dropped in banks, %0d in queues (%0d of them granted), largest wait %0d",
               accepted_count, response_count, forward_count, replay_count, spill_count, merge_count,
               drop_count, queue_drop_count, killed_grant_count, largest_wait);
    endfunction

  endclass

endpackage
