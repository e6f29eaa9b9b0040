// Self-checking testbench of the lookup partition acl_lookup at its ports.
module acl_lookup_tb;
  import daman_acl_pkg::WAYS;
  import daman_acl_pkg::KEY_BITS;
  import daman_acl_pkg::PRIO_BITS;
  import daman_acl_pkg::ACTION_BITS;
  import daman_acl_pkg::LOOKUP_CHAINS;

  // FIGURES OF THE SPECIFICATION
  // Interface, rule tables and partition ports
  localparam int ROWS          = 64;
  localparam int WORD_BITS     = 256;
  localparam int FIELD_BITS    = 24;    // priority, action and valid of one way
  localparam int STAGE_WORDS   = 8;
  localparam int PRIORITY_ROW  = 15;    // macro number of the priority macro
  localparam int ADDR_BSEL_LO  = 8;
  localparam int ADDR_BSEL_HI  = 9;
  localparam int LATENCY       = 4;     // a key sampled at edge n gives its hit after edge n + 4

  // BENCH SETTINGS
  localparam int RESET_CYCLES  = 12;
  localparam int SETTLE_CYCLES = 4;     // idle edges after a reset release
  localparam int GAP_CYCLES    = 3;     // last staging word to write slot
  localparam int DRAIN_CYCLES  = 6;     // write slot to the next staging word
  localparam int QUIET_CYCLES  = 8;     // no lookup around a bucket select change
  localparam int TIE_POOL      = 4;
  localparam int HISTORY       = 16;
  localparam int MAX_ERRORS    = 20;
  localparam int WATCHDOG      = 100000; // cycles

  // PORTS
  logic                     clk;
  logic                     rst_n;
  logic                     key_valid;
  logic                     key_write;
  logic [KEY_BITS-1:0]      key_data;
  logic                     cfg_valid;
  logic [3:0]               cfg_addr;
  logic [31:0]              cfg_wdata;
  logic                     hit_found;
  logic [PRIO_BITS-1:0]     hit_prio;
  logic [ACTION_BITS-1:0]   hit_action;
  logic                     scan_en;
  logic                     scan_mode;
  logic [LOOKUP_CHAINS-1:0] scan_in;
  logic [LOOKUP_CHAINS-1:0] scan_out;

  acl_lookup dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .key_valid  (key_valid),
    .key_write  (key_write),
    .key_data   (key_data),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .hit_found  (hit_found),
    .hit_prio   (hit_prio),
    .hit_action (hit_action),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN STATE
  int     seed;
  real    period_ns;
  longint cycle;            // rising edges of clk so far
  longint check_from;       // first edge whose falling edge is checked
  bit     checking;
  int     errors;
  int     lookups_checked;
  int     hits_checked;
  int     idle_checked;
  int     bench_errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // REFERENCE MODEL
  // Interface, rule tables: way w of bucket b is row b of way macro w, and
  // row b of the priority macro holds 24 bits per way.
  logic [WORD_BITS-1:0] way_word   [WAYS][ROWS];
  bit                   way_known  [WAYS][ROWS];
  logic [WORD_BITS-1:0] prio_word  [ROWS];
  bit                   prio_known [ROWS];
  logic [WORD_BITS-1:0] staging;
  logic [6:0]           bucket_sel [6];

  function automatic void reset_model();
    staging = '0;
    for (int i = 0; i < 6; i++)
      bucket_sel[i] = 7'(i);
  endfunction

  function automatic logic [5:0] bucket_of(logic [KEY_BITS-1:0] key);
    logic [5:0] bucket;
    for (int i = 0; i < 6; i++)
      bucket[i] = key[bucket_sel[i]];
    return bucket;
  endfunction

  // Interface, rule tables: the matching way with the largest priority wins,
  // and the lowest way among equal priorities. No hit gives 0.
  function automatic void predict(input logic [KEY_BITS-1:0] key, output bit known, output bit found,
                                  output logic [PRIO_BITS-1:0] prio, output logic [ACTION_BITS-1:0] action);
    logic [5:0]            bucket;
    logic [FIELD_BITS-1:0] field;
    logic [KEY_BITS-1:0]   value;
    logic [KEY_BITS-1:0]   mask;
    bucket = bucket_of(key);
    known  = prio_known[bucket];
    found  = 0;
    prio   = '0;
    action = '0;
    for (int w = 0; w < WAYS; w++) begin
      field = prio_word[bucket][FIELD_BITS*w +: FIELD_BITS];
      if (field[23]) begin
        if (!way_known[w][bucket])
          known = 0;
        value = way_word[w][bucket][127:0];
        mask  = way_word[w][bucket][255:128];
        if (((key ^ value) & mask) == '0 && (!found || field[11:0] > prio)) begin
          found  = 1;
          prio   = field[11:0];
          action = field[22:12];
        end
      end
    end
  endfunction

  // EXPECTED OUTPUTS BY INPUT EDGE
  bit                     expect_found  [HISTORY];
  logic [PRIO_BITS-1:0]   expect_prio   [HISTORY];
  logic [ACTION_BITS-1:0] expect_action [HISTORY];
  bit                     expect_lookup [HISTORY];

  // Interface, partition ports: the staging words, bucket selects and write
  // slot are taken from the pins at each rising edge.
  always @(posedge clk) begin
    int  slot;
    bit  known;
    bit  found;
    logic [PRIO_BITS-1:0]   prio;
    logic [ACTION_BITS-1:0] action;
    cycle++;
    slot = int'(cycle % HISTORY);
    expect_found[slot]  = 0;
    expect_prio[slot]   = '0;
    expect_action[slot] = '0;
    expect_lookup[slot] = 0;
    if (!rst_n) begin
      reset_model();
    end else begin
      if (key_valid) begin
        predict(key_data, known, found, prio, action);
        if (!known) begin
          bench_errors++;
          fail($sformatf("bench error: lookup of bucket %0d, which holds an unwritten entry", bucket_of(key_data)));
        end
        expect_found[slot]  = found;
        expect_prio[slot]   = prio;
        expect_action[slot] = action;
        expect_lookup[slot] = 1;
      end
      if (cfg_valid) begin
        if (cfg_addr < STAGE_WORDS) begin
          staging[32*cfg_addr +: 32] = cfg_wdata;
        end else if (cfg_addr == ADDR_BSEL_LO) begin
          bucket_sel[0] = cfg_wdata[6:0];
          bucket_sel[1] = cfg_wdata[14:8];
          bucket_sel[2] = cfg_wdata[22:16];
          bucket_sel[3] = cfg_wdata[30:24];
        end else if (cfg_addr == ADDR_BSEL_HI) begin
          bucket_sel[4] = cfg_wdata[6:0];
          bucket_sel[5] = cfg_wdata[14:8];
        end
      end
      if (key_write && !key_valid) begin
        if (key_data[11:8] == 4'(PRIORITY_ROW)) begin
          prio_word[key_data[5:0]]  = staging;
          prio_known[key_data[5:0]] = 1;
        end else if (key_data[11:8] < WAYS) begin
          way_word[key_data[11:8]][key_data[5:0]]  = staging;
          way_known[key_data[11:8]][key_data[5:0]] = 1;
        end
      end
    end
  end

  // CHECKER
  // Interface, partition ports: outside a lookup hit_found, hit_prio and
  // hit_action are 0, so every falling edge after reset is checked.
  always @(negedge clk) begin
    int slot;
    if (checking && cycle >= check_from) begin
      slot = int'((cycle - LATENCY) % HISTORY);
      if ($isunknown({hit_found, hit_prio, hit_action}))
        fail($sformatf("unknown hit outputs %b %h %h", hit_found, hit_prio, hit_action));
      else if (hit_found !== expect_found[slot] || hit_prio !== expect_prio[slot] || hit_action !== expect_action[slot])
        fail($sformatf("%s of edge %0d: hit %0d prio %0d action %0d, expected hit %0d prio %0d action %0d",
                       expect_lookup[slot] ? "lookup" : "idle cycle", cycle - LATENCY,
                       hit_found, hit_prio, hit_action, expect_found[slot], expect_prio[slot], expect_action[slot]));
      if (!expect_lookup[slot])
        idle_checked++;
      else if (expect_found[slot])
        hits_checked++;
      if (expect_lookup[slot])
        lookups_checked++;
    end
  end

  // STIMULUS
  typedef struct {
    int                   macro;
    int                   row;
    int                   way;              // way of a priority field change
    logic [WORD_BITS-1:0] word;
    logic [23:0]          field;
    bit                   whole;            // word written as given
  } table_write_t;

  typedef enum {WRITE_IDLE, WRITE_STAGING, WRITE_GAP, WRITE_SLOT, WRITE_DRAIN} write_phase_t;

  table_write_t        pending [$];
  table_write_t        current;
  write_phase_t        write_phase;
  int                  stage_index;
  int                  write_wait;
  logic [KEY_BITS-1:0] last_key;
  logic [PRIO_BITS-1:0] tie_priority [TIE_POOL];
  int                  rule_rows [$];
  int                  rule_ways [$];
  int                  lookup_percent;

  function automatic logic [KEY_BITS-1:0] random_key();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [KEY_BITS-1:0] with_bucket(logic [KEY_BITS-1:0] key, int row);
    logic [KEY_BITS-1:0] result;
    result = key;
    for (int i = 0; i < 6; i++)
      result[bucket_sel[i]] = 1'(row >> i);
    return result;
  endfunction

  // Between lookups the key pins either hold the last key or change.
  function automatic logic [KEY_BITS-1:0] idle_key();
    if ($urandom_range(1) == 0)
      return last_key;
    return random_key();
  endfunction

  task automatic apply(input bit lookup, input bit write, input logic [KEY_BITS-1:0] data,
                       input bit configure, input logic [3:0] addr, input logic [31:0] wdata);
    key_valid = lookup;
    key_write = write;
    key_data  = data;
    cfg_valid = configure;
    cfg_addr  = addr;
    cfg_wdata = wdata;
    if (lookup)
      last_key = data;
    @(negedge clk);
  endtask

  task automatic idle(int cycles);
    for (int i = 0; i < cycles; i++)
      apply(0, 0, idle_key(), 0, 4'($urandom), $urandom);
  endtask

  task automatic lookup(logic [KEY_BITS-1:0] key);
    apply(1, 0, key, 0, 4'($urandom), $urandom);
  endtask

  // Interface, partition ports: a write slot has key_write high and
  // key_valid low, with the row in key_data[5:0] and the macro in [11:8].
  function automatic logic [KEY_BITS-1:0] slot_data(int macro, int row);
    logic [KEY_BITS-1:0] data;
    data       = random_key();
    data[5:0]  = 6'(row);
    data[11:8] = 4'(macro);
    return data;
  endfunction

  // One table write, with no lookup around it.
  task automatic write_table(int macro, int row, logic [WORD_BITS-1:0] word);
    for (int i = 0; i < STAGE_WORDS; i++)
      apply(0, 0, idle_key(), 1, 4'(i), word[32*i +: 32]);
    idle(GAP_CYCLES);
    apply(0, 1, slot_data(macro, row), 0, 4'($urandom), $urandom);
    idle(DRAIN_CYCLES);
  endtask

  task automatic write_rule(int row, int way, logic [127:0] value, logic [127:0] mask,
                            logic [11:0] prio, logic [10:0] action, bit valid);
    logic [WORD_BITS-1:0] row_word;
    write_table(way, row, {mask, value});
    row_word = prio_word[row];
    row_word[FIELD_BITS*way +: FIELD_BITS] = {valid, action, prio};
    write_table(PRIORITY_ROW, row, row_word);
  endtask

  // A lookup whose outcome the bench also states, as a check of the model.
  task automatic directed_lookup(logic [KEY_BITS-1:0] key, bit found, logic [11:0] prio, logic [10:0] action);
    bit                     known;
    bit                     model_found;
    logic [PRIO_BITS-1:0]   model_prio;
    logic [ACTION_BITS-1:0] model_action;
    predict(key, known, model_found, model_prio, model_action);
    if (!known || model_found != found || model_prio != prio || model_action != action) begin
      bench_errors++;
      fail($sformatf("bench error: the model gives hit %0d prio %0d action %0d, stated %0d %0d %0d",
                     model_found, model_prio, model_action, found, prio, action));
    end
    lookup(key);
    idle($urandom_range(3, 1));
  endtask

  // RANDOM RULES
  function automatic logic [127:0] random_mask();
    logic [127:0] mask;
    mask = '0;
    case ($urandom_range(6))
      0: mask = '0;
      1: mask[103:96] = '1;
      2: mask[95:80] = '1;
      3: mask[31:0] = ~32'(32'hFFFF_FFFF >> $urandom_range(32, 1));
      4: begin
        for (int i = 0; i < 128; i++)
          mask[i] = $urandom_range(15) == 0;
      end
      5: mask = '1;
      default: begin
        mask[103:96] = '1;
        mask[63:32]  = ~32'(32'hFFFF_FFFF >> $urandom_range(32, 1));
      end
    endcase
    return mask;
  endfunction

  function automatic logic [11:0] random_priority();
    if ($urandom_range(9) < 6)
      return tie_priority[$urandom_range(TIE_POOL - 1)];
    return 12'($urandom);
  endfunction

  // A rule change: value and mask, then the way's priority field.
  function automatic void queue_rule(int row, int way, bit valid);
    table_write_t entry;
    logic [127:0] value;
    value = with_bucket(random_key(), row);
    entry.macro = way;
    entry.row   = row;
    entry.way   = way;
    entry.word  = {random_mask(), value};
    entry.field = '0;
    entry.whole = 1;
    pending.push_back(entry);
    entry.macro = PRIORITY_ROW;
    entry.word  = '0;
    entry.field = {valid, 11'($urandom), random_priority()};
    entry.whole = 0;
    pending.push_back(entry);
    rule_rows.push_back(row);
    rule_ways.push_back(way);
  endfunction

  function automatic void queue_random_change();
    int pick;
    if (rule_rows.size() > 0 && $urandom_range(3) == 0) begin
      pick = $urandom_range(rule_rows.size() - 1);
      queue_rule(rule_rows[pick], rule_ways[pick], $urandom_range(3) != 0);
    end else begin
      queue_rule($urandom_range(ROWS - 1), $urandom_range(WAYS - 1), $urandom_range(7) != 0);
    end
  endfunction

  // Keys aimed at written rules, at their buckets, or anywhere.
  function automatic logic [KEY_BITS-1:0] traffic_key();
    int                  pick;
    int                  row;
    int                  way;
    logic [KEY_BITS-1:0] key;
    logic [KEY_BITS-1:0] value;
    logic [KEY_BITS-1:0] mask;
    key = random_key();
    if (rule_rows.size() == 0)
      return key;
    pick = $urandom_range(rule_rows.size() - 1);
    row  = rule_rows[pick];
    way  = rule_ways[pick];
    case ($urandom_range(9))
      0, 1, 2, 3, 4, 5: begin
        value = way_word[way][row][127:0];
        mask  = way_word[way][row][255:128];
        key   = with_bucket((key & ~mask) | (value & mask), row);
      end
      6, 7: key = with_bucket(key, row);
      default: ;
    endcase
    return key;
  endfunction

  // Lookups mixed with staging words and write slots, as the top issues them:
  // the slot takes the next cycle without a lookup.
  task automatic traffic(int cycles, int change_percent);
    bit                  do_lookup;
    bit                  do_write;
    bit                  do_config;
    logic [3:0]          addr;
    logic [31:0]         wdata;
    logic [KEY_BITS-1:0] data;
    for (int n = 0; n < cycles; n++) begin
      do_lookup = $urandom_range(99) < lookup_percent;
      do_write  = 0;
      do_config = 0;
      addr      = 4'($urandom);
      wdata     = $urandom;
      data      = do_lookup ? traffic_key() : idle_key();
      if (pending.size() == 0 && $urandom_range(99) < change_percent)
        queue_random_change();
      case (write_phase)
        WRITE_IDLE: begin
          if (pending.size() > 0) begin
            current = pending.pop_front();
            if (!current.whole) begin
              current.word = prio_word[current.row];
              current.word[FIELD_BITS*current.way +: FIELD_BITS] = current.field;
            end
            stage_index = 0;
            write_phase = WRITE_STAGING;
          end
        end
        WRITE_STAGING: begin
          if ($urandom_range(3) != 0) begin
            do_config = 1;
            addr      = 4'(stage_index);
            wdata     = current.word[32*stage_index +: 32];
            stage_index++;
            if (stage_index == STAGE_WORDS) begin
              write_wait  = GAP_CYCLES;
              write_phase = WRITE_GAP;
            end
          end
        end
        WRITE_GAP: begin
          write_wait--;
          if (write_wait == 0)
            write_phase = WRITE_SLOT;
        end
        WRITE_SLOT: begin
          if (!do_lookup) begin
            do_write    = 1;
            data        = slot_data(current.macro, current.row);
            write_wait  = DRAIN_CYCLES;
            write_phase = WRITE_DRAIN;
          end
        end
        default: begin
          write_wait--;
          if (write_wait == 0)
            write_phase = WRITE_IDLE;
        end
      endcase
      apply(do_lookup, do_write, data, do_config, addr, wdata);
    end
  endtask

  // Finish the write in progress and any queued one, still with traffic.
  task automatic finish_writes();
    while (write_phase != WRITE_IDLE || pending.size() > 0)
      traffic(1, 0);
  endtask

  // Interface, partition ports: rst_n is synchronous and registered at the pin.
  task automatic reset_partition();
    checking = 0;
    rst_n    = 0;
    idle(RESET_CYCLES);
    rst_n      = 1;
    check_from = cycle + 1;
    checking   = 1;
    idle(SETTLE_CYCLES);
  endtask

  // Bucket selects change only while no lookup is in flight.
  task automatic write_bucket_selects(logic [6:0] sel [6]);
    idle(QUIET_CYCLES);
    apply(0, 0, idle_key(), 1, 4'(ADDR_BSEL_LO), {1'($urandom), sel[3], 1'($urandom), sel[2], 1'($urandom), sel[1], 1'($urandom), sel[0]});
    apply(0, 0, idle_key(), 1, 4'(ADDR_BSEL_HI), {17'($urandom), sel[5], 1'($urandom), sel[4]});
    idle(QUIET_CYCLES);
  endtask

  // TESTS
  // Every priority row is written invalid first, since the macros power up
  // with unknown contents.
  task automatic clear_priority_rows();
    for (int i = 0; i < STAGE_WORDS; i++)
      apply(0, 0, idle_key(), 1, 4'(i), 32'h0);
    idle(GAP_CYCLES);
    for (int row = 0; row < ROWS; row++) begin
      apply(0, 1, slot_data(PRIORITY_ROW, row), 0, 4'($urandom), $urandom);
      idle($urandom_range(2));
    end
    idle(DRAIN_CYCLES);
  endtask

  // Fixed rules under the reset bucket selects (bucket = key[5:0]).
  task automatic directed_rules();
    logic [127:0] value;
    logic [127:0] mask;
    logic [127:0] key;
    logic [127:0] exact;

    // ip_proto 6 at ways 0 and 3, equal priority
    value         = '0;
    mask          = '0;
    value[103:96] = 8'd6;
    mask[103:96]  = '1;
    write_rule(5, 0, value, mask, 12'd100, 11'h011, 1);
    write_rule(5, 3, value, mask, 12'd100, 11'h033, 1);

    // l4_dport 80, higher priority
    value        = '0;
    mask         = '0;
    value[95:80] = 16'd80;
    mask[95:80]  = '1;
    write_rule(5, 1, value, mask, 12'd200, 11'h122, 1);

    // match-all rules: one valid at priority 1, one invalid at the top priority
    write_rule(5, 2, '0, '0, 12'd1, 11'h002, 1);
    write_rule(5, WAYS - 1, '0, '0, 12'hFFF, 11'h7FF, 0);

    // match-all rule at priority 0 in the last way
    write_rule(9, WAYS - 1, '0, '0, 12'd0, 11'h555, 1);

    // exact rule
    exact      = random_key();
    exact[5:0] = 6'd63;
    write_rule(63, 4, exact, '1, 12'hFFF, 11'h7FF, 1);

    key         = random_key();
    key[5:0]    = 6'd5;
    key[103:96] = 8'd6;
    key[95:80]  = 16'd80;
    directed_lookup(key, 1, 12'd200, 11'h122);
    key[95:80]  = 16'd81;
    directed_lookup(key, 1, 12'd100, 11'h011);
    directed_lookup(key, 1, 12'd100, 11'h011);
    key[103:96] = 8'd17;
    directed_lookup(key, 1, 12'd1, 11'h002);
    key[5:0]    = 6'd6;
    directed_lookup(key, 0, 12'd0, 11'h000);
    key[5:0]    = 6'd9;
    directed_lookup(key, 1, 12'd0, 11'h555);
    directed_lookup(exact, 1, 12'hFFF, 11'h7FF);
    key         = exact;
    key[100]    = !key[100];
    directed_lookup(key, 0, 12'd0, 11'h000);
    directed_lookup(exact, 1, 12'hFFF, 11'h7FF);

    // back-to-back lookups
    key         = random_key();
    key[5:0]    = 6'd5;
    key[103:96] = 8'd6;
    key[95:80]  = 16'd80;
    lookup(key);
    lookup(exact);
    key[5:0]    = 6'd9;
    lookup(key);
    idle(LATENCY + 2);

    // removing way 1 leaves the tie of ways 0 and 3
    write_rule(5, 1, value, mask, 12'd200, 11'h122, 0);
    key         = random_key();
    key[5:0]    = 6'd5;
    key[103:96] = 8'd6;
    key[95:80]  = 16'd80;
    directed_lookup(key, 1, 12'd100, 11'h011);

    // way 0 removed, so way 3 wins
    write_rule(5, 0, '0, '1, 12'd100, 11'h011, 0);
    directed_lookup(key, 1, 12'd100, 11'h033);

    // a lower way with the same priority takes over
    write_rule(5, 2, value, '0, 12'd100, 11'h022, 1);
    directed_lookup(key, 1, 12'd100, 11'h022);
    idle(LATENCY + 2);
  endtask

  // Interface, partition ports: rst_n clears the staging words and bucket
  // selects and keeps the tables.
  task automatic reset_in_traffic();
    int                  row;
    logic [KEY_BITS-1:0] key;
    finish_writes();
    traffic($urandom_range(12, 2), 0);
    reset_partition();

    // a write slot with no staging word since reset writes zeros
    row = rule_rows[$urandom_range(rule_rows.size() - 1)];
    apply(0, 1, slot_data(PRIORITY_ROW, row), 0, 4'($urandom), $urandom);
    idle(DRAIN_CYCLES);
    for (int i = 0; i < 4; i++) begin
      key = with_bucket(random_key(), row);
      directed_lookup(key, 0, 12'd0, 11'h000);
    end
  endtask

  // CLOCK AND MAIN SEQUENCE
  initial begin
    clk = 0;
    wait (period_ns > 0.0);
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end
  end

  initial begin
    logic [6:0] sel [6];
    rst_n     = 0;
    key_valid = 0;
    key_write = 0;
    key_data  = '0;
    cfg_valid = 0;
    cfg_addr  = '0;
    cfg_wdata = '0;
    scan_en   = 0;
    scan_mode = 0;
    scan_in   = '0;
    cycle           = 0;
    check_from      = 0;
    checking        = 0;
    errors          = 0;
    bench_errors    = 0;
    lookups_checked = 0;
    hits_checked    = 0;
    idle_checked    = 0;
    write_phase     = WRITE_IDLE;
    last_key        = '0;
    lookup_percent  = 60;
    for (int w = 0; w < WAYS; w++)
      for (int row = 0; row < ROWS; row++) begin
        way_word[w][row]  = '0;
        way_known[w][row] = 0;
      end
    for (int row = 0; row < ROWS; row++) begin
      prio_word[row]  = '0;
      prio_known[row] = 0;
    end
    reset_model();

    seed      = 1;
    period_ns = 0.0;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    for (int i = 0; i < TIE_POOL; i++)
      tie_priority[i] = 12'($urandom);
    $display("acl_lookup_tb: seed %0d, WAYS %0d, clk period %0.3f ns", seed, WAYS, period_ns);

    @(negedge clk);
    reset_partition();
    clear_priority_rows();
    directed_rules();

    // random rules under the reset bucket selects
    rule_rows.delete();
    rule_ways.delete();
    for (int i = 0; i < 12; i++)
      queue_rule($urandom_range(ROWS - 1), $urandom_range(WAYS - 1), 1);
    traffic(3000, 10);
    finish_writes();

    // random bucket selects
    for (int i = 0; i < 6; i++)
      sel[i] = 7'($urandom);
    write_bucket_selects(sel);
    rule_rows.delete();
    rule_ways.delete();
    for (int i = 0; i < 12; i++)
      queue_rule($urandom_range(ROWS - 1), $urandom_range(WAYS - 1), 1);
    lookup_percent = 80;
    traffic(3000, 10);

    // reset in traffic, then the reset bucket selects
    reset_in_traffic();
    rule_rows.delete();
    rule_ways.delete();
    for (int i = 0; i < 8; i++)
      queue_rule($urandom_range(ROWS - 1), $urandom_range(WAYS - 1), 1);
    lookup_percent = 50;
    traffic(2000, 10);
    finish_writes();
    idle(LATENCY + 2);

    $display("checked %0d lookups (%0d hits) and %0d idle cycles", lookups_checked, hits_checked, idle_checked);
    if (hits_checked < 200 || lookups_checked - hits_checked < 200 || idle_checked < 1000)
      fail("too few hits, misses or idle cycles were checked");
    if (bench_errors > 0)
      $display("%0d of the errors are in the bench", bench_errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle > WATCHDOG) begin
      $display("BENCH FAIL: watchdog after %0d cycles", cycle);
      $finish;
    end
  end

endmodule
