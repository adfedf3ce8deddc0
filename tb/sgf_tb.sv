// Scenario files (tests/cases/*.txt, listed in tests/cases/index.txt) are read by +test=cases.
// One command per line, fields separated by blanks, numbers in decimal unless prefixed 0x.
// Text after # is a comment. Each file starts from a core reset with head 0.
//
//   insert LANE ADDR SSN MASK DATA   queue an insert on LANE (held until accepted)
//   lookup LANE ADDR AGE [TAG]       queue a lookup on LANE
//   commit SSN                       present a commit in the current cycle
//   squash SSN                       present a squash in the current cycle; queued inserts of the
//                                    squashed SSNs are withdrawn from the next cycle
//   step [N]                         end the current cycle (N cycles, default 1)
//   drain                            run until every queue is empty and every response is out
//   expect LANE TAG REPLAY MASK DATA the next response with TAG on LANE must be this; give it before
//                                    that response is due, normally in the cycle of the lookup
//   reset                            core reset, after which the head is 0 again
//
// ADDR is a doubleword address, or bBANK.sSET.kKEY, which builds the address of that bank and set
// from the hash with the given 44-bit key. Requests given before a step are presented in that
// cycle and held until accepted. Every response is also checked against the reference model.

module sgf_tb;

  import sgf_pkg::*;
  import sgf_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // clocks, each held low while its hold is set
  real period_ns;
  logic clk;
  logic hclk;
  bit core_clock_hold;
  bit fabric_clock_hold;
  bit fabric_clock_idle;

  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      if (!clk)
        wait (!core_clock_hold);
      clk = ~clk;
    end
  end

  // The fabric clock stops while the bus has been idle for a few cycles, because its edges
  // cost as much simulation time as the core's and check nothing then.
  initial begin
    hclk = 1'b0;
    #(0.3719);
    forever begin
      #(1.0);
      if (!hclk)
        wait (!fabric_clock_hold && !fabric_clock_idle);
      hclk = ~hclk;
    end
  end

  // ports
  logic rst_n;
  logic [LANES-1:0] lane_req_valid;
  logic [LANES-1:0] lane_req_ready;
  logic [LANES-1:0] lane_req_store;
  logic [LANES*ADDR_W-1:0] lane_req_addr;
  logic [LANES*MASK_W-1:0] lane_req_mask;
  logic [LANES*DATA_W-1:0] lane_req_data;
  logic [LANES*SSN_W-1:0] lane_req_age;
  logic [LANES*LANE_TAG_W-1:0] lane_req_tag;
  logic [LANES-1:0] lane_rsp_valid;
  logic [LANES*DATA_W-1:0] lane_rsp_data;
  logic [LANES*MASK_W-1:0] lane_rsp_mask;
  logic [LANES-1:0] lane_rsp_replay;
  logic [LANES*LANE_TAG_W-1:0] lane_rsp_tag;
  logic commit_valid;
  logic [SSN_W-1:0] commit_ssn;
  logic squash_valid;
  logic [SSN_W-1:0] squash_ssn;
  logic hresetn;
  logic ahb_sel;
  logic [AHB_ADDR_W-1:0] ahb_addr;
  logic [1:0] ahb_trans;
  logic ahb_write;
  logic [2:0] ahb_size;
  logic [2:0] ahb_burst;
  logic [3:0] ahb_prot;
  logic [31:0] ahb_wdata;
  logic ahb_ready;
  logic ahb_readyout;
  logic [31:0] ahb_rdata;
  logic ahb_resp;
  logic test_clk0;
  logic test_clk1;
  logic test_clk2;
  logic test_clk3;
  logic test_mode;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic [3:0] test_clock;

  assign test_clk0 = test_clock[0];
  assign test_clk1 = test_clock[1];
  assign test_clk2 = test_clock[2];
  assign test_clk3 = test_clock[3];
  assign scan_in = '0;

  initial begin
    test_clock = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
  end

  // Single slave on the bus, with an optional stall from another slave. HREADY comes from the
  // slave that owns the data phase, and from the always-ready default slave when no slave does,
  // so in the first cycle after a reset it is 1 whatever ahb_readyout is.
  logic ahb_bus_wait;
  logic ahb_data_phase_here;
  bit ahb_stall;
  assign ahb_ready = (ahb_data_phase_here ? ahb_readyout : 1'b1) & ~ahb_bus_wait;

  initial ahb_data_phase_here = 1'b0;

  always @(posedge hclk) begin
    if (hresetn !== 1'b1)
      ahb_data_phase_here <= 1'b0;
    else if (ahb_ready)
      ahb_data_phase_here <= ahb_sel;
  end

  mesquite_sgf dut (
    .clk(clk),
    .rst_n(rst_n),
    .lane_req_valid(lane_req_valid),
    .lane_req_ready(lane_req_ready),
    .lane_req_store(lane_req_store),
    .lane_req_addr(lane_req_addr),
    .lane_req_mask(lane_req_mask),
    .lane_req_data(lane_req_data),
    .lane_req_age(lane_req_age),
    .lane_req_tag(lane_req_tag),
    .lane_rsp_valid(lane_rsp_valid),
    .lane_rsp_data(lane_rsp_data),
    .lane_rsp_mask(lane_rsp_mask),
    .lane_rsp_replay(lane_rsp_replay),
    .lane_rsp_tag(lane_rsp_tag),
    .commit_valid(commit_valid),
    .commit_ssn(commit_ssn),
    .squash_valid(squash_valid),
    .squash_ssn(squash_ssn),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_burst(ahb_burst),
    .ahb_prot(ahb_prot),
    .ahb_wdata(ahb_wdata),
    .ahb_ready(ahb_ready),
    .ahb_readyout(ahb_readyout),
    .ahb_rdata(ahb_rdata),
    .ahb_resp(ahb_resp),
    .test_clk0(test_clk0),
    .test_clk1(test_clk1),
    .test_clk2(test_clk2),
    .test_clk3(test_clk3),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state
  sgf_model model;
  string test_name;
  bit checking;
  int bench_errors;
  int bench_printed;
  int bench_print_limit;
  longint cycle_limit;

  function automatic void bench_fail(string text);
    bench_errors++;
    if (bench_printed < bench_print_limit)
      $display("MISMATCH cycle %0d: %s", model.cycle, text);
    bench_printed++;
  endfunction

  // lane stimulus
  typedef struct {
    request_t request;
    longint not_before;
    int gather;
  } stimulus_t;

  // responses that a scenario states by hand, by lane and tag
  typedef struct {
    logic replay;
    logic [MASK_W-1:0] mask;
    logic [DATA_W-1:0] data;
    string what;
  } hand_t;

  typedef struct {
    int depth;
    int store_percent;
    int max_in_flight;
    int commit_percent;
    int squash_period;
    bit commits;
  } traffic_t;

  // lanes and core as the processor drives them: queued requests, stores in flight, traffic
  class lane_stimulus;
    sgf_model model;
    int errors;

    // requests waiting at each lane, and the core's commit and squash for the next cycle
    stimulus_t lane_fifo[LANES][$];
    bit present_junk;
    logic next_commit_valid;
    logic [SSN_W-1:0] next_commit_ssn;
    logic next_squash_valid;
    logic [SSN_W-1:0] next_squash_ssn;
    bit withdraw_after_squash;
    bit [127:0] squashed_ssns;

    // stores in flight
    logic [SSN_W-1:0] next_ssn;
    logic [SSN_W-1:0] oldest_ssn;
    int pending_inserts[128];
    longint lookup_guard_until[128];
    bit allocation_blocked;

    // gathers
    longint gather_first[int];
    longint gather_last[int];
    int gather_accepted[int];
    int gather_next_id;

    // stated responses by lane and tag
    hand_t hand_expect[LANES][int];
    int hand_checked;

    // random traffic
    traffic_t traffic;
    logic [ADDR_W-1:0] hot[BANKS][$];
    logic [ADDR_W-1:0] recent[$];
    int avoid_bank;
    int avoid_set;

    function new(sgf_model model);
      this.model = model;
      errors = 0;
      gather_next_id = 0;
      hand_checked = 0;
      present_junk = 0;
      withdraw_after_squash = 1;
      avoid_bank = -1;
      avoid_set = -1;
      traffic_defaults();
      processor_reset();
    endfunction

    function void fail(string text);
      errors++;
      $display("MISMATCH cycle %0d: %s", model.cycle, text);
    endfunction

    function logic [DATA_W-1:0] random_data();
      return {$urandom, $urandom};
    endfunction

    function logic [KEY_W-1:0] random_key();
      return {$urandom, $urandom};
    endfunction

    function logic [ADDR_W-1:0] random_address_in(int bank);
      return address_of(bank, int'($urandom_range(SETS - 1)), random_key());
    endfunction

    function request_t junk_request();
      request_t junk;
      junk.valid = 1'b0;
      junk.store = 1'($urandom);
      junk.addr = {$urandom, $urandom};
      junk.mask = 8'($urandom);
      junk.data = random_data();
      junk.age = 7'($urandom);
      junk.tag = 6'($urandom);
      return junk;
    endfunction

    function int in_flight();
      return int'(SSN_W'(next_ssn - oldest_ssn));
    endfunction

    function void processor_reset();
      for (int l = 0; l < LANES; l++)
        lane_fifo[l].delete();
      next_ssn = '0;
      oldest_ssn = '0;
      for (int s = 0; s < 128; s++) begin
        pending_inserts[s] = 0;
        lookup_guard_until[s] = -1;
      end
      allocation_blocked = 0;
      squashed_ssns = '0;
      next_commit_valid = 0;
      next_squash_valid = 0;
      next_commit_ssn = '0;
      next_squash_ssn = '0;
    endfunction

    function logic [SSN_W-1:0] allocate_store();
      logic [SSN_W-1:0] ssn;
      if (allocation_blocked)
        fail("bench: store allocated in the cycle of a squash");
      if (in_flight() >= SLOTS)
        fail("bench: more than 64 stores in flight");
      ssn = next_ssn;
      next_ssn = next_ssn + 7'd1;
      pending_inserts[ssn] = 0;
      return ssn;
    endfunction

    function void push_insert(int lane, logic [ADDR_W-1:0] addr, logic [SSN_W-1:0] ssn,
                              logic [MASK_W-1:0] mask, logic [DATA_W-1:0] data, longint not_before = 0);
      stimulus_t s;
      s.request.valid = 1'b1;
      s.request.store = 1'b1;
      s.request.addr = addr;
      s.request.mask = mask;
      s.request.data = data;
      s.request.age = ssn;
      s.request.tag = 6'($urandom);
      s.not_before = not_before;
      s.gather = -1;
      lane_fifo[lane].push_back(s);
      pending_inserts[ssn]++;
    endfunction

    function void push_lookup(int lane, logic [ADDR_W-1:0] addr, logic [SSN_W-1:0] age,
                              logic [LANE_TAG_W-1:0] tag, longint not_before = 0, int gather = -1);
      stimulus_t s;
      s.request.valid = 1'b1;
      s.request.store = 1'b0;
      s.request.addr = addr;
      s.request.mask = 8'($urandom);
      s.request.data = random_data();
      s.request.age = age;
      s.request.tag = tag;
      s.not_before = not_before;
      s.gather = gather;
      lane_fifo[lane].push_back(s);
    endfunction

    function void expect_hand(int lane, int tag, logic replay, logic [MASK_W-1:0] mask,
                              logic [DATA_W-1:0] data, string what);
      hand_t h;
      h.replay = replay;
      h.mask = mask;
      h.data = data & byte_mask(mask);
      h.what = what;
      if (hand_expect[lane].exists(tag))
        fail($sformatf("bench: tag %0d on lane %0d already awaited", tag, lane));
      hand_expect[lane][tag] = h;
    endfunction

    function bit lookup_waiting_with_age(logic [SSN_W-1:0] age);
      for (int l = 0; l < LANES; l++)
        foreach (lane_fifo[l][i])
          if (!lane_fifo[l][i].request.store && lane_fifo[l][i].request.age == age)
            return 1;
      return 0;
    endfunction

    // a commit may not pass the age of a lookup before its live sample
    function bit can_commit_oldest();
      if (in_flight() == 0)
        return 0;
      if (pending_inserts[oldest_ssn] != 0)
        return 0;
      if (lookup_guard_until[oldest_ssn] >= model.cycle)
        return 0;
      if (lookup_waiting_with_age(oldest_ssn))
        return 0;
      return !next_commit_valid;
    endfunction

    function void commit_oldest();
      next_commit_valid = 1'b1;
      next_commit_ssn = oldest_ssn;
      oldest_ssn = oldest_ssn + 7'd1;
    endfunction

    function void present_commit(logic [SSN_W-1:0] ssn);
      next_commit_valid = 1'b1;
      next_commit_ssn = ssn;
    endfunction

    // squash of ssn and every younger store in flight
    function void squash_from(logic [SSN_W-1:0] ssn);
      next_squash_valid = 1'b1;
      next_squash_ssn = ssn;
      if (int'(SSN_W'(ssn - oldest_ssn)) <= in_flight()) begin
        for (logic [SSN_W-1:0] s = ssn; s != next_ssn; s++)
          squashed_ssns[s] = 1'b1;
        next_ssn = ssn;
      end
      allocation_blocked = 1;
    endfunction

    function void withdraw_squashed();
      for (int l = 0; l < LANES; l++) begin
        stimulus_t kept[$];
        foreach (lane_fifo[l][i]) begin
          if (lane_fifo[l][i].request.store && squashed_ssns[lane_fifo[l][i].request.age])
            pending_inserts[lane_fifo[l][i].request.age]--;
          else
            kept.push_back(lane_fifo[l][i]);
        end
        lane_fifo[l] = kept;
      end
    endfunction

    function bit fifos_empty();
      for (int l = 0; l < LANES; l++)
        if (lane_fifo[l].size() != 0)
          return 0;
      return 1;
    endfunction

    function void on_accept(int lane, stimulus_t s);
      if (s.request.store)
        pending_inserts[s.request.age]--;
      else
        lookup_guard_until[s.request.age] = model.cycle + 8;
      if (s.gather >= 0) begin
        if (!gather_first.exists(s.gather)) begin
          gather_first[s.gather] = model.cycle;
          gather_accepted[s.gather] = 0;
        end
        gather_last[s.gather] = model.cycle;
        gather_accepted[s.gather]++;
      end
    endfunction

    function void build_hot_addresses(int sets_per_bank, int keys_per_set);
      for (int b = 0; b < BANKS; b++) begin
        hot[b].delete();
        for (int s = 0; s < sets_per_bank; s++) begin
          int set;
          set = int'($urandom_range(SETS - 1));
          if ((b == avoid_bank || avoid_bank == BANKS) && set == avoid_set)
            set = (set + 1) % SETS;
          for (int k = 0; k < keys_per_set; k++)
            hot[b].push_back(address_of(b, set, random_key()));
        end
      end
    endfunction

    function logic [ADDR_W-1:0] pick_address(int bank);
      int which;
      logic [ADDR_W-1:0] addr;
      which = int'($urandom_range(99));
      if (bank < 0)
        bank = int'($urandom_range(BANKS - 1));
      if (which < 75 && hot[bank].size() != 0)
        addr = hot[bank][$urandom_range(hot[bank].size() - 1)];
      else
        addr = random_address_in(bank);
      if ((bank_of(addr) == avoid_bank || avoid_bank == BANKS) && set_of(addr) == avoid_set)
        addr = hot[bank][0];
      return addr;
    endfunction

    function logic [MASK_W-1:0] random_mask();
      case ($urandom_range(3))
        0: return 8'hff;
        1: return 8'h0f << (4 * $urandom_range(1));
        default: return 8'($urandom_range(255, 1));
      endcase
    endfunction

    // age of a lookup placed in program order among the stores in flight
    function logic [SSN_W-1:0] lookup_age();
      if (in_flight() == 0 || $urandom_range(99) < 70)
        return next_ssn;
      return SSN_W'(oldest_ssn + 7'($urandom_range(in_flight())));
    endfunction

    function void traffic_defaults();
      traffic.depth = 3;
      traffic.store_percent = 18;
      traffic.max_in_flight = 40;
      traffic.commit_percent = 45;
      traffic.squash_period = 0;
      traffic.commits = 1;
    endfunction

    // one cycle of random traffic: new requests into the lane queues, commits and squashes
    function void traffic_cycle();
      // a new store now and then
      if (!allocation_blocked && in_flight() < traffic.max_in_flight && $urandom_range(99) < traffic.store_percent) begin
        logic [SSN_W-1:0] ssn;
        int elements;
        logic [ADDR_W-1:0] first;
        ssn = allocate_store();
        elements = int'($urandom_range(6, 1));
        for (int e = 0; e < elements; e++) begin
          logic [ADDR_W-1:0] addr;
          int lane;
          lane = int'($urandom_range(LANES - 1));
          addr = (e > 0 && $urandom_range(9) == 0) ? first : pick_address(-1);
          if (e == 0)
            first = addr;
          push_insert(lane, addr, ssn, random_mask(), random_data(), model.cycle + e / 2);
          recent.push_back(addr);
          if (recent.size() > 48)
            void'(recent.pop_front());
        end
      end

      // lookups fill the lanes up to the depth
      for (int l = 0; l < LANES; l++)
        if (lane_fifo[l].size() < traffic.depth && $urandom_range(99) < 60) begin
          logic [ADDR_W-1:0] addr;
          if (recent.size() != 0 && $urandom_range(99) < 60)
            addr = recent[$urandom_range(recent.size() - 1)];
          else
            addr = pick_address(-1);
          push_lookup(l, addr, lookup_age(), 6'($urandom));
        end

      if (traffic.commits && can_commit_oldest() && $urandom_range(99) < traffic.commit_percent)
        commit_oldest();

      if (traffic.squash_period > 0 && in_flight() > 4 && $urandom_range(traffic.squash_period - 1) == 0) begin
        int keep;
        keep = int'($urandom_range(in_flight() - 1, in_flight() / 2));
        squash_from(SSN_W'(oldest_ssn + 7'(keep)));
      end
    endfunction

    // every set of every bank: element index w of a set gets key {base, w}
    function logic [ADDR_W-1:0] sweep_address(int bank, int set, int index, logic [35:0] base);
      return address_of(bank, set, {base, 8'(index)});
    endfunction

    // lanes take consecutive elements, so the four lanes of a cycle meet four different banks;
    // element index w of an insert sweep belongs to store age + w / stride
    function void push_sweep(bit store, logic [SSN_W-1:0] age, logic [35:0] base, int per_set, int stride = 64);
      int n;
      n = 0;
      for (int set = 0; set < SETS; set++)
        for (int index = 0; index < per_set; index++)
          for (int bank = 0; bank < BANKS; bank++) begin
            if (store)
              push_insert(n % LANES, sweep_address(bank, set, index, base), SSN_W'(age + 7'(index / stride)),
                          random_mask(), random_data());
            else
              push_lookup(n % LANES, sweep_address(bank, set, index, base), age, 6'($urandom));
            n++;
          end
    endfunction

    // gather of 64 elements: element i on lane i mod 4 in cycle i div 4, four banks per cycle
    function void push_gather(logic [SSN_W-1:0] age, int rotate);
      int id;
      longint base;
      id = gather_next_id++;
      base = model.cycle;
      for (int i = 0; i < 64; i++) begin
        int lane;
        int step;
        int bank;
        lane = i % LANES;
        step = i / LANES;
        bank = (2 * lane + step + rotate) % BANKS;
        push_lookup(lane, pick_address(bank), age, 6'(i), base + step, id);
      end
    endfunction
  endclass

  lane_stimulus stim;
  bit core_reset_drive;

  // control register as written, for the model's bist hooks
  bit control_request;
  bit control_changed;

  // one core cycle: check its outputs, present its inputs, step the model
  event cycle_done;

  always @(negedge clk) begin : core_cycle
    logic [LANES-1:0] ready;
    response_t response[LANES];
    request_t presented[LANES];
    bit from_fifo[LANES];
    bit squash_now;

    // a falling clock at time zero comes before the bench exists
    if (model != null) begin
      if (model.cycle > cycle_limit) begin
        $display("BENCH FAIL watchdog: %0d cycles", model.cycle);
        $finish;
      end

      ready = lane_req_ready;
      for (int l = 0; l < LANES; l++) begin
        response[l].valid = lane_rsp_valid[l];
        response[l].data = lane_rsp_data[DATA_W*l +: DATA_W];
        response[l].mask = lane_rsp_mask[MASK_W*l +: MASK_W];
        response[l].replay = lane_rsp_replay[l];
        response[l].tag = lane_rsp_tag[LANE_TAG_W*l +: LANE_TAG_W];
      end
      if (checking) begin
        model.check(ready, response);
        for (int l = 0; l < LANES; l++)
          if (response[l].valid === 1'b1 && stim.hand_expect[l].exists(int'(response[l].tag))) begin
            hand_t h;
            h = stim.hand_expect[l][int'(response[l].tag)];
            stim.hand_expect[l].delete(int'(response[l].tag));
            stim.hand_checked++;
            if (response[l].replay !== h.replay || response[l].mask !== h.mask || response[l].data !== h.data)
              bench_fail($sformatf("lane %0d tag %0d (%s): stated replay %b mask %h data %h, got replay %b mask %h data %h",
                                   l, response[l].tag, h.what, h.replay, h.mask, h.data,
                                   response[l].replay, response[l].mask, response[l].data));
          end
      end

      // bist request as written over the bus
      if (control_changed) begin
        control_changed = 0;
        if (control_request)
          model.mbist_requested();
      end
      if (!control_request)
        model.mbist_cleared();

      for (int l = 0; l < LANES; l++) begin
        from_fifo[l] = stim.lane_fifo[l].size() != 0 && stim.lane_fifo[l][0].not_before <= model.cycle;
        if (from_fifo[l]) begin
          presented[l] = stim.lane_fifo[l][0].request;
          presented[l].valid = 1'b1;
        end else begin
          presented[l] = stim.junk_request();
          presented[l].valid = stim.present_junk;
        end
        lane_req_valid[l] = presented[l].valid;
        lane_req_store[l] = presented[l].store;
        lane_req_addr[ADDR_W*l +: ADDR_W] = presented[l].addr;
        lane_req_mask[MASK_W*l +: MASK_W] = presented[l].mask;
        lane_req_data[DATA_W*l +: DATA_W] = presented[l].data;
        lane_req_age[SSN_W*l +: SSN_W] = presented[l].age;
        lane_req_tag[LANE_TAG_W*l +: LANE_TAG_W] = presented[l].tag;
      end
      commit_valid = stim.next_commit_valid;
      commit_ssn = stim.next_commit_valid ? stim.next_commit_ssn : 7'($urandom);
      squash_valid = stim.next_squash_valid;
      squash_ssn = stim.next_squash_valid ? stim.next_squash_ssn : 7'($urandom);
      rst_n = !core_reset_drive;

      model.step(ready, presented, stim.next_commit_valid, stim.next_commit_ssn, stim.next_squash_valid, stim.next_squash_ssn);

      for (int l = 0; l < LANES; l++)
        if (from_fifo[l] && ready[l] === 1'b1)
          stim.on_accept(l, stim.lane_fifo[l].pop_front());

      squash_now = stim.next_squash_valid;
      stim.next_commit_valid = 0;
      stim.next_squash_valid = 0;
      stim.allocation_blocked = 0;
      if (squash_now && stim.withdraw_after_squash)
        stim.withdraw_squashed();
      stim.squashed_ssns = '0;
      -> cycle_done;
    end
  end

  // the tests prepare each cycle's inputs between these events
  task automatic tick();
    @(cycle_done);
  endtask

  task automatic ticks(int n);
    repeat (n) tick();
  endtask

  function automatic bit quiet();
    return stim.fifos_empty() && model.idle() && !model.responses_pending();
  endfunction

  task automatic drain(int limit = 400);
    int n;
    n = 0;
    while (!quiet() && n < limit) begin
      tick();
      n++;
    end
    if (!quiet())
      bench_fail($sformatf("bench: traffic did not drain in %0d cycles", limit));
    ticks(2);
  endtask

  // Free events that must miss every filled slot. The empty stores ahead of the filled ones
  // commit one a cycle, and each cycle's squash names an SSN beyond the youngest store, so every
  // entry's range test meets many bounds. The lookup sweep that follows finds any element lost.
  task automatic range_burst(logic [SSN_W-1:0] filled, int cycles);
    for (int k = 0; k < cycles; k++) begin
      if (stim.oldest_ssn != filled && stim.can_commit_oldest())
        stim.commit_oldest();
      stim.squash_from(SSN_W'(stim.next_ssn + 7'($urandom_range(SLOTS - 1 - stim.in_flight()))));
      tick();
    end
  endtask

  function automatic void allocate_empty(int count);
    for (int i = 0; i < count; i++)
      void'(stim.allocate_store());
  endfunction

  // every way of every set of every bank: filled by one store per way, freed a way at a time, filled
  // again around the ways still held, spilled from every other slot, freed and filled once more
  task automatic sweep_sets();
    logic [SSN_W-1:0] first;
    logic [SSN_W-1:0] kept;
    logic [35:0] base;
    logic [35:0] refill;
    longint spills;

    base = 36'($urandom);
    allocate_empty(int'($urandom_range(40, 8)));
    first = stim.allocate_store();
    for (int w = 1; w < WAYS; w++)
      void'(stim.allocate_store());
    spills = model.spill_count;
    stim.push_sweep(1, first, base, WAYS, 1);
    drain(1200);
    range_burst(first, 48);
    stim.push_sweep(0, stim.next_ssn, base, WAYS);
    drain(1200);

    // ways 0 and 1 freed, then taken again by a younger store
    stim.commit_oldest();
    tick();
    stim.commit_oldest();
    tick();
    ticks(4);
    stim.push_sweep(0, stim.next_ssn, base, WAYS);
    drain(1200);
    kept = stim.oldest_ssn;
    refill = 36'($urandom);
    stim.push_sweep(1, stim.allocate_store(), refill, 2);
    drain(1200);
    if (model.spill_count != spills)
      bench_fail("bench: a fill of free ways spilled");
    stim.push_sweep(0, stim.next_ssn, refill, 2);
    drain(1200);

    // every set full: every other slot spills once in every bank
    while (stim.in_flight() < SLOTS) begin
      logic [SSN_W-1:0] ssn;
      ssn = stim.allocate_store();
      for (int bank = 0; bank < BANKS; bank++)
        stim.push_insert(bank % LANES, stim.sweep_address(bank, int'(ssn[SLOT_W-1:0]), WAYS, base), ssn, 8'hff,
                         stim.random_data());
    end
    drain(600);
    if (model.spill_count != spills + 8 * (SLOTS - 3))
      bench_fail("bench: the spill sweep did not spill every insert");
    for (int bank = 0; bank < BANKS; bank++) begin
      stim.push_lookup(bank % LANES, stim.sweep_address(bank, bank, 2, base), SSN_W'(kept + 7'd1), 6'($urandom));
      stim.push_lookup(bank % LANES, stim.sweep_address(bank, bank, 3, base), stim.next_ssn, 6'($urandom));
    end
    drain();
    commit_all(600);
    drain();

    base = 36'($urandom);
    allocate_empty(int'($urandom_range(60, 20)));
    first = stim.allocate_store();
    stim.push_sweep(1, first, base, WAYS);
    drain(1200);
    range_burst(first, 48);
    stim.push_sweep(0, stim.next_ssn, base, WAYS);
    drain(1200);
    commit_all();
    drain();
  endtask

  // each lane owns one bank for three cycles: an insert, another insert or nothing, then a lookup of
  // the first insert one or two cycles after it, while its array copy is still being written; every
  // bank sees every slot
  task automatic sweep_window(int distance, bit second_insert);
    logic [SSN_W-1:0] ssn;
    longint t;
    for (int round = 0; round < 2 * SLOTS; round++) begin
      if (round % 2 == 0) begin
        if (stim.in_flight() >= 16 && stim.can_commit_oldest())
          stim.commit_oldest();
        ssn = stim.allocate_store();
      end
      t = model.cycle;
      for (int l = 0; l < LANES; l++) begin
        logic [ADDR_W-1:0] addr;
        int bank;
        bank = 4 * (round % 2) + l;
        addr = address_of(bank, int'($urandom_range(SETS - 1)), stim.random_key());
        stim.push_insert(l, addr, ssn, stim.random_mask(), stim.random_data(), t);
        if (second_insert)
          stim.push_insert(l, address_of(bank, int'($urandom_range(SETS - 1)), stim.random_key()), ssn,
                           stim.random_mask(), stim.random_data(), t + 1);
        stim.push_lookup(l, addr, SSN_W'(ssn + 7'd1), 6'($urandom), t + distance);
      end
      ticks(3);
    end
    drain();
    commit_all();
    drain();
  endtask

  // every slot, every bank and every window position: a window full of elements of one store is
  // squashed, the SSN is used again at once by a live store, and none of the elements may come back
  task automatic sweep_revival();
    logic [ADDR_W-1:0] squashed[BANKS * WINDOW];
    logic [SSN_W-1:0] ssn;
    for (int round = 0; round < SLOTS; round++) begin
      ssn = stim.allocate_store();
      for (int n = 0; n < BANKS * WINDOW; n++) begin
        squashed[n] = stim.random_address_in(n % BANKS);
        stim.push_insert(n % LANES, squashed[n], ssn, 8'hff, stim.random_data());
      end
      drain();
      stim.squash_from(ssn);
      tick();
      ssn = stim.allocate_store();
      stim.push_insert(0, stim.random_address_in(round % BANKS), ssn, 8'hff, stim.random_data());
      tick();
      for (int n = 0; n < BANKS * WINDOW; n++)
        stim.push_lookup(n % LANES, squashed[n], SSN_W'(ssn + 7'd1), 6'($urandom));
      drain();
      stim.commit_oldest();
      tick();
    end
    drain();
  endtask

  // elements of the free sweep, alive while their store keeps the epoch it had at the insert
  typedef struct {
    logic [ADDR_W-1:0] addr;
    logic [SSN_W-1:0] ssn;
    int epoch;
    int bank;
    int set;
  } element_t;

  int store_epoch[128];

  function automatic bit element_alive(element_t e);
    return store_epoch[e.ssn] == e.epoch;
  endfunction

  function automatic void mark_squash(logic [SSN_W-1:0] ssn);
    if (int'(SSN_W'(ssn - stim.oldest_ssn)) <= stim.in_flight())
      for (logic [SSN_W-1:0] s = ssn; s != stim.next_ssn; s++)
        store_epoch[s]++;
  endfunction

  function automatic void mark_commit();
    store_epoch[stim.oldest_ssn]++;
  endfunction

  task automatic commit_next();
    int n;
    n = 0;
    while (!stim.can_commit_oldest() && n < 100) begin
      tick();
      n++;
    end
    if (!stim.can_commit_oldest())
      bench_fail("bench: the oldest store cannot commit");
    mark_commit();
    stim.commit_oldest();
    tick();
  endtask

  function automatic element_t new_element(int bank, int set, logic [SSN_W-1:0] ssn, logic [27:0] base, ref int key);
    element_t e;
    e.bank = bank;
    e.set = set;
    e.addr = address_of(bank, set, {base, 16'(key)});
    e.ssn = ssn;
    e.epoch = store_epoch[ssn];
    key++;
    return e;
  endfunction

  function automatic int alive_in_set(ref element_t elements[$], input int bank, input int set);
    int count;
    count = 0;
    foreach (elements[i])
      if (elements[i].bank == bank && elements[i].set == set && element_alive(elements[i]))
        count++;
    return count;
  endfunction

  // one batch of n stores fills eight sets of every bank; part of it is freed by a squash, by a
  // commit and a squash in one cycle, or by single commits, while lookups and inserts meet the event;
  // the freed SSNs then go to new stores in the free ways, and every old address is looked up
  task automatic free_round(int round, int n, int kind);
    element_t elements[$];
    logic [SSN_W-1:0] head;
    logic [SSN_W-1:0] fresh;
    logic [SSN_W-1:0] age;
    logic [27:0] base;
    int key;
    int q;
    int kept;
    int freed;
    int fresh_count;
    int group_end;
    longint t;
    longint spills;

    base = 28'($urandom);
    key = 0;
    head = stim.oldest_ssn;
    spills = model.spill_count;
    for (int i = 0; i < n; i++)
      void'(stim.allocate_store());

    // four elements in each set of the group, the youngest stores favoured
    for (int j = 0; j < 8; j++)
      for (int way = 0; way < WAYS; way++)
        for (int bank = 0; bank < BANKS; bank++) begin
          int index;
          element_t e;
          if ($urandom_range(1) == 0)
            index = n - 1 - int'($urandom_range(n < 8 ? n - 1 : 7));
          else
            index = int'($urandom_range(n - 1));
          e = new_element(bank, (8 * round + j) % SETS, SSN_W'(head + 7'(index)), base, key);
          stim.push_insert(elements.size() % LANES, e.addr, e.ssn, stim.random_mask(), stim.random_data());
          elements.push_back(e);
        end
    group_end = elements.size();
    drain(800);

    // a store that the event keeps and one that it frees
    case (kind)
      0: begin
        q = int'($urandom_range(n - 1, 1));
        kept = 0;
        freed = n - 1;
      end
      1: begin
        q = int'($urandom_range(n - 1, 2));
        kept = 1;
        freed = 0;
      end
      default: begin
        q = n / 2;
        kept = n - 1;
        freed = 0;
      end
    endcase

    // decision cycles t-1 to t+2, four banks in each cycle: lookups of the group, inserts of the
    // kept store from t-1 on and of the freed store up to t into sets of another group
    t = model.cycle + 3;
    age = stim.next_ssn;
    for (int dt = -1; dt <= 2; dt++)
      for (int l = 0; l < LANES; l++) begin
        int bank;
        element_t e;
        bank = 4 * ((dt + 1 + round) % 2) + l;
        if (l == 2 || (l == 3 && dt <= 0)) begin
          e = new_element(bank, (8 * round + 32 + dt + 1) % SETS, SSN_W'(head + 7'(l == 2 ? kept : freed)), base, key);
          stim.push_insert(l, e.addr, e.ssn, stim.random_mask(), stim.random_data(), t + dt);
          elements.push_back(e);
        end else begin
          int pick;
          do
            pick = int'($urandom_range(group_end - 1));
          while (elements[pick].bank != bank);
          stim.push_lookup(l, elements[pick].addr, age, 6'($urandom), t + dt);
        end
      end
    while (model.cycle < t)
      tick();
    case (kind)
      0: begin
        mark_squash(SSN_W'(head + 7'(q)));
        stim.squash_from(SSN_W'(head + 7'(q)));
        tick();
      end
      1: begin
        mark_commit();
        stim.commit_oldest();
        mark_squash(SSN_W'(head + 7'(q)));
        stim.squash_from(SSN_W'(head + 7'(q)));
        tick();
      end
      default:
        for (int c = 0; c < q; c++) begin
          mark_commit();
          stim.commit_oldest();
          tick();
        end
    endcase
    drain(800);

    // the freed SSNs go to new stores, on new addresses in the free ways of the group
    fresh = stim.next_ssn;
    fresh_count = n - stim.in_flight();
    for (int i = 0; i < fresh_count; i++)
      void'(stim.allocate_store());
    if (fresh_count > 0)
      for (int j = 0; j < 8; j++)
        for (int bank = 0; bank < BANKS; bank++) begin
          int set;
          set = (8 * round + j) % SETS;
          for (int k = alive_in_set(elements, bank, set); k < WAYS; k++) begin
            element_t e;
            e = new_element(bank, set, SSN_W'(fresh + 7'($urandom_range(fresh_count - 1))), base, key);
            stim.push_insert(elements.size() % LANES, e.addr, e.ssn, stim.random_mask(), stim.random_data());
            elements.push_back(e);
          end
        end
    drain(800);
    if (model.spill_count != spills)
      bench_fail("bench: the free sweep spilled before its spill phase");

    // every address of the round, old and new, by a lookup younger than every store
    foreach (elements[i])
      stim.push_lookup(i % LANES, elements[i].addr, stim.next_ssn, 6'($urandom));
    drain(800);

    // single commits of half the batch, then the elements still alive
    for (int c = stim.in_flight() / 2; c > 0; c--)
      commit_next();
    ticks(4);
    foreach (elements[i])
      if (element_alive(elements[i]))
        stim.push_lookup(i % LANES, elements[i].addr, stim.next_ssn, 6'($urandom));
    drain(800);

    // the two oldest stores spill in every bank; lookups at the edges of the older range while the
    // head store commits, the stores behind them are squashed and the second store commits
    head = stim.oldest_ssn;
    if (stim.in_flight() >= 2) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        int set;
        set = (8 * round + bank) % SETS;
        for (int k = alive_in_set(elements, bank, set); k < WAYS + 1; k++)
          stim.push_insert(bank % LANES, new_element(bank, set, head, base, key).addr, head, 8'hff, stim.random_data());
        stim.push_insert(bank % LANES, new_element(bank, set, head, base, key).addr, SSN_W'(head + 7'd1), 8'hff,
                         stim.random_data());
      end
      drain(800);
      if (model.spill_count != spills + 2 * BANKS)
        bench_fail("bench: the spill phase of the free sweep did not spill twice in every bank");
      for (int bank = 0; bank < BANKS; bank++)
        for (int k = 0; k < 3; k++)
          stim.push_lookup(bank % LANES, address_of(bank, int'($urandom_range(SETS - 1)), stim.random_key()),
                           SSN_W'(head + 7'(k)), 6'($urandom));
      drain(800);
      commit_next();
      ticks(3);
      for (int bank = 0; bank < BANKS; bank++)
        for (int k = 1; k < 3; k++)
          stim.push_lookup(bank % LANES, address_of(bank, int'($urandom_range(SETS - 1)), stim.random_key()),
                           SSN_W'(head + 7'(k)), 6'($urandom));
      drain(800);
      mark_squash(SSN_W'(head + 7'd2));
      stim.squash_from(SSN_W'(head + 7'd2));
      tick();
      ticks(3);
      for (int bank = 0; bank < BANKS; bank++)
        stim.push_lookup(bank % LANES, address_of(bank, int'($urandom_range(SETS - 1)), stim.random_key()),
                         SSN_W'(head + 7'd2), 6'($urandom));
      drain(800);
      commit_next();
      ticks(3);
      for (int bank = 0; bank < BANKS; bank++)
        stim.push_lookup(bank % LANES, address_of(bank, int'($urandom_range(SETS - 1)), stim.random_key()),
                         SSN_W'(head + 7'd2), 6'($urandom));
      drain(800);
    end
    commit_all(800);
    drain();
  endtask

  // batch sizes from one store to 64 in flight, so that heads, first and last slots move round
  task automatic sweep_free(int rounds);
    int sizes[8] = '{64, 57, 40, 63, 23, 60, 9, 61};
    for (int s = 0; s < 128; s++)
      store_epoch[s] = 0;
    for (int round = 0; round < rounds; round++)
      free_round(round, sizes[round % 8], round % 3);
  endtask

  logic [ADDR_W-1:0] head_fill[SLOTS][WAYS][BANKS];

  // store s takes one way of the sets of slots s-1 to s-WAYS in every bank
  function automatic void push_head_fill(logic [SSN_W-1:0] ssn);
    int n;
    n = 0;
    for (int k = 1; k <= WAYS; k++)
      for (int bank = 0; bank < BANKS; bank++) begin
        head_fill[ssn[SLOT_W-1:0]][k - 1][bank] = address_of(bank, int'(SLOT_W'(ssn[SLOT_W-1:0] - SLOT_W'(k))),
                                                             stim.random_key());
        stim.push_insert(n % LANES, head_fill[ssn[SLOT_W-1:0]][k - 1][bank], ssn, stim.random_mask(),
                         stim.random_data());
        n++;
      end
  endfunction

  // every head slot: the head store spills in every bank into a set held by the WAYS stores behind
  // it, and is looked up from the next age (replay) and from its own age (no replay) before it commits
  task automatic sweep_head();
    logic [SSN_W-1:0] head;
    logic [SSN_W-1:0] ssn;
    longint spills;
    int n;

    for (int i = 0; i < WAYS + 1; i++) begin
      ssn = stim.allocate_store();
      push_head_fill(ssn);
    end
    drain();

    for (int round = 0; round < SLOTS; round++) begin
      head = stim.oldest_ssn;
      spills = model.spill_count;
      for (int bank = 0; bank < BANKS; bank++)
        stim.push_insert(bank % LANES, address_of(bank, int'(head[SLOT_W-1:0]), stim.random_key()), head, 8'hff,
                         stim.random_data());
      n = 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        stim.push_lookup(bank % LANES, stim.random_address_in(bank), SSN_W'(head + 7'd1), 6'(n));
        stim.expect_hand(bank % LANES, n, 1'b1, '0, '0, $sformatf("head %0d spilled, lookup one behind", head));
        n++;
        stim.push_lookup(bank % LANES, stim.random_address_in(bank), head, 6'(n));
        stim.expect_hand(bank % LANES, n, 1'b0, '0, '0, $sformatf("head %0d spilled, lookup of its own age", head));
        n++;
        stim.push_lookup(bank % LANES, stim.random_address_in(bank), stim.next_ssn, 6'(n));
        stim.expect_hand(bank % LANES, n, 1'b1, '0, '0, $sformatf("head %0d spilled, youngest lookup", head));
        n++;
      end
      drain();
      if (model.spill_count != spills + BANKS)
        bench_fail("bench: the head store did not spill in every bank");

      // head commit in the decision cycle of lookups of its own elements, one bank per lane and
      // the element index turning, so that every way of every bank sees a slot freed in that cycle
      n = 0;
      while (!stim.can_commit_oldest() && n < 100) begin
        tick();
        n++;
      end
      if (!stim.can_commit_oldest())
        bench_fail("bench: the head store cannot commit");
      for (int l = 0; l < LANES; l++) begin
        int bank;
        int index;
        bank = l + 4 * ((round + l) % 2);
        index = (round / 2 + l) % WAYS;
        stim.push_lookup(l, head_fill[head[SLOT_W-1:0]][index][bank], stim.next_ssn, 6'(32 + l), model.cycle);
        stim.expect_hand(l, 32 + l, 1'b0, '0, '0, $sformatf("head %0d committed in the decision cycle", head));
      end
      stim.commit_oldest();
      tick();
      if (!stim.fifos_empty())
        bench_fail("bench: lookups at the head commit not accepted at once");
      ssn = stim.allocate_store();
      push_head_fill(ssn);
      drain();
    end
    commit_all();
    drain();
  endtask

  // squashes that free the slots just below the head with 64 stores in flight: a freed element in
  // each way of each bank is looked up in the cycle of the squash, from a set that older stores
  // fill up to that way; later inserts of the squashed store move the element out of the window
  task automatic sweep_squash_edge();
    logic [SSN_W-1:0] head;
    logic [ADDR_W-1:0] target[LANES];

    while (stim.oldest_ssn[3:0] != 4'd9) begin
      void'(stim.allocate_store());
      stim.commit_oldest();
      tick();
    end
    head = stim.oldest_ssn;

    for (int event_index = 0; event_index < 2 * WAYS; event_index++) begin
      logic [SSN_W-1:0] squashed;
      int way;
      while (stim.in_flight() < SLOTS)
        void'(stim.allocate_store());
      squashed = SSN_W'(head + 7'(56 + event_index % 7));
      way = (event_index / 2) % WAYS;
      for (int l = 0; l < LANES; l++) begin
        int bank;
        bank = l + 4 * (event_index % 2);
        for (int k = 0; k < way; k++)
          stim.push_insert(l, address_of(bank, event_index, stim.random_key()), SSN_W'(head + 7'd1), 8'hff,
                           stim.random_data());
        target[l] = address_of(bank, event_index, stim.random_key());
        stim.push_insert(l, target[l], squashed, 8'hff, stim.random_data());
        for (int k = 0; k < WINDOW; k++)
          stim.push_insert(l, address_of(bank, int'($urandom_range(SETS - 1, 8)), stim.random_key()),
                           SSN_W'(head + 7'd63), stim.random_mask(), stim.random_data());
      end
      drain();

      for (int l = 0; l < LANES; l++) begin
        stim.push_lookup(l, target[l], stim.next_ssn, 6'(l), model.cycle);
        stim.expect_hand(l, l, 1'b0, '0, '0, $sformatf("SSN %0d freed by a squash in the decision cycle", squashed));
      end
      stim.squash_from(SSN_W'(head + 7'd56));
      tick();
      if (!stim.fifos_empty())
        bench_fail("bench: lookups at the squash not accepted at once");
      drain();
    end
    commit_all();
    drain();
  endtask

  task automatic commit_all(int limit = 400);
    int n;
    n = 0;
    while (stim.in_flight() != 0 && n < limit) begin
      if (stim.can_commit_oldest())
        stim.commit_oldest();
      tick();
      n++;
    end
    if (stim.in_flight() != 0)
      bench_fail("bench: stores did not commit");
  endtask

  // core reset: rst_n low from the next cycle for the given cycles, left low
  task automatic core_reset_enter(int cycles, bit junk);
    core_reset_drive = 1;
    model.reset_asserted();
    stim.present_junk = junk;
    for (int l = 0; l < LANES; l++)
      stim.lane_fifo[l].delete();
    ticks(cycles);
    stim.present_junk = 0;
    stim.processor_reset();
  endtask

  // rst_n high in the next cycle; requests already queued wait for the first cycle with ready
  task automatic core_reset_exit(bit wait_ready = 1);
    core_reset_drive = 0;
    model.reset_released();
    tick();
    if (wait_ready)
      while (model.ready_mode == READY_RESET_EXIT)
        tick();
  endtask

  // AHB-Lite master on hclk
  typedef struct {
    int id;
    bit reset;
    int reset_cycles;
    logic sel;
    logic [1:0] trans;
    logic write;
    logic [AHB_ADDR_W-1:0] addr;
    logic [2:0] size;
    logic [31:0] wdata;
    bit acts;
    bit expect_error;
    bit check_read;
    logic [31:0] expect_data;
    logic [31:0] expect_mask;
    bit after_reset;
  } ahb_job_t;

  // wait states allowed in the data phase of the first transfer after a fabric reset
  localparam int RESET_WAIT_LIMIT = 4;

  ahb_job_t ahb_queue[$];
  bit ahb_finished[int];
  logic [31:0] ahb_data[int];
  logic ahb_error[int];
  bit ahb_first_cycle[int];
  realtime ahb_end_time[int];
  int ahb_next_id;
  bit ahb_checking;
  int ahb_reset_wait_states;
  bit fabric_clock_free;
  bit fabric_state_unknown;

  function automatic int ahb_submit(logic sel, logic [1:0] trans, logic write, logic [AHB_ADDR_W-1:0] addr,
                                    logic [2:0] size, logic [31:0] wdata, bit expect_error,
                                    bit check_read, logic [31:0] expect_data, logic [31:0] expect_mask);
    ahb_job_t job;
    job.id = ahb_next_id++;
    job.reset = 0;
    job.reset_cycles = 0;
    job.sel = sel;
    job.trans = trans;
    job.write = write;
    job.addr = addr;
    job.size = size;
    job.wdata = wdata;
    job.acts = sel && trans[1];
    job.expect_error = expect_error;
    job.check_read = check_read;
    job.expect_data = expect_data;
    job.expect_mask = expect_mask;
    job.after_reset = 0;
    ahb_queue.push_back(job);
    fabric_clock_idle = 0;
    return job.id;
  endfunction

  function automatic int ahb_submit_reset(int cycles);
    ahb_job_t job;
    job = '{default: 0};
    job.id = ahb_next_id++;
    job.reset = 1;
    job.reset_cycles = cycles;
    ahb_queue.push_back(job);
    fabric_clock_idle = 0;
    return job.id;
  endfunction

  task automatic ahb_wait(int id, int limit = 4000);
    int n;
    n = 0;
    while (!ahb_finished.exists(id) && n < limit) begin
      tick();
      n++;
    end
    if (!ahb_finished.exists(id))
      bench_fail($sformatf("bench: AHB transfer %0d did not finish", id));
  endtask

  task automatic bus_write(logic [AHB_ADDR_W-1:0] addr, logic [31:0] data, bit expect_error = 0,
                           logic [2:0] size = 3'd2);
    int id;
    id = ahb_submit(1'b1, 2'b10, 1'b1, addr, size, data, expect_error, 0, '0, '0);
    ahb_wait(id);
  endtask

  task automatic bus_read(logic [AHB_ADDR_W-1:0] addr, output logic [31:0] data, input bit expect_error = 0,
                          input logic [2:0] size = 3'd2);
    int id;
    id = ahb_submit(1'b1, 2'b10, 1'b0, addr, size, '0, expect_error, 0, '0, '0);
    ahb_wait(id);
    data = ahb_data.exists(id) ? ahb_data[id] : 'x;
  endtask

  task automatic bus_check(logic [AHB_ADDR_W-1:0] addr, logic [31:0] expect_data, logic [31:0] expect_mask = '1);
    int id;
    id = ahb_submit(1'b1, 2'b10, 1'b0, addr, 3'd2, '0, 0, 1, expect_data, expect_mask);
    ahb_wait(id);
  endtask

  // status poll until (STATUS & mask) == value
  task automatic poll_status(logic [31:0] mask, logic [31:0] value, output logic [31:0] status,
                             output bit busy_seen, input int limit = 3000);
    int start;
    logic [31:0] data;
    busy_seen = 0;
    start = int'(model.cycle);
    status = 'x;
    while (int'(model.cycle) - start < limit) begin
      bus_read(REG_STATUS, data);
      if (data[0] === 1'b1)
        busy_seen = 1;
      if ((data[7:3] !== 5'd0) || (data[31:16] !== 16'd0))
        bench_fail($sformatf("STATUS reserved bits not 0: %h", data));
      if ((data & mask) === value) begin
        status = data;
        return;
      end
      ticks(20);
    end
    bench_fail($sformatf("STATUS never reached %h under mask %h (last %h)", value, mask, data));
  endtask

  task automatic fabric_reset(int cycles);
    int id;
    id = ahb_submit_reset(cycles);
    ahb_wait(id);
  endtask

  // time of the last rising edge of hclk, at which a data phase ends
  realtime hclk_rise_time;

  always @(posedge hclk)
    hclk_rise_time = $realtime;

  initial begin : ahb_master
    ahb_job_t address_job;
    ahb_job_t data_job;
    bit address_busy;
    bit data_busy;
    bit ready_seen;
    bit stall;
    logic readyout_seen;
    logic resp_seen;
    logic [31:0] rdata_seen;
    int data_cycles;
    int since_release;
    int idle_cycles;
    int warmup;
    bit first_after_reset;

    address_busy = 0;
    first_after_reset = 0;
    data_busy = 0;
    ready_seen = 0;
    data_cycles = 0;
    since_release = -1;
    idle_cycles = 0;
    warmup = 0;
    hresetn = 1'b0;
    ahb_sel = 1'b0;
    ahb_addr = '0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_size = 3'd2;
    ahb_burst = 3'd0;
    ahb_prot = 4'd0;
    ahb_wdata = '0;
    ahb_bus_wait = 1'b0;

    // The slave's outputs are flops, so they are sampled at the falling edge, where the
    // next phase is also driven.
    forever begin
      @(negedge hclk);

      // the rising edge just passed ended a data phase and took an address phase
      if (ready_seen) begin
        if (data_busy) begin
          ahb_data[data_job.id] = rdata_seen;
          ahb_error[data_job.id] = resp_seen;
          if (ahb_checking && data_job.acts && !data_job.write && !data_job.expect_error && data_job.check_read &&
              ((rdata_seen & data_job.expect_mask) !== (data_job.expect_data & data_job.expect_mask)))
            bench_fail($sformatf("AHB read of %h: expected %h (mask %h), got %h",
                                 data_job.addr, data_job.expect_data, data_job.expect_mask, rdata_seen));
          ahb_end_time[data_job.id] = hclk_rise_time;
          ahb_finished[data_job.id] = 1;
        end
        data_busy = address_busy;
        data_job = address_job;
        data_cycles = 0;
        address_busy = 0;
      end

      // a few idle cycles after a stop, so that the status synchronisers catch up
      if (fabric_clock_idle)
        warmup = 3;
      else if (warmup > 0)
        warmup--;

      // Fabric reset once the bus is empty. From an unknown state (power-up, test mode) the
      // slave has until the fourth edge to enter its reset.
      if (!address_busy && !data_busy && warmup == 0 && ahb_queue.size() != 0 && ahb_queue[0].reset) begin
        ahb_job_t job;
        job = ahb_queue.pop_front();
        ahb_checking = 0;
        ahb_sel = 1'b0;
        ahb_trans = 2'b00;
        hresetn = 1'b0;
        control_request = 0;
        for (int i = 0; i < job.reset_cycles; i++) begin
          if (i > 0)
            @(negedge hclk);
          if ((i >= 4 || !fabric_state_unknown) && ahb_readyout !== 1'b1)
            bench_fail($sformatf("ahb_readyout is %b in hclk cycle %0d of a %0d-cycle fabric reset, expected 1 throughout",
                                 ahb_readyout, i, job.reset_cycles));
        end
        @(negedge hclk);
        hresetn = 1'b1;
        fabric_state_unknown = 0;
        since_release = 0;
        first_after_reset = 1;
        ahb_reset_wait_states = 0;
        ahb_checking = 1;
        ahb_finished[job.id] = 1;
        ready_seen = 0;
      end

      // the master leaves its own reset at the first edge after hresetn rises
      if (!address_busy && warmup == 0 && since_release != 0 && ahb_queue.size() != 0 && !ahb_queue[0].reset) begin
        address_job = ahb_queue.pop_front();
        address_job.after_reset = first_after_reset;
        ahb_first_cycle[address_job.id] = since_release == 1;
        first_after_reset = 0;
        address_busy = 1;
      end

      // address phase
      if (address_busy) begin
        ahb_sel = address_job.sel;
        ahb_addr = address_job.addr;
        ahb_trans = address_job.trans;
        ahb_write = address_job.write;
        ahb_size = address_job.size;
      end else begin
        ahb_sel = since_release == 0 ? 1'b0 : 1'($urandom);
        ahb_addr = 12'($urandom);
        ahb_trans = 2'b00;
        ahb_write = 1'($urandom);
        ahb_size = 3'($urandom);
      end
      ahb_burst = 3'($urandom);
      ahb_prot = 4'($urandom);
      ahb_wdata = (data_busy && data_job.write) ? data_job.wdata : $urandom;
      stall = ahb_stall;
      ahb_bus_wait = stall;

      // what the slave drives up to the next rising edge
      readyout_seen = ahb_readyout;
      resp_seen = ahb_resp;
      rdata_seen = ahb_rdata;
      // HREADY at the next rising edge, formed from this process's own copies. The ahb_ready
      // net is not read here, because it may not yet have taken the wait just driven.
      ready_seen = (ahb_data_phase_here ? readyout_seen === 1'b1 : 1'b1) && !stall;

      if (ahb_checking) begin
        if (data_busy) begin
          data_cycles++;
          if (data_job.after_reset && !data_job.expect_error && readyout_seen === 1'b0 && resp_seen === 1'b0) begin
            ahb_reset_wait_states = data_cycles;
            if (data_cycles > RESET_WAIT_LIMIT)
              bench_fail($sformatf("first transfer after the fabric reset (%s of %h): ahb_readyout still 0 after %0d wait states",
                                   data_job.write ? "write" : "read", data_job.addr, data_cycles - 1));
          end else if (data_job.acts && data_job.expect_error) begin
            if (data_cycles == 1 && (readyout_seen !== 1'b0 || resp_seen !== 1'b1))
              bench_fail($sformatf("AHB %s of %h size %0d: first ERROR cycle expects readyout 0 resp 1, got %b %b",
                                   data_job.write ? "write" : "read", data_job.addr, data_job.size,
                                   readyout_seen, resp_seen));
            if (data_cycles == 2 && (readyout_seen !== 1'b1 || resp_seen !== 1'b1))
              bench_fail($sformatf("AHB %s of %h size %0d: second ERROR cycle expects readyout 1 resp 1, got %b %b",
                                   data_job.write ? "write" : "read", data_job.addr, data_job.size,
                                   readyout_seen, resp_seen));
          end else if (readyout_seen !== 1'b1 || resp_seen !== 1'b0)
            bench_fail($sformatf("AHB %s of %h size %0d trans %0d sel %b: expected OKAY without wait, got readyout %b resp %b",
                                 data_job.write ? "write" : "read", data_job.addr, data_job.size, data_job.trans,
                                 data_job.sel, readyout_seen, resp_seen));
          // the register takes the write at this edge
          if (ready_seen && data_job.acts && data_job.write && !data_job.expect_error &&
              data_job.addr == REG_CONTROL && data_job.size == 3'd2) begin
            control_request = data_job.wdata[0];
            control_changed = 1;
          end
        end else if ((readyout_seen !== 1'b1 || resp_seen !== 1'b0) && since_release >= 0)
          bench_fail($sformatf("ahb_readyout %b ahb_resp %b in hclk cycle %0d after hresetn rose, bus idle, expected 1 0",
                               readyout_seen, resp_seen, since_release));
        else if (readyout_seen !== 1'b1 || resp_seen !== 1'b0)
          bench_fail($sformatf("AHB idle data phase: expected readyout 1 resp 0, got %b %b", readyout_seen, resp_seen));
      end
      if (since_release >= 0)
        since_release = since_release < 8 ? since_release + 1 : -1;

      // stop the clock once the bus has been idle for a while
      if (!address_busy && !data_busy && ahb_queue.size() == 0 && since_release < 0 && !fabric_clock_free)
        idle_cycles++;
      else
        idle_cycles = 0;
      if (idle_cycles >= 4)
        fabric_clock_idle = 1;
    end
  end

  task automatic run_traffic(int cycles);
    repeat (cycles) begin
      stim.traffic_cycle();
      tick();
    end
  endtask

  // start and end of a run
  task automatic start_bench();
    model = new();
    stim = new(model);
    bench_errors = 0;
    bench_printed = 0;
    checking = 0;
    control_request = 0;
    control_changed = 0;
    ahb_checking = 0;
    ahb_next_id = 0;
    ahb_stall = 0;
    core_clock_hold = 0;
    fabric_clock_hold = 0;
    fabric_clock_idle = 0;
    ahb_reset_wait_states = 0;
    fabric_state_unknown = 1;
    core_reset_drive = 1;
    rst_n = 1'b0;
    lane_req_valid = '0;
    lane_req_store = '0;
    lane_req_addr = '0;
    lane_req_mask = '0;
    lane_req_data = '0;
    lane_req_age = '0;
    lane_req_tag = '0;
    commit_valid = 1'b0;
    commit_ssn = '0;
    squash_valid = 1'b0;
    squash_ssn = '0;

    // both resets from time zero; judge nothing until they have acted
    void'(ahb_submit_reset(8));
    ticks(8);
    checking = 1;
    model.reset_held();
    ticks(4);
    core_reset_drive = 0;
    model.reset_released();
    ticks(1);
    while (model.ready_mode == READY_RESET_EXIT)
      tick();
    ticks(2);
  endtask

  task automatic finish_bench();
    int leftover;
    drain(600);
    leftover = 0;
    for (int l = 0; l < LANES; l++)
      leftover += stim.hand_expect[l].num();
    if (leftover != 0)
      bench_fail($sformatf("%0d stated responses never arrived", leftover));
    model.summary();
    $display("bench: %0d cycles, %0d stated responses checked, %0d bist runs", model.cycle, stim.hand_checked, model.mbist_runs);
    if (model.errors + bench_errors + stim.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d model mismatches, %0d other failures", model.errors, bench_errors + stim.errors);
    $finish;
  endtask

  task automatic test_workload();
    int next_gather;
    int gathers_done;
    int gather_max;
    longint stop_feeding;
    stim.build_hot_addresses(3, 6);
    stim.traffic.squash_period = 400;
    next_gather = 120;
    gathers_done = 0;
    stop_feeding = -1;
    for (int c = 0; c < 3200; c++) begin
      if (c >= next_gather && stop_feeding < 0)
        stop_feeding = model.cycle;
      if (stop_feeding >= 0 && stim.fifos_empty() && model.all_heads_granted()) begin
        for (int l = 0; l < LANES; l++)
          if (model.queued(l) > 1)
            bench_fail("bench: gather started with a full queue");
        stim.push_gather(stim.next_ssn, gathers_done);
        gathers_done++;
        stop_feeding = -1;
        next_gather = c + 180 + int'($urandom_range(60));
      end
      if (stop_feeding < 0)
        stim.traffic_cycle();
      else if (stim.traffic.commits && stim.can_commit_oldest() && $urandom_range(99) < stim.traffic.commit_percent)
        stim.commit_oldest();
      tick();
    end
    drain(600);

    gather_max = 0;
    foreach (stim.gather_first[id]) begin
      int cycles;
      cycles = int'(stim.gather_last[id] - stim.gather_first[id]) + 1;
      if (stim.gather_accepted[id] != 64)
        bench_fail($sformatf("gather %0d: %0d of 64 elements accepted", id, stim.gather_accepted[id]));
      if (cycles > gather_max)
        gather_max = cycles;
    end
    if (stim.gather_first.num() < 8)
      bench_fail($sformatf("only %0d gathers ran", stim.gather_first.num()));
    $display("FIGURE gather_cycles %0d", gather_max);
    $display("FIGURE lookup_latency %0d", model.lookup_latency);
    if (gather_max > 16 || gather_max < 16)
      bench_fail($sformatf("gather took %0d cycles, the specification gives 16", gather_max));
    if (model.lookup_latency > 8 || model.lookup_latency == 0)
      bench_fail($sformatf("lookup latency %0d, the limit is 8", model.lookup_latency));
    if (model.forward_count < 500 || model.replay_count < 20 || model.spill_count < 10 || model.merge_count < 5)
      bench_fail("bench: the workload did not reach forwarding, replay, spill and merge");
  endtask

  task automatic test_same_set();
    logic [ADDR_W-1:0] x[8];
    logic [DATA_W-1:0] d[8];
    logic [SSN_W-1:0] s;
    logic [SSN_W-1:0] s1;
    logic [SSN_W-1:0] s2;
    logic [SSN_W-1:0] s3;
    longint t;
    longint spills;
    sweep_sets();

    for (int k = 0; k < 8; k++) begin
      x[k] = address_of(2, 9, stim.random_key());
      d[k] = stim.random_data();
    end

    // one lane, back to back, different addresses, then the set full in flight
    s = stim.allocate_store();
    t = model.cycle;
    for (int k = 0; k < 5; k++)
      stim.push_insert(0, x[k], s, 8'hff, d[k], t + k);
    spills = model.spill_count;
    drain();
    if (model.spill_count != spills + 1)
      bench_fail("bench: five back-to-back inserts to one set did not spill once");
    for (int k = 0; k < 5; k++)
      stim.push_lookup(1, x[k], stim.next_ssn, 6'(k));
    stim.expect_hand(1, 0, 1'b1, '0, '0, "lookup younger than a spilled store");
    stim.push_lookup(2, x[0], s, 6'd9);
    stim.expect_hand(2, 9, 1'b0, '0, '0, "lookup older than the spilled store");
    drain();
    commit_all();
    drain();
    for (int k = 0; k < 5; k++)
      stim.push_lookup(1, x[k], stim.next_ssn, 6'(10 + k));
    stim.expect_hand(1, 10, 1'b0, '0, '0, "lookup after the commit of the store");
    drain();

    // two lanes in one cycle, different addresses, same set; then a spill from a third cycle
    s = stim.allocate_store();
    t = model.cycle;
    stim.push_insert(0, x[0], s, 8'hff, d[0], t);
    stim.push_insert(1, x[1], s, 8'hff, d[1], t);
    stim.push_insert(2, x[2], s, 8'hff, d[2], t + 1);
    stim.push_insert(3, x[3], s, 8'hff, d[3], t + 1);
    stim.push_insert(0, x[4], s, 8'hff, d[4], t + 2);
    stim.push_lookup(1, x[1], stim.next_ssn, 6'd20, t + 8);
    stim.expect_hand(1, 20, 1'b1, '0, '0, "set filled from two lanes in one cycle spills");
    drain();
    commit_all();
    drain();

    // two elements of one store on one doubleword, in one cycle and back to back
    s = stim.allocate_store();
    t = model.cycle;
    stim.push_insert(0, x[5], s, 8'h0f, 64'h0000_0000_4433_2211, t);
    stim.push_insert(1, x[5], s, 8'hf0, 64'h8877_6655_0000_0000, t);
    stim.push_insert(2, x[5], s, 8'h3c, 64'h0000_bbaa_9900_0000, t + 1);
    stim.push_insert(3, x[6], s, 8'h01, 64'h00000000000000c1, t + 1);
    stim.push_insert(3, x[6], s, 8'h02, 64'h000000000000d200, t + 2);
    stim.push_insert(3, x[6], s, 8'h01, 64'h00000000000000e1, t + 3);
    stim.push_lookup(0, x[5], stim.next_ssn, 6'd21, t + 2);
    stim.expect_hand(0, 21, 1'b0, 8'hff, 64'h8877_bbaa_9900_2211, "merge of three inserts of one store");
    stim.push_lookup(1, x[6], stim.next_ssn, 6'd22, t + 8);
    stim.expect_hand(1, 22, 1'b0, 8'h03, 64'h000000000000d2e1, "back-to-back merges on one lane");
    drain();

    // different stores on one doubleword in one cycle
    s1 = stim.allocate_store();
    s2 = stim.allocate_store();
    t = model.cycle;
    stim.push_insert(0, x[7], s1, 8'hff, 64'h1111_1111_1111_1111, t);
    stim.push_insert(1, x[7], s2, 8'h0f, 64'h2222_2222_2222_2222, t);
    stim.push_lookup(2, x[7], stim.next_ssn, 6'd23, t);
    stim.push_lookup(3, x[7], s2, 6'd24, t);
    stim.push_lookup(0, x[7], s1, 6'd25, t + 1);
    stim.expect_hand(2, 23, 1'b0, 8'hff, 64'h1111_1111_2222_2222, "youngest older store per byte");
    stim.expect_hand(3, 24, 1'b0, 8'hff, 64'h1111_1111_1111_1111, "store of the lookup's age is younger");
    stim.expect_hand(0, 25, 1'b0, 8'h00, 64'h0, "no older store");
    drain();
    commit_all();
    drain();

    // a set that fills in flight from three stores and spills the last two
    s1 = stim.allocate_store();
    s2 = stim.allocate_store();
    s3 = stim.allocate_store();
    t = model.cycle;
    stim.push_insert(0, x[0], s1, 8'hff, d[0], t);
    stim.push_insert(1, x[1], s1, 8'hff, d[1], t);
    stim.push_insert(2, x[2], s2, 8'hff, d[2], t);
    stim.push_insert(3, x[3], s2, 8'hff, d[3], t);
    stim.push_insert(0, x[4], s3, 8'hff, d[4], t + 1);
    stim.push_insert(1, x[0], s3, 8'hff, d[5], t + 1);
    stim.push_lookup(2, x[0], s3, 6'd26, t + 1);
    stim.push_lookup(3, x[0], s3, 6'd27, t + 2);
    stim.push_lookup(2, x[2], stim.next_ssn, 6'd28, t + 3);
    stim.expect_hand(2, 26, 1'b0, 8'hff, d[0], "lookup accepted with the spilling inserts, older than them");
    stim.expect_hand(3, 27, 1'b0, 8'hff, d[0], "spilled store not older than the lookup");
    stim.expect_hand(2, 28, 1'b1, '0, '0, "younger than a spilled store");
    drain();
    stim.commit_oldest();
    tick();
    stim.commit_oldest();
    tick();
    ticks(3);
    stim.push_lookup(0, x[1], stim.next_ssn, 6'd29);
    stim.expect_hand(0, 29, 1'b1, '0, '0, "third store still spilled");
    drain();
    commit_all();
    drain();

    // random traffic on few sets
    stim.build_hot_addresses(1, 7);
    stim.traffic.max_in_flight = 12;
    run_traffic(600);
    commit_all();
  endtask

  task automatic test_arbitration();
    logic [ADDR_W-1:0] x;
    logic [ADDR_W-1:0] y[4];
    logic [SSN_W-1:0] s;
    logic [DATA_W-1:0] dx;
    longint t;
    int bank_b;
    int bank_c;

    // DR-2 of the design review: stores 0 to 10, the insert of 10 loses to three lanes
    for (int i = 0; i < 10; i++) begin
      s = stim.allocate_store();
      stim.push_insert(i % LANES, stim.random_address_in(i % BANKS), s, 8'hff, stim.random_data());
    end
    drain();
    s = stim.allocate_store();
    x = address_of(3, 12, stim.random_key());
    for (int k = 0; k < 4; k++)
      y[k] = address_of(3, 12 + k, stim.random_key());
    dx = stim.random_data();
    t = model.cycle;
    stim.push_lookup(0, y[0], stim.next_ssn, 6'd1, t);
    stim.push_insert(1, y[1], SSN_W'(s - 7'd1), 8'hff, stim.random_data(), t);
    stim.push_lookup(2, y[2], stim.next_ssn, 6'd2, t);
    stim.push_insert(3, x, s, 8'hff, dx, t);
    stim.push_lookup(0, x, stim.next_ssn, 6'd3, t + 1);
    stim.expect_hand(0, 3, 1'b0, 8'hff, dx, "younger lookup after an insert that lost arbitration");
    drain();

    // all four lanes on one bank, inserts and lookups of two addresses
    t = model.cycle;
    for (int r = 0; r < 6; r++)
      for (int l = 0; l < LANES; l++) begin
        if ((r + l) % 3 == 0) begin
          logic [SSN_W-1:0] n;
          n = stim.allocate_store();
          stim.push_insert(l, y[(r + l) % 2], n, stim.random_mask(), stim.random_data(), t + r);
        end else
          stim.push_lookup(l, y[(r + l) % 2], stim.next_ssn, 6'(8 + r), t + r);
      end
    drain();
    commit_all();
    drain();

    // a head blocked on bank b holds a younger request to bank c behind it
    bank_b = 6;
    bank_c = 1;
    x = address_of(bank_c, 40, stim.random_key());
    dx = stim.random_data();
    s = stim.allocate_store();
    t = model.cycle;
    for (int l = 0; l < LANES; l++)
      stim.push_lookup(l, stim.random_address_in(bank_b), stim.next_ssn, 6'(40 + l), t);
    stim.push_lookup(0, stim.random_address_in(bank_b), stim.next_ssn, 6'd44, t + 1);
    stim.push_insert(0, x, s, 8'hff, dx, t + 2);
    stim.push_lookup(2, x, stim.next_ssn, 6'd45, t + 3);
    stim.push_lookup(1, x, stim.next_ssn, 6'd46, t + 3);
    stim.expect_hand(2, 45, 1'b0, 8'hff, dx, "younger lookup on a free bank waits behind a blocked head");
    stim.expect_hand(1, 46, 1'b0, 8'hff, dx, "younger lookup on a free bank waits behind a blocked head");
    drain();
    commit_all();
    drain();

    // heavy conflicts on two banks
    for (int b = 0; b < BANKS; b++) begin
      stim.hot[b].delete();
      for (int k = 0; k < 6; k++)
        stim.hot[b].push_back(address_of(b < 4 ? 2 : 5, 30 + k % 2, stim.random_key()));
    end
    stim.traffic.depth = 4;
    stim.traffic.store_percent = 30;
    stim.traffic.max_in_flight = 20;
    run_traffic(700);
    commit_all();
  endtask

  // An insert waits in a lane's tail, or at its head, behind six older lookups to its bank while
  // the head store commits or a squash frees part of the window. The lane and bank turn, and a
  // lookup of the insert's address follows it on the same lane.
  task automatic sweep_queue_free(int rounds);
    for (int round = 0; round < rounds; round++) begin
      logic [SSN_W-1:0] victim;
      logic [ADDR_W-1:0] x;
      longint t;
      longint k;
      int lane;
      int bank;

      while (stim.in_flight() < 8)
        void'(stim.allocate_store());
      lane = round % LANES;
      bank = (round / LANES + 3 * round) % BANKS;
      victim = SSN_W'(stim.oldest_ssn + 7'($urandom_range(stim.in_flight() - 1, 1)));
      x = stim.random_address_in(bank);
      t = model.cycle + 2;

      // accepted in t-2 and t-1 on the other lanes, then the victim's lane in t and t+1
      for (int l = 0; l < LANES; l++)
        if (l != lane) begin
          stim.push_lookup(l, stim.random_address_in(bank), stim.next_ssn, 6'($urandom), t - 2);
          stim.push_lookup(l, stim.random_address_in(bank), stim.next_ssn, 6'($urandom), t - 1);
        end
      stim.push_lookup(lane, stim.random_address_in(bank), stim.next_ssn, 6'($urandom), t);
      stim.push_insert(lane, x, victim, stim.random_mask(), stim.random_data(), t + 1);
      stim.push_lookup(lane, x, stim.next_ssn, 6'($urandom), t + 2);

      // the queue sees the event in k+3, with the insert in the tail for k = t+1 and t+2
      k = t + 1 + (round / 2) % 3;
      while (model.cycle < k)
        tick();
      if (round % 2 == 0) begin
        if (!stim.can_commit_oldest())
          bench_fail("bench: the head store of the queue sweep cannot commit");
        stim.commit_oldest();
      end else
        stim.squash_from(SSN_W'(stim.oldest_ssn + 7'($urandom_range(stim.in_flight(), 1))));
      tick();
      drain();
    end
    commit_all();
    drain();
  endtask

  task automatic test_squash_queue();
    logic [ADDR_W-1:0] a[4];
    logic [ADDR_W-1:0] b;
    logic [ADDR_W-1:0] z;
    logic [SSN_W-1:0] s;
    logic [SSN_W-1:0] n;
    logic [DATA_W-1:0] db;
    longint t;
    longint drops;

    // stores 0 to 19 elsewhere, then four inserts of store 20 to bank 5, squashed the next cycle
    for (int i = 0; i < 20; i++) begin
      s = stim.allocate_store();
      stim.push_insert(i % LANES, stim.random_address_in(i % 4), s, 8'hff, stim.random_data());
    end
    drain();
    s = stim.allocate_store();
    for (int k = 0; k < 4; k++)
      a[k] = address_of(5, 7 * k, stim.random_key());
    b = address_of(5, 50, stim.random_key());
    db = stim.random_data();
    t = model.cycle;
    for (int l = 0; l < LANES; l++)
      stim.push_insert(l, a[l], s, 8'hff, stim.random_data(), t);
    tick();
    stim.squash_from(s);
    tick();

    // the SSN is used again at once, to another address of the same bank
    n = stim.allocate_store();
    if (n != s)
      bench_fail("bench: SSN not reused");
    for (int l = 0; l < LANES; l++)
      stim.push_insert(l, b, n, 8'h1 << (2 * l), db, model.cycle);
    drops = model.queue_drop_count;
    drain();
    if (model.queue_drop_count == drops && model.drop_count == 0)
      bench_fail("bench: no insert was dropped");
    for (int l = 0; l < LANES; l++) begin
      stim.push_lookup(l, a[l], stim.next_ssn, 6'(l));
      stim.expect_hand(l, l, 1'b0, '0, '0, "squashed insert must not revive");
    end
    stim.push_lookup(0, b, stim.next_ssn, 6'd4);
    stim.expect_hand(0, 4, 1'b0, 8'h55, db, "new store of the reused SSN");
    drain();

    // commit in the cycle the inserts are accepted, with three of them still queued
    commit_all();
    drain();
    s = stim.allocate_store();
    for (int l = 0; l < LANES; l++)
      stim.push_insert(l, a[l], s, 8'hff, stim.random_data(), model.cycle);
    stim.present_commit(s);
    stim.oldest_ssn = stim.oldest_ssn + 7'd1;
    tick();
    stim.pending_inserts[s] = 0;
    drain();
    for (int l = 0; l < LANES; l++)
      stim.push_lookup(l, a[l], stim.next_ssn, 6'(8 + l));
    stim.expect_hand(0, 8, 1'b0, '0, '0, "insert committed in its acceptance cycle");
    drain();

    // the slot comes round again 64 stores later
    for (int i = 0; i < 63; i++) begin
      void'(stim.allocate_store());
      stim.commit_oldest();
      tick();
    end
    n = stim.allocate_store();
    if (n[SLOT_W-1:0] != s[SLOT_W-1:0])
      bench_fail("bench: slot did not come round");
    stim.push_insert(1, b, n, 8'hf0, db, model.cycle);
    stim.push_lookup(2, a[2], stim.next_ssn, 6'd16, model.cycle + 1);
    stim.push_lookup(3, b, stim.next_ssn, 6'd17, model.cycle + 1);
    stim.expect_hand(2, 16, 1'b0, '0, '0, "slot reused: committed element gone");
    stim.expect_hand(3, 17, 1'b0, 8'hf0, db, "slot reused: new element");
    drain();
    commit_all();
    drain();

    // an insert waiting with ready low is withdrawn after the squash of its store
    s = stim.allocate_store();
    n = stim.allocate_store();
    z = address_of(3, 3, stim.random_key());
    t = model.cycle;
    for (int l = 0; l < LANES; l++)
      stim.push_lookup(l, stim.random_address_in(6), stim.next_ssn, 6'(20 + l), t);
    stim.push_lookup(0, stim.random_address_in(6), stim.next_ssn, 6'd24, t + 1);
    stim.push_lookup(0, stim.random_address_in(6), stim.next_ssn, 6'd25, t + 2);
    stim.push_insert(0, z, n, 8'hff, stim.random_data(), t + 3);
    stim.push_lookup(0, z, stim.next_ssn, 6'd26, t + 3);
    stim.push_insert(1, address_of(3, 4, stim.random_key()), s, 8'hff, stim.random_data(), t + 1);
    while (model.cycle < t + 4)
      tick();
    if (lane_req_ready[0] !== 1'b0)
      bench_fail("bench: lane 0 was expected to be full for the withdrawal case");
    stim.squash_from(n);
    tick();
    if (stim.pending_inserts[n] != 0)
      bench_fail("bench: withdrawn insert still pending");
    stim.expect_hand(0, 26, 1'b0, '0, '0, "withdrawn insert of a squashed store");
    drain();

    // the same insert not withdrawn is accepted as an insert of that SSN
    stim.withdraw_after_squash = 0;
    n = stim.allocate_store();
    t = model.cycle;
    for (int l = 0; l < LANES; l++)
      stim.push_lookup(l, stim.random_address_in(6), stim.next_ssn, 6'(30 + l), t);
    stim.push_lookup(0, stim.random_address_in(6), stim.next_ssn, 6'd34, t + 1);
    stim.push_lookup(0, stim.random_address_in(6), stim.next_ssn, 6'd35, t + 2);
    db = stim.random_data();
    stim.push_insert(0, z, n, 8'hff, db, t + 3);
    while (model.cycle < t + 4)
      tick();
    stim.squash_from(n);
    tick();
    stim.withdraw_after_squash = 1;
    drain();
    n = stim.allocate_store();
    stim.push_lookup(2, z, stim.next_ssn, 6'd36);
    stim.expect_hand(2, 36, 1'b0, 8'hff, db, "insert presented after its squash counts for the SSN");
    drain();
    commit_all();
    drain();

    sweep_revival();
    sweep_queue_free(64);

    // random traffic with frequent squashes
    stim.build_hot_addresses(2, 6);
    stim.traffic.squash_period = 40;
    stim.traffic.max_in_flight = 24;
    run_traffic(900);
    commit_all();
  endtask

  task automatic mbist_run(logic [31:0] expect_status, bit keep_traffic, bit commit_in_run = 1);
    logic [31:0] status;
    bit busy_seen;
    int id;
    id = ahb_submit(1'b1, 2'b10, 1'b1, REG_CONTROL, 3'd2, 32'h1, 0, 0, '0, '0);
    while (!ahb_finished.exists(id)) begin
      if (keep_traffic)
        stim.traffic_cycle();
      tick();
    end
    // hold: traffic keeps waiting at the lanes, no frees near the start
    stim.traffic.commits = 0;
    repeat (60) begin
      if (keep_traffic)
        stim.traffic_cycle();
      tick();
    end
    if (model.ready_mode != READY_MBIST_RUN)
      bench_fail($sformatf("bist did not start (model ready rule %s)", model.ready_mode.name()));
    stim.traffic.commits = 1;
    // commits during the run, the lanes still held
    repeat (40) begin
      if (commit_in_run && stim.can_commit_oldest())
        stim.commit_oldest();
      tick();
    end
    poll_status(32'h2, 32'h2, status, busy_seen);
    if (status !== expect_status)
      bench_fail($sformatf("STATUS after the run: expected %h, got %h", expect_status, status));
    bus_check(REG_CONTROL, 32'h1);
    if (model.ready_mode != READY_NORMAL)
      bench_fail("lanes still held after STATUS done");
    bus_write(REG_CONTROL, 32'h0);
    poll_status(32'h7, 32'h0, status, busy_seen);
    if (status[15:8] !== 8'h0)
      bench_fail($sformatf("bank_fail not cleared: %h", status));
  endtask

  task automatic test_mbist_traffic();
    logic [ADDR_W-1:0] x;
    logic [ADDR_W-1:0] y;
    logic [DATA_W-1:0] dx;
    logic [DATA_W-1:0] dy;
    logic [SSN_W-1:0] held;
    logic [SSN_W-1:0] late;
    logic [SSN_W-1:0] filler;
    logic [35:0] base;
    longint replays;

    // a store held across the run, and one whose only insert waits at the lane during the run
    held = stim.allocate_store();
    late = stim.allocate_store();
    x = address_of(2, 11, stim.random_key());
    y = address_of(3, 12, stim.random_key());
    dx = stim.random_data();
    dy = stim.random_data();
    stim.push_insert(0, x, held, 8'hff, dx);
    drain();
    stim.push_lookup(1, x, stim.next_ssn, 6'd1);
    stim.expect_hand(1, 1, 1'b0, 8'hff, dx, "before the bist run");
    drain();
    fork
      begin
        while (model.ready_mode != READY_MBIST_RUN)
          tick();
        stim.push_insert(2, y, late, 8'hff, dy);
      end
    join_none
    mbist_run(32'h0000_0002, 0, 0);
    drain();
    if (stim.pending_inserts[late] != 0)
      bench_fail("insert held at the lane during the run was not accepted after it");
    stim.push_lookup(1, x, stim.next_ssn, 6'd2);
    stim.push_lookup(2, address_of(5, 40, stim.random_key()), stim.next_ssn, 6'd3);
    stim.push_lookup(3, x, held, 6'd4);
    stim.push_lookup(0, y, stim.next_ssn, 6'd5);
    stim.expect_hand(1, 2, 1'b1, '0, '0, "store held across the run replays a younger lookup");
    stim.expect_hand(2, 3, 1'b1, '0, '0, "store held across the run is spilled in every bank");
    stim.expect_hand(3, 4, 1'b0, '0, '0, "lookup not younger than the held store");
    stim.expect_hand(0, 5, 1'b1, '0, '0, "younger than the held store, in another bank");
    drain();
    stim.commit_oldest();
    tick();
    ticks(4);
    stim.push_lookup(1, x, stim.next_ssn, 6'd6);
    stim.push_lookup(0, y, stim.next_ssn, 6'd7);
    stim.expect_hand(1, 6, 1'b0, '0, '0, "the run left no stored data");
    stim.expect_hand(0, 7, 1'b0, 8'hff, dy, "insert accepted after the run forwards");
    drain();
    stim.commit_oldest();
    tick();
    drain();

    stim.build_hot_addresses(2, 6);
    stim.traffic.commit_percent = 10;
    stim.traffic.max_in_flight = 30;
    run_traffic(200);
    mbist_run(32'h0000_0002, 1);
    replays = model.replay_count;
    stim.traffic.commit_percent = 40;
    run_traffic(400);
    drain();
    if (model.replay_count == replays)
      bench_fail("bench: no replay after the bist run");
    commit_all();
    drain();
    // three elements in every set before a second run, four more of a younger store after it
    filler = stim.allocate_store();
    base = 36'($urandom);
    stim.push_sweep(1, filler, base, WAYS - 1);
    drain(1200);
    mbist_run(32'h0000_0002, 0, 0);
    late = stim.allocate_store();
    base = 36'($urandom);
    stim.push_sweep(1, late, base, WAYS);
    drain(1200);
    stim.commit_oldest();
    tick();
    ticks(4);
    stim.push_sweep(0, stim.next_ssn, base, WAYS);
    drain(1200);
    commit_all();
    drain();
    run_traffic(300);
    commit_all();
    mbist_aborts();
  endtask

  task automatic test_squash_full();
    logic [ADDR_W-1:0] a[64];
    logic [ADDR_W-1:0] b[64];
    logic [DATA_W-1:0] da[64];
    logic [SSN_W-1:0] s;
    logic [SSN_W-1:0] head_before;

    // 64 stores in flight from head 0
    for (int i = 0; i < 64; i++) begin
      s = stim.allocate_store();
      a[i] = address_of(i % BANKS, i / BANKS + 8 * (i % 3), stim.random_key());
      b[i] = address_of(i % BANKS, i / BANKS + 8 * (i % 3), stim.random_key());
      da[i] = stim.random_data();
      stim.push_insert(i % LANES, a[i], s, 8'hff, da[i]);
    end
    drain();
    for (int i = 0; i < 64; i++)
      stim.push_lookup(i % LANES, a[i], stim.next_ssn, 6'(i));
    stim.expect_hand(0, 0, 1'b0, 8'hff, da[0], "64 in flight, oldest store");
    stim.expect_hand(3, 63, 1'b0, 8'hff, da[63], "64 in flight, youngest store");
    drain();

    // squash 64 frees nothing
    stim.squash_from(7'd64);
    tick();
    ticks(4);
    for (int i = 0; i < 64; i++)
      stim.push_lookup(i % LANES, a[i], stim.next_ssn, 6'(i));
    stim.expect_hand(1, 1, 1'b0, 8'hff, da[1], "squash 64 with head 0 frees nothing");
    stim.expect_hand(2, 62, 1'b0, 8'hff, da[62], "squash 64 with head 0 frees nothing");
    drain();

    // squash 0 frees every slot; reused SSNs must not revive the old elements
    stim.squash_from(7'd0);
    tick();
    ticks(4);
    for (int i = 0; i < 64; i++) begin
      s = stim.allocate_store();
      stim.push_insert(i % LANES, b[i], s, 8'h0f, da[i]);
    end
    drain();
    for (int i = 0; i < 64; i++)
      stim.push_lookup(i % LANES, a[i], stim.next_ssn, 6'(i));
    stim.expect_hand(0, 0, 1'b0, '0, '0, "squash 0 freed slot 0");
    stim.expect_hand(3, 63, 1'b0, '0, '0, "squash 0 freed slot 63");
    drain();
    for (int i = 0; i < 64; i++)
      stim.push_lookup(i % LANES, b[i], stim.next_ssn, 6'(i));
    stim.expect_hand(2, 10, 1'b0, 8'h0f, da[10], "store of a reused SSN");
    drain();

    // commit and squash in one cycle: commit 0, squash 5 from head 1
    stim.squash_from(7'd10);
    tick();
    ticks(3);
    stim.commit_oldest();
    stim.squash_from(7'd5);
    tick();
    ticks(4);
    for (int i = 0; i < 10; i++)
      stim.push_lookup(i % LANES, b[i], stim.next_ssn, 6'(i));
    stim.expect_hand(1, 1, 1'b0, 8'h0f, da[1], "kept by commit and squash in one cycle");
    stim.expect_hand(1, 5, 1'b0, '0, '0, "freed by the squash after the commit");
    stim.expect_hand(0, 0, 1'b0, '0, '0, "freed by the commit");
    drain();

    // commit and squash at the new head in one cycle frees all
    stim.commit_oldest();
    stim.squash_from(stim.oldest_ssn);
    tick();
    ticks(4);
    for (int i = 0; i < 5; i++)
      stim.push_lookup(i % LANES, b[i], 7'd10, 6'(i));
    stim.expect_hand(2, 2, 1'b0, '0, '0, "squash at the head after a commit");
    drain();

    // head 100: 64 in flight, squash 120 frees 120 to 35
    while (stim.oldest_ssn != 7'd100) begin
      if (stim.in_flight() == 0)
        void'(stim.allocate_store());
      if (stim.can_commit_oldest())
        stim.commit_oldest();
      tick();
    end
    ticks(4);
    head_before = stim.oldest_ssn;
    for (int i = 0; i < 64; i++) begin
      s = stim.allocate_store();
      stim.push_insert(i % LANES, a[i], s, 8'hf0, da[i]);
    end
    drain();
    stim.squash_from(7'd120);
    tick();
    ticks(4);
    for (int i = 0; i < 64; i++)
      stim.push_lookup(i % LANES, a[i], 7'd36, 6'(i));
    stim.expect_hand(0, 0, 1'b0, 8'hf0, da[0], "SSN 100 kept by squash 120");
    stim.expect_hand(3, 19, 1'b0, 8'hf0, da[19], "SSN 119 kept by squash 120");
    stim.expect_hand(0, 20, 1'b0, '0, '0, "SSN 120 freed by squash 120");
    stim.expect_hand(3, 63, 1'b0, '0, '0, "SSN 35 freed by squash 120");
    drain();
    commit_all();
    drain();

    sweep_free(12);
    sweep_head();
    sweep_squash_edge();

    // random traffic close to 64 in flight
    stim.build_hot_addresses(4, 4);
    stim.traffic.max_in_flight = 64;
    stim.traffic.commit_percent = 25;
    stim.traffic.squash_period = 150;
    run_traffic(600);
    commit_all();
  endtask

  // Capture and shift are entered and left with every clock stopped, while inserts and lookups are
  // at every depth of every bank's pipeline. The mode pins alone must give no group clock an edge.
  task automatic mode_pins_with_clocks_stopped();
    logic [SSN_W-1:0] ssn;
    for (int depth = 0; depth < 8; depth++) begin
      if (stim.can_commit_oldest())
        stim.commit_oldest();
      ssn = stim.allocate_store();
      for (int bank = 0; bank < BANKS; bank++) begin
        logic [ADDR_W-1:0] addr;
        addr = stim.pick_address(bank);
        stim.push_insert(bank % LANES, addr, ssn, stim.random_mask(), stim.random_data());
        stim.push_lookup((bank + 1) % LANES, addr, SSN_W'(ssn + 7'd1), 6'($urandom));
      end
      ticks(depth + 1);

      core_clock_hold = 1;
      fabric_clock_hold = 1;
      wait (hclk === 1'b0);
      #(0.1);
      test_mode = 1'b1;
      #(1.0);
      scan_en = 1'b1;
      #(1.0);
      scan_en = 1'b0;
      #(1.0);
      test_mode = 1'b0;
      #(0.1);
      core_clock_hold = 0;
      #(0.3);
      fabric_clock_hold = 0;
    end
    drain();
    commit_all();
    drain();
  endtask

  task automatic test_mbist_stuck();
    string text;
    int stuck_bank;
    int stuck_word;
    logic [7:0] fail_banks;
    logic [31:0] expect_status;
    stuck_bank = -1;
    stuck_word = 0;
    if (!$value$plusargs("sram_stuck_inst=%s", text)) begin
      bench_fail("mbist_stuck needs +sram_stuck_inst");
      return;
    end
    void'($value$plusargs("sram_stuck_word=%d", stuck_word));

    // a text that names one bank fails that bank, any other text every bank
    for (int i = 0; i + 6 < text.len(); i++)
      if (text.substr(i, i + 5) == "u_bank" && text.getc(i + 6) >= "0" && text.getc(i + 6) <= "7")
        stuck_bank = text.getc(i + 6) - "0";
    fail_banks = stuck_bank >= 0 ? 8'(1 << stuck_bank) : 8'hff;
    $display("bench: stuck bit in %s, expecting bank_fail %b", text, fail_banks);
    stim.avoid_bank = stuck_bank >= 0 ? stuck_bank : BANKS;
    stim.avoid_set = stuck_word;
    stim.build_hot_addresses(2, 5);
    stim.traffic.max_in_flight = 20;
    mode_pins_with_clocks_stopped();
    run_traffic(150);
    expect_status = {16'h0, fail_banks, 8'h06};
    mbist_run(expect_status, 1);
    run_traffic(200);
    commit_all();
    mbist_late_clears(expect_status);
  endtask

  // Back-to-back merges move one element's window entry through every window place, and each merge
  // takes its way from the entry before, so the last merged word must reach the array.
  task automatic merge_through_window(int bank);
    logic [ADDR_W-1:0] x;
    logic [DATA_W-1:0] merged;
    logic [MASK_W-1:0] mask;
    logic [DATA_W-1:0] data;
    logic [SSN_W-1:0] s;
    int set;
    longint t;

    set = int'($urandom_range(SETS - 1));
    x = address_of(bank, set, stim.random_key());
    s = stim.allocate_store();
    merged = '0;
    t = model.cycle;
    for (int k = 0; k <= WINDOW; k++) begin
      mask = (k == 0 || k == WINDOW) ? 8'hff : stim.random_mask();
      data = stim.random_data();
      merged = (merged & ~byte_mask(mask)) | (data & byte_mask(mask));
      stim.push_insert(0, x, s, mask, data, t + k);
    end
    drain();

    // window emptied of the element
    for (int k = 0; k < WINDOW; k++)
      stim.push_insert(k % LANES, address_of(bank, (set + 1 + k) % SETS, stim.random_key()), s, 8'hff, stim.random_data());
    drain();
    stim.push_lookup(1, x, stim.next_ssn, 6'd40);
    stim.expect_hand(1, 40, 1'b0, 8'hff, merged, "merges through every window place, read from the array");
    drain();
    commit_all();
    drain();
  endtask

  // An older store in the given way and a younger one of the same address, merged again and again and
  // looked up each time while its array copy is being written, so that only its window entry counts
  // and that entry visits every window place. The older store's bytes are all ones and the younger
  // one's never are, so a byte taken from both shows.
  task automatic window_over_way(int bank, int way);
    logic [ADDR_W-1:0] x;
    logic [DATA_W-1:0] data;
    logic [SSN_W-1:0] older;
    logic [SSN_W-1:0] younger;
    int set;
    longint t;

    set = int'($urandom_range(SETS - 1));
    x = address_of(bank, set, stim.random_key());

    // lower ways filled first
    older = stim.allocate_store();
    for (int w = 0; w < way; w++)
      stim.push_insert(0, address_of(bank, set, stim.random_key()), older, 8'hff, stim.random_data());
    stim.push_insert(0, x, older, 8'hff, '1);
    drain();

    // window emptied of the older store
    for (int k = 0; k < WINDOW; k++)
      stim.push_insert(k % LANES, address_of(bank, (set + 1 + k) % SETS, stim.random_key()), older, 8'hff, stim.random_data());
    drain();

    younger = stim.allocate_store();
    t = model.cycle;
    for (int k = 0; k <= WINDOW; k++) begin
      data = stim.random_data() & {MASK_W{8'h7f}};
      stim.push_insert(2, x, younger, 8'hff, data, t + 2 * k);
      stim.push_lookup(2, x, stim.next_ssn, 6'(41 + k), t + 2 * k + 1);
      stim.expect_hand(2, 41 + k, 1'b0, 8'hff, data, "younger store in the window over an older one in a lower way");
    end
    drain();
    commit_all();
    drain();
  endtask

  // Two inserts of one store to one set, two cycles apart. The array write of the first one falls on
  // the edge of the second one's read, which returns an unknown word, and the second one is decided
  // in the cycle of a free of every other slot. Its way must still count as taken, with the slot of
  // the first insert, so the second insert takes the next way.
  task automatic allocation_behind_write(int bank, int way);
    logic [ADDR_W-1:0] x;
    logic [ADDR_W-1:0] y;
    logic [DATA_W-1:0] dx;
    logic [DATA_W-1:0] dy;
    logic [SSN_W-1:0] s;
    int set;
    longint t;

    set = int'($urandom_range(SETS - 1));
    x = address_of(bank, set, stim.random_key());
    y = address_of(bank, set, stim.random_key());
    dx = stim.random_data();
    dy = stim.random_data();
    s = stim.allocate_store();

    // lower ways filled first
    for (int w = 0; w < way; w++)
      stim.push_insert(0, address_of(bank, set, stim.random_key()), s, 8'hff, stim.random_data());
    drain();

    // the free is presented with the second insert, so it is local in that insert's decision cycle
    t = model.cycle;
    stim.push_insert(0, x, s, 8'hff, dx, t);
    stim.push_insert(1, y, s, 8'hff, dy, t + 2);
    while (model.cycle < t + 2)
      tick();
    stim.squash_from(stim.next_ssn);
    tick();
    drain();

    // window emptied of both
    for (int k = 0; k < WINDOW; k++)
      stim.push_insert(k % LANES, address_of(bank, (set + 1 + k) % SETS, stim.random_key()), s, 8'hff, stim.random_data());
    drain();
    stim.push_lookup(2, x, stim.next_ssn, 6'd50);
    stim.push_lookup(3, y, stim.next_ssn, 6'd51);
    stim.expect_hand(2, 50, 1'b0, 8'hff, dx, "first insert, written on the edge of the second one's read");
    stim.expect_hand(3, 51, 1'b0, 8'hff, dy, "second insert, decided with a free of every other slot");
    drain();
    commit_all();
    drain();
  endtask

  task automatic test_sram_bypass();
    logic [ADDR_W-1:0] x;
    logic [ADDR_W-1:0] y;
    logic [DATA_W-1:0] d0;
    logic [DATA_W-1:0] d1;
    logic [DATA_W-1:0] d2;
    logic [SSN_W-1:0] s;
    logic [SSN_W-1:0] s2;
    longint t;

    for (int round = 0; round < 4; round++) begin
      x = address_of(4, 20 + round, stim.random_key());
      y = address_of(4, 20 + round, stim.random_key());
      d0 = stim.random_data();
      d1 = stim.random_data();
      s = stim.allocate_store();

      // first element, then eight inserts to the bank push it out of the window
      stim.push_insert(0, x, s, 8'h0f, d0);
      drain();
      for (int k = 0; k < 8 + round; k++)
        stim.push_insert(k % LANES, address_of(4, 40 + k, stim.random_key()), s, 8'hff, stim.random_data());
      drain();

      // merge from the way copy, then lookups one, two and three cycles later
      t = model.cycle;
      stim.push_insert(0, x, s, 8'hf0, d1, t);
      stim.push_lookup(1, x, stim.next_ssn, 6'd1, t + 1);
      stim.push_lookup(2, x, stim.next_ssn, 6'd2, t + 2);
      stim.push_lookup(3, x, stim.next_ssn, 6'd3, t + 3);
      stim.push_lookup(1, x, stim.next_ssn, 6'd4, t + 12);
      stim.expect_hand(1, 1, 1'b0, 8'hff, (d0 & 64'h0000_0000_ffff_ffff) | (d1 & 64'hffff_ffff_0000_0000), "merge, lookup one cycle later");
      stim.expect_hand(2, 2, 1'b0, 8'hff, (d0 & 64'h0000_0000_ffff_ffff) | (d1 & 64'hffff_ffff_0000_0000), "merge, lookup two cycles later");
      stim.expect_hand(3, 3, 1'b0, 8'hff, (d0 & 64'h0000_0000_ffff_ffff) | (d1 & 64'hffff_ffff_0000_0000), "merge, lookup three cycles later");
      stim.expect_hand(1, 4, 1'b0, 8'hff, (d0 & 64'h0000_0000_ffff_ffff) | (d1 & 64'hffff_ffff_0000_0000), "merge, read from the array");
      drain();

      // push the merged word out too, then merge again from the array and look up at once
      for (int k = 0; k < 8; k++)
        stim.push_insert(k % LANES, address_of(4, 40 + k, stim.random_key()), s, 8'hff, stim.random_data());
      drain();
      d2 = stim.random_data();
      t = model.cycle;
      stim.push_insert(2, x, s, 8'h3c, d2, t);
      stim.push_lookup(3, x, stim.next_ssn, 6'd5, t + 1);
      stim.push_lookup(0, x, stim.next_ssn, 6'd6, t + 2);
      stim.expect_hand(3, 5, 1'b0, 8'hff,
                  (((d0 & 64'h0000_0000_ffff_ffff) | (d1 & 64'hffff_ffff_0000_0000)) & ~64'h0000_ffff_ffff_0000) | (d2 & 64'h0000_ffff_ffff_0000),
                  "second merge from the array, one cycle later");
      stim.expect_hand(0, 6, 1'b0, 8'hff,
                  (((d0 & 64'h0000_0000_ffff_ffff) | (d1 & 64'hffff_ffff_0000_0000)) & ~64'h0000_ffff_ffff_0000) | (d2 & 64'h0000_ffff_ffff_0000),
                  "second merge from the array, two cycles later");
      drain();

      // allocation of a younger store to the same set, looked up at once
      s2 = stim.allocate_store();
      d2 = stim.random_data();
      t = model.cycle;
      stim.push_insert(1, y, s2, 8'hff, d2, t);
      stim.push_insert(1, x, s2, 8'h01, d2, t + 1);
      stim.push_lookup(2, y, stim.next_ssn, 6'd7, t + 1);
      stim.push_lookup(3, x, stim.next_ssn, 6'd8, t + 2);
      stim.push_lookup(0, x, stim.next_ssn, 6'd9, t + 3);
      stim.expect_hand(2, 7, 1'b0, 8'hff, d2, "allocation, lookup one cycle later");
      drain();
      commit_all();
      drain();
    end

    // window entries against their array copies
    for (int bank = 0; bank < BANKS; bank++) begin
      merge_through_window(bank);
      for (int way = 0; way < WAYS - 1; way++) begin
        window_over_way(bank, way);
        allocation_behind_write(bank, way);
      end
    end

    // the window sweeps run after test mode and both resets
    shift_and_capture();
    sweep_window(1, 0);
    sweep_window(2, 0);
    sweep_window(2, 1);
    stim.build_hot_addresses(1, 4);
    stim.traffic.max_in_flight = 16;
    run_traffic(500);
    commit_all();
  endtask

  task automatic test_replay_commit();
    logic [ADDR_W-1:0] f[5];
    logic [SSN_W-1:0] filler;
    logic [SSN_W-1:0] spilled;
    longint t;
    int deltas[8] = '{0, 1, 2, 3, 4, 6, 7, 9};

    foreach (deltas[k]) begin
      for (int wait_ahead = 0; wait_ahead < 2; wait_ahead++) begin
        int w;
        for (int i = 0; i < 5; i++)
          f[i] = address_of(7, 33, stim.random_key());
        filler = stim.allocate_store();
        spilled = stim.allocate_store();
        for (int i = 0; i < 4; i++)
          stim.push_insert(i, f[i], filler, 8'hff, stim.random_data());
        drain();
        stim.push_insert(0, f[4], spilled, 8'hff, stim.random_data());
        drain();
        stim.commit_oldest();
        tick();
        ticks(4);

        // lookup accepted in t, waiting w cycles behind lower lanes; commit presented in t + w + delta
        w = wait_ahead * 2;
        t = model.cycle;
        for (int l = 0; l < w; l++)
          stim.push_lookup(l, address_of(7, 2, stim.random_key()), stim.next_ssn, 6'(50 + l), t);
        stim.push_lookup(3, f[1], stim.next_ssn, 6'(k), t);
        stim.expect_hand(3, k, deltas[k] == 0 ? 1'b0 : 1'b1, '0, '0,
                         $sformatf("spilled store committed %0d cycles after the live sample", deltas[k]));
        while (model.cycle < t + w + deltas[k])
          tick();
        if (!stim.can_commit_oldest())
          bench_fail("bench: spilled store cannot commit");
        stim.commit_oldest();
        tick();
        if (stim.lane_fifo[3].size() != 0)
          bench_fail("bench: lookup of the replay case not accepted at once");
        drain();
      end
    end

    stim.build_hot_addresses(1, 6);
    stim.traffic.max_in_flight = 20;
    stim.traffic.commit_percent = 60;
    run_traffic(500);
    commit_all();
  endtask

  task automatic test_resets();
    logic [ADDR_W-1:0] x;
    logic [ADDR_W-1:0] y;
    logic [DATA_W-1:0] dx;
    logic [SSN_W-1:0] s;
    logic [31:0] status;
    logic [31:0] data;
    bit busy_seen;
    int id;

    // every set holds elements when the core reset comes in mid-traffic
    stim.build_hot_addresses(2, 5);
    run_traffic(250);
    stim.traffic.commits = 0;
    s = stim.allocate_store();
    stim.push_sweep(1, s, 36'($urandom), WAYS - 1);
    drain(1200);
    run_traffic(30);
    stim.traffic.commits = 1;
    y = stim.recent[0];
    bus_check(REG_CONFIG, 32'h0804_0804);
    core_reset_enter(10, 1);
    // commits and squashes during the reset are ignored
    stim.present_commit(7'd0);
    stim.next_squash_valid = 1'b1;
    stim.next_squash_ssn = 7'd0;
    tick();
    ticks(2);
    stim.processor_reset();

    // requests wait at the lanes for the first cycle with ready
    s = stim.allocate_store();
    x = address_of(1, 5, stim.random_key());
    dx = stim.random_data();
    stim.push_insert(0, x, s, 8'hff, dx);
    stim.push_lookup(1, x, stim.next_ssn, 6'd1);
    stim.push_lookup(2, y, stim.next_ssn, 6'd2);
    stim.push_lookup(3, x, s, 6'd3);
    stim.expect_hand(1, 1, 1'b0, 8'hff, dx, "first cycle after core reset, insert on a lower lane");
    stim.expect_hand(2, 2, 1'b0, '0, '0, "element stored before the core reset is gone");
    stim.expect_hand(3, 3, 1'b0, '0, '0, "first cycle after core reset, no older store");
    core_reset_exit();
    if (stim.pending_inserts[s] != 0)
      bench_fail("bench: first requests after the core reset not accepted at once");
    $display("bench: lane_req_ready fell %0d cycles after rst_n fell and rose %0d cycles after it rose",
             model.reset_entry_delay, model.reset_ready_delay);
    drain();
    commit_all();
    sweep_sets();
    run_traffic(200);

    // fabric reset alone in mid-traffic, the lanes checked throughout
    id = ahb_submit(1'b1, 2'b10, 1'b0, REG_STATUS, 3'd2, '0, 0, 1, 32'h0, '1);
    void'(ahb_submit_reset(7));
    id = ahb_submit(1'b1, 2'b10, 1'b0, REG_CONFIG, 3'd2, '0, 0, 1, 32'h0804_0804, '1);
    while (!ahb_finished.exists(id)) begin
      stim.traffic_cycle();
      tick();
    end
    $display("bench: the first transfer after the fabric reset took %0d wait states", ahb_reset_wait_states);
    run_traffic(100);
    commit_all();
    drain();

    // fabric reset while a bist run holds the lanes: the run completes, CONTROL reads 0 after
    id = ahb_submit(1'b1, 2'b10, 1'b1, REG_CONTROL, 3'd2, 32'h1, 0, 0, '0, '0);
    ahb_wait(id);
    ticks(40);
    if (model.ready_mode != READY_MBIST_RUN)
      bench_fail("bist did not start");
    fabric_reset(6);
    bus_check(REG_CONTROL, 32'h0);
    while (model.ready_mode != READY_NORMAL && model.cycle < cycle_limit)
      tick();
    ticks(10);
    poll_status(32'h7, 32'h0, status, busy_seen);
    run_traffic(150);
    commit_all();
    drain();

    // core reset during a bist run with CONTROL still 1: a new run after the reset
    bus_write(REG_CONTROL, 32'h1);
    ticks(100);
    core_reset_enter(8, 0);
    core_reset_exit(0);
    model.set_mode(READY_LOOSE, 0);
    ticks(6);
    bus_check(REG_STATUS, 32'h0, 32'hffff_00fe);
    ticks(20);
    poll_status(32'h3, 32'h2, status, busy_seen);
    if (status !== 32'h2)
      bench_fail($sformatf("STATUS after the run that followed the core reset: %h", status));
    bus_check(REG_CONTROL, 32'h1);
    ticks(4);
    if (lane_req_ready !== 4'hf)
      bench_fail($sformatf("lanes not released after the bist run: %b", lane_req_ready));
    model.set_mode(READY_NORMAL, 0);
    model.mbist_done = 1;
    bus_write(REG_CONTROL, 32'h0);
    poll_status(32'h7, 32'h0, status, busy_seen);

    // traffic after both runs
    run_traffic(150);
    commit_all();
    drain();
    fabric_reset_sequences();
  endtask

  task automatic test_ahb();
    logic [AHB_ADDR_W-1:0] bad_addresses[6] = '{12'h00c, 12'h010, 12'h002, 12'h005, 12'hffc, 12'h104};
    logic [31:0] data;
    logic [31:0] status;
    bit busy_seen;
    int id;

    bus_check(REG_CONFIG, {8'd8, 8'(LANES), 8'(BANKS), 8'(WAYS)});
    bus_check(REG_CONTROL, 32'h0);
    bus_check(REG_STATUS, 32'h0);

    // read-only registers ignore writes
    bus_write(REG_CONFIG, 32'hffff_ffff);
    bus_write(REG_STATUS, 32'hffff_ffff);
    bus_check(REG_CONFIG, {8'd8, 8'(LANES), 8'(BANKS), 8'(WAYS)});
    bus_check(REG_STATUS, 32'h0);

    // upper CONTROL bits ignored
    bus_write(REG_CONTROL, 32'hffff_fffe);
    bus_check(REG_CONTROL, 32'h0);

    // bad addresses and sizes: ERROR, nothing written
    foreach (bad_addresses[i]) begin
      bus_write(bad_addresses[i], 32'h1, 1);
      bus_read(bad_addresses[i], data, 1);
    end
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        bus_write(REG_CONTROL, 32'h1, 1, 3'(size));
        bus_read(REG_CONTROL, data, 1, 3'(size));
        bus_read(REG_CONFIG, data, 1, 3'(size));
      end
    bus_check(REG_CONTROL, 32'h0);

    // transfers that do not act
    id = ahb_submit(1'b0, 2'b10, 1'b1, REG_CONTROL, 3'd2, 32'h1, 0, 0, '0, '0);
    id = ahb_submit(1'b1, 2'b00, 1'b1, REG_CONTROL, 3'd2, 32'h1, 0, 0, '0, '0);
    id = ahb_submit(1'b1, 2'b01, 1'b1, REG_CONTROL, 3'd2, 32'h1, 0, 0, '0, '0);
    id = ahb_submit(1'b0, 2'b10, 1'b1, 12'h00c, 3'd0, 32'h1, 0, 0, '0, '0);
    ahb_wait(id);
    bus_check(REG_CONTROL, 32'h0);

    // back-to-back transfers, a read right after a write, SEQ too
    id = ahb_submit(1'b1, 2'b10, 1'b0, REG_CONFIG, 3'd2, '0, 0, 1, {8'd8, 8'(LANES), 8'(BANKS), 8'(WAYS)}, '1);
    id = ahb_submit(1'b1, 2'b11, 1'b1, REG_STATUS, 3'd2, 32'h0000_0007, 0, 0, '0, '0);
    id = ahb_submit(1'b1, 2'b11, 1'b0, REG_STATUS, 3'd2, '0, 0, 1, 32'h0, '1);
    id = ahb_submit(1'b1, 2'b10, 1'b1, 12'h00c, 3'd2, 32'h1, 1, 0, '0, '0);
    id = ahb_submit(1'b1, 2'b10, 1'b0, REG_CONTROL, 3'd2, '0, 0, 1, 32'h0, '1);
    ahb_wait(id);

    // a stall of another slave on the bus delays nothing here
    ahb_stall = 1;
    id = ahb_submit(1'b1, 2'b10, 1'b0, REG_CONFIG, 3'd2, '0, 0, 1, {8'd8, 8'(LANES), 8'(BANKS), 8'(WAYS)}, '1);
    ticks(6);
    ahb_stall = 0;
    ahb_wait(id);

    // a clean bist run with traffic, then a request write followed at once by a read
    stim.build_hot_addresses(2, 5);
    stim.traffic.max_in_flight = 16;
    run_traffic(100);
    mbist_run(32'h0000_0002, 1);
    id = ahb_submit(1'b1, 2'b10, 1'b1, REG_CONTROL, 3'd2, 32'h1, 0, 0, '0, '0);
    id = ahb_submit(1'b1, 2'b10, 1'b0, REG_CONTROL, 3'd2, '0, 0, 1, 32'h1, '1);
    ahb_wait(id);
    poll_status(32'h2, 32'h2, status, busy_seen);
    if (!busy_seen)
      bench_fail("STATUS never showed busy");
    bus_write(REG_CONTROL, 32'h0);
    poll_status(32'h7, 32'h0, status, busy_seen);
    run_traffic(100);
    commit_all();
  endtask

  // fabric reset checks
  function automatic void expect_first_cycle(int id, string what);
    if (!ahb_first_cycle.exists(id) || !ahb_first_cycle[id])
      bench_fail($sformatf("bench: %s was not in the first hclk cycle after hresetn rose", what));
  endfunction

  task automatic wait_lanes(logic [LANES-1:0] value, int limit, output bit seen);
    int n;
    n = 0;
    while (lane_req_ready !== value && n < limit) begin
      tick();
      n++;
    end
    seen = lane_req_ready === value;
  endtask

  // a CONFIG read in the first cycle after the reset, and a CONTROL read right behind it
  task automatic first_cycle_read(int length);
    int config_id;
    int control_id;
    void'(ahb_submit_reset(length));
    config_id = ahb_submit(1'b1, 2'b10, 1'b0, REG_CONFIG, 3'd2, '0, 0, 0, '0, '0);
    control_id = ahb_submit(1'b1, 2'b10, 1'b0, REG_CONTROL, 3'd2, '0, 0, 0, '0, '0);
    ahb_wait(control_id);
    expect_first_cycle(config_id, "the CONFIG read");
    if (ahb_error[config_id] !== 1'b0 || ahb_data[config_id] !== 32'h0804_0804)
      bench_fail($sformatf("CONFIG read in the first hclk cycle after a %0d-cycle fabric reset: got %h resp %b, expected 08040804 OKAY",
                           length, ahb_data[config_id], ahb_error[config_id]));
    if (ahb_error[control_id] !== 1'b0 || ahb_data[control_id] !== 32'h0)
      bench_fail($sformatf("CONTROL read right behind the first transfer after a fabric reset: got %h resp %b, expected 00000000 OKAY",
                           ahb_data[control_id], ahb_error[control_id]));
  endtask

  // a write of 1 to CONTROL in the first cycle after the reset sets it and starts a run
  task automatic first_cycle_write(int length, output bit started);
    int write_id;
    int read_id;
    void'(ahb_submit_reset(length));
    write_id = ahb_submit(1'b1, 2'b10, 1'b1, REG_CONTROL, 3'd2, 32'h1, 0, 0, '0, '0);
    read_id = ahb_submit(1'b1, 2'b10, 1'b0, REG_CONTROL, 3'd2, '0, 0, 0, '0, '0);
    ahb_wait(read_id);
    expect_first_cycle(write_id, "the CONTROL write");
    if (ahb_error[write_id] !== 1'b0)
      bench_fail($sformatf("CONTROL write in the first hclk cycle after a %0d-cycle fabric reset: ERROR response", length));
    if (ahb_error[read_id] !== 1'b0 || ahb_data[read_id] !== 32'h1)
      bench_fail($sformatf("CONTROL read right behind a write of 1 in the first hclk cycle after a %0d-cycle fabric reset: got %h resp %b, expected 00000001 OKAY",
                           length, ahb_data[read_id], ahb_error[read_id]));
    wait_lanes('0, 40, started);
    if (!started)
      bench_fail($sformatf("no memory BIST run after a write of 1 to CONTROL in the first hclk cycle after a %0d-cycle fabric reset: lane_req_ready %b",
                           length, lane_req_ready));
  endtask

  // STATUS read back to back from the first cycle after a fabric reset, while a run holds the lanes
  task automatic status_after_reset(int hold_cycles, int length);
    int ids[$];
    ticks(hold_cycles);
    void'(ahb_submit_reset(length));
    for (int k = 0; k < 6; k++)
      ids.push_back(ahb_submit(1'b1, 2'b10, 1'b0, REG_STATUS, 3'd2, '0, 0, 0, '0, '0));
    ahb_wait(ids[$]);
    expect_first_cycle(ids[0], "the first STATUS read");
    if (lane_req_ready !== '0)
      bench_fail("bench: the lanes were released before the STATUS reads after the fabric reset ended");
    foreach (ids[k])
      if (ahb_error[ids[k]] !== 1'b0 || ahb_data[ids[k]] !== 32'h1)
        bench_fail($sformatf("STATUS read %0d of 6 after a %0d-cycle fabric reset %0d cycles into a run's lane hold: got %h resp %b, expected 00000001 (busy)",
                             k + 1, length, hold_cycles, ahb_data[ids[k]], ahb_error[ids[k]]));
  endtask

  task automatic fabric_reset_sequences();
    int holds[4] = '{20, 70, 130, 190};
    logic [31:0] status;
    bit busy_seen;
    bit seen;

    // resets with no transfer, the lanes busy
    stim.build_hot_addresses(2, 5);
    stim.traffic.max_in_flight = 16;
    for (int length = 4; length <= 10; length++) begin
      run_traffic(25);
      fabric_reset(length);
    end
    commit_all();
    drain();

    // transfers in the first cycle after the reset
    for (int length = 4; length <= 8; length++)
      first_cycle_read(length);
    foreach (holds[i]) begin
      first_cycle_write(4 + i, seen);
      if (!seen) begin
        bus_write(REG_CONTROL, 32'h1);
        wait_lanes('0, 40, seen);
        if (!seen)
          bench_fail("memory BIST run did not hold the lanes");
      end
      status_after_reset(holds[i], 8 - i);
      wait_lanes('1, 1200, seen);
      ticks(20);
      poll_status(32'hffff_ffff, 32'h0, status, busy_seen);
      run_traffic(60);
      commit_all();
      drain();
    end
  endtask

  // hclk restarted at a set offset after a rising edge of clk, the bus idle
  real fabric_phase_anchor;

  task automatic set_fabric_phase(real offset);
    fabric_clock_hold = 1;
    wait (hclk === 1'b0);
    #(3.0);
    @(posedge clk);
    #(offset);
    fabric_phase_anchor = $realtime;
    fabric_clock_hold = 0;
    tick();
  endtask

  // A run whose request is cleared once it holds the lanes, by a write of 0 or by a fabric reset.
  // STATUS is read in every hclk cycle from then until well after the lanes are released.
  task automatic abort_run(int index, bit by_reset, real offset);
    int ids[$];
    int n;
    int released;
    bit seen;
    bit busy_seen;
    bit idle_seen;
    real release_phase;
    string cause;

    cause = by_reset ? "a fabric reset" : "a write of 0";
    set_fabric_phase(offset);
    bus_write(REG_CONTROL, 32'h1);
    wait_lanes('0, 40, seen);
    if (!seen) begin
      bench_fail($sformatf("abort run %0d: the run did not hold the lanes", index));
      return;
    end
    if (by_reset)
      void'(ahb_submit_reset(4 + index % 5));
    else
      void'(ahb_submit(1'b1, 2'b10, 1'b1, REG_CONTROL, 3'd2, 32'h0, 0, 0, '0, '0));

    n = 0;
    released = -1;
    while ((released < 0 || n < released + 40) && n < 1500) begin
      while (ahb_queue.size() < 2)
        ids.push_back(ahb_submit(1'b1, 2'b10, 1'b0, REG_STATUS, 3'd2, '0, 0, 0, '0, '0));
      tick();
      n++;
      if (released < 0 && lane_req_ready === '1) begin
        released = n;
        release_phase = $realtime - period_ns / 2.0 - fabric_phase_anchor;
        release_phase = release_phase - 2.0 * $floor(release_phase / 2.0);
      end
    end
    ahb_wait(ids[$]);
    if (released < 0)
      bench_fail($sformatf("abort run %0d: the lanes were never released", index));
    $display("bench: abort run %0d, request cleared by %s, hclk %.2f ns after clk, lanes released %.2f ns after an hclk edge, %0d STATUS reads",
             index, cause, offset, release_phase, ids.size());

    busy_seen = 0;
    idle_seen = 0;
    foreach (ids[k]) begin
      logic [31:0] value;
      value = ahb_data[ids[k]];
      if (ahb_error[ids[k]] !== 1'b0 || (value !== 32'h0 && value !== 32'h1))
        bench_fail($sformatf("abort run %0d (cleared by %s): STATUS read %0d gave %h resp %b, only busy or 0 may show once the request is cleared",
                             index, cause, k, value, ahb_error[ids[k]]));
      else if (value === 32'h1 && idle_seen)
        bench_fail($sformatf("abort run %0d: STATUS read %0d shows busy again after 00000000", index, k));
      if (value === 32'h1)
        busy_seen = 1;
      else if (value === 32'h0 && busy_seen)
        idle_seen = 1;
    end
    if (!busy_seen || ahb_data[ids[$]] !== 32'h0)
      bench_fail($sformatf("abort run %0d: STATUS did not go from busy to 00000000 (busy seen %b, last %h)",
                           index, busy_seen, ahb_data[ids[$]]));
    ticks(20);
  endtask

  task automatic mbist_aborts();
    bit clock_was_free;
    clock_was_free = fabric_clock_free;
    fabric_clock_free = 1;
    fabric_clock_idle = 0;
    stim.build_hot_addresses(2, 5);
    stim.traffic.max_in_flight = 16;
    // six hclk phases, the two ways of clearing taking turns
    for (int run = 0; run < 6; run++) begin
      run_traffic(20);
      drain();
      abort_run(run, run % 2, 0.1 + 0.27 * real'(run));
    end
    run_traffic(100);
    commit_all();
    fabric_clock_free = clock_was_free;
  endtask

  // A failing run whose request is cleared by a write of 0 near the release of the lanes. The
  // write's data phase is planned to end the given number of core cycles after the release, or
  // before it when negative. STATUS is read in every hclk cycle from 22 core cycles before the
  // release until 40 after it.
  task automatic late_clear_run(int index, int after, real phase, logic [31:0] finished, ref longint length);
    int ids[$];
    int clear_id;
    int stage;
    int busy_reads;
    int finished_reads;
    longint hold_cycle;
    longint released;
    realtime release_time;
    real margin;
    bit seen;
    bit standing;
    bit required;

    bus_write(REG_CONTROL, 32'h1);
    wait_lanes('0, 40, seen);
    if (!seen) begin
      bench_fail($sformatf("late clear run %0d: the run did not hold the lanes", index));
      return;
    end
    hold_cycle = model.cycle;

    // hclk stops during the run and restarts at the given phase
    fabric_clock_free = 0;
    while (model.cycle < hold_cycle + length - 35)
      tick();
    fabric_clock_hold = 1;
    fabric_clock_free = 1;
    fabric_clock_idle = 0;
    set_fabric_phase(phase);

    // status synchronisers catch up before the first read
    while (model.cycle < hold_cycle + length - 22)
      tick();

    // the write's data phase ends about six core cycles after it is queued
    clear_id = -1;
    released = -1;
    while (released < 0 || model.cycle < released + 40) begin
      if (clear_id < 0 && model.cycle >= hold_cycle + length + after - 6)
        clear_id = ahb_submit(1'b1, 2'b10, 1'b1, REG_CONTROL, 3'd2, 32'h0, 0, 0, '0, '0);
      while (ahb_queue.size() < 2)
        ids.push_back(ahb_submit(1'b1, 2'b10, 1'b0, REG_STATUS, 3'd2, '0, 0, 0, '0, '0));
      tick();
      if (released < 0 && lane_req_ready === '1) begin
        released = model.cycle;
        release_time = $realtime - period_ns / 2.0;
      end
      if (model.cycle > hold_cycle + 1500)
        break;
    end
    if (clear_id < 0)
      clear_id = ahb_submit(1'b1, 2'b10, 1'b1, REG_CONTROL, 3'd2, 32'h0, 0, 0, '0, '0);
    ahb_wait(ids[$]);
    ahb_wait(clear_id);
    if (released < 0) begin
      bench_fail($sformatf("late clear run %0d: the lanes were never released", index));
      return;
    end
    length = released - hold_cycle;

    // The core takes the clear within three of its cycles, so only a clear that ends less than
    // three cycles before the release may leave a finished run. Done stands from the release
    // until the core takes the clear, which a clear 8 or more cycles after the release leaves
    // up for longer than the four hclk cycles that STATUS may lag.
    margin = (ahb_end_time[clear_id] - release_time) / period_ns;
    standing = margin > -3.0;
    required = margin >= 8.0;

    stage = 0;
    busy_reads = 0;
    finished_reads = 0;
    foreach (ids[k]) begin
      logic [31:0] value;
      value = ahb_data[ids[k]];
      if (ahb_error[ids[k]] !== 1'b0 || !(value === 32'h1 || value === 32'h0 || (standing && value === finished))) begin
        bench_fail($sformatf("late clear run %0d (clear %.2f core cycles after the release): STATUS read %0d gave %h resp %b, expected 00000001, 00000000%s",
                             index, margin, k, value, ahb_error[ids[k]], standing ? $sformatf(" or %h", finished) : ""));
        stage = 4;
      end else if (value === 32'h1) begin
        busy_reads++;
        if (stage != 0)
          bench_fail($sformatf("late clear run %0d: STATUS read %0d shows busy again after the run", index, k));
      end else if (value === finished) begin
        finished_reads++;
        if (stage == 3)
          bench_fail($sformatf("late clear run %0d: STATUS read %0d shows done again after it had cleared", index, k));
        stage = stage < 2 ? 2 : stage;
      end else if (stage == 2) begin
        stage = 3;
      end else if (stage == 0) begin
        stage = 1;
      end
    end
    $display("bench: late clear run %0d, hclk %.2f ns after clk, clear %.2f core cycles after the release, %0d STATUS reads, %0d busy, %0d done",
             index, phase, margin, ids.size(), busy_reads, finished_reads);
    if (ahb_data[ids[0]] !== 32'h1)
      bench_fail($sformatf("late clear run %0d: first STATUS read gave %h, expected busy 00000001", index, ahb_data[ids[0]]));
    if (ahb_data[ids[$]] !== 32'h0)
      bench_fail($sformatf("late clear run %0d: last STATUS read gave %h, expected 00000000", index, ahb_data[ids[$]]));
    if (required && finished_reads == 0)
      bench_fail($sformatf("late clear run %0d: clear %.2f core cycles after the release, STATUS never showed %h",
                           index, margin, finished));
  endtask

  // clears from 12 core cycles before the release to 12 after it, each at another hclk phase
  task automatic mbist_late_clears(logic [31:0] finished);
    int offsets[6] = '{-12, -4, -2, 0, 3, 12};
    longint length;
    bit clock_was_free;
    clock_was_free = fabric_clock_free;
    // with the lanes empty the run starts DRAIN_CYCLES after the hold
    length = model.mbist_release_cycle - model.mbist_start_cycle + DRAIN_CYCLES;
    drain();
    foreach (offsets[i])
      late_clear_run(i, offsets[i], 0.05 + 0.2 * real'((i * 5) % 6), finished, length);
    fabric_clock_free = clock_was_free;
  endtask

  // shift and capture with the functional clocks stopped, arbitrary data at every input
  task automatic scramble_inputs();
    for (int l = 0; l < LANES; l++) begin
      request_t junk;
      junk = stim.junk_request();
      lane_req_valid[l] = 1'($urandom);
      lane_req_store[l] = junk.store;
      lane_req_addr[ADDR_W*l +: ADDR_W] = junk.addr;
      lane_req_mask[MASK_W*l +: MASK_W] = junk.mask;
      lane_req_data[DATA_W*l +: DATA_W] = junk.data;
      lane_req_age[SSN_W*l +: SSN_W] = junk.age;
      lane_req_tag[LANE_TAG_W*l +: LANE_TAG_W] = junk.tag;
    end
    commit_valid = 1'($urandom);
    commit_ssn = 7'($urandom);
    squash_valid = 1'($urandom);
    squash_ssn = 7'($urandom);
    ahb_sel = 1'($urandom);
    ahb_addr = 12'($urandom);
    ahb_trans = 2'($urandom);
    ahb_write = 1'($urandom);
    ahb_size = 3'($urandom);
    ahb_wdata = $urandom;
  endtask

  // group g rises at 2.5 g ns and falls 5 ns later in each 10 ns period
  task automatic shift_periods(int periods);
    for (int step = 0; step < 4 * periods + 2; step++) begin
      test_clock[(step + 2) % 4] = 1'b0;
      if (step < 4 * periods)
        test_clock[step % 4] = 1'b1;
      #(1.25);
      scramble_inputs();
      #(1.25);
    end
  endtask

  // an idle period in which scan_en falls, one group pulsed per cycle, an idle period to shift again
  task automatic capture_cycles(int cycles, bit shift_after);
    #(5.0);
    scan_en = 1'b0;
    #(5.0);
    for (int c = 0; c < cycles; c++) begin
      test_clock[c % 4] = 1'b1;
      #(5.0);
      test_clock[c % 4] = 1'b0;
      scramble_inputs();
      #(5.0);
    end
    #(5.0);
    scan_en = shift_after;
    #(5.0);
  endtask

  task automatic test_mode_patterns(int patterns);
    int reset_id;
    checking = 0;
    ahb_checking = 0;
    core_clock_hold = 1;
    fabric_clock_hold = 1;
    wait (clk === 1'b0 && hclk === 1'b0);

    // The model drops the core state here, as shift and capture overwrite every flop and the
    // core reset that follows loses what was in flight. Lookups it kept would be answered into
    // the unchecked cycles after the clocks restart.
    model.reset_held();
    #(3.0);
    test_mode = 1'b1;
    #(2.0);
    scan_en = 1'b1;
    #(2.0);
    for (int pattern = 0; pattern < patterns; pattern++) begin
      shift_periods(40);
      capture_cycles(6, pattern + 1 < patterns);
    end

    // back to func with both domains in reset
    lane_req_valid = '0;
    commit_valid = 1'b0;
    squash_valid = 1'b0;
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    core_reset_drive = 1;
    rst_n = 1'b0;
    #(2.0);
    test_mode = 1'b0;
    #(2.0);
    stim.processor_reset();
    fabric_state_unknown = 1;
    reset_id = ahb_submit_reset(8);
    core_clock_hold = 0;
    fabric_clock_hold = 0;
    ticks(8);
    checking = 1;

    // The core leaves its reset only after the fabric reset, because a request bit that the
    // capture cycles left in CONTROL would otherwise start a run that nothing asked for.
    ahb_wait(reset_id);
    ticks(4);
    core_reset_exit();
  endtask

  task automatic shift_and_capture();
    stim.build_hot_addresses(2, 5);
    stim.traffic.max_in_flight = 20;
    for (int round = 0; round < 2; round++) begin
      run_traffic(200);
      test_mode_patterns(2);
      bus_check(REG_CONFIG, 32'h0804_0804);
      bus_check(REG_CONTROL, 32'h0);
      bus_check(REG_STATUS, 32'h0);
      run_traffic(300);
      commit_all();
      drain();
    end
    mbist_run(32'h0000_0002, 1);
    run_traffic(100);
    commit_all();
  endtask

  // scenario files
  function automatic logic [63:0] parse_number(string text, output bit ok);
    logic [63:0] value;
    int code;
    ok = 1;
    if (text.len() > 2 && text.substr(0, 1) == "0x")
      code = $sscanf(text.substr(2, text.len() - 1), "%h", value);
    else
      code = $sscanf(text, "%d", value);
    if (code != 1)
      ok = 0;
    return value;
  endfunction

  function automatic logic [ADDR_W-1:0] parse_address(string text, output bit ok);
    int bank;
    int set;
    logic [63:0] key;
    if (text.len() > 0 && text.getc(0) == "b") begin
      if ($sscanf(text, "b%d.s%d.k%d", bank, set, key) == 3 && bank >= 0 && bank < BANKS && set >= 0 && set < SETS) begin
        ok = 1;
        return address_of(bank, set, KEY_W'(key));
      end
      ok = 0;
      return '0;
    end
    return ADDR_W'(parse_number(text, ok));
  endfunction

  task automatic run_case(string path);
    int file;
    int line_number;
    string line;
    string words[$];
    file = $fopen(path, "r");
    if (file == 0) begin
      bench_fail($sformatf("cannot open %s", path));
      return;
    end
    $display("bench: case %s", path);
    core_reset_enter(8, 0);
    core_reset_exit();
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      int start;
      bit ok;
      bit all_ok;
      logic [63:0] v[6];
      line_number++;
      words.delete();
      start = -1;
      for (int i = 0; i <= line.len(); i++) begin
        byte c;
        c = (i < line.len()) ? line.getc(i) : " ";
        if (c == "#")
          break;
        if (c == " " || c == "\t" || c == "\n" || c == "\r") begin
          if (start >= 0)
            words.push_back(line.substr(start, i - 1));
          start = -1;
        end else if (start < 0)
          start = i;
      end
      if (start >= 0)
        words.push_back(line.substr(start, line.len() - 1));
      if (words.size() == 0)
        continue;
      all_ok = 1;
      for (int i = 1; i < words.size() && i < 6; i++) begin
        if (i == 2 && (words[0] == "insert" || words[0] == "lookup"))
          v[i] = 64'(parse_address(words[i], ok));
        else
          v[i] = parse_number(words[i], ok);
        all_ok &= ok;
      end
      if (!all_ok) begin
        bench_fail($sformatf("%s:%0d: cannot read '%s'", path, line_number, line));
        continue;
      end
      case (words[0])
        "insert":
          if (words.size() == 6 && v[1] < LANES)
            stim.push_insert(int'(v[1]), ADDR_W'(v[2]), SSN_W'(v[3]), MASK_W'(v[4]), v[5]);
          else
            bench_fail($sformatf("%s:%0d: insert LANE ADDR SSN MASK DATA", path, line_number));
        "lookup":
          if ((words.size() == 4 || words.size() == 5) && v[1] < LANES)
            stim.push_lookup(int'(v[1]), ADDR_W'(v[2]), SSN_W'(v[3]), words.size() == 5 ? LANE_TAG_W'(v[4]) : 6'd0);
          else
            bench_fail($sformatf("%s:%0d: lookup LANE ADDR AGE [TAG]", path, line_number));
        "commit":
          if (words.size() == 2)
            stim.present_commit(SSN_W'(v[1]));
          else
            bench_fail($sformatf("%s:%0d: commit SSN", path, line_number));
        "squash":
          if (words.size() == 2) begin
            stim.next_squash_valid = 1'b1;
            stim.next_squash_ssn = SSN_W'(v[1]);
            for (int s = 0; s < 128; s++)
              if (int'(SSN_W'(7'(s) - SSN_W'(v[1]))) < 64)
                stim.squashed_ssns[s] = 1'b1;
          end else
            bench_fail($sformatf("%s:%0d: squash SSN", path, line_number));
        "step":
          ticks(words.size() == 2 ? int'(v[1]) : 1);
        "drain":
          drain();
        "expect":
          if (words.size() == 6 && v[1] < LANES)
            stim.expect_hand(int'(v[1]), int'(v[2]), v[3][0], MASK_W'(v[4]), v[5], $sformatf("%s:%0d", path, line_number));
          else
            bench_fail($sformatf("%s:%0d: expect LANE TAG REPLAY MASK DATA", path, line_number));
        "reset": begin
          drain();
          core_reset_enter(8, 0);
          core_reset_exit();
        end
        default:
          bench_fail($sformatf("%s:%0d: unknown command '%s'", path, line_number, words[0]));
      endcase
    end
    $fclose(file);
    drain();
  endtask

  task automatic test_cases();
    int index;
    int count;
    string line;
    index = $fopen("tests/cases/index.txt", "r");
    if (index == 0) begin
      bench_fail("cannot open tests/cases/index.txt");
      return;
    end
    count = 0;
    while ($fgets(line, index) > 0) begin
      string name;
      if ($sscanf(line, "%s", name) == 1 && name.getc(0) != "#") begin
        run_case({"tests/cases/", name});
        count++;
      end
    end
    $fclose(index);
    if (count == 0)
      bench_fail("tests/cases/index.txt lists no case");
    $display("bench: %0d cases", count);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    cycle_limit = 20000;
    bench_print_limit = 40;
    void'($value$plusargs("print_limit=%d", bench_print_limit));

    // the workload keeps the fabric clock running, so that its activity stands for power
    fabric_clock_free = test_name == "workload";
    start_bench();
    case (test_name)
      "workload": test_workload();
      "same_set": test_same_set();
      "arbitration": test_arbitration();
      "squash_queue": test_squash_queue();
      "mbist_traffic": test_mbist_traffic();
      "squash_full": test_squash_full();
      "mbist_stuck": test_mbist_stuck();
      "sram_bypass": test_sram_bypass();
      "replay_commit": test_replay_commit();
      "resets": test_resets();
      "ahb": test_ahb();
      "cases": test_cases();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

  // watchdog in simulated time
  initial begin
    real period;
    period = 1.25;
    void'($value$plusargs("period_ns=%f", period));
    #(period * 25000.0);
    $display("BENCH FAIL watchdog: %0t", $realtime);
    $finish;
  end

endmodule
