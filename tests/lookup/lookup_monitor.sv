// Lookup latency and bank conflicts
module lookup_monitor
  import ldm_pkg::*;
#(
  parameter int LIMIT = 11,
  parameter int ARRIVAL = 6,
  parameter int PASS_ON = 1
) (
  input  logic                   clk,
  input  logic                   rst,

  // ingress port
  input  logic                   in_tvalid,
  input  logic                   in_tready,
  input  logic                   in_tlast,
  input  logic [1:0]             in_tuser,

  // beats leaving the ingress
  input  logic                   ing_valid,
  input  logic [1:0]             ing_kind,
  input  logic                   ing_last,

  // requests
  input  logic [15:0]            mon_valid,
  input  logic [15:0]            mon_insert,
  input  logic [15:0][4:0]       mon_bank,
  input  logic [15:0][POS_W-1:0] mon_t,
  input  logic [15:0][7:0]       mon_tag,
  input  logic                   mon_end,

  // bank state
  input  logic [BANKS-1:0]       bank_result,
  input  logic [BANKS-1:0]       bank_hit,
  input  logic [BANKS-1:0][7:0]  bank_tag,
  input  logic [BANKS-1:0]       bank_take,
  input  logic [BANKS-1:0]       bank_write
);

  localparam int WINDOW = 32;
  localparam int KEEP_CYCLES = 8192;

  // Causes, counted first
  localparam int COUNTED = 0;
  localparam int BANK_HELD = 1;
  localparam int BANK_LOOKUP = 2;
  localparam int BANK_INSERT = 3;
  localparam int SAME_BEAT = 4;
  localparam int SAME_JOB = 5;
  localparam int BEHIND_OWN = 6;
  localparam int BEHIND_EARLIER = 7;
  localparam int HELD_AT_INGRESS = 8;
  localparam int CAUSES = 9;

  function automatic string cause_name(input int cause);
    case (cause)
      COUNTED: return "counted";
      BANK_HELD: return "bank_result_held";
      BANK_LOOKUP: return "bank_lookup_pending";
      BANK_INSERT: return "bank_insert_pending";
      SAME_BEAT: return "same_beat_bank";
      SAME_JOB: return "same_job_bank";
      BEHIND_OWN: return "behind_excluded_in_beat";
      HELD_AT_INGRESS: return "held_at_ingress";
      default: return "behind_excluded_earlier_beat";
    endcase
  endfunction

  class Lookup;
    int    job;
    int    t;
    int    beat;
    int    bank;
    int    tag;
    int    accept;
    int    passed;
    int    arrival;
    int    presented;
    int    result;
    bit    hit;
    int    cause;
    string detail;
  endclass

  // One request in a bank from its presentation to its take or write
  class Visit;
    bit insert;
    int lookup;
    int start;
    int stop;
  endclass

  Lookup  lookups [$];
  Visit   waiting [BANKS][$];
  Visit   visits [BANKS][$];
  int     accept [longint];
  int     passed [longint];

  int     cycle = 0;
  int     match_job = 0;
  int     match_beat = 0;
  int     pass_job = 0;
  int     pass_beat = 0;
  int     lookup_job = 0;
  int     inserts = 0;
  int     errors = 0;

  // Exclusion state of the beat being issued
  int     beat_job = -1;
  int     beat_index = -1;
  int     beat_excluded = -1;
  bit [BANKS-1:0] beat_banks = '0;
  int     excluded_last = -1;
  int     excluded_before = -1;

  function automatic longint beat_key(input int job, input int beat);
    return (longint'(job) << 32) | longint'(beat);
  endfunction

  function automatic string describe(input Lookup item);
    return $sformatf("job %0d position %0d beat %0d bank %0d tag %0d", item.job, item.t + WINDOW - 1,
                     item.beat, item.bank, item.tag);
  endfunction

  task automatic error(input string text);
    errors++;
    if (errors <= 20)
      $display("lookup: ERROR cycle %0d %s", cycle, text);
  endtask

  // Find the request that keeps a bank busy in a cycle
  // With job >= 0, find instead an earlier lookup of that job presented after the cycle and
  // not yet taken in it.
  function automatic int busy_visit(input int bank, input int when, input int job);
    for (int index = 0; index < visits[bank].size(); index++) begin
      Visit visit;
      bit   open;
      visit = visits[bank][index];
      open = visit.stop < 0 || visit.stop > when;
      if (job < 0 && open && visit.start <= when)
        return index;
      if (job >= 0 && open && visit.start > when && !visit.insert) begin
        Lookup other;
        other = lookups[visit.lookup];
        if (other.job == job)
          return index;
      end
    end
    return -1;
  endfunction

  // Decide whether a lookup counts, from the bank state at its arrival
  // A lookup waits behind an excluded one of its own beat only when that one was held in the
  // pick, presented later than one cycle after the beat's arrival. An excluded sample whose
  // bank had a free queue entry goes at once, and the samples behind it with it.
  task automatic judge(input Lookup item);
    int busy;

    // start the beat's own record
    if (item.job != beat_job || item.beat != beat_index) begin
      beat_job = item.job;
      beat_index = item.beat;
      beat_excluded = -1;
      beat_banks = '0;
      excluded_before = excluded_last;
    end

    busy = busy_visit(item.bank, item.arrival, -1);
    item.cause = COUNTED;
    item.detail = "";
    if (item.passed > item.accept + PASS_ON) begin
      item.cause = HELD_AT_INGRESS;
      item.detail = $sformatf("passed to the hash %0d cycles after acceptance", item.passed - item.accept);
    end
    else if (busy >= 0) begin
      Visit visit;
      visit = visits[item.bank][busy];
      if (visit.insert) begin
        item.cause = BANK_INSERT;
        item.detail = $sformatf("insert presented at cycle %0d", visit.start);
      end
      else begin
        Lookup other;
        other = lookups[visit.lookup];
        item.cause = (other.result >= 0 && other.result <= item.arrival) ? BANK_HELD : BANK_LOOKUP;
        item.detail = $sformatf("%s", describe(other));
      end
    end
    else if (beat_banks[item.bank]) begin
      item.cause = SAME_BEAT;
      item.detail = "an earlier sample of the beat";
    end
    else if (busy_visit(item.bank, item.arrival, item.job) >= 0) begin
      Lookup other;
      other = lookups[visits[item.bank][busy_visit(item.bank, item.arrival, item.job)].lookup];
      item.cause = SAME_JOB;
      item.detail = $sformatf("%s, presented at cycle %0d", describe(other), other.presented);
    end
    else if (beat_excluded > item.arrival + 1) begin
      item.cause = BEHIND_OWN;
      item.detail = $sformatf("an excluded sample at a lower position presented at cycle %0d", beat_excluded);
    end
    else if (excluded_before > item.arrival) begin
      item.cause = BEHIND_EARLIER;
      item.detail = $sformatf("an excluded lookup of an earlier beat presented at cycle %0d", excluded_before);
    end

    beat_banks[item.bank] = 1'b1;
    if (item.cause != COUNTED) begin
      beat_excluded = item.presented;
      excluded_last = item.presented;
    end
  endtask

  // Follow the port, the requests and the banks
  always @(posedge clk) begin
    if (!rst) begin
      // note each match beat's acceptance
      if (in_tvalid && in_tready && in_tuser == 2'd2) begin
        accept[beat_key(match_job, match_beat)] = cycle;
        match_beat++;
        if (in_tlast) begin
          match_job++;
          match_beat = 0;
        end
      end

      // note when each match beat leaves the ingress
      if (ing_valid && ing_kind == 2'd2) begin
        passed[beat_key(pass_job, pass_beat)] = cycle;
        pass_beat++;
        if (ing_last) begin
          pass_job++;
          pass_beat = 0;
        end
      end

      // close the visits that end in this cycle
      // Each bank serves its requests in order, so the oldest waiting visit is the one that
      // a result, a take or a write belongs to.
      for (int bank = 0; bank < BANKS; bank++) begin
        Visit  head;
        Lookup item;
        head = null;
        item = null;
        if (waiting[bank].size() != 0)
          head = waiting[bank][0];
        if (head != null && !head.insert)
          item = lookups[head.lookup];
        if (bank_result[bank] && item != null) begin
          if (item.result < 0) begin
            item.result = cycle;
            item.hit = bank_hit[bank];
            if (int'(bank_tag[bank]) != item.tag)
              error($sformatf("bank %0d holds tag %0d, its oldest lookup is %s", bank, bank_tag[bank],
                              describe(item)));
          end
        end
        if (bank_take[bank]) begin
          if (item == null)
            error($sformatf("bank %0d lets a result go that the bench has not seen", bank));
          else if (item.result < 0)
            error($sformatf("bank %0d lets %s go before its result", bank, describe(item)));
          else begin
            head.stop = cycle;
            void'(waiting[bank].pop_front());
          end
        end
        if (bank_write[bank]) begin
          if (head == null || !head.insert)
            error($sformatf("bank %0d writes an insert that the bench has not seen", bank));
          else begin
            head.stop = cycle + 1;
            void'(waiting[bank].pop_front());
          end
        end
        while (visits[bank].size() != 0) begin
          Visit oldest;
          oldest = visits[bank][0];
          if (oldest.stop < 0 || oldest.stop >= cycle - KEEP_CYCLES)
            break;
          void'(visits[bank].pop_front());
        end
      end

      // open a visit for every request, in position order
      if (mon_valid != '0) begin
        int order [$];
        order.delete();
        for (int k = 0; k < 16; k++) begin
          if (mon_valid[k])
            order.push_back(k);
        end
        order.sort() with (int'(mon_t[item]));
        foreach (order[index]) begin
          int   k;
          Visit visit;
          k = order[index];
          visit = new;
          visit.insert = mon_insert[k];
          visit.start = cycle;
          visit.stop = -1;
          visit.lookup = -1;
          if (!mon_insert[k]) begin
            Lookup item;
            longint key;
            item = new;
            item.job = lookup_job;
            item.t = int'(mon_t[k]);
            item.beat = (item.t + WINDOW - 1) / 16;
            item.bank = int'(mon_bank[k]);
            item.tag = int'(mon_tag[k]);
            item.presented = cycle;
            item.result = -1;
            item.hit = 1'b0;
            key = beat_key(item.job, item.beat);
            if (accept.exists(key))
              item.accept = accept[key];
            else begin
              item.accept = cycle;
              error($sformatf("%s was never accepted at the port", describe(item)));
            end
            item.arrival = item.accept + ARRIVAL;
            item.passed = passed.exists(key) ? passed[key] : item.accept + PASS_ON;
            judge(item);
            visit.lookup = lookups.size();
            lookups.push_back(item);
          end
          else begin
            inserts++;
          end
          waiting[int'(mon_bank[k])].push_back(visit);
          visits[int'(mon_bank[k])].push_back(visit);
        end
      end

      if (mon_end)
        lookup_job++;
    end
    cycle++;
  end

  // Report every lookup, a summary, and each counted lookup over the limit
  function automatic string line_of(input Lookup item);
    string text;
    string outcome;
    if (item.result < 0)
      outcome = "none";
    else if (item.hit)
      outcome = $sformatf("+%0d hit", item.result - item.accept);
    else
      outcome = $sformatf("+%0d miss", item.result - item.accept);
    text = $sformatf("%s accepted %0d request +%0d result %s", describe(item), item.accept,
                     item.presented - item.accept, outcome);
    if (item.cause == COUNTED)
      return {text, ", counted"};
    return {text, ", excluded ", cause_name(item.cause), " (", item.detail, ")"};
  endfunction

  task automatic report(input bit every, input string log_path, output int failures, output int worst);
    int     by_cause [CAUSES];
    int     counted_latency [int];
    int     excluded_latency [int];
    int     file;
    string  worst_name;

    failures = errors;
    worst = 0;
    worst_name = "none";
    foreach (by_cause[cause]) by_cause[cause] = 0;
    file = 0;
    if (log_path != "") begin
      file = $fopen(log_path, "w");
      if (file == 0) begin
        $display("lookup: FAIL cannot write %s", log_path);
        failures++;
      end
    end

    foreach (lookups[index]) begin
      Lookup item;
      int    latency;
      string text;
      item = lookups[index];
      text = line_of(item);
      by_cause[item.cause]++;
      if (file != 0)
        $fdisplay(file, "%s", text);
      if (every || (item.cause != COUNTED && index < 64))
        $display("lookup: %s", text);
      if (item.result < 0) begin
        $display("lookup: FAIL %s has no result", describe(item));
        failures++;
        continue;
      end
      latency = item.result - item.accept;
      if (item.cause == COUNTED) begin
        counted_latency[latency] = counted_latency.exists(latency) ? counted_latency[latency] + 1 : 1;
        if (latency > worst) begin
          worst = latency;
          worst_name = describe(item);
        end
        if (latency > LIMIT) begin
          failures++;
          $display("lookup: FAIL %s counted at %0d cycles, limit %0d", describe(item), latency, LIMIT);
        end
      end
      else begin
        excluded_latency[latency] = excluded_latency.exists(latency) ? excluded_latency[latency] + 1 : 1;
      end
    end
    if (file != 0)
      $fclose(file);

    $display("lookup: %0d lookups and %0d inserts seen, %0d counted, %0d excluded", lookups.size(), inserts,
             by_cause[COUNTED], lookups.size() - by_cause[COUNTED]);
    for (int cause = 1; cause < CAUSES; cause++)
      $display("lookup: excluded %s: %0d", cause_name(cause), by_cause[cause]);
    foreach (counted_latency[latency])
      $display("lookup: latency %3d cycles: %0d counted", latency, counted_latency[latency]);
    foreach (excluded_latency[latency])
      $display("lookup: latency %3d cycles: %0d excluded", latency, excluded_latency[latency]);
    $display("lookup: worst counted latency %0d cycles (%s), limit %0d", worst, worst_name, LIMIT);
    if (errors != 0)
      $display("lookup: FAIL %0d bank protocol errors", errors);
  endtask

  // Look up a lookup's record for the benches' own checks
  function automatic int count();
    return lookups.size();
  endfunction

  function automatic int field(input int index, input string name);
    Lookup item;
    item = lookups[index];
    case (name)
      "job": return item.job;
      "t": return item.t;
      "bank": return item.bank;
      "hit": return int'(item.hit);
      "cause": return item.cause;
      "latency": return item.result < 0 ? -1 : item.result - item.accept;
      default: return -1;
    endcase
  endfunction

endmodule
