// Four-state reset check of the top level
module pce_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Edges are counted from power-up, edge 1 being the first rising edge of
  // clk. rst_n is low from power-up, so edge A of the specification is edge 1
  // and edge B, the first to sample rst_n high, is RESET_CYCLES + 1.
  localparam int RESET_CYCLES = 32;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int EDGE_A = 1;
  localparam int EDGE_B = RESET_CYCLES + 1;
  localparam int KEY_READY_LATEST = EDGE_B + 264;
  localparam int KEYS_PER_BURST = 4;
  localparam int WATCHDOG_EDGES = 1000;
  localparam int PRINT_LIMIT = 10;

  // register map
  localparam logic [19:0] ADDRESS_STAGE3 = 20'h0000C;
  localparam logic [19:0] ADDRESS_STAGE7 = 20'h0001C;
  localparam logic [19:0] ADDRESS_COMMAND = 20'h00020;
  localparam logic [19:0] ADDRESS_STATUS = 20'h00024;
  localparam logic [19:0] ADDRESS_UNMAPPED = 20'h00030;

  // rule bank 0 row 0 of engine nw: valid, mask 0, priority 5, action 7
  localparam logic [31:0] RULE_WORD3 = 32'h0000_0500;
  localparam logic [31:0] RULE_WORD7 = 32'h0100_0700;
  localparam logic [31:0] RULE_COMMAND = 32'h8000_0800;
  localparam logic [19:0] RULE_READ_ADDRESS = 20'h9001C;

  // top-level ports
  // clk starts low in its declaration, so time 0 has no falling edge.
  logic clk = 1'b0;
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

  // AXI clock phase
  // Edge e is an AXI edge when e % 2 equals axi_parity. The divider is known
  // after edge 1, so the first AXI edge that it passes cleanly is edge 2 or 3.
  int axi_parity;
  int first_axi_edge;

  // clock and edge count
  int edge_count = 0;

  initial
    forever #0.5 clk = ~clk;

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // Inputs change at the falling edge, half a cycle from every sampling edge.
  // At a falling edge edge_count holds the number of the last rising edge.
  function automatic bit next_edge_is_axi();
    return ((edge_count + 1) % 2) == axi_parity;
  endfunction

  always @(negedge clk)
    clk_axi_phase <= next_edge_is_axi();

  task automatic until_edge(int edge_number);
    do @(negedge clk); while (edge_count < edge_number);
  endtask

  task automatic until_axi_edge();
    do @(negedge clk); while (!next_edge_is_axi());
  endtask

  // Checked outputs
  // Each output must be known in every cycle after its edge. key_ready must be
  // low after edge A and result_valid after edge A + 1. The AXI slave's
  // readies must be low from the first axi_clk edge that sees the core reset,
  // and its valids reset by axi_aresetn on that same edge. A response code and
  // the result fields are checked in the cycles where their valid is high.
  typedef enum int {
    KEY_READY,
    RESULT_VALID,
    RESULT_HIT,
    RESULT_PRIORITY,
    RESULT_ACTION,
    RESULT_TAG,
    AXI_AWREADY,
    AXI_WREADY,
    AXI_BVALID,
    AXI_BRESP,
    AXI_ARREADY,
    AXI_RVALID,
    AXI_RRESP,
    AXI_RDATA,
    AXI_CLOCK,
    SIGNALS
  } signal_t;

  string signal_name [SIGNALS];
  string signal_rule [SIGNALS];
  int known_after [SIGNALS];
  int samples [SIGNALS];
  int unknowns [SIGNALS];
  int first_unknown [SIGNALS];
  int reset_faults = 0;
  int failures = 0;
  bit checking = 1'b0;

  initial begin
    if (!$value$plusargs("axi_parity=%d", axi_parity))
      axi_parity = $urandom_range(1);
    first_axi_edge = axi_parity == 0 ? 2 : 3;
    clk_axi_phase = axi_parity == 1;
    $display("xcheck: power-up with every register unknown, AXI edges are the %s clk edges",
             axi_parity == 0 ? "even" : "odd");

    signal_name[KEY_READY] = "key_ready";
    signal_name[RESULT_VALID] = "result_valid";
    signal_name[RESULT_HIT] = "result_hit";
    signal_name[RESULT_PRIORITY] = "result_priority";
    signal_name[RESULT_ACTION] = "result_action";
    signal_name[RESULT_TAG] = "result_tag";
    signal_name[AXI_AWREADY] = "axi_awready";
    signal_name[AXI_WREADY] = "axi_wready";
    signal_name[AXI_BVALID] = "axi_bvalid";
    signal_name[AXI_BRESP] = "axi_bresp";
    signal_name[AXI_ARREADY] = "axi_arready";
    signal_name[AXI_RVALID] = "axi_rvalid";
    signal_name[AXI_RRESP] = "axi_rresp";
    signal_name[AXI_RDATA] = "axi_rdata";
    signal_name[AXI_CLOCK] = "axi_clk (divider)";

    for (int signal = 0; signal < SIGNALS; signal++) begin
      signal_rule[signal] = "every cycle";
      samples[signal] = 0;
      unknowns[signal] = 0;
      first_unknown[signal] = 0;
    end
    known_after[KEY_READY] = EDGE_A;
    known_after[RESULT_VALID] = EDGE_A + 1;
    known_after[AXI_AWREADY] = first_axi_edge;
    known_after[AXI_WREADY] = first_axi_edge;
    known_after[AXI_BVALID] = first_axi_edge;
    known_after[AXI_ARREADY] = first_axi_edge;
    known_after[AXI_RVALID] = first_axi_edge;
    known_after[AXI_CLOCK] = 1;
    for (int signal = RESULT_HIT; signal <= RESULT_TAG; signal++) begin
      known_after[signal] = known_after[RESULT_VALID];
      signal_rule[signal] = "with result_valid";
    end
    known_after[AXI_BRESP] = first_axi_edge;
    signal_rule[AXI_BRESP] = "with axi_bvalid";
    known_after[AXI_RRESP] = first_axi_edge;
    signal_rule[AXI_RRESP] = "with axi_rvalid";
    known_after[AXI_RDATA] = first_axi_edge;
    signal_rule[AXI_RDATA] = "with axi_rvalid";
    checking = 1'b1;
  end

  function automatic void check_known(signal_t signal, logic [31:0] value, bit sampled);
    if (!sampled || edge_count < known_after[signal])
      return;
    samples[signal]++;
    if (!$isunknown(value))
      return;
    unknowns[signal]++;
    failures++;
    if (first_unknown[signal] == 0 || failures <= PRINT_LIMIT)
      $display("xcheck: FAULT after edge %0d: %s is %0b, must be known after edge %0d", edge_count,
               signal_name[signal], value, known_after[signal]);
    if (first_unknown[signal] == 0)
      first_unknown[signal] = edge_count;
  endfunction

  // Values that the interface gives while rst_n is asserted.
  function automatic void check_low(signal_t signal, logic value);
    if (edge_count < known_after[signal] || edge_count > RESET_CYCLES || value === 1'b0)
      return;
    reset_faults++;
    failures++;
    if (failures <= PRINT_LIMIT)
      $display("xcheck: FAULT after edge %0d: %s is %b while rst_n is asserted, must be 0", edge_count,
               signal_name[signal], value);
  endfunction

  // sample the outputs between edges
  always @(negedge clk)
    if (checking) begin
      check_known(KEY_READY, 32'(key_ready), 1'b1);
      check_known(RESULT_VALID, 32'(result_valid), 1'b1);
      check_known(RESULT_HIT, 32'(result_hit), result_valid === 1'b1);
      check_known(RESULT_PRIORITY, 32'(result_priority), result_valid === 1'b1);
      check_known(RESULT_ACTION, 32'(result_action), result_valid === 1'b1);
      check_known(RESULT_TAG, 32'(result_tag), result_valid === 1'b1);
      check_known(AXI_AWREADY, 32'(axi_awready), 1'b1);
      check_known(AXI_WREADY, 32'(axi_wready), 1'b1);
      check_known(AXI_BVALID, 32'(axi_bvalid), 1'b1);
      check_known(AXI_BRESP, 32'(axi_bresp), axi_bvalid === 1'b1);
      check_known(AXI_ARREADY, 32'(axi_arready), 1'b1);
      check_known(AXI_RVALID, 32'(axi_rvalid), 1'b1);
      check_known(AXI_RRESP, 32'(axi_rresp), axi_rvalid === 1'b1);
      check_known(AXI_RDATA, axi_rdata, axi_rvalid === 1'b1);
      check_known(AXI_CLOCK, 32'(dut.axi_clk), 1'b1);

      check_low(KEY_READY, key_ready);
      check_low(RESULT_VALID, result_valid);
      check_low(AXI_AWREADY, axi_awready);
      check_low(AXI_WREADY, axi_wready);
      check_low(AXI_ARREADY, axi_arready);
    end

  // sample the divider output in the high phase too
  always @(posedge clk)
    if (checking) begin
      #0.25;
      check_known(AXI_CLOCK, 32'(dut.axi_clk), edge_count >= 2);
    end

  // check that the divider follows the phase input
  always @(posedge dut.axi_clk)
    if (checking && edge_count >= 1 && !next_edge_is_axi()) begin
      failures++;
      $display("xcheck: FAULT at edge %0d: axi_clk rose on an edge that is not an AXI edge", edge_count + 1);
    end

  // Run record
  int keys_accepted = 0;
  int results_seen = 0;
  int hits_seen = 0;
  int key_ready_edge = 0;
  bit axi_done = 1'b0;
  bit finished = 1'b0;

  task automatic finish_run();
    finished = 1'b1;
    $display("xcheck: %0d edges, AXI parity %0d, %0d keys, %0d results (%0d hits)", edge_count, axi_parity,
             keys_accepted, results_seen, hits_seen);
    $display("xcheck: %18s %18s %11s %8s %8s %s", "output", "checked", "after edge", "samples", "unknown",
             "first after edge");
    for (int signal = 0; signal < SIGNALS; signal++) begin
      $display("xcheck: %18s %18s %11d %8d %8d %0d", signal_name[signal], signal_rule[signal],
               known_after[signal], samples[signal], unknowns[signal], first_unknown[signal]);
      if (samples[signal] == 0) begin
        failures++;
        $display("xcheck: FAULT %s was never sampled", signal_name[signal]);
      end
    end
    if (reset_faults != 0)
      $display("xcheck: %0d samples of an output that must be 0 during rst_n were not", reset_faults);
    if (failures == 0) begin
      $display("xcheck: PASS");
      $finish;
    end
    $display("xcheck: FAIL (%0d faults)", failures);
    $fatal(1, "four-state reset check failed");
  endtask

  task automatic fail_run(string message);
    failures++;
    $display("xcheck: FAULT after edge %0d: %s", edge_count, message);
    finish_run();
  endtask

  // stop a run that hangs
  initial begin
    until_edge(WATCHDOG_EDGES);
    if (!finished)
      fail_run($sformatf("run not finished after %0d edges", WATCHDOG_EDGES));
  end

  // AXI4-Lite master
  task automatic axi_write(input logic [19:0] address, input logic [31:0] data, output logic [1:0] response);
    until_axi_edge();
    axi_awvalid <= 1'b1;
    axi_wvalid <= 1'b1;
    axi_awaddr <= address;
    axi_wdata <= data;
    axi_wstrb <= 4'hF;
    do until_axi_edge(); while (axi_awready !== 1'b1 || axi_wready !== 1'b1);
    until_axi_edge();
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
    while (axi_bvalid !== 1'b1)
      until_axi_edge();
    response = axi_bresp;
    $display("xcheck: edge %0d: write 0x%05h = 0x%08h, response %b", edge_count, address, data, response);
  endtask

  task automatic axi_read(input logic [19:0] address, output logic [1:0] response, output logic [31:0] data);
    until_axi_edge();
    axi_arvalid <= 1'b1;
    axi_araddr <= address;
    do until_axi_edge(); while (axi_arready !== 1'b1);
    until_axi_edge();
    axi_arvalid <= 1'b0;
    while (axi_rvalid !== 1'b1)
      until_axi_edge();
    response = axi_rresp;
    data = axi_rdata;
    $display("xcheck: edge %0d: read 0x%05h = 0x%08h, response %b", edge_count, address, data, response);
  endtask

  // offer keys until a number of them is accepted
  task automatic send_keys(int count);
    int accepted;
    accepted = 0;
    // A key is taken at the next edge when key_ready is high now.
    while (accepted < count) begin
      key_valid <= 1'b1;
      key_data <= {$urandom, $urandom, $urandom, $urandom};
      key_tag <= 16'(keys_accepted + accepted);
      if (key_ready === 1'b1)
        accepted++;
      @(negedge clk);
    end
    keys_accepted += count;
    key_valid <= 1'b0;
    $display("xcheck: edge %0d: %0d keys accepted", edge_count, keys_accepted);
  endtask

  // Stimulus
  // Power-up: every register is X, every input is known.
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
  end

  // hold rst_n for the specification's minimum
  initial begin
    until_edge(RESET_CYCLES);
    rst_n <= 1'b1;
    $display("xcheck: edge %0d: rst_n released after %0d cycles, edge B is %0d", edge_count, RESET_CYCLES, EDGE_B);
  end

  // hold axi_aresetn for 8 clean axi_clk edges
  initial begin
    until_edge(first_axi_edge + 2 * (AXI_RESET_CYCLES - 1));
    axi_aresetn <= 1'b1;
    $display("xcheck: edge %0d: axi_aresetn released after %0d axi_clk edges from edge %0d", edge_count,
             AXI_RESET_CYCLES, first_axi_edge);
  end

  // row write during the table clear, then reads
  initial begin
    logic [1:0] response;
    logic [31:0] data;
    until_edge(EDGE_B + 4);
    axi_read(ADDRESS_STATUS, response, data);
    axi_write(ADDRESS_STAGE3, RULE_WORD3, response);
    axi_write(ADDRESS_STAGE7, RULE_WORD7, response);
    axi_write(ADDRESS_COMMAND, RULE_COMMAND, response);
    axi_read(RULE_READ_ADDRESS, response, data);
    axi_read(ADDRESS_UNMAPPED, response, data);
    axi_read(ADDRESS_STATUS, response, data);
    axi_done = 1'b1;
  end

  // count results
  always @(negedge clk)
    if (result_valid === 1'b1) begin
      results_seen++;
      if (result_hit === 1'b1)
        hits_seen++;
      $display("xcheck: edge %0d: result tag %0d hit %b priority %0d action %0d", edge_count, result_tag,
               result_hit, result_priority, result_action);
    end

  // keys around the row commands
  initial begin
    until_edge(EDGE_B);
    while (key_ready !== 1'b1) begin
      if (edge_count >= KEY_READY_LATEST)
        fail_run($sformatf("key_ready not high after edge %0d (edge B + 264)", KEY_READY_LATEST));
      @(negedge clk);
    end
    key_ready_edge = edge_count;
    $display("xcheck: edge %0d: key_ready high, %0d edges after edge B", edge_count, edge_count - EDGE_B);
    send_keys(KEYS_PER_BURST);
    wait (axi_done);
    send_keys(KEYS_PER_BURST);
    until_edge(edge_count + 24);
    if (results_seen != keys_accepted)
      fail_run($sformatf("%0d results for %0d keys", results_seen, keys_accepted));
    finish_run();
  end

  // progress
  always @(negedge clk)
    if (edge_count % 64 == 0 && edge_count > 0)
      $display("xcheck: edge %0d: %0d faults so far", edge_count, failures);

endmodule
