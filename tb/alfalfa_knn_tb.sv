// Alfalfa-KNN top-level testbench
`timescale 1ns/1ps

module alfalfa_knn_tb;
  import knn_pkg::*;

  // fixed pipeline latency L of the pass length
  localparam int PIPELINE_LATENCY = 27;

  // minimum reset lengths, in sampling edges of each reset's own clock
  localparam int MAIN_RESET_MIN = 32;
  localparam int FABRIC_RESET_MIN = 8;
  localparam int CLOSE_RESET_TRIALS = 40;

  localparam int VIABLE = 8;
  localparam int MAX_CANDS = 65536;
  localparam int MAX_BEATS = (LANES * K + 7) / 8 + 4;
  localparam int COMMITS = 4096;
  localparam int FILE_WORDS = 16384;
  localparam realtime NEVER = 1.0e15;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_K = 12'h004;
  localparam logic [11:0] ADDR_RADIUS_LO = 12'h008;
  localparam logic [11:0] ADDR_RADIUS_HI = 12'h00C;
  localparam logic [11:0] ADDR_PASS_LEN = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_PARAM = 12'h018;
  localparam logic [31:0] COMMIT_BIT = 32'h8000_0000;

  // clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;
  real clk_period = 0.938;
  real hclk_period = 2.5;
  real hclk_phase = 0.0;

  // the periods and the phase between the clocks are set at time 0
  initial begin
    #0.05;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #0.137;
    #(hclk_phase);
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  // design ports
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic cand_valid = 1'b0;
  logic [63:0] cand_data = '0;
  wire cand_ready;
  logic query_valid = 1'b0;
  logic [63:0] query_data = '0;
  wire query_ready;
  wire list_valid;
  wire [127:0] list_data;
  wire list_last;
  logic list_ready = 1'b1;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire hready;
  wire hreadyout;
  wire [31:0] hrdata;
  wire hresp;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

  alfalfa_knn dut (
    .clk(clk),
    .rst_n(rst_n),
    .cand_valid(cand_valid),
    .cand_data(cand_data),
    .cand_ready(cand_ready),
    .query_valid(query_valid),
    .query_data(query_data),
    .query_ready(query_ready),
    .list_valid(list_valid),
    .list_data(list_data),
    .list_last(list_last),
    .list_ready(list_ready),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // random streams, one per process so that the order of processes at an edge changes nothing
  localparam int RNG_TEST = 0;
  localparam int RNG_QUERY = 1;
  localparam int RNG_CAND = 2;
  localparam int RNG_LIST = 3;
  localparam int RNG_AHB = 4;
  localparam int RNG_SCAN = 5;
  logic [63:0] rng_state [0:5];

  function automatic logic [31:0] random_word(int stream);
    logic [63:0] s;
    s = rng_state[stream];
    s = s ^ (s << 13);
    s = s ^ (s >> 7);
    s = s ^ (s << 17);
    rng_state[stream] = s;
    return s[63:32];
  endfunction

  function automatic int unsigned random_below(int stream, int unsigned limit);
    if (limit == 0) return 0;
    return random_word(stream) % limit;
  endfunction

  function automatic bit chance(int stream, int permille);
    return random_below(stream, 1000) < permille;
  endfunction

  function automatic int random_range(int stream, int low, int high);
    return low + int'(random_below(stream, high - low + 1));
  endfunction

  // failures
  int errors = 0;
  longint cycle = 0;
  string test_name = "workload";
  int seed = 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL at %0.3f ns, clk cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // Configuration history

  // Every commit, and every return to the reset values, becomes one entry. A pass may use any entry from the
  // newest one that had surely arrived when it began, so a pass that matches no entry saw a torn set.
  logic cfg_mode [0:COMMITS-1];
  logic [4:0] cfg_k [0:COMMITS-1];
  logic [33:0] cfg_radius [0:COMMITS-1];
  logic [16:0] cfg_len [0:COMMITS-1];
  realtime cfg_certain [0:COMMITS-1];
  realtime cfg_time [0:COMMITS-1];
  int commit_count = 0;
  int config_floor = 0;
  realtime settle_time = 0.0;

  function automatic void push_config(logic mode, logic [4:0] k, logic [33:0] radius, logic [16:0] len,
                                      realtime certain);
    if (commit_count == COMMITS) begin
      fail("configuration history full");
      return;
    end
    cfg_mode[commit_count] = mode;
    cfg_k[commit_count] = k;
    cfg_radius[commit_count] = radius;
    cfg_len[commit_count] = len;
    cfg_certain[commit_count] = certain;
    cfg_time[commit_count] = $realtime;
    commit_count++;
  endfunction

  function automatic string config_text(int index);
    return $sformatf("config %0d (mode %0d k %0d radius_sq 0x%09h pass_len %0d)", index, cfg_mode[index],
                     cfg_k[index], cfg_radius[index], cfg_len[index]);
  endfunction

  // Main domain state seen by the status checks
  bit busy_now = 1'b0;
  realtime busy_changed = 0.0;
  bit main_reset_now = 1'b1;
  realtime main_reset_changed = 0.0;
  realtime main_reset_rise = 0.0;
  int passes_done = 0;
  int passes_counted = 0;
  realtime passes_changed = 0.0;
  int passes_uncertain = 0;
  bit aborted_now = 1'b0;
  bit aborted_uncertain = 1'b0;
  realtime aborted_changed = 0.0;
  realtime last_abort = -1.0e9;
  bit fabric_reset_now = 1'b1;
  realtime fabric_reset_rise = 0.0;
  realtime last_commit = -1.0e9;
  int aborted_passes = 0;
  longint main_reset_cycle = 0;
  realtime main_reset_fall = 0.0;
  longint pass_end_cycle = 0;
  int floor_edges = -1;
  realtime second_edge_after_release = -1.0e9;

  // Pass ends and aborts while hresetn is low count or not by how close they come to its release.
  realtime held_passes [$];
  realtime held_aborts [$];

  // Stream sources and sink
  logic [63:0] query_queue [$];
  logic [63:0] cand_queue [$];
  int cand_sizes [$];
  bit query_auto = 1'b0;
  bit cand_auto = 1'b0;
  bit cand_gated = 1'b0;
  int query_gap_permille = 0;
  int cand_gap_permille = 0;
  int list_low_permille = 0;
  int auto_spread = 32767;
  int auto_enable_permille = 1000;
  int auto_tie_permille = 0;
  logic [63:0] auto_center = '0;
  int cand_budget = 0;
  int cand_window_queries = 0;
  int main_reset_request = 0;
  int main_reset_left = 0;
  int cand_auto_index = 0;

  function automatic logic [15:0] random_coordinate(int stream, int center, int spread);
    int value;
    value = center + random_range(stream, -spread, spread);
    if (value > 32767) value = 32767;
    if (value < -32768) value = -32768;
    return value[15:0];
  endfunction

  function automatic logic [63:0] auto_query();
    logic [63:0] beat;
    beat[15:0] = random_coordinate(RNG_QUERY, 0, auto_spread);
    beat[31:16] = random_coordinate(RNG_QUERY, 0, auto_spread);
    beat[47:32] = random_coordinate(RNG_QUERY, 0, auto_spread);
    beat[63:49] = random_word(RNG_QUERY);
    beat[48] = chance(RNG_QUERY, auto_enable_permille);
    if (chance(RNG_QUERY, auto_tie_permille)) beat[47:0] = auto_center[47:0];
    return beat;
  endfunction

  function automatic logic [63:0] auto_cand();
    logic [63:0] beat;
    beat[15:0] = random_coordinate(RNG_CAND, 0, auto_spread);
    beat[31:16] = random_coordinate(RNG_CAND, 0, auto_spread);
    beat[47:32] = random_coordinate(RNG_CAND, 0, auto_spread);
    beat[63:48] = chance(RNG_CAND, 100) ? random_word(RNG_CAND) : cand_auto_index[15:0];
    cand_auto_index++;
    if (chance(RNG_CAND, auto_tie_permille)) begin
      beat[15:0] = auto_center[15:0] + 16'(random_range(RNG_CAND, -2, 2));
      beat[31:16] = auto_center[31:16] + 16'(random_range(RNG_CAND, -2, 2));
      beat[47:32] = auto_center[47:32];
    end
    return beat;
  endfunction

  // queries, and the main reset
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (query_valid && query_ready) void'(query_queue.pop_front());

    if (main_reset_left > 0) begin
      main_reset_left <= main_reset_left - 1;
      rst_n <= (main_reset_left == 1);
    end else if (main_reset_request > 0) begin
      main_reset_left <= main_reset_request;
      main_reset_request <= 0;
      rst_n <= 1'b0;
    end

    if (query_valid && !query_ready) begin
    end else begin
      if (query_auto && query_queue.size() == 0) query_queue.push_back(auto_query());
      if (query_queue.size() > 0 && !chance(RNG_QUERY, query_gap_permille)) begin
        query_valid <= 1'b1;
        query_data <= query_queue[0];
      end else begin
        query_valid <= 1'b0;
        query_data <= {random_word(RNG_QUERY), random_word(RNG_QUERY)};
      end
    end
  end

  // candidates
  always @(posedge clk) begin
    int budget;
    budget = cand_budget;
    if (cand_valid && cand_ready) begin
      void'(cand_queue.pop_front());
      if (budget > 0) budget--;
    end
    if (!rst_n) begin
      cand_window_queries <= 0;
    end else if (query_valid && query_ready) begin
      if (cand_window_queries == 31) begin
        cand_window_queries <= 0;
        if (cand_gated && cand_sizes.size() > 0) budget = budget + cand_sizes.pop_front();
      end else begin
        cand_window_queries <= cand_window_queries + 1;
      end
    end
    cand_budget <= budget;

    if (cand_valid && !cand_ready) begin
    end else begin
      if (cand_auto && cand_queue.size() == 0) cand_queue.push_back(auto_cand());
      if (cand_queue.size() > 0 && (!cand_gated || budget > 0) && !chance(RNG_CAND, cand_gap_permille)) begin
        cand_valid <= 1'b1;
        cand_data <= cand_queue[0];
      end else begin
        cand_valid <= 1'b0;
        cand_data <= {random_word(RNG_CAND), random_word(RNG_CAND)};
      end
    end
  end

  // list sink and scan inputs
  always @(posedge clk) begin
    list_ready <= !chance(RNG_LIST, list_low_permille);
    scan_in <= 17'(random_word(RNG_SCAN));
  end

  // Stream monitor and scoreboard

  typedef enum int {S_RESET, S_WAIT, S_IDLE, S_QUERY, S_CAND, S_LIST} state_t;
  state_t mon_state = S_RESET;
  bit main_reset_acted = 1'b0;
  realtime wait_start = 0.0;

  logic [63:0] pass_query [0:LANES-1];
  logic [63:0] pass_cand [0:MAX_CANDS-1];
  int query_count = 0;
  int cand_count = 0;
  longint pass_start_cycle = 0;
  longint query_last_cycle = 0;
  longint cand_last_cycle = 0;
  int list_low_cycles = 0;
  int stall_cycles = 0;
  int stall_run = 0;
  bit stall_reported = 1'b0;
  int beat_index = 0;
  bit pass_broken = 1'b0;
  bit hold_pending = 1'b0;
  logic [127:0] hold_data = '0;
  logic hold_last = 1'b0;
  logic [127:0] observed [0:MAX_BEATS-1];

  int via_index [0:VIABLE-1];
  bit via_alive [0:VIABLE-1];
  int via_count = 0;
  logic [127:0] expect_beat [0:VIABLE-1][0:MAX_BEATS-1];
  int expect_beats [0:VIABLE-1];
  int expect_total [0:VIABLE-1];

  int longest_pass = 0;
  int total_stall_cycles = 0;
  int clean_passes = 0;
  int passes_checked = 0;
  int last_used_config = 0;

  // file expectations, in pass order
  logic [127:0] file_words [0:FILE_WORDS-1];
  int file_expect_start [$];
  int file_expect_count [$];

  function automatic longint squared_distance(logic [63:0] query, logic [63:0] cand);
    longint dx;
    longint dy;
    longint dz;
    dx = longint'($signed(cand[15:0])) - longint'($signed(query[15:0]));
    dy = longint'($signed(cand[31:16])) - longint'($signed(query[31:16]));
    dz = longint'($signed(cand[47:32])) - longint'($signed(query[47:32]));
    return dx * dx + dy * dy + dz * dz;
  endfunction

  function automatic void compute_expected(int slot);
    int index;
    int k;
    int filled;
    int position;
    int total;
    logic [15:0] kept [0:K-1];
    longint kept_distance [0:K-1];
    logic [15:0] packed_list [0:LANES*K-1];
    int ends [0:LANES-1];
    longint d;
    index = via_index[slot];
    k = int'(cfg_k[index]);
    total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      filled = 0;
      if (pass_query[lane][48]) begin
        for (int n = 0; n < cand_count; n++) begin
          d = squared_distance(pass_query[lane], pass_cand[n]);
          if (cfg_mode[index] == MODE_BALL) begin
            if (filled == k) break;
            if (d <= longint'(cfg_radius[index])) begin
              kept[filled] = pass_cand[n][63:48];
              filled++;
            end
          end else if (filled < k || d < kept_distance[k-1]) begin
            position = filled;
            while (position > 0 && kept_distance[position-1] > d) position--;
            for (int m = (filled < k ? filled : k - 1); m > position; m--) begin
              kept[m] = kept[m-1];
              kept_distance[m] = kept_distance[m-1];
            end
            kept[position] = pass_cand[n][63:48];
            kept_distance[position] = d;
            if (filled < k) filled++;
          end
        end
      end
      for (int m = 0; m < filled; m++) packed_list[total + m] = kept[m];
      total += filled;
      ends[lane] = total;
    end
    expect_total[slot] = total;
    expect_beats[slot] = (total + 7) / 8 + 4;
    for (int b = 0; b < (total + 7) / 8; b++) begin
      expect_beat[slot][b] = '0;
      for (int s = 0; s < 8; s++)
        if (8 * b + s < total) expect_beat[slot][b][16*s +: 16] = packed_list[8 * b + s];
    end
    for (int r = 0; r < 4; r++)
      for (int s = 0; s < 8; s++) expect_beat[slot][(total + 7) / 8 + r][16*s +: 16] = 16'(ends[8 * r + s]);
  endfunction

  function automatic void start_pass();
    int low;
    int high;
    low = config_floor;
    for (int n = config_floor; n < commit_count; n++)
      if (cfg_certain[n] <= $realtime) low = n;
    high = commit_count - 1;
    if (high - low + 1 > VIABLE) begin
      $display("note: %0d configurations could be in use at a pass start, the oldest are not considered",
               high - low + 1);
      low = high - VIABLE + 1;
    end
    via_count = high - low + 1;
    for (int v = 0; v < VIABLE; v++) begin
      via_index[v] = low + v;
      via_alive[v] = v < via_count;
    end
    query_count = 0;
    cand_count = 0;
    pass_start_cycle = cycle;
    list_low_cycles = 0;
    stall_cycles = 0;
    stall_run = 0;
    stall_reported = 1'b0;
    beat_index = 0;
    pass_broken = 1'b0;
    busy_now = 1'b1;
    busy_changed = $realtime;
  endfunction

  function automatic int alive_count();
    int count;
    count = 0;
    for (int v = 0; v < via_count; v++) if (via_alive[v]) count++;
    return count;
  endfunction

  function automatic int first_alive();
    for (int v = 0; v < via_count; v++) if (via_alive[v]) return v;
    return 0;
  endfunction

  function automatic void finish_pass();
    int used;
    int cycles;
    int base;
    int latency;
    int gaps;
    int limit;
    bit clean;
    used = first_alive();
    cycles = int'(cycle - pass_start_cycle + 1);
    base = 32 + cand_count + (expect_total[used] + 7) / 8 + 4;
    latency = cycles - base;
    gaps = int'(query_last_cycle - pass_start_cycle + 1) - 32;
    gaps += int'(cand_last_cycle - query_last_cycle) - cand_count;
    clean = gaps == 0 && list_low_cycles == 0;
    gaps += list_low_cycles;
    if (!pass_broken) begin
      if (clean) begin
        clean_passes++;
        if (latency != PIPELINE_LATENCY)
          fail($sformatf("clean pass took %0d cycles, expected %0d (32 + %0d + %0d + 4 + %0d)", cycles,
                         base + PIPELINE_LATENCY, cand_count, (expect_total[used] + 7) / 8, PIPELINE_LATENCY));
      end else begin
        limit = base + PIPELINE_LATENCY + gaps;
        if (cycles > limit)
          fail($sformatf("pass with %0d gap cycles took %0d cycles, more than %0d", gaps, cycles, limit));
      end
    end
    if (file_expect_start.size() > 0) begin
      int start;
      int count;
      start = file_expect_start.pop_front();
      count = file_expect_count.pop_front();
      if (count != beat_index) begin
        fail($sformatf("pass sent %0d beats, the case file expects %0d", beat_index, count));
      end else begin
        for (int b = 0; b < count; b++)
          if (observed[b] !== file_words[start + b]) begin
            fail($sformatf("beat %0d is %032h, the case file expects %032h", b, observed[b],
                           file_words[start + b]));
            break;
          end
      end
    end
    // A workload pass is measured only at its full size, so a case file cannot shorten it.
    if (test_name == "workload" && (query_count != 32 || cand_count != 4096))
      fail($sformatf("workload pass of %0d queries and %0d candidates, expected 32 and 4096", query_count,
                     cand_count));
    if (cycles > longest_pass) longest_pass = cycles;
    total_stall_cycles += stall_cycles;
    passes_checked++;
    if (via_index[used] > config_floor) config_floor = via_index[used];
    last_used_config = via_index[used];
    busy_now = 1'b0;
    busy_changed = $realtime;
    passes_done++;
    pass_end_cycle = cycle;
    if (fabric_reset_now) begin
      held_passes.push_back($realtime);
    end else begin
      passes_counted++;
      passes_changed = $realtime;
    end
  endfunction

  // a pass abandoned by the edge that samples rst_n low
  function automatic void abort_pass();
    aborted_passes++;
    busy_now = 1'b0;
    busy_changed = $realtime;
    last_abort = $realtime;
    if (fabric_reset_now) begin
      held_aborts.push_back($realtime);
    end else begin
      aborted_now = 1'b1;
      aborted_uncertain = 1'b0;
      aborted_changed = $realtime;
    end
  endfunction

  function automatic void check_ready(string name, logic actual, logic expected);
    if (actual !== expected)
      fail($sformatf("%s is %b in state %s, expected %b", name, actual, mon_state.name(), expected));
  endfunction

  function automatic void check_list_beat();
    bit last_expected;
    int previous;
    observed[beat_index < MAX_BEATS ? beat_index : MAX_BEATS - 1] = list_data;
    if (pass_broken) return;
    previous = first_alive();
    for (int v = 0; v < via_count; v++) begin
      if (!via_alive[v]) continue;
      last_expected = beat_index == expect_beats[v] - 1;
      if (beat_index >= expect_beats[v] || list_data !== expect_beat[v][beat_index] || list_last !== last_expected)
        via_alive[v] = 1'b0;
    end
    if (alive_count() == 0) begin
      if (beat_index >= expect_beats[previous])
        fail($sformatf("extra list beat %0d %032h last %b, %s expects %0d beats", beat_index, list_data,
                       list_last, config_text(via_index[previous]), expect_beats[previous]));
      else
        fail($sformatf("list beat %0d of %0d is %032h last %b, expected %032h last %b for %s (total %0d)",
                       beat_index, expect_beats[previous], list_data, list_last, expect_beat[previous][beat_index],
                       beat_index == expect_beats[previous] - 1, config_text(via_index[previous]),
                       expect_total[previous]));
      pass_broken = 1'b1;
      via_alive[previous] = 1'b1;
    end
  endfunction

  always @(posedge clk) begin
    bit list_transfer;
    list_transfer = list_valid === 1'b1 && list_ready;

    // outputs in the cycle that ends at this edge
    if (main_reset_acted) begin
      if (scan_out !== '0) fail($sformatf("scan_out is %h while scan_en is low", scan_out));
      if (hold_pending && rst_n) begin
        if (list_valid !== 1'b1 || list_data !== hold_data || list_last !== hold_last)
          fail($sformatf("list beat changed before it was taken: %b %032h %b after %032h %b", list_valid,
                         list_data, list_last, hold_data, hold_last));
      end
      case (mon_state)
        S_RESET: begin
          check_ready("query_ready", query_ready, 1'b0);
          check_ready("cand_ready", cand_ready, 1'b0);
          check_ready("list_valid", list_valid, 1'b0);
        end
        S_WAIT: begin
          check_ready("cand_ready", cand_ready, 1'b0);
          check_ready("list_valid", list_valid, 1'b0);
          if (query_ready !== 1'b1 && !fabric_reset_now &&
              $realtime - clk_period > (wait_start > fabric_reset_rise ? wait_start : fabric_reset_rise)
                                       + 8 * hclk_period + 8 * clk_period) begin
            fail("query_ready did not rise within 8 hclk and 8 clk cycles of the resets ending");
            wait_start = $realtime;
          end
        end
        S_IDLE, S_QUERY: begin
          check_ready("query_ready", query_ready, 1'b1);
          check_ready("cand_ready", cand_ready, 1'b0);
          check_ready("list_valid", list_valid, 1'b0);
        end
        S_CAND: begin
          check_ready("query_ready", query_ready, 1'b0);
          check_ready("list_valid", list_valid, 1'b0);
        end
        S_LIST: begin
          check_ready("query_ready", query_ready, 1'b0);
          check_ready("cand_ready", cand_ready, 1'b0);
          if (!list_ready) list_low_cycles++;
        end
        default: begin
        end
      endcase
      if (mon_state inside {S_QUERY, S_CAND} && !list_ready) list_low_cycles++;
    end
    hold_pending = list_valid === 1'b1 && !list_ready && rst_n;
    hold_data = list_data;
    hold_last = list_last;

    // transfers at this edge
    if (mon_state == S_LIST && list_transfer) begin
      check_list_beat();
      beat_index++;
      if (list_last) begin
        finish_pass();
        mon_state = S_IDLE;
      end
    end

    if (!rst_n) begin
      if (mon_state != S_RESET) begin
        // The beats of this edge are taken first, so a first query beat here starts a pass that the reset
        // abandons at once, and a last list beat here has already ended its pass above.
        if (mon_state inside {S_WAIT, S_IDLE} && query_valid && query_ready === 1'b1) start_pass();
        if (busy_now) abort_pass();
        main_reset_now = 1'b1;
        main_reset_changed = $realtime;
        main_reset_fall = $realtime;
        main_reset_cycle = cycle;
        file_expect_start.delete();
        file_expect_count.delete();
      end
      mon_state = S_RESET;
      main_reset_acted = 1'b1;
    end else begin
      if (mon_state == S_RESET && main_reset_acted) begin
        mon_state = S_WAIT;
        wait_start = $realtime;
        main_reset_now = 1'b0;
        main_reset_changed = $realtime;
        main_reset_rise = $realtime;
        config_floor = commit_count - 1;
        floor_edges = 0;
        second_edge_after_release = -1.0e9;
        for (int n = 0; n < commit_count; n++)
          if (cfg_certain[n] < $realtime + settle_time && cfg_certain[n] < NEVER)
            cfg_certain[n] = $realtime + settle_time;
      end
      case (mon_state)
        S_WAIT, S_IDLE: begin
          if (query_ready === 1'b1) mon_state = S_IDLE;
          if (query_valid && query_ready === 1'b1) begin
            start_pass();
            mon_state = S_QUERY;
          end
        end
        S_CAND: begin
          int previous;
          bit ends;
          previous = first_alive();
          ends = 1'b0;
          if (pass_broken) begin
            ends = cand_ready !== 1'b1;
          end else if (cand_ready === 1'b1) begin
            for (int v = 0; v < via_count; v++)
              if (via_alive[v] && cand_count >= int'(cfg_len[via_index[v]])) via_alive[v] = 1'b0;
            if (alive_count() == 0) begin
              fail($sformatf("cand_ready still high after %0d candidates, %s", cand_count,
                             config_text(via_index[previous])));
              pass_broken = 1'b1;
              via_alive[previous] = 1'b1;
            end
          end else begin
            for (int v = 0; v < via_count; v++)
              if (via_alive[v] && cand_count == int'(cfg_len[via_index[v]])) ends = 1'b1;
            if (ends) begin
              for (int v = 0; v < via_count; v++)
                if (cand_count != int'(cfg_len[via_index[v]])) via_alive[v] = 1'b0;
            end else if (!stall_reported) begin
              fail($sformatf("cand_ready low after %0d candidates, %s", cand_count,
                             config_text(via_index[previous])));
              stall_reported = 1'b1;
            end
          end
          if (ends) begin
            for (int v = 0; v < via_count; v++) if (via_alive[v]) compute_expected(v);
            mon_state = S_LIST;
          end else if (cand_valid && cand_ready === 1'b1) begin
            if (cand_count < MAX_CANDS) pass_cand[cand_count] = cand_data;
            cand_count++;
            cand_last_cycle = cycle;
            stall_cycles += stall_run;
            stall_run = 0;
          end else if (cand_valid && cand_count > 0) begin
            stall_run++;
          end
        end
        default: begin
        end
      endcase
      if (mon_state == S_QUERY && query_valid && query_ready === 1'b1) begin
        pass_query[query_count] = query_data;
        query_count++;
        query_last_cycle = cycle;
        if (query_count == 32) mon_state = S_CAND;
      end
    end
  end

  // AHB-Lite master, interconnect and fabric reset

  typedef struct packed {
    logic sel;
    logic [1:0] trans;
    logic [11:0] addr;
    logic write;
    logic [2:0] size;
    logic [31:0] data;
    logic [3:0] waits;
    logic [15:0] id;
  } ahb_command_t;

  ahb_command_t ahb_queue [$];
  ahb_command_t address_phase = {1'b0, 2'b00, 12'h000, 1'b0, 3'd2, 32'h0, 4'h0, 16'hFFFF};
  ahb_command_t data_phase = {1'b0, 2'b00, 12'h000, 1'b0, 3'd2, 32'h0, 4'h0, 16'hFFFF};
  bit data_phase_ours = 1'b0;
  bit data_phase_other = 1'b0;
  int other_waits = 0;
  int ahb_issued = 0;
  int ahb_done = 0;
  logic [31:0] ahb_result [0:255];
  int fabric_reset_request = 0;
  int fabric_reset_left = 0;

  assign hready = data_phase_other ? other_waits == 0 : (data_phase_ours ? hreadyout : 1'b1);

  function automatic void present(ahb_command_t command);
    address_phase <= command;
    hsel <= command.sel;
    htrans <= command.trans;
    haddr <= command.addr;
    hwrite <= command.write;
    hsize <= command.size;
  endfunction

  function automatic ahb_command_t idle_command();
    ahb_command_t command;
    command = '0;
    command.sel = random_word(RNG_AHB) % 2;
    command.addr = 12'(random_word(RNG_AHB));
    command.write = random_word(RNG_AHB) % 2;
    command.size = 3'(random_word(RNG_AHB));
    command.trans = 2'b00;
    command.id = 16'hFFFF;
    return command;
  endfunction

  always @(posedge hclk) begin
    bit take_next;
    take_next = 1'b0;

    // data phase ends
    if (hready === 1'b1) begin
      if (data_phase.id != 16'hFFFF) begin
        ahb_result[data_phase.id % 256] = hrdata;
        ahb_done = ahb_done + 1;
      end
      data_phase <= address_phase;
      data_phase_ours <= address_phase.trans[1] && address_phase.sel;
      data_phase_other <= address_phase.trans[1] && !address_phase.sel;
      other_waits <= address_phase.waits;
      hwdata <= address_phase.write && address_phase.trans[1] ? address_phase.data : random_word(RNG_AHB);
      take_next = 1'b1;
    end else if (data_phase_other && other_waits > 0) begin
      other_waits <= other_waits - 1;
    end

    // fabric reset
    if (fabric_reset_left > 0) begin
      fabric_reset_left <= fabric_reset_left - 1;
      if (fabric_reset_left == 1) hresetn <= 1'b1;
    end else if (fabric_reset_request > 0) begin
      fabric_reset_left <= fabric_reset_request;
      fabric_reset_request <= 0;
      hresetn <= 1'b0;
      while (ahb_queue.size() > 0) begin
        void'(ahb_queue.pop_front());
        ahb_done = ahb_done + 1;
      end
    end

    // next address phase
    if (take_next) begin
      if (ahb_queue.size() > 0 && (fabric_reset_left == 1 || (fabric_reset_left == 0 && fabric_reset_request == 0)))
        present(ahb_queue.pop_front());
      else
        present(idle_command());
    end
  end

  task automatic ahb_issue(input logic sel, input logic [1:0] trans, input logic [11:0] addr, input logic write,
                           input logic [2:0] size, input logic [31:0] data, input int waits, output int id);
    ahb_command_t command;
    command.sel = sel;
    command.trans = trans;
    command.addr = addr;
    command.write = write;
    command.size = size;
    command.data = data;
    command.waits = 4'(waits);
    command.id = 16'(ahb_issued % 65535);
    id = ahb_issued;
    ahb_issued++;
    ahb_queue.push_back(command);
  endtask

  task automatic ahb_wait(int id);
    int guard;
    guard = 0;
    while (ahb_done <= id) begin
      @(posedge hclk);
      guard++;
      if (guard == 2000) begin
        fail("AHB transfer never completed");
        return;
      end
    end
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    int id;
    ahb_issue(1'b1, 2'b10, addr, 1'b1, 3'd2, data, 0, id);
    ahb_wait(id);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    int id;
    ahb_issue(1'b1, 2'b10, addr, 1'b0, 3'd2, '0, 0, id);
    ahb_wait(id);
    data = ahb_result[id % 256];
  endtask

  // Register model and AHB checks

  logic model_mode = 1'b1;
  logic [4:0] model_k = 5'(K);
  logic [31:0] model_radius_lo = 32'hFFFF_FFFF;
  logic [1:0] model_radius_hi = 2'd3;
  logic [16:0] model_pass_len = 17'd4096;
  bit fabric_reset_acted = 1'b0;
  bit fabric_in_reset = 1'b0;
  bit slave_phase = 1'b0;
  bit slave_write = 1'b0;
  bit slave_legal = 1'b0;
  logic [11:0] slave_addr = '0;
  int slave_error_cycle = 0;
  // STATUS.BUS_ERROR (release 1.3): set at the edge that ends an ERROR response's first cycle, cleared by a
  // legal write to STATUS with bit 4 set and by hresetn
  bit bus_error_now = 1'b0;
  int bus_errors_seen = 0;

  function automatic bit legal_transfer(logic [11:0] addr, logic [2:0] size);
    return size == 3'd2 && addr[1:0] == 2'b00 && addr <= ADDR_PARAM;
  endfunction

  // the function revision of the register interface (interface, section Registers)
  localparam logic [7:0] REV = 8'd2;
  function automatic logic [31:0] param_value();
    return {REV, 8'(TILES), 8'(LANES), 8'(K)};
  endfunction

  function automatic void reset_registers();
    model_mode = 1'b1;
    model_k = 5'(K);
    model_radius_lo = 32'hFFFF_FFFF;
    model_radius_hi = 2'd3;
    model_pass_len = 17'd4096;
  endfunction

  function automatic void check_status(logic [31:0] value);
    realtime now;
    realtime window;
    int latest;
    now = $realtime;
    window = 6 * hclk_period + 2 * clk_period;
    latest = commit_count - 1;
    if (value[15:5] !== '0) fail($sformatf("STATUS reads %08h, bits 15:5 must be 0", value));
    // BUS_ERROR is an hclk register with no synchronizer, so it is exact at every read
    if (value[4] !== bus_error_now) fail($sformatf("STATUS.BUS_ERROR is %b, expected %b", value[4], bus_error_now));

    // the synchronizers restart from their reset values when hresetn ends
    if (now - fabric_reset_rise < window) return;
    if (now - busy_changed > window && value[0] !== busy_now)
      fail($sformatf("STATUS.BUSY is %b, expected %b", value[0], busy_now));
    if (now - main_reset_changed > window && value[2] !== main_reset_now)
      fail($sformatf("STATUS.MAIN_RESET is %b, expected %b", value[2], main_reset_now));
    if (!aborted_uncertain && now - aborted_changed > window && value[3] !== aborted_now)
      fail($sformatf("STATUS.ABORTED is %b, expected %b", value[3], aborted_now));
    // A pass that ends shortly before hresetn rises may count or not, so the first settled read then decides.
    if (now - passes_changed > window && now - fabric_reset_rise > window) begin
      if (int'(value[31:16]) >= passes_counted && int'(value[31:16]) <= passes_counted + passes_uncertain)
        passes_counted = int'(value[31:16]);
      passes_uncertain = 0;
      if (value[31:16] !== 16'(passes_counted)) begin
        fail($sformatf("STATUS.PASSES is %0d, expected %0d", value[31:16], 16'(passes_counted)));
        passes_counted = int'(value[31:16]);
      end
    end
    if (now - last_commit < 2.5 * hclk_period && value[1] !== 1'b1)
      fail($sformatf("STATUS.PENDING is 0 %0.1f ns after a commit", now - last_commit));
    if (main_reset_now && now - main_reset_changed > 5 * hclk_period && value[1] !== 1'b1)
      fail($sformatf("STATUS.PENDING is 0 %0.1f ns after rst_n fell", now - main_reset_changed));
    if (!main_reset_now && now - main_reset_rise < 5 * hclk_period && value[1] !== 1'b1)
      fail($sformatf("STATUS.PENDING is 0 %0.1f ns after rst_n rose, before the set sent after it can return",
                     now - main_reset_rise));
    if (value[1] === 1'b0 && !fabric_reset_now && !main_reset_now && now - main_reset_changed > window &&
        now - fabric_reset_rise > 2 * hclk_period)
      for (int n = config_floor; n < commit_count; n++)
        if (cfg_time[n] < now - 1.5 * hclk_period && cfg_certain[n] > now) cfg_certain[n] = now;
    if (!main_reset_now && now - main_reset_rise > settle_time + window && cfg_certain[latest] < NEVER &&
        now > cfg_certain[latest] + window && value[1] !== 1'b0)
      fail($sformatf("STATUS.PENDING is still 1 %0.1f ns after %s", now - cfg_time[latest], config_text(latest)));
  endfunction

  // An event more than 4 hclk cycles before the first edge that samples hresetn high is lost with the reset,
  // one from 2 cycles before it on is counted, and one between may go either way.
  function automatic void count_held_events();
    realtime now;
    now = $realtime;
    foreach (held_passes[i]) begin
      if (held_passes[i] > now - 2 * hclk_period + 0.001) passes_counted++;
      else if (held_passes[i] > now - 4 * hclk_period - 0.001) passes_uncertain++;
    end
    foreach (held_aborts[i]) begin
      if (held_aborts[i] > now - 2 * hclk_period + 0.001) aborted_now = 1'b1;
      else if (held_aborts[i] > now - 4 * hclk_period - 0.001) aborted_uncertain = 1'b1;
    end
    if (aborted_now) aborted_uncertain = 1'b0;
    passes_changed = now;
    aborted_changed = now;
    held_passes.delete();
    held_aborts.delete();
  endfunction

  function automatic void check_read(logic [11:0] addr, logic [31:0] value);
    logic [31:0] expected;
    case (addr)
      ADDR_CTRL: expected = {31'd0, model_mode};
      ADDR_K: expected = {27'd0, model_k};
      ADDR_RADIUS_LO: expected = model_radius_lo;
      ADDR_RADIUS_HI: expected = {30'd0, model_radius_hi};
      ADDR_PASS_LEN: expected = {15'd0, model_pass_len};
      ADDR_PARAM: expected = param_value();
      default: begin
        check_status(value);
        return;
      end
    endcase
    if (value !== expected) fail($sformatf("read of 0x%03h gives %08h, expected %08h", addr, value, expected));
  endfunction

  function automatic void apply_write(logic [11:0] addr, logic [31:0] value);
    case (addr)
      ADDR_CTRL: begin
        model_mode = value[0];
        if (value[31]) begin
          push_config(model_mode, model_k, {model_radius_hi, model_radius_lo}, model_pass_len,
                      $realtime + settle_time);
          last_commit = $realtime;
        end
      end
      ADDR_K: model_k = value[4:0] == 0 ? 5'd1 : (value[4:0] > K ? 5'(K) : value[4:0]);
      ADDR_RADIUS_LO: model_radius_lo = value;
      ADDR_RADIUS_HI: model_radius_hi = value[1:0];
      ADDR_PASS_LEN: model_pass_len = value[16:0] == 0 ? 17'd1 : (value[16:0] > 65536 ? 17'd65536 : value[16:0]);
      ADDR_STATUS: begin
        if (value[3]) begin
          aborted_now = 1'b0;
          // An abort still in its synchronizer sets the bit again after the clear.
          aborted_uncertain = $realtime - last_abort < 5 * hclk_period;
          aborted_changed = $realtime;
        end
        if (value[4]) bus_error_now = 1'b0;
      end
      default: begin
      end
    endcase
  endfunction

  always @(posedge hclk) begin
    // outputs in the cycle that ends at this edge
    if (fabric_reset_acted) begin
      if (fabric_in_reset || !slave_phase) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== '0)
          fail($sformatf("outside a data phase hreadyout %b hresp %b hrdata %08h, expected 1 0 0", hreadyout,
                         hresp, hrdata));
      end else if (slave_legal) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          fail($sformatf("legal %s of 0x%03h answered hreadyout %b hresp %b", slave_write ? "write" : "read",
                         slave_addr, hreadyout, hresp));
        if (slave_write && hrdata !== '0) fail($sformatf("hrdata is %08h in a write data phase", hrdata));
        if (!slave_write) check_read(slave_addr, hrdata);
      end else begin
        if (hreadyout !== (slave_error_cycle == 1) || hresp !== 1'b1 || hrdata !== '0)
          fail($sformatf("ERROR cycle %0d for 0x%03h size %0d: hreadyout %b hresp %b hrdata %08h",
                         slave_error_cycle + 1, slave_addr, 3'd0, hreadyout, hresp, hrdata));
      end
    end

    // write data is taken at the end of the data phase
    if (fabric_reset_acted && !fabric_in_reset && slave_phase && slave_legal && slave_write && hready === 1'b1)
      apply_write(slave_addr, hwdata);

    // The send after rst_n starts at the third hclk edge after its release at the earliest, so a commit that
    // ends by the second edge is surely in it.
    if (floor_edges >= 0) begin
      floor_edges++;
      if (!hresetn || fabric_in_reset) begin
        floor_edges = -1;
      end else if (floor_edges == 2) begin
        if (mon_state == S_WAIT) config_floor = commit_count - 1;
        second_edge_after_release = $realtime;
        floor_edges = -1;
      end
    end

    // an ERROR response sets BUS_ERROR at the edge that ends its first cycle
    if (fabric_reset_acted && !fabric_in_reset && hresetn && slave_phase && !slave_legal &&
        slave_error_cycle == 0) begin
      bus_error_now = 1'b1;
      bus_errors_seen++;
    end

    if (!hresetn) begin
      bus_error_now = 1'b0;
      if (!fabric_in_reset) begin
        reset_registers();
        fabric_reset_now = 1'b1;
        for (int n = 0; n < commit_count; n++) if (cfg_certain[n] > $realtime) cfg_certain[n] = NEVER;
        push_config(1'b1, 5'(K), 34'h3_FFFF_FFFF, 17'd4096, NEVER);
        passes_counted = 0;
        passes_uncertain = 0;
        passes_changed = $realtime;
        aborted_now = 1'b0;
        aborted_uncertain = 1'b0;
        aborted_changed = $realtime;
        held_passes.delete();
        held_aborts.delete();
      end
      fabric_in_reset = 1'b1;
      fabric_reset_acted = 1'b1;
      slave_phase = 1'b0;
    end else begin
      if (fabric_in_reset && fabric_reset_acted) begin
        fabric_reset_now = 1'b0;
        fabric_reset_rise = $realtime;
        cfg_certain[commit_count - 1] = $realtime + settle_time;
        count_held_events();
      end
      fabric_in_reset = 1'b0;
      if (hready === 1'b1) begin
        slave_phase = hsel && htrans[1];
        slave_addr = haddr;
        slave_write = hwrite;
        slave_legal = legal_transfer(haddr, hsize);
        slave_error_cycle = 0;
      end else if (slave_phase && !slave_legal) begin
        slave_error_cycle = slave_error_cycle + 1;
      end
    end
  end

  // Test steps

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic configure(logic mode, int k, logic [33:0] radius, int pass_len);
    reg_write(ADDR_K, 32'(k));
    reg_write(ADDR_RADIUS_LO, radius[31:0]);
    reg_write(ADDR_RADIUS_HI, {30'd0, radius[33:32]});
    reg_write(ADDR_PASS_LEN, 32'(pass_len));
    reg_write(ADDR_CTRL, {31'd0, mode});
    commit_and_status(mode);
  endtask

  // A set cannot arrive before its request has crossed a two-register synchronizer and its acknowledge has
  // come back through another, so the two reads after a commit must both see PENDING.
  task automatic commit_and_status(logic mode);
    int id;
    ahb_issue(1'b1, 2'b10, ADDR_CTRL, 1'b1, 3'd2, COMMIT_BIT | {31'd0, mode}, 0, id);
    ahb_issue(1'b1, 2'b10, ADDR_STATUS, 1'b0, 3'd2, '0, 0, id);
    ahb_issue(1'b1, 2'b10, ADDR_STATUS, 1'b0, 3'd2, '0, 0, id);
    ahb_wait(id);
  endtask

  // wait until the newest commit has surely arrived, and see that STATUS agrees
  task automatic settle();
    logic [31:0] value;
    #(settle_time + 6 * hclk_period + 2 * clk_period);
    reg_read(ADDR_STATUS, value);
  endtask

  task automatic wait_passes(int target, int limit_cycles);
    int guard;
    guard = 0;
    while (passes_done < target) begin
      @(posedge clk);
      guard++;
      if (guard == limit_cycles) begin
        fail($sformatf("waited %0d cycles for pass %0d, %0d done, monitor in %s", limit_cycles, target,
                       passes_done, mon_state.name()));
        return;
      end
    end
  endtask

  task automatic wait_state(state_t state, int limit_cycles);
    int guard;
    guard = 0;
    while (mon_state != state) begin
      @(posedge clk);
      guard++;
      if (guard == limit_cycles) begin
        fail($sformatf("waited %0d cycles for %s, monitor in %s", limit_cycles, state.name(), mon_state.name()));
        return;
      end
    end
  endtask

  task automatic main_reset(int cycles);
    main_reset_request = cycles;
    @(posedge clk);
    while (main_reset_left > 0 || main_reset_request > 0) @(posedge clk);
  endtask

  task automatic fabric_reset(int cycles);
    fabric_reset_request = cycles;
    @(posedge hclk);
    while (fabric_reset_left > 0 || fabric_reset_request > 0) @(posedge hclk);
  endtask

  task automatic set_gaps(int query_gap, int cand_gap, int list_low);
    query_gap_permille = query_gap;
    cand_gap_permille = cand_gap;
    list_low_permille = list_low;
  endtask

  task automatic set_points(int spread, int enable_permille, int tie_permille);
    auto_spread = spread;
    auto_enable_permille = enable_permille;
    auto_tie_permille = tie_permille;
    auto_center[15:0] = random_coordinate(RNG_TEST, 0, spread);
    auto_center[31:16] = random_coordinate(RNG_TEST, 0, spread);
    auto_center[47:32] = random_coordinate(RNG_TEST, 0, spread);
  endtask

  task automatic push_queries();
    for (int n = 0; n < 32; n++) query_queue.push_back(auto_query());
  endtask

  task automatic push_random_pass(int pass_len, int spread, int enable_permille, int tie_permille);
    set_points(spread, enable_permille, tie_permille);
    push_queries();
    for (int n = 0; n < pass_len; n++) cand_queue.push_back(auto_cand());
    cand_sizes.push_back(pass_len);
  endtask

  // Candidates come from a source that always has one, so a pass of any length can start at any time.
  task automatic cands_always();
    cand_gated = 1'b0;
    cand_auto = 1'b1;
    cand_sizes.delete();
    cand_budget = 0;
  endtask

  // complete the pass whose queries are in flight, and stop
  task automatic drain_traffic();
    int guard;
    query_auto = 1'b0;
    guard = 0;
    clk_cycles(3);
    while (!(mon_state == S_IDLE && query_queue.size() == 0 && !query_valid) && guard < 40) begin
      if (mon_state == S_QUERY && query_queue.size() == 0)
        for (int n = query_count; n < 32; n++) query_queue.push_back(auto_query());
      clk_cycles(200);
      guard++;
    end
    if (guard == 40) fail($sformatf("traffic did not drain, monitor in %s", mon_state.name()));
  endtask

  // The model writes the case files at one K, so a block of another K than the released 20 reads its own folder.
  function automatic string case_path(string name);
    if (K == 20) return {"tests/cases/", name};
    return $sformatf("tests/cases_k%0d/%s", K, name);
  endfunction

  // Case files hold, for each pass, a header, 32 queries, the candidates and the expected beats.
  int file_position = 0;
  int file_passes = 0;

  task automatic load_case(string path);
    for (int n = 0; n < FILE_WORDS; n++) file_words[n] = 'x;
    $readmemh(path, file_words);
    if ($isunknown(file_words[0])) fail($sformatf("case file %s could not be read", path));
    file_passes = int'(file_words[0]);
    file_position = 1;
  endtask

  task automatic push_case_pass(output logic mode, output int k, output logic [33:0] radius,
                                output int pass_len);
    logic [127:0] header;
    int beats;
    header = file_words[file_position];
    if (header[127:112] !== 16'hCA5E) fail($sformatf("case file header %032h at word %0d", header, file_position));
    mode = header[0];
    k = int'(header[12:8]);
    radius = header[97:64];
    pass_len = int'(header[48:32]);
    if (test_name == "workload" && pass_len != 4096)
      fail($sformatf("workload case pass at word %0d has %0d candidates, expected 4096", file_position, pass_len));
    beats = int'(header[111:104]);
    file_position++;
    for (int n = 0; n < 32; n++) query_queue.push_back(file_words[file_position + n][63:0]);
    file_position += 32;
    for (int n = 0; n < pass_len; n++) cand_queue.push_back(file_words[file_position + n][63:0]);
    file_position += pass_len;
    cand_sizes.push_back(pass_len);
    file_expect_start.push_back(file_position);
    file_expect_count.push_back(beats);
    file_position += beats;
  endtask

  // The committed set is changed only when the case needs another one, so a run of equal passes stays back to back.
  logic case_mode = 1'b1;
  int case_k = 0;
  logic [33:0] case_radius = '0;
  int case_len = 0;

  task automatic replay_case(string path, int query_gap, int cand_gap, int list_low);
    logic mode;
    int k;
    logic [33:0] radius;
    int pass_len;
    int header_position;
    load_case(path);
    for (int p = 0; p < file_passes; p++) begin
      header_position = file_position;
      mode = file_words[header_position][0];
      k = int'(file_words[header_position][12:8]);
      radius = file_words[header_position][97:64];
      pass_len = int'(file_words[header_position][48:32]);
      if (mode != case_mode || k != case_k || radius != case_radius || pass_len != case_len) begin
        wait_passes(passes_done + (mon_state == S_IDLE || mon_state == S_WAIT ? 0 : 1), 200000);
        configure(mode, k, radius, pass_len);
        settle();
        case_mode = mode;
        case_k = k;
        case_radius = radius;
        case_len = pass_len;
      end
      set_gaps(query_gap, cand_gap, list_low);
      push_case_pass(mode, k, radius, pass_len);
      wait_passes(passes_done + 1, 4 * pass_len + 2000);
    end
  endtask

  // Runs

  task automatic start_up(int main_cycles, int fabric_cycles);
    cand_gated = 1'b1;
    fork
      main_reset(main_cycles);
      fabric_reset(fabric_cycles);
    join
    wait_state(S_IDLE, 2000);
  endtask

  task automatic run_workload();
    logic mode;
    int k;
    logic [33:0] radius;
    int pass_len;
    start_up(40, 10);
    load_case(case_path("workload.hex"));
    push_case_pass(mode, k, radius, pass_len);
    configure(mode, k, radius, pass_len);
    settle();
    if (k != K) fail($sformatf("the workload case has k %0d, the block has K %0d", k, K));
    for (int p = 1; p < file_passes; p++) push_case_pass(mode, k, radius, pass_len);
    wait_passes(file_passes, 6000 * file_passes);
    $display("FIGURE k %0d", k);
    $display("FIGURE pass_cycles %0d", longest_pass);
    $display("FIGURE cand_stall_cycles %0d", total_stall_cycles);
    if (clean_passes != file_passes)
      fail($sformatf("only %0d of %0d workload passes were clean", clean_passes, file_passes));
  endtask

  task automatic run_cases(string first, string second);
    start_up(40, 10);
    replay_case(first, 0, 0, 0);
    if (second != "") replay_case(second, 0, 0, 0);
    replay_case(first, 150, 200, 300);
    if (second != "") replay_case(second, 300, 100, 600);
    waiting_sink();
    window_tails();
  endtask

  // A sink that raises list_ready only while list_valid is high, which valid and ready allow, so list_valid
  // must never wait for list_ready. Another process drives list_ready, so this sink forces it, 10 ps after
  // each edge, from the list_valid that the edge launched.
  bit sink_waits = 1'b0;

  task automatic waiting_sink();
    set_gaps(0, 0, 0);
    configure(1'b1, K, 34'd0, 64);
    settle();
    sink_waits = 1'b1;
    fork
      while (sink_waits) begin
        @(posedge clk);
        #0.01;
        if (list_valid === 1'b1) force list_ready = 1'b1;
        else force list_ready = 1'b0;
      end
    join_none
    push_random_pass(64, 4000, 1000, 0);
    wait_passes(passes_done + 1, 2000);
    sink_waits = 1'b0;
    @(posedge clk);
    #0.02;
    release list_ready;
  endtask

  // Ball-query passes in which lists end in the fourth beat of their lane's window, past a group of four
  // beat numbers. After a first count of 13, counts of 20 and 12 alternate, so every list of 20 starts at
  // slot 5 of a beat whose number is 1 modulo 4. The first pass covers the odd lanes and the second the
  // even lanes. Lane 0 is left out, because its list always starts at slot 0 of beat 0.
  task automatic window_tails();
    logic [63:0] beat;
    int count;
    configure(MODE_BALL, K, 34'd380250000, 20);
    settle();
    set_gaps(0, 0, 0);
    for (int p = 0; p < 2; p++) begin

      // query q at x = -1000 (20 - count) holds candidates 0 to count - 1 within a radius of 19,500
      for (int q = 0; q < 32; q++) begin
        if (q == 0) count = 13;
        else if (p == 1 && q == 1) count = 0;
        else if (q % 2 != p) count = 20;
        else count = 12;
        beat = {random_word(RNG_TEST), random_word(RNG_TEST)};
        beat[48:0] = {1'b1, 16'd0, 16'd0, 16'(-1000 * (20 - count))};
        query_queue.push_back(beat);
      end

      // candidates along the x axis, 1000 apart
      for (int n = 0; n < 20; n++) begin
        beat = '0;
        beat[63:48] = 16'(random_word(RNG_TEST));
        beat[15:0] = 16'(1000 * n);
        cand_queue.push_back(beat);
      end
      cand_sizes.push_back(20);
    end
    wait_passes(passes_done + 2, 3000);
  endtask

  // the longest pass, with PASS_LEN written above its limit
  task automatic run_long_pass();
    logic [31:0] value;
    configure(1'b1, 2, 34'd0, 32'h1_FFFF);
    settle();
    reg_read(ADDR_PASS_LEN, value);
    set_gaps(0, 0, 0);
    push_random_pass(65536, 32767, 1000, 0);
    wait_passes(passes_done + 1, 70000);
    if (cand_count != 65536) fail($sformatf("the longest pass took %0d candidates", cand_count));
  endtask

  task automatic random_config(output logic mode, output int k, output logic [33:0] radius,
                               output int pass_len);
    int choice;
    mode = random_word(RNG_TEST) % 2;
    k = chance(RNG_TEST, 300) ? (chance(RNG_TEST, 500) ? 1 : K) : random_range(RNG_TEST, 1, K);
    choice = random_below(RNG_TEST, 10);
    if (choice == 0) radius = 0;
    else if (choice == 1) radius = 34'h3_FFFF_FFFF;
    else if (choice < 7) radius = 34'(random_below(RNG_TEST, 3000)) * 34'(random_below(RNG_TEST, 3000));
    else radius = {random_word(RNG_TEST), random_word(RNG_TEST)} % 34'h3_0000_0000;
    pass_len = chance(RNG_TEST, 100) ? random_range(RNG_TEST, 1, 3) : random_range(RNG_TEST, 4, 260);
  endtask

  task automatic run_random();
    logic mode;
    int k;
    logic [33:0] radius;
    int pass_len;
    logic [31:0] value;
    start_up(40, 10);
    cands_always();
    for (int p = 0; p < 30; p++) begin
      random_config(mode, k, radius, pass_len);
      configure(mode, k, radius, pass_len);
      if (p % 4 != 3) settle();
      case (random_below(RNG_TEST, 4))
        0: set_gaps(0, 0, 0);
        1: set_gaps(random_below(RNG_TEST, 500), random_below(RNG_TEST, 500), 0);
        2: set_gaps(0, 0, random_below(RNG_TEST, 900));
        default: set_gaps(random_below(RNG_TEST, 900), random_below(RNG_TEST, 900), random_below(RNG_TEST, 900));
      endcase
      set_points(chance(RNG_TEST, 300) ? 32767 : random_range(RNG_TEST, 10, 3000),
                 chance(RNG_TEST, 300) ? 600 : 1000, random_below(RNG_TEST, 400));
      query_auto = 1'b1;
      wait_passes(passes_done + 1 + random_below(RNG_TEST, 2), 20000);
      if (chance(RNG_TEST, 300)) reg_read(ADDR_STATUS, value);
    end
    drain_traffic();
  endtask

  // Release 1.3: STATUS.BUS_ERROR and PARAM.REV

  // a transfer that gets ERROR, then a STATUS read in the next data phase, which sees BUS_ERROR set
  function automatic string direction(logic write);
    string text;
    text = write ? "write" : "read";
    return text;
  endfunction

  task automatic bus_error_raise(logic [11:0] addr, logic write, logic [2:0] size, string kind);
    int id;
    int read_id;
    ahb_issue(1'b1, 2'b10, addr, write, size, 32'hFFFF_FFFF, 0, id);
    ahb_issue(1'b1, 2'b10, ADDR_STATUS, 1'b0, 3'd2, '0, 0, read_id);
    ahb_wait(read_id);
    if (ahb_result[read_id % 256][4] !== 1'b1)
      fail($sformatf("STATUS.BUS_ERROR is %b in the data phase after the ERROR of a %s %s of 0x%03h size %0d",
                     ahb_result[read_id % 256][4], kind, direction(write), addr, size));
  endtask

  task automatic bus_error_read(logic expected, string after, output logic [31:0] value);
    reg_read(ADDR_STATUS, value);
    if (value[4] !== expected)
      fail($sformatf("STATUS.BUS_ERROR is %b after %s, expected %b", value[4], after, expected));
  endtask

  // the result of the STATUS read with this id, against the BUS_ERROR level it must show
  function automatic void bus_error_result(int id, logic expected, string after);
    if (ahb_result[id % 256][4] !== expected)
      fail($sformatf("STATUS.BUS_ERROR is %b in the data phase after %s, expected %b", ahb_result[id % 256][4], after,
                     expected));
  endfunction

  // Each illegal kind, read and write, sets BUS_ERROR and no other STATUS bit; the bit stays through reads and
  // through writes without bit 4, and a write to STATUS with bit 4 set clears it.
  task automatic run_bus_error();
    logic [31:0] quiet;
    logic [31:0] value;
    int id;
    int read_id;
    logic [11:0] bad_addr [15] = '{12'h015, 12'h016, 12'h017, 12'h001, 12'h01A, 12'h014, 12'h015, 12'h014,
                                   12'h000, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h814, 12'hFFC};
    logic [2:0] bad_size [15] = '{3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd0, 3'd0, 3'd1, 3'd1, 3'd3, 3'd7, 3'd2, 3'd2, 3'd2,
                                  3'd2};
    string bad_kind [15] = '{"unaligned", "unaligned", "unaligned", "unaligned", "unaligned", "byte", "byte",
                             "halfword", "halfword", "doubleword", "1024-bit", "unused offset", "unused offset",
                             "unused offset", "unused offset"};
    logic [31:0] keep_values [6] = '{32'h0, 32'hFFFF_FFEF, 32'h8, 32'h7, 32'hFFFF_0000, 32'h20};

    // REV
    reg_read(ADDR_PARAM, value);
    if (value[31:24] !== REV) fail($sformatf("PARAM.REV reads %0d, expected %0d", value[31:24], REV));

    foreach (bad_addr[i]) begin
      for (int write = 0; write < 2; write++) begin
        reg_write(ADDR_STATUS, 32'h10);
        bus_error_read(1'b0, "a write of 0x10 to STATUS", quiet);
        bus_error_raise(bad_addr[i], 1'(write), bad_size[i], bad_kind[i]);
        reg_read(ADDR_K, value);
        bus_error_read(1'b1, $sformatf("a %s %s and a read of K", bad_kind[i], direction(write)), value);
        if (value[31:16] !== quiet[31:16] || value[3:0] !== quiet[3:0])
          fail($sformatf("STATUS reads %08h after a %s %s, %08h before: an ERROR changed a bit other than BUS_ERROR",
                         value, bad_kind[i], direction(write), quiet));
        bus_error_read(1'b1, "a second read of STATUS", value);
      end
    end

    // writes that leave BUS_ERROR set: STATUS without bit 4 (bit 3 alone among them), and bit 4 elsewhere
    foreach (keep_values[i]) begin
      reg_write(ADDR_STATUS, keep_values[i]);
      bus_error_read(1'b1, $sformatf("a write of %08h to STATUS", keep_values[i]), value);
    end
    reg_write(ADDR_PARAM, 32'h10);
    bus_error_read(1'b1, "a write of 0x10 to PARAM", value);
    reg_write(ADDR_CTRL, 32'h11);
    reg_write(ADDR_K, 32'h10);
    reg_write(ADDR_RADIUS_LO, 32'hFFFF_FFFF);
    reg_write(ADDR_RADIUS_HI, 32'h10);
    reg_write(ADDR_PASS_LEN, 32'h1010);
    bus_error_read(1'b1, "writes with bit 4 set to CTRL, K, RADIUS_LO, RADIUS_HI and PASS_LEN", value);
    // illegal writes with bit 4 set to STATUS itself change nothing
    ahb_issue(1'b1, 2'b10, ADDR_STATUS, 1'b1, 3'd0, 32'h10, 0, id);
    ahb_issue(1'b1, 2'b10, ADDR_STATUS, 1'b1, 3'd1, 32'h10, 0, id);
    ahb_issue(1'b1, 2'b10, ADDR_STATUS + 12'h1, 1'b1, 3'd2, 32'h10, 0, id);
    ahb_issue(1'b1, 2'b10, ADDR_STATUS + 12'h800, 1'b1, 3'd2, 32'h10, 0, id);
    ahb_wait(id);
    bus_error_read(1'b1, "illegal writes of 0x10 at STATUS", value);

    // the clear, with bit 4 alone and with every bit, each read in the next data phase
    ahb_issue(1'b1, 2'b10, ADDR_STATUS, 1'b1, 3'd2, 32'h10, 0, id);
    ahb_issue(1'b1, 2'b10, ADDR_STATUS, 1'b0, 3'd2, '0, 0, read_id);
    ahb_wait(read_id);
    bus_error_result(read_id, 1'b0, "a write of 0x10 to STATUS");
    bus_error_read(1'b0, "a write of 0x10 to STATUS and a read", value);
    bus_error_raise(12'h01C, 1'b0, 3'd2, "unused offset");
    ahb_issue(1'b1, 2'b10, ADDR_STATUS, 1'b1, 3'd2, 32'hFFFF_FFFF, 0, id);
    ahb_issue(1'b1, 2'b10, ADDR_STATUS, 1'b0, 3'd2, '0, 0, read_id);
    ahb_wait(read_id);
    bus_error_result(read_id, 1'b0, "a write of FFFFFFFF to STATUS");

    // back to back: an ERROR then the clear in the next data phase leaves it clear, and the clear then an
    // ERROR leaves it set
    ahb_issue(1'b1, 2'b10, 12'h006, 1'b0, 3'd2, '0, 0, id);
    ahb_issue(1'b1, 2'b10, ADDR_STATUS, 1'b1, 3'd2, 32'h10, 0, id);
    ahb_issue(1'b1, 2'b10, ADDR_STATUS, 1'b0, 3'd2, '0, 0, read_id);
    ahb_wait(read_id);
    bus_error_result(read_id, 1'b0, "an ERROR and then a write of 0x10 to STATUS");
    ahb_issue(1'b1, 2'b10, ADDR_STATUS, 1'b1, 3'd2, 32'h10, 0, id);
    ahb_issue(1'b1, 2'b10, ADDR_K, 1'b1, 3'd1, 32'h3, 0, id);
    ahb_issue(1'b1, 2'b10, ADDR_STATUS, 1'b0, 3'd2, '0, 0, read_id);
    ahb_wait(read_id);
    bus_error_result(read_id, 1'b1, "a write of 0x10 to STATUS and then a halfword write");
    // two ERRORs back to back, then a legal read of another register and STATUS
    reg_write(ADDR_STATUS, 32'h10);
    ahb_issue(1'b1, 2'b10, 12'h030, 1'b1, 3'd2, 32'h10, 0, id);
    ahb_issue(1'b1, 2'b10, 12'h010, 1'b0, 3'd0, '0, 0, id);
    ahb_issue(1'b1, 2'b10, ADDR_CTRL, 1'b0, 3'd2, '0, 0, id);
    ahb_issue(1'b1, 2'b10, ADDR_STATUS, 1'b0, 3'd2, '0, 0, read_id);
    ahb_wait(read_id);
    bus_error_result(read_id, 1'b1, "two ERRORs back to back");

    // IDLE and BUSY transfers, transfers to other slaves and legal transfers leave it clear
    reg_write(ADDR_STATUS, 32'h10);
    ahb_issue(1'b1, 2'b00, 12'h015, 1'b1, 3'd0, 32'h0, 0, id);
    ahb_issue(1'b1, 2'b01, 12'h01C, 1'b0, 3'd1, 32'h0, 0, id);
    ahb_issue(1'b0, 2'b10, 12'h017, 1'b0, 3'd0, 32'h0, 2, id);
    ahb_issue(1'b0, 2'b11, 12'hFFF, 1'b1, 3'd1, 32'h0, 0, id);
    for (int n = 0; n <= 6; n++) ahb_issue(1'b1, 2'b10, 12'(4 * n), 1'b0, 3'd2, '0, 0, id);
    ahb_issue(1'b1, 2'b10, ADDR_PARAM, 1'b1, 3'd2, 32'hFFFF_FFFF, 0, id);
    ahb_issue(1'b1, 2'b10, ADDR_STATUS, 1'b1, 3'd2, 32'h0, 0, id);
    ahb_issue(1'b1, 2'b10, ADDR_STATUS, 1'b0, 3'd2, '0, 0, read_id);
    ahb_wait(read_id);
    bus_error_result(read_id, 1'b0, "IDLE, BUSY, other slaves' and legal transfers");

    // an ERROR whose address phase waits through another slave's wait states
    ahb_issue(1'b0, 2'b10, 12'h000, 1'b0, 3'd2, 32'h0, 3, id);
    ahb_issue(1'b1, 2'b10, 12'h3F0, 1'b0, 3'd2, '0, 0, id);
    ahb_issue(1'b1, 2'b10, ADDR_STATUS, 1'b0, 3'd2, '0, 0, read_id);
    ahb_wait(read_id);
    bus_error_result(read_id, 1'b1, "an ERROR after another slave's wait states");
    if (bus_errors_seen == 0) fail("no ERROR response was seen");
  endtask

  task automatic run_ahb();
    logic [31:0] value;
    int id;
    start_up(40, 10);

    // reset values and PARAM
    for (int n = 0; n <= 6; n++) reg_read(12'(4 * n), value);
    bus_error_read(1'b0, "the reset", value);

    // PARAM after hresetn alone, low for 8 hclk cycles with clk running
    fabric_reset(8);
    reg_read(ADDR_PARAM, value);
    if (value !== param_value())
      fail($sformatf("PARAM reads 0x%08h after hresetn, expected 0x%08h (REV %0d)", value, param_value(), REV));

    // patterns and read after write
    for (int n = 0; n < 8; n++) begin
      value = random_word(RNG_TEST);
      ahb_issue(1'b1, 2'b10, ADDR_RADIUS_LO, 1'b1, 3'd2, value, 0, id);
      ahb_issue(1'b1, 2'b10, ADDR_RADIUS_LO, 1'b0, 3'd2, '0, 0, id);
      ahb_issue(1'b1, 2'b10, ADDR_RADIUS_HI, 1'b1, 3'd2, ~value, 0, id);
      ahb_issue(1'b1, 2'b10, ADDR_RADIUS_HI, 1'b0, 3'd2, '0, 0, id);
      ahb_issue(1'b1, 2'b10, ADDR_CTRL, 1'b1, 3'd2, value & 32'h7FFF_FFFF, 0, id);
      ahb_issue(1'b1, 2'b10, ADDR_CTRL, 1'b0, 3'd2, '0, 0, id);
      ahb_wait(id);
    end

    // clamping
    begin
      logic [31:0] k_values [8] = '{0, 1, 15, 16, 17, 31, 32'hFFFF_FFF3, 32'h20};
      logic [31:0] len_values [9] = '{0, 1, 2, 4096, 65535, 65536, 65537, 32'h1_FFFF, 32'hFFFE_0000};
      foreach (k_values[i]) begin
        reg_write(ADDR_K, k_values[i]);
        reg_read(ADDR_K, value);
      end
      foreach (len_values[i]) begin
        reg_write(ADDR_PASS_LEN, len_values[i]);
        reg_read(ADDR_PASS_LEN, value);
      end
    end

    // read-only registers
    reg_write(ADDR_PARAM, 32'hFFFF_FFFF);
    reg_read(ADDR_PARAM, value);
    reg_write(ADDR_STATUS, 32'hFFFF_FFF7);
    reg_read(ADDR_STATUS, value);

    // errors: unaligned, byte, halfword, doubleword and unused offsets, then a read that shows nothing changed
    begin
      logic [11:0] bad_addr [12] = '{12'h005, 12'h006, 12'h007, 12'h01C, 12'h020, 12'h024, 12'h040, 12'h080,
                                     12'h100, 12'h200, 12'h404, 12'hFFC};
      foreach (bad_addr[i]) begin
        ahb_issue(1'b1, 2'b10, bad_addr[i], 1'b1, 3'd2, 32'h5, 0, id);
        ahb_issue(1'b1, 2'b10, bad_addr[i], 1'b0, 3'd2, '0, 0, id);
        ahb_issue(1'b1, 2'b10, ADDR_K, 1'b0, 3'd2, '0, 0, id);
        ahb_wait(id);
      end
      for (int size = 0; size < 8; size++) begin
        if (size == 2) continue;
        ahb_issue(1'b1, 2'b10, ADDR_K, 1'b1, 3'(size), 32'h3, 0, id);
        ahb_issue(1'b1, 2'b10, ADDR_PASS_LEN, 1'b0, 3'(size), '0, 0, id);
        ahb_issue(1'b1, 2'b11, ADDR_K, 1'b0, 3'd2, '0, 0, id);
        ahb_wait(id);
      end
    end

    // STATUS.BUS_ERROR and PARAM.REV
    run_bus_error();

    // idle and busy transfers, other slaves with wait states, back to back
    for (int n = 0; n < 80; n++) begin
      case (random_below(RNG_TEST, 6))
        0: ahb_issue(1'b1, 2'(random_below(RNG_TEST, 2)), 12'(random_word(RNG_TEST)), random_word(RNG_TEST) % 2,
                     3'd2, random_word(RNG_TEST), 0, id);
        1: ahb_issue(1'b0, 2'b10, 12'(random_word(RNG_TEST)), random_word(RNG_TEST) % 2, 3'd2,
                     random_word(RNG_TEST), random_below(RNG_TEST, 5), id);
        2: ahb_issue(1'b1, 2'b10, 12'(4 * random_below(RNG_TEST, 7)), 1'b0, 3'd2, '0, 0, id);
        3: ahb_issue(1'b1, 2'b10, 12'(4 * random_below(RNG_TEST, 5) + 4), 1'b1, 3'd2, random_word(RNG_TEST), 0,
                     id);
        4: ahb_issue(1'b1, 2'b10, 12'(random_word(RNG_TEST)), random_word(RNG_TEST) % 2,
                     3'(random_word(RNG_TEST)), random_word(RNG_TEST), 0, id);
        default: ahb_issue(1'b1, 2'b10, ADDR_CTRL, 1'b1, 3'd2, random_word(RNG_TEST) & 32'h7FFF_FFFF, 0, id);
      endcase
    end
    ahb_wait(id);

    // status during a pass and after it
    configure(1'b0, 4, 34'd50000, 300);
    settle();
    set_gaps(0, 0, 0);
    push_random_pass(300, 800, 1000, 0);
    wait_state(S_CAND, 200);
    for (int n = 0; n < 20; n++) begin
      reg_read(ADDR_STATUS, value);
      hclk_cycles(random_below(RNG_TEST, 8));
    end
    wait_passes(1, 2000);
    hclk_cycles(10);
    reg_read(ADDR_STATUS, value);
    if (value[31:16] != 16'd1) fail($sformatf("STATUS.PASSES is %0d after one pass", value[31:16]));
    if (value[0] != 1'b0) fail("STATUS.BUSY is 1 after the pass");
    run_long_pass();
  endtask

  task automatic run_commit();
    start_up(40, 10);
    commit_races();
  endtask

  task automatic commit_races();
    logic [31:0] value;
    set_gaps(0, 0, 0);
    cands_always();

    // A commit races the start of a pass, in both directions between two sets that differ in every field
    for (int offset = 0; offset < 32; offset++) begin
      bit forward;
      forward = offset % 2 == 0;
      if (forward) configure(1'b0, 3, 34'h0_0000_0100, 20);
      else configure(1'b1, 12, 34'h1_0000_0000, 24);
      settle();
      reg_write(ADDR_K, forward ? 12 : 3);
      reg_write(ADDR_RADIUS_LO, forward ? 32'h0 : 32'h100);
      reg_write(ADDR_RADIUS_HI, forward ? 32'h1 : 32'h0);
      reg_write(ADDR_PASS_LEN, forward ? 24 : 20);
      reg_write(ADDR_CTRL, forward ? 32'h1 : 32'h0);
      hclk_cycles(offset % 3);
      fork
        reg_write(ADDR_CTRL, COMMIT_BIT | (forward ? 32'h1 : 32'h0));
        begin
          clk_cycles(offset);
          set_points(300, 1000, 300);
          push_queries();
        end
      join
      wait_passes(passes_done + 1, 3000);
    end

    // several commits in one handshake send the newest
    configure(1'b0, 2, 34'd100, 30);
    configure(1'b0, 5, 34'd2000000, 31);
    reg_write(ADDR_CTRL, COMMIT_BIT);
    reg_write(ADDR_K, 7);
    reg_write(ADDR_CTRL, COMMIT_BIT);
    settle();
    set_points(2000, 1000, 200);
    push_queries();
    wait_passes(passes_done + 1, 3000);
    if (last_used_config != commit_count - 1) fail("the pass after several commits did not use the newest");

    // A commit during a handshake, then writes before the handshake ends: the committed set arrives whole
    for (int offset = 0; offset < 12; offset++) begin
      configure(1'b0, 6, 34'd5000, 40);
      settle();
      reg_write(ADDR_RADIUS_LO, 32'd70000);
      reg_write(ADDR_CTRL, COMMIT_BIT);
      hclk_cycles(offset % 6);
      if (offset >= 6) reg_write(ADDR_CTRL, COMMIT_BIT);
      reg_write(ADDR_RADIUS_LO, 32'd30);
      reg_write(ADDR_RADIUS_HI, 32'd1);
      reg_write(ADDR_K, 32'd1);
      reg_write(ADDR_PASS_LEN, 32'd41);
      settle();
      set_points(400, 1000, 0);
      push_queries();
      wait_passes(passes_done + 1, 3000);
      if (cfg_radius[last_used_config] != 34'd70000) fail("a write after the commit reached the main domain");
    end

    // a commit during a pass changes nothing in that pass
    configure(1'b1, 9, 34'd10, 200);
    settle();
    set_points(5000, 1000, 0);
    push_queries();
    wait_state(S_CAND, 200);
    configure(1'b0, 9, 34'd10, 50);
    wait_passes(passes_done + 1, 3000);
    if (cfg_mode[last_used_config] != 1'b1) fail("a commit during a pass changed that pass");
    settle();
    push_queries();
    wait_passes(passes_done + 1, 3000);
    if (cfg_mode[last_used_config] != 1'b0) fail("the pass after a commit did not use it");

    // The committing write carries a MODE other than the working one, and the pass uses the written MODE
    for (int flip = 0; flip < 4; flip++) begin
      logic mode;
      mode = flip % 2 == 0 ? MODE_BALL : MODE_KNN;
      reg_write(ADDR_K, 32'd5);
      reg_write(ADDR_RADIUS_LO, 32'd20000);
      reg_write(ADDR_RADIUS_HI, 32'd0);
      reg_write(ADDR_PASS_LEN, 32'd60);
      reg_write(ADDR_CTRL, {31'd0, ~mode});
      commit_and_status(mode);
      settle();
      reg_read(ADDR_CTRL, value);
      set_points(300, 1000, 0);
      push_queries();
      wait_passes(passes_done + 1, 3000);
      if (last_used_config != commit_count - 1 || cfg_mode[last_used_config] != mode)
        fail($sformatf("a commit written as CTRL %08h did not run the next pass in mode %0d", COMMIT_BIT | 32'(mode),
                       mode));
    end
    reg_read(ADDR_STATUS, value);
  endtask

  // rst_n with both sources valid, so a beat is offered in the first cycle after the reset ends
  task automatic main_reset_with_traffic(int cycles);
    logic [31:0] value;
    fork
      main_reset(cycles);
      begin
        clk_cycles(3);
        query_queue.delete();
        push_queries();
      end
      begin
        clk_cycles(cycles - 8);
        reg_read(ADDR_STATUS, value);
      end
    join
  endtask

  // Trials that need the exact edge at which rst_n is sampled low drive it themselves, 10 ps after a clk
  // edge, and leave its release to the reset process.
  task automatic after_edges(int count);
    repeat (count) @(posedge clk);
    #0.01;
  endtask

  task automatic main_reset_begin(int cycles);
    rst_n = 1'b0;
    main_reset_left = cycles;
  endtask

  // returns 10 ps after the first edge that samples rst_n high
  task automatic wait_main_release();
    do @(posedge clk); while (rst_n !== 1'b1 || main_reset_left != 0 || main_reset_request != 0);
    #0.01;
  endtask

  task automatic wait_query_ready(int limit_cycles);
    int guard;
    guard = 0;
    while (query_ready !== 1'b1) begin
      @(posedge clk);
      guard++;
      if (guard == limit_cycles) begin
        fail($sformatf("waited %0d cycles for query_ready, monitor in %s", limit_cycles, mon_state.name()));
        return;
      end
    end
  endtask

  task automatic wait_pending_clear();
    logic [31:0] value;
    for (int n = 0; n < 40; n++) begin
      reg_read(ADDR_STATUS, value);
      if (value[1] === 1'b0) return;
    end
    fail("STATUS.PENDING still 1 after 40 reads");
  endtask

  // Set A (ball query, k 3, radius 100, PASS_LEN 20) runs one pass, and set B (kNN, k 5, the largest
  // radius, PASS_LEN 40) is committed while rst_n is low. B must be the set of the first pass after the
  // release, surely so when its commit ends by the second hclk edge after it.
  task automatic run_on_set_a();
    configure(MODE_BALL, 3, 34'd100, 20);
    wait_pending_clear();
    set_points(300, 1000, 0);
    push_queries();
    wait_passes(passes_done + 1, 1000);
  endtask

  task automatic commit_set_b();
    int id;
    ahb_issue(1'b1, 2'b10, ADDR_K, 1'b1, 3'd2, 32'd5, 0, id);
    ahb_issue(1'b1, 2'b10, ADDR_RADIUS_LO, 1'b1, 3'd2, 32'hFFFF_FFFF, 0, id);
    ahb_issue(1'b1, 2'b10, ADDR_RADIUS_HI, 1'b1, 3'd2, 32'd3, 0, id);
    ahb_issue(1'b1, 2'b10, ADDR_PASS_LEN, 1'b1, 3'd2, 32'd40, 0, id);
    ahb_issue(1'b1, 2'b10, ADDR_CTRL, 1'b1, 3'd2, COMMIT_BIT | 32'd1, 0, id);
    ahb_wait(id);
  endtask

  task automatic first_pass_on_set_b(int set_b, string when);
    realtime commit_end;
    int done;
    commit_end = cfg_time[set_b];
    wait_main_release();
    push_queries();
    done = passes_done;
    wait_passes(done + 1, 2000);
    if (passes_done > done && commit_end <= second_edge_after_release + 0.001 &&
        (last_used_config != set_b || cand_count != 40 || cfg_mode[last_used_config] != MODE_KNN))
      fail($sformatf("set B committed %s: the first pass after rst_n took %0d candidates on %s", when, cand_count,
                     config_text(last_used_config)));
  endtask

  task automatic commit_inside_main_reset();
    int start;
    set_gaps(0, 0, 0);
    for (int trial = 0; trial < 6; trial++) begin
      run_on_set_a();
      @(posedge clk);
      #0.01;
      main_reset_begin(40);
      start = 4 + 5 * trial;
      after_edges(start + 1);
      commit_set_b();
      first_pass_on_set_b(commit_count - 1, $sformatf("from %0d clk cycles into a 40-cycle rst_n", start));
    end
  endtask

  // rst_n sampled low at the edge that takes the first query beat of a pass while idle, and up to ten edges
  // after it: each abandons the pass and sets ABORTED
  task automatic young_pass_resets();
    logic [31:0] value;
    set_gaps(0, 0, 0);
    configure(MODE_KNN, 2, 34'd0, 8);
    settle();
    for (int offset = 0; offset <= 10; offset++) begin
      wait_query_ready(2000);
      reg_write(ADDR_STATUS, 32'h8);
      @(posedge clk);
      #0.01;
      set_points(500, 1000, 0);
      push_queries();
      after_edges(offset + 1);
      main_reset_begin(MAIN_RESET_MIN);
      after_edges(1);
      if (main_reset_cycle - pass_start_cycle != longint'(offset))
        fail($sformatf("rst_n fell %0d edges after the first query beat, the trial wanted %0d",
                       main_reset_cycle - pass_start_cycle, offset));

      // the queries left over and new ones make the next pass
      for (int n = query_queue.size(); n < 32; n++) query_queue.push_back(auto_query());
      wait_main_release();
      wait_query_ready(100);
      hclk_cycles(10);
      reg_read(ADDR_STATUS, value);
      if (value[3] !== 1'b1)
        fail($sformatf("STATUS.ABORTED is %b after rst_n fell %0d edges after the first query beat", value[3],
                       offset));
      wait_passes(passes_done + 1, 1000);
    end
  endtask

  // rst_n sampled low at the edge that transfers the last list beat of a pass, and up to twelve edges after
  // it, with no query waiting: the pass counts and ABORTED stays clear
  task automatic ended_pass_resets();
    logic [31:0] value;
    int passes_before;
    int done;
    set_gaps(0, 0, 0);
    configure(MODE_BALL, 2, 34'd40000, 3);
    settle();
    for (int offset = 0; offset <= 12; offset++) begin
      reg_write(ADDR_STATUS, 32'h8);
      reg_read(ADDR_STATUS, value);
      passes_before = int'(value[31:16]);
      done = passes_done;
      set_points(300, 1000, 0);
      push_queries();
      if (offset == 0) begin
        // The sink holds the beat with list_last for a cycle and takes it at the edge that samples rst_n low.
        for (int n = 0; n < 1000 && !(list_valid === 1'b1 && list_last === 1'b1); n++) after_edges(1);
        force list_ready = 1'b0;
        after_edges(1);
        force list_ready = 1'b1;
        main_reset_begin(MAIN_RESET_MIN);
        after_edges(1);
        release list_ready;
      end else begin
        for (int n = 0; n < 1000 && passes_done == done; n++) after_edges(1);
        after_edges(offset - 1);
        main_reset_begin(MAIN_RESET_MIN);
      end
      wait_main_release();
      wait_query_ready(100);
      hclk_cycles(10);
      reg_read(ADDR_STATUS, value);
      if (passes_done != done + 1 || main_reset_cycle - pass_end_cycle != longint'(offset))
        fail($sformatf("the pass ended %0d edges before rst_n fell, the trial wanted %0d",
                       main_reset_cycle - pass_end_cycle, offset));
      if (value[3] !== 1'b0 || int'(value[31:16]) != passes_before + 1)
        fail($sformatf("STATUS reads %08h after a pass that ended %0d edges before rst_n fell: %s %0d", value,
                       offset, "ABORTED must read 0 and PASSES", passes_before + 1));
    end
  endtask

  task automatic run_reset_main();
    logic [31:0] value;
    start_up(40, 10);
    set_gaps(0, 0, 0);
    cands_always();
    // BUS_ERROR is set here and rst_n never clears it, so every STATUS read of the run sees it
    bus_error_raise(12'h01C, 1'b0, 3'd2, "unused offset");

    // rst_n in each cycle of a short pass
    configure(1'b1, 2, 34'd0, 4);
    settle();
    set_points(200, 1000, 0);
    push_queries();
    wait_passes(passes_done + 1, 500);
    for (int offset = 0; offset < PIPELINE_LATENCY + 52; offset++) begin
      push_queries();
      wait_state(S_QUERY, 200);
      clk_cycles(offset);
      main_reset_with_traffic(32);
      wait_passes(passes_done + 1, 500);
    end
    hclk_cycles(8);
    reg_read(ADDR_STATUS, value);
    reg_write(ADDR_STATUS, 32'h8);
    reg_read(ADDR_STATUS, value);

    // rst_n cuts a pass with BUS_ERROR set: ABORTED is set, BUS_ERROR stays, and a write of either bit alone
    // clears that bit alone
    configure(1'b1, 2, 34'd0, 300);
    settle();
    set_points(200, 1000, 0);
    push_queries();
    wait_state(S_CAND, 200);
    clk_cycles(40);
    main_reset(MAIN_RESET_MIN);
    hclk_cycles(8);
    reg_read(ADDR_STATUS, value);
    if (value[4:3] !== 2'b11)
      fail($sformatf("STATUS bits 4:3 are %b after rst_n cut a pass with BUS_ERROR set, expected 11", value[4:3]));
    reg_write(ADDR_STATUS, 32'h10);
    reg_read(ADDR_STATUS, value);
    if (value[4:3] !== 2'b01) fail($sformatf("STATUS bits 4:3 are %b after a write of 0x10, expected 01", value[4:3]));
    bus_error_raise(12'h017, 1'b1, 3'd2, "unaligned");
    reg_read(ADDR_STATUS, value);
    if (value[4:3] !== 2'b11) fail($sformatf("STATUS bits 4:3 are %b after an ERROR, expected 11", value[4:3]));
    reg_write(ADDR_STATUS, 32'h8);
    reg_read(ADDR_STATUS, value);
    if (value[4:3] !== 2'b10) fail($sformatf("STATUS bits 4:3 are %b after a write of 0x8, expected 10", value[4:3]));

    // rst_n in each cycle of a configuration handshake: the set committed last is sent again
    for (int offset = 0; offset < 24; offset++) begin
      configure(1'b0, 3, 34'd250000, 20 + offset % 2);
      settle();
      reg_write(ADDR_K, 32'd8);
      reg_write(ADDR_RADIUS_LO, 32'd40000);
      reg_write(ADDR_PASS_LEN, 32'd25);
      commit_and_status(1'b0);
      clk_cycles(offset);
      set_points(1000, 1000, 0);
      main_reset_with_traffic(32);
      wait_passes(passes_done + 1, 3000);
      if (last_used_config != commit_count - 1)
        fail($sformatf("rst_n %0d cycles after a commit: the next pass used %s", offset,
                       config_text(last_used_config)));
    end

    // rst_n mid-pass with full sorters, then a pass that keeps fewer entries
    configure(1'b1, K, 34'd0, 600);
    settle();
    set_points(32767, 1000, 0);
    push_queries();
    wait_state(S_CAND, 200);
    clk_cycles(500);
    reg_write(ADDR_RADIUS_LO, 32'd900);
    reg_write(ADDR_RADIUS_HI, 32'd0);
    reg_write(ADDR_CTRL, 32'd0);
    reg_write(ADDR_K, 3);
    reg_write(ADDR_CTRL, COMMIT_BIT);
    set_points(3000, 1000, 0);
    main_reset_with_traffic(32);
    hclk_cycles(8);
    reg_read(ADDR_STATUS, value);
    wait_passes(passes_done + 1, 3000);
    if (cfg_k[last_used_config] != 5'd3) fail("the pass after rst_n did not use the set committed before it");

    // an uncommitted write before rst_n stays out
    configure(1'b0, 5, 34'd4000000, 40);
    settle();
    reg_write(ADDR_RADIUS_LO, 32'd1);
    reg_write(ADDR_PASS_LEN, 32'd2);
    clk_cycles(20);
    main_reset_with_traffic(32);
    wait_passes(passes_done + 1, 3000);
    if (cfg_radius[last_used_config] != 34'd4000000 || cfg_len[last_used_config] != 17'd40)
      fail("a write without a commit took effect after rst_n");
    reg_read(ADDR_STATUS, value);

    // rst_n at random points of streaming with gaps and back-pressure
    for (int n = 0; n < 8; n++) begin
      configure(n % 2, random_range(RNG_TEST, 1, K), 34'(random_below(RNG_TEST, 2000000)), 100);
      settle();
      set_gaps(300, 300, 500);
      set_points(2000, 800, 100);
      push_queries();
      clk_cycles(random_range(RNG_TEST, 30, 400));
      main_reset_with_traffic(32 + random_below(RNG_TEST, 3) * random_below(RNG_TEST, 20));
      hclk_cycles(8);
      reg_read(ADDR_STATUS, value);
      set_gaps(0, 0, 0);
      wait_passes(passes_done + 1, 3000);
      reg_read(ADDR_STATUS, value);
      reg_write(ADDR_STATUS, 32'h8);
    end
    drain_traffic();
    commit_inside_main_reset();
    young_pass_resets();
    ended_pass_resets();
    reg_read(ADDR_STATUS, value);
    if (value[4] !== 1'b1)
      fail("STATUS.BUS_ERROR is 0 at the end of the rst_n run: rst_n or a write without bit 4 cleared it");
  endtask

  task automatic run_reset_fabric();
    logic [31:0] value;
    int id;
    start_up(40, 10);
    set_gaps(0, 0, 0);
    cands_always();

    // hresetn in each cycle around a commit's handshake, with a pass starting while the fabric is in reset
    configure(1'b0, 2, 34'd9000, 30);
    settle();
    for (int offset = 0; offset < 16; offset++) begin
      reg_write(ADDR_K, 32'd9);
      reg_write(ADDR_RADIUS_LO, 32'd1);
      reg_write(ADDR_RADIUS_HI, 32'd1);
      reg_write(ADDR_PASS_LEN, 32'd31);
      reg_write(ADDR_CTRL, COMMIT_BIT);
      hclk_cycles(offset);
      fork
        fabric_reset(8);
        begin
          hclk_cycles(2 + offset % 5);
          set_points(2500, 1000, 0);
          push_queries();
        end
      join
      ahb_issue(1'b1, 2'b10, ADDR_CTRL, 1'b0, 3'd2, '0, 0, id);
      ahb_wait(id);
      configure(1'b0, 2, 34'd9000, 30);
      wait_passes(passes_done + 1, 6000);
      settle();
    end

    // mid-traffic, with the access in the first cycle after the reset ends
    for (int n = 0; n < 6; n++) begin
      for (int m = 0; m < 10; m++)
        ahb_issue(1'b1, 2'b10, 12'(4 * random_below(RNG_TEST, 7)), random_word(RNG_TEST) % 2, 3'd2,
                  random_word(RNG_TEST) & 32'h7FFF_FFFF, 0, id);
      hclk_cycles(random_below(RNG_TEST, 6));
      fabric_reset_request = 8 + n % 3;
      @(posedge hclk);
      ahb_issue(1'b1, 2'b10, ADDR_K, 1'b1, 3'd2, 32'd4, 0, id);
      ahb_issue(1'b1, 2'b10, ADDR_K, 1'b0, 3'd2, '0, 0, id);
      ahb_issue(1'b1, 2'b10, ADDR_PASS_LEN, 1'b0, 3'd2, '0, 0, id);
      while (fabric_reset_left > 0 || fabric_reset_request > 0) @(posedge hclk);
      ahb_wait(id);
      reg_read(ADDR_STATUS, value);
    end

    // BUS_ERROR: hresetn clears it, and an access in the first cycle after hresetn reads it clear or sets it
    for (int n = 0; n < 6; n++) begin
      int first_id;
      int read_id;
      bus_error_raise(12'h011 + 12'(n % 3), 1'(n % 2), 3'd2, "unaligned");
      fabric_reset_request = 8 + n % 3;
      while (fabric_reset_left == 0) @(posedge hclk);
      if (n % 2 == 0) begin
        ahb_issue(1'b1, 2'b10, ADDR_STATUS, 1'b0, 3'd2, '0, 0, first_id);
        ahb_issue(1'b1, 2'b10, ADDR_STATUS, 1'b1, 3'd0, 32'h10, 0, id);
      end else begin
        ahb_issue(1'b1, 2'b10, ADDR_RADIUS_LO, 1'b1, 3'd1, 32'h10, 0, first_id);
      end
      ahb_issue(1'b1, 2'b10, ADDR_STATUS, 1'b0, 3'd2, '0, 0, read_id);
      while (fabric_reset_left > 0) @(posedge hclk);
      ahb_wait(read_id);
      if (n % 2 == 0) bus_error_result(first_id, 1'b0, "hresetn, in the first cycle after it");
      bus_error_result(read_id, 1'b1, "hresetn and an ERROR in the first cycle after it");
      reg_write(ADDR_STATUS, 32'h10);
      bus_error_read(1'b0, "hresetn, an ERROR and a write of 0x10", value);
    end

    // hresetn in each cycle around ERROR responses: the registers read their reset values after it
    for (int offset = 0; offset < 8; offset++) begin
      if (offset % 2 == 1) bus_error_raise(12'hFF8, 1'b1, 3'd2, "unused offset");
      ahb_issue(1'b1, 2'b10, 12'h019, 1'b0, 3'd2, '0, 0, id);
      ahb_issue(1'b1, 2'b10, ADDR_STATUS, 1'b0, 3'd2, '0, 0, id);
      ahb_issue(1'b1, 2'b10, ADDR_K, 1'b1, 3'd0, 32'h1, 0, id);
      ahb_issue(1'b1, 2'b10, ADDR_STATUS, 1'b1, 3'd2, 32'h10, 0, id);
      ahb_issue(1'b1, 2'b10, 12'h100, 1'b1, 3'd2, 32'h10, 0, id);
      hclk_cycles(offset);
      fabric_reset(8);
      ahb_wait(id);
      bus_error_read(1'b0, $sformatf("hresetn %0d cycles into ERROR traffic", offset), value);
    end

    // a pass in progress finishes with its set, and the reset values arrive for the next
    configure(1'b0, 4, 34'd40000, 200);
    settle();
    set_points(1500, 1000, 0);
    push_queries();
    wait_state(S_CAND, 200);
    fabric_reset(8);
    wait_passes(passes_done + 1, 3000);
    if (cfg_len[last_used_config] != 17'd200) fail("hresetn changed the pass in progress");
    settle();
    set_points(32767, 1000, 0);
    push_queries();
    wait_passes(passes_done + 1, 8000);
    if (cfg_len[last_used_config] != 17'd4096) fail("the pass after hresetn did not use the reset values");
    reg_read(ADDR_STATUS, value);
    main_reset_inside_fabric_reset();
    abort_after_fabric_reset();
    no_phantom_pass();
    commit_after_fabric_reset();
  endtask

  // A pass over 60 cycles old, hresetn, and rst_n sampled low at the first to fourth clk edge after the first
  // hclk edge that samples hresetn high: the abort comes after hresetn, so ABORTED is set. Passes after the
  // first run on the reset values, which rst_n cuts anyway.
  task automatic abort_after_fabric_reset();
    logic [31:0] value;
    set_gaps(0, 0, 0);
    configure(MODE_KNN, 3, 34'd0, 200);
    settle();
    for (int trial = 0; trial < 8; trial++) begin
      wait_query_ready(200);
      set_points(2000, 1000, 0);
      push_queries();
      wait_state(S_CAND, 200);
      clk_cycles(40 + trial);
      fabric_reset(FABRIC_RESET_MIN);
      after_edges(trial % 4);
      main_reset_begin(MAIN_RESET_MIN);
      wait_main_release();
      wait_query_ready(200);
      hclk_cycles(10);
      reg_read(ADDR_STATUS, value);
      if (value[3] !== 1'b1)
        fail($sformatf("STATUS.ABORTED is %b after rst_n cut a pass at clk edge %0d after hresetn rose", value[3],
                       trial % 4 + 1));
      reg_write(ADDR_STATUS, 32'h8);
    end
  endtask

  // One pass, then hresetn, and rst_n sampled low 2 to 4 hclk cycles before hresetn rises: neither reset
  // makes up a pass or an abort
  task automatic no_phantom_pass();
    logic [31:0] value;
    set_gaps(0, 0, 0);
    for (int trial = 0; trial < 4; trial++) begin
      configure(MODE_KNN, 2, 34'd0, 10);
      settle();
      set_points(1000, 1000, 0);
      push_queries();
      wait_passes(passes_done + 1, 1000);
      hclk_cycles(10);
      fork
        fabric_reset(FABRIC_RESET_MIN);
        begin
          while (fabric_reset_left == 0) @(posedge hclk);
          hclk_cycles(4 + trial % 2);
          after_edges(trial / 2);
          main_reset_begin(MAIN_RESET_MIN);
        end
      join
      wait_main_release();
      wait_query_ready(200);
      hclk_cycles(10);
      reg_read(ADDR_STATUS, value);
      if (value[31:16] !== 16'd0 || value[3] !== 1'b0)
        fail($sformatf("STATUS reads %08h after one pass, hresetn, and rst_n from %0.1f ns before hresetn rose: %s",
                       value, fabric_reset_rise - main_reset_fall, "PASSES and ABORTED must read 0"));
    end
  endtask

  // set B committed after hresetn, inside a long rst_n: the first pass after it uses B, not the reset values
  task automatic commit_after_fabric_reset();
    set_gaps(0, 0, 0);
    for (int trial = 0; trial < 2; trial++) begin
      run_on_set_a();
      @(posedge clk);
      #0.01;
      main_reset_begin(100);
      after_edges(6 + 5 * trial);
      fabric_reset(FABRIC_RESET_MIN);
      commit_set_b();
      first_pass_on_set_b(commit_count - 1, "after hresetn inside a 100-cycle rst_n");
    end
  endtask

  // rst_n at its minimum length inside a long hresetn. The clk domain then holds no configuration, and none
  // can be sent before hresetn rises, so neither stream port may be ready until then.
  task automatic main_reset_inside_fabric_reset();
    configure(1'b0, 6, 34'd120000, 48);
    settle();
    fabric_reset_request = 4 * FABRIC_RESET_MIN;
    while (fabric_reset_left == 0) @(posedge hclk);
    hclk_cycles(2);
    main_reset(MAIN_RESET_MIN);
    while (fabric_reset_left > 0) begin
      @(posedge clk);
      if (query_ready !== 1'b0 || cand_ready !== 1'b0) begin
        fail($sformatf("query_ready %b cand_ready %b after rst_n while hresetn is still low", query_ready,
                       cand_ready));
        break;
      end
    end

    // the reset values arrive, and then a commit reaches the next pass
    wait_state(S_IDLE, 2000);
    configure(1'b1, 3, 34'd0, 40);
    settle();
    set_points(2000, 1000, 0);
    push_queries();
    wait_passes(passes_done + 1, 3000);
    if (cfg_len[last_used_config] != 17'd40) fail("the commit after both resets did not reach the next pass");
  endtask

  // Both resets are already low at time 0, so releasing them one edge short holds them for exactly their
  // minimum lengths. A write waits for the first hclk cycle after hresetn.
  task automatic run_reset_both();
    logic [31:0] value;
    int id;
    cand_gated = 1'b1;
    fork
      main_reset(MAIN_RESET_MIN - 1);
      fabric_reset(FABRIC_RESET_MIN - 1);
      begin
        while (fabric_reset_left == 0) @(posedge hclk);
        ahb_issue(1'b1, 2'b10, ADDR_K, 1'b1, 3'd2, 32'd7, 0, id);
        ahb_issue(1'b1, 2'b10, ADDR_K, 1'b0, 3'd2, '0, 0, id);
      end
    join
    ahb_wait(id);
    wait_state(S_IDLE, 2000);
    set_gaps(0, 0, 0);
    cands_always();

    // both resets in each cycle of a configuration handshake, then a commit as the first access
    for (int offset = 0; offset < 12; offset++) begin
      configure(1'b0, 3, 34'd250000, 20);
      settle();
      reg_write(ADDR_K, 32'd8);
      commit_and_status(1'b0);
      hclk_cycles(offset);
      fork
        main_reset(MAIN_RESET_MIN);
        fabric_reset(FABRIC_RESET_MIN);
      join
      configure(1'b1, 5, 34'd0, 27);
      settle();
      set_points(1000, 1000, 0);
      push_queries();
      wait_passes(passes_done + 1, 3000);
      if (cfg_len[last_used_config] != 17'd27) fail("the commit after both resets was not used");
    end

    set_gaps(200, 200, 200);
    for (int n = 0; n < 6; n++) begin
      configure(1'b0, random_range(RNG_TEST, 1, K), 34'(random_below(RNG_TEST, 4000000)), 64);
      settle();
      set_points(2500, 1000, 100);
      push_queries();
      clk_cycles(random_range(RNG_TEST, 0, 200));
      fork
        main_reset_with_traffic(MAIN_RESET_MIN);
        begin
          clk_cycles(random_below(RNG_TEST, 4));
          fabric_reset(FABRIC_RESET_MIN);
        end
      join
      reg_read(ADDR_STATUS, value);
      if (n % 3 == 0) begin
        set_gaps(0, 0, 0);
        wait_passes(passes_done + 1, 12000);
        if (cfg_len[last_used_config] != 17'd4096) fail("the pass after both resets did not use the reset values");
        set_gaps(200, 200, 200);
      end else begin
        query_queue.delete();
      end
      reg_read(ADDR_STATUS, value);
    end
    drain_traffic();
    query_queue.delete();
    reset_alone_minimum();
  endtask

  // Each reset alone at exactly its minimum length while the other domain carries traffic. rst_n meets
  // passes and handshakes at random points with queries waiting for its first cycle. hresetn meets a pass
  // and queued register writes, and a commit waits for its first cycle.
  task automatic reset_alone_minimum();
    logic [31:0] value;
    int id;
    int passes_before;
    set_gaps(0, 0, 0);
    cands_always();
    for (int n = 0; n < 6; n++) begin
      configure(n % 2, random_range(RNG_TEST, 1, K), 34'(random_below(RNG_TEST, 3000000)),
                random_range(RNG_TEST, 20, 90));
      if (n % 2 == 0) settle();
      set_points(2000, 1000, 100);
      push_queries();
      clk_cycles(random_below(RNG_TEST, 150));
      main_reset_with_traffic(MAIN_RESET_MIN);
      wait_passes(passes_done + 1, 3000);
      if (last_used_config != commit_count - 1)
        fail($sformatf("the pass after rst_n used %s, not the newest commit", config_text(last_used_config)));
    end

    for (int n = 0; n < 6; n++) begin
      configure(1'b1, random_range(RNG_TEST, 1, K), 34'd0, 60);
      settle();
      set_points(2000, 1000, 100);
      passes_before = passes_done;
      push_queries();
      for (int m = 0; m < 6; m++)
        ahb_issue(1'b1, 2'b10, 12'(4 * random_below(RNG_TEST, 5) + 4), random_word(RNG_TEST) % 2, 3'd2,
                  random_word(RNG_TEST), 0, id);
      hclk_cycles(random_below(RNG_TEST, 30));
      fabric_reset_request = FABRIC_RESET_MIN;
      while (fabric_reset_left == 0) @(posedge hclk);
      ahb_issue(1'b1, 2'b10, ADDR_PASS_LEN, 1'b1, 3'd2, 32'd50, 0, id);
      ahb_issue(1'b1, 2'b10, ADDR_CTRL, 1'b1, 3'd2, COMMIT_BIT, 0, id);
      ahb_issue(1'b1, 2'b10, ADDR_PASS_LEN, 1'b0, 3'd2, '0, 0, id);
      while (fabric_reset_left > 0) @(posedge hclk);
      ahb_wait(id);
      wait_passes(passes_before + 1, 3000);
      if (cfg_len[last_used_config] != 17'd60) fail("hresetn changed the pass in progress");
      settle();
      push_queries();
      wait_passes(passes_done + 1, 3000);
      if (cfg_len[last_used_config] != 17'd50 || cfg_mode[last_used_config] != MODE_BALL)
        fail("the commit in the first cycle after hresetn did not reach the next pass");
      reg_read(ADDR_STATUS, value);
    end
  endtask

  // rst_n twice, the second time sampled low 3 to 5 clk cycles after the first release. The hclk phase drifts
  // from trial to trial, because the clock periods have no small common multiple.
  task automatic close_main_resets(int trials);
    realtime release_time;
    realtime latency;
    realtime longest;
    int gap;
    int id;
    longest = 0.0;
    set_gaps(0, 0, 0);
    cands_always();
    for (int trial = 0; trial < trials; trial++) begin
      if (trial % 10 == 0)
        configure(trial % 20 == 0 ? MODE_BALL : MODE_KNN, random_range(RNG_TEST, 1, K),
                  34'(random_below(RNG_TEST, 3000000)), random_range(RNG_TEST, 4, 24));
      wait_pending_clear();
      after_edges(random_below(RNG_TEST, 4));
      main_reset_begin(MAIN_RESET_MIN);
      wait_main_release();
      gap = random_range(RNG_TEST, 3, 5);
      after_edges(gap - 1);
      main_reset_begin(MAIN_RESET_MIN);

      // STATUS late in the second reset and just after it
      after_edges(MAIN_RESET_MIN - 12);
      ahb_issue(1'b1, 2'b10, ADDR_STATUS, 1'b0, 3'd2, '0, 0, id);
      wait_main_release();
      release_time = $realtime - 0.01;
      ahb_issue(1'b1, 2'b10, ADDR_STATUS, 1'b0, 3'd2, '0, 0, id);

      // The query_ready seen at an edge was launched one clk cycle before it.
      while (query_ready !== 1'b1 && $realtime < release_time + 8 * hclk_period + 9 * clk_period) @(posedge clk);
      latency = $realtime - clk_period - release_time;
      if (query_ready !== 1'b1)
        fail($sformatf("query_ready still low %0.2f ns after the second of two rst_n pulses %0d clk cycles apart",
                       latency, gap));
      else if (latency > longest)
        longest = latency;
      ahb_wait(id);
      if (trial % 10 == 9) begin
        push_queries();
        wait_passes(passes_done + 1, 1000);
        if (last_used_config != commit_count - 1)
          fail($sformatf("the pass after two close rst_n pulses used %s", config_text(last_used_config)));
      end
    end
    $display("%0d trials of two close rst_n pulses, query_ready at most %0.2f ns after the second release", trials,
             longest);
  endtask

  // the handshake tests in one run, for several seeds of the synchronizer model
  task automatic run_crossing();
    run_reset_both();
    commit_races();
    close_main_resets(CLOSE_RESET_TRIALS);
  endtask

  // the rst_n cases of the runs above, one at a time
  task automatic run_reset_case();
    start_up(40, 10);
    set_gaps(0, 0, 0);
    cands_always();
    case (test_name)
      "commit_in_reset": begin
        commit_inside_main_reset();
        commit_after_fabric_reset();
      end
      "close_resets": close_main_resets(CLOSE_RESET_TRIALS);
      "young_pass": young_pass_resets();
      "abort_after_hresetn": abort_after_fabric_reset();
      "ended_pass": ended_pass_resets();
      default: no_phantom_pass();
    endcase
    configure(MODE_KNN, 4, 34'd0, 16);
    settle();
    push_queries();
    wait_passes(passes_done + 1, 1000);
  endtask

  realtime watchdog_ns = 100000.0;

  initial begin
    for (int n = 0; n < 6; n++) rng_state[n] = 64'h9E37_79B9_7F4A_7C15;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("period_ns=%f", clk_period)) begin
    end
    if ($value$plusargs("hclk_ns=%f", hclk_period)) begin
    end
    for (int n = 0; n < 6; n++) begin
      rng_state[n] = rng_state[n] ^ (64'(seed) * 64'h0000_0100_0000_01B3) ^ (64'(n + 1) << 40);
      repeat (4) void'(random_word(n));
    end
    hclk_phase = real'(random_below(RNG_TEST, 1000)) / 1000.0 * hclk_period;
    settle_time = 16 * hclk_period + 16 * clk_period;
    $display("test %s seed %0d clk %0.3f ns hclk %0.3f ns", test_name, seed, clk_period, hclk_period);

    // watchdog, in clk cycles of the run
    case (test_name)
      "workload": watchdog_ns = 12000.0 * clk_period;
      "ahb": watchdog_ns = 100000.0 * clk_period;
      "reset_fabric": watchdog_ns = 60000.0 * clk_period;
      "reset_both": watchdog_ns = 70000.0 * clk_period;
      "crossing": watchdog_ns = 100000.0 * clk_period;
      default: watchdog_ns = 80000.0 * clk_period;
    endcase
    fork
      begin
        #(watchdog_ns);
        fail("watchdog: the run did not finish");
        $display("BENCH FAIL: watchdog after %0.1f ns", watchdog_ns);
        $finish;
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "knn": run_cases(case_path("spec_examples.hex"), case_path("knn.hex"));
      "ball": run_cases(case_path("ball.hex"), "");
      "random": run_random();
      "ahb": run_ahb();
      "commit": run_commit();
      "reset_main": run_reset_main();
      "reset_fabric": run_reset_fabric();
      "reset_both": run_reset_both();
      "crossing": run_crossing();
      "commit_in_reset", "close_resets", "young_pass", "abort_after_hresetn", "ended_pass", "phantom_pass":
        run_reset_case();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    clk_cycles(20);
    if (passes_checked == 0) fail("no pass was checked");
    $display("passes %0d checked, %0d clean, %0d aborted, %0d commits, longest pass %0d cycles", passes_checked,
             clean_passes, aborted_passes, commit_count, longest_pass);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
