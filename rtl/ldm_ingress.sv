// Ingress port, config and job sequencing
module ldm_ingress
  import ldm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // AXI4-Stream ingress
  input  logic                  in_tvalid,
  output logic                  in_tready,
  input  logic [127:0]          in_tdata,
  input  logic [15:0]           in_tkeep,
  input  logic                  in_tlast,
  input  logic [1:0]            in_tuser,

  // beat stream
  output logic                  ing_valid,
  output logic [127:0]          ing_data,
  output logic [4:0]            ing_count,
  output logic [1:0]            ing_kind,
  output logic                  ing_first,
  output logic                  ing_last,
  output logic [POS_W-1:0]      ing_pos,
  output logic [BEAT_W-1:0]     ing_beat,

  // configuration
  output logic [ADDR_W-1:0]     cfg_ref_base,
  output logic [POS_W-1:0]      cfg_ref_len,
  output logic [3:0]            cfg_rate_log,
  output logic [7:0]            cfg_min_match,

  // flow control and sequencing
  input  logic                  smp_room,
  input  logic [LANES-1:0]      lane_hold,
  output logic                  table_clear,
  input  logic                  table_clear_busy,
  input  logic                  axi_init_done,
  input  logic                  mrg_job_done,
  input  logic                  hsh_idle,
  input  logic                  smp_idle,
  input  logic                  tbl_idle,
  input  logic [LANES-1:0]      lane_idle,
  input  logic                  axi_idle,
  input  logic                  mrg_idle,
  output logic                  ingress_active,
  output logic                  ing_idle,
  output logic                  ing_init_done
);

  localparam logic [1:0] KIND_CONFIG = 2'd0;
  localparam logic [1:0] KIND_INSERT = 2'd1;
  localparam logic [1:0] KIND_MATCH = 2'd2;
  localparam int MATCH_JOBS = 4;
  localparam int SETTLE = 3;
  localparam int CONFIG_STAGES = 2;

  typedef enum logic [2:0] {
    START_CLEAR,
    WAIT_CLEAR,
    WAIT_INIT,
    RUN,
    PASS
  } state_t;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  keep;
    logic         last;
    logic [1:0]   user;
  } slot_t;

  // Count the valid bytes of a beat
  function automatic logic [4:0] keep_count(input logic [15:0] keep);
    keep_count = '0;
    for (int k = 0; k < 16; k++) begin
      if (keep[k])
        keep_count = 5'(k + 1);
    end
  endfunction

  // Port registers
  // Two slots load straight from the pins, so no logic sits between a port and its register.
  // The write slot loads whenever in_tready is high, valid or not, and in_tready is only high
  // while that slot is empty. The head is the older slot, picked after the registers by copies
  // of the read pointer, one per data byte and one for the rest.
  slot_t       slot [2];
  slot_t       head;
  slot_t       arriving;
  logic        write_slot;
  logic [16:0] read_slot;
  logic [1:0]  held;
  logic        accept;
  logic        take;
  logic [1:0]  held_next;
  logic        full_next;
  logic        head_valid;

  assign arriving = '{data: in_tdata, keep: in_tkeep, last: in_tlast, user: in_tuser};
  assign accept = in_tvalid && in_tready;
  assign full_next = (held == 2'd2 || (held == 2'd1 && accept)) && !take;
  assign head_valid = held != '0;

  // Step the slot count by table
  // The timing model writer drops a full adder's carry-to-sum arc, and an adder here put one on
  // in_tvalid's worst path, so the count of at most two slots is written without arithmetic.
  always_comb
    case ({accept, take})
      2'b10: held_next = held[0] ? 2'd2 : 2'd1;
      2'b01: held_next = held[1] ? 2'd1 : 2'd0;
      default: held_next = held;
    endcase

  always_comb begin
    head = read_slot[16] ? slot[1] : slot[0];
    for (int k = 0; k < 16; k++)
      head.data[8*k+:8] = read_slot[k] ? slot[1].data[8*k+:8] : slot[0].data[8*k+:8];
  end

  always_ff @(posedge clk) begin
    if (in_tready && !write_slot)
      slot[0] <= arriving;
    if (in_tready && write_slot)
      slot[1] <= arriving;
  end

  // Hold the unit status one cycle
  // The job-done pulse is held as well, so a retired job leaves match_jobs a cycle late,
  // which only holds back a new match job or the lane settings for that cycle. Here tbl_idle
  // covers the banks and the requests on their way to them, not the hit order.
  logic hold;
  logic front_idle;
  logic front_idle_before;
  logic back_idle;
  logic back_idle_before;
  logic job_done;

  always_ff @(posedge clk) begin
    job_done <= mrg_job_done && !rst;
    hold <= |lane_hold;
    front_idle <= hsh_idle && smp_idle && tbl_idle;
    front_idle_before <= front_idle;
    back_idle <= (&lane_idle) && axi_idle && mrg_idle;
    back_idle_before <= back_idle;
  end

  // Decode the head beat
  state_t              state;
  logic                in_packet;
  logic [1:0]          packet_kind;
  logic [POS_W-1:0]    position;
  logic [BEAT_W-1:0]   match_beat;
  logic [2:0]          match_jobs;
  logic                warm;
  logic [1:0]          front_wait;
  logic                lane_pending;
  logic [1:0]          lane_count;
  logic [1:0]          lane_wait;
  logic                first;
  logic [1:0]          kind;

  assign first = !in_packet;
  assign kind = first ? head.user : packet_kind;

  // Issue or drop the head beat
  // Match beats wait for the lanes and the sampler, insert beats for the sampler only. A new
  // match job also waits while four match jobs are in flight, so the 2-bit job number never
  // repeats among them, and until the lane settings of the last config have reached the
  // lanes. Nothing is issued until the unit clocks have had a cycle to open.
  logic data_beat;
  logic match_start;
  logic issue_ready;
  logic may_issue;
  logic drop;
  logic config_head;
  logic passed;
  logic apply_front;
  logic apply_lane;

  assign data_beat = kind == KIND_INSERT || kind == KIND_MATCH;
  assign match_start = kind == KIND_MATCH && first;
  assign issue_ready = state == RUN && head_valid && data_beat && warm && front_wait == '0
                       && (kind == KIND_INSERT || !hold)
                       && !(match_start && (match_jobs == 3'(MATCH_JOBS) || lane_pending || lane_wait != '0));
  assign may_issue = issue_ready && smp_room;
  assign drop = state == RUN && head_valid && !data_beat && !(kind == KIND_CONFIG && first);
  assign config_head = state == RUN && head_valid && kind == KIND_CONFIG && first && !lane_pending;
  assign apply_front = state == PASS && passed;
  assign take = may_issue || drop || apply_front;

  assign ing_valid = may_issue;
  assign ing_data = head.data;
  assign ing_count = keep_count(head.keep);
  assign ing_kind = kind;
  assign ing_first = first;
  assign ing_last = head.last;
  assign ing_pos = first ? '0 : position;
  assign ing_beat = match_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
      write_slot <= 1'b0;
      read_slot <= '0;
      in_tready <= 1'b0;
    end
    else begin
      held <= held_next;
      write_slot <= write_slot ^ accept;
      read_slot <= read_slot ^ {17{take}};
      in_tready <= ing_init_done && !full_next && !closed_next;
    end
  end

  // Close the port behind a config beat
  // The beat after a config beat must not be accepted, so the kind of the arriving first beat
  // and the pins' valid reach in_tready through two gates, like the slot count already does.
  // The port opens again when the table is ready for the next job.
  logic write_first;
  logic config_arrival;
  logic closed;
  logic closed_next;
  logic reopen;
  logic reopened;

  assign config_arrival = accept && write_first && in_tuser == KIND_CONFIG;
  assign closed_next = config_arrival || (closed && !reopen);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_first <= 1'b1;
      closed <= 1'b0;
      reopened <= 1'b0;
    end
    else begin
      if (accept)
        write_first <= in_tlast;
      closed <= closed_next;
      reopened <= reopen;
    end
  end

  // Track the packet, positions and match jobs
  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet <= 1'b0;
      packet_kind <= KIND_CONFIG;
      position <= '0;
      match_beat <= '0;
      match_jobs <= '0;
    end
    else begin
      if (take) begin
        in_packet <= !head.last;
        packet_kind <= kind;
        position <= first ? POS_W'(16) : position + POS_W'(16);
      end
      if (may_issue && kind == KIND_MATCH)
        match_beat <= match_beat + 1'b1;
      match_jobs <= match_jobs + 3'(may_issue && kind == KIND_MATCH && first) - 3'(job_done);
    end
  end

  // Hold issue until the new settings reach the outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      front_wait <= '0;
      lane_wait <= '0;
    end
    else begin
      if (apply_front)
        front_wait <= 2'(CONFIG_STAGES);
      else if (front_wait != '0)
        front_wait <= front_wait - 1'b1;
      if (apply_lane)
        lane_wait <= 2'(CONFIG_STAGES);
      else if (lane_wait != '0)
        lane_wait <= lane_wait - 1'b1;
    end
  end

  // Report activity for the clock gates
  // The port opens a cycle before the first beat reaches the head, so the cycle after the
  // reopen counts as active as well, and the unit clocks are open when that beat issues.
  assign ingress_active = head_valid || in_packet || match_jobs != '0 || state != RUN
                          || front_wait != '0 || lane_pending || lane_wait != '0 || closed || reopened;
  assign ing_idle = !ingress_active;

  always_ff @(posedge clk) begin
    if (rst)
      warm <= 1'b0;
    else
      warm <= ingress_active;
  end

  // Copy the config beat while the table passes
  // The head stays put until apply_front, which comes three or more cycles into PASS, so the
  // copy is current by then. The head data bits also run to the gear lookups and the lanes,
  // and the copy keeps those far flops off the clamp and in_tready logic. The lane settings
  // wait in the copy until the lanes have drained, and no config enters PASS meanwhile.
  logic              beat_clear;
  logic [7:0]        beat_min_match;
  logic [3:0]        beat_rate_log;
  logic [POS_W-1:0]  beat_ref_len;
  logic [33:0]       beat_base_line;

  always_ff @(posedge clk) begin
    if (state == PASS) begin
      beat_clear <= head.data[80];
      beat_min_match <= head.data[79:72];
      beat_rate_log <= head.data[67:64];
      beat_ref_len <= head.data[63:40];
      beat_base_line <= head.data[39:6];
    end
  end

  // Reopen the port
  // After a clear the port opens as the table's busy flag falls, a few rows before the end,
  // so that the first beat's requests reach the banks just after their last clear write. The
  // flag is registered here first, because it comes from the table and reaches in_tready.
  // Without a clear the port opens a cycle after the table settings, so the first beat meets
  // the end of front_wait at the head.
  logic clear_busy;
  logic clear_done;

  always_ff @(posedge clk) begin
    if (rst)
      clear_busy <= 1'b1;
    else
      clear_busy <= table_clear_busy;
  end

  assign clear_done = state == WAIT_CLEAR && wait_count == 2'(SETTLE) && !clear_busy;
  assign reopen = clear_done || (state == RUN && front_wait == 2'(CONFIG_STAGES));

  // Sequence reset init, table settings and clear
  // A config beat waits at the head until every earlier job has left the hash, the sampler
  // and the banks. The idle inputs arrive a cycle late, so they are only read after SETTLE
  // cycles in PASS and must hold for two cycles in a row.
  logic [1:0] wait_count;

  assign passed = wait_count == 2'(SETTLE) && front_idle && front_idle_before;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= START_CLEAR;
      wait_count <= '0;
      table_clear <= 1'b0;
      ing_init_done <= 1'b0;
    end
    else begin
      table_clear <= 1'b0;
      case (state)
        START_CLEAR: begin
          table_clear <= 1'b1;
          wait_count <= '0;
          state <= WAIT_CLEAR;
        end
        WAIT_CLEAR: begin
          if (wait_count != 2'(SETTLE))
            wait_count <= wait_count + 1'b1;
          else if (!clear_busy)
            state <= ing_init_done ? RUN : WAIT_INIT;
        end
        WAIT_INIT: begin
          if (axi_init_done) begin
            ing_init_done <= 1'b1;
            state <= RUN;
          end
        end
        RUN: begin
          wait_count <= '0;
          if (config_head)
            state <= PASS;
        end
        PASS: begin
          if (wait_count != 2'(SETTLE))
            wait_count <= wait_count + 1'b1;
          if (apply_front)
            state <= beat_clear ? START_CLEAR : RUN;
        end
        default: state <= RUN;
      endcase
    end
  end

  // Hold the lane settings until the lanes have drained
  // Every earlier match job must have sent its last sequence, and the lanes, the read master
  // and the merger must be idle, read after SETTLE cycles and for two cycles in a row.
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_pending <= 1'b0;
      lane_count <= '0;
    end
    else begin
      if (apply_front)
        lane_pending <= 1'b1;
      else if (apply_lane)
        lane_pending <= 1'b0;
      if (apply_front)
        lane_count <= '0;
      else if (lane_count != 2'(SETTLE))
        lane_count <= lane_count + 1'b1;
    end
  end

  assign apply_lane = lane_pending && lane_count == 2'(SETTLE) && back_idle && back_idle_before
                      && match_jobs == '0;

  // Apply a config packet
  // Values out of range are clamped; the low six bits of the base are ignored. The rate is
  // written with the table settings, the other values with the lane settings.
  // Only the base's line and the bits that a clamped length can use are stored.
  localparam int REF_LEN_W = $clog2(MAX_REF_LEN) + 1;

  typedef struct packed {
    logic [ADDR_W-1:6] ref_base;
    logic [REF_LEN_W-1:0] ref_len;
    logic [3:0]        rate_log;
    logic [7:0]        min_match;
  } config_t;

  config_t config_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      config_value.ref_base <= '0;
      config_value.ref_len <= '0;
      config_value.rate_log <= RATE_LOG_RESET;
      config_value.min_match <= MIN_MATCH_RESET;
    end
    else begin
      if (apply_front) begin
        if (beat_rate_log < 4'd6)
          config_value.rate_log <= 4'd6;
        else if (beat_rate_log > 4'd8)
          config_value.rate_log <= 4'd8;
        else
          config_value.rate_log <= beat_rate_log;
      end
      if (apply_lane) begin
        config_value.ref_base <= beat_base_line;
        if (beat_ref_len > POS_W'(MAX_REF_LEN))
          config_value.ref_len <= REF_LEN_W'(MAX_REF_LEN);
        else
          config_value.ref_len <= REF_LEN_W'(beat_ref_len);
        if (beat_min_match < 8'd32)
          config_value.min_match <= 8'd32;
        else
          config_value.min_match <= beat_min_match;
      end
    end
  end

  // Carry the configuration to its far consumers
  // The lanes and the merger sit across the die, so the values pass CONFIG_STAGES more
  // registers that the placer can spread along the way. No reset is needed because the
  // stages fill during reset, and issue waits after each write until they have settled.
  config_t [CONFIG_STAGES-1:0] config_stage;

  always_ff @(posedge clk) begin
    config_stage[0] <= config_value;
    for (int s = 1; s < CONFIG_STAGES; s++)
      config_stage[s] <= config_stage[s-1];
  end

  assign cfg_ref_base = {config_stage[CONFIG_STAGES-1].ref_base, 6'd0};
  assign cfg_ref_len = POS_W'(config_stage[CONFIG_STAGES-1].ref_len);
  assign cfg_rate_log = config_stage[CONFIG_STAGES-1].rate_log;
  assign cfg_min_match = config_stage[CONFIG_STAGES-1].min_match;

  // Beats of a packet carry full keep except the last, whose keep is contiguous from bit 0
  always_ff @(posedge clk) begin
    if (!rst && head_valid && take && data_beat) begin
      assert (head.last ? (head.keep != '0 && (head.keep & (head.keep + 1'b1)) == '0) : &head.keep)
      else $error("beat with tkeep %h, tlast %0b", head.keep, head.last);
    end
    if (!rst) begin
      assert (!(in_tready && held == 2'd2))
      else $error("port ready with both slots held");
      assert (!(take && !head_valid))
      else $error("head taken with no beat held");
      assert (read_slot == '0 || read_slot == '1)
      else $error("read pointer copies differ");
    end
    if (!rst)
      assert (!(job_done && match_jobs == '0))
      else $error("match job retired with none in flight");

  end

endmodule
