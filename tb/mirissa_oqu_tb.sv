// Self-checking top-level testbench of mirissa_oqu, driven by tests/cases/*.hex
`timescale 1ns/1ps

module mirissa_oqu_tb;

  localparam int WORD = 384;
  localparam int CASE_WORDS = 65536;
  localparam int MAGIC = 32'h4F51_5443;
  localparam int HOLD = 16'hFFFF;
  localparam int AHB_BOUND = 32;
  localparam int LATENCY_BOUND = 16;
  localparam int INIT_MIN = 64;
  localparam int INIT_MAX = 100;
  localparam int MAX_ERRORS = 10;
  localparam int IDLE_LIMIT = 20000;
  localparam int WATCHDOG_US = 2000;

  // clocks and resets
  real period_ns;
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;

  // ports
  logic wi_valid;
  logic wi_ready;
  logic [71:0] wi_data;
  logic pl_valid;
  logic pl_ready;
  logic [6:0] pl_idx;
  logic [127:0] pl_data;
  logic ts_ld_valid;
  logic ts_ld_ready;
  logic ts_ld_last;
  logic [127:0] ts_ld_data;
  logic ts_st_valid;
  logic ts_st_ready;
  logic ts_st_last;
  logic [127:0] ts_st_data;
  logic res_valid;
  logic res_ready;
  logic [95:0] res_data;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // another slave's data phase drives the bus ready with its own wait states
  logic other_ready;
  bit other_data;
  assign ahb_hready = other_data ? other_ready : ahb_hreadyout;
  assign scan_en = 1'b0;
  assign scan_in = 16'h0000;

  mirissa_oqu dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .wi_valid(wi_valid),
    .wi_ready(wi_ready),
    .wi_data(wi_data),
    .pl_valid(pl_valid),
    .pl_ready(pl_ready),
    .pl_idx(pl_idx),
    .pl_data(pl_data),
    .ts_ld_valid(ts_ld_valid),
    .ts_ld_ready(ts_ld_ready),
    .ts_ld_last(ts_ld_last),
    .ts_ld_data(ts_ld_data),
    .ts_st_valid(ts_st_valid),
    .ts_st_ready(ts_st_ready),
    .ts_st_last(ts_st_last),
    .ts_st_data(ts_st_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp)
  );

  // case file
  logic [WORD-1:0] cases [0:CASE_WORDS-1];
  string test_name;
  string case_file;
  int seed;
  int wi_base, wi_end, pl_base, pl_end, ld_base, ld_end;
  int st_base, st_end, res_base, res_end, ahb_base, ahb_end;
  int wi_gap_pct, pl_gap_pct, ld_gap_pct, res_stall_pct, st_stall_pct;
  logic [7:0] run_flags;
  int credits;
  int fifo_places;
  int query_rate_min;
  int window_total;
  int rate_total;

  // reporting
  int errors;
  longint cycle;
  longint hcycle;
  bit finished;

  function automatic string where();
    return $sformatf("[%s cycle %0d hclk %0d %0t]", test_name, cycle, hcycle, $realtime);
  endfunction

  task automatic fail(input string message);
    $display("ERROR %s %s", where(), message);
    errors++;
    if (errors >= MAX_ERRORS) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // seeded generators, one per stream so that one stream's draws do not move another's
  logic [31:0] random_state [0:5];

  function automatic logic [31:0] draw(input int stream);
    logic [31:0] x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return x;
  endfunction

  function automatic bit chance(input int stream, input int percent);
    return (draw(stream) % 100) < percent;
  endfunction

  // case entry fields
  // reduction XOR is unknown when any bit is, and works where $isunknown does not in every simulator
  function automatic logic [WORD-1:0] wi_entry(input int index);
    return cases[wi_base + index];
  endfunction

  function automatic logic [WORD-1:0] ahb_entry(input int index);
    return cases[ahb_base + index];
  endfunction

  // stream state; a transfer is seen before its edge and the valid dropped after it
  bit wi_taken, pl_taken, ld_taken;
  bit tile_taken;
  int wi_ptr, pl_ptr, ld_ptr, st_ptr, res_ptr, ahb_ptr;
  int ld_allowed;
  int st_allowed;
  int wi_gap_left;
  int wi_copies;
  bit wi_ready_seen;
  bit offer_in_init;
  int ends_accepted;
  int results_taken;
  int res_segment;
  longint stall_count;
  longint last_progress;

  // clk reset control, requested by the AHB process
  bit clk_reset_request;
  int clk_reset_length;
  logic [WORD-1:0] clk_reset_entry;
  bit clk_reset_active;
  int clk_reset_edges;
  bit clk_reset_done;
  bit init_window;
  longint init_rise_cycle;
  bit rst_rising;

  // output stability
  bit res_pending;
  logic [95:0] res_held;
  bit st_pending;
  logic [128:0] st_held;
  bit st_streaming;

  // a TABLE_HI write racing merges into its entry
  bit race_pending;
  logic [63:0] race_total;
  logic [63:0] race_write;

  // latency probe
  bit probe_active;
  longint probe_cycle;
  int probe_count;
  int probe_max;
  bit ahb_table_busy;

  // figures
  longint window_first, window_last;
  int window_count, window_stalls, window_gaps;
  longint rate_first, rate_last;
  int rate_count;
  longint block_first, block_last;
  int block_count;
  real block_first_ns, block_last_ns;
  longint run_start_cycle;
  int ahb_worst;

  // AHB ordering against the clk streams
  int ahb_done;
  bit barrier_armed;
  longint barrier_cycle;
  bit short_reset;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // the hclk phase follows the run's seed, so runs meet the crossings at different offsets
  initial begin
    hclk = 1'b0;
    #0.01;
    #(0.05 + real'((cases[1][71:40] * 7919) % 2300) / 1000.0);
    forever #1.25 hclk = ~hclk;
  end

  // case loading
  initial begin
    $timeformat(-9, 3, " ns", 0);
    errors = 0;
    finished = 0;
    cycle = 0;
    hcycle = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 0;
    if (test_name == "random")
      case_file = $sformatf("tests/cases/random_%0d.hex", seed);
    else
      case_file = $sformatf("tests/cases/%s.hex", test_name);
    cases[0] = '0;
    $readmemh(case_file, cases);
    if (cases[0][31:0] != MAGIC || cases[0][63:32] > CASE_WORDS) begin
      $display("ERROR cannot read %s", case_file);
      $display("BENCH FAIL");
      $finish;
    end
    wi_gap_pct = int'(cases[1][7:0]);
    pl_gap_pct = int'(cases[1][15:8]);
    ld_gap_pct = int'(cases[1][23:16]);
    res_stall_pct = int'(cases[1][31:24]);
    st_stall_pct = int'(cases[1][39:32]);
    run_flags = cases[1][79:72];
    credits = int'(cases[1][87:80]);
    fifo_places = int'(cases[1][95:88]);
    query_rate_min = int'(cases[1][111:96]);
    for (int stream = 0; stream < 6; stream++)
      random_state[stream] = (cases[1][71:40] ^ (32'h9E37_79B9 * (stream + 1)) ^ seed) | 32'h1;
    wi_base = int'(cases[2][31:0]);
    wi_end = int'(cases[2][63:32]);
    pl_base = int'(cases[2][95:64]);
    pl_end = int'(cases[2][127:96]);
    ld_base = int'(cases[2][159:128]);
    ld_end = int'(cases[2][191:160]);
    st_base = int'(cases[2][223:192]);
    st_end = int'(cases[2][255:224]);
    res_base = int'(cases[2][287:256]);
    res_end = int'(cases[2][319:288]);
    ahb_base = int'(cases[3][31:0]);
    ahb_end = int'(cases[3][63:32]);
    window_total = 0;
    rate_total = 0;
    for (int index = 0; index < wi_end; index++) begin
      if (cases[wi_base + index][113])
        window_total++;
      if (cases[wi_base + index][115])
        rate_total++;
    end
    $display("%s: %0d items, %0d plane records, %0d load beats, %0d store beats, %0d results, %0d AHB accesses",
             case_file, wi_end, pl_end, ld_end, st_end, res_end, ahb_end);
  end

  // ---------------------------------------------------------------------------
  // clk domain: drive after the falling edge, sample a quarter period before the rising edge

  task automatic clk_reset_state();
    wi_taken = 0;
    pl_taken = 0;
    ld_taken = 0;
    wi_valid = 1'b0;
    pl_valid = 1'b0;
    ts_ld_valid = 1'b0;
    res_ready = 1'b0;
    ts_st_ready = 1'b0;
    res_pending = 0;
    st_pending = 0;
    st_streaming = 0;
    probe_active = 0;
    tile_taken = 0;
    wi_ready_seen = 0;
    wi_gap_left = 0;
    wi_copies = 0;
    ends_accepted = 0;
    results_taken = 0;
    stall_count = 0;
  endtask

  task automatic jump_segment(input logic [WORD-1:0] entry);
    wi_ptr = int'(entry[271:256]);
    pl_ptr = int'(entry[287:272]);
    res_ptr = int'(entry[303:288]);
    st_ptr = int'(entry[319:304]);
    ld_ptr = int'(entry[335:320]);
    ld_allowed = ld_ptr;
    st_allowed = st_ptr;
    res_segment = res_ptr;
  endtask

  task automatic drive_clk();
    logic [WORD-1:0] entry;
    int need_pl;
    int need_ahb;
    bit pl_now;

    if (wi_taken)
      wi_valid = 1'b0;
    if (pl_taken)
      pl_valid = 1'b0;
    if (ld_taken)
      ts_ld_valid = 1'b0;
    wi_taken = 0;
    pl_taken = 0;
    ld_taken = 0;

    // rst_n pulses
    if (clk_reset_request && !clk_reset_active) begin
      clk_reset_request = 0;
      clk_reset_active = 1;
      clk_reset_edges = 0;
      clk_reset_done = 0;
      rst_n = 1'b0;
    end else if (clk_reset_active) begin
      clk_reset_edges++;
      if (clk_reset_length >= 3 && clk_reset_edges == 3 && cycle > 20) begin
        $display("%s rst_n low for %0d edges: items %0d, results %0d, store beats %0d taken before the next segment at %0d, %0d, %0d",
                 where(), clk_reset_length, wi_ptr, res_ptr, st_ptr, int'(clk_reset_entry[271:256]),
                 int'(clk_reset_entry[303:288]), int'(clk_reset_entry[319:304]));
      end
      if (clk_reset_length >= 3 && clk_reset_edges == 3) begin
        jump_segment(clk_reset_entry);
        offer_in_init = clk_reset_entry[217];
      end
      if (clk_reset_edges == clk_reset_length) begin
        rst_n = 1'b1;
        clk_reset_active = 0;
        clk_reset_done = 1;
        if (clk_reset_length >= 3) begin
          init_window = 1;
          rst_rising = 1;
        end
      end
    end
    if (clk_reset_active && clk_reset_length >= 3 && clk_reset_edges < 3) begin
      clk_reset_state();
      init_window = 1;
      return;
    end
    if (clk_reset_active && clk_reset_length < 3)
      short_reset = 1;

    // plane records
    if (!pl_valid && pl_ptr < pl_end) begin
      entry = cases[pl_base + pl_ptr];
      if (wi_ptr >= int'(entry[151:136]) && (entry[152] || !chance(1, pl_gap_pct))) begin
        pl_valid = 1'b1;
        pl_idx = entry[134:128];
        pl_data = entry[127:0];
      end
    end

    // work items
    if (!wi_valid && wi_ptr < wi_end && (wi_ready_seen || offer_in_init)) begin
      entry = wi_entry(wi_ptr);
      need_pl = int'(entry[87:72]);
      need_ahb = int'(entry[103:88]);
      pl_now = pl_valid && pl_ready && pl_ptr + 1 == need_pl;
      if ((pl_ptr >= need_pl || pl_now) && ahb_done >= need_ahb) begin
        if (wi_gap_left > 0)
          wi_gap_left--;
        else if (entry[112] || !chance(0, wi_gap_pct)) begin
          wi_valid = 1'b1;
          wi_data = entry[71:0];
        end
      end
    end

    // load beats
    if (!ts_ld_valid && ld_ptr < ld_allowed && !chance(2, ld_gap_pct)) begin
      entry = cases[ld_base + ld_ptr];
      ts_ld_valid = 1'b1;
      ts_ld_data = entry[127:0];
      ts_ld_last = entry[128];
    end

    // result and store back-pressure
    if (probe_active)
      res_ready = 1'b1;
    else if (res_ptr < res_end && int'(cases[res_base + res_ptr][111:96]) > ahb_done)
      res_ready = 1'b0;
    else if (finished)
      res_ready = 1'b1;
    else
      res_ready = !chance(3, res_stall_pct);
    if (st_ptr < st_end && int'(cases[st_base + st_ptr][144:129]) > ahb_done)
      ts_st_ready = 1'b0;
    else if (finished)
      ts_st_ready = 1'b1;
    else
      ts_st_ready = !chance(4, st_stall_pct);
  endtask

  task automatic check_init_window();
    bit any_ready;
    longint since_rise;
    any_ready = wi_ready || pl_ready;
    since_rise = cycle - 1 - init_rise_cycle;
    if (clk_reset_active && clk_reset_edges < 5)
      return;
    if ((^{wi_ready, pl_ready, ts_ld_ready, ts_st_valid, ts_st_last, res_valid}) === 1'bx)
      fail($sformatf("control output unknown in reset or initialization: wi_ready %b pl_ready %b ts_ld_ready %b ts_st_valid %b ts_st_last %b res_valid %b",
                     wi_ready, pl_ready, ts_ld_ready, ts_st_valid, ts_st_last, res_valid));
    if (rst_n && any_ready) begin
      if (!(wi_ready && pl_ready))
        fail($sformatf("wi_ready %0b and pl_ready %0b do not rise together after reset", wi_ready, pl_ready));
      if (since_rise < INIT_MIN)
        fail($sformatf("ready %0d cycles after rst_n rose, initialization takes at least %0d", since_rise, INIT_MIN));
      init_window = 0;
      wi_ready_seen = 1;
      offer_in_init = 0;
      return;
    end
    if (any_ready)
      fail("wi_ready or pl_ready high during reset");
    if (ts_ld_ready || ts_st_valid || ts_st_last || res_valid)
      fail($sformatf("port active during reset or initialization: ts_ld_ready %0b ts_st_valid %0b ts_st_last %0b res_valid %0b",
                     ts_ld_ready, ts_st_valid, ts_st_last, res_valid));
    if (wi_valid && wi_ready || pl_valid && pl_ready || ts_ld_valid && ts_ld_ready)
      fail("transfer during reset or initialization");
    if (rst_n && since_rise > INIT_MAX)
      fail($sformatf("wi_ready still low %0d cycles after rst_n rose", since_rise));
  endtask

  // A result on an entry that a TABLE_HI write races: the total continues from the one
  // before, or starts again from the written value, and that only once.
  task automatic check_race_result(input logic [WORD-1:0] entry);
    logic [95:0] expected;
    logic [31:0] count;
    logic [64:0] continued;
    logic [64:0] restarted;
    expected = entry[95:0];
    count = entry[159:128];
    if (entry[113]) begin
      race_total = entry[223:160];
      race_write = entry[287:224];
      race_pending = 1;
    end
    continued = {1'b0, race_total} + {33'd0, count};
    restarted = {1'b0, race_write} + {33'd0, count};
    if ({res_data[95:83], res_data[81:64]} !== {expected[95:83], expected[81:64]})
      fail($sformatf("result %0d: expected seq %0d slot %0d id %0d tag %h, seen seq %0d slot %0d id %0d tag %h",
                     res_ptr, expected[95:83], expected[81:78], expected[77:72], expected[71:64],
                     res_data[95:83], res_data[81:78], res_data[77:72], res_data[71:64]));
    else if ({res_data[82], res_data[63:0]} === {continued[64], continued[63:0]})
      race_total = continued[63:0];
    else if (race_pending && {res_data[82], res_data[63:0]} === {restarted[64], restarted[63:0]}) begin
      $display("%s write of entry %0d landed before result %0d", where(), expected[77:72], res_ptr);
      race_pending = 0;
      race_total = restarted[63:0];
    end else
      fail($sformatf("result %0d on entry %0d racing a write of %h: total %h wrap %0b is neither %h (before the write) nor %h (after it)%s",
                     res_ptr, expected[77:72], race_write, res_data[63:0], res_data[82], continued[63:0],
                     restarted[63:0], race_pending ? "" : ", and the write has already landed"));
  endtask

  task automatic sample_clk();
    logic [WORD-1:0] entry;
    logic [71:0] item;
    logic [128:0] beat;
    logic [95:0] expected;
    bit accepted;
    bit is_end;

    cycle++;
    if (rst_rising) begin
      rst_rising = 0;
      init_rise_cycle = cycle;
    end
    if (clk_reset_active && clk_reset_length < 3) begin
      st_streaming = 0;
      return;
    end
    if (init_window) begin
      check_init_window();
      if (init_window)
        return;
    end
    if (clk_reset_active)
      return;

    // steady-state port rules
    if ((^{wi_ready, pl_ready, ts_ld_ready, ts_st_valid, res_valid}) === 1'bx)
      fail($sformatf("control output unknown: wi_ready %b pl_ready %b ts_ld_ready %b ts_st_valid %b res_valid %b",
                     wi_ready, pl_ready, ts_ld_ready, ts_st_valid, res_valid));
    if (res_valid === 1'b1 && (^res_data) === 1'bx)
      fail($sformatf("res_data unknown with res_valid: %h", res_data));
    if (ts_st_valid === 1'b1 && (^{ts_st_last, ts_st_data}) === 1'bx)
      fail("ts_st_data or ts_st_last unknown with ts_st_valid");
    if (wi_ready_seen && !pl_ready && !short_reset)
      fail("pl_ready low outside reset and initialization");
    if (ts_ld_ready && ld_ptr >= ld_allowed)
      fail("ts_ld_ready high with no load beat outstanding");
    if (wi_ready && tile_taken)
      fail("wi_ready high in the cycle after a tile command was accepted");
    tile_taken = 0;
    if (wi_ready && (ld_ptr < ld_allowed || st_ptr < st_allowed))
      fail($sformatf("wi_ready high while a tile command runs (load beats left %0d, store beats left %0d)",
                     ld_allowed - ld_ptr, st_allowed - st_ptr));
    if (ts_st_valid && st_ptr >= st_allowed)
      fail("ts_st_valid with no store beat outstanding");
    if (res_pending && !(res_valid && res_data == res_held))
      fail($sformatf("res_valid or res_data changed before the result was taken (held %h, now valid %0b data %h)",
                     res_held, res_valid, res_data));
    if (st_pending && !(ts_st_valid && {ts_st_last, ts_st_data} == st_held))
      fail("ts_st_valid, ts_st_last or ts_st_data changed before the beat was taken");
    if (st_streaming && ts_st_valid !== 1'b1)
      fail($sformatf("ts_st_valid fell between beats of a store, after beat %0d", (st_ptr + 383) % 384));
    res_pending = res_valid && !res_ready;
    res_held = res_data;
    st_pending = ts_st_valid && !ts_st_ready;
    st_held = {ts_st_last, ts_st_data};

    if (wi_valid && !wi_ready && wi_ready_seen)
      stall_count++;

    // hazard and rate windows
    if (window_count > 0 && window_count < window_total) begin
      if (wi_valid && !wi_ready)
        window_stalls++;
      if (!wi_valid)
        window_gaps++;
    end

    // plane records
    if (pl_valid && pl_ready) begin
      pl_ptr++;
      pl_taken = 1;
      last_progress = cycle;
    end

    // work items
    accepted = wi_valid && wi_ready;
    if (accepted) begin
      item = wi_data;
      entry = wi_entry(wi_ptr);
      wi_taken = 1;
      last_progress = cycle;
      // an entry may stand for a run of identical items, offered back to back
      if (wi_copies < int'(entry[151:120]))
        wi_copies++;
      else begin
        wi_copies = 0;
        wi_ptr++;
        if (wi_ptr < wi_end)
          wi_gap_left = int'(cases[wi_base + wi_ptr][111:104]);
      end
      is_end = item[63:62] == 2'd0 && item[57];
      tile_taken = item[63:62] != 2'd0;
      case (item[63:62])
        2'd1: ld_allowed += 384;
        2'd3: st_allowed += 384;
        default: ;
      endcase
      if (item[63:62] == 2'd0) begin
        if (block_count == 0) begin
          block_first = cycle;
          block_first_ns = $realtime;
        end
        block_last = cycle;
        block_last_ns = $realtime;
        block_count++;
      end
      if (entry[113]) begin
        if (window_count == 0)
          window_first = cycle;
        window_last = cycle;
        window_count++;
      end
      if (entry[115]) begin
        if (rate_count == 0)
          rate_first = cycle;
        rate_last = cycle;
        rate_count++;
      end
      if (is_end) begin
        if (!probe_active && ends_accepted == results_taken && !ahb_table_busy && res_ptr < res_end
            && int'(cases[res_base + res_ptr][111:96]) <= ahb_done) begin
          probe_active = 1;
          probe_cycle = cycle;
        end
        ends_accepted++;
      end
    end

    // load beats
    if (ts_ld_valid && ts_ld_ready) begin
      ld_ptr++;
      ld_taken = 1;
      last_progress = cycle;
    end

    // store beats
    if (ts_st_valid && ts_st_ready) begin
      last_progress = cycle;
      if (st_ptr >= st_end)
        fail("store beat beyond the expected stream");
      else begin
        beat = cases[st_base + st_ptr][128:0];
        if ({ts_st_last, ts_st_data} !== beat)
          fail($sformatf("store beat %0d (block %0d, part %0d): expected last %0b data %h, seen last %0b data %h",
                         st_ptr % 384, st_ptr % 384 / 3, st_ptr % 3, beat[128], beat[127:0], ts_st_last, ts_st_data));
        st_ptr++;
      end
    end
    if (ts_st_valid === 1'b1)
      st_streaming = !(ts_st_ready && ts_st_last);

    // results
    if (probe_active && ahb_table_busy)
      probe_active = 0;
    if (probe_active && res_valid) begin
      probe_active = 0;
      probe_count++;
      if (cycle - 1 - probe_cycle > probe_max)
        probe_max = int'(cycle - 1 - probe_cycle);
      if (cycle - 1 - probe_cycle > LATENCY_BOUND)
        fail($sformatf("res_valid %0d edges after the end-marker item, bound %0d", cycle - 1 - probe_cycle, LATENCY_BOUND));
    end else if (probe_active && cycle - 1 - probe_cycle > LATENCY_BOUND) begin
      fail($sformatf("no res_valid %0d edges after an unobstructed end-marker item", LATENCY_BOUND));
      probe_active = 0;
    end
    if (res_valid && res_ready) begin
      last_progress = cycle;
      results_taken++;
      if (res_ptr >= res_end)
        fail($sformatf("result beyond the expected stream: %h", res_data));
      else begin
        expected = cases[res_base + res_ptr][95:0];
        if (cases[res_base + res_ptr][112])
          check_race_result(cases[res_base + res_ptr]);
        else if (res_data !== expected)
          fail($sformatf("result %0d: expected seq %0d wrap %0b slot %0d id %0d tag %h total %h, seen seq %0d wrap %0b slot %0d id %0d tag %h total %h",
                         res_ptr, expected[95:83], expected[82], expected[81:78], expected[77:72], expected[71:64], expected[63:0],
                         res_data[95:83], res_data[82], res_data[81:78], res_data[77:72], res_data[71:64], res_data[63:0]));
        res_ptr++;
      end
    end
    if (ends_accepted - results_taken > credits + fifo_places)
      fail($sformatf("%0d end-marker items accepted beyond the results taken, at most %0d",
                     ends_accepted - results_taken, credits + fifo_places));

    if (!wi_ready_seen && wi_ready)
      wi_ready_seen = 1;
  endtask

  initial begin
    wi_valid = 1'b0;
    wi_data = '0;
    pl_valid = 1'b0;
    pl_idx = '0;
    pl_data = '0;
    ts_ld_valid = 1'b0;
    ts_ld_last = 1'b0;
    ts_ld_data = '0;
    res_ready = 1'b0;
    ts_st_ready = 1'b0;
    rst_n = 1'b0;
    wi_ptr = 0;
    pl_ptr = 0;
    ld_ptr = 0;
    st_ptr = 0;
    res_ptr = 0;
    res_segment = 0;
    ld_allowed = 0;
    st_allowed = 0;
    clk_reset_state();
    offer_in_init = 0;
    clk_reset_request = 0;
    clk_reset_active = 1;
    clk_reset_length = 10;
    clk_reset_edges = 0;
    clk_reset_done = 0;
    clk_reset_entry = '0;
    init_window = 1;
    init_rise_cycle = 0;
    rst_rising = 0;
    probe_count = 0;
    probe_max = 0;
    race_pending = 0;
    race_total = '0;
    race_write = '0;
    window_count = 0;
    window_stalls = 0;
    window_gaps = 0;
    rate_count = 0;
    block_count = 0;
    short_reset = 0;
    last_progress = 0;
    run_start_cycle = 0;
    #0.001;
    forever begin
      @(negedge clk);
      drive_clk();
      #(period_ns / 4.0);
      sample_clk();
      if (cycle - last_progress > IDLE_LIMIT && !finished) begin
        $display("ERROR %s no progress for %0d cycles: items %0d/%0d planes %0d/%0d load %0d/%0d store %0d/%0d results %0d/%0d AHB %0d/%0d",
                 where(), IDLE_LIMIT, wi_ptr, wi_end, pl_ptr, pl_end, ld_ptr, ld_end, st_ptr, st_end,
                 res_ptr, res_end, ahb_ptr, ahb_end);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite master on hclk. The next transfer's address phase overlaps the current data phase
  // whenever the next access is ready and neither carries a reset or a poll.

  logic [WORD-1:0] op;
  logic [WORD-1:0] next_op;
  bit data_active;
  bit address_active;
  bit address_taken;
  bit error_first;
  bit op_complete;
  bit op_abandoned;
  logic [31:0] op_rdata;
  bit op_resp;
  int op_cycles;
  int op_age;
  bit pulse_pending;
  bit pulse_active;
  int pulse_low_edges;
  int pulse_length;
  bit check_hclk_reset;
  int poll_errors;
  int racy_start;
  int next_racy_start;
  logic [31:0] racy_high;
  int pipelined;
  bit other_address;
  bit other_taken;
  bit other_end;
  int other_wait;
  int other_transfers;
  logic [31:0] hrdata_last;
  bit hrdata_seen;
  bit hrdata_cut;

  // A table read racing merges returns the total after any whole number of them: at least those
  // whose results were taken before its address phase, none accepted after it completed.
  task automatic check_racy_read(input string name);
    logic [63:0] total;
    logic [95:0] result;
    int entry;
    int last;
    bit found;
    entry = int'(op[104:99]);
    total = {op[255:224], op[63:32]};
    last = res_segment + ends_accepted;
    found = 0;
    for (int index = int'(op[351:336]); index < racy_start && index < res_end; index++) begin
      result = cases[res_base + index][95:0];
      if (int'(result[77:72]) == entry)
        total = result[63:0];
    end
    if (total[31:0] == op_rdata) begin
      found = 1;
      racy_high = total[63:32];
    end
    for (int index = racy_start; index < last && index < res_end && !found; index++) begin
      result = cases[res_base + index][95:0];
      if (int'(result[77:72]) == entry && result[31:0] == op_rdata) begin
        found = 1;
        racy_high = result[63:32];
      end
    end
    if (!found)
      fail($sformatf("%s: %h is not the low word of entry %0d after any of the merges between result %0d and %0d",
                     name, op_rdata, entry, racy_start, last));
  endtask

  function automatic bit barrier_met(input logic [WORD-1:0] entry);
    return wi_ptr >= int'(entry[151:136]) && res_ptr >= int'(entry[167:152])
           && st_ptr >= int'(entry[183:168]) && ld_ptr >= int'(entry[215:200])
           && (!entry[216] || wi_ready)
           && (entry[115] || !init_window && !clk_reset_active);
  endfunction

  function automatic bit special(input logic [WORD-1:0] entry);
    return entry[115] || entry[119:118] != 2'd0;
  endfunction

  // returns 1 when the data-phase access is done and the next may follow
  task automatic finish_op(output bit done);
    logic [31:0] expected;
    logic [31:0] mask;
    logic [31:0] alternative;
    string name;
    done = 1;
    name = $sformatf("AHB %0d %s 0x%03h size %0d", ahb_ptr, op[108] ? "write" : "read", op[107:96], op[111:109]);
    if (op_abandoned) begin
      // no response is expected from a transfer cut off by hresetn
    end else begin
      if (!op[116] && op_cycles > AHB_BOUND)
        fail($sformatf("%s took %0d hclk cycles, bound %0d", name, op_cycles, AHB_BOUND));
      if (op_cycles > ahb_worst && !op[116])
        ahb_worst = op_cycles;
      if (op[115] && op_resp) begin
        // polled until the clk domain has initialized
        poll_errors++;
        done = 0;
        return;
      end
      if (op[115])
        $display("%s AHB %0d served after %0d ERROR responses", where(), ahb_ptr, poll_errors);
      poll_errors = 0;
      if (op[119:118] == 2'd1)
        $display("%s AHB %0d during rst_n: %s", where(), ahb_ptr, op_resp ? "ERROR" : "OKAY");
      expected = op[114] ? 32'(stall_count) : op[63:32];
      mask = op[95:64];
      alternative = op[255:224];
      if (op[220])
        expected = racy_high;
      if (op[221])
        expected = op[98] ? (race_pending ? race_write[63:32] : race_total[63:32])
                          : (race_pending ? race_write[31:0] : race_total[31:0]);
      if (op[219] && !op_resp)
        check_racy_read(name);
      else if (op[112]) begin
        if (!op_resp)
          fail($sformatf("%s: expected ERROR, seen OKAY", name));
      end else if (op_resp) begin
        if (!op[113])
          fail($sformatf("%s: expected OKAY, seen ERROR", name));
      end else if ((op_rdata & mask) !== (expected & mask)
                   && !(op[218] && (op_rdata & mask) === (alternative & mask)))
        fail($sformatf("%s: expected %h%s, seen %h", name, expected & mask,
                       op[218] ? $sformatf(" or %h", alternative & mask) : "", op_rdata & mask));
    end
    ahb_ptr++;
    ahb_done = ahb_ptr;
    last_progress = cycle;
  endtask

  task automatic start_data_phase();
    op = next_op;
    racy_start = next_racy_start;
    data_active = 1;
    op_complete = 0;
    op_abandoned = 0;
    error_first = 0;
    op_cycles = 0;
    op_age = 0;
    pulse_pending = op[119:118] != 2'd0;
  endtask

  task automatic drive_hclk();
    bit done;
    int index;

    // hresetn pulse edges
    if (pulse_active) begin
      if (!hresetn)
        pulse_low_edges++;
      if (pulse_low_edges == 3) begin
        check_hclk_reset = 1;
        $display("%s hresetn low for %0d edges, AHB %0d %s", where(), pulse_length, ahb_ptr,
                 op_complete ? "already complete" : "abandoned");
        if (data_active && !op_complete) begin
          op_abandoned = 1;
          op_complete = 1;
          hrdata_cut = 1;
        end
      end
      if (pulse_low_edges == pulse_length) begin
        hresetn = 1'b1;
        pulse_active = 0;
        // rst_n follows as hresetn rises
        if (op[119:118] == 2'd3) begin
          clk_reset_length = 4;
          clk_reset_entry = op;
          clk_reset_done = 0;
          clk_reset_request = 1;
        end
      end
    end
    if (pulse_pending && data_active && op_age >= int'(op[127:120])) begin
      pulse_pending = 0;
      if (op[119:118] != 2'd1) begin
        pulse_active = 1;
        pulse_low_edges = 0;
        pulse_length = int'(op[135:128]);
        hresetn = 1'b0;
      end else begin
        clk_reset_length = int'(op[135:128]);
        clk_reset_entry = op;
        clk_reset_done = 0;
        clk_reset_request = 1;
      end
    end

    // the data phase ends once its response and any reset pulse are over
    if (data_active && op_complete && !pulse_active && !pulse_pending
        && (op[119:118] != 2'd1 || clk_reset_done && !clk_reset_request)) begin
      finish_op(done);
      data_active = 0;
      if (!done) begin
        next_op = op;
        next_racy_start = res_ptr;
        address_active = 1;
        address_taken = 0;
      end
    end
    if (address_taken) begin
      address_taken = 0;
      address_active = 0;
      start_data_phase();
    end

    // transfers to other slaves, and IDLE or BUSY to this one, which it must ignore
    if (other_end) begin
      other_end = 0;
      other_data = 0;
    end
    if (other_taken) begin
      other_taken = 0;
      other_address = 0;
      other_data = ahb_hsel == 1'b0;
      other_wait = int'(draw(5) % 3);
    end
    if (other_data) begin
      other_ready = other_wait == 0;
      if (other_wait > 0)
        other_wait--;
    end

    // next address phase
    index = data_active ? ahb_ptr + 1 : ahb_ptr;
    if (!address_active && index < ahb_end && !pulse_active && hresetn
        && (!data_active || !special(op) && !op_complete && !special(cases[ahb_base + index]))) begin
      if (!barrier_met(cases[ahb_base + index]))
        barrier_armed = 0;
      else if (!barrier_armed) begin
        barrier_armed = 1;
        barrier_cycle = cycle;
      end
      // the settle time is deliberate waiting, not a hang
      if (barrier_armed)
        last_progress = cycle;
      if (barrier_armed && cycle - barrier_cycle >= longint'({cases[ahb_base + index][367:352], cases[ahb_base + index][199:184]})) begin
        next_op = cases[ahb_base + index];
        barrier_armed = 0;
        address_active = 1;
        if (data_active)
          pipelined++;
      end
    end

    ahb_table_busy = address_active && next_op[107:96] >= 12'h800 || data_active && op[107:96] >= 12'h800;
    ahb_hsel = address_active;
    ahb_htrans = address_active ? 2'b10 : 2'b00;
    if (address_active) begin
      ahb_haddr = next_op[107:96];
      ahb_hwrite = next_op[108];
      ahb_hsize = next_op[111:109];
    end else if (!data_active && !other_data && hresetn && !pulse_active && chance(5, 20)) begin
      other_address = 1;
      ahb_haddr = chance(5, 50) ? 12'h008 : 12'h800 + 12'(draw(5) % 512);
      ahb_hwrite = draw(5) % 2 == 0;
      ahb_hsize = 3'b010;
      case (draw(5) % 4)
        0: begin ahb_hsel = 1'b1; ahb_htrans = 2'b00; end
        1: begin ahb_hsel = 1'b1; ahb_htrans = 2'b01; end
        default: begin ahb_hsel = 1'b0; ahb_htrans = draw(5) % 2 ? 2'b10 : 2'b11; end
      endcase
      other_transfers++;
    end else
      other_address = 0;
    if (data_active)
      ahb_hwdata = op[31:0];
    else if (other_data)
      ahb_hwdata = draw(5);
  endtask

  task automatic sample_hclk();
    bit ending;
    hcycle++;

    // ahb_hrdata holds except on the edge that ends an access's wait states, by a response or by hresetn
    ending = hrdata_cut || data_active && !op_complete && (ahb_hreadyout === 1'b1 || ahb_hresp === 1'b1);
    hrdata_cut = 0;
    if (hrdata_seen && ahb_hrdata !== hrdata_last && !ending)
      fail($sformatf("ahb_hrdata changed from %h to %h outside the edge that ends an access", hrdata_last, ahb_hrdata));
    hrdata_last = ahb_hrdata;
    hrdata_seen = 1;

    if (hresetn && (^{ahb_hreadyout, ahb_hresp}) === 1'bx)
      fail($sformatf("ahb_hreadyout %b or ahb_hresp %b unknown", ahb_hreadyout, ahb_hresp));
    if (check_hclk_reset) begin
      check_hclk_reset = 0;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("hclk domain in reset: ahb_hreadyout %b ahb_hresp %b, expected 1 and 0", ahb_hreadyout, ahb_hresp));
    end
    if (data_active) begin
      op_age++;
      if (!op_complete) begin
        op_cycles++;
        if (ahb_hreadyout === 1'b1) begin
          op_complete = 1;
          op_rdata = ahb_hrdata;
          op_resp = ahb_hresp;
          if (ahb_hresp && !error_first)
            fail("ERROR response without its first cycle (ahb_hresp high with ahb_hreadyout low)");
          if (!ahb_hresp && error_first)
            fail("ERROR response cut short: second cycle has ahb_hresp low");
        end else if (ahb_hreadyout === 1'b0) begin
          if (error_first && ahb_hresp !== 1'b1)
            fail("ahb_hresp fell inside an ERROR response");
          else if (error_first)
            fail("ERROR response longer than two cycles");
          error_first = ahb_hresp === 1'b1;
          if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1)
            fail("ahb_hresp unknown in a wait state");
        end
      end
    end else if (hresetn && ahb_hreadyout !== 1'b1)
      fail($sformatf("ahb_hreadyout %b with no transfer in its data phase", ahb_hreadyout));
    if (other_data && other_ready)
      other_end = 1;
    if (other_address && hresetn && ahb_hready === 1'b1)
      other_taken = 1;
    if (address_active && hresetn && ahb_hready === 1'b1) begin
      address_taken = 1;
      next_racy_start = res_ptr;
    end
  endtask

  initial begin
    hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    data_active = 0;
    address_active = 0;
    address_taken = 0;
    ahb_ptr = 0;
    ahb_done = 0;
    ahb_table_busy = 0;
    ahb_worst = 0;
    pipelined = 0;
    other_address = 0;
    other_taken = 0;
    other_end = 0;
    other_data = 0;
    other_ready = 1'b1;
    other_wait = 0;
    other_transfers = 0;
    hrdata_seen = 0;
    hrdata_cut = 0;
    barrier_armed = 0;
    barrier_cycle = 0;
    op_age = 0;
    pulse_pending = 0;
    pulse_active = 0;
    pulse_low_edges = 0;
    pulse_length = 0;
    check_hclk_reset = 0;
    poll_errors = 0;
    op_complete = 0;
    op_abandoned = 0;
    racy_start = 0;
    next_racy_start = 0;
    racy_high = 0;
    op = '0;
    next_op = '0;
    repeat (5) @(negedge hclk);
    hresetn = 1'b1;
    forever begin
      @(negedge hclk);
      drive_hclk();
      #0.625;
      sample_hclk();
    end
  end

  // ---------------------------------------------------------------------------
  // end of run

  // gate simulation fills variables at random, so nothing is judged before the first edges
  initial begin
    #1;
    wait (wi_ready_seen);
    run_start_cycle = cycle;
    wait (wi_ptr >= wi_end && pl_ptr >= pl_end && ld_ptr >= ld_end && st_ptr >= st_end
          && res_ptr >= res_end && ahb_ptr >= ahb_end);
    finished = 1;
    repeat (64) @(posedge clk);
    if (res_valid)
      fail($sformatf("result beyond the expected stream: %h", res_data));
    if (ts_st_valid)
      fail("store beat beyond the expected stream");
    report_figures();
    if (errors == 0 && probe_count == 0 && ends_accepted > 0 && test_name != "reset_hclk")
      $display("note: no unobstructed end-marker item, latency bound not exercised");
    $display("latency probes %0d, worst %0d edges; AHB worst %0d hclk cycles, %0d pipelined address phases, %0d transfers it ignores",
             probe_count, probe_max, ahb_worst, pipelined, other_transfers);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  task automatic report_figures();
    longint window_cycles;
    window_cycles = cycle - run_start_cycle;
    $display("FIGURE cycles %0d", window_cycles);
    if (run_flags[0]) begin
      if (window_count != window_total || window_total == 0)
        fail($sformatf("hazard window: %0d of %0d blocks seen", window_count, window_total));
      else begin
        $display("FIGURE hazard_blocks_per_kcycle %0d", window_count * 1000 / (window_last - window_first + 1));
        $display("FIGURE hazard_stalls %0d", window_stalls);
        if (window_stalls != 0)
          fail($sformatf("hazard window: %0d stall cycles", window_stalls));
        if (window_gaps != 0)
          fail($sformatf("hazard window: %0d cycles without wi_valid, the window is not back to back", window_gaps));
      end
    end
    if (run_flags[1] && block_count > 0) begin
      $display("FIGURE workload_blocks_per_kcycle %0d", block_count * 1000 / (block_last - block_first + 1));
      $display("FIGURE workload_start_ns %0d", longint'(block_first_ns));
      $display("FIGURE workload_end_ns %0d", longint'(block_last_ns));
    end
    if (run_flags[2] && rate_count > 0) begin
      $display("FIGURE query_blocks_per_kcycle %0d", rate_count * 1000 / (rate_last - rate_first + 1));
      if (rate_count * 1000 / (rate_last - rate_first + 1) < query_rate_min)
        fail($sformatf("an end marker on every item runs at %0d per thousand cycles, below %0d",
                       rate_count * 1000 / (rate_last - rate_first + 1), query_rate_min));
    end
  endtask

  // watchdog, longer where the case file asks for it
  initial begin
    int watchdog_us;
    #1;
    watchdog_us = cases[1][143:112] != 0 ? int'(cases[1][143:112]) : WATCHDOG_US;
    #(real'(watchdog_us) * 1000.0 - 1.0);
    $display("ERROR %s watchdog: run did not finish", where());
    $display("BENCH FAIL");
    $finish;
  end

endmodule
