// Sample pick for one beat
module ldm_sample_pick
  import ldm_pkg::*;
(
  input  logic [16*5-1:0]    bank,
  input  logic [15:0]        pending,
  input  logic [15:0]        room,
  output logic [15:0]        issue,
  output logic [15:0]        remaining,
  output logic               all_issued
);

  localparam int BYTES = 16;

  // Find the samples that cannot go this cycle
  // Every position has a request register of its own, so a sample waits only for an earlier
  // pending sample in its bank or for a queue entry of its bank.
  logic [15:0] block;

  always_comb begin
    for (int j = 0; j < BYTES; j++) begin
      logic conflict;
      conflict = 1'b0;
      for (int i = 0; i < j; i++)
        conflict = conflict || (pending[i] && bank[5*i+:5] == bank[5*j+:5]);
      block[j] = pending[j] && (conflict || !room[j]);
    end
  end

  // Issue the pending samples ahead of the first blocked one
  logic [15:0] stop;

  always_comb begin
    logic blocked;
    blocked = 1'b0;
    for (int j = 0; j < BYTES; j++) begin
      blocked = blocked || block[j];
      stop[j] = blocked;
    end
  end

  assign issue = pending & ~stop;
  assign remaining = pending & ~issue;

  // Decide on the whole beat from a flat OR of the blocks, off the prefix chain
  assign all_issued = block == '0;

endmodule
