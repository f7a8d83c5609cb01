// ============================================================================
// rpn_fft_monitor.sv  Bank, unload and twiddle schedule of the engine, per cycle
// ============================================================================
// Watches the engine from inside, on its own gated clock, and checks every
// cycle that it runs against the specification (section 3.3.5):
//   - stages 2 to 11 read and write 2B words a cycle (8 at B = 4) on as many
//     banks, the two words of each unit being n and n + 2^p, and stage 1
//     writes 2 min(B, 2) words a cycle (4 at B = 4) on different banks;
//   - every stage reads (stages 2 to 11) and writes (stages 1 to 11) each of
//     the 2,048 words once, stage s writing the record set when s is odd
//     and reading the set that stage s - 1 wrote;
//   - unload bin k reads bitrev11(k) and bitrev11(2048 - k), from two banks
//     of the record set (bin 0 one read);
//   - units that share a twiddle table take exponents equal or a multiple of
//     512 (90 degrees) apart, and the one read of the table serves each of
//     them: the address it requests is the entry that each unit needs.
// The bank of a word is computed here from the specification's formula, not
// taken from the RTL. Requests are matched to their issue two clock edges
// earlier, and writes to their slot two edges earlier.
module rpn_fft_monitor #(
  parameter int BUTTERFLIES = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // Issue of stages 2 to 11 and the unload
  input  logic                         issue_valid,
  input  logic                         issue_unload,
  input  logic [3:0]                   issue_stage,
  input  logic [9:0]                   issue_step,

  // Bank read requests, two edges after their issue
  input  logic [2*BUTTERFLIES-1:0]       request_valid,
  input  logic [2*BUTTERFLIES-1:0][10:0] request_index,
  input  logic                           request_set,

  // Slots at the write point, and the bank writes two edges later
  input  logic                           late_valid,
  input  logic [3:0]                     late_stage,
  input  logic [9:0]                     late_step,
  input  logic [2*BUTTERFLIES-1:0]       write_valid,
  input  logic [2*BUTTERFLIES-1:0][10:0] write_index,
  input  logic                           write_set,

  // Twiddle requests and the table addresses they give
  input  logic [3:0]                     slot_stage,
  input  logic [BUTTERFLIES-1:0]         twiddle_valid,
  input  logic [BUTTERFLIES-1:0][9:0]    twiddle_exponent,
  input  logic [(BUTTERFLIES == 1 ? 1 : 2)-1:0]      table_request,
  input  logic [(BUTTERFLIES == 1 ? 1 : 2)-1:0][7:0] table_address
);

  localparam int PORTS      = 2 * BUTTERFLIES;
  localparam int TABLES     = (BUTTERFLIES == 1) ? 1 : 2;
  localparam int STAGE_LAST = (1024 + BUTTERFLIES - 1) / BUTTERFLIES - 1;
  localparam int FIRST_LAST = (BUTTERFLIES == 1) ? 1023 : 511;
  localparam int REPORTS    = 3;

  // Butterflies in every cycle; three units leave some cycles short
  localparam int STAGE_UNITS = (BUTTERFLIES == 3) ? 0 : BUTTERFLIES;
  localparam int FIRST_UNITS = (BUTTERFLIES == 1) ? 1 : 2;

  function automatic logic [2:0] bank_of(input logic [10:0] n);
    return {n[2] ^ n[5] ^ n[8], n[1] ^ n[4] ^ n[5] ^ n[7] ^ n[10], n[0] ^ n[3] ^ n[6] ^ n[9]};
  endfunction

  function automatic logic [10:0] bit_reverse(input logic [10:0] value);
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      bit_reverse[bit_index] = value[10 - bit_index];
    end
  endfunction

  function automatic int table_of(input int unit);
    return (BUTTERFLIES >= 3) ? unit / 2 : unit;
  endfunction

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  int  errors = 0;
  int  kind_errors [string];
  int  read_stages = 0;
  int  write_stages = 0;
  int  unload_bins = 0;
  int  bank_cycles = 0;
  int  twiddle_cycles = 0;
  int  shared_reads = 0;
  bit  stop_on_error = 0;

  initial begin
    stop_on_error = $test$plusargs("monitor_stop");
  end

  // The first few faults of each kind are printed
  function automatic void report(input string kind, input string text);
    errors++;
    if (!kind_errors.exists(kind)) begin
      kind_errors[kind] = 0;
    end
    kind_errors[kind]++;
    if (kind_errors[kind] <= REPORTS) begin
      $display("ERROR monitor: %s", text);
    end
    if (stop_on_error) begin
      $display("BENCH FAIL: schedule monitor, %s", text);
      $finish;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Issue and slot history, two edges deep
  // --------------------------------------------------------------------------
  logic [1:0]      past_issue;
  logic [1:0]      past_unload;
  logic [1:0][3:0] past_stage;
  logic [1:0][9:0] past_step;
  logic [1:0]      past_late;
  logic [1:0][3:0] past_late_stage;
  logic [1:0][9:0] past_late_step;

  // Words seen in the current stage, and the sets of the current record
  bit   read_seen  [2048];
  bit   write_seen [2048];
  int   read_count;
  int   write_count;
  int   read_stage;
  int   write_stage;
  logic record_set;
  logic unload_set;
  bit   record_known;
  bit   unload_known;

  task automatic clear_state();
    past_issue  = '0;
    past_late   = '0;
    read_count  = 0;
    write_count = 0;
    read_stage  = 0;
    write_stage = 0;
    record_known = 0;
    unload_known = 0;
    foreach (read_seen[n]) begin
      read_seen[n]  = 0;
      write_seen[n] = 0;
    end
  endtask

  initial begin
    clear_state();
  end

  // --------------------------------------------------------------------------
  // Per cycle
  // --------------------------------------------------------------------------
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_state();
    end else begin
      check_reads();
      check_writes();
      check_twiddles();
      past_issue  = {past_issue[0], issue_valid};
      past_unload = {past_unload[0], issue_unload};
      past_stage  = {past_stage[0], issue_stage};
      past_step   = {past_step[0], issue_step};
      past_late       = {past_late[0], late_valid};
      past_late_stage = {past_late_stage[0], late_stage};
      past_late_step  = {past_late_step[0], late_step};
    end
  end

  // Banks of one cycle's valid ports are all different
  function automatic void distinct_banks(input string side, input string what, input logic [PORTS-1:0] valid,
                                         input logic [PORTS-1:0][10:0] index);
    logic [7:0] used;
    used = '0;
    for (int port = 0; port < PORTS; port++) begin
      if (valid[port]) begin
        if (used[bank_of(index[port])]) begin
          report({side, " bank"}, $sformatf("%s: two on bank %0d (port %0d, word %0d)", what, bank_of(index[port]), port,
                           index[port]));
        end
        used[bank_of(index[port])] = 1'b1;
      end
    end
  endfunction

  // Butterfly operand pairs: port 2u holds n, port 2u + 1 holds n + 2^p
  function automatic void check_pairs(input string side, input string what, input int stage,
                                      input logic [PORTS-1:0] valid,
                                      input logic [PORTS-1:0][10:0] index);
    logic [10:0] span;
    span = 11'd1 << (11 - stage);
    for (int unit = 0; unit < BUTTERFLIES; unit++) begin
      if (valid[2 * unit] != valid[2 * unit + 1]) begin
        report({side, " pair"}, $sformatf("%s: unit %0d has one of its two words", what, unit));
      end else if (valid[2 * unit] && ((index[2 * unit] & span) != 0 || index[2 * unit + 1] != (index[2 * unit] | span))) begin
        report({side, " pair"}, $sformatf("%s: unit %0d pairs words %0d and %0d", what, unit, index[2 * unit], index[2 * unit + 1]));
      end
    end
  endfunction

  task automatic check_reads();
    string what;
    int    stage;
    int    step;
    int    count;
    stage = int'(past_stage[1]);
    step  = int'(past_step[1]);
    count = $countones(request_valid);
    if (!past_issue[1]) begin
      if (count != 0) begin
        report("idle", $sformatf("%0d bank reads with no issue", count));
      end
    end else if (past_unload[1]) begin
      // Unload bin k
      what = $sformatf("unload bin %0d", step);
      unload_bins++;
      if (request_valid[0] !== 1'b1 || request_valid[1] !== (step != 0) || (request_valid >> 2) != 0) begin
        report("unload", $sformatf("%s: read ports %b", what, request_valid));
      end
      if (request_index[0] != bit_reverse(11'(step))) begin
        report("unload", $sformatf("%s: reads word %0d for X[k], not %0d", what, request_index[0], bit_reverse(11'(step))));
      end
      if (step != 0 && request_index[1] != bit_reverse(11'(2048 - step))) begin
        report("unload", $sformatf("%s: reads word %0d for X[2048 - k], not %0d", what, request_index[1],
                         bit_reverse(11'(2048 - step))));
      end
      if (unload_known && request_set != unload_set) begin
        report("read set", $sformatf("%s: reads set %0d, the spectrum is in set %0d", what, request_set, unload_set));
      end
      distinct_banks("unload", what, request_valid, request_index);
    end else begin
      // Stage 2 to 11 reads
      what = $sformatf("stage %0d step %0d reads", stage, step);
      bank_cycles++;
      if (stage < 2 || stage > 11) begin
        report("stage", $sformatf("%s: issued stage out of range", what));
      end
      if (STAGE_UNITS != 0 && count != 2 * STAGE_UNITS) begin
        report("read count", $sformatf("%s: %0d reads, %0d expected", what, count, 2 * STAGE_UNITS));
      end
      if (record_known && request_set != (record_set ^ stage[0])) begin
        report("read set", $sformatf("%s: from set %0d, stage %0d wrote set %0d", what, request_set, stage - 1,
                         record_set ^ stage[0]));
      end
      distinct_banks("read", what, request_valid, request_index);
      check_pairs("read", what, stage, request_valid, request_index);
      if (stage != read_stage) begin
        if (read_count != 0) begin
          report("read whole", $sformatf("stage %0d read %0d words before stage %0d began", read_stage, read_count, stage));
        end
        read_stage = stage;
        read_count = 0;
        foreach (read_seen[n]) read_seen[n] = 0;
      end
      for (int port = 0; port < PORTS; port++) begin
        if (request_valid[port]) begin
          if (read_seen[request_index[port]]) begin
            report("read twice", $sformatf("%s: word %0d read twice in the stage", what, request_index[port]));
          end else begin
            read_count++;
          end
          read_seen[request_index[port]] = 1;
        end
      end
      if (step == STAGE_LAST) begin
        if (read_count != 2048) begin
          report("read whole", $sformatf("stage %0d read %0d different words, 2048 expected", stage, read_count));
        end else begin
          read_stages++;
        end
        read_count = 0;
        read_stage = 0;
        foreach (read_seen[n]) read_seen[n] = 0;
      end
    end
  endtask

  task automatic check_writes();
    string what;
    int    stage;
    int    step;
    int    count;
    int    last;
    stage = int'(past_late_stage[1]);
    step  = int'(past_late_step[1]);
    count = $countones(write_valid);
    if (!past_late[1]) begin
      if (count != 0) begin
        report("idle", $sformatf("%0d bank writes with no slot", count));
      end
      return;
    end
    what = $sformatf("stage %0d step %0d writes", stage, step);
    last = (stage == 1) ? FIRST_LAST : STAGE_LAST;
    if (stage == 1 && count != 2 * FIRST_UNITS) begin
      report("write count", $sformatf("%s: %0d writes, %0d expected", what, count, 2 * FIRST_UNITS));
    end
    if (stage != 1 && STAGE_UNITS != 0 && count != 2 * STAGE_UNITS) begin
      report("write count", $sformatf("%s: %0d writes, %0d expected", what, count, 2 * STAGE_UNITS));
    end

    // Stage 1 names the record set; odd stages write it, even stages the other
    if (stage == 1 && step == 0) begin
      record_set   = write_set;
      record_known = 1;
    end
    if (record_known && write_set != (record_set ^ !stage[0])) begin
      report("write set", $sformatf("%s: to set %0d, record set %0d", what, write_set, record_set));
    end
    distinct_banks("write", what, write_valid, write_index);
    check_pairs("write", what, stage, write_valid, write_index);
    if (stage != write_stage) begin
      if (write_count != 0) begin
        report("write whole", $sformatf("stage %0d wrote %0d words before stage %0d began", write_stage, write_count, stage));
      end
      write_stage = stage;
      write_count = 0;
      foreach (write_seen[n]) write_seen[n] = 0;
    end
    for (int port = 0; port < PORTS; port++) begin
      if (write_valid[port]) begin
        if (write_seen[write_index[port]]) begin
          report("write twice", $sformatf("%s: word %0d written twice in the stage", what, write_index[port]));
        end else begin
          write_count++;
        end
        write_seen[write_index[port]] = 1;
      end
    end
    if (step == last) begin
      if (write_count != 2048) begin
        report("write whole", $sformatf("stage %0d wrote %0d different words, 2048 expected", stage, write_count));
      end else begin
        write_stages++;
      end
      if (stage == 11 && record_known) begin
        unload_set   = record_set;
        unload_known = 1;
      end
      write_count = 0;
      write_stage = 0;
      foreach (write_seen[n]) write_seen[n] = 0;
    end
  endtask

  // Entry of the octant table that exponent e needs; the 45 degree constant
  // (e[8] set, e[7:0] zero) needs none
  function automatic logic [7:0] entry_of(input logic [9:0] e);
    return e[8] ? 8'd0 - e[7:0] : e[7:0];
  endfunction

  task automatic check_twiddles();
    string what;
    int    users;
    int    first;
    if (twiddle_valid == '0) begin
      return;
    end
    what = $sformatf("stage %0d twiddles", slot_stage);
    twiddle_cycles++;

    // Units of each stage: all of them in stages 2 to 11, and in stage 1
    // one unit on each table (units 0 and 2 at B = 4)
    if (BUTTERFLIES == 4) begin
      if (slot_stage == 4'd1 && twiddle_valid != 4'b0101) begin
        report("units", $sformatf("%s: units %b request twiddles", what, twiddle_valid));
      end
      if (slot_stage != 4'd1 && twiddle_valid != 4'b1111) begin
        report("units", $sformatf("%s: units %b request twiddles", what, twiddle_valid));
      end
    end
    for (int number = 0; number < TABLES; number++) begin
      users = 0;
      first = -1;
      for (int unit = 0; unit < BUTTERFLIES; unit++) begin
        if (table_of(unit) == number && twiddle_valid[unit]) begin
          users++;
          if (first < 0) begin
            first = unit;
          end else if (((twiddle_exponent[unit] - twiddle_exponent[first]) & 10'h1FF) != 0) begin
            report("quarter", $sformatf("%s: units %0d and %0d of table %0d take exponents %0d and %0d, not a multiple of 90 degrees apart",
                             what, first, unit, number, twiddle_exponent[first], twiddle_exponent[unit]));
          end
          if (!table_request[number]) begin
            report("entry", $sformatf("%s: table %0d not read for unit %0d", what, number, unit));
          end else if (!(twiddle_exponent[unit][8] && twiddle_exponent[unit][7:0] == 8'd0)
                       && table_address[number] != entry_of(twiddle_exponent[unit])) begin
            report("entry", $sformatf("%s: table %0d read at entry %0d, unit %0d needs entry %0d (exponent %0d)",
                             what, number, table_address[number], unit, entry_of(twiddle_exponent[unit]),
                             twiddle_exponent[unit]));
          end
        end
      end
      if (users > 1) begin
        shared_reads++;
      end
    end
  endtask

endmodule
