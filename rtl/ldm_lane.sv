// Match lane
module ldm_lane
  import ldm_pkg::*;
#(
  parameter int LANE = 0,
  parameter int QDEPTH = LANE_QUEUE
) (
  input  logic                clk,
  input  logic                rst,

  input  logic [ADDR_W-1:0]   cfg_ref_base,
  input  logic [POS_W-1:0]    cfg_ref_len,
  input  logic [7:0]          cfg_min_match,

  input  logic                ing_valid,
  input  logic [127:0]        ing_data,
  input  logic [4:0]          ing_count,
  input  logic [1:0]          ing_kind,
  input  logic                ing_first,
  input  logic                ing_last,
  input  logic [POS_W-1:0]    ing_pos,
  input  logic [BEAT_W-1:0]   ing_beat,

  input  logic                dsp_valid,
  output logic                dsp_ready,
  output logic                dsp_room,
  output logic [$clog2(QDEPTH):0] dsp_pending,
  input  logic [POS_W-1:0]    dsp_t,
  input  logic [BEAT_W-1:0]   dsp_beat,
  input  logic [1:0]          dsp_job,
  input  logic [4*REF_W-1:0]  dsp_ref,
  input  logic [3:0]          dsp_mask,

  input  logic                frontier_valid,
  input  logic [POS_W-1:0]    frontier,
  input  logic [1:0]          frontier_job,
  input  logic                frontier_sure,
  input  logic [1:0]          frontier_lane,

  output logic                res_valid,
  input  logic                res_ready,
  output logic [1:0]          res_kind,
  output logic [POS_W-1:0]    res_start,
  output logic [POS_W-1:0]    res_end,
  output logic [REF_W-1:0]    res_ref_start,
  output logic [POS_W-1:0]    res_t,
  output logic                sure_valid,
  output logic [POS_W-1:0]    sure_end,
  output logic [POS_W-1:0]    sure_t,

  output logic                lane_hold,

  output logic                lar_valid,
  input  logic                lar_ready,
  output logic [ADDR_W-1:0]   lar_addr,
  output logic [1:0]          lar_len,
  input  logic                lr_next,
  input  logic                lr_valid,
  input  logic [511:0]        lr_data,
  input  logic                lr_last,
  input  logic                lr_err,

  output logic                lane_idle
);

  localparam int IDX_W = $clog2(QDEPTH);

  // Beat numbers inside the lane keep 12 bits: every distance the lane compares is well
  // under 2,048 beats.
  localparam int HB_W = 12;

  // Margin of the hold in beats. The newest beat counted was issued two cycles earlier, and
  // four more can be issued before the ingress hold register stops the next one, so a margin
  // of 5 is the least that keeps the oldest needed beat. The other 3 are for registers added
  // between the ingress and the hold.
  localparam int HOLD_MARGIN = 8;
  localparam int HOLD_LIMIT = 512 - HOLD_MARGIN;

  // Local copies of the configuration. It changes only while every lane is idle, so the
  // cycle of delay is harmless. The registers take the long wire from the ingress, and the
  // fetch keeps its own copies of the base beside the read port.
  // A clamped reference length fits in REF_LEN_W bits, so only those are registered.
  localparam int REF_LEN_W = $clog2(MAX_REF_LEN) + 1;

  logic [33:0]      line_base;
  logic [REF_LEN_W-1:0] ref_len_short;
  logic [POS_W-1:0] ref_len;
  logic [15:0]      last_line;
  logic             ref_any;
  logic [7:0]       min_match;

  assign ref_len = POS_W'(ref_len_short);

  always_ff @(posedge clk) begin
    line_base <= cfg_ref_base[39:6];
    ref_len_short <= cfg_ref_len[REF_LEN_W-1:0];
    min_match <= cfg_min_match;
    last_line <= 16'((ref_len - POS_W'(1)) >> 6);
    ref_any <= ref_len != '0;
  end

  // frontier taken from this lane's own sure end
  logic front_own;
  assign front_own = frontier_sure && frontier_lane == 2'(LANE);

  // target history
  logic              hist_req;
  logic              hist_rd;
  logic [8:0]        hist_beat;
  logic [1:0]        hist_busy;
  logic [127:0]      hist_data;
  logic              hist_seen;
  logic [HB_W-1:0]   hist_written;
  logic [HB_W-1:0]   hist_last_beat;
  logic [3:0]        end_valid;
  logic [4*POS_W-1:0] end_len;
  logic              hist_begin;
  logic [1:0]        hist_begin_job;
  logic              hist_pending;

  ldm_lane_history #(
    .HB_W(HB_W)
  ) u_history (
    .clk,
    .rst,
    .ing_valid,
    .ing_data,
    .ing_count,
    .ing_kind,
    .ing_first,
    .ing_last,
    .ing_pos,
    .ing_beat  (ing_beat[HB_W-1:0]),
    .rd_valid  (hist_req),
    .rd_beat   (hist_beat),
    .bank_busy (hist_busy),
    .rd_data   (hist_data),
    .seen      (hist_seen),
    .written_beat (hist_written),
    .last_beat (hist_last_beat),
    .end_valid,
    .end_len,
    .begin_valid (hist_begin),
    .begin_job (hist_begin_job),
    .busy      (hist_pending)
  );

  // beats of the offered sample: job position 0 (the beat holding p less p / 16) and the start
  // of its backward window (the beat holding p less 17 or 18 beats, or job position 0)
  logic [HB_W-1:0] offer_beat0;
  logic [HB_W-1:0] offer_window;

  always_comb begin
    logic [4:0] back;
    back = 5'd17 + 5'(dsp_t[3:0] != 4'd0) - 5'(dsp_t[3:0] == 4'd15);
    offer_beat0 = dsp_beat[HB_W-1:0] - HB_W'(dsp_t[23:4]) - HB_W'(1) - HB_W'(dsp_t[3:0] != 4'd0);
    offer_window = (dsp_t[23:8] == '0) ? offer_beat0 : dsp_beat[HB_W-1:0] - HB_W'(back);
  end


  // sample queue
  logic               act_start;
  logic [POS_W-1:0]   act_t;
  logic [HB_W-1:0]    act_beat0;
  logic [1:0]         act_job;
  logic [4*REF_W-1:0] act_ref;
  logic [3:0]         act_mask;
  logic [POS_W-1:0]   open_t;
  logic [4*REF_W-1:0] open_ref;
  logic [3:0]         open_mask;
  logic               act_abort;
  logic               act_inherit;
  logic               act_wide;
  logic               act_ride;
  logic               act_inside;
  logic [1:0]         ride_from;
  logic [1:0]         ride_to;
  logic [POS_W-1:0]   stop_pos;
  logic               pf_go;
  logic               pf_cancel;
  logic               stream_kept;
  logic               act_ctx;
  logic               scan_done;
  logic [1:0]         scan_kind;
  logic [POS_W-1:0]   scan_start;
  logic [POS_W-1:0]   scan_end;
  logic [REF_W-1:0]   scan_ref_start;
  logic               wait_valid;
  logic [HB_W-1:0]    wait_window;
  logic               act_is_head;
  logic               queue_empty;
  logic               scan_busy;
  logic               scan_sure;

  ldm_lane_queue #(
    .DEPTH(QDEPTH),
    .RIDERS(LANE_RIDERS),
    .HB_W(HB_W)
  ) u_queue (
    .clk,
    .rst,
    .dsp_valid,
    .dsp_ready,
    .dsp_room,
    .dsp_t,
    .dsp_beat0  (offer_beat0),
    .dsp_job,
    .dsp_ref,
    .dsp_mask,
    .frontier_valid,
    .frontier,
    .frontier_job,
    .frontier_own   (front_own),
    .begin_valid    (hist_begin),
    .begin_job      (hist_begin_job),
    .act_start,
    .act_t,
    .act_beat0,
    .act_job,
    .act_ref,
    .act_mask,
    .open_t,
    .open_ref,
    .open_mask,
    .act_abort,
    .act_inherit,
    .act_wide,
    .act_ride,
    .act_inside,
    .ride_from,
    .ride_to,
    .stop_pos,
    .pf_go,
    .pf_cancel,
    .stream_kept,
    .scan_running   (scan_busy),
    .scan_sure,
    .scan_done,
    .scan_kind,
    .scan_start,
    .scan_end,
    .scan_ref_start,
    .wait_valid,
    .wait_window,
    .act_is_head,
    .res_valid,
    .res_ready,
    .res_kind,
    .res_start,
    .res_end,
    .res_ref_start,
    .res_t,
    .pending        (dsp_pending),
    .queue_empty
  );

  // reference reads and line buffer fill
  logic [3:0]         cand_live;
  logic [4*26-1:0]    cand_diff;
  logic [4*POS_W-1:0] cand_low;
  logic [1:0]         part_mode;
  logic [4*2-1:0]     cand_part;
  logic [19:0]        front_beat;
  logic [4*16-1:0]    req_line;
  logic [63:0]        slot_valid;
  logic [63:0]        slot_err;
  logic               fill_we;
  logic [5:0]         fill_slot;
  logic               fetch_busy;
  logic               fetch_finish;
  logic               fill_soon;

  // The fetch learns of a finished or dropped sample one cycle late, because the drop compares
  // the frontier with every queue entry. A burst issued in that cycle is dropped on arrival
  // like every other outstanding burst, and the next sample starts a cycle later still.
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_finish <= 1'b0;
    end else begin
      fetch_finish <= (scan_done || act_abort) && !stream_kept;
    end
  end

  ldm_lane_fetch u_fetch (
    .clk,
    .rst,
    .line_base,
    .last_line,
    .ref_any,
    .start      (act_start),
    .start_inherit (act_inherit),
    .start_wide (act_wide),
    .start_ride (act_ride),
    .ride_from,
    .ride_to,
    .start_job  (act_job),
    .job_begin  (ing_valid && ing_first),
    .finish     (fetch_finish),
    .act_ctx,
    .cand_live,
    .cand_diff,
    .cand_low,
    .part_mode,
    .cand_part,
    .front_beat,
    .req_line,
    .pf_go,
    .pf_cancel,
    .pf_t       (open_t),
    .pf_ref     (open_ref),
    .pf_mask    (open_mask),
    .slot_valid,
    .slot_err,
    .fill_we,
    .fill_slot,
    .lar_valid,
    .lar_ready,
    .lar_addr,
    .lar_len,
    .lr_next,
    .lr_valid,
    .lr_last,
    .lr_err,
    .working    (scan_busy),
    .fill_soon,
    .busy       (fetch_busy)
  );

  // extension engine
  logic [1:0]   lb_req;
  logic [1:0]   lb_rd;
  logic [5:0]   lb_addr [2];
  logic [255:0] lb_data [2];
  logic         hold_valid;
  logic [HB_W-1:0]   hold_beat;

  ldm_lane_scan #(
    .HB_W(HB_W)
  ) u_scan (
    .clk,
    .rst,
    .line_base      (line_base[5:0]),
    .ref_len,
    .min_match,
    .start          (act_start),
    .start_ride     (act_ride),
    .start_inside   (act_inside),
    .abort          (act_abort),
    .act_t,
    .act_beat0,
    .act_job,
    .act_ref,
    .act_mask,
    .hist_seen,
    .hist_written,
    .hist_newest    (hist_last_beat),
    .end_valid,
    .end_len,
    .hist_busy,
    .hist_req,
    .hist_rd,
    .hist_beat,
    .hist_data,
    .cand_live,
    .cand_diff,
    .cand_low,
    .part_mode,
    .act_ctx,
    .cand_part,
    .front_beat,
    .req_line,
    .slot_valid,
    .slot_err,
    .fill_soon,
    .lb_req,
    .lb_rd,
    .lb_addr,
    .lb_data,
    .done           (scan_done),
    .done_kind      (scan_kind),
    .done_start     (scan_start),
    .done_end       (scan_end),
    .done_ref_start (scan_ref_start),
    .sure_valid     (scan_sure),
    .sure_end,
    .sure_t,
    .stop_pos,
    .hold_valid,
    .hold_beat,
    .busy           (scan_busy)
  );

  assign sure_valid = scan_sure && act_is_head;

  // line buffer macros: low and high 32 bytes of each line
  for (genvar half = 0; half < 2; half++) begin : g_line
    ldm_sram_64x256 u_ram (
      .clk   (clk),
      .ce    (fill_we || lb_req[half]),
      .we    (fill_we),
      .addr  (fill_we ? fill_slot : lb_addr[half]),
      .wdata (lr_data[256*half +: 256]),
      .rdata (lb_data[half])
    );
  end

  // hold the ingress for the oldest target beat still to be read
  // The three sources are registered, then their distances to the newest beat are taken in
  // two halves and registered, so the hold reacts two cycles later than the state it protects
  // and the margin counts both.
  localparam int HALF = HB_W / 2;

  typedef struct packed {
    logic            watch;
    logic [HALF:0]   low;
    logic [HALF-1:0] high;
    logic [HALF-1:0] high_borrow;
  } distance_t;

  function automatic distance_t measure(input logic watch, input logic [HB_W-1:0] newest,
                                        input logic [HB_W-1:0] oldest);
    distance_t d;
    d.watch = watch;
    d.low = (HALF+1)'(newest[HALF-1:0]) - (HALF+1)'(oldest[HALF-1:0]);
    d.high = newest[HB_W-1:HALF] - oldest[HB_W-1:HALF];
    d.high_borrow = newest[HB_W-1:HALF] - oldest[HB_W-1:HALF] - HALF'(1);
    return d;
  endfunction

  function automatic logic too_far(input distance_t d);
    logic [HB_W-1:0] distance;
    distance = {d.low[HALF] ? d.high_borrow : d.high, d.low[HALF-1:0]};
    return d.watch && distance >= HB_W'(HOLD_LIMIT) && !distance[HB_W-1];
  endfunction

  logic            watch_scan;
  logic            watch_wait;
  logic            watch_offer;
  logic            offer_seen;
  logic [HB_W-1:0] offer_beat;
  logic [HB_W-1:0] beat_scan;
  logic [HB_W-1:0] beat_wait;
  logic [HB_W-1:0] beat_offer;
  distance_t       far_scan;
  distance_t       far_wait;
  distance_t       far_offer;

  always_ff @(posedge clk) begin
    if (rst) begin
      watch_scan <= 1'b0;
      watch_wait <= 1'b0;
      watch_offer <= 1'b0;
      offer_seen <= 1'b0;
      far_scan.watch <= 1'b0;
      far_wait.watch <= 1'b0;
      far_offer.watch <= 1'b0;
      lane_hold <= 1'b0;
    end else begin
      watch_scan <= hold_valid;
      watch_wait <= wait_valid;
      offer_seen <= dsp_valid;
      watch_offer <= offer_seen;
      far_scan <= measure(watch_scan, hist_last_beat, beat_scan);
      far_wait <= measure(watch_wait, hist_last_beat, beat_wait);
      far_offer <= measure(watch_offer, hist_last_beat, beat_offer);
      lane_hold <= too_far(far_scan) || too_far(far_wait) || too_far(far_offer);
    end
    beat_scan <= hold_beat;
    beat_wait <= wait_window;
    offer_beat <= offer_window;
    beat_offer <= offer_beat;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_idle <= 1'b0;
    end else begin
      lane_idle <= queue_empty && !fetch_busy && !hist_pending && !scan_busy && !dsp_valid;
    end
  end

  // checks, from the first reset on
  // Arm the checks at the first edge in reset. The flag is two-state, so it starts at 0 in
  // every simulation, while rst comes from a chain without reset and is unknown until then.
  bit checking;

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking && !rst) begin
      assert (!(fill_we && !fill_soon))
        else $error("lane %0d: line write without notice", LANE);
      assert (!(fill_we && lb_rd != '0))
        else $error("lane %0d: line read collides with a write", LANE);
      assert (!(hist_rd && hist_busy[hist_beat[0]]))
        else $error("lane %0d: history read takes the macro being written", LANE);
    end
  end

endmodule
