// ============================================================================
// classifier_model_pkg.sv: reference model of the rule classifier
// ============================================================================

`timescale 1ns/1ps

package classifier_model_pkg;

  // ==========================================================================
  // Types and codes
  // ==========================================================================

  typedef byte unsigned byte_q_t[$];
  typedef bit [31:0]    verdict_q_t[$];
  typedef bit [63:0]    node_q_t[$];

  localparam int REASON_PASS        = 0;
  localparam int REASON_MALFORMED   = 1;
  localparam int REASON_UNSUPPORTED = 2;
  localparam int REASON_NO_RULE     = 3;
  localparam int REASON_DENIED      = 4;
  localparam int REASON_VALUE       = 5;
  localparam int REASON_UNMATCHED   = 6;

  localparam int NODES    = 512;
  localparam int SESSIONS = 512;
  localparam int MAX_DEPTH = 6;
  localparam int HISTORY  = 16;

  typedef struct {
    bit          malformed;
    bit          unsupported;
    bit          response;
    bit [15:0]   txn;
    bit [7:0]    unit;
    bit [7:0]    fc;
    int          access_class;
    int unsigned address;
    int unsigned quantity;
    bit          write;
    int unsigned value;
  } adu_t;

  // ==========================================================================
  // ADU parser
  // ==========================================================================

  function automatic int unsigned word_at(byte_q_t bytes, int index);
    /* verilator no_inline_task */
    return (int'(bytes[index]) << 8) | int'(bytes[index + 1]);
  endfunction

  function automatic adu_t parse_adu(byte_q_t bytes, bit keep_ok, bit response);
    /* verilator no_inline_task */
    adu_t        adu;
    int          total;
    int unsigned count;
    int unsigned largest;

    adu = '{default: 0};
    adu.response = response;
    total = bytes.size();

    // Transfer and header
    if (!keep_ok || total > 260 || total < 8) begin
      adu.malformed = 1;
      return adu;
    end
    adu.txn  = 16'(word_at(bytes, 0));
    adu.unit = bytes[6];
    adu.fc   = bytes[7];
    if (word_at(bytes, 2) != 0 || word_at(bytes, 4) != int'(total - 6)) begin
      adu.malformed = 1;
      return adu;
    end
    if (response)
      return adu;

    // Function codes
    case (adu.fc)
      8'd1, 8'd2, 8'd3, 8'd4: begin
        adu.access_class = (adu.fc <= 2) ? 0 : 1;
        if (total != 12) begin
          adu.malformed = 1;
          return adu;
        end
        adu.address  = word_at(bytes, 8);
        adu.quantity = word_at(bytes, 10);
        if (adu.quantity < 1 || adu.quantity > ((adu.fc <= 2) ? 2000 : 125))
          adu.malformed = 1;
      end
      8'd5, 8'd6: begin
        adu.access_class = (adu.fc == 5) ? 2 : 3;
        adu.write = 1;
        if (total != 12) begin
          adu.malformed = 1;
          return adu;
        end
        adu.address  = word_at(bytes, 8);
        adu.quantity = 1;
        adu.value    = word_at(bytes, 10);
        if (adu.fc == 5) begin
          if (adu.value == 16'hFF00)
            adu.value = 1;
          else if (adu.value != 0)
            adu.malformed = 1;
        end
      end
      8'd15, 8'd16: begin
        adu.access_class = (adu.fc == 15) ? 2 : 3;
        adu.write = 1;
        if (total < 13) begin
          adu.malformed = 1;
          return adu;
        end
        adu.address  = word_at(bytes, 8);
        adu.quantity = word_at(bytes, 10);
        count        = bytes[12];
        if (adu.fc == 15) begin
          if (adu.quantity < 1 || adu.quantity > 1968 || count != (adu.quantity + 7) / 8) begin
            adu.malformed = 1;
            return adu;
          end
        end else begin
          if (adu.quantity < 1 || adu.quantity > 123 || count != 2 * adu.quantity) begin
            adu.malformed = 1;
            return adu;
          end
        end
        if (total != 13 + int'(count)) begin
          adu.malformed = 1;
          return adu;
        end
        largest = 0;
        for (int i = 0; i < int'(adu.quantity); i++) begin
          if (adu.fc == 15) begin
            if (bytes[13 + i / 8][i % 8])
              largest = 1;
          end else if (word_at(bytes, 13 + 2 * i) > largest) begin
            largest = word_at(bytes, 13 + 2 * i);
          end
        end
        adu.value = largest;
      end
      default: begin
        adu.unsupported = 1;
        return adu;
      end
    endcase

    if (adu.address + adu.quantity - 1 > 65535)
      adu.malformed = 1;
    return adu;
  endfunction

  // ==========================================================================
  // Rule table image
  // ==========================================================================

  // Each node keeps its recent values. A value became visible at some cycle
  // between its from and to marks, so a walk overlapping that span may see
  // either neighbour.
  node_q_t rule_value[NODES];
  int      rule_from[NODES][$];
  int      rule_to[NODES][$];

  function automatic void rule_load(int node, bit [63:0] value);
    rule_value[node].delete();
    rule_from[node].delete();
    rule_to[node].delete();
    rule_value[node].push_back(value);
    rule_from[node].push_back(0);
    rule_to[node].push_back(0);
  endfunction

  function automatic void rule_write(int node, bit [63:0] value, int from, int to);
    rule_value[node].push_back(value);
    rule_from[node].push_back(from);
    rule_to[node].push_back(to);
    if (rule_value[node].size() > HISTORY) begin
      void'(rule_value[node].pop_front());
      void'(rule_from[node].pop_front());
      void'(rule_to[node].pop_front());
    end
  endfunction

  // A write still waiting on the AHB side is entered with a far to mark,
  // which its completion then sets
  function automatic void rule_settle(int node, int to);
    if (rule_to[node].size() > 0)
      rule_to[node][rule_to[node].size() - 1] = to;
  endfunction

  function automatic bit [63:0] rule_latest(int node);
    if (rule_value[node].size() == 0)
      return 64'h0;
    return rule_value[node][rule_value[node].size() - 1];
  endfunction

  function automatic node_q_t rule_candidates(int node, int first_cycle, int last_cycle);
    node_q_t values;
    int      sure;
    int      last;

    if (rule_value[node].size() == 0) begin
      values.push_back(64'h0);
      return values;
    end
    sure = 0;
    last = 0;
    foreach (rule_value[node][i]) begin
      if (rule_to[node][i] <= first_cycle)
        sure = i;
      if (rule_from[node][i] <= last_cycle)
        last = i;
    end
    if (last < sure)
      last = sure;
    for (int i = sure; i <= last; i++)
      values.push_back(rule_value[node][i]);
    return values;
  endfunction

  // ==========================================================================
  // Verdicts
  // ==========================================================================

  function automatic bit [31:0] make_verdict(bit [15:0] user, bit pass, int reason, int depth, int node);
    /* verilator no_inline_task */
    return {9'(node), 3'(depth), 3'(reason), pass, user};
  endfunction

  function automatic void add_unique(ref verdict_q_t list, input bit [31:0] verdict);
    foreach (list[i])
      if (list[i] == verdict)
        return;
    list.push_back(verdict);
  endfunction

  function automatic bit response_matches(adu_t adu, bit [63:0] entry);
    /* verilator no_inline_task */
    return entry[31] && adu.txn == entry[15:0] && adu.unit == entry[23:16] && adu.fc[6:0] == entry[30:24];
  endfunction

  // Every verdict allowed for one ADU, given its session entry and the span
  // of cycles from acceptance to record in which its walk took place.
  function automatic verdict_q_t classify(adu_t adu, bit [15:0] user, bit [63:0] entry,
                                          int first_cycle, int last_cycle);
    verdict_q_t  result;
    int          frontier[$];
    int          next[$];
    node_q_t     values;
    bit [15:0]   low;
    bit [15:0]   high;
    bit [7:0]    child;
    bit [3:0]    access;
    bit [15:0]   vmax;
    int unsigned last_address;

    if (adu.malformed) begin
      result.push_back(make_verdict(user, 0, REASON_MALFORMED, 0, 0));
      return result;
    end
    if (adu.response) begin
      if (response_matches(adu, entry))
        result.push_back(make_verdict(user, 1, REASON_PASS, 0, 0));
      else
        result.push_back(make_verdict(user, 0, REASON_UNMATCHED, 0, 0));
      return result;
    end
    if (adu.unsupported) begin
      result.push_back(make_verdict(user, 0, REASON_UNSUPPORTED, 0, 0));
      return result;
    end

    // Tree walk over every combination of candidate nodes
    last_address = adu.address + adu.quantity - 1;
    frontier.push_back(int'(user[14:9]));
    for (int depth = 1; depth <= MAX_DEPTH; depth++) begin
      next.delete();
      foreach (frontier[f]) begin
        values = rule_candidates(frontier[f], first_cycle, last_cycle);
        foreach (values[v]) begin
          low    = values[v][15:0];
          high   = values[v][31:16];
          child  = values[v][39:32];
          access = values[v][43:40];
          vmax   = values[v][59:44];
          // A node with lo > hi matches nothing and sends every A above hi
          // right, including an A below lo
          if (adu.address < low || adu.address > high) begin
            if (child == 0 || depth == MAX_DEPTH)
              add_unique(result, make_verdict(user, 0, REASON_NO_RULE, depth, 0));
            else
              next.push_back(2 * int'(child) + ((adu.address > high) ? 1 : 0));
          end else if (!access[adu.access_class] || last_address > high) begin
            add_unique(result, make_verdict(user, 0, REASON_DENIED, depth, frontier[f]));
          end else if (adu.write && adu.value > vmax) begin
            add_unique(result, make_verdict(user, 0, REASON_VALUE, depth, frontier[f]));
          end else begin
            add_unique(result, make_verdict(user, 1, REASON_PASS, depth, frontier[f]));
          end
        end
      end
      if (next.size() == 0)
        break;
      frontier = next;
    end
    return result;
  endfunction

  // ==========================================================================
  // Session update
  // ==========================================================================

  function automatic bit [63:0] session_next(bit [63:0] entry, adu_t adu, bit pass);
    /* verilator no_inline_task */
    bit [63:0] updated;

    updated = entry;
    if (pass && !adu.response) begin
      updated[15:0]  = adu.txn;
      updated[23:16] = adu.unit;
      updated[30:24] = adu.fc[6:0];
      updated[31]    = 1'b1;
      updated[47:32] = entry[47:32] + 16'd1;
    end else if (pass) begin
      updated[31] = 1'b0;
    end else begin
      updated[63:48] = entry[63:48] + 16'd1;
    end
    return updated;
  endfunction

endpackage
