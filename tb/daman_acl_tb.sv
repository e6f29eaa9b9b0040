// Self-checking testbench of daman_acl against the reference model.
module daman_acl_tb;
  import acl_model_pkg::*;

  localparam int  LATENCY     = 12;
  localparam int  SCAN_CHAINS = 20;
  localparam real PCLK_NS     = 10.0;
  localparam real RESET_NS    = 40.0;   // minimum pulse of either reset
  localparam real ARM_NS      = 30.0;   // a COMMIT is armed within this time of its setup edge
  localparam real SETTLE_NS   = 35.0;   // stimulus margin: a reset edge has reached the other domain
  localparam int  VID_POOL    = 6;
  localparam int  ACTION_POOL = 12;
  localparam int  CLASS_POOL  = 3;
  localparam int  RANGES_USED = 10;
  localparam int  MAX_ERRORS  = 20;
  localparam int  APB_TIMEOUT = 400;    // pclk cycles

  // PORTS
  logic                   clk;
  logic                   rst_n;
  logic                   pclk;
  logic                   presetn;
  logic                   in_valid;
  logic [191:0]           in_hdr;
  logic                   out_valid;
  logic [191:0]           out_hdr;
  logic                   apb_psel;
  logic                   apb_penable;
  logic                   apb_pwrite;
  logic [11:0]            apb_paddr;
  logic [31:0]            apb_pwdata;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic                   scan_en;
  logic                   scan_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  daman_acl dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .in_valid    (in_valid),
    .in_hdr      (in_hdr),
    .out_valid   (out_valid),
    .out_hdr     (out_hdr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN STATE
  string  test_name;
  int     seed;
  real    period_ns;
  real    clk_high_ns;
  real    clk_low_ns;
  real    pclk_phase_ns;
  longint cycle;            // rising edges of clk so far
  longint pclk_cycle;       // rising edges of pclk so far
  int     errors;
  bit     verbose;
  bit     finished;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void note(string message);
    if (verbose)
      $display("%0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    $finish;
  endtask

  // Distance of a time from the nearest edge of a clock.
  function automatic real edge_distance(real time_ns, real first_edge_ns, real half_ns);
    real offset;
    offset = time_ns - first_edge_ns;
    offset = offset - half_ns * $floor(offset / half_ns);
    return (offset < half_ns - offset) ? offset : half_ns - offset;
  endfunction

  // Asynchronous pins change at least 20 ps away from every clock edge, so that
  // the edge counts that the checks rely on are unambiguous.
  task automatic clear_of_edges();
    while (edge_distance($realtime, clk_low_ns, period_ns / 2.0) < 0.02 ||
           edge_distance($realtime, pclk_phase_ns, PCLK_NS / 2.0) < 0.02)
      #0.025;
  endtask

  // TRAFFIC
  typedef enum {TRAFFIC_OFF, TRAFFIC_FRAMED, TRAFFIC_RANDOM} traffic_t;
  typedef enum {SWEEP_IDLE, SWEEP_WAIT, SWEEP_WINDOW} sweep_t;
  typedef enum {SLOT_NONE, SLOT_ARMING, SLOT_ISSUED, SLOT_CUT, SLOT_RESERVE} slot_t;
  typedef enum {GROUP_FREE, GROUP_SAME, GROUP_MONOTONE} group_rule_t;

  typedef struct {
    header_t            hdr;
    longint             in_edge;
    bit                 enable_old;
    bit                 enable_new;
    header_t [1:0][1:0] outcome;       // [table version][register version]
    int                 table_group;
    int                 reg_group;
  } expect_t;

  traffic_t   traffic;
  int         density;               // valid cycles in percent, TRAFFIC_RANDOM
  int         valid_run;
  longint     frame_base;            // first edge of a 64-cycle frame
  bit         hold_idle_header;
  real        force_valid_until;
  expect_t    expect_queue [$];
  bit         core_cut_pending;
  longint     core_fall_cycle;
  longint     core_rise_cycle;
  longint     latency_max;
  longint     headers_in;
  longint     headers_out;
  bit         measure_on;
  longint     measure_cycles;
  longint     measure_count;
  bit         hold_known;
  header_t    last_out_hdr;

  // Write slot of the COMMIT in progress
  slot_t       slot_state;
  bit [31:0]   slot_word;
  bit [255:0]  slot_data;
  bit [255:0]  slot_old;
  real         slot_ns;
  bit          slot_certain;
  real         commit_setup_ns;

  // Ordering sweep
  bit          sweep_request;
  sweep_t      sweep_state;
  real         sweep_delay_ns;
  real         sweep_idle_ns;
  real         sweep_first_ns;
  real         sweep_second_ns;
  longint      sweep_second_edge;
  int          sweep_group;

  // APB
  real         apb_setup_ns;
  real         apb_done_ns;
  real         apb_free_ns;
  bit          apb_hold;
  bit          apb_active;
  bit          apb_active_commit;
  bit          apb_lock;
  bit          apb_check_enable;
  longint      apb_fall_pcycle;
  longint      apb_rise_pcycle;
  bit          apb_in_reset;
  bit          prdata_known;
  bit [31:0]   last_prdata;
  int          prdata_faults;
  int          core_reset_epoch;
  real         core_edge_ns  [$];
  bit          core_edge_high[$];
  real         apb_edge_ns   [$];
  bit          apb_edge_high [$];
  int          status_seen;          // -1 unknown
  real         status_settle_ns;
  real         status_reseen_ns;     // first pclk edge after an APB reset, -1 when decided
  real         apb_taken_ns;         // pclk edge that took the last access
  int          dropped_taken;        // core resets at whose third edge out_hdr took the dropped header
  int          dropped_kept;         // and those at which it held
  int          in_reset_judged;      // STATUS reads whose CORE_IN_RESET was judged
  int          seen_judged;          // and whose CORE_RESET_SEEN was
  longint      apb_accesses;
  bit          last_error;
  bit          request_write;
  bit [11:0]   request_addr;
  bit [31:0]   request_wdata;
  bit          request_raw;
  int          request_count;
  int          done_count;
  bit [31:0]   response_rdata;
  bit          response_error;
  bit          response_uncertain;
  bit          updates_stop;
  bit          updates_busy;
  longint      measure_target;
  longint      reg_close_cycle;
  longint      forced_valids;
  bit          window_pending;
  bit [11:0]   pending_addr;

  // STIMULUS AND EXPECTATIONS

  // These functions live in a class because Verilator copies a module's
  // functions, loops unrolled, into every caller.
  class scoreboard;

    acl_model model;

    regs_t      regs;              // core registers after the last completed access
    regs_t      regs_next;         // value of an access in progress
    regs_t      plan;              // registers of this run's configuration
    bit [7:0]   staging_known;     // staging words that the model knows
    bit [11:0]  vid_pool    [VID_POOL];
    bit [10:0]  action_pool [ACTION_POOL];
    bit [7:0]   class_pool  [CLASS_POOL];
    bit [15:0]  port_pool   [$];
    bit [11:0]  tie_priority[4];
    bit [5:0]   forced_mask  [PARTITIONS];
    bit [5:0]   forced_value [PARTITIONS];
    bit [127:0] select_mask;       // key bits that some bucket select uses
    bit         way_ready [PARTITIONS][WAYS][BUCKETS];
    bit         default_bsel0;     // partition 0 keeps its reset bucket selects
    int         aim_percent;       // headers aimed at a programmed rule
    int         probe_percent;     // headers aimed at an uncertain entry
    header_t    directed [$];
    // Result groups: headers whose table entry or register may have either value
    group_rule_t group_rule    [int];
    int          group_version [int];   // -1 unknown, 0 old, 1 new
    int          group_count;
    bit          dual_on;
    int          dual_group;
    bit [31:0]   dual_word;
    bit [255:0]  dual_old;
    bit [255:0]  dual_new;
    bit          reg_dual;
    int          reg_group;
    longint      hits [PARTITIONS];
    longint      misses;
    longint      enabled_headers [2];

    function bit [31:0] random_word();
      return $urandom;
    endfunction

    function header_t random_bits();
      header_t bits;
      for (int i = 0; i < 6; i++)
        bits[32*i +: 32] = $urandom;
      return bits;
    endfunction

    function bit chance(int percent);
      return $urandom_range(99) < percent;
    endfunction

    function bit [15:0] random_port();
      if (chance(40) && port_pool.size() > 0)
        return port_pool[$urandom_range(port_pool.size() - 1)];
      return 16'($urandom);
    endfunction

    function bit [5:0] reachable_bucket(int partition);
      return (6'($urandom) & ~forced_mask[partition]) | forced_value[partition];
    endfunction

    // Bucket bits held at their forced values, so that every key reaches only
    // buckets whose rows were written.
    function header_t set_forced_buckets(header_t hdr);
      for (int p = 0; p < PARTITIONS; p++)
        for (int s = 0; s < 6; s++)
          if (forced_mask[p][s])
            hdr[plan.bucket_sel[p][s]] = forced_value[p][s];
      return hdr;
    endfunction

    function header_t set_bucket(header_t hdr, int partition, bit [5:0] bucket);
      for (int s = 0; s < 6; s++)
        hdr[plan.bucket_sel[partition][s]] = bucket[s];
      return hdr;
    endfunction

    function header_t random_header();
      header_t hdr;
      hdr = random_bits();
      hdr[123:112] = vid_pool[$urandom_range(VID_POOL - 1)];
      hdr[79:64]   = random_port();
      hdr[95:80]   = random_port();
      hdr = set_forced_buckets(hdr);
      return hdr;
    endfunction

    function header_t aim_rule(int partition, bit [5:0] bucket, bit [255:0] entry);
      header_t    hdr;
      bit [127:0] value;
      bit [127:0] mask;
      bit [11:0]  vid;
      key_t       key;
      value = entry[127:0];
      mask  = entry[255:128];
      for (int attempt = 0; attempt < 6; attempt++) begin
        hdr = random_header();
        hdr[103:0] = (hdr[103:0] & ~mask[103:0]) | (value[103:0] & mask[103:0]);
        if (mask[111:104] != '0)
          for (int i = 0; i < VID_POOL; i++) begin
            vid = vid_pool[(i + attempt) % VID_POOL];
            if (((model.vlan_table[vid][22:15] ^ value[111:104]) & mask[111:104]) == '0)
              hdr[123:112] = vid;
          end
        hdr = set_bucket(hdr, partition, bucket);
        key = model.build_key(regs, hdr);
        if (((key ^ value) & mask) == '0)
          return hdr;
      end
      return hdr;
    endfunction

    function int pick_valid_way(bit [255:0] row);
      int ways [$];
      for (int w = 0; w < WAYS; w++)
        if (row[24*w + 23])
          ways.push_back(w);
      if (ways.size() == 0)
        return -1;
      return ways[$urandom_range(ways.size() - 1)];
    endfunction

    function header_t aim_any_rule();
      int         partition;
      int         way;
      bit [5:0]   bucket;
      header_t    hdr;
      partition = $urandom_range(PARTITIONS - 1);
      bucket    = reachable_bucket(partition);
      way       = pick_valid_way(model.priority_table[partition][bucket]);
      if (way < 0) begin
        hdr = random_header();
        hdr = set_bucket(hdr, partition, bucket);
        return hdr;
      end
      return aim_rule(partition, bucket, model.way_table[partition][way][bucket]);
    endfunction

    // A header whose winning action is the given one, when a rule has it.
    function header_t aim_action(bit [10:0] action);
      int       partition;
      bit [5:0] bucket;
      bit [23:0] field;
      for (int attempt = 0; attempt < 64; attempt++) begin
        partition = $urandom_range(PARTITIONS - 1);
        bucket    = reachable_bucket(partition);
        for (int w = 0; w < WAYS; w++) begin
          field = model.priority_table[partition][bucket][24*w +: 24];
          if (field[23] && field[22:12] == action)
            return aim_rule(partition, bucket, model.way_table[partition][w][bucket]);
        end
      end
      return random_header();
    endfunction

    function bit distinguishes(header_t hdr);
      header_t    old_result;
      header_t    new_result;
      bit [255:0] saved;
      saved = model.table_read(dual_word);
      model.table_write(dual_word, dual_old);
      old_result = model.process_header(regs, hdr, 1'b1);
      model.table_write(dual_word, dual_new);
      new_result = model.process_header(regs, hdr, 1'b1);
      model.table_write(dual_word, saved);
      return old_result != new_result;
    endfunction

    // A header that tells the old and the new value of the uncertain entry apart.
    function header_t aim_dual();
      header_t    hdr;
      bit [255:0] entry;
      int         partition;
      int         way;
      bit [5:0]   bucket;
      for (int attempt = 0; attempt < 8; attempt++) begin
        entry     = attempt[0] ? dual_old : dual_new;
        partition = int'(dual_word[17:16]);
        bucket    = dual_word[5:0];
        case (dual_word[19:18])
          TABLE_VLAN: begin
            hdr = random_header();
            hdr[123:112] = dual_word[11:0];
          end
          TABLE_ACTION:
            hdr = aim_action(dual_word[10:0]);
          default:
            if (dual_word[15:12] == PRIO_MACRO) begin
              way = pick_valid_way(entry);
              hdr = way < 0 ? aim_any_rule() : aim_rule(partition, bucket, model.way_table[partition][way][bucket]);
            end else
              hdr = aim_rule(partition, bucket, entry);
        endcase
        if (distinguishes(hdr))
          return hdr;
      end
      return hdr;
    endfunction

    function header_t next_header();
      if (directed.size() > 0)
        return directed.pop_front();
      if (dual_on && chance(probe_percent))
        return aim_dual();
      if (chance(aim_percent))
        return aim_any_rule();
      return random_header();
    endfunction

    function expect_t compute_expect(expect_t item);
      bit [255:0] saved;
      for (int t = 1; t >= 0; t--) begin
        if (t == 0 && item.table_group < 0) begin
          item.outcome[0] = item.outcome[1];
          break;
        end
        if (t == 0) begin
          saved = model.table_read(dual_word);
          model.table_write(dual_word, dual_old);
        end
        item.outcome[t][0] = model.process_header(regs, item.hdr, item.enable_old);
        item.outcome[t][1] = item.reg_group < 0 ? item.outcome[t][0] : model.process_header(regs_next, item.hdr, item.enable_new);
        if (t == 0)
          model.table_write(dual_word, saved);
      end
      return item;
    endfunction

    function int open_group(group_rule_t rule);
      group_count++;
      group_rule[group_count]    = rule;
      group_version[group_count] = -1;
      return group_count;
    endfunction

    // The model holds the new value; headers get both until the window closes.
    function void table_dual_open(bit [31:0] word, bit [255:0] old_data, bit [255:0] new_data, group_rule_t rule);
      dual_group = open_group(rule);
      dual_on    = 1;
      dual_word  = word;
      dual_old   = old_data;
      dual_new   = new_data;
      model.table_write(word, new_data);
    endfunction

    function bit group_allows(int group, int version);
      if (group < 0)
        return 1;
      case (group_rule[group])
        GROUP_SAME:     return group_version[group] < 0 || group_version[group] == version;
        GROUP_MONOTONE: return !(group_version[group] == 1 && version == 0);
        default:        return 1;
      endcase
    endfunction

    function void group_seen(int group, int version);
      if (group < 0)
        return;
      if (group_rule[group] != GROUP_FREE && (group_version[group] < 0 || version == 1))
        group_version[group] = version;
    endfunction

    function bit [11:0] pick_priority();
      case ($urandom_range(9))
        0, 1:    return 12'h000;
        2:       return 12'h001;
        3, 4, 5: return tie_priority[$urandom_range(3)];
        default: return 12'($urandom_range(12'hEFF));
      endcase
    endfunction

    function bit [10:0] pick_action();
      return action_pool[$urandom_range(ACTION_POOL - 1)];
    endfunction

    function void plan_configuration();
      int positions [$];
      int index;
      bit [15:0] low;
      bit [15:0] high;

      // Bucket selects on 24 distinct key bits outside the L4 ports
      for (int bit_index = 0; bit_index < 104; bit_index++)
        if (bit_index < 64 || bit_index >= 96)
          if (!default_bsel0 || bit_index >= 6)
            positions.push_back(bit_index);
      positions.shuffle();
      plan = regs_reset();
      select_mask = '0;
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int s = 0; s < 6; s++) begin
          if (!(default_bsel0 && p == 0))
            plan.bucket_sel[p][s] = 7'(positions.pop_front());
          select_mask[plan.bucket_sel[p][s]] = 1;
        end
        forced_mask[p] = '0;
        while ($countones(forced_mask[p]) < 3)
          forced_mask[p][$urandom_range(5)] = 1;
        forced_value[p] = 6'($urandom) & forced_mask[p];
      end

      // Pools of VLANs, classes and actions in use
      for (int i = 0; i < CLASS_POOL; i++)
        class_pool[i] = 8'($urandom);
      // VIDs in pairs that differ only in bit 11, which selects the macro
      for (int i = 0; i < VID_POOL; i += 2) begin
        vid_pool[i] = {1'b0, 11'($urandom)};
        for (int j = 0; j < i; j += 2)
          if (vid_pool[j] == vid_pool[i])
            vid_pool[i] = vid_pool[i] ^ 12'h010;
        vid_pool[i + 1] = vid_pool[i] | 12'h800;
      end
      for (int i = 0; i < ACTION_POOL; i++) begin
        action_pool[i] = 11'($urandom);
        for (int j = 0; j < i; j++)
          if (action_pool[j] == action_pool[i])
            action_pool[i] = action_pool[i] ^ 11'h020;
      end
      for (int i = 0; i < 4; i++)
        tie_priority[i] = 12'($urandom_range(12'hEFF));

      // Range checkers; the rest keep their reset value and never match
      port_pool = {16'd80, 16'd443, 16'd0, 16'hFFFF};
      for (int n = 0; n < RANGES_USED; n++) begin
        index = $urandom_range(RANGES - 1);
        case ($urandom_range(4))
          0:       begin low = 16'd80;  high = 16'd80;  end
          1:       begin low = 16'd443; high = 16'd443; end
          2:       begin low = 16'd0;   high = 16'hFFFF; end
          3:       begin low = 16'($urandom); high = low - 16'd1; end
          default: begin low = 16'($urandom); high = low + 16'($urandom_range(4000)); end
        endcase
        plan.range_low[index]   = low;
        plan.range_high[index]  = high;
        plan.range_field[index] = 1'($urandom);
        port_pool.push_back(low);
        port_pool.push_back(high);
        port_pool.push_back(low - 16'd1);
        port_pool.push_back(high + 16'd1);
      end
      plan.default_action = action_pool[0];
      plan.enable         = 1;
    endfunction

    function bit [255:0] random_vlan_entry(int index);
      bit [255:0] entry;
      entry = {random_bits(), 64'($urandom)};
      entry[22:15] = class_pool[index % CLASS_POOL];
      return entry;
    endfunction

    function bit [255:0] random_action_entry();
      bit [255:0] entry;
      entry = {random_bits(), 64'($urandom)};
      // Every action kind is common, and most entries change the header.
      entry[0]  = chance(25);
      entry[1]  = chance(50);
      entry[8]  = chance(50);
      entry[12] = chance(50);
      return entry;
    endfunction

    // A rule that keeps the staged value where its mask is clear, so that few
    // staging words change from one rule to the next.
    function bit [255:0] random_rule();
      bit [127:0] value;
      bit [127:0] mask;
      int         length;
      value = regs.staging[127:0];
      mask  = '0;
      if (chance(90)) begin
        if (chance(50)) begin
          length = $urandom_range(32, 1);
          mask[31:0] = ~(32'hFFFF_FFFF >> length);
        end
        if (chance(40)) begin
          length = $urandom_range(32, 1);
          mask[63:32] = ~(32'hFFFF_FFFF >> length);
        end
        if (chance(30))
          mask[79:64] = chance(70) ? 16'hFFFF : 16'hFF00;
        if (chance(40))
          mask[95:80] = chance(70) ? 16'hFFFF : 16'hFFF0;
        if (chance(30))
          mask[103:96] = 8'hFF;
        if (chance(30))
          mask[111:104] = 8'hFF;
        if (chance(15))
          mask[112 + $urandom_range(RANGES - 1)] = 1;
      end
      mask &= ~select_mask;
      value = {$urandom, $urandom, $urandom, $urandom};
      if (chance(50))
        value[79:64] = random_port();
      if (chance(50))
        value[95:80] = random_port();
      value[111:104] = class_pool[$urandom_range(CLASS_POOL - 1)];
      value = (regs.staging[127:0] & ~mask) | (value & mask);
      return {mask, value};
    endfunction

    function bit [255:0] random_row();
      bit [255:0] row;
      int         density_percent;
      row = {random_bits(), 64'($urandom)};
      case ($urandom_range(6))
        0:       density_percent = 0;
        1:       density_percent = 100;
        default: density_percent = 35;
      endcase
      for (int w = 0; w < WAYS; w++)
        row[24*w +: 24] = {chance(density_percent), pick_action(), pick_priority()};
      return row;
    endfunction

    // Effect bits of an action entry, for choosing entries that differ.
    function bit [20:0] action_effect(bit [38:0] entry);
      bit [20:0] effect;
      effect = '0;
      effect[0]     = entry[0];
      effect[1]     = entry[1];
      effect[7:2]   = entry[1] ? entry[7:2] : 6'b0;
      effect[8]     = entry[8];
      effect[11:9]  = entry[8] ? entry[11:9] : 3'b0;
      effect[12]    = entry[12];
      effect[20:13] = entry[12] ? entry[20:13] : 8'b0;
      return effect;
    endfunction

    function void distinct_actions(output bit [10:0] first, output bit [10:0] second);
      first  = action_pool[$urandom_range(ACTION_POOL - 1)];
      second = first;
      for (int attempt = 0; attempt < 64 && action_effect(model.action_table[second]) == action_effect(model.action_table[first]); attempt++)
        second = action_pool[$urandom_range(ACTION_POOL - 1)];
    endfunction

    // Whether flipping any of the given priority bits of one way changes the
    // header's result; the way must be the only one of its bucket to match.
    function bit priority_bits_decide(header_t hdr, int partition, bit [5:0] bucket, int way, bit [11:0] bits);
      header_t    result;
      bit [255:0] row;
      bit         telling;
      row     = model.priority_table[partition][bucket];
      result  = model.process_header(regs, hdr, 1'b1);
      telling = 1;
      for (int b = 0; b < 12; b++)
        if (bits[b]) begin
          model.priority_table[partition][bucket][24*way + b] = !row[24*way + b];
          if (model.process_header(regs, hdr, 1'b1) == result)
            telling = 0;
          model.priority_table[partition][bucket] = row;
        end
      return telling;
    endfunction

    function void count_header(expect_t item);
      int        partition;
      bit [11:0] rule_priority;
      bit [10:0] action;
      enabled_headers[item.enable_new]++;
      if (!item.enable_new)
        return;
      model.classify(regs, model.build_key(regs, item.hdr), partition, rule_priority, action);
      if (partition < 0)
        misses++;
      else
        hits[partition]++;
    endfunction

  endclass

  scoreboard sb;

  // EXPECTATIONS

  function automatic void reg_window_open(bit [11:0] addr, bit [31:0] wdata);
    bit monotone;
    monotone  = {addr[11:2], 2'b00} == ADDR_CTRL;
    sb.regs_next = sb.regs;
    reg_write(sb.regs_next, addr, wdata);
    sb.reg_group = sb.open_group(monotone ? GROUP_MONOTONE : GROUP_FREE);
    sb.reg_dual  = 1;
    note($sformatf("register window %0d for %03h, enable %0d", sb.reg_group, addr, sb.regs_next.enable));
    if (monotone)
      return;
    // Headers in flight may see the new value at any rank.
    foreach (expect_queue[i])
      if (expect_queue[i].table_group < 0 || (sb.dual_on && expect_queue[i].table_group == sb.dual_group)) begin
        expect_queue[i].reg_group  = sb.reg_group;
        expect_queue[i].enable_new = expect_queue[i].enable_old;
        expect_queue[i] = sb.compute_expect(expect_queue[i]);
      end
  endfunction

  function automatic void reg_window_close(bit apply);
    if (sb.reg_dual && apply)
      sb.regs = sb.regs_next;
    sb.reg_dual     = 0;
    reg_close_cycle = cycle;
  endfunction

  function automatic string describe(header_t hdr);
    return $sformatf("vid=%03h pcp=%0d dscp=%02h port=%02h drop=%0d redirected=%0d",
                     hdr[123:112], hdr[126:124], hdr[109:104], hdr[135:128], hdr[136], hdr[137]);
  endfunction

  function automatic bit other_bits_differ(header_t got, header_t expected);
    header_t difference;
    difference = got ^ expected;
    difference[137:128] = '0;
    difference[127:104] = '0;
    return difference != '0;
  endfunction

  // Model's view of a header that failed, printed with +verbose
  function automatic void explain(header_t hdr);
    key_t      key;
    int        partition;
    bit [11:0] rule_priority;
    bit [10:0] action;
    key = sb.model.build_key(sb.regs, hdr);
    sb.model.classify(sb.regs, key, partition, rule_priority, action);
    note($sformatf("model: key %032h, partition %0d, priority %03h, action %03h", key, partition, rule_priority, action));
    for (int p = 0; p < PARTITIONS; p++)
      note($sformatf("partition %0d bucket %02h row %h", p, sb.model.bucket_index(sb.regs, key, p),
                     sb.model.priority_table[p][sb.model.bucket_index(sb.regs, key, p)][24*WAYS-1:0]));
  endfunction

  function automatic bit outcome_allowed(expect_t item, int t, int r);
    return out_hdr == item.outcome[t][r] && sb.group_allows(item.table_group, t) && sb.group_allows(item.reg_group, r);
  endfunction

  function automatic void match_output(expect_t item);
    bit ok [2][2];
    bit table_any [2];
    bit reg_any [2];
    for (int t = 0; t < 2; t++)
      for (int r = 0; r < 2; r++)
        ok[t][r] = outcome_allowed(item, t, r);
    for (int v = 0; v < 2; v++) begin
      table_any[v] = ok[v][0] || ok[v][1];
      reg_any[v]   = ok[0][v] || ok[1][v];
    end
    if (!table_any[0] && !table_any[1]) begin
      fail($sformatf("header of edge %0d: got %s, expected %s%s (in %s, enable %0d)",
                     item.in_edge, describe(out_hdr), describe(item.outcome[1][1]),
                     other_bits_differ(out_hdr, item.outcome[1][1]) ? ", other bits differ" : "",
                     describe(item.hdr), item.enable_new));
      note($sformatf("groups %0d %0d, enable %0d %0d", item.table_group, item.reg_group, item.enable_old, item.enable_new));
      if (verbose)
        explain(item.hdr);
      return;
    end
    if (item.table_group >= 0 && table_any[0] != table_any[1] && sb.group_version[item.table_group] < 0)
      note($sformatf("group %0d resolved to %0d by the header of edge %0d", item.table_group, table_any[1], item.in_edge));
    if (item.table_group >= 0 && table_any[0] != table_any[1])
      sb.group_seen(item.table_group, table_any[1] ? 1 : 0);
    if (item.reg_group >= 0 && reg_any[0] != reg_any[1])
      sb.group_seen(item.reg_group, reg_any[1] ? 1 : 0);
  endfunction

  // OUTPUT CHECK, at the falling edge after each rising edge of clk

  // At the third edge after rst_n falls, out_hdr may take the header then at
  // rank 11, which the reset drops: the header due at the next edge.
  function automatic bit takes_dropped_header(longint out_edge);
    if (!core_cut_pending || cycle != core_fall_cycle + 3)
      return 0;
    if (expect_queue.size() == 0 || expect_queue[0].in_edge + LATENCY != out_edge)
      return 0;
    for (int t = 0; t < 2; t++)
      for (int r = 0; r < 2; r++)
        if (outcome_allowed(expect_queue[0], t, r))
          return 1;
    return 0;
  endfunction

  function automatic void check_output();
    longint  out_edge;
    expect_t item;
    bit      lenient;
    out_edge = cycle + 1;

    // out_hdr holds its last value while out_valid is low, at every edge from
    // the one at which the power-up reset has acted (the first judged), except
    // at the third edge after rst_n falls, where it may take a header that the
    // reset drops (interface specification, Top-level ports).
    if (!out_valid && hold_known && out_hdr != last_out_hdr && !takes_dropped_header(out_edge))
      fail($sformatf("out_hdr changed with out_valid low (%s)", describe(out_hdr)));
    if (hold_known && cycle == core_fall_cycle + 3 && core_cut_pending) begin
      if (out_hdr != last_out_hdr)
        dropped_taken++;
      else
        dropped_kept++;
    end
    hold_known   = 1;
    last_out_hdr = out_hdr;

    if (core_cut_pending && cycle >= core_fall_cycle + 3) begin
      expect_queue.delete();
      core_cut_pending = 0;
    end
    // Headers in flight when rst_n falls may be lost.
    lenient = core_cut_pending;
    if (measure_on) begin
      measure_cycles++;
      if (out_valid)
        measure_count++;
      if (measure_cycles >= measure_target)
        measure_on = 0;
    end
    while (expect_queue.size() > 0 && expect_queue[0].in_edge + LATENCY < out_edge) begin
      if (!lenient)
        fail($sformatf("header of edge %0d did not leave", expect_queue[0].in_edge));
      void'(expect_queue.pop_front());
    end
    if (out_valid) begin
      if (expect_queue.size() == 0 || expect_queue[0].in_edge + LATENCY != out_edge) begin
        fail($sformatf("out_valid with no header due (%s)", describe(out_hdr)));
        return;
      end
      item = expect_queue.pop_front();
      headers_out++;
      if (out_edge - item.in_edge > latency_max)
        latency_max = out_edge - item.in_edge;
      match_output(item);
    end else if (expect_queue.size() > 0 && expect_queue[0].in_edge + LATENCY == out_edge) begin
      if (!lenient)
        fail($sformatf("header of edge %0d missing at edge %0d", expect_queue[0].in_edge, out_edge));
      void'(expect_queue.pop_front());
    end
  endfunction

  // INPUT DRIVE, at the falling edge before each rising edge of clk

  function automatic bit choose_valid(longint edge_index, real edge_ns);
    bit valid;
    case (traffic)
      TRAFFIC_FRAMED: valid = ((edge_index - frame_base) % 64 + 64) % 64 != 63;
      TRAFFIC_RANDOM: valid = valid_run < 63 && sb.chance(density);
      default:        valid = 0;
    endcase
    if (traffic == TRAFFIC_OFF)
      return 0;
    if (sweep_state == SWEEP_WAIT)
      return edge_ns < sweep_idle_ns;
    if (!valid && (edge_ns < force_valid_until || (slot_state == SLOT_ARMING && edge_ns < commit_setup_ns + ARM_NS))) begin
      note($sformatf("idle cycle of edge %0d held valid", edge_index));
      forced_valids++;
      valid = 1;
    end
    return valid;
  endfunction

  function automatic void idle_cycle(longint edge_index, real edge_ns);
    if (sweep_state == SWEEP_WAIT) begin
      sweep_first_ns = edge_ns;
      sb.table_dual_open(slot_word, sb.model.table_read(slot_word), slot_data, GROUP_SAME);
      sweep_group = sb.dual_group;
      frame_base  = edge_index + 1;
      sweep_state = SWEEP_WINDOW;
    end else if (sweep_state == SWEEP_WINDOW) begin
      sweep_second_ns   = edge_ns;
      sweep_second_edge = edge_index;
      sb.dual_on     = 0;
      sweep_state = SWEEP_IDLE;
    end else if (slot_state == SLOT_ARMING && edge_ns >= commit_setup_ns + ARM_NS) begin
      slot_old     = sb.model.table_read(slot_word);
      slot_ns      = edge_ns;
      slot_certain = traffic != TRAFFIC_OFF;
      slot_state   = SLOT_ISSUED;
      sb.model.table_write(slot_word, slot_data);
      note($sformatf("slot of COMMIT %05h at edge %0d, data %064h", slot_word, edge_index, slot_data));
      if (sb.dual_on && sb.dual_word == slot_word)
        sb.dual_on = 0;
    end
  endfunction

  function automatic void drive_input();
    longint  edge_index;
    real     edge_ns;
    expect_t item;
    edge_index = cycle + 1;
    edge_ns    = $realtime + clk_low_ns;

    // In_valid is ignored during reset and must be low for three edges after it.
    if (!rst_n) begin
      in_valid = 1'($urandom) || (edge_index <= core_fall_cycle + 2 && edge_ns < force_valid_until);
      in_hdr   = sb.random_bits();
      return;
    end
    if (edge_index <= core_rise_cycle + 3) begin
      in_valid = 0;
      in_hdr   = sb.random_bits();
      return;
    end

    if (choose_valid(edge_index, edge_ns)) begin
      item.hdr         = sb.next_header();
      item.in_edge     = edge_index;
      item.enable_old  = sb.regs.enable;
      item.enable_new  = sb.reg_dual ? sb.regs_next.enable : sb.regs.enable;
      item.table_group = sb.dual_on ? sb.dual_group : -1;
      item.reg_group   = sb.reg_dual ? sb.reg_group : -1;
      item = sb.compute_expect(item);
      expect_queue.push_back(item);
      sb.count_header(item);
      in_valid = 1;
      in_hdr   = item.hdr;
      valid_run++;
      headers_in++;
    end else begin
      idle_cycle(edge_index, edge_ns);
      in_valid = 0;
      if (!hold_idle_header)
        in_hdr = sb.random_bits();
      valid_run = 0;
    end
  endfunction

  // APB CHECKS, at each falling edge of pclk

  function automatic void check_apb();
    bit zeroed;
    if (!apb_check_enable)
      return;
    // apb_pready, apb_pslverr and apb_prdata are 0 from the third pclk edge
    // after presetn falls until the APB reset is released in the pclk domain,
    // before the third edge after presetn rises (interface specification, Resets).
    if (presetn && pclk_cycle > apb_rise_pcycle + 2)
      apb_in_reset = 0;
    zeroed = apb_in_reset && pclk_cycle >= apb_fall_pcycle + 3;
    if (zeroed && (apb_pready || apb_pslverr || apb_prdata != '0))
      fail($sformatf("APB outputs during the APB reset: pready %0d, pslverr %0d, prdata %08h",
                     apb_pready, apb_pslverr, apb_prdata));

    // apb_prdata changes only with the answer to a read without error, and at
    // the third pclk edge after presetn falls; the first change elsewhere is
    // reported and the rest are counted.
    if (prdata_known && apb_prdata != last_prdata && !(apb_pready && !apb_pwrite && !apb_pslverr) &&
        !(zeroed && pclk_cycle == apb_fall_pcycle + 3)) begin
      prdata_faults++;
      if (prdata_faults == 1)
        fail($sformatf("apb_prdata changed from %08h to %08h in an answer to a %s with pslverr %0d",
                       last_prdata, apb_prdata, apb_pwrite ? "write" : "read", apb_pslverr));
    end
    prdata_known = 1;
    last_prdata  = apb_prdata;
  endfunction

  // RESETS

  // The pclk domain sees an edge of rst_n at time_ns from at most 3 clk
  // cycles plus 3 pclk edges after it (interface specification, Resets): at
  // the third pclk edge after time_ns + 3 clk periods.
  function automatic real core_seen_ns(real time_ns);
    return pclk_edge_after(time_ns + 3.0 * period_ns, 3);
  endfunction

  // The core reset as the pclk domain sees it at the pclk edge at edge_ns:
  // 0 in reset, 1 out of it, -1 while an earlier edge of rst_n may not be
  // seen there yet. rst_n is low from time 0.
  function automatic int core_seen(real edge_ns);
    int level;
    level = 0;
    foreach (core_edge_ns[i]) begin
      if (core_edge_ns[i] >= edge_ns)
        break;
      if (core_seen_ns(core_edge_ns[i]) > edge_ns + 0.001)
        return -1;
      level = int'(core_edge_high[i]);
    end
    return level;
  endfunction

  // A fall of rst_n up to to_ns that the pclk domain may not yet see at the
  // pclk edge at edge_ns.
  function automatic bit core_fall_unseen(real edge_ns, real to_ns);
    foreach (core_edge_ns[i])
      if (!core_edge_high[i] && core_edge_ns[i] <= to_ns && core_seen_ns(core_edge_ns[i]) > edge_ns + 0.001)
        return 1;
    return 0;
  endfunction

  // The core reset may be seen at some pclk edge from from_ns to to_ns.
  function automatic bit core_maybe_seen(real from_ns, real to_ns);
    for (real edge_ns = from_ns; edge_ns < to_ns + 0.001; edge_ns += PCLK_NS)
      if (core_seen(edge_ns) != 1)
        return 1;
    return 0;
  endfunction

  // The pclk edge that takes an access set up for the edge at setup_ns: while
  // the APB reset is seen in the pclk domain the slave takes none, and the
  // first access after it starts at the third pclk edge after presetn rises.
  function automatic real apb_taken_edge(real setup_ns);
    real taken;
    taken = setup_ns;
    foreach (apb_edge_ns[i])
      if (apb_edge_high[i] && apb_edge_ns[i] <= $realtime && pclk_edge_after(apb_edge_ns[i], 3) > taken + 0.001)
        taken = pclk_edge_after(apb_edge_ns[i], 3);
    return taken;
  endfunction

  function automatic void core_reset_fall();
    bit [255:0] old_data;
    core_reset_epoch++;
    core_fall_cycle  = cycle;
    core_cut_pending = 1;
    core_edge_ns.push_back($realtime);
    core_edge_high.push_back(0);
    if (presetn) begin
      status_seen      = 1;
      status_settle_ns = core_seen_ns($realtime);
      status_reseen_ns = -1.0;
    end else
      status_seen = -1;

    // An armed or issued write may or may not reach its macro.
    if (slot_state == SLOT_ARMING || slot_state == SLOT_ISSUED) begin
      old_data = slot_state == SLOT_ISSUED ? slot_old : sb.model.table_read(slot_word);
      sb.table_dual_open(slot_word, old_data, slot_data, GROUP_SAME);
      note($sformatf("entry %05h uncertain: old %010h, new %010h", slot_word, old_data[38:0], slot_data[38:0]));
      slot_state = SLOT_CUT;
    end
    sb.regs          = regs_reset();
    sb.regs_next     = sb.regs;
    sb.staging_known = '1;
    sb.reg_dual      = 0;
  endfunction

  function automatic void core_reset_rise();
    core_rise_cycle = cycle;
    core_edge_ns.push_back($realtime);
    core_edge_high.push_back(1);
    frame_base = cycle + 4;
  endfunction

  function automatic real pclk_edge_after(real time_ns, int count);
    real edge_ns;
    edge_ns = pclk_phase_ns + PCLK_NS * $floor((time_ns - pclk_phase_ns) / PCLK_NS);
    while (edge_ns <= time_ns)
      edge_ns += PCLK_NS;
    return edge_ns + PCLK_NS * (count - 1);
  endfunction

  function automatic void apb_reset_fall();
    apb_fall_pcycle = pclk_cycle;
    apb_in_reset    = 1;
    apb_edge_ns.push_back($realtime);
    apb_edge_high.push_back(0);
    // STATUS is cleared; whether it is set again is decided by the core reset
    // as seen at the first pclk edge after the APB reset (check_status).
    status_seen      = -1;
    status_reseen_ns = -1.0;
    if (!apb_active_commit)
      return;

    // The core cancels an armed write that has no slot yet; the bench keeps
    // the input valid until the cancel has reached the clk domain.
    if (slot_state == SLOT_ARMING) begin
      if (traffic != TRAFFIC_OFF)
        force_valid_until = $realtime + SETTLE_NS + 2.0 * period_ns;
      else if (!apb_hold)
        sb.table_dual_open(slot_word, sb.model.table_read(slot_word), slot_data, GROUP_SAME);
      slot_state = apb_hold ? SLOT_RESERVE : SLOT_NONE;
    end else if (slot_state == SLOT_ISSUED)
      slot_state = apb_hold ? SLOT_RESERVE : SLOT_NONE;
  endfunction

  function automatic void apb_reset_rise();
    apb_rise_pcycle = pclk_cycle;
    apb_edge_ns.push_back($realtime);
    apb_edge_high.push_back(1);
    status_reseen_ns = pclk_edge_after($realtime, 3);
    // A held COMMIT is served again from the third pclk edge after release.
    if (slot_state == SLOT_RESERVE) begin
      commit_setup_ns = pclk_edge_after($realtime, 3);
      slot_state      = SLOT_ARMING;
    end
  endfunction

  task automatic pulse_core_reset(real length_ns);
    clear_of_edges();
    note($sformatf("rst_n falls for %0.3f ns", length_ns));
    rst_n = 0;
    core_reset_fall();
    #(length_ns);
    clear_of_edges();
    rst_n = 1;
    core_reset_rise();
  endtask

  task automatic pulse_apb_reset(real length_ns);
    clear_of_edges();
    note($sformatf("presetn falls for %0.3f ns", length_ns));
    presetn = 0;
    apb_reset_fall();
    #(length_ns);
    clear_of_edges();
    presetn = 1;
    apb_reset_rise();
  endtask

  // APB MASTER

  task automatic apb_acquire();
    while (apb_lock)
      @(negedge pclk);
    apb_lock = 1;
  endtask

  task automatic apb_release();
    apb_lock = 0;
  endtask

  // One transfer with wait states. Values are driven at the falling edge of
  // pclk; pready seen there completes the transfer at the next rising edge.
  task automatic apb_transfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                              input int commit_kind, output bit [31:0] rdata, output bit error,
                              output int waits, output bit dropped);
    if ($realtime != apb_free_ns)
      @(negedge pclk);
    while (!presetn)
      @(negedge pclk);
    apb_psel     = 1;
    apb_penable  = 0;
    apb_pwrite   = write;
    apb_paddr    = addr;
    apb_pwdata   = wdata;
    apb_setup_ns = $realtime + PCLK_NS / 2.0;
    apb_active   = 1;
    apb_accesses++;
    if (commit_kind == 1) begin
      commit_setup_ns   = apb_setup_ns;
      slot_state        = SLOT_ARMING;
      apb_active_commit = 1;
    end else if (commit_kind == 2) begin
      sweep_idle_ns = apb_setup_ns + sweep_delay_ns;
      sweep_state   = SWEEP_WAIT;
    end
    @(negedge pclk);
    apb_penable = 1;
    waits   = 0;
    dropped = 0;
    rdata   = '0;
    error   = 0;
    while (!apb_pready) begin
      if (!presetn && !apb_hold) begin
        dropped = 1;
        break;
      end
      @(negedge pclk);
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("APB access to %03h hangs", addr));
        dropped = 1;
        break;
      end
    end
    apb_active_commit = 0;
    if (!dropped) begin
      rdata       = apb_prdata;
      error       = apb_pslverr;
      apb_done_ns = $realtime + PCLK_NS / 2.0;
      @(negedge pclk);
    end
    apb_psel    = 0;
    apb_penable = 0;
    apb_active  = 0;
    apb_free_ns = $realtime;
  endtask

  function automatic bit is_core_register(bit [11:0] addr);
    bit [11:0] word_addr;
    word_addr = {addr[11:2], 2'b00};
    return word_addr == ADDR_CTRL || word_addr == ADDR_DEFAULT ||
           (word_addr >= ADDR_BSEL && word_addr < ADDR_BSEL + 12'h020) ||
           (word_addr >= ADDR_RANGE && word_addr < ADDR_RANGE + 12'h080);
  endfunction

  // STATUS is answered at the pclk edge that takes the access, from the core
  // reset as seen at that edge (interface specification, Registers, Resets).
  function automatic void check_status(bit write, bit [31:0] wdata, bit [31:0] rdata, bit error, int waits);
    int  level;
    real taken;
    taken = apb_taken_ns;
    if (error)
      fail("STATUS access ended with PSLVERR");
    if (waits != 0 && taken < apb_setup_ns + 0.001)
      fail($sformatf("STATUS answered after %0d wait states", waits));

    // After an APB reset, CORE_RESET_SEEN is set again at the first pclk edge
    // after it if the core reset is seen there or at a later edge.
    if (status_seen < 0 && status_reseen_ns >= 0.0 && taken > status_reseen_ns - 0.001) begin
      level = core_seen(status_reseen_ns);
      if (level == 1) begin
        status_seen      = 0;
        status_settle_ns = status_reseen_ns;
        status_reseen_ns = -1.0;
      end else
        for (real edge_ns = status_reseen_ns; edge_ns < taken + 0.001; edge_ns += PCLK_NS)
          if (status_reseen_ns >= 0.0 && core_seen(edge_ns) == 0) begin
            status_seen      = 1;
            status_settle_ns = edge_ns;
            status_reseen_ns = -1.0;
          end
    end

    // A write of 1 to bit 0 clears CORE_RESET_SEEN at the edge that takes it,
    // unless the core reset is seen at that edge; a later fall sets it again.
    if (write) begin
      if (wdata[0]) begin
        status_reseen_ns = -1.0;
        level = core_seen(taken);
        if (level == 0)
          status_seen = 1;
        else if (level < 0)
          status_seen = -1;
        else begin
          status_seen      = 0;
          status_settle_ns = taken;
          foreach (core_edge_ns[i])
            if (!core_edge_high[i] && core_seen_ns(core_edge_ns[i]) > taken + 0.001) begin
              status_seen      = 1;
              status_settle_ns = core_seen_ns(core_edge_ns[i]);
            end
        end
      end
      return;
    end
    if (rdata[31:2] != '0)
      fail($sformatf("STATUS reads %08h", rdata));
    level = core_seen(taken);
    if (level >= 0)
      in_reset_judged++;
    if (level >= 0 && rdata[1] != !level[0])
      fail($sformatf("STATUS.CORE_IN_RESET reads %0d with the core reset %0s in the pclk domain",
                     rdata[1], level == 0 ? "seen" : "not seen"));
    if (taken > status_settle_ns - 0.001 && status_seen >= 0)
      seen_judged++;
    if (taken > status_settle_ns - 0.001 && status_seen >= 0 && rdata[0] != status_seen[0])
      fail($sformatf("STATUS.CORE_RESET_SEEN reads %0d, expected %0d", rdata[0], status_seen));
    if (rdata[0] && taken > status_settle_ns - 0.001)
      status_seen = 1;
  endfunction

  // An access with its outcome checked against the model. Outcomes that a
  // reset during the access leaves open are accepted and reported as uncertain.
  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error, output bit uncertain);
    access_t   kind;
    bit [11:0] word_addr;
    bit        window;
    bit        commit;
    bit        dropped;
    bit        cut;
    bit        fell;
    int        waits;
    int        epoch;
    bit [31:0] expected;

    kind      = access_kind(addr, write, wdata);
    word_addr = {addr[11:2], 2'b00};
    window    = write && kind == ACCESS_OK && is_core_register(addr);
    commit    = write && kind == ACCESS_OK && word_addr == ADDR_COMMIT;
    epoch     = core_reset_epoch;
    uncertain = 0;

    if (commit) begin
      if (traffic == TRAFFIC_FRAMED && !sweep_request)
        wait_commit_window();
      slot_word = wdata;
      slot_data = sb.regs.staging;
    end
    // Windows of two register writes do not overlap in the header stream.
    if (window)
      while (cycle < reg_close_cycle + LATENCY + 2)
        @(negedge pclk);
    if (window)
      reg_window_open(addr, wdata);
    expected = reg_read(sb.regs, addr);

    apb_transfer(write, addr, wdata, commit ? (sweep_request ? 2 : 1) : 0, rdata, error, waits, dropped);
    note($sformatf("%s %03h %08h: rdata %08h pslverr %0d waits %0d dropped %0d", write ? "write" : "read", addr, wdata, rdata, error, waits, dropped));
    apb_taken_ns = apb_taken_edge(apb_setup_ns);

    // A core reset that the pclk domain sees at the edge that takes the access
    // refuses it (checked below). One that falls before the access ends but
    // may not be seen yet at that edge cuts it off or not, and one that it
    // may see from that edge until the answer (a rise not yet seen) may
    // refuse it. A fall after the answer also leaves it open here, since the
    // model has already taken the reset.
    fell  = core_fall_unseen(apb_taken_ns, $realtime);
    cut   = dropped || !rst_n || fell;
    if (kind != ACCESS_STATUS && (cut || (error && core_maybe_seen(apb_taken_ns, apb_done_ns - PCLK_NS)))) begin
      uncertain = 1;
      // The core may have performed a write that the master dropped; headers
      // see either value until software reads the register back.
      if (window && dropped && rst_n && !fell) begin
        window_pending = 1;
        pending_addr   = addr;
      end else if (window)
        reg_window_close(0);
      if (cut && write && word_addr >= ADDR_STAGE && word_addr < ADDR_STAGE + 12'h020 && epoch == core_reset_epoch)
        sb.staging_known[(word_addr - ADDR_STAGE) >> 2] = 0;
    end

    if (!dropped && kind == ACCESS_STATUS)
      check_status(write, wdata, rdata, error, waits);
    else if (!dropped && core_seen(apb_taken_ns) == 0) begin
      // Answered in its first access-phase cycle, which follows the setup
      // edge unless the APB reset delayed the access.
      if (!error || (waits != 0 && apb_taken_ns < apb_setup_ns + 0.001))
        fail($sformatf("access to %03h during the core reset: pslverr %0d after %0d wait states", addr, error, waits));
    end else if (!uncertain) begin
      if (error != (kind == ACCESS_ERROR))
        fail($sformatf("%s %03h ended with pslverr %0d", write ? "write" : "read", addr, error));
      if (!write && !error && rdata != expected)
        fail($sformatf("read %03h gave %08h, expected %08h", addr, rdata, expected));
      if (window)
        reg_window_close(!error);
      if (write && !error)
        reg_write(sb.regs, addr, wdata);
    end

    if (commit && !sweep_request)
      finish_commit(error, dropped, uncertain);
    last_error = error;
  endtask

  task automatic finish_commit(bit error, bit dropped, bit uncertain);
    case (slot_state)
      // A COMMIT that completes without error has written its entry.
      SLOT_CUT:
        if (!dropped && !error && sb.dual_on && sb.dual_word == slot_word) begin
          if (sb.group_version[sb.dual_group] == 0)
            fail("COMMIT completed without error, but its entry kept the old value");
          sb.group_version[sb.dual_group] = 1;
          sb.dual_on = 0;
        end
      SLOT_ARMING:
        if (!dropped && error && !uncertain)
          fail("COMMIT ended with PSLVERR");
        else if (!dropped && !error) begin
          if (traffic != TRAFFIC_OFF && !uncertain)
            fail("COMMIT completed before its write slot");
          sb.model.table_write(slot_word, slot_data);
          if (sb.dual_on && sb.dual_word == slot_word)
            sb.dual_on = 0;
        end
      SLOT_ISSUED:
        if (!dropped && error) begin
          if (!uncertain)
            fail("COMMIT ended with PSLVERR");
          sb.model.table_write(slot_word, slot_old);
        end else if (!dropped && slot_certain && apb_done_ns < slot_ns + (LATENCY - 1) * period_ns)
          fail($sformatf("COMMIT completed at %0.3f ns, before its slot of %0.3f ns left the pipeline", apb_done_ns, slot_ns));
      default: ;
    endcase
    slot_state = SLOT_NONE;
  endtask

  // Start a COMMIT so that its slot is the frame's idle cycle, well after arming.
  task automatic wait_commit_window();
    longint next_idle;
    real    idle_ns;
    real    setup_ns;
    if ($realtime != apb_free_ns)
      @(negedge pclk);
    forever begin
      next_idle = cycle + 1;
      while (((next_idle - frame_base) % 64 + 64) % 64 != 63)
        next_idle++;
      idle_ns  = clk_low_ns + (next_idle - 1) * period_ns;
      setup_ns = $realtime + PCLK_NS / 2.0;
      if (idle_ns >= setup_ns + ARM_NS + period_ns)
        break;
      @(negedge pclk);
    end
    apb_free_ns = $realtime;
  endtask

  // Every access goes through one server process, so that the simulator
  // does not copy the access tasks into each caller.
  task automatic apb_call(input bit write, input bit [11:0] addr, input bit [31:0] wdata, input bit raw,
                          output bit [31:0] rdata, output bit error, output bit uncertain);
    request_write = write;
    request_addr  = addr;
    request_wdata = wdata;
    request_raw   = raw;
    request_count++;
    wait (done_count == request_count);
    rdata     = response_rdata;
    error     = response_error;
    uncertain = response_uncertain;
  endtask

  task automatic apb_server();
    int waits;
    forever begin
      wait (request_count != done_count);
      if (request_raw)
        apb_transfer(request_write, request_addr, request_wdata, 0, response_rdata, response_error, waits, response_uncertain);
      else
        apb_access(request_write, request_addr, request_wdata, response_rdata, response_error, response_uncertain);
      done_count++;
    end
  endtask

  task automatic write_register(bit [11:0] addr, bit [31:0] data);
    bit [31:0] rdata;
    bit        error;
    bit        uncertain;
    apb_call(1, addr, data, 0, rdata, error, uncertain);
  endtask

  task automatic read_register(bit [11:0] addr, output bit [31:0] data);
    bit error;
    bit uncertain;
    apb_call(0, addr, '0, 0, data, error, uncertain);
  endtask

  // Staging words of an entry that the model does not already hold.
  task automatic stage_entry(bit [31:0] word, bit [255:0] data);
    int last;
    bit [31:0] mask;
    last = word[19:18] == TABLE_RULE ? (word[15:12] == PRIO_MACRO ? (24 * WAYS - 1) / 32 : 7) : 1;
    for (int i = 0; i <= last; i++) begin
      mask = (word[19:18] != TABLE_RULE && i == 1) ? 32'h7F : 32'hFFFF_FFFF;
      if (!sb.staging_known[i] || ((sb.regs.staging[32*i +: 32] ^ data[32*i +: 32]) & mask) != '0) begin
        write_register(ADDR_STAGE + 12'(4 * i), data[32*i +: 32]);
        sb.staging_known[i] = 1;
      end
    end
  endtask

  task automatic commit_entry(bit [31:0] word, bit [255:0] data);
    stage_entry(word, data);
    write_register(ADDR_COMMIT, word);
  endtask

  // CONFIGURATION AND TABLES

  task automatic program_registers();
    regs_t reset_value;
    reset_value = regs_reset();
    for (int p = 0; p < PARTITIONS; p++)
      if (!(sb.default_bsel0 && p == 0)) begin
        write_register(ADDR_BSEL + 12'(8 * p),
                  {1'b0, sb.plan.bucket_sel[p][3], 1'b0, sb.plan.bucket_sel[p][2], 1'b0, sb.plan.bucket_sel[p][1], 1'b0, sb.plan.bucket_sel[p][0]});
        write_register(ADDR_BSEL + 12'(8 * p + 4), {17'b0, sb.plan.bucket_sel[p][5], 1'b0, sb.plan.bucket_sel[p][4]});
      end
    for (int n = 0; n < RANGES; n++) begin
      if (sb.plan.range_low[n] != reset_value.range_low[n] || sb.plan.range_high[n] != reset_value.range_high[n])
        write_register(ADDR_RANGE + 12'(8 * n), {sb.plan.range_high[n], sb.plan.range_low[n]});
      if (sb.plan.range_field[n])
        write_register(ADDR_RANGE + 12'(8 * n + 4), 32'd1);
    end
    write_register(ADDR_DEFAULT, {21'b0, sb.plan.default_action});
    write_register(ADDR_CTRL, 32'd1);
  endtask

  task automatic program_tables();
    bit [255:0] rows [PARTITIONS][BUCKETS];
    int         slots [$];
    int         buckets [$];
    int         ways [$];
    int         slot;
    int         partition;
    int         way;
    int         bucket;
    int         share;
    bit [255:0] rule;

    for (int i = 0; i < VID_POOL; i++)
      commit_entry(commit_word(TABLE_VLAN, 0, 0, sb.vid_pool[i]), sb.random_vlan_entry(i));
    for (int i = 0; i < ACTION_POOL; i++)
      commit_entry(commit_word(TABLE_ACTION, 0, 0, sb.action_pool[i]), sb.random_action_entry());

    // Rows of every reachable bucket, then the rules of their valid ways. A
    // rule is often shared by ways of one bucket, so that priorities decide.
    foreach (sb.way_ready[p, w, b])
      sb.way_ready[p][w][b] = 0;
    for (int p = 0; p < PARTITIONS; p++)
      for (int b = 0; b < BUCKETS; b++)
        if ((6'(b) & sb.forced_mask[p]) == sb.forced_value[p]) begin
          rows[p][b] = sb.random_row();
          buckets.push_back(p * 64 + b);
        end
    buckets.shuffle();
    foreach (buckets[i]) begin
      ways = {};
      for (int w = 0; w < WAYS; w++)
        if (rows[buckets[i] / 64][buckets[i] % 64][24*w + 23])
          ways.push_back(w);
      ways.shuffle();
      foreach (ways[j])
        slots.push_back((buckets[i] / 64) * 4096 + ways[j] * 64 + buckets[i] % 64);
    end
    while (slots.size() > 0) begin
      rule  = sb.random_rule();
      share = $urandom_range(3, 1);
      for (int i = 0; i < share && slots.size() > 0; i++) begin
        slot      = slots.pop_front();
        partition = slot / 4096;
        way       = (slot / 64) % 64;
        bucket    = slot % 64;
        commit_entry(commit_word(TABLE_RULE, partition, way, bucket), rule);
        sb.way_ready[partition][way][bucket] = 1;
      end
    end
    for (int p = 0; p < PARTITIONS; p++)
      for (int b = 0; b < BUCKETS; b++)
        if ((6'(b) & sb.forced_mask[p]) == sb.forced_value[p])
          commit_entry(commit_word(TABLE_RULE, p, PRIO_MACRO, b), rows[p][b]);
  endtask

  // One change of a table entry in use, as software makes it under traffic.
  task automatic random_update();
    int         partition;
    int         way;
    int         index;
    bit [5:0]   bucket;
    bit [255:0] row;
    partition = $urandom_range(PARTITIONS - 1);
    bucket    = sb.reachable_bucket(partition);
    case ($urandom_range(5))
      0: begin
        index = $urandom_range(VID_POOL - 1);
        commit_entry(commit_word(TABLE_VLAN, 0, 0, sb.vid_pool[index]), sb.random_vlan_entry(index));
      end
      1:
        commit_entry(commit_word(TABLE_ACTION, 0, 0, sb.pick_action()), sb.random_action_entry());
      2, 3: begin
        way = $urandom_range(WAYS - 1);
        commit_entry(commit_word(TABLE_RULE, partition, way, bucket), sb.random_rule());
        sb.way_ready[partition][way][bucket] = 1;
      end
      default: begin
        row = sb.model.priority_table[partition][bucket];
        for (int i = 0; i < 2; i++) begin
          way = $urandom_range(WAYS - 1);
          row[24*way +: 24] = {sb.chance(60) && sb.way_ready[partition][way][bucket], sb.pick_action(), sb.pick_priority()};
        end
        commit_entry(commit_word(TABLE_RULE, partition, PRIO_MACRO, bucket), row);
      end
    endcase
  endtask

  // RUN CONTROL

  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic wait_pclk(int count);
    repeat (count)
      @(negedge pclk);
  endtask

  task automatic set_traffic(traffic_t mode);
    while (slot_state != SLOT_NONE)
      @(negedge clk);
    @(negedge clk);
    if (mode == TRAFFIC_FRAMED && traffic != TRAFFIC_FRAMED)
      frame_base = cycle + 1;
    traffic = mode;
  endtask

  task automatic drain();
    set_traffic(TRAFFIC_OFF);
    wait_cycles(LATENCY + 2);
  endtask

  // Both resets from power-up, then the registers and tables of the run.
  task automatic start_run();
    real first_ns;
    real second_ns;
    rst_n   = 0;
    presetn = 0;
    core_edge_ns.push_back(0.0);
    core_edge_high.push_back(0);
    apb_edge_ns.push_back(0.0);
    apb_edge_high.push_back(0);
    #(RESET_NS + 5.0 + $urandom_range(20000) / 1000.0);
    first_ns  = $urandom_range(15000) / 1000.0;
    second_ns = $urandom_range(15000) / 1000.0;
    if (sb.chance(50)) begin
      #(first_ns);
      clear_of_edges();
      rst_n = 1;
      core_reset_rise();
      #(second_ns);
      clear_of_edges();
      presetn = 1;
      apb_reset_rise();
    end else begin
      #(first_ns);
      clear_of_edges();
      presetn = 1;
      apb_reset_rise();
      #(second_ns);
      clear_of_edges();
      rst_n = 1;
      core_reset_rise();
    end
    status_seen = -1;
    wait_pclk(4);
  endtask

  task automatic clear_status();
    bit [31:0] data;
    while (1) begin
      read_register(ADDR_STATUS, data);
      if (!data[1])
        break;
    end
    write_register(ADDR_STATUS, 32'd1);
    read_register(ADDR_STATUS, data);
    if (data[0])
      fail("STATUS.CORE_RESET_SEEN does not clear");
  endtask

  task automatic program_all();
    sb.plan_configuration();
    clear_status();
    program_registers();
    program_tables();
  endtask

  function automatic void print_figures();
    real lookups;
    if (measure_cycles > 0) begin
      lookups = measure_count * 1000.0 / (measure_cycles * period_ns);
      $display("FIGURE mlookups_per_s %0.2f", lookups);
    end
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("core resets %0d: out_hdr took the dropped header at %0d, held at %0d; STATUS reads judged: CORE_IN_RESET %0d, CORE_RESET_SEEN %0d",
             core_reset_epoch, dropped_taken, dropped_kept, in_reset_judged, seen_judged);
    $display("FIGURE cycles %0d", cycle);
    if (prdata_faults > 0)
      $display("apb_prdata changed outside a read answer %0d times", prdata_faults);
    $display("headers %0d in, %0d out; hits by partition %0d %0d %0d %0d, misses %0d; enable 0/1: %0d/%0d; APB accesses %0d; idle cycles held valid %0d",
             headers_in, headers_out, sb.hits[0], sb.hits[1], sb.hits[2], sb.hits[3], sb.misses,
             sb.enabled_headers[0], sb.enabled_headers[1], apb_accesses, forced_valids);
  endfunction

  // SHARED TEST STEPS

  // Rule and priority field of one way, written as software installs a rule.
  task automatic set_way(int partition, bit [5:0] bucket, int way, bit [255:0] rule, bit [11:0] rule_priority, bit [10:0] action);
    bit [255:0] row;
    commit_entry(commit_word(TABLE_RULE, partition, way, bucket), rule);
    sb.way_ready[partition][way][bucket] = 1;
    row = sb.model.priority_table[partition][bucket];
    row[24*way +: 24] = {1'b1, action, rule_priority};
    commit_entry(commit_word(TABLE_RULE, partition, PRIO_MACRO, bucket), row);
  endtask

  function automatic bit telling_probe_exists(bit [31:0] word, bit [255:0] data);
    header_t hdr;
    sb.dual_word = word;
    sb.dual_old  = sb.model.table_read(word);
    sb.dual_new  = data;
    for (int attempt = 0; attempt < 4; attempt++) begin
      hdr = sb.aim_dual();
      if (sb.distinguishes(hdr))
        return 1;
    end
    return 0;
  endfunction

  // Headers that tell a planned value of an entry from its present one.
  task automatic queue_probes(bit [31:0] word, bit [255:0] data, int count);
    sb.dual_word = word;
    sb.dual_old  = sb.model.table_read(word);
    sb.dual_new  = data;
    repeat (count)
      sb.directed.push_back(sb.aim_dual());
  endtask

  task automatic run_updates();
    updates_stop = 0;
    fork
      begin
        updates_busy = 1;
        while (!updates_stop) begin
          apb_acquire();
          random_update();
          apb_release();
        end
        updates_busy = 0;
      end
    join_none
    #1;
  endtask

  task automatic stop_updates();
    updates_stop = 1;
    while (updates_busy)
      @(negedge pclk);
  endtask

  task automatic wait_status_clear();
    bit [31:0] data;
    int        polls;
    polls = 0;
    do begin
      read_register(ADDR_STATUS, data);
      polls++;
    end while (data[1] && polls < 100);
    if (data[1])
      fail("STATUS.CORE_IN_RESET stays set after the core reset");
  endtask

  // Software's recovery from a core reset: registers again, CTRL last, then
  // the retry of a COMMIT that the reset cut off.
  task automatic recover_core();
    bit [31:0] data;
    wait_status_clear();
    read_register(ADDR_STATUS, data);
    write_register(ADDR_STATUS, 32'd1);
    program_registers();
    if (sb.dual_on) begin
      wait_cycles(160);
      commit_entry(sb.dual_word, sb.dual_new);
    end
    write_register(ADDR_DEFAULT, {21'b0, sb.plan.default_action});
    read_register(ADDR_DEFAULT, data);
    read_register(ADDR_RANGE + 12'(8 * $urandom_range(RANGES - 1)), data);
  endtask

  task automatic resync_pending_window();
    bit [31:0] data;
    bit        error;
    bit        uncertain;
    if (!window_pending)
      return;
    apb_call(0, pending_addr, '0, 1, data, error, uncertain);
    if (error || uncertain)
      fail($sformatf("read of %03h after a reset failed", pending_addr));
    if (data == acl_model_pkg::reg_read(sb.regs_next, pending_addr))
      reg_window_close(1);
    else if (data == acl_model_pkg::reg_read(sb.regs, pending_addr))
      reg_window_close(0);
    else
      fail($sformatf("register %03h reads %08h after a reset, neither old nor new value", pending_addr, data));
    window_pending = 0;
  endtask

  // An access of one kind with a reset falling at an offset from its setup edge.
  task automatic cut_access(int kind, real offset_ns, bit core);
    bit [31:0]  data;
    bit [31:0]  old_value;
    bit [31:0]  new_value;
    bit [31:0]  word;
    bit [255:0] entry;
    bit [11:0]  addr;
    bit         error;
    bit         uncertain;
    int         index;

    index = $urandom_range(VID_POOL - 1);
    word  = commit_word(TABLE_VLAN, 0, 0, sb.vid_pool[index]);
    entry = sb.random_vlan_entry(index);
    if (kind == 3)
      stage_entry(word, entry);
    case (kind)
      0:       addr = ADDR_RANGE + 12'(8 * $urandom_range(RANGES - 1));
      1:       addr = ADDR_CTRL;
      2:       addr = ADDR_STAGE + 12'(4 * $urandom_range(7));
      default: addr = ADDR_COMMIT;
    endcase
    old_value = acl_model_pkg::reg_read(sb.regs, addr);
    new_value = kind == 3 ? word : sb.random_word();
    error     = 0;
    fork
      begin
        apb_call(kind != 1, addr, new_value, 0, data, error, uncertain);
        if (kind == 1 && !error && data != 32'd0 && data != old_value)
          fail($sformatf("CTRL reads %08h across a reset", data));
      end
      begin
        wait (apb_active);
        #(apb_setup_ns - $realtime + offset_ns);
        if (core)
          pulse_core_reset(RESET_NS + $urandom_range(3000) / 1000.0);
        else
          pulse_apb_reset(RESET_NS + $urandom_range(3000) / 1000.0);
      end
    join
  endtask

  // The first access after an APB reset starts at the third pclk edge after
  // presetn rises.
  task automatic first_access_after_apb_reset(int kind);
    bit [31:0]  data;
    bit [31:0]  word;
    int         index;
    while (apb_in_reset && pclk_cycle < apb_rise_pcycle + 2)
      @(posedge pclk);
    @(negedge pclk);
    apb_free_ns = $realtime;
    case (kind)
      0: read_register(ADDR_DEFAULT, data);
      1: begin
        write_register(ADDR_DEFAULT, {21'b0, sb.pick_action()});
        read_register(ADDR_DEFAULT, data);
      end
      default: begin
        index = $urandom_range(VID_POOL - 1);
        commit_entry(commit_word(TABLE_VLAN, 0, 0, sb.vid_pool[index]), sb.random_vlan_entry(index));
      end
    endcase
  endtask

  // Start a COMMIT just after the frame's idle cycle, so that its own idle
  // cycle is about 63 valid cycles later.
  task automatic wait_after_idle();
    longint position;
    forever begin
      @(negedge pclk);
      position = ((cycle + 1 - frame_base) % 64 + 64) % 64;
      if (position >= 1 && position <= 4)
        break;
    end
    apb_free_ns = $realtime;
  endtask

  // TESTS

  function automatic real watchdog_ns();
    return 600000.0;
  endfunction

  task automatic test_workload();
    start_run();
    program_all();
    hold_idle_header = 1;
    sb.aim_percent      = 65;
    set_traffic(TRAFFIC_FRAMED);
    run_updates();
    wait_cycles(200);
    measure_target = 64 * 200;
    measure_on     = 1;
    while (measure_on)
      @(negedge clk);
    stop_updates();
    drain();
  endtask

  function automatic bit wins(header_t hdr, int partition, bit [10:0] action);
    int        winner;
    bit [11:0] rule_priority;
    bit [10:0] winning_action;
    sb.model.classify(sb.regs, sb.model.build_key(sb.regs, hdr), winner, rule_priority, winning_action);
    return winner == partition && winning_action == action;
  endfunction

  // Every way of every partition wins once against another partition's hit
  // just below or equal to its priority, and loses once to one just above or
  // equal, so that each bit of the winning priority decides the merge.
  task automatic merge_every_priority_bit();
    int         partner;
    int         winner;
    bit [5:0]   buckets [PARTITIONS][$];
    bit [5:0]   empty [PARTITIONS];
    bit [5:0]   own_bucket;
    bit [5:0]   partner_bucket;
    bit [11:0]  base [WAYS];
    bit [11:0]  rule_priority;
    bit [11:0]  bits;
    bit [10:0]  first_action;
    bit [10:0]  second_action;
    bit [255:0] rule;
    bit [255:0] row;
    header_t    hdr;
    bit         telling;

    // One bucket without a valid way in each partition
    for (int p = 0; p < PARTITIONS; p++) begin
      buckets[p] = {};
      for (int b = 0; b < BUCKETS; b++)
        if ((6'(b) & sb.forced_mask[p]) == sb.forced_value[p])
          buckets[p].push_back(6'(b));
      buckets[p].shuffle();
      empty[p] = buckets[p].pop_front();
      row = sb.model.priority_table[p][empty[p]];
      for (int w = 0; w < WAYS; w++)
        row[24*w + 23] = 1'b0;
      commit_entry(commit_word(TABLE_RULE, p, PRIO_MACRO, empty[p]), row);
    end

    for (int p = 0; p < PARTITIONS; p++) begin
      partner = (p + $urandom_range(PARTITIONS - 1, 1)) % PARTITIONS;
      sb.distinct_actions(first_action, second_action);
      for (int w = 0; w < WAYS; w++)
        base[w] = 12'($urandom_range(12'hFFE, 1));

      // Way w matches l4_sport[3:0] == w in the tested partition and
      // l4_dport[3:0] == w in the partner
      for (int w = 0; w < WAYS; w++) begin
        rule = '0;
        rule[128 + 64 +: 4] = 4'hF;
        rule[64 +: 4]       = 4'(w);
        for (int set = 0; set < 2; set++) begin
          commit_entry(commit_word(TABLE_RULE, p, w, buckets[p][set]), rule);
          sb.way_ready[p][w][buckets[p][set]] = 1;
        end
      end
      for (int w = 0; w < WAYS; w++) begin
        rule = '0;
        rule[128 + 80 +: 4] = 4'hF;
        rule[80 +: 4]       = 4'(w);
        for (int set = 0; set < 4; set++) begin
          commit_entry(commit_word(TABLE_RULE, partner, w, buckets[partner][set]), rule);
          sb.way_ready[partner][w][buckets[partner][set]] = 1;
        end
      end

      // Set 0 holds the priorities, set 1 their complements; the partner's
      // bucket 2s ties or trails by one, bucket 2s+1 ties or leads by one.
      for (int set = 0; set < 2; set++) begin
        row = sb.model.priority_table[p][buckets[p][set]];
        for (int w = 0; w < WAYS; w++)
          row[24*w +: 24] = {1'b1, first_action, set == 1 ? ~base[w] : base[w]};
        commit_entry(commit_word(TABLE_RULE, p, PRIO_MACRO, buckets[p][set]), row);
        for (int lead = 0; lead < 2; lead++) begin
          row = sb.model.priority_table[partner][buckets[partner][2 * set + lead]];
          for (int w = 0; w < WAYS; w++) begin
            rule_priority = set == 1 ? ~base[w] : base[w];
            if (lead == 1)
              rule_priority = rule_priority + 12'(partner > p);
            else
              rule_priority = rule_priority - 12'(partner < p);
            row[24*w +: 24] = {1'b1, second_action, rule_priority};
          end
          commit_entry(commit_word(TABLE_RULE, partner, PRIO_MACRO, buckets[partner][2 * set + lead]), row);
        end
      end

      // Lookups: the leading partner tells the clear bits, the other the set bits
      for (int set = 0; set < 2; set++)
        for (int lead = 0; lead < 2; lead++)
          for (int w = 0; w < WAYS; w++) begin
            own_bucket     = buckets[p][set];
            partner_bucket = buckets[partner][2 * set + lead];
            rule_priority  = set == 1 ? ~base[w] : base[w];
            bits           = lead == 1 ? ~rule_priority : rule_priority;
            winner         = lead == 1 ? partner : p;
            telling        = 0;
            for (int attempt = 0; attempt < 16 && !telling; attempt++) begin
              hdr = sb.random_header();
              hdr[67:64] = 4'(w);
              hdr[83:80] = 4'(w);
              for (int r = 0; r < PARTITIONS; r++)
                hdr = sb.set_bucket(hdr, r, empty[r]);
              hdr = sb.set_bucket(hdr, p, own_bucket);
              hdr = sb.set_bucket(hdr, partner, partner_bucket);
              telling = wins(hdr, winner, lead == 1 ? second_action : first_action) &&
                        sb.priority_bits_decide(hdr, p, own_bucket, w, bits);
            end
            if (!telling)
              fail($sformatf("bench: no lookup where every priority bit of way %0d of partition %0d decides the merge", w, p));
            sb.directed.push_back(hdr);
          end

      set_traffic(TRAFFIC_FRAMED);
      while (sb.directed.size() > 0)
        @(negedge clk);
      drain();
    end
  endtask

  task automatic test_lookups();
    int         partition;
    int         tie_partition;
    bit [5:0]   bucket;
    bit [5:0]   other_bucket;
    bit [5:0]   tie_bucket;
    bit [10:0]  first_action;
    bit [10:0]  second_action;
    bit [255:0] rule;
    header_t    port_80;
    header_t    port_443;
    header_t    elsewhere;
    header_t    hdr;
    int         found;

    start_run();
    program_all();

    // Review finding DR1: way 2 matches L4 destination port 80 only
    partition    = $urandom_range(PARTITIONS - 1);
    bucket       = sb.reachable_bucket(partition);
    other_bucket = bucket;
    while (other_bucket == bucket)
      other_bucket = sb.reachable_bucket(partition);
    sb.distinct_actions(first_action, second_action);
    rule = '0;
    rule[95:80]   = 16'd80;
    rule[255:128] = '0;
    rule[223:208] = 16'hFFFF;
    set_way(partition, bucket, 2, rule, 12'hFFF, first_action);
    for (int attempt = 0; attempt < 32; attempt++) begin
      port_80 = sb.aim_rule(partition, bucket, rule);
      port_443 = port_80;
      port_443[95:80] = 16'd443;
      if (wins(port_80, partition, first_action) && !wins(port_443, partition, first_action))
        break;
    end
    elsewhere = sb.set_bucket(port_443, partition, other_bucket);
    if (!wins(port_80, partition, first_action) || wins(port_443, partition, first_action))
      fail("bench: the port 80 lookup does not take way 2");
    for (int i = 0; i < 24; i++) begin
      hdr = i[0] ? port_443 : port_80;
      hdr[191:138] = 54'({$urandom, $urandom});
      sb.directed.push_back(hdr);
      if (i % 5 == 2)
        sb.directed.push_back(i[1] ? port_80 : elsewhere);
    end

    // Equal priorities within a partition: the lower way wins
    partition = $urandom_range(PARTITIONS - 1);
    bucket    = sb.reachable_bucket(partition);
    sb.distinct_actions(first_action, second_action);
    rule = sb.random_rule();
    set_way(partition, bucket, 3, rule, 12'hF80, first_action);
    set_way(partition, bucket, 5, rule, 12'hF80, second_action);
    set_way(partition, bucket, 4, sb.random_rule(), 12'hF80, second_action);
    found = 0;
    for (int attempt = 0; attempt < 32 && found < 8; attempt++) begin
      hdr = sb.aim_rule(partition, bucket, rule);
      if (wins(hdr, partition, first_action)) begin
        sb.directed.push_back(hdr);
        found++;
      end
    end
    if (found == 0)
      fail("bench: the tie within a partition is not set up");

    // Equal priorities in two partitions: the lower partition wins; a higher
    // priority in the upper partition wins over it
    partition     = $urandom_range(PARTITIONS - 2);
    tie_partition = partition + $urandom_range(PARTITIONS - 1 - partition, 1);
    bucket        = sb.reachable_bucket(partition);
    tie_bucket    = sb.reachable_bucket(tie_partition);
    sb.distinct_actions(first_action, second_action);
    rule = sb.random_rule();
    set_way(partition, bucket, 1, rule, 12'hF40, first_action);
    set_way(tie_partition, tie_bucket, 6, rule, 12'hF40, second_action);
    found = 0;
    for (int attempt = 0; attempt < 32 && found < 8; attempt++) begin
      hdr = sb.set_bucket(sb.aim_rule(partition, bucket, rule), tie_partition, tie_bucket);
      if (wins(hdr, partition, first_action)) begin
        sb.directed.push_back(hdr);
        found++;
      end
    end
    if (found == 0)
      fail("bench: the tie between partitions is not set up");
    bucket     = sb.reachable_bucket(partition);
    tie_bucket = sb.reachable_bucket(tie_partition);
    rule = sb.random_rule();
    set_way(partition, bucket, 0, rule, 12'hF20, first_action);
    set_way(tie_partition, tie_bucket, 0, rule, 12'hF21, second_action);
    repeat (8) begin
      hdr = sb.aim_rule(partition, bucket, rule);
      hdr = sb.set_bucket(hdr, tie_partition, tie_bucket);
      sb.directed.push_back(hdr);
    end

    // All-zero mask: every key of the bucket matches
    partition = $urandom_range(PARTITIONS - 1);
    bucket    = sb.reachable_bucket(partition);
    rule = sb.random_rule();
    rule[255:128] = '0;
    set_way(partition, bucket, WAYS - 1, rule, 12'h010, sb.pick_action());
    repeat (8) begin
      hdr = sb.random_header();
      hdr = sb.set_bucket(hdr, partition, bucket);
      sb.directed.push_back(hdr);
    end

    // Every way of a bucket valid
    partition = $urandom_range(PARTITIONS - 1);
    bucket    = sb.reachable_bucket(partition);
    rule = sb.model.priority_table[partition][bucket];
    for (int w = 0; w < WAYS; w++) begin
      commit_entry(commit_word(TABLE_RULE, partition, w, bucket), sb.random_rule());
      sb.way_ready[partition][w][bucket] = 1;
      rule[24*w +: 24] = {1'b1, sb.pick_action(), sb.pick_priority()};
    end
    commit_entry(commit_word(TABLE_RULE, partition, PRIO_MACRO, bucket), rule);
    for (int w = 0; w < WAYS; w++)
      repeat (2)
        sb.directed.push_back(sb.aim_rule(partition, bucket, sb.model.way_table[partition][w][bucket]));

    set_traffic(TRAFFIC_FRAMED);
    while (sb.directed.size() > 0)
      @(negedge clk);
    wait_cycles(3000);
    drain();
    merge_every_priority_bit();
    if (sb.misses == 0 || sb.hits[0] == 0 || sb.hits[1] == 0 || sb.hits[2] == 0 || sb.hits[3] == 0)
      fail("bench: the lookups missed a class of result");
  endtask

  // A COMMIT whose idle cycle comes at a swept delay after its setup edge.
  task automatic test_ordering();
    int         kind;
    int         delay;
    int         partition;
    int         way;
    int         index;
    int         first_slots;
    int         second_slots;
    bit [5:0]   bucket;
    bit [31:0]  word;
    bit [255:0] entry;
    bit [255:0] old_entry;
    int         version;
    real        slot_edge_ns;

    start_run();
    program_all();
    sb.probe_percent = 90;
    set_traffic(TRAFFIC_FRAMED);
    first_slots  = 0;
    second_slots = 0;
    for (int point = 0; point < 24; point++) begin
      kind  = point % 4;
      delay = (point * 7) % 40;
      for (int target = 0; target < 16; target++) begin
      partition = $urandom_range(PARTITIONS - 1);
      bucket    = sb.reachable_bucket(partition);
      way       = sb.pick_valid_way(sb.model.priority_table[partition][bucket]);
      for (int attempt = 0; attempt < 32 && way < 0; attempt++) begin
        partition = $urandom_range(PARTITIONS - 1);
        bucket    = sb.reachable_bucket(partition);
        way       = sb.pick_valid_way(sb.model.priority_table[partition][bucket]);
      end
      if (way < 0)
        kind = 0;
      case (kind)
        0: begin
          index = $urandom_range(VID_POOL - 1);
          word  = commit_word(TABLE_VLAN, 0, 0, sb.vid_pool[index]);
          entry = sb.random_vlan_entry(index);
          entry[11:0] = sb.model.vlan_table[sb.vid_pool[index]][11:0] ^ 12'($urandom_range(4095, 1));
        end
        1: begin
          old_entry = sb.model.priority_table[partition][bucket];
          word  = commit_word(TABLE_ACTION, 0, 0, old_entry[24*way + 12 +: 11]);
          old_entry = sb.model.table_read(word);
          entry = sb.random_action_entry();
          while (sb.action_effect(entry[38:0]) == sb.action_effect(old_entry[38:0]))
            entry = sb.random_action_entry();
        end
        2: begin
          word  = commit_word(TABLE_RULE, partition, way, bucket);
          entry = sb.random_rule();
        end
        default: begin
          word  = commit_word(TABLE_RULE, partition, PRIO_MACRO, bucket);
          entry = sb.model.priority_table[partition][bucket];
          entry[24*way + 23] = sb.chance(50);
          entry[24*way + 12 +: 11] = sb.pick_action();
        end
      endcase
      if (telling_probe_exists(word, entry))
        break;
      end
      stage_entry(word, entry);
      sweep_delay_ns = delay * period_ns;
      sweep_request  = 1;
      slot_word      = word;
      slot_data      = entry;
      write_register(ADDR_COMMIT, word);
      sweep_request  = 0;
      if (last_error)
        fail("COMMIT ended with PSLVERR");
      while (sweep_state != SWEEP_IDLE || cycle < sweep_second_edge + LATENCY + 2)
        @(negedge clk);
      version = sb.group_version[sweep_group];
      if (version < 0) begin
        fail($sformatf("ordering: no header told the old from the new entry of COMMIT %05h", word));
        continue;
      end
      slot_edge_ns = version == 1 ? sweep_first_ns : sweep_second_ns;
      if (version == 1)
        first_slots++;
      else
        second_slots++;
      if (apb_done_ns < slot_edge_ns + (LATENCY - 1) * period_ns)
        fail($sformatf("COMMIT completed at %0.3f ns, before its slot of %0.3f ns left the pipeline", apb_done_ns, slot_edge_ns));
    end
    $display("ordering: %0d slots at the first idle cycle, %0d at the next", first_slots, second_slots);
    if (first_slots == 0 || second_slots == 0)
      fail("ordering: the sweep did not cross the arming time of a COMMIT");
    drain();
  endtask

  task automatic test_core_reset();
    bit [31:0]  data;
    bit [31:0]  word;
    bit [255:0] entry;
    bit         error;
    bit         uncertain;
    int         index;

    start_run();
    program_all();
    set_traffic(TRAFFIC_FRAMED);
    wait_cycles(300);

    // Alone, in mid-traffic
    pulse_core_reset(RESET_NS);
    recover_core();
    wait_cycles(200);

    // In each cycle of an APB transfer: four kinds of access, the fall from
    // before the setup edge to the last access-phase cycle
    for (int point = 0; point < 16; point++) begin
      cut_access(point % 4, -4.0 + (point / 4) * 9.5 + (point % 4) * 2.4 + $urandom_range(1500) / 1000.0, 1);
      recover_core();
    end

    // A COMMIT armed with its idle cycle at the latest
    for (int point = 0; point < 3; point++) begin
      index = $urandom_range(VID_POOL - 1);
      word  = commit_word(point == 1 ? TABLE_ACTION : TABLE_VLAN, 0, 0, point == 1 ? sb.pick_action() : sb.vid_pool[index]);
      entry = point == 1 ? sb.random_action_entry() : sb.random_vlan_entry(index);
      stage_entry(word, entry);
      wait_after_idle();
      fork
        apb_call(1, ADDR_COMMIT, word, 0, data, error, uncertain);
        begin
          wait (apb_active);
          #(apb_setup_ns - $realtime + 30.0 + $urandom_range(15000) / 1000.0);
          pulse_core_reset(RESET_NS);
        end
      join
      if (!error)
        fail("COMMIT cut off by a core reset ended without PSLVERR");
      recover_core();
    end

    // Accesses during a long reset, then one in the first cycle after it
    fork
      pulse_core_reset(300.0);
      begin
        #(SETTLE_NS + 10.0);
        read_register(ADDR_STATUS, data);
        if (!data[1])
          fail("STATUS.CORE_IN_RESET is clear during the core reset");
        write_register(ADDR_DEFAULT, 32'd5);
        read_register(ADDR_CTRL, data);
        write_register(ADDR_COMMIT, commit_word(TABLE_VLAN, 0, 0, sb.vid_pool[0]));
        read_register(ADDR_STATUS, data);
      end
    join
    wait_status_clear();
    write_register(ADDR_DEFAULT, 32'd7);
    read_register(ADDR_DEFAULT, data);
    recover_core();

    // An access in the first pclk cycle after rst_n rises
    pulse_core_reset(RESET_NS);
    @(negedge pclk);
    apb_free_ns = $realtime;
    read_register(ADDR_CTRL, data);
    if (!last_error && data != 32'd0)
      fail($sformatf("CTRL reads %08h right after the core reset", data));
    recover_core();
    wait_cycles(500);
    drain();
  endtask

  task automatic test_apb_reset();
    bit [31:0]  data;
    bit [31:0]  word;
    bit [255:0] entry;
    bit         error;
    bit         uncertain;
    int         index;

    start_run();
    program_all();
    set_traffic(TRAFFIC_FRAMED);
    wait_cycles(300);

    // Alone, in mid-traffic; STATUS is cleared
    pulse_apb_reset(RESET_NS);
    first_access_after_apb_reset(0);
    read_register(ADDR_STATUS, data);
    read_register(ADDR_CTRL, data);

    // In each cycle of an APB transfer, with the master dropping or holding it
    for (int point = 0; point < 24; point++) begin
      apb_hold = point[2];
      cut_access(point % 4, -4.0 + (point / 8) * 12.0 + (point % 4) * 2.5 + $urandom_range(1500) / 1000.0, 0);
      apb_hold = 0;
      first_access_after_apb_reset(window_pending ? 0 : point % 3);
      resync_pending_window();
      wait_cycles(100);
    end

    // A COMMIT armed without a slot is cancelled; the next access is served
    // by its own answer
    for (int point = 0; point < 3; point++) begin
      index = $urandom_range(VID_POOL - 1);
      word  = commit_word(TABLE_VLAN, 0, 0, sb.vid_pool[index]);
      entry = sb.random_vlan_entry(index);
      entry[11:0] = sb.model.vlan_table[sb.vid_pool[index]][11:0] ^ 12'h5A5;
      stage_entry(word, entry);
      wait_after_idle();
      fork
        apb_call(1, ADDR_COMMIT, word, 0, data, error, uncertain);
        begin
          wait (apb_active);
          #(apb_setup_ns - $realtime + 6.0 + $urandom_range(4000) / 1000.0);
          pulse_apb_reset(RESET_NS);
        end
      join
      queue_probes(word, entry, 24);
      first_access_after_apb_reset(point);
      wait_cycles(200);
    end

    // A COMMIT whose slot is issued completes its write without an answer
    for (int point = 0; point < 3; point++) begin
      index = $urandom_range(VID_POOL - 1);
      word  = commit_word(TABLE_VLAN, 0, 0, sb.vid_pool[index]);
      entry = sb.random_vlan_entry(index);
      stage_entry(word, entry);
      fork
        apb_call(1, ADDR_COMMIT, word, 0, data, error, uncertain);
        begin
          wait (slot_state == SLOT_ISSUED);
          #(period_ns * $urandom_range(8, 1));
          pulse_apb_reset(RESET_NS);
        end
      join
      first_access_after_apb_reset(2 - point);
      read_register(ADDR_CTRL, data);
      wait_cycles(200);
    end
    drain();
  endtask

  task automatic test_both_resets();
    bit [31:0] data;
    real       offset_ns;
    start_run();
    program_all();
    for (int round = 0; round < 4; round++) begin
      density = $urandom_range(100, 70);
      set_traffic(TRAFFIC_RANDOM);
      run_updates();
      wait_cycles($urandom_range(1500, 300));

      // Asserted together within a few ns, released in either order
      offset_ns = $urandom_range(3000) / 1000.0;
      fork
        begin
          if (round[1])
            #(offset_ns);
          pulse_core_reset(RESET_NS + (round[0] ? 0.0 : 10.0 + $urandom_range(20000) / 1000.0));
        end
        begin
          if (!round[1])
            #(offset_ns);
          pulse_apb_reset(RESET_NS + (round[0] ? 10.0 + $urandom_range(20000) / 1000.0 : 0.0));
        end
      join
      stop_updates();
      wait_status_clear();
      read_register(ADDR_STATUS, data);
      recover_core();
      wait_cycles(400);
    end
    drain();
  endtask

  task automatic test_enable();
    start_run();
    program_all();
    set_traffic(TRAFFIC_FRAMED);
    wait_cycles(100);
    for (int i = 0; i < 20; i++) begin
      wait_cycles($urandom_range(200, 10));
      write_register(ADDR_CTRL, {31'($urandom), ~sb.regs.enable});
    end
    if (!sb.regs.enable)
      write_register(ADDR_CTRL, 32'd1);
    for (int i = 0; i < 6; i++) begin
      wait_cycles($urandom_range(100, 10));
      case (i % 3)
        0: write_register(ADDR_DEFAULT, {21'b0, sb.pick_action()});
        1: write_register(ADDR_RANGE + 12'(8 * $urandom_range(RANGES - 1)), {sb.random_port(), sb.random_port()});
        default: write_register(ADDR_RANGE + 12'(8 * $urandom_range(RANGES - 1) + 4), sb.random_word());
      endcase
    end
    wait_cycles(300);
    drain();
    if (sb.enabled_headers[0] == 0 || sb.enabled_headers[1] == 0)
      fail("bench: headers did not enter with both values of ENABLE");
  endtask

  task automatic test_registers();
    bit [31:0]  data;
    bit [11:0]  addr;
    bit [255:0] rule;
    bit [11:0]  unmapped [$];
    int         partition;
    int         way;
    bit [5:0]   bucket;
    bit [6:0]   select;
    int         first;
    int         second;

    sb.default_bsel0 = 1;
    start_run();

    // Reset values, write-only registers read as 0
    read_register(ADDR_CTRL, data);
    read_register(ADDR_DEFAULT, data);
    read_register(ADDR_INFO, data);
    if (data != 32'(WAYS))
      fail($sformatf("INFO reads %08h", data));
    read_register(ADDR_COMMIT, data);
    for (int i = 0; i < 8; i++)
      read_register(ADDR_STAGE + 12'(4 * i), data);
    for (int i = 0; i < 8; i++)
      read_register(ADDR_BSEL + 12'(4 * i), data);
    for (int n = 0; n < RANGES; n++) begin
      read_register(ADDR_RANGE + 12'(8 * n), data);
      read_register(ADDR_RANGE + 12'(8 * n + 4), data);
    end

    // Read and write, with unused bits set; paddr[1:0] is ignored
    for (int n = 0; n < RANGES; n++) begin
      write_register(ADDR_RANGE + 12'(8 * n), sb.random_word());
      write_register(ADDR_RANGE + 12'(8 * n + 4), sb.random_word());
    end
    for (int n = 0; n < RANGES; n++) begin
      read_register(ADDR_RANGE + 12'(8 * n), data);
      read_register(ADDR_RANGE + 12'(8 * n + 4), data);
    end
    for (int i = 0; i < 4; i++) begin
      write_register(ADDR_CTRL | 12'($urandom_range(3)), sb.random_word());
      read_register(ADDR_CTRL | 12'($urandom_range(3)), data);
      write_register(ADDR_DEFAULT | 12'($urandom_range(3)), sb.random_word());
      read_register(ADDR_DEFAULT, data);
      addr = ADDR_RANGE + 12'(8 * $urandom_range(RANGES - 1));
      write_register(addr, sb.random_word());
      read_register(addr | 12'($urandom_range(3)), data);
      write_register(addr + 12'd4, sb.random_word());
      read_register(addr + 12'd4, data);
    end

    // Unmapped addresses and a write to INFO end with PSLVERR and no effect
    unmapped = {12'h014, 12'h018, 12'h01C, 12'h060, 12'h064, 12'h07C, 12'h080, 12'h0FC,
                12'h180, 12'h184, 12'h1FC, 12'h200, 12'h400, 12'h800, 12'h808, 12'h900, 12'hFFC};
    foreach (unmapped[i]) begin
      read_register(unmapped[i], data);
      write_register(unmapped[i], sb.random_word());
    end
    write_register(ADDR_INFO, sb.random_word());
    read_register(ADDR_CTRL, data);
    read_register(ADDR_DEFAULT, data);
    read_register(ADDR_INFO, data);
    for (int n = 0; n < RANGES; n++) begin
      read_register(ADDR_RANGE + 12'(8 * n), data);
      read_register(ADDR_RANGE + 12'(8 * n + 4), data);
    end

    // STATUS: CORE_RESET_SEEN is set by a core reset and cleared by writing 1
    pulse_core_reset(RESET_NS);
    wait_status_clear();
    read_register(ADDR_STATUS, data);
    if (!data[0])
      fail("STATUS.CORE_RESET_SEEN is clear after a core reset");
    write_register(ADDR_STATUS, 32'hFFFF_FFFE);
    read_register(ADDR_STATUS, data);
    write_register(ADDR_STATUS, 32'd1);
    read_register(ADDR_STATUS, data);

    // Tables, with partition 0 on its reset bucket selects
    sb.plan_configuration();
    program_registers();
    program_tables();

    // Bad COMMIT fields end with PSLVERR and write nothing
    rule = sb.random_rule();
    rule[38:0] = 39'($urandom);
    partition = $urandom_range(PARTITIONS - 1);
    bucket    = sb.reachable_bucket(partition);
    way       = sb.pick_valid_way(sb.model.priority_table[partition][bucket]);
    if (way < 0)
      way = 0;
    stage_entry(commit_word(TABLE_RULE, partition, way, bucket), rule);
    write_register(ADDR_COMMIT, {12'b0, 2'd3, 2'(partition), 4'd1, 12'(sb.vid_pool[0])});
    write_register(ADDR_COMMIT, {12'b0, 2'd3, 2'(partition), 4'(way), 6'b0, bucket});
    for (int macro = WAYS; macro < PRIO_MACRO; macro++)
      write_register(ADDR_COMMIT, {12'b0, 2'd0, 2'(partition), 4'(macro), 6'b0, bucket});
    queue_probes(commit_word(TABLE_RULE, partition, way, bucket), rule, 12);
    queue_probes(commit_word(TABLE_RULE, partition, WAYS % 8, bucket), rule, 12);
    queue_probes(commit_word(TABLE_VLAN, 0, 0, sb.vid_pool[0]), {217'b0, rule[38:0]}, 12);

    // Bucket selects are write-only: swap two free selects of a partition
    partition = 1 + $urandom_range(PARTITIONS - 2);
    first  = -1;
    second = -1;
    for (int s = 0; s < 6; s++)
      if (!sb.forced_mask[partition][s])
        if (first < 0)
          first = s;
        else
          second = s;
    select = sb.plan.bucket_sel[partition][first];
    sb.plan.bucket_sel[partition][first]  = sb.plan.bucket_sel[partition][second];
    sb.plan.bucket_sel[partition][second] = select;
    program_registers();

    set_traffic(TRAFFIC_FRAMED);
    wait_cycles(2500);
    drain();
  endtask

  task automatic test_random();
    int event_kind;
    start_run();
    program_all();
    density     = $urandom_range(100, 60);
    sb.aim_percent = $urandom_range(80, 40);
    set_traffic(TRAFFIC_RANDOM);
    run_updates();
    event_kind = $urandom_range(3);
    for (int round = 0; round < 6; round++) begin
      wait_cycles($urandom_range(1500, 500));
      stop_updates();
      case (round % 3)
        0: write_register(ADDR_DEFAULT, {21'b0, sb.pick_action()});
        1: write_register(ADDR_RANGE + 12'(8 * $urandom_range(RANGES - 1)), {sb.random_port(), sb.random_port()});
        default: write_register(ADDR_CTRL, {31'b0, sb.chance(80)});
      endcase
      if (round == 3 && event_kind == 0) begin
        pulse_core_reset(RESET_NS + $urandom_range(20000) / 1000.0);
        recover_core();
      end else if (round == 3 && event_kind == 1)
        pulse_apb_reset(RESET_NS + $urandom_range(20000) / 1000.0);
      run_updates();
    end
    stop_updates();
    drain();
  endtask

  task automatic run_test();
    case (test_name)
      "workload":    test_workload();
      "lookups":     test_lookups();
      "ordering":    test_ordering();
      "core_reset":  test_core_reset();
      "apb_reset":   test_apb_reset();
      "both_resets": test_both_resets();
      "enable":      test_enable();
      "registers":   test_registers();
      "random":      test_random();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // MAIN

  initial begin
    sb          = new;
    sb.model    = new;
    errors      = 0;
    finished    = 0;
    cycle       = 0;
    pclk_cycle  = 0;
    clk         = 0;
    pclk        = 0;
    rst_n       = 0;
    presetn     = 0;
    in_valid    = 0;
    in_hdr      = '0;
    apb_psel    = 0;
    apb_penable = 0;
    apb_pwrite  = 0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    scan_en     = 0;
    scan_mode   = 0;
    scan_in     = '0;

    test_name = "workload";
    seed      = 1;
    period_ns = 0.889;
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    clk_high_ns   = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns    = period_ns - clk_high_ns;
    pclk_phase_ns = 1.0 + $urandom_range(9999) / 1000.0;

    sb.regs              = regs_reset();
    sb.regs_next         = sb.regs;
    sb.plan              = sb.regs;
    sb.staging_known     = '1;
    traffic           = TRAFFIC_OFF;
    density           = 90;
    sb.aim_percent       = 60;
    sb.probe_percent     = 70;
    valid_run         = 0;
    frame_base        = 0;
    hold_idle_header  = 0;
    force_valid_until = -1.0;
    core_cut_pending  = 1;
    core_fall_cycle   = 0;
    core_rise_cycle   = 1 << 40;
    latency_max       = 0;
    hold_known        = 0;
    last_out_hdr      = '0;
    headers_in        = 0;
    headers_out       = 0;
    sb.misses            = 0;
    measure_on        = 0;
    measure_cycles    = 0;
    measure_count     = 0;
    sb.group_count       = 0;
    sb.dual_on           = 0;
    sb.reg_dual          = 0;
    slot_state        = SLOT_NONE;
    sweep_state       = SWEEP_IDLE;
    sweep_delay_ns    = 0.0;
    apb_setup_ns      = 0.0;
    apb_done_ns       = 0.0;
    apb_free_ns       = -1.0;
    apb_hold          = 0;
    apb_active        = 0;
    apb_active_commit = 0;
    apb_lock          = 0;
    apb_check_enable  = 0;
    apb_fall_pcycle   = 0;
    apb_rise_pcycle   = 0;
    apb_in_reset      = 1;
    prdata_known      = 0;
    last_prdata       = '0;
    prdata_faults     = 0;
    core_reset_epoch  = 0;
    status_seen       = -1;
    status_settle_ns  = 0.0;
    status_reseen_ns  = -1.0;
    apb_taken_ns      = 0.0;
    dropped_taken     = 0;
    dropped_kept      = 0;
    in_reset_judged   = 0;
    seen_judged       = 0;
    apb_accesses      = 0;
    sb.default_bsel0     = 0;
    sweep_request     = 0;
    request_count     = 0;
    done_count        = 0;
    last_error        = 0;
    updates_stop      = 0;
    updates_busy      = 0;
    measure_target    = 0;
    reg_close_cycle   = 0;
    forced_valids     = 0;
    window_pending    = 0;
    sb.misses            = 0;
    sb.enabled_headers   = '{0, 0};
    sb.hits              = '{0, 0, 0, 0};
    $display("test %s, seed %0d, clk period %0.3f ns, pclk phase %0.3f ns", test_name, seed, period_ns, pclk_phase_ns);

    fork
      forever begin
        #(clk_low_ns);
        clk = 1;
        cycle++;
        #(clk_high_ns);
        clk = 0;
      end
      begin
        #(pclk_phase_ns);
        forever begin
          pclk = 1;
          pclk_cycle++;
          #(PCLK_NS / 2.0);
          pclk = 0;
          #(PCLK_NS / 2.0);
        end
      end
      begin
        // Outputs are judged once the power-up reset has acted.
        repeat (3)
          @(posedge clk);
        forever begin
          @(negedge clk);
          check_output();
          drive_input();
          if (errors >= MAX_ERRORS)
            finish_run();
        end
      end
      begin
        repeat (3)
          @(posedge pclk);
        apb_check_enable = 1;
        forever begin
          @(negedge pclk);
          check_apb();
        end
      end
      begin
        #(watchdog_ns());
        fail("watchdog: the run did not finish");
        finish_run();
      end
      apb_server();
      begin
        run_test();
        print_figures();
        finish_run();
      end
    join_none
  end

endmodule
