// Lane line buffer pages, candidate contexts and reference reads
module ldm_lane_lines
  import ldm_pkg::*;
#(
  parameter int QDEPTH = 8,
  parameter int IDX_W = $clog2(QDEPTH),
  parameter int PREFETCH_RESERVE = 10
) (
  input  logic                clk,
  input  logic                rst,

  input  logic [ADDR_W-1:0]   cfg_ref_base,
  input  logic [POS_W-1:0]    cfg_ref_len,

  // context allocation, one candidate per cycle in sample order
  output logic [IDX_W-1:0]    alc_idx,
  input  logic                alc_exists,
  input  logic                alc_live,
  input  logic [POS_W-1:0]    alc_t,
  input  logic [4*REF_W-1:0]  alc_ref,
  input  logic [3:0]          alc_mask,
  output logic                alc_done,
  output logic [2:0]          alc_base,
  input  logic [QDEPTH-1:0]   resolve_now,
  input  logic                act_valid,
  input  logic [IDX_W-1:0]    act_idx,

  // scan consumption
  input  logic                free_valid,
  input  logic [2:0]          free_ctx,
  input  logic                stop_valid,
  input  logic [2:0]          stop_ctx,

  // page lists for the scan
  output logic [8*4-1:0]      ctx_head_page,
  output logic [8*4-1:0]      ctx_next_page,
  output logic [8*14-1:0]     ctx_head_grp,
  output logic [8*5-1:0]      ctx_pages,
  output logic [63:0]         slot_valid,
  output logic [63:0]         slot_err,

  // line buffer fill
  output logic                fill_we,
  output logic [5:0]          fill_slot,

  // read requests and beats
  output logic                lar_valid,
  input  logic                lar_ready,
  output logic [ADDR_W-1:0]   lar_addr,
  output logic [1:0]          lar_len,
  input  logic                lr_valid,
  input  logic                lr_last,
  input  logic                lr_err,

  output logic                busy
);

  localparam int NCTX = 8;
  localparam int NPAGE = 16;
  localparam int NBURST = 16;

  // reference geometry
  logic [33:0] line_base;
  logic [1:0]  line_phase;
  logic        ref_any;
  logic [15:0] last_line;

  assign line_base = cfg_ref_base[39:6];
  assign line_phase = cfg_ref_base[7:6];
  assign ref_any = cfg_ref_len != '0;
  assign last_line = 16'((cfg_ref_len - POS_W'(1)) >> 6);

  // contexts
  logic        ctx_busy [NCTX];
  logic        ctx_dead [NCTX];
  logic [IDX_W-1:0] ctx_entry [NCTX];
  logic [15:0] ctx_line [NCTX];
  logic [15:0] ctx_limit [NCTX];
  logic [3:0]  head_page [NCTX];
  logic [3:0]  tail_page [NCTX];
  logic [13:0] head_grp [NCTX];
  logic [4:0]  pages [NCTX];
  logic [3:0]  consumed [NCTX];
  logic [2:0]  ctx_head;
  logic [2:0]  ctx_tail;
  logic [3:0]  ctx_count;

  // pages
  logic [NPAGE-1:0] page_free;
  logic [3:0]       page_owner [NPAGE];
  logic [3:0]       page_link [NPAGE];
  logic [4:0]       free_count;

  always_comb begin
    free_count = '0;
    for (int pg = 0; pg < NPAGE; pg++) begin
      free_count = free_count + 5'(page_free[pg]);
    end
  end

  for (genvar c = 0; c < NCTX; c++) begin : g_out
    assign ctx_head_page[4*c +: 4] = head_page[c];
    assign ctx_next_page[4*c +: 4] = page_link[head_page[c]];
    assign ctx_head_grp[14*c +: 14] = head_grp[c];
    assign ctx_pages[5*c +: 5] = pages[c];
  end

  // allocation
  logic       alc_loaded;
  logic [3:0] alc_left;
  logic [3:0] left_now;
  logic [3:0] pick;
  logic [1:0] pick_cand;
  logic       alc_new;
  logic       alc_skip;

  assign left_now = alc_loaded ? alc_left : alc_mask;

  always_comb begin
    pick = '0;
    pick_cand = '0;
    for (int k = 3; k >= 0; k--) begin
      if (left_now[k]) begin
        pick = 4'b0001 << k;
        pick_cand = 2'(k);
      end
    end
  end

  assign alc_skip = alc_exists && !alc_live;
  assign alc_new = alc_live && left_now != '0 && ctx_count != 4'(NCTX);
  assign alc_done = alc_live && ((left_now & ~pick) == '0) && (left_now == '0 || alc_new);

  always_ff @(posedge clk) begin
    if (rst) begin
      alc_idx <= '0;
      alc_loaded <= 1'b0;
      alc_left <= '0;
    end else if (alc_done || alc_skip) begin
      alc_idx <= alc_idx + IDX_W'(1);
      alc_loaded <= 1'b0;
    end else if (alc_new) begin
      alc_loaded <= 1'b1;
      alc_left <= left_now & ~pick;
    end
  end

  logic [2:0] alc_base_q;

  always_ff @(posedge clk) begin
    if (alc_live && !alc_loaded) begin
      alc_base_q <= ctx_tail;
    end
  end

  assign alc_base = alc_loaded ? alc_base_q : ctx_tail;

  // first line of the new context: the backward window starts at r - min(255, t, r)
  logic [REF_W-1:0] new_ref;
  logic [7:0]       new_back;
  logic [REF_W-1:0] new_low;
  logic [15:0]      new_line;
  logic [15:0]      new_limit;

  always_comb begin
    new_ref = alc_ref[REF_W*pick_cand +: REF_W];
    new_back = 8'd255;
    if (alc_t < POS_W'(255)) begin
      new_back = 8'(alc_t);
    end
    if (new_ref < REF_W'(new_back)) begin
      new_back = 8'(new_ref);
    end
    new_low = new_ref - REF_W'(new_back);
    new_line = 16'(new_low >> 6);
    new_limit = 16'((22'(new_ref) + 22'd63) >> 6);
  end

  function automatic logic [13:0] group_of(input logic [15:0] line, input logic [1:0] phase);
    logic [16:0] sum;
    sum = 17'(line) + 17'(phase);
    return sum[15:2];
  endfunction

  // fetch choice: running contexts first, fewest pages first, then prefetch in ring order
  logic [NCTX-1:0] ctx_active;
  logic [NCTX-1:0] want;
  logic [NCTX-1:0] new_page;

  always_comb begin
    for (int c = 0; c < NCTX; c++) begin
      logic [1:0]  phase_in;
      logic [16:0] line_sum;
      logic        room;
      line_sum = 17'(ctx_line[c]) + 17'(line_phase);
      phase_in = line_sum[1:0];
      ctx_active[c] = act_valid && ctx_entry[c] == act_idx;
      new_page[c] = pages[c] == '0 || phase_in == 2'd0;
      if (ctx_active[c]) begin
        room = !new_page[c] || (free_count != '0 && {1'b0, pages[c]} < 6'd2 + 6'(consumed[c]));
      end else begin
        room = (!new_page[c] || free_count > 5'(PREFETCH_RESERVE)) && ctx_line[c] <= ctx_limit[c];
      end
      want[c] = ctx_busy[c] && !ctx_dead[c] && ref_any && ctx_line[c] <= last_line && room;
    end
  end

  logic       issue;
  logic       fifo_full;
  logic       chosen;
  logic [2:0] choice;

  always_comb begin
    logic [4:0] best_pages;
    chosen = 1'b0;
    choice = '0;
    best_pages = 5'd31;
    for (int step = 0; step < NCTX; step++) begin
      logic [2:0] c;
      c = ctx_head + 3'(step);
      if (want[c] && ctx_active[c] && pages[c] < best_pages) begin
        chosen = 1'b1;
        choice = c;
        best_pages = pages[c];
      end
    end
    if (!chosen) begin
      for (int step = NCTX - 1; step >= 0; step--) begin
        logic [2:0] c;
        c = ctx_head + 3'(step);
        if (want[c]) begin
          chosen = 1'b1;
          choice = c;
        end
      end
    end
  end

  assign issue = chosen && !fifo_full && (!lar_valid || lar_ready);

  // burst of the chosen context, up to the group end, the reference end and the prefetch limit
  logic [15:0] burst_line;
  logic [1:0]  burst_first;
  logic [2:0]  burst_count;
  logic        burst_new;
  logic [3:0]  alloc_page;

  always_comb begin
    logic [16:0] line_sum;
    logic [15:0] to_end;
    logic [15:0] to_limit;
    burst_line = ctx_line[choice];
    line_sum = 17'(burst_line) + 17'(line_phase);
    burst_first = line_sum[1:0];
    burst_count = 3'd4 - 3'(burst_first);
    to_end = last_line - burst_line;
    to_limit = ctx_limit[choice] - burst_line;
    if (to_end < 16'(burst_count - 3'd1)) begin
      burst_count = 3'(to_end) + 3'd1;
    end
    if (!ctx_active[choice] && to_limit < 16'(burst_count - 3'd1)) begin
      burst_count = 3'(to_limit) + 3'd1;
    end
    burst_new = new_page[choice];
    alloc_page = '0;
    for (int pg = NPAGE - 1; pg >= 0; pg--) begin
      if (page_free[pg]) begin
        alloc_page = 4'(pg);
      end
    end
  end

  logic [3:0] burst_page;
  assign burst_page = burst_new ? alloc_page : tail_page[choice];

  // release the pages of one retired context per cycle
  logic       release_any;
  logic [2:0] release_ctx;

  always_comb begin
    release_any = 1'b0;
    release_ctx = '0;
    for (int c = NCTX - 1; c >= 0; c--) begin
      if (ctx_busy[c] && ctx_dead[c] && pages[c] != '0) begin
        release_any = 1'b1;
        release_ctx = 3'(c);
      end
    end
  end

  logic             consume;
  logic [3:0]       consume_page;
  logic [NPAGE-1:0] freed;

  assign consume = free_valid && ctx_busy[free_ctx] && !ctx_dead[free_ctx];
  assign consume_page = head_page[free_ctx];

  always_comb begin
    freed = '0;
    if (consume) begin
      freed[consume_page] = 1'b1;
    end
    for (int pg = 0; pg < NPAGE; pg++) begin
      if (release_any && !page_free[pg] && page_owner[pg] == {1'b0, release_ctx}) begin
        freed[pg] = 1'b1;
      end
    end
  end

  logic reclaim;
  assign reclaim = ctx_busy[ctx_head] && ctx_dead[ctx_head] && pages[ctx_head] == '0;

  // context and page state
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < NCTX; c++) begin
        ctx_busy[c] <= 1'b0;
        ctx_dead[c] <= 1'b0;
        pages[c] <= '0;
      end
      page_free <= '1;
      ctx_head <= '0;
      ctx_tail <= '0;
      ctx_count <= '0;
    end else begin
      page_free <= page_free | freed;

      for (int c = 0; c < NCTX; c++) begin
        if (ctx_busy[c] && resolve_now[ctx_entry[c]]) begin
          ctx_dead[c] <= 1'b1;
        end
      end
      if (stop_valid) begin
        ctx_dead[stop_ctx] <= 1'b1;
      end

      if (consume) begin
        head_page[free_ctx] <= page_link[consume_page];
        head_grp[free_ctx] <= head_grp[free_ctx] + 14'd1;
        if (consumed[free_ctx] != 4'hf) begin
          consumed[free_ctx] <= consumed[free_ctx] + 4'd1;
        end
      end
      if (release_any) begin
        pages[release_ctx] <= '0;
      end

      if (issue) begin
        ctx_line[choice] <= burst_line + 16'(burst_count);
        if (burst_new) begin
          page_free[alloc_page] <= 1'b0;
          page_owner[alloc_page] <= {1'b0, choice};
          tail_page[choice] <= alloc_page;
          if (pages[choice] == '0) begin
            head_page[choice] <= alloc_page;
          end else begin
            page_link[tail_page[choice]] <= alloc_page;
          end
        end
      end
      for (int c = 0; c < NCTX; c++) begin
        logic grow;
        logic shrink;
        grow = issue && burst_new && choice == 3'(c);
        shrink = consume && free_ctx == 3'(c);
        if (!(release_any && release_ctx == 3'(c))) begin
          pages[c] <= pages[c] + (grow ? 5'd1 : 5'd0) - (shrink ? 5'd1 : 5'd0);
        end
      end

      if (reclaim) begin
        ctx_busy[ctx_head] <= 1'b0;
        ctx_head <= ctx_head + 3'd1;
      end
      if (alc_new) begin
        ctx_busy[ctx_tail] <= 1'b1;
        ctx_dead[ctx_tail] <= resolve_now[alc_idx];
        ctx_entry[ctx_tail] <= alc_idx;
        ctx_line[ctx_tail] <= new_line;
        ctx_limit[ctx_tail] <= new_limit;
        head_grp[ctx_tail] <= group_of(new_line, line_phase);
        pages[ctx_tail] <= '0;
        consumed[ctx_tail] <= '0;
        ctx_tail <= ctx_tail + 3'd1;
      end
      ctx_count <= ctx_count + (alc_new ? 4'd1 : 4'd0) - (reclaim ? 4'd1 : 4'd0);
    end
  end

  // read request register
  always_ff @(posedge clk) begin
    if (rst) begin
      lar_valid <= 1'b0;
    end else if (issue) begin
      lar_valid <= 1'b1;
    end else if (lar_ready) begin
      lar_valid <= 1'b0;
    end
    if (issue) begin
      lar_addr <= {line_base + 34'(burst_line), 6'd0};
      lar_len <= 2'(burst_count - 3'd1);
    end
  end

  // bursts in issue order, so beats land in order
  logic [3:0] burst_pg [NBURST];
  logic [1:0] burst_at [NBURST];
  logic [1:0] burst_last [NBURST];
  logic       burst_drop [NBURST];
  logic [3:0] fifo_head;
  logic [3:0] fifo_tail;
  logic [4:0] fifo_count;
  logic [1:0] fill_beat;
  logic       fill_pop;

  assign fifo_full = fifo_count == 5'(NBURST);
  assign fill_slot = {burst_pg[fifo_head], burst_at[fifo_head] + fill_beat};
  assign fill_we = lr_valid && !burst_drop[fifo_head];
  assign fill_pop = lr_valid && fill_beat == burst_last[fifo_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
      fill_beat <= '0;
      slot_valid <= '0;
    end else begin
      for (int b = 0; b < NBURST; b++) begin
        if (freed[burst_pg[b]]) begin
          burst_drop[b] <= 1'b1;
        end
      end
      if (issue) begin
        burst_pg[fifo_tail] <= burst_page;
        burst_at[fifo_tail] <= burst_first;
        burst_last[fifo_tail] <= 2'(burst_count - 3'd1);
        burst_drop[fifo_tail] <= 1'b0;
        fifo_tail <= fifo_tail + 4'd1;
      end
      if (lr_valid) begin
        fill_beat <= fill_pop ? 2'd0 : fill_beat + 2'd1;
      end
      if (fill_pop) begin
        fifo_head <= fifo_head + 4'd1;
      end
      fifo_count <= fifo_count + (issue ? 5'd1 : 5'd0) - (fill_pop ? 5'd1 : 5'd0);

      if (issue && burst_new) begin
        slot_valid[4*alloc_page +: 4] <= '0;
      end
      if (fill_we) begin
        slot_valid[fill_slot] <= 1'b1;
      end
    end
    if (fill_we) begin
      slot_err[fill_slot] <= lr_err;
    end
  end

  assign busy = ctx_count != '0 || fifo_count != '0 || lar_valid;

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(lr_valid && fifo_count == '0))
        else $error("read beat with no burst outstanding");
      assert (!(lr_valid && lr_last != fill_pop))
        else $error("read burst length differs from the request");
      assert (!(consume && pages[free_ctx] < 5'd2))
        else $error("scan frees the last page of a context");
    end
  end

endmodule
