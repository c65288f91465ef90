// Hackmanite-PCE top-level testbench
module pce_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pce_pkg::NUM_RULE_BANKS;

  // Contract figures
  localparam int LATENCY = 16;
  localparam int LATENCY_LIMIT = 18;
  localparam int RESET_CYCLES = 32;
  localparam int AXI_RESET_CYCLES = 8;
  // The slave ends a command outstanding at rst_n on its first AXI edge after edge A, which is A + 1 or A + 2,
  // and the master takes the SLVERR one AXI edge later.
  localparam int RESET_ANSWER_CYCLES = 4;
  localparam int CLEAR_CYCLES = 256;
  localparam int CLEAR_MARGIN = 16;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Register map
  localparam logic [19:0] ADDRESS_STAGE = 20'h00000;
  localparam logic [19:0] ADDRESS_COMMAND = 20'h00020;
  localparam logic [19:0] ADDRESS_STATUS = 20'h00024;

  // Case file sizes
  localparam int MAX_ROWS = 2048;
  localparam int MAX_KEYS = 1024;
  localparam int MAX_EXPECT = 32768;
  localparam int MAX_ACCESSES = 4096;
  localparam int NO_STATE = 255;

  // Bench limits
  localparam int ERROR_PRINT_LIMIT = 30;

  // Top-level ports
  logic clk;
  logic clk_axi_phase;
  logic rst_n;
  logic axi_aresetn;
  logic key_valid;
  logic key_ready;
  logic [103:0] key_data;
  logic [15:0] key_tag;
  logic result_valid;
  logic result_hit;
  logic [15:0] result_priority;
  logic [15:0] result_action;
  logic [15:0] result_tag;
  logic axi_awvalid;
  logic axi_awready;
  logic [19:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [19:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  pce_top dut (
    .clk(clk),
    .clk_axi_phase(clk_axi_phase),
    .rst_n(rst_n),
    .axi_aresetn(axi_aresetn),
    .key_valid(key_valid),
    .key_ready(key_ready),
    .key_data(key_data),
    .key_tag(key_tag),
    .result_valid(result_valid),
    .result_hit(result_hit),
    .result_priority(result_priority),
    .result_action(result_action),
    .result_tag(result_tag),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clock, AXI phase and run bookkeeping

  real period_ns = 1.0;
  real drive_delay = 0.2;
  longint cycle = 0;
  string test_name = "";
  int errors = 0;
  bit finished = 0;
  longint watchdog_cycles = 200000;
  longint keys_accepted = 0;
  longint keys_checked = 0;
  longint keys_lost = 0;
  longint accesses_done = 0;

  realtime last_posedge = -1.0;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    drive_delay = period_ns / 5.0;
    forever begin
      #(period_ns / 2.0);
      if (!clk)
        last_posedge = $realtime;
      clk = ~clk;
    end
  end

  // Count edges. A process woken by an edge reads that edge's number, and one between edges reads the next.
  always @(posedge clk)
    cycle <= cycle + 1;

  // Drive the phase of the outside AXI clock, high in each cycle that ends on its rising edge.
  initial clk_axi_phase = 1'b1;
  always @(posedge clk) begin
    #(drive_delay);
    clk_axi_phase = ~clk_axi_phase;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT)
      $display("MISMATCH at cycle %0d: %s", cycle, message);
    if (errors == ERROR_PRINT_LIMIT)
      $display("further mismatches are counted, not printed");
  endfunction

  task automatic finish_test();
    finished = 1;
    $display("%s: %0d cycles, %0d keys checked, %0d keys lost to resets, %0d accesses, %0d mismatches", test_name,
             cycle, keys_checked, keys_lost, accesses_done, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Stop a run that hangs, at about twice its own length.
  initial begin
    wait (cycle >= watchdog_cycles);
    if (!finished) begin
      fail($sformatf("watchdog after %0d cycles", cycle));
      finish_test();
    end
  end

  // Time helpers. Inputs change a fifth of a period after an edge, outputs are read at the edge.
  task automatic wait_clk();
    @(posedge clk);
  endtask

  task automatic wait_clks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_axi();
    do @(posedge clk); while (!clk_axi_phase);
  endtask

  // Return at once at an AXI edge, else wait for the next one. The phase changes only after the edge.
  task automatic at_axi_edge();
    if (!($realtime == last_posedge && clk_axi_phase))
      wait_axi();
  endtask

  task automatic settle();
    #(drive_delay);
  endtask

  // ---------------------------------------------------------------------------
  // Case files written by the reference model

  logic [287:0] rows_file [0:MAX_ROWS];
  logic [103:0] keys_file [0:MAX_KEYS];
  logic [35:0] expect_file [0:MAX_EXPECT];
  logic [127:0] access_file [0:MAX_ACCESSES];
  int row_count = 0;
  int key_count = 0;
  int state_count = 0;
  int access_count = 0;
  int cleared_state = NO_STATE;

  task automatic load_case(string name);
    string prefix;
    prefix = {"tests/cases/", name};
    $readmemh({prefix, "_rows.hex"}, rows_file);
    $readmemh({prefix, "_keys.hex"}, keys_file);
    $readmemh({prefix, "_expect.hex"}, expect_file);
    $readmemh({prefix, "_access.hex"}, access_file);
    row_count = int'(rows_file[0][15:0]);
    key_count = int'(keys_file[0][15:0]);
    state_count = int'(expect_file[0][23:16]);
    cleared_state = int'(expect_file[0][31:24]);
    access_count = int'(access_file[0][15:0]);
    if (rows_file[0][19:16] != NUM_RULE_BANKS || keys_file[0][19:16] != NUM_RULE_BANKS
        || expect_file[0][35:32] != NUM_RULE_BANKS || access_file[0][19:16] != NUM_RULE_BANKS) begin
      fail($sformatf("case %s is not for NUM_RULE_BANKS = %0d; rerun model/gen_cases.py", name, NUM_RULE_BANKS));
      finish_test();
    end
    if (key_count == 0 || key_count > MAX_KEYS || state_count == 0 || row_count > MAX_ROWS
        || state_count * key_count > MAX_EXPECT || access_count > MAX_ACCESSES) begin
      fail($sformatf("case %s has sizes the bench can't hold", name));
      finish_test();
    end
    $display("case %s: %0d rows, %0d keys, %0d states, %0d accesses", name, row_count, key_count, state_count,
             access_count);
  endtask

  function automatic logic [32:0] expected_result(int state, int index);
    return expect_file[1 + state * key_count + index][32:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Core-side scoreboard: resets, the table clear, command slots, keys and results

  typedef enum logic [1:0] {CORE_RESET, CORE_CLEARING, CORE_READY} core_state_t;

  typedef struct {
    int index;
    int state;
    logic [15:0] tag;
    longint accepted;
  } pending_key_t;

  typedef struct {
    int id;
    bit write;
    int next_state;
    bit held;
    longint accepted;
  } slot_entry_t;

  core_state_t core_state = CORE_RESET;
  bit core_judging = 0;
  int reset_edges = 0;
  longint clear_start = 0;
  longint ready_edge = 0;

  // rst_n as driven: the count of assertions, and the first edges that sample it low and high again
  int core_resets = 1;
  longint reset_edge = 0;
  longint release_edge = 1 << 30;
  int table_state = 0;
  pending_key_t pending_keys [$];
  slot_entry_t slot_queue [$];
  int next_slot_id = 0;
  int slots_seen = 0;
  bit previous_slot = 0;
  longint keys_since_ready = 0;

  // key stream
  bit stream_on = 0;
  int stream_remaining = 0;
  int stream_gap_percent = 0;
  int stream_index = 0;
  longint stream_sequence = 0;
  logic [31:0] gap_lfsr = 32'h1;
  longint first_accept = -1;
  longint last_accept = -1;
  int max_latency = 0;
  int min_latency = 1000;

  function automatic logic [15:0] tag_of(longint number);
    return 16'(number * 40503 + 4660);
  endfunction

  function automatic bit gap_now();
    gap_lfsr = {gap_lfsr[30:0], gap_lfsr[31] ^ gap_lfsr[21] ^ gap_lfsr[1] ^ gap_lfsr[0]};
    return (gap_lfsr % 100) < stream_gap_percent;
  endfunction

  always @(posedge clk) begin : scoreboard
    logic ready;
    logic valid;
    logic [32:0] expected;
    logic [32:0] seen;
    pending_key_t entry;
    int latency;

    ready = key_ready;
    valid = key_valid;

    // reset and clear tracking; the spine registers rst_n once, so outputs may lag it by one edge
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges >= 3)
        core_judging = 1;
      core_state = CORE_RESET;
    end else begin
      if (reset_edges > 0) begin
        clear_start = cycle;
        core_state = CORE_CLEARING;
      end
      reset_edges = 0;
    end

    // results
    if (core_judging && $isunknown({result_valid, key_ready}))
      fail("result_valid or key_ready unknown");
    if (core_judging && result_valid === 1'b1) begin
      if (reset_edges >= 3)
        fail("result_valid while rst_n is asserted");
      else if (core_state == CORE_CLEARING)
        fail("result_valid while the tables are cleared");
      else if (pending_keys.size() == 0)
        fail("result_valid with no key outstanding");
      else begin
        entry = pending_keys.pop_front();
        latency = int'(cycle - 1 - entry.accepted);
        expected = expected_result(entry.state, entry.index);
        seen = {result_hit, result_priority, result_action};
        if (seen !== expected || result_tag !== entry.tag)
          fail($sformatf("key %0d (state %0d): got hit %0b priority %h action %h tag %h, expected hit %0b priority %h action %h tag %h",
                         entry.index, entry.state, result_hit, result_priority, result_action, result_tag,
                         expected[32], expected[31:16], expected[15:0], entry.tag));
        if (latency != LATENCY)
          fail($sformatf("key %0d latency %0d cycles, the contract gives %0d", entry.index, latency, LATENCY));
        if (latency > max_latency)
          max_latency = latency;
        if (latency < min_latency)
          min_latency = latency;
        keys_checked++;
      end
    end

    // pipelines and slots that the reset has ended
    if (reset_edges == 3) begin
      keys_lost += pending_keys.size();
      pending_keys.delete();
      slot_queue.delete();
      table_state = cleared_state;
    end
    if (core_judging && reset_edges >= 3 && ready !== 1'b0)
      fail("key_ready while rst_n is asserted");

    // end of the table clear
    if (core_state == CORE_CLEARING && core_judging) begin
      if (ready === 1'b1) begin
        ready_edge = cycle;
        if (cycle - clear_start < CLEAR_CYCLES || cycle - clear_start > CLEAR_CYCLES + CLEAR_MARGIN)
          fail($sformatf("key_ready rose %0d cycles after rst_n ended, expected %0d to %0d", cycle - clear_start,
                         CLEAR_CYCLES, CLEAR_CYCLES + CLEAR_MARGIN));
        $display("cycle %0d: tables cleared, key_ready high %0d cycles after rst_n ended", cycle,
                 cycle - clear_start);
        core_state = CORE_READY;
        keys_since_ready = 0;
        previous_slot = 0;
        foreach (slot_queue[i])
          slot_queue[i].held = 1;
      end
    end else if (core_state == CORE_READY) begin
      // a command slot: key_ready low for exactly one cycle
      if (ready === 1'b0) begin
        slots_seen++;
        if (previous_slot)
          fail("key_ready low for more than one cycle");
        else if (slot_queue.size() == 0)
          fail("command slot with no command issued");
        else begin
          if (slot_queue[0].write)
            table_state = slot_queue[0].next_state;
          void'(slot_queue.pop_front());
        end
      end
      previous_slot = (ready === 1'b0);
    end

    // key acceptance
    if (valid && ready === 1'b1) begin
      if (core_state == CORE_READY && reset_edges == 0) begin
        if (table_state == NO_STATE)
          fail("key accepted in a table state that the case does not give");
        entry.index = stream_index;
        entry.state = table_state;
        entry.tag = key_tag;
        entry.accepted = cycle;
        pending_keys.push_back(entry);
        keys_accepted++;
        keys_since_ready++;
        if (first_accept < 0)
          first_accept = cycle;
        last_accept = cycle;
      end else
        keys_lost++;
      stream_index = (stream_index + 1) % key_count;
      stream_sequence++;
      if (stream_remaining > 0)
        stream_remaining--;
    end

    // next key
    #(drive_delay);
    if (stream_on && stream_remaining != 0 && (valid && ready !== 1'b1 || !gap_now())) begin
      key_valid = 1'b1;
      key_data = keys_file[1 + stream_index];
      key_tag = tag_of(stream_sequence);
    end else
      key_valid = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite monitor

  typedef enum logic {KIND_WRITE, KIND_READ} kind_t;

  bit axi_judging = 0;
  int axi_reset_edges = 0;
  int outstanding_writes = 0;
  int outstanding_reads = 0;
  kind_t last_served = KIND_READ;
  logic held_bvalid = 0;
  logic [1:0] held_bresp = 0;
  logic held_rvalid = 0;
  logic [33:0] held_r = 0;
  bit slave_sees_reset = 0;
  int core_low_edges = 0;

  always @(posedge clk) begin : axi_monitor
    bit write_accepted;
    bit read_accepted;
    core_low_edges = rst_n ? 0 : core_low_edges + 1;
    if (clk_axi_phase) begin
      if (!axi_aresetn) begin
        // the divider is known one cycle after a random start, so the first axi_clk edge may be late
        axi_reset_edges++;
        if (axi_judging && axi_reset_edges >= 2 && (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0))
          fail("bvalid or rvalid while axi_aresetn is asserted");
        if (axi_reset_edges >= 3)
          axi_judging = 1;
        outstanding_writes = 0;
        outstanding_reads = 0;
        last_served = KIND_READ;
        held_bvalid = 0;
        held_rvalid = 0;
      end else if (axi_judging) begin
        axi_reset_edges = 0;
        if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
          fail("AXI4-Lite ready or valid unknown");
        write_accepted = axi_awvalid && axi_awready && axi_wvalid && axi_wready;
        read_accepted = axi_arvalid && axi_arready;

        // address and data together, and only once both are offered
        if (axi_awready !== axi_wready)
          fail("awready and wready differ");
        if (axi_awready === 1'b1 && !(axi_awvalid && axi_wvalid))
          fail("awready before both awvalid and wvalid");

        // no transfer while rst_n holds the slave, allowing one register of lag
        if (!rst_n && slave_sees_reset && (write_accepted || read_accepted))
          fail("request accepted while rst_n is asserted");
        slave_sees_reset = core_low_edges >= 2;

        // one request at a time
        if ((write_accepted || read_accepted) && (outstanding_writes + outstanding_reads > 0))
          fail("request accepted while a response is outstanding");
        if (write_accepted && read_accepted)
          fail("write and read accepted together");

        // responses only for accepted requests, held until taken
        if (held_bvalid && (axi_bvalid !== 1'b1 || axi_bresp !== held_bresp))
          fail("bvalid or bresp changed before bready");
        if (held_rvalid && (axi_rvalid !== 1'b1 || {axi_rresp, axi_rdata} !== held_r))
          fail("rvalid, rresp or rdata changed before rready");
        if (axi_bvalid === 1'b1 && outstanding_writes == 0)
          fail("bvalid with no write outstanding");
        if (axi_rvalid === 1'b1 && outstanding_reads == 0)
          fail("rvalid with no read outstanding");
        held_bvalid = axi_bvalid === 1'b1 && !axi_bready;
        held_bresp = axi_bresp;
        held_rvalid = axi_rvalid === 1'b1 && !axi_rready;
        held_r = {axi_rresp, axi_rdata};
        if (axi_bvalid === 1'b1 && axi_bready && outstanding_writes > 0)
          outstanding_writes--;
        if (axi_rvalid === 1'b1 && axi_rready && outstanding_reads > 0)
          outstanding_reads--;

        if (write_accepted) begin
          outstanding_writes++;
          last_served = KIND_WRITE;
        end
        if (read_accepted) begin
          outstanding_reads++;
          last_served = KIND_READ;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master on the outside AXI clock

  typedef struct {
    bit write;
    logic [19:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int aw_delay;
    int w_delay;
    int response_delay;
    bit slot;
    int next_state;
    bit check;
    logic [1:0] response;
    logic [31:0] read_data;
  } access_t;

  typedef struct {
    bit aborted;
    logic [1:0] response;
    logic [31:0] data;
    longint accepted;
    longint answered;
    int resets_at_accept;
    bit reset_at_accept;
    int slot_id;
  } outcome_t;

  event request_accepted;
  longint last_request_edge = 0;

  function automatic access_t plain_access(bit write, logic [19:0] address, logic [31:0] data = 0,
                                           logic [3:0] strobe = 4'hF);
    access_t access;
    access.write = write;
    access.address = address;
    access.data = data;
    access.strobe = strobe;
    access.aw_delay = 0;
    access.w_delay = 0;
    access.response_delay = 0;
    access.slot = 0;
    access.next_state = NO_STATE;
    access.check = 0;
    access.response = OKAY;
    access.read_data = 0;
    return access;
  endfunction

  // A command accepted while rst_n is asserted ends with SLVERR and takes no slot.
  function automatic void note_request(inout outcome_t outcome, input access_t access);
    slot_entry_t entry;
    outcome.accepted = cycle;
    outcome.resets_at_accept = core_resets;
    outcome.reset_at_accept = !rst_n;
    outcome.slot_id = -1;
    last_request_edge = cycle;
    if (access.slot && rst_n) begin
      entry.id = next_slot_id++;
      entry.write = access.write;
      entry.next_state = access.next_state;
      entry.held = 0;
      entry.accepted = cycle;
      slot_queue.push_back(entry);
      outcome.slot_id = entry.id;
    end
  endfunction

  // Settle the slot of a command once its response is in.
  function automatic void close_slot(inout outcome_t outcome, input access_t access);
    int position = -1;
    if (outcome.slot_id < 0)
      return;
    foreach (slot_queue[i])
      if (slot_queue[i].id == outcome.slot_id)
        position = i;
    if (position < 0)
      return;
    if (outcome.response != OKAY) begin
      slot_queue.delete(position);
      return;
    end
    if (slot_queue[position].held && position == 0) begin
      // its slot joined the end of the table clear
      if (keys_since_ready != 0 && slot_queue[0].write && slot_queue[0].next_state != table_state)
        fail("bench: keys ran while a command held over the clear was pending");
      if (slot_queue[0].write)
        table_state = slot_queue[0].next_state;
      void'(slot_queue.pop_front());
      return;
    end
    fail($sformatf("command to %h answered OKAY before its slot", access.address));
    slot_queue.delete(position);
  endfunction

  task automatic axi_write(input access_t access, output outcome_t outcome);
    bit address_done;
    bit data_done;
    int waited;
    outcome = '{default: 0};
    outcome.slot_id = -1;
    address_done = 0;
    data_done = 0;
    at_axi_edge();
    for (int beat = 0; ; beat++) begin
      settle();
      if (!axi_aresetn) begin
        outcome.aborted = 1;
        return;
      end
      axi_awvalid = !address_done && beat >= access.aw_delay;
      axi_awaddr = access.address;
      axi_wvalid = !data_done && beat >= access.w_delay;
      axi_wdata = access.data;
      axi_wstrb = access.strobe;
      if (access.response_delay > 0)
        axi_bready = 1'b0;
      if (address_done && data_done)
        break;
      wait_axi();
      if (!axi_aresetn) begin
        outcome.aborted = 1;
        return;
      end
      if (axi_awvalid && axi_awready === 1'b1)
        address_done = 1;
      if (axi_wvalid && axi_wready === 1'b1)
        data_done = 1;
      if (address_done && data_done) begin
        note_request(outcome, access);
        -> request_accepted;
      end
    end

    // response
    for (waited = 0; ; waited++) begin
      axi_bready = waited >= access.response_delay;
      wait_axi();
      if (!axi_aresetn) begin
        outcome.aborted = 1;
        return;
      end
      if (axi_bvalid === 1'b1 && axi_bready) begin
        outcome.response = axi_bresp;
        outcome.answered = cycle;
        break;
      end
      settle();
      if (!axi_aresetn) begin
        outcome.aborted = 1;
        return;
      end
    end
    accesses_done++;
    close_slot(outcome, access);
  endtask

  task automatic axi_read(input access_t access, output outcome_t outcome);
    bit address_done;
    int waited;
    outcome = '{default: 0};
    outcome.slot_id = -1;
    address_done = 0;
    at_axi_edge();
    for (int beat = 0; ; beat++) begin
      settle();
      if (!axi_aresetn) begin
        outcome.aborted = 1;
        return;
      end
      axi_arvalid = !address_done && beat >= access.aw_delay;
      axi_araddr = access.address;
      if (access.response_delay > 0)
        axi_rready = 1'b0;
      if (address_done)
        break;
      wait_axi();
      if (!axi_aresetn) begin
        outcome.aborted = 1;
        return;
      end
      if (axi_arvalid && axi_arready === 1'b1) begin
        address_done = 1;
        note_request(outcome, access);
        -> request_accepted;
      end
    end

    // response
    for (waited = 0; ; waited++) begin
      axi_rready = waited >= access.response_delay;
      wait_axi();
      if (!axi_aresetn) begin
        outcome.aborted = 1;
        return;
      end
      if (axi_rvalid === 1'b1 && axi_rready) begin
        outcome.response = axi_rresp;
        outcome.data = axi_rdata;
        outcome.answered = cycle;
        break;
      end
      settle();
      if (!axi_aresetn) begin
        outcome.aborted = 1;
        return;
      end
    end
    accesses_done++;
    close_slot(outcome, access);
  endtask

  // Judge a response. An access that rst_n overtook ends with SLVERR while rst_n is asserted, unless it was
  // answered before the slave could see the reset (one AXI edge after the first edge that samples rst_n low).
  function automatic void judge(access_t access, outcome_t outcome, string label);
    bit overtaken;
    if (outcome.aborted) begin
      fail($sformatf("%s: access to %h ended by axi_aresetn", label, access.address));
      return;
    end
    overtaken = outcome.resets_at_accept != core_resets || outcome.reset_at_accept;
    if (overtaken) begin
      if (release_edge > reset_edge && outcome.answered > release_edge + 2)
        fail($sformatf("%s: access to %h outstanding at rst_n answered %0d cycles after rst_n ended", label,
                       access.address, outcome.answered - release_edge));
      if (outcome.response === SLVERR) begin
        if (!outcome.reset_at_accept && outcome.accepted < reset_edge && access.response_delay == 0
            && outcome.answered > reset_edge + RESET_ANSWER_CYCLES)
          fail($sformatf("%s: access to %h outstanding at rst_n answered %0d cycles after rst_n, expected at most %0d",
                         label, access.address, outcome.answered - reset_edge, RESET_ANSWER_CYCLES));
        return;
      end
      if (outcome.answered > reset_edge + 2) begin
        fail($sformatf("%s: access to %h outstanding at rst_n answered %b, expected SLVERR", label, access.address,
                       outcome.response));
        return;
      end
    end
    if (outcome.response !== access.response)
      fail($sformatf("%s: %s %h answered %b, expected %b", label, access.write ? "write" : "read", access.address,
                     outcome.response, access.response));
    else if (!access.write && access.check && outcome.data !== access.read_data)
      fail($sformatf("%s: read %h returned %h, expected %h", label, access.address, outcome.data,
                     access.read_data));
  endfunction

  task automatic run_access(input access_t access, output outcome_t outcome, input string label = "access");
    if (access.write)
      axi_write(access, outcome);
    else
      axi_read(access, outcome);
    judge(access, outcome, label);
  endtask

  // A write and a read offered together to an idle slave; the kind not served last goes first.
  task automatic run_pair(input access_t first, input access_t second, input string label = "pair");
    outcome_t first_outcome;
    outcome_t second_outcome;
    kind_t expected_first;
    kind_t served_first;
    at_axi_edge();
    expected_first = last_served == KIND_WRITE ? KIND_READ : KIND_WRITE;
    fork
      begin
        if (first.write)
          axi_write(first, first_outcome);
        else
          axi_read(first, first_outcome);
      end
      begin
        if (second.write)
          axi_write(second, second_outcome);
        else
          axi_read(second, second_outcome);
      end
    join
    judge(first, first_outcome, label);
    judge(second, second_outcome, label);
    if (first.write == second.write)
      fail($sformatf("%s: both accesses are of one kind", label));
    else if (first_outcome.accepted == second_outcome.accepted)
      fail($sformatf("%s: write and read accepted in one cycle", label));
    else begin
      served_first = (first_outcome.accepted < second_outcome.accepted) == first.write ? KIND_WRITE : KIND_READ;
      if (served_first != expected_first)
        fail($sformatf("%s: %s served first, expected %s", label, served_first == KIND_WRITE ? "write" : "read",
                       expected_first == KIND_WRITE ? "write" : "read"));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Row access as software does it

  // Staging words and table rows as software has written them. Fixed arrays, because a random start
  // fills the bench's own variables too.
  logic [31:0] staged [8];
  logic [255:0] shadow [0:16383];

  function automatic void clear_shadow();
    for (int word = 0; word < 8; word++)
      staged[word] = 32'b0;
    for (int index = 0; index < 16384; index++)
      shadow[index] = 256'b0;
  endfunction

  function automatic int row_key(int engine, int table_code, int row);
    return engine * 4096 + table_code * 256 + row;
  endfunction

  function automatic logic [19:0] window(int engine, int table_code, int row, int word);
    return 20'h80000 | 20'(engine << 17) | 20'(table_code << 13) | 20'(row << 5) | 20'(word << 2);
  endfunction

  function automatic logic [31:0] command_word(int engine, int table_code, int row);
    return 32'h8000_0000 | 32'(engine << 12) | 32'(table_code << 8) | 32'(row);
  endfunction

  function automatic logic [255:0] shadow_row(int engine, int table_code, int row);
    return shadow[row_key(engine, table_code, row)];
  endfunction

  task automatic write_stage(int word, logic [31:0] value);
    access_t access;
    outcome_t outcome;
    access = plain_access(1, ADDRESS_STAGE + 20'(4 * word), value);
    run_access(access, outcome, "stage");
    staged[word] = value;
  endtask

  // Write one row: staging words that differ, then the command.
  task automatic write_row(int engine, int table_code, int row, logic [255:0] value, int next_state,
                           output outcome_t outcome);
    access_t access;
    for (int word = 0; word < 8; word++)
      if (staged[word] !== value[32 * word +: 32])
        write_stage(word, value[32 * word +: 32]);
    access = plain_access(1, ADDRESS_COMMAND, command_word(engine, table_code, row));
    access.slot = 1;
    access.next_state = next_state;
    run_access(access, outcome, "row write");
    if (outcome.response === OKAY)
      shadow[row_key(engine, table_code, row)] = value;
  endtask

  task automatic read_word(int engine, int table_code, int row, int word, logic [31:0] expected,
                           input string label = "row read");
    access_t access;
    outcome_t outcome;
    access = plain_access(0, window(engine, table_code, row, word));
    access.slot = 1;
    access.check = 1;
    access.read_data = expected;
    run_access(access, outcome, label);
  endtask

  task automatic read_row_back(int engine, int table_code, int row, input string label = "read back");
    logic [255:0] value;
    value = shadow_row(engine, table_code, row);
    for (int word = 0; word < 8; word++)
      read_word(engine, table_code, row, word, value[32 * word +: 32], label);
  endtask

  task automatic read_register(logic [19:0] address, logic [31:0] expected, input string label);
    access_t access;
    outcome_t outcome;
    access = plain_access(0, address);
    access.check = 1;
    access.read_data = expected;
    run_access(access, outcome, label);
  endtask

  function automatic logic [31:0] status_word(bit cleared);
    return 32'(NUM_RULE_BANKS << 4) | 32'(cleared);
  endfunction

  // Load the rows of one phase of the case.
  task automatic load_rows(int phase);
    outcome_t outcome;
    int loaded;
    loaded = 0;
    for (int entry = 1; entry <= row_count; entry++)
      if (int'(rows_file[entry][287:280]) == phase) begin
        write_row(int'(rows_file[entry][271:268]), int'(rows_file[entry][267:264]), int'(rows_file[entry][263:256]),
                  rows_file[entry][255:0], int'(rows_file[entry][279:272]), outcome);
        loaded++;
        if (loaded % 64 == 0)
          $display("cycle %0d: %0d rows loaded", cycle, loaded);
      end
    $display("cycle %0d: %0d rows of phase %0d loaded", cycle, loaded, phase);
  endtask

  // The row and state of a named row of the case.
  task automatic named_row(int phase, output int engine, output int table_code, output int row,
                           output logic [255:0] value, output int next_state);
    for (int entry = 1; entry <= row_count; entry++)
      if (int'(rows_file[entry][287:280]) == phase) begin
        next_state = int'(rows_file[entry][279:272]);
        engine = int'(rows_file[entry][271:268]);
        table_code = int'(rows_file[entry][267:264]);
        row = int'(rows_file[entry][263:256]);
        value = rows_file[entry][255:0];
        return;
      end
    fail($sformatf("case has no named row %0d", phase));
  endtask

  task automatic write_named(int phase, output outcome_t outcome);
    int engine;
    int table_code;
    int row;
    int next_state;
    logic [255:0] value;
    named_row(phase, engine, table_code, row, value, next_state);
    write_row(engine, table_code, row, value, next_state, outcome);
  endtask

  // Read back every step-th row loaded in phase 0.
  task automatic read_loaded(int step);
    int seen;
    seen = 0;
    for (int entry = 1; entry <= row_count; entry++)
      if (int'(rows_file[entry][287:280]) == 0) begin
        if (seen % step == 0)
          read_row_back(int'(rows_file[entry][271:268]), int'(rows_file[entry][267:264]),
                        int'(rows_file[entry][263:256]));
        seen++;
      end
    $display("cycle %0d: %0d loaded rows read back", cycle, (seen + step - 1) / step);
  endtask

  // ---------------------------------------------------------------------------
  // Access script of the case

  function automatic access_t script_access(logic [127:0] word);
    access_t access;
    access.write = word[127];
    access.check = word[126];
    access.slot = word[125];
    access.aw_delay = int'(word[123:120]);
    access.w_delay = int'(word[119:116]);
    access.response_delay = int'(word[115:112]);
    access.response = word[111:110];
    access.address = word[107:88];
    access.strobe = word[87:84];
    access.data = word[83:52];
    access.read_data = word[51:20];
    access.next_state = NO_STATE;
    return access;
  endfunction

  int script_state = 0;

  task automatic play_script();
    access_t access;
    access_t partner;
    outcome_t outcome;
    int repeat_count;
    int step;
    int entry;
    entry = 1;
    while (entry <= access_count) begin
      access = script_access(access_file[entry]);
      if (access_file[entry][124]) begin
        partner = script_access(access_file[entry + 1]);
        run_pair(access, partner, $sformatf("script %0d", entry));
        entry += 2;
        continue;
      end
      repeat_count = int'(access_file[entry][19:12]) + 1;
      step = int'(access_file[entry][11:8]);
      for (int count = 0; count < repeat_count; count++) begin
        if (access.slot && access.write)
          access.next_state = ++script_state;
        run_access(access, outcome, $sformatf("script %0d", entry));
        if (step == 1)
          access.address += 20'h20;
        if (step == 2)
          access.data += 1;
      end
      entry++;
      if (entry % 100 == 0)
        $display("cycle %0d: %0d of %0d script entries done", cycle, entry, access_count);
    end
    $display("cycle %0d: script of %0d entries done, table state %0d", cycle, access_count, table_state);
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  // Drive rst_n low half a settle from now; the next edge is the first to sample it.
  task automatic assert_core_reset();
    #(drive_delay / 2.0);
    rst_n = 1'b0;
    core_resets++;
    reset_edge = cycle;
    release_edge = 1 << 30;
    clear_shadow();
  endtask

  // Hold rst_n for the given number of edges that sample it low, then release it.
  task automatic release_core_reset(int edges);
    repeat (edges) @(posedge clk);
    #(drive_delay / 2.0);
    rst_n = 1'b1;
    release_edge = cycle;
  endtask

  // rst_n from the next edge on, called at an edge.
  task automatic pulse_core_reset(int edges);
    assert_core_reset();
    release_core_reset(edges);
  endtask

  // Drive axi_aresetn low half a settle from now, with the valid and ready signals of the master.
  task automatic assert_axi_reset();
    #(drive_delay / 2.0);
    axi_aresetn = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
  endtask

  task automatic release_axi_reset(int edges);
    repeat (edges) wait_axi();
    #(drive_delay / 2.0);
    axi_aresetn = 1'b1;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
  endtask

  // axi_aresetn from the next AXI edge on, called at an AXI edge.
  task automatic pulse_axi_reset(int edges);
    assert_axi_reset();
    release_axi_reset(edges);
  endtask

  task automatic wait_ready();
    while (core_state != CORE_READY)
      @(posedge clk);
  endtask

  // Release both resets, asserted from the first cycle, at their minimum lengths.
  task automatic start_up();
    fork
      release_axi_reset(AXI_RESET_CYCLES);
      release_core_reset(RESET_CYCLES);
    join
    wait_ready();
  endtask

  // ---------------------------------------------------------------------------
  // Key stream

  task automatic start_stream(int count, int gap_percent);
    stream_gap_percent = gap_percent;
    stream_remaining = count;
    stream_on = 1;
  endtask

  task automatic stop_stream();
    stream_on = 0;
    stream_remaining = 0;
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while (stream_on && stream_remaining > 0)
      @(posedge clk);
    stream_on = 0;
    while (pending_keys.size() > 0 && waited < 4 * LATENCY_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    wait_clks(4);
    if (pending_keys.size() != 0)
      fail($sformatf("%0d results never came", pending_keys.size()));
  endtask

  task automatic check_slots_settled();
    if (slot_queue.size() != 0)
      fail($sformatf("%0d commands never took a slot", slot_queue.size()));
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  // Sustained workload: one key per cycle with every engine and bank in use.
  task automatic test_workload();
    longint window_cycles;
    real rate;
    load_case("workload");
    start_up();
    load_rows(0);
    read_loaded(16);
    read_register(ADDRESS_STATUS, status_word(1), "status");
    wait_clks(4);

    slots_seen = 0;
    first_accept = -1;
    $display("cycle %0d: stream of 4096 keys starts", cycle);
    start_stream(4096, 0);
    drain();
    window_cycles = last_accept - first_accept + 1;
    rate = real'(keys_accepted) / real'(window_cycles);
    if (slots_seen != 0)
      fail("command slot inside the stream window");
    $display("stream: %0d keys accepted in %0d cycles, latency %0d to %0d cycles", keys_accepted, window_cycles,
             min_latency, max_latency);
    $display("FIGURE keys_per_cycle %0.3f", rate);
    $display("FIGURE max_latency_cycles %0d", max_latency);
    $display("FIGURE stream_start_ns %0.1f", (real'(first_accept) + 0.5) * period_ns);
    $display("FIGURE stream_end_ns %0.1f", (real'(last_accept + LATENCY + 1) + 0.5) * period_ns);
    if (rate < 1.0)
      fail($sformatf("%0.3f keys per cycle, expected 1", rate));
    if (max_latency > LATENCY_LIMIT)
      fail($sformatf("latency %0d over the limit of %0d", max_latency, LATENCY_LIMIT));
  endtask

  // Ties, misses, empty buckets and node corners, with gaps in the key stream.
  task automatic test_priority();
    load_case("priority");
    start_up();
    load_rows(0);
    read_loaded(3);
    start_stream(2 * key_count, 20);
    drain();
  endtask

  // Row writes against a key stream: writes at every table (update), and root rewrites that step every
  // engine through the boundary counts (nodes).
  task automatic test_rewrites(string name, int gap_percent);
    load_case(name);
    start_up();
    load_rows(0);
    start_stream(-1, gap_percent);
    wait_clks(20);
    play_script();
    wait_clks(40);
    stop_stream();
    drain();
    check_slots_settled();
    if (table_state != state_count - 1)
      fail($sformatf("ended in table state %0d, expected %0d", table_state, state_count - 1));
  endtask

  // One row of every engine read back to back, without and between lookups.
  task automatic test_reads();
    load_case("reads");
    start_up();
    load_rows(0);
    $display("cycle %0d: reads without lookups", cycle);
    play_script();
    $display("cycle %0d: reads between lookups", cycle);
    start_stream(-1, 30);
    play_script();
    stop_stream();
    drain();
    check_slots_settled();
  endtask

  // The register map, its errors, and back-to-back transfers.
  task automatic test_errors();
    load_case("errors");
    start_up();
    load_rows(0);
    start_stream(-1, 25);
    play_script();
    stop_stream();
    drain();
    check_slots_settled();
  endtask

  // Offer a row access, and assert rst_n the given number of edges after it is accepted. A second access,
  // if given, is offered as soon as the first is accepted and waits through the reset.
  task automatic access_under_core_reset(access_t access, output outcome_t outcome, input int offset,
                                         input bit with_second, input access_t second,
                                         output outcome_t second_outcome);
    second_outcome = '{default: 0};
    fork
      begin
        if (access.write)
          axi_write(access, outcome);
        else
          axi_read(access, outcome);
      end
      begin
        @(request_accepted);
        fork
          begin
            if (with_second) begin
              if (second.write)
                axi_write(second, second_outcome);
              else
                axi_read(second, second_outcome);
            end
          end
          begin
            wait_clks(offset);
            pulse_core_reset(RESET_CYCLES);
          end
        join
      end
    join
  endtask

  function automatic access_t command_access(int engine, int table_code, int row, int next_state);
    access_t access;
    access = plain_access(1, ADDRESS_COMMAND, command_word(engine, table_code, row));
    access.slot = 1;
    access.next_state = next_state;
    return access;
  endfunction

  function automatic access_t window_access(int engine, int table_code, int row, int word, logic [31:0] expected);
    access_t access;
    access = plain_access(0, window(engine, table_code, row, word));
    access.slot = 1;
    access.check = 1;
    access.read_data = expected;
    return access;
  endfunction

  task automatic stage_row(logic [255:0] value);
    for (int word = 0; word < 8; word++)
      if (staged[word] !== value[32 * word +: 32])
        write_stage(word, value[32 * word +: 32]);
  endtask

  // rst_n alone in mid-traffic, and swept over a command crossing.
  task automatic test_core_reset();
    access_t access;
    access_t second;
    outcome_t outcome;
    outcome_t second_outcome;
    int engine;
    int table_code;
    int row;
    int next_state;
    logic [255:0] value;
    logic [255:0] loaded;
    longint round_trip;
    load_case("reset");
    start_up();
    load_rows(0);
    start_stream(-1, 10);

    // a row read outstanding and a COMMAND write waiting; rst_n released on an AXI edge
    named_row(1, engine, table_code, row, value, next_state);
    $display("cycle %0d: rst_n with a row read outstanding and a write waiting", cycle);
    loaded = shadow_row(engine, table_code, row);
    access = window_access(engine, table_code, row, 3, loaded[127:96]);
    second = command_access(engine, table_code, row, cleared_state);
    access_under_core_reset(access, outcome, 1, 1, second, second_outcome);
    judge(access, outcome, "read at rst_n");
    judge(second, second_outcome, "write after rst_n");
    if (second_outcome.accepted < release_edge)
      fail("the waiting write was accepted before rst_n ended");
    $display("cycle %0d: read answered %b, waiting write accepted %0d cycles after rst_n ended", cycle,
             outcome.response, second_outcome.accepted - release_edge);
    wait_ready();
    read_register(ADDRESS_COMMAND, second.data, "command after rst_n");
    read_register(ADDRESS_STAGE + 20'd12, 32'b0, "staging after rst_n");
    read_register(ADDRESS_STATUS, status_word(1), "status after the clear");
    read_row_back(engine, table_code, row, "cleared row");

    // a COMMAND write outstanding and a row read waiting; rst_n released between AXI edges
    $display("cycle %0d: rst_n with a row write outstanding and a read waiting", cycle);
    stage_row(value);
    access = command_access(engine, table_code, row, next_state);
    second = window_access(engine, table_code, row, 7, 32'b0);
    access_under_core_reset(access, outcome, 2, 1, second, second_outcome);
    judge(access, outcome, "write at rst_n");
    judge(second, second_outcome, "read after rst_n");
    if (second_outcome.accepted < release_edge)
      fail("the waiting read was accepted before rst_n ended");
    $display("cycle %0d: write answered %b, waiting read accepted %0d cycles after rst_n ended", cycle,
             outcome.response, second_outcome.accepted - release_edge);
    wait_ready();

    // time one command crossing, then assert rst_n at each cycle of it
    write_named(3, outcome);
    round_trip = outcome.answered - outcome.accepted;
    $display("cycle %0d: a row write takes %0d cycles from acceptance to response", cycle, round_trip);
    for (int offset = 0; offset <= round_trip + 2; offset++)
      sweep_core_reset(1, offset);
    for (int offset = 0; offset <= round_trip + 2; offset++)
      sweep_core_reset(0, offset);
    stop_stream();
    drain();
    check_slots_settled();
  endtask

  // Write the wildcard row, or read it, and assert rst_n so that edge acceptance + offset + 1 samples it first.
  task automatic sweep_core_reset(bit write, int offset);
    access_t access;
    outcome_t outcome;
    outcome_t unused;
    int engine;
    int table_code;
    int row;
    int next_state;
    logic [255:0] value;
    named_row(3, engine, table_code, row, value, next_state);
    wait_ready();
    if (write) begin
      stage_row(value);
      access = command_access(engine, table_code, row, next_state);
    end else begin
      write_named(3, outcome);
      access = window_access(engine, table_code, row, 4, value[159:128]);
    end
    access_under_core_reset(access, outcome, offset, 0, access, unused);
    judge(access, outcome, $sformatf("%s, rst_n %0d cycles after acceptance", write ? "write" : "read", offset));
    read_register(ADDRESS_STATUS, status_word(0), "first read after rst_n");
    wait_ready();
    read_row_back(engine, table_code, row, "cleared row");
    $display("cycle %0d: %s with rst_n %0d cycles after acceptance answered %b at +%0d", cycle,
             write ? "write" : "read", offset, outcome.response, outcome.answered - outcome.accepted);
  endtask

  // axi_aresetn alone after an odd number of commands, with reads and writes in flight, and swept.
  task automatic test_axi_reset();
    outcome_t outcome;
    int engine;
    int table_code;
    int row;
    int next_state;
    logic [255:0] first_value;
    logic [255:0] second_value;
    longint round_trip;
    load_case("reset");
    start_up();
    load_rows(0);
    start_stream(-1, 10);

    // three commands, then the channel reset while idle
    $display("cycle %0d: axi_aresetn after three commands", cycle);
    named_row(1, engine, table_code, row, first_value, next_state);
    named_row(2, engine, table_code, row, second_value, next_state);
    write_named(1, outcome);
    write_named(2, outcome);
    write_named(1, outcome);
    round_trip = outcome.answered - outcome.accepted;
    wait_clks(6);
    at_axi_edge();
    pulse_axi_reset(AXI_RESET_CYCLES);
    run_pair(plain_access(1, ADDRESS_STAGE + 20'd4, first_value[63:32]), plain_access(0, ADDRESS_STATUS),
             "first transfer after axi_aresetn");
    for (int word = 0; word < 8; word++)
      read_register(ADDRESS_STAGE + 20'(4 * word), first_value[32 * word +: 32], "staging kept");
    read_register(ADDRESS_COMMAND, command_word(engine, table_code, row), "command kept");
    read_row_back(engine, table_code, row, "row kept");
    wait_clks(30);

    // a row read in flight, then a write; the first transfer after each reset reads another engine
    $display("cycle %0d: axi_aresetn with a row read in flight", cycle);
    for (int offset = 0; offset <= round_trip / 2 + 2; offset++)
      sweep_axi_reset(0, offset);
    $display("cycle %0d: axi_aresetn with a row write in flight", cycle);
    for (int offset = 0; offset <= round_trip / 2 + 2; offset++)
      sweep_axi_reset(1, offset);
    stop_stream();
    drain();
    check_slots_settled();
  endtask

  int axi_sweep_count = 0;

  // Offer a command or a row read and assert axi_aresetn so that the given AXI edge after acceptance samples it
  // first (0: as the request is offered, which withdraws it).
  task automatic sweep_axi_reset(bit write, int offset);
    access_t access;
    access_t follow;
    outcome_t outcome;
    outcome_t follow_outcome;
    int engine;
    int table_code;
    int row;
    int next_state;
    logic [255:0] value;
    logic [255:0] previous;
    logic [255:0] other;
    bit accepted;
    axi_sweep_count++;
    named_row(axi_sweep_count % 2 == 1 ? 2 : 1, engine, table_code, row, value, next_state);
    previous = shadow_row(engine, table_code, row);
    if (write) begin
      stage_row(value);
      access = command_access(engine, table_code, row, next_state);
    end else
      access = window_access(engine, table_code, row, offset % 8, previous[32 * (offset % 8) +: 32]);
    accepted = 0;
    at_axi_edge();
    fork
      begin
        if (write)
          axi_write(access, outcome);
        else
          axi_read(access, outcome);
      end
      begin
        if (offset == 0)
          pulse_axi_reset(AXI_RESET_CYCLES);
        else begin
          @(request_accepted);
          accepted = 1;
          repeat (offset - 1) wait_axi();
          pulse_axi_reset(AXI_RESET_CYCLES);
        end
      end
    join
    if (!outcome.aborted)
      judge(access, outcome, $sformatf("axi_aresetn %0d AXI cycles after acceptance", offset));

    // the first transfer after the reset reads another engine's copy of the row
    other = shadow_row((engine + 2) % 4, table_code, row);
    follow = window_access((engine + 2) % 4, table_code, row, 5, other[191:160]);
    run_access(follow, follow_outcome, "first read after axi_aresetn");

    // the row holds the command if it was accepted, and its old contents if not
    if (write && accepted)
      shadow[row_key(engine, table_code, row)] = value;
    read_row_back(engine, table_code, row, write && accepted ? "row written before axi_aresetn" : "row unchanged");
    $display("cycle %0d: %s with axi_aresetn %0d AXI cycles after acceptance: %s", cycle, write ? "write" : "read",
             offset, outcome.aborted ? (accepted ? "response discarded" : "withdrawn") : "answered");
  endtask

  // Both resets from a random start, in mid-traffic, and swept over a command crossing.
  task automatic test_both_resets();
    outcome_t outcome;
    int engine;
    int table_code;
    int row;
    int next_state;
    logic [255:0] value;
    longint round_trip;
    load_case("reset");

    // a transfer offered as soon as axi_aresetn ends, while rst_n still holds the slave
    fork
      release_axi_reset(AXI_RESET_CYCLES);
      release_core_reset(RESET_CYCLES);
      begin
        wait (axi_aresetn === 1'b1);
        read_register(ADDRESS_STATUS, status_word(0), "status during the clear");
      end
    join
    wait_ready();
    start_stream(key_count, 0);
    drain();
    $display("cycle %0d: %0d keys looked up after the clear", cycle, keys_checked);
    sample_cleared("after a random start");

    // both resets in mid-traffic, then a command written during the clear
    named_row(3, engine, table_code, row, value, next_state);
    write_named(3, outcome);
    round_trip = outcome.answered - outcome.accepted;
    start_stream(-1, 5);
    wait_clks(50);
    fork
      pulse_axi_reset(AXI_RESET_CYCLES);
      pulse_core_reset(RESET_CYCLES);
    join
    stop_stream();
    run_pair(plain_access(1, ADDRESS_STAGE, value[31:0]), plain_access(0, ADDRESS_STATUS),
             "first transfer after both resets");
    staged[0] = value[31:0];
    read_register(ADDRESS_STATUS, status_word(0), "status during the clear");
    write_row(engine, table_code, row, value, next_state, outcome);
    if (outcome.answered <= ready_edge || core_state != CORE_READY)
      fail("a command written during the clear was answered before the clear ended");
    $display("cycle %0d: command written during the clear answered %0d cycles after the clear ended", cycle,
             outcome.answered - ready_edge);
    start_stream(key_count, 0);
    drain();
    read_row_back(engine, table_code, row, "row written during the clear");

    // both resets at each cycle of a command crossing
    for (int offset = 0; offset <= round_trip + 2; offset++)
      sweep_both_resets(offset);
    sample_cleared("after the sweep");
    check_slots_settled();
  endtask

  task automatic sweep_both_resets(int offset);
    access_t access;
    outcome_t outcome;
    int engine;
    int table_code;
    int row;
    int next_state;
    logic [255:0] value;
    named_row(3, engine, table_code, row, value, next_state);
    wait_ready();
    stage_row(value);
    access = command_access(engine, table_code, row, next_state);
    start_stream(-1, 0);
    fork
      axi_write(access, outcome);
      begin
        @(request_accepted);
        wait_clks(offset);
        fork
          pulse_axi_reset(AXI_RESET_CYCLES);
          pulse_core_reset(RESET_CYCLES);
        join
      end
    join
    if (!outcome.aborted)
      judge(access, outcome, $sformatf("both resets %0d cycles after acceptance", offset));
    stop_stream();
    wait_ready();
    read_row_back(engine, table_code, row, "cleared row");
    $display("cycle %0d: both resets %0d cycles after a command: %s", cycle, offset,
             outcome.aborted ? "response discarded" : "answered");
  endtask

  // Read rows of every table of every engine: everything is cleared.
  task automatic sample_cleared(string label);
    int last_rows [3] = '{0, 15, 63};
    for (int engine = 0; engine < 4; engine++) begin
      for (int table_code = 0; table_code < 3; table_code++) begin
        read_row_back(engine, table_code, 0, label);
        if (last_rows[table_code] != 0)
          read_row_back(engine, table_code, last_rows[table_code], label);
      end
      for (int bank = 0; bank < NUM_RULE_BANKS; bank++) begin
        read_row_back(engine, 8 + bank, 255 - 37 * engine, label);
        read_row_back(engine, 8 + bank, 1 + 50 * bank, label);
      end
    end
    $display("cycle %0d: sampled rows read as cleared %s", cycle, label);
  endtask

  // ---------------------------------------------------------------------------
  // Start

  initial begin
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    key_valid = 1'b0;
    key_data = '0;
    key_tag = '0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    clear_shadow();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s, clk period %0.3f ns, NUM_RULE_BANKS %0d", test_name, period_ns, NUM_RULE_BANKS);
    case (test_name)
      "workload": watchdog_cycles = 100000;
      "priority": watchdog_cycles = 80000;
      "update": watchdog_cycles = 10000;
      "nodes": watchdog_cycles = 40000;
      "reads": watchdog_cycles = 70000;
      "errors": watchdog_cycles = 120000;
      "core_reset": watchdog_cycles = 90000;
      "axi_reset": watchdog_cycles = 50000;
      "both_resets": watchdog_cycles = 90000;
      default: ;
    endcase
    case (test_name)
      "workload": test_workload();
      "priority": test_priority();
      "update": test_rewrites("update", 0);
      "nodes": test_rewrites("nodes", 10);
      "reads": test_reads();
      "errors": test_errors();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "both_resets": test_both_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite two-cycle paths

  // The hand-off times every AXI4-Lite port as a two-cycle path of clk, which holds only while axi_clk rises on
  // exactly the edges at which clk_axi_phase is high. Check that the phase alternates, and that neither the
  // AXI4-Lite inputs nor the outputs change between the edge after an AXI edge and the next AXI edge.
  // The reset tests assert axi_aresetn at any clk edge and clear the master's valids and readies with it, which a
  // master on the AXI clock cannot do, so the inputs are not checked at an AXI edge that finds axi_aresetn low.
  logic [81:0] axi_inputs_before;
  logic [40:0] axi_outputs_before;
  logic axi_phase_before;
  int axi_phase_edges = 0;
  longint axi_path_checks = 0;

  // The divider is known one edge after a random start, so its first gated edge may fall anywhere: skip four edges.
  always @(posedge clk) begin : axi_two_cycle_monitor
    if (axi_phase_edges >= 4 && clk_axi_phase === axi_phase_before)
      fail("clk_axi_phase did not alternate");
    if (axi_phase_edges >= 4 && clk_axi_phase && !axi_phase_before) begin
      axi_path_checks++;
      if (axi_aresetn !== 1'b0 &&
          {axi_aresetn, axi_awvalid, axi_awaddr, axi_wvalid, axi_wdata, axi_wstrb, axi_bready, axi_arvalid, axi_araddr,
           axi_rready} !== axi_inputs_before)
        fail("AXI4-Lite input changed in the clk cycle before an AXI edge");
      if ({axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp} !==
          axi_outputs_before)
        fail("AXI4-Lite output changed in the clk cycle before an AXI edge");
    end
    axi_inputs_before = {axi_aresetn, axi_awvalid, axi_awaddr, axi_wvalid, axi_wdata, axi_wstrb, axi_bready, axi_arvalid,
                         axi_araddr, axi_rready};
    axi_outputs_before = {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp};
    axi_phase_before = clk_axi_phase;
    if (axi_phase_edges < 4)
      axi_phase_edges++;
  end

  final
    $display("AXI4-Lite two-cycle paths checked at %0d AXI edges", axi_path_checks);

endmodule
