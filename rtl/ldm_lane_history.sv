// Lane target history, last 512 match beats
module ldm_lane_history
  import ldm_pkg::*;
#(
  parameter int HB_W = 12
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              ing_valid,
  input  logic [127:0]      ing_data,
  input  logic [4:0]        ing_count,
  input  logic [1:0]        ing_kind,
  input  logic              ing_first,
  input  logic              ing_last,
  input  logic [POS_W-1:0]  ing_pos,
  input  logic [HB_W-1:0]   ing_beat,

  // read port, data in the next cycle; a write takes its macro first and drops the read
  input  logic              rd_valid,
  input  logic [8:0]        rd_beat,
  output logic [1:0]        bank_busy,
  output logic [127:0]      rd_data,

  // write progress
  output logic              seen,
  output logic [HB_W-1:0]   written_beat,
  output logic [HB_W-1:0]   last_beat,

  // job ends by job number, set as the last beat arrives
  output logic [3:0]        end_valid,
  output logic [4*POS_W-1:0] end_len,

  // first beat of a match job, with the job's number
  output logic              begin_valid,
  output logic [1:0]        begin_job,

  output logic              busy
);

  // input register, match beats only
  logic              in_valid;
  logic [127:0]      in_data;
  logic [HB_W-1:0]   in_beat;
  logic              in_first;
  logic              in_last;
  logic [POS_W-1:0]  in_pos;
  logic [4:0]        in_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ing_valid && ing_kind == 2'd2;
    end
    in_data <= ing_data;
    in_beat <= ing_beat;
    in_first <= ing_first;
    in_last <= ing_last;
    in_pos <= ing_pos;
    in_count <= ing_count;
  end

  // job end records, set while the last beat is written
  logic [1:0] job;

  always_ff @(posedge clk) begin
    if (rst) begin
      job <= '0;
      end_valid <= '0;
      last_beat <= '0;
    end else if (in_valid) begin
      last_beat <= in_beat;
      if (in_first) begin
        end_valid[job] <= 1'b0;
      end
      if (in_last) begin
        end_valid[job] <= 1'b1;
        for (int slot = 0; slot < 4; slot++) begin
          if (job == 2'(slot)) begin
            end_len[POS_W*slot +: POS_W] <= in_pos + POS_W'(in_count);
          end
        end
        job <= job + 2'd1;
      end
    end
  end

  assign begin_valid = in_valid && in_first;
  assign begin_job = job;

  // Every beat takes its macro the cycle after it arrives. The written beat is announced one
  // cycle after the write, so that a reader sees a job's end no later than its last beat.
  // The beat being written is the last beat taken, one cycle old.
  logic            written_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      written_valid <= 1'b0;
      seen <= 1'b0;
      written_beat <= '0;
    end else begin
      written_valid <= in_valid;
      if (written_valid) begin
        seen <= 1'b1;
        written_beat <= last_beat;
      end
    end
  end

  assign bank_busy[0] = in_valid && !in_beat[0];
  assign bank_busy[1] = in_valid && in_beat[0];

  // even and odd beat macros
  logic [127:0] bank_data [2];
  logic         read_bank;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    ldm_sram_256x128 u_ram (
      .clk   (clk),
      .ce    (bank_busy[bank] || (rd_valid && rd_beat[0] == 1'(bank))),
      .we    (bank_busy[bank]),
      .addr  (bank_busy[bank] ? in_beat[8:1] : rd_beat[8:1]),
      .wdata (in_data),
      .rdata (bank_data[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      read_bank <= rd_beat[0];
    end
  end

  assign rd_data = bank_data[read_bank];
  assign busy = in_valid || written_valid;

endmodule
