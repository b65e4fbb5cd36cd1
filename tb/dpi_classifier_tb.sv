// ============================================================================
// dpi_classifier_tb.sv: self-checking testbench of dpi_classifier
// ============================================================================

`timescale 1ns/1ps

module dpi_classifier_tb;

  import classifier_model_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int RULE_BASE    = 'h0000;
  localparam int SESSION_BASE = 'h1000;
  localparam int STATUS       = 'h2000;
  localparam int PASS_COUNT   = 'h2004;
  localparam int DROP_COUNT   = 'h2008;
  localparam int MALF_COUNT   = 'h200C;
  localparam int IRQ_STATUS   = 'h2010;
  localparam int IRQ_ENABLE   = 'h2014;
  localparam int COUNT_CLEAR  = 'h2018;

  localparam int RULE_TABLE    = 0;
  localparam int SESSION_TABLE = 1;

  localparam real HCLK_PERIOD = 20.0;
  localparam real RESET_NS    = 100.0;

  localparam int BOUND_REGISTER        = 12;
  localparam int BOUND_REGISTER_STAGED = 32;
  localparam int BOUND_TABLE           = 20;
  localparam int BOUND_STAGED          = 40;
  localparam int WAITS_UNPAIRED        = 2;

  localparam int WALKS = 12;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk     = 1'b0;
  logic         hclk    = 1'b0;
  logic         rst_n   = 1'b0;
  logic         hresetn = 1'b0;

  logic [127:0] s_axis_tdata  = '0;
  logic [15:0]  s_axis_tkeep  = '0;
  logic [15:0]  s_axis_tuser  = '0;
  logic         s_axis_tlast  = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;

  logic [31:0]  verdict_data;
  logic         verdict_valid;
  logic         verdict_ready = 1'b0;

  logic         ahb_hsel   = 1'b0;
  logic [13:0]  ahb_haddr  = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize  = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         irq;

  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in   = '0;
  logic [7:0]   scan_out;

  // Single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  dpi_classifier dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .verdict_data  (verdict_data),
    .verdict_valid (verdict_valid),
    .verdict_ready (verdict_ready),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  string test_name   = "workload";
  int    seed        = 1;
  real   period_ns   = 13.33;
  int    error_count = 0;
  string first_error = "";
  bit    armed       = 1'b0;
  int    core_cycle  = 0;
  int    hclk_cycle  = 0;
  string case_name   = "";

  always @(posedge clk)
    core_cycle <= core_cycle + 1;

  always @(posedge hclk)
    hclk_cycle <= hclk_cycle + 1;

  function automatic void fail_as(string label, string message);
    if (label != "")
      message = {label, ": ", message};
    if (error_count == 0)
      first_error = message;
    error_count++;
    if (error_count <= 12)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void fail(string message);
    fail_as(case_name, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
    $finish;
  endtask

  always @(posedge clk)
    if (error_count >= 12)
      finish_run();

  // Deterministic generator, independent of the simulator's own
  bit [31:0] rng_state = 32'h2545F491;

  function automatic bit [31:0] random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit [63:0] random64();
    return {random32(), random32()};
  endfunction

  // ==========================================================================
  // Standard rule trees
  // ==========================================================================

  // Devices d and d + 32 share chain d mod 32. The level-j node of a chain
  // covers 1000j to 1000j + 499 and its child pair holds a left leaf for
  // 1000j - 400 to 1000j - 201 and the level j + 1 node. Level 6 still has a
  // child, so an address above it stops after six reads.
  function automatic int pair_of(int chain, int level);
    /* verilator no_inline_task */
    return 32 + 6 * chain + level - 1;
  endfunction

  function automatic bit [63:0] node_word(int low, int high, int child, bit [3:0] access, int vmax, bit [3:0] spare);
    /* verilator no_inline_task */
    return {spare, 16'(vmax), access, 8'(child), 16'(high), 16'(low)};
  endfunction

  function automatic bit [3:0] leaf_access(int chain);
    /* verilator no_inline_task */
    case (chain % 4)
      0:       return 4'b0011;
      1:       return 4'b1100;
      2:       return 4'b0101;
      default: return 4'b1111;
    endcase
  endfunction

  function automatic bit [63:0] standard_node(int node);
    /* verilator no_inline_task */
    int pair;
    int chain;
    int level;

    if (node < 64)
      return node_word(1000, 1499, pair_of(node % 32, 1), 4'hF, 1000 + node, 4'(node));
    pair = node / 2;
    if (pair <= pair_of(31, 6)) begin
      chain = (pair - 32) / 6;
      level = (pair - 32) % 6 + 1;
      if (node % 2 == 1)
        return node_word(1000 * (level + 1), 1000 * (level + 1) + 499,
                         (level < 6) ? pair_of(chain, level + 1) : 0, 4'hF,
                         1000 * (level + 1) + chain, 4'(level + 1));
      return node_word(1000 * level - 400, 1000 * level - 201, 0, leaf_access(chain),
                       (level == 1) ? 0 : 100 * level + chain, 4'(level + 1));
    end
    return node_word(60000 + node, 60000 + node, 0, 4'hF, 0, 4'hA);
  endfunction

  // Node matched at the given depth on the path of device
  function automatic int path_node(int device, int depth);
    /* verilator no_inline_task */
    int node;

    node = device;
    for (int level = 1; level < depth; level++)
      node = 2 * pair_of(device % 32, level) + 1;
    return node;
  endfunction

  // ==========================================================================
  // ADU builders
  // ==========================================================================

  class Adu;
    byte unsigned data[$];
    bit [15:0]    keep[$];
    bit [15:0]    user;
    int           intent;
    string        label;
  endclass

  class Accepted;
    byte unsigned data[$];
    bit           keep_ok;
    bit [15:0]    user;
    int           accept_cycle;
    int           intent;
    string        label;
  endclass

  Adu      tx_queue[$];
  Accepted pending[SESSIONS][$];
  int      pending_total = 0;

  bit [15:0] next_txn = 16'h0100;
  bit [15:0] last_txn[SESSIONS];
  bit [7:0]  last_unit[SESSIONS];
  bit [7:0]  last_fc[SESSIONS];

  function automatic bit [15:0] user_of(int session, int device, bit response);
    /* verilator no_inline_task */
    return {response, 6'(device), 9'(session)};
  endfunction

  function automatic byte_q_t mbap(bit [15:0] txn, bit [7:0] unit, bit [7:0] fc, byte_q_t pdu);
    /* verilator no_inline_task */
    byte_q_t bytes;
    int      length;

    length = pdu.size() + 2;
    bytes.push_back(txn[15:8]);
    bytes.push_back(txn[7:0]);
    bytes.push_back(8'h00);
    bytes.push_back(8'h00);
    bytes.push_back(8'(length >> 8));
    bytes.push_back(8'(length));
    bytes.push_back(unit);
    bytes.push_back(fc);
    foreach (pdu[i])
      bytes.push_back(pdu[i]);
    return bytes;
  endfunction

  function automatic void push_word(ref byte_q_t bytes, input int value);
    /* verilator no_inline_task */
    bytes.push_back(8'(value >> 8));
    bytes.push_back(8'(value));
  endfunction

  function automatic byte_q_t pdu_pair(int first, int second);
    /* verilator no_inline_task */
    byte_q_t pdu;

    push_word(pdu, first);
    push_word(pdu, second);
    return pdu;
  endfunction

  // FC 15 with coil bits from pattern (bit i of the pattern repeats every 32)
  function automatic byte_q_t pdu_coils(int address, int quantity, bit [31:0] pattern, int count_override = -1);
    /* verilator no_inline_task */
    byte_q_t pdu;
    int      count;
    byte     value;

    count = (quantity + 7) / 8;
    push_word(pdu, address);
    push_word(pdu, quantity);
    pdu.push_back(8'((count_override >= 0) ? count_override : count));
    for (int i = 0; i < count; i++) begin
      for (int b = 0; b < 8; b++)
        value[b] = pattern[(8 * i + b) % 32];
      pdu.push_back(value);
    end
    return pdu;
  endfunction

  // FC 15 with coils first to last set, which may lie past the quantity in
  // its last byte
  function automatic byte_q_t pdu_coil_span(int address, int quantity, int first, int last);
    /* verilator no_inline_task */
    byte_q_t pdu;
    int      count;
    byte     value;

    count = (quantity + 7) / 8;
    push_word(pdu, address);
    push_word(pdu, quantity);
    pdu.push_back(8'(count));
    for (int i = 0; i < count; i++) begin
      for (int b = 0; b < 8; b++)
        value[b] = (8 * i + b >= first) && (8 * i + b <= last);
      pdu.push_back(value);
    end
    return pdu;
  endfunction

  // Registers at or below largest, with largest in the middle
  function automatic byte_q_t pdu_registers(int address, int quantity, int largest, int count_override = -1);
    /* verilator no_inline_task */
    byte_q_t   pdu;
    bit [31:0] noise;

    noise = 32'(address * 7919 + quantity * 104729 + largest) | 32'h1;
    push_word(pdu, address);
    push_word(pdu, quantity);
    pdu.push_back(8'((count_override >= 0) ? count_override : 2 * quantity));
    for (int i = 0; i < quantity; i++) begin
      noise = noise ^ (noise << 13);
      noise = noise ^ (noise >> 17);
      noise = noise ^ (noise << 5);
      push_word(pdu, (i == quantity / 2) ? largest : int'(noise % (largest + 1)));
    end
    return pdu;
  endfunction

  function automatic Adu make_adu(byte_q_t bytes, bit [15:0] user, int intent);
    /* verilator no_inline_task */
    Adu adu;
    int remaining;

    adu = new;
    adu.data   = bytes;
    adu.user   = user;
    adu.intent = intent;
    remaining  = bytes.size();
    do begin
      adu.keep.push_back((remaining >= 16) ? 16'hFFFF : 16'((17'h1 << remaining) - 1));
      remaining -= 16;
    end while (remaining > 0);
    return adu;
  endfunction

  function automatic Adu enqueue(byte_q_t bytes, int session, int device, bit response, int intent = -1);
    Adu adu;

    adu = make_adu(bytes, user_of(session, device, response), intent);
    adu.label = case_name;
    tx_queue.push_back(adu);
    return adu;
  endfunction

  // A txn of -1 takes the next of the running sequence
  function automatic Adu request(int session, int device, int fc, byte_q_t pdu, int intent = -1,
                                 bit [7:0] unit = 8'h11, int txn = -1);
    bit [15:0] value;

    if (txn < 0) begin
      next_txn++;
      value = next_txn;
    end else begin
      value = 16'(txn);
    end
    last_txn[session]  = value;
    last_unit[session] = unit;
    last_fc[session]   = 8'(fc);
    return enqueue(mbap(value, unit, 8'(fc), pdu), session, device, 1'b0, intent);
  endfunction

  function automatic Adu response(int session, int device, bit [15:0] txn, bit [7:0] unit, bit [7:0] fc,
                                  int intent = -1, int data_bytes = 3);
    byte_q_t pdu;

    for (int i = 0; i < data_bytes; i++)
      pdu.push_back(8'(i + 1));
    return enqueue(mbap(txn, unit, fc, pdu), session, device, 1'b1, intent);
  endfunction

  // Depth-d request that passes on the standard trees
  function automatic Adu read_at_depth(int session, int device, int depth, int intent = -1);
    return request(session, device, 3, pdu_pair(1000 * depth + below(400), 1 + below(8)), intent);
  endfunction

  // ==========================================================================
  // Stream driver and ADU monitor
  // ==========================================================================

  int  gap_percent  = 0;
  bit  tx_hold      = 1'b0;
  bit  tx_active    = 1'b0;
  int  tx_beat      = 0;
  Adu  tx_current;
  int  accepted_count = 0;

  byte unsigned rx_data[$];
  bit           rx_active  = 1'b0;
  bit           rx_keep_ok = 1'b0;
  bit [15:0]    rx_user    = '0;

  function automatic bit contiguous(bit [15:0] keep);
    /* verilator no_inline_task */
    return keep != 0 && ((keep & (keep + 16'd1)) == 0);
  endfunction

  function automatic void present_beat();
    logic [127:0] data;

    for (int lane = 0; lane < 16; lane++) begin
      if (16 * tx_beat + lane < tx_current.data.size())
        data[8 * lane +: 8] = tx_current.data[16 * tx_beat + lane];
      else
        data[8 * lane +: 8] = 8'(random32());
    end
    s_axis_tdata  <= data;
    s_axis_tkeep  <= tx_current.keep[tx_beat];
    s_axis_tuser  <= (tx_beat == 0) ? tx_current.user : 16'(random32());
    s_axis_tlast  <= (tx_beat == tx_current.keep.size() - 1);
    s_axis_tvalid <= 1'b1;
  endfunction

  always @(posedge clk) begin
    Accepted item;

    if (!rst_n) begin
      if (armed && s_axis_tready)
        fail("s_axis_tready high while rst_n is low");
      s_axis_tvalid <= 1'b0;
      tx_active = 1'b0;
      rx_active = 1'b0;
    end else begin

      // Monitor: beats as seen on the wires
      if (s_axis_tvalid && s_axis_tready) begin
        if (!rx_active) begin
          rx_data.delete();
          rx_user    = s_axis_tuser;
          rx_keep_ok = 1'b1;
          rx_active  = 1'b1;
        end
        if (!s_axis_tlast && s_axis_tkeep != 16'hFFFF)
          rx_keep_ok = 1'b0;
        if (s_axis_tlast && !contiguous(s_axis_tkeep))
          rx_keep_ok = 1'b0;
        for (int lane = 0; lane < 16; lane++)
          if (s_axis_tkeep[lane])
            rx_data.push_back(s_axis_tdata[8 * lane +: 8]);
        if (s_axis_tlast) begin
          item = new;
          item.data         = rx_data;
          item.keep_ok      = rx_keep_ok;
          item.user         = rx_user;
          item.accept_cycle = core_cycle;
          item.intent       = tx_active ? tx_current.intent : -1;
          item.label        = tx_active ? tx_current.label : "";
          if (armed) begin
            pending[rx_user[8:0]].push_back(item);
            pending_total++;
          end
          accepted_count++;
          rx_active = 1'b0;
        end

        // Driver: advance past the accepted beat
        tx_beat++;
        if (tx_beat == tx_current.keep.size())
          tx_active = 1'b0;
      end

      // Driver: next beat, held while not accepted
      if (!(s_axis_tvalid && !s_axis_tready)) begin
        if (!tx_active && !tx_hold && tx_queue.size() > 0) begin
          tx_current = tx_queue.pop_front();
          tx_active  = 1'b1;
          tx_beat    = 0;
        end
        if (tx_active && below(100) >= gap_percent)
          present_beat();
        else
          s_axis_tvalid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Verdict monitor and scoreboard
  // ==========================================================================

  bit [63:0] model_session[SESSIONS];
  bit [63:0] session_history[SESSIONS][$];

  int ready_mode    = 1;
  int ready_percent = 100;
  bit hold_previous = 1'b0;
  bit [31:0] hold_data = '0;

  int pass_count = 0;
  int drop_count = 0;
  int malf_count = 0;
  bit [1:0] irq_expected = 2'b00;
  int record_count = 0;
  int last_latency = 0;
  bit [31:0] last_record = '0;
  int record_cycles[$];
  int accept_cycles[$];
  int order_log[$];
  int label_records[string];

  function automatic string hex_list(verdict_q_t list);
    /* verilator no_inline_task */
    string text;

    text = "";
    foreach (list[i])
      text = {text, $sformatf(" %08h", list[i])};
    return text;
  endfunction

  function automatic void check_record(bit [31:0] record);
    Accepted    item;
    adu_t       adu;
    verdict_q_t allowed;
    bit         found;
    int         session;

    session = int'(record[8:0]);
    if (pending[session].size() == 0) begin
      fail_as("", $sformatf("record %08h for session %0d has no accepted ADU", record, session));
      return;
    end
    item = pending[session].pop_front();
    pending_total--;

    adu     = parse_adu(item.data, item.keep_ok, item.user[15]);
    allowed = classify(adu, item.user, model_session[session], item.accept_cycle, core_cycle);
    found   = 1'b0;
    foreach (allowed[i])
      if (allowed[i] == record)
        found = 1'b1;
    if (!found) begin
      fail_as(item.label, $sformatf("session %0d record %08h (reason %0d depth %0d node %0d), model allows%s",
                                    session, record, record[19:17], record[22:20], record[31:23], hex_list(allowed)));
      record = allowed[0];
    end
    if (item.intent >= 0) begin
      found = 1'b0;
      foreach (allowed[i])
        if (int'(allowed[i][19:17]) == item.intent)
          found = 1'b1;
      if (!found)
        fail_as(item.label, $sformatf("case on session %0d meant reason %0d, model gives%s", session, item.intent,
                                      hex_list(allowed)));
    end
    if (item.label != "")
      label_records[item.label]++;

    model_session[session] = session_next(model_session[session], adu, record[16]);
    session_history[session].push_back(model_session[session]);
    if (session_history[session].size() > 1024)
      void'(session_history[session].pop_front());

    if (record[16])
      pass_count++;
    else
      drop_count++;
    if (record[19:17] == 3'd1)
      malf_count++;
    if (!record[16])
      irq_expected[0] = 1'b1;
    if (record[19:17] == 3'd1)
      irq_expected[1] = 1'b1;
    last_latency = core_cycle - item.accept_cycle;
    last_record  = record;
    record_count++;
    record_cycles.push_back(core_cycle);
    accept_cycles.push_back(item.accept_cycle);
    order_log.push_back(int'(record[15:0]));
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if (armed && verdict_valid)
        fail("verdict_valid high while rst_n is low");
      hold_previous = 1'b0;
    end else if (armed) begin
      if (hold_previous && (!verdict_valid || verdict_data != hold_data))
        fail($sformatf("record %08h changed or withdrawn before it was accepted", hold_data));
      if (verdict_valid && verdict_ready)
        check_record(verdict_data);
      hold_previous = verdict_valid && !verdict_ready;
      hold_data     = verdict_data;
    end
    case (ready_mode)
      0:       verdict_ready <= 1'b0;
      1:       verdict_ready <= 1'b1;
      default: verdict_ready <= (below(100) < ready_percent);
    endcase
  end

  // Bench view of the staged low word and the read capture
  bit [1:0]  irq_enabled    = 2'b00;
  bit        stage_valid    = 1'b0;
  int        stage_table    = 0;
  int        stage_entry    = 0;
  bit [31:0] stage_word     = '0;
  int        stage_hclk     = 0;
  int        stage_core     = 0;
  int        stage_busy_end = 0;
  bit        capture_valid  = 1'b0;
  int        capture_table  = 0;
  int        capture_entry  = 0;
  bit [63:0] capture_value  = '0;
  bit [63:0] rule_view[NODES];
  bit        session_quiet  = 1'b1;


  // ==========================================================================
  // Reset effects
  // ==========================================================================

  bit core_ready = 1'b0;

  function automatic void clear_core_model();
    foreach (pending[s])
      pending[s].delete();
    pending_total = 0;
    foreach (model_session[s]) begin
      model_session[s] = 64'h0;
      session_history[s].delete();
      session_history[s].push_back(64'h0);
    end
    pass_count   = 0;
    drop_count   = 0;
    malf_count   = 0;
    irq_expected = 2'b00;
    irq_enabled  = 2'b00;
  endfunction

  always @(negedge rst_n) begin
    if (armed) begin
      core_ready     = 1'b0;
      stage_valid    = 1'b0;
      stage_busy_end = 0;
      capture_valid  = 1'b0;
      clear_core_model();
      #1;
      if (s_axis_tready || verdict_valid)
        fail("s_axis_tready or verdict_valid still high 1 ns after rst_n fell");
    end
  end

  always @(negedge hresetn) begin
    if (armed) begin
      stage_valid    = 1'b0;
      stage_busy_end = 0;
      capture_valid  = 1'b0;
      #1;
      if (!ahb_hreadyout || ahb_hresp || irq)
        fail("AHB slave not idle or irq high 1 ns after hresetn fell");
    end
  end

  // ==========================================================================
  // AHB master
  // ==========================================================================

  int max_wait_register = 0;
  int max_wait_table    = 0;
  int max_wait_staged   = 0;
  int ahb_count         = 0;
  bit [7:0] wait_hresp  = '0;

  // Plain transfer: address phase, then data phase until hreadyout
  task automatic ahb_access(input bit write, input int address, input bit [31:0] wdata, input bit [2:0] size,
                            output bit [31:0] rdata, output bit resp, output int waits, output bit aborted);
    bit hresp_low_seen;
    bit hresp_at_last_wait;

    // Inputs change 1 ns after the edge, since a bench task cannot use a true
    // nonblocking update in Verilator
    #1;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = 14'(address);
    ahb_hwrite = write;
    ahb_hsize  = size;
    @(posedge hclk);
    #1;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr  = 14'(random32());
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : random32();
    waits   = 0;
    rdata   = '0;
    resp    = 1'b0;
    aborted = !hresetn;
    hresp_low_seen     = 1'b0;
    hresp_at_last_wait = 1'b0;
    wait_hresp         = '0;
    while (!aborted) begin
      @(posedge hclk);
      if (!hresetn) begin
        aborted = 1'b1;
      end else if (ahb_hreadyout) begin
        rdata = ahb_hrdata;
        resp  = ahb_hresp;
        break;
      end else begin
        if (waits < 8)
          wait_hresp[waits] = ahb_hresp;
        waits++;
        if (hresp_at_last_wait)
          hresp_low_seen = 1'b1;
        hresp_at_last_wait = ahb_hresp;
        if (!ahb_hresp)
          hresp_low_seen = 1'b1;
        if (waits > 400) begin
          fail($sformatf("AHB access to %04h never completes", address));
          finish_run();
        end
      end
    end
    ahb_count++;
    if (aborted)
      return;
    if (resp && !hresp_at_last_wait)
      fail($sformatf("ERROR response at %04h not two cycles with hresp high", address));
    if (!resp && (hresp_at_last_wait || (waits > 0 && !hresp_low_seen)))
      fail($sformatf("hresp high during a wait of an OKAY access at %04h", address));
  endtask

  // Read data hold. ahb_hrdata may change only into the last data cycle of
  // a read, so every other cycle, idle ones included, must repeat the value
  // of the cycle before. The reset value is taken as a new start.
  bit          hrdata_known = 1'b0;
  logic [31:0] hrdata_last  = '0;
  bit          data_phase   = 1'b0;
  bit          data_read    = 1'b0;
  int          data_address = 0;
  int          hrdata_cycles = 0;

  always @(posedge hclk) begin
    string cycle_kind;

    if (!hresetn || !armed) begin
      hrdata_known = 1'b0;
      data_phase   = 1'b0;
    end else begin
      if (hrdata_known && ahb_hrdata !== hrdata_last &&
          !(data_phase && data_read && ahb_hreadyout && !ahb_hresp)) begin
        if (!data_phase)
          cycle_kind = "an idle cycle";
        else if (!ahb_hreadyout)
          cycle_kind = "a wait state";
        else if (ahb_hresp)
          cycle_kind = "an ERROR response";
        else
          cycle_kind = $sformatf("the last cycle of a write to %04h", data_address);
        fail($sformatf("ahb_hrdata changed from %08h to %08h in %s", hrdata_last, ahb_hrdata, cycle_kind));
      end
      hrdata_known = 1'b1;
      hrdata_last  = ahb_hrdata;
      hrdata_cycles++;
      if (data_phase && ahb_hreadyout)
        data_phase = 1'b0;
      if (ahb_hsel && ahb_htrans[1] && ahb_hready) begin
        data_phase   = 1'b1;
        data_read    = !ahb_hwrite;
        data_address = int'(ahb_haddr);
      end
    end
  end

  function automatic bit [63:0] table_value(int table_id, int entry);
    return (table_id == RULE_TABLE) ? rule_view[entry] : model_session[entry];
  endfunction

  function automatic void table_store(int table_id, int entry, bit [63:0] value, int from, int to);
    if (table_id == RULE_TABLE) begin
      rule_view[entry] = value;
      rule_write(entry, value, from, to);
    end else begin
      model_session[entry] = value;
      session_history[entry].push_back(value);
    end
  endfunction

  // A session word left alone is written 16 hclk cycles after staging and is
  // used within 40 more, so its visibility spans that whole range. A rule
  // word is never written alone.
  function automatic void settle_stage();
    bit [63:0] value;

    if (stage_valid && stage_table == SESSION_TABLE && hclk_cycle - stage_hclk >= 16) begin
      value = table_value(stage_table, stage_entry);
      value[31:0] = stage_word;
      table_store(stage_table, stage_entry, value, stage_core,
                  stage_core + int'(60.0 * HCLK_PERIOD / period_ns) + 4);
      stage_valid = 1'b0;
    end
  endfunction

  function automatic void commit_stage(int from, int to);
    bit [63:0] value;

    if (stage_valid) begin
      value = table_value(stage_table, stage_entry);
      value[31:0] = stage_word;
      table_store(stage_table, stage_entry, value, from, to);
      stage_valid = 1'b0;
    end
  endfunction

  function automatic bit stage_unsettled();
    return hclk_cycle < stage_busy_end;
  endfunction

  // Checked transfer: response, wait bound and read data against the bench view
  int last_waits = 0;
  bit last_resp  = 1'b0;

  task automatic ahb_checked(input bit write, input int address, input bit [31:0] wdata,
                             output bit [31:0] rdata);
    int        table_id;
    int        entry;
    bit        high_half;
    bit        is_table;
    bit        expect_error;
    bit        unpaired;
    bit        stage_hit;
    bit        stage_young;
    bit        pair_write;
    int        bound;
    bit        exact_zero;
    bit [31:0] expected;
    bit        expected_known;
    int        low_count;
    bit [1:0]  low_irq;
    int        start_core;
    bit        resp;
    int        waits;
    bit        aborted;
    bit [63:0] value;
    string     kind;

    settle_stage();
    is_table  = address < 'h2000;
    table_id  = (address < 'h1000) ? RULE_TABLE : SESSION_TABLE;
    entry     = (address >> 3) & 511;
    high_half = address[2];
    expect_error = (address >= 'h201C) || (!core_ready && address != STATUS);
    stage_hit = stage_valid && stage_table == table_id && stage_entry == entry;
    unpaired  = is_table && write && high_half && table_id == RULE_TABLE && !stage_hit;
    expected_known = 1'b1;
    expected   = '0;
    exact_zero = 1'b0;
    bound      = BOUND_TABLE;
    kind       = "table";
    low_count  = 0;
    low_irq    = irq_expected;

    // A session word staged 14 or more cycles ago may already be on its way
    // to the macro. A rule word stays until its high word comes.
    stage_young = stage_hit && (stage_table == RULE_TABLE || hclk_cycle - stage_hclk < 14);

    // Bound and expected data
    if (!is_table) begin
      kind  = "register";
      bound = stage_unsettled() ? BOUND_REGISTER_STAGED : BOUND_REGISTER;
      case (address)
        STATUS: begin
          exact_zero = 1'b1;
          expected   = {31'b0, core_ready};
        end
        PASS_COUNT:  low_count = pass_count;
        DROP_COUNT:  low_count = drop_count;
        MALF_COUNT:  low_count = malf_count;
        IRQ_STATUS:  expected  = {30'b0, irq_expected};
        IRQ_ENABLE:  expected  = {30'b0, irq_enabled};
        default:     expected  = '0;
      endcase
    end else if (write && !high_half) begin
      kind = "staged write";
      if (!stage_unsettled() || stage_young)
        exact_zero = 1'b1;
      else
        bound = BOUND_STAGED;
    end else if (unpaired) begin
      kind = "unpaired high-word write";
    end else if (write) begin
      if (stage_unsettled() && !stage_young)
        bound = BOUND_STAGED;
    end else begin
      if (stage_hit && !high_half) begin
        kind  = "staged read";
        value = table_value(table_id, entry);
        value[31:0] = stage_word;
      end else begin
        value = table_value(table_id, entry);
      end
      if (high_half && capture_valid && capture_table == table_id && capture_entry == entry && !stage_unsettled()) begin
        kind       = "captured read";
        exact_zero = 1'b1;
        expected   = capture_value[63:32];
      end else begin
        if (stage_unsettled())
          bound = BOUND_STAGED;
        expected = high_half ? value[63:32] : value[31:0];
      end
      if (table_id == SESSION_TABLE && !session_quiet)
        expected_known = 1'b0;
    end

    // A walk can read the pair before the acknowledge crosses back, so the
    // new node is a candidate from the start of the transfer
    start_core = core_cycle;
    pair_write = is_table && write && high_half && table_id == RULE_TABLE && stage_hit && !expect_error;
    if (pair_write) begin
      value = rule_view[entry];
      value[63:32] = wdata;
      value[31:0]  = stage_word;
      rule_write(entry, value, start_core - 1, start_core + 1_000_000);
    end

    // Transfer
    ahb_access(write, address, wdata, 3'd2, rdata, resp, waits, aborted);
    last_waits = waits;
    last_resp  = resp;
    if (aborted) begin
      fail($sformatf("AHB access to %04h cut by hresetn", address));
      return;
    end

    // Response and wait
    if (expect_error) begin
      if (!resp || waits != 1)
        fail($sformatf("access to %04h (core ready %0d) gave resp %0d after %0d waits, expected ERROR",
                       address, core_ready, resp, waits));
      return;
    end

    // One OKAY wait state, then the two ERROR cycles. Nothing is written and
    // the stage stays, but the read capture goes as for any table write.
    if (unpaired) begin
      if (!resp || waits != WAITS_UNPAIRED || wait_hresp[1:0] != 2'b10)
        fail($sformatf("%s to %04h gave resp %0d after %0d waits (hresp %0d then %0d), expected ERROR after exactly %0d",
                       kind, address, resp, waits, wait_hresp[0], wait_hresp[1], WAITS_UNPAIRED));
      capture_valid = 1'b0;
      return;
    end

    if (resp) begin
      fail($sformatf("access to %04h gave ERROR", address));
      return;
    end
    if (exact_zero && waits != 0)
      fail($sformatf("%s access to %04h waited %0d hclk cycles, expected none", kind, address, waits));
    if (waits > bound)
      fail($sformatf("%s access to %04h waited %0d hclk cycles, bound %0d", kind, address, waits, bound));
    if (!is_table && address != STATUS && waits > max_wait_register)
      max_wait_register = waits;
    if (is_table && bound == BOUND_TABLE && waits > max_wait_table)
      max_wait_table = waits;
    if (is_table && bound == BOUND_STAGED && waits > max_wait_staged)
      max_wait_staged = waits;

    // Read data
    if (!write && expected_known) begin
      if (address == PASS_COUNT || address == DROP_COUNT || address == MALF_COUNT) begin
        case (address)
          PASS_COUNT: expected = pass_count;
          DROP_COUNT: expected = drop_count;
          default:    expected = malf_count;
        endcase
        if (rdata < low_count || rdata > expected)
          fail($sformatf("counter %04h reads %0d, expected %0d to %0d", address, rdata, low_count, expected));
      end else if (address == IRQ_STATUS) begin
        if ((rdata[1:0] & low_irq) != low_irq || (rdata[1:0] & ~irq_expected) != 0)
          fail($sformatf("IRQ_STATUS reads %08h, expected bits 1:0 from %0d to %0d", rdata, low_irq, irq_expected));
      end else if (address == IRQ_ENABLE) begin
        if (rdata[1:0] != expected[1:0])
          fail($sformatf("register %04h reads %08h, expected bits 1:0 = %0d", address, rdata, expected[1:0]));
      end else if (rdata != expected) begin
        fail($sformatf("read of %04h gave %08h, expected %08h", address, rdata, expected));
      end
    end

    // Bench view after the access
    if (is_table) begin
      if (write && !high_half) begin
        // A session word of another entry is written alone first. A rule
        // word of another entry is dropped, and its node keeps its 64 bits.
        if (stage_valid && !stage_hit && stage_table == SESSION_TABLE)
          commit_stage(start_core, core_cycle + 2);
        if (table_id == SESSION_TABLE)
          stage_busy_end = hclk_cycle + 70;
        else if (waits > 0)
          stage_busy_end = 0;
        stage_valid    = 1'b1;
        stage_table    = table_id;
        stage_entry    = entry;
        stage_word     = wdata;
        stage_hclk     = hclk_cycle;
        stage_core     = core_cycle;
        capture_valid  = 1'b0;
      end else if (write) begin
        value = table_value(table_id, entry);
        value[63:32] = wdata;
        if (stage_hit) begin
          value[31:0]    = stage_word;
          stage_valid    = 1'b0;
          stage_busy_end = 0;
        end
        if (pair_write) begin
          rule_view[entry] = value;
          rule_settle(entry, core_cycle + 2);
        end else begin
          table_store(table_id, entry, value, start_core - 1, core_cycle + 2);
        end
        capture_valid = 1'b0;
      end else begin
        // A read that crossed went behind any timed write, and writes a staged
        // session word first unless it reads that word
        if (waits > 0 && !(stage_hit && !high_half)) begin
          if (stage_valid && stage_table == SESSION_TABLE)
            commit_stage(start_core, core_cycle + 2);
          stage_busy_end = 0;
        end
        if (!high_half) begin
          capture_valid = 1'b1;
          capture_table = table_id;
          capture_entry = entry;
          capture_value = table_value(table_id, entry);
          capture_value[31:0] = rdata;
        end else begin
          capture_valid = 1'b0;
        end
      end
    end else if (write) begin
      case (address)
        IRQ_STATUS:  irq_expected = irq_expected & ~wdata[1:0];
        IRQ_ENABLE:  irq_enabled  = wdata[1:0];
        COUNT_CLEAR: if (wdata[0]) begin
          pass_count = 0;
          drop_count = 0;
          malf_count = 0;
        end
        default: ;
      endcase
    end
  endtask

  // Checked transfers run one at a time in one process. Verilator inlines
  // every task at each call, so a single call site keeps the model small.
  bit        server_write   = 1'b0;
  int        server_address = 0;
  bit [31:0] server_wdata   = '0;
  bit [31:0] server_rdata   = '0;
  int        server_ticket  = 0;
  int        server_done    = 0;

  initial begin : ahb_server
    forever begin
      wait (server_ticket != server_done);
      ahb_checked(server_write, server_address, server_wdata, server_rdata);
      server_done++;
    end
  end

  // A wait on a local becomes a trigger of its own at every inlined call,
  // and each trigger is evaluated in every time step, so the loops wait on
  // server_done alone.
  task automatic ahb_request(bit write, int address, bit [31:0] wdata, output bit [31:0] rdata);
    int ticket;

    while (server_done != server_ticket)
      @(server_done);
    server_write   = write;
    server_address = address;
    server_wdata   = wdata;
    server_ticket++;
    ticket = server_ticket;
    while (server_done != ticket)
      @(server_done);
    rdata = server_rdata;
  endtask

  task automatic ahb_write(int address, bit [31:0] data);
    bit [31:0] unused;

    ahb_request(1'b1, address, data, unused);
  endtask

  task automatic ahb_read(int address, output bit [31:0] data);
    ahb_request(1'b0, address, '0, data);
  endtask

  task automatic ahb_read_check(int address);
    bit [31:0] data;

    ahb_request(1'b0, address, '0, data);
  endtask

  task automatic ahb_expect_error(bit write, int address, bit [2:0] size);
    bit [31:0] rdata;
    bit        resp;
    int        waits;
    bit        aborted;

    ahb_access(write, address, random32(), size, rdata, resp, waits, aborted);
    if (!resp || waits != 1)
      fail($sformatf("access to %04h size %0d gave resp %0d after %0d waits, expected ERROR", address, size, resp, waits));
  endtask

  task automatic ahb_idle(int cycles);
    repeat (cycles) @(posedge hclk);
    settle_stage();
  endtask

  task automatic load_node(int node, bit [63:0] value);
    ahb_write(RULE_BASE + 8 * node, value[31:0]);
    ahb_write(RULE_BASE + 8 * node + 4, value[63:32]);
  endtask

  task automatic load_standard_trees();
    for (int node = 0; node < NODES; node++)
      load_node(node, standard_node(node));
  endtask

  task automatic check_node(int node);
    ahb_read_check(RULE_BASE + 8 * node);
    ahb_read_check(RULE_BASE + 8 * node + 4);
  endtask

  task automatic check_session(int session);
    ahb_read_check(SESSION_BASE + 8 * session);
    ahb_read_check(SESSION_BASE + 8 * session + 4);
  endtask

  // Whole entry read during traffic, checked once its session has drained
  int        traffic_read_session[$];
  bit [63:0] traffic_read_value[$];

  task automatic read_session_in_traffic(int session);
    bit [31:0] low;
    bit [31:0] high;

    session_quiet = 1'b0;
    ahb_read(SESSION_BASE + 8 * session, low);
    ahb_read(SESSION_BASE + 8 * session + 4, high);
    session_quiet = 1'b1;
    traffic_read_session.push_back(session);
    traffic_read_value.push_back({high, low});
  endtask

  function automatic void check_traffic_reads();
    bit found;

    foreach (traffic_read_session[i]) begin
      found = 1'b0;
      foreach (session_history[traffic_read_session[i]][j])
        if (session_history[traffic_read_session[i]][j] == traffic_read_value[i])
          found = 1'b1;
      if (!found)
        fail($sformatf("session %0d read %016h during traffic, not a whole entry of its history",
                       traffic_read_session[i], traffic_read_value[i]));
    end
    traffic_read_session.delete();
    traffic_read_value.delete();
  endfunction

  task automatic wait_irq(bit level);
    repeat (5) @(posedge hclk);
    if (level != |(irq_expected & irq_enabled))
      fail($sformatf("bench expects irq %0b against its own IRQ model", level));
    if (irq !== level)
      fail($sformatf("irq is %0b 4 hclk cycles after IRQ_STATUS %0b and IRQ_ENABLE %0b", irq, irq_expected, irq_enabled));
  endtask

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  task automatic wait_core_ready(int limit = 2000);
    bit [31:0] status;
    bit [31:0] rdata;
    bit        resp;
    int        waits;
    bit        aborted;

    for (int i = 0; i < limit; i++) begin
      ahb_access(1'b0, STATUS, '0, 3'd2, rdata, resp, waits, aborted);
      if (!aborted && !resp && rdata[0]) begin
        core_ready = 1'b1;
        return;
      end
      if (!aborted && (resp || waits != 0))
        fail($sformatf("STATUS read gave resp %0d after %0d waits", resp, waits));
    end
    fail("STATUS bit 0 never rose");
    finish_run();
  endtask

  task automatic wait_drained(int limit = 4000);
    int cycles;

    cycles = 0;
    while ((tx_queue.size() > 0 || tx_active || pending_total > 0) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (pending_total > 0 || tx_queue.size() > 0 || tx_active)
      fail($sformatf("%0d records missing, %0d ADUs not sent, after %0d cycles", pending_total, tx_queue.size(), cycles));
    repeat (4) @(posedge clk);
  endtask

  task automatic wait_latency(output int latency);
    wait_drained();
    latency = last_latency;
  endtask

  task automatic core_reset_pulse();
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
  endtask

  task automatic check_counters();
    ahb_read_check(PASS_COUNT);
    ahb_read_check(DROP_COUNT);
    ahb_read_check(MALF_COUNT);
    ahb_read_check(IRQ_STATUS);
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  int hot_sessions[4] = '{5, 77, 300, 511};

  function automatic Adu random_adu(int hot_percent = 50);
    int      session;
    int      device;
    int      depth;
    int      kind;
    int      address;
    int      node;
    bit [63:0] value;
    byte_q_t bytes;
    Adu      adu;

    session = (below(100) < hot_percent) ? hot_sessions[below(4)] : below(SESSIONS);
    device  = below(64);
    depth   = 1 + below(6);
    node    = path_node(device, depth);
    value   = rule_latest(node);
    address = 1000 * depth + below(400);
    kind    = below(100);
    if (kind < 25)
      return request(session, device, 1 + below(4), pdu_pair(address, 1 + below(20)));
    if (kind < 35)
      return request(session, device, 6, pdu_pair(address, int'(value[59:44]) - 2 + below(4)));
    if (kind < 40)
      return request(session, device, 5, pdu_pair(1000 * (depth - 1) - 300 + below(50), below(2) ? 'hFF00 : 0));
    if (kind < 45)
      return request(session, device, 3, pdu_pair(1000 * depth - 450 + below(400), 1 + below(5)));
    if (kind < 50)
      return request(session, device, 16, pdu_registers(address, 1 + below(40), int'(value[59:44]) - 1 + below(2)));
    if (kind < 53)
      return request(session, device, 15, pdu_coils(address, 1 + below(300), random32()));
    if (kind < 70) begin
      if (below(100) < 70)
        return response(session, device, last_txn[session], last_unit[session],
                        last_fc[session] | (below(4) == 0 ? 8'h80 : 8'h00));
      return response(session, device, 16'(random32()), 8'h11, 8'd3);
    end
    if (kind < 75)
      return request(session, device, 3, pdu_pair(address, 1), -1, 8'(random32()));
    if (kind < 80)
      return request(session, device, 23, pdu_registers(address, 2, 5));
    if (kind < 88) begin
      bytes = mbap(16'(random32()), 8'h11, 8'd3, pdu_pair(address, 2));
      case (below(4))
        0:       bytes[2] = 8'h01;
        1:       bytes[5] = bytes[5] + 8'd1;
        2:       bytes.push_back(8'h00);
        default: bytes[11] = 8'd0;
      endcase
      return enqueue(bytes, session, device, below(2));
    end
    adu = request(session, device, 3, pdu_pair(address, 2));
    adu.keep[0] = 16'h0FFE;
    return adu;
  endfunction

  task automatic enqueue_random(int count, int hot_percent);
    for (int i = 0; i < count; i++)
      void'(random_adu(hot_percent));
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    int  count;
    int  first;
    int  last;
    real rate;

    count = 1200;
    ready_mode = 1;
    for (int i = 0; i < count; i++)
      void'(read_at_depth(below(SESSIONS), below(64), 6));
    record_cycles.delete();
    wait_drained(count * 12);
    if (record_cycles.size() != count) begin
      fail($sformatf("workload gave %0d records for %0d ADUs", record_cycles.size(), count));
      return;
    end
    first = 100;
    last  = count - 101;
    rate  = real'(record_cycles[last] - record_cycles[first]) / real'(last - first);
    $display("workload: %0d records, window %0d to %0d", count, first, last);
    $display("FIGURE cycles_per_verdict %0.3f", rate);
    if (rate > 6.0)
      fail($sformatf("rate %0.3f cycles per verdict, above 6.0", rate));
  endtask

  // ==========================================================================
  // Test: latency
  // ==========================================================================

  task automatic test_latency();
    int devices[4] = '{0, 13, 38, 63};
    int latency[7];
    int worst[7];
    int step;
    int measured;

    ready_mode = 1;
    worst = '{default: 0};
    foreach (devices[i]) begin
      for (int depth = 1; depth <= 6; depth++) begin
        void'(read_at_depth(20 + i, devices[i], depth, 0));
        wait_latency(latency[depth]);
        if (last_record[22:20] != 3'(depth))
          fail($sformatf("latency case of depth %0d gave record %08h", depth, last_record));
        if (latency[depth] > worst[depth])
          worst[depth] = latency[depth];
        repeat (8) @(posedge clk);
      end
      $display("latency device %0d: L(1..6) = %0d %0d %0d %0d %0d %0d", devices[i],
               latency[1], latency[2], latency[3], latency[4], latency[5], latency[6]);
      for (int depth = 1; depth < 6; depth++)
        if (latency[depth + 1] - latency[depth] != 2)
          fail($sformatf("device %0d: L(%0d) - L(%0d) = %0d, expected 2", devices[i], depth + 1, depth,
                         latency[depth + 1] - latency[depth]));
    end
    if (worst[6] > 19)
      fail($sformatf("L(6) = %0d cycles, above 19", worst[6]));
    step = worst[6] - worst[5];
    for (int depth = 1; depth < 6; depth++)
      if (worst[depth + 1] - worst[depth] != 2)
        step = worst[depth + 1] - worst[depth];
    $display("FIGURE verdict_latency_cycles %0d", worst[6]);
    $display("FIGURE tree_step_cycles %0d", step);

    // Response, malformed and unsupported
    void'(read_at_depth(30, 1, 1, 0));
    wait_latency(measured);
    void'(response(30, 1, last_txn[30], last_unit[30], last_fc[30], 0));
    wait_latency(measured);
    $display("latency of a matched response: %0d cycles", measured);
    void'(response(30, 1, last_txn[30], last_unit[30], last_fc[30], 6));
    wait_latency(measured);
    $display("latency of an unmatched response: %0d cycles", measured);
    void'(request(31, 1, 3, pdu_pair(1010, 0), 1));
    wait_latency(measured);
    $display("latency of a malformed ADU: %0d cycles", measured);
    void'(request(31, 1, 7, pdu_pair(1010, 1), 2));
    wait_latency(measured);
    $display("latency of an unsupported ADU: %0d cycles", measured);
    void'(request(32, 2, 16, pdu_registers(6000, 120, 50), 0));
    wait_latency(measured);
    $display("latency of a 253-byte FC 16 request of depth 6 (from its last beat): %0d cycles", measured);
  endtask

  // ==========================================================================
  // Test: registers
  // ==========================================================================

  // Every entry written and read back, one word order each way
  task automatic table_sweep(int base, int table_id, bit descending);
    bit [63:0] values[NODES];
    bit [31:0] data;
    int        entry;

    foreach (values[i])
      values[i] = random64();
    for (int i = 0; i < NODES; i++) begin
      entry = descending ? NODES - 1 - i : i;
      if (descending) begin
        ahb_write(base + 8 * entry + 4, values[entry][63:32]);
        ahb_write(base + 8 * entry, values[entry][31:0]);
      end else begin
        ahb_write(base + 8 * entry, values[entry][31:0]);
        ahb_write(base + 8 * entry + 4, values[entry][63:32]);
      end
    end
    ahb_idle(80);
    for (int i = 0; i < NODES; i++) begin
      entry = descending ? i : NODES - 1 - i;
      if (descending) begin
        ahb_read(base + 8 * entry, data);
        ahb_read(base + 8 * entry + 4, data);
      end else begin
        ahb_read(base + 8 * entry + 4, data);
        ahb_read(base + 8 * entry, data);
      end
    end
    foreach (values[i])
      if (table_value(table_id, i) != values[i])
        fail($sformatf("bench view of table %0d entry %0d lost a write", table_id, i));
  endtask

  // Words of entries 2 and 3 sit at offsets 4, 5 and 6 in bits 4:2. The
  // merged pair carries offset 5 to the core. A lone session low word is
  // flushed with the offset of the transfer before it, so reads at 0x10 and
  // 0x18 go first.
  task automatic register_offset_words(int base);
    bit [31:0] data;

    ahb_write(base + 'h10, random32() | 32'h3);
    ahb_write(base + 'h14, random32() | 32'h3);
    ahb_read(base + 'h10, data);
    ahb_write(base + 'h18, random32() | 32'h3);
    ahb_idle(24);
    ahb_read(base + 'h18, data);
    ahb_write(base + 'h10, random32() | 32'h3);
    ahb_idle(24);
    ahb_write(base + 'h14, random32() | 32'h3);
    for (int offset = 'h10; offset < 'h20; offset += 4)
      ahb_read_check(base + offset);
  endtask

  task automatic test_registers();
    bit [31:0] data;
    bit [63:0] value;
    int        session;
    int        restore_list[7] = '{7, 20, 33, 40, 41, 42, 43};

    ready_mode = 1;

    // Whole tables, both word orders
    table_sweep(RULE_BASE, RULE_TABLE, 1'b0);
    table_sweep(SESSION_BASE, SESSION_TABLE, 1'b1);
    load_standard_trees();

    // Lone high-word write after a whole entry
    repeat (4) begin
      load_node(7, random64());
      ahb_write(RULE_BASE + 8 * 20 + 4, random32());
      check_node(7);
      check_node(20);
      ahb_write(SESSION_BASE + 8 * 7, random32());
      ahb_write(SESSION_BASE + 8 * 7 + 4, random32());
      ahb_write(SESSION_BASE + 8 * 20 + 4, random32());
      check_session(7);
      check_session(20);
    end

    // Write then read of one low word, then its high word from the capture
    ahb_write(RULE_BASE + 8 * 33, random32());
    check_node(33);
    ahb_write(SESSION_BASE + 8 * 33, random32());
    check_session(33);

    // Staged word read after another table access
    ahb_write(RULE_BASE + 8 * 40, random32());
    check_node(41);
    check_node(40);
    ahb_write(RULE_BASE + 8 * 42, random32());
    ahb_write(RULE_BASE + 8 * 43, random32());
    check_node(42);
    check_node(43);
    foreach (restore_list[i])
      load_node(restore_list[i], standard_node(restore_list[i]));
    ahb_idle(80);

    // Capture holds across a tracker write-back
    session = 9;
    ahb_read(SESSION_BASE + 8 * session, data);
    void'(read_at_depth(session, 9, 1, 0));
    wait_drained();
    ahb_read(SESSION_BASE + 8 * session + 4, data);
    check_session(session);

    // Session reads during traffic
    for (int i = 0; i < 300; i++)
      void'(read_at_depth(hot_sessions[i % 4], below(64), 1 + below(6)));
    for (int i = 0; i < 60; i++)
      read_session_in_traffic(hot_sessions[i % 4]);
    wait_drained();
    check_traffic_reads();
    foreach (hot_sessions[i])
      check_session(hot_sessions[i]);

    // Staged low word left alone is never used by walks
    case_name = "staged word with no high word";
    value = standard_node(9);
    value[31:16] = 16'd1099;
    ahb_write(RULE_BASE + 8 * 9, value[31:0]);
    ahb_idle(70);
    void'(request(60, 9, 3, pdu_pair(1200, 1), 0));
    void'(request(60, 9, 3, pdu_pair(1050, 1), 0));
    wait_drained();
    case_name = "";
    load_node(9, standard_node(9));
    ahb_idle(4);
    void'(request(60, 9, 3, pdu_pair(1200, 1), 0));
    wait_drained();

    // ERROR responses
    ahb_idle(80);
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        ahb_expect_error(1'b0, RULE_BASE + 8 * 5, 3'(size));
        ahb_expect_error(1'b1, RULE_BASE + 8 * 5, 3'(size));
        ahb_expect_error(1'b0, PASS_COUNT, 3'(size));
      end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_expect_error(1'b1, RULE_BASE + 8 * 5 + offset, 3'd2);
      ahb_expect_error(1'b0, SESSION_BASE + 8 * 5 + 4 + offset, 3'd2);
      ahb_expect_error(1'b0, STATUS + offset, 3'd2);
      ahb_expect_error(1'b1, IRQ_ENABLE + offset, 3'd2);
    end
    ahb_expect_error(1'b0, 'h201C, 3'd2);
    ahb_expect_error(1'b1, 'h2020, 3'd2);
    ahb_expect_error(1'b0, 'h2FFC, 3'd2);
    ahb_expect_error(1'b1, 'h3000, 3'd2);
    ahb_expect_error(1'b0, 'h3FFC, 3'd2);
    check_node(5);
    check_session(5);
    ahb_read_check(IRQ_ENABLE);

    // ERROR straight after a crossed read, then reads of another entry
    check_node(5);
    ahb_expect_error(1'b0, PASS_COUNT, 3'd0);
    check_session(5);
    ahb_read_check(IRQ_ENABLE);
    ahb_expect_error(1'b1, IRQ_ENABLE, 3'd1);
    check_node(6);

    // Registers
    ahb_read_check(STATUS);
    ahb_write(COUNT_CLEAR, 32'h1);
    check_counters();
    enqueue_random(40, 0);
    wait_drained();
    check_counters();
    ahb_write(PASS_COUNT, 32'hFFFF_FFFF);
    ahb_write(DROP_COUNT, 32'h1234_5678);
    ahb_write(MALF_COUNT, 32'h0);
    ahb_write(STATUS, 32'h0);
    ahb_read_check(COUNT_CLEAR);
    check_counters();
    ahb_read_check(STATUS);
    ahb_write(COUNT_CLEAR, 32'h0);
    check_counters();
    ahb_write(COUNT_CLEAR, 32'h1);
    check_counters();

    // Interrupt
    ahb_write(IRQ_STATUS, 32'h3);
    ahb_write(IRQ_ENABLE, 32'h3);
    ahb_read_check(IRQ_STATUS);
    ahb_read_check(IRQ_ENABLE);
    wait_irq(1'b0);
    void'(read_at_depth(61, 4, 2, 0));
    wait_drained();
    ahb_read_check(IRQ_STATUS);
    wait_irq(1'b0);
    void'(request(61, 4, 3, pdu_pair(1000 * 3 - 450, 1), 3));
    wait_drained();
    ahb_read_check(IRQ_STATUS);
    wait_irq(1'b1);
    ahb_write(IRQ_ENABLE, 32'h2);
    ahb_read_check(IRQ_ENABLE);
    wait_irq(1'b0);
    void'(request(61, 4, 3, pdu_pair(1010, 0), 1));
    wait_drained();
    ahb_read_check(IRQ_STATUS);
    wait_irq(1'b1);
    ahb_write(IRQ_STATUS, 32'h2);
    ahb_read_check(IRQ_STATUS);
    wait_irq(1'b0);
    ahb_write(IRQ_ENABLE, 32'h1);
    wait_irq(1'b1);
    ahb_write(IRQ_STATUS, 32'h1);
    ahb_read_check(IRQ_STATUS);
    wait_irq(1'b0);
    ahb_write(IRQ_ENABLE, 32'h0);
    ahb_read_check(IRQ_ENABLE);
    check_counters();

    // Table words at register offsets leave the registers alone
    void'(request(62, 4, 3, pdu_pair(1000 * 3 - 450, 1), 3));
    void'(request(62, 4, 3, pdu_pair(1010, 0), 1));
    void'(read_at_depth(62, 4, 2, 0));
    wait_drained();
    check_counters();
    register_offset_words(RULE_BASE);
    register_offset_words(SESSION_BASE);
    ahb_read_check(IRQ_ENABLE);
    check_counters();
    wait_irq(1'b0);
    load_node(2, standard_node(2));
    load_node(3, standard_node(3));

    // Waits under full traffic
    for (int i = 0; i < 400; i++)
      void'(read_at_depth(below(SESSIONS), below(64), 6));
    repeat (20) @(posedge clk);
    for (int i = 0; i < 40; i++) begin
      if (!tx_active)
        break;
      check_node(64 + below(384));
      ahb_read_check(PASS_COUNT);
      ahb_read_check(DROP_COUNT);
    end
    wait_drained();
    check_counters();
  endtask

  // ==========================================================================
  // Test: order
  // ==========================================================================

  task automatic wait_cycles_from(int start, int cycles);
    while (core_cycle < start + cycles)
      @(posedge clk);
  endtask

  task automatic expect_entry(int session, bit outstanding, int requests, int drops, string label);
    bit [31:0] low;
    bit [31:0] high;

    ahb_read(SESSION_BASE + 8 * session, low);
    ahb_read(SESSION_BASE + 8 * session + 4, high);
    if (low[31] != outstanding || int'(high[15:0]) != requests || int'(high[31:16]) != drops)
      fail($sformatf("%s: session %0d entry %08h_%08h, expected outstanding %0d, requests %0d, drops %0d",
                     label, session, high, low, outstanding, requests, drops));
  endtask

  // Position in order_log of the record with the given session and device
  function automatic int logged_at(int session, int device);
    foreach (order_log[i])
      if (order_log[i][8:0] == session && order_log[i][14:9] == device)
        return i;
    return -1;
  endfunction

  // A1 at cycle 1, A2 at 6, B1 at 7, B2 at 11, verdict_ready from 16. Each
  // ADU has its own device, so a swap within a session shows in the record.
  // The held ADUs of other sessions move the context that each one takes.
  task automatic held_pair_order(int others, bit requests_b);
    int session_a;
    int session_b;
    int start;
    int position[4];

    session_a = 150;
    session_b = 151;
    ready_mode = 0;
    for (int i = 0; i < others; i++)
      void'(read_at_depth(160 + i, 16 + i, 6, 0));
    while (tx_queue.size() > 0 || tx_active)
      @(posedge clk);
    repeat (20) @(posedge clk);
    order_log.delete();

    start = core_cycle;
    void'(response(session_a, 1, 16'h0, 8'h11, 8'd3, 6, 4));
    wait_cycles_from(start, 5);
    void'(response(session_a, 2, 16'h0, 8'h11, 8'd3, 6, 4));
    wait_cycles_from(start, 6);
    if (requests_b)
      void'(read_at_depth(session_b, 3, 6, 0));
    else
      void'(response(session_b, 3, 16'h0, 8'h11, 8'd3, 6, 4));
    wait_cycles_from(start, 10);
    if (requests_b)
      void'(read_at_depth(session_b, 4, 1, 0));
    else
      void'(response(session_b, 4, 16'h0, 8'h11, 8'd3, 6, 4));
    wait_cycles_from(start, 15);
    ready_mode = 1;
    wait_drained();

    for (int i = 0; i < 4; i++)
      position[i] = logged_at((i < 2) ? session_a : session_b, 1 + i);
    if (position[0] < 0 || position[1] < position[0] || position[2] < 0 || position[3] < position[2])
      fail($sformatf("held records with %0d others (B %s) left as A %0d %0d, B %0d %0d",
                     others, requests_b ? "requests" : "responses",
                     position[0], position[1], position[2], position[3]));
  endtask

  // Two unmatched responses whose acceptances are spacing cycles apart
  task automatic response_pair(int session, int spacing);
    int start;

    start = core_cycle;
    void'(response(session, 6, 16'h0, 8'h11, 8'd3, 6, 4));
    if (spacing > 1)
      wait_cycles_from(start, spacing);
    void'(response(session, 7, 16'h0, 8'h11, 8'd3, 6, 4));
    wait_drained();
  endtask

  int pair_spacing[6] = '{1, 4, 2, 3, 5, 6};

  // More ADUs than contexts are sent while verdict_ready is low. A context
  // holds its ADU until the record is accepted, so every context takes one
  // of the requests and later one of the responses, whichever the window
  // picks. Each response matches only if its request's context wrote back
  // the txn and unit it was given, and the table read then shows what the
  // response's context wrote back. No supported request sets bit 5 or 6 of
  // fc, so another fc reaches the entries over AHB between the two rounds.
  task automatic held_context_fill(bit [15:0] txn, bit [7:0] unit, bit [6:0] fc = 7'h03);
    int count;
    int depth;
    int session;

    count = WALKS + 4;
    ready_mode = 0;
    for (int i = 0; i < count; i++) begin
      depth = 1 + below(6);
      void'(request(200 + i, i, 3, pdu_pair(1000 * depth + below(400), 1 + below(8)), 0, unit, txn));
    end
    while (tx_queue.size() > 0 || tx_active)
      @(posedge clk);
    repeat (150) @(posedge clk);
    ready_mode = 1;
    wait_drained();

    // Stored function code
    if (fc != 7'h03)
      for (int i = 0; i < count; i++) begin
        session = 200 + i;
        ahb_write(SESSION_BASE + 8 * session, {1'b1, fc, unit, txn});
        ahb_write(SESSION_BASE + 8 * session + 4, model_session[session][63:32]);
      end

    ready_mode = 0;
    for (int i = 0; i < count; i++)
      void'(response(200 + i, i, txn, unit, (i % 2 == 0) ? {1'b0, fc} : {1'b1, fc}, 0));
    while (tx_queue.size() > 0 || tx_active)
      @(posedge clk);
    repeat (60) @(posedge clk);
    ready_mode = 1;
    wait_drained();
    for (int i = 0; i < count; i++)
      check_session(200 + i);
  endtask

  task automatic test_order();
    int        session;
    bit [15:0] first_txn;
    int        position[2];
    int        count;

    ready_mode = 1;

    // R3: a value violation leaves no outstanding request
    session = 40;
    void'(request(session, 3, 6, pdu_pair(6010, 6003 + 1), 5));
    void'(response(session, 3, last_txn[session], last_unit[session], 8'd6, 6));
    session = 41;
    void'(read_at_depth(session, 3, 2, 0));
    first_txn = last_txn[session];
    void'(request(session, 3, 6, pdu_pair(2010, 2003 + 100), 5));
    void'(response(session, 3, last_txn[session], last_unit[session], 8'd6, 6));
    void'(response(session, 3, first_txn, 8'h11, 8'd3, 0));
    wait_drained();

    // Dropped request keeps the earlier outstanding one
    session = 42;
    void'(read_at_depth(session, 5, 3, 0));
    first_txn = last_txn[session];
    void'(request(session, 5, 3, pdu_pair(2550, 1), 3));
    void'(request(session, 5, 99, pdu_pair(2010, 1), 2));
    void'(request(session, 5, 3, pdu_pair(2010, 0), 1));
    void'(response(session, 5, first_txn, 8'h11, 8'h83, 0));
    wait_drained();

    // Unmatched response leaves the entry
    session = 43;
    void'(read_at_depth(session, 6, 4, 0));
    first_txn = last_txn[session];
    void'(response(session, 6, first_txn + 16'd1, 8'h11, 8'd3, 6));
    void'(response(session, 6, first_txn, 8'h12, 8'd3, 6));
    void'(response(session, 6, first_txn, 8'h11, 8'd4, 6));
    void'(response(session, 6, first_txn, 8'h11, 8'd3, 0));
    void'(response(session, 6, first_txn, 8'h11, 8'd3, 6));
    wait_drained();

    // Second passing request replaces the first
    session = 44;
    void'(read_at_depth(session, 7, 5, 0));
    first_txn = last_txn[session];
    void'(read_at_depth(session, 7, 1, 0));
    void'(response(session, 7, first_txn, 8'h11, 8'd3, 6));
    void'(response(session, 7, last_txn[session], 8'h11, 8'd3, 0));
    wait_drained();

    // R4: depth 6 then depth 1 on one session, records held back
    ready_mode = 0;
    for (int s = 0; s < 6; s++) begin
      void'(read_at_depth(100 + s, 10 + s, 6, 0));
      void'(read_at_depth(100 + s, 10 + s, 1, 0));
      void'(request(100 + s, 10 + s, 3, pdu_pair(3550, 1), 3));
      void'(read_at_depth(100 + s, 10 + s, 4, 0));
    end
    repeat (300) @(posedge clk);
    order_log.delete();
    ready_mode = 1;
    wait_drained();
    ready_mode = 2;
    ready_percent = 20;
    for (int i = 0; i < 10; i++) begin
      void'(read_at_depth(110, 20, 6, 0));
      void'(read_at_depth(110, 20, 1 + i % 5, 0));
    end
    wait_drained();
    ready_mode = 1;

    // Bypass: a blocked session does not hold back another
    order_log.delete();
    void'(read_at_depth(120, 21, 6, 0));
    void'(read_at_depth(120, 21, 6, 0));
    void'(read_at_depth(121, 22, 1, 0));
    wait_drained();
    position = '{-1, -1};
    count = 0;
    foreach (order_log[i]) begin
      if (order_log[i][8:0] == 120) begin
        if (count == 1)
          position[0] = i;
        count++;
      end
      if (order_log[i][8:0] == 121)
        position[1] = i;
    end
    if (position[1] < 0 || position[0] < 0 || position[1] > position[0])
      fail("record of session 121 did not pass the second ADU of blocked session 120");

    // Forwarding: back-to-back ADUs of one session
    for (int i = 0; i < 40; i++) begin
      case (i % 5)
        0, 1: begin
          void'(read_at_depth(130, 23, 1 + below(6), 0));
          first_txn = last_txn[130];
        end
        2:       void'(request(130, 23, 3, pdu_pair(4550, 1), 3));
        3:       void'(response(130, 23, first_txn, 8'h11, 8'd3, 0));
        default: void'(response(130, 23, first_txn, 8'h11, 8'd3, 6));
      endcase
    end
    for (int i = 0; i < 30; i++)
      void'(read_at_depth(131 + i % 2, 24, 1 + below(6)));
    wait_drained();
    for (int s = 40; s <= 44; s++)
      check_session(s);
    for (int s = 100; s <= 110; s++)
      check_session(s);
    for (int s = 120; s <= 132; s++)
      check_session(s);
    if (model_session[130][47:32] != 16'd16 || model_session[130][63:48] != 16'd16)
      fail($sformatf("session 130 model counts %0d and %0d, expected 16 and 16",
                     model_session[130][47:32], model_session[130][63:48]));

    // Same-session records held by back-pressure
    for (int others = 0; others < WALKS; others++) begin
      held_pair_order(others, 1'b0);
      held_pair_order(others, 1'b1);
    end

    // Value-dropped request leaves no outstanding request
    session = 152;
    void'(request(session, 5, 6, pdu_pair(1200, 1000 + 5 + 1), 5));
    void'(response(session, 5, last_txn[session], last_unit[session], 8'd6, 6, 4));
    wait_drained();
    expect_entry(session, 1'b0, 0, 2, "value-dropped request then its response");

    // Back-to-back responses take the forwarded entry
    session = 153;
    count = 0;
    foreach (pair_spacing[i]) begin
      response_pair(session, pair_spacing[i]);
      count += 2;
      expect_entry(session, 1'b0, 0, count, $sformatf("responses %0d cycles apart", pair_spacing[i]));
    end

    // Drop between a request and its response
    session = 154;
    void'(read_at_depth(session, 5, 2, 0));
    first_txn = last_txn[session];
    void'(request(session, 5, 3, pdu_pair(2550, 1), 3));
    void'(response(session, 5, first_txn, 8'h11, 8'd3, 0, 4));
    wait_drained();
    expect_entry(session, 1'b0, 1, 1, "pass, no-rule drop, matched response");

    // Stored txn, unit and fc of every context, each bit at 0 and at 1
    held_context_fill(16'h0000, 8'h00);
    held_context_fill(16'hFFFF, 8'hFF, 7'h7C);
  endtask

  // ==========================================================================
  // Test: session
  // ==========================================================================

  // A request issued at edge I loads its write-back register at edge I + 2d + 2
  // (edge 16 for depth 6), and the next request of its session issues at that
  // edge and takes the entry by forwarding. Two requests of depth d of one
  // session therefore issue, and send their records, 2d + 2 cycles apart.
  function automatic int turnaround_cycles(int depth);
    return 2 * depth + 2;
  endfunction

  int    turnaround_pairs  = 0;
  int    turnaround_misses = 0;
  string turnaround_miss   = "";

  // Two passing requests of one session accepted back to back, with nothing
  // else in the block, then a response to each in the other order
  task automatic turnaround_pair(int session, int device, int depth);
    bit [15:0] first_txn;
    int        gap;

    ready_mode = 1;
    gap_percent = 0;
    repeat (8) @(posedge clk);
    record_cycles.delete();
    accept_cycles.delete();
    void'(read_at_depth(session, device, depth, 0));
    first_txn = last_txn[session];
    void'(read_at_depth(session, device, depth, 0));
    wait_drained();
    if (record_cycles.size() != 2 || accept_cycles[1] - accept_cycles[0] != 1) begin
      fail($sformatf("session %0d depth %0d: pair not accepted back to back", session, depth));
      return;
    end

    gap = record_cycles[1] - record_cycles[0];
    turnaround_pairs++;
    $display("session %0d (bank %0d) depth %0d: records %0d cycles apart, plan %0d",
             session, session / 256, depth, gap, turnaround_cycles(depth));
    if (depth == 6 && session < 256)
      $display("FIGURE session_turnaround_cycles %0d", gap);
    if (gap != turnaround_cycles(depth)) begin
      if (turnaround_misses == 0 || (depth == 6 && session < 256))
        turnaround_miss = $sformatf("session %0d depth %0d gave %0d cycles where the plan gives %0d",
                                    session, depth, gap, turnaround_cycles(depth));
      turnaround_misses++;
    end

    void'(response(session, device, last_txn[session], 8'h11, 8'd3, 0));
    void'(response(session, device, first_txn, 8'h11, 8'd3, 6));
    wait_drained();
  endtask

  task automatic test_session();
    int        bank_sessions[2] = '{70, 326};
    int        session_a;
    int        session_b;
    int        session_c;
    int        session_d;
    int        vmax;
    bit [15:0] txn_a;
    bit [15:0] txn_b;
    bit [15:0] txn_c;

    // Turnaround in each bank
    foreach (bank_sessions[i]) begin
      for (int depth = 1; depth <= 6; depth++)
        turnaround_pair(bank_sessions[i], 25 + i, depth);
      expect_entry(bank_sessions[i], 1'b0, 12, 6, "turnaround pairs and their responses");
    end

    // Two sessions per bank, back to back
    session_a = 71;
    session_b = 327;
    session_c = 72;
    session_d = 328;
    vmax = int'(standard_node(path_node(27, 3))[59:44]);
    void'(read_at_depth(session_a, 26, 6, 0));
    txn_a = last_txn[session_a];
    void'(request(session_a, 26, 3, pdu_pair(2550, 1), 3));
    void'(read_at_depth(session_b, 27, 3, 0));
    txn_b = last_txn[session_b];
    void'(read_at_depth(session_a, 26, 2, 0));
    void'(read_at_depth(session_c, 28, 6, 0));
    txn_c = last_txn[session_c];
    void'(response(session_a, 26, txn_a, 8'h11, 8'd3, 6));
    void'(response(session_b, 27, txn_b, 8'h11, 8'd3, 0));
    void'(response(session_a, 26, last_txn[session_a], 8'h11, 8'h83, 0));
    void'(read_at_depth(session_d, 29, 1, 0));
    void'(response(session_a, 26, last_txn[session_a], 8'h11, 8'd3, 6));
    void'(request(session_b, 27, 6, pdu_pair(3010, vmax + 1), 5));
    void'(response(session_b, 27, txn_b, 8'h11, 8'd3, 6));
    void'(response(session_c, 28, txn_c, 8'h11, 8'd3, 0));
    wait_drained();
    expect_entry(session_a, 1'b0, 2, 3, "pass, drop, pass and three responses");
    expect_entry(session_b, 1'b0, 1, 2, "pass, matched response, value drop, stale response");
    expect_entry(session_c, 1'b0, 1, 0, "pass and its response");
    expect_entry(session_d, 1'b1, 1, 0, "one pass");

    // Drop between a pass and its response, in each bank
    foreach (bank_sessions[i]) begin
      session_a = bank_sessions[i] + 3;
      void'(read_at_depth(session_a, 30, 4, 0));
      txn_a = last_txn[session_a];
      void'(request(session_a, 30, 99, pdu_pair(2010, 1), 2));
      void'(read_at_depth(session_a + 1, 31, 5, 0));
      void'(request(session_a, 30, 3, pdu_pair(1010, 0), 1));
      void'(response(session_a, 30, txn_a, 8'h11, 8'd3, 0));
      void'(read_at_depth(session_a, 30, 4, 0));
    end
    wait_drained();
    foreach (bank_sessions[i]) begin
      expect_entry(bank_sessions[i] + 3, 1'b1, 2, 2, "pass, two drops, matched response, pass");
      check_session(bank_sessions[i] + 4);
    end

    // Random ADUs of four sessions over both banks
    hot_sessions = '{71, 72, 327, 328};
    enqueue_random(240, 100);
    wait_drained();
    ready_mode = 2;
    ready_percent = 40;
    enqueue_random(120, 100);
    wait_drained();
    ready_mode = 1;
    foreach (hot_sessions[i])
      check_session(hot_sessions[i]);
    check_counters();

    if (turnaround_misses > 0)
      fail($sformatf("session turnaround off the plan in %0d of %0d pairs: %s",
                     turnaround_misses, turnaround_pairs, turnaround_miss));
  endtask

  // ==========================================================================
  // Test: tree_load
  // ==========================================================================

  function automatic bit [63:0] varied_node(int node);
    bit [63:0] value;

    value = standard_node(node);
    case (below(4))
      0:       value[59:44] = value[59:44] - 16'(below(4));
      1:       value[43:40] = 4'(random32()) | 4'b0010;
      2:       value[31:16] = value[31:16] - 16'(below(300));
      default: value[15:0]  = value[15:0] + 16'(below(100));
    endcase
    return value;
  endfunction

  task automatic test_tree_load(int requests = 900, int rewrites = 120);
    int        device;
    int        depth;
    int        node;
    bit [63:0] value;

    ready_mode = 1;
    fork
      begin
        for (int i = 0; i < requests; i++) begin
          device = below(64);
          depth  = (below(4) == 0) ? 1 + below(6) : 6;
          node   = path_node(device, depth);
          value  = standard_node(node);
          if (below(2))
            void'(request(below(SESSIONS), device, 6, pdu_pair(1000 * depth + below(50),
                                                               int'(value[59:44]) - 3 + below(4))));
          else
            void'(request(below(SESSIONS), device, 3, pdu_pair(1000 * depth + below(50), 1 + below(3))));
        end
      end
      begin
        repeat (30) @(posedge clk);
        for (int i = 0; i < rewrites && tx_queue.size() > 20; i++) begin
          node = path_node(below(64), 1 + below(6));
          load_node(node, varied_node(node));
          if (below(3) == 0)
            load_node(node, standard_node(node));
        end
      end
    join
    wait_drained();
    $display("tree_load: %0d records, %0d AHB transfers, longest table wait %0d hclk cycles",
             record_count, ahb_count, max_wait_table);
  endtask

  // ==========================================================================
  // Test: reset
  // ==========================================================================

  task automatic start_traffic(int count);
    enqueue_random(count, 30);
  endtask

  // Once rst_n is released, s_axis_tready may rise only after the clear
  task automatic measure_tready_rise();
    int cycles;

    @(posedge rst_n);
    cycles = 0;
    while (!s_axis_tready && cycles < 2000) begin
      @(posedge clk);
      cycles++;
    end
    $display("s_axis_tready rose %0d clk cycles after rst_n", cycles);
    if (cycles < 256)
      fail($sformatf("s_axis_tready rose %0d cycles after rst_n, before the 256-cycle clear", cycles));
  endtask

  task automatic check_untouched_nodes();
    check_node(0);
    check_node(1);
    check_node(44);
    check_node(256);
    check_node(299);
    check_node(301);
  endtask

  // Node 300 must hold its old or new value after a cut write
  task automatic check_node_300(bit [63:0] old_value, bit [63:0] new_value, int kind, string label);
    bit [31:0] low;
    bit [31:0] high;
    bit        resp;
    int        waits;
    bit        aborted;

    ahb_access(1'b0, RULE_BASE + 8 * 300, '0, 3'd2, low, resp, waits, aborted);
    ahb_access(1'b0, RULE_BASE + 8 * 300 + 4, '0, 3'd2, high, resp, waits, aborted);
    if ({high, low} != old_value && {high, low} != new_value)
      fail($sformatf("%s: node 300 reads %016h, neither old %016h nor new %016h",
                     label, {high, low}, old_value, new_value));
    rule_view[300] = {high, low};
    rule_load(300, {high, low});
    capture_valid = 1'b0;
  endtask

  task automatic cut_write(int kind, int cycle);
    bit [63:0] old_value;
    bit [63:0] new_value;
    bit [31:0] rdata;
    bit        resp;
    int        waits;
    bit        aborted;
    string     label;

    case (kind)
      0:       label = "core";
      1:       label = "fabric";
      default: label = "both";
    endcase
    label = $sformatf("%s reset in cycle %0d of a node write", label, cycle);
    old_value = rule_view[300];
    new_value = random64();
    ahb_write(RULE_BASE + 8 * 300, new_value[31:0]);
    fork
      ahb_access(1'b1, RULE_BASE + 8 * 300 + 4, new_value[63:32], 3'd2, rdata, resp, waits, aborted);
      begin
        repeat (cycle) @(posedge hclk);
        if (kind == 0) begin
          #7;
          core_reset_pulse();
        end else begin
          #1;
          if (kind == 2)
            rst_n = 1'b0;
          hresetn = 1'b0;
          fork
            if (kind == 2) begin
              #(RESET_NS);
              rst_n = 1'b1;
            end
            begin
              repeat (5) @(posedge hclk);
              #1;
              hresetn = 1'b1;
              stage_valid    = 1'b0;
              stage_busy_end = 0;
              capture_valid  = 1'b0;
              ahb_write(RULE_BASE + 8 * 301 + 4, random32());
            end
          join
        end
      end
    join
    stage_valid    = 1'b0;
    stage_busy_end = 0;
    capture_valid  = 1'b0;
    if (kind != 1) begin
      wait_core_ready();
      ahb_write(RULE_BASE + 8 * 301 + 4, random32());
    end
    check_node_300(old_value, new_value, kind, label);
    check_untouched_nodes();
  endtask

  // Depth-6 requests on chains 0 to 15, whose walks read bank 0 alone
  task automatic one_bank_traffic();
    while (tx_queue.size() < 60)
      void'(read_at_depth(below(SESSIONS), below(16) + 32 * below(2), 6, 0));
  endtask

  // Roots of devices without traffic, in bank 0
  int cut_nodes[8]   = '{16, 18, 20, 22, 49, 51, 53, 55};
  int undisturbed_core = 0;
  int core_cuts      = 0;
  int core_cuts_read = 0;

  // hresetn of exactly 100 ns once the high-word write of node_x has waited
  // length cycles, which is long enough for the core to have taken it. The
  // next transfer starts in the first cycle after release, and its fields
  // must not reach the old access if that still waits for its bank.
  task automatic cut_in_core(int length, bit read_first, int node_x, int node_y);
    bit [63:0] x_value;
    bit [63:0] y_value;
    bit [31:0] rdata;
    bit        resp;
    int        waits;
    bit        aborted;
    bit        finished;
    int        y_waits[3];
    string     label;

    one_bank_traffic();
    label   = $sformatf("hresetn after %0d wait cycles of a write to node %0d (%s)", length, node_x,
                        read_first ? "read first" : "write first");
    x_value = random64();
    y_value = random64();
    y_waits = '{0, 0, 0};
    finished = 1'b0;
    ahb_write(RULE_BASE + 8 * node_x, x_value[31:0]);
    fork
      ahb_access(1'b1, RULE_BASE + 8 * node_x + 4, x_value[63:32], 3'd2, rdata, resp, waits, aborted);
      begin
        #1;
        @(posedge hclk);
        for (int i = 0; i < length && !finished; i++) begin
          @(posedge hclk);
          finished = ahb_hreadyout;
        end
        if (!finished) begin
          #1;
          hresetn = 1'b0;
          #(RESET_NS);
          hresetn = 1'b1;
          if (read_first) begin
            ahb_access(1'b0, RULE_BASE + 8 * node_y, '0, 3'd2, rdata, resp, y_waits[0], aborted);
            if (resp || aborted || rdata != rule_view[node_y][31:0])
              fail($sformatf("%s: read of node %0d gave %08h resp %0d, expected %08h",
                             label, node_y, rdata, resp, rule_view[node_y][31:0]));
          end
          ahb_access(1'b1, RULE_BASE + 8 * node_y, y_value[31:0], 3'd2, rdata, resp, y_waits[1], aborted);
          if (resp || aborted || y_waits[1] != 0)
            fail($sformatf("%s: staged write of node %0d gave resp %0d after %0d waits", label, node_y, resp, y_waits[1]));
          ahb_access(1'b1, RULE_BASE + 8 * node_y + 4, y_value[63:32], 3'd2, rdata, resp, y_waits[2], aborted);
          if (resp || aborted || y_waits[2] > BOUND_STAGED)
            fail($sformatf("%s: write of node %0d gave resp %0d after %0d waits", label, node_y, resp, y_waits[2]));
        end
      end
    join
    if (finished && resp)
      fail($sformatf("%s: write completed with ERROR", label));

    stage_valid    = 1'b0;
    stage_busy_end = 0;
    capture_valid  = 1'b0;
    rule_view[node_x] = x_value;
    rule_load(node_x, x_value);
    if (!finished) begin
      core_cuts++;
      if (read_first)
        core_cuts_read++;
      rule_view[node_y] = y_value;
      rule_load(node_y, y_value);
    end
    check_node(node_x);
    check_node(node_y);
    check_node(node_x + 1);
    check_node(node_y + 1);
    check_node(24);
  endtask

  // Root of a device without traffic with vmax raised by 500, so that a
  // single-register write of vmax + 100 passes on the new node and not on
  // the old one
  function automatic bit [63:0] raised_root(int node);
    bit [63:0] value;

    value = standard_node(node);
    value[59:44] = value[59:44] + 16'd500;
    value[63:60] = ~value[63:60];
    value[15:0]  = value[15:0] - 16'd100;
    return value;
  endfunction

  // Depth-6 walks on bank 0 from an empty block, so that the two lanes start
  // one cycle apart and keep their walk boundaries together
  task automatic aligned_traffic(output int start);
    int first;

    wait_drained();
    first = accepted_count;
    for (int i = 0; i < 60; i++)
      void'(read_at_depth(400 + i, below(16) + 32 * below(2), 6, 0));
    while (accepted_count == first)
      @(posedge clk);
    start = core_cycle;
  endtask

  // Verdicts of the roots around a cut: raised roots pass, standard ones
  // drop for the value
  task automatic root_verdicts(int node, bit raised);
    for (int device = node - 1; device <= node + 1; device++)
      void'(request(490 + device % 8, device, 6, pdu_pair(1010, 1000 + device + 100), -1));
    void'(request(490 + node % 8, node, 6, pdu_pair(1010, 1000 + node + 100), raised ? 0 : 5));
  endtask

  int longest_phase_wait = 0;

  // High-word write of node_x at a phase of the aligned walks. With cut set,
  // hresetn falls 61 ns after its address phase, once the request register
  // and the 3-cycle synchronizer of the block specification have taken it
  // into the core, and rises exactly 100 ns later. The first transfer after
  // release goes to node_y while the write to node_x may still wait for a
  // walk boundary, so node_x must still get its own address and data. The
  // first transfer is a read of rule entry node_y or a high-word write to
  // session entry node_y, which crosses alone where a rule high word with
  // no staged low word would get ERROR in the slave.
  task automatic write_at_phase(int phase, bit cut, bit read_first, int node_x, int node_y);
    bit [63:0] x_value;
    bit [63:0] y_value;
    bit [31:0] rdata;
    bit        resp;
    bit        aborted;
    int        x_waits;
    int        y_waits;
    int        start;
    string     label;

    if (read_first)
      label = $sformatf("hresetn at phase %0d of the walks, node %0d then a read of node %0d", phase, node_x, node_y);
    else
      label = $sformatf("hresetn at phase %0d of the walks, node %0d then a high-word write to session %0d", phase,
                        node_x, node_y);
    x_value = raised_root(node_x);
    y_value = raised_root(node_y);
    x_waits = 0;
    y_waits = 0;
    aligned_traffic(start);
    wait_cycles_from(start, 36 + phase);
    ahb_write(RULE_BASE + 8 * node_x, x_value[31:0]);
    fork
      ahb_access(1'b1, RULE_BASE + 8 * node_x + 4, x_value[63:32], 3'd2, rdata, resp, x_waits, aborted);
      if (cut) begin
        #1;
        repeat (4) @(posedge hclk);
        #1;
        hresetn = 1'b0;
        #(RESET_NS);
        hresetn = 1'b1;

        // The abandoned write crosses ahead of this one, so two crossings bound it
        if (read_first)
          ahb_access(1'b0, RULE_BASE + 8 * node_y, '0, 3'd2, rdata, resp, y_waits, aborted);
        else
          ahb_access(1'b1, SESSION_BASE + 8 * node_y + 4, y_value[63:32], 3'd2, rdata, resp, y_waits, aborted);
        if (resp || aborted || y_waits > BOUND_STAGED)
          fail($sformatf("%s: first transfer gave resp %0d after %0d waits", label, resp, y_waits));
        if (read_first && rdata != rule_view[node_y][31:0])
          fail($sformatf("%s: read gave %08h, expected %08h", label, rdata, rule_view[node_y][31:0]));
      end
    join
    if (!cut && (resp || x_waits > BOUND_TABLE))
      fail($sformatf("node write at phase %0d gave resp %0d after %0d waits", phase, resp, x_waits));

    // Bench view
    stage_valid    = 1'b0;
    stage_busy_end = 0;
    capture_valid  = 1'b0;
    rule_view[node_x] = x_value;
    rule_load(node_x, x_value);
    if (cut) begin
      if (read_first)
        load_node(node_y, y_value);
      else
        table_store(SESSION_TABLE, node_y, {y_value[63:32], model_session[node_y][31:0]}, 0, 0);
      $display("%s: first transfer waited %0d hclk cycles", label, y_waits);
    end else begin
      if (x_waits > longest_phase_wait)
        longest_phase_wait = x_waits;
      $display("node write at phase %0d of the walks: %0d wait cycles", phase, x_waits);
    end

    // Read-back and verdicts
    for (int node = node_x - 1; node <= node_x + 1; node++)
      check_node(node);
    for (int node = node_y - 1; node <= node_y + 1; node++)
      check_node(node);
    check_session(node_y);
    wait_drained();
    root_verdicts(node_x, 1'b1);
    root_verdicts(node_y, cut && read_first);
    wait_drained();

    // Standard roots again
    load_node(node_x, standard_node(node_x));
    load_node(node_y, standard_node(node_y));
    ahb_idle(4);
  endtask

  task automatic test_reset();
    bit [31:0] data;
    int        waits;
    bit [31:0] rdata;
    bit        resp;
    bit        aborted;
    int        undisturbed;
    bit [63:0] value;

    ready_mode = 2;
    ready_percent = 80;

    // rst_n alone in mid traffic
    start_traffic(300);
    repeat (300 + below(200)) @(posedge clk);
    fork
      begin
        #(3.1 + 0.37 * below(30));
        core_reset_pulse();
      end
      begin
        @(negedge rst_n);
        repeat (4) @(posedge hclk);
        ahb_read_check(STATUS);
        ahb_read_check(PASS_COUNT);
        ahb_write(RULE_BASE + 8 * 301, 32'h0);
      end
      measure_tready_rise();
    join
    wait_core_ready();
    ahb_read_check(IRQ_ENABLE);
    load_node(302, standard_node(302) ^ 64'h0F00_0000_0000_0000);
    check_node(302);
    check_counters();
    wait_drained();
    check_counters();
    for (int s = 0; s < 8; s++)
      check_session(hot_sessions[s % 4] ^ (s / 4));

    // First beat after s_axis_tready rises
    void'(read_at_depth(7, 7, 3, 0));
    fork
      core_reset_pulse();
      measure_tready_rise();
      begin
        @(posedge rst_n);
        void'(read_at_depth(8, 8, 6, 0));
        void'(read_at_depth(8, 8, 2, 0));
      end
    join
    wait_core_ready();
    wait_drained();
    if (record_count == 0 || last_record[8:0] != 9'd8)
      fail("first ADU after the core reset was not classified");

    // hresetn alone in mid traffic, then a transfer in its first cycle
    ahb_write(IRQ_ENABLE, 32'h3);
    start_traffic(300);
    repeat (200) @(posedge clk);
    wait_irq(|irq_expected);
    @(posedge hclk);
    #1;
    hresetn = 1'b0;
    repeat (5) @(posedge hclk);
    if (!ahb_hreadyout || ahb_hresp || irq)
      fail("AHB slave not idle during hresetn");
    #1;
    hresetn = 1'b1;
    value = standard_node(303) ^ 64'h0000_0A00_0000_0000;
    ahb_write(RULE_BASE + 8 * 303 + 4, value[63:32]);
    check_node(303);
    load_node(303, standard_node(303));
    wait_drained();
    check_counters();
    ahb_read_check(IRQ_ENABLE);
    ahb_write(IRQ_ENABLE, 32'h0);

    // Both in mid traffic
    start_traffic(300);
    repeat (250) @(posedge clk);
    @(posedge hclk);
    #1;
    rst_n   = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        #(RESET_NS);
        rst_n = 1'b1;
      end
      begin
        repeat (5) @(posedge hclk);
        #1;
        hresetn = 1'b1;
        ahb_read_check(STATUS);
        ahb_write(RULE_BASE + 8 * 304 + 4, 32'h0);
      end
    join
    wait_core_ready();
    ahb_read_check(STATUS);
    load_node(304, standard_node(304));
    check_node(304);
    wait_drained();
    check_counters();

    // A reset in each cycle of a node write
    load_node(300, standard_node(300));
    ahb_idle(2);
    value = random64();
    ahb_write(RULE_BASE + 8 * 300, value[31:0]);
    ahb_access(1'b1, RULE_BASE + 8 * 300 + 4, value[63:32], 3'd2, rdata, resp, undisturbed, aborted);
    stage_valid = 1'b0;
    rule_view[300] = value;
    rule_load(300, value);
    $display("undisturbed node write: %0d wait cycles", undisturbed);
    for (int kind = 0; kind < 3; kind++)
      for (int cycle = 0; cycle <= undisturbed + 1; cycle++)
        cut_write(kind, cycle);

    // hresetn while a node write waits in the core
    ready_mode = 1;
    for (int i = 0; i < 40; i++)
      one_bank_traffic();
    repeat (30) @(posedge clk);
    for (int i = 0; i < 6; i++) begin
      one_bank_traffic();
      value = random64();
      ahb_write(RULE_BASE + 8 * 24, value[31:0]);
      ahb_access(1'b1, RULE_BASE + 8 * 24 + 4, value[63:32], 3'd2, rdata, resp, waits, aborted);
      if (resp || aborted)
        fail("node write behind one-bank walks did not complete with OKAY");
      stage_valid    = 1'b0;
      stage_busy_end = 0;
      capture_valid  = 1'b0;
      rule_view[24] = value;
      rule_load(24, value);
      if (waits > undisturbed_core)
        undisturbed_core = waits;
      ahb_idle(below(5));
    end
    $display("node write behind one-bank walks: up to %0d wait cycles", undisturbed_core);
    for (int length = 6; length <= undisturbed_core + 1; length++)
      for (int variant = 0; variant < 4; variant++)
        cut_in_core(length, variant % 2, cut_nodes[variant], cut_nodes[variant + 4]);
    $display("hresetn cut %0d node writes waiting in the core, read-first %0d", core_cuts, core_cuts_read);
    if (core_cuts == 0)
      fail("no node write waited long enough for an hresetn cut in the core");
    wait_drained();
    check_untouched_nodes();

    // hresetn of 100 ns at the longest wait behind aligned walks
    for (int node = 15; node <= 56; node++)
      if (node <= 23 || node >= 48)
        load_node(node, standard_node(node));
    for (int phase = 0; phase < 12; phase++)
      write_at_phase(phase, 1'b0, 1'b0, 20, 50);
    $display("node write behind aligned walks: up to %0d wait cycles", longest_phase_wait);
    for (int phase = 0; phase < 12; phase++)
      write_at_phase(phase, 1'b1, phase % 2, cut_nodes[phase % 4], cut_nodes[phase % 4 + 4]);
    check_untouched_nodes();

    // rst_n of exactly 100 ns while verdict_ready holds every context's
    // record back. No record may follow the release.
    ready_mode = 0;
    for (int i = 0; i < WALKS + 4; i++)
      void'(read_at_depth(400 + i, i, 1, 0));
    while (tx_queue.size() > 0 || tx_active)
      @(posedge clk);
    repeat (100) @(posedge clk);
    #7;
    core_reset_pulse();
    wait_core_ready();
    ready_mode = 1;
    for (int i = 0; i < 100 && !verdict_valid; i++)
      @(posedge clk);
    if (verdict_valid)
      fail($sformatf("record %08h sent after a core reset that discarded every ADU", verdict_data));

    // Traffic after all of it
    ready_mode = 1;
    start_traffic(100);
    wait_drained();
    check_counters();
  endtask

  // ==========================================================================
  // Test: protocol
  // ==========================================================================

  task automatic test_protocol();
    int        session;
    int        fcs[8] = '{1, 2, 3, 4, 5, 6, 15, 16};
    int        fc;
    int        depth;
    int        device;
    int        low;
    int        vmax;
    bit [63:0] node_value;
    byte_q_t   bytes;
    byte_q_t   pdu;
    Adu        adu;

    ready_mode = 1;
    session = 200;

    // Each supported code: pass, class, range, value
    foreach (fcs[i]) begin
      fc = fcs[i];
      for (depth = 1; depth <= 6; depth++) begin
        device = (7 * depth + 5 * i) % 64;
        low    = 1000 * depth;
        node_value = standard_node(path_node(device, depth));
        vmax   = int'(node_value[59:44]);
        case (fc)
          1, 2:    void'(request(session, device, fc, pdu_pair(low + 10, 200), 0));
          3, 4:    void'(request(session, device, fc, pdu_pair(low + 10, 125), 0));
          5:       void'(request(session, device, fc, pdu_pair(low + 10, 'hFF00), 0));
          6:       void'(request(session, device, fc, pdu_pair(low + 10, vmax), 0));
          15:      void'(request(session, device, fc, pdu_coils(low + 10, 300, random32()), 0));
          default: void'(request(session, device, fc, pdu_registers(low + 10, 100, vmax), 0));
        endcase
        case (fc)
          1, 2:    void'(request(session, device, fc, pdu_pair(low + 400, 101), 4));
          3, 4:    void'(request(session, device, fc, pdu_pair(low + 499, 2), 4));
          5, 6:    ;
          15:      void'(request(session, device, fc, pdu_coils(low + 400, 101, 0), 4));
          default: void'(request(session, device, fc, pdu_registers(low + 490, 11, 1), 4));
        endcase
        case (fc)
          6:       void'(request(session, device, fc, pdu_pair(low + 5, vmax + 1), 5));
          16:      void'(request(session, device, fc, pdu_registers(low + 5, 7, vmax + 1), 5));
          default: ;
        endcase
      end
      // Class not allowed on a leaf of each access pattern
      for (int chain = 0; chain < 4; chain++) begin
        depth = 2 + chain;
        low = 1000 * (depth - 1) - 400;
        case (fc)
          1, 2, 3, 4: void'(request(session, chain, fc, pdu_pair(low + 20, 3)));
          5:          void'(request(session, chain, fc, pdu_pair(low + 20, 0)));
          6:          void'(request(session, chain, fc, pdu_pair(low + 20, 50)));
          15:         void'(request(session, chain, fc, pdu_coils(low + 20, 9, 0)));
          default:    void'(request(session, chain, fc, pdu_registers(low + 20, 3, 50)));
        endcase
      end
      session++;
    end

    // Coil values against vmax 0 on the level-2 leaves of chain 3
    void'(request(session, 3, 5, pdu_pair(620, 'hFF00), 5));
    void'(request(session, 3, 5, pdu_pair(620, 'h0000), 0));
    void'(request(session, 3, 15, pdu_coils(620, 12, 32'h0000_F000), 0));
    void'(request(session, 3, 15, pdu_coils(620, 12, 32'h0000_0800), 5));
    void'(request(session, 3, 15, pdu_coils(620, 1, 32'h0000_00FE), 0));
    void'(request(session, 3, 16, pdu_registers(620, 4, 0), 0));
    void'(request(session, 3, 16, pdu_registers(620, 4, 1), 5));
    session++;

    // Every coil quantity over the first two beats: the last coil alone, and
    // the coils past the quantity in the last byte alone. The latter carry
    // txn 0xFFFF and unit 0xFF, since no header bit may count as a coil.
    for (int quantity = 1; quantity <= 24 + 128; quantity++) begin
      void'(request(session, 3, 15, pdu_coil_span(620, quantity, quantity - 1, quantity - 1), 5));
      void'(request(session, 3, 15, pdu_coil_span(620, quantity, quantity, 8 * ((quantity + 7) / 8) - 1), 0,
                    8'hFF, 'hFFFF));
    end
    session++;

    // No rule: gaps and the six-read limit
    for (depth = 2; depth <= 6; depth++) begin
      void'(request(session, depth, 3, pdu_pair(1000 * (depth - 1) - 450, 1), 3));
      void'(request(session, depth, 3, pdu_pair(1000 * (depth - 1) - 100, 1), 3));
    end
    void'(request(session, 9, 3, pdu_pair(7000, 1), 3));
    void'(request(session, 9, 3, pdu_pair(5700, 1), 3));
    void'(request(session, 9, 1, pdu_pair(65535, 1), 3));
    session++;

    // Function 23 and other unsupported codes
    pdu.delete();
    push_word(pdu, 1010);
    push_word(pdu, 2);
    push_word(pdu, 610);
    push_word(pdu, 1);
    pdu.push_back(8'd2);
    push_word(pdu, 9999);
    void'(request(session, 4, 23, pdu, 2));
    void'(request(session, 4, 0, pdu_pair(1010, 1), 2));
    pdu.delete();
    void'(request(session, 4, 7, pdu, 2));
    void'(request(session, 4, 8, pdu_pair(0, 0), 2));
    for (int i = 1; i <= 7; i++)
      pdu.push_back(8'(i));
    void'(request(session, 4, 17, pdu, 2));
    void'(request(session, 4, 22, pdu_pair(1010, 1), 2));
    void'(request(session, 4, 43, pdu_pair(1010, 1), 2));
    void'(request(session, 4, 127, pdu_pair(1010, 1), 2));
    void'(request(session, 4, 131, pdu_pair(1010, 1), 2));
    void'(request(session, 4, 255, pdu_pair(1010, 1), 2));
    pdu.delete();
    for (int i = 0; i < 252; i++)
      pdu.push_back(8'(i));
    void'(request(session, 4, 20, pdu, 2));
    session++;

    // Malformed: transfer
    adu = request(session, 5, 3, pdu_pair(1010, 1), 1);
    adu.keep[0] = 16'h0FFE;
    adu = request(session, 5, 3, pdu_pair(1010, 1), 1);
    adu.keep[0] = 16'h0F7F;
    adu = request(session, 5, 3, pdu_pair(1010, 1), 1);
    adu.keep[0] = 16'h0;
    adu = request(session, 5, 16, pdu_registers(1010, 4, 10), 1);
    adu.keep[0] = 16'h7FFF;
    adu = request(session, 5, 16, pdu_registers(1010, 4, 10), 1);
    adu.keep[1] = 16'h0005;
    adu = request(session, 5, 3, pdu_pair(1010, 1), 1);
    adu.keep[0] = 16'h1FFF;

    // Malformed: length limits
    pdu.delete();
    for (int i = 0; i < 253; i++)
      pdu.push_back(8'(i));
    void'(request(session, 5, 20, pdu, 1));
    for (int i = 0; i < 11; i++)
      pdu.push_back(8'(i));
    void'(request(session, 5, 3, pdu, 1));
    for (int i = 0; i < 17; i++)
      pdu.push_back(8'(i));
    void'(request(session, 5, 3, pdu, 1));
    bytes = mbap(16'h0001, 8'h11, 8'd3, pdu);
    bytes = bytes[0:6];
    bytes[5] = 8'd1;
    void'(enqueue(bytes, session, 5, 1'b0, 1));
    void'(enqueue(bytes, session, 5, 1'b1, 1));
    bytes = bytes[0:0];
    void'(enqueue(bytes, session, 5, 1'b0, 1));
    session++;

    // Malformed: header fields
    bytes = mbap(16'h4321, 8'h11, 8'd3, pdu_pair(1010, 1));
    bytes[3] = 8'h01;
    void'(enqueue(bytes, session, 6, 1'b0, 1));
    bytes = mbap(16'h4322, 8'h11, 8'd3, pdu_pair(1010, 1));
    bytes[2] = 8'h80;
    void'(enqueue(bytes, session, 6, 1'b1, 1));
    bytes = mbap(16'h4323, 8'h11, 8'd3, pdu_pair(1010, 1));
    bytes[5] = 8'd5;
    void'(enqueue(bytes, session, 6, 1'b0, 1));
    bytes = mbap(16'h4324, 8'h11, 8'd3, pdu_pair(1010, 1));
    bytes[5] = 8'd7;
    void'(enqueue(bytes, session, 6, 1'b0, 1));
    bytes = mbap(16'h4325, 8'h11, 8'd99, pdu_pair(1010, 1));
    bytes[4] = 8'd1;
    void'(enqueue(bytes, session, 6, 1'b0, 1));
    session++;

    // Malformed: quantity, byte count, length, address, coil value
    void'(request(session, 7, 1, pdu_pair(1010, 0), 1));
    void'(request(session, 7, 2, pdu_pair(1010, 2001), 1));
    void'(request(session, 7, 1, pdu_pair(1010, 2000), 4));
    void'(request(session, 7, 3, pdu_pair(1010, 126), 1));
    void'(request(session, 7, 4, pdu_pair(1010, 0), 1));
    void'(request(session, 7, 15, pdu_coils(1010, 1969, 32'h0), 1));
    void'(request(session, 7, 15, pdu_coils(1010, 0, 32'h0), 1));
    void'(request(session, 7, 15, pdu_coils(1010, 9, 32'h0, 1), 1));
    void'(request(session, 7, 15, pdu_coils(1010, 9, 32'h0, 3), 1));
    void'(request(session, 7, 16, pdu_registers(1010, 124, 5), 1));
    void'(request(session, 7, 16, pdu_registers(1010, 0, 5), 1));
    void'(request(session, 7, 16, pdu_registers(1010, 3, 5, 5), 1));
    void'(request(session, 7, 16, pdu_registers(1010, 3, 5, 7), 1));
    pdu = pdu_registers(1010, 3, 5);
    pdu.push_back(8'h00);
    void'(request(session, 7, 16, pdu, 1));
    pdu = pdu_pair(1010, 1);
    pdu.push_back(8'h00);
    void'(request(session, 7, 3, pdu, 1));
    pdu = pdu_pair(1010, 1);
    pdu = pdu[0:2];
    void'(request(session, 7, 6, pdu, 1));
    pdu = pdu_pair(1010, 1);
    void'(request(session, 7, 16, pdu, 1));
    void'(request(session, 7, 3, pdu_pair(65530, 7), 1));
    void'(request(session, 7, 3, pdu_pair(65530, 6), 3));
    void'(request(session, 7, 16, pdu_registers(65535, 2, 1), 1));
    void'(request(session, 7, 15, pdu_coils(65000, 600, 32'h0), 1));
    void'(request(session, 7, 5, pdu_pair(1010, 'h00FF), 1));
    void'(request(session, 7, 5, pdu_pair(1010, 'hFFFF), 1));
    void'(request(session, 7, 5, pdu_pair(1010, 'h0001), 1));
    void'(request(session, 7, 5, pdu_pair(1010, 'hFF01), 1));
    session++;

    // Responses
    void'(response(session, 8, 16'h1, 8'h11, 8'd3, 6));
    void'(read_at_depth(session, 8, 2, 0));
    void'(response(session, 8, last_txn[session], 8'h11, 8'd3, 0, 250));
    void'(request(session, 8, 6, pdu_pair(3010, 5), 0));
    void'(response(session, 8, last_txn[session], 8'h11, 8'h86, 0, 1));
    void'(request(session, 8, 16, pdu_registers(4010, 3, 5), 0, 8'h22));
    void'(response(session, 8, last_txn[session] + 16'd1, 8'h22, 8'd16, 6));
    void'(response(session, 8, last_txn[session], 8'h11, 8'd16, 6));
    void'(response(session, 8, last_txn[session], 8'h22, 8'd15, 6));
    void'(response(session, 8, last_txn[session], 8'h22, 8'h96, 6));
    void'(response(session, 8, last_txn[session], 8'h22, 8'h90, 0, 0));
    void'(response(session, 8, last_txn[session], 8'h22, 8'h90, 6));
    void'(request(session, 8, 23, pdu_pair(1010, 1), 2));
    void'(response(session, 8, last_txn[session], 8'h11, 8'd23, 6));
    void'(request(session, 8, 1, pdu_pair(1010, 8), 0, 8'hFF));
    void'(response(session, 8, last_txn[session], 8'hFF, 8'h81, 0, 252));
    session++;

    // Multi-beat requests
    void'(request(session, 11, 16, pdu_registers(6010, 123, 6011), 0));
    void'(request(session, 11, 16, pdu_registers(6010, 123, 6012), 5));
    void'(request(session, 11, 15, pdu_coils(2010, 400, 32'hA5A5_0F0F), 0));
    void'(request(session, 11, 15, pdu_coils(2010, 1968, 32'h0), 4));
    void'(request(session, 11, 16, pdu_registers(3010, 17, 3011), 0));
    void'(request(session, 11, 16, pdu_registers(3010, 18, 3011), 0));
    void'(request(session, 11, 16, pdu_registers(3010, 1, 3011), 0));

    wait_drained();
    for (int s = 200; s <= session; s++)
      check_session(s);
    check_counters();
  endtask

  // ==========================================================================
  // Test: backpressure and mixed
  // ==========================================================================

  task automatic test_backpressure(int count);
    gap_percent   = 30;
    ready_mode    = 2;
    ready_percent = 55;
    enqueue_random(count, 50);
    wait_drained(count * 60);
    gap_percent   = 0;
    ready_percent = 15;
    enqueue_random(count / 2, 80);
    wait_drained(count * 60);
    ready_mode  = 1;
    foreach (hot_sessions[i])
      check_session(hot_sessions[i]);
    check_counters();
  endtask

  task automatic test_mixed(int count);
    int node;

    gap_percent   = 10;
    ready_mode    = 2;
    ready_percent = 70;
    fork
      enqueue_random(count, 40);
      begin
        repeat (20) @(posedge clk);
        while (tx_queue.size() > 10) begin
          case (below(4))
            0: begin
              node = path_node(below(64), 1 + below(6));
              load_node(node, varied_node(node));
            end
            1:       read_session_in_traffic(hot_sessions[below(4)]);
            2:       ahb_read_check(PASS_COUNT);
            default: check_node(below(NODES));
          endcase
        end
      end
    join
    wait_drained(count * 40);
    check_traffic_reads();
    ready_mode = 1;
    foreach (hot_sessions[i])
      check_session(hot_sessions[i]);
    check_counters();
  endtask

  // ==========================================================================
  // Cases: rule pairs and staged words
  // ==========================================================================

  // Root whose old and new words give four verdicts at address 1400: the old
  // root passes at depth 1, the new one (hi 1299, no child, class 1 denied)
  // has no rule at depth 1, new bounds under the old high word go right to no
  // rule at depth 3, and old bounds under the new high word deny at depth 1.
  function automatic bit [63:0] narrowed_root(int node);
    bit [63:0] value;

    value = standard_node(node);
    value[31:16] = 16'd1299;
    value[39:32] = 8'd0;
    value[43:40] = 4'b1101;
    value[63:60] = ~value[63:60];
    return value;
  endfunction

  localparam int PROBE_ADDRESS = 1400;
  localparam int PROBE_SESSION = 470;

  bit stream_on = 1'b0;

  function automatic int records_of(string label);
    return label_records.exists(label) ? label_records[label] : 0;
  endfunction

  function automatic void check_probes(int first_count, int minimum, int device);
    if (records_of(case_name) - first_count < minimum)
      fail($sformatf("only %0d probes of root %0d classified, expected %0d", records_of(case_name) - first_count,
                     device, minimum));
  endfunction

  task automatic probe_root(int device, int intent, int offset = 0);
    void'(request(PROBE_SESSION + offset, device, 3, pdu_pair(PROBE_ADDRESS, 1), intent));
  endtask

  // Probes of one root every 10 clk cycles while stream_on is set
  task automatic stream_probes(int device);
    int count;

    count = 0;
    while (stream_on) begin
      if (tx_queue.size() < 4) begin
        probe_root(device, -1, count % 8);
        count++;
      end
      repeat (10) @(posedge clk);
    end
  endtask

  // Low word, 200 hclk cycles of probes through the node, then the high word.
  // The probes' verdicts may follow the old root until the high-word write
  // completes and the new one after it, and nothing else.
  task automatic case_half_written(int device);
    bit [63:0] value;
    int        first_count;

    wait_drained();
    load_node(device, standard_node(device));
    ahb_idle(80);
    case_name   = "half-written node";
    value       = narrowed_root(device);
    first_count = records_of(case_name);
    stream_on   = 1'b1;
    fork
      stream_probes(device);
      begin
        ahb_write(RULE_BASE + 8 * device, value[31:0]);
        ahb_idle(200);
        ahb_write(RULE_BASE + 8 * device + 4, value[63:32]);
        ahb_idle(40);
        stream_on = 1'b0;
      end
    join
    wait_drained();
    check_node(device);
    probe_root(device, REASON_NO_RULE);
    wait_drained();
    check_probes(first_count, 30, device);
    load_node(device, standard_node(device));
    case_name = "";
  endtask

  // A rule high word with no staged low word gets ERROR and writes nothing,
  // keeps a staged word of another entry, and ends a read capture
  task automatic case_high_first(int device);
    bit [63:0] value;
    bit [31:0] data;

    wait_drained();
    ahb_idle(80);
    case_name = "high word first";
    value = narrowed_root(device);
    ahb_read(RULE_BASE + 8 * (device + 1), data);
    ahb_write(RULE_BASE + 8 * device + 4, value[63:32]);
    ahb_read(RULE_BASE + 8 * (device + 1) + 4, data);
    if (last_waits == 0)
      fail("high-word read after the ERROR came from the read capture");
    check_node(device);
    probe_root(device, REASON_PASS);
    wait_drained();

    ahb_write(RULE_BASE + 8 * device, value[31:0]);
    ahb_write(RULE_BASE + 8 * (device + 1) + 4, random32());
    ahb_write(RULE_BASE + 8 * device + 4, value[63:32]);
    check_node(device);
    check_node(device + 1);
    probe_root(device, REASON_NO_RULE);
    probe_root(device + 1, REASON_PASS, 1);
    wait_drained();

    // The ERROR, then the low word of the same entry and no access after
    // it: the stage waits for its own high word
    value = standard_node(device);
    ahb_write(RULE_BASE + 8 * device + 4, value[63:32]);
    ahb_write(RULE_BASE + 8 * device, value[31:0]);
    ahb_idle(60);
    probe_root(device, REASON_NO_RULE);
    wait_drained();
    check_node(device);
    ahb_write(RULE_BASE + 8 * device + 4, value[63:32]);
    check_node(device);
    probe_root(device, REASON_PASS);
    wait_drained();
    case_name = "";
  endtask

  // Low N, low M, high M, high N: M is written whole, N keeps its old node
  task automatic case_interleaved(int node_n, int node_m);
    bit [63:0] n_value;
    bit [63:0] m_value;
    bit [63:0] n_old;

    wait_drained();
    ahb_idle(80);
    case_name = "two entries interleaved";
    n_value = narrowed_root(node_n);
    m_value = narrowed_root(node_m);
    n_old   = rule_view[node_n];
    ahb_write(RULE_BASE + 8 * node_n, n_value[31:0]);
    ahb_write(RULE_BASE + 8 * node_m, m_value[31:0]);
    ahb_write(RULE_BASE + 8 * node_m + 4, m_value[63:32]);
    ahb_write(RULE_BASE + 8 * node_n + 4, n_value[63:32]);
    if (rule_view[node_n] != n_old || rule_view[node_m] != m_value)
      fail("bench view of the two nodes is not the old N and the new M");
    check_node(node_m);
    check_node(node_n);
    probe_root(node_n, REASON_PASS);
    probe_root(node_m, REASON_NO_RULE, 1);
    wait_drained();
    load_node(node_m, standard_node(node_m));
    case_name = "";
  endtask

  // Reads of other rule and session entries, registers, a session high word
  // and reads of the staged entry between the two writes of a pair, with
  // probes through the node all along
  task automatic case_between_pair(int device, int other);
    bit [63:0] value;
    int        first_count;

    wait_drained();
    ahb_idle(80);
    case_name   = "accesses between a pair";
    value       = narrowed_root(device);
    first_count = records_of(case_name);
    stream_on   = 1'b1;
    fork
      stream_probes(device);
      begin
        ahb_write(RULE_BASE + 8 * device, value[31:0]);
        check_node(other);
        check_session(other);
        ahb_read_check(PASS_COUNT);
        ahb_write(IRQ_ENABLE, 32'h0);
        ahb_read_check(IRQ_ENABLE);
        ahb_read_check(STATUS);
        ahb_write(SESSION_BASE + 8 * other + 4, random32());
        ahb_read_check(RULE_BASE + 8 * device + 4);
        ahb_read_check(RULE_BASE + 8 * device);
        ahb_read_check(RULE_BASE + 8 * device + 4);
        ahb_idle(30);
        ahb_read_check(RULE_BASE + 8 * device);
        ahb_write(RULE_BASE + 8 * device + 4, value[63:32]);
        ahb_idle(30);
        stream_on = 1'b0;
      end
    join
    wait_drained();
    check_node(device);
    check_session(other);
    probe_root(device, REASON_NO_RULE);
    wait_drained();
    check_probes(first_count, 10, device);
    load_node(device, standard_node(device));
    case_name = "";
  endtask

  // A staged rule word whose high word never comes, then dropped by another
  // low word, is never used by walks
  task automatic case_unpaired_low(int device);
    bit [63:0] value;
    bit [63:0] neighbour;
    int        first_count;

    wait_drained();
    ahb_idle(80);
    case_name = "staged word with no high word";
    value       = narrowed_root(device);
    neighbour   = rule_view[device + 1];
    first_count = records_of(case_name);
    stream_on   = 1'b1;
    fork
      stream_probes(device);
      begin
        ahb_write(RULE_BASE + 8 * device, value[31:0]);
        ahb_idle(200);
        ahb_write(RULE_BASE + 8 * (device + 1), neighbour[31:0]);
        ahb_idle(40);
        stream_on = 1'b0;
      end
    join
    wait_drained();
    check_node(device);
    probe_root(device, REASON_PASS);
    wait_drained();
    check_probes(first_count, 30, device);
    case_name = "";
  endtask

  // hresetn or rst_n discards a staged rule word: the node stays, and its
  // high word then gets the ERROR of a word with no staged low word
  task automatic case_staged_reset(int device, bit core);
    bit [63:0] value;

    wait_drained();
    ahb_idle(80);
    case_name = core ? "staged rule word across rst_n" : "staged rule word across hresetn";
    value = narrowed_root(device);
    ahb_write(RULE_BASE + 8 * device, value[31:0]);
    ahb_idle(2);
    if (core) begin
      core_reset_pulse();
      ahb_write(RULE_BASE + 8 * device + 4, value[63:32]);
      wait_core_ready();
    end else begin
      @(posedge hclk);
      #1;
      hresetn = 1'b0;
      repeat (5) @(posedge hclk);
      #1;
      hresetn = 1'b1;
    end
    ahb_read_check(RULE_BASE + 8 * device);
    probe_root(device, REASON_PASS);
    wait_drained();
    ahb_write(RULE_BASE + 8 * device + 4, value[63:32]);
    check_node(device);
    probe_root(device, REASON_PASS);
    wait_drained();
    case_name = "";
  endtask

  // A session low word alone reaches the tracker after the timed write, and
  // a session high word alone is written, as in release 1.2
  task automatic case_session_words(int session, int device);
    bit [31:0] low;
    bit [31:0] data;
    bit [63:0] entry;
    int        other;

    wait_drained();
    ahb_idle(80);
    case_name = "session words alone";
    low = {1'b1, 7'd3, 8'h11, 16'hBEEF};
    ahb_write(SESSION_BASE + 8 * session, low);
    ahb_idle(15);
    ahb_read_check(PASS_COUNT);
    ahb_idle(60);
    void'(response(session, device, 16'hBEEF, 8'h11, 8'd3, REASON_PASS));
    wait_drained();
    ahb_read(SESSION_BASE + 8 * session, data);
    if (data != {1'b0, low[30:0]})
      fail($sformatf("session %0d low word %08h after the matched response, expected %08h", session, data,
                     {1'b0, low[30:0]}));

    ahb_write(SESSION_BASE + 8 * session + 4, {16'h1234, 16'h0042});
    void'(read_at_depth(session, device, 2, REASON_PASS));
    void'(request(session, device, 3, pdu_pair(2550, 1), REASON_NO_RULE));
    wait_drained();
    entry = model_session[session];
    expect_entry(session, 1'b1, 'h43, 'h1235, "session words alone");
    if (entry[63:32] != {16'h1235, 16'h0043})
      fail($sformatf("bench model of session %0d holds %016h", session, entry));

    // A register access 8 cycles after the staging goes ahead of the timed
    // write, so it has the bound of a register access alone
    ahb_idle(80);
    ahb_write(SESSION_BASE + 8 * session, low ^ 32'h0000_5A5A);
    ahb_idle(6);
    ahb_read_check(PASS_COUNT);
    if (last_waits > BOUND_REGISTER)
      fail($sformatf("register read 8 cycles after a staged session word waited %0d hclk cycles, bound %0d",
                     last_waits, BOUND_REGISTER));

    // The staged entry again, with no wait, then an entry one index bit
    // away, which writes the staged word alone first
    ahb_idle(80);
    for (int index_bit = 0; index_bit < 9; index_bit++) begin
      other = session ^ (1 << index_bit);
      ahb_write(SESSION_BASE + 8 * session, random32());
      ahb_write(SESSION_BASE + 8 * session, random32());
      ahb_write(SESSION_BASE + 8 * other, random32());
      ahb_write(SESSION_BASE + 8 * other + 4, random32());
      check_session(session);
      check_session(other);
    end
    case_name = "";
  endtask

  // Walk direction at nodes with lo > hi: root 35 with lo 2450 and hi 1000,
  // and its level-3 node with lo 3400 and hi 3100. Every A above hi goes
  // right, every other A left.
  task automatic case_low_above_high();
    int        addresses[9] = '{700, 1000, 1200, 2100, 2450, 3050, 3200, 3600, 0};
    int        reasons[9]   = '{0, 3, 3, 0, 0, 3, 3, 0, 3};
    int        depths[9]    = '{2, 2, 3, 2, 2, 4, 5, 5, 2};
    int        nodes[9];
    int        device;
    int        level2;
    int        level3;
    int        leaf;
    int        deep_leaf;
    bit [63:0] value;
    bit [31:0] expected;

    wait_drained();
    case_name = "walk at lo > hi";
    device    = 35;
    leaf      = 2 * pair_of(3, 1);
    level2    = leaf + 1;
    level3    = 2 * pair_of(3, 2) + 1;
    deep_leaf = 2 * pair_of(3, 4);
    nodes     = '{leaf, 0, 0, level2, level2, 0, 0, deep_leaf, 0};
    value = standard_node(device);
    value[15:0]  = 16'd2450;
    value[31:16] = 16'd1000;
    load_node(device, value);
    value = standard_node(level3);
    value[15:0]  = 16'd3400;
    value[31:16] = 16'd3100;
    load_node(level3, value);
    ahb_idle(4);
    foreach (addresses[i]) begin
      void'(request(PROBE_SESSION, device, 3, pdu_pair(addresses[i], 1), reasons[i]));
      wait_drained();
      expected = make_verdict(user_of(PROBE_SESSION, device, 1'b0), reasons[i] == 0, reasons[i], depths[i], nodes[i]);
      if (last_record != expected)
        fail($sformatf("A = %0d gave record %08h (reason %0d depth %0d node %0d), expected reason %0d depth %0d node %0d",
                       addresses[i], last_record, last_record[19:17], last_record[22:20], last_record[31:23],
                       reasons[i], depths[i], nodes[i]));
    end
    load_node(device, standard_node(device));
    load_node(level3, standard_node(level3));
    ahb_idle(4);
    case_name = "";
  endtask

  int write_errors  = 0;
  int write_okays   = 0;
  int reset_gaps[2] = '{3, 40};

  // A high-word write waiting when rst_n asserts, gap hclk cycles after its
  // low word. OKAY means that the node was written. ERROR leaves the outcome
  // unknown, but the node holds its old or its new 64 bits.
  task automatic write_across_core_reset(int gap, int cycle);
    bit [63:0] old_value;
    bit [63:0] new_value;
    bit [31:0] low;
    bit [31:0] high;
    bit [31:0] rdata;
    bit        resp;
    bit        read_resp;
    int        waits;
    bit        aborted;

    case_name = $sformatf("write across rst_n (low word %0d cycles ahead, rst_n in cycle %0d)", gap, cycle);
    old_value = rule_view[300];
    new_value = random64();
    ahb_write(RULE_BASE + 8 * 300, new_value[31:0]);
    ahb_idle(gap);
    fork
      ahb_access(1'b1, RULE_BASE + 8 * 300 + 4, new_value[63:32], 3'd2, rdata, resp, waits, aborted);
      begin
        repeat (cycle) @(posedge hclk);
        #7;
        core_reset_pulse();
      end
    join
    stage_valid    = 1'b0;
    stage_busy_end = 0;
    capture_valid  = 1'b0;
    if (aborted || waits > BOUND_TABLE)
      fail($sformatf("high-word write gave resp %0d after %0d waits, bound %0d", resp, waits, BOUND_TABLE));
    wait_core_ready();
    ahb_access(1'b0, RULE_BASE + 8 * 300, '0, 3'd2, low, read_resp, waits, aborted);
    ahb_access(1'b0, RULE_BASE + 8 * 300 + 4, '0, 3'd2, high, read_resp, waits, aborted);
    if ({high, low} != old_value && {high, low} != new_value)
      fail($sformatf("node 300 reads %016h, neither old %016h nor new %016h", {high, low}, old_value, new_value));
    else if (!resp && {high, low} != new_value)
      fail($sformatf("node 300 reads its old value %016h after an OKAY write", {high, low}));
    if (resp)
      write_errors++;
    else
      write_okays++;
    rule_view[300] = {high, low};
    rule_load(300, {high, low});
    case_name = "";
  endtask

  task automatic case_write_across_reset();
    bit [63:0] value;
    bit [31:0] rdata;
    bit        resp;
    bit        aborted;
    int        undisturbed;

    wait_drained();
    load_node(300, standard_node(300));
    ahb_idle(80);
    value = random64();
    ahb_write(RULE_BASE + 8 * 300, value[31:0]);
    ahb_access(1'b1, RULE_BASE + 8 * 300 + 4, value[63:32], 3'd2, rdata, resp, undisturbed, aborted);
    stage_valid = 1'b0;
    rule_view[300] = value;
    rule_load(300, value);
    foreach (reset_gaps[g])
      for (int cycle = 0; cycle <= undisturbed + 1; cycle++)
        write_across_core_reset(reset_gaps[g], cycle);
    $display("high-word writes across rst_n: %0d OKAY, %0d ERROR", write_okays, write_errors);
    if (write_okays == 0 || write_errors == 0)
      fail_as("write across rst_n", "rst_n never cut a waiting write, or never came too late for one");
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin : watchdog
    #(2_000_000);
    fail("watchdog: run did not finish in 2 ms");
    finish_run();
  end

  // A second seed runs the test again in the same run, from the state the
  // first left, to save a run.
  int second_seed = 0;

  function automatic void set_seed(int value);
    rng_state = 32'h2545F491 ^ (32'(value) * 32'h9E3779B9);
    if (rng_state == 0)
      rng_state = 1;
  endfunction

  task automatic run_test();
    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "registers":    test_registers();
      "order":        test_order();
      "session":      test_session();
      "tree_load":    test_tree_load();
      "reset":        test_reset();
      "protocol":     test_protocol();
      "backpressure": test_backpressure(500);
      "mixed":        test_mixed(600);
      default: begin
        if (!case_test())
          fail($sformatf("unknown test %s", test_name));
      end
    endcase
  endtask

  // Cases of release 1.2.1, after the test of their run or alone. Each has
  // one call site, since Verilator inlines every task at each call.
  function automatic bit case_test();
    case (test_name)
      "half_written", "high_first", "interleaved", "between_pair", "unpaired_low",
      "staged_reset", "session_words", "low_above_high", "write_across_reset": return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  task automatic run_cases();
    if (test_name == "tree_load" || test_name == "half_written")
      case_half_written(test_name == "tree_load" ? below(64) : 12);
    if (test_name == "registers" || test_name == "unpaired_low")
      case_unpaired_low(11);
    if (test_name == "registers" || test_name == "high_first")
      case_high_first(13);
    if (test_name == "registers" || test_name == "interleaved")
      case_interleaved(15, 16);
    if (test_name == "registers" || test_name == "between_pair")
      case_between_pair(17, 18);
    if (test_name == "reset" || test_name == "staged_reset") begin
      for (int core = 0; core < 2; core++)
        case_staged_reset(60, core);
    end
    if (test_name == "reset" || test_name == "write_across_reset")
      case_write_across_reset();
    if (test_name == "session" || test_name == "session_words")
      case_session_words(90, 30);
    if (test_name == "protocol" || test_name == "low_above_high")
      case_low_above_high();
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("second_seed=%d", second_seed));
    set_seed(seed);
    foreach (last_txn[s]) begin
      last_txn[s]  = '0;
      last_unit[s] = '0;
      last_fc[s]   = '0;
    end
    foreach (rule_view[n])
      rule_view[n] = '0;
    clear_core_model();
    $display("dpi_classifier_tb: test %s, seed %0d, clk period %0.2f ns", test_name, seed, period_ns);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #3.7;
        forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
      end
    join_none

    // Power-on reset, longer than the minimum
    rst_n   = 1'b0;
    hresetn = 1'b0;
    #(3.0 * RESET_NS);
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    #5.3;
    rst_n = 1'b1;
    @(posedge hclk);
    armed = 1'b1;
    wait_core_ready();
    load_standard_trees();
    ahb_idle(4);

    run_test();
    if (second_seed != 0) begin
      wait_drained();
      set_seed(second_seed);
      $display("dpi_classifier_tb: test %s again, seed %0d", test_name, second_seed);
      run_test();
    end
    wait_drained();
    run_cases();

    wait_drained();
    $display("%0d ADUs accepted, %0d records checked, %0d AHB transfers, ahb_hrdata held in %0d hclk cycles",
             accepted_count, record_count, ahb_count, hrdata_cycles);
    if (max_wait_register > 0 || max_wait_table > 0 || max_wait_staged > 0)
      $display("longest AHB waits: register %0d, table %0d, table after a staged word %0d hclk cycles",
               max_wait_register, max_wait_table, max_wait_staged);
    finish_run();
  end

endmodule
