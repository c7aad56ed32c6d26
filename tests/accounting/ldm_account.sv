// Lost-rate accounting of the match jobs
module ldm_account #(
  parameter int LANES = 2,
  parameter int HB_W = 12,
  parameter int HOLD_LIMIT = 504
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // ingress port
  input  logic                      in_tvalid,
  input  logic                      in_tready,
  input  logic                      in_tlast,
  input  logic [1:0]                in_tuser,
  input  logic [15:0]               in_tkeep,

  // ingress head
  input  logic                      head_valid,
  input  logic                      head_data,
  input  logic                      head_match,
  input  logic                      head_take,
  input  logic                      head_issue_ready,
  input  logic                      head_room,
  input  logic                      head_hold,

  // sampler
  input  logic                      smp_valid,
  input  logic                      smp_complete,
  input  logic                      smp_insert,
  input  logic                      smp_last,
  input  logic [15:0]               smp_pending,
  input  logic [15:0]               smp_bank_room,
  input  logic [15:0]               smp_block,
  input  logic [6:0]                smp_outstanding,
  input  logic [4:0]                smp_presented,
  input  logic                      smp_release,

  // hit order and merger order FIFO
  input  logic                      order_busy,
  input  logic                      order_end,
  input  logic                      order_found,
  input  logic                      order_hit,
  input  logic                      order_dispatch_free,
  input  logic [LANES-1:0]          order_lane_free,
  input  logic [LANES-1:0]          lane_rider_hold,
  input  logic                      order_free,
  input  logic                      order_valid,
  input  logic                      order_fifo_room,
  input  logic                      order_hold,
  input  logic                      order_retire,

  // lanes
  input  logic [LANES-1:0]          lane_hold,
  input  logic [LANES-1:0][19:0]    far_front,
  input  logic [LANES-1:0][19:0]    far_wait,
  input  logic [LANES-1:0][19:0]    far_offer,
  input  logic [LANES-1:0]          lane_start,
  input  logic [LANES-1:0]          lane_ride,
  input  logic [LANES-1:0]          lane_opened,
  input  logic [LANES-1:0][3:0]     lane_live,
  input  logic [LANES-1:0]          lane_running,
  input  logic [LANES-1:0]          lane_compare,
  input  logic [LANES-1:0]          lane_line_read,
  input  logic [LANES-1:0]          lane_fill,
  input  logic [LANES-1:0]          lane_history_read,
  input  logic [LANES-1:0]          lane_history_busy,
  input  logic [LANES-1:0]          step_valid,
  input  logic [LANES-1:0]          step_dead,
  input  logic [LANES-1:0][1:0]     step_need,
  input  logic [LANES-1:0][1:0]     step_landed,
  input  logic [LANES-1:0]          step_target,
  input  logic [LANES-1:0]          step_written,

  // testbench totals of the match jobs
  input  longint                    tb_match_cycles,
  input  longint                    tb_match_bytes
);

  localparam int BEAT_BYTES = 16;

  // Causes
  localparam int GUARD = 0;
  localparam int LANE_QUEUE = 1;
  localparam int RIDER = 2;
  localparam int ORDER = 3;
  localparam int SAMPLER = 4;
  localparam int JOB_START = 5;
  localparam int UNCLAIMED = 6;
  localparam int CAUSES = 7;

  // Leaves, each under one cause, the lane guard sources first
  localparam int SOURCES = 3;
  localparam int GUARD_ORDER = SOURCES * LANES;
  localparam int QUEUE_HEAD = GUARD_ORDER + 1;
  localparam int QUEUE_DRAIN = GUARD_ORDER + 2;
  localparam int RIDER_HEAD = GUARD_ORDER + 3;
  localparam int RIDER_DRAIN = GUARD_ORDER + 4;
  localparam int FULL_HEAD = GUARD_ORDER + 5;
  localparam int FULL_DRAIN = GUARD_ORDER + 6;
  localparam int GRANT_HEAD = GUARD_ORDER + 7;
  localparam int GRANT_DRAIN = GUARD_ORDER + 8;
  localparam int BANK_CREDITS = GUARD_ORDER + 9;
  localparam int BEAT_PICK = GUARD_ORDER + 10;
  localparam int BEAT_BACKLOG = GUARD_ORDER + 11;
  localparam int JOB_WAIT = GUARD_ORDER + 12;
  localparam int NO_CAUSE = GUARD_ORDER + 13;
  localparam int LEAVES = GUARD_ORDER + 14;
  localparam int NONE = -1;

  // Hit-order blocks
  localparam int BLOCK_NONE = 0;
  localparam int BLOCK_LANES = 1;
  localparam int BLOCK_FULL = 2;
  localparam int BLOCK_GRANT = 3;
  localparam int BLOCK_RIDERS = 4;

  // Unclaimed held cycles shown per window
  localparam int SHOWN = 5;

  function automatic int cause_of(input int leaf);
    if (leaf <= GUARD_ORDER) return GUARD;
    if (leaf == QUEUE_HEAD || leaf == QUEUE_DRAIN) return LANE_QUEUE;
    if (leaf == RIDER_HEAD || leaf == RIDER_DRAIN) return RIDER;
    if (leaf >= FULL_HEAD && leaf <= GRANT_DRAIN) return ORDER;
    if (leaf >= BANK_CREDITS && leaf <= BEAT_BACKLOG) return SAMPLER;
    if (leaf == JOB_WAIT) return JOB_START;
    return UNCLAIMED;
  endfunction

  function automatic string cause_name(input int cause);
    case (cause)
      GUARD: return "history guard";
      LANE_QUEUE: return "lane queue";
      RIDER: return "rider list";
      ORDER: return "order";
      SAMPLER: return "sampler";
      JOB_START: return "job start";
      default: return "unclaimed";
    endcase
  endfunction

  function automatic string cause_key(input int cause);
    case (cause)
      GUARD: return "guard";
      LANE_QUEUE: return "lane_queue";
      RIDER: return "rider";
      ORDER: return "order";
      SAMPLER: return "sampler";
      JOB_START: return "job_start";
      default: return "unclaimed";
    endcase
  endfunction

  function automatic string leaf_name(input int leaf);
    string sources [SOURCES] = '{"front of the sample under work", "window of the oldest waiting sample",
                                 "window of the sample offered"};
    if (leaf < GUARD_ORDER) return $sformatf("lane %0d %s", leaf / SOURCES, sources[leaf % SOURCES]);
    case (leaf)
      GUARD_ORDER: return "hit order, window of the oldest undispatched sample";
      QUEUE_HEAD: return "hit order head waits for a lane place";
      QUEUE_DRAIN: return "tags drain after a wait for a lane place";
      RIDER_HEAD: return "hit order head waits for a lane held behind its riders";
      RIDER_DRAIN: return "tags drain after a wait for a lane held behind its riders";
      FULL_HEAD: return "hit order head waits for the full order FIFO";
      FULL_DRAIN: return "tags drain after a full order FIFO";
      GRANT_HEAD: return "hit order head waits for an order grant";
      GRANT_DRAIN: return "tags drain after an order grant";
      BANK_CREDITS: return "bank queue credits";
      BEAT_PICK: return "beat pick (two samples of a beat in one bank)";
      BEAT_BACKLOG: return "beat ring backlog with no stall seen";
      JOB_WAIT: return "head waits for the job start";
      default: return "no cause";
    endcase
  endfunction

  // A lane's hold distance, as the lane measures it in two halves
  function automatic bit too_far(input logic [19:0] measured);
    logic            watch;
    logic [6:0]      low;
    logic [5:0]      high;
    logic [5:0]      high_borrow;
    logic [HB_W-1:0] distance;
    {watch, low, high, high_borrow} = measured;
    distance = {low[6] ? high_borrow : high, low[5:0]};
    return watch && distance >= HB_W'(HOLD_LIMIT) && !distance[HB_W-1];
  endfunction

  // Cause that a plusarg hides, to see the check fail
  string blind = "";
  initial void'($value$plusargs("account_blind=%s", blind));

  // State of recent cycles, newest first
  typedef struct packed {
    logic                        take;
    logic                        head;
    logic                        data;
    logic                        match;
    logic                        issue_ready;
    logic                        room;
    logic                        hold;
    logic                        order_hold;
    logic [LANES-1:0]            lane_hold;
    logic [LANES-1:0][SOURCES-1:0] reach;
  } moment_t;

  moment_t moment [4];
  int      sampler_leaf [4];

  // Hit-order block and the tags held behind it
  int order_block = BLOCK_NONE;
  int head_block = BLOCK_NONE;
  int blocked_now = BLOCK_NONE;
  int backlog = 0;
  bit fifo_full = 1'b0;

  // Sampler stall, kept while the beat ring has no room
  int stall_leaf = NONE;

  // Lane compare progress per sample
  bit [LANES-1:0] compared = '0;

  // Lane counts
  localparam int RUNNING = 0;
  localparam int COMPARES = 1;
  localparam int FILL_WAITS = 2;
  localparam int HISTORY_WAITS = 3;
  localparam int COLD = 4;
  localparam int DRY = 5;
  localparam int CAUGHT_UP = 6;
  localparam int LIVE_TWO = 7;
  localparam int STARTED = 8;
  localparam int OPENED = 9;
  localparam int RIDERS = 10;
  localparam int LANE_ITEMS = 11;

  string lane_heading [LANE_ITEMS] = '{"running", "compares", "fill", "history", "cold", "dry", "caught-up", "live2",
                                       "started", "opened", "riders"};

  // Match job window
  bit     packet_open = 1'b0;
  bit     window = 1'b0;
  int     job = 0;
  longint cycles = 0;
  longint beats = 0;
  longint bytes = 0;
  longint held = 0;
  longint idle = 0;
  longint overlap = 0;
  longint probe_faults = 0;
  longint leaf_count [LEAVES];
  longint lane_count [LANES][LANE_ITEMS];
  int     unclaimed_shown = 0;

  // Totals over closed windows, for the testbench check
  longint total_cycles = 0;
  longint total_bytes = 0;
  longint seen_cycles = 0;
  int     jobs_checked = 0;
  int     jobs_closed = 0;

  task automatic clear_window();
    cycles = 0;
    beats = 0;
    bytes = 0;
    held = 0;
    idle = 0;
    overlap = 0;
    probe_faults = 0;
    unclaimed_shown = 0;
    foreach (leaf_count[leaf]) leaf_count[leaf] = 0;
    foreach (lane_count[lane, item]) lane_count[lane][item] = 0;
  endtask

  // Resolve a hit-order block to the leaf of a bank credit wait
  function automatic int through_order();
    case (order_block)
      BLOCK_LANES: return head_block != BLOCK_NONE ? QUEUE_HEAD : QUEUE_DRAIN;
      BLOCK_RIDERS: return head_block != BLOCK_NONE ? RIDER_HEAD : RIDER_DRAIN;
      BLOCK_FULL: return head_block != BLOCK_NONE ? FULL_HEAD : FULL_DRAIN;
      BLOCK_GRANT: return head_block != BLOCK_NONE ? GRANT_HEAD : GRANT_DRAIN;
      default: return BANK_CREDITS;
    endcase
  endfunction

  // Find the first pending sample that the pick blocks
  function automatic int first_blocked();
    for (int j = 0; j < 16; j++) begin
      if (smp_block[j]) return j;
    end
    return NONE;
  endfunction

  // Claim one held cycle from the cycles before it
  function automatic int claim(input moment_t previous, input moment_t guard, input moment_t lanes);
    if (previous.take || !previous.head) return NO_CAUSE;
    if (previous.data && previous.match && previous.hold) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (!guard.lane_hold[lane]) continue;
        for (int source = 0; source < SOURCES; source++) begin
          if (lanes.reach[lane][source]) return SOURCES * lane + source;
        end
        return NO_CAUSE;
      end
      if (guard.order_hold) return GUARD_ORDER;
      return NO_CAUSE;
    end
    if (!previous.issue_ready) return JOB_WAIT;
    if (!previous.room) return sampler_leaf[1] == NONE ? BEAT_BACKLOG : sampler_leaf[1];
    return NO_CAUSE;
  endfunction

  // Pad a table field to its column
  function automatic string left(input string text, input int width);
    string padded;
    padded = text;
    while (padded.len() < width) padded = {padded, " "};
    return padded;
  endfunction

  function automatic string right(input string text, input int width);
    string padded;
    padded = text;
    while (padded.len() < width) padded = {" ", padded};
    return padded;
  endfunction

  function automatic string number(input longint value, input int width);
    return right($sformatf("%0d", value), width);
  endfunction

  function automatic string percent(input longint part, input longint whole);
    return right(whole == 0 ? "n/a" : $sformatf("%0.2f%%", 100.0 * real'(part) / real'(whole)), 9);
  endfunction

  function automatic string lost(input longint part, input longint whole);
    return right(whole == 0 ? "n/a" : $sformatf("%0.3f", real'(BEAT_BYTES * part) / real'(whole)), 12);
  endfunction

  // Print the window's tables
  task automatic report();
    longint by_cause [CAUSES];
    longint claimed;
    string  line;
    foreach (by_cause[cause]) by_cause[cause] = 0;
    claimed = 0;
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      int cause;
      cause = cause_of(leaf);
      by_cause[cause] = by_cause[cause] + leaf_count[leaf];
      claimed += leaf_count[leaf];
    end

    $display("account: match job %0d: %0d cycles from its first beat to its last, %0d beats accepted (%0d bytes, %0.3f bytes per cycle), %0d held, %0d without a beat offered",
             job, cycles, beats, bytes, real'(bytes) / real'(cycles), held, idle);
    $display("account: %s %s %s %s", left("cause", 16), right("cycles", 8), right("share", 9), right("bytes/cycle", 12));
    for (int cause = 0; cause < CAUSES; cause++) begin
      $display("account: %s %s %s %s", left(cause_name(cause), 16), number(by_cause[cause], 8),
                 percent(by_cause[cause], cycles), lost(by_cause[cause], cycles));
    end
    $display("account: %s %s %s %s", left("all held", 16), number(claimed, 8), percent(claimed, cycles), lost(claimed, cycles));
    $display("account: %0d held cycles had a history-guard hold and a full sampler ring at once", overlap);

    $display("account: detail %s %s %s", left("leaf", 52), right("cycles", 8), right("share", 9));
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      if (leaf_count[leaf] != 0)
        $display("account: detail %s %s %s", left(leaf_name(leaf), 52), number(leaf_count[leaf], 8),
                 percent(leaf_count[leaf], cycles));
    end

    line = left("lane", 4);
    foreach (lane_heading[item]) line = {line, " ", right(lane_heading[item], 9)};
    $display("account: lanes %s", line);
    for (int lane = 0; lane < LANES; lane++) begin
      line = left($sformatf("%0d", lane), 4);
      foreach (lane_heading[item]) line = {line, " ", number(lane_count[lane][item], 9)};
      $display("account: lanes %s", line);
    end
  endtask

  // Account each cycle
  always @(posedge clk) begin
    moment_t now;
    int      leaf;
    bit      held_now;
    bit      stalled;

    // record this cycle
    now.take = head_take;
    now.head = head_valid;
    now.data = head_data;
    now.match = head_match;
    now.issue_ready = head_issue_ready;
    now.room = head_room;
    now.hold = head_hold;
    now.order_hold = order_hold;
    now.lane_hold = lane_hold;
    for (int lane = 0; lane < LANES; lane++) begin
      now.reach[lane][0] = too_far(far_front[lane]);
      now.reach[lane][1] = too_far(far_wait[lane]);
      now.reach[lane][2] = too_far(far_offer[lane]);
    end
    for (int age = 3; age > 0; age--) begin
      moment[age] = moment[age - 1];
      sampler_leaf[age] = sampler_leaf[age - 1];
    end
    moment[0] = now;

    // note the hit order's block, then the sampler's stall, in this cycle
    // A block stays noted until the tags that were out when it last held have been released,
    // since every one of them waited behind it.
    blocked_now = BLOCK_NONE;
    if (order_busy && order_end && !order_free) begin
      blocked_now = fifo_full ? BLOCK_FULL : BLOCK_GRANT;
    end else if (order_found && order_hit && !(order_dispatch_free && order_free && |order_lane_free)) begin
      if (!order_dispatch_free || !(|order_lane_free)) blocked_now = (|lane_rider_hold) ? BLOCK_RIDERS : BLOCK_LANES;
      else blocked_now = fifo_full ? BLOCK_FULL : BLOCK_GRANT;
    end
    if (blocked_now != BLOCK_NONE) begin
      order_block = blocked_now;
      backlog = int'(smp_outstanding) + int'(smp_presented) - int'(smp_release);
    end else if (backlog > 0) begin
      backlog -= int'(smp_release);
    end
    if (backlog <= 0) order_block = BLOCK_NONE;
    if (blocked_now != BLOCK_NONE) head_block = blocked_now;
    else if (order_retire) head_block = BLOCK_NONE;
    fifo_full = order_valid && !order_fifo_room;

    stalled = smp_valid && !smp_complete;
    if (stalled) begin
      int blocked;
      blocked = first_blocked();
      if (blocked != NONE && !smp_bank_room[blocked])
        stall_leaf = through_order();
      else
        stall_leaf = BEAT_PICK;
    end else if (head_room) begin
      stall_leaf = NONE;
    end
    sampler_leaf[0] = stall_leaf;

    held_now = in_tvalid && !in_tready;

    if (!rst_n) begin
      if (window) $display("account: match job %0d: window cut by a reset, not counted", job);
      window = 1'b0;
      packet_open = 1'b0;
      compared = '0;
    end else begin
      // open the window on a match job's first accepted beat
      if (in_tvalid && in_tready && !packet_open && in_tuser == 2'd2) begin
        clear_window();
        window = 1'b1;
      end

      // count the cycle inside the window
      if (window) begin
        cycles++;
        if (in_tvalid && in_tready) begin
          beats++;
          bytes += $countones(in_tkeep);
        end else if (held_now) begin
          held++;
          leaf = claim(moment[1], moment[2], moment[3]);
          if (cause_of(leaf) != UNCLAIMED && cause_key(cause_of(leaf)) == blind) leaf = NO_CAUSE;
          leaf_count[leaf]++;
          if (moment[1].hold && !moment[1].room) overlap++;
          if (leaf == NO_CAUSE && unclaimed_shown < SHOWN) begin
            unclaimed_shown++;
            $display("account: unclaimed held cycle %0d of match job %0d, the cycle before: take %0d head %0d data %0d match %0d ready %0d room %0d hold %0d, guard lanes %b order %0d",
                     cycles, job, moment[1].take, moment[1].head, moment[1].data, moment[1].match, moment[1].issue_ready,
                     moment[1].room, moment[1].hold, moment[2].lane_hold, moment[2].order_hold);
          end
        end else begin
          idle++;
        end

        // check that the guard probes line up with the holds they explain
        if (moment[0].hold != ((|moment[1].lane_hold) || moment[1].order_hold)) probe_faults++;
        for (int lane = 0; lane < LANES; lane++) begin
          if (moment[0].lane_hold[lane] != (|moment[1].reach[lane])) probe_faults++;
        end

        for (int lane = 0; lane < LANES; lane++) begin
          bit lines_missing;
          lines_missing = step_valid[lane] && !step_dead[lane]
                          && ((step_need[lane][0] && !step_landed[lane][0]) || (step_need[lane][1] && !step_landed[lane][1]));
          lane_count[lane][RUNNING] += longint'(lane_running[lane]);
          lane_count[lane][COMPARES] += longint'(lane_compare[lane]);
          lane_count[lane][FILL_WAITS] += longint'(lane_line_read[lane] && lane_fill[lane]);
          lane_count[lane][HISTORY_WAITS] += longint'(!(lane_line_read[lane] && lane_fill[lane])
                                                      && lane_history_read[lane] && lane_history_busy[lane]);
          lane_count[lane][COLD] += longint'(lane_running[lane] && lines_missing && !compared[lane]);
          lane_count[lane][DRY] += longint'(lane_running[lane] && lines_missing && compared[lane]);
          lane_count[lane][CAUGHT_UP] += longint'(lane_running[lane] && step_valid[lane] && !step_dead[lane]
                                                  && !lines_missing && step_target[lane] && !step_written[lane]);
          lane_count[lane][LIVE_TWO] += longint'($countones(lane_live[lane]) >= 2);
          lane_count[lane][STARTED] += longint'(lane_start[lane]);
          lane_count[lane][OPENED] += longint'(lane_start[lane] && lane_opened[lane]);
          lane_count[lane][RIDERS] += longint'(lane_start[lane] && lane_ride[lane]);
        end
      end

      // track each lane's first compare read of its sample
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_start[lane]) compared[lane] = 1'b0;
        else if (lane_compare[lane]) compared[lane] = 1'b1;
      end

      // close the window on its last beat
      if (in_tvalid && in_tready) begin
        packet_open = !in_tlast;
        if (window && in_tlast) begin
          window = 1'b0;
          report();
          total_cycles += cycles;
          total_bytes += bytes;
          jobs_closed++;
          if (probe_faults != 0)
            $fatal(1, "account: FAIL match job %0d: %0d cycles in which a hold and the guard probes disagree", job,
                   probe_faults);
          if (leaf_count[NO_CAUSE] != 0)
            $fatal(1, "account: FAIL match job %0d: %0d held cycles that no cause claims", job,
                   leaf_count[NO_CAUSE]);
          job++;
        end
      end
    end

    // hold the windows to the testbench's own count of the match jobs
    if (tb_match_cycles != seen_cycles) begin
      seen_cycles = tb_match_cycles;
      if (tb_match_cycles != total_cycles || tb_match_bytes != total_bytes)
        $fatal(1, "account: FAIL the testbench counts %0d cycles and %0d bytes of match jobs, the windows here %0d and %0d",
               tb_match_cycles, tb_match_bytes, total_cycles, total_bytes);
      jobs_checked = jobs_closed;
      $display("account: %0d match jobs agree with the testbench: %0d cycles, %0d bytes", jobs_checked, total_cycles,
               total_bytes);
    end
  end

  initial begin
    foreach (sampler_leaf[age]) sampler_leaf[age] = NONE;
    foreach (moment[age]) moment[age] = '0;
  end

  final begin
    if (jobs_closed == 0)
      $display("account: FAIL no match job was accounted");
    else if (jobs_checked != jobs_closed)
      $display("account: FAIL %0d match jobs closed, %0d checked against the testbench", jobs_closed, jobs_checked);
    else
      $display("account: PASS %0d match jobs, every held cycle claimed", jobs_closed);
  end

endmodule
