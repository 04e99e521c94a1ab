`timescale 1ns/1ps

module mlu_tb;

  // SIZES AND PROTOCOL NUMBERS
  localparam int DEPTH = mlu_pkg::LANDING_DEPTH;
  localparam int TILES = 8;
  localparam int BANKS = 8;
  localparam int MAX_FLITS = 16384;
  localparam int MAX_VERSIONS = 1024;
  localparam int MAX_GROUPS = 4096;
  localparam int LANDING_LATENCY = 7;       // ingress cycle n to first bank offer in cycle n+7
  localparam int REPLICA_LATENCY = 3;
  localparam int CREDIT_LATENCY = 3;        // flit in cycle n, its credit in cycle n+3 at the earliest
  localparam int ZERO_FROM = 6;             // outputs zero from cycle K+6
  localparam int RESET_HELD_TO = 17;        // logic still in reset at edge R+17
  localparam int READY_BY = 26;             // desc_ready high from cycle R+26
  localparam int LINKS_OPEN = 32;           // both routers count credits from edge R+32

  localparam int BUSY_NONE = 0;
  localparam int BUSY_RANDOM = 1;
  localparam int BUSY_HELD = 2;

  localparam int PROFILE_BROADCAST = 0;
  localparam int PROFILE_BITMASK = 1;
  localparam int PROFILE_RECTANGLE = 2;
  localparam int PROFILE_MIXED = 3;
  localparam int PROFILE_REPLICA = 4;
  localparam int PROFILE_LOCAL = 5;

  localparam int STRIDE_ODD = 0;
  localparam int STRIDE_CONFLICT = 1;

  // DEVICE UNDER TEST
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [36:0] scan_in = '0;
  wire [36:0] scan_out;
  logic ingress_valid = 1'b0;
  logic [335:0] ingress_flit = '0;
  wire ingress_credit;
  wire egress_valid;
  wire [335:0] egress_flit;
  logic egress_credit = 1'b0;
  wire [7:0] bank_valid [TILES];
  wire [95:0] bank_addr [TILES];
  wire [575:0] bank_data [TILES];
  logic [7:0] bank_busy [TILES] = '{default: '0};
  logic desc_valid [TILES] = '{default: 1'b0};
  logic [3:0] desc_index [TILES] = '{default: '0};
  logic [63:0] desc_data [TILES] = '{default: '0};
  wire desc_ready [TILES];
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [3:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  mlu dut (
    .clk (clk),
    .rst_n (rst_n),
    .reg_clk (reg_clk),
    .reg_rst_n (reg_rst_n),
    .scan_en (scan_en),
    .test_mode (test_mode),
    .scan_in (scan_in),
    .scan_out (scan_out),
    .ingress_valid (ingress_valid),
    .ingress_flit (ingress_flit),
    .ingress_credit (ingress_credit),
    .egress_valid (egress_valid),
    .egress_flit (egress_flit),
    .egress_credit (egress_credit),
    .tile0_bank_valid (bank_valid[0]),
    .tile0_bank_addr (bank_addr[0]),
    .tile0_bank_data (bank_data[0]),
    .tile0_bank_busy (bank_busy[0]),
    .tile0_desc_valid (desc_valid[0]),
    .tile0_desc_index (desc_index[0]),
    .tile0_desc_data (desc_data[0]),
    .tile0_desc_ready (desc_ready[0]),
    .tile1_bank_valid (bank_valid[1]),
    .tile1_bank_addr (bank_addr[1]),
    .tile1_bank_data (bank_data[1]),
    .tile1_bank_busy (bank_busy[1]),
    .tile1_desc_valid (desc_valid[1]),
    .tile1_desc_index (desc_index[1]),
    .tile1_desc_data (desc_data[1]),
    .tile1_desc_ready (desc_ready[1]),
    .tile2_bank_valid (bank_valid[2]),
    .tile2_bank_addr (bank_addr[2]),
    .tile2_bank_data (bank_data[2]),
    .tile2_bank_busy (bank_busy[2]),
    .tile2_desc_valid (desc_valid[2]),
    .tile2_desc_index (desc_index[2]),
    .tile2_desc_data (desc_data[2]),
    .tile2_desc_ready (desc_ready[2]),
    .tile3_bank_valid (bank_valid[3]),
    .tile3_bank_addr (bank_addr[3]),
    .tile3_bank_data (bank_data[3]),
    .tile3_bank_busy (bank_busy[3]),
    .tile3_desc_valid (desc_valid[3]),
    .tile3_desc_index (desc_index[3]),
    .tile3_desc_data (desc_data[3]),
    .tile3_desc_ready (desc_ready[3]),
    .tile4_bank_valid (bank_valid[4]),
    .tile4_bank_addr (bank_addr[4]),
    .tile4_bank_data (bank_data[4]),
    .tile4_bank_busy (bank_busy[4]),
    .tile4_desc_valid (desc_valid[4]),
    .tile4_desc_index (desc_index[4]),
    .tile4_desc_data (desc_data[4]),
    .tile4_desc_ready (desc_ready[4]),
    .tile5_bank_valid (bank_valid[5]),
    .tile5_bank_addr (bank_addr[5]),
    .tile5_bank_data (bank_data[5]),
    .tile5_bank_busy (bank_busy[5]),
    .tile5_desc_valid (desc_valid[5]),
    .tile5_desc_index (desc_index[5]),
    .tile5_desc_data (desc_data[5]),
    .tile5_desc_ready (desc_ready[5]),
    .tile6_bank_valid (bank_valid[6]),
    .tile6_bank_addr (bank_addr[6]),
    .tile6_bank_data (bank_data[6]),
    .tile6_bank_busy (bank_busy[6]),
    .tile6_desc_valid (desc_valid[6]),
    .tile6_desc_index (desc_index[6]),
    .tile6_desc_data (desc_data[6]),
    .tile6_desc_ready (desc_ready[6]),
    .tile7_bank_valid (bank_valid[7]),
    .tile7_bank_addr (bank_addr[7]),
    .tile7_bank_data (bank_data[7]),
    .tile7_bank_busy (bank_busy[7]),
    .tile7_desc_valid (desc_valid[7]),
    .tile7_desc_index (desc_index[7]),
    .tile7_desc_data (desc_data[7]),
    .tile7_desc_ready (desc_ready[7]),
    .reg_req (reg_req),
    .reg_write (reg_write),
    .reg_addr (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // INPUTS AS THE BENCH STEPS DRIVE THEM
  // The steps write these copies, and the clocked blocks below move them onto the ports,
  // because Verilator does not see port writes made inside class methods.
  logic drive_rst_n = 1'b0;
  logic drive_reg_rst_n = 1'b0;
  logic drive_ingress_valid = 1'b0;
  logic [335:0] drive_ingress_flit = '0;
  logic drive_egress_credit = 1'b0;
  logic [7:0] drive_bank_busy [TILES] = '{default: '0};
  logic drive_desc_valid [TILES] = '{default: 1'b0};
  logic [3:0] drive_desc_index [TILES] = '{default: '0};
  logic [63:0] drive_desc_data [TILES] = '{default: '0};
  logic drive_reg_req = 1'b0;
  logic drive_reg_write = 1'b0;
  logic [3:0] drive_reg_addr = '0;
  logic [31:0] drive_reg_wdata = '0;

  // RUN SETTINGS
  string test_name = "workload";
  longint unsigned seed = 64'd0;
  real period_ns = 1.0;
  real reg_phase_ns = 3.07;
  real reg_half_ns = 5.0;                   // the registers run shortens it for a while
  bit started = 1'b0;
  bit failed = 1'b0;
  int watchdog_cycles = 16000;
  int cycle = 1;

  function automatic void fail(string reason);
    if (failed) return;
    failed = 1'b1;
    $display("BENCH FAIL %s: %s (cycle %0d, %0.1f ns)", test_name, reason, cycle, $realtime);
    $finish;
  endfunction

  // RANDOM NUMBERS
  // A private generator keeps each run's stimulus fixed by its seed alone.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic longint unsigned random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random64() % 64'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // SEC-DED REFERENCE
  logic [63:0] check_mask [8];

  function automatic void build_check_masks();
    logic [7:0] column [64];
    int count = 0;
    for (int value = 0; value < 256; value++)
      if ($countones(8'(value)) == 3) column[count++] = 8'(value);
    for (int value = 0; value < 256 && count < 64; value++)
      if ($countones(8'(value)) == 5) column[count++] = 8'(value);
    if (column[0] != 8'h07 || column[1] != 8'h0B || column[55] != 8'hE0 || column[56] != 8'h1F)
      fail("bench: check matrix columns are wrong");
    for (int i = 0; i < 8; i++)
      for (int j = 0; j < 64; j++)
        check_mask[i][j] = column[j][i];
  endfunction

  function automatic logic [71:0] code_word(logic [63:0] data);
    logic [7:0] check;
    for (int i = 0; i < 8; i++) check[i] = ^(data & check_mask[i]);
    return {check, data};
  endfunction

  // LANDING ADDRESS REFERENCE
  function automatic logic [14:0] landing_address(logic [63:0] descriptor, int position, int word);
    int columns = descriptor[37:30] == 0 ? 256 : int'(descriptor[37:30]);
    int rows = descriptor[45:38] == 0 ? 256 : int'(descriptor[45:38]);
    int place = position % (columns * rows);
    int row = place / columns;
    int column = place % columns;
    logic [31:0] address;
    address = 32'(descriptor[14:0]) + 32'(row) * 32'(descriptor[60:46]) + 32'(4 * column + word) * 32'(descriptor[29:15]);
    return address[14:0];
  endfunction

  // ROUTE REFERENCE
  function automatic logic [63:0] selected_cores(logic [335:0] flit);
    logic [63:0] cores = '0;
    logic [16:0] upto = (17'd1 << (int'(flit[263:260]) + 1)) - 17'd1;
    logic [15:0] row = upto[15:0] & ~((16'd1 << flit[259:256]) - 16'd1);
    if (!flit[324]) return flit[319:256];
    for (int y = 0; y < 4; y++)
      if (y >= int'(flit[265:264]) && y <= int'(flit[267:266])) cores[16 * y +: 16] = row;
    return cores;
  endfunction

  // REGISTER MODEL AND MAP VERSIONS
  // Every register write or register reset makes a new version of the map. A flit may be
  // decoded with any version between the last one confirmed by STATUS.PENDING and the
  // newest one requested before its decode edge.
  logic [5:0] register_coord [TILES];
  logic [8:0] register_enable = 9'h0FF;
  logic [5:0] version_coord [MAX_VERSIONS][TILES];
  logic [8:0] version_enable [MAX_VERSIONS];
  realtime version_time [MAX_VERSIONS];
  int versions = 0;
  int confirmed_version = 0;

  function automatic logic [5:0] reset_coord(int tile);
    return {2'(tile / 4), 4'(tile % 4)};
  endfunction

  function automatic void reset_registers();
    for (int t = 0; t < TILES; t++) register_coord[t] = reset_coord(t);
    register_enable = 9'h0FF;
  endfunction

  function automatic void new_version();
    if (versions == MAX_VERSIONS) fail("bench: too many map versions");
    for (int t = 0; t < TILES; t++) version_coord[versions][t] = register_coord[t];
    version_enable[versions] = register_enable;
    version_time[versions] = $realtime;
    versions++;
  endfunction

  function automatic int core_of(int version, int tile);
    return 16 * int'(version_coord[version][tile][5:4]) + int'(version_coord[version][tile][3:0]);
  endfunction

  function automatic logic [7:0] members_of(int version, logic [335:0] flit);
    logic [63:0] cores = selected_cores(flit);
    logic [7:0] members = '0;
    for (int t = 0; t < TILES; t++) members[t] = version_enable[version][t] && cores[core_of(version, t)];
    return members;
  endfunction

  function automatic logic [64:0] replica_of(int version, logic [335:0] flit);
    logic [63:0] route = selected_cores(flit);
    for (int t = 0; t < TILES; t++) route[core_of(version, t)] = 1'b0;
    return {route != 0 && version_enable[version][8], route};
  endfunction

  function automatic logic [31:0] register_value(logic [3:0] address);
    if (address < 4'h8) return 32'(register_coord[address[2:0]]);
    if (address == 4'h8) return 32'(register_enable);
    return '0;
  endfunction

  function automatic void apply_register_write(logic [3:0] address, logic [31:0] data);
    if (address < 4'h8) register_coord[address[2:0]] = data[5:0];
    else if (address == 4'h8) register_enable = data[8:0];
    else return;
    new_version();
  endfunction

  // FLIT RECORDS
  logic [335:0] flit_value [MAX_FLITS];
  int flit_cycle [MAX_FLITS];
  int flit_low [MAX_FLITS];
  int flit_high [MAX_FLITS];
  logic [7:0] flit_member [MAX_FLITS];
  bit flit_open [MAX_FLITS];
  bit flit_settled [MAX_FLITS];
  bit flit_lost [MAX_FLITS];
  logic [3:0] flit_landed [MAX_FLITS][TILES];
  int flit_group [MAX_FLITS][TILES];
  int flit_slot [MAX_FLITS][TILES];
  logic [14:0] flit_address [MAX_FLITS][TILES][4];
  bit flit_replica_due [MAX_FLITS];
  bit flit_replica_seen [MAX_FLITS];
  logic [63:0] flit_replica_route [MAX_FLITS];
  int flit_words_left [MAX_FLITS];
  int flit_done_cycle [MAX_FLITS];
  int flits = 0;
  int word_owner [longint unsigned];
  int replica_queue [$];
  int open_flits [$];
  int outstanding_words = 0;
  int outstanding_replicas = 0;
  int oldest_flit = 0;
  int replay_next = 0;

  // DESCRIPTOR MODEL
  // A rewrite of a descriptor that flits in flight still use opens a group. The flits of the
  // group split into an old-descriptor prefix and a new-descriptor suffix, and the set of
  // possible split points narrows with every word that lands.
  logic [63:0] descriptor_model [TILES][16];
  int descriptor_position [TILES][16];
  int descriptor_group [TILES][16];
  bit descriptor_open [TILES][16];
  int descriptor_region [TILES][16];
  int group_tile [MAX_GROUPS];
  int group_index [MAX_GROUPS];
  int group_base [MAX_GROUPS];
  int group_before [MAX_GROUPS];
  int group_length [MAX_GROUPS];
  logic [63:0] group_old [MAX_GROUPS];
  logic [63:0] group_new [MAX_GROUPS];
  logic [63:0] group_splits [MAX_GROUPS];
  int group_flit [MAX_GROUPS][64];
  int groups = 0;
  int open_groups [$];

  // BANK PORT STATE
  logic [11:0] held_address [TILES][BANKS];
  logic [71:0] held_data [TILES][BANKS];
  bit stalled [TILES][BANKS];
  logic [11:0] stalled_address [TILES][BANKS];
  logic [71:0] stalled_data [TILES][BANKS];
  int offered_word [TILES][BANKS];
  int last_order [TILES][BANKS];
  int busy_mode [TILES];
  int busy_percent = 0;
  logic [7:0] busy_hold [TILES];
  logic [71:0] image [int];
  logic [71:0] expected_image [int];
  int max_latency = 0;
  bit strict_latency = 1'b0;

  // CLUSTER ROUTER MODEL
  typedef struct {
    logic [335:0] flit;
    bit free_index;
  } send_entry_t;

  send_entry_t send_queue [$];
  int router_credits = 0;
  int credit_arrival [8];
  int router_delay = CREDIT_LATENCY;
  bit fast_first_credit = 1'b0;
  bit router_hold = 1'b0;
  bit junk_ingress = 1'b0;
  bit index_blocked = 1'b0;
  int credits_since_reset = 0;
  int presented_since_reset = 0;
  int presented_total = 0;
  int presented_by [8];
  int credits_before_first_flit = -1;

  // EAST ROUTER MODEL
  int east_capacity = 4;
  int east_drain_percent = 100;
  int east_occupancy = 0;
  int east_owed = 0;
  int east_granted = 0;
  int east_received = 0;
  int east_start = 1 << 30;
  bit east_freeze = 1'b0;
  bit east_early_pulse = 1'b0;
  bit junk_egress_credit = 1'b0;
  logic [335:0] egress_held = '0;

  // DESCRIPTOR PORT DRIVERS
  typedef struct packed {
    logic [3:0] index;
    logic [63:0] data;
  } descriptor_write_t;

  descriptor_write_t descriptor_queue [TILES][$];
  descriptor_write_t descriptor_current [TILES];
  bit descriptor_active [TILES];
  bit ready_seen [TILES];

  // Writes offered once between K and K+4, which the reset must clear
  localparam int LOST_INDEX = 7;
  logic [63:0] lost_descriptor [TILES];
  int lost_cycle [TILES];
  bit lost_taken [TILES];
  bit lost_armed = 1'b0;

  // CORE RESET STATE
  int core_reset_left = 20;
  int reset_assert_cycle = 1;
  int reset_release_cycle = 0;
  bit waiting_for_register_domain = 1'b0;

  // REGISTER PORT DRIVER STATE
  typedef struct {
    bit write;
    logic [3:0] address;
    logic [31:0] data;
    bit at_release;
  } register_op_t;

  register_op_t register_queue [$];
  register_op_t register_current;
  int register_state = 0;
  int register_cycle = 1;
  int register_reset_left = 2;
  int register_reset_assert = 1;
  int register_reset_release = 0;
  int register_raised = 0;
  int register_dropped = 0;
  int register_request_version = 0;
  logic [31:0] register_expected = '0;
  logic [31:0] register_captured = '0;
  int register_tickets = 0;
  int register_completed = 0;
  logic [31:0] register_result [int];
  bit register_blocked = 1'b1;
  int status_reads = 0;
  int status_cycle = 0;
  logic [31:0] status_value = '0;

  // TRAFFIC AND DRAIN CONTROL
  int traffic_left = 0;
  int traffic_profile = 0;
  int traffic_indices = 1;
  int traffic_idle = 0;
  bit traffic_free_index = 1'b0;
  bit drain_request = 1'b0;
  int drain_quiet = 0;
  int drain_waited = 0;

  // WORKLOAD FIGURES
  int window_start = -1;
  int window_end = -1;
  realtime window_start_ns = 0.0;
  realtime window_end_ns = 0.0;

  // BENCH STEPS
  // Kept in a class so that each step is compiled once rather than at every call.
  class bench_steps;

    // FLIT REGISTRATION
    function bit flit_finished(int f);
      if (flit_lost[f]) return 1'b1;
      if (flit_open[f]) return flit_settled[f];
      return flit_words_left[f] == 0;
    endfunction

    function int free_index_for(logic [7:0] members);
      for (int i = 0; i < 16; i++) begin
        bit usable = 1'b1;
        for (int t = 0; t < TILES; t++)
          if (members[t] && (descriptor_open[t][i] || descriptor_group[t][i] >= 0)) usable = 1'b0;
        if (usable) return i;
      end
      return -1;
    endfunction

    function void place_flit(int f, int t, int index);
      if (descriptor_open[t][index]) fail($sformatf("bench: descriptor %0d of tile %0d reused while a flit with an open map uses it", index, t));
      if (flit_open[f]) begin
        if (descriptor_group[t][index] >= 0) fail("bench: an open map met a descriptor rewrite");
        descriptor_open[t][index] = 1'b1;
        for (int k = 0; k < 4; k++) flit_address[f][t][k] = landing_address(descriptor_model[t][index], descriptor_position[t][index], k);
        return;
      end
      if (descriptor_group[t][index] >= 0) begin
        int g = descriptor_group[t][index];
        flit_group[f][t] = g;
        flit_slot[f][t] = group_length[g];
        group_length[g]++;
        return;
      end
      for (int k = 0; k < 4; k++) flit_address[f][t][k] = landing_address(descriptor_model[t][index], descriptor_position[t][index], k);
      descriptor_position[t][index]++;
    endfunction

    // Returns 0 when a free descriptor index is wanted and none is usable yet.
    function bit register_flit(send_entry_t entry, int c);
      logic [335:0] flit = entry.flit;
      realtime decode_time = $realtime + 1.5 * period_ns;
      int f = flits;
      int low;
      int high = versions - 1;
      logic [7:0] members;
      logic [7:0] possible;
      logic [64:0] replica;
      bit any_replica;
      bit same = 1'b1;
      int index;
      if (flits == MAX_FLITS) fail("bench: too many flits for one run");
      while (high > 0 && version_time[high] > decode_time) high--;
      low = confirmed_version > high ? high : confirmed_version;
      members = members_of(low, flit);
      replica = replica_of(low, flit);
      possible = members;
      any_replica = replica[64];
      for (int v = low + 1; v <= high; v++) begin
        if (members_of(v, flit) != members || replica_of(v, flit) != replica) same = 1'b0;
        possible |= members_of(v, flit);
        any_replica |= replica_of(v, flit)[64];
      end
      if (entry.free_index) begin
        index = free_index_for(possible);
        if (index < 0) return 1'b0;
        flit[323:320] = 4'(index);
      end
      index = int'(flit[323:320]);

      for (int k = 0; k < 4; k++) begin
        longint unsigned word;
        do word = random64(); while (word_owner.exists(word));
        flit[64 * k +: 64] = word;
        word_owner[word] = 4 * f + k;
      end

      flit_value[f] = flit;
      flit_cycle[f] = c;
      flit_low[f] = low;
      flit_high[f] = high;
      flit_open[f] = !same;
      flit_settled[f] = 1'b0;
      flit_lost[f] = 1'b0;
      flit_member[f] = same ? members : possible;
      flit_replica_due[f] = 1'b0;
      flit_replica_seen[f] = 1'b0;
      flit_replica_route[f] = '0;
      flit_done_cycle[f] = -1;
      flit_words_left[f] = 0;
      for (int t = 0; t < TILES; t++) begin
        flit_landed[f][t] = '0;
        flit_group[f][t] = -1;
        flit_slot[f][t] = 0;
      end
      flits++;

      for (int t = 0; t < TILES; t++)
        if (flit_member[f][t]) place_flit(f, t, index);
      if (same) begin
        flit_words_left[f] = 4 * $countones(members);
        outstanding_words += flit_words_left[f];
        if (members == 0) flit_done_cycle[f] = c;
        if (replica[64]) begin
          flit_replica_due[f] = 1'b1;
          flit_replica_route[f] = replica[63:0];
          replica_queue.push_back(f);
          outstanding_replicas++;
        end
      end else begin
        open_flits.push_back(f);
        if (any_replica) replica_queue.push_back(f);
      end
      drive_ingress_flit = flit;
      return 1'b1;
    endfunction

    // DESCRIPTOR GROUPS
    function logic [14:0] group_address(int g, int slot, int word, int split);
      if (slot < split) return landing_address(group_old[g], group_base[g] + slot, word);
      return landing_address(group_new[g], slot - split, word);
    endfunction

    function bit address_matches(int f, int t, int k, logic [14:0] address);
      int g = flit_group[f][t];
      logic [63:0] keep = '0;
      if (g < 0) return flit_address[f][t][k] == address;
      for (int s = 0; s <= group_before[g]; s++)
        if (group_splits[g][s] && group_address(g, flit_slot[f][t], k, s) == address) keep[s] = 1'b1;
      if (keep == 0) return 1'b0;
      group_splits[g] = keep;
      return 1'b1;
    endfunction

    function logic [14:0] expected_address(int f, int t, int k);
      int g = flit_group[f][t];
      if (g < 0) return flit_address[f][t][k];
      for (int s = 0; s <= group_before[g]; s++)
        if (group_splits[g][s]) return group_address(g, flit_slot[f][t], k, s);
      return '0;
    endfunction

    function void take_descriptor(int t, int index, logic [63:0] data);
      int list [$];
      int g;
      while (oldest_flit < flits && flit_finished(oldest_flit)) oldest_flit++;
      for (int f = oldest_flit; f < flits; f++)
        if (!flit_lost[f] && !flit_open[f] && flit_member[f][t] && int'(flit_value[f][323:320]) == index) list.push_back(f);
      while (list.size() > 0 && flit_landed[list[0]][t] == 4'hF) void'(list.pop_front());
      if (list.size() == 0) begin
        descriptor_model[t][index] = data;
        descriptor_position[t][index] = 0;
        return;
      end
      if (list.size() > 62 || groups == MAX_GROUPS) fail("bench: too many flits in flight on one rewritten descriptor");
      g = groups++;
      group_tile[g] = t;
      group_index[g] = index;
      group_old[g] = descriptor_model[t][index];
      group_new[g] = data;
      group_before[g] = list.size();
      group_length[g] = list.size();
      group_base[g] = descriptor_position[t][index] - list.size();
      group_splits[g] = (64'd1 << (list.size() + 1)) - 64'd1;
      for (int j = 0; j < list.size(); j++) begin
        int f = list[j];
        group_flit[g][j] = f;
        flit_group[f][t] = g;
        flit_slot[f][t] = j;
        // A flit that has landed a word read its descriptor before the write.
        if (flit_landed[f][t] != 0) group_splits[g] &= ~((64'd1 << (j + 1)) - 64'd1);
      end
      if (group_splits[g] == 0) fail($sformatf("tile %0d descriptor %0d: flits landed out of order around a rewrite", t, index));
      descriptor_group[t][index] = g;
      open_groups.push_back(g);
    endfunction

    function void close_groups();
      for (int n = open_groups.size() - 1; n >= 0; n--) begin
        int g = open_groups[n];
        int t = group_tile[g];
        int split = -1;
        bit landed = 1'b1;
        if (!$onehot(group_splits[g])) continue;
        for (int s = 0; s <= group_before[g]; s++) if (group_splits[g][s]) split = s;
        for (int j = 0; j < group_before[g]; j++)
          if (flit_landed[group_flit[g][j]][t] != 4'hF) landed = 1'b0;
        if (!landed) continue;
        descriptor_model[t][group_index[g]] = group_new[g];
        descriptor_position[t][group_index[g]] = group_length[g] - split;
        descriptor_group[t][group_index[g]] = -1;
        open_groups.delete(n);
      end
    endfunction

    // CORE RESET EVENTS
    function void core_reset_asserted();
      router_credits = 0;
      credits_since_reset = 0;
      presented_since_reset = 0;
      credits_before_first_flit = -1;
      for (int i = 0; i < 8; i++) begin
        credit_arrival[i] = 0;
        presented_by[i] = 0;
      end
      east_occupancy = 0;
      east_owed = 0;
      east_granted = 0;
      east_received = 0;
      east_start = 1 << 30;
      for (int t = 0; t < TILES; t++) ready_seen[t] = 1'b0;
      if (lost_armed) begin
        for (int t = 0; t < TILES; t++) begin
          lost_cycle[t] = reset_assert_cycle + t % 5;
          lost_taken[t] = 1'b0;
        end
        lost_armed = 1'b0;
      end
    endfunction

    function void core_reset_released(int c);
      east_start = c + LINKS_OPEN;
      east_owed = east_capacity;
      confirmed_version = versions - 1;
      waiting_for_register_domain = register_blocked;
    endfunction

    // Every flit in the block is lost once the core domain is in reset.
    function void core_reset_flush();
      for (int f = oldest_flit; f < flits; f++) flit_lost[f] = 1'b1;
      oldest_flit = flits;
      replay_next = flits;
      expected_image = image;
      replica_queue.delete();
      open_flits.delete();
      open_groups.delete();
      outstanding_words = 0;
      outstanding_replicas = 0;
      egress_held = '0;
      for (int t = 0; t < TILES; t++) begin
        for (int i = 0; i < 16; i++) begin
          descriptor_model[t][i] = '0;
          descriptor_position[t][i] = 0;
          descriptor_group[t][i] = -1;
          descriptor_open[t][i] = 1'b0;
          descriptor_region[t][i] = 0;
        end
        for (int b = 0; b < BANKS; b++) begin
          stalled[t][b] = 1'b0;
          held_address[t][b] = '0;
          held_data[t][b] = '0;
        end
      end
    endfunction

    // R6: a bank held by bank_busy drops bank_valid with the rest.
    function void check_zero_outputs();
      if (ingress_credit !== 1'b0) fail("ingress_credit high while the core domain is in reset");
      if (egress_valid !== 1'b0 || egress_flit !== '0) fail("egress port not zero while the core domain is in reset");
      for (int t = 0; t < TILES; t++) begin
        if (bank_valid[t] !== '0 || bank_addr[t] !== '0 || bank_data[t] !== '0)
          fail($sformatf("tile %0d bank port not zero while the core domain is in reset (valid %b)", t, bank_valid[t]));
        if (desc_ready[t] !== 1'b0) fail($sformatf("tile %0d desc_ready high while the core domain is in reset", t));
      end
    endfunction

    function string reset_relative(int c);
      if (reset_release_cycle > reset_assert_cycle && c >= reset_release_cycle)
        return $sformatf("cycle R+%0d (K = %0d, R = %0d)", c - reset_release_cycle, reset_assert_cycle, reset_release_cycle);
      return $sformatf("cycle K+%0d (K = %0d)", c - reset_assert_cycle, reset_assert_cycle);
    endfunction

    // Both routers are reset at K and count from edge R+32, so nothing may cross either
    // link from cycle K+6 through cycle R+32, even after the core domain has left reset.
    function void check_quiet_links(int c);
      if (ingress_credit !== 1'b0) fail($sformatf("ingress_credit high in %s, before cycle R+33", reset_relative(c)));
      if (egress_valid !== 1'b0) fail($sformatf("egress_valid high in %s, before the east router counts from edge R+32", reset_relative(c)));
      for (int t = 0; t < TILES; t++)
        if (bank_valid[t] !== '0) fail($sformatf("tile %0d bank_valid %b in %s, with no flit taken since the reset", t, bank_valid[t], reset_relative(c)));
    endfunction

    // BANK PORTS
    function void choose_bank_busy();
      for (int t = 0; t < TILES; t++) begin
        case (busy_mode[t])
          BUSY_RANDOM:
            // a busy bank stays busy for about three cycles
            for (int b = 0; b < BANKS; b++) begin
              bit busy;
              if (drive_bank_busy[t][b]) busy = chance(70);
              else busy = chance(busy_percent);
              drive_bank_busy[t][b] = busy;
            end
          BUSY_HELD: drive_bank_busy[t] = busy_hold[t];
          default: drive_bank_busy[t] = '0;
        endcase
      end
    endfunction

    function void offer_word(int t, int b, int c, logic [11:0] address, logic [71:0] data);
      longint unsigned key = data[63:0];
      logic [14:0] full = {address, 3'(b)};
      int owner;
      int f;
      int k;
      int latency;
      string where = $sformatf("tile %0d bank %0d", t, b);
      if (!word_owner.exists(key)) fail($sformatf("%s: offered data %h belongs to no flit", where, data));
      owner = word_owner[key];
      f = owner / 4;
      k = owner % 4;
      if (flit_lost[f]) fail($sformatf("%s: word %0d of flit %0d lands after the core reset that lost it", where, k, f));
      if (!flit_member[f][t]) fail($sformatf("%s: tile is no member of flit %0d (word %0d)", where, f, k));
      if (flit_landed[f][t][k]) fail($sformatf("%s: word %0d of flit %0d offered again after it was written", where, k, f));
      if (data != code_word(data[63:0])) fail($sformatf("%s: check bits %h, expected %h", where, data[71:64], code_word(data[63:0])));
      if (!address_matches(f, t, k, full))
        fail($sformatf("%s: word %0d of flit %0d at address %h, expected %h", where, k, f, full, expected_address(f, t, k)));
      if (owner <= last_order[t][b])
        fail($sformatf("%s: word %0d of flit %0d offered after word %0d of flit %0d", where, k, f, last_order[t][b] % 4, last_order[t][b] / 4));
      last_order[t][b] = owner;
      latency = c - flit_cycle[f];
      if (latency < LANDING_LATENCY) fail($sformatf("%s: flit %0d offered %0d cycles after ingress, before cycle n+7", where, f, latency));
      if (strict_latency && latency != LANDING_LATENCY) fail($sformatf("%s: flit %0d offered %0d cycles after ingress, expected 7", where, f, latency));
      if (latency > max_latency) max_latency = latency;
      offered_word[t][b] = owner;
    endfunction

    function void land_word(int t, int b, int c, logic [11:0] address, logic [71:0] data);
      int f = offered_word[t][b] / 4;
      int k = offered_word[t][b] % 4;
      flit_landed[f][t][k] = 1'b1;
      image[(t << 15) | int'({address, 3'(b)})] = data;
      held_address[t][b] = address;
      held_data[t][b] = data;
      if (!flit_open[f]) begin
        outstanding_words--;
        flit_words_left[f]--;
        if (flit_words_left[f] == 0) flit_done_cycle[f] = c;
      end
    endfunction

    function void check_bank(int t, int b, int c, bit zero, bit relaxed);
      bit valid = bank_valid[t][b];
      logic [11:0] address = bank_addr[t][12 * b +: 12];
      logic [71:0] data = bank_data[t][72 * b +: 72];
      bit kept;
      if (zero) begin
        stalled[t][b] = 1'b0;
        held_address[t][b] = '0;
        held_data[t][b] = '0;
        return;
      end
      kept = stalled[t][b] && valid && address == stalled_address[t][b] && data == stalled_data[t][b];
      if (stalled[t][b] && !kept && !relaxed)
        fail($sformatf("tile %0d bank %0d: offered word changed or dropped while drive_bank_busy was high (valid %b address %h data %h)", t, b, valid, address, data));
      if (!valid) begin
        stalled[t][b] = 1'b0;
        if ((address != held_address[t][b] || data != held_data[t][b]) && !(relaxed && address == '0 && data == '0))
          fail($sformatf("tile %0d bank %0d: idle port shows address %h data %h, not the last word written (%h %h)",
                         t, b, address, data, held_address[t][b], held_data[t][b]));
        return;
      end
      if (!kept) offer_word(t, b, c, address, data);
      if (drive_bank_busy[t][b]) begin
        stalled[t][b] = 1'b1;
        stalled_address[t][b] = address;
        stalled_data[t][b] = data;
      end else begin
        stalled[t][b] = 1'b0;
        land_word(t, b, c, address, data);
      end
    endfunction

    // EGRESS PORT
    function void take_replica(int c, bit relaxed);
      logic [335:0] replica = egress_flit;
      longint unsigned key = replica[63:0];
      int f;
      bit matched;
      if (!word_owner.exists(key) || word_owner[key] % 4 != 0) fail($sformatf("replica %h carries no flit's payload", replica));
      f = word_owner[key] / 4;
      if (flit_lost[f]) fail($sformatf("replica of flit %0d sent after the core reset that lost it", f));
      if (c < flit_cycle[f] + REPLICA_LATENCY) fail($sformatf("replica of flit %0d sent %0d cycles after ingress", f, c - flit_cycle[f]));
      while (replica_queue.size() > 0 && replica_queue[0] < f) begin
        int skipped = replica_queue.pop_front();
        if (flit_replica_due[skipped]) fail($sformatf("replica of flit %0d sent before the replica of flit %0d", f, skipped));
      end
      if (replica_queue.size() == 0 || replica_queue[0] != f) fail($sformatf("replica of flit %0d not expected", f));
      void'(replica_queue.pop_front());
      if (replica[255:0] != flit_value[f][255:0] || replica[335:325] != flit_value[f][335:325] ||
          replica[323:320] != flit_value[f][323:320] || replica[324] != 1'b0)
        fail($sformatf("replica of flit %0d: %h, flit %h", f, replica, flit_value[f]));
      if (flit_open[f]) begin
        matched = 1'b0;
        for (int v = flit_low[f]; v <= flit_high[f]; v++)
          if (replica_of(v, flit_value[f]) == {1'b1, replica[319:256]}) matched = 1'b1;
        if (!matched) fail($sformatf("replica of flit %0d has route %h, which no map gives", f, replica[319:256]));
      end else begin
        if (replica[319:256] != flit_replica_route[f])
          fail($sformatf("replica of flit %0d has route %h, expected %h", f, replica[319:256], flit_replica_route[f]));
        outstanding_replicas--;
      end
      flit_replica_seen[f] = 1'b1;
      flit_replica_route[f] = replica[319:256];
      if (!relaxed) begin
        east_received++;
        east_occupancy++;
        if (east_received > east_granted)
          fail($sformatf("replica of flit %0d sent without an egress credit (%0d counted pulses, %0d replicas)", f, east_granted, east_received));
      end
    endfunction

    function void check_egress(int c, bit zero, bit relaxed);
      if (zero) begin
        egress_held = '0;
        return;
      end
      if (!egress_valid) begin
        if (egress_flit != egress_held && !(relaxed && egress_flit == '0))
          fail($sformatf("egress_flit %h does not hold the last replica %h", egress_flit, egress_held));
        return;
      end
      take_replica(c, relaxed);
      egress_held = egress_flit;
    endfunction

    function void drive_east(int c);
      bit pulse = 1'b0;
      if (!drive_rst_n || c < east_start) begin
        pulse = junk_egress_credit && chance(25);
        if (drive_rst_n && east_early_pulse && c == east_start - 1) pulse = 1'b1;
      end else begin
        if (!east_freeze && east_occupancy > 0 && chance(east_drain_percent)) begin
          east_occupancy--;
          east_owed++;
        end
        if (east_owed > 0) begin
          pulse = 1'b1;
          east_owed--;
          east_granted++;
        end
      end
      drive_egress_credit = pulse;
    endfunction

    // INGRESS PORT
    function void check_ingress_credit(int c, bit quiet, bit relaxed);
      int slot;
      if (quiet || relaxed || !drive_rst_n) return;
      // R5
      if (waiting_for_register_domain && register_blocked && ingress_credit)
        fail("ingress_credit granted while the register domain was still in reset (no map copy yet)");
      if (credits_since_reset > 0 && credits_since_reset < DEPTH && !ingress_credit)
        fail($sformatf("the first %0d credits after reset were not returned one per cycle (%0d so far)", DEPTH, credits_since_reset));
      if (!ingress_credit) return;
      credits_since_reset++;
      if (credits_since_reset > DEPTH + presented_by[(c - CREDIT_LATENCY) & 7])
        fail($sformatf("ingress_credit: %0d credits since reset for %0d flits presented by cycle %0d (depth %0d)",
                       credits_since_reset, presented_by[(c - CREDIT_LATENCY) & 7], c - CREDIT_LATENCY, DEPTH));
      slot = (credits_since_reset == 1 && fast_first_credit) ? 1 : router_delay;
      credit_arrival[(c + slot) & 7]++;
    endfunction

    function void drive_router(int c, bit zero);
      router_credits += credit_arrival[c & 7];
      credit_arrival[c & 7] = 0;
      drive_ingress_valid = 1'b0;
      drive_ingress_flit = 336'({random64(), random64(), random64(), random64(), random64(), random64()});
      index_blocked = 1'b0;
      if (junk_ingress && zero && (reset_release_cycle <= reset_assert_cycle || c <= reset_release_cycle + RESET_HELD_TO - 2)) begin
        drive_ingress_valid = chance(50);
      end else if (drive_rst_n && !router_hold && router_credits > 0 && send_queue.size() > 0) begin
        if (register_flit(send_queue[0], c)) begin
          void'(send_queue.pop_front());
          drive_ingress_valid = 1'b1;
          router_credits--;
          presented_since_reset++;
          presented_total++;
          if (credits_before_first_flit < 0) credits_before_first_flit = credits_since_reset;
        end else begin
          index_blocked = 1'b1;
        end
      end
      presented_by[c & 7] = presented_since_reset;
    endfunction

    // DESCRIPTOR PORTS
    function void drive_descriptor(int t, int c, bit zero, bit relaxed);
      bit ready = desc_ready[t];
      if (!zero && !relaxed) begin
        if (ready) ready_seen[t] = 1'b1;
        else if (ready_seen[t] || c >= reset_release_cycle + READY_BY)
          fail($sformatf("tile %0d desc_ready low out of reset", t));
      end
      if (c == lost_cycle[t]) begin
        if (descriptor_active[t]) fail("bench: a descriptor write was still queued at the reset");
        drive_desc_valid[t] = 1'b1;
        drive_desc_index[t] = 4'(LOST_INDEX);
        drive_desc_data[t] = lost_descriptor[t];
        if (ready) begin
          take_descriptor(t, LOST_INDEX, lost_descriptor[t]);
          lost_taken[t] = 1'b1;
        end
        return;
      end
      if (!descriptor_active[t] && descriptor_queue[t].size() > 0) begin
        int index = int'(descriptor_queue[t][0].index);
        if (descriptor_group[t][index] < 0 && !descriptor_open[t][index]) begin
          descriptor_current[t] = descriptor_queue[t].pop_front();
          descriptor_active[t] = 1'b1;
        end
      end
      if (descriptor_active[t]) begin
        drive_desc_valid[t] = 1'b1;
        drive_desc_index[t] = descriptor_current[t].index;
        drive_desc_data[t] = descriptor_current[t].data;
        if (ready && !zero) begin
          take_descriptor(t, int'(descriptor_current[t].index), descriptor_current[t].data);
          descriptor_active[t] = 1'b0;
        end
      end else begin
        drive_desc_valid[t] = 1'b0;
        drive_desc_index[t] = 4'(random64());
        drive_desc_data[t] = random64();
      end
    endfunction

    // CORE CLOCK MONITOR
    // Outputs of cycle c are sampled at its falling edge, and inputs for cycle c are driven there.
    function void step_core();
      int c;
      bit zero;
      bit quiet;
      bit relaxed;
      cycle++;
      c = cycle;

      if (core_reset_left > 0) begin
        core_reset_left--;
        if (drive_rst_n) begin
          drive_rst_n = 1'b0;
          reset_assert_cycle = c;
          core_reset_asserted();
        end
      end else if (!drive_rst_n) begin
        drive_rst_n = 1'b1;
        reset_release_cycle = c;
        core_reset_released(c);
      end
      zero = c >= reset_assert_cycle + ZERO_FROM && (reset_release_cycle <= reset_assert_cycle || c <= reset_release_cycle + RESET_HELD_TO);
      quiet = c >= reset_assert_cycle + ZERO_FROM && (reset_release_cycle <= reset_assert_cycle || c <= reset_release_cycle + LINKS_OPEN);
      relaxed = c >= reset_assert_cycle && c < reset_assert_cycle + ZERO_FROM;
      if (c == reset_assert_cycle + ZERO_FROM) core_reset_flush();
      if (c <= ZERO_FROM) begin
        // nothing is judged before the first reset has acted
        choose_bank_busy();
        drive_router(c, 1'b0);
        for (int t = 0; t < TILES; t++) drive_descriptor(t, c, 1'b1, 1'b1);
        drive_east(c);
        return;
      end
      if (quiet) check_quiet_links(c);
      if (zero) check_zero_outputs();

      choose_bank_busy();
      for (int t = 0; t < TILES; t++)
        for (int b = 0; b < BANKS; b++)
          check_bank(t, b, c, zero, relaxed);
      check_egress(c, zero, relaxed);
      check_ingress_credit(c, quiet, relaxed);
      step_traffic();
      drive_router(c, zero);
      for (int t = 0; t < TILES; t++) drive_descriptor(t, c, zero, relaxed);
      drive_east(c);
      close_groups();
      step_drain();

      if (c == window_start) window_start_ns = $realtime;
      if (c == window_end) window_end_ns = $realtime;
      if (c > watchdog_cycles) fail("watchdog: the run did not end in time");
    endfunction

    // REGISTER PORT DRIVER
    function void start_register_op(int r);
      if (register_queue.size() == 0 || (register_queue[0].at_release && r != register_reset_release)) begin
        drive_reg_req = 1'b0;
        drive_reg_write = 1'(random64());
        drive_reg_addr = 4'(random64());
        drive_reg_wdata = 32'(random64());
        return;
      end
      register_current = register_queue.pop_front();
      drive_reg_req = 1'b1;
      drive_reg_write = register_current.write;
      drive_reg_addr = register_current.address;
      drive_reg_wdata = register_current.data;
      register_raised = r;
      register_state = 1;
      register_request_version = versions - 1;
      if (register_current.write) apply_register_write(register_current.address, register_current.data);
      register_expected = register_current.write ? '0 : register_value(register_current.address);
    endfunction

    function void step_register();
      int r;
      bit zero;
      bit relaxed;
      bit ack = reg_ack;
      logic [31:0] rdata = reg_rdata;
      bit reading = register_state != 0 && !register_current.write;
      register_cycle++;
      r = register_cycle;

      if (register_reset_left > 0) begin
        register_reset_left--;
        if (drive_reg_rst_n) begin
          drive_reg_rst_n = 1'b0;
          register_reset_assert = r;
          reset_registers();
          new_version();
        end
      end else if (!drive_reg_rst_n) begin
        drive_reg_rst_n = 1'b1;
        register_reset_release = r;
      end
      zero = r >= register_reset_assert + ZERO_FROM && (register_reset_release <= register_reset_assert || r <= register_reset_release + RESET_HELD_TO);
      relaxed = r >= register_reset_assert && r < register_reset_assert + ZERO_FROM;
      register_blocked = r >= register_reset_assert && (register_reset_release <= register_reset_assert || r <= register_reset_release + RESET_HELD_TO);
      if (!register_blocked) waiting_for_register_domain = 1'b0;

      if (r <= ZERO_FROM) begin
        start_register_op(r);
        return;
      end
      if (zero && (ack !== 1'b0 || rdata !== '0)) fail("register port not zero while the register domain is in reset");
      if (!zero && !relaxed && !(ack && reading) && rdata != '0) fail($sformatf("reg_rdata %h outside a read acknowledge", rdata));

      case (register_state)
        1: begin
          if (ack && !zero && !relaxed) begin
            if (r <= register_raised + 1) fail("reg_ack rose at the edge that first sampled drive_reg_req");
            if (!register_current.write) begin
              if (register_current.address == 4'h9) begin
                if (rdata[31:1] != '0) fail($sformatf("STATUS read %h", rdata));
                if (!rdata[0] && register_request_version > confirmed_version) confirmed_version = register_request_version;
                status_value = rdata;
                status_cycle = cycle;
                status_reads++;
              end else if (rdata != register_expected) begin
                fail($sformatf("register %h read %h, expected %h", register_current.address, rdata, register_expected));
              end
            end
            register_captured = rdata;
            drive_reg_req = 1'b0;
            drive_reg_write = 1'(random64());
            drive_reg_addr = 4'(random64());
            drive_reg_wdata = 32'(random64());
            register_dropped = r;
            register_state = 2;
          end else if (r > register_raised + 400) begin
            fail("reg_ack never rose");
          end
        end
        2: begin
          if (ack && reading && rdata != register_captured) fail("reg_rdata changed while reg_ack was high");
          if (ack && r >= register_dropped + 2) fail("reg_ack stayed high past the edge after drive_reg_req was sampled low");
          if (!ack && r == register_dropped + 1) fail("reg_ack fell before drive_reg_req was sampled low");
          if (!ack) begin
            register_result[register_completed] = register_captured;
            register_completed++;
            register_state = 0;
            start_register_op(r);
          end
        end
        default: begin
          if (ack && !zero && !relaxed) fail("reg_ack high with no request");
          start_register_op(r);
        end
      endcase
    endfunction

    // TEST STEPS
    task wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task register_post(bit write, logic [3:0] address, logic [31:0] data, bit at_release, output int ticket);
      register_op_t op;
      op.write = write;
      op.address = address;
      op.data = data;
      op.at_release = at_release;
      ticket = register_tickets++;
      register_queue.push_back(op);
    endtask

    task register_wait(int ticket, output logic [31:0] result);
      while (register_completed <= ticket) @(posedge clk);
      result = register_result[ticket];
    endtask

    task write_register(logic [3:0] address, logic [31:0] data);
      int ticket;
      logic [31:0] result;
      register_post(1'b1, address, data, 1'b0, ticket);
      register_wait(ticket, result);
    endtask

    task read_register(logic [3:0] address, output logic [31:0] value);
      int ticket;
      register_post(1'b0, address, '0, 1'b0, ticket);
      register_wait(ticket, value);
    endtask

    task confirm_map();
      logic [31:0] status;
      for (int attempt = 0; attempt < 60; attempt++) begin
        read_register(4'h9, status);
        if (!status[0]) return;
      end
      fail("STATUS.PENDING stayed set");
    endtask

    // Returns as soon as a STATUS read gives PENDING low, without waiting for its handshake to
    // finish, so that the caller can present a flit in the next cycle.
    task poll_pending(output bit first_pending, output int polls);
      int ticket;
      int seen;
      polls = 0;
      do begin
        seen = status_reads;
        register_post(1'b0, 4'h9, '0, 1'b0, ticket);
        while (status_reads == seen) @(posedge clk);
        if (polls == 0) first_pending = status_value[0];
        if (++polls > 60) fail("STATUS.PENDING stayed set");
      end while (status_value[0]);
    endtask

    task set_map(logic [5:0] coord [TILES], logic [8:0] enable);
      for (int t = 0; t < TILES; t++)
        if (coord[t] != register_coord[t]) write_register(4'(t), 32'(coord[t]));
      write_register(4'h8, 32'(enable));
      confirm_map();
    endtask

    task write_descriptor(int t, int index, logic [63:0] data);
      descriptor_write_t entry;
      entry.index = 4'(index);
      entry.data = data;
      descriptor_queue[t].push_back(entry);
    endtask

    task wait_descriptors();
      int waited = 0;
      bit idle = 1'b0;
      while (!idle) begin
        @(posedge clk);
        idle = 1'b1;
        for (int t = 0; t < TILES; t++)
          if (descriptor_active[t] || descriptor_queue[t].size() > 0) idle = 1'b0;
        if (++waited > 2000) fail("descriptor writes were not taken");
      end
    endtask

    function logic [63:0] random_descriptor(int kind);
      logic [63:0] descriptor = random64();
      int strides [12] = '{0, 8, 16, 4, 12, 2, 6, 24, 32, 64, 1, 3};
      if (kind == STRIDE_ODD) descriptor[29:15] = 15'(random64()) | 15'd1;
      else descriptor[29:15] = 15'(strides[random_below(12)]);
      if (chance(30)) descriptor[37:30] = 8'(1 + random_below(3));
      if (chance(30)) descriptor[45:38] = 8'(1 + random_below(3));
      return descriptor;
    endfunction

    function logic [63:0] descriptor_fields(int base, int stride, int x_count, int y_count, int row_stride);
      return {3'd0, 15'(row_stride), 8'(y_count), 8'(x_count), 15'(stride), 15'(base)};
    endfunction

    task program_all(int index, logic [63:0] descriptor);
      for (int t = 0; t < TILES; t++) write_descriptor(t, index, descriptor);
      wait_descriptors();
    endtask

    // A descriptor that keeps every address inside one 4096-word region.
    function logic [63:0] region_descriptor(int region);
      logic [63:0] descriptor = random64();
      int stride = 1 + random_below(7);
      int columns = 1 + random_below(4);
      descriptor[14:0] = 15'(4096 * region + random_below(1024));
      descriptor[29:15] = 15'(stride);
      descriptor[37:30] = 8'(columns);
      descriptor[45:38] = 8'(1 + random_below(4));
      descriptor[60:46] = 15'(4 * columns * stride + random_below(16));
      return descriptor;
    endfunction

    task program_descriptors(int count, int kind);
      for (int t = 0; t < TILES; t++)
        for (int i = 0; i < count; i++) write_descriptor(t, i, random_descriptor(kind));
      wait_descriptors();
    endtask

    task program_regions(int count);
      for (int t = 0; t < TILES; t++)
        for (int i = 0; i < count; i++) begin
          descriptor_region[t][i] = 1 + random_below(7);
          write_descriptor(t, i, region_descriptor(descriptor_region[t][i]));
        end
      wait_descriptors();
    endtask

    // ROUTES FROM THE CURRENT MAP
    function int local_core(int t);
      return 16 * int'(register_coord[t][5:4]) + int'(register_coord[t][3:0]);
    endfunction

    function logic [63:0] local_cores(logic [7:0] tiles);
      logic [63:0] cores = '0;
      // An index is taken into a variable first: Verilator drops a bit write in a class
      // method whose index is a function call.
      for (int t = 0; t < TILES; t++) begin
        int core = local_core(t);
        if (tiles[t]) cores[core] = 1'b1;
      end
      return cores;
    endfunction

    function logic [63:0] remote_cores();
      logic [63:0] cores = random64() & random64() & random64();
      int core = random_below(64);
      if (cores == 0) cores[core] = 1'b1;
      return cores & ~local_cores(8'hFF);
    endfunction

    function int remote_core();
      for (int core = 63; core >= 0; core--)
        if (!local_cores(8'hFF)[core]) return core;
      return -1;
    endfunction

    function logic [63:0] rectangle(int x_min, int x_max, int y_min, int y_max);
      logic [63:0] route = random64();
      route[3:0] = 4'(x_min);
      route[7:4] = 4'(x_max);
      route[9:8] = 2'(y_min);
      route[11:10] = 2'(y_max);
      return route;
    endfunction

    function logic [63:0] cluster_rectangle();
      int x_min = 15;
      int x_max = 0;
      int y_min = 3;
      int y_max = 0;
      for (int t = 0; t < TILES; t++) begin
        int x = int'(register_coord[t][3:0]);
        int y = int'(register_coord[t][5:4]);
        if (x < x_min) x_min = x;
        if (x > x_max) x_max = x;
        if (y < y_min) y_min = y;
        if (y > y_max) y_max = y;
      end
      return rectangle(x_min, x_max, y_min, y_max);
    endfunction

    function logic [335:0] make_flit(logic [63:0] route, bit kind, int index);
      logic [335:0] flit = '0;
      flit[319:256] = route;
      flit[323:320] = 4'(index);
      flit[324] = kind;
      flit[335:325] = 11'(random64());
      return flit;
    endfunction

    function logic [335:0] bitmask_flit(int index);
      logic [7:0] disabled = ~register_enable[7:0];
      logic [63:0] route;
      int pick = random_below(100);
      if (pick < 8) route = '0;
      else if (pick < 16) route = local_cores(disabled);
      else if (pick < 30) route = local_cores(8'(1 << random_below(8)));
      else if (pick < 40) route = remote_cores();
      else route = local_cores(8'(random64()));
      if (pick >= 16 && pick < 40 && chance(30)) route |= remote_cores();
      if (pick >= 40 && chance(50)) route |= remote_cores();
      return make_flit(route, 1'b0, index);
    endfunction

    function logic [335:0] rectangle_flit(int index);
      int pick = random_below(100);
      int x0 = random_below(16);
      int x1 = random_below(16);
      int y0 = random_below(4);
      int y1 = random_below(4);
      int core;
      logic [63:0] route;
      if (pick < 10) begin
        // x_min above x_max
        int x_max = random_below(15);
        route = rectangle(x_max + 1 + random_below(15 - x_max), x_max, y0, y1);
      end else if (pick < 20) begin
        // y_min above y_max
        int y_max = random_below(3);
        route = rectangle(x0 < x1 ? x0 : x1, x0 < x1 ? x1 : x0, y_max + 1 + random_below(3 - y_max), y_max);
      end
      else if (pick < 32) route = rectangle(0, 15, 0, 3);
      else if (pick < 55) route = cluster_rectangle();
      else if (pick < 75) begin
        if (chance(60)) core = local_core(random_below(8));
        else core = random_below(64);
        route = rectangle(core % 16, core % 16, core / 16, core / 16);
      end else begin
        route = rectangle(x0 < x1 ? x0 : x1, x0 < x1 ? x1 : x0, y0 < y1 ? y0 : y1, y0 < y1 ? y1 : y0);
      end
      return make_flit(route, 1'b1, index);
    endfunction

    function logic [335:0] traffic_flit(int profile, int index_count);
      int index = random_below(index_count);
      logic [63:0] route;
      case (profile)
        PROFILE_BROADCAST: begin
          if (chance(50)) return make_flit(local_cores(8'hFF), 1'b0, index);
          return make_flit(cluster_rectangle(), 1'b1, index);
        end
        PROFILE_BITMASK: return bitmask_flit(index);
        PROFILE_RECTANGLE: return rectangle_flit(index);
        PROFILE_MIXED: begin
          if (chance(50)) return bitmask_flit(index);
          return rectangle_flit(index);
        end
        PROFILE_REPLICA: begin
          route = local_cores(8'(random64()));
          if (chance(75)) route |= remote_cores();
          return make_flit(route, 1'b0, index);
        end
        default: return make_flit(local_cores(8'(random64())), 1'b0, index);
      endcase
    endfunction

    task send(logic [335:0] flit, bit free_index = 1'b0);
      send_entry_t entry;
      entry.flit = flit;
      entry.free_index = free_index;
      send_queue.push_back(entry);
    endtask

    task start_traffic(int cycles, int profile, int index_count, int idle_percent, bit free_index = 1'b0);
      traffic_profile = profile;
      traffic_indices = index_count;
      traffic_idle = idle_percent;
      traffic_free_index = free_index;
      traffic_left = cycles;
    endtask

    task run_traffic(int cycles, int profile, int index_count, int idle_percent, bit free_index = 1'b0);
      start_traffic(cycles, profile, index_count, idle_percent, free_index);
      while (traffic_left > 0) @(posedge clk);
    endtask

    // DRAIN AND FINAL CHECKS
    function bit settled();
      int owed = router_credits;
      for (int i = 0; i < 8; i++) owed += credit_arrival[i];
      if ((send_queue.size() != 0 && !index_blocked) || outstanding_words != 0 || outstanding_replicas != 0) return 1'b0;
      if (!drive_rst_n || cycle < reset_release_cycle + READY_BY || owed != DEPTH) return 1'b0;
      if (east_occupancy != 0 || east_owed != 0) return 1'b0;
      for (int t = 0; t < TILES; t++) begin
        if (descriptor_active[t] || descriptor_queue[t].size() != 0) return 1'b0;
        for (int b = 0; b < BANKS; b++) if (stalled[t][b]) return 1'b0;
      end
      return 1'b1;
    endfunction

    function void settle_open_flits();
      foreach (open_flits[n]) begin
        int f = open_flits[n];
        int index = int'(flit_value[f][323:320]);
        logic [7:0] landed = '0;
        bit found = 1'b0;
        for (int t = 0; t < TILES; t++) begin
          if (flit_landed[f][t] == 4'hF) landed[t] = 1'b1;
          else if (flit_landed[f][t] != 4'h0) fail($sformatf("flit %0d landed words %b only at tile %0d", f, flit_landed[f][t], t));
        end
        for (int v = flit_low[f]; v <= flit_high[f]; v++) begin
          logic [64:0] replica = replica_of(v, flit_value[f]);
          if (members_of(v, flit_value[f]) == landed &&
              (replica[64] ? flit_replica_seen[f] && flit_replica_route[f] == replica[63:0] : !flit_replica_seen[f]))
            found = 1'b1;
        end
        if (!found)
          fail($sformatf("flit %0d landed at tiles %b with replica %0d (route %h): no single map gives that",
                         f, landed, flit_replica_seen[f], flit_replica_route[f]));
        for (int t = 0; t < TILES; t++) begin
          if (flit_member[f][t]) descriptor_open[t][index] = 1'b0;
          if (landed[t]) descriptor_position[t][index]++;
        end
        flit_member[f] = landed;
        flit_settled[f] = 1'b1;
      end
      open_flits.delete();
    endfunction

    function void check_image();
      for (int f = replay_next; f < flits; f++) begin
        if (flit_lost[f]) continue;
        for (int t = 0; t < TILES; t++)
          if (flit_member[f][t])
            for (int k = 0; k < 4; k++)
              expected_image[(t << 15) | int'(expected_address(f, t, k))] = code_word(flit_value[f][64 * k +: 64]);
      end
      replay_next = flits;
      if (expected_image.size() != image.size())
        fail($sformatf("scratchpad image holds %0d words, expected %0d", image.size(), expected_image.size()));
      foreach (image[key])
        if (!expected_image.exists(key) || expected_image[key] != image[key])
          fail($sformatf("tile %0d address %h holds %h, expected %h", key >> 15, key & 32'h7FFF, image[key], expected_image[key]));
    endfunction

    function string first_outstanding();
      for (int f = oldest_flit; f < flits; f++) begin
        if (flit_lost[f] || flit_open[f]) continue;
        if (flit_words_left[f] != 0)
          for (int t = 0; t < TILES; t++)
            if (flit_member[f][t] && flit_landed[f][t] != 4'hF)
              return $sformatf("; flit %0d (ingress cycle %0d) has landed words %b at tile %0d", f, flit_cycle[f], flit_landed[f][t], t);
      end
      foreach (replica_queue[n])
        if (flit_replica_due[replica_queue[n]])
          return $sformatf("; the replica of flit %0d (ingress cycle %0d) was never sent", replica_queue[n], flit_cycle[replica_queue[n]]);
      return "";
    endfunction

    // A flit that waits for a free descriptor index goes once the open flits are settled.
    function void step_drain();
      int owed = router_credits;
      if (!drain_request) return;
      drain_quiet = settled() ? drain_quiet + 1 : 0;
      if (++drain_waited > 4000) begin
        for (int i = 0; i < 8; i++) owed += credit_arrival[i];
        fail($sformatf("drain timed out: %0d flits unsent, %0d words and %0d replicas outstanding, router holds %0d of %0d credits, east holds %0d%s",
                       send_queue.size(), outstanding_words, outstanding_replicas, owed, DEPTH, east_occupancy, first_outstanding()));
      end
      if (drain_quiet < 40) return;
      settle_open_flits();
      drain_quiet = 0;
      if (send_queue.size() != 0) return;
      close_groups();
      if (open_groups.size() != 0) fail("bench: a descriptor rewrite stayed unresolved");
      check_image();
      drain_request = 1'b0;
    endfunction

    function void step_traffic();
      if (traffic_left == 0) return;
      traffic_left--;
      if (send_queue.size() < 3 && !chance(traffic_idle)) begin
        send_entry_t entry;
        entry.flit = traffic_flit(traffic_profile, traffic_indices);
        entry.free_index = traffic_free_index;
        send_queue.push_back(entry);
      end
    endfunction

    task drain();
      for (int t = 0; t < TILES; t++) busy_mode[t] = BUSY_NONE;
      drain_quiet = 0;
      drain_waited = 0;
      drain_request = 1'b1;
      while (drain_request) @(posedge clk);
    endtask

    // R4: the block must hold exactly the east router's credits. With the east port frozen
    // it sends that many replicas and then stops.
    task egress_probe();
      int held = east_granted - east_received;
      int start = east_received;
      int core = remote_core();
      int waited = 0;
      if (!register_enable[8]) begin
        write_register(4'h8, 32'(register_enable | 9'h100));
        confirm_map();
      end
      if (held != east_capacity) fail("bench: east router count");
      east_freeze = 1'b1;
      for (int n = 0; n <= held; n++) send(make_flit(64'd1 << core, 1'b0, 0));
      while (east_received - start < held) begin
        @(posedge clk);
        if (++waited > 300) fail($sformatf("only %0d replicas sent against %0d east credits; egress credits were lost", east_received - start, held));
      end
      wait_cycles(40);
      east_freeze = 1'b0;
    endtask

    // R2: every run ends with the router holding exactly DEPTH credits again.
    task finish_run();
      drain();
      egress_probe();
      drain();
      $display("credits %0d of %0d at the router, %0d of %0d at the east router, %0d flits in %0d cycles, largest latency %0d",
               router_credits, DEPTH, east_granted - east_received, east_capacity, flits, cycle, max_latency);
      $display("BENCH PASS");
      $finish;
    endtask

    // RESET STEPS
    task wait_for_credits();
      int waited = 0;
      while (credits_since_reset < DEPTH || cycle < reset_release_cycle + READY_BY) begin
        @(posedge clk);
        if (++waited > 1500) fail($sformatf("only %0d ingress credits after reset", credits_since_reset));
      end
    endtask

    task pulse_core_reset(int length);
      int previous = reset_assert_cycle;
      core_reset_left = length;
      while (reset_assert_cycle == previous || reset_release_cycle <= reset_assert_cycle) @(posedge clk);
    endtask

    task start_run(bit enable_egress = 1'b1);
      wait_for_credits();
      if (credits_before_first_flit >= 0) fail("bench: flit before start");
      if (enable_egress) begin
        write_register(4'h8, 32'h1FF);
        confirm_map();
      end
    endtask

    function void random_map(output logic [5:0] coord [TILES]);
      int order [TILES];
      int x0 = 4 * random_below(4);
      int y0 = 2 * random_below(2);
      for (int t = 0; t < TILES; t++) order[t] = t;
      for (int t = TILES - 1; t > 0; t--) begin
        int other = random_below(t + 1);
        int keep = order[t];
        order[t] = order[other];
        order[other] = keep;
      end
      for (int t = 0; t < TILES; t++) coord[t] = {2'(y0 + order[t] / 4), 4'(x0 + order[t] % 4)};
    endfunction

    function logic [8:0] random_enable(int disabled);
      logic [8:0] enable = 9'h1FF;
      for (int n = 0; n < disabled; n++) begin
        int tile = random_below(8);
        enable[tile] = 1'b0;
      end
      return enable;
    endfunction

    // RUNS
    // R1: full rate against a router that takes exactly four cycles of the six-cycle loop.
    task run_workload();
      int landed = 0;
      real rate;
      real target = 1000.0 * (DEPTH < 6 ? DEPTH : 6) / 6.0;
      start_run();
      program_descriptors(16, STRIDE_ODD);
      strict_latency = 1'b1;
      window_start = cycle + 200;
      window_end = window_start + 2000;
      run_traffic(2400, PROFILE_BROADCAST, 16, 0);
      drain();
      for (int f = 0; f < flits; f++)
        if (flit_done_cycle[f] >= window_start && flit_done_cycle[f] < window_end) landed++;
      rate = 1000.0 * landed / (window_end - window_start);
      if (credits_before_first_flit != DEPTH) fail($sformatf("%0d ingress credits before the first flit, expected %0d", credits_before_first_flit, DEPTH));
      if (rate < 0.99 * target || rate > 1.01 * target) fail($sformatf("%0.1f flits per 1000 cycles, expected %0.1f", rate, target));
      if (max_latency != LANDING_LATENCY) fail($sformatf("largest latency %0d cycles", max_latency));
      $display("FIGURE flits_per_kcycle %0.1f", rate);
      $display("FIGURE ingress_credits %0d", credits_before_first_flit);
      $display("FIGURE land_latency_cycles %0d", max_latency);
      $display("FIGURE steady_start_ns %0.1f", window_start_ns);
      $display("FIGURE steady_end_ns %0.1f", window_end_ns);
    endtask

    // R3: a stream to one tile keeps the rate that the credit loop allows.
    task single_tile_stream(int t, bit as_rectangle);
      int core = local_core(t);
      int first;
      int count;
      real expected = 60.0 * (DEPTH < 6 ? DEPTH : 6) / 6.0;
      drain();
      for (int n = 0; n < 120; n++) begin
        if (as_rectangle) send(make_flit(rectangle(core % 16, core % 16, core / 16, core / 16), 1'b1, random_below(4)));
        else send(make_flit(64'd1 << core, 1'b0, random_below(4)));
      end
      wait_cycles(40);
      first = presented_total;
      wait_cycles(60);
      count = presented_total - first;
      if (count < expected - 1.0)
        fail($sformatf("a stream to tile %0d ran %0d flits in 60 cycles, expected %0.1f", t, count, expected));
      drain();
    endtask

    task run_multicast(int profile);
      logic [5:0] coord [TILES];
      int stream_tile;
      random_map(coord);
      start_run();
      set_map(coord, random_enable(2));
      program_descriptors(4, STRIDE_ODD);
      run_traffic(700, profile, 4, 10);
      stream_tile = random_below(8);
      while (!register_enable[stream_tile]) stream_tile = random_below(8);
      single_tile_stream(stream_tile, profile == PROFILE_RECTANGLE);

      // egress disabled
      write_register(4'h8, 32'(register_enable & 9'h0FF));
      confirm_map();
      run_traffic(300, profile, 4, 10);
      drain();
      write_register(4'h8, 32'(register_enable | 9'h100));
      confirm_map();

      // two tiles on one coordinate, one tile away from the cluster
      coord[6] = coord[1];
      coord[3] = {2'(random_below(4)), 4'(random_below(16))};
      set_map(coord, random_enable(1));
      run_traffic(500, profile, 4, 10);
    endtask

    task run_conflicts();
      start_run();
      program_descriptors(8, STRIDE_CONFLICT);
      write_descriptor(0, 0, '0);
      wait_descriptors();
      run_traffic(1200, PROFILE_MIXED, 8, 0);
      drain();
      program_descriptors(8, STRIDE_CONFLICT);
      run_traffic(600, PROFILE_BROADCAST, 8, 0);
    endtask

    task run_bank_busy();
      start_run();
      program_descriptors(8, STRIDE_CONFLICT);
      busy_percent = 20;
      for (int t = 0; t < TILES; t++) busy_mode[t] = BUSY_RANDOM;
      run_traffic(900, PROFILE_MIXED, 8, 0);
      for (int t = 0; t < TILES; t++) begin
        busy_mode[t] = t % 2 == 0 ? BUSY_HELD : BUSY_RANDOM;
        busy_hold[t] = 8'(random64());
      end
      run_traffic(150, PROFILE_BROADCAST, 8, 0);
      for (int t = 0; t < TILES; t++) busy_mode[t] = BUSY_RANDOM;
      busy_percent = 40;
      run_traffic(500, PROFILE_MIXED, 8, 0);
    endtask

    // Sends a broadcast stream on one descriptor at full rate and returns its first flit.
    task descriptor_stream(int index, int count, output int first);
      drain();
      first = flits;
      for (int n = 0; n < count; n++) send(make_flit(local_cores(8'hFF), 1'b0, index));
      drain();
      $display("descriptor %0d: %0d flits presented in %0d cycles", index, count, flit_cycle[first + count - 1] - flit_cycle[first] + 1);
    endtask

    // Words k = 0 to 3 of flit f must sit at bank first_bank + k, word address row, in every tile.
    function void expect_words(int f, int first_bank, int row, string which);
      for (int t = 0; t < TILES; t++)
        for (int k = 0; k < 4; k++) begin
          int key = (t << 15) | (row << 3) | (first_bank + k);
          logic [71:0] word = code_word(flit_value[f][64 * k +: 64]);
          if (!image.exists(key) || image[key] != word)
            fail($sformatf("tile %0d: word %0d of the %s is not at bank %0d address %h", t, k, which, first_bank + k, row));
        end
    endfunction

    // Count units, 0 as 256, and the return to base after the last row.
    task descriptor_units();
      int first;
      program_all(5, descriptor_fields('h0000, 1, 8, 2, 64));
      descriptor_stream(5, 17, first);
      expect_words(first + 2, 0, 'h001, "third flit (8 to 11)");
      expect_words(first + 8, 0, 'h008, "ninth flit (64 to 67)");
      expect_words(first + 16, 0, 'h000, "seventeenth flit (back to 0 to 3)");

      // x count 0 is a row of 256 flits
      program_all(6, descriptor_fields('h1000, 1, 0, 2, 'h2000));
      descriptor_stream(6, 257, first);
      expect_words(first + 255, 4, 'h27F, "256th flit (13FC to 13FF)");
      expect_words(first + 256, 0, 'h600, "257th flit (3000 to 3003)");

      // y count 0 is 256 rows, then back to base
      program_all(7, descriptor_fields('h5000, 1, 1, 0, 4));
      descriptor_stream(7, 257, first);
      expect_words(first + 255, 4, 'hA7F, "256th flit (53FC to 53FF)");
      expect_words(first + 256, 0, 'hA00, "257th flit (back to 5000 to 5003)");
    endtask

    task run_descriptors();
      start_run();
      descriptor_units();
      program_regions(4);
      busy_percent = 8;
      for (int t = 0; t < TILES; t++) busy_mode[t] = BUSY_RANDOM;
      start_traffic(1000, PROFILE_BROADCAST, 4, 0);
      rewrite_descriptors(1000, 6);
      start_traffic(1000, PROFILE_LOCAL, 4, 0);
      rewrite_descriptors(1000, 6);
    endtask

    task rewrite_descriptors(int cycles, int every);
      for (int n = 0; n < cycles; n++) begin
        @(posedge clk);
        if (n % every == 0) begin
          int t = random_below(8);
          int i = random_below(4);
          if (descriptor_group[t][i] < 0 && descriptor_queue[t].size() == 0 && !descriptor_active[t]) begin
            descriptor_region[t][i] = (descriptor_region[t][i] + 1 + random_below(7)) % 8;
            write_descriptor(t, i, region_descriptor(descriptor_region[t][i]));
          end
        end
      end
    endtask

    // Everything at once: multicast of both kinds, conflicts, busy banks, rewrites and a slow east port.
    task run_mixed();
      logic [5:0] coord [TILES];
      random_map(coord);
      start_run();
      set_map(coord, random_enable(1));
      program_regions(4);
      busy_percent = 12;
      for (int t = 0; t < TILES; t++) busy_mode[t] = BUSY_RANDOM;
      start_traffic(1600, PROFILE_MIXED, 4, 5);
      rewrite_descriptors(1600, 9);
    endtask

    task run_egress_backpressure();
      start_run();
      program_descriptors(4, STRIDE_ODD);
      run_traffic(1200, PROFILE_REPLICA, 4, 0);
      east_drain_percent = 50;
      run_traffic(400, PROFILE_MIXED, 4, 0);
    endtask

    // Flits during a map change take a descriptor index that no open flit holds, so that
    // each can be settled alone once the block has drained.
    task map_change_with_traffic(logic [5:0] coord [TILES], logic [8:0] enable, int profile);
      start_traffic(1 << 30, profile, 16, 0, 1'b1);
      wait_cycles(20);
      for (int t = 0; t < TILES; t++)
        if (coord[t] != register_coord[t]) write_register(4'(t), 32'(coord[t]));
      if (enable != register_enable) write_register(4'h8, 32'(enable));
      confirm_map();
      wait_cycles(30);
      traffic_left = 0;
      drain();
    endtask

    task run_registers();
      logic [31:0] value;
      logic [8:0] enable;
      logic [5:0] coord [TILES];
      logic [5:0] initial_coord [TILES];
      start_run(1'b0);

      // reset values, then every bit
      for (int a = 0; a < 16; a++) read_register(4'(a), value);
      for (int a = 0; a < 16; a++) begin
        write_register(4'(a), 32'hFFFF_FFFF);
        read_register(4'(a), value);
        write_register(4'(a), 32'h0);
        read_register(4'(a), value);
      end
      for (int t = 0; t < TILES; t++) initial_coord[t] = reset_coord(t);
      set_map(initial_coord, 9'h1FF);
      program_descriptors(16, STRIDE_ODD);

      // map changes during traffic
      for (int phase = 0; phase < 7; phase++) begin
        for (int t = 0; t < TILES; t++) coord[t] = register_coord[t];
        case (phase % 4)
          0: random_map(coord);
          1: begin
            int a = random_below(8);
            int b = random_below(8);
            logic [5:0] keep = coord[a];
            coord[a] = coord[b];
            coord[b] = keep;
          end
          2: begin
            int tile = random_below(8);
            coord[tile] = 6'(random64());
          end
          default: ;
        endcase
        if (phase % 4 == 3) enable = 9'(random64());
        else enable = random_enable(phase % 3);
        map_change_with_traffic(coord, enable, phase % 2 == 1 ? PROFILE_RECTANGLE : PROFILE_BITMASK);
      end

      enable_probe(random_below(8));
      core_sweep();
    endtask

    // A disabled tile is moved to a free core and enabled, and STATUS is read right after the
    // enable is acknowledged. The flit presented as soon as PENDING reads low has that tile as
    // its only member and must land there. The tile is then disabled again, and a flit
    // presented after PENDING reads low must not reach it.
    task enable_probe(int tile);
      int core;
      int ticket;
      int polls;
      bit first_pending;
      int probe;
      drain();
      if (register_enable[tile]) begin
        write_register(4'h8, 32'(register_enable & ~(9'd1 << tile)));
        confirm_map();
      end
      core = remote_core();

      // enable
      register_post(1'b1, 4'(tile), 32'({2'(core / 16), 4'(core % 16)}), 1'b0, ticket);
      register_post(1'b1, 4'h8, 32'(register_enable | (9'd1 << tile)), 1'b0, ticket);
      poll_pending(first_pending, polls);
      probe = flits;
      send(make_flit(64'd1 << core, 1'b0, random_below(16)));
      wait_cycles(40);
      if (flits <= probe || flit_cycle[probe] > status_cycle + 2)
        fail("bench: the probe flit was not presented at once");
      if (flit_landed[probe][tile] != 4'hF)
        fail($sformatf("flit %0d presented after STATUS.PENDING read 0 did not land at newly enabled tile %0d (landed %b)",
                       probe, tile, flit_landed[probe][tile]));
      $display("tile %0d enabled at core %0d: first STATUS.PENDING %0d, low after %0d reads, flit %0d landed",
               tile, core, first_pending, polls, probe);

      // disable
      register_post(1'b1, 4'h8, 32'(register_enable & ~(9'd1 << tile)), 1'b0, ticket);
      poll_pending(first_pending, polls);
      probe = flits;
      send(make_flit(64'd1 << core, 1'b0, random_below(16)));
      wait_cycles(40);
      if (flits <= probe || flit_cycle[probe] > status_cycle + 2)
        fail("bench: the probe flit was not presented at once");
      if (flit_landed[probe][tile] != 4'h0)
        fail($sformatf("flit %0d presented after STATUS.PENDING read 0 landed at disabled tile %0d", probe, tile));
      $display("tile %0d disabled: first STATUS.PENDING %0d, low after %0d reads, flit %0d not delivered",
               tile, first_pending, polls, probe);
      drain();
    endtask

    // Map m places tile t at core (m + 8t) mod 64, so over 64 maps every tile sits at every
    // core. reg_clk runs faster than clk here, because the map copy's handshake must hold for
    // any ratio of the two asynchronous clocks and 10 ns exercises only one side. Even maps use
    // 0.31 ns, at which a copy request held for only one reg_clk cycle is missed by clk about
    // two times in three, and odd maps use 0.9 ns. The period is 0.31 ns rather than 0.3 ns so
    // that the request does not lock to a few phases of clk from one map to the next.
    task core_sweep();
      logic [5:0] coord [TILES];
      int ticket;
      int first;
      logic [31:0] value;
      drain();
      reg_half_ns = 0.45;
      if (register_enable != 9'h1FF) write_register(4'h8, 32'h1FF);
      for (int m = 0; m < 64; m++) begin
        reg_half_ns = m % 2 == 0 ? 0.155 : 0.45;

        // eight writes back to back
        for (int t = 0; t < TILES; t++) begin
          int core = (m + 8 * t) % 64;
          coord[t] = {2'(core / 16), 4'(core % 16)};
          register_post(1'b1, 4'(t), 32'(coord[t]), 1'b0, ticket);
        end
        register_wait(ticket, value);
        confirm_map();

        // all 64 cores, then a random half of them
        first = presented_total;
        send(make_flit('1, 1'b0, random_below(16)));
        send(make_flit(random64(), 1'b0, random_below(16)));
        while (presented_total < first + 2) @(posedge clk);
        wait_cycles(2);
      end
      reg_half_ns = 0.45;
      enable_probe(random_below(8));
      reg_half_ns = 5.0;
    endtask

    // R2, R4, R6: core reset alone with replicas in flight and a bank held busy through it.
    task run_core_reset();
      logic [5:0] coord [TILES];
      logic [31:0] value;
      int ticket;
      east_drain_percent = 20;
      random_map(coord);
      start_run();
      set_map(coord, 9'h1FF);
      program_descriptors(8, STRIDE_ODD);
      busy_percent = 10;
      for (int t = 0; t < TILES; t++) busy_mode[t] = BUSY_RANDOM;
      run_traffic(150, PROFILE_REPLICA, 8, 0);
      busy_mode[2] = BUSY_HELD;
      busy_hold[2] = 8'h20;
      run_traffic(50, PROFILE_BROADCAST, 8, 0);

      junk_ingress = 1'b1;
      junk_egress_credit = 1'b1;
      east_early_pulse = 1'b1;
      fast_first_credit = 1'b1;
      core_reset_left = 10;
      wait_cycles(12);
      // held through the reset, taken in the first cycle of desc_ready
      for (int t = 0; t < TILES; t++)
        for (int i = 0; i < 4; i++) begin
          descriptor_region[t][i] = 1 + random_below(7);
          write_descriptor(t, i, region_descriptor(descriptor_region[t][i]));
        end
      register_post(1'b0, 4'h0, '0, 1'b0, ticket);
      register_wait(ticket, value);
      run_traffic(200, PROFILE_REPLICA, 4, 0);
      busy_mode[2] = BUSY_RANDOM;
      run_traffic(200, PROFILE_MIXED, 4, 0);
      drain();

      busy_percent = 30;
      for (int t = 0; t < TILES; t++) busy_mode[t] = BUSY_RANDOM;
      run_traffic(120, PROFILE_REPLICA, 4, 0);
      pulse_core_reset(3);
      program_descriptors(4, STRIDE_ODD);
      run_traffic(300, PROFILE_MIXED, 4, 0);
    endtask

    // R7: slot counts before and after a one-cycle raw reset, read as how many flits the block
    // takes for a tile whose banks are all held busy. Descriptor 15 has stride 0, so that
    // the count does not depend on which banks the words address.
    task slot_probe(int t, output int taken);
      int first;
      int core = local_core(t);
      int settled_count;
      drain();
      busy_mode[t] = BUSY_HELD;
      busy_hold[t] = 8'hFF;
      first = credits_since_reset;
      for (int n = 0; n < 32; n++) send(make_flit(64'd1 << core, 1'b0, 15));
      wait_cycles(40);
      settled_count = credits_since_reset;
      wait_cycles(20);
      taken = credits_since_reset - first;
      if (credits_since_reset != settled_count) fail($sformatf("tile %0d held busy still returned credits after 40 cycles", t));
      busy_mode[t] = BUSY_NONE;
      drain();
    endtask

    task program_probe_descriptor();
      for (int t = 0; t < TILES; t++) write_descriptor(t, 15, 64'h0000_0000_0000_0123);
      wait_descriptors();
    endtask

    // Descriptor writes taken between K and the reset are lost, so flits on that index land
    // as the zero descriptor says, every word at address 0 of bank 0.
    task check_lost_writes();
      int first = flits;
      logic [7:0] taken = '0;
      for (int t = 0; t < TILES; t++) begin
        taken[t] = lost_taken[t];
        if (lost_cycle[t] == reset_assert_cycle && !lost_taken[t])
          fail($sformatf("tile %0d did not take a descriptor write in cycle K, before the reset could act", t));
      end
      for (int n = 0; n < 3; n++) send(make_flit(local_cores(8'hFF), 1'b0, LOST_INDEX));
      drain();
      for (int t = 0; t < TILES; t++) begin
        int key = t << 15;
        logic [71:0] last = code_word(flit_value[first + 2][255:192]);
        if (!image.exists(key) || image[key] != last)
          fail($sformatf("tile %0d: descriptor %0d written in cycle K+%0d acts after the reset (address 0 holds %h, expected %h)",
                         t, LOST_INDEX, t % 5, image.exists(key) ? image[key] : '0, last));
      end
      $display("descriptor writes in cycles K to K+4 taken by tiles %b, all cleared by the reset", taken);
    endtask

    task run_short_reset();
      int taken_before [TILES];
      int taken_after [TILES];
      start_run();
      program_descriptors(4, STRIDE_ODD);
      program_probe_descriptor();
      for (int t = 0; t < TILES; t++) slot_probe(t, taken_before[t]);

      // One-cycle reset at full rate. reg_clk runs at 0.9 ns, so that a map copy requested as
      // soon as the core domain leaves reset would return a credit before R+33.
      junk_egress_credit = 1'b1;
      start_traffic(270, PROFILE_BROADCAST, 4, 0);
      wait_cycles(120);
      for (int t = 0; t < TILES; t++) lost_descriptor[t] = descriptor_fields('h2468 + 64 * t, 1, 1, 1, 0);
      lost_armed = 1'b1;
      reg_half_ns = 0.45;
      core_reset_left = 1;
      while (traffic_left > 0) @(posedge clk);
      drain();
      reg_half_ns = 5.0;
      check_lost_writes();
      program_descriptors(4, STRIDE_ODD);
      program_probe_descriptor();
      for (int t = 0; t < TILES; t++) begin
        slot_probe(t, taken_after[t]);
        if (taken_after[t] != taken_before[t]) fail($sformatf("tile %0d took %0d flits while stalled after the short reset, %0d before it", t, taken_after[t], taken_before[t]));
      end

      // a second one-cycle reset in a stream to one tile
      for (int n = 0; n < 60; n++) send(make_flit(64'd1 << local_core(5), 1'b0, 0));
      wait_cycles(35);
      core_reset_left = 1;
      wait_cycles(10);
      drain();
      program_probe_descriptor();
      slot_probe(5, taken_after[5]);
      if (taken_after[5] != taken_before[5]) fail($sformatf("tile 5 took %0d flits while stalled after the second short reset, %0d before it", taken_after[5], taken_before[5]));
    endtask

    // R5: register reset alone, short and long, and one that ends long after the core reset.
    task run_register_reset();
      logic [5:0] coord [TILES];
      logic [31:0] value;
      int ticket;
      random_map(coord);
      start_run();
      set_map(coord, random_enable(2));
      program_descriptors(16, STRIDE_ODD);

      // register reset in mid-traffic, with a read held through it
      start_traffic(1 << 30, PROFILE_MIXED, 16, 0, 1'b1);
      wait_cycles(30);
      register_reset_left = 10;
      while (!(register_cycle >= register_reset_assert + ZERO_FROM && register_reset_release <= register_reset_assert)) @(posedge clk);
      register_post(1'b0, 4'h2, '0, 1'b0, ticket);
      register_wait(ticket, value);
      confirm_map();
      wait_cycles(30);
      traffic_left = 0;
      drain();

      // one-cycle register reset with a request in the first cycle after it
      random_map(coord);
      set_map(coord, 9'h1FF);
      start_traffic(1 << 30, PROFILE_MIXED, 16, 0, 1'b1);
      wait_cycles(20);
      register_post(1'b1, 4'h8, 32'h1F7, 1'b1, ticket);
      register_reset_left = 1;
      register_wait(ticket, value);
      read_register(4'h8, value);
      confirm_map();
      wait_cycles(30);
      traffic_left = 0;
      drain();

      // both resets, the register reset ending 200 cycles after the core reset
      register_reset_left = 22;
      while (drive_reg_rst_n) @(posedge clk);
      core_reset_left = 10;
      run_traffic(400, PROFILE_MIXED, 16, 20);
      drain();
      program_descriptors(16, STRIDE_ODD);
      run_traffic(200, PROFILE_BITMASK, 16, 0);
    endtask

  endclass

  bench_steps steps = new;

  always @(negedge clk) begin
    if (started && !failed) steps.step_core();
    rst_n = drive_rst_n;
    ingress_valid = drive_ingress_valid;
    ingress_flit = drive_ingress_flit;
    egress_credit = drive_egress_credit;
    for (int t = 0; t < TILES; t++) begin
      bank_busy[t] = drive_bank_busy[t];
      desc_valid[t] = drive_desc_valid[t];
      desc_index[t] = drive_desc_index[t];
      desc_data[t] = drive_desc_data[t];
    end
  end

  always @(negedge reg_clk) begin
    if (started && !failed) steps.step_register();
    reg_rst_n = drive_reg_rst_n;
    reg_req = drive_reg_req;
    reg_write = drive_reg_write;
    reg_addr = drive_reg_addr;
    reg_wdata = drive_reg_wdata;
  end

  function automatic longint unsigned default_seed(string name);
    longint unsigned value = 64'd1469598103934665603;
    for (int n = 0; n < name.len(); n++) value = (value ^ longint'(name[n])) * 64'd1099511628211;
    return value;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    seed = default_seed(test_name);
    void'($value$plusargs("seed=%d", seed));
    random_state = seed ^ 64'h5DEE_CE66_D1CE_4E5B;
    if (random_state == 0) random_state = 64'd1;
    reg_phase_ns = 1.07 + 0.2 * random_below(40);
    build_check_masks();
    reset_registers();
    new_version();
    for (int t = 0; t < TILES; t++) begin
      busy_mode[t] = BUSY_NONE;
      busy_hold[t] = '0;
      descriptor_active[t] = 1'b0;
      ready_seen[t] = 1'b0;
      lost_cycle[t] = -1;
      lost_taken[t] = 1'b0;
      lost_descriptor[t] = '0;
      for (int i = 0; i < 16; i++) begin
        descriptor_model[t][i] = '0;
        descriptor_position[t][i] = 0;
        descriptor_group[t][i] = -1;
        descriptor_open[t][i] = 1'b0;
        descriptor_region[t][i] = 0;
      end
      for (int b = 0; b < BANKS; b++) begin
        held_address[t][b] = '0;
        held_data[t][b] = '0;
        stalled[t][b] = 1'b0;
        stalled_address[t][b] = '0;
        stalled_data[t][b] = '0;
        offered_word[t][b] = 0;
        last_order[t][b] = -1;
      end
    end
    for (int i = 0; i < 8; i++) begin
      credit_arrival[i] = 0;
      presented_by[i] = 0;
    end
    case (test_name)
      "egress_backpressure": begin
        east_capacity = 2;
        east_drain_percent = 12;
      end
      "mixed": begin
        east_capacity = 3;
        east_drain_percent = 40;
      end
      default: ;
    endcase
    $display("test %s seed %0d depth %0d reg_clk phase %0.2f ns", test_name, seed, DEPTH, reg_phase_ns);
    started = 1'b1;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(reg_phase_ns);
        forever #(reg_half_ns) reg_clk = ~reg_clk;
      end
    join_none

    case (test_name)
      "workload": steps.run_workload();
      "bitmask": steps.run_multicast(PROFILE_BITMASK);
      "rectangle": steps.run_multicast(PROFILE_RECTANGLE);
      "conflicts": steps.run_conflicts();
      "bank_busy": steps.run_bank_busy();
      "descriptors": steps.run_descriptors();
      "egress_backpressure": steps.run_egress_backpressure();
      "registers": steps.run_registers();
      "core_reset": steps.run_core_reset();
      "short_reset": steps.run_short_reset();
      "register_reset": steps.run_register_reset();
      "mixed": steps.run_mixed();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    steps.finish_run();
  end

endmodule
