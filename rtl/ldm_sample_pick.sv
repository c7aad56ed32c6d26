// Sample pick for one beat
module ldm_sample_pick
  import ldm_pkg::*;
(
  input  logic [16*5-1:0]    bank,
  input  logic [15:0]        pending,
  input  logic               insert,
  input  logic [15:0]        room,
  input  logic               tags_full,
  input  logic               tags_one,
  output logic [15:0]        issue,
  output logic [15:0]        remaining,
  output logic               all_issued
);

  localparam int BYTES = 16;
  localparam int REQUESTS = 8;

  // Find the samples that cannot go this cycle
  // Request slot k carries position k or k + 8, so a sample also waits while position
  // j - 8 is pending.
  logic [15:0] block;
  logic [15:0] first;

  always_comb begin
    for (int j = 0; j < BYTES; j++) begin
      logic conflict;
      logic earlier;
      conflict = 1'b0;
      earlier = 1'b0;
      for (int i = 0; i < j; i++) begin
        conflict = conflict || (pending[i] && bank[5*i+:5] == bank[5*j+:5]);
        earlier = earlier || pending[i];
      end
      first[j] = pending[j] && !earlier;
      block[j] = pending[j] && (conflict || !room[j]
                                || (j >= REQUESTS && pending[j % REQUESTS]));
    end
  end

  // Issue the pending samples ahead of the first blocked one
  logic [15:0] stop;
  logic [15:0] ahead;

  always_comb begin
    logic blocked;
    blocked = 1'b0;
    for (int j = 0; j < BYTES; j++) begin
      blocked = blocked || block[j];
      stop[j] = blocked;
    end
  end

  assign ahead = pending & ~stop;

  // Apply the free tags last, as they arrive late
  // With fewer than eight free tags only the first lookup may go.
  always_comb begin
    if (insert || tags_full)
      issue = ahead;
    else if (tags_one)
      issue = ahead & first;
    else
      issue = '0;
  end

  assign remaining = pending & ~issue;

  // Decide on the whole beat from a flat OR of the blocks, off the prefix chain
  logic single;

  always_comb begin
    single = 1'b1;
    for (int j = 1; j < BYTES; j++) begin
      if (pending[j] && !first[j])
        single = 1'b0;
    end
  end

  assign all_issued = block == '0 && (insert || tags_full || (tags_one && single) || pending == '0);

endmodule
