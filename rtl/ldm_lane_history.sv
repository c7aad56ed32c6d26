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

  // read port, data in the next cycle
  input  logic              rd_valid,
  input  logic [8:0]        rd_beat,
  output logic [1:0]        rd_deny,
  output logic [127:0]      rd_data,

  // write progress
  output logic              seen,
  output logic [HB_W-1:0]   done_beat,
  output logic [HB_W-1:0]   last_beat,

  // job ends by job number
  output logic [3:0]        end_valid,
  output logic [4*POS_W-1:0] end_len,

  output logic              busy
);

  // input register, match beats only
  logic              in_valid;
  logic [127:0]      in_data;
  logic [HB_W-1:0]   in_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ing_valid && ing_kind == 2'd2;
    end
    in_data <= ing_data;
    in_beat <= ing_beat;
  end

  // job end records, set as the beat arrives
  logic [1:0] job;

  always_ff @(posedge clk) begin
    if (rst) begin
      job <= '0;
      end_valid <= '0;
      seen <= 1'b0;
      last_beat <= '0;
    end else if (ing_valid && ing_kind == 2'd2) begin
      seen <= 1'b1;
      last_beat <= ing_beat;
      if (ing_first) begin
        end_valid[job] <= 1'b0;
      end
      if (ing_last) begin
        end_valid[job] <= 1'b1;
        end_len[POS_W*job +: POS_W] <= ing_pos + POS_W'(ing_count);
        job <= job + 2'd1;
      end
    end
  end

  // one older beat waits while a read takes its macro
  logic              wait_valid;
  logic [127:0]      wait_data;
  logic [HB_W-1:0]   wait_beat;

  // A read may not take the macro that both waiting beats need, or one of them is lost.
  always_comb begin
    rd_deny = '0;
    if (wait_valid && in_valid && wait_beat[0] == in_beat[0]) begin
      rd_deny[in_beat[0]] = 1'b1;
    end
  end

  logic [1:0]        write;
  logic [1:0]        write_wait;
  logic [7:0]        write_row [2];
  logic [127:0]      write_data [2];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic read_here;
      read_here = rd_valid && rd_beat[0] == 1'(bank);
      write_wait[bank] = !read_here && wait_valid && wait_beat[0] == 1'(bank);
      write[bank] = !read_here && (write_wait[bank] || (in_valid && in_beat[0] == 1'(bank)));
      write_row[bank] = write_wait[bank] ? wait_beat[8:1] : in_beat[8:1];
      write_data[bank] = write_wait[bank] ? wait_data : in_data;
    end
  end

  logic in_written;
  logic wait_written;

  assign in_written = in_valid && write[in_beat[0]] && !write_wait[in_beat[0]];
  assign wait_written = wait_valid && write_wait[wait_beat[0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_valid <= 1'b0;
    end else if (!wait_valid || wait_written) begin
      wait_valid <= in_valid && !in_written;
    end
  end

  always_ff @(posedge clk) begin
    if ((!wait_valid || wait_written) && in_valid && !in_written) begin
      wait_data <= in_data;
      wait_beat <= in_beat;
    end
  end

  // every beat up to done_beat is in a macro
  always_comb begin
    if (wait_valid) begin
      done_beat = wait_beat - HB_W'(1);
    end else if (in_valid) begin
      done_beat = in_beat - HB_W'(1);
    end else begin
      done_beat = last_beat;
    end
  end

  // even and odd beat macros
  logic [127:0] bank_data [2];
  logic         read_bank;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    ldm_sram_256x128 u_ram (
      .clk   (clk),
      .ce    (write[bank] || (rd_valid && rd_beat[0] == 1'(bank))),
      .we    (write[bank]),
      .addr  (write[bank] ? write_row[bank] : rd_beat[8:1]),
      .wdata (write_data[bank]),
      .rdata (bank_data[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      read_bank <= rd_beat[0];
    end
  end

  assign rd_data = bank_data[read_bank];
  assign busy = in_valid || wait_valid;

endmodule
