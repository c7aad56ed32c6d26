// Buchu-LDM top-level testbench
`timescale 1ns/1ps

module ldm_tb;

  localparam int RESET_MIN = 16;
  localparam int RESET_SETTLE = 8;
  localparam int RESET_DEFAULT = 64;
  localparam int INIT_CYCLES = 1024;
  localparam int INIT_LIMIT = 1536;
  localparam int SENSOR_DIVIDE = 16;
  localparam int SENSOR_CLEAR_CHECK = 24;
  localparam int SENSOR_VALID_LIMIT = 1024;
  localparam int SENSOR_GRACE = 640;
  localparam int ALARM_CODE = 3072;
  localparam int QUIET_CYCLES = 256;
  localparam int WINDOW = 256;
  localparam int MAX_SHOWN = 20;
  localparam int MAX_ERRORS = 50;

  // Run settings
  string test_name = "cases";
  string case_root = "tests/cases";
  string case_names [$];
  real   period_ns = 0.7407;
  int    high_ps = 370;
  int    low_ps = 371;
  int    preset [string];
  int    case_params [string];

  // Traffic settings of the current case
  int noc_latency = 16;
  int seq_stall = 0;
  int seq_stall_len = 1;
  int in_gap = 0;
  int sw_gap = 0;
  int ar_stall = 0;
  int r_gap = 0;
  int r_interleave = 0;
  int seed = 1;

  // Design ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_tvalid;
  logic         in_tready;
  logic [127:0] in_tdata = '0;
  logic [15:0]  in_tkeep = '0;
  logic         in_tlast = 1'b0;
  logic [1:0]   in_tuser = '0;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arid;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [511:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic [3:0]   m_axi_rid;
  logic         seq_tvalid;
  logic         seq_tready = 1'b1;
  logic [127:0] seq_tdata;
  logic         seq_tlast;
  logic         sw_tvalid;
  logic         sw_tready;
  logic [63:0]  sw_tdata = '0;
  logic         sw_tlast = 1'b0;
  logic         pm_clk;
  logic [11:0]  pm_temp;
  logic [11:0]  pm_volt;
  logic         pm_alarm;
  logic         pm_valid;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;

  ldm_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_tvalid     (in_tvalid),
    .in_tready     (in_tready),
    .in_tdata      (in_tdata),
    .in_tkeep      (in_tkeep),
    .in_tlast      (in_tlast),
    .in_tuser      (in_tuser),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arid    (m_axi_arid),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rid     (m_axi_rid),
    .seq_tvalid    (seq_tvalid),
    .seq_tready    (seq_tready),
    .seq_tdata     (seq_tdata),
    .seq_tlast     (seq_tlast),
    .sw_tvalid     (sw_tvalid),
    .sw_tready     (sw_tready),
    .sw_tdata      (sw_tdata),
    .sw_tlast      (sw_tlast),
    .pm_clk        (pm_clk),
    .pm_temp       (pm_temp),
    .pm_volt       (pm_volt),
    .pm_alarm      (pm_alarm),
    .pm_valid      (pm_valid),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  // Reset phase, as seen at each clock edge
  longint  cycle = 0;
  int      reset_edges = 0;
  int      release_edges = 0;
  logic    last_rst_n = 1'b1;
  logic    judged;
  logic    settled;
  bit      traffic = 1'b0;
  realtime reset_fall_time = 0.0;

  // The design is judged only after RESET_MIN edges of its latest reset, because it may start from any state. Its
  // ports must be closed from the eighth edge of a reset on.
  assign judged = reset_edges >= RESET_MIN && (rst_n || !last_rst_n);
  assign settled = reset_edges >= RESET_SETTLE && !rst_n && !last_rst_n;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      reset_edges <= last_rst_n ? 1 : reset_edges + 1;
      release_edges <= 0;
    end else begin
      release_edges <= release_edges + 1;
    end
    last_rst_n <= rst_n;
  end

  ldm_tb_noc noc (
    .clk           (clk),
    .rst_n         (rst_n),
    .judged        (judged),
    .settled       (settled),
    .traffic       (traffic),
    .release_edges (release_edges),
    .arvalid       (m_axi_arvalid),
    .arready       (m_axi_arready),
    .araddr        (m_axi_araddr),
    .arlen         (m_axi_arlen),
    .arsize        (m_axi_arsize),
    .arburst       (m_axi_arburst),
    .arid          (m_axi_arid),
    .rvalid        (m_axi_rvalid),
    .rready        (m_axi_rready),
    .rdata         (m_axi_rdata),
    .rresp         (m_axi_rresp),
    .rlast         (m_axi_rlast),
    .rid           (m_axi_rid)
  );

  // Errors
  int    error_count = 0;
  string first_error = "";

  task automatic fail(string message);
    error_count++;
    if (first_error == "") first_error = message;
    if (error_count <= MAX_SHOWN) $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endtask

  function automatic int errors();
    return error_count + noc.error_count;
  endfunction

  function automatic logic [31:0] xorshift(logic [31:0] x);
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  function automatic bit draw(ref logic [31:0] state, input int percent);
    state = xorshift(state);
    return (state % 100) < percent;
  endfunction

  // A plusarg wins over the run's preset, and the preset over the case's params.txt.
  function automatic int setting(string key, int fallback);
    int value;
    if ($value$plusargs({key, "=%d"}, value)) return value;
    if (preset.exists(key)) return preset[key];
    if (case_params.exists(key)) return case_params[key];
    return fallback;
  endfunction

  // Case contents
  logic [1:0]   in_user [$];
  logic         in_last [$];
  logic [15:0]  in_keep [$];
  logic [127:0] in_data [$];
  int           beat_job [$];
  logic         sw_last [$];
  logic [63:0]  sw_data [$];
  logic         exp_last [$];
  logic [127:0] exp_data [$];

  // Jobs of the current case
  int          job_kind [$];
  int          job_match [$];
  longint      job_bytes [$];
  longint      job_first [$];
  longint      job_final [$];
  logic [39:0] match_base [$];
  longint      match_len [$];
  int          match_min [$];
  longint      match_finish [$];
  int          config_matches [$];
  bit          config_clear [$];
  longint      setup_expected [int];

  string  case_name = "";
  int     in_count = 0;
  int     sw_count = 0;
  int     exp_count = 0;
  int     in_index = 0;
  int     sw_index = 0;
  int     seq_index = 0;
  int     seq_job = 0;
  int     matches_started = 0;
  bit     case_armed = 1'b0;
  longint case_start = 0;
  longint first_accept = -1;
  longint last_progress = 0;
  int     mismatches = 0;

  // Throughput, summed over the cases of a run
  longint  insert_bytes = 0;
  longint  insert_cycles = 0;
  longint  match_bytes = 0;
  longint  match_cycles = 0;
  longint  match_lines = 0;
  longint  setup_cycles = -1;
  longint  insert_job_bytes = 0;
  longint  insert_job_cycles = 0;
  bit      load_started = 1'b0;
  realtime load_start_ns = 0.0;
  realtime load_end_ns = 0.0;

  // Sequence rate, over the cycles with seq_tready high
  longint seq_first = -1;
  longint seq_beats = 0;
  longint seq_ready_cycles = 0;
  longint seq_ready_at_final = 0;
  bit     window_beats [WINDOW];
  int     window_slot = 0;
  int     window_fill = 0;
  int     window_count = 0;
  int     window_peak = 0;

  // Read one case from its directory
  task automatic load_case(string name);
    string        path;
    string        text;
    int           file;
    int           lines;
    int           error_lines;
    bit           found;
    logic [1:0]   user;
    logic         last;
    logic [15:0]  keep;
    logic [127:0] data;
    logic [63:0]  record;
    logic [39:0]  base;
    longint       length;
    int           minimum;
    bit           first;
    int           kinds [4];
    int           tlasts;
    longint       range_low [int];
    longint       range_high [int];

    case_name = name;
    path = {case_root, "/", name};
    in_user.delete();
    in_last.delete();
    in_keep.delete();
    in_data.delete();
    beat_job.delete();
    sw_last.delete();
    sw_data.delete();
    exp_last.delete();
    exp_data.delete();
    job_kind.delete();
    job_match.delete();
    job_bytes.delete();
    job_first.delete();
    job_final.delete();
    match_base.delete();
    match_len.delete();
    match_min.delete();
    match_finish.delete();
    config_matches.delete();
    config_clear.delete();
    setup_expected.delete();
    case_params.delete();

    // read settings and the address range of each match job
    file = $fopen({path, "/params.txt"}, "r");
    if (file != 0) begin
      string  key;
      string  value;
      int     job;
      longint low;
      longint high;
      while ($fgets(text, file)) begin
        if ($sscanf(text, "%s", key) != 1 || key.substr(0, 0) == "#") continue;
        if (key == "read_range") begin
          if ($sscanf(text, "%s %d %d %d", key, job, low, high) == 4) begin
            range_low[job] = low;
            range_high[job] = high;
          end
        end else if (key == "setup_job") begin
          if ($sscanf(text, "%s %d %d", key, job, low) == 3) setup_expected[job] = low;
        end else if ($sscanf(text, "%s %s", key, value) == 2) begin
          case_params[key] = value.atoi();
        end
      end
      $fclose(file);
    end

    // read ingress beats and split them into jobs, with the settings in force for each match job
    file = $fopen({path, "/ingress.hex"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s/ingress.hex", path));
      return;
    end
    base = '0;
    length = 0;
    minimum = 64;
    first = 1'b1;
    while ($fgets(text, file)) begin
      if ($sscanf(text, "%h %h %h %h", user, last, keep, data) != 4) continue;
      if (first) begin
        job_kind.push_back(int'(user));
        job_match.push_back(-1);
        job_bytes.push_back(0);
        job_first.push_back(-1);
        job_final.push_back(-1);
        if (user == 2'd0) begin
          config_matches.push_back(match_base.size());
          config_clear.push_back(data[80]);
          job_match[$] = config_matches.size() - 1;
          base = {data[39:6], 6'd0};
          length = longint'(data[63:40]);
          if (length > 2097152) length = 2097152;
          minimum = data[79:72] < 8'd32 ? 32 : int'(data[79:72]);
        end
        if (user == 2'd2) begin
          job_match[$] = match_base.size();
          match_base.push_back(base);
          match_len.push_back(length);
          match_min.push_back(minimum);
          match_finish.push_back(-1);
        end
      end
      job_bytes[$] += $countones(keep);
      in_user.push_back(user);
      in_last.push_back(last);
      in_keep.push_back(keep);
      in_data.push_back(data);
      beat_job.push_back(job_kind.size() - 1);
      first = last;
    end
    $fclose(file);

    // read short-window records
    file = $fopen({path, "/sw.hex"}, "r");
    if (file != 0) begin
      while ($fgets(text, file)) begin
        if ($sscanf(text, "%h %h", last, record) != 2) continue;
        sw_last.push_back(last);
        sw_data.push_back(record);
      end
      $fclose(file);
    end

    // read expected sequences
    file = $fopen({path, "/expect_seq.hex"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s/expect_seq.hex", path));
      return;
    end
    tlasts = 0;
    while ($fgets(text, file)) begin
      if ($sscanf(text, "%h %h", last, data) != 2) continue;
      exp_last.push_back(last);
      exp_data.push_back(data);
      tlasts += int'(last);
    end
    $fclose(file);

    // load the reference image
    noc.clear_image();
    noc.load_image({path, "/memory.hex"}, lines, found);
    if (!found) $display("case %s: no memory.hex, reads return zeros", name);
    noc.load_errors({path, "/errors.hex"}, error_lines, found);

    // check that the files agree with each other
    in_count = in_data.size();
    sw_count = sw_data.size();
    exp_count = exp_data.size();
    if (tlasts != match_base.size())
      fail($sformatf("case %s: %0d match jobs but %0d expected tlast beats", name, match_base.size(), tlasts));
    foreach (range_low[job]) begin
      longint low;
      longint high;
      low = job < match_base.size() ? longint'(match_base[job]) : -1;
      high = job < match_base.size() ? low + 64 * ((match_len[job] + 63) / 64) : -1;
      if (range_low[job] != low || range_high[job] != high)
        fail($sformatf("case %s: read_range of match job %0d is %0d to %0d, its settings packet gives %0d to %0d", name, job,
                       range_low[job], range_high[job], low, high));
    end

    kinds = '{0, 0, 0, 0};
    foreach (job_kind[job]) kinds[job_kind[job]]++;
    $display("case %s: %0d ingress beats in %0d jobs (%0d settings, %0d insert, %0d match), %0d records, %0d sequences, %0d memory lines, %0d error lines",
             name, in_count, job_kind.size(), kinds[0], kinds[1], kinds[2], sw_count, exp_count, lines, error_lines);
  endtask

  // Settings of the current case
  task automatic apply_settings(int index);
    noc_latency = setting("noc_latency", 16);
    seq_stall = setting("seq_stall", 0);
    seq_stall_len = setting("seq_stall_len", 1);
    if (seq_stall_len < 1) seq_stall_len = 1;
    in_gap = setting("in_gap", 0);
    sw_gap = setting("sw_gap", 0);
    ar_stall = setting("ar_stall", 0);
    r_gap = setting("r_gap", 0);
    r_interleave = setting("r_interleave", 0);
    seed = setting("seed", 1) + 1000 * index;
    noc.latency = noc_latency;
    noc.ar_stall = ar_stall;
    noc.r_gap = r_gap;
    noc.r_interleave = r_interleave;
    noc.random_state = xorshift(32'(seed) ^ 32'h5A5A_0F0F) | 32'd1;
    rng_in = xorshift(32'(seed) ^ 32'h1111_2222) | 32'd1;
    rng_sw = xorshift(32'(seed) ^ 32'h3333_4444) | 32'd1;
    rng_seq = xorshift(32'(seed) ^ 32'h5555_6666) | 32'd1;
    rng_reset = xorshift(32'(seed) ^ 32'h7777_8888) | 32'd1;
    $display("case %s: NoC latency %0d, idle cycles %0d%% on in_, %0d%% on sw_, %0d%% on R, R bursts switched %0d%%, arready low %0d%%, seq_tready low %0d%% in runs of up to %0d, seed %0d",
             case_name, noc_latency, in_gap, sw_gap, r_gap, r_interleave, ar_stall, seq_stall, seq_stall_len, seed);
  endtask

  // Point the drivers and the checker at the start of the case
  task automatic rewind_case();
    in_index = 0;
    sw_index = 0;
    seq_job = 0;
    seq_index = 0;
    mismatches = 0;
    first_accept = -1;
    noc.ref_base.delete();
    noc.ref_len.delete();
    matches_started = 0;
    foreach (job_first[job]) begin
      job_first[job] = -1;
      job_final[job] = -1;
    end
    foreach (match_finish[match]) match_finish[match] = -1;
    seq_first = -1;
    seq_beats = 0;
    window_slot = 0;
    window_fill = 0;
    window_count = 0;
    window_peak = 0;
  endtask

  // Ingress driver
  logic [31:0] rng_in = 32'h1;
  logic        in_valid_q = 1'b0;
  bit          in_offered = 1'b0;
  bit          match_open = 1'b0;

  assign in_tvalid = in_valid_q && rst_n;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      traffic <= 1'b0;
      in_offered = 1'b0;
      match_open = 1'b0;
    end else begin
      bit moved;
      moved = in_valid_q && in_tready;
      if (moved) begin
        int job;
        job = beat_job[in_index];
        if (in_index >= 1 && settings_start(in_index - 1))
          check_settings_held(beat_job[in_index - 1]);
        traffic <= 1'b1;
        last_progress = cycle;
        if (first_accept < 0) begin
          first_accept = cycle;
          $display("case %s: first ingress beat accepted %0d cycles after reset", case_name, release_edges);
        end
        if (job_first[job] < 0) begin
          job_first[job] = cycle;
          if (job_kind[job] == 2) begin
            open_reference(job_match[job]);
            match_open = 1'b1;
            $display("case %s: match job %0d started, reference %h, %0d bytes", case_name, job_match[job], match_base[job_match[job]],
                     match_len[job_match[job]]);
          end
          if (!load_started && (job_kind[job] == 1 || job_kind[job] == 2)) begin
            load_started = 1'b1;
            load_start_ns = $realtime;
          end
        end
        if (in_last[in_index]) begin
          job_final[job] = cycle;
          match_open = 1'b0;
          if (job_kind[job] == 1 || job_kind[job] == 2) load_end_ns = $realtime;
        end
        in_index++;
      end

      if (in_offered && first_accept < 0 && release_edges == INIT_LIMIT)
        fail($sformatf("first ingress beat not accepted within %0d cycles of reset", INIT_LIMIT));

      if (!in_valid_q || moved) begin
        if (case_armed && in_index < in_count && !draw(rng_in, in_gap)) begin
          in_valid_q <= 1'b1;
          in_tuser <= in_user[in_index];
          in_tlast <= in_last[in_index];
          in_tkeep <= in_keep[in_index];
          in_tdata <= in_data[in_index];
          in_offered = 1'b1;
        end else begin
          in_valid_q <= 1'b0;
        end
      end
    end
  end

  // A match job may read its reference until it has sent its last sequence and a later match job has started
  task automatic open_reference(int match);
    noc.ref_base[match] = match_base[match];
    noc.ref_len[match] = match_len[match];
    matches_started = match + 1;
    for (int earlier = 0; earlier < match; earlier++) begin
      if (match_finish[earlier] >= 0) close_reference(earlier);
    end
  endtask

  task automatic close_reference(int match);
    if (noc.ref_base.exists(match)) begin
      noc.ref_base.delete(match);
      noc.ref_len.delete(match);
    end
  endtask

  function automatic bit settings_start(int beat);
    return job_kind[beat_job[beat]] == 0 && (beat == 0 || beat_job[beat - 1] != beat_job[beat]);
  endfunction

  // A settings packet closes the ingress after its first beat until the table is ready, and with a clear the
  // table is taken for 256 cycles, so the beat after the settings beat must wait that long. The lane settings
  // apply to later jobs only, which the comparison with the model checks.
  task automatic check_settings_held(int job);
    int     settings;
    longint taken;
    settings = job_match[job];
    taken = job_first[job];
    if (config_clear[settings] && cycle - taken <= 256)
      fail($sformatf("case %s: ingress beat %0d, the first after a settings packet with clear, taken %0d cycles after it",
                     case_name, in_index, cycle - taken));
  endtask

  // Short-window record driver
  logic [31:0] rng_sw = 32'h1;
  logic        sw_valid_q = 1'b0;

  assign sw_tvalid = sw_valid_q && rst_n;

  always @(posedge clk) begin
    if (!rst_n) begin
      sw_valid_q <= 1'b0;
    end else begin
      bit moved;
      moved = sw_valid_q && sw_tready;
      if (moved) begin
        last_progress = cycle;
        sw_index++;
      end
      if (!sw_valid_q || moved) begin
        if (case_armed && sw_index < sw_count && !draw(rng_sw, sw_gap)) begin
          sw_valid_q <= 1'b1;
          sw_tlast <= sw_last[sw_index];
          sw_tdata <= sw_data[sw_index];
        end else begin
          sw_valid_q <= 1'b0;
        end
      end
    end
  end

  // Ports that must stay closed through reset and the init window
  bit ready_reported = 1'b0;

  always @(posedge clk) begin
    if (settled) begin
      if (in_tready) fail($sformatf("in_tready high in cycle %0d of reset", reset_edges + 1));
      if (sw_tready) fail($sformatf("sw_tready high in cycle %0d of reset", reset_edges + 1));
      if (seq_tvalid) fail($sformatf("seq_tvalid high in cycle %0d of reset", reset_edges + 1));
    end
    if (judged && rst_n && release_edges < INIT_CYCLES) begin
      if (in_tready) fail($sformatf("in_tready high %0d cycles after reset, inside the init window", release_edges));
      if (sw_tready) fail($sformatf("sw_tready high %0d cycles after reset, inside the init window", release_edges));
    end
    if (!rst_n) begin
      ready_reported <= 1'b0;
    end else if (judged && in_tready && !ready_reported) begin
      ready_reported <= 1'b1;
      $display("in_tready rose %0d cycles after reset", release_edges);
    end
  end

  // seq_tready pattern
  logic [31:0] rng_seq = 32'h1;
  int          stall_left = 0;

  always @(posedge clk) begin
    if (stall_left > 0) begin
      stall_left--;
      seq_tready <= 1'b0;
    end else if (draw(rng_seq, seq_stall)) begin
      rng_seq = xorshift(rng_seq);
      stall_left = int'(rng_seq % seq_stall_len);
      seq_tready <= 1'b0;
    end else begin
      seq_tready <= 1'b1;
    end
  end

  // Field view of one sequence beat
  function automatic string show_sequence(logic [127:0] data, logic last);
    return $sformatf("literals %0d match %0d offset %0d ldm %0d tlast %0d%s", data[31:0], data[63:32], data[95:64], data[96],
                     last, data[127:97] != '0 ? " (reserved bits set)" : "");
  endfunction

  // Sequence monitor
  logic         seq_waiting = 1'b0;
  logic [127:0] seq_held_data = '0;
  logic         seq_held_last = 1'b0;

  always @(posedge clk) begin
    bit moved;
    moved = rst_n && judged && seq_tvalid && seq_tready;

    if (rst_n && seq_waiting && (!seq_tvalid || seq_tdata !== seq_held_data || seq_tlast !== seq_held_last))
      fail("seq_ beat changed or dropped before seq_tready");

    if (judged && rst_n && !traffic && seq_tvalid)
      fail("seq_tvalid high after reset before any ingress beat");

    // count beats over the ready cycles, whole and in a sliding window
    if (seq_first < 0 && moved) seq_first = cycle;
    if (seq_first >= 0 && seq_tready) begin
      seq_ready_cycles = moved && seq_beats == 0 ? 1 : seq_ready_cycles + 1;
      if (window_fill == WINDOW) window_count -= int'(window_beats[window_slot]);
      else window_fill++;
      window_beats[window_slot] = moved;
      window_count += int'(moved);
      window_slot = (window_slot + 1) % WINDOW;
      if (window_fill == WINDOW && window_count > window_peak) window_peak = window_count;
    end

    if (moved) begin
      last_progress = cycle;
      seq_beats++;
      seq_ready_at_final = seq_ready_cycles;
      check_sequence(seq_tdata, seq_tlast);
    end

    seq_waiting <= rst_n && judged && seq_tvalid && !seq_tready;
    seq_held_data <= seq_tdata;
    seq_held_last <= seq_tlast;
  end

  task automatic check_sequence(logic [127:0] data, logic last);
    if (seq_index >= exp_count) begin
      fail($sformatf("case %s: extra sequence beat %0d: %s", case_name, seq_index, show_sequence(data, last)));
    end else if (data !== exp_data[seq_index] || last !== exp_last[seq_index]) begin
      mismatches++;
      fail($sformatf("case %s: sequence %0d (match job %0d) differs from the model", case_name, seq_index, seq_job));
      if (error_count <= MAX_SHOWN) begin
        $display("  expected %s", show_sequence(exp_data[seq_index], exp_last[seq_index]));
        $display("  received %s", show_sequence(data, last));
      end
    end
    if (data[96] && seq_job < match_min.size() && data[63:32] < 32'(match_min[seq_job]))
      fail($sformatf("case %s: LDM sequence %0d has match length %0d, below min_match %0d", case_name, seq_index, data[63:32],
                     match_min[seq_job]));
    if (exp_count >= 400 && (seq_index + 1) % (exp_count / 4) == 0 && seq_index + 1 < exp_count)
      $display("case %s: %0d of %0d sequences checked", case_name, seq_index + 1, exp_count);
    if (last) begin
      $display("case %s: match job %0d finished after %0d sequences", case_name, seq_job, seq_index + 1);
      if (seq_job < match_finish.size()) match_finish[seq_job] = cycle;
      if (matches_started > seq_job + 1) close_reference(seq_job);
      seq_job++;
    end
    seq_index++;
  endtask

  // Reads during the match jobs, for the read-rate figure
  always @(posedge clk) begin
    if (rst_n && match_open && m_axi_rvalid && m_axi_rready) match_lines++;
  end

  // Sensor clock
  realtime last_pm_edge = -1.0;
  bit      sensor_armed = 1'b0;

  always @(posedge clk) begin
    if (judged) sensor_armed <= 1'b1;
  end

  always @(posedge pm_clk) begin
    if (sensor_armed) begin
      if (!rst_n && $realtime - reset_fall_time > RESET_MIN * period_ns - 0.001)
        fail("pm_clk rose during reset");
      if (last_pm_edge >= 0.0 && $realtime - last_pm_edge < (SENSOR_DIVIDE - 0.5) * period_ns)
        fail($sformatf("pm_clk rose %.3f ns after its last rising edge", $realtime - last_pm_edge));
    end
    last_pm_edge = $realtime;
  end

  // Sample pm_clk in the middle of the high phase, where a gated copy of clk would show
  always @(posedge clk) begin
    #(high_ps / 2000.0);
    if (sensor_armed && !rst_n && $realtime - reset_fall_time > RESET_MIN * period_ns && pm_clk)
      fail("pm_clk high during reset");
  end

  // Sensor codes
  typedef enum int {SENSOR_OFF, SENSOR_RESET, SENSOR_CLEARING, SENSOR_WAITING, SENSOR_VALID} sensor_state_t;

  sensor_state_t sensor_state = SENSOR_OFF;
  logic [11:0]   temp_expected = 12'd1800;
  logic [11:0]   volt_expected = 12'd2100;
  logic [11:0]   temp_before = 12'd1800;
  logic [11:0]   volt_before = 12'd2100;
  longint        codes_changed = -100000;
  longint        alarm_cycles = 0;

  task automatic set_sensor(logic [11:0] temp, logic [11:0] volt);
    temp_before = temp_expected;
    volt_before = volt_expected;
    temp_expected = temp;
    volt_expected = volt;
    codes_changed = cycle;
    pvt_sensor_env::temp_code = temp;
    pvt_sensor_env::volt_code = volt;
    $display("sensor model set to temperature %0d, voltage %0d", temp, volt);
  endtask

  always @(negedge clk) begin
    if (!rst_n) begin
      sensor_state <= SENSOR_RESET;
    end else begin
      case (sensor_state)
        SENSOR_RESET: begin
          sensor_state <= judged ? SENSOR_CLEARING : SENSOR_OFF;
        end
        SENSOR_CLEARING: begin
          if (release_edges >= SENSOR_CLEAR_CHECK) begin
            if (pm_valid || pm_alarm)
              fail($sformatf("pm_valid %0d, pm_alarm %0d %0d cycles after reset", pm_valid, pm_alarm, release_edges));
            sensor_state <= SENSOR_WAITING;
          end
        end
        SENSOR_WAITING: begin
          if (pm_valid) begin
            $display("sensor codes valid %0d cycles after reset: temperature %0d, voltage %0d, alarm %0d", release_edges, pm_temp,
                     pm_volt, pm_alarm);
            sensor_state <= SENSOR_VALID;
          end else if (release_edges > SENSOR_VALID_LIMIT) begin
            fail($sformatf("pm_valid not high %0d cycles after reset", SENSOR_VALID_LIMIT));
            sensor_state <= SENSOR_OFF;
          end
        end
        default: ;
      endcase

      if (sensor_state == SENSOR_VALID) begin
        bit grace;
        grace = cycle - codes_changed < SENSOR_GRACE;
        if (!pm_valid) fail("pm_valid fell without a reset");
        if (pm_temp !== temp_expected && !(grace && pm_temp === temp_before))
          fail($sformatf("pm_temp is %0d, the sensor gives %0d", pm_temp, temp_expected));
        if (pm_volt !== volt_expected && !(grace && pm_volt === volt_before))
          fail($sformatf("pm_volt is %0d, the sensor gives %0d", pm_volt, volt_expected));
        if (pm_alarm !== (pm_temp >= 12'(ALARM_CODE)))
          fail($sformatf("pm_alarm is %0d with pm_temp %0d", pm_alarm, pm_temp));
        if (pm_alarm) alarm_cycles++;
      end
    end
  end

  // Compare the sensor outputs with the codes that the case lists
  task automatic check_case_sensor();
    if (!case_params.exists("pm_temp") || sensor_state != SENSOR_VALID) return;
    if (pm_temp != 12'(case_params["pm_temp"]) || pm_volt != 12'(case_params["pm_volt"]) || pm_alarm != (case_params["pm_alarm"] != 0))
      fail($sformatf("case %s: sensor outputs %0d, %0d, alarm %0d, the case lists %0d, %0d, alarm %0d", case_name, pm_temp, pm_volt,
                     pm_alarm, case_params["pm_temp"], case_params["pm_volt"], case_params["pm_alarm"]));
  endtask

  // Watchdogs
  longint max_cycles = 0;
  longint case_budget = 0;
  int     progress_limit = 4096;

  function automatic bit case_done();
    return in_index == in_count && sw_index == sw_count && seq_index == exp_count;
  endfunction

  function automatic string case_progress();
    return $sformatf("%0d of %0d ingress beats, %0d of %0d records, %0d of %0d sequences, %0d reads, %0d read beats outstanding",
                     in_index, in_count, sw_index, sw_count, seq_index, exp_count, noc.reads_accepted, noc.outstanding_beats);
  endfunction

  always @(posedge clk) begin
    if (max_cycles > 0 && cycle >= max_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", max_cycles));
      finish_run();
    end
    if (case_armed && rst_n && case_budget > 0 && cycle - case_start > case_budget) begin
      fail($sformatf("watchdog: case %s not done after %0d cycles: %s", case_name, case_budget, case_progress()));
      finish_run();
    end
    if (case_armed && rst_n && release_edges > INIT_LIMIT && cycle - last_progress > progress_limit && !case_done()) begin
      fail($sformatf("watchdog: case %s made no progress for %0d cycles: %s", case_name, progress_limit, case_progress()));
      finish_run();
    end
    if (errors() >= MAX_ERRORS) begin
      $display("stopping after %0d errors", errors());
      finish_run();
    end
  end

  // Reset
  logic [31:0] rng_reset = 32'h1;

  // Drive rst_n low for exactly the given number of clock edges. Both edges fall inside the clock's high phase, at a
  // random offset, because the pin is asynchronous. An armed reset rewinds the case while rst_n is low, so that no
  // beat can move between the rewind and the reset.
  task automatic reset_for(int edges, bit arm);
    int offset_ps;
    rng_reset = xorshift(rng_reset);
    offset_ps = 1 + int'(rng_reset % (high_ps - 2));
    if (rst_n) begin
      @(posedge clk);
      #(offset_ps / 1000.0);
      rst_n = 1'b0;
      reset_fall_time = $realtime;
    end
    case_armed = 1'b0;
    if (arm) rewind_case();
    repeat (edges) @(posedge clk);
    #(offset_ps / 1000.0);
    rst_n = 1'b1;
    if (arm) begin
      case_armed = 1'b1;
      case_start = cycle;
      last_progress = cycle;
    end
    $display("reset released after %0d cycles at %0.3f ns", edges, $realtime);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Wait until every expected beat has come, then for a quiet period in which no more may come
  task automatic finish_case();
    case_budget = 30000 + 8 * longint'(in_count + sw_count + exp_count) + 40 * longint'(noc_latency);
    progress_limit = 4096 + 4 * noc_latency;
    while (!case_done() && errors() < MAX_ERRORS) @(negedge clk);
    wait_cycles(QUIET_CYCLES);
    for (int count = 0; noc.outstanding_beats > 0 && count < 4096; count++) @(negedge clk);
    if (noc.outstanding_beats > 0) fail($sformatf("case %s: %0d read beats never taken", case_name, noc.outstanding_beats));
    case_armed = 1'b0;
    check_case_sensor();
    check_read_lines();
    $display("case %s done: %0d sequences checked in %0d cycles, %0d reads of %0d lines (%0d with SLVERR), longest answer %0d cycles",
             case_name, seq_index, cycle - case_start, noc.reads_accepted, noc.beats_returned, noc.error_beats, noc.longest_answer);
    $display("case %s: reads by lane %0d, %0d", case_name, noc.lane_reads[0], noc.lane_reads[1]);
  endtask

  // Hold the lines read to the limit that the case derives from the read-ahead rule
  task automatic check_read_lines();
    if (!case_params.exists("max_read_lines")) return;
    $display("case %s: %0d reference lines read, at most %0d allowed", case_name, noc.lines_requested,
             case_params["max_read_lines"]);
    if (noc.lines_requested > longint'(case_params["max_read_lines"]))
      fail($sformatf("case %s: %0d reference lines read, above the read-ahead limit of %0d", case_name, noc.lines_requested,
                     case_params["max_read_lines"]));
  endtask

  // Add one case's jobs to the throughput sums, and report each data job's own rate
  task automatic count_throughput();
    foreach (job_kind[job]) begin
      if (job_first[job] < 0 || job_final[job] < 0) continue;
      if (job_kind[job] == 1 || job_kind[job] == 2)
        $display("case %s: %s job %0d: %0d bytes in %0d cycles, %0.2f bytes per cycle", case_name,
                 job_kind[job] == 1 ? "insert" : "match", job, job_bytes[job], job_final[job] - job_first[job] + 1,
                 real'(job_bytes[job]) / real'(job_final[job] - job_first[job] + 1));
      if (job_kind[job] == 1) begin
        insert_bytes += job_bytes[job];
        insert_cycles += job_final[job] - job_first[job] + 1;
      end

      // count an insert job that follows its settings packet from that packet's first beat
      if (job_kind[job] == 1 && job > 0 && job_kind[job - 1] == 0 && job_first[job - 1] >= 0) begin
        longint setup;
        longint whole;
        setup = job_first[job] - job_first[job - 1];
        whole = job_final[job] - job_first[job - 1] + 1;
        $display("case %s: insert job %0d: first data beat %0d cycles after its settings beat, %0d bytes in %0d cycles from that beat, %0.2f bytes per cycle",
                 case_name, job, setup, job_bytes[job], whole, real'(job_bytes[job]) / real'(whole));
        if (setup > setup_cycles) setup_cycles = setup;

        // hold the setup latency to the figure that the case derives from the interface
        if (setup_expected.exists(job) && setup != setup_expected[job])
          fail($sformatf("case %s: insert job %0d: first data beat %0d cycles after its settings beat, expected %0d",
                         case_name, job, setup, setup_expected[job]));
        insert_job_bytes += job_bytes[job];
        insert_job_cycles += whole;
      end

      if (job_kind[job] == 2) begin
        match_bytes += job_bytes[job];
        match_cycles += job_final[job] - job_first[job] + 1;
      end
    end
  endtask

  task automatic start_case(int index, int reset_length);
    load_case(case_names[index]);
    apply_settings(index);
    noc.drop_reads();
    noc.clear_counts();
    if (errors() == 0) reset_for(reset_length, 1'b1);
  endtask

  task automatic run_case(int index, int reset_length);
    start_case(index, reset_length);
    if (errors() > 0) return;
    if (in_count == 0) begin
      wait_cycles(INIT_LIMIT);
      case_armed = 1'b0;
      check_case_sensor();
      $display("case %s done: no traffic", case_name);
    end else begin
      finish_case();
    end
    count_throughput();
  endtask

  // Runs
  task automatic run_cases();
    if (case_names.size() == 0) fail("no case named: give +cases=NAME[,NAME...]");
    foreach (case_names[index]) begin
      if (errors() > 0) break;
      run_case(index, RESET_DEFAULT);
    end
  endtask

  // Peak sequence rate, where the records are one per 16 bytes or denser
  task automatic check_seq_peak();
    int minimum;
    minimum = setting("min_seq_peak", 90);
    if (window_peak == 0) begin
      fail($sformatf("fewer than %0d cycles with seq_tready high to measure the sequence rate", WINDOW));
      return;
    end
    $display("FIGURE seq_peak_beats_per_cycle %0.3f", real'(window_peak) / real'(WINDOW));
    if (window_peak * 100 < minimum * WINDOW)
      fail($sformatf("at most %0d sequences in %0d cycles with seq_tready high, below %0d%% of one per cycle", window_peak, WINDOW,
                     minimum));
  endtask

  // Sequence rate of each match job, from its first ingress beat through its last sequence. With one record per
  // beat and seq_tready high the records must leave as the ingress passes them, not after the job end.
  task automatic check_job_rate();
    int minimum;
    minimum = setting("min_job_seq_rate", 85);
    foreach (job_kind[job]) begin
      longint sequences;
      longint cycles;
      int     match;
      if (job_kind[job] != 2) continue;
      match = job_match[job];
      sequences = 0;
      for (int index = 0, ends = 0; index < exp_count && ends <= match; index++) begin
        if (ends == match) sequences++;
        ends += int'(exp_last[index]);
      end
      cycles = match_finish[match] - job_first[job] + 1;
      $display("FIGURE job_seq_beats_per_cycle %0.3f", real'(sequences) / real'(cycles));
      if (sequences * 100 < minimum * cycles)
        fail($sformatf("match job %0d sent %0d sequences in the %0d cycles from its first beat, below %0d%% of one per cycle",
                       match, sequences, cycles, minimum));
    end
  endtask

  task automatic run_workload();
    run_cases();
    if (errors() > 0) return;
    if (insert_cycles == 0 || match_cycles == 0) begin
      fail("the workload has no insert job or no match job to measure");
      return;
    end
    $display("FIGURE insert_bytes_per_cycle %0.3f", real'(insert_bytes) / real'(insert_cycles));
    $display("FIGURE match_bytes_per_cycle %0.3f", real'(match_bytes) / real'(match_cycles));
    $display("FIGURE read_lines_per_cycle %0.3f", real'(match_lines) / real'(match_cycles));

    // An insert job's setup runs from the first beat of the settings packet right before it, which starts the
    // table clear. job_setup_cycles is the most cycles from that beat to the job's first data beat (1 when they
    // move back to back), and insert_job_bytes_per_cycle divides the insert bytes by the cycles from that beat
    // through the job's last beat, both ends included.
    if (insert_job_cycles == 0) begin
      fail("the workload has no insert job right after a settings packet");
      return;
    end
    $display("FIGURE job_setup_cycles %0d", setup_cycles);
    $display("FIGURE insert_job_bytes_per_cycle %0.3f", real'(insert_job_bytes) / real'(insert_job_cycles));
    $display("FIGURE workload_start_ns %0.3f", load_start_ns);
    $display("FIGURE workload_end_ns %0.3f", load_end_ns);
    check_seq_peak();
  endtask

  task automatic run_dense();
    run_cases();
    if (errors() > 0) return;
    if (seq_beats < 2) begin
      fail("the case gave fewer than two sequences to measure");
      return;
    end
    $display("FIGURE seq_beats_per_cycle %0.3f", real'(seq_beats) / real'(seq_ready_at_final));
    check_seq_peak();
    check_job_rate();
  endtask

  task automatic run_idle();
    int      idle_cycles;
    realtime idle_start;
    if (case_names.size() > 0) begin
      load_case(case_names[0]);
      if (in_count > 0) fail($sformatf("case %s has traffic, the idle run takes none", case_name));
    end
    idle_cycles = setting("idle_cycles", 3000);
    reset_for(RESET_DEFAULT, 1'b0);
    wait_cycles(INIT_LIMIT);
    idle_start = $realtime;
    $display("idle for %0d cycles", idle_cycles);
    wait_cycles(idle_cycles);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    if (sensor_state != SENSOR_VALID) fail("sensor codes never became valid");
    check_case_sensor();

    // raise the temperature past the alarm code and back
    set_sensor(12'd3100, 12'd2300);
    wait_cycles(2 * SENSOR_GRACE);
    if (!pm_alarm || pm_temp != 12'd3100 || pm_volt != 12'd2300)
      fail($sformatf("pm_temp %0d, pm_volt %0d, alarm %0d after the sensor gave 3100 and 2300", pm_temp, pm_volt, pm_alarm));
    set_sensor(12'd1500, 12'd2100);
    wait_cycles(2 * SENSOR_GRACE);
    if (pm_alarm || pm_temp != 12'd1500 || pm_volt != 12'd2100)
      fail($sformatf("pm_temp %0d, pm_volt %0d, alarm %0d after the sensor gave 1500 and 2100", pm_temp, pm_volt, pm_alarm));
    $display("alarm was high for %0d cycles", alarm_cycles);
  endtask

  // Reset with reads outstanding, then run the whole case again from the first cycle allowed
  task automatic reset_case(int index);
    int threshold;
    int returned;
    int accepted;
    int patience;
    int most = 0;
    start_case(index, RESET_DEFAULT);
    if (errors() > 0) return;
    threshold = setting("reset_beats", 64);
    returned = setting("reset_returned", 0);
    accepted = setting("reset_ingress", 0);
    patience = setting("reset_wait", 4000);
    noc.keep_on_reset = 1'b1;
    case_budget = 30000 + 8 * longint'(in_count + sw_count + exp_count) + 40 * longint'(noc_latency);
    progress_limit = 4096 + 4 * noc_latency;

    // wait for the thresholds, or take any outstanding read once the patience has run out
    while (!(noc.outstanding_beats >= threshold && noc.beats_returned >= returned && in_index >= accepted) &&
           !case_done() && errors() == 0 &&
           !(first_accept >= 0 && cycle - first_accept > patience && noc.outstanding_beats > 0)) begin
      @(negedge clk);
      if (noc.outstanding_beats > most) most = noc.outstanding_beats;
    end
    if (errors() > 0) return;
    if (noc.outstanding_beats == 0) begin
      fail($sformatf("case %s: no read outstanding to reset with, at most %0d seen", case_name, most));
      return;
    end
    $display("case %s: reset with %0d read beats outstanding in %0d reads, %0d returned, %0d of %0d ingress beats and %0d of %0d sequences taken",
             case_name, noc.outstanding_beats, noc.outstanding_reads, noc.beats_returned, in_index, in_count, seq_index,
             exp_count);
    noc.clear_counts();
    reset_for(RESET_MIN, 1'b1);
    noc.cap_stale_reads();
    finish_case();
    $display("case %s: %0d read beats from before the reset were answered after it", case_name, noc.stale_beats);
    if (noc.stale_beats == 0) fail("no read beat from before the reset was answered after it");
    count_throughput();
  endtask

  task automatic run_reset_midtraffic();
    if (case_names.size() == 0) fail("no case named: give +cases=NAME[,NAME...]");
    foreach (case_names[index]) begin
      if (errors() > 0) break;
      reset_case(index);
    end
  endtask

  task automatic run_reset_min_random();
    // first reset from the start state, then one in each sensor clock phase and at each point of a round
    reset_for(RESET_MIN, 1'b0);
    for (int phase = 0; phase < SENSOR_DIVIDE && errors() == 0; phase++) begin
      while (sensor_state != SENSOR_VALID && errors() == 0) @(negedge clk);
      repeat (phase) @(posedge pm_clk);
      wait_cycles(phase);
      $display("reset %0d of %0d: %0d sensor clocks and %0d cycles after valid codes", phase + 1, SENSOR_DIVIDE, phase, phase);
      reset_for(RESET_MIN, 1'b0);
    end

    // run the cases, each from a minimum-length reset
    foreach (case_names[index]) begin
      if (errors() > 0) break;
      run_case(index, RESET_MIN);
    end
  endtask

  // End the run with its verdict as the last line
  task automatic finish_run();
    if (errors() == 0) begin
      $display("%0d cycles, no errors", cycle);
      $display("BENCH PASS");
    end else begin
      $display("%0d cycles, %0d errors", cycle, errors());
      $display("BENCH FAIL: %0d errors, first: %s", errors(), first_error != "" ? first_error : noc.first_error);
    end
    $finish;
  endtask

  // Main
  initial begin
    string list;
    int    start;
    real   period_ps;

    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = period_ns * 1000.0;
    high_ps = int'(period_ps / 2.0);
    low_ps = int'(period_ps) - high_ps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case_dir=%s", case_root));
    if ($value$plusargs("cases=%s", list)) begin
      start = 0;
      for (int position = 0; position <= list.len(); position++) begin
        if (position == list.len() || list[position] == ",") begin
          if (position > start) case_names.push_back(list.substr(start, position - 1));
          start = position + 1;
        end
      end
    end
    max_cycles = setting("max_cycles", 400000);

    if (test_name == "stalls") begin
      preset["seq_stall"] = 30;
      preset["seq_stall_len"] = 12;
      preset["in_gap"] = 20;
      preset["sw_gap"] = 30;
      preset["ar_stall"] = 30;
      preset["r_gap"] = 15;
      preset["r_interleave"] = 30;
    end

    $display("test %s, clock %0d ps (%0d high), %0d cases", test_name, high_ps + low_ps, high_ps, case_names.size());
    pvt_sensor_env::temp_code = temp_expected;
    pvt_sensor_env::volt_code = volt_expected;
    noc.enabled = 1'b1;

    fork
      forever begin
        #(low_ps / 1000.0) clk = 1'b1;
        #(high_ps / 1000.0) clk = 1'b0;
      end
    join_none

    case (test_name)
      "cases", "stalls": run_cases();
      "workload": run_workload();
      "dense": run_dense();
      "idle": run_idle();
      "reset_midtraffic": run_reset_midtraffic();
      "reset_min_random": run_reset_min_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(8);
    finish_run();
  end

endmodule
